# Amber-OFU build: synthesis, equivalence, layout and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := amber_ofu
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Speed grade
# GRADE=1125 is the level amber_ofu at 1.125 GHz, GRADE=1250 the level amber_ofu_1250 at 1.25 GHz. Both come
# from the same RTL, flow and constraints. The grade's sign-off configuration gives the core clock period, as the
# variable CORE_PERIOD_PS of its functional mode, and the constraints read it from the environment.
GRADE ?= 1125
ifeq ($(GRADE),1125)
LEVEL := amber_ofu
GRADE_BUILD := build
else ifeq ($(GRADE),1250)
LEVEL := amber_ofu_1250
GRADE_BUILD := build/$(LEVEL)
else
$(error GRADE is 1125 or 1250, not $(GRADE))
endif
GRADES := 1125 1250

# Metal-only ECO of release 2.1
# ECO=1 takes the grade's ECO: its level (LEVEL_eco2), its sources (the released ones with the patches in eco/
# applied, named by eco/design.json) and its layout, made from the grade's release 2.0 database by rewiring spares.
ECO ?= 0
ifeq ($(ECO),1)
LEVEL := $(LEVEL)_eco2
DESIGN_JSON := eco/design.json
else ifeq ($(ECO),0)
DESIGN_JSON := design.json
else
$(error ECO is 0 or 1, not $(ECO))
endif
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
export CORE_PERIOD_PS := $(shell python3 scripts/grade_period.py $(SIGNOFF_CONFIG))
ifeq ($(CORE_PERIOD_PS),)
$(error $(SIGNOFF_CONFIG) gives no CORE_PERIOD_PS for the mode func)
endif

# build/ is a link to a cache folder on our machines; a clean clone gets a plain folder
$(shell if [ -L build ]; then mkdir -p "$$(readlink -f build)"; elif [ ! -e build ]; then mkdir build; fi)

# The layout always starts from the released netlist; the ECO's netlist is its reference.
RELEASE_SYNTH_DIR := $(GRADE_BUILD)/synth
ECO_DIR := $(GRADE_BUILD)/eco2
ifeq ($(ECO),1)
SYNTH_DIR := $(ECO_DIR)/synth
EQUIV_DIR := $(ECO_DIR)/equiv
SIM_DIR := build/eco2_sim
else
SYNTH_DIR := $(RELEASE_SYNTH_DIR)
EQUIV_DIR := $(GRADE_BUILD)/equiv
SIM_DIR := build/sim
endif

# Entries of a design description, such as $(call design_entry,design.json,bench top)
design_entry = $(shell python3 -c 'import functools, json, sys; \
	value = functools.reduce(lambda node, key: node[key], sys.argv[2:], json.load(open(sys.argv[1]))); \
	print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))
design_json = $(call design_entry,$(DESIGN_JSON),$(1))

# RTL in the order of the design description in use, and of the released one
RTL_FILES := $(call design_json,files)
RELEASE_RTL_FILES := $(call design_entry,design.json,files)
ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN_JSON) lists no RTL files)
endif

# Patched sources of the ECO
# The released RTL and bench are copied into build/eco_src and the patches of eco/ applied to the copies. The
# copies serve both grades, so their stamp holds no period: a change of grade must not patch them again while the
# other grade's build reads them.
ECO_SOURCES := build/eco_src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCE_STAMP := $(ECO_SOURCES)/inputs.sha256

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/patched

$(ECO_SOURCE_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum $(RELEASE_RTL_FILES) tb/*.sv $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO_SOURCES)/patched: $(ECO_SOURCE_STAMP)
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $@
	mkdir -p $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	cp $(RELEASE_RTL_FILES) $(ECO_SOURCES)/rtl/
	cp tb/*.sv $(ECO_SOURCES)/tb/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCES) -p1 --forward --no-backup-if-mismatch < $$patch; done
	touch $@

ECO_DESIGN := eco/design.json
ECO_RTL_FILES := $(call design_entry,$(ECO_DESIGN),files)
$(filter $(ECO_SOURCES)/%,$(ECO_RTL_FILES) $(call design_entry,$(ECO_DESIGN),bench files)): $(ECO_SOURCES)/patched ;
ifeq ($(ECO),1)
ECO_SOURCE_TARGET := $(ECO_SOURCES)/patched
endif

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include flow/eco.mk
include tests/scan/scan.mk
include tests/proofs/proofs.mk

# Content stamps
# A stamp holds the hashes of a stage's inputs and settings, the grade's period among them, and is rewritten only
# when they change, so a stage is redone when its inputs' content changes, not their dates. $(1): files, $(2): settings.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)' 'core period $(CORE_PERIOD_PS) ps'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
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
$(eval $(call synthesis_rules,$(ECO_DIR)/synth,$(ECO_RTL_FILES),$(ECO_SOURCES)/patched))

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
# A run with plusargs, such as TEST='random +seed=1', logs to random_seed1.log
SIM_LOG = $(SIM_DIR)/$(subst =,,$(subst +,,$(subst $() ,_,$(TEST)))).log
sim: $(ECO_SOURCE_TARGET)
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
XRESET_DIR := $(if $(filter 1,$(ECO)),build/eco2_xreset,build/xreset)

# The RTL comes from the design description in use, the memories' and clock gate's models from sim/
xreset: $(ECO_SOURCE_TARGET)
	mkdir -p $(XRESET_DIR)
	printf '%s\n' $(abspath $(RTL_FILES) $(wildcard sim/*.sv) tests/xreset/xreset_tb.sv) > $(XRESET_DIR)/files.f
	FOUR_STATE_SIM=$(FOUR_STATE_SIM) tests/xreset/run.sh $(XRESET_DIR) $(XRESET_DIR)/files.f

# Continuous integration: every check that needs no routed block. scripts/run_checks.sh runs the
# steps in three lanes side by side and ends with a count of the steps passed and failed.
SIGNOFF_SOURCES := lock,design,bench,coverage,mutants
.PHONY: test signoff-sources signoff-early
test:
	scripts/run_checks.sh

signoff-sources:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_SOURCES) --out build/signoff/sources

# Sources of both grades' ECOs: the lock, the design description and the bench on the patched copy, and the
# four-state reset run of the patched RTL. The bench is the same at both grades, so it runs once.
.PHONY: eco-signoff-sources eco-xreset
eco-signoff-sources: $(ECO_SOURCES)/patched
	signoff run signoff/amber_ofu_eco2.toml --only lock,design,bench --out build/signoff/eco2_sources
	signoff run signoff/amber_ofu_1250_eco2.toml --only lock,design --out build/signoff/eco2_1250_sources

eco-xreset:
	$(MAKE) --no-print-directory ECO=1 xreset

signoff-early: $(FLOW_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_DEF)

# Speed grades
# The 1.25 GHz grade's limits are the locked limits with the two functional periods changed. Both grades' LEF
# abstracts equal release 1.1's in size, pins and supply shapes, as kept in tests/abstract/release-1.1.lef (made by
# scripts/abstract_reference.py), and each other. Each check also rejects a bad copy of its own.
GRADE_CHECK_DIR := build/grades
GRADE_LIMITS := signoff/amber_ofu.limits.toml signoff/amber_ofu_1250.limits.toml
GRADE_1250_PERIOD := $(shell python3 scripts/grade_period.py signoff/amber_ofu_1250.toml)
GRADE_LEFS := $(if $(filter 1,$(ECO)),build/eco2/views/$(TOP).lef build/amber_ofu_1250/eco2/views/$(TOP).lef,\
	build/views/$(TOP).lef build/amber_ofu_1250/views/$(TOP).lef)
ABSTRACT_REFERENCE := tests/abstract/release-1.1.lef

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
	$(MAKE) --no-print-directory GRADE=1125 ECO=$(ECO) views-lef
	$(MAKE) --no-print-directory GRADE=1250 ECO=$(ECO) views-lef
	mkdir -p $(GRADE_CHECK_DIR)
	for lef in $(GRADE_LEFS); do \
	  python3 scripts/check_grade_abstracts.py --top $(TOP) $(ABSTRACT_REFERENCE) $$lef || exit 1; \
	done | tee $(GRADE_CHECK_DIR)/check_abstracts_release.txt
	python3 scripts/check_grade_abstracts.py --top $(TOP) $(GRADE_LEFS) | tee $(GRADE_CHECK_DIR)/check_abstracts.txt
	sed '/^  PIN pix_tvalid/,/^  END pix_tvalid/ s/RECT  0 /RECT  0.2 /' $(lastword $(GRADE_LEFS)) > $(GRADE_CHECK_DIR)/pix_tvalid_moved.lef
	if python3 scripts/check_grade_abstracts.py --top $(TOP) $(firstword $(GRADE_LEFS)) $(GRADE_CHECK_DIR)/pix_tvalid_moved.lef \
	  > $(GRADE_CHECK_DIR)/check_abstracts_bad.txt; then \
	  echo "check_grade_abstracts.py passed an abstract with pix_tvalid moved"; exit 1; fi
	grep '^FAIL pin pix_tvalid shapes differ' $(GRADE_CHECK_DIR)/check_abstracts_bad.txt

# Sign-off of the whole block, from the sources to the GDS
.PHONY: signoff
# The command runs first and the project's own checks after it, whatever its verdict; either
# failing fails the target. SIGNOFF_ARGS=--record renews runs/signoff.csv. RELEASE=1 also holds the
# same build to the release bars, in a second run with a folder of its own.
SIGNOFF_ARGS ?=
RELEASE ?= 0
SIGNOFF_RELEASE_DIR := build/signoff/$(LEVEL).release
OWN_CHECKS := block-checks check-vt-twins check-spares spare-figures scan-sim scan-sim-case check-floorplan check-placed check-views \
	search-test xreset
ifeq ($(ECO),1)
OWN_CHECKS += check-wiring check-gds-layers eco-slack eco-image eco-block-image
endif
# The synthesized netlist is sign-off's reference for equivalence; with ECO=1 it is the patched RTL's.
signoff: $(FLOW_FINAL_TARGETS) $(SYNTH_DIR)/$(TOP).v
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=$$?; \
	if [ "$(RELEASE)" = 1 ]; then \
	  signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_RELEASE_DIR) || status=$$?; \
	fi; \
	$(MAKE) --no-print-directory $(OWN_CHECKS) || status=1; \
	exit $$status

# Release of both grades
# The two layouts are built side by side to the GDS, then each grade is signed off in turn, and every view of both
# grades is built and checked, before the checks between the grades and the mutant proofs. RELEASE and
# SIGNOFF_ARGS pass on to each sign-off. With ECO=1 (release 2.1) the patched sources are made once ahead of the two
# builds, which both read them, each build ends with its grade's ECO, and the rebuilt release 2.0 layouts must
# equal release 2.0's digests.
.PHONY: signoff-grades views
signoff-grades:
	status=0; \
	if [ "$(ECO)" = 1 ]; then $(MAKE) --no-print-directory eco-sources || exit 1; fi; \
	$(MAKE) --no-print-directory GRADE=1125 ECO=$(ECO) final synth > build/final_1125.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory GRADE=1250 ECO=$(ECO) final synth > build/final_1250.log 2>&1 & second=$$!; \
	wait $$first || { status=1; tail -20 build/final_1125.log; }; \
	wait $$second || { status=1; tail -20 build/final_1250.log; }; \
	if [ "$(ECO)" = 1 ]; then $(MAKE) --no-print-directory check-start-digests || status=1; fi; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade ECO=$(ECO) signoff || status=1; done; \
	$(MAKE) --no-print-directory ECO=$(ECO) views || status=1; \
	$(MAKE) --no-print-directory ECO=$(ECO) check-grade-limits check-grade-abstracts mutant-proofs || status=1; \
	exit $$status

views:
	for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade ECO=$(ECO) views-grade || exit 1; done

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(SIM_DIR)
