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

# Each memory's clock arrival against its launching registers at SS and FF, with the slacks at its pins, of its
# read data and of its gate's enable, on sign-off's layout and parasitics
.PHONY: memory-clock-plan
plan_run = PLAN_DEF=$(PATHS_SIGNOFF)/layout/final.def PLAN_LEFS='$(FLOW_LEFS)' PLAN_LIBS='$(call paths_libs,$(1))' \
	PLAN_SPEF=$(PATHS_SIGNOFF)/parasitics/$(1).spef PLAN_SDC=$(PATHS_SIGNOFF)/timing/func/$(1)/effective.sdc \
	PLAN_CORNER=$(1) PLAN_OUT=$(PATHS_DIR)/memory_clocks_$(1).tsv PLAN_ROUTER_TCL='$(ROUTER_TIMING_TCL)' \
	$(ROUTER_EXE) -exit -no_splash -threads $(PATHS_THREADS) scripts/memory_clock_plan.tcl \
	> $(PATHS_DIR)/memory_clocks_$(1).log 2>&1

memory-clock-plan:
	test -f $(PATHS_SIGNOFF)/report.json || { echo "FAIL $(PATHS_SIGNOFF) has no report.json"; exit 1; }
	mkdir -p $(PATHS_DIR)
	@status=0; \
	$(call plan_run,SS) & slow=$$!; \
	$(call plan_run,FF) & fast=$$!; \
	wait $$slow || { status=1; tail -5 $(PATHS_DIR)/memory_clocks_SS.log; }; \
	wait $$fast || { status=1; tail -5 $(PATHS_DIR)/memory_clocks_FF.log; }; \
	exit $$status
	column -t $(PATHS_DIR)/memory_clocks_SS.tsv $(PATHS_DIR)/memory_clocks_FF.tsv

# Hold at FF of the paths from and to each port group in both modes, on sign-off's layout, parasitics and effective
# constraints, against the level's floor. The judge must also reject a table with scan_in at 8.4 ps in func,
# release 3.2's figure at 1.125 GHz by the router's own extraction.
.PHONY: port-hold check-port-hold
PORT_HOLD_DIR = build/signoff/$(PATHS_LEVEL)-ports
PORT_HOLD_MIN_PS_BY_LEVEL := \
	amber_ofu_lp=10 \
	amber_ofu_lp_1250=10 \
	amber_ofu=10 \
	amber_ofu_1250=10
PORT_HOLD_MIN_PS := $(call level_setting,PORT_HOLD_MIN_PS_BY_LEVEL)
port_hold_run = PORTS_DEF=$(PATHS_SIGNOFF)/layout/final.def PORTS_LEFS='$(FLOW_LEFS)' PORTS_LIBS='$(call paths_libs,FF)' \
	PORTS_SPEF=$(PATHS_SIGNOFF)/parasitics/FF.spef PORTS_SDC=$(PATHS_SIGNOFF)/timing/$(1)/FF/effective.sdc \
	PORTS_MODE=$(1) PORTS_OUT=$(PORT_HOLD_DIR)/$(1).tsv PORTS_ROUTER_TCL='$(ROUTER_TIMING_TCL)' \
	$(ROUTER_EXE) -exit -no_splash -threads $(PATHS_THREADS) scripts/port_hold.tcl > $(PORT_HOLD_DIR)/$(1).log 2>&1

port-hold:
	test -f $(PATHS_SIGNOFF)/report.json || { echo "FAIL $(PATHS_SIGNOFF) has no report.json"; exit 1; }
	rm -rf $(PORT_HOLD_DIR)
	mkdir -p $(PORT_HOLD_DIR)
	@status=0; \
	$(call port_hold_run,func) & func_job=$$!; \
	$(call port_hold_run,shift) & shift_job=$$!; \
	wait $$func_job || { status=1; tail -5 $(PORT_HOLD_DIR)/func.log; }; \
	wait $$shift_job || { status=1; tail -5 $(PORT_HOLD_DIR)/shift.log; }; \
	exit $$status
	for mode in func shift; do sed "1d; s/^/$$mode\t/" $(PORT_HOLD_DIR)/$$mode.tsv; done | column -t

check-port-hold: port-hold
	python3 scripts/check_port_hold.py func=$(PORT_HOLD_DIR)/func.tsv shift=$(PORT_HOLD_DIR)/shift.tsv \
	  --min-ps $(PORT_HOLD_MIN_PS) | tee $(PORT_HOLD_DIR)/check.txt
	if python3 scripts/check_port_hold.py func=tests/cases/port_hold_scan_in_short.tsv shift=$(PORT_HOLD_DIR)/shift.tsv \
	  --min-ps $(PORT_HOLD_MIN_PS) > $(PORT_HOLD_DIR)/check_scan_in_short.txt; then \
	  echo "check_port_hold.py passed scan_in at 8.4 ps"; exit 1; fi
	grep '^FAIL scan_in func: 8.4 ps' $(PORT_HOLD_DIR)/check_scan_in_short.txt

# Every endpoint's slack in the router's timer, set up as leakage recovery sets it up, against sign-off's on the same
# layout: setup at SS and hold at FF in both modes. The router reads the database of the DEF that sign-off read.
# The comparison must reject sign-off tables without their hold section, with an unreadable slack and with a memory
# pin's bus index moved, and must match every endpoint as before when the names are escaped.
.PHONY: timer-spread
SPREAD_SIGNOFF = build/signoff/$(LEVEL)
SPREAD_DIR ?= build/signoff/$(LEVEL)-spread
SPREAD_THREADS ?= 4
SPREAD_NEAR_PS ?= 60
# Extra settings of the router's timer, such as $(ROUTER_TIMING_TCL); recovery runs without them
SPREAD_ROUTER_TCL ?=
SPREAD_CASE_DIR = $(SPREAD_DIR)/cases
SPREAD_TABLES = $(foreach mode,func shift,\
	$(foreach corner,SS FF,$(mode)/$(corner)=$(SPREAD_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv))
# The comparison with one sign-off table replaced by a case. $(1): MODE/CORNER, $(2): case name
spread_case = python3 scripts/timer_spread.py --router $(SPREAD_DIR)/router.tsv --level $(LEVEL) \
	$(subst $(1)=$(SPREAD_SIGNOFF)/timing/$(1)/sta.tsv,$(1)=$(SPREAD_CASE_DIR)/$(2).tsv,$(SPREAD_TABLES)) \
	> $(SPREAD_CASE_DIR)/$(2).txt

timer-spread:
	test -f $(SPREAD_SIGNOFF)/report.json || { echo "FAIL $(SPREAD_SIGNOFF) has no report.json"; exit 1; }
	cmp $(FLOW_RESULTS)/6_final.def $(FLOW_FINAL_DEF)
	rm -rf $(SPREAD_DIR)
	mkdir -p $(SPREAD_CASE_DIR)
	SPREAD_LAYOUT=$(FLOW_RESULTS)/6_final.odb SPREAD_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  SPREAD_LIBS_SLOW='$(call figure_libs,SS)' SPREAD_LIBS_FAST='$(call figure_libs,FF)' \
	  SPREAD_LIBS_TYPICAL='$(call figure_libs,TT)' \
	  SPREAD_SDC_FUNC=constraints/func.sdc SPREAD_SDC_SHIFT=constraints/shift.sdc \
	  SPREAD_ROUTER_TCL='$(SPREAD_ROUTER_TCL)' SPREAD_OUT=$(SPREAD_DIR)/router.tsv \
	  $(ROUTER_EXE) -exit -no_init -no_splash -threads $(SPREAD_THREADS) scripts/timer_spread.tcl \
	  > $(SPREAD_DIR)/router.log 2>&1 || { tail -20 $(SPREAD_DIR)/router.log; exit 1; }
	grep -E '^(func|shift)_|^timer settings|^run time' $(SPREAD_DIR)/router.log
	python3 scripts/timer_spread.py --router $(SPREAD_DIR)/router.tsv --level $(LEVEL) --near $(SPREAD_NEAR_PS) \
	  --report $(SPREAD_SIGNOFF)/report.json --layout $(FLOW_FINAL_DEF) --out $(SPREAD_DIR)/spread.txt \
	  --pairs $(SPREAD_DIR)/pairs.tsv $(SPREAD_TABLES)
	python3 tests/cases/spread_signoff_cases.py --slow $(SPREAD_SIGNOFF)/timing/func/SS/sta.tsv \
	  --fast $(SPREAD_SIGNOFF)/timing/func/FF/sta.tsv --out $(SPREAD_CASE_DIR)
	if $(call spread_case,func/FF,hold_missing); then \
	  echo "timer_spread.py passed a sign-off table without its hold section"; exit 1; fi
	grep '^FAIL .*hold_missing.tsv: no min slack lines' $(SPREAD_CASE_DIR)/hold_missing.txt
	if $(call spread_case,func/SS,row_unreadable); then \
	  echo "timer_spread.py passed a sign-off table with an unreadable slack"; exit 1; fi
	grep "^FAIL .*row_unreadable.tsv:[0-9]*: '[-0-9.]*l[0-9]' is no number" $(SPREAD_CASE_DIR)/row_unreadable.txt
	if $(call spread_case,func/SS,bus_index); then \
	  echo "timer_spread.py passed a sign-off table with a memory pin's bus index moved"; exit 1; fi
	grep '^FAIL func setup: endpoint .*/wd_in\[128\] is timed by sign-off and not by the router' \
	  $(SPREAD_CASE_DIR)/bus_index.txt
	$(call spread_case,func/SS,escaped)
	grep -F "$$(grep '^func setup at SS' $(SPREAD_DIR)/spread.txt)" $(SPREAD_CASE_DIR)/escaped.txt
	rm -f $(SPREAD_CASE_DIR)/*.tsv

# Setup at SS of the paths from one register at each layout stage, in the router's timer with the stage's own
# parasitics: the placement estimate after the tree, the global routes, and the extraction of the routed block
# before and after leakage recovery. Sign-off's reading of the same paths is its table of every endpoint.
.PHONY: stage-cone
CONE_FROM ?= u_loader.tile_active$$_DFF_P_/CLK
CONE_DIR = build/signoff/$(LEVEL)-cone
CONE_STAGES := cts:4_cts:4_cts:placement grt:5_1_grt:5_1_grt:global_route routed:5_3_fillcell:5_1_grt:extracted \
	recovered:5_route:5_route:extracted

stage-cone:
	rm -rf $(CONE_DIR)
	mkdir -p $(CONE_DIR)
	@for stage in $(CONE_STAGES); do \
	  IFS=: read name database constraints parasitics <<< "$$stage"; \
	  CONE_DB=$(FLOW_RESULTS)/$$database.odb CONE_SDC=$(FLOW_RESULTS)/$$constraints.sdc \
	  CONE_LIBS='$(call figure_libs,SS)' CONE_PARASITICS=$$parasitics CONE_FROM='$(CONE_FROM)' \
	  CONE_OUT=$(CONE_DIR)/$$name.tsv CONE_RC_SETTINGS=$(PLATFORM_DIR)/setRC.tcl \
	  CONE_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CONE_ROUTER_TCL='$(ROUTER_TIMING_TCL)' \
	  $(ROUTER_EXE) -exit -no_splash -threads $(PATHS_THREADS) scripts/stage_cone.tcl > $(CONE_DIR)/$$name.log 2>&1 \
	    || { tail -5 $(CONE_DIR)/$$name.log; exit 1; }; \
	  printf '%-10s %s\n' $$name "$$(sed -n 2p $(CONE_DIR)/$$name.tsv | cut -f1,2)"; \
	done
