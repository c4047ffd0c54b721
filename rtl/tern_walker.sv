// ==========================================================================
// tern_walker.sv    Random scaling and sum-tree walk for one step
// ==========================================================================

module tern_walker (
  input  logic          clk,
  input  logic          reset_n,

  input  logic          start,
  input  logic [23:0]   random,
  input  logic [21:0]   root,

  // tree
  input  logic [59:0]   level4,
  input  logic [215:0]  level3,
  input  logic [767:0]  level2,
  output logic          tree_read,
  output logic [5:0]    tree_node,
  input  logic [63:0]   level1,

  // leaves
  output logic          leaf_read,
  output logic [7:0]    leaf_word,
  input  logic [47:0]   leaf_weights,
  output logic          leaf_valid,
  output logic [3:0]    leaf_select,
  output logic [9:0]    variable,

  output logic          busy
);

  localparam int ROWS  = 22;
  localparam int WIDTH = 46;

  // Child j is the first whose running sum exceeds u. The three running
  // differences are formed in carry-save form, so each costs one adder.
  function automatic logic [23:0] pick(logic [21:0] u, logic [19:0] child0, logic [19:0] child1,
                                       logic [19:0] child2);
    logic [22:0] minuend;
    logic [22:0] term0;
    logic [22:0] term1;
    logic [22:0] term2;
    logic [22:0] first_sum;
    logic [22:0] first_carry;
    logic [22:0] second_sum;
    logic [22:0] second_carry;
    logic [22:0] less0;
    logic [22:0] less1;
    logic [22:0] less2;

    minuend      = {1'b0, u};
    term0        = ~{3'b000, child0};
    term1        = ~{3'b000, child1};
    term2        = ~{3'b000, child2};
    less0        = minuend + term0 + 23'd1;
    first_sum    = minuend ^ term0 ^ term1;
    first_carry  = ((minuend & term0) | (minuend & term1) | (term0 & term1)) << 1;
    less1        = first_sum + first_carry + 23'd2;
    second_sum   = first_sum ^ first_carry ^ term2;
    second_carry = ((first_sum & first_carry) | (first_sum & term2) | (first_carry & term2)) << 1;
    less2        = second_sum + second_carry + 23'd3;

    if (less0[22])
      return {2'd0, u};
    else if (less1[22])
      return {2'd1, less0[21:0]};
    else if (less2[22])
      return {2'd2, less1[21:0]};
    else
      return {2'd3, less2[21:0]};
  endfunction

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // phase[i] is set in cycle i of the walk, counted from the start cycle.
  logic [10:1] phase;

  always_ff @(posedge clk) begin
    if (!reset_n)
      phase <= '0;
    else
      phase <= {phase[9:1], start};
  end

  assign busy = |phase;

  // ==========================================================================
  // Cycles 0 and 1: u = (random * root) >> 24
  // ==========================================================================

  logic [ROWS*WIDTH-1:0] partial;
  logic [WIDTH-1:0]      reduced_sum;
  logic [WIDTH-1:0]      reduced_carry;

  for (genvar i = 0; i < ROWS; i++) begin : product_row
    assign partial[WIDTH*i +: WIDTH] = root[i] ? (WIDTH'(random) << i) : '0;
  end

  tern_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) product_reduce (
    .rows  (partial),
    .sum   (reduced_sum),
    .carry (reduced_carry)
  );

  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;

  // Captured every cycle, so the start pulse drives no enables here. Root
  // and random value hold still from the start cycle until the product is
  // used.
  always_ff @(posedge clk) begin
    product_sum   <= reduced_sum;
    product_carry <= reduced_carry;
  end

  // ==========================================================================
  // Cycles 2 to 10: one level per pick
  // ==========================================================================

  logic [21:0] u;
  logic [9:0]  node;
  logic [23:0] pick4;
  logic [23:0] pick3;
  logic [23:0] pick2;
  logic [23:0] pick1;
  logic [23:0] pick0;
  logic [53:0] level3_children;
  logic [47:0] level2_children;

  // u stays below the node it is walking, so each level uses its width only.
  assign pick4 = pick(u, level4[0 +: 20], level4[20 +: 20], level4[40 +: 20]);
  assign pick3 = pick(22'(u[19:0]), 20'(level3_children[0 +: 18]), 20'(level3_children[18 +: 18]),
                      20'(level3_children[36 +: 18]));
  assign pick2 = pick(22'(u[17:0]), 20'(level2_children[0 +: 16]), 20'(level2_children[16 +: 16]),
                      20'(level2_children[32 +: 16]));
  assign pick1 = pick(22'(u[15:0]), 20'(level1[0 +: 14]), 20'(level1[16 +: 14]), 20'(level1[32 +: 14]));
  assign pick0 = pick(22'(u[13:0]), 20'(leaf_weights[0 +: 12]), 20'(leaf_weights[12 +: 12]),
                      20'(leaf_weights[24 +: 12]));

  // Children of the next level go into registers at the end of each pick.
  // The wide part of the select uses the index already registered and only
  // the last 4:1 step waits for the pick. The tree holds children 0 to 2 of
  // each node only, because the walk takes the fourth child whenever the
  // first three are passed.
  logic [191:0] level2_quarter    [4];
  logic [53:0]  level3_candidates [4];
  logic [47:0]  level2_candidates [4];

  for (genvar j = 0; j < 4; j++) begin : candidate
    assign level2_quarter[j]    = level2[192*j +: 192];
    assign level3_candidates[j] = level3[54*j +: 54];
    assign level2_candidates[j] = level2_quarter[node[1:0]][48*j +: 48];
  end

  always_ff @(posedge clk) begin
    if (phase[2])
      level3_children <= level3_candidates[pick4[23:22]];
    if (phase[3])
      level2_children <= level2_candidates[pick3[23:22]];
  end

  always_ff @(posedge clk) begin
    if (phase[1])
      u <= 22'((product_sum + product_carry) >> 24);
    else if (phase[2])
      u <= pick4[21:0];
    else if (phase[3])
      u <= pick3[21:0];
    else if (phase[4])
      u <= pick2[21:0];
    else if (phase[7])
      u <= pick1[21:0];
  end

  // The index is reset because it doubles as the coupling request index.
  always_ff @(posedge clk) begin
    if (!reset_n)
      node <= '0;
    else if (phase[2])
      node <= {8'd0, pick4[23:22]};
    else if (phase[3] || phase[4] || phase[7] || phase[10])
      node <= {node[7:0], phase[3] ? pick3[23:22] : phase[4] ? pick2[23:22] : phase[7] ? pick1[23:22] : pick0[23:22]};
  end

  always_ff @(posedge clk) begin
    leaf_select <= phase[10] ? 4'b0001 << pick0[23:22] : 4'b0000;
  end

  assign tree_read   = phase[5];
  assign tree_node   = node[5:0];
  assign leaf_read   = phase[8];
  assign leaf_word   = node[7:0];
  assign leaf_valid  = phase[10];
  assign variable    = node;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  scaled_below_root : assert property (@(posedge clk) disable iff (!reset_n) !phase[2] || u < root);

  level4_in_child : assert property (@(posedge clk) disable iff (!reset_n)
    !phase[2] || pick4[21:20] == 2'b00 && (pick4[23:22] == 2'd3 || pick4[19:0] < level4[20*pick4[23:22] +: 20]));
  level3_in_child : assert property (@(posedge clk) disable iff (!reset_n)
    !phase[3] || pick3[21:18] == '0 && (pick3[23:22] == 2'd3 || pick3[17:0] < level3_children[18*pick3[23:22] +: 18]));
  level2_in_child : assert property (@(posedge clk) disable iff (!reset_n)
    !phase[4] || pick2[21:16] == '0 && (pick2[23:22] == 2'd3 || pick2[15:0] < level2_children[16*pick2[23:22] +: 16]));
  level1_in_child : assert property (@(posedge clk) disable iff (!reset_n)
    !phase[7] || pick1[13:0] < level1[16*pick1[23:22] +: 14] && pick1[21:14] == '0);
  leaf_in_child : assert property (@(posedge clk) disable iff (!reset_n)
    !phase[10] || pick0[11:0] < leaf_weights[12*pick0[23:22] +: 12] && pick0[21:12] == '0);

endmodule
