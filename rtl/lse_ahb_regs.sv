// AHB-Lite register block with its crossings between clk_ahb and clk_core.
module lse_ahb_regs #(
  parameter int NUM_ROUND_UNITS = 3
) (
  // AHB DOMAIN
  input  logic         clk_ahb,
  input  logic         rst_ahb,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  // CORE DOMAIN
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         scan_en,

  // CONFIGURATION
  output logic [7:0]   node_id,
  output logic [7:0]   key_phase,
  output logic [15:0]  key_valid,
  output logic [15:0]  ack_delay,
  output logic [15:0]  retry_timeout,
  output logic [3:0]   retry_limit,
  output logic [15:0]  pack_timeout,

  // KEY LOADS
  input  logic [15:0]  slot_busy,
  output logic         key_write_valid,
  input  logic         key_write_ready,
  output logic [7:0]   key_write_address,
  output logic [127:0] key_write_data,
  input  logic         key_write_busy,

  // PEER COMMANDS
  output logic         peer_command_valid,
  input  logic         peer_command_ready,
  output logic         peer_command_write,
  output logic [7:0]   peer_command_peer,
  output logic         peer_command_enable,
  output logic [2:0]   peer_command_domain,
  output logic [47:0]  peer_command_tx_number,
  output logic [47:0]  peer_command_rx_number,
  output logic [47:0]  peer_command_ack_number,
  input  logic         peer_response_valid,
  input  logic         peer_response_enable,
  input  logic [2:0]   peer_response_domain,
  input  logic [47:0]  peer_response_tx_number,
  input  logic [47:0]  peer_response_rx_number,
  input  logic [47:0]  peer_response_ack_number,
  input  logic         init_busy,

  // EVENTS
  input  logic [9:0]   count_event,
  input  logic         irq_retry_limit,
  input  logic [7:0]   irq_retry_peer,
  input  logic         irq_tx_exhausted,
  input  logic         irq_ack_exhausted,
  input  logic [7:0]   irq_number_peer
);

  // CROSSING SIGNALS
  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_in_reset;
  logic        ahb_in_reset;
  logic        irq_level;
  logic [9:0]  held_word;
  logic        held_write;
  logic [31:0] held_write_data;
  logic [31:0] response_data;
  logic        response_error;

  // SYNCHRONIZERS INTO THE CORE
  lse_sync u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_sync)
  );

  lse_sync u_ahb_reset_sync (
    .clk      (clk_core),
    .data_in  (rst_ahb),
    .data_out (ahb_in_reset)
  );

  // SYNCHRONIZERS INTO THE AHB DOMAIN
  lse_sync u_acknowledge_sync (
    .clk      (clk_ahb),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  lse_sync u_core_reset_sync (
    .clk      (clk_ahb),
    .data_in  (rst_core),
    .data_out (core_in_reset)
  );

  lse_sync u_irq_sync (
    .clk      (clk_ahb),
    .data_in  (irq_level),
    .data_out (ahb_irq)
  );

  // AHB SLAVE
  lse_ahb_bridge u_bridge (
    .clk              (clk_ahb),
    .rst              (rst_ahb),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .core_in_reset    (core_in_reset),
    .acknowledge_sync (acknowledge_sync),
    .response_data    (response_data),
    .response_error   (response_error),
    .request          (request),
    .held_word        (held_word),
    .held_write       (held_write),
    .held_write_data  (held_write_data)
  );

  // CORE REGISTERS
  lse_register_file #(
    .NUM_ROUND_UNITS (NUM_ROUND_UNITS)
  ) u_file (
    .clk                      (clk_core),
    .rst                      (rst_core),
    .scan_en                  (scan_en),
    .request_sync             (request_sync),
    .ahb_in_reset             (ahb_in_reset),
    .held_word                (held_word),
    .held_write               (held_write),
    .held_write_data          (held_write_data),
    .acknowledge              (acknowledge),
    .response_data            (response_data),
    .response_error           (response_error),
    .irq_level                (irq_level),
    .node_id                  (node_id),
    .key_phase                (key_phase),
    .key_valid                (key_valid),
    .ack_delay                (ack_delay),
    .retry_timeout            (retry_timeout),
    .retry_limit              (retry_limit),
    .pack_timeout             (pack_timeout),
    .slot_busy                (slot_busy),
    .key_write_valid          (key_write_valid),
    .key_write_ready          (key_write_ready),
    .key_write_address        (key_write_address),
    .key_write_data           (key_write_data),
    .key_write_busy           (key_write_busy),
    .peer_command_valid       (peer_command_valid),
    .peer_command_ready       (peer_command_ready),
    .peer_command_write       (peer_command_write),
    .peer_command_peer        (peer_command_peer),
    .peer_command_enable      (peer_command_enable),
    .peer_command_domain      (peer_command_domain),
    .peer_command_tx_number   (peer_command_tx_number),
    .peer_command_rx_number   (peer_command_rx_number),
    .peer_command_ack_number  (peer_command_ack_number),
    .peer_response_valid      (peer_response_valid),
    .peer_response_enable     (peer_response_enable),
    .peer_response_domain     (peer_response_domain),
    .peer_response_tx_number  (peer_response_tx_number),
    .peer_response_rx_number  (peer_response_rx_number),
    .peer_response_ack_number (peer_response_ack_number),
    .init_busy                (init_busy),
    .count_event              (count_event),
    .irq_retry_limit          (irq_retry_limit),
    .irq_retry_peer           (irq_retry_peer),
    .irq_tx_exhausted         (irq_tx_exhausted),
    .irq_ack_exhausted        (irq_ack_exhausted),
    .irq_number_peer          (irq_number_peer)
  );

endmodule
