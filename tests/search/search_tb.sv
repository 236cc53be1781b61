// Unit testbench of the search pipeline (fetch, census, lanes, select)
`timescale 1ns / 1ps

module search_tb #(
  parameter int LANES = 16
);

  import ofu_model_pkg::*;

  localparam int WIDTH = LANES / 4;
  localparam int SPACING = (LANES == 20) ? 5 : 7;
  localparam int TILES = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   errors = 0;

  always #0.5 clk = ~clk;

  // stimulus
  logic       grp_start = 1'b0;
  logic       grp_slot = 1'b0;
  logic [1:0] grp_level = 2'd0;
  logic [3:0] grp_gx = 4'd0;
  logic [3:0] grp_gy = 4'd0;
  logic       grp_last = 1'b0;
  logic       strip_load = 1'b0;
  logic       strip_coarse = 1'b0;
  logic       strip_slot = 1'b0;
  logic [1:0] strip_level = 2'd0;
  logic [9:0] cost_limit = {5'd24, 5'd24};

  // units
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
  logic [5:0]   l0_row_top;
  logic [5:0]   co_row_top;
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
  logic         wr_done;
  logic         wr_slot;
  logic [1:0]   wr_level;
  logic         wr_last;

  ofu_fetch #(.LANES(LANES)) u_fetch (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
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

  ofu_census #(.LANES(LANES)) u_census (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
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
    ofu_lane #(.LANES(LANES), .INDEX(lane % WIDTH)) u_lane (
      .clk              (clk),
      .scan_en          (1'b0),
      .reference_census (lane_reference[24 * lane +: 24]),
      .current_census   (lane_current[24 * (lane / WIDTH) +: 24]),
      .enable           (lane_enable[lane / WIDTH]),
      .step             (lane_step[3 * (lane / WIDTH) +: 3]),
      .best_key         (lane_best[13 * lane +: 13])
    );
  end

  ofu_select #(.LANES(LANES)) u_select (
    .clk          (clk),
    .rst          (rst),
    .lane_best    (lane_best),
    .group_valid  (group_valid),
    .group_slot   (group_slot),
    .group_level  (group_level),
    .group_gx     (group_gx),
    .group_gy     (group_gy),
    .group_last   (group_last),
    .group_pred_x (group_pred_x),
    .group_pred_y (group_pred_y),
    .cost_limit   (cost_limit),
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

  // memories and the testbench write ports that fill them
  logic [3:0]   load_bank_we = '0;
  logic [7:0]   load_bank_addr [4];
  logic [127:0] load_bank_data [4];
  logic [1:0]   load_store_we = '0;
  logic [7:0]   load_store_addr [2];
  logic [63:0]  load_store_data [2];
  logic         load_vector_we = 1'b0;
  logic [7:0]   load_vector_addr;
  logic [63:0]  load_vector_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    fakeram_256x128 u_ref_bank (
      .rd_out  (bank_rdata[128 * bank +: 128]),
      .addr_in (load_bank_we[bank] ? load_bank_addr[bank] : bank_addr[8 * bank +: 8]),
      .we_in   (load_bank_we[bank]),
      .wd_in   (load_bank_data[bank]),
      .clk     (clk),
      .ce_in   (bank_rd[bank] | load_bank_we[bank])
    );
  end

  for (genvar store = 0; store < 2; store++) begin : g_store
    fakeram_256x64 u_cur_store (
      .rd_out  (cur_rdata[64 * store +: 64]),
      .addr_in (load_store_we[store] ? load_store_addr[store] : cur_addr[8 * store +: 8]),
      .we_in   (load_store_we[store]),
      .wd_in   (load_store_data[store]),
      .clk     (clk),
      .ce_in   (cur_rd[store] | load_store_we[store])
    );
  end

  logic [63:0] vs0_rdata;

  fakeram_256x64 u_vec_store0 (
    .rd_out  (vs0_rdata),
    .addr_in (vs0_addr),
    .we_in   (vs0_wr),
    .wd_in   (vs0_wdata),
    .clk     (clk),
    .ce_in   (vs0_wr)
  );

  fakeram_256x64 u_vec_store1 (
    .rd_out  (vs1_rdata),
    .addr_in (vs1_wr ? vs1_addr : load_vector_we ? load_vector_addr : pred_addr),
    .we_in   (vs1_wr | load_vector_we),
    .wd_in   (vs1_wr ? vs1_wdata : load_vector_data),
    .clk     (clk),
    .ce_in   (vs1_wr | pred_rd | load_vector_we)
  );

  // port clashes that the scheduler must never cause
  always @(posedge clk) begin
    if (!rst) begin
      assert ((bank_rd & load_bank_we) == 4'd0)
        else begin
          $error("bank read and load write in one cycle");
          errors++;
        end
      assert ((cur_rd & load_store_we) == 2'd0)
        else begin
          $error("current store read and load write in one cycle");
          errors++;
        end
      assert ((vs1_wr + pred_rd + load_vector_we) <= 1)
        else begin
          $error("vector store 1 wanted twice in one cycle");
          errors++;
        end
    end
  end

  // R1: every word lands 15 cycles after the first bank read of its group
  property start_to_read;
    @(posedge clk) disable iff (rst) $past(grp_start, 3) |-> (bank_rd != 4'd0);
  endproperty

  property start_to_write;
    @(posedge clk) disable iff (rst) $past(grp_start, 18) |-> (vs0_wr || vs1_wr);
  endproperty

  property write_from_start;
    @(posedge clk) disable iff (rst) (vs0_wr || vs1_wr) |-> $past(grp_start, 18);
  endproperty

  assert property (start_to_read)
    else begin
      $error("no bank read three cycles after a group start");
      errors++;
    end

  assert property (start_to_write)
    else begin
      $error("no word written 18 cycles after a group start");
      errors++;
    end

  assert property (write_from_start)
    else begin
      $error("word written without a group start 18 cycles before");
      errors++;
    end

  // tiles, one model per slot
  ofu_model model [2];
  int       cycle = 0;
  int       checked [3] = '{0, 0, 0};
  int       costs_seen [32] = '{default: 0};

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  typedef struct {
    int          start;
    bit          level0;
    logic [7:0]  address;
    logic [63:0] word;
    logic        slot;
    logic [1:0]  level;
    logic        last;
  } expected_t;

  expected_t expected [$];
  int        awaiting_read [$];
  int        issued = 0;
  int        written = 0;
  int        reads_left = 0;

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // delay of a strip load after the last group of the level before it
  function automatic int load_delay();
    return ($urandom_range(1) == 0) ? 0 : random_range(1, 12);
  endfunction

  // random, four levels, flat, stripes, checker, blocks and two levels
  function automatic int texture(int kind, int x, int y, int seed);
    case (kind)
      0: return int'($urandom_range(255));
      1: return int'($urandom_range(3));
      2: return seed & 255;
      3: return ((x + seed) % 2) * 60 + 40;
      4: return (((x + y) % 2) * 100) + (seed & 15);
      5: return ((y / 2 + x / 3) % 3) * 50;
      default: return int'($urandom_range(1)) * 200;
    endcase
  endfunction

  // A new tile: random or textured windows, the reference sometimes a
  // shifted copy of the current window, random legal filtered fields above.
  function automatic void make_tile(int slot);
    int current_kind;
    int reference_kind;
    int seed;
    int shift_x;
    int shift_y;
    bit copy;
    model[slot] = new();
    current_kind = random_range(0, 6);
    reference_kind = random_range(0, 6);
    seed = random_range(0, 255);
    copy = $urandom_range(1) == 1;
    shift_x = random_range(-14, 14);
    shift_y = random_range(-14, 14);
    for (int y = 0; y < 36; y++) begin
      for (int x = 0; x < 36; x++) begin
        model[slot].set_current_pixel(x, y, texture(current_kind, x, y, seed));
      end
    end
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        int cx;
        int cy;
        cx = x - 14 - shift_x;
        cy = y - 14 - shift_y;
        if (copy && cx >= 0 && cx < 36 && cy >= 0 && cy < 36) begin
          model[slot].set_reference_pixel(x, y, model[slot].current0[cy][cx]);
        end else begin
          model[slot].set_reference_pixel(x, y, texture(reference_kind, x, y, seed));
        end
      end
    end
    model[slot].build_pyramid();
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        model[slot].filtered2[y][x] = {6'd0, 5'(random_range(-2, 2)), 5'(random_range(-2, 2))};
      end
    end
    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 16; x++) begin
        model[slot].filtered1[y][x] = {6'd0, 5'(random_range(-6, 6)), 5'(random_range(-6, 6))};
      end
    end
    model[slot].cost_limit = 5'(random_range(0, 31));
    cost_limit[5 * slot +: 5] = model[slot].cost_limit;
  endfunction

  // Fill the slot's half of the reference banks, its current store, the
  // filtered level 2 field and its filtered level 1 field.
  task automatic load_tile(int slot);
    logic [7:0]   bank_address [4][$];
    logic [127:0] bank_data [4][$];
    logic [7:0]   store_address [$];
    logic [63:0]  store_data [$];
    logic [7:0]   vector_address [$];
    logic [63:0]  vector_data [$];
    int           length;
    ofu_model     tile;
    tile = model[slot];

    for (int level = 0; level < 3; level++) begin
      int size;
      size = 64 >> level;
      for (int row = 0; row < size; row++) begin
        for (int word = 0; word < size / 16; word++) begin
          logic [127:0] pixels;
          int           bank;
          int           address;
          for (int pixel = 0; pixel < 16; pixel++) begin
            pixels[8 * pixel +: 8] = 8'(tile.reference_pixel(level, 16 * word + pixel, row));
          end
          bank = 2 * (row % 2) + (word % 2);
          case (level)
            0:       address = 128 * slot + 2 * (row / 2) + word / 2;
            1:       address = 128 * slot + 64 + row / 2;
            default: address = 128 * slot + 80 + row / 2;
          endcase
          bank_address[bank].push_back(8'(address));
          bank_data[bank].push_back(pixels);
        end
      end
    end

    for (int word = 0; word < 162; word++) begin
      logic [63:0] pixels;
      for (int pixel = 0; pixel < 8; pixel++) begin
        int index;
        index = 8 * word + pixel;
        pixels[8 * pixel +: 8] = 8'(tile.current0[index / 36][index % 36]);
      end
      store_address.push_back(8'(word));
      store_data.push_back(pixels);
    end
    for (int row = 0; row < 16; row++) begin
      for (int word = 0; word < 2; word++) begin
        logic [63:0] pixels;
        for (int pixel = 0; pixel < 8; pixel++) begin
          pixels[8 * pixel +: 8] = 8'(tile.current1[row][8 * word + pixel]);
        end
        store_address.push_back(8'(162 + 2 * row + word));
        store_data.push_back(pixels);
      end
    end
    for (int row = 0; row < 8; row++) begin
      logic [63:0] pixels;
      for (int pixel = 0; pixel < 8; pixel++) begin
        pixels[8 * pixel +: 8] = 8'(tile.current2[row][pixel]);
      end
      store_address.push_back(8'(194 + row));
      store_data.push_back(pixels);
    end

    for (int gy = 0; gy < 4; gy++) begin
      for (int gx = 0; gx < 4; gx++) begin
        logic [63:0] word;
        for (int pixel = 0; pixel < 4; pixel++) begin
          word[16 * pixel +: 16] = tile.filtered2[2 * gy + pixel / 2][2 * gx + pixel % 2];
        end
        vector_address.push_back(8'(208 + 4 * gy + gx));
        vector_data.push_back(word);
      end
    end
    for (int gy = 0; gy < 8; gy++) begin
      for (int gx = 0; gx < 8; gx++) begin
        logic [63:0] word;
        for (int pixel = 0; pixel < 4; pixel++) begin
          word[16 * pixel +: 16] = tile.filtered1[2 * gy + pixel / 2][2 * gx + pixel % 2];
        end
        vector_address.push_back(8'(64 * slot + 8 * gy + gx));
        vector_data.push_back(word);
      end
    end

    length = store_address.size();
    for (int step = 0; step < length; step++) begin
      @(negedge clk);
      for (int bank = 0; bank < 4; bank++) begin
        load_bank_we[bank] = step < bank_address[bank].size();
        if (load_bank_we[bank]) begin
          load_bank_addr[bank] = bank_address[bank][step];
          load_bank_data[bank] = bank_data[bank][step];
        end
      end
      load_store_we[slot] = 1'b1;
      load_store_addr[slot] = store_address[step];
      load_store_data[slot] = store_data[step];
      load_vector_we = step < vector_address.size();
      if (load_vector_we) begin
        load_vector_addr = vector_address[step];
        load_vector_data = vector_data[step];
      end
    end
    @(negedge clk);
    load_bank_we = '0;
    load_store_we = '0;
    load_vector_we = 1'b0;
  endtask

  // issue one group and record the word it must write
  task automatic start_group(int slot, int level, int gx, int gy, bit last);
    expected_t entry;
    int        pred_x;
    int        pred_y;
    grp_start = 1'b1;
    grp_slot = 1'(slot);
    grp_level = 2'(level);
    grp_gx = 4'(gx);
    grp_gy = 4'(gy);
    grp_last = last;
    model[slot].predictor(level, gx, gy, pred_x, pred_y);
    entry.start = cycle;
    entry.level0 = (level == 0);
    case (level)
      0:       entry.address = 8'(16 * gy + gx);
      1:       entry.address = 8'(128 + 8 * gy + gx);
      default: entry.address = 8'(192 + 4 * gy + gx);
    endcase
    entry.word = model[slot].search_group(level, gx, gy, pred_x, pred_y);
    entry.slot = 1'(slot);
    entry.level = 2'(level);
    entry.last = last;
    expected.push_back(entry);
    awaiting_read.push_back(issued);
    issued++;
  endtask

  // first bank read of every group, and every word against the model
  int first_read_of [int];

  always @(negedge clk) begin
    if (!rst) begin
      if (bank_rd != 4'd0) begin
        if (reads_left == 0) begin
          if (awaiting_read.size() == 0) begin
            $error("bank read without a group at cycle %0d", cycle);
            errors++;
          end else begin
            int group;
            group = awaiting_read.pop_front();
            first_read_of[group] = cycle;
          end
          reads_left = 4;
        end else begin
          reads_left--;
        end
      end else if (reads_left != 0) begin
        $error("bank reads of a group broken off at cycle %0d", cycle);
        errors++;
        reads_left = 0;
      end

      if (vs0_wr || vs1_wr) begin
        expected_t entry;
        int        group;
        group = written;
        written++;
        if (expected.size() == 0) begin
          $error("word written with no group in flight at cycle %0d", cycle);
          errors++;
        end else begin
          entry = expected.pop_front();
          assert (first_read_of.exists(group) && cycle - first_read_of[group] == 15)
            else begin
              $error("group %0d written at cycle %0d, not 15 cycles after its first bank read", group, cycle);
              errors++;
            end
          assert (cycle - entry.start == 18)
            else begin
              $error("group %0d written at cycle %0d, started at %0d", group, cycle, entry.start);
              errors++;
            end
          assert (vs0_wr == entry.level0 && vs1_wr == !entry.level0 && wr_done)
            else begin
              $error("group %0d written to the wrong store", group);
              errors++;
            end
          assert ((entry.level0 ? vs0_addr : vs1_addr) == entry.address)
            else begin
              $error("group %0d address %0d, expected %0d", group, entry.level0 ? vs0_addr : vs1_addr,
                     entry.address);
              errors++;
            end
          assert ((entry.level0 ? vs0_wdata : vs1_wdata) == entry.word)
            else begin
              $error("group %0d level %0d word %h, expected %h", group, entry.level,
                     entry.level0 ? vs0_wdata : vs1_wdata, entry.word);
              errors++;
            end
          assert (wr_slot == entry.slot && wr_level == entry.level && wr_last == entry.last)
            else begin
              $error("group %0d descriptor echo wrong", group);
              errors++;
            end
          checked[entry.level]++;
          for (int pixel = 0; pixel < 4; pixel++) begin
            costs_seen[entry.word[16 * pixel + 10 +: 5]]++;
          end
        end
        first_read_of.delete(group);
      end
    end
  end

  // One round runs the older tile's level 0 beside the newer tile's levels 2
  // and 1, coarse groups first, as the scheduler does. In some rounds the
  // newer tile starts late and yields to level 0, so that its level 1 still
  // runs when the level 0 strip loads it and both strips read one store.
  int level0_strip_owner = -1;
  int level0_strip_loaded = 0;

  task automatic run_round(bit has_old, int old_slot, bit has_new, int new_slot);
    int  level0_next;
    int  coarse_level;
    int  coarse_next;
    int  coarse_strip_loaded;
    int  coarse_load_due;
    int  level0_load_due;
    int  last_start;
    bit  late;
    int  late_begin;
    bit  coarse_writes [int];

    level0_next = has_old ? 0 : 256;
    coarse_level = has_new ? 2 : 0;
    coarse_next = 0;
    coarse_strip_loaded = -1;
    coarse_load_due = -1;
    level0_load_due = -1;
    last_start = -100;
    late = has_old && $urandom_range(1) == 1;
    late_begin = random_range(180, 250);

    if (has_new) begin
      @(negedge clk);
      strip_load = 1'b1;
      strip_coarse = 1'b1;
      strip_slot = 1'(new_slot);
      strip_level = 2'd2;
      coarse_strip_loaded = cycle;
    end
    if (has_old && level0_strip_owner != old_slot) begin
      @(negedge clk);
      strip_load = 1'b1;
      strip_coarse = 1'b0;
      strip_slot = 1'(old_slot);
      strip_level = 2'd0;
      level0_strip_owner = old_slot;
      level0_strip_loaded = cycle;
    end

    while (level0_next < 256 || coarse_level != 0 || expected.size() != 0) begin
      bit coarse_ready;
      bit level0_ready;
      bit clash;
      int coarse_groups;

      @(negedge clk);
      grp_start = 1'b0;
      strip_load = 1'b0;

      if (cycle - last_start >= SPACING && $urandom_range(9) != 0) begin
        clash = coarse_writes.exists(cycle);
        coarse_groups = (coarse_level == 2) ? 4 : 8;
        coarse_ready = coarse_level != 0 && !(late && level0_next < late_begin)
                       && coarse_strip_loaded >= 0 && cycle > coarse_strip_loaded
                       && (2 * (coarse_next / coarse_groups) + 6 <= int'(co_row_top))
                       && !(coarse_level == 1 && clash);
        level0_ready = level0_next < 256 && level0_strip_owner == old_slot && cycle > level0_strip_loaded
                       && (2 * (level0_next / 16) + 6 <= int'(l0_row_top)) && !clash;
        if (coarse_ready && level0_ready && (late || $urandom_range(4) == 0)) begin
          coarse_ready = 1'b0;
        end

        if (coarse_ready) begin
          int total;
          total = coarse_groups * coarse_groups;
          start_group(new_slot, coarse_level, coarse_next % coarse_groups, coarse_next / coarse_groups,
                      coarse_next == total - 1);
          coarse_writes[cycle + 18] = 1'b1;
          last_start = cycle;
          coarse_next++;
          if (coarse_next == total) begin
            coarse_next = 0;
            if (coarse_level == 2) begin
              coarse_level = 1;
              coarse_load_due = cycle + load_delay();
              coarse_strip_loaded = -1;
            end else begin
              coarse_level = 0;
              if (!has_old) begin
                level0_load_due = cycle + load_delay();
              end
            end
          end
        end else if (level0_ready) begin
          start_group(old_slot, 0, level0_next % 16, level0_next / 16, level0_next == 255);
          last_start = cycle;
          level0_next++;
          if (level0_next == 256 && has_new) begin
            level0_load_due = cycle + load_delay();
          end
        end
      end

      // strip loads due after the last group of a level, at the earliest
      // in the cycle of that group
      if (coarse_load_due >= 0 && cycle >= coarse_load_due) begin
        strip_load = 1'b1;
        strip_coarse = 1'b1;
        strip_slot = 1'(new_slot);
        strip_level = 2'd1;
        coarse_strip_loaded = cycle;
        coarse_load_due = -1;
      end else if (level0_load_due >= 0 && cycle >= level0_load_due) begin
        strip_load = 1'b1;
        strip_coarse = 1'b0;
        strip_slot = 1'(new_slot);
        strip_level = 2'd0;
        level0_strip_owner = new_slot;
        level0_strip_loaded = cycle;
        level0_load_due = -1;
      end
    end

    // a level 0 load due after the last coarse group
    while (level0_load_due >= 0) begin
      @(negedge clk);
      grp_start = 1'b0;
      strip_load = 1'b0;
      if (cycle >= level0_load_due) begin
        strip_load = 1'b1;
        strip_coarse = 1'b0;
        strip_slot = 1'(new_slot);
        strip_level = 2'd0;
        level0_strip_owner = new_slot;
        level0_strip_loaded = cycle;
        level0_load_due = -1;
      end
    end
    @(negedge clk);
    grp_start = 1'b0;
    strip_load = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  initial begin
    int seed;
    int slot;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_bank_addr = '{default: '0};
    load_bank_data = '{default: '0};
    load_store_addr = '{default: '0};
    load_store_data = '{default: '0};
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    slot = int'($urandom_range(1));
    for (int round = 0; round <= TILES; round++) begin
      bit has_new;
      has_new = round < TILES;
      if (has_new) begin
        make_tile(1 - slot);
        load_tile(1 - slot);
      end
      run_round(round > 0, slot, has_new, 1 - slot);
      slot = 1 - slot;
    end

    if (issued != written) begin
      $error("%0d groups issued, %0d words written", issued, written);
      errors++;
    end
    $display("LANES %0d: %0d level 2, %0d level 1 and %0d level 0 words checked in %0d cycles",
             LANES, checked[2], checked[1], checked[0], cycle);
    $write("winning costs 0 to 24:");
    for (int cost = 0; cost < 25; cost++) begin
      $write(" %0d", costs_seen[cost]);
    end
    $write("\n");
    if (errors == 0 && checked[0] == 256 * TILES && checked[1] == 64 * TILES && checked[2] == 16 * TILES) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("BENCH FAIL: time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
