// Scheduler. Each tile slot steps through loading, level 2, its median,
// level 1, its median and level 0. Every cycle we pick at most one group to
// start, the newer tile's coarse group ahead of the older tile's level 0
// group, and plan the reference banks a few cycles ahead so that loader
// writes fall between the read cycles of the groups. A group whose
// predictor read would meet a coarse select write in vector store 1 waits.

module ofu_scheduler #(
  parameter int LANES = 20
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // loader
  input  logic       tile_start,
  input  logic       tile_drop,
  input  logic       load_slot,
  input  logic       tile_loaded,
  input  logic       loaded_slot,
  output logic [1:0] slot_free,
  input  logic [2:0] bank_wr_count,
  output logic       bank_wr_grant,

  // group start, cycle -3
  output logic       grp_start,
  output logic       grp_slot,
  output logic [1:0] grp_level,
  output logic [3:0] grp_gx,
  output logic [3:0] grp_gy,
  output logic       grp_last,

  // strips
  output logic       strip_load,
  output logic       strip_coarse,
  output logic       strip_slot,
  output logic [1:0] strip_level,
  input  logic [5:0] l0_row_top,
  input  logic [5:0] co_row_top,

  // word writes
  input  logic       wr_done,
  input  logic       wr_slot,
  input  logic [1:0] wr_level,
  input  logic       wr_last,

  // median
  output logic       median_start,
  output logic       median_level2,
  output logic       median_slot,
  input  logic       median_done,

  // vector store 0 drain
  input  logic [8:0] drained_count,

  output logic [1:0] slots_used,
  output logic       level0_pending
);

  if (LANES != 20 && LANES != 16) begin : g_lanes_check
    initial assert (0) else $fatal(1, "ofu_scheduler: LANES must be 20 or 16");
  end

  // Starts are at least five cycles apart, seven at 16 lanes, where each
  // group holds its lanes for seven search cycles.
  localparam int SPACING = (LANES == 16) ? 7 : 5;

  // The select write of a coarse group lands 18 cycles after its start.
  localparam int WRITE_DELAY = 18;

  // planned bank use, index k for k cycles from now
  localparam int PLAN = 10;

  typedef enum logic [2:0] {
    FREE    = 3'd0,
    LOADING = 3'd1,
    LOADED  = 3'd2,
    LEVEL2  = 3'd3,
    MEDIAN2 = 3'd4,
    LEVEL1  = 3'd5,
    MEDIAN1 = 3'd6,
    LEVEL0  = 3'd7
  } slot_state_t;

  slot_state_t state [2];
  logic        older;

  // coarse level of the tile in level 2 or 1
  logic       coarse_issuing;
  logic       coarse_slot;
  logic [3:0] coarse_gx;
  logic [3:0] coarse_gy;

  // level 0 of the older tile
  logic       level0_issuing;
  logic       level0_slot;
  logic [3:0] level0_gx;
  logic [3:0] level0_gy;
  logic [1:0] level0_strip_issued;
  logic [8:0] issued_count;

  // release of a slot after the reads of its last group
  logic       release_active;
  logic       release_slot;
  logic [2:0] release_count;
  logic       release_now;

  assign release_now = release_active && (release_count == 3'd1);

  // strip loads, with row_top ignored until the census has cleared it
  logic [1:0] coarse_guard;
  logic [1:0] level0_guard;

  // bank plan
  logic [PLAN-1:0] plan_read;
  logic [PLAN-1:0] plan_write;
  logic [3:0]      planned_writes;
  logic            plan_new_write;
  logic [3:0]      plan_new_index;

  // coarse starts, for the predictor read check
  logic [WRITE_DELAY-2:0] coarse_started;

  // spacing
  logic [2:0] spacing_wait;

  // ---------------------------------------------------------------------
  // Write planning: one loader write a cycle is given the earliest free
  // bank cycle, and a group may start only when no write is left unplanned.
  // A write planned in this cycle is seen by the next start decision.

  logic writes_waiting;
  logic banks_clear;

  assign writes_waiting = (bank_wr_count != planned_writes[2:0]);

  always_comb begin
    plan_new_write = 1'b0;
    plan_new_index = '0;
    if (writes_waiting) begin
      for (int k = PLAN - 1; k >= 1; k--) begin
        if (!plan_read[k] && !plan_write[k]) begin
          plan_new_write = 1'b1;
          plan_new_index = 4'(k);
        end
      end
    end
    banks_clear = 1'b1;
    for (int k = 4; k <= 8; k++) begin
      if (plan_read[k] || plan_write[k]) begin
        banks_clear = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      planned_writes <= '0;
    end else begin
      planned_writes <= planned_writes + {3'd0, plan_new_write} - {3'd0, plan_write[0]};
    end
  end

  // ---------------------------------------------------------------------
  // Group candidates

  logic       coarse_level2;
  logic [3:0] coarse_limit;
  logic       coarse_ready;
  logic       coarse_last;
  logic       level0_ready;
  logic       level0_last;
  logic       predictor_free;
  logic       can_start;
  logic       start_coarse;
  logic       start_level0;
  logic [8:0] words_in_store;

  assign coarse_level2  = (state[coarse_slot] == LEVEL2);
  assign coarse_limit   = coarse_level2 ? 4'd3 : 4'd7;
  assign coarse_last    = (coarse_gx == coarse_limit) && (coarse_gy == coarse_limit);
  assign level0_last    = (level0_gx == 4'd15) && (level0_gy == 4'd15);
  assign predictor_free = !coarse_started[WRITE_DELAY-2];
  assign words_in_store = issued_count - drained_count;

  // Room in vector store 0, one cycle old. The bound is one word lower to
  // cover a start in the cycle that the flag lags.
  logic store_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_room <= 1'b1;
    end else begin
      store_room <= (words_in_store <= 9'd254);
    end
  end

  always_comb begin
    coarse_ready = coarse_issuing && (coarse_guard == 2'd0)
                   && ({1'b0, coarse_gy, 1'b0} + 6'd6 <= co_row_top)
                   && (coarse_level2 || predictor_free);
    level0_ready = level0_issuing && (level0_guard == 2'd0)
                   && ({1'b0, level0_gy, 1'b0} + 6'd6 <= l0_row_top)
                   && store_room
                   && predictor_free;
    can_start    = banks_clear && !writes_waiting && (spacing_wait == 3'd0);
    start_coarse = can_start && coarse_ready;
    start_level0 = can_start && !coarse_ready && level0_ready;
  end

  // ---------------------------------------------------------------------
  // Group start, registered

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_start <= 1'b0;
    end else begin
      grp_start <= start_coarse || start_level0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_coarse) begin
      grp_slot  <= coarse_slot;
      grp_level <= coarse_level2 ? 2'd2 : 2'd1;
      grp_gx    <= coarse_gx;
      grp_gy    <= coarse_gy;
      grp_last  <= coarse_last;
    end else if (start_level0) begin
      grp_slot  <= level0_slot;
      grp_level <= 2'd0;
      grp_gx    <= level0_gx;
      grp_gy    <= level0_gy;
      grp_last  <= level0_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_read      <= '0;
      plan_write     <= '0;
      coarse_started <= '0;
      spacing_wait   <= '0;
    end else begin
      for (int k = 0; k < PLAN - 1; k++) begin
        plan_read[k]  <= plan_read[k+1] || ((start_coarse || start_level0) && (k + 1 >= 4) && (k + 1 <= 8));
        plan_write[k] <= plan_write[k+1] || (plan_new_write && (plan_new_index == 4'(k + 1)));
      end
      plan_read[PLAN-1]  <= 1'b0;
      plan_write[PLAN-1] <= 1'b0;
      coarse_started <= {coarse_started[WRITE_DELAY-3:0], grp_start && (grp_level != 2'd0)};
      if (start_coarse || start_level0) begin
        spacing_wait <= 3'(SPACING - 1);
      end else if (spacing_wait != 3'd0) begin
        spacing_wait <= spacing_wait - 3'd1;
      end
    end
  end

  assign bank_wr_grant = plan_write[0];

  // ---------------------------------------------------------------------
  // Slot states

  logic [1:0] coarse_may_start;
  logic       level2_written;
  logic       level1_written;

  assign level2_written = wr_done && wr_last && (wr_level == 2'd2);
  assign level1_written = wr_done && wr_last && (wr_level == 2'd1);

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      coarse_may_start[slot] = (state[slot] == LOADED)
                               && ((older == slot[0]) || (state[!slot[0]] == LEVEL0) || (state[!slot[0]] == FREE));
    end
  end

  logic       begin_level2;
  logic       begin_level2_slot;
  logic       begin_level0;
  logic       begin_level0_slot;

  always_comb begin
    begin_level2      = 1'b0;
    begin_level2_slot = 1'b0;
    if (coarse_may_start[older]) begin
      begin_level2      = 1'b1;
      begin_level2_slot = older;
    end else if (coarse_may_start[!older]) begin
      begin_level2      = 1'b1;
      begin_level2_slot = !older;
    end
    // One strip load a cycle: a level 0 load waits for a coarse one.
    begin_level0      = 1'b0;
    begin_level0_slot = older;
    if (!level0_issuing && !begin_level2 && !(median_done && median_level2)) begin
      if ((state[older] == LEVEL0) && !level0_strip_issued[older]) begin
        begin_level0 = 1'b1;
      end else if ((state[!older] == LEVEL0) && !level0_strip_issued[!older]) begin
        begin_level0      = 1'b1;
        begin_level0_slot = !older;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state[0]            <= FREE;
      state[1]            <= FREE;
      older               <= 1'b0;
      coarse_issuing      <= 1'b0;
      coarse_slot         <= 1'b0;
      coarse_gx           <= '0;
      coarse_gy           <= '0;
      level0_issuing      <= 1'b0;
      level0_slot         <= 1'b0;
      level0_gx           <= '0;
      level0_gy           <= '0;
      level0_strip_issued <= '0;
      release_active      <= 1'b0;
      release_slot        <= 1'b0;
      release_count       <= '0;
      coarse_guard        <= '0;
      level0_guard        <= '0;
      strip_load          <= 1'b0;
      strip_coarse        <= 1'b0;
      strip_slot          <= 1'b0;
      strip_level         <= 2'd0;
      median_start        <= 1'b0;
      median_level2       <= 1'b0;
      median_slot         <= 1'b0;
    end else begin
      strip_load   <= 1'b0;
      median_start <= 1'b0;
      if (coarse_guard != 2'd0) begin
        coarse_guard <= coarse_guard - 2'd1;
      end
      if (level0_guard != 2'd0) begin
        level0_guard <= level0_guard - 2'd1;
      end

      // loading
      if (tile_start) begin
        state[load_slot] <= LOADING;
        if (state[!load_slot] == FREE) begin
          older <= load_slot;
        end
      end
      if (tile_drop) begin
        state[load_slot] <= FREE;
      end
      if (tile_loaded) begin
        state[loaded_slot] <= LOADED;
      end

      // level 2 starts with a coarse strip load
      if (begin_level2) begin
        state[begin_level2_slot] <= LEVEL2;
        coarse_issuing <= 1'b1;
        coarse_slot    <= begin_level2_slot;
        coarse_gx      <= '0;
        coarse_gy      <= '0;
        coarse_guard   <= 2'd2;
        strip_load     <= 1'b1;
        strip_coarse   <= 1'b1;
        strip_slot     <= begin_level2_slot;
        strip_level    <= 2'd2;
      end

      // coarse groups
      if (start_coarse) begin
        if (coarse_last) begin
          coarse_issuing <= 1'b0;
        end
        if (coarse_gx == coarse_limit) begin
          coarse_gx <= '0;
          coarse_gy <= coarse_gy + 4'd1;
        end else begin
          coarse_gx <= coarse_gx + 4'd1;
        end
      end

      // medians
      if (level2_written) begin
        state[wr_slot] <= MEDIAN2;
        median_start   <= 1'b1;
        median_level2  <= 1'b1;
        median_slot    <= wr_slot;
      end
      if (level1_written) begin
        state[wr_slot] <= MEDIAN1;
        median_start   <= 1'b1;
        median_level2  <= 1'b0;
        median_slot    <= wr_slot;
      end
      if (median_done) begin
        if (median_level2) begin
          state[median_slot] <= LEVEL1;
          coarse_issuing <= 1'b1;
          coarse_gx      <= '0;
          coarse_gy      <= '0;
          coarse_guard   <= 2'd2;
          strip_load     <= 1'b1;
          strip_coarse   <= 1'b1;
          strip_slot     <= median_slot;
          strip_level    <= 2'd1;
        end else begin
          state[median_slot] <= LEVEL0;
        end
      end

      // level 0 starts with a level 0 strip load once the previous tile
      // has issued its last level 0 group
      if (begin_level0) begin
        level0_issuing <= 1'b1;
        level0_slot    <= begin_level0_slot;
        level0_gx      <= '0;
        level0_gy      <= '0;
        level0_guard   <= 2'd2;
        level0_strip_issued[begin_level0_slot] <= 1'b1;
        strip_load     <= 1'b1;
        strip_coarse   <= 1'b0;
        strip_slot     <= begin_level0_slot;
        strip_level    <= 2'd0;
      end

      // level 0 groups
      if (start_level0) begin
        if (level0_gx == 4'd15) begin
          level0_gy <= level0_gy + 4'd1;
        end
        level0_gx <= level0_gx + 4'd1;
        if (level0_last) begin
          level0_issuing <= 1'b0;
        end
      end

      // The slot is released once the last group has read the banks.
      if (start_level0 && level0_last) begin
        release_active <= 1'b1;
        release_slot   <= level0_slot;
        release_count  <= 3'd7;
      end else if (release_active) begin
        release_count <= release_count - 3'd1;
        if (release_now) begin
          release_active <= 1'b0;
          state[release_slot] <= FREE;
          level0_strip_issued[release_slot] <= 1'b0;
          older <= !release_slot;
        end
      end
    end
  end

  // level 0 groups issued into vector store 0
  logic issued_count_clock;

  ofu_clock_gate u_issued_count_gate (
    .clk         (clk),
    .enable      (start_level0),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (issued_count_clock)
  );

  always_ff @(posedge issued_count_clock) begin
    if (rst) begin
      issued_count <= '0;
    end else begin
      issued_count <= issued_count + 9'd1;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_free[slot] = (state[slot] == FREE);
    end
  end

  assign slots_used     = {1'b0, state[0] != FREE} + {1'b0, state[1] != FREE};
  assign level0_pending = (words_in_store != 9'd0);

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(begin_level0 && strip_load && !strip_coarse))
    else $error("ofu_scheduler: two level 0 strip loads in a row");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(begin_level2 && (median_start || coarse_issuing)))
    else $error("ofu_scheduler: level 2 started while a coarse level is running");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) grp_start |-> !(plan_write[3] || plan_write[4] || plan_write[5] || plan_write[6] || plan_write[7]))
    else $error("ofu_scheduler: bank write planned into the reads of a group");

endmodule
