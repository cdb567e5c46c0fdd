// AHB-Lite slave that passes each access to the core domain over a request and acknowledge handshake.
module lse_ahb_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // AHB-LITE SLAVE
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

  // CROSSING
  input  logic        core_in_reset,        // synchronized core reset
  input  logic        acknowledge_sync,
  input  logic [31:0] response_data,        // held by the core
  input  logic        response_error,       // held by the core
  output logic        request,
  output logic [9:0]  held_word,
  output logic        held_write,
  output logic [31:0] held_write_data
);

  // STATE
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_START,
    BUS_WAIT,
    BUS_RESPOND,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  bus_state_t state;
  bus_state_t state_next;
  logic       request_next;
  logic       error_taken;                  // core answered ERROR

  // RESPONSE TO THE BUS
  logic responding;

  assign responding    = (state == BUS_RESPOND);
  assign ahb_hreadyout = (state == BUS_IDLE) | (state == BUS_ERROR_SECOND) | (responding & ~error_taken);
  assign ahb_hresp     = (state == BUS_ERROR_FIRST) | (state == BUS_ERROR_SECOND) | (responding & error_taken);

  // TRANSFER DECODE
  logic take;
  logic unsupported;
  logic launch;
  logic complete;

  assign take        = ahb_hreadyout & ahb_hready & ahb_hsel & ahb_htrans[1];
  assign unsupported = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
  assign launch      = (state == BUS_START) & ~core_in_reset & ~acknowledge_sync;
  assign complete    = (state == BUS_WAIT) & ~core_in_reset & acknowledge_sync;

  // NEXT STATE
  always_comb begin
    state_next   = state;
    request_next = request;
    case (state)
      BUS_START: begin
        if (core_in_reset) begin
          state_next = BUS_ERROR_FIRST;
        end else if (launch) begin
          state_next   = BUS_WAIT;
          request_next = 1'b1;
        end
      end
      BUS_WAIT: begin
        if (core_in_reset) begin
          state_next   = BUS_ERROR_FIRST;
          request_next = 1'b0;
        end else if (complete) begin
          state_next   = BUS_RESPOND;
          request_next = 1'b0;
        end
      end
      BUS_ERROR_FIRST: begin
        state_next = BUS_ERROR_SECOND;
      end
      default: begin
        if (responding && error_taken) begin
          state_next = BUS_ERROR_SECOND;
        end else if (take && unsupported) begin
          state_next = BUS_ERROR_FIRST;
        end else if (take) begin
          state_next = BUS_START;
        end else begin
          state_next = BUS_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= BUS_IDLE;
      request <= 1'b0;
    end else begin
      state   <= state_next;
      request <= request_next;
    end
  end

  // HELD REQUEST
  // The core has copied the last request before the next address phase can be taken, so the
  // address loads at the address phase and the data when the request rises. Neither has a reset.
  lse_gated_register #(
    .WIDTH (11)
  ) u_held_address (
    .clk      (clk),
    .rst      (1'b0),
    .scan_en  (scan_en),
    .enable   (take),
    .data_in  ({ahb_haddr[11:2], ahb_hwrite}),
    .data_out ({held_word, held_write})
  );

  lse_gated_register #(
    .WIDTH (32)
  ) u_held_data (
    .clk      (clk),
    .rst      (1'b0),
    .scan_en  (scan_en),
    .enable   (launch),
    .data_in  (ahb_hwdata),
    .data_out (held_write_data)
  );

  // RESPONSE CAPTURE
  lse_gated_register #(
    .WIDTH (32)
  ) u_read_data (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .enable   (complete),
    .data_in  (response_data),
    .data_out (ahb_hrdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      error_taken <= 1'b0;
    end else if (complete) begin
      error_taken <= response_error;
    end
  end

endmodule
