`timescale 1ns/1ps

// Scan shift through every chain of a gate-level amber_ofu

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 5.0;

  function automatic int longest();
    int flops = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (STITCHED_FLOPS[chain] > flops)
        flops = STITCHED_FLOPS[chain];
    return flops;
  endfunction

  // Each chain is filled once and then compared over a second full length
  localparam int CYCLES = 2 * longest() + 16;

  logic clk_core;
  logic clk_ctrl;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  amber_ofu dut (
    .clk_core(clk_core),
    .clk_ctrl(clk_ctrl),
    .rst_core_n(1'b0),
    .rst_ctrl_n(1'b0),
    .pix_tdata(128'h0),
    .pix_tvalid(1'b0),
    .pix_tlast(1'b0),
    .pix_tready(),
    .vec_tdata(),
    .vec_tvalid(),
    .vec_tlast(),
    .vec_tready(1'b0),
    .csr_awaddr(8'h0),
    .csr_awvalid(1'b0),
    .csr_awready(),
    .csr_wdata(32'h0),
    .csr_wstrb(4'h0),
    .csr_wvalid(1'b0),
    .csr_wready(),
    .csr_bresp(),
    .csr_bvalid(),
    .csr_bready(1'b0),
    .csr_araddr(8'h0),
    .csr_arvalid(1'b0),
    .csr_arready(),
    .csr_rdata(),
    .csr_rresp(),
    .csr_rvalid(),
    .csr_rready(1'b0),
    .csr_irq(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Pattern
  // A xorshift stream of its own for each chain, so that chains swapped at their ports differ too.
  bit pattern [CHAINS][CYCLES];

  initial begin
    int unsigned seed;
    int unsigned state;
    if (!$value$plusargs("pattern_seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = seed * 32'h9e3779b9 + chain * 32'h85ebca6b + 1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[31];
      end
    end
  end

  // Shift
  // Inputs change and outputs are read half a period after each rising edge. The bit shifted in at
  // cycle c leaves a chain of n flops after the edge of cycle c + n - 1.
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic observed_at_first [CHAINS];

  initial begin
    int failed;
    int shifted_in;
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    #(PERIOD_NS / 2);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD_NS / 2);
      clk_core = 1'b1;
      clk_ctrl = 1'b1;
      #(PERIOD_NS / 2);
      clk_core = 1'b0;
      clk_ctrl = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_in = cycle - STITCHED_FLOPS[chain] + 1;
        if (shifted_in >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][shifted_in] ^ INVERTING[chain])) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = cycle;
              observed_at_first[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
      end
    end

    // Verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string trace;
      string result;
      bit pass;
      pass = wrong[chain] == 0 && compared[chain] > 0 && TRACED_FLOPS[chain] == STITCHED_FLOPS[chain];
      trace = TRACED_FLOPS[chain] < 0 ? "trace broken" : $sformatf("%0d traced", TRACED_FLOPS[chain]);
      if (wrong[chain] == 0)
        result = $sformatf("%0d bits compared", compared[chain]);
      else
        result = $sformatf("%0d of %0d bits wrong, first at cycle %0d (%b)", wrong[chain], compared[chain],
                           first_wrong[chain], observed_at_first[chain]);
      $display("%s chain %0d: %0d flops stitched, %s, %s, %s", pass ? "PASS" : "FAIL", chain,
               STITCHED_FLOPS[chain], trace, INVERTING[chain] ? "inverting" : "not inverting", result);
      if (!pass)
        failed++;
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0)
      $error("%0d of %0d scan chains failed", failed, CHAINS);
    $finish;
  end

endmodule
