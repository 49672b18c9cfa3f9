--- a/tb/grus_swa_tb.sv
+++ b/tb/grus_swa_tb.sv
@@ -189,15 +189,33 @@
   endfunction
 
   // clocks
+
+  // A new clk_core period is taken at the next edge, and edges are then
+  // counted from that edge's time. A run that never changes the period keeps
+  // origin at 0, so its edges stay exactly at edges * period / 2.
+  real core_period_next = core_period_ns;
+
   initial begin
     automatic longint edges = 0;
+    automatic real origin = 0.0;
     forever begin
       edges++;
-      #(edges * core_period_ns / 2.0 - $realtime);
+      #(origin + edges * core_period_ns / 2.0 - $realtime);
       clk_core = ~clk_core;
+      if (core_period_next != core_period_ns) begin
+        origin = $realtime;
+        edges = 0;
+        core_period_ns = core_period_next;
+      end
     end
   end
 
+  task automatic set_core_period(real period);
+    core_period_next = period;
+    while (core_period_ns != period)
+      @(clk_core);
+  endtask
+
   initial begin
     #(real'(seed % 4999 + 1) / 1000.0);
     forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
@@ -678,6 +696,9 @@
         fail("cfg_ack high while rst_cfg_n is asserted");
       if (cfg_rdata !== cfg_rdata_before && !(cfg_ack && !cfg_ack_before) && cfg_reset_recent == 0)
         fail("cfg_rdata changed other than as cfg_ack rose");
+      if (cfg_rdata !== cfg_rdata_before && !(cfg_ack && !cfg_ack_before) && cfg_reset_recent > 0 &&
+          cfg_rdata !== '0)
+        fail($sformatf("cfg_rdata took %h near a clk_cfg reset with no rise of cfg_ack", cfg_rdata));
       if (cfg_rdata !== '0 && cfg_low_count > RESET_SETTLE)
         fail("cfg_rdata not zero while rst_cfg_n is asserted");
     end
@@ -786,13 +807,23 @@
     werr_write_open = 1'b0;
   end
 
+  // With falling set, cfg_req rises at a falling edge of clk_cfg once
+  // cfg_ack is low there. Verilator can let a flop see a nonblocking write
+  // made in the flop's own rising edge, and a request raised between edges
+  // is first seen by the next edge in every simulator.
   task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
-                            output logic [31:0] rdata);
+                            output logic [31:0] rdata, input bit falling = 1'b0);
     longint start;
     while (reg_lock)
       @(posedge clk_cfg);
     reg_lock = 1'b1;
-    @(posedge clk_cfg);
+    if (falling) begin
+      @(negedge clk_cfg);
+      while (cfg_ack === 1'b1)
+        @(negedge clk_cfg);
+    end else begin
+      @(posedge clk_cfg);
+    end
     cfg_req <= 1'b1;
     cfg_write <= write;
     cfg_addr <= address;
@@ -1880,6 +1911,305 @@
     expect_reset_values("after a power-on during a write");
   endtask
 
+  // register accesses cut by a clk_cfg reset
+
+  // IRQ_EN values without WERR_EN. While STATUS holds WERR, irq_done shows
+  // whether a write that sets WERR_EN has been served.
+  logic [3:0] plain_enables [7] = '{4'h1, 4'h2, 4'h3, 4'h8, 4'h9, 4'hA, 4'hB};
+  string kind_names [2] = '{"write", "read"};
+
+  bit cut_acked = 1'b0;
+  bit cut_acked_after = 1'b0;
+  bit cut_window_done = 1'b1;
+  int cut_points = 0;
+  int cut_failed_points = 0;
+  int cut_acked_before_count = 0;
+  int cut_acked_after_count = 0;
+  int cut_unacked_count = 0;
+
+  // acknowledge latency of accesses away from any clk_cfg reset
+  longint clean_raise_cycle = 0;
+  bit clean_access = 1'b0;
+  bit clean_req_before = 1'b0;
+  bit clean_ack_before = 1'b0;
+  int clean_since_reset = 0;
+  int clean_latency_min = 1000;
+  int clean_latency_max = 0;
+
+  // The same for accesses raised while the port is idle. A cut access can
+  // hold the port after its cfg_req fell, so it stays pending until an
+  // acknowledge falls outside a reset.
+  bit cut_pending = 1'b0;
+  bit idle_access = 1'b0;
+  int idle_latency_min = 1000;
+  int idle_latency_max = 0;
+
+  always @(posedge clk_cfg) begin
+    clean_since_reset = rst_cfg_n ? clean_since_reset + 1 : 0;
+    if (cfg_ack !== 1'b1 && clean_ack_before && rst_cfg_n)
+      cut_pending = 1'b0;
+    if (cfg_req && !clean_req_before) begin
+      clean_raise_cycle = cfg_cycle;
+      clean_access = clean_since_reset > RESET_SETTLE;
+      idle_access = clean_access && !cut_pending;
+    end
+    if (!rst_cfg_n) begin
+      clean_access = 1'b0;
+      idle_access = 1'b0;
+    end
+    if (cfg_ack === 1'b1 && !clean_ack_before && clean_access) begin
+      if (cfg_cycle - clean_raise_cycle < clean_latency_min)
+        clean_latency_min = int'(cfg_cycle - clean_raise_cycle);
+      if (cfg_cycle - clean_raise_cycle > clean_latency_max)
+        clean_latency_max = int'(cfg_cycle - clean_raise_cycle);
+    end
+    if (cfg_ack === 1'b1 && !clean_ack_before && idle_access) begin
+      if (cfg_cycle - clean_raise_cycle < idle_latency_min)
+        idle_latency_min = int'(cfg_cycle - clean_raise_cycle);
+      if (cfg_cycle - clean_raise_cycle > idle_latency_max)
+        idle_latency_max = int'(cfg_cycle - clean_raise_cycle);
+    end
+    clean_req_before = cfg_req;
+    clean_ack_before = cfg_ack === 1'b1;
+  end
+
+  // Times are in clk_cfg edges from edge 0, and edge 1 is the first to see
+  // cfg_req high. The pin falls at assert_at and rises at release_at,
+  // neither on an edge, and edge drop_at + 1 is the first to see cfg_req
+  // low again. The task returns at the falling edge before it. An access
+  // still held at edge ack_by, the latest an access away from resets can be
+  // acknowledged, must be acknowledged after the release.
+  task automatic cut_access(bit write, logic [11:0] address, logic [31:0] data,
+                            logic [31:0] expected, real assert_at, real release_at, int drop_at,
+                            string name, int ack_by);
+    int asserted_edge = int'($ceil(assert_at));
+    int released_edge = int'($ceil(release_at));
+    bit ack_before = 1'b0;
+
+    while (reg_lock)
+      @(posedge clk_cfg);
+    reg_lock = 1'b1;
+    @(posedge clk_cfg);
+    while (cfg_ack === 1'b1)
+      @(posedge clk_cfg);
+    cut_acked = 1'b0;
+    cut_acked_after = 1'b0;
+    cut_window_done = 1'b0;
+
+    // The reset acts by the third edge after the pin falls and lasts until
+    // at least the edge after its release, so both outputs must be 0 there.
+    fork
+      begin
+        #(assert_at * CFG_PERIOD_NS);
+        rst_cfg_n = 1'b0;
+        #((release_at - assert_at) * CFG_PERIOD_NS);
+        rst_cfg_n = 1'b1;
+      end
+      begin
+        repeat (asserted_edge + 3)
+          @(posedge clk_cfg);
+        for (int e = asserted_edge + 3; e <= released_edge + 1; e++) begin
+          @(negedge clk_cfg);
+          if (cfg_ack !== 1'b0 || cfg_rdata !== '0)
+            fail($sformatf("%s: cfg_ack %b and cfg_rdata %h after edge %0d, inside the reset", name,
+                           cfg_ack, cfg_rdata, e));
+          @(posedge clk_cfg);
+        end
+        cut_window_done = 1'b1;
+      end
+    join_none
+
+    // cfg_req rises and falls at falling edges, and the other fields stay
+    // after the drop. Verilator can let a clk_cfg flop see a nonblocking
+    // write made in its own rising edge, which captured new fields with the
+    // old request when the drop was made there.
+    @(negedge clk_cfg);
+    cfg_req <= 1'b1;
+    cfg_write <= write;
+    cfg_addr <= address;
+    cfg_wdata <= data;
+    access_write = write;
+    access_address = address;
+    access_data = data;
+    cut_pending = 1'b1;
+    -> access_opened;
+    for (int e = 1; e <= drop_at; e++) begin
+      @(posedge clk_cfg);
+      @(negedge clk_cfg);
+      if (e == drop_at)
+        cfg_req <= 1'b0;
+      if (cfg_ack === 1'b1 && !ack_before) begin
+        if (cfg_rdata !== expected)
+          fail($sformatf("%s: acknowledged after edge %0d with %h, expected %h", name, e, cfg_rdata,
+                         expected));
+        if (e > released_edge)
+          cut_acked_after = 1'b1;
+        cut_acked = 1'b1;
+        access_rdata = cfg_rdata;
+        -> access_acked;
+      end
+      ack_before = cfg_ack === 1'b1;
+    end
+
+    if (drop_at >= released_edge + RESET_SETTLE && drop_at >= ack_by && !cut_acked_after)
+      fail($sformatf("%s: cfg_req held %0d edges past the release without an acknowledge", name,
+                     drop_at - released_edge));
+
+    // An unacknowledged write may or may not have been served
+    if (!cut_acked && write && address[11:2] == REG_IRQ_EN[11:2])
+      irq_enable_known = 1'b0;
+    reg_lock = 1'b0;
+  endtask
+
+  // A cut access, then an IRQ_EN write raised once cfg_req has been low for
+  // gap + 1 edges and cfg_ack is low, and its read-back
+  task automatic cut_point(string name, bit write, logic [11:0] address, logic [31:0] data,
+                           logic [31:0] expected, real assert_at, real release_at, int drop_at,
+                           int gap, logic [31:0] next, int ack_by = 0);
+    int failures_before = failures;
+    logic [31:0] rdata;
+    cut_points++;
+    cut_access(write, address, data, expected, assert_at, release_at, drop_at, name, ack_by);
+    if (!cut_acked)
+      cut_unacked_count++;
+    else if (cut_acked_after)
+      cut_acked_after_count++;
+    else
+      cut_acked_before_count++;
+    repeat (gap)
+      @(negedge clk_cfg);
+    reg_access(1'b1, REG_IRQ_EN, next, rdata, 1'b1);
+    reg_expect(REG_IRQ_EN, next, $sformatf("after the write behind %s", name));
+    wait (cut_window_done && rst_cfg_n);
+    if (failures > failures_before) begin
+      cut_failed_points++;
+      $display("%s: %0d failures", name, failures - failures_before);
+    end
+  endtask
+
+  // A sweep point. The pin falls in cycle pin (in cycle 1 after cfg_req has
+  // risen), and it is released 4 to 6 cycles later. Drop 0 is in the pin's
+  // first edge, and drops 1 to 9 run from three edges before to five after
+  // the release.
+  task automatic sweep_point(int kind, int pin, int drop, int gap, int ack_by);
+    int held_index = random_below(7);
+    int cut_index = (held_index + 1 + random_below(6)) % 7;
+    logic [31:0] next = 32'(plain_enables[random_below(7)] | WERR_EN);
+    int released_edge = pin + random_between(4, 6);
+    real assert_at = real'(pin - 1) + real'(random_between(pin == 1 ? 2600 : 100, 4900)) / 5000.0;
+    real release_at = real'(released_edge - 1) + real'(random_between(100, 4900)) / 5000.0;
+    int drop_at = drop == 0 ? pin : released_edge + drop - 4;
+    string name = $sformatf("%s, pin %0.3f to %0.3f, drop at %0d, gap %0d", kind_names[kind], assert_at,
+                            release_at, drop_at, gap);
+    reg_write(REG_IRQ_EN, 32'(plain_enables[held_index]));
+    reg_expect(REG_IRQ_EN, 32'(plain_enables[held_index]), "before a cut access");
+    cut_point(name, kind == 0, REG_IRQ_EN, 32'(plain_enables[cut_index]),
+              kind == 0 ? '0 : 32'(plain_enables[held_index]), assert_at, release_at, drop_at, gap, next,
+              ack_by);
+  endtask
+
+  // The slow sweep runs clk_core at 4.3 clk_cfg cycles, so that the phase
+  // of the two clocks moves from one core cycle to the next. The core's
+  // answer to a cut access then often comes after the reset has ended.
+  localparam real SLOW_CORE_PERIOD_NS = 21.5;
+
+  // On an idle port an access is captured at edge 1, and the core raises its
+  // acknowledge level at its third edge after that, 43 to 64.5 ns later.
+  // cfg_ack rises three edges after the first clk_cfg edge past that, at
+  // edge 4 + floor(8.6 to 12.9), which is 12 to 16.
+  localparam int SLOW_LATENCY_MIN = 12;
+  localparam int SLOW_LATENCY_MAX = 16;
+
+  task automatic run_cfg_access_reset();
+    real run_period = core_period_ns;
+
+    load_case("registers");
+    power_on();
+    reg_expect(REG_STATUS, 0, "after power-on");
+
+    // issue case 3, with the tile not yet programmed
+    reg_write(REG_SOFTMAX, 32'h5);
+    reg_expect(REG_SOFTMAX, 32'h5, "before case 3");
+    cut_point("case 3, read, pin 2.3 to 6.2, drop at 7, gap 1", 1'b0, REG_SOFTMAX, '0, 32'h5, 2.3,
+              6.2, 7, 1, 32'h5);
+
+    // tile held open with WERR set
+    reg_write(REG_IRQ_EN, 32'(DONE_EN));
+    program_tile(0);
+    vox_hold = 1'b1;
+    start_tile(0);
+    reg_write(REG_SOFTMAX, 32'h0000_0009);
+    reg_expect(REG_STATUS, STATUS_BUSY | STATUS_WERR, "after a write while BUSY");
+
+    // issue cases 1 and 2
+    reg_write(REG_IRQ_EN, 32'(DONE_EN));
+    reg_expect(REG_IRQ_EN, 32'(DONE_EN), "before case 1");
+    cut_point("case 1, write, pin 3.5 to 8.3, drop at 9, gap 1", 1'b1, REG_IRQ_EN, 32'h2, '0, 3.5,
+              8.3, 9, 1, 32'h5);
+    reg_write(REG_IRQ_EN, 32'(DONE_EN));
+    reg_expect(REG_IRQ_EN, 32'(DONE_EN), "before case 2");
+    cut_point("case 2, write, pin 0.8 to 7.1, drop at 1, gap 1", 1'b1, REG_IRQ_EN, 32'h2, '0, 0.8,
+              7.1, 1, 1, 32'h4);
+
+    // sweep at the run's clk_core period, pins in cycles 1 to 8
+    for (int kind = 0; kind < 2; kind++)
+      for (int pin = 1; pin <= 8; pin++)
+        for (int drop = 0; drop < 10; drop++)
+          for (int gap = 0; gap < 4; gap++)
+            sweep_point(kind, pin, drop, gap, 6);
+    reg_write(REG_IRQ_EN, 32'(DONE_EN));
+    reg_expect(REG_IRQ_EN, 32'(DONE_EN), "after the sweep");
+    $display("%0d cut accesses: %0d acknowledged before the reset acted, %0d after it, %0d never; %0d with failures",
+             cut_points, cut_acked_before_count, cut_acked_after_count, cut_unacked_count,
+             cut_failed_points);
+    $display("accesses away from resets acknowledged %0d to %0d edges after cfg_req rose",
+             clean_latency_min, clean_latency_max);
+
+    // Pins in cycles 1 to 8 cover two cycles on each side of the
+    // acknowledge only while it comes 3 to 6 edges after the raise. Sooner
+    // than that, the core cannot have served the access.
+    if (clean_latency_min < 3 || clean_latency_max > 6)
+      fail($sformatf("accesses away from resets acknowledged %0d to %0d edges after cfg_req rose, expected 3 to 6",
+                     clean_latency_min, clean_latency_max));
+
+    // Slow sweep, with one random gap a point. Pins run from cycle 1, where
+    // the reset can end before the answer, to two cycles past the latest
+    // acknowledge, as in the sweep above.
+    set_core_period(SLOW_CORE_PERIOD_NS);
+    cut_points = 0;
+    cut_failed_points = 0;
+    cut_acked_before_count = 0;
+    cut_acked_after_count = 0;
+    cut_unacked_count = 0;
+    idle_latency_min = 1000;
+    idle_latency_max = 0;
+    for (int kind = 0; kind < 2; kind++)
+      for (int pin = 1; pin <= SLOW_LATENCY_MAX + 2; pin++)
+        for (int drop = 0; drop < 10; drop++)
+          sweep_point(kind, pin, drop, random_below(4), SLOW_LATENCY_MAX);
+    reg_write(REG_IRQ_EN, 32'(DONE_EN));
+    reg_expect(REG_IRQ_EN, 32'(DONE_EN), "after the slow sweep");
+    set_core_period(run_period);
+    $display("%0d cut accesses with clk_core at %0.1f ns: %0d acknowledged before the reset acted, %0d after it, %0d never; %0d with failures",
+             cut_points, SLOW_CORE_PERIOD_NS, cut_acked_before_count, cut_acked_after_count,
+             cut_unacked_count, cut_failed_points);
+    $display("accesses on an idle port acknowledged %0d to %0d edges after cfg_req rose",
+             idle_latency_min, idle_latency_max);
+
+    // In Verilator the monitor sees a request raised at a rising edge in that
+    // same edge, one edge before the port captures it, so one more is allowed.
+    if (idle_latency_min > idle_latency_max || idle_latency_min < SLOW_LATENCY_MIN ||
+        idle_latency_max > SLOW_LATENCY_MAX + 1)
+      fail($sformatf("accesses on an idle port acknowledged %0d to %0d edges after cfg_req rose, expected %0d to %0d",
+                     idle_latency_min, idle_latency_max, SLOW_LATENCY_MIN, SLOW_LATENCY_MAX + 1));
+
+    // the tile has run on through every reset
+    reg_write(REG_STATUS, STATUS_WERR);
+    vox_hold = 1'b0;
+    end_tile(0);
+    clear_tile(0);
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1898,12 +2228,16 @@
       "stalls": run_stalls();
       "latency300": run_latency300();
       "core_reset": run_core_reset();
-      "cfg_reset": run_cfg_reset();
+      "cfg_reset": begin
+        run_cfg_reset();
+        run_cfg_access_reset();
+      end
       "reset_phase": run_reset_phase();
       "edge_tiles": run_edge_tiles();
       "back_to_back": run_back_to_back();
       "registers": run_registers();
       "softmax_timing": run_softmax_timing();
+      "cfg_access_reset": run_cfg_access_reset();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     core_cycles(20);
