// ==========================================================================
// tern_weight_lane.sv    Field update and flip weight of one variable
// ==========================================================================

module tern_weight_lane (
  input  logic        clk,
  input  logic [15:0] beta,

  // stage 1 inputs
  input  logic [13:0] field_in,
  input  logic        spin_in,
  input  logic [11:0] field_add,
  input  logic        subtract,
  input  logic        active_in,

  // stage 2 input and stage 1 results
  input  logic        flip,
  output logic [14:0] energy_1,
  output logic        spin_1,

  // stage 3 outputs
  output logic [13:0] field_out,
  output logic        spin_out,
  output logic [11:0] weight_out
);

  localparam int ROWS  = 14;
  localparam int WIDTH = 30;

  // ==========================================================================
  // Stage 1: field and energy change
  // ==========================================================================

  logic [13:0] addend;
  logic [13:0] field_next;
  logic [14:0] energy_positive;
  logic [14:0] energy_negative;

  assign addend          = {{2{field_add[11]}}, field_add} ^ {14{subtract}};
  assign field_next      = field_in + addend + 14'(subtract);
  assign energy_positive = {field_next[13], field_next};
  assign energy_negative = -energy_positive;

  logic [13:0] field_1;
  logic [14:0] flipped_1;
  logic        active_1;

  // The change after a flip of this spin is kept too, because the flip
  // lane is known only after stage 1 has started.
  always_ff @(posedge clk) begin
    field_1   <= field_next;
    spin_1    <= spin_in;
    energy_1  <= spin_in ? energy_negative : energy_positive;
    flipped_1 <= spin_in ? energy_positive : energy_negative;
    active_1  <= active_in;
  end

  // ==========================================================================
  // Stage 2: product in carry-save form
  // ==========================================================================

  logic [14:0]           energy;
  logic                  not_positive;
  logic [ROWS*WIDTH-1:0] partial;
  logic [WIDTH-1:0]      reduced_sum;
  logic [WIDTH-1:0]      reduced_carry;

  assign energy       = flip ? flipped_1 : energy_1;
  assign not_positive = energy[14] || (energy == '0);

  // Only a positive change is multiplied, and it fits in 14 bits.
  for (genvar i = 0; i < ROWS; i++) begin : product_row
    assign partial[WIDTH*i +: WIDTH] = energy[i] ? (WIDTH'(beta) << i) : '0;
  end

  tern_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) product_reduce (
    .rows  (partial),
    .sum   (reduced_sum),
    .carry (reduced_carry)
  );

  logic [WIDTH-1:0] sum_2;
  logic [WIDTH-1:0] carry_2;
  logic             not_positive_2;
  logic             active_2;
  logic [13:0]      field_2;
  logic             spin_2;

  always_ff @(posedge clk) begin
    sum_2          <= reduced_sum;
    carry_2        <= reduced_carry;
    not_positive_2 <= not_positive;
    active_2       <= active_1;
    field_2        <= field_1;
    spin_2         <= spin_1 ^ flip;
  end

  // ==========================================================================
  // Stage 3: shift and table
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             beyond_table;
  logic [11:0]      table_value;
  logic [11:0]      shifted;
  logic [11:0]      weight_next;

  assign product      = sum_2 + carry_2;

  // A shift of 12 or more gives weight 1. Every table entry exceeds 2^11,
  // so a smaller shift never gives zero and needs no minimum.
  assign beyond_table = (product[WIDTH-1:16] != '0) || (product[15:14] == 2'b11);
  assign shifted      = table_value >> product[15:12];

  tern_exp_table exp_table (
    .index (product[11:7]),
    .value (table_value)
  );

  always_comb begin
    if (!active_2)
      weight_next = 12'd0;
    else if (not_positive_2)
      weight_next = 12'd4095;
    else if (beyond_table)
      weight_next = 12'd1;
    else
      weight_next = shifted;
  end

  always_ff @(posedge clk) begin
    weight_out <= weight_next;
    field_out  <= field_2;
    spin_out   <= spin_2;
  end

endmodule
