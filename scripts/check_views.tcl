# Ports of the LEF abstract and the timing models against the final netlist, in openroad

set top $::env(CHECK_TOP)
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# $found holds {port direction} of one view
proc compare {view found} {
  set before $::failures
  dict for {name direction} $::ports {
    if {![dict exists $found $name]} {
      fail "$view: $name missing"
    } elseif {[dict get $found $name] ne $direction} {
      fail "$view: $name is [dict get $found $name], the top has $direction"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $::ports $name]} {
      fail "$view: $name is no port of the top"
    }
  }
  if {$::failures == $before} {
    puts "PASS $view: [dict size $found] signal ports, each as the top has it"
  }
}

# Ports of the top
# The netlist declares one port or bus a line, ahead of its wires and cells.
set ports {}
set netlist [open $::env(CHECK_NETLIST)]
set inside 0
while {[gets $netlist line] >= 0} {
  if {!$inside} {
    set inside [regexp "^module $top\\M" $line]
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $line \
         -> direction bus msb lsb name]} {
    if {$bus eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(input|output|inout)\M} $line]} {
    fail "unread port declaration in $::env(CHECK_NETLIST): $line"
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $netlist
if {![dict size $ports]} {
  fail "no ports of $top in $::env(CHECK_NETLIST)"
  exit 1
}
puts "top $top: [dict size $ports] signal ports"

# LEF abstract
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fail "[file tail $::env(CHECK_LEF)]: no macro $top"
  exit 1
}
set found {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "[$mterm getName]:[$mterm getSigType]"
  } else {
    dict set found [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
if {[lsort $supplies] ne {VDD:POWER VSS:GROUND}} {
  fail "[file tail $::env(CHECK_LEF)]: supply pins are {$supplies}, not VDD and VSS"
}
compare [file tail $::env(CHECK_LEF)] $found

# Timing models, each with one library of one cell
# Buses come with their bits; the bits are compared.
if {![llength $::env(CHECK_LIBS)]} {
  fail "no timing models given"
}
foreach file $::env(CHECK_LIBS) {
  set known [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $file
  set added [lmap library [get_libs -quiet *] {
    set name [get_name $library]
    if {$name in $known} continue
    set name
  }]
  if {[llength $added] != 1} {
    fail "[file tail $file]: read as {$added}, not as one new library"
    continue
  }
  set library [lindex $added 0]
  set cells [lmap cell [get_lib_cells $library/*] {get_name $cell}]
  if {$cells ne [list $top]} {
    fail "$library: cells {$cells}, not $top alone"
    continue
  }
  set found {}
  foreach pin [get_lib_pins $library/$top/*] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} {
      continue
    }
    set direction [get_property $pin direction]
    dict set found [get_name $pin] [string map {bidirect inout tristate output} $direction]
  }
  compare $library $found
}

if {$failures} {
  puts "views: $failures failures"
  exit 1
}
puts "views: every port matches"
exit 0
