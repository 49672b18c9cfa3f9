--- a/tb/grus_swa_tb.sv
+++ b/tb/grus_swa_tb.sv
@@ -42,12 +42,35 @@
   localparam logic [11:0] REG_REQUANT = 12'h030;
   localparam logic [11:0] REG_VOXELS = 12'h034;
   localparam logic [11:0] REG_DROPPED = 12'h038;
+  localparam logic [11:0] REG_IRQ_EN = 12'h03C;
 
   localparam logic [31:0] STATUS_BUSY = 32'h1;
   localparam logic [31:0] STATUS_DONE = 32'h2;
   localparam logic [31:0] STATUS_DROP = 32'h4;
   localparam logic [31:0] STATUS_WERR = 32'h8;
 
+  localparam logic [2:0] DONE_EN = 3'b001;
+  localparam logic [2:0] DROP_EN = 3'b010;
+  localparam logic [2:0] WERR_EN = 3'b100;
+  localparam logic [2:0] ALL_EN = 3'b111;
+
+  // ID bits 31:8, the version in 15:8
+  localparam logic [23:0] ID_UPPER = 24'h5753_02;
+
+  // Release 1.0 raises irq_done exactly this many clk_core edges after the
+  // tile's last row is taken at sct_*, and after the vox_last beat of a tile
+  // with no writes. With only DONE_EN set, release 1.1 must do the same.
+  localparam int IRQ_AFTER_LAST_WRITE = 3;
+  localparam int IRQ_AFTER_EMPTY_TILE = 15;
+
+  // Output rows leave the requantizer at least this many cycles apart, so a
+  // padded row after the last write puts irq_done at least this late.
+  localparam int ROW_GAP = 32;
+
+  // The window unit counts a dropped beat in cycle 3 of its pipeline, so
+  // DROP, and irq_done with it, are set by the fourth edge after the beat.
+  localparam int DROP_IRQ_LIMIT = 4;
+
   // ports
   logic         clk_core = 1'b0;
   logic         clk_cfg = 1'b0;
@@ -281,7 +304,29 @@
   int tile_beats_accepted = 0;
   longint first_beat_cycle = -1;
   longint irq_cycle = -1;
-  bit irq_clear_requested = 1'b0;
+  longint tile_last_beat_cycle = -1;
+  longint tile_last_write_cycle = -1;
+  longint beat_cycles [$];
+
+  // Interrupt model. IRQ_EN is tracked from the writes, and STATUS only
+  // while nothing but the bench's own accesses can change it: no tile
+  // running, or a tile whose beats and responses are held.
+  logic [2:0] irq_enable = DONE_EN;
+  bit irq_enable_known = 1'b1;
+  logic [31:0] status_model = '0;
+  bit status_known = 1'b0;
+  bit status_frozen = 1'b0;
+  bit irq_may_fall = 1'b0;
+  bit enable_write_open = 1'b0;
+  bit werr_write_open = 1'b0;
+  longint irq_rise_cycle = -1;
+  longint last_beat_cycle = -1000;
+  longint beats_taken = 0;
+  int core_resets = 0;
+
+  function automatic bit irq_function(logic [31:0] status, logic [2:0] enable);
+    return (status[1] && enable[0]) || (status[2] && enable[1]) || (status[3] && enable[2]);
+  endfunction
 
   // memory image of the running tile
   logic [255:0] image [logic [31:0]];
@@ -324,10 +369,16 @@
       beat = beat_queue.pop_front();
       if (checks_on && core_low_count > RESET_SETTLE)
         fail("voxel beat accepted while rst_core_n is asserted");
+      beats_taken++;
+      last_beat_cycle = cycle;
+      status_known = 1'b0;
       if (beat.serial == started_serial && start_requested) begin
         if (tile_beats_accepted == 0)
           first_beat_cycle = cycle;
         tile_beats_accepted++;
+        beat_cycles.push_back(cycle);
+        if (beat.last)
+          tile_last_beat_cycle = cycle;
       end else if (beat.serial >= started_serial) begin
         fail($sformatf("voxel beat of tile %0d accepted before its CTRL.START", beat.serial));
       end
@@ -481,6 +532,7 @@
                        tiles[current_tile].writes));
       end else begin
         check_write(current_tile, write_index++, sct_addr, sct_data, "scatter");
+        tile_last_write_cycle = cycle;
       end
     end
     if (!rst_core_n)
@@ -502,6 +554,30 @@
     end
   end
 
+  // Timing of the tile's end against release 1.0
+  function automatic void check_done_timing();
+    longint after_write = cycle - tile_last_write_cycle;
+    if (tiles[current_tile].writes == 0) begin
+      if (cycle - tile_last_beat_cycle != IRQ_AFTER_EMPTY_TILE)
+        fail($sformatf("irq_done rose %0d cycles after vox_last of a tile with no writes, expected %0d",
+                       cycle - tile_last_beat_cycle, IRQ_AFTER_EMPTY_TILE));
+    end else if (after_write < IRQ_AFTER_LAST_WRITE) begin
+      fail($sformatf("irq_done rose %0d cycles after the last scatter write, expected at least %0d",
+                     after_write, IRQ_AFTER_LAST_WRITE));
+    end else if (sct_ready_percent == 100 && !sct_long_stalls && after_write != IRQ_AFTER_LAST_WRITE &&
+                 after_write < ROW_GAP) begin
+      fail($sformatf("irq_done rose %0d cycles after the last scatter write, expected %0d, or %0d or more after padded rows",
+                     after_write, IRQ_AFTER_LAST_WRITE, ROW_GAP));
+    end
+  endfunction
+
+  // A rise that some enabled status bit can explain
+  function automatic bit irq_rise_explained();
+    return enable_write_open || (irq_enable[0] && tile_active && !tile_irq_seen) ||
+           (irq_enable[1] && cycle - last_beat_cycle <= DROP_IRQ_LIMIT) ||
+           (irq_enable[2] && werr_write_open);
+  endfunction
+
   // port protocol on clk_core
   bit req_waiting = 1'b0;
   logic [31:0] req_address_held;
@@ -530,20 +606,30 @@
           fail("irq_done high while rst_core_n is asserted");
       end
 
+      // Only with DONE_EN alone is a rise the end of the tile. Other enables
+      // can raise irq_done in mid-tile, and the end is then read from STATUS.
       if (irq_done && !irq_before) begin
-        irq_clear_requested = 1'b0;
-        if (tile_active && !tile_irq_seen) begin
-          tile_irq_seen = 1'b1;
-          irq_cycle = cycle;
-          if (write_index != tiles[current_tile].writes)
-            fail($sformatf("irq_done after %0d of %0d scatter writes", write_index,
-                           tiles[current_tile].writes));
-        end else if (core_low_count == 0 || core_low_count > RESET_SETTLE) begin
-          fail("irq_done rose with no tile running");
+        irq_rise_cycle = cycle;
+        if (irq_enable == DONE_EN && irq_enable_known && !enable_write_open) begin
+          if (tile_active && !tile_irq_seen) begin
+            tile_irq_seen = 1'b1;
+            irq_cycle = cycle;
+            if (write_index != tiles[current_tile].writes)
+              fail($sformatf("irq_done after %0d of %0d scatter writes", write_index,
+                             tiles[current_tile].writes));
+            else
+              check_done_timing();
+          end else if (core_low_count == 0 || core_low_count > RESET_SETTLE) begin
+            fail("irq_done rose with no tile running");
+          end
+        end else if ((core_low_count == 0 || core_low_count > RESET_SETTLE) && irq_enable_known &&
+                     !irq_rise_explained()) begin
+          fail($sformatf("irq_done rose with IRQ_EN %b and nothing to set an enabled status bit",
+                         irq_enable));
         end
       end
-      if (!irq_done && irq_before && !irq_clear_requested && core_low_count == 0)
-        fail("irq_done fell before DONE was cleared");
+      if (!irq_done && irq_before && !irq_may_fall && core_low_count == 0)
+        fail("irq_done fell with no status clear, START or IRQ_EN write open");
     end
     req_waiting = gth_req_valid && !gth_req_ready;
     req_address_held = gth_req_addr;
@@ -586,6 +672,97 @@
       cfg_reset_recent--;
   end
 
+  function automatic bit is_config(logic [11:0] address);
+    return address[11:2] >= REG_WINDOW[11:2] && address[11:2] <= REG_REQUANT[11:2];
+  endfunction
+
+  // Apply an acknowledged access to the interrupt model, then check
+  // irq_done against STATUS and IRQ_EN where both are known. By the
+  // acknowledge the core has served the access, so a clear or an enable
+  // write must already show on irq_done.
+  function automatic void track_interrupt(bit write, logic [11:0] address, logic [31:0] data,
+                                          logic [31:0] rdata, bit reset_free, bit beat_free);
+    bit start = address[11:2] == REG_CTRL[11:2] && data[0];
+    string kind = write ? "write" : "read";
+
+    if (address[11:2] == REG_IRQ_EN[11:2]) begin
+      if (!reset_free) begin
+        if (write)
+          irq_enable_known = 1'b0;
+      end else if (write) begin
+        irq_enable = data[2:0];
+        irq_enable_known = 1'b1;
+      end else if (!irq_enable_known) begin
+        irq_enable = rdata[2:0];
+        irq_enable_known = rdata[31:3] == '0;
+      end else if (rdata !== 32'(irq_enable)) begin
+        fail($sformatf("IRQ_EN reads %h, expected %h", rdata, 32'(irq_enable)));
+      end
+    end
+    if (!reset_free) begin
+      status_known = 1'b0;
+      return;
+    end
+
+    if (write && status_known) begin
+      if (address[11:2] == REG_STATUS[11:2])
+        status_model &= ~(data & (STATUS_DONE | STATUS_DROP | STATUS_WERR));
+      else if ((is_config(address) || start) && status_model[0])
+        status_model |= STATUS_WERR;
+      else if (start)
+        status_model = (status_model & ~STATUS_DONE) | STATUS_BUSY;
+    end
+    if (!write && address[11:2] == REG_STATUS[11:2]) begin
+      if (status_known && rdata !== status_model)
+        fail($sformatf("STATUS reads %h where nothing could change it from %h", rdata, status_model));
+      if (status_known || (beat_free && (rdata[0] == 1'b0 || status_frozen))) begin
+        status_model = rdata;
+        status_known = 1'b1;
+      end
+    end
+    if (status_known && irq_enable_known && irq_done !== irq_function(status_model, irq_enable))
+      fail($sformatf("irq_done %b at the acknowledge of a %s of %h, expected %b from STATUS %h and IRQ_EN %b",
+                     irq_done, kind, address,
+                     irq_function(status_model, irq_enable), status_model, irq_enable));
+  endfunction
+
+  // The interrupt model follows each access from these blocks, so that its
+  // code stands once rather than wherever reg_access is expanded.
+  bit access_write;
+  logic [11:0] access_address;
+  logic [31:0] access_data;
+  logic [31:0] access_rdata;
+  longint access_beats;
+  int access_resets;
+  bit access_reset_free;
+  event access_opened;
+  event access_acked;
+  event access_closed;
+
+  always @(access_opened) begin
+    irq_may_fall = access_write &&
+                   ((access_address[11:2] == REG_STATUS[11:2] && access_data[3:1] != '0) ||
+                    (access_address[11:2] == REG_CTRL[11:2] && access_data[0]) ||
+                    access_address[11:2] == REG_IRQ_EN[11:2]);
+    enable_write_open = access_write && access_address[11:2] == REG_IRQ_EN[11:2];
+    werr_write_open = access_write && (is_config(access_address) ||
+                                       (access_address[11:2] == REG_CTRL[11:2] && access_data[0]));
+    access_beats = beats_taken;
+    access_resets = core_resets;
+    access_reset_free = rst_core_n;
+  end
+
+  always @(access_acked)
+    track_interrupt(access_write, access_address, access_data, access_rdata,
+                    access_reset_free && rst_core_n && core_resets == access_resets,
+                    beats_taken == access_beats);
+
+  always @(access_closed) begin
+    irq_may_fall = 1'b0;
+    enable_write_open = 1'b0;
+    werr_write_open = 1'b0;
+  end
+
   task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] rdata);
     longint start;
@@ -597,12 +774,13 @@
     cfg_write <= write;
     cfg_addr <= address;
     cfg_wdata <= data;
-    if (write && address[11:2] == REG_STATUS[11:2] && data[1])
-      irq_clear_requested = 1'b1;
+    access_write = write;
+    access_address = address;
+    access_data = data;
+    -> access_opened;
     if (write && address[11:2] == REG_CTRL[11:2] && data[0]) begin
       start_requested = 1'b1;
       start_access_open = 1'b1;
-      irq_clear_requested = 1'b1;
     end
     start = cfg_cycle;
     rdata = 'x;
@@ -617,6 +795,8 @@
     access_ack_cycle = cfg_cycle;
     if (write && rdata !== '0)
       fail($sformatf("cfg_rdata %h during a write acknowledge", rdata));
+    access_rdata = rdata;
+    -> access_acked;
     cfg_req <= 1'b0;
     cfg_write <= 1'(random32());
     cfg_addr <= 12'(random32());
@@ -625,6 +805,7 @@
       @(posedge clk_cfg);
     while (cfg_ack !== 1'b0);
     start_access_open = 1'b0;
+    -> access_closed;
     reg_lock = 1'b0;
   endtask
 
@@ -653,7 +834,7 @@
     reg_read(REG_ID, data);
     id_value = data;
     count = int'(data[7:0]);
-    if (data[31:8] !== 24'h5753_01 || !(count == 16 || count == 32))
+    if (data[31:8] !== ID_UPPER || !(count == 16 || count == 32))
       fail($sformatf("ID reads %h", data));
   endtask
 
@@ -662,6 +843,11 @@
     rst_cfg_n = 1'b0;
     checks_on = 1'b0;
     cfg_checks_on = 1'b0;
+    core_resets++;
+    irq_enable = DONE_EN;
+    irq_enable_known = 1'b1;
+    status_known = 1'b0;
+    status_frozen = 1'b0;
     repeat (8)
       @(posedge clk_cfg);
     #(real'(random_below(5000)) / 1000.0);
@@ -673,6 +859,7 @@
     checks_on = 1'b1;
     cfg_checks_on = 1'b1;
     read_lanes(lanes);
+    reg_expect(REG_IRQ_EN, 32'(DONE_EN), "after power-on");
   endtask
 
   // In test mode the pins bypass their synchronizers, so a power-on clears
@@ -711,6 +898,9 @@
       #(real'(random_below(5000)) / 1000.0);
     abort_tile();
     rst_core_n = 1'b0;
+    core_resets++;
+    irq_enable = DONE_EN;
+    status_known = 1'b0;
     $display("%0.3f ns: rst_core_n asserted after %0d beats and %0d writes of the tile, %0d reads owed",
              $realtime, tile_beats_accepted, aborted_index, outstanding);
     #(real'(random_between(low_ns_min * 1000, low_ns_max * 1000)) / 1000.0);
@@ -747,8 +937,10 @@
     write_index = 0;
     tile_reads = 0;
     tile_irq_seen = 1'b0;
-    irq_clear_requested = 1'b0;
     tile_beats_accepted = 0;
+    beat_cycles.delete();
+    tile_last_beat_cycle = -1;
+    tile_last_write_cycle = -1;
     first_beat_cycle = -1;
     irq_cycle = -1;
     started_serial++;
@@ -777,27 +969,55 @@
     end
   endtask
 
-  task automatic finish_tile(int t);
-    wait_irq(t);
-    reg_expect(REG_STATUS, STATUS_DONE | (tiles[t].drop != 0 ? STATUS_DROP : 0), "at the end of a tile");
+  // The end of a tile is DONE alone: the monitor takes it from irq_done when
+  // DONE_EN is the only enable, and otherwise STATUS is polled.
+  task automatic wait_done(int t);
+    logic [31:0] data;
+    longint start = cycle;
+    if (irq_enable == DONE_EN) begin
+      wait_irq(t);
+      return;
+    end
+    do begin
+      reg_read(REG_STATUS, data);
+      if (cycle - start > tile_cycle_limit(t)) begin
+        fail($sformatf("watchdog: tile %0d of %s shows no DONE after %0d cycles (%0d of %0d writes)",
+                       t, case_name, cycle - start, write_index, tiles[t].writes));
+        finish_run();
+      end
+    end while (!data[1]);
+    tile_irq_seen = 1'b1;
+    irq_cycle = cycle;
+  endtask
+
+  task automatic check_tile_counts(int t);
     reg_expect(REG_VOXELS, tiles[t].voxels, "at the end of a tile");
     reg_expect(REG_DROPPED, tiles[t].dropped, "at the end of a tile");
-    if (!irq_done)
-      fail("irq_done low while DONE is set");
     if (write_index != tiles[t].writes)
       fail($sformatf("tile %0d ended after %0d of %0d writes", t, write_index, tiles[t].writes));
     if (tile_reads != tiles[t].reads)
       fail($sformatf("tile %0d made %0d gather reads, expected one for each real token, %0d", t,
                      tile_reads, tiles[t].reads));
+  endtask
+
+  task automatic end_tile(int t);
+    wait_done(t);
+    reg_expect(REG_STATUS, STATUS_DONE | (tiles[t].drop != 0 ? STATUS_DROP : 0), "at the end of a tile");
+    check_tile_counts(t);
+  endtask
+
+  task automatic clear_tile(int t);
     reg_write(REG_STATUS, STATUS_DONE | STATUS_DROP);
-    @(posedge clk_cfg);
-    if (irq_done)
-      fail("irq_done still high after DONE was cleared");
     tile_active = 1'b0;
     $display("tile %0d of %s: %0d writes, %0d cycles from the first beat to irq_done", t,
              case_name, write_index, irq_cycle - first_beat_cycle);
   endtask
 
+  task automatic finish_tile(int t);
+    end_tile(t);
+    clear_tile(t);
+  endtask
+
   task automatic run_tile(int t);
     program_tile(t);
     start_tile(t);
@@ -866,6 +1086,7 @@
 
   task automatic expect_reset_registers();
     reg_expect(REG_STATUS, 0, "after a core reset");
+    reg_expect(REG_IRQ_EN, 32'(DONE_EN), "after a core reset");
     reg_expect(REG_HEADS, 1, "after a core reset");
     reg_expect(REG_REQUANT, 32'h0000_4000, "after a core reset");
     reg_expect(REG_VOXELS, 0, "after a core reset");
@@ -949,16 +1170,21 @@
     vox_gap_percent = 60;
     power_on();
 
-    // Reset in the voxel stream, then an access in the next clk_cfg cycle.
-    // The source holds the rest of the aborted tile back until the next
-    // START, so that the block discards it with the new tile already open.
+    // Reset in the voxel stream, then an IRQ_EN read in the next clk_cfg
+    // cycle. The source holds the rest of the aborted tile back until the
+    // next START, so that the block discards it with the new tile already
+    // open. The workload drops no beat, so with DONE_EN off irq_done stays low.
+    reg_write(REG_IRQ_EN, 32'(DROP_EN | WERR_EN));
     program_tile(0);
     start_tile(0);
     wait (tile_beats_accepted >= 30);
     vox_hold = 1'b1;
     core_reset();
+    reg_read(REG_IRQ_EN, data);
+    expect_prompt_access("an IRQ_EN read raised in the first cycle after the reset");
+    if (data !== 32'(DONE_EN))
+      fail($sformatf("IRQ_EN reads %h after a core reset", data));
     reg_read(REG_WINDOW, data);
-    expect_prompt_access("a read raised in the first cycle after the reset");
     if (data !== 32'h0101_0008)
       fail($sformatf("WINDOW reads %h after a core reset", data));
     expect_reset_registers();
@@ -970,6 +1196,15 @@
     start_tile(0);
     vox_hold = 1'b0;
     queue_beats(0);
+
+    // IRQ_EN is taken while BUSY and sets no WERR. The tile has just
+    // started and drops no beat, so STATUS can only read BUSY.
+    reg_write(REG_IRQ_EN, 32'(ALL_EN));
+    reg_expect(REG_IRQ_EN, 32'(ALL_EN), "written while BUSY");
+    reg_expect(REG_STATUS, STATUS_BUSY, "after an IRQ_EN write while BUSY");
+    if (irq_done)
+      fail("irq_done high with only BUSY set");
+
     while (!(write_index >= 3 && outstanding >= 2 && sct_valid && !sct_ready)) begin
       @(posedge clk_core);
       if (tile_irq_seen) begin
@@ -1004,6 +1239,8 @@
     finish_tile(0);
   endtask
 
+  logic [2:0] cfg_reset_enables [3] = '{DROP_EN | WERR_EN, WERR_EN, DROP_EN};
+
   task automatic run_cfg_reset();
     logic [31:0] data;
     load_case("back_to_back");
@@ -1037,7 +1274,30 @@
       reg_read(REG_STATUS, data);
       if (data[31:3] !== '0 || data[0] == data[1] || (data[2] && tiles[t].drop == 0))
         fail($sformatf("STATUS reads %h while the tile runs", data));
-      finish_tile(t);
+      end_tile(t);
+
+      // IRQ_EN is kept by a reset of clk_cfg alone, here with DONE still set
+      reg_write(REG_IRQ_EN, 32'(cfg_reset_enables[t]));
+      cfg_reset();
+      reg_read(REG_IRQ_EN, data);
+      if (data !== 32'(cfg_reset_enables[t]))
+        fail($sformatf("IRQ_EN reads %h after a clk_cfg reset, expected %h", data,
+                       32'(cfg_reset_enables[t])));
+      reg_expect(REG_STATUS, STATUS_DONE | (tiles[t].drop != 0 ? STATUS_DROP : 0),
+                 "after a clk_cfg reset");
+
+      // and an IRQ_EN write with a reset of clk_cfg inside it
+      fork
+        begin
+          wait (cfg_req);
+          repeat (random_below(8))
+            @(posedge clk_cfg);
+          cfg_reset();
+        end
+      join_none
+      reg_write(REG_IRQ_EN, 32'(DONE_EN));
+      reg_expect(REG_IRQ_EN, 32'(DONE_EN), "after a write across a clk_cfg reset");
+      clear_tile(t);
     end
   endtask
 
@@ -1182,7 +1442,7 @@
     logic [31:0] expected;
   } clamp_t;
 
-  clamp_t clamps [22] = '{
+  clamp_t clamps [26] = '{
     '{REG_WINDOW, 32'hFFFF_FFFF, 32'h1010_0310},
     '{REG_WINDOW, 32'h0000_0000, 32'h0101_0008},
     '{REG_WINDOW, 32'h0000_0007, 32'h0101_0008},
@@ -1204,10 +1464,14 @@
     '{REG_SOFTMAX, 32'hFFFF_FFFF, 32'h0000_000F},
     '{REG_SOFTMAX, 32'h0000_0012, 32'h0000_0002},
     '{REG_REQUANT, 32'hFFFF_FFFF, 32'h001F_FFFF},
-    '{REG_REQUANT, 32'h0020_1234, 32'h0000_1234}
+    '{REG_REQUANT, 32'h0020_1234, 32'h0000_1234},
+    '{REG_IRQ_EN, 32'hFFFF_FFFF, 32'h0000_0007},
+    '{REG_IRQ_EN, 32'hFFFF_FFF8, 32'h0000_0000},
+    '{REG_IRQ_EN, 32'h0000_0006, 32'h0000_0006},
+    '{REG_IRQ_EN, 32'h8000_0001, 32'h0000_0001}
   };
 
-  logic [11:0] unmapped [7] = '{12'h03C, 12'h040, 12'h07C, 12'h100, 12'h400, 12'h800, 12'hFFC};
+  logic [11:0] unmapped [6] = '{12'h040, 12'h07C, 12'h100, 12'h400, 12'h800, 12'hFFC};
 
   task automatic expect_reset_values(string what);
     reg_expect(REG_ID, id_value, what);
@@ -1225,6 +1489,7 @@
     reg_expect(REG_REQUANT, 32'h0000_4000, what);
     reg_expect(REG_VOXELS, 0, what);
     reg_expect(REG_DROPPED, 0, what);
+    reg_expect(REG_IRQ_EN, 32'(DONE_EN), what);
   endtask
 
   // distinct values in every configuration register, to catch aliasing
@@ -1237,6 +1502,82 @@
       reg_expect(REG_WINDOW + 12'(4 * i), distinct[i], what);
   endtask
 
+  // Once every beat of a tile is in and its responses are held, only the
+  // bench's own accesses can change STATUS.
+  task automatic freeze_status(logic [31:0] expected, string what);
+    status_frozen = 1'b1;
+    reg_expect(REG_STATUS, expected, what);
+  endtask
+
+  task automatic thaw_status();
+    status_frozen = 1'b0;
+    status_known = 1'b0;
+    rsp_hold = 1'b0;
+  endtask
+
+  // With its enable on, a status bit's interrupt falls at a write of 0 to
+  // the enable and rises again at a write of 1. The bit is then cleared.
+  task automatic clear_interrupt(logic [2:0] enable, logic [2:0] bit_enable, logic [31:0] status_bit);
+    logic [2:0] others = enable & ~bit_enable;
+    if ((enable & bit_enable) != '0) begin
+      reg_write(REG_IRQ_EN, 32'(others));
+      reg_write(REG_IRQ_EN, 32'(enable));
+    end
+    reg_write(REG_STATUS, status_bit);
+  endtask
+
+  // One tile of the registers case with the given enables. Its traffic
+  // raises WERR (a configuration write while BUSY), DROP (the second beat,
+  // x = 40, lies outside the 2 x 2 grid of 8-voxel windows) and DONE, one
+  // at a time: beats and responses are held until the bit before has been
+  // checked and cleared.
+  task automatic interrupt_tile(logic [2:0] enable);
+    longint dropped_at;
+    $display("interrupt tile with IRQ_EN %b", enable);
+    vox_hold = 1'b1;
+    rsp_hold = 1'b1;
+    reg_write(REG_IRQ_EN, 32'(enable));
+    start_tile(0);
+    reg_expect(REG_STATUS, STATUS_BUSY, "after START");
+
+    // WERR
+    reg_write(REG_SOFTMAX, 32'h0000_0009);
+    reg_expect(REG_STATUS, STATUS_BUSY | STATUS_WERR, "after a write while BUSY");
+    clear_interrupt(enable, WERR_EN, STATUS_WERR);
+    reg_expect(REG_STATUS, STATUS_BUSY, "after clearing WERR");
+
+    // DROP, raised on its own in mid-tile
+    vox_hold = 1'b0;
+    wait (tile_beats_accepted == tiles[0].beats);
+    core_cycles(2 * DROP_IRQ_LIMIT);
+    dropped_at = beat_cycles[1];
+    if ((enable & DROP_EN) == '0) begin
+      if (irq_done)
+        fail($sformatf("irq_done high after a dropped beat with IRQ_EN %b", enable));
+    end else if (!irq_done || irq_rise_cycle <= dropped_at || irq_rise_cycle > dropped_at + DROP_IRQ_LIMIT) begin
+      fail($sformatf("irq_done %b, last rise %0d cycles after the dropped beat, expected 1 to %0d",
+                     irq_done, irq_rise_cycle - dropped_at, DROP_IRQ_LIMIT));
+    end
+    if (tile_irq_seen)
+      fail("a drop interrupt was taken for the end of the tile");
+    freeze_status(STATUS_BUSY | STATUS_DROP, "after the dropped beat");
+    clear_interrupt(enable, DROP_EN, STATUS_DROP);
+    reg_expect(REG_STATUS, STATUS_BUSY, "after clearing DROP");
+    reg_expect(REG_SOFTMAX, case_words[tiles[0].register_at + 8][63:32], "kept while BUSY");
+    thaw_status();
+
+    // DONE
+    wait_done(0);
+    reg_expect(REG_STATUS, STATUS_DONE, "at the end of an interrupt tile");
+    check_tile_counts(0);
+    clear_interrupt(enable, DONE_EN, STATUS_DONE);
+    reg_expect(REG_STATUS, 0, "after clearing DONE");
+    reg_expect(REG_IRQ_EN, 32'(enable), "at the end of an interrupt tile");
+    tile_active = 1'b0;
+  endtask
+
+  logic [2:0] interrupt_enables [5] = '{DONE_EN, DROP_EN, WERR_EN, 3'b000, ALL_EN};
+
   task automatic run_registers();
     load_case("registers");
     power_on();
@@ -1259,6 +1600,9 @@
     reg_write(REG_HEADS | 12'h3, 32'h2);
     reg_expect(REG_HEADS | 12'h1, 32'h2, "through bits 1:0");
     reg_write(REG_HEADS, distinct[1]);
+    reg_write(REG_IRQ_EN | 12'h3, 32'hFFFF_FFF5);
+    reg_expect(REG_IRQ_EN | 12'h2, 32'h5, "through bits 1:0");
+    expect_distinct("after an IRQ_EN write");
     reg_write(REG_ID, 32'h0);
     reg_write(REG_VOXELS, 32'hFFF);
     reg_write(REG_DROPPED, 32'hFFF);
@@ -1271,7 +1615,9 @@
     reg_expect(REG_VOXELS, 0, "after a write to it");
     reg_expect(REG_DROPPED, 0, "after a write to it");
     reg_expect(REG_STATUS, 0, "after writes to read-only and unmapped addresses");
+    reg_expect(REG_IRQ_EN, 32'h5, "after writes elsewhere");
     expect_distinct("after writes elsewhere");
+    reg_write(REG_IRQ_EN, 32'(DONE_EN));
     reg_write(REG_CTRL, 32'hFFFF_FFFE);
     reg_expect(REG_STATUS, 0, "after CTRL without START");
 
@@ -1282,6 +1628,11 @@
     reg_expect(REG_STATUS, STATUS_BUSY, "after START");
     reg_write(REG_VOXELS, 32'hFFF);
     reg_expect(REG_STATUS, STATUS_BUSY, "after a write to VOXELS while BUSY");
+    reg_write(REG_IRQ_EN, 32'h0);
+    reg_expect(REG_IRQ_EN, 32'h0, "written while BUSY");
+    reg_write(REG_IRQ_EN, 32'(DONE_EN));
+    reg_expect(REG_IRQ_EN, 32'(DONE_EN), "written while BUSY");
+    reg_expect(REG_STATUS, STATUS_BUSY, "after writes to IRQ_EN while BUSY");
     reg_write(REG_WINDOW, 32'h0000_0010);
     reg_write(REG_REQUANT, 32'h0000_0001);
     reg_expect(REG_STATUS, STATUS_BUSY | STATUS_WERR, "after writes while BUSY");
@@ -1324,10 +1675,16 @@
       fail("irq_done high after DONE was cleared");
     tile_active = 1'b0;
 
+    // each enable alone, none and all
+    foreach (interrupt_enables[i])
+      interrupt_tile(interrupt_enables[i]);
+
     // a core reset brings every register back
     for (int i = 0; i < 10; i++)
       reg_write(REG_WINDOW + 12'(4 * i), distinct[i]);
+    reg_write(REG_IRQ_EN, 32'(DROP_EN | WERR_EN));
     core_reset();
+    reg_expect(REG_IRQ_EN, 32'(DONE_EN), "in the first cycle after a core reset");
     repeat (2)
       @(posedge clk_cfg);
     expect_reset_values("after a core reset");
@@ -1336,6 +1693,7 @@
 
     // A power-on clears the port state, so a write open across it whose
     // cfg_req falls during the reset is never executed.
+    reg_write(REG_IRQ_EN, 32'(ALL_EN));
     while (reg_lock)
       @(posedge clk_cfg);
     reg_lock = 1'b1;
