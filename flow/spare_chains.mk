# Spare flops on the scan chains
# The spare check must reject the clk_core spare flops bunched on chains 6 and 7, as release 2.0 stitched them.
# $(1): layout stitched by flow/scan_stitch.tcl, $(2): folder for the report and the case, $(3): its spare map
define check_spares_bunched
	mkdir -p $(2)/spare_cases
	python3 tests/cases/scan_spares_bunched.py --map $(3) --def $(1) --lef $(FLOW_LEFS) \
	  --out-map $(2)/spare_cases/spares_bunched.tsv --out-def $(2)/spare_cases/spares_bunched.def
	if python3 scripts/check_spares.py --map $(2)/spare_cases/spares_bunched.tsv \
	  --def $(2)/spare_cases/spares_bunched.def --lef $(FLOW_LEFS) > $(2)/check_spares_bunched.txt; then \
	  echo "check_spares.py passed the clk_core spare flops bunched on chains 6 and 7"; exit 1; fi
	grep '^FAIL chains: clk_core spare flops on chains 1 to 7' $(2)/check_spares_bunched.txt
	rm -f $(2)/spare_cases/spares_bunched.def
endef

.PHONY: check-spares-bunched
check-spares-bunched: $(FLOW_PLACED_DEF) $(SPARE_MAP)
	$(call check_spares_bunched,$(FLOW_PLACED_DEF),$(CHECK_DIR)/spares,$(SPARE_MAP))
