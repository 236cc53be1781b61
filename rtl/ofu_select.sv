// Selection unit of the search pipeline. We take the least key of the lanes
// of each pixel, turn its raster index back into an offset from the
// predictor, and write the group word in cycle 15: level 0 words go to vector
// store 0, and level 2 and level 1 words to the raw fields of vector store 1.

module ofu_select #(
  parameter int LANES = 20
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [13*LANES-1:0] lane_best,

  input  logic                group_valid,
  input  logic                group_slot,
  input  logic [1:0]          group_level,
  input  logic [3:0]          group_gx,
  input  logic [3:0]          group_gy,
  input  logic                group_last,
  input  logic [4:0]          group_pred_x,
  input  logic [4:0]          group_pred_y,

  input  logic [9:0]          cost_limit,

  output logic                vs0_wr,
  output logic [7:0]          vs0_addr,
  output logic [63:0]         vs0_wdata,
  output logic                vs1_wr,
  output logic [7:0]          vs1_addr,
  output logic [63:0]         vs1_wdata,
  output logic                wr_done,
  output logic                wr_slot,
  output logic [1:0]          wr_level,
  output logic                wr_last
);

  if (LANES != 20 && LANES != 16) begin : g_lanes_check
    initial assert (0) else $fatal(1, "ofu_select: LANES must be 20 or 16");
  end

  localparam int WIDTH = LANES / 4;

  // Every pair of keys is compared at once. Key i wins when it is below the
  // keys before it and not above the keys after it, so exactly one wins.
  function automatic logic [3:0] wins_of(input logic [51:0] keys, input int count);
    logic [3:0] wins;
    wins = '0;
    for (int first = 0; first < count; first++) begin
      wins[first] = 1'b1;
      for (int second = 0; second < count; second++) begin
        if (second < first) begin
          wins[first] = wins[first] && (keys[13 * first +: 13] < keys[13 * second +: 13]);
        end else if (second > first) begin
          wins[first] = wins[first] && (keys[13 * first +: 13] <= keys[13 * second +: 13]);
        end
      end
    end
    return wins;
  endfunction

  function automatic logic [12:0] least(input logic [51:0] keys, input int count);
    logic [3:0]  wins;
    logic [12:0] result;
    wins = wins_of(keys, count);
    result = '0;
    for (int index = 0; index < count; index++) begin
      result = result | ({13{wins[index]}} & keys[13 * index +: 13]);
    end
    return result;
  endfunction

  // Winning cost and offset. Each key is decoded beside the comparisons, and
  // the winner picks one of the decoded values.
  function automatic logic [14:0] least_decoded(input logic [51:0] keys, input int count);
    logic [3:0]  wins;
    logic [14:0] result;
    wins = wins_of(keys, count);
    result = '0;
    for (int index = 0; index < count; index++) begin
      logic [4:0] raster;
      logic [4:0] offset_x;
      logic [4:0] offset_y;
      raster = keys[13 * index +: 5];
      offset_x = 5'd0;
      offset_y = 5'd0;
      for (int candidate = 0; candidate < 25; candidate++) begin
        if (raster == 5'(candidate)) begin
          offset_x = 5'(candidate % 5 - 2);
          offset_y = 5'(candidate / 5 - 2);
        end
      end
      result = result | ({15{wins[index]}} & {keys[13 * index + 8 +: 5], offset_y, offset_x});
    end
    return result;
  endfunction

  // group cycles 1 to 14
  logic [14:1] cycle_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_valid <= '0;
    end else begin
      cycle_valid <= {cycle_valid[13:1], group_valid};
    end
  end

  // descriptor, held in cycles 5 to 9 and 10 to 14
  logic       middle_slot;
  logic [1:0] middle_level;
  logic [3:0] middle_gx;
  logic [3:0] middle_gy;
  logic       middle_last;
  logic [4:0] middle_pred_x;
  logic [4:0] middle_pred_y;
  logic       final_slot;
  logic [1:0] final_level;
  logic [3:0] final_gx;
  logic [3:0] final_gy;
  logic       final_last;
  logic [4:0] final_pred_x;
  logic [4:0] final_pred_y;

  always_ff @(posedge clk) begin
    if (cycle_valid[4]) begin
      middle_slot <= group_slot;
      middle_level <= group_level;
      middle_gx <= group_gx;
      middle_gy <= group_gy;
      middle_last <= group_last;
      middle_pred_x <= group_pred_x;
      middle_pred_y <= group_pred_y;
    end
    if (cycle_valid[9]) begin
      final_slot <= middle_slot;
      final_level <= middle_level;
      final_gx <= middle_gx;
      final_gy <= middle_gy;
      final_last <= middle_last;
      final_pred_x <= middle_pred_x;
      final_pred_y <= middle_pred_y;
    end
  end

  // per-pixel minimum, ready in cycle 14
  logic [14:0] winner [4];

  if (LANES == 20) begin : g_two_steps
    logic [12:0] partial [4][2];

    always_ff @(posedge clk) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        partial[pixel][0] <= least({13'd0, lane_best[13 * WIDTH * pixel +: 39]}, 3);
        partial[pixel][1] <= least({26'd0, lane_best[13 * (WIDTH * pixel + 3) +: 26]}, 2);
      end
    end

    always_ff @(posedge clk) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        winner[pixel] <= least_decoded({26'd0, partial[pixel][1], partial[pixel][0]}, 2);
      end
    end
  end else begin : g_one_step
    always_ff @(posedge clk) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        winner[pixel] <= least_decoded(lane_best[13 * WIDTH * pixel +: 52], 4);
      end
    end
  end

  // word assembly, cycle 14
  logic [4:0]  limit;
  logic [63:0] word;
  logic [7:0]  address;

  always_comb begin
    limit = cost_limit[5 * final_slot +: 5];
    for (int pixel = 0; pixel < 4; pixel++) begin
      logic [4:0] cost;
      logic [4:0] offset_x;
      logic [4:0] offset_y;
      {cost, offset_y, offset_x} = winner[pixel];
      word[16 * pixel +: 16] = {cost <= limit, cost, final_pred_y + offset_y, final_pred_x + offset_x};
    end
    case (final_level)
      2'd0:    address = {final_gy, final_gx};
      2'd1:    address = {2'b10, final_gy[2:0], final_gx[2:0]};
      default: address = {4'b1100, final_gy[1:0], final_gx[1:0]};
    endcase
  end

  // write, cycle 15
  logic        write_level0;
  logic        write_coarse;
  logic        write_done;
  logic [7:0]  write_address;
  logic [63:0] write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_level0 <= 1'b0;
      write_coarse <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_done <= cycle_valid[14];
      write_level0 <= cycle_valid[14] && (final_level == 2'd0);
      write_coarse <= cycle_valid[14] && (final_level != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    write_address <= address;
    write_word <= word;
    wr_slot <= final_slot;
    wr_level <= final_level;
    wr_last <= final_last;
  end

  assign vs0_wr = write_level0;
  assign vs0_addr = write_address;
  assign vs0_wdata = write_word;
  assign vs1_wr = write_coarse;
  assign vs1_addr = write_address;
  assign vs1_wdata = write_word;
  assign wr_done = write_done;

endmodule
