// Compute engine: sequencer, lane array, softmax and requantizer around the
// query, key, value, score and probability memories
module swa_engine #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // configuration, stable during a tile
  input  logic [3:0]   sm_shift,
  input  logic [15:0]  rq_mult,
  input  logic [4:0]   rq_shift,

  // head-sets and rows from the gather engine
  input  logic         hs_valid,
  output logic         hs_ready,
  input  logic [31:0]  hs_mask,
  input  logic         hs_last,
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [1:0]   row_mem,
  input  logic         row_slot,
  input  logic [4:0]   row_token,
  input  logic [255:0] row_data,
  output logic         rel_q,
  output logic         rel_k,
  output logic         rel_v,

  // output rows to the scatter engine
  output logic         out_valid,
  input  logic         out_ready,
  output logic [4:0]   out_token,
  output logic [255:0] out_data
);

  logic         query_ce;
  logic         query_we;
  logic [5:0]   query_addr;
  logic [255:0] query_rdata;
  logic         key_ce;
  logic         key_we;
  logic [5:0]   key_addr;
  logic [255:0] key_rdata;
  logic         value_ce;
  logic         value_we;
  logic [5:0]   value_addr;
  logic [255:0] value_rdata;
  logic         score0_ce;
  logic         score0_we;
  logic         score1_ce;
  logic         score1_we;
  logic [5:0]   score_addr;
  logic [255:0] score0_rdata;
  logic [255:0] score1_rdata;
  logic         prob_ce;
  logic         prob_we;
  logic [5:0]   prob_addr;
  logic [255:0] prob_rdata;

  logic         key_load;
  logic [4:0]   key_row;
  logic         array_valid;
  logic         array_clear;
  logic         array_score;
  logic         array_pass;
  logic [4:0]   array_index;
  logic [8:0]   array_broadcast;
  logic         copy_score;
  logic [LANES*16-1:0] score_row;
  logic [LANES*24-1:0] acc_row;

  logic         copy_out;
  logic [4:0]   copy_row;
  logic         copy_pass;
  logic         requant_room;

  logic         job_valid;
  logic         job_ready;
  logic         job_slot;
  logic [31:0]  job_mask;
  logic         softmax_read;
  logic [5:0]   softmax_read_addr;
  logic         softmax_read_grant;
  logic         softmax_write;
  logic [5:0]   softmax_write_addr;
  logic [255:0] softmax_write_data;
  logic         softmax_write_grant;

  swa_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .hs_valid            (hs_valid),
    .hs_ready            (hs_ready),
    .hs_mask             (hs_mask),
    .hs_last             (hs_last),
    .row_valid           (row_valid),
    .row_ready           (row_ready),
    .row_mem             (row_mem),
    .row_slot            (row_slot),
    .row_token           (row_token),
    .rel_q               (rel_q),
    .rel_k               (rel_k),
    .rel_v               (rel_v),
    .query_ce            (query_ce),
    .query_we            (query_we),
    .query_addr          (query_addr),
    .query_rdata         (query_rdata),
    .key_ce              (key_ce),
    .key_we              (key_we),
    .key_addr            (key_addr),
    .value_ce            (value_ce),
    .value_we            (value_we),
    .value_addr          (value_addr),
    .score0_ce           (score0_ce),
    .score0_we           (score0_we),
    .score1_ce           (score1_ce),
    .score1_we           (score1_we),
    .score_addr          (score_addr),
    .prob_ce             (prob_ce),
    .prob_we             (prob_we),
    .prob_addr           (prob_addr),
    .prob_rdata          (prob_rdata),
    .key_load            (key_load),
    .key_row             (key_row),
    .array_valid         (array_valid),
    .array_clear         (array_clear),
    .array_score         (array_score),
    .array_pass          (array_pass),
    .array_index         (array_index),
    .array_broadcast     (array_broadcast),
    .copy_score          (copy_score),
    .copy_out            (copy_out),
    .copy_row            (copy_row),
    .copy_pass           (copy_pass),
    .requant_room        (requant_room),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_slot            (job_slot),
    .job_mask            (job_mask),
    .softmax_read        (softmax_read),
    .softmax_read_addr   (softmax_read_addr),
    .softmax_read_grant  (softmax_read_grant),
    .softmax_write       (softmax_write),
    .softmax_write_addr  (softmax_write_addr),
    .softmax_write_grant (softmax_write_grant)
  );

  swa_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .key_load   (key_load),
    .key_row    (key_row),
    .key_data   (key_rdata),
    .valid      (array_valid),
    .clear      (array_clear),
    .score      (array_score),
    .pass       (array_pass),
    .index      (array_index),
    .broadcast  (array_broadcast),
    .value_data (value_rdata),
    .copy_score (copy_score),
    .score_row  (score_row),
    .acc_row    (acc_row)
  );

  swa_softmax u_softmax (
    .clk           (clk),
    .rst           (rst),
    .sm_shift      (sm_shift),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_slot      (job_slot),
    .job_mask      (job_mask),
    .read_request  (softmax_read),
    .read_addr     (softmax_read_addr),
    .read_grant    (softmax_read_grant),
    .score_low     (score0_rdata),
    .score_high    (score1_rdata),
    .write_request (softmax_write),
    .write_addr    (softmax_write_addr),
    .write_data    (softmax_write_data),
    .write_grant   (softmax_write_grant)
  );

  swa_requant #(
    .LANES (LANES)
  ) u_requant (
    .clk       (clk),
    .rst       (rst),
    .rq_mult   (rq_mult),
    .rq_shift  (rq_shift),
    .copy      (copy_out),
    .copy_row  (copy_row),
    .copy_pass (copy_pass),
    .acc_row   (acc_row),
    .room      (requant_room),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_token (out_token),
    .out_data  (out_data)
  );

  // memories
  swa_sram_64x256 u_query (
    .clk   (clk),
    .ce    (query_ce),
    .we    (query_we),
    .addr  (query_addr),
    .wdata (row_data),
    .rdata (query_rdata)
  );

  swa_sram_64x256 u_key (
    .clk   (clk),
    .ce    (key_ce),
    .we    (key_we),
    .addr  (key_addr),
    .wdata (row_data),
    .rdata (key_rdata)
  );

  swa_sram_64x256 u_value (
    .clk   (clk),
    .ce    (value_ce),
    .we    (value_we),
    .addr  (value_addr),
    .wdata (row_data),
    .rdata (value_rdata)
  );

  swa_sram_64x256 u_score0 (
    .clk   (clk),
    .ce    (score0_ce),
    .we    (score0_we),
    .addr  (score_addr),
    .wdata (score_row[255:0]),
    .rdata (score0_rdata)
  );

  swa_sram_64x256 u_score1 (
    .clk   (clk),
    .ce    (score1_ce),
    .we    (score1_we),
    .addr  (score_addr),
    .wdata (score_row[LANES*16-1 -: 256]),
    .rdata (score1_rdata)
  );

  swa_sram_64x256 u_prob (
    .clk   (clk),
    .ce    (prob_ce),
    .we    (prob_we),
    .addr  (prob_addr),
    .wdata (softmax_write_data),
    .rdata (prob_rdata)
  );

endmodule
