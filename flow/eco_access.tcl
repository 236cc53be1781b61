# Old wires that shut the router out of a new cell's pins (DRT-0073), or that hem in a violation the router
# left, are taken off, and their nets join the nets to route

foreach lef $::env(ECO_ACCESS_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ACCESS_DEF_IN)
set block [ord::get_db_block]

# Pins without access
set pin_boxes {}
set file [open $::env(ECO_ACCESS_PINS)]
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    utl::error FLW 972 "no pin $line"
  }
  foreach geometry [[$inst findITerm $pin_name] getGeometries] {
    lappend pin_boxes [lindex $geometry end]
  }
}
close $file

# Violations left by the router, in microns, widened by 0.1 um
set units [$block getDbUnitsPerMicron]
set file [open $::env(ECO_ACCESS_BOXES)]
foreach line [split [read $file] \n] {
  if {[llength $line] != 4} {
    continue
  }
  lassign [lmap value $line {expr {round(($value) * $units)}}] x0 y0 x1 y1
  set box [odb::Rect]
  $box init [expr {$x0 - $units / 10}] [expr {$y0 - $units / 10}] [expr {$x1 + $units / 10}] [expr {$y1 + $units / 10}]
  lappend pin_boxes $box
}
close $file

# Nets already to route
set file [open $::env(ECO_ACCESS_NETS)]
set routed [lsearch -all -inline -not [split [read $file] \n] {}]
close $file

# Held wires on M1 to M3, and their vias, over those pins and violations
set added {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getName] in $routed} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {M1 M2 M3}} {
      continue
    }
    set rect [$shape getBox]
    set over 0
    foreach box $pin_boxes {
      if {[$rect intersects $box]} {
        set over 1
        break
      }
    }
    if {$over} {
      lappend added [$net getName]
      odb::dbWire_destroy $wire
      break
    }
  }
}
if {[llength $added] == 0} {
  utl::error FLW 973 "no held wire lies over the pins without access or the violations"
}
utl::report "Nets taken up: [llength $added]"
set file [open $::env(ECO_ACCESS_NETS) a]
puts $file [join $added \n]
close $file
write_def $::env(ECO_ACCESS_DEF_OUT)
