// ==========================================================================
// tern_exchange.sv    Epoch barrier and replica exchange
// ==========================================================================

module tern_exchange #(parameter int CHAINS = 1) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [2:0]           exchange_enable,
  input  logic [CHAINS-1:0]    chain_enable,
  input  logic [CHAINS-1:0]    chain_live,
  input  logic [CHAINS-1:0]    chain_started,
  input  logic [CHAINS-1:0]    boundary_ready,
  input  logic [CHAINS-1:0]    chain_restart,
  input  logic [CHAINS*24-1:0] energy,
  input  logic [CHAINS*16-1:0] beta,
  input  logic [CHAINS*16-1:0] step_index,
  input  logic [CHAINS*12-1:0] exchange_rand,
  input  logic [CHAINS*32-1:0] epoch_count,
  input  logic [CHAINS-1:0]    chain_odd,
  output logic                 west_odd,
  output logic [CHAINS-1:0]    boundary_go,
  output logic [CHAINS-1:0]    exchange_swap,
  output logic [CHAINS*16-1:0] exchange_beta,
  output logic [CHAINS*16-1:0] exchange_step,
  input  logic                 xw_in_req,
  input  logic [23:0]          xw_in_energy,
  input  logic [15:0]          xw_in_beta,
  input  logic [11:0]          xw_in_rand,
  input  logic [15:0]          xw_in_step,
  input  logic                 xw_in_live,
  input  logic                 xw_in_odd,
  output logic                 xw_out_live,
  output logic                 xw_out_ack,
  output logic [23:0]          xw_out_energy,
  output logic [15:0]          xw_out_beta,
  output logic [15:0]          xw_out_step,
  output logic                 xe_out_req,
  output logic [23:0]          xe_out_energy,
  output logic [15:0]          xe_out_beta,
  output logic [11:0]          xe_out_rand,
  output logic [15:0]          xe_out_step,
  output logic                 xe_out_live,
  output logic                 xe_out_odd,
  input  logic                 xe_in_live,
  input  logic                 xe_in_ack,
  input  logic [23:0]          xe_in_energy,
  input  logic [15:0]          xe_in_beta,
  input  logic [15:0]          xe_in_step
);

  localparam int LAST   = CHAINS - 1;
  localparam int SECOND = CHAINS > 1 ? 1 : 0;
  localparam bit PAIRED = CHAINS > 1;

  localparam logic [1:0] TAG_INTERNAL = 2'd0;
  localparam logic [1:0] TAG_WEST     = 2'd1;
  localparam logic [1:0] TAG_EAST     = 2'd2;

  typedef enum logic [1:0] {EPOCH_WAIT, EPOCH_EXCHANGE, EPOCH_GO} epoch_state_t;
  typedef enum logic [1:0] {INTERNAL_IDLE, INTERNAL_DECIDE, INTERNAL_DONE} internal_state_t;
  typedef enum logic [1:0] {EAST_IDLE, EAST_OFFER, EAST_DECIDE} east_state_t;
  typedef enum logic [1:0] {WEST_IDLE, WEST_WAIT, WEST_DECIDE, WEST_ACK} west_state_t;

  // ==========================================================================
  // Link input registers
  // ==========================================================================

  // Each link input goes straight into a flop, because the link budget
  // leaves no room for logic on the pin side. These flops have no reset,
  // since a synchronous reset would put a gate in front of them. They load
  // the pins on every edge, also in reset, and the partner's outputs are 0
  // while it is in reset.
  logic        west_req;
  logic [23:0] west_energy;
  logic [15:0] west_beta;
  logic [11:0] west_rand;
  logic [15:0] west_step;
  logic        west_live;
  logic        east_live;
  logic        east_ack;
  logic [23:0] east_energy;
  logic [15:0] east_beta;
  logic [15:0] east_step;

  always_ff @(posedge clk) begin
    west_req    <= xw_in_req;
    west_energy <= xw_in_energy;
    west_beta   <= xw_in_beta;
    west_rand   <= xw_in_rand;
    west_step   <= xw_in_step;
    west_live   <= xw_in_live;
    west_odd    <= xw_in_odd;
    east_live   <= xe_in_live;
    east_ack    <= xe_in_ack;
    east_energy <= xe_in_energy;
    east_beta   <= xe_in_beta;
    east_step   <= xe_in_step;
  end

  // ==========================================================================
  // Ladder position
  // ==========================================================================

  // The strap is cleared in reset like every link output. A running chain
  // holds its own copy from START, so the short clear does not reach it.
  always_ff @(posedge clk) begin
    if (!reset_n)
      xe_out_odd <= 1'b0;
    else
      xe_out_odd <= !west_odd;
  end

  // ==========================================================================
  // Chain status
  // ==========================================================================

  logic all_ready;
  logic all_live;
  logic odd_epoch;
  logic first_epoch;
  logic odd_position;
  logic internal_turn;
  logic west_turn;
  logic east_turn;
  logic internal_role;
  logic west_link;
  logic east_link;

  assign all_ready = (&(boundary_ready | ~chain_enable)) && (|chain_enable);
  assign all_live  = (&(chain_live | ~chain_enable)) && chain_enable[0];

  // Epoch and position of the lowest enabled chain (all members share one
  // epoch count and copy one position strap)
  always_comb begin
    odd_epoch    = 1'b0;
    first_epoch  = 1'b0;
    odd_position = 1'b0;
    for (int c = CHAINS - 1; c >= 0; c--) begin
      if (chain_enable[c]) begin
        odd_epoch    = epoch_count[32 * c];
        first_epoch  = epoch_count[32 * c +: 32] == 32'd0;
        odd_position = chain_odd[c];
      end
    end
  end

  // With one chain the instance's position sets the role: the chain offers
  // east in the epochs of its own parity and answers west in the others.
  // With more chains the links take the odd epochs and the internal pair the
  // even ones. Neither link exchanges at boundary 0, which leaves a whole
  // epoch for the start skew between the instances of a row.
  assign internal_turn = !odd_epoch;
  assign west_turn     = (PAIRED ? odd_epoch : odd_epoch != odd_position) && !first_epoch;
  assign east_turn     = (PAIRED ? odd_epoch : odd_epoch == odd_position) && !first_epoch;

  assign internal_role = PAIRED && exchange_enable[0] && chain_enable[0] && chain_enable[SECOND];
  assign west_link     = exchange_enable[1] && chain_enable[0];
  assign east_link     = exchange_enable[2] && chain_enable[LAST];

  // ==========================================================================
  // State
  // ==========================================================================

  epoch_state_t    epoch_state;
  internal_state_t internal_state;
  east_state_t     east_state;
  west_state_t     west_state;

  logic        epoch_valid;
  logic        east_pending;
  logic        west_pending;
  logic        armed;
  logic        internal_started;
  logic        east_started;
  logic        west_started;
  logic        internal_swap;
  logic        east_swap;
  logic        west_swap;
  logic        east_closing;

  logic [23:0] held_energy [CHAINS];
  logic [15:0] held_beta   [CHAINS];
  logic [11:0] held_rand   [CHAINS];
  logic [15:0] held_step   [CHAINS];

  logic [23:0] east_partner_energy;
  logic [15:0] east_partner_beta;
  logic [15:0] east_partner_step;
  logic [23:0] west_partner_energy;
  logic [15:0] west_partner_beta;
  logic [11:0] west_partner_rand;
  logic [15:0] west_partner_step;

  // ==========================================================================
  // Decision unit, shared
  // ==========================================================================

  logic        decide_done;
  logic [1:0]  decide_done_tag;
  logic        decide_accept;
  logic        grant_west;
  logic        grant_east;
  logic        grant_internal;
  logic        decide_start;
  logic [1:0]  decide_tag;
  logic [23:0] decide_initiator_energy;
  logic [15:0] decide_initiator_beta;
  logic [11:0] decide_initiator_rand;
  logic [23:0] decide_responder_energy;
  logic [15:0] decide_responder_beta;

  assign grant_west     = west_state == WEST_DECIDE && !west_started;
  assign grant_east     = !grant_west && east_state == EAST_DECIDE && !east_started;
  assign grant_internal = !grant_west && !grant_east && internal_state == INTERNAL_DECIDE && !internal_started;
  assign decide_start   = grant_west || grant_east || grant_internal;

  always_comb begin
    if (grant_west) begin
      decide_tag              = TAG_WEST;
      decide_initiator_energy = west_partner_energy;
      decide_initiator_beta   = west_partner_beta;
      decide_initiator_rand   = west_partner_rand;
      decide_responder_energy = held_energy[0];
      decide_responder_beta   = held_beta[0];
    end else if (grant_east) begin
      decide_tag              = TAG_EAST;
      decide_initiator_energy = held_energy[LAST];
      decide_initiator_beta   = held_beta[LAST];
      decide_initiator_rand   = held_rand[LAST];
      decide_responder_energy = east_partner_energy;
      decide_responder_beta   = east_partner_beta;
    end else begin
      decide_tag              = TAG_INTERNAL;
      decide_initiator_energy = held_energy[0];
      decide_initiator_beta   = held_beta[0];
      decide_initiator_rand   = held_rand[0];
      decide_responder_energy = held_energy[SECOND];
      decide_responder_beta   = held_beta[SECOND];
    end
  end

  tern_exchange_decide decide (
    .clk              (clk),
    .reset_n          (reset_n),
    .start            (decide_start),
    .tag              (decide_tag),
    .initiator_energy (decide_initiator_energy),
    .initiator_beta   (decide_initiator_beta),
    .initiator_rand   (decide_initiator_rand),
    .responder_energy (decide_responder_energy),
    .responder_beta   (decide_responder_beta),
    .done             (decide_done),
    .done_tag         (decide_done_tag),
    .accept           (decide_accept)
  );

  logic internal_result;
  logic east_result;
  logic west_result;

  // A result whose request was withdrawn meanwhile is dropped, because the
  // started flag was cleared when its state was left.
  assign internal_result = decide_done && decide_done_tag == TAG_INTERNAL && internal_started;
  assign east_result     = decide_done && decide_done_tag == TAG_EAST && east_started;
  assign west_result     = decide_done && decide_done_tag == TAG_WEST && west_started;

  // ==========================================================================
  // Barrier
  // ==========================================================================

  logic barrier_met;
  logic epoch_finished;
  logic epoch_void;

  assign barrier_met    = epoch_state == EPOCH_WAIT && all_ready;
  // A START during boundary work drops boundary_ready and voids the
  // boundary (Tern-SA interface specification, section 6.2, X1). Its roles
  // end at once unless their request is raised or taken: such a handshake
  // completes at the ports, and the void keeps its result from the chains.
  assign epoch_void     = epoch_state == EPOCH_EXCHANGE && !(epoch_valid && all_ready);
  assign epoch_finished = epoch_state == EPOCH_EXCHANGE && internal_state == INTERNAL_DONE &&
                          !east_pending && !west_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch_state <= EPOCH_WAIT;
      epoch_valid <= 1'b0;
    end else begin
      case (epoch_state)
        EPOCH_WAIT: begin
          if (all_ready) begin
            epoch_state <= EPOCH_EXCHANGE;
            epoch_valid <= 1'b1;
          end
        end
        EPOCH_EXCHANGE: begin
          // A START during boundary work drops boundary_ready and voids the epoch.
          epoch_valid <= epoch_valid && all_ready;
          if (epoch_finished)
            epoch_state <= EPOCH_GO;
        end
        default: begin
          epoch_state <= EPOCH_WAIT;
          epoch_valid <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (barrier_met) begin
      for (int c = 0; c < CHAINS; c++) begin
        held_energy[c] <= energy[24 * c +: 24];
        held_beta[c]   <= beta[16 * c +: 16];
        held_rand[c]   <= exchange_rand[12 * c +: 12];
        held_step[c]   <= step_index[16 * c +: 16];
      end
    end
  end

  // ==========================================================================
  // Results to the chains
  // ==========================================================================

  // Beta and step index form the rung and always move together.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      boundary_go   <= '0;
      exchange_swap <= '0;
      exchange_beta <= '0;
      exchange_step <= '0;
    end else begin
      boundary_go   <= '0;
      exchange_swap <= '0;
      exchange_beta <= '0;
      exchange_step <= '0;
      if (epoch_finished && epoch_valid && all_ready) begin
        boundary_go <= chain_enable;
        for (int c = 0; c < CHAINS; c++) begin
          exchange_beta[16 * c +: 16] <= held_beta[c];
          exchange_step[16 * c +: 16] <= held_step[c];
        end
        if (internal_swap) begin
          exchange_swap[0]                 <= 1'b1;
          exchange_swap[SECOND]            <= 1'b1;
          exchange_beta[0 +: 16]           <= held_beta[SECOND];
          exchange_beta[16 * SECOND +: 16] <= held_beta[0];
          exchange_step[0 +: 16]           <= held_step[SECOND];
          exchange_step[16 * SECOND +: 16] <= held_step[0];
        end else begin
          if (west_swap) begin
            exchange_swap[0]       <= 1'b1;
            exchange_beta[0 +: 16] <= west_partner_beta;
            exchange_step[0 +: 16] <= west_partner_step;
          end
          if (east_swap) begin
            exchange_swap[LAST]            <= 1'b1;
            exchange_beta[16 * LAST +: 16] <= east_partner_beta;
            exchange_step[16 * LAST +: 16] <= east_partner_step;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Internal pair
  // ==========================================================================

  // Chain 0 initiates and chain 1 responds, in even epochs.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      internal_state  <= INTERNAL_IDLE;
      internal_started <= 1'b0;
      internal_swap   <= 1'b0;
    end else begin
      if (grant_internal)
        internal_started <= 1'b1;

      if (barrier_met) begin
        internal_swap <= 1'b0;
        if (internal_turn && internal_role)
          internal_state <= INTERNAL_DECIDE;
        else
          internal_state <= INTERNAL_DONE;
      end else if (epoch_state == EPOCH_GO) begin
        internal_state <= INTERNAL_IDLE;
      end else if (internal_result) begin
        internal_state  <= INTERNAL_DONE;
        internal_started <= 1'b0;
        internal_swap   <= decide_accept;
      end
    end
  end

  // ==========================================================================
  // East initiator
  // ==========================================================================

  logic east_raise;
  logic east_open;

  assign east_raise = east_state == EAST_IDLE && east_pending && epoch_state == EPOCH_EXCHANGE &&
                      !epoch_void && !chain_restart[LAST] && east_link && east_live && !east_ack;

  // The handshake is open from the raised request until the acknowledge is
  // seen falling. Live covers it whatever RUN and the enables do, so the
  // responder never sees a request without live.
  assign east_open = east_raise || (east_state == EAST_OFFER && (east_ack || east_live)) ||
                     (east_closing && east_ack);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_state          <= EAST_IDLE;
      east_pending        <= 1'b0;
      east_started         <= 1'b0;
      east_swap           <= 1'b0;
      east_closing        <= 1'b0;
      east_partner_energy <= '0;
      east_partner_beta   <= '0;
      east_partner_step   <= '0;
      xe_out_req          <= 1'b0;
      xe_out_energy       <= '0;
      xe_out_beta         <= '0;
      xe_out_rand         <= '0;
      xe_out_step         <= '0;
      xe_out_live         <= 1'b0;
    end else begin
      if (barrier_met) begin
        east_pending <= east_turn && chain_enable[LAST];
        east_swap    <= 1'b0;
      end

      if (grant_east)
        east_started <= 1'b1;

      east_closing <= (east_state == EAST_OFFER || east_closing) && east_ack;
      xe_out_live  <= (east_link && chain_started[LAST]) || east_open;

      case (east_state)
        EAST_IDLE: begin
          if (east_pending && epoch_state == EPOCH_EXCHANGE) begin
            if (!east_link || !east_live || epoch_void) begin
              east_pending <= 1'b0;
            end else if (east_raise) begin
              east_state    <= EAST_OFFER;
              xe_out_req    <= 1'b1;
              xe_out_energy <= held_energy[LAST];
              xe_out_beta   <= held_beta[LAST];
              xe_out_rand   <= held_rand[LAST];
              xe_out_step   <= held_step[LAST];
            end
          end
        end

        // The acknowledge wins over live falling in the same cycle.
        EAST_OFFER: begin
          if (east_ack) begin
            east_state          <= EAST_DECIDE;
            east_partner_energy <= east_energy;
            east_partner_beta   <= east_beta;
            east_partner_step   <= east_step;
            xe_out_req          <= 1'b0;
            xe_out_energy       <= '0;
            xe_out_beta         <= '0;
            xe_out_rand         <= '0;
            xe_out_step         <= '0;
          end else if (!east_live) begin
            east_state    <= EAST_IDLE;
            east_pending  <= 1'b0;
            xe_out_req    <= 1'b0;
            xe_out_energy <= '0;
            xe_out_beta   <= '0;
            xe_out_rand   <= '0;
            xe_out_step   <= '0;
          end
        end

        default: begin
          if (east_result) begin
            east_state   <= EAST_IDLE;
            east_pending <= 1'b0;
            east_started  <= 1'b0;
            east_swap    <= decide_accept;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // West responder
  // ==========================================================================

  logic        west_accept;
  west_state_t west_state_next;
  logic        west_pending_next;

  logic        west_restart;

  assign west_restart = chain_restart[0];
  assign west_accept  = west_state == WEST_WAIT && west_link && west_live && armed && west_req && xw_out_live &&
                        !epoch_void && !west_restart;

  always_comb begin
    west_state_next   = west_state;
    west_pending_next = west_pending;
    if (barrier_met)
      west_pending_next = west_turn && chain_enable[0];

    case (west_state)
      // An initiator that is not live will never ask, so skip at once.
      WEST_IDLE: begin
        if (west_pending && epoch_state == EPOCH_EXCHANGE) begin
          if (west_link && west_live && !epoch_void)
            west_state_next = WEST_WAIT;
          else
            west_pending_next = 1'b0;
        end
      end
      WEST_WAIT: begin
        if (!west_link || !west_live || epoch_void) begin
          west_state_next   = WEST_IDLE;
          west_pending_next = 1'b0;
        end else if (west_accept) begin
          west_state_next = WEST_DECIDE;
        end
      end
      WEST_DECIDE: begin
        if (!west_req) begin
          west_state_next   = WEST_IDLE;
          west_pending_next = 1'b0;
        end else if (west_result) begin
          west_state_next   = WEST_ACK;
          west_pending_next = 1'b0;
        end
      end
      default: begin
        if (!west_req)
          west_state_next = WEST_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_state          <= WEST_IDLE;
      west_pending        <= 1'b0;
      west_started         <= 1'b0;
      west_swap           <= 1'b0;
      west_partner_energy <= '0;
      west_partner_beta   <= '0;
      west_partner_rand   <= '0;
      west_partner_step   <= '0;
      armed               <= 1'b0;
      xw_out_live         <= 1'b0;
      xw_out_ack          <= 1'b0;
      xw_out_energy       <= '0;
      xw_out_beta         <= '0;
      xw_out_step         <= '0;
    end else begin
      west_state   <= west_state_next;
      west_pending <= west_pending_next;

      if (barrier_met)
        west_swap <= 1'b0;

      if (grant_west)
        west_started <= 1'b1;
      if (west_state_next != WEST_DECIDE)
        west_started <= 1'b0;

      if (west_accept) begin
        west_partner_energy <= west_energy;
        west_partner_beta   <= west_beta;
        west_partner_rand   <= west_rand;
        west_partner_step   <= west_step;
      end

      // The exchange takes effect for both sides with this acknowledge.
      if (west_state == WEST_DECIDE && west_state_next == WEST_ACK) begin
        west_swap     <= decide_accept;
        xw_out_ack    <= 1'b1;
        xw_out_energy <= held_energy[0];
        xw_out_beta   <= held_beta[0];
        xw_out_step   <= held_step[0];
      end else if (west_state == WEST_ACK && west_state_next == WEST_IDLE) begin
        xw_out_ack    <= 1'b0;
        xw_out_energy <= '0;
        xw_out_beta   <= '0;
        xw_out_step   <= '0;
      end

      // Only a request that rose while live was high is answered. A START
      // disarms the responder, so that a request raised before it is never
      // taken by the new run.
      armed <= xw_out_live && (armed || !west_req) && !west_accept && !west_restart;

      // Once a request is taken, live stays high until the acknowledge
      // whatever RUN, the enable and a START do, or the initiator would
      // withdraw from an exchange that this side completes. Otherwise live
      // stays low from a START until the chain has initialized, and the
      // initiator withdraws a request that this side has not taken.
      xw_out_live <= (west_link && !west_restart &&
                      (all_live || west_pending_next || (armed && west_req))) ||
                     west_state_next == WEST_DECIDE || west_state_next == WEST_ACK;
    end
  end

endmodule
