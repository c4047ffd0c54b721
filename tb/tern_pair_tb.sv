// ==========================================================================
// tern_pair_tb.sv    Self-checking testbench of two abutted instances
// ==========================================================================

// ==========================================================================
// Exchange partner with decisions near the draw
// ==========================================================================

// The class stands outside the bench module, because Verilator does not
// inline a module that declares one, and the bench's test process then
// compiles ten times slower.
//
// The west request is 16 above the answer's beta and 1000 below its
// energy, so d = -16000, whose weight is 273, and its rand of 4000 rejects
// it. The east answer puts -d into a table entry f at a shift n for which
// the entries f and f ^ 2 fall on either side of the offer's rand, with
// beta 1 apart, so the decision turns on the entry that is read.
class tern_decision_partner extends tern_bench_pkg::tern_bench_partner;
  bit bracketed;

  function new(logic [63:0] salt);
    super.new(salt, 1'b1);
  endfunction

  virtual function tern_model_pkg::tern_link_t west_request(logic [31:0] epoch, tern_model_pkg::tern_link_t answer);
    tern_model_pkg::tern_link_t request;
    request.valid             = 1'b1;
    request.energy            = answer.energy - 24'd1000;
    request.beta              = answer.beta + 16'h0010;
    request.random_value      = 12'd4000;
    request.step              = 16'd0;
    west_log[int'(epoch)]     = request;
    west_answers[int'(epoch)] = answer;
    return request;
  endfunction

  virtual function tern_model_pkg::tern_link_t east_answer(logic [31:0] epoch, tern_model_pkg::tern_link_t offer);
    east_offers[int'(epoch)] = offer;
    return decision_answer(offer);
  endfunction

  function tern_model_pkg::tern_link_t decision_answer(tern_model_pkg::tern_link_t offer);
    tern_model_pkg::tern_link_t  answer;
    int          magnitude;
    logic [11:0] weight;
    logic [11:0] other;

    magnitude = 64;
    bracketed = 1'b0;
    for (int shift = 0; shift < 12 && !bracketed; shift++)
      for (int entry = 0; entry < 32 && !bracketed; entry++) begin
        weight = tern_model_pkg::EXP_TABLE[entry] >> shift;
        other  = tern_model_pkg::EXP_TABLE[entry ^ 2] >> shift;
        if ((weight == 12'd4095 || offer.random_value < weight) != (other == 12'd4095 || offer.random_value < other))
        begin
          magnitude = shift * 4096 + entry * 128 + 64;
          bracketed = 1'b1;
        end
      end

    answer.valid        = 1'b1;
    answer.random_value = '0;
    answer.step         = 16'd0;
    if (offer.beta != 16'd0) begin
      answer.beta   = offer.beta - 16'd1;
      answer.energy = offer.energy + 24'(magnitude);
    end
    else begin
      answer.beta   = 16'd1;
      answer.energy = offer.energy - 24'(magnitude);
    end
    return answer;
  endfunction
endclass

module tern_pair_tb;

  import tern_model_pkg::*;
  import tern_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns      = 1.111;
  real  hclk_period_ns = 3.333;
  real  hclk_offset_ns = 0.377;
  logic clk            = 1'b0;
  logic hclk           = 1'b0;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high) clk = 1'b1;
      #(period_ns - high) clk = 1'b0;
    end
  end

  initial begin
    real high;
    int  offset_seed;
    if (!$value$plusargs("seed=%d", offset_seed))
      offset_seed = 1;
    hclk_offset_ns = 0.137 + 0.071 * (offset_seed % 13);
    high = $floor(hclk_period_ns * 500.0) / 1000.0;
    #(hclk_offset_ns);
    forever begin
      #(high) hclk = 1'b1;
      #(hclk_period_ns - high) hclk = 1'b0;
    end
  end

  // ==========================================================================
  // Pair
  // ==========================================================================

  logic         rst_n [2] = '{1'b0, 1'b0};
  logic         hresetn [2];
  logic         stream_reset_n;
  logic         ends_reset_n;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         load_in_valid;
  logic [127:0] load_in_data;
  logic         load_in_ready;
  logic         load_out_valid;
  logic [127:0] load_out_data;
  logic         load_out_ready;

  logic         xw_in_req;
  logic [23:0]  xw_in_energy;
  logic [15:0]  xw_in_beta;
  logic [11:0]  xw_in_rand;
  logic [15:0]  xw_in_step;
  logic         xw_in_live;
  logic         xw_out_live;
  logic         xw_out_ack;
  logic [23:0]  xw_out_energy;
  logic [15:0]  xw_out_beta;
  logic [15:0]  xw_out_step;
  logic         xe_out_req;
  logic [23:0]  xe_out_energy;
  logic [15:0]  xe_out_beta;
  logic [11:0]  xe_out_rand;
  logic [15:0]  xe_out_step;
  logic         xe_out_live;
  logic         xe_in_live;
  logic         xe_in_ack;
  logic [23:0]  xe_in_energy;
  logic [15:0]  xe_in_beta;
  logic [15:0]  xe_in_step;
  logic         xw_in_odd = 1'b0;
  logic         xe_out_odd;

  logic         hsel      [2];
  logic [11:0]  haddr     [2];
  logic [1:0]   htrans    [2];
  logic         hwrite    [2];
  logic [2:0]   hsize     [2];
  logic [31:0]  hwdata    [2];
  logic         hreadyout [2];
  logic         hresp     [2];
  logic [31:0]  hrdata    [2];

  tern_pair dut (
    .clk            (clk),
    .rst0_n         (rst_n[0]),
    .rst1_n         (rst_n[1]),
    .hclk           (hclk),
    .hresetn0       (hresetn[0]),
    .hresetn1       (hresetn[1]),
    .load_in_valid  (load_in_valid),
    .load_in_data   (load_in_data),
    .load_in_ready  (load_in_ready),
    .load_out_valid (load_out_valid),
    .load_out_data  (load_out_data),
    .load_out_ready (load_out_ready),
    .xw_in_req      (xw_in_req),
    .xw_in_energy   (xw_in_energy),
    .xw_in_beta     (xw_in_beta),
    .xw_in_rand     (xw_in_rand),
    .xw_in_step     (xw_in_step),
    .xw_in_live     (xw_in_live),
    .xw_out_live    (xw_out_live),
    .xw_out_ack     (xw_out_ack),
    .xw_out_energy  (xw_out_energy),
    .xw_out_beta    (xw_out_beta),
    .xw_out_step    (xw_out_step),
    .xe_out_req     (xe_out_req),
    .xe_out_energy  (xe_out_energy),
    .xe_out_beta    (xe_out_beta),
    .xe_out_rand    (xe_out_rand),
    .xe_out_step    (xe_out_step),
    .xe_out_live    (xe_out_live),
    .xe_in_live     (xe_in_live),
    .xe_in_ack      (xe_in_ack),
    .xe_in_energy   (xe_in_energy),
    .xe_in_beta     (xe_in_beta),
    .xe_in_step     (xe_in_step),
    .xw_in_odd      (xw_in_odd),
    .xe_out_odd     (xe_out_odd),
    .ahb0_hsel      (hsel[0]),
    .ahb0_haddr     (haddr[0]),
    .ahb0_htrans    (htrans[0]),
    .ahb0_hwrite    (hwrite[0]),
    .ahb0_hsize     (hsize[0]),
    .ahb0_hwdata    (hwdata[0]),
    .ahb0_hready    (hreadyout[0]),
    .ahb0_hreadyout (hreadyout[0]),
    .ahb0_hresp     (hresp[0]),
    .ahb0_hrdata    (hrdata[0]),
    .ahb1_hsel      (hsel[1]),
    .ahb1_haddr     (haddr[1]),
    .ahb1_htrans    (htrans[1]),
    .ahb1_hwrite    (hwrite[1]),
    .ahb1_hsize     (hsize[1]),
    .ahb1_hwdata    (hwdata[1]),
    .ahb1_hready    (hreadyout[1]),
    .ahb1_hreadyout (hreadyout[1]),
    .ahb1_hresp     (hresp[1]),
    .ahb1_hrdata    (hrdata[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Agents
  // ==========================================================================

  tern_ahb_master ahb0 (
    .hclk    (hclk),
    .hresetn (hresetn[0]),
    .hsel    (hsel[0]),
    .haddr   (haddr[0]),
    .htrans  (htrans[0]),
    .hwrite  (hwrite[0]),
    .hsize   (hsize[0]),
    .hwdata  (hwdata[0]),
    .hready  (hreadyout[0]),
    .hresp   (hresp[0]),
    .hrdata  (hrdata[0])
  );

  tern_ahb_master ahb1 (
    .hclk    (hclk),
    .hresetn (hresetn[1]),
    .hsel    (hsel[1]),
    .haddr   (haddr[1]),
    .htrans  (htrans[1]),
    .hwrite  (hwrite[1]),
    .hsize   (hsize[1]),
    .hwdata  (hwdata[1]),
    .hready  (hreadyout[1]),
    .hresp   (hresp[1]),
    .hrdata  (hrdata[1])
  );

  tern_ahb_checker ahb0_checker (
    .hclk    (hclk),
    .hresetn (hresetn[0]),
    .hsel    (hsel[0]),
    .haddr   (haddr[0]),
    .htrans  (htrans[0]),
    .hsize   (hsize[0]),
    .hready  (hreadyout[0]),
    .hresp   (hresp[0]),
    .hrdata  (hrdata[0])
  );

  tern_ahb_checker ahb1_checker (
    .hclk    (hclk),
    .hresetn (hresetn[1]),
    .hsel    (hsel[1]),
    .haddr   (haddr[1]),
    .htrans  (htrans[1]),
    .hsize   (hsize[1]),
    .hready  (hreadyout[1]),
    .hresp   (hresp[1]),
    .hrdata  (hrdata[1])
  );

  // The stream agent judges reset values only with both instances in reset.
  // The row ends wait for both resets, except while a case holds instance 0
  // in reset and needs the east end to keep answering instance 1.
  bit ends_east_only = 1'b0;

  assign stream_reset_n = rst_n[0] || rst_n[1];
  assign ends_reset_n   = ends_east_only ? rst_n[1] : rst_n[0] && rst_n[1];

  tern_load_agent #(.NAME("pair load")) load (
    .clk       (clk),
    .rst_n     (stream_reset_n),
    .in_valid  (load_in_valid),
    .in_data   (load_in_data),
    .in_ready  (load_in_ready),
    .out_valid (load_out_valid),
    .out_data  (load_out_data),
    .out_ready (load_out_ready)
  );

  // Row ends driven from the testbench
  //
  // A case that needs a handshake the agent cannot make, such as a request
  // raised before live or an acknowledge held for many cycles, drives that
  // end from here. The agent then sees both directions of that end at 0, so
  // its own checks stay quiet.
  typedef struct packed {
    logic        live;
    logic        handshake;
    logic [23:0] energy;
    logic [15:0] beta;
    logic [11:0] random_value;
    logic [15:0] step;
  } end_pins_t;

  bit        west_manual_end = 1'b0;
  bit        east_manual_end = 1'b0;
  end_pins_t agent_west;
  end_pins_t agent_east;
  end_pins_t west_seen;
  end_pins_t east_seen;
  end_pins_t manual_west = '0;
  end_pins_t manual_east = '0;
  end_pins_t west_driven;
  end_pins_t east_driven;

  assign west_driven  = west_manual_end ? manual_west : agent_west;
  assign east_driven  = east_manual_end ? manual_east : agent_east;
  assign xw_in_live   = west_driven.live;
  assign xw_in_req    = west_driven.handshake;
  assign xw_in_energy = west_driven.energy;
  assign xw_in_beta   = west_driven.beta;
  assign xw_in_rand   = west_driven.random_value;
  assign xw_in_step   = west_driven.step;
  assign xe_in_live   = east_driven.live;
  assign xe_in_ack    = east_driven.handshake;
  assign xe_in_energy = east_driven.energy;
  assign xe_in_beta   = east_driven.beta;
  assign xe_in_step   = east_driven.step;

  assign west_seen = west_manual_end ? '0 : '{xw_out_live, xw_out_ack, xw_out_energy, xw_out_beta, 12'd0,
                                              xw_out_step};
  assign east_seen = east_manual_end ? '0 : '{xe_out_live, xe_out_req, xe_out_energy, xe_out_beta, xe_out_rand,
                                              xe_out_step};

  // Row ends: the west end's inputs are held at 0 (no initiator, never
  // live), and the east responder is never live unless a test enables it
  tern_link_agent ends (
    .clk           (clk),
    .rst_n         (ends_reset_n),
    .xw_in_req     (agent_west.handshake),
    .xw_in_energy  (agent_west.energy),
    .xw_in_beta    (agent_west.beta),
    .xw_in_rand    (agent_west.random_value),
    .xw_in_step    (agent_west.step),
    .xw_in_live    (agent_west.live),
    .xw_out_live   (west_seen.live),
    .xw_out_ack    (west_seen.handshake),
    .xw_out_energy (west_seen.energy),
    .xw_out_beta   (west_seen.beta),
    .xw_out_step   (west_seen.step),
    .xe_out_req    (east_seen.handshake),
    .xe_out_energy (east_seen.energy),
    .xe_out_beta   (east_seen.beta),
    .xe_out_rand   (east_seen.random_value),
    .xe_out_step   (east_seen.step),
    .xe_out_live   (east_seen.live),
    .xe_in_live    (agent_east.live),
    .xe_in_ack     (agent_east.handshake),
    .xe_in_energy  (agent_east.energy),
    .xe_in_beta    (agent_east.beta),
    .xe_in_step    (agent_east.step)
  );

  // ==========================================================================
  // Design assertions
  // ==========================================================================

  // The assertions inside dut are held off from time 0 until the core and
  // fabric resets of both instances have acted. From a random or all-ones
  // start the synchronized core reset is not yet in effect at the first clk
  // edges, so disable iff does not mask the arbitrary state there. Later
  // resets are covered by disable iff.
  // The scope is ignored by Verilator, which switches every assertion. This
  // is harmless because the bench has none of its own.
  initial begin
    int core_edges   [2];
    int fabric_edges [2];
    $assertoff(0, dut);
    core_edges   = '{0, 0};
    fabric_edges = '{0, 0};
    fork
      while (core_edges[0] < CORE_RESET_EDGES || core_edges[1] < CORE_RESET_EDGES) begin
        @(posedge clk);
        foreach (core_edges[unit])
          if (core_edges[unit] < CORE_RESET_EDGES)
            core_edges[unit] = rst_n[unit] ? 0 : core_edges[unit] + 1;
      end
      while (fabric_edges[0] < FABRIC_RESET_EDGES || fabric_edges[1] < FABRIC_RESET_EDGES) begin
        @(posedge hclk);
        foreach (fabric_edges[unit])
          if (fabric_edges[unit] < FABRIC_RESET_EDGES)
            fabric_edges[unit] = hresetn[unit] ? 0 : fabric_edges[unit] + 1;
      end
    join
    $asserton(0, dut);
    note($sformatf("design assertions on at %t", $realtime));
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  typedef struct {
    int unsigned size;
    bit [2:0]    exchange_enable;
    logic [15:0] schedule_steps;
    logic [15:0] beta_step;
    logic [31:0] schedule_period;
    logic [63:0] seed       [3];
    logic [15:0] start_beta [3];
  } unit_config_t;

  string              test_name;
  int                 seed;

  // The betas on the row stay the start betas unless a schedule or a live
  // east end changes them
  bit                 ladder_fixed  = 1'b1;
  bit                 east_end_live = 1'b0;
  tern_bench_partner  east_partner;
  bit                 west_end_live = 1'b0;
  tern_bench_partner  west_partner;
  int                 chains;
  tern_problem        problem [2];
  tern_instance_model model   [2];
  unit_config_t       settings [2];

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic transfer(int unit, ahb_request_t request, output logic [31:0] data, output ahb_result_t result);
    if (unit == 0)
      ahb0.transfer(request, data, result);
    else
      ahb1.transfer(request, data, result);
  endtask

  task automatic read_reg(int unit, logic [11:0] address, output logic [31:0] data);
    ahb_result_t result;
    transfer(unit, word_request(address, 1'b0, '0), data, result);
    if (result != AHB_OKAY)
      fail($sformatf("instance %0d read %h: response %s, expected OKAY", unit, address, result_name(result)));
  endtask

  task automatic write_reg(int unit, logic [11:0] address, logic [31:0] data);
    ahb_result_t result;
    logic [31:0] unused;
    transfer(unit, word_request(address, 1'b1, data), unused, result);
    if (result != AHB_OKAY)
      fail($sformatf("instance %0d write %h = %h: response %s, expected OKAY", unit, address, data,
                     result_name(result)));
  endtask

  task automatic read_wide(int unit, logic [11:0] low_address, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(unit, low_address, low);
    read_reg(unit, low_address + 12'h4, high);
    check_value($sformatf("instance %0d upper bits of %h", unit, low_address + 12'h4), 16'd0, high[31:16]);
    value = {high[15:0], low};
  endtask

  function automatic logic [31:0] enable_mask();
    return 32'((1 << chains) - 1);
  endfunction

  function automatic int chain_state(logic [31:0] status, int c);
    return int'(status[2 * c + 8 +: 2]);
  endfunction

  // ==========================================================================
  // Load
  // ==========================================================================

  // The stream passes instance 0 first, so an unarmed instance 0 forwards
  // the beats to instance 1.
  task automatic load_unit(int unit, tern_problem source, int count);
    logic [127:0] beats [];
    logic [31:0]  status;

    write_reg(unit, REG_LOAD_COUNT, 32'(count));
    load.expect_consume(count);
    beats = new[count];
    for (int v = 0; v < count; v++) begin
      beats[v] = source.lists[v];
      load.send(beats[v]);
    end
    problem[unit].load(beats, count);
    load.wait_drained(20 * count + 1000);
    for (int poll = 0; poll < 100; poll++) begin
      read_reg(unit, REG_STATUS, status);
      if (!status[0])
        break;
    end
    check_value($sformatf("instance %0d STATUS.LOADING after the load", unit), 1'b0, status[0]);
    read_reg(unit, REG_LOAD_COUNT, status);
    check_value($sformatf("instance %0d LOAD_COUNT after the load", unit), 32'd0, status);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic configure(int unit);
    write_reg(unit, REG_PROBLEM_SIZE, 32'(settings[unit].size));
    write_reg(unit, REG_EPOCH_LENGTH, 32'd256);
    write_reg(unit, REG_EXCHANGE_ENABLE, 32'(settings[unit].exchange_enable));
    write_reg(unit, REG_SCHEDULE_STEPS, 32'(settings[unit].schedule_steps));
    write_reg(unit, REG_BETA_STEP, 32'(settings[unit].beta_step));
    write_reg(unit, REG_SCHEDULE_PERIOD, settings[unit].schedule_period);
    for (int c = 0; c < chains; c++) begin
      write_reg(unit, chain_register(c, CHAIN_SEED_LO), settings[unit].seed[c][31:0]);
      write_reg(unit, chain_register(c, CHAIN_SEED_HI), settings[unit].seed[c][63:32]);
      write_reg(unit, chain_register(c, CHAIN_START_BETA), 32'(settings[unit].start_beta[c]));
    end
    model_restart(unit);
  endtask

  function automatic void model_restart(int unit);
    problem[unit].set_size(settings[unit].size);
    model[unit] = new(chains);
    for (int c = 0; c < chains; c++)
      model[unit].configure(c, settings[unit].start_beta[c], settings[unit].seed[c]);
    model[unit].start(problem[unit], 3'(enable_mask()), settings[unit].exchange_enable, 16'd256,
                      settings[unit].beta_step, settings[unit].schedule_period, settings[unit].schedule_steps,
                      position(unit));
    if (unit == 1 && east_end_live)
      model[1].link = east_partner;
    if (unit == 0 && west_end_live)
      model[0].link = west_partner;
  endfunction

  // Strap of each instance once the pair has settled
  function automatic bit position(int unit);
    return xw_in_odd ^ unit[0];
  endfunction

  // First boundary with an exchange between the two instances
  function automatic int first_link();
    return xw_in_odd ? 1 : 2;
  endfunction

  // Strap driven at the top, settled through instance 0 to instance 1
  task automatic set_strap(bit odd);
    xw_in_odd = odd;
    ends.position_odd = !odd;
    repeat (8) @(posedge clk);
    check_value($sformatf("xe_out_odd with xw_in_odd at %0d", odd), odd, xe_out_odd);
  endtask

  task automatic control(int unit, bit run, bit start);
    write_reg(unit, REG_CONTROL, (enable_mask() << 8) | {30'd0, start, run});
  endtask

  // Paused from west to east, and every chain must show it
  task automatic pause_pair();
    logic [31:0] status;
    bit          done;
    control(0, 1'b0, 1'b0);
    control(1, 1'b0, 1'b0);
    for (int unit = 0; unit < 2; unit++) begin
      done = 1'b0;
      for (int poll = 0; poll < 400 && !done; poll++) begin
        read_reg(unit, REG_STATUS, status);
        done = 1'b1;
        for (int c = 0; c < chains; c++)
          if (chain_state(status, c) != STATE_PAUSED
              && !(poll >= 100 && chain_state(status, c) == STATE_SWEEPING))
            done = 1'b0;
      end
      check_true($sformatf("instance %0d not paused: STATUS %h", unit, status), done);
    end
  endtask

  // Resumed from east to west
  task automatic resume_pair();
    control(1, 1'b1, 1'b0);
    control(0, 1'b1, 1'b0);
  endtask

  task automatic wait_epochs(int unit, int c, int target);
    logic [31:0] epochs;
    for (int poll = 0; poll < 100000; poll++) begin
      read_reg(unit, chain_register(c, CHAIN_EPOCHS), epochs);
      if (int'(epochs) >= target)
        return;
    end
    fail($sformatf("instance %0d chain %0d did not reach epoch %0d", unit, c, target));
  endtask


  // Both counted chains of a unit at target epochs, within limit_us
  task automatic reach_epochs(int unit, int target, real limit_us, output bit reached);
    logic [31:0] first;
    logic [31:0] last;
    realtime     deadline;
    deadline = $realtime + limit_us * 1000.0;
    reached  = 1'b0;
    while ($realtime < deadline) begin
      read_reg(unit, chain_register(0, CHAIN_EPOCHS), first);
      read_reg(unit, chain_register(chains - 1, CHAIN_EPOCHS), last);
      if (int'(first) >= target && int'(last) >= target) begin
        reached = 1'b1;
        return;
      end
      repeat (20) @(posedge clk);
    end
  endtask

  task automatic pause_unit(int unit);
    logic [31:0] status;
    bit          done;
    control(unit, 1'b0, 1'b0);
    done = 1'b0;
    for (int poll = 0; poll < 400 && !done; poll++) begin
      read_reg(unit, REG_STATUS, status);
      done = 1'b1;
      for (int c = 0; c < chains; c++)
        if (chain_state(status, c) != STATE_PAUSED
            && !(poll >= 100 && chain_state(status, c) == STATE_SWEEPING))
          done = 1'b0;
    end
    check_true($sformatf("instance %0d not paused: STATUS %h", unit, status), done);
  endtask

  // ==========================================================================
  // Model of the pair
  // ==========================================================================

  // The pair as a row of two. An exchange round between the instances must
  // leave the set of betas on the ladder as it was.
  tern_row_model row;

  function automatic void row_from_models();
    row = new(2, chains);
    row.unit[0] = model[0];
    row.unit[1] = model[1];
    if (west_end_live)
      row.west_end = west_partner;
    if (east_end_live)
      row.east_end = east_partner;
  endfunction

  function automatic void check_row_ladder(string tag);
    if (row.ladder_error != "")
      fail($sformatf("%s: %s", tag, row.ladder_error));
  endfunction

  // A joined boundary e of instance 0 pairs with boundary e - pair_shift of
  // instance 1, and instance 0 makes its joined boundaries below pair_shift
  // alone.
  int pair_shift = 0;

  // Brings both models to the flips and epochs read back
  function automatic string pair_run_to(logic [47:0] flips [2][], logic [31:0] epochs [2][]);
    logic [47:0] row_flips  [][];
    logic [31:0] row_epochs [][];
    string       message;

    row_flips  = new[2];
    row_epochs = new[2];
    for (int unit = 0; unit < 2; unit++) begin
      row_flips[unit]  = flips[unit];
      row_epochs[unit] = epochs[unit];
    end
    row_from_models();
    message = row.run_to(row_flips, row_epochs, pair_shift);
    check_row_ladder("pair model");
    return message;
  endfunction

  // After a pause: both models to the readback, every register compared,
  // and the ladder of betas read back against the start betas
  task automatic compare_pair(string tag, bit with_spins, output logic [31:0] betas [2][3],
                              output logic [31:0] epoch_counts [2][3]);
    logic [47:0]     flips  [2][];
    logic [31:0]     epochs [2][];
    logic [47:0]     wide;
    logic [31:0]     data;
    string           message;
    tern_chain_model chain;
    int              start_values [$];
    int              read_values [$];

    for (int unit = 0; unit < 2; unit++) begin
      flips[unit]  = new[chains];
      epochs[unit] = new[chains];
      for (int c = 0; c < chains; c++) begin
        read_wide(unit, chain_register(c, CHAIN_FLIPS_LO), flips[unit][c]);
        read_reg(unit, chain_register(c, CHAIN_EPOCHS), epochs[unit][c]);
      end
    end
    message = pair_run_to(flips, epochs);
    if (message != "") begin
      fail($sformatf("%s: model cannot reach the readback: %s", tag, message));
      return;
    end

    for (int unit = 0; unit < 2; unit++) begin
      message = model[unit].check_invariants();
      if (message != "")
        fail($sformatf("%s: instance %0d model self-check: %s", tag, unit, message));
      for (int c = 0; c < chains; c++) begin
        chain = model[unit].chain[c];
        start_values.push_back(int'(settings[unit].start_beta[c]));
        epoch_counts[unit][c] = epochs[unit][c];

        read_reg(unit, chain_register(c, CHAIN_BETA), data);
        betas[unit][c] = data;
        read_values.push_back(int'(data));
        check_value($sformatf("%s: instance %0d chain %0d BETA", tag, unit, c), chain.read_beta(), data);
        read_reg(unit, chain_register(c, CHAIN_ENERGY), data);
        check_value($sformatf("%s: instance %0d chain %0d ENERGY at flip %0d", tag, unit, c, chain.flips),
                    chain.read_energy(), data);
        read_reg(unit, chain_register(c, CHAIN_BEST_ENERGY), data);
        check_value($sformatf("%s: instance %0d chain %0d BEST_ENERGY", tag, unit, c), chain.read_best_energy(), data);
        read_wide(unit, chain_register(c, CHAIN_RESIDENCE_LO), wide);
        check_value($sformatf("%s: instance %0d chain %0d RESIDENCE", tag, unit, c), chain.read_residence(), wide);
        if (with_spins)
          for (int word = 0; word < 32; word++) begin
            read_reg(unit, chain_register(c, CHAIN_SPIN + 12'(4 * word)), data);
            check_value($sformatf("%s: instance %0d chain %0d SPIN[%0d]", tag, unit, c, word),
                        chain.read_spin(word), data);
            read_reg(unit, chain_register(c, CHAIN_BEST_SPIN + 12'(4 * word)), data);
            check_value($sformatf("%s: instance %0d chain %0d BEST_SPIN[%0d]", tag, unit, c, word),
                        chain.read_best_spin(word), data);
          end
      end
    end

    // No beta lost or repeated on the ladder
    start_values.sort();
    read_values.sort();
    if (ladder_fixed)
      check_true($sformatf("%s: ladder of betas read back differs from the start betas", tag),
                 start_values == read_values);
  endtask

  // ==========================================================================
  // Test: load through both instances
  // ==========================================================================

  task automatic test_load();
    tern_problem source;
    load.gap_percent   = 25;
    load.stall_percent = 40;

    // Unarmed pair
    for (int beat = 0; beat < 64; beat++)
      load.send({$urandom(), $urandom(), $urandom(), $urandom()});
    load.wait_drained(3000);

    // Instance 1 armed, instance 0 forwards to it
    source = new();
    source.build_random(mix64(64'(seed) + 64'd101), 512);
    load_unit(1, source, 512);
    for (int beat = 0; beat < 20; beat++)
      load.send({$urandom(), $urandom(), $urandom(), $urandom()});
    load.wait_drained(3000);

    // Instance 0 armed, instance 1 forwards what comes after
    source = new();
    source.build_random(mix64(64'(seed) + 64'd103), 513);
    load_unit(0, source, 513);
    for (int beat = 0; beat < 20; beat++)
      load.send({$urandom(), $urandom(), $urandom(), $urandom()});
    load.wait_drained(3000);

    check_value("beats taken at the pair input", 64 + 512 + 20 + 513 + 20, load.accepted);
    check_value("beats consumed by the two loads", 512 + 513, load.consumed);
    check_value("beats delivered at the pair output", 64 + 20 + 20, load.delivered);
  endtask

  // ==========================================================================
  // Test: exchanges across the link
  // ==========================================================================

  // One run from START with instance 1 started skew cycles after instance
  // 0 (or before it, for a negative skew), paused at each epoch target.
  task automatic ladder_run(string tag, int skew, int targets [], output logic [31:0] betas [][2][3],
                            output logic [31:0] epoch_counts [][2][3]);
    betas        = new[targets.size()];
    epoch_counts = new[targets.size()];
    configure(0);
    configure(1);
    if (skew >= 0) begin
      control(0, 1'b1, 1'b1);
      repeat (skew) @(posedge clk);
      control(1, 1'b1, 1'b1);
    end
    else begin
      control(1, 1'b1, 1'b1);
      repeat (-skew) @(posedge clk);
      control(0, 1'b1, 1'b1);
    end

    // East end live while instance 1 steps
    wait_flips(1, 0, 64);
    hold_check($sformatf("%s: xe_out_live of instance 1 started with its east link on", tag), xe_out_live, 1'b1,
               200);

    foreach (targets[index]) begin
      wait_epochs(0, 0, targets[index]);
      pause_pair();
      compare_pair($sformatf("%s, epoch %0d", tag, targets[index]), index == targets.size() - 1,
                   betas[index], epoch_counts[index]);
      resume_pair();
    end
    pause_pair();
  endtask

  // Different problems in the two instances, distinct start betas, no
  // schedule, links enabled in matching pairs and the east end enabled
  // towards a neighbour that is never live
  task automatic prepare_ladder();
    tern_problem source;
    for (int unit = 1; unit >= 0; unit--) begin
      source = new();
      source.build_random(mix64(64'(seed) + 64'(unit) * 64'd7 + 64'd111), 1024);
      load_unit(unit, source, 1024);
    end
    settings[0].size            = 1024;
    settings[1].size            = 1024;
    settings[0].exchange_enable = 3'b101;
    settings[1].exchange_enable = 3'b111;
    for (int unit = 0; unit < 2; unit++) begin
      settings[unit].schedule_steps  = 16'd0;
      settings[unit].beta_step       = 16'd0;
      settings[unit].schedule_period = 32'd0;
    end
    for (int unit = 0; unit < 2; unit++)
      for (int c = 0; c < 3; c++) begin
        settings[unit].seed[c]       = mix64(64'(seed) * 64'd31 + 64'(unit * 4 + c));
        settings[unit].start_beta[c] = 16'h0A00 + 16'(unit * chains + c) * 16'h0380;
      end
  endtask

  // Two runs of one problem and seed set with start skews within one epoch,
  // at each strap value. At 0 the instances exchange at the even boundaries
  // from 2 and at 1 at the odd ones.
  task automatic test_ladder();
    int          targets [] = '{2, 4};
    logic [31:0] betas_first  [][2][3];
    logic [31:0] epochs_first [][2][3];
    logic [31:0] betas_second  [][2][3];
    logic [31:0] epochs_second [][2][3];
    int          compared;

    prepare_ladder();
    for (int odd = 0; odd < 2; odd++) begin
      set_strap(odd[0]);
      targets = odd ? '{2, 4} : '{3, 5};
      ladder_run($sformatf("strap %0d, small skew", odd), 0, targets, betas_first, epochs_first);
      ladder_run($sformatf("strap %0d, instance 1 first", odd), -4000, targets, betas_second, epochs_second);

      // Where both runs paused at one epoch count, betas must agree
      compared = 0;
      foreach (targets[index])
        for (int unit = 0; unit < 2; unit++)
          for (int c = 0; c < chains; c++)
            if (epochs_first[index][unit][c] == epochs_second[index][unit][c]) begin
              compared++;
              check_value($sformatf("strap %0d: instance %0d chain %0d BETA at epoch %0d, second run against first", odd,
                                    unit, c, epochs_first[index][unit][c]),
                          betas_first[index][unit][c], betas_second[index][unit][c]);
            end
      note($sformatf("ladder, strap %0d: %0d betas compared between the two runs", odd, compared));
      check_true($sformatf("strap %0d: the two runs never paused at one epoch count", odd), compared > 0);
    end
  endtask

  // ==========================================================================
  // Test: starts nearly one epoch apart
  // ==========================================================================

  // The later instance is started when the earlier one has made 240 of the
  // 256 steps of epoch 0, in both orders, at strap 0, where the first
  // exchange between them would fall at boundary 0 without its skip. The
  // row must match the model, whose boundaries pair by epoch count.
  task automatic test_skew();
    int          targets [] = '{3, 5};
    logic [31:0] betas  [2][3];
    logic [31:0] epochs [2][3];
    logic [31:0] flips;
    int          first;
    int          swaps;

    prepare_ladder();
    set_strap(1'b0);
    for (int order = 0; order < 2; order++) begin
      first = order == 0 ? 1 : 0;
      configure(0);
      configure(1);
      control(first, 1'b1, 1'b1);
      for (int poll = 0; poll < 20000; poll++) begin
        read_reg(first, chain_register(0, CHAIN_FLIPS_LO), flips);
        if (flips >= 32'd240)
          break;
      end
      check_true($sformatf("skew: instance %0d at flip %0d when its partner starts, expected 240 to 255", first,
                           flips), flips >= 32'd240 && flips < 32'd256);
      control(1 - first, 1'b1, 1'b1);
      foreach (targets[index]) begin
        wait_epochs(1 - first, 0, targets[index]);
        pause_pair();
        compare_pair($sformatf("skew, instance %0d first, epoch %0d", first, targets[index]),
                     index == targets.size() - 1, betas, epochs);
        resume_pair();
      end
      pause_pair();
      swaps = 0;
      for (int unit = 0; unit < 2; unit++)
        if (betas[unit][0] != 32'(settings[unit].start_beta[0]))
          swaps++;
      note($sformatf("skew, instance %0d first: %0d instances hold the other's start beta", first, swaps));
    end
  endtask

  // ==========================================================================
  // Test: one instance reset around a link handshake
  // ==========================================================================

  typedef struct {
    logic [47:0] flips      [3];
    logic [31:0] epochs     [3];
    logic [31:0] beta       [3];
    logic [31:0] energy     [3];
    logic [31:0] best       [3];
    logic [47:0] residence  [3];
    logic [31:0] spin       [3][32];
    logic [31:0] best_spin  [3][32];
  } readback_t;

  task automatic read_unit(int unit, output readback_t values);
    for (int c = 0; c < chains; c++) begin
      read_wide(unit, chain_register(c, CHAIN_FLIPS_LO), values.flips[c]);
      read_reg(unit, chain_register(c, CHAIN_EPOCHS), values.epochs[c]);
      read_reg(unit, chain_register(c, CHAIN_BETA), values.beta[c]);
      read_reg(unit, chain_register(c, CHAIN_ENERGY), values.energy[c]);
      read_reg(unit, chain_register(c, CHAIN_BEST_ENERGY), values.best[c]);
      read_wide(unit, chain_register(c, CHAIN_RESIDENCE_LO), values.residence[c]);
      for (int word = 0; word < 32; word++) begin
        read_reg(unit, chain_register(c, CHAIN_SPIN + 12'(4 * word)), values.spin[c][word]);
        read_reg(unit, chain_register(c, CHAIN_BEST_SPIN + 12'(4 * word)), values.best_spin[c][word]);
      end
    end
  endtask

  // First difference between a readback and a chain model, or ""
  function automatic string difference(tern_instance_model unit_model, readback_t values);
    tern_chain_model chain;
    for (int c = 0; c < chains; c++) begin
      chain = unit_model.chain[c];
      if (chain.read_beta() != values.beta[c])
        return $sformatf("chain %0d BETA expected %h, got %h", c, chain.read_beta(), values.beta[c]);
      if (chain.read_energy() != values.energy[c])
        return $sformatf("chain %0d ENERGY expected %h, got %h", c, chain.read_energy(), values.energy[c]);
      if (chain.read_best_energy() != values.best[c])
        return $sformatf("chain %0d BEST_ENERGY expected %h, got %h", c, chain.read_best_energy(), values.best[c]);
      if (chain.read_residence() != values.residence[c])
        return $sformatf("chain %0d RESIDENCE expected %h, got %h", c, chain.read_residence(), values.residence[c]);
      for (int word = 0; word < 32; word++) begin
        if (chain.read_spin(word) != values.spin[c][word])
          return $sformatf("chain %0d SPIN[%0d] expected %h, got %h", c, word, chain.read_spin(word),
                           values.spin[c][word]);
        if (chain.read_best_spin(word) != values.best_spin[c][word])
          return $sformatf("chain %0d BEST_SPIN[%0d] expected %h, got %h", c, word, chain.read_best_spin(word),
                           values.best_spin[c][word]);
      end
    end
    return "";
  endfunction

  // One instance after its partner was reset or restarted at their first
  // common boundary: the exchange there was either applied (acknowledge seen) or
  // skipped, and from then on the instance runs alone. Returns "" when one
  // of the two fits.
  function automatic string alone_after_boundary(int unit, readback_t values, output bit applied);
    logic [47:0] flips  [2][];
    logic [31:0] epochs [2][];
    logic [47:0] own_flips  [];
    logic [31:0] own_epochs [];
    string       message [2];

    own_flips  = new[chains];
    own_epochs = new[chains];
    for (int c = 0; c < chains; c++) begin
      own_flips[c]  = values.flips[c];
      own_epochs[c] = values.epochs[c];
    end
    for (int variant = 0; variant < 2; variant++) begin
      if (east_end_live)
        east_partner.east_offers.delete();
      model_restart(0);
      model_restart(1);
      for (int side = 0; side < 2; side++) begin
        flips[side]  = new[chains];
        epochs[side] = new[chains];
        for (int c = 0; c < chains; c++) begin
          flips[side][c]  = 48'(256 * (first_link() + 1));
          epochs[side][c] = 32'(first_link() + (variant == 0 ? 1 : 0));
        end
      end
      message[variant] = pair_run_to(flips, epochs);
      if (message[variant] == "") begin
        model[1 - unit] = new(chains);
        message[variant] = model[unit].run_to(own_flips, own_epochs);
      end
      if (message[variant] == "")
        message[variant] = difference(model[unit], values);
      if (message[variant] == "") begin
        applied = variant == 0;
        return "";
      end
    end
    return $sformatf("with the exchange applied: %s; with it skipped: %s", message[0], message[1]);
  endfunction

  function automatic string alone_after_reset(readback_t values, output bit applied);
    return alone_after_boundary(0, values, applied);
  endfunction

  task automatic reset_unit(int unit);
    logic [31:0] data;
    ahb_result_t result;
    rst_n[unit] = 1'b0;
    #(CORE_RESET_NS);
    rst_n[unit] = 1'b1;
    for (int poll = 0; poll < 20; poll++) begin
      transfer(unit, word_request(REG_ID, 1'b0, '0), data, result);
      if (result == AHB_OKAY)
        break;
    end
    check_value($sformatf("instance %0d answers after its reset", unit), AHB_OKAY, result);
  endtask

  task automatic wait_flips(int unit, int c, longint target);
    logic [31:0] low;
    for (int poll = 0; poll < 100000; poll++) begin
      read_reg(unit, chain_register(c, CHAIN_FLIPS_LO), low);
      if (longint'(low) >= target)
        return;
    end
    fail($sformatf("instance %0d chain %0d did not reach %0d flips", unit, c, target));
  endtask

  task automatic test_linkreset();
    readback_t   values;
    string       message;
    bit          applied;
    int          applied_count;
    logic [31:0] status;
    bit          reached;

    prepare_ladder();
    set_strap(1'b0);

    // Instance 1 reset while instance 0 waits at boundary 2 with its
    // request up, then around its own arrival there
    applied_count = 0;
    for (int trial = 0; trial < 3; trial++) begin
      configure(0);
      configure(1);
      control(0, 1'b1, 1'b1);
      repeat (3000) @(posedge clk);
      control(1, 1'b1, 1'b1);
      // Before instance 1 arrives, as it arrives, and a little later
      if (trial == 0)
        wait_flips(0, chains - 1, 768);
      else begin
        wait_flips(1, 0, 768);
        wait_flips(1, chains - 1, 768);
        repeat (6 * (trial - 1)) @(posedge clk);
      end
      reset_unit(1);

      // Instance 0 runs on past its next boundary with a link exchange
      wait_epochs(0, 0, 5);
      control(0, 1'b0, 1'b0);
      for (int poll = 0; poll < 100; poll++) begin
        read_reg(0, REG_STATUS, status);
        if (chain_state(status, 0) == STATE_PAUSED && chain_state(status, chains - 1) == STATE_PAUSED)
          break;
      end
      read_unit(0, values);
      message = alone_after_reset(values, applied);
      if (message != "")
        fail($sformatf("trial %0d, instance 0 after instance 1 reset: %s", trial, message));
      applied_count += applied;
      if (trial == 0)
        check_true("trial 0: instance 1 reset before its answer, but the exchange was applied", !applied);
      read_reg(1, REG_STATUS, status);
      check_value($sformatf("trial %0d, instance 1 STATUS after its reset", trial), 32'd0, status);
    end
    note($sformatf("linkreset: exchange applied in %0d of 3 trials", applied_count));

    // Instance 0 reset while instance 1 waits at boundary 2 for its
    // request, and held in reset, which holds instance 1's xw_in_odd at 0.
    // Instance 1 sees its initiator's live fall, skips, and runs on alone
    // at the odd position copied at START, so it offers to the live east
    // end at the odd boundaries only.
    east_partner           = new(mix64(64'(seed) + 64'd141), 1'b1);
    east_partner.west_live = 1'b0;
    east_end_live          = 1'b1;
    ends.partner           = east_partner;
    ends.restart();
    ends.east_enable       = 1'b1;
    ladder_fixed           = 1'b0;
    configure(0);
    configure(1);
    control(1, 1'b1, 1'b1);
    repeat (3000) @(posedge clk);
    control(0, 1'b1, 1'b1);
    wait_flips(1, 0, 768);
    wait_flips(1, chains - 1, 768);
    ends_east_only = 1'b1;
    rst_n[0]       = 1'b0;
    reach_epochs(1, 6, 80.0, reached);
    check_true("instance 1 held at boundary 2 after its initiator was reset", reached);
    check_value("instance 1 xw_in_odd seen at xe_out_odd with instance 0 in reset", 1'b1, xe_out_odd);
    pause_unit(1);
    compare_alone(1, "instance 1 after instance 0 reset at its boundary 2");
    check_value("east end handshakes of instance 1 at boundaries 1, 3 and 5", 3, ends.east_count);
    ends.east_enable = 1'b0;
    east_end_live    = 1'b0;
    ladder_fixed     = 1'b1;
    reset_unit(0);
    ends_east_only = 1'b0;
  endtask

  // ==========================================================================
  // Test: pairing shift after a pause
  // ==========================================================================

  // Instance 1 is paused in epoch 0 while instance 0 passes its boundary 1,
  // where it must skip the exchange. After the resume, instance 1's
  // boundary 1 is answered from instance 0's boundary 3.
  //
  // The run is made in capture mode (test_mode 1, scan_en 0), in which rst_n
  // reaches the core without its synchronizer. The pair must behave as in
  // functional mode. rst_n stays high throughout, so the pin acts as a
  // steady release and its timing against clk does not matter.
  task automatic test_shift();
    logic [31:0] betas  [2][3];
    logic [31:0] epochs [2][3];
    logic [31:0] count;

    test_mode = 1'b1;
    prepare_ladder();
    set_strap(1'b1);
    configure(0);
    configure(1);
    control(0, 1'b1, 1'b1);
    control(1, 1'b1, 1'b1);
    control(1, 1'b0, 1'b0);
    wait_epochs(0, 0, 2);
    read_reg(1, chain_register(0, CHAIN_EPOCHS), count);
    check_value("instance 1 EPOCHS while paused", 32'd0, count);
    control(1, 1'b1, 1'b0);
    wait_epochs(1, 0, 2);
    pause_pair();

    pair_shift = 2;
    compare_pair("pairing shift", 1'b1, betas, epochs);
    pair_shift = 0;
    check_true($sformatf("instance 0 at epoch %0d, expected past its boundary 3", epochs[0][0]), epochs[0][0] >= 4);
    test_mode = 1'b0;
  endtask

  // ==========================================================================
  // Instance run alone since its START
  // ==========================================================================

  task automatic compare_alone(int unit, string tag);
    readback_t   values;
    logic [47:0] flips  [];
    logic [31:0] epochs [];
    string       message;

    read_unit(unit, values);
    flips  = new[chains];
    epochs = new[chains];
    for (int c = 0; c < chains; c++) begin
      flips[c]  = values.flips[c];
      epochs[c] = values.epochs[c];
    end
    model_restart(unit);
    message = model[unit].run_to(flips, epochs);
    if (message == "")
      message = difference(model[unit], values);
    if (message != "")
      fail($sformatf("%s: instance %0d against its model alone: %s", tag, unit, message));
  endtask

  // ==========================================================================
  // Test: initiator live
  // ==========================================================================

  // A responder whose initiator will never ask must skip, at the row's west
  // end as behind an instance that was never started. A paused initiator
  // stays live, so its responder waits across the pause and the pairing
  // holds.
  task automatic test_live();
    logic [31:0] betas  [2][3];
    logic [31:0] epochs [2][3];
    logic [31:0] count;
    logic [47:0] flips;
    bit          reached;

    prepare_ladder();
    set_strap(1'b1);
    settings[0].exchange_enable = 3'b111;
    settings[1].exchange_enable = 3'b111;

    // Instance 0 configured with both links on but never started
    configure(0);
    configure(1);
    control(1, 1'b1, 1'b1);
    reach_epochs(1, 4, 60.0, reached);
    check_true("instance 1 held at a boundary behind an instance that was never started", reached);
    pause_unit(1);
    compare_alone(1, "instance 0 never started");

    // Row started with the west end's link on towards its tied-off inputs
    configure(0);
    configure(1);
    control(0, 1'b1, 1'b1);
    control(1, 1'b1, 1'b1);
    reach_epochs(0, 4, 60.0, reached);
    check_true("instance 0 held at a boundary at the row's west end", reached);
    pause_pair();
    compare_pair("west end with its link on", 1'b0, betas, epochs);

    // Instance 0 paused in epoch 1 while instance 1 reaches its boundary 1
    configure(0);
    configure(1);
    control(0, 1'b1, 1'b1);
    control(1, 1'b1, 1'b1);
    wait_flips(0, 0, 300);
    wait_flips(0, chains - 1, 300);
    control(0, 1'b0, 1'b0);
    for (int c = 0; c < chains; c++)
      wait_flips(1, c, 512);
    repeat (3000) @(posedge clk);
    for (int c = 0; c < chains; c++) begin
      read_reg(1, chain_register(c, CHAIN_EPOCHS), count);
      check_value($sformatf("instance 1 chain %0d EPOCHS while its initiator is paused", c), 32'd1, count);
      read_wide(1, chain_register(c, CHAIN_FLIPS_LO), flips);
      check_value($sformatf("instance 1 chain %0d FLIPS while it waits at boundary 1", c), 48'd512, flips);
      read_reg(0, chain_register(c, CHAIN_EPOCHS), count);
      check_value($sformatf("instance 0 chain %0d EPOCHS while paused", c), 32'd1, count);
    end
    control(0, 1'b1, 1'b0);
    reach_epochs(1, 4, 60.0, reached);
    check_true("instance 1 did not run on after its initiator resumed", reached);
    pause_pair();
    compare_pair("initiator paused across the responder's boundary 1", 1'b1, betas, epochs);
  endtask

  // ==========================================================================
  // Test: schedule step index travels with beta
  // ==========================================================================

  localparam logic [15:0] STEPS_BETA_STEP  = 16'h1000;
  localparam int          STEPS_COUNT      = 8;
  localparam int          STEPS_SIZE       = 300;
  localparam int          STEPS_SWITCH     = 8;
  localparam int          STEPS_EPOCHS     = 14;

  // Instance 0 is hot and instance 1 cold. The fraction bits [9:8] of the
  // start betas name the rung, because a step is a whole 1.0.
  function automatic logic [15:0] steps_start_beta(int unit);
    return (unit == 0 ? 16'h4000 : 16'h6000) + 16'(unit) * 16'h0100;
  endfunction

  function automatic int steps_index(logic [15:0] beta, output int rung);
    rung = -1;
    for (int unit = 0; unit < 2; unit++)
      if (beta[11:0] == steps_start_beta(unit)[11:0] && beta >= steps_start_beta(unit)
          && (beta - steps_start_beta(unit)) / STEPS_BETA_STEP <= STEPS_COUNT) begin
        rung = unit;
        return int'((beta - steps_start_beta(unit)) / STEPS_BETA_STEP);
      end
    return -1;
  endfunction

  function automatic tern_instance_model steps_model(int unit, bit [2:0] exchange_enable, logic [31:0] period);
    tern_instance_model unit_model;
    unit_model = new(chains);
    for (int c = 0; c < chains; c++)
      unit_model.configure(c, settings[unit].start_beta[c], settings[unit].seed[c]);
    unit_model.start(problem[unit], 3'(enable_mask()), exchange_enable, 16'd256, STEPS_BETA_STEP, period,
                     period == 0 ? 16'd0 : 16'(STEPS_COUNT), position(unit));
    return unit_model;
  endfunction

  // Both instances, started together, through one epoch
  function automatic void row_epoch(tern_instance_model units [2]);
    tern_row_model pair;
    pair = new(2, chains);
    pair.unit[0] = units[0];
    pair.unit[1] = units[1];
    foreach (units[unit])
      for (int c = 0; c < chains; c++)
        while (!units[unit].chain[c].at_boundary())
          void'(units[unit].chain[c].step());
    if (pair.joined_east(0, units[0].epoch()))
      pair.link_boundary(0);
    else begin
      pair.own_boundary(0);
      pair.own_boundary(1);
    end
    if (pair.ladder_error != "")
      fail($sformatf("steps model: %s", pair.ladder_error));
  endfunction

  // Seeds and a period for which the cold instance takes all its steps
  // while the hot one takes none, and the two then swap rungs
  function automatic bit plan_steps(output logic [31:0] period, output int swap_epoch);
    tern_instance_model units [2];
    logic [47:0]        hottest;
    logic [15:0]        index_before [2];
    logic [15:0]        beta_before  [2];

    for (int attempt = 0; attempt < 24; attempt++) begin
      for (int unit = 0; unit < 2; unit++)
        for (int c = 0; c < chains; c++)
          settings[unit].seed[c] = mix64(64'(seed) * 64'd57 + 64'(attempt * 8 + unit * 4 + c));

      // Residence of the hot chain over the eight epochs without a schedule
      for (int unit = 0; unit < 2; unit++)
        units[unit] = steps_model(unit, 3'b000, 32'd0);
      for (int epoch = 0; epoch < STEPS_SWITCH; epoch++)
        row_epoch(units);
      hottest = units[0].chain[0].residence;
      if (hottest + hottest / 4 >= 48'h0_FFFF_FFFF)
        continue;
      period = 32'(hottest + hottest / 4);

      // The run as planned
      for (int unit = 0; unit < 2; unit++)
        units[unit] = steps_model(unit, 3'b000, period);
      for (int epoch = 0; epoch < STEPS_SWITCH; epoch++)
        row_epoch(units);
      if (units[0].chain[0].steps_done != 0 || units[1].chain[0].steps_done != 16'(STEPS_COUNT))
        continue;
      units[0].exchange_enable = 3'b111;
      units[1].exchange_enable = 3'b111;
      for (int epoch = STEPS_SWITCH; epoch < STEPS_EPOCHS - 2; epoch++) begin
        for (int unit = 0; unit < 2; unit++) begin
          while (!units[unit].chain[0].at_boundary())
            void'(units[unit].chain[0].step());
          index_before[unit] = units[unit].chain[0].steps_done;
        end
        row_epoch(units);
        if (units[0].east_epoch(32'(epoch)) && index_before[0] == 16'd0 && index_before[1] == 16'(STEPS_COUNT)
            && units[0].chain[0].steps_done == 16'(STEPS_COUNT)) begin
          swap_epoch = epoch;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic test_steps();
    tern_problem source;
    logic [31:0] betas  [2][3];
    logic [31:0] epochs [2][3];
    logic [31:0] period;
    logic [15:0] bound;
    int          swap_epoch;
    int          index;
    int          rung;
    bit          reached;

    if (chains != 1) begin
      fail($sformatf("steps: the case is built for one chain per instance, found %0d", chains));
      return;
    end
    set_strap(1'b0);

    // Bias +2 on every variable and no coupling, so that the cold chain's
    // root is a few hundred and the hot chain's many thousands
    source = new();
    for (int v = 0; v < STEPS_SIZE; v++)
      source.set_bias(v, 2);
    for (int unit = 1; unit >= 0; unit--)
      load_unit(unit, source, STEPS_SIZE);
    for (int unit = 0; unit < 2; unit++) begin
      settings[unit].size            = STEPS_SIZE;
      settings[unit].exchange_enable = 3'b000;
      settings[unit].schedule_steps  = 16'(STEPS_COUNT);
      settings[unit].beta_step       = STEPS_BETA_STEP;
      for (int c = 0; c < 3; c++)
        settings[unit].start_beta[c] = steps_start_beta(unit);
      problem[unit].set_size(STEPS_SIZE);
    end
    ladder_fixed = 1'b0;
    if (!plan_steps(period, swap_epoch)) begin
      fail("steps: no seeds found in which the cold chain finishes its steps and then swaps");
      return;
    end
    note($sformatf("steps: SCHEDULE_PERIOD %0d, rungs (4.0, 0) and (14.0, 8) swap at boundary %0d", period,
                   swap_epoch));
    for (int unit = 0; unit < 2; unit++)
      settings[unit].schedule_period = period;
    bound = steps_start_beta(1) + 16'(STEPS_COUNT) * STEPS_BETA_STEP;

    ladder_fixed = 1'b0;
    configure(0);
    configure(1);
    control(0, 1'b1, 1'b1);
    control(1, 1'b1, 1'b1);
    for (int target = 1; target <= STEPS_EPOCHS; target++) begin
      reach_epochs(0, target, 40.0, reached);
      if (reached)
        reach_epochs(1, target, 40.0, reached);
      if (!reached) begin
        fail($sformatf("steps: the row did not reach epoch %0d", target));
        break;
      end
      pause_pair();
      compare_pair($sformatf("steps, epoch %0d", target), target == STEPS_EPOCHS, betas, epochs);

      // Rung of every chain against the model, and the ceiling of the ladder
      for (int unit = 0; unit < 2; unit++)
        for (int c = 0; c < chains; c++) begin
          check_true($sformatf("steps, epoch %0d: instance %0d chain %0d BETA %h above %h", target, unit, c,
                               betas[unit][c], bound), betas[unit][c] <= 32'(bound));
          check_true($sformatf("steps, epoch %0d: model beta %h above %h", target, model[unit].chain[c].beta, bound),
                     model[unit].chain[c].beta <= bound);
          index = steps_index(16'(betas[unit][c]), rung);
          check_value($sformatf("steps, epoch %0d: instance %0d chain %0d step index from BETA %h", target, unit, c,
                                betas[unit][c]), model[unit].chain[c].steps_done, index);
        end

      // Exchanges from boundary 8, with every chain in epoch 8
      if (target == STEPS_SWITCH) begin
        for (int unit = 0; unit < 2; unit++)
          for (int c = 0; c < chains; c++)
            check_value($sformatf("steps: instance %0d chain %0d EPOCHS when the exchanges are enabled", unit, c),
                        32'(STEPS_SWITCH), epochs[unit][c]);
        for (int unit = 0; unit < 2; unit++) begin
          settings[unit].exchange_enable = 3'b111;
          write_reg(unit, REG_EXCHANGE_ENABLE, 32'd7);
          model[unit].exchange_enable = 3'b111;
        end
      end
      resume_pair();
    end
    pause_pair();
    ladder_fixed = 1'b1;
  endtask

  // ==========================================================================
  // Test: initiator reset with its request pending
  // ==========================================================================

  // At strap 1, instance 0 waits at boundary 1 with its request up, and is
  // reset around the cycle in which instance 1 reaches its own boundary 1.
  // No port shows that arrival, so the reference run finds it by polling
  // instance 1's flip count, to within one read, and the trials spread
  // their resets around it. Instance 1 must apply only a rung that the row
  // held there, and match the model with the exchange applied or skipped.
  task automatic poll_arrival(int target, output realtime when);
    logic [31:0] low;
    when = 0.0;
    for (int poll = 0; poll < 20000; poll++) begin
      read_reg(1, chain_register(0, CHAIN_FLIPS_LO), low);
      if (low >= 32'(target)) begin
        when = $realtime;
        return;
      end
    end
  endtask

  task automatic reset_row();
    logic [31:0] data;
    ahb_result_t result;
    rst_n[0] = 1'b0;
    rst_n[1] = 1'b0;
    #(CORE_RESET_NS);
    rst_n[0] = 1'b1;
    rst_n[1] = 1'b1;
    for (int unit = 0; unit < 2; unit++)
      for (int poll = 0; poll < 20; poll++) begin
        transfer(unit, word_request(REG_ID, 1'b0, '0), data, result);
        if (result == AHB_OKAY)
          break;
      end
  endtask

  // Starts the row with instance 0 ahead, and returns the end of instance
  // 1's START write
  task automatic start_ahead(output realtime started);
    int id;
    reset_row();
    east_partner = new(mix64(64'(seed) + 64'd131), 1'b1);
    east_partner.west_live  = 1'b0;
    east_partner.step_limit = int'(settings[1].schedule_steps);
    ends.partner = east_partner;
    ends.restart();
    configure(0);
    configure(1);
    control(0, 1'b1, 1'b1);
    repeat (3000) @(posedge clk);
    @(negedge hclk);
    id = ahb1.post(word_request(REG_CONTROL, 1'b1, (enable_mask() << 8) | CONTROL_START | CONTROL_RUN));
    ahb1.wait_done(id);
    started = ahb1.result_time[id];
    check_value("instance 1 START response", AHB_OKAY, ahb1.result_kind[id]);
  endtask

  // Rungs of the row at boundary 1, after the schedule and before the
  // exchange, the east end's answer included
  function automatic void rungs_at_boundary1(output logic [31:0] rungs [$], output bit accepted);
    logic [47:0] flips  [2][];
    logic [31:0] epochs [2][];
    tern_link_t  offer;
    tern_link_t  answer;
    string       message;

    model_restart(0);
    model_restart(1);
    for (int unit = 0; unit < 2; unit++) begin
      flips[unit]  = new[chains];
      epochs[unit] = new[chains];
      for (int c = 0; c < chains; c++) begin
        flips[unit][c]  = 48'd512;
        epochs[unit][c] = 32'd1;
      end
    end
    message = pair_run_to(flips, epochs);
    if (message != "")
      fail($sformatf("initreset: model cannot reach boundary 1: %s", message));
    model[0].prepare_boundary();
    model[1].prepare_boundary();
    rungs.delete();
    for (int unit = 0; unit < 2; unit++)
      for (int c = 0; c < chains; c++)
        rungs.push_back({model[unit].chain[c].beta, model[unit].chain[c].steps_done});
    if (model[1].east_offer().valid) begin
      answer = east_partner.east_values(model[1].east_offer());
      rungs.push_back({answer.beta, answer.step});
    end
    offer    = model[0].east_offer();
    answer   = model[1].west_answer();
    accepted = exchange_accept(offer.beta, answer.beta, offer.energy, answer.energy, offer.random_value);
  endfunction

  // East offers seen at the pins against the model's, index included
  task automatic check_east_offers(string tag);
    foreach (ends.east_log[epoch])
      if (east_partner.east_offers.exists(epoch)) begin
        check_value($sformatf("%s: east offer beta, epoch %0d", tag, epoch), east_partner.east_offers[epoch].beta,
                    ends.east_log[epoch].beta);
        check_value($sformatf("%s: east offer step index, epoch %0d", tag, epoch),
                    east_partner.east_offers[epoch].step, ends.east_log[epoch].step);
        check_value($sformatf("%s: east offer energy, epoch %0d", tag, epoch),
                    east_partner.east_offers[epoch].energy, ends.east_log[epoch].energy);
      end
  endtask

  task automatic test_initreset();
    int          offsets [] = '{-2000, -18, -10, -4, 2, 8, 80};
    real         phases  [] = '{0.2, 0.9, 0.3, 0.7, 0.1, 0.6, 0.55};
    realtime     started;
    realtime     arrival;
    realtime     fall;
    logic [31:0] rungs [$];
    logic [31:0] data;
    readback_t   values;
    string       message;
    string       tag;
    bit          accepted;
    bit          applied;
    bit          reached;
    int          applied_count;
    logic [15:0] lower_beta;
    logic [15:0] upper_beta;

    prepare_ladder();
    set_strap(1'b1);
    for (int unit = 0; unit < 2; unit++) begin
      settings[unit].schedule_steps  = 16'd4;
      settings[unit].beta_step       = 16'h0400;
      settings[unit].schedule_period = 32'd60_000_000;
    end
    settings[0].exchange_enable = 3'b101;
    settings[1].exchange_enable = 3'b111;
    ladder_fixed  = 1'b0;
    east_end_live = 1'b1;
    ends.east_enable = 1'b1;

    // Seeds whose link exchange at boundary 1 is accepted, so that applied
    // and skipped differ. The two problems give energies far apart, so the
    // colder side of the link is tried on either instance.
    east_partner = new(mix64(64'(seed) + 64'd131), 1'b1);
    east_partner.west_live = 1'b0;
    lower_beta = settings[0].start_beta[chains - 1];
    upper_beta = settings[1].start_beta[0];
    for (int attempt = 0; attempt < 16; attempt++) begin
      for (int unit = 0; unit < 2; unit++)
        for (int c = 0; c < 3; c++)
          settings[unit].seed[c] = mix64(64'(seed) * 64'd71 + 64'(attempt / 2 * 8 + unit * 4 + c));
      settings[0].start_beta[chains - 1] = attempt % 2 ? upper_beta : lower_beta;
      settings[1].start_beta[0]          = attempt % 2 ? lower_beta : upper_beta;
      rungs_at_boundary1(rungs, accepted);
      if (accepted)
        break;
    end
    check_true("initreset: no seeds found with the exchange at boundary 1 accepted", accepted);

    // Reference: instance 1's arrival at boundary 1 after its START
    start_ahead(started);
    poll_arrival(512, arrival);
    reach_epochs(1, 2, 60.0, reached);
    check_true("initreset reference: instance 1 did not pass boundary 1", reached && arrival > 0.0);
    if (!reached || arrival == 0.0)
      return;
    arrival = arrival - started;
    note($sformatf("initreset: instance 1 reaches boundary 1 %.1f ns after its START", arrival));
    rungs_at_boundary1(rungs, accepted);

    applied_count = 0;
    foreach (offsets[trial]) begin
      tag = $sformatf("initreset, rst0_n falls %0d clk %.2f ns from instance 1's arrival", offsets[trial],
                      phases[trial]);
      start_ahead(started);
      fall = started + arrival + offsets[trial] * period_ns + phases[trial];
      if (fall > $realtime)
        #(fall - $realtime);
      rst_n[0] = 1'b0;
      #(CORE_RESET_NS);
      rst_n[0] = 1'b1;

      // Right after boundary 1 every rung of instance 1 is one the row held
      reach_epochs(1, 2, 60.0, reached);
      check_true({tag, ": instance 1 did not pass boundary 1"}, reached);
      pause_unit(1);
      for (int c = 0; c < chains; c++) begin
        read_reg(1, chain_register(c, CHAIN_BETA), data);
        check_true($sformatf("%s: instance 1 chain %0d BETA %h is no beta of the row at boundary 1", tag, c, data),
                   rungs.find_first with (item[31:16] == data[15:0]).size() > 0);
      end
      read_unit(1, values);
      message = alone_after_boundary(1, values, applied);
      if (message != "")
        fail($sformatf("%s: %s", tag, message));
      if (accepted && offsets[trial] < -100)
        check_true({tag, ": initiator reset long before the arrival, but the exchange was applied"}, !applied);
      if (accepted && offsets[trial] > 50)
        check_true({tag, ": initiator reset after the handshake, but the exchange was not applied"}, applied);
      applied_count += applied && accepted;
      note($sformatf("%s: exchange %s", tag, applied && accepted ? "applied" : "skipped"));

      // Two epochs on, the schedule has used the index of each rung
      if (trial % 3 != 0)
        continue;
      control(1, 1'b1, 1'b0);
      reach_epochs(1, 4, 60.0, reached);
      check_true({tag, ": instance 1 did not reach epoch 4"}, reached);
      pause_unit(1);
      read_unit(1, values);
      message = alone_after_boundary(1, values, applied);
      if (message != "")
        fail($sformatf("%s, epoch 4: %s", tag, message));
      check_east_offers(tag);
    end
    note($sformatf("initreset: exchange applied in %0d of %0d trials", applied_count, offsets.size()));
    ends.east_enable = 1'b0;
    east_end_live    = 1'b0;
    ladder_fixed     = 1'b1;
  endtask

  // ==========================================================================
  // Test: START on a responder waiting for its partner
  // ==========================================================================

  // Instance 1 waits at boundary 1 for its paused initiator. It is stopped,
  // started again with RUN = 0 and set running, so that its new chains reach
  // their boundary 0 while the old handshake is still open. Once instance 0
  // resumes and the old handshake ends, no chain of instance 1 may carry a
  // rung of the old run.
  task automatic test_restart();
    logic [31:0] data;
    readback_t   values;
    string       message;
    bit          applied;
    bit          reached;

    prepare_ladder();
    set_strap(1'b1);
    configure(0);
    configure(1);
    control(1, 1'b1, 1'b1);
    control(0, 1'b1, 1'b1);
    wait_flips(0, 0, 300);
    wait_flips(0, chains - 1, 300);
    control(0, 1'b0, 1'b0);
    for (int c = 0; c < chains; c++)
      wait_flips(1, c, 512);
    repeat (2000) @(posedge clk);
    read_reg(1, chain_register(0, CHAIN_EPOCHS), data);
    check_value("instance 1 EPOCHS while waiting for its paused initiator", 32'd1, data);

    // Stop and START with RUN = 0, then run
    control(1, 1'b0, 1'b0);
    control(1, 1'b0, 1'b1);
    control(1, 1'b1, 1'b0);
    for (int c = 0; c < chains; c++)
      wait_flips(1, c, 256);
    repeat (2000) @(posedge clk);

    // The old handshake ends when instance 0 makes its offer
    control(0, 1'b1, 1'b0);
    reach_epochs(1, 1, 40.0, reached);
    check_true("restarted instance 1 did not pass its boundary 0", reached);
    reach_epochs(0, 2, 40.0, reached);
    check_true("instance 0 did not pass its boundary 1", reached);
    pause_pair();

    // Instance 1 as a fresh run, instance 0 with the old exchange or without
    compare_alone(1, "restarted instance 1");
    for (int c = 0; c < chains; c++) begin
      read_reg(1, chain_register(c, CHAIN_BETA), data);
      check_true($sformatf("restarted instance 1 chain %0d holds BETA %h, not a start beta of its own", c, data),
                 data[15:0] == settings[1].start_beta[0] || data[15:0] == settings[1].start_beta[chains - 1]);
    end
    read_unit(0, values);
    message = alone_after_boundary(0, values, applied);
    if (message != "")
      fail($sformatf("instance 0 after the old handshake: %s", message));
    note($sformatf("restart: instance 0 %s the exchange of the old handshake", applied ? "applied" : "skipped"));
  endtask

  // ==========================================================================
  // Test: partners waited for across a pause
  // ==========================================================================

  // Instance 0 reaches boundary 1 well ahead of instance 1, and its west
  // initiator, played by the testbench, is live but holds its request back.
  // The row is paused from west to east while instance 0 waits, and the
  // west request is released during the pause. Instance 0 must keep
  // xw_out_live up while it waits, and finish the boundary work that it has
  // started before it pauses.

  task automatic test_waits();
    logic [31:0] data;
    logic [47:0] wide;
    logic [31:0] betas  [2][3];
    logic [31:0] epochs [2][3];
    logic [47:0] flips  [2][];
    logic [31:0] counts [2][];
    string       message;
    int          cycles;
    bit          reached;

    // At strap 0 instance 0 answers its west neighbour at boundary 1
    prepare_ladder();
    set_strap(1'b0);
    settings[0].exchange_enable = 3'b111;

    ladder_fixed     = 1'b0;
    west_end_live    = 1'b1;
    west_partner     = new(mix64(64'(seed) + 64'd151), 1'b0);
    ends.partner     = west_partner;
    ends.restart();
    ends.west_manual = 1'b1;
    ends.west_go     = 1'b0;
    ends.west_enable = 1'b1;

    configure(0);
    configure(1);
    control(0, 1'b1, 1'b1);
    repeat (3000) @(posedge clk);
    control(1, 1'b1, 1'b1);

    // Instance 0 waiting at boundary 1, then paused west to east
    for (int c = 0; c < chains; c++)
      wait_flips(0, c, 512);
    repeat (100) @(posedge clk);
    control(0, 1'b0, 1'b0);
    control(1, 1'b0, 1'b0);
    repeat (300) @(posedge clk);
    check_value("waits: xw_out_live of instance 0 waiting at boundary 1 after RUN = 0", 1'b1, xw_out_live);
    for (int c = 0; c < chains; c++) begin
      read_wide(1, chain_register(c, CHAIN_FLIPS_LO), wide);
      check_true($sformatf("waits: instance 1 chain %0d at flip %0d, expected short of boundary 1", c, wide),
                 wide < 48'd512);
    end

    // The west request of boundary 1, predicted by the model of the row
    model_restart(0);
    model_restart(1);
    for (int unit = 0; unit < 2; unit++) begin
      flips[unit]  = new[chains];
      counts[unit] = new[chains];
      for (int c = 0; c < chains; c++) begin
        flips[unit][c]  = 48'd512;
        counts[unit][c] = 32'd2;
      end
    end
    message = pair_run_to(flips, counts);
    if (message != "")
      fail($sformatf("waits: model cannot pass boundary 1: %s", message));

    ends.west_manual_epoch = 1;
    ends.west_go           = 1'b1;
    cycles = 0;
    while (ends.west_busy() && cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    check_true("waits: west handshake of boundary 1 not completed during the pause",
               !ends.west_busy() && ends.west_acked);
    ends.west_go = 1'b0;

    // Boundary 1 completed, then paused
    repeat (300) @(posedge clk);
    read_reg(0, chain_register(0, CHAIN_EPOCHS), data);
    check_value("waits: instance 0 EPOCHS after the handshake during the pause", 32'd2, data);
    read_reg(0, REG_STATUS, data);
    check_value("waits: instance 0 state after the handshake during the pause", STATE_PAUSED, chain_state(data, 0));

    // Resumed east to west, both instances past boundary 1
    resume_pair();
    reach_epochs(1, 2, 40.0, reached);
    check_true("waits: instance 1 did not pass boundary 1 after the resume", reached);
    reach_epochs(0, 2, 40.0, reached);
    check_true("waits: instance 0 did not pass boundary 1 after the resume", reached);
    pause_pair();
    compare_pair("waits, after boundary 1", 1'b0, betas, epochs);

    ends.west_enable = 1'b0;
    ends.west_manual = 1'b0;
    west_end_live    = 1'b0;
    ladder_fixed     = 1'b1;
  endtask

  // ==========================================================================
  // Test: fabric reset of one instance and row-end handshakes
  // ==========================================================================

  // hresetn of one instance alone, delay hclk edges after a read is posted
  // on its bus, while both instances run and the other bus polls. The read
  // in flight is lost or answered, a read taken in the first hclk cycle
  // after the release must be served, and the row runs on undisturbed.
  task automatic fabric_trial(int unit, int delay, logic [31:0] id_value);
    int          lost_id;
    int          first_id;
    logic [31:0] data;
    string       tag;
    bit          polling;

    tag = $sformatf("fabric reset of instance %0d, %0d hclk into a read", unit, delay);
    polling = 1'b1;
    fork
      while (polling)
        read_reg(1 - unit, chain_register(0, CHAIN_FLIPS_LO), data);
      begin
        @(negedge hclk);
        if (unit == 0)
          lost_id = ahb0.post(word_request(chain_register(0, CHAIN_ENERGY), 1'b0, '0));
        else
          lost_id = ahb1.post(word_request(chain_register(0, CHAIN_ENERGY), 1'b0, '0));
        repeat (delay) @(posedge hclk);
        if (unit == 0) begin
          first_id = ahb0.post(word_request(REG_ID, 1'b0, '0));
          ahb0.reset_fabric(FABRIC_RESET_CYCLES, 1'b1);
          ahb0.wait_done(first_id);
          check_value({tag, ": read taken in the first hclk cycle after the release"}, AHB_OKAY,
                      ahb0.result_kind[first_id]);
          check_value({tag, ": ID read after the release"}, id_value, ahb0.result_data[first_id]);
          check_true($sformatf("%s: read in flight answered %s", tag, result_name(ahb0.result_kind[lost_id])),
                     ahb0.result_kind[lost_id] inside {AHB_ABORTED, AHB_OKAY});
        end
        else begin
          first_id = ahb1.post(word_request(REG_ID, 1'b0, '0));
          ahb1.reset_fabric(FABRIC_RESET_CYCLES, 1'b1);
          ahb1.wait_done(first_id);
          check_value({tag, ": read taken in the first hclk cycle after the release"}, AHB_OKAY,
                      ahb1.result_kind[first_id]);
          check_value({tag, ": ID read after the release"}, id_value, ahb1.result_data[first_id]);
          check_true($sformatf("%s: read in flight answered %s", tag, result_name(ahb1.result_kind[lost_id])),
                     ahb1.result_kind[lost_id] inside {AHB_ABORTED, AHB_OKAY});
        end
        polling = 1'b0;
      end
    join
  endtask

  // One pin against its required level at every clk edge
  task automatic hold_check(string what, ref logic pin, input logic level, input int cycles);
    int wrong;
    wrong = 0;
    repeat (cycles) begin
      @(posedge clk);
      if (pin !== level)
        wrong++;
    end
    check_value($sformatf("%s: cycles with the pin not at %b", what, level), 0, wrong);
  endtask

  task automatic wait_pin(string what, ref logic pin, input logic level, input int limit);
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (pin === level)
        return;
      @(posedge clk);
    end
    fail($sformatf("%s: not %b within %0d clk cycles", what, level, limit));
  endtask

  // Seeds and start betas for which the link exchange between the
  // instances at boundary 2, the first of the row at strap 0, is accepted
  // only through the draw that instance 0 registered there. The following
  // draw of its generator would reject it, so a rand taken late shows in
  // the betas. Start betas a few units apart keep d small enough for the
  // draw to matter.
  function automatic bit plan_drawn_boundary2();
    logic [47:0] flips  [2][];
    logic [31:0] epochs [2][];
    logic [15:0] base_beta;
    logic [15:0] spread [] = '{16'd1, 16'd3, 16'd8, 16'd24};
    logic [11:0] later_draw;
    tern_link_t  offer;
    tern_link_t  answer;
    string       message;

    base_beta = settings[0].start_beta[0];
    for (int attempt = 0; attempt < 64; attempt++) begin
      for (int unit = 0; unit < 2; unit++)
        for (int c = 0; c < 3; c++)
          settings[unit].seed[c] = mix64(64'(seed) * 64'd89 + 64'(attempt / 8 * 8 + unit * 4 + c));
      settings[0].start_beta[0] = base_beta + (attempt % 2 ? spread[attempt / 2 % 4] : 16'd0);
      settings[1].start_beta[0] = base_beta + (attempt % 2 ? 16'd0 : spread[attempt / 2 % 4]);
      model_restart(0);
      model_restart(1);
      for (int unit = 0; unit < 2; unit++) begin
        flips[unit]  = new[chains];
        epochs[unit] = new[chains];
        for (int c = 0; c < chains; c++) begin
          flips[unit][c]  = 48'd768;
          epochs[unit][c] = 32'd2;
        end
      end
      message = pair_run_to(flips, epochs);
      if (message != "")
        continue;
      model[0].prepare_boundary();
      model[1].prepare_boundary();
      offer      = model[0].east_offer();
      answer     = model[1].west_answer();
      later_draw = xorshift_next(model[0].chain[chains - 1].rng) >> 52;
      if (offer.valid && answer.valid
          && exchange_accept(offer.beta, answer.beta, offer.energy, answer.energy, offer.random_value)
          && !exchange_accept(offer.beta, answer.beta, offer.energy, answer.energy, later_draw)) begin
        note($sformatf("ends: attempt %0d, betas %h and %h, exchange at boundary 2 accepted at rand %0d",
                       attempt, settings[0].start_beta[0], settings[1].start_beta[0], offer.random_value));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction


  task automatic test_ends(logic [31:0] id_value);
    logic [31:0] betas  [2][3];
    logic [31:0] epochs [2][3];
    logic [31:0] data;
    logic [47:0] own_flips  [];
    logic [31:0] own_epochs [];
    tern_link_t  offer;
    tern_link_t  answer;
    tern_link_t  request;
    string       message;
    logic [47:0] wide;
    bit          stale_answered;
    bit          waited;
    bit          reached;
    bit          accepted;
    tern_decision_partner decision;

    // Fabric resets while the row runs
    prepare_ladder();
    set_strap(1'b0);
    configure(0);
    configure(1);
    control(0, 1'b1, 1'b1);
    control(1, 1'b1, 1'b1);
    wait_flips(0, 0, 300);
    fabric_trial(1, 0, id_value);
    fabric_trial(1, 3, id_value);
    fabric_trial(0, 5, id_value);
    wait_flips(0, 0, 700);
    fabric_trial(1, 7, id_value);
    fabric_trial(0, 1, id_value);
    wait_epochs(0, 0, 4);
    pause_pair();
    compare_pair("ends, after fabric resets", 1'b1, betas, epochs);

    // Responder paused under a held request
    // Instance 0 offers at boundary 2 well ahead of instance 1, and the row
    // is paused before instance 1 gets there. Instance 1 must keep
    // xw_out_live up for the request that rose while it was live, so the
    // exchange is made after the resume. The exchange is one that only its
    // draw accepts, so a skip or a wrong draw shows in the betas.
    if (!plan_drawn_boundary2()) begin
      fail("ends: no seeds found with the exchange at boundary 2 accepted by its draw alone");
      return;
    end
    configure(0);
    configure(1);
    control(0, 1'b1, 1'b1);
    repeat (2000) @(posedge clk);
    control(1, 1'b1, 1'b1);
    wait_flips(0, 0, 768);
    repeat (50) @(posedge clk);
    control(0, 1'b0, 1'b0);
    control(1, 1'b0, 1'b0);
    read_wide(1, chain_register(0, CHAIN_FLIPS_LO), wide);
    check_true($sformatf("ends: instance 1 at flip %0d when paused, expected short of boundary 2", wide),
               wide < 48'd740);
    repeat (1000) @(posedge clk);
    read_reg(0, chain_register(0, CHAIN_EPOCHS), data);
    check_value("ends: instance 0 EPOCHS while it waits at boundary 2 for its paused responder", 32'd2, data);
    resume_pair();
    reach_epochs(1, 3, 40.0, reached);
    check_true("ends: instance 1 did not pass boundary 2 after the resume", reached);
    pause_pair();
    compare_pair("ends, responder paused under a held request", 1'b1, betas, epochs);
    check_true("ends: the planned exchange at boundary 2 was not applied",
               betas[0][0] != 32'(settings[0].start_beta[0]));

    // East end holds its acknowledge
    // Instance 1 offers east at boundary 1 with its west link off. The
    // acknowledge is held while the instance is paused and its east link
    // disabled, and xe_out_live must stay 1 until the acknowledge falls.
    ladder_fixed                = 1'b0;
    east_end_live               = 1'b1;
    east_partner                = new(mix64(64'(seed) + 64'd161), 1'b1);
    settings[1].exchange_enable = 3'b100;
    configure(1);
    own_flips  = new[chains];
    own_epochs = new[chains];
    for (int c = 0; c < chains; c++) begin
      own_flips[c]  = 48'd512;
      own_epochs[c] = 32'd2;
    end
    message = model[1].run_to(own_flips, own_epochs);
    if (message != "" || !east_partner.east_offers.exists(1))
      fail($sformatf("ends: model of instance 1 makes no east offer at boundary 1 %s", message));
    manual_east      = '0;
    manual_east.live = 1'b1;
    east_manual_end  = 1'b1;
    control(1, 1'b1, 1'b1);
    wait_pin("ends: xe_out_req at boundary 1", xe_out_req, 1'b1, 20000);
    offer.energy       = xe_out_energy;
    offer.beta         = xe_out_beta;
    offer.random_value = xe_out_rand;
    offer.step         = xe_out_step;
    check_value("ends: east offer energy", east_partner.east_offers[1].energy, offer.energy);
    check_value("ends: east offer beta", east_partner.east_offers[1].beta, offer.beta);
    check_value("ends: east offer rand", east_partner.east_offers[1].random_value, offer.random_value);
    check_value("ends: east offer step index", east_partner.east_offers[1].step, offer.step);
    answer = east_partner.east_values(offer);
    @(posedge clk);
    manual_east <= '{1'b1, 1'b1, answer.energy, answer.beta, 12'd0, answer.step};
    fork
      hold_check("ends: xe_out_live with xe_in_ack held", xe_out_live, 1'b1, 600);
      begin
        wait_pin("ends: xe_out_req after the acknowledge", xe_out_req, 1'b0, 20);
        control(1, 1'b0, 1'b0);
        write_reg(1, REG_EXCHANGE_ENABLE, 32'd0);
        read_reg(1, REG_EXCHANGE_ENABLE, data);
        check_value("ends: EXCHANGE_ENABLE written with the acknowledge held", 32'd0, data);
      end
    join
    check_value("ends: xe_out_req with the acknowledge held", 1'b0, xe_out_req);
    @(posedge clk);
    manual_east <= '{1'b1, 1'b0, 24'd0, 16'd0, 12'd0, 16'd0};
    repeat (4) @(posedge clk);
    hold_check("ends: xe_out_live after the acknowledge fell, east link disabled", xe_out_live, 1'b0, 100);
    read_reg(1, chain_register(0, CHAIN_BETA), data);
    check_true($sformatf("ends: instance 1 BETA %h after the held exchange, expected %h or %h", data,
                         offer.beta, answer.beta), data[15:0] == offer.beta || data[15:0] == answer.beta);
    east_manual_end = 1'b0;
    manual_east     = '0;
    east_end_live   = 1'b0;

    // West request raised before live
    // Instance 0 is started with its west link on and a request already
    // high. It must not answer that request at boundary 1, only the one
    // raised after it has fallen.
    west_end_live               = 1'b1;
    west_partner                = new(mix64(64'(seed) + 64'd171), 1'b0);
    settings[0].exchange_enable = 3'b010;
    configure(0);
    message = model[0].run_to(own_flips, own_epochs);
    if (message != "" || !west_partner.west_log.exists(1))
      fail($sformatf("ends: model of instance 0 makes no west request at boundary 1 %s", message));
    request = west_partner.west_log[1];
    manual_west     = '{1'b1, 1'b1, request.energy, request.beta, request.random_value, request.step};
    west_manual_end = 1'b1;
    repeat (20) @(posedge clk);
    control(0, 1'b1, 1'b1);
    stale_answered = 1'b0;
    waited         = 1'b0;
    fork
      begin
        wait_flips(0, 0, 512);
        repeat (400) @(posedge clk);
        waited = 1'b1;
      end
      while (!waited) begin
        @(posedge clk);
        if (xw_out_ack === 1'b1)
          stale_answered = 1'b1;
      end
    join
    check_true("ends: a request high before xw_out_live rose was answered", !stale_answered);
    check_value("ends: xw_out_live of instance 0 waiting at boundary 1", 1'b1, xw_out_live);
    read_reg(0, chain_register(0, CHAIN_EPOCHS), data);
    check_value("ends: instance 0 EPOCHS while it waits at boundary 1", 32'd1, data);

    @(posedge clk);
    manual_west.handshake <= 1'b0;
    repeat (4) @(posedge clk);
    manual_west.handshake <= 1'b1;
    wait_pin("ends: xw_out_ack for the request raised again", xw_out_ack, 1'b1, 200);
    check_value("ends: west answer energy", west_partner.west_answers[1].energy, xw_out_energy);
    check_value("ends: west answer beta", west_partner.west_answers[1].beta, xw_out_beta);
    check_value("ends: west answer step index", west_partner.west_answers[1].step, xw_out_step);
    @(posedge clk);
    manual_west <= '0;
    wait_pin("ends: xw_out_ack after the request fell", xw_out_ack, 1'b0, 20);
    reach_epochs(0, 2, 40.0, reached);
    check_true("ends: instance 0 did not pass boundary 1", reached);
    pause_unit(0);
    compare_alone(0, "ends, west request raised again");
    west_manual_end = 1'b0;

    // Decisions near the draw at both row ends
    // Instance 0 answers the west request at boundary 1 and instance 1
    // offers east there, with the link between them off. Instance 0 starts
    // at a beta with low bits set, so that its flip weights use the low
    // columns of every weight product.
    decision                    = new(mix64(64'(seed) + 64'd181));
    west_partner                = decision;
    east_partner                = decision;
    west_end_live               = 1'b1;
    east_end_live               = 1'b1;
    ladder_fixed                = 1'b0;
    settings[0].exchange_enable = 3'b010;
    settings[1].exchange_enable = 3'b100;
    settings[0].start_beta[0]   = 16'h04CD;
    configure(0);
    configure(1);
    for (int unit = 0; unit < 2; unit++) begin
      message = model[unit].run_to(own_flips, own_epochs);
      if (message != "")
        fail($sformatf("ends: model of instance %0d cannot pass boundary 1: %s", unit, message));
    end
    if (!decision.west_log.exists(1) || !decision.east_offers.exists(1))
      fail("ends: models make no west request and east offer at boundary 1");

    ends.partner           = decision;
    ends.restart();
    ends.west_enable       = 1'b1;
    ends.west_manual       = 1'b1;
    ends.west_manual_epoch = 1;
    ends.west_go           = 1'b1;
    manual_east            = '0;
    manual_east.live       = 1'b1;
    east_manual_end        = 1'b1;
    control(0, 1'b1, 1'b1);
    control(1, 1'b1, 1'b1);

    wait_pin("ends: instance 1 xe_out_req at boundary 1", xe_out_req, 1'b1, 20000);
    offer.valid        = 1'b1;
    offer.energy       = xe_out_energy;
    offer.beta         = xe_out_beta;
    offer.random_value = xe_out_rand;
    offer.step         = xe_out_step;
    check_value("ends: east offer energy near the draw", decision.east_offers[1].energy, offer.energy);
    check_value("ends: east offer beta near the draw", decision.east_offers[1].beta, offer.beta);
    check_value("ends: east offer rand near the draw", decision.east_offers[1].random_value, offer.random_value);
    answer   = decision.decision_answer(offer);
    accepted = exchange_accept(offer.beta, answer.beta, offer.energy, answer.energy, offer.random_value);
    check_true($sformatf("ends: no table entries lie on either side of rand %0d", offer.random_value),
               decision.bracketed);
    note($sformatf("ends: east answer at energy %0d above the offer for rand %0d, %s", answer.energy - offer.energy,
                   offer.random_value, accepted ? "accepted" : "rejected"));
    @(posedge clk);
    manual_east <= '{1'b1, 1'b1, answer.energy, answer.beta, 12'd0, answer.step};
    wait_pin("ends: xe_out_req after the acknowledge near the draw", xe_out_req, 1'b0, 20);
    @(posedge clk);
    manual_east <= '{1'b1, 1'b0, 24'd0, 16'd0, 12'd0, 16'd0};

    reach_epochs(1, 2, 40.0, reached);
    check_true("ends: instance 1 did not pass boundary 1 near the draw", reached);
    reach_epochs(0, 2, 40.0, reached);
    check_true("ends: instance 0 did not pass boundary 1 near the draw", reached);
    check_true("ends: west handshake near the draw not completed", !ends.west_busy() && ends.west_acked);
    pause_unit(0);
    pause_unit(1);
    read_reg(1, chain_register(0, CHAIN_BETA), data);
    check_value("ends: instance 1 BETA after the east decision near the draw", accepted ? answer.beta : offer.beta,
                data);
    compare_alone(0, "ends, west request near the draw");
    compare_alone(1, "ends, east answer near the draw");

    ends.west_enable = 1'b0;
    ends.west_manual = 1'b0;
    east_manual_end  = 1'b0;
    manual_east      = '0;
    east_end_live    = 1'b0;
    west_end_live    = 1'b0;
    ladder_fixed     = 1'b1;
  endtask

  // ==========================================================================
  // Test: configuration writes
  // ==========================================================================

  // Reset values, the stored value of EPOCH_LENGTH, and the writes refused
  // while RUN is 1, on each instance
  task automatic test_regs();
    logic [31:0] lengths [] = '{32'h0000_0300, 32'h0001_0123, 32'h0000_00FF, 32'hFFFF_0000, 32'h0000_FFFF};
    logic [31:0] stored  [] = '{32'h0000_0300, 32'h0000_0123, 32'h0000_0100, 32'h0000_0100, 32'h0000_FFFF};
    logic [11:0] targets [$];
    logic [31:0] kept    [$];
    logic [31:0] data;
    logic [31:0] unused;
    ahb_result_t result;

    for (int unit = 0; unit < 2; unit++) begin
      // Reset values
      read_reg(unit, REG_CONTROL, data);
      check_value($sformatf("instance %0d CONTROL after reset", unit), enable_mask() << 8, data);
      read_reg(unit, REG_PROBLEM_SIZE, data);
      check_value($sformatf("instance %0d PROBLEM_SIZE after reset", unit), 32'd1024, data);
      read_reg(unit, REG_EPOCH_LENGTH, data);
      check_value($sformatf("instance %0d EPOCH_LENGTH after reset", unit), 32'd256, data);
      read_reg(unit, REG_EXCHANGE_ENABLE, data);
      check_value($sformatf("instance %0d EXCHANGE_ENABLE after reset", unit), 32'd0, data);
      for (int c = 0; c < chains; c++) begin
        read_reg(unit, chain_register(c, CHAIN_START_BETA), data);
        check_value($sformatf("instance %0d chain %0d START_BETA after reset", unit, c), 32'h1000, data);
      end

      // EPOCH_LENGTH keeps bits [15:0] and at least 256
      foreach (lengths[index]) begin
        write_reg(unit, REG_EPOCH_LENGTH, lengths[index]);
        read_reg(unit, REG_EPOCH_LENGTH, data);
        check_value($sformatf("instance %0d EPOCH_LENGTH after writing %h", unit, lengths[index]), stored[index],
                    data);
      end

      // With RUN = 1 every configuration write and START are refused
      targets = '{REG_PROBLEM_SIZE, REG_LOAD_COUNT, REG_EPOCH_LENGTH, REG_EXCHANGE_ENABLE, REG_SCHEDULE_STEPS,
                  REG_BETA_STEP, REG_SCHEDULE_PERIOD};
      for (int c = 0; c < chains; c++) begin
        targets.push_back(chain_register(c, CHAIN_SEED_LO));
        targets.push_back(chain_register(c, CHAIN_SEED_HI));
        targets.push_back(chain_register(c, CHAIN_START_BETA));
      end
      kept.delete();
      foreach (targets[index]) begin
        read_reg(unit, targets[index], data);
        kept.push_back(data);
      end

      control(unit, 1'b1, 1'b0);
      foreach (targets[index]) begin
        transfer(unit, word_request(targets[index], 1'b1, 32'h0000_0155), unused, result);
        check_value($sformatf("instance %0d write to %h with RUN = 1: response", unit, targets[index]), AHB_ERROR,
                    result);
      end
      transfer(unit, word_request(REG_CONTROL, 1'b1, (enable_mask() << 8) | CONTROL_START | CONTROL_RUN), unused,
               result);
      check_value($sformatf("instance %0d START with RUN = 1: response", unit), AHB_ERROR, result);

      foreach (targets[index]) begin
        read_reg(unit, targets[index], data);
        check_value($sformatf("instance %0d %h after a refused write", unit, targets[index]), kept[index], data);
      end
      read_reg(unit, REG_CONTROL, data);
      check_value($sformatf("instance %0d CONTROL after the refused writes", unit),
                  (enable_mask() << 8) | CONTROL_RUN, data);
      read_reg(unit, REG_STATUS, data);
      check_value($sformatf("instance %0d STATUS after a refused START", unit), 32'd0, data);

      control(unit, 1'b0, 1'b0);
      read_reg(unit, REG_CONTROL, data);
      check_value($sformatf("instance %0d CONTROL after RUN = 0", unit), enable_mask() << 8, data);
    end

    // Stalled east end
    // The east neighbour holds load_out_ready low while beats reach the
    // unarmed pair. The first forwarded beat must still be offered on
    // load_out_valid, because a neighbour may wait for valid before it
    // raises ready. The beats leave in order once ready returns.
    load.stall_percent = 100;
    repeat (4) @(posedge clk);
    for (int beat = 0; beat < 8; beat++)
      load.send({$urandom(), $urandom(), $urandom(), $urandom()});
    repeat (100) @(posedge clk);
    check_value("load_out_ready of the stalled east end", 1'b0, load_out_ready);
    check_value("load_out_valid with forwarded beats held by the stalled east end", 1'b1, load_out_valid);
    note($sformatf("regs: %0d beats taken by the pair with its east end stalled", load.accepted));
    load.stall_percent = 0;
    load.wait_drained(1000);
    check_value("beats delivered after the stall", 8, load.delivered);
  endtask

  // ==========================================================================
  // Test: row started again while a link role is open
  // ==========================================================================

  // Both instances with their two links on and the row ends dead, and a
  // new seed and start beta set for each instance and chain
  task automatic restart_settings(int variant);
    for (int unit = 0; unit < 2; unit++) begin
      settings[unit].exchange_enable = 3'b110;
      for (int c = 0; c < 3; c++) begin
        settings[unit].seed[c]       = mix64(64'(seed) * 64'd37 + 64'(variant * 8 + unit * 4 + c));
        settings[unit].start_beta[c] = 16'h0B00 + 16'(variant * 2 * chains + unit * chains + c) * 16'h02C0;
      end
    end
    configure(0);
    configure(1);
  endtask

  task automatic start_together();
    int ids [2];
    ids[0] = ahb0.post(word_request(REG_CONTROL, 1'b1, (enable_mask() << 8) | CONTROL_START | CONTROL_RUN));
    ids[1] = ahb1.post(word_request(REG_CONTROL, 1'b1, (enable_mask() << 8) | CONTROL_START | CONTROL_RUN));
    ahb0.wait_done(ids[0]);
    ahb1.wait_done(ids[1]);
    check_value("instance 0 START response", AHB_OKAY, ahb0.result_kind[ids[0]]);
    check_value("instance 1 START response", AHB_OKAY, ahb1.result_kind[ids[1]]);
  endtask

  // Every chain of a unit waiting at one boundary in state 1
  task automatic check_unit_held(string tag, int unit, int boundary);
    logic [47:0] flips;
    logic [31:0] count;
    logic [31:0] status;
    bit          reached;

    reach_epochs(unit, boundary, 60.0, reached);
    if (reached)
      for (int c = 0; c < chains; c++)
        wait_flips(unit, c, 256 * (boundary + 1));
    repeat (400) @(posedge clk);
    read_reg(unit, REG_STATUS, status);
    for (int c = 0; c < chains; c++) begin
      read_wide(unit, chain_register(c, CHAIN_FLIPS_LO), flips);
      read_reg(unit, chain_register(c, CHAIN_EPOCHS), count);
      check_true($sformatf("%s: instance %0d chain %0d at FLIPS %0d, EPOCHS %0d, state %0d, expected to wait at boundary %0d in state 1",
                           tag, unit, c, flips, count, chain_state(status, c), boundary),
                 flips == 48'(256 * (boundary + 1)) && count == 32'(boundary)
                 && chain_state(status, c) == STATE_SWEEPING);
    end
  endtask

  // The row run on from its new START and paused. Its epoch counts must lie
  // within one, every beta must be a start beta of the new run, and the
  // row must match the model of a fresh run.
  task automatic check_fresh_row(string tag, int unit, int target, bit with_spins);
    logic [31:0] betas  [2][3];
    logic [31:0] epochs [2][3];
    logic [31:0] data;
    int          start_values [$];
    bit          reached;

    reach_epochs(unit, target, 80.0, reached);
    check_true($sformatf("%s: instance %0d did not reach epoch %0d", tag, unit, target), reached);
    pause_pair();
    for (int side = 0; side < 2; side++)
      for (int c = 0; c < chains; c++) begin
        read_reg(side, chain_register(c, CHAIN_EPOCHS), epochs[side][c]);
        start_values.push_back(int'(settings[side].start_beta[c]));
      end
    for (int c = 0; c < chains; c++)
      check_true($sformatf("%s: chain %0d EPOCHS %0d in instance 0 and %0d in instance 1, expected within one", tag, c,
                           epochs[0][c], epochs[1][c]),
                 epochs[0][c] <= epochs[1][c] + 1 && epochs[1][c] <= epochs[0][c] + 1);
    for (int side = 0; side < 2; side++)
      for (int c = 0; c < chains; c++) begin
        read_reg(side, chain_register(c, CHAIN_BETA), data);
        check_true($sformatf("%s: instance %0d chain %0d BETA %h is no start beta of the new run", tag, side, c, data),
                   start_values.find_first with (item == int'(data)).size() > 0);
      end
    compare_pair(tag, with_spins, betas, epochs);
  endtask

  // At strap 0, instance 0 is paused in epoch 0, so that instance 1 waits
  // as the responder at its boundary 2 for an initiator that stays live.
  // Instance 1 is then stopped there, both are given new seeds and start
  // betas, and START and RUN go to both together. The START must end the
  // wait, and the row must run as a fresh one.
  task automatic test_restartresponder();
    prepare_ladder();
    set_strap(1'b0);
    restart_settings(0);
    start_together();
    repeat (3000) @(posedge clk);
    control(0, 1'b0, 1'b0);
    check_unit_held("restartresponder, previous run", 1, 2);
    control(1, 1'b0, 1'b0);
    repeat (300) @(posedge clk);
    check_unit_held("restartresponder, previous run with RUN = 0", 1, 2);

    restart_settings(1);
    start_together();
    check_fresh_row("restartresponder, new run", 0, 3, 1'b1);
  endtask

  // At strap 1, instance 0 is started 3000 cycles ahead, reaches its
  // boundary 1, raises its request and waits, and is stopped there.
  // Instance 1 is stopped 20 cycles later in mid-epoch, with the request
  // still raised. Both get new start betas, and START and RUN go to
  // instance 0 and 3000 cycles later to instance 1. No chain may take the
  // old request's values, and the row must run as a fresh one.
  task automatic test_restartinitiator();
    logic [31:0] status;

    prepare_ladder();
    set_strap(1'b1);
    restart_settings(2);
    control(0, 1'b1, 1'b1);
    repeat (3000) @(posedge clk);
    control(1, 1'b1, 1'b1);
    check_unit_held("restartinitiator, previous run", 0, 1);
    control(0, 1'b0, 1'b0);
    repeat (20) @(posedge clk);
    control(1, 1'b0, 1'b0);
    repeat (300) @(posedge clk);
    read_reg(0, REG_STATUS, status);
    check_value("restartinitiator, previous run: instance 0 state with RUN = 0 at boundary 1", STATE_SWEEPING,
                chain_state(status, 0));
    read_reg(1, REG_STATUS, status);
    check_value("restartinitiator, previous run: instance 1 state with RUN = 0 in mid-epoch", STATE_PAUSED,
                chain_state(status, 0));

    restart_settings(3);
    control(0, 1'b1, 1'b1);
    repeat (3000) @(posedge clk);
    control(1, 1'b1, 1'b1);
    check_fresh_row("restartinitiator, new run", 1, 3, 1'b0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    logic [31:0] id_value;
    ahb_result_t id_result;
    real         watchdog_us;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ladder";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    watchdog_us = 1500.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %.0f us", test_name, watchdog_us));
        report_and_finish();
      end
    join_none

    // Minimum resets of both instances together
    fork
      begin
        #(CORE_RESET_NS);
        rst_n[0] = 1'b1;
        rst_n[1] = 1'b1;
      end
      ahb0.wait_reset();
      ahb1.wait_reset();
    join
    repeat (8) @(posedge hclk);

    ahb0.read(REG_ID, id_value, id_result);
    check_value("ID response", AHB_OKAY, id_result);
    chains = int'(id_value[1:0]);
    if (chains < 1 || chains > 3) begin
      fail($sformatf("ID gives %0d chains", chains));
      report_and_finish();
    end
    note($sformatf("test %s, seed %0d, %0d chains per instance", test_name, seed, chains));

    for (int unit = 0; unit < 2; unit++) begin
      problem[unit] = new();
      model[unit]   = new(chains);
    end

    // Sign-off takes at most twelve runs, so the two restart tests of a row
    // also run inside restart
    case (test_name)
      "load":   test_load();
      "ladder": test_ladder();
      "skew":   test_skew();
      "linkreset": test_linkreset();
      "shift":  test_shift();
      "live":   test_live();
      "steps":  test_steps();
      "initreset": test_initreset();
      "restart": begin
        test_restart();
        test_restartresponder();
        test_restartinitiator();
      end
      "waits":  test_waits();
      "regs":   test_regs();
      "ends":   test_ends(id_value);
      "restartresponder": test_restartresponder();
      "restartinitiator": test_restartinitiator();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    report_and_finish();
  end

endmodule
