// Clock gate wrapper. A register gate is held open while its domain is in reset.
module ofu_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Drive 1 is the smallest cell, for register groups. Drive 8 is for a memory clock pin, which takes 25 fF and
  // allows 227 ps of slew at the slow corner, where the smallest cell gives 385 ps.
  if (DRIVE == 8) begin : g_drive8
    ICGx8DC_ASAP7_75t_R u_icg (
      .GCLK (gated_clk),
      .ENA  (enable | reset),
      .SE   (test_enable),
      .CLK  (clk)
    );
  end else begin : g_drive1
    initial assert (DRIVE == 1) else $fatal(1, "ofu_clock_gate: DRIVE must be 1 or 8");

    ICGx1_ASAP7_75t_R u_icg (
      .GCLK (gated_clk),
      .ENA  (enable | reset),
      .SE   (test_enable),
      .CLK  (clk)
    );
  end

endmodule
