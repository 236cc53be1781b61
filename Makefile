# Amber-OFU build: synthesis, equivalence, layout and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := amber_ofu
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Speed grade and outline
# GRADE=1125 is the core clock of 1.125 GHz, GRADE=1250 that of 1.25 GHz; both come from the same RTL, flow and
# constraints. OUTLINE=compact is release 3.0's outline, which release 3.1 keeps (levels amber_ofu_lp and
# amber_ofu_lp_1250), OUTLINE=full that of releases 1.0 to 2.1 (levels amber_ofu and amber_ofu_1250), kept as a
# setting of the same flow. Earlier releases are rebuilt from their own commits. The level's
# sign-off configuration gives the core clock period, as the variable CORE_PERIOD_PS of its functional mode, and
# the constraints read it from the environment.
GRADE ?= 1125
OUTLINE ?= compact
export OUTLINE
ifeq ($(GRADE),1125)
GRADE_LEVEL := amber_ofu
SYNTH_BUILD := build
else ifeq ($(GRADE),1250)
GRADE_LEVEL := amber_ofu_1250
SYNTH_BUILD := build/amber_ofu_1250
else
$(error GRADE is 1125 or 1250, not $(GRADE))
endif
ifeq ($(OUTLINE),compact)
LEVEL := $(if $(filter 1125,$(GRADE)),amber_ofu_lp,amber_ofu_lp_1250)
GRADE_BUILD := build/$(LEVEL)
else ifeq ($(OUTLINE),full)
LEVEL := $(GRADE_LEVEL)
GRADE_BUILD := $(SYNTH_BUILD)
else
$(error OUTLINE is compact or full, not $(OUTLINE))
endif
GRADES := 1125 1250
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
export CORE_PERIOD_PS := $(shell python3 scripts/grade_period.py $(SIGNOFF_CONFIG))
ifeq ($(CORE_PERIOD_PS),)
$(error $(SIGNOFF_CONFIG) gives no CORE_PERIOD_PS for the mode func)
endif

# build/ is a link to a cache folder on our machines; a clean clone gets a plain folder
$(shell if [ -L build ]; then mkdir -p "$$(readlink -f build)"; elif [ ! -e build ]; then mkdir build; fi)

# Both outlines of a grade start from the grade's one synthesized netlist
RELEASE_SYNTH_DIR := $(SYNTH_BUILD)/synth
SYNTH_DIR := $(RELEASE_SYNTH_DIR)
EQUIV_DIR := $(SYNTH_BUILD)/equiv
SIM_DIR := build/sim

# Entries of a design description, such as $(call design_entry,design.json,bench top)
design_entry = $(shell python3 -c 'import functools, json, sys; \
	value = functools.reduce(lambda node, key: node[key], sys.argv[2:], json.load(open(sys.argv[1]))); \
	print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))
design_json = $(call design_entry,$(DESIGN_JSON),$(1))

RTL_FILES := $(call design_json,files)
RELEASE_RTL_FILES := $(RTL_FILES)
ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN_JSON) lists no RTL files)
endif

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include flow/spare_chains.mk
-include flow/power.mk
-include flow/paths.mk
include tests/scan/scan.mk
include tests/proofs/proofs.mk
-include tests/halt/halt.mk
include tests/capture/capture.mk
-include tests/loader/loader.mk

# Content stamps
# A stamp holds the hashes of a stage's inputs and settings, the grade's period among them, and is rewritten only
# when they change, so a stage is redone when its inputs' content changes, not their dates. Each make writes its
# own temporary file, because CI's lanes check the same stamp at once. $(1): files, $(2): settings.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); printf '%s\n' '$(2)' 'core period $(CORE_PERIOD_PS) ps'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

# $(1): folder, $(2): RTL files, $(3): what makes them
define synthesis_rules
$(1)/inputs.sha256: $(3) FORCE
	$$(call stamp,$(2) constraints/func.sdc $$(SYNTH_SCRIPTS),$$(SYNTH_SETTINGS))

$(1)/$(TOP).v: $(1)/inputs.sha256
	$$(call run_synthesis,$(1),constraints/func.sdc,$(2))
	cat $(1)/cells_by_unit.txt
endef

$(eval $(call synthesis_rules,$(RELEASE_SYNTH_DIR),$(RELEASE_RTL_FILES),))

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
# scan_en is held at 0. Each level has its own folder, because a run empties its folder's inputs first and the two
# outlines of a grade are checked side by side in CI.
EQUIV_PLACED_DIR := $(GRADE_BUILD)/equiv/placed

.PHONY: equiv-placed
equiv-placed: $(EQUIV_PLACED_DIR)/pass

$(EQUIV_PLACED_DIR)/inputs.sha256: $(FLOW_PLACED_NETLIST) FORCE
	$(call stamp,$(FLOW_PLACED_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPTS),$(EQUIV_SETTINGS))

$(EQUIV_PLACED_DIR)/pass: $(EQUIV_PLACED_DIR)/inputs.sha256
	rm -f $@
	$(call run_equivalence,$(EQUIV_PLACED_DIR),$(FLOW_PLACED_NETLIST),$(SYNTH_DIR)/stages,scan_out,$(RTL_FILES))
	touch $@

# Simulation of the testbench on the RTL, one run: make sim TEST=workload
TEST ?= workload
BENCH_TOP := $(call design_json,bench top)
BENCH_FILES := $(call design_json,bench files)
BENCH_TIMESCALE := $(call design_json,bench timescale)

.PHONY: sim
# A run with plusargs, such as TEST='random +seed=1', logs to random_seed1.log
SIM_LOG = $(SIM_DIR)/$(subst =,,$(subst +,,$(subst $() ,_,$(TEST)))).log
sim:
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(wildcard sim/*.sv) $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/files.f
	$(call run_simulation,$(SIM_DIR)/files.f,$(BENCH_TOP),$(BENCH_TIMESCALE),+test=$(TEST)) | tee $(SIM_LOG)
	tail -1 $(SIM_LOG) | grep -qx 'BENCH PASS'

# Health of the placed block: unconstrained endpoints, constraints that match nothing, illegal
# macros and unconnected supplies. The check must also reject a constraint file with clocks only.
CHECK_DIR := $(GRADE_BUILD)/check
CHECK_LIBS = $(foreach vt,$(SYNTH_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2[12]*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export CHECK_LEFS = $(FLOW_LEFS)
export CHECK_LIBS

.PHONY: check-placed
check-placed: $(FLOW_PLACED_DEF)
	mkdir -p $(CHECK_DIR)
	scripts/check_placed.sh $(FLOW_PLACED_DEF) constraints/func.sdc $(CHECK_DIR)/placed.log
	if scripts/check_placed.sh $(FLOW_PLACED_DEF) tests/cases/sdc_unconstrained.sdc $(CHECK_DIR)/placed_bad.log; then \
	  echo "check_placed.sh passed a constraint file with clocks only"; exit 1; fi
	grep -q 'not found' $(CHECK_DIR)/placed_bad.log

# Search pipeline alone at both lane counts, with the 16-cycle latency assertion
SEARCH_SEEDS ?= 1 2 3
.PHONY: search-test
search-test:
	mkdir -p $(SIM_DIR)
	for lanes in 16 20; do for seed in $(SEARCH_SEEDS); do \
	  $(call run_simulation,tests/search/search_tb.f,search_tb,1ns/1ps,-GLANES=$$lanes +seed=$$seed) \
	    > $(SIM_DIR)/search_$${lanes}_$$seed.log 2>&1 || { tail -20 $(SIM_DIR)/search_$${lanes}_$$seed.log; exit 1; }; \
	  tail -1 $(SIM_DIR)/search_$${lanes}_$$seed.log | grep -qx 'BENCH PASS' || { tail -20 $(SIM_DIR)/search_$${lanes}_$$seed.log; exit 1; }; \
	  echo "search test, $$lanes lanes, seed $$seed: BENCH PASS"; \
	done; done

# Four-state reset run: no control output unknown after reset
.PHONY: xreset
XRESET_DIR := build/xreset

# The RTL comes from the design description in use, the memories' and clock gate's models from sim/
xreset:
	mkdir -p $(XRESET_DIR)
	printf '%s\n' $(abspath $(RTL_FILES) $(wildcard sim/*.sv) tests/xreset/xreset_tb.sv) > $(XRESET_DIR)/files.f
	FOUR_STATE_SIM=$(FOUR_STATE_SIM) tests/xreset/run.sh $(XRESET_DIR) $(XRESET_DIR)/files.f

# Continuous integration: every check that needs no routed block, on the four levels. scripts/run_checks.sh runs
# the steps in lanes side by side and ends with a count of the steps passed and failed.
SIGNOFF_SOURCES := lock,design,bench,coverage,mutants
.PHONY: test signoff-sources signoff-early
test:
	scripts/run_checks.sh

signoff-sources:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_SOURCES) --out build/signoff/sources

signoff-early: $(FLOW_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF)

# Speed grades
# The 1.25 GHz grade's limits are the locked limits with the two functional periods changed. Both grades' LEF
# abstracts equal each other in size, pins and supply shapes, and they equal the same outline's earlier release, as
# kept in tests/abstract (made by scripts/abstract_reference.py): release 3.0's for the compact outline and release
# 1.1's for the full-size one. Each check also rejects a bad copy of its own.
GRADE_CHECK_DIR := build/grades
GRADE_LIMITS := signoff/amber_ofu.limits.toml signoff/amber_ofu_1250.limits.toml
GRADE_1250_PERIOD := $(shell python3 scripts/grade_period.py signoff/amber_ofu_1250.toml)
GRADE_LEFS := $(if $(filter compact,$(OUTLINE)),build/amber_ofu_lp/views/$(TOP).lef build/amber_ofu_lp_1250/views/$(TOP).lef,\
	build/views/$(TOP).lef build/amber_ofu_1250/views/$(TOP).lef)
ABSTRACT_REFERENCE := $(if $(filter compact,$(OUTLINE)),tests/abstract/release-3.0.lef,tests/abstract/release-1.1.lef)
ABSTRACT_CHECK_DIR := $(GRADE_CHECK_DIR)/$(OUTLINE)

.PHONY: check-grade-limits check-grade-abstracts
check-grade-limits:
	mkdir -p $(GRADE_CHECK_DIR)
	python3 scripts/check_grade_limits.py $(GRADE_LIMITS) --period-ps $(GRADE_1250_PERIOD)
	sed 's/^ir_drop_pct = 2$$/ir_drop_pct = 2.5/' $(lastword $(GRADE_LIMITS)) > $(GRADE_CHECK_DIR)/limits_ir_drop_changed.toml
	! cmp -s $(lastword $(GRADE_LIMITS)) $(GRADE_CHECK_DIR)/limits_ir_drop_changed.toml
	if python3 scripts/check_grade_limits.py $(firstword $(GRADE_LIMITS)) $(GRADE_CHECK_DIR)/limits_ir_drop_changed.toml \
	  --period-ps $(GRADE_1250_PERIOD) > $(GRADE_CHECK_DIR)/check_limits_bad.txt; then \
	  echo "check_grade_limits.py passed a copy with the drop limit changed"; exit 1; fi
	grep '^FAIL limits.ir_drop_pct is 2.5, the locked limits give 2$$' $(GRADE_CHECK_DIR)/check_limits_bad.txt

check-grade-abstracts:
	$(MAKE) --no-print-directory GRADE=1125 views-lef
	$(MAKE) --no-print-directory GRADE=1250 views-lef
	mkdir -p $(ABSTRACT_CHECK_DIR)
	for lef in $(GRADE_LEFS); do \
	  python3 scripts/check_grade_abstracts.py --top $(TOP) $(ABSTRACT_REFERENCE) $$lef || exit 1; \
	done | tee $(ABSTRACT_CHECK_DIR)/check_abstracts_release.txt
	python3 scripts/check_grade_abstracts.py --top $(TOP) $(GRADE_LEFS) | tee $(ABSTRACT_CHECK_DIR)/check_abstracts.txt
	sed '/^  PIN pix_tvalid/,/^  END pix_tvalid/ s/RECT  0 /RECT  0.2 /' $(lastword $(GRADE_LEFS)) > $(ABSTRACT_CHECK_DIR)/pix_tvalid_moved.lef
	if python3 scripts/check_grade_abstracts.py --top $(TOP) $(ABSTRACT_REFERENCE) $(ABSTRACT_CHECK_DIR)/pix_tvalid_moved.lef \
	  > $(ABSTRACT_CHECK_DIR)/check_abstracts_bad.txt; then \
	  echo "check_grade_abstracts.py passed an abstract with pix_tvalid moved against the reference"; exit 1; fi
	grep '^FAIL pin pix_tvalid shapes differ' $(ABSTRACT_CHECK_DIR)/check_abstracts_bad.txt

# Outline rules
# Each outline's floorplan and utilization checks must reject the other outline's 1.125 GHz floorplan: the compact
# rule (65 %) the full-size core, and the full-size rule (52 %) the compact one. Both floorplans must be placed first.
OUTLINE_CHECK_DIR := build/outlines

.PHONY: check-outline-rules
check-outline-rules:
	mkdir -p $(OUTLINE_CHECK_DIR)
	for pair in compact:full full:compact; do \
	  rule=$${pair%%:*}; layout=$${pair##*:}; \
	  case $$layout in compact) flow=build/amber_ofu_lp/flow;; full) flow=build/flow;; esac; \
	  rule_pct=$$(python3 -c 'import sys; sys.path.insert(0, "scripts"); from check_floorplan import read_config; \
	    print(read_config("flow/config.mk", sys.argv[1])["FLOORPLAN_UTILIZATION"])' $$rule); \
	  report=$(OUTLINE_CHECK_DIR)/$$rule-rule-on-$$layout; \
	  if $(FLOW_CHECK) --outline $$rule --synth-area $(call synth_area,build/synth) \
	    --floorplan $$flow/results/2_2_floorplan_macro.def --placed $$flow/results/3_place.def > $$report.txt; then \
	    echo "check_floorplan.py with the $$rule rule passed the $$layout outline"; exit 1; fi; \
	  grep '^FAIL utilization at the floorplan' $$report.txt; \
	  if python3 scripts/check_utilization.py $$flow/results/3_place.def --lef $(FLOW_LEFS) \
	    --synth-area $(call synth_area,build/synth) --rule $$rule_pct > $$report-utilization.txt; then \
	    echo "check_utilization.py with the $$rule rule passed the $$layout outline"; exit 1; fi; \
	  grep '^FAIL the core is not the one sized at' $$report-utilization.txt; \
	done

# Compact layouts against release 3.2
# Release 4.0's check: the compact levels' final DEFs must equal those of release 3.2's release run byte for byte,
# and a copy of the list with its first digest changed must be rejected. From release 4.1 the compact levels are
# laid out from new RTL, so it holds at commit 21f5daf only and is left out of the release run.
COMPACT_DIGESTS := tests/release/release-3.2-compact.sha256
COMPACT_DIGEST_DIR := build/release
COMPACT_FIRST_DEF := $(shell awk '!/^\#/ {print $$2; exit}' $(COMPACT_DIGESTS))

.PHONY: check-compact-digests
check-compact-digests:
	mkdir -p $(COMPACT_DIGEST_DIR)
	sha256sum --check --strict $(COMPACT_DIGESTS) | tee $(COMPACT_DIGEST_DIR)/check_compact_digests.txt
	awk '!/^#/ && !changed {$$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); changed = 1} {print}' \
	  $(COMPACT_DIGESTS) > $(COMPACT_DIGEST_DIR)/digest_changed.sha256
	! cmp -s $(COMPACT_DIGESTS) $(COMPACT_DIGEST_DIR)/digest_changed.sha256
	if sha256sum --check --strict $(COMPACT_DIGEST_DIR)/digest_changed.sha256 \
	  > $(COMPACT_DIGEST_DIR)/check_compact_digests_bad.txt 2>&1; then \
	  echo "sha256sum passed a list with the first digest changed"; exit 1; fi
	grep -x '$(COMPACT_FIRST_DEF): FAILED' $(COMPACT_DIGEST_DIR)/check_compact_digests_bad.txt

# Sign-off of the whole block, from the sources to the GDS
.PHONY: signoff
# The command runs first and the project's own checks after it, whatever its verdict; either
# failing fails the target. SIGNOFF_ARGS=--record renews runs/signoff.csv. RELEASE=1 also holds the
# same build to the release bars, in a second run with a folder of its own.
SIGNOFF_ARGS ?=
RELEASE ?= 0
SIGNOFF_RELEASE_DIR := build/signoff/$(LEVEL).release
OWN_CHECKS := block-checks check-vt-twins check-spares spare-figures scan-sim scan-sim-case check-floorplan check-placed check-views \
	check-rails check-spares-bunched region-areas search-test xreset halt-bench halt-bench-case halt-bench-flag-case halt-bench-override-case \
	capture-assertion-case power-report power-report-case worst-paths worst-paths-case timer-spread memory-clock-plan loader-assertion-case check-port-hold
signoff: $(FLOW_FINAL_TARGETS) $(SYNTH_DIR)/$(TOP).v
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=$$?; \
	if [ "$(RELEASE)" = 1 ]; then \
	  signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_RELEASE_DIR) || status=$$?; \
	fi; \
	$(MAKE) --no-print-directory $(OWN_CHECKS) || status=1; \
	exit $$status

# Release of the four levels
# The two layouts of each outline are built side by side to the GDS, compact first, then each level is signed off
# in turn, and every view of the four levels is built and checked, before the checks between the grades of each
# outline, the outline rules, the mutant proofs and the memory gate proofs. RELEASE and SIGNOFF_ARGS pass on to each sign-off. A failing step fails the target, and the steps after
# it still run.
OUTLINES := compact full
RELEASE_CHECKS := check-grade-limits check-outline-rules mutant-proofs gate-proofs

.PHONY: signoff-grades views
signoff-grades:
	status=0; \
	for outline in $(OUTLINES); do \
	  $(MAKE) --no-print-directory GRADE=1125 OUTLINE=$$outline final synth > build/final_1125_$$outline.log 2>&1 & first=$$!; \
	  $(MAKE) --no-print-directory GRADE=1250 OUTLINE=$$outline final synth > build/final_1250_$$outline.log 2>&1 & second=$$!; \
	  wait $$first || { status=1; echo "FAIL layout of 1125/$$outline"; tail -20 build/final_1125_$$outline.log; }; \
	  wait $$second || { status=1; echo "FAIL layout of 1250/$$outline"; tail -20 build/final_1250_$$outline.log; }; \
	done; \
	for outline in $(OUTLINES); do for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade OUTLINE=$$outline signoff || status=1; \
	done; done; \
	for outline in $(OUTLINES); do $(MAKE) --no-print-directory OUTLINE=$$outline views || status=1; done; \
	for outline in $(OUTLINES); do $(MAKE) --no-print-directory OUTLINE=$$outline check-grade-abstracts || status=1; done; \
	for check in $(RELEASE_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Both grades of the outline in use
views:
	for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade views-grade || exit 1; done

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(EQUIV_PLACED_DIR) $(SIM_DIR)
