// Transmit testbench of framer and replay manager on the real keystream ring and hash unit.
module tx_framer_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // KNOWN FRAMES
  // Two keys of 33 words each follow the two counts, then six frames of 36 beats.
  localparam int KEY_BASE   = 2;
  localparam int FRAME_BASE = KEY_BASE + 2 * 33;

  logic [63:0] known [0:FRAME_BASE + 6 * 36 - 1];

  // CONFIGURATION
  logic [7:0]  node_id = 8'h11;
  logic [15:0] retry_timeout = 16'd200;
  logic [3:0]  retry_limit = 4'd7;
  logic [15:0] pack_timeout = 16'd60;
  logic        init_busy = 1'b1;
  logic        mac_ready_random = 1'b0;
  logic        mac_hold = 1'b0;
  logic [15:0] key_valid = 16'hffff;
  logic        mac_tx_tready = 1'b1;

  // FLIT PORT
  logic        flit_tx_valid = 1'b0;
  logic [63:0] flit_tx_data = '0;
  logic [7:0]  flit_tx_peer = '0;
  logic        flit_tx_credit;

  // SEQUENCE STAND-IN
  logic        number_request_valid;
  logic        number_request_ready = 1'b1;
  logic [7:0]  number_request_peer;
  logic        number_response_valid = 1'b0;
  logic        number_response_ok = 1'b0;
  logic [47:0] number_response_number = '0;
  logic [3:0]  number_response_slot = '0;
  logic [47:0] number_response_ack = '0;
  logic        ack_frame_valid = 1'b0;
  logic        ack_frame_ready;
  logic [7:0]  ack_frame_peer = '0;
  logic [47:0] ack_frame_number = '0;
  logic [3:0]  ack_frame_slot = '0;
  logic [47:0] ack_frame_ack = '0;
  logic        peer_update_valid = 1'b0;
  logic [7:0]  peer_update_peer = '0;
  logic        peer_update_enable = 1'b0;

  // DEFRAMER STAND-IN
  logic        ack_valid = 1'b0;
  logic [7:0]  ack_peer = '0;
  logic [47:0] ack_number = '0;

  // INTERNAL CONNECTIONS
  logic         mac_tx_tvalid;
  logic [63:0]  mac_tx_tdata;
  logic [7:0]   mac_tx_tkeep;
  logic         mac_tx_tlast;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [3:0]   fetch_slot;
  logic         fetch_context;
  logic         fetch_done;
  logic         block_valid;
  logic         block_ready;
  logic [127:0] block_counter;
  logic         block_context;
  logic [4:0]   block_tag;
  logic         stream_valid;
  logic [127:0] stream_data;
  logic [4:0]   stream_tag;
  logic         stream_context;
  logic [127:0] hash_key0;
  logic [127:0] hash_key1;
  logic         hash_valid;
  logic         hash_ready;
  logic [127:0] hash_block;
  logic         hash_first;
  logic         hash_last;
  logic [127:0] hash_key;
  logic         hash_done;
  logic [127:0] hash_result;
  logic         key_write_valid = 1'b0;
  logic         key_write_ready;
  logic [7:0]   key_write_address = '0;
  logic [127:0] key_write_data = '0;
  logic         key_write_busy;
  logic [15:0]  slot_in_ring;
  logic         event_tx_frame;
  logic         event_tx_retransmit;
  logic         event_tx_ack_only;
  logic         event_tx_dropped;
  logic         close_valid;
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
  logic         limit_cancel_valid;
  logic [7:0]   limit_cancel_peer;
  logic         ack_cancel_valid;
  logic [4:0]   ack_cancel_entry;
  logic         sealed_valid;
  logic [4:0]   sealed_entry;
  logic         offer_valid;
  logic [4:0]   offer_entry;
  logic         sent_valid;
  logic [4:0]   sent_entry;
  logic         send_read_valid;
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
  logic [15:0]  slot_in_replay;
  logic         tag_retire_valid;
  logic [7:0]   tag_retire_tag;
  logic         response_result_valid;
  logic         response_result_hit;
  logic         disable_valid;
  logic [7:0]   disable_peer;
  logic         irq_retry_limit;
  logic [7:0]   irq_retry_peer;
  logic         rx_fetch_ready;
  logic         rx_fetch_done;
  logic         rx_block_ready;
  logic         rx_stream_valid;
  logic [127:0] rx_stream_data;
  logic [4:0]   rx_stream_tag;
  logic         rx_stream_context;
  logic [127:0] rx_hash_key0;
  logic [127:0] rx_hash_key1;
  logic         rx_hash_ready;
  logic         rx_hash_done;
  logic [127:0] rx_hash_result;

  // UNITS
  lse_keystream_ring #(
    .NUM_ROUND_UNITS (3)
  ) u_ring (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .tx_fetch_valid    (fetch_valid),
    .tx_fetch_ready    (fetch_ready),
    .tx_fetch_slot     (fetch_slot),
    .tx_fetch_context  (fetch_context),
    .tx_fetch_done     (fetch_done),
    .tx_block_valid    (block_valid),
    .tx_block_ready    (block_ready),
    .tx_block_counter  (block_counter),
    .tx_block_context  (block_context),
    .tx_block_tag      (block_tag),
    .tx_stream_valid   (stream_valid),
    .tx_stream_data    (stream_data),
    .tx_stream_tag     (stream_tag),
    .tx_stream_context (stream_context),
    .tx_hash_key0      (hash_key0),
    .tx_hash_key1      (hash_key1),
    .rx_fetch_valid    (1'b0),
    .rx_fetch_ready    (rx_fetch_ready),
    .rx_fetch_slot     (4'd0),
    .rx_fetch_context  (1'b0),
    .rx_fetch_done     (rx_fetch_done),
    .rx_block_valid    (1'b0),
    .rx_block_ready    (rx_block_ready),
    .rx_block_counter  (128'd0),
    .rx_block_context  (1'b0),
    .rx_block_tag      (5'd0),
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

  lse_ghash u_ghash (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .tx_valid    (hash_valid),
    .tx_ready    (hash_ready),
    .tx_block    (hash_block),
    .tx_first    (hash_first),
    .tx_last     (hash_last),
    .tx_hash_key (hash_key),
    .tx_done     (hash_done),
    .tx_hash     (hash_result),
    .rx_valid    (1'b0),
    .rx_ready    (rx_hash_ready),
    .rx_block    (128'd0),
    .rx_first    (1'b0),
    .rx_last     (1'b0),
    .rx_hash_key (128'd0),
    .rx_done     (rx_hash_done),
    .rx_hash     (rx_hash_result)
  );

  lse_replay u_replay (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
    .init_busy             (init_busy),
    .retry_timeout         (retry_timeout),
    .retry_limit           (retry_limit),
    .pack_timeout          (pack_timeout),
    .flit_tx_valid         (flit_tx_valid),
    .flit_tx_data          (flit_tx_data),
    .flit_tx_peer          (flit_tx_peer),
    .flit_tx_credit        (flit_tx_credit),
    .tag_retire_valid      (tag_retire_valid),
    .tag_retire_tag        (tag_retire_tag),
    .ack_valid             (ack_valid),
    .ack_peer              (ack_peer),
    .ack_number            (ack_number),
    .response_check_valid  (1'b0),
    .response_check_tag    (8'd0),
    .response_check_peer   (8'd0),
    .response_result_valid (response_result_valid),
    .response_result_hit   (response_result_hit),
    .disable_valid         (disable_valid),
    .disable_ready         (1'b1),
    .disable_peer          (disable_peer),
    .irq_retry_limit       (irq_retry_limit),
    .irq_retry_peer        (irq_retry_peer),
    .limit_cancel_valid    (limit_cancel_valid),
    .limit_cancel_peer     (limit_cancel_peer),
    .ack_cancel_valid      (ack_cancel_valid),
    .ack_cancel_entry      (ack_cancel_entry),
    .slot_in_replay        (slot_in_replay),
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

  lse_framer u_framer (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (1'b0),
    .node_id                (node_id),
    .key_phase              (8'd0),
    .key_valid              (key_valid),
    .mac_tx_tvalid          (mac_tx_tvalid),
    .mac_tx_tready          (mac_tx_tready),
    .mac_tx_tdata           (mac_tx_tdata),
    .mac_tx_tkeep           (mac_tx_tkeep),
    .mac_tx_tlast           (mac_tx_tlast),
    .fetch_valid            (fetch_valid),
    .fetch_ready            (fetch_ready),
    .fetch_slot             (fetch_slot),
    .fetch_context          (fetch_context),
    .fetch_done             (fetch_done),
    .block_valid            (block_valid),
    .block_ready            (block_ready),
    .block_counter          (block_counter),
    .block_context          (block_context),
    .block_tag              (block_tag),
    .stream_valid           (stream_valid),
    .stream_data            (stream_data),
    .stream_tag             (stream_tag),
    .stream_context         (stream_context),
    .context_hash_key0      (hash_key0),
    .context_hash_key1      (hash_key1),
    .hash_valid             (hash_valid),
    .hash_ready             (hash_ready),
    .hash_block             (hash_block),
    .hash_first             (hash_first),
    .hash_last              (hash_last),
    .hash_key               (hash_key),
    .hash_done              (hash_done),
    .hash_result            (hash_result),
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

  // NUMBERING
  // Each request is answered three cycles later from the plan below, in request order.
  typedef struct {
    logic        ok;
    logic [47:0] number;
    logic [3:0]  slot;
    logic [47:0] ack;
  } numbering_t;

  numbering_t  numbering_plan [$];
  logic [7:0]  numbering_peers [$];
  int          response_delay = 0;
  logic        response_pending = 1'b0;
  int          dropped = 0;

  always @(negedge clk) begin
    number_response_valid = 1'b0;
    if (response_pending) begin
      response_delay--;
      if (response_delay == 0) begin
        numbering_t answer;
        response_pending = 1'b0;
        if (numbering_plan.size() == 0) begin
          fail($sformatf("numbering request for peer %02x without a planned answer", numbering_peers[0]));
          answer = '{1'b0, 48'd0, 4'd0, 48'd0};
        end else begin
          answer = numbering_plan.pop_front();
        end
        number_response_valid  = 1'b1;
        number_response_ok     = answer.ok;
        number_response_number = answer.number;
        number_response_slot   = answer.slot;
        number_response_ack    = answer.ack;
      end
    end
    if (number_request_valid && number_request_ready) begin
      numbering_peers.push_back(number_request_peer);
      response_pending = 1'b1;
      response_delay   = 3;
    end
  end

  // FABRIC
  int credits = 0;

  always @(negedge clk) begin
    if (flit_tx_credit) begin
      credits++;
    end
  end

  function automatic logic [7:0] body_byte(input int seed, input int index);
    return 8'((seed * 37 + index * 11) & 255);
  endfunction

  // A flit is its opcode, its tag and 62 bytes of body(seed), the body used by the known frames.
  task automatic send_flit(input logic [7:0] peer, input logic [7:0] opcode, input logic [7:0] tag,
                           input int seed);
    while (credits == 0) begin
      @(negedge clk);
    end
    credits--;
    for (int beat = 0; beat < 8; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        int index;
        index = 8 * beat + lane;
        if (index == 0) begin
          flit_tx_data[7:0] = opcode;
        end else if (index == 1) begin
          flit_tx_data[15:8] = tag;
        end else begin
          flit_tx_data[8*lane +: 8] = body_byte(seed, index - 2);
        end
      end
      flit_tx_valid = 1'b1;
      flit_tx_peer  = peer;
      @(negedge clk);
    end
    flit_tx_valid = 1'b0;
  endtask

  // REFERENCE FRAMES
  // Frames of the rate run are rebuilt with the reference AES and GHASH under key 0 and compared
  // whole. Frame i carries four copies of the flit with opcode 3, tag 0 and body(100 + i).
  logic [127:0] reference_keys [15];
  logic [127:0] reference_hash_key;
  logic [7:0]   sbox_table [256];
  logic         rate_run = 1'b0;
  int           rate_frames_checked = 0;

  // The S-box table is built once from its definition (inverse in GF(2^8), then the affine map).
  function automatic logic [7:0] times_two(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] field_product(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'd0;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= term;
      end
      term = times_two(term);
    end
    return product;
  endfunction

  task automatic build_sbox();
    for (int value = 0; value < 256; value++) begin
      logic [7:0] inverse;
      logic [7:0] result;
      inverse = 8'd1;
      for (int i = 0; i < 254; i++) begin
        inverse = field_product(inverse, 8'(value));
      end
      result = 8'h63;
      for (int turn = 0; turn < 5; turn++) begin
        result ^= (inverse << turn) | (inverse >> (8 - turn));
      end
      sbox_table[value] = result;
    end
  endtask

  function automatic logic [127:0] cipher_block(input logic [127:0] block);
    logic [7:0] state [16];
    logic [7:0] shifted [16];
    for (int i = 0; i < 16; i++) begin
      state[i] = block[127 - 8*i -: 8] ^ reference_keys[0][127 - 8*i -: 8];
    end
    for (int round = 1; round < 15; round++) begin
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          shifted[4*column + row] = sbox_table[state[4*((column + row) % 4) + row]];
        end
      end
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          logic [7:0] a0;
          logic [7:0] a1;
          logic [7:0] a2;
          logic [7:0] a3;
          a0 = shifted[4*column + row];
          a1 = shifted[4*column + (row + 1) % 4];
          a2 = shifted[4*column + (row + 2) % 4];
          a3 = shifted[4*column + (row + 3) % 4];
          state[4*column + row] = (round == 14) ? a0 : times_two(a0) ^ times_two(a1) ^ a1 ^ a2 ^ a3;
          state[4*column + row] ^= reference_keys[round][127 - 8*(4*column + row) -: 8];
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      cipher_block[127 - 8*i -: 8] = state[i];
    end
  endfunction

  // GF(2^128) product in GCM bit order, bit 127 the coefficient of x^0.
  function automatic logic [127:0] hash_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] product;
    logic [127:0] term;
    product = '0;
    term = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) begin
        product ^= term;
      end
      term = term[0] ? (term >> 1) ^ {8'he1, 120'd0} : term >> 1;
    end
    return product;
  endfunction

  function automatic logic [127:0] reference_block(input logic [127:0] header, input int block);
    logic [127:0] value;
    int           seed;
    int           peer_index;
    int           frame;
    peer_index = header[104] ? 1 : 0;
    frame = 2 * int'(header[103:56] - (peer_index == 1 ? 48'd500 : 48'd100)) + peer_index;
    seed = 100 + frame;
    for (int b = 0; b < 16; b++) begin
      int index;
      index = 16 * ((block - 1) % 4) + b;
      if (index == 0) begin
        value[127 - 8*b -: 8] = 8'h03;
      end else if (index == 1) begin
        value[127 - 8*b -: 8] = 8'h00;
      end else begin
        value[127 - 8*b -: 8] = body_byte(seed, index - 2);
      end
    end
    return value;
  endfunction

  task automatic check_rate_frame(input logic [63:0] beats [36]);
    logic [127:0] header;
    logic [127:0] counter_base;
    logic [127:0] ciphertext;
    logic [127:0] hash;
    logic [127:0] tag;
    header = {beats[0][7:0], beats[0][15:8], beats[0][23:16], beats[0][31:24], beats[0][39:32],
              beats[0][47:40], beats[0][55:48], beats[0][63:56], beats[1][7:0], beats[1][15:8],
              beats[1][23:16], beats[1][31:24], beats[1][39:32], beats[1][47:40], beats[1][55:48],
              beats[1][63:56]};
    if (header[127:105] != {1'b0, 1'b1, 4'b1111, 2'b00, 8'h11, 7'b0011000} || header[55:0] != 56'd0) begin
      fail($sformatf("rate frame header %h", header));
      return;
    end
    counter_base = {header[119:104], 1'b0, 31'd0, header[103:56], 32'd0};
    hash = hash_multiply(header, reference_hash_key);
    for (int block = 1; block <= 16; block++) begin
      ciphertext = reference_block(header, block) ^ cipher_block(counter_base | 128'(block + 1));
      for (int b = 0; b < 8; b++) begin
        if (beats[2 * block][8*b +: 8] != ciphertext[127 - 8*b -: 8] ||
            beats[2 * block + 1][8*b +: 8] != ciphertext[63 - 8*b -: 8]) begin
          fail($sformatf("rate frame number %0d block %0d differs from the reference", header[103:56], block));
          return;
        end
      end
      hash = hash_multiply(hash ^ ciphertext, reference_hash_key);
    end
    hash = hash_multiply(hash ^ 128'h0000000000000080_0000000000000800, reference_hash_key);
    tag = hash ^ cipher_block(counter_base | 128'd1);
    for (int b = 0; b < 8; b++) begin
      if (beats[34][8*b +: 8] != tag[127 - 8*b -: 8] || beats[35][8*b +: 8] != tag[63 - 8*b -: 8]) begin
        fail($sformatf("rate frame number %0d has a wrong tag", header[103:56]));
        return;
      end
    end
    rate_frames_checked++;
  endtask

  // MAC MONITOR
  // Frames are collected beat by beat. A frame with a planned known index is compared with it.
  logic [63:0] frame_beats [36];
  int          beat_count = 0;
  int          frames_seen = 0;
  int          expected_frames [$];
  int          last_frame_end = 0;
  logic [63:0] last_header_high;
  logic [63:0] last_header_low;
  logic        in_frame = 1'b0;
  logic        held_valid = 1'b0;
  logic [64:0] held_beat;
  int          frame_ends [$];

  // The ready for the coming edge is chosen first, and the beat counts as taken at that edge.
  always @(negedge clk) begin
    mac_tx_tready = mac_hold ? 1'b0 : (mac_ready_random ? $urandom_range(0, 3) != 0 : 1'b1);
    if (!rst) begin
      if (held_valid && !(mac_tx_tvalid && {mac_tx_tlast, mac_tx_tdata} == held_beat)) begin
        fail("MAC beat changed or dropped while tready was low");
      end
      if (in_frame && !mac_tx_tvalid) begin
        fail("gap inside a transmitted frame");
      end
      if (mac_tx_tvalid && mac_tx_tkeep != 8'hff) begin
        fail("tkeep not all ones");
      end
      held_valid = mac_tx_tvalid && !mac_tx_tready;
      held_beat  = {mac_tx_tlast, mac_tx_tdata};
      if (mac_tx_tvalid && mac_tx_tready) begin
        if (beat_count < 36) begin
          frame_beats[beat_count] = mac_tx_tdata;
        end
        beat_count++;
        in_frame = !mac_tx_tlast;
        if (mac_tx_tlast) begin
          if (beat_count != 36) begin
            fail($sformatf("frame of %0d beats", beat_count));
          end
          frames_seen++;
          frame_ends.push_back(cycle);
          last_frame_end   = cycle;
          last_header_high = frame_beats[0];
          last_header_low  = frame_beats[1];
          if (expected_frames.size() > 0) begin
            int index;
            index = expected_frames.pop_front();
            if (index >= 0) begin
              for (int b = 0; b < 36; b++) begin
                if (frame_beats[b] !== known[FRAME_BASE + 36 * index + b]) begin
                  fail($sformatf("known frame %0d beat %0d is %h, expected %h", index, b + 1,
                                 frame_beats[b], known[FRAME_BASE + 36 * index + b]));
                end
              end
            end
          end else if (rate_run) begin
            check_rate_frame(frame_beats);
          end
          beat_count = 0;
        end
      end
    end
  end

  // RING USE
  int block_accepts = 0;
  int block_waits = 0;
  int block_starves = 0;

  always @(negedge clk) begin
    if (block_valid && block_ready) begin
      block_accepts++;
    end else if (block_valid) begin
      block_waits++;
    end else begin
      block_starves++;
    end
  end

  // EVENTS
  int first_events = 0;
  int resend_events = 0;
  int ack_only_events = 0;
  int dropped_events = 0;

  always @(negedge clk) begin
    if (event_tx_frame) begin
      first_events++;
    end
    if (event_tx_retransmit) begin
      resend_events++;
    end
    if (event_tx_ack_only) begin
      ack_only_events++;
    end
    if (event_tx_dropped) begin
      dropped_events++;
    end
  end

  // TASKS AND FUNCTIONS
  // Header bytes go out in order, so the header value is the byte reverse of its two beats.
  function automatic logic [127:0] header_of(input logic [63:0] first, input logic [63:0] second);
    logic [127:0] value;
    for (int b = 0; b < 8; b++) begin
      value[127 - 8*b -: 8] = first[8*b +: 8];
      value[63 - 8*b -: 8]  = second[8*b +: 8];
    end
    return value;
  endfunction

  function automatic logic [7:0] header_receiver(input logic [63:0] first);
    logic [127:0] value;
    value = header_of(first, 64'd0);
    return value[111:104];
  endfunction

  function automatic logic [47:0] header_number(input logic [63:0] first, input logic [63:0] second);
    logic [127:0] value;
    value = header_of(first, second);
    return value[103:56];
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic load_key(input int key);
    logic [3:0] slot;
    slot = known[KEY_BASE + 33 * key][3:0];
    for (int word = 0; word < 16; word++) begin
      key_write_valid   = 1'b1;
      key_write_address = {slot, 4'(word)};
      key_write_data    = {known[KEY_BASE + 33 * key + 1 + 2 * word], known[KEY_BASE + 33 * key + 2 + 2 * word]};
      #0.1;
      while (!key_write_ready) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
      key_write_valid = 1'b0;
    end
    while (key_write_busy) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_frames(input int count, input int limit);
    int waited;
    waited = 0;
    while (frames_seen < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (frames_seen < count) begin
      fail($sformatf("%0d frames sent, expected %0d", frames_seen, count));
    end
  endtask

  task automatic send_ack_frame(input logic [7:0] peer, input logic [47:0] number, input logic [3:0] slot,
                                input logic [47:0] ack);
    ack_frame_valid  = 1'b1;
    ack_frame_peer   = peer;
    ack_frame_number = number;
    ack_frame_slot   = slot;
    ack_frame_ack    = ack;
    #0.1;
    while (!ack_frame_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    ack_frame_valid = 1'b0;
  endtask

  task automatic acknowledge(input logic [7:0] peer, input logic [47:0] number);
    ack_valid  = 1'b1;
    ack_peer   = peer;
    ack_number = number;
    @(negedge clk);
    ack_valid = 1'b0;
  endtask

  task automatic update_peer(input logic [7:0] peer, input logic enable);
    peer_update_valid  = 1'b1;
    peer_update_peer   = peer;
    peer_update_enable = enable;
    @(negedge clk);
    peer_update_valid = 1'b0;
  endtask

  // A data frame of peer 22 is offered and held on mac_tx_, and an acknowledgement-only frame of
  // peer 33 in slot 3 is sealed behind it. After the given change the MAC takes both.
  task automatic held_ack_frame(input int change, input logic [47:0] number, output int ack_frames_sent);
    int ack_events_before;
    int frames_before_case;
    ack_events_before  = ack_only_events;
    frames_before_case = frames_seen;
    mac_hold = 1'b1;
    numbering_plan.push_back('{1'b1, number, 4'd3, 48'd0});
    expected_frames.push_back(-1);
    for (int f = 0; f < 4; f++) begin
      send_flit(8'h22, 8'h03, 8'h00, 200 + f);
    end
    wait_cycles(300);
    if (!mac_tx_tvalid) begin
      fail("data frame not offered while the MAC is held");
    end
    send_ack_frame(8'h33, number, 4'd3, 48'd0);
    wait_cycles(300);
    case (change)
      0: update_peer(8'h33, 1'b0);
      1: key_valid = 16'hfff7;
      2: update_peer(8'h34, 1'b0);
      default: update_peer(8'h33, 1'b1);
    endcase
    wait_cycles(50);
    mac_hold = 1'b0;
    wait_cycles(300);
    key_valid = 16'hffff;
    if (frames_seen - frames_before_case < 1) begin
      fail("held data frame not sent");
    end
    acknowledge(8'h22, number);
    ack_frames_sent = frames_seen - frames_before_case - 1;
    if (ack_only_events - ack_events_before != ack_frames_sent) begin
      fail($sformatf("%0d acknowledgement-only frames counted, %0d sent", ack_only_events - ack_events_before,
                     ack_frames_sent));
    end
  endtask

  // TESTS
  int frames_before;
  int ack_sent;
  int window_start;
  int window_frames;
  logic [47:0] number_of_peer [2];

  initial begin
    $readmemh("tests/cases/known_frames.hex", known);
    if (known[0] != 64'd2 || known[1] != 64'd6) begin
      fail("tests/cases/known_frames.hex does not hold two keys and six frames");
    end
    repeat (10) @(negedge clk);
    rst = 1'b0;
    wait_cycles(5);
    init_busy = 1'b0;
    load_key(0);
    load_key(1);
    for (int word = 0; word < 15; word++) begin
      reference_keys[word] = {known[KEY_BASE + 1 + 2 * word], known[KEY_BASE + 2 + 2 * word]};
    end
    reference_hash_key = {known[KEY_BASE + 31], known[KEY_BASE + 32]};
    build_sbox();

    // KNOWN FRAMES 0 AND 1: FOUR FLITS, THEN TWO CLOSED BY THE PACKING TIMEOUT
    numbering_plan.push_back('{1'b1, 48'd1, 4'd3, 48'd0});
    numbering_plan.push_back('{1'b1, 48'd2, 4'd3, 48'd0});
    expected_frames.push_back(0);
    expected_frames.push_back(1);
    send_flit(8'h22, 8'h01, 8'h05, 1);
    send_flit(8'h22, 8'h02, 8'h09, 2);
    send_flit(8'h22, 8'h03, 8'h00, 3);
    send_flit(8'h22, 8'h40, 8'h7e, 4);
    send_flit(8'h22, 8'h01, 8'h06, 5);
    send_flit(8'h22, 8'h03, 8'h00, 6);
    wait_frames(2, 2000);
    acknowledge(8'h22, 48'd2);

    // KNOWN FRAMES 2 AND 3: THE OTHER NODE SENDS AN ACKNOWLEDGEMENT-ONLY FRAME AND ONE FLIT
    wait_cycles(20);
    node_id = 8'h22;
    expected_frames.push_back(2);
    send_ack_frame(8'h11, 48'd1, 4'd3, 48'd2);
    wait_frames(3, 2000);
    numbering_plan.push_back('{1'b1, 48'd1, 4'd3, 48'd2});
    expected_frames.push_back(3);
    send_flit(8'h11, 8'h02, 8'h05, 7);
    wait_frames(4, 2000);
    acknowledge(8'h11, 48'd1);

    // KNOWN FRAME 4 UNDER THE SECOND KEY, RESENT UNCHANGED UNTIL ACKNOWLEDGED
    wait_cycles(20);
    node_id = 8'h11;
    retry_timeout = 16'd2;
    numbering_plan.push_back('{1'b1, 48'd3, 4'd2, 48'd1});
    expected_frames.push_back(4);
    expected_frames.push_back(4);
    expected_frames.push_back(4);
    for (int i = 0; i < 4; i++) begin
      send_flit(8'h22, 8'h03, 8'h00, 8 + i);
    end
    wait_frames(7, 2000);
    acknowledge(8'h22, 48'd3);
    wait_cycles(400);
    if (frames_seen != 7) begin
      fail($sformatf("%0d frames after the acknowledgement of frame 4, expected 7", frames_seen));
    end

    // AN ENTRY DROPPED AT NUMBERING
    numbering_plan.push_back('{1'b0, 48'd0, 4'd0, 48'd0});
    send_flit(8'h22, 8'h03, 8'h00, 20);
    wait_cycles(200);
    if (frames_seen != 7 || dropped_events != 1) begin
      fail("dropped entry was sent or not counted");
    end

    // SUSTAINED RATE
    // Two peers each send full frames as fast as credits allow, and the MAC stalls at random.
    // Every frame is acknowledged as soon as it has been sent, so entries keep coming back.
    retry_timeout = 16'd200;
    pack_timeout = 16'd2000;
    mac_ready_random = 1'b1;
    number_of_peer[0] = 48'd100;
    number_of_peer[1] = 48'd500;
    frames_before = frames_seen;
    rate_run = 1'b1;
    for (int i = 0; i < 60; i++) begin
      numbering_plan.push_back('{1'b1, number_of_peer[i % 2] + 48'(i / 2), 4'd3, 48'd0});
    end
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          for (int f = 0; f < 4; f++) begin
            send_flit(8'h30 + 8'(i % 2), 8'h03, 8'h00, 100 + i);
          end
        end
      end
      begin
        int acknowledged;
        acknowledged = frames_before;
        while (acknowledged < frames_before + 60) begin
          @(negedge clk);
          if (frames_seen > acknowledged) begin
            acknowledged++;
            acknowledge(header_receiver(last_header_high), header_number(last_header_high, last_header_low));
          end
        end
      end
    join
    wait_frames(frames_before + 60, 20000);
    $display("ring: %0d blocks taken, %0d cycles refused, %0d cycles without a request",
             block_accepts, block_waits, block_starves);
    window_frames = 40;
    window_start = frame_ends[frame_ends.size() - 1 - window_frames];
    $display("transmit rate with the ring free: %0d frames in %0d cycles, %0.2f cycles a frame",
             window_frames, last_frame_end - window_start,
             real'(last_frame_end - window_start) / real'(window_frames));
    if (last_frame_end - window_start > 82 * window_frames) begin
      fail("transmit slower than one frame in 82 cycles with the ring free");
    end
    if (rate_frames_checked != 60) begin
      fail($sformatf("%0d of 60 rate frames checked against the reference", rate_frames_checked));
    end

    // COUNTS
    wait_cycles(50);
    if (first_events != 4 + 60 || resend_events != 2 || ack_only_events != 1) begin
      fail($sformatf("events: %0d first, %0d resent, %0d acknowledgement-only", first_events,
                     resend_events, ack_only_events));
    end
    if (numbering_plan.size() != 0) begin
      fail("numbering answers left over");
    end

    // ACKNOWLEDGEMENT-ONLY FRAME CHECKED WHEN IT WOULD BE OFFERED
    rate_run = 1'b0;
    mac_ready_random = 1'b0;
    held_ack_frame(0, 48'd700, ack_sent);
    if (ack_sent != 0) begin
      fail("acknowledgement-only frame sent after its peer was disabled");
    end
    held_ack_frame(1, 48'd701, ack_sent);
    if (ack_sent != 0) begin
      fail("acknowledgement-only frame sent after its slot was made not valid");
    end
    held_ack_frame(2, 48'd702, ack_sent);
    if (ack_sent != 1) begin
      fail("acknowledgement-only frame not sent after another peer was disabled");
    end
    held_ack_frame(3, 48'd703, ack_sent);
    if (ack_sent != 1) begin
      fail("acknowledgement-only frame not sent after its peer was written enabled");
    end
    if (numbering_plan.size() != 0) begin
      fail("numbering answers left over");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
