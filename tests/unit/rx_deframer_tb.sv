module rx_deframer_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // TOY BLOCK CIPHER AND GCM HASH
  // The ring is modelled by a keyed mixing function. Only the data path of the
  // deframer is under test, so any fixed function of slot and counter serves.
  function automatic logic [127:0] toy_cipher(input logic [3:0] slot, input logic [127:0] block);
    logic [63:0] high;
    logic [63:0] low;
    high = block[127:64] ^ ({60'd0, slot} * 64'h9e3779b97f4a7c15) ^ 64'h0123_4567_89ab_cdef;
    low = block[63:0];
    for (int round = 0; round < 4; round++) begin
      high = high ^ (low * 64'hbf58476d1ce4e5b9) ^ (low >> 29);
      low = low ^ (high * 64'h94d049bb133111eb) ^ (high >> 31);
    end
    return {high, low};
  endfunction

  function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] product;
    logic [127:0] shifted;
    product = '0;
    shifted = y;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (x[127 - bit_index]) begin
        product = product ^ shifted;
      end
      if (shifted[0]) begin
        shifted = (shifted >> 1) ^ {8'he1, 120'd0};
      end else begin
        shifted = shifted >> 1;
      end
    end
    return product;
  endfunction

  function automatic logic [63:0] reverse_bytes(input logic [63:0] value);
    logic [63:0] result;
    for (int lane = 0; lane < 8; lane++) begin
      result[lane * 8 +: 8] = value[(7 - lane) * 8 +: 8];
    end
    return result;
  endfunction

  // DEVICE SIGNALS
  logic [7:0]   node_id = 8'h21;
  logic [7:0]   key_phase = 8'h00;
  logic [15:0]  key_valid;
  logic         init_busy;
  logic         mac_rx_tvalid = 1'b0;
  logic         mac_rx_tready;
  logic [63:0]  mac_rx_tdata = '0;
  logic [7:0]   mac_rx_tkeep = '0;
  logic         mac_rx_tlast = 1'b0;
  logic         flit_rx_valid;
  logic [63:0]  flit_rx_data;
  logic [7:0]   flit_rx_peer;
  logic         flit_rx_credit = 1'b0;
  logic         flit_rx_verdict_valid;
  logic         flit_rx_verdict_ok;
  logic [7:0]   flit_rx_verdict_peer;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [3:0]   fetch_slot;
  logic         fetch_context;
  logic         fetch_done = 1'b0;
  logic         block_valid;
  logic         block_ready;
  logic [127:0] block_counter;
  logic         block_context;
  logic [4:0]   block_tag;
  logic         stream_valid = 1'b0;
  logic [127:0] stream_data = '0;
  logic [4:0]   stream_tag = '0;
  logic         stream_context = 1'b0;
  logic [127:0] context_hash_key0;
  logic [127:0] context_hash_key1;
  logic         hash_valid;
  logic         hash_ready;
  logic [127:0] hash_block;
  logic         hash_first;
  logic         hash_last;
  logic [127:0] hash_key;
  logic         hash_done = 1'b0;
  logic [127:0] hash_result = '0;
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
  logic         ack_valid;
  logic [7:0]   ack_peer;
  logic [47:0]  ack_number;
  logic         response_check_valid;
  logic [7:0]   response_check_tag;
  logic [7:0]   response_check_peer;
  logic         response_result_valid = 1'b0;
  logic         response_result_hit = 1'b0;
  logic         tag_retire_valid;
  logic [7:0]   tag_retire_tag;
  logic         flit_tx_valid = 1'b0;
  logic [7:0]   flit_tx_opcode = 8'h00;
  logic [7:0]   flit_tx_tag = 8'h00;
  logic [7:0]   flit_tx_peer = 8'h00;
  logic [15:0]  slot_in_receive;
  logic         event_rx_accepted;
  logic         event_rx_auth_fail;
  logic         event_rx_header_drop;
  logic         event_rx_duplicate;
  logic         event_rx_discard;
  logic         event_response_drop;

  logic         number_request_valid = 1'b0;
  logic         number_request_ready;
  logic [7:0]   number_request_peer = '0;
  logic         number_response_valid;
  logic         number_response_ok;
  logic [47:0]  number_response_number;
  logic [3:0]   number_response_slot;
  logic [47:0]  number_response_ack;
  logic         ack_frame_valid;
  logic         ack_frame_ready = 1'b1;
  logic [7:0]   ack_frame_peer;
  logic [47:0]  ack_frame_number;
  logic [3:0]   ack_frame_slot;
  logic [47:0]  ack_frame_ack;
  logic         disable_valid = 1'b0;
  logic         disable_ready;
  logic [7:0]   disable_peer = '0;
  logic         peer_command_valid = 1'b0;
  logic         peer_command_ready;
  logic         peer_command_write = 1'b0;
  logic [7:0]   peer_command_peer = '0;
  logic         peer_command_enable = 1'b0;
  logic [2:0]   peer_command_domain = '0;
  logic [47:0]  peer_command_tx_number = '0;
  logic [47:0]  peer_command_rx_number = '0;
  logic [47:0]  peer_command_ack_number = '0;
  logic         peer_response_valid;
  logic         peer_response_enable;
  logic [2:0]   peer_response_domain;
  logic [47:0]  peer_response_tx_number;
  logic [47:0]  peer_response_rx_number;
  logic [47:0]  peer_response_ack_number;
  logic         peer_update_valid;
  logic [7:0]   peer_update_peer;
  logic         peer_update_enable;
  logic         irq_tx_exhausted;
  logic         irq_ack_exhausted;
  logic [7:0]   irq_number_peer;
  logic [15:0]  ack_delay = 16'd400;
  int           ack_frames_to_5 = 0;

  // An owed acknowledgement can also fall due on the timer, so the numbers
  // taken by peer 5 are counted to know which one a duplicate should get.
  always @(posedge clk) begin
    if (ack_frame_valid && ack_frame_ready && ack_frame_peer == 8'd5) begin
      ack_frames_to_5 <= ack_frames_to_5 + 1;
    end
  end

  // Peer writes reach the deframer as in lse_slice.
  logic         peer_write_valid;
  logic [7:0]   peer_write_peer;
  assign peer_write_valid = peer_command_valid & peer_command_ready & peer_command_write;
  assign peer_write_peer = peer_command_peer;

  lse_deframer dut (.*, .scan_en(1'b0));

  lse_sequence u_sequence (.*, .scan_en(1'b0));

  // RING MODEL
  typedef struct {
    logic [127:0] data;
    logic [4:0]   tag;
    logic         context_index;
    int           due;
  } stream_item_t;

  stream_item_t ring_queue[$];
  logic [3:0]   context_slot [2] = '{4'd0, 4'd0};
  logic         context_loaded [2] = '{1'b0, 1'b0};
  int           context_blocks [2] = '{0, 0};
  int           fetch_due [2] = '{-1, -1};
  int           ring_latency = 30;
  int           ring_ready_percent = 60;
  logic         ring_random_ready = 1'b0;
  logic         ring_paced = 1'b0;
  int           ring_budget = 0;
  int           ring_block_cost = 14;        // 28 when transmit takes every other block

  assign context_hash_key0 = toy_cipher(context_slot[0], 128'd0);
  assign context_hash_key1 = toy_cipher(context_slot[1], 128'd0);
  assign fetch_ready = 1'b1;
  assign block_ready = (fetch_due[block_context] < 0) & ring_random_ready;

  always @(posedge clk) begin
    if (ring_paced) begin
      int budget;
      budget = ring_budget + 3 - ((block_valid && block_ready) ? ring_block_cost : 0);
      ring_budget <= (budget > ring_block_cost + 3) ? ring_block_cost + 3 : budget;
      ring_random_ready <= (budget >= ring_block_cost);
    end else begin
      ring_random_ready <= ($urandom_range(99) < ring_ready_percent);
    end
    fetch_done <= 1'b0;
    for (int index = 0; index < 2; index++) begin
      if (fetch_due[index] >= 0 && cycle >= fetch_due[index]) begin
        fetch_due[index] <= -1;
        fetch_done <= 1'b1;
      end
    end
    if (fetch_valid && fetch_ready) begin
      if (context_blocks[fetch_context] != 0) begin
        fail("context fetched again while its blocks are in the ring");
      end
      if (context_loaded[fetch_context] && context_slot[fetch_context] == fetch_slot) begin
        fetch_due[fetch_context] <= cycle;
      end else begin
        fetch_due[fetch_context] <= cycle + 3 + $urandom_range(4);
      end
      context_slot[fetch_context] <= fetch_slot;
      context_loaded[fetch_context] <= 1'b1;
    end
    if (block_valid && block_ready) begin
      stream_item_t item;
      item.data = toy_cipher(context_slot[block_context], block_counter);
      item.tag = block_tag;
      item.context_index = block_context;
      item.due = cycle + ring_latency + $urandom_range(3);
      if (ring_queue.size() != 0 && ring_queue[$].due >= item.due) begin
        item.due = ring_queue[$].due + 1;
      end
      ring_queue.push_back(item);
      context_blocks[block_context] <= context_blocks[block_context] + 1;
    end
    stream_valid <= 1'b0;
    if (ring_queue.size() != 0 && cycle >= ring_queue[0].due) begin
      stream_item_t item;
      item = ring_queue.pop_front();
      stream_valid <= 1'b1;
      stream_data <= item.data;
      stream_tag <= item.tag;
      stream_context <= item.context_index;
    end
  end

  always @(posedge clk) begin
    if (stream_valid) begin
      context_blocks[stream_context] <= context_blocks[stream_context] - 1 +
                                        ((block_valid && block_ready && block_context == stream_context) ? 1 : 0);
    end
  end

  // HASH MODEL
  logic [127:0] hash_state = '0;
  logic [127:0] hash_subkey = '0;
  int           hash_free_cycle = 0;
  int           hash_done_cycle = -1;
  logic         hash_contention = 1'b0;
  logic         judge_latency = 1'b1;
  logic         transmit_hashing = 1'b0;
  int           transmit_hash_budget = 0;

  assign hash_ready = (cycle >= hash_free_cycle) & ~hash_contention;

  always @(posedge clk) begin
    logic [127:0] next_state;
    hash_done <= 1'b0;
    if (hash_done_cycle >= 0 && cycle == hash_done_cycle) begin
      hash_done <= 1'b1;
      hash_result <= hash_state;
      hash_done_cycle <= -1;
    end
    if (hash_valid && hash_ready) begin
      if (hash_first) begin
        next_state = gf_multiply(hash_block, hash_key);
        hash_subkey <= hash_key;
      end else begin
        next_state = gf_multiply(hash_state ^ hash_block, hash_subkey);
      end
      hash_state <= next_state;
      hash_free_cycle <= cycle + 4;
      if (hash_last) begin
        hash_done_cycle <= cycle + 4;
      end
    end
    // Transmit hashes 18 blocks in 160 cycles and loses to receive when both wait.
    if (transmit_hashing) begin
      if (transmit_hash_budget >= 160 && cycle >= hash_free_cycle && !hash_valid) begin
        hash_free_cycle <= cycle + 4;
        transmit_hash_budget <= transmit_hash_budget + 18 - 160;
      end else if (transmit_hash_budget < 320) begin
        transmit_hash_budget <= transmit_hash_budget + 18;
      end
    end
  end

  // REPLAY MODEL
  logic        tag_outstanding [256];
  logic [7:0]  tag_owner [256];
  int          acks_seen = 0;
  logic [7:0]  last_ack_peer;
  logic [47:0] last_ack_number;

  always @(posedge clk) begin
    response_result_valid <= 1'b0;
    response_result_hit <= 1'b0;
    if (response_check_valid) begin
      logic hit;
      hit = tag_outstanding[response_check_tag] && tag_owner[response_check_tag] == response_check_peer;
      response_result_valid <= 1'b1;
      response_result_hit <= hit;
      if (hit) begin
        tag_outstanding[response_check_tag] <= 1'b0;
      end
    end
    if (ack_valid) begin
      acks_seen <= acks_seen + 1;
      last_ack_peer <= ack_peer;
      last_ack_number <= ack_number;
    end
  end

  // CREDIT DRIVER
  int credit_granted = 0;
  int flits_started = 0;
  logic credit_enable = 1'b1;
  int   credit_window = 16;
  int   credit_return = 0;                 // cycles from a flit's last beat to the next grant
  int   last_flit_cycle = 0;

  always @(posedge clk) begin
    if (flit_rx_valid) begin
      last_flit_cycle <= cycle;
    end
  end

  always @(posedge clk) begin
    flit_rx_credit <= 1'b0;
    if (!rst && credit_enable && credit_granted - flits_started < credit_window &&
        (credit_return == 0 || (!flit_rx_valid && cycle - last_flit_cycle > credit_return)) &&
        (credit_return != 0 || $urandom_range(3) != 0)) begin
      flit_rx_credit <= 1'b1;
      credit_granted <= credit_granted + 1;
    end
  end

  // FRAME BUILDER
  typedef struct {
    logic [63:0] beats [$];
    logic [7:0]  sender;
    logic        expect_ok;
    int          expect_kind;
    logic [63:0] flits [4][8];
    logic [3:0]  mask;
    logic [3:0]  delivered;
  } frame_t;

  localparam int KIND_ACCEPT = 0;
  localparam int KIND_DUPLICATE = 1;
  localparam int KIND_DISCARD = 2;
  localparam int KIND_DROP = 3;
  localparam int KIND_FAIL = 4;
  localparam int KIND_ACK_ONLY = 5;
  localparam int KIND_UNKNOWN = 6;

  typedef logic [63:0] flit_set_t [4][8];

  function automatic flit_set_t random_flits(input logic [3:0] mask);
    flit_set_t flits;
    for (int slot_index = 0; slot_index < 4; slot_index++) begin
      for (int beat = 0; beat < 8; beat++) begin
        flits[slot_index][beat] = mask[slot_index] ? {$urandom, $urandom} : 64'd0;
      end
      if (flits[slot_index][0][7:0] == 8'h02) begin
        flits[slot_index][0][7:0] = 8'h03;
      end
    end
    return flits;
  endfunction

  function automatic frame_t build_frame(input logic [7:0] sender, input logic [7:0] receiver,
                                         input logic ack_only, input logic phase, input logic [2:0] domain,
                                         input logic [3:0] mask, input logic [47:0] number,
                                         input logic [47:0] ack, input logic corrupt, input flit_set_t flits);
    frame_t       frame;
    logic [127:0] header;
    logic [127:0] subkey;
    logic [127:0] hash;
    logic [95:0]  iv;
    logic [3:0]   slot;
    logic [127:0] plain;
    logic [127:0] cipher;
    logic [127:0] tag;

    slot = {domain, phase};
    subkey = toy_cipher(slot, 128'd0);
    iv = {sender, receiver, ack_only, 31'd0, number};
    header = {ack_only, phase, mask, 2'b00, sender, receiver, number, ack, 8'h00};
    frame.sender = sender;
    frame.mask = mask;
    frame.delivered = mask;
    frame.flits = flits;
    frame.beats.push_back(reverse_bytes(header[127:64]));
    frame.beats.push_back(reverse_bytes(header[63:0]));
    hash = gf_multiply(header, subkey);
    for (int block = 1; block <= 16; block++) begin
      int slot_index;
      int pair;
      slot_index = (block - 1) / 4;
      pair = (block - 1) % 4;
      plain = {reverse_bytes(flits[slot_index][2 * pair]), reverse_bytes(flits[slot_index][2 * pair + 1])};
      cipher = plain ^ toy_cipher(slot, {iv, 32'(block + 1)});
      frame.beats.push_back(reverse_bytes(cipher[127:64]));
      frame.beats.push_back(reverse_bytes(cipher[63:0]));
      hash = gf_multiply(hash ^ cipher, subkey);
    end
    hash = gf_multiply(hash ^ 128'h0000000000000080_0000000000000800, subkey);
    tag = hash ^ toy_cipher(slot, {iv, 32'd1});
    if (corrupt) begin
      tag[5] = ~tag[5];
    end
    frame.beats.push_back(reverse_bytes(tag[127:64]));
    frame.beats.push_back(reverse_bytes(tag[63:0]));
    return frame;
  endfunction

  // MAC DRIVER
  frame_t mac_queue[$];
  frame_t verdict_queue[$];
  int     last_beat_cycles[$];
  int     mac_gap_percent = 0;
  logic   mac_keep_fault = 1'b0;
  int     mac_keep_fault_beat = -1;

  frame_t mac_frame;
  logic   mac_busy = 1'b0;
  int     mac_position = 0;

  always @(posedge clk) begin
    logic offer_next;
    offer_next = ~mac_rx_tvalid;
    if (mac_busy && mac_rx_tvalid && mac_rx_tready) begin
      offer_next = 1'b1;
      if (mac_position == mac_frame.beats.size() - 1) begin
        last_beat_cycles.push_back(cycle);
        mac_busy = 1'b0;
      end else begin
        mac_position++;
      end
    end
    if (!mac_busy && mac_queue.size() != 0 && !rst) begin
      mac_frame = mac_queue.pop_front();
      verdict_queue.push_back(mac_frame);
      mac_busy = 1'b1;
      mac_position = 0;
      offer_next = 1'b1;
    end
    if (!mac_busy) begin
      mac_rx_tvalid <= 1'b0;
      mac_rx_tlast <= 1'b0;
    end else if (offer_next) begin
      mac_rx_tvalid <= (mac_gap_percent == 0) || ($urandom_range(99) >= mac_gap_percent);
      mac_rx_tdata <= mac_frame.beats[mac_position];
      mac_rx_tkeep <= (mac_keep_fault && mac_position == mac_keep_fault_beat) ? 8'h7f : 8'hff;
      mac_rx_tlast <= (mac_position == mac_frame.beats.size() - 1);
    end
  end

  always @(posedge clk) begin
    if (!rst && init_busy && mac_rx_tready) begin
      fail("mac_rx_tready high during the state clearance");
    end
  end

  // VERDICT AND FLIT MONITORS
  frame_t flit_queue[$];
  int     verdicts_seen = 0;
  int     worst_latency = 0;
  int     flit_beat = 0;
  int     flit_slot = 0;
  int     flits_seen = 0;
  int     previous_flit_cycle = 0;
  int     count_accepted = 0;
  int     count_auth_fail = 0;
  int     count_header_drop = 0;
  int     count_duplicate = 0;
  int     count_discard = 0;
  int     count_response_drop = 0;
  logic   slot_busy_seen = 1'b0;
  int     verdict_times[$];

  // A keystream request must keep its key slot marked busy.
  always @(posedge clk) begin
    if (!rst && block_valid && !slot_in_receive[context_slot[block_context]]) begin
      fail($sformatf("keystream requested with slot %0d not marked in receive", context_slot[block_context]));
    end
  end

  always @(posedge clk) begin
    if (flit_rx_verdict_valid) begin
      frame_t expected;
      int latency;
      verdicts_seen <= verdicts_seen + 1;
      verdict_times.push_back(cycle);
      if (verdict_queue.size() == 0 || last_beat_cycles.size() == 0) begin
        fail("verdict without a frame");
      end else begin
        expected = verdict_queue.pop_front();
        latency = cycle - last_beat_cycles.pop_front();
        if (latency > worst_latency && judge_latency) begin
          worst_latency = latency;
        end
        if (latency > 12 && judge_latency) begin
          fail($sformatf("verdict %0d cycles after the last beat", latency));
        end
        if (latency < 1) begin
          fail("verdict before the last beat");
        end
        if (flit_rx_verdict_ok !== expected.expect_ok) begin
          fail($sformatf("verdict ok %b, expected %b", flit_rx_verdict_ok, expected.expect_ok));
        end
        if (flit_rx_verdict_peer !== expected.sender) begin
          fail($sformatf("verdict peer %h, expected %h", flit_rx_verdict_peer, expected.sender));
        end
        if (expected.expect_kind == KIND_ACCEPT) begin
          flit_queue.push_back(expected);
        end
      end
    end
    if (slot_in_receive != 16'd0) begin
      slot_busy_seen <= 1'b1;
    end
    count_accepted <= count_accepted + event_rx_accepted;
    count_auth_fail <= count_auth_fail + event_rx_auth_fail;
    count_header_drop <= count_header_drop + event_rx_header_drop;
    count_duplicate <= count_duplicate + event_rx_duplicate;
    count_discard <= count_discard + event_rx_discard;
    count_response_drop <= count_response_drop + event_response_drop;
  end

  always @(posedge clk) begin
    if (tag_retire_valid && (!flit_rx_valid || flit_beat != 0)) begin
      fail("retire outside the first beat of a flit");
    end
    if (flit_rx_valid) begin
      if (flit_beat != 0 && cycle != previous_flit_cycle + 1) begin
        fail("flit beats not consecutive");
      end
      previous_flit_cycle <= cycle;
      if (flit_queue.size() == 0) begin
        fail("flit without an accepted frame");
      end else begin
        while (flit_slot < 4 && !flit_queue[0].delivered[flit_slot]) begin
          flit_slot = flit_slot + 1;
        end
        if (flit_slot == 4) begin
          fail("more flits than expected");
        end else begin
          if (flit_beat == 0) begin
            flits_seen <= flits_seen + 1;
            flits_started = flits_started + 1;
            if (flits_started > credit_granted) begin
              fail("flit sent without credit");
            end
            if (flit_rx_data[7:0] == 8'h02 && (tag_retire_valid !== 1'b1 || tag_retire_tag !== flit_rx_data[15:8])) begin
              fail("read response not aligned with its retire");
            end
            if (flit_rx_data[7:0] != 8'h02 && tag_retire_valid !== 1'b0) begin
              fail("retire with a flit that is not a read response");
            end
          end
          if (flit_rx_data !== flit_queue[0].flits[flit_slot][flit_beat]) begin
            fail($sformatf("flit data %h, expected %h (slot %0d beat %0d)", flit_rx_data,
                           flit_queue[0].flits[flit_slot][flit_beat], flit_slot, flit_beat));
          end
          if (flit_rx_peer !== flit_queue[0].sender) begin
            fail("flit peer");
          end
          flit_beat = flit_beat + 1;
          if (flit_beat == 8) begin
            flit_beat = 0;
            flit_slot = flit_slot + 1;
          end
        end
      end
    end
    if (flit_queue.size() != 0) begin
      while (flit_slot < 4 && !flit_queue[0].delivered[flit_slot]) begin
        flit_slot = flit_slot + 1;
      end
      if (flit_slot == 4) begin
        void'(flit_queue.pop_front());
        flit_slot = 0;
      end
    end
  end

  // ORDER AND OVERLAP COVERAGE
  // Internal strobes of the deframer are counted so that the bench fails when
  // a scenario no longer reaches the case it was written for.
  int keystream_after_cipher = 0;          // halves
  int cipher_after_keystream = 0;          // halves
  int writes_behind_delivery = 0;
  int demotions = 0;
  int same_cycle_words = 0;                // keystream and a ciphertext beat of one word meet

  always @(posedge clk) begin
    if (dut.stream_to_fill && dut.plain_write && dut.stream_word == dut.body_word) begin
      same_cycle_words <= same_cycle_words + 1;
    end
    if (dut.stream_to_fill && dut.merge_high) begin
      keystream_after_cipher <= keystream_after_cipher + 1;
    end
    if (dut.plain_write && dut.beat_merge) begin
      cipher_after_keystream <= cipher_after_keystream + 1;
    end
    if (dut.plain_write && dut.buffer_behind) begin
      writes_behind_delivery <= writes_behind_delivery + 1;
    end
    if (dut.fill_demote) begin
      demotions <= demotions + 1;
    end
  end

  // PEER SET-UP
  task automatic peer_write(input logic [7:0] peer, input logic enable, input logic [2:0] domain,
                            input logic [47:0] rx_number);
    @(negedge clk);
    peer_command_valid = 1'b1;
    peer_command_write = 1'b1;
    peer_command_peer = peer;
    peer_command_enable = enable;
    peer_command_domain = domain;
    peer_command_tx_number = 48'd1;
    peer_command_rx_number = rx_number;
    peer_command_ack_number = 48'd1;
    #0.1;
    while (!peer_command_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    peer_command_valid = 1'b0;
    while (!peer_response_valid) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 300) begin
      @(negedge clk);
      waited++;
      if (waited == 30000) begin
        fail($sformatf("not idle after %0d cycles: %0d frames to send, %0d verdicts and %0d deliveries due",
                       waited, mac_queue.size(), verdict_queue.size(), flit_queue.size()));
        break;
      end
      if (mac_queue.size() == 0 && verdict_queue.size() == 0 && flit_queue.size() == 0 && !mac_rx_tvalid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic expect_counts(input string name, input int accepted, input int auth_fail, input int header_drop,
                               input int duplicate, input int discard, input int response_drop);
    if (count_accepted != accepted || count_auth_fail != auth_fail || count_header_drop != header_drop ||
        count_duplicate != duplicate || count_discard != discard || count_response_drop != response_drop) begin
      fail($sformatf("%s: events %0d %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d %0d", name,
                     count_accepted, count_auth_fail, count_header_drop, count_duplicate, count_discard,
                     count_response_drop, accepted, auth_fail, header_drop, duplicate, discard, response_drop));
    end else begin
      $display("%s: events as expected", name);
    end
  endtask

  function automatic frame_t expect_frame(input frame_t frame, input int kind);
    frame_t result;
    result = frame;
    result.expect_kind = kind;
    result.expect_ok = (kind == KIND_ACCEPT || kind == KIND_DUPLICATE || kind == KIND_DISCARD ||
                        kind == KIND_ACK_ONLY || kind == KIND_UNKNOWN);
    return result;
  endfunction

  // SCENARIOS
  logic [47:0] highest [256];
  int          expected_accepted = 0;
  int          expected_auth_fail = 0;
  int          expected_header_drop = 0;
  int          expected_duplicate = 0;
  int          expected_discard = 0;
  int          expected_response_drop = 0;

  task automatic send(input frame_t frame);
    mac_queue.push_back(frame);
    case (frame.expect_kind)
      KIND_ACCEPT: begin
        expected_accepted++;
      end
      KIND_DUPLICATE: begin
        expected_duplicate++;
      end
      KIND_DISCARD: begin
        expected_discard++;
      end
      KIND_DROP: begin
        expected_header_drop++;
      end
      KIND_FAIL: begin
        expected_auth_fail++;
      end
      default: begin
      end
    endcase
  endtask

  task automatic check_counts(input string name);
    wait_idle();
    expect_counts(name, expected_accepted, expected_auth_fail, expected_header_drop, expected_duplicate,
                  expected_discard, expected_response_drop);
  endtask

  function automatic frame_t data_frame(input logic [7:0] peer, input logic [2:0] domain, input logic [3:0] mask,
                                        input logic [47:0] number, input int kind);
    return expect_frame(build_frame(peer, 8'h21, 1'b0, 1'b0, domain, mask, number, 48'd7, 1'b0,
                                    random_flits(mask)), kind);
  endfunction

  initial begin
    frame_t frame;
    int     init_cycles;
    int     acks_before;

    for (int tag = 0; tag < 256; tag++) begin
      tag_outstanding[tag] = 1'b0;
      tag_owner[tag] = 8'd0;
    end
    key_valid = 16'd0;
    key_valid[{3'd1, 1'b0}] = 1'b1;
    key_valid[{3'd2, 1'b0}] = 1'b1;
    key_valid[{3'd2, 1'b1}] = 1'b1;
    key_valid[{3'd7, 1'b0}] = 1'b1;

    repeat (5) @(negedge clk);
    rst = 1'b0;
    init_cycles = 0;
    @(negedge clk);
    while (init_busy) begin
      init_cycles++;
      @(negedge clk);
    end
    if (init_cycles < 255 || init_cycles > 258) begin
      fail($sformatf("state clearance took %0d cycles", init_cycles));
    end
    peer_write(8'd5, 1'b1, 3'd1, 48'd0);
    peer_write(8'd9, 1'b1, 3'd2, 48'd100);
    peer_write(8'd200, 1'b1, 3'd7, 48'd0);
    peer_write(8'd77, 1'b0, 3'd1, 48'd0);

    // In-order frames, one peer
    send(data_frame(8'd5, 3'd1, 4'b1111, 48'd1, KIND_ACCEPT));
    send(data_frame(8'd5, 3'd1, 4'b0101, 48'd2, KIND_ACCEPT));
    send(data_frame(8'd5, 3'd1, 4'b1000, 48'd3, KIND_ACCEPT));
    check_counts("in order");
    if (!slot_busy_seen) begin
      fail("slot_in_receive never set");
    end
    if (slot_in_receive != 16'd0) begin
      fail("slot_in_receive left set");
    end

    // Back-to-back copy, then a gap in the numbers
    send(data_frame(8'd5, 3'd1, 4'b0011, 48'd4, KIND_ACCEPT));
    frame = data_frame(8'd5, 3'd1, 4'b0011, 48'd4, KIND_DUPLICATE);
    send(frame);
    send(data_frame(8'd5, 3'd1, 4'b0001, 48'd9, KIND_DISCARD));
    fork
      begin
        int waited;
        waited = 0;
        while (!(ack_frame_valid && ack_frame_peer == 8'd5 && ack_frame_ack == 48'd4) && waited < 400) begin
          @(negedge clk);
          waited++;
        end
        if (waited >= 400) begin
          fail("no acknowledgement-only request after a duplicate");
        end else if (ack_frame_number != 48'(ack_frames_to_5 + 1) || ack_frame_slot != 4'd2) begin
          fail($sformatf("ack-only request fields %0d %0d %0d", ack_frame_ack, ack_frame_number, ack_frame_slot));
        end
      end
    join_none
    check_counts("duplicate and gap");

    // Tag failure, then the good copy
    send(expect_frame(build_frame(8'd5, 8'h21, 1'b0, 1'b0, 3'd1, 4'b1111, 48'd5, 48'd0, 1'b1,
                                     random_flits(4'b1111)), KIND_FAIL));
    send(data_frame(8'd5, 3'd1, 4'b1111, 48'd5, KIND_ACCEPT));
    check_counts("tag failure");

    // Header drops
    send(expect_frame(build_frame(8'd5, 8'h22, 1'b0, 1'b0, 3'd1, 4'b1111, 48'd6, 48'd0, 1'b0,
                                     random_flits(4'b1111)), KIND_DROP));
    send(data_frame(8'd77, 3'd1, 4'b1111, 48'd1, KIND_DROP));
    send(expect_frame(build_frame(8'd200, 8'h21, 1'b0, 1'b1, 3'd7, 4'b1111, 48'd1, 48'd0, 1'b0,
                                     random_flits(4'b1111)), KIND_DROP));
    send(data_frame(8'd9, 3'd2, 4'b0110, 48'd101, KIND_ACCEPT));
    check_counts("header drops");

    // Malformed frames: short, long, bad tkeep
    frame = data_frame(8'd5, 3'd1, 4'b1111, 48'd6, KIND_DROP);
    while (frame.beats.size() > 20) begin
      void'(frame.beats.pop_back());
    end
    send(frame);
    frame = data_frame(8'd5, 3'd1, 4'b1111, 48'd6, KIND_DROP);
    repeat (4) frame.beats.push_back(64'h1234);
    send(frame);
    check_counts("short and long");
    mac_keep_fault = 1'b1;
    mac_keep_fault_beat = 11;
    send(data_frame(8'd5, 3'd1, 4'b1111, 48'd6, KIND_DROP));
    wait_idle();
    mac_keep_fault_beat = 0;
    send(data_frame(8'd5, 3'd1, 4'b1111, 48'd6, KIND_DROP));
    wait_idle();
    mac_keep_fault = 1'b0;
    send(data_frame(8'd5, 3'd1, 4'b1111, 48'd6, KIND_ACCEPT));
    check_counts("malformed");

    // Read responses: one outstanding with this peer, one with another peer, one unknown
    tag_outstanding[8'h33] = 1'b1;
    tag_owner[8'h33] = 8'd5;
    tag_outstanding[8'h44] = 1'b1;
    tag_owner[8'h44] = 8'd9;
    begin
      flit_set_t flits;
      flits = random_flits(4'b1111);
      flits[0][0][15:0] = 16'h3302;
      flits[2][0][15:0] = 16'h4402;
      flits[3][0][15:0] = 16'h5502;
      frame = expect_frame(build_frame(8'd5, 8'h21, 1'b0, 1'b0, 3'd1, 4'b1111, 48'd7, 48'd0, 1'b0, flits),
                           KIND_ACCEPT);
      frame.delivered = 4'b0011;
      send(frame);
      expected_response_drop += 2;
      check_counts("read responses");
      if (tag_outstanding[8'h33] || !tag_outstanding[8'h44]) begin
        fail("read tags retired wrongly");
      end
    end

    // Acknowledgement-only frame applies its acknowledgement only
    acks_before = acks_seen;
    send(expect_frame(build_frame(8'd9, 8'h21, 1'b1, 1'b0, 3'd2, 4'b0000, 48'd3, 48'd55, 1'b0,
                                     random_flits(4'b0000)), KIND_ACK_ONLY));
    check_counts("acknowledgement-only");
    if (acks_seen != acks_before + 1 || last_ack_peer != 8'd9 || last_ack_number != 48'd55) begin
      fail("acknowledgement of an acknowledgement-only frame not applied");
    end

    // Flit credit withheld: the fabric holds 16 credits, the fifth frame of four
    // flits is held, and the frames behind it are verified only
    wait_idle();
    credit_enable = 1'b0;
    repeat (10) @(negedge clk);
    if (credit_granted - flits_started != 16) begin
      fail("credit not at 16 before the hold");
    end
    acks_before = acks_seen;
    for (int index = 0; index < 5; index++) begin
      send(data_frame(8'd5, 3'd1, 4'b1111, 48'd8 + index, KIND_ACCEPT));
    end
    frame = expect_frame(build_frame(8'd9, 8'h21, 1'b0, 1'b0, 3'd2, 4'b0011, 48'd102, 48'd66, 1'b0,
                                     random_flits(4'b0011)), KIND_DISCARD);
    send(frame);
    send(data_frame(8'd5, 3'd1, 4'b0001, 48'd13, KIND_DISCARD));
    repeat (1500) @(negedge clk);
    if (verdict_queue.size() != 0 || mac_queue.size() != 0) begin
      fail("frames stuck behind the held buffer");
    end
    if (acks_seen != acks_before + 7 || last_ack_peer != 8'd5) begin
      fail("acknowledgements of verified-only frames not applied");
    end
    if (flits_started != credit_granted) begin
      fail("credit left unspent during the hold");
    end
    credit_enable = 1'b1;
    send(data_frame(8'd9, 3'd2, 4'b0011, 48'd102, KIND_ACCEPT));
    send(data_frame(8'd5, 3'd1, 4'b0001, 48'd13, KIND_ACCEPT));
    check_counts("credit withheld");

    // Credit runs out in the middle of a delivery while the next frame is being
    // decrypted behind it: two flits of frame 18 go out, frame 103 of peer 9
    // started in the buffer and drops to verification, frame 19 is verified only
    wait_idle();
    credit_enable = 1'b0;
    repeat (10) @(negedge clk);
    acks_before = acks_seen;
    begin
      int demotions_before;
      demotions_before = demotions;
      send(data_frame(8'd5, 3'd1, 4'b0011, 48'd14, KIND_ACCEPT));
      for (int index = 0; index < 4; index++) begin
        send(data_frame(8'd5, 3'd1, 4'b1111, 48'd15 + index, KIND_ACCEPT));
      end
      send(data_frame(8'd9, 3'd2, 4'b1111, 48'd103, KIND_DISCARD));
      send(data_frame(8'd5, 3'd1, 4'b0001, 48'd19, KIND_DISCARD));
      repeat (1500) @(negedge clk);
      if (verdict_queue.size() != 0 || mac_queue.size() != 0) begin
        fail("frames stuck behind the stalled delivery");
      end
      if (acks_seen != acks_before + 7) begin
        fail("acknowledgements behind the stalled delivery not applied");
      end
      if (demotions == demotions_before) begin
        fail("no frame dropped to verification behind the stalled delivery");
      end
      if (flits_started != credit_granted) begin
        fail("credit left unspent during the stall");
      end
    end
    credit_enable = 1'b1;
    send(data_frame(8'd9, 3'd2, 4'b1111, 48'd103, KIND_ACCEPT));
    send(data_frame(8'd5, 3'd1, 4'b0001, 48'd19, KIND_ACCEPT));
    check_counts("credit out mid-delivery");

    // Random traffic with gaps on both sides
    highest[5] = 48'd19;
    highest[9] = 48'd103;
    highest[200] = 48'd0;
    mac_gap_percent = 30;
    ring_ready_percent = 35;
    for (int index = 0; index < 60; index++) begin
      logic [7:0]  peer;
      logic [2:0]  domain;
      logic [47:0] number;
      int          choice;
      int          kind;
      choice = $urandom_range(2);
      peer = (choice == 0) ? 8'd5 : (choice == 1) ? 8'd9 : 8'd200;
      domain = (choice == 0) ? 3'd1 : (choice == 1) ? 3'd2 : 3'd7;
      choice = $urandom_range(9);
      if (choice < 7) begin
        number = highest[peer] + 1;
        kind = KIND_ACCEPT;
        highest[peer] = number;
      end else if (choice < 9) begin
        number = highest[peer] - $urandom_range(1);
        kind = KIND_DUPLICATE;
      end else begin
        number = highest[peer] + 2;
        kind = KIND_DISCARD;
      end
      send(data_frame(peer, domain, 4'($urandom_range(15)), number, kind));
    end
    check_counts("random traffic");

    // Receive rate, first with the ring to itself (three blocks in 14 cycles),
    // then with transmit taking every other block and its share of the hash.
    // The period is taken between verdicts once the first four frames are in.
    for (int share = 0; share < 2; share++) begin
      int    first_verdict;
      int    period;
      int    limit;
      string label;
      string figure;
      wait_idle();
      mac_gap_percent = 0;
      ring_paced = 1'b1;
      ring_latency = 31;
      ring_block_cost = share ? 28 : 14;
      transmit_hashing = share;
      judge_latency = ~share;
      limit = share ? 166 : 100;
      label = "alone";
      figure = "receive_mbps";
      if (share) begin
        label = "beside transmit";
        figure = "receive_shared_mbps";
      end
      first_verdict = verdict_times.size() + 4;
      for (int index = 0; index < 24; index++) begin
        highest[5] = highest[5] + 1;
        send(data_frame(8'd5, 3'd1, 4'b1111, highest[5], KIND_ACCEPT));
      end
      while (verdict_queue.size() != 0 || mac_queue.size() != 0 || flit_queue.size() != 0) begin
        @(negedge clk);
      end
      period = (verdict_times[$] - verdict_times[first_verdict]) / (verdict_times.size() - 1 - first_verdict);
      $display("receive %s: %0d cycles a frame", label, period);
      $display("FIGURE %s %0d", figure, 2048 * 1000 / period);
      if (period > limit) begin
        fail($sformatf("receive %s takes %0d cycles a frame, limit %0d", label, period, limit));
      end
      ring_paced = 1'b0;
      ring_latency = 30;
      ring_block_cost = 14;
      transmit_hashing = 1'b0;
      judge_latency = 1'b1;
      check_counts({"receive rate ", label});
    end

    // Transmit contention on the hash (latency not judged)
    judge_latency = 1'b0;
    fork
      begin
        repeat (400) begin
          @(negedge clk);
          hash_contention = ($urandom_range(3) == 0);
        end
        hash_contention = 1'b0;
      end
    join_none
    for (int index = 0; index < 4; index++) begin
      highest[5] = highest[5] + 1;
      send(data_frame(8'd5, 3'd1, 4'b1111, highest[5], KIND_ACCEPT));
    end
    check_counts("hash contention");

    // Frame cut short while its keystream is in the ring, then a good frame at once
    wait_idle();
    judge_latency = 1'b1;
    ring_ready_percent = 100;
    for (int cut = 4; cut <= 20; cut += 8) begin
      frame = data_frame(8'd5, 3'd1, 4'b1111, highest[5] + 1, KIND_DROP);
      while (frame.beats.size() > cut) begin
        void'(frame.beats.pop_back());
      end
      send(frame);
      highest[5] = highest[5] + 1;
      send(data_frame(8'd5, 3'd1, 4'b1111, highest[5], KIND_ACCEPT));
    end
    check_counts("short frame then a good one");

    // One credit at a time, returned ten cycles after each flit. Delivery is
    // slow, but no frame behind it may be discarded.
    wait_idle();
    credit_enable = 1'b0;
    repeat (10) @(negedge clk);
    for (int index = 0; index < 4; index++) begin
      highest[5] = highest[5] + 1;
      send(data_frame(8'd5, 3'd1, 4'b1111, highest[5], KIND_ACCEPT));
    end
    repeat (1000) @(negedge clk);
    if (flits_started != credit_granted) begin
      fail("credit not spent before the slow return");
    end
    credit_window = 1;
    credit_return = 10;
    credit_enable = 1'b1;
    for (int index = 0; index < 6; index++) begin
      highest[5] = highest[5] + 1;
      send(data_frame(8'd5, 3'd1, 4'b1111, highest[5], KIND_ACCEPT));
    end
    check_counts("slow credit return");
    credit_window = 16;
    credit_return = 0;

    $display("FIGURE verdict_cycles %0d", worst_latency);
    $display("halves merged: keystream second %0d, ciphertext second %0d; written behind a delivery %0d; demoted %0d",
             keystream_after_cipher, cipher_after_keystream, writes_behind_delivery, demotions);
    $display("keystream and ciphertext of one word in one cycle: %0d", same_cycle_words);
    if (keystream_after_cipher == 0 || cipher_after_keystream == 0 || writes_behind_delivery == 0 ||
        same_cycle_words == 0) begin
      fail("keystream and ciphertext orders or the overlap with delivery not exercised");
    end
    $display("frames %0d, flits %0d, verdicts %0d", expected_accepted + expected_duplicate + expected_discard +
             expected_header_drop + expected_auth_fail, flits_seen, verdicts_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
