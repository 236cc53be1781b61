# Layout stages of amber_ofu, from the synthesized netlist to the GDS

include tools/layout.mk

FLOW_WORK := $(GRADE_BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results
FLOW_NETLIST := $(RELEASE_SYNTH_DIR)/$(TOP).v
FLOW_SDC := constraints/func.sdc
FLOW_THREADS ?= 8
FLOW_SETTINGS = threads=$(FLOW_THREADS) vt=$(SYNTH_VT) outline=$(OUTLINE) tools=$(TOOL_VERSIONS)

# Files that other targets use
FLOW_PLACED_DEF := $(FLOW_RESULTS)/3_place.def
FLOW_PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v
FLOW_PLACED_IMAGE := $(FLOW_WORK)/amber_ofu_placed.png
SPARE_PLAN := $(FLOW_WORK)/spares/plan.tsv
SPARE_MAP := $(FLOW_WORK)/spares/spare_map.tsv

# Each stage is a run of the stock flow's steps on our settings and hooks. The SDC enters every
# stage's stamp, since the steps read their own copies of it.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	RESULTS_DIR=$(abspath $(FLOW_RESULTS)) \
	LOG_DIR=$(abspath $(FLOW_WORK)/logs) \
	REPORTS_DIR=$(abspath $(FLOW_WORK)/reports) \
	OBJECTS_DIR=$(abspath $(FLOW_WORK)/objects) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	ASAP7_USE_VT='$(SYNTH_VT)' \
	OPENROAD_EXE=$(ROUTER_EXE) \
	NUM_CORES=$(FLOW_THREADS)

# $(1): script, $(2): log name, $(3): variables for the script
define flow_script
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null \
	  || { tail -20 $(FLOW_WORK)/logs/$(2).log; exit 1; }
endef

# $(1): stem of a result, written as DEF beside its database
define flow_def
	$(call flow_script,$(FLOW_HOME)/scripts/write_def.tcl,$(1)_def,\
	  ODB_FILE=$(abspath $(FLOW_RESULTS)/$(1).odb) DEF_FILE=$(abspath $(FLOW_RESULTS)/$(1).def))
endef

.PHONY: floorplan pdn scan-swap global-place spares scan-stitch place place-image check-floorplan cts global-route route recover \
	check-vt-twins final

# Floorplan
floorplan: $(FLOW_RESULTS)/2_2_floorplan_macro.def

# Of the synthesis results only the area sizes the floorplan; the rest holds run times.
$(FLOW_WORK)/floorplan.sha256: $(FLOW_NETLIST) FORCE
	mkdir -p $(FLOW_WORK)
	echo "area $(call synth_area,$(RELEASE_SYNTH_DIR))" > $(FLOW_WORK)/synth_area.txt
	$(call stamp,$(FLOW_NETLIST) $(FLOW_WORK)/synth_area.txt $(FLOW_SDC) flow/config.mk flow/floorplan.tcl $(wildcard flow/pins*.tcl),$(FLOW_SETTINGS))

$(FLOW_RESULTS)/2_2_floorplan_macro.odb $(FLOW_RESULTS)/2_2_floorplan_macro.def &: $(FLOW_WORK)/floorplan.sha256
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	SYNTH_AREA=$(call synth_area,$(RELEASE_SYNTH_DIR)) $(FLOW_MAKE) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro
	$(call flow_def,2_2_floorplan_macro)

# Taps and power grid
pdn: $(FLOW_RESULTS)/2_4_floorplan_pdn.def

$(FLOW_WORK)/pdn.sha256: $(FLOW_RESULTS)/2_2_floorplan_macro.odb FORCE
	$(call stamp,$< $(FLOW_SDC) flow/config.mk flow/tapcell.tcl flow/pdn.tcl,$(FLOW_SETTINGS))

$(FLOW_RESULTS)/2_4_floorplan_pdn.odb $(FLOW_RESULTS)/2_4_floorplan_pdn.def &: $(FLOW_WORK)/pdn.sha256
	$(FLOW_MAKE) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn
	$(call flow_def,2_4_floorplan_pdn)

# Scan flops in place of the plain ones
scan-swap: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_WORK)/scan_swap.sha256: $(FLOW_RESULTS)/2_4_floorplan_pdn.odb FORCE
	$(call stamp,$< $(FLOW_SDC) flow/config.mk flow/scan_swap.tcl,$(FLOW_SETTINGS))

$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.def &: $(FLOW_WORK)/scan_swap.sha256
	$(FLOW_MAKE) do-2_floorplan.sdc
	$(call flow_script,flow/scan_swap.tcl,2_5_scan_swap)

# Global placement, timing-driven
# The stock steps before it skip their own placements, since the floorplan places every pin. Its database is
# renamed, because the stitched one takes the name that the next step reads.
global-place: $(FLOW_RESULTS)/3_3_place_gp_first.def

$(FLOW_WORK)/global_place.sha256: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_SDC) flow/config.mk,$(FLOW_SETTINGS))

$(FLOW_RESULTS)/3_3_place_gp_first.odb $(FLOW_RESULTS)/3_3_place_gp_first.def &: $(FLOW_WORK)/global_place.sha256
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mv $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_3_place_gp_first.odb
	$(call flow_def,3_3_place_gp_first)

# Spare cells, with their plan
spares: $(FLOW_RESULTS)/3_3_place_gp_spares.def

$(FLOW_WORK)/spares.sha256: $(FLOW_RESULTS)/3_3_place_gp_first.odb FORCE
	$(call stamp,$< $(FLOW_SDC) flow/config.mk flow/spares.tcl,$(FLOW_SETTINGS))

$(FLOW_RESULTS)/3_3_place_gp_spares.odb $(FLOW_RESULTS)/3_3_place_gp_spares.def $(SPARE_PLAN) &: $(FLOW_WORK)/spares.sha256
	mkdir -p $(dir $(SPARE_PLAN))
	$(call flow_script,flow/spares.tcl,3_3_spares,SPARE_PLAN=$(abspath $(SPARE_PLAN)))
	grep '^Spare' $(FLOW_WORK)/logs/3_3_spares.log

# Scan chains by location, and the spare map with the spare flops' places on them
scan-stitch: $(FLOW_RESULTS)/3_3_place_gp.def

$(FLOW_WORK)/scan_stitch.sha256: $(FLOW_RESULTS)/3_3_place_gp_spares.odb FORCE
	$(call stamp,$< $(SPARE_PLAN) $(FLOW_SDC) flow/config.mk flow/scan_stitch.tcl,$(FLOW_SETTINGS))

$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_3_place_gp.def $(SPARE_MAP) &: $(FLOW_WORK)/scan_stitch.sha256
	$(call flow_script,flow/scan_stitch.tcl,3_3_scan_stitch,SPARE_PLAN=$(abspath $(SPARE_PLAN)) SPARE_MAP=$(abspath $(SPARE_MAP)))

# Repair and detailed placement
place: $(FLOW_PLACED_DEF) $(FLOW_PLACED_NETLIST)

$(FLOW_WORK)/place.sha256: $(FLOW_RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$< $(FLOW_SDC) flow/config.mk,$(FLOW_SETTINGS))

$(FLOW_RESULTS)/3_place.odb $(FLOW_PLACED_DEF) $(FLOW_PLACED_NETLIST) &: $(FLOW_WORK)/place.sha256
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call flow_def,3_place)
	$(call flow_script,$(FLOW_HOME)/scripts/write_verilog.tcl,3_place_verilog,\
	  ODB_FILE=$(abspath $(FLOW_RESULTS)/3_place.odb) VERILOG_FILE=$(abspath $(FLOW_PLACED_NETLIST)))

# Picture of the placed block
FLOW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(subst VT,,$(SYNTH_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

place-image: $(FLOW_PLACED_IMAGE)

$(FLOW_PLACED_IMAGE): $(FLOW_PLACED_DEF) flow/image.tcl
	mkdir -p $(FLOW_WORK)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(FLOW_LEFS)' IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.24 \
	  openroad -exit -no_init -no_splash flow/image.tcl > $(FLOW_WORK)/logs/image.log 2>&1

# Floorplan and scan targets
# The check takes the settings of the outline in use and the rule of its level. It is also run on a case with a bank
# turned the wrong way, which it must reject.
outline_setting = $(shell python3 -c 'import sys; sys.path.insert(0, "scripts"); from check_floorplan import read_config; \
	print(read_config("flow/config.mk", sys.argv[1])[sys.argv[2]])' $(1) $(2))
OUTLINE_RULE := $(call outline_setting,$(OUTLINE),FLOORPLAN_UTILIZATION)
FLOW_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk --lef $(FLOW_LEFS)

check-floorplan: $(FLOW_PLACED_DEF) $(FLOW_RESULTS)/2_2_floorplan_macro.def
	$(FLOW_CHECK) --outline $(OUTLINE) --synth-area $(call synth_area,$(RELEASE_SYNTH_DIR)) \
	  --floorplan $(FLOW_RESULTS)/2_2_floorplan_macro.def --placed $(FLOW_PLACED_DEF) | tee $(FLOW_WORK)/check_floorplan.txt
	if $(FLOW_CHECK) --outline $(OUTLINE) --placed tests/cases/floorplan_bank_turned.def > $(FLOW_WORK)/check_bank_turned.txt; then \
	  echo "check_floorplan.py passed a bank turned the wrong way"; exit 1; fi
	grep '^FAIL u_ref_bank1.* in R0, expected fakeram_256x128 in MX' $(FLOW_WORK)/check_bank_turned.txt

# Clock trees, port budgets and repair
cts: $(FLOW_RESULTS)/4_cts.def

$(FLOW_WORK)/cts.sha256: $(FLOW_RESULTS)/3_place.odb FORCE
	$(call stamp,$< $(FLOW_SDC) flow/config.mk flow/cts.tcl $(ROUTER_SETTINGS_FILES),$(FLOW_SETTINGS) $(ROUTER_CTS_ARGS))

$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_RESULTS)/4_cts.def &: $(FLOW_WORK)/cts.sha256
	$(call flow_script,flow/cts.tcl,4_cts,FLOW_SDC_FILE=$(abspath $(FLOW_SDC)) CTS_TOOL_ARGS='$(ROUTER_CTS_ARGS)')
	$(call flow_def,4_cts)

# Global routing, with repair on its parasitics
global-route: $(FLOW_RESULTS)/5_1_grt.def

$(FLOW_WORK)/global_route.sha256: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call stamp,$< $(FLOW_RESULTS)/4_cts.sdc flow/config.mk,$(FLOW_SETTINGS))

$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.def &: $(FLOW_WORK)/global_route.sha256
	$(FLOW_MAKE) do-5_1_grt
	$(call flow_def,5_1_grt)

# Detailed routing, antenna repair and filler
route: $(FLOW_RESULTS)/5_3_fillcell.odb

$(FLOW_WORK)/route.sha256: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$< $(FLOW_RESULTS)/5_1_grt.sdc flow/config.mk,$(FLOW_SETTINGS))

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_WORK)/route.sha256
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell

# Leakage recovery
# LVT and SLVT cells go back to RVT where timing keeps these guard bands (ps) on top of the SDC's uncertainty.
# On release 3.1's routed blocks the router's timer read setup at SS up to 23.1 ps (1.125 GHz) and 14.0 ps
# (1.25 GHz) more optimistic than sign-off, endpoint by endpoint (run respin-1, make timer-spread), and hold at FF
# up to 14.4 ps. The extraction makes the difference: with sign-off's parasitics the two timers agree within 0.4 ps.
# The setup band is the specification's sign-off target of 25 ps plus that 23.1 ps, rounded up to 50 ps, and the
# hold band covers the 14.4 ps. Insertion and skew keep 10 ps below their limits of 350 and 80 ps.
# In the specification's outline (run outline-1, attempts 0 and 1) setup read at most 6.1 ps (1.125 GHz) and
# 2.5 ps (1.25 GHz) optimistic near the worst endpoints, which the 50 ps band covers with the 25 ps, and hold at
# most 12.5 and 10.1 ps at any endpoint. With a guard of 5 ps the hold band is 18 and 16 ps there.
RECOVER_SETUP_GUARD := 50
ifeq ($(OUTLINE),full)
RECOVER_HOLD_GUARD := $(if $(filter 800,$(CORE_PERIOD_PS)),16,18)
else
RECOVER_HOLD_GUARD := 15
endif
RECOVER_LATENCY_LIMIT := 340
RECOVER_SKEW_LIMIT := 70
RECOVER_SETTINGS = setup=$(RECOVER_SETUP_GUARD) hold=$(RECOVER_HOLD_GUARD) latency=$(RECOVER_LATENCY_LIMIT) skew=$(RECOVER_SKEW_LIMIT)
RECOVER_DIR := $(FLOW_WORK)/recover
RECOVER_RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VT_LEFS_ALL = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(VT_LEFS)
VT_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

recover: $(FLOW_RESULTS)/5_route.def

$(FLOW_WORK)/recover.sha256: $(FLOW_RESULTS)/5_3_fillcell.odb FORCE
	$(call stamp,$< constraints/func.sdc constraints/shift.sdc flow/recover_leakage.tcl \
	  scripts/check_vt_twins.py $(RECOVER_RC_RULES),$(FLOW_SETTINGS) $(RECOVER_SETTINGS))

$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route.def &: $(FLOW_WORK)/recover.sha256
	python3 scripts/check_vt_twins.py $(VT_LEFS) > $(FLOW_WORK)/check_vt_twins.txt || { cat $(FLOW_WORK)/check_vt_twins.txt; exit 1; }
	rm -rf $(RECOVER_DIR)
	mkdir -p $(RECOVER_DIR) $(FLOW_WORK)/logs
	RECOVER_DB_IN=$(FLOW_RESULTS)/5_3_fillcell.odb RECOVER_DB_OUT=$(FLOW_RESULTS)/5_route.odb \
	  RECOVER_REPORT_DIR=$(RECOVER_DIR) RECOVER_RC_RULES=$(RECOVER_RC_RULES) \
	  RECOVER_LIBS_SLOW='$(call figure_libs,SS)' RECOVER_LIBS_FAST='$(call figure_libs,FF)' \
	  RECOVER_LIBS_TYPICAL='$(call figure_libs,TT)' \
	  RECOVER_SDC_FUNC=constraints/func.sdc RECOVER_SDC_SHIFT=constraints/shift.sdc \
	  RECOVER_SETUP_GUARD=$(RECOVER_SETUP_GUARD) RECOVER_HOLD_GUARD=$(RECOVER_HOLD_GUARD) \
	  RECOVER_LATENCY_LIMIT=$(RECOVER_LATENCY_LIMIT) RECOVER_SKEW_LIMIT=$(RECOVER_SKEW_LIMIT) \
	  $(ROUTER_EXE) -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/recover_leakage.tcl \
	  > $(FLOW_WORK)/logs/5_4_recover.log 2>&1 || { tail -20 $(FLOW_WORK)/logs/5_4_recover.log; exit 1; }
	rm -f $(RECOVER_DIR)/*.spef
	$(FLOW_MAKE) do-5_route.sdc
	$(call flow_def,5_route)
	cat $(RECOVER_DIR)/recovery.txt

# The twin check is also run on a copy of the LVT LEF with one pin moved, which it must reject.
check-vt-twins:
	mkdir -p $(FLOW_WORK)
	python3 scripts/check_vt_twins.py $(VT_LEFS) | tail -2
	awk '/^MACRO AND2x2_ASAP7_75t_L/ {cell = 1} cell && /RECT 0.126 0.07 0.144 0.2/ {sub(/0.126 0.07 0.144 0.2/, "0.144 0.07 0.162 0.2"); cell = 0} {print}' \
	  $(word 2,$(VT_LEFS)) > $(FLOW_WORK)/vt_twin_moved_pin.lef
	if python3 scripts/check_vt_twins.py $(firstword $(VT_LEFS)) $(FLOW_WORK)/vt_twin_moved_pin.lef > $(FLOW_WORK)/check_vt_twins_bad.txt; then \
	  echo "check_vt_twins.py passed an LVT cell with a pin moved"; exit 1; fi
	grep '^FAIL AND2x2_ASAP7_75t_L against AND2x2_ASAP7_75t_R: pin A shapes differ' $(FLOW_WORK)/check_vt_twins_bad.txt

# Final database, DEF, netlist and GDS
# The sign-off reads the DEF and the GDS under the names below. The GDS is streamed by KLayout from the
# flow's own DEF, since its technology file finds the LEFs from that folder.
FLOW_FINAL_DIR := $(FLOW_WORK)
FLOW_FINAL_DEF := $(FLOW_FINAL_DIR)/final.def
FLOW_FINAL_GDS := $(FLOW_FINAL_DIR)/final.gds
FLOW_FINAL_NETLIST := $(FLOW_FINAL_DIR)/final.v
FLOW_FINAL_TARGETS := $(FLOW_FINAL_DEF) $(FLOW_FINAL_GDS) $(FLOW_FINAL_NETLIST)
FINAL_SPARE_MAP := $(SPARE_MAP)
RELEASE_FINAL_TARGETS := $(FLOW_WORK)/final.def $(FLOW_WORK)/final.gds $(FLOW_WORK)/final.v

final: $(FLOW_FINAL_TARGETS)

$(FLOW_WORK)/final.sha256: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call stamp,$< $(FLOW_RESULTS)/5_route.sdc flow/config.mk,$(FLOW_SETTINGS))

$(RELEASE_FINAL_TARGETS) &: $(FLOW_WORK)/final.sha256
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW_MAKE) do-gds
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/final.def
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/final.gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_WORK)/final.v

# Picture of the routed block
FLOW_ROUTED_IMAGE := $(FLOW_FINAL_DIR)/amber_ofu_routed.png

route-image: $(FLOW_ROUTED_IMAGE)

$(FLOW_ROUTED_IMAGE): $(FLOW_FINAL_DEF) flow/image.tcl
	mkdir -p $(FLOW_WORK)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(FLOW_LEFS)' IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.1 \
	  openroad -exit -no_init -no_splash flow/image.tcl > $(FLOW_FINAL_DIR)/image_routed.log 2>&1

# Supply feed points for the drop analysis, where the top's M8 straps cross the block's M7 straps
feed-points: $(FLOW_FINAL_DEF)
	python3 scripts/feed_points.py $< | tee $(FLOW_FINAL_DIR)/feed_points.toml

# Own checks of the routed block
# Each check is also run on a bad case of its own in tests/cases, which it must reject.
FIGURES_DIR := $(FLOW_FINAL_DIR)/figures
figure_libs = $(foreach vt,$(SYNTH_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# A check's limit for the level in use, from a table of level=value words; $(1): name of the table
level_setting = $(or $(patsubst $(LEVEL)=%,%,$(filter $(LEVEL)=%,$($(1)))),$(error $(1) has no entry for level $(LEVEL)))

$(FIGURES_DIR)/clock_slow.tsv: FIGURES_LIBS = $(call figure_libs,SS)
$(FIGURES_DIR)/clock_fast.tsv: FIGURES_LIBS = $(call figure_libs,FF)
$(FIGURES_DIR)/clock_typical.tsv: FIGURES_LIBS = $(call figure_libs,TT)
$(FIGURES_DIR)/power_typical.txt: $(FIGURES_DIR)/clock_typical.tsv

$(FIGURES_DIR)/clock_%.tsv: $(FLOW_FINAL_DEF) scripts/block_figures.tcl $(FLOW_SDC)
	mkdir -p $(FIGURES_DIR)
	FIGURES_DIR=$(FIGURES_DIR) FIGURES_CORNER=$* FIGURES_DEF=$(FLOW_FINAL_DEF) FIGURES_SDC=$(FLOW_SDC) \
	  FIGURES_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FIGURES_LEFS='$(FLOW_LEFS)' FIGURES_LIBS='$(FIGURES_LIBS)' \
	  $(ROUTER_EXE) -exit -no_splash -threads $(FLOW_THREADS) scripts/block_figures.tcl > $(FIGURES_DIR)/$*.log 2>&1 \
	  || { tail -20 $(FIGURES_DIR)/$*.log; exit 1; }

.PHONY: route-image feed-points block-checks check-clocks check-memory-gates check-utilization check-vt-mix report-leakage \
	check-hold-buffers check-memory-plan
block-checks: check-clocks check-memory-gates check-utilization check-vt-mix report-leakage check-hold-buffers \
	check-memory-plan

# Hold buffers by cause, in all and on the memory inputs, against the level's limits, with the memory-input buffers
# by the memories that they reach. The check must also fail with limits one below the block's own counts.
# The compact levels keep release 3.0's counts (specification, release 3.2). The full levels take release 2.0's
# counts in that outline in all, and on the memory inputs release 3.2's 424 and 623 plus 25 % for the layout's
# spread, which stays below release 2.0's 615 and 870.
HOLD_BUFFER_LIMITS_BY_LEVEL := \
	amber_ofu_lp=2397/894 \
	amber_ofu_lp_1250=2332/847 \
	amber_ofu=2073/530 \
	amber_ofu_1250=2501/779
HOLD_BUFFER_LIMITS := $(subst /, ,$(call level_setting,HOLD_BUFFER_LIMITS_BY_LEVEL))

check-hold-buffers: $(FLOW_FINAL_NETLIST)
	python3 scripts/hold_buffer_families.py $(FLOW_FINAL_NETLIST) --memories $(FLOW_FINAL_DIR)/hold_buffers_by_memory.tsv \
	  --lef $(wordlist 2,4,$(VT_LEFS_ALL)) --max-total $(word 1,$(HOLD_BUFFER_LIMITS)) \
	  --max-memory $(word 2,$(HOLD_BUFFER_LIMITS)) | tee $(FLOW_FINAL_DIR)/check_hold_buffers.txt
	cat $(FLOW_FINAL_DIR)/hold_buffers_by_memory.tsv
	total=$$(awk '$$1 == "total" {print $$2}' $(FLOW_FINAL_DIR)/check_hold_buffers.txt); \
	memory=$$(awk '$$1 == "memory" && $$2 == "input" {print $$3}' $(FLOW_FINAL_DIR)/check_hold_buffers.txt); \
	if python3 scripts/hold_buffer_families.py $(FLOW_FINAL_NETLIST) --max-total $$((total - 1)) \
	  --max-memory $$((memory - 1)) > $(FLOW_FINAL_DIR)/check_hold_buffers_bad.txt; then \
	  echo "hold_buffer_families.py passed limits one below the block's counts"; exit 1; fi; \
	grep "^FAIL $$total hold buffers in all, above the limit of $$((total - 1))" $(FLOW_FINAL_DIR)/check_hold_buffers_bad.txt; \
	grep "^FAIL $$memory hold buffers on memory inputs" $(FLOW_FINAL_DIR)/check_hold_buffers_bad.txt

# Every memory's clock plan from the tree stage kept its guard, for exactly the 8 memories. The check must also
# reject a copy of the plan with its first memory short of the guard.
MEMORY_PLAN := $(FLOW_WORK)/memory_clock_plan.tsv

check-memory-plan: $(FLOW_RESULTS)/4_cts.odb
	python3 scripts/check_memory_plan.py $(MEMORY_PLAN) | tee $(FLOW_FINAL_DIR)/check_memory_plan.txt
	awk -F'\t' -v OFS='\t' 'NR == 2 {$$NF = "short"} {print}' $(MEMORY_PLAN) > $(FLOW_FINAL_DIR)/memory_plan_short.tsv
	! cmp -s $(MEMORY_PLAN) $(FLOW_FINAL_DIR)/memory_plan_short.tsv
	memory=$$(awk -F'\t' 'NR == 2 {print $$1}' $(MEMORY_PLAN)); \
	if python3 scripts/check_memory_plan.py $(FLOW_FINAL_DIR)/memory_plan_short.tsv > $(FLOW_FINAL_DIR)/check_memory_plan_bad.txt; then \
	  echo "check_memory_plan.py passed $$memory short of its guard"; exit 1; fi; \
	grep "^FAIL $$memory: guard short" $(FLOW_FINAL_DIR)/check_memory_plan_bad.txt

check-clocks: $(FIGURES_DIR)/clock_slow.tsv $(FIGURES_DIR)/clock_fast.tsv
	python3 scripts/check_clocks.py slow=$(FIGURES_DIR)/clock_slow.tsv fast=$(FIGURES_DIR)/clock_fast.tsv \
	  | tee $(FLOW_FINAL_DIR)/check_clocks.txt
	if python3 scripts/check_clocks.py slow=tests/cases/clock_late_memory.tsv > $(FLOW_FINAL_DIR)/check_clocks_bad.txt; then \
	  echo "check_clocks.py passed a memory clocked 95 ps after the flops"; exit 1; fi
	grep '^FAIL clk_core at slow: skew' $(FLOW_FINAL_DIR)/check_clocks_bad.txt

# Each memory gate against the leaf buffer that drove the same memory before the gates, in the level's outline:
# release 3.0's for the compact levels and release 2.0's for the full ones (tests/clocks, tables of
# scripts/block_figures.tcl on those releases' routed blocks). The reference itself must fail, having no gates.
MEMORY_CLOCKS_REFERENCE_BY_LEVEL := \
	amber_ofu_lp=tests/clocks/memory_clocks_release_3.0_1125_slow.tsv \
	amber_ofu_lp_1250=tests/clocks/memory_clocks_release_3.0_1250_slow.tsv \
	amber_ofu=tests/clocks/memory_clocks_release_2.0_1125_slow.tsv \
	amber_ofu_1250=tests/clocks/memory_clocks_release_2.0_1250_slow.tsv
MEMORY_CLOCKS_REFERENCE := $(call level_setting,MEMORY_CLOCKS_REFERENCE_BY_LEVEL)

$(FIGURES_DIR)/memory_clocks_slow.tsv: $(FIGURES_DIR)/clock_slow.tsv
$(FIGURES_DIR)/memory_clocks_fast.tsv: $(FIGURES_DIR)/clock_fast.tsv

check-memory-gates: $(FIGURES_DIR)/memory_clocks_slow.tsv $(FIGURES_DIR)/memory_clocks_fast.tsv
	python3 scripts/check_memory_gates.py $^ --reference $(MEMORY_CLOCKS_REFERENCE) | tee $(FLOW_FINAL_DIR)/check_memory_gates.txt
	if python3 scripts/check_memory_gates.py $(MEMORY_CLOCKS_REFERENCE) $(MEMORY_CLOCKS_REFERENCE) \
	  --reference $(MEMORY_CLOCKS_REFERENCE) > $(FLOW_FINAL_DIR)/check_memory_gates_bad.txt; then \
	  echo "check_memory_gates.py passed the leaf buffers of $(MEMORY_CLOCKS_REFERENCE)"; exit 1; fi
	grep -q 'not by a clock gate' $(FLOW_FINAL_DIR)/check_memory_gates_bad.txt

check-utilization: $(FLOW_FINAL_DEF)
	python3 scripts/check_utilization.py $(FLOW_FINAL_DEF) --lef $(FLOW_LEFS) \
	  --synth-area $(call synth_area,$(RELEASE_SYNTH_DIR)) --rule $(OUTLINE_RULE) | tee $(FLOW_FINAL_DIR)/check_utilization.txt
	if python3 scripts/check_utilization.py tests/cases/utilization_square_core.def --lef $(FLOW_LEFS) \
	  > $(FLOW_FINAL_DIR)/check_utilization_bad.txt; then echo "check_utilization.py passed a square core"; exit 1; fi
	grep '^FAIL core aspect' $(FLOW_FINAL_DIR)/check_utilization_bad.txt

check-vt-mix: $(FLOW_FINAL_NETLIST)
	python3 scripts/check_vt_mix.py $(FLOW_FINAL_NETLIST) | tee $(FLOW_FINAL_DIR)/check_vt_mix.txt
	if python3 scripts/check_vt_mix.py tests/cases/vt_mix_fast_cells.v > $(FLOW_FINAL_DIR)/check_vt_mix_bad.txt; then \
	  echo "check_vt_mix.py passed a netlist of mostly SLVT cells"; exit 1; fi
	grep '^FAIL SLVT is' $(FLOW_FINAL_DIR)/check_vt_mix_bad.txt

report-leakage: $(FIGURES_DIR)/power_typical.txt
	python3 scripts/report_leakage.py $< | tee $(FLOW_FINAL_DIR)/leakage.txt
	if python3 scripts/report_leakage.py tests/cases/power_without_macros.txt > $(FLOW_FINAL_DIR)/leakage_bad.txt; then \
	  echo "report_leakage.py read a power report without its memory row"; exit 1; fi
	grep '^FAIL .*no leakage row for Macro' $(FLOW_FINAL_DIR)/leakage_bad.txt

# Spare cells against their map, and the map against the plan: placement, ties, scan chains, reach, every planned
# cluster present, and the clusters beside the control and loader registers. The check must also reject a spare
# moved by one site, a map and layout without one channel's clusters, a plan, map and layout without the loader's
# clusters, and a map and layout without one cluster of the plan.
# $(1): layout, $(2): folder for the reports and the cases, $(3): spare map, $(4): spare plan
SPARE_DENSE_GROUPS = control=$(word 1,$(SPARE_NEAR_PATTERNS)) loader=$(word 2,$(SPARE_NEAR_PATTERNS))
SPARE_DENSE_ARGS = --dense $(SPARE_DENSE_GROUPS) \
	--dense-min-clusters $(call outline_setting,$(OUTLINE),SPARE_DENSE_MIN_CLUSTERS)
define check_spares
	mkdir -p $(2)/spare_cases
	python3 scripts/check_spares.py --map $(3) --plan $(4) --def $(1) --lef $(FLOW_LEFS) $(SPARE_DENSE_ARGS) \
	  | tee $(2)/check_spares.txt
	python3 tests/cases/spare_cases.py --map $(3) --plan $(4) --def $(1) --lef $(FLOW_LEFS) --out $(2)/spare_cases
	if python3 scripts/check_spares.py --map $(3) --def $(2)/spare_cases/spare_moved.def --lef $(FLOW_LEFS) \
	  > $(2)/check_spares_moved.txt; then echo "check_spares.py passed a spare moved by one site"; exit 1; fi
	grep '^FAIL placement: spare_c0_nand2_0 moved' $(2)/check_spares_moved.txt
	if python3 scripts/check_spares.py --map $(2)/spare_cases/spare_channel_removed.tsv \
	  --def $(2)/spare_cases/spare_channel_removed.def --lef $(FLOW_LEFS) > $(2)/check_spares_channel.txt; then \
	  echo "check_spares.py passed a layout without one channel's clusters"; exit 1; fi
	grep '^FAIL reach' $(2)/check_spares_channel.txt
	if python3 scripts/check_spares.py --map $(2)/spare_cases/spare_loader_removed.tsv \
	  --plan $(2)/spare_cases/spare_loader_removed_plan.tsv --def $(2)/spare_cases/spare_loader_removed.def \
	  --lef $(FLOW_LEFS) $(SPARE_DENSE_ARGS) > $(2)/check_spares_loader.txt; then \
	  echo "check_spares.py passed a layout without the loader's clusters"; exit 1; fi
	grep '^FAIL dense: no loader cluster' $(2)/check_spares_loader.txt
	if python3 scripts/check_spares.py --map $(2)/spare_cases/spare_cluster_absent.tsv --plan $(4) \
	  --def $(2)/spare_cases/spare_cluster_absent.def --lef $(FLOW_LEFS) > $(2)/check_spares_absent.txt; then \
	  echo "check_spares.py passed a layout without one cluster of the plan"; exit 1; fi
	grep '^FAIL plan: cluster [0-9]* (.*) of the plan is not in the map' $(2)/check_spares_absent.txt
	rm -f $(2)/spare_cases/*.def
endef

.PHONY: check-spares check-spares-placed
check-spares: $(FLOW_FINAL_DEF) $(FINAL_SPARE_MAP) $(SPARE_PLAN)
	$(call check_spares,$(FLOW_FINAL_DEF),$(FLOW_FINAL_DIR),$(FINAL_SPARE_MAP),$(SPARE_PLAN))

check-spares-placed: $(FLOW_PLACED_DEF) $(SPARE_MAP) $(SPARE_PLAN)
	$(call check_spares,$(FLOW_PLACED_DEF),$(CHECK_DIR)/spares,$(SPARE_MAP),$(SPARE_PLAN))
	$(call check_spares_bunched,$(FLOW_PLACED_DEF),$(CHECK_DIR)/spares,$(SPARE_MAP))

# Figures of the spares for the run records: counts, shares of the cells, area and TT leakage, reach, and the spares
# near the control registers. The figures must fail on a power report that lacks one spare's row.
.PHONY: spare-figures
# Registers of the control corner and of the loader's framing, as SPARE_CONTROL_REGISTERS and SPARE_LOADER_REGISTERS
SPARE_NEAR_PATTERNS := '^u_csr\.' '^u_loader\.(error_|tile_active|pix_tready|in_reference|finishing|beat_last|discard|ready_seen)'
spare-figures: $(FIGURES_DIR)/spare_power.txt $(FIGURES_DIR)/power_typical.txt $(FINAL_SPARE_MAP)
	python3 scripts/spare_figures.py --map $(FINAL_SPARE_MAP) --def $(FLOW_FINAL_DEF) --lef $(FLOW_LEFS) \
	  --spare-power $(FIGURES_DIR)/spare_power.txt --block-power $(FIGURES_DIR)/power_typical.txt \
	  --near $(SPARE_NEAR_PATTERNS) | tee $(FLOW_FINAL_DIR)/spare_figures.txt
	sed '$$d' $(FIGURES_DIR)/spare_power.txt > $(FIGURES_DIR)/spare_power_short.txt
	if python3 scripts/spare_figures.py --map $(FINAL_SPARE_MAP) --def $(FLOW_FINAL_DEF) --lef $(FLOW_LEFS) \
	  --spare-power $(FIGURES_DIR)/spare_power_short.txt --block-power $(FIGURES_DIR)/power_typical.txt \
	  > $(FLOW_FINAL_DIR)/spare_figures_bad.txt; then echo "spare_figures.py read a report without one spare"; exit 1; fi
	grep '^FAIL power: no row for spare' $(FLOW_FINAL_DIR)/spare_figures_bad.txt

$(FIGURES_DIR)/spare_power.txt: $(FLOW_FINAL_DEF) scripts/spare_power.tcl $(FLOW_SDC)
	mkdir -p $(FIGURES_DIR)
	SPARES_DEF=$(FLOW_FINAL_DEF) SPARES_SDC=$(FLOW_SDC) SPARES_LEFS='$(FLOW_LEFS)' SPARES_LIBS='$(call figure_libs,TT)' \
	  SPARES_OUT=$@ $(ROUTER_EXE) -exit -no_splash -threads $(FLOW_THREADS) scripts/spare_power.tcl \
	  > $(FIGURES_DIR)/spare_power.log 2>&1 || { tail -20 $(FIGURES_DIR)/spare_power.log; exit 1; }

# Picture of the spare clusters over the registers and memories, drawn by KLayout's Python module
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_SPARE_IMAGE := $(FLOW_FINAL_DIR)/amber_ofu_spares.png

.PHONY: spare-image
spare-image: $(FLOW_SPARE_IMAGE)

$(FLOW_SPARE_IMAGE): $(FLOW_FINAL_DEF) $(SPARE_MAP) scripts/spare_picture.py scripts/check_spares.py
	cd scripts && $(PICTURE_PYTHON) spare_picture.py --map $(abspath $(SPARE_MAP)) --def $(abspath $(FLOW_FINAL_DEF)) \
	  --lef $(FLOW_LEFS) --out $(abspath $@)

# Supply rails: every M1 and M2 rail segment ends within one M5 strap pitch (5.4 um) of a via stack up to the
# straps. The check must also reject a copy with release 2.0's fault, the stacks on the first rail above a memory
# removed, which left that rail's end fed from one side.
RAILS_DEF ?= $(FLOW_RESULTS)/2_4_floorplan_pdn.def
RAILS_CASE_MACRO := u_ref_bank3.u_macro

.PHONY: check-rails
check-rails: $(RAILS_DEF)
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_rails.py $(RAILS_DEF) | tee $(CHECK_DIR)/check_rails.txt
	python3 tests/cases/rails_release_2_0.py $(RAILS_DEF) $(CHECK_DIR)/rails_release_2_0.def --instance $(RAILS_CASE_MACRO)
	status=0; python3 scripts/check_rails.py $(CHECK_DIR)/rails_release_2_0.def > $(CHECK_DIR)/check_rails_bad.txt || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_rails.py gave $$status on the release 2.0 case, expected 1"; exit 1; fi
	grep '^FAIL VDD M2 .* end' $(CHECK_DIR)/check_rails_bad.txt
	rm -f $(CHECK_DIR)/rails_release_2_0.def

# Floorplan regions: each region's cell area against its budget, which no region may plan above the placement
# density, and a picture of the regions over the placed cells. The full-size budget is release 2.0's routed cell
# area by region, and the compact check must reject it, since the east pin channel cannot hold release 2.0's median.
# The full-size check must reject release 2.0's budget with the band doubled, which plans the band over the density.
REGION_BUDGET := flow/region_budget_$(OUTLINE).json
FLOW_REGION_FIGURES := $(FLOW_WORK)/region_areas.json
FLOW_REGION_IMAGE := $(FLOW_WORK)/amber_ofu_regions.png
PLACE_DENSITY_SETTING := $(call outline_setting,$(OUTLINE),PLACE_DENSITY)

.PHONY: region-areas region-image
region-areas: $(FLOW_REGION_FIGURES)
region-image: $(FLOW_REGION_IMAGE)

$(FLOW_REGION_FIGURES): $(FLOW_PLACED_DEF) $(REGION_BUDGET) scripts/region_areas.py
	python3 scripts/region_areas.py $(FLOW_PLACED_DEF) --lef $(FLOW_LEFS) --budget $(REGION_BUDGET) \
	  --density $(PLACE_DENSITY_SETTING) --json $@ || { rm -f $@; exit 1; }
ifeq ($(OUTLINE),compact)
	if python3 scripts/region_areas.py $(FLOW_PLACED_DEF) --lef $(FLOW_LEFS) --budget flow/region_budget_full.json \
	  --density $(PLACE_DENSITY_SETTING) > $(FLOW_WORK)/region_areas_bad.txt; then \
	  rm -f $@; echo "region_areas.py passed release 2.0's regions as the compact budget"; exit 1; fi
	grep '^FAIL east' $(FLOW_WORK)/region_areas_bad.txt
else
	python3 -c 'import json, sys; budget = json.load(open(sys.argv[1])); budget["band"] *= 2; \
	  json.dump(budget, open(sys.argv[2], "w"), indent=2)' $(REGION_BUDGET) $(FLOW_WORK)/region_budget_band_doubled.json
	if python3 scripts/region_areas.py $(FLOW_PLACED_DEF) --lef $(FLOW_LEFS) --budget $(FLOW_WORK)/region_budget_band_doubled.json \
	  --density $(PLACE_DENSITY_SETTING) > $(FLOW_WORK)/region_areas_bad.txt; then \
	  rm -f $@; echo "region_areas.py passed a budget with the band doubled"; exit 1; fi
	grep '^FAIL band' $(FLOW_WORK)/region_areas_bad.txt
endif

$(FLOW_REGION_IMAGE): $(FLOW_PLACED_DEF) $(FLOW_REGION_FIGURES) scripts/region_picture.py scripts/region_areas.py
	$(PICTURE_PYTHON) scripts/region_picture.py --def $(FLOW_PLACED_DEF) --lef $(FLOW_LEFS) \
	  --regions $(FLOW_REGION_FIGURES) --title "$(LEVEL), placed; budgets from release 2.0's placement" --out $@
