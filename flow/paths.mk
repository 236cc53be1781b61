# Ten worst setup (SS) and hold (FF) endpoints of a signed-off level, for the run records

PATHS_LEVEL ?= $(LEVEL)
PATHS_SIGNOFF = build/signoff/$(PATHS_LEVEL)
PATHS_DIR = build/signoff/$(PATHS_LEVEL)-paths
PATHS_THREADS ?= 4
# Settings of the router's own timer, which tools/layout.mk may give
ROUTER_TIMING_TCL ?=

# Sign-off's libraries in its order, with its copies of the sequential ones; $(1): corner
paths_libs = $(foreach vt,RVT LVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PATHS_SIGNOFF)/liberty$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The router cannot read the database that sign-off writes, so it reads sign-off's DEF of the same layout, which
# the same step writes beside it. $(1): corner, $(2): SDC, $(3): output stem
paths_run = PATHS_ODB=$(PATHS_SIGNOFF)/layout/final.def PATHS_LEFS='$(FLOW_LEFS)' PATHS_LIBS='$(call paths_libs,$(1))' \
	PATHS_SPEF=$(PATHS_SIGNOFF)/parasitics/$(1).spef PATHS_SDC=$(2) PATHS_CORNER=$(1) PATHS_OUT=$(3).tsv \
	PATHS_STA=$(PATHS_SIGNOFF)/timing/func/$(1)/sta.tsv \
	PATHS_ROUTER_TCL='$(ROUTER_TIMING_TCL)' \
	$(ROUTER_EXE) -exit -no_splash -threads $(PATHS_THREADS) scripts/worst_paths.tcl > $(3).log 2>&1

.PHONY: worst-paths worst-paths-case

# Sign-off writes its report last, so a folder without one is unfinished or still being written
worst-paths:
	test -f $(PATHS_SIGNOFF)/report.json || { echo "FAIL $(PATHS_SIGNOFF) has no report.json"; exit 1; }
	rm -rf $(PATHS_DIR)
	mkdir -p $(PATHS_DIR)
	@echo "worst paths of $(PATHS_LEVEL) at SS and FF, logs in $(PATHS_DIR)"
	@status=0; \
	$(call paths_run,SS,$(PATHS_SIGNOFF)/timing/func/SS/effective.sdc,$(PATHS_DIR)/SS) & slow=$$!; \
	$(call paths_run,FF,$(PATHS_SIGNOFF)/timing/func/FF/effective.sdc,$(PATHS_DIR)/FF) & fast=$$!; \
	wait $$slow || { status=1; tail -5 $(PATHS_DIR)/SS.log; }; \
	wait $$fast || { status=1; tail -5 $(PATHS_DIR)/FF.log; }; \
	exit $$status
	grep -h '^run time' $(PATHS_DIR)/SS.log $(PATHS_DIR)/FF.log
	python3 scripts/worst_paths_table.py $(PATHS_DIR)/SS.tsv $(PATHS_DIR)/FF.tsv --level $(PATHS_LEVEL) \
	  --report $(PATHS_SIGNOFF)/report.json --out $(PATHS_DIR)/worst-paths.rst
	cat $(PATHS_DIR)/worst-paths.rst

# Bad inputs: constraints without the clocks, which leave no endpoint constrained, a list with a line cut short, and
# a list with every setup slack 1 ps lower
PATHS_CASE_DIR = $(PATHS_DIR)/cases

worst-paths-case: worst-paths
	mkdir -p $(PATHS_CASE_DIR)
	grep -v -E 'create_clock|clk_core|clk_ctrl' $(PATHS_SIGNOFF)/timing/func/SS/effective.sdc \
	  > $(PATHS_CASE_DIR)/no_clocks.sdc
	@echo "worst_paths.tcl on $(PATHS_CASE_DIR)/no_clocks.sdc"
	@if $(call paths_run,SS,$(PATHS_CASE_DIR)/no_clocks.sdc,$(PATHS_CASE_DIR)/no_clocks); then \
	  echo "worst_paths.tcl passed constraints without clocks"; exit 1; fi
	grep '^FAIL SS setup: no path from ' $(PATHS_CASE_DIR)/no_clocks.log
	sed '4s/\t[^\t]*$$//' $(PATHS_DIR)/SS.tsv > $(PATHS_CASE_DIR)/line_cut.tsv
	if python3 scripts/worst_paths_table.py $(PATHS_CASE_DIR)/line_cut.tsv $(PATHS_DIR)/FF.tsv --level $(PATHS_LEVEL) \
	  --report $(PATHS_SIGNOFF)/report.json --out $(PATHS_CASE_DIR)/line_cut.rst > $(PATHS_CASE_DIR)/line_cut.txt; then \
	  echo "worst_paths_table.py passed a list with a line cut short"; exit 1; fi
	grep '^FAIL worst paths: .*line_cut.tsv:4: cannot read line' $(PATHS_CASE_DIR)/line_cut.txt
	awk -F'\t' -v OFS='\t' 'NR > 1 {$$3 = sprintf("%.2f", $$3 - 1)} {print}' $(PATHS_DIR)/SS.tsv \
	  > $(PATHS_CASE_DIR)/setup_off.tsv
	if python3 scripts/worst_paths_table.py $(PATHS_CASE_DIR)/setup_off.tsv $(PATHS_DIR)/FF.tsv --level $(PATHS_LEVEL) \
	  --report $(PATHS_SIGNOFF)/report.json --out $(PATHS_CASE_DIR)/setup_off.rst > $(PATHS_CASE_DIR)/setup_off.txt; then \
	  echo "worst_paths_table.py passed a worst setup slack 1 ps off sign-off's"; exit 1; fi
	grep '^FAIL worst setup slack at SS is' $(PATHS_CASE_DIR)/setup_off.txt
