# Amber-OFU at 1.125 GHz, compact outline with gated memory clocks (release 3.1)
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

# Workload power: at least 15 % below release 3.0's 61.26 mW at this grade (15.1 % below). The gates in front of the
# memories stop each macro's clock in the cycles in which its chip enable is low, which is where the saving comes from.
[[goal]]
figure = "power_mw"
max = 52.0
