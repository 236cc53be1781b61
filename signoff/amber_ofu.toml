# Amber-OFU at 1.125 GHz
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
