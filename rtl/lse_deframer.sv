// Receive path: header check, decryption, tag check and flit delivery.
module lse_deframer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   node_id,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   key_phase,             // receive takes the phase from the header
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  key_valid,
  input  logic         init_busy,

  // MAC RECEIVE
  input  logic         mac_rx_tvalid,
  output logic         mac_rx_tready,
  input  logic [63:0]  mac_rx_tdata,
  input  logic [7:0]   mac_rx_tkeep,
  input  logic         mac_rx_tlast,

  // RECEIVED FLITS AND VERDICTS
  output logic         flit_rx_valid,
  output logic [63:0]  flit_rx_data,
  output logic [7:0]   flit_rx_peer,
  input  logic         flit_rx_credit,
  output logic         flit_rx_verdict_valid,
  output logic         flit_rx_verdict_ok,
  output logic [7:0]   flit_rx_verdict_peer,

  // KEYSTREAM RING
  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [3:0]   fetch_slot,
  output logic         fetch_context,
  input  logic         fetch_done,
  output logic         block_valid,
  input  logic         block_ready,
  output logic [127:0] block_counter,
  output logic         block_context,
  output logic [4:0]   block_tag,
  input  logic         stream_valid,
  input  logic [127:0] stream_data,
  input  logic [4:0]   stream_tag,
  input  logic         stream_context,
  input  logic [127:0] context_hash_key0,
  input  logic [127:0] context_hash_key1,

  // HASH
  output logic         hash_valid,
  input  logic         hash_ready,
  output logic [127:0] hash_block,
  output logic         hash_first,
  output logic         hash_last,
  output logic [127:0] hash_key,
  input  logic         hash_done,
  input  logic [127:0] hash_result,

  // WINDOW LOOKUPS AND VERDICTS
  output logic         lookup_valid,
  output logic [7:0]   lookup_peer,
  input  logic         lookup_done,
  input  logic         lookup_enable,
  input  logic [2:0]   lookup_domain,
  output logic         verdict_valid,
  input  logic         verdict_ready,
  output logic [7:0]   verdict_peer,
  output logic [47:0]  verdict_number,
  output logic         verdict_ack_only,
  output logic [2:0]   verdict_domain,
  output logic         verdict_can_deliver,
  input  logic         decision_valid,
  input  logic         decision_accept,
  input  logic         decision_duplicate,
  input  logic         decision_discard,

  // ACKNOWLEDGEMENTS AND READ RESPONSES
  input  logic         peer_write_valid,
  input  logic [7:0]   peer_write_peer,
  output logic         ack_valid,
  output logic [7:0]   ack_peer,
  output logic [47:0]  ack_number,
  output logic         response_check_valid,
  output logic [7:0]   response_check_tag,
  output logic [7:0]   response_check_peer,
  input  logic         response_result_valid,
  input  logic         response_result_hit,
  output logic         tag_retire_valid,
  output logic [7:0]   tag_retire_tag,

  // READ REQUESTS ON FLIT_TX
  input  logic         flit_tx_valid,
  input  logic [7:0]   flit_tx_opcode,
  input  logic [7:0]   flit_tx_tag,
  input  logic [7:0]   flit_tx_peer,

  // STATUS AND EVENTS
  output logic [15:0]  slot_in_receive,
  output logic         event_rx_accepted,
  output logic         event_rx_auth_fail,
  output logic         event_rx_header_drop,
  output logic         event_rx_duplicate,
  output logic         event_rx_discard,
  output logic         event_response_drop
);

  typedef enum logic [3:0] {
    ENGINE_HEADER,
    ENGINE_LOOKUP,
    ENGINE_FETCH,
    ENGINE_MODE,
    ENGINE_BODY,
    ENGINE_DRAIN,
    ENGINE_CHECK,
    ENGINE_COMPARE,
    ENGINE_VERDICT
  } engine_t;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_HELD,
    BUFFER_DELIVERING
  } buffer_t;

  typedef enum logic [1:0] {
    DELIVER_SLOT,
    DELIVER_CHECK,
    DELIVER_SEND,
    DELIVER_WAIT
  } deliver_t;

  localparam logic [127:0] LENGTH_BLOCK = 128'h0000000000000080_0000000000000800;
  localparam logic [7:0]   OPCODE_READ_REQUEST = 8'h01;
  localparam logic [7:0]   OPCODE_READ_RESPONSE = 8'h02;

  // Wire order puts byte lane 0 first, while a GCM block keeps its first byte
  // in bits 127:120, so every half block is byte-reversed between the two.
  function automatic logic [63:0] reverse_bytes(input logic [63:0] value);
    for (int lane = 0; lane < 8; lane++) begin
      reverse_bytes[lane * 8 +: 8] = value[(7 - lane) * 8 +: 8];
    end
  endfunction

  // PORT REGISTERS
  logic        port_ready;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_keep_ok;
  logic        port_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= mac_rx_tvalid & port_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= mac_rx_tdata;
    port_keep_ok <= (mac_rx_tkeep == 8'hff);
    port_last <= mac_rx_tlast;
  end

  assign mac_rx_tready = port_ready;

  // SKID BUFFER
  logic [1:0]  skid_count;
  logic [65:0] skid_entry [2];             // {last, keep ok, data}
  logic [65:0] port_entry;
  logic        beat_valid;
  logic [65:0] beat_entry;
  logic [63:0] beat_data;
  logic        beat_keep_ok;
  logic        beat_last;
  logic        beat_take;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;

  assign port_entry = {port_last, port_keep_ok, port_data};
  assign beat_valid = (skid_count != 2'd0) | port_valid;
  assign beat_entry = (skid_count != 2'd0) ? skid_entry[0] : port_entry;
  assign beat_data = beat_entry[63:0];
  assign beat_keep_ok = beat_entry[64];
  assign beat_last = beat_entry[65];

  assign skid_pop = beat_take & (skid_count != 2'd0);
  assign skid_push = port_valid & ~(beat_take & skid_count == 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_entry[0] <= (skid_push & skid_count == 2'd1) ? port_entry : skid_entry[1];
    end else if (skid_push & skid_count == 2'd0) begin
      skid_entry[0] <= port_entry;
    end
    if (skid_push & (skid_pop ? skid_count == 2'd2 : skid_count == 2'd1)) begin
      skid_entry[1] <= port_entry;
    end
  end

  // BEATS TAKEN AT THE PORT
  // The first tag beat is held back until the hash has taken the last payload
  // block and the tag mask is in, so the verdict time counted from the last
  // beat stays short even when the ring is shared.
  logic [5:0] port_index;
  logic [5:0] port_index_next;
  logic       tail_hold;
  logic       tail_gate;

  assign port_index_next = ~port_valid ? port_index :
                           port_last ? 6'd0 :
                           (port_index == 6'd35) ? 6'd35 : port_index + 6'd1;
  assign tail_gate = tail_hold & ((port_index_next == 6'd34) | (port_index_next == 6'd33 & port_ready));

  always_ff @(posedge clk) begin
    if (rst) begin
      port_index <= 6'd0;
      port_ready <= 1'b0;
    end else begin
      port_index <= port_index_next;
      port_ready <= ~init_busy & ({1'b0, skid_count_next} + {2'd0, port_ready} <= 3'd1) & ~tail_gate;
    end
  end

  // FRAME POSITION
  // The beat-position decodes used by beat acceptance are kept as flops
  // beside the index.
  engine_t     engine;
  logic [5:0]  beat_index;
  logic [5:0]  beat_index_next;
  logic        beat_final;                 // beat_index is 35
  logic        body_payload;               // beat_index is 2 to 33
  logic [4:0]  body_half;                  // {word, half} of a payload beat
  logic        beat_bad;
  logic        frame_bad;
  logic        frame_end;
  logic        frame_cut;                  // a short frame ended before its body

  assign beat_bad = ~beat_keep_ok | (beat_last ^ beat_final);
  assign frame_end = beat_take & beat_last;
  assign beat_index_next = beat_last ? 6'd0 : beat_final ? 6'd35 : beat_index + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 6'd0;
      beat_final <= 1'b0;
      body_payload <= 1'b0;
      body_half <= 5'd30;
      frame_bad <= 1'b0;
    end else if (beat_take) begin
      beat_index <= beat_index_next;
      beat_final <= (beat_index_next == 6'd35);
      body_payload <= (beat_index_next >= 6'd2) & (beat_index_next <= 6'd33);
      body_half <= beat_index_next[4:0] - 5'd2;
      frame_bad <= ~beat_last & (frame_bad | beat_bad);
    end
  end

  // HEADER
  logic [63:0] header_high;
  logic [63:0] header_low;
  logic        frame_ack_only;
  logic [3:0]  frame_mask;
  logic        frame_phase;
  logic [7:0]  frame_sender;
  logic [7:0]  frame_receiver;
  logic [47:0] frame_number;
  logic [47:0] frame_ack;
  logic [7:0]  drop_peer;

  always_ff @(posedge clk) begin
    if (beat_take & engine == ENGINE_HEADER & beat_index == 6'd0) begin
      header_high <= reverse_bytes(beat_data);
    end
    if (beat_take & engine == ENGINE_HEADER & beat_index == 6'd1) begin
      header_low <= reverse_bytes(beat_data);
    end
  end

  assign frame_ack_only = header_high[63];
  assign frame_phase = header_high[62];
  assign frame_mask = header_high[61:58];
  assign frame_sender = header_high[55:48];
  assign frame_receiver = header_high[47:40];
  assign frame_number = {header_high[39:0], header_low[63:56]};
  assign frame_ack = header_low[55:8];
  assign drop_peer = (engine == ENGINE_HEADER & beat_index == 6'd0) ? beat_data[15:8] : frame_sender;

  // HEADER CHECK
  // The receiver compare and the key-valid bits of the frame's phase are
  // registered from the held header. The lookup answers several cycles after
  // the second header beat, so both are settled by then.
  logic       header_pass;
  logic [3:0] header_slot;
  logic [3:0] frame_slot;
  logic [2:0] frame_domain;
  logic       receiver_match;
  logic [7:0] phase_key_valid;             // one bit per domain

  always_ff @(posedge clk) begin
    receiver_match <= (frame_receiver == node_id);
    for (int domain = 0; domain < 8; domain++) begin
      phase_key_valid[domain] <= key_valid[{domain[2:0], frame_phase}];
    end
  end

  assign header_slot = {lookup_domain, frame_phase};
  assign header_pass = receiver_match & lookup_enable & phase_key_valid[lookup_domain] & ~frame_bad & ~frame_cut;

  always_ff @(posedge clk) begin
    if (engine == ENGINE_LOOKUP & lookup_done) begin
      frame_slot <= header_slot;
      frame_domain <= lookup_domain;
    end
  end

  // KEY CONTEXTS
  // Frames alternate between the two contexts, and a context is fetched again
  // only once none of its blocks is left in the ring.
  logic       frame_context;
  logic [4:0] outstanding [2];
  logic       key_ready;
  logic       check_pass;
  logic       fetch_accept;

  assign check_pass = (engine == ENGINE_LOOKUP) & lookup_done & header_pass;
  assign fetch_valid = (engine == ENGINE_FETCH) & ~frame_cut & (outstanding[~frame_context] == 5'd0);
  assign fetch_slot = frame_slot;
  assign fetch_context = ~frame_context;
  assign fetch_accept = fetch_valid & fetch_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_context <= 1'b1;
      key_ready <= 1'b0;
    end else begin
      if (fetch_accept) begin
        frame_context <= ~frame_context;
      end
      if (fetch_done) begin
        key_ready <= 1'b1;
      end else if (check_pass) begin
        key_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (rst) begin
        outstanding[index] <= 5'd0;
      end else begin
        outstanding[index] <= outstanding[index] +
                              {4'd0, block_valid & block_ready & (block_context == index[0])} -
                              {4'd0, stream_valid & (stream_context == index[0])};
      end
    end
  end

  // BUFFER ROOM
  // A frame that starts while the one before it is still being delivered
  // stays behind it. Its word w is written, and its keystream for word w
  // requested, only once the older frame has sent word w.
  buffer_t    buffer_state;
  logic       buffer_behind;
  logic [3:0] delivery_word;
  logic       delivery_finished;
  logic       delivery_stalled;
  logic       delivery_held;               // stalled for 256 cycles or more
  logic [8:0] stall_cycles;
  logic       mode_normal;
  logic       mode_verify;

  always_ff @(posedge clk) begin
    if (rst | delivery_finished) begin
      buffer_behind <= 1'b0;
    end else if (mode_normal) begin
      buffer_behind <= (buffer_state == BUFFER_DELIVERING);
    end
  end

  // KEYSTREAM REQUESTS
  // The requests of a frame run from their own copy of its IV, so they go on
  // while the engine takes the next header.
  logic        request_active;
  logic [4:0]  request_next;
  logic [4:0]  request_final;
  logic        request_context;
  logic [3:0]  request_slot;
  logic [64:0] request_nonce;              // {sender, receiver, type, number}
  logic [3:0]  request_word;
  logic        request_room;
  logic        request_accept;
  logic        request_stop;
  logic        request_last;
  logic        fill_demote;
  logic        frame_abandon;

  assign request_word = request_next[3:0] - 4'd1;
  assign request_room = (request_next == 5'd0) | ~buffer_behind | (request_word < delivery_word);
  assign request_accept = block_valid & block_ready;
  assign request_last = request_accept & (request_next == request_final);

  assign block_valid = request_active & request_room;
  assign block_counter = {request_nonce[64:48], 31'd0, request_nonce[47:0], 27'd0, request_next + 5'd1};
  assign block_context = request_context;
  assign block_tag = request_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_active <= 1'b0;
      request_next <= 5'd0;
      request_final <= 5'd0;
    end else if (mode_normal | mode_verify) begin
      request_active <= 1'b1;
      request_next <= 5'd0;
      request_final <= mode_normal ? 5'd16 : 5'd0;
    end else begin
      if (request_accept) begin
        request_next <= request_next + 5'd1;
      end
      if (request_stop | request_last | (fill_demote & ((request_next != 5'd0) | request_accept))) begin
        request_active <= 1'b0;
      end
      if (fill_demote) begin
        request_final <= 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mode_normal | mode_verify) begin
      request_context <= frame_context;
      request_slot <= frame_slot;
      request_nonce <= {frame_sender, frame_receiver, frame_ack_only, frame_number};
    end
  end

  // RECEIVE MODE
  // A data frame is decrypted into the buffer when the buffer is free or its
  // frame is being sent. A frame that finds the buffer stuck behind missing
  // flit credit is only verified, so that the acknowledgement it carries still
  // reaches the replay and both ends keep moving.
  logic mode_open;
  logic frame_normal;
  logic fill_active;

  assign mode_open = (engine == ENGINE_MODE) & ~frame_cut & ~request_active & (buffer_state != BUFFER_HELD);
  assign mode_normal = mode_open & ~frame_ack_only &
                       ((buffer_state == BUFFER_FREE) | ((buffer_state == BUFFER_DELIVERING) & ~delivery_held));
  assign mode_verify = mode_open & (frame_ack_only | ((buffer_state == BUFFER_DELIVERING) & delivery_held));

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_normal <= 1'b0;
    end else if (mode_normal | mode_verify) begin
      frame_normal <= mode_normal;
    end else if (fill_demote) begin
      frame_normal <= 1'b0;
    end
  end

  // The buffer changes hands in the cycle after the verdict is taken, to keep
  // verdict_ready off the keystream counters. The frame keeps its keystream
  // in that cycle, and the decision comes later than that.
  logic verdict_accept;
  logic verdict_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_taken <= 1'b0;
    end else begin
      verdict_taken <= verdict_accept;
    end
  end

  assign fill_active = frame_normal & ((engine == ENGINE_BODY) | (engine == ENGINE_CHECK) |
                                       (engine == ENGINE_COMPARE) | (engine == ENGINE_VERDICT) | verdict_taken);

  // KEYSTREAM ARRIVAL
  // Payload keystream goes to the frame being filled or to the frame being
  // delivered, told apart by context. Each counts its own words, because
  // blocks come back in request order.
  logic        stream_payload;
  logic        stream_to_fill;
  logic        stream_to_delivery;
  logic        stream_to_buffer;
  logic [3:0]  stream_word;
  logic [4:0]  fill_key_count;
  logic [5:0]  fill_cipher_count;
  logic [4:0]  delivery_key_count;
  logic        delivery_context;
  logic        delivery_owner;
  logic        tag_mask_ready;
  logic        tag_mask_arrival;
  logic        plain_write;

  assign stream_payload = stream_valid & (stream_tag != 5'd0);
  assign stream_word = stream_tag[3:0] - 4'd1;
  assign delivery_owner = ((buffer_state == BUFFER_HELD) | (buffer_state == BUFFER_DELIVERING)) &
                          (delivery_key_count != 5'd16);
  assign stream_to_fill = stream_payload & fill_active & (stream_context == frame_context);
  assign stream_to_delivery = stream_payload & ~stream_to_fill & delivery_owner &
                              (stream_context == delivery_context);
  assign stream_to_buffer = stream_to_fill | stream_to_delivery;

  // Only blocks fetched after this frame's context switch count, because a late
  // mask of an abandoned frame can still be on its way in the old context.
  assign tag_mask_arrival = stream_valid & (stream_tag == 5'd0) & (stream_context == frame_context) &
                            ((engine == ENGINE_MODE) | (engine == ENGINE_BODY) | (engine == ENGINE_CHECK));

  always_ff @(posedge clk) begin
    if (rst | mode_normal) begin
      fill_key_count <= 5'd0;
      fill_cipher_count <= 6'd0;
    end else begin
      if (stream_to_fill) begin
        fill_key_count <= fill_key_count + 5'd1;
      end
      if (plain_write) begin
        fill_cipher_count <= fill_cipher_count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delivery_key_count <= 5'd0;
      delivery_context <= 1'b0;
    end else if (verdict_taken & frame_normal) begin
      delivery_key_count <= fill_key_count + {4'd0, stream_to_fill};
      delivery_context <= frame_context;
    end else if (stream_to_delivery) begin
      delivery_key_count <= delivery_key_count + 5'd1;
    end
  end

  // KEYSTREAM WRITE STAGE
  // Payload keystream is written into the buffer one cycle after it arrives,
  // so that the owner decision does not steer the write bus in the same cycle.
  // The counters above still count at arrival.
  logic         write_valid;
  logic         write_delivery;
  logic [3:0]   write_word;
  logic [127:0] write_data;
  logic         write_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stream_to_buffer;
    end
  end

  lse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (stream_payload | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_delivery <= stream_to_delivery;
    write_word <= stream_word;
    write_data <= stream_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_mask_ready <= 1'b0;
    end else if (tag_mask_arrival) begin
      tag_mask_ready <= 1'b1;
    end else if (check_pass) begin
      tag_mask_ready <= 1'b0;
    end
  end

  // BODY BEATS
  // A payload beat of a decrypted frame waits for room behind the delivered
  // frame, and for any cycle in which keystream takes the buffer write bus.
  logic       hash_full;
  logic       hash_accept;
  logic       hash_space;
  logic       body_odd;
  logic [3:0] body_word;
  logic       body_room;
  logic       body_ready;
  logic       body_take;

  assign hash_accept = hash_valid & hash_ready;
  assign hash_space = ~hash_full | hash_accept;
  assign body_odd = beat_index[0];
  assign body_word = body_half[4:1];
  assign body_room = ~buffer_behind | (body_word < delivery_word);

  always_comb begin
    body_ready = 1'b1;
    if (body_payload & ~beat_bad & ~beat_last) begin
      if (body_odd & ~hash_space) begin
        body_ready = 1'b0;
      end
      if (frame_normal & (write_valid | ~body_room)) begin
        body_ready = 1'b0;
      end
    end
  end

  // A decrypted frame stuck behind a delivery that has run out of credit
  // drops to verification only, since that credit may wait for this frame's
  // acknowledgement.
  assign fill_demote = (engine == ENGINE_BODY) & frame_normal & beat_valid & body_payload & ~beat_bad &
                       ~beat_last & ~body_room & delivery_held;

  assign body_take = (engine == ENGINE_BODY) & beat_valid & body_ready;
  assign plain_write = body_take & body_payload & frame_normal & ~beat_bad & ~beat_last;

  // EARLY FRAME END
  // A frame whose tlast is among the two beats held ahead of the engine is
  // short, so it is dropped. Its beats are taken while its header is still
  // being looked up or its key fetched, and the verdict does not wait for
  // those steps. The engine then finishes the lookup or fetch in flight and
  // goes back to the header.
  logic next_last;                         // the beat behind the current one is a tlast
  logic early_end;
  logic early_take;
  logic cut_allowed;
  logic cut_leave;

  assign next_last = (skid_count == 2'd2) ? skid_entry[1][65] : ((skid_count == 2'd1) & port_valid & port_last);
  assign early_end = beat_valid & (beat_last | next_last);
  assign cut_allowed = ((engine == ENGINE_LOOKUP) & ~lookup_done) | (engine == ENGINE_FETCH) |
                       ((engine == ENGINE_MODE) & ~mode_open);
  assign early_take = cut_allowed & early_end & ~frame_cut;
  assign cut_leave = frame_cut & ((engine == ENGINE_FETCH) | ((engine == ENGINE_MODE) & key_ready));

  always_ff @(posedge clk) begin
    if (rst | (engine == ENGINE_HEADER)) begin
      frame_cut <= 1'b0;
    end else if (early_take & beat_last) begin
      frame_cut <= 1'b1;
    end
  end

  always_comb begin
    case (engine)
      ENGINE_HEADER: begin
        beat_take = beat_valid;
      end
      ENGINE_DRAIN: begin
        beat_take = beat_valid;
      end
      ENGINE_LOOKUP, ENGINE_FETCH, ENGINE_MODE: begin
        beat_take = early_take;
      end
      ENGINE_BODY: begin
        beat_take = body_take;
      end
      default: begin
        beat_take = 1'b0;
      end
    endcase
  end

  // PLAINTEXT BUFFER
  // Each half word sits behind its own clock gate. Keystream and ciphertext
  // can reach a word in either order. The first one is written as it is and
  // the second is XORed into it, and one write source a cycle takes the bus.
  // A keystream write sees every ciphertext beat written before it, and a beat
  // never shares a cycle with a keystream write.
  logic [63:0]  buffer_half [32];
  logic [63:0]  bus_high;
  logic [63:0]  bus_low;
  logic         merge_high;
  logic         merge_low;
  logic         beat_merge;
  logic [63:0]  read_beat;

  assign bus_high = write_valid ? reverse_bytes(write_data[127:64]) : beat_data;
  assign bus_low = write_valid ? reverse_bytes(write_data[63:0]) : beat_data;
  assign beat_merge = (fill_key_count > {1'b0, body_word});
  assign merge_high = write_valid ? (write_delivery | (fill_cipher_count > {1'b0, write_word, 1'b0})) : beat_merge;
  assign merge_low = write_valid ? (write_delivery | (fill_cipher_count > {1'b0, write_word, 1'b1})) : beat_merge;

  for (genvar half = 0; half < 32; half++) begin : g_buffer
    logic        half_write;
    logic        half_merge;
    logic        half_clock;
    logic [63:0] stored;

    assign half_write = (write_valid & write_word == half[4:1]) |
                        (plain_write & body_half == half[4:0]);
    assign half_merge = half[0] ? merge_low : merge_high;

    lse_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_write | rst),
      .test_enable (scan_en),
      .gated_clk   (half_clock)
    );

    always_ff @(posedge half_clock) begin
      stored <= ({64{half_merge}} & stored) ^ (half[0] ? bus_low : bus_high);
    end

    assign buffer_half[half] = stored;
  end

  // HASH INPUT
  logic [63:0] hash_high;
  logic        length_pending;
  logic        length_sent;
  logic [4:0]  hashed_count;
  logic        load_cipher;
  logic        load_length;

  assign load_cipher = body_take & body_payload & body_odd & ~beat_bad & ~beat_last;
  assign load_length = length_pending & hash_space;
  assign hash_valid = hash_full & (key_ready | ~hash_first);
  assign hash_key = frame_context ? context_hash_key1 : context_hash_key0;

  always_ff @(posedge clk) begin
    if (body_take & body_payload & ~body_odd) begin
      hash_high <= reverse_bytes(beat_data);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | frame_abandon | cut_leave) begin
      hash_full <= 1'b0;
      length_pending <= 1'b0;
    end else begin
      if (check_pass | load_cipher | load_length) begin
        hash_full <= 1'b1;
      end else if (hash_accept) begin
        hash_full <= 1'b0;
      end
      if (load_cipher & beat_index == 6'd33) begin
        length_pending <= 1'b1;
      end else if (load_length) begin
        length_pending <= 1'b0;
      end
    end
  end

  // The header block is loaded for as long as the lookup lasts, because the
  // hash input is idle then and hash_full alone marks it valid.
  always_ff @(posedge clk) begin
    if (engine == ENGINE_LOOKUP) begin
      hash_block <= {header_high, header_low};
      hash_first <= 1'b1;
      hash_last <= 1'b0;
    end else if (load_cipher) begin
      hash_block <= {hash_high, reverse_bytes(beat_data)};
      hash_first <= 1'b0;
      hash_last <= 1'b0;
    end else if (load_length) begin
      hash_block <= LENGTH_BLOCK;
      hash_first <= 1'b0;
      hash_last <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | check_pass) begin
      hashed_count <= 5'd0;
      length_sent <= 1'b0;
    end else if (hash_accept) begin
      hashed_count <= hashed_count + 5'd1;
      if (hash_last) begin
        length_sent <= 1'b1;
      end
    end
  end

  assign tail_hold = ((engine == ENGINE_LOOKUP) | (engine == ENGINE_FETCH) | (engine == ENGINE_MODE) |
                      (engine == ENGINE_BODY)) & ((hashed_count < 5'd17) | ~tag_mask_ready);

  // TAG CHECK
  // The mask, the received tag and the hash are XORed into one register as
  // each arrives, and the frame passes when the register ends at zero.
  logic         tag_high_beat;
  logic         tag_low_beat;
  logic         hash_finished;
  logic         hash_now;
  logic         check_update;
  logic         check_clock;
  logic [127:0] tag_check;
  logic         compare_start;

  assign tag_high_beat = body_take & (beat_index == 6'd34) & ~beat_bad;
  assign tag_low_beat = body_take & (beat_index == 6'd35) & ~beat_bad;
  assign hash_now = hash_done & length_sent & ~hash_finished;
  assign check_update = tag_mask_arrival | tag_high_beat | tag_low_beat | hash_now;

  always_ff @(posedge clk) begin
    if (rst | check_pass) begin
      hash_finished <= 1'b0;
    end else if (hash_now) begin
      hash_finished <= 1'b1;
    end
  end

  lse_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_pass | check_update | rst),
    .test_enable (scan_en),
    .gated_clk   (check_clock)
  );

  always_ff @(posedge check_clock) begin
    if (check_pass) begin
      tag_check <= 128'd0;
    end else begin
      tag_check <= tag_check ^
                   (tag_mask_arrival ? stream_data : 128'd0) ^
                   (tag_high_beat ? {reverse_bytes(beat_data), 64'd0} : 128'd0) ^
                   (tag_low_beat ? {64'd0, reverse_bytes(beat_data)} : 128'd0) ^
                   (hash_now ? hash_result : 128'd0);
    end
  end

  assign compare_start = (engine == ENGINE_CHECK) & tag_mask_ready & (hash_finished | hash_now);

  // FRAME SEQUENCE
  logic tag_pass;
  logic decision_pending;
  logic header_drop;

  assign tag_pass = (tag_check == 128'd0);
  assign verdict_valid = (engine == ENGINE_VERDICT) & ~decision_pending;
  assign verdict_accept = verdict_valid & verdict_ready;
  assign header_drop = frame_end & ((engine == ENGINE_HEADER) | (engine == ENGINE_DRAIN) |
                                    (engine == ENGINE_LOOKUP) | (engine == ENGINE_FETCH) |
                                    (engine == ENGINE_MODE) | (engine == ENGINE_BODY & (beat_bad | frame_bad)));
  assign frame_abandon = (engine == ENGINE_BODY) & beat_take & (beat_bad | frame_bad);

  // Requests still running for a frame that will never be delivered are cut
  // short to give the ring back.
  assign request_stop = frame_abandon | ((engine == ENGINE_COMPARE) & ~tag_pass) |
                        ((buffer_state == BUFFER_HELD) & decision_valid & decision_pending & ~decision_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      engine <= ENGINE_HEADER;
    end else begin
      case (engine)
        ENGINE_HEADER: begin
          if (beat_take & ~beat_last & beat_index == 6'd1 & (frame_bad | beat_bad)) begin
            engine <= ENGINE_DRAIN;
          end else if (beat_take & ~beat_last & beat_index == 6'd1) begin
            engine <= ENGINE_LOOKUP;
          end
        end
        ENGINE_LOOKUP: begin
          if (lookup_done & frame_cut) begin
            engine <= ENGINE_HEADER;
          end else if (lookup_done & header_pass) begin
            engine <= ENGINE_FETCH;
          end else if (lookup_done) begin
            engine <= ENGINE_DRAIN;
          end
        end
        ENGINE_FETCH: begin
          if (cut_leave) begin
            engine <= ENGINE_HEADER;
          end else if (fetch_accept) begin
            engine <= ENGINE_MODE;
          end
        end
        ENGINE_MODE: begin
          if (cut_leave) begin
            engine <= ENGINE_HEADER;
          end else if (mode_normal | mode_verify) begin
            engine <= ENGINE_BODY;
          end
        end
        ENGINE_BODY: begin
          if (frame_abandon & beat_last) begin
            engine <= ENGINE_HEADER;
          end else if (frame_abandon) begin
            engine <= ENGINE_DRAIN;
          end else if (frame_end) begin
            engine <= ENGINE_CHECK;
          end
        end
        ENGINE_DRAIN: begin
          if (frame_end) begin
            engine <= ENGINE_HEADER;
          end
        end
        ENGINE_CHECK: begin
          if (compare_start) begin
            engine <= ENGINE_COMPARE;
          end
        end
        ENGINE_COMPARE: begin
          if (tag_pass) begin
            engine <= ENGINE_VERDICT;
          end else begin
            engine <= ENGINE_HEADER;
          end
        end
        ENGINE_VERDICT: begin
          if (verdict_accept) begin
            engine <= ENGINE_HEADER;
          end
        end
        default: begin
          engine <= ENGINE_HEADER;
        end
      endcase
    end
  end

  // WINDOW LOOKUP
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= (engine == ENGINE_HEADER) & beat_take & ~beat_last & (beat_index == 6'd1) &
                      ~frame_bad & ~beat_bad;
    end
  end

  assign lookup_peer = frame_sender;

  // VERDICT TO THE SEQUENCE
  assign verdict_peer = frame_sender;
  assign verdict_number = frame_number;
  assign verdict_ack_only = frame_ack_only;
  assign verdict_domain = frame_domain;
  assign verdict_can_deliver = frame_normal;

  // VERDICT STROBE
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_rx_verdict_valid <= 1'b0;
      flit_rx_verdict_ok <= 1'b0;
      flit_rx_verdict_peer <= 8'd0;
    end else begin
      flit_rx_verdict_valid <= header_drop | (engine == ENGINE_COMPARE);
      if (header_drop) begin
        flit_rx_verdict_ok <= 1'b0;
        flit_rx_verdict_peer <= drop_peer;
      end else if (engine == ENGINE_COMPARE) begin
        flit_rx_verdict_ok <= tag_pass;
        flit_rx_verdict_peer <= frame_sender;
      end
    end
  end

  // ACKNOWLEDGEMENT TO THE REPLAY
  // A peer write after the frame's lookup starts a new session of that peer, whose transmit
  // numbers restart. The frame still belongs to the old session, so its acknowledgement is
  // dropped rather than applied to entries of the new one.
  logic frame_peer_rewritten;

  always_ff @(posedge clk) begin
    if (rst | (engine == ENGINE_HEADER)) begin
      frame_peer_rewritten <= 1'b0;
    end else if (peer_write_valid & (peer_write_peer == frame_sender)) begin
      frame_peer_rewritten <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
      ack_peer <= 8'd0;
      ack_number <= 48'd0;
    end else begin
      ack_valid <= (engine == ENGINE_COMPARE) & tag_pass & ~frame_peer_rewritten &
                   ~(peer_write_valid & (peer_write_peer == frame_sender));
      if (engine == ENGINE_COMPARE) begin
        ack_peer <= frame_sender;
        ack_number <= frame_ack;
      end
    end
  end

  // SLOT IN USE
  // The slot stays busy while keystream of the frame is still to be requested,
  // which can be after its verdict. The ring covers it from injection on.
  logic frame_slot_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_slot_held <= 1'b0;
    end else if (check_pass) begin
      frame_slot_held <= 1'b1;
    end else if (frame_abandon | cut_leave | (engine == ENGINE_COMPARE)) begin
      frame_slot_held <= 1'b0;
    end
  end

  assign slot_in_receive = ({16{frame_slot_held}} & (16'd1 << frame_slot)) |
                           ({16{request_active}} & (16'd1 << request_slot));

  // DECISIONS
  logic [7:0] pending_peer;
  logic [3:0] pending_mask;
  logic       pending_ack_only;
  logic       pending_normal;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_pending <= 1'b0;
    end else if (verdict_accept) begin
      decision_pending <= 1'b1;
    end else if (decision_valid) begin
      decision_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_accept) begin
      pending_peer <= frame_sender;
      pending_mask <= frame_mask;
      pending_ack_only <= frame_ack_only;
      pending_normal <= frame_normal;
    end
  end

  // BUFFER OWNERSHIP
  // The state follows the frame that owns the buffer for delivery. The frame
  // being filled behind it takes over at its verdict, by which time the older
  // one has sent every word.
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_state <= BUFFER_FREE;
    end else begin
      case (buffer_state)
        BUFFER_FREE: begin
          if (verdict_taken & frame_normal) begin
            buffer_state <= BUFFER_HELD;
          end
        end
        BUFFER_HELD: begin
          if (decision_valid & decision_pending & pending_normal & decision_accept) begin
            buffer_state <= BUFFER_DELIVERING;
          end else if (decision_valid & decision_pending) begin
            buffer_state <= BUFFER_FREE;
          end
        end
        default: begin
          if (delivery_finished) begin
            buffer_state <= BUFFER_FREE;
          end
        end
      endcase
    end
  end

  // FLIT CREDIT
  logic       credit_pulse;
  logic [4:0] credit_count;
  logic       credit_spend;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 1'b0;
      credit_count <= 5'd0;
    end else begin
      credit_pulse <= flit_rx_credit;
      if (credit_pulse & ~credit_spend & credit_count != 5'd31) begin
        credit_count <= credit_count + 5'd1;
      end else if (credit_spend & ~credit_pulse) begin
        credit_count <= credit_count - 5'd1;
      end
    end
  end

  // FLIT DELIVERY
  deliver_t   deliver;
  logic [1:0] delivery_slot;
  logic [2:0] delivery_beat;
  logic [3:0] delivery_mask;
  logic [7:0] delivery_peer;
  logic       delivering;
  logic       slot_present;
  logic       slot_ready;
  logic       slot_is_response;
  logic       has_credit;
  logic       send_first;
  logic       send_next;
  logic       response_send;
  logic       response_cancel;
  logic       response_fresh;              // the response's first beat was offered in the last cycle
  logic       response_judged;             // the tag is outstanding with the sender
  logic       slot_skip;
  logic       slot_done;
  logic [3:0] slot_response;               // the slot opens with a read response
  deliver_t   deliver_next;
  logic [1:0] delivery_slot_next;
  logic [2:0] delivery_beat_next;
  logic [31:0] read_select;                // one-hot {delivery_slot, delivery_beat}

  // The opcode is compared on the first beat of each slot directly, rather
  // than through the beat multiplexer.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot_opcode
    assign slot_response[slot] = (buffer_half[slot * 8][7:0] == OPCODE_READ_RESPONSE);
  end

  assign delivering = (buffer_state == BUFFER_DELIVERING);
  assign delivery_word = {delivery_slot, delivery_beat[2:1]};
  assign slot_present = delivery_mask[delivery_slot];
  assign slot_ready = (delivery_key_count > {1'b0, delivery_slot, 2'b11});
  assign slot_is_response = slot_response[delivery_slot];
  assign has_credit = (credit_count != 5'd0);

  assign slot_skip = delivering & (deliver == DELIVER_SLOT) & ~slot_present;
  assign send_first = delivering & has_credit & (deliver == DELIVER_SLOT) & slot_present & slot_ready &
                      ~slot_is_response;
  assign response_send = delivering & (deliver == DELIVER_CHECK) & response_result_valid & has_credit;
  assign response_cancel = delivering & ~response_judged &
                           (((deliver == DELIVER_SEND) & response_fresh) | (deliver == DELIVER_WAIT));
  assign send_next = delivering & (deliver == DELIVER_SEND) & ~response_cancel;
  assign credit_spend = send_first | (send_next & response_fresh);
  assign slot_done = slot_skip | (send_next & delivery_beat == 3'd7) | response_cancel;
  assign delivery_finished = delivering & slot_done & (delivery_slot == 2'd3);
  assign delivery_stalled = delivering & ~has_credit &
                            (((deliver == DELIVER_SLOT) & slot_present & ~(slot_ready & slot_is_response)) |
                             ((deliver == DELIVER_WAIT) & response_judged));
  assign delivery_held = delivery_stalled & stall_cycles[8];

  // CREDIT WAIT
  // A delivery counts as held only after 256 cycles without credit. A fabric
  // that returns credit slowly then paces mac_rx_tready instead of turning
  // every following frame into a discard and a retransmission.
  always_ff @(posedge clk) begin
    if (rst | ~delivery_stalled) begin
      stall_cycles <= 9'd0;
    end else if (~stall_cycles[8]) begin
      stall_cycles <= stall_cycles + 9'd1;
    end
  end

  always_comb begin
    deliver_next = deliver;
    delivery_slot_next = delivery_slot;
    delivery_beat_next = delivery_beat;
    if (~delivering) begin
      deliver_next = DELIVER_SLOT;
      delivery_slot_next = 2'd0;
      delivery_beat_next = 3'd0;
    end else if (slot_done) begin
      deliver_next = DELIVER_SLOT;
      delivery_slot_next = delivery_slot + 2'd1;
      delivery_beat_next = 3'd0;
    end else if (send_first | response_send) begin
      deliver_next = DELIVER_SEND;
      delivery_beat_next = 3'd1;
    end else if (send_next) begin
      delivery_beat_next = delivery_beat + 3'd1;
    end else if ((deliver == DELIVER_SLOT) & slot_present & slot_ready & slot_is_response) begin
      deliver_next = DELIVER_CHECK;
    end else if ((deliver == DELIVER_CHECK) & response_result_valid) begin
      deliver_next = DELIVER_WAIT;
    end else if ((deliver == DELIVER_WAIT) & has_credit) begin
      deliver_next = DELIVER_CHECK;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deliver <= DELIVER_SLOT;
      delivery_slot <= 2'd0;
      delivery_beat <= 3'd0;
      read_select <= 32'd1;
    end else begin
      deliver <= deliver_next;
      delivery_slot <= delivery_slot_next;
      delivery_beat <= delivery_beat_next;
      read_select <= 32'd1 << {delivery_slot_next, delivery_beat_next};
    end
  end

  // BEAT READ
  // The one-hot select spreads the read over 32 narrow enables instead of a
  // five-level multiplexer on the index.
  always_comb begin
    read_beat = 64'd0;
    for (int half = 0; half < 32; half++) begin
      read_beat = read_beat | ({64{read_select[half]}} & buffer_half[half]);
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid & decision_pending & pending_normal & decision_accept) begin
      delivery_mask <= pending_mask;
      delivery_peer <= pending_peer;
    end
  end

  // RESPONSE JUDGEMENT
  // A read response is judged against every read request whose first beat came on flit_tx_ before
  // the response's first beat. The scoreboard lookup covers requests up to three cycles before the
  // check, and later ones are followed here. The flit_tx_ fields are registered at the port, so the
  // request of the cycle before the first beat is still in the port register while that beat is
  // on flit_rx_. The first beat and its retire therefore leave their registers unjudged and are
  // held back at the output by the verdict of that cycle. A response turned down there is
  // cancelled in the same cycle, before its second beat is loaded.
  //
  // The check needs no credit. A response found outstanding without credit waits in DELIVER_WAIT,
  // is judged again every cycle and is dropped once turned down. Its check has already cleared the
  // tag, so it is checked once more when credit comes, which clears a request of its sender
  // recorded during the wait.
  logic       request_valid;
  logic [7:0] request_opcode;
  logic [7:0] request_tag;
  logic [7:0] request_peer;
  logic [2:0] request_beat;                // beat of the flit in the port register
  logic       request_read;                // it is the first beat of a read request
  logic       request_match;
  logic       request_match_slot;
  logic       request_ours;
  logic [7:0] response_tag;
  logic       tag_known;                   // a request of the tag came after the lookup's sample
  logic       tag_ours;                    // and the latest one went to the sender
  logic       flit_rx_offered;             // beat register of flit_rx_valid
  logic       response_turned_down;

  // FLIT_TX PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_beat <= 3'd0;
    end else begin
      request_valid <= flit_tx_valid;
      request_beat <= request_beat + {2'd0, request_valid};
    end
    request_opcode <= flit_tx_opcode;
    request_tag <= flit_tx_tag;
    request_peer <= flit_tx_peer;
  end

  // VERDICT
  assign request_read = request_valid & (request_beat == 3'd0) & (request_opcode == OPCODE_READ_REQUEST);
  assign request_match = request_read & (request_tag == response_tag);
  assign request_match_slot = request_read & (request_tag == read_beat[15:8]);
  assign request_ours = (request_peer == delivery_peer);
  assign response_judged = request_match ? request_ours : (tag_known ? tag_ours : response_result_hit);

  // The tag has its own register, loaded only between slots, to keep these compares off the
  // check tag, which fans out across the scoreboard.
  always_ff @(posedge clk) begin
    if (deliver == DELIVER_SLOT) begin
      response_tag <= read_beat[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (deliver == DELIVER_SLOT) begin
      tag_known <= request_match_slot;
      tag_ours <= request_ours;
    end else if (request_match | ((deliver == DELIVER_CHECK) & response_result_valid)) begin
      tag_known <= 1'b1;
      tag_ours <= response_judged;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_check_valid <= 1'b0;
      response_check_tag <= 8'd0;
      response_check_peer <= 8'd0;
      response_fresh <= 1'b0;
      tag_retire_tag <= 8'd0;
    end else begin
      response_check_valid <= delivering &
                              (((deliver == DELIVER_SLOT) & slot_present & slot_ready & slot_is_response) |
                               ((deliver == DELIVER_WAIT) & response_judged & has_credit));
      response_check_tag <= read_beat[15:8];
      response_check_peer <= delivery_peer;
      response_fresh <= response_send;
      tag_retire_tag <= response_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_rx_offered <= 1'b0;
      flit_rx_data <= 64'd0;
      flit_rx_peer <= 8'd0;
    end else begin
      flit_rx_offered <= send_first | send_next | response_send;
      if (send_first | send_next | response_send) begin
        flit_rx_data <= read_beat;
        flit_rx_peer <= delivery_peer;
      end
    end
  end

  // OUTPUT GATING
  // These are the only gates between flops and the flit_rx_valid and tag_retire_valid pins. The
  // verdict reads flops alone, so it fits the output budgets of both ports.
  assign response_turned_down = response_fresh & ~response_judged;
  assign flit_rx_valid = flit_rx_offered & ~response_turned_down;
  assign tag_retire_valid = response_fresh & response_judged;

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      event_rx_accepted <= 1'b0;
      event_rx_auth_fail <= 1'b0;
      event_rx_header_drop <= 1'b0;
      event_rx_duplicate <= 1'b0;
      event_rx_discard <= 1'b0;
      event_response_drop <= 1'b0;
    end else begin
      event_rx_accepted <= decision_valid & decision_pending & decision_accept;
      event_rx_auth_fail <= (engine == ENGINE_COMPARE) & ~tag_pass;
      event_rx_header_drop <= header_drop;
      event_rx_duplicate <= decision_valid & decision_pending & decision_duplicate;
      event_rx_discard <= decision_valid & decision_pending & decision_discard & ~pending_ack_only;
      event_response_drop <= response_cancel;
    end
  end

endmodule
