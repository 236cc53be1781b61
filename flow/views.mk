# Hand-off views of the routed amber_ofu for the top

VIEWS_BUILD := $(GRADE_BUILD)
VIEWS_DIR := $(VIEWS_BUILD)/views
VIEWS_WORK := $(VIEWS_BUILD)/viewswork
VIEWS_THREADS ?= 4
VIEWS_CORNERS := slow typical fast
VIEWS_SETTINGS = threads=$(VIEWS_THREADS) vt=$(SYNTH_VT) tools=$(TOOL_VERSIONS)
VIEWS_RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

VIEWS_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_COPIES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc \
	$(VIEWS_DIR)/$(TOP)_spares.tsv

.PHONY: views-grade views-lef check-views
views-lef: $(VIEWS_LEF)

# Every view of the grade, checked; make views builds both grades'
views-grade: $(VIEWS_COPIES) $(VIEWS_SPEF) check-views
	ls -l $(VIEWS_DIR)

# Copies of the final layout, netlist and constraints
# $(1): stamp name, $(2): source, $(3): view
define view_copy
$(VIEWS_WORK)/$(1).sha256: $(2) FORCE
	$$(call stamp,$(2),)

$(3): $(VIEWS_WORK)/$(1).sha256
	mkdir -p $$(@D)
	cp $(2) $$@
endef

$(eval $(call view_copy,gds,$(FLOW_FINAL_GDS),$(VIEWS_DIR)/$(TOP).gds))
$(eval $(call view_copy,netlist,$(FLOW_FINAL_NETLIST),$(VIEWS_DIR)/$(TOP).v))
$(eval $(call view_copy,spares,$(FINAL_SPARE_MAP),$(VIEWS_DIR)/$(TOP)_spares.tsv))

# The functional constraints of the grade, with its period written in
$(VIEWS_WORK)/func_sdc.sha256: constraints/func.sdc FORCE
	$(call stamp,constraints/func.sdc,)

$(VIEWS_DIR)/$(TOP)_func.sdc: $(VIEWS_WORK)/func_sdc.sha256
	mkdir -p $(@D)
	sed 's/^set core_period $$::env(CORE_PERIOD_PS)$$/set core_period $(CORE_PERIOD_PS)/' constraints/func.sdc > $@.new
	grep -qx 'set core_period $(CORE_PERIOD_PS)' $@.new
	! grep -q '::env(CORE_PERIOD_PS)' $@.new
	mv $@.new $@

$(eval $(call view_copy,shift_sdc,constraints/shift.sdc,$(VIEWS_DIR)/$(TOP)_shift.sdc))

# LEF abstract
$(VIEWS_WORK)/lef.sha256: $(FLOW_FINAL_DEF) FORCE
	$(call stamp,$(FLOW_FINAL_DEF) $(FLOW_LEFS) flow/views_abstract.tcl,$(VIEWS_SETTINGS))

$(VIEWS_LEF): $(VIEWS_WORK)/lef.sha256
	mkdir -p $(@D)
	VIEWS_LEFS='$(FLOW_LEFS)' VIEWS_DEF=$(FLOW_FINAL_DEF) VIEWS_LEF_FILE=$@ \
	  $(ROUTER_EXE) -exit -no_init -no_splash -threads $(VIEWS_THREADS) flow/views_abstract.tcl \
	  > $(VIEWS_WORK)/lef.log 2>&1 || { tail -20 $(VIEWS_WORK)/lef.log; exit 1; }

# Constraints for the timing models
# write_timing_model adds the clock port's driving cell to every arc (25 ps on ASAP7), so the models are
# written from a copy of the functional SDC without set_driving_cell. The copy also keeps the setup of scan_en,
# which the layout flow leaves out, so that the models give the top both checks for its own shift mode.
VIEWS_MODEL_SDC := $(VIEWS_WORK)/func_undriven.sdc
VIEWS_SCAN_EN_SETUP := set_false_path -setup -from [get_ports scan_en]

$(VIEWS_MODEL_SDC): constraints/func.sdc flow/views.mk
	mkdir -p $(@D)
	grep -q '^set_driving_cell ' $<
	grep -qF '$(VIEWS_SCAN_EN_SETUP)' $<
	{ echo "# constraints/func.sdc without the port drive and with the setup of scan_en, made by flow/views.mk"; \
	  grep -v '^set_driving_cell ' $< | grep -vF '$(VIEWS_SCAN_EN_SETUP)'; } > $@.new
	! grep -q 'set_driving_cell' $@.new
	! grep -qF '$(VIEWS_SCAN_EN_SETUP)' $@.new
	mv $@.new $@

# Timing models and parasitics, one session a corner
# With several corners loaded, the fast model would get the slow corner's clock-to-output, which hides hold misses at
# the top. The memories have a typical view only, which serves every corner.
VIEWS_LIBS_slow = $(call figure_libs,SS)
VIEWS_LIBS_typical = $(call figure_libs,TT)
VIEWS_LIBS_fast = $(call figure_libs,FF)
VIEWS_CORNER_STAMPS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(corner).sha256)

$(VIEWS_CORNER_STAMPS): $(VIEWS_WORK)/%.sha256: $(FLOW_FINAL_DEF) $(VIEWS_MODEL_SDC) FORCE
	$(call stamp,$(FLOW_FINAL_DEF) $(VIEWS_MODEL_SDC) $(FLOW_LEFS) $(VIEWS_LIBS_$*) $(VIEWS_RC_RULES) \
	  /opt/signoff/sdc.tcl flow/views_timing.tcl,$* $(VIEWS_SETTINGS))

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_WORK)/%.sha256
	mkdir -p $(@D)
	VIEWS_CORNER=$* VIEWS_LEFS='$(FLOW_LEFS)' VIEWS_LIBS='$(VIEWS_LIBS_$*)' VIEWS_DEF=$(FLOW_FINAL_DEF) \
	  VIEWS_RC_RULES=$(VIEWS_RC_RULES) VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_TOP=$(TOP) \
	  VIEWS_LIBERTY_FILE=$(VIEWS_DIR)/$(TOP)_$*.lib VIEWS_SPEF_FILE=$(VIEWS_DIR)/$(TOP)_$*.spef \
	  $(ROUTER_EXE) -exit -no_init -no_splash -threads $(VIEWS_THREADS) flow/views_timing.tcl \
	  > $(VIEWS_WORK)/$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }
	grep -A2 "^worst slack at" $(VIEWS_WORK)/$*.log

# Ports of the views against the final netlist
# Each check is also run on a fast model that lacks scan_en and has csr_irq as an input, which it must reject.
# $(1): Liberty files, $(2): report
check_views = CHECK_TOP=$(TOP) CHECK_NETLIST=$(FLOW_FINAL_NETLIST) CHECK_TECH_LEF=$(firstword $(FLOW_LEFS)) \
	CHECK_LEF=$(VIEWS_LEF) CHECK_LIBS='$(1)' openroad -exit -no_init -no_splash -threads 1 scripts/check_views.tcl > $(2) 2>&1

check-views: $(VIEWS_LEF) $(VIEWS_LIBERTY) $(FLOW_FINAL_NETLIST)
	mkdir -p $(VIEWS_WORK)
	$(call check_views,$(VIEWS_LIBERTY),$(VIEWS_WORK)/check_views.txt) || { cat $(VIEWS_WORK)/check_views.txt; exit 1; }
	grep -E '^(PASS|FAIL)' $(VIEWS_WORK)/check_views.txt
	if $(call check_views,$(filter-out %_fast.lib,$(VIEWS_LIBERTY)) tests/cases/views_fast_stale.lib,$(VIEWS_WORK)/check_views_bad.txt); then \
	  echo "check_views.tcl passed a fast model without scan_en"; exit 1; fi
	grep '^FAIL amber_ofu_fast: scan_en missing' $(VIEWS_WORK)/check_views_bad.txt
	grep '^FAIL amber_ofu_fast: csr_irq is input, the top has output' $(VIEWS_WORK)/check_views_bad.txt
	$(call check_view_pins,$(VIEWS_LEF),$(VIEWS_LIBERTY)) | tee $(VIEWS_WORK)/check_view_pins.txt
	sed '/^  PIN pix_tvalid/,/^  END pix_tvalid/ s/RECT  0 /RECT  100 /' $(VIEWS_LEF) > $(VIEWS_WORK)/pix_tvalid_inside.lef
	if $(call check_view_pins,$(VIEWS_WORK)/pix_tvalid_inside.lef,tests/cases/views_fast_stale.lib) \
	  > $(VIEWS_WORK)/check_view_pins_bad.txt; then echo "check_view_pins.py passed a pin inside the block"; exit 1; fi
	grep '^FAIL LEF: pix_tvalid on the inside edge on M4, expected west on M4' $(VIEWS_WORK)/check_view_pins_bad.txt
	grep '^FAIL tests/cases/views_fast_stale.lib: scan_en missing' $(VIEWS_WORK)/check_view_pins_bad.txt

# Pin edges and layers of the LEF, supply pins on M7, and the timing of every port in each Liberty view
# $(1): LEF, $(2): Liberty files
check_view_pins = python3 scripts/check_view_pins.py --top $(TOP) --netlist $(FLOW_FINAL_NETLIST) --lef $(1) \
	--config $(SIGNOFF_CONFIG) $(2)
