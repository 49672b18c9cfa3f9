--- a/rtl/swa_cfg_port.sv
+++ b/rtl/swa_cfg_port.sv
@@ -1,9 +1,15 @@
 // Register-port front end on clk_cfg and its crossing into clk_core. A request
 // is captured on clk_cfg and raised as a level, which the core sees through a
 // synchronizer and serves once, answering with an acknowledge level and the
-// read data. The acknowledge comes back through a synchronizer, and cfg_ack
-// follows it. Both levels are port state, so a reset of one clock alone
-// neither loses nor repeats an access.
+// read data. The acknowledge comes back through a synchronizer. cfg_ack rises,
+// and cfg_rdata is loaded, only for the captured request, while its cfg_req is
+// still high, and cfg_ack then follows the acknowledge level. Both levels are
+// port state, so a reset of one clock alone neither loses nor repeats an
+// access. A clk_cfg reset drops cfg_ack and clears cfg_rdata; a request still
+// high after it is acknowledged without being executed again, and a captured
+// request whose cfg_req fell before its acknowledge (which only happens around
+// a clk_cfg reset) is never acknowledged. No new request is captured during a
+// clk_cfg reset or before the last one's acknowledge level has fallen.
 module swa_cfg_port (
   // clk_cfg side
   input  logic        clk_cfg,
@@ -33,6 +39,8 @@
   logic        ack_seen;
   logic [31:0] ack_data;
   logic        capture;
+  logic        dropped;
+  logic        ack_rise;
   logic        unused_byte_offset;
 
   assign unused_byte_offset = ^cfg_addr[1:0];
@@ -40,13 +48,22 @@
   // request, clk_cfg
   assign capture = cfg_req && !request_level && !ack_seen && !cfg_rst;
 
+  // dropped: the captured request's cfg_req fell before its acknowledge level
+  // was seen. The request level then stays high until that level is seen, so
+  // that the core's answer is taken and not given to the next request.
   always_ff @(posedge clk_cfg) begin
-    if (cfg_rst_por)
+    if (cfg_rst_por) begin
       request_level <= 1'b0;
-    else if (capture)
+      dropped <= 1'b0;
+    end else if (capture) begin
       request_level <= 1'b1;
-    else if (ack_seen && !cfg_req)
+      dropped <= 1'b0;
+    end else if (ack_seen && (!cfg_req || dropped)) begin
       request_level <= 1'b0;
+      dropped <= 1'b0;
+    end else if (request_level && !cfg_req) begin
+      dropped <= 1'b1;
+    end
   end
 
   // Address, write and data cross as held values. They change only while
@@ -86,15 +103,17 @@
     .q   (ack_seen)
   );
 
-  // cfg_ack rises only while the request is still high, so a request that
-  // was dropped during a clk_cfg reset completes without an acknowledge.
+  // cfg_ack rises only for the captured request that is owed an answer and
+  // still high, and cfg_rdata changes only as cfg_ack rises.
+  assign ack_rise = ack_seen && request_level && !dropped && cfg_req && !cfg_ack;
+
   always_ff @(posedge clk_cfg) begin
     if (cfg_rst) begin
       cfg_ack <= 1'b0;
       cfg_rdata <= '0;
     end else begin
-      cfg_ack <= ack_seen && (cfg_req || cfg_ack);
-      if (ack_seen && !cfg_ack)
+      cfg_ack <= ack_rise || (ack_seen && cfg_ack);
+      if (ack_rise)
         cfg_rdata <= ack_data;
     end
   end
