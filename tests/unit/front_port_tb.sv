// Reset unit, register port and register file on two asynchronous clocks
module front_port_tb;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        rst;
  logic        rst_por;
  logic        cfg_rst;
  logic        cfg_rst_por;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        reg_access;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        start;
  logic [11:0] kept_count = 12'h5A5;
  logic [11:0] drop_count = 12'h0C3;
  logic        drop = 1'b0;
  logic        tile_done;
  logic        irq_done;
  logic [4:0]  window_edge;
  logic        shift;
  logic        order;
  logic [4:0]  grid_x;
  logic [4:0]  grid_y;
  logic [2:0]  heads;
  logic [31:0] q_base;
  logic [31:0] k_base;
  logic [31:0] v_base;
  logic [31:0] in_stride;
  logic [31:0] out_base;
  logic [31:0] out_stride;
  logic [3:0]  sm_shift;
  logic [15:0] rq_mult;
  logic [4:0]  rq_shift;

  swa_reset u_reset (.*);

  swa_cfg_port u_port (
    .clk (clk_core),
    .*
  );

  swa_regs #(
    .LANES (32)
  ) u_regs (
    .clk (clk_core),
    .*
  );

  // 888 ps and 5 ns, with a slow drift between them
  always #444 clk_core = !clk_core;
  always #2503 clk_cfg = !clk_cfg;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] WINDOW = 12'h00C;
  localparam logic [11:0] HEADS = 12'h010;
  localparam logic [11:0] REQUANT = 12'h030;
  localparam logic [11:0] VOXELS = 12'h034;
  localparam logic [11:0] DROPPED = 12'h038;

  int   errors = 0;
  int   checks = 0;
  int   starts = 0;
  int   accesses = 0;
  logic tile_done_pulse = 1'b0;
  logic done_on_access = 1'b0;

  assign tile_done = tile_done_pulse || (done_on_access && reg_access);

  always @(posedge clk_core) begin
    if (start)
      starts <= starts + 1;
    if (reg_access)
      accesses <= accesses + 1;
  end

  // handshake rules at the port, sampled between the edges
  logic ack_before = 1'b0;
  logic req_before = 1'b0;

  always @(negedge clk_cfg) begin
    ack_before <= cfg_ack;
    req_before <= cfg_req;
    if (cfg_ack && !ack_before && !req_before) begin
      $display("ERROR: cfg_ack rose without a request at %0t", $time);
      errors++;
    end
  end

  // cfg_rdata changes only as cfg_ack rises, outside a clk_cfg reset
  logic [31:0] rdata_before = '0;

  always @(negedge clk_cfg) begin
    rdata_before <= cfg_rdata;
    if (cfg_rdata !== rdata_before && !(cfg_ack && !ack_before) && !cfg_rst && req_before) begin
      $display("ERROR: cfg_rdata changed without an acknowledge at %0t", $time);
      errors++;
    end
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      $display("ERROR: %s: %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic wait_cfg_ack(input logic level);
    int timeout;
    timeout = 0;
    while (cfg_ack !== level && timeout < 100) begin
      @(posedge clk_cfg);
      timeout++;
    end
    if (cfg_ack !== level) begin
      $display("ERROR: cfg_ack stuck at %b", cfg_ack);
      errors++;
    end
  endtask

  task automatic raise(input bit write, input logic [11:0] addr, input logic [31:0] data);
    @(posedge clk_cfg);
    #100;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
  endtask

  task automatic finish_access(output logic [31:0] rdata);
    wait_cfg_ack(1'b1);
    rdata = cfg_rdata;
    #100;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
    @(posedge clk_cfg);
    wait_cfg_ack(1'b0);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    raise(1'b1, addr, data);
    finish_access(rdata);
    check("write returns zero", rdata, '0);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    raise(1'b0, addr, '0);
    finish_access(data);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] wanted);
    logic [31:0] data;
    read(addr, data);
    check($sformatf("read %h", addr), data, wanted);
  endtask

  task automatic end_tile();
    @(negedge clk_core);
    tile_done_pulse = 1'b1;
    @(negedge clk_core);
    tile_done_pulse = 1'b0;
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    repeat (4) @(posedge clk_cfg);
    #1234;
    rst_core_n = 1'b1;
    #777;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
  endtask

  // reset values and the register map
  task automatic register_map();
    logic [31:0] data;
    expect_read(ID, 32'h5753_0120);
    expect_read(CTRL, '0);
    expect_read(STATUS, '0);
    expect_read(WINDOW, 32'h0101_0008);
    expect_read(HEADS, 32'd1);
    for (int a = 12'h014; a <= 12'h02C; a += 4)
      expect_read(12'(a), '0);
    expect_read(REQUANT, 32'h0000_4000);
    expect_read(VOXELS, 32'h5A5);
    expect_read(DROPPED, 32'h0C3);
    expect_read(12'h03C, '0);
    expect_read(12'hFFC, '0);

    // bases and strides keep bits 31:5, and byte offsets address the same word
    for (int a = 12'h014; a <= 12'h028; a += 4) begin
      data = $urandom;
      write(12'(a), data);
      expect_read(12'(a + 3), data & 32'hFFFF_FFE0);
    end
    write(12'h02C, 32'hFFFF_FFF7);
    expect_read(12'h02C, 32'h7);
    write(REQUANT, 32'hFFFF_1234);
    expect_read(REQUANT, 32'h001F_1234);

    // clamping
    for (int e = 0; e < 32; e++) begin
      int g;
      g = (e + 7) % 32;
      write(WINDOW, {3'b111, 5'(g), 3'b111, 5'(e), 6'h3F, 1'b1, 1'b0, 3'b111, 5'(e)});
      expect_read(WINDOW, {3'd0, 5'(g == 0 ? 1 : g > 16 ? 16 : g), 3'd0, 5'(e == 0 ? 1 : e > 16 ? 16 : e),
                           6'd0, 1'b1, 1'b0, 3'd0, 5'(e < 8 ? 8 : e > 16 ? 16 : e)});
      check("window_edge", 32'(window_edge), 32'(e < 8 ? 8 : e > 16 ? 16 : e));
    end
    write(WINDOW, 32'h0000_0100);
    check("shift", 32'(shift), 32'd1);
    check("order", 32'(order), 32'd0);
    for (int h = 0; h < 8; h++) begin
      write(HEADS, 32'hFFFF_FFF8 | 32'(h));
      expect_read(HEADS, h == 0 ? 1 : h > 4 ? 4 : h);
    end

    // unlisted and read-only addresses ignore writes
    write(12'h03C, 32'hFFFF_FFFF);
    write(ID, 32'hFFFF_FFFF);
    write(VOXELS, 32'hFFFF_FFFF);
    write(DROPPED, 32'hFFFF_FFFF);
    expect_read(ID, 32'h5753_0120);
    expect_read(STATUS, '0);
    expect_read(HEADS, 32'd4);
  endtask

  // START, BUSY, DONE, DROP and WERR
  task automatic tile_status();
    int starts_before;
    starts_before = starts;
    write(CTRL, 32'h0000_0002);
    check("start needs bit 0", 32'(starts - starts_before), 0);
    write(CTRL, 32'h0000_0001);
    check("one start", 32'(starts - starts_before), 1);
    expect_read(STATUS, 32'h1);
    write(CTRL, 32'h1);
    check("start while busy", 32'(starts - starts_before), 1);
    expect_read(STATUS, 32'h9);
    write(STATUS, 32'h8);
    expect_read(STATUS, 32'h1);
    write(HEADS, 32'd2);
    expect_read(HEADS, 32'd4);
    expect_read(STATUS, 32'h9);
    write(STATUS, 32'h8);
    expect_read(STATUS, 32'h1);
    @(negedge clk_core);
    drop = 1'b1;
    @(negedge clk_core);
    drop = 1'b0;
    expect_read(STATUS, 32'h5);
    check("irq_done while busy", 32'(irq_done), 0);
    end_tile();
    check("irq_done", 32'(irq_done), 1);
    expect_read(STATUS, 32'h6);
    write(STATUS, 32'h4);
    expect_read(STATUS, 32'h2);
    write(HEADS, 32'd2);
    expect_read(HEADS, 32'd2);
    write(CTRL, 32'h1);
    expect_read(STATUS, 32'h1);
    check("start clears irq_done", 32'(irq_done), 0);

    // a clear of DONE in the cycle in which the tile ends
    done_on_access = 1'b1;
    write(STATUS, 32'hF);
    done_on_access = 1'b0;
    expect_read(STATUS, 32'h2);
    write(STATUS, 32'h2);
    expect_read(STATUS, 32'h0);
  endtask

  // A reset of clk_cfg alone at some point of an access. The access is served
  // once, and acknowledged afterwards only if the request is still high.
  task automatic cfg_reset_in_access(input int delay, input bit keep_request);
    logic [31:0] rdata;
    int starts_before;
    int served;
    starts_before = starts;
    served = accesses;
    raise(1'b1, CTRL, 32'h1);
    #(delay);
    rst_cfg_n = 1'b0;
    repeat (3 + $urandom % 3) @(posedge clk_cfg);
    #100;
    if (cfg_ack) begin
      $display("ERROR: cfg_ack during a clk_cfg reset");
      errors++;
    end
    if (!keep_request)
      cfg_req = 1'b0;
    #(300 + $urandom % 4000);
    rst_cfg_n = 1'b1;
    if (keep_request) begin
      finish_access(rdata);
      check("write after a clk_cfg reset returns zero", rdata, '0);
    end else begin
      repeat (12) @(posedge clk_cfg);
      check("no acknowledge for a dropped request", 32'(cfg_ack), 0);
    end
    check("served once across a clk_cfg reset", 32'(accesses - served), 1);
    check("start once across a clk_cfg reset", 32'(starts - starts_before), 1);
    expect_read(STATUS, 32'h1);
    end_tile();
    write(STATUS, 32'hF);
  endtask

  // A reset of clk_core alone at some point of a read of ID. The read data
  // survives, and nothing is served while the core is in reset.
  task automatic core_reset_in_access(input int delay);
    logic [31:0] rdata;
    int served;
    served = accesses;
    raise(1'b0, ID, '0);
    #(delay);
    rst_core_n = 1'b0;
    repeat (3 + $urandom % 20) @(posedge clk_core);
    #(100 + $urandom % 800);
    rst_core_n = 1'b1;
    finish_access(rdata);
    check("ID across a clk_core reset", rdata, 32'h5753_0120);
    check("served once across a clk_core reset", 32'(accesses - served), 1);
  endtask

  // nothing is served while the core is in reset
  always @(posedge clk_core) begin
    if (reg_access && rst) begin
      $display("ERROR: served during a clk_core reset");
      errors++;
    end
  end

  initial begin
    logic [31:0] data;
    int time_start;
    int served;

    power_on();
    register_map();
    tile_status();

    // an access takes about ten clk_cfg cycles
    time_start = $time;
    read(ID, data);
    $display("one read takes %0d clk_cfg cycles", ($time - time_start) / 5006);

    // each reset alone, at many phases of an access
    for (int n = 0; n < 40; n++)
      cfg_reset_in_access($urandom % 60000, n % 3 != 0);
    for (int n = 0; n < 40; n++)
      core_reset_in_access($urandom % 60000);

    // a core reset clears the registers but not a pending access; a request
    // raised in the first cycle after the reset is served at once
    write(HEADS, 32'd3);
    @(posedge clk_core);
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b1;
    wait (!rst);
    raise(1'b0, HEADS, '0);
    finish_access(data);
    check("HEADS after a clk_core reset", data, 32'd1);

    // a request raised during a clk_cfg reset waits for its end
    served = accesses;
    rst_cfg_n = 1'b0;
    repeat (3) @(posedge clk_cfg);
    #100;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = ID;
    repeat (10) @(posedge clk_cfg);
    check("nothing taken during a clk_cfg reset", 32'(accesses - served), 0);
    rst_cfg_n = 1'b1;
    finish_access(data);
    check("ID after a clk_cfg reset", data, 32'h5753_0120);

    // the same right after a clk_cfg reset
    rst_cfg_n = 1'b0;
    repeat (3) @(posedge clk_cfg);
    rst_cfg_n = 1'b1;
    wait (!cfg_rst);
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = ID;
    finish_access(data);
    check("ID right after a clk_cfg reset", data, 32'h5753_0120);

    // power-on in the middle of an access clears the port state too
    raise(1'b0, ID, '0);
    repeat (2) @(posedge clk_cfg);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    repeat (4) @(posedge clk_cfg);
    check("acknowledge level after power-on", 32'(u_port.ack_level), 0);
    check("request level after power-on", 32'(u_port.request_level), 0);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    expect_read(ID, 32'h5753_0120);

    // test mode: the reset pins bypass the synchronizers
    test_mode = 1'b1;
    #10;
    rst_core_n = 1'b0;
    #10;
    check("rst in test mode", {rst, rst_por, cfg_rst, cfg_rst_por}, 4'b1000);
    rst_cfg_n = 1'b0;
    #10;
    check("both resets in test mode", {rst, rst_por, cfg_rst, cfg_rst_por}, 4'b1111);
    rst_core_n = 1'b1;
    #10;
    check("cfg reset in test mode", {rst, rst_por, cfg_rst, cfg_rst_por}, 4'b0010);
    rst_cfg_n = 1'b1;
    #10;
    check("no reset in test mode", {rst, rst_por, cfg_rst, cfg_rst_por}, 4'b0000);

    $display("%0d checks", checks);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
