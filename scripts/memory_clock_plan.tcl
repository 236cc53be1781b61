# Each memory's clock arrival against the registers that launch into its pins, at one corner, for the clock plan
# and the run records: setup at SS (pins, read data and the gate's enable) or hold at FF (pins)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {PLAN_DEF PLAN_LEFS PLAN_LIBS PLAN_SPEF PLAN_SDC PLAN_CORNER PLAN_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "missing input: $name is not set"
  }
}
set corner $::env(PLAN_CORNER)
if {$corner ni {SS FF}} {
  fail "PLAN_CORNER is SS or FF, not $corner"
}
foreach file [concat $::env(PLAN_LIBS) $::env(PLAN_LEFS) [list $::env(PLAN_DEF) $::env(PLAN_SPEF) $::env(PLAN_SDC)]] {
  if {![file isfile $file]} {
    fail "missing input: $file"
  }
}

# One corner per session
foreach lib $::env(PLAN_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PLAN_LEFS) {
  read_lef $lef
}
read_def $::env(PLAN_DEF)
read_spef $::env(PLAN_SPEF)
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(PLAN_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1
if {[info exists ::env(PLAN_ROUTER_TCL)]} {
  eval $::env(PLAN_ROUTER_TCL)
}

# Arrival of the rising clock edge at a pin, in ps: the late one at SS, the early one at FF
proc arrival {pin} {
  upvar #0 corner corner
  set property [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  expr {$value * 1000.0}
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

set out [open $::env(PLAN_OUT) w]
puts $out [join {memory clock_ps gate gate_cell launchers launch_min_ps launch_median_ps launch_max_ps
  offset_min_ps pins pin_slack_ps read_slack_ps enable_slack_ps} \t]
set macros {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ fakeram*"] {
  lappend macros [get_full_name $cell]
}
if {[llength $macros] != 8} {
  fail "[llength $macros] memories found, 8 expected"
}
foreach macro [lsort $macros] {
  set clock_pin [get_pins $macro/clk]
  set memory_arrival [arrival $clock_pin]

  # The gate that drives the memory's clock, and its enable check
  set driver_pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set gate [get_cells -of_objects $driver_pin]
  set enable_slack -
  if {[string match ICG* [get_property $gate ref_name]]} {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set enable_slack [format %.1f [expr {1000.0 * [get_property $enable [expr {$corner eq "SS" ? "slack_max" : "slack_min"}]]}]]
  }

  # Launching registers of the input pins
  set inputs [get_pins $macro/* -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
  set launch_arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set cell [get_cells -of_objects $start]
    if {![string match *DF* [get_property $cell ref_name]]} {
      continue
    }
    lappend launch_arrivals [arrival [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
  }
  if {[llength $launch_arrivals] == 0} {
    fail "$macro: no launching register"
  }

  # Worst slack at the input pins, and of the paths from read data
  set side [expr {$corner eq "SS" ? "max" : "min"}]
  set pin_slack 1e9
  set timed 0
  foreach pin $inputs {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set pin_slack [expr {min($pin_slack, $slack * 1000.0)}]
      incr timed
    }
  }
  set read_slack -
  if {$corner eq "SS"} {
    set path [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
    if {[llength $path] == 1} {
      set read_slack [format %.1f [expr {1000.0 * [get_property $path slack]}]]
    }
  }
  set minimum [tcl::mathfunc::min {*}$launch_arrivals]
  puts $out [join [list $macro [format %.1f $memory_arrival] [get_full_name $gate] [get_property $gate ref_name] \
    [llength $launch_arrivals] [format %.1f $minimum] [format %.1f [percentile $launch_arrivals 0.5]] \
    [format %.1f [tcl::mathfunc::max {*}$launch_arrivals]] [format %.1f [expr {$memory_arrival - $minimum}]] \
    $timed [format %.1f $pin_slack] $read_slack $enable_slack] \t]
}
close $out
puts "memory clock plan at $corner written to $::env(PLAN_OUT)"
