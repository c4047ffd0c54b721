// ==========================================================================
// exchange_pair.sv    Two exchange units joined as in tern_pair
// ==========================================================================

module exchange_pair (
  input  logic        clk,
  input  logic        reset0_n,
  input  logic        reset1_n,

  // chain side, instance0
  input  logic [2:0]  exchange_enable0,
  input  logic        chain_enable0,
  input  logic        chain_live0,
  input  logic        chain_started0,
  input  logic        boundary_ready0,
  input  logic [23:0] energy0,
  input  logic [15:0] beta0,
  input  logic [15:0] step_index0,
  input  logic [11:0] exchange_rand0,
  input  logic [31:0] epoch_count0,
  input  logic        chain_odd0,
  output logic        west_odd0,
  output logic        boundary_go0,
  output logic        exchange_swap0,
  output logic [15:0] exchange_beta0,
  output logic [15:0] exchange_step0,

  // chain side, instance1
  input  logic [2:0]  exchange_enable1,
  input  logic        chain_enable1,
  input  logic        chain_live1,
  input  logic        chain_started1,
  input  logic        boundary_ready1,
  input  logic [23:0] energy1,
  input  logic [15:0] beta1,
  input  logic [15:0] step_index1,
  input  logic [11:0] exchange_rand1,
  input  logic [31:0] epoch_count1,
  input  logic        chain_odd1,
  output logic        west_odd1,
  output logic        boundary_go1,
  output logic        exchange_swap1,
  output logic [15:0] exchange_beta1,
  output logic [15:0] exchange_step1,

  // west link of instance0
  input  logic        xw_in_req,
  input  logic [23:0] xw_in_energy,
  input  logic [15:0] xw_in_beta,
  input  logic [11:0] xw_in_rand,
  input  logic [15:0] xw_in_step,
  input  logic        xw_in_live,
  input  logic        xw_in_odd,
  output logic        xw_out_live,
  output logic        xw_out_ack,
  output logic [23:0] xw_out_energy,
  output logic [15:0] xw_out_beta,
  output logic [15:0] xw_out_step,

  // east link of instance1
  output logic        xe_out_req,
  output logic [23:0] xe_out_energy,
  output logic [15:0] xe_out_beta,
  output logic [11:0] xe_out_rand,
  output logic [15:0] xe_out_step,
  output logic        xe_out_live,
  output logic        xe_out_odd,
  input  logic        xe_in_live,
  input  logic        xe_in_ack,
  input  logic [23:0] xe_in_energy,
  input  logic [15:0] xe_in_beta,
  input  logic [15:0] xe_in_step,

  // link from instance1 to instance0
  output logic        link_west_live,
  output logic        link_ack,
  output logic [23:0] link_west_energy,
  output logic [15:0] link_west_beta,
  output logic [15:0] link_west_step
);

  // ============================================================ Middle link ==

  logic        link_req;
  logic [23:0] link_east_energy;
  logic [15:0] link_east_beta;
  logic [11:0] link_rand;
  logic [15:0] link_east_step;
  logic        link_east_live;
  logic        link_odd;

  // =============================================================== Instances ==

  tern_exchange_instance0 exchange0 (
    .clk             (clk),
    .reset_n         (reset0_n),
    .exchange_enable (exchange_enable0),
    .chain_enable    (chain_enable0),
    .chain_live      (chain_live0),
    .chain_started   (chain_started0),
    .boundary_ready  (boundary_ready0),
    .energy          (energy0),
    .beta            (beta0),
    .step_index      (step_index0),
    .exchange_rand   (exchange_rand0),
    .epoch_count     (epoch_count0),
    .chain_odd       (chain_odd0),
    .west_odd        (west_odd0),
    .boundary_go     (boundary_go0),
    .exchange_swap   (exchange_swap0),
    .exchange_beta   (exchange_beta0),
    .exchange_step   (exchange_step0),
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
    .xe_out_req      (link_req),
    .xe_out_energy   (link_east_energy),
    .xe_out_beta     (link_east_beta),
    .xe_out_rand     (link_rand),
    .xe_out_step     (link_east_step),
    .xe_out_live     (link_east_live),
    .xe_out_odd      (link_odd),
    .xe_in_live      (link_west_live),
    .xe_in_ack       (link_ack),
    .xe_in_energy    (link_west_energy),
    .xe_in_beta      (link_west_beta),
    .xe_in_step      (link_west_step)
  );

  tern_exchange exchange1 (
    .clk             (clk),
    .reset_n         (reset1_n),
    .exchange_enable (exchange_enable1),
    .chain_enable    (chain_enable1),
    .chain_live      (chain_live1),
    .chain_started   (chain_started1),
    .boundary_ready  (boundary_ready1),
    .energy          (energy1),
    .beta            (beta1),
    .step_index      (step_index1),
    .exchange_rand   (exchange_rand1),
    .epoch_count     (epoch_count1),
    .chain_odd       (chain_odd1),
    .west_odd        (west_odd1),
    .boundary_go     (boundary_go1),
    .exchange_swap   (exchange_swap1),
    .exchange_beta   (exchange_beta1),
    .exchange_step   (exchange_step1),
    .xw_in_req       (link_req),
    .xw_in_energy    (link_east_energy),
    .xw_in_beta      (link_east_beta),
    .xw_in_rand      (link_rand),
    .xw_in_step      (link_east_step),
    .xw_in_live      (link_east_live),
    .xw_in_odd       (link_odd),
    .xw_out_live     (link_west_live),
    .xw_out_ack      (link_ack),
    .xw_out_energy   (link_west_energy),
    .xw_out_beta     (link_west_beta),
    .xw_out_step     (link_west_step),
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

endmodule
