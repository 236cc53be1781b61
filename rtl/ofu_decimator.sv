// Decimator. We build levels 1 and 2 of the current and reference windows as
// rounded 2x2 means while the loader writes level 0. Upper rows leave their
// horizontal pair sums in a row buffer, and the lower row adds its own pair
// sums to them. Finished current words and reference rows wait in holding
// registers until the loader writes them.

module ofu_decimator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // current level 0 words, in order from word 0
  input  logic         cur_valid,
  input  logic [7:0]   cur_index,
  input  logic [63:0]  cur_data,
  input  logic         cur_slot,

  // reference beats
  input  logic         ref_valid,
  input  logic [5:0]   ref_row,
  input  logic [1:0]   ref_word,
  input  logic [127:0] ref_data,
  input  logic         ref_slot,

  // finished current words
  output logic         cur_pending_valid,
  output logic [1:0]   cur_pending_count,
  output logic [7:0]   cur_pending_addr,
  output logic [63:0]  cur_pending_data,
  output logic         cur_pending_slot,
  input  logic         cur_pending_taken,

  // finished reference rows
  output logic         ref_level1_valid,
  output logic [4:0]   ref_level1_row,
  output logic         ref_level1_slot,
  output logic [255:0] ref_level1_data,
  input  logic         ref_level1_taken,
  output logic         ref_level2_valid,
  output logic [3:0]   ref_level2_row,
  output logic         ref_level2_slot,
  output logic [127:0] ref_level2_data,
  input  logic         ref_level2_taken,

  output logic         busy
);

  function automatic logic [7:0] rounded_mean(input logic [8:0] upper, input logic [8:0] lower);
    return 8'(({1'b0, upper} + {1'b0, lower} + 10'd2) >> 2);
  endfunction

  // ---------------------------------------------------------------------
  // Current window. Word k holds linear pixels 8k to 8k+7 of the 36x36
  // window, so its first column steps through nine phases of 8k mod 36.

  logic [3:0] word_phase;
  logic [5:0] word_row;
  logic [3:0] phase;
  logic [5:0] row;
  logic [5:0] first_column;

  assign phase = (cur_index == 8'd0) ? 4'd0 : word_phase;
  assign row   = (cur_index == 8'd0) ? 6'd0 : word_row;

  always_comb begin
    case (phase)
      4'd0:    first_column = 6'd0;
      4'd1:    first_column = 6'd8;
      4'd2:    first_column = 6'd16;
      4'd3:    first_column = 6'd24;
      4'd4:    first_column = 6'd32;
      4'd5:    first_column = 6'd4;
      4'd6:    first_column = 6'd12;
      4'd7:    first_column = 6'd20;
      default: first_column = 6'd28;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_phase <= 4'd0;
      word_row   <= 6'd0;
    end else if (cur_valid) begin
      word_phase <= (phase == 4'd8) ? 4'd0 : phase + 4'd1;
      word_row   <= row + {5'd0, (phase == 4'd4) || (phase == 4'd8)};
    end
  end

  // pair sums of the word and where each pair lands at level 1
  logic       sum_clock;
  logic [8:0] cur_sum [4];
  logic [3:0] cur_column [4];
  logic [3:0] cur_pair_row [4];
  logic [3:0] cur_in_tile;
  logic [3:0] cur_lower;
  logic       cur_sum_valid;
  logic       cur_sum_slot;

  ofu_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (cur_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    for (int pair = 0; pair < 4; pair++) begin
      logic [5:0] column;
      logic [5:0] pixel_row;
      column    = first_column + 6'(2 * pair);
      pixel_row = row;
      if (column >= 6'd36) begin
        column    = column - 6'd36;
        pixel_row = row + 6'd1;
      end
      cur_sum[pair]      <= {1'b0, cur_data[16 * pair +: 8]} + {1'b0, cur_data[16 * pair + 8 +: 8]};
      cur_column[pair]   <= 4'(column[5:1] - 5'd1);
      cur_pair_row[pair] <= 4'((pixel_row - 6'd2) >> 1);
      cur_in_tile[pair]  <= (column >= 6'd2) && (column <= 6'd33) && (pixel_row >= 6'd2) && (pixel_row <= 6'd33);
      cur_lower[pair]    <= pixel_row[0];
    end
    cur_sum_slot <= cur_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_sum_valid <= 1'b0;
    end else begin
      cur_sum_valid <= cur_valid;
    end
  end

  // Level 1 rows of the current window, in two steps: the upper pair sums
  // are looked up first, and the next cycle writes the means.
  logic        look_clock;
  logic        look_valid;
  logic [8:0]  look_upper [4];
  logic [8:0]  look_sum [4];
  logic [15:0] look_mean_select [4];
  logic [15:0] look_sum_select [4];
  logic [1:0]  look_half;
  logic [3:0]  look_half_row [2];
  logic        row_clock;
  logic [8:0]  upper_sum [16];
  logic [7:0]  level1_pixel [16];
  logic        half_done [2];
  logic [3:0]  half_row [2];

  ofu_clock_gate u_look_gate (
    .clk         (clk),
    .enable      (cur_sum_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (look_clock)
  );

  always_ff @(posedge look_clock) begin
    look_half        <= 2'b00;
    look_half_row[0] <= cur_pair_row[0];
    look_half_row[1] <= cur_pair_row[0];
    for (int pair = 0; pair < 4; pair++) begin
      look_upper[pair]       <= upper_sum[cur_column[pair]];
      look_sum[pair]         <= cur_sum[pair];
      look_mean_select[pair] <= (cur_in_tile[pair] && cur_lower[pair]) ? (16'd1 << cur_column[pair]) : 16'd0;
      look_sum_select[pair]  <= (cur_in_tile[pair] && !cur_lower[pair]) ? (16'd1 << cur_column[pair]) : 16'd0;
      if (cur_in_tile[pair] && cur_lower[pair] && (cur_column[pair] == 4'd7)) begin
        look_half[0]     <= 1'b1;
        look_half_row[0] <= cur_pair_row[pair];
      end
      if (cur_in_tile[pair] && cur_lower[pair] && (cur_column[pair] == 4'd15)) begin
        look_half[1]     <= 1'b1;
        look_half_row[1] <= cur_pair_row[pair];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= cur_sum_valid;
    end
  end

  ofu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (look_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    for (int pair = 0; pair < 4; pair++) begin
      for (int column = 0; column < 16; column++) begin
        if (look_mean_select[pair][column]) begin
          level1_pixel[column] <= rounded_mean(look_upper[pair], look_sum[pair]);
        end
        if (look_sum_select[pair][column]) begin
          upper_sum[column] <= look_sum[pair];
        end
      end
    end
  end

  always_comb begin
    half_done[0] = look_valid && look_half[0];
    half_done[1] = look_valid && look_half[1];
    half_row[0]  = look_half_row[0];
    half_row[1]  = look_half_row[1];
  end

  // level 2 of the current window, from each finished level 1 word
  logic       word_done;
  logic       word_half;
  logic [3:0] word_level1_row;
  logic       quad_clock;
  logic       quad_load;
  logic [7:0] quad_pixel [8];
  logic [8:0] quad_sum [4];
  logic [8:0] quad_upper [4];
  logic [1:0] quad_lower_select;
  logic [1:0] quad_upper_select;
  logic       quad_valid;
  logic       quad_half;
  logic [3:0] quad_level1_row;
  logic [8:0] upper_quad [8];
  logic [7:0] level2_pixel [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      word_done  <= 1'b0;
      quad_load  <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      word_done  <= half_done[0] || half_done[1];
      quad_load  <= word_done;
      quad_valid <= quad_load;
    end
  end

  always_ff @(posedge clk) begin
    if (half_done[0] || half_done[1]) begin
      word_half       <= half_done[1];
      word_level1_row <= half_done[1] ? half_row[1] : half_row[0];
    end
  end

  ofu_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (word_done || quad_load || quad_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (quad_clock)
  );

  always_ff @(posedge quad_clock) begin
    if (word_done) begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        quad_pixel[pixel] <= level1_pixel[{word_half, 3'(pixel)}];
      end
      quad_half       <= word_half;
      quad_level1_row <= word_level1_row;
    end
    if (quad_load) begin
      for (int pair = 0; pair < 4; pair++) begin
        quad_sum[pair]   <= {1'b0, quad_pixel[2 * pair]} + {1'b0, quad_pixel[2 * pair + 1]};
        quad_upper[pair] <= upper_quad[{quad_half, 2'(pair)}];
      end
      quad_lower_select <= quad_level1_row[0] ? (2'b01 << quad_half) : 2'b00;
      quad_upper_select <= quad_level1_row[0] ? 2'b00 : (2'b01 << quad_half);
    end
    if (quad_valid) begin
      for (int half = 0; half < 2; half++) begin
        for (int pair = 0; pair < 4; pair++) begin
          if (quad_lower_select[half]) begin
            level2_pixel[4 * half + pair] <= rounded_mean(quad_upper[pair], quad_sum[pair]);
          end
          if (quad_upper_select[half]) begin
            upper_quad[4 * half + pair] <= quad_sum[pair];
          end
        end
      end
    end
  end

  // finished current words: level 1 left and right halves, level 2 rows
  logic       left_pending;
  logic       right_pending;
  logic       level2_pending;
  logic [3:0] left_row;
  logic [3:0] right_row;
  logic [2:0] level2_row;
  logic       pending_slot;
  logic       level2_done;

  assign level2_done = quad_valid && quad_half && quad_level1_row[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      left_pending   <= 1'b0;
      right_pending  <= 1'b0;
      level2_pending <= 1'b0;
    end else begin
      if (half_done[0]) begin
        left_pending <= 1'b1;
      end else if (cur_pending_taken && left_pending) begin
        left_pending <= 1'b0;
      end
      if (half_done[1]) begin
        right_pending <= 1'b1;
      end else if (cur_pending_taken && !left_pending && right_pending) begin
        right_pending <= 1'b0;
      end
      if (level2_done) begin
        level2_pending <= 1'b1;
      end else if (cur_pending_taken && !left_pending && !right_pending) begin
        level2_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (half_done[0]) begin
      left_row <= half_row[0];
    end
    if (half_done[1]) begin
      right_row <= half_row[1];
    end
    if (level2_done) begin
      level2_row <= quad_level1_row[3:1];
    end
    if (cur_sum_valid) begin
      pending_slot <= cur_sum_slot;
    end
  end

  always_comb begin
    cur_pending_valid = left_pending || right_pending || level2_pending;
    cur_pending_count = {1'b0, left_pending} + {1'b0, right_pending} + {1'b0, level2_pending};
    cur_pending_slot  = pending_slot;
    if (left_pending) begin
      cur_pending_addr = 8'd162 + {3'd0, left_row, 1'b0};
      for (int pixel = 0; pixel < 8; pixel++) begin
        cur_pending_data[8 * pixel +: 8] = level1_pixel[pixel];
      end
    end else if (right_pending) begin
      cur_pending_addr = 8'd163 + {3'd0, right_row, 1'b0};
      for (int pixel = 0; pixel < 8; pixel++) begin
        cur_pending_data[8 * pixel +: 8] = level1_pixel[8 + pixel];
      end
    end else begin
      cur_pending_addr = 8'd194 + {5'd0, level2_row};
      for (int pixel = 0; pixel < 8; pixel++) begin
        cur_pending_data[8 * pixel +: 8] = level2_pixel[pixel];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Reference window. Beat w of row r holds pixels 16w to 16w+15 of the row.

  logic       ref_sum_clock;
  logic [8:0] ref_sum [8];
  logic       ref_sum_valid;
  logic [5:0] ref_sum_row;
  logic [1:0] ref_sum_word;
  logic       ref_sum_slot;

  ofu_clock_gate u_ref_sum_gate (
    .clk         (clk),
    .enable      (ref_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (ref_sum_clock)
  );

  always_ff @(posedge ref_sum_clock) begin
    for (int pair = 0; pair < 8; pair++) begin
      ref_sum[pair] <= {1'b0, ref_data[16 * pair +: 8]} + {1'b0, ref_data[16 * pair + 8 +: 8]};
    end
    ref_sum_row  <= ref_row;
    ref_sum_word <= ref_word;
    ref_sum_slot <= ref_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_sum_valid <= 1'b0;
    end else begin
      ref_sum_valid <= ref_valid;
    end
  end

  // level 1 reference rows, upper sums looked up a cycle ahead
  logic       ref_look_clock;
  logic       ref_look_valid;
  logic [8:0] ref_look_upper [8];
  logic [8:0] ref_look_sum [8];
  logic [5:0] ref_look_row;
  logic [1:0] ref_look_word;
  logic [3:0] ref_look_select;
  logic       ref_look_slot;
  logic       ref_row_clock;
  logic [8:0] ref_upper_sum [32];
  logic [7:0] ref_level1_pixel [32];
  logic       ref_row_done;

  ofu_clock_gate u_ref_look_gate (
    .clk         (clk),
    .enable      (ref_sum_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (ref_look_clock)
  );

  always_ff @(posedge ref_look_clock) begin
    for (int pair = 0; pair < 8; pair++) begin
      ref_look_upper[pair] <= ref_upper_sum[{ref_sum_word, 3'(pair)}];
      ref_look_sum[pair]   <= ref_sum[pair];
    end
    ref_look_row    <= ref_sum_row;
    ref_look_word   <= ref_sum_word;
    ref_look_select <= 4'd1 << ref_sum_word;
    ref_look_slot   <= ref_sum_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_look_valid <= 1'b0;
    end else begin
      ref_look_valid <= ref_sum_valid;
    end
  end

  assign ref_row_done = ref_look_valid && ref_look_row[0] && (ref_look_word == 2'd3);

  ofu_clock_gate u_ref_row_gate (
    .clk         (clk),
    .enable      (ref_look_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (ref_row_clock)
  );

  always_ff @(posedge ref_row_clock) begin
    for (int word = 0; word < 4; word++) begin
      for (int pair = 0; pair < 8; pair++) begin
        if (ref_look_select[word]) begin
          if (ref_look_row[0]) begin
            ref_level1_pixel[8 * word + pair] <= rounded_mean(ref_look_upper[pair], ref_look_sum[pair]);
          end else begin
            ref_upper_sum[8 * word + pair] <= ref_look_sum[pair];
          end
        end
      end
    end
  end

  // level 2 reference rows, from each finished level 1 row
  logic       ref_quad_clock;
  logic       ref_quad_start;
  logic       ref_quad_valid;
  logic [4:0] ref_quad_row;
  logic       ref_quad_slot;
  logic [8:0] ref_quad_sum [16];
  logic [8:0] ref_upper_quad [16];
  logic [7:0] ref_level2_pixel [16];
  logic       ref_level2_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_quad_start <= 1'b0;
      ref_quad_valid <= 1'b0;
    end else begin
      ref_quad_start <= ref_row_done;
      ref_quad_valid <= ref_quad_start;
    end
  end

  ofu_clock_gate u_ref_quad_gate (
    .clk         (clk),
    .enable      (ref_quad_start || ref_quad_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (ref_quad_clock)
  );

  always_ff @(posedge ref_quad_clock) begin
    if (ref_quad_start) begin
      for (int pair = 0; pair < 16; pair++) begin
        ref_quad_sum[pair] <= {1'b0, ref_level1_pixel[2 * pair]} + {1'b0, ref_level1_pixel[2 * pair + 1]};
      end
      ref_quad_row  <= ref_level1_row;
      ref_quad_slot <= ref_level1_slot;
    end
    if (ref_quad_valid) begin
      for (int pair = 0; pair < 16; pair++) begin
        if (ref_quad_row[0]) begin
          ref_level2_pixel[pair] <= rounded_mean(ref_upper_quad[pair], ref_quad_sum[pair]);
        end else begin
          ref_upper_quad[pair] <= ref_quad_sum[pair];
        end
      end
    end
  end

  assign ref_level2_done = ref_quad_valid && ref_quad_row[0];

  // finished reference rows
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_level1_valid <= 1'b0;
      ref_level2_valid <= 1'b0;
    end else begin
      if (ref_row_done) begin
        ref_level1_valid <= 1'b1;
      end else if (ref_level1_taken) begin
        ref_level1_valid <= 1'b0;
      end
      if (ref_level2_done) begin
        ref_level2_valid <= 1'b1;
      end else if (ref_level2_taken) begin
        ref_level2_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_row_done) begin
      ref_level1_row  <= ref_look_row[5:1];
      ref_level1_slot <= ref_look_slot;
    end
    if (ref_level2_done) begin
      ref_level2_row  <= ref_quad_row[4:1];
      ref_level2_slot <= ref_quad_slot;
    end
  end

  always_comb begin
    for (int pixel = 0; pixel < 32; pixel++) begin
      ref_level1_data[8 * pixel +: 8] = ref_level1_pixel[pixel];
    end
    for (int pixel = 0; pixel < 16; pixel++) begin
      ref_level2_data[8 * pixel +: 8] = ref_level2_pixel[pixel];
    end
  end

  assign busy = ref_sum_valid || ref_look_valid || ref_quad_start || ref_quad_valid;

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) half_done[0] |-> !left_pending)
    else $error("ofu_decimator: level 1 word overwritten before its write");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) half_done[1] |-> !right_pending)
    else $error("ofu_decimator: level 1 word overwritten before its write");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) level2_done |-> !level2_pending)
    else $error("ofu_decimator: level 2 word overwritten before its write");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ref_row_done |-> !ref_level1_valid)
    else $error("ofu_decimator: level 1 reference row overwritten before its write");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ref_level2_done |-> !ref_level2_valid)
    else $error("ofu_decimator: level 2 reference row overwritten before its write");

endmodule
