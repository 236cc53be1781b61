# Tool commands for the Makefile: gatesyn, laypnr, poppy and eqcheck

# Executables
SYNTHESIS_EXE := gatesyn
SIMULATOR_EXE := poppy
# laypnr takes OpenROAD's command line and Tcl, so the stock flow runs it in place of openroad.
ROUTER_EXE := $(shell command -v laypnr)

# A new tool version remakes every stage
TOOL_VERSIONS := $(shell for tool in gatesyn laypnr poppy eqcheck; do $$tool --version 2>/dev/null | head -1; done)

# Synthesis
SYNTH_VT ?= RVT LVT SLVT
SYNTH_THREADS ?= 8
SYNTH_SETTINGS = vt=$(SYNTH_VT) tools=$(TOOL_VERSIONS)
SYNTH_SCRIPTS = tools/synth.tcl tools/tools.mk

# $(1): output folder, $(2): SDC file, $(3): RTL files
define run_synthesis
	rm -rf $(1)/stages
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT='$(SYNTH_VT)' SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTHESIS_EXE) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	  || { tail -40 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(1)/synth.log
endef

# Cell and memory area of a synthesized netlist, as synthesis reports it, for a recipe line; $(1): output folder
synth_area = $$(awk '$$1 == "area" {print $$2}' $(1)/results.txt)

# Equivalence
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 3600
EQUIV_GOLDEN_X ?= free
EQUIV_LIBERTY = $(sort $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
EQUIV_SETTINGS = golden_x=$(EQUIV_GOLDEN_X) tools=$(TOOL_VERSIONS)
EQUIV_SCRIPTS = tools/equiv.sh tools/tools.mk

# $(1): work folder, $(2): netlist, $(3): synthesis stages or empty, $(4): output ports that the
# netlist drives and the RTL does not (scan), $(5): RTL files
define run_equivalence
	@echo "equivalence: $(2) against the RTL in $(1)"
	@EQUIV_LIBERTY='$(EQUIV_LIBERTY)' EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  EQUIV_REMOVE_PORTS='$(4)' EQUIV_HINTS='$(3)' EQUIV_GOLDEN_X=$(EQUIV_GOLDEN_X) \
	  tools/equiv.sh $(1) $(2) $(5)
endef

# Simulation
SIM_THREADS ?= 4
SIM_SEED ?= 1

# $(1): file list, $(2): top, $(3): timescale, $(4): plusargs
define run_simulation
	$(SIMULATOR_EXE) sim -f $(1) --top $(2) --timescale $(3) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(4)
endef

# Plusargs that make a simulation write every signal to a VCD file; $(1): the file
simulation_dump = -vcd $(1)

# Options that start every instance of a module from a random two-state state; $(1): seed, $(2): module
simulation_random_start = --two-state=random:$(1) --two-state-module $(2)

# Four-state simulation of a file list, for the reset check
FOUR_STATE_SIM := tools/sim4.sh

# The tools that the build needs, each answering for its version
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  $$tool --version > /dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done
