# Amber-OFU at 1.125 GHz, compact outline with gated memory clocks (releases 3.1 and 3.2)
include = ["signoff/amber_ofu.limits.toml", "signoff/parts/block.toml", "signoff/parts/feed_compact.toml"]
design = "design.json"

[files]
synth = "build/synth/amber_ofu.v"
def = "build/amber_ofu_lp/flow/final.def"
gds = "build/amber_ofu_lp/flow/final.gds"

# The constraints read the core clock period from CORE_PERIOD_PS, and the Makefile takes it from here.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "888.889" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Compact outline: a 3:2 core that the synthesized netlist, cells and memories, fills to 65 % at the floorplan,
# rounded down to whole sites and rows, with the 2.16 um pin margin (188.946 x 127.17 um, 24,028 um2)
[[goal]]
figure = "die_area_um2"
max = 24500

# Workload power: at most release 3.1's 47.02 mW at this grade plus 1 %. Release 3.2 lays the block out again
# to win back setup margin and hold-buffer area, and the memory and register gates of release 3.1 stay.
[[goal]]
figure = "power_mw"
max = 47.5
