# Metal-only ECO of release 2.1 on the grade's release 2.0 routed database

ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_START_DB := $(FLOW_RESULTS)/6_final.odb
ECO_START_DEF := $(FLOW_WORK)/final.def
ECO_REFERENCE := $(ECO_DIR)/synth/$(TOP).v
ECO_FINAL_TARGETS := $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.v
ECO_SETTINGS = threads=$(FLOW_THREADS) tools=$(TOOL_VERSIONS)
ECO_LAYER_SETTINGS := $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,\
	$(name)=$(shell sed -n 's/^export $(name) = //p' flow/config.mk))
ECO_PLAN_LIBS = $(filter-out %_SRAM_TT_nldm_211120.lib.gz %_SRAM_TT_nldm_220122.lib.gz,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_nldm_2[12]*.lib*))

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

.PHONY: eco eco-plan eco-rewire eco-route

eco: $(ECO_FINAL_TARGETS)

# Plan: the patch's cones on spare cells, from the release 2.0 netlist, layout and spare map
eco-plan: $(ECO_FLOW)/plan.tsv

$(ECO_FLOW)/plan.sha256: $(RELEASE_FINAL_TARGETS) FORCE
	$(call stamp,$(FLOW_WORK)/final.v $(ECO_START_DEF) $(SPARE_MAP) scripts/eco_spares.py,)

$(ECO_FLOW)/plan.tsv $(ECO_FLOW)/spares_used.tsv $(ECO_SPARE_MAP) &: $(ECO_FLOW)/plan.sha256
	python3 scripts/eco_spares.py --netlist $(FLOW_WORK)/final.v --def $(ECO_START_DEF) --map $(SPARE_MAP) \
	  --liberty $(ECO_PLAN_LIBS) --out $(ECO_FLOW)/plan.tsv --report $(ECO_FLOW)/spares_used.tsv \
	  --map-out $(ECO_SPARE_MAP)

# Reconnection on the routed database
eco-rewire: $(ECO_FLOW)/eco_rewired.def

$(ECO_FLOW)/rewire.sha256: $(ECO_FLOW)/plan.tsv FORCE
	$(call stamp,$(ECO_START_DB) $(ECO_FLOW)/plan.tsv flow/eco_spares.tcl,$(ECO_SETTINGS))

$(ECO_FLOW)/eco_rewired.def $(ECO_FLOW)/changed_nets.txt &: $(ECO_FLOW)/rewire.sha256
	ECO_DB_IN=$(ECO_START_DB) ECO_PLAN=$(ECO_FLOW)/plan.tsv ECO_DEF_OUT=$(ECO_FLOW)/eco_rewired.def \
	  ECO_NETS_OUT=$(ECO_FLOW)/changed_nets.txt \
	  $(ROUTER_EXE) -exit -no_init -no_splash flow/eco_spares.tcl > $(ECO_FLOW)/eco_rewire.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/eco_rewire.log; exit 1; }
	grep -E '^(Pins|Nets)' $(ECO_FLOW)/eco_rewire.log

# Routing rounds, every other net held as special wiring in a scratch session
ECO_ROUTE_ENV = ECO_FLOW=$(ECO_FLOW) ROUTER_EXE=$(ROUTER_EXE) ECO_THREADS=$(FLOW_THREADS) \
	ECO_ROUTE_LEFS='$(FLOW_LEFS)' ECO_ACCESS_LEFS='$(FLOW_LEFS)' ECO_ROUTE_LIBS='$(call figure_libs,SS)' \
	ECO_ROUTE_SDC=constraints/func.sdc $(ECO_LAYER_SETTINGS)

eco-route: $(ECO_FLOW)/eco_routed.def

$(ECO_FLOW)/route.sha256: $(ECO_FLOW)/eco_rewired.def FORCE
	$(call stamp,$(ECO_FLOW)/eco_rewired.def $(ECO_FLOW)/changed_nets.txt flow/eco_route.tcl flow/eco_access.tcl \
	  flow/eco_route_rounds.sh scripts/splice_routes.py flow/config.mk,$(ECO_SETTINGS))

$(ECO_FLOW)/eco_routed.def $(ECO_FLOW)/declared_routes.txt &: $(ECO_FLOW)/route.sha256
	$(ECO_ROUTE_ENV) flow/eco_route_rounds.sh $(ECO_FLOW)/eco_rewired.def $(ECO_FLOW)/changed_nets.txt \
	  $(ECO_FLOW)/eco_routed.def route
	sort -u $(ECO_FLOW)/route_nets.txt > $(ECO_FLOW)/declared_routes.txt
	comm -13 <(sort -u $(ECO_FLOW)/changed_nets.txt) $(ECO_FLOW)/declared_routes.txt > $(ECO_FLOW)/extra_routes.txt
	echo "Nets routed: $$(wc -l < $(ECO_FLOW)/declared_routes.txt), beyond the patch: $$(wc -l < $(ECO_FLOW)/extra_routes.txt)"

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

# Wiring of every net against release 2.0's final layout
# Only the nets that the ECO rerouted may differ. The check must also reject a copy of the start with one held
# signal net and one clock net moved.
.PHONY: check-wiring
check-wiring: $(ECO_FLOW)/final.def $(FLOW_WORK)/final.def
	python3 scripts/compare_wiring.py --start $(FLOW_WORK)/final.def --final $(ECO_FLOW)/final.def \
	  --allowed $(ECO_FLOW)/declared_routes.txt --report $(ECO_FLOW)/wiring.tsv | tee $(ECO_FLOW)/check_wiring.txt \
	  | grep -v '^NOTE'
	python3 tests/cases/wiring_moved_net.py $(FLOW_WORK)/final.def $(ECO_FLOW)/wiring_moved.def $(ECO_FLOW)/wiring_moved_declared.txt
	if python3 scripts/compare_wiring.py --start $(FLOW_WORK)/final.def --final $(ECO_FLOW)/wiring_moved.def \
	  --allowed $(ECO_FLOW)/wiring_moved_declared.txt > $(ECO_FLOW)/check_wiring_bad.txt; then \
	  echo "compare_wiring.py passed a layout with a held net moved"; exit 1; fi
	grep '^FAIL wiring: 2 of 2 differing nets not declared' $(ECO_FLOW)/check_wiring_bad.txt
	rm -f $(ECO_FLOW)/wiring_moved.def

# Masks: every layer of the ECO's GDS against release 2.0's, where only metal and via layers may differ. The check
# must also reject a copy of release 2.0's GDS with one gate of one inverter moved.
GDS_CHECK_DIR := $(ECO_FLOW)/gds_layers
GDS_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: check-gds-layers
check-gds-layers: $(FLOW_WORK)/final.gds $(ECO_FLOW)/final.gds
	mkdir -p $(GDS_CHECK_DIR)
	$(PICTURE_PYTHON) scripts/compare_gds_layers.py --start $(FLOW_WORK)/final.gds --final $(ECO_FLOW)/final.gds \
	  --top $(TOP) --layer-map $(GDS_LAYER_MAP) --report $(GDS_CHECK_DIR)/layers.tsv | tee $(GDS_CHECK_DIR)/layers.txt
	$(PICTURE_PYTHON) tests/cases/gds_base_layer_moved.py $(FLOW_WORK)/final.gds $(GDS_CHECK_DIR)/gate_moved.gds --top $(TOP)
	if $(PICTURE_PYTHON) scripts/compare_gds_layers.py --start $(FLOW_WORK)/final.gds --final $(GDS_CHECK_DIR)/gate_moved.gds \
	  --top $(TOP) --layer-map $(GDS_LAYER_MAP) --report $(GDS_CHECK_DIR)/layers_bad.tsv > $(GDS_CHECK_DIR)/layers_bad.txt; then \
	  echo "compare_gds_layers.py passed a copy with one gate moved"; exit 1; fi
	grep '^FAIL gds layers: base layer 7/0 Gate drawing changed$$' $(GDS_CHECK_DIR)/layers_bad.txt
	rm $(GDS_CHECK_DIR)/gate_moved.gds

# The rebuilt start databases against release 2.0's final DEFs, and a digest list with its first digit changed
START_DIGESTS := eco/release-2.0.sha256
.PHONY: check-start-digests
check-start-digests:
	sha256sum --check $(START_DIGESTS)
	mkdir -p $(GRADE_CHECK_DIR)
	awk 'NR == 1 {$$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2)} {print}' $(START_DIGESTS) \
	  > $(GRADE_CHECK_DIR)/digests_changed.sha256
	! cmp -s $(START_DIGESTS) $(GRADE_CHECK_DIR)/digests_changed.sha256
	if sha256sum --check $(GRADE_CHECK_DIR)/digests_changed.sha256 > $(GRADE_CHECK_DIR)/digests_bad.txt 2>&1; then \
	  echo "the digest check passed a changed digest"; exit 1; fi
	grep -q 'FAILED' $(GRADE_CHECK_DIR)/digests_bad.txt

# Worst setup at SS and hold at FF through every net that the ECO rerouted, on the ECO and on release 2.0
ECO_SLACK_DIR := $(ECO_FLOW)/slack
.PHONY: eco-slack
eco-slack: $(foreach layout,eco start,$(foreach kind,max min,$(ECO_SLACK_DIR)/$(layout)_$(kind).tsv))
	python3 scripts/eco_slack_table.py --eco-max $(ECO_SLACK_DIR)/eco_max.tsv --eco-min $(ECO_SLACK_DIR)/eco_min.tsv \
	  --start-max $(ECO_SLACK_DIR)/start_max.tsv --start-min $(ECO_SLACK_DIR)/start_min.tsv | tee $(ECO_SLACK_DIR)/slack.txt

ECO_SLACK_DEF_eco := $(ECO_FLOW)/final.def
ECO_SLACK_DEF_start := $(FLOW_WORK)/final.def
$(ECO_SLACK_DIR)/%.tsv: $(ECO_FLOW)/final.def $(ECO_FLOW)/declared_routes.txt scripts/eco_net_slack.tcl
	mkdir -p $(ECO_SLACK_DIR)
	SLACK_DEF=$(ECO_SLACK_DEF_$(firstword $(subst _, ,$*))) SLACK_LEFS='$(FLOW_LEFS)' SLACK_KIND=$(lastword $(subst _, ,$*)) \
	  SLACK_LIBS='$(if $(filter %_max,$*),$(call figure_libs,SS),$(call figure_libs,FF))' \
	  SLACK_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SLACK_SDC=constraints/func.sdc \
	  SLACK_NETS=$(ECO_FLOW)/declared_routes.txt SLACK_OUT=$(ECO_SLACK_DIR)/$* \
	  $(ROUTER_EXE) -exit -no_splash -threads 4 scripts/eco_net_slack.tcl > $(ECO_SLACK_DIR)/$*.log 2>&1 \
	  || { tail -20 $(ECO_SLACK_DIR)/$*.log; exit 1; }

# Pictures of the ECO, drawn by KLayout's Python module: the control corner and the loader, and the whole block
ECO_USED_SPARES := $(ECO_FLOW)/spares_used.txt
# The loader's spares lie beside the west channel, at y 64 to 100 um at 1.125 GHz and 0 to 60 um at 1.25 GHz.
ifeq ($(GRADE),1250)
ECO_IMAGE_AREAS ?= control:148,116,184,142.8 loader:136,0,164,60
else
ECO_IMAGE_AREAS ?= control:148,116,184,142.8 loader:136,64,160,100
endif
ECO_IMAGE := $(ECO_FLOW)/$(TOP)_eco.png
ECO_AREA_IMAGES := $(foreach number,$(shell seq $(words $(ECO_IMAGE_AREAS))),$(basename $(ECO_IMAGE))_$(number).png)
ECO_BLOCK_IMAGE := $(ECO_FLOW)/$(TOP)_eco_block.png
ECO_PICTURE = $(PICTURE_PYTHON) scripts/eco_picture.py --def $(ECO_FLOW)/final.def --lef $(FLOW_LEFS) \
	--used $(ECO_USED_SPARES) --nets $(ECO_FLOW)/declared_routes.txt
ECO_PICTURE_INPUTS = $(ECO_FLOW)/final.def $(ECO_USED_SPARES) $(ECO_FLOW)/declared_routes.txt scripts/eco_picture.py \
	scripts/check_spares.py scripts/spare_picture.py

.PHONY: eco-image eco-block-image
eco-image: $(ECO_AREA_IMAGES)
eco-block-image: $(ECO_BLOCK_IMAGE)

$(ECO_USED_SPARES): $(ECO_FLOW)/spares_used.tsv
	awk -F'\t' '$$1 == "spare" { print $$2 "\t" $$6 }' $< > $@

$(ECO_AREA_IMAGES) &: $(ECO_PICTURE_INPUTS)
	$(ECO_PICTURE) $(addprefix --area ,$(ECO_IMAGE_AREAS)) --out $(ECO_IMAGE)

$(ECO_BLOCK_IMAGE): $(ECO_PICTURE_INPUTS)
	$(ECO_PICTURE) --whole --out $@
