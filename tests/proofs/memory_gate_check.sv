// Clock pin of a memory macro against the core clock, one step of the global clock at a time
module memory_gate_check (
  input wire clk,
  input wire scan_en,
  input wire ce,
  input wire we
);
  wire macro_clock;
  wire macro_enable;

  memory_gate_probe u_probe (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (ce),
    .we           (we),
    .macro_clock  (macro_clock),
    .macro_enable (macro_enable)
  );

  // previous step
  reg started = 1'b0;
  reg clk_before;
  reg macro_clock_before;
  reg enable_before;
  reg scan_before;

  wire core_rise  = started && clk && !clk_before;
  wire macro_rise = started && macro_clock && !macro_clock_before;

  // core cycle, from one rising edge of clk to the next
  reg cycle_open = 1'b0;
  reg cycle_enable;
  reg cycle_scan;
  reg cycle_macro_rise;

  wire open_now       = cycle_open || core_rise;
  wire enable_now     = core_rise ? enable_before : cycle_enable;
  wire scan_now       = core_rise ? scan_before : cycle_scan;
  wire macro_rise_now = (cycle_macro_rise && !core_rise) || macro_rise;

  always @($global_clock) begin
    started            <= 1'b1;
    clk_before         <= clk;
    macro_clock_before <= macro_clock;
    enable_before      <= macro_enable;
    scan_before        <= scan_en;
    cycle_open         <= open_now;
    cycle_enable       <= enable_now;
    cycle_scan         <= scan_now;
    cycle_macro_rise   <= macro_rise_now;
  end

  // A cycle has one macro edge if its chip enable or scan_en was high at its first edge, and none otherwise.
  // The first check runs as the cycle ends, the second at each macro edge.
  always @* begin
    if (core_rise && cycle_open && (cycle_enable || cycle_scan)) begin
      assert (cycle_macro_rise);
    end

    if (macro_rise) begin
      assert (open_now && (enable_now || scan_now) && (core_rise || !cycle_macro_rise));
    end
  end

endmodule
