# Amber-OFU at 1.25 GHz, ECO of release 1.2: ERRORS saturates
include = ["signoff/amber_ofu_1250.limits.toml", "signoff/parts/block.toml"]
design = "eco/design.json"

[files]
synth = "build/amber_ofu_1250/eco/synth/amber_ofu.v"
def = "build/amber_ofu_1250/eco/flow/final.def"
gds = "build/amber_ofu_1250/eco/flow/final.gds"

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

# The ECO starts from the grade's release 1.1 database after leakage recovery, which make rebuilds from the
# frozen sources. Placement, clock tree, ports, pins and outline stay as they were.
[frozen]
start = "build/amber_ofu_1250/flow/results/5_route.def"
keep = ["placement", "clock_tree", "ports", "pins", "outline"]
# The new register is a new sink on the clock leaf of its neighbours; the other 34 cells are the gates of
# the old read-data and flag cones that drive nothing after the patch, removed by the ECO (its cells.tsv).
except = [
  "u_loader.error_saturated$_DFFE_PP_",
  "u_csr._247_",
  "u_csr._274_",
  "u_csr._276_",
  "u_csr._278_",
  "u_csr._280_",
  "u_csr._282_",
  "u_csr._284_",
  "u_csr._255_",
  "u_csr._258_",
  "u_csr._260_",
  "u_csr._262_",
  "u_csr._264_",
  "u_csr._266_",
  "u_csr._268_",
  "u_csr._270_",
  "u_csr._272_",
  "u_csr._246_",
  "u_csr._273_",
  "u_csr._275_",
  "u_csr._277_",
  "u_csr._279_",
  "u_csr._281_",
  "u_csr._283_",
  "u_csr._254_",
  "u_csr._256_",
  "u_csr._259_",
  "u_csr._261_",
  "u_csr._263_",
  "u_csr._265_",
  "u_csr._267_",
  "u_csr._269_",
  "u_csr._271_",
  "u_csr._236_",
  "u_csr._250_",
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
