# Amber-OFU at 1.125 GHz, ECO of release 1.2: ERRORS saturates
include = ["signoff/amber_ofu.limits.toml", "signoff/parts/block.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/amber_ofu.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "888.889" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO starts from the grade's release 1.1 database after leakage recovery, which make rebuilds from the
# frozen sources. Placement, clock tree, ports, pins and outline stay as they were.
[frozen]
start = "build/flow/results/5_route.def"
keep = ["placement", "clock_tree", "ports", "pins", "outline"]
# The new register is a new sink on the clock leaf of its neighbours; the other 39 cells are the gates of
# the old read-data and flag cones that drive nothing after the patch, removed by the ECO (its cells.tsv).
except = [
  "u_loader.error_saturated$_DFFE_PP_",
  "u_csr._251_",
  "u_csr._280_",
  "u_csr._282_",
  "u_csr._284_",
  "u_csr._286_",
  "u_csr._288_",
  "u_csr._290_",
  "u_csr._259_",
  "u_csr._263_",
  "u_csr._266_",
  "u_csr._268_",
  "u_csr._270_",
  "u_csr._272_",
  "u_csr._274_",
  "u_csr._276_",
  "u_csr._278_",
  "u_csr._250_",
  "u_csr._279_",
  "u_csr._281_",
  "u_csr._283_",
  "u_csr._285_",
  "u_csr._287_",
  "u_csr._289_",
  "u_csr._258_",
  "u_csr._262_",
  "u_csr._265_",
  "u_csr._267_",
  "u_csr._269_",
  "u_csr._271_",
  "u_csr._273_",
  "u_csr._275_",
  "u_csr._277_",
  "u_csr._249_",
  "u_csr._254_",
  "u_csr._260_",
  "_6851_",
  "_6853_",
  "u_csr._238_",
  "_6848_",
]
reason = "the ECO adds the saturation flag, a new sink on an existing clock leaf, and removes the gates of the replaced cones that no longer drive anything; every other start cell stays in place"

# Size of the change, from the patch before the ECO ran: 46 to 51 copied cells, 73 to 82 branch buffers and
# two more for the new flop's scan path, 32 to 56 gates of the old cones left driving nothing, and about 240
# nets whose pins change. Each bound leaves room for a third more.
[[goal]]
figure = "cells_added"
max = 180

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 320
