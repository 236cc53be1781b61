# Amber-OFU, scan shift mode (ps, fF)

# Clocks
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_ctrl -period 5000 [get_ports clk_ctrl]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The SoC drives both clock pins from one source and allows them up to 20 ps of skew at our boundary.
# Inter-clock uncertainty replaces the figures above, so it holds that skew on top of them.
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
# scan_en switches in this mode, so its paths into every SE pin and clock-gate test enable are timed here, setup
# and hold, at the shift period.

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ctrl_clock [at_mean_arrival clk_ctrl]

# Core ports
set core_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast vec_tready rst_core_n scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {pix_tready vec_tdata[*] vec_tvalid vec_tlast scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Control ports, with chain 0
set ctrl_inputs [get_ports -filter "direction == input" {csr_* rst_ctrl_n scan_in[0]}]
set ctrl_outputs [get_ports -filter "direction == output" {csr_* scan_out[0]}]
set_input_delay {*}$ctrl_clock -max 2000 $ctrl_inputs
set_input_delay {*}$ctrl_clock -min 0 $ctrl_inputs
set_output_delay {*}$ctrl_clock -max 2000 $ctrl_outputs
set_output_delay {*}$ctrl_clock -min 0 $ctrl_outputs

# Resets
# rst_core_n is asynchronous and reaches only the first flop of its synchronizer. The bound, with the port
# delay above inside it, is one cycle of its clock in this mode.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer takes a release of rst_core_n at any time, so a hold check on it means nothing.
set_false_path -hold -from [get_ports rst_core_n]
# rst_ctrl_n is asynchronous: it is bounded to one cycle of its clock in this mode, as rst_core_n.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_ctrl_n]
# The synchronizer takes a release of rst_ctrl_n at any time, so a hold check on it means nothing.
set_false_path -hold -from [get_ports rst_ctrl_n]
