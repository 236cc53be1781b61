# Ten worst setup (SS) or hold (FF) endpoints of a routed block at one corner, for the run records

set started [clock milliseconds]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Settings
foreach name {PATHS_ODB PATHS_SPEF PATHS_SDC PATHS_LIBS PATHS_CORNER PATHS_OUT} {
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
foreach file [concat $::env(PATHS_LIBS) $lefs [list $layout $::env(PATHS_SPEF) $::env(PATHS_SDC)]] {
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
# Ten paths per group are enough, because an endpoint among the ten worst of the block is also among the ten worst
# of its group.
set ends {}
set seen {}
foreach end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_property $end endpoint]
  if {[dict exists $seen $endpoint]} {
    continue
  }
  dict set seen $endpoint 1
  lappend ends $end
}
if {[llength $ends] < 10} {
  fail "$corner $check: [llength $ends] constrained endpoints found, 10 needed"
}
set ends [lrange $ends 0 9]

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
foreach end $ends {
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
  lappend rows [list $corner $check [format %.2f $slack] $unit $startpoint $endpoint $cell $flavor [format %.1f $load]]
}

# Table
set table [open $::env(PATHS_OUT) w]
puts $table [join {corner check slack_ps unit startpoint endpoint cell flavor load_ff} \t]
foreach row $rows {
  puts $table [join $row \t]
  puts [join $row "  "]
}
close $table

puts [format "worst %s slack at %s: %.3f ps" $check $corner [expr {[worst_slack -$side] * 1000.0}]]
puts [format "run time: %.1f s (reading %.1f s)" [expr {([clock milliseconds] - $started) / 1000.0}] $loaded]
