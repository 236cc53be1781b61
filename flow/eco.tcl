# Functional ECO on the routed block, with every old cell kept where it is

set out $::env(ECO_OUT_DIR)
file mkdir $out
set prefix eco1_
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Libraries and layout
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(ECO_RC_TCL)

# Start state
# Each net's pins are kept, so that the nets whose pins change can be listed for routing.
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [pin_list $net]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_point {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 960 "net [$net getName] has no driver"
}

# New cells are RVT, and plain flops become their scan twins
proc eco_master {name} {
  global db
  regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} name
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_R$} $name -> drive]} {
    set name SDFHx${drive}_ASAP7_75t_R
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 961 "no master $name"
  }
  return $master
}

set new_insts {}
set branch_insts {}
proc new_inst {master name} {
  global block new_insts
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 962 "instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  return $inst
}

proc new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# A new load on an old net hangs on a buffer beside the old driver, so the old net gains one short pin.
set branches [dict create]
proc branch_of {old_name} {
  global block branches prefix db branch_insts
  if {[dict exists $branches $old_name]} {
    return [dict get $branches $old_name]
  }
  set old [$block findNet $old_name]
  if {$old eq "NULL"} {
    utl::error FLW 963 "old net $old_name not found"
  }
  set index [expr {[dict size $branches] + 1}]
  set buffer [new_inst [$db findMaster BUFx2_ASAP7_75t_R] ${prefix}branch$index]
  lappend branch_insts $buffer
  set net [new_net ${prefix}branch${index}_net]
  [$buffer findITerm A] connect $old
  [$buffer findITerm Y] connect $net
  dict set branches $old_name $net
  return $net
}

proc connect_pin {inst pin kind name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 964 "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  switch $kind {
    new {$iterm connect [new_net $name]}
    old {$iterm connect [branch_of $name]}
    default {utl::error FLW 965 "pin kind $kind of [$inst getName]/$pin"}
  }
}

# Patch
set changed {}
set added {}
set lost_loads {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line keyword name a b c
  switch $keyword {
    changed {lappend changed $name}
    added {lappend added $name}
    cell {new_inst [eco_master $a] $name}
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 966 "patch names $name, which is not in the block"
      }
      if {$name in $changed && $a eq "D"} {
        lappend lost_loads [[[$inst findITerm D] getNet] getName]
      }
      connect_pin $inst $a $b $c
    }
    default {utl::error FLW 967 "patch line not understood: $line"}
  }
}
close $file
utl::report "Patch: [llength $changed] changed registers, [llength $added] new, [llength $new_insts] new cells"

# Placement targets
# Branch buffers sit at their old driver, and every other new cell beside what it reads: at the mean of the
# drivers of its inputs, which settles in a few rounds. A new register sits at the mean of its D driver and
# its loads.
set target [dict create]
foreach inst $new_insts {
  dict set target [$inst getName] {}
}
foreach buffer $branch_insts {
  dict set target [$buffer getName] [driver_point [[$buffer findITerm A] getNet]]
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    if {$inst in $branch_insts} {
      continue
    }
    set xs 0
    set ys 0
    set count 0
    set register [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || (!$register && [$iterm isOutputSignal])} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || (!$register && ![$other isOutputSignal])} {
          continue
        }
        set name [$other_inst getName]
        if {[dict exists $target $name]} {
          set point [dict get $target $name]
          if {$point eq ""} {
            continue
          }
        } else {
          set point [centre $other_inst]
        }
        incr xs [lindex $point 0]
        incr ys [lindex $point 1]
        incr count
      }
    }
    if {$count} {
      dict set target [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}

set report [open $out/targets.tsv w]
dict for {name point} $target {
  puts $report "$name\t[join $point \t]"
}
close $report

# New registers: clock, scan enable and chain
# A new flop takes the clock leaf, the scan enable and the chain of the nearest flop on the free tree of its
# clock whose scan input is a hop of its own, and is stitched in ahead of it: it takes over that hop and drives
# the flop's scan input. No functional net gains or loses a load that way. Synchronizer stages are never split.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1} {
        return [list [[lindex $bterms 0] getName] $gated]
      }
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set chain_edits {}
foreach name $added {
  set flop [$block findInst $name]
  set point [dict get $target $name]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]
        || [string match *reset_sync* [$inst getName]]} {
      continue
    }
    lassign [clock_source [$inst findITerm CLK]] clock gated
    if {$clock ne "clk_core" || $gated} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    # Only a scan hop of its own (driver and this SI alone) is taken over, since a functional net that also
    # carries the chain would be rerouted under its timing-critical loads.
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL" || [llength [$scan_net getBTerms]] || [llength [$scan_net getITerms]] != 2} {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    utl::error FLW 968 "no neighbour flop for $name"
  }
  [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$flop findITerm SE] connect [branch_of [[[$best findITerm SE] getNet] getName]]
  set scan_input [$best findITerm SI]
  set scan_net [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $scan_net
  $scan_input connect [[$flop findITerm QN] getNet]
  lappend chain_edits "$name before [$best getName], clock leaf [[[$best findITerm CLK] getNet] getName]"
  utl::report "Chain: $name before [$best getName]"
}
foreach buffer $branch_insts {
  if {![dict exists $target [$buffer getName]] || [dict get $target [$buffer getName]] eq ""} {
    dict set target [$buffer getName] [driver_point [[$buffer findITerm A] getNet]]
  }
}

# Dead gates
# Cells of the old cones that now drive nothing go, and so do their nets.
set removed [dict create]
while {[llength $lost_loads]} {
  set lost_loads [lassign $lost_loads name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  set driver [net_driver $net]
  if {$loaded || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [regexp {^(ICG|TIE)} [$master getName]] || $inst in $new_insts} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
      lappend lost_loads [$input_net getName]
    }
  }
  dict set removed [$inst getName] [$master getName]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::report "Dead gates removed: [dict size $removed]"

# Placement
# Old cells are locked, the fillers around each target give way, and the legalizer moves only the new cells.
set fillers_by_row [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} {
    lassign [centre $inst] x y
    dict lappend fillers_by_row [lindex [$inst getLocation] 1] [list $x [$inst getName]]
  }
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
set fillers_removed [dict create]
proc clear_fillers {x y} {
  global fillers_by_row fillers_removed block
  set row_height 270
  set reach 3000
  foreach row_y [dict keys $fillers_by_row] {
    if {abs($row_y + $row_height / 2 - $y) > 2 * $row_height} {
      continue
    }
    foreach entry [dict get $fillers_by_row $row_y] {
      lassign $entry filler_x filler_name
      if {abs($filler_x - $x) <= $reach && ![dict exists $fillers_removed $filler_name]} {
        set filler [$block findInst $filler_name]
        dict set fillers_removed $filler_name [[$filler getMaster] getName]
        odb::dbInst_destroy $filler
      }
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $target [$inst getName]] x y
  clear_fillers $x $y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
utl::report "Fillers taken out: [dict size $fillers_removed]"

# Timing repair
# Old cells and nets are held, so repair can only size or add new cells: setup to the margin on every
# path through new logic, hold to the flow's margin. Sizing keeps the new cells RVT.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_pins [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement

proc new_logic_slack {label} {
  global new_insts block
  set result {}
  foreach kind {max min} {
    set worst ""
    set worst_pin ""
    foreach inst [$block getInsts] {
      if {![string match ${::prefix}* [$inst getName]] && [$inst getName] ni $::added} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
          continue
        }
        set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack ne "" && [string is double $slack] && ($worst eq "" || $slack < $worst)} {
          set worst $slack
          set worst_pin $pin
        }
      }
    }
    utl::report "$label: worst [expr {$kind eq "max" ? "setup" : "hold"}] slack through new cells $worst"
    if {$worst_pin ne ""} {
      report_checks -path_delay $kind -through $worst_pin -fields {fanout cap slew}
    }
    lappend result $worst
  }
  return $result
}
lassign [new_logic_slack "Before repair"] setup_slack hold_slack
set_opt_config -keep_sizing_vt 1
repair_design
if {$setup_slack < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_gate_cloning \
    -skip_pin_swap -skip_remap -skip_buffer_removal -skip_size_down -skip_last_gasp -max_passes 20
}
if {$hold_slack < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again -max_buffer_percent 1
}
detailed_placement
new_logic_slack "After repair"

filler_placement -prefix ${prefix}fill_ $::env(ECO_FILL_CELLS)

# Old cells must stand exactly as they did
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location orient status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      utl::error FLW 969 "old cell $name changed: [[$inst getMaster] getName] [$inst getLocation], was $master $location"
    }
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Supplies of the new cells and fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 974 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# Cells added and removed
set report [open $out/cells.tsv w]
puts $report "change\tcell\tmaster"
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match ${prefix}fill_* [$inst getName]]} {
    puts $report "added\t[$inst getName]\t[[$inst getMaster] getName]"
  }
}
dict for {name master} $removed {
  puts $report "removed\t$name\t$master"
}
close $report
set report [open $out/fillers.tsv w]
puts $report "change\tcell\tmaster"
dict for {name master} $fillers_removed {
  puts $report "removed\t$name\t$master"
}
foreach inst [$block getInsts] {
  if {[string match ${prefix}fill_* [$inst getName]]} {
    puts $report "added\t[$inst getName]\t[[$inst getMaster] getName]"
  }
}
close $report

# Scan chains, traced from each scan output back to its scan input
set report [open $out/chains.txt w]
set chain 0
while {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set flops 0
  set inverters 0
  for {set step 0} {$step < 100000} {incr step} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      utl::error FLW 970 "chain $chain stops at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 971 "chain $chain reaches $master [$inst getName]"
    }
  }
  set polarity [expr {($flops + $inverters) % 2 ? "inverting" : "non-inverting"}]
  puts $report "Chain $chain: $flops flops, $polarity"
  utl::report "Chain $chain: $flops flops, $polarity"
  incr chain
}
foreach edit $chain_edits {
  puts $report "# $edit"
}
close $report

# Nets to route
# A net is rerouted when its pins changed; its old wires go. Nets that went with the dead gates are listed apart.
set routed [open $out/routed_nets.txt w]
set gone [open $out/removed_nets.txt w]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pin_list $net]} {
    puts $routed $name
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
foreach name [dict keys $start_pins] {
  if {[$block findNet $name] eq "NULL"} {
    puts $gone $name
  }
}
close $routed
close $gone
utl::report "Nets to route: $rerouted"

write_db $out/eco_placed.odb
write_def $out/eco_placed.def
