../../rtl/amber_ofu.sv
../../rtl/ofu_census.sv
../../rtl/ofu_clock_gate.sv
../../rtl/ofu_csr.sv
../../rtl/ofu_decimator.sv
../../rtl/ofu_fetch.sv
../../rtl/ofu_lane.sv
../../rtl/ofu_loader.sv
../../rtl/ofu_median.sv
../../rtl/ofu_output.sv
../../rtl/ofu_reset_sync.sv
../../rtl/ofu_scheduler.sv
../../rtl/ofu_select.sv
../../rtl/ofu_sram_256x128.sv
../../rtl/ofu_sram_256x64.sv
../../sim/ICGx1_ASAP7_75t_R.sv
../../sim/fakeram_256x128.sv
../../sim/fakeram_256x64.sv
xreset_tb.sv
