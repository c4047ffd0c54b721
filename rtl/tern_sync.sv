// ==========================================================================
// tern_sync.sv    Two-flop synchronizer
// ==========================================================================

module tern_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  // The stages carry no reset, so that each domain's view of the other is
  // already current on the cycle that the domain leaves its own reset.
`ifdef TERN_SYNC_LATEST
  // Simulation only: every change takes one more edge, as when the first
  // stage resolves late, so that the testbench's reset-length cases see the
  // worst-case latency.
  logic [WIDTH-1:0] sync_stage1_late;

  always_ff @(posedge clk) begin
    sync_stage1      <= data_in;
    sync_stage1_late <= sync_stage1;
    sync_stage2      <= sync_stage1_late;
  end
`else
  always_ff @(posedge clk) begin
    sync_stage1 <= data_in;
    sync_stage2 <= sync_stage1;
  end
`endif

  assign data_out = sync_stage2;

endmodule
