# South macro row and pin edges of amber_ofu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Utilization of the netlist as synthesized
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::report [format "Core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f %%" \
  $core_width $core_height $cell_area $macro_area $utilization]
if {abs($utilization - 52.0) > 1.0} {
  utl::error FLW 901 [format "Utilization %.1f %% is not 52 %%" $utilization]
}

# Macros, by master and instance name
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set banks [find_macro fakeram_256x128 {ref_bank_?(\d)}]
set current_stores [find_macro fakeram_256x64 {cur_store_?(\d)}]
set vector_stores [find_macro fakeram_256x64 {vec_store_?(\d)}]
if {[llength $banks] != 4 || [llength $current_stores] != 2 || [llength $vector_stores] != 2} {
  utl::error FLW 902 "Expected 4 reference banks, 2 current stores and 2 vector stores"
}
set macro_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set store_height [expr {[[[lindex $current_stores 0] getMaster] getHeight] / double($dbu)}]

# Row widths
# The macro halo keeps standard cells and rows 2 um off every macro edge. Bank pairs abut back to back.
set halo $::env(MACRO_ROWS_HALO_X)
set west_strip 35.0
set bank_channel 20.0
set min_pin_channel 10.0
set fixed_width [expr {$west_strip + 6 * $macro_width + 2 * $bank_channel}]
set pin_channel [expr {($core_width - $fixed_width) / 2.0}]
utl::report [format "South row: west strip %.2f, current stores %.2f, channel %.2f, banks 0 and 1 %.2f,\
  banks 2 and 3 %.2f, channel %.2f, vector stores %.2f um" $west_strip $macro_width $pin_channel \
  [expr {2 * $macro_width + $bank_channel}] [expr {2 * $macro_width + $bank_channel}] $pin_channel $macro_width]
if {$pin_channel < $min_pin_channel} {
  utl::error FLW 903 [format "South row needs %.2f um and the core is %.2f um wide" \
    [expr {$fixed_width + 2 * $min_pin_channel}] $core_width]
}
if {$core_height - $bank_height - $halo < 40.0} {
  utl::error FLW 904 "Centre band above the banks is under 40 um"
}

# Placement flush with the south edge
# place_macro snaps each macro so that its M4 pins lie on tracks, whatever the orientation, which lifts
# the flipped ones by 24 nm. Columns start on the site grid.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
proc on_site {x} {
  global site_width core_x0
  return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Current stores, one column facing east
# A stacked store stands two M4 tracks above the one below. The M4 obstructions of both are wide metal,
# which needs 72 nm of space unless the two abut, and abutting leaves the upper store's lowest pin 48 nm from
# the lower one's obstruction.
set stack_gap 0.096
set x [on_site [expr {$core_x0 + $west_strip}]]
put_macro [lindex $current_stores 0] $x $core_y0 MY
put_macro [lindex $current_stores 1] $x [expr {$core_y0 + $store_height + $stack_gap}] MY

# Reference banks, two facing pairs
# Each is flipped top to bottom, so that the read data pins sit at the top, beside the lanes.
set x [on_site [expr {$x + $macro_width + $pin_channel}]]
foreach {west east} $banks {
  put_macro $west $x $core_y0 R180
  put_macro $east [expr {$x + $macro_width + $bank_channel}] $core_y0 MX
  set x [expr {$x + 2 * $macro_width + $bank_channel}]
}

# Vector stores, one column on the east edge facing west
set x [expr {$core_x1 - $macro_width}]
put_macro [lindex $vector_stores 1] $x $core_y0 R0
put_macro [lindex $vector_stores 0] $x [expr {$core_y0 + $store_height + $stack_gap}] R0

# Pin edges
# The vector pins stay above the vector stores, so that they face the output logic.
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set vector_floor [expr {$core_y0 + 2 * $store_height + $stack_gap + $halo}]
set west_pins {}
set east_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    pix_* { lappend west_pins $name }
    vec_* { lappend east_pins $name }
    default { lappend north_pins $name }
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.3f-%.3f" $vector_floor $die_height]
set_io_pin_constraint -pin_names $north_pins -region top:*
