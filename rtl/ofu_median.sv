// 3x3 median of a coarse field, dx and dy apart, with the edge vectors
// replicated. We read the raw field column by column, three words a column
// (group rows gy-1, gy and gy+1, clamped), keep the last two columns, and cut
// the 4x4 block of vectors around each output group. The four pixels of the
// block pass one a cycle through a three-stage median network, and the
// filtered word is written back. The unit has the lowest priority on vector
// store 1 and moves only in cycles where it gets the port.

module ofu_median (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        level2,
  input  logic        slot,
  output logic        done,

  // vector store 1 port, behind select writes and predictor reads
  output logic        med_rd,
  output logic        med_wr,
  output logic [7:0]  med_addr,
  output logic [63:0] med_wdata,
  input  logic        med_grant,
  input  logic [63:0] vs1_rdata
);

  typedef logic [9:0] vector_t;

  function automatic logic [39:0] vectors_of(input logic [63:0] word);
    for (int vector = 0; vector < 4; vector++) begin
      vectors_of[10 * vector +: 10] = word[16 * vector +: 10];
    end
  endfunction

  typedef logic [8:0][4:0] nine_t;

  // two's complement order, with the sign bit inverted
  function automatic logic above(input logic [4:0] first, input logic [4:0] second);
    return {!first[4], first[3:0]} > {!second[4], second[3:0]};
  endfunction

  // lowest, middle and highest of three, from three compares side by side
  function automatic logic [4:0] lowest_of_three(input logic [4:0] first, input logic [4:0] second,
                                                 input logic [4:0] third);
    if (!above(first, second) && !above(first, third)) begin
      return first;
    end
    if (above(first, second) && !above(second, third)) begin
      return second;
    end
    return third;
  endfunction

  function automatic logic [4:0] middle_of_three(input logic [4:0] first, input logic [4:0] second,
                                                 input logic [4:0] third);
    if (above(first, second) == above(first, third)) begin
      return (above(first, second) == above(second, third)) ? second : third;
    end
    return first;
  endfunction

  function automatic logic [4:0] highest_of_three(input logic [4:0] first, input logic [4:0] second,
                                                  input logic [4:0] third);
    if (above(first, second) && above(first, third)) begin
      return first;
    end
    if (!above(first, second) && above(second, third)) begin
      return second;
    end
    return third;
  endfunction

  // ---------------------------------------------------------------------
  // Field

  logic       running;
  logic       field_level2;
  logic       field_slot;
  logic [2:0] last_index;

  assign last_index = field_level2 ? 3'd3 : 3'd7;

  function automatic logic [7:0] source_address(input logic level, input logic [2:0] row, input logic [2:0] column);
    if (level) begin
      return 8'd192 + {4'd0, row[1:0], column[1:0]};
    end
    return 8'd128 + {2'd0, row, column};
  endfunction

  // ---------------------------------------------------------------------
  // Reader: columns of three words into two column buffers

  logic       read_done;
  logic [2:0] read_gy;
  logic [2:0] read_column;
  logic [1:0] read_word;
  logic       read_buffer;
  logic [1:0] buffer_reserved;
  logic [1:0] buffer_count [2];
  logic [2:0] read_row;
  logic       read_wanted;
  logic       read_issue;
  logic       return_valid;
  logic       return_buffer;
  logic [1:0] return_word;
  logic       write_full;
  logic       write_issue;

  always_comb begin
    case (read_word)
      2'd0:    read_row = (read_gy == 3'd0) ? 3'd0 : read_gy - 3'd1;
      2'd1:    read_row = read_gy;
      default: read_row = (read_gy == last_index) ? read_gy : read_gy + 3'd1;
    endcase
  end

  assign read_wanted = running && !read_done && ((read_word != 2'd0) || !buffer_reserved[read_buffer]);
  assign write_issue = write_full && med_grant;
  assign read_issue  = read_wanted && !write_full && med_grant;

  // ---------------------------------------------------------------------
  // Step: cut a block and shift the window

  logic       step_done;
  logic [2:0] step_gy;
  logic [3:0] step_column;
  logic       step_buffer;
  logic       step_needs_buffer;
  logic       step_needs_block;
  logic       step;
  logic       block_valid;
  logic [1:0] feed_pixel;
  logic       word_complete;
  logic       advance;
  logic       feed_last;

  // position flags, kept in registers beside the step counters
  logic column_start;
  logic column_first;
  logic column_end;
  logic row_first;
  logic row_last;

  assign step_needs_buffer = !column_end;
  assign step_needs_block  = !column_start;
  assign feed_last = block_valid && advance && (feed_pixel == 2'd3);

  always_comb begin
    step = running && !step_done;
    if (step_needs_buffer && (buffer_count[step_buffer] != 2'd3)) begin
      step = 1'b0;
    end
    // A block may follow the last pixel of the one before it, but not while
    // the network could stall, so that the step never waits on the port.
    if (step_needs_block && block_valid && !((feed_pixel == 2'd3) && !word_complete)) begin
      step = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running         <= 1'b0;
      field_level2    <= 1'b0;
      field_slot      <= 1'b0;
      read_done       <= 1'b0;
      read_gy         <= '0;
      read_column     <= '0;
      read_word       <= '0;
      read_buffer     <= 1'b0;
      buffer_reserved <= '0;
      buffer_count[0] <= '0;
      buffer_count[1] <= '0;
      return_valid    <= 1'b0;
      step_done       <= 1'b0;
      step_gy         <= '0;
      step_column     <= '0;
      step_buffer     <= 1'b0;
      column_start    <= 1'b1;
      column_first    <= 1'b0;
      column_end      <= 1'b0;
      row_first       <= 1'b1;
      row_last        <= 1'b0;
    end else begin
      if (start) begin
        running      <= 1'b1;
        field_level2 <= level2;
        field_slot   <= slot;
        read_done    <= 1'b0;
        read_gy      <= '0;
        read_column  <= '0;
        read_word    <= '0;
        read_buffer  <= 1'b0;
        step_done    <= 1'b0;
        step_gy      <= '0;
        step_column  <= '0;
        step_buffer  <= 1'b0;
        column_start <= 1'b1;
        column_first <= 1'b0;
        column_end   <= 1'b0;
        row_first    <= 1'b1;
        row_last     <= 1'b0;
      end else if (done) begin
        running <= 1'b0;
      end

      return_valid <= read_issue;

      if (read_issue) begin
        if (read_word == 2'd2) begin
          read_word   <= 2'd0;
          read_buffer <= !read_buffer;
          if (read_column == last_index) begin
            read_column <= '0;
            if (read_gy == last_index) begin
              read_done <= 1'b1;
            end else begin
              read_gy <= read_gy + 3'd1;
            end
          end else begin
            read_column <= read_column + 3'd1;
          end
        end else begin
          read_word <= read_word + 2'd1;
        end
      end

      for (int buffer = 0; buffer < 2; buffer++) begin
        if (step && step_needs_buffer && (step_buffer == buffer[0])) begin
          buffer_reserved[buffer] <= 1'b0;
          buffer_count[buffer]    <= 2'd0;
        end else begin
          if (read_issue && (read_word == 2'd0) && (read_buffer == buffer[0])) begin
            buffer_reserved[buffer] <= 1'b1;
          end
          if (return_valid && (return_buffer == buffer[0])) begin
            buffer_count[buffer] <= buffer_count[buffer] + 2'd1;
          end
        end
      end

      if (step) begin
        if (step_needs_buffer) begin
          step_buffer <= !step_buffer;
        end
        if (column_end) begin
          step_column  <= '0;
          column_start <= 1'b1;
          column_first <= 1'b0;
          column_end   <= 1'b0;
          if (row_last) begin
            step_done <= 1'b1;
          end else begin
            step_gy   <= step_gy + 3'd1;
            row_first <= 1'b0;
            row_last  <= (step_gy + 3'd1 == last_index);
          end
        end else begin
          step_column  <= step_column + 4'd1;
          column_start <= 1'b0;
          column_first <= column_start;
          column_end   <= (step_column == {1'b0, last_index});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      return_buffer <= read_buffer;
      return_word   <= read_word;
    end
  end

  // column buffers and the two columns of the window
  logic        buffer_clock;
  logic [39:0] column_buffer [2][3];
  logic        window_clock;
  logic [39:0] left_column [3];
  logic [39:0] centre_column [3];

  ofu_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (return_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    if (return_valid) begin
      column_buffer[return_buffer][return_word] <= vectors_of(vs1_rdata);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) return_valid |-> $past(med_rd && med_grant))
    else $error("ofu_median: vector store 1 word captured without a read in the cycle before");

  // The block is cut from the left and centre columns and the buffered
  // right column. Vector coordinates outside the field take the edge.
  logic        at_left;
  logic        at_right;
  logic        at_top;
  logic        at_bottom;
  logic [2:0]  block_gx;
  logic [39:0] right_column [3];
  vector_t     cut [4][4];

  assign block_gx  = 3'(step_column - 4'd1);
  assign at_left   = column_first;
  assign at_right  = column_end;
  assign at_top    = row_first;
  assign at_bottom = row_last;

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      right_column[word] = column_buffer[step_buffer][word];
    end
    for (int row = 0; row < 4; row++) begin
      logic [1:0] word;
      logic       py;
      case (row)
        0:       begin word = 2'd0; py = !at_top;    end
        1:       begin word = 2'd1; py = 1'b0;       end
        2:       begin word = 2'd1; py = 1'b1;       end
        default: begin word = 2'd2; py = at_bottom;  end
      endcase
      cut[row][0] = at_left ? centre_column[word][10 * {py, 1'b0} +: 10] : left_column[word][10 * {py, 1'b1} +: 10];
      cut[row][1] = centre_column[word][10 * {py, 1'b0} +: 10];
      cut[row][2] = centre_column[word][10 * {py, 1'b1} +: 10];
      cut[row][3] = at_right ? centre_column[word][10 * {py, 1'b1} +: 10] : right_column[word][10 * {py, 1'b0} +: 10];
    end
  end

  ofu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (step),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  vector_t    block [4][4];
  logic [7:0] block_address;

  always_ff @(posedge window_clock) begin
    if (step && step_needs_block) begin
      block <= cut;
      if (field_level2) begin
        block_address <= 8'd208 + {4'd0, step_gy[1:0], block_gx[1:0]};
      end else begin
        block_address <= {1'b0, field_slot, step_gy, block_gx};
      end
    end
    if (step && step_needs_buffer) begin
      left_column   <= centre_column;
      centre_column <= right_column;
    end
  end

  // ---------------------------------------------------------------------
  // Median of nine, one pixel a cycle in three stages: the rows of the
  // neighbourhood are sorted, then the largest of the row minimums, the
  // median of the middles and the smallest of the maximums are taken, and
  // the median of those three is the median of the nine. The pipeline
  // stalls as a whole while a finished word waits for the port.

  localparam int STAGES = 3;

  logic       feed_valid;
  logic       sort_valid [STAGES];
  logic [7:0] feed_address;
  logic [7:0] sort_address [STAGES];
  logic [1:0] feed_index;
  logic [1:0] sort_index [STAGES];
  nine_t      feed_x;
  nine_t      feed_y;
  nine_t      rows_x;
  nine_t      rows_y;
  logic [14:0] middle_x;
  logic [14:0] middle_y;
  logic [4:0] median_x;
  logic [4:0] median_y;
  logic       move;
  logic       pipe_busy;
  logic       pipe_load;

  assign move      = word_complete && (!write_full || write_issue);
  assign advance   = !word_complete || move;
  assign pipe_busy = block_valid || feed_valid || sort_valid[0] || sort_valid[1];
  assign pipe_load = advance && pipe_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      feed_pixel  <= '0;
      feed_valid  <= 1'b0;
      for (int stage = 0; stage < STAGES; stage++) begin
        sort_valid[stage] <= 1'b0;
      end
    end else begin
      if (step && step_needs_block) begin
        block_valid <= 1'b1;
      end else if (feed_last) begin
        block_valid <= 1'b0;
      end
      if (advance) begin
        if (block_valid) begin
          feed_pixel <= feed_pixel + 2'd1;
        end
        feed_valid    <= block_valid;
        sort_valid[0] <= feed_valid;
        for (int stage = 1; stage < STAGES; stage++) begin
          sort_valid[stage] <= sort_valid[stage-1];
        end
      end
    end
  end

  logic pipe_clock;

  ofu_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clock)
  );

  always_ff @(posedge pipe_clock) begin
    // neighbourhood of pixel (px, py) at block (1 + px, 1 + py)
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        vector_t neighbour;
        neighbour = block[row + 32'(feed_pixel[1])][column + 32'(feed_pixel[0])];
        feed_x[3 * row + column] <= neighbour[4:0];
        feed_y[3 * row + column] <= neighbour[9:5];
      end
    end
    feed_index   <= feed_pixel;
    feed_address <= block_address;

    // rows sorted, lowest first
    for (int row = 0; row < 3; row++) begin
      rows_x[3 * row]     <= lowest_of_three(feed_x[3 * row], feed_x[3 * row + 1], feed_x[3 * row + 2]);
      rows_x[3 * row + 1] <= middle_of_three(feed_x[3 * row], feed_x[3 * row + 1], feed_x[3 * row + 2]);
      rows_x[3 * row + 2] <= highest_of_three(feed_x[3 * row], feed_x[3 * row + 1], feed_x[3 * row + 2]);
      rows_y[3 * row]     <= lowest_of_three(feed_y[3 * row], feed_y[3 * row + 1], feed_y[3 * row + 2]);
      rows_y[3 * row + 1] <= middle_of_three(feed_y[3 * row], feed_y[3 * row + 1], feed_y[3 * row + 2]);
      rows_y[3 * row + 2] <= highest_of_three(feed_y[3 * row], feed_y[3 * row + 1], feed_y[3 * row + 2]);
    end

    // largest minimum, middle middle, smallest maximum
    middle_x <= {highest_of_three(rows_x[0], rows_x[3], rows_x[6]),
                 middle_of_three(rows_x[1], rows_x[4], rows_x[7]),
                 lowest_of_three(rows_x[2], rows_x[5], rows_x[8])};
    middle_y <= {highest_of_three(rows_y[0], rows_y[3], rows_y[6]),
                 middle_of_three(rows_y[1], rows_y[4], rows_y[7]),
                 lowest_of_three(rows_y[2], rows_y[5], rows_y[8])};

    median_x <= middle_of_three(middle_x[14:10], middle_x[9:5], middle_x[4:0]);
    median_y <= middle_of_three(middle_y[14:10], middle_y[9:5], middle_y[4:0]);

    sort_index[0]   <= feed_index;
    sort_address[0] <= feed_address;
    for (int stage = 1; stage < STAGES; stage++) begin
      sort_index[stage]   <= sort_index[stage-1];
      sort_address[stage] <= sort_address[stage-1];
    end
  end

  // ---------------------------------------------------------------------
  // Word assembly and the write register

  logic        word_clock;
  logic [63:0] word_data;
  logic [7:0]  word_address;
  logic [63:0] write_data;
  logic [7:0]  write_address;
  logic [7:0]  words_written;
  logic [7:0]  field_words;
  logic        result_valid;

  assign result_valid = sort_valid[STAGES-1] && advance;
  assign field_words  = field_level2 ? 8'd16 : 8'd64;

  ofu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (result_valid || move),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    // Each vector slot is written under its own constant index, because
    // synthesis read a variable part-select here as a write of the whole word.
    if (result_valid) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        if (sort_index[STAGES-1] == 2'(pixel)) begin
          word_data[16 * pixel +: 16] <= {6'd0, median_y, median_x};
        end
      end
      word_address <= sort_address[STAGES-1];
    end
    if (move) begin
      write_data    <= word_data;
      write_address <= word_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_complete <= 1'b0;
      write_full    <= 1'b0;
      done          <= 1'b0;
    end else begin
      if (result_valid) begin
        word_complete <= (sort_index[STAGES-1] == 2'd3);
      end else if (move) begin
        word_complete <= 1'b0;
      end
      if (move) begin
        write_full <= 1'b1;
      end else if (write_issue) begin
        write_full <= 1'b0;
      end
      done <= write_issue && (words_written + 8'd1 == field_words);
    end
  end

  // written word count, clocked on a start and on each write
  logic words_written_clock;

  ofu_clock_gate u_words_written_gate (
    .clk         (clk),
    .enable      (start || write_issue),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (words_written_clock)
  );

  always_ff @(posedge words_written_clock) begin
    if (rst) begin
      words_written <= '0;
    end else if (start) begin
      words_written <= '0;
    end else begin
      words_written <= words_written + 8'd1;
    end
  end

  // port requests
  assign med_wr    = write_full;
  assign med_rd    = read_wanted && !write_full;
  assign med_addr  = write_full ? write_address : source_address(field_level2, read_row, read_column);
  assign med_wdata = write_data;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> !running)
    else $error("ofu_median: started while running");

endmodule
