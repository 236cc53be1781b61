// Amber-OFU top: units, macros and their port multiplexers.
module amber_ofu #(
  parameter int LANES = 20
) (
  input  logic         clk_core,
  input  logic         clk_ctrl,
  input  logic         rst_core_n,
  input  logic         rst_ctrl_n,
  input  logic [127:0] pix_tdata,
  input  logic         pix_tvalid,
  input  logic         pix_tlast,
  output logic         pix_tready,
  output logic [63:0]  vec_tdata,
  output logic         vec_tvalid,
  output logic         vec_tlast,
  input  logic         vec_tready,
  input  logic [7:0]   csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [7:0]   csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic         csr_irq,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  if (LANES != 20 && LANES != 16) begin : g_lanes_check
    initial assert (0) else $fatal(1, "amber_ofu: LANES must be 20 or 16");
  end

  localparam int WIDTH = LANES / 4;

  // The chains are stitched after placement.
  assign scan_out = '0;

  // resets
  logic rst_core;
  logic rst_ctrl;

  ofu_reset_sync u_core_reset (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .reset   (rst_core)
  );

  ofu_reset_sync u_ctrl_reset (
    .clk     (clk_ctrl),
    .reset_n (rst_ctrl_n),
    .reset   (rst_ctrl)
  );

  // ---------------------------------------------------------------------
  // Registers, clk_ctrl

  logic        ctrl_enable;
  logic        ctrl_halt_on_error;
  logic [4:0]  cost_limit;
  logic [15:0] tiles_done;
  logic [15:0] error_count;
  logic        error_saturated;
  logic        busy;
  logic [1:0]  slots_used;

  ofu_csr u_csr (
    .clk         (clk_ctrl),
    .rst         (rst_ctrl),
    .scan_en     (scan_en),
    .csr_awaddr  (csr_awaddr[7:2]),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_wdata   (csr_wdata[4:0]),
    .csr_wstrb   (csr_wstrb[0]),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_araddr  (csr_araddr[7:2]),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_irq     (csr_irq),
    .core_reset  (rst_core),
    .tiles_done  (tiles_done),
    .errors      (error_count),
    .errors_saturated (error_saturated),
    .busy        (busy),
    .slots       (slots_used),
    .ctrl_enable (ctrl_enable),
    .ctrl_halt_on_error (ctrl_halt_on_error),
    .cost_limit  (cost_limit)
  );

  // ---------------------------------------------------------------------
  // Loader and decimator

  logic [9:0]   slot_cost_limit;
  logic [1:0]   slot_free;
  logic         tile_start;
  logic         tile_drop;
  logic         load_slot;
  logic         tile_loaded;
  logic         loaded_slot;
  logic [1:0]   loader_cur_we;
  logic [7:0]   loader_cur_waddr;
  logic [63:0]  loader_cur_wdata;
  logic [2:0]   bank_wr_count;
  logic         bank_wr_grant;
  logic [3:0]   loader_bank_we;
  logic [7:0]   loader_bank_waddr;
  logic [255:0] loader_bank_wdata;

  logic         dec_cur_valid;
  logic [7:0]   dec_cur_index;
  logic [63:0]  dec_cur_data;
  logic         dec_cur_slot;
  logic         dec_ref_valid;
  logic [5:0]   dec_ref_row;
  logic [1:0]   dec_ref_word;
  logic [127:0] dec_ref_data;
  logic         dec_ref_slot;
  logic         dec_busy;
  logic         cur_pending_valid;
  logic [1:0]   cur_pending_count;
  logic [7:0]   cur_pending_addr;
  logic [63:0]  cur_pending_data;
  logic         cur_pending_slot;
  logic         cur_pending_taken;
  logic         ref_level1_valid;
  logic [4:0]   ref_level1_row;
  logic         ref_level1_slot;
  logic [255:0] ref_level1_data;
  logic         ref_level1_taken;
  logic         ref_level2_valid;
  logic [3:0]   ref_level2_row;
  logic         ref_level2_slot;
  logic [127:0] ref_level2_data;
  logic         ref_level2_taken;

  ofu_loader u_loader (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .pix_tdata         (pix_tdata),
    .pix_tvalid        (pix_tvalid),
    .pix_tlast         (pix_tlast),
    .pix_tready        (pix_tready),
    .ctrl_enable       (ctrl_enable),
    .ctrl_halt_on_error (ctrl_halt_on_error),
    .cost_limit        (cost_limit),
    .slot_cost_limit   (slot_cost_limit),
    .error_count       (error_count),
    .error_saturated   (error_saturated),
    .slot_free         (slot_free),
    .tile_start        (tile_start),
    .tile_drop         (tile_drop),
    .load_slot         (load_slot),
    .tile_loaded       (tile_loaded),
    .loaded_slot       (loaded_slot),
    .cur_we            (loader_cur_we),
    .cur_waddr         (loader_cur_waddr),
    .cur_wdata         (loader_cur_wdata),
    .bank_wr_count     (bank_wr_count),
    .bank_wr_grant     (bank_wr_grant),
    .bank_we           (loader_bank_we),
    .bank_waddr        (loader_bank_waddr),
    .bank_wdata        (loader_bank_wdata),
    .dec_cur_valid     (dec_cur_valid),
    .dec_cur_index     (dec_cur_index),
    .dec_cur_data      (dec_cur_data),
    .dec_cur_slot      (dec_cur_slot),
    .dec_ref_valid     (dec_ref_valid),
    .dec_ref_row       (dec_ref_row),
    .dec_ref_word      (dec_ref_word),
    .dec_ref_data      (dec_ref_data),
    .dec_ref_slot      (dec_ref_slot),
    .dec_busy          (dec_busy),
    .cur_pending_valid (cur_pending_valid),
    .cur_pending_count (cur_pending_count),
    .cur_pending_addr  (cur_pending_addr),
    .cur_pending_data  (cur_pending_data),
    .cur_pending_slot  (cur_pending_slot),
    .cur_pending_taken (cur_pending_taken),
    .ref_level1_valid  (ref_level1_valid),
    .ref_level1_row    (ref_level1_row),
    .ref_level1_slot   (ref_level1_slot),
    .ref_level1_data   (ref_level1_data),
    .ref_level1_taken  (ref_level1_taken),
    .ref_level2_valid  (ref_level2_valid),
    .ref_level2_row    (ref_level2_row),
    .ref_level2_slot   (ref_level2_slot),
    .ref_level2_data   (ref_level2_data),
    .ref_level2_taken  (ref_level2_taken)
  );

  ofu_decimator u_decimator (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .cur_valid         (dec_cur_valid),
    .cur_index         (dec_cur_index),
    .cur_data          (dec_cur_data),
    .cur_slot          (dec_cur_slot),
    .ref_valid         (dec_ref_valid),
    .ref_row           (dec_ref_row),
    .ref_word          (dec_ref_word),
    .ref_data          (dec_ref_data),
    .ref_slot          (dec_ref_slot),
    .cur_pending_valid (cur_pending_valid),
    .cur_pending_count (cur_pending_count),
    .cur_pending_addr  (cur_pending_addr),
    .cur_pending_data  (cur_pending_data),
    .cur_pending_slot  (cur_pending_slot),
    .cur_pending_taken (cur_pending_taken),
    .ref_level1_valid  (ref_level1_valid),
    .ref_level1_row    (ref_level1_row),
    .ref_level1_slot   (ref_level1_slot),
    .ref_level1_data   (ref_level1_data),
    .ref_level1_taken  (ref_level1_taken),
    .ref_level2_valid  (ref_level2_valid),
    .ref_level2_row    (ref_level2_row),
    .ref_level2_slot   (ref_level2_slot),
    .ref_level2_data   (ref_level2_data),
    .ref_level2_taken  (ref_level2_taken),
    .busy              (dec_busy)
  );

  // ---------------------------------------------------------------------
  // Scheduler

  logic       grp_start;
  logic       grp_slot;
  logic [1:0] grp_level;
  logic [3:0] grp_gx;
  logic [3:0] grp_gy;
  logic       grp_last;
  logic       strip_load;
  logic       strip_coarse;
  logic       strip_slot;
  logic [1:0] strip_level;
  logic [5:0] l0_row_top;
  logic [5:0] co_row_top;
  logic       wr_done;
  logic       wr_slot;
  logic [1:0] wr_level;
  logic       wr_last;
  logic       median_start;
  logic       median_level2;
  logic       median_slot;
  logic       median_done;
  logic [8:0] drained_count;
  logic       level0_pending;
  logic       output_busy;

  ofu_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .tile_start     (tile_start),
    .tile_drop      (tile_drop),
    .load_slot      (load_slot),
    .tile_loaded    (tile_loaded),
    .loaded_slot    (loaded_slot),
    .slot_free      (slot_free),
    .bank_wr_count  (bank_wr_count),
    .bank_wr_grant  (bank_wr_grant),
    .grp_start      (grp_start),
    .grp_slot       (grp_slot),
    .grp_level      (grp_level),
    .grp_gx         (grp_gx),
    .grp_gy         (grp_gy),
    .grp_last       (grp_last),
    .strip_load     (strip_load),
    .strip_coarse   (strip_coarse),
    .strip_slot     (strip_slot),
    .strip_level    (strip_level),
    .l0_row_top     (l0_row_top),
    .co_row_top     (co_row_top),
    .wr_done        (wr_done),
    .wr_slot        (wr_slot),
    .wr_level       (wr_level),
    .wr_last        (wr_last),
    .median_start   (median_start),
    .median_level2  (median_level2),
    .median_slot    (median_slot),
    .median_done    (median_done),
    .drained_count  (drained_count),
    .slots_used     (slots_used),
    .level0_pending (level0_pending)
  );

  // BUSY also covers level 0 groups still in the pipeline after the slot
  // has been released.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      busy <= 1'b0;
    end else begin
      busy <= (slots_used != 2'd0) || level0_pending || output_busy;
    end
  end

  // ---------------------------------------------------------------------
  // Search pipeline

  logic         pred_rd;
  logic [7:0]   pred_addr;
  logic [63:0]  vs1_rdata;
  logic [3:0]   bank_rd;
  logic [31:0]  bank_addr;
  logic [511:0] bank_rdata;
  logic         aligned_valid;
  logic [159:0] aligned_rows;
  logic         group_valid;
  logic         group_slot;
  logic [1:0]   group_level;
  logic [3:0]   group_gx;
  logic [3:0]   group_gy;
  logic         group_last;
  logic [4:0]   group_pred_x;
  logic [4:0]   group_pred_y;
  logic [1:0]   cur_rd;
  logic [15:0]  cur_addr;
  logic [127:0] cur_rdata;
  logic [24*LANES-1:0] lane_reference;
  logic [95:0]  lane_current;
  logic [3:0]   lane_enable;
  logic [11:0]  lane_step;
  logic [13*LANES-1:0] lane_best;
  logic         vs0_wr;
  logic [7:0]   vs0_addr;
  logic [63:0]  vs0_wdata;
  logic         vs1_wr;
  logic [7:0]   vs1_addr;
  logic [63:0]  vs1_wdata;

  ofu_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .grp_start     (grp_start),
    .grp_slot      (grp_slot),
    .grp_level     (grp_level),
    .grp_gx        (grp_gx),
    .grp_gy        (grp_gy),
    .grp_last      (grp_last),
    .pred_rd       (pred_rd),
    .pred_addr     (pred_addr),
    .vs1_rdata     (vs1_rdata),
    .bank_rd       (bank_rd),
    .bank_addr     (bank_addr),
    .bank_rdata    (bank_rdata),
    .aligned_valid (aligned_valid),
    .aligned_rows  (aligned_rows),
    .group_valid   (group_valid),
    .group_slot    (group_slot),
    .group_level   (group_level),
    .group_gx      (group_gx),
    .group_gy      (group_gy),
    .group_last    (group_last),
    .group_pred_x  (group_pred_x),
    .group_pred_y  (group_pred_y)
  );

  ofu_census #(
    .LANES (LANES)
  ) u_census (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .grp_start      (grp_start),
    .grp_level      (grp_level),
    .grp_gx         (grp_gx),
    .grp_gy         (grp_gy),
    .aligned_valid  (aligned_valid),
    .aligned_rows   (aligned_rows),
    .strip_load     (strip_load),
    .strip_coarse   (strip_coarse),
    .strip_slot     (strip_slot),
    .strip_level    (strip_level),
    .l0_row_top     (l0_row_top),
    .co_row_top     (co_row_top),
    .cur_rd         (cur_rd),
    .cur_addr       (cur_addr),
    .cur_rdata      (cur_rdata),
    .lane_reference (lane_reference),
    .lane_current   (lane_current),
    .lane_enable    (lane_enable),
    .lane_step      (lane_step)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int PIXEL = lane / WIDTH;

    ofu_lane #(
      .LANES (LANES),
      .INDEX (lane % WIDTH)
    ) u_lane (
      .clk              (clk_core),
      .scan_en          (scan_en),
      .reference_census (lane_reference[24 * lane +: 24]),
      .current_census   (lane_current[24 * PIXEL +: 24]),
      .enable           (lane_enable[PIXEL]),
      .step             (lane_step[3 * PIXEL +: 3]),
      .best_key         (lane_best[13 * lane +: 13])
    );
  end

  ofu_select #(
    .LANES (LANES)
  ) u_select (
    .clk          (clk_core),
    .rst          (rst_core),
    .lane_best    (lane_best),
    .group_valid  (group_valid),
    .group_slot   (group_slot),
    .group_level  (group_level),
    .group_gx     (group_gx),
    .group_gy     (group_gy),
    .group_last   (group_last),
    .group_pred_x (group_pred_x),
    .group_pred_y (group_pred_y),
    .cost_limit   (slot_cost_limit),
    .vs0_wr       (vs0_wr),
    .vs0_addr     (vs0_addr),
    .vs0_wdata    (vs0_wdata),
    .vs1_wr       (vs1_wr),
    .vs1_addr     (vs1_addr),
    .vs1_wdata    (vs1_wdata),
    .wr_done      (wr_done),
    .wr_slot      (wr_slot),
    .wr_level     (wr_level),
    .wr_last      (wr_last)
  );

  // ---------------------------------------------------------------------
  // Median and output

  logic        med_rd;
  logic        med_wr;
  logic [7:0]  med_addr;
  logic [63:0] med_wdata;
  logic        med_grant;
  logic        out_rd;
  logic [7:0]  out_addr;
  logic        out_grant;
  logic [63:0] vs0_rdata;

  ofu_median u_median (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .start     (median_start),
    .level2    (median_level2),
    .slot      (median_slot),
    .done      (median_done),
    .med_rd    (med_rd),
    .med_wr    (med_wr),
    .med_addr  (med_addr),
    .med_wdata (med_wdata),
    .med_grant (med_grant),
    .vs1_rdata (vs1_rdata)
  );

  ofu_output u_output (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .vs0_written   (vs0_wr),
    .out_rd        (out_rd),
    .out_addr      (out_addr),
    .out_grant     (out_grant),
    .vs0_rdata     (vs0_rdata),
    .drained_count (drained_count),
    .vec_tdata     (vec_tdata),
    .vec_tvalid    (vec_tvalid),
    .vec_tlast     (vec_tlast),
    .vec_tready    (vec_tready),
    .tiles_done    (tiles_done),
    .busy          (output_busy)
  );

  // ---------------------------------------------------------------------
  // Reference banks: fetch reads, then loader writes

  logic [3:0]   ref_ce;
  logic [3:0]   ref_we;
  logic [7:0]   ref_addr [4];
  logic [127:0] ref_wdata [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      ref_ce[bank]    = bank_rd[bank] || loader_bank_we[bank];
      ref_we[bank]    = !bank_rd[bank] && loader_bank_we[bank];
      ref_addr[bank]  = bank_rd[bank] ? bank_addr[8 * bank +: 8] : loader_bank_waddr;
      ref_wdata[bank] = loader_bank_wdata[128 * (bank % 2) +: 128];
    end
  end

  ofu_sram_256x128 u_ref_bank0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (ref_ce[0]),
    .we      (ref_we[0]),
    .addr    (ref_addr[0]),
    .wdata   (ref_wdata[0]),
    .rdata   (bank_rdata[127:0])
  );

  ofu_sram_256x128 u_ref_bank1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (ref_ce[1]),
    .we      (ref_we[1]),
    .addr    (ref_addr[1]),
    .wdata   (ref_wdata[1]),
    .rdata   (bank_rdata[255:128])
  );

  ofu_sram_256x128 u_ref_bank2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (ref_ce[2]),
    .we      (ref_we[2]),
    .addr    (ref_addr[2]),
    .wdata   (ref_wdata[2]),
    .rdata   (bank_rdata[383:256])
  );

  ofu_sram_256x128 u_ref_bank3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (ref_ce[3]),
    .we      (ref_we[3]),
    .addr    (ref_addr[3]),
    .wdata   (ref_wdata[3]),
    .rdata   (bank_rdata[511:384])
  );

  // ---------------------------------------------------------------------
  // Current stores: loader writes, census reads

  logic [1:0] cur_ce;
  logic [7:0] cur_store_addr [2];

  always_comb begin
    for (int store = 0; store < 2; store++) begin
      cur_ce[store]         = loader_cur_we[store] || cur_rd[store];
      cur_store_addr[store] = loader_cur_we[store] ? loader_cur_waddr : cur_addr[8 * store +: 8];
    end
  end

  ofu_sram_256x64 u_cur_store0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (cur_ce[0]),
    .we      (loader_cur_we[0]),
    .addr    (cur_store_addr[0]),
    .wdata   (loader_cur_wdata),
    .rdata   (cur_rdata[63:0])
  );

  ofu_sram_256x64 u_cur_store1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (cur_ce[1]),
    .we      (loader_cur_we[1]),
    .addr    (cur_store_addr[1]),
    .wdata   (loader_cur_wdata),
    .rdata   (cur_rdata[127:64])
  );

  // ---------------------------------------------------------------------
  // Vector store 0: select writes, then output reads

  assign out_grant = !vs0_wr;

  ofu_sram_256x64 u_vec_store0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (vs0_wr || out_rd),
    .we      (vs0_wr),
    .addr    (vs0_wr ? vs0_addr : out_addr),
    .wdata   (vs0_wdata),
    .rdata   (vs0_rdata)
  );

  // ---------------------------------------------------------------------
  // Vector store 1: select writes, then predictor reads, then the median

  logic       vs1_ce;
  logic       vs1_we;
  logic [7:0] vs1_port_addr;

  assign med_grant = !vs1_wr && !pred_rd;

  always_comb begin
    vs1_ce        = vs1_wr || pred_rd || med_rd || med_wr;
    vs1_we        = vs1_wr || (med_grant && med_wr);
    vs1_port_addr = med_addr;
    if (vs1_wr) begin
      vs1_port_addr = vs1_addr;
    end else if (pred_rd) begin
      vs1_port_addr = pred_addr;
    end
  end

  ofu_sram_256x64 u_vec_store1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (vs1_ce),
    .we      (vs1_we),
    .addr    (vs1_port_addr),
    .wdata   (vs1_wr ? vs1_wdata : med_wdata),
    .rdata   (vs1_rdata)
  );

  // ---------------------------------------------------------------------
  // Checks

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0) !(bank_rd[bank] && loader_bank_we[bank]))
      else $error("amber_ofu: reference bank %0d read and written in one cycle", bank);
  end

  for (genvar store = 0; store < 2; store++) begin : g_store_check
    assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0) !(loader_cur_we[store] && cur_rd[store]))
      else $error("amber_ofu: current store %0d wanted by the loader and the census unit", store);
  end

  assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0) !(vs1_wr && pred_rd))
    else $error("amber_ofu: predictor read met a select write in vector store 1");

  // Read requests
  // A macro's read data is valid only in the cycle after its read, since its clock is gated. Each consumer
  // checks that it captures exactly one cycle after its request, and these check that every request is a read
  // of its own macro.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_read_check
    assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0)
                     bank_rd[bank] |-> ref_ce[bank] && !ref_we[bank])
      else $error("amber_ofu: fetch request is not a read of reference bank %0d", bank);
  end

  for (genvar store = 0; store < 2; store++) begin : g_store_read_check
    assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0)
                     cur_rd[store] |-> cur_ce[store] && !loader_cur_we[store])
      else $error("amber_ofu: census request is not a read of current store %0d", store);
  end

  assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0) pred_rd |-> vs1_ce && !vs1_we)
    else $error("amber_ofu: predictor request is not a read of vector store 1");

  assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0) med_rd && med_grant |-> vs1_ce && !vs1_we)
    else $error("amber_ofu: median request is not a read of vector store 1");

  assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0)
                   out_rd && out_grant |-> u_vec_store0.ce && !u_vec_store0.we)
    else $error("amber_ofu: output request is not a read of vector store 0");

endmodule
