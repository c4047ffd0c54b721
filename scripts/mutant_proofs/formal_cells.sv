// ==========================================================================
// formal_cells.sv    Clock gate and macro models for the proofs
// ==========================================================================

// ================================================================ Clock gate ==

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

// ============================================================== Macro ports ==

// Left as black boxes and turned into ports of the module under proof. The
// pins arrive masked, so that an address or data word is compared only in a
// cycle that uses it.
(* blackbox *)
module sram_port #(
  parameter int ADDRESS = 8,
  parameter int DATA    = 128
) (
  input  logic               enable,
  input  logic               write,
  input  logic [ADDRESS-1:0] address,
  input  logic [DATA-1:0]    write_data,
  output logic [DATA-1:0]    read_data,
  output logic [DATA-1:0]    idle_data
);
endmodule

(* blackbox *)
module regfile_port #(
  parameter int ADDRESS = 6,
  parameter int DATA    = 64
) (
  input  logic               read_enable,
  input  logic [ADDRESS-1:0] read_address,
  input  logic               write_enable,
  input  logic [ADDRESS-1:0] write_address,
  input  logic [DATA-1:0]    write_data,
  input  logic [DATA-1:0]    write_mask,
  output logic [DATA-1:0]    read_data,
  output logic [DATA-1:0]    idle_data
);
endmodule

// ================================================================== Macros ==

`ifdef GATED_MACROS

// Under a gated macro clock a cycle without an edge must not count as a
// cycle without enable. Each access therefore flips a toggle on the macro
// clock and records its pins, and the toggles and records are compared.
// Read data is sampled on the edge from a free value shared by both copies,
// and after an edge without enable from a second port input.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg          access;
  reg          write;
  reg [7:0]    address;
  reg [127:0]  data;
  wire [127:0] shared;
  wire [127:0] undefined;

  always @(posedge clk) begin
    if (ce_in) begin
      access  <= !access;
      address <= addr_in;
    end
    if (ce_in && we_in) begin
      write <= !write;
      data  <= wd_in;
    end
    rd_out <= ce_in ? shared : undefined;
  end

  sram_port #(.ADDRESS(8), .DATA(128)) port (
    .enable     (access),
    .write      (write),
    .address    (address),
    .write_data (data),
    .read_data  (shared),
    .idle_data  (undefined)
  );

endmodule

module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg          access;
  reg          write;
  reg [7:0]    address;
  reg [255:0]  data;
  wire [255:0] shared;
  wire [255:0] undefined;

  always @(posedge clk) begin
    if (ce_in) begin
      access  <= !access;
      address <= addr_in;
    end
    if (ce_in && we_in) begin
      write <= !write;
      data  <= wd_in;
    end
    rd_out <= ce_in ? shared : undefined;
  end

  sram_port #(.ADDRESS(8), .DATA(256)) port (
    .enable     (access),
    .write      (write),
    .address    (address),
    .write_data (data),
    .read_data  (shared),
    .idle_data  (undefined)
  );

endmodule

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg         read;
  reg [5:0]   read_address;
  reg         write;
  reg [5:0]   write_address;
  reg [63:0]  data;
  reg [63:0]  mask;
  wire [63:0] shared;
  wire [63:0] undefined;

  always @(posedge rclk) begin
    if (ren_in) begin
      read         <= !read;
      read_address <= raddr_in;
    end
    rdata_out <= ren_in ? shared : undefined;
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      write         <= !write;
      write_address <= waddr_in;
      data          <= wdata_in & wmask_in;
      mask          <= wmask_in;
    end
  end

  regfile_port #(.ADDRESS(6), .DATA(64)) port (
    .read_enable   (read),
    .read_address  (read_address),
    .write_enable  (write),
    .write_address (write_address),
    .write_data    (data),
    .write_mask    (mask),
    .read_data     (shared),
    .idle_data     (undefined)
  );

endmodule

`else


// The pins are compared in every cycle, which is right only where the macro
// clock is the free-running clock. Read data after an enabled cycle is a
// free value shared by both copies, because equal pins up to that cycle
// leave equal contents. After a cycle without enable the models drive X,
// which comes from a second port input that both copies share unless the
// miter is told to keep them apart.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] rd_out
);

  reg          enabled;
  wire [127:0] shared;
  wire [127:0] undefined;

  always @(posedge clk)
    enabled <= ce_in;

  sram_port #(.ADDRESS(8), .DATA(128)) port (
    .enable     (ce_in),
    .write      (ce_in && we_in),
    .address    (ce_in ? addr_in : 8'd0),
    .write_data (ce_in && we_in ? wd_in : 128'd0),
    .read_data  (shared),
    .idle_data  (undefined)
  );

  assign rd_out = enabled ? shared : undefined;

endmodule

module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output wire [255:0] rd_out
);

  reg          enabled;
  wire [255:0] shared;
  wire [255:0] undefined;

  always @(posedge clk)
    enabled <= ce_in;

  sram_port #(.ADDRESS(8), .DATA(256)) port (
    .enable     (ce_in),
    .write      (ce_in && we_in),
    .address    (ce_in ? addr_in : 8'd0),
    .write_data (ce_in && we_in ? wd_in : 256'd0),
    .read_data  (shared),
    .idle_data  (undefined)
  );

  assign rd_out = enabled ? shared : undefined;

endmodule

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg         enabled;
  wire [63:0] shared;
  wire [63:0] undefined;

  always @(posedge rclk)
    enabled <= ren_in;

  regfile_port #(.ADDRESS(6), .DATA(64)) port (
    .read_enable   (ren_in),
    .read_address  (ren_in ? raddr_in : 6'd0),
    .write_enable  (wen_in),
    .write_address (wen_in ? waddr_in : 6'd0),
    .write_data    (wen_in ? wdata_in & wmask_in : 64'd0),
    .write_mask    (wen_in ? wmask_in : 64'd0),
    .read_data     (shared),
    .idle_data     (undefined)
  );

  assign rdata_out = enabled ? shared : undefined;

endmodule

`endif
