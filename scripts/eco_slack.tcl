# Worst slack of the paths that an ECO changed: through the output of every added cell, through the driver of
# every old net that gained a branch or was routed again, and into the D pin of every changed register, at one
# corner in the functional mode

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

# Pins of the change
set pins {}
set file [open $::env(SLACK_CELLS)]
foreach line [lrange [split [read $file] \n] 1 end] {
  lassign [split $line \t] change name master
  if {$change ne "added"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    lappend pins $pin
  }
  # An old net that gained a branch is timed through its old driver, for the old loads too
  if {[string match *branch* $name]} {
    set net [get_nets -of_objects [get_pins $name/A]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend pins $driver
    }
    foreach driver [get_ports -quiet -of_objects $net -filter "direction == input"] {
      lappend pins $driver
    }
  }
}
close $file
set file [open $::env(SLACK_ROUTED)]
foreach name [split [read $file] \n] {
  set net [get_nets -quiet $name]
  if {$name ne "" && $net ne ""} {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend pins $driver
    }
  }
}
close $file
set file [open $::env(SLACK_PATCH)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "changed"} {
    lappend pins [get_pins "[lindex $line 1]/D"]
  }
}
close $file
if {[llength $pins] == 0} {
  error "no pin of the change found"
}

set kind $::env(SLACK_KIND)
set worst ""
foreach pin $pins {
  foreach path [find_timing_paths -path_delay $kind -through $pin -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
set table [open $::env(SLACK_OUT).txt w]
puts $table [format "%s\t%.1f\t%s\t%s" $kind [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
close $table
puts "worst $kind slack through the change: [lindex $worst 0] ps, [lindex $worst 1] to [lindex $worst 2]"
