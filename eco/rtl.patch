Release 1.1 RTL: a BIST fail flag per macro in each engine, read at slice offset 0x061 and ingress offset 0x105.

diff -ru a/rtl/bsar_bist_engine.sv b/rtl/bsar_bist_engine.sv
--- a/rtl/bsar_bist_engine.sv
+++ b/rtl/bsar_bist_engine.sv
@@ -5,7 +5,8 @@
 // macros at once. A read word reaches the wrappers' read-data registers two cycles
 // after the operation leaves here. We reduce each word to one mismatch bit in a
 // register first and OR the bits into fail a cycle later, so the compare stays short
-// with eight 64-bit macros. A run takes 10 * 2^ADDR_W + 4 cycles from start to done.
+// with eight 64-bit macros. Each macro's mismatch bit also sets a fail flag of its own, which
+// names the failing macro. A run takes 10 * 2^ADDR_W + 4 cycles from start to done.
 module bsar_bist_engine
   import bsar_pkg::*;
 #(
@@ -26,7 +27,8 @@
   input  logic [MACROS*DATA_W-1:0] rdata,
   output logic                     busy,
   output logic                     done,
-  output logic                     fail
+  output logic                     fail,
+  output logic [MACROS-1:0]        fail_macro
 );
 
   localparam logic [ADDR_W-1:0] LAST_ADDR = '1;
@@ -61,6 +63,7 @@
   logic              read_2_q;
   logic              expect_2_q;
   logic [MACROS-1:0] mismatch_q;
+  logic [MACROS-1:0] fail_macro_q;
 
   // Operation of the current element
   assign two_ops = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
@@ -173,8 +176,18 @@
     end
   end
 
+  // Fail flag of each macro, set and cleared with fail
+  always_ff @(posedge clk) begin
+    if (!rst_n || start) begin
+      fail_macro_q <= '0;
+    end else begin
+      fail_macro_q <= fail_macro_q | mismatch_q;
+    end
+  end
+
   assign busy = busy_q;
   assign done = done_q;
   assign fail = fail_q;
+  assign fail_macro = fail_macro_q;
 
 endmodule
diff -ru a/rtl/bsar_ingress.sv b/rtl/bsar_ingress.sv
--- a/rtl/bsar_ingress.sv
+++ b/rtl/bsar_ingress.sv
@@ -248,6 +248,8 @@
   );
 
   // Registers
+  logic [EB_MACROS:0] bist_fail_macro;
+
   bsar_ingress_regs u_regs (
     .clk           (core_clk),
     .rst_n         (rst_n),
@@ -264,7 +266,8 @@
     .drop_init     (drop_init),
     .forwarded     (forwarded),
     .sweep_busy    (sweep_busy),
-    .occupancy     (occupancy)
+    .occupancy     (occupancy),
+    .bist_fail     (bist_fail_macro)
   );
 
   // BIST
@@ -284,7 +287,8 @@
     .map_wdata  (map_bist_wdata),
     .map_rdata  (map_entry),
     .done       (bist_done),
-    .fail       (bist_fail)
+    .fail       (bist_fail),
+    .fail_macro (bist_fail_macro)
   );
 
   always_ff @(posedge core_clk) begin
diff -ru a/rtl/bsar_ingress_bist.sv b/rtl/bsar_ingress_bist.sv
--- a/rtl/bsar_ingress_bist.sv
+++ b/rtl/bsar_ingress_bist.sv
@@ -18,7 +18,8 @@
   input  logic [31:0]          map_rdata,
 
   output logic                 done,
-  output logic                 fail
+  output logic                 fail,
+  output logic [EB_MACROS:0]   fail_macro
 );
 
   logic bank_done;
@@ -53,7 +54,8 @@
     .rdata      (bank_rdata),
     .busy       (bank_busy),
     .done       (bank_done),
-    .fail       (bank_fail)
+    .fail       (bank_fail),
+    .fail_macro (fail_macro[EB_MACROS-1:0])
   );
 
   bsar_bist_engine #(
@@ -74,7 +76,8 @@
     .rdata      (map_rdata),
     .busy       (map_busy),
     .done       (map_done),
-    .fail       (map_fail)
+    .fail       (map_fail),
+    .fail_macro (fail_macro[EB_MACROS])
   );
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/bsar_ingress_regs.sv b/rtl/bsar_ingress_regs.sv
--- a/rtl/bsar_ingress_regs.sv
+++ b/rtl/bsar_ingress_regs.sv
@@ -1,4 +1,5 @@
-// Ingress registers on the register chain: drop and forward counters, status, map window
+// Ingress registers on the register chain: drop and forward counters, status, BIST fail by macro,
+// map window
 module bsar_ingress_regs import bsar_pkg::*; (
   input  logic               clk,
   input  logic               rst_n,
@@ -18,12 +19,14 @@
   input  logic               drop_init,
   input  logic               forwarded,
   input  logic               sweep_busy,
-  input  logic [EB_ADDR_W:0] occupancy
+  input  logic [EB_ADDR_W:0] occupancy,
+  input  logic [EB_MACROS:0] bist_fail
 );
 
   localparam int COUNTERS = 4;
   localparam logic [11:0] COUNTER_BASE = 12'h100;
   localparam logic [11:0] STATUS = 12'h104;
+  localparam logic [11:0] BIST_MACRO_FAIL = 12'h105;
 
   // Decode
   logic local_access;
@@ -61,6 +64,8 @@
       ack_rdata = map_entry;
     else if (req_offset == STATUS)
       ack_rdata[EB_ADDR_W+1:0] = {occupancy, sweep_busy};
+    else if (req_offset == BIST_MACRO_FAIL)
+      ack_rdata[EB_MACROS:0] = bist_fail;
     else
       for (int i = 0; i < COUNTERS; i++) begin
         if (req_offset == COUNTER_BASE + 12'(i))
diff -ru a/rtl/bsar_slice.sv b/rtl/bsar_slice.sv
--- a/rtl/bsar_slice.sv
+++ b/rtl/bsar_slice.sv
@@ -124,6 +124,7 @@
   logic [1:0]                     event_error;
   logic [1:0]                     event_blocks;
   logic                           bist_busy;
+  logic [BANKS-1:0]               bist_fail_bank;
 
   bsar_cfg_node u_cfg_node (
     .clk           (clk),
@@ -161,6 +162,7 @@
     .bist_busy         (bist_busy),
     .bist_done         (bist_done),
     .bist_fail         (bist_fail),
+    .bist_fail_bank    (bist_fail_bank),
     .base_work         (base_work),
     .size_work         (size_work),
     .end_work          (end_work)
@@ -320,7 +322,8 @@
     .rdata      (bank_rdata),
     .busy       (bist_busy),
     .done       (bist_done),
-    .fail       (bist_fail)
+    .fail       (bist_fail),
+    .fail_macro (bist_fail_bank)
   );
 
   // Refill and prefetch
diff -ru a/rtl/bsar_slice_regs.sv b/rtl/bsar_slice_regs.sv
--- a/rtl/bsar_slice_regs.sv
+++ b/rtl/bsar_slice_regs.sv
@@ -26,6 +26,7 @@
   input  logic                                bist_busy,
   input  logic                                bist_done,
   input  logic                                bist_fail,
+  input  logic [BANKS-1:0]                    bist_fail_bank,
 
   output logic [CLIENTS-1:0][SLOT_W-1:0]      base_work,
   output logic [CLIENTS-1:0][SLOT_W:0]        size_work,
@@ -155,6 +156,9 @@
         if (index == 5'd0) begin
           ack_rdata = CFG_W'({bist_fail, bist_done, bist_busy, bist_idle});
         end
+        if (index == 5'd1) begin
+          ack_rdata = CFG_W'(bist_fail_bank);
+        end
       end
       default: begin
         ack_rdata = '0;
