// Feature-bus pass-through: exactly one register, no reset, free clock
module swa_fbus (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic [15:0]  in_ctrl,
  output logic [511:0] out_data,
  output logic [15:0]  out_ctrl
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_ctrl <= in_ctrl;
  end

endmodule
