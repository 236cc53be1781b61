# Clock trees of amber_ofu, then the port budgets and the repairs that follow them

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# The platform prices clock wires at 51 ohm/um, far above the M5 that the trunks are routed on
set_wire_rc -clock -layer M5

# Memory gates off the tree
# Each memory has a clock gate of its own that drives its clock pin alone. The gates' clock inputs are taken off
# before the tree is built and hung on its leaves afterwards, so that the memories get no tree of their own,
# balanced apart from the flops.
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate_output [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$gate_output getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [llength [$gate_output getITerms]] != 2} {
    utl::error FLW 940 "[$inst getName] is not clocked by a gate of its own"
  }
  set pin [$gate findITerm CLK]
  lappend memories [list $inst $gate [[$pin getNet] getName]]
  $pin disconnect
}
utl::report "Memory gates taken off the tree: [llength $memories]"

# Trees
# Both clocks come in on the north edge. The router's own options (CTS_TOOL_ARGS) bound the skew, so that no
# register is skewed on purpose.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_TOOL_ARGS)

# Memory gates on the register tree
# Each gate stands where a leaf buffer of the memory's own would stand, beside the memory's clock pin. It is driven
# from the net above the leaf buffer that stands nearest the pin, so that the memory is clocked at the depth of the
# flops around it. Leaves behind a clock gate are passed over, and so are leaves of spare flops alone, which stand
# in empty rows and are clocked early.
proc ungated_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] \
        && ![string match spare_* [[$iterm getInst] getName]]} {
      incr flops
    }
  }
  if {$flops == 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set clock [ungated_source $net]
  if {$clock ne ""} {
    lappend leaves [list $driver $clock {*}[$driver getLocation]]
  }
}

# A net takes at most MEMORY_GATES_PER_NET gates: with all four banks and a store on one net, that net's 28 fF of
# gate inputs put the banks 16 ps after their launchers at FF in the fastest flavor (run respin-1, attempt 2).
set parents {}
set gate_counts {}
foreach entry $memories {
  lassign $entry memory gate clock
  lassign [[$memory findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver leaf_clock x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set loaded [expr {[dict exists $gate_counts [[$driver findITerm A] getNet]] ?
      [dict get $gate_counts [[$driver findITerm A] getNet]] : 0}]
    if {$leaf_clock eq $clock && $loaded < $::env(MEMORY_GATES_PER_NET)
        && ($best eq "" || $distance < $best_distance)} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "No leaf of $clock for [$memory getName]"
  }
  set parent [[$best findITerm A] getNet]
  [$gate findITerm CLK] connect $parent
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  dict set parents [$parent getName] $parent
  dict incr gate_counts $parent
  utl::report [format "%s clocked through %s from %s, beside leaf %s" [$memory getName] [$gate getName] \
    [$parent getName] [$best getName]]
}

# Drivers of the gates' nets
# A memory gate's clock input takes 5.6 fF, several times a leaf buffer's, and it stands at the memory's pin, away
# from the leaves. A weak driver above the leaves then slows the gate and every leaf beside it, so each driver that
# now feeds a gate is made at least as strong as the leaf buffers, in its own Vt flavor.
set strong_drive 12
foreach {name parent} $parents {
  foreach iterm [$parent getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> drive flavor] && $drive < $strong_drive} {
      $driver swapMaster [[ord::get_db] findMaster BUFx${strong_drive}f_ASAP7_75t_$flavor]
      utl::report "$name: driver [$driver getName] $master made BUFx${strong_drive}f_ASAP7_75t_$flavor"
    }
  }
}

detailed_placement
estimate_parasitics -placement

# clk_ctrl delayed to the insertion of clk_core
# Both clocks come from one source at the top, and paths between them are timed. The small clk_ctrl tree gets
# buffers at its root until its mean arrival at the registers is within one buffer of that of clk_core.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set core_latency [mean_clock_arrival clk_core slow]
set ctrl_port [$block findBTerm clk_ctrl]
lassign [$ctrl_port getFirstPinLocation] found port_x port_y
set delay_buffers 0
while {[set ctrl_latency [mean_clock_arrival clk_ctrl slow]] < $core_latency - $::env(CTS_BALANCE_STEP) / 2.0} {
  if {$delay_buffers >= 40} {
    utl::error FLW 942 "clk_ctrl still [expr {$core_latency - $ctrl_latency}] ps early after 40 buffers"
  }
  insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -net clk_ctrl \
    -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu - 2.0}]] \
    -buffer_name clk_ctrl_balance -net_name clk_ctrl_balance
  detailed_placement
  estimate_parasitics -placement
  incr delay_buffers
}
utl::report [format "Mean insertion at the slow corner: clk_core %.1f ps, clk_ctrl %.1f ps after %d buffers" \
  $core_latency $ctrl_latency $delay_buffers]

# Port budgets against the tree
# The SDC counts the port delays from the mean clock arrival at the registers, which exists only now.
source $::env(FLOW_SDC_FILE)

# The SDC leaves scan_en switching here for the hold repair of the shift paths. Its setup paths are timed in the
# shift mode at the shift period, and the functional period would only pull repair onto them.
set_false_path -setup -from [get_ports scan_en]

# Memory clock plan
# A memory's clock that follows the registers launching into its pins at FF costs hold delay on every pin, since the
# abstracts ask for 50 ps of hold at every corner; an earlier one costs setup at its pins and at its gate's enable.
# Each memory takes the earliest clock that keeps MEMORY_PLAN_SETUP_GUARD (ps) of setup at SS at its pins and
# enable, and comes at most MEMORY_PLAN_EARLY_LIMIT (ps) before its launchers' median at FF, which bounds what it
# adds to the skew. The steps are finer than a tree stage: the gate's Vt flavor, the flavor of the driver above it,
# and last the net one stage up. Without a choice that keeps the guard, the one with the most setup is taken.
# MEMORY_PLAN_BRANCH_BUFFERS adds trials finer than a stage where the outline needs them: the gate on a buffer of its
# own, of each listed master, from the net one or two stages up. In the specification's outline bank 1's clock came
# 9.4 ps after its launchers on its leaf and 20.1 ps before them one stage up, with no trial between (run outline-1,
# attempt 0), and bank 2's stayed 8.6 ps late one stage up. A branch buffer counts as a memory gate on the net it
# hangs from: two on one leaf net put bank 1's clock 43 ps after its launchers at 1.25 GHz, where its plan, made
# before bank 3's branch joined the net, read it 6.2 ps before them.
# A memory with no trial that keeps the guard is left as built and planned again after a setup repair, since the
# unrepaired paths mislead the plan: at 1.125 GHz in the specification's outline the current stores read -19.5 and
# -35.1 ps before repair and +116.6 and +120.1 ps after it, and the latest clock taken on the first reading cost
# 122 hold buffers on their pins. The second plan also tries a branch buffer from the gate's own net, which comes
# later than the gate alone, and in the compact outline the tree's buffers in each flavor as branch buffers: at
# 1.25 GHz there every trial put the second current store 11.7 ps or more before its launchers.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

proc worst_slack_of {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set plan_guard $::env(MEMORY_PLAN_SETUP_GUARD)
set early_limit $::env(MEMORY_PLAN_EARLY_LIMIT)
set plan [open $::env(RESULTS_DIR)/../memory_clock_plan.tsv w]
puts $plan [join {memory gate_cell launchers launch_median_ps clock_fast_ps offset_ps setup_ps guard} \t]
set plan_entries $memories
set plan_pass 1
while {[llength $plan_entries] > 0} {
  set deferred {}
  foreach entry $plan_entries {
    lassign $entry memory gate clock
    set macro [$memory getName]
    set clock_pin [get_pins $macro/clk]
    set inputs [lsearch -all -inline -not -exact [get_pins $macro/* -filter "direction == input"] $clock_pin]
    set launch_pins {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {![get_property $start is_port] && [string match *DF* [get_property [get_cells -of_objects $start] ref_name]]} {
        lappend launch_pins [get_pins -of_objects [get_cells -of_objects $start] -filter "lib_pin_name == CLK"]
      }
    }
    if {[llength $launch_pins] == 0} {
      utl::error FLW 943 "$macro has no launching register"
    }
    set checked [concat $inputs [get_pins [$gate getName]/ENA]]

    # Trials: the gate's net or the net one tree stage above it, the flavor of that net's driver as built or SLVT, and
    # the gate's own flavor. The launchers' median is taken again in each trial, since the driver may clock some.
    set clock_input [$gate findITerm CLK]
    set built_gate [[$gate getMaster] getName]
    set options [list [$clock_input getNet]]
    foreach iterm [[$clock_input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set above [[[$iterm getInst] findITerm A] getNet]
        if {![dict exists $gate_counts $above] || [dict get $gate_counts $above] < $::env(MEMORY_GATES_PER_NET)} {
          lappend options $above
        }
      }
    }
    set best ""
    regexp {^(.*_ASAP7_75t_)} [[$gate getMaster] getName] -> stem
    foreach net $options {
      if {[$clock_input getNet] ne $net} {
        $clock_input disconnect
        $clock_input connect $net
        estimate_parasitics -placement
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
        }
      }
      set driver_masters [list ""]
      if {$driver ne ""} {
        set built [[$driver getMaster] getName]
        regsub {_ASAP7_75t_\w+$} $built {_ASAP7_75t_SL} fastest
        set driver_masters [lsort -unique [list $built $fastest]]
      }
      foreach driver_master $driver_masters {
        if {$driver ne ""} {
          $driver swapMaster [[ord::get_db] findMaster $driver_master]
        }
        foreach flavor {R L SL} {
          $gate swapMaster [[ord::get_db] findMaster ${stem}$flavor]
          set launch [lsort -real [lmap pin $launch_pins {get_property $pin arrival_min_rise}]]
          set median [lindex $launch [expr {[llength $launch] / 2}]]
          set offset [expr {[get_property $clock_pin arrival_min_rise] - $median}]
          set setup [worst_slack_of $checked]
          set fits [expr {$setup >= $plan_guard && $offset >= -$early_limit}]
          if {$best eq "" || ($fits && (!$best_fits || $offset < [lindex $best 1] - 1.0))
              || (!$fits && !$best_fits && $setup > [lindex $best 2])} {
            set best [list $flavor $offset $setup $net $driver $driver_master $median]
            set best_fits $fits
          }
        }
        if {$driver ne ""} {
          $driver swapMaster [[ord::get_db] findMaster $built]
        }
      }
    }
    # Branch trials: the gate's net driven by a buffer of its own from a net one or two stages up
    set branch ""
    set branch_masters [expr {[info exists ::env(MEMORY_PLAN_BRANCH_BUFFERS)] ? $::env(MEMORY_PLAN_BRANCH_BUFFERS) : ""}]
    if {$plan_pass > 1 && [llength $branch_masters] == 0} {
      foreach master $::env(CTS_BUFFERS) {
        foreach flavor {R L SL} {
          lappend branch_masters [regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_$flavor]
        }
      }
    }
    if {[llength $branch_masters] > 0} {
      set uppers {}
      set upper [lindex $options 0]
      if {$plan_pass > 1} {
        lappend uppers $upper
      }
      for {set stage 0} {$stage < 2} {incr stage} {
        set upper_driver ""
        foreach iterm [$upper getITerms] {
          if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set upper_driver [$iterm getInst]
          }
        }
        if {$upper_driver eq ""} {
          break
        }
        set upper [[$upper_driver findITerm A] getNet]
        if {![dict exists $gate_counts $upper] || [dict get $gate_counts $upper] < $::env(MEMORY_GATES_PER_NET)} {
          lappend uppers $upper
        }
      }
      lassign [$gate getLocation] gate_x gate_y
      set branch_name "[$gate getName]_branch"
      set branch [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $branch_masters 0]] $branch_name]
      $branch setLocation $gate_x $gate_y
      $branch setPlacementStatus PLACED
      set branch_net [odb::dbNet_create $block ${branch_name}_net]
      $branch_net setSigType CLOCK
      [$branch findITerm Y] connect $branch_net
      $clock_input disconnect
      $clock_input connect $branch_net
      foreach upper $uppers {
        [$branch findITerm A] disconnect
        [$branch findITerm A] connect $upper
        estimate_parasitics -placement
        foreach branch_master $branch_masters {
          $branch swapMaster [[ord::get_db] findMaster $branch_master]
          foreach flavor {R L SL} {
            $gate swapMaster [[ord::get_db] findMaster ${stem}$flavor]
            set launch [lsort -real [lmap pin $launch_pins {get_property $pin arrival_min_rise}]]
            set median [lindex $launch [expr {[llength $launch] / 2}]]
            set offset [expr {[get_property $clock_pin arrival_min_rise] - $median}]
            set setup [worst_slack_of $checked]
            set fits [expr {$setup >= $plan_guard && $offset >= -$early_limit}]
            if {($fits && (!$best_fits || $offset < [lindex $best 1] - 1.0))
                || (!$fits && !$best_fits && $setup > [lindex $best 2])} {
              set best [list $flavor $offset $setup $branch_net "" "" $median $upper $branch_master]
              set best_fits $fits
            }
          }
        }
      }
      if {[llength $best] > 7} {
        lassign [lrange $best 7 8] upper branch_master
        [$branch findITerm A] disconnect
        [$branch findITerm A] connect $upper
        $branch swapMaster [[ord::get_db] findMaster $branch_master]
        utl::report "$macro: gate on its own $branch_master from [$upper getName]"
      } else {
        $clock_input disconnect
        odb::dbInst_destroy $branch
        odb::dbNet_destroy $branch_net
        set branch ""
        $clock_input connect [lindex $options 0]
      }
      estimate_parasitics -placement
    }

    if {!$best_fits && $plan_pass == 1} {
      if {$branch ne ""} {
        $clock_input disconnect
        odb::dbInst_destroy $branch
        odb::dbNet_destroy $branch_net
      }
      if {[$clock_input getNet] ne [lindex $options 0]} {
        $clock_input disconnect
        $clock_input connect [lindex $options 0]
      }
      $gate swapMaster [[ord::get_db] findMaster $built_gate]
      estimate_parasitics -placement
      utl::report [format "%s: no trial keeps %.1f ps of setup and %.1f ps of early limit before repair; planned again after it" \
        $macro $plan_guard $early_limit]
      lappend deferred $entry
      continue
    }
    lassign $best flavor offset setup net driver driver_master median
    $gate swapMaster [[ord::get_db] findMaster ${stem}$flavor]
    if {[$clock_input getNet] ne $net} {
      $clock_input disconnect
      $clock_input connect $net
    }
    if {$branch ne ""} {
      dict incr gate_counts [lindex $options 0] -1
      dict incr gate_counts $upper
    } elseif {$net ne [lindex $options 0]} {
      dict incr gate_counts [lindex $options 0] -1
      dict incr gate_counts $net
    }
    if {!$best_fits} {
      utl::warn FLW 944 [format "%s: no trial keeps %.1f ps of setup and comes at most %.1f ps early; kept %s with %.1f ps" \
        $macro $plan_guard $early_limit ${stem}$flavor $setup]
    }
    if {$driver ne "" && [[$driver getMaster] getName] ne $driver_master} {
      $driver swapMaster [[ord::get_db] findMaster $driver_master]
      utl::report "$macro: driver [$driver getName] made $driver_master"
    }
    if {$branch eq "" && $net ne [lindex $options 0]} {
      foreach iterm [$net getITerms] {
        set above [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} [[$above getMaster] getName] -> drive kind] \
            && $drive < $strong_drive} {
          $above swapMaster [[ord::get_db] findMaster BUFx${strong_drive}f_ASAP7_75t_$kind]
        }
      }
      utl::report "$macro: gate moved up to [$net getName]"
    }
    estimate_parasitics -placement
    set launch [lsort -real [lmap pin $launch_pins {get_property $pin arrival_min_rise}]]
    set median [lindex $launch [expr {[llength $launch] / 2}]]
    set offset [expr {[get_property $clock_pin arrival_min_rise] - $median}]
    puts $plan [join [list $macro ${stem}$flavor [llength $launch_pins] [format %.1f $median] \
      [format %.1f [get_property $clock_pin arrival_min_rise]] [format %.1f $offset] [format %.1f $setup] \
      [expr {$best_fits ? "kept" : "short"}]] \t]
    utl::report [format "%s: gate %s, fast clock %.1f ps from its launchers' median, setup %.1f ps" $macro \
      ${stem}$flavor $offset $setup]
  }
  set plan_entries $deferred
  if {[llength $deferred] > 0} {
    incr plan_pass
    repair_timing_helper -setup
    estimate_parasitics -placement
  }
}
close $plan

# Repair, setup at the slow corner and hold at the fast one
repair_timing_helper -setup

# Hold delay before the forks into two memories
# A write-data bit of banks 0 and 2, of banks 1 and 3 or of the current stores reaches both memories from one net,
# and hold repair would buffer each memory pin on its own. Where every pin of such a net is short of the hold
# margin, buffers go on the net before the fork, until the pin with the most hold slack reaches the margin. A buffer
# that takes setup at the pins under MEMORY_PLAN_SETUP_GUARD comes out again and ends the net's loop, since one
# buffer took 24 to 48 ps of setup in release 3.2's layouts. Repair then adds what the later memory needs alone.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set fork_buffer $::env(MEMORY_FORK_BUFFER)
set fork_nets 0
set fork_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set owners {}
  set driven 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set driven 0
      break
    }
    lappend loads [get_pins [$iterm getName /]]
    dict set owners [[$iterm getInst] getName] 1
  }
  if {!$driven || [dict size $owners] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set count 0
  while {$count < 8} {
    set best_hold -1e9
    foreach pin $loads {
      set best_hold [expr {max($best_hold, [get_property $pin slack_min])}]
    }
    if {$best_hold >= $hold_margin} {
      break
    }
    set name "hold_fork[incr fork_buffers]"
    set buffer [insert_buffer -net [$net getName] -buffer_cell $fork_buffer -buffer_name $name -net_name ${name}_net]
    if {[worst_slack_of $loads] < $plan_guard} {
      # remove_buffers with a name that matches nothing would take out every buffer
      if {[$block findInst [$buffer getName]] eq "NULL"} {
        utl::error FLW 947 "Fork buffer [$buffer getName] not found for removal"
      }
      remove_buffers [$buffer getName]
      incr fork_buffers -1
      break
    }
    incr count
  }
  if {$count > 0} {
    incr fork_nets
  }
}
utl::report "Hold delay before memory forks: $fork_buffers buffers on $fork_nets nets"
detailed_placement
estimate_parasitics -placement

# Port paths get a hold target of their own
# For the hold repair alone, the ports' minimum input and output delays are lowered by PORT_HOLD_EXTRA (ps), so that
# the paths from and to the ports are repaired to the hold margin plus that figure. The constraints' own values are
# set again before the database is written.
proc port_min_delays {lower} {
  set constraints [open $::env(FLOW_SDC_FILE)]
  set count 0
  foreach line [split [read $constraints] "\n"] {
    if {[regexp {^\s*set_(input|output)_delay\s.*\s-min\s+([-\d.]+)\s} $line -> kind value]} {
      uplevel #0 [regsub {(\s-min\s+)[-\d.]+} $line "\\1[expr {$value - $lower}]"]
      incr count
    }
  }
  close $constraints
  return $count
}
set port_hold_extra [expr {[info exists ::env(PORT_HOLD_EXTRA)] ? $::env(PORT_HOLD_EXTRA) : 0}]
if {$port_hold_extra > 0} {
  # The constraints as written out must come back exactly, so they are compared before and after.
  set constraints_before $::env(RESULTS_DIR)/../port_hold_before.sdc
  set constraints_after $::env(RESULTS_DIR)/../port_hold_after.sdc
  write_sdc $constraints_before
  set lowered [port_min_delays $port_hold_extra]
  if {$lowered == 0} {
    utl::error FLW 945 "PORT_HOLD_EXTRA is set, but no minimum port delay was found in $::env(FLOW_SDC_FILE)"
  }
  utl::report "Port minimum delays lowered by $port_hold_extra ps for the hold repair: $lowered constraints"
}
repair_timing_helper -hold
if {$port_hold_extra > 0} {
  port_min_delays 0
  write_sdc $constraints_after
  set before [open $constraints_before]
  set after [open $constraints_after]
  if {[read $before] ne [read $after]} {
    utl::error FLW 946 "Port delays differ after the hold repair: compare $constraints_before and $constraints_after"
  }
  close $before
  close $after
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_tns
report_wns
report_worst_slack -min
report_design_area

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
