// Window and pad units against a reference sort in the bench
module front_window_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rst_por = 1'b1;
  logic         start = 1'b0;
  logic [4:0]   window_edge = 5'd8;
  logic         shift = 1'b0;
  logic         order = 1'b0;
  logic [4:0]   grid_x = 5'd1;
  logic [4:0]   grid_y = 5'd1;
  logic [11:0]  kept_count;
  logic [11:0]  drop_count;
  logic         drop;
  logic         vox_valid = 1'b0;
  logic         vox_ready;
  logic [63:0]  vox_data = '0;
  logic         vox_last = 1'b0;
  logic         walk_start;
  logic [255:0] occupied;
  logic         occupied_clear;
  logic [7:0]   occupied_clear_window;
  logic         walk_table_read;
  logic [7:0]   walk_table_addr;
  logic [22:0]  walk_table_rdata;
  logic         walk_index_read;
  logic [7:0]   walk_index_row;
  logic [63:0]  index_rdata0;
  logic [63:0]  index_rdata1;
  logic         set_valid;
  logic         set_ready = 1'b0;
  logic [351:0] set_index;
  logic [31:0]  set_mask;
  logic         set_last;
  logic         set_empty;

  swa_window u_window (.*);
  swa_pad u_pad (.*);

  always #5 clk = !clk;

  // reference
  typedef struct {
    int count;
    int index [32];
    bit last;
  } set_t;

  set_t expected [$];
  int   lists [256][$];
  int   errors = 0;
  int   sets_seen = 0;
  int   sets_checked = 0;
  int   drops_seen = 0;
  int   expect_kept;
  int   expect_drop;
  int   ready_percent = 100;
  int   valid_percent = 100;
  int   cycle = 0;
  int   last_beat_cycle;
  int   first_set_cycle;
  int   worst_first_set = 0;
  bit   checking = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (drop)
      drops_seen <= drops_seen + 1;
  end

  function automatic int window_of(int x, int y);
    int s;
    int wx;
    int wy;
    s = shift ? window_edge / 2 : 0;
    wx = (x + s) / window_edge;
    wy = (y + s) / window_edge;
    if (wx >= grid_x || wy >= grid_y)
      return -1;
    return order ? wx * grid_y + wy : wy * grid_x + wx;
  endfunction

  function automatic void build_expected();
    set_t s;
    int total;
    total = 0;
    for (int w = 0; w < 256; w++)
      total += lists[w].size();
    s.count = 0;
    s.last = 1'b0;
    for (int w = 0; w < 256; w++) begin
      for (int i = 0; i < lists[w].size(); i++) begin
        s.index[s.count] = lists[w][i];
        s.count++;
        total--;
        if (s.count == 32 || i == lists[w].size() - 1) begin
          s.last = total == 0;
          expected.push_back(s);
          s.count = 0;
        end
      end
      lists[w].delete();
    end
    if (expected.size() == 0) begin
      s.count = 0;
      s.last = 1'b1;
      expected.push_back(s);
    end
  endfunction

  // set receiver
  always @(posedge clk) begin
    if (set_valid && set_ready && checking) begin
      if (expected.size() == 0) begin
        $display("ERROR: unexpected set");
        errors++;
      end else begin
        set_t s;
        s = expected.pop_front();
        if (sets_seen == 0)
          first_set_cycle = cycle;
        if (set_mask != 32'((33'd1 << s.count) - 1) || set_last != s.last || set_empty != (s.count == 0)) begin
          $display("ERROR: set %0d mask %h last %b empty %b, expected count %0d last %b", sets_seen, set_mask, set_last, set_empty, s.count, s.last);
          errors++;
        end
        for (int t = 0; t < s.count; t++)
          if (set_index[11 * t +: 11] != 11'(s.index[t])) begin
            $display("ERROR: set %0d token %0d index %0d, expected %0d", sets_seen, t, set_index[11 * t +: 11], s.index[t]);
            errors++;
          end
      end
      sets_seen <= sets_seen + 1;
      sets_checked <= sets_checked + 1;
    end
  end

  always @(negedge clk)
    set_ready <= ($urandom % 100) < ready_percent;

  task automatic send_beat(input logic [63:0] data, input bit last);
    while (($urandom % 100) >= valid_percent)
      @(negedge clk);
    vox_valid = 1'b1;
    vox_data = data;
    vox_last = last;
    @(posedge clk);
    while (!vox_ready)
      @(posedge clk);
    last_beat_cycle = cycle;
    @(negedge clk);
    vox_valid = 1'b0;
  endtask

  task automatic start_tile();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    sets_seen = 0;
    drops_seen = 0;
    expect_kept = 0;
    expect_drop = 0;
  endtask

  // one tile of count beats; none_percent of them carry no voxel
  task automatic run_tile(input int count, input int span_x, input int span_y, input int none_percent);
    int index;
    int x;
    int y;
    int w;
    start_tile();
    index = 0;
    for (int b = 0; b < count; b++) begin
      logic [63:0] data;
      x = $urandom % span_x;
      y = $urandom % span_y;
      data = {32'd0, 16'(y), 16'(x)};
      if (($urandom % 100) < none_percent) begin
        data[63] = 1'b1;
        data[62:32] = $urandom;
      end else begin
        w = window_of(x, y);
        if (index >= 2048 || w < 0) begin
          expect_drop++;
        end else begin
          lists[w].push_back(index);
          expect_kept++;
        end
        index++;
      end
      send_beat(data, b == count - 1);
    end
    build_expected();
    wait_walk();
  endtask

  task automatic wait_walk();
    int timeout;
    timeout = 0;
    while (expected.size() != 0 && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (4) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d sets missing", expected.size());
      errors++;
      expected.delete();
    end
    if (kept_count != 12'(expect_kept) || drop_count != 12'(expect_drop > 4095 ? 4095 : expect_drop) || drops_seen != expect_drop) begin
      $display("ERROR: kept %0d dropped %0d pulses %0d, expected %0d %0d", kept_count, drop_count, drops_seen, expect_kept, expect_drop);
      errors++;
    end
    if (occupied != '0) begin
      $display("ERROR: occupancy left after the walk");
      errors++;
    end
  endtask

  task automatic configure(input int e, input bit s, input bit o, input int gx, input int gy);
    window_edge = 5'(e);
    shift = s;
    order = o;
    grid_x = 5'(gx);
    grid_y = 5'(gy);
  endtask

  // window ids of every coordinate up to past the grid, one tile per axis
  task automatic sweep_ids();
    int s;
    int w;
    int index;
    for (int axis = 0; axis < 2; axis++) begin
      start_tile();
      index = 0;
      for (int c = 0; c < 16 * window_edge + 2; c++) begin
        int x;
        int y;
        x = axis == 0 ? c : 3;
        y = axis == 0 ? 5 : c;
        w = window_of(x, y);
        if (w < 0) begin
          expect_drop++;
        end else begin
          lists[w].push_back(index);
          expect_kept++;
        end
        index++;
        send_beat({32'd0, 16'(y), 16'(x)}, 1'b0);
      end
      // far coordinates whose low bits fall inside the grid
      for (int f = 1; f < 128; f = f * 2) begin
        s = 512 * f + 3;
        expect_drop++;
        send_beat(axis == 0 ? {32'd0, 16'd0, 16'(s)} : {32'd0, 16'(s), 16'd0}, 1'b0);
      end
      s = 65535;
      expect_drop++;
      send_beat({32'd0, 16'(s), 16'(s)}, 1'b1);
      build_expected();
      wait_walk();
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    rst_por = 1'b0;
    repeat (2) @(negedge clk);

    // empty tile, then a tile whose voxels are all dropped
    start_tile();
    send_beat(64'h8000_0000_0000_0000, 1'b1);
    build_expected();
    wait_walk();
    configure(8, 0, 0, 1, 1);
    run_tile(5, 200, 200, 0);
    run_tile(3, 100, 100, 0);

    // window ids: every edge, shift and order, full and partial grids
    for (int e = 8; e <= 16; e++)
      for (int s = 0; s < 2; s++)
        for (int o = 0; o < 2; o++) begin
          configure(e, s, o, 16, 16);
          sweep_ids();
          configure(e, s, o, 1 + $urandom % 16, 1 + $urandom % 16);
          sweep_ids();
        end

    // random tiles with back-pressure on both sides
    ready_percent = 60;
    valid_percent = 70;
    for (int n = 0; n < 60; n++) begin
      configure(8 + $urandom % 9, $urandom % 2, $urandom % 2, 1 + $urandom % 16, 1 + $urandom % 16);
      run_tile(1 + $urandom % 400, 1 + $urandom % 300, 1 + $urandom % 300, n % 4 == 0 ? 5 : 0);
    end

    // long lists and the 2048-voxel limit
    ready_percent = 100;
    valid_percent = 100;
    configure(16, 0, 1, 2, 1);
    run_tile(2100, 32, 16, 0);
    configure(8, 1, 0, 16, 16);
    run_tile(2048, 136, 136, 0);
    configure(8, 0, 0, 1, 1);
    run_tile(4200, 4000, 4000, 0);
    ready_percent = 20;
    configure(12, 1, 1, 3, 2);
    run_tile(300, 40, 30, 0);

    // walk latency with the gather engine always ready: one window of 32
    ready_percent = 100;
    configure(16, 0, 0, 1, 1);
    run_tile(32, 16, 16, 0);
    $display("first set %0d cycles after the last beat", first_set_cycle - last_beat_cycle);
    if (first_set_cycle - last_beat_cycle > 48) begin
      $display("ERROR: walk to the first set too slow");
      errors++;
    end

    // A core reset in mid-tile: the rest of the tile is discarded, and the
    // next tile runs normally.
    configure(10, 1, 0, 8, 8);
    start_tile();
    for (int b = 0; b < 20; b++)
      send_beat({32'd0, 16'($urandom % 80), 16'($urandom % 80)}, 1'b0);
    @(negedge clk);
    rst = 1'b1;
    vox_valid = 1'b1;
    repeat (3) begin
      @(posedge clk);
      if (vox_ready) begin
        $display("ERROR: vox_ready during reset");
        errors++;
      end
    end
    @(negedge clk);
    rst = 1'b0;
    vox_valid = 1'b0;
    for (int b = 0; b < 30; b++) begin
      send_beat({32'd0, 16'($urandom % 80), 16'($urandom % 80)}, b == 29);
      if (b < 29 && !vox_ready) begin
        $display("ERROR: discarding beats should keep vox_ready high");
        errors++;
      end
    end
    repeat (10) @(posedge clk);
    if (vox_ready || walk_start || set_valid || kept_count != 0) begin
      $display("ERROR: discarded tile left traces");
      errors++;
    end
    run_tile(100, 80, 80, 0);

    // a core reset during the walk, then a start while still discarding
    ready_percent = 10;
    checking = 1'b0;
    configure(8, 0, 0, 4, 4);
    start_tile();
    for (int b = 0; b < 200; b++)
      send_beat({32'd0, 16'($urandom % 32), 16'($urandom % 32)}, b == 199);
    repeat (30) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    if (occupied != '0) begin
      $display("ERROR: occupancy survived the reset");
      errors++;
    end
    @(negedge clk);
    checking = 1'b1;
    expected.delete();
    for (int w = 0; w < 256; w++)
      lists[w].delete();
    ready_percent = 100;
    run_tile(50, 32, 32, 0);
    start_tile();
    for (int b = 0; b < 5; b++)
      send_beat({32'd0, 16'd1, 16'd1}, 1'b0);
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    run_tile_after_discard();

    $display("%0d sets checked", sets_checked);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  // start first, then the producer finishes the aborted tile and sends a new one
  task automatic run_tile_after_discard();
    int index;
    int w;
    start_tile();
    for (int b = 0; b < 7; b++)
      send_beat({32'd0, 16'd2, 16'd2}, b == 6);
    index = 0;
    for (int b = 0; b < 40; b++) begin
      int x;
      int y;
      x = $urandom % 32;
      y = $urandom % 32;
      w = window_of(x, y);
      lists[w].push_back(index);
      expect_kept++;
      index++;
      send_beat({32'd0, 16'(y), 16'(x)}, b == 39);
    end
    build_expected();
    wait_walk();
  endtask

endmodule
