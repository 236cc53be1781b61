# Health of a placed or routed block: constraints, macros and supplies
# Environment: CHECK_LEFS, CHECK_LIBS, CHECK_DEF, CHECK_SDC

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

set failures 0

# Constraints
# check_setup lists unconstrained endpoints, unclocked registers, loops and
# generated clocks without a source; the Makefile also fails on any warning
# that a constraint matched nothing.
puts "CHECK setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Macros: placed, inside the core, and apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    puts "FAIL macro [$inst getName] is not placed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
      incr failures
    }
  }
}
puts "CHECK macros: [llength $macros] checked"

# Standard cells legal
puts "CHECK placement"
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr failures
}

# Supplies: every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  puts "CHECK power grid $net"
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL power grid $net: $message"
    incr failures
  }
}

puts "CHECK failures $failures"
if {$failures > 0} {
  exit 1
}
