--- a/rtl/swa_regs.sv
+++ b/rtl/swa_regs.sv
@@ -1,4 +1,4 @@
-// Register file, tile status and done
+// Register file, tile status and the interrupt
 module swa_regs #(
   parameter int LANES = 32
 ) (
@@ -54,13 +54,16 @@
   localparam logic [9:0] ADDR_REQUANT    = 10'h00C;
   localparam logic [9:0] ADDR_VOXELS     = 10'h00D;
   localparam logic [9:0] ADDR_DROPPED    = 10'h00E;
+  localparam logic [9:0] ADDR_IRQ_EN     = 10'h00F;
 
-  localparam logic [31:0] ID_VALUE = {16'h5753, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5753, 8'h02, 8'(LANES)};
 
   logic        busy;
   logic        done;
   logic        drop_seen;
   logic        write_error;
+  logic [2:0]  irq_en;
+  logic        irq;
   logic [26:0] q_base_field;
   logic [26:0] k_base_field;
   logic [26:0] v_base_field;
@@ -100,6 +103,7 @@
   logic start_request;
   logic start_now;
   logic status_write;
+  logic irq_en_write;
 
   assign write_access = reg_access && reg_write;
   assign config_write = write_access && reg_addr >= ADDR_WINDOW && reg_addr <= ADDR_REQUANT;
@@ -107,6 +111,7 @@
   assign start_request = write_access && reg_addr == ADDR_CTRL && reg_wdata[0];
   assign start_now = start_request && !busy;
   assign status_write = write_access && reg_addr == ADDR_STATUS;
+  assign irq_en_write = write_access && reg_addr == ADDR_IRQ_EN;
 
   // configuration registers
   always_ff @(posedge clk) begin
@@ -169,6 +174,16 @@
 
   // Status bits are set ahead of a clear in the same cycle, so a write of 1
   // to DONE as the tile ends leaves DONE set.
+  logic       done_next;
+  logic       drop_next;
+  logic       write_error_next;
+  logic [2:0] irq_en_next;
+
+  assign done_next = tile_done || (done && !start_now && !(status_write && reg_wdata[1]));
+  assign drop_next = drop || (drop_seen && !(status_write && reg_wdata[2]));
+  assign write_error_next = (busy && (config_write || start_request)) || (write_error && !(status_write && reg_wdata[3]));
+  assign irq_en_next = irq_en_write ? reg_wdata[2:0] : irq_en;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       start <= 1'b0;
@@ -176,16 +191,22 @@
       done <= 1'b0;
       drop_seen <= 1'b0;
       write_error <= 1'b0;
+      irq_en <= 3'b001;
+      irq <= 1'b0;
     end else begin
       start <= start_now;
       busy <= start_now || (busy && !tile_done);
-      done <= tile_done || (done && !start_now && !(status_write && reg_wdata[1]));
-      drop_seen <= drop || (drop_seen && !(status_write && reg_wdata[2]));
-      write_error <= (busy && (config_write || start_request)) || (write_error && !(status_write && reg_wdata[3]));
+      done <= done_next;
+      drop_seen <= drop_next;
+      write_error <= write_error_next;
+      irq_en <= irq_en_next;
+      // The interrupt follows the status bits and enables of the same cycle,
+      // from their next values, and stays a flip-flop output.
+      irq <= |({write_error_next, drop_next, done_next} & irq_en_next);
     end
   end
 
-  assign irq_done = done;
+  assign irq_done = irq;
 
   // read
   always_comb begin
@@ -204,6 +225,7 @@
       ADDR_REQUANT:    reg_rdata = {11'd0, rq_shift, rq_mult};
       ADDR_VOXELS:     reg_rdata = {20'd0, kept_count};
       ADDR_DROPPED:    reg_rdata = {20'd0, drop_count};
+      ADDR_IRQ_EN:     reg_rdata = {29'd0, irq_en};
       default:         reg_rdata = '0;
     endcase
   end
