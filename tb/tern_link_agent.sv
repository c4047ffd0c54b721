// ==========================================================================
// tern_link_agent.sv    West and east exchange neighbours of one instance
// ==========================================================================

module tern_link_agent
  import tern_model_pkg::*;
  import tern_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // west neighbour, initiator
  output logic        xw_in_req,
  output logic [23:0] xw_in_energy,
  output logic [15:0] xw_in_beta,
  output logic [11:0] xw_in_rand,
  output logic [15:0] xw_in_step,
  output logic        xw_in_live,
  input  logic        xw_out_live,
  input  logic        xw_out_ack,
  input  logic [23:0] xw_out_energy,
  input  logic [15:0] xw_out_beta,
  input  logic [15:0] xw_out_step,
  // east neighbour, responder
  input  logic        xe_out_req,
  input  logic [23:0] xe_out_energy,
  input  logic [15:0] xe_out_beta,
  input  logic [11:0] xe_out_rand,
  input  logic [15:0] xe_out_step,
  input  logic        xe_out_live,
  output logic        xe_in_live,
  output logic        xe_in_ack,
  output logic [23:0] xe_in_energy,
  output logic [15:0] xe_in_beta,
  output logic [15:0] xe_in_step
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings and counts
  // ==========================================================================

  tern_bench_partner partner;
  bit                west_enable = 1'b0;
  bit                east_enable = 1'b0;

  // Position strap copied at START. Handshake k on the west belongs to
  // boundary 2k + 1 at an even position and 2k + 2 at an odd one, and on
  // the east the other way round, because boundary 0 has no exchange.
  bit                position_odd = 1'b0;

  // With east_predicted set, every east offer must be one that the model
  // made ahead of the instance
  bit                east_predicted = 1'b0;

  // Neighbour resets: in an east epoch listed here the responder resets
  // with the request up and no answer (1), right after its answer (2), or
  // after the request fell with its answer still up (3). In a west epoch
  // listed here the initiator resets while its request waits.
  int                east_fault [int];
  bit                west_fault [int];

  // With west_manual set, each request waits for west_go and carries the
  // prediction of west_manual_epoch
  bit                west_manual = 1'b0;
  bit                west_go = 1'b0;
  int                west_manual_epoch;
  bit                west_acked = 1'b0;
  int                fault_cycles = 40;
  localparam int     WEST_FAULT_DELAY = 500;

  // With east_hold set, the east answer stays up after the request falls
  // until east_release, as a slow neighbour's acknowledge would
  bit                east_hold = 1'b0;
  bit                east_release = 1'b0;

  typedef enum int {LINK_IDLE, LINK_WAIT, LINK_RELEASE, LINK_RESET, LINK_HOLD} link_state_t;

  link_state_t west_state = LINK_IDLE;
  link_state_t east_state = LINK_IDLE;
  int          west_count = 0;
  int          east_count = 0;
  int          west_withdrawn = 0;
  int          west_faults = 0;
  int          east_faults = 0;
  int          west_epoch;
  int          west_wait = 0;
  int          west_reset_left = 0;
  int          east_epoch;
  int          east_phase = 0;
  int          east_reset_left = 0;
  int          live_low_cycles = 0;
  bit          east_req_before = 1'b0;
  logic [67:0] east_offer_held;

  // Offers taken by the east responder, by handshake
  tern_link_t  east_log [int];

  int          reset_edges = 0;
  bit          reset_acted = 1'b0;

  initial begin
    xw_in_req    = 1'b0;
    xw_in_energy = '0;
    xw_in_beta   = '0;
    xw_in_rand   = '0;
    xw_in_step   = '0;
    xw_in_live   = 1'b0;
    xe_in_live   = 1'b0;
    xe_in_ack    = 1'b0;
    xe_in_energy = '0;
    xe_in_beta   = '0;
    xe_in_step   = '0;
  end

  // A held-back request not yet answered
  function automatic bit west_open();
    return west_go || west_state == LINK_WAIT;
  endfunction

  function automatic bit west_busy();
    return west_go || west_state != LINK_IDLE;
  endfunction

  function automatic bit east_busy();
    return east_state != LINK_IDLE;
  endfunction

  function automatic int west_boundary(int count);
    return 2 * count + (position_odd ? 2 : 1);
  endfunction

  function automatic int east_boundary(int count);
    return 2 * count + (position_odd ? 1 : 2);
  endfunction

  // Called at START, with both sides idle or the east answer held
  function automatic void restart();
    west_count = 0;
    east_count = 0;
    east_log.delete();
  endfunction

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Neither side is judged or answered before the first core reset has acted
  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= CORE_RESET_EDGES)
      reset_acted = 1'b1;
  end

  function automatic bit out_of_reset();
    return rst_n && reset_acted;
  endfunction

  // ==========================================================================
  // West initiator
  // ==========================================================================

  // Handshake k belongs to boundary west_boundary(k), and its values come
  // from the model run ahead of the instance. The initiator shows live while it is
  // enabled (a started neighbour with its east link on) and throughout its
  // own handshake, and drops it in its resets.
  always @(posedge clk) begin
    if (out_of_reset() && xw_out_ack !== 1'b1)
      check_true($sformatf("xw_out fields %h with xw_out_ack low, expected 0",
                           {xw_out_energy, xw_out_beta, xw_out_step}),
                 {xw_out_energy, xw_out_beta, xw_out_step} === '0);

    case (west_state)
      LINK_IDLE: begin
        if (out_of_reset())
          check_true("xw_out_ack high with no request open", xw_out_ack !== 1'b1);
        if (west_enable && xw_out_live === 1'b1 && out_of_reset() && (!west_manual || west_go)) begin
          west_go    = 1'b0;
          west_acked = 1'b0;
          west_epoch = west_manual ? west_manual_epoch : west_boundary(west_count);
          if (partner == null || !partner.west_log.exists(west_epoch))
            fail($sformatf("west link: no predicted request for epoch %0d", west_epoch));
          else begin
            xw_in_req    <= 1'b1;
            xw_in_energy <= partner.west_log[west_epoch].energy;
            xw_in_beta   <= partner.west_log[west_epoch].beta;
            xw_in_rand   <= partner.west_log[west_epoch].random_value;
            xw_in_step   <= partner.west_log[west_epoch].step;
            west_wait    = 0;
            west_state   = LINK_WAIT;
          end
        end
      end
      LINK_WAIT: begin
        west_wait++;
        if (xw_out_ack === 1'b1) begin
          check_value($sformatf("west answer energy, epoch %0d", west_epoch),
                      partner.west_answers[west_epoch].energy, xw_out_energy);
          check_value($sformatf("west answer beta, epoch %0d", west_epoch),
                      partner.west_answers[west_epoch].beta, xw_out_beta);
          check_value($sformatf("west answer step index, epoch %0d", west_epoch),
                      partner.west_answers[west_epoch].step, xw_out_step);
          {xw_in_req, xw_in_energy, xw_in_beta, xw_in_rand, xw_in_step} <= '0;
          west_acked = 1'b1;
          west_state = LINK_RELEASE;
        end
        else if (xw_out_live !== 1'b1 || !west_enable) begin
          {xw_in_req, xw_in_energy, xw_in_beta, xw_in_rand, xw_in_step} <= '0;
          west_withdrawn++;
          west_state = LINK_IDLE;
        end
        else if (west_fault.exists(west_epoch) && west_wait == WEST_FAULT_DELAY) begin
          west_fault.delete(west_epoch);
          {xw_in_req, xw_in_energy, xw_in_beta, xw_in_rand, xw_in_step} <= '0;
          west_faults++;
          west_reset_left = fault_cycles;
          west_state      = LINK_RESET;
        end
      end
      LINK_RELEASE: begin
        if (xw_out_ack !== 1'b1) begin
          west_count++;
          west_state = LINK_IDLE;
        end
      end
      LINK_RESET: begin
        west_reset_left--;
        if (west_reset_left == 0)
          west_state = LINK_IDLE;
      end
      default: west_state = LINK_IDLE;
    endcase

    xw_in_live <= (west_enable && west_state != LINK_RESET) || west_state == LINK_WAIT
                  || west_state == LINK_RELEASE;
  end

  // ==========================================================================
  // East responder
  // ==========================================================================

  always @(posedge clk) begin
    tern_link_t offer;
    tern_link_t answer;

    live_low_cycles = xe_in_live ? 0 : live_low_cycles + 1;

    // The request waits for live, holds its values and is withdrawn soon
    // after live falls
    if (xe_out_req === 1'b1 && !east_req_before && out_of_reset())
      check_true("xe_out_req rose while xe_in_live was low", live_low_cycles < 3);
    if (xe_out_req === 1'b1 && east_req_before && out_of_reset())
      check_true("xe_out values changed while xe_out_req was high",
                 {xe_out_energy, xe_out_beta, xe_out_rand, xe_out_step} === east_offer_held);
    if (xe_out_req === 1'b1 && out_of_reset() && !xe_in_ack)
      check_true($sformatf("xe_out_req held %0d cycles after xe_in_live fell", live_low_cycles),
                 live_low_cycles < 8);
    if (out_of_reset() && xe_out_req !== 1'b1)
      check_true($sformatf("xe_out fields %h with xe_out_req low, expected 0",
                           {xe_out_energy, xe_out_beta, xe_out_rand, xe_out_step}),
                 {xe_out_energy, xe_out_beta, xe_out_rand, xe_out_step} === '0);
    if (out_of_reset() && xe_out_req === 1'b1)
      check_true("xe_out_live low while xe_out_req is high", xe_out_live === 1'b1);
    east_req_before = xe_out_req === 1'b1;
    east_offer_held = {xe_out_energy, xe_out_beta, xe_out_rand, xe_out_step};

    case (east_state)
      LINK_IDLE: begin
        if (xe_out_req === 1'b1 && east_enable && out_of_reset()) begin
          offer.valid        = 1'b1;
          offer.energy       = xe_out_energy;
          offer.beta         = xe_out_beta;
          offer.random_value = xe_out_rand;
          offer.step         = xe_out_step;
          east_epoch         = east_boundary(east_count);
          east_log[east_epoch] = offer;
          if (east_predicted && !partner.east_offers.exists(east_epoch))
            fail($sformatf("east link: offer %0h for boundary %0d, where the model makes none",
                           {offer.energy, offer.beta, offer.random_value, offer.step}, east_epoch));
          if (partner.east_offers.exists(east_epoch)) begin
            check_value($sformatf("east offer energy, epoch %0d", east_epoch),
                        partner.east_offers[east_epoch].energy, offer.energy);
            check_value($sformatf("east offer beta, epoch %0d", east_epoch),
                        partner.east_offers[east_epoch].beta, offer.beta);
            check_value($sformatf("east offer rand, epoch %0d", east_epoch),
                        partner.east_offers[east_epoch].random_value, offer.random_value);
            check_value($sformatf("east offer step index, epoch %0d", east_epoch),
                        partner.east_offers[east_epoch].step, offer.step);
          end
          east_phase = east_fault.exists(east_epoch) ? east_fault[east_epoch] : 0;
          if (east_phase == 1) begin
            east_faults++;
            east_reset_left = fault_cycles;
            east_state      = LINK_RESET;
          end
          else begin
            answer       = partner.east_values(offer);
            xe_in_ack    <= 1'b1;
            xe_in_energy <= answer.energy;
            xe_in_beta   <= answer.beta;
            xe_in_step   <= answer.step;
            east_state   = LINK_RELEASE;
          end
        end
      end
      LINK_RELEASE: begin
        if (east_phase == 2 || (east_phase == 3 && xe_out_req !== 1'b1)) begin
          {xe_in_ack, xe_in_energy, xe_in_beta, xe_in_step} <= '0;
          east_faults++;
          east_reset_left = fault_cycles;
          east_state      = LINK_RESET;
        end
        else if (xe_out_req !== 1'b1 && east_hold) begin
          east_count++;
          east_state = LINK_HOLD;
        end
        else if (xe_out_req !== 1'b1) begin
          {xe_in_ack, xe_in_energy, xe_in_beta, xe_in_step} <= '0;
          east_count++;
          east_state = LINK_IDLE;
        end
      end
      LINK_HOLD: begin
        if (xe_out_req === 1'b1 && out_of_reset())
          fail("xe_out_req raised while xe_in_ack was still high");
        if (east_release) begin
          {xe_in_ack, xe_in_energy, xe_in_beta, xe_in_step} <= '0;
          east_state = LINK_IDLE;
        end
      end
      LINK_RESET: begin
        {xe_in_ack, xe_in_energy, xe_in_beta, xe_in_step} <= '0;
        east_reset_left--;
        if (east_reset_left == 0 && xe_out_req !== 1'b1) begin
          east_count++;
          east_state = LINK_IDLE;
        end
      end
      default: east_state = LINK_IDLE;
    endcase

    xe_in_live <= east_enable && east_state != LINK_RESET;
  end

endmodule
