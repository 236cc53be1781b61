# Routing of an ECO's changed nets, with the wiring of every other net held as it is

foreach lef $::env(ECO_ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF_IN)
set block [ord::get_db_block]

# Clocks
# Global routing finds the clock nets, and so keeps them to their layers, only through the timer.
foreach lib $::env(ECO_ROUTE_LIBS) {
  read_liberty $lib
}
read_sdc $::env(ECO_ROUTE_SDC)

# Changed nets
set changed {}
set file [open $::env(ECO_ROUTE_NETS)]
foreach name [split [read $file] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the design"
  }
  if {[$net isSpecial]} {
    error "changed net $name is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    puts "changed net $name still has wires, which are removed"
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed [$net getName] $net
}
close $file
if {[dict size $changed] == 0} {
  error "no changed nets in $::env(ECO_ROUTE_NETS)"
}
puts "changed nets: [dict size $changed]"

# Held nets as special wiring
# The router may move routed nets to make way, whatever their wire type, but it never moves special wiring.
# So every held net is made special, with each segment, patch and via copied as a box of its real extent.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      set box [odb::dbSBox_create $swire $via $x $y NONE]
    } else {
      set rect [$shape getBox]
      set box [odb::dbSBox_create $swire [$shape getTechLayer] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE]
    }
    if {$box eq "NULL"} {
      error "a wire shape of held net [$net getName] could not be copied"
    }
    incr count
  }
  if {$count == 0} {
    error "held net [$net getName] has an empty wire"
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "held net [$net getName] has pins but no wiring"
    }
    continue
  }
  incr boxes [hold_net $net]
  incr held
}
puts "held nets: $held as $boxes special boxes"

# Global route
# Layers and capacity as in the flow's global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The few changed nets are routed without timing, since the session has no parasitics.
global_route -critical_nets_percentage 0 -verbose

# Detailed route
set drc_report [file rootname $::env(ECO_ROUTE_DEF_OUT)]_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route violations: $violations"

# Every changed net routed and joined
set faults [check_wiring -verbose]
set unrouted {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
write_def $::env(ECO_ROUTE_DEF_OUT)
if {[llength $unrouted] > 0} {
  error "changed nets left unrouted: $unrouted"
}
if {$faults > 0} {
  error "$faults wiring faults on the changed nets"
}
if {$violations > 0} {
  error "$violations violations left after detailed routing, see $drc_report"
}
