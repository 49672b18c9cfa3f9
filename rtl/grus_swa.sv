module grus_swa #(
  parameter int LANES = 32
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // west: gather
  output logic         gth_req_valid,
  input  logic         gth_req_ready,
  output logic [31:0]  gth_req_addr,
  input  logic         gth_rsp_valid,
  output logic         gth_rsp_ready,
  input  logic [255:0] gth_rsp_data,

  // west: scatter
  output logic         sct_valid,
  input  logic         sct_ready,
  output logic [31:0]  sct_addr,
  output logic [255:0] sct_data,

  // east: voxels and done
  input  logic         vox_valid,
  output logic         vox_ready,
  input  logic [63:0]  vox_data,
  input  logic         vox_last,
  output logic         irq_done,

  // east: register port on clk_cfg
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // north to south: feature bus
  input  logic [511:0] fbus_n_data,
  input  logic [15:0]  fbus_n_ctrl,
  output logic [511:0] fbus_s_data,
  output logic [15:0]  fbus_s_ctrl,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // feature bus
  swa_fbus u_fbus (
    .clk      (clk_core),
    .in_data  (fbus_n_data),
    .in_ctrl  (fbus_n_ctrl),
    .out_data (fbus_s_data),
    .out_ctrl (fbus_s_ctrl)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
