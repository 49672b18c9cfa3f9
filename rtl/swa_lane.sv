// One lane of the array: operand register, 9 x 8 multiply, 24-bit accumulator.
// The broadcast operand arrives as five radix-4 digits (negate, double, single),
// recoded once per group of four lanes, so the multiply is a sum of six rows.
module swa_lane (
  input  logic               clk,
  input  logic [7:0]         operand,
  input  logic [14:0]        digits,
  input  logic               valid,
  input  logic               clear,
  output logic signed [23:0] acc
);

  logic signed [7:0]  operand_q;
  logic signed [9:0]  single;
  logic signed [9:0]  double;
  logic signed [9:0]  rows [5];
  logic [16:0]        negates;
  logic signed [16:0] product;

  // operand stage
  always_ff @(posedge clk) begin
    operand_q <= operand;
  end

  // multiply stage: a negative digit inverts its row and adds one at its weight
  assign single = 10'(operand_q);
  assign double = 10'(operand_q) <<< 1;

  always_comb begin
    negates = '0;
    for (int k = 0; k < 5; k++) begin
      rows[k] = {10{digits[3*k+2]}} ^ (digits[3*k+1] ? double : digits[3*k] ? single : 10'sd0);
      negates[2*k] = digits[3*k+2];
    end
  end

  always_ff @(posedge clk) begin
    product <= 17'(rows[0]) + (17'(rows[1]) <<< 2) + (17'(rows[2]) <<< 4) + (17'(rows[3]) <<< 6) + (17'(rows[4]) <<< 8) + signed'(negates);
  end

  // accumulate stage: the only loop of the array, one cycle
  always_ff @(posedge clk) begin
    if (clear)
      acc <= 24'(product);
    else if (valid)
      acc <= acc + 24'(product);
  end

endmodule
