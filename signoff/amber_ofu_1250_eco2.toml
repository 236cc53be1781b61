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

# The ECO starts from the grade's release 2.0 routed database, which make rebuilds from the release 2.0 sources
# (digest in eco/release-2.0.sha256). Only connections change: every cell, fill and tap included, keeps its
# master and place.
[frozen]
start = "build/amber_ofu_1250/flow/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only ECO rewires spare cells placed in release 2.0 and changes nothing else"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch changes the pins of 41 nets and the routing takes up no other (the ECO flow folder's extra_routes.txt).
# Run eco-1 rerouted 304 nets against 274 that its patch, its taken-up nets and its hold round named (11 % more,
# the larger of its two grades' ratios), so the bound is 41 plus 11 %.
[[goal]]
figure = "nets_rerouted"
max = 45
