// Behavioural model of the fakeram_256x64 macro for simulation
module fakeram_256x64 (
  output logic [64-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic          we_in,
  input  logic [64-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [64-1:0] mem [0:256-1];

  // write replaces the row; read data changes only on a read
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
