// AES-256-GCM link-security slice with anti-replay, one share of a 400GbE port.
module lse_slice #(
  parameter int NUM_ROUND_UNITS = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,

  // MAC TRANSMIT (AXI4-STREAM MASTER)
  output logic        mac_tx_tvalid,
  input  logic        mac_tx_tready,
  output logic [63:0] mac_tx_tdata,
  output logic [7:0]  mac_tx_tkeep,
  output logic        mac_tx_tlast,

  // MAC RECEIVE (AXI4-STREAM SLAVE)
  input  logic        mac_rx_tvalid,
  output logic        mac_rx_tready,
  input  logic [63:0] mac_rx_tdata,
  input  logic [7:0]  mac_rx_tkeep,
  input  logic        mac_rx_tlast,

  // FLITS TO TRANSMIT
  input  logic        flit_tx_valid,
  input  logic [63:0] flit_tx_data,
  input  logic [7:0]  flit_tx_peer,
  output logic        flit_tx_credit,

  // RECEIVED FLITS AND VERDICTS
  output logic        flit_rx_valid,
  output logic [63:0] flit_rx_data,
  output logic [7:0]  flit_rx_peer,
  input  logic        flit_rx_credit,
  output logic        flit_rx_verdict_valid,
  output logic        flit_rx_verdict_ok,
  output logic [7:0]  flit_rx_verdict_peer,

  // READ-TAG RETIRE
  output logic        tag_retire_valid,
  output logic [7:0]  tag_retire_tag,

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
  output logic        ahb_irq,

  // SCAN
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement; the ports stand here so that the RTL and the layout agree.
  assign scan_out = 8'h00;

  // RESETS
  logic rst_core;
  logic rst_ahb;

  lse_reset_sync u_core_reset (
    .clk         (clk_core),
    .raw_reset_n (rst_core_n),
    .reset       (rst_core)
  );

  lse_reset_sync u_ahb_reset (
    .clk         (clk_ahb),
    .raw_reset_n (rst_ahb_n),
    .reset       (rst_ahb)
  );

  // CONFIGURATION
  logic [7:0]   node_id;
  logic [7:0]   key_phase;            // current phase of each domain
  logic [15:0]  key_valid;            // slot loaded
  logic [15:0]  ack_delay;
  logic [15:0]  retry_timeout;
  logic [3:0]   retry_limit;
  logic [15:0]  pack_timeout;

  // KEY LOADS
  logic [15:0]  slot_busy;
  logic [15:0]  slot_in_ring;
  logic [15:0]  slot_in_replay;
  logic [15:0]  slot_in_receive;
  logic         key_write_valid;
  logic         key_write_ready;
  logic [7:0]   key_write_address;
  logic [127:0] key_write_data;
  logic         key_write_busy;

  assign slot_busy = slot_in_ring | slot_in_replay | slot_in_receive;

  // PEER COMMANDS
  logic         peer_command_valid;
  logic         peer_command_ready;
  logic         peer_command_write;
  logic [7:0]   peer_command_peer;
  logic         peer_command_enable;
  logic [2:0]   peer_command_domain;
  logic [47:0]  peer_command_tx_number;
  logic [47:0]  peer_command_rx_number;
  logic [47:0]  peer_command_ack_number;
  logic         peer_response_valid;
  logic         peer_response_enable;
  logic [2:0]   peer_response_domain;
  logic [47:0]  peer_response_tx_number;
  logic [47:0]  peer_response_rx_number;
  logic [47:0]  peer_response_ack_number;
  logic         peer_update_valid;    // peer disabled or written
  logic [7:0]   peer_update_peer;
  logic         peer_update_enable;
  logic         init_busy;

  // EVENTS
  logic [9:0]   count_event;
  logic         irq_retry_limit;
  logic [7:0]   irq_retry_peer;
  logic         irq_tx_exhausted;
  logic         irq_ack_exhausted;
  logic [7:0]   irq_number_peer;

  logic         event_tx_frame;
  logic         event_tx_retransmit;
  logic         event_tx_ack_only;
  logic         event_tx_dropped;
  logic         event_rx_accepted;
  logic         event_rx_auth_fail;
  logic         event_rx_header_drop;
  logic         event_rx_duplicate;
  logic         event_rx_discard;
  logic         event_response_drop;

  assign count_event = {event_response_drop, event_rx_discard, event_rx_duplicate, event_rx_header_drop,
                        event_rx_auth_fail, event_rx_accepted, event_tx_dropped, event_tx_ack_only,
                        event_tx_retransmit, event_tx_frame};

  // KEYSTREAM RING PORTS
  logic         tx_fetch_valid;
  logic         tx_fetch_ready;
  logic [3:0]   tx_fetch_slot;
  logic         tx_fetch_context;
  logic         tx_fetch_done;
  logic         tx_block_valid;
  logic         tx_block_ready;
  logic [127:0] tx_block_counter;
  logic         tx_block_context;
  logic [4:0]   tx_block_tag;
  logic         tx_stream_valid;
  logic [127:0] tx_stream_data;
  logic [4:0]   tx_stream_tag;
  logic         tx_stream_context;
  logic [127:0] tx_hash_key0;
  logic [127:0] tx_hash_key1;

  logic         rx_fetch_valid;
  logic         rx_fetch_ready;
  logic [3:0]   rx_fetch_slot;
  logic         rx_fetch_context;
  logic         rx_fetch_done;
  logic         rx_block_valid;
  logic         rx_block_ready;
  logic [127:0] rx_block_counter;
  logic         rx_block_context;
  logic [4:0]   rx_block_tag;
  logic         rx_stream_valid;
  logic [127:0] rx_stream_data;
  logic [4:0]   rx_stream_tag;
  logic         rx_stream_context;
  logic [127:0] rx_hash_key0;
  logic [127:0] rx_hash_key1;

  // HASH PORTS
  logic         tx_hash_valid;
  logic         tx_hash_ready;
  logic [127:0] tx_hash_block;
  logic         tx_hash_first;
  logic         tx_hash_last;
  logic [127:0] tx_hash_key;
  logic         tx_hash_done;
  logic [127:0] tx_hash_result;

  logic         rx_hash_valid;
  logic         rx_hash_ready;
  logic [127:0] rx_hash_block;
  logic         rx_hash_first;
  logic         rx_hash_last;
  logic [127:0] rx_hash_key;
  logic         rx_hash_done;
  logic [127:0] rx_hash_result;

  // NUMBERING AND ACKNOWLEDGEMENT FRAMES
  logic         number_request_valid;
  logic         number_request_ready;
  logic [7:0]   number_request_peer;
  logic         number_response_valid;
  logic         number_response_ok;
  logic [47:0]  number_response_number;
  logic [3:0]   number_response_slot;
  logic [47:0]  number_response_ack;

  logic         ack_frame_valid;
  logic         ack_frame_ready;
  logic [7:0]   ack_frame_peer;
  logic [47:0]  ack_frame_number;
  logic [3:0]   ack_frame_slot;
  logic [47:0]  ack_frame_ack;

  // RECEIVE LOOKUPS AND VERDICTS
  logic         lookup_valid;
  logic [7:0]   lookup_peer;
  logic         lookup_done;
  logic         lookup_enable;
  logic [2:0]   lookup_domain;

  logic         verdict_valid;
  logic         verdict_ready;
  logic [7:0]   verdict_peer;
  logic [47:0]  verdict_number;
  logic         verdict_ack_only;
  logic [2:0]   verdict_domain;
  logic         verdict_can_deliver;
  logic         decision_valid;
  logic         decision_accept;
  logic         decision_duplicate;
  logic         decision_discard;

  // ACKNOWLEDGEMENTS, RESPONSES, PEER DISABLE
  logic         ack_valid;
  logic [7:0]   ack_peer;
  logic [47:0]  ack_number;

  logic         response_check_valid;
  logic [7:0]   response_check_tag;
  logic [7:0]   response_check_peer;
  logic         response_result_valid;
  logic         response_result_hit;

  // The scoreboard's own clear strobe is not the port's retire, because a check clears its tag two
  // cycles after the response's first beat would leave. The deframer drives tag_retire_.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         scoreboard_clear_valid;
  logic [7:0]   scoreboard_clear_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         disable_valid;
  logic         disable_ready;
  logic [7:0]   disable_peer;

  // FRAMER TO REPLAY
  logic         close_valid;          // closed entries in closing order
  logic         close_ready;
  logic [4:0]   close_entry;
  logic [7:0]   close_peer;
  logic [3:0]   close_mask;
  logic         numbered_valid;
  logic [4:0]   numbered_entry;
  logic         numbered_ok;
  logic [47:0]  numbered_number;
  logic [3:0]   numbered_slot;
  logic         resend_valid;
  logic         resend_ready;
  logic [4:0]   resend_entry;
  logic [7:0]   resend_peer;
  logic         limit_cancel_valid;   // retry limit takes effect
  logic [7:0]   limit_cancel_peer;
  logic         ack_cancel_valid;     // entry released by an acknowledgement
  logic [4:0]   ack_cancel_entry;
  logic         sealed_valid;         // tag of a data frame written
  logic [4:0]   sealed_entry;
  logic         offer_valid;          // first beat of a data frame offered in the next cycle
  logic [4:0]   offer_entry;
  logic         sent_valid;           // last beat of a data frame taken by the MAC
  logic [4:0]   sent_entry;
  logic         send_read_valid;      // never refused
  logic [4:0]   send_read_entry;
  logic [4:0]   send_read_word;
  logic [127:0] send_read_data;
  logic         encrypt_valid;
  logic         encrypt_ready;
  logic         encrypt_write;
  logic [4:0]   encrypt_entry;
  logic [4:0]   encrypt_word;
  logic [127:0] encrypt_write_data;
  logic [127:0] encrypt_read_data;
  logic [15:0]  frame_slot_busy;

  // REGISTERS AND CROSSINGS
  lse_ahb_regs #(
    .NUM_ROUND_UNITS (NUM_ROUND_UNITS)
  ) u_regs (
    .clk_ahb                  (clk_ahb),
    .rst_ahb                  (rst_ahb),
    .ahb_hsel                 (ahb_hsel),
    .ahb_haddr                (ahb_haddr),
    .ahb_htrans               (ahb_htrans),
    .ahb_hwrite               (ahb_hwrite),
    .ahb_hsize                (ahb_hsize),
    .ahb_hwdata               (ahb_hwdata),
    .ahb_hready               (ahb_hready),
    .ahb_hreadyout            (ahb_hreadyout),
    .ahb_hresp                (ahb_hresp),
    .ahb_hrdata               (ahb_hrdata),
    .ahb_irq                  (ahb_irq),
    .clk_core                 (clk_core),
    .rst_core                 (rst_core),
    .scan_en                  (scan_en),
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

  // KEYSTREAM RING
  lse_keystream_ring #(
    .NUM_ROUND_UNITS (NUM_ROUND_UNITS)
  ) u_ring (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .tx_fetch_valid    (tx_fetch_valid),
    .tx_fetch_ready    (tx_fetch_ready),
    .tx_fetch_slot     (tx_fetch_slot),
    .tx_fetch_context  (tx_fetch_context),
    .tx_fetch_done     (tx_fetch_done),
    .tx_block_valid    (tx_block_valid),
    .tx_block_ready    (tx_block_ready),
    .tx_block_counter  (tx_block_counter),
    .tx_block_context  (tx_block_context),
    .tx_block_tag      (tx_block_tag),
    .tx_stream_valid   (tx_stream_valid),
    .tx_stream_data    (tx_stream_data),
    .tx_stream_tag     (tx_stream_tag),
    .tx_stream_context (tx_stream_context),
    .tx_hash_key0      (tx_hash_key0),
    .tx_hash_key1      (tx_hash_key1),
    .rx_fetch_valid    (rx_fetch_valid),
    .rx_fetch_ready    (rx_fetch_ready),
    .rx_fetch_slot     (rx_fetch_slot),
    .rx_fetch_context  (rx_fetch_context),
    .rx_fetch_done     (rx_fetch_done),
    .rx_block_valid    (rx_block_valid),
    .rx_block_ready    (rx_block_ready),
    .rx_block_counter  (rx_block_counter),
    .rx_block_context  (rx_block_context),
    .rx_block_tag      (rx_block_tag),
    .rx_stream_valid   (rx_stream_valid),
    .rx_stream_data    (rx_stream_data),
    .rx_stream_tag     (rx_stream_tag),
    .rx_stream_context (rx_stream_context),
    .rx_hash_key0      (rx_hash_key0),
    .rx_hash_key1      (rx_hash_key1),
    .key_write_valid   (key_write_valid),
    .key_write_ready   (key_write_ready),
    .key_write_address (key_write_address),
    .key_write_data    (key_write_data),
    .key_write_busy    (key_write_busy),
    .slot_in_ring      (slot_in_ring)
  );

  // HASH
  lse_ghash u_ghash (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .tx_valid       (tx_hash_valid),
    .tx_ready       (tx_hash_ready),
    .tx_block       (tx_hash_block),
    .tx_first       (tx_hash_first),
    .tx_last        (tx_hash_last),
    .tx_hash_key    (tx_hash_key),
    .tx_done        (tx_hash_done),
    .tx_hash        (tx_hash_result),
    .rx_valid       (rx_hash_valid),
    .rx_ready       (rx_hash_ready),
    .rx_block       (rx_hash_block),
    .rx_first       (rx_hash_first),
    .rx_last        (rx_hash_last),
    .rx_hash_key    (rx_hash_key),
    .rx_done        (rx_hash_done),
    .rx_hash        (rx_hash_result)
  );

  // SEQUENCE AND WINDOW STATE
  lse_sequence u_sequence (
    .clk                      (clk_core),
    .rst                      (rst_core),
    .scan_en                  (scan_en),
    .key_phase                (key_phase),
    .key_valid                (key_valid),
    .ack_delay                (ack_delay),
    .init_busy                (init_busy),
    .number_request_valid     (number_request_valid),
    .number_request_ready     (number_request_ready),
    .number_request_peer      (number_request_peer),
    .number_response_valid    (number_response_valid),
    .number_response_ok       (number_response_ok),
    .number_response_number   (number_response_number),
    .number_response_slot     (number_response_slot),
    .number_response_ack      (number_response_ack),
    .ack_frame_valid          (ack_frame_valid),
    .ack_frame_ready          (ack_frame_ready),
    .ack_frame_peer           (ack_frame_peer),
    .ack_frame_number         (ack_frame_number),
    .ack_frame_slot           (ack_frame_slot),
    .ack_frame_ack            (ack_frame_ack),
    .lookup_valid             (lookup_valid),
    .lookup_peer              (lookup_peer),
    .lookup_done              (lookup_done),
    .lookup_enable            (lookup_enable),
    .lookup_domain            (lookup_domain),
    .verdict_valid            (verdict_valid),
    .verdict_ready            (verdict_ready),
    .verdict_peer             (verdict_peer),
    .verdict_number           (verdict_number),
    .verdict_ack_only         (verdict_ack_only),
    .verdict_domain           (verdict_domain),
    .verdict_can_deliver      (verdict_can_deliver),
    .decision_valid           (decision_valid),
    .decision_accept          (decision_accept),
    .decision_duplicate       (decision_duplicate),
    .decision_discard         (decision_discard),
    .disable_valid            (disable_valid),
    .disable_ready            (disable_ready),
    .disable_peer             (disable_peer),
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
    .peer_update_valid        (peer_update_valid),
    .peer_update_peer         (peer_update_peer),
    .peer_update_enable       (peer_update_enable),
    .irq_tx_exhausted         (irq_tx_exhausted),
    .irq_ack_exhausted        (irq_ack_exhausted),
    .irq_number_peer          (irq_number_peer)
  );

  // RECEIVE
  lse_deframer u_deframer (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .node_id               (node_id),
    .key_phase             (key_phase),
    .key_valid             (key_valid),
    .init_busy             (init_busy),
    .mac_rx_tvalid         (mac_rx_tvalid),
    .mac_rx_tready         (mac_rx_tready),
    .mac_rx_tdata          (mac_rx_tdata),
    .mac_rx_tkeep          (mac_rx_tkeep),
    .mac_rx_tlast          (mac_rx_tlast),
    .flit_rx_valid         (flit_rx_valid),
    .flit_rx_data          (flit_rx_data),
    .flit_rx_peer          (flit_rx_peer),
    .flit_rx_credit        (flit_rx_credit),
    .flit_rx_verdict_valid (flit_rx_verdict_valid),
    .flit_rx_verdict_ok    (flit_rx_verdict_ok),
    .flit_rx_verdict_peer  (flit_rx_verdict_peer),
    .fetch_valid           (rx_fetch_valid),
    .fetch_ready           (rx_fetch_ready),
    .fetch_slot            (rx_fetch_slot),
    .fetch_context         (rx_fetch_context),
    .fetch_done            (rx_fetch_done),
    .block_valid           (rx_block_valid),
    .block_ready           (rx_block_ready),
    .block_counter         (rx_block_counter),
    .block_context         (rx_block_context),
    .block_tag             (rx_block_tag),
    .stream_valid          (rx_stream_valid),
    .stream_data           (rx_stream_data),
    .stream_tag            (rx_stream_tag),
    .stream_context        (rx_stream_context),
    .context_hash_key0     (rx_hash_key0),
    .context_hash_key1     (rx_hash_key1),
    .hash_valid            (rx_hash_valid),
    .hash_ready            (rx_hash_ready),
    .hash_block            (rx_hash_block),
    .hash_first            (rx_hash_first),
    .hash_last             (rx_hash_last),
    .hash_key              (rx_hash_key),
    .hash_done             (rx_hash_done),
    .hash_result           (rx_hash_result),
    .lookup_valid          (lookup_valid),
    .lookup_peer           (lookup_peer),
    .lookup_done           (lookup_done),
    .lookup_enable         (lookup_enable),
    .lookup_domain         (lookup_domain),
    .verdict_valid         (verdict_valid),
    .verdict_ready         (verdict_ready),
    .verdict_peer          (verdict_peer),
    .verdict_number        (verdict_number),
    .verdict_ack_only      (verdict_ack_only),
    .verdict_domain        (verdict_domain),
    .verdict_can_deliver   (verdict_can_deliver),
    .decision_valid        (decision_valid),
    .decision_accept       (decision_accept),
    .decision_duplicate    (decision_duplicate),
    .decision_discard      (decision_discard),
    .peer_write_valid      (peer_command_valid & peer_command_ready & peer_command_write),
    .peer_write_peer       (peer_command_peer),
    .ack_valid             (ack_valid),
    .ack_peer              (ack_peer),
    .ack_number            (ack_number),
    .response_check_valid  (response_check_valid),
    .response_check_tag    (response_check_tag),
    .response_check_peer   (response_check_peer),
    .response_result_valid (response_result_valid),
    .response_result_hit   (response_result_hit),
    .tag_retire_valid      (tag_retire_valid),
    .tag_retire_tag        (tag_retire_tag),
    .flit_tx_valid         (flit_tx_valid),
    .flit_tx_opcode        (flit_tx_data[7:0]),
    .flit_tx_tag           (flit_tx_data[15:8]),
    .flit_tx_peer          (flit_tx_peer),
    .slot_in_receive       (slot_in_receive),
    .event_rx_accepted     (event_rx_accepted),
    .event_rx_auth_fail    (event_rx_auth_fail),
    .event_rx_header_drop  (event_rx_header_drop),
    .event_rx_duplicate    (event_rx_duplicate),
    .event_rx_discard      (event_rx_discard),
    .event_response_drop   (event_response_drop)
  );

  // REPLAY ENTRIES, CREDITS AND READ TAGS
  lse_replay u_replay (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .init_busy             (init_busy),
    .retry_timeout         (retry_timeout),
    .retry_limit           (retry_limit),
    .pack_timeout          (pack_timeout),
    .flit_tx_valid         (flit_tx_valid),
    .flit_tx_data          (flit_tx_data),
    .flit_tx_peer          (flit_tx_peer),
    .flit_tx_credit        (flit_tx_credit),
    .tag_retire_valid      (scoreboard_clear_valid),
    .tag_retire_tag        (scoreboard_clear_tag),
    .ack_valid             (ack_valid),
    .ack_peer              (ack_peer),
    .ack_number            (ack_number),
    .response_check_valid  (response_check_valid),
    .response_check_tag    (response_check_tag),
    .response_check_peer   (response_check_peer),
    .response_result_valid (response_result_valid),
    .response_result_hit   (response_result_hit),
    .disable_valid         (disable_valid),
    .disable_ready         (disable_ready),
    .disable_peer          (disable_peer),
    .slot_in_replay        (slot_in_replay),
    .irq_retry_limit       (irq_retry_limit),
    .irq_retry_peer        (irq_retry_peer),
    .limit_cancel_valid    (limit_cancel_valid),
    .limit_cancel_peer     (limit_cancel_peer),
    .ack_cancel_valid      (ack_cancel_valid),
    .ack_cancel_entry      (ack_cancel_entry),
    .close_valid           (close_valid),
    .close_ready           (close_ready),
    .close_entry           (close_entry),
    .close_peer            (close_peer),
    .close_mask            (close_mask),
    .numbered_valid        (numbered_valid),
    .numbered_entry        (numbered_entry),
    .numbered_ok           (numbered_ok),
    .numbered_number       (numbered_number),
    .numbered_slot         (numbered_slot),
    .resend_valid          (resend_valid),
    .resend_ready          (resend_ready),
    .resend_entry          (resend_entry),
    .resend_peer           (resend_peer),
    .sealed_valid          (sealed_valid),
    .sealed_entry          (sealed_entry),
    .offer_valid           (offer_valid),
    .offer_entry           (offer_entry),
    .sent_valid            (sent_valid),
    .sent_entry            (sent_entry),
    .send_read_valid       (send_read_valid),
    .send_read_entry       (send_read_entry),
    .send_read_word        (send_read_word),
    .send_read_data        (send_read_data),
    .encrypt_valid         (encrypt_valid),
    .encrypt_ready         (encrypt_ready),
    .encrypt_write         (encrypt_write),
    .encrypt_entry         (encrypt_entry),
    .encrypt_word          (encrypt_word),
    .encrypt_write_data    (encrypt_write_data),
    .encrypt_read_data     (encrypt_read_data),
    .frame_slot_busy       (frame_slot_busy)
  );

  // TRANSMIT
  lse_framer u_framer (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .scan_en                (scan_en),
    .node_id                (node_id),
    .key_phase              (key_phase),
    .key_valid              (key_valid),
    .mac_tx_tvalid          (mac_tx_tvalid),
    .mac_tx_tready          (mac_tx_tready),
    .mac_tx_tdata           (mac_tx_tdata),
    .mac_tx_tkeep           (mac_tx_tkeep),
    .mac_tx_tlast           (mac_tx_tlast),
    .fetch_valid            (tx_fetch_valid),
    .fetch_ready            (tx_fetch_ready),
    .fetch_slot             (tx_fetch_slot),
    .fetch_context          (tx_fetch_context),
    .fetch_done             (tx_fetch_done),
    .block_valid            (tx_block_valid),
    .block_ready            (tx_block_ready),
    .block_counter          (tx_block_counter),
    .block_context          (tx_block_context),
    .block_tag              (tx_block_tag),
    .stream_valid           (tx_stream_valid),
    .stream_data            (tx_stream_data),
    .stream_tag             (tx_stream_tag),
    .stream_context         (tx_stream_context),
    .context_hash_key0      (tx_hash_key0),
    .context_hash_key1      (tx_hash_key1),
    .hash_valid             (tx_hash_valid),
    .hash_ready             (tx_hash_ready),
    .hash_block             (tx_hash_block),
    .hash_first             (tx_hash_first),
    .hash_last              (tx_hash_last),
    .hash_key               (tx_hash_key),
    .hash_done              (tx_hash_done),
    .hash_result            (tx_hash_result),
    .number_request_valid   (number_request_valid),
    .number_request_ready   (number_request_ready),
    .number_request_peer    (number_request_peer),
    .number_response_valid  (number_response_valid),
    .number_response_ok     (number_response_ok),
    .number_response_number (number_response_number),
    .number_response_slot   (number_response_slot),
    .number_response_ack    (number_response_ack),
    .ack_frame_valid        (ack_frame_valid),
    .ack_frame_ready        (ack_frame_ready),
    .ack_frame_peer         (ack_frame_peer),
    .ack_frame_number       (ack_frame_number),
    .ack_frame_slot         (ack_frame_slot),
    .ack_frame_ack          (ack_frame_ack),
    .peer_update_valid      (peer_update_valid),
    .peer_update_peer       (peer_update_peer),
    .peer_update_enable     (peer_update_enable),
    .event_tx_frame         (event_tx_frame),
    .event_tx_retransmit    (event_tx_retransmit),
    .event_tx_ack_only      (event_tx_ack_only),
    .event_tx_dropped       (event_tx_dropped),
    .limit_cancel_valid     (limit_cancel_valid),
    .limit_cancel_peer      (limit_cancel_peer),
    .ack_cancel_valid       (ack_cancel_valid),
    .ack_cancel_entry       (ack_cancel_entry),
    .close_valid            (close_valid),
    .close_ready            (close_ready),
    .close_entry            (close_entry),
    .close_peer             (close_peer),
    .close_mask             (close_mask),
    .numbered_valid         (numbered_valid),
    .numbered_entry         (numbered_entry),
    .numbered_ok            (numbered_ok),
    .numbered_number        (numbered_number),
    .numbered_slot          (numbered_slot),
    .resend_valid           (resend_valid),
    .resend_ready           (resend_ready),
    .resend_entry           (resend_entry),
    .resend_peer            (resend_peer),
    .sealed_valid           (sealed_valid),
    .sealed_entry           (sealed_entry),
    .offer_valid            (offer_valid),
    .offer_entry            (offer_entry),
    .sent_valid             (sent_valid),
    .sent_entry             (sent_entry),
    .send_read_valid        (send_read_valid),
    .send_read_entry        (send_read_entry),
    .send_read_word         (send_read_word),
    .send_read_data         (send_read_data),
    .encrypt_valid          (encrypt_valid),
    .encrypt_ready          (encrypt_ready),
    .encrypt_write          (encrypt_write),
    .encrypt_entry          (encrypt_entry),
    .encrypt_word           (encrypt_word),
    .encrypt_write_data     (encrypt_write_data),
    .encrypt_read_data      (encrypt_read_data),
    .frame_slot_busy        (frame_slot_busy)
  );

endmodule
