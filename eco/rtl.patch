diff -u -r a/rtl/amber_ofu.sv b/rtl/amber_ofu.sv
--- a/rtl/amber_ofu.sv
+++ b/rtl/amber_ofu.sv
@@ -66,6 +66,7 @@
   // Registers, clk_ctrl
 
   logic        ctrl_enable;
+  logic        ctrl_halt_on_error;
   logic [4:0]  cost_limit;
   logic [15:0] tiles_done;
   logic [15:0] error_count;
@@ -101,6 +102,7 @@
     .busy        (busy),
     .slots       (slots_used),
     .ctrl_enable (ctrl_enable),
+    .ctrl_halt_on_error (ctrl_halt_on_error),
     .cost_limit  (cost_limit)
   );
 
@@ -159,6 +161,7 @@
     .pix_tlast         (pix_tlast),
     .pix_tready        (pix_tready),
     .ctrl_enable       (ctrl_enable),
+    .ctrl_halt_on_error (ctrl_halt_on_error),
     .cost_limit        (cost_limit),
     .slot_cost_limit   (slot_cost_limit),
     .error_count       (error_count),
diff -u -r a/rtl/ofu_csr.sv b/rtl/ofu_csr.sv
--- a/rtl/ofu_csr.sv
+++ b/rtl/ofu_csr.sv
@@ -5,6 +5,8 @@
 // the loader's saturation flag is set. Every AXI4-Lite input is registered
 // before use except the two response ready inputs, which clear their valid
 // registers directly because a registered ready would repeat a response.
+// Release 2.1: CTRL.HALT_ON_ERROR (bit 1). While it and IRQ_STATUS.ERROR are
+// both set, ENABLE is cleared at every edge and a write of one is overridden.
 
 module ofu_csr (
   input  logic        clk,
@@ -39,6 +41,7 @@
 
   // configuration, read by the core as levels
   output logic        ctrl_enable,
+  output logic        ctrl_halt_on_error,
   output logic [4:0]  cost_limit
 );
 
@@ -116,6 +119,7 @@
   logic [1:0]  event_set;
   logic [1:0]  status_clear;
   logic        any_reset;
+  logic        enable_next;
 
   assign write_low_byte = write_taken && write_strobe;
   assign any_reset = rst || core_reset;
@@ -136,16 +140,27 @@
     error_copy <= errors;
   end
 
+  // ENABLE as written, then held low while the halt and the error are both set
+  always_comb begin
+    enable_next = ctrl_enable;
+    if (write_low_byte && (write_address[7:2] == ADDR_CTRL)) begin
+      enable_next = write_data[0];
+    end
+    enable_next = enable_next && !(ctrl_halt_on_error && irq_status[1]);
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       ctrl_enable <= 1'b0;
+      ctrl_halt_on_error <= 1'b0;
       cost_limit  <= 5'd24;
       irq_mask    <= 2'b00;
       irq_status  <= 2'b00;
       csr_irq     <= 1'b0;
     end else begin
+      ctrl_enable <= enable_next;
       if (write_low_byte && (write_address[7:2] == ADDR_CTRL)) begin
-        ctrl_enable <= write_data[0];
+        ctrl_halt_on_error <= write_data[1];
       end
       if (write_low_byte && (write_address[7:2] == ADDR_IRQ_MASK)) begin
         irq_mask <= write_data[1:0];
@@ -165,7 +180,7 @@
     read_value = '0;
     case (read_address[7:2])
       ADDR_ID:         read_value = ID_VALUE;
-      ADDR_CTRL:       read_value[0] = ctrl_enable;
+      ADDR_CTRL:       read_value[1:0] = {ctrl_halt_on_error, ctrl_enable};
       ADDR_STATUS:     read_value[2:0] = {slots, busy};
       ADDR_IRQ_STATUS: read_value[1:0] = irq_status;
       ADDR_IRQ_MASK:   read_value[1:0] = irq_mask;
diff -u -r a/rtl/ofu_loader.sv b/rtl/ofu_loader.sv
--- a/rtl/ofu_loader.sv
+++ b/rtl/ofu_loader.sv
@@ -4,6 +4,8 @@
 // the coarse levels from the same words, and its finished words are written
 // here too. pix_tready is raised at most every other cycle and only when the
 // next beat is sure to find room, so a beat is never held back once taken.
+// Release 2.1: with CTRL.HALT_ON_ERROR set, no first beat is taken after a
+// dropped tile until the loader has seen ENABLE low.
 
 module ofu_loader (
   input  logic         clk,
@@ -18,6 +20,7 @@
 
   // configuration
   input  logic         ctrl_enable,
+  input  logic         ctrl_halt_on_error,
   input  logic [4:0]   cost_limit,
   output logic [9:0]   slot_cost_limit,
   output logic [15:0]  error_count,
@@ -411,6 +414,21 @@
   logic       room_same;
   logic       room_after;
   logic       room_first;
+  logic       halt_flag;
+  logic       halt_first;
+
+  // Halt after a dropped tile: set by a drop while HALT_ON_ERROR is set, and
+  // cleared once ENABLE is seen low. First beats wait while the halt is set
+  // and either the drop is in this cycle or the flag holds it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      halt_flag <= 1'b0;
+    end else begin
+      halt_flag <= (ctrl_halt_on_error && tile_drop) || (halt_flag && ctrl_enable);
+    end
+  end
+
+  assign halt_first = ctrl_halt_on_error && (tile_drop || halt_flag);
 
   function automatic logic reference_room(input logic [7:0] position, input logic [1:0] pairs,
                                           input logic level1_busy, input logic level2_busy,
@@ -442,7 +460,7 @@
     room_after = (in_reference || (reference_count == 8'd255))
                  ? reference_room(reference_count + 8'd1, pair_count_next, ref_level1_valid, ref_level2_valid, finishing_next)
                  : current_room;
-    room_first = ctrl_enable && slot_free[load_slot_next] && current_room;
+    room_first = ctrl_enable && !halt_first && slot_free[load_slot_next] && current_room;
     if (discard_next) begin
       room = 1'b1;
     end else if (!tile_active_next) begin
