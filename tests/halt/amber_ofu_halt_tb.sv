`timescale 1ns/1ps

// Halt on error testbench of amber_ofu, run with +test=NAME

module amber_ofu_halt_tb;

  import ofu_model_pkg::*;
  import ofu_tb_pkg::*;

  localparam int CORE_RESET_ACTS = 6;
  localparam int RESET_CYCLES = 20;
  localparam int HOLD_CYCLES = 60;
  localparam logic [4:0] TILE_LIMIT = 5'd14;
  localparam int REARM_LEAD_FIRST = 3;
  localparam int REARM_LEAD_LAST = 8;
  localparam int REARM_FIRST = -2;
  localparam int REARM_LAST = 3;

  // clocks

  real period_ns;
  int unsigned core_edges;
  logic clk_core;
  logic clk_ctrl;

  // The edge count changes before the clocks rise, and clk_ctrl rises on odd core edges.
  initial begin : clock_source
    int total_ps;
    int high_ps;
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    core_edges = 0;
    period_ns = 0.888889;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = total_ps / 2;
    forever begin
      #((total_ps - high_ps) / 1000.0);
      core_edges = core_edges + 1;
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
  int errors_seen;
  int unsigned watchdog_edges;
  random_source source_tiles;
  tile_image image;
  ofu_model model;

  // Registers and the loader's halt flag as the specification defines them.
  // The monitor updates them at the edges where the design changes its own.
  bit spec_enable;
  bit spec_halt;
  bit spec_error;
  bit spec_flag;
  logic [4:0] spec_limit;
  bit error_event_pending;
  int unsigned error_event_edge;
  bit [1:0] core_reset_sync;
  bit first_allowed;
  bit drop_at_last_edge;

  // The interface rule, kept from the ports and register writes alone. A hold
  // opens at a drop taken with HALT_ON_ERROR set, or at a write that sets
  // HALT_ON_ERROR while a drop's ERROR is set (later than E+3) and not yet
  // cleared. It closes at a write of ENABLE = 1 once ERROR has been cleared,
  // by a write of 1 later than E+3 of the last drop or by a control reset.
  // A first beat taken in a hold fails if HALT_ON_ERROR was set as the loader
  // saw it, two core edges before the beat. We read the rule that way because
  // first beats are not held while HALT_ON_ERROR is clear, so a beat whose
  // pix_tready was set before a write of CTRL = 3 can still be taken. Setting
  // HALT_ON_ERROR after a drop taken with it clear and before ERROR is set
  // opens no hold, since ENABLE then falls only at the clk_ctrl edge after
  // ERROR.
  bit rule_halt;
  bit rule_hold;
  bit rule_error_cleared;
  int unsigned rule_drop_edge;
  int unsigned rule_hold_edge;
  bit [1:0] rule_armed;

  // reset tracking
  bit judging;
  int core_reset_age;
  int core_release_age;
  bit core_reset_seen;

  // pixel stream
  typedef struct {
    beat_t data;
    bit last;
  } pix_item_t;

  pix_item_t pix_queue[$];
  int unsigned beats_taken;

  // framing tracker
  beat_t tile_beats[TILE_BEATS];
  int beat_count;
  bit discarding;
  logic [4:0] tile_limit;
  int tiles_started;
  int tiles_accepted;
  int unsigned last_first_edge;
  int expected_errors;
  int unsigned last_drop_edge;

  // vectors
  group_word_t expected_words[$];
  int word_index;
  int tiles_done;

  // reporting

  function automatic void end_bench();
    if (errors_seen == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors_seen, test_name);
      $error("amber_ofu_halt_tb: %0d errors", errors_seen);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors_seen++;
    $display("[%0t] core edge %0d: ERROR %s", $time, core_edges, message);
    if (errors_seen >= 20)
      end_bench();
  endfunction

  function automatic string signed_text(int value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic void note(string message);
    $display("[%0t] core edge %0d: %s", $time, core_edges, message);
  endfunction

  // pixel driver and vector sink

  always @(posedge clk_core) begin : pixel_driver
    if (pix_tvalid && pix_tready && pix_queue.size() > 0)
      void'(pix_queue.pop_front());
    if (pix_queue.size() > 0) begin
      pix_tvalid <= 1'b1;
      pix_tdata <= pix_queue[0].data;
      pix_tlast <= pix_queue[0].last;
    end else begin
      pix_tvalid <= 1'b0;
      pix_tlast <= 1'b0;
    end
  end

  always @(posedge clk_core) begin : watchdog
    if (watchdog_edges > 0 && core_edges > watchdog_edges) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_edges));
      end_bench();
    end
  end

  // framing and vectors

  function automatic void drop_tile(string kind);
    expected_errors++;
    last_drop_edge = core_edges;
    drop_at_last_edge = 1'b1;
    error_event_pending = 1'b1;
    error_event_edge = core_edges + 1;
    note($sformatf("framing error (%s), %0d so far", kind, expected_errors));
  endfunction

  function automatic void track_beat(beat_t data, logic last);
    beats_taken++;
    if (discarding) begin
      if (last)
        discarding = 1'b0;
      return;
    end
    if (beat_count == 0) begin
      if (!first_allowed)
        fail($sformatf("first beat taken while first beats are held (ENABLE %b, HALT_ON_ERROR %b, halt flag %b)",
                       spec_enable, spec_halt, spec_flag));
      if (rule_armed[1])
        fail($sformatf("interface rule: first beat taken with HALT_ON_ERROR set, in the hold opened at edge %0d, before ERROR was cleared and ENABLE set again",
                       rule_hold_edge));
      tile_limit = spec_limit;
      last_first_edge = core_edges;
      tiles_started++;
    end
    tile_beats[beat_count] = data;
    beat_count++;
    if (last && beat_count < TILE_BEATS) begin
      drop_tile($sformatf("pix_tlast on beat %0d", beat_count));
      beat_count = 0;
    end else if (beat_count == TILE_BEATS) begin
      beat_count = 0;
      if (!last) begin
        drop_tile("no pix_tlast on beat 337");
        discarding = 1'b1;
      end else begin
        note($sformatf("tile %0d accepted, first beat at edge %0d, cost limit %0d", tiles_accepted, last_first_edge,
                       tile_limit));
        model.run_beats(tile_beats, tile_limit);
        for (int w = 0; w < GROUP_WORDS; w++)
          expected_words.push_back(model.words[w]);
        tiles_accepted++;
      end
    end
  endfunction

  function automatic void check_vector();
    group_word_t expected;
    if (expected_words.size() == 0) begin
      fail($sformatf("vector beat %h with no tile accepted", vec_tdata));
      return;
    end
    expected = expected_words.pop_front();
    if (vec_tdata !== expected)
      fail($sformatf("group (%0d,%0d): vec_tdata %h, expected %h", word_index % 16, word_index / 16, vec_tdata,
                     expected));
    if (vec_tlast !== (word_index == GROUP_WORDS - 1))
      fail($sformatf("vec_tlast %b on word %0d", vec_tlast, word_index));
    if (word_index == GROUP_WORDS - 1)
      tiles_done++;
    word_index = (word_index + 1) % GROUP_WORDS;
  endfunction

  // One process for both clock domains, so that the order of the updates
  // at a shared edge is fixed. At core edge m the design shows pix_tready as
  // set at edge m-1, from what the loader saw in the cycle before m-1.
  always @(posedge clk_core) begin : monitor
    bit ctrl_edge;
    bit drop_in_cycle;
    bit allowed_now;
    bit boundary;
    bit core_quiet;
    bit write_taken;
    bit write_ctrl;
    bit clear_error;
    bit error_event;
    bit enable_next;
    bit csr_in_core_reset;

    ctrl_edge = (core_edges % 2 == 1);
    csr_in_core_reset = core_reset_sync[1];
    core_reset_sync = {core_reset_sync[0], !rst_core_n};
    drop_in_cycle = drop_at_last_edge;
    drop_at_last_edge = 1'b0;
    boundary = beat_count == 0 && !discarding;

    // core reset
    if (!rst_core_n) begin
      core_reset_age++;
      core_release_age = 0;
      if (core_reset_age == CORE_RESET_ACTS) begin
        core_reset_seen = 1'b1;
        spec_flag = 1'b0;
        expected_words.delete();
        word_index = 0;
        beat_count = 0;
        discarding = 1'b0;
        expected_errors = 0;
        tiles_done = 0;
        error_event_pending = 1'b0;
      end
    end else begin
      core_reset_age = 0;
      core_release_age++;
    end
    core_quiet = core_reset_seen && (core_reset_age >= CORE_RESET_ACTS || (core_reset_age == 0 && core_release_age <= 2));

    if (judging) begin
      if ($isunknown({pix_tready, vec_tvalid}))
        fail($sformatf("unknown output: pix_tready %b vec_tvalid %b", pix_tready, vec_tvalid));
      if (core_quiet && (pix_tready || vec_tvalid))
        fail($sformatf("core in reset: pix_tready %b vec_tvalid %b", pix_tready, vec_tvalid));
      if (pix_tready && rst_core_n && boundary && !first_allowed)
        fail($sformatf("pix_tready raised for a first beat while first beats are held (ENABLE %b, HALT_ON_ERROR %b, halt flag %b)",
                       spec_enable, spec_halt, spec_flag));
      if (vec_tvalid && rst_core_n && expected_words.size() == 0)
        fail("vec_tvalid high with no accepted tile outstanding");
      if (pix_tvalid && pix_tready && !core_quiet)
        track_beat(pix_tdata, pix_tlast);
      if (vec_tvalid && vec_tready && !core_quiet)
        check_vector();
    end

    // loader: room for a first beat in the cycle ending now, then the flag
    allowed_now = spec_enable && !(spec_halt && (drop_in_cycle || spec_flag)) && rst_core_n && !core_quiet;
    if (core_reset_age == 0)
      spec_flag = (spec_halt && drop_in_cycle) || (spec_flag && spec_enable && spec_halt);
    first_allowed = allowed_now;

    // control side
    if (ctrl_edge) begin
      if (!rst_ctrl_n) begin
        spec_enable = 1'b0;
        spec_halt = 1'b0;
        spec_error = 1'b0;
        spec_limit = COST_LIMIT_RESET[4:0];
        error_event_pending = 1'b0;
      end else begin
        write_taken = csr_awvalid && csr_awready && csr_wvalid && csr_wready && csr_wstrb[0];
        write_ctrl = write_taken && csr_awaddr[7:2] == ADDR_CTRL[7:2];
        clear_error = write_taken && csr_awaddr[7:2] == ADDR_IRQ_STATUS[7:2] && csr_wdata[1];
        // u_csr sees the core reset through its synchronizer, from the third
        // core edge after the pin falls, so an error counted just before
        // still sets ERROR.
        error_event = error_event_pending && core_edges > error_event_edge && !csr_in_core_reset;
        if (error_event)
          error_event_pending = 1'b0;
        // ENABLE override, with HALT_ON_ERROR as written at this edge
        if (write_ctrl)
          spec_halt = csr_wdata[1];
        enable_next = (write_ctrl ? csr_wdata[0] : spec_enable) && !(spec_halt && spec_error);
        if (write_taken && csr_awaddr[7:2] == ADDR_COST_LIMIT[7:2])
          spec_limit = csr_wdata[4:0];
        spec_error = (spec_error && !clear_error) || error_event;
        spec_enable = enable_next;
      end
    end

    // interface rule
    if (ctrl_edge) begin
      if (!rst_ctrl_n) begin
        rule_halt = 1'b0;
        rule_error_cleared = 1'b1;
      end else begin
        if (clear_error && core_edges > rule_drop_edge + 3)
          rule_error_cleared = 1'b1;
        if (write_ctrl) begin
          rule_halt = csr_wdata[1];
          if (csr_wdata[0] && rule_error_cleared)
            rule_hold = 1'b0;
          if (csr_wdata[1] && !rule_error_cleared && core_edges > rule_drop_edge + 3 && !rule_hold) begin
            rule_hold = 1'b1;
            rule_hold_edge = core_edges;
          end
        end
      end
    end
    if (drop_at_last_edge) begin
      rule_drop_edge = core_edges;
      rule_error_cleared = 1'b0;
      if (rule_halt && !rule_hold) begin
        rule_hold = 1'b1;
        rule_hold_edge = core_edges;
      end
    end
    rule_armed = {rule_armed[0], rule_hold && rule_halt};
  end

  // AXI4-Lite. Inputs change at the falling edge of clk_core.

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output int unsigned taken_edge);
    int waited;
    @(negedge clk_core);
    csr_awaddr = address;
    csr_awvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_ctrl);
      waited++;
    end while (!(csr_awready && csr_wready) && waited < 64);
    if (waited >= 64)
      fail($sformatf("write to %h not taken", address));
    taken_edge = core_edges;
    @(negedge clk_core);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_ctrl);
      waited++;
    end while (!csr_bvalid && waited < 64);
    if (waited >= 64)
      fail($sformatf("no response to the write to %h", address));
    @(negedge clk_core);
    csr_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(negedge clk_core);
    csr_araddr = address;
    csr_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_ctrl);
      waited++;
    end while (!csr_arready && waited < 64);
    if (waited >= 64)
      fail($sformatf("read of %h not taken", address));
    @(negedge clk_core);
    csr_arvalid = 1'b0;
    csr_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_ctrl);
      waited++;
    end while (!csr_rvalid && waited < 64);
    if (waited >= 64)
      fail($sformatf("no response to the read of %h", address));
    data = csr_rdata;
    @(negedge clk_core);
    csr_rready = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int unsigned taken_edge;
    axi_write(address, data, taken_edge);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // CTRL as the specification gives it, and as the monitor's registers hold it
  task automatic check_ctrl(input logic [31:0] expected, input string what);
    check_register(ADDR_CTRL, expected, what);
    if ({spec_halt, spec_enable} != expected[1:0])
      fail($sformatf("%s: the bench's registers hold CTRL %b, the test expects %b", what, {spec_halt, spec_enable},
                     expected[1:0]));
  endtask

  task automatic check_counts(input string what);
    check_register(ADDR_TILES_DONE, 32'(tiles_done), what);
    check_register(ADDR_ERRORS, 32'(expected_errors), what);
  endtask

  // stimulus

  task automatic queue_tile();
    beat_t beats[TILE_BEATS];
    image.make(source_tiles, (source_tiles.below(3) == 0) ? TEXTURE_NOISE : TEXTURE_BLOBS,
               source_tiles.between(-14, 14), source_tiles.between(-14, 14), source_tiles.below(3));
    image.to_beats(beats);
    for (int b = 0; b < TILE_BEATS; b++) begin
      pix_item_t item;
      item.data = beats[b];
      item.last = (b == TILE_BEATS - 1);
      pix_queue.push_back(item);
    end
  endtask

  // A tile of length beats with pix_tlast on the last, which drops it
  task automatic queue_short_tile(input int length);
    for (int b = 0; b < length; b++) begin
      pix_item_t item;
      item.data = {4{source_tiles.next()}};
      item.last = (b == length - 1);
      pix_queue.push_back(item);
    end
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_drop(input int errors_before, input string what);
    int waited;
    waited = 0;
    while (expected_errors == errors_before && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (expected_errors == errors_before)
      fail($sformatf("%s: the error tile was not taken", what));
  endtask

  task automatic wait_idle(input string what);
    int waited;
    waited = 0;
    while ((pix_queue.size() > 0 || beat_count > 0 || discarding || expected_words.size() > 0) && waited < 8000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 8000)
      fail($sformatf("%s: tiles not finished, %0d words and %0d beats left", what, expected_words.size(),
                     pix_queue.size()));
    wait_core(12);
  endtask

  // The waiting tile must stay at the port, and no vector may leave.
  task automatic check_held(input int started, input string what);
    wait_core(HOLD_CYCLES);
    if (tiles_started != started)
      fail($sformatf("%s: %0d first beats taken while held", what, tiles_started - started));
    if (!pix_tvalid)
      fail($sformatf("%s: no tile waiting at the port", what));
  endtask

  // After the edge that lets a first beat through, the waiting tile's first
  // beat is due two core edges later: one for pix_tready, one for the beat.
  task automatic check_released(input int started, input int unsigned edge_index, input string what);
    int waited;
    waited = 0;
    while (tiles_started == started && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (tiles_started == started)
      fail($sformatf("%s: the waiting tile was not taken within 200 core cycles", what));
    else if (last_first_edge < edge_index + 2 || last_first_edge > edge_index + 3)
      fail($sformatf("%s: first beat taken at edge %0d, %0d core cycles after edge %0d, expected 2 or 3", what,
                     last_first_edge, int'(last_first_edge) - int'(edge_index), edge_index));
    else
      note($sformatf("%s: first beat %0d core cycles after edge %0d", what, last_first_edge - edge_index, edge_index));
  endtask

  // ERROR clear and CTRL as given, with the halt flag cleared first
  task automatic settle(input logic [31:0] ctrl);
    wait_idle("before a trial");
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_IRQ_STATUS, 32'h3);
    write_register(ADDR_CTRL, ctrl);
    check_register(ADDR_IRQ_STATUS, 32'h0, "before a trial");
    check_ctrl(ctrl, "before a trial");
  endtask

  // A one-beat error tile with a good tile behind it and HALT_ON_ERROR set
  task automatic enter_halt(input int tiles_behind, input string what);
    int errors_before;
    int started;
    errors_before = expected_errors;
    started = tiles_started;
    @(negedge clk_core);
    queue_short_tile(1);
    repeat (tiles_behind)
      queue_tile();
    wait_drop(errors_before, what);
    check_held(started + 1, what);
    check_ctrl(32'h2, what);
    check_register(ADDR_IRQ_STATUS, 32'h2, what);
    check_register(ADDR_STATUS, 32'h0, what);
    check_counts(what);
  endtask

  task automatic start_up();
    repeat (10) @(posedge clk_ctrl);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    repeat (4) @(posedge clk_ctrl);
    judging = 1'b1;
    check_register(ADDR_ID, ID_VALUE, "after reset");
    write_register(ADDR_COST_LIMIT, 32'(TILE_LIMIT));
  endtask

  // Both resets or one, low for RESET_CYCLES core cycles, then time for the
  // synchronizers before the next access.
  task automatic apply_reset(input bit core, input bit ctrl);
    @(negedge clk_core);
    pull_reset(core, ctrl);
  endtask

  // As apply_reset, from the present falling edge of clk_core
  task automatic pull_reset(input bit core, input bit ctrl);
    note($sformatf("reset of the %s asserted", (core && ctrl) ? "core and control side" : core ? "core" : "control side"));
    if (core)
      rst_core_n = 1'b0;
    if (ctrl)
      rst_ctrl_n = 1'b0;
    wait_core(RESET_CYCLES);
    @(negedge clk_core);
    if (core)
      rst_core_n = 1'b1;
    if (ctrl)
      rst_ctrl_n = 1'b1;
    repeat (4) @(posedge clk_ctrl);
  endtask

  // With ENABLE held low by ERROR, a waiting tile (a new one with offer set)
  // stays at the port until ERROR is cleared and CTRL = 3 written.
  task automatic hold_until_cleared(input bit offer, input string what);
    int started;
    int unsigned taken;
    started = tiles_started;
    if (offer) begin
      @(negedge clk_core);
      queue_tile();
    end
    check_held(started, what);
    check_register(ADDR_IRQ_STATUS, 32'h3, what);
    write_register(ADDR_IRQ_STATUS, 32'h2);
    check_register(ADDR_IRQ_STATUS, 32'h1, {what, ", ERROR cleared"});
    check_ctrl(32'h2, {what, ", ERROR cleared"});
    check_held(started, {what, ", ERROR cleared"});
    axi_write(ADDR_CTRL, 32'h3, taken);
    check_released(started, taken, {what, ", then CTRL = 3"});
    wait_idle(what);
    check_ctrl(32'h3, {what, ", tile done"});
    check_counts({what, ", tile done"});
  endtask

  // tests

  // CTRL written while ERROR is set, with HALT_ON_ERROR set and clear
  task automatic test_ctrl_while_error();
    int started;
    int errors_before;
    int unsigned taken;
    watchdog_edges = 40000;
    start_up();

    // HALT_ON_ERROR is the only other field of CTRL
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    check_ctrl(32'h2, "CTRL written with 0xFFFFFFFE");
    write_register(ADDR_CTRL, 32'h0);
    check_ctrl(32'h0, "CTRL written with 0");

    // CTRL = 3 while ERROR is set: ENABLE stays low at every write
    settle(32'h3);
    started = tiles_started + 1;
    enter_halt(1, "halt before CTRL = 3");
    write_register(ADDR_CTRL, 32'h3);
    check_ctrl(32'h2, "CTRL = 3 written while ERROR is set");
    check_held(started, "CTRL = 3 written while ERROR is set");
    write_register(ADDR_CTRL, 32'h3);
    check_ctrl(32'h2, "CTRL = 3 written again while ERROR is set");
    write_register(ADDR_IRQ_STATUS, 32'h2);
    check_register(ADDR_IRQ_STATUS, 32'h0, "ERROR cleared while halted");
    check_ctrl(32'h2, "ERROR cleared while halted");
    check_held(started, "ERROR cleared while halted");
    axi_write(ADDR_CTRL, 32'h3, taken);
    check_released(started, taken, "CTRL = 3 after ERROR cleared");
    wait_idle("tile after CTRL = 3");
    check_ctrl(32'h3, "tile after CTRL = 3");
    check_register(ADDR_IRQ_STATUS, 32'h1, "tile after CTRL = 3");
    check_counts("tile after CTRL = 3");

    // CTRL = 1 while ERROR is set: HALT_ON_ERROR clears and ENABLE is set
    // at that edge
    settle(32'h3);
    started = tiles_started + 1;
    enter_halt(1, "halt before CTRL = 1");
    axi_write(ADDR_CTRL, 32'h1, taken);
    check_released(started, taken, "CTRL = 1 written while ERROR is set");
    check_ctrl(32'h1, "CTRL = 1 written while ERROR is set");
    check_register(ADDR_IRQ_STATUS, 32'h2, "ERROR still set after CTRL = 1");
    wait_idle("tile after CTRL = 1");
    check_register(ADDR_IRQ_STATUS, 32'h3, "tile after CTRL = 1");
    check_counts("tile after CTRL = 1");

    // CTRL = 3 with ERROR still set, ENABLE set and HALT_ON_ERROR clear
    write_register(ADDR_CTRL, 32'h3);
    check_ctrl(32'h2, "CTRL = 3 with ERROR set, ENABLE set and HALT_ON_ERROR clear");
    hold_until_cleared(1, "CTRL = 3 with ERROR set, ENABLE set and HALT_ON_ERROR clear");

    // CTRL = 3 with ERROR set and both bits clear: ENABLE stays low, and
    // both waiting tiles wait for ERROR cleared and ENABLE set
    settle(32'h3);
    started = tiles_started + 1;
    enter_halt(2, "halt before CTRL = 0");
    write_register(ADDR_CTRL, 32'h0);
    check_ctrl(32'h0, "CTRL = 0 written while ERROR is set");
    check_held(started, "CTRL = 0 written while ERROR is set");
    write_register(ADDR_CTRL, 32'h3);
    check_ctrl(32'h2, "CTRL = 3 with ERROR set and CTRL 0");
    check_held(started, "CTRL = 3 with ERROR set and CTRL 0");
    check_register(ADDR_IRQ_STATUS, 32'h2, "CTRL = 3 with ERROR set and CTRL 0");
    write_register(ADDR_IRQ_STATUS, 32'h2);
    check_ctrl(32'h2, "ERROR cleared after CTRL = 3");
    check_held(started, "ERROR cleared after CTRL = 3");
    axi_write(ADDR_CTRL, 32'h1, taken);
    check_released(started, taken, "ERROR cleared, then CTRL = 1");
    check_ctrl(32'h1, "ERROR cleared, then CTRL = 1");
    wait_idle("tiles after ERROR cleared, then CTRL = 1");
    check_register(ADDR_IRQ_STATUS, 32'h1, "tiles after ERROR cleared, then CTRL = 1");
    check_counts("tiles after ERROR cleared, then CTRL = 1");

    // A drop with HALT_ON_ERROR clear, then CTRL = 3 once ERROR is set
    settle(32'h1);
    errors_before = expected_errors;
    @(negedge clk_core);
    queue_short_tile(1);
    queue_tile();
    wait_drop(errors_before, "drop with HALT_ON_ERROR clear");
    wait_idle("drop with HALT_ON_ERROR clear");
    check_ctrl(32'h1, "drop with HALT_ON_ERROR clear");
    check_register(ADDR_IRQ_STATUS, 32'h3, "drop with HALT_ON_ERROR clear");
    write_register(ADDR_CTRL, 32'h3);
    check_ctrl(32'h2, "CTRL = 3 after a drop with HALT_ON_ERROR clear");
    hold_until_cleared(1, "CTRL = 3 after a drop with HALT_ON_ERROR clear");
    check_counts("ctrl_while_error");
  endtask

  // One drop with HALT_ON_ERROR set and a good tile behind it, and a write
  // of CTRL = 1 near the drop. The edge that sets ERROR follows from the
  // drop's edge. Wherever the write lands, it sets ENABLE and the tile behind
  // is taken two or three core edges after the write or the drop, whichever
  // is later. Returns the write's edge less the drop's, and 1 when the write
  // landed between the drop and the edge that sets ERROR.
  task automatic clear_trial(input int delay, output int offset, output bit in_window);
    int errors_before;
    int started;
    int unsigned drop_edge;
    int unsigned error_edge;
    int unsigned taken;
    errors_before = expected_errors;
    started = tiles_started + 1;
    @(posedge clk_ctrl);
    fork
      begin
        wait_core(4);
        @(negedge clk_core);
        queue_short_tile(1);
        queue_tile();
      end
      begin
        wait_core(delay);
        axi_write(ADDR_CTRL, 32'h1, taken);
      end
    join
    wait_drop(errors_before, "clear trial");
    drop_edge = last_drop_edge;
    offset = int'(taken) - int'(drop_edge);
    error_edge = drop_edge + ((drop_edge % 2 == 1) ? 2 : 3);
    in_window = taken > drop_edge && taken <= error_edge;
    note($sformatf("clear trial: drop at edge %0d, ERROR at %0d, ENABLE low due at %0d, CTRL = 1 written at %0d",
                   drop_edge, error_edge, error_edge + 2, taken));
    if (taken <= drop_edge) begin
      check_released(started, drop_edge, "HALT_ON_ERROR cleared before the drop");
      check_ctrl(32'h1, "HALT_ON_ERROR cleared before the drop");
    end else if (in_window) begin
      check_released(started, taken, "HALT_ON_ERROR cleared between the drop and ERROR");
      check_ctrl(32'h1, "HALT_ON_ERROR cleared between the drop and ERROR");
    end else begin
      check_released(started, taken, "CTRL = 1 written while ERROR is set");
      check_ctrl(32'h1, "CTRL = 1 written while ERROR is set");
    end
    check_register(ADDR_IRQ_STATUS, 32'h2, "clear trial");
    wait_idle("clear trial");
    check_counts("clear trial");
  endtask

  // ERROR cleared and CTRL = 3 written with the loader idle, then a new tile.
  // pix_tvalid rises at the edge after the tile is queued. With ENABLE and a
  // free slot seen by the loader, pix_tready is set at that edge or the next,
  // since it is a register that is never high two cycles running, so the first
  // beat is due one or two core edges after pix_tvalid rises.
  task automatic clear_and_enable(input string what);
    logic [31:0] data[3];
    int started;
    int unsigned offer_edge;
    int waited;
    if (csr_irq !== 1'b1)
      fail($sformatf("%s: csr_irq %b with ERROR set and unmasked", what, csr_irq));
    write_register(ADDR_IRQ_STATUS, 32'h2);
    write_register(ADDR_CTRL, 32'h3);
    check_ctrl(32'h3, what);
    check_register(ADDR_IRQ_STATUS, 32'h1, what);
    check_register(ADDR_STATUS, 32'h0, what);
    if (csr_irq !== 1'b0)
      fail($sformatf("%s: csr_irq %b with ERROR cleared", what, csr_irq));

    // Checked after each falling edge, once the monitor has seen the rising one
    started = tiles_started;
    @(negedge clk_core);
    queue_tile();
    offer_edge = core_edges + 1;
    while (tiles_started == started && core_edges < offer_edge + 2)
      @(negedge clk_core);
    if (tiles_started != started) begin
      note($sformatf("%s: first beat %0d core cycles after pix_tvalid rose", what, last_first_edge - offer_edge));
    end else begin
      fail($sformatf("%s: first beat not taken within 2 core cycles of pix_tvalid at edge %0d after ERROR cleared and ENABLE set",
                     what, offer_edge));
      waited = 0;
      while (tiles_started == started && waited < 3000) begin
        @(negedge clk_core);
        waited++;
      end
      if (tiles_started == started) begin
        axi_read(ADDR_CTRL, data[0]);
        axi_read(ADDR_IRQ_STATUS, data[1]);
        axi_read(ADDR_STATUS, data[2]);
        fail($sformatf("%s: first beat still not taken after 3000 core cycles (CTRL %h, IRQ_STATUS %h, STATUS %h, csr_irq %b)",
                       what, data[0], data[1], data[2], csr_irq));
        // The run goes on after ENABLE low and high again.
        write_register(ADDR_CTRL, 32'h0);
        write_register(ADDR_CTRL, 32'h3);
      end
    end
    wait_idle(what);
    check_ctrl(32'h3, what);
    check_counts(what);
  endtask

  // A two-beat error tile with HALT_ON_ERROR clear moves the idle loader's
  // phase against clk_ctrl, and so the phase of a one-beat drop after it.
  // ERROR and CTRL are left as for a trial.
  task automatic prepare_trial(input int shift, input logic [31:0] ctrl);
    int errors_before;
    settle(32'h1);
    if (shift > 0) begin
      errors_before = expected_errors;
      @(negedge clk_core);
      queue_short_tile(shift + 1);
      wait_drop(errors_before, "phase shift");
      wait_idle("phase shift");
      write_register(ADDR_IRQ_STATUS, 32'h2);
    end
    write_register(ADDR_CTRL, ctrl);
    check_ctrl(ctrl, "before a trial");
  endtask

  // Offsets 1 and 3 come from a drop between clk_ctrl edges, offset 2 from a
  // drop at one. ERROR is set at E+2 or E+3, so a write at E+4 or E+5 lands
  // at the edge where ENABLE would fall, and a later one after it has fallen.
  task automatic test_clear_before_disable();
    bit window_seen[3];
    bit late_seen[2];
    bit early_seen;
    int offset;
    bit in_window;
    watchdog_edges = 150000;
    start_up();
    write_register(ADDR_IRQ_MASK, 32'h2);
    window_seen = '{1'b0, 1'b0, 1'b0};
    late_seen = '{1'b0, 1'b0};
    early_seen = 1'b0;

    for (int shift = 0; shift < 4; shift++)
      for (int delay = 0; delay < 8; delay++) begin
        if (window_seen[0] && window_seen[1] && window_seen[2] && early_seen && late_seen[0] && late_seen[1])
          break;
        prepare_trial(shift, 32'h3);
        clear_trial(delay, offset, in_window);
        if (in_window) begin
          window_seen[offset - 1] = 1'b1;
          clear_and_enable($sformatf("CTRL = 1 at E+%0d of a drop at E, then ERROR cleared and CTRL = 3", offset));
        end else if (offset <= 0) begin
          early_seen = 1'b1;
        end else begin
          late_seen[offset >= 6] = 1'b1;
        end
      end
    for (int o = 1; o <= 3; o++)
      if (!window_seen[o - 1])
        fail($sformatf("no write of CTRL = 1 landed %0d core cycles after a drop", o));
    if (!early_seen)
      fail("no write of CTRL = 1 landed before the drop");
    if (!late_seen[0])
      fail("no write of CTRL = 1 landed at the edge where ENABLE would fall");
    if (!late_seen[1])
      fail("no write of CTRL = 1 landed after ENABLE fell");
    check_counts("clear_before_disable");
  endtask

  // CTRL = 3 with ERROR set after a write of CTRL = 1 between a drop and
  // ERROR, with a tile offered lead core cycles after the write starts.
  // Returns the edge at which pix_tvalid rose less the write's edge.
  task automatic rearm_trial(input int lead, input string what, output int placed);
    int started;
    int unsigned taken;
    int unsigned offer_edge;
    check_ctrl(32'h1, what);
    check_register(ADDR_IRQ_STATUS, 32'h3, what);
    started = tiles_started;
    @(posedge clk_ctrl);
    fork
      axi_write(ADDR_CTRL, 32'h3, taken);
      begin
        wait_core(lead);
        @(negedge clk_core);
        queue_tile();
        offer_edge = core_edges + 1;
      end
    join
    placed = int'(offer_edge) - int'(taken);
    wait_core(4);

    // A beat whose pix_tready was set before the write reached the loader
    // may still be taken. Another tile is then offered.
    if (tiles_started != started) begin
      note($sformatf("%s: pix_tvalid rose at W%s, first beat at W%s (CTRL = 3 at W = %0d)", what, signed_text(placed),
                     signed_text(int'(last_first_edge) - int'(taken)), taken));
      wait_idle(what);
      hold_until_cleared(1, $sformatf("%s, pix_tvalid at W%s, next tile", what, signed_text(placed)));
    end else begin
      note($sformatf("%s: pix_tvalid rose at W%s, tile held (CTRL = 3 at W = %0d)", what, signed_text(placed), taken));
      hold_until_cleared(0, $sformatf("%s, pix_tvalid at W%s", what, signed_text(placed)));
    end
  endtask

  // The offers fall from before the write to after it. A tile whose pix_tvalid
  // rises from W to W+2 can only be taken from W+2 on, where a single cycle
  // of ENABLE after the write would let it through, depending on the phase
  // of pix_tready.
  task automatic test_rearm_after_window();
    bit placed_seen[3][REARM_FIRST:REARM_LAST];
    int known[3];
    bit late_shift[4];
    int offset;
    bit in_window;
    bit landed;
    int placed;
    int pair;
    watchdog_edges = 400000;
    start_up();
    write_register(ADDR_IRQ_MASK, 32'h2);
    known = '{-1, -1, -1};
    for (int o = 0; o < 3; o++)
      for (int p = REARM_FIRST; p <= REARM_LAST; p++)
        placed_seen[o][p] = 1'b0;

    for (int lead = REARM_LEAD_FIRST; lead <= REARM_LEAD_LAST; lead++)
      for (int o = 1; o <= 3; o++) begin
        landed = 1'b0;
        late_shift = '{1'b0, 1'b0, 1'b0, 1'b0};
        // The shift and delay that gave this offset before, then all in turn.
        // A longer delay than one that landed after ERROR lands later still,
        // so the rest of that shift is skipped.
        for (int attempt = -1; attempt < 32 && !landed; attempt++) begin
          pair = (attempt < 0) ? known[o - 1] : attempt;
          if (pair < 0 || late_shift[pair / 8])
            continue;
          prepare_trial(pair / 8, 32'h3);
          clear_trial(pair % 8, offset, in_window);
          if (!in_window && offset > 0)
            late_shift[pair / 8] = 1'b1;
          if (in_window && offset == o) begin
            landed = 1'b1;
            known[o - 1] = pair;
            rearm_trial(lead, $sformatf("CTRL = 1 at E+%0d, CTRL = 3 with ERROR set", o), placed);
            if (placed >= REARM_FIRST && placed <= REARM_LAST)
              placed_seen[o - 1][placed] = 1'b1;
          end
        end
        if (!landed)
          fail($sformatf("no write of CTRL = 1 landed %0d core cycles after a drop", o));
      end

    for (int o = 0; o < 3; o++)
      for (int p = REARM_FIRST; p <= REARM_LAST; p++)
        if (!placed_seen[o][p])
          fail($sformatf("CTRL = 1 at E+%0d: no tile offered with pix_tvalid rising at W%s", o + 1, signed_text(p)));
    check_counts("rearm_after_window");
  endtask

  // After a reset in a halt: the waiting tile held until ERROR is clear and
  // ENABLE set, then taken
  task automatic finish_after_reset(input bit ctrl, input int started, input string what);
    int unsigned taken;
    if (ctrl) begin
      write_register(ADDR_COST_LIMIT, 32'(TILE_LIMIT));
      check_ctrl(32'h0, what);
      check_register(ADDR_IRQ_STATUS, 32'h0, what);
    end else begin
      check_ctrl(32'h2, what);
      check_register(ADDR_IRQ_STATUS, 32'h2, what);
    end
    check_register(ADDR_STATUS, 32'h0, what);
    check_counts(what);
    check_held(started, what);
    if (!ctrl) begin
      write_register(ADDR_IRQ_STATUS, 32'h2);
      check_ctrl(32'h2, {what, ", ERROR cleared"});
      check_held(started, {what, ", ERROR cleared"});
    end
    axi_write(ADDR_CTRL, 32'h3, taken);
    check_released(started, taken, {what, ", then CTRL = 3"});
    wait_idle(what);
    check_ctrl(32'h3, {what, ", tile done"});
    check_counts({what, ", tile done"});
  endtask

  // The reset pins fall at the falling edge after the flag is set (E+1),
  // while ENABLE is still high and ERROR still clear. The core reset acts
  // through its synchronizer at E+4, no later than ENABLE low, and ERROR is
  // set before u_csr sees it. The control reset acts only after ENABLE low.
  // Returns the drop's phase (0 with a clk_ctrl edge).
  task automatic reset_in_flag_hold(input bit core, input bit ctrl, input string what, output int phase);
    int errors_before;
    int started;
    int waited;
    phase = -1;
    errors_before = expected_errors;
    started = tiles_started + 1;
    @(negedge clk_core);
    queue_short_tile(1);
    queue_tile();
    waited = 0;
    while (expected_errors == errors_before && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (expected_errors == errors_before) begin
      fail($sformatf("%s: the error tile was not taken", what));
      return;
    end
    @(negedge clk_core);
    phase = (last_drop_edge % 2 == 1) ? 0 : 1;
    if (core_edges != last_drop_edge + 1 || !(spec_flag && spec_enable && spec_halt && !spec_error))
      fail($sformatf("%s: reset at edge %0d, drop at %0d, not in a hold by the flag alone (ENABLE %b, HALT_ON_ERROR %b, ERROR %b, halt flag %b)",
                     what, core_edges, last_drop_edge, spec_enable, spec_halt, spec_error, spec_flag));
    note($sformatf("%s: drop at edge %0d %s", what, last_drop_edge,
                   phase == 0 ? "with a clk_ctrl edge" : "between clk_ctrl edges"));
    pull_reset(core, ctrl);
    finish_after_reset(ctrl, started, what);
  endtask

  // Each reset during a halt with ENABLE low, and during the hold by the
  // flag alone. That hold lasts only from the drop to ENABLE low, three or
  // four cycles after the flag is set, since clearing HALT_ON_ERROR clears
  // the flag, so those resets are timed from the drop.
  task automatic test_reset_in_halt();
    bit phase_seen[2];
    int started;
    int phase;
    watchdog_edges = 150000;
    start_up();
    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit ctrl;
      string name;
      core = (kind != 1);
      ctrl = (kind != 0);
      name = (kind == 0) ? "core reset" : (kind == 1) ? "control reset" : "both resets";

      // halt with ENABLE low
      settle(32'h3);
      started = tiles_started + 1;
      enter_halt(1, {name, " during a halt"});
      apply_reset(core, ctrl);
      finish_after_reset(ctrl, started, {name, " during a halt"});

      // hold by the flag alone, in both phases
      phase_seen = '{1'b0, 1'b0};
      for (int shift = 0; shift < 4 && !(phase_seen[0] && phase_seen[1]); shift++) begin
        prepare_trial(shift, 32'h3);
        reset_in_flag_hold(core, ctrl, {name, " during a hold by the halt flag"}, phase);
        if (phase >= 0)
          phase_seen[phase] = 1'b1;
      end
      for (int p = 0; p < 2; p++)
        if (!phase_seen[p])
          fail($sformatf("%s during a hold by the halt flag: no drop %s", name,
                         p == 0 ? "with a clk_ctrl edge" : "between clk_ctrl edges"));
    end
    check_counts("reset_in_halt");
  endtask

  // main

  initial begin : main
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    pix_tdata = '0;
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    vec_tready = 1'b1;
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
    spec_enable = 1'b0;
    spec_halt = 1'b0;
    spec_error = 1'b0;
    spec_flag = 1'b0;
    spec_limit = COST_LIMIT_RESET[4:0];
    error_event_pending = 1'b0;
    error_event_edge = 0;
    core_reset_sync = 2'b11;
    first_allowed = 1'b0;
    drop_at_last_edge = 1'b0;
    rule_halt = 1'b0;
    rule_hold = 1'b0;
    rule_error_cleared = 1'b1;
    rule_drop_edge = 0;
    rule_hold_edge = 0;
    rule_armed = 2'b00;
    judging = 1'b0;
    core_reset_age = 0;
    core_release_age = 0;
    core_reset_seen = 1'b0;
    beats_taken = 0;
    beat_count = 0;
    discarding = 1'b0;
    tile_limit = '0;
    tiles_started = 0;
    tiles_accepted = 0;
    last_first_edge = 0;
    expected_errors = 0;
    last_drop_edge = 0;
    word_index = 0;
    tiles_done = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "ctrl_while_error";
    source_tiles = new(7);
    image = new();
    model = new();
    @(posedge clk_core);
    note($sformatf("test %s, clk_core period %0.6f ns", test_name, period_ns));

    if (test_name == "ctrl_while_error")
      test_ctrl_while_error();
    else if (test_name == "clear_before_disable")
      test_clear_before_disable();
    else if (test_name == "reset_in_halt")
      test_reset_in_halt();
    else if (test_name == "rearm_after_window")
      test_rearm_after_window();
    else
      fail($sformatf("unknown test %s", test_name));
    wait_core(20);
    if (expected_words.size() != 0)
      fail($sformatf("%0d vector words never arrived", expected_words.size()));
    note($sformatf("%0d tiles checked, %0d framing errors since the last core reset", tiles_done, expected_errors));
    end_bench();
  end

endmodule
