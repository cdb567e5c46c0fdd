// Replay entries of the transmit side with flit packing, credits, retransmission and read tags.
module lse_replay (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         init_busy,
  input  logic [15:0]  retry_timeout,        // units of 64 cycles
  input  logic [3:0]   retry_limit,
  input  logic [15:0]  pack_timeout,         // cycles

  // FLITS TO TRANSMIT
  input  logic         flit_tx_valid,
  input  logic [63:0]  flit_tx_data,
  input  logic [7:0]   flit_tx_peer,
  output logic         flit_tx_credit,

  // READ-TAG RETIRE
  output logic         tag_retire_valid,
  output logic [7:0]   tag_retire_tag,

  // ACKNOWLEDGEMENTS
  input  logic         ack_valid,
  input  logic [7:0]   ack_peer,
  input  logic [47:0]  ack_number,

  // READ RESPONSES
  input  logic         response_check_valid,
  input  logic [7:0]   response_check_tag,
  input  logic [7:0]   response_check_peer,
  output logic         response_result_valid,
  output logic         response_result_hit,

  // PEER DISABLE AND INTERRUPT
  output logic         disable_valid,
  input  logic         disable_ready,
  output logic [7:0]   disable_peer,
  output logic         irq_retry_limit,
  output logic [7:0]   irq_retry_peer,
  output logic         limit_cancel_valid,
  output logic [7:0]   limit_cancel_peer,
  output logic         ack_cancel_valid,
  output logic [4:0]   ack_cancel_entry,

  output logic [15:0]  slot_in_replay,

  // FRAMER
  output logic         close_valid,
  input  logic         close_ready,
  output logic [4:0]   close_entry,
  output logic [7:0]   close_peer,
  output logic [3:0]   close_mask,
  input  logic         numbered_valid,
  input  logic [4:0]   numbered_entry,
  input  logic         numbered_ok,
  input  logic [47:0]  numbered_number,
  input  logic [3:0]   numbered_slot,
  output logic         resend_valid,
  input  logic         resend_ready,
  output logic [4:0]   resend_entry,
  output logic [7:0]   resend_peer,
  input  logic         sealed_valid,
  input  logic [4:0]   sealed_entry,
  input  logic         offer_valid,
  input  logic [4:0]   offer_entry,
  input  logic         sent_valid,
  input  logic [4:0]   sent_entry,
  input  logic         send_read_valid,
  input  logic [4:0]   send_read_entry,
  input  logic [4:0]   send_read_word,
  output logic [127:0] send_read_data,
  input  logic         encrypt_valid,
  output logic         encrypt_ready,
  input  logic         encrypt_write,
  input  logic [4:0]   encrypt_entry,
  input  logic [4:0]   encrypt_word,
  input  logic [127:0] encrypt_write_data,
  output logic [127:0] encrypt_read_data,
  input  logic [15:0]  frame_slot_busy
);

  localparam int ENTRIES = 27;                // entry 27 is the framer's scratch entry

  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] RESERVED = 3'd1;     // held for a granted credit
  localparam logic [2:0] OPEN     = 3'd2;
  localparam logic [2:0] FRAMING  = 3'd3;     // closed, not yet sealed
  localparam logic [2:0] SENDING  = 3'd4;     // sealed or resent, until its transmission ends
  localparam logic [2:0] WAITING  = 3'd5;
  localparam logic [2:0] DUE      = 3'd6;

  // ENTRY STATE
  logic [2:0]  entry_state    [ENTRIES];
  logic        entry_numbered [ENTRIES];
  logic        entry_release  [ENTRIES];     // freed when its transmission ends
  logic        entry_offered  [ENTRIES];     // first beat offered on mac_tx_
  logic [3:0]  entry_retries  [ENTRIES];
  logic [7:0]  entry_peer     [ENTRIES];
  logic [47:0] entry_number   [ENTRIES];
  logic [3:0]  entry_slot     [ENTRIES];
  logic [16:0] entry_stamp    [ENTRIES];      // 64-cycle period of the last transmission end

  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] reserved_vector;
  logic [ENTRIES-1:0] holds_frame;           // numbered frame, acknowledgements apply
  logic [ENTRIES-1:0] holds_closed;          // closed and not yet freed

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_vector[e]     = entry_state[e] == FREE;
      reserved_vector[e] = entry_state[e] == RESERVED;
      holds_closed[e]    = entry_state[e] == FRAMING || entry_state[e] == SENDING ||
                           entry_state[e] == WAITING || entry_state[e] == DUE;
      holds_frame[e]     = holds_closed[e] && (entry_state[e] != FRAMING || entry_numbered[e]);
    end
  end

  // FLIT PORT REGISTERS
  logic        flit_valid_q;
  logic [63:0] flit_data_q;
  logic [7:0]  flit_peer_q;
  logic        flit_port_clk;

  lse_clock_gate u_flit_port_gate (
    .clk         (clk),
    .enable      (flit_tx_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (flit_port_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid_q <= 1'b0;
    end else begin
      flit_valid_q <= flit_tx_valid;
    end
  end

  always_ff @(posedge flit_port_clk) begin
    flit_data_q <= flit_tx_data;
    flit_peer_q <= flit_tx_peer;
  end

  // FLIT STAGE
  // The peer is matched against the open entries one stage ahead of the beat's use. A match is
  // used only if that entry is still open, because a timeout may close it in between.
  logic        flit_valid_s;
  logic [63:0] flit_data_s;
  logic [7:0]  flit_peer_s;
  logic [3:0]  peer_match_s;
  logic        flit_stage_clk;

  // CREDITS
  // The entry that the next new flit takes is chosen a cycle ahead. It stays reserved until a
  // first beat uses or returns it, and first beats are eight cycles apart.
  logic [ENTRIES-1:0] grant_onehot;
  logic [ENTRIES-1:0] reserved_onehot;
  logic [4:0]         reserved_index;
  logic               reserved_any;

  assign grant_onehot = init_busy ? '0 : free_vector & (~free_vector + 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_tx_credit  <= 1'b0;
      reserved_onehot <= '0;
      reserved_index  <= 5'd0;
      reserved_any    <= 1'b0;
    end else begin
      flit_tx_credit  <= |grant_onehot;
      reserved_onehot <= reserved_vector & (~reserved_vector + 1'b1);
      reserved_any    <= |reserved_vector;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (reserved_vector[e]) begin
          reserved_index <= 5'(e);
        end
      end
    end
  end

  // OPEN ENTRIES
  logic        open_valid [4];
  logic [4:0]  open_entry [4];
  logic [7:0]  open_peer  [4];
  logic [2:0]  open_count [4];
  logic [15:0] open_timer [4];
  logic [3:0]  open_older [4];               // bit j set when this one was opened before j
  logic [3:0]  open_limit;                   // freed by the retry limit in this cycle
  logic        limit_valid_q;                // retry limit found, in effect in the next cycle
  logic [7:0]  limit_peer_q;

  logic [2:0]  beat_q;
  logic [1:0]  current_open;
  logic [4:0]  current_entry;
  logic [1:0]  current_position;
  logic        current_discard;

  logic        first_beat;
  logic        last_beat;
  logic [3:0]  hit_vector;
  logic        hit_any;
  logic [1:0]  hit_index;
  logic        idle_any;
  logic [1:0]  idle_index;
  logic [1:0]  oldest_index;
  logic        pack;
  logic        open_new;
  logic        evict;
  logic [1:0]  new_index;
  logic        fill_close;
  logic [3:0]  timeout_vector;
  logic        timeout_any;
  logic [1:0]  timeout_index;
  logic        close_now;
  logic [1:0]  close_index;

  lse_clock_gate u_flit_stage_gate (
    .clk         (clk),
    .enable      (flit_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (flit_stage_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid_s <= 1'b0;
    end else begin
      flit_valid_s <= flit_valid_q;
    end
  end

  always_ff @(posedge flit_stage_clk) begin
    flit_data_s <= flit_data_q;
    flit_peer_s <= flit_peer_q;
    for (int i = 0; i < 4; i++) begin
      peer_match_s[i] <= open_peer[i] == flit_peer_q;
    end
  end

  assign first_beat = flit_valid_s && beat_q == 3'd0;
  assign last_beat  = flit_valid_s && beat_q == 3'd7;

  always_comb begin
    hit_index    = 2'd0;
    idle_index   = 2'd0;
    oldest_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      hit_vector[i] = open_valid[i] && peer_match_s[i];
      if (hit_vector[i]) begin
        hit_index = 2'(i);
      end
      if (!open_valid[i]) begin
        idle_index = 2'(i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      logic oldest;
      oldest = open_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && open_valid[j] && !open_older[i][j]) begin
          oldest = 1'b0;
        end
      end
      if (oldest) begin
        oldest_index = 2'(i);
      end
    end
  end

  assign hit_any   = |hit_vector;
  assign idle_any  = !(open_valid[0] && open_valid[1] && open_valid[2] && open_valid[3]);
  assign pack      = first_beat && hit_any;
  assign open_new  = first_beat && !hit_any && reserved_any;
  assign evict     = open_new && !idle_any;
  assign new_index = idle_any ? idle_index : oldest_index;

  // The fourth flit closes its entry at its last beat.
  assign fill_close = last_beat && !current_discard && current_position == 2'd3;

  // Timeouts close at most one entry a cycle and give way to closes made by flits. A first beat
  // holds them off, so an entry cannot time out in the cycle that a flit is packed into it.
  always_comb begin
    timeout_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      timeout_vector[i] = open_valid[i] && open_timer[i] >= pack_timeout &&
                          !(beat_q != 3'd0 && !current_discard && current_open == 2'(i));
      if (timeout_vector[i]) begin
        timeout_index = 2'(i);
      end
    end
  end

  assign timeout_any = |timeout_vector && !first_beat && !fill_close;
  assign close_now   = evict || fill_close || timeout_any;
  assign close_index = evict ? oldest_index : (fill_close ? current_open : timeout_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        open_valid[i] <= 1'b0;
        open_entry[i] <= 5'd0;
        open_peer[i]  <= 8'd0;
        open_count[i] <= 3'd0;
        open_timer[i] <= 16'd0;
        open_older[i] <= 4'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (open_valid[i] && open_timer[i] != 16'hffff) begin
          open_timer[i] <= open_timer[i] + 16'd1;
        end
      end

      if (close_now) begin
        open_valid[close_index] <= 1'b0;
      end

      for (int i = 0; i < 4; i++) begin
        if (open_limit[i]) begin
          open_valid[i] <= 1'b0;
        end
      end

      if (pack) begin
        open_count[hit_index] <= open_count[hit_index] + 3'd1;
      end

      if (open_new) begin
        open_valid[new_index] <= 1'b1;
        open_entry[new_index] <= reserved_index;
        open_peer[new_index]  <= flit_peer_s;
        open_count[new_index] <= 3'd1;
        open_timer[new_index] <= 16'd0;
        for (int j = 0; j < 4; j++) begin
          open_older[new_index][j] <= 1'b0;
          if (j != 32'(new_index)) begin
            open_older[j][new_index] <= 1'b1;
          end
        end
      end
    end
  end

  // CURRENT FLIT
  // A flit whose entry is freed by the retry limit, at its first beat or later, writes no more words.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q           <= 3'd0;
      current_open     <= 2'd0;
      current_entry    <= 5'd0;
      current_position <= 2'd0;
      current_discard  <= 1'b0;
    end else begin
      if (flit_valid_s) begin
        beat_q <= beat_q + 3'd1;
        if (beat_q == 3'd0) begin
          current_open     <= hit_any ? hit_index : new_index;
          current_entry    <= hit_any ? open_entry[hit_index] : reserved_index;
          current_position <= hit_any ? open_count[hit_index][1:0] : 2'd0;
          current_discard  <= (!hit_any && !reserved_any) || |(hit_vector & open_limit);
        end
      end
      if (beat_q != 3'd0 && open_limit[current_open]) begin
        current_discard <= 1'b1;
      end
    end
  end

  // READ REQUESTS
  logic record_request;

  assign record_request = first_beat && (hit_any || reserved_any) && flit_data_s[7:0] == 8'h01;

  lse_read_tags u_read_tags (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .record_valid (record_request),
    .record_tag   (flit_data_s[15:8]),
    .record_peer  (flit_peer_s),
    .check_valid  (response_check_valid),
    .check_tag    (response_check_tag),
    .check_peer   (response_check_peer),
    .result_valid (response_result_valid),
    .result_hit   (response_result_hit),
    .retire_valid (tag_retire_valid),
    .retire_tag   (tag_retire_tag)
  );

  // FLIT WORDS
  // Beats arrive lane 0 first, and the buffer keeps words in block order with the first byte in 127:120.
  function automatic logic [63:0] reverse_bytes(logic [63:0] value);
    for (int b = 0; b < 8; b++) begin
      reverse_bytes[8*b +: 8] = value[56 - 8*b +: 8];
    end
  endfunction

  logic         half_clk;
  logic [63:0]  half_q;
  logic         word_clk;
  logic         word_load;
  logic         write_pending;
  logic         write_grant;
  logic [4:0]   write_entry;
  logic [4:0]   write_word;
  logic [127:0] write_data;

  assign word_load = flit_valid_s && beat_q[0] && !current_discard;

  lse_clock_gate u_half_gate (
    .clk         (clk),
    .enable      ((flit_valid_s && !beat_q[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_q <= reverse_bytes(flit_data_s);
  end

  lse_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load | rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_entry <= current_entry;
    write_word  <= {current_position, beat_q[2:1]} + 5'd1;
    write_data  <= {half_q, reverse_bytes(flit_data_s)};
  end

  // A word comes at most every second cycle and waits at most one cycle behind a send read, so
  // one pending register is enough.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (word_load) begin
      write_pending <= 1'b1;
    end else if (write_grant) begin
      write_pending <= 1'b0;
    end
  end

  // CLOSED ENTRIES
  // A close is registered before it reaches the entry state and the queue. Its open entry is
  // released at once, so no flit can reach the entry in that cycle. An entry that the retry limit
  // frees in the cycle of its close is not queued.
  logic       close_event_q;
  logic [4:0] close_entry_q;
  logic [1:0] close_fill_q;                  // flits minus one
  logic [7:0] close_peer_q;
  logic [1:0] close_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_event_q <= 1'b0;
      close_entry_q <= 5'd0;
      close_fill_q  <= 2'd0;
      close_peer_q  <= 8'd0;
    end else begin
      close_event_q <= close_now && !open_limit[close_index];
      close_entry_q <= open_entry[close_index];
      close_fill_q  <= 2'(open_count[close_index] - 3'd1);
      close_peer_q  <= open_peer[close_index];
    end
  end

  // CLOSE QUEUE
  // The head is held in its own register, with its peer, so that the framer starts from flops.
  // Behind it an entry waits at most once, so the queue keeps a waiting flag per entry and the
  // order of arrival of each pair of entries, and the oldest waiting entry moves up. The retry
  // limit clears its peer's flags and the entries leave at once, so the queue never holds more
  // than the 27 entries. A head of that peer is marked and dropped without being offered.
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * (2 * ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  logic [ENTRIES-1:0] queue_waiting;
  logic [PAIRS-1:0]   queue_before;          // lower entry of the pair arrived first
  logic [1:0]         queue_fill [ENTRIES];
  logic [ENTRIES-1:0] queue_oldest;
  logic [ENTRIES-1:0] limit_peer_match;
  logic               head_valid;
  logic               head_cancel;
  logic [4:0]         head_entry;
  logic [1:0]         head_fill;
  logic [7:0]         head_peer;
  logic               head_take;
  logic               head_free;
  logic               store_any;
  logic               head_from_store;
  logic               head_from_close;
  logic               close_push_cancel;
  logic               queue_push;
  logic [4:0]         oldest_entry;
  logic [1:0]         oldest_fill;
  logic [7:0]         oldest_peer;
  logic               oldest_cancel;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      queue_oldest[e] = queue_waiting[e];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < e && queue_waiting[j] && queue_before[pair_index(j, e)]) begin
          queue_oldest[e] = 1'b0;
        end
        if (j > e && queue_waiting[j] && !queue_before[pair_index(e, j)]) begin
          queue_oldest[e] = 1'b0;
        end
      end
      limit_peer_match[e] = entry_peer[e] == limit_peer_q;
    end
  end

  always_comb begin
    oldest_entry = 5'd0;
    oldest_fill  = 2'd0;
    oldest_peer  = 8'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      oldest_entry = oldest_entry | (queue_oldest[e] ? 5'(e) : 5'd0);
      oldest_fill  = oldest_fill | (queue_oldest[e] ? queue_fill[e] : 2'd0);
      oldest_peer  = oldest_peer | (queue_oldest[e] ? entry_peer[e] : 8'd0);
    end
  end

  assign oldest_cancel     = limit_valid_q && |(queue_oldest & limit_peer_match);
  assign close_push_cancel = (limit_valid_q || limit_cancel_valid) && close_peer_q == limit_peer_q;
  assign head_take         = head_valid && !head_cancel && close_ready;
  assign head_free         = !head_valid || head_cancel || close_ready;
  assign store_any         = |queue_waiting;
  assign head_from_store   = store_any && head_free;
  assign head_from_close   = close_event_q && !store_any && head_free;
  assign queue_push        = close_event_q && !head_from_close && !close_push_cancel;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_fill[close_entry_q] <= close_fill_q;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < 32'(close_entry_q)) begin
          queue_before[pair_index(j, 32'(close_entry_q))] <= 1'b1;
        end
        if (j > 32'(close_entry_q)) begin
          queue_before[pair_index(32'(close_entry_q), j)] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_waiting <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if ((head_from_store && queue_oldest[e]) || (limit_valid_q && limit_peer_match[e])) begin
          queue_waiting[e] <= 1'b0;
        end else if (queue_push && close_entry_q == 5'(e)) begin
          queue_waiting[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      head_cancel <= 1'b0;
      head_entry  <= 5'd0;
      head_fill   <= 2'd0;
      head_peer   <= 8'd0;
    end else begin
      if (head_from_store || head_from_close) begin
        head_valid  <= 1'b1;
        head_cancel <= head_from_store ? oldest_cancel : close_push_cancel;
        head_entry  <= head_from_store ? oldest_entry : close_entry_q;
        head_fill   <= head_from_store ? oldest_fill : close_fill_q;
        head_peer   <= head_from_store ? oldest_peer : close_peer_q;
      end else if (head_take || head_cancel) begin
        head_valid  <= 1'b0;
        head_cancel <= 1'b0;
      end else if (limit_valid_q && head_peer == limit_peer_q) begin
        head_cancel <= head_valid;
      end
    end
  end

  assign close_valid = head_valid && !head_cancel;
  assign close_entry = head_entry;
  assign close_fill  = head_fill;
  assign close_peer  = head_peer;

  always_comb begin
    case (close_fill)
      2'd0:    close_mask = 4'b0001;
      2'd1:    close_mask = 4'b0011;
      2'd2:    close_mask = 4'b0111;
      default: close_mask = 4'b1111;
    endcase
  end

  // ACKNOWLEDGEMENTS
  // An acknowledgement marks the numbered entries of its peer as candidates. A sweep then visits
  // one entry a cycle, registers its number, compares it in the next cycle and releases the entry
  // in the cycle after. Candidates are not offered for retransmission, and each released entry is
  // passed to the framer, which drops its frame if it is queued and not yet offered. Acknowledgements
  // come one per received frame, at least 36 cycles apart, and a sweep with its compare takes 30
  // cycles.
  logic               ack_waiting;
  logic [7:0]         ack_peer_q;
  logic [47:0]        ack_number_q;
  logic               ack_clk;
  logic               ack_start;
  logic               ack_sweeping;
  logic [4:0]         ack_position;
  logic [47:0]        ack_active_number;
  logic               ack_active_clk;
  logic [ENTRIES-1:0] ack_candidates;
  logic [ENTRIES-1:0] ack_position_onehot;
  logic               ack_select_valid;
  logic [ENTRIES-1:0] ack_select_onehot;
  logic [4:0]         ack_select_entry;
  logic [47:0]        ack_select_number;
  logic [ENTRIES-1:0] release_ack_q;
  logic [ENTRIES-1:0] ack_hold;

  lse_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (ack_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    ack_peer_q   <= ack_peer;
    ack_number_q <= ack_number;
  end

  assign ack_start = ack_waiting && !ack_sweeping && !ack_select_valid;
  assign ack_hold  = ack_candidates | ack_select_onehot | release_ack_q;

  always_comb begin
    ack_position_onehot = '0;
    ack_position_onehot[ack_position] = ack_sweeping;
  end

  lse_clock_gate u_ack_active_gate (
    .clk         (clk),
    .enable      (ack_start | ack_sweeping | rst),
    .test_enable (scan_en),
    .gated_clk   (ack_active_clk)
  );

  always_ff @(posedge ack_active_clk) begin
    if (ack_start) begin
      ack_active_number <= ack_number_q;
    end
    ack_select_number <= entry_number[ack_position];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_waiting       <= 1'b0;
      ack_sweeping      <= 1'b0;
      ack_position      <= 5'd0;
      ack_candidates    <= '0;
      ack_select_valid  <= 1'b0;
      ack_select_onehot <= '0;
      ack_select_entry  <= 5'd0;
      release_ack_q     <= '0;
      ack_cancel_valid  <= 1'b0;
      ack_cancel_entry  <= 5'd0;
    end else begin
      if (ack_valid) begin
        ack_waiting <= 1'b1;
      end else if (ack_start) begin
        ack_waiting <= 1'b0;
      end

      if (ack_start) begin
        ack_sweeping <= 1'b1;
        ack_position <= 5'd0;
      end else if (ack_sweeping) begin
        ack_sweeping <= ack_position != 5'(ENTRIES - 1);
        ack_position <= ack_position + 5'd1;
      end

      for (int e = 0; e < ENTRIES; e++) begin
        if (ack_start) begin
          ack_candidates[e] <= holds_frame[e] && entry_peer[e] == ack_peer_q;
        end else begin
          ack_candidates[e] <= ack_candidates[e] && !ack_position_onehot[e] && holds_closed[e];
        end
      end

      ack_select_valid  <= ack_sweeping && ack_candidates[ack_position] && holds_closed[ack_position];
      ack_select_onehot <= ack_position_onehot & ack_candidates & holds_closed;
      ack_select_entry  <= ack_position;
      release_ack_q     <= ack_select_valid && ack_select_number <= ack_active_number ? ack_select_onehot : '0;
      ack_cancel_valid  <= ack_select_valid && ack_select_number <= ack_active_number;
      ack_cancel_entry  <= ack_select_entry;
    end
  end

  // RETRY LIMIT
  // The limit takes effect in the cycle after limit_valid_q, for entries and open slots alike. An
  // entry opened in the cycle of limit_valid_q is left open, and the framer gets the peer in the
  // cycle of the effect.
  logic [ENTRIES-1:0] release_limit_q;
  logic [ENTRIES-1:0] release_vector;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_limit_q    <= '0;
      open_limit         <= 4'd0;
      limit_cancel_valid <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        release_limit_q[e] <= limit_valid_q && (holds_closed[e] || entry_state[e] == OPEN) && limit_peer_match[e];
      end
      for (int i = 0; i < 4; i++) begin
        open_limit[i] <= limit_valid_q && open_valid[i] && open_peer[i] == limit_peer_q &&
                         !(open_new && new_index == 2'(i));
      end
      limit_cancel_valid <= limit_valid_q;
    end
  end

  assign limit_cancel_peer = limit_peer_q;

  assign release_vector = release_ack_q | release_limit_q;

  // TIMEOUT SCAN
  // Transmissions are stamped with a count of 64-cycle periods, and one entry is examined a cycle.
  // An entry falls due more than RETRY_TIMEOUT periods after the period in which it was sent, that
  // is between RETRY_TIMEOUT x 64 + 1 and RETRY_TIMEOUT x 64 + 93 cycles after its transmission.
  logic [5:0]  period_cycle;
  logic [16:0] period;
  logic [4:0]  scan_index;
  logic [4:0]  scan_entry_a;
  logic        scan_waiting_a;
  logic [16:0] scan_stamp_a;
  logic [3:0]  scan_retries_a;
  logic [4:0]  scan_entry_b;
  logic [ENTRIES-1:0] scan_onehot_b;
  logic        scan_expired_b;
  logic        scan_limit_b;
  logic        scan_current;
  logic        limit_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      period_cycle   <= 6'd0;
      period         <= 17'd0;
      scan_index     <= 5'd0;
      scan_entry_a   <= 5'd0;
      scan_waiting_a <= 1'b0;
      scan_stamp_a   <= 17'd0;
      scan_retries_a <= 4'd0;
      scan_entry_b   <= 5'd0;
      scan_onehot_b  <= '0;
      scan_expired_b <= 1'b0;
      scan_limit_b   <= 1'b0;
    end else begin
      period_cycle   <= period_cycle + 6'd1;
      if (period_cycle == 6'd63) begin
        period <= period + 17'd1;
      end
      scan_index     <= scan_index == 5'(ENTRIES - 1) ? 5'd0 : scan_index + 5'd1;
      scan_entry_a   <= scan_index;
      scan_waiting_a <= entry_state[scan_index] == WAITING;
      scan_stamp_a   <= entry_stamp[scan_index];
      scan_retries_a <= entry_retries[scan_index];
      scan_entry_b   <= scan_entry_a;
      for (int e = 0; e < ENTRIES; e++) begin
        scan_onehot_b[e] <= scan_entry_a == 5'(e);
      end
      scan_expired_b <= scan_waiting_a && period - scan_stamp_a > {1'b0, retry_timeout};
      scan_limit_b   <= scan_retries_a >= retry_limit;
    end
  end

  // The scanned entry is held one-hot, so each entry tests its own state and no entry's state
  // passes through a 27-way select before it reaches the others.
  logic [ENTRIES-1:0] scan_hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      scan_hit[e] = scan_onehot_b[e] && scan_expired_b && entry_state[e] == WAITING && !release_vector[e];
    end
  end

  assign scan_current = |scan_hit;
  assign limit_event  = scan_current && scan_limit_b && !disable_valid && !limit_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_valid_q   <= 1'b0;
      limit_peer_q    <= 8'd0;
      disable_valid   <= 1'b0;
      disable_peer    <= 8'd0;
      irq_retry_limit <= 1'b0;
      irq_retry_peer  <= 8'd0;
    end else begin
      limit_valid_q   <= limit_event;
      irq_retry_limit <= limit_event;
      if (limit_event) begin
        limit_peer_q   <= entry_peer[scan_entry_b];
        disable_peer   <= entry_peer[scan_entry_b];
        irq_retry_peer <= entry_peer[scan_entry_b];
      end
      if (limit_event) begin
        disable_valid <= 1'b1;
      end else if (disable_ready) begin
        disable_valid <= 1'b0;
      end
    end
  end

  // RETRANSMISSIONS
  // The next entry to resend is chosen a cycle ahead and offered only while it is still due, so
  // the framer sees a registered entry number.
  logic [ENTRIES-1:0] due_vector;
  logic [ENTRIES-1:0] resend_onehot;
  logic [ENTRIES-1:0] resend_pick;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      due_vector[e] = entry_state[e] == DUE && !release_vector[e] && !ack_hold[e];
    end
  end

  assign resend_pick = due_vector & (~due_vector + 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      resend_onehot <= '0;
      resend_entry  <= 5'd0;
    end else begin
      resend_onehot <= resend_pick;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (due_vector[e]) begin
          resend_entry <= 5'(e);
        end
      end
    end
  end

  assign resend_valid = |(resend_onehot & due_vector);
  assign resend_peer  = entry_peer[resend_entry];

  // ENTRY STATE UPDATE
  // A release by the retry limit or an acknowledgement frees an entry at once, wherever it waits,
  // unless its first beat has been offered; such an entry is freed when its last beat has been
  // taken. The framer is told in the same cycle and never reads or writes a released entry again.
  logic [ENTRIES-1:0] sent_vector;
  logic [ENTRIES-1:0] numbered_vector;
  logic [ENTRIES-1:0] closed_vector;
  logic [ENTRIES-1:0] resend_vector;
  logic [ENTRIES-1:0] sealed_vector;
  logic [ENTRIES-1:0] offer_vector;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      sent_vector[e]     = sent_valid && sent_entry == 5'(e);
      numbered_vector[e] = numbered_valid && numbered_entry == 5'(e);
      closed_vector[e]   = close_event_q && close_entry_q == 5'(e);
      resend_vector[e]   = resend_onehot[e] && due_vector[e] && resend_ready;
      sealed_vector[e]   = sealed_valid && sealed_entry == 5'(e);
      offer_vector[e]    = offer_valid && offer_entry == 5'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_state[e]    <= FREE;
        entry_numbered[e] <= 1'b0;
        entry_release[e]  <= 1'b0;
        entry_offered[e]  <= 1'b0;
        entry_retries[e]  <= 4'd0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        case (entry_state[e])
          FREE: begin
            entry_numbered[e] <= 1'b0;
            entry_release[e]  <= 1'b0;
            entry_offered[e]  <= 1'b0;
            if (grant_onehot[e]) begin
              entry_state[e] <= RESERVED;
            end
          end
          RESERVED: begin
            if (open_new && reserved_onehot[e]) begin
              entry_state[e] <= OPEN;
            end else if (pack && reserved_onehot[e]) begin
              entry_state[e] <= FREE;
            end
          end
          OPEN: begin
            if (release_limit_q[e]) begin
              entry_state[e] <= FREE;
            end else if (closed_vector[e]) begin
              entry_state[e] <= FRAMING;
            end
          end
          FRAMING: begin
            if (numbered_vector[e] && numbered_ok) begin
              entry_numbered[e] <= 1'b1;
              entry_retries[e]  <= 4'd0;
            end
            if (release_vector[e] || (numbered_vector[e] && !numbered_ok)) begin
              entry_state[e] <= FREE;
            end else if (sealed_vector[e]) begin
              entry_state[e] <= SENDING;
            end
          end
          SENDING: begin
            if (offer_vector[e]) begin
              entry_offered[e] <= 1'b1;
            end
            if (release_vector[e] && (entry_offered[e] || offer_vector[e])) begin
              entry_release[e] <= 1'b1;
            end
            if (release_vector[e] && !entry_offered[e] && !offer_vector[e]) begin
              entry_state[e] <= FREE;
            end else if (sent_vector[e]) begin
              entry_state[e]   <= (entry_release[e] || release_vector[e]) ? FREE : WAITING;
              entry_offered[e] <= 1'b0;
            end
          end
          WAITING: begin
            if (release_vector[e]) begin
              entry_state[e] <= FREE;
            end else if (scan_hit[e] && !scan_limit_b) begin
              entry_state[e] <= DUE;
            end
          end
          DUE: begin
            if (release_vector[e]) begin
              entry_state[e] <= FREE;
            end else if (resend_vector[e]) begin
              entry_state[e]   <= SENDING;
              entry_retries[e] <= entry_retries[e] + 4'd1;
            end
          end
          default: begin
            entry_state[e] <= FREE;
          end
        endcase
      end
    end
  end

  // ENTRY FIELDS
  // Each field has its own clock gate per entry, so the flops load their buses without a hold path.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        peer_clk;
    logic        number_clk;
    logic        stamp_clk;
    logic [7:0]  peer_q;
    logic [47:0] number_q;
    logic [3:0]  slot_q;
    logic [16:0] stamp_q;

    lse_clock_gate u_peer_gate (
      .clk         (clk),
      .enable      ((open_new && reserved_onehot[e]) | rst),
      .test_enable (scan_en),
      .gated_clk   (peer_clk)
    );

    lse_clock_gate u_number_gate (
      .clk         (clk),
      .enable      ((numbered_vector[e] && numbered_ok) | rst),
      .test_enable (scan_en),
      .gated_clk   (number_clk)
    );

    lse_clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (sent_vector[e] | rst),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge peer_clk) begin
      peer_q <= flit_peer_s;
    end

    always_ff @(posedge number_clk) begin
      number_q <= numbered_number;
      slot_q   <= numbered_slot;
    end

    always_ff @(posedge stamp_clk) begin
      stamp_q <= period;
    end

    assign entry_peer[e]   = peer_q;
    assign entry_number[e] = number_q;
    assign entry_slot[e]   = slot_q;
    assign entry_stamp[e]  = stamp_q;
  end

  // SLOT USE
  // The scan rebuilds the set of slots held by entries once a sweep, and a numbering adds its slot
  // at once. A slot is therefore shown busy from its numbering until a whole sweep has found no
  // entry holding it.
  logic [15:0] slot_sweep;
  logic [15:0] slot_numbered;
  logic [15:0] slot_scanned;

  always_comb begin
    slot_numbered = 16'd0;
    slot_scanned  = 16'd0;
    slot_numbered[numbered_slot]         = numbered_valid && numbered_ok;
    slot_scanned[entry_slot[scan_index]] = holds_frame[scan_index];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_sweep     <= 16'd0;
      slot_in_replay <= 16'd0;
    end else begin
      if (scan_index == 5'(ENTRIES - 1)) begin
        slot_sweep     <= slot_numbered;
        slot_in_replay <= slot_sweep | slot_scanned | slot_numbered | frame_slot_busy;
      end else begin
        slot_sweep     <= slot_sweep | slot_scanned | slot_numbered;
        slot_in_replay <= slot_in_replay | slot_numbered | frame_slot_busy;
      end
    end
  end

  // BUFFER ACCESS
  // Entry e keeps word w at address 9e + w/2 of the low macro for even w and of the high macro for
  // odd w, so reads and writes that walk an entry alternate between the macros. Send reads come first
  // because the MAC stream has no gaps, then flit words, then the framer's encryption pass.
  function automatic logic [7:0] buffer_address(logic [4:0] entry, logic [3:0] word_pair);
    return {entry, 3'b000} + {3'b000, entry} + {4'b0000, word_pair};
  endfunction

  logic         send_lo;
  logic         send_hi;
  logic         flit_lo;
  logic         flit_hi;
  logic         encrypt_lo;
  logic         encrypt_hi;
  logic         send_from_hi_q;
  logic         encrypt_from_hi_q;
  logic         lo_enable;
  logic         lo_write;
  logic [7:0]   lo_address;
  logic [127:0] lo_write_data;
  logic [127:0] lo_read_data;
  logic         hi_enable;
  logic         hi_write;
  logic [7:0]   hi_address;
  logic [127:0] hi_write_data;
  logic [127:0] hi_read_data;

  assign send_lo       = send_read_valid && !send_read_word[0];
  assign send_hi       = send_read_valid && send_read_word[0];
  assign flit_lo       = write_pending && !write_word[0] && !send_lo;
  assign flit_hi       = write_pending && write_word[0] && !send_hi;
  assign write_grant   = flit_lo || flit_hi;
  assign encrypt_ready = encrypt_word[0] ? !send_hi && !(write_pending && write_word[0])
                                         : !send_lo && !(write_pending && !write_word[0]);
  assign encrypt_lo    = encrypt_valid && encrypt_ready && !encrypt_word[0];
  assign encrypt_hi    = encrypt_valid && encrypt_ready && encrypt_word[0];

  assign lo_enable     = send_lo || flit_lo || encrypt_lo;
  assign lo_write      = flit_lo || (encrypt_lo && encrypt_write);
  assign lo_address    = send_lo ? buffer_address(send_read_entry, send_read_word[4:1]) :
                         flit_lo ? buffer_address(write_entry, write_word[4:1]) :
                                   buffer_address(encrypt_entry, encrypt_word[4:1]);
  assign lo_write_data = flit_lo ? write_data : encrypt_write_data;

  assign hi_enable     = send_hi || flit_hi || encrypt_hi;
  assign hi_write      = flit_hi || (encrypt_hi && encrypt_write);
  assign hi_address    = send_hi ? buffer_address(send_read_entry, send_read_word[4:1]) :
                         flit_hi ? buffer_address(write_entry, write_word[4:1]) :
                                   buffer_address(encrypt_entry, encrypt_word[4:1]);
  assign hi_write_data = flit_hi ? write_data : encrypt_write_data;

  lse_sram_256x128 u_buffer_lo (
    .clk        (clk),
    .enable     (lo_enable),
    .write      (lo_write),
    .address    (lo_address),
    .write_data (lo_write_data),
    .read_data  (lo_read_data)
  );

  lse_sram_256x128 u_buffer_hi (
    .clk        (clk),
    .enable     (hi_enable),
    .write      (hi_write),
    .address    (hi_address),
    .write_data (hi_write_data),
    .read_data  (hi_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      send_from_hi_q    <= 1'b0;
      encrypt_from_hi_q <= 1'b0;
    end else begin
      send_from_hi_q    <= send_read_word[0];
      encrypt_from_hi_q <= encrypt_word[0];
    end
  end

  assign send_read_data    = send_from_hi_q ? hi_read_data : lo_read_data;
  assign encrypt_read_data = encrypt_from_hi_q ? hi_read_data : lo_read_data;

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
    if (check_armed && !rst) begin
      assert (!(ack_valid && ack_waiting && !ack_start));
      assert (!(word_load && write_pending && !write_grant));
      assert (!(store_any && !head_valid));
      assert (!(head_take && entry_state[head_entry] != FRAMING));
      for (int e = 0; e < ENTRIES; e++) begin
        assert (!(queue_waiting[e] && entry_state[e] != FRAMING));
        assert (!(queue_waiting[e] && head_valid && !head_cancel && head_entry == 5'(e)));
      end
      assert ($countones(queue_oldest) == (store_any ? 1 : 0));
      assert (!(numbered_valid && numbered_ok && entry_state[numbered_entry] != FRAMING));
    end
  end
`endif

endmodule
