// AXI4-Lite register block on clk_ctrl. The counts and status levels of the
// core are read across as they stand, and we keep a copy of each count that
// raises its interrupt status bit when the count moves. The error count runs
// on past 65,535, so every error still moves it, and ERRORS reads 65,535 once
// the loader's saturation flag is set. Every AXI4-Lite input is registered
// before use except the two response ready inputs, which clear their valid
// registers directly because a registered ready would repeat a response.
// CTRL.HALT_ON_ERROR (bit 1): while it, with a write at this edge taken into
// account, and IRQ_STATUS.ERROR are both set, ENABLE is cleared and a write of
// one is overridden.

module ofu_csr (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [7:2]  csr_awaddr,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [4:0]  csr_wdata,
  input  logic        csr_wstrb,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  output logic [1:0]  csr_bresp,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  input  logic [7:2]  csr_araddr,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic        csr_irq,

  // core levels, read across
  input  logic        core_reset,
  input  logic [15:0] tiles_done,
  input  logic [15:0] errors,
  input  logic        errors_saturated,
  input  logic        busy,
  input  logic [1:0]  slots,

  // configuration, read by the core as levels
  output logic        ctrl_enable,
  output logic        ctrl_halt_on_error,
  output logic [4:0]  cost_limit
);

  localparam logic [31:0] ID_VALUE = 32'h4F46_5501;

  localparam logic [5:0] ADDR_ID         = 6'h00;
  localparam logic [5:0] ADDR_CTRL       = 6'h01;
  localparam logic [5:0] ADDR_STATUS     = 6'h02;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h03;
  localparam logic [5:0] ADDR_IRQ_MASK   = 6'h04;
  localparam logic [5:0] ADDR_TILES_DONE = 6'h05;
  localparam logic [5:0] ADDR_ERRORS     = 6'h06;
  localparam logic [5:0] ADDR_COST_LIMIT = 6'h07;

  // port registers, of the bits that the registers use
  logic [7:2]  write_address;
  logic        write_address_valid;
  logic [4:0]  write_data;
  logic        write_strobe;
  logic        write_data_valid;
  logic [7:2]  read_address;
  logic        read_address_valid;

  always_ff @(posedge clk) begin
    write_address       <= csr_awaddr;
    write_address_valid <= csr_awvalid;
    write_data          <= csr_wdata;
    write_strobe        <= csr_wstrb;
    write_data_valid    <= csr_wvalid;
    read_address        <= csr_araddr;
    read_address_valid  <= csr_arvalid;
  end

  // handshakes
  logic write_ready;
  logic write_response;
  logic read_ready;
  logic read_response;
  logic write_taken;
  logic read_taken;

  // The valid inputs were held since the registered copy saw them, so the
  // cycle with the ready register high is the transfer.
  assign write_taken = write_ready;
  assign read_taken  = read_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready    <= 1'b0;
      write_response <= 1'b0;
      read_ready     <= 1'b0;
      read_response  <= 1'b0;
    end else begin
      write_ready    <= write_address_valid && write_data_valid && !write_ready && !write_response;
      write_response <= write_taken || (write_response && !csr_bready);
      read_ready     <= read_address_valid && !read_ready && !read_response;
      read_response  <= read_taken || (read_response && !csr_rready);
    end
  end

  assign csr_awready = write_ready;
  assign csr_wready  = write_ready;
  assign csr_bvalid  = write_response;
  assign csr_bresp   = 2'b00;
  assign csr_arready = read_ready;
  assign csr_rvalid  = read_response;
  assign csr_rresp   = 2'b00;

  // registers
  logic [1:0]  irq_status;
  logic [1:0]  irq_mask;
  logic [15:0] done_copy;
  logic [15:0] error_copy;
  logic        write_low_byte;
  logic [1:0]  event_set;
  logic [1:0]  status_clear;
  logic        any_reset;
  logic        enable_next;
  logic        halt_next;

  assign write_low_byte = write_taken && write_strobe;
  assign any_reset = rst || core_reset;

  always_comb begin
    event_set[0] = !any_reset && (tiles_done != done_copy);
    event_set[1] = !any_reset && (errors != error_copy);
    status_clear = '0;
    if (write_low_byte && (write_address[7:2] == ADDR_IRQ_STATUS)) begin
      status_clear = write_data[1:0];
    end
  end

  // The copies follow the counts while either side is in reset, so a reset
  // of one side alone raises no event.
  always_ff @(posedge clk) begin
    done_copy  <= tiles_done;
    error_copy <= errors;
  end

  // ENABLE as written, then held low while the halt and the error are both set.
  // The halt is taken as written, so that setting it while ERROR is set never
  // lets ENABLE through for a cycle.
  always_comb begin
    enable_next = ctrl_enable;
    halt_next = ctrl_halt_on_error;
    if (write_low_byte && (write_address[7:2] == ADDR_CTRL)) begin
      enable_next = write_data[0];
      halt_next = write_data[1];
    end
    enable_next = enable_next && !(halt_next && irq_status[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      ctrl_halt_on_error <= 1'b0;
      cost_limit  <= 5'd24;
      irq_mask    <= 2'b00;
      irq_status  <= 2'b00;
      csr_irq     <= 1'b0;
    end else begin
      ctrl_enable <= enable_next;
      if (write_low_byte && (write_address[7:2] == ADDR_CTRL)) begin
        ctrl_halt_on_error <= write_data[1];
      end
      if (write_low_byte && (write_address[7:2] == ADDR_IRQ_MASK)) begin
        irq_mask <= write_data[1:0];
      end
      if (write_low_byte && (write_address[7:2] == ADDR_COST_LIMIT)) begin
        cost_limit <= write_data[4:0];
      end
      irq_status <= (irq_status & ~status_clear) | event_set;
      csr_irq    <= |(irq_status & irq_mask);
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_address[7:2])
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value[1:0] = {ctrl_halt_on_error, ctrl_enable};
      ADDR_STATUS:     read_value[2:0] = {slots, busy};
      ADDR_IRQ_STATUS: read_value[1:0] = irq_status;
      ADDR_IRQ_MASK:   read_value[1:0] = irq_mask;
      ADDR_TILES_DONE: read_value[15:0] = tiles_done;
      ADDR_ERRORS:     read_value[15:0] = errors | {16{errors_saturated}};
      ADDR_COST_LIMIT: read_value[4:0] = cost_limit;
      default:         read_value = '0;
    endcase
  end

  // The read data register has no reset, so its gate stays shut in reset and
  // RDATA holds through it.
  logic read_data_clock;

  ofu_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_taken),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    csr_rdata <= read_value;
  end

endmodule
