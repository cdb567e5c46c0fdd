// Packet numbering, receive windows and acknowledgement timing for 256 peers.
module lse_sequence (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  key_phase,
  input  logic [15:0] key_valid,
  input  logic [15:0] ack_delay,
  output logic        init_busy,

  // NUMBERING
  input  logic        number_request_valid,
  output logic        number_request_ready,
  input  logic [7:0]  number_request_peer,
  output logic        number_response_valid,
  output logic        number_response_ok,
  output logic [47:0] number_response_number,
  output logic [3:0]  number_response_slot,
  output logic [47:0] number_response_ack,

  // ACKNOWLEDGEMENT FRAMES
  output logic        ack_frame_valid,
  input  logic        ack_frame_ready,
  output logic [7:0]  ack_frame_peer,
  output logic [47:0] ack_frame_number,
  output logic [3:0]  ack_frame_slot,
  output logic [47:0] ack_frame_ack,

  // LOOKUPS AND VERDICTS
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_peer,
  output logic        lookup_done,
  output logic        lookup_enable,
  output logic [2:0]  lookup_domain,
  input  logic        verdict_valid,
  output logic        verdict_ready,
  input  logic [7:0]  verdict_peer,
  input  logic [47:0] verdict_number,
  input  logic        verdict_ack_only,
  input  logic [2:0]  verdict_domain,
  input  logic        verdict_can_deliver,
  output logic        decision_valid,
  output logic        decision_accept,
  output logic        decision_duplicate,
  output logic        decision_discard,

  // PEER DISABLE AND COMMANDS
  input  logic        disable_valid,
  output logic        disable_ready,
  input  logic [7:0]  disable_peer,
  input  logic        peer_command_valid,
  output logic        peer_command_ready,
  input  logic        peer_command_write,
  input  logic [7:0]  peer_command_peer,
  input  logic        peer_command_enable,
  input  logic [2:0]  peer_command_domain,
  input  logic [47:0] peer_command_tx_number,
  input  logic [47:0] peer_command_rx_number,
  input  logic [47:0] peer_command_ack_number,
  output logic        peer_response_valid,
  output logic        peer_response_enable,
  output logic [2:0]  peer_response_domain,
  output logic [47:0] peer_response_tx_number,
  output logic [47:0] peer_response_rx_number,
  output logic [47:0] peer_response_ack_number,
  output logic        peer_update_valid,     // peer disabled or written, in the cycle of the write
  output logic [7:0]  peer_update_peer,
  output logic        peer_update_enable,

  // INTERRUPTS
  output logic        irq_tx_exhausted,
  output logic        irq_ack_exhausted,
  output logic [7:0]  irq_number_peer
);

  typedef enum logic [2:0] {
    OPERATION_LOOKUP,
    OPERATION_VERDICT,
    OPERATION_NUMBER,
    OPERATION_ACK,
    OPERATION_WRITE,
    OPERATION_READ,
    OPERATION_DISABLE
  } operation_t;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_READ,
    STEP_CAPTURE,
    STEP_COMPUTE,
    STEP_WRITE
  } step_t;

  typedef enum logic [1:0] {
    ACK_NONE,
    ACK_YOUNG,
    ACK_OLD,
    ACK_DUE
  } ack_state_t;

  localparam logic [47:0] LAST_NUMBER = 48'hffff_ffff_ffff;

  // A 48-bit ripple chain does not fit a cycle at SS, so the arithmetic on
  // packet numbers is written as parallel prefix trees, and each step of an
  // operation holds at most one of them.
  function automatic logic [47:0] increment(input logic [47:0] value);
    logic [47:0] ones;
    ones = value;
    for (int span = 1; span < 48; span = span * 2) begin
      for (int index = 47; index >= span; index--) begin
        ones[index] = ones[index] & ones[index - span];
      end
    end
    increment = value ^ {ones[46:0], 1'b1};
  endfunction

  function automatic logic [47:0] decrement(input logic [47:0] value);
    logic [47:0] zeros;
    zeros = ~value;
    for (int span = 1; span < 48; span = span * 2) begin
      for (int index = 47; index >= span; index--) begin
        zeros[index] = zeros[index] & zeros[index - span];
      end
    end
    decrement = value ^ {zeros[46:0], 1'b1};
  endfunction

  function automatic logic greater(input logic [47:0] left, input logic [47:0] right);
    logic [63:0] above;
    logic [63:0] same;
    above = {16'h0000, left & ~right};
    same = {16'hffff, ~(left ^ right)};
    for (int span = 1; span < 64; span = span * 2) begin
      for (int index = 0; index < 64; index = index + 2 * span) begin
        above[index] = above[index + span] | (same[index + span] & above[index]);
        same[index] = same[index + span] & same[index];
      end
    end
    greater = above[0];
  endfunction

  // STATE CLEARANCE AFTER RESET
  logic [7:0] init_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_address <= 8'd0;
    end else if (init_busy) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255) begin
        init_busy <= 1'b0;
      end
    end
  end

  // ARBITRATION
  // Every operation finishes its memory write before the next one reads, so a
  // verdict, numbering or AHB write of one peer always sees the previous update.
  step_t      step;
  operation_t operation;
  logic       engine_free;
  logic       lookup_pending;
  logic [7:0] lookup_pending_peer;
  logic       lookup_request;
  logic [7:0] lookup_request_peer;
  logic       ack_pick_valid;
  logic [7:0] ack_pick_peer;
  logic       grant_lookup;
  logic       grant_verdict;
  logic       grant_disable;
  logic       grant_command;
  logic       grant_number;
  logic       grant_ack;
  logic       grant_any;

  assign lookup_request = lookup_valid | lookup_pending;
  assign lookup_request_peer = lookup_pending ? lookup_pending_peer : lookup_peer;

  assign engine_free = ~init_busy & ((step == STEP_IDLE) |
                                     (step == STEP_WRITE) |
                                     (step == STEP_CAPTURE & operation == OPERATION_LOOKUP));

  assign grant_lookup = engine_free & lookup_request;
  assign grant_verdict = engine_free & ~lookup_request & verdict_valid;
  assign grant_disable = engine_free & ~lookup_request & ~verdict_valid & disable_valid;
  assign grant_command = engine_free & ~lookup_request & ~verdict_valid & ~disable_valid & peer_command_valid;
  assign grant_number = engine_free & ~lookup_request & ~verdict_valid & ~disable_valid & ~peer_command_valid &
                        number_request_valid;
  // An acknowledgement is granted only after two idle cycles. Its pick then
  // comes after every earlier update of the peer states, and aging alone
  // cannot take a peer out of due.
  logic engine_rested;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_rested <= 1'b0;
    end else begin
      engine_rested <= (step == STEP_IDLE);
    end
  end

  assign grant_ack = engine_free & (step == STEP_IDLE) & engine_rested & ~lookup_request & ~verdict_valid &
                     ~disable_valid & ~peer_command_valid & ~number_request_valid & ack_pick_valid &
                     ~ack_frame_valid;
  assign grant_any = grant_lookup | grant_verdict | grant_disable | grant_command | grant_number | grant_ack;

  assign verdict_ready = grant_verdict;
  assign disable_ready = grant_disable;
  assign peer_command_ready = grant_command;
  assign number_request_ready = grant_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pending <= 1'b0;
    end else if (grant_lookup) begin
      lookup_pending <= 1'b0;
    end else if (lookup_valid) begin
      lookup_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_pending_peer <= lookup_peer;
    end
  end

  // OPERATION REGISTERS
  logic [7:0]  operation_peer;
  logic [47:0] operation_number;
  logic [47:0] operation_number_before;    // number minus one
  logic        operation_ack_only;
  logic [2:0]  operation_domain;
  logic        operation_can_deliver;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
      operation <= OPERATION_LOOKUP;
    end else if (grant_any) begin
      step <= STEP_READ;
      if (grant_lookup) begin
        operation <= OPERATION_LOOKUP;
      end else if (grant_verdict) begin
        operation <= OPERATION_VERDICT;
      end else if (grant_disable) begin
        operation <= OPERATION_DISABLE;
      end else if (grant_command & peer_command_write) begin
        operation <= OPERATION_WRITE;
      end else if (grant_command) begin
        operation <= OPERATION_READ;
      end else if (grant_number) begin
        operation <= OPERATION_NUMBER;
      end else begin
        operation <= OPERATION_ACK;
      end
    end else begin
      case (step)
        STEP_READ: begin
          step <= STEP_CAPTURE;
        end
        STEP_CAPTURE: begin
          if (operation == OPERATION_LOOKUP) begin
            step <= STEP_IDLE;
          end else begin
            step <= STEP_COMPUTE;
          end
        end
        STEP_COMPUTE: begin
          step <= STEP_WRITE;
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      if (grant_lookup) begin
        operation_peer <= lookup_request_peer;
      end else if (grant_verdict) begin
        operation_peer <= verdict_peer;
      end else if (grant_disable) begin
        operation_peer <= disable_peer;
      end else if (grant_command) begin
        operation_peer <= peer_command_peer;
      end else if (grant_number) begin
        operation_peer <= number_request_peer;
      end else begin
        operation_peer <= ack_pick_peer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_READ) begin
      operation_number_before <= decrement(operation_number);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_verdict) begin
      operation_number <= verdict_number;
      operation_ack_only <= verdict_ack_only;
      operation_domain <= verdict_domain;
      operation_can_deliver <= verdict_can_deliver;
    end
  end

  // PEER STATE MEMORIES
  logic         reads_tx;
  logic         reads_rx;
  logic         tx_write_pending;
  logic         rx_write_pending;
  logic         tx_enable;
  logic         rx_enable;
  logic [7:0]   state_address;
  logic [63:0]  tx_new_word;
  logic [127:0] rx_new_word;
  logic         grant_write;
  logic [63:0]  tx_write_data;
  logic [127:0] rx_write_data;
  logic [63:0]  tx_read_data;
  logic [127:0] rx_read_data;

  assign grant_write = grant_command & peer_command_write;
  assign reads_tx = (operation == OPERATION_NUMBER) | (operation == OPERATION_READ) | (operation == OPERATION_DISABLE);
  assign reads_rx = (operation != OPERATION_WRITE);

  assign tx_enable = (init_busy & ~rst) | (step == STEP_READ & reads_tx) | (step == STEP_WRITE & tx_write_pending);
  assign rx_enable = (init_busy & ~rst) | (step == STEP_READ & reads_rx) | (step == STEP_WRITE & rx_write_pending);
  assign state_address = init_busy ? init_address : operation_peer;
  assign tx_write_data = init_busy ? 64'd0 : tx_new_word;
  assign rx_write_data = init_busy ? 128'd0 : rx_new_word;

  lse_sram_256x64 u_tx_state (
    .clk        (clk),
    .enable     (tx_enable),
    .write      (init_busy | step == STEP_WRITE),
    .address    (state_address),
    .write_data (tx_write_data),
    .read_data  (tx_read_data)
  );

  lse_sram_256x128 u_rx_window (
    .clk        (clk),
    .enable     (rx_enable),
    .write      (init_busy | step == STEP_WRITE),
    .address    (state_address),
    .write_data (rx_write_data),
    .read_data  (rx_read_data)
  );

  // CAPTURED WORDS
  // A peer write has nothing to read, so its new words are loaded here at the
  // grant. That edge ends the previous operation, whose memory write has
  // already taken the old words.
  logic         tx_capture_clock;
  logic         rx_capture_clock;
  logic [63:0]  tx_captured;
  logic [127:0] rx_captured;
  logic [63:0]  tx_word;
  logic [127:0] rx_word;
  logic         number_exhausted;
  logic         ack_exhausted;

  lse_clock_gate u_tx_capture_gate (
    .clk         (clk),
    .enable      ((step == STEP_CAPTURE & reads_tx) | grant_write | rst),
    .test_enable (scan_en),
    .gated_clk   (tx_capture_clock)
  );

  lse_clock_gate u_rx_capture_gate (
    .clk         (clk),
    .enable      ((step == STEP_CAPTURE & reads_rx) | grant_write | rst),
    .test_enable (scan_en),
    .gated_clk   (rx_capture_clock)
  );

  // The words are chosen by the step and operation registers, not by the
  // grant, whose decode and fanout would otherwise sit in front of every
  // captured bit. A gated edge that is not a capture of a read is a grant of
  // a peer write, or the capture that ends a lookup, which uses rx_read_data
  // directly and leaves the words unread: every later operation that uses
  // them captures them again.
  logic capture_tx_read;
  logic capture_rx_read;
  logic number_exhausted_next;
  logic ack_exhausted_next;

  assign capture_tx_read = (step == STEP_CAPTURE) & reads_tx;
  assign capture_rx_read = (step == STEP_CAPTURE) & reads_rx & (operation != OPERATION_LOOKUP);

  always_comb begin
    if (capture_tx_read) begin
      tx_captured = tx_read_data;
      number_exhausted_next = (tx_read_data[47:0] == LAST_NUMBER);
    end else begin
      tx_captured = {12'd0, peer_command_enable, peer_command_domain, peer_command_tx_number};
      number_exhausted_next = (peer_command_tx_number == LAST_NUMBER);
    end
    if (capture_rx_read) begin
      rx_captured = rx_read_data;
      ack_exhausted_next = (rx_read_data[95:48] == LAST_NUMBER);
    end else begin
      rx_captured = {28'd0, peer_command_enable, peer_command_domain, peer_command_ack_number,
                     peer_command_rx_number};
      ack_exhausted_next = (peer_command_ack_number == LAST_NUMBER);
    end
  end

  always_ff @(posedge tx_capture_clock) begin
    tx_word <= tx_captured;
    number_exhausted <= number_exhausted_next;
  end

  always_ff @(posedge rx_capture_clock) begin
    rx_word <= rx_captured;
    ack_exhausted <= ack_exhausted_next;
  end

  // The all-ones compares are made on the way in, so that the compute step
  // starts from a register and does not chain them behind the slot check.

  always_ff @(posedge clk) begin
    if (step == STEP_CAPTURE & operation == OPERATION_LOOKUP) begin
      lookup_enable <= rx_read_data[99];
      lookup_domain <= rx_read_data[98:96];
    end
  end

  // WORD FIELDS
  logic [47:0] tx_next_number;
  logic [2:0]  tx_domain;
  logic        tx_peer_enable;
  logic [47:0] rx_highest;
  logic [47:0] rx_ack_number;
  logic [2:0]  rx_domain;
  logic        rx_peer_enable;
  logic [3:0]  tx_slot;
  logic [3:0]  rx_slot;

  assign tx_next_number = tx_word[47:0];
  assign tx_domain = tx_word[50:48];
  assign tx_peer_enable = tx_word[51];
  assign rx_highest = rx_word[47:0];
  assign rx_ack_number = rx_word[95:48];
  assign rx_domain = rx_word[98:96];
  assign rx_peer_enable = rx_word[99];
  assign tx_slot = {tx_domain, key_phase[tx_domain]};
  assign rx_slot = {rx_domain, key_phase[rx_domain]};

  // DECISIONS
  logic computing;
  logic number_ok;
  logic ack_send;
  logic window_open;
  logic already_seen;
  logic in_order;
  logic accept;
  logic duplicate;
  ack_state_t ack_state [256];

  assign computing = (step == STEP_COMPUTE);
  assign number_ok = tx_peer_enable & key_valid[tx_slot] & ~number_exhausted;

  assign ack_send = rx_peer_enable & key_valid[rx_slot] & ~ack_exhausted;

  assign window_open = ~operation_ack_only & rx_peer_enable & (rx_domain == operation_domain);
  assign already_seen = ~greater(operation_number, rx_highest);
  assign in_order = (operation_number_before == rx_highest);
  assign duplicate = window_open & already_seen;
  assign accept = window_open & ~already_seen & in_order & operation_can_deliver;

  // NEW WORDS
  logic [47:0] tx_next_after;
  logic [47:0] rx_ack_after;

  always_ff @(posedge clk) begin
    if (computing) begin
      tx_next_after <= increment(tx_next_number);
      rx_ack_after <= increment(rx_ack_number);
    end
  end

  always_comb begin
    tx_new_word = tx_word;
    rx_new_word = rx_word;
    case (operation)
      OPERATION_NUMBER: begin
        tx_new_word = {tx_word[63:48], tx_next_after};
      end
      OPERATION_ACK: begin
        rx_new_word = {rx_word[127:96], rx_ack_after, rx_highest};
      end
      OPERATION_VERDICT: begin
        rx_new_word = {rx_word[127:48], operation_number};
      end
      OPERATION_DISABLE: begin
        tx_new_word = {tx_word[63:52], 1'b0, tx_word[50:0]};
        rx_new_word = {rx_word[127:100], 1'b0, rx_word[98:0]};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_write_pending <= 1'b0;
      rx_write_pending <= 1'b0;
    end else if (computing) begin
      tx_write_pending <= (operation == OPERATION_NUMBER & number_ok) |
                          (operation == OPERATION_WRITE) |
                          (operation == OPERATION_DISABLE);
      rx_write_pending <= (operation == OPERATION_ACK & ack_send) |
                          (operation == OPERATION_VERDICT & accept) |
                          (operation == OPERATION_WRITE) |
                          (operation == OPERATION_DISABLE);
    end
  end

  // RESPONSES
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_done <= 1'b0;
      number_response_valid <= 1'b0;
      decision_valid <= 1'b0;
      peer_response_valid <= 1'b0;
      peer_update_valid <= 1'b0;
      irq_tx_exhausted <= 1'b0;
      irq_ack_exhausted <= 1'b0;
    end else begin
      peer_update_valid <= computing & (operation == OPERATION_WRITE | operation == OPERATION_DISABLE);
      lookup_done <= (step == STEP_CAPTURE & operation == OPERATION_LOOKUP);
      number_response_valid <= computing & (operation == OPERATION_NUMBER);
      decision_valid <= computing & (operation == OPERATION_VERDICT);
      peer_response_valid <= computing & (operation == OPERATION_WRITE | operation == OPERATION_READ);
      irq_tx_exhausted <= computing & (operation == OPERATION_NUMBER) & tx_peer_enable & number_exhausted;
      irq_ack_exhausted <= computing & (operation == OPERATION_ACK) & rx_peer_enable & ack_exhausted;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      number_response_ok <= 1'b0;
      number_response_slot <= 4'd0;
      decision_accept <= 1'b0;
      decision_duplicate <= 1'b0;
      decision_discard <= 1'b0;
      irq_number_peer <= 8'd0;
    end else if (computing) begin
      number_response_ok <= number_ok;
      number_response_slot <= tx_slot;
      decision_accept <= accept;
      decision_duplicate <= duplicate;
      decision_discard <= ~accept & ~duplicate;
      irq_number_peer <= operation_peer;
    end
  end

  always_ff @(posedge clk) begin
    if (computing) begin
      peer_update_peer <= operation_peer;
      peer_update_enable <= (operation == OPERATION_WRITE) & rx_peer_enable;
    end
  end

  // Responses pulse in the write step, and the captured words change at the
  // earliest on the edge that ends it, so these fields need no copy.
  assign number_response_number = tx_next_number;
  assign number_response_ack = rx_highest;
  assign peer_response_enable = tx_peer_enable;
  assign peer_response_domain = tx_domain;
  assign peer_response_tx_number = tx_next_number;
  assign peer_response_rx_number = rx_highest;
  assign peer_response_ack_number = rx_ack_number;

  // ACKNOWLEDGEMENT FRAME REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_frame_valid <= 1'b0;
    end else if (computing & operation == OPERATION_ACK & ack_send) begin
      ack_frame_valid <= 1'b1;
    end else if (ack_frame_ready) begin
      ack_frame_valid <= 1'b0;
    end
  end

  // The fields are loaded by every acknowledgement operation, with or without
  // a request, to keep the slot check out of their enable. No request can be
  // pending then, because one is granted only while ack_frame_valid is low.
  always_ff @(posedge clk) begin
    if (computing & operation == OPERATION_ACK) begin
      ack_frame_peer <= operation_peer;
      ack_frame_number <= rx_ack_number;
      ack_frame_slot <= rx_slot;
      ack_frame_ack <= rx_highest;
    end
  end

  // ACKNOWLEDGEMENT DELAY EPOCHS
  // An owed acknowledgement ages by one state at each epoch boundary, so it
  // becomes due between ACK_DELAY and 2 x ACK_DELAY cycles after it was owed.
  // The tick is a register because it reaches every peer's state.
  logic [15:0] epoch_remaining;
  logic        epoch_end;
  logic        epoch_tick;

  // A count above ACK_DELAY ends the epoch too, so a lowered delay applies at once.
  assign epoch_end = (epoch_remaining <= 16'd1) | (epoch_remaining > ack_delay);

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_remaining <= 16'd0;
      epoch_tick <= 1'b0;
    end else begin
      epoch_remaining <= epoch_end ? ack_delay : epoch_remaining - 16'd1;
      epoch_tick <= epoch_end;
    end
  end

  // ACKNOWLEDGEMENT STATE PER PEER
  logic        peer_owes_nothing;
  logic [15:0] peer_low;            // one-hot operation_peer[3:0]
  logic [15:0] event_high;          // one-hot operation_peer[7:4] with an event
  ack_state_t  event_state;
  logic        event_condition;
  ack_state_t  event_condition_state;
  logic        ack_state_clock;
  ack_state_t  ack_state_next [256];

  // The operation peer is held from the grant to the write step, and only
  // the operation's own event can move it into or out of none, so its state
  // is looked up ahead of the compute step.
  always_ff @(posedge clk) begin
    peer_owes_nothing <= (ack_state[operation_peer] == ACK_NONE);
  end

  always_ff @(posedge clk) begin
    for (int member = 0; member < 16; member++) begin
      peer_low[member] <= (operation_peer[3:0] == member[3:0]);
    end
  end

  always_comb begin
    event_condition = 1'b0;
    event_condition_state = ACK_NONE;
    case (operation)
      OPERATION_NUMBER: begin
        event_condition = number_ok;
      end
      OPERATION_ACK,
      OPERATION_WRITE,
      OPERATION_DISABLE: begin
        event_condition = 1'b1;
      end
      OPERATION_VERDICT: begin
        event_condition = duplicate | (accept & peer_owes_nothing);
        event_condition_state = duplicate ? ACK_DUE : ACK_YOUNG;
      end
      default: begin
      end
    endcase
  end

  // The event is registered and applied in the write step, because the state
  // of every peer hangs on it.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_high <= 16'd0;
      event_state <= ACK_NONE;
    end else begin
      for (int group = 0; group < 16; group++) begin
        event_high[group] <= computing & event_condition & (operation_peer[7:4] == group[3:0]);
      end
      event_state <= event_condition_state;
    end
  end

  always_comb begin
    for (int peer = 0; peer < 256; peer++) begin
      ack_state_next[peer] = ack_state[peer];
      if (epoch_tick & ack_state[peer] == ACK_YOUNG) begin
        ack_state_next[peer] = ACK_OLD;
      end
      if (epoch_tick & ack_state[peer] == ACK_OLD) begin
        ack_state_next[peer] = ACK_DUE;
      end
      if (event_high[peer / 16] & peer_low[peer % 16]) begin
        ack_state_next[peer] = event_state;
      end
    end
  end

  lse_clock_gate u_ack_state_gate (
    .clk         (clk),
    .enable      (epoch_tick | (|event_high) | rst),
    .test_enable (scan_en),
    .gated_clk   (ack_state_clock)
  );

  always_ff @(posedge ack_state_clock) begin
    for (int peer = 0; peer < 256; peer++) begin
      if (rst) begin
        ack_state[peer] <= ACK_NONE;
      end else begin
        ack_state[peer] <= ack_state_next[peer];
      end
    end
  end

  // DUE PEER PICK
  // One group of sixteen peers is scanned each cycle, so a due peer is picked
  // within sixteen cycles.
  logic [3:0]  scan_group;
  logic [15:0] scan_due;

  always_comb begin
    for (int member = 0; member < 16; member++) begin
      scan_due[member] = (ack_state[{scan_group, member[3:0]}] == ACK_DUE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_group <= 4'd0;
      ack_pick_valid <= 1'b0;
      ack_pick_peer <= 8'd0;
    end else begin
      scan_group <= scan_group + 4'd1;
      ack_pick_valid <= |scan_due;
      for (int member = 15; member >= 0; member--) begin
        if (scan_due[member]) begin
          ack_pick_peer <= {scan_group, member[3:0]};
        end
      end
    end
  end

endmodule
