# Amber-OFU at 1.25 GHz, specification's outline (releases 1.1 to 2.1 and 4.0)
include = ["signoff/amber_ofu_1250.limits.toml", "signoff/parts/block.toml", "signoff/parts/feed_full.toml"]
design = "design.json"

[files]
synth = "build/amber_ofu_1250/synth/amber_ofu.v"
def = "build/amber_ofu_1250/flow/final.def"
gds = "build/amber_ofu_1250/flow/final.gds"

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

# Workload power: at most release 3.2's 50.06 mW at this grade plus 2 %, 22.8 % below release 2.0's 66.06 mW in
# this outline. Release 4.0 lays release 3.2's block out in the specification's outline.
[[goal]]
figure = "power_mw"
max = 51.0
