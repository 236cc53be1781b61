`timescale 1ns/1ps

// Self-checking testbench of amber_ofu, run with +test=NAME [+seed=N]

module amber_ofu_tb;

  import ofu_model_pkg::*;
  import ofu_tb_pkg::*;

  // Edges after which a reset has acted: two synchronizer flops, then the
  // synchronous reset, with one edge of margin.
  localparam int CORE_RESET_ACTS = 6;
  localparam int CTRL_RESET_ACTS = 4;
  localparam int RESET_MIN_CORE = 16;

  // clocks

  real period_ns;
  int unsigned core_edges;
  int unsigned ctrl_edges;
  logic clk_core;
  logic clk_ctrl;

  // The edge counters change before the clocks rise, so every process woken
  // by an edge reads that edge's number. clk_ctrl rises on odd core edges.
  initial begin : clock_source
    int total_ps;
    int high_ps;
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    core_edges = 0;
    ctrl_edges = 0;
    period_ns = 0.888889;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = total_ps / 2;
    forever begin
      #((total_ps - high_ps) / 1000.0);
      core_edges = core_edges + 1;
      if (!clk_ctrl)
        ctrl_edges = ctrl_edges + 1;
      clk_core = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #(high_ps / 1000.0);
      clk_core = 1'b0;
    end
  end

  // design

  logic rst_core_n;
  logic rst_ctrl_n;
  logic [127:0] pix_tdata;
  logic pix_tvalid;
  logic pix_tlast;
  logic pix_tready;
  logic [63:0] vec_tdata;
  logic vec_tvalid;
  logic vec_tlast;
  logic vec_tready;
  logic [7:0] csr_awaddr;
  logic csr_awvalid;
  logic csr_awready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_wvalid;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_bready;
  logic [7:0] csr_araddr;
  logic csr_arvalid;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic csr_rready;
  logic csr_irq;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  amber_ofu dut (
    .clk_core(clk_core),
    .clk_ctrl(clk_ctrl),
    .rst_core_n(rst_core_n),
    .rst_ctrl_n(rst_ctrl_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tlast(pix_tlast),
    .pix_tready(pix_tready),
    .vec_tdata(vec_tdata),
    .vec_tvalid(vec_tvalid),
    .vec_tlast(vec_tlast),
    .vec_tready(vec_tready),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_bresp(csr_bresp),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_irq(csr_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  string test_name;
  int unsigned seed;
  int errors_seen;
  int watchdog_edges;
  int unsigned last_progress_edge;

  random_source source_tiles;
  random_source source_pix;
  random_source source_vec;
  random_source source_axi;
  tile_image image;
  ofu_model model;

  // Register contents as the bench believes them. enable_belief is -1 while
  // a control reset may or may not have acted.
  int enable_belief;
  bit halt_belief;
  logic [4:0] limit_belief;
  logic [1:0] mask_belief;
  int mask_zero_edges;

  // Halt on error. halted stands for the loader's halt flag: set by a tile
  // dropped with HALT_ON_ERROR set, cleared once ENABLE is low. The ERROR
  // that such a drop sets is tracked until a W1C clears it, because with
  // HALT_ON_ERROR it keeps ENABLE low.
  bit halted;
  int unsigned halt_drop_edge;
  bit halt_error_pending;
  int unsigned halt_error_edge;

  // reset tracking
  int core_reset_age;
  int core_release_age;
  bit core_reset_acted;
  bit core_judge;
  int ctrl_reset_age;
  int ctrl_release_age;
  bit ctrl_reset_acted;
  bit ctrl_judge;

  // pixel driver
  typedef struct {
    beat_t data;
    bit first;
    bit last;
  } pix_item_t;

  pix_item_t pix_queue[$];
  int pix_gap_percent;
  bit pix_pause;
  bit pix_abort;
  int unsigned pix_beats_taken;

  // framing tracker
  beat_t tile_beats[TILE_BEATS];
  int beat_count;
  bit discarding;
  logic [4:0] tile_limit;
  int unsigned tile_first_edge;
  int unsigned tile_start_edges[$];
  int tiles_started;
  int tiles_accepted;
  int expected_errors;
  bit error_notes_off;
  int unsigned last_error_edge;
  int unsigned previous_error_edge;
  int unsigned last_first_beat_edge;
  bit expect_tready_low;
  bit tready_previous;
  bit current_previous;
  int current_phase_edges[$];

  // vector scoreboard
  group_word_t expected_words[$];
  int out_word_index;
  int tiles_out;
  int expected_done;
  int unsigned tile_end_edges[$];
  int vec_ready_percent;
  bit vec_ready_low;
  bit vec_waiting;
  logic [63:0] vec_held_data;
  logic vec_held_last;
  int mismatch_lines;

  // reset timing
  int unsigned reset_assert_edge;
  int unsigned reset_release_edge;

  // AXI state
  int axi_ready_percent;
  bit bready_hold;
  bit write_outstanding;
  bit read_outstanding;
  bit write_taken_previous;
  bit read_taken_previous;
  bit awready_previous;
  bit rdata_hold;
  logic [31:0] rdata_held;

  // reporting

  function automatic void end_bench();
    if (errors_seen == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors_seen, test_name);
      $error("amber_ofu_tb: %0d errors", errors_seen);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors_seen++;
    $display("[%0t] core edge %0d: ERROR %s", $time, core_edges, message);
    if (errors_seen >= 20)
      end_bench();
  endfunction

  function automatic void note(string message);
    $display("[%0t] core edge %0d: %s", $time, core_edges, message);
  endfunction

  function automatic string phase_text(int phase);
    if (phase == 0)
      return "with a clk_ctrl edge";
    return "between clk_ctrl edges";
  endfunction

  function automatic string vector_text(logic [15:0] word);
    return $sformatf("(%0d,%0d) cost %0d valid %0d", ofu_model::vector_x(word), ofu_model::vector_y(word),
                     word[14:10], word[15]);
  endfunction

  // watchdog

  always @(posedge clk_core) begin : watchdog
    if (watchdog_edges > 0 && core_edges > watchdog_edges) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_edges));
      end_bench();
    end
    if (expected_words.size() > 0 && core_edges - last_progress_edge > 12000) begin
      fail("watchdog: no vector beat for 12000 core cycles while tiles are expected");
      end_bench();
    end
  end

  // pixel driver

  always @(posedge clk_core) begin : pixel_driver
    if (pix_tvalid && pix_tready && pix_queue.size() > 0) begin
      void'(pix_queue.pop_front());
      pix_beats_taken++;
    end
    if (pix_abort) begin
      while (pix_queue.size() > 0 && !pix_queue[0].first)
        void'(pix_queue.pop_front());
      pix_abort = 1'b0;
      pix_tvalid <= 1'b0;
    end else if (!pix_tvalid || pix_tready) begin
      if (pix_queue.size() > 0 && !pix_pause && !source_pix.chance(pix_gap_percent)) begin
        pix_tvalid <= 1'b1;
        pix_tdata <= pix_queue[0].data;
        pix_tlast <= pix_queue[0].last;
      end else begin
        pix_tvalid <= 1'b0;
      end
    end
  end

  // vector sink

  always @(posedge clk_core) begin : vector_sink
    vec_tready <= !vec_ready_low && source_vec.chance(vec_ready_percent);
  end

  // framing tracker and vector scoreboard

  function automatic void framing_error(string kind);
    expected_errors++;
    previous_error_edge = last_error_edge;
    last_error_edge = core_edges;
    if (halt_belief) begin
      halted = 1'b1;
      halt_drop_edge = core_edges;
      // ERROR is set at the first clk_ctrl edge from two core edges on
      if (!halt_error_pending)
        halt_error_edge = core_edges + ((core_edges % 2 == 1) ? 2 : 3);
      halt_error_pending = 1'b1;
    end
    if (!error_notes_off)
      note($sformatf("framing error (%s), %0d so far", kind, expected_errors));
  endfunction

  function automatic void accept_tile();
    note($sformatf("tile %0d accepted, first beat at edge %0d, cost limit %0d", tiles_accepted, tile_first_edge, tile_limit));
    model.run_beats(tile_beats, tile_limit);
    for (int w = 0; w < GROUP_WORDS; w++)
      expected_words.push_back(model.words[w]);
    tile_start_edges.push_back(tile_first_edge);
    tiles_accepted++;
  endfunction

  function automatic void track_beat(beat_t data, logic last);
    if (discarding) begin
      if (last)
        discarding = 1'b0;
      return;
    end
    if (beat_count == 0) begin
      if (halted && halt_belief)
        fail($sformatf("first beat of a tile taken %0d core cycles after a tile dropped with CTRL.HALT_ON_ERROR set",
                       core_edges - halt_drop_edge));
      else if (enable_belief == 0)
        fail("first beat of a tile taken while CTRL.ENABLE is clear");
      tile_limit = limit_belief;
      tile_first_edge = core_edges;
      last_first_beat_edge = core_edges;
      tiles_started++;
    end
    tile_beats[beat_count] = data;
    beat_count++;
    if (last && beat_count < TILE_BEATS) begin
      framing_error($sformatf("pix_tlast on beat %0d", beat_count));
      beat_count = 0;
    end else if (beat_count == TILE_BEATS) begin
      beat_count = 0;
      if (!last) begin
        framing_error("no pix_tlast on beat 337");
        discarding = 1'b1;
      end else begin
        accept_tile();
      end
    end else if (beat_count < CURRENT_BEATS) begin
      expect_tready_low = 1'b1;
    end
    if (beat_count == CURRENT_BEATS)
      current_phase_edges.push_back(core_edges - tile_first_edge);
  endfunction

  function automatic void check_vector_beat();
    group_word_t expected;
    expected = expected_words.pop_front();
    if (vec_tdata !== expected) begin
      fail($sformatf("tile %0d group (%0d,%0d): vec_tdata %h, expected %h", tiles_out,
                     out_word_index % 16, out_word_index / 16, vec_tdata, expected));
      if (mismatch_lines < 16) begin
        for (int p = 0; p < 4; p++)
          if (vec_tdata[16*p +: 16] !== expected[16*p +: 16])
            $display("    pixel (%0d,%0d): seen %s, expected %s",
                     2 * (out_word_index % 16) + (p & 1), 2 * (out_word_index / 16) + (p >> 1),
                     vector_text(vec_tdata[16*p +: 16]), vector_text(expected[16*p +: 16]));
        mismatch_lines++;
      end
    end
    if (vec_tlast !== (out_word_index == GROUP_WORDS - 1))
      fail($sformatf("vec_tlast %b on word %0d of tile %0d", vec_tlast, out_word_index, tiles_out));
    if (out_word_index == GROUP_WORDS - 1) begin
      tiles_out++;
      expected_done++;
      tile_end_edges.push_back(core_edges);
    end
    out_word_index = (out_word_index + 1) % GROUP_WORDS;
  endfunction

  function automatic void core_reset_released();
    expected_words.delete();
    out_word_index = 0;
    beat_count = 0;
    discarding = 1'b0;
    expected_errors = 0;
    expected_done = 0;
    expect_tready_low = 1'b0;
    vec_waiting = 1'b0;
    halted = 1'b0;
    halt_error_pending = 1'b0;
  endfunction

  always @(posedge clk_core) begin : core_monitor
    bit in_current;
    bit pix_taken;
    bit vec_taken;
    bit quiet;
    pix_taken = pix_tvalid && pix_tready;
    vec_taken = vec_tvalid && vec_tready;

    if (!rst_core_n) begin
      core_reset_age++;
      core_release_age = 0;
      if (core_reset_age == CORE_RESET_ACTS) begin
        core_reset_acted = 1'b1;
        core_judge = 1'b1;
      end
    end else begin
      if (core_reset_age > 0 && core_reset_acted)
        core_reset_released();
      core_reset_age = 0;
      core_release_age++;
    end
    quiet = core_reset_acted && (core_reset_age >= CORE_RESET_ACTS ||
                                 (core_reset_age == 0 && core_release_age <= 2));

    if (core_judge) begin
      if ($isunknown({pix_tready, vec_tvalid, vec_tlast}))
        fail($sformatf("unknown core output: pix_tready %b vec_tvalid %b vec_tlast %b", pix_tready, vec_tvalid, vec_tlast));
      if (quiet && (pix_tready || vec_tvalid))
        fail($sformatf("core in reset: pix_tready %b vec_tvalid %b", pix_tready, vec_tvalid));

      // A cycle is in the current phase from the first beat of a tile up to
      // the one that takes its 81st. A beat of that phase also forbids
      // pix_tready in the next cycle.
      in_current = !discarding && beat_count > 0 && beat_count < CURRENT_BEATS;
      if (pix_tready && rst_core_n && (expect_tready_low || (in_current && current_previous && tready_previous)))
        fail("pix_tready high in two consecutive current-phase cycles");
      expect_tready_low = 1'b0;
      tready_previous = pix_tready;
      current_previous = in_current;

      // no pix_tready for a first beat after a drop with HALT_ON_ERROR
      if (pix_tready && rst_core_n && halted && halt_belief && !discarding && beat_count == 0 &&
          core_edges > halt_drop_edge)
        fail($sformatf("pix_tready high %0d core cycles after a tile dropped with CTRL.HALT_ON_ERROR set at edge %0d",
                       core_edges - halt_drop_edge, halt_drop_edge));

      if (pix_taken && !quiet) begin
        track_beat(pix_tdata, pix_tlast);
        last_progress_edge = core_edges;
      end

      if (vec_waiting && rst_core_n && core_release_age > 4 &&
          (!vec_tvalid || vec_tdata !== vec_held_data || vec_tlast !== vec_held_last))
        fail("vec_ beat changed or withdrawn before it was taken");
      vec_waiting = vec_tvalid && !vec_tready;
      vec_held_data = vec_tdata;
      vec_held_last = vec_tlast;

      if (vec_taken && !quiet) begin
        last_progress_edge = core_edges;
        if (expected_words.size() == 0)
          fail($sformatf("vector beat %h with no tile expected", vec_tdata));
        else
          check_vector_beat();
      end
    end
  end

  // control monitor

  always @(posedge clk_ctrl) begin : ctrl_monitor
    bit quiet;
    bit write_taken;
    bit read_taken;

    if (!rst_ctrl_n) begin
      ctrl_reset_age++;
      ctrl_release_age = 0;
      if (ctrl_reset_age == 1)
        enable_belief <= -1;
      if (ctrl_reset_age == CTRL_RESET_ACTS) begin
        ctrl_reset_acted = 1'b1;
        ctrl_judge = 1'b1;
        enable_belief <= 0;
        halt_belief <= 1'b0;
        limit_belief <= COST_LIMIT_RESET[4:0];
        mask_belief <= 2'b00;
        halted <= 1'b0;
        halt_error_pending <= 1'b0;
      end
    end else begin
      ctrl_reset_age = 0;
      ctrl_release_age++;
    end
    quiet = ctrl_reset_acted && (ctrl_reset_age >= CTRL_RESET_ACTS ||
                                 (ctrl_reset_age == 0 && ctrl_release_age <= 2));

    // HALT_ON_ERROR and ERROR clear ENABLE, and the loader then drops its flag
    if (ctrl_reset_age == 0 && halt_belief && halt_error_pending && core_edges > halt_error_edge) begin
      enable_belief <= 0;
      halted <= 1'b0;
    end

    if (mask_belief == 2'b00)
      mask_zero_edges++;
    else
      mask_zero_edges = 0;

    if (ctrl_judge) begin
      if ($isunknown({csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq}))
        fail("unknown control output");
      if (quiet) begin
        if (csr_awready || csr_wready || csr_bvalid || csr_arready || csr_rvalid || csr_irq)
          fail($sformatf("control in reset: awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                         csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq));
        write_outstanding = 1'b0;
        read_outstanding = 1'b0;
        write_taken_previous = 1'b0;
        read_taken_previous = 1'b0;
        awready_previous = 1'b0;
        rdata_hold = 1'b0;
      end else if (ctrl_reset_age == 0) begin
        if (csr_awready !== csr_wready)
          fail($sformatf("csr_awready %b and csr_wready %b differ", csr_awready, csr_wready));
        if (csr_awready && awready_previous)
          fail("csr_awready high for two cycles");
        awready_previous = csr_awready;
        write_taken = csr_awvalid && csr_awready && csr_wvalid && csr_wready;
        read_taken = csr_arvalid && csr_arready;

        if (write_taken && write_outstanding)
          fail("write taken while its response is waiting");
        if (write_taken_previous && !csr_bvalid)
          fail("csr_bvalid did not follow in the cycle after the write");
        if (csr_bvalid && !write_outstanding)
          fail("csr_bvalid with no write taken");
        if (csr_bvalid && csr_bresp != 2'b00)
          fail($sformatf("csr_bresp %b", csr_bresp));
        if (csr_bvalid && csr_bready)
          write_outstanding = 1'b0;
        if (write_taken)
          write_outstanding = 1'b1;
        write_taken_previous = write_taken;

        if (read_taken && read_outstanding)
          fail("read taken while its response is waiting");
        if (read_taken_previous && !csr_rvalid)
          fail("csr_rvalid did not follow in the cycle after the read");
        if (csr_rvalid && !read_outstanding)
          fail("csr_rvalid with no read taken");
        if (csr_rvalid && csr_rresp != 2'b00)
          fail($sformatf("csr_rresp %b", csr_rresp));
        if (rdata_hold && (!csr_rvalid || csr_rdata !== rdata_held))
          fail("read response changed before it was taken");
        rdata_hold = csr_rvalid && !csr_rready;
        rdata_held = csr_rdata;
        if (csr_rvalid && csr_rready)
          read_outstanding = 1'b0;
        if (read_taken)
          read_outstanding = 1'b1;
        read_taken_previous = read_taken;

        if (csr_irq && mask_zero_edges > 2)
          fail("csr_irq high while IRQ_MASK is zero");
      end
    end
  end

  // AXI4-Lite driver. Each task starts just after a clk_ctrl edge. Inputs
  // change at the falling edge of clk_core, away from every sampling edge,
  // and belief updates follow the taking edge in the same way.

  function automatic void note_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    bit error_set;
    if (!strobe[0])
      return;
    error_set = halt_error_pending && core_edges > halt_error_edge;
    case (address[7:2])
      6'h01: begin
        // ENABLE written while HALT_ON_ERROR and ERROR are set stays low
        enable_belief = int'(data[0] && !(halt_belief && error_set));
        halt_belief = data[1];
        if (enable_belief == 0)
          halted = 1'b0;
      end
      6'h03:
        if (data[1] && error_set)
          halt_error_pending = 1'b0;
      6'h04: mask_belief = data[1:0];
      6'h07: limit_belief = data[4:0];
      default: ;
    endcase
  endfunction

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int unsigned taken_edge);
    int waited;
    @(negedge clk_core);
    csr_awaddr = address;
    csr_awvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = strobe;
    csr_wvalid = 1'b1;
    taken_edge = 0;
    waited = 0;
    forever begin
      @(posedge clk_ctrl);
      if (csr_awready && csr_wready)
        break;
      waited++;
      if (waited > 64) begin
        fail($sformatf("write to %h not taken", address));
        @(negedge clk_core);
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        return;
      end
    end
    taken_edge = core_edges;
    @(negedge clk_core);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    note_write(address, data, strobe);
    csr_bready = !bready_hold && source_axi.chance(axi_ready_percent);
    waited = 0;
    forever begin
      @(posedge clk_ctrl);
      if (csr_bvalid && csr_bready)
        break;
      @(negedge clk_core);
      csr_bready = !bready_hold && source_axi.chance(axi_ready_percent);
      waited++;
      if (waited > 64 && !bready_hold) begin
        fail($sformatf("no response to the write to %h", address));
        break;
      end
    end
    @(negedge clk_core);
    csr_bready = 1'b0;
  endtask

  // With offered set, the caller has already raised csr_arvalid.
  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output int unsigned taken_edge,
                          input bit offered = 1'b0);
    int waited;
    if (!offered) begin
      @(negedge clk_core);
      csr_araddr = address;
      csr_arvalid = 1'b1;
    end
    taken_edge = 0;
    data = '0;
    waited = 0;
    forever begin
      @(posedge clk_ctrl);
      if (csr_arready)
        break;
      waited++;
      if (waited > 64) begin
        fail($sformatf("read of %h not taken", address));
        @(negedge clk_core);
        csr_arvalid = 1'b0;
        return;
      end
    end
    taken_edge = core_edges;
    @(negedge clk_core);
    csr_arvalid = 1'b0;
    csr_rready = source_axi.chance(axi_ready_percent);
    waited = 0;
    forever begin
      @(posedge clk_ctrl);
      if (csr_rvalid && csr_rready)
        break;
      @(negedge clk_core);
      csr_rready = source_axi.chance(axi_ready_percent);
      waited++;
      if (waited > 64) begin
        fail($sformatf("no response to the read of %h", address));
        break;
      end
    end
    data = csr_rdata;
    @(negedge clk_core);
    csr_rready = 1'b0;
  endtask

  // Register accesses of the tests go through one server process, so that
  // the AXI handshake code is built once.
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } access_t;

  access_t access_queue[$];
  int unsigned accesses_asked;
  int unsigned accesses_done;
  logic [31:0] access_result;

  initial begin : access_server
    access_t access;
    int unsigned taken_edge;
    accesses_asked = 0;
    accesses_done = 0;
    access_result = '0;
    forever begin
      @(posedge clk_ctrl);
      if (access_queue.size() > 0) begin
        access = access_queue.pop_front();
        if (access.write)
          axi_write(access.address, access.data, access.strobe, taken_edge);
        else
          axi_read(access.address, access_result, taken_edge);
        accesses_done++;
      end
    end
  end

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, output logic [31:0] result);
    access_t access;
    int unsigned ticket;
    access.write = write;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    access_queue.push_back(access);
    accesses_asked++;
    ticket = accesses_asked;
    wait (accesses_done >= ticket);
    result = access_result;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    logic [31:0] result;
    register_access(1'b1, address, data, strobe, result);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, 4'h0, data);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Bits that must be set and bits that may be set in IRQ_STATUS.
  task automatic check_irq_status(input logic [1:0] must, input logic [1:0] may, input string what);
    logic [31:0] data;
    read_register(ADDR_IRQ_STATUS, data);
    if ((data[1:0] & must) != must || (data & ~32'(must | may)) != 0)
      fail($sformatf("%s: IRQ_STATUS %h, expected %b (bits %b may be set)", what, data, must, may));
  endtask

  task automatic check_counts(input string what);
    check_register(ADDR_TILES_DONE, 32'(expected_done), what);
    check_register(ADDR_ERRORS, 32'(expected_errors), what);
  endtask

  task automatic configure(input logic [4:0] limit, input logic [1:0] mask, input bit enable);
    write_register(ADDR_COST_LIMIT, 32'(limit));
    write_register(ADDR_IRQ_MASK, 32'(mask));
    write_register(ADDR_CTRL, 32'(enable));
  endtask

  task automatic clear_irq_status();
    write_register(ADDR_IRQ_STATUS, 32'h3);
  endtask

  task automatic check_irq_line(input bit expected, input string what);
    repeat (3) @(posedge clk_ctrl);
    if (csr_irq !== expected)
      fail($sformatf("%s: csr_irq %b, expected %b", what, csr_irq, expected));
  endtask

  // stimulus

  task automatic queue_beats(input beat_t beats[TILE_BEATS], input int count, input int last_at);
    for (int b = 0; b < count; b++) begin
      pix_item_t item;
      item.data = beats[b % TILE_BEATS];
      item.first = (b == 0);
      item.last = (b == last_at);
      pix_queue.push_back(item);
    end
  endtask

  task automatic make_beats(input texture_t texture, input int mx, input int my, input int noise,
                            output beat_t beats[TILE_BEATS]);
    image.make(source_tiles, texture, mx, my, noise);
    image.to_beats(beats);
  endtask

  task automatic queue_tile(input texture_t texture, input int mx, input int my, input int noise);
    beat_t beats[TILE_BEATS];
    make_beats(texture, mx, my, noise, beats);
    queue_beats(beats, TILE_BEATS, TILE_BEATS - 1);
  endtask

  task automatic queue_random_tile();
    texture_t texture;
    int pick;
    pick = source_tiles.below(10);
    texture = (pick < 4) ? TEXTURE_BLOBS : (pick < 6) ? TEXTURE_NOISE : (pick == 6) ? TEXTURE_SMOOTH :
              (pick == 7) ? TEXTURE_LEVELS : (pick == 8) ? TEXTURE_TEXT : TEXTURE_DIAGONAL;
    queue_tile(texture, source_tiles.between(-14, 14), source_tiles.between(-14, 14), source_tiles.below(4));
  endtask

  task automatic queue_item(input beat_t data, input bit first, input bit last);
    pix_item_t item;
    item.data = data;
    item.first = first;
    item.last = last;
    pix_queue.push_back(item);
  endtask

  task automatic wait_queue_empty(input int limit);
    int waited;
    waited = 0;
    while (pix_queue.size() > 0 || pix_tvalid) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail("timeout waiting for the queued beats to be taken");
        return;
      end
    end
  endtask

  // A one-beat tile: pix_tlast on its first beat.
  task automatic queue_error_beat();
    pix_item_t item;
    item.data = {4{source_tiles.next()}};
    item.first = 1'b1;
    item.last = 1'b1;
    pix_queue.push_back(item);
  endtask

  function automatic bit tracker_idle();
    return pix_queue.size() == 0 && !pix_tvalid && beat_count == 0 && !discarding;
  endfunction

  task automatic wait_input_taken(input int limit);
    int waited;
    waited = 0;
    while (!tracker_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail("timeout waiting for the input to be taken");
        return;
      end
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!tracker_idle() || expected_words.size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout waiting for the tiles: %0d words still expected", expected_words.size()));
        return;
      end
    end
    repeat (12) @(posedge clk_core);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Wait for a core edge of the given phase: 0 with a clk_ctrl rising edge,
  // 1 between two.
  task automatic wait_phase(input int phase);
    @(posedge clk_core);
    while ((core_edges % 2 == 1) != (phase == 0))
      @(posedge clk_core);
  endtask

  task automatic wait_until_edge(input int unsigned edge_index);
    while (core_edges < edge_index)
      @(posedge clk_core);
  endtask

  // Queue a one-beat error tile so that it is offered in the cycle before
  // edge_index and, with pix_tready high, taken at that edge.
  task automatic error_beat_at(input int unsigned edge_index);
    wait_until_edge(edge_index - 2);
    @(negedge clk_core);
    queue_error_beat();
  endtask

  // resets

  // The reset is first seen low by the core edge after the one of the given
  // phase (0 with a clk_ctrl rising edge, 1 between two, -1 at once), and
  // stays low for core_cycles edges. With read_address set, a read is
  // offered in the first cycle after the release.
  task automatic apply_reset(input bit core, input bit ctrl, input int phase, input int core_cycles,
                             input bit offer_during_reset, input int read_address = -1);
    if (phase >= 0)
      wait_phase(phase);
    @(negedge clk_core);
    reset_assert_edge = core_edges + 1;
    if (core && ctrl)
      note($sformatf("both resets asserted for %0d core cycles", core_cycles));
    else if (core)
      note($sformatf("core reset asserted for %0d core cycles", core_cycles));
    else
      note($sformatf("control reset asserted for %0d core cycles", core_cycles));
    if (core) begin
      pix_pause = 1'b1;
      pix_abort = 1'b1;
      rst_core_n = 1'b0;
    end
    if (ctrl)
      rst_ctrl_n = 1'b0;
    repeat (core_cycles) begin
      @(posedge clk_core);
      if (core && offer_during_reset && core_reset_age > CORE_RESET_ACTS)
        pix_pause = 1'b0;
    end
    @(negedge clk_core);
    reset_release_edge = core_edges + 1;
    if (core)
      rst_core_n = 1'b1;
    if (ctrl)
      rst_ctrl_n = 1'b1;
    if (read_address >= 0) begin
      csr_araddr = 8'(read_address);
      csr_arvalid = 1'b1;
    end
  endtask

  task automatic start_up(input bit ready_low_in_reset);
    vec_ready_low = ready_low_in_reset;
    repeat (10) @(posedge clk_ctrl);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    repeat (4) @(posedge clk_ctrl);
    vec_ready_low = 1'b0;
    check_register(ADDR_ID, ID_VALUE, "after reset");
  endtask

  // Core cycles from offering an access just after a clk_ctrl edge to the
  // edge that takes it.
  task automatic measure_latencies(output int unsigned write_latency, output int unsigned read_latency);
    int unsigned offered;
    int unsigned taken;
    logic [31:0] data;
    @(posedge clk_ctrl);
    offered = core_edges;
    axi_write(ADDR_COST_LIMIT, {27'b0, limit_belief}, 4'hF, taken);
    write_latency = taken - offered;
    @(posedge clk_ctrl);
    offered = core_edges;
    axi_read(ADDR_COST_LIMIT, data, taken);
    read_latency = taken - offered;
    note($sformatf("write taken %0d and read taken %0d core cycles after the offer", write_latency, read_latency));
  endtask

  // tests

  task automatic test_workload();
    int tiles;
    int counted;
    int unsigned longest;
    tiles = 12;
    // Twice the 2,200-cycle limit a tile, so a slow design still prints its figure
    watchdog_edges = 2000 + 4400 * tiles;
    start_up(1'b0);
    configure(5'd12, 2'b01, 1'b1);
    for (int t = 0; t < tiles; t++)
      queue_tile(t % 3 == 2 ? TEXTURE_NOISE : TEXTURE_BLOBS, source_tiles.between(-14, 14),
                 source_tiles.between(-14, 14), 2);
    wait_idle(4400 * tiles);
    check_counts("workload");
    check_irq_status(2'b01, 2'b00, "workload");
    check_irq_line(1'b1, "workload");
    check_register(ADDR_STATUS, 32'h0, "idle after the workload");
    if (tile_end_edges.size() != tiles || tile_start_edges.size() != tiles) begin
      fail($sformatf("%0d tiles loaded and %0d ended, expected %0d", tile_start_edges.size(),
                     tile_end_edges.size(), tiles));
      return;
    end
    if (current_phase_edges.size() > 0)
      note($sformatf("current phase of the last tile: %0d cycles", current_phase_edges[current_phase_edges.size() - 1]));

    // Only a tile with a newer one loading behind it counts, because a tile
    // that ends with nothing behind it has the banks to itself and ends early.
    counted = 0;
    longest = 0;
    for (int t = 1; t < tiles; t++) begin
      int unsigned interval;
      bit next_loading;
      string answer;
      interval = tile_end_edges[t] - tile_end_edges[t - 1];
      next_loading = 1'b0;
      if (t + 1 < tiles)
        next_loading = tile_start_edges[t + 1] < tile_end_edges[t];
      answer = "no";
      if (next_loading)
        answer = "yes";
      note($sformatf("tile %0d interval %0d cycles, next tile loading: %s, ended at edge %0d", t, interval,
                     answer, tile_end_edges[t]));
      if (t >= 2 && next_loading) begin
        counted++;
        if (interval > longest)
          longest = interval;
      end
    end
    if (counted < 3)
      fail($sformatf("%0d tile intervals with a newer tile loading, at least 3 needed", counted));
    else
      $display("FIGURE tile_cycles %0d", longest);
  endtask

  task automatic test_random();
    watchdog_edges = 40000;
    axi_ready_percent = 60;
    start_up(1'b0);
    for (int batch = 0; batch < 3; batch++) begin
      pix_gap_percent = source_tiles.between(0, 70);
      vec_ready_percent = source_tiles.between(20, 95);
      configure(5'(source_tiles.between(4, 24)), 2'b11, 1'b1);
      note($sformatf("batch %0d: input gaps %0d%%, output ready %0d%%", batch, pix_gap_percent, vec_ready_percent));
      for (int t = 0; t < 2; t++)
        queue_random_tile();
      wait_input_taken(20000);
    end
    wait_idle(30000);
    check_counts("random tiles");
    check_irq_status(2'b01, 2'b00, "random tiles");
    check_register(ADDR_STATUS, 32'h0, "idle after random tiles");
  endtask

  task automatic test_motion();
    int corner_x[4] = '{14, -14, 14, -14};
    int corner_y[4] = '{14, -14, -14, 14};
    watchdog_edges = 30000;
    start_up(1'b0);
    configure(5'd6, 2'b00, 1'b1);
    for (int c = 0; c < 4; c++)
      queue_tile(TEXTURE_BLOBS, corner_x[c], corner_y[c], 0);
    queue_tile(TEXTURE_BLOBS, 14, 0, 1);
    queue_tile(TEXTURE_SMOOTH, 0, -14, 1);
    wait_idle(25000);
    check_counts("motion at the range limit");
  endtask

  task automatic test_texture();
    watchdog_edges = 30000;
    start_up(1'b0);
    configure(5'd0, 2'b00, 1'b1);
    queue_tile(TEXTURE_FLAT, 0, 0, 0);
    queue_tile(TEXTURE_DIAGONAL, 1, 0, 0);
    queue_tile(TEXTURE_STRIPES, 3, 2, 0);
    queue_tile(TEXTURE_CHECKER, -2, 5, 0);
    queue_tile(TEXTURE_LEVELS, 0, 0, 0);
    queue_tile(TEXTURE_DIAGONAL, -6, 9, 0);
    wait_idle(25000);
    check_counts("flat and repeated textures");
  endtask

  task automatic test_back_to_back();
    watchdog_edges = 30000;
    start_up(1'b0);
    configure(5'd10, 2'b01, 1'b1);
    for (int t = 0; t < 3; t++)
      queue_random_tile();
    wait_idle(12000);
    check_counts("back-to-back from reset");
    check_register(ADDR_STATUS, 32'h0, "idle gap");
    wait_core(600);
    for (int t = 0; t < 3; t++)
      queue_random_tile();
    wait_idle(12000);
    check_counts("back-to-back after an idle gap");
  endtask

  // Two framing errors as close as the loader allows: an early pix_tlast
  // ends a tile and a one-beat tile follows at once. Each phase of the
  // first error is tried with every tile length, and the closest pair of
  // each phase is then repeated with a good tile behind it.
  task automatic error_pair(input int length, input int phase, output int gap, output int first_phase);
    beat_t beats[TILE_BEATS];
    make_beats(TEXTURE_NOISE, 0, 0, 0, beats);
    clear_irq_status();
    check_irq_status(2'b00, 2'b01, "before two close errors");
    wait_phase(phase);
    @(negedge clk_core);
    queue_beats(beats, length, length - 1);
    queue_error_beat();
    wait_input_taken(2000);
    wait_core(12);
    check_register(ADDR_ERRORS, 32'(expected_errors), "two close errors");
    check_irq_status(2'b10, 2'b01, "two close errors");
    gap = int'(last_error_edge - previous_error_edge);
    first_phase = (previous_error_edge % 2 == 1) ? 0 : 1;
    note($sformatf("tile of %0d beats: errors at edges %0d and %0d", length, previous_error_edge, last_error_edge));
  endtask

  task automatic close_errors(output int best_gap[2]);
    int lengths[7] = '{1, 2, 81, 82, 83, 200, 336};
    int best_length[2];
    int best_start[2];
    best_gap[0] = 1000;
    best_gap[1] = 1000;
    for (int attempt = 0; attempt < 14 && (best_gap[0] > 1 || best_gap[1] > 1); attempt++) begin
      int gap;
      int first_phase;
      error_pair(lengths[attempt / 2], attempt % 2, gap, first_phase);
      if (gap < best_gap[first_phase]) begin
        best_gap[first_phase] = gap;
        best_length[first_phase] = lengths[attempt / 2];
        best_start[first_phase] = attempt % 2;
      end
    end
    for (int phase = 0; phase < 2; phase++) begin
      int gap;
      int first_phase;
      if (best_gap[phase] == 1000)
        continue;
      error_pair(best_length[phase], best_start[phase], gap, first_phase);
      note($sformatf("closest framing errors, first %s: %0d core cycles apart", phase_text(phase), gap));
      queue_random_tile();
      wait_idle(6000);
      check_counts("good tile after two close errors");
    end
  endtask

  task automatic test_framing();
    beat_t beats[TILE_BEATS];
    int best_gap[2];
    watchdog_edges = 40000;
    start_up(1'b0);
    configure(5'd16, 2'b10, 1'b1);

    // early pix_tlast in the current phase, then a good tile
    make_beats(TEXTURE_NOISE, 0, 0, 0, beats);
    queue_beats(beats, 40, 39);
    queue_random_tile();
    // early pix_tlast on the last reference beat but one
    make_beats(TEXTURE_BLOBS, 3, 3, 0, beats);
    queue_beats(beats, 336, 335);
    queue_random_tile();
    wait_idle(8000);
    check_counts("early pix_tlast");
    check_irq_status(2'b11, 2'b00, "early pix_tlast");
    check_irq_line(1'b1, "framing error with ERROR unmasked");
    clear_irq_status();
    check_irq_line(1'b0, "after clearing");

    // missing pix_tlast: the next beat with pix_tlast ends the discard
    make_beats(TEXTURE_NOISE, 0, 0, 0, beats);
    queue_beats(beats, TILE_BEATS + 5, TILE_BEATS + 4);
    queue_random_tile();
    queue_beats(beats, TILE_BEATS + 1, TILE_BEATS);
    queue_random_tile();
    wait_idle(8000);
    check_counts("missing pix_tlast");
    check_irq_status(2'b11, 2'b00, "missing pix_tlast");
    clear_irq_status();

    // Two errors in consecutive core cycles where the loader allows it.
    // When it takes no beat in the cycle after an error, the closest pair
    // stands in for that case.
    close_errors(best_gap);
    if (best_gap[0] == 1000 || best_gap[1] == 1000)
      fail("two close framing errors not reached in both phases");
    else if (best_gap[0] > 1 || best_gap[1] > 1)
      note($sformatf("no beat is taken in the cycle after a framing error; closest pairs %0d and %0d cycles apart",
                     best_gap[0], best_gap[1]));
    check_counts("framing");
  endtask

  // Halt on error. A tile dropped with HALT_ON_ERROR set is followed at once
  // by two good tiles, which must wait at the port until ERROR is cleared and
  // ENABLE set again. The drop is a one-beat tile, or with missing_last a
  // beat 337 without pix_tlast and three discarded beats. The first read,
  // CTRL or IRQ_STATUS, is offered so that it is taken about offset core
  // cycles after a one-beat drop, and the other follows it. Each read is
  // judged against the edges that set ERROR and clear ENABLE, and the sides
  // of those edges that it saw are returned.
  task automatic halt_trial(input bit missing_last, input int offset, input bit control_first, input bit shift_phase,
                            input logic [31:0] release_value, input int unsigned read_latency, output int drop_phase,
                            output int error_side, output int enable_side);
    beat_t beats[TILE_BEATS];
    logic [31:0] data[2];
    int unsigned taken[2];
    int unsigned drop_edge;
    int unsigned error_edge;
    int unsigned target;
    int unsigned release_edge;
    int unsigned beats_before;
    int unsigned beats_held;
    int errors_before;
    int started;
    int accepted;
    int waited;

    drop_phase = -1;
    error_side = -1;
    enable_side = -1;
    wait_idle(8000);

    // The idle loader takes a one-beat tile in one phase of clk_ctrl only. A
    // two-beat error tile with HALT_ON_ERROR clear moves it to the other.
    if (shift_phase) begin
      write_register(ADDR_CTRL, 32'h1);
      make_beats(TEXTURE_NOISE, 0, 0, 0, beats);
      queue_beats(beats, 2, 1);
      wait_input_taken(200);
      wait_core(12);
    end
    clear_irq_status();
    check_irq_status(2'b00, 2'b00, "before the halt");
    write_register(ADDR_CTRL, 32'h3);
    check_register(ADDR_CTRL, 32'h3, "HALT_ON_ERROR and ENABLE set");

    // error tile and good tiles, with the first read around the drop
    errors_before = expected_errors;
    started = tiles_started;
    accepted = tiles_accepted;
    beats_before = pix_beats_taken;
    beats_held = missing_last ? TILE_BEATS + 3 : 1;
    make_beats(TEXTURE_NOISE, 0, 0, 0, beats);
    @(posedge clk_ctrl);
    target = core_edges + 24;
    fork
      begin
        if (missing_last)
          wait (expected_errors > errors_before);
        else
          wait_until_edge(target - read_latency);
        axi_read(control_first ? ADDR_CTRL : ADDR_IRQ_STATUS, data[0], taken[0]);
      end
      begin
        if (!missing_last)
          wait_until_edge(target - offset - 2);
        @(negedge clk_core);
        if (missing_last)
          queue_beats(beats, TILE_BEATS + 3, TILE_BEATS + 2);
        else
          queue_error_beat();
        queue_random_tile();
        queue_random_tile();
        waited = 0;
        while (expected_errors == errors_before && waited < 2000) begin
          @(posedge clk_core);
          waited++;
        end
        if (!halted)
          fail("halt: HALT_ON_ERROR not believed set at the drop");
      end
    join
    if (expected_errors != errors_before + 1) begin
      fail($sformatf("halt: %0d framing errors from the error tile, expected 1", expected_errors - errors_before));
      return;
    end
    axi_read(control_first ? ADDR_IRQ_STATUS : ADDR_CTRL, data[1], taken[1]);
    drop_edge = last_error_edge;
    drop_phase = (drop_edge % 2 == 1) ? 0 : 1;
    error_edge = drop_edge + ((drop_edge % 2 == 1) ? 2 : 3);

    // ERROR reads set after the edge that sets it, and ENABLE reads low
    // after the next clk_ctrl edge
    for (int r = 0; r < 2; r++) begin
      logic [31:0] expected;
      string what;
      int delta;
      delta = int'(taken[r]) - int'(drop_edge);
      if ((r == 0) == control_first) begin
        expected = (taken[r] > error_edge + 2) ? 32'h2 : 32'h3;
        enable_side = expected[0] ? 0 : 1;
        what = "CTRL";
      end else begin
        expected = (taken[r] > error_edge) ? 32'h2 : 32'h0;
        error_side = expected[1];
        what = "IRQ_STATUS";
      end
      note($sformatf("halt: drop at edge %0d %s, %s read %0d core cycles after it returned %h", drop_edge,
                     phase_text(drop_phase), what, delta, data[r]));
      if (data[r] !== expected)
        fail($sformatf("halt: %s read %0d core cycles after the drop returned %h, expected %h", what, delta, data[r],
                       expected));
    end

    // the good tiles wait while ERROR is set
    wait_core(40);
    if (pix_beats_taken != beats_before + beats_held || tiles_started != started + 1)
      fail($sformatf("halt: %0d beats and %0d tiles taken from the drop on, expected %0d and 1",
                     pix_beats_taken - beats_before, tiles_started - started, beats_held));
    if (!pix_tvalid)
      fail("halt: no beat waiting at the port");
    check_register(ADDR_CTRL, 32'h2, "halted after a drop");
    check_irq_status(2'b10, 2'b00, "halted after a drop");
    check_counts("halted after a drop");

    // W1C of ERROR leaves ENABLE low
    write_register(ADDR_IRQ_STATUS, 32'h2);
    wait_core(20);
    check_irq_status(2'b00, 2'b00, "ERROR cleared while halted");
    check_register(ADDR_CTRL, 32'h2, "ERROR cleared while halted");
    if (pix_beats_taken != beats_before + beats_held)
      fail("halt: a beat was taken after ERROR was cleared, with ENABLE low");

    // ENABLE again: the waiting tile loads
    @(posedge clk_ctrl);
    axi_write(ADDR_CTRL, release_value, 4'hF, release_edge);
    waited = 0;
    while (tiles_started == started + 1 && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (tiles_started == started + 1)
      fail("halt: the waiting tile was not taken within 200 core cycles of setting ENABLE");
    else if (last_first_beat_edge < release_edge + 2)
      fail($sformatf("halt: first beat of the waiting tile taken at edge %0d, %0d core cycles from the ENABLE write",
                     last_first_beat_edge, int'(last_first_beat_edge) - int'(release_edge)));
    else
      note($sformatf("halt: ENABLE written at edge %0d, waiting tile's first beat taken %0d core cycles later",
                     release_edge, last_first_beat_edge - release_edge));
    wait_idle(12000);
    if (tiles_accepted != accepted + 2)
      fail($sformatf("halt: %0d tiles accepted after the drop, expected 2", tiles_accepted - accepted));
    check_counts("tiles after the halt");
    check_irq_status(2'b01, 2'b00, "tiles after the halt");
    check_register(ADDR_CTRL, release_value, "after the halt");
  endtask

  // One-beat drops in both phases of clk_ctrl, with both read orders at two
  // offsets each, then a missing pix_tlast. The offsets put the first read
  // just before and just after the edge that it checks, and both sides must
  // be seen in both phases. The last trial clears HALT_ON_ERROR, so the rest
  // of the run keeps release 2.0's behaviour.
  task automatic test_halt();
    bit error_seen[2][2];
    bit enable_seen[2][2];
    int unsigned write_latency;
    int unsigned read_latency;
    int drop_phase;
    int error_side;
    int enable_side;
    watchdog_edges = core_edges + 60000;
    pix_gap_percent = 0;
    note("halt phase: CTRL.HALT_ON_ERROR set");
    measure_latencies(write_latency, read_latency);
    foreach (error_seen[p, s]) begin
      error_seen[p][s] = 1'b0;
      enable_seen[p][s] = 1'b0;
    end
    for (int shift = 0; shift < 2; shift++)
      for (int order = 0; order < 2; order++)
        for (int step = 0; step < 2; step++) begin
          halt_trial(1'b0, 2 + shift + 2 * order + 2 * step, order == 1, shift == 1, 32'h3, read_latency, drop_phase,
                     error_side, enable_side);
          if (drop_phase >= 0) begin
            if (error_side >= 0)
              error_seen[drop_phase][error_side] = 1'b1;
            if (enable_side >= 0)
              enable_seen[drop_phase][enable_side] = 1'b1;
          end
        end
    halt_trial(1'b1, 0, 1'b1, 1'b0, 32'h1, read_latency, drop_phase, error_side, enable_side);
    for (int phase = 0; phase < 2; phase++) begin
      if (!error_seen[phase][0] || !error_seen[phase][1])
        fail($sformatf("halt: IRQ_STATUS not read on both sides of the edge that sets ERROR, drop %s",
                       phase_text(phase)));
      if (!enable_seen[phase][0] || !enable_seen[phase][1])
        fail($sformatf("halt: CTRL not read on both sides of the edge that clears ENABLE, drop %s", phase_text(phase)));
    end
    check_counts("halt");
  endtask

  // ERRORS as read: framing errors since the core's reset, held at 65,535
  localparam int ERRORS_HELD = 65535;

  function automatic logic [31:0] errors_expected();
    return (expected_errors > ERRORS_HELD) ? 32'(ERRORS_HELD) : 32'(expected_errors);
  endfunction

  // A two-beat tile with pix_tlast on its second beat, offered so that the
  // error falls on a core edge of the given phase, which is returned as
  // taken. The tile has two beats because a one-beat tile offered after an
  // idle spell was taken with a clk_ctrl edge in either phase of the offer.
  task automatic phased_error(input int phase, output int taken_phase);
    int count_before;
    count_before = expected_errors;
    wait_phase(phase);
    @(negedge clk_core);
    queue_item({4{source_tiles.next()}}, 1'b1, 1'b0);
    queue_item({4{source_tiles.next()}}, 1'b0, 1'b1);
    wait_input_taken(200);
    if (expected_errors != count_before + 1)
      fail($sformatf("two-beat tile made %0d framing errors", expected_errors - count_before));
    taken_phase = (last_error_edge % 2 == 1) ? 0 : 1;
  endtask

  // Error beats at the loader's full rate up to three short of the held
  // count, then one error at a time up to and past it, each seen in ERRORS
  // and in IRQ_STATUS.ERROR, which is cleared between them. Then resets of
  // each side, which must keep and clear the held count as the
  // specification states, and a good tile.
  task automatic test_saturation();
    int burst_target;
    int burst_start;
    int unsigned burst_first_edge;
    int phase;
    int taken_phase;
    bit held_phases[2];
    int errors_held;

    burst_target = ERRORS_HELD - 3;
    burst_start = expected_errors;
    if (burst_start >= burst_target) begin
      fail($sformatf("%0d framing errors before the saturation phase", burst_start));
      return;
    end
    watchdog_edges = core_edges + 4 * (burst_target - burst_start) + 60000;
    note($sformatf("saturation phase: %0d framing errors so far, burst up to %0d", burst_start, burst_target));

    // burst, in batches checked while the input is idle
    error_notes_off = 1'b1;
    burst_first_edge = 0;
    while (expected_errors < burst_target) begin
      int batch;
      batch = burst_target - expected_errors;
      if (batch > 16384)
        batch = 16384;
      @(negedge clk_core);
      repeat (batch) queue_error_beat();
      if (burst_first_edge == 0) begin
        wait (expected_errors > burst_start);
        burst_first_edge = last_error_edge;
      end
      wait_input_taken(4 * batch + 200);
      wait_core(12);
      check_register(ADDR_ERRORS, errors_expected(), "error burst");
      note($sformatf("error burst: %0d framing errors, the last at edge %0d", expected_errors, last_error_edge));
    end
    error_notes_off = 1'b0;
    if (expected_errors != burst_target)
      fail($sformatf("error burst ended at %0d framing errors, expected %0d", expected_errors, burst_target));
    else
      note($sformatf("error burst: %0d errors in %0d core cycles", burst_target - burst_start,
                     last_error_edge - burst_first_edge + 1));

    // single errors across the held count, in both phases of clk_ctrl
    clear_irq_status();
    check_irq_status(2'b00, 2'b00, "before the errors at saturation");
    check_irq_line(1'b0, "before the errors at saturation");
    held_phases[0] = 1'b0;
    held_phases[1] = 1'b0;
    phase = 0;
    while (expected_errors < ERRORS_HELD + 3 || !(held_phases[0] && held_phases[1])) begin
      string what;
      if (expected_errors >= ERRORS_HELD + 11) begin
        fail("errors past saturation not reached in both phases of clk_ctrl");
        break;
      end
      phased_error(phase, taken_phase);
      what = $sformatf("framing error %0d %s", expected_errors, phase_text(taken_phase));
      note(what);
      wait_core(12);
      check_register(ADDR_ERRORS, errors_expected(), what);
      check_irq_status(2'b10, 2'b00, what);
      check_irq_line(1'b1, what);
      clear_irq_status();
      check_irq_status(2'b00, 2'b00, $sformatf("ERROR cleared after %s", what));
      check_irq_line(1'b0, $sformatf("ERROR cleared after %s", what));
      if (expected_errors >= ERRORS_HELD)
        held_phases[taken_phase] = 1'b1;
      phase = 1 - taken_phase;
    end

    // the loader still takes tiles with the count held
    queue_random_tile();
    wait_idle(6000);
    check_register(ADDR_TILES_DONE, 32'(expected_done), "good tile with ERRORS held");
    check_register(ADDR_ERRORS, errors_expected(), "good tile with ERRORS held");
    check_irq_status(2'b01, 2'b00, "good tile with ERRORS held");
    clear_irq_status();

    // a control reset alone keeps the held count
    errors_held = expected_errors;
    apply_reset(1'b0, 1'b1, 0, RESET_MIN_CORE, 1'b0);
    wait_core(8);
    check_register(ADDR_ERRORS, 32'(ERRORS_HELD), "held count after a control reset");
    check_irq_status(2'b00, 2'b00, "no false event after a control reset with ERRORS held");
    configure(5'd16, 2'b10, 1'b1);

    // a core reset clears the count and the saturation flag
    apply_reset(1'b1, 1'b0, 1, RESET_MIN_CORE, 1'b0);
    pix_pause = 1'b0;
    wait_core(8);
    if (expected_errors != 0)
      fail($sformatf("bench count %0d after a core reset", expected_errors));
    check_register(ADDR_ERRORS, 32'h0, "held count after a core reset");
    check_irq_status(2'b00, 2'b00, "no false event after a core reset with ERRORS held");
    phased_error(0, taken_phase);
    wait_core(12);
    check_register(ADDR_ERRORS, 32'h1, "first error after a core reset with ERRORS held");
    check_irq_status(2'b10, 2'b00, "first error after a core reset with ERRORS held");
    note($sformatf("control and core resets checked after %0d framing errors", errors_held));

    // good tile to end
    queue_random_tile();
    wait_idle(6000);
    check_counts("saturation");
  endtask

  task automatic test_loader();
    int unsigned write_latency;
    int unsigned read_latency;
    int unsigned write_edge;
    int started;
    logic [31:0] data;
    beat_t beats[TILE_BEATS];
    watchdog_edges = 40000;
    start_up(1'b0);
    configure(5'd9, 2'b01, 1'b0);

    // no tile starts without CTRL.ENABLE
    queue_random_tile();
    wait_core(300);
    if (tiles_started != 0 || pix_beats_taken != 0)
      fail("a beat was taken with CTRL.ENABLE clear");
    check_register(ADDR_STATUS, 32'h0, "no tile accepted");
    write_register(ADDR_CTRL, 32'h1);
    wait_core(40);
    if (tiles_started != 1)
      fail("tile not started after CTRL.ENABLE was set");

    // a tile in progress finishes loading after ENABLE clears, and the next
    // one waits. A cost limit written mid-tile applies to the next tile.
    while (beat_count < 50)
      @(posedge clk_core);
    pix_pause = 1'b1;
    wait_core(8);
    read_register(ADDR_STATUS, data);
    if (data[0] !== 1'b1 || data[2:1] !== 2'd1)
      fail($sformatf("STATUS %h while one tile loads, expected BUSY and one slot", data));
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_COST_LIMIT, 32'd3);
    pix_pause = 1'b0;
    queue_random_tile();
    wait_core(1500);
    if (tiles_started != 1)
      fail("second tile started with CTRL.ENABLE clear");
    write_register(ADDR_CTRL, 32'h1);
    wait_core(40);
    if (tiles_started != 2)
      fail("second tile not started after CTRL.ENABLE was set");
    read_register(ADDR_STATUS, data);
    if (data[0] !== 1'b1 || data[2:1] !== 2'd2)
      fail($sformatf("STATUS %h with two tiles, expected BUSY and two slots", data));
    wait_idle(8000);
    check_counts("ENABLE gating");

    // A cost limit written at the edge that takes a first beat, and around
    // it. The loader may offer pix_tready on some edges only, so several
    // offsets are tried and the hits are reported.
    pix_gap_percent = 0;
    measure_latencies(write_latency, read_latency);
    for (int trial = 0; trial < 3; trial++) begin
      int unsigned target;
      int offset;
      offset = trial - 1;
      wait_idle(6000);
      make_beats(TEXTURE_LEVELS, 0, 0, 0, beats);
      @(posedge clk_ctrl);
      target = core_edges + 8 + write_latency;
      fork
        begin
          wait_until_edge(target - write_latency);
          axi_write(ADDR_COST_LIMIT, 32'(3 + 5 * trial), 4'hF, write_edge);
        end
        begin
          wait_until_edge(target + offset - 2);
          @(negedge clk_core);
          queue_beats(beats, TILE_BEATS, TILE_BEATS - 1);
        end
      join
      wait_core(8);
      note($sformatf("COST_LIMIT written at edge %0d, first beat taken %0d core cycles later", write_edge,
                     int'(last_first_beat_edge) - int'(write_edge)));
    end
    wait_idle(8000);

    // input gaps in the current phase
    pix_gap_percent = 40;
    queue_random_tile();
    queue_random_tile();
    wait_idle(8000);
    check_counts("loader");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int unsigned edges[2];
    int unsigned write_latency;
    int unsigned read_latency;
    watchdog_edges = 40000;
    start_up(1'b0);

    // reset values
    check_register(ADDR_ID, ID_VALUE, "reset value");
    check_register(ADDR_CTRL, 32'h0, "reset value");
    check_register(ADDR_STATUS, 32'h0, "reset value");
    check_register(ADDR_IRQ_STATUS, 32'h0, "reset value");
    check_register(ADDR_IRQ_MASK, 32'h0, "reset value");
    check_register(ADDR_TILES_DONE, 32'h0, "reset value");
    check_register(ADDR_ERRORS, 32'h0, "reset value");
    check_register(ADDR_COST_LIMIT, COST_LIMIT_RESET, "reset value");

    // field widths, read-only registers and address bits 1:0
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    check_register(ADDR_CTRL, 32'h2, "CTRL bits 1:0 only");
    write_register(ADDR_CTRL | 8'h3, 32'hFFFF_FFFF);
    check_register(ADDR_CTRL | 8'h2, 32'h3, "CTRL through address bits 1:0");
    // Clear HALT_ON_ERROR at once: with it set, the framing error below would
    // leave ENABLE low after the W1C of ERROR and stall the tile after it.
    write_register(ADDR_CTRL, 32'h1);
    check_register(ADDR_CTRL, 32'h1, "HALT_ON_ERROR cleared");
    write_register(ADDR_IRQ_MASK, 32'hFFFF_FFFF);
    check_register(ADDR_IRQ_MASK, 32'h3, "IRQ_MASK width");
    write_register(ADDR_COST_LIMIT, 32'hFFFF_FFE0);
    check_register(ADDR_COST_LIMIT, 32'h0, "COST_LIMIT width");
    write_register(ADDR_COST_LIMIT, 32'hFFFF_FFFF);
    check_register(ADDR_COST_LIMIT | 8'h1, 32'h1F, "COST_LIMIT width");
    foreach (edges[i]) edges[i] = 0;
    for (int a = 0; a < 8; a++)
      if (a == 0 || a == 2 || a == 5 || a == 6)
        write_register(8'(4 * a), 32'hFFFF_FFFF);
    check_register(ADDR_ID | 8'h1, ID_VALUE, "ID is read-only");
    check_register(ADDR_STATUS, 32'h0, "STATUS is read-only");
    check_register(ADDR_TILES_DONE, 32'h0, "TILES_DONE is read-only");
    check_register(ADDR_ERRORS, 32'h0, "ERRORS is read-only");

    // byte strobes
    write_register(ADDR_COST_LIMIT, 32'd5, 4'b0001);
    write_register(ADDR_COST_LIMIT, 32'hFFFF_FFFF, 4'b1110);
    check_register(ADDR_COST_LIMIT, 32'd5, "COST_LIMIT with byte 0 not strobed");
    write_register(ADDR_COST_LIMIT, 32'h17, 4'b0000);
    check_register(ADDR_COST_LIMIT, 32'd5, "COST_LIMIT with no strobe");
    write_register(ADDR_CTRL, 32'h0, 4'b0000);
    check_register(ADDR_CTRL, 32'h1, "CTRL with no strobe");
    write_register(ADDR_IRQ_MASK, 32'h0, 4'b1110);
    check_register(ADDR_IRQ_MASK, 32'h3, "IRQ_MASK with byte 0 not strobed");

    // unmapped addresses
    for (int a = 8'h20; a < 256; a += 4) begin
      write_register(8'(a), 32'hFFFF_FFFF);
      check_register(8'(a), 32'h0, "unmapped address");
    end
    check_register(ADDR_ID, ID_VALUE, "after unmapped writes");
    check_register(ADDR_CTRL, 32'h1, "after unmapped writes");
    check_register(ADDR_IRQ_MASK, 32'h3, "after unmapped writes");
    check_register(ADDR_COST_LIMIT, 32'd5, "after unmapped writes");
    check_register(ADDR_IRQ_STATUS, 32'h0, "after unmapped writes");

    // interrupt and mask
    write_register(ADDR_IRQ_MASK, 32'h0);
    queue_error_beat();
    wait_input_taken(200);
    wait_core(12);
    check_irq_status(2'b10, 2'b00, "framing error");
    check_irq_line(1'b0, "ERROR masked");
    write_register(ADDR_IRQ_MASK, 32'h2);
    check_irq_line(1'b1, "ERROR unmasked");
    write_register(ADDR_IRQ_MASK, 32'h1);
    check_irq_line(1'b0, "only DONE unmasked");
    write_register(ADDR_IRQ_MASK, 32'h3);
    check_irq_line(1'b1, "both unmasked");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    check_irq_status(2'b10, 2'b00, "W1C of DONE leaves ERROR");
    write_register(ADDR_IRQ_STATUS, 32'h2, 4'b0000);
    check_irq_status(2'b10, 2'b00, "W1C with no strobe");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFD);
    check_irq_status(2'b10, 2'b00, "W1C with bit 1 clear");
    write_register(ADDR_IRQ_STATUS, 32'h2);
    check_irq_status(2'b00, 2'b00, "W1C of ERROR");
    check_irq_line(1'b0, "status clear");

    // a tile: DONE, TILES_DONE and STATUS
    queue_random_tile();
    while (beat_count < 200)
      @(posedge clk_core);
    read_register(ADDR_STATUS, data);
    if (data !== 32'h3)
      fail($sformatf("STATUS %h while a tile loads, expected 3", data));
    wait_idle(6000);
    check_counts("one tile");
    check_irq_status(2'b01, 2'b00, "tile done");
    check_irq_line(1'b1, "tile done");
    check_register(ADDR_STATUS, 32'h0, "idle");

    // a read is served while a write response waits
    bready_hold = 1'b1;
    @(posedge clk_ctrl);
    fork
      axi_write(ADDR_IRQ_MASK, 32'h1, 4'hF, edges[0]);
      begin
        repeat (3) @(posedge clk_ctrl);
        axi_read(ADDR_ID, data, edges[1]);
        if (data !== ID_VALUE)
          fail($sformatf("ID %h read while a write response waits", data));
        if (!csr_bvalid)
          fail("write response not waiting during the read");
        bready_hold = 1'b0;
      end
    join

    measure_latencies(write_latency, read_latency);

    // a read and a write of one register taken at the same edge
    for (int r = 0; r < 3; r++) begin
      logic [7:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      int unsigned target;
      address = (r == 0) ? ADDR_COST_LIMIT : (r == 1) ? ADDR_IRQ_MASK : ADDR_CTRL;
      read_register(address, old_value);
      new_value = (r == 0) ? {27'b0, ~old_value[4:0]} : (r == 1) ? {30'b0, ~old_value[1:0]} : {31'b0, ~old_value[0]};
      @(posedge clk_ctrl);
      target = core_edges + 8 + ((write_latency > read_latency) ? write_latency : read_latency);
      fork
        begin
          wait_until_edge(target - write_latency);
          axi_write(address, new_value, 4'hF, edges[0]);
        end
        begin
          logic [31:0] seen;
          wait_until_edge(target - read_latency);
          axi_read(address, seen, edges[1]);
          if (seen !== old_value)
            fail($sformatf("read with a write of %h at the same edge returned %h, expected the old %h", address, seen, old_value));
        end
      join
      if (edges[0] != edges[1])
        fail($sformatf("read and write of %h not taken at one edge (%0d, %0d)", address, edges[1], edges[0]));
      check_register(address, new_value, "after the same-edge write");
    end
    write_register(ADDR_CTRL, 32'h1);

    // read and W1C of IRQ_STATUS around the edge that sets ERROR
    collision_sweep(write_latency, read_latency);
    check_counts("registers");
  endtask

  // For each event offset, a read of IRQ_STATUS at a fixed edge and, in a
  // second trial, a W1C at that edge. The read sees ERROR exactly when the
  // bit was set before the edge, and the W1C must then clear it. When the
  // bit is set at or after the edge it must survive the W1C.
  task automatic collision_sweep(input int unsigned write_latency, input int unsigned read_latency);
    int read_seen[int];
    int kept[int];
    int ones;
    int zeros;
    for (int offset = -3; offset <= 12; offset++) begin
      for (int trial = 0; trial < 2; trial++) begin
        int unsigned target;
        int unsigned taken;
        int delta;
        logic [31:0] data;
        clear_irq_status();
        check_irq_status(2'b00, 2'b00, "before the collision trial");
        @(posedge clk_ctrl);
        target = core_edges + 24;
        fork
          begin
            wait_until_edge(target - (trial == 0 ? read_latency : write_latency));
            if (trial == 0)
              axi_read(ADDR_IRQ_STATUS, data, taken);
            else
              axi_write(ADDR_IRQ_STATUS, 32'h2, 4'hF, taken);
          end
          error_beat_at(target - offset);
        join
        wait_core(16);
        delta = int'(taken) - int'(last_error_edge);
        if (trial == 0) begin
          read_seen[delta] = data[1];
        end else begin
          read_register(ADDR_IRQ_STATUS, data);
          kept[delta] = data[1];
        end
      end
    end
    ones = 0;
    zeros = 0;
    foreach (read_seen[delta])
      note($sformatf("IRQ_STATUS access %0d core cycles after the error: read %0d, after W1C %0d", delta,
                     read_seen[delta], kept.exists(delta) ? kept[delta] : -1));
    foreach (read_seen[delta]) begin
      if (read_seen[delta])
        ones++;
      else
        zeros++;
      if (kept.exists(delta) && kept[delta] == read_seen[delta])
        fail($sformatf("IRQ_STATUS event %0d core cycles before the access: read %0d, after W1C %0d",
                       delta, read_seen[delta], kept[delta]));
      if (read_seen.exists(delta - 1) && read_seen[delta - 1] > read_seen[delta])
        fail($sformatf("IRQ_STATUS reads not monotonic around %0d cycles", delta));
      if (!read_seen[delta] && read_seen.exists(delta + 1) && read_seen[delta + 1] && !kept.exists(delta))
        fail("no W1C trial at the edge that sets IRQ_STATUS.ERROR");
    end
    if (ones == 0 || zeros == 0)
      fail("the setting edge of IRQ_STATUS.ERROR was not reached by the sweep");
    else
      note($sformatf("IRQ_STATUS collision sweep: %0d offsets before the set, %0d after", zeros, ones));
  endtask

  // Core reset in mid-traffic with events pending, then at both phases with
  // an error near the reset.
  task automatic test_reset_core();
    logic [31:0] data;
    int unsigned taken;
    watchdog_edges = 40000;
    start_up(1'b0);
    configure(5'd14, 2'b11, 1'b1);
    queue_error_beat();
    for (int t = 0; t < 3; t++)
      queue_random_tile();
    while (!(tiles_out == 1 && out_word_index >= 100))
      @(posedge clk_core);
    check_irq_status(2'b11, 2'b00, "events pending before a core reset");
    vec_ready_low = 1'b1;
    fork
      apply_reset(1'b1, 1'b0, 0, RESET_MIN_CORE, 1'b1);
      begin
        wait (!rst_core_n);
        queue_random_tile();
      end
    join
    fork
      begin
        wait_core(2);
        vec_ready_low = 1'b0;
      end
      begin
        @(posedge clk_ctrl);
        axi_read(ADDR_TILES_DONE, data, taken);
        if (data !== 32'h0)
          fail($sformatf("TILES_DONE %h in the first read after a core reset", data));
      end
    join
    check_register(ADDR_ERRORS, 32'h0, "after a core reset");
    check_irq_status(2'b11, 2'b00, "pending events survive a core reset");
    check_irq_line(1'b1, "pending events after a core reset");
    clear_irq_status();
    check_irq_line(1'b0, "cleared after a core reset");
    wait_idle(8000);
    check_counts("tile offered in the first cycle after a core reset");
    check_irq_status(2'b01, 2'b00, "tile after a core reset");

    // Counts not zero and status clear, so a reset must not look like an
    // event. An error beat is offered near the assertion, and one that the
    // reset leaves waiting is taken after the release.
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -3; offset <= 3; offset++) begin
        int unsigned assert_edge;
        logic [1:0] may;
        queue_error_beat();
        wait_input_taken(200);
        wait_core(12);
        clear_irq_status();
        check_irq_status(2'b00, 2'b00, "before a core reset");
        wait_phase(phase);
        assert_edge = core_edges + 4;
        fork
          begin
            wait_until_edge(assert_edge);
            apply_reset(1'b1, 1'b0, -1, RESET_MIN_CORE + (offset & 1), 1'b0);
          end
          if (offset > -3)
            error_beat_at(assert_edge + offset);
        join
        wait_core(12);
        pix_pause = 1'b0;
        wait_queue_empty(100);
        wait_core(12);
        may = (offset > -3 && last_error_edge < reset_release_edge) ? 2'b10 : 2'b00;
        check_irq_status(expected_errors > 0 ? 2'b10 : 2'b00, may, "after a core reset");
        check_counts("after a core reset");
      end

    // an error beat offered through the reset is taken after the release
    clear_irq_status();
    fork
      apply_reset(1'b1, 1'b0, 1, RESET_MIN_CORE, 1'b1);
      begin
        pix_pause = 1'b1;
        wait_core(4);
        queue_error_beat();
      end
    join
    wait_input_taken(100);
    wait_core(12);
    check_counts("error beat offered in the first cycle after a core reset");
    check_irq_status(2'b10, 2'b00, "error after a core reset");
    queue_random_tile();
    wait_idle(6000);
    check_counts("reset_core");
  endtask

  // Control reset in mid-traffic with events pending, while the core finishes
  // the tiles it took. Then errors around the reset in both phases.
  task automatic test_reset_ctrl();
    logic [31:0] data;
    int unsigned taken;
    int started;
    watchdog_edges = 40000;
    start_up(1'b0);
    configure(5'd7, 2'b11, 1'b1);
    queue_error_beat();
    for (int t = 0; t < 3; t++)
      queue_random_tile();
    while (!(tiles_out == 1 && out_word_index >= 50))
      @(posedge clk_core);
    check_irq_status(2'b11, 2'b00, "events pending before a control reset");
    apply_reset(1'b0, 1'b1, 0, RESET_MIN_CORE, 1'b0, ADDR_TILES_DONE);
    axi_read(ADDR_TILES_DONE, data, taken, 1'b1);
    if (data !== 32'(expected_done))
      fail($sformatf("TILES_DONE %h in the first read after a control reset, expected %0d", data, expected_done));
    check_register(ADDR_ID, ID_VALUE, "after a control reset");
    check_register(ADDR_CTRL, 32'h0, "after a control reset");
    check_register(ADDR_IRQ_MASK, 32'h0, "after a control reset");
    check_register(ADDR_COST_LIMIT, COST_LIMIT_RESET, "after a control reset");
    check_register(ADDR_ERRORS, 32'(expected_errors), "after a control reset");
    check_irq_status(2'b00, 2'b01, "no false event after a control reset");
    if (csr_irq !== 1'b0)
      fail("csr_irq high after a control reset");
    started = tiles_started;
    queue_random_tile();
    while (expected_words.size() > 0)
      @(posedge clk_core);
    wait_core(20);
    if (tiles_started != started)
      fail("a tile started after a control reset before CTRL.ENABLE was set");
    check_register(ADDR_TILES_DONE, 32'(expected_done), "tiles finished across a control reset");
    if (tiles_accepted != expected_done)
      fail($sformatf("%0d tiles accepted, %0d done", tiles_accepted, expected_done));
    check_irq_status(2'b01, 2'b00, "tiles done after a control reset");
    configure(5'd20, 2'b10, 1'b1);
    wait_idle(6000);
    check_counts("after a control reset");

    // Errors around the reset: the second beat of a started tile carries
    // pix_tlast, since CTRL.ENABLE is clear during the reset. The copy of
    // the count follows it while the control side is in reset.
    for (int phase = 0; phase < 2; phase++)
      for (int offset = 0; offset <= 28; offset += 2) begin
        beat_t beats[TILE_BEATS];
        int relative;
        logic [1:0] must;
        logic [1:0] may;
        configure(5'd20, 2'b10, 1'b1);
        clear_irq_status();
        make_beats(TEXTURE_NOISE, 0, 0, 0, beats);
        queue_item(beats[0], 1'b1, 1'b0);
        wait_queue_empty(100);
        pix_pause = 1'b1;
        queue_item(beats[1], 1'b0, 1'b1);
        fork
          apply_reset(1'b0, 1'b1, phase, RESET_MIN_CORE, 1'b0);
          begin
            wait_core(offset + phase);
            @(negedge clk_core);
            pix_pause = 1'b0;
          end
        join
        wait_input_taken(100);
        wait_core(16);
        relative = int'(last_error_edge) - int'(reset_release_edge);
        must = (relative >= 8) ? 2'b10 : 2'b00;
        may = (relative >= -4) ? 2'b10 : 2'b00;
        note($sformatf("error %0d core cycles after the control reset release", relative));
        check_irq_status(must, may, $sformatf("error %0d core cycles from a control reset release", relative));
        check_register(ADDR_ERRORS, 32'(expected_errors), "errors across a control reset");
        if (csr_irq !== 1'b0)
          fail("csr_irq high with IRQ_MASK at its reset value");
      end
    configure(5'd20, 2'b10, 1'b1);
    queue_random_tile();
    wait_idle(6000);
    check_counts("reset_ctrl");
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    int unsigned taken;
    watchdog_edges = 40000;
    start_up(1'b1);
    configure(5'd18, 2'b11, 1'b1);
    for (int t = 0; t < 3; t++)
      queue_random_tile();
    while (!(tiles_out == 1 && out_word_index >= 30))
      @(posedge clk_core);
    for (int round = 0; round < 2; round++) begin
      vec_ready_low = 1'b1;
      apply_reset(1'b1, 1'b1, round, RESET_MIN_CORE, 1'b1, ADDR_IRQ_STATUS);
      axi_read(ADDR_IRQ_STATUS, data, taken, 1'b1);
      if (data !== 32'h0)
        fail($sformatf("IRQ_STATUS %h in the first read after both resets", data));
      vec_ready_low = 1'b0;
      check_register(ADDR_CTRL, 32'h0, "after both resets");
      check_register(ADDR_IRQ_MASK, 32'h0, "after both resets");
      check_register(ADDR_COST_LIMIT, COST_LIMIT_RESET, "after both resets");
      check_register(ADDR_STATUS, 32'h0, "after both resets");
      check_counts("after both resets");
      configure(5'd18, 2'b11, 1'b1);
      queue_random_tile();
      queue_random_tile();
      while (beat_count < 20 + 150 * round)
        @(posedge clk_core);
    end
    wait_idle(8000);
    check_counts("after both resets");
    check_irq_status(2'b01, 2'b00, "after both resets");

    // errors close to the assertion of both resets
    for (int phase = 0; phase < 2; phase++)
      for (int offset = -2; offset <= 3; offset++) begin
        queue_error_beat();
        wait_input_taken(100);
        fork
          apply_reset(1'b1, 1'b1, phase, RESET_MIN_CORE, 1'b0);
          begin
            wait_core(3 + offset);
            @(negedge clk_core);
            queue_error_beat();
          end
        join
        pix_pause = 1'b0;
        pix_queue.delete();
        wait_core(8);
        check_irq_status(2'b00, 2'b00, "after both resets");
        check_counts("after both resets");
        configure(5'd18, 2'b11, 1'b1);
      end
    queue_random_tile();
    wait_idle(6000);
    check_counts("reset_both");
  endtask

  task automatic finish_test();
    wait_core(20);
    if (expected_words.size() != 0)
      fail($sformatf("%0d vector words never arrived", expected_words.size()));
    note($sformatf("%0d tiles checked, %0d framing errors", tiles_out, expected_errors));
    end_bench();
  endtask

  // main

  bit bench_ready;

  initial begin : main
    bench_ready = 1'b0;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    pix_tdata = '0;
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    vec_tready = 1'b0;
    csr_awaddr = '0;
    csr_awvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_araddr = '0;
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    errors_seen = 0;
    watchdog_edges = 0;
    last_progress_edge = 0;
    enable_belief = 0;
    halt_belief = 1'b0;
    halted = 1'b0;
    halt_drop_edge = 0;
    halt_error_pending = 1'b0;
    halt_error_edge = 0;
    limit_belief = COST_LIMIT_RESET[4:0];
    mask_belief = 2'b00;
    mask_zero_edges = 0;
    core_reset_age = 0;
    core_release_age = 0;
    core_reset_acted = 1'b0;
    core_judge = 1'b0;
    ctrl_reset_age = 0;
    ctrl_release_age = 0;
    ctrl_reset_acted = 1'b0;
    ctrl_judge = 1'b0;
    pix_gap_percent = 0;
    pix_pause = 1'b0;
    pix_abort = 1'b0;
    pix_beats_taken = 0;
    beat_count = 0;
    discarding = 1'b0;
    tile_limit = '0;
    tile_first_edge = 0;
    tiles_started = 0;
    tiles_accepted = 0;
    expected_errors = 0;
    error_notes_off = 1'b0;
    last_error_edge = 0;
    previous_error_edge = 0;
    last_first_beat_edge = 0;
    expect_tready_low = 1'b0;
    tready_previous = 1'b0;
    current_previous = 1'b0;
    out_word_index = 0;
    tiles_out = 0;
    expected_done = 0;
    vec_ready_percent = 100;
    vec_ready_low = 1'b0;
    vec_waiting = 1'b0;
    vec_held_data = '0;
    vec_held_last = 1'b0;
    mismatch_lines = 0;
    axi_ready_percent = 100;
    bready_hold = 1'b0;
    reset_assert_edge = 0;
    reset_release_edge = 0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    write_taken_previous = 1'b0;
    read_taken_previous = 1'b0;
    awready_previous = 1'b0;
    rdata_hold = 1'b0;
    rdata_held = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    source_tiles = new(seed);
    source_pix = new(seed + 101);
    source_vec = new(seed + 202);
    source_axi = new(seed + 303);
    image = new();
    model = new();
    @(posedge clk_core);
    note($sformatf("test %s, seed %0d, clk_core period %0.6f ns", test_name, seed, period_ns));

    bench_ready = 1'b1;
    if (!(test_name inside {"workload", "random", "motion", "texture", "back_to_back", "framing", "loader",
                            "registers", "reset_core", "reset_ctrl", "reset_both"})) begin
      fail($sformatf("unknown test %s", test_name));
      end_bench();
    end
  end

  // One process for each test keeps the generated code in pieces.

  initial begin : run_workload
    @(posedge clk_core);
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin : run_random
    @(posedge clk_core);
    wait (bench_ready);
    if (test_name == "random") begin
      test_random();
      finish_test();
    end
  end

  initial begin : run_motion
    @(posedge clk_core);
    wait (bench_ready);
    if (test_name == "motion") begin
      test_motion();
      finish_test();
    end
  end

  initial begin : run_texture
    @(posedge clk_core);
    wait (bench_ready);
    if (test_name == "texture") begin
      test_texture();
      finish_test();
    end
  end

  initial begin : run_back_to_back
    @(posedge clk_core);
    wait (bench_ready);
    if (test_name == "back_to_back") begin
      test_back_to_back();
      finish_test();
    end
  end

  initial begin : run_framing
    @(posedge clk_core);
    wait (bench_ready);
    if (test_name == "framing") begin
      test_framing();
      test_halt();
      test_saturation();
      finish_test();
    end
  end

  initial begin : run_loader
    @(posedge clk_core);
    wait (bench_ready);
    if (test_name == "loader") begin
      test_loader();
      finish_test();
    end
  end

  initial begin : run_registers
    @(posedge clk_core);
    wait (bench_ready);
    if (test_name == "registers") begin
      test_registers();
      finish_test();
    end
  end

  initial begin : run_reset_core
    @(posedge clk_core);
    wait (bench_ready);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_test();
    end
  end

  initial begin : run_reset_ctrl
    @(posedge clk_core);
    wait (bench_ready);
    if (test_name == "reset_ctrl") begin
      test_reset_ctrl();
      finish_test();
    end
  end

  initial begin : run_reset_both
    @(posedge clk_core);
    wait (bench_ready);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_test();
    end
  end

endmodule
