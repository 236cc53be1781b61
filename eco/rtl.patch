--- a/rtl/amber_ofu.sv
+++ b/rtl/amber_ofu.sv
@@ -69,6 +69,7 @@
   logic [4:0]  cost_limit;
   logic [15:0] tiles_done;
   logic [15:0] error_count;
+  logic        error_saturated;
   logic        busy;
   logic [1:0]  slots_used;
 
@@ -96,6 +97,7 @@
     .core_reset  (rst_core),
     .tiles_done  (tiles_done),
     .errors      (error_count),
+    .errors_saturated (error_saturated),
     .busy        (busy),
     .slots       (slots_used),
     .ctrl_enable (ctrl_enable),
@@ -160,6 +162,7 @@
     .cost_limit        (cost_limit),
     .slot_cost_limit   (slot_cost_limit),
     .error_count       (error_count),
+    .error_saturated   (error_saturated),
     .slot_free         (slot_free),
     .tile_start        (tile_start),
     .tile_drop         (tile_drop),
--- a/rtl/ofu_csr.sv
+++ b/rtl/ofu_csr.sv
@@ -1,9 +1,10 @@
 // AXI4-Lite register block on clk_ctrl. The counts and status levels of the
 // core are read across as they stand, and we keep a copy of each count that
-// raises its interrupt status bit when the count moves. Every AXI4-Lite input
-// is registered before use except the two response ready inputs, which clear
-// their valid registers directly because a registered ready would repeat a
-// response.
+// raises its interrupt status bit when the count moves. The error count runs
+// on past 65,535, so every error still moves it, and ERRORS reads 65,535 once
+// the loader's saturation flag is set. Every AXI4-Lite input is registered
+// before use except the two response ready inputs, which clear their valid
+// registers directly because a registered ready would repeat a response.
 
 module ofu_csr (
   input  logic        clk,
@@ -32,6 +33,7 @@
   input  logic        core_reset,
   input  logic [15:0] tiles_done,
   input  logic [15:0] errors,
+  input  logic        errors_saturated,
   input  logic        busy,
   input  logic [1:0]  slots,
 
@@ -168,7 +170,7 @@
       ADDR_IRQ_STATUS: read_value[1:0] = irq_status;
       ADDR_IRQ_MASK:   read_value[1:0] = irq_mask;
       ADDR_TILES_DONE: read_value[15:0] = tiles_done;
-      ADDR_ERRORS:     read_value[15:0] = errors;
+      ADDR_ERRORS:     read_value[15:0] = errors | {16{errors_saturated}};
       ADDR_COST_LIMIT: read_value[4:0] = cost_limit;
       default:         read_value = '0;
     endcase
--- a/rtl/ofu_loader.sv
+++ b/rtl/ofu_loader.sv
@@ -21,6 +21,7 @@
   input  logic [4:0]   cost_limit,
   output logic [9:0]   slot_cost_limit,
   output logic [15:0]  error_count,
+  output logic         error_saturated,
 
   // tile slots
   input  logic [1:0]   slot_free,
@@ -181,6 +182,7 @@
       finishing       <= 1'b0;
       finish_slot     <= 1'b0;
       error_count     <= '0;
+      error_saturated <= 1'b0;
     end else begin
       tile_active     <= tile_active_next;
       discard         <= discard_next;
@@ -194,8 +196,14 @@
       if (tile_end) begin
         finish_slot <= load_slot;
       end
+      // The count runs on and wraps, so that the control side still sees
+      // every error as a change; the flag holds once the count has wrapped,
+      // and ERRORS then reads 65,535.
       if (tile_drop) begin
         error_count <= error_count + 16'd1;
+        if (error_count == 16'hFFFF) begin
+          error_saturated <= 1'b1;
+        end
       end
     end
   end
