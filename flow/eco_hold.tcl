# Repair after the ECO's route, on its extracted wires
#
# A net that gained or lost a pin is routed anew, and its new route is not the old one. A shorter route takes
# hold from the old paths through it, such as the count copies of the control side: each endpoint of such a
# path under the margin gets delay buffers of its own at its pin. A longer one, or the new load, takes setup:
# where a path through such a net misses the setup margin, the net's other loads go behind a new buffer, so
# that its driver sees less load. Every old cell stays where it is.

set margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set prefix eco1_
define_corners slow fast
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib $::env(ECO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
write_spef $::env(ECO_OUT_DIR)/hold_routed.spef
read_spef $::env(ECO_OUT_DIR)/hold_routed.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(ECO_RC_TCL)

# Endpoints under the margin on paths through the rerouted nets
set file [open $::env(ECO_NETS)]
set routed [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set ends {}
foreach name $routed {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay min -through $driver -group_path_count 50 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      if {[get_property $path slack] < $margin && [string match */* $end] && $end ni $ends} {
        lappend ends $end
      }
    }
  }
}
utl::report "Hold endpoints under $margin ps: [llength $ends]"

proc hold_slack_at {pin} {
  get_property [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0] slack
}

# Delay buffers
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set fillers {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
set added {}
set index 0
set report [open $::env(ECO_OUT_DIR)/hold_buffers.tsv w]
puts $report "endpoint\tslack_ps\tbuffers"

# The slacks are all read before the first buffer goes in, on the extracted wires. A BUFx2 adds about 8 ps at
# the fast corner with its short net, so each endpoint gets enough of them for the margin, four at most.
set needs {}
foreach end $ends {
  set slack [hold_slack_at [get_pins $end]]
  lappend needs [list $end $slack [expr {min(4, int(ceil(($margin - $slack) / 8.0)))}]]
}
foreach need $needs {
  lassign $need end slack count
  set end_pin [get_pins $end]
  set cell [$block findInst [get_full_name [get_cells -of_objects $end_pin]]]
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set step 0} {$step < $count} {incr step} {
    incr index
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $end_pin \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name ${prefix}hold$index -net_name ${prefix}hold${index}_net
  }
  puts $report [format "%s\t%.1f\t%d" $end $slack $count]
  utl::report "Hold at $end: [format %.1f $slack] ps, $count buffers"
}
close $report

# Setup: the other loads of a rerouted net on a late path go behind a buffer
set isolated 0
foreach name $routed {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set paths [find_timing_paths -path_delay max -through $driver -group_path_count 1]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $setup_margin} {
    continue
  }
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend loads [list [get_property $load slack_max] $load]
  }
  # Only loads with room to spare move, so that no late load gets the buffer's delay
  set path_slack [get_property [lindex $paths 0] slack]
  set others {}
  foreach entry $loads {
    lassign $entry slack load
    if {$slack >= $path_slack + 2 * $setup_margin} {
      lappend others $load
    }
  }
  if {[llength $others] < 2} {
    continue
  }
  set first [get_cells -of_objects [lindex $others 0]]
  set box [[$block findInst [get_full_name $first]] getBBox]
  incr isolated
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $others \
    -location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]] \
    -buffer_name ${prefix}split$isolated -net_name ${prefix}split${isolated}_net
  utl::report "Setup through $name: [format %.1f [get_property [lindex $paths 0] slack]] ps, [llength $others] loads moved behind a buffer"
}

foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]]} {
    lappend added $inst
  }
}
utl::report "Hold buffers added: [llength $added]"

# Room for the buffers: the fillers near each give way, and the gaps are filled again
if {[llength $added]} {
  foreach filler $fillers {
    set box [$filler getBBox]
    foreach inst $added {
      set place [$inst getBBox]
      if {abs([$box xMin] - [$place xMin]) < 3000 && abs([$box yMin] - [$place yMin]) < 600} {
        odb::dbInst_destroy $filler
        break
      }
    }
  }
  foreach inst $added {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  filler_placement -prefix ${prefix}hold_fill_ $::env(ECO_FILL_CELLS)
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  } else {
    $inst setPlacementStatus PLACED
  }
}

# Nets to route: the new ones and those whose pins changed, without their wires
set file [open $::env(ECO_HOLD_NETS) w]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $file [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
close $file
write_def $::env(ECO_DEF_OUT)
