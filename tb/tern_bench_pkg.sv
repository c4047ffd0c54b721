// ==========================================================================
// tern_bench_pkg.sv    Shared checks, register map and link partner
// ==========================================================================

package tern_bench_pkg;

  import tern_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONTROL         = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_PROBLEM_SIZE    = 12'h00C;
  localparam logic [11:0] REG_LOAD_COUNT      = 12'h010;
  localparam logic [11:0] REG_EPOCH_LENGTH    = 12'h014;
  localparam logic [11:0] REG_EXCHANGE_ENABLE = 12'h018;
  localparam logic [11:0] REG_SCHEDULE_STEPS  = 12'h01C;
  localparam logic [11:0] REG_BETA_STEP       = 12'h020;
  localparam logic [11:0] REG_SCHEDULE_PERIOD = 12'h024;

  localparam logic [11:0] CHAIN_SEED_LO      = 12'h000;
  localparam logic [11:0] CHAIN_SEED_HI      = 12'h004;
  localparam logic [11:0] CHAIN_START_BETA   = 12'h008;
  localparam logic [11:0] CHAIN_BETA         = 12'h00C;
  localparam logic [11:0] CHAIN_ENERGY       = 12'h010;
  localparam logic [11:0] CHAIN_BEST_ENERGY  = 12'h014;
  localparam logic [11:0] CHAIN_FLIPS_LO     = 12'h018;
  localparam logic [11:0] CHAIN_FLIPS_HI     = 12'h01C;
  localparam logic [11:0] CHAIN_RESIDENCE_LO = 12'h020;
  localparam logic [11:0] CHAIN_RESIDENCE_HI = 12'h024;
  localparam logic [11:0] CHAIN_EPOCHS       = 12'h028;
  localparam logic [11:0] CHAIN_SPIN         = 12'h100;
  localparam logic [11:0] CHAIN_BEST_SPIN    = 12'h200;

  localparam logic [31:0] CONTROL_RUN   = 32'h0000_0001;
  localparam logic [31:0] CONTROL_START = 32'h0000_0002;

  // ==========================================================================
  // Minimum reset lengths at the functional clocks
  // ==========================================================================

  localparam realtime CORE_RESET_NS       = 23.331;
  localparam int      FABRIC_RESET_CYCLES = 4;

  // ==========================================================================
  // Low reset edges before a domain is judged
  // ==========================================================================

  // Outputs are arbitrary from a random or all-ones start until the reset has
  // acted, so the agents and checkers judge nothing before these counts. The
  // core flops reset at the third or fourth clk edge through the reset
  // synchronizer. The fabric flops reset at the first hclk edge, the
  // synchronizer stages are flushed at the second and req_toggle is cleared
  // at the third.
  localparam int CORE_RESET_EDGES   = 4;
  localparam int FABRIC_RESET_EDGES = 3;

  localparam int STATE_IDLE     = 0;
  localparam int STATE_SWEEPING = 1;
  localparam int STATE_STEPPING = 2;
  localparam int STATE_PAUSED   = 3;

  function automatic logic [11:0] chain_register(int c, logic [11:0] offset);
    return 12'(32'h400 * (c + 1)) + offset;
  endfunction

  // ==========================================================================
  // Bus transfers
  // ==========================================================================

  typedef struct {
    logic [11:0] address;
    bit          write;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    logic [31:0] data;
  } ahb_request_t;

  typedef enum int {AHB_PENDING, AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_result_t;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  function automatic ahb_request_t word_request(logic [11:0] address, bit write, logic [31:0] data);
    ahb_request_t request;
    request.address = address;
    request.write   = write;
    request.size    = 3'b010;
    request.trans   = HTRANS_NONSEQ;
    request.select  = 1'b1;
    request.data    = data;
    return request;
  endfunction

  function automatic string result_name(ahb_result_t result);
    case (result)
      AHB_OKAY:    return "OKAY";
      AHB_ERROR:   return "ERROR";
      AHB_ABORTED: return "ABORTED";
      default:     return "PENDING";
    endcase
  endfunction

  // ==========================================================================
  // Fail counter and verdict
  // ==========================================================================

  int failures = 0;
  int checks   = 0;

  // Only the first failures are printed in full, to keep a broken run's log short.
  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("FAIL at %t: %s", $realtime, message);
    else if (failures == 41)
      $display("FAIL further failures not printed");
  endfunction

  function automatic void check_value(string what, logic [63:0] expected, logic [63:0] actual);
    checks++;
    if (actual !== expected)
      fail($sformatf("%s expected %0h, got %0h", what, expected, actual));
  endfunction

  function automatic void check_true(string what, bit condition);
    checks++;
    if (!condition)
      fail(what);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  function automatic void report_and_finish();
    $display("SUMMARY %0d checks, %0d failures", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] state;
    state = value ^ 64'hD1B5_4A32_D192_ED03;
    for (int round = 0; round < 3; round++)
      state = xorshift_next(state);
    return state;
  endfunction

  // ==========================================================================
  // Link partner played by the testbench
  // ==========================================================================

  // West requests are chosen from the chain's answer, so that the rare
  // cases of the decision come up: a weight of 4095 with rand 4095, a
  // certain rejection, and rand one below and at the weight.
  class tern_bench_partner extends tern_link_partner;
    logic [63:0] salt;
    bit          east_live;
    bit          west_live  = 1'b1;
    int          step_limit = 0;
    bit          east_skip     [int];
    bit          west_skip     [int];
    tern_link_t  west_log      [int];
    tern_link_t  west_answers  [int];
    tern_link_t  east_offers   [int];

    // Boundaries whose west request is the certain one of rand 4095
    bit          certain       [int];

    function new(logic [63:0] salt, bit east_live);
      this.salt      = salt;
      this.east_live = east_live;
    endfunction

    // Step index of the partner's rung, 0 to SCHEDULE_STEPS as the row shares it
    function logic [15:0] step_draw(logic [63:0] draw);
      return 16'(int'(draw[63:48]) % (step_limit + 1));
    endfunction

    virtual function tern_link_t west_request(logic [31:0] epoch, tern_link_t answer);
      tern_link_t  request;
      logic [63:0] draw;
      logic [15:0] beta_delta;

      draw               = mix64(salt ^ 64'(epoch));
      if (certain.exists(int'(epoch)))
        draw[17:16] = 2'd1;
      request.valid      = 1'b1;
      request.energy     = answer.energy;
      request.beta       = answer.beta;
      request.random_value = draw[11:0];
      request.step         = step_draw(draw);

      case (draw[17:16])
        2'd0: begin
          beta_delta     = 16'(draw[31:20]) - 16'h0800;
          request.beta   = answer.beta + beta_delta;
          request.energy = answer.energy + 24'(int'(draw[39:33]) - 64);
        end
        2'd1: begin
          // d between -127 and -1 has weight 4095, which must accept at rand 4095
          request.random_value = 12'hFFF;
          if (answer.beta != 16'd0) begin
            request.beta   = answer.beta - 16'd1;
            request.energy = answer.energy + 24'(1 + draw[38:32] % 127);
          end
          else begin
            request.beta   = 16'd1;
            request.energy = answer.energy - 24'(1 + draw[38:32] % 127);
          end
        end
        2'd2: begin
          request.random_value = 12'd0;
          if (answer.beta < 16'hF000) begin
            request.beta   = answer.beta + 16'h1000;
            request.energy = answer.energy - 24'd2000;
          end
          else begin
            request.beta   = answer.beta - 16'h1000;
            request.energy = answer.energy + 24'd2000;
          end
        end
        default: begin
          // d = -5120 gives TABLE[8] >> 1 = 1721
          if (answer.beta < 16'hFF00) begin
            request.beta   = answer.beta + 16'h0100;
            request.energy = answer.energy - 24'd20;
          end
          else begin
            request.beta   = answer.beta - 16'h0100;
            request.energy = answer.energy + 24'd20;
          end
          request.random_value = draw[40] ? 12'd1720 : 12'd1721;
        end
      endcase

      // An epoch in west_skip is one whose request was withdrawn, and a
      // partner that is not live never asks
      if (west_skip.exists(int'(epoch)) || !west_live)
        request.valid = 1'b0;

      west_log[int'(epoch)]     = request;
      west_answers[int'(epoch)] = answer;
      return request;
    endfunction

    // A function of the offer alone, so that the pin-level responder needs
    // no epoch count
    function tern_link_t east_values(tern_link_t offer);
      tern_link_t  answer;
      logic [63:0] draw;
      draw                = mix64(salt ^ {offer.energy, offer.beta, offer.random_value, 12'h5A5});
      answer.valid        = east_live;
      answer.energy       = offer.energy + 24'(int'(draw[8:0]) - 256);
      answer.beta         = offer.beta + 16'(draw[23:12]) - 16'h0800;
      answer.random_value = '0;
      answer.step         = step_draw(draw);
      return answer;
    endfunction

    // An epoch in east_skip is one in which the east neighbour resets
    // before it answers
    virtual function tern_link_t east_answer(logic [31:0] epoch, tern_link_t offer);
      tern_link_t answer;
      east_offers[int'(epoch)] = offer;
      answer = east_values(offer);
      if (east_skip.exists(int'(epoch)))
        answer.valid = 1'b0;
      return answer;
    endfunction
  endclass

endpackage
