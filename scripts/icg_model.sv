// ==========================================================================
// icg_model.sv    Behavioural ICG cell for the own Verilator checks
// ==========================================================================

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
