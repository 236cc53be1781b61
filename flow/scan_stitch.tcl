# Scan chains by clock branch and location, after the first global placement and the spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp_spares.odb 2_floorplan.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 7
set leaf_size 24
set branch_size 12

# Net tracing
# Both follow a net back to its driver through buffers, inverters and clock gates.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return ""
}
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind ne "inst"} {
      return [list $kind $object]
    }
    set master [[$object getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$object findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$object findITerm A] getNet]
    } else {
      return [list inst $object]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
set domain_flops [dict create clk_core {} clk_ctrl {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [source_of [$inst findITerm CLK]] kind clock
  if {$kind ne "port" || ![dict exists $domain_flops $clock]} {
    utl::error FLW 921 "[$inst getName] is not clocked from clk_core or clk_ctrl"
  }
  dict lappend domain_flops $clock $inst
}

# Clock branch of a flop: the last clock gate on its clock path, or the port for a flop on the free tree
proc branch_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      return "free $object"
    }
    if {$kind ne "inst"} {
      break
    }
    set master [[$object getMaster] getName]
    if {[string match ICG* $master]} {
      return [$object getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$object findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 925 "no clock branch found for [[$iterm getInst] getName]"
}

# Chain order
# A hop between two clock branches shares little of the clock path, so its skew at the fast corner costs a hold
# buffer or two, where a hop inside a branch costs almost none (run baseline-800). The flops are therefore
# taken branch by branch, branches from west to east by their centre, and inside a branch in bands 8 um wide,
# down one band and up the next. That order is then cut into chains of equal count.
set band_width [expr {8 * [$block getDbUnitsPerMicron]}]
proc order_branch {flops} {
  global band_width
  set bands [dict create]
  foreach inst $flops {
    lassign [centre $inst] x y
    dict lappend bands [expr {$x / $band_width}] [list $inst $x $y]
  }
  set order {}
  set down 1
  foreach band [lsort -integer [dict keys $bands]] {
    set entries [lsort -integer -index 2 [dict get $bands $band]]
    if {$down} {
      set entries [lreverse $entries]
    }
    lappend order {*}[lmap entry $entries {lindex $entry 0}]
    set down [expr {!$down}]
  }
  return $order
}
proc order_domain {flops} {
  set branches [dict create]
  foreach inst $flops {
    dict lappend branches [branch_of [$inst findITerm CLK]] $inst
  }
  set by_centre {}
  dict for {branch members} $branches {
    set x 0
    foreach inst $members {
      incr x [lindex [centre $inst] 0]
    }
    lappend by_centre [list $branch [expr {$x / [llength $members]}]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -index 0 $by_centre]] {
    lappend order {*}[order_branch [dict get $branches [lindex $entry 0]]]
  }
  utl::report "[dict size $branches] clock branches in a domain of [llength $flops] flops"
  return $order
}
set chains [list [order_domain [dict get $domain_flops clk_ctrl]]]
set core_order [order_domain [dict get $domain_flops clk_core]]
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}

# Hops between branches, for the record
set crossings 0
foreach chain $chains {
  set previous ""
  foreach inst $chain {
    set branch [branch_of [$inst findITerm CLK]]
    if {$previous ne "" && $branch ne $previous} {
      incr crossings
    }
    set previous $branch
  }
}
utl::report "Hops between clock branches: $crossings"

# Reset synchronizers
# A first stage is scanned straight into its second stage, so that no chain ends on it and its output
# reaches no other register.
set first_stages {}
foreach inst [concat {*}$chains] {
  lassign [source_of [$inst findITerm D]] kind port
  if {$kind eq "port" && $port in {rst_core_n rst_ctrl_n}} {
    lappend first_stages $inst
  }
}
set moved 0
foreach second [concat {*}$chains] {
  lassign [source_of [$second findITerm D]] kind first
  if {$kind ne "inst" || $first ni $first_stages} {
    continue
  }
  set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $first}]
  set chains [lmap chain $chains {
    set at [lsearch -exact $chain $second]
    if {$at >= 0} {
      set chain [linsert $chain $at $first]
    }
    set chain
  }]
  incr moved
}
if {$moved != [llength $first_stages]} {
  utl::error FLW 922 "[llength $first_stages] synchronizer first stages, of which $moved have a second stage"
}

# Stitching
# SDFH has QN only, so every chain inverts at each flop. The last flop reaches scan_out through a new buffer
# in place of the RTL's tie-off.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# A tied-off output is driven by a tie cell, directly or through buffers
proc tied_off {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind ne "inst"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
# A net left with its driver alone goes, with the tie cell or buffer that drives it
proc drop_unused {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    set next "NULL"
    if {[string match BUF* $master]} {
      set next [[$driver findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  set out_net [$scan_out getNet]
  if {![tied_off $out_net]} {
    utl::error FLW 924 "scan_out\[$index\] is not tied off"
  }
  # Placement may have joined the tied-off outputs on one net, so the port leaves it for a net of its own
  $scan_out disconnect
  drop_unused $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  $scan_out connect $port_net
  [$buffer findITerm Y] connect $port_net
  [$buffer findITerm A] connect $net
  lassign [centre [lindex $chain end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  utl::report "Chain $index: [llength $chain] flops"
  incr index
}
utl::report "Synchronizer first stages scanned into their second stage: $moved"

# Scan enable tree
# Leaves take runs of consecutive flops along the chains, branches take runs of leaves, and the port
# drives the branches. The buffers are kept as built, so that later repair leaves the tree in place.
set scan_enable [[$block findBTerm scan_en] getNet]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set branch_master [$db findMaster BUFx8_ASAP7_75t_R]
proc drive {loads master name} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
    lassign [centre [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $loads]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set flop_enables [lmap inst [concat {*}$chains] {$inst findITerm SE}]
set leaves {}
for {set first 0} {$first < [llength $flop_enables]} {incr first $leaf_size} {
  set loads [lrange $flop_enables $first [expr {$first + $leaf_size - 1}]]
  lappend leaves [drive $loads $leaf_master "scan_enable_leaf_[llength $leaves]"]
}

# Clock gates join the nearest leaf
foreach iterm [$scan_enable getITerms] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lassign [centre [$iterm getInst]] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [centre $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect [[$best findITerm Y] getNet]
}

set branches {}
for {set first 0} {$first < [llength $leaves]} {incr first $branch_size} {
  set loads [lmap leaf [lrange $leaves $first [expr {$first + $branch_size - 1}]] {$leaf findITerm A}]
  set branch [drive $loads $branch_master "scan_enable_branch_[llength $branches]"]
  [$branch findITerm A] connect $scan_enable
  lappend branches $branch
}
foreach buffer [concat $leaves $branches] {
  $buffer setDoNotTouch 1
}
utl::report "Scan enable tree: [llength $leaves] leaves, [llength $branches] branches"

# Every scan flop and clock gate is reached
set open 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    lassign [source_of [$inst findITerm SE]] kind port
    if {$kind ne "port" || $port ne "scan_en"} {
      incr open
    }
  }
  if {[string match SDFH* $master] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  utl::error FLW 923 "$open scan or enable pins are not stitched"
}

# Spare map: the spare plan with each spare flop's chain and place in it (1 next to scan_in), for the next ECO
set place_in_chain [dict create]
set index 0
foreach chain $chains {
  set position 0
  foreach inst $chain {
    dict set place_in_chain [$inst getName] "$index:[incr position]"
  }
  incr index
}
set plan [open $::env(SPARE_PLAN)]
set map [open $::env(SPARE_MAP) w]
puts $map "# Spare map of [$block getName], written by flow/scan_stitch.tcl from the plan of flow/spares.tcl. Tab-separated."
puts $map "# cluster: id, region, centre x and y, box x0 y0 x1 y1 (um)"
puts $map "# spare: instance, cluster, region, kind, master, x and y (um), orientation, clock, chain:place, tied pins"
set spare_flops 0
foreach line [split [read $plan] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    cluster {
      puts $map $line
    }
    spare {
      set name [lindex $fields 1]
      set chain_place -
      if {[lindex $fields 4] eq "flop"} {
        if {![dict exists $place_in_chain $name]} {
          utl::error FLW 926 "Spare flop $name is on no chain"
        }
        set chain_place [dict get $place_in_chain $name]
        incr spare_flops
      }
      puts $map [join [linsert $fields 10 $chain_place] \t]
    }
  }
}
close $plan
close $map
utl::report "Spare flops on the chains: $spare_flops"

# The enable tree's buffers are new cells, so their supply pins join the grid's nets here
global_connect

write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
