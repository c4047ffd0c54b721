// ==========================================================================
// tern_pair.sv    Test top of two abutted instances
// ==========================================================================

module tern_pair (
  input  logic         clk,
  input  logic         rst0_n,
  input  logic         rst1_n,
  input  logic         hclk,
  input  logic         hresetn0,
  input  logic         hresetn1,

  // load stream, west of instance 0
  input  logic         load_in_valid,
  input  logic [127:0] load_in_data,
  output logic         load_in_ready,

  // load stream, east of instance 1
  output logic         load_out_valid,
  output logic [127:0] load_out_data,
  input  logic         load_out_ready,

  // exchange, west of instance 0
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

  // exchange, east of instance 1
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

  // AHB-Lite slave of instance 0
  input  logic         ahb0_hsel,
  input  logic [11:0]  ahb0_haddr,
  input  logic [1:0]   ahb0_htrans,
  input  logic         ahb0_hwrite,
  input  logic [2:0]   ahb0_hsize,
  input  logic [31:0]  ahb0_hwdata,
  input  logic         ahb0_hready,
  output logic         ahb0_hreadyout,
  output logic         ahb0_hresp,
  output logic [31:0]  ahb0_hrdata,

  // AHB-Lite slave of instance 1
  input  logic         ahb1_hsel,
  input  logic [11:0]  ahb1_haddr,
  input  logic [1:0]   ahb1_htrans,
  input  logic         ahb1_hwrite,
  input  logic [2:0]   ahb1_hsize,
  input  logic [31:0]  ahb1_hwdata,
  input  logic         ahb1_hready,
  output logic         ahb1_hreadyout,
  output logic         ahb1_hresp,
  output logic [31:0]  ahb1_hrdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // load stream between the instances
  logic         load_valid;
  logic [127:0] load_data;
  logic         load_ready;

  // exchange link between the instances
  logic         link_req;
  logic [23:0]  link_east_energy;
  logic [15:0]  link_east_beta;
  logic [11:0]  link_rand;
  logic [15:0]  link_east_step;
  logic         link_east_live;
  logic         link_odd;
  logic         link_west_live;
  logic         link_ack;
  logic [23:0]  link_west_energy;
  logic [15:0]  link_west_beta;
  logic [15:0]  link_west_step;

  // scan chains run through instance 0, then instance 1
  logic [15:0]  scan_middle;

  tern_sa instance0 (
    .clk            (clk),
    .rst_n          (rst0_n),
    .hclk           (hclk),
    .hresetn        (hresetn0),
    .load_in_valid  (load_in_valid),
    .load_in_data   (load_in_data),
    .load_in_ready  (load_in_ready),
    .load_out_valid (load_valid),
    .load_out_data  (load_data),
    .load_out_ready (load_ready),
    .xw_in_req      (xw_in_req),
    .xw_in_energy   (xw_in_energy),
    .xw_in_beta     (xw_in_beta),
    .xw_in_rand     (xw_in_rand),
    .xw_in_step     (xw_in_step),
    .xw_in_live     (xw_in_live),
    .xw_in_odd      (xw_in_odd),
    .xw_out_live    (xw_out_live),
    .xw_out_ack     (xw_out_ack),
    .xw_out_energy  (xw_out_energy),
    .xw_out_beta    (xw_out_beta),
    .xw_out_step    (xw_out_step),
    .xe_out_req     (link_req),
    .xe_out_energy  (link_east_energy),
    .xe_out_beta    (link_east_beta),
    .xe_out_rand    (link_rand),
    .xe_out_step    (link_east_step),
    .xe_out_live    (link_east_live),
    .xe_out_odd     (link_odd),
    .xe_in_live     (link_west_live),
    .xe_in_ack      (link_ack),
    .xe_in_energy   (link_west_energy),
    .xe_in_beta     (link_west_beta),
    .xe_in_step     (link_west_step),
    .ahb_hsel       (ahb0_hsel),
    .ahb_haddr      (ahb0_haddr),
    .ahb_htrans     (ahb0_htrans),
    .ahb_hwrite     (ahb0_hwrite),
    .ahb_hsize      (ahb0_hsize),
    .ahb_hwdata     (ahb0_hwdata),
    .ahb_hready     (ahb0_hready),
    .ahb_hreadyout  (ahb0_hreadyout),
    .ahb_hresp      (ahb0_hresp),
    .ahb_hrdata     (ahb0_hrdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_middle)
  );

  tern_sa instance1 (
    .clk            (clk),
    .rst_n          (rst1_n),
    .hclk           (hclk),
    .hresetn        (hresetn1),
    .load_in_valid  (load_valid),
    .load_in_data   (load_data),
    .load_in_ready  (load_ready),
    .load_out_valid (load_out_valid),
    .load_out_data  (load_out_data),
    .load_out_ready (load_out_ready),
    .xw_in_req      (link_req),
    .xw_in_energy   (link_east_energy),
    .xw_in_beta     (link_east_beta),
    .xw_in_rand     (link_rand),
    .xw_in_step     (link_east_step),
    .xw_in_live     (link_east_live),
    .xw_in_odd      (link_odd),
    .xw_out_live    (link_west_live),
    .xw_out_ack     (link_ack),
    .xw_out_energy  (link_west_energy),
    .xw_out_beta    (link_west_beta),
    .xw_out_step    (link_west_step),
    .xe_out_req     (xe_out_req),
    .xe_out_energy  (xe_out_energy),
    .xe_out_beta    (xe_out_beta),
    .xe_out_rand    (xe_out_rand),
    .xe_out_step    (xe_out_step),
    .xe_out_live    (xe_out_live),
    .xe_out_odd     (xe_out_odd),
    .xe_in_live     (xe_in_live),
    .xe_in_ack      (xe_in_ack),
    .xe_in_energy   (xe_in_energy),
    .xe_in_beta     (xe_in_beta),
    .xe_in_step     (xe_in_step),
    .ahb_hsel       (ahb1_hsel),
    .ahb_haddr      (ahb1_haddr),
    .ahb_htrans     (ahb1_htrans),
    .ahb_hwrite     (ahb1_hwrite),
    .ahb_hsize      (ahb1_hsize),
    .ahb_hwdata     (ahb1_hwdata),
    .ahb_hready     (ahb1_hready),
    .ahb_hreadyout  (ahb1_hreadyout),
    .ahb_hresp      (ahb1_hresp),
    .ahb_hrdata     (ahb1_hrdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_middle),
    .scan_out       (scan_out)
  );

endmodule
