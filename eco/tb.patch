--- a/tb/amber_ofu_tb.sv
+++ b/tb/amber_ofu_tb.sv
@@ -171,6 +171,7 @@
   int tiles_started;
   int tiles_accepted;
   int expected_errors;
+  bit error_notes_off;
   int unsigned last_error_edge;
   int unsigned previous_error_edge;
   int unsigned last_first_beat_edge;
@@ -289,7 +290,8 @@
     expected_errors++;
     previous_error_edge = last_error_edge;
     last_error_edge = core_edges;
-    note($sformatf("framing error (%s), %0d so far", kind, expected_errors));
+    if (!error_notes_off)
+      note($sformatf("framing error (%s), %0d so far", kind, expected_errors));
   endfunction
 
   function automatic void accept_tile();
@@ -1130,6 +1132,143 @@
     check_counts("framing");
   endtask
 
+  // ERRORS as read: framing errors since the core's reset, held at 65,535
+  localparam int ERRORS_HELD = 65535;
+
+  function automatic logic [31:0] errors_expected();
+    return (expected_errors > ERRORS_HELD) ? 32'(ERRORS_HELD) : 32'(expected_errors);
+  endfunction
+
+  // A two-beat tile with pix_tlast on its second beat, offered so that the
+  // error falls on a core edge of the given phase, which is returned as
+  // taken. The tile has two beats because a one-beat tile offered after an
+  // idle spell was taken with a clk_ctrl edge in either phase of the offer.
+  task automatic phased_error(input int phase, output int taken_phase);
+    int count_before;
+    count_before = expected_errors;
+    wait_phase(phase);
+    @(negedge clk_core);
+    queue_item({4{source_tiles.next()}}, 1'b1, 1'b0);
+    queue_item({4{source_tiles.next()}}, 1'b0, 1'b1);
+    wait_input_taken(200);
+    if (expected_errors != count_before + 1)
+      fail($sformatf("two-beat tile made %0d framing errors", expected_errors - count_before));
+    taken_phase = (last_error_edge % 2 == 1) ? 0 : 1;
+  endtask
+
+  // Error beats at the loader's full rate up to three short of the held
+  // count, then one error at a time up to and past it, each seen in ERRORS
+  // and in IRQ_STATUS.ERROR, which is cleared between them. Then resets of
+  // each side, which must keep and clear the held count as the
+  // specification states, and a good tile.
+  task automatic test_saturation();
+    int burst_target;
+    int burst_start;
+    int unsigned burst_first_edge;
+    int phase;
+    int taken_phase;
+    bit held_phases[2];
+    int errors_held;
+
+    burst_target = ERRORS_HELD - 3;
+    burst_start = expected_errors;
+    if (burst_start >= burst_target) begin
+      fail($sformatf("%0d framing errors before the saturation phase", burst_start));
+      return;
+    end
+    watchdog_edges = core_edges + 4 * (burst_target - burst_start) + 60000;
+    note($sformatf("saturation phase: %0d framing errors so far, burst up to %0d", burst_start, burst_target));
+
+    // burst, in batches checked while the input is idle
+    error_notes_off = 1'b1;
+    burst_first_edge = 0;
+    while (expected_errors < burst_target) begin
+      int batch;
+      batch = burst_target - expected_errors;
+      if (batch > 16384)
+        batch = 16384;
+      @(negedge clk_core);
+      repeat (batch) queue_error_beat();
+      if (burst_first_edge == 0) begin
+        wait (expected_errors > burst_start);
+        burst_first_edge = last_error_edge;
+      end
+      wait_input_taken(4 * batch + 200);
+      wait_core(12);
+      check_register(ADDR_ERRORS, errors_expected(), "error burst");
+      note($sformatf("error burst: %0d framing errors, the last at edge %0d", expected_errors, last_error_edge));
+    end
+    error_notes_off = 1'b0;
+    if (expected_errors != burst_target)
+      fail($sformatf("error burst ended at %0d framing errors, expected %0d", expected_errors, burst_target));
+    else
+      note($sformatf("error burst: %0d errors in %0d core cycles", burst_target - burst_start,
+                     last_error_edge - burst_first_edge + 1));
+
+    // single errors across the held count, in both phases of clk_ctrl
+    clear_irq_status();
+    check_irq_status(2'b00, 2'b00, "before the errors at saturation");
+    check_irq_line(1'b0, "before the errors at saturation");
+    held_phases[0] = 1'b0;
+    held_phases[1] = 1'b0;
+    phase = 0;
+    while (expected_errors < ERRORS_HELD + 3 || !(held_phases[0] && held_phases[1])) begin
+      string what;
+      if (expected_errors >= ERRORS_HELD + 11) begin
+        fail("errors past saturation not reached in both phases of clk_ctrl");
+        break;
+      end
+      phased_error(phase, taken_phase);
+      what = $sformatf("framing error %0d %s", expected_errors, phase_text(taken_phase));
+      note(what);
+      wait_core(12);
+      check_register(ADDR_ERRORS, errors_expected(), what);
+      check_irq_status(2'b10, 2'b00, what);
+      check_irq_line(1'b1, what);
+      clear_irq_status();
+      check_irq_status(2'b00, 2'b00, $sformatf("ERROR cleared after %s", what));
+      check_irq_line(1'b0, $sformatf("ERROR cleared after %s", what));
+      if (expected_errors >= ERRORS_HELD)
+        held_phases[taken_phase] = 1'b1;
+      phase = 1 - taken_phase;
+    end
+
+    // the loader still takes tiles with the count held
+    queue_random_tile();
+    wait_idle(6000);
+    check_register(ADDR_TILES_DONE, 32'(expected_done), "good tile with ERRORS held");
+    check_register(ADDR_ERRORS, errors_expected(), "good tile with ERRORS held");
+    check_irq_status(2'b01, 2'b00, "good tile with ERRORS held");
+    clear_irq_status();
+
+    // a control reset alone keeps the held count
+    errors_held = expected_errors;
+    apply_reset(1'b0, 1'b1, 0, RESET_MIN_CORE, 1'b0);
+    wait_core(8);
+    check_register(ADDR_ERRORS, 32'(ERRORS_HELD), "held count after a control reset");
+    check_irq_status(2'b00, 2'b00, "no false event after a control reset with ERRORS held");
+    configure(5'd16, 2'b10, 1'b1);
+
+    // a core reset clears the count and the saturation flag
+    apply_reset(1'b1, 1'b0, 1, RESET_MIN_CORE, 1'b0);
+    pix_pause = 1'b0;
+    wait_core(8);
+    if (expected_errors != 0)
+      fail($sformatf("bench count %0d after a core reset", expected_errors));
+    check_register(ADDR_ERRORS, 32'h0, "held count after a core reset");
+    check_irq_status(2'b00, 2'b00, "no false event after a core reset with ERRORS held");
+    phased_error(0, taken_phase);
+    wait_core(12);
+    check_register(ADDR_ERRORS, 32'h1, "first error after a core reset with ERRORS held");
+    check_irq_status(2'b10, 2'b00, "first error after a core reset with ERRORS held");
+    note($sformatf("control and core resets checked after %0d framing errors", errors_held));
+
+    // good tile to end
+    queue_random_tile();
+    wait_idle(6000);
+    check_counts("saturation");
+  endtask
+
   task automatic test_loader();
     int unsigned write_latency;
     int unsigned read_latency;
@@ -1719,6 +1858,7 @@
     tiles_started = 0;
     tiles_accepted = 0;
     expected_errors = 0;
+    error_notes_off = 1'b0;
     last_error_edge = 0;
     previous_error_edge = 0;
     last_first_beat_edge = 0;
@@ -1819,6 +1959,7 @@
     wait (bench_ready);
     if (test_name == "framing") begin
       test_framing();
+      test_saturation();
       finish_test();
     end
   end
