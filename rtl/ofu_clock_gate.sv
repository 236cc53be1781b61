// Clock gate wrapper, held open while its domain is in reset.
module ofu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
