--- a/tb/grus_swa_tb.sv
+++ b/tb/grus_swa_tb.sv
@@ -49,13 +49,14 @@
   localparam logic [31:0] STATUS_DROP = 32'h4;
   localparam logic [31:0] STATUS_WERR = 32'h8;
 
-  localparam logic [2:0] DONE_EN = 3'b001;
-  localparam logic [2:0] DROP_EN = 3'b010;
-  localparam logic [2:0] WERR_EN = 3'b100;
-  localparam logic [2:0] ALL_EN = 3'b111;
+  localparam logic [3:0] DONE_EN = 4'b0001;
+  localparam logic [3:0] DROP_EN = 4'b0010;
+  localparam logic [3:0] WERR_EN = 4'b0100;
+  localparam logic [3:0] ALL_EN = 4'b0111;
+  localparam logic [3:0] START_CLR = 4'b1000;
 
   // ID bits 31:8, the version in 15:8
-  localparam logic [23:0] ID_UPPER = 24'h5753_02;
+  localparam logic [23:0] ID_UPPER = 24'h5753_03;
 
   // Release 1.0 raises irq_done exactly this many clk_core edges after the
   // tile's last row is taken at sct_*, and after the vox_last beat of a tile
@@ -71,6 +72,11 @@
   // DROP, and irq_done with it, are set by the fourth edge after the beat.
   localparam int DROP_IRQ_LIMIT = 4;
 
+  // A START can clear DROP only once BUSY has fallen. DONE comes at least
+  // this many cycles after the tile's last beat, so DROP is set 11 or more
+  // cycles before any clear and the two never meet.
+  localparam int DONE_AFTER_LAST_BEAT = 15;
+
   // ports
   logic         clk_core = 1'b0;
   logic         clk_cfg = 1'b0;
@@ -311,7 +317,7 @@
   // Interrupt model. IRQ_EN is tracked from the writes, and STATUS only
   // while nothing but the bench's own accesses can change it: no tile
   // running, or a tile whose beats and responses are held.
-  logic [2:0] irq_enable = DONE_EN;
+  logic [3:0] irq_enable = DONE_EN;
   bit irq_enable_known = 1'b1;
   logic [31:0] status_model = '0;
   bit status_known = 1'b0;
@@ -324,10 +330,15 @@
   longint beats_taken = 0;
   int core_resets = 0;
 
-  function automatic bit irq_function(logic [31:0] status, logic [2:0] enable);
+  function automatic bit irq_function(logic [31:0] status, logic [3:0] enable);
     return (status[1] && enable[0]) || (status[2] && enable[1]) || (status[3] && enable[2]);
   endfunction
 
+  // START_CLR raises nothing, so DONE_EN may come with it
+  function automatic bit done_enable_alone();
+    return irq_enable[2:0] == DONE_EN[2:0];
+  endfunction
+
   // memory image of the running tile
   logic [255:0] image [logic [31:0]];
 
@@ -571,6 +582,12 @@
     end
   endfunction
 
+  function automatic void check_drop_lead();
+    if (tile_last_beat_cycle < 0 || cycle - tile_last_beat_cycle < DONE_AFTER_LAST_BEAT)
+      fail($sformatf("tile %0d ended %0d cycles after its last beat, expected at least %0d", current_tile,
+                     cycle - tile_last_beat_cycle, DONE_AFTER_LAST_BEAT));
+  endfunction
+
   // A rise that some enabled status bit can explain
   function automatic bit irq_rise_explained();
     return enable_write_open || (irq_enable[0] && tile_active && !tile_irq_seen) ||
@@ -610,7 +627,7 @@
       // can raise irq_done in mid-tile, and the end is then read from STATUS.
       if (irq_done && !irq_before) begin
         irq_rise_cycle = cycle;
-        if (irq_enable == DONE_EN && irq_enable_known && !enable_write_open) begin
+        if (done_enable_alone() && irq_enable_known && !enable_write_open) begin
           if (tile_active && !tile_irq_seen) begin
             tile_irq_seen = 1'b1;
             irq_cycle = cycle;
@@ -619,6 +636,7 @@
                              tiles[current_tile].writes));
             else
               check_done_timing();
+            check_drop_lead();
           end else if (core_low_count == 0 || core_low_count > RESET_SETTLE) begin
             fail("irq_done rose with no tile running");
           end
@@ -690,11 +708,11 @@
         if (write)
           irq_enable_known = 1'b0;
       end else if (write) begin
-        irq_enable = data[2:0];
+        irq_enable = data[3:0];
         irq_enable_known = 1'b1;
       end else if (!irq_enable_known) begin
-        irq_enable = rdata[2:0];
-        irq_enable_known = rdata[31:3] == '0;
+        irq_enable = rdata[3:0];
+        irq_enable_known = rdata[31:4] == '0;
       end else if (rdata !== 32'(irq_enable)) begin
         fail($sformatf("IRQ_EN reads %h, expected %h", rdata, 32'(irq_enable)));
       end
@@ -709,8 +727,13 @@
         status_model &= ~(data & (STATUS_DONE | STATUS_DROP | STATUS_WERR));
       else if ((is_config(address) || start) && status_model[0])
         status_model |= STATUS_WERR;
-      else if (start)
+      else if (start) begin
         status_model = (status_model & ~STATUS_DONE) | STATUS_BUSY;
+        if (!irq_enable_known)
+          status_known = 1'b0;
+        else if (irq_enable[3])
+          status_model &= ~(STATUS_DROP | STATUS_WERR);
+      end
     end
     if (!write && address[11:2] == REG_STATUS[11:2]) begin
       if (status_known && rdata !== status_model)
@@ -974,7 +997,7 @@
   task automatic wait_done(int t);
     logic [31:0] data;
     longint start = cycle;
-    if (irq_enable == DONE_EN) begin
+    if (done_enable_alone()) begin
       wait_irq(t);
       return;
     end
@@ -988,6 +1011,7 @@
     end while (!data[1]);
     tile_irq_seen = 1'b1;
     irq_cycle = cycle;
+    check_drop_lead();
   endtask
 
   task automatic check_tile_counts(int t);
@@ -1239,7 +1263,7 @@
     finish_tile(0);
   endtask
 
-  logic [2:0] cfg_reset_enables [3] = '{DROP_EN | WERR_EN, WERR_EN, DROP_EN};
+  logic [3:0] cfg_reset_enables [3] = '{DROP_EN | WERR_EN, WERR_EN, DROP_EN};
 
   task automatic run_cfg_reset();
     logic [31:0] data;
@@ -1442,7 +1466,7 @@
     logic [31:0] expected;
   } clamp_t;
 
-  clamp_t clamps [26] = '{
+  clamp_t clamps [28] = '{
     '{REG_WINDOW, 32'hFFFF_FFFF, 32'h1010_0310},
     '{REG_WINDOW, 32'h0000_0000, 32'h0101_0008},
     '{REG_WINDOW, 32'h0000_0007, 32'h0101_0008},
@@ -1465,8 +1489,10 @@
     '{REG_SOFTMAX, 32'h0000_0012, 32'h0000_0002},
     '{REG_REQUANT, 32'hFFFF_FFFF, 32'h001F_FFFF},
     '{REG_REQUANT, 32'h0020_1234, 32'h0000_1234},
-    '{REG_IRQ_EN, 32'hFFFF_FFFF, 32'h0000_0007},
-    '{REG_IRQ_EN, 32'hFFFF_FFF8, 32'h0000_0000},
+    '{REG_IRQ_EN, 32'hFFFF_FFFF, 32'h0000_000F},
+    '{REG_IRQ_EN, 32'hFFFF_FFF8, 32'h0000_0008},
+    '{REG_IRQ_EN, 32'hFFFF_FFF7, 32'h0000_0007},
+    '{REG_IRQ_EN, 32'h0000_0009, 32'h0000_0009},
     '{REG_IRQ_EN, 32'h0000_0006, 32'h0000_0006},
     '{REG_IRQ_EN, 32'h8000_0001, 32'h0000_0001}
   };
@@ -1517,8 +1543,8 @@
 
   // With its enable on, a status bit's interrupt falls at a write of 0 to
   // the enable and rises again at a write of 1. The bit is then cleared.
-  task automatic clear_interrupt(logic [2:0] enable, logic [2:0] bit_enable, logic [31:0] status_bit);
-    logic [2:0] others = enable & ~bit_enable;
+  task automatic clear_interrupt(logic [3:0] enable, logic [3:0] bit_enable, logic [31:0] status_bit);
+    logic [3:0] others = enable & ~bit_enable;
     if ((enable & bit_enable) != '0) begin
       reg_write(REG_IRQ_EN, 32'(others));
       reg_write(REG_IRQ_EN, 32'(enable));
@@ -1531,7 +1557,7 @@
   // x = 40, lies outside the 2 x 2 grid of 8-voxel windows) and DONE, one
   // at a time: beats and responses are held until the bit before has been
   // checked and cleared.
-  task automatic interrupt_tile(logic [2:0] enable);
+  task automatic interrupt_tile(logic [3:0] enable);
     longint dropped_at;
     $display("interrupt tile with IRQ_EN %b", enable);
     vox_hold = 1'b1;
@@ -1576,7 +1602,142 @@
     tile_active = 1'b0;
   endtask
 
-  logic [2:0] interrupt_enables [5] = '{DONE_EN, DROP_EN, WERR_EN, 3'b000, ALL_EN};
+  // irq_done's first fall and vox_ready's first rise since they were last
+  // set to -1
+  longint irq_fall_cycle = -1;
+  longint intake_open_cycle = -1;
+  bit irq_last = 1'b0;
+  bit vox_ready_last = 1'b0;
+
+  always @(posedge clk_core) begin
+    if (irq_last && !irq_done && irq_fall_cycle < 0)
+      irq_fall_cycle = cycle;
+    if (!vox_ready_last && vox_ready && intake_open_cycle < 0)
+      intake_open_cycle = cycle;
+    irq_last = irq_done;
+    vox_ready_last = vox_ready;
+  end
+
+  // A START of tile 0 with its beats held, which must bring irq_done down.
+  // The START opens voxel intake a fixed number of cycles after the cycle
+  // of its clear, so the gap from irq_done's fall to vox_ready's rise gives
+  // that cycle whatever the phase of clk_cfg.
+  task automatic timed_start(string what, output longint gap);
+    irq_fall_cycle = -1;
+    intake_open_cycle = -1;
+    vox_hold = 1'b1;
+    start_tile(0, 1'b0);
+    gap = intake_open_cycle - irq_fall_cycle;
+    if (irq_fall_cycle < 0 || intake_open_cycle < 0) begin
+      fail($sformatf("%s: irq_done fell at cycle %0d and vox_ready rose at %0d (-1 for never)", what,
+                     irq_fall_cycle, intake_open_cycle));
+      gap = -1;
+    end
+  endtask
+
+  task automatic expect_same_cycle(string what, longint gap, longint done_gap);
+    if (gap >= 0 && gap != done_gap)
+      fail($sformatf("irq_done fell %0d cycles before vox_ready rose at %s, %0d at DONE's clear", gap,
+                     what, done_gap));
+  endtask
+
+  // Tiles of the registers case with START_CLR. Each ends with DONE, DROP
+  // (its second beat) and WERR (a SOFTMAX write while BUSY) set, so that the
+  // next START meets all three.
+  task automatic start_clear_tiles();
+    longint done_gap;
+    longint gap;
+
+    // all three set with START_CLR at 0
+    reg_write(REG_IRQ_EN, 32'(DROP_EN | WERR_EN));
+    vox_hold = 1'b1;
+    start_tile(0);
+    reg_write(REG_SOFTMAX, 32'h0000_0009);
+    vox_hold = 1'b0;
+    wait_done(0);
+    reg_expect(REG_STATUS, STATUS_DONE | STATUS_DROP | STATUS_WERR, "at the end of a tile with WERR");
+
+    // no clear at START with START_CLR at 0
+    vox_hold = 1'b1;
+    irq_fall_cycle = -1;
+    start_tile(0, 1'b0);
+    reg_expect(REG_STATUS, STATUS_BUSY | STATUS_DROP | STATUS_WERR, "after START with START_CLR at 0");
+    if (!irq_done || irq_fall_cycle >= 0)
+      fail("irq_done fell at a START with START_CLR at 0 and DROP and WERR set");
+
+    // START_CLR written while BUSY, then a START that is rejected. With
+    // DROP_EN alone, irq_done shows whether DROP survives it.
+    reg_write(REG_STATUS, STATUS_WERR);
+    reg_write(REG_IRQ_EN, 32'(START_CLR | DROP_EN));
+    reg_expect(REG_IRQ_EN, 32'(START_CLR | DROP_EN), "written while BUSY");
+    reg_expect(REG_STATUS, STATUS_BUSY | STATUS_DROP, "after a START_CLR write while BUSY");
+    irq_fall_cycle = -1;
+    reg_write(REG_CTRL, 32'h1);
+    reg_expect(REG_STATUS, STATUS_BUSY | STATUS_DROP | STATUS_WERR, "after START while BUSY with START_CLR at 1");
+    if (!irq_done || irq_fall_cycle >= 0)
+      fail("irq_done fell at a START rejected while BUSY");
+    vox_hold = 1'b0;
+    wait_done(0);
+    reg_expect(REG_STATUS, STATUS_DONE | STATUS_DROP | STATUS_WERR, "at the end of a tile with WERR");
+
+    // START_CLR outlives a clk_cfg reset. With DONE_EN alone irq_done marks
+    // the cycle of DONE's clear, which the other bits must share.
+    reg_write(REG_IRQ_EN, 32'(START_CLR | DONE_EN));
+    cfg_reset();
+    reg_expect(REG_IRQ_EN, 32'(START_CLR | DONE_EN), "after a clk_cfg reset");
+    timed_start("a START with DONE_EN", done_gap);
+    reg_expect(REG_STATUS, STATUS_BUSY, "after START with START_CLR at 1");
+    reg_write(REG_SOFTMAX, 32'h0000_0009);
+    vox_hold = 1'b0;
+    wait_done(0);
+    reg_expect(REG_STATUS, STATUS_DONE | STATUS_DROP | STATUS_WERR, "at the end of a tile with WERR");
+
+    // DROP_EN: the clear, then a drop in mid-tile
+    reg_write(REG_IRQ_EN, 32'(START_CLR | DROP_EN));
+    timed_start("a START with DROP_EN", gap);
+    expect_same_cycle("a START with DROP_EN", gap, done_gap);
+    reg_expect(REG_STATUS, STATUS_BUSY, "after START with START_CLR at 1");
+    rsp_hold = 1'b1;
+    vox_hold = 1'b0;
+    wait (tile_beats_accepted == tiles[0].beats);
+    core_cycles(2 * DROP_IRQ_LIMIT);
+    if (!irq_done || irq_rise_cycle <= beat_cycles[1] || irq_rise_cycle > beat_cycles[1] + DROP_IRQ_LIMIT)
+      fail($sformatf("irq_done %b, last rise %0d cycles after the beat dropped after a START_CLR START, expected 1 to %0d",
+                     irq_done, irq_rise_cycle - beat_cycles[1], DROP_IRQ_LIMIT));
+    freeze_status(STATUS_BUSY | STATUS_DROP, "after the dropped beat");
+    reg_write(REG_SOFTMAX, 32'h0000_0009);
+    reg_write(REG_IRQ_EN, 32'(START_CLR | DONE_EN));
+    thaw_status();
+    wait_done(0);
+    reg_expect(REG_STATUS, STATUS_DONE | STATUS_DROP | STATUS_WERR, "at the end of a tile with WERR");
+
+    // WERR_EN
+    reg_write(REG_IRQ_EN, 32'(START_CLR | WERR_EN));
+    timed_start("a START with WERR_EN", gap);
+    expect_same_cycle("a START with WERR_EN", gap, done_gap);
+    reg_expect(REG_STATUS, STATUS_BUSY, "after START with START_CLR at 1");
+    reg_write(REG_SOFTMAX, 32'h0000_0009);
+    vox_hold = 1'b0;
+    wait_done(0);
+    reg_expect(REG_STATUS, STATUS_DONE | STATUS_DROP | STATUS_WERR, "at the end of a tile with WERR");
+
+    // every interrupt enabled
+    reg_write(REG_IRQ_EN, 32'(START_CLR | ALL_EN));
+    timed_start("a START with every interrupt enabled", gap);
+    expect_same_cycle("a START with every interrupt enabled", gap, done_gap);
+    reg_expect(REG_STATUS, STATUS_BUSY, "after START with START_CLR at 1");
+    vox_hold = 1'b0;
+    wait_done(0);
+    reg_expect(REG_STATUS, STATUS_DONE | STATUS_DROP, "at the end of a tile");
+    $display("START_CLR: %0d cycles from irq_done's fall to vox_ready's rise at each START", done_gap);
+
+    // a core reset clears START_CLR
+    tile_active = 1'b0;
+    core_reset();
+    reg_expect(REG_IRQ_EN, 32'(DONE_EN), "after a core reset with START_CLR set");
+  endtask
+
+  logic [3:0] interrupt_enables [5] = '{DONE_EN, DROP_EN, WERR_EN, 4'b0000, ALL_EN};
 
   task automatic run_registers();
     load_case("registers");
@@ -1679,6 +1840,9 @@
     foreach (interrupt_enables[i])
       interrupt_tile(interrupt_enables[i]);
 
+    // START_CLR
+    start_clear_tiles();
+
     // a core reset brings every register back
     for (int i = 0; i < 10; i++)
       reg_write(REG_WINDOW + 12'(4 * i), distinct[i]);
