--- a/rtl/swa_regs.sv
+++ b/rtl/swa_regs.sv
@@ -1,4 +1,4 @@
-// Register file, tile status and the interrupt
+// Register file, tile status, the interrupt and the clear at start
 module swa_regs #(
   parameter int LANES = 32
 ) (
@@ -56,13 +56,13 @@
   localparam logic [9:0] ADDR_DROPPED    = 10'h00E;
   localparam logic [9:0] ADDR_IRQ_EN     = 10'h00F;
 
-  localparam logic [31:0] ID_VALUE = {16'h5753, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5753, 8'h03, 8'(LANES)};
 
   logic        busy;
   logic        done;
   logic        drop_seen;
   logic        write_error;
-  logic [2:0]  irq_en;
+  logic [3:0]  irq_en;
   logic        irq;
   logic [26:0] q_base_field;
   logic [26:0] k_base_field;
@@ -177,12 +177,17 @@
   logic       done_next;
   logic       drop_next;
   logic       write_error_next;
-  logic [2:0] irq_en_next;
+  logic [3:0] irq_en_next;
+  logic       start_clear;
 
+  // With START_CLR (IRQ_EN bit 3) set, a START that opens a tile also clears
+  // DROP and WERR, in the cycle in which it clears DONE; a set of either bit
+  // in that cycle wins over the clear.
+  assign start_clear = start_now && irq_en[3];
   assign done_next = tile_done || (done && !start_now && !(status_write && reg_wdata[1]));
-  assign drop_next = drop || (drop_seen && !(status_write && reg_wdata[2]));
-  assign write_error_next = (busy && (config_write || start_request)) || (write_error && !(status_write && reg_wdata[3]));
-  assign irq_en_next = irq_en_write ? reg_wdata[2:0] : irq_en;
+  assign drop_next = drop || (drop_seen && !(status_write && reg_wdata[2]) && !start_clear);
+  assign write_error_next = (busy && (config_write || start_request)) || (write_error && !(status_write && reg_wdata[3]) && !start_clear);
+  assign irq_en_next = irq_en_write ? reg_wdata[3:0] : irq_en;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -191,7 +196,7 @@
       done <= 1'b0;
       drop_seen <= 1'b0;
       write_error <= 1'b0;
-      irq_en <= 3'b001;
+      irq_en <= 4'b0001;
       irq <= 1'b0;
     end else begin
       start <= start_now;
@@ -202,7 +207,7 @@
       irq_en <= irq_en_next;
       // The interrupt follows the status bits and enables of the same cycle,
       // from their next values, and stays a flip-flop output.
-      irq <= |({write_error_next, drop_next, done_next} & irq_en_next);
+      irq <= |({write_error_next, drop_next, done_next} & irq_en_next[2:0]);
     end
   end
 
@@ -225,7 +230,7 @@
       ADDR_REQUANT:    reg_rdata = {11'd0, rq_shift, rq_mult};
       ADDR_VOXELS:     reg_rdata = {20'd0, kept_count};
       ADDR_DROPPED:    reg_rdata = {20'd0, drop_count};
-      ADDR_IRQ_EN:     reg_rdata = {29'd0, irq_en};
+      ADDR_IRQ_EN:     reg_rdata = {28'd0, irq_en};
       default:         reg_rdata = '0;
     endcase
   end
