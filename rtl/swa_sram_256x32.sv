// Wrapper of the fakeram7_256x32 macro. Read data is valid in the cycle after a read
// (ce = 1, we = 0) and holds until the next read.
module swa_sram_256x32 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [8-1:0]  addr,
  input  logic [32-1:0] wdata,
  output logic [32-1:0] rdata
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
