# Metal-only ECO: spare pins reconnected as the plan says, with every cell kept where it is

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]

# Start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Reconnections
set changed [dict create]
set count 0
set file [open $::env(ECO_PLAN)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] action inst_name pin_name net_name
  if {$action ne "connect"} {
    utl::error FLW 980 "unknown plan line: $line"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 982 "no pin $inst_name/$pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $net_name]} {
      utl::error FLW 983 "net $net_name is neither in the design nor a new net"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  # Spares and their ties are kept from the optimizers; the flag is lifted for the change alone.
  set old [$iterm getNet]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    if {[$old isSpecial]} {
      utl::error FLW 984 "$inst_name/$pin_name is on the special net [$old getName]"
    }
    dict set changed [$old getName] 1
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_keep
  }
  set net_keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_keep
  $inst setDoNotTouch $keep
  dict set changed $net_name 1
  incr count
}
close $file

# Nothing but connections changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 985 "cell $name was added, moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  utl::error FLW 986 "the number of cells changed"
}

# Nets whose pins changed, for routing; a net left with one pin keeps no wire
set routed [open $::env(ECO_NETS_OUT) w]
set single 0
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts $routed $name
  } else {
    incr single
  }
}
close $routed
puts "Pins reconnected: $count"
puts "Nets changed: [dict size $changed], of which $single are left with one pin"
write_def $::env(ECO_DEF_OUT)
