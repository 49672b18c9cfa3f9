module grus_swa #(
  parameter int LANES = 16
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

  // resets
  logic rst;
  logic rst_por;
  logic cfg_rst;
  logic cfg_rst_por;

  swa_reset u_reset (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .test_mode   (test_mode),
    .rst         (rst),
    .rst_por     (rst_por),
    .cfg_rst     (cfg_rst),
    .cfg_rst_por (cfg_rst_por)
  );

  // register port
  logic        reg_access;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  swa_cfg_port u_cfg_port (
    .clk_cfg     (clk_cfg),
    .cfg_rst     (cfg_rst),
    .cfg_rst_por (cfg_rst_por),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .clk         (clk_core),
    .rst         (rst),
    .rst_por     (rst_por),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  // registers
  logic        start;
  logic [11:0] kept_count;
  logic [11:0] drop_count;
  logic        drop;
  logic        tile_done;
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

  swa_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk         (clk_core),
    .rst         (rst),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .start       (start),
    .kept_count  (kept_count),
    .drop_count  (drop_count),
    .drop        (drop),
    .tile_done   (tile_done),
    .irq_done    (irq_done),
    .window_edge (window_edge),
    .shift       (shift),
    .order       (order),
    .grid_x      (grid_x),
    .grid_y      (grid_y),
    .heads       (heads),
    .q_base      (q_base),
    .k_base      (k_base),
    .v_base      (v_base),
    .in_stride   (in_stride),
    .out_base    (out_base),
    .out_stride  (out_stride),
    .sm_shift    (sm_shift),
    .rq_mult     (rq_mult),
    .rq_shift    (rq_shift)
  );

  // window unit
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

  swa_window u_window (
    .clk                   (clk_core),
    .rst                   (rst),
    .rst_por               (rst_por),
    .start                 (start),
    .window_edge           (window_edge),
    .shift                 (shift),
    .order                 (order),
    .grid_x                (grid_x),
    .grid_y                (grid_y),
    .kept_count            (kept_count),
    .drop_count            (drop_count),
    .drop                  (drop),
    .vox_valid             (vox_valid),
    .vox_ready             (vox_ready),
    .vox_data              (vox_data),
    .vox_last              (vox_last),
    .walk_start            (walk_start),
    .occupied              (occupied),
    .occupied_clear        (occupied_clear),
    .occupied_clear_window (occupied_clear_window),
    .walk_table_read       (walk_table_read),
    .walk_table_addr       (walk_table_addr),
    .walk_table_rdata      (walk_table_rdata),
    .walk_index_read       (walk_index_read),
    .walk_index_row        (walk_index_row),
    .index_rdata0          (index_rdata0),
    .index_rdata1          (index_rdata1)
  );

  // pad unit
  logic         set_valid;
  logic         set_ready;
  logic [351:0] set_index;
  logic [31:0]  set_mask;
  logic         set_last;
  logic         set_empty;

  swa_pad u_pad (
    .clk                   (clk_core),
    .rst                   (rst),
    .walk_start            (walk_start),
    .occupied              (occupied),
    .occupied_clear        (occupied_clear),
    .occupied_clear_window (occupied_clear_window),
    .walk_table_read       (walk_table_read),
    .walk_table_addr       (walk_table_addr),
    .walk_table_rdata      (walk_table_rdata),
    .walk_index_read       (walk_index_read),
    .walk_index_row        (walk_index_row),
    .index_rdata0          (index_rdata0),
    .index_rdata1          (index_rdata1),
    .set_valid             (set_valid),
    .set_ready             (set_ready),
    .set_index             (set_index),
    .set_mask              (set_mask),
    .set_last              (set_last),
    .set_empty             (set_empty)
  );

  // gather engine
  logic         hs_valid;
  logic         hs_ready;
  logic [31:0]  hs_mask;
  logic         hs_last;
  logic         row_valid;
  logic         row_ready;
  logic [1:0]   row_mem;
  logic         row_slot;
  logic [4:0]   row_token;
  logic [255:0] row_data;
  logic         rel_q;
  logic         rel_k;
  logic         rel_v;
  logic         record_valid;
  logic         record_ready;
  logic [351:0] record_index;
  logic [31:0]  record_mask;
  logic [1:0]   record_head;
  logic         record_last;
  logic         record_empty;

  swa_gather u_gather (
    .clk           (clk_core),
    .rst           (rst),
    .rst_por       (rst_por),
    .q_base        (q_base),
    .k_base        (k_base),
    .v_base        (v_base),
    .in_stride     (in_stride),
    .heads         (heads),
    .set_valid     (set_valid),
    .set_ready     (set_ready),
    .set_index     (set_index),
    .set_mask      (set_mask),
    .set_last      (set_last),
    .set_empty     (set_empty),
    .gth_req_valid (gth_req_valid),
    .gth_req_ready (gth_req_ready),
    .gth_req_addr  (gth_req_addr),
    .gth_rsp_valid (gth_rsp_valid),
    .gth_rsp_ready (gth_rsp_ready),
    .gth_rsp_data  (gth_rsp_data),
    .hs_valid      (hs_valid),
    .hs_ready      (hs_ready),
    .hs_mask       (hs_mask),
    .hs_last       (hs_last),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_mem       (row_mem),
    .row_slot      (row_slot),
    .row_token     (row_token),
    .row_data      (row_data),
    .rel_q         (rel_q),
    .rel_k         (rel_k),
    .rel_v         (rel_v),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_index  (record_index),
    .record_mask   (record_mask),
    .record_head   (record_head),
    .record_last   (record_last),
    .record_empty  (record_empty)
  );

  // engine
  logic         out_valid;
  logic         out_ready;
  logic [4:0]   out_token;
  logic [255:0] out_data;

  swa_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk       (clk_core),
    .rst       (rst),
    .scan_en   (scan_en),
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

  // scatter engine
  swa_scatter u_scatter (
    .clk          (clk_core),
    .rst          (rst),
    .rst_por      (rst_por),
    .out_base     (out_base),
    .out_stride   (out_stride),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_token    (out_token),
    .out_data     (out_data),
    .sct_valid    (sct_valid),
    .sct_ready    (sct_ready),
    .sct_addr     (sct_addr),
    .sct_data     (sct_data),
    .tile_done    (tile_done),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_index (record_index),
    .record_mask  (record_mask),
    .record_head  (record_head),
    .record_last  (record_last),
    .record_empty (record_empty)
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
