# Timing model and parasitics of the routed block at one corner

set corner $::env(VIEWS_CORNER)

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)

# Parasitics
# The rules hold a single model, so every corner gets the same wire values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF_FILE)
read_spef $::env(VIEWS_SPEF_FILE)

# Functional mode, with the tree built
# scan_en is left switching, so that the model carries its setup and hold for the shift mode. In the
# functional mode the top holds it at 0.
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(VIEWS_SDC)

puts "worst slack at $corner without the port drive, scan_en paths at the functional period included, setup and hold (ps)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name $::env(VIEWS_TOP)_$corner -cell_name $::env(VIEWS_TOP) $::env(VIEWS_LIBERTY_FILE)
