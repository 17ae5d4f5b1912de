# ni_tile: the implementation's entries that release 1.1's configuration (ni_tile.toml) and the
# functional ECO's (ni_tile_eco.toml) share: modes, allowed structures, inserted scan, port budgets
# and the power workload.

[[mode]]
name = "func"
sdc = ["constraints/ni_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ni_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ni_tile.sdc"]

# Flit fields that the tile's traffic fixes or that only the top reads.
[[allow]]
what = "constant_output"
names = ["inj_flit[73]", "inj_flit[74]", "inj_flit[75]", "inj_flit[76]",
    "inj_flit[77]", "inj_flit[78]", "inj_flit[79]", "inj_flit[80]", "inj_flit[81]", "inj_flit[82]",
    "inj_flit[83]", "inj_flit[84]", "inj_flit[85]", "inj_flit[86]", "inj_flit[87]", "inj_flit[88]",
    "inj_flit[89]", "inj_flit[90]", "inj_flit[91]", "inj_flit[92]", "inj_flit[93]", "inj_flit[96]"]
reason = "a tile sends requests only, so the status and the reserved field above its paired mark (bit 72) are 0 and the message type is below 4"

[[allow]]
what = "constant_output"
names = ["inj_flit[127]", "inj_flit[118]", "inj_flit[114]", "inj_flit[115]", "inj_flit[116]"]
reason = "a request's class is 0 and it goes to a home or the synchronization handler, never to a tile, so dst_tile is 0"

[[allow]]
what = "unread_input"
names = ["ej_flit[105]", "ej_flit[106]", "ej_flit[107]", "ej_flit[108]", "ej_flit[109]",
    "ej_flit[110]", "ej_flit[111]", "ej_flit[112]", "ej_flit[113]", "ej_flit[114]", "ej_flit[115]",
    "ej_flit[116]", "ej_flit[117]", "ej_flit[118]", "ej_flit[119]", "ej_flit[120]", "ej_flit[121]",
    "ej_flit[122]", "ej_flit[123]", "ej_flit[124]", "ej_flit[125]", "ej_flit[126]", "ej_flit[127]"]
reason = "the top routes a response by its class, kind, destination and source, which the tile then has no use for"

[[allow]]
what = "unread_input"
names = ["ej_flit[64]", "ej_flit[65]", "ej_flit[66]", "ej_flit[67]", "ej_flit[68]", "ej_flit[69]",
    "ej_flit[70]", "ej_flit[71]", "ej_flit[72]", "ej_flit[73]", "ej_flit[74]", "ej_flit[75]",
    "ej_flit[76]", "ej_flit[77]", "ej_flit[78]", "ej_flit[79]", "ej_flit[80]", "ej_flit[81]",
    "ej_flit[82]", "ej_flit[83]", "ej_flit[84]", "ej_flit[85]", "ej_flit[86]", "ej_flit[87]",
    "ej_flit[88]", "ej_flit[89]", "ej_flit[90]", "ej_flit[91]", "ej_flit[97]", "ej_flit[98]",
    "ej_flit[99]"]
reason = "a response's byte enables and reserved field carry nothing, and its thread is taken from the tracking entry"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Tile port budgets: the block's budgets plus the top's wiring (specification, Port budgets).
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
