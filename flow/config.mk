# Layout settings of amber_ofu on ASAP7, by stage

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = amber_ofu
export DESIGN_NICKNAME = amber_ofu
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# The flow leaves scan_en switching, so that hold repair also covers the shift paths
export SCAN_EN_FREE = 1

# Libraries
# Every Vt that synthesis may use, RVT first: it gives the taps, ties, fillers and hold buffers.
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Every flop must keep a scan twin, and the platform's list would bar the scan flops and clock gates.
# The platform sets this variable after us, so only an override holds.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# Floorplan
# The outline is frozen with the RTL: a 3:2 core that the frozen netlist, cells and memories, fills to 52.1 %
# (6,528 + 8,427 um2 over 207.684 x 138.24 um), and a margin of 2.16 um (eight rows) for the pins.
export DIE_AREA = 0 0 212.011 142.788
export CORE_AREA = 2.16 2.16 209.844 140.4
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Every signal pin stays where release 1.0 put it, so that the top can take either speed grade in the same place.
# The pins are placed with the floorplan, and the flow's pin placer is then skipped.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Taps and power grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Clock trees
# Low-Vt buffers bring the insertion of the 12,249 registers under the limit at the slow corner.
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_BALANCE_BUFFER = BUFx4f_ASAP7_75t_L
export CTS_BALANCE_STEP = 20

# Repair after the tree
# The router's timer read hold at the fast corner up to 10.9 ps more optimistic than sign-off on the routed block
# (run margin-1), and a repair to 10 ps left scan-in pins at +1.9 ps, so hold is repaired to 18 ps.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 18
