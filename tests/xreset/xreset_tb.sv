`timescale 1ns/1ps

// Four-state reset check of amber_ofu, with vec_tready held low through reset in side[1]

module ofu_xreset_tb;

  localparam int RESET_CTRL_CYCLES = 8;
  localparam int ACTS_CTRL_CYCLES = 4;
  localparam int RUN_CTRL_CYCLES = 40;

  logic clk_core;
  logic clk_ctrl;
  logic rst_core_n;
  logic rst_ctrl_n;
  logic vec_tready_high;
  logic vec_tready_low;
  int unsigned ctrl_edges;
  int failures;

  logic [8:0] controls [2];

  initial begin
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    forever begin
      #0.445;
      clk_core = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #0.444;
      clk_core = 1'b0;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : side
    logic [63:0] vec_tdata;
    logic pix_tready;
    logic vec_tvalid;
    logic vec_tlast;
    logic csr_awready;
    logic csr_wready;
    logic [1:0] csr_bresp;
    logic csr_bvalid;
    logic csr_arready;
    logic [31:0] csr_rdata;
    logic [1:0] csr_rresp;
    logic csr_rvalid;
    logic csr_irq;
    logic [7:0] scan_out;

    amber_ofu dut (
      .clk_core(clk_core),
      .clk_ctrl(clk_ctrl),
      .rst_core_n(rst_core_n),
      .rst_ctrl_n(rst_ctrl_n),
      .pix_tdata(128'h0),
      .pix_tvalid(1'b0),
      .pix_tlast(1'b0),
      .pix_tready(pix_tready),
      .vec_tdata(vec_tdata),
      .vec_tvalid(vec_tvalid),
      .vec_tlast(vec_tlast),
      .vec_tready(i == 0 ? vec_tready_high : vec_tready_low),
      .csr_awaddr(8'h0),
      .csr_awvalid(1'b0),
      .csr_awready(csr_awready),
      .csr_wdata(32'h0),
      .csr_wstrb(4'h0),
      .csr_wvalid(1'b0),
      .csr_wready(csr_wready),
      .csr_bresp(csr_bresp),
      .csr_bvalid(csr_bvalid),
      .csr_bready(1'b1),
      .csr_araddr(8'h0),
      .csr_arvalid(1'b0),
      .csr_arready(csr_arready),
      .csr_rdata(csr_rdata),
      .csr_rresp(csr_rresp),
      .csr_rvalid(csr_rvalid),
      .csr_rready(1'b1),
      .csr_irq(csr_irq),
      .scan_en(1'b0),
      .scan_in(8'h0),
      .scan_out(scan_out)
    );

    assign controls[i] = {pix_tready, vec_tvalid, vec_tlast, csr_awready, csr_wready, csr_bvalid,
                          csr_arready, csr_rvalid, csr_irq};
  end

  // judged on every clk_core edge from the fourth clk_ctrl cycle of reset on
  always @(posedge clk_core) begin
    if (ctrl_edges > ACTS_CTRL_CYCLES) begin
      for (int i = 0; i < 2; i++)
        if ($isunknown(controls[i])) begin
          failures++;
          if (failures <= 10)
            $display("[%0t] %s: unknown control output {pix_tready, vec_tvalid, vec_tlast, csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq} = %b",
                     $time, i == 0 ? "vec_tready high" : "vec_tready low", controls[i]);
        end
    end
  end

  always @(posedge clk_ctrl)
    ctrl_edges <= ctrl_edges + 1;

  initial begin
    ctrl_edges = 0;
    failures = 0;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    vec_tready_high = 1'b1;
    vec_tready_low = 1'b0;
    repeat (RESET_CTRL_CYCLES) @(posedge clk_ctrl);
    #0.2;
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    repeat (8) @(posedge clk_ctrl);
    #0.2;
    vec_tready_low = 1'b1;
    repeat (RUN_CTRL_CYCLES) @(posedge clk_ctrl);
    if (failures == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL: %0d unknown samples", failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
