// Shifts a pattern through every scan chain of the routed netlist and checks it at scan_out
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int CFG_CHAIN = 16;
  localparam int MAX_BITS = 4096;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int bits;
  int timeout_ns;

  // Every other input is held at 0, and both resets are held released.
  grus_swa dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
    .gth_req_valid (),
    .gth_req_ready (1'b0),
    .gth_req_addr  (),
    .gth_rsp_valid (1'b0),
    .gth_rsp_ready (),
    .gth_rsp_data  (256'b0),
    .sct_valid     (),
    .sct_ready     (1'b0),
    .sct_addr      (),
    .sct_data      (),
    .vox_valid     (1'b0),
    .vox_ready     (),
    .vox_data      (64'b0),
    .vox_last      (1'b0),
    .irq_done      (),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (12'b0),
    .cfg_wdata     (32'b0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .fbus_n_data   (512'b0),
    .fbus_n_ctrl   (16'b0),
    .fbus_s_data   (),
    .fbus_s_ctrl   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at 10 ns. clk_cfg runs a quarter period behind, since the
  // two are asynchronous and nothing may rely on a common edge.
  always #5 clk_core = !clk_core;

  initial begin
    #2.5;
    forever #5 clk_cfg = !clk_cfg;
  end

  // Pattern store and results, per chain
  bit sent [CHAINS][MAX_BITS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];
  logic first_got [CHAINS];
  bit chain_done [CHAINS];
  int edges_core = 0;
  int edges_cfg = 0;

  // xorshift32, one state per chain, so that every simulator draws the same bits
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    bit [31:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  // At each falling edge, after `edges` rising edges, scan_out carries the bit
  // sent `length` edges earlier, inverted once by each flip-flop's QN.
  task automatic step(int chain, int edges);
    int index;
    bit expected;
    logic got;

    index = edges - length[chain];
    if (index >= 0 && index < bits) begin
      expected = sent[chain][index] ^ length[chain][0];
      got = scan_out[chain];
      compared[chain]++;
      if ($isunknown(got)) begin
        unknown[chain]++;
      end else if (got !== expected) begin
        wrong[chain]++;
      end
      if (got !== expected && first_bad[chain] < 0) begin
        first_bad[chain] = index;
        first_got[chain] = got;
      end
    end
    if (index >= bits - 1) begin
      chain_done[chain] = 1'b1;
    end

    if (edges < bits) begin
      sent[chain][edges] = next_bit(chain);
      scan_in[chain] = sent[chain][edges];
    end else begin
      scan_in[chain] = next_bit(chain);
    end
  endtask

  always @(posedge clk_core) edges_core++;
  always @(posedge clk_cfg) edges_cfg++;

  always @(negedge clk_core) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != CFG_CHAIN) begin
        step(chain, edges_core);
      end
    end
  end

  always @(negedge clk_cfg) begin
    step(CFG_CHAIN, edges_cfg);
  end

  initial begin
    string name;
    bit all_done;

    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("scan_shift: error no length for chain %0d", chain);
        $fatal(1);
      end
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
      chain_done[chain] = 1'b0;
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
    end
    if (!$value$plusargs("bits=%d", bits) || bits < 1 || bits > MAX_BITS) begin
      $display("scan_shift: error bits must be 1 to %0d", MAX_BITS);
      $fatal(1);
    end
    if (!$value$plusargs("timeout_ns=%d", timeout_ns)) begin
      timeout_ns = 100000;
    end

    fork
      begin
        do begin
          @(negedge clk_core);
          all_done = 1'b1;
          foreach (chain_done[chain]) all_done &= chain_done[chain];
        end while (!all_done);
      end
      begin
        #(timeout_ns * 1ns);
        $display("scan_shift: error watchdog at %0d ns", timeout_ns);
        $fatal(1);
      end
    join_any
    disable fork;

    // One line per chain, read by the check's script
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d compared %0d wrong %0d unknown %0d first_bad %0d got %b",
               chain, length[chain], compared[chain], wrong[chain], unknown[chain], first_bad[chain],
               first_bad[chain] < 0 ? 1'b0 : first_got[chain]);
    end
    $display("scan_shift: end of run, %0d chains", CHAINS);
    $finish;
  end

endmodule
