// ==========================================================================
// tern_sa_sync_mix.sv    Mixed synchronizer latencies for tern_sa_tb
// ==========================================================================

module tern_sa_sync_mix;

  import tern_bench_pkg::*;

  // Latency of each acknowledge change: early (two hclk edges), rise_early
  // (two from 0 to 1, three from 1 to 0) or random (drawn from +seed). Every
  // other synchronizer keeps the three edges of TERN_SYNC_LATEST.
  string ack_mode = "";
  int    seed     = 1;

  initial begin
    void'($value$plusargs("ack_sync=%s", ack_mode));
    void'($value$plusargs("seed=%d", seed));
    if (ack_mode != "" && ack_mode != "early" && ack_mode != "rise_early" && ack_mode != "random")
      fail($sformatf("sync mix: unknown +ack_sync=%s", ack_mode));
  end

  // ==========================================================================
  // Acknowledge synchronizer output
  // ==========================================================================

  // Under Verilator 5.046 a continuous force of sync_stage2 from
  // sync_stage1_late takes the value of the stage before the edge updates
  // it, so the output would keep three edges. The output is instead forced
  // to a constant half a nanosecond after each hclk edge, once the stages
  // have settled. Only hclk flops read it, and only at the next edge.
  logic stage_before;
  int   ack_changes = 0;

  always @(posedge tern_sa_tb.hclk)
    if (ack_mode != "") begin
      logic stage;
      logic shown;
      bit   early;
      #(0.5);
      stage = tern_sa_tb.dut.host_ahb.ack_synchronizer.sync_stage1_late;
      shown = stage;
      if (stage !== stage_before) begin
        ack_changes++;
        case (ack_mode)
          "early":      early = 1'b1;
          "rise_early": early = stage === 1'b1;
          default:      early = mix64(64'(seed) * 64'd7919 + 64'(ack_changes))[0];
        endcase
        if (!early)
          shown = stage_before;
      end
      stage_before = stage;
      if (shown === 1'b1)
        force tern_sa_tb.dut.host_ahb.ack_synchronizer.sync_stage2 = 1'b1;
      else
        force tern_sa_tb.dut.host_ahb.ack_synchronizer.sync_stage2 = 1'b0;
    end

  // ==========================================================================
  // Edge counts
  // ==========================================================================

  // Hclk edges from the one that samples a new input value to the one after
  // which the output shows it, as the fabric flops read it. A change is
  // counted only after four steady edges and only if the input holds until
  // the output follows.
  typedef struct {
    logic sampled;
    int   steady;
    int   edges;
    bit   armed;
    int   fewest [2];
    int   most   [2];
    int   count  [2];
  } latency_t;

  latency_t ack_latency   = '{1'bx, 0, 0, 1'b0, '{99, 99}, '{0, 0}, '{0, 0}};
  latency_t reset_latency = '{1'bx, 0, 0, 1'b0, '{99, 99}, '{0, 0}, '{0, 0}};

  function automatic void step(inout latency_t latency, input logic source, input logic view);
    int rising;
    if (source !== latency.sampled) begin
      latency.armed   = !latency.armed && latency.steady >= 4 && !$isunknown(source) && !$isunknown(latency.sampled);
      latency.edges   = 0;
      latency.steady  = 0;
      latency.sampled = source;
    end
    else begin
      latency.steady++;
      if (latency.armed) begin
        latency.edges++;
        if (view === source) begin
          rising                 = int'(source);
          latency.armed          = 1'b0;
          latency.fewest[rising] = latency.edges < latency.fewest[rising] ? latency.edges : latency.fewest[rising];
          latency.most[rising]   = latency.edges > latency.most[rising] ? latency.edges : latency.most[rising];
          latency.count[rising]++;
        end
      end
    end
  endfunction

  function automatic string summary(latency_t latency);
    return $sformatf("rising %0d to %0d hclk edges (%0d changes), falling %0d to %0d (%0d changes)",
                     latency.fewest[1], latency.most[1], latency.count[1], latency.fewest[0], latency.most[0],
                     latency.count[0]);
  endfunction

  always @(posedge tern_sa_tb.hclk) begin
    step(ack_latency, tern_sa_tb.dut.host_ahb.ack_toggle, tern_sa_tb.dut.host_ahb.ack_sync);
    step(reset_latency, tern_sa_tb.dut.host_ahb.core_reset_n, tern_sa_tb.dut.host_ahb.core_reset_n_sync);
  end

  final begin
    note($sformatf("sync mix: +ack_sync=%s, ack_synchronizer %s", ack_mode == "" ? "none" : ack_mode,
                   summary(ack_latency)));
    note($sformatf("sync mix: core_reset_synchronizer %s", summary(reset_latency)));
  end

endmodule

// Bound only in the mixed-latency build of the testbench and never listed in
// the sign-off bench, because it reaches inside the design.
bind tern_sa_tb tern_sa_sync_mix sync_mix();
