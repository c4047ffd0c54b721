// ==========================================================================
// tern_host_regs.sv    Configuration and status registers, core domain
// ==========================================================================

module tern_host_regs #(
  parameter int CHAINS = 1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // access from the crossing
  input  logic                 access_valid,
  input  logic [11:2]          access_address,
  input  logic                 access_write,
  input  logic [31:0]          access_write_data,
  output logic                 access_error,
  output logic [31:0]          access_read_data,

  // run control
  output logic                 run,
  output logic [CHAINS-1:0]    chain_enable,
  output logic [CHAINS-1:0]    chain_start,
  output logic [CHAINS-1:0]    chain_live,

  // configuration
  output logic [10:0]          problem_size,
  output logic [15:0]          epoch_length,
  output logic [2:0]           exchange_enable,
  output logic [15:0]          schedule_steps,
  output logic [15:0]          beta_step,
  output logic [31:0]          schedule_period,
  output logic [CHAINS*64-1:0] seed,
  output logic [CHAINS*16-1:0] start_beta,

  // load stream
  output logic                 load_arm,
  output logic [10:0]          load_count,
  input  logic [10:0]          load_remaining,
  input  logic                 store_busy,

  // chain status and readback
  input  logic [CHAINS*2-1:0]  chain_status,
  input  logic [CHAINS*16-1:0] chain_beta,
  input  logic [CHAINS*24-1:0] chain_energy,
  input  logic [CHAINS*24-1:0] chain_best_energy,
  input  logic [CHAINS*48-1:0] chain_flips,
  input  logic [CHAINS*48-1:0] chain_residence,
  input  logic [CHAINS*32-1:0] chain_epochs,
  output logic [4:0]           spin_word,
  output logic                 spin_best,
  input  logic [CHAINS*32-1:0] chain_spin_data
);

  // instance block word offsets
  localparam logic [7:0] WORD_ID              = 8'h00;
  localparam logic [7:0] WORD_CONTROL         = 8'h01;
  localparam logic [7:0] WORD_STATUS          = 8'h02;
  localparam logic [7:0] WORD_PROBLEM_SIZE    = 8'h03;
  localparam logic [7:0] WORD_LOAD_COUNT      = 8'h04;
  localparam logic [7:0] WORD_EPOCH_LENGTH    = 8'h05;
  localparam logic [7:0] WORD_EXCHANGE_ENABLE = 8'h06;
  localparam logic [7:0] WORD_SCHEDULE_STEPS  = 8'h07;
  localparam logic [7:0] WORD_BETA_STEP       = 8'h08;
  localparam logic [7:0] WORD_SCHEDULE_PERIOD = 8'h09;

  // chain block word offsets
  localparam logic [7:0] WORD_SEED_LO         = 8'h00;
  localparam logic [7:0] WORD_SEED_HI         = 8'h01;
  localparam logic [7:0] WORD_START_BETA      = 8'h02;
  localparam logic [7:0] WORD_BETA            = 8'h03;
  localparam logic [7:0] WORD_ENERGY          = 8'h04;
  localparam logic [7:0] WORD_BEST_ENERGY     = 8'h05;
  localparam logic [7:0] WORD_FLIPS_LO        = 8'h06;
  localparam logic [7:0] WORD_FLIPS_HI        = 8'h07;
  localparam logic [7:0] WORD_RESIDENCE_LO    = 8'h08;
  localparam logic [7:0] WORD_RESIDENCE_HI    = 8'h09;
  localparam logic [7:0] WORD_EPOCHS          = 8'h0A;
  localparam logic [2:0] GROUP_SPIN           = 3'b010;
  localparam logic [2:0] GROUP_BEST_SPIN      = 3'b100;

  localparam logic [31:0] ID_VALUE            = 32'h5445_0000 | 32'(CHAINS);
  localparam logic [1:0]  CHAIN_COUNT         = 2'(CHAINS);

  // A count written as 0 is stored as 1 and one above 1024 as 1024.
  function automatic logic [10:0] clamp_count(logic [31:0] value);
    if (value == 32'd0)
      return 11'd1;
    else if (value > 32'd1024)
      return 11'd1024;
    else
      return value[10:0];
  endfunction

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [1:0]  block;
  logic [7:0]  offset;
  logic [1:0]  chain_index;
  logic        instance_block;
  logic        chain_block;
  logic        config_target;
  logic        control_target;

  assign block          = access_address[11:10];
  assign offset         = access_address[9:2];
  assign chain_index    = block - 2'd1;
  assign instance_block = block == 2'd0;
  assign chain_block    = block != 2'd0 && chain_index < CHAIN_COUNT;
  assign control_target = instance_block && offset == WORD_CONTROL;

  always_comb begin
    config_target = 1'b0;
    if (instance_block && offset >= WORD_PROBLEM_SIZE && offset <= WORD_SCHEDULE_PERIOD)
      config_target = 1'b1;
    if (chain_block && offset <= WORD_START_BETA)
      config_target = 1'b1;
  end

  // ==========================================================================
  // Write checks
  // ==========================================================================

  logic write_cycle;
  logic write_refused;
  logic write_allowed;

  assign write_cycle   = access_valid && access_write;
  assign write_refused = run && (config_target || (control_target && access_write_data[1]));
  assign write_allowed = write_cycle && !write_refused;
  assign access_error  = write_cycle && write_refused;

  // ==========================================================================
  // Run control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run          <= 1'b0;
      chain_enable <= '1;
      chain_start  <= '0;
    end else begin
      chain_start <= '0;
      if (write_allowed && control_target) begin
        run          <= access_write_data[0];
        chain_enable <= access_write_data[8 +: CHAINS];
        if (access_write_data[1])
          chain_start <= access_write_data[8 +: CHAINS];
      end
    end
  end

  for (genvar c = 0; c < CHAINS; c++) begin : live
    assign chain_live[c] = run && chain_enable[c] && chain_status[2*c +: 2] != 2'd0;
  end

  // ==========================================================================
  // Load arming
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_arm   <= 1'b0;
      load_count <= '0;
    end else begin
      load_arm <= write_allowed && instance_block && offset == WORD_LOAD_COUNT;
      if (write_allowed && instance_block && offset == WORD_LOAD_COUNT)
        load_count <= clamp_count(access_write_data);
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic config_clock;

  // The gate stays open through reset so that the synchronous reset is seen.
  tern_clock_gate config_gate (
    .clk         (clk),
    .enable      (!reset_n || write_cycle),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!reset_n) begin
      problem_size    <= 11'd1024;
      epoch_length    <= 16'd256;
      exchange_enable <= '0;
      schedule_steps  <= '0;
      beta_step       <= '0;
      schedule_period <= '0;
    end else if (write_allowed && instance_block) begin
      case (offset)
        WORD_PROBLEM_SIZE:    problem_size    <= clamp_count(access_write_data);
        WORD_EPOCH_LENGTH:    epoch_length    <= access_write_data[15:0] < 16'd256 ? 16'd256 : access_write_data[15:0];
        WORD_EXCHANGE_ENABLE: exchange_enable <= access_write_data[2:0];
        WORD_SCHEDULE_STEPS:  schedule_steps  <= access_write_data[15:0];
        WORD_BETA_STEP:       beta_step       <= access_write_data[15:0];
        WORD_SCHEDULE_PERIOD: schedule_period <= access_write_data;
        default:              ;
      endcase
    end
  end

  for (genvar c = 0; c < CHAINS; c++) begin : chain_config
    logic        selected;
    logic [63:0] seed_value;
    logic [15:0] start_beta_value;

    assign selected = write_allowed && chain_block && chain_index == 2'(c);

    always_ff @(posedge config_clock) begin
      if (!reset_n) begin
        seed_value       <= '0;
        start_beta_value <= 16'h1000;
      end else if (selected) begin
        case (offset)
          WORD_SEED_LO:    seed_value[31:0]  <= access_write_data;
          WORD_SEED_HI:    seed_value[63:32] <= access_write_data;
          WORD_START_BETA: start_beta_value  <= access_write_data[15:0];
          default:         ;
        endcase
      end
    end

    assign seed[64*c +: 64]       = seed_value;
    assign start_beta[16*c +: 16] = start_beta_value;
  end

  // ==========================================================================
  // High-half latches
  // ==========================================================================

  logic [CHAINS*16-1:0] flips_high;
  logic [CHAINS*16-1:0] residence_high;
  logic                 read_cycle;

  assign read_cycle = access_valid && !access_write;

  for (genvar c = 0; c < CHAINS; c++) begin : high_latch
    logic        selected;
    logic [15:0] flips_latched;
    logic [15:0] residence_latched;

    assign selected = read_cycle && chain_block && chain_index == 2'(c);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        flips_latched     <= '0;
        residence_latched <= '0;
      end else begin
        if (selected && offset == WORD_FLIPS_LO)
          flips_latched <= chain_flips[48*c+32 +: 16];
        if (selected && offset == WORD_RESIDENCE_LO)
          residence_latched <= chain_residence[48*c+32 +: 16];
      end
    end

    assign flips_high[16*c +: 16]     = flips_latched;
    assign residence_high[16*c +: 16] = residence_latched;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] status_value;
  logic [31:0] control_value;

  assign spin_word = offset[4:0];
  assign spin_best = offset[7];

  always_comb begin
    status_value    = '0;
    status_value[0] = load_remaining != 11'd0 || store_busy;
    for (int c = 0; c < CHAINS; c++)
      status_value[8 + 2*c +: 2] = chain_status[2*c +: 2];
  end

  always_comb begin
    control_value                = '0;
    control_value[0]             = run;
    control_value[8 +: CHAINS]   = chain_enable;
  end

  // Spin data follows spin_word by one cycle. The address is held from the
  // capture, two cycles before the access executes.
  always_comb begin
    access_read_data = '0;
    if (instance_block) begin
      case (offset)
        WORD_ID:              access_read_data = ID_VALUE;
        WORD_CONTROL:         access_read_data = control_value;
        WORD_STATUS:          access_read_data = status_value;
        WORD_PROBLEM_SIZE:    access_read_data = 32'(problem_size);
        WORD_LOAD_COUNT:      access_read_data = 32'(load_remaining);
        WORD_EPOCH_LENGTH:    access_read_data = 32'(epoch_length);
        WORD_EXCHANGE_ENABLE: access_read_data = 32'(exchange_enable);
        WORD_SCHEDULE_STEPS:  access_read_data = 32'(schedule_steps);
        WORD_BETA_STEP:       access_read_data = 32'(beta_step);
        WORD_SCHEDULE_PERIOD: access_read_data = schedule_period;
        default:              access_read_data = '0;
      endcase
    end else if (chain_block) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_index == 2'(c)) begin
          if (offset[7:5] == GROUP_SPIN || offset[7:5] == GROUP_BEST_SPIN)
            access_read_data = chain_spin_data[32*c +: 32];
          else begin
            case (offset)
              WORD_SEED_LO:      access_read_data = seed[64*c +: 32];
              WORD_SEED_HI:      access_read_data = seed[64*c+32 +: 32];
              WORD_START_BETA:   access_read_data = 32'(start_beta[16*c +: 16]);
              WORD_BETA:         access_read_data = 32'(chain_beta[16*c +: 16]);
              WORD_ENERGY:       access_read_data = 32'(signed'(chain_energy[24*c +: 24]));
              WORD_BEST_ENERGY:  access_read_data = 32'(signed'(chain_best_energy[24*c +: 24]));
              WORD_FLIPS_LO:     access_read_data = chain_flips[48*c +: 32];
              WORD_FLIPS_HI:     access_read_data = 32'(flips_high[16*c +: 16]);
              WORD_RESIDENCE_LO: access_read_data = chain_residence[48*c +: 32];
              WORD_RESIDENCE_HI: access_read_data = 32'(residence_high[16*c +: 16]);
              WORD_EPOCHS:       access_read_data = chain_epochs[32*c +: 32];
              default:           access_read_data = '0;
            endcase
          end
        end
      end
    end
  end

endmodule
