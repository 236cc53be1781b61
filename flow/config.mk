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
# OUTLINE=compact (releases 3.0 and 3.1, levels amber_ofu_lp and amber_ofu_lp_1250) or OUTLINE=full (releases 1.0 to 2.1).
# Each is a 3:2 core that the 1.125 GHz grade's synthesized netlist, cells and memories, fills to the level's own
# rule, rounded down to whole sites and rows, with a margin of 2.16 um (eight rows) for the pins:
# - full: 52 % of 207.684 x 138.24 um (6,528 + 8,427 um2 of release 1.0's netlist), frozen with release 1.0's RTL;
# - compact: 65 % of 184.626 x 122.85 um (6,346.5 + 8,427 um2 of release 2.1's netlist), 188.946 x 127.17 um of die.
OUTLINE ?= compact
ifeq ($(OUTLINE),full)
export DIE_AREA = 0 0 212.011 142.788
export CORE_AREA = 2.16 2.16 209.844 140.4
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ARRANGEMENT = row
export FLOORPLAN_WEST_STRIP = 35
export FLOORPLAN_BANK_CHANNEL = 20
export FLOORPLAN_BAND_FLOOR = 40
# Every signal pin stays where release 1.0 put it, so that the top can take either speed grade in the same place.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.60
else
export DIE_AREA = 0 0 188.946 127.17
export CORE_AREA = 2.16 2.16 186.786 125.01
export FLOORPLAN_UTILIZATION = 65
# The south row narrowed (run compact-1). The stores in the north corners, the other arrangement laid out, met setup
# at global route with 5.7 and 4.8 ps less at the two grades.
export FLOORPLAN_ARRANGEMENT = row
export FLOORPLAN_WEST_STRIP = 24
export FLOORPLAN_BANK_CHANNEL = 20
export FLOORPLAN_SIDE_CHANNEL = 12
export FLOORPLAN_BAND_FLOOR = 36
# Release 2.0's pins in the same order along each edge, spread over the compact edges by scripts/pins_for_outline.py
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_compact_$(FLOORPLAN_ARRANGEMENT).tcl
export PLACE_DENSITY = 0.70
endif
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# The pins are placed with the floorplan, and the flow's pin placer is then skipped.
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
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Spare cells for metal-only ECOs (flow/spares.tcl)
# Clusters on a 20 um grid centred on the core, a line along the middle of each channel between the memories,
# half the pitch beside the control registers and the loader's framing and error registers, and more clusters
# wherever a row point is still over 18.5 um (x plus y) from a cluster's box, so that every register ends within
# 20 um. A cluster is sized from release 1.2's ECO, which took about 50 gates, 30 hold buffers and 80 branch
# buffers for one register change. Each kind and its reason, all of the library's usable cells:
# - NAND2x1, NOR2x1 and two INVx1: the smallest usable two-input gates and inverter (the xp sizes are barred);
# - AO22x1 and OA22x2: an AND-OR and an OR-AND of two pairs, the smallest usable of each, for a new mux or
#   enable term, as release 1.2's AO and OA gates;
# - XOR2x2: an XOR for a compare or a parity bit, the usable XOR of least area;
# - three BUFx2: branches and hold delay, the size that release 1.2's branch and hold buffers took;
# - BUFx6f: one strong buffer for a long net;
# - BUFx2 and NAND2x1 in LVT: twins for a fix on a near-critical path;
# - SDFHx1: the scan flop of every register, and beside the control registers a second one on clk_ctrl;
# - TIEHIx1 and TIELOx1: the ties that hold the spares' inputs and give a new constant;
# - eight more BUFx2 in each cluster beside the control and loader registers: with five buffers a cluster, the 14
#   clusters within 40 um of the control registers held 70 buffers (run spares-1, attempt 1), short of the about
#   110 hold and branch buffers of release 1.2's change.
export SPARE_PITCH = 20
export SPARE_PLAN_REACH = 18.5
export SPARE_SNAP_LIMIT = 3
# A cluster with no free spot within the snap limit is shifted up to half the pitch, which keeps it beside the
# registers it is for. Where even that finds none, the step stops.
export SPARE_SHIFT_LIMIT = 10
# Clusters that each group of dense registers needs within the planned reach, at least one of them of the group's
# own region. Release 3.0 had 14 beside the control registers (112 gates within 20 um) at both grades. Release
# 3.1's 1.125 GHz placement packed those registers tighter and put the loader's in the channels and beside a
# memory, where the lattice alone gave 11 within 20 um and no loader cluster.
export SPARE_DENSE_MIN_CLUSTERS = 14
export SPARE_GAP_SITES = 2
export SPARE_CELLS = nand2=NAND2x1_ASAP7_75t_R nor2=NOR2x1_ASAP7_75t_R inv=INVx1_ASAP7_75t_R inv=INVx1_ASAP7_75t_R \
	ao22=AO22x1_ASAP7_75t_R oa22=OA22x2_ASAP7_75t_R xor2=XOR2x2_ASAP7_75t_R \
	buf=BUFx2_ASAP7_75t_R buf=BUFx2_ASAP7_75t_R buf=BUFx2_ASAP7_75t_R buf-strong=BUFx6f_ASAP7_75t_R \
	buf-lvt=BUFx2_ASAP7_75t_L nand2-lvt=NAND2x1_ASAP7_75t_L
export SPARE_DENSE_EXTRA = $(foreach copy,1 2 3 4 5 6 7 8,buf=BUFx2_ASAP7_75t_R)
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
# The NAND and AND-OR inputs take the tie-high, every other input the tie-low, so that both ties drive spares.
export SPARE_HIGH_KINDS = nand2 nand2-lvt ao22
export SPARE_CONTROL_REGISTERS = u_csr.*
export SPARE_LOADER_REGISTERS = u_loader.error_* u_loader.tile_active* u_loader.pix_tready* u_loader.in_reference* \
	u_loader.finishing* u_loader.beat_last* u_loader.discard* u_loader.ready_seen*
# A spare flop's scan hop stays this far (um) under its chain's longest functional hop at the stitch. At 1.25 GHz
# in the specification's outline chain 3 had 94.9 against 96.2 um there and 95.3 against 94.3 um once routed.
export SPARE_HOP_MARGIN = 5

# Clock trees
# Low-Vt buffers bring the insertion of the 12,249 registers under the limit at the slow corner.
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_BALANCE_BUFFER = BUFx4f_ASAP7_75t_L
export CTS_BALANCE_STEP = 20

# Memory clock plan and hold before the memory forks (flow/cts.tcl)
# The plan keeps 50 ps of setup at SS, in the placement estimate, at the memory pins and the gates' enables, the
# band that leakage recovery keeps, and puts no memory more than 8 ps before its launchers at FF. One memory gate
# a net: with all four banks and a store on one net, its 28 fF of gate inputs put two banks 16 ps after their
# launchers at FF in the fastest flavor (run respin-1, attempt 2).
export MEMORY_PLAN_SETUP_GUARD = 50
export MEMORY_PLAN_EARLY_LIMIT = 8
export MEMORY_FORK_BUFFER = BUFx2_ASAP7_75t_R
export MEMORY_GATES_PER_NET = 1
ifeq ($(OUTLINE),full)
export MEMORY_PLAN_BRANCH_BUFFERS = $(foreach size,BUFx4f BUFx8 BUFx12f,$(foreach flavor,R L SL,$(size)_ASAP7_75t_$(flavor)))
else
export MEMORY_PLAN_BRANCH_BUFFERS =
endif

# Repair after the tree
ifeq ($(OUTLINE),full)
# Specification's outline: each setting is kept where the timer spread of its first layouts with release 3.2's flow
# supports it (run outline-1, attempt 0, make timer-spread). Near the worst endpoints (sign-off under 60 ps) the
# router read setup at most 6.1 ps (1.125 GHz) and 2.5 ps (1.25 GHz) more optimistic than sign-off, so 50 and
# 30 ps keep 25 ps at sign-off. Hold read at most 8.3 and 10.1 ps optimistic at any endpoint (12.5 ps at
# 1.125 GHz in attempt 1), so 18 ps keeps the 5 ps guard over each.
# Hold on the paths from and to the ports is repaired to PORT_HOLD_EXTRA more (flow/cts.tcl). With the 18 ps margin
# alone sign-off read 15.7 ps at scan_in at 1.125 GHz but 8.2 ps at 1.25 GHz, under the specification's 10 ps,
# where the router read 6.9 ps after routing. Each picosecond of extra target costs about 20 to 50 hold buffers on
# the port paths (trial layouts with 3 and 5 ps), so the extra is 3 ps at 1.125 GHz, where the count is tight, and
# 5 ps at 1.25 GHz.
export SETUP_SLACK_MARGIN = $(if $(filter 800,$(CORE_PERIOD_PS)),30,50)
export HOLD_SLACK_MARGIN = 18
export PORT_HOLD_EXTRA = $(if $(filter 800,$(CORE_PERIOD_PS)),5,3)
else
# Setup is repaired to the specification's 25 ps at sign-off plus the router's largest optimism near the worst
# paths, measured endpoint by endpoint on release 3.1's layouts (run respin-1): 21.0 ps at 1.125 GHz, so 50 ps,
# and 4.8 ps at 1.25 GHz, so 30 ps. A repair to 50 ps at 1.25 GHz also sped up the write-data paths into the
# memories and nearly doubled their hold buffers (attempt 2). Hold is repaired to 18 ps: near the worst endpoints
# the router's timer read hold at most 8.7 ps more optimistic than sign-off (14.4 ps at any endpoint), and a
# repair to 10 ps left scan-in pins at +1.9 ps in run margin-1.
export SETUP_SLACK_MARGIN = $(if $(filter 800,$(CORE_PERIOD_PS)),30,50)
export HOLD_SLACK_MARGIN = 18
export PORT_HOLD_EXTRA = 0
endif
