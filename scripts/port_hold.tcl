# Hold slack at FF of the paths from and to each group of ports in one mode, on sign-off's layout and parasitics

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {PORTS_DEF PORTS_LEFS PORTS_LIBS PORTS_SPEF PORTS_SDC PORTS_MODE PORTS_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "missing input: $name is not set"
  }
}
foreach file [concat $::env(PORTS_LIBS) $::env(PORTS_LEFS) [list $::env(PORTS_DEF) $::env(PORTS_SPEF) $::env(PORTS_SDC)]] {
  if {![file isfile $file]} {
    fail "missing input: $file"
  }
}

foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PORTS_LEFS) {
  read_lef $lef
}
read_def $::env(PORTS_DEF)
read_spef $::env(PORTS_SPEF)
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(PORTS_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_gated_clock_checks_enabled 1
if {[info exists ::env(PORTS_ROUTER_TCL)]} {
  eval $::env(PORTS_ROUTER_TCL)
}

# Port groups: name, inputs, outputs
# At an output the router takes the capture clock at the reference pin's late arrival, less the reconvergence
# credit, so the output rows come out 14 to 17 ps below sign-off's own output hold rows for the same paths.
set groups {
  {pix_* {pix_tdata* pix_tvalid pix_tlast} {pix_tready}}
  {vec_* {vec_tready} {vec_tdata* vec_tvalid vec_tlast}}
  {csr_* {csr_*} {csr_*}}
  {scan_in {scan_in*} {}}
  {scan_out {} {scan_out*}}
  {scan_en {scan_en} {}}
}

# Worst hold path of a group, as {slack_ps startpoint endpoint}
proc worst_hold {name inputs outputs} {
  set paths {}
  set ports 0
  if {[llength $inputs] > 0} {
    set from [get_ports -quiet -filter "direction == input" $inputs]
    incr ports [llength $from]
    if {[llength $from] > 0} {
      lappend paths {*}[find_timing_paths -path_delay min -from $from -group_path_count 1]
    }
  }
  if {[llength $outputs] > 0} {
    set to [get_ports -quiet -filter "direction == output" $outputs]
    incr ports [llength $to]
    if {[llength $to] > 0} {
      lappend paths {*}[find_timing_paths -path_delay min -to $to -group_path_count 1]
    }
  }
  if {$ports == 0} {
    fail "$::env(PORTS_MODE): no port in group $name"
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set slack [expr {1000.0 * $slack}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    fail "$::env(PORTS_MODE): no timed hold path in group $name"
  }
  return $worst
}

# The functional constraints hold scan_en at 0, which leaves it no path in that mode. Its own row there is timed
# with that case analysis removed, as the layout flow leaves it switching for hold repair, and after every other
# group, so that theirs stay as sign-off reads them. The shift mode's constraints leave it switching.
set table [open $::env(PORTS_OUT) w]
puts $table [join {group slack_ps startpoint endpoint} \t]
foreach group $groups {
  lassign $group name inputs outputs
  if {$name eq "scan_en" && $::env(PORTS_MODE) eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
  lassign [worst_hold $name $inputs $outputs] slack start end
  puts $table [join [list $name [format %.1f $slack] $start $end] \t]
}
close $table
puts "port hold in $::env(PORTS_MODE) written to $::env(PORTS_OUT)"
