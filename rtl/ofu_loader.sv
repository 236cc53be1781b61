// Tile loader. We frame the pixel stream into tiles, write the current window
// to the current store of the tile's slot two words a beat, and pair the
// reference words of a row into one write of two banks. The decimator builds
// the coarse levels from the same words, and its finished words are written
// here too. pix_tready is raised at most every other cycle and only when the
// next beat is sure to find room, so a beat is never held back once taken.
// With CTRL.HALT_ON_ERROR set, no first beat is taken after a dropped tile
// until the loader has seen ENABLE or HALT_ON_ERROR low.

module ofu_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // pixel stream
  input  logic [127:0] pix_tdata,
  input  logic         pix_tvalid,
  input  logic         pix_tlast,
  output logic         pix_tready,

  // configuration
  input  logic         ctrl_enable,
  input  logic         ctrl_halt_on_error,
  input  logic [4:0]   cost_limit,
  output logic [9:0]   slot_cost_limit,
  output logic [15:0]  error_count,
  output logic         error_saturated,

  // tile slots
  input  logic [1:0]   slot_free,
  output logic         tile_start,
  output logic         tile_drop,
  output logic         load_slot,
  output logic         tile_loaded,
  output logic         loaded_slot,

  // current stores
  output logic [1:0]   cur_we,
  output logic [7:0]   cur_waddr,
  output logic [63:0]  cur_wdata,

  // reference banks
  output logic [2:0]   bank_wr_count,
  input  logic         bank_wr_grant,
  output logic [3:0]   bank_we,
  output logic [7:0]   bank_waddr,
  output logic [255:0] bank_wdata,

  // decimator
  output logic         dec_cur_valid,
  output logic [7:0]   dec_cur_index,
  output logic [63:0]  dec_cur_data,
  output logic         dec_cur_slot,
  output logic         dec_ref_valid,
  output logic [5:0]   dec_ref_row,
  output logic [1:0]   dec_ref_word,
  output logic [127:0] dec_ref_data,
  output logic         dec_ref_slot,
  input  logic         dec_busy,
  input  logic         cur_pending_valid,
  input  logic [1:0]   cur_pending_count,
  input  logic [7:0]   cur_pending_addr,
  input  logic [63:0]  cur_pending_data,
  input  logic         cur_pending_slot,
  output logic         cur_pending_taken,
  input  logic         ref_level1_valid,
  input  logic [4:0]   ref_level1_row,
  input  logic         ref_level1_slot,
  input  logic [255:0] ref_level1_data,
  output logic         ref_level1_taken,
  input  logic         ref_level2_valid,
  input  logic [3:0]   ref_level2_row,
  input  logic         ref_level2_slot,
  input  logic [127:0] ref_level2_data,
  output logic         ref_level2_taken
);

  localparam int CURRENT_BEATS = 81;
  localparam int LAST_BEAT = 336;

  // port registers, clocked only in cycles with pix_tready high
  logic         beat_clock;
  logic [127:0] beat_data;
  logic         beat_valid_in;
  logic         beat_last;
  logic [4:0]   beat_cost_limit;
  logic         ready_seen;

  ofu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pix_tready),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  // COST_LIMIT is taken at the edge that takes the beat.
  always_ff @(posedge beat_clock) begin
    beat_data       <= pix_tdata;
    beat_valid_in   <= pix_tvalid;
    beat_last       <= pix_tlast;
    beat_cost_limit <= cost_limit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= pix_tready;
    end
  end

  // framing
  logic       beat;
  logic       tile_active;
  logic       discard;
  logic [8:0] beat_index;
  logic       finishing;
  logic       finish_slot;
  logic       in_reference;
  logic [7:0] reference_count;

  logic       first_beat;
  logic [8:0] index;
  logic       early_last;
  logic       missing_last;
  logic       tile_end;
  logic       take;
  logic       current_beat;
  logic       reference_beat;

  assign beat = beat_valid_in && ready_seen;

  always_comb begin
    first_beat      = !tile_active;
    index           = first_beat ? 9'd0 : beat_index;
    take            = beat && !discard;
    early_last      = take && beat_last && (index != 9'(LAST_BEAT));
    missing_last    = take && !beat_last && (index == 9'(LAST_BEAT));
    tile_end        = take && beat_last && (index == 9'(LAST_BEAT));
    current_beat    = take && (first_beat || !in_reference);
    reference_beat  = take && !first_beat && in_reference;
  end

  assign tile_start = take && first_beat;
  assign tile_drop  = early_last || missing_last;

  // framing state and its next values, which the ready decision reads
  logic       tile_active_next;
  logic       discard_next;
  logic [8:0] beat_index_next;
  logic       load_slot_next;
  logic       finishing_next;
  logic       loaded_now;

  always_comb begin
    tile_active_next = tile_active;
    discard_next     = discard;
    beat_index_next  = beat_index;
    load_slot_next   = load_slot;
    if (beat && discard) begin
      discard_next = !beat_last;
    end
    if (tile_drop) begin
      tile_active_next = 1'b0;
      discard_next     = missing_last;
    end else if (tile_end) begin
      tile_active_next = 1'b0;
      load_slot_next   = !load_slot;
    end else if (take) begin
      tile_active_next = 1'b1;
      beat_index_next  = index + 9'd1;
    end
    finishing_next = (finishing && !loaded_now) || tile_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_active     <= 1'b0;
      discard         <= 1'b0;
      load_slot       <= 1'b0;
      finishing       <= 1'b0;
      finish_slot     <= 1'b0;
      error_saturated <= 1'b0;
    end else begin
      tile_active     <= tile_active_next;
      discard         <= discard_next;
      load_slot       <= load_slot_next;
      finishing       <= finishing_next;
      if (tile_end) begin
        finish_slot <= load_slot;
      end
      // The count runs on and wraps, so that the control side still sees
      // every error as a change; the flag holds once the count has wrapped,
      // and ERRORS then reads 65,535.
      if (tile_drop) begin
        if (error_count == 16'hFFFF) begin
          error_saturated <= 1'b1;
        end
      end
    end
  end

  // beat position, clocked on the beats that stay in their tile
  logic beat_index_clock;

  ofu_clock_gate u_beat_index_gate (
    .clk         (clk),
    .enable      (take && !tile_drop && !tile_end),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (beat_index_clock)
  );

  always_ff @(posedge beat_index_clock) begin
    if (rst) begin
      beat_index      <= '0;
      in_reference    <= 1'b0;
      reference_count <= 8'(-CURRENT_BEATS);
    end else begin
      beat_index      <= beat_index_next;
      in_reference    <= !first_beat && (in_reference || (reference_count == 8'd255));
      reference_count <= first_beat ? 8'(1 - CURRENT_BEATS) : reference_count + 8'd1;
    end
  end

  // error count, clocked on drops
  logic error_count_clock;

  ofu_clock_gate u_error_count_gate (
    .clk         (clk),
    .enable      (tile_drop),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (error_count_clock)
  );

  always_ff @(posedge error_count_clock) begin
    if (rst) begin
      error_count <= '0;
    end else begin
      error_count <= error_count + 16'd1;
    end
  end

  // Cost limit, sampled on a tile's first beat. It moves to the slot only
  // on the last beat, because the previous tile of the slot may still have
  // groups in the pipeline when the first beat arrives.
  logic [4:0] tile_cost_limit;

  always_ff @(posedge clk) begin
    if (tile_start) begin
      tile_cost_limit <= beat_cost_limit;
    end
  end

  logic slot_cost_limit_clock;

  ofu_clock_gate u_slot_cost_limit_gate (
    .clk         (clk),
    .enable      (tile_end),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (slot_cost_limit_clock)
  );

  always_ff @(posedge slot_cost_limit_clock) begin
    if (rst) begin
      slot_cost_limit <= {2{5'd24}};
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (load_slot == 1'(slot)) begin
          slot_cost_limit[5 * slot +: 5] <= tile_cost_limit;
        end
      end
    end
  end

  // current phase: the low word goes out from the port register and the
  // high word one cycle later
  logic        high_pending;
  logic [63:0] high_data;
  logic [7:0]  high_address;
  logic        high_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= current_beat;
    end
  end

  // The high word registers have no reset, so this gate stays shut in reset
  // and they hold their contents through it.
  logic high_data_clock;

  ofu_clock_gate u_high_data_gate (
    .clk         (clk),
    .enable      (current_beat),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (high_data_clock)
  );

  always_ff @(posedge high_data_clock) begin
    high_data    <= beat_data[127:64];
    high_address <= {index[6:0], 1'b1};
    high_slot    <= load_slot;
  end

  always_comb begin
    cur_we            = 2'b00;
    cur_waddr         = cur_pending_addr;
    cur_wdata         = cur_pending_data;
    cur_pending_taken = 1'b0;
    if (current_beat) begin
      cur_we[load_slot] = 1'b1;
      cur_waddr         = {index[6:0], 1'b0};
      cur_wdata         = beat_data[63:0];
    end else if (high_pending) begin
      cur_we[high_slot] = 1'b1;
      cur_waddr         = high_address;
      cur_wdata         = high_data;
    end else if (cur_pending_valid) begin
      cur_we[cur_pending_slot] = 1'b1;
      cur_pending_taken        = 1'b1;
    end
  end

  // A high word and a new beat never meet, so the register picks.
  assign dec_cur_valid = current_beat || high_pending;
  assign dec_cur_index = high_pending ? high_address : {index[6:0], 1'b0};
  assign dec_cur_data  = high_pending ? high_data : beat_data[63:0];
  assign dec_cur_slot  = high_pending ? high_slot : load_slot;

  // reference phase: even words wait for their odd partner
  logic         pair_clock;
  logic [127:0] even_word;

  ofu_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (reference_beat && !reference_count[0]),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    even_word <= beat_data;
  end

  assign dec_ref_valid = reference_beat;
  assign dec_ref_row   = reference_count[7:2];
  assign dec_ref_word  = reference_count[1:0];
  assign dec_ref_data  = beat_data;
  assign dec_ref_slot  = load_slot;

  // two pending pair writes: slot, row, half and the two words
  logic         pair_push;
  logic         pair_pop;
  logic         pair_head;
  logic [1:0]   pair_count;
  logic         pair_tail;
  logic [263:0] pair_new;
  logic [263:0] pair_first;
  logic [263:0] pair_second;
  logic [263:0] pair_entry;
  logic         first_clock;
  logic         second_clock;
  logic [1:0]   pair_count_next;

  assign pair_push = reference_beat && reference_count[0];
  assign pair_tail = pair_head ^ pair_count[0];
  assign pair_new  = {load_slot, reference_count[1], reference_count[7:2], beat_data, even_word};

  ofu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (pair_push && !pair_tail),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  ofu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (pair_push && pair_tail),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge first_clock) begin
    pair_first <= pair_new;
  end

  always_ff @(posedge second_clock) begin
    pair_second <= pair_new;
  end

  assign pair_entry = pair_head ? pair_second : pair_first;

  assign pair_count_next = pair_count + {1'b0, pair_push} - {1'b0, pair_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_head  <= 1'b0;
      pair_count <= 2'd0;
    end else begin
      pair_count <= pair_count_next;
      if (pair_pop) begin
        pair_head <= !pair_head;
      end
    end
  end

  // bank writes, level 2 rows first, then level 1 rows, then pairs
  logic       head_slot;
  logic       head_half;
  logic [5:0] head_row;

  assign {head_slot, head_half, head_row} = pair_entry[263:256];

  always_comb begin
    bank_we          = 4'b0000;
    bank_waddr       = '0;
    bank_wdata       = pair_entry[255:0];
    ref_level1_taken = 1'b0;
    ref_level2_taken = 1'b0;
    pair_pop         = 1'b0;
    if (bank_wr_grant) begin
      if (ref_level2_valid) begin
        ref_level2_taken = 1'b1;
        bank_we[{ref_level2_row[0], 1'b0}] = 1'b1;
        bank_waddr = {ref_level2_slot, 7'd80 + {4'd0, ref_level2_row[3:1]}};
        bank_wdata = {128'd0, ref_level2_data};
      end else if (ref_level1_valid) begin
        ref_level1_taken = 1'b1;
        bank_we[{ref_level1_row[0], 1'b0}] = 1'b1;
        bank_we[{ref_level1_row[0], 1'b1}] = 1'b1;
        bank_waddr = {ref_level1_slot, 7'd64 + {3'd0, ref_level1_row[4:1]}};
        bank_wdata = ref_level1_data;
      end else if (pair_count != 2'd0) begin
        pair_pop = 1'b1;
        bank_we[{head_row[0], 1'b0}] = 1'b1;
        bank_we[{head_row[0], 1'b1}] = 1'b1;
        bank_waddr = {head_slot, 1'b0, head_row[5:1], head_half};
      end
    end
  end

  assign bank_wr_count = {1'b0, pair_count} + {2'd0, ref_level1_valid} + {2'd0, ref_level2_valid};

  // A finished tile is reported once its last bank write is done.
  assign loaded_now  = finishing && !dec_busy && (pair_count == 2'd0)
                       && !ref_level1_valid && !ref_level2_valid;
  assign tile_loaded = loaded_now;
  assign loaded_slot = finish_slot;

  // Ready for the next beat. The room of the next beat is worked out for
  // each case from registers, and the framing events of this cycle only
  // pick one.
  logic       room;
  logic [1:0] pending_words;
  logic       current_room;
  logic       room_same;
  logic       room_after;
  logic       room_first;
  logic       halt_flag;
  logic       halt_first;

  // Halt after a dropped tile: set by a drop while HALT_ON_ERROR is set, and
  // cleared once ENABLE or HALT_ON_ERROR is seen low. First beats wait while
  // the halt is set and either the drop is in this cycle or the flag holds it.
  always_ff @(posedge clk) begin
    if (rst) begin
      halt_flag <= 1'b0;
    end else begin
      halt_flag <= (ctrl_halt_on_error && tile_drop) || (halt_flag && ctrl_enable && ctrl_halt_on_error);
    end
  end

  assign halt_first = ctrl_halt_on_error && (tile_drop || halt_flag);

  function automatic logic reference_room(input logic [7:0] position, input logic [1:0] pairs,
                                          input logic level1_busy, input logic level2_busy,
                                          input logic tile_finishing);
    reference_room = 1'b1;
    if (position[0] && (pairs == 2'd2)) begin
      reference_room = 1'b0;
    end
    if ((position[1:0] == 2'd0) && position[2] && level1_busy) begin
      reference_room = 1'b0;
    end
    if ((position[1:0] == 2'd0) && (position[3:2] == 2'd3) && level2_busy) begin
      reference_room = 1'b0;
    end
    if ((position == 8'd0) && tile_finishing) begin
      reference_room = 1'b0;
    end
  endfunction

  assign pending_words = cur_pending_count - {1'b0, cur_pending_taken};
  assign current_room  = current_beat ? (pending_words == 2'd0) : (pending_words <= 2'd1);

  // The reference count of the last current beat is 255, so the one after
  // it counts from 0.
  always_comb begin
    room_same = in_reference
                ? reference_room(reference_count, pair_count_next, ref_level1_valid, ref_level2_valid, finishing_next)
                : current_room;
    room_after = (in_reference || (reference_count == 8'd255))
                 ? reference_room(reference_count + 8'd1, pair_count_next, ref_level1_valid, ref_level2_valid, finishing_next)
                 : current_room;
    room_first = ctrl_enable && !halt_first && slot_free[load_slot_next] && current_room;
    if (discard_next) begin
      room = 1'b1;
    end else if (!tile_active_next) begin
      room = room_first;
    end else if (take) begin
      room = first_beat ? current_room : room_after;
    end else begin
      room = room_same;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= !pix_tready && room;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) bank_wr_grant |-> (bank_wr_count != 3'd0))
    else $error("ofu_loader: bank write granted with nothing pending");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pair_push |-> (pair_count != 2'd2) || pair_pop)
    else $error("ofu_loader: pair queue overflow");
  assert property (@(posedge clk) disable iff (rst !== 1'b0) current_beat |-> !high_pending)
    else $error("ofu_loader: current beat while its previous high word is pending");

endmodule
