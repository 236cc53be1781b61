# Bad case for flow/check_placed.tcl: clocks only, so every port path is
# unconstrained, and one delay names a port that does not exist.
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_ctrl -period 1777.778 [get_ports clk_ctrl]
set_input_delay 100 -clock clk_core [get_ports pix_tdata_missing]
