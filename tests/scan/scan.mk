# Scan shift simulation of the placed or final netlist

SCAN_DIR := $(GRADE_BUILD)/scan
SCAN_FINAL_NETLIST ?= $(or $(FLOW_FINAL_NETLIST),$(FLOW_RESULTS)/6_final.v)
SCAN_NETLIST ?= $(firstword $(wildcard $(SCAN_FINAL_NETLIST)) $(FLOW_PLACED_NETLIST))
SCAN_STITCH_REPORT := $(FLOW_WORK)/logs/3_3_scan_stitch.log
SCAN_CELLS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_MODELS := sim/ICGx1_ASAP7_75t_R.sv sim/ICGx8DC_ASAP7_75t_R.sv sim/fakeram_256x128.sv sim/fakeram_256x64.sv
SCAN_PATTERN_SEED ?= 1
SCAN_RUN_DIR ?= $(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST)))

# $(1): netlist, $(2): run folder
define scan_shift
	@echo "scan shift: $(1) in $(2)"
	mkdir -p $(2)
	python3 tests/scan/scan_chains.py --netlist $(1) --stitch-report $(SCAN_STITCH_REPORT) \
	  --cells $(SCAN_CELLS) --models $(SCAN_MODELS) --bench tests/scan/scan_shift_tb.sv --out $(2)
	{ SIM_THREADS=$(SIM_THREADS) SIM_SEED=$(SIM_SEED) tools/scan_sim.sh $(2)/files.f scan_shift_tb \
	  +pattern_seed=$(SCAN_PATTERN_SEED) > $(2)/sim.log 2>&1 && echo 0 || echo $$?; } > $(2)/exit_code
	grep -E '^(PASS|FAIL) chain|^scan: ' $(2)/sim.log || { tail -20 $(2)/sim.log; exit 1; }
endef

.PHONY: scan-sim scan-sim-case

scan-sim: $(SCAN_NETLIST)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_RUN_DIR))
	test "$$(cat $(SCAN_RUN_DIR)/exit_code)" = 0
	grep -qE '^scan: [1-9][0-9]* passed, 0 failed$$' $(SCAN_RUN_DIR)/sim.log

# Chain 3 with one flop bypassed must fail alone
SCAN_CASE_DIR := $(SCAN_DIR)/chain3_short

scan-sim-case: $(SCAN_NETLIST)
	mkdir -p $(SCAN_CASE_DIR)
	python3 tests/cases/scan_chain3_short.py $(SCAN_NETLIST) $(SCAN_CASE_DIR)/netlist.v
	$(call scan_shift,$(SCAN_CASE_DIR)/netlist.v,$(SCAN_CASE_DIR))
	if [ "$$(cat $(SCAN_CASE_DIR)/exit_code)" = 0 ]; then \
	  echo "scan shift passed a netlist with chain 3 one flop short"; exit 1; fi
	grep -q '^FAIL chain 3: .* bits wrong' $(SCAN_CASE_DIR)/sim.log
	grep -qE '^scan: [1-9][0-9]* passed, 1 failed$$' $(SCAN_CASE_DIR)/sim.log
