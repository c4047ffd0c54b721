// ==========================================================================
// tern_carry_save.sv    Carry-save reduction of partial-product rows
// ==========================================================================

module tern_carry_save #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] partial [ROWS];

  for (genvar i = 0; i < ROWS; i++) begin : row
    assign partial[i] = rows[WIDTH*i +: WIDTH];
  end

  // 3:2 compressor levels
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int IN  = rows_at(level);
    localparam int OUT = rows_at(level + 1);

    logic [WIDTH-1:0] rows_in  [IN];
    logic [WIDTH-1:0] rows_out [OUT];

    if (level == 0) begin : first
      assign rows_in = partial;
    end else begin : next
      assign rows_in = reduce[level-1].rows_out;
    end

    for (genvar g = 0; g < IN / 3; g++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a               = rows_in[3*g];
      assign b               = rows_in[3*g+1];
      assign c               = rows_in[3*g+2];
      assign rows_out[2*g]   = a ^ b ^ c;
      assign rows_out[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 0; r < IN % 3; r++) begin : pass
      assign rows_out[2*(IN/3)+r] = rows_in[3*(IN/3)+r];
    end
  end

  assign sum   = reduce[LEVELS-1].rows_out[0];
  assign carry = reduce[LEVELS-1].rows_out[1];

endmodule
