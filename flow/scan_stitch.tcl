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

# Spare flops of clk_core, named by the spare plan
set core_spares {}
set plan [open $::env(SPARE_PLAN)]
foreach line [split [read $plan] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "spare" || [lindex $fields 4] ne "flop" || [lindex $fields 9] ne "clk_core"} {
    continue
  }
  set inst [$block findInst [lindex $fields 1]]
  if {$inst eq "NULL" || $inst ni [dict get $domain_flops clk_core]} {
    utl::error FLW 927 "Spare flop [lindex $fields 1] of the plan is not a clk_core scan flop of the design"
  }
  lappend core_spares $inst
}
close $plan
set core_flops [lmap inst [dict get $domain_flops clk_core] {
  if {$inst in $core_spares} {
    continue
  }
  set inst
}]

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
  global branch_by_inst
  set branches [dict create]
  foreach inst $flops {
    set branch [branch_of [$inst findITerm CLK]]
    dict set branch_by_inst $inst $branch
    dict lappend branches $branch $inst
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
set branch_by_inst [dict create]
set ctrl_order [order_domain [dict get $domain_flops clk_ctrl]]
set core_order [order_domain $core_flops]

# Reset synchronizers
# A first stage is scanned straight into its second stage, so that no chain ends on it and its output
# reaches no other register. This is done on the functional order, ahead of the spares and the cut.
set orders [list $ctrl_order $core_order]
set first_stages {}
foreach inst [concat {*}$orders] {
  lassign [source_of [$inst findITerm D]] kind port
  if {$kind eq "port" && $port in {rst_core_n rst_ctrl_n}} {
    lappend first_stages $inst
  }
}
set second_stage [dict create]
foreach second [concat {*}$orders] {
  lassign [source_of [$second findITerm D]] kind first
  if {$kind ne "inst" || $first ni $first_stages} {
    continue
  }
  set orders [lmap order $orders {lsearch -all -inline -not -exact $order $first}]
  set orders [lmap order $orders {
    set at [lsearch -exact $order $second]
    if {$at >= 0} {
      set order [linsert $order $at $first]
    }
    set order
  }]
  dict set second_stage $first $second
}
set moved [dict size $second_stage]
if {$moved != [llength $first_stages]} {
  utl::error FLW 922 "[llength $first_stages] synchronizer first stages, of which $moved have a second stage"
}
lassign $orders ctrl_order core_order

# Spare flops of clk_core
# A spare may go only where the functional order changes clock branch, or inside a run of ungated flops, so that
# no gated run is split. The spares are shared out among the core chains at the cheapest such places by detour,
# with counts within one of each other, and no hop to or from a spare may exceed the longest functional hop of
# its chain less SPARE_HOP_MARGIN (um), since legalization and repair still move the flops after this step. The
# order is then cut so that the core chains are of equal length within one.
set hop_margin [expr {round($::env(SPARE_HOP_MARGIN) * [$block getDbUnitsPerMicron])}]
set count [llength $core_order]
set spare_count [llength $core_spares]
set total [expr {$count + $spare_count}]
set core_points [lmap inst $core_order {centre $inst}]
set core_branches [lmap inst $core_order {dict get $branch_by_inst $inst}]
set chain_lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chain_lengths [expr {($chain + 1) * $total / $core_chains - $chain * $total / $core_chains}]
}
set open_slots {}
for {set index 0} {$index < $count - 1} {incr index} {
  set branch [lindex $core_branches $index]
  if {[dict exists $second_stage [lindex $core_order $index]]} {
    continue
  }
  if {$branch ne [lindex $core_branches $index+1] || [string match "free *" $branch]} {
    lappend open_slots $index
  }
}
proc hop {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# First functional place of each core chain, for the spare counts given
proc chain_starts {counts} {
  global chain_lengths
  set starts {0}
  foreach length $chain_lengths spares $counts {
    lappend starts [expr {[lindex $starts end] + $length - $spares}]
  }
  return $starts
}

# Detour of each spare at its best slot on each chain, in the arrays spare_cost and spare_slot
set unreachable [expr {1 << 40}]
proc spare_costs {starts limits} {
  global core_spares core_points open_slots core_chains unreachable spare_cost spare_slot
  array unset spare_cost
  array unset spare_slot
  set slots {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend slots {}
  }
  # Each chain's longest functional hop stays functional, so that it keeps the chain's limit
  set longest {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set best_index -1
    set best_length -1
    for {set index [lindex $starts $chain]} {$index < [lindex $starts $chain+1] - 1} {incr index} {
      set length [hop [lindex $core_points $index] [lindex $core_points $index+1]]
      if {$length > $best_length} {
        set best_length $length
        set best_index $index
      }
    }
    lappend longest $best_index
  }
  set chain 0
  foreach index $open_slots {
    while {$index + 1 >= [lindex $starts $chain+1]} {
      incr chain
    }
    if {$index >= [lindex $starts $chain] && $index != [lindex $longest $chain]} {
      lassign [lindex $core_points $index] ax ay
      lassign [lindex $core_points $index+1] bx by
      lset slots $chain end+1 [list $index $ax $ay $bx $by [expr {abs($ax - $bx) + abs($ay - $by)}]]
    }
  }
  foreach spare $core_spares {
    lassign [centre $spare] x y
    for {set chain 0} {$chain < $core_chains} {incr chain} {
      set limit [lindex $limits $chain]
      set best $unreachable
      set best_slot -1
      foreach slot [lindex $slots $chain] {
        lassign $slot index ax ay bx by base
        set in [expr {abs($ax - $x) + abs($ay - $y)}]
        set out [expr {abs($bx - $x) + abs($by - $y)}]
        if {$in > $limit || $out > $limit} {
          continue
        }
        set cost [expr {$in + $out - $base}]
        if {$cost < $best} {
          set best $cost
          set best_slot $index
        }
      }
      set spare_cost($spare,$chain) $best
      set spare_slot($spare,$chain) $best_slot
    }
  }
}

# Spares to chains: the assignment of least total detour that puts exactly counts(chain) spares on each chain,
# by shortest augmenting paths over the chains. Returns the chain of each spare.
proc share_spares {counts allow_moves} {
  global core_spares core_chains spare_cost
  set chain_of [dict create]
  set load [lrepeat $core_chains 0]
  foreach spare $core_spares {
    # Shortest paths from the new spare to each chain, through spares that move on to another chain
    set distance {}
    set previous {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
      lappend distance $spare_cost($spare,$chain)
      lappend previous [list $spare -1]
    }
    for {set round 0} {$round < $core_chains} {incr round} {
      set changed 0
      dict for {moved from} $chain_of {
        for {set to 0} {$to < $core_chains} {incr to} {
          if {$to == $from} {
            continue
          }
          set through [expr {[lindex $distance $from] + $spare_cost($moved,$to) - $spare_cost($moved,$from)}]
          if {$through < [lindex $distance $to]} {
            lset distance $to $through
            lset previous $to [list $moved $from]
            set changed 1
          }
        }
      }
      if {!$changed} {
        break
      }
    }
    set best -1
    for {set chain 0} {$chain < $core_chains} {incr chain} {
      if {[lindex $load $chain] < [lindex $counts $chain]
          && ($best < 0 || [lindex $distance $chain] < [lindex $distance $best])} {
        set best $chain
      }
    }
    lset load $best [expr {[lindex $load $best] + 1}]
    set chain $best
    for {set step 0} {$step <= [llength $core_spares]} {incr step} {
      lassign [lindex $previous $chain] moved from
      dict set chain_of $moved $chain
      if {$from < 0} {
        break
      }
      set chain $from
    }
  }
  return $chain_of
}

# Longest hop between two functional flops, and to or from a spare, on one chain
proc chain_hops {chain} {
  global core_spares
  set functional 0
  set spare 0
  set previous ""
  foreach inst $chain {
    set point [centre $inst]
    if {$previous ne ""} {
      set length [hop $previous_point $point]
      if {$inst in $core_spares || $previous in $core_spares} {
        set spare [expr {max($spare, $length)}]
      } else {
        set functional [expr {max($functional, $length)}]
      }
    }
    set previous $inst
    set previous_point $point
  }
  return [list $functional $spare]
}

set low [expr {$spare_count / $core_chains}]
set counts {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend counts [expr {$low + ($chain < $spare_count % $core_chains ? 1 : 0)}]
}
set tight [dict create]
set placed 0
for {set round 0} {$round < 12 && !$placed} {incr round} {
  set starts [chain_starts $counts]
  set limits {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set limit 0
    for {set index [lindex $starts $chain]} {$index < [lindex $starts $chain+1] - 1} {incr index} {
      set limit [expr {max($limit, [hop [lindex $core_points $index] [lindex $core_points $index+1]])}]
    }
    if {[dict exists $tight $chain]} {
      set limit [expr {min($limit, [dict get $tight $chain])}]
    }
    lappend limits [expr {$limit - $hop_margin}]
  }
  spare_costs $starts $limits
  set reachable {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set within 0
    foreach spare $core_spares {
      if {$spare_cost($spare,$chain) < $unreachable} {
        incr within
      }
    }
    lappend reachable $within
  }
  utl::report "Round $round: chain hop limits [lmap limit $limits {format %.1f [expr {$limit / 1000.0}]}] um, spares within reach $reachable, counts $counts"
  set chain_of [share_spares $counts [expr {$round == 0}]]
  set shared [lrepeat $core_chains 0]
  dict for {spare chain} $chain_of {
    lset shared $chain [expr {[lindex $shared $chain] + 1}]
  }
  if {$shared ne $counts} {
    set counts $shared
    continue
  }

  # Spares of one slot in the order of cheapest insertion between its two functional flops
  set slot_spares [dict create]
  foreach spare [lsort -command {apply {{a b} {
      global spare_cost chain_of
      set cost_a $spare_cost($a,[dict get $chain_of $a])
      set cost_b $spare_cost($b,[dict get $chain_of $b])
      if {$cost_a != $cost_b} {
        return [expr {$cost_a < $cost_b ? -1 : 1}]
      }
      string compare [$a getName] [$b getName]
    }}} $core_spares] {
    set chain [dict get $chain_of $spare]
    set index $spare_slot($spare,$chain)
    if {$index < 0} {
      utl::error FLW 928 "Spare flop [$spare getName] has no place on chain [expr {$chain + 1}] within its longest functional hop"
    }
    set sequence [list [lindex $core_points $index]]
    if {[dict exists $slot_spares $index]} {
      lappend sequence {*}[lmap other [dict get $slot_spares $index] {centre $other}]
    } else {
      dict set slot_spares $index {}
    }
    lappend sequence [lindex $core_points $index+1]
    set point [centre $spare]
    set best_at 0
    set best_cost -1
    for {set at 0} {$at < [llength $sequence] - 1} {incr at} {
      set a [lindex $sequence $at]
      set b [lindex $sequence $at+1]
      set cost [expr {[hop $a $point] + [hop $point $b] - [hop $a $b]}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best_cost $cost
        set best_at $at
      }
    }
    dict set slot_spares $index [linsert [dict get $slot_spares $index] $best_at $spare]
  }

  set core_with_spares {}
  for {set index 0} {$index < $count} {incr index} {
    lappend core_with_spares [lindex $core_order $index]
    if {[dict exists $slot_spares $index]} {
      lappend core_with_spares {*}[dict get $slot_spares $index]
    }
  }
  set chains [list $ctrl_order]
  set first 0
  foreach length $chain_lengths {
    lappend chains [lrange $core_with_spares $first [expr {$first + $length - 1}]]
    incr first $length
  }

  # Hops to and from the spares against the longest functional hop, which the spares may have shortened
  set placed 1
  set hops {}
  for {set chain 1} {$chain <= $core_chains} {incr chain} {
    lassign [chain_hops [lindex $chains $chain]] functional spare
    lappend hops [list $functional $spare]
    if {$spare > $functional} {
      dict set tight [expr {$chain - 1}] $functional
      set placed 0
    }
  }
}
if {!$placed} {
  utl::error FLW 928 "No placing of the clk_core spare flops keeps their hops within the chains' longest functional hops"
}

# The cut must keep each synchronizer pair on one chain, and the spares where they were shared out
foreach chain $chains {
  foreach inst [lrange $chain 0 end-1] next [lrange $chain 1 end] {
    if {[dict exists $second_stage $inst] && [dict get $second_stage $inst] ne $next} {
      utl::error FLW 929 "Synchronizer first stage [$inst getName] is not scanned into its second stage"
    }
  }
  if {[dict exists $second_stage [lindex $chain end]]} {
    utl::error FLW 929 "A chain ends on synchronizer first stage [[lindex $chain end] getName]"
  }
}
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  set spares 0
  foreach inst [lindex $chains $chain] {
    incr spares [expr {$inst in $core_spares}]
  }
  if {$spares != [lindex $counts $chain-1]} {
    utl::error FLW 930 "Chain $chain holds $spares spare flops, [lindex $counts $chain-1] were shared out to it"
  }
}

# Hops between branches, before and after the spares, for the record
proc crossings {chain} {
  global branch_by_inst core_spares
  set count 0
  set previous ""
  foreach inst $chain {
    set branch [expr {$inst in $core_spares ? "free clk_core" : [dict get $branch_by_inst $inst]}]
    if {$previous ne "" && $branch ne $previous} {
      incr count
    }
    set previous $branch
  }
  return $count
}
set before [crossings $ctrl_order]
set after [crossings $ctrl_order]
set first 0
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  set length [expr {[lindex $chain_lengths $chain-1] - [lindex $counts $chain-1]}]
  incr before [crossings [lrange $core_order $first [expr {$first + $length - 1}]]]
  incr after [crossings [lindex $chains $chain]]
  incr first $length
}
set at_change 0
dict for {index spares} $slot_spares {
  if {[lindex $core_branches $index] ne [lindex $core_branches $index+1]} {
    incr at_change [llength $spares]
  }
}
utl::report "Spare flops of clk_core: $spare_count, $at_change where the clock branch changes, [expr {$spare_count - $at_change}] inside runs of ungated flops"
set dbu [$block getDbUnitsPerMicron]
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  lassign [lindex $hops $chain-1] functional spare
  utl::report [format "Spare flops on chain %d: %d, longest hop to or from a spare %.1f um, longest functional hop %.1f um" \
    $chain [lindex $counts $chain-1] [expr {double($spare) / $dbu}] [expr {double($functional) / $dbu}]]
}
utl::report "Hops between clock branches: $before before the spares, $after with them"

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
    set old_net [$iterm getNet]
    $iterm disconnect
    drop_unused $old_net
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
# Timing-driven placement may have buffered scan_en already, so every gate is taken, wherever its SE hangs.
set gates [lsearch -all -inline -glob -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] ICG*]
foreach entry $gates {
  set inst [lindex $entry 0]
  set iterm [$inst findITerm SE]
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
  set old_net [$iterm getNet]
  $iterm disconnect
  drop_unused $old_net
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
      utl::warn FLW 932 "[$inst getName]: SE not reached from scan_en"
    }
  }
  if {[string match SDFH* $master] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
    utl::warn FLW 933 "[$inst getName]: SI not stitched"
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
