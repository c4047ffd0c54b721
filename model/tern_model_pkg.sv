// ==========================================================================
// tern_model_pkg.sv    Bit-exact reference model of one instance
// ==========================================================================

package tern_model_pkg;

  // ==========================================================================
  // Constants and types
  // ==========================================================================

  localparam int VARIABLES  = 1024;
  localparam int SLOTS      = 6;
  localparam int MAX_CHAINS = 3;
  localparam int MIN_EPOCH  = 256;

  localparam logic [63:0] ZERO_SEED_REPLACEMENT = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [47:0] MAX_48                = '1;

  // floor(4095 * 2^(-f/32))
  localparam logic [11:0] EXP_TABLE [32] = '{
    12'd4095, 12'd4007, 12'd3921, 12'd3837, 12'd3755, 12'd3674, 12'd3595, 12'd3518,
    12'd3443, 12'd3369, 12'd3297, 12'd3226, 12'd3157, 12'd3090, 12'd3023, 12'd2959,
    12'd2895, 12'd2833, 12'd2772, 12'd2713, 12'd2655, 12'd2598, 12'd2542, 12'd2488,
    12'd2434, 12'd2382, 12'd2331, 12'd2281, 12'd2232, 12'd2184, 12'd2138, 12'd2092
  };

  // One side of a link exchange, with the rung (beta and schedule step
  // index) it offers. On the west valid stands for a request from a live
  // initiator (xw_in_live and xw_in_req), on the east for xe_in_live. A row
  // end has its link inputs tied to 0, so it is never valid. An answer
  // leaves random_value at zero.
  typedef struct packed {
    logic        valid;
    logic [23:0] energy;
    logic [15:0] beta;
    logic [11:0] random_value;
    logic [15:0] step;
  } tern_link_t;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic logic [63:0] xorshift_next(logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic logic [47:0] add_saturate48(logic [47:0] value, logic [47:0] increment);
    logic [48:0] sum;
    sum = {1'b0, value} + {1'b0, increment};
    return sum[48] ? MAX_48 : sum[47:0];
  endfunction

  // Schedule threshold of a rung: (index + 1) x SCHEDULE_PERIOD
  function automatic logic [47:0] rung_threshold(logic [15:0] index, logic [31:0] period);
    logic [63:0] product;
    product = (64'(index) + 64'd1) * 64'(period);
    return (product > 64'(MAX_48)) ? MAX_48 : product[47:0];
  endfunction

  // Shift and table, without the minimum of 1
  function automatic logic [11:0] shift_weight(logic [41:0] product);
    logic [41:0] shift;
    shift = product >> 12;
    if (shift >= 42'd12)
      return 12'd0;
    return EXP_TABLE[product[11:7]] >> shift[3:0];
  endfunction

  function automatic logic [11:0] flip_weight(logic signed [13:0] field, logic spin,
                                              logic [15:0] beta, logic active);
    logic signed [14:0] delta_energy;
    logic [41:0]        product;
    logic [11:0]        weight;

    if (!active)
      return 12'd0;

    delta_energy = 15'(field);
    if (spin)
      delta_energy = -delta_energy;
    if (delta_energy <= 0)
      return 12'd4095;

    product = 42'(beta) * 42'(delta_energy[13:0]);
    weight  = shift_weight(product);
    return (weight == 12'd0) ? 12'd1 : weight;
  endfunction

  function automatic logic exchange_accept(logic [15:0] beta_initiator, logic [15:0] beta_responder,
                                           logic [23:0] energy_initiator, logic [23:0] energy_responder,
                                           logic [11:0] random_value);
    logic signed [16:0] beta_difference;
    logic signed [24:0] energy_difference;
    logic signed [41:0] decision;
    logic [41:0]        magnitude;
    logic [11:0]        weight;

    beta_difference   = $signed({1'b0, beta_initiator}) - $signed({1'b0, beta_responder});
    energy_difference = $signed(energy_initiator) - $signed(energy_responder);
    decision          = beta_difference * energy_difference;
    if (decision >= 0)
      return 1'b1;

    magnitude = -decision;
    weight    = shift_weight(magnitude);
    return (weight == 12'd4095) || (random_value < weight);
  endfunction

  // ==========================================================================
  // Problem
  // ==========================================================================

  // Coupling store content and PROBLEM_SIZE. Chains read both live, as the
  // hardware reads its store on every step, so a reload while paused is seen.
  class tern_problem;
    int unsigned       size;
    logic [127:0]      lists [VARIABLES];
    local logic [63:0] generator;

    function new();
      size = VARIABLES;
      foreach (lists[v])
        lists[v] = '0;
      generator = 64'd1;
    endfunction

    // PROBLEM_SIZE write, stored clamped to 1..1024
    function void set_size(int unsigned value);
      if (value == 0)
        size = 1;
      else if (value > VARIABLES)
        size = VARIABLES;
      else
        size = value;
    endfunction

    // List fields
    function logic signed [12:0] bias(int v);
      return lists[v][12:0];
    endfunction

    function logic [9:0] neighbor(int v, int s);
      return lists[v][13 + 18 * s +: 10];
    endfunction

    function logic signed [7:0] coupling(int v, int s);
      return lists[v][23 + 18 * s +: 8];
    endfunction

    function void set_bias(int v, int value);
      lists[v][12:0] = 13'(value);
    endfunction

    function void set_slot(int v, int s, int index, int value);
      lists[v][13 + 18 * s +: 10] = 10'(index);
      lists[v][23 + 18 * s +: 8]  = 8'(value);
    endfunction

    // Armed load of count beats (LOAD_COUNT, clamped to 1..1024). The last
    // word of an odd count is written with half 1 at zero, so list count is
    // cleared too.
    function void load(logic [127:0] beats [], int unsigned count);
      if (count == 0)
        count = 1;
      if (count > VARIABLES)
        count = VARIABLES;
      for (int v = 0; v < int'(count); v++)
        lists[v] = (v < beats.size()) ? beats[v] : '0;
      if (count % 2 == 1)
        lists[count] = '0;
    endfunction

    // Generator
    local function int draw(int range);
      generator = xorshift_next(generator);
      return int'({1'b0, generator[63:33]} % 32'(range));
    endfunction

    local function logic [31:0] random_word();
      generator = xorshift_next(generator);
      return generator[63:32];
    endfunction

    // Mostly small magnitudes, so that weights spread over the table, and
    // one value in 16 from the whole signed range of the field.
    local function int signed_value(int bits, int spread);
      if (draw(16) == 0)
        return draw(1 << bits) - (1 << (bits - 1));
      return draw(2 * spread + 1) - spread;
    endfunction

    local function bit linked(int v, int n);
      for (int s = 0; s < SLOTS; s++)
        if (coupling(v, s) != 0 && int'(neighbor(v, s)) == n)
          return 1'b1;
      return 1'b0;
    endfunction

    local function void place(int v, int n, int value);
      int first;
      int s;
      first = draw(SLOTS);
      for (int offset = 0; offset < SLOTS; offset++) begin
        s = (first + offset) % SLOTS;
        if (coupling(v, s) == 0) begin
          set_slot(v, s, n, value);
          return;
        end
      end
    endfunction

    // Valid problem: symmetric couplings, at most six neighbors, no self, no
    // duplicate and no inactive neighbor. Lists above the size hold random
    // bits, and empty slots of active lists may carry an index with J = 0.
    function void build_random(logic [63:0] seed, int unsigned problem_size);
      int degree [VARIABLES];
      int i;
      int j;
      int value;

      generator = (seed == 64'd0) ? ZERO_SEED_REPLACEMENT : seed;
      set_size(problem_size);

      // Biases and filler
      foreach (lists[v]) begin
        degree[v] = 0;
        lists[v]  = '0;
        if (v < int'(size))
          set_bias(v, signed_value(13, 48));
        else
          lists[v][120:0] = 121'({random_word(), random_word(), random_word(), random_word()});
      end

      // Edges
      if (size >= 2) begin
        for (int attempt = 0; attempt < 3 * int'(size); attempt++) begin
          i = draw(int'(size));
          j = draw(int'(size));
          if (i == j || degree[i] == SLOTS || degree[j] == SLOTS || linked(i, j))
            continue;
          value = signed_value(8, 24);
          if (value == 0)
            value = 1;
          place(i, j, value);
          place(j, i, value);
          degree[i]++;
          degree[j]++;
        end
      end

      // Unused slots with a stray index
      for (int v = 0; v < int'(size); v++)
        for (int s = 0; s < SLOTS; s++)
          if (coupling(v, s) == 0 && draw(2) == 1)
            set_slot(v, s, draw(VARIABLES), 0);
    endfunction

    // Random problem with three host errors on three active variables: a
    // self reference, a repeated neighbor, and a neighbor at or above the
    // size (left out when the size is 1024). Needs a size of at least 4.
    function void build_host_errors(logic [63:0] seed, int unsigned problem_size);
      int self_variable;
      int repeat_variable;
      int inactive_variable;
      int first;

      build_random(seed, problem_size);
      self_variable     = draw(int'(size) / 3);
      repeat_variable   = int'(size) / 3 + draw(int'(size) / 3);
      inactive_variable = 2 * (int'(size) / 3) + draw(int'(size) - 2 * (int'(size) / 3));

      set_slot(self_variable, draw(SLOTS), self_variable, 5);

      first = draw(SLOTS);
      set_slot(repeat_variable, first, (repeat_variable + 1) % int'(size), -7);
      set_slot(repeat_variable, (first + 1) % SLOTS, (repeat_variable + 1) % int'(size), 9);

      if (size < VARIABLES)
        set_slot(inactive_variable, draw(SLOTS), int'(size) + draw(VARIABLES - int'(size)), 11);
    endfunction

    // True when no active list holds a host error and every coupling appears
    // once in each of its two lists with equal J.
    function bit is_symmetric();
      int n;
      int forward;
      int backward;
      for (int v = 0; v < int'(size); v++)
        for (int s = 0; s < SLOTS; s++) begin
          if (coupling(v, s) == 0)
            continue;
          n = int'(neighbor(v, s));
          if (n == v || n >= int'(size))
            return 1'b0;
          forward  = 0;
          backward = 0;
          for (int t = 0; t < SLOTS; t++) begin
            if (coupling(v, t) != 0 && int'(neighbor(v, t)) == n)
              forward++;
            if (coupling(n, t) != 0 && int'(neighbor(n, t)) == v) begin
              backward++;
              if (coupling(n, t) != coupling(v, s))
                return 1'b0;
            end
          end
          if (forward != 1 || backward != 1)
            return 1'b0;
        end
      return 1'b1;
    endfunction

    // Energy of a spin vector, meaningful only when is_symmetric() holds
    function logic signed [23:0] energy_of(bit spins [VARIABLES]);
      int total;
      int n;
      total = 0;
      for (int v = 0; v < int'(size); v++) begin
        if (!spins[v])
          continue;
        total += int'(bias(v));
        for (int s = 0; s < SLOTS; s++) begin
          n = int'(neighbor(v, s));
          if (coupling(v, s) != 0 && n > v && spins[n])
            total += int'(coupling(v, s));
        end
      end
      return 24'(total);
    endfunction
  endclass

  // ==========================================================================
  // Chain
  // ==========================================================================

  // One chain, advanced a flip at a time. Boundary work is split in the order
  // of the instance: boundary_schedule_and_draw(), apply_exchange(),
  // finish_boundary(). The read_* methods return the host register values.
  class tern_chain_model;
    // Copied at START
    logic [15:0] start_beta;
    logic [63:0] seed;

    // Used live, like the chain's configuration inputs. Update them when the
    // registers are written while the chain is paused.
    tern_problem problem;
    logic [15:0] epoch_length;
    logic [15:0] beta_step;
    logic [31:0] schedule_period;
    logic [15:0] schedule_steps;

    // Variable store and tree
    bit                 spin   [VARIABLES];
    logic signed [13:0] field  [VARIABLES];
    logic [11:0]        leaf   [VARIABLES];
    logic [13:0]        level1 [256];
    logic [15:0]        level2 [64];
    logic [17:0]        level3 [16];
    logic [19:0]        level4 [4];
    logic [21:0]        tree_root;

    // Chain registers
    logic [15:0]        beta;
    logic signed [23:0] energy;
    logic signed [23:0] best_energy;
    bit                 best_spin [VARIABLES];
    logic [47:0]        flips;
    logic [47:0]        residence;
    logic [63:0]        rng;
    logic [31:0]        epoch_count;
    logic [15:0]        steps_in_epoch;
    logic [47:0]        next_threshold;

    // Schedule step index, which moves with beta in an exchange
    logic [15:0]        steps_done;

    // Boundary state
    bit                 started;
    bit                 prepared;
    logic [11:0]        exchange_rand;
    logic [15:0]        boundary_beta;

    function new();
      start_beta = 16'h1000;
      seed       = 64'd0;
      started    = 1'b0;
      prepared   = 1'b0;
    endfunction

    // START_BETA and SEED of this chain
    function void configure(logic [15:0] start_beta, logic [63:0] seed);
      this.start_beta = start_beta;
      this.seed       = seed;
    endfunction

    // START: reset the chain state and run the init sweep
    function void start(tern_problem problem, logic [15:0] epoch_length, logic [15:0] beta_step,
                        logic [31:0] schedule_period, logic [15:0] schedule_steps);
      this.problem         = problem;
      this.epoch_length    = (int'(epoch_length) < MIN_EPOCH) ? 16'(MIN_EPOCH) : epoch_length;
      this.beta_step       = beta_step;
      this.schedule_period = schedule_period;
      this.schedule_steps  = schedule_steps;

      foreach (spin[v]) begin
        spin[v]      = 1'b0;
        best_spin[v] = 1'b0;
        field[v]     = 14'(problem.bias(v));
      end
      beta           = start_beta;
      energy         = '0;
      best_energy    = '0;
      flips          = '0;
      residence      = '0;
      rng            = (seed == 64'd0) ? ZERO_SEED_REPLACEMENT : seed;
      epoch_count    = '0;
      steps_in_epoch = '0;
      next_threshold = 48'(schedule_period);
      steps_done     = '0;
      exchange_rand  = '0;
      boundary_beta  = start_beta;
      prepared       = 1'b0;
      started        = 1'b1;

      reweight();
    endfunction

    function bit active(int v);
      return v < int'(problem.size);
    endfunction

    function bit at_boundary();
      return started && steps_in_epoch == epoch_length;
    endfunction

    // ------------------------------------------------------------------------
    // Tree
    // ------------------------------------------------------------------------

    function void build_tree();
      foreach (level1[n])
        level1[n] = 14'(leaf[4 * n]) + 14'(leaf[4 * n + 1]) + 14'(leaf[4 * n + 2]) + 14'(leaf[4 * n + 3]);
      foreach (level2[n])
        level2[n] = 16'(level1[4 * n]) + 16'(level1[4 * n + 1]) + 16'(level1[4 * n + 2]) + 16'(level1[4 * n + 3]);
      foreach (level3[n])
        level3[n] = 18'(level2[4 * n]) + 18'(level2[4 * n + 1]) + 18'(level2[4 * n + 2]) + 18'(level2[4 * n + 3]);
      foreach (level4[n])
        level4[n] = 20'(level3[4 * n]) + 20'(level3[4 * n + 1]) + 20'(level3[4 * n + 2]) + 20'(level3[4 * n + 3]);
      tree_root = 22'(level4[0]) + 22'(level4[1]) + 22'(level4[2]) + 22'(level4[3]);
    endfunction

    function void reweight();
      foreach (leaf[v])
        leaf[v] = flip_weight(field[v], spin[v], beta, active(v));
      build_tree();
    endfunction

    // Leaf write with the weight delta carried up every level
    local function void set_leaf(int v, logic [11:0] weight);
      int delta;
      delta           = int'(weight) - int'(leaf[v]);
      leaf[v]         = weight;
      level1[v >> 2] += 14'(delta);
      level2[v >> 4] += 16'(delta);
      level3[v >> 6] += 18'(delta);
      level4[v >> 8] += 20'(delta);
      tree_root      += 22'(delta);
    endfunction

    local function int unsigned node(int level, int index);
      case (level)
        4:       return int'(level4[index]);
        3:       return int'(level3[index]);
        2:       return int'(level2[index]);
        1:       return int'(level1[index]);
        default: return int'(leaf[index]);
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Step
    // ------------------------------------------------------------------------

    // One flip. Returns the flipped variable, or -1 when the chain is idle or
    // waiting at an epoch boundary.
    function int step();
      logic [45:0]        scaled;
      int unsigned        target;
      int unsigned        child;
      int                 index;
      int                 k;
      logic [21:0]        root_used;
      logic [32:0]        increment;
      logic signed [14:0] delta_energy;
      logic signed [7:0]  coupling;
      int                 n;

      if (!started || prepared || at_boundary())
        return -1;

      // Draw and scale
      rng       = xorshift_next(rng);
      root_used = tree_root;
      scaled    = 46'(rng[63:40]) * 46'(root_used);
      target    = int'(scaled >> 24);

      // Walk
      index = 0;
      for (int level = 4; level >= 0; level--) begin
        index = 4 * index;
        child = node(level, index);
        while (target >= child && index % 4 != 3) begin
          target -= child;
          index++;
          child = node(level, index);
        end
      end
      k = index;

      // Residence
      if (root_used == 22'd1)
        increment = 33'h0_FFFF_FFFF;
      else
        increment = 33'h1_0000_0000 / 33'(root_used);
      residence = add_saturate48(residence, 48'(increment));

      // Flip
      delta_energy = 15'(field[k]);
      if (spin[k])
        delta_energy = -delta_energy;
      energy  = energy + 24'(delta_energy);
      spin[k] = !spin[k];
      set_leaf(k, flip_weight(field[k], spin[k], beta, active(k)));

      // Neighbors, in slot order. A self, repeated or inactive neighbor is a
      // host error and goes through the same update.
      for (int s = 0; s < SLOTS; s++) begin
        coupling = problem.coupling(k, s);
        if (coupling == 0)
          continue;
        n = int'(problem.neighbor(k, s));
        if (spin[k])
          field[n] = field[n] + 14'(coupling);
        else
          field[n] = field[n] - 14'(coupling);
        set_leaf(n, flip_weight(field[n], spin[n], beta, active(n)));
      end

      // Counters and best
      flips = flips + 48'd1;
      if (energy < best_energy) begin
        best_energy = energy;
        best_spin   = spin;
      end
      steps_in_epoch = steps_in_epoch + 16'd1;
      return k;
    endfunction

    // ------------------------------------------------------------------------
    // Epoch boundary
    // ------------------------------------------------------------------------

    // Schedule and exchange draw. A second call before finish_boundary()
    // does nothing, because the hardware does this work once per boundary.
    function void boundary_schedule_and_draw();
      if (!at_boundary() || prepared)
        return;
      boundary_beta = beta;
      if (beta_scheduled()) begin
        beta           = scheduled_beta();
        next_threshold = add_saturate48(next_threshold, 48'(schedule_period));
        steps_done     = steps_done + 16'd1;
      end

      rng           = xorshift_next(rng);
      exchange_rand = rng[63:52];
      prepared      = 1'b1;
    endfunction

    function bit beta_scheduled();
      return steps_done < schedule_steps && residence >= next_threshold;
    endfunction

    // Beta after the schedule of the pending boundary, without changing
    // state. A chain paused at a boundary may already show it on BETA.
    function logic [15:0] scheduled_beta();
      logic [16:0] raised;
      if (prepared || !beta_scheduled())
        return beta;
      raised = {1'b0, beta} + {1'b0, beta_step};
      return raised[16] ? 16'hFFFF : raised[15:0];
    endfunction

    // The rung moves as a whole: beta and step index, with the threshold
    // derived from the new index. Residence stays with the chain.
    function void apply_exchange(bit swap, logic [15:0] new_beta, logic [15:0] new_step);
      if (swap) begin
        beta           = new_beta;
        steps_done     = new_step;
        next_threshold = rung_threshold(new_step, schedule_period);
      end
    endfunction

    // A sweep at an unchanged beta rewrites every weight with its own value,
    // so it is skipped here with no visible difference.
    function void finish_boundary();
      if (!prepared)
        return;
      epoch_count    = epoch_count + 32'd1;
      steps_in_epoch = '0;
      prepared       = 1'b0;
      if (beta != boundary_beta)
        reweight();
    endfunction

    // ------------------------------------------------------------------------
    // Readback
    // ------------------------------------------------------------------------

    function logic [31:0] read_energy();
      return 32'(energy);
    endfunction

    function logic [31:0] read_best_energy();
      return 32'(best_energy);
    endfunction

    function logic [47:0] read_flips();
      return flips;
    endfunction

    function logic [47:0] read_residence();
      return residence;
    endfunction

    function logic [31:0] read_beta();
      return {16'd0, beta};
    endfunction

    function logic [31:0] read_epochs();
      return epoch_count;
    endfunction

    function logic [31:0] read_spin(int word);
      logic [31:0] value;
      for (int b = 0; b < 32; b++)
        value[b] = spin[32 * word + b];
      return value;
    endfunction

    function logic [31:0] read_best_spin(int word);
      logic [31:0] value;
      for (int b = 0; b < 32; b++)
        value[b] = best_spin[32 * word + b];
      return value;
    endfunction

    function logic [11:0] weight(int v);
      return leaf[v];
    endfunction

    function logic [21:0] root();
      return tree_root;
    endfunction

    // ------------------------------------------------------------------------
    // Self check
    // ------------------------------------------------------------------------

    // Recomputes fields, weights, every tree level and, for a problem without
    // host errors, both energies. Returns an empty string when all agree.
    function string check_invariants();
      int          total [VARIABLES];
      int          sum;
      int          n;
      logic [15:0] weight_beta;
      logic [11:0] expected;

      if (!started)
        return "";

      // Fields
      foreach (total[v])
        total[v] = int'(problem.bias(v));
      for (int u = 0; u < VARIABLES; u++) begin
        if (!spin[u])
          continue;
        if (!active(u))
          return $sformatf("inactive variable %0d has spin 1", u);
        for (int s = 0; s < SLOTS; s++)
          if (problem.coupling(u, s) != 0) begin
            n = int'(problem.neighbor(u, s));
            total[n] += int'(problem.coupling(u, s));
          end
      end
      foreach (field[v])
        if (field[v] != 14'(total[v]))
          return $sformatf("field %0d is %0d, expected %0d", v, field[v], $signed(14'(total[v])));

      // Weights, at the beta they were written with
      weight_beta = prepared ? boundary_beta : beta;
      foreach (leaf[v]) begin
        expected = flip_weight(field[v], spin[v], weight_beta, active(v));
        if (leaf[v] != expected)
          return $sformatf("weight %0d is %0d, expected %0d", v, leaf[v], expected);
      end

      // Tree
      foreach (level1[m]) begin
        sum = 0;
        for (int c = 0; c < 4; c++)
          sum += int'(leaf[4 * m + c]);
        if (int'(level1[m]) != sum)
          return $sformatf("level 1 node %0d is %0d, expected %0d", m, level1[m], sum);
      end
      foreach (level2[m]) begin
        sum = 0;
        for (int c = 0; c < 16; c++)
          sum += int'(leaf[16 * m + c]);
        if (int'(level2[m]) != sum)
          return $sformatf("level 2 node %0d is %0d, expected %0d", m, level2[m], sum);
      end
      foreach (level3[m]) begin
        sum = 0;
        for (int c = 0; c < 64; c++)
          sum += int'(leaf[64 * m + c]);
        if (int'(level3[m]) != sum)
          return $sformatf("level 3 node %0d is %0d, expected %0d", m, level3[m], sum);
      end
      foreach (level4[m]) begin
        sum = 0;
        for (int c = 0; c < 256; c++)
          sum += int'(leaf[256 * m + c]);
        if (int'(level4[m]) != sum)
          return $sformatf("level 4 node %0d is %0d, expected %0d", m, level4[m], sum);
      end
      sum = 0;
      foreach (leaf[v])
        sum += int'(leaf[v]);
      if (int'(tree_root) != sum)
        return $sformatf("root is %0d, expected %0d", tree_root, sum);
      if (tree_root == 0)
        return "root is 0";

      // Energies
      if (best_energy > 0 || best_energy > energy)
        return $sformatf("best energy %0d above 0 or above energy %0d", best_energy, energy);
      if (problem.is_symmetric()) begin
        if (energy != problem.energy_of(spin))
          return $sformatf("energy is %0d, spins give %0d", energy, problem.energy_of(spin));
        if (best_energy != problem.energy_of(best_spin))
          return $sformatf("best energy is %0d, best spins give %0d", best_energy, problem.energy_of(best_spin));
      end
      return "";
    endfunction
  endclass

  // ==========================================================================
  // Link partner
  // ==========================================================================

  // The neighbor instance as the testbench plays it, asked at every
  // boundary at which the instance takes that side's role with the link
  // enabled. The defaults behave as the ends of a row, whose tied-off inputs
  // show neither live nor a request.
  class tern_link_partner;
    // West request (valid = a live initiator's xw_in_req), given chain 0's
    // answer for the decision
    virtual function tern_link_t west_request(logic [31:0] epoch, tern_link_t answer);
      return '0;
    endfunction

    // East answer (valid = xe_in_live), given the last chain's offer
    virtual function tern_link_t east_answer(logic [31:0] epoch, tern_link_t offer);
      return '0;
    endfunction
  endclass

  // ==========================================================================
  // Instance
  // ==========================================================================

  // CHAINS chains with the epoch barrier and the exchange. boundary() does a
  // whole boundary with the link partner; a row of instances is modelled by
  // tern_row_model instead.
  //
  // With one chain the instance's ladder position decides its role: at the
  // boundary of epoch e it initiates over the east link when e[0] equals
  // the position strap copied at START, and otherwise responds over the
  // west link. Boundary 0 has no link exchange on either side.
  class tern_instance_model;
    int               chains;
    tern_chain_model  chain [];
    bit [2:0]         chain_enable;
    bit [2:0]         exchange_enable;
    bit               position_odd;
    tern_link_partner link;

    function new(int chains = 2);
      this.chains = chains;
      chain = new[chains];
      foreach (chain[c])
        chain[c] = new();
      chain_enable    = 3'((1 << chains) - 1);
      exchange_enable = '0;
      position_odd    = 1'b0;
      link            = new();
    endfunction

    function void configure(int c, logic [15:0] start_beta, logic [63:0] seed);
      chain[c].configure(start_beta, seed);
    endfunction

    // START with CONTROL.CHAIN_ENABLE and the settled xw_in_odd. A chain
    // that is not enabled keeps its state and takes no part in the barrier.
    function void start(tern_problem problem, bit [2:0] chain_enable, bit [2:0] exchange_enable,
                        logic [15:0] epoch_length, logic [15:0] beta_step,
                        logic [31:0] schedule_period, logic [15:0] schedule_steps,
                        bit position_odd = 1'b0);
      this.chain_enable    = chain_enable;
      this.exchange_enable = exchange_enable;
      this.position_odd    = position_odd;
      foreach (chain[c])
        if (chain_enable[c])
          chain[c].start(problem, epoch_length, beta_step, schedule_period, schedule_steps);
    endfunction

    function bit participating(int c);
      return chain_enable[c] && chain[c].started;
    endfunction

    function logic [31:0] epoch();
      foreach (chain[c])
        if (participating(c))
          return chain[c].epoch_count;
      return '0;
    endfunction

    function bit all_at_boundary();
      bit any;
      any = 1'b0;
      foreach (chain[c])
        if (participating(c)) begin
          if (!chain[c].at_boundary())
            return 1'b0;
          any = 1'b1;
        end
      return any;
    endfunction

    // ------------------------------------------------------------------------
    // Boundary
    // ------------------------------------------------------------------------

    // Roles at the boundary of epoch e
    function bit east_epoch(logic [31:0] e);
      if (chains == 1)
        return e != 0 && e[0] == position_odd;
      return e[0];
    endfunction

    function bit west_epoch(logic [31:0] e);
      if (chains == 1)
        return e != 0 && e[0] != position_odd;
      return e[0];
    endfunction

    function bit internal_epoch(logic [31:0] e);
      return chains > 1 && !e[0];
    endfunction

    function void prepare_boundary();
      foreach (chain[c])
        if (participating(c))
          chain[c].boundary_schedule_and_draw();
    endfunction

    // Last chain's east request, valid when it offers at this boundary
    function tern_link_t east_offer();
      tern_link_t offer;
      int         last;
      last               = chains - 1;
      offer.valid        = east_epoch(epoch()) && exchange_enable[2] && participating(last);
      offer.energy       = chain[last].energy;
      offer.beta         = chain[last].beta;
      offer.random_value = chain[last].exchange_rand;
      offer.step         = chain[last].steps_done;
      return offer;
    endfunction

    // Chain 0's west answer, valid when it responds at this boundary
    function tern_link_t west_answer();
      tern_link_t answer;
      answer.valid        = west_epoch(epoch()) && exchange_enable[1] && participating(0);
      answer.energy       = chain[0].energy;
      answer.beta         = chain[0].beta;
      answer.random_value = '0;
      answer.step         = chain[0].steps_done;
      return answer;
    endfunction

    // Exchange of one boundary, after prepare_boundary(), with the partners'
    // values for the links that this boundary uses
    function void exchange(tern_link_t west_request, tern_link_t east_answer);
      bit          swap     [MAX_CHAINS];
      logic [15:0] new_beta [MAX_CHAINS];
      logic [15:0] new_step [MAX_CHAINS];
      logic [31:0] epoch_index;
      int          last;

      foreach (swap[c]) begin
        swap[c]     = 1'b0;
        new_beta[c] = '0;
        new_step[c] = '0;
      end
      epoch_index = epoch();
      last        = chains - 1;

      if (internal_epoch(epoch_index) && exchange_enable[0]) begin
        // Internal pairs
        for (int c = 0; c + 1 < chains; c += 2)
          if (participating(c) && participating(c + 1)
              && exchange_accept(chain[c].beta, chain[c + 1].beta,
                                 chain[c].energy, chain[c + 1].energy, chain[c].exchange_rand)) begin
            swap[c]         = 1'b1;
            new_beta[c]     = chain[c + 1].beta;
            new_step[c]     = chain[c + 1].steps_done;
            swap[c + 1]     = 1'b1;
            new_beta[c + 1] = chain[c].beta;
            new_step[c + 1] = chain[c].steps_done;
          end
      end
      else begin
        // East link, last chain initiates
        if (east_epoch(epoch_index) && exchange_enable[2] && participating(last) && east_answer.valid
            && exchange_accept(chain[last].beta, east_answer.beta,
                               chain[last].energy, east_answer.energy, chain[last].exchange_rand)) begin
          swap[last]     = 1'b1;
          new_beta[last] = east_answer.beta;
          new_step[last] = east_answer.step;
        end

        // West link, chain 0 responds to a live initiator's request
        if (west_epoch(epoch_index) && exchange_enable[1] && participating(0) && west_request.valid
            && exchange_accept(west_request.beta, chain[0].beta,
                               west_request.energy, chain[0].energy, west_request.random_value)) begin
          swap[0]     = 1'b1;
          new_beta[0] = west_request.beta;
          new_step[0] = west_request.step;
        end
      end

      foreach (chain[c])
        if (participating(c))
          chain[c].apply_exchange(swap[c], new_beta[c], new_step[c]);
    endfunction

    function void finish_boundary();
      foreach (chain[c])
        if (participating(c))
          chain[c].finish_boundary();
    endfunction

    // Whole boundary, with the link partner on each side that takes part
    function void boundary();
      tern_link_t  west_request;
      tern_link_t  east_answer;
      logic [31:0] epoch_index;

      prepare_boundary();
      west_request = '0;
      east_answer  = '0;
      epoch_index  = epoch();
      if (west_answer().valid)
        west_request = link.west_request(epoch_index, west_answer());
      if (east_offer().valid)
        east_answer = link.east_answer(epoch_index, east_offer());
      exchange(west_request, east_answer);
      finish_boundary();
    endfunction

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    // Brings every enabled chain to the FLIPS and EPOCHS read back after a
    // pause. A chain at a boundary whose EPOCHS has not counted it is left
    // before the boundary work. Returns an empty string, or why the targets
    // cannot be reached together.
    function string run_to(logic [47:0] flips [], logic [31:0] epochs []);
      bit done;
      bit behind;

      forever begin
        foreach (chain[c])
          if (participating(c))
            while (chain[c].flips < flips[c] && !chain[c].at_boundary())
              void'(chain[c].step());

        done   = 1'b1;
        behind = 1'b1;
        foreach (chain[c])
          if (participating(c)) begin
            if (chain[c].flips != flips[c] || chain[c].epoch_count != epochs[c])
              done = 1'b0;
            if (!(chain[c].at_boundary() && chain[c].epoch_count < epochs[c]))
              behind = 1'b0;
          end
        if (done)
          return "";
        if (!behind)
          break;
        boundary();
      end

      foreach (chain[c])
        if (participating(c) && (chain[c].flips != flips[c] || chain[c].epoch_count != epochs[c]))
          return $sformatf("chain %0d stopped at flips %0d epochs %0d, target flips %0d epochs %0d",
                           c, chain[c].flips, chain[c].epoch_count, flips[c], epochs[c]);
      return "unreachable targets";
    endfunction

    function string check_invariants();
      string message;
      foreach (chain[c])
        if (participating(c)) begin
          message = chain[c].check_invariants();
          if (message != "")
            return $sformatf("chain %0d: %s", c, message);
        end
      return "";
    endfunction
  endclass

  // ==========================================================================
  // Row
  // ==========================================================================

  // Instances abutted west to east, unit 0 at the west end. Each unit's
  // position strap is the parity of its index, as the xw_in_odd and
  // xe_out_odd chain sets it. west_end and east_end play the neighbors
  // beyond the row's ends. A unit's boundary is its own when it uses no
  // link between units, and is taken together with its partner otherwise.
  class tern_row_model;
    tern_instance_model unit [];
    tern_link_partner   west_end;
    tern_link_partner   east_end;

    // First exchange round between units that changed the set of betas
    string              ladder_error;

    function new(int units, int chains = 1);
      unit = new[units];
      foreach (unit[k])
        unit[k] = new(chains);
      west_end = new();
      east_end = new();
      ladder_error = "";
    endfunction

    // The strap that unit k sees once the row has settled, with unit 0
    // driven by first_odd
    function bit strap(int k, bit first_odd);
      return first_odd ^ k[0];
    endfunction

    // Unit k offers east to unit k + 1 at the boundary of epoch e
    function bit joined_east(int k, logic [31:0] e);
      return k + 1 < unit.size() && unit[k].east_epoch(e);
    endfunction

    function bit joined_west(int k, logic [31:0] e);
      return k > 0 && unit[k].west_epoch(e);
    endfunction

    function bit joined(int k, logic [31:0] e);
      return joined_east(k, e) || joined_west(k, e);
    endfunction

    // Boundary of one unit whose links to other units are idle at it
    function void own_boundary(int k);
      tern_link_t  west_request;
      tern_link_t  east_answer;
      logic [31:0] epoch_index;

      unit[k].prepare_boundary();
      west_request = '0;
      east_answer  = '0;
      epoch_index  = unit[k].epoch();
      if (k == 0 && unit[k].west_answer().valid)
        west_request = west_end.west_request(epoch_index, unit[k].west_answer());
      if (k + 1 == unit.size() && unit[k].east_offer().valid)
        east_answer = east_end.east_answer(epoch_index, unit[k].east_offer());
      unit[k].exchange(west_request, east_answer);
      unit[k].finish_boundary();
    endfunction

    // Boundary of unit k and unit k + 1 together over the link between them.
    // The initiator offers only to a live responder and the responder
    // answers only a live initiator, so both need their link enabled and
    // their chain started.
    function void link_boundary(int k);
      tern_link_t offer;
      tern_link_t answer;
      tern_link_t west_request;
      tern_link_t east_answer;
      string      ladder_before;

      unit[k].prepare_boundary();
      unit[k + 1].prepare_boundary();
      ladder_before = ladder();
      offer  = unit[k].east_offer();
      answer = unit[k + 1].west_answer();
      offer.valid  = offer.valid && answer.valid;
      answer.valid = offer.valid;

      west_request = '0;
      if (k == 0 && unit[k].west_answer().valid)
        west_request = west_end.west_request(unit[k].epoch(), unit[k].west_answer());
      east_answer = '0;
      if (k + 2 == unit.size() && unit[k + 1].east_offer().valid)
        east_answer = east_end.east_answer(unit[k + 1].epoch(), unit[k + 1].east_offer());

      unit[k].exchange(west_request, answer);
      unit[k + 1].exchange(offer, east_answer);
      if (!west_request.valid && !east_answer.valid && ladder() != ladder_before && ladder_error == "")
        ladder_error = $sformatf("ladder changed at boundary %0d of units %0d and %0d:%s to%s", unit[k].epoch(), k,
                                 k + 1, ladder_before, ladder());
      unit[k].finish_boundary();
      unit[k + 1].finish_boundary();
    endfunction

    // The multiset of betas on the ladder, as a sorted list
    function string ladder();
      int    values [$];
      string text;
      foreach (unit[k])
        foreach (unit[k].chain[c])
          if (unit[k].participating(c))
            values.push_back(int'(unit[k].chain[c].beta));
      values.sort();
      text = "";
      foreach (values[index])
        text = {text, $sformatf(" %h", values[index])};
      return text;
    endfunction

    // Brings every unit to the flips and epochs read back. A joined boundary
    // e of a unit pairs with boundary e - shift of its east partner, and the
    // unit makes its joined boundaries below shift alone, which is how a
    // broken pause order shows.
    function string run_to(logic [47:0] flips [][], logic [31:0] epochs [][], int shift = 0);
      bit          moved;
      bit          behind [];
      logic [31:0] epoch_index [];

      behind      = new[unit.size()];
      epoch_index = new[unit.size()];
      forever begin
        foreach (unit[k])
          foreach (unit[k].chain[c])
            if (unit[k].participating(c))
              while (unit[k].chain[c].flips < flips[k][c] && !unit[k].chain[c].at_boundary())
                void'(unit[k].chain[c].step());

        foreach (unit[k]) begin
          behind[k] = 1'b1;
          foreach (unit[k].chain[c])
            if (unit[k].participating(c)
                && !(unit[k].chain[c].at_boundary() && unit[k].chain[c].epoch_count < epochs[k][c]))
              behind[k] = 1'b0;
          epoch_index[k] = unit[k].epoch();
        end

        moved = 1'b0;
        foreach (unit[k])
          if (!moved && behind[k] && (!joined(k, epoch_index[k])
                                      || (joined_east(k, epoch_index[k]) && epoch_index[k] < 32'(shift)))) begin
            own_boundary(k);
            moved = 1'b1;
          end
        foreach (unit[k])
          if (!moved && behind[k] && joined_east(k, epoch_index[k]) && behind[k + 1]
              && epoch_index[k] == epoch_index[k + 1] + 32'(shift)) begin
            link_boundary(k);
            moved = 1'b1;
          end
        if (!moved)
          break;
      end

      foreach (unit[k])
        foreach (unit[k].chain[c])
          if (unit[k].participating(c)
              && (unit[k].chain[c].flips != flips[k][c] || unit[k].chain[c].epoch_count != epochs[k][c]))
            return $sformatf("unit %0d chain %0d at flips %0d epochs %0d, readback flips %0d epochs %0d",
                             k, c, unit[k].chain[c].flips, unit[k].chain[c].epoch_count,
                             flips[k][c], epochs[k][c]);
      return "";
    endfunction
  endclass

endpackage
