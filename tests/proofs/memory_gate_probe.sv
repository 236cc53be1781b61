// Memory wrapper of either size with its macro's clock and chip enable pins brought out
module memory_gate_probe #(
  parameter int WIDTH = 128
) (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  output logic macro_clock,
  output logic macro_enable
);

  // The read data goes nowhere, so the macro's array drops out of the model.
  if (WIDTH == 128) begin : g_wide
    ofu_sram_256x128 u_wrapper (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (8'd0),
      .wdata   ('0),
      .rdata   ()
    );

    assign macro_clock  = u_wrapper.u_macro.clk;
    assign macro_enable = u_wrapper.u_macro.ce_in;
  end else begin : g_narrow
    ofu_sram_256x64 u_wrapper (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (8'd0),
      .wdata   ('0),
      .rdata   ()
    );

    assign macro_clock  = u_wrapper.u_macro.clk;
    assign macro_enable = u_wrapper.u_macro.ce_in;
  end

endmodule
