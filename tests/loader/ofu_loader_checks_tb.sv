`timescale 1ns/1ps

// Loader assertions from a random start state, run with +test=NAME (quiet, grant, pair_overflow, ready_twice)

module ofu_loader_checks_tb;

  localparam int EARLY_CYCLES = 400;
  localparam int RESET_CYCLES = 20;
  localparam int RESET_ACTS = 10;
  localparam int TILE_BEATS = 337;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam real HALF_NS = 0.444;

  // clocks, clk_ctrl rising on odd core edges

  int unsigned core_edges;
  logic clk_core;
  logic clk_ctrl;

  initial begin : clock_source
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    core_edges = 0;
    forever begin
      #HALF_NS;
      core_edges = core_edges + 1;
      clk_core = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #HALF_NS;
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

  string test_name;
  int unsigned beats_taken;
  bit streaming;

  function automatic void note(string message);
    $display("[%0t] core edge %0d: %s", $time, core_edges, message);
  endfunction

  // pixel stream: whole tiles of random data while streaming, random beats otherwise

  always @(posedge clk_core) begin : pixel_count
    if (streaming && pix_tvalid && pix_tready)
      beats_taken++;
  end

  always @(negedge clk_core) begin : pixel_driver
    if (streaming) begin
      pix_tvalid = 1'b1;
      pix_tdata = {$urandom, $urandom, $urandom, $urandom};
      pix_tlast = (beats_taken % TILE_BEATS) == TILE_BEATS - 1;
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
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
    @(negedge clk_core);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b1;
    repeat (4) @(posedge clk_ctrl);
    @(negedge clk_core);
    csr_bready = 1'b0;
    if (waited >= 64)
      $error("ofu_loader_checks_tb: write to %h not taken", address);
  endtask

  // Tiles until the given number of beats is taken, or the time runs out
  task automatic stream(input int beats, input int cycles);
    streaming = 1'b1;
    for (int cycle = 0; cycle < cycles && beats_taken < beats; cycle++)
      @(posedge clk_core);
    @(negedge clk_core);
    streaming = 1'b0;
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    note($sformatf("%0d beats taken", beats_taken));
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "quiet";
    streaming = 1'b0;
    beats_taken = 0;
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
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
    note($sformatf("test %s, %0d core cycles before the first reset", test_name, EARLY_CYCLES));

    // A random start state can break assertions of every unit before the design has been reset, so they are held
    // off from the start until the first reset has acted.
    $assertoff(0, dut);
    note("assertions held");

    // The design runs from its start state with random beats and back-pressure, and no reset yet.
    repeat (EARLY_CYCLES) begin
      @(negedge clk_core);
      pix_tvalid = $urandom_range(1);
      pix_tlast = $urandom_range(7) == 0;
      pix_tdata = {$urandom, $urandom, $urandom, $urandom};
      vec_tready = $urandom_range(1);
    end

    @(negedge clk_core);
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    vec_tready = 1'b1;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    note("first reset asserted");

    // both synchronizers and the synchronous resets, with margin
    repeat (RESET_ACTS) @(posedge clk_core);
    $asserton(0, dut);
    note("first reset has acted, assertions on");
    repeat (RESET_CYCLES - RESET_ACTS) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    note("first reset released");
    repeat (4) @(posedge clk_ctrl);

    case (test_name)
      "quiet": begin
        axi_write(ADDR_CTRL, 32'h1);
        stream(2 * TILE_BEATS, 4000);
        if (beats_taken < 2 * TILE_BEATS)
          $error("ofu_loader_checks_tb: %0d beats taken, two tiles are %0d", beats_taken, 2 * TILE_BEATS);
        repeat (2000) @(posedge clk_core);
      end
      // a grant with nothing pending
      "grant": begin
        repeat (20) @(posedge clk_core);
        @(negedge clk_core);
        force dut.bank_wr_grant = 1'b1;
        @(negedge clk_core);
        release dut.bank_wr_grant;
        repeat (20) @(posedge clk_core);
      end
      // No bank write is granted, so the pair queue fills in the first reference rows.
      "pair_overflow": begin
        force dut.bank_wr_grant = 1'b0;
        axi_write(ADDR_CTRL, 32'h1);
        stream(120, 1000);
        release dut.bank_wr_grant;
        repeat (20) @(posedge clk_core);
      end
      "ready_twice": begin
        axi_write(ADDR_CTRL, 32'h1);
        stream(40, 400);
        repeat (20) @(posedge clk_core);
      end
      default:
        $error("ofu_loader_checks_tb: unknown test %s", test_name);
    endcase
    note($sformatf("test %s done", test_name));
    $finish;
  end

endmodule
