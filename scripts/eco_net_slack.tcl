# Worst setup or hold slack of the paths through each net of a list, at one corner in the functional mode

foreach lef $::env(SLACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_def $::env(SLACK_DEF)

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SLACK_RC_RULES)
write_spef $::env(SLACK_OUT).spef
read_spef $::env(SLACK_OUT).spef
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

# One line a net; a net that this layout lacks reads as absent
set kind $::env(SLACK_KIND)
set table [open $::env(SLACK_OUT).tsv w]
puts $table "net\t${kind}_slack_ps\tstartpoint\tendpoint"
set file [open $::env(SLACK_NETS)]
set count 0
foreach name [split [read $file] \n] {
  if {$name eq ""} {
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $table "$name\tabsent\t-\t-"
    continue
  }
  set paths [find_timing_paths -path_delay $kind -through $net -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $table "$name\tunconstrained\t-\t-"
    continue
  }
  set path [lindex $paths 0]
  puts $table [format "%s\t%.1f\t%s\t%s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  incr count
}
close $file
close $table
if {$count == 0} {
  error "no listed net is timed"
}
puts "nets timed: $count"
