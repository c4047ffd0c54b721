// ==========================================================================
// tern_tree.sv    Sum tree above the leaves
// ==========================================================================

module tern_tree (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          gate_clk,
  input  logic          gate_enable,
  input  logic          scan_en,

  // rebuild and repair
  input  logic          clear,
  input  logic          repair_valid,
  input  logic [7:0]    repair_word,
  input  logic [13:0]   repair_sum,
  input  logic [14:0]   repair_delta,

  // walk
  output logic [59:0]   level4,
  output logic [215:0]  level3,
  output logic [767:0]  level2,
  input  logic          read_enable,
  input  logic [5:0]    read_node,
  output logic [63:0]   level1,
  output logic [21:0]   root
);

  // ==========================================================================
  // Level 1 store
  // ==========================================================================

  logic [63:0] store_data;
  logic [63:0] write_mask;

  assign write_mask = 64'hFFFF << (16 * repair_word[1:0]);

  tern_sram_tree store (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_node),
    .read_data     (store_data),
    .write_enable  (repair_valid),
    .write_address (repair_word[7:2]),
    .write_data    ({4{2'b00, repair_sum}}),
    .write_mask    (write_mask)
  );

  // Store output register
  always_ff @(posedge clk) begin
    level1 <= store_data;
  end

  // A level-1 entry is written in the same cycle as the root that includes
  // it, and a walk reads the store no earlier than five cycles after that
  // root is final, so a read never meets a pending write.
  read_after_write : assert property (@(posedge clk) disable iff (!reset_n) !(read_enable && repair_valid));

  // ==========================================================================
  // Levels 2 to 5
  // ==========================================================================

  // Levels 2 to 4 hold children 0 to 2 of each parent only. Every level is
  // repaired by the deltas rather than summed from below, and the walk takes
  // a fourth child without reading it, so a fourth child's sum would reach
  // no output. A repair of a fourth child changes its ancestors only.
  logic [47:0] level2_group [16];
  logic [53:0] level3_group [4];

  logic [15:0] level2_read;
  logic [17:0] level3_read;
  logic [19:0] level4_read;

  logic [15:0] level2_next;
  logic [17:0] level3_next;
  logic [19:0] level4_next;
  logic [21:0] root_next;

  // A fourth child selects child 2, whose sum is then discarded.
  always_comb begin
    case (repair_word[3:2])
      2'd0:    level2_read = level2_group[repair_word[7:4]][0 +: 16];
      2'd1:    level2_read = level2_group[repair_word[7:4]][16 +: 16];
      default: level2_read = level2_group[repair_word[7:4]][32 +: 16];
    endcase
    case (repair_word[5:4])
      2'd0:    level3_read = level3_group[repair_word[7:6]][0 +: 18];
      2'd1:    level3_read = level3_group[repair_word[7:6]][18 +: 18];
      default: level3_read = level3_group[repair_word[7:6]][36 +: 18];
    endcase
    case (repair_word[7:6])
      2'd0:    level4_read = level4[0 +: 20];
      2'd1:    level4_read = level4[20 +: 20];
      default: level4_read = level4[40 +: 20];
    endcase
  end

  // Root and level 4 in the repair cycle
  always_comb begin
    if (clear) begin
      level4_next = '0;
      root_next   = '0;
    end else begin
      level4_next = level4_read + {{5{repair_delta[14]}}, repair_delta};
      root_next   = root + {{7{repair_delta[14]}}, repair_delta};
    end
  end

  // Levels 2 and 3 are read in the repair cycle and written one cycle
  // later, which splits their wide selects from their adders. The walk
  // reads them three and four cycles after the root is final, so the late
  // write is never seen early. A repair of the node written in the same
  // cycle takes the new sum.
  logic        late_valid;
  logic [5:0]  late_node;
  logic [14:0] late_delta;
  logic [15:0] late2_value;
  logic [17:0] late3_value;
  logic [15:0] late2_sum;
  logic [17:0] late3_sum;

  assign late2_sum = late2_value + {{1{late_delta[14]}}, late_delta};
  assign late3_sum = late3_value + {{3{late_delta[14]}}, late_delta};

  always_ff @(posedge clk) begin
    if (!reset_n)
      late_valid <= 1'b0;
    else
      late_valid <= repair_valid;
  end

  always_ff @(posedge clk) begin
    if (repair_valid) begin
      late_node  <= repair_word[7:2];
      late_delta <= repair_delta;
      if (late_valid && late_node == repair_word[7:2])
        late2_value <= late2_sum;
      else
        late2_value <= level2_read;
      if (late_valid && late_node[5:2] == repair_word[7:4])
        late3_value <= late3_sum;
      else
        late3_value <= level3_read;
    end
  end

  assign level2_next = clear ? '0 : late2_sum;
  assign level3_next = clear ? '0 : late3_sum;

  // One clock gate per node
  for (genvar n = 0; n < 48; n++) begin : level2_gate
    localparam logic [5:0] NODE = 6'(4 * (n / 3) + n % 3);

    logic        node_clock;
    logic [15:0] value;

    tern_clock_gate gate (
      .clk         (gate_clk),
      .enable      (gate_enable && (clear || (late_valid && late_node == NODE))),
      .test_enable (scan_en),
      .gated_clk   (node_clock)
    );

    always_ff @(posedge node_clock) begin
      value <= level2_next;
    end

    assign level2_group[n / 3][16*(n % 3) +: 16] = value;
    assign level2[16*n +: 16]                     = value;
  end

  for (genvar n = 0; n < 12; n++) begin : level3_gate
    localparam logic [3:0] NODE = 4'(4 * (n / 3) + n % 3);

    logic        node_clock;
    logic [17:0] value;

    tern_clock_gate gate (
      .clk         (gate_clk),
      .enable      (gate_enable && (clear || (late_valid && late_node[5:2] == NODE))),
      .test_enable (scan_en),
      .gated_clk   (node_clock)
    );

    always_ff @(posedge node_clock) begin
      value <= level3_next;
    end

    assign level3_group[n / 3][18*(n % 3) +: 18] = value;
    assign level3[18*n +: 18]                     = value;
  end

  for (genvar n = 0; n < 3; n++) begin : level4_gate
    logic        node_clock;
    logic [19:0] value;

    tern_clock_gate gate (
      .clk         (gate_clk),
      .enable      (gate_enable && (clear || (repair_valid && repair_word[7:6] == 2'(n)))),
      .test_enable (scan_en),
      .gated_clk   (node_clock)
    );

    always_ff @(posedge node_clock) begin
      value <= level4_next;
    end

    assign level4[20*n +: 20] = value;
  end

  logic root_clock;

  tern_clock_gate root_gate (
    .clk         (gate_clk),
    .enable      (gate_enable && (clear || repair_valid)),
    .test_enable (scan_en),
    .gated_clk   (root_clock)
  );

  always_ff @(posedge root_clock) begin
    root <= root_next;
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  logic [21:0] level4_total;

  assign level4_total = 22'(level4[0 +: 20]) + 22'(level4[20 +: 20]) + 22'(level4[40 +: 20]);

  root_covers : assert property (@(posedge clk) disable iff (!reset_n) !repair_valid || root >= level4_total);
  clear_late  : assert property (@(posedge clk) disable iff (!reset_n) !(clear && late_valid));

endmodule
