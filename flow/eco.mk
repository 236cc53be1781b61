# Functional ECO of release 1.2 on the grade's routed database after leakage recovery

ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_START_DB := $(FLOW_RESULTS)/5_route.odb
ECO_START_DEF := $(FLOW_RESULTS)/5_route.def
ECO_REFERENCE := $(ECO_DIR)/synth/$(TOP).v
ECO_FINAL_TARGETS := $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.v

# Repair margins of the new logic
# Setup keeps the recovery's 15 ps band, since the router's timer read setup up to 12.2 ps more optimistic than
# sign-off (run margin-1), and hold the flow's 18 ps.
ECO_SETUP_MARGIN := 15
ECO_HOLD_MARGIN := 18
ECO_SETTINGS = setup=$(ECO_SETUP_MARGIN) hold=$(ECO_HOLD_MARGIN) threads=$(FLOW_THREADS) tools=$(TOOL_VERSIONS)
ECO_LAYER_SETTINGS := $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,\
	$(name)=$(shell sed -n 's/^export $(name) = //p' flow/config.mk))
ECO_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# The stock flow's final steps, on the ECO's folders
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(ECO_FLOW)) \
	RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
	LOG_DIR=$(abspath $(ECO_FLOW)/logs) \
	REPORTS_DIR=$(abspath $(ECO_FLOW)/reports) \
	OBJECTS_DIR=$(abspath $(ECO_FLOW)/objects) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	ASAP7_USE_VT='$(SYNTH_VT)' \
	OPENROAD_EXE=$(ROUTER_EXE) \
	NUM_CORES=$(FLOW_THREADS)

.PHONY: eco eco-patch eco-place eco-route eco-image

eco: $(ECO_FINAL_TARGETS)

# Netlist of the start database
$(ECO_FLOW)/start.sha256: $(ECO_START_DB) FORCE
	$(call stamp,$(ECO_START_DB),$(FLOW_SETTINGS))

$(ECO_FLOW)/start.v: $(ECO_FLOW)/start.sha256
	$(call flow_script,$(FLOW_HOME)/scripts/write_verilog.tcl,eco_start_verilog,\
	  ODB_FILE=$(abspath $(ECO_START_DB)) VERILOG_FILE=$(abspath $@))

# Patch: the changed registers and the cells to copy from the ECO's netlist
eco-patch: $(ECO_FLOW)/patch.txt

$(ECO_FLOW)/patch.sha256: $(ECO_FLOW)/start.v $(ECO_REFERENCE) FORCE
	$(call stamp,$(ECO_FLOW)/start.v $(ECO_REFERENCE) $(ECO_START_DEF) scripts/eco_patch.py,)

$(ECO_FLOW)/patch.txt: $(ECO_FLOW)/patch.sha256
	python3 scripts/eco_patch.py --old $(ECO_FLOW)/start.v --new $(ECO_REFERENCE) --def $(ECO_START_DEF) \
	  --liberty $(call figure_libs,SS) --out $@ | tee $(ECO_FLOW)/patch.log

# Netlist edits, placement of the new cells and their repair
eco-place: $(ECO_FLOW)/eco_placed.def

$(ECO_FLOW)/place.sha256: $(ECO_FLOW)/patch.txt FORCE
	$(call stamp,$(ECO_START_DB) $(ECO_FLOW)/patch.txt flow/eco.tcl constraints/func.sdc,$(ECO_SETTINGS))

$(ECO_FLOW)/eco_placed.def $(ECO_FLOW)/routed_nets.txt $(ECO_FLOW)/chains.txt &: $(ECO_FLOW)/place.sha256
	ECO_OUT_DIR=$(ECO_FLOW) ECO_DB_IN=$(ECO_START_DB) ECO_PATCH=$(ECO_FLOW)/patch.txt \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SDC=constraints/func.sdc SCAN_EN_FREE=1 \
	  ECO_RC_TCL=$(PLATFORM_DIR)/setRC.tcl ECO_LIBS_SLOW='$(call figure_libs,SS)' ECO_LIBS_FAST='$(call figure_libs,FF)' \
	  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' \
	  $(ROUTER_EXE) -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/eco.tcl > $(ECO_FLOW)/eco_place.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/eco_place.log; exit 1; }
	grep -E '^(Patch|Chain|Dead|Fillers|Before|After|Nets)' $(ECO_FLOW)/eco_place.log

# Routing rounds, every other net held as special wiring in a scratch session
ECO_ROUTE_ENV = ECO_FLOW=$(ECO_FLOW) ROUTER_EXE=$(ROUTER_EXE) ECO_THREADS=$(FLOW_THREADS) \
	ECO_ROUTE_LEFS='$(FLOW_LEFS)' ECO_ACCESS_LEFS='$(FLOW_LEFS)' ECO_ROUTE_LIBS='$(call figure_libs,SS)' \
	ECO_ROUTE_SDC=constraints/func.sdc $(ECO_LAYER_SETTINGS)

eco-route: $(ECO_FLOW)/eco_routed.def

$(ECO_FLOW)/route.sha256: $(ECO_FLOW)/eco_placed.def FORCE
	$(call stamp,$(ECO_FLOW)/eco_placed.def $(ECO_FLOW)/routed_nets.txt flow/eco_route.tcl flow/eco_access.tcl \
	  flow/eco_route_rounds.sh flow/eco_hold.tcl scripts/splice_routes.py flow/config.mk,$(ECO_SETTINGS))

# First the changed nets; then the hold and setup buffers that the extracted route needs, and their nets
$(ECO_FLOW)/eco_routed.def $(ECO_FLOW)/declared_routes.txt &: $(ECO_FLOW)/route.sha256
	$(ECO_ROUTE_ENV) flow/eco_route_rounds.sh $(ECO_FLOW)/eco_placed.def $(ECO_FLOW)/routed_nets.txt \
	  $(ECO_FLOW)/first_routed.def route
	ECO_LEFS='$(FLOW_LEFS)' ECO_LIBS_SLOW='$(call figure_libs,SS)' ECO_LIBS_FAST='$(call figure_libs,FF)' \
	  ECO_DEF_IN=$(ECO_FLOW)/first_routed.def ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_SDC=constraints/func.sdc SCAN_EN_FREE=1 \
	  ECO_RC_TCL=$(PLATFORM_DIR)/setRC.tcl ECO_NETS=$(ECO_FLOW)/route_nets.txt ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_OUT_DIR=$(ECO_FLOW) ECO_HOLD_NETS=$(ECO_FLOW)/hold_changed_nets.txt \
	  ECO_DEF_OUT=$(ECO_FLOW)/hold_placed.def \
	  $(ROUTER_EXE) -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/eco_hold.tcl > $(ECO_FLOW)/eco_hold.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/eco_hold.log; exit 1; }
	grep -E '^(Hold endpoints|Hold at|Setup through)' $(ECO_FLOW)/eco_hold.log
	$(ECO_ROUTE_ENV) flow/eco_route_rounds.sh $(ECO_FLOW)/hold_placed.def $(ECO_FLOW)/hold_changed_nets.txt \
	  $(ECO_FLOW)/eco_routed.def hold
	cat $(ECO_FLOW)/route_nets.txt $(ECO_FLOW)/hold_nets.txt | sort -u > $(ECO_FLOW)/declared_routes.txt

# Database of the routed ECO, then the stock flow's fill, report and GDS steps
$(ECO_RESULTS)/5_route.odb: $(ECO_FLOW)/eco_routed.def $(FLOW_RESULTS)/5_route.sdc
	mkdir -p $(ECO_RESULTS) $(ECO_FLOW)/logs
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_LEFS='$(FLOW_LEFS)' ECO_DEF=$(ECO_FLOW)/eco_routed.def ECO_DB=$@ \
	  $(ROUTER_EXE) -exit -no_init -no_splash flow/eco_database.tcl > $(ECO_FLOW)/logs/5_eco_database.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/5_eco_database.log; exit 1; }

$(ECO_FINAL_TARGETS) &: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_FLOW_MAKE) do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_FLOW)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FLOW)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FLOW)/final.v

# Wiring of every net against release 1.1's final layout
# Only the nets that the ECO rerouted or removed may differ, and the supply nets in their pins alone, since the
# new cells join the rails. The check must also reject a copy of the start with one held signal net and one
# clock net moved.
.PHONY: check-wiring
check-wiring: $(ECO_FLOW)/final.def $(FLOW_WORK)/final.def
	{ cat $(ECO_FLOW)/declared_routes.txt $(ECO_FLOW)/removed_nets.txt; printf '%s\n' VDD VSS; } > $(ECO_FLOW)/declared_nets.txt
	python3 scripts/compare_wiring.py --start $(FLOW_WORK)/final.def --final $(ECO_FLOW)/final.def \
	  --allowed $(ECO_FLOW)/declared_nets.txt --report $(ECO_FLOW)/wiring.tsv | tee $(ECO_FLOW)/check_wiring.txt \
	  | grep -v '^NOTE'
	python3 tests/cases/wiring_moved_net.py $(FLOW_WORK)/final.def $(ECO_FLOW)/wiring_moved.def $(ECO_FLOW)/wiring_moved_declared.txt
	if python3 scripts/compare_wiring.py --start $(FLOW_WORK)/final.def --final $(ECO_FLOW)/wiring_moved.def \
	  --allowed $(ECO_FLOW)/wiring_moved_declared.txt > $(ECO_FLOW)/check_wiring_bad.txt; then \
	  echo "compare_wiring.py passed a layout with a held net moved"; exit 1; fi
	grep '^FAIL wiring: 2 of 2 differing nets not declared' $(ECO_FLOW)/check_wiring_bad.txt

# Worst setup at SS and hold at FF of the paths that the ECO changed, in the functional mode
ECO_SLACK_DIR := $(ECO_FLOW)/slack
.PHONY: eco-slack
eco-slack: $(ECO_SLACK_DIR)/max.txt $(ECO_SLACK_DIR)/min.txt
	cat $^

$(ECO_SLACK_DIR)/%.txt: $(ECO_FLOW)/final.def scripts/eco_slack.tcl
	mkdir -p $(ECO_SLACK_DIR)
	SLACK_DEF=$(ECO_FLOW)/final.def SLACK_LEFS='$(FLOW_LEFS)' SLACK_KIND=$* \
	  SLACK_LIBS='$(if $(filter max,$*),$(call figure_libs,SS),$(call figure_libs,FF))' \
	  SLACK_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SLACK_SDC=constraints/func.sdc \
	  SLACK_CELLS=$(ECO_FLOW)/cells.tsv SLACK_PATCH=$(ECO_FLOW)/patch.txt SLACK_ROUTED=$(ECO_FLOW)/declared_routes.txt \
	  SLACK_OUT=$(ECO_SLACK_DIR)/$* \
	  $(ROUTER_EXE) -exit -no_splash -threads $(FLOW_THREADS) scripts/eco_slack.tcl > $(ECO_SLACK_DIR)/$*.log 2>&1 \
	  || { tail -20 $(ECO_SLACK_DIR)/$*.log; exit 1; }

# Picture of the ECO around the control registers: copied cells, branch buffers, hold and split buffers and the
# new flop in highlight groups 0 to 3
ECO_IMAGE_AREA := 130 100 200 142.788
eco-image: $(ECO_FLOW)/amber_ofu_eco.png

$(ECO_FLOW)/amber_ofu_eco.png: $(ECO_FLOW)/final.def flow/eco_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(FLOW_LEFS)' IMAGE_DEF=$< IMAGE_AREA='$(ECO_IMAGE_AREA)' IMAGE_FILE=$@ \
	  openroad -gui -exit -no_init -no_splash flow/eco_image.tcl > $(ECO_FLOW)/image.log 2>&1
