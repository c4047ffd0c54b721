// ==========================================================================
// tern_sa_tb.sv    Self-checking testbench of one instance
// ==========================================================================

// ==========================================================================
// West neighbour whose every request is rejected
// ==========================================================================

// The class stands outside the bench module, as in the pair testbench,
// because Verilator compiles a module that declares one far more slowly.
// The request lies 0x1000 above the answer's beta and 2000 below its
// energy, so its weight is 0 and even rand 0 rejects it.
class tern_rejected_partner extends tern_bench_pkg::tern_bench_partner;
  function new(logic [63:0] salt);
    super.new(salt, 1'b0);
  endfunction

  virtual function tern_model_pkg::tern_link_t west_request(logic [31:0] epoch, tern_model_pkg::tern_link_t answer);
    tern_model_pkg::tern_link_t request;
    request.valid             = 1'b1;
    request.energy            = answer.energy - 24'd2000;
    request.beta              = answer.beta + 16'h1000;
    request.random_value      = 12'd0;
    request.step              = answer.step;
    west_log[int'(epoch)]     = request;
    west_answers[int'(epoch)] = answer;
    return request;
  endfunction
endclass

module tern_sa_tb;

  import tern_model_pkg::*;
  import tern_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns      = 1.111;
  real    hclk_period_ns = 3.333;
  real    hclk_offset_ns = 0.377;
  real    hclk_shift_ns  = 0.0;
  logic   clk            = 1'b0;
  logic   hclk           = 1'b0;

  // The two clocks are asynchronous, with hclk placed at an odd offset that
  // the seed moves so that runs see different phases.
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
      #(hclk_period_ns - high + hclk_shift_ns) hclk = 1'b0;
      hclk_shift_ns = 0.0;
    end
  end

  // ==========================================================================
  // Instance
  // ==========================================================================

  logic         rst_n = 1'b0;
  logic         hresetn;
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

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  tern_sa dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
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
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata)
  );

  // ==========================================================================
  // Agents
  // ==========================================================================

  tern_ahb_master ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hreadyout),
    .hresp   (ahb_hresp),
    .hrdata  (ahb_hrdata)
  );

  tern_ahb_checker ahb_checker (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hsize   (ahb_hsize),
    .hready  (ahb_hreadyout),
    .hresp   (ahb_hresp),
    .hrdata  (ahb_hrdata)
  );

  tern_load_agent #(.NAME("load")) load (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (load_in_valid),
    .in_data   (load_in_data),
    .in_ready  (load_in_ready),
    .out_valid (load_out_valid),
    .out_data  (load_out_data),
    .out_ready (load_out_ready)
  );

  tern_link_agent link (
    .clk           (clk),
    .rst_n         (rst_n),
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

  // Exchange outputs in core reset. Through the synchronizer the core flops
  // take their reset values at the third or fourth clk edge after rst_n
  // falls, so the outputs are judged from the fifth edge on, and from the
  // second in test mode.
  // All of them must clear at one edge, which the link agent sees as no
  // field left over with its req or ack low.
  int core_reset_edges = 0;
  bit core_reset_acted = 1'b0;

  always @(posedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= (test_mode ? 2 : CORE_RESET_EDGES + 1))
      check_true($sformatf("exchange outputs in core reset: live %b %b ack %b req %b odd %b, data %h, expected all 0",
                           xw_out_live, xe_out_live, xw_out_ack, xe_out_req, xe_out_odd,
                           {xw_out_energy, xw_out_beta, xw_out_step, xe_out_energy, xe_out_beta, xe_out_rand,
                            xe_out_step}),
                 {xw_out_live, xw_out_ack, xw_out_energy, xw_out_beta, xw_out_step, xe_out_live,
                  xe_out_req, xe_out_energy, xe_out_beta, xe_out_rand, xe_out_step, xe_out_odd} === '0);
    if (core_reset_edges >= CORE_RESET_EDGES)
      core_reset_acted = 1'b1;
  end

  // The core leaves reset two clk edges after rst_n rises, so the load port
  // shows no ready after either of them. Test mode drives the reset directly.
  int release_edges = 0;

  always @(posedge clk) begin
    if (!rst_n || test_mode || !core_reset_acted)
      release_edges = 0;
    else if (release_edges < 3) begin
      release_edges++;
      if (release_edges >= 2)
        check_true($sformatf("load_in_ready %b after clk edge %0d from the rst_n release, expected 0",
                             load_in_ready, release_edges - 1), load_in_ready === 1'b0);
    end
  end

  // Position strap. xe_out_odd is the inverse of xw_in_odd through two
  // registers, judged once both have seen a steady input out of reset.
  int strap_steady = 0;
  logic strap_before = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || test_mode || !core_reset_acted || xw_in_odd !== strap_before)
      strap_steady = 0;
    else if (strap_steady < 8)
      strap_steady++;
    strap_before = xw_in_odd;
    if (strap_steady >= 5)
      check_true($sformatf("xe_out_odd %b with xw_in_odd %b steady, expected its inverse", xe_out_odd, xw_in_odd),
                 xe_out_odd === !xw_in_odd);
  end

  // East live held while the last chain is started
  bit east_live_held = 1'b0;

  always @(posedge clk)
    if (east_live_held)
      check_true("xe_out_live fell with the east link on and the last chain started", xe_out_live === 1'b1);

  // ==========================================================================
  // Run state
  // ==========================================================================

  typedef struct {
    int unsigned size;
    logic [15:0] epoch_length;
    bit [2:0]    exchange_enable;
    logic [15:0] schedule_steps;
    logic [15:0] beta_step;
    logic [31:0] schedule_period;
    bit [2:0]    chain_enable;
    logic [63:0] seed       [3];
    logic [15:0] start_beta [3];
  } run_config_t;

  string              test_name;
  int                 seed;
  int                 chains;
  tern_problem        problem;
  tern_instance_model model;
  tern_bench_partner  partner;
  run_config_t        config_now;
  realtime            run_started;
  realtime            run_paused;

  function automatic int cycles_between(realtime first, realtime last);
    return int'((last - first) / period_ns + 0.5);
  endfunction

  function automatic run_config_t default_config(int unsigned size);
    run_config_t settings;
    settings.size            = size;
    settings.epoch_length    = 16'd256;
    settings.exchange_enable = 3'b001;
    settings.schedule_steps  = 16'd0;
    settings.beta_step       = 16'd0;
    settings.schedule_period = 32'd0;
    settings.chain_enable    = 3'((1 << chains) - 1);
    for (int c = 0; c < 3; c++) begin
      settings.seed[c]       = mix64(64'(seed) * 64'd977 + 64'(c));
      settings.start_beta[c] = 16'h0C00 + 16'(c) * 16'h0600;
    end
    return settings;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    ahb_result_t result;
    ahb.read(address, data, result);
    if (result != AHB_OKAY)
      fail($sformatf("read %h: response %s, expected OKAY", address, result_name(result)));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    ahb_result_t result;
    ahb.write(address, data, result);
    if (result != AHB_OKAY)
      fail($sformatf("write %h = %h: response %s, expected OKAY", address, data, result_name(result)));
  endtask

  // Read with the time of its last data cycle
  task automatic read_timed(input logic [11:0] address, output logic [31:0] data, output realtime when);
    int id;
    id = ahb.post(word_request(address, 1'b0, '0));
    ahb.wait_done(id);
    data = ahb.result_data[id];
    when = ahb.result_time[id];
    if (ahb.result_kind[id] != AHB_OKAY)
      fail($sformatf("read %h: response %s, expected OKAY", address, result_name(ahb.result_kind[id])));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input ahb_result_t expected);
    ahb_result_t result;
    ahb.write(address, data, result);
    if (result != expected)
      fail($sformatf("write %h = %h: response %s, expected %s", address, data,
                     result_name(result), result_name(expected)));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read_reg(address, data);
    check_value($sformatf("%s (%h)", what, address), expected & mask, data & mask);
  endtask

  // Reading the low word latches the high half
  task automatic read_wide(input logic [11:0] low_address, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(low_address, low);
    read_reg(low_address + 12'h4, high);
    check_value($sformatf("upper bits of %h", low_address + 12'h4), 16'd0, high[31:16]);
    value = {high[15:0], low};
  endtask

  function automatic logic [31:0] enable_mask();
    return 32'((1 << chains) - 1);
  endfunction

  function automatic int chain_state(logic [31:0] status, int c);
    return int'(status[2 * c + 8 +: 2]);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Minimum lengths, or N hclk cycles less with +reset_short=N, or set
  // with +core_reset_ns=T and +fabric_reset_cycles=N
  realtime core_reset_ns       = CORE_RESET_NS;
  int      fabric_reset_cycles = FABRIC_RESET_CYCLES;

  task automatic core_reset(realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // Both resets from time 0, each at its minimum length
  task automatic reset_both();
    fork
      core_reset(core_reset_ns);
      ahb.wait_reset();
    join
    repeat (8) @(posedge hclk);
  endtask

  // ==========================================================================
  // Load
  // ==========================================================================

  // Arms the load for count beats and streams the lists of variables 0 to
  // count - 1 of source, which the model store takes as the instance does
  task automatic load_lists(tern_problem source, int count);
    logic [127:0] beats [];
    logic [31:0]  remaining;
    logic [31:0]  previous;
    logic [31:0]  status;
    int           polls;

    write_reg(REG_LOAD_COUNT, 32'(count));
    load.expect_consume(count);
    beats = new[count];
    for (int v = 0; v < count; v++) begin
      beats[v] = source.lists[v];
      load.send(source.lists[v]);
    end
    problem.load(beats, count);

    // Remaining count only falls, and never below what the input has seen
    previous = 32'(count);
    polls    = 0;
    // STATUS is read first, so LOADING at 0 means nothing remains
    forever begin
      read_reg(REG_STATUS, status);
      read_reg(REG_LOAD_COUNT, remaining);
      check_true($sformatf("LOAD_COUNT rose from %0d to %0d during the load", previous, remaining),
                 remaining <= previous);
      previous = remaining;
      if (!status[0]) begin
        check_value("LOAD_COUNT once LOADING is 0", 32'd0, remaining);
        break;
      end
      polls++;
      if (polls > 4 * count + 200) begin
        fail($sformatf("load of %0d beats did not finish: LOAD_COUNT %0d STATUS %h", count, remaining, status));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic write_config(run_config_t settings);
    write_reg(REG_PROBLEM_SIZE, 32'(settings.size));
    write_reg(REG_EPOCH_LENGTH, 32'(settings.epoch_length));
    write_reg(REG_EXCHANGE_ENABLE, 32'(settings.exchange_enable));
    write_reg(REG_SCHEDULE_STEPS, 32'(settings.schedule_steps));
    write_reg(REG_BETA_STEP, 32'(settings.beta_step));
    write_reg(REG_SCHEDULE_PERIOD, settings.schedule_period);
    for (int c = 0; c < chains; c++) begin
      write_reg(chain_register(c, CHAIN_SEED_LO), settings.seed[c][31:0]);
      write_reg(chain_register(c, CHAIN_SEED_HI), settings.seed[c][63:32]);
      write_reg(chain_register(c, CHAIN_START_BETA), 32'(settings.start_beta[c]));
    end
  endtask

  function automatic void model_start(tern_instance_model target, run_config_t settings);
    for (int c = 0; c < chains; c++)
      target.configure(c, settings.start_beta[c], settings.seed[c]);
    target.start(problem, settings.chain_enable, settings.exchange_enable, settings.epoch_length,
                 settings.beta_step, settings.schedule_period, settings.schedule_steps, xw_in_odd);
  endfunction

  function automatic logic [31:0] control_value(bit run, bit start);
    return (32'(config_now.chain_enable) << 8) | (start ? CONTROL_START : 32'd0) | (run ? CONTROL_RUN : 32'd0);
  endfunction

  task automatic start_run(run_config_t settings);
    int id;

    write_config(settings);
    problem.set_size(settings.size);
    config_now = settings;
    model_start(model, settings);
    link.position_odd = xw_in_odd;
    link.restart();

    id = ahb.post(word_request(REG_CONTROL, 1'b1, control_value(1'b1, 1'b1)));
    ahb.wait_done(id);
    run_started = ahb.result_time[id];
    if (ahb.result_kind[id] != AHB_OKAY)
      fail($sformatf("START: response %s, expected OKAY", result_name(ahb.result_kind[id])));
  endtask

  task automatic resume_run();
    write_reg(REG_CONTROL, control_value(1'b1, 1'b0));
  endtask

  // RUN = 0, then wait until every started chain shows PAUSED
  task automatic pause_run();
    logic [31:0] status;
    int          id;
    bit          done;

    id = ahb.post(word_request(REG_CONTROL, 1'b1, control_value(1'b0, 1'b0)));
    ahb.wait_done(id);
    run_paused = ahb.result_time[id];
    if (ahb.result_kind[id] != AHB_OKAY)
      fail($sformatf("RUN = 0: response %s, expected OKAY", result_name(ahb.result_kind[id])));

    // A chain held in boundary work with RUN = 0 stays in state 1, which
    // is accepted once a sweep would have ended
    for (int poll = 0; poll < 400; poll++) begin
      read_reg(REG_STATUS, status);
      done = 1'b1;
      for (int c = 0; c < chains; c++)
        if (model.participating(c) && chain_state(status, c) != STATE_PAUSED
            && !(poll >= 100 && chain_state(status, c) == STATE_SWEEPING))
          done = 1'b0;
      if (done)
        return;
    end
    fail($sformatf("chains not paused: STATUS %h", status));
  endtask

  task automatic read_flips(int c, output logic [47:0] flips);
    read_wide(chain_register(c, CHAIN_FLIPS_LO), flips);
  endtask

  task automatic wait_flips(int c, longint target, int polls = 200000);
    logic [31:0] low;
    for (int poll = 0; poll < polls; poll++) begin
      read_reg(chain_register(c, CHAIN_FLIPS_LO), low);
      if (longint'(low) >= target)
        return;
    end
    fail($sformatf("chain %0d did not reach %0d flips", c, target));
  endtask

  task automatic wait_epochs(int c, int target);
    logic [31:0] epochs;
    for (int poll = 0; poll < 200000; poll++) begin
      read_reg(chain_register(c, CHAIN_EPOCHS), epochs);
      if (int'(epochs) >= target)
        return;
    end
    fail($sformatf("chain %0d did not reach epoch %0d", c, target));
  endtask

  // ==========================================================================
  // Comparison with the model
  // ==========================================================================

  // After a pause: bring the model to the flips and epochs read back, then
  // compare every readback register of every started chain.
  task automatic compare_state(string tag, bit with_spins);
    logic [47:0]     flips  [];
    logic [31:0]     epochs [];
    logic [47:0]     wide;
    logic [31:0]     data;
    logic [31:0]     status;
    string           message;
    tern_chain_model chain;

    flips  = new[chains];
    epochs = new[chains];
    for (int c = 0; c < chains; c++) begin
      flips[c]  = model.chain[c].flips;
      epochs[c] = model.chain[c].epoch_count;
      if (model.participating(c) && config_now.chain_enable[c]) begin
        read_flips(c, flips[c]);
        read_reg(chain_register(c, CHAIN_EPOCHS), epochs[c]);
      end
    end

    message = model.run_to(flips, epochs);
    if (message != "") begin
      fail($sformatf("%s: model cannot reach the readback: %s", tag, message));
      return;
    end
    message = model.check_invariants();
    if (message != "")
      fail($sformatf("%s: model self-check: %s", tag, message));

    read_reg(REG_STATUS, status);
    for (int c = 0; c < chains; c++) begin
      chain = model.chain[c];
      if (!config_now.chain_enable[c]) begin
        check_value($sformatf("%s: STATUS of disabled chain %0d", tag, c), STATE_IDLE, chain_state(status, c));
        continue;
      end
      if (!chain.started)
        continue;

      read_reg(chain_register(c, CHAIN_ENERGY), data);
      check_value($sformatf("%s: chain %0d ENERGY at flip %0d", tag, c, chain.flips), chain.read_energy(), data);
      read_reg(chain_register(c, CHAIN_BEST_ENERGY), data);
      check_value($sformatf("%s: chain %0d BEST_ENERGY at flip %0d", tag, c, chain.flips),
                  chain.read_best_energy(), data);
      read_wide(chain_register(c, CHAIN_RESIDENCE_LO), wide);
      check_value($sformatf("%s: chain %0d RESIDENCE at flip %0d", tag, c, chain.flips), chain.read_residence(), wide);
      read_reg(chain_register(c, CHAIN_EPOCHS), data);
      check_value($sformatf("%s: chain %0d EPOCHS", tag, c), chain.read_epochs(), data);

      // A chain paused at a boundary may show the scheduled beta already
      read_reg(chain_register(c, CHAIN_BETA), data);
      if (chain.at_boundary() && data == 32'(chain.scheduled_beta()))
        data = chain.read_beta();
      check_value($sformatf("%s: chain %0d BETA at flip %0d", tag, c, chain.flips), chain.read_beta(), data);

      if (with_spins)
        for (int word = 0; word < 32; word++) begin
          read_reg(chain_register(c, CHAIN_SPIN + 12'(4 * word)), data);
          check_value($sformatf("%s: chain %0d SPIN[%0d]", tag, c, word), chain.read_spin(word), data);
          read_reg(chain_register(c, CHAIN_BEST_SPIN + 12'(4 * word)), data);
          check_value($sformatf("%s: chain %0d BEST_SPIN[%0d]", tag, c, word), chain.read_best_spin(word), data);
        end
    end
  endtask

  // One or two flips at a time: RUN = 1 and RUN = 0 back to back
  task automatic single_steps(string tag, int count);
    int second;
    for (int step = 0; step < count; step++) begin
      void'(ahb.post(word_request(REG_CONTROL, 1'b1, control_value(1'b1, 1'b0))));
      second = ahb.post(word_request(REG_CONTROL, 1'b1, control_value(1'b0, 1'b0)));
      ahb.wait_done(second);
      pause_run();
      compare_state($sformatf("%s step %0d", tag, step), 1'b0);
    end
  endtask

  // Runs a copy of the model ahead, so that the link agent knows each west
  // request before the instance reaches its boundary. Returns the number of
  // boundaries with a schedule step and with a beta swap.
  function automatic void predict(run_config_t settings, int epochs, output int scheduled, output int swapped);
    tern_instance_model ahead;
    logic [15:0]        after_schedule [];
    logic [15:0]        original [];

    ahead      = new(chains);
    ahead.link = partner;
    model_start(ahead, settings);
    after_schedule = new[chains];
    original       = new[chains];
    scheduled      = 0;
    swapped        = 0;
    for (int epoch = 0; epoch < epochs; epoch++) begin
      for (int c = 0; c < chains; c++)
        if (ahead.participating(c))
          while (!ahead.chain[c].at_boundary())
            void'(ahead.chain[c].step());
      for (int c = 0; c < chains; c++)
        original[c] = ahead.chain[c].beta;
      ahead.prepare_boundary();
      for (int c = 0; c < chains; c++)
        after_schedule[c] = ahead.chain[c].beta;
      ahead.boundary();
      for (int c = 0; c < chains; c++) begin
        if (after_schedule[c] != original[c])
          scheduled++;
        if (ahead.chain[c].beta != after_schedule[c])
          swapped++;
      end
    end
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    run_config_t        settings;
    tern_instance_model probe;
    int                 epochs_target;
    int                 scheduled;
    int                 swapped;
    longint             target_flips;
    logic [31:0]        low;
    realtime            sample_time [3][$];
    longint             sample_flips [3][$];
    longint             slowest;
    int                 window_cycles;
    real                longest_mean;
    real                mean;
    int                 longest_idle;
    int                 j;
    real                rate;
    realtime            when;
    int                 step_cycles;

    if (!$value$plusargs("epochs=%d", epochs_target))
      epochs_target = 8;

    // Problem and load
    problem.build_random(mix64(64'(seed) + 64'd11), 1024);
    load_lists(problem, 1024);

    // Schedule period from the residence of one epoch, so that beta steps
    // come every one to two epochs
    settings = default_config(1024);
    settings.exchange_enable = 3'b111;
    settings.schedule_steps  = 16'd6;
    settings.beta_step       = 16'h0100;
    probe = new(chains);
    model_start(probe, settings);
    repeat (256)
      void'(probe.chain[0].step());
    settings.schedule_period = 32'(probe.chain[0].residence + probe.chain[0].residence / 2);

    partner             = new(mix64(64'(seed) + 64'd23), 1'b1);
    partner.step_limit  = int'(settings.schedule_steps);
    model.link          = partner;
    link.partner        = partner;
    link.east_predicted = 1'b1;
    predict(settings, epochs_target + 3, scheduled, swapped);
    note($sformatf("workload: %0d epochs planned, %0d schedule steps and %0d beta swaps predicted",
                   epochs_target, scheduled, swapped));
    check_true("workload predicts no schedule step", scheduled > 0);
    check_true("workload predicts no accepted exchange", swapped > 0);

    link.west_enable = 1'b1;
    link.east_enable = 1'b1;
    repeat (4) @(posedge clk);
    write_reg(REG_EXCHANGE_ENABLE, 32'(settings.exchange_enable));
    check_east_live("workload, east link on before START", 1'b0);
    start_run(settings);
    check_east_live("workload, east link on and last chain started", 1'b1);
    east_live_held = 1'b1;

    // FLIPS_LO of each chain in turn, until every chain is past the target
    target_flips = longint'(config_now.epoch_length) * epochs_target + 100;
    forever begin
      slowest = -1;
      for (int c = 0; c < chains; c++) begin
        read_timed(chain_register(c, CHAIN_FLIPS_LO), low, when);
        sample_time[c].push_back(when);
        sample_flips[c].push_back(longint'(low));
        if (slowest < 0 || longint'(low) < slowest)
          slowest = longint'(low);
      end
      if (slowest >= target_flips || $realtime - run_started > 2.0e6)
        break;
    end
    pause_run();
    check_east_live("workload, paused initiator", 1'b1);
    east_live_held = 1'b0;
    compare_state("workload", 1'b1);
    check_roles("workload");

    // Throughput over the window from START to RUN = 0
    window_cycles = cycles_between(run_started, run_paused);
    slowest = -1;
    for (int c = 0; c < chains; c++)
      if (slowest < 0 || longint'(model.chain[c].flips) < slowest)
        slowest = longint'(model.chain[c].flips);
    rate = 1000.0 * real'(slowest) / (real'(window_cycles) * period_ns);

    // Longest mean step over 64 steps inside one epoch, and the longest
    // stretch with no flip between two samples
    longest_mean = 0.0;
    longest_idle = 0;
    for (int c = 0; c < chains; c++) begin
      j = 0;
      for (int i = 0; i < sample_flips[c].size(); i++) begin
        if (sample_flips[c][i] % config_now.epoch_length == 0)
          continue;
        if (j <= i)
          j = i + 1;
        while (j < sample_flips[c].size() && sample_flips[c][j] - sample_flips[c][i] < 64)
          j++;
        if (j >= sample_flips[c].size())
          break;
        if ((sample_flips[c][i] - 1) / config_now.epoch_length
            != (sample_flips[c][j] - 1) / config_now.epoch_length
            || sample_flips[c][j] % config_now.epoch_length == 0)
          continue;
        mean = (sample_time[c][j] - sample_time[c][i]) / period_ns / real'(sample_flips[c][j] - sample_flips[c][i]);
        if (mean > longest_mean)
          longest_mean = mean;
      end
      j = 0;
      for (int i = 1; i < sample_flips[c].size(); i++) begin
        if (sample_flips[c][i] != sample_flips[c][j])
          j = i;
        else if (sample_flips[c][i] % config_now.epoch_length != 0
                 && cycles_between(sample_time[c][j], sample_time[c][i]) > longest_idle)
          longest_idle = cycles_between(sample_time[c][j], sample_time[c][i]);
      end
    end

    // Two samples that read one flip count d cycles apart prove a step of at
    // least d + 1 cycles. No readback bounds a single step from above, so
    // the figure is that proven length, or the longest mean if higher.
    step_cycles = longest_idle + 1;
    if (step_cycles < int'($ceil(longest_mean)))
      step_cycles = int'($ceil(longest_mean));

    $display("FIGURE workload_cycles %0d", window_cycles);
    $display("FIGURE workload_flips %0d", slowest);
    $display("FIGURE step_cycles %0d", step_cycles);
    note($sformatf("workload: %.2f million flips per second per chain, longest 64-step mean %.2f cycles, longest stretch of one flip count %0d cycles, link handshakes west %0d east %0d",
                   rate, longest_mean, longest_idle, link.west_count, link.east_count));
    check_true($sformatf("flip rate %.2f million per second, below 28", rate), rate >= 28.0);
    check_true($sformatf("step of at least %0d cycles, above 32", step_cycles), step_cycles <= 32);
    check_true("workload saw no west link handshake", link.west_count > 0);
    check_true("workload saw no east link handshake", link.east_count > 0);
  endtask

  // ==========================================================================
  // Test: pairing by ladder position
  // ==========================================================================

  // Handshakes completed on each link against the boundaries passed: the
  // chain initiates east at boundary b when b[0] equals the strap copied at
  // START, responds west at the others, and makes no exchange at boundary 0
  task automatic check_roles(string tag);
    int passed;
    int west_expected;
    int east_expected;

    passed        = int'(model.chain[0].epoch_count);
    west_expected = 0;
    east_expected = 0;
    for (int b = 1; b < passed; b++)
      if (b % 2 == int'(link.position_odd))
        east_expected++;
      else
        west_expected++;
    check_value($sformatf("%s: west handshakes after %0d boundaries at position %0d", tag, passed,
                          link.position_odd), west_expected, link.west_count);
    check_value($sformatf("%s: east handshakes after %0d boundaries at position %0d", tag, passed,
                          link.position_odd), east_expected, link.east_count);
  endtask

  // West requests answered so far with rand 4095 against a weight of 4095,
  // which must be accepted
  function automatic int certain_accepts(int passed);
    tern_link_t         request;
    tern_link_t         answer;
    logic signed [41:0] decision;
    int                 count;
    count = 0;
    foreach (partner.west_log[epoch]) begin
      request = partner.west_log[epoch];
      answer  = partner.west_answers[epoch];
      decision = ($signed({1'b0, request.beta}) - $signed({1'b0, answer.beta}))
                 * ($signed(request.energy) - $signed(answer.energy));
      if (epoch < passed && request.valid && request.random_value == 12'hFFF && decision < 0
          && exchange_accept(request.beta, answer.beta, request.energy, answer.energy, request.random_value))
        count++;
    end
    return count;
  endfunction

  // Both live neighbours played by the link agent, with the strap at 0 and
  // then at 1. In the second run the strap falls soon after START, as in a
  // reset of the west neighbour, and the copy taken at START must hold.
  task automatic test_pairing();
    run_config_t        settings;
    tern_instance_model probe;
    int                 scheduled;
    int                 swapped;
    int                 epochs_target;
    string              tag;

    if (!$value$plusargs("epochs=%d", epochs_target))
      epochs_target = 6;

    problem.build_random(mix64(64'(seed) + 64'd121), 512);
    load_lists(problem, 512);

    for (int position = 0; position < 2; position++) begin
      link.west_enable = 1'b0;
      link.east_enable = 1'b0;
      while (link.west_busy() || link.east_busy())
        @(posedge clk);
      xw_in_odd = position[0];
      repeat (8) @(posedge clk);
      check_value($sformatf("pairing: xe_out_odd with xw_in_odd at %0d", position), !position[0], xe_out_odd);

      settings = default_config(512);
      settings.exchange_enable = 3'b111;
      settings.schedule_steps  = 16'd4;
      settings.beta_step       = 16'h0200;
      settings.seed[0]         = mix64(64'(seed) * 64'd313 + 64'(position));
      probe = new(chains);
      model_start(probe, settings);
      repeat (256)
        void'(probe.chain[0].step());
      settings.schedule_period = 32'(probe.chain[0].residence + probe.chain[0].residence / 2);

      partner             = new(mix64(64'(seed) + 64'(127 + position)), 1'b1);
      partner.step_limit  = int'(settings.schedule_steps);
      partner.certain[position + 1] = 1'b1;
      model.link          = partner;
      link.partner        = partner;
      link.east_predicted = 1'b1;
      predict(settings, epochs_target + 3, scheduled, swapped);
      note($sformatf("pairing, position %0d: %0d schedule steps and %0d beta swaps predicted", position,
                     scheduled, swapped));
      check_true($sformatf("pairing, position %0d: no accepted exchange predicted", position), swapped > 0);

      link.west_enable = 1'b1;
      link.east_enable = 1'b1;
      start_run(settings);
      if (position == 1) begin
        repeat (2000) @(posedge clk);
        xw_in_odd = 1'b0;
      end

      for (int epoch = 1; epoch <= epochs_target; epoch++) begin
        wait_epochs(0, epoch);
        pause_run();
        tag = $sformatf("pairing, position %0d, after boundary %0d", position, epoch - 1);
        compare_state(tag, epoch == epochs_target);
        check_roles(tag);
        resume_run();
      end
      pause_run();
      check_true($sformatf("pairing, position %0d: no west request at rand 4095 with a weight of 4095", position),
                 certain_accepts(int'(model.chain[0].epoch_count)) > 0);
    end
    link.west_enable = 1'b0;
    link.east_enable = 1'b0;
  endtask

  // ==========================================================================
  // Test: re-weighting after a change of beta
  // ==========================================================================

  // Longest boundary with a re-weighting sweep and no link wait, from the
  // epoch overhead of about 560 cycles in the throughput budget, with two
  // STATUS reads of margin
  localparam int BOUNDARY_SWEEP_CYCLES = 700;

  // Finds seeds for which the first boundary brings a schedule step and no
  // exchange and the third an accepted exchange on the east link.
  function automatic bit choose_reweight_seeds(inout run_config_t settings);
    tern_instance_model trial;
    logic [15:0]        scheduled [];
    bit                 swap0;
    bit                 swap2;

    scheduled = new[chains];
    for (int attempt = 0; attempt < 64; attempt++) begin
      for (int c = 0; c < chains; c++)
        settings.seed[c] = mix64(64'(seed) * 64'd131 + 64'(attempt * 8 + c));
      trial      = new(chains);
      trial.link = partner;
      model_start(trial, settings);
      swap0 = 1'b0;
      swap2 = 1'b0;
      for (int epoch = 0; epoch < 3; epoch++) begin
        for (int c = 0; c < chains; c++)
          while (!trial.chain[c].at_boundary())
            void'(trial.chain[c].step());
        trial.prepare_boundary();
        for (int c = 0; c < chains; c++)
          scheduled[c] = trial.chain[c].beta;
        trial.boundary();
        if (trial.chain[0].beta != scheduled[0]) begin
          if (epoch == 0)
            swap0 = 1'b1;
          if (epoch == 2)
            swap2 = 1'b1;
        end
      end
      if (!swap0 && swap2)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_reweight();
    run_config_t settings;
    int          scheduled;
    int          swapped;

    problem.build_random(mix64(64'(seed) + 64'd31), 1000);
    load_lists(problem, 1000);

    // Both links on, with live neighbours played by the link agent
    settings = default_config(1000);
    settings.exchange_enable = 3'b111;
    settings.schedule_steps  = 16'd1;
    settings.beta_step       = 16'h0800;
    settings.schedule_period = 32'd1;
    settings.start_beta[0]   = 16'h1000;
    settings.start_beta[1]   = 16'h2000;
    partner            = new(mix64(64'(seed) + 64'd33), 1'b1);
    partner.step_limit = 1;
    model.link         = partner;
    link.partner       = partner;
    check_true("no seeds found for the re-weighting case", choose_reweight_seeds(settings));
    predict(settings, 8, scheduled, swapped);

    link.west_enable = 1'b1;
    link.east_enable = 1'b1;
    start_run(settings);

    // Up to the first boundary, then just after the schedule step
    wait_flips(0, 240);
    pause_run();
    compare_state("reweight before boundary 0", 1'b1);
    resume_run();
    time_boundary("reweight, boundary 0 with a schedule step");
    wait_epochs(0, 1);
    pause_run();
    compare_state("reweight after schedule step", 1'b1);
    single_steps("reweight after schedule step", 12);

    // Past the third boundary with its accepted exchange
    resume_run();
    wait_epochs(0, 3);
    pause_run();
    compare_state("reweight after exchange", 1'b1);
    single_steps("reweight after exchange", 12);

    // Flip sequence still equal an epoch later
    resume_run();
    wait_flips(0, 4 * 256 + 128);
    pause_run();
    compare_state("reweight one epoch on", 1'b1);

    small_beta();
  endtask

  // STATUS read back to back from a stepping chain across a boundary with
  // a re-weighting sweep. The reads of state 1 bound the boundary work from
  // below, and the stepping reads on either side bound it from above.
  task automatic time_boundary(string tag);
    logic [31:0] status;
    realtime     when;
    realtime     stepping_last;
    realtime     busy_first;
    realtime     busy_last;
    bit          stepping_seen;
    bit          busy_seen;
    int          shortest;
    int          longest;

    stepping_seen = 1'b0;
    busy_seen     = 1'b0;
    for (int poll = 0; poll < 2000; poll++) begin
      read_timed(REG_STATUS, status, when);
      case (chain_state(status, 0))
        STATE_STEPPING: begin
          if (busy_seen) begin
            shortest = cycles_between(busy_first, busy_last);
            longest  = cycles_between(stepping_last, when);
            note($sformatf("%s: state 1 read over %0d cycles, at most %0d between stepping reads", tag, shortest,
                           longest));
            check_true($sformatf("%s: state 1 read over %0d cycles, a sweep of 256 words takes at least 256",
                                 tag, shortest), shortest >= 256);
            check_true($sformatf("%s: %0d cycles between stepping reads, expected at most %0d", tag, longest,
                                 BOUNDARY_SWEEP_CYCLES), longest <= BOUNDARY_SWEEP_CYCLES);
            return;
          end
          stepping_seen = 1'b1;
          stepping_last = when;
        end
        STATE_SWEEPING: begin
          if (!stepping_seen)
            continue;
          if (!busy_seen)
            busy_first = when;
          busy_seen = 1'b1;
          busy_last = when;
        end
        default: begin
          fail($sformatf("%s: STATUS %h with RUN = 1, expected state 1 or 2", tag, status));
          return;
        end
      endcase
    end
    fail($sformatf("%s: no boundary seen in 2000 STATUS reads", tag));
  endtask

  // ==========================================================================
  // Test: weights at a small beta
  // ==========================================================================

  // At a beta below 0x100 a weight needs an energy change in the hundreds,
  // where beta x dE sets the middle bits of t. The biases climb by 4 from
  // 500, so lane 0 sees changes 16 apart up to 1520, and the schedule then
  // raises beta by 16 at each of four boundaries.
  task automatic small_beta();
    tern_problem source;
    run_config_t settings;

    link.west_enable = 1'b0;
    link.east_enable = 1'b0;
    while (link.west_busy() || link.east_busy())
      @(posedge clk);
    partner    = new(64'd0, 1'b0);
    model.link = partner;

    source = new();
    source.build_random(mix64(64'(seed) + 64'd37), 256);
    for (int v = 0; v < 256; v++)
      source.set_bias(v, 500 + 4 * v);
    load_lists(source, 256);

    settings = default_config(256);
    settings.schedule_steps  = 16'd4;
    settings.beta_step       = 16'h0010;
    settings.schedule_period = 32'd1;
    settings.seed[0]         = mix64(64'(seed) + 64'd39);
    settings.start_beta[0]   = 16'h0019;
    start_run(settings);
    wait_flips(0, 200);
    pause_run();
    compare_state("small beta, first epoch", 1'b0);
    resume_run();
    wait_flips(0, 4 * 256 + 60);
    pause_run();
    compare_state("small beta, after four schedule steps", 1'b1);
  endtask

  // ==========================================================================
  // Test: schedule threshold after an exchange
  // ==========================================================================

  // The live neighbours' rungs carry step indices of their own, so every
  // accepted exchange rebuilds the threshold from the swapped index. The
  // period is one and a half times the residence of the first two epochs,
  // and a threshold rebuilt wrong shows as a schedule step missing or extra
  // at a later boundary.
  task automatic test_threshold();
    run_config_t        settings;
    tern_instance_model probe;
    int                 scheduled;
    int                 swapped;
    partner    = new(64'd0, 1'b0);
    model.link = partner;

    problem.build_random(mix64(64'(seed) + 64'd71), 1024);
    load_lists(problem, 1024);

    settings = default_config(1024);
    settings.beta_step = 16'h0200;
    for (int c = 0; c < chains; c++)
      settings.start_beta[c] = 16'h1000;
    probe = new(chains);
    model_start(probe, settings);
    for (int epoch = 0; epoch < 2; epoch++) begin
      for (int c = 0; c < chains; c++)
        while (!probe.chain[c].at_boundary())
          void'(probe.chain[c].step());
      probe.boundary();
    end
    settings.schedule_steps  = 16'd8;
    settings.schedule_period = 32'(probe.chain[0].residence + probe.chain[0].residence / 2);
    settings.exchange_enable = 3'b111;

    partner             = new(mix64(64'(seed) + 64'd73), 1'b1);
    partner.step_limit  = int'(settings.schedule_steps);
    model.link          = partner;
    link.partner        = partner;
    link.east_predicted = 1'b1;
    predict(settings, 11, scheduled, swapped);
    note($sformatf("threshold: %0d schedule steps and %0d beta swaps predicted in 11 epochs", scheduled, swapped));
    check_true("threshold predicts no schedule step", scheduled > 0);
    check_true("threshold predicts no accepted exchange", swapped > 0);

    link.west_enable = 1'b1;
    link.east_enable = 1'b1;
    start_run(settings);
    for (int epoch = 1; epoch <= 8; epoch++) begin
      wait_epochs(0, epoch);
      pause_run();
      compare_state($sformatf("threshold after boundary %0d", epoch - 1), epoch == 8);
      resume_run();
    end
    pause_run();
  endtask

  // ==========================================================================
  // Test: host interface
  // ==========================================================================

  // xe_out_live sampled a few cycles after the last write took effect
  task automatic check_east_live(string tag, logic expected);
    repeat (8) @(posedge clk);
    check_value($sformatf("%s: xe_out_live", tag), expected, xe_out_live);
  endtask

  task automatic check_reset_values(string tag);
    check_east_live({tag, ", nothing started"}, 1'b0);
    read_expect(REG_ID, 32'h5445_0000 | 32'(chains), '1, {tag, " ID"});
    read_expect(REG_CONTROL, enable_mask() << 8, '1, {tag, " CONTROL"});
    read_expect(REG_STATUS, 32'd0, '1, {tag, " STATUS"});
    read_expect(REG_PROBLEM_SIZE, 32'd1024, '1, {tag, " PROBLEM_SIZE"});
    read_expect(REG_LOAD_COUNT, 32'd0, '1, {tag, " LOAD_COUNT"});
    read_expect(REG_EPOCH_LENGTH, 32'd256, '1, {tag, " EPOCH_LENGTH"});
    read_expect(REG_EXCHANGE_ENABLE, 32'd0, '1, {tag, " EXCHANGE_ENABLE"});
    read_expect(REG_SCHEDULE_STEPS, 32'd0, '1, {tag, " SCHEDULE_STEPS"});
    read_expect(REG_BETA_STEP, 32'd0, '1, {tag, " BETA_STEP"});
    read_expect(REG_SCHEDULE_PERIOD, 32'd0, '1, {tag, " SCHEDULE_PERIOD"});
    for (int c = 0; c < chains; c++) begin
      read_expect(chain_register(c, CHAIN_SEED_LO), 32'd0, '1, $sformatf("%s chain %0d SEED_LO", tag, c));
      read_expect(chain_register(c, CHAIN_SEED_HI), 32'd0, '1, $sformatf("%s chain %0d SEED_HI", tag, c));
      read_expect(chain_register(c, CHAIN_START_BETA), 32'h1000, '1, $sformatf("%s chain %0d START_BETA", tag, c));
    end
  endtask

  // Configuration registers with their field masks
  typedef logic [11:0] address_list_t [$];

  function automatic address_list_t config_addresses();
    address_list_t list;
    list = '{REG_PROBLEM_SIZE, REG_LOAD_COUNT, REG_EPOCH_LENGTH, REG_EXCHANGE_ENABLE,
             REG_SCHEDULE_STEPS, REG_BETA_STEP, REG_SCHEDULE_PERIOD};
    for (int c = 0; c < chains; c++) begin
      list.push_back(chain_register(c, CHAIN_SEED_LO));
      list.push_back(chain_register(c, CHAIN_SEED_HI));
      list.push_back(chain_register(c, CHAIN_START_BETA));
    end
    return list;
  endfunction

  function automatic logic [31:0] config_mask(logic [11:0] address);
    case (address)
      REG_PROBLEM_SIZE:    return 32'h7FF;
      REG_LOAD_COUNT:      return 32'h7FF;
      REG_EPOCH_LENGTH:    return 32'hFFFF;
      REG_EXCHANGE_ENABLE: return 32'h7;
      REG_SCHEDULE_STEPS:  return 32'hFFFF;
      REG_BETA_STEP:       return 32'hFFFF;
      REG_SCHEDULE_PERIOD: return '1;
      default:             return (address[7:0] == CHAIN_START_BETA[7:0]) ? 32'hFFFF : '1;
    endcase
  endfunction

  // Stored value of a write. The counts clamp the whole word, and
  // EPOCH_LENGTH clamps its field alone.
  function automatic logic [31:0] config_stored(logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    value = data & config_mask(address);
    case (address)
      REG_PROBLEM_SIZE,
      REG_LOAD_COUNT:    return (data == 0) ? 32'd1 : (data > 1024) ? 32'd1024 : data;
      REG_EPOCH_LENGTH:  return (data[15:0] < 256) ? 32'd256 : value;
      default:           return value;
    endcase
  endfunction

  task automatic test_ahb();
    logic [31:0]  data;
    logic [31:0]  original [int];
    logic [11:0]  address;
    logic [31:0]  value;
    ahb_request_t request;
    ahb_result_t  result;
    int           ids [$];
    logic [11:0]  read_only [$];
    logic [11:0]  unmapped [$];
    tern_problem  single;
    run_config_t  settings;
    longint       residence_seen [longint];
    logic [31:0]  low;
    logic [31:0]  high;
    tern_chain_model ahead;
    address_list_t   config_list;
    logic [127:0]    beats [];
    logic [31:0]     clamp_values [] = '{32'h0000_0800, 32'h0000_0400, 32'h0000_0401, 32'h0001_0003,
                                         32'h0003_0400, 32'h0001_00FF, 32'hFFFF_0000, 32'h8000_0000,
                                         32'hFFFF_FFFF, 32'h0000_1200};

    check_reset_values("after reset");

    // Configuration registers: random values, clamps, read back
    config_list = config_addresses();
    foreach (config_list[index]) begin
      address = config_list[index];
      if (address == REG_LOAD_COUNT)
        continue;
      value = $urandom();
      write_reg(address, value);
      read_expect(address, config_stored(address, value), '1, $sformatf("readback after writing %h", value));
    end
    write_reg(REG_PROBLEM_SIZE, 32'd0);
    read_expect(REG_PROBLEM_SIZE, 32'd1, '1, "PROBLEM_SIZE of 0");
    write_reg(REG_PROBLEM_SIZE, 32'd1025);
    read_expect(REG_PROBLEM_SIZE, 32'd1024, '1, "PROBLEM_SIZE of 1025");
    write_reg(REG_PROBLEM_SIZE, 32'd2047);
    read_expect(REG_PROBLEM_SIZE, 32'd1024, '1, "PROBLEM_SIZE of 2047");
    write_reg(REG_PROBLEM_SIZE, 32'd513);
    read_expect(REG_PROBLEM_SIZE, 32'd513, '1, "PROBLEM_SIZE of 513");
    write_reg(REG_EPOCH_LENGTH, 32'd255);
    read_expect(REG_EPOCH_LENGTH, 32'd256, '1, "EPOCH_LENGTH of 255");
    write_reg(REG_EPOCH_LENGTH, 32'd257);
    read_expect(REG_EPOCH_LENGTH, 32'd257, '1, "EPOCH_LENGTH of 257");
    write_reg(REG_EPOCH_LENGTH, 32'd0);
    read_expect(REG_EPOCH_LENGTH, 32'd256, '1, "EPOCH_LENGTH of 0");

    // Clamps against bits above the fields
    foreach (clamp_values[index]) begin
      write_reg(REG_PROBLEM_SIZE, clamp_values[index]);
      read_expect(REG_PROBLEM_SIZE, config_stored(REG_PROBLEM_SIZE, clamp_values[index]), '1,
                  $sformatf("PROBLEM_SIZE of %h", clamp_values[index]));
      write_reg(REG_EPOCH_LENGTH, clamp_values[index]);
      read_expect(REG_EPOCH_LENGTH, config_stored(REG_EPOCH_LENGTH, clamp_values[index]), '1,
                  $sformatf("EPOCH_LENGTH of %h", clamp_values[index]));
    end

    // LOAD_COUNT clamps, then three beats disarm it
    write_reg(REG_LOAD_COUNT, 32'd0);
    read_expect(REG_LOAD_COUNT, 32'd1, '1, "LOAD_COUNT of 0");
    write_reg(REG_LOAD_COUNT, 32'd5000);
    read_expect(REG_LOAD_COUNT, 32'd1024, '1, "LOAD_COUNT of 5000");
    foreach (clamp_values[index]) begin
      write_reg(REG_LOAD_COUNT, clamp_values[index]);
      read_expect(REG_LOAD_COUNT, config_stored(REG_LOAD_COUNT, clamp_values[index]), '1,
                  $sformatf("LOAD_COUNT of %h", clamp_values[index]));
    end
    read_reg(REG_STATUS, data);
    check_value("STATUS.LOADING while armed", 1'b1, data[0]);
    write_reg(REG_LOAD_COUNT, 32'd3);
    read_expect(REG_LOAD_COUNT, 32'd3, '1, "LOAD_COUNT of 3");
    load.expect_consume(3);
    beats = new[3];
    for (int beat = 0; beat < 3; beat++) begin
      beats[beat] = {$urandom(), $urandom(), $urandom(), $urandom()};
      load.send(beats[beat]);
    end
    problem.load(beats, 3);
    load.wait_drained(200);
    repeat (20) @(posedge clk);
    read_expect(REG_LOAD_COUNT, 32'd0, '1, "LOAD_COUNT after three beats");
    read_reg(REG_STATUS, data);
    check_value("STATUS.LOADING after the load", 1'b0, data[0]);

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{12'h028, 12'h02C, 12'h3FC, chain_register(0, 12'h02C), chain_register(0, 12'h0FC),
                 chain_register(0, 12'h300), 12'hFFC};
    if (chains < 3)
      unmapped.push_back(12'hC00);
    if (chains < 2)
      unmapped.push_back(12'h800);
    foreach (unmapped[index]) begin
      write_expect(unmapped[index], 32'hFFFF_FFFF, AHB_OKAY);
      read_expect(unmapped[index], 32'd0, '1, "unmapped address");
    end

    // Byte, halfword, doubleword and misaligned accesses end in ERROR
    write_reg(REG_SCHEDULE_PERIOD, 32'h1234_5678);
    for (int kind = 0; kind < 6; kind++) begin
      for (int write = 0; write < 2; write++) begin
        request = word_request(REG_SCHEDULE_PERIOD, write[0], 32'hCAFE_F00D);
        case (kind)
          0: request.size = 3'b000;
          1: request.size = 3'b001;
          2: request.size = 3'b011;
          3: request.address = REG_SCHEDULE_PERIOD + 12'd1;
          4: request.address = REG_SCHEDULE_PERIOD + 12'd2;
          default: request.address = REG_SCHEDULE_PERIOD + 12'd3;
        endcase
        ahb.transfer(request, data, result);
        check_value($sformatf("response to size %0d address %h %s", request.size, request.address,
                              write ? "write" : "read"), AHB_ERROR, result);
      end
    end
    read_expect(REG_SCHEDULE_PERIOD, 32'h1234_5678, '1, "SCHEDULE_PERIOD after refused writes");

    // IDLE, BUSY and deselected cycles between pipelined transfers
    request = word_request(REG_BETA_STEP, 1'b1, 32'h0000_0123);
    ids.push_back(ahb.post(request));
    request.trans = HTRANS_IDLE;
    ids.push_back(ahb.post(request));
    request = word_request(REG_BETA_STEP, 1'b0, '0);
    ids.push_back(ahb.post(request));
    request.trans = HTRANS_BUSY;
    request.address = REG_BETA_STEP + 12'd4;
    ids.push_back(ahb.post(request));
    request.trans = HTRANS_SEQ;
    ids.push_back(ahb.post(request));
    request.select = 1'b0;
    request.trans  = HTRANS_NONSEQ;
    ids.push_back(ahb.post(request));
    request = word_request(REG_SCHEDULE_STEPS, 1'b0, '0);
    request.size = 3'b000;
    ids.push_back(ahb.post(request));
    ids.push_back(ahb.post(word_request(REG_SCHEDULE_STEPS, 1'b1, 32'h0000_0042)));
    ids.push_back(ahb.post(word_request(REG_SCHEDULE_STEPS, 1'b0, '0)));
    foreach (ids[index])
      ahb.wait_done(ids[index]);
    check_value("pipelined write", AHB_OKAY, ahb.result_kind[ids[0]]);
    check_value("pipelined read response", AHB_OKAY, ahb.result_kind[ids[2]]);
    check_value("pipelined read data", 32'h123, ahb.result_data[ids[2]]);
    check_value("SEQ read after BUSY", AHB_OKAY, ahb.result_kind[ids[4]]);
    check_value("SEQ read data", 32'h1234_5678, ahb.result_data[ids[4]]);
    check_value("byte read inside a pipeline", AHB_ERROR, ahb.result_kind[ids[6]]);
    check_value("write after an ERROR", AHB_OKAY, ahb.result_kind[ids[7]]);
    check_value("read after an ERROR", 32'h42, ahb.result_data[ids[8]]);

    // A one-variable problem whose root alternates between 1 and 4095, so
    // that the residence counter carries into its high half every other step
    single = new();
    single.set_bias(0, 4095);
    load_lists(single, 2);
    settings = default_config(1);
    settings.exchange_enable = 3'b000;
    settings.start_beta[0]   = 16'h1000;
    settings.start_beta[1]   = 16'h1000;
    partner    = new(64'd0, 1'b0);
    model.link = partner;

    problem.set_size(1);
    ahead = new();
    ahead.configure(settings.start_beta[0], settings.seed[0]);
    ahead.start(problem, settings.epoch_length, settings.beta_step, settings.schedule_period, settings.schedule_steps);
    for (int step = 0; step < 3000; step++) begin
      residence_seen[longint'(ahead.residence)] = 1;
      if (ahead.at_boundary()) begin
        ahead.boundary_schedule_and_draw();
        ahead.finish_boundary();
      end
      void'(ahead.step());
    end

    start_run(settings);

    // Configuration is refused while RUN = 1
    foreach (config_list[index]) begin
      address = config_list[index];
      read_reg(address, original[index]);
      write_expect(address, ~original[index], AHB_ERROR);
      read_expect(address, original[index], '1, "configuration register written while RUN = 1");
    end
    write_expect(REG_CONTROL, control_value(1'b1, 1'b1), AHB_ERROR);
    write_expect(REG_CONTROL, control_value(1'b1, 1'b0), AHB_OKAY);
    write_expect(REG_ID, 32'h0, AHB_OKAY);
    write_expect(12'h3F0, 32'h0, AHB_OKAY);
    read_reg(REG_STATUS, data);
    for (int c = 0; c < chains; c++)
      check_true($sformatf("chain %0d state %0d while running", c, chain_state(data, c)),
                 chain_state(data, c) == STATE_STEPPING || chain_state(data, c) == STATE_SWEEPING);

    // RESIDENCE low then high is one value of the counter, even across a carry
    for (int sample = 0; sample < 40; sample++) begin
      read_reg(chain_register(0, CHAIN_RESIDENCE_LO), low);
      if (sample % 4 == 3)
        repeat (150) @(posedge clk);
      read_reg(chain_register(0, CHAIN_RESIDENCE_HI), high);
      check_true($sformatf("RESIDENCE read %h_%h is no value of the counter", high[15:0], low),
                 residence_seen.exists(longint'({high[15:0], low})));
      read_reg(chain_register(1 % chains, CHAIN_FLIPS_LO), low);
      read_reg(chain_register(1 % chains, CHAIN_FLIPS_HI), high);
      check_value("FLIPS_HI", 32'd0, high);
    end
    check_true("RESIDENCE never reached its high half", longint'(ahead.residence) > 64'h1_0000_0000);

    pause_run();
    compare_state("one-variable problem", 1'b1);

    // Read-only registers ignore writes, once START has defined them
    read_only = '{REG_ID, REG_STATUS};
    for (int c = 0; c < chains; c++) begin
      read_only.push_back(chain_register(c, CHAIN_BETA));
      read_only.push_back(chain_register(c, CHAIN_ENERGY));
      read_only.push_back(chain_register(c, CHAIN_BEST_ENERGY));
      read_only.push_back(chain_register(c, CHAIN_EPOCHS));
      read_only.push_back(chain_register(c, CHAIN_SPIN + 12'h7C));
      read_only.push_back(chain_register(c, CHAIN_BEST_SPIN));
    end
    foreach (read_only[index]) begin
      read_reg(read_only[index], original[index]);
      write_expect(read_only[index], ~original[index], AHB_OKAY);
      read_expect(read_only[index], original[index], '1, "read-only register after a write");
    end
  endtask

  // ==========================================================================
  // Test: load stream
  // ==========================================================================

  // Edges of a gapless stream, counted from its first forwarded beat while
  // the load agent still has beats to send
  bit pace_watch  = 1'b0;
  int pace_moved  = 0;
  int pace_missed = 0;

  always @(posedge clk)
    if (pace_watch && load_out_ready === 1'b1) begin
      if (load_out_valid === 1'b1)
        pace_moved++;
      else if (pace_moved > 0 && load.send_queue.size() != 0)
        pace_missed++;
    end

  task automatic test_load();
    tern_problem first;
    tern_problem second;
    run_config_t settings;
    partner    = new(64'd0, 1'b0);
    model.link = partner;

    load.gap_percent   = 30;
    load.stall_percent = 40;

    // Unarmed, every beat is forwarded
    for (int beat = 0; beat < 200; beat++)
      load.send({$urandom(), $urandom(), $urandom(), $urandom()});
    load.wait_drained(4000);
    check_value("beats forwarded while unarmed", 200, load.delivered);

    // A stream with no gaps against a stalling east side. One beat a cycle
    // through the skid buffer means that every edge with load_out_ready high
    // moves a beat while beats are still waiting at the input.
    load.gap_percent = 0;
    for (int beat = 0; beat < 400; beat++)
      load.send({$urandom(), $urandom(), $urandom(), $urandom()});
    pace_watch = 1'b1;
    load.wait_drained(4000);
    pace_watch = 1'b0;
    note($sformatf("load: %0d beats forwarded at the east side's pace, %0d east ready edges without a beat",
                   pace_moved, pace_missed));
    check_true("load: no beat forwarded with the input full", pace_moved > 300);
    check_value("load: east ready edges without a beat while the input was full", 0, pace_missed);
    check_value("beats forwarded with no gaps", 600, load.delivered);
    load.gap_percent = 30;

    // First problem, full size, with beats forwarded behind it
    first = new();
    first.build_random(mix64(64'(seed) + 64'd41), 1024);
    load_lists(first, 1024);
    for (int beat = 0; beat < 37; beat++)
      load.send({$urandom(), $urandom(), $urandom(), $urandom()});
    load.wait_drained(4000);
    check_value("beats taken at load_in", 600 + 1024 + 37, load.accepted);
    check_value("beats delivered at load_out", 600 + 37, load.delivered);
    check_value("beats consumed by the armed load", 1024, load.consumed);

    settings = default_config(1024);
    start_run(settings);
    wait_flips(0, 300);
    pause_run();
    compare_state("first problem", 1'b1);

    // Second problem over the first: an odd count clears half 1 of the
    // last word, and the variables above it keep the first problem's lists
    second = new();
    second.build_random(mix64(64'(seed) + 64'd43), 601);
    load_lists(second, 601);
    load.wait_drained(4000);
    check_value("beats consumed after the second load", 1024 + 601, load.consumed);

    // START with RUN = 0 over running chains clears their best spins
    settings = default_config(700);
    settings.seed[0] = mix64(64'(seed) + 64'd47);
    write_config(settings);
    problem.set_size(settings.size);
    config_now = settings;
    model_start(model, settings);
    write_reg(REG_CONTROL, control_value(1'b0, 1'b1));
    pause_run();
    compare_state("second problem after START", 1'b1);
    resume_run();
    wait_flips(0, 700);
    pause_run();
    compare_state("second problem", 1'b1);
    resume_run();
    wait_flips(0, 1300);
    pause_run();
    compare_state("second problem later", 1'b1);
    check_value("beats forwarded in all", 637, load.delivered);
    check_value("beats forwarded against beats delivered", load.forwarded, load.delivered);
  endtask

  // ==========================================================================
  // Test: host errors in the lists
  // ==========================================================================

  // Both links are enabled with their neighbours' live inputs held low, as
  // at the two ends of a row, so every boundary after the first is skipped.
  task automatic test_hosterr();
    tern_problem        source;
    run_config_t        settings;
    tern_instance_model probe;
    int                 sources [6] = '{0, 1, 2, 4, 5, 6};
    int                 wraps;
    bit                 at_wrap;
    partner           = new(64'd0, 1'b0);
    partner.west_live = 1'b0;
    model.link        = partner;
    link.partner      = partner;

    // Eight variables, three of them with a host error in their list
    source = new();
    source.build_host_errors(mix64(64'(seed) + 64'd51), 8);
    load_lists(source, 8);
    settings = default_config(8);
    settings.exchange_enable = 3'b111;
    start_run(settings);
    for (int round = 1; round <= 4; round++) begin
      wait_flips(0, 140 * round);
      pause_run();
      compare_state($sformatf("eight variables, pause %0d", round), 1'b1);
      resume_run();
    end
    pause_run();

    // Larger problem on the last chain alone
    source = new();
    source.build_host_errors(mix64(64'(seed) + 64'd53), 300);
    load_lists(source, 300);
    settings = default_config(300);
    settings.chain_enable    = 3'(1 << (chains - 1));
    settings.exchange_enable = 3'b111;
    start_run(settings);
    wait_flips(chains - 1, 700);
    pause_run();
    compare_state("300 variables, last chain", 1'b1);
    resume_run();

    // 400 steps take about 600 STATUS reads, so a chain held at the
    // initiator boundary 2 is reported here and not by the watchdog
    wait_flips(chains - 1, 1100, 3000);
    pause_run();
    compare_state("300 variables, later", 1'b1);
    check_value("EPOCHS after 1100 flips at both row ends", 32'd4, model.chain[chains - 1].read_epochs());

    // Field wrap. Six lists name variable 3 in every slot, with J adding up
    // to 4097 over its bias of 4095, so its field wraps to -8192 as the last
    // of them flips. Variable 3 then flips from 0 with dE = -8192, and the
    // change kept for its flipped spin is +8192, which needs bit 13.
    source = new();
    source.set_bias(3, 4095);
    foreach (sources[i]) begin
      source.set_bias(sources[i], -4096);
      for (int s = 0; s < (i < 5 ? 6 : 3); s++)
        source.set_slot(sources[i], s, 3, (i == 5 && s == 2) ? 33 : 127);
    end
    load_lists(source, 7);
    settings = default_config(7);
    problem.set_size(settings.size);

    probe = new(chains);
    model_start(probe, settings);
    for (int c = 0; c < chains; c++) begin
      wraps = 0;
      for (int step = 0; step < 200; step++) begin
        at_wrap = probe.chain[c].field[3] == 14'h2000 && !probe.chain[c].spin[3];
        if (probe.chain[c].step() == 3 && at_wrap)
          wraps++;
      end
      check_true($sformatf("field wrap: chain %0d never flips variable 3 at a field of -8192", c), wraps > 0);
    end

    start_run(settings);
    wait_flips(0, 60);
    pause_run();
    compare_state("field wrap, early", 1'b1);
    resume_run();
    wait_flips(0, 400);
    pause_run();
    compare_state("field wrap, later", 1'b1);
  endtask

  // ==========================================================================
  // Test: pause and readback
  // ==========================================================================

  task automatic test_pause();
    run_config_t settings;
    int          offsets [8] = '{-6, -2, -1, 0, 0, 1, 2, 5};
    int          boundary_flips;
    partner    = new(64'd0, 1'b0);
    model.link = partner;

    problem.build_random(mix64(64'(seed) + 64'd61), 1024);
    load_lists(problem, 1024);

    // Epoch of 300 steps, with a schedule step due at most boundaries
    settings = default_config(1024);
    settings.epoch_length    = 16'd300;
    settings.schedule_steps  = 16'd8;
    settings.beta_step       = 16'h0200;
    settings.schedule_period = 32'd200000;
    start_run(settings);
    check_east_live("pause, east link disabled", 1'b0);
    wait_flips(0, 20);
    pause_run();
    compare_state("pause at flip 20", 1'b1);
    resume_run();

    // Pauses just before, at and after boundaries
    foreach (offsets[index]) begin
      boundary_flips = 300 * (index / 2 + 1) + offsets[index];
      wait_flips(index % chains, boundary_flips);
      pause_run();
      compare_state($sformatf("pause %0d near flip %0d", index, boundary_flips), 1'b1);
      resume_run();
    end

    // The last chain disabled mid-epoch while paused, so that the model
    // drops it at the same flip, and the others run on alone
    if (chains > 1) begin
      wait_flips(0, 300 * 6 + 100);
      pause_run();
      compare_state("before the last chain is disabled", 1'b0);
      config_now.chain_enable[chains - 1] = 1'b0;
      write_reg(REG_CONTROL, control_value(1'b1, 1'b0));
      model.chain_enable[chains - 1] = 1'b0;
      wait_flips(0, 300 * 8 + 50);
      pause_run();
      compare_state("after the last chain was disabled", 1'b1);
    end
    else
      pause_run();

    // New SCHEDULE_PERIOD while paused
    // The threshold keeps the old periods already added and grows by the new
    // one at each later schedule step. Half the residence so far is used as
    // the new period, so that a threshold taken as (index + 1) x period
    // would lie far above the residence and hold back the next step.
    settings.schedule_period = 32'(model.chain[0].residence / 2);
    config_now.schedule_period = settings.schedule_period;
    write_reg(REG_SCHEDULE_PERIOD, settings.schedule_period);
    for (int c = 0; c < chains; c++)
      model.chain[c].schedule_period = settings.schedule_period;
    resume_run();
    wait_flips(0, 300 * 6 + 40);
    pause_run();
    compare_state("after a new SCHEDULE_PERIOD", 1'b0);

    // START with RUN = 0 sweeps and then pauses. A zero seed starts the
    // generator from its replacement value.
    settings.chain_enable = 3'((1 << chains) - 1);
    settings.seed[0]      = 64'd0;
    write_config(settings);
    config_now = settings;
    model_start(model, settings);
    write_reg(REG_CONTROL, control_value(1'b0, 1'b1));
    pause_run();
    compare_state("after START with RUN = 0", 1'b1);
    resume_run();
    wait_flips(0, 200);
    pause_run();
    compare_state("resumed after START with RUN = 0", 1'b1);
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  int transfer_cycles;
  int hclk_edges = 0;

  always @(posedge hclk)
    hclk_edges++;

  // Reference values used by the reset trials
  localparam logic [31:0] TARGET_OLD = 32'h0001_1111;
  localparam logic [31:0] TARGET_NEW = 32'h0002_2222;
  localparam logic [31:0] BYSTANDER  = 32'h0000_0333;
  localparam logic [31:0] LATER      = 32'h0004_4444;
  localparam logic [31:0] STEPS_OLD  = 32'h0000_0055;
  localparam logic [31:0] FRESH      = 32'h0000_0AAA;

  // Moves every later hclk edge by a third of a clk period
  task automatic rotate_hclk();
    rotate_hclk_by(period_ns / 3.0);
  endtask

  task automatic rotate_hclk_by(real shift);
    hclk_shift_ns = shift;
    @(posedge hclk);
    @(posedge hclk);
  endtask

  // The write of FRESH to SCHEDULE_STEPS took effect exactly when it was
  // answered OKAY. Without effect the register keeps idle_value.
  task automatic check_fresh_write(string tag, ahb_result_t result, logic [31:0] idle_value);
    logic [31:0] data;
    read_reg(REG_SCHEDULE_STEPS, data);
    check_true($sformatf("%s: write answered %s, SCHEDULE_STEPS %h, expected %h", tag, result_name(result), data,
                         result == AHB_OKAY ? FRESH : idle_value),
               result != AHB_ABORTED && data == (result == AHB_OKAY ? FRESH : idle_value));
  endtask

  // Waits until an access posted now is taken at the fifth hclk edge after
  // the core reset was released, or later, and must then be served.
  task automatic check_served(string tag, int released_edge);
    logic [31:0] data;
    ahb_result_t result;
    while (hclk_edges - released_edge < 3)
      @(posedge hclk);
    @(negedge hclk);
    ahb.read(REG_ID, data, result);
    check_value($sformatf("%s: response from the fifth hclk cycle after release", tag), AHB_OKAY, result);
  endtask

  // One trial: a read or write of SCHEDULE_PERIOD, a reset placed delay clk
  // cycles after the edge that drives its address phase, and a write to
  // SCHEDULE_STEPS taken in the first hclk cycle after the reset.
  task automatic reset_trial(int kind, bit write, int delay);
    ahb_request_t request;
    int           id;
    int           first_id;
    int           released_edge;
    ahb_result_t  result;
    logic [31:0]  data;
    bit           hits_core;
    bit           hits_fabric;
    bit           unperformed;
    realtime      launched;
    string        tag;

    hits_core   = kind != 1;
    hits_fabric = kind != 0;
    tag = $sformatf("%s reset, %s, %0d cycles in", kind == 0 ? "core" : kind == 1 ? "fabric" : "both",
                    write ? "write" : "read", delay);

    write_reg(REG_SCHEDULE_PERIOD, TARGET_OLD);
    write_reg(REG_BETA_STEP, BYSTANDER);
    write_reg(REG_SCHEDULE_STEPS, STEPS_OLD);

    @(negedge hclk);
    request = word_request(REG_SCHEDULE_PERIOD, write, TARGET_NEW);
    id      = ahb.post(request);
    @(posedge hclk);
    launched = $realtime;
    repeat (delay) @(posedge clk);
    #(0.3);

    // The transfer is taken one hclk after launch and sent after the decode
    // cycle. A core reset that takes effect before the core can see the
    // toggle through its synchronizer finds the access not performed, and
    // it takes effect up to four clk edges after rst_n falls.
    unperformed = $realtime - launched < 3.0 * hclk_period_ns - 2.0 * period_ns;

    // A fabric reset drives the first write in its last cycle. A core reset
    // alone is released just after the edge that drives it.
    if (hits_fabric) begin
      first_id = ahb.post(word_request(REG_SCHEDULE_STEPS, 1'b1, FRESH));
      fork
        if (hits_core)
          core_reset(core_reset_ns);
        ahb.reset_fabric(fabric_reset_cycles, 1'b1);
      join
    end
    else begin
      rst_n = 1'b0;
      #(core_reset_ns);
      ahb.wait_done(id);
      @(negedge hclk);
      first_id = ahb.post(word_request(REG_SCHEDULE_STEPS, 1'b1, FRESH));
      @(posedge hclk);
      #(0.3);
      rst_n = 1'b1;
    end
    released_edge = hclk_edges;
    ahb.wait_done(id);
    ahb.wait_done(first_id);

    // Interrupted transfer
    result = ahb.result_kind[id];
    data   = ahb.result_data[id];
    if (!hits_fabric) begin
      check_true($sformatf("%s: response %s, expected OKAY or ERROR", tag, result_name(result)),
                 result == AHB_OKAY || result == AHB_ERROR);
      if (unperformed)
        check_value($sformatf("%s: response to an access the core could not have performed", tag),
                    AHB_ERROR, result);
    end
    if (result == AHB_OKAY && !write)
      check_value($sformatf("%s: read data", tag), TARGET_OLD, data);

    // First write after the reset
    result = ahb.result_kind[first_id];
    if (kind == 0)
      check_value($sformatf("%s: write in the first hclk cycle after rst_n rises", tag), AHB_ERROR, result);
    if (kind == 1)
      check_value($sformatf("%s: write in the first hclk cycle after hresetn rises", tag), AHB_OKAY, result);
    if (hits_core)
      check_served(tag, released_edge);
    check_fresh_write(tag, result, hits_core ? 32'd0 : STEPS_OLD);

    // Nothing replayed
    if (hits_core) begin
      read_expect(REG_SCHEDULE_PERIOD, 32'd0, '1, {tag, ": SCHEDULE_PERIOD"});
      read_expect(REG_BETA_STEP, 32'd0, '1, {tag, ": BETA_STEP"});
      read_expect(REG_CONTROL, enable_mask() << 8, '1, {tag, ": CONTROL"});
    end
    else begin
      read_reg(REG_SCHEDULE_PERIOD, data);
      if (write)
        check_true($sformatf("%s: SCHEDULE_PERIOD %h, expected %h or %h", tag, data, TARGET_OLD, TARGET_NEW),
                   data == TARGET_OLD || data == TARGET_NEW);
      else
        check_value($sformatf("%s: SCHEDULE_PERIOD", tag), TARGET_OLD, data);
      read_expect(REG_BETA_STEP, BYSTANDER, '1, {tag, ": BETA_STEP"});
    end
    write_reg(REG_SCHEDULE_PERIOD, LATER);
    repeat (40) @(posedge clk);
    read_expect(REG_SCHEDULE_PERIOD, LATER, '1, {tag, ": SCHEDULE_PERIOD written after the reset"});
    read_expect(REG_SCHEDULE_STEPS, result == AHB_OKAY ? FRESH : hits_core ? 32'd0 : STEPS_OLD, '1,
                {tag, ": SCHEDULE_STEPS later"});
  endtask

  // Fabric reset with no access open, and a write taken in the first hclk
  // cycle after it
  task automatic fabric_pulse_trial(string tag);
    int          id;
    ahb_result_t result;

    write_reg(REG_SCHEDULE_STEPS, STEPS_OLD);
    id = ahb.post(word_request(REG_SCHEDULE_STEPS, 1'b1, FRESH));
    ahb.reset_fabric(fabric_reset_cycles, 1'b1);
    ahb.wait_done(id);
    result = ahb.result_kind[id];
    check_value($sformatf("%s: write in the first hclk cycle after hresetn rises", tag), AHB_OKAY, result);
    check_fresh_write(tag, result, STEPS_OLD);
  endtask

  // Core reset with a write taken at the given hclk edge after rst_n rises.
  // A probe while the fabric sees the core in reset gets one wait state.
  task automatic release_trial(string tag, int cycle);
    int          id;
    int          released_edge;
    ahb_result_t result;

    write_reg(REG_SCHEDULE_STEPS, STEPS_OLD);
    rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    id = ahb.post(word_request(REG_ID, 1'b0, '0));
    ahb.wait_done(id);
    check_value($sformatf("%s: read with the core in reset", tag), AHB_ERROR, ahb.result_kind[id]);
    check_value($sformatf("%s: hclk cycles with hreadyout 0 before the ERROR ends", tag), 2, ahb.result_cycles[id]);

    @(negedge hclk);
    if (cycle == 1)
      id = ahb.post(word_request(REG_SCHEDULE_STEPS, 1'b1, FRESH));
    @(posedge hclk);
    #(0.3);
    rst_n = 1'b1;
    released_edge = hclk_edges;
    if (cycle > 1) begin
      repeat (cycle - 2) @(posedge hclk);
      @(negedge hclk);
      id = ahb.post(word_request(REG_SCHEDULE_STEPS, 1'b1, FRESH));
    end
    ahb.wait_done(id);
    result = ahb.result_kind[id];
    if (cycle == 1)
      check_value($sformatf("%s: write taken in hclk cycle 1 after rst_n rises", tag), AHB_ERROR, result);
    if (cycle >= 5)
      check_value($sformatf("%s: write taken in hclk cycle %0d after rst_n rises", tag, cycle), AHB_OKAY, result);
    check_served(tag, released_edge);
    check_fresh_write(tag, result, 32'd0);
    note($sformatf("%s: write taken in hclk cycle %0d after rst_n rises, %s", tag, cycle, result_name(result)));
  endtask

  task automatic test_resets();
    run_config_t settings;
    tern_problem source;
    logic [31:0] data;
    logic [47:0] flips_before;
    logic [47:0] flips_after;
    ahb_result_t result;
    int          id;
    longint      delivered_before;
    partner    = new(64'd0, 1'b0);
    model.link = partner;

    // From the random start state, after minimum resets together
    check_reset_values("after minimum resets from a random state");
    source = new();
    source.build_random(mix64(64'(seed) + 64'd71), 64);
    load_lists(source, 64);
    settings = default_config(64);
    start_run(settings);
    wait_flips(0, 400);
    pause_run();
    compare_state("run after minimum resets", 1'b1);

    // Fabric reset alone in mid-traffic: the core runs on untouched
    load.gap_percent   = 20;
    load.stall_percent = 30;
    for (int beat = 0; beat < 120; beat++)
      load.send({$urandom(), $urandom(), $urandom(), $urandom()});
    resume_run();
    read_flips(0, flips_before);
    id = ahb.post(word_request(chain_register(0, CHAIN_ENERGY), 1'b0, '0));
    ahb.reset_fabric(fabric_reset_cycles, 1'b0);
    ahb.wait_done(id);
    read_reg(REG_STATUS, data);
    check_true($sformatf("chain 0 state %0d after a fabric reset, expected running", chain_state(data, 0)),
               chain_state(data, 0) == STATE_STEPPING || chain_state(data, 0) == STATE_SWEEPING);
    read_flips(0, flips_after);
    check_true("chains stopped during a fabric reset", flips_after > flips_before);
    load.wait_drained(3000);
    check_value("beats forwarded across a fabric reset", 120, load.delivered);
    pause_run();
    compare_state("run across a fabric reset", 1'b1);
    read_expect(REG_PROBLEM_SIZE, 32'd64, '1, "PROBLEM_SIZE after a fabric reset");

    // Core reset alone in mid-traffic
    delivered_before = load.delivered + load.dropped;
    for (int beat = 0; beat < 120; beat++)
      load.send({$urandom(), $urandom(), $urandom(), $urandom()});
    resume_run();
    repeat (300) @(posedge clk);
    id = ahb.post(word_request(chain_register(0, CHAIN_ENERGY), 1'b0, '0));
    #(0.4);
    core_reset(core_reset_ns);
    ahb.wait_done(id);
    check_true("read across a core reset ended without a response", ahb.result_kind[id] != AHB_ABORTED);
    for (int poll = 0; poll < 20; poll++) begin
      ahb.read(REG_ID, data, result);
      if (result == AHB_OKAY)
        break;
    end
    check_reset_values("after a core reset in mid-traffic");
    load.wait_drained(3000);
    check_value("beats delivered or lost across a core reset", 120, load.delivered + load.dropped - delivered_before);
    model = new(chains);
    model.link = partner;
    problem.set_size(1024);
    config_now.chain_enable = 3'((1 << chains) - 1);

    // Transfer length, then a reset in each cycle of a read and a write
    ahb.read(REG_ID, data, result);
    id = ahb.post(word_request(REG_ID, 1'b0, '0));
    ahb.wait_done(id);
    transfer_cycles = ahb.result_cycles[id] + 2;
    note($sformatf("a core access takes %0d hclk cycles", transfer_cycles));
    for (int write = 0; write < 2; write++) begin
      for (int delay = 0; delay <= 3 * transfer_cycles + 3; delay++)
        reset_trial(0, write[0], delay);
      for (int phase = 0; phase < 3; phase++) begin
        for (int delay = 0; delay <= 3 * transfer_cycles + 3; delay += 3)
          reset_trial(1, write[0], delay);
        rotate_hclk();
      end
      for (int delay = 0; delay <= 3 * transfer_cycles + 3; delay += 2)
        reset_trial(2, write[0], delay);
    end

    // Accesses right after a release, in each third of the clk period
    for (int phase = 0; phase < 3; phase++) begin
      fabric_pulse_trial($sformatf("idle fabric reset, phase %0d", phase));
      for (int cycle = 1; cycle <= 6; cycle++)
        release_trial($sformatf("core release, phase %0d", phase), cycle);
      rotate_hclk();
    end

    // Test mode bypasses the reset synchronizer
    test_mode = 1'b1;
    write_reg(REG_BETA_STEP, BYSTANDER);
    core_reset(core_reset_ns);
    for (int poll = 0; poll < 20; poll++) begin
      ahb.read(REG_ID, data, result);
      if (result == AHB_OKAY)
        break;
    end
    read_expect(REG_BETA_STEP, 32'd0, '1, "BETA_STEP after a core reset in test mode");
    test_mode = 1'b0;
  endtask

  // ==========================================================================
  // Test: fabric reset of minimum length after a START
  // ==========================================================================

  // Returns at the hclk edge that ends the transfer, 10 ps after it
  task automatic wait_done_exact(int id, output realtime end_edge);
    end_edge = $realtime;
    while (ahb.result_kind[id] == AHB_PENDING) begin
      @(posedge hclk);
      end_edge = $realtime;
      #(0.01);
    end
  endtask

  // An idle fabric reset leaves both toggles at 0, so that the next access
  // alone sets them to 1
  task automatic align_toggles();
    ahb.reset_fabric(fabric_reset_cycles, 1'b0);
  endtask

  task automatic check_config(string tag, run_config_t settings, logic [31:0] control);
    read_expect(REG_CONTROL, control, '1, {tag, ": CONTROL"});
    read_expect(REG_PROBLEM_SIZE, 32'(settings.size), '1, {tag, ": PROBLEM_SIZE"});
    read_expect(REG_EPOCH_LENGTH, 32'(settings.epoch_length), '1, {tag, ": EPOCH_LENGTH"});
    read_expect(REG_EXCHANGE_ENABLE, 32'(settings.exchange_enable), '1, {tag, ": EXCHANGE_ENABLE"});
    read_expect(REG_SCHEDULE_STEPS, 32'(settings.schedule_steps), '1, {tag, ": SCHEDULE_STEPS"});
    read_expect(REG_BETA_STEP, 32'(settings.beta_step), '1, {tag, ": BETA_STEP"});
    read_expect(REG_SCHEDULE_PERIOD, settings.schedule_period, '1, {tag, ": SCHEDULE_PERIOD"});
    for (int c = 0; c < chains; c++) begin
      read_expect(chain_register(c, CHAIN_SEED_LO), settings.seed[c][31:0], '1, $sformatf("%s: chain %0d SEED_LO", tag, c));
      read_expect(chain_register(c, CHAIN_SEED_HI), settings.seed[c][63:32], '1, $sformatf("%s: chain %0d SEED_HI", tag, c));
      read_expect(chain_register(c, CHAIN_START_BETA), 32'(settings.start_beta[c]), '1,
                  $sformatf("%s: chain %0d START_BETA", tag, c));
    end
  endtask

  // START with RUN = 1 as the only access since the toggles were aligned,
  // then hresetn after gap more hclk edges. A read of CONTROL is taken in
  // the first hclk cycle after the release. Returns the first FLIPS_LO of
  // chain 0 read after the reset, or in place of it when reset is 0.
  task automatic fabric_start_trial(run_config_t settings, int gap, bit reset, output logic [31:0] first_flips);
    int          id;
    int          first_id;
    realtime     end_edge;
    logic [31:0] data;
    logic [31:0] second_flips;
    logic [31:0] status;
    string       tag;

    tag = $sformatf("fabric reset %0d hclk after START%s", gap, reset ? "" : " (reference)");
    align_toggles();
    model_start(model, settings);
    config_now = settings;
    @(negedge hclk);
    id = ahb.post(word_request(REG_CONTROL, 1'b1, control_value(1'b1, 1'b1)));
    wait_done_exact(id, end_edge);
    check_value({tag, ": START response"}, AHB_OKAY, ahb.result_kind[id]);
    repeat (gap) @(posedge hclk);

    first_id = ahb.post(word_request(REG_CONTROL, 1'b0, '0));
    if (reset)
      ahb.reset_fabric(fabric_reset_cycles, 1'b1);
    else
      repeat (fabric_reset_cycles) @(posedge hclk);
    ahb.wait_done(first_id);
    check_value({tag, ": read taken in the first hclk cycle after the release"}, AHB_OKAY, ahb.result_kind[first_id]);
    if (ahb.result_kind[first_id] == AHB_OKAY)
      check_value({tag, ": CONTROL in that read"}, control_value(1'b1, 1'b0), ahb.result_data[first_id]);

    // The run goes on from the one START
    read_reg(chain_register(0, CHAIN_FLIPS_LO), first_flips);
    read_reg(REG_STATUS, status);
    for (int c = 0; c < chains; c++)
      if (gap >= 1000)
        check_value($sformatf("%s: chain %0d state, a sweep would mean a second START", tag, c), STATE_STEPPING,
                    chain_state(status, c));
      else
        check_true($sformatf("%s: chain %0d state %0d, expected sweeping or stepping", tag, c, chain_state(status, c)),
                   chain_state(status, c) == STATE_SWEEPING || chain_state(status, c) == STATE_STEPPING);
    check_config(tag, settings, control_value(1'b1, 1'b0));
    wait_flips(0, longint'(first_flips) + 20);
    read_reg(chain_register(0, CHAIN_FLIPS_LO), second_flips);
    check_true($sformatf("%s: FLIPS_LO went from %0d to %0d", tag, first_flips, second_flips),
               second_flips > first_flips);
    pause_run();
    compare_state(tag, 1'b0);
  endtask

  // START with RUN = 0, then a LOAD_COUNT write while beats stream in, and
  // hresetn from delay hclk edges after the edge that drives its address
  // phase, or with completed set, from delay hclk edges after the write has
  // ended. The load is armed once or not at all: the beats that leave
  // load_out are those that came in, less one block of exactly N in a row,
  // or less none. A write performed again after the release would re-arm
  // the load and take more.
  task automatic fabric_pending_trial(run_config_t settings, int delay, int phase, bit completed,
                                      inout int armed_count);
    localparam int COUNT = 24;
    localparam int BEATS = 240;
    int           id;
    int           first_id;
    int           removed;
    int           start_index;
    bit           contiguous;
    logic [127:0] beat;
    logic [31:0]  data;
    string        tag;

    tag = $sformatf("fabric reset %0d hclk %s a LOAD_COUNT write, phase %0d", delay,
                    completed ? "after" : "into", phase);
    align_toggles();
    write_reg(REG_CONTROL, control_value(1'b0, 1'b1));

    load.record_only = 1'b1;
    load.accepted_log.delete();
    load.delivered_log.delete();
    for (int index = 0; index < BEATS; index++)
      load.send({32'(delay), 32'(phase), 32'(index), $urandom()});
    while (load.accepted_log.size() < 30)
      @(posedge clk);

    @(negedge hclk);
    id = ahb.post(word_request(REG_LOAD_COUNT, 1'b1, 32'(COUNT)));
    @(posedge hclk);
    if (completed) begin
      ahb.wait_done(id);
      check_value({tag, ": LOAD_COUNT write"}, AHB_OKAY, ahb.result_kind[id]);
    end
    repeat (delay) @(posedge hclk);
    first_id = ahb.post(word_request(REG_STATUS, 1'b0, '0));
    ahb.reset_fabric(fabric_reset_cycles, 1'b1);
    ahb.wait_done(first_id);
    check_value({tag, ": read taken in the first hclk cycle after the release"}, AHB_OKAY, ahb.result_kind[first_id]);
    check_true($sformatf("%s: LOAD_COUNT write answered %s", tag, result_name(ahb.result_kind[id])),
               ahb.result_kind[id] == AHB_ABORTED || ahb.result_kind[id] == AHB_OKAY);

    load.wait_drained(4 * BEATS);
    repeat (60) @(posedge clk);
    load.record_only = 1'b0;

    // Beats out against beats in
    removed = load.accepted_log.size() - load.delivered_log.size();
    check_value({tag, ": beats taken at load_in"}, BEATS, load.accepted_log.size());
    check_true($sformatf("%s: %0d beats consumed, expected 0 or %0d", tag, removed, COUNT),
               removed == 0 || removed == COUNT);
    if (ahb.result_kind[id] == AHB_OKAY)
      check_value({tag, ": beats consumed by a write answered OKAY"}, COUNT, removed);
    if (removed == 0 || removed == COUNT) begin
      start_index = load.delivered_log.size();
      foreach (load.delivered_log[index])
        if (load.delivered_log[index] !== load.accepted_log[index]) begin
          start_index = index;
          break;
        end
      contiguous = 1'b1;
      for (int index = start_index; index < load.delivered_log.size(); index++)
        if (load.delivered_log[index] !== load.accepted_log[index + removed])
          contiguous = 1'b0;
      check_true($sformatf("%s: beats at load_out are not those at load_in less one block", tag), contiguous);
    end
    if (removed == COUNT)
      armed_count++;

    read_expect(REG_LOAD_COUNT, 32'd0, '1, {tag, ": LOAD_COUNT after the stream"});
    read_reg(REG_STATUS, data);
    check_value({tag, ": STATUS.LOADING after the stream"}, 1'b0, data[0]);
    check_config(tag, settings, control_value(1'b0, 1'b0));
  endtask

  // LOAD_COUNT write as the only access since the toggles were aligned, so
  // req_toggle is 1 and the write is still held when hresetn falls delay hclk
  // edges after the load took its beats. The clear of req_toggle at the third
  // low edge moves only a toggle at 1. Repeating an ordinary register write
  // changes nothing, but this one would arm the load again and take the beats
  // sent after the release.
  task automatic fabric_held_trial(int delay, int phase);
    localparam int COUNT = 16;
    logic [31:0] data;
    string       tag;

    tag = $sformatf("fabric reset %0d hclk after a LOAD_COUNT write with req_toggle at 1, phase %0d", delay, phase);
    align_toggles();
    write_reg(REG_LOAD_COUNT, 32'(COUNT));
    load.expect_consume(COUNT);
    for (int index = 0; index < COUNT; index++)
      load.send({32'(delay), 32'(phase), 32'(index), $urandom()});
    load.wait_drained(20 * COUNT);

    repeat (delay) @(posedge hclk);
    ahb.reset_fabric(fabric_reset_cycles, 1'b0);

    // Load disarmed, later beats forwarded
    read_expect(REG_LOAD_COUNT, 32'd0, '1, {tag, ": LOAD_COUNT after the release"});
    read_reg(REG_STATUS, data);
    check_value({tag, ": STATUS.LOADING after the release"}, 1'b0, data[0]);
    for (int index = 0; index < COUNT; index++)
      load.send({32'(delay), 32'(phase), 32'(COUNT + index), $urandom()});
    load.wait_drained(20 * COUNT);
  endtask

  task automatic test_fabricreset();
    run_config_t settings;
    logic [31:0] reference_flips;
    logic [31:0] flips;
    int          armed_count;
    int          completed_count;
    int          gaps [6] = '{0, 1, 2, 3, 5, 8};
    partner    = new(64'd0, 1'b0);
    model.link = partner;

    problem.build_random(mix64(64'(seed) + 64'd101), 128);
    load_lists(problem, 128);
    settings = default_config(128);
    settings.schedule_steps  = 16'd3;
    settings.beta_step       = 16'h0300;
    settings.schedule_period = 32'd40000;
    write_config(settings);
    problem.set_size(settings.size);

    // Chains stepping when the reset comes, well after the sweep of about
    // 2000 clk cycles, against a run without it
    fabric_start_trial(settings, 1500, 1'b0, reference_flips);
    fabric_start_trial(settings, 1500, 1'b1, flips);
    check_true($sformatf("fabric reset 1500 hclk after START: FLIPS_LO %0d after the reset, %0d at that point without it",
                         flips, reference_flips), flips >= reference_flips && reference_flips > 0);

    // Right after the START, at each third of the clk period
    for (int phase = 0; phase < 3; phase++) begin
      foreach (gaps[index])
        fabric_start_trial(settings, gaps[index], 1'b1, flips);
      rotate_hclk();
    end

    // An access pending when hresetn falls
    load.gap_percent   = 0;
    load.stall_percent = 0;
    armed_count = 0;
    for (int phase = 0; phase < 3; phase++) begin
      for (int delay = 0; delay <= 12; delay++)
        fabric_pending_trial(settings, delay, phase, 1'b0, armed_count);
      rotate_hclk();
    end

    // A write that has ended, held by the fabric when hresetn falls, at
    // nine phases of hclk against clk
    completed_count = 0;
    for (int phase = 0; phase < 9; phase++) begin
      for (int delay = 0; delay <= 2; delay++)
        fabric_pending_trial(settings, delay, phase, 1'b1, completed_count);
      rotate_hclk_by(period_ns / 9.0);
    end
    check_value("fabricreset: ended LOAD_COUNT writes that armed the load", 27, completed_count);
    note($sformatf("fabricreset: pending LOAD_COUNT write performed in %0d of 39 trials", armed_count));
    check_true("fabricreset: the pending write was never performed", armed_count > 0);
    check_true("fabricreset: the pending write was always performed", armed_count < 39);

    // An ended write held with req_toggle at 1
    for (int phase = 0; phase < 3; phase++) begin
      for (int delay = 0; delay <= 2; delay++)
        fabric_held_trial(delay, phase);
      rotate_hclk();
    end
  endtask

  // ==========================================================================
  // Test: core reset of minimum length after a START
  // ==========================================================================

  // START with RUN = 1 as the only access since the toggles were aligned,
  // and rst_n low for core_reset_ns from offset after the edge that ended
  // it. A START replayed after the release would leave RUN set or a chain
  // out of idle.
  task automatic core_start_trial(realtime offset);
    int          id;
    realtime     end_edge;
    ahb_result_t result;
    logic [31:0] data;
    string       tag;

    tag = $sformatf("core reset %.2f ns after START", offset);
    align_toggles();
    @(negedge hclk);
    id = ahb.post(word_request(REG_CONTROL, 1'b1, control_value(1'b1, 1'b1)));
    wait_done_exact(id, end_edge);
    check_value({tag, ": START response"}, AHB_OKAY, ahb.result_kind[id]);
    #(end_edge + offset - $realtime);
    core_reset(core_reset_ns);

    for (int poll = 0; poll < 40; poll++) begin
      ahb.read(REG_ID, data, result);
      if (result == AHB_OKAY)
        break;
    end
    check_value({tag, ": ID read after the release"}, AHB_OKAY, result);
    check_reset_values(tag);
    repeat (300) @(posedge clk);
    read_expect(REG_STATUS, 32'd0, '1, {tag, ": STATUS 300 clk later"});
    read_expect(REG_CONTROL, enable_mask() << 8, '1, {tag, ": CONTROL 300 clk later"});

    // The next access takes effect
    write_reg(REG_SCHEDULE_STEPS, FRESH);
    read_expect(REG_SCHEDULE_STEPS, FRESH, '1, {tag, ": SCHEDULE_STEPS written after the reset"});
    write_reg(REG_SCHEDULE_STEPS, 32'd0);
  endtask

  // SCHEDULE_PERIOD write as the only access since the toggles were aligned,
  // rst_n falling fall_step eighths of a clk period after the second clk edge
  // that follows the write's launch, and hresetn driven low at hclk edge
  // fabric_edge after the fall. The fabric launches at the third edge after
  // the one that drives the address phase and the core performs the write six
  // clk edges later, so step 8 performs it at the last edge before the core
  // reset acts.
  // The acknowledge of that write is then a one-cycle pulse, which can hold
  // req_toggle at 1 until the sixth hclk edge of the core reset. A core that
  // leaves reset while req_sync still shows the 1 and the fabric reset is
  // still seen copies it into ack_toggle for one cycle. Should the fabric see
  // that pulse after hresetn has risen but while it still sees the core in
  // reset, req_toggle takes the stale 1 and the core performs the held write
  // again.
  task automatic stale_ack_trial(realtime first_clk, int fall_step, int fabric_edge);
    int          id;
    ahb_result_t result;
    logic [31:0] data;
    string       tag;

    tag = $sformatf("core reset %0d/8 clk after the write's second clk edge, hresetn driven at hclk edge %0d",
                    fall_step, fabric_edge);
    align_toggles();
    @(negedge hclk);
    id = ahb.post(word_request(REG_SCHEDULE_PERIOD, 1'b1, TARGET_NEW));
    @(posedge hclk);
    #(3.0 * hclk_period_ns + first_clk + (1.0 + real'(fall_step) / 8.0) * period_ns + 0.01);

    fork
      core_reset(core_reset_ns);
      begin
        repeat (fabric_edge - 1) @(posedge hclk);
        #(0.3);
        ahb.reset_fabric(fabric_reset_cycles, 1'b0);
      end
    join
    ahb.wait_done(id);
    result = ahb.result_kind[id];
    check_true($sformatf("%s: write answered %s", tag, result_name(result)),
               result == AHB_OKAY || result == AHB_ERROR || result == AHB_ABORTED);

    for (int poll = 0; poll < 40; poll++) begin
      ahb.read(REG_ID, data, result);
      if (result == AHB_OKAY)
        break;
    end
    check_value({tag, ": ID read after both releases"}, AHB_OKAY, result);
    repeat (60) @(posedge clk);
    read_expect(REG_SCHEDULE_PERIOD, 32'd0, '1,
                {tag, ": SCHEDULE_PERIOD after both releases, not 0 if the held write was performed again"});
  endtask

  // Case CE-H8 of the Tern-SA interface specification, section 3.3
  task automatic stale_ack_sweep();
    realtime hclk_edge;
    realtime first_clk;

    @(posedge hclk);
    hclk_edge = $realtime;
    @(posedge clk);
    first_clk = $realtime - hclk_edge;
    for (int fabric_edge = 2; fabric_edge <= 5; fabric_edge++)
      for (int fall_step = 0; fall_step < 16; fall_step++)
        stale_ack_trial(first_clk, fall_step, fabric_edge);
    note($sformatf("stale acknowledge: 64 trials, rst_n %.3f ns, hresetn %0d hclk cycles", core_reset_ns,
                   fabric_reset_cycles));
  endtask

  task automatic test_corereset();
    run_config_t settings;
    realtime     hclk_edge;
    realtime     first_clk;
    partner    = new(64'd0, 1'b0);
    model.link = partner;

    problem.build_random(mix64(64'(seed) + 64'd111), 64);
    load_lists(problem, 64);
    settings = default_config(64);

    // The coupling store keeps its lists through a core reset, so every
    // trial runs the same problem from the registers' reset values
    for (int step = 0; step < 28; step++)
      core_start_trial(0.05 + 0.37 * step);

    // 10 ps after each clk edge of one hclk period. A fall just after the
    // clk edge that precedes an hclk edge clears ack_toggle one hclk edge
    // after the fabric first samples the core reset, which is the slowest
    // return of req_toggle to 0 and sets the shortest rst_n that passes.
    @(posedge hclk);
    hclk_edge = $realtime;
    @(posedge clk);
    first_clk = $realtime - hclk_edge;
    for (int index = 0; index < 3; index++)
      core_start_trial(first_clk + index * period_ns + 0.01);

    // A write's acknowledge cut short by the core reset, with hresetn
    // overlapping
    stale_ack_sweep();

    // A run after all of them still matches the model
    start_run(settings);
    wait_flips(0, 300);
    pause_run();
    compare_state("run after the core reset trials", 1'b1);
  endtask

  // ==========================================================================
  // Test: link neighbours reset during a handshake
  // ==========================================================================

  // The east neighbour resets with the request up and no answer (the
  // instance must withdraw and skip), right after its answer, and after the
  // request fell, at boundaries 2, 4 and 6. The west neighbour resets twice while its request waits
  // and asks again, which the instance must answer at the same boundary.
  task automatic test_linkreset();
    run_config_t settings;
    int          scheduled;
    int          swapped;
    int          stop_trials;

    if (!$value$plusargs("stops=%d", stop_trials))
      stop_trials = 16;

    problem.build_random(mix64(64'(seed) + 64'd81), 1024);
    load_lists(problem, 1024);
    settings = default_config(1024);
    settings.exchange_enable = 3'b111;

    // At position 0 the east boundaries are the even ones from 2 and the
    // west boundaries the odd ones
    partner              = new(mix64(64'(seed) + 64'd83), 1'b1);
    partner.east_skip[2] = 1'b1;
    model.link           = partner;
    link.partner         = partner;
    link.east_predicted  = 1'b1;
    link.east_fault[2]   = 1;
    link.east_fault[4]   = 2;
    link.east_fault[6]   = 3;
    link.west_fault[3]   = 1'b1;
    link.west_fault[7]   = 1'b1;
    predict(settings, 11, scheduled, swapped);
    note($sformatf("linkreset: %0d schedule steps and %0d beta swaps predicted", scheduled, swapped));

    link.west_enable = 1'b1;
    link.east_enable = 1'b1;
    repeat (4) @(posedge clk);
    start_run(settings);
    wait_epochs(0, 4);
    pause_run();
    compare_state("linkreset after epoch 4", 1'b0);
    resume_run();
    wait_epochs(0, 8);
    pause_run();
    compare_state("linkreset after epoch 8", 1'b1);

    note($sformatf("linkreset: west handshakes %0d, requests withdrawn %0d", link.west_count, link.west_withdrawn));
    check_value("east neighbour resets done", 3, link.east_faults);
    check_value("west neighbour resets done", 2, link.west_faults);
    check_true($sformatf("west handshakes %0d, expected at least 4", link.west_count), link.west_count >= 4);

    pause_run();
    timed_stops(stop_trials);
  endtask

  // ==========================================================================
  // Test: responder stopped around its decision
  // ==========================================================================

  // At odd boundary 2t + 1 the instance waits for the west request, which
  // the link agent holds back. RUN = 0 is launched, alone or followed by
  // EXCHANGE_ENABLE = 0, and the request rises offset clk cycles after the
  // launch edge, so that the stop lands before, during and after the
  // decision. With RUN alone the exchange must complete. With the link
  // disabled it completes or is skipped, and both sides must agree.
  task automatic timed_stops(int trials);
    run_config_t settings;
    int          scheduled;
    int          swapped;
    int          epoch;
    int          offset;
    int          id;
    int          disable_id;
    int          completed;
    int          skipped;
    bit          link_off;
    bit          live_dropped;
    longint      target;
    logic [31:0] low;
    logic [31:0] other;

    // A request held from the last run keeps live up, so it is withdrawn
    link.west_enable = 1'b0;
    while (link.west_busy())
      @(posedge clk);

    settings = default_config(1024);
    settings.exchange_enable = 3'b010;
    settings.seed[0] = mix64(64'(seed) + 64'd91);
    partner      = new(mix64(64'(seed) + 64'd93), 1'b0);
    model        = new(chains);
    model.link   = partner;
    link.partner = partner;
    link.east_enable = 1'b0;
    link.west_enable = 1'b1;
    link.west_manual = 1'b1;
    predict(settings, 2 * trials + 2, scheduled, swapped);
    start_run(settings);

    completed = 0;
    skipped   = 0;
    for (int trial = 0; trial < trials; trial++) begin
      epoch    = 2 * trial + 1;
      offset   = (trial % 2 == 1) ? 2 * trial + 8 : trial;
      link_off = trial % 2 == 1;

      // Both chains held at the barrier
      target = 256 * longint'(epoch + 1);
      for (int poll = 0; poll < 20000; poll++) begin
        read_reg(chain_register(0, CHAIN_FLIPS_LO), low);
        read_reg(chain_register(chains - 1, CHAIN_FLIPS_LO), other);
        if (longint'(low) >= target && longint'(other) >= target)
          break;
      end
      check_value($sformatf("stop trial %0d: chain 0 flips at boundary %0d", trial, epoch), target, low);
      check_value($sformatf("stop trial %0d: xw_out_live while waiting at boundary %0d", trial, epoch), 1'b1,
                  xw_out_live);

      // Stop, and the request offset clk cycles after the launch edge
      @(negedge hclk);
      id = ahb.post(word_request(REG_CONTROL, 1'b1, control_value(1'b0, 1'b0)));
      if (link_off)
        disable_id = ahb.post(word_request(REG_EXCHANGE_ENABLE, 1'b1, 32'd0));
      @(posedge hclk);
      repeat (offset) @(posedge clk);
      link.west_manual_epoch = epoch;
      link.west_acked        = 1'b0;
      link.west_go           = 1'b1;

      // live holds from the request until the acknowledge falls, unless the
      // link was disabled before the request was taken
      // A link disabled before the request rises leaves no request to raise
      live_dropped = 1'b0;
      do begin
        @(negedge clk);
        if (link_off && link.west_go && xw_out_live !== 1'b1 && ahb.result_kind[disable_id] != AHB_PENDING)
          link.west_go = 1'b0;
        if (link.west_open() && xw_out_live !== 1'b1 && !live_dropped) begin
          live_dropped = 1'b1;
          if (!link_off)
            fail($sformatf("stop trial %0d: xw_out_live fell before the acknowledge at boundary %0d", trial, epoch));
        end
      end while (link.west_busy());
      ahb.wait_done(id);
      if (link_off) begin
        ahb.wait_done(disable_id);
        check_value($sformatf("stop trial %0d: EXCHANGE_ENABLE write after RUN = 0", trial), AHB_OKAY,
                    ahb.result_kind[disable_id]);
      end
      note($sformatf("stop trial %0d: %s, request %0d clk after launch, exchange %s", trial,
                     link_off ? "RUN and link" : "RUN", offset, link.west_acked ? "completed" : "skipped"));
      if (link.west_acked)
        completed++;
      else begin
        skipped++;
        partner.west_skip[epoch] = 1'b1;
      end
      if (!link_off)
        check_true($sformatf("stop trial %0d: exchange at boundary %0d withdrawn after RUN = 0", trial, epoch),
                   link.west_acked);

      // Back to the run, with the model told of a skip
      pause_run();
      if (link_off) begin
        write_reg(REG_EXCHANGE_ENABLE, 32'(settings.exchange_enable));
        predict(settings, 2 * trials + 2, scheduled, swapped);
      end
      compare_state($sformatf("stop trial %0d, %s, offset %0d", trial, link_off ? "RUN and link" : "RUN", offset),
                    trial == trials - 1);
      resume_run();
    end
    note($sformatf("stops: %0d exchanges completed, %0d skipped", completed, skipped));
    link.west_manual = 1'b0;
    pause_run();
  endtask

  // ==========================================================================
  // Test: read data held through writes and resets
  // ==========================================================================

  // ahb_hrdata is compared with the held value at every falling hclk edge
  // while hrdata_watch is set. Only the first miss of each step is printed.
  bit          hrdata_watch = 1'b0;
  logic [31:0] hrdata_held;
  string       hrdata_step;

  always @(negedge hclk)
    if (hrdata_watch && hresetn === 1'b1 && ahb_hrdata !== hrdata_held) begin
      fail($sformatf("hrdata, %s: ahb_hrdata %h, expected %h", hrdata_step, ahb_hrdata, hrdata_held));
      hrdata_watch = 1'b0;
    end

  task automatic watched_write(string step, logic [11:0] address, logic [31:0] data, ahb_result_t expected);
    hrdata_step  = step;
    hrdata_watch = 1'b1;
    write_expect(address, data, expected);
    repeat (3) @(posedge hclk);
    hrdata_watch = 1'b0;
  endtask

  // An access refused for its size, which never reaches the core
  task automatic watched_refusal(string step);
    ahb_request_t request;
    ahb_result_t  result;
    logic [31:0]  data;
    hrdata_step  = step;
    hrdata_watch = 1'b1;
    request      = word_request(REG_BETA_STEP, 1'b1, 32'h0000_0777);
    request.size = 3'b000;
    ahb.transfer(request, data, result);
    check_value({step, ": response"}, AHB_ERROR, result);
    repeat (3) @(posedge hclk);
    hrdata_watch = 1'b0;
  endtask

  // The read's data is then the value held
  task automatic watched_read(string step, logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    hrdata_watch = 1'b0;
    read_reg(address, data);
    check_value({step, ": read data"}, expected, data);
    hrdata_held = data;
    hrdata_step = {"after ", step};
    @(negedge hclk);
    hrdata_watch = 1'b1;
    repeat (3) @(posedge hclk);
    hrdata_watch = 1'b0;
  endtask

  task automatic test_hrdata();
    logic [31:0] id_value;

    id_value = 32'h5445_0000 | 32'(chains);

    // Both resets after a read, then writes alone
    watched_read("ID read before both resets", REG_ID, id_value);
    fork
      core_reset(core_reset_ns);
      ahb.reset_fabric(fabric_reset_cycles, 1'b0);
    join
    repeat (8) @(posedge hclk);
    hrdata_held = '0;
    watched_write("SCHEDULE_PERIOD write after both resets", REG_SCHEDULE_PERIOD, 32'h0BAD_F00D, AHB_OKAY);
    watched_write("RUN = 1 after both resets", REG_CONTROL, control_value(1'b1, 1'b0), AHB_OKAY);
    watched_write("BETA_STEP write refused with RUN = 1 after both resets", REG_BETA_STEP, 32'h0000_0111,
                  AHB_ERROR);
    watched_write("RUN = 0 after both resets", REG_CONTROL, control_value(1'b0, 1'b0), AHB_OKAY);
    watched_read("first read after both resets", REG_SCHEDULE_PERIOD, 32'h0BAD_F00D);

    // Fabric reset alone after a read
    watched_write("RUN = 1 before the fabric reset", REG_CONTROL, control_value(1'b1, 1'b0), AHB_OKAY);
    watched_read("ID read before the fabric reset", REG_ID, id_value);
    ahb.reset_fabric(fabric_reset_cycles, 1'b0);
    hrdata_held = '0;
    watched_write("BETA_STEP write refused with RUN = 1 after the fabric reset", REG_BETA_STEP, 32'h0000_0222,
                  AHB_ERROR);
    watched_write("RUN = 0 after the fabric reset", REG_CONTROL, control_value(1'b0, 1'b0), AHB_OKAY);
    watched_write("SCHEDULE_STEPS write after the fabric reset", REG_SCHEDULE_STEPS, 32'h0000_0033, AHB_OKAY);
    watched_read("first read after the fabric reset", REG_SCHEDULE_STEPS, 32'h0000_0033);

    // The last read's data through writes and ERROR responses
    watched_write("BETA_STEP write after a read", REG_BETA_STEP, 32'h0000_0444, AHB_OKAY);
    watched_refusal("byte write after a read");
    watched_write("RUN = 1 after a read", REG_CONTROL, control_value(1'b1, 1'b0), AHB_OKAY);
    watched_write("BETA_STEP write refused with RUN = 1 after a read", REG_BETA_STEP, 32'h0000_0555, AHB_ERROR);
    watched_write("START refused with RUN = 1 after a read", REG_CONTROL, control_value(1'b1, 1'b1), AHB_ERROR);
    watched_write("RUN = 0 after a read", REG_CONTROL, control_value(1'b0, 1'b0), AHB_OKAY);
    watched_read("BETA_STEP read", REG_BETA_STEP, 32'h0000_0444);
  endtask

  // ==========================================================================
  // Test: START during a link role
  // ==========================================================================

  localparam real WAIT_LIMIT_US = 40.0;

  // Chain 0's FLIPS_LO polled until it reaches target or limit_us has
  // passed, and its EPOCHS then
  task automatic flips_within(longint target, real limit_us, output logic [31:0] flips, output logic [31:0] epochs);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      read_reg(chain_register(0, CHAIN_FLIPS_LO), flips);
      if (longint'(flips) >= target || $realtime > deadline)
        break;
    end
    read_reg(chain_register(0, CHAIN_EPOCHS), epochs);
  endtask

  task automatic epochs_within(int target, real limit_us, output logic [31:0] epochs);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      read_reg(chain_register(0, CHAIN_EPOCHS), epochs);
      if (int'(epochs) >= target || $realtime > deadline)
        break;
    end
  endtask

  // Chain 0 waiting in the work of the given boundary, with its flip count
  // and epoch count standing still
  task automatic check_held(string tag, int boundary);
    logic [31:0] flips;
    logic [31:0] epochs;
    logic [31:0] status;
    longint      target;

    target = longint'(config_now.epoch_length) * longint'(boundary + 1);
    flips_within(target, WAIT_LIMIT_US, flips, epochs);
    repeat (400) @(posedge clk);
    read_reg(chain_register(0, CHAIN_FLIPS_LO), flips);
    read_reg(chain_register(0, CHAIN_EPOCHS), epochs);
    read_reg(REG_STATUS, status);
    check_true($sformatf("%s: FLIPS %0d, EPOCHS %0d, state %0d, expected to wait at boundary %0d with FLIPS %0d, EPOCHS %0d and state 1",
                         tag, flips, epochs, chain_state(status, 0), boundary, target, boundary),
               longint'(flips) == target && int'(epochs) == boundary && chain_state(status, 0) == STATE_SWEEPING);
  endtask

  // A schedule step at every boundary, so that the step index of the
  // previous run differs from the new run's
  function automatic run_config_t restart_config(bit [2:0] exchange_enable, int variant);
    run_config_t settings;
    settings = default_config(256);
    settings.exchange_enable = exchange_enable;
    settings.schedule_steps  = 16'd6;
    settings.beta_step       = 16'h0100;
    settings.schedule_period = 32'd1;
    settings.seed[0]         = mix64(64'(seed) * 64'd173 + 64'(variant));
    settings.start_beta[0]   = 16'h0C00 + 16'(variant) * 16'h0340;
    return settings;
  endfunction

  // A neighbour of its own for each run, with the model run ahead
  function automatic void restart_partner(run_config_t settings, int variant, int epochs);
    int scheduled;
    int swapped;
    partner            = new(mix64(64'(seed) + 64'(181 + variant)), 1'b1);
    partner.step_limit = int'(settings.schedule_steps);
    model.link         = partner;
    link.partner       = partner;
    predict(settings, epochs, scheduled, swapped);
  endfunction

  // RUN = 0 on a chain waiting at a link boundary, which must stay there
  task automatic stop_at_boundary(string tag);
    logic [31:0] status;
    write_reg(REG_CONTROL, control_value(1'b0, 1'b0));
    repeat (300) @(posedge clk);
    read_reg(REG_STATUS, status);
    check_value({tag, ": state with RUN = 0 at the link boundary"}, STATE_SWEEPING, chain_state(status, 0));
  endtask

  task automatic wait_link_idle(string tag, real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while ((link.west_busy() || link.east_busy()) && $realtime < deadline)
      @(posedge clk);
    check_true({tag, ": link handshake still open"}, !link.west_busy() && !link.east_busy());
  endtask

  // At position 0 the chain answers its west neighbour at boundary 1, and
  // the link agent holds that request back. The previous run waits there
  // with RUN = 0 when START and RUN are written. In trial 0 the neighbour
  // stays live and silent, so the new run must pass boundary 0 and wait at
  // its own boundary 1. In trial 1 the request rises 1000 cycles into the
  // new run, and must be answered at the new run's boundary 1 with the
  // values registered there.
  task automatic test_restartresponder();
    run_config_t settings;
    logic [31:0] flips;
    string       tag;

    problem.build_random(mix64(64'(seed) + 64'd171), 256);
    load_lists(problem, 256);
    link.west_enable = 1'b0;
    link.east_enable = 1'b0;
    while (link.west_busy() || link.east_busy())
      @(posedge clk);
    xw_in_odd = 1'b0;
    repeat (8) @(posedge clk);
    link.east_predicted = 1'b0;
    link.west_manual    = 1'b1;
    link.west_go        = 1'b0;
    link.west_enable    = 1'b1;

    for (int trial = 0; trial < 2; trial++) begin
      if (trial == 0)
        tag = "restartresponder, silent neighbour";
      else
        tag = "restartresponder, request in epoch 0";

      // Previous run held at its boundary 1
      settings = restart_config(3'b010, 2 * trial);
      restart_partner(settings, 2 * trial, 2);
      start_run(settings);
      check_held({tag, ", previous run"}, 1);
      check_value({tag, ": xw_out_live of the previous run at boundary 1"}, 1'b1, xw_out_live);
      stop_at_boundary(tag);
      check_value({tag, ": xw_out_live after RUN = 0 at boundary 1"}, 1'b1, xw_out_live);

      // New run, answered at its own boundary 1
      settings = restart_config(3'b010, 2 * trial + 1);
      restart_partner(settings, 2 * trial + 1, 3);
      start_run(settings);
      link.west_manual_epoch = 1;
      link.west_acked        = 1'b0;
      if (trial == 0) begin
        check_held({tag, ", new run"}, 1);
        link.west_go = 1'b1;
      end
      else begin
        repeat (1000) @(posedge clk);
        link.west_go = 1'b1;
        repeat (2000) @(posedge clk);
        read_reg(chain_register(0, CHAIN_FLIPS_LO), flips);
        check_true($sformatf("%s: request answered before the new run's boundary 1, FLIPS %0d", tag, flips),
                   !link.west_acked);
      end
      wait_link_idle(tag, WAIT_LIMIT_US);
      check_true({tag, ": request of boundary 1 not answered"}, link.west_acked);
      pause_run();
      compare_state(tag, trial == 1);
    end
    link.west_manual = 1'b0;
    link.west_enable = 1'b0;
  endtask

  // At position 1 the chain offers east at boundaries 1 and 3. The east
  // neighbour keeps its answer of boundary 1 up, so the previous run waits
  // at boundary 3 for it to fall, and there RUN = 0 and then START and RUN
  // are written. In trial 0 the answer falls 1000 cycles into the new run,
  // and no offer may follow before the new run's boundary 1. In trial 1 it
  // stays up, so the new run must pass boundary 0, wait at its boundary 1
  // and offer its own values once it falls.
  task automatic test_restartinitiator();
    run_config_t settings;
    logic [31:0] flips;
    logic [31:0] epochs;
    tern_link_t  offer;
    string       tag;

    problem.build_random(mix64(64'(seed) + 64'd191), 256);
    load_lists(problem, 256);
    link.west_enable = 1'b0;
    link.east_enable = 1'b0;
    while (link.west_busy() || link.east_busy())
      @(posedge clk);
    link.west_manual = 1'b0;
    xw_in_odd = 1'b1;
    repeat (8) @(posedge clk);
    link.east_predicted = 1'b1;
    link.east_enable    = 1'b1;

    for (int trial = 0; trial < 2; trial++) begin
      if (trial == 0)
        tag = "restartinitiator, answer falls in epoch 0";
      else
        tag = "restartinitiator, answer held";

      // Previous run held at its boundary 3 by the answer of boundary 1
      settings = restart_config(3'b100, 4 + 2 * trial);
      restart_partner(settings, 4 + 2 * trial, 4);
      link.east_hold    = 1'b1;
      link.east_release = 1'b0;
      start_run(settings);
      check_held({tag, ", previous run"}, 3);
      check_value({tag, ": east handshakes of the previous run"}, 1, link.east_count);
      check_value({tag, ": xe_out_req of the previous run at boundary 3"}, 1'b0, xe_out_req);
      stop_at_boundary(tag);

      // New run
      settings = restart_config(3'b100, 5 + 2 * trial);
      restart_partner(settings, 5 + 2 * trial, 3);
      start_run(settings);
      if (trial == 0) begin
        repeat (1000) @(posedge clk);
        link.east_hold    = 1'b0;
        link.east_release = 1'b1;
        repeat (2000) @(posedge clk);
        read_reg(chain_register(0, CHAIN_FLIPS_LO), flips);
        foreach (link.east_log[boundary]) begin
          offer = link.east_log[boundary];
          fail($sformatf("%s: offer of energy %h, beta %h, rand %h, step index %0d made at FLIPS %0d of the new run, before its boundary 1",
                         tag, offer.energy, offer.beta, offer.random_value, offer.step, flips));
        end
      end
      else begin
        check_held({tag, ", new run"}, 1);
        check_value({tag, ": xe_in_ack still held"}, 1'b1, xe_in_ack);
        link.east_hold    = 1'b0;
        link.east_release = 1'b1;
      end

      // One offer, at the new run's boundary 1
      epochs_within(2, WAIT_LIMIT_US, epochs);
      wait_link_idle(tag, WAIT_LIMIT_US);
      link.east_release = 1'b0;
      check_value({tag, ": EPOCHS of the new run"}, 2, epochs);
      check_value({tag, ": east handshakes of the new run"}, 1, link.east_count);
      check_true({tag, ": no offer at the new run's boundary 1"}, link.east_log.exists(1));
      pause_run();
      compare_state(tag, trial == 1);
    end
    link.east_enable    = 1'b0;
    link.east_predicted = 1'b0;
  endtask

  // ==========================================================================
  // Test: states of a chain with RUN = 0
  // ==========================================================================

  // A read samples STATUS in one clk cycle, some 30 cycles after the read
  // before it, so a state shown for one cycle is missed by most reads. The
  // trials therefore move the reads against the event, and a search finds
  // the two delays between which the first read that shows state 3 changes.
  // At one of them the read before that one samples the last cycle before
  // the pause, where a chain that steps with RUN = 0 shows state 2. Every
  // trial starts at an hclk edge of one phase of the beat between the two
  // clocks, so that it meets the same pattern of edges.
  localparam int SEARCH_DELAY = 40;

  task automatic align_beat();
    do begin
      @(posedge hclk);
      #(0.01);
    end while (hclk_edges % 3 != 0);
  endtask

  // Lengthens the next hclk cycle by shift. The shift is set while hclk is
  // low, because the clock loop reads it at the rising edge and clears it
  // at the falling one.
  task automatic stretch_hclk(real shift);
    @(negedge hclk);
    #(0.01);
    hclk_shift_ns = shift;
    @(posedge hclk);
    @(posedge hclk);
  endtask

  // STATUS read back to back until the chain shows paused. Returns each
  // new state read, and the number of reads before the first paused one.
  task automatic states_until_paused(output string seen, output int reads);
    logic [31:0] status;
    int          state;
    int          previous;
    seen     = "";
    previous = -1;
    for (reads = 0; reads < 400; reads++) begin
      read_reg(REG_STATUS, status);
      state = chain_state(status, 0);
      if (state != previous)
        seen = {seen, $sformatf(" %0d", state)};
      previous = state;
      if (state == STATE_PAUSED)
        return;
    end
  endtask

  // With boundary 0, a START with RUN = 0 and the reads delay clk cycles
  // later. Otherwise the chain waits at that responder boundary, RUN = 0 is
  // written, the held-back request rises 40 + delay clk cycles after the
  // first read is posted, and boundary moves on to the next one.
  task automatic status_trial(inout int boundary, input int delay, output int reads);
    string seen;
    string tag;

    if (boundary == 0) begin
      tag = $sformatf("startpaused, START with RUN = 0, reads %0d clk later", delay);
      model_start(model, config_now);
      align_beat();
      write_reg(REG_CONTROL, control_value(1'b0, 1'b1));
      stretch_hclk(period_ns * delay);
      states_until_paused(seen, reads);
    end
    else begin
      tag = $sformatf("startpaused, boundary %0d ended with RUN = 0, request %0d clk after the first read", boundary,
                      40 + delay);
      check_held(tag, boundary);
      write_reg(REG_CONTROL, control_value(1'b0, 1'b0));
      link.west_manual_epoch = boundary;
      link.west_acked        = 1'b0;
      align_beat();
      fork
        states_until_paused(seen, reads);
        begin
          repeat (40 + delay) @(posedge clk);
          link.west_go = 1'b1;
        end
      join
      check_true({tag, ": request not answered"}, link.west_acked);
      resume_run();
      boundary += 2;
    end
    check_true($sformatf("%s: states read%s, expected 1 and then 3", tag, seen), seen == " 1 3");
  endtask

  task automatic status_search(string tag, inout int boundary);
    int reads_first;
    int reads;
    int low;
    int high;
    int middle;

    status_trial(boundary, 0, reads_first);
    status_trial(boundary, SEARCH_DELAY, reads);
    check_true($sformatf("%s: the reads showed paused at read %0d both with and without a delay of %0d clk", tag,
                         reads, SEARCH_DELAY), reads != reads_first);
    low  = 0;
    high = SEARCH_DELAY;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      status_trial(boundary, middle, reads);
      if (reads != reads_first)
        high = middle;
      else
        low = middle;
    end
    note($sformatf("%s: the first read that shows paused changes between delays of %0d and %0d clk", tag, low,
                   high));
  endtask

  // START with RUN = 0 sweeps and pauses. Then, at position 0 with the
  // west neighbour's requests held back and certain to be rejected, RUN = 0
  // is written while the chain waits at its responder boundaries, so that
  // the boundary work ends with RUN = 0 and no sweep.
  task automatic test_startpaused();
    run_config_t          settings;
    tern_rejected_partner rejecting;
    logic [31:0]          flips;
    int                   scheduled;
    int                   swapped;
    int                   boundary;

    problem.build_random(mix64(64'(seed) + 64'd201), 64);
    load_lists(problem, 64);
    link.west_enable = 1'b0;
    link.east_enable = 1'b0;
    while (link.west_busy() || link.east_busy())
      @(posedge clk);
    partner      = new(64'd0, 1'b0);
    model.link   = partner;
    link.partner = partner;
    settings = default_config(64);
    write_config(settings);
    problem.set_size(settings.size);
    config_now = settings;

    boundary = 0;
    status_search("startpaused, START with RUN = 0", boundary);
    read_reg(chain_register(0, CHAIN_FLIPS_LO), flips);
    check_value("startpaused, after the STARTs with RUN = 0: FLIPS_LO", 32'd0, flips);
    compare_state("startpaused, after the STARTs with RUN = 0", 1'b1);

    // Boundary work ended with RUN = 0
    xw_in_odd = 1'b0;
    repeat (8) @(posedge clk);
    rejecting    = new(mix64(64'(seed) + 64'd211));
    partner      = rejecting;
    model.link   = partner;
    link.partner = partner;
    settings.exchange_enable = 3'b010;
    settings.seed[0]         = mix64(64'(seed) + 64'd213);
    predict(settings, 20, scheduled, swapped);
    check_value("startpaused: beta swaps predicted", 0, swapped);
    link.west_manual = 1'b1;
    link.west_go     = 1'b0;
    link.west_enable = 1'b1;
    start_run(settings);
    boundary = 1;
    status_search("startpaused, boundary work ended with RUN = 0", boundary);
    pause_run();
    compare_state("startpaused, after the boundary trials", 1'b1);
    link.west_manual = 1'b0;
    link.west_enable = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    logic [31:0] id_value;
    ahb_result_t id_result;
    real         watchdog_us;
    int          odd_position;
    int          short_cycles;
    real         reset_length_ns;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if ($value$plusargs("odd=%d", odd_position))
      xw_in_odd = odd_position[0];
    if ($value$plusargs("reset_short=%d", short_cycles)) begin
      core_reset_ns       = CORE_RESET_NS - short_cycles * hclk_period_ns;
      fabric_reset_cycles = FABRIC_RESET_CYCLES - short_cycles;
    end
    if ($value$plusargs("core_reset_ns=%f", reset_length_ns))
      core_reset_ns = reset_length_ns;
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    if (core_reset_ns != CORE_RESET_NS || fabric_reset_cycles != FABRIC_RESET_CYCLES)
      note($sformatf("reset lengths off the minimums: rst_n %.3f ns, hresetn %0d hclk cycles", core_reset_ns,
                     fabric_reset_cycles));

    // Watchdog in simulated time
    watchdog_us = 1500.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %.0f us", test_name, watchdog_us));
        report_and_finish();
      end
    join_none

    reset_both();
    ahb.read(REG_ID, id_value, id_result);
    check_value("ID response", AHB_OKAY, id_result);
    chains = int'(id_value[1:0]);
    check_value("ID upper half", 16'h5445, id_value[31:16]);
    if (chains < 1 || chains > 3) begin
      fail($sformatf("ID gives %0d chains", chains));
      report_and_finish();
    end
    note($sformatf("test %s, seed %0d, %0d chains, hclk offset %.3f ns", test_name, seed, chains, hclk_offset_ns));

    problem = new();
    model   = new(chains);
    partner = new(64'd0, 1'b0);
    model.link = partner;
    link.partner = partner;
    config_now = default_config(1024);

    // Sign-off takes at most twelve runs, so hrdata, startpaused and the two
    // restart tests also run inside ahb, pause and linkreset
    case (test_name)
      "workload": test_workload();
      "reweight": test_reweight();
      "threshold": test_threshold();
      "ahb": begin
        test_ahb();
        test_hrdata();
      end
      "load":     test_load();
      "resets":   test_resets();
      "hosterr":  test_hosterr();
      "pause": begin
        test_pause();
        test_startpaused();
      end
      "linkreset": begin
        test_linkreset();
        test_restartresponder();
        test_restartinitiator();
      end
      "fabricreset": test_fabricreset();
      "corereset": test_corereset();
      "staleack":  stale_ack_sweep();
      "pairing":  test_pairing();
      "hrdata":   test_hrdata();
      "startpaused": test_startpaused();
      "restartresponder": test_restartresponder();
      "restartinitiator": test_restartinitiator();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("bus: %0d core accesses, %0d core errors, %0d refused, %0d idle cycles, longest wait %0d",
                   ahb_checker.core_phases, ahb_checker.core_errors, ahb_checker.illegal_phases,
                   ahb_checker.idle_phases, ahb_checker.max_wait));
    report_and_finish();
  end

endmodule
