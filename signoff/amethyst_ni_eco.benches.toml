# Benches that the ECO's test patch adds, which sign-off runs with the locked one
