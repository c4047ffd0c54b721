// ==========================================================================
// tern_host_ahb.sv    AHB-Lite slave and request toggle, fabric domain
// ==========================================================================

module tern_host_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // crossing to the core domain
  input  logic        core_reset_n,
  output logic        req_toggle,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        ack_toggle,
  input  logic        status_okay,
  input  logic [31:0] response_data
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    FABRIC_IDLE,
    FABRIC_DECODE,
    FABRIC_HOLD,
    FABRIC_WAIT,
    FABRIC_ERROR_FIRST,
    FABRIC_ERROR_SECOND
  } fabric_state_t;

  fabric_state_t fabric_state;
  fabric_state_t fabric_state_next;

  logic [11:0]   address_pin;
  logic          write_pin;
  logic [2:0]    size_pin;
  logic [31:0]   write_data_pin;

  logic          ack_sync;
  logic          core_reset_n_sync;
  logic          core_reset_sync;

  logic          reset_seen_once;
  logic          reset_seen_twice;

  logic          transfer;
  logic          illegal_access;
  logic          level;
  logic          launch;

  logic [11:2]   transfer_address;
  logic          transfer_write;
  logic          status_okay_seen;

  logic          ready_out;
  logic          error_out;
  logic [31:0]   read_data_out;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  always_ff @(posedge hclk) begin
    address_pin    <= ahb_haddr;
    write_pin      <= ahb_hwrite;
    size_pin       <= ahb_hsize;
    write_data_pin <= ahb_hwdata;
  end

  // ==========================================================================
  // View of the core domain
  // ==========================================================================

  tern_sync ack_synchronizer (
    .clk      (hclk),
    .data_in  (ack_toggle),
    .data_out (ack_sync)
  );

  tern_sync core_reset_synchronizer (
    .clk      (hclk),
    .data_in  (core_reset_n),
    .data_out (core_reset_n_sync)
  );

  assign core_reset_sync = !core_reset_n_sync;

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  // Select, transfer type and bus ready come straight from the pins, because
  // a registered select would answer one cycle late.
  assign transfer       = ahb_hsel && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ) && ahb_hready;
  assign illegal_access = size_pin != 3'b010 || address_pin[1:0] != 2'b00;
  assign level          = ack_sync == req_toggle;

  // After a reset of either side the toggles can differ for a few cycles, and
  // a request sent then would look acknowledged at once. The transfer is
  // held with wait states until they are level.
  assign launch         = hresetn && fabric_state == FABRIC_HOLD && level && !core_reset_sync;

  always_comb begin
    fabric_state_next = fabric_state;
    case (fabric_state)
      FABRIC_IDLE,
      FABRIC_ERROR_SECOND: begin
        if (transfer)
          fabric_state_next = FABRIC_DECODE;
        else
          fabric_state_next = FABRIC_IDLE;
      end
      FABRIC_DECODE: begin
        if (illegal_access || core_reset_sync)
          fabric_state_next = FABRIC_ERROR_FIRST;
        else
          fabric_state_next = FABRIC_HOLD;
      end
      FABRIC_HOLD: begin
        if (core_reset_sync)
          fabric_state_next = FABRIC_ERROR_FIRST;
        else if (level)
          fabric_state_next = FABRIC_WAIT;
      end
      FABRIC_WAIT: begin
        if (core_reset_sync)
          fabric_state_next = FABRIC_ERROR_FIRST;
        else if (level && !status_okay_seen)
          fabric_state_next = FABRIC_ERROR_FIRST;
        else if (level)
          fabric_state_next = FABRIC_IDLE;
      end
      FABRIC_ERROR_FIRST: begin
        fabric_state_next = FABRIC_ERROR_SECOND;
      end
      default: begin
        fabric_state_next = FABRIC_IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fabric_state <= FABRIC_IDLE;
      ready_out    <= 1'b1;
      error_out    <= 1'b0;
    end else begin
      fabric_state <= fabric_state_next;
      ready_out    <= fabric_state_next == FABRIC_IDLE || fabric_state_next == FABRIC_ERROR_SECOND;
      error_out    <= fabric_state_next == FABRIC_ERROR_FIRST || fabric_state_next == FABRIC_ERROR_SECOND;
    end
  end

  // ==========================================================================
  // Request toggle and held request
  // ==========================================================================

  // Fabric reset edge count
  always_ff @(posedge hclk) begin
    reset_seen_once  <= !hresetn;
    reset_seen_twice <= !hresetn && reset_seen_once;
  end

  // A fabric reset holds req_toggle and the held request at its first two
  // edges and clears the toggle at the third. The hold lasts 6 clk cycles at
  // the functional clocks and the core sees hresetn within 3, so the core
  // never takes the falling toggle for a new request.
  //
  // While the core is seen in reset the toggle follows ack_sync, so a pending
  // access is dropped and the crossing is level again at release. This also
  // applies during the hold, because a toggle held through an overlapping
  // core reset can reach the core after it leaves reset and be performed.
  always_ff @(posedge hclk) begin
    if (!hresetn && reset_seen_twice)
      req_toggle <= 1'b0;
    else if (core_reset_sync)
      req_toggle <= ack_sync;
    else if (launch)
      req_toggle <= !req_toggle;
  end

  // The pin registers hold this transfer's address for one cycle only.
  always_ff @(posedge hclk) begin
    if (fabric_state == FABRIC_DECODE) begin
      transfer_address <= address_pin[11:2];
      transfer_write   <= write_pin;
    end
  end

  // The held request changes only when a request is sent, which needs
  // hresetn high, and carries no reset, so that neither reset can change it
  // while the core samples it.
  // The master holds hwdata through the wait states, so write_data_pin is
  // still this transfer's data.
  always_ff @(posedge hclk) begin
    if (launch) begin
      request_address    <= transfer_address;
      request_write      <= transfer_write;
      request_write_data <= write_data_pin;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // The core sets its status at the edge that moves ack_toggle, so this copy
  // is settled when the acknowledge is seen. A core reset clears the status
  // at any moment, and the copy gives that change a full cycle to resolve
  // before it steers the transfer state.
  always_ff @(posedge hclk) begin
    status_okay_seen <= status_okay;
  end

  // Only the end of an OKAY read loads the read data, which then holds
  // through writes and ERROR responses (Tern-SA interface specification,
  // section 3.1).
  always_ff @(posedge hclk) begin
    if (!hresetn)
      read_data_out <= '0;
    else if (fabric_state == FABRIC_WAIT && level && !core_reset_sync && status_okay_seen && !transfer_write)
      read_data_out <= response_data;
  end

  assign ahb_hreadyout = ready_out;
  assign ahb_hresp     = error_out;
  assign ahb_hrdata    = read_data_out;

endmodule
