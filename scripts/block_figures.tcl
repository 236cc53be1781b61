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

# Memory clock drivers
# The cell that drives each memory's clock pin, its delay and output slew, and the slack of its enable: a clock
# gate's enable is checked against the gate's own clock, setup at the slow corner and hold at the fast one. A
# buffer has no enable, and its slacks are given as -.
set drivers [open $out/memory_clocks_$corner.tsv w]
puts $drivers "memory\tdriver\tcell\tdelay_ps\tslew_ps\tenable_setup_ps\tenable_hold_ps"
foreach pin [get_pins -hierarchical */clk] {
  set cell [get_cells -of_objects $pin]
  if {![string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver_pin [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver_pin] != 1} {
    error "[get_full_name $pin] has no single driver"
  }
  set driver [get_cells -of_objects $driver_pin]
  set master [get_property $driver ref_name]
  set input_name [expr {[string match ICG* $master] ? "CLK" : "A"}]
  set input_pin [get_pins -of_objects $driver -filter "lib_pin_name == $input_name"]
  set delay [expr {[get_property $driver_pin arrival_max_rise] - [get_property $input_pin arrival_max_rise]}]
  set slew [get_property $pin slew_max_rise]
  set setup -
  set hold -
  if {[string match ICG* $master]} {
    set enable [get_pins -of_objects $driver -filter "lib_pin_name == ENA"]
    set setup [format "%.1f" [get_property $enable slack_max]]
    set hold [format "%.1f" [get_property $enable slack_min]]
  }
  puts $drivers [format "%s\t%s\t%s\t%.1f\t%.1f\t%s\t%s" [get_full_name $cell] [get_full_name $driver] $master \
    $delay $slew $setup $hold]
}
close $drivers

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
