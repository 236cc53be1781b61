# Spare cells for metal-only ECOs, placed after global placement and ahead of the scan stitching

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp_first.odb 2_floorplan.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set dense_pitch [expr {$pitch / 2}]
set reach [expr {$::env(SPARE_PLAN_REACH) * $dbu}]
set snap_limit [expr {$::env(SPARE_SNAP_LIMIT) * $dbu}]
set shift_limit [expr {$::env(SPARE_SHIFT_LIMIT) * $dbu}]
set gap_sites $::env(SPARE_GAP_SITES)

# Cluster contents
# The tie cells and the flops are handled apart from the gates of SPARE_CELLS.
set contents {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry =] kind master
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 960 "Spare master $master ($kind) is not in the libraries"
  }
  lappend contents [list $kind $master]
}
# More cells in the clusters beside the control and loader registers
set dense_extra {}
foreach entry $::env(SPARE_DENSE_EXTRA) {
  lassign [split $entry =] kind master
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 966 "Spare master $master ($kind) is not in the libraries"
  }
  lappend dense_extra [list $kind $master]
}
set tie_high_master [$db findMaster $::env(SPARE_TIE_HIGH)]
set tie_low_master [$db findMaster $::env(SPARE_TIE_LOW)]
set flop_master [$db findMaster $::env(SPARE_FLOP)]
foreach {name master} [list tie-high $tie_high_master tie-low $tie_low_master flop $flop_master] {
  if {$master eq "NULL"} {
    utl::error FLW 961 "Spare $name master is not in the libraries"
  }
}
# Inputs of these kinds take the tie-high cell, so that each tie drives some spare; all others take the tie-low.
set high_kinds $::env(SPARE_HIGH_KINDS)

# Rows, and the fixed cells that block them
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] $site_width [$box yMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set blocked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend blocked $y [list [$box xMin] [$box xMax]]
  }
}

proc row_segment {y x0 x1} {
  global rows
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach segment [dict get $rows $y] {
    lassign $segment lo hi
    if {$x0 >= $lo && $x1 <= $hi} {
      return $segment
    }
  }
  return ""
}
proc is_free {y x0 x1} {
  global blocked
  if {[row_segment $y $x0 $x1] eq ""} {
    return 0
  }
  if {[dict exists $blocked $y]} {
    foreach interval [dict get $blocked $y] {
      lassign $interval lo hi
      if {$x0 < $hi && $x1 > $lo} {
        return 0
      }
    }
  }
  return 1
}

# Cluster rows
# The first row holds the flops and ties and the small gates, the second the wider gates and buffers, with a gap
# of a few sites between cells for pin access.
proc master_width {master} {
  return [$master getWidth]
}
proc cluster_rows {flops region} {
  global contents dense_extra tie_high_master tie_low_master flop_master
  set first {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    lappend first [list flop $flop_master [lindex $flops $i]]
  }
  lappend first [list tie-high $tie_high_master ""] [list tie-low $tie_low_master ""]
  set second {}
  set entries $contents
  if {$region in {control loader}} {
    set entries [concat $entries $dense_extra]
  }
  foreach entry $entries {
    lassign $entry kind master_name
    set master [[ord::get_db] findMaster $master_name]
    if {[regexp {^(nand2|nor2|inv)} $kind]} {
      lappend first [list $kind $master ""]
    } else {
      lappend second [list $kind $master ""]
    }
  }
  return [list $first $second]
}
proc row_width {cells site_width} {
  global gap_sites
  set width 0
  foreach cell $cells {
    incr width [expr {[master_width [lindex $cell 1]] + $gap_sites * $site_width}]
  }
  return $width
}

# Legal spot for a cluster near (x, y): two adjacent rows, each free over its cells' width, searched outward
# from the point in sites and rows up to the limit (x plus y). Returns the lower row's y and the left x, or "".
proc find_spot {x y widths limit} {
  global row_ys row_height rows
  set best ""
  set best_distance 0
  foreach row_y $row_ys {
    if {abs($row_y + $row_height - $y) > $limit} {
      continue
    }
    set upper [expr {$row_y + $row_height}]
    if {![dict exists $rows $upper]} {
      continue
    }
    set site_width [lindex [dict get $rows $row_y] 0 3]
    set span [expr {max([lindex $widths 0], [lindex $widths 1])}]
    set ideal [expr {$x - $span / 2}]
    for {set step 0} {$step * $site_width <= $limit} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$ideal + $sign * $step * $site_width}]
        set segment [row_segment $row_y $left [expr {$left + $span}]]
        if {$segment eq ""} {
          continue
        }
        # on the site grid of the row
        set origin [lindex $segment 0]
        set left [expr {$origin + (($left - $origin) / $site_width) * $site_width}]
        if {![is_free $row_y $left [expr {$left + [lindex $widths 0]}]] \
            || ![is_free $upper $left [expr {$left + [lindex $widths 1]}]]} {
          continue
        }
        set distance [expr {abs($left + $span / 2 - $x) + abs($upper - $y)}]
        if {$distance <= $limit && ($best eq "" || $distance < $best_distance)} {
          set best [list $row_y $left]
          set best_distance $distance
        }
        break
      }
    }
  }
  return $best
}

# Cluster creation
set clusters {}
set shifted {}
set spare_lines {}
set clk_core_net [[$block findBTerm clk_core] getNet]
set clk_ctrl_net [[$block findBTerm clk_ctrl] getNet]
if {$clk_core_net eq "NULL" || $clk_ctrl_net eq "NULL"} {
  utl::error FLW 962 "A clock port has no net"
}

proc place_cell {name master row_y x} {
  global block rows
  set inst [odb::dbInst_create $block $master $name]
  set orient [lindex [dict get $rows $row_y] 0 2]
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  return $inst
}

proc region_flops {region} {
  return [expr {$region eq "control" ? {clk_core clk_ctrl} : {clk_core}}]
}
proc cluster_widths {region} {
  global rows
  set site_width [lindex [dict get $rows [lindex [dict keys $rows] 0]] 0 3]
  return [lmap cells [cluster_rows [region_flops $region] $region] {row_width $cells $site_width}]
}

# A cluster with no spot within the snap limit is shifted up to the shift limit, and the step stops where even
# that finds none. Two kinds of point may go without a cluster instead, and add_cluster then returns "" rather
# than the id: a lattice point over a memory, where the rows stop, with no spot within the snap limit (mode
# snap), and a point that is only a candidate for more clusters of a dense group (mode try).
proc add_cluster {x y region {mode place}} {
  global clusters spare_lines blocked block dbu high_kinds clk_core_net clk_ctrl_net row_height rows \
    snap_limit shift_limit shifted
  lassign [cluster_rows [region_flops $region] $region] first second
  set widths [cluster_widths $region]
  set site_width [lindex [dict get $rows [lindex [dict keys $rows] 0]] 0 3]
  set id [llength $clusters]
  set prefix "spare_c$id"
  set spot [find_spot $x $y $widths $snap_limit]
  if {$spot eq "" && $mode eq "snap"} {
    return ""
  }
  if {$spot eq ""} {
    set spot [find_spot $x $y $widths $shift_limit]
    if {$spot eq "" && $mode eq "try"} {
      return ""
    }
    if {$spot eq ""} {
      utl::error FLW 975 [format "No room for spare cluster %s (%s) within %.1f um of its point (%.3f, %.3f)" \
        $prefix $region [expr {double($shift_limit) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lappend shifted $id
  }
  lassign $spot row_y left
  set span [expr {max([lindex $widths 0], [lindex $widths 1])}]
  set centre_x [expr {$left + $span / 2}]
  set centre_y [expr {$row_y + $row_height}]
  lappend clusters [list $id $region $centre_x $centre_y \
    [list $left $row_y [expr {$left + $span}] [expr {$row_y + 2 * $row_height}]] [list $x $y]]

  set high_net [odb::dbNet_create $block "${prefix}_tie_high"]
  set low_net [odb::dbNet_create $block "${prefix}_tie_low"]
  set cells {}
  foreach cells_of_row [list $first $second] row [list $row_y [expr {$row_y + $row_height}]] {
    set x $left
    set counts [dict create]
    foreach cell $cells_of_row {
      lassign $cell kind master clock
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set inst [place_cell "${prefix}_[string map {- _} $kind]_$index" $master $row $x]
      lappend cells [list $inst $kind $clock]
      incr x [expr {[$master getWidth] + $::gap_sites * $site_width}]
    }
    dict lappend blocked $row [list $left $x]
  }

  foreach cell $cells {
    lassign $cell inst kind clock
    set pins {}
    switch -- $kind {
      tie-high {
        [$inst findITerm H] connect $high_net
        $inst setDoNotTouch 1
      }
      tie-low {
        [$inst findITerm L] connect $low_net
        $inst setDoNotTouch 1
      }
      flop {
        # D on the tie-low; CLK on the ungated clock port's net; SI, SE and QN are stitched by the next step
        [$inst findITerm D] connect $low_net
        [$inst findITerm CLK] connect [expr {$clock eq "clk_ctrl" ? $clk_ctrl_net : $clk_core_net}]
        lappend pins "D=[$low_net getName]"
      }
      default {
        set net [expr {$kind in $high_kinds ? $high_net : $low_net}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
            lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
          }
        }
        $inst setDoNotTouch 1
      }
    }
    lassign [$inst getLocation] ix iy
    lappend spare_lines [list [$inst getName] $id $region $kind [[$inst getMaster] getName] \
      [format %.3f [expr {double($ix) / $dbu}]] [format %.3f [expr {double($iy) / $dbu}]] [$inst getOrient] \
      [expr {$kind eq "flop" ? $clock : "-"}] \
      [expr {$kind eq "tie-high" ? "H=[$high_net getName]" : ($kind eq "tie-low" ? "L=[$low_net getName]" : [join $pins ,])}]]
  }
  # the tie nets are marked once every spare is on them
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1
  return $id
}

# Registers that the dense regions surround
proc register_centres {patterns} {
  global block
  set centres {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  return $centres
}
proc near_any {x y centres limit} {
  foreach centre $centres {
    lassign $centre cx cy
    if {abs($cx - $x) <= $limit && abs($cy - $y) <= $limit} {
      return 1
    }
  }
  return 0
}
set control_centres [register_centres $::env(SPARE_CONTROL_REGISTERS)]
set loader_centres [register_centres $::env(SPARE_LOADER_REGISTERS)]
if {[llength $control_centres] == 0 || [llength $loader_centres] == 0} {
  utl::error FLW 963 "No register matches the control or loader patterns of the dense regions"
}

# Memories and their channels
# A channel is the gap between two memories side by side in the south row (or a memory and the core's east
# edge is not one). Its clusters stand on its middle line, from half a pitch above the bottom, every pitch.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set south [lsort -integer -index 0 [lmap box $macros {
  if {[lindex $box 1] > [$core yMin] + $pitch} { continue }
  set box
}]]
set channels {}
for {set i 1} {$i < [llength $south]} {incr i} {
  lassign [lindex $south [expr {$i - 1}]] ax0 ay0 ax1 ay1
  lassign [lindex $south $i] bx0 by0 bx1 by1
  if {$bx0 - $ax1 > 4 * $dbu} {
    lappend channels [list $ax1 [$core yMin] $bx0 [expr {min($ay1, $by1)}]]
  }
}
proc in_channel {x y} {
  global channels
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc on_memory {x y} {
  global macros
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {$dx + $dy}]
}

# 1. Channel lines
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {incr y $pitch} {
    add_cluster $x $y channel
  }
}

# 2. Grid, and half the pitch in the dense regions
# The grid is centred on the core, so that its margins to the core's edges are equal. Points of the half-pitch
# lattice within the half pitch of a control or loader register (in x and in y) take a cluster; elsewhere only
# the grid's own points do. Points in a channel are left to its line, and those over a memory take a cluster
# only where one fits within the snap limit.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set margin_x [expr {($core_width - ($core_width / $pitch) * $pitch) / 2}]
set margin_y [expr {($core_height - ($core_height / $pitch) * $pitch) / 2}]
set left_out [dict create channel {} memory {}]
for {set j 0} {[set y [expr {[$core yMin] + $margin_y + $j * $dense_pitch}]] <= [$core yMax]} {incr j} {
  for {set i 0} {[set x [expr {[$core xMin] + $margin_x + $i * $dense_pitch}]] <= [$core xMax]} {incr i} {
    if {[near_any $x $y $control_centres $dense_pitch]} {
      set region control
    } elseif {[near_any $x $y $loader_centres $dense_pitch]} {
      set region loader
    } elseif {$i % 2 == 0 && $j % 2 == 0} {
      set region grid
    } else {
      continue
    }
    if {[in_channel $x $y]} {
      dict lappend left_out channel $region
      continue
    }
    if {[add_cluster $x $y $region [expr {[on_memory $x $y] ? "snap" : "place"}]] eq ""} {
      dict lappend left_out memory $region
    }
  }
}

# 3. Dense groups
# Each group needs SPARE_DENSE_MIN_CLUSTERS clusters within the planned reach of its registers, one of its own
# region at least. The lattice alone gives fewer where global placement packs the registers into a corner or
# puts them in a channel or beside a memory. Points of the quarter-pitch lattice then take more of the group's
# clusters, nearest to its registers first, if off the memories and with no cluster within the snap limit. A
# channel point is a candidate too; one where even a shifted cluster does not fit (a dense cluster is wider than
# a narrow channel's rows) is passed over.
proc nearest_box {x y} {
  global clusters
  set nearest -1
  foreach cluster $clusters {
    set distance [box_distance $x $y [lindex $cluster 4]]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}
proc clusters_near {centres region} {
  global clusters reach
  set near 0
  set own 0
  foreach cluster $clusters {
    foreach centre $centres {
      if {[box_distance {*}$centre [lindex $cluster 4]] <= $reach} {
        incr near
        incr own [expr {[lindex $cluster 1] eq $region}]
        break
      }
    }
  }
  return [list $near $own]
}
set quarter_pitch [expr {$pitch / 4}]
set dense_min $::env(SPARE_DENSE_MIN_CLUSTERS)
set dense_figures {}
foreach {region centres} [list control $control_centres loader $loader_centres] {
  lassign [cluster_widths $region] first_width second_width
  set half_span [expr {max($first_width, $second_width) / 2}]
  set candidates {}
  for {set y [expr {[$core yMin] + $margin_y}]} {$y <= [$core yMax]} {incr y $quarter_pitch} {
    for {set x [expr {[$core xMin] + $margin_x}]} {$x <= [$core xMax]} {incr x $quarter_pitch} {
      if {[on_memory $x $y]} {
        continue
      }
      set box [list [expr {$x - $half_span}] [expr {$y - $row_height}] \
        [expr {$x + $half_span}] [expr {$y + $row_height}]]
      set nearest -1
      foreach centre $centres {
        set distance [box_distance {*}$centre $box]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest <= $reach} {
        lappend candidates [list $nearest $x $y]
      }
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  set added 0
  set passed 0
  lassign [clusters_near $centres $region] near own
  foreach candidate $candidates {
    if {$near >= $dense_min && $own > 0} {
      break
    }
    lassign $candidate distance x y
    if {[nearest_box $x $y] <= $snap_limit} {
      continue
    }
    if {[add_cluster $x $y $region try] eq ""} {
      incr passed
      continue
    }
    incr added
    lassign [clusters_near $centres $region] near own
  }
  if {$near < $dense_min || $own == 0} {
    utl::error FLW 976 [format "Only %d clusters (%d %s) within %.1f um of the %s registers, %d added, %d without room" \
      $near $own $region [expr {double($reach) / $dbu}] $region $added $passed]
  }
  lappend dense_figures [format "%s %d within %.1f um (%d %s, %d added, %d candidates without room)" $region $near \
    [expr {double($reach) / $dbu}] $own $region $added $passed]
}

# 4. Fill
# Points of the rows, every fourth row and every micron, each with its distance (x plus y) to the nearest
# cluster's box. A cluster is added at the farthest point while it is beyond the planned reach.
set samples {}
for {set i 0} {$i < [llength $row_ys]} {incr i 4} {
  set y [expr {[lindex $row_ys $i] + $row_height / 2}]
  foreach segment [dict get $rows [lindex $row_ys $i]] {
    lassign $segment lo hi
    for {set x $lo} {$x <= $hi} {incr x $dbu} {
      set nearest -1
      foreach cluster $clusters {
        set distance [box_distance $x $y [lindex $cluster 4]]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      lappend samples [list $x $y $nearest]
    }
  }
}
proc farthest {} {
  global samples
  set worst {0 0 -1}
  foreach sample $samples {
    if {[lindex $sample 2] > [lindex $worst 2]} {
      set worst $sample
    }
  }
  return $worst
}
set fill_clusters 0
while 1 {
  lassign [farthest] x y distance
  if {$distance <= $reach} {
    break
  }
  if {$fill_clusters >= 60} {
    utl::error FLW 964 [format "Still a point %.1f um from a cluster after 60 fill clusters" [expr {double($distance) / $dbu}]]
  }
  add_cluster $x $y fill
  incr fill_clusters
  set box [lindex $clusters end 4]
  set samples [lmap sample $samples {
    lassign $sample sx sy nearest
    list $sx $sy [expr {min($nearest, [box_distance $sx $sy $box])}]
  }]
}
set counts [dict create channel 0 grid 0 control 0 loader 0 fill 0]
foreach cluster $clusters {
  dict incr counts [lindex $cluster 1]
}
utl::report [format "Spare clusters: %d on channel lines, %d on the grid, %d control, %d loader, %d fill; farthest row point %.1f um" \
  {*}[dict values $counts] [expr {double($distance) / $dbu}]]
utl::report "Spare dense groups: [join $dense_figures {; }]"
proc tally {regions} {
  set tally {}
  foreach region {grid control loader} {
    lappend tally "$region [llength [lsearch -all -exact $regions $region]]"
  }
  return [join $tally {, }]
}
utl::report [format "Spare lattice points without a cluster: in channels %s; over memories %s" \
  [tally [dict get $left_out channel]] [tally [dict get $left_out memory]]]
utl::report [format "Spare clusters shifted beyond %.1f um: %s" [expr {double($snap_limit) / $dbu}] \
  [expr {[llength $shifted] ? [join [lmap id $shifted {format spare_c%d $id}] {, }] : "none"}]]

# The new cells' supply pins join the grid's nets
global_connect

# Plan for the spare map: one line a cluster, one a spare and one a cluster's intended point, tab-separated
# The spare check compares the intended points with the map's clusters, which the scan stitching copies.
set plan [open $::env(SPARE_PLAN) w]
puts $plan "# Spare plan of [$block getName], written by flow/spares.tcl: cluster lines give id, region, centre and box (um);"
puts $plan "# spare lines give instance, cluster, region, kind, master, location (um), orientation, clock and tied pins;"
puts $plan "# intended lines give the id and region of each cluster and the point (um) it was placed for."
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
foreach cluster $clusters {
  lassign $cluster id region cx cy box
  puts $plan [join [concat cluster $id $region [um $cx] [um $cy] [lmap value $box {um $value}]] \t]
}
foreach line $spare_lines {
  puts $plan [join [concat spare $line] \t]
}
foreach cluster $clusters {
  lassign $cluster id region cx cy box point
  puts $plan [join [concat intended $id $region [lmap value $point {um $value}]] \t]
}
close $plan

# Share of the placed cells, taps and memories left out
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr placed
  }
}
utl::report [format "Spare cells: %d in %d clusters, %.2f %% of %d placed cells" [llength $spare_lines] \
  [llength $clusters] [expr {100.0 * [llength $spare_lines] / $placed}] $placed]

write_db $::env(RESULTS_DIR)/3_3_place_gp_spares.odb
write_def $::env(RESULTS_DIR)/3_3_place_gp_spares.def
