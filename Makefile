# Amber-OFU build: synthesis, equivalence, layout and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := amber_ofu
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG := signoff/$(TOP).toml

# build/ is a link to a cache folder on our machines; a clean clone gets a plain folder
$(shell if [ -L build ]; then mkdir -p "$$(readlink -f build)"; elif [ ! -e build ]; then mkdir build; fi)

SYNTH_DIR := build/synth
EQUIV_DIR := build/equiv
SIM_DIR := build/sim

# Entries of design.json, such as $(call design_json,bench top)
design_json = $(shell python3 -c 'import functools, json, sys; \
	value = functools.reduce(lambda node, key: node[key], sys.argv[1:], json.load(open("design.json"))); \
	print(" ".join(value) if isinstance(value, list) else value)' $(1))

# RTL in the order of design.json
RTL_FILES := $(call design_json,files)
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif

include tools/tools.mk
-include flow/flow.mk

# Content stamps
# A stamp holds the hashes of a stage's inputs and settings and is rewritten only when they change, so a
# stage is redone when its inputs' content changes, not their dates. $(1): files, $(2): settings.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPTS),$(SYNTH_SETTINGS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	$(call run_synthesis,$(SYNTH_DIR),constraints/func.sdc,$(RTL_FILES))
	cat $(SYNTH_DIR)/cells_by_unit.txt

# Equivalence of the synthesized netlist with the RTL
.PHONY: equiv
equiv: $(EQUIV_DIR)/synth/pass

$(EQUIV_DIR)/synth/inputs.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(TOP).v $(RTL_FILES) $(EQUIV_SCRIPTS),$(EQUIV_SETTINGS))

$(EQUIV_DIR)/synth/pass: $(EQUIV_DIR)/synth/inputs.sha256
	rm -f $@
	$(call run_equivalence,$(EQUIV_DIR)/synth,$(SYNTH_DIR)/$(TOP).v,$(SYNTH_DIR)/stages,,$(RTL_FILES))
	touch $@

# Equivalence of the placed netlist with the RTL, in functional mode: the scan outputs are left out and
# scan_en is held at 0.
.PHONY: equiv-placed
equiv-placed: $(EQUIV_DIR)/placed/pass

$(EQUIV_DIR)/placed/inputs.sha256: $(FLOW_PLACED_NETLIST) FORCE
	$(call stamp,$(FLOW_PLACED_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPTS),$(EQUIV_SETTINGS))

$(EQUIV_DIR)/placed/pass: $(EQUIV_DIR)/placed/inputs.sha256
	rm -f $@
	$(call run_equivalence,$(EQUIV_DIR)/placed,$(FLOW_PLACED_NETLIST),$(SYNTH_DIR)/stages,scan_out,$(RTL_FILES))
	touch $@

# Simulation of the testbench on the RTL, one run: make sim TEST=workload
TEST ?= workload
BENCH_TOP := $(call design_json,bench top)
BENCH_FILES := $(call design_json,bench files)
BENCH_TIMESCALE := $(call design_json,bench timescale)

.PHONY: sim
sim:
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(wildcard sim/*.sv) $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/files.f
	$(call run_simulation,$(SIM_DIR)/files.f,$(BENCH_TOP),$(BENCH_TIMESCALE),+test=$(TEST)) | tee $(SIM_DIR)/$(TEST).log
	tail -1 $(SIM_DIR)/$(TEST).log | grep -qx 'BENCH PASS'

# Continuous integration
.PHONY: test signoff-sources signoff-early
test: signoff-sources equiv-placed signoff-early check-floorplan

signoff-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff-early: $(FLOW_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF)

# Sign-off of the whole block, from the sources to the GDS
.PHONY: signoff
signoff: $(FLOW_FINAL_TARGETS)
	signoff run $(SIGNOFF_CONFIG)

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(SIM_DIR)
