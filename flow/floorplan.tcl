# Macro placement and pin edges of amber_ofu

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
# The rule is taken on the area that synthesis reports, as the outline was sized. The cells' LEF outlines are
# about 1 % larger and are reported beside it.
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
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * $::env(SYNTH_AREA) / $core_area}]
utl::report [format "Core %.2f x %.2f um, synthesized area %.1f um2, utilization %.1f %%; LEF outlines: cells %.1f um2,\
  macros %.1f um2, %.1f %%" $core_width $core_height $::env(SYNTH_AREA) $utilization $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# The outline rule of the level: 52 % for the full-size outline, 65 % for the compact one
set rule $::env(FLOORPLAN_UTILIZATION)
if {abs($utilization - $rule) > 1.0} {
  utl::error FLW 901 [format "Utilization %.1f %% is not %s %%" $utilization $rule]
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

# Placement helpers
# place_macro snaps each macro so that its M4 pins lie on tracks, whatever the orientation, which lifts
# the flipped ones by 24 nm. Columns start on the site grid.
set halo $::env(MACRO_ROWS_HALO_X)
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
proc on_site {x} {
  global site_width core_x0
  return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# A stacked store stands two M4 tracks above the one below. The M4 obstructions of both are wide metal,
# which needs 72 nm of space unless the two abut, and abutting leaves the upper store's lowest pin 48 nm from
# the lower one's obstruction.
set stack_gap 0.096
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set stack_height [expr {2 * $store_height + $stack_gap}]
set bank_channel $::env(FLOORPLAN_BANK_CHANNEL)
set min_pin_channel 10.0
set arrangement $::env(FLOORPLAN_ARRANGEMENT)

# Reference banks, two facing pairs from x, flush with the south edge
# Each is flipped top to bottom, so that the read data pins sit at the top, beside the lanes.
proc put_banks {x} {
  global banks macro_width bank_channel core_y0
  foreach {west east} $banks {
    put_macro $west $x $core_y0 R180
    put_macro $east [expr {$x + $macro_width + $bank_channel}] $core_y0 MX
    set x [expr {$x + 2 * $macro_width + $bank_channel}]
  }
}

switch -- $arrangement {
  row {
    # South row: west strip, current stores facing east, the banks, and the vector stores facing west
    # on the east edge. The pin channels take what the rest leaves.
    set west_strip $::env(FLOORPLAN_WEST_STRIP)
    set fixed_width [expr {$west_strip + 6 * $macro_width + 2 * $bank_channel}]
    set pin_channel [expr {($core_width - $fixed_width) / 2.0}]
    utl::report [format "South row: west strip %.2f, current stores %.2f, channel %.2f, banks 0 and 1 %.2f,\
      banks 2 and 3 %.2f, channel %.2f, vector stores %.2f um" $west_strip $macro_width $pin_channel \
      [expr {2 * $macro_width + $bank_channel}] [expr {2 * $macro_width + $bank_channel}] $pin_channel $macro_width]
    if {$pin_channel < $min_pin_channel} {
      utl::error FLW 903 [format "South row needs %.2f um and the core is %.2f um wide" \
        [expr {$fixed_width + 2 * $min_pin_channel}] $core_width]
    }
    set x [on_site [expr {$core_x0 + $west_strip}]]
    put_macro [lindex $current_stores 0] $x $core_y0 MY
    put_macro [lindex $current_stores 1] $x [expr {$core_y0 + $store_height + $stack_gap}] MY
    put_banks [on_site [expr {$x + $macro_width + $pin_channel}]]
    set x [expr {$core_x1 - $macro_width}]
    put_macro [lindex $vector_stores 1] $x $core_y0 R0
    put_macro [lindex $vector_stores 0] $x [expr {$core_y0 + $store_height + $stack_gap}] R0
    set west_pin_span [list 0.0 $die_height]
    set east_pin_span [list [expr {$core_y0 + $stack_height + $halo}] $die_height]
  }
  corners {
    # Stores in the north corners, flush with the north edge, the current stores facing east and the vector
    # stores facing west, so that both face the band above the banks. The four banks stand alone in the
    # south row, which widens their channels for the lanes. The loader and the output logic take the
    # south corners, under the stores, and the west and east pins stay below the stores.
    set side_channel $::env(FLOORPLAN_SIDE_CHANNEL)
    set bank_channel [expr {($core_width - 2 * ($macro_width + $side_channel) - 4 * $macro_width) / 2.0}]
    utl::report [format "Corners: stores %.2f, side channel %.2f, banks 0 and 1 with %.2f, banks 2 and 3 with %.2f,\
      side channel %.2f, stores %.2f um; stores from %.2f um up" $macro_width $side_channel $bank_channel \
      $bank_channel $side_channel $macro_width [expr {$core_y1 - $stack_height}]]
    if {$bank_channel < 20.0} {
      utl::error FLW 903 [format "Bank channels of %.2f um, under 20 um" $bank_channel]
    }
    set y [expr {$core_y1 - $stack_height}]
    put_macro [lindex $current_stores 0] $core_x0 $y MY
    put_macro [lindex $current_stores 1] $core_x0 [expr {$y + $store_height + $stack_gap}] MY
    set x [expr {$core_x1 - $macro_width}]
    put_macro [lindex $vector_stores 1] $x $y R0
    put_macro [lindex $vector_stores 0] $x [expr {$y + $store_height + $stack_gap}] R0
    put_banks [on_site [expr {$core_x0 + $macro_width + $side_channel}]]
    set west_pin_span [list 0.0 [expr {$y - $halo}]]
    set east_pin_span [list 0.0 [expr {$y - $halo}]]
  }
  default {
    utl::error FLW 905 "Unknown FLOORPLAN_ARRANGEMENT $arrangement"
  }
}
if {$core_height - $bank_height - $halo < $::env(FLOORPLAN_BAND_FLOOR)} {
  utl::error FLW 904 "Band above the banks is under $::env(FLOORPLAN_BAND_FLOOR) um"
}

# Pin edges
# The pixel and vector pins stay beside the logic that they serve, clear of the stores. flow/pins.tcl or the
# compact outline's pin file places them, and these regions hold for any pin that those leave to the placer.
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
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" {*}$west_pin_span]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.3f-%.3f" {*}$east_pin_span]
set_io_pin_constraint -pin_names $north_pins -region top:*
