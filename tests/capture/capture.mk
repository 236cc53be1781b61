# Read-capture assertions: one bench run on a copy of the RTL whose census unit takes store words a cycle late

CAPTURE_DIR := build/capture/case
CAPTURE_PATCH := tests/cases/capture_late.patch
CAPTURE_TEST := back_to_back
CAPTURE_ERROR := ofu_census: current store [01] word captured without a read in the cycle before

.PHONY: capture-assertion-case

# The run must fail on the copy, with the census unit's capture assertion among its errors.
capture-assertion-case:
	@if [ -L build ]; then mkdir -p "$$(readlink -f build)"; fi
	rm -rf $(CAPTURE_DIR)
	mkdir -p $(CAPTURE_DIR)/rtl
	test -n "$(strip $(RTL_FILES))"
	cp $(RTL_FILES) $(CAPTURE_DIR)/rtl/
	patch -d $(CAPTURE_DIR) -p1 --forward --no-backup-if-mismatch < $(CAPTURE_PATCH)
	printf '%s\n' $(wildcard sim/*.sv) $(addprefix $(CAPTURE_DIR)/,$(RTL_FILES)) $(BENCH_FILES) > $(CAPTURE_DIR)/files.f
	{ $(call run_simulation,$(CAPTURE_DIR)/files.f,$(BENCH_TOP),$(BENCH_TIMESCALE),+test=$(CAPTURE_TEST)) \
	  > $(CAPTURE_DIR)/$(CAPTURE_TEST).log 2>&1 && echo 0 || echo $$?; } > $(CAPTURE_DIR)/status
	if [ "$$(cat $(CAPTURE_DIR)/status)" != 0 ] && grep -qE '$(CAPTURE_ERROR)' $(CAPTURE_DIR)/$(CAPTURE_TEST).log; then \
	  grep -m1 -E '$(CAPTURE_ERROR)' $(CAPTURE_DIR)/$(CAPTURE_TEST).log; \
	  echo "capture assertion case, $(CAPTURE_TEST): failed as it must"; \
	else \
	  tail -20 $(CAPTURE_DIR)/$(CAPTURE_TEST).log; \
	  echo "capture assertion case, $(CAPTURE_TEST): passed a census unit that captures a cycle late"; exit 1; \
	fi
