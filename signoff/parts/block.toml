# Amber-OFU sign-off settings that every level shares: allowed cases, memories, crossings and scan ports

# The SoC divides clk_ctrl by two from the source of clk_core, rising edges aligned
related_clocks = [["clk_core", "clk_ctrl"]]

[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "every access answers OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = [
  "csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]", "csr_wdata[5]", "csr_wdata[6]",
  "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]",
  "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]",
  "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]",
  "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]",
  "csr_wdata[31]", "csr_wstrb[1]", "csr_wstrb[2]", "csr_wstrb[3]",
]
reason = "registers are word-aligned and all their fields lie in bits 4:0, so the byte offset, the upper data bits and the upper strobes are ignored"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["shift"]
reason = "the same synchronizers in the shift mode, whose scan_en switches, so that the capture paths from the reset pins are searched there too"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Second bench of the same top: the halt orders that the locked bench does not drive
[[extra_bench]]
top = "amber_ofu_halt_tb"
files = ["model/ofu_model.sv", "tb/ofu_tb_pkg.sv", "tests/halt/amber_ofu_halt_tb.sv"]
plusargs = ["+test=ctrl_while_error", "+test=clear_before_disable", "+test=reset_in_halt", "+test=rearm_after_window"]
