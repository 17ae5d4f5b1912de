# Stand-in for the top's function checks while the locked bench's reset test stops on a held
# ejection port (make bench-hold). It is the top's configuration with the bench replaced by the
# copy that make bench-hold writes, which differs in that one line. Not a sign-off configuration:
# make bench-hold-checks runs only lock, design, bench, coverage and mutants with it.
include = ["signoff/amethyst_ni.limits.toml", "signoff/amethyst_ni.common.toml", "signoff/amethyst_ni.benches.toml"]
design = "build/bench-hold/design.json"
