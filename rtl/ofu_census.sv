// Census unit of the search pipeline. We keep the current pixels in two
// eight-row strips (level 0 of the older tile, levels 2 and 1 of the newer
// one) filled from the current stores, and take the current census of the four
// pixels of each group from a 6x6 block cut out of a strip. The reference
// census of the 6x6 candidate grid is computed from the aligned window rows,
// two rows a cycle, into one candidate queue per pixel, whose head feeds the
// lanes of that pixel.

module ofu_census #(
  parameter int LANES = 20
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 grp_start,
  input  logic [1:0]           grp_level,
  input  logic [3:0]           grp_gx,
  input  logic [3:0]           grp_gy,

  input  logic                 aligned_valid,
  input  logic [159:0]         aligned_rows,

  input  logic                 strip_load,
  input  logic                 strip_coarse,
  input  logic                 strip_slot,
  input  logic [1:0]           strip_level,
  output logic [5:0]           l0_row_top,
  output logic [5:0]           co_row_top,

  output logic [1:0]           cur_rd,
  output logic [15:0]          cur_addr,
  input  logic [127:0]         cur_rdata,

  output logic [24*LANES-1:0]  lane_reference,
  output logic [95:0]          lane_current,
  output logic [3:0]           lane_enable,
  output logic [11:0]          lane_step
);

  if (LANES != 20 && LANES != 16) begin : g_lanes_check
    initial assert (0) else $fatal(1, "ofu_census: LANES must be 20 or 16");
  end

  localparam int WIDTH = LANES / 4;
  localparam int STEPS = (25 + WIDTH - 1) / WIDTH;
  localparam int CENSUS_CYCLE = (LANES == 20) ? 5 : 4;
  localparam int TRACK = CENSUS_CYCLE + 2;

  // Queue position of candidate n after the update of search step m is
  // n - WIDTH * m. The depth is the largest position at which a candidate
  // is loaded.
  function automatic int queue_depth();
    int depth;
    depth = 0;
    for (int row = 0; row < 2; row++) begin
      for (int candidate = 0; candidate < 25; candidate++) begin
        int position;
        position = candidate - WIDTH * ((row + candidate / 5) / 2);
        if (position >= depth) begin
          depth = position + 1;
        end
      end
    end
    return depth;
  endfunction

  localparam int DEPTH = queue_depth();

  // Census row (0 or 1 of the pair) and grid column that position q of the
  // queue of pixel (column, row) loads at step m, or -1 when it shifts.
  function automatic int queue_source(int position, int step, int column, int row);
    int candidate;
    int census_row;
    candidate = position + WIDTH * step;
    if (candidate >= 25) begin
      return -1;
    end
    census_row = row + candidate / 5;
    if (census_row / 2 != step) begin
      return -1;
    end
    return 8 * (census_row - 2 * step) + column + candidate % 5;
  endfunction

  function automatic logic [23:0] census_of(input logic [199:0] area);
    logic [7:0] centre;
    centre = area[8 * 12 +: 8];
    for (int neighbour = 0; neighbour < 25; neighbour++) begin
      if (neighbour < 12) begin
        census_of[neighbour] = area[8 * neighbour +: 8] < centre;
      end else if (neighbour > 12) begin
        census_of[neighbour - 1] = area[8 * neighbour +: 8] < centre;
      end
    end
  endfunction

  // group tracking up to the block cut in cycle CENSUS_CYCLE - 1, where
  // track[k] is high while a group is in cycle k - 3
  logic [TRACK:1]   track;
  logic [TRACK-1:1] track_coarse;
  logic             coarse_tracked;
  logic [1:0]       issue_level;
  logic [3:0]       issue_gx;
  logic [3:0]       issue_gy;
  logic [1:0]       block_level;
  logic [3:0]       block_gx;
  logic [3:0]       block_gy;

  // coarse_tracked is high while a coarse group is in cycles -2 to the cut
  always_ff @(posedge clk) begin
    if (rst) begin
      track <= '0;
      coarse_tracked <= 1'b0;
    end else begin
      track <= {track[TRACK-1:1], grp_start};
      coarse_tracked <= (grp_start && (grp_level != 2'd0))
                        || |(track[TRACK-1:1] & track_coarse[TRACK-1:1]);
    end
  end

  always_ff @(posedge clk) begin
    track_coarse <= {track_coarse[TRACK-2:1], grp_level != 2'd0};
    if (grp_start) begin
      issue_level <= grp_level;
      issue_gx <= grp_gx;
      issue_gy <= grp_gy;
    end
    if (track[4]) begin
      block_level <= issue_level;
      block_gx <= issue_gx;
      block_gy <= issue_gy;
    end
  end

  logic coarse_busy;
  logic block_cut;
  logic level0_advance;
  logic coarse_advance;

  always_comb begin
    coarse_busy = (grp_start && (grp_level != 2'd0)) || coarse_tracked;
    block_cut = track[TRACK];
    level0_advance = block_cut && (block_level == 2'd0) && (block_gx == 4'd0) && (block_gy != 4'd0)
                     && (block_gy <= 4'd14);
    coarse_advance = block_cut && (block_level != 2'd0) && (block_gx == 4'd0) && (block_gy != 4'd0)
                     && (block_gy <= ((block_level == 2'd1) ? 4'd6 : 4'd2));
  end

  // level 0 strip fill
  logic       level0_pending;
  logic       level0_pending_slot;
  logic       level0_slot;
  logic [5:0] level0_top;
  logic [5:0] level0_fill_row;
  logic [5:0] level0_fill_limit;
  logic [3:0] level0_fill_word;
  logic [7:0] level0_fill_address;
  logic       level0_launch_valid;
  logic [1:0] level0_launch_pair;
  logic [3:0] level0_launch_word;
  logic       level0_launch_last;
  logic       level0_read_valid;
  logic [1:0] level0_read_pair;
  logic [3:0] level0_read_word;
  logic       level0_read_last;
  logic       level0_write_valid;
  logic [1:0] level0_write_pair;
  logic [3:0] level0_write_word;
  logic       level0_write_last;
  logic       level0_load;
  logic       level0_start;
  logic       level0_request;
  logic       level0_issue;

  // coarse strip fill
  logic       coarse_pending;
  logic       coarse_pending_slot;
  logic       coarse_pending_level2;
  logic       coarse_slot;
  logic       coarse_level2;
  logic [5:0] coarse_top;
  logic [5:0] coarse_fill_row;
  logic [5:0] coarse_fill_limit;
  logic [1:0] coarse_fill_word;
  logic [7:0] coarse_fill_address;
  logic [4:0] coarse_strip_row;
  logic       coarse_fill_half;
  logic       coarse_fill_last;
  logic       coarse_launch_valid;
  logic [2:0] coarse_launch_row;
  logic       coarse_launch_half;
  logic       coarse_launch_level2;
  logic       coarse_launch_last;
  logic       coarse_read_valid;
  logic [2:0] coarse_read_row;
  logic       coarse_read_half;
  logic       coarse_read_level2;
  logic       coarse_read_last;
  logic       coarse_write_valid;
  logic [2:0] coarse_write_row;
  logic       coarse_write_half;
  logic       coarse_write_level2;
  logic       coarse_write_last;
  logic       coarse_load;
  logic       coarse_start;
  logic       coarse_request;

  // A coarse load waits until the groups of the level before have cut their
  // blocks, because the last of them reads rows 6 to 11, and row 0 is the
  // first one written. A level 0 load needs no wait: it comes at the earliest
  // with the start of group (15, 15), which reads pixels 30 to 35 of rows 30
  // to 35 and cuts its block a cycle before word 3 of rows 32 and 33 is
  // written.
  //
  // Reads of the coarse strip go first when both strips fill from the same
  // store, which happens while a tile's level 1 runs beside its level 0 load.
  always_comb begin
    level0_load = strip_load && !strip_coarse;
    coarse_load = strip_load && strip_coarse;
    level0_start = level0_pending;
    coarse_start = coarse_pending && !coarse_busy;
    level0_request = !level0_pending && (level0_fill_row < level0_fill_limit);
    coarse_request = !coarse_pending && (coarse_fill_row < coarse_fill_limit);
    level0_issue = level0_request && !(coarse_request && (coarse_slot == level0_slot));
  end

  always_comb begin
    logic [4:0] tile_row;
    if (coarse_level2) begin
      coarse_strip_row = {1'b0, coarse_fill_row[3:0]} + {4'd0, coarse_fill_word[0]};
      coarse_fill_half = 1'b0;
      coarse_fill_last = coarse_fill_word[0];
    end else begin
      coarse_strip_row = coarse_fill_row[4:0] + {4'd0, coarse_fill_word[1]};
      coarse_fill_half = coarse_fill_word[0];
      coarse_fill_last = (coarse_fill_word == 2'd3);
    end
    if (coarse_strip_row < 5'd2) begin
      tile_row = 5'd0;
    end else begin
      tile_row = coarse_strip_row - 5'd2;
    end
    if (coarse_level2) begin
      if (tile_row > 5'd7) begin
        tile_row = 5'd7;
      end
      coarse_fill_address = 8'd194 + {5'd0, tile_row[2:0]};
    end else begin
      if (tile_row > 5'd15) begin
        tile_row = 5'd15;
      end
      coarse_fill_address = 8'd162 + {3'd0, tile_row[3:0], coarse_fill_half};
    end
  end

  // store reads, launched from registers in the cycle after the issue
  logic [1:0] store_issue;
  logic [7:0] store_issue_address [2];
  logic [1:0] store_launch;
  logic [7:0] store_launch_address [2];

  always_comb begin
    for (int store = 0; store < 2; store++) begin
      if (coarse_request && (coarse_slot == store[0])) begin
        store_issue[store] = 1'b1;
        store_issue_address[store] = coarse_fill_address;
      end else begin
        store_issue[store] = level0_issue && (level0_slot == store[0]);
        store_issue_address[store] = level0_fill_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_launch <= 2'd0;
    end else begin
      store_launch <= store_issue;
    end
  end

  always_ff @(posedge clk) begin
    store_launch_address <= store_issue_address;
  end

  assign cur_rd = store_launch;
  assign cur_addr = {store_launch_address[1], store_launch_address[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      level0_pending <= 1'b0;
      level0_pending_slot <= 1'b0;
      level0_slot <= 1'b0;
      level0_top <= 6'd0;
      level0_fill_row <= 6'd0;
      level0_fill_limit <= 6'd0;
      level0_launch_valid <= 1'b0;
      level0_read_valid <= 1'b0;
      level0_write_valid <= 1'b0;
    end else begin
      if (level0_load) begin
        level0_pending <= 1'b1;
        level0_pending_slot <= strip_slot;
        level0_top <= 6'd0;
      end else if (level0_start) begin
        level0_pending <= 1'b0;
        level0_slot <= level0_pending_slot;
        level0_fill_row <= 6'd0;
        level0_fill_limit <= 6'd8;
      end else begin
        if (level0_issue) begin
          if (level0_fill_word == 4'd8) begin
            level0_fill_row <= level0_fill_row + 6'd2;
          end
        end
        if (level0_advance) begin
          level0_fill_limit <= {1'b0, block_gy, 1'b0} + 6'd8;
        end
        if (level0_write_valid && level0_write_last) begin
          level0_top <= level0_top + 6'd2;
        end
      end
      level0_launch_valid <= level0_issue && !level0_load;
      level0_read_valid <= level0_launch_valid && !level0_load;
      level0_write_valid <= level0_read_valid && !level0_load;
    end
  end

  // level 0 fill word and address, clocked on a strip start and on each issue
  logic level0_fill_clock;

  ofu_clock_gate u_level0_fill_gate (
    .clk         (clk),
    .enable      (!level0_load && (level0_start || level0_issue)),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (level0_fill_clock)
  );

  always_ff @(posedge level0_fill_clock) begin
    if (rst) begin
      level0_fill_word <= 4'd0;
      level0_fill_address <= 8'd0;
    end else if (level0_start) begin
      level0_fill_word <= 4'd0;
      level0_fill_address <= 8'd0;
    end else begin
      level0_fill_address <= level0_fill_address + 8'd1;
      if (level0_fill_word == 4'd8) begin
        level0_fill_word <= 4'd0;
      end else begin
        level0_fill_word <= level0_fill_word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    level0_launch_pair <= level0_fill_row[2:1];
    level0_launch_word <= level0_fill_word;
    level0_launch_last <= (level0_fill_word == 4'd8);
    level0_read_pair <= level0_launch_pair;
    level0_read_word <= level0_launch_word;
    level0_read_last <= level0_launch_last;
    level0_write_pair <= level0_read_pair;
    level0_write_word <= level0_read_word;
    level0_write_last <= level0_read_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_pending <= 1'b0;
      coarse_pending_slot <= 1'b0;
      coarse_pending_level2 <= 1'b0;
      coarse_slot <= 1'b0;
      coarse_level2 <= 1'b0;
      coarse_top <= 6'd0;
      coarse_fill_row <= 6'd0;
      coarse_fill_limit <= 6'd0;
      coarse_fill_word <= 2'd0;
      coarse_launch_valid <= 1'b0;
      coarse_read_valid <= 1'b0;
      coarse_write_valid <= 1'b0;
    end else begin
      if (coarse_load) begin
        coarse_pending <= 1'b1;
        coarse_pending_slot <= strip_slot;
        coarse_pending_level2 <= (strip_level == 2'd2);
        coarse_top <= 6'd0;
      end else if (coarse_start) begin
        coarse_pending <= 1'b0;
        coarse_slot <= coarse_pending_slot;
        coarse_level2 <= coarse_pending_level2;
        coarse_fill_row <= 6'd0;
        coarse_fill_limit <= 6'd8;
        coarse_fill_word <= 2'd0;
      end else begin
        if (coarse_request) begin
          if (coarse_fill_last) begin
            coarse_fill_word <= 2'd0;
            coarse_fill_row <= coarse_fill_row + 6'd2;
          end else begin
            coarse_fill_word <= coarse_fill_word + 2'd1;
          end
        end
        if (coarse_advance) begin
          coarse_fill_limit <= {1'b0, block_gy, 1'b0} + 6'd8;
        end
        if (coarse_write_valid && coarse_write_last) begin
          coarse_top <= coarse_top + 6'd2;
        end
      end
      coarse_launch_valid <= coarse_request && !coarse_load;
      coarse_read_valid <= coarse_launch_valid && !coarse_load;
      coarse_write_valid <= coarse_read_valid && !coarse_load;
    end
  end

  always_ff @(posedge clk) begin
    coarse_launch_row <= coarse_strip_row[2:0];
    coarse_launch_half <= coarse_fill_half;
    coarse_launch_level2 <= coarse_level2;
    coarse_launch_last <= coarse_fill_last;
    coarse_read_row <= coarse_launch_row;
    coarse_read_half <= coarse_launch_half;
    coarse_read_level2 <= coarse_launch_level2;
    coarse_read_last <= coarse_launch_last;
    coarse_write_row <= coarse_read_row;
    coarse_write_half <= coarse_read_half;
    coarse_write_level2 <= coarse_read_level2;
    coarse_write_last <= coarse_read_last;
  end

  assign l0_row_top = level0_top;
  assign co_row_top = coarse_top;

  // store words, registered as they leave the macros
  logic [1:0]  store_read;
  logic [63:0] store_data [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      store_read <= 2'd0;
    end else begin
      store_read <= cur_rd;
    end
  end

  for (genvar store = 0; store < 2; store++) begin : g_store
    logic        data_clock;
    logic [63:0] word_data;

    ofu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (store_read[store]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      word_data <= cur_rdata[64 * store +: 64];
    end

    assign store_data[store] = word_data;

    assert property (@(posedge clk) disable iff (rst !== 1'b0) store_read[store] |-> $past(cur_rd[store]))
      else $error("ofu_census: current store %0d word captured without a read in the cycle before", store);
  end

  // level 0 strip, one gated word of eight pixels per store word
  logic [63:0]  level0_write_data;
  logic [575:0] level0_pair [4];
  logic [287:0] level0_row [8];

  assign level0_write_data = store_data[level0_slot];

  for (genvar pair = 0; pair < 4; pair++) begin : g_level0_pair
    for (genvar word = 0; word < 9; word++) begin : g_word
      logic        word_clock;
      logic [63:0] pixels;

      ofu_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (level0_write_valid && (level0_write_pair == pair) && (level0_write_word == word)),
        .reset       (rst),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        pixels <= level0_write_data;
      end

      assign level0_pair[pair][64 * word +: 64] = pixels;
    end

    assign level0_row[2 * pair] = level0_pair[pair][287:0];
    assign level0_row[2 * pair + 1] = level0_pair[pair][575:288];
  end

  // coarse strip, left and right halves of 10 pixels with the edge copies
  logic [63:0]  coarse_write_data;
  logic [79:0]  coarse_left_data;
  logic [79:0]  coarse_right_data;
  logic [159:0] coarse_row [8];

  always_comb begin
    coarse_write_data = store_data[coarse_slot];
    coarse_left_data = {coarse_write_data, {2{coarse_write_data[7:0]}}};
    coarse_right_data = {{2{coarse_write_data[63:56]}}, coarse_write_data[63:16], coarse_write_data[15:0]};
    if (coarse_write_level2) begin
      coarse_right_data[15:0] = {2{coarse_write_data[63:56]}};
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_coarse_row
    logic        left_clock;
    logic        right_clock;
    logic [79:0] left_pixels;
    logic [79:0] right_pixels;

    ofu_clock_gate u_left_gate (
      .clk         (clk),
      .enable      (coarse_write_valid && (coarse_write_row == row) && (!coarse_write_half || coarse_write_level2)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (left_clock)
    );

    ofu_clock_gate u_right_gate (
      .clk         (clk),
      .enable      (coarse_write_valid && (coarse_write_row == row) && (coarse_write_half || coarse_write_level2)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (right_clock)
    );

    always_ff @(posedge left_clock) begin
      left_pixels <= coarse_left_data;
    end

    always_ff @(posedge right_clock) begin
      right_pixels <= coarse_right_data;
    end

    assign coarse_row[row] = {right_pixels, left_pixels};
  end

  // 6x6 block of the group, cut in cycle CENSUS_CYCLE - 1
  logic [47:0]  row_window [8];
  logic [47:0]  block_next [6];
  logic [287:0] block_next_flat;
  logic         block_clock;
  logic [287:0] block;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      if (block_level == 2'd0) begin
        row_window[row] = level0_row[row][16 * block_gx +: 48];
      end else begin
        row_window[row] = coarse_row[row][16 * block_gx[2:0] +: 48];
      end
    end
    for (int row = 0; row < 6; row++) begin
      logic [2:0] slot_row;
      slot_row = {block_gy[1:0], 1'b0} + row[2:0];
      block_next[row] = row_window[slot_row];
      block_next_flat[48 * row +: 48] = block_next[row];
    end
  end

  ofu_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_cut),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (block_clock)
  );

  always_ff @(posedge block_clock) begin
    block <= block_next_flat;
  end

  // aligned window rows, two a cycle
  localparam int HISTORY = (LANES == 20) ? 3 : 2;

  logic         window_clock;
  logic [159:0] window_pair [HISTORY];
  logic [79:0]  census_window [6];

  ofu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (aligned_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_pair[HISTORY-1] <= aligned_rows;
    for (int pair = 0; pair < HISTORY - 1; pair++) begin
      window_pair[pair] <= window_pair[pair + 1];
    end
  end

  // At 16 lanes the newest pair is used straight from the aligner.
  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      logic [159:0] rows;
      if (pair < HISTORY) begin
        rows = window_pair[pair];
      end else begin
        rows = aligned_rows;
      end
      census_window[2 * pair] = rows[79:0];
      census_window[2 * pair + 1] = rows[159:80];
    end
  end

  // reference census, two grid rows of six
  logic [23:0] reference_census [16];

  always_comb begin
    for (int source = 0; source < 16; source++) begin
      reference_census[source] = '0;
    end
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 6; column++) begin
        logic [199:0] area;
        for (int line = 0; line < 5; line++) begin
          area[40 * line +: 40] = census_window[row + line][8 * column +: 40];
        end
        reference_census[8 * row + column] = census_of(area);
      end
    end
  end

  // one queue of candidates per pixel
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    localparam int COLUMN = pixel % 2;
    localparam int ROW = pixel / 2;

    logic [STEPS-1:0] update;
    logic             queue_clock;
    logic [23:0]      queue [DEPTH];
    logic [23:0]      queue_next [DEPTH];
    logic [23:0]      current;
    logic [2:0]       update_step;
    logic             search_active;
    logic [2:0]       search_step;
    logic             compare_enable;

    always_ff @(posedge clk) begin
      if (rst) begin
        update <= '0;
        search_active <= 1'b0;
        compare_enable <= 1'b0;
      end else begin
        update <= {update[STEPS-2:0], block_cut};
        search_active <= |update;
        compare_enable <= search_active;
      end
    end

    always_comb begin
      update_step = 3'd0;
      for (int step = 0; step < STEPS; step++) begin
        if (update[step]) begin
          update_step = step[2:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      search_step <= update_step;
    end

    // The selects are one-hot, so the census reaches the queue through a
    // single AND-OR level.
    always_comb begin
      for (int position = 0; position < DEPTH; position++) begin
        logic shift;
        shift = 1'b1;
        queue_next[position] = '0;
        for (int step = 0; step < 3; step++) begin
          if (queue_source(position, step, COLUMN, ROW) >= 0) begin
            shift = shift && !update[step];
            queue_next[position] = queue_next[position]
              | ({24{update[step]}} & reference_census[queue_source(position, step, COLUMN, ROW)]);
          end
        end
        if (position + WIDTH < DEPTH) begin
          queue_next[position] = queue_next[position] | ({24{shift}} & queue[position + WIDTH]);
        end
      end
    end

    ofu_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (|update),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      queue <= queue_next;
    end

    // Current census of the pixel, registered with the first queue update.
    // It has no reset, so its gate stays shut in reset.
    logic current_clock;

    ofu_clock_gate u_current_gate (
      .clk         (clk),
      .enable      (update[0]),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (current_clock)
    );

    always_ff @(posedge current_clock) begin
      logic [199:0] area;
      for (int line = 0; line < 5; line++) begin
        area[40 * line +: 40] = block[48 * (ROW + line) + 8 * COLUMN +: 40];
      end
      current <= census_of(area);
    end

    for (genvar lane = 0; lane < WIDTH; lane++) begin : g_lane
      assign lane_reference[24 * (WIDTH * pixel + lane) +: 24] = queue[lane];
    end

    assign lane_current[24 * pixel +: 24] = current;
    assign lane_enable[pixel] = compare_enable;
    assign lane_step[3 * pixel +: 3] = search_step;
  end

endmodule
