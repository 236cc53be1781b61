# gatesyn script: amber_ofu at the slow corner
# gatesyn tools/synth.tcl OUT_DIR SDC_FILE SOURCES..
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set top amber_ofu
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first file sets the units (ps, fF), so the memories, which are in ns and pF, come last.
set liberty {}
foreach vt $::env(SYNTH_VT) {
    lappend liberty {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]]
    lappend liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend liberty $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib
read_liberty {*}$liberty

set lef [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(SYNTH_VT) {
    lappend lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
lappend lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef
read_lef {*}$lef

# Cells kept out of the netlist
# Every flop must have a scan twin (SDFH, QN only), so DFFHQx4, the falling-edge, set/reset and latch cells
# are barred. The scan flops come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Registers
# Keep every RTL register under its own name and polarity, constant and duplicate ones too, so that the
# netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
# Units stay apart only to name their cells, which are optimised across the borders and written flat.
set_keep_hierarchy -all -across
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

set units {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
        dict set units [get_full_name $cell] [get_property $cell ref_name]
    }
}

# Clock gates
# Every gate is the ICG cell u_icg of ofu_clock_gate. One that synthesis finds always enabled would go,
# so all are pinned.
set_dont_touch [get_cells -hierarchical *u_icg]

# Build
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

# Results
write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_estimate > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv

# Cells by unit
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit $top
    dict for {instance module} $units {
        if {[string first $instance/ $name] == 0 || [string first $instance. $name] == 0} {
            set unit $instance
            break
        }
    }
    if {![info exists cells($unit)]} {
        set cells($unit) 0
        set flops($unit) 0
        set area($unit) 0.0
    }
    incr cells($unit)
    incr flops($unit) [string match DFF* [get_property $cell ref_name]]
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}

set report [open $out_dir/cells_by_unit.txt w]
set row "%-22s %-18s %8s %8s %10s"
puts $report [format $row Unit Module Cells Flops {Area (um2)}]
foreach total {cells flops area} { set sum($total) 0 }
foreach unit [lsort [array names cells]] {
    set module [expr {[dict exists $units $unit] ? [dict get $units $unit] : "(top level)"}]
    puts $report [format $row $unit $module $cells($unit) $flops($unit) [format %.1f $area($unit)]]
    foreach total {cells flops area} { set sum($total) [expr {$sum($total) + [set ${total}($unit)]}] }
}
puts $report [format $row Total {} $sum(cells) $sum(flops) [format %.1f $sum(area)]]

# The same by module, with the variants that parameters or constants make taken together
foreach unit [array names cells] {
    set module [expr {[dict exists $units $unit] ? [regsub {(__[0-9a-f]+|\$[0-9]+)$} [dict get $units $unit] {}] : $top}]
    foreach total {cells flops area} {
        if {![info exists by_module($module,$total)]} { set by_module($module,$total) 0 }
        set by_module($module,$total) [expr {$by_module($module,$total) + [set ${total}($unit)]}]
    }
    lappend instances($module) $unit
}
puts $report ""
set row "%-22s %9s %8s %8s %10s"
puts $report [format $row Module Instances Cells Flops {Area (um2)}]
foreach module [lsort [array names instances]] {
    puts $report [format $row $module [llength $instances($module)] $by_module($module,cells) \
        $by_module($module,flops) [format %.1f $by_module($module,area)]]
}
close $report
