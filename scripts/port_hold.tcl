# Hold slack at the fast corner of each group of ports in one mode, for the integration notes

foreach lef $::env(PORTS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
read_def $::env(PORTS_DEF)

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PORTS_RC_RULES)
write_spef $::env(PORTS_OUT).spef
read_spef $::env(PORTS_OUT).spef
set ::clock_tree_built 1

# Port groups: name, from or to, ports
set groups {
  {"scan_in into the chains" from {scan_in*}}
  {"csr_* inputs" from {csr_a* csr_w* csr_b* csr_r*}}
  {"pix_* inputs" from {pix_tdata* pix_tvalid pix_tlast}}
  {"vec_tready" from {vec_tready}}
  {"scan_out" to {scan_out*}}
  {"csr_* outputs" to {csr_*}}
  {"vec_* outputs" to {vec_tdata* vec_tvalid vec_tlast}}
  {"pix_tready" to {pix_tready}}
}

set results [dict create]
read_sdc $::env(PORTS_SDC)
set mode $::env(PORTS_MODE)
foreach mode [list $mode] {
  foreach group $groups {
    lassign $group name direction patterns
    set ports [get_ports -quiet $patterns]
    if {$direction eq "from"} {
      set ports [get_ports -quiet -filter "direction == input" $patterns]
      set paths [find_timing_paths -path_delay min -from $ports -group_path_count 1]
    } else {
      set ports [get_ports -quiet -filter "direction == output" $patterns]
      set paths [find_timing_paths -path_delay min -to $ports -group_path_count 1]
    }
    if {[llength $ports] == 0} {
      error "no port in group $name"
    }
    foreach path $paths {
      set slack [expr {[get_property $path slack]}]
      if {![dict exists $results $name] || $slack < [lindex [dict get $results $name] 0]} {
        dict set results $name [list $slack $mode [get_full_name [get_property $path startpoint]]]
      }
    }
  }
}

set table [open $::env(PORTS_OUT).tsv w]
puts $table "ports\tslack_ps\tmode\tstartpoint"
foreach group $groups {
  set name [lindex $group 0]
  if {![dict exists $results $name]} {
    error "no hold path for $name"
  }
  lassign [dict get $results $name] slack mode start
  puts $table [format "%s\t%.1f\t%s\t%s" $name $slack $mode $start]
}
close $table
