# Amber-OFU, functional mode (ps, fF)

# Clocks
# The speed grade's sign-off configuration and the Makefile set CORE_PERIOD_PS (888.889 or 800). clk_ctrl runs at
# half the core clock.
set core_period $::env(CORE_PERIOD_PS)
set ctrl_period [expr {2 * $core_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ctrl -period $ctrl_period [get_ports clk_ctrl]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The SoC drives both clock pins from one source, clk_ctrl through its divider, and allows them up to 20 ps of
# skew at our boundary. Inter-clock uncertainty replaces the figures above, so it holds that skew on top of them.
set_clock_uncertainty -setup 47 -from clk_core -to clk_ctrl
set_clock_uncertainty -setup 47 -from clk_ctrl -to clk_core
set_clock_uncertainty -hold 28 -from clk_core -to clk_ctrl
set_clock_uncertainty -hold 28 -from clk_ctrl -to clk_core

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Test
# The flow sets SCAN_EN_FREE to leave scan_en switching, so that hold repair also covers the shift paths.
if {!([info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE))} {
    # Scan shift is off in this mode, so the scan multiplexers and clock-gate test enables are static.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The layout flow leaves scan_en free for hold repair only. It switches in the shift mode alone, whose
    # constraints time its setup and hold at the shift period, so its setup at the functional period is left out.
    set_false_path -setup -from [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ctrl_clock [at_mean_arrival clk_ctrl]

# Pixel stream
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast}]
set_input_delay {*}$core_clock -max 400 $pixel_inputs
set_input_delay {*}$core_clock -min 0 $pixel_inputs
set_output_delay {*}$core_clock -max 400 [get_ports pix_tready]
set_output_delay {*}$core_clock -min 0 [get_ports pix_tready]

# Vector stream
set vector_outputs [get_ports {vec_tdata[*] vec_tvalid vec_tlast}]
set_input_delay {*}$core_clock -max 445 [get_ports vec_tready]
set_input_delay {*}$core_clock -min 0 [get_ports vec_tready]
set_output_delay {*}$core_clock -max 445 $vector_outputs
set_output_delay {*}$core_clock -min 0 $vector_outputs

# AXI4-Lite and interrupt
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$ctrl_clock -max 980 $csr_inputs
set_input_delay {*}$ctrl_clock -min 0 $csr_inputs
set_output_delay {*}$ctrl_clock -max 980 $csr_outputs
set_output_delay {*}$ctrl_clock -min 0 $csr_outputs

# Scan chains: chain 0 holds the clk_ctrl registers, chains 1 to 7 the clk_core registers
set core_scan_inputs [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 445 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 445 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ctrl_clock -max 445 [get_ports {scan_in[0]}]
set_input_delay {*}$ctrl_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ctrl_clock -max 445 [get_ports {scan_out[0]}]
set_output_delay {*}$ctrl_clock -min 0 [get_ports {scan_out[0]}]

# Resets
# Both resets are asynchronous and reach only the first flop of their two-flop synchronizers. They get the
# usual port delay so that the timer sees them driven, and the bounds below, which count that delay in.
set_input_delay {*}$core_clock -max 445 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_core_n]
set_input_delay {*}$ctrl_clock -max 445 [get_ports rst_ctrl_n]
set_input_delay {*}$ctrl_clock -min 0 [get_ports rst_ctrl_n]
# rst_core_n is asynchronous: bound it to one core cycle, so that it acts well inside its minimum length of
# 16 core cycles, whatever the clock tree does.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer takes a release of rst_core_n at any time, so a hold check on it means nothing.
set_false_path -hold -from [get_ports rst_core_n]
# rst_ctrl_n is asynchronous: bound it to one control cycle, well inside its minimum length of 8 cycles.
set_max_delay $ctrl_period -ignore_clock_latency -from [get_ports rst_ctrl_n]
# The synchronizer takes a release of rst_ctrl_n at any time, so a hold check on it means nothing.
set_false_path -hold -from [get_ports rst_ctrl_n]
