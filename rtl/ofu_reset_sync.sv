// Two-flop reset synchronizer, active-high synchronous reset out.
module ofu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= reset_n;
    second_stage <= first_stage;
  end

  assign reset = !second_stage;

endmodule
