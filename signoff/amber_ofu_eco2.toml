# Amber-OFU at 1.125 GHz, metal-only ECO of release 2.1: CTRL.HALT_ON_ERROR built from spare cells
include = ["signoff/amber_ofu.limits.toml", "signoff/parts/block.toml"]
design = "eco/design.json"

[files]
synth = "build/eco2/synth/amber_ofu.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "888.889" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
