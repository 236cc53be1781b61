// Search pipeline unit test, paths from the repository root
model/ofu_model.sv
rtl/ofu_clock_gate.sv
rtl/ofu_fetch.sv
rtl/ofu_census.sv
rtl/ofu_lane.sv
rtl/ofu_select.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/ICGx8DC_ASAP7_75t_R.sv
sim/fakeram_256x128.sv
sim/fakeram_256x64.sv
tests/search/search_tb.sv
