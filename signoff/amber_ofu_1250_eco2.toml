# Amber-OFU at 1.25 GHz, metal-only ECO of release 2.1: CTRL.HALT_ON_ERROR built from spare cells
include = ["signoff/amber_ofu_1250.limits.toml", "signoff/parts/block.toml"]
design = "eco/design.json"

[files]
synth = "build/amber_ofu_1250/eco2/synth/amber_ofu.v"
def = "build/amber_ofu_1250/eco2/flow/final.def"
gds = "build/amber_ofu_1250/eco2/flow/final.gds"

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
