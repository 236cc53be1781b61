// One candidate lane. INDEX is the column offset dx + 2 at 20 lanes and the
// lane number within its pixel at 16 lanes, so the lane sees candidate
// (LANES / 4) * step + INDEX of its pixel in search step "step". The step
// comes with the census values of the first stage, and enable with the
// second stage one cycle later.

module ofu_lane #(
  parameter int LANES = 20,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [23:0] reference_census,
  input  logic [23:0] current_census,
  input  logic        enable,
  input  logic [2:0]  step,
  output logic [12:0] best_key
);

  localparam int WIDTH = LANES / 4;

  function automatic logic [4:0] population(input logic [23:0] bits);
    logic [1:0] three [8];
    logic [2:0] six [4];
    logic [3:0] twelve [2];
    for (int group = 0; group < 8; group++) begin
      three[group] = {1'b0, bits[3 * group]} + {1'b0, bits[3 * group + 1]} + {1'b0, bits[3 * group + 2]};
    end
    for (int group = 0; group < 4; group++) begin
      six[group] = {1'b0, three[2 * group]} + {1'b0, three[2 * group + 1]};
    end
    for (int group = 0; group < 2; group++) begin
      twelve[group] = {1'b0, six[2 * group]} + {1'b0, six[2 * group + 1]};
    end
    return {1'b0, twelve[0]} + {1'b0, twelve[1]};
  endfunction

  // candidate of the step, |dx| + |dy| and raster index
  logic [4:0] candidate;
  logic [2:0] distance;

  always_comb begin
    logic [2:0] offset_row;
    logic [2:0] offset_column;
    candidate = 5'(WIDTH * step + INDEX);
    offset_row = 3'(candidate / 5);
    offset_column = 3'(candidate % 5);
    distance = ((offset_row > 3'd2) ? offset_row - 3'd2 : 3'd2 - offset_row)
             + ((offset_column > 3'd2) ? offset_column - 3'd2 : 3'd2 - offset_column);
  end

  // first stage: Hamming cost and the rest of the key
  logic        key_real;
  logic        key_first;
  logic [12:0] key;

  always_ff @(posedge clk) begin
    key_real <= (WIDTH * step + INDEX) < 25;
    key_first <= (step == 3'd0);
    key <= {population(reference_census ^ current_census), distance, candidate};
  end

  // Second stage: replace the best key when the new one is smaller. The lane
  // has no reset, so the gate stays shut while the core is in reset.
  logic best_key_clock;

  ofu_clock_gate u_best_key_gate (
    .clk         (clk),
    .enable      (enable && key_real && (key_first || (key < best_key))),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (best_key_clock)
  );

  always_ff @(posedge best_key_clock) begin
    best_key <= key;
  end

endmodule
