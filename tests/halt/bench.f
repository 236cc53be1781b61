// Halt on error testbench, paths from the repository root
model/ofu_model.sv
tb/ofu_tb_pkg.sv
tests/halt/amber_ofu_halt_tb.sv
