// ==========================================================================
// tern_chain.sv    Chain control and hookup
// ==========================================================================

/* verilator lint_off UNUSEDPARAM */
module tern_chain #(parameter int INDEX = 0) (
/* verilator lint_on UNUSEDPARAM */
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // configuration
  input  logic [10:0]  problem_size,
  input  logic [15:0]  epoch_length,
  input  logic [15:0]  start_beta,
  input  logic [15:0]  beta_step,
  input  logic [31:0]  schedule_period,
  input  logic [15:0]  schedule_steps,
  input  logic [63:0]  seed,

  // run control
  input  logic         start,
  input  logic         run,
  input  logic         enable,

  // coupling store read port
  output logic         couple_req,
  output logic [9:0]   couple_index,
  input  logic         couple_grant,
  input  logic         couple_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] couple_list,
  /* verilator lint_on UNUSEDSIGNAL */

  // epoch boundary
  output logic         boundary_ready,
  output logic         restart,
  output logic [23:0]  energy,
  output logic [15:0]  beta,
  output logic [15:0]  step_index,
  output logic [11:0]  exchange_rand,
  output logic [31:0]  epoch_count,
  input  logic         instance_odd,
  output logic         position_odd,
  input  logic         boundary_go,
  input  logic         exchange_swap,
  input  logic [15:0]  exchange_beta,
  input  logic [15:0]  exchange_step,

  // status and readback
  output logic [1:0]   status,
  output logic [23:0]  best_energy,
  output logic [47:0]  flips,
  output logic [47:0]  residence,
  input  logic [4:0]   spin_word,
  input  logic         spin_best,
  output logic [31:0]  spin_data
);

  typedef enum logic [3:0] {
    IDLE,
    INIT,
    REWEIGHT,
    SWEEP,
    RUN,
    PAUSE,
    SCHEDULE,
    WAIT_GO,
    APPLY
  } chain_state_t;

  chain_state_t state;
  chain_state_t state_next;

  // ==========================================================================
  // Chain clock gate
  // ==========================================================================

  logic chain_clock;
  logic chain_active;

  // The per-word gates of the spin store, the per-node gates of the sum
  // tree and the list register's gate sit on the free-running clock with
  // this enable folded in, so that no register is clocked through two gates
  // in series.
  assign chain_active = enable || state != IDLE || !reset_n;

  tern_clock_gate chain_gate (
    .clk         (clk),
    .enable      (chain_active),
    .test_enable (scan_en),
    .gated_clk   (chain_clock)
  );

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [23:0]   random_value;
  logic          step_go;
  logic          step_started;
  logic          schedule;
  logic          initialize;
  logic          sweep_start;
  logic          sweep_init;
  logic          swap;

  logic [59:0]   level4;
  logic [215:0]  level3;
  logic [767:0]  level2;
  logic [63:0]   level1;
  logic [21:0]   root;
  logic          tree_read;
  logic [5:0]    tree_node;

  logic          leaf_read;
  logic [7:0]    leaf_word;
  logic [47:0]   leaf_weights;
  logic          leaf_valid;
  logic [3:0]    leaf_select;
  logic [9:0]    variable;
  logic          walker_busy;

  logic          flip;
  logic [14:0]   energy_change;
  logic          repair_valid;
  logic [7:0]    repair_word;
  logic [13:0]   repair_sum;
  logic [14:0]   repair_delta;
  logic          update_busy;
  logic          residence_busy;
  logic          state_busy;
  logic          commit;

  tern_random random (
    .clk   (chain_clock),
    .load  (initialize),
    .seed  (seed),
    .draw  (step_started || schedule),
    .value (random_value)
  );

  tern_walker walker (
    .clk             (chain_clock),
    .reset_n         (reset_n),
    .start           (step_go),
    .random          (random_value),
    .root            (root),
    .level4          (level4),
    .level3          (level3),
    .level2          (level2),
    .tree_read       (tree_read),
    .tree_node       (tree_node),
    .level1          (level1),
    .leaf_read       (leaf_read),
    .leaf_word       (leaf_word),
    .leaf_weights    (leaf_weights),
    .leaf_valid      (leaf_valid),
    .leaf_select     (leaf_select),
    .variable        (variable),
    .busy            (walker_busy)
  );

  tern_update update (
    .clk           (chain_clock),
    .reset_n       (reset_n),
    .gate_clk      (clk),
    .gate_enable   (chain_active),
    .scan_en       (scan_en),
    .beta          (beta),
    .problem_size  (problem_size),
    .leaf_read     (leaf_read),
    .leaf_word     (leaf_word),
    .leaf_weights  (leaf_weights),
    .leaf_valid    (leaf_valid),
    .leaf_select   (leaf_select),
    .variable      (variable),
    .flip          (flip),
    .energy_change (energy_change),
    .sweep_start   (sweep_start),
    .sweep_init    (sweep_init),
    .couple_req    (couple_req),
    .couple_index  (couple_index),
    .couple_grant  (couple_grant),
    .couple_valid  (couple_valid),
    .couple_list   (couple_list[120:0]),
    .repair_valid  (repair_valid),
    .repair_word   (repair_word),
    .repair_sum    (repair_sum),
    .repair_delta  (repair_delta),
    .busy          (update_busy)
  );

  tern_tree tree (
    .clk             (chain_clock),
    .reset_n         (reset_n),
    .gate_clk        (clk),
    .gate_enable     (chain_active),
    .scan_en         (scan_en),
    .clear           (sweep_start),
    .repair_valid    (repair_valid),
    .repair_word     (repair_word),
    .repair_sum      (repair_sum),
    .repair_delta    (repair_delta),
    .level4          (level4),
    .level3          (level3),
    .level2          (level2),
    .read_enable     (tree_read),
    .read_node       (tree_node),
    .level1          (level1),
    .root            (root)
  );

  tern_residence residence_unit (
    .clk             (chain_clock),
    .reset_n         (reset_n),
    .start_beta      (start_beta),
    .beta_step       (beta_step),
    .schedule_period (schedule_period),
    .schedule_steps  (schedule_steps),
    .start           (initialize),
    .divide          (step_started),
    .root            (root),
    .schedule        (schedule),
    .swap            (swap),
    .swap_beta       (exchange_beta),
    .swap_step       (exchange_step),
    .residence       (residence),
    .beta            (beta),
    .step_index      (step_index),
    .busy            (residence_busy)
  );

  tern_state spins (
    .clk           (chain_clock),
    .reset_n       (reset_n),
    .read_clk      (clk),
    .gate_clk      (clk),
    .gate_enable   (chain_active),
    .scan_en       (scan_en),
    .start         (initialize),
    .flip          (flip),
    .flip_variable (variable),
    .energy_change (energy_change),
    .commit        (commit),
    .energy        (energy),
    .best_energy   (best_energy),
    .flips         (flips),
    .busy          (state_busy),
    .spin_word     (spin_word),
    .spin_best     (spin_best),
    .spin_data     (spin_data)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        quiet;
  logic        start_pending;
  logic        start_now;
  logic [15:0] steps_in_epoch;
  logic        epoch_done;
  logic [15:0] beta_before;

  // A step ends once its repairs, residence sum, flip count and best copy
  // are done.
  assign quiet      = !walker_busy && !update_busy && !residence_busy && !flip && !commit && !state_busy;
  assign start_now  = enable && (start || start_pending);
  assign epoch_done = steps_in_epoch >= epoch_length;

  // Wide loads start from their own flops, set with the state. The step
  // start drives only the walker's first stage, and the draw and the
  // divider follow a cycle later, while random value and root still hold.
  always_ff @(posedge chain_clock) begin
    if (!reset_n) begin
      initialize  <= 1'b0;
      sweep_start <= 1'b0;
      sweep_init  <= 1'b0;
      schedule    <= 1'b0;
    end else begin
      initialize  <= state_next == INIT;
      sweep_start <= state_next == INIT || state_next == REWEIGHT;
      sweep_init  <= state_next == INIT;
      schedule    <= state_next == SCHEDULE;
    end
  end

  always_comb begin
    state_next = state;
    step_go    = 1'b0;
    case (state)
      IDLE: begin
        if (start_now)
          state_next = INIT;
      end
      INIT, REWEIGHT: begin
        state_next = SWEEP;
      end
      // With RUN at 0 the chain is shown paused only once it is quiet,
      // and never stepping (Tern-SA interface specification, section 4.3).
      SWEEP: begin
        if (!update_busy) begin
          if (run)
            state_next = RUN;
          else if (quiet)
            state_next = PAUSE;
        end
      end
      RUN, PAUSE: begin
        if (quiet) begin
          if (!enable)
            state_next = IDLE;
          else if (start_now)
            state_next = INIT;
          else if (!run)
            state_next = PAUSE;
          else if (epoch_done)
            state_next = SCHEDULE;
          else begin
            step_go    = 1'b1;
            state_next = RUN;
          end
        end
      end
      SCHEDULE: begin
        state_next = WAIT_GO;
      end
      WAIT_GO: begin
        if (boundary_go)
          state_next = APPLY;
        else if (!enable)
          state_next = IDLE;
        else if (start_now)
          state_next = INIT;
      end
      APPLY: begin
        if (beta != beta_before)
          state_next = REWEIGHT;
        else if (run)
          state_next = RUN;
        else if (quiet)
          state_next = PAUSE;
      end
      default: state_next = IDLE;
    endcase
  end

  assign swap = state == WAIT_GO && boundary_go && exchange_swap;

  // A START ends what the exchange holds for the previous run (Tern-SA
  // interface specification, section 6.2, X1), from the write, which also
  // sets RUN, until the chain has initialized.
  assign restart = start_now || initialize;

  always_ff @(posedge chain_clock) begin
    if (!reset_n) begin
      state          <= IDLE;
      start_pending  <= 1'b0;
      boundary_ready <= 1'b0;
      step_started   <= 1'b0;
      commit         <= 1'b0;
    end else begin
      state          <= state_next;
      start_pending  <= enable && (start || start_pending) && state_next != INIT;
      boundary_ready <= schedule || (boundary_ready && state_next == WAIT_GO);
      step_started   <= step_go;
      commit         <= flip;
    end
  end

  // ==========================================================================
  // Epoch bookkeeping
  // ==========================================================================

  // The position strap has settled long before any START, and the copy
  // keeps a neighbor's reset, which clears the strap, out of a running chain.
  always_ff @(posedge chain_clock) begin
    if (initialize)
      position_odd <= instance_odd;
  end

  always_ff @(posedge chain_clock) begin
    if (initialize) begin
      epoch_count    <= '0;
      steps_in_epoch <= '0;
    end else if (state == WAIT_GO && boundary_go) begin
      epoch_count    <= epoch_count + 32'd1;
      steps_in_epoch <= '0;
    end else if (commit)
      steps_in_epoch <= steps_in_epoch + 16'd1;
  end

  always_ff @(posedge chain_clock) begin
    if (schedule) begin
      beta_before   <= beta;
      exchange_rand <= random_value[23:12];
    end
  end

  always_comb begin
    case (state)
      IDLE:    status = 2'd0;
      RUN:     status = 2'd2;
      PAUSE:   status = 2'd3;
      default: status = 2'd1;
    endcase
  end

  // ==========================================================================
  // Step length
  // ==========================================================================

  // Every step ends within 32 cycles of its choice, at the next choice or
  // when the chain leaves RUN for a boundary or a pause, which it does only
  // once the step is complete. A step of 33 cycles or more holds in_step for
  // 32 cycles in a row.
  logic in_step;

  assign in_step = state == RUN && !step_go;

  step_within_32 : assert property (@(posedge clk) disable iff (!reset_n)
    !(
      in_step && $past(in_step, 1) && $past(in_step, 2) && $past(in_step, 3) &&
      $past(in_step, 4) && $past(in_step, 5) && $past(in_step, 6) && $past(in_step, 7) &&
      $past(in_step, 8) && $past(in_step, 9) && $past(in_step, 10) && $past(in_step, 11) &&
      $past(in_step, 12) && $past(in_step, 13) && $past(in_step, 14) && $past(in_step, 15) &&
      $past(in_step, 16) && $past(in_step, 17) && $past(in_step, 18) && $past(in_step, 19) &&
      $past(in_step, 20) && $past(in_step, 21) && $past(in_step, 22) && $past(in_step, 23) &&
      $past(in_step, 24) && $past(in_step, 25) && $past(in_step, 26) && $past(in_step, 27) &&
      $past(in_step, 28) && $past(in_step, 29) && $past(in_step, 30) && $past(in_step, 31)));

endmodule
