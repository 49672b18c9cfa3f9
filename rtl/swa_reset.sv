// Reset synchronizers and the power-on decode for both clock domains
module swa_reset (
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_por,
  output logic cfg_rst,
  output logic cfg_rst_por
);

  // bit 0: rst_core_n asserted, bit 1: rst_cfg_n asserted
  logic [1:0] pins_asserted;
  logic [1:0] core_seen;
  logic [1:0] cfg_seen;

  assign pins_asserted = {!rst_cfg_n, !rst_core_n};

  // The synchronizers have no asynchronous clear, so a reset pin is asserted
  // and released on a clock edge. These are the only flops left out of scan.
  swa_sync2 #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (clk_core),
    .d   (pins_asserted),
    .q   (core_seen)
  );

  swa_sync2 #(
    .WIDTH (2)
  ) u_cfg_sync (
    .clk (clk_cfg),
    .d   (pins_asserted),
    .q   (cfg_seen)
  );

  // test mode bypass
  assign rst = test_mode ? pins_asserted[0] : core_seen[0];
  assign rst_por = test_mode ? &pins_asserted : &core_seen;
  assign cfg_rst = test_mode ? pins_asserted[1] : cfg_seen[1];
  assign cfg_rst_por = test_mode ? &pins_asserted : &cfg_seen;

endmodule
