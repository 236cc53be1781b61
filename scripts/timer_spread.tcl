# Every endpoint's setup slack at SS and hold slack at FF in the router's timer, set up as leakage recovery does

set started [clock milliseconds]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Settings
foreach name {SPREAD_LAYOUT SPREAD_LIBS_SLOW SPREAD_LIBS_FAST SPREAD_LIBS_TYPICAL SPREAD_RC_RULES SPREAD_SDC_FUNC
  SPREAD_SDC_SHIFT SPREAD_OUT CORE_PERIOD_PS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "missing input: $name is not set"
  }
}
set layout $::env(SPREAD_LAYOUT)
set lefs {}
if {[file extension $layout] eq ".def"} {
  if {![info exists ::env(SPREAD_LEFS)] || [llength $::env(SPREAD_LEFS)] == 0} {
    fail "missing input: $layout is a DEF, and SPREAD_LEFS gives no LEF files"
  }
  set lefs $::env(SPREAD_LEFS)
}
foreach file [concat $::env(SPREAD_LIBS_SLOW) $::env(SPREAD_LIBS_FAST) $::env(SPREAD_LIBS_TYPICAL) $lefs \
  [list $layout $::env(SPREAD_RC_RULES) $::env(SPREAD_SDC_FUNC) $::env(SPREAD_SDC_SHIFT)]] {
  if {![file isfile $file]} {
    fail "missing input: $file"
  }
}
set out $::env(SPREAD_OUT)
file mkdir [file dirname $out]

# Libraries and layout
# From here to the second read_sdc the steps are those of flow/recover_leakage.tcl, in its order, because the
# timer's figures depend on it (each library's delays, the scenes present when the SDC picks its reference pins).
# A change there must be made here too.
set libraries {}
foreach lib [concat $::env(SPREAD_LIBS_SLOW) $::env(SPREAD_LIBS_FAST) $::env(SPREAD_LIBS_TYPICAL)] {
  if {$lib ni $libraries} {
    lappend libraries $lib
    read_liberty $lib
  }
}
foreach lef $lefs {
  read_lef $lef
}
if {$lefs eq ""} {
  read_db $layout
} else {
  read_def $layout
}

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPREAD_RC_RULES)
write_spef $out.spef
read_spef -name routed $out.spef

# Scenes
set_mode func
define_scene func_slow -mode func -liberty $::env(SPREAD_LIBS_SLOW) -spef routed
define_scene func_fast -mode func -liberty $::env(SPREAD_LIBS_FAST) -spef routed
define_scene func_typical -mode func -liberty $::env(SPREAD_LIBS_TYPICAL) -spef routed
set ::clock_tree_built 1
read_sdc -mode func $::env(SPREAD_SDC_FUNC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SPREAD_LIBS_SLOW) -spef routed
define_scene shift_fast -mode shift -liberty $::env(SPREAD_LIBS_FAST) -spef routed
read_sdc -mode shift $::env(SPREAD_SDC_SHIFT)
file delete $out.spef

# Extra timer settings, none in recovery's own runs
if {[info exists ::env(SPREAD_ROUTER_TCL)] && [string trim $::env(SPREAD_ROUTER_TCL)] ne ""} {
  puts "timer settings: $::env(SPREAD_ROUTER_TCL)"
  eval $::env(SPREAD_ROUTER_TCL)
}
set loaded [expr {([clock milliseconds] - $started) / 1000.0}]

# Endpoint kinds
proc kind_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set instance [get_property $pin instance]
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    return memory
  }
  if {[get_property $instance is_clock_gate]} {
    return clock_gate
  }
  if {[get_property $instance is_sequential]} {
    return flop
  }
  return other
}

# Endpoints
# One path to each endpoint in every path group; an endpoint that several groups reach keeps its worst slack.
# The path limit is far above the block's endpoint count, and reaching it stops the script.
set path_limit 1000000
set rows {}
foreach {mode check scene side} {
  func setup func_slow max
  func hold func_fast min
  shift setup shift_slow max
  shift hold shift_fast min
} {
  set paths [find_timing_paths -path_delay $side -scene $scene -group_path_count $path_limit \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] >= $path_limit} {
    fail "$scene $check: $path_limit paths or more, some endpoints may be missing"
  }
  set worst {}
  foreach path $paths {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "$scene $check: no slack at $name"
    }
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack [kind_of $end] [get_full_name [get_property $path startpoint]]]
    }
  }
  if {[dict size $worst] == 0} {
    fail "$scene $check: no constrained endpoint"
  }

  # The lowest endpoint slack must be the scene's worst slack, as recovery reads it
  set lowest [tcl::mathfunc::min {*}[lmap entry [dict values $worst] {lindex $entry 0}]]
  set scene_worst [worst_slack -$side -scene $scene]
  if {abs($lowest - $scene_worst) > 0.01} {
    fail "$scene $check: lowest endpoint slack $lowest ps, worst slack of the scene $scene_worst ps"
  }
  puts [format "%-11s %-5s %6d endpoints from %6d paths, worst %8.2f ps" $scene $check [dict size $worst] \
    [llength $paths] $scene_worst]
  dict for {name entry} $worst {
    lassign $entry slack kind startpoint
    lappend rows [list $mode $check $scene $name $kind [format %.3f $slack] $startpoint]
  }
}

# Table
set table [open $out w]
puts $table [join {mode check scene endpoint kind slack_ps startpoint} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table

puts [format "run time: %.1f s (reading, extraction and constraints %.1f s)" \
  [expr {([clock milliseconds] - $started) / 1000.0}] $loaded]
