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

set parents {}
foreach entry $memories {
  lassign $entry memory gate clock
  lassign [[$memory findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver leaf_clock x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf_clock eq $clock && ($best eq "" || $distance < $best_distance)} {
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

# The SDC leaves scan_en switching here for the hold repair of the shift paths. Its setup paths belong to the
# shift mode at 5 ns, and the functional period would only pull repair onto them.
set_false_path -setup -from [get_ports scan_en]

# Repair, setup at the slow corner and hold at the fast one
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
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
