// Output. We read vector store 0 in order behind the select writes, one word
// a cycle at most, into a two-entry skid buffer that feeds the vec_ output
// register. Word 255 of the store carries vec_tlast, and the tile-done count
// rises when that beat is taken. vec_tready reaches only the skid buffer
// pop, the output register load and that count, so the store read never
// waits on the pin.

module ofu_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // vector store 0
  input  logic        vs0_written,
  output logic        out_rd,
  output logic [7:0]  out_addr,
  input  logic        out_grant,
  input  logic [63:0] vs0_rdata,
  output logic [8:0]  drained_count,

  // vector stream
  output logic [63:0] vec_tdata,
  output logic        vec_tvalid,
  output logic        vec_tlast,
  input  logic        vec_tready,

  output logic [15:0] tiles_done,
  output logic        busy
);

  // store reads
  logic [8:0] written_count;
  logic [8:0] read_count;
  logic       return_valid;
  logic       return_last;
  logic [1:0] skid_count;
  logic       read_issue;

  assign out_rd     = (read_count != written_count) && ({1'b0, skid_count} + {2'd0, return_valid} < 3'd2);
  assign out_addr   = read_count[7:0];
  assign read_issue = out_rd && out_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_issue;
    end
  end

  // store word counts, each clocked when it moves
  logic written_count_clock;
  logic read_count_clock;

  ofu_clock_gate u_written_count_gate (
    .clk         (clk),
    .enable      (vs0_written),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (written_count_clock)
  );

  always_ff @(posedge written_count_clock) begin
    if (rst) begin
      written_count <= '0;
    end else begin
      written_count <= written_count + 9'd1;
    end
  end

  ofu_clock_gate u_read_count_gate (
    .clk         (clk),
    .enable      (read_issue),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (read_count_clock)
  );

  always_ff @(posedge read_count_clock) begin
    if (rst) begin
      read_count <= '0;
    end else begin
      read_count <= read_count + 9'd1;
    end
  end

  // return_last has no reset, so it keeps its enable behind a gate that opens
  // in reset for read_count.
  always_ff @(posedge read_count_clock) begin
    if (read_issue) begin
      return_last <= (read_count[7:0] == 8'd255);
    end
  end

  assign drained_count = read_count;

  // skid buffer
  logic        skid_head;
  logic        skid_tail;
  logic [64:0] skid_first;
  logic [64:0] skid_second;
  logic [64:0] skid_entry;
  logic        first_clock;
  logic        second_clock;
  logic        load;
  logic        pop;

  assign skid_tail  = skid_head ^ skid_count[0];
  assign load       = !vec_tvalid || vec_tready;
  assign pop        = load && (skid_count != 2'd0);
  assign skid_entry = skid_head ? skid_second : skid_first;

  ofu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (return_valid && !skid_tail),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  ofu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (return_valid && skid_tail),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge first_clock) begin
    skid_first <= {return_last, vs0_rdata};
  end

  always_ff @(posedge second_clock) begin
    skid_second <= {return_last, vs0_rdata};
  end

  // both skid entries
  assert property (@(posedge clk) disable iff (rst !== 1'b0) return_valid |-> $past(out_rd && out_grant))
    else $error("ofu_output: vector store 0 word captured without a read in the cycle before");

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head  <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, return_valid} - {1'b0, pop};
      if (pop) begin
        skid_head <= !skid_head;
      end
    end
  end

  // output register, clocked while it is empty or its beat is taken
  logic output_clock;

  ofu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (rst) begin
      vec_tvalid <= 1'b0;
      vec_tlast  <= 1'b0;
    end else begin
      vec_tvalid <= (skid_count != 2'd0);
      vec_tlast  <= (skid_count != 2'd0) && skid_entry[64];
    end
    vec_tdata <= skid_entry[63:0];
  end

  // tile-done count
  logic tiles_done_clock;

  ofu_clock_gate u_tiles_done_gate (
    .clk         (clk),
    .enable      (vec_tvalid && vec_tlast && vec_tready),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (tiles_done_clock)
  );

  always_ff @(posedge tiles_done_clock) begin
    if (rst) begin
      tiles_done <= '0;
    end else begin
      tiles_done <= tiles_done + 16'd1;
    end
  end

  assign busy = (read_count != written_count) || return_valid || (skid_count != 2'd0) || vec_tvalid;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) return_valid |-> (skid_count != 2'd2) || pop)
    else $error("ofu_output: skid buffer overflow");

endmodule
