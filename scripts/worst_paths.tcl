# Ten worst setup (SS) or hold (FF) endpoints of a routed block at one corner, for the run records

set started [clock milliseconds]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Settings
foreach name {PATHS_ODB PATHS_SPEF PATHS_SDC PATHS_LIBS PATHS_CORNER PATHS_OUT PATHS_STA} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "missing input: $name is not set"
  }
}
set corner $::env(PATHS_CORNER)
switch -- $corner {
  SS { set side max; set check setup }
  FF { set side min; set check hold }
  default { fail "PATHS_CORNER is SS or FF, not $corner" }
}
set layout $::env(PATHS_ODB)
set lefs {}
if {[file extension $layout] eq ".def"} {
  if {![info exists ::env(PATHS_LEFS)] || [llength $::env(PATHS_LEFS)] == 0} {
    fail "missing input: $layout is a DEF, and PATHS_LEFS gives no LEF files"
  }
  set lefs $::env(PATHS_LEFS)
}
foreach file [concat $::env(PATHS_LIBS) $lefs [list $layout $::env(PATHS_SPEF) $::env(PATHS_SDC) $::env(PATHS_STA)]] {
  if {![file isfile $file]} {
    fail "missing input: $file"
  }
}

# Inputs, one corner per session
# Load a single corner: with several corners loaded, the fast corner's paths pick up slow delays.
proc read_input {command file} {
  if {[catch {$command $file} message]} {
    fail "cannot read $file: $message"
  }
}
foreach lib $::env(PATHS_LIBS) {
  read_input read_liberty $lib
}
foreach lef $lefs {
  read_input read_lef $lef
}
read_input [expr {[file extension $layout] eq ".def" ? "read_def" : "read_db"}] $layout
read_input read_spef $::env(PATHS_SPEF)

# Constraints as sign-off applied them
# The SDC that sign-off writes back is in ns and fF, while the ASAP7 libraries are in ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_input read_sdc $::env(PATHS_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The router's own timer settings, kept in tools/
if {[info exists ::env(PATHS_ROUTER_TCL)]} {
  eval $::env(PATHS_ROUTER_TCL)
}
set loaded [expr {([clock milliseconds] - $started) / 1000.0}]

# Endpoints, worst first
# The ten worst endpoints and their slacks are sign-off's own, from its table of every endpoint; the router's timer
# only traces the path from sign-off's startpoint to each of them. The two timers give other slacks where an output
# delay is counted from a reference register, so the router's slack is listed beside sign-off's but not used.
set listed {}
set sta [open $::env(PATHS_STA)]
while {[gets $sta line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
    continue
  }
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
    fail "cannot read sign-off's line: $line"
  }
  lappend listed [list [lindex $fields 4] [lindex $fields 5] [lindex $fields 6]]
}
close $sta
set listed [lsort -real -index 0 $listed]
if {[llength $listed] < 10} {
  fail "$corner $check: [llength $listed] endpoints in $::env(PATHS_STA), 10 needed"
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] == 0} {
    set found [get_ports -quiet $name]
  }
  if {[llength $found] != 1} {
    fail "cannot find $name"
  }
  return $found
}

set ends {}
foreach entry [lrange $listed 0 9] {
  lassign $entry signoff_slack end_name start_name
  set start [pin_or_port $start_name]
  set end [pin_or_port $end_name]
  set from [expr {[get_property $start is_port] ? "-from" : "-through"}]
  set path [find_timing_paths -path_delay $side $from $start -to $end -group_path_count 1]
  if {[llength $path] != 1} {
    fail "$corner $check: no path from $start_name to $end_name"
  }
  lappend ends [list $path [expr {$signoff_slack * 1000.0}]]
}
# A register is named without its synthesis suffix and data pin, other cells with their pin
proc point_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set instance [get_property $pin instance]
  set name [regsub {\$_[A-Z0-9_]+$} [get_full_name $instance] ""]
  set port [get_property $pin name]
  if {$name eq "" || $port eq ""} {
    fail "cannot name pin [get_full_name $pin]"
  }
  if {[get_property $instance is_sequential] && ![get_property $instance is_clock_gate] && $port in {D Q QN}} {
    return $name
  }
  return $name/$port
}

# Rows
set rows {}
foreach entry $ends {
  lassign $entry end signoff_slack
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set startpoint [point_name $start_pin]
  set endpoint [point_name $end_pin]

  # Unit: first hierarchy level of the capture point, a generate loop g_lane[N] as lanes
  if {[get_property $end_pin is_port]} {
    set unit port
  } elseif {[regexp {^g_(\w+)\[\d+\]\.} $endpoint -> loop]} {
    set unit ${loop}s
  } elseif {[regexp {^([A-Za-z]\w*)\.} $endpoint -> level]} {
    set unit $level
  } elseif {[regexp {^[A-Za-z]\w*(\[\d+\])*(/\w+)?$} $endpoint]} {
    set unit top
  } else {
    fail "cannot name the unit of endpoint $endpoint"
  }

  # Slowest cell: the largest delay from an input pin to the output pin of one cell on the data path. The
  # launching register is named as the startpoint, so it stands only where no other cell lies between.
  set points [get_property $end points]
  set slowest ""
  set worst_delay -1
  foreach previous [lrange $points 0 end-1] point [lrange $points 1 end] {
    set from [get_property $previous pin]
    set to [get_property $point pin]
    if {[get_property $from is_port] || [get_property $to is_port]} {
      continue
    }
    if {[get_property $to direction] ne "output" || [get_property $from instance] ne [get_property $to instance]} {
      continue
    }
    set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    if {$delay > $worst_delay} {
      set worst_delay $delay
      set slowest $to
    }
  }
  if {$slowest eq ""} {
    if {[get_property $start_pin is_port]} {
      fail "no cell on the path from $startpoint to $endpoint"
    }
    set slowest $start_pin
  }
  set instance [get_property $slowest instance]
  set master [get_property $instance ref_name]
  if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> cell vt]} {
    set flavor [dict get {R RVT L LVT SL SLVT} $vt]
  } elseif {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    set cell $master
    set flavor macro
  } else {
    fail "cannot tell the Vt flavor of $master ([get_full_name $instance])"
  }
  set load [get_property [get_property $slowest net] capacitance]

  set slack [expr {[get_property $end slack] * 1000.0}]
  lappend rows [list $corner $check [format %.2f $signoff_slack] [format %.2f $slack] $unit $startpoint $endpoint $cell \
    $flavor [format %.1f $load]]
}

# Table
set table [open $::env(PATHS_OUT) w]
puts $table [join {corner check slack_ps router_ps unit startpoint endpoint cell flavor load_ff} \t]
foreach row $rows {
  puts $table [join $row \t]
  puts [join $row "  "]
}
close $table

puts [format "run time: %.1f s (reading %.1f s)" [expr {([clock milliseconds] - $started) / 1000.0}] $loaded]
