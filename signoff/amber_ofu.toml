# Amber-OFU at 1.125 GHz, specification's outline (releases 1.0 to 2.1 and 4.0)
include = ["signoff/amber_ofu.limits.toml", "signoff/parts/block.toml", "signoff/parts/feed_full.toml"]
design = "design.json"

[files]
synth = "build/synth/amber_ofu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The constraints read the core clock period from CORE_PERIOD_PS, and the Makefile takes it from here.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "888.889" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Workload power: at most release 3.2's 47.09 mW at this grade plus 2 %, 21.6 % below release 2.0's 61.19 mW in
# this outline. Release 4.0 lays release 3.2's block out in the specification's outline.
[[goal]]
figure = "power_mw"
max = 48.0
