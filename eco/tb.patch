--- a/tb/amber_ofu_tb.sv
+++ b/tb/amber_ofu_tb.sv
@@ -134,10 +134,20 @@
   // Register contents as the bench believes them. enable_belief is -1 while
   // a control reset may or may not have acted.
   int enable_belief;
+  bit halt_belief;
   logic [4:0] limit_belief;
   logic [1:0] mask_belief;
   int mask_zero_edges;
 
+  // Halt on error. halted stands for the loader's halt flag: set by a tile
+  // dropped with HALT_ON_ERROR set, cleared once ENABLE is low. The ERROR
+  // that such a drop sets is tracked until a W1C clears it, because with
+  // HALT_ON_ERROR it keeps ENABLE low.
+  bit halted;
+  int unsigned halt_drop_edge;
+  bit halt_error_pending;
+  int unsigned halt_error_edge;
+
   // reset tracking
   int core_reset_age;
   int core_release_age;
@@ -290,6 +300,14 @@
     expected_errors++;
     previous_error_edge = last_error_edge;
     last_error_edge = core_edges;
+    if (halt_belief) begin
+      halted = 1'b1;
+      halt_drop_edge = core_edges;
+      // ERROR is set at the first clk_ctrl edge from two core edges on
+      if (!halt_error_pending)
+        halt_error_edge = core_edges + ((core_edges % 2 == 1) ? 2 : 3);
+      halt_error_pending = 1'b1;
+    end
     if (!error_notes_off)
       note($sformatf("framing error (%s), %0d so far", kind, expected_errors));
   endfunction
@@ -310,7 +328,10 @@
       return;
     end
     if (beat_count == 0) begin
-      if (enable_belief == 0)
+      if (halted && halt_belief)
+        fail($sformatf("first beat of a tile taken %0d core cycles after a tile dropped with CTRL.HALT_ON_ERROR set",
+                       core_edges - halt_drop_edge));
+      else if (enable_belief == 0)
         fail("first beat of a tile taken while CTRL.ENABLE is clear");
       tile_limit = limit_belief;
       tile_first_edge = core_edges;
@@ -371,6 +392,8 @@
     expected_done = 0;
     expect_tready_low = 1'b0;
     vec_waiting = 1'b0;
+    halted = 1'b0;
+    halt_error_pending = 1'b0;
   endfunction
 
   always @(posedge clk_core) begin : core_monitor
@@ -413,6 +436,12 @@
       tready_previous = pix_tready;
       current_previous = in_current;
 
+      // no pix_tready for a first beat after a drop with HALT_ON_ERROR
+      if (pix_tready && rst_core_n && halted && halt_belief && !discarding && beat_count == 0 &&
+          core_edges > halt_drop_edge)
+        fail($sformatf("pix_tready high %0d core cycles after a tile dropped with CTRL.HALT_ON_ERROR set at edge %0d",
+                       core_edges - halt_drop_edge, halt_drop_edge));
+
       if (pix_taken && !quiet) begin
         track_beat(pix_tdata, pix_tlast);
         last_progress_edge = core_edges;
@@ -451,8 +480,11 @@
         ctrl_reset_acted = 1'b1;
         ctrl_judge = 1'b1;
         enable_belief <= 0;
+        halt_belief <= 1'b0;
         limit_belief <= COST_LIMIT_RESET[4:0];
         mask_belief <= 2'b00;
+        halted <= 1'b0;
+        halt_error_pending <= 1'b0;
       end
     end else begin
       ctrl_reset_age = 0;
@@ -461,6 +493,12 @@
     quiet = ctrl_reset_acted && (ctrl_reset_age >= CTRL_RESET_ACTS ||
                                  (ctrl_reset_age == 0 && ctrl_release_age <= 2));
 
+    // HALT_ON_ERROR and ERROR clear ENABLE, and the loader then drops its flag
+    if (ctrl_reset_age == 0 && halt_belief && halt_error_pending && core_edges > halt_error_edge) begin
+      enable_belief <= 0;
+      halted <= 1'b0;
+    end
+
     if (mask_belief == 2'b00)
       mask_zero_edges++;
     else
@@ -531,10 +569,21 @@
   // and belief updates follow the taking edge in the same way.
 
   function automatic void note_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
+    bit error_set;
     if (!strobe[0])
       return;
+    error_set = halt_error_pending && core_edges > halt_error_edge;
     case (address[7:2])
-      6'h01: enable_belief = int'(data[0]);
+      6'h01: begin
+        // ENABLE written while HALT_ON_ERROR and ERROR are set stays low
+        enable_belief = int'(data[0] && !(halt_belief && error_set));
+        halt_belief = data[1];
+        if (enable_belief == 0)
+          halted = 1'b0;
+      end
+      6'h03:
+        if (data[1] && error_set)
+          halt_error_pending = 1'b0;
       6'h04: mask_belief = data[1:0];
       6'h07: limit_belief = data[4:0];
       default: ;
@@ -1132,6 +1181,205 @@
     check_counts("framing");
   endtask
 
+  // Halt on error. A tile dropped with HALT_ON_ERROR set is followed at once
+  // by two good tiles, which must wait at the port until ERROR is cleared and
+  // ENABLE set again. The drop is a one-beat tile, or with missing_last a
+  // beat 337 without pix_tlast and three discarded beats. The first read,
+  // CTRL or IRQ_STATUS, is offered so that it is taken about offset core
+  // cycles after a one-beat drop, and the other follows it. Each read is
+  // judged against the edges that set ERROR and clear ENABLE, and the sides
+  // of those edges that it saw are returned.
+  task automatic halt_trial(input bit missing_last, input int offset, input bit control_first, input bit shift_phase,
+                            input logic [31:0] release_value, input int unsigned read_latency, output int drop_phase,
+                            output int error_side, output int enable_side);
+    beat_t beats[TILE_BEATS];
+    logic [31:0] data[2];
+    int unsigned taken[2];
+    int unsigned drop_edge;
+    int unsigned error_edge;
+    int unsigned target;
+    int unsigned release_edge;
+    int unsigned beats_before;
+    int unsigned beats_held;
+    int errors_before;
+    int started;
+    int accepted;
+    int waited;
+
+    drop_phase = -1;
+    error_side = -1;
+    enable_side = -1;
+    wait_idle(8000);
+
+    // The idle loader takes a one-beat tile in one phase of clk_ctrl only. A
+    // two-beat error tile with HALT_ON_ERROR clear moves it to the other.
+    if (shift_phase) begin
+      write_register(ADDR_CTRL, 32'h1);
+      make_beats(TEXTURE_NOISE, 0, 0, 0, beats);
+      queue_beats(beats, 2, 1);
+      wait_input_taken(200);
+      wait_core(12);
+    end
+    clear_irq_status();
+    check_irq_status(2'b00, 2'b00, "before the halt");
+    write_register(ADDR_CTRL, 32'h3);
+    check_register(ADDR_CTRL, 32'h3, "HALT_ON_ERROR and ENABLE set");
+
+    // error tile and good tiles, with the first read around the drop
+    errors_before = expected_errors;
+    started = tiles_started;
+    accepted = tiles_accepted;
+    beats_before = pix_beats_taken;
+    beats_held = missing_last ? TILE_BEATS + 3 : 1;
+    make_beats(TEXTURE_NOISE, 0, 0, 0, beats);
+    @(posedge clk_ctrl);
+    target = core_edges + 24;
+    fork
+      begin
+        if (missing_last)
+          wait (expected_errors > errors_before);
+        else
+          wait_until_edge(target - read_latency);
+        axi_read(control_first ? ADDR_CTRL : ADDR_IRQ_STATUS, data[0], taken[0]);
+      end
+      begin
+        if (!missing_last)
+          wait_until_edge(target - offset - 2);
+        @(negedge clk_core);
+        if (missing_last)
+          queue_beats(beats, TILE_BEATS + 3, TILE_BEATS + 2);
+        else
+          queue_error_beat();
+        queue_random_tile();
+        queue_random_tile();
+        waited = 0;
+        while (expected_errors == errors_before && waited < 2000) begin
+          @(posedge clk_core);
+          waited++;
+        end
+        if (!halted)
+          fail("halt: HALT_ON_ERROR not believed set at the drop");
+      end
+    join
+    if (expected_errors != errors_before + 1) begin
+      fail($sformatf("halt: %0d framing errors from the error tile, expected 1", expected_errors - errors_before));
+      return;
+    end
+    axi_read(control_first ? ADDR_IRQ_STATUS : ADDR_CTRL, data[1], taken[1]);
+    drop_edge = last_error_edge;
+    drop_phase = (drop_edge % 2 == 1) ? 0 : 1;
+    error_edge = drop_edge + ((drop_edge % 2 == 1) ? 2 : 3);
+
+    // ERROR reads set after the edge that sets it, and ENABLE reads low
+    // after the next clk_ctrl edge
+    for (int r = 0; r < 2; r++) begin
+      logic [31:0] expected;
+      string what;
+      int delta;
+      delta = int'(taken[r]) - int'(drop_edge);
+      if ((r == 0) == control_first) begin
+        expected = (taken[r] > error_edge + 2) ? 32'h2 : 32'h3;
+        enable_side = expected[0] ? 0 : 1;
+        what = "CTRL";
+      end else begin
+        expected = (taken[r] > error_edge) ? 32'h2 : 32'h0;
+        error_side = expected[1];
+        what = "IRQ_STATUS";
+      end
+      note($sformatf("halt: drop at edge %0d %s, %s read %0d core cycles after it returned %h", drop_edge,
+                     phase_text(drop_phase), what, delta, data[r]));
+      if (data[r] !== expected)
+        fail($sformatf("halt: %s read %0d core cycles after the drop returned %h, expected %h", what, delta, data[r],
+                       expected));
+    end
+
+    // the good tiles wait while ERROR is set
+    wait_core(40);
+    if (pix_beats_taken != beats_before + beats_held || tiles_started != started + 1)
+      fail($sformatf("halt: %0d beats and %0d tiles taken from the drop on, expected %0d and 1",
+                     pix_beats_taken - beats_before, tiles_started - started, beats_held));
+    if (!pix_tvalid)
+      fail("halt: no beat waiting at the port");
+    check_register(ADDR_CTRL, 32'h2, "halted after a drop");
+    check_irq_status(2'b10, 2'b00, "halted after a drop");
+    check_counts("halted after a drop");
+
+    // W1C of ERROR leaves ENABLE low
+    write_register(ADDR_IRQ_STATUS, 32'h2);
+    wait_core(20);
+    check_irq_status(2'b00, 2'b00, "ERROR cleared while halted");
+    check_register(ADDR_CTRL, 32'h2, "ERROR cleared while halted");
+    if (pix_beats_taken != beats_before + beats_held)
+      fail("halt: a beat was taken after ERROR was cleared, with ENABLE low");
+
+    // ENABLE again: the waiting tile loads
+    @(posedge clk_ctrl);
+    axi_write(ADDR_CTRL, release_value, 4'hF, release_edge);
+    waited = 0;
+    while (tiles_started == started + 1 && waited < 200) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (tiles_started == started + 1)
+      fail("halt: the waiting tile was not taken within 200 core cycles of setting ENABLE");
+    else if (last_first_beat_edge < release_edge + 2)
+      fail($sformatf("halt: first beat of the waiting tile taken at edge %0d, %0d core cycles from the ENABLE write",
+                     last_first_beat_edge, int'(last_first_beat_edge) - int'(release_edge)));
+    else
+      note($sformatf("halt: ENABLE written at edge %0d, waiting tile's first beat taken %0d core cycles later",
+                     release_edge, last_first_beat_edge - release_edge));
+    wait_idle(12000);
+    if (tiles_accepted != accepted + 2)
+      fail($sformatf("halt: %0d tiles accepted after the drop, expected 2", tiles_accepted - accepted));
+    check_counts("tiles after the halt");
+    check_irq_status(2'b01, 2'b00, "tiles after the halt");
+    check_register(ADDR_CTRL, release_value, "after the halt");
+  endtask
+
+  // One-beat drops in both phases of clk_ctrl, with both read orders at two
+  // offsets each, then a missing pix_tlast. The offsets put the first read
+  // just before and just after the edge that it checks, and both sides must
+  // be seen in both phases. The last trial clears HALT_ON_ERROR, so the rest
+  // of the run keeps release 2.0's behaviour.
+  task automatic test_halt();
+    bit error_seen[2][2];
+    bit enable_seen[2][2];
+    int unsigned write_latency;
+    int unsigned read_latency;
+    int drop_phase;
+    int error_side;
+    int enable_side;
+    watchdog_edges = core_edges + 60000;
+    pix_gap_percent = 0;
+    note("halt phase: CTRL.HALT_ON_ERROR set");
+    measure_latencies(write_latency, read_latency);
+    foreach (error_seen[p, s]) begin
+      error_seen[p][s] = 1'b0;
+      enable_seen[p][s] = 1'b0;
+    end
+    for (int shift = 0; shift < 2; shift++)
+      for (int order = 0; order < 2; order++)
+        for (int step = 0; step < 2; step++) begin
+          halt_trial(1'b0, 2 + shift + 2 * order + 2 * step, order == 1, shift == 1, 32'h3, read_latency, drop_phase,
+                     error_side, enable_side);
+          if (drop_phase >= 0) begin
+            if (error_side >= 0)
+              error_seen[drop_phase][error_side] = 1'b1;
+            if (enable_side >= 0)
+              enable_seen[drop_phase][enable_side] = 1'b1;
+          end
+        end
+    halt_trial(1'b1, 0, 1'b1, 1'b0, 32'h1, read_latency, drop_phase, error_side, enable_side);
+    for (int phase = 0; phase < 2; phase++) begin
+      if (!error_seen[phase][0] || !error_seen[phase][1])
+        fail($sformatf("halt: IRQ_STATUS not read on both sides of the edge that sets ERROR, drop %s",
+                       phase_text(phase)));
+      if (!enable_seen[phase][0] || !enable_seen[phase][1])
+        fail($sformatf("halt: CTRL not read on both sides of the edge that clears ENABLE, drop %s", phase_text(phase)));
+    end
+    check_counts("halt");
+  endtask
+
   // ERRORS as read: framing errors since the core's reset, held at 65,535
   localparam int ERRORS_HELD = 65535;
 
@@ -1375,9 +1623,13 @@
 
     // field widths, read-only registers and address bits 1:0
     write_register(ADDR_CTRL, 32'hFFFF_FFFE);
-    check_register(ADDR_CTRL, 32'h0, "CTRL bit 0 only");
+    check_register(ADDR_CTRL, 32'h2, "CTRL bits 1:0 only");
     write_register(ADDR_CTRL | 8'h3, 32'hFFFF_FFFF);
-    check_register(ADDR_CTRL | 8'h2, 32'h1, "CTRL through address bits 1:0");
+    check_register(ADDR_CTRL | 8'h2, 32'h3, "CTRL through address bits 1:0");
+    // Clear HALT_ON_ERROR at once: with it set, the framing error below would
+    // leave ENABLE low after the W1C of ERROR and stall the tile after it.
+    write_register(ADDR_CTRL, 32'h1);
+    check_register(ADDR_CTRL, 32'h1, "HALT_ON_ERROR cleared");
     write_register(ADDR_IRQ_MASK, 32'hFFFF_FFFF);
     check_register(ADDR_IRQ_MASK, 32'h3, "IRQ_MASK width");
     write_register(ADDR_COST_LIMIT, 32'hFFFF_FFE0);
@@ -1836,6 +2088,11 @@
     watchdog_edges = 0;
     last_progress_edge = 0;
     enable_belief = 0;
+    halt_belief = 1'b0;
+    halted = 1'b0;
+    halt_drop_edge = 0;
+    halt_error_pending = 1'b0;
+    halt_error_edge = 0;
     limit_belief = COST_LIMIT_RESET[4:0];
     mask_belief = 2'b00;
     mask_zero_edges = 0;
@@ -1959,6 +2216,7 @@
     wait (bench_ready);
     if (test_name == "framing") begin
       test_framing();
+      test_halt();
       test_saturation();
       finish_test();
     end
