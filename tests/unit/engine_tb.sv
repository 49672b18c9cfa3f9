// Unit testbench of swa_engine against the arithmetic of the specification
`timescale 1ns/1ps

module engine_tb;

  parameter int LANES = 32;

  localparam int MAX_HEADSETS = 80;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [3:0]   sm_shift;
  logic [15:0]  rq_mult;
  logic [4:0]   rq_shift;
  logic         hs_valid = 1'b0;
  logic         hs_ready;
  logic [31:0]  hs_mask;
  logic         hs_last;
  logic         row_valid = 1'b0;
  logic         row_ready;
  logic [1:0]   row_mem;
  logic         row_slot;
  logic [4:0]   row_token;
  logic [255:0] row_data;
  logic         rel_q;
  logic         rel_k;
  logic         rel_v;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [4:0]   out_token;
  logic [255:0] out_data;

  always #0.5 clk = !clk;

  swa_engine #(
    .LANES (LANES)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .sm_shift  (sm_shift),
    .rq_mult   (rq_mult),
    .rq_shift  (rq_shift),
    .hs_valid  (hs_valid),
    .hs_ready  (hs_ready),
    .hs_mask   (hs_mask),
    .hs_last   (hs_last),
    .row_valid (row_valid),
    .row_ready (row_ready),
    .row_mem   (row_mem),
    .row_slot  (row_slot),
    .row_token (row_token),
    .row_data  (row_data),
    .rel_q     (rel_q),
    .rel_k     (rel_k),
    .rel_v     (rel_v),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_token (out_token),
    .out_data  (out_data)
  );

  // head-set data: memory 0 query, 1 key, 2 value
  byte          vectors [MAX_HEADSETS][3][32][32];
  logic [31:0]  masks [MAX_HEADSETS];
  logic [255:0] expected [MAX_HEADSETS][32];

  int           errors = 0;
  int           received = 0;
  int           expected_count = 0;
  int           gap_percent = 0;
  int           stall_percent = 0;
  int           released [3];
  int           cases [5];
  int           accepted_descriptors;
  longint       cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  localparam int EXP [16] = '{32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196,
                              23170, 22188, 21247, 20347, 19484, 18658, 17867, 17109};

  // reference model
  function automatic int saturate(longint value, longint low, longint high);
    if (value > high)
      return int'(high);
    if (value < low)
      return int'(low);
    return int'(value);
  endfunction

  function automatic int requantize(longint value, int mult, int shift);
    longint y;
    longint q;
    longint remainder;
    longint half;
    y = value * mult;
    q = y >>> shift;
    remainder = y - (q <<< shift);
    half = shift == 0 ? 0 : longint'(1) <<< (shift - 1);
    if (shift != 0 && remainder == half)
      cases[3]++;
    if (shift != 0 && (remainder > half || (remainder == half && q[0])))
      q = q + 1;
    if (q > 127 || q < -128)
      cases[4]++;
    return saturate(q, -128, 127);
  endfunction

  task automatic compute_expected(int g, int softmax_shift, int mult, int shift);
    int     score [32][32];
    int     prob [32][32];
    longint e [32];
    longint sum;
    longint r;
    longint acc;
    int     row_max;
    longint a;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        acc = 0;
        for (int d = 0; d < 32; d++)
          acc += vectors[g][0][i][d] * vectors[g][1][j][d];
        score[i][j] = saturate(acc, -32768, 32767);
        cases[0] += int'(acc != longint'(score[i][j]));
      end
    end
    for (int i = 0; i < 32; i++) begin
      row_max = -32769;
      for (int j = 0; j < 32; j++)
        if (masks[g][j] && score[i][j] > row_max)
          row_max = score[i][j];
      sum = 0;
      for (int j = 0; j < 32; j++) begin
        a = (longint'(row_max) - longint'(score[i][j])) >>> softmax_shift;
        e[j] = (!masks[g][j] || a >= 256) ? 0 : longint'(EXP[int'(a % 16)]) >> (a / 16);
        sum += e[j];
      end
      r = (longint'(1) <<< 31) / sum;
      for (int j = 0; j < 32; j++) begin
        prob[i][j] = ((e[j] * r) >>> 23) > 255 ? 255 : int'((e[j] * r) >>> 23);
        cases[1] += int'(!masks[g][j]);
        cases[2] += int'(prob[i][j] == 255);
      end
    end
    for (int i = 0; i < 32; i++) begin
      for (int l = 0; l < 32; l++) begin
        acc = 0;
        for (int j = 0; j < 32; j++)
          acc += prob[i][j] * vectors[g][2][j][l];
        expected[g][i][8*l +: 8] = 8'(requantize(acc, mult, shift));
      end
    end
  endtask

  // stimulus: padded tokens carry zero vectors
  task automatic make_headset(int g, int tokens, int style);
    int magnitude;
    masks[g] = tokens == 32 ? '1 : (32'd1 << tokens) - 1;
    magnitude = style == 0 ? 128 : style == 1 ? 16 : style == 2 ? 4 : 1;
    for (int m = 0; m < 3; m++) begin
      for (int t = 0; t < 32; t++) begin
        for (int d = 0; d < 32; d++) begin
          if (t >= tokens)
            vectors[g][m][t][d] = 0;
          else if (style == 4)
            vectors[g][m][t][d] = (m == 1 && t[0]) ? -128 : 127;
          else
            vectors[g][m][t][d] = byte'($urandom_range(2 * magnitude - 1) - magnitude);
        end
      end
    end
  endtask

  function automatic logic [255:0] row_bits(int g, int m, int t);
    logic [255:0] bits;
    for (int d = 0; d < 32; d++)
      bits[8*d +: 8] = vectors[g][m][t][d];
    return bits;
  endfunction

  // gather stand-in
  task automatic wait_gap();
    while ($urandom_range(99) < gap_percent) begin
      row_valid = 1'b0;
      @(negedge clk);
    end
  endtask

  task automatic send_part(int g, int n, int m);
    int order [32];
    for (int t = 0; t < 32; t++)
      order[t] = t;
    if (gap_percent != 0)
      order.shuffle();
    while (accepted_descriptors <= g || released[m] < n - 1)
      @(negedge clk);
    foreach (order[k]) begin
      wait_gap();
      row_valid = 1'b1;
      row_mem = 2'(m);
      row_slot = n[0];
      row_token = 5'(order[k]);
      row_data = row_bits(g, m, order[k]);
      #0.25;
      while (!row_ready) begin
        @(negedge clk);
        #0.25;
      end
      @(negedge clk);
    end
    row_valid = 1'b0;
  endtask

  task automatic send_rows(int first, int count);
    // K(s) Q(s) V(s - 1)
    for (int s = 0; s <= count; s++) begin
      for (int part = 0; part < 3; part++) begin
        int n;
        n = part == 2 ? s - 1 : s;
        if (n >= 0 && n < count)
          send_part(first + n, n, part == 0 ? 1 : part == 1 ? 0 : 2);
      end
    end
  endtask

  task automatic send_descriptors(int first, int count);
    for (int n = 0; n < count; n++) begin
      hs_valid = 1'b1;
      hs_mask = masks[first + n];
      hs_last = n == count - 1;
      #0.25;
      while (!hs_ready) begin
        @(negedge clk);
        #0.25;
      end
      @(negedge clk);
      accepted_descriptors++;
    end
    hs_valid = 1'b0;
  endtask

  // releases, counted per tile
  always @(negedge clk) begin
    released[0] += int'(rel_q);
    released[1] += int'(rel_k);
    released[2] += int'(rel_v);
  end

  // output rows in head-set and token order, with stalls in long bursts
  int burst = 0;
  int room_holds = 0;
  always @(negedge clk) begin
    if (burst == 0 && stall_percent != 0 && $urandom_range(999) < 5)
      burst = $urandom_range(20, 200);
    out_ready = burst == 0 && $urandom_range(99) >= stall_percent;
    burst = burst == 0 ? 0 : burst - 1;
    #0.25;
    if (out_valid && out_ready) begin
      if (received >= expected_count) begin
        $error("unexpected output row");
        errors++;
      end else if (out_token != 5'(received % 32) || out_data !== expected[received / 32][received % 32]) begin
        $error("head-set %0d row %0d: token %0d, data %h, expected %h", received / 32, received % 32, out_token, out_data, expected[received / 32][received % 32]);
        errors++;
      end
      received++;
    end
  end

  always @(posedge clk)
    room_holds += int'(dut.u_sequencer.active && !dut.u_sequencer.phase_score && dut.u_sequencer.pass_end && !dut.u_sequencer.requant_room);

  // softmax duration of one head-set
  int     phases = 0;
  longint softmax_start;
  always @(posedge clk) begin
    if (dut.u_softmax.job_valid && dut.u_softmax.job_ready)
      softmax_start = cycle;
    if (dut.u_softmax.write_request && dut.u_softmax.write_grant && dut.u_softmax.write_row == 31 && phases < 4)
      $display("softmax from cycle %0d to %0d", softmax_start, cycle);
  end

  // phase log
  longint phase_start;
  always @(posedge clk) begin
    if (dut.u_sequencer.issue && dut.u_sequencer.row == 0 && dut.u_sequencer.index == 0 && !dut.u_sequencer.pass)
      phase_start = cycle;
    if (dut.u_sequencer.issue && dut.u_sequencer.phase_end) begin
      if (phases < 12)
        $display("phase %s at cycle %0d to %0d", dut.u_sequencer.phase_score ? "S" : "O", phase_start, cycle);
      phases++;
    end
  end

  task automatic run_tile(int first, int count, int softmax_shift, int mult, int shift, int abort_after);
    longint start;
    sm_shift = 4'(softmax_shift);
    rq_mult = 16'(mult);
    rq_shift = 5'(shift);
    for (int n = 0; n < count; n++)
      compute_expected(first + n, softmax_shift, mult, shift);
    released = '{0, 0, 0};
    accepted_descriptors = first;
    expected_count = 32 * (first + count);
    start = cycle;
    fork
      begin
        fork
          send_descriptors(first, count);
          send_rows(first, count);
        join
        while (received < expected_count)
          @(negedge clk);
      end
      begin
        if (abort_after == 0)
          forever @(negedge clk);
        repeat (abort_after) @(negedge clk);
      end
    join_any
    disable fork;
    if (abort_after != 0) begin
      rst = 1'b1;
      row_valid = 1'b0;
      hs_valid = 1'b0;
      repeat (3) @(negedge clk);
      rst = 1'b0;
      received = expected_count;
      $display("tile of %0d head-sets reset after %0d cycles", count, abort_after);
    end else begin
      $display("tile of %0d head-sets (shift %0d, mult %0d, requant shift %0d) in %0d cycles", count, softmax_shift, mult, shift, cycle - start);
      if (released[0] != count || released[1] != count || released[2] != count) begin
        $error("releases %0d %0d %0d for %0d head-sets", released[0], released[1], released[2], count);
        errors++;
      end
    end
  endtask

  // tiles: head-sets, softmax shift, multiplier, shift, gaps, stalls, abort
  // a head-set is given as tokens * 8 + style, style 4 saturating its scores
  typedef struct {
    int count;
    int softmax_shift;
    int mult;
    int shift;
    int gaps;
    int stalls;
    int abort_after;
    int headsets [6];
  } tile_t;

  initial begin
    tile_t tiles [$];
    tile_t tile;
    int    seed;
    int    g;
    int    steady;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("steady=%d", steady))
      steady = 20;

    // a lone key, saturated scores, masks, ties and saturation in requantization
    tiles.push_back('{1, 3, 40000, 20, 0, 0, 0, '{1 * 8, 0, 0, 0, 0, 0}});
    tiles.push_back('{2, 15, 65535, 10, 0, 0, 0, '{32 * 8 + 4, 17 * 8 + 4, 0, 0, 0, 0}});
    tiles.push_back('{3, 0, 3, 1, 0, 0, 0, '{5 * 8 + 2, 32 * 8 + 3, 9 * 8 + 1, 0, 0, 0}});
    // random tiles with gaps and back-pressure
    for (int t = 0; t < 5; t++) begin
      tile = '{$urandom_range(1, 6), $urandom_range(0, 15), $urandom_range(0, 65535), $urandom_range(0, 31), 40, 70, 0, '{0, 0, 0, 0, 0, 0}};
      for (int n = 0; n < 6; n++)
        tile.headsets[n] = $urandom_range(1, 32) * 8 + $urandom_range(0, 3);
      tiles.push_back(tile);
    end
    // a reset in mid-tile, then a clean tile
    tiles.push_back('{2, 4, 500, 12, 0, 0, 1500, '{32 * 8 + 1, 32 * 8 + 1, 0, 0, 0, 0}});
    tiles.push_back('{3, 5, 20000, 14, 10, 20, 0, '{20 * 8 + 1, 32 * 8 + 2, 3 * 8, 0, 0, 0}});

    sm_shift = '0;
    rq_mult = '0;
    rq_shift = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // steady state first: full head-sets, no gaps
    g = 0;
    for (int t = -1; t < tiles.size(); t++) begin
      if (t < 0) begin
        tile = '{steady, 6, 9000, 16, 0, 0, 0, '{0, 0, 0, 0, 0, 0}};
      end else begin
        tile = tiles[t];
      end
      gap_percent = tile.gaps;
      stall_percent = tile.stalls;
      for (int n = 0; n < tile.count; n++) begin
        int code;
        code = t < 0 ? 32 * 8 + n % 4 : tile.headsets[n];
        make_headset(g + n, code / 8, code % 8);
      end
      run_tile(g, tile.count, tile.softmax_shift, tile.mult, tile.shift, tile.abort_after);
      g += tile.count;
    end

    $display("%0d cycles held for the requantizer", room_holds);
    $display("%0d saturated scores, %0d masked keys, %0d probabilities of 255, %0d rounding ties, %0d saturated outputs", cases[0], cases[1], cases[2], cases[3], cases[4]);
    if (errors == 0)
      $display("ENGINE PASS");
    else
      $display("ENGINE FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
