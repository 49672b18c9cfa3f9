// Four-state run of the RTL: no control output may be unknown once the reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF = 0.4444;
  localparam real CFG_HALF = 2.5;
  localparam int OUTPUTS = 7;
  localparam int RESET_CFG_CYCLES = 10;
  localparam int SETTLE_CFG_CYCLES = 5;
  localparam int LATENCY = 20;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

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
  logic [16:0]  scan_out;

  grus_swa dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .gth_req_valid (gth_req_valid),
    .gth_req_ready (gth_req_ready),
    .gth_req_addr  (gth_req_addr),
    .gth_rsp_valid (gth_rsp_valid),
    .gth_rsp_ready (gth_rsp_ready),
    .gth_rsp_data  (gth_rsp_data),
    .sct_valid     (sct_valid),
    .sct_ready     (sct_ready),
    .sct_addr      (sct_addr),
    .sct_data      (sct_data),
    .vox_valid     (vox_valid),
    .vox_ready     (vox_ready),
    .vox_data      (vox_data),
    .vox_last      (vox_last),
    .irq_done      (irq_done),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .fbus_n_data   (fbus_n_data),
    .fbus_n_ctrl   (fbus_n_ctrl),
    .fbus_s_data   (fbus_s_data),
    .fbus_s_ctrl   (fbus_s_ctrl),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'b0),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF * 1ns) clk_core = !clk_core;
  always #(CFG_HALF * 1ns) clk_cfg = !clk_cfg;

  // Output watch
  string names [OUTPUTS] = '{"gth_req_valid", "gth_rsp_ready", "sct_valid", "vox_ready", "irq_done",
                              "cfg_ack", "scan_out"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit watching = 1'b0;
  int errors = 0;

  function automatic logic [OUTPUTS-1:0] is_unknown();
    return {$isunknown(scan_out), $isunknown(cfg_ack), $isunknown(irq_done), $isunknown(vox_ready),
            $isunknown(sct_valid), $isunknown(gth_rsp_ready), $isunknown(gth_req_valid)};
  endfunction

  task automatic watch();
    logic [OUTPUTS-1:0] flags;
    if (!watching)
      return;
    flags = is_unknown();
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i]++;
      if (flags[i]) begin
        if (unknown[i] == 0)
          first_unknown[i] = $realtime;
        unknown[i]++;
      end
    end
  endtask

  always @(negedge clk_core) watch();
  always @(negedge clk_cfg) watch();

  task automatic fail(string what);
    errors++;
    $display("xcheck: error %s at %0.1f ns", what, $realtime);
  endtask

  // Memory side: gather responses in request order after LATENCY cycles,
  // scatter writes taken at once
  logic [31:0] request_addr [$];
  longint request_due [$];
  longint core_cycle = 0;
  int gathers = 0;
  int scatters = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (gth_req_valid === 1'b1 && gth_req_ready) begin
      request_addr.push_back(gth_req_addr);
      request_due.push_back(core_cycle + LATENCY);
      gathers++;
    end
    if (gth_rsp_valid && gth_rsp_ready === 1'b1) begin
      void'(request_addr.pop_front());
      void'(request_due.pop_front());
    end
    if (sct_valid === 1'b1 && sct_ready)
      scatters++;
  end

  always @(negedge clk_core) begin
    gth_req_ready <= rst_core_n;
    sct_ready <= rst_core_n;
    if (request_addr.size() > 0 && request_due[0] <= core_cycle) begin
      gth_rsp_valid <= 1'b1;
      gth_rsp_data <= {8{request_addr[0] ^ 32'h5a5a_0f0f}};
    end else begin
      gth_rsp_valid <= 1'b0;
      gth_rsp_data <= '0;
    end
  end

  // Register port, four-phase on clk_cfg
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 100) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b1)
      fail($sformatf("no acknowledge for address %03h", addr));
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 100) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b0)
      fail($sformatf("acknowledge of address %03h stays up", addr));
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    access(1'b1, addr, wdata, ignored);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] rdata;
    access(1'b0, addr, '0, rdata);
    if ($isunknown(rdata) || (rdata & mask) !== value)
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", addr, rdata, value, mask));
  endtask

  task automatic beat(input logic [63:0] data, input bit last);
    int waited;
    @(negedge clk_core);
    vox_valid = 1'b1;
    vox_data = data;
    vox_last = last;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (vox_ready !== 1'b1 && waited < 1000);
    if (vox_ready !== 1'b1)
      fail("voxel beat not taken");
    @(negedge clk_core);
    vox_valid = 1'b0;
    vox_last = 1'b0;
  endtask

  task automatic wait_done(input int limit);
    int waited = 0;
    while (irq_done !== 1'b1 && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (irq_done !== 1'b1)
      fail($sformatf("irq_done not raised within %0d cycles", limit));
    else
      $display("xcheck: tile done after %0d cycles, %0d gathers, %0d scatters", waited, gathers, scatters);
  endtask

  function automatic logic [63:0] voxel(input int x, input int y);
    return {32'd0, 16'(y), 16'(x)};
  endfunction

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
    end

    // Power-on: both resets asserted with the clocks running. The
    // synchronizers take up to three cycles of each clock, and the registers
    // one more, so the watch starts a few clk_cfg cycles in. The RTL's
    // assertions are held off until then too, because their disable terms are
    // unknown before the synchronizers fill.
    $assertoff;
    repeat (SETTLE_CFG_CYCLES) @(posedge clk_cfg);
    watching = 1'b1;
    $asserton;
    repeat (RESET_CFG_CYCLES - SETTLE_CFG_CYCLES) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (10) @(posedge clk_cfg);

    // Registers: identity, a configuration written and read back. The
    // version field is left to the testbench, since each release has its own.
    expect_register(12'h000, 32'hffff_0000, 32'h5753_0000);
    write_register(12'h00C, 32'h0202_0008);
    write_register(12'h010, 32'd1);
    write_register(12'h014, 32'h0001_0000);
    write_register(12'h018, 32'h0002_0000);
    write_register(12'h01C, 32'h0003_0000);
    write_register(12'h020, 32'h0000_0100);
    write_register(12'h024, 32'h0008_0000);
    write_register(12'h028, 32'h0000_0100);
    expect_register(12'h00C, 32'hffff_ffff, 32'h0202_0008);
    expect_register(12'h008, 32'hffff_ffff, 32'h0000_0000);

    // Empty tile: one beat with no voxel and vox_last
    write_register(12'h004, 32'd1);
    beat(64'h8000_0000_0000_0000, 1'b1);
    wait_done(2000);
    expect_register(12'h008, 32'h0000_000f, 32'h0000_0002);
    write_register(12'h008, 32'h0000_0002);
    expect_register(12'h008, 32'h0000_000f, 32'h0000_0000);

    // Small tile: three voxels in two windows, and one outside the grid
    write_register(12'h004, 32'd1);
    beat(voxel(1, 1), 1'b0);
    beat(voxel(40, 3), 1'b0);
    beat(voxel(12, 2), 1'b0);
    beat(voxel(2, 3), 1'b1);
    wait_done(40000);
    expect_register(12'h034, 32'hffff_ffff, 32'd3);
    expect_register(12'h038, 32'hffff_ffff, 32'd1);
    write_register(12'h008, 32'h0000_000e);

    repeat (200) @(posedge clk_core);

    for (int i = 0; i < OUTPUTS; i++) begin
      $display("xcheck: output %s samples %0d unknown %0d first_ns %0.1f", names[i], samples[i], unknown[i],
               unknown[i] ? first_unknown[i] : -1.0);
    end
    $display("xcheck: end of run, %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("xcheck: error watchdog at %0.1f ns", $realtime);
    $fatal(1);
  end

endmodule
