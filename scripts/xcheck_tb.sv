// ==========================================================================
// xcheck_tb.sv    Unknown-output check of tern_sa after reset
// ==========================================================================

`timescale 1ps / 1ps

module xcheck_tb;

  localparam int CLK_HALF    = 556;
  localparam int HCLK_HALF   = 1667;
  localparam int CORE_RESET  = 18;
  localparam int HOST_RESET  = 6;
  localparam int AHB_RESET   = 2;
  localparam int RUN_CYCLES  = 400;

  localparam int CORE_RESET_TIME = 2 * CORE_RESET * CLK_HALF;
  localparam int HOST_RESET_TIME = 2 * HOST_RESET * HCLK_HALF;
  localparam int RST_N_TIME      = CORE_RESET_TIME > HOST_RESET_TIME ? CORE_RESET_TIME : HOST_RESET_TIME;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         load_in_valid = 1'b0;
  logic [127:0] load_in_data = '0;
  logic         load_out_ready = 1'b1;
  logic         load_in_ready;
  logic         load_out_valid;
  logic [127:0] load_out_data;

  logic         xw_in_req = 1'b0;
  logic [23:0]  xw_in_energy = '0;
  logic [15:0]  xw_in_beta = '0;
  logic [11:0]  xw_in_rand = '0;
  logic [15:0]  xw_in_step = '0;
  logic         xw_in_live = 1'b0;
  logic         xw_in_odd = 1'b0;
  logic         xw_out_live;
  logic         xw_out_ack;
  logic [23:0]  xw_out_energy;
  logic [15:0]  xw_out_beta;
  logic [15:0]  xw_out_step;

  logic         xe_in_live = 1'b0;
  logic         xe_in_ack = 1'b0;
  logic [23:0]  xe_in_energy = '0;
  logic [15:0]  xe_in_beta = '0;
  logic [15:0]  xe_in_step = '0;
  logic         xe_out_req;
  logic [23:0]  xe_out_energy;
  logic [15:0]  xe_out_beta;
  logic [11:0]  xe_out_rand;
  logic [15:0]  xe_out_step;
  logic         xe_out_live;
  logic         xe_out_odd;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  int           failures = 0;
  int           samples = 0;
  int           reads = 0;
  logic         checking = 1'b0;

  tern_sa dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The fabric clock starts a third of a core period late, so that the two
  // clocks never share an edge.
  always #(CLK_HALF) clk = !clk;

  initial begin
    #(370);
    forever #(HCLK_HALF) hclk = !hclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic expect_known(input string name, input logic [127:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        failures++;
        if (failures <= 20)
          $display("xcheck: %0t ps  %s[%0d] is %b", $time, name, bit_index, value[bit_index]);
        break;
      end
    end
  endtask

  // Outputs are sampled between edges of their own clock. load_out_data is
  // checked only while load_out_valid is high, and ahb_hrdata only at the end
  // of a read data phase, because neither is defined elsewhere. Every other
  // output, exchange data included, is reset.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      expect_known("load_in_ready",  load_in_ready,  1);
      expect_known("load_out_valid", load_out_valid, 1);
      expect_known("xw_out_live",    xw_out_live,    1);
      expect_known("xw_out_ack",     xw_out_ack,     1);
      expect_known("xw_out_energy",  xw_out_energy,  24);
      expect_known("xw_out_beta",    xw_out_beta,    16);
      expect_known("xw_out_step",    xw_out_step,    16);
      expect_known("xe_out_req",     xe_out_req,     1);
      expect_known("xe_out_energy",  xe_out_energy,  24);
      expect_known("xe_out_beta",    xe_out_beta,    16);
      expect_known("xe_out_rand",    xe_out_rand,    12);
      expect_known("xe_out_step",    xe_out_step,    16);
      expect_known("xe_out_live",    xe_out_live,    1);
      expect_known("xe_out_odd",     xe_out_odd,     1);
      expect_known("scan_out",       scan_out,       16);
      if (load_out_valid === 1'b1)
        expect_known("load_out_data", load_out_data, 128);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      expect_known("ahb_hreadyout", ahb_hreadyout, 1);
      expect_known("ahb_hresp",     ahb_hresp,     1);
    end
  end

  // ==========================================================================
  // Host read
  // ==========================================================================

  // One AHB-Lite read, with hrdata checked at the end of its data phase.
  task automatic host_read(input logic [11:0] address);
    @(posedge hclk);
    #(100);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #(100);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);
    reads++;
    expect_known("ahb_hrdata", ahb_hrdata, 32);
    $display("xcheck: read 0x%03h  hresp %b  hrdata %h", address, ahb_hresp, ahb_hrdata);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    fork
      begin
        repeat (AHB_RESET) @(posedge hclk);
        #(100);
        hresetn = 1'b1;
      end
      begin
        #(RST_N_TIME);
        rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("xcheck: both resets released at %0t ps", $time);

    repeat (RUN_CYCLES) @(posedge clk);
    host_read(12'h000);
    host_read(12'h008);
    repeat (20) @(posedge clk);

    if (samples == 0 || reads != 2)
      failures++;
    if (failures == 0)
      $display("XCHECK PASS: %0d core-clock samples, %0d reads, every control output known", samples, reads);
    else
      $display("XCHECK FAIL: %0d unknown values seen", failures);
    $finish;
  end

  // A read that never completes must not hang the script.
  initial begin
    #(2_000_000);
    $display("XCHECK FAIL: time-out at %0t ps", $time);
    $finish;
  end

endmodule
