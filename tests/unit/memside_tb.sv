// Unit bench of the gather and scatter engines
module memside_tb;

  parameter int LATENCY = 100;
  parameter int PRESSURE = 1;   // random back-pressure and core resets
  parameter int PHASE = 64;     // cycles of a score or output phase
  parameter int TILES = 12;

  localparam int MEM_Q = 0;
  localparam int MEM_K = 1;
  localparam int MEM_V = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_por = 1'b1;
  longint cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [31:0] q_base;
  logic [31:0] k_base;
  logic [31:0] v_base;
  logic [31:0] in_stride;
  logic [31:0] out_base;
  logic [31:0] out_stride;
  logic [2:0]  heads;

  logic         set_valid = 1'b0;
  logic         set_ready;
  logic [351:0] set_index;
  logic [31:0]  set_mask;
  logic         set_last;
  logic         set_empty;
  logic         gth_req_valid;
  logic         gth_req_ready = 1'b0;
  logic [31:0]  gth_req_addr;
  logic         gth_rsp_valid = 1'b0;
  logic         gth_rsp_ready;
  logic [255:0] gth_rsp_data;
  logic         hs_valid;
  logic         hs_ready = 1'b0;
  logic [31:0]  hs_mask;
  logic         hs_last;
  logic         row_valid;
  logic         row_ready = 1'b0;
  logic [1:0]   row_mem;
  logic         row_slot;
  logic [4:0]   row_token;
  logic [255:0] row_data;
  logic         rel [3];
  logic         record_valid;
  logic         record_ready;
  logic [351:0] record_index;
  logic [31:0]  record_mask;
  logic [1:0]   record_head;
  logic         record_last;
  logic         record_empty;
  logic         out_valid = 1'b0;
  logic         out_ready;
  logic [4:0]   out_token;
  logic [255:0] out_data;
  logic         sct_valid;
  logic         sct_ready = 1'b0;
  logic [31:0]  sct_addr;
  logic [255:0] sct_data;
  logic         tile_done;

  initial begin
    rel[0] = 1'b0;
    rel[1] = 1'b0;
    rel[2] = 1'b0;
  end

  swa_gather u_gather (
    .clk, .rst, .rst_por,
    .q_base, .k_base, .v_base, .in_stride, .heads,
    .set_valid, .set_ready, .set_index, .set_mask, .set_last, .set_empty,
    .gth_req_valid, .gth_req_ready, .gth_req_addr,
    .gth_rsp_valid, .gth_rsp_ready, .gth_rsp_data,
    .hs_valid, .hs_ready, .hs_mask, .hs_last,
    .row_valid, .row_ready, .row_mem, .row_slot, .row_token, .row_data,
    .rel_q(rel[MEM_Q]), .rel_k(rel[MEM_K]), .rel_v(rel[MEM_V]),
    .record_valid, .record_ready, .record_index, .record_mask,
    .record_head, .record_last, .record_empty
  );

  swa_scatter u_scatter (
    .clk, .rst, .rst_por,
    .out_base, .out_stride,
    .out_valid, .out_ready, .out_token, .out_data,
    .sct_valid, .sct_ready, .sct_addr, .sct_data,
    .tile_done,
    .record_valid, .record_ready, .record_index, .record_mask,
    .record_head, .record_last, .record_empty
  );

  int errors = 0;

  task automatic fail(string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  function automatic logic [255:0] memory_word(logic [31:0] addr);
    logic [255:0] word;
    for (int w = 0; w < 8; w++) begin
      word[32*w +: 32] = addr * (2 * w + 1) + 32'(w);
    end
    return word;
  endfunction

  function automatic logic [255:0] output_word(int tile, int hs, int token);
    logic [255:0] word;
    for (int w = 0; w < 8; w++) begin
      word[32*w +: 32] = {8'(tile), 8'(hs), 8'(token), 8'(w)};
    end
    return word;
  endfunction

  // tile description
  int tile = 0;
  int set_count;
  int set_size [8];
  logic [10:0] set_idx [8][32];
  int hs_total;
  int hs_set [32];
  int hs_head [32];

  function automatic logic [31:0] base_of(int mem);
    return mem == MEM_Q ? q_base : mem == MEM_K ? k_base : v_base;
  endfunction

  function automatic logic [31:0] in_addr(int mem, int hs, int token);
    return base_of(mem) + 32'(set_idx[hs_set[hs]][token]) * in_stride + 32'(hs_head[hs] * 32);
  endfunction

  // expected traffic
  typedef struct {
    logic [31:0] addr;
    int mem;
    int hs;
  } request_t;

  typedef struct {
    logic [31:0]  addr;
    logic [255:0] data;
  } write_t;

  request_t expect_req [$];
  write_t expect_write [$];

  task automatic plan_group(int mem, int hs);
    for (int t = 0; t < set_size[hs_set[hs]]; t++) begin
      expect_req.push_back('{in_addr(mem, hs, t), mem, hs});
    end
  endtask

  task automatic plan_tile();
    expect_req.delete();
    expect_write.delete();
    hs_total = 0;
    for (int s = 0; s < set_count; s++) begin
      for (int h = 0; h < int'(heads); h++) begin
        hs_set[hs_total] = s;
        hs_head[hs_total] = h;
        hs_total++;
      end
    end
    for (int n = 0; n < hs_total; n++) begin
      plan_group(MEM_K, n);
      plan_group(MEM_Q, n);
      if (n > 0) begin
        plan_group(MEM_V, n - 1);
      end
    end
    if (hs_total > 0) begin
      plan_group(MEM_V, hs_total - 1);
    end
    for (int n = 0; n < hs_total; n++) begin
      for (int t = 0; t < set_size[hs_set[n]]; t++) begin
        expect_write.push_back('{out_base + 32'(set_idx[hs_set[n]][t]) * out_stride
                                 + 32'(hs_head[n] * 32), output_word(tile, n, t)});
      end
    end
  endtask

  // core reset bookkeeping
  logic abort = 1'b0;
  logic hold_req = 1'b0;
  logic hold_write = 1'b0;
  logic rst_old = 1'b1;
  logic held_req = 1'b0;
  logic [31:0] held_req_addr;
  logic held_write = 1'b0;
  logic [31:0] held_write_addr;

  // only the request and the write in the port registers when a core reset
  // starts may leave for the aborted tile
  always @(posedge clk) begin
    rst_old <= rst;
  end

  // set source
  int set_next = 0;
  int set_sent = 0;

  always @(posedge clk) begin
    if (rst || abort) begin
      set_valid <= 1'b0;
    end else begin
      if (set_valid && set_ready) begin
        set_sent++;
      end
      if (set_sent < set_next && (!set_valid || set_ready) && (PRESSURE == 0 || $urandom_range(3) != 0)) begin
        set_valid <= 1'b1;
        // indices of padded tokens are undefined
        for (int t = 0; t < 32; t++) begin
          set_index[11*t +: 11] <= t < set_size[set_sent] ? set_idx[set_sent][t] : 11'bx;
          set_mask[t] <= t < set_size[set_sent];
        end
        set_last <= set_sent == set_count - 1;
        set_empty <= set_count == 0;
      end else if (set_valid && set_ready) begin
        set_valid <= 1'b0;
      end
    end
  end

  // memory with a fixed latency and in-order responses
  typedef struct {
    logic [31:0] addr;
    longint due;
  } pending_t;

  pending_t memory_queue [$];
  logic req_old_valid = 1'b0;
  logic req_old_taken = 1'b0;

  // release counts and head-set count of the sequencer stand-in
  int released [3];
  int hs_seen = 0;
  logic [31:0] present [3][2];

  always @(posedge clk) begin
    logic next_valid;
    if (gth_rsp_valid && gth_rsp_ready) begin
      void'(memory_queue.pop_front());
      next_valid = 1'b0;
    end else begin
      next_valid = gth_rsp_valid;
    end
    if (rst && !rst_old) begin
      held_req = gth_req_valid;
      held_req_addr = gth_req_addr;
    end
    if (rst && gth_rsp_ready) begin
      fail("response port ready during reset");
    end
    // a request becomes visible only after its memory half is free
    if (gth_req_valid && !rst && !held_req && (!req_old_valid || req_old_taken) && expect_req.size() > 0) begin
      if (expect_req[0].hs >= 2 && released[expect_req[0].mem] < expect_req[0].hs - 1) begin
        fail("request issued before its memory half was released");
      end
    end
    if (gth_req_valid && gth_req_ready) begin
      memory_queue.push_back('{gth_req_addr, cycle + LATENCY});
      if (memory_queue.size() > 16) begin
        fail("more than 16 requests outstanding");
      end
      if (rst || held_req) begin
        if (!held_req || gth_req_addr != held_req_addr) begin
          fail("request of an aborted tile other than the held one");
        end
        held_req = 1'b0;
      end else begin
        if (expect_req.size() == 0) begin
          fail("request beyond the tile");
        end else begin
          if (expect_req[0].addr != gth_req_addr) begin
            fail($sformatf("request %h, expected %h (mem %0d head-set %0d)", gth_req_addr,
                           expect_req[0].addr, expect_req[0].mem, expect_req[0].hs));
          end
          void'(expect_req.pop_front());
        end
      end
    end
    req_old_valid <= gth_req_valid;
    req_old_taken <= gth_req_valid && gth_req_ready;
    if (!next_valid && memory_queue.size() > 0 && memory_queue[0].due <= cycle
        && (PRESSURE == 0 || $urandom_range(3) != 0)) begin
      next_valid = 1'b1;
    end
    gth_rsp_valid <= next_valid;
    gth_rsp_data <= memory_queue.size() > 0 ? memory_word(memory_queue[0].addr) : 256'd0;
    gth_req_ready <= !hold_req && (PRESSURE == 0 || $urandom_range(9) < 7);
  end

  // sequencer stand-in: descriptors and rows
  always @(posedge clk) begin
    if (rst || abort) begin
      hs_ready <= 1'b0;
      row_ready <= 1'b0;
    end else begin
      if (hs_valid && hs_ready) begin
        if (hs_seen >= hs_total) begin
          fail("head-set descriptor beyond the tile");
        end else begin
          if (hs_mask != 32'((64'd1 << set_size[hs_set[hs_seen]]) - 1)) begin
            fail("head-set mask");
          end
          if (hs_last != (hs_seen == hs_total - 1)) begin
            fail("head-set last flag");
          end
        end
        hs_seen++;
      end
      if (row_valid && row_ready) begin
        int mem;
        int n;
        int t;
        logic [255:0] want;
        mem = int'(row_mem);
        t = int'(row_token);
        n = released[mem] % 2 == int'(row_slot) ? released[mem] : released[mem] + 1;
        if (mem > MEM_V || n >= hs_total) begin
          fail("row for no head-set");
        end else begin
          if (n >= hs_seen) begin
            fail("row ahead of its head-set descriptor");
          end
          if (present[mem][row_slot][t]) begin
            fail($sformatf("row mem %0d slot %0d token %0d delivered twice", mem, row_slot, t));
          end
          present[mem][row_slot][t] = 1'b1;
          want = t < set_size[hs_set[n]] ? memory_word(in_addr(mem, n, t)) : 256'd0;
          if (row_data != want) begin
            fail($sformatf("row data mem %0d head-set %0d token %0d", mem, n, t));
          end
        end
      end
      hs_ready <= PRESSURE == 0 || $urandom_range(3) == 0;
      row_ready <= PRESSURE == 0 || $urandom_range(2) != 0;
    end
  end

  // sequencer stand-in: phases S0 S1 O0 S2 O1 ... O(N-1)
  int stall = 0;
  logic engine_busy = 1'b0;

  task automatic pulse(int mem);
    int slot;
    slot = released[mem] % 2;
    if (present[mem][slot] != '1) begin
      fail("release of an incomplete half");
    end
    present[mem][slot] = '0;
    released[mem]++;
    rel[mem] = 1'b1;
    @(negedge clk);
    rel[mem] = 1'b0;
  endtask

  task automatic wait_half(int mem, int n, logic count);
    while (!abort && !(hs_seen > n && released[mem] == n && present[mem][n % 2] == '1)) begin
      if (count) begin
        stall++;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_cycles(int cycles);
    for (int c = 0; c < cycles && !abort; c++) begin
      @(negedge clk);
    end
  endtask

  task automatic score(int n);
    wait_half(MEM_K, n, n > 1);
    if (!abort) begin
      pulse(MEM_K);
    end
    wait_half(MEM_Q, n, n > 1);
    wait_cycles(PRESSURE == 0 ? PHASE : $urandom_range(PHASE, 1));
    if (!abort) begin
      pulse(MEM_Q);
    end
  endtask

  task automatic output_phase(int n);
    wait_half(MEM_V, n, 1'b1);
    for (int i = 0; i < 32 && !abort; i++) begin
      wait_cycles(PRESSURE == 0 ? PHASE / 32 - 1 : $urandom_range(PHASE / 16));
      out_valid = !abort;
      out_token = 5'(i);
      out_data = output_word(tile, n, i);
      @(negedge clk);
      while (!abort && !out_took) begin
        @(negedge clk);
      end
      out_valid = 1'b0;
    end
    if (!abort) begin
      pulse(MEM_V);
    end
  endtask

  task automatic engine();
    engine_busy = 1'b1;
    if (hs_total > 0) begin
      score(0);
    end
    for (int n = 1; n < hs_total && !abort; n++) begin
      score(n);
      output_phase(n - 1);
    end
    if (hs_total > 0 && !abort) begin
      output_phase(hs_total - 1);
    end
    out_valid = 1'b0;
    engine_busy = 1'b0;
  endtask

  // scatter sink
  int done_count = 0;
  logic out_took = 1'b0;

  always @(posedge clk) begin
    if (rst && !rst_old) begin
      held_write = sct_valid;
      held_write_addr = sct_addr;
    end
    if (tile_done) begin
      done_count++;
    end
    if (sct_valid && sct_ready) begin
      if (rst || held_write) begin
        if (!held_write || sct_addr != held_write_addr) begin
          fail("scatter write of an aborted tile other than the held one");
        end
        held_write = 1'b0;
      end else begin
        if (expect_write.size() == 0) begin
          fail("scatter write beyond the tile");
        end else begin
          if (expect_write[0].addr != sct_addr || expect_write[0].data != sct_data) begin
            fail($sformatf("scatter write %h, expected %h", sct_addr, expect_write[0].addr));
          end
          void'(expect_write.pop_front());
        end
      end
    end
    out_took <= out_valid && out_ready;
    sct_ready <= !hold_write && (PRESSURE == 0 || $urandom_range(2) != 0);
  end

  // offers held until taken, the port registers also through a core reset
  logic [31:0]  old_req_addr;
  logic [31:0]  old_sct_addr;
  logic [255:0] old_sct_data;
  logic         old_req_wait = 1'b0;
  logic         old_sct_wait = 1'b0;
  logic         old_row_wait = 1'b0;
  logic [263:0] old_row;

  always @(posedge clk) begin
    if (old_req_wait && (!gth_req_valid || gth_req_addr != old_req_addr)) begin
      fail("gather request dropped or changed before it was taken");
    end
    if (old_sct_wait && (!sct_valid || sct_addr != old_sct_addr || sct_data != old_sct_data)) begin
      fail("scatter write dropped or changed before it was taken");
    end
    if (old_row_wait && !rst && (!row_valid || {row_mem, row_slot, row_token, row_data} != old_row)) begin
      fail("row offer changed before it was taken");
    end
    old_req_wait <= !rst_por && gth_req_valid && !gth_req_ready;
    old_req_addr <= gth_req_addr;
    old_sct_wait <= !rst_por && sct_valid && !sct_ready;
    old_sct_addr <= sct_addr;
    old_sct_data <= sct_data;
    old_row_wait <= !rst && row_valid && !row_ready;
    old_row <= {row_mem, row_slot, row_token, row_data};
  end

  // tiles
  task automatic new_tile(int sets, int sizes [8], int head_count);
    tile++;
    set_count = sets;
    heads = 3'(head_count);
    q_base = {$urandom, 5'd0};
    k_base = {$urandom, 5'd0};
    v_base = {$urandom, 5'd0};
    in_stride = {$urandom_range(32'h7ff), 5'd0};
    out_base = {$urandom, 5'd0};
    out_stride = {$urandom_range(32'h7ff), 5'd0};
    for (int s = 0; s < 8; s++) begin
      set_size[s] = sizes[s];
      for (int t = 0; t < 32; t++) begin
        set_idx[s][t] = 11'($urandom);
      end
    end
    plan_tile();
    for (int m = 0; m < 3; m++) begin
      released[m] = 0;
      present[m][0] = '0;
      present[m][1] = '0;
    end
    hs_seen = 0;
    stall = 0;
    set_sent = 0;
    set_next = sets == 0 ? 1 : sets;
  endtask

  task automatic finish_tile(longint start);
    longint limit;
    limit = start + 200000;
    while (done_count == 0 && cycle < limit) begin
      @(negedge clk);
    end
    if (done_count != 1) begin
      fail($sformatf("tile %0d: %0d done pulses", tile, done_count));
    end
    repeat (20) @(negedge clk);
    if (done_count != 1 || expect_req.size() != 0 || expect_write.size() != 0 || engine_busy) begin
      fail($sformatf("tile %0d left %0d requests, %0d writes, %0d done pulses", tile,
                     expect_req.size(), expect_write.size(), done_count));
    end
    done_count = 0;
    if (PRESSURE == 0 && stall != 0) begin
      fail("the engine waited for rows after the fill");
    end
    $display("tile %0d: %0d head-sets, %0d cycles, engine waited %0d cycles after the fill",
             tile, hs_total, cycle - start, stall);
  endtask

  task automatic run_tile(int sets, int sizes [8], int head_count);
    longint start;
    new_tile(sets, sizes, head_count);
    start = cycle;
    fork
      engine();
    join_none
    finish_tile(start);
  endtask

  // reset of the core alone in mid-traffic, then a full tile
  task automatic reset_tile(int sets, int sizes [8], int after);
    new_tile(sets, sizes, $urandom_range(4, 1));
    fork
      engine();
    join_none
    repeat (after) @(negedge clk);
    if ($urandom_range(1) == 1) begin
      while (!out_valid && engine_busy) begin
        @(negedge clk);
      end
    end
    hold_req = $urandom_range(1);
    hold_write = $urandom_range(1);
    repeat ($urandom_range(40)) @(negedge clk);
    hold_write = $urandom_range(1);
    @(negedge clk);
    abort = 1'b1;
    rst = 1'b1;
    repeat ($urandom_range(6, 1)) @(negedge clk);
    while (engine_busy) begin
      @(negedge clk);
    end
    rst = 1'b0;
    abort = 1'b0;
    hold_req = 1'b0;
    hold_write = 1'b0;
    $display("core reset after %0d cycles: %0d responses owed, request held %0d, write held %0d",
             after, memory_queue.size(), held_req, held_write);
    done_count = 0;
  endtask

  int sizes [8];

  initial begin
    heads = 3'd1;
    repeat (4) @(negedge clk);
    rst_por = 1'b0;
    rst = 1'b0;

    // the sustained workload: windows of 1, 33 and 64 voxels, four heads
    sizes = '{1, 32, 1, 32, 32, 0, 0, 0};
    run_tile(5, sizes, 4);

    // an empty tile
    run_tile(0, sizes, 1);

    for (int k = 0; k < TILES; k++) begin
      for (int s = 0; s < 8; s++) begin
        sizes[s] = $urandom_range(3) == 0 ? 32 : $urandom_range(32, 1);
      end
      if (PRESSURE != 0 && k % 2 == 1) begin
        reset_tile($urandom_range(6, 1), sizes, $urandom_range(3000, 20));
      end
      run_tile($urandom_range(6, 1), sizes, $urandom_range(4, 1));
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
