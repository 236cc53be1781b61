// Reference window fetch of the search pipeline. A group that starts in
// cycle -3 reads its predictor from vector store 1, and in cycle -1 we
// register the window origin and the address of every bank. The banks are
// read in cycles 0 to 4, two window rows a cycle, and the aligner takes the
// ten window pixels of each row out of the two 16-pixel words read for it.

module ofu_fetch #(
  parameter int LANES = 20
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         grp_start,
  input  logic         grp_slot,
  input  logic [1:0]   grp_level,
  input  logic [3:0]   grp_gx,
  input  logic [3:0]   grp_gy,
  input  logic         grp_last,

  output logic         pred_rd,
  output logic [7:0]   pred_addr,
  input  logic [63:0]  vs1_rdata,

  output logic [3:0]   bank_rd,
  output logic [31:0]  bank_addr,
  input  logic [511:0] bank_rdata,

  output logic         aligned_valid,
  output logic [159:0] aligned_rows,

  output logic         group_valid,
  output logic         group_slot,
  output logic [1:0]   group_level,
  output logic [3:0]   group_gx,
  output logic [3:0]   group_gy,
  output logic         group_last,
  output logic [4:0]   group_pred_x,
  output logic [4:0]   group_pred_y
);

  if (LANES != 20 && LANES != 16) begin : g_lanes_check
    initial assert (0) else $fatal(1, "ofu_fetch: LANES must be 20 or 16");
  end

  // predictor read, cycle -3
  always_comb begin
    pred_rd = grp_start && (grp_level != 2'd2);
    if (grp_level == 2'd1) begin
      pred_addr = {4'b1101, grp_gy[2:1], grp_gx[2:1]};
    end else begin
      pred_addr = {1'b0, grp_slot, grp_gy[3:1], grp_gx[3:1]};
    end
  end

  // group descriptor, cycles -2 and -1
  logic       issue_valid;
  logic       issue_pred_read;
  logic       origin_valid;
  logic       issue_slot;
  logic [1:0] issue_level;
  logic [3:0] issue_gx;
  logic [3:0] issue_gy;
  logic       issue_last;
  logic       origin_slot;
  logic [1:0] origin_level;
  logic [3:0] origin_gx;
  logic [3:0] origin_gy;
  logic       origin_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_pred_read <= 1'b0;
      origin_valid <= 1'b0;
    end else begin
      issue_valid <= grp_start;
      issue_pred_read <= pred_rd;
      origin_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grp_start) begin
      issue_slot <= grp_slot;
      issue_level <= grp_level;
      issue_gx <= grp_gx;
      issue_gy <= grp_gy;
      issue_last <= grp_last;
    end
    if (issue_valid) begin
      origin_slot <= issue_slot;
      origin_level <= issue_level;
      origin_gx <= issue_gx;
      origin_gy <= issue_gy;
      origin_last <= issue_last;
    end
  end

  // predictor word straight from the macro
  logic        predictor_clock;
  logic [63:0] predictor_word;

  ofu_clock_gate u_predictor_gate (
    .clk         (clk),
    .enable      (issue_pred_read),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (predictor_clock)
  );

  always_ff @(posedge predictor_clock) begin
    predictor_word <= vs1_rdata;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) issue_pred_read |-> $past(pred_rd))
    else $error("ofu_fetch: predictor word captured without a read in the cycle before");

  // predictor and window origin, cycle -1
  //
  // The window origin (C0, R0) is even in both directions, because the
  // predictor is twice a vector. Row R0 + 2i therefore always comes from the
  // row-parity 0 banks, and we count the origin in pixel pairs.
  logic [3:0] above_x;
  logic [3:0] above_y;
  logic [4:0] pred_x;
  logic [4:0] pred_y;
  logic [4:0] origin_offset;
  logic [4:0] column_pair;
  logic [4:0] row_pair;
  logic [1:0] first_word;
  logic       second_word;
  logic [7:0] base_address [4];
  logic [3:0] bank_enable;

  always_comb begin
    // The filtered vectors above are within +-6, so doubling fits in five bits.
    above_x = predictor_word[16 * {origin_gy[0], origin_gx[0]} +: 4];
    above_y = predictor_word[16 * {origin_gy[0], origin_gx[0]} + 5 +: 4];
    if (origin_level == 2'd2) begin
      pred_x = 5'd0;
      pred_y = 5'd0;
    end else begin
      pred_x = {above_x, 1'b0};
      pred_y = {above_y, 1'b0};
    end

    // reference offset less 4, in pixel pairs
    case (origin_level)
      2'd0:    origin_offset = 5'd6;
      2'd1:    origin_offset = 5'd2;
      default: origin_offset = 5'd0;
    endcase
    column_pair = origin_offset + {1'b0, origin_gx} + {pred_x[4], pred_x[4:1]};
    row_pair = origin_offset + {1'b0, origin_gy} + {pred_y[4], pred_y[4:1]};

    first_word = column_pair[4:3];
    second_word = column_pair[2];

    for (int bank = 0; bank < 4; bank++) begin
      logic parity_word;
      logic bank_word;
      parity_word = bank[0];
      bank_word = first_word[1] ^ (first_word[0] & ~parity_word);
      case (origin_level)
        2'd0:    base_address[bank] = {origin_slot, 1'b0, row_pair, bank_word};
        2'd1:    base_address[bank] = {origin_slot, 3'b100, row_pair[3:0]};
        default: base_address[bank] = {origin_slot, 4'b1010, row_pair[2:0]};
      endcase
      bank_enable[bank] = (parity_word == first_word[0]) || second_word;
    end
  end

  // bank reads, cycles 0 to 4
  logic [4:0] read_cycle;
  logic [3:0] bank_read;
  logic [7:0] read_address [4];
  logic [7:0] read_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_cycle <= 5'd0;
      bank_read <= 4'd0;
    end else begin
      read_cycle <= {read_cycle[3:0], origin_valid};
      if (origin_valid) begin
        bank_read <= bank_enable;
      end else if (read_cycle[4]) begin
        bank_read <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (origin_valid) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_address[bank] <= base_address[bank];
      end
    end else if (|read_cycle[3:0]) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_address[bank] <= read_address[bank] + read_step;
      end
    end
  end

  always_comb begin
    bank_rd = bank_read;
    for (int bank = 0; bank < 4; bank++) begin
      bank_addr[8 * bank +: 8] = read_address[bank];
    end
  end

  // Descriptor for the aligner and the selection unit, cycles 0 to 4, and the
  // read step. None has a reset, so their gate stays shut in reset.
  logic [3:0] group_column;
  logic       descriptor_clock;

  ofu_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (origin_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    read_step <= (origin_level == 2'd0) ? 8'd2 : 8'd1;
    group_column <= column_pair[3:0];
    group_slot <= origin_slot;
    group_level <= origin_level;
    group_gx <= origin_gx;
    group_gy <= origin_gy;
    group_last <= origin_last;
    group_pred_x <= pred_x;
    group_pred_y <= pred_y;
  end

  assign group_valid = read_cycle[0];

  // read words, registered as they leave the macros
  logic [3:0]   read_done;
  logic [127:0] bank_word_data [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 4'd0;
      aligned_valid <= 1'b0;
    end else begin
      read_done <= bank_rd;
      aligned_valid <= |read_done;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         data_clock;
    logic [127:0] word_data;

    ofu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_done[bank]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      word_data <= bank_rdata[128 * bank +: 128];
    end

    assign bank_word_data[bank] = word_data;

    assert property (@(posedge clk) disable iff (rst !== 1'b0) read_done[bank] |-> $past(bank_rd[bank]))
      else $error("ofu_fetch: bank %0d word captured without a read in the cycle before", bank);
  end

  // alignment, cycles 2 to 6
  //
  // Each row has its own copy of the controls, because the two rows are
  // aligned beside their own bank pairs. The aligned rows leave unregistered:
  // the census unit registers them, and at 16 lanes it also computes the
  // census from the newest pair in the same cycle.
  logic [1:0] align_swap;
  logic [2:0] align_shift [2];

  always_ff @(posedge clk) begin
    if (read_cycle[1]) begin
      for (int row = 0; row < 2; row++) begin
        align_swap[row] <= group_column[3];
        align_shift[row] <= group_column[2:0];
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      logic [255:0] both_words;
      if (align_swap[row]) begin
        both_words = {bank_word_data[2 * row], bank_word_data[2 * row + 1]};
      end else begin
        both_words = {bank_word_data[2 * row + 1], bank_word_data[2 * row]};
      end
      aligned_rows[80 * row +: 80] = both_words[16 * align_shift[row] +: 80];
    end
  end

endmodule
