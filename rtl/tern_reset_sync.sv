// ==========================================================================
// tern_reset_sync.sv    Core reset synchronizer for assertion and release
// ==========================================================================

module tern_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic reset_stage1;
  logic reset_stage2;

  // Both edges of rst_n pass the two stages, so the reset reaches every core
  // flop at one clk edge on a timed path. clk must run while rst_n is low.
  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
  end

  // Test mode hands the pin straight to the core, because both stages are
  // kept off the scan chains and the tester must control the reset directly.
`ifdef TERN_SYNC_LATEST
  // Simulation only: the assertion takes one more edge, as when the first
  // stage resolves late, and the release keeps its two edges, so that the
  // testbench's reset-length cases see the worst-case latency.
  logic reset_stage2_late;

  always_ff @(posedge clk) begin
    reset_stage2_late <= reset_stage2;
  end

  assign reset_n = test_mode ? rst_n : reset_stage2 || reset_stage2_late;
`else
  assign reset_n = test_mode ? rst_n : reset_stage2;
`endif

endmodule
