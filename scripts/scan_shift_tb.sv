// ==========================================================================
// scan_shift_tb.sv    Shift a pattern through every tern_sa scan chain
// ==========================================================================

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int SCAN_HALF  = 5000;
  localparam int MAX_CYCLES = 4096;
  localparam int TAIL       = 64;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         load_in_ready;
  logic         load_out_valid;
  logic [127:0] load_out_data;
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
  logic         xe_out_odd;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  int           length [CHAINS];
  bit           inverts [CHAINS];
  int           errors [CHAINS];
  int           first_error [CHAINS];
  int           compared [CHAINS];
  bit           history [CHAINS][MAX_CYCLES];

  tern_sa dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .load_in_valid  (1'b0),
    .load_in_data   (128'd0),
    .load_in_ready  (load_in_ready),
    .load_out_valid (load_out_valid),
    .load_out_data  (load_out_data),
    .load_out_ready (1'b0),
    .xw_in_req      (1'b0),
    .xw_in_energy   (24'd0),
    .xw_in_beta     (16'd0),
    .xw_in_rand     (12'd0),
    .xw_in_step     (16'd0),
    .xw_in_live     (1'b0),
    .xw_in_odd      (1'b0),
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
    .xe_out_odd     (xe_out_odd),
    .xe_in_live     (1'b0),
    .xe_in_ack      (1'b0),
    .xe_in_energy   (24'd0),
    .xe_in_beta     (16'd0),
    .xe_in_step     (16'd0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b010),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both scan clocks come from one tester clock, because no chain crosses
  // from one domain to the other.
  always #(SCAN_HALF) clk = !clk;
  always @(clk) hclk = clk;

  // ==========================================================================
  // Chain table
  // ==========================================================================

  initial begin
    string table_file;
    int    file;
    int    index;
    int    flops;
    int    inversions;
    int    longest;
    int    cycles;
    int    seed;
    int    failed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN_SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("SCAN_SHIFT FAIL: cannot read %s", table_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      errors[chain] = 0;
      compared[chain] = 0;
      first_error[chain] = -1;
    end
    while ($fscanf(file, "%d %d %d\n", index, flops, inversions) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index]  = flops;
        inverts[index] = inversions % 2;
      end
    end
    $fclose(file);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] > longest)
        longest = length[chain];
    cycles = longest + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT FAIL: a chain of %0d flops is longer than the testbench allows", longest);
      $finish;
    end

    // ========================================================================
    // Shift
    // ========================================================================

    // scan_in changes at the falling edge and scan_out is sampled there too,
    // so the value seen at cycle n left scan_in length cycles earlier.
    seed = 32'h5ca1_ab1e;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - length[chain]] ^ inverts[chain])) begin
            if (errors[chain] == 0)
              first_error[chain] = cycle;
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = $random(seed);
        scan_in[chain] = history[chain][cycle];
      end
    end

    // ========================================================================
    // Report
    // ========================================================================

    failed = 0;
    $display("chain  flops  inversions  compared  errors  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        failed++;
        $display("%5d  %5s  %10s  %8s  %6s  FAIL (not traced)", chain, "-", "-", "-", "-");
      end else if (errors[chain] != 0 || compared[chain] < TAIL) begin
        failed++;
        $display("%5d  %5d  %10s  %8d  %6d  FAIL (first at cycle %0d)", chain, length[chain],
                 inverts[chain] ? "odd" : "even", compared[chain], errors[chain], first_error[chain]);
      end else begin
        $display("%5d  %5d  %10s  %8d  %6d  PASS", chain, length[chain],
                 inverts[chain] ? "odd" : "even", compared[chain], errors[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN_SHIFT PASS: %0d chains shifted over %0d cycles", CHAINS, cycles);
    else
      $display("SCAN_SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
