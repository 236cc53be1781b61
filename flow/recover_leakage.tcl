# Leakage recovery on the routed block: LVT and SLVT cells back to RVT wherever timing allows
#
# The three flavours of a cell share footprint, pins and pin shapes (scripts/check_vt_twins.py), so a swap needs
# no new routing. Timing is read from a fresh extraction at the slow and fast corners in both modes, the limits
# being setup at SS and hold at FF, with the SDC's uncertainty and the guard bands below on top.

set out $::env(RECOVER_REPORT_DIR)
file mkdir $out
set setup_guard $::env(RECOVER_SETUP_GUARD)
set hold_guard $::env(RECOVER_HOLD_GUARD)
set latency_limit $::env(RECOVER_LATENCY_LIMIT)
set skew_limit $::env(RECOVER_SKEW_LIMIT)

# Libraries and layout
set libraries {}
foreach lib [concat $::env(RECOVER_LIBS_SLOW) $::env(RECOVER_LIBS_FAST) $::env(RECOVER_LIBS_TYPICAL)] {
  if {$lib ni $libraries} {
    lappend libraries $lib
    read_liberty $lib
  }
}
read_db $::env(RECOVER_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RECOVER_RC_RULES)
write_spef $out/routed.spef
read_spef -name routed $out/routed.spef

# Scenes
# Both modes at the slow and fast corners, and the functional mode at the typical corner for leakage.
set_mode func
define_scene func_slow -mode func -liberty $::env(RECOVER_LIBS_SLOW) -spef routed
define_scene func_fast -mode func -liberty $::env(RECOVER_LIBS_FAST) -spef routed
define_scene func_typical -mode func -liberty $::env(RECOVER_LIBS_TYPICAL) -spef routed
set ::clock_tree_built 1
read_sdc -mode func $::env(RECOVER_SDC_FUNC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(RECOVER_LIBS_SLOW) -spef routed
define_scene shift_fast -mode shift -liberty $::env(RECOVER_LIBS_FAST) -spef routed
read_sdc -mode shift $::env(RECOVER_SDC_SHIFT)
set setup_scenes {func_slow shift_slow}
set hold_scenes {func_fast shift_fast}

# Figures of the block
proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    return [dict get {R RVT L LVT SL SLVT} $suffix]
  }
  return ""
}

proc physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} $master
}

proc leakage {} {
  with_output_to_variable text {report_power -scene func_typical -digits 4}
  set cells 0.0
  set memories ""
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro)\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
      if {$group eq "Macro"} {
        set memories [expr {$watts * 1e6}]
      } else {
        set cells [expr {$cells + $watts * 1e6}]
      }
    }
  }
  if {$memories eq ""} {
    error "no memory row in the power report"
  }
  list $cells $memories
}

# Late clock arrival at the flop clock pins of each clock at the slow corner, in the manner of the clock check:
# {clock {latest earliest}}
proc clock_spread {} {
  set found {}
  foreach clock {clk_core clk_ctrl} {
    set latest -1e9
    set earliest 1e9
    set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $master]} {
        continue
      }
      set arrival [expr {[get_property $pin arrival_max_rise] - $rise}]
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
    }
    dict set found $clock [list $latest $earliest]
  }
  return $found
}

proc figures {} {
  upvar #0 setup_scenes setup_scenes hold_scenes hold_scenes block block
  set counts [dict create RVT 0 LVT 0 SLVT 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set vt [vt_of $master]
    if {$vt ne "" && ![physical $master]} {
      dict incr counts $vt
    }
  }
  set result [dict create counts $counts leakage [leakage] clocks [clock_spread]]
  foreach scene $setup_scenes {
    dict set result setup $scene [worst_slack -max -scene $scene]
  }
  foreach scene $hold_scenes {
    dict set result hold $scene [worst_slack -min -scene $scene]
  }
  return $result
}

proc print_figures {title figures} {
  set counts [dict get $figures counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  lassign [dict get $figures leakage] cells memories
  set lines [list "$title"]
  lappend lines [format "  TT leakage: %.2f uW standard cells, %.1f uW memories (estimate), %.1f uW in all" \
    $cells $memories [expr {$cells + $memories}]]
  lappend lines [format "  Vt mix of %d cells: RVT %d (%.1f %%), LVT %d (%.1f %%), SLVT %d (%.1f %%)" $total \
    [dict get $counts RVT] [expr {100.0 * [dict get $counts RVT] / $total}] \
    [dict get $counts LVT] [expr {100.0 * [dict get $counts LVT] / $total}] \
    [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $total}]]
  dict for {scene slack} [dict get $figures setup] {
    lappend lines [format "  setup %-11s %8.1f ps" $scene $slack]
  }
  dict for {scene slack} [dict get $figures hold] {
    lappend lines [format "  hold  %-11s %8.1f ps" $scene $slack]
  }
  dict for {clock spread} [dict get $figures clocks] {
    lassign $spread latest earliest
    lappend lines [format "  %s at SS: insertion %.1f to %.1f ps, skew %.1f ps" $clock $earliest $latest \
      [expr {$latest - $earliest}]]
  }
  utl::report [join $lines "\n"]
  return [join $lines "\n"]
}

# Timing limits of a swap
proc setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

proc hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

proc rvt_twin {master} {
  regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin
  return $twin
}

# Pins over their slew limit at SS, in both modes
proc slew_violators {} {
  set found {}
  foreach scene {func_slow shift_slow} {
    with_output_to_variable text {report_check_types -max_slew -violators -scene $scene}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
        dict set found $pin 1
      }
    }
  }
  return [dict keys $found]
}

set before [figures]
set slew_before [llength [slew_violators]]
set before_text [print_figures "Before recovery" $before]
# Where a scene starts below its guard band, its slack before recovery is the floor, so that recovery spends no setup
# or hold that the block does not have.
set setup_floor {}
dict for {scene slack} [dict get $before setup] {
  dict set setup_floor $scene [expr {min($slack, $setup_guard)}]
}
set hold_floor {}
dict for {scene slack} [dict get $before hold] {
  dict set hold_floor $scene [expr {min($slack, $hold_guard)}]
}

# Memory gates, and the buffers of their own that some stand on, keep the flavor that the clock plan gave them
set planned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    dict set planned [$gate getName] 1
    set branch [$block findInst "[$gate getName]_branch"]
    if {$branch ne "NULL"} {
      dict set planned [$branch getName] 1
    }
  }
}

# Cells on the clock network
# Every driver of a clock net is a tree buffer, an inverter or a clock gate. They are swapped by levels below.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# Logic cells, by slack
# Cells under dont_touch keep their flavour. A cell is swapped, most slack first, and kept in RVT if the paths through it still have the guard band at SS.
# The slower cell only adds delay to its own paths, so hold through it can only gain.
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $clock_cells $name] || [dict exists $planned $name] || [vt_of $master] ni {LVT SLVT} \
      || [physical $master] || [$inst isDoNotTouch]} {
    continue
  }
  if {[$db findMaster [rvt_twin $master]] eq "NULL"} {
    continue
  }
  set sta_inst [get_cells $name]
  lappend candidates [list [setup_slack $sta_inst] $name $master]
}
set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]

set swapped {}
set short_of_slack 0
set reverted 0
foreach entry $candidates {
  lassign $entry first name master
  set sta_inst [get_cells $name]
  if {[setup_slack $sta_inst] < $setup_guard} {
    incr short_of_slack
    continue
  }
  replace_cell $sta_inst [rvt_twin $master]
  if {[setup_slack $sta_inst] < $setup_guard} {
    replace_cell $sta_inst $master
    incr reverted
    continue
  }
  lappend swapped [list $name $master]
}
utl::report "Logic cells: [llength $candidates] low-Vt, [llength $swapped] swapped to RVT,\
  $short_of_slack kept for want of slack, $reverted kept after a trial swap"

# Whole-block check after the logic swaps
# The load that a swapped cell puts on its driver moves other paths a little. Cells on a path that lost its floor
# go back, last swapped first, then cells that load the path's nets, then registers on the clock leaf of its ends,
# then cells that drive the side inputs of the path's cells.
proc misses {} {
  upvar #0 setup_scenes setup_scenes hold_scenes hold_scenes setup_floor setup_floor hold_floor hold_floor
  set found {}
  foreach scene $setup_scenes {
    if {[worst_slack -max -scene $scene] < [dict get $setup_floor $scene]} {
      lappend found [list max $scene]
    }
  }
  foreach scene $hold_scenes {
    if {[worst_slack -min -scene $scene] < [dict get $hold_floor $scene]} {
      lappend found [list min $scene]
    }
  }
  return $found
}

set undone 0
for {set round 0} {[llength [set missed [misses]]] && $round < 200} {incr round} {
  lassign [lindex $missed 0] side scene
  # one path for each clock group, the worst first
  set path [lindex [find_timing_paths -path_delay $side -scene $scene -group_path_count 1 -sort_by_slack] 0]
  set on_path {}
  set beside_path {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    # a port on the path has no instance
    if {![catch {get_property $pin instance} instance] && $instance ne ""} {
      dict set on_path [get_full_name $instance] 1
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict set beside_path [get_full_name [get_property $load instance]] 1
      }
    }
  }
  # A swapped register changes the load of its clock leaf, and so the clock arrival of every register on that leaf
  set on_leaf {}
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[catch {get_property $end instance} instance] || $instance eq ""} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_clock"] {
      foreach net [get_nets -quiet -of_objects $clock_pin] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          dict set on_leaf [get_full_name [get_property $load instance]] 1
        }
      }
    }
  }
  # Cells that drive a side input of a cell on the path set its input slew
  set side_drivers {}
  foreach name [dict keys $on_path] {
    foreach input [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
      foreach net [get_nets -quiet -of_objects $input] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          dict set side_drivers [get_full_name [get_property $driver instance]] 1
        }
      }
    }
  }
  set moved 0
  foreach group [list $on_path $beside_path $on_leaf $side_drivers] {
    set kept {}
    foreach entry [lreverse $swapped] {
      lassign $entry name master
      if {!$moved && [dict exists $group $name]} {
        replace_cell [get_cells $name] $master
        incr undone
        set moved 1
      } else {
        lappend kept $entry
      }
    }
    set swapped [lreverse $kept]
  }
  # A path with no swapped cell on it or on its nets can still move by a fraction of a picosecond, through the
  # timer's incremental update of the nets around it. Up to 1 ps of that lowers the scene's floor; more stops the stage.
  if {!$moved} {
    set slack [worst_slack -$side -scene $scene]
    set floor_name [dict get {max setup_floor min hold_floor} $side]
    set floor [dict get [set $floor_name] $scene]
    report_checks -path_delay $side -scene $scene -group_path_count 1 -format full_clock_expanded
    if {$floor - $slack > 1.0} {
      utl::error FLW 951 "$side slack at $scene is [format %.2f $slack] ps, short of its floor of [format %.2f $floor] ps\
        on a path without swapped cells"
    }
    dict set $floor_name $scene $slack
    utl::warn FLW 954 "$side floor at $scene lowered from [format %.2f $floor] to [format %.2f $slack] ps\
      on a path without swapped cells"
  }
}
if {[llength [misses]]} {
  utl::error FLW 952 "timing still short of the guard bands after 200 cells were put back"
}
utl::report "Logic cells put back after the whole-block check: $undone"

# Slew limits
# An RVT cell drives a slower edge, so a swapped cell that drives a pin over its slew limit goes back to its flavour.
set slew_undone 0
for {set round 0} {$round < 50} {incr round} {
  set drivers {}
  foreach name [slew_violators] {
    foreach net [get_nets -quiet -of_objects [get_pins -quiet $name]] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_property $driver instance]] 1
      }
    }
  }
  set kept {}
  set moved 0
  foreach entry $swapped {
    lassign $entry name master
    if {[dict exists $drivers $name]} {
      replace_cell [get_cells $name] $master
      incr slew_undone
      incr moved
    } else {
      lappend kept $entry
    }
  }
  set swapped $kept
  if {!$moved} {
    break
  }
}
if {[llength [slew_violators]] > $slew_before} {
  utl::error FLW 955 "[llength [slew_violators]] pins over their slew limit after the logic swaps, $slew_before before"
}
utl::report "Logic cells put back for slew: $slew_undone"

# Clock cells, by levels
# The cells of one clock at one height above the flops are swapped together, so that the branches stay balanced.
# A level is kept only if insertion and skew stay within their limits and timing keeps its guard bands.
proc height {inst memo} {
  upvar $memo heights
  set name [$inst getName]
  if {[info exists heights($name)]} {
    return $heights($name)
  }
  set heights($name) 1
  set top 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set load [$sink getInst]
      if {$load ne $inst && [$sink isInputSignal] && [dict exists $::clock_cells [$load getName]]} {
        set top [expr {max($top, [height $load heights] + 1)}]
      }
    }
  }
  set heights($name) $top
  return $top
}

proc clock_of {inst} {
  set pin [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
  lsort [lmap clock [get_property $pin clocks] {get_name $clock}]
}

set levels {}
foreach name [lsort [dict keys $clock_cells]] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[vt_of $master] ni {LVT SLVT} || [$db findMaster [rvt_twin $master]] eq "NULL" || [$inst isDoNotTouch]
      || [dict exists $planned $name]} {
    continue
  }
  dict lappend levels [list [clock_of $inst] [height $inst heights]] [list $name $master]
}

set clock_swapped 0
set clock_lines {}
foreach key [lsort [dict keys $levels]] {
  lassign $key clocks level
  set cells [dict get $levels $key]
  foreach entry $cells {
    lassign $entry name master
    replace_cell [get_cells $name] [rvt_twin $master]
  }
  set reason ""
  dict for {clock spread} [clock_spread] {
    lassign $spread latest earliest
    if {$latest > $latency_limit} {
      append reason [format " %s insertion %.1f ps" $clock $latest]
    }
    if {$latest - $earliest > $skew_limit} {
      append reason [format " %s skew %.1f ps" $clock [expr {$latest - $earliest}]]
    }
  }
  if {[llength [slew_violators]] > $slew_before} {
    append reason " slew limits"
  }
  foreach miss [misses] {
    lassign $miss side scene
    append reason [format " %s slack %.1f ps at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
      [worst_slack -$side -scene $scene] $scene]
  }
  if {$reason eq ""} {
    incr clock_swapped [llength $cells]
    lappend clock_lines "  $clocks level $level: [llength $cells] cells swapped"
  } else {
    foreach entry $cells {
      lassign $entry name master
      replace_cell [get_cells $name] $master
    }
    lappend clock_lines "  $clocks level $level: [llength $cells] cells kept, for$reason"
  }
}
utl::report "Clock cells:\n[join $clock_lines \n]"

# Figures after recovery, from a fresh extraction
# The swaps leave the wires alone, so the parasitics are read again only to time the block as it now stands.
extract_parasitics -ext_model_file $::env(RECOVER_RC_RULES)
write_spef $out/recovered.spef
read_spef -name routed $out/recovered.spef
set after [figures]
set after_text [print_figures "After recovery" $after]
if {[llength [misses]]} {
  utl::error FLW 953 "timing short of the guard bands after the new extraction"
}
if {[llength [slew_violators]] > $slew_before} {
  utl::error FLW 956 "pins over their slew limit after the new extraction: [llength [slew_violators]], $slew_before before"
}

set report [open $out/recovery.txt w]
puts $report "Guard bands: setup $setup_guard ps at SS, hold $hold_guard ps at FF (or the slack before, if lower)"
puts $report "Clock limits: insertion $latency_limit ps, skew $skew_limit ps at SS"
puts $report "Logic cells: [llength $candidates] low-Vt, [expr {[llength $swapped]}] swapped to RVT,\
  $short_of_slack kept for want of slack, $reverted kept after a trial swap, $undone put back for timing,\
  $slew_undone for slew"
puts $report "Clock cells: $clock_swapped swapped"
puts $report [join $clock_lines "\n"]
puts $report $before_text
puts $report $after_text
close $report

set list [open $out/swapped.txt w]
foreach entry $swapped {
  puts $list [join $entry "\t"]
}
close $list

write_db $::env(RECOVER_DB_OUT)
