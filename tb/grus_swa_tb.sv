// Self-checking top-level testbench of grus_swa
module grus_swa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CASE_WORDS = 16384;
  localparam int MAX_TILES = 8;
  localparam int MAX_OUTSTANDING = 16;
  localparam real CFG_PERIOD_NS = 5.0;
  localparam int ACCESS_LIMIT = 4000;

  // A port may still move for this many edges after its reset pin falls,
  // which covers the two synchronizer stages, the reset decode and the port
  // register.
  localparam int RESET_SETTLE = 5;

  // Clock cycles of clk_cfg from a reset's release to the acknowledge of an
  // access raised in the first cycle after it.
  localparam int ACCESS_AFTER_RESET_LIMIT = 30;

  // Delays in clk_core cycles from the last key or query response of a
  // one-head-set tile. Values released after VALUES_LATE start the output
  // phase about 250 cycles into softmax, and a core reset after
  // RESET_IN_SOFTMAX lands in the period after softmax has written
  // probability row 0.
  localparam int VALUES_LATE = 2303;
  localparam int RESET_IN_SOFTMAX = 2155;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_WINDOW = 12'h00C;
  localparam logic [11:0] REG_HEADS = 12'h010;
  localparam logic [11:0] REG_Q_BASE = 12'h014;
  localparam logic [11:0] REG_K_BASE = 12'h018;
  localparam logic [11:0] REG_V_BASE = 12'h01C;
  localparam logic [11:0] REG_IN_STRIDE = 12'h020;
  localparam logic [11:0] REG_OUT_BASE = 12'h024;
  localparam logic [11:0] REG_OUT_STRIDE = 12'h028;
  localparam logic [11:0] REG_SOFTMAX = 12'h02C;
  localparam logic [11:0] REG_REQUANT = 12'h030;
  localparam logic [11:0] REG_VOXELS = 12'h034;
  localparam logic [11:0] REG_DROPPED = 12'h038;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_DROP = 32'h4;
  localparam logic [31:0] STATUS_WERR = 32'h8;

  // ports
  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         gth_req_valid;
  logic         gth_req_ready = 1'b0;
  logic [31:0]  gth_req_addr;
  logic         gth_rsp_valid = 1'b0;
  logic         gth_rsp_ready;
  logic [255:0] gth_rsp_data = '0;
  logic         sct_valid;
  logic         sct_ready = 1'b0;
  logic [31:0]  sct_addr;
  logic [255:0] sct_data;
  logic         vox_valid = 1'b0;
  logic         vox_ready;
  logic [63:0]  vox_data = '0;
  logic         vox_last = 1'b0;
  logic         irq_done;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [511:0] fbus_n_data = '0;
  logic [15:0]  fbus_n_ctrl = '0;
  logic [511:0] fbus_s_data;
  logic [15:0]  fbus_s_ctrl;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  grus_swa dut (.*);

  // run settings
  function automatic real period_from_plusargs();
    real period = 0.8888;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  string test_name = "";
  int unsigned seed = 1;
  real core_period_ns = period_from_plusargs();
  int latency_min = 100;
  int latency_max = 100;
  int req_ready_percent = 100;
  int rsp_gap_percent = 0;
  int sct_ready_percent = 100;
  bit sct_long_stalls = 1'b0;
  bit rsp_long_stalls = 1'b0;
  int vox_gap_percent = 0;

  // cycle counters and reset state
  longint cycle = 0;
  longint cfg_cycle = 0;
  int core_low_count = 0;
  int cfg_low_count = 0;
  bit checks_on = 1'b0;

  // failures and the end of a run
  int failures = 0;
  longint writes_checked = 0;

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

  task automatic finish_run();
    $display("run %s: %0d scatter writes checked, %0d clk_core cycles", test_name, writes_checked,
             cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic int unsigned random_between(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random32();
    return value;
  endfunction

  // clocks
  initial begin
    automatic longint edges = 0;
    forever begin
      edges++;
      #(edges * core_period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(real'(seed % 4999 + 1) / 1000.0);
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    core_low_count <= rst_core_n ? 0 : core_low_count + 1;
  end

  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;
    cfg_low_count <= rst_cfg_n ? 0 : cfg_low_count + 1;
  end

  // feature bus, through every reset
  logic [527:0] fbus_sent;
  logic fbus_primed = 1'b0;

  always @(posedge clk_core) begin
    logic [527:0] value;
    if (fbus_primed && {fbus_s_ctrl, fbus_s_data} !== fbus_sent)
      fail($sformatf("feature bus: fbus_s is not fbus_n of one clk_core cycle earlier (cycle %0d)",
                     cycle));
    fbus_sent = {fbus_n_ctrl, fbus_n_data};
    fbus_primed = 1'b1;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = random32();
    value[527:512] = 16'(random32());
    {fbus_n_ctrl, fbus_n_data} <= value;
    scan_in <= 17'(random32());
  end

  // case files
  typedef struct {
    int registers;
    int beats;
    int rows;
    int writes;
    int voxels;
    int dropped;
    int drop;
    int head_sets;
    int reads;
    int register_at;
    int beat_at;
    int row_at;
    int write_at;
  } tile_t;

  logic [287:0] case_words [CASE_WORDS];
  tile_t tiles [MAX_TILES];
  int tile_count = 0;
  string case_name = "";

  task automatic load_case(string name);
    int position = 1;
    logic [143:0] header;
    case_name = name;
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    tile_count = int'(case_words[0][15:0]);
    if (case_words[0][287:16] != '0 || tile_count < 1 || tile_count > MAX_TILES) begin
      fail($sformatf("case %s: missing or unreadable", name));
      finish_run();
    end
    for (int t = 0; t < tile_count; t++) begin
      header = case_words[position][143:0];
      tiles[t].registers = int'(header[15:0]);
      tiles[t].beats = int'(header[31:16]);
      tiles[t].rows = int'(header[47:32]);
      tiles[t].writes = int'(header[63:48]);
      tiles[t].voxels = int'(header[79:64]);
      tiles[t].dropped = int'(header[95:80]);
      tiles[t].drop = int'(header[111:96]);
      tiles[t].head_sets = int'(header[127:112]);
      tiles[t].reads = int'(header[143:128]);
      position++;
      tiles[t].register_at = position;
      position += tiles[t].registers;
      tiles[t].beat_at = position;
      position += tiles[t].beats;
      tiles[t].row_at = position;
      position += tiles[t].rows;
      tiles[t].write_at = position;
      position += tiles[t].writes;
      if (position > CASE_WORDS) begin
        fail($sformatf("case %s: tile %0d runs past the word array", name, t));
        finish_run();
      end
    end
    if (case_words[position - 1] == '1) begin
      fail($sformatf("case %s: file shorter than its headers", name));
      finish_run();
    end
    $display("case %s: %0d tiles", name, tile_count);
  endtask

  // tile state
  int current_tile = -1;
  bit tile_active = 1'b0;
  bit tile_irq_seen = 1'b0;
  int write_index = 0;
  int aborted_tile = -1;
  int aborted_index = 0;
  int queued_serial = 0;
  int started_serial = 0;
  bit start_requested = 1'b0;
  int tile_beats_accepted = 0;
  longint first_beat_cycle = -1;
  longint irq_cycle = -1;
  bit irq_clear_requested = 1'b0;

  // memory image of the running tile
  logic [255:0] image [logic [31:0]];

  task automatic load_image(int t);
    logic [287:0] word;
    image.delete();
    for (int i = 0; i < tiles[t].rows; i++) begin
      word = case_words[tiles[t].row_at + i];
      image[word[287:256]] = word[255:0];
    end
  endtask

  // voxel source
  typedef struct {
    logic [63:0] data;
    logic last;
    int serial;
  } beat_t;

  beat_t beat_queue [$];
  bit vox_hold = 1'b0;

  task automatic queue_beats(int t);
    logic [287:0] word;
    beat_t beat;
    queued_serial++;
    for (int i = 0; i < tiles[t].beats; i++) begin
      word = case_words[tiles[t].beat_at + i];
      beat.data = word[63:0];
      beat.last = word[64];
      beat.serial = queued_serial;
      beat_queue.push_back(beat);
    end
  endtask

  always @(posedge clk_core) begin
    if (vox_valid && vox_ready) begin
      beat_t beat;
      beat = beat_queue.pop_front();
      if (checks_on && core_low_count > RESET_SETTLE)
        fail("voxel beat accepted while rst_core_n is asserted");
      if (beat.serial == started_serial && start_requested) begin
        if (tile_beats_accepted == 0)
          first_beat_cycle = cycle;
        tile_beats_accepted++;
      end else if (beat.serial >= started_serial) begin
        fail($sformatf("voxel beat of tile %0d accepted before its CTRL.START", beat.serial));
      end
    end
    if (!vox_valid || vox_ready) begin
      if (beat_queue.size() > 0 && !vox_hold && !chance(vox_gap_percent)) begin
        vox_valid <= 1'b1;
        vox_data <= beat_queue[0].data;
        vox_last <= beat_queue[0].last;
      end else begin
        vox_valid <= 1'b0;
        vox_data <= {random32(), random32()};
        vox_last <= 1'(random32());
      end
    end
  end

  // gather memory: in-order responses after a latency
  typedef struct {
    longint due;
    logic [255:0] data;
  } response_t;

  response_t responses [$];
  int outstanding = 0;
  longint last_due = 0;
  longint gather_reads = 0;
  int tile_reads = 0;
  bit rsp_hold = 1'b0;
  int rsp_budget = -1;  // responses still allowed, -1 for no limit
  int rsp_phase_left = 0;
  bit rsp_phase_on = 1'b1;
  bit req_old_pending = 1'b1;

  // Nothing is taken at power-on before the reset has acted, because the
  // outputs are still undefined then.
  always @(posedge clk_core) begin
    bit old;
    response_t response;

    if (!checks_on) begin
      gth_req_ready <= 1'b0;
      gth_rsp_valid <= 1'b0;
      responses.delete();
      outstanding = 0;
    end else if (gth_rsp_valid && gth_rsp_ready) begin
      void'(responses.pop_front());
      outstanding--;
    end

    old = !rst_core_n || req_old_pending;
    if (checks_on && gth_req_valid && gth_req_ready) begin
      outstanding++;
      gather_reads++;
      if (outstanding > MAX_OUTSTANDING)
        fail($sformatf("%0d gather requests outstanding", outstanding));
      if (gth_req_addr[4:0] != 5'd0)
        fail($sformatf("gather address %h is not 32-byte aligned", gth_req_addr));
      if (image.exists(gth_req_addr)) begin
        response.data = image[gth_req_addr];
      end else begin
        response.data = {8{gth_req_addr}};
        if (!old && tile_active)
          fail($sformatf("gather read of %h, which is no row of the tile", gth_req_addr));
        else if (!old)
          fail($sformatf("gather read of %h with no tile running", gth_req_addr));
      end
      if (!old && tile_irq_seen)
        fail("gather read after irq_done");
      if (!old)
        tile_reads++;
      response.due = cycle + longint'(random_between(latency_min, latency_max));
      if (response.due < last_due)
        response.due = last_due;
      last_due = response.due;
      responses.push_back(response);
    end
    if (!rst_core_n)
      req_old_pending = 1'b1;
    else if (!gth_req_valid || gth_req_ready)
      req_old_pending = 1'b0;

    if (checks_on)
      gth_req_ready <= chance(req_ready_percent);
    if (rsp_long_stalls) begin
      if (rsp_phase_left == 0) begin
        rsp_phase_on = !rsp_phase_on;
        rsp_phase_left = rsp_phase_on ? random_between(200, 2000) : random_between(300, 4000);
      end
      rsp_phase_left--;
    end
    if (checks_on && (!gth_rsp_valid || gth_rsp_ready)) begin
      if (responses.size() > 0 && responses[0].due <= cycle + 1 && !rsp_hold && rsp_budget != 0 &&
          (rsp_phase_on || !rsp_long_stalls) && !chance(rsp_gap_percent)) begin
        gth_rsp_valid <= 1'b1;
        gth_rsp_data <= responses[0].data;
        if (rsp_budget > 0)
          rsp_budget--;
      end else begin
        gth_rsp_valid <= 1'b0;
        gth_rsp_data <= random256();
      end
    end
  end

  // scatter: ready pattern and the write check
  bit sct_old_pending = 1'b1;
  int sct_phase_left = 0;
  bit sct_phase_ready = 1'b1;
  bit sct_hold = 1'b0;

  function automatic string row_difference(logic [255:0] got, logic [255:0] want);
    string text = "";
    int shown = 0;
    for (int l = 0; l < 32 && shown < 4; l++) begin
      if (got[8 * l +: 8] != want[8 * l +: 8]) begin
        text = {text, $sformatf(" byte %0d %0d/%0d", l, $signed(got[8 * l +: 8]),
                               $signed(want[8 * l +: 8]))};
        shown++;
      end
    end
    return text;
  endfunction

  function automatic void check_write(int t, int index, logic [31:0] address, logic [255:0] data,
                                      string what);
    logic [287:0] word = case_words[tiles[t].write_at + index];
    if (address != word[287:256])
      fail($sformatf("%s write %0d of tile %0d: address %h, expected %h", what, index, t, address,
                     word[287:256]));
    else if (data != word[255:0])
      fail($sformatf("%s write %0d of tile %0d at %h: data differs (got/expected)%s", what, index,
                     t, address, row_difference(data, word[255:0])));
    writes_checked++;
  endfunction

  always @(posedge clk_core) begin
    if (checks_on && sct_valid && sct_ready) begin
      if (sct_addr[4:0] != 5'd0)
        fail($sformatf("scatter address %h is not 32-byte aligned", sct_addr));
      if (!rst_core_n || sct_old_pending) begin
        if (aborted_tile < 0 || aborted_index >= tiles[aborted_tile].writes)
          fail($sformatf("scatter write to %h across a reset belongs to no aborted tile",
                         sct_addr));
        else
          check_write(aborted_tile, aborted_index++, sct_addr, sct_data, "held");
      end else if (!tile_active) begin
        fail($sformatf("scatter write to %h with no tile running", sct_addr));
      end else if (write_index >= tiles[current_tile].writes) begin
        fail($sformatf("scatter write to %h beyond the %0d expected", sct_addr,
                       tiles[current_tile].writes));
      end else begin
        check_write(current_tile, write_index++, sct_addr, sct_data, "scatter");
      end
    end
    if (!rst_core_n)
      sct_old_pending = 1'b1;
    else if (!sct_valid || sct_ready)
      sct_old_pending = 1'b0;

    if (!checks_on || sct_hold) begin
      sct_ready <= 1'b0;
    end else if (sct_long_stalls) begin
      if (sct_phase_left == 0) begin
        sct_phase_ready = !sct_phase_ready;
        sct_phase_left = sct_phase_ready ? random_between(20, 400) : random_between(200, 1500);
      end
      sct_phase_left--;
      sct_ready <= sct_phase_ready && chance(sct_ready_percent);
    end else begin
      sct_ready <= chance(sct_ready_percent);
    end
  end

  // port protocol on clk_core
  bit req_waiting = 1'b0;
  logic [31:0] req_address_held;
  bit sct_waiting = 1'b0;
  logic [287:0] sct_held;
  bit irq_before = 1'b0;

  always @(posedge clk_core) begin
    if (checks_on) begin
      if (req_waiting && (gth_req_valid !== 1'b1 || gth_req_addr !== req_address_held))
        fail("gather request withdrawn or changed before gth_req_ready");
      if (sct_waiting && (sct_valid !== 1'b1 || {sct_addr, sct_data} !== sct_held))
        fail("scatter write withdrawn or changed before sct_ready");
      if ($isunknown({gth_req_valid, gth_rsp_ready, sct_valid, vox_ready, irq_done}))
        fail("unknown value on a control output");
      if (gth_req_valid && $isunknown(gth_req_addr))
        fail("unknown gather address");
      if (sct_valid && $isunknown({sct_addr, sct_data}))
        fail("unknown scatter address or data");
      if (core_low_count > RESET_SETTLE) begin
        if (vox_ready)
          fail("vox_ready high while rst_core_n is asserted");
        if (gth_rsp_ready)
          fail("gth_rsp_ready high while rst_core_n is asserted");
        if (irq_done)
          fail("irq_done high while rst_core_n is asserted");
      end

      if (irq_done && !irq_before) begin
        irq_clear_requested = 1'b0;
        if (tile_active && !tile_irq_seen) begin
          tile_irq_seen = 1'b1;
          irq_cycle = cycle;
          if (write_index != tiles[current_tile].writes)
            fail($sformatf("irq_done after %0d of %0d scatter writes", write_index,
                           tiles[current_tile].writes));
        end else if (core_low_count == 0 || core_low_count > RESET_SETTLE) begin
          fail("irq_done rose with no tile running");
        end
      end
      if (!irq_done && irq_before && !irq_clear_requested && core_low_count == 0)
        fail("irq_done fell before DONE was cleared");
    end
    req_waiting = gth_req_valid && !gth_req_ready;
    req_address_held = gth_req_addr;
    sct_waiting = sct_valid && !sct_ready;
    sct_held = {sct_addr, sct_data};
    irq_before = irq_done;
  end

  // register port on clk_cfg
  bit reg_lock = 1'b0;
  bit start_access_open = 1'b0;
  bit cfg_checks_on = 1'b0;
  bit cfg_req_before = 1'b0;
  bit cfg_ack_before = 1'b0;
  logic [31:0] cfg_rdata_before = '0;
  int cfg_reset_recent = 0;
  longint access_ack_cycle = 0;

  always @(posedge clk_cfg) begin
    if (cfg_checks_on) begin
      if ($isunknown(cfg_ack))
        fail("unknown value on cfg_ack");
      if (cfg_ack && !cfg_ack_before && !cfg_req_before)
        fail("cfg_ack rose while cfg_req was low");
      if (!cfg_ack && cfg_ack_before && cfg_req_before && cfg_low_count == 0)
        fail("cfg_ack fell while cfg_req was high");
      if (cfg_ack && cfg_low_count > RESET_SETTLE)
        fail("cfg_ack high while rst_cfg_n is asserted");
      if (cfg_rdata !== cfg_rdata_before && !(cfg_ack && !cfg_ack_before) && cfg_reset_recent == 0)
        fail("cfg_rdata changed other than as cfg_ack rose");
      if (cfg_rdata !== '0 && cfg_low_count > RESET_SETTLE)
        fail("cfg_rdata not zero while rst_cfg_n is asserted");
    end
    cfg_req_before = cfg_req;
    cfg_ack_before = cfg_ack;
    cfg_rdata_before = cfg_rdata;
    if (!rst_cfg_n)
      cfg_reset_recent = RESET_SETTLE;
    else if (cfg_reset_recent > 0)
      cfg_reset_recent--;
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    longint start;
    while (reg_lock)
      @(posedge clk_cfg);
    reg_lock = 1'b1;
    @(posedge clk_cfg);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    if (write && address[11:2] == REG_STATUS[11:2] && data[1])
      irq_clear_requested = 1'b1;
    if (write && address[11:2] == REG_CTRL[11:2] && data[0]) begin
      start_requested = 1'b1;
      start_access_open = 1'b1;
      irq_clear_requested = 1'b1;
    end
    start = cfg_cycle;
    rdata = 'x;
    do begin
      @(posedge clk_cfg);
      if (cfg_cycle - start > longint'(ACCESS_LIMIT)) begin
        fail($sformatf("register access to %h not acknowledged", address));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    access_ack_cycle = cfg_cycle;
    if (write && rdata !== '0)
      fail($sformatf("cfg_rdata %h during a write acknowledge", rdata));
    cfg_req <= 1'b0;
    cfg_write <= 1'(random32());
    cfg_addr <= 12'(random32());
    cfg_wdata <= random32();
    do
      @(posedge clk_cfg);
    while (cfg_ack !== 1'b0);
    start_access_open = 1'b0;
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h %s: read %h, expected %h", address, what, data, expected));
  endtask

  // resets
  int lanes = 0;
  logic [31:0] id_value = '0;

  task automatic read_lanes(output int count);
    logic [31:0] data;
    reg_read(REG_ID, data);
    id_value = data;
    count = int'(data[7:0]);
    if (data[31:8] !== 24'h5753_01 || !(count == 16 || count == 32))
      fail($sformatf("ID reads %h", data));
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    checks_on = 1'b0;
    cfg_checks_on = 1'b0;
    repeat (8)
      @(posedge clk_cfg);
    #(real'(random_below(5000)) / 1000.0);
    rst_cfg_n = 1'b1;
    #(real'(random_below(2000)) / 1000.0);
    rst_core_n = 1'b1;
    repeat (RESET_SETTLE + 2)
      @(posedge clk_cfg);
    checks_on = 1'b1;
    cfg_checks_on = 1'b1;
    read_lanes(lanes);
  endtask

  // In test mode the pins bypass their synchronizers, so a power-on clears
  // the port state at the next clk_core edge and withdraws an offered
  // request or write there.
  task automatic power_on_in_test_mode(string offered);
    @(negedge clk_core);
    checks_on = 1'b0;
    cfg_checks_on = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    @(negedge clk_core);
    if (vox_ready || gth_rsp_ready)
      fail("vox_ready or gth_rsp_ready high one clk_core edge into a reset in test mode");
    if (gth_req_valid || sct_valid)
      fail($sformatf("%s still offered one clk_core edge into a power-on in test mode", offered));
    tile_active = 1'b0;
    power_on();
  endtask

  task automatic abort_tile();
    if (tile_active) begin
      aborted_tile = current_tile;
      aborted_index = write_index;
    end
    tile_active = 1'b0;
    tile_irq_seen = 1'b0;
  endtask

  // Assert rst_core_n alone at a random phase of both clocks, for at least
  // four clk_cfg cycles, and abort the running tile.
  longint release_cfg_cycle = 0;

  task automatic core_reset(int low_ns_min = 20, int low_ns_max = 60, bit random_phase = 1'b1);
    if (random_phase)
      #(real'(random_below(5000)) / 1000.0);
    abort_tile();
    rst_core_n = 1'b0;
    $display("%0.3f ns: rst_core_n asserted after %0d beats and %0d writes of the tile, %0d reads owed",
             $realtime, tile_beats_accepted, aborted_index, outstanding);
    #(real'(random_between(low_ns_min * 1000, low_ns_max * 1000)) / 1000.0);
    rst_core_n = 1'b1;
    release_cfg_cycle = cfg_cycle;
  endtask

  task automatic cfg_reset(int low_ns_min = 20, int low_ns_max = 60);
    #(real'(random_below(5000)) / 1000.0);
    rst_cfg_n = 1'b0;
    $display("%0.3f ns: rst_cfg_n asserted with cfg_req %b and cfg_ack %b", $realtime, cfg_req, cfg_ack);
    #(real'(random_between(low_ns_min * 1000, low_ns_max * 1000)) / 1000.0);
    rst_cfg_n = 1'b1;
  endtask

  // tiles
  task automatic program_tile(int t);
    logic [287:0] word;
    for (int i = 0; i < tiles[t].registers; i++) begin
      word = case_words[tiles[t].register_at + i];
      reg_write(word[75:64], word[31:0]);
    end
    for (int i = 0; i < tiles[t].registers; i++) begin
      word = case_words[tiles[t].register_at + i];
      reg_expect(word[75:64], word[63:32], "after programming");
    end
  endtask

  task automatic start_tile(int t, bit clear_status = 1'b1, logic [31:0] ctrl = 32'h1);
    if (clear_status)
      reg_write(REG_STATUS, STATUS_DONE | STATUS_DROP | STATUS_WERR);
    load_image(t);
    current_tile = t;
    write_index = 0;
    tile_reads = 0;
    tile_irq_seen = 1'b0;
    irq_clear_requested = 1'b0;
    tile_beats_accepted = 0;
    first_beat_cycle = -1;
    irq_cycle = -1;
    started_serial++;
    if (queued_serial < started_serial)
      queue_beats(t);
    start_requested = 1'b0;
    tile_active = 1'b1;
    reg_write(REG_CTRL, ctrl);
  endtask

  // stalls may triple a tile's array time
  function automatic longint tile_cycle_limit(int t);
    longint head_set_cycles = 65536 / (lanes > 0 ? lanes : 16);
    return 20000 + 3 * head_set_cycles * tiles[t].head_sets + 8 * tiles[t].beats;
  endfunction

  task automatic wait_irq(int t);
    longint start = cycle;
    while (!tile_irq_seen) begin
      @(posedge clk_core);
      if (cycle - start > tile_cycle_limit(t)) begin
        fail($sformatf("watchdog: tile %0d of %s not done after %0d cycles (%0d of %0d writes)", t,
                       case_name, cycle - start, write_index, tiles[t].writes));
        finish_run();
      end
    end
  endtask

  task automatic finish_tile(int t);
    wait_irq(t);
    reg_expect(REG_STATUS, STATUS_DONE | (tiles[t].drop != 0 ? STATUS_DROP : 0), "at the end of a tile");
    reg_expect(REG_VOXELS, tiles[t].voxels, "at the end of a tile");
    reg_expect(REG_DROPPED, tiles[t].dropped, "at the end of a tile");
    if (!irq_done)
      fail("irq_done low while DONE is set");
    if (write_index != tiles[t].writes)
      fail($sformatf("tile %0d ended after %0d of %0d writes", t, write_index, tiles[t].writes));
    if (tile_reads != tiles[t].reads)
      fail($sformatf("tile %0d made %0d gather reads, expected one for each real token, %0d", t,
                     tile_reads, tiles[t].reads));
    reg_write(REG_STATUS, STATUS_DONE | STATUS_DROP);
    @(posedge clk_cfg);
    if (irq_done)
      fail("irq_done still high after DONE was cleared");
    tile_active = 1'b0;
    $display("tile %0d of %s: %0d writes, %0d cycles from the first beat to irq_done", t,
             case_name, write_index, irq_cycle - first_beat_cycle);
  endtask

  task automatic run_tile(int t);
    program_tile(t);
    start_tile(t);
    finish_tile(t);
  endtask

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic watchdog(real limit_us);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
    finish_run();
  endtask

  // background reads of ID, which no reset changes
  bit id_reads_on = 1'b0;
  bit id_reads_idle = 1'b1;
  int id_reads_done = 0;

  task automatic id_read_loop();
    logic [31:0] data;
    id_reads_idle = 1'b0;
    while (id_reads_on) begin
      reg_read(REG_ID, data);
      id_reads_done++;
      if (data !== id_value)
        fail($sformatf("ID read %h across resets, expected %h", data, id_value));
      repeat (random_below(4))
        @(posedge clk_cfg);
    end
    id_reads_idle = 1'b1;
  endtask

  task automatic start_id_reads();
    id_reads_on = 1'b1;
    fork
      id_read_loop();
    join_none
  endtask

  task automatic stop_id_reads();
    id_reads_on = 1'b0;
    wait (id_reads_idle);
  endtask

  // Check the access raised in the first clk_cfg cycle after a core reset:
  // it must be served at once, not after the aborted tile drains.
  task automatic expect_prompt_access(string what);
    if (access_ack_cycle - release_cfg_cycle > longint'(ACCESS_AFTER_RESET_LIMIT))
      fail($sformatf("%s was acknowledged %0d clk_cfg cycles after the reset", what,
                     access_ack_cycle - release_cfg_cycle));
  endtask

  // Hold the responses owed to an aborted tile until the next tile has
  // requests of its own out, so that discarding them is what keeps the data
  // right. With all 16 owed, the next tile cannot send any.
  task automatic release_owed_responses();
    longint start = cycle;
    while (tile_reads == 0 && outstanding < MAX_OUTSTANDING && cycle - start < 20000)
      @(posedge clk_core);
    rsp_hold = 1'b0;
  endtask

  task automatic expect_reset_registers();
    reg_expect(REG_STATUS, 0, "after a core reset");
    reg_expect(REG_HEADS, 1, "after a core reset");
    reg_expect(REG_REQUANT, 32'h0000_4000, "after a core reset");
    reg_expect(REG_VOXELS, 0, "after a core reset");
  endtask

  // 95% of the array's throughput over the workload's head-sets
  function automatic longint workload_bound();
    int head_set_cycles = 65536 / (lanes > 0 ? lanes : 16);
    return longint'(tiles[0].head_sets * head_set_cycles) * 100 / 95;
  endfunction

  // runs
  task automatic run_workload();
    load_case("workload");
    power_on();
    $display("FIGURE lanes %0d", lanes);
    run_tile(0);
    $display("FIGURE workload_cycles %0d", irq_cycle - first_beat_cycle);
    if (irq_cycle - first_beat_cycle > workload_bound())
      fail($sformatf("workload took %0d cycles, more than the %0d that 95%% of the array's throughput allows",
                     irq_cycle - first_beat_cycle, workload_bound()));
  endtask

  task automatic run_random_tiles();
    load_case($sformatf("random_%0d", seed));
    latency_min = random_between(10, 60);
    latency_max = latency_min + random_between(0, 150);
    req_ready_percent = random_between(60, 100);
    rsp_gap_percent = random_between(0, 30);
    sct_ready_percent = random_between(50, 100);
    vox_gap_percent = random_between(0, 40);
    $display("latency %0d to %0d, request ready %0d%%, response gaps %0d%%, scatter ready %0d%%",
             latency_min, latency_max, req_ready_percent, rsp_gap_percent, sct_ready_percent);
    power_on();
    for (int t = 0; t < tile_count; t++) begin
      program_tile(t);
      start_tile(t);
      // the next tile's beats wait at vox_* while this one runs
      if (t + 1 < tile_count)
        queue_beats(t + 1);
      finish_tile(t);
    end
  endtask

  task automatic run_stalls();
    load_case("workload");
    latency_min = 20;
    latency_max = 400;
    req_ready_percent = 60;
    rsp_gap_percent = 40;
    rsp_long_stalls = 1'b1;
    sct_ready_percent = 40;
    vox_gap_percent = 50;
    power_on();
    run_tile(0);
  endtask

  task automatic run_latency300();
    load_case("workload");
    latency_min = 300;
    latency_max = 300;
    req_ready_percent = 70;
    rsp_gap_percent = 30;
    rsp_long_stalls = 1'b1;
    sct_ready_percent = 90;
    sct_long_stalls = 1'b1;
    power_on();
    run_tile(0);
  endtask

  bit open_read_done = 1'b0;

  task automatic run_core_reset();
    logic [31:0] data;
    load_case("workload");
    latency_min = 300;
    latency_max = 300;
    req_ready_percent = 80;
    sct_ready_percent = 90;
    sct_long_stalls = 1'b1;
    vox_gap_percent = 60;
    power_on();

    // Reset in the voxel stream, then an access in the next clk_cfg cycle.
    // The source holds the rest of the aborted tile back until the next
    // START, so that the block discards it with the new tile already open.
    program_tile(0);
    start_tile(0);
    wait (tile_beats_accepted >= 30);
    vox_hold = 1'b1;
    core_reset();
    reg_read(REG_WINDOW, data);
    expect_prompt_access("a read raised in the first cycle after the reset");
    if (data !== 32'h0101_0008)
      fail($sformatf("WINDOW reads %h after a core reset", data));
    expect_reset_registers();

    // Reset with gather reads owed, a write held, the next tile's beats
    // waiting and a register read open. The memory holds back its responses
    // and the scatter side stops taking writes to build that state up.
    program_tile(0);
    start_tile(0);
    vox_hold = 1'b0;
    queue_beats(0);
    while (!(write_index >= 3 && outstanding >= 2 && sct_valid && !sct_ready)) begin
      @(posedge clk_core);
      if (tile_irq_seen) begin
        fail("the tile ended before reads were owed with a write offered");
        finish_run();
      end
    end
    rsp_hold = 1'b1;
    sct_hold = 1'b1;
    core_cycles(100);
    open_read_done = 1'b0;
    fork
      begin
        logic [31:0] id_data;
        reg_read(REG_ID, id_data);
        if (id_data !== id_value)
          fail($sformatf("ID read open across a core reset returned %h", id_data));
        open_read_done = 1'b1;
      end
    join_none
    wait (cfg_req);
    core_reset();
    sct_hold = 1'b0;
    wait (open_read_done);
    expect_prompt_access("the read open across the reset");
    expect_reset_registers();

    // a whole tile, bit-exact, with the waiting beats
    program_tile(0);
    start_tile(0);
    release_owed_responses();
    finish_tile(0);
  endtask

  task automatic run_cfg_reset();
    logic [31:0] data;
    load_case("back_to_back");
    req_ready_percent = 90;
    sct_ready_percent = 80;
    power_on();
    for (int t = 0; t < tile_count; t++) begin
      program_tile(t);

      // a reset of clk_cfg at a different point of each START access
      fork
        begin
          wait (start_access_open);
          repeat (1 + 4 * t)
            @(posedge clk_cfg);
          cfg_reset();
        end
      join_none
      start_tile(t);

      // and one during a read while the tile runs on
      core_cycles(random_between(200, 2000));
      fork
        begin
          wait (cfg_req);
          repeat (random_below(8))
            @(posedge clk_cfg);
          cfg_reset();
        end
      join_none
      reg_read(REG_STATUS, data);
      if (data[31:3] !== '0 || data[0] == data[1] || (data[2] && tiles[t].drop == 0))
        fail($sformatf("STATUS reads %h while the tile runs", data));
      finish_tile(t);
    end
  endtask

  task automatic run_reset_phase();
    int t;
    bit core;
    load_case("back_to_back");
    latency_min = 50;
    latency_max = 250;
    req_ready_percent = 80;
    rsp_gap_percent = 10;
    sct_ready_percent = 70;
    vox_gap_percent = 30;
    power_on();
    for (int round = 0; round < 6; round++) begin
      t = round % tile_count;
      program_tile(t);
      start_tile(t);
      start_id_reads();
      core = round % 2 == 0;
      core_cycles(random_below(tiles[t].head_sets * 2048 + tiles[t].beats * 4));
      if (tile_irq_seen) begin
        stop_id_reads();
        finish_tile(t);
        continue;
      end
      if (core) begin
        wait (tile_beats_accepted > 0);
        rsp_hold = chance(50);
        core_reset(20, 100);
        repeat (2)
          @(posedge clk_cfg);
        stop_id_reads();
        expect_reset_registers();
        if (rsp_hold) begin
          t = (round + 1) % tile_count;
          program_tile(t);
          start_tile(t);
          release_owed_responses();
          finish_tile(t);
        end
      end else begin
        cfg_reset(20, 100);
        stop_id_reads();
        finish_tile(t);
      end
    end
    run_tile(0);
    $display("%0d reads of ID across the resets", id_reads_done);

    // test mode, with a gather request and then a scatter write offered
    test_mode = 1'b1;
    power_on();
    program_tile(0);
    req_ready_percent = 0;
    start_tile(0);
    do
      @(negedge clk_core);
    while (!gth_req_valid);
    power_on_in_test_mode("gather request");
    req_ready_percent = 80;
    program_tile(0);
    sct_hold = 1'b1;
    start_tile(0);
    do
      @(negedge clk_core);
    while (!sct_valid);
    power_on_in_test_mode("scatter write");
    sct_hold = 1'b0;
    test_mode = 1'b0;
  endtask

  // Key and query responses of a one-head-set tile go out, and its value
  // responses wait. Returns one cycle after the last allowed one was taken.
  task automatic start_without_values(int t);
    program_tile(t);
    rsp_budget = tiles[t].reads * 2 / 3;
    start_tile(t);
    do
      @(negedge clk_core);
    while (rsp_budget != 0 || gth_rsp_valid);
  endtask

  task automatic run_softmax_timing();
    load_case("single_head");
    power_on();

    // The values arrive after the score phase, so the output phase starts
    // late, at one of four consecutive cycles. For one of them its
    // probability reads fall in the cycle of softmax's row writes, which
    // must then wait.
    for (int t = 0; t < 4; t++) begin
      start_without_values(t);
      core_cycles(VALUES_LATE + t);
      @(negedge clk_core);
      rsp_budget = -1;
      finish_tile(t);
    end

    // A core reset just after softmax has written probability row 0, then a
    // tile whose output phase is ready before its softmax has written a row.
    for (int t = 4; t < 7; t++) begin
      start_without_values(t);
      core_cycles(RESET_IN_SOFTMAX + 6 * (t - 4));
      @(negedge clk_core);
      core_reset(20, 60, 1'b0);
      rsp_budget = -1;
      run_tile(t + 1);
    end
  endtask

  task automatic run_edge_tiles();
    load_case("edge_tiles");
    req_ready_percent = 90;
    sct_ready_percent = 90;
    power_on();
    for (int t = 0; t < tile_count; t++)
      run_tile(t);
  endtask

  task automatic run_back_to_back();
    load_case("back_to_back");
    power_on();
    for (int t = 0; t < tile_count; t++) begin
      program_tile(t);
      start_tile(t);
      finish_tile(t);
    end

    // Small windows again at the longest read latency. Sets of one to three
    // tokens still let the second score phase start as soon as the key banks
    // are reloaded, as close to the softmax of the first as it gets.
    latency_min = 300;
    latency_max = 300;
    run_tile(1);
  endtask

  // expected read-back after writing a configuration register
  typedef struct {
    logic [11:0] address;
    logic [31:0] written;
    logic [31:0] expected;
  } clamp_t;

  clamp_t clamps [22] = '{
    '{REG_WINDOW, 32'hFFFF_FFFF, 32'h1010_0310},
    '{REG_WINDOW, 32'h0000_0000, 32'h0101_0008},
    '{REG_WINDOW, 32'h0000_0007, 32'h0101_0008},
    '{REG_WINDOW, 32'h1111_0311, 32'h1010_0310},
    '{REG_WINDOW, 32'h0F0C_020C, 32'h0F0C_020C},
    '{REG_WINDOW, 32'h0010_0109, 32'h0110_0109},
    '{REG_HEADS, 32'h0000_0000, 32'h0000_0001},
    '{REG_HEADS, 32'h0000_0003, 32'h0000_0003},
    '{REG_HEADS, 32'h0000_0005, 32'h0000_0004},
    '{REG_HEADS, 32'h0000_0008, 32'h0000_0001},
    '{REG_HEADS, 32'hFFFF_FFFC, 32'h0000_0004},
    '{REG_Q_BASE, 32'hFFFF_FFFF, 32'hFFFF_FFE0},
    '{REG_Q_BASE, 32'h0000_001F, 32'h0000_0000},
    '{REG_K_BASE, 32'hA5A5_A5A5, 32'hA5A5_A5A0},
    '{REG_V_BASE, 32'h5A5A_5A5A, 32'h5A5A_5A40},
    '{REG_IN_STRIDE, 32'h0000_FFFF, 32'h0000_FFE0},
    '{REG_OUT_BASE, 32'h8000_0021, 32'h8000_0020},
    '{REG_OUT_STRIDE, 32'h1234_5678, 32'h1234_5660},
    '{REG_SOFTMAX, 32'hFFFF_FFFF, 32'h0000_000F},
    '{REG_SOFTMAX, 32'h0000_0012, 32'h0000_0002},
    '{REG_REQUANT, 32'hFFFF_FFFF, 32'h001F_FFFF},
    '{REG_REQUANT, 32'h0020_1234, 32'h0000_1234}
  };

  logic [11:0] unmapped [7] = '{12'h03C, 12'h040, 12'h07C, 12'h100, 12'h400, 12'h800, 12'hFFC};

  task automatic expect_reset_values(string what);
    reg_expect(REG_ID, id_value, what);
    reg_expect(REG_CTRL, 0, what);
    reg_expect(REG_STATUS, 0, what);
    reg_expect(REG_WINDOW, 32'h0101_0008, what);
    reg_expect(REG_HEADS, 1, what);
    reg_expect(REG_Q_BASE, 0, what);
    reg_expect(REG_K_BASE, 0, what);
    reg_expect(REG_V_BASE, 0, what);
    reg_expect(REG_IN_STRIDE, 0, what);
    reg_expect(REG_OUT_BASE, 0, what);
    reg_expect(REG_OUT_STRIDE, 0, what);
    reg_expect(REG_SOFTMAX, 0, what);
    reg_expect(REG_REQUANT, 32'h0000_4000, what);
    reg_expect(REG_VOXELS, 0, what);
    reg_expect(REG_DROPPED, 0, what);
  endtask

  // distinct values in every configuration register, to catch aliasing
  logic [31:0] distinct [10] = '{32'h0D0C_0209, 32'h3, 32'h1111_1100, 32'h2222_2200,
                                 32'h3333_3300, 32'h0000_0440, 32'h5555_5500, 32'h0000_0660,
                                 32'h7, 32'h000C_BEEF};

  task automatic expect_distinct(string what);
    for (int i = 0; i < 10; i++)
      reg_expect(REG_WINDOW + 12'(4 * i), distinct[i], what);
  endtask

  task automatic run_registers();
    load_case("registers");
    power_on();

    // reset values and unmapped addresses
    expect_reset_values("after power-on");
    foreach (unmapped[i])
      reg_expect(unmapped[i], 0, "unmapped");

    // clamping
    foreach (clamps[i]) begin
      reg_write(clamps[i].address, clamps[i].written);
      reg_expect(clamps[i].address, clamps[i].expected, "clamped");
    end

    // aliasing, bits 1:0, read-only and unmapped addresses
    for (int i = 0; i < 10; i++)
      reg_write(REG_WINDOW + 12'(4 * i), distinct[i]);
    expect_distinct("written one by one");
    reg_write(REG_HEADS | 12'h3, 32'h2);
    reg_expect(REG_HEADS | 12'h1, 32'h2, "through bits 1:0");
    reg_write(REG_HEADS, distinct[1]);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_VOXELS, 32'hFFF);
    reg_write(REG_DROPPED, 32'hFFF);
    reg_write(REG_STATUS, STATUS_BUSY);
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      reg_expect(unmapped[i], 0, "unmapped after a write");
    reg_expect(REG_ID, id_value, "after a write to it");
    reg_expect(REG_VOXELS, 0, "after a write to it");
    reg_expect(REG_DROPPED, 0, "after a write to it");
    reg_expect(REG_STATUS, 0, "after writes to read-only and unmapped addresses");
    expect_distinct("after writes elsewhere");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_STATUS, 0, "after CTRL without START");

    // writes while BUSY, with the beats held back
    program_tile(0);
    vox_hold = 1'b1;
    start_tile(0);
    reg_expect(REG_STATUS, STATUS_BUSY, "after START");
    reg_write(REG_VOXELS, 32'hFFF);
    reg_expect(REG_STATUS, STATUS_BUSY, "after a write to VOXELS while BUSY");
    reg_write(REG_WINDOW, 32'h0000_0010);
    reg_write(REG_REQUANT, 32'h0000_0001);
    reg_expect(REG_STATUS, STATUS_BUSY | STATUS_WERR, "after writes while BUSY");
    reg_write(REG_STATUS, STATUS_WERR);
    reg_expect(REG_STATUS, STATUS_BUSY, "after clearing WERR while BUSY");
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, STATUS_BUSY | STATUS_WERR, "after START while BUSY");
    reg_expect(REG_WINDOW, case_words[tiles[0].register_at][63:32], "kept while BUSY");
    reg_expect(REG_REQUANT, case_words[tiles[0].register_at + 9][63:32], "kept while BUSY");
    vox_hold = 1'b0;

    // sticky bits and write-1-to-clear
    wait_irq(0);
    reg_expect(REG_STATUS, STATUS_DONE | STATUS_DROP | STATUS_WERR, "at the end of the tile");
    reg_expect(REG_VOXELS, tiles[0].voxels);
    reg_expect(REG_DROPPED, tiles[0].dropped);
    reg_write(REG_STATUS, 0);
    reg_expect(REG_STATUS, STATUS_DONE | STATUS_DROP | STATUS_WERR, "after writing 0");
    reg_write(REG_STATUS, STATUS_WERR);
    reg_expect(REG_STATUS, STATUS_DONE | STATUS_DROP, "after clearing WERR");

    // START clears DONE, VOXELS and DROPPED, and leaves DROP alone
    vox_hold = 1'b1;
    start_tile(0, 1'b0, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, STATUS_BUSY | STATUS_DROP, "after START with DONE and DROP set");
    reg_expect(REG_VOXELS, 0, "after START");
    reg_expect(REG_DROPPED, 0, "after START");
    if (irq_done)
      fail("irq_done high after START");
    vox_hold = 1'b0;
    wait_irq(0);
    reg_expect(REG_STATUS, STATUS_DONE | STATUS_DROP, "at the end of the second tile");
    reg_write(REG_STATUS, STATUS_DROP);
    reg_expect(REG_STATUS, STATUS_DONE, "after clearing DROP alone");
    if (!irq_done)
      fail("irq_done low while DONE is set");
    reg_write(REG_STATUS, STATUS_DONE);
    reg_expect(REG_STATUS, 0, "after clearing DONE");
    if (irq_done)
      fail("irq_done high after DONE was cleared");
    tile_active = 1'b0;

    // a core reset brings every register back
    for (int i = 0; i < 10; i++)
      reg_write(REG_WINDOW + 12'(4 * i), distinct[i]);
    core_reset();
    repeat (2)
      @(posedge clk_cfg);
    expect_reset_values("after a core reset");
    reg_write(REG_STATUS, STATUS_DONE);
    reg_expect(REG_STATUS, 0, "after a core reset");

    // A power-on clears the port state, so a write open across it whose
    // cfg_req falls during the reset is never executed.
    while (reg_lock)
      @(posedge clk_cfg);
    reg_lock = 1'b1;
    @(posedge clk_cfg);
    cfg_req <= 1'b1;
    cfg_write <= 1'b1;
    cfg_addr <= REG_WINDOW;
    cfg_wdata <= distinct[0];
    repeat (2)
      @(posedge clk_cfg);
    checks_on = 1'b0;
    cfg_checks_on = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (6)
      @(posedge clk_cfg);
    cfg_req <= 1'b0;
    reg_lock = 1'b0;
    power_on();
    expect_reset_values("after a power-on during a write");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state ^= {seed, ~seed};
    repeat (8)
      void'(random32());
    $display("run %s, seed %0d, clk_core period %0.4f ns", test_name, seed, core_period_ns);

    fork
      watchdog(2000.0);
    join_none
    case (test_name)
      "workload": run_workload();
      "random_tiles": run_random_tiles();
      "stalls": run_stalls();
      "latency300": run_latency300();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "reset_phase": run_reset_phase();
      "edge_tiles": run_edge_tiles();
      "back_to_back": run_back_to_back();
      "registers": run_registers();
      "softmax_timing": run_softmax_timing();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    core_cycles(20);
    finish_run();
  end

endmodule
