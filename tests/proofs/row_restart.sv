// Reference rows restart at row 0 after a core reset, seen where the decimator folds them into level 2
module row_restart #(
  parameter int ASSUME = 0
) (
  input logic       clk,
  input logic       rst,
  input logic       fold_valid,
  input logic [4:0] fold_row
);
  // A cycle in reset arms the check of the next fold, which may itself fall in reset.
  logic pending = 1'b0;

  always_ff @(posedge clk) begin
    pending <= rst || (pending && !fold_valid);
  end

  // ASSUME takes the restart as given, for the proofs that rest on it.
  if (ASSUME) begin : given
    always @* begin
      if (pending && fold_valid) assume (fold_row == 5'd0);
    end
  end else begin : proved
    always @* begin
      if (pending && fold_valid) assert (fold_row == 5'd0);
    end
  end
endmodule
