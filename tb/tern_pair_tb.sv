// ==========================================================================
// tern_pair_tb.sv    Self-checking testbench of two abutted instances
// ==========================================================================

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

  // The stream agent judges reset values only with both instances in reset
  assign stream_reset_n = rst_n[0] || rst_n[1];
  assign ends_reset_n   = rst_n[0] && rst_n[1];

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

  // Row ends: the west end's inputs are held at 0 (no initiator, never
  // live), and the east responder is never live unless a test enables it
  tern_link_agent ends (
    .clk           (clk),
    .rst_n         (ends_reset_n),
    .xw_in_req     (xw_in_req),
    .xw_in_energy  (xw_in_energy),
    .xw_in_beta    (xw_in_beta),
    .xw_in_rand    (xw_in_rand),
    .xw_in_step    (xw_in_step),
    .xw_in_live    (xw_in_live),
    .xw_out_live   (xw_out_live),
    .xw_out_ack    (xw_out_ack),
    .xw_out_energy (xw_out_energy),
    .xw_out_beta   (xw_out_beta),
    .xw_out_step   (xw_out_step),
    .xe_out_req    (xe_out_req),
    .xe_out_energy (xe_out_energy),
    .xe_out_beta   (xe_out_beta),
    .xe_out_rand   (xe_out_rand),
    .xe_out_step   (xe_out_step),
    .xe_out_live   (xe_out_live),
    .xe_in_live    (xe_in_live),
    .xe_in_ack     (xe_in_ack),
    .xe_in_energy  (xe_in_energy),
    .xe_in_beta    (xe_in_beta),
    .xe_in_step    (xe_in_step)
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
                      settings[unit].beta_step, settings[unit].schedule_period, settings[unit].schedule_steps);
    if (unit == 1 && east_end_live)
      model[1].link = east_partner;
  endfunction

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

  function automatic bit unit_behind(int unit, logic [31:0] epochs [2][]);
    for (int c = 0; c < chains; c++)
      if (!(model[unit].chain[c].at_boundary() && model[unit].chain[c].epoch_count < epochs[unit][c]))
        return 1'b0;
    return 1'b1;
  endfunction

  // The multiset of betas on the ladder, as a sorted list
  function automatic string ladder(tern_instance_model units [2]);
    int    values [$];
    string text;
    foreach (units[unit])
      for (int c = 0; c < chains; c++)
        values.push_back(int'(units[unit].chain[c].beta));
    values.sort();
    text = "";
    foreach (values[index])
      text = {text, $sformatf(" %h", values[index])};
    return text;
  endfunction

  // Odd boundary of both instances with the link between them: instance 0's
  // last chain offers to instance 1's chain 0. The responder skips when its
  // initiator is not live, and the row ends take part only when a test plays
  // them as live neighbours.
  function automatic void link_boundary(tern_instance_model units [2]);
    tern_link_t offer;
    tern_link_t answer;
    tern_link_t end_answer;
    tern_link_t end_request;
    string      before_text;

    before_text = ladder(units);
    units[0].prepare_boundary();
    units[1].prepare_boundary();
    offer  = units[0].east_offer();
    answer = units[1].west_answer();
    offer.valid = offer.valid && answer.valid;
    end_answer  = '0;
    end_request = '0;
    if (east_end_live && units[1].east_offer().valid)
      end_answer = east_partner.east_answer(units[1].epoch(), units[1].east_offer());
    if (west_end_live && units[0].west_answer().valid)
      end_request = west_partner.west_request(units[0].epoch(), units[0].west_answer());
    units[0].exchange(end_request, answer);
    units[1].exchange(offer, end_answer);
    units[0].finish_boundary();
    units[1].finish_boundary();
    if (ladder_fixed)
      check_true($sformatf("model ladder changed at a link boundary:%s to%s", before_text, ladder(units)),
                 before_text == ladder(units));
  endfunction

  function automatic void pair_boundary();
    link_boundary(model);
  endfunction

  // Odd boundary e of instance 0 pairs with odd boundary e - pair_shift of
  // instance 1, and instance 0 skips the odd boundaries below pair_shift.
  int pair_shift = 0;

  // Brings both models to the flips and epochs read back. Even boundaries
  // are each instance's own, and odd ones are taken together.
  function automatic string pair_run_to(logic [47:0] flips [2][], logic [31:0] epochs [2][]);
    bit          moved;
    string       before_text;
    logic [31:0] epoch_index [2];

    forever begin
      for (int unit = 0; unit < 2; unit++)
        for (int c = 0; c < chains; c++)
          while (model[unit].chain[c].flips < flips[unit][c] && !model[unit].chain[c].at_boundary())
            void'(model[unit].chain[c].step());

      moved = 1'b0;
      epoch_index[0] = model[0].epoch();
      epoch_index[1] = model[1].epoch();
      for (int unit = 0; unit < 2; unit++)
        if (unit_behind(unit, epochs) && !epoch_index[unit][0]) begin
          before_text = ladder(model);
          model[unit].boundary();
          if (ladder_fixed)
            check_true($sformatf("model ladder changed at an internal boundary:%s to%s", before_text, ladder(model)),
                       before_text == ladder(model));
          moved = 1'b1;
        end
      if (!moved && unit_behind(0, epochs) && epoch_index[0][0] && epoch_index[0] < 32'(pair_shift)) begin
        model[0].boundary();
        moved = 1'b1;
      end
      if (!moved && unit_behind(0, epochs) && unit_behind(1, epochs)
          && epoch_index[0][0] && epoch_index[0] == epoch_index[1] + 32'(pair_shift)) begin
        pair_boundary();
        moved = 1'b1;
      end
      if (!moved)
        break;
    end

    for (int unit = 0; unit < 2; unit++)
      for (int c = 0; c < chains; c++)
        if (model[unit].chain[c].flips != flips[unit][c] || model[unit].chain[c].epoch_count != epochs[unit][c])
          return $sformatf("instance %0d chain %0d at flips %0d epochs %0d, readback flips %0d epochs %0d",
                           unit, c, model[unit].chain[c].flips, model[unit].chain[c].epoch_count,
                           flips[unit][c], epochs[unit][c]);
    return "";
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

  task automatic test_ladder();
    int          targets [] = '{2, 3, 4};
    logic [31:0] betas_first  [][2][3];
    logic [31:0] epochs_first [][2][3];
    logic [31:0] betas_second  [][2][3];
    logic [31:0] epochs_second [][2][3];
    int          compared;

    prepare_ladder();
    ladder_run("small skew", 0, targets, betas_first, epochs_first);
    ladder_run("instance 1 first", -4000, targets, betas_second, epochs_second);

    // Where both runs paused at one epoch count, betas must agree
    compared = 0;
    foreach (targets[index])
      for (int unit = 0; unit < 2; unit++)
        for (int c = 0; c < chains; c++)
          if (epochs_first[index][unit][c] == epochs_second[index][unit][c]) begin
            compared++;
            check_value($sformatf("instance %0d chain %0d BETA at epoch %0d, second run against first", unit, c,
                                  epochs_first[index][unit][c]),
                        betas_first[index][unit][c], betas_second[index][unit][c]);
          end
    note($sformatf("ladder: %0d betas compared between the two runs", compared));
    check_true("the two runs never paused at one epoch count", compared > 0);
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

  // One instance after its partner was reset or restarted at the first odd
  // boundary: the exchange there was either applied (acknowledge seen) or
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
          flips[side][c]  = 48'd512;
          epochs[side][c] = (variant == 0) ? 32'd2 : 32'd1;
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

    // Instance 1 reset while instance 0 waits at boundary 1 with its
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
        wait_flips(0, chains - 1, 512);
      else begin
        wait_flips(1, 0, 512);
        wait_flips(1, chains - 1, 512);
        repeat (6 * (trial - 1)) @(posedge clk);
      end
      reset_unit(1);

      // Instance 0 runs on past its next odd boundary
      wait_epochs(0, 0, 4);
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

    // Instance 0 reset while instance 1 waits at boundary 1 for its
    // request. Instance 1 sees its initiator's live fall, skips, and runs on
    // alone.
    configure(0);
    configure(1);
    control(1, 1'b1, 1'b1);
    repeat (3000) @(posedge clk);
    control(0, 1'b1, 1'b1);
    wait_flips(1, 0, 512);
    wait_flips(1, chains - 1, 512);
    reset_unit(0);
    reach_epochs(1, 4, 60.0, reached);
    check_true("instance 1 held at an odd boundary after its initiator was reset", reached);
    pause_unit(1);
    compare_alone(1, "instance 1 after instance 0 reset at its boundary 1");
  endtask

  // ==========================================================================
  // Test: pairing shift after a pause
  // ==========================================================================

  // Instance 1 is paused in epoch 0 while instance 0 passes its boundary 1,
  // where it must skip the exchange. After the resume, instance 1's
  // boundary 1 is answered from instance 0's boundary 3.
  task automatic test_shift();
    logic [31:0] betas  [2][3];
    logic [31:0] epochs [2][3];
    logic [31:0] count;

    prepare_ladder();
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
    settings[0].exchange_enable = 3'b111;
    settings[1].exchange_enable = 3'b111;

    // Instance 0 configured with both links on but never started
    configure(0);
    configure(1);
    control(1, 1'b1, 1'b1);
    reach_epochs(1, 4, 60.0, reached);
    check_true("instance 1 held at an odd boundary behind an instance that was never started", reached);
    pause_unit(1);
    compare_alone(1, "instance 0 never started");

    // Row started with the west end's link on towards its tied-off inputs
    configure(0);
    configure(1);
    control(0, 1'b1, 1'b1);
    control(1, 1'b1, 1'b1);
    reach_epochs(0, 4, 60.0, reached);
    check_true("instance 0 held at an odd boundary at the row's west end", reached);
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

  // Chain 0 of each instance is hot and chain 1 cold. The fraction bits
  // [9:8] of the start betas name the rung, because a step is a whole 1.0.
  function automatic logic [15:0] steps_start_beta(int unit, int c);
    return (c == 0 ? 16'h4000 : 16'h6000) + 16'(2 * unit + c) * 16'h0100;
  endfunction

  function automatic int steps_index(logic [15:0] beta, output int rung);
    rung = -1;
    for (int unit = 0; unit < 2; unit++)
      for (int c = 0; c < 2; c++)
        if (beta[11:0] == steps_start_beta(unit, c)[11:0] && beta >= steps_start_beta(unit, c)
            && (beta - steps_start_beta(unit, c)) / STEPS_BETA_STEP <= STEPS_COUNT) begin
          rung = 2 * unit + c;
          return int'((beta - steps_start_beta(unit, c)) / STEPS_BETA_STEP);
        end
    return -1;
  endfunction

  function automatic tern_instance_model steps_model(int unit, bit [2:0] exchange_enable, logic [31:0] period);
    tern_instance_model unit_model;
    unit_model = new(chains);
    for (int c = 0; c < chains; c++)
      unit_model.configure(c, settings[unit].start_beta[c], settings[unit].seed[c]);
    unit_model.start(problem[unit], 3'(enable_mask()), exchange_enable, 16'd256, STEPS_BETA_STEP, period,
                     period == 0 ? 16'd0 : 16'(STEPS_COUNT));
    return unit_model;
  endfunction

  // Both instances, started together, through one epoch
  function automatic void row_epoch(tern_instance_model units [2]);
    foreach (units[unit])
      for (int c = 0; c < chains; c++)
        while (!units[unit].chain[c].at_boundary())
          void'(units[unit].chain[c].step());
    if (units[0].epoch()[0])
      link_boundary(units);
    else begin
      units[0].boundary();
      units[1].boundary();
    end
  endfunction

  // Seeds and a period for which the cold chain of instance 0 takes all its
  // steps while the hot one takes none, and the two then swap rungs
  function automatic bit plan_steps(output logic [31:0] period, output int swap_epoch);
    tern_instance_model units [2];
    logic [47:0]        hottest;
    logic [15:0]        index_before [2];
    logic [15:0]        beta_before  [2];

    for (int attempt = 0; attempt < 24; attempt++) begin
      for (int unit = 0; unit < 2; unit++)
        for (int c = 0; c < chains; c++)
          settings[unit].seed[c] = mix64(64'(seed) * 64'd57 + 64'(attempt * 8 + unit * 4 + c));

      // Residence of the hot chains over the eight epochs without a schedule
      for (int unit = 0; unit < 2; unit++)
        units[unit] = steps_model(unit, 3'b000, 32'd0);
      for (int epoch = 0; epoch < STEPS_SWITCH; epoch++)
        row_epoch(units);
      hottest = units[0].chain[0].residence > units[1].chain[0].residence
                ? units[0].chain[0].residence : units[1].chain[0].residence;
      if (hottest + hottest / 4 >= 48'h0_FFFF_FFFF)
        continue;
      period = 32'(hottest + hottest / 4);

      // The run as planned
      for (int unit = 0; unit < 2; unit++)
        units[unit] = steps_model(unit, 3'b000, period);
      for (int epoch = 0; epoch < STEPS_SWITCH; epoch++)
        row_epoch(units);
      if (units[0].chain[0].steps_done != 0 || units[0].chain[1].steps_done != 16'(STEPS_COUNT))
        continue;
      units[0].exchange_enable = 3'b111;
      units[1].exchange_enable = 3'b111;
      for (int epoch = STEPS_SWITCH; epoch < STEPS_EPOCHS - 2; epoch++) begin
        for (int c = 0; c < 2; c++) begin
          while (!units[0].chain[c].at_boundary())
            void'(units[0].chain[c].step());
          index_before[c] = units[0].chain[c].steps_done;
        end
        row_epoch(units);
        if (epoch % 2 == 0 && index_before[0] == 16'd0 && index_before[1] == 16'(STEPS_COUNT)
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

    if (chains != 2) begin
      fail($sformatf("steps: the case is built for two chains per instance, found %0d", chains));
      return;
    end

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
        settings[unit].start_beta[c] = steps_start_beta(unit, c);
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
    bound = steps_start_beta(1, 1) + 16'(STEPS_COUNT) * STEPS_BETA_STEP;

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

  // Instance 0 waits at boundary 1 with its request up, and is reset around
  // the cycle in which instance 1 reaches its own boundary 1. Instance 1's
  // arrival shows as its east request towards the live east end. Instance 1
  // must apply only a rung that the row held there, and match the model with
  // the exchange applied or skipped.
  realtime east_request_times [$];
  logic    east_request_before = 1'b0;

  always @(posedge clk) begin
    if (xe_out_req === 1'b1 && !east_request_before)
      east_request_times.push_back($realtime);
    east_request_before = xe_out_req === 1'b1;
  end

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
    east_request_times.delete();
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
    answer = east_partner.east_values(model[1].east_offer());
    rungs.push_back({answer.beta, answer.step});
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
    int          offsets [] = '{-2000, 1, 3, 4, 5, 7, 80};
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
    reach_epochs(1, 2, 60.0, reached);
    check_true("initreset reference: instance 1 did not pass boundary 1", reached && east_request_times.size() > 0);
    if (!reached || east_request_times.size() == 0)
      return;
    arrival = east_request_times[0] - started;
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
      if (east_request_times.size() > 0 && (east_request_times[0] - started > arrival + 0.01
                                            || east_request_times[0] - started < arrival - 0.01))
        note($sformatf("%s: instance 1 arrived %.1f ns after START, not %.1f", tag, east_request_times[0] - started,
                       arrival));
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
  // The row is paused from west to east while instance 0 waits for both
  // partners, and the west request is released during the pause. Instance
  // 0 must keep xw_out_live up while it waits, and its offer must stay open
  // because the paused instance 1 holds live for the request it has seen.

  // Seeds of instance 0 whose internal exchange at boundary 0 turns on the
  // boundary draw of chain 0: the draw after it gives the other outcome.
  function automatic bit choose_draw_seeds();
    tern_instance_model probe;
    logic [63:0]        later;
    bit                 taken;

    for (int attempt = 0; attempt < 48; attempt++) begin
      for (int c = 0; c < chains; c++)
        settings[0].seed[c] = mix64(64'(seed) * 64'd53 + 64'(attempt * 4 + c));
      probe = new(chains);
      for (int c = 0; c < chains; c++)
        probe.configure(c, settings[0].start_beta[c], settings[0].seed[c]);
      probe.start(problem[0], 3'(enable_mask()), settings[0].exchange_enable, 16'd256, settings[0].beta_step,
                  settings[0].schedule_period, settings[0].schedule_steps);
      for (int c = 0; c < chains; c++)
        while (!probe.chain[c].at_boundary())
          void'(probe.chain[c].step());
      probe.prepare_boundary();

      later = xorshift_next(probe.chain[0].rng);
      taken = exchange_accept(probe.chain[0].beta, probe.chain[1].beta, probe.chain[0].energy,
                              probe.chain[1].energy, probe.chain[0].exchange_rand);
      if (taken != exchange_accept(probe.chain[0].beta, probe.chain[1].beta, probe.chain[0].energy,
                                   probe.chain[1].energy, later[63:52])) begin
        note($sformatf("waits: seeds of attempt %0d, internal exchange at boundary 0 %s with rand %h", attempt,
                       taken ? "accepted" : "rejected", probe.chain[0].exchange_rand));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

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

    // Chains of instance 0 close in beta, so that rand decides between them
    prepare_ladder();
    settings[0].exchange_enable = 3'b111;
    settings[0].start_beta[1]   = settings[0].start_beta[0] + 16'h0004;
    if (!choose_draw_seeds()) begin
      fail("waits: no seeds found whose internal exchange at boundary 0 turns on the draw");
      return;
    end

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

    // Instance 0 at boundary 1 with its offer up, then paused west to east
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

    // The offer to the paused instance 1 stays open
    repeat (300) @(posedge clk);
    for (int c = 0; c < chains; c++) begin
      read_reg(0, chain_register(c, CHAIN_EPOCHS), data);
      check_value($sformatf("waits: instance 0 chain %0d EPOCHS while its offer waits for paused instance 1", c),
                  32'd1, data);
    end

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

    case (test_name)
      "load":   test_load();
      "ladder": test_ladder();
      "linkreset": test_linkreset();
      "shift":  test_shift();
      "live":   test_live();
      "steps":  test_steps();
      "initreset": test_initreset();
      "restart": test_restart();
      "waits":  test_waits();
      "regs":   test_regs();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    report_and_finish();
  end

endmodule
