// ==========================================================================
// tern_coupling_store.sv    Coupling lists, write assembly and read arbiter
// ==========================================================================

module tern_coupling_store #(
  parameter int CHAINS = 1
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // write port from the load stream
  input  logic                  write_valid,
  input  logic [9:0]            write_index,
  input  logic                  write_last,
  input  logic [127:0]          write_data,
  output logic                  write_busy,

  // read ports of the chains
  input  logic [CHAINS-1:0]     couple_req,
  input  logic [CHAINS*10-1:0]  couple_index,
  output logic [CHAINS-1:0]     couple_grant,
  output logic [CHAINS-1:0]     couple_valid,
  output logic [CHAINS*128-1:0] couple_list
);

  localparam logic [1:0] LAST_CHAIN = 2'(CHAINS - 1);

  // ==========================================================================
  // Write assembly
  // ==========================================================================

  logic         low_clock;
  logic         high_clock;
  logic         low_enable;
  logic         high_enable;
  logic [127:0] assembly_low;
  logic [127:0] assembly_high;
  logic         write_pending;
  logic         write_store;
  logic [7:0]   write_word;

  // An odd beat completes its word. An even beat that ends the load writes
  // its word with the upper half cleared.
  assign low_enable  = write_valid && !write_index[0];
  assign high_enable = write_valid && (write_index[0] || write_last);

  tern_clock_gate low_gate (
    .clk         (clk),
    .enable      (low_enable),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  tern_clock_gate high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge low_clock) begin
    assembly_low <= write_data;
  end

  always_ff @(posedge high_clock) begin
    assembly_high <= write_index[0] ? write_data : '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_pending <= 1'b0;
    else
      write_pending <= high_enable;
  end

  always_ff @(posedge clk) begin
    if (high_enable) begin
      write_store <= write_index[9];
      write_word  <= write_index[8:1];
    end
  end

  assign write_busy = write_pending;

  // ==========================================================================
  // Read arbiter, SRAMs and read registers
  // ==========================================================================

  logic [2*CHAINS-1:0] grant_all;
  logic [511:0]        read_data_all;

  for (genvar s = 0; s < 2; s++) begin : store
    logic              write_now;
    logic [CHAINS-1:0] request;
    logic [CHAINS-1:0] grant;
    logic [1:0]        last_grant;
    logic              read_start;
    logic [7:0]        read_word;
    logic [255:0]      sram_data;
    logic              read_done;
    logic              read_clock;
    logic [255:0]      read_register;

    assign write_now = write_pending && write_store == 1'(s);

    for (genvar c = 0; c < CHAINS; c++) begin : chain
      assign request[c] = couple_req[c] && couple_index[10*c+9] == 1'(s);
    end

    // Round robin, starting after the chain granted last. A write takes the
    // store for the cycle, and a refused chain keeps its request.
    always_comb begin
      grant      = '0;
      read_start = 1'b0;
      read_word  = '0;
      for (int step = 1; step <= CHAINS; step++) begin
        int candidate;
        candidate = int'(last_grant) + step;
        if (candidate >= CHAINS)
          candidate = candidate - CHAINS;
        if (!write_now && !read_start && request[candidate]) begin
          grant[candidate] = 1'b1;
          read_start       = 1'b1;
          read_word        = couple_index[10*candidate+1 +: 8];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n)
        last_grant <= LAST_CHAIN;
      else begin
        for (int c = 0; c < CHAINS; c++) begin
          if (grant[c])
            last_grant <= 2'(c);
        end
      end
    end

    tern_sram_coupling sram (
      .clk          (clk),
      .chip_enable  (write_now || read_start),
      .write_enable (write_now),
      .address      (write_now ? write_word : read_word),
      .write_data   ({assembly_high, assembly_low}),
      .read_data    (sram_data)
    );

    always_ff @(posedge clk) begin
      if (!reset_n)
        read_done <= 1'b0;
      else
        read_done <= read_start;
    end

    // SRAM output goes into this register before any logic.
    tern_clock_gate read_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      read_register <= sram_data;
    end

    assign grant_all[CHAINS*s +: CHAINS] = grant;
    assign read_data_all[256*s +: 256]   = read_register;
  end

  assign couple_grant = grant_all[0 +: CHAINS] | grant_all[CHAINS +: CHAINS];

  // ==========================================================================
  // Half select per chain
  // ==========================================================================

  // couple_valid comes exactly two cycles after the grant cycle.
  for (genvar c = 0; c < CHAINS; c++) begin : chain_read
    logic granted_first;
    logic granted_second;
    logic store_first;
    logic store_second;
    logic half_first;
    logic half_second;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        granted_first  <= 1'b0;
        granted_second <= 1'b0;
      end else begin
        granted_first  <= couple_grant[c];
        granted_second <= granted_first;
      end
    end

    always_ff @(posedge clk) begin
      store_first  <= couple_index[10*c+9];
      half_first   <= couple_index[10*c];
      store_second <= store_first;
      half_second  <= half_first;
    end

    logic [255:0] word;

    assign word                      = store_second ? read_data_all[511:256] : read_data_all[255:0];
    assign couple_valid[c]           = granted_second;
    assign couple_list[128*c +: 128] = half_second ? word[255:128] : word[127:0];
  end

endmodule
