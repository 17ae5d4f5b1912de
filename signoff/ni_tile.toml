include = "signoff/ni_tile.limits.toml"
design = "designs/ni_tile.json"

[files]
synth = "build/ni_tile/synth/ni_tile.v"
def = "build/ni_tile/final/ni_tile.def"
gds = "build/ni_tile/final/ni_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/ni_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ni_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ni_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Tile port budgets: the block's budgets plus the top's wiring (see the integration notes).
[[timing.port]]
name = "core_*"
input_ns = [0.0, 0.457]
output_ns = [0.0, 0.457]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "inj_*"
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "ej_*"
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.457]
output_ns = [0.0, 0.457]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[power]
workload = "test=virus"
