// Register-port front end on clk_cfg and its crossing into clk_core. A request
// is captured on clk_cfg and raised as a level, which the core sees through a
// synchronizer and serves once, answering with an acknowledge level and the
// read data. The acknowledge comes back through a synchronizer, and cfg_ack
// follows it. Both levels are port state, so a reset of one clock alone
// neither loses nor repeats an access.
module swa_cfg_port (
  // clk_cfg side
  input  logic        clk_cfg,
  input  logic        cfg_rst,
  input  logic        cfg_rst_por,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // clk_core side
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_por,
  output logic        reg_access,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        request_level;
  logic        request_seen;
  logic        ack_level;
  logic        ack_seen;
  logic [31:0] ack_data;
  logic        capture;
  logic        unused_byte_offset;

  assign unused_byte_offset = ^cfg_addr[1:0];

  // request, clk_cfg
  assign capture = cfg_req && !request_level && !ack_seen && !cfg_rst;

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst_por)
      request_level <= 1'b0;
    else if (capture)
      request_level <= 1'b1;
    else if (ack_seen && !cfg_req)
      request_level <= 1'b0;
  end

  // Address, write and data cross as held values. They change only while
  // the request level is low, and the core reads them only while it is high.
  always_ff @(posedge clk_cfg) begin
    if (capture) begin
      reg_write <= cfg_write;
      reg_addr <= cfg_addr[11:2];
      reg_wdata <= cfg_wdata;
    end
  end

  // serve, clk_core
  swa_sync2 u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  assign reg_access = request_seen && !ack_level && !rst;

  always_ff @(posedge clk) begin
    if (rst_por) begin
      ack_level <= 1'b0;
      ack_data <= '0;
    end else begin
      ack_level <= reg_access || (ack_level && request_seen);
      if (reg_access)
        ack_data <= reg_write ? '0 : reg_rdata;
    end
  end

  // acknowledge, clk_cfg
  swa_sync2 u_ack_sync (
    .clk (clk_cfg),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // cfg_ack rises only while the request is still high, so a request that
  // was dropped during a clk_cfg reset completes without an acknowledge.
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= ack_seen && (cfg_req || cfg_ack);
      if (ack_seen && !cfg_ack)
        cfg_rdata <= ack_data;
    end
  end

endmodule
