// Lane array. Every key row has its own 256-bit bank, written through its own
// clock gate when the sequencer loads that row, so a bank has no hold mux. With
// 16 lanes a lane owns two banks and serves key l in pass 0 and key l + 16 in
// pass 1. The broadcast byte is recoded into radix-4 digits and registered with
// valid and clear once per group of four lanes.
module swa_lane_array #(
  parameter int LANES = 32
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // key bank load, one cycle after the key read
  input  logic                     key_load,
  input  logic [4:0]               key_row,
  input  logic [255:0]             key_data,

  // element entering the operand stage
  input  logic                     valid,
  input  logic                     clear,
  input  logic                     score,
  input  logic                     pass,
  input  logic [4:0]               index,
  input  logic [8:0]               broadcast,
  input  logic [255:0]             value_data,

  // results
  input  logic                     copy_score,
  output logic [LANES*16-1:0]      score_row,
  output logic [LANES*24-1:0]      acc_row
);

  localparam int GROUPS = LANES / 4;

  logic [32*256-1:0] banks;

  logic [10:0]  extended;
  logic [14:0]  digits;
  logic [14:0]  group_digits [GROUPS];
  logic         group_valid [GROUPS];
  logic         group_clear [GROUPS];
  logic         product_valid [GROUPS];
  logic         product_clear [GROUPS];

  // key banks
  for (genvar b = 0; b < 32; b++) begin : g_bank
    logic         bank_clk;
    logic [255:0] bank;

    swa_clock_gate u_gate (
      .clk         (clk),
      .enable      (key_load && key_row == 5'(b)),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= key_data;
    end

    assign banks[256*b +: 256] = bank;
  end

  // radix-4 digits of the broadcast, each negate, double, single
  assign extended = {broadcast[8], broadcast, 1'b0};

  for (genvar k = 0; k < 5; k++) begin : g_digit
    logic [2:0] bits;

    assign bits = extended[2*k +: 3];
    assign digits[3*k+2] = bits[2] && !(bits[1] && bits[0]);
    assign digits[3*k+1] = bits == 3'b100 || bits == 3'b011;
    assign digits[3*k] = bits[1] ^ bits[0];
  end

  // group registers of the operand and multiply stages
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk) begin
      group_digits[g] <= digits;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        group_valid[g] <= 1'b0;
        group_clear[g] <= 1'b0;
        product_valid[g] <= 1'b0;
        product_clear[g] <= 1'b0;
      end else begin
        group_valid[g] <= valid;
        group_clear[g] <= clear;
        product_valid[g] <= group_valid[g];
        product_clear[g] <= group_clear[g];
      end
    end
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [4:0]         column;
    logic [255:0]       key;
    logic [7:0]         operand;
    logic signed [23:0] acc;

    // key or output dimension served in this pass
    assign column = 5'(32'(pass) * LANES + l);
    assign key = banks[256*column +: 256];
    assign operand = score ? key[8*index +: 8] : value_data[8*column +: 8];

    swa_lane u_lane (
      .clk       (clk),
      .operand   (operand),
      .digits    (group_digits[l / 4]),
      .valid     (product_valid[l / 4]),
      .clear     (product_clear[l / 4]),
      .acc       (acc)
    );

    assign acc_row[24*l +: 24] = acc;

    // score result, saturated to 16 bits
    always_ff @(posedge clk) begin
      if (copy_score) begin
        if (acc > 24'sd32767)
          score_row[16*l +: 16] <= 16'h7fff;
        else if (acc < -24'sd32768)
          score_row[16*l +: 16] <= 16'h8000;
        else
          score_row[16*l +: 16] <= acc[15:0];
      end
    end
  end

endmodule
