diff --git a/rtl/hxe.sv b/rtl/hxe.sv
index 8c4bb06..d847fee 100644
--- a/rtl/hxe.sv
+++ b/rtl/hxe.sv
@@ -88,6 +88,7 @@ module hxe #(
   logic        cnt_miss;
   logic [2:0]  load_beat;
   logic [7:0]  load_addr;
+  logic        load_complete;
 
   // TRANSMIT PATH
   logic         lf_req_valid;
@@ -233,7 +234,8 @@ module hxe #(
     .ldw_addr       (ldw_addr),
     .ldw_data       (ldw_data),
     .load_beat      (load_beat),
-    .load_addr      (load_addr)
+    .load_addr      (load_addr),
+    .load_complete  (load_complete)
   );
 
   // PRE-MULTIPLY AND FRAMING
@@ -383,7 +385,8 @@ module hxe #(
     .cnt_face_error (cnt_face_error),
     .cnt_miss       (cnt_miss),
     .load_beat      (load_beat),
-    .load_addr      (load_addr)
+    .load_addr      (load_addr),
+    .load_complete  (load_complete)
   );
 
 endmodule
diff --git a/rtl/hxe_apb_regs.sv b/rtl/hxe_apb_regs.sv
index 1687828..0ecca07 100644
--- a/rtl/hxe_apb_regs.sv
+++ b/rtl/hxe_apb_regs.sv
@@ -30,7 +30,8 @@ module hxe_apb_regs (
   input  logic        cnt_face_error,
   input  logic        cnt_miss,
   input  logic [2:0]  load_beat,
-  input  logic [7:0]  load_addr
+  input  logic [7:0]  load_addr,
+  input  logic        load_complete
 );
 
   // The core side's handshake reset is held for this many core cycles after the core reset ends, so that
@@ -607,6 +608,7 @@ module hxe_apb_regs (
         core_read_value[0]     = cfg_configured;
         core_read_value[1]     = parity_hold;
         core_read_value[2]     = sweep_parity;
+        core_read_value[3]     = load_complete;
         core_read_value[10:8]  = load_beat;
         core_read_value[23:16] = load_addr;
       end
diff --git a/rtl/hxe_link_load.sv b/rtl/hxe_link_load.sv
index a465381..5d05f0f 100644
--- a/rtl/hxe_link_load.sv
+++ b/rtl/hxe_link_load.sv
@@ -19,7 +19,8 @@ module hxe_link_load (
   output logic [287:0] ldw_data,
 
   output logic [2:0]   load_beat,
-  output logic [7:0]   load_addr
+  output logic [7:0]   load_addr,
+  output logic         load_complete
 );
 
   logic accept;
@@ -58,6 +59,19 @@ module hxe_link_load (
 
   assign ldw_addr = load_addr;
 
+  // LOAD COMPLETE
+  // Set by the link store's write of address 255, not by a word waiting for it. A restart in the same
+  // cycle wins, because it begins a new load.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      load_complete <= 1'b0;
+    end else if (load_restart) begin
+      load_complete <= 1'b0;
+    end else if (written && load_addr == 8'd255) begin
+      load_complete <= 1'b1;
+    end
+  end
+
   // ASSEMBLY REGISTER
   // Beat b fills link bits [64b+63:64b]; only the low half of beat 4 is kept, as entry 8.
   generate
