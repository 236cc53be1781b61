# Setup slack at SS of the paths from one register, endpoint by endpoint, on the database of one layout stage, in the
# router's timer with the parasitics that the flow had at that stage

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CONE_DB CONE_SDC CONE_LIBS CONE_PARASITICS CONE_FROM CONE_OUT CONE_RC_SETTINGS CONE_RC_RULES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "missing input: $name is not set"
  }
}
foreach file [concat $::env(CONE_LIBS) [list $::env(CONE_DB) $::env(CONE_SDC) $::env(CONE_RC_SETTINGS)]] {
  if {![file isfile $file]} {
    fail "missing input: $file"
  }
}

foreach lib $::env(CONE_LIBS) {
  read_liberty $lib
}
read_db $::env(CONE_DB)
set ::clock_tree_built 1
read_sdc $::env(CONE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CONE_ROUTER_TCL)]} {
  eval $::env(CONE_ROUTER_TCL)
}

# Parasitics of the stage
# placement: the flow's wire estimate after the tree; global_route: the global routes kept in the database;
# extracted: the routed wires, extracted as the flow's recovery does.
source $::env(CONE_RC_SETTINGS)
set_wire_rc -clock -layer M5
switch -- $::env(CONE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    if {[catch {estimate_parasitics -global_routing} message]} {
      fail "no global routes in $::env(CONE_DB): $message"
    }
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CONE_RC_RULES)
    write_spef $::env(CONE_OUT).spef
    read_spef $::env(CONE_OUT).spef
    file delete $::env(CONE_OUT).spef
  }
  default {
    fail "CONE_PARASITICS is placement, global_route or extracted"
  }
}

set start [get_pins -quiet $::env(CONE_FROM)]
if {[llength $start] != 1} {
  fail "$::env(CONE_FROM) names [llength $start] pins"
}
set out [open $::env(CONE_OUT) w]
puts $out "endpoint\tslack_ps\tcells"
foreach path [find_timing_paths -path_delay max -from $start -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend cells [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  puts $out [format "%s\t%.1f\t%s" [get_full_name [get_property $path endpoint]] [expr {[get_property $path slack]}] \
    [join $cells " "]]
}
puts $out [format "worst\t%.1f\t-" [worst_slack -max]]
close $out
puts "cone of $::env(CONE_FROM) written to $::env(CONE_OUT)"
