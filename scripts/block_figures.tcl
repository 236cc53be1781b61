# Clock arrivals and power of the routed block at one corner, for the checks beside this script and the
# integration notes

set out $::env(FIGURES_DIR)
set corner $::env(FIGURES_CORNER)
file mkdir $out

foreach lef $::env(FIGURES_LEFS) {
  read_lef $lef
}
foreach lib $::env(FIGURES_LIBS) {
  read_liberty $lib
}
read_def $::env(FIGURES_DEF)

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FIGURES_RC_RULES)
write_spef $out/$corner.spef
read_spef $out/$corner.spef

# The functional mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]

# Clock arrivals
# One line for each flop and memory clock pin: the late arrival of the rising edge, derates included. Clock
# gates are left out, because they are branch points of the tree and not its sinks.
set table [open $out/clock_$corner.tsv w]
puts $table "clock\tpin\tkind\tlatency_ps"
foreach clock {clk_core clk_ctrl} {
  set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set kind [expr {[string match fakeram* $master] ? "memory" : "flop"}]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    puts $table [format "%s\t%s\t%s\t%.3f" $clock [get_full_name $pin] $kind [expr {$late - $rise}]]
  }
}
close $table

# Mean clock arrival at the registers, as the port budgets count from it
set means [open $out/mean_arrival_$corner.tsv w]
foreach clock {clk_core clk_ctrl} {
  puts $means [format "%s\t%.1f" $clock [mean_clock_arrival $clock]]
}
close $means

# Power
# Leakage needs no activity, so the default toggle rates serve.
if {$corner eq "typical"} {
  report_power -digits 4 > $out/power_$corner.txt
}
