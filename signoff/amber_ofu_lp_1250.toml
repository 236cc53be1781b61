# Amber-OFU at 1.25 GHz, compact outline with gated memory clocks (releases 3.1 and 3.2)
include = ["signoff/amber_ofu_1250.limits.toml", "signoff/parts/block.toml", "signoff/parts/feed_compact.toml"]
design = "design.json"

[files]
synth = "build/amber_ofu_1250/synth/amber_ofu.v"
def = "build/amber_ofu_lp_1250/flow/final.def"
gds = "build/amber_ofu_lp_1250/flow/final.gds"

# The constraints read the core clock period from CORE_PERIOD_PS, and the Makefile takes it from here.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The workload's activity is taken at the grade's own core period
[power]
workload = "test=workload +period_ns=0.8"

# Compact outline: a 3:2 core that the 1.125 GHz grade's synthesized netlist, cells and memories, fills to 65 % at
# the floorplan, rounded down to whole sites and rows, with the 2.16 um pin margin (188.946 x 127.17 um, 24,028 um2)
[[goal]]
figure = "die_area_um2"
max = 24500

# Workload power: at most release 3.1's 49.77 mW at this grade plus 1 %. Release 3.2 lays the block out again
# to win back setup margin and hold-buffer area, and the memory and register gates of release 3.1 stay.
[[goal]]
figure = "power_mw"
max = 50.3
