// ==========================================================================
// tern_sa.sv    Tern-SA instance top
// ==========================================================================

module tern_sa #(
  parameter int CHAINS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // load stream, west
  input  logic         load_in_valid,
  input  logic [127:0] load_in_data,
  output logic         load_in_ready,

  // load stream, east
  output logic         load_out_valid,
  output logic [127:0] load_out_data,
  input  logic         load_out_ready,

  // exchange, west (responder)
  input  logic         xw_in_req,
  input  logic [23:0]  xw_in_energy,
  input  logic [15:0]  xw_in_beta,
  input  logic [11:0]  xw_in_rand,
  input  logic [15:0]  xw_in_step,
  input  logic         xw_in_live,
  input  logic         xw_in_odd,
  output logic         xw_out_live,
  output logic         xw_out_ack,
  output logic [23:0]  xw_out_energy,
  output logic [15:0]  xw_out_beta,
  output logic [15:0]  xw_out_step,

  // exchange, east (initiator)
  output logic         xe_out_req,
  output logic [23:0]  xe_out_energy,
  output logic [15:0]  xe_out_beta,
  output logic [11:0]  xe_out_rand,
  output logic [15:0]  xe_out_step,
  output logic         xe_out_live,
  output logic         xe_out_odd,
  input  logic         xe_in_live,
  input  logic         xe_in_ack,
  input  logic [23:0]  xe_in_energy,
  input  logic [15:0]  xe_in_beta,
  input  logic [15:0]  xe_in_step,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic reset_n;

  tern_reset_sync reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // ==========================================================================
  // Host
  // ==========================================================================

  logic        req_toggle;
  logic [11:2] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        ack_toggle;
  logic        status_okay;
  logic [31:0] response_data;

  logic        access_valid;
  logic [11:2] access_address;
  logic        access_write;
  logic [31:0] access_write_data;
  logic        access_error;
  logic [31:0] access_read_data;

  tern_host_ahb host_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .core_reset_n       (reset_n),
    .req_toggle         (req_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .ack_toggle         (ack_toggle),
    .status_okay        (status_okay),
    .response_data      (response_data)
  );

  tern_host_crossing host_crossing (
    .clk                (clk),
    .reset_n            (reset_n),
    .hresetn            (hresetn),
    .req_toggle         (req_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .ack_toggle         (ack_toggle),
    .status_okay        (status_okay),
    .response_data      (response_data),
    .access_valid       (access_valid),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_error       (access_error),
    .access_read_data   (access_read_data)
  );

  logic                 run;
  logic [CHAINS-1:0]    chain_enable;
  logic [CHAINS-1:0]    chain_start;
  logic [CHAINS-1:0]    chain_live;
  logic [10:0]          problem_size;
  logic [15:0]          epoch_length;
  logic [2:0]           exchange_enable;
  logic [15:0]          schedule_steps;
  logic [15:0]          beta_step;
  logic [31:0]          schedule_period;
  logic [CHAINS*64-1:0] seed;
  logic [CHAINS*16-1:0] start_beta;
  logic                 load_arm;
  logic [10:0]          load_count;
  logic [10:0]          load_remaining;
  logic                 store_busy;
  logic [CHAINS*2-1:0]  chain_status;
  logic [CHAINS*16-1:0] chain_beta;
  logic [CHAINS*16-1:0] chain_step;
  logic [CHAINS*24-1:0] chain_energy;
  logic [CHAINS*24-1:0] chain_best_energy;
  logic [CHAINS*48-1:0] chain_flips;
  logic [CHAINS*48-1:0] chain_residence;
  logic [CHAINS*32-1:0] chain_epochs;
  logic [4:0]           spin_word;
  logic                 spin_best;
  logic [CHAINS*32-1:0] chain_spin_data;

  tern_host_regs #(
    .CHAINS (CHAINS)
  ) host_regs (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_write_data (access_write_data),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .run               (run),
    .chain_enable      (chain_enable),
    .chain_start       (chain_start),
    .chain_live        (chain_live),
    .problem_size      (problem_size),
    .epoch_length      (epoch_length),
    .exchange_enable   (exchange_enable),
    .schedule_steps    (schedule_steps),
    .beta_step         (beta_step),
    .schedule_period   (schedule_period),
    .seed              (seed),
    .start_beta        (start_beta),
    .load_arm          (load_arm),
    .load_count        (load_count),
    .load_remaining    (load_remaining),
    .store_busy        (store_busy),
    .chain_status      (chain_status),
    .chain_beta        (chain_beta),
    .chain_energy      (chain_energy),
    .chain_best_energy (chain_best_energy),
    .chain_flips       (chain_flips),
    .chain_residence   (chain_residence),
    .chain_epochs      (chain_epochs),
    .spin_word         (spin_word),
    .spin_best         (spin_best),
    .chain_spin_data   (chain_spin_data)
  );

  // ==========================================================================
  // Load stream and coupling store
  // ==========================================================================

  logic         store_write_valid;
  logic [9:0]   store_write_index;
  logic         store_write_last;
  logic [127:0] store_write_data;

  tern_load load (
    .clk               (clk),
    .reset_n           (reset_n),
    .load_in_valid     (load_in_valid),
    .load_in_data      (load_in_data),
    .load_in_ready     (load_in_ready),
    .load_out_valid    (load_out_valid),
    .load_out_data     (load_out_data),
    .load_out_ready    (load_out_ready),
    .arm               (load_arm),
    .arm_count         (load_count),
    .remaining         (load_remaining),
    .store_write_valid (store_write_valid),
    .store_write_index (store_write_index),
    .store_write_last  (store_write_last),
    .store_write_data  (store_write_data)
  );

  logic [CHAINS-1:0]     couple_req;
  logic [CHAINS*10-1:0]  couple_index;
  logic [CHAINS-1:0]     couple_grant;
  logic [CHAINS-1:0]     couple_valid;
  logic [CHAINS*128-1:0] couple_list;

  tern_coupling_store #(
    .CHAINS (CHAINS)
  ) coupling_store (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .write_valid  (store_write_valid),
    .write_index  (store_write_index),
    .write_last   (store_write_last),
    .write_data   (store_write_data),
    .write_busy   (store_busy),
    .couple_req   (couple_req),
    .couple_index (couple_index),
    .couple_grant (couple_grant),
    .couple_valid (couple_valid),
    .couple_list  (couple_list)
  );

  // ==========================================================================
  // Chains
  // ==========================================================================

  logic [CHAINS-1:0]    boundary_ready;
  logic [CHAINS-1:0]    chain_restart;
  logic [CHAINS*12-1:0] exchange_rand;
  logic [CHAINS-1:0]    boundary_go;
  logic [CHAINS-1:0]    exchange_swap;
  logic [CHAINS*16-1:0] exchange_beta;
  logic [CHAINS*16-1:0] exchange_step;
  logic [CHAINS-1:0]    chain_started;
  logic                 instance_odd;
  logic [CHAINS-1:0]    chain_odd;

  for (genvar c = 0; c < CHAINS; c++) begin : chains
    tern_chain #(
      .INDEX (c)
    ) chain (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .problem_size    (problem_size),
      .epoch_length    (epoch_length),
      .start_beta      (start_beta[16*c +: 16]),
      .beta_step       (beta_step),
      .schedule_period (schedule_period),
      .schedule_steps  (schedule_steps),
      .seed            (seed[64*c +: 64]),
      .start           (chain_start[c]),
      .run             (run),
      .enable          (chain_enable[c]),
      .couple_req      (couple_req[c]),
      .couple_index    (couple_index[10*c +: 10]),
      .couple_grant    (couple_grant[c]),
      .couple_valid    (couple_valid[c]),
      .couple_list     (couple_list[128*c +: 128]),
      .boundary_ready  (boundary_ready[c]),
      .restart         (chain_restart[c]),
      .energy          (chain_energy[24*c +: 24]),
      .beta            (chain_beta[16*c +: 16]),
      .step_index      (chain_step[16*c +: 16]),
      .exchange_rand   (exchange_rand[12*c +: 12]),
      .epoch_count     (chain_epochs[32*c +: 32]),
      .instance_odd    (instance_odd),
      .position_odd    (chain_odd[c]),
      .boundary_go     (boundary_go[c]),
      .exchange_swap   (exchange_swap[c]),
      .exchange_beta   (exchange_beta[16*c +: 16]),
      .exchange_step   (exchange_step[16*c +: 16]),
      .status          (chain_status[2*c +: 2]),
      .best_energy     (chain_best_energy[24*c +: 24]),
      .flips           (chain_flips[48*c +: 48]),
      .residence       (chain_residence[48*c +: 48]),
      .spin_word       (spin_word),
      .spin_best       (spin_best),
      .spin_data       (chain_spin_data[32*c +: 32])
    );

    assign chain_started[c] = chain_status[2*c +: 2] != 2'd0;
  end

  // ==========================================================================
  // Exchange
  // ==========================================================================

  tern_exchange #(
    .CHAINS (CHAINS)
  ) exchange (
    .clk             (clk),
    .reset_n         (reset_n),
    .exchange_enable (exchange_enable),
    .chain_enable    (chain_enable),
    .chain_live      (chain_live),
    .chain_started   (chain_started),
    .boundary_ready  (boundary_ready),
    .chain_restart   (chain_restart),
    .energy          (chain_energy),
    .beta            (chain_beta),
    .step_index      (chain_step),
    .exchange_rand   (exchange_rand),
    .epoch_count     (chain_epochs),
    .chain_odd       (chain_odd),
    .west_odd        (instance_odd),
    .boundary_go     (boundary_go),
    .exchange_swap   (exchange_swap),
    .exchange_beta   (exchange_beta),
    .exchange_step   (exchange_step),
    .xw_in_req       (xw_in_req),
    .xw_in_energy    (xw_in_energy),
    .xw_in_beta      (xw_in_beta),
    .xw_in_rand      (xw_in_rand),
    .xw_in_step      (xw_in_step),
    .xw_in_live      (xw_in_live),
    .xw_in_odd       (xw_in_odd),
    .xw_out_live     (xw_out_live),
    .xw_out_ack      (xw_out_ack),
    .xw_out_energy   (xw_out_energy),
    .xw_out_beta     (xw_out_beta),
    .xw_out_step     (xw_out_step),
    .xe_out_req      (xe_out_req),
    .xe_out_energy   (xe_out_energy),
    .xe_out_beta     (xe_out_beta),
    .xe_out_rand     (xe_out_rand),
    .xe_out_step     (xe_out_step),
    .xe_out_live     (xe_out_live),
    .xe_out_odd      (xe_out_odd),
    .xe_in_live      (xe_in_live),
    .xe_in_ack       (xe_in_ack),
    .xe_in_energy    (xe_in_energy),
    .xe_in_beta      (xe_in_beta),
    .xe_in_step      (xe_in_step)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The flow stitches the chains after placement and reconnects scan_in and
  // scan_out, so in the RTL scan_in is left open and scan_out is tied low.
  assign scan_out = '0;

endmodule
