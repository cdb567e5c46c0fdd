// Transmit framer that numbers, encrypts and tags replay entries and streams frames to the MAC.
module lse_framer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   node_id,
  input  logic [7:0]   key_phase,            // not used, the numbering response carries the slot
  input  logic [15:0]  key_valid,

  // MAC TRANSMIT
  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready,
  output logic [63:0]  mac_tx_tdata,
  output logic [7:0]   mac_tx_tkeep,
  output logic         mac_tx_tlast,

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

  // NUMBERING
  output logic         number_request_valid,
  input  logic         number_request_ready,
  output logic [7:0]   number_request_peer,
  input  logic         number_response_valid,
  input  logic         number_response_ok,
  input  logic [47:0]  number_response_number,
  input  logic [3:0]   number_response_slot,
  input  logic [47:0]  number_response_ack,

  // ACKNOWLEDGEMENT-ONLY FRAMES
  input  logic         ack_frame_valid,
  output logic         ack_frame_ready,
  input  logic [7:0]   ack_frame_peer,
  input  logic [47:0]  ack_frame_number,
  input  logic [3:0]   ack_frame_slot,
  input  logic [47:0]  ack_frame_ack,

  // PEER UPDATES
  input  logic         peer_update_valid,    // peer disabled or written
  input  logic [7:0]   peer_update_peer,
  input  logic         peer_update_enable,

  // EVENTS
  output logic         event_tx_frame,
  output logic         event_tx_retransmit,
  output logic         event_tx_ack_only,
  output logic         event_tx_dropped,

  // REPLAY
  input  logic         limit_cancel_valid,
  input  logic [7:0]   limit_cancel_peer,
  input  logic         ack_cancel_valid,     // entry released by an acknowledgement
  input  logic [4:0]   ack_cancel_entry,
  input  logic         close_valid,
  output logic         close_ready,
  input  logic [4:0]   close_entry,
  input  logic [7:0]   close_peer,
  input  logic [3:0]   close_mask,
  output logic         numbered_valid,
  output logic [4:0]   numbered_entry,
  output logic         numbered_ok,
  output logic [47:0]  numbered_number,
  output logic [3:0]   numbered_slot,
  input  logic         resend_valid,
  output logic         resend_ready,
  input  logic [4:0]   resend_entry,
  input  logic [7:0]   resend_peer,
  output logic         sealed_valid,
  output logic [4:0]   sealed_entry,
  output logic         offer_valid,
  output logic [4:0]   offer_entry,
  output logic         sent_valid,
  output logic [4:0]   sent_entry,
  output logic         send_read_valid,
  output logic [4:0]   send_read_entry,
  output logic [4:0]   send_read_word,
  input  logic [127:0] send_read_data,
  output logic         encrypt_valid,
  input  logic         encrypt_ready,
  output logic         encrypt_write,
  output logic [4:0]   encrypt_entry,
  output logic [4:0]   encrypt_word,
  output logic [127:0] encrypt_write_data,
  input  logic [127:0] encrypt_read_data,
  output logic [15:0]  frame_slot_busy
);

  localparam logic [4:0]   SCRATCH_ENTRY = 5'd27;
  localparam int           STREAM_DEPTH  = 8;        // keystream blocks in flight, covers the ring latency at N/14 a cycle
  localparam int           FIRST_DEPTH   = 4;
  localparam logic [127:0] LENGTH_BLOCK  = 128'h0000000000000080_0000000000000800;

  localparam logic [1:0]   KIND_FIRST    = 2'd0;
  localparam logic [1:0]   KIND_RESEND   = 2'd1;
  localparam logic [1:0]   KIND_ACK      = 2'd2;

  // FRAME CONTEXTS
  // A frame holds key context 0 or 1 from its admission until it is sealed. Frames take the
  // contexts in turn, so the hash of one frame overlaps the keystream requests of the next.
  logic        frame_valid     [2];
  logic        frame_fetched   [2];
  logic        frame_requested [2];
  logic        frame_cancel    [2];          // released, writes nothing and is not queued
  logic        frame_ack_only  [2];
  logic [4:0]  frame_entry     [2];
  logic [7:0]  frame_sender    [2];
  logic [7:0]  frame_peer      [2];
  logic [3:0]  frame_mask      [2];
  logic [47:0] frame_number    [2];
  logic [3:0]  frame_slot      [2];
  logic [47:0] frame_ack       [2];

  logic        admit_context;
  logic        request_context;
  logic        hash_context;
  logic        load_ack;
  logic        load_data;
  logic        seal;

  // NUMBERING
  typedef enum logic [1:0] {
    NUMBER_IDLE,
    NUMBER_REQUEST,
    NUMBER_WAIT
  } number_state_t;

  number_state_t number_state;
  logic          prefer_ack;
  logic          scratch_busy;                // entry 27 holds an acknowledgement-only frame
  logic          scratch_ready;               // and its tag is written
  logic          admit_free;
  logic [4:0]    number_entry_q;
  logic [7:0]    number_peer_q;
  logic [3:0]    number_mask_q;
  logic          number_cancel;               // peer reached the retry limit
  logic          number_dropped;

  assign admit_free           = !frame_valid[admit_context] && number_state == NUMBER_IDLE;
  assign ack_frame_ready      = admit_free && !scratch_busy && (prefer_ack || !close_valid);
  assign load_ack             = ack_frame_valid && ack_frame_ready;
  assign close_ready          = admit_free && !load_ack;
  assign number_request_valid = number_state == NUMBER_REQUEST && !number_cancel;
  assign number_request_peer  = number_peer_q;
  assign number_dropped       = number_cancel || (limit_cancel_valid && number_peer_q == limit_cancel_peer);
  assign load_data            = number_state == NUMBER_WAIT && number_response_valid && number_response_ok &&
                                !number_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      number_state   <= NUMBER_IDLE;
      prefer_ack     <= 1'b0;
      number_entry_q <= 5'd0;
      number_peer_q  <= 8'd0;
      number_mask_q  <= 4'd0;
    end else begin
      case (number_state)
        NUMBER_IDLE: begin
          if (close_valid && close_ready) begin
            number_state   <= NUMBER_REQUEST;
            number_entry_q <= close_entry;
            number_peer_q  <= close_peer;
            number_mask_q  <= close_mask;
          end
        end
        NUMBER_REQUEST: begin
          if (number_cancel) begin
            number_state <= NUMBER_IDLE;
          end else if (number_request_ready) begin
            number_state <= NUMBER_WAIT;
          end
        end
        default: begin
          if (number_response_valid) begin
            number_state <= NUMBER_IDLE;
          end
        end
      endcase
      if (load_ack) begin
        prefer_ack <= 1'b0;
      end else if (load_data) begin
        prefer_ack <= 1'b1;
      end
    end
  end

  // The replay frees an entry at the retry limit of its peer, so one that is being numbered then is
  // left without a hand-back and is not counted as dropped. It asks for no number unless its
  // request was granted before the limit. The close queue offers no entry that the limit has freed.
  always_ff @(posedge clk) begin
    if (rst) begin
      number_cancel <= 1'b0;
    end else if (number_state == NUMBER_IDLE && close_valid && close_ready) begin
      number_cancel <= 1'b0;
    end else if (limit_cancel_valid && number_peer_q == limit_cancel_peer) begin
      number_cancel <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      numbered_valid   <= 1'b0;
      event_tx_dropped <= 1'b0;
    end else begin
      numbered_valid   <= number_state == NUMBER_WAIT && number_response_valid && !number_dropped;
      event_tx_dropped <= number_state == NUMBER_WAIT && number_response_valid && !number_response_ok &&
                          !number_dropped;
    end
  end

  always_ff @(posedge clk) begin
    numbered_entry  <= number_entry_q;
    numbered_ok     <= number_response_ok;
    numbered_number <= number_response_number;
    numbered_slot   <= number_response_slot;
  end

  // CONTEXT DESCRIPTORS
  for (genvar c = 0; c < 2; c++) begin : g_context
    logic        load;
    logic        descriptor_clk;
    logic        ack_only_q;
    logic [4:0]  entry_q;
    logic [7:0]  sender_q;
    logic [7:0]  peer_q;
    logic [3:0]  mask_q;
    logic [47:0] number_q;
    logic [3:0]  slot_q;
    logic [47:0] ack_q;

    assign load = (load_ack || load_data) && admit_context == 1'(c);

    lse_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      if (rst) begin
        ack_only_q <= 1'b0;
        entry_q    <= 5'd0;
        slot_q     <= 4'd0;
        mask_q     <= 4'd0;
      end else begin
        ack_only_q <= load_ack;
        entry_q    <= load_ack ? SCRATCH_ENTRY : number_entry_q;
        sender_q   <= node_id;
        peer_q     <= load_ack ? ack_frame_peer : number_peer_q;
        mask_q     <= load_ack ? 4'd0 : number_mask_q;
        number_q   <= load_ack ? ack_frame_number : number_response_number;
        slot_q     <= load_ack ? ack_frame_slot : number_response_slot;
        ack_q      <= load_ack ? ack_frame_ack : number_response_ack;
      end
    end

    assign frame_ack_only[c] = ack_only_q;
    assign frame_entry[c]    = entry_q;
    assign frame_sender[c]   = sender_q;
    assign frame_peer[c]     = peer_q;
    assign frame_mask[c]     = mask_q;
    assign frame_number[c]   = number_q;
    assign frame_slot[c]     = slot_q;
    assign frame_ack[c]      = ack_q;
  end

  always_comb begin
    frame_slot_busy = 16'd0;
    for (int c = 0; c < 2; c++) begin
      if (frame_valid[c]) begin
        frame_slot_busy[frame_slot[c]] = 1'b1;
      end
    end
  end

  // KEY CONTEXT FETCH
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_REQUEST,
    FETCH_WAIT
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic         fetch_context_q;
  logic         fetch_finish;

  assign fetch_valid   = fetch_state == FETCH_REQUEST;
  assign fetch_context = fetch_context_q;
  assign fetch_slot    = frame_slot[fetch_context_q];
  assign fetch_finish  = fetch_done && (fetch_state == FETCH_WAIT || (fetch_state == FETCH_REQUEST && fetch_ready));

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state     <= FETCH_IDLE;
      fetch_context_q <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (frame_valid[hash_context] && !frame_fetched[hash_context]) begin
            fetch_state     <= FETCH_REQUEST;
            fetch_context_q <= hash_context;
          end else if (frame_valid[!hash_context] && !frame_fetched[!hash_context]) begin
            fetch_state     <= FETCH_REQUEST;
            fetch_context_q <= !hash_context;
          end
        end
        FETCH_REQUEST: begin
          if (fetch_ready) begin
            fetch_state <= fetch_done ? FETCH_IDLE : FETCH_WAIT;
          end
        end
        default: begin
          if (fetch_done) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  // BLOCK REQUESTS
  // Tag 0 asks for the tag mask E(K, J0) and tags 1 to 16 for the payload blocks, at counters 1 to 17.
  logic [4:0] request_tag;
  logic [3:0] outstanding;
  logic       block_accept;
  logic       mask_arrival;
  logic       stream_push;
  logic       stream_pop;

  assign block_valid   = frame_valid[request_context] && frame_fetched[request_context] &&
                         !frame_requested[request_context] && outstanding < 4'(STREAM_DEPTH);
  assign block_context = request_context;
  assign block_tag     = request_tag;
  assign block_counter = {frame_sender[request_context], frame_peer[request_context],
                          frame_ack_only[request_context], 31'd0, frame_number[request_context],
                          27'd0, request_tag + 5'd1};
  assign block_accept  = block_valid && block_ready;

  // Both outcomes of the count are formed before block_ready arrives from the ring.
  logic [3:0] outstanding_hold;
  logic [3:0] outstanding_accept;

  assign outstanding_hold   = outstanding - 4'(mask_arrival) - 4'(stream_pop);
  assign outstanding_accept = outstanding_hold + 4'd1;
  assign mask_arrival  = stream_valid && stream_tag == 5'd0;
  assign stream_push   = stream_valid && stream_tag != 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_tag     <= 5'd0;
      request_context <= 1'b0;
      outstanding     <= 4'd0;
    end else begin
      if (block_accept) begin
        if (request_tag == 5'd16) begin
          request_tag     <= 5'd0;
          request_context <= !request_context;
        end else begin
          request_tag <= request_tag + 5'd1;
        end
      end
      outstanding <= block_accept ? outstanding_accept : outstanding_hold;
    end
  end

  // KEYSTREAM BUFFER
  logic [127:0] stream_buffer [STREAM_DEPTH];
  logic [2:0]   stream_write_pointer;
  logic [2:0]   stream_read_pointer;
  logic [3:0]   stream_count;
  logic [127:0] stream_head;

  for (genvar i = 0; i < STREAM_DEPTH; i++) begin : g_stream
    logic         stream_clk;
    logic [127:0] block_q;

    lse_clock_gate u_gate (
      .clk         (clk),
      .enable      ((stream_push && stream_write_pointer == 3'(i)) | rst),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      block_q <= stream_data;
    end

    assign stream_buffer[i] = block_q;
  end

  assign stream_head = stream_buffer[stream_read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_write_pointer <= 3'd0;
      stream_read_pointer  <= 3'd0;
      stream_count         <= 4'd0;
    end else begin
      if (stream_push) begin
        stream_write_pointer <= stream_write_pointer + 3'd1;
      end
      if (stream_pop) begin
        stream_read_pointer <= stream_read_pointer + 3'd1;
      end
      stream_count <= stream_count + 4'(stream_push) - 4'(stream_pop);
    end
  end

  // TAG MASKS
  logic [127:0] tag_mask [2];

  for (genvar c = 0; c < 2; c++) begin : g_mask
    logic         mask_clk;
    logic [127:0] mask_q;

    lse_clock_gate u_gate (
      .clk         (clk),
      .enable      ((mask_arrival && stream_context == 1'(c)) | rst),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask_q <= stream_data;
    end

    assign tag_mask[c] = mask_q;
  end

  // ENCRYPT AND HASH
  // Steps: 0 header, 1 to 16 payload blocks, 17 length block. Each step loads the cipher register,
  // which is then written to the entry, hashed, or both. After the length block the frame waits in
  // the tag stage, and the header of the next frame follows at once.
  logic [4:0]   hash_step;
  logic         read_pending;
  logic         cipher_valid;
  logic         cipher_write;
  logic         cipher_store;
  logic         cipher_owner;
  logic         cipher_hash;
  logic         cipher_first;
  logic         cipher_last;
  logic [4:0]   cipher_word;
  logic [4:0]   cipher_entry;
  logic [127:0] cipher_data;
  logic         cipher_clk;

  logic         frame_ready;
  logic         step_payload;
  logic [1:0]   payload_slot;
  logic         slot_used;
  logic         payload_start;
  logic         read_request;
  logic         read_accept;
  logic         zero_load;
  logic         header_load;
  logic         length_load;
  logic         cipher_load;
  logic         write_accept;
  logic         hash_accept;
  logic [3:0]   first_count;
  logic [127:0] header_block;

  logic         tag_waiting;                  // length block hashed, tag not yet known
  logic         tag_writing;
  logic         tag_context;
  logic [127:0] tag_data;
  logic         tag_clk;
  logic         tag_request;
  logic         tag_load;
  logic         tag_accept;
  logic         tag_unqueued;                 // acknowledgement-only or cancelled, not queued when sealed
  logic         tag_dropped;                  // cancelled data frame, its tag is not written
  logic         tag_store;

  assign frame_ready   = frame_valid[hash_context] && frame_fetched[hash_context];
  assign step_payload  = hash_step >= 5'd1 && hash_step <= 5'd16;
  assign payload_slot  = 2'((hash_step - 5'd1) >> 2);
  assign slot_used     = frame_mask[hash_context][payload_slot];
  assign payload_start = frame_ready && step_payload && !cipher_valid && !read_pending && stream_count != 4'd0;
  assign read_request  = payload_start && slot_used;
  assign zero_load     = payload_start && !slot_used;
  assign header_load   = frame_ready && hash_step == 5'd0 && !cipher_valid;
  assign length_load   = frame_ready && hash_step == 5'd17 && !cipher_valid && !tag_waiting && !tag_writing;
  assign cipher_load   = header_load || read_pending || zero_load || length_load;
  assign stream_pop    = read_pending || zero_load;

  assign header_block  = {frame_ack_only[hash_context], frame_slot[hash_context][0], frame_mask[hash_context],
                          2'b00, frame_sender[hash_context], frame_peer[hash_context],
                          frame_number[hash_context], frame_ack[hash_context], 8'd0};

  // BUFFER PORT
  // The tag write goes first, then the cipher register, then plaintext reads. A data frame writes
  // its tag only when the first-transmission queue has room, so it is sealed in that cycle. The
  // replay frees a cancelled frame's entry at once and may hand it out again, so from the cycle
  // after the cancel that frame writes nothing, and its tag step only seals it.
  assign tag_request        = tag_writing && (tag_unqueued || first_count < 4'(FIRST_DEPTH));
  assign tag_store          = tag_request && !tag_dropped;
  assign cipher_store       = cipher_valid && cipher_write && !frame_cancel[cipher_owner];
  assign encrypt_valid      = tag_store || cipher_store || read_request;
  assign encrypt_write      = tag_store || cipher_store;
  assign encrypt_entry      = tag_store ? frame_entry[tag_context] :
                              (cipher_valid ? cipher_entry : frame_entry[hash_context]);
  assign encrypt_word       = tag_store ? 5'd17 : (cipher_valid ? cipher_word : hash_step);
  assign encrypt_write_data = tag_store ? tag_data : cipher_data;
  assign tag_accept         = tag_request && (tag_dropped || encrypt_ready);
  assign write_accept       = !tag_store && cipher_store && encrypt_ready;
  assign read_accept        = !tag_store && read_request && encrypt_ready;
  assign hash_accept        = cipher_valid && cipher_hash && hash_ready;

  // HASH PORT
  assign hash_valid = cipher_valid && cipher_hash;
  assign hash_block = cipher_data;
  assign hash_first = cipher_first;
  assign hash_last  = cipher_last;
  assign hash_key   = hash_context ? context_hash_key1 : context_hash_key0;

  // CIPHER REGISTER
  lse_clock_gate u_cipher_gate (
    .clk         (clk),
    .enable      (cipher_load | rst),
    .test_enable (scan_en),
    .gated_clk   (cipher_clk)
  );

  always_ff @(posedge cipher_clk) begin
    if (header_load) begin
      cipher_data <= header_block;
    end else if (read_pending) begin
      cipher_data <= encrypt_read_data ^ stream_head;
    end else if (zero_load) begin
      cipher_data <= stream_head;
    end else begin
      cipher_data <= LENGTH_BLOCK;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_step    <= 5'd0;
      read_pending <= 1'b0;
      cipher_valid <= 1'b0;
      cipher_write <= 1'b0;
      cipher_owner <= 1'b0;
      cipher_hash  <= 1'b0;
      cipher_first <= 1'b0;
      cipher_last  <= 1'b0;
      cipher_word  <= 5'd0;
      cipher_entry <= 5'd0;
    end else begin
      read_pending <= read_accept;

      if (cipher_load) begin
        cipher_valid <= 1'b1;
        cipher_write <= !length_load;
        cipher_hash  <= 1'b1;
        cipher_first <= header_load;
        cipher_last  <= length_load;
        cipher_word  <= hash_step;
        cipher_entry <= frame_entry[hash_context];
        cipher_owner <= hash_context;
      end else begin
        cipher_valid <= (cipher_store && !write_accept) || (cipher_hash && !hash_accept);
        cipher_write <= cipher_store && !write_accept;
        cipher_hash  <= cipher_hash && !hash_accept;
      end

      if (length_load) begin
        hash_step <= 5'd0;
      end else if (cipher_load) begin
        hash_step <= hash_step + 5'd1;
      end
    end
  end

  // TAG STAGE
  // The hash unit takes the next frame's header while it still works on this frame's length block,
  // and its done pulse then carries this frame's hash, which is captured at once.
  assign tag_load = tag_waiting && hash_done;
  assign seal     = tag_accept;

  lse_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_load | rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_data <= hash_result ^ tag_mask[tag_context];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_waiting <= 1'b0;
      tag_writing <= 1'b0;
      tag_context <= 1'b0;
    end else begin
      if (length_load) begin
        tag_waiting <= 1'b1;
        tag_context <= hash_context;
      end else if (tag_load) begin
        tag_waiting <= 1'b0;
      end
      if (tag_load) begin
        tag_writing <= 1'b1;
      end else if (tag_accept) begin
        tag_writing <= 1'b0;
      end
    end
  end

  // The tag context cannot change in the cycle before a tag write nor during one, so these copies
  // of the frame's kind and cancel mark are exact whenever tag_writing is set. They keep the
  // context select out of the buffer address path.
  logic tag_cancel_next;

  assign tag_cancel_next = frame_cancel[tag_context] ||
                           (limit_cancel_valid && frame_peer[tag_context] == limit_cancel_peer) ||
                           (ack_cancel_valid && frame_entry[tag_context] == ack_cancel_entry);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_unqueued <= 1'b0;
      tag_dropped  <= 1'b0;
    end else begin
      tag_unqueued <= frame_ack_only[tag_context] || tag_cancel_next;
      tag_dropped  <= !frame_ack_only[tag_context] && tag_cancel_next;
    end
  end

  // CONTEXT CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      admit_context <= 1'b0;
      hash_context  <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        frame_valid[c]     <= 1'b0;
        frame_fetched[c]   <= 1'b0;
        frame_requested[c] <= 1'b0;
        frame_cancel[c]    <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (limit_cancel_valid && frame_valid[c] && !frame_ack_only[c] && frame_peer[c] == limit_cancel_peer) begin
          frame_cancel[c] <= 1'b1;
        end
        if (ack_cancel_valid && frame_valid[c] && !frame_ack_only[c] && frame_entry[c] == ack_cancel_entry) begin
          frame_cancel[c] <= 1'b1;
        end
      end
      if (load_ack || load_data) begin
        frame_valid[admit_context]  <= 1'b1;
        frame_cancel[admit_context] <= 1'b0;
        admit_context               <= !admit_context;
      end
      if (fetch_finish) begin
        frame_fetched[fetch_context_q] <= 1'b1;
      end
      if (block_accept && request_tag == 5'd16) begin
        frame_requested[request_context] <= 1'b1;
      end
      if (length_load) begin
        hash_context <= !hash_context;
      end
      if (seal) begin
        frame_valid[tag_context]     <= 1'b0;
        frame_fetched[tag_context]   <= 1'b0;
        frame_requested[tag_context] <= 1'b0;
      end
    end
  end

  // FIRST TRANSMISSIONS
  // Frames are sealed in numbering order, so this queue keeps every peer's frames in order. A frame
  // whose peer reaches the retry limit, or whose entry an acknowledgement releases, is marked and
  // leaves the queue unsent.
  logic [4:0] first_queue  [FIRST_DEPTH];
  logic [7:0] first_peer   [FIRST_DEPTH];
  logic       first_cancel [FIRST_DEPTH];
  logic [1:0] first_write_pointer;
  logic [1:0] first_read_pointer;
  logic       first_push;
  logic       first_pop;
  logic       first_skip;
  logic       first_waiting;

  assign first_push    = seal && !frame_ack_only[tag_context] && !frame_cancel[tag_context];
  assign first_skip    = first_count != 4'd0 && first_cancel[first_read_pointer];
  assign first_waiting = first_count != 4'd0 && !first_cancel[first_read_pointer];

  always_ff @(posedge clk) begin
    if (first_push) begin
      first_queue[first_write_pointer] <= frame_entry[tag_context];
      first_peer[first_write_pointer]  <= frame_peer[tag_context];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_write_pointer <= 2'd0;
      first_read_pointer  <= 2'd0;
      first_count         <= 4'd0;
      for (int i = 0; i < FIRST_DEPTH; i++) begin
        first_cancel[i] <= 1'b0;
      end
    end else begin
      if (first_push) begin
        first_write_pointer <= first_write_pointer + 2'd1;
      end
      if (first_pop) begin
        first_read_pointer <= first_read_pointer + 2'd1;
      end
      first_count <= first_count + 4'(first_push) - 4'(first_pop);
      for (int i = 0; i < FIRST_DEPTH; i++) begin
        if ((limit_cancel_valid && first_peer[i] == limit_cancel_peer) ||
            (ack_cancel_valid && first_queue[i] == ack_cancel_entry)) begin
          first_cancel[i] <= 1'b1;
        end
      end
      if (first_push) begin
        first_cancel[first_write_pointer] <= (limit_cancel_valid && frame_peer[tag_context] == limit_cancel_peer) ||
                                             (ack_cancel_valid && frame_entry[tag_context] == ack_cancel_entry);
      end
    end
  end

  // ACKNOWLEDGEMENT-ONLY CHECK
  // The peer's enable is followed from the request to the end of the frame, so a disable or a write
  // of the peer in between is seen.
  logic       request_enabled;                // peer of the waiting request
  logic       request_enabled_next;
  logic       scratch_enabled;                // peer of the frame in entry 27
  logic       scratch_enabled_next;
  logic [7:0] scratch_peer;
  logic [3:0] scratch_slot;
  logic       scratch_blocked;

  assign request_enabled_next = peer_update_valid && peer_update_peer == ack_frame_peer ? peer_update_enable
                                                                                        : request_enabled;
  assign scratch_enabled_next = load_ack ? request_enabled_next :
                                (peer_update_valid && peer_update_peer == scratch_peer ? peer_update_enable
                                                                                       : scratch_enabled);
  assign scratch_blocked      = !scratch_enabled_next || !key_valid[scratch_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      request_enabled <= 1'b1;
      scratch_enabled <= 1'b0;
      scratch_peer    <= 8'd0;
      scratch_slot    <= 4'd0;
    end else begin
      request_enabled <= ack_frame_valid ? request_enabled_next : 1'b1;
      scratch_enabled <= scratch_enabled_next;
      if (load_ack) begin
        scratch_peer <= ack_frame_peer;
        scratch_slot <= ack_frame_slot;
      end
    end
  end

  // TRANSMIT SELECTION
  // Retransmissions go first, then first transmissions, then acknowledgement-only frames. A frame
  // is cancelled until its first beat is offered: a data frame when its peer reaches the retry
  // limit or an acknowledgement releases its entry, an acknowledgement-only frame while its peer
  // is disabled or its slot not valid.
  logic [1:0] flight_kind   [2];
  logic [4:0] flight_entry  [2];
  logic [7:0] flight_peer   [2];
  logic       flight_cancel [2];
  logic       flight_write_pointer;
  logic       flight_read_pointer;
  logic [1:0] flight_count;
  logic       flight_end;
  logic       egress_reading;
  logic [4:0] egress_entry;
  logic [4:0] egress_word;
  logic       start_ready;
  logic       start_resend;
  logic       start_first;
  logic       start_ack;
  logic       start;
  logic [1:0] start_kind;
  logic [4:0] start_entry;
  logic [7:0] start_peer;
  logic       start_cancel;
  logic       offer;
  logic       flush;

  assign start_ready  = !egress_reading && flight_count != 2'd2;
  assign resend_ready = start_ready;
  assign start_resend = start_ready && resend_valid;
  assign start_first  = start_ready && !resend_valid && first_waiting;
  assign start_ack    = start_ready && !resend_valid && !first_waiting && scratch_ready;
  assign start        = start_resend || start_first || start_ack;
  assign start_kind   = start_resend ? KIND_RESEND : (start_first ? KIND_FIRST : KIND_ACK);
  assign start_entry  = start_resend ? resend_entry :
                        (start_first ? first_queue[first_read_pointer] : SCRATCH_ENTRY);
  assign start_peer   = start_resend ? resend_peer : first_peer[first_read_pointer];
  assign start_cancel = start_ack ? scratch_blocked : (limit_cancel_valid && start_peer == limit_cancel_peer) ||
                                                       (ack_cancel_valid && start_entry == ack_cancel_entry);
  assign first_pop    = start_first || first_skip;
  assign flight_end   = mac_tx_tvalid && mac_tx_tready && mac_tx_tlast;

  always_ff @(posedge clk) begin
    if (start) begin
      flight_kind[flight_write_pointer]  <= start_kind;
      flight_entry[flight_write_pointer] <= start_entry;
      flight_peer[flight_write_pointer]  <= start_peer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_write_pointer <= 1'b0;
      flight_read_pointer  <= 1'b0;
      flight_count         <= 2'd0;
      scratch_ready        <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        flight_cancel[j] <= 1'b0;
      end
    end else begin
      if (start) begin
        flight_write_pointer <= !flight_write_pointer;
      end
      if (flight_end || flush) begin
        flight_read_pointer <= !flight_read_pointer;
      end
      flight_count <= flight_count + 2'(start) - 2'(flight_end || flush);
      if (seal && frame_ack_only[tag_context]) begin
        scratch_ready <= 1'b1;
      end else if (start_ack) begin
        scratch_ready <= 1'b0;
      end
      for (int j = 0; j < 2; j++) begin
        if (flight_kind[j] == KIND_ACK) begin
          flight_cancel[j] <= scratch_blocked;
        end else if ((limit_cancel_valid && flight_peer[j] == limit_cancel_peer) ||
                     (ack_cancel_valid && flight_entry[j] == ack_cancel_entry)) begin
          flight_cancel[j] <= 1'b1;
        end
      end
      if (start) begin
        flight_cancel[flight_write_pointer] <= start_cancel;
      end
    end
  end

  // SEND READS
  // A word is read while fewer than three are buffered or in flight. Send reads win every buffer
  // cycle, so once a frame has started its words arrive faster than the MAC takes them.
  logic         read_inflight;
  logic         read_last_inflight;
  logic [128:0] word_buffer [3];
  logic [1:0]   word_write_pointer;
  logic [1:0]   word_read_pointer;
  logic [1:0]   word_count;
  logic         word_pop;
  logic         beat_half;
  logic         beat_accept;
  logic         beat_opening;                // the next beat is the first of a frame
  logic         skid_valid;
  logic         skid_ready;
  logic [63:0]  beat_data;
  logic         beat_last;
  logic [128:0] word_head;

  assign send_read_valid = egress_reading && 3'(word_count) + 3'(read_inflight) < 3'd3 && !flush;
  assign send_read_entry = egress_entry;
  assign send_read_word  = egress_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_reading     <= 1'b0;
      egress_entry       <= 5'd0;
      egress_word        <= 5'd0;
      read_inflight      <= 1'b0;
      read_last_inflight <= 1'b0;
    end else begin
      read_inflight      <= send_read_valid;
      read_last_inflight <= egress_word == 5'd17;
      if (start) begin
        egress_reading <= 1'b1;
        egress_entry   <= start_entry;
        egress_word    <= 5'd0;
      end else if (flush) begin
        egress_reading <= 1'b0;
      end else if (send_read_valid) begin
        egress_word <= egress_word + 5'd1;
        if (egress_word == 5'd17) begin
          egress_reading <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_word
    logic         word_clk;
    logic [128:0] word_q;

    lse_clock_gate u_gate (
      .clk         (clk),
      .enable      ((read_inflight && word_write_pointer == 2'(i)) | rst),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= {read_last_inflight, send_read_data};
    end

    assign word_buffer[i] = word_q;
  end

  // OFFER
  // The first beat of a frame enters the skid register only when it is empty, so the beat is
  // offered on mac_tx_ in the next cycle. A cancelled frame is emptied from the word buffer
  // there instead. Its later reads are not issued, and the frame in front has left.
  assign word_head   = word_buffer[word_read_pointer];
  assign offer       = beat_opening && word_count != 2'd0 && !mac_tx_tvalid && !flight_cancel[flight_read_pointer];
  assign flush       = beat_opening && word_count != 2'd0 && !mac_tx_tvalid && flight_cancel[flight_read_pointer];
  assign skid_valid  = word_count != 2'd0 && (!beat_opening || offer);
  assign beat_accept = skid_valid && skid_ready;
  assign word_pop    = beat_accept && beat_half;
  assign offer_valid = offer && flight_kind[flight_read_pointer] != KIND_ACK;
  assign offer_entry = flight_entry[flight_read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      word_write_pointer <= 2'd0;
      word_read_pointer  <= 2'd0;
      word_count         <= 2'd0;
      beat_half          <= 1'b0;
      beat_opening       <= 1'b1;
    end else if (flush) begin
      word_write_pointer <= 2'd0;
      word_read_pointer  <= 2'd0;
      word_count         <= 2'd0;
    end else begin
      if (read_inflight) begin
        word_write_pointer <= word_write_pointer == 2'd2 ? 2'd0 : word_write_pointer + 2'd1;
      end
      if (word_pop) begin
        word_read_pointer <= word_read_pointer == 2'd2 ? 2'd0 : word_read_pointer + 2'd1;
      end
      word_count <= word_count + 2'(read_inflight) - 2'(word_pop);
      if (beat_accept) begin
        beat_half    <= !beat_half;
        beat_opening <= beat_last;
      end
    end
  end

  // BEATS
  // The first byte of a block goes out in lane 0 of its first beat.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      beat_data[8*b +: 8] = beat_half ? word_head[56 - 8*b +: 8] : word_head[120 - 8*b +: 8];
    end
  end

  assign beat_last = beat_half && word_head[128];

  lse_skid_buffer #(
    .WIDTH (65)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (skid_valid),
    .in_ready  (skid_ready),
    .in_data   ({beat_last, beat_data}),
    .out_valid (mac_tx_tvalid),
    .out_ready (mac_tx_tready),
    .out_data  ({mac_tx_tlast, mac_tx_tdata})
  );

  assign mac_tx_tkeep = 8'hff;

  // FRAME ENDS
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid          <= 1'b0;
      sent_entry          <= 5'd0;
      sealed_valid        <= 1'b0;
      sealed_entry        <= 5'd0;
      event_tx_frame      <= 1'b0;
      event_tx_retransmit <= 1'b0;
      event_tx_ack_only   <= 1'b0;
    end else begin
      sent_valid          <= flight_end && flight_kind[flight_read_pointer] != KIND_ACK;
      sent_entry          <= flight_entry[flight_read_pointer];
      sealed_valid        <= seal && !frame_ack_only[tag_context] && !tag_dropped;
      sealed_entry        <= frame_entry[tag_context];
      event_tx_frame      <= flight_end && flight_kind[flight_read_pointer] == KIND_FIRST;
      event_tx_retransmit <= flight_end && flight_kind[flight_read_pointer] == KIND_RESEND;
      event_tx_ack_only   <= flight_end && flight_kind[flight_read_pointer] == KIND_ACK;
    end
  end

  // The scratch entry is reused only after its frame has left or been cancelled, because the frame
  // is read from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch_busy <= 1'b0;
    end else if (load_ack) begin
      scratch_busy <= 1'b1;
    end else if ((flight_end || flush) && flight_kind[flight_read_pointer] == KIND_ACK) begin
      scratch_busy <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // The checks start only after a core reset has come through the reset synchronizer, whose
  // output is unknown in the first two cycles.
  logic [1:0] check_age;
  logic       check_armed;

  initial begin
    check_age   = 2'd0;
    check_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (check_age != 2'd2) begin
      check_age <= check_age + 2'd1;
    end else if (rst) begin
      check_armed <= 1'b1;
    end
    if (check_armed && !rst && tag_writing) begin
      assert (tag_unqueued == (frame_ack_only[tag_context] || frame_cancel[tag_context]));
      assert (tag_dropped == (!frame_ack_only[tag_context] && frame_cancel[tag_context]));
    end
  end
`endif

endmodule
