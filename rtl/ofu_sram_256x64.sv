// Wrapper of the 256x64 single-port SRAM macro.
module ofu_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic macro_clk;

  // Clocked only in cycles that sample a chip enable. The gate stays shut in reset, since the macro holds no
  // state that a reset clears.
  ofu_clock_gate #(
    .DRIVE (8)
  ) u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
