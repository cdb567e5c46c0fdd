module lse_slice_tb;
  import lse_tb_crypto::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_NODE_ID       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_KEY_PHASE     = 12'h00C;
  localparam logic [11:0] REG_KEY_VALID     = 12'h010;
  localparam logic [11:0] REG_KEY_BUSY      = 12'h014;
  localparam logic [11:0] REG_KEY_CMD       = 12'h018;
  localparam logic [11:0] REG_KEY_DATA0     = 12'h020;
  localparam logic [11:0] REG_KEY_DATA1     = 12'h024;
  localparam logic [11:0] REG_KEY_DATA2     = 12'h028;
  localparam logic [11:0] REG_KEY_DATA3     = 12'h02C;
  localparam logic [11:0] REG_ACK_DELAY     = 12'h030;
  localparam logic [11:0] REG_RETRY_TIMEOUT = 12'h034;
  localparam logic [11:0] REG_RETRY_LIMIT   = 12'h038;
  localparam logic [11:0] REG_PACK_TIMEOUT  = 12'h03C;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h040;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h044;
  localparam logic [11:0] REG_IRQ_PEER      = 12'h048;
  localparam logic [11:0] REG_PEER_INDEX    = 12'h050;
  localparam logic [11:0] REG_PEER_CONFIG   = 12'h054;
  localparam logic [11:0] REG_PEER_TX_LO    = 12'h058;
  localparam logic [11:0] REG_PEER_TX_HI    = 12'h05C;
  localparam logic [11:0] REG_PEER_RX_LO    = 12'h060;
  localparam logic [11:0] REG_PEER_RX_HI    = 12'h064;
  localparam logic [11:0] REG_PEER_ACK_LO   = 12'h068;
  localparam logic [11:0] REG_PEER_ACK_HI   = 12'h06C;
  localparam logic [11:0] REG_PEER_CMD      = 12'h070;
  localparam logic [11:0] REG_COUNTERS      = 12'h080;

  // Counters in register order from 0x080
  localparam int TX_FRAMES      = 0;
  localparam int TX_RETRANSMITS = 1;
  localparam int TX_ACK_ONLY    = 2;
  localparam int TX_DROPPED     = 3;
  localparam int RX_ACCEPTED    = 4;
  localparam int RX_AUTH_FAIL   = 5;
  localparam int RX_HEADER_DROP = 6;
  localparam int RX_DUPLICATE   = 7;
  localparam int RX_DISCARD     = 8;
  localparam int RESPONSE_DROP  = 9;

  localparam int IRQ_RETRY_LIMIT   = 0;
  localparam int IRQ_TX_EXHAUSTED  = 1;
  localparam int IRQ_ACK_EXHAUSTED = 2;

  // LINK CONSTANTS
  localparam logic [7:0]  NODE         = 8'h5A;
  localparam logic [7:0]  PEER_A       = 8'h11;
  localparam logic [7:0]  PEER_B       = 8'h23;
  localparam logic [7:0]  PEER_C       = 8'h35;
  localparam logic [7:0]  PEER_D       = 8'h47;
  localparam logic [7:0]  PEER_E       = 8'h69;
  localparam logic [7:0]  OP_READ      = 8'h01;
  localparam logic [7:0]  OP_RESPONSE  = 8'h02;
  localparam logic [7:0]  OP_WRITE     = 8'h03;
  localparam logic [47:0] NUMBER_LAST  = 48'hffff_ffff_ffff;
  localparam int          TX_CREDITS   = 27;
  localparam int          RX_CREDIT_MAX = 16;
  localparam int          PEER_WINDOW  = 28;
  localparam int          VERDICT_LIMIT = 12;
  localparam int          CLEAR_CYCLES = 256;
  localparam int          LIMIT_FREE_CYCLES = 8;   // first to last credit of the entries freed at a retry limit
  localparam int          ACK_FREE_CYCLES = 16;    // verdict of an acknowledgement to the credit of an entry it frees
  localparam int          LIMIT_FRAMING_CYCLES = 40;    // retry limit to the last of 24 credits, one a cycle

  localparam int EXPECT_PASS   = 0;
  localparam int EXPECT_FAIL   = 1;
  localparam int EXPECT_EITHER = 2;

  // TYPES
  typedef logic [7:0][63:0] flit_t;

  typedef struct {
    logic [7:0] peer;
    flit_t      flit;
    longint     cycle;
  } fabric_flit_t;

  typedef struct {
    logic [7:0]  peer;
    flit_t       flit;
    bit          drop;     // a response that the slice must drop
    logic [47:0] number;   // data frame that carries it
    longint      cycle;
  } peer_flit_t;

  typedef struct {
    frame_t      frame;
    logic [7:0]  peer;
    logic [47:0] number;
    logic [47:0] ack;
    bit          data;
    int          outcome;
    int          length;
    int          keep_beat;
    int          pause_beat;
    int          pause_cycles;
    bit          tag_fault;   // a failing frame whose header is sound
  } rx_item_t;

  typedef struct {
    logic [7:0]  peer;
    logic [47:0] number;
    logic [47:0] ack;
    bit          data;
    int          outcome;
    longint      last_cycle;
    bit          measured;
  } verdict_wait_t;

  typedef struct {
    logic [7:0]  peer;
    logic [47:0] number;
    logic [3:0]  slot;
    frame_t      frame;
  } unacked_t;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        clk_ahb = 1'b0;
  logic        rst_ahb_n = 1'b0;

  logic        mac_tx_tvalid;
  logic        mac_tx_tready = 1'b0;
  logic [63:0] mac_tx_tdata;
  logic [7:0]  mac_tx_tkeep;
  logic        mac_tx_tlast;

  logic        mac_rx_tvalid = 1'b0;
  logic        mac_rx_tready;
  logic [63:0] mac_rx_tdata = '0;
  logic [7:0]  mac_rx_tkeep = '0;
  logic        mac_rx_tlast = 1'b0;

  logic        flit_tx_valid = 1'b0;
  logic [63:0] flit_tx_data = '0;
  logic [7:0]  flit_tx_peer = '0;
  logic        flit_tx_credit;

  logic        flit_rx_valid;
  logic [63:0] flit_rx_data;
  logic [7:0]  flit_rx_peer;
  logic        flit_rx_credit = 1'b0;
  logic        flit_rx_verdict_valid;
  logic        flit_rx_verdict_ok;
  logic [7:0]  flit_rx_verdict_peer;

  logic        tag_retire_valid;
  logic [7:0]  tag_retire_tag;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  lse_slice dut (.*);

  // RUN STATE
  string       test_name = "workload";
  string       case_name = "start";
  real         period_ns = 1.0;
  longint      cycle = 0;
  int          seed = 1;
  logic [31:0] random_state = 32'h1;
  bit          engine_on = 1'b0;   // models run only after the first reset has acted
  bit          core_down = 1'b0;
  longint      core_down_cycle = 0;
  longint      core_quiet_until = 0;
  bit          ahb_down = 1'b0;
  int          ahb_down_edges = 0;
  longint      watchdog_cycles = 200000;
  bit          trace = 1'b0;   // +trace prints every frame, flit and verdict
  real         reset_length_ns = 40.0;

  function void fail(string message);
    $display("BENCH FAIL test %s, case %s, cycle %0d (%0.3f ns): %s", test_name, case_name, cycle, $realtime, message);
    $error("%s", message);
    $finish;
  endfunction

  function logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function real minimum_reset_ns();
    return (16.0 * period_ns > 15.0) ? 16.0 * period_ns : 15.0;
  endfunction

  // SLICE CONFIGURATION AS WRITTEN
  logic [7:0]  node_id = '0;
  logic [15:0] key_valid = '0;
  logic [7:0]  key_phase = '0;
  int          ack_delay = 512;
  int          retry_timeout = 64;
  int          retry_limit = 7;
  int          pack_timeout = 64;
  bit          slice_peer_enabled [256];

  // KEYS
  schedule_t   slot_schedule [16];
  bit          slot_ready [16];
  int          slot_key_id [16];
  int          key_count = 0;
  frame_t      iv_registry [logic [111:0]];

  // PEER MODELS
  bit          peer_active [256];
  logic [2:0]  peer_domain [256];
  logic [7:0]  peer_phase = '0;            // phase of each domain at the remote ends
  logic [47:0] peer_tx_next [256];         // next data number towards the slice
  logic [47:0] peer_ack_next [256];        // next acknowledgement-only number towards the slice
  logic [47:0] peer_rx_highest [256];      // highest slice frame accepted in order
  logic [47:0] peer_seen_max [256];        // highest slice data number seen on the wire
  logic [47:0] peer_ack_only_expected [256];
  logic [47:0] peer_slice_acked [256];
  logic [47:0] peer_last_ack_field [256];
  logic [47:0] peer_verified_contig [256];
  logic [47:0] peer_accepted [256];        // highest peer frame whose flits reached flit_rx_
  logic [47:0] peer_release_ack [256];
  longint      peer_release_cycle [256];
  bit          peer_ack_owed [256];
  longint      peer_ack_owed_cycle [256];
  longint      peer_last_progress [256];
  bit          peer_deaf [256];
  bit          peer_ack_hold [256];
  logic [47:0] peer_ack_frozen [256];
  int          peer_lose_data [256];
  int          peer_lose_ack_only [256];
  int          peer_discard_ack_only [256];
  bit          peer_silent [256];
  bit          peer_serves [256];
  bit          peer_drop_tolerant [256];
  int          peer_budget [256];
  int          peer_read_percent [256];
  logic [7:0]  peer_tag_next [256];
  int          peer_ack_only_seen [256];
  longint      peer_ack_only_cycle [256];
  int          peer_first_frames [256];
  longint      peer_first_start [256];
  bit          peer_answers_resend [256];   // acknowledges a retransmission as soon as its header is seen
  int          peer_ack_delay = 40;
  int          peer_retry_cycles = 1500;
  int          peer_pack_wait = 24;
  int          rx_queue_target = 2;
  bit          verified_set [logic [55:0]];
  frame_t      slice_frames [logic [55:0]];
  longint      slice_frame_end [logic [55:0]];
  int          slice_frame_sends [logic [55:0]];
  frame_t      earlier_session [logic [55:0]];   // numbered before the peer was rewritten
  logic [7:0]  peer_list [$];
  int          peer_turn = 0;

  // FABRIC AND MAC MODELS
  fabric_flit_t  fabric_queue [$];
  fabric_flit_t  fabric_sent [$];
  fabric_flit_t  fabric_current;
  bit            fabric_active = 1'b0;
  int            fabric_beat = 0;
  int            fabric_credits = 0;
  int            fabric_gap_percent = 0;
  int            fabric_budget = 0;
  int            fabric_backlog = 100000;   // flits inside the slice at most, before the generator waits
  logic [7:0]    fabric_peers [$];
  int            fabric_turn = 0;
  int            fabric_read_percent = 0;
  bit            fabric_serves = 1'b1;
  int            fabric_skipped = 0;
  longint        fabric_hold_until = 0;   // no flit starts before this cycle
  bit            entries_full_seen = 1'b0;
  bit            tag_reserved [256];
  bit            tag_outstanding [256];
  logic [7:0]    tag_owner [256];
  bit            request_pending = 1'b0;  // read request whose first beat is on flit_tx_ next cycle
  logic [7:0]    request_pending_tag;
  logic [7:0]    request_pending_peer;
  longint        retire_last_cycle = 0;
  int            tag_turn = 0;
  longint        flit_serial = 0;

  peer_flit_t    peer_pending [$];
  unacked_t      unacked [$];
  peer_flit_t    slice_expected [$];

  int            rx_credits_held = 0;
  int            rx_credit_limit = RX_CREDIT_MAX;
  int            rx_credit_percent = 100;
  int            rx_flit_beat = 0;
  flit_t         rx_flit;
  logic [7:0]    rx_flit_peer;
  int            response_drops = 0;

  rx_item_t      rx_queue [$];
  rx_item_t      rx_current;
  bit            rx_active = 1'b0;
  int            rx_beat = 0;
  int            rx_pause_left = 0;
  bit            rx_pause_done = 1'b0;
  bit            rx_paused = 1'b0;
  int            rx_gap_percent = 0;
  longint        rx_idle_cycles = 0;    // nothing to offer on mac_rx_
  longint        rx_wait_cycles = 0;    // a beat offered and not taken
  verdict_wait_t verdicts [$];
  bit            verdict_measure = 1'b0;
  int            verdict_worst = 0;
  int            verdict_measured_count = 0;
  int            verdict_timeout = 400;
  bit            verdict_last_ok = 1'b0;
  longint        verdict_last_cycle = 0;
  int            verdict_last_latency = 0;

  int            tx_ready_percent = 100;
  int            tx_stall_left = 0;
  logic [7:0]    stall_peer = '0;
  bit            stall_armed = 1'b0;
  bit            stall_after_frame = 1'b0;   // stall once the next frame's last beat is taken
  int            stall_length = 0;
  int            beat_stall_at = -1;         // stall once this beat of the next frame is taken
  int            beat_stall_length = 0;
  bit            tx_in_frame = 1'b0;
  int            tx_beat = 0;
  longint        tx_start_cycle = 0;
  frame_t        tx_frame;
  bit            tx_held = 1'b0;
  bit            tx_answered = 1'b0;
  int            resend_answers = 0;
  int            resend_stall = 100;
  logic [63:0]   tx_held_data;
  logic          tx_held_last;

  longint        tx_frame_ends [$];
  longint        tx_first_ends [$];
  longint        fabric_last_start [256];
  longint        rx_frame_ends [$];
  int            tx_first_flits [$];
  longint        expected_counter [10];
  bit            ack_only_guard = 1'b0;
  longint        irq_seen_cycle = 0;
  int            tx_credit_pulses = 0;   // set once a disable or a valid-bit change has surely taken effect
  longint        ok_data_verdicts = 0;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The AHB clock starts at an odd offset so that its edges walk across the core clock.
  initial begin
    #0.37;
    forever #1.25 clk_ahb = ~clk_ahb;
  end

  initial begin
    wait (cycle > watchdog_cycles);
    fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
  end

  // MODEL STATE
  function void clear_peer(logic [7:0] peer);
    peer_active[peer] = 1'b0;
    peer_domain[peer] = '0;
    peer_tx_next[peer] = 48'd1;
    peer_ack_next[peer] = 48'd1;
    peer_rx_highest[peer] = '0;
    peer_seen_max[peer] = '0;
    peer_ack_only_expected[peer] = 48'd1;
    peer_slice_acked[peer] = '0;
    peer_last_ack_field[peer] = '0;
    peer_verified_contig[peer] = '0;
    peer_accepted[peer] = '0;
    peer_release_ack[peer] = '0;
    peer_release_cycle[peer] = 0;
    peer_ack_owed[peer] = 1'b0;
    peer_ack_owed_cycle[peer] = 0;
    peer_last_progress[peer] = 0;
    peer_deaf[peer] = 1'b0;
    peer_ack_hold[peer] = 1'b0;
    peer_ack_frozen[peer] = '0;
    peer_lose_data[peer] = 0;
    peer_lose_ack_only[peer] = 0;
    peer_discard_ack_only[peer] = 0;
    peer_silent[peer] = 1'b0;
    peer_serves[peer] = 1'b1;
    peer_drop_tolerant[peer] = 1'b0;
    peer_budget[peer] = 0;
    peer_read_percent[peer] = 0;
    peer_tag_next[peer] = '0;
    peer_ack_only_seen[peer] = 0;
    peer_ack_only_cycle[peer] = 0;
    peer_first_frames[peer] = 0;
    peer_first_start[peer] = 0;
    slice_peer_enabled[peer] = 1'b0;
    peer_answers_resend[peer] = 1'b0;
  endfunction

  function void clear_models();
    for (int p = 0; p < 256; p++) begin
      clear_peer(8'(p));
      tag_reserved[p] = 1'b0;
      tag_outstanding[p] = 1'b0;
      request_pending = 1'b0;
      tag_owner[p] = '0;
    end
    for (int s = 0; s < 16; s++) begin
      slot_ready[s] = 1'b0;
      slot_key_id[s] = 0;
    end
    for (int c = 0; c < 10; c++)
      expected_counter[c] = 0;
  endfunction

  // A core reset abandons every frame and flit in flight, and the fabric and MAC share it.
  function void core_reset_models();
    fabric_queue.delete();
    fabric_sent.delete();
    peer_pending.delete();
    slice_expected.delete();
    rx_queue.delete();
    verdicts.delete();
    unacked.delete();
    fabric_active = 1'b0;
    fabric_credits = 0;
    fabric_budget = 0;
    rx_credits_held = 0;
    rx_flit_beat = 0;
    rx_active = 1'b0;
    rx_paused = 1'b0;
    tx_in_frame = 1'b0;
    tx_held = 1'b0;
    tx_answered = 1'b0;
    tx_stall_left = 0;
    stall_armed = 1'b0;
    stall_after_frame = 1'b0;
    beat_stall_at = -1;
    fabric_hold_until = 0;
    for (int p = 0; p < 256; p++) begin
      tag_reserved[p] = 1'b0;
      tag_outstanding[p] = 1'b0;
      request_pending = 1'b0;
      peer_ack_owed[p] = 1'b0;
      peer_budget[p] = 0;
      slice_peer_enabled[p] = 1'b0;
    end
    for (int c = 0; c < 10; c++)
      expected_counter[c] = 0;
    ok_data_verdicts = 0;
    response_drops = 0;
    key_valid = '0;
    key_phase = '0;
    node_id = '0;
    ack_delay = 512;
    retry_timeout = 64;
    retry_limit = 7;
    pack_timeout = 64;
  endfunction


  // IV REGISTRY
  // Every frame sealed under one key must have its own IV, unless it is a bit-exact copy of the first.
  function void register_iv(logic [3:0] slot, block_t header, frame_t frame, string source);
    logic [111:0] index;
    index = {16'(slot_key_id[slot]), frame_iv(header)};
    if (iv_registry.exists(index)) begin
      if (iv_registry[index] != frame)
        fail($sformatf("%s frame reuses IV %h under the key of slot %0d with different content", source, frame_iv(header), slot));
    end else begin
      iv_registry[index] = frame;
    end
  endfunction

  // FLITS
  function flit_t make_flit(logic [7:0] opcode, logic [7:0] tag, logic [7:0] source);
    flit_t flit;
    flit_serial++;
    flit[0] = {flit_serial[39:0], source, tag, opcode};
    for (int b = 1; b < 8; b++)
      flit[b] = {random32(), random32()};
    return flit;
  endfunction

  function flit_t slot_flit(payload_t plain, int slot);
    flit_t flit;
    for (int b = 0; b < 8; b++)
      flit[b] = slot_beat(plain, slot, b);
    return flit;
  endfunction

  function int free_tag();
    for (int i = 0; i < 256; i++) begin
      tag_turn = (tag_turn + 1) % 256;
      if (!tag_reserved[tag_turn])
        return tag_turn;
    end
    return -1;
  endfunction

  function void fabric_push(logic [7:0] peer, flit_t flit);
    fabric_flit_t item;
    item.peer = peer;
    item.flit = flit;
    item.cycle = 0;
    if (flit[0][7:0] == OP_READ)
      tag_reserved[flit[0][15:8]] = 1'b1;
    fabric_queue.push_back(item);
  endfunction

  function void fabric_push_write(logic [7:0] peer, int count);
    for (int i = 0; i < count; i++)
      fabric_push(peer, make_flit(OP_WRITE, 8'h00, NODE));
  endfunction

  function void fabric_push_read(logic [7:0] peer, logic [7:0] tag);
    fabric_push(peer, make_flit(OP_READ, tag, NODE));
  endfunction

  function void peer_push(logic [7:0] peer, flit_t flit, bit drop);
    peer_flit_t item;
    item.peer = peer;
    item.flit = flit;
    item.drop = drop;
    item.number = '0;
    item.cycle = cycle;
    peer_pending.push_back(item);
  endfunction

  function int pending_count(logic [7:0] peer);
    int count;
    count = 0;
    foreach (peer_pending[i])
      if (peer_pending[i].peer == peer)
        count++;
    return count;
  endfunction

  function int unacked_count(logic [7:0] peer);
    int count;
    count = 0;
    foreach (unacked[i])
      if (unacked[i].peer == peer)
        count++;
    return count;
  endfunction

  // PEER FRAME BUILDER
  function logic [3:0] peer_slot(logic [7:0] peer);
    return {peer_domain[peer], peer_phase[peer_domain[peer]]};
  endfunction

  function int header_expect(logic [7:0] peer, logic [3:0] slot);
    return (slice_peer_enabled[peer] && key_valid[slot]) ? EXPECT_PASS : EXPECT_FAIL;
  endfunction

  function rx_item_t rx_item(frame_t frame, logic [7:0] peer, logic [47:0] number, logic [47:0] ack, bit data, int outcome);
    rx_item_t item;
    item.frame = frame;
    item.peer = peer;
    item.number = number;
    item.ack = ack;
    item.data = data;
    item.outcome = outcome;
    item.length = 36;
    item.keep_beat = -1;
    item.pause_beat = -1;
    item.pause_cycles = 0;
    item.tag_fault = 1'b0;
    return item;
  endfunction

  // Builds the next frame of a peer from up to four of its pending flits (none for an acknowledgement-only frame).
  function rx_item_t peer_frame(logic [7:0] peer, bit ack_only, int flit_count);
    payload_t    plain;
    logic [3:0]  mask;
    logic [3:0]  slot;
    logic [47:0] number;
    logic [47:0] ack;
    block_t      header;
    frame_t      frame;
    unacked_t    entry;
    int          taken;
    plain = '0;
    mask = '0;
    slot = peer_slot(peer);
    if (!slot_ready[slot])
      fail($sformatf("bench error: peer %h has no key in slot %0d", peer, slot));
    number = ack_only ? peer_ack_next[peer] : peer_tx_next[peer];
    if (ack_only)
      peer_ack_next[peer] = number + 1;
    else
      peer_tx_next[peer] = number + 1;
    taken = 0;
    for (int i = 0; i < peer_pending.size() && taken < flit_count; i++) begin
      if (peer_pending[i].peer == peer) begin
        for (int b = 0; b < 8; b++)
          set_slot_beat(plain, taken, b, peer_pending[i].flit[b]);
        mask[taken] = 1'b1;
        peer_pending[i].number = number;
        slice_expected.push_back(peer_pending[i]);
        peer_pending.delete(i);
        i--;
        taken++;
      end
    end
    ack = peer_ack_hold[peer] ? peer_ack_frozen[peer] : peer_rx_highest[peer];
    header = make_header(ack_only, slot[0], mask, peer, node_id, number, ack);
    frame = seal_frame(slot_schedule[slot], header, plain);
    register_iv(slot, header, frame, "peer");
    if (!peer_ack_hold[peer])
      peer_ack_owed[peer] = 1'b0;
    if (!ack_only) begin
      entry.peer = peer;
      entry.number = number;
      entry.slot = slot;
      entry.frame = frame;
      unacked.push_back(entry);
      if (unacked_count(peer) == 1)
        peer_last_progress[peer] = cycle;
    end
    return rx_item(frame, peer, number, ack, !ack_only, header_expect(peer, slot));
  endfunction

  function void send_rx(rx_item_t item);
    rx_queue.push_back(item);
  endfunction

  function void peer_send_data(logic [7:0] peer, int flit_count);
    send_rx(peer_frame(peer, 1'b0, flit_count));
  endfunction

  function void peer_retransmit(logic [7:0] peer);
    block_t header;
    foreach (unacked[i]) begin
      if (unacked[i].peer == peer) begin
        header = frame_header(unacked[i].frame);
        send_rx(rx_item(unacked[i].frame, peer, unacked[i].number, header[55:8], 1'b1, header_expect(peer, unacked[i].slot)));
      end
    end
    peer_last_progress[peer] = cycle;
  endfunction

  // PEER RECEIVE
  // Checks a frame that the slice sent, then lets the peer accept it and apply its acknowledgement.
  function void peer_receive(frame_t frame, longint start);
    block_t      header;
    payload_t    plain;
    logic [7:0]  peer;
    logic [3:0]  slot;
    logic [3:0]  mask;
    logic [47:0] number;
    logic [47:0] ack;
    logic [55:0] id;
    bit          ack_only;
    bit          lost;
    flit_t       flit;
    int          flit_count;

    header = frame_header(frame);
    if (trace)
      $display("[%0d] mac_tx_ frame started at %0d: header %h, fabric credits %0d", cycle, start, header, fabric_credits);
    ack_only = header[127];
    mask = header[125:122];
    peer = header[111:104];
    number = header[103:56];
    ack = header[55:8];

    // A frame numbered before its peer was rewritten may still be resent, and the new session ignores it.
    id = {peer, number};
    if (!ack_only && earlier_session.exists(id) && earlier_session[id] == frame) begin
      expected_counter[TX_RETRANSMITS]++;
      return;
    end

    if (header[121:120] != 2'b00 || header[7:0] != 8'h00)
      fail($sformatf("transmit header %h has reserved bits set", header));
    if (header[119:112] != node_id)
      fail($sformatf("transmit header %h has sender %h, NODE_ID is %h", header, header[119:112], node_id));
    if (!peer_active[peer])
      fail($sformatf("frame sent to peer %h, which is not set up", peer));
    slot = {peer_domain[peer], header[126]};
    if (!slot_ready[slot])
      fail($sformatf("frame to peer %h uses slot %0d, which holds no key", peer, slot));
    if (!open_frame(slot_schedule[slot], frame, plain))
      fail($sformatf("tag of frame to peer %h number %0d (type %0d, slot %0d) does not verify", peer, number, ack_only, slot));
    register_iv(slot, header, frame, "slice");
    if (ack > peer_verified_contig[peer])
      fail($sformatf("frame to peer %h acknowledges %0d, but only up to %0d arrived verified and in order", peer, ack,
                     peer_verified_contig[peer]));
    peer_last_ack_field[peer] = ack;

    // Acknowledgement-only frame
    if (ack_only) begin
      if (ack_only_guard && (!slice_peer_enabled[peer] || !key_valid[slot]))
        fail($sformatf("acknowledgement-only frame sent to peer %h while it is disabled or slot %0d is not valid", peer,
                       slot));
      if (mask != 4'h0 || plain != '0)
        fail($sformatf("acknowledgement-only frame to peer %h carries a slot mask %b or nonzero slots", peer, mask));
      if (number != peer_ack_only_expected[peer])
        fail($sformatf("acknowledgement-only frame to peer %h has number %0d, expected %0d", peer, number,
                       peer_ack_only_expected[peer]));
      if (number == NUMBER_LAST)
        fail($sformatf("acknowledgement-only frame to peer %h uses number 2^48-1", peer));
      peer_ack_only_expected[peer] = number + 1;
      peer_ack_only_seen[peer]++;
      peer_ack_only_cycle[peer] = start;
      expected_counter[TX_ACK_ONLY]++;
      lost = peer_deaf[peer] || peer_lose_ack_only[peer] > 0;
      if (peer_lose_ack_only[peer] > 0)
        peer_lose_ack_only[peer]--;

    // Data frame
    end else begin
      if (!(mask inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
        fail($sformatf("data frame to peer %h number %0d has slot mask %b, not filled from slot 0", peer, number, mask));
      for (int s = 0; s < 4; s++)
        if (!mask[s] && slot_flit(plain, s) != '0)
          fail($sformatf("NOP slot %0d of frame to peer %h number %0d is not zero", s, peer, number));
      id = {peer, number};
      if (number > peer_seen_max[peer]) begin
        if (number != peer_seen_max[peer] + 1)
          fail($sformatf("first transmission to peer %h has number %0d after %0d", peer, number, peer_seen_max[peer]));
        peer_seen_max[peer] = number;
        slice_frames[id] = frame;
        slice_frame_sends[id] = 1;
        expected_counter[TX_FRAMES]++;
        flit_count = 0;
        for (int s = 0; s < 4; s++) begin
          if (mask[s]) begin
            flit = slot_flit(plain, s);
            check_tx_flit(peer, flit, number);
            flit_count++;
          end
        end
        peer_first_frames[peer]++;
        peer_first_start[peer] = start;
        tx_first_flits.push_back(flit_count);
        tx_first_ends.push_back(cycle);
      end else begin
        if (!slice_frames.exists(id))
          fail($sformatf("frame to peer %h repeats number %0d, which was never sent since set-up", peer, number));
        if (slice_frames[id] != frame)
          fail($sformatf("retransmission to peer %h number %0d differs from its first transmission", peer, number));
        if (start - slice_frame_end[id] < longint'(retry_timeout) * 64)
          fail($sformatf("retransmission to peer %h number %0d began %0d cycles after the last one ended (timeout %0d)",
                         peer, number, start - slice_frame_end[id], retry_timeout * 64));
        slice_frame_sends[id]++;
        if (slice_frame_sends[id] > 1 + retry_limit)
          fail($sformatf("frame to peer %h number %0d sent %0d times with RETRY_LIMIT %0d", peer, number,
                         slice_frame_sends[id], retry_limit));
        expected_counter[TX_RETRANSMITS]++;
      end
      if (number <= peer_release_ack[peer] && start > peer_release_cycle[peer] + 8)
        fail($sformatf("frame to peer %h number %0d began at cycle %0d, after acknowledgement %0d was verified at cycle %0d",
                       peer, number, start, peer_release_ack[peer], peer_release_cycle[peer]));
      slice_frame_end[id] = cycle;

      lost = peer_deaf[peer] || peer_lose_data[peer] > 0;
      if (peer_lose_data[peer] > 0)
        peer_lose_data[peer]--;
      if (!lost) begin
        if (number == peer_rx_highest[peer] + 1) begin
          peer_rx_highest[peer] = number;
          if (!peer_ack_owed[peer])
            peer_ack_owed_cycle[peer] = cycle;
          peer_ack_owed[peer] = 1'b1;
          for (int s = 0; s < 4; s++) begin
            flit = slot_flit(plain, s);
            if (mask[s] && flit[0][7:0] == OP_READ && peer_serves[peer])
              peer_push(peer, make_flit(OP_RESPONSE, flit[0][15:8], peer), 1'b0);
          end
        end else if (number <= peer_rx_highest[peer]) begin
          if (!peer_ack_owed[peer])
            peer_ack_owed_cycle[peer] = cycle;
          peer_ack_owed[peer] = 1'b1;
        end
      end
    end

    // Acknowledgement
    if (!lost && ack > peer_slice_acked[peer]) begin
      peer_slice_acked[peer] = ack;
      for (int i = 0; i < unacked.size(); i++) begin
        if (unacked[i].peer == peer && unacked[i].number <= ack) begin
          unacked.delete(i);
          i--;
        end
      end
      peer_last_progress[peer] = cycle;
    end
  endfunction

  // Compares a flit of a first transmission with the next flit that the fabric sent to that peer.
  function void check_tx_flit(logic [7:0] peer, flit_t flit, logic [47:0] number);
    for (int i = 0; i < fabric_sent.size(); i++) begin
      if (fabric_sent[i].peer == peer) begin
        if (fabric_sent[i].flit == flit) begin
          fabric_sent.delete(i);
          return;
        end
        if (!peer_drop_tolerant[peer])
          fail($sformatf("frame to peer %h number %0d carries flit %h, expected %h", peer, number, flit[0],
                         fabric_sent[i].flit[0]));
        fabric_skipped++;
        fabric_sent.delete(i);
        i--;
      end
    end
    fail($sformatf("frame to peer %h number %0d carries flit %h, which the fabric never sent to that peer", peer, number,
                   flit[0]));
  endfunction

  // Removes the flits of a peer that the bench expects to be dropped at numbering.
  function int forget_tx_flits(logic [7:0] peer);
    int count;
    count = 0;
    for (int i = 0; i < fabric_sent.size(); i++) begin
      if (fabric_sent[i].peer == peer) begin
        fabric_sent.delete(i);
        i--;
        count++;
      end
    end
    return count;
  endfunction

  // SLICE DELIVERY
  function automatic void slice_delivered(logic [7:0] peer, flit_t flit);
    int skipped [$];
    if (trace) begin
      $display("[%0d] flit_rx_ from %h: %h", cycle, peer, flit[0]);
      foreach (slice_expected[i])
        if (slice_expected[i].peer == peer)
          $display("    waiting %h drop %b frame %0d", slice_expected[i].flit[0], slice_expected[i].drop, slice_expected[i].number);
    end
    for (int i = 0; i < slice_expected.size(); i++) begin
      if (slice_expected[i].peer != peer)
        continue;
      if (slice_expected[i].flit == flit) begin
        if (slice_expected[i].drop)
          fail($sformatf("response %h from peer %h was delivered, but its tag was not outstanding with that peer", flit[0],
                         peer));
        if (slice_expected[i].number > peer_verified_contig[peer])
          fail($sformatf("flit of frame %0d from peer %h delivered before that frame verified", slice_expected[i].number,
                         peer));
        if (slice_expected[i].number != peer_accepted[peer]) begin
          if (slice_expected[i].number != peer_accepted[peer] + 1)
            fail($sformatf("flits of frame %0d from peer %h delivered after frame %0d", slice_expected[i].number, peer,
                           peer_accepted[peer]));
          peer_accepted[peer] = slice_expected[i].number;
          expected_counter[RX_ACCEPTED]++;
        end
        slice_expected.delete(i);
        for (int k = skipped.size() - 1; k >= 0; k--) begin
          slice_expected.delete(skipped[k]);
          expected_counter[RESPONSE_DROP]++;
          response_drops++;
        end
        return;
      end
      if (!slice_expected[i].drop)
        fail($sformatf("flit %h from peer %h delivered, expected %h of frame %0d", flit[0], peer, slice_expected[i].flit[0],
                       slice_expected[i].number));
      skipped.push_back(i);
    end
    fail($sformatf("flit %h delivered from peer %h, which never sent it or sent it once only", flit[0], peer));
  endfunction

  // Dropped responses at the tail of accepted frames are counted once nothing else can follow them.
  function void settle_drops();
    for (int i = 0; i < slice_expected.size(); i++) begin
      if (slice_expected[i].drop && slice_expected[i].number <= peer_accepted[slice_expected[i].peer]) begin
        slice_expected.delete(i);
        i--;
        expected_counter[RESPONSE_DROP]++;
        response_drops++;
      end
    end
  endfunction

  function void note_verified(logic [7:0] peer, logic [47:0] number);
    verified_set[{peer, number}] = 1'b1;
    while (verified_set.exists({peer, peer_verified_contig[peer] + 48'd1}))
      peer_verified_contig[peer] = peer_verified_contig[peer] + 1;
  endfunction

  // MAC TRANSMIT
  task mac_tx_step();
    block_t      header;
    logic [7:0]  peer;
    logic [47:0] number;
    if (mac_tx_tvalid) begin
      if (mac_tx_tkeep !== 8'hff)
        fail($sformatf("mac_tx_tkeep is %h", mac_tx_tkeep));
      if (tx_held && (mac_tx_tdata !== tx_held_data || mac_tx_tlast !== tx_held_last))
        fail($sformatf("transmit beat %0d changed while mac_tx_tready was low", tx_beat + 1));
      if (!tx_in_frame) begin
        tx_in_frame = 1'b1;
        tx_beat = 0;
        tx_start_cycle = cycle;
      end
    end else if (tx_in_frame) begin
      fail($sformatf("mac_tx_tvalid fell before beat %0d of a frame", tx_beat + 1));
    end

    if (mac_tx_tvalid && mac_tx_tready) begin
      tx_held = 1'b0;
      tx_frame[tx_beat] = mac_tx_tdata;
      if (mac_tx_tlast !== (tx_beat == 35))
        fail($sformatf("mac_tx_tlast is %b on beat %0d", mac_tx_tlast, tx_beat + 1));
      if (tx_beat == 1 && stall_armed) begin
        header = beats_to_block(tx_frame[0], tx_frame[1]);
        if (header[127] == 1'b0 && header[111:104] == stall_peer && header[103:56] <= peer_seen_max[stall_peer]) begin
          stall_armed = 1'b0;
          tx_stall_left = stall_length;
        end
      end

      // The answering peer sends its acknowledgement while the MAC holds the rest of the retransmission back.
      if (tx_beat == 1) begin
        header = beats_to_block(tx_frame[0], tx_frame[1]);
        peer = header[111:104];
        number = header[103:56];
        tx_answered = 1'b0;
        if (header[127] == 1'b0 && peer_answers_resend[peer] && number <= peer_seen_max[peer]) begin
          tx_answered = 1'b1;
          tx_stall_left = resend_stall;
          peer_ack_frozen[peer] = number;
          send_rx(peer_frame(peer, 1'b1, 0));
          resend_answers++;
        end
      end

      if (tx_beat == 35 && tx_answered) begin
        header = beats_to_block(tx_frame[0], tx_frame[1]);
        if (peer_release_ack[header[111:104]] < header[103:56])
          fail("bench error: the answer to a retransmission was not verified before its last beat");
        tx_answered = 1'b0;
      end

      if (tx_beat == beat_stall_at) begin
        beat_stall_at = -1;
        tx_stall_left = beat_stall_length;
      end

      if (tx_beat == 35) begin
        tx_in_frame = 1'b0;
        if (stall_after_frame) begin
          stall_after_frame = 1'b0;
          tx_stall_left = stall_length;
        end
        tx_frame_ends.push_back(cycle);
        peer_receive(tx_frame, tx_start_cycle);
      end else begin
        tx_beat++;
      end
    end else begin
      tx_held = mac_tx_tvalid;
      tx_held_data = mac_tx_tdata;
      tx_held_last = mac_tx_tlast;
    end

    if (tx_stall_left > 0) begin
      tx_stall_left--;
      mac_tx_tready <= 1'b0;
    end else begin
      mac_tx_tready <= chance(tx_ready_percent);
    end
  endtask

  // VERDICTS
  task verdict_step();
    verdict_wait_t entry;
    int            index;
    int            latency;
    if (flit_rx_verdict_valid) begin
      index = -1;
      foreach (verdicts[i]) begin
        if (verdicts[i].peer == flit_rx_verdict_peer) begin
          index = i;
          break;
        end
      end
      if (index < 0)
        fail($sformatf("verdict for peer %h with no frame from it waiting", flit_rx_verdict_peer));
      entry = verdicts[index];
      verdicts.delete(index);
      if (trace)
        $display("[%0d] verdict %b from %h for number %0d", cycle, flit_rx_verdict_ok, entry.peer, entry.number);
      latency = int'(cycle - entry.last_cycle);
      verdict_last_ok = flit_rx_verdict_ok;
      verdict_last_cycle = cycle;
      verdict_last_latency = latency;
      if (entry.outcome == EXPECT_PASS && flit_rx_verdict_ok !== 1'b1)
        fail($sformatf("frame from peer %h number %0d got a failing verdict", entry.peer, entry.number));
      if (entry.outcome == EXPECT_FAIL && flit_rx_verdict_ok !== 1'b0)
        fail($sformatf("frame from peer %h number %0d should have failed but passed", entry.peer, entry.number));
      if (entry.measured) begin
        verdict_measured_count++;
        if (latency > verdict_worst)
          verdict_worst = latency;
        if (latency > VERDICT_LIMIT)
          fail($sformatf("uncontended verdict for peer %h number %0d came %0d cycles after the last beat", entry.peer,
                         entry.number, latency));
      end
      if (flit_rx_verdict_ok && entry.data)
        ok_data_verdicts++;
      if (flit_rx_verdict_ok && entry.outcome == EXPECT_PASS) begin
        if (entry.data)
          note_verified(entry.peer, entry.number);
        if (entry.ack > peer_release_ack[entry.peer]) begin
          peer_release_ack[entry.peer] = entry.ack;
          peer_release_cycle[entry.peer] = cycle;
        end
      end
    end
    if (verdicts.size() > 0 && cycle - verdicts[0].last_cycle > verdict_timeout)
      fail($sformatf("no verdict %0d cycles after the last beat of frame %0d from peer %h", verdict_timeout,
                     verdicts[0].number, verdicts[0].peer));
  endtask

  // FABRIC RECEIVE (flit_rx_)
  task fabric_rx_step();
    logic [7:0] tag;
    if (flit_rx_valid) begin
      if (rx_flit_beat == 0) begin
        if (rx_credits_held == 0)
          fail($sformatf("flit from peer %h started on flit_rx_ without a credit", flit_rx_peer));
        rx_credits_held--;
        rx_flit_peer = flit_rx_peer;
        tag = flit_rx_data[15:8];
        if (flit_rx_data[7:0] == OP_RESPONSE) begin
          if (!tag_outstanding[tag] || tag_owner[tag] != flit_rx_peer)
            fail($sformatf("response for tag %h delivered from peer %h, but that tag is not outstanding with it", tag,
                           flit_rx_peer));
          if (tag_retire_valid !== 1'b1 || tag_retire_tag !== tag)
            fail($sformatf("response for tag %h from peer %h did not retire its tag in its first beat", tag,
                           flit_rx_peer));
          tag_outstanding[tag] = 1'b0;
          tag_reserved[tag] = 1'b0;
          retire_last_cycle = cycle;
        end else if (tag_retire_valid) begin
          fail("tag_retire_valid with a flit that is not a response");
        end
      end else begin
        if (flit_rx_peer != rx_flit_peer)
          fail("flit_rx_peer changed inside a flit");
        if (tag_retire_valid)
          fail("tag_retire_valid outside the first beat of a response");
      end
      rx_flit[rx_flit_beat] = flit_rx_data;
      rx_flit_beat++;
      if (rx_flit_beat == 8) begin
        rx_flit_beat = 0;
        slice_delivered(rx_flit_peer, rx_flit);
        if (rx_flit[0][7:0] == OP_READ && fabric_serves)
          fabric_push(rx_flit_peer, make_flit(OP_RESPONSE, rx_flit[0][15:8], NODE));
      end
    end else begin
      if (rx_flit_beat != 0)
        fail($sformatf("flit_rx_valid fell after beat %0d of a flit", rx_flit_beat));
      if (tag_retire_valid)
        fail("tag_retire_valid with no flit on flit_rx_");
    end

    if (flit_rx_credit)
      rx_credits_held++;
    if (rx_credits_held < rx_credit_limit && chance(rx_credit_percent))
      flit_rx_credit <= 1'b1;
    else
      flit_rx_credit <= 1'b0;
  endtask

  // MAC RECEIVE
  task mac_rx_step();
    verdict_wait_t entry;
    if (mac_rx_tvalid && mac_rx_tready) begin
      if (rx_beat == rx_current.length - 1) begin
        rx_active = 1'b0;
        rx_frame_ends.push_back(cycle);
        if (trace)
          $display("[%0d] mac_rx_ frame taken: header %h", cycle, beats_to_block(rx_current.frame[0], rx_current.frame[1]));
        entry.peer = rx_current.peer;
        entry.number = rx_current.number;
        entry.ack = rx_current.ack;
        entry.data = rx_current.data;
        entry.outcome = rx_current.outcome;
        entry.last_cycle = cycle;
        entry.measured = verdict_measure;
        verdicts.push_back(entry);
        if (rx_current.outcome == EXPECT_FAIL) begin
          if (rx_current.tag_fault && rx_current.length == 36 && rx_current.keep_beat < 0)
            expected_counter[RX_AUTH_FAIL]++;
          else
            expected_counter[RX_HEADER_DROP]++;
        end
      end else begin
        rx_beat++;
      end
    end

    if (mac_rx_tvalid && !mac_rx_tready) begin
      rx_wait_cycles++;
      return;
    end
    if (!rx_active && rx_queue.size() == 0)
      rx_idle_cycles++;

    if (!rx_active && rx_queue.size() > 0) begin
      rx_current = rx_queue.pop_front();
      rx_active = 1'b1;
      rx_beat = 0;
      rx_pause_done = 1'b0;
      rx_pause_left = 0;
    end
    if (rx_active && rx_beat == rx_current.pause_beat && !rx_pause_done) begin
      rx_pause_done = 1'b1;
      rx_pause_left = rx_current.pause_cycles;
      rx_paused = 1'b1;
    end

    if (!rx_active || rx_pause_left > 0 || chance(rx_gap_percent)) begin
      if (rx_pause_left > 0)
        rx_pause_left--;
      else
        rx_paused = 1'b0;
      mac_rx_tvalid <= 1'b0;
      mac_rx_tdata <= '0;
      mac_rx_tlast <= 1'b0;
      mac_rx_tkeep <= '0;
    end else begin
      rx_paused = 1'b0;
      mac_rx_tvalid <= 1'b1;
      mac_rx_tdata <= (rx_beat < 36) ? rx_current.frame[rx_beat] : {random32(), random32()};
      mac_rx_tkeep <= (rx_beat == rx_current.keep_beat) ? 8'h0f : 8'hff;
      mac_rx_tlast <= (rx_beat == rx_current.length - 1);
    end
  endtask

  // FABRIC TRANSMIT (flit_tx_)
  task fabric_tx_step();
    // A request counts from the cycle of its first beat, which the response check of this cycle must not see.
    if (request_pending) begin
      tag_outstanding[request_pending_tag] = 1'b1;
      tag_owner[request_pending_tag] = request_pending_peer;
      request_pending = 1'b0;
    end

    if (flit_tx_credit) begin
      fabric_credits++;
      tx_credit_pulses++;
      if (fabric_credits > TX_CREDITS)
        fail($sformatf("the fabric holds %0d flit_tx_ credits, more than the %0d replay entries", fabric_credits,
                       TX_CREDITS));
    end
    if (fabric_credits == 0 && fabric_queue.size() > 0 && !fabric_active)
      entries_full_seen = 1'b1;

    if (fabric_active) begin
      if (chance(fabric_gap_percent)) begin
        flit_tx_valid <= 1'b0;
      end else begin
        flit_tx_valid <= 1'b1;
        flit_tx_data <= fabric_current.flit[fabric_beat];
        fabric_beat++;
        if (fabric_beat == 8)
          fabric_active = 1'b0;
      end
    end else if (fabric_queue.size() > 0 && fabric_credits > 0 && cycle >= fabric_hold_until &&
                 !chance(fabric_gap_percent)) begin
      fabric_current = fabric_queue.pop_front();
      fabric_current.cycle = cycle;
      fabric_last_start[fabric_current.peer] = cycle;
      fabric_credits--;
      fabric_active = 1'b1;
      flit_tx_valid <= 1'b1;
      flit_tx_peer <= fabric_current.peer;
      flit_tx_data <= fabric_current.flit[0];
      fabric_beat = 1;
      fabric_sent.push_back(fabric_current);
      if (fabric_current.flit[0][7:0] == OP_READ) begin
        request_pending = 1'b1;
        request_pending_tag = fabric_current.flit[0][15:8];
        request_pending_peer = fabric_current.peer;
      end
    end else begin
      flit_tx_valid <= 1'b0;
    end
  endtask

  // TRAFFIC GENERATORS
  task generator_step();
    logic [7:0] peer;
    int         tag;
    if (fabric_budget > 0 && fabric_queue.size() < 4 && fabric_peers.size() > 0 &&
        fabric_queue.size() + fabric_sent.size() < fabric_backlog) begin
      fabric_turn = (fabric_turn + 1) % fabric_peers.size();
      peer = fabric_peers[fabric_turn];
      tag = chance(fabric_read_percent) ? free_tag() : -1;
      if (tag >= 0)
        fabric_push_read(peer, 8'(tag));
      else
        fabric_push_write(peer, 1);
      fabric_budget--;
    end
    foreach (peer_list[i]) begin
      peer = peer_list[i];
      if (peer_budget[peer] > 0 && pending_count(peer) < 8) begin
        if (chance(peer_read_percent[peer])) begin
          peer_push(peer, make_flit(OP_READ, peer_tag_next[peer], peer), 1'b0);
          peer_tag_next[peer] = peer_tag_next[peer] + 1;
        end else begin
          peer_push(peer, make_flit(OP_WRITE, 8'h00, peer), 1'b0);
        end
        peer_budget[peer]--;
      end
    end
  endtask

  // PEER SCHEDULER
  task peer_step();
    logic [7:0] peer;
    int         count;
    longint     oldest;
    if (peer_list.size() == 0)
      return;
    for (int k = 0; k < peer_list.size(); k++) begin
      peer = peer_list[(peer_turn + k) % peer_list.size()];
      if (!peer_active[peer] || peer_silent[peer])
        continue;
      if (unacked_count(peer) > 0 && cycle - peer_last_progress[peer] > peer_retry_cycles)
        peer_retransmit(peer);
    end
    if (rx_queue.size() >= rx_queue_target)
      return;
    peer_turn = (peer_turn + 1) % peer_list.size();
    for (int k = 0; k < peer_list.size(); k++) begin
      peer = peer_list[(peer_turn + k) % peer_list.size()];
      if (!peer_active[peer] || peer_silent[peer])
        continue;
      count = 0;
      oldest = cycle;
      foreach (peer_pending[i]) begin
        if (peer_pending[i].peer == peer) begin
          if (count == 0)
            oldest = peer_pending[i].cycle;
          count++;
        end
      end
      if (count > 0 && unacked_count(peer) < PEER_WINDOW && (count >= 4 || cycle - oldest > peer_pack_wait)) begin
        peer_send_data(peer, 4);
        return;
      end
      if (peer_ack_owed[peer] && !peer_ack_hold[peer] && cycle - peer_ack_owed_cycle[peer] >= peer_ack_delay) begin
        if (peer_discard_ack_only[peer] > 0) begin
          void'(peer_frame(peer, 1'b1, 0));
          peer_discard_ack_only[peer]--;
        end else begin
          send_rx(peer_frame(peer, 1'b1, 0));
        end
        return;
      end
    end
  endtask

  // QUIET CHECKS DURING A CORE RESET
  task core_down_step();
    flit_tx_valid <= 1'b0;
    flit_rx_credit <= 1'b0;
    mac_rx_tvalid <= 1'b0;
    mac_rx_tlast <= 1'b0;
    mac_tx_tready <= 1'b1;
    if (cycle > core_down_cycle + 4) begin
      if (mac_rx_tready !== 1'b0 || flit_tx_credit !== 1'b0 || mac_tx_tvalid !== 1'b0 || flit_rx_valid !== 1'b0 ||
          flit_rx_verdict_valid !== 1'b0 || tag_retire_valid !== 1'b0)
        fail($sformatf("core port active during reset or peer clearance: rx_tready %b credit %b tx_tvalid %b flit %b verdict %b retire %b",
                       mac_rx_tready, flit_tx_credit, mac_tx_tvalid, flit_rx_valid, flit_rx_verdict_valid,
                       tag_retire_valid));
    end
    if (rst_core_n && cycle >= core_quiet_until)
      core_down = 1'b0;
  endtask

  // CYCLE ENGINE
  always @(posedge clk_core) begin
    cycle++;
    if (engine_on) begin
      if (core_down) begin
        core_down_step();
      end else begin
        mac_tx_step();
        verdict_step();
        fabric_rx_step();
        mac_rx_step();
        fabric_tx_step();
        generator_step();
        peer_step();
      end
    end
  end

  // Edges since the last core reset ended, for the first access after it
  int          core_release_edges = 2;
  int          core_release_ahb_edges = 3;

  always @(posedge clk_core)
    if (rst_core_n && core_release_edges < 2)
      core_release_edges++;

  always @(posedge clk_ahb)
    if (core_release_edges >= 2 && core_release_ahb_edges < 3)
      core_release_ahb_edges++;

  // AHB reset: the slave must be idle and ready
  always @(posedge clk_ahb) begin
    if (ahb_down) begin
      ahb_down_edges++;
      if (ahb_down_edges > 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("AHB slave not idle during its reset");
    end
  end

  // AHB MASTER
  // response: 0 OKAY, 1 ERROR, 2 cut short by the AHB reset
  task automatic ahb_bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                              output logic [31:0] read_data, output int response);
    bit error_first;
    int waited;
    response = 2;
    read_data = '0;
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;

    // Address phase
    waited = 0;
    do begin
      @(posedge clk_ahb);
      if (!rst_ahb_n) begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        return;
      end
      waited++;
      if (waited > 400)
        fail($sformatf("AHB address phase at %h not accepted", address));
    end while (ahb_hreadyout !== 1'b1);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;

    // Data phase
    error_first = 1'b0;
    forever begin
      @(posedge clk_ahb);
      if (!rst_ahb_n)
        return;
      if (ahb_hreadyout === 1'b1)
        break;
      error_first = (ahb_hresp === 1'b1);
      waited++;
      if (waited > 4000)
        fail($sformatf("AHB access to %h did not complete", address));
    end
    if (ahb_hresp === 1'b1 && !error_first)
      fail($sformatf("ERROR response at %h without its first cycle", address));
    if (ahb_hresp !== 1'b1 && error_first)
      fail($sformatf("AHB response at %h began as ERROR and ended as OKAY", address));
    read_data = ahb_hrdata;
    response = (ahb_hresp === 1'b1) ? 1 : 0;
    if (trace)
      $display("[%0d] AHB %s %h data %h response %0d", cycle, write ? "write" : "read", address, write ? data : read_data,
               response);
  endtask

  // Every access goes through one server process, which keeps the transfer code in one place.
  bit          ahb_request = 1'b0;
  bit          ahb_request_write;
  logic [11:0] ahb_request_address;
  logic [31:0] ahb_request_data;
  logic [2:0]  ahb_request_size;
  logic [31:0] ahb_result_data;
  int          ahb_result;

  initial begin
    forever begin
      wait (ahb_request);
      ahb_bus_transfer(ahb_request_write, ahb_request_address, ahb_request_data, ahb_request_size, ahb_result_data,
                       ahb_result);
      ahb_request = 1'b0;
    end
  end

  // SCENARIOS
  // Scenario tasks are methods of a class, so that Verilator compiles each once instead of inlining it at every call.
  class Bench;

    task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                                output logic [31:0] read_data, output int response);
      ahb_request_write = write;
      ahb_request_address = address;
      ahb_request_data = data;
      ahb_request_size = size;
      ahb_request = 1'b1;
      wait (!ahb_request);
      read_data = ahb_result_data;
      response = ahb_result;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      int          response;
      ahb_transfer(1'b1, address, data, 3'b010, unused, response);
      if (response != 0)
        fail($sformatf("write of %h to register %h got %s", data, address, response == 1 ? "ERROR" : "no response"));
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data);
      int response;
      ahb_transfer(1'b0, address, '0, 3'b010, data, response);
      if (response != 0)
        fail($sformatf("read of register %h got %s", address, response == 1 ? "ERROR" : "no response"));
      if ($isunknown(data))
        fail($sformatf("read of register %h returned %h", address, data));
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    endtask

    task automatic reg_expect_error(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] data);
      logic [31:0] unused;
      int          response;
      ahb_transfer(write, address, data, size, unused, response);
      if (response != 1)
        fail($sformatf("%s at %h with size %0d got OKAY, expected ERROR", write ? "write" : "read", address, size));
    endtask

    task automatic read_status(output logic [31:0] value);
      reg_read(REG_STATUS, value);
    endtask

    // RESETS
    task automatic core_reset(real length_ns);
      @(posedge clk_core);
      #(period_ns / 10.0);
      rst_core_n = 1'b0;
      core_down = 1'b1;
      core_down_cycle = cycle;
      core_quiet_until = 64'h7fff_ffff_ffff_ffff;
      core_reset_models();
      #(length_ns);
      rst_core_n = 1'b1;
      core_release_edges = 0;
      core_release_ahb_edges = 0;
      core_quiet_until = cycle + CLEAR_CYCLES;
    endtask

    // The port leaves reset at the third clk_ahb edge after the release. The bus stays idle for the first two, and
    // the caller's next access is sampled at the third.
    task automatic ahb_reset(real length_ns);
      rst_ahb_n = 1'b0;
      ahb_down = 1'b1;
      ahb_down_edges = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      #(length_ns);
      rst_ahb_n = 1'b1;
      ahb_down = 1'b0;
      repeat (2) begin
        @(posedge clk_ahb);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("AHB slave not ready with OKAY while it leaves reset");
      end
    endtask

    task automatic both_reset(real length_ns);
      fork
        core_reset(length_ns);
        begin
          @(negedge rst_core_n);
          ahb_reset(length_ns);
        end
      join
    endtask

    // Waits for the peer clearance after a core reset. ERROR responses are accepted while the AHB side still sees the reset.
    task automatic wait_init_done();
      logic [31:0] value;
      int          response;
      longint      start;
      start = cycle;
      forever begin
        ahb_transfer(1'b0, REG_STATUS, '0, 3'b010, value, response);
        if (response == 0 && value[1] == 1'b0)
          break;
        if (cycle - start > 3000)
          fail("STATUS.INIT_BUSY still set 3000 cycles after the core reset");
      end
    endtask

    task automatic power_on(real length_ns);
      for (int p = 0; p < 256; p++)
        fabric_last_start[p] = 0;
      engine_on = 1'b0;
      clear_models();
      core_reset_models();
      rst_core_n = 1'b0;
      rst_ahb_n = 1'b0;
      #(length_ns);
      @(posedge clk_core);
      rst_core_n = 1'b1;
      rst_ahb_n = 1'b1;
      core_down = 1'b1;
      core_down_cycle = cycle;
      core_quiet_until = cycle + CLEAR_CYCLES;
      engine_on = 1'b1;
      repeat (10) @(posedge clk_ahb);
      wait_init_done();
    endtask

    // CONFIGURATION
    task automatic configure(int ack_delay_value, int retry_timeout_value, int retry_limit_value, int pack_value);
      reg_write(REG_NODE_ID, {24'h0, NODE});
      node_id = NODE;
      reg_write(REG_ACK_DELAY, ack_delay_value);
      ack_delay = ack_delay_value;
      reg_write(REG_RETRY_TIMEOUT, retry_timeout_value);
      retry_timeout = retry_timeout_value;
      reg_write(REG_RETRY_LIMIT, retry_limit_value);
      retry_limit = retry_limit_value;
      reg_write(REG_PACK_TIMEOUT, pack_value);
      pack_timeout = pack_value;
    endtask

    task automatic set_key_valid(logic [15:0] value);
      reg_write(REG_KEY_VALID, {16'h0, value});
      key_valid = value;
    endtask

    // Sets the phase of one domain at the slice, and at the remote ends when both is set.
    task automatic set_phase(int domain, bit phase, bit both);
      key_phase[domain] = phase;
      reg_write(REG_KEY_PHASE, {24'h0, key_phase});
      if (both)
        peer_phase[domain] = phase;
    endtask

    task automatic key_word(int slot, int word, block_t value);
      reg_write(REG_KEY_DATA0, value[31:0]);
      reg_write(REG_KEY_DATA1, value[63:32]);
      reg_write(REG_KEY_DATA2, value[95:64]);
      reg_write(REG_KEY_DATA3, value[127:96]);
      reg_write(REG_KEY_CMD, {24'h0, 4'(slot), 4'(word)});
    endtask

    task automatic wait_key_done(int limit);
      logic [31:0] value;
      longint      start;
      start = cycle;
      forever begin
        read_status(value);
        if (!value[0])
          break;
        if (cycle - start > limit)
          fail($sformatf("STATUS.KEY_PENDING still set after %0d cycles", limit));
      end
    endtask

    function logic [255:0] random_key();
      logic [255:0] key;
      for (int i = 0; i < 8; i++)
        key[32 * i +: 32] = random32();
      return key;
    endfunction

    // The bench refuses to reload a slot that its own peers still hold frames in, since those frames could never verify.
    task automatic load_key(int slot, logic [255:0] key);
      schedule_t schedule;
      foreach (unacked[i])
        if (unacked[i].slot == 4'(slot))
          fail($sformatf("bench error: slot %0d reloaded while a peer frame in it is unacknowledged", slot));
      schedule = expand_key(key);
      for (int word = 0; word < 16; word++) begin
        key_word(slot, word, key_store_word(schedule, word));
        wait_key_done(20000);
      end
      slot_schedule[slot] = schedule;
      slot_ready[slot] = 1'b1;
      key_count++;
      slot_key_id[slot] = key_count;
    endtask

    // PEERS
    task automatic peer_staging(bit enable, logic [2:0] domain, logic [47:0] tx, logic [47:0] rx, logic [47:0] ack);
      reg_write(REG_PEER_CONFIG, {28'h0, enable, domain});
      reg_write(REG_PEER_TX_LO, tx[31:0]);
      reg_write(REG_PEER_TX_HI, {16'h0, tx[47:32]});
      reg_write(REG_PEER_RX_LO, rx[31:0]);
      reg_write(REG_PEER_RX_HI, {16'h0, rx[47:32]});
      reg_write(REG_PEER_ACK_LO, ack[31:0]);
      reg_write(REG_PEER_ACK_HI, {16'h0, ack[47:32]});
    endtask

    task automatic peer_program(logic [7:0] peer, bit enable, logic [2:0] domain, logic [47:0] tx, logic [47:0] rx,
                                logic [47:0] ack);
      reg_write(REG_PEER_INDEX, {24'h0, peer});
      peer_staging(enable, domain, tx, rx, ack);
      reg_write(REG_PEER_CMD, 32'h1);
      peer_programmed(peer, enable, domain, tx, rx, ack);
    endtask

    // The staging registers keep their values, so peers that start alike need only PEER_INDEX and PEER_CMD each.
    task automatic peer_setup_fresh(logic [7:0] peers [$]);
      peer_staging(1'b1, 3'd0, 48'd1, 48'd0, 48'd1);
      foreach (peers[i]) begin
        if (peer_active[peers[i]] || peer_tx_next[peers[i]] != 48'd1)
          fail($sformatf("bench error: peer %h is not fresh", peers[i]));
        reg_write(REG_PEER_INDEX, {24'h0, peers[i]});
        reg_write(REG_PEER_CMD, 32'h1);
        peer_programmed(peers[i], 1'b1, 3'd0, 48'd1, 48'd0, 48'd1);
      end
    endtask

    function void peer_programmed(logic [7:0] peer, bit enable, logic [2:0] domain, logic [47:0] tx, logic [47:0] rx,
                                  logic [47:0] ack);
      peer_active[peer] = 1'b1;
      peer_domain[peer] = domain;
      slice_peer_enabled[peer] = enable;
      if (peer_release_ack[peer] > tx - 1)
        peer_release_ack[peer] = '0;
      peer_seen_max[peer] = tx - 1;
      peer_rx_highest[peer] = tx - 1;
      peer_verified_contig[peer] = rx;
      peer_accepted[peer] = rx;
      peer_ack_only_expected[peer] = ack;
      foreach (peer_list[i])
        if (peer_list[i] == peer)
          return;
      peer_list.push_back(peer);
    endfunction

    // Sets a peer up so that numbers carry on from the peer model, and no IV is used twice.
    task automatic peer_setup(logic [7:0] peer, bit enable, logic [2:0] domain);
      peer_program(peer, enable, domain, peer_seen_max[peer] + 1, peer_tx_next[peer] - 1, peer_ack_only_expected[peer]);
    endtask

    // After a core reset the slice may have numbered frames that never fully left, so both counters skip ahead.
    task automatic peer_setup_after_reset(logic [7:0] peer);
      peer_program(peer, 1'b1, peer_domain[peer], peer_seen_max[peer] + 33, peer_tx_next[peer] - 1,
                   peer_ack_only_expected[peer] + 32);
    endtask

    // WAITS
    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk_core);
    endtask

    function bit link_quiet();
      settle_drops();
      if (fabric_queue.size() > 0 || fabric_active || fabric_sent.size() > 0 || peer_pending.size() > 0 ||
          slice_expected.size() > 0 || rx_queue.size() > 0 || rx_active || verdicts.size() > 0 || unacked.size() > 0 ||
          tx_in_frame || fabric_budget > 0 || rx_flit_beat != 0)
        return 1'b0;
      foreach (peer_list[i])
        if (peer_budget[peer_list[i]] > 0 || (peer_ack_owed[peer_list[i]] && !peer_silent[peer_list[i]]))
          return 1'b0;
      return 1'b1;
    endfunction

    task automatic wait_quiet(int limit);
      longint start;
      start = cycle;
      while (!link_quiet()) begin
        @(posedge clk_core);
        if (cycle - start > limit)
          fail($sformatf("traffic did not complete: %0d flits queued at the fabric, %0d on the way to peers, %0d pending at peers, %0d on the way to the fabric, %0d frames queued, %0d verdicts waiting, %0d peer frames unacknowledged, %0d credits",
                         fabric_queue.size(), fabric_sent.size(), peer_pending.size(), slice_expected.size(),
                         rx_queue.size(), verdicts.size(), unacked.size(), fabric_credits));
      end
    endtask

    // Every entry and reservation must come back once the link is quiet.
    task automatic wait_credits_home(int limit);
      longint start;
      start = cycle;
      while (fabric_credits != TX_CREDITS) begin
        @(posedge clk_core);
        if (cycle - start > limit)
          fail($sformatf("the fabric holds %0d flit_tx_ credits when the link is quiet, expected %0d", fabric_credits,
                         TX_CREDITS));
      end
    endtask

    // Duplicates and owed acknowledgements can still bring acknowledgement-only frames after the link is quiet.
    task automatic settle(int limit);
      longint idle_since;
      wait_quiet(limit);
      wait_credits_home(limit);
      idle_since = cycle;
      while (cycle - idle_since < 400) begin
        @(posedge clk_core);
        if (mac_tx_tvalid === 1'b1 || !link_quiet())
          idle_since = cycle;
        if (cycle - idle_since > limit)
          fail("the link never fell idle");
      end
    endtask

    task automatic wait_delivered(int limit);
      longint start;
      start = cycle;
      while (rx_queue.size() > 0 || rx_active || verdicts.size() > 0 || slice_expected.size() > 0) begin
        @(posedge clk_core);
        settle_drops();
        if (cycle - start > limit)
          fail($sformatf("%0d flits from peers not delivered", slice_expected.size()));
      end
    endtask

    task automatic wait_verdicts(int limit);
      longint start;
      start = cycle;
      while (rx_queue.size() > 0 || rx_active || verdicts.size() > 0) begin
        @(posedge clk_core);
        if (cycle - start > limit)
          fail("frames queued for the slice did not all reach a verdict");
      end
    endtask

    // COUNTERS
    task automatic read_counter(int index, output logic [31:0] value);
      reg_read(REG_COUNTERS + 12'(4 * index), value);
    endtask

    task automatic check_counters();
      logic [31:0] value [10];
      string       names [10];
      names = '{"TX_FRAMES", "TX_RETRANSMITS", "TX_ACK_ONLY", "TX_DROPPED", "RX_ACCEPTED", "RX_AUTH_FAIL",
                "RX_HEADER_DROP", "RX_DUPLICATE", "RX_DISCARD", "RESPONSE_DROP"};
      for (int i = 0; i < 10; i++)
        read_counter(i, value[i]);
      foreach (value[i])
        if (i != RX_DUPLICATE && i != RX_DISCARD && longint'(value[i]) != expected_counter[i])
          fail($sformatf("%s reads %0d, expected %0d", names[i], value[i], expected_counter[i]));
      if (longint'(value[RX_DUPLICATE]) + longint'(value[RX_DISCARD]) != ok_data_verdicts - expected_counter[RX_ACCEPTED])
        fail($sformatf("RX_DUPLICATE %0d + RX_DISCARD %0d, expected %0d verified data frames not accepted",
                       value[RX_DUPLICATE], value[RX_DISCARD], ok_data_verdicts - expected_counter[RX_ACCEPTED]));
    endtask

    task automatic clear_counters();
      for (int i = 0; i < 10; i++) begin
        reg_write(REG_COUNTERS + 12'(4 * i), random32());
        expected_counter[i] = 0;
      end
      ok_data_verdicts = 0;
    endtask

    task automatic expect_counter(int index, longint expected);
      logic [31:0] value;
      read_counter(index, value);
      if (longint'(value) != expected)
        fail($sformatf("counter %0d reads %0d, expected %0d", index, value, expected));
    endtask

    // TRAFFIC CONTROL
    task automatic start_traffic(int fabric_flits, int peer_flits, int read_percent);
      fabric_read_percent = read_percent;
      fabric_budget = fabric_flits;
      foreach (peer_list[i]) begin
        if (peer_active[peer_list[i]] && slice_peer_enabled[peer_list[i]]) begin
          peer_budget[peer_list[i]] = peer_flits;
          peer_read_percent[peer_list[i]] = read_percent;
        end
      end
      if (trace)
        $display("[%0d] traffic: %0d flits from the fabric, %0d from each of %0d peers", cycle, fabric_flits, peer_flits,
                 peer_list.size());
    endtask

    task automatic stop_traffic();
      fabric_budget = 0;
      foreach (peer_list[i])
        peer_budget[peer_list[i]] = 0;
    endtask

    // Fabric destinations for generated flits
    task automatic fabric_to(logic [7:0] peers [$]);
      fabric_peers = peers;
      fabric_turn = 0;
    endtask

    task automatic set_case(string name);
      case_name = name;
      $display("[%0d] case %s", cycle, name);
    endtask

    // DIRECTED FRAMES
    function rx_item_t peer_write_frame(logic [7:0] peer, int flits);
      for (int i = 0; i < flits; i++)
        peer_push(peer, make_flit(OP_WRITE, 8'h00, peer), 1'b0);
      return peer_frame(peer, 1'b0, flits);
    endfunction

    // A frame outside the peer model, for header drops. Its number lies far above any real one, so its IV is never reused.
    function rx_item_t forged_frame(logic [7:0] sender, logic [7:0] receiver, logic [3:0] key_slot, bit phase);
      payload_t plain;
      block_t   header;
      flit_t    flit;
      plain = '0;
      for (int s = 0; s < 4; s++) begin
        flit = make_flit(OP_WRITE, 8'h00, sender);
        for (int b = 0; b < 8; b++)
          set_slot_beat(plain, s, b, flit[b]);
      end
      flit_serial++;
      header = make_header(1'b0, phase, 4'hf, sender, receiver, 48'h8000_0000_0000 + 48'(flit_serial), '0);
      return rx_item(seal_frame(slot_schedule[key_slot], header, plain), sender, header[103:56], '0, 1'b1, EXPECT_FAIL);
    endfunction

    function void drop_unacked(logic [7:0] peer);
      for (int i = 0; i < unacked.size(); i++) begin
        if (unacked[i].peer == peer) begin
          unacked.delete(i);
          i--;
        end
      end
    endfunction

    task automatic wait_first_frames(logic [7:0] peer, int count, int limit);
      longint start;
      start = cycle;
      while (peer_first_frames[peer] < count) begin
        @(posedge clk_core);
        if (cycle - start > limit)
          fail($sformatf("peer %h saw %0d new frames, expected %0d", peer, peer_first_frames[peer], count));
      end
    endtask

    task automatic wait_ack_only(logic [7:0] peer, int count, int limit);
      longint start;
      start = cycle;
      while (peer_ack_only_seen[peer] < count) begin
        @(posedge clk_core);
        if (cycle - start > limit)
          fail($sformatf("no acknowledgement-only frame reached peer %h within %0d cycles", peer, limit));
      end
    endtask

    task automatic wait_frames(int tx_count, int rx_count, int limit);
      longint start;
      start = cycle;
      while (tx_frame_ends.size() < tx_count || rx_frame_ends.size() < rx_count) begin
        @(posedge clk_core);
        if (cycle - start > limit)
          fail($sformatf("%0d frames sent and %0d received, expected %0d and %0d", tx_frame_ends.size(),
                         rx_frame_ends.size(), tx_count, rx_count));
      end
    endtask

    function int flits_left(logic [7:0] peer, logic [47:0] number);
      int count;
      count = 0;
      foreach (slice_expected[i])
        if (slice_expected[i].peer == peer && slice_expected[i].number == number)
          count++;
      return count;
    endfunction

    task automatic wait_rx_paused(int limit);
      longint start;
      start = cycle;
      while (!rx_paused) begin
        @(posedge clk_core);
        if (cycle - start > limit)
          fail("the paused frame did not reach its pause");
      end
    endtask

    function void print_figure(string name, longint value);
      $display("FIGURE %s %0d", name, value);
    endfunction

    // Keystream rate over the frames that ended in a window of transmit frames
    function longint keystream_mbps(int first, int last);
      longint start;
      longint finish;
      int     frames;
      start = tx_frame_ends[first];
      finish = tx_frame_ends[last];
      frames = last - first;
      foreach (rx_frame_ends[i])
        if (rx_frame_ends[i] > start && rx_frame_ends[i] <= finish)
          frames++;
      return longint'(real'(frames) * 17.0 * 128.0 * 1000.0 / (real'(finish - start) * period_ns));
    endfunction

    function int rx_frames_between(longint start, longint finish);
      int frames;
      frames = 0;
      foreach (rx_frame_ends[i])
        if (rx_frame_ends[i] > start && rx_frame_ends[i] <= finish)
          frames++;
      return frames;
    endfunction

    // COMMON START
    task automatic start_link(int ack_delay_value, int retry_timeout_value, int retry_limit_value, int pack_value);
      power_on(reset_length_ns);
      configure(ack_delay_value, retry_timeout_value, retry_limit_value, pack_value);
      load_key(0, random_key());
    endtask

    task automatic finish_checks(int limit);
      stop_traffic();
      foreach (peer_list[i]) begin
        peer_silent[peer_list[i]] = 1'b0;
        peer_ack_hold[peer_list[i]] = 1'b0;
        peer_deaf[peer_list[i]] = 1'b0;
      end
      settle(limit);
      check_counters();
    endtask

    // SCENARIO: SUSTAINED WORKLOAD
    task automatic test_workload();
      longint start;
      int     first;
      int     pairs;
      longint rate;
      start_link(128, 64, 7, 64);
      set_key_valid(16'h0001);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd0);
      fabric_to('{PEER_A, PEER_B});

      // The fabric keeps a short backlog. Acknowledgements are fixed when an entry is numbered, and a deep queue
      // would make them too old for the peer window.
      set_case("full duplex at full rate");
      fabric_backlog = 32;
      start_traffic(1000000, 1000000, 10);
      wait_frames(12, 12, 10000);
      // The window runs from the end of one transmit frame until at least 40 frames have ended each way.
      first = tx_frame_ends.size() - 1;
      rx_idle_cycles = 0;
      rx_wait_cycles = 0;
      pairs = 0;
      start = cycle;
      while (pairs < 40 || rx_frames_between(tx_frame_ends[first], tx_frame_ends[first + pairs]) < 40) begin
        wait_frames(first + pairs + 2, 0, 20000);
        pairs++;
        if (cycle - start > 30000)
          fail("the window never held 40 frames each way");
      end
      $display("window of %0d cycles: %0d transmit and %0d receive frames", tx_frame_ends[first + pairs] - tx_frame_ends[first],
               pairs, rx_frames_between(tx_frame_ends[first], tx_frame_ends[first + pairs]));
      $display("mac_rx_: %0d cycles with no frame to offer, %0d cycles with a beat not taken", rx_idle_cycles, rx_wait_cycles);
      rate = keystream_mbps(first, first + pairs);
      print_figure("keystream_mbps", rate);

      set_case("drain");
      finish_checks(20000);
    endtask

    // SCENARIO: VERDICTS, TAG FAILURES AND HEADER DROPS
    task automatic test_verdict();
      rx_item_t item;
      rx_item_t first_frame;
      rx_item_t second_frame;
      payload_t plain;
      flit_t    flits [4];
      block_t   header;
      frame_t   expected;
      int       accepted;

      start_link(16'hffff, 1000, 7, 64);
      set_key_valid(16'h0001);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd0);
      peer_setup(PEER_C, 1'b0, 3'd0);
      peer_retry_cycles = 1000000;

      // No transmit frame may compete for the hash unit here, so ACK_DELAY is at its maximum and no duplicate is sent.
      set_case("uncontended verdicts");
      verdict_measure = 1'b1;
      accepted = 0;
      for (int i = 0; i < 20; i++) begin
        rx_gap_percent = (i % 4) * 15;
        item = peer_write_frame((i % 2) ? PEER_B : PEER_A, 1 + i % 4);
        if (i == 0)
          first_frame = item;
        case (i)
          3: begin
            second_frame = item;
            second_frame.frame[12][3] = ~second_frame.frame[12][3];
            second_frame.outcome = EXPECT_FAIL;
            second_frame.tag_fault = 1'b1;
            send_rx(second_frame);
          end
          5: begin
            second_frame = item;
            second_frame.frame[1][60] = ~second_frame.frame[1][60];
            second_frame.outcome = EXPECT_FAIL;
            second_frame.tag_fault = 1'b1;
            send_rx(second_frame);
          end
          7: begin
            second_frame = item;
            second_frame.frame[35][0] = ~second_frame.frame[35][0];
            second_frame.outcome = EXPECT_FAIL;
            second_frame.tag_fault = 1'b1;
            send_rx(second_frame);
          end
          9: begin
            second_frame = item;
            second_frame.length = 35;
            second_frame.outcome = EXPECT_FAIL;
            send_rx(second_frame);
          end
          11: begin
            second_frame = item;
            second_frame.length = 37;
            second_frame.outcome = EXPECT_FAIL;
            send_rx(second_frame);
          end
          13: begin
            second_frame = item;
            second_frame.keep_beat = 10;
            second_frame.outcome = EXPECT_FAIL;
            send_rx(second_frame);
          end
          15: begin
            second_frame = item;
            second_frame.keep_beat = 1;
            second_frame.outcome = EXPECT_FAIL;
            send_rx(second_frame);
          end
          17: begin
            second_frame = item;
            second_frame.length = 1;
            second_frame.outcome = EXPECT_FAIL;
            send_rx(second_frame);
          end
          default: ;
        endcase
        send_rx(item);
        accepted++;
        if (i == 4) begin
          send_rx(forged_frame(PEER_A, NODE + 8'd1, 4'd0, 1'b0));
        end
        if (i == 6) begin
          send_rx(peer_write_frame(PEER_C, 2));
        end
        if (i == 8) begin
          send_rx(forged_frame(PEER_B, NODE, 4'd0, 1'b1));
        end
        while (rx_queue.size() >= 2)
          @(posedge clk_core);
      end
      wait_verdicts(5000);
      verdict_measure = 1'b0;
      wait_cycles(100);
      print_figure("verdict_cycles", verdict_worst);
      if (verdict_measured_count < 29)
        fail($sformatf("only %0d verdicts were measured", verdict_measured_count));
      drop_unacked(PEER_C);
      for (int i = 0; i < slice_expected.size(); i++) begin
        if (slice_expected[i].peer == PEER_C) begin
          slice_expected.delete(i);
          i--;
        end
      end
      wait_delivered(3000);
      expect_counter(RX_ACCEPTED, accepted);
      expect_counter(RX_AUTH_FAIL, 3);
      expect_counter(RX_HEADER_DROP, 8);

      // The first frame to peer A is compared bit for bit with one sealed here.
      set_case("directed transmit frame");
      plain = '0;
      for (int s = 0; s < 4; s++) begin
        flits[s] = make_flit(OP_WRITE, 8'h00, NODE);
        for (int b = 0; b < 8; b++)
          set_slot_beat(plain, s, b, flits[s][b]);
        fabric_push(PEER_A, flits[s]);
      end
      wait_first_frames(PEER_A, 1, 3000);
      header = make_header(1'b0, 1'b0, 4'hf, NODE, PEER_A, 48'd1, peer_accepted[PEER_A]);
      expected = seal_frame(slot_schedule[0], header, plain);
      if (slice_frames[{PEER_A, 48'd1}] != expected)
        fail($sformatf("first frame to peer A differs from the expected frame: header %h, expected %h",
                       frame_header(slice_frames[{PEER_A, 48'd1}]), header));

      // Both directions now hold data number 1 under one key, so the IVs and ciphertexts must differ.
      set_case("equal numbers both ways");
      if (first_frame.number != 48'd1 || first_frame.peer != PEER_A)
        fail("bench error: first frame of peer A is not number 1");
      if (frame_iv(frame_header(first_frame.frame)) == frame_iv(header))
        fail("frames of both directions share an IV");
      for (int beat = 2; beat < 34; beat++)
        if (first_frame.frame[beat] == slice_frames[{PEER_A, 48'd1}][beat])
          fail($sformatf("beat %0d is equal in both frames numbered 1", beat + 1));

      set_case("back-to-back duplicate");
      item = peer_write_frame(PEER_A, 2);
      send_rx(item);
      send_rx(item);
      wait_verdicts(2000);
      wait_ack_only(PEER_A, 1, 1500);
      if (peer_last_ack_field[PEER_A] != item.number)
        fail($sformatf("acknowledgement after the duplicate is %0d, expected %0d", peer_last_ack_field[PEER_A], item.number));
      expect_counter(RX_DUPLICATE, 1);
      wait_cycles(100);
      expect_counter(TX_ACK_ONLY, expected_counter[TX_ACK_ONLY]);

      set_case("n, n+1, n");
      first_frame = peer_write_frame(PEER_A, 3);
      second_frame = peer_write_frame(PEER_A, 1);
      send_rx(first_frame);
      send_rx(second_frame);
      send_rx(first_frame);
      wait_verdicts(3000);
      wait_ack_only(PEER_A, 2, 1500);
      expect_counter(RX_DUPLICATE, 2);
      wait_cycles(100);
      expect_counter(TX_ACK_ONLY, expected_counter[TX_ACK_ONLY]);

      // With ACK_DELAY at 2, an acknowledgement-only update of the window follows every acceptance within a few
      // cycles, and a duplicate makes one due at once. A copy of the accepted frame behind it must still be a duplicate.
      set_case("acknowledgement update behind an acceptance");
      reg_write(REG_ACK_DELAY, 32'd2);
      ack_delay = 2;
      for (int i = 0; i < 6; i++) begin
        rx_gap_percent = 8 * i;
        if (i % 2 == 1)
          send_rx(first_frame);
        first_frame = peer_write_frame(PEER_A, 1 + i % 4);
        send_rx(first_frame);
        send_rx(first_frame);
        wait_verdicts(3000);
      end
      rx_gap_percent = 0;
      second_frame = peer_write_frame(PEER_A, 2);
      send_rx(second_frame);
      wait_verdicts(2000);
      wait_delivered(3000);
      if (peer_accepted[PEER_A] != second_frame.number)
        fail($sformatf("frame %0d after the copies was not accepted, so the window left %0d", second_frame.number,
                       first_frame.number));
      expect_counter(RX_DUPLICATE, 11);

      // Peer B is owed an acknowledgement that only a duplicate brings before ACK_DELAY runs out.
      set_case("drain");
      peer_retransmit(PEER_B);
      finish_checks(6000);
      expect_counter(RX_DISCARD, 0);
    endtask

    // SCENARIO: ORDER, HELD BUFFER, RESPONSES, PEER DISABLE, KEY LOAD AGAINST A PAUSED FRAME
    task automatic test_order();
      rx_item_t    first_frame;
      rx_item_t    second_frame;
      rx_item_t    third_frame;
      rx_item_t    item;
      schedule_t   schedule;
      logic [31:0] value;
      logic [47:0] tx_next;
      logic [47:0] ack_next;
      int          frames;
      int          tag;
      int          stray;
      logic [7:0]  boundary_peers [6];
      logic [47:0] boundaries [6];

      start_link(128, 64, 7, 64);
      load_key(1, random_key());
      set_key_valid(16'h0003);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd0);
      peer_retry_cycles = 1000000;

      // Frame n+2 arrives before n+1, is discarded, and the acknowledgement stops at n.
      set_case("frame after a gap");
      first_frame = peer_write_frame(PEER_A, 2);
      second_frame = peer_write_frame(PEER_A, 2);
      third_frame = peer_write_frame(PEER_A, 2);
      send_rx(first_frame);
      send_rx(third_frame);
      wait_verdicts(2000);
      fabric_push_write(PEER_A, 4);
      wait_first_frames(PEER_A, 1, 3000);
      if (peer_last_ack_field[PEER_A] != first_frame.number)
        fail($sformatf("acknowledgement %0d passes the hole at %0d", peer_last_ack_field[PEER_A], second_frame.number));
      expect_counter(RX_DISCARD, 1);
      send_rx(second_frame);
      send_rx(third_frame);
      wait_verdicts(2000);
      wait_quiet(3000);
      fabric_push_write(PEER_A, 4);
      wait_first_frames(PEER_A, 2, 3000);
      if (peer_last_ack_field[PEER_A] != third_frame.number)
        fail($sformatf("acknowledgement %0d after the hole was filled, expected %0d", peer_last_ack_field[PEER_A],
                       third_frame.number));
      settle(4000);

      // Frames are sent until the slice holds fewer than four flit_rx_ credits.
      set_case("frame while the buffer is held");
      rx_credit_percent = 0;
      while (rx_credits_held >= 4) begin
        send_rx(peer_write_frame(PEER_A, 4));
        wait_verdicts(2000);
        wait_cycles(60);
      end
      peer_ack_hold[PEER_A] = 1'b1;
      peer_ack_frozen[PEER_A] = peer_rx_highest[PEER_A];
      fabric_push_write(PEER_A, 4);
      wait_first_frames(PEER_A, 3, 3000);
      first_frame = peer_write_frame(PEER_A, 4);
      send_rx(first_frame);
      wait_verdicts(2000);
      wait_cycles(60);
      if (flits_left(PEER_A, first_frame.number) == 0)
        fail("bench error: the frame meant to hold the buffer was delivered in full");
      peer_ack_frozen[PEER_A] = peer_rx_highest[PEER_A];
      second_frame = peer_write_frame(PEER_A, 2);
      send_rx(second_frame);
      wait_verdicts(2000);
      wait_credits_home(400);
      expect_counter(RX_DISCARD, 2);
      rx_credit_percent = 100;
      peer_ack_hold[PEER_A] = 1'b0;
      wait_cycles(400);
      peer_retransmit(PEER_A);
      settle(6000);
      if (peer_accepted[PEER_A] != second_frame.number)
        fail("the discarded frame was not accepted when sent again");

      // Responses from the wrong peer, for a tag never requested, the right one, and a second copy
      set_case("responses that must be dropped");
      peer_serves[PEER_A] = 1'b0;
      tag = free_tag();
      fabric_push_read(PEER_A, 8'(tag));
      frames = peer_first_frames[PEER_A];
      wait_first_frames(PEER_A, frames + 1, 3000);
      stray = (tag + 128) % 256;
      if (tag_reserved[stray])
        fail("bench error: stray tag is in use");
      peer_push(PEER_B, make_flit(OP_RESPONSE, 8'(tag), PEER_B), 1'b1);
      peer_push(PEER_B, make_flit(OP_WRITE, 8'h00, PEER_B), 1'b0);
      send_rx(peer_frame(PEER_B, 1'b0, 2));
      peer_push(PEER_A, make_flit(OP_RESPONSE, 8'(stray), PEER_A), 1'b1);
      peer_push(PEER_A, make_flit(OP_WRITE, 8'h00, PEER_A), 1'b0);
      send_rx(peer_frame(PEER_A, 1'b0, 2));
      peer_push(PEER_A, make_flit(OP_RESPONSE, 8'(tag), PEER_A), 1'b0);
      peer_push(PEER_A, make_flit(OP_WRITE, 8'h00, PEER_A), 1'b0);
      send_rx(peer_frame(PEER_A, 1'b0, 2));
      peer_push(PEER_A, make_flit(OP_RESPONSE, 8'(tag), PEER_A), 1'b1);
      peer_push(PEER_A, make_flit(OP_WRITE, 8'h00, PEER_A), 1'b0);
      send_rx(peer_frame(PEER_A, 1'b0, 2));
      settle(6000);
      if (response_drops != 3)
        fail($sformatf("%0d responses counted as dropped by the bench, expected 3", response_drops));
      expect_counter(RESPONSE_DROP, 3);

      // The fabric gives up on a request to A and reuses its tag for B. The newer peer replaces A, so only B's
      // response retires the tag.
      set_case("newer peer replaces an outstanding tag");
      peer_serves[PEER_B] = 1'b0;
      tag = free_tag();
      fabric_push_read(PEER_A, 8'(tag));
      wait_first_frames(PEER_A, peer_first_frames[PEER_A] + 1, 3000);
      fabric_push_read(PEER_B, 8'(tag));
      wait_first_frames(PEER_B, peer_first_frames[PEER_B] + 1, 3000);
      if (tag_owner[tag] != PEER_B)
        fail("bench error: the tag is not recorded with peer B");
      peer_push(PEER_A, make_flit(OP_RESPONSE, 8'(tag), PEER_A), 1'b1);
      peer_push(PEER_A, make_flit(OP_WRITE, 8'h00, PEER_A), 1'b0);
      send_rx(peer_frame(PEER_A, 1'b0, 2));
      wait_delivered(3000);
      peer_push(PEER_B, make_flit(OP_RESPONSE, 8'(tag), PEER_B), 1'b0);
      send_rx(peer_frame(PEER_B, 1'b0, 1));
      settle(6000);
      if (tag_outstanding[tag])
        fail("the response from peer B did not retire the reused tag");
      expect_counter(RESPONSE_DROP, 4);
      peer_serves[PEER_A] = 1'b1;
      peer_serves[PEER_B] = 1'b1;

      set_case("every read tag");
      for (int t = 0; t < 256; t++)
        if (!tag_reserved[t])
          fabric_push_read(PEER_A, 8'(t));
      settle(30000);
      foreach (tag_reserved[t])
        if (tag_reserved[t])
          fail($sformatf("read tag %0d was never retired", t));

      // PEER_CMD disables the peer while one of its frames is paused on mac_rx_
      set_case("peer disabled during a frame");
      tx_next = peer_seen_max[PEER_A] + 1;
      ack_next = peer_ack_only_expected[PEER_A];
      item = peer_write_frame(PEER_A, 3);
      item.pause_beat = 12;
      item.pause_cycles = 500;
      item.outcome = EXPECT_EITHER;
      send_rx(item);
      wait_rx_paused(2000);
      peer_program(PEER_A, 1'b0, 3'd0, tx_next, peer_accepted[PEER_A], ack_next);
      if (!rx_paused)
        fail("bench error: the frame resumed before PEER_CMD completed");
      wait_verdicts(3000);
      wait_cycles(100);
      if (peer_accepted[PEER_A] >= item.number)
        fail("flits of a frame whose peer was disabled during it were delivered");
      if (verdict_last_ok)
        expect_counter(RX_DISCARD, 3);
      peer_program(PEER_A, 1'b1, 3'd0, tx_next, peer_accepted[PEER_A], ack_next);
      item.outcome = EXPECT_PASS;
      send_rx(item);
      settle(6000);

      // A load into slot 1 must wait for the verdict of a paused frame in that slot.
      set_case("key load against a paused frame");
      peer_phase[0] = 1'b1;
      item = peer_write_frame(PEER_A, 4);
      item.pause_beat = 20;
      item.pause_cycles = 700;
      send_rx(item);
      wait_rx_paused(2000);
      schedule = expand_key(random_key());
      key_word(1, 5, schedule[5]);
      read_status(value);
      if (!value[0])
        fail("STATUS.KEY_PENDING is clear while a frame of the slot is between header and verdict");
      reg_read(REG_KEY_BUSY, value);
      if (!value[1])
        fail($sformatf("KEY_BUSY is %h while a frame of slot 1 is being received", value));
      reg_expect_error(1'b1, REG_KEY_CMD, 3'b010, 32'h15);
      if (!rx_paused)
        fail("bench error: the pause ended before the key-load checks");
      wait_verdicts(3000);
      peer_phase[0] = 1'b0;
      wait_key_done(3000);
      settle(6000);
      for (int word = 0; word < 16; word++) begin
        if (word != 5) begin
          key_word(1, word, key_store_word(schedule, word));
          wait_key_done(3000);
        end
      end
      slot_schedule[1] = schedule;
      key_count++;
      slot_key_id[1] = key_count;
      peer_phase[0] = 1'b1;
      send_rx(peer_write_frame(PEER_A, 4));
      wait_verdicts(3000);
      peer_phase[0] = 1'b0;
      settle(6000);

      // Each peer starts one below a carry into the next byte of the 48-bit numbers, or just below the top, and
      // both directions take two frames across it.
      set_case("packet numbers across carry boundaries");
      boundary_peers = '{8'h84, 8'hfc, 8'h96, 8'hc3, 8'h0e, 8'h71};
      boundaries = '{48'h0000_0001_0000, 48'h0000_0100_0000, 48'h0001_0000_0000, 48'h0100_0000_0000,
                     48'h8000_0000_0000, 48'hffff_ffff_fffe};
      foreach (boundary_peers[i]) begin
        peer_tx_next[boundary_peers[i]] = boundaries[i] - 48'd1;
        peer_program(boundary_peers[i], 1'b1, 3'd0, boundaries[i] - 48'd1, boundaries[i] - 48'd2,
                     boundaries[i] - 48'd2);
      end
      foreach (boundary_peers[i]) begin
        fabric_push_write(boundary_peers[i], 8);
        send_rx(peer_write_frame(boundary_peers[i], 2));
        send_rx(peer_write_frame(boundary_peers[i], 2));
      end
      wait_quiet(12000);
      foreach (boundary_peers[i]) begin
        if (peer_accepted[boundary_peers[i]] != boundaries[i])
          fail($sformatf("peer %h: frames up to %h accepted, expected %h", boundary_peers[i],
                         peer_accepted[boundary_peers[i]], boundaries[i]));
        if (peer_seen_max[boundary_peers[i]] != boundaries[i])
          fail($sformatf("peer %h: frames up to %h sent, expected %h", boundary_peers[i],
                         peer_seen_max[boundary_peers[i]], boundaries[i]));
      end

      set_case("drain");
      finish_checks(6000);
    endtask

    // SCENARIO: DOMAINS, ROLLOVERS AND KEY LOADS UNDER TRAFFIC
    task automatic test_keys();
      logic [31:0] value;
      start_link(128, 64, 7, 64);
      load_key(2, random_key());
      set_key_valid(16'h0005);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd1);
      fabric_to('{PEER_A, PEER_B});

      // Consecutive frames alternate between domains 0 and 1 in both directions.
      set_case("alternating domains at full rate");
      start_traffic(1000000, 1000000, 0);
      wait_frames(30, 30, 20000);

      // Every word of two keys is loaded while the ring is full, and every frame is still checked.
      set_case("key loads and rollover under traffic");
      load_key(1, random_key());
      set_key_valid(16'h0007);
      set_phase(0, 1'b1, 1'b1);
      load_key(3, random_key());
      set_key_valid(16'h000f);
      set_phase(1, 1'b1, 1'b1);
      wait_frames(150, 150, 40000);
      stop_traffic();
      settle(20000);

      // Slot {2,1} is loaded and used, then slot {2,0}, then slot {2,1} again with a new key. The context fetch for
      // the last frames must not be skipped on the old key.
      set_case("slot reloaded while the link is quiet");
      peer_setup(PEER_C, 1'b1, 3'd2);
      load_key(5, random_key());
      set_key_valid(16'h002f);
      set_phase(2, 1'b1, 1'b1);
      fabric_push_write(PEER_C, 4);
      send_rx(peer_write_frame(PEER_C, 4));
      settle(6000);
      load_key(4, random_key());
      set_key_valid(16'h003f);
      set_phase(2, 1'b0, 1'b1);
      fabric_push_write(PEER_C, 4);
      send_rx(peer_write_frame(PEER_C, 4));
      settle(6000);
      load_key(5, random_key());
      set_phase(2, 1'b1, 1'b1);
      fabric_push_write(PEER_C, 4);
      send_rx(peer_write_frame(PEER_C, 4));
      settle(6000);
      if (peer_first_frames[PEER_C] != 3)
        fail($sformatf("peer C received %0d frames, expected 3", peer_first_frames[PEER_C]));

      // Slot 13 carries frames both ways while KEY_BUSY is read. A slot that is not valid and has carried no frame
      // in this test is not busy, whatever the ring holds.
      set_case("busy slots under traffic in slot 13");
      load_key(13, random_key());
      set_key_valid(key_valid | 16'h2000);
      set_phase(6, 1'b1, 1'b1);
      peer_setup(PEER_D, 1'b1, 3'd6);
      fabric_to('{PEER_D});
      start_traffic(1000000, 1000000, 0);
      foreach (peer_list[i])
        if (peer_list[i] != PEER_D)
          peer_budget[peer_list[i]] = 0;
      wait_frames(tx_frame_ends.size() + 4, rx_frame_ends.size() + 4, 4000);
      for (int i = 0; i < 40; i++) begin
        reg_read(REG_KEY_BUSY, value);
        if ((value[15:0] & ~16'h203f) != 16'h0)
          fail($sformatf("KEY_BUSY reads %h while only slots 0 to 5 and 13 have carried frames", value[15:0]));
      end
      stop_traffic();
      settle(20000);

      set_case("drain");
      finish_checks(6000);
    endtask

    // SCENARIO: TWO ROLLOVERS WITH FRAMES UNACKNOWLEDGED
    task automatic test_rollover();
      schedule_t   schedule;
      logic [31:0] value;
      longint      start;
      start_link(128, 8, 15, 64);
      set_key_valid(16'h0001);
      peer_setup(PEER_A, 1'b1, 3'd0);

      set_case("first rollover with frames unacknowledged");
      peer_ack_hold[PEER_A] = 1'b1;
      peer_ack_frozen[PEER_A] = peer_rx_highest[PEER_A];
      fabric_push_write(PEER_A, 8);
      wait_first_frames(PEER_A, 2, 3000);
      load_key(1, random_key());
      set_key_valid(16'h0003);
      set_phase(0, 1'b1, 1'b1);
      fabric_push_write(PEER_A, 4);
      wait_first_frames(PEER_A, 3, 3000);

      // Slot 0 still holds frames that are not acknowledged, so its load must wait however long that takes.
      set_case("second rollover waits");
      schedule = expand_key(random_key());
      key_word(0, 0, schedule[0]);
      start = cycle;
      while (cycle - start < 1500) begin
        read_status(value);
        if (!value[0])
          fail("a load into slot 0 went ahead while replay entries still held frames of that slot");
        reg_read(REG_KEY_BUSY, value);
        if (!value[0])
          fail($sformatf("KEY_BUSY is %h while replay entries hold frames of slot 0", value));
      end
      reg_expect_error(1'b1, REG_KEY_CMD, 3'b010, 32'h01);
      if (slice_frame_sends[{PEER_A, 48'd1}] < 2)
        fail("no retransmission of the slot 0 frames happened while the load waited");
      peer_ack_hold[PEER_A] = 1'b0;
      wait_key_done(4000);
      for (int word = 1; word < 16; word++) begin
        key_word(0, word, key_store_word(schedule, word));
        wait_key_done(4000);
      end
      slot_schedule[0] = schedule;
      key_count++;
      slot_key_id[0] = key_count;
      set_phase(0, 1'b0, 1'b1);
      fabric_push_write(PEER_A, 8);
      send_rx(peer_write_frame(PEER_A, 4));
      settle(8000);
      if (peer_first_frames[PEER_A] != 5)
        fail($sformatf("peer A received %0d frames, expected 5", peer_first_frames[PEER_A]));

      set_case("drain");
      finish_checks(6000);
    endtask

    // SCENARIO: RETRY LIMIT, STALLED RETRANSMISSION, NUMBER EXHAUSTION
    task automatic wait_irq_bit(int bit_index, int limit);
      logic [31:0] value;
      longint      start;
      start = cycle;
      forever begin
        reg_read(REG_IRQ_STATUS, value);
        if (value[bit_index]) begin
          irq_seen_cycle = cycle;
          break;
        end
        if (cycle - start > limit)
          fail($sformatf("IRQ_STATUS bit %0d not set within %0d cycles", bit_index, limit));
      end
    endtask

    task automatic check_irq_line(bit expected);
      repeat (4) @(posedge clk_ahb);
      if (ahb_irq !== expected)
        fail($sformatf("ahb_irq is %b, expected %b", ahb_irq, expected));
    endtask

    function void forget_peer_frames(logic [7:0] peer);
      drop_unacked(peer);
      for (int i = 0; i < slice_expected.size(); i++) begin
        if (slice_expected[i].peer == peer) begin
          slice_expected.delete(i);
          i--;
        end
      end
    endfunction

    task automatic test_retry();
      longint      start;
      int          count;
      int          frames;
      rx_item_t    item;
      logic [7:0]  entry_peers [$];
      start_link(128, 1, 3, 64);
      set_key_valid(16'h0001);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd0);
      peer_setup(PEER_C, 1'b1, 3'd0);
      reg_write(REG_IRQ_ENABLE, 32'h7);
      check_irq_line(1'b0);

      // Peer B never hears the slice, so after RETRY_LIMIT retransmissions its entries are freed and it is disabled.
      // The slice meanwhile holds an accepted frame of B, whose acknowledgement never reaches B.
      set_case("retry limit");
      peer_deaf[PEER_B] = 1'b1;
      peer_silent[PEER_B] = 1'b1;
      fabric_push_write(PEER_B, 8);
      wait_first_frames(PEER_B, 1, 3000);
      start = slice_frame_end[{PEER_B, 48'd1}];
      item = peer_write_frame(PEER_B, 3);
      send_rx(item);
      wait_irq_bit(IRQ_RETRY_LIMIT, 8000);
      if (irq_seen_cycle - start < longint'(retry_limit + 1) * retry_timeout * 64)
        fail($sformatf("retry limit reached %0d cycles after the first transmission ended, before %0d", irq_seen_cycle - start,
                       (retry_limit + 1) * retry_timeout * 64));
      reg_expect(REG_IRQ_PEER, {24'h0, PEER_B}, 32'hffff_ffff);
      check_irq_line(1'b1);
      if (slice_frame_sends[{PEER_B, 48'd1}] != 1 + retry_limit)
        fail($sformatf("first frame to peer B was sent %0d times, expected %0d", slice_frame_sends[{PEER_B, 48'd1}],
                       1 + retry_limit));
      wait_credits_home(2000);
      reg_write(REG_PEER_INDEX, {24'h0, PEER_B});
      reg_write(REG_PEER_CMD, 32'h2);
      reg_expect(REG_PEER_CONFIG, 32'h0, 32'h8);
      slice_peer_enabled[PEER_B] = 1'b0;
      ack_only_guard = 1'b1;
      peer_deaf[PEER_B] = 1'b0;
      wait_delivered(2000);

      // B resends its frame, which is now dropped at the header. Nothing reaches B, so B can free its entry only through
      // its own retry limit.
      frames = peer_ack_only_seen[PEER_B] + peer_first_frames[PEER_B];
      count = tx_frame_ends.size();
      peer_retransmit(PEER_B);
      send_rx(peer_write_frame(PEER_B, 2));
      wait_verdicts(2000);
      wait_cycles(2 * ack_delay + 600);
      if (peer_ack_only_seen[PEER_B] + peer_first_frames[PEER_B] != frames || tx_frame_ends.size() != count)
        fail("the slice sent to peer B after the retry limit disabled it");
      if (peer_last_ack_field[PEER_B] >= item.number || peer_slice_acked[PEER_B] >= item.number)
        fail($sformatf("peer B saw frame %0d acknowledged although the slice disabled it", item.number));
      forget_peer_frames(PEER_B);
      ack_only_guard = 1'b0;
      reg_write(REG_IRQ_STATUS, 32'h0);
      check_irq_line(1'b1);
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7);
      check_irq_line(1'b0);

      // Peer A holds back its acknowledgement, as when its flit_rx_ credit is withheld, for about half of
      // (RETRY_LIMIT + 1) x RETRY_TIMEOUT x 64 cycles. That must not disable it.
      set_case("short hold at the peer");
      peer_ack_hold[PEER_A] = 1'b1;
      peer_ack_frozen[PEER_A] = peer_rx_highest[PEER_A];
      frames = peer_first_frames[PEER_A];
      fabric_push_write(PEER_A, 4);
      wait_first_frames(PEER_A, frames + 1, 3000);
      wait_cycles((retry_limit + 1) * retry_timeout * 32);
      peer_ack_hold[PEER_A] = 1'b0;
      settle(4000);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7);
      reg_write(REG_PEER_INDEX, {24'h0, PEER_A});
      reg_write(REG_PEER_CMD, 32'h2);
      reg_expect(REG_PEER_CONFIG, 32'h8, 32'h8);
      frames = peer_first_frames[PEER_A];
      fabric_push_write(PEER_A, 4);
      wait_first_frames(PEER_A, frames + 1, 3000);
      settle(4000);

      // The acknowledgement lands while a retransmission is stalled by mac_tx_tready, and the rest of that frame must
      // still be the stored ciphertext.
      set_case("acknowledgement during a stalled retransmission");
      reg_write(REG_RETRY_TIMEOUT, 40);
      retry_timeout = 40;
      reg_write(REG_RETRY_LIMIT, 7);
      retry_limit = 7;
      peer_ack_hold[PEER_A] = 1'b1;
      peer_ack_frozen[PEER_A] = peer_rx_highest[PEER_A];
      frames = peer_first_frames[PEER_A];
      fabric_push_write(PEER_A, 4 * TX_CREDITS + 40);
      wait_first_frames(PEER_A, frames + TX_CREDITS, 8000);
      if (fabric_credits != 0)
        fail($sformatf("%0d credits left with every entry holding an unacknowledged frame", fabric_credits));
      stall_peer = PEER_A;
      stall_length = 500;
      stall_armed = 1'b1;
      start = cycle;
      while (stall_armed) begin
        @(posedge clk_core);
        if (cycle - start > 6000)
          fail("no retransmission to stall");
      end
      peer_ack_frozen[PEER_A] = peer_rx_highest[PEER_A];
      send_rx(peer_frame(PEER_A, 1'b1, 0));
      wait_verdicts(400);
      if (tx_stall_left == 0)
        fail("bench error: the stall ended before the acknowledgement was verified");
      peer_ack_hold[PEER_A] = 1'b0;
      settle(20000);

      // The last usable number is 2^48-2. The entry that would take 2^48-1 is dropped and transmit to C stops.
      set_case("transmit number exhaustion");
      peer_program(PEER_C, 1'b1, 3'd0, NUMBER_LAST - 2, peer_tx_next[PEER_C] - 1, peer_ack_only_expected[PEER_C]);
      peer_drop_tolerant[PEER_C] = 1'b1;
      fabric_push_write(PEER_C, 12);
      wait_first_frames(PEER_C, 2, 4000);
      wait_irq_bit(IRQ_TX_EXHAUSTED, 4000);
      reg_expect(REG_IRQ_PEER, {24'h0, PEER_C}, 32'hffff_ffff);
      wait_cycles(pack_timeout + 300);
      expected_counter[TX_DROPPED]++;
      expect_counter(TX_DROPPED, expected_counter[TX_DROPPED]);
      count = forget_tx_flits(PEER_C);
      if (count != 4)
        fail($sformatf("%0d flits to peer C were neither sent nor dropped, expected 4", count));
      fabric_push_write(PEER_C, 4);
      wait_cycles(pack_timeout + 400);
      if (peer_first_frames[PEER_C] != 2)
        fail("transmit to peer C went on after its number ran out");
      expected_counter[TX_DROPPED]++;
      expect_counter(TX_DROPPED, expected_counter[TX_DROPPED]);
      if (forget_tx_flits(PEER_C) != 4)
        fail("bench error: flits to peer C not in the scoreboard");
      wait_credits_home(2000);
      peer_program(PEER_C, 1'b1, 3'd0, 48'd1, peer_tx_next[PEER_C] - 1, peer_ack_only_expected[PEER_C]);
      peer_drop_tolerant[PEER_C] = 1'b0;
      fabric_push_write(PEER_C, 4);
      wait_first_frames(PEER_C, 3, 4000);
      reg_write(REG_IRQ_STATUS, 32'h7);
      check_irq_line(1'b0);
      settle(8000);

      // The acknowledgement counter reaches 2^48-1 after one frame, and acknowledgements then travel only in data frames.
      set_case("acknowledgement number exhaustion");
      peer_program(PEER_A, 1'b1, 3'd0, peer_seen_max[PEER_A] + 1, peer_tx_next[PEER_A] - 1, NUMBER_LAST - 1);
      count = peer_ack_only_seen[PEER_A];
      send_rx(peer_write_frame(PEER_A, 2));
      wait_ack_only(PEER_A, count + 1, 2 * ack_delay + 1000);
      send_rx(peer_write_frame(PEER_A, 2));
      wait_cycles(2 * ack_delay + 1000);
      if (peer_ack_only_seen[PEER_A] != count + 1)
        fail("an acknowledgement-only frame was sent after the counter reached 2^48-1");
      wait_irq_bit(IRQ_ACK_EXHAUSTED, 100);
      fabric_push_write(PEER_A, 4);
      settle(8000);
      reg_write(REG_IRQ_STATUS, 32'h7);

      // Every entry is resent a few times before its acknowledgement. A silent peer that takes those entries next must
      // still see 1 + RETRY_LIMIT sends of its first frame.
      set_case("retry limit on reused entries");
      reg_write(REG_RETRY_TIMEOUT, 16);
      retry_timeout = 16;
      reg_write(REG_RETRY_LIMIT, 15);
      retry_limit = 15;
      peer_ack_hold[PEER_A] = 1'b1;
      peer_ack_frozen[PEER_A] = peer_rx_highest[PEER_A];
      fabric_push_write(PEER_A, 4 * TX_CREDITS);
      wait_cycles(4500);
      peer_ack_hold[PEER_A] = 1'b0;
      settle(20000);
      reg_write(REG_RETRY_TIMEOUT, 1);
      retry_timeout = 1;
      reg_write(REG_RETRY_LIMIT, 3);
      retry_limit = 3;
      peer_setup(PEER_D, 1'b1, 3'd0);
      peer_deaf[PEER_D] = 1'b1;
      peer_silent[PEER_D] = 1'b1;
      fabric_push_write(PEER_D, 8);
      wait_irq_bit(IRQ_RETRY_LIMIT, 8000);
      if (slice_frame_sends[{PEER_D, 48'd1}] != 1 + retry_limit)
        fail($sformatf("first frame to peer D was sent %0d times on reused entries, expected %0d",
                       slice_frame_sends[{PEER_D, 48'd1}], 1 + retry_limit));
      wait_credits_home(3000);
      slice_peer_enabled[PEER_D] = 1'b0;
      forget_peer_frames(PEER_D);
      reg_write(REG_IRQ_STATUS, 32'h7);

      // One frame to each of 27 peers fills every entry, some of them still counting retries from the case above.
      // Each peer answers the first retransmission while it is being sent, so with RETRY_LIMIT at 1 every frame goes
      // out exactly twice, and the entry must be freed at the end of that retransmission.
      set_case("acknowledgement during the retransmission in every entry");
      reg_write(REG_RETRY_TIMEOUT, 4);
      retry_timeout = 4;
      reg_write(REG_RETRY_LIMIT, 1);
      retry_limit = 1;
      for (int i = 0; i < TX_CREDITS; i++)
        entry_peers.push_back(8'h82 + 8'(4 * i));
      peer_setup_fresh(entry_peers);
      count = resend_answers;
      foreach (entry_peers[i]) begin
        peer_ack_hold[entry_peers[i]] = 1'b1;
        peer_ack_frozen[entry_peers[i]] = '0;
        peer_answers_resend[entry_peers[i]] = 1'b1;
        fabric_push_write(entry_peers[i], 1);
      end
      start = cycle;
      while (resend_answers - count < TX_CREDITS) begin
        @(posedge clk_core);
        if (cycle - start > 12000)
          fail($sformatf("only %0d of %0d frames were retransmitted", resend_answers - count, TX_CREDITS));
      end
      wait_credits_home(2000);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7);
      foreach (entry_peers[i]) begin
        if (slice_frame_sends[{entry_peers[i], 48'd1}] != 2)
          fail($sformatf("frame to peer %h was sent %0d times, expected 2", entry_peers[i],
                         slice_frame_sends[{entry_peers[i], 48'd1}]));
        peer_answers_resend[entry_peers[i]] = 1'b0;
        peer_ack_hold[entry_peers[i]] = 1'b0;
        peer_ack_owed[entry_peers[i]] = 1'b0;
      end

      set_case("drain");
      finish_checks(6000);
    endtask

    // SCENARIO: ACKNOWLEDGEMENT-ONLY FRAMES AND FULL ENDS
    task automatic test_ack();
      logic [31:0] value;
      rx_item_t last_item;
      rx_item_t held_frame;
      longint   start;
      longint   verdict_done;
      int       count;
      int       frames;
      int       number;
      logic [7:0]  index_peers [$];
      logic [7:0]  peer;
      longint      owed_cycle [$];
      logic [47:0] owed_number [$];
      int          ack_only_before [$];
      int          late_worst;
      logic [47:0] ack_number;
      logic [47:0] ack_after;
      start_link(200, 8, 7, 64);
      set_key_valid(16'h0001);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd0);
      peer_retry_cycles = 2 * 200 + 2000;

      // A peer that goes quiet is acknowledged by an acknowledgement-only frame within ACK_DELAY to 2 x ACK_DELAY.
      set_case("quiet peer");
      start = cycle;
      count = peer_ack_only_seen[PEER_A];
      for (int i = 0; i < 3; i++) begin
        last_item = peer_write_frame(PEER_A, 2);
        send_rx(last_item);
      end
      wait_verdicts(2000);
      verdict_done = cycle;
      wait_ack_only(PEER_A, count + 1, 2 * ack_delay + 1500);
      if (peer_ack_only_cycle[PEER_A] < start + ack_delay)
        fail($sformatf("acknowledgement-only frame started %0d cycles after the first frame, before ACK_DELAY %0d",
                       peer_ack_only_cycle[PEER_A] - start, ack_delay));
      if (peer_ack_only_cycle[PEER_A] > verdict_done + 2 * ack_delay + 300)
        fail($sformatf("acknowledgement-only frame started %0d cycles after the last verdict",
                       peer_ack_only_cycle[PEER_A] - verdict_done));
      if (peer_last_ack_field[PEER_A] != last_item.number)
        fail($sformatf("acknowledgement-only frame acknowledges %0d, expected %0d", peer_last_ack_field[PEER_A],
                       last_item.number));
      if (unacked_count(PEER_A) != 0)
        fail("peer A still holds unacknowledged frames");

      // The slice's acknowledgement-only frame is lost. The peer resends, and the duplicate brings a new one.
      set_case("lost acknowledgement from the slice");
      peer_lose_ack_only[PEER_A] = 1;
      count = peer_ack_only_seen[PEER_A];
      send_rx(peer_write_frame(PEER_A, 2));
      wait_ack_only(PEER_A, count + 1, 2 * ack_delay + 1500);
      wait_ack_only(PEER_A, count + 2, peer_retry_cycles + 2000);
      settle(4000);
      expect_counter(RX_DUPLICATE, 1);

      // The peer's acknowledgement-only frame is lost, and the next one carries a higher number.
      set_case("lost acknowledgement from the peer");
      peer_discard_ack_only[PEER_A] = 1;
      frames = peer_first_frames[PEER_A];
      fabric_push_write(PEER_A, 4);
      wait_first_frames(PEER_A, frames + 1, 3000);
      settle(retry_timeout * 64 + 4000);
      number = 0;
      foreach (slice_frame_sends[id])
        if (id[55:48] == PEER_A && slice_frame_sends[id] > 1)
          number++;
      if (number == 0)
        fail("no retransmission followed the lost acknowledgement");

      // An acknowledgement below one already applied releases nothing, so no credit comes back.
      set_case("smaller acknowledgement");
      peer_ack_hold[PEER_A] = 1'b1;
      peer_ack_frozen[PEER_A] = peer_rx_highest[PEER_A] - 1;
      frames = peer_first_frames[PEER_A];
      fabric_push_write(PEER_A, 8);
      wait_first_frames(PEER_A, frames + 2, 3000);
      wait_cycles(50);
      count = fabric_credits;
      send_rx(peer_frame(PEER_A, 1'b1, 0));
      send_rx(peer_write_frame(PEER_A, 1));
      wait_verdicts(1000);
      wait_cycles(200);
      if (fabric_credits != count)
        fail($sformatf("an acknowledgement below the last one applied returned %0d credits", fabric_credits - count));
      peer_ack_hold[PEER_A] = 1'b0;
      settle(6000);

      // An acknowledgement that falls due while the peer's slot is not valid is not sent, and is then forgotten.
      set_case("acknowledgement due while the slot is not valid");
      peer_silent[PEER_A] = 1'b1;
      count = peer_ack_only_seen[PEER_A];
      send_rx(peer_write_frame(PEER_A, 1));
      wait_verdicts(1000);
      set_key_valid(16'h0000);
      ack_only_guard = 1'b1;
      wait_cycles(2 * ack_delay + 300);
      set_key_valid(16'h0001);
      wait_cycles(2 * ack_delay + 300);
      ack_only_guard = 1'b0;
      if (peer_ack_only_seen[PEER_A] != count)
        fail("an acknowledgement owed while slot 0 was not valid was sent");
      peer_silent[PEER_A] = 1'b0;
      settle(peer_retry_cycles + 4000);

      // flit_rx_ credit is withheld while both ends are full. Acknowledgements must still free transmit entries.
      set_case("both ends full with flit_rx_ credit withheld");
      fabric_to('{PEER_A});
      start_traffic(240, 240, 0);
      peer_budget[PEER_B] = 0;
      wait_frames(tx_frame_ends.size() + 10, rx_frame_ends.size() + 10, 8000);
      rx_credit_percent = 0;
      frames = peer_first_frames[PEER_A];
      wait_cycles(3000);
      if (peer_first_frames[PEER_A] - frames < 8)
        fail($sformatf("only %0d new frames left while flit_rx_ credit was withheld", peer_first_frames[PEER_A] - frames));
      rx_credit_percent = 100;
      settle(30000);
      read_counter(RX_DISCARD, value);
      if (value == 0)
        fail("no frame was discarded while the receive buffer was held");

      // Directed form of the same case. Every replay entry holds an unacknowledged frame, the receive buffer holds a
      // frame that waits for credit, and the next frame brings the acknowledgement. RETRY_TIMEOUT is raised so that no
      // retry limit falls inside the case.
      set_case("frame while both ends are full");
      reg_write(REG_RETRY_TIMEOUT, 64);
      retry_timeout = 64;
      rx_credit_percent = 0;
      while (rx_credits_held >= 4) begin
        send_rx(peer_write_frame(PEER_A, 4));
        wait_verdicts(2000);
        wait_cycles(60);
      end
      peer_ack_hold[PEER_A] = 1'b1;
      peer_ack_frozen[PEER_A] = peer_rx_highest[PEER_A];
      frames = peer_first_frames[PEER_A];
      fabric_push_write(PEER_A, 4 * TX_CREDITS + 8);
      start = cycle;
      while (fabric_credits != 0 || fabric_queue.size() == 0 || cycle - fabric_last_start[PEER_A] < 300) begin
        @(posedge clk_core);
        if (cycle - start > 8000)
          fail("the replay entries never all filled");
      end
      held_frame = peer_write_frame(PEER_A, 4);
      send_rx(held_frame);
      wait_verdicts(2000);
      wait_cycles(60);
      if (flits_left(PEER_A, held_frame.number) == 0)
        fail("bench error: the frame meant to hold the buffer was delivered in full");
      read_counter(RX_DISCARD, value);
      peer_ack_frozen[PEER_A] = peer_rx_highest[PEER_A];
      frames = peer_first_frames[PEER_A] - frames;
      last_item = peer_write_frame(PEER_A, 2);
      send_rx(last_item);
      wait_verdicts(2000);
      if (!verdict_last_ok)
        fail("the frame that arrived while the buffer was held got no passing verdict");
      count = tx_credit_pulses;
      wait_cycles(1500);
      if (tx_credit_pulses - count < frames)
        fail($sformatf("%0d flit_tx_ credits returned after an acknowledgement that released %0d entries",
                       tx_credit_pulses - count, frames));
      expect_counter(RX_DISCARD, longint'(value) + 1);
      rx_credit_percent = 100;
      peer_ack_hold[PEER_A] = 1'b0;
      wait_cycles(400);
      peer_retransmit(PEER_A);
      settle(8000);
      if (peer_accepted[PEER_A] != last_item.number)
        fail("the discarded frame was not accepted when sent again");
      reg_write(REG_RETRY_TIMEOUT, 16);
      retry_timeout = 16;

      // Both ends serve reads, so the fabric answers while every replay entry is in use.
      set_case("two ends serving requests");
      entries_full_seen = 1'b0;
      start_traffic(80, 80, 100);
      peer_budget[PEER_B] = 0;
      settle(40000);
      if (!entries_full_seen)
        fail("the replay entries were never all in use");

      // Each peer has its own acknowledgement state, so every bit of the peer index is one in some peer here and
      // zero in another. Each peer sends one frame and goes quiet. The frames are spaced so that the ring keeps up
      // with them and their acknowledgements, and the slack of 400 cycles past 2 x ACK_DELAY covers the scan and the
      // encryption and hash behind a receive frame.
      set_case("acknowledgement timing across peer indices");
      index_peers = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'hfe, 8'hfd, 8'hfb, 8'hf7, 8'hef,
                      8'hdf, 8'hbf, 8'h7f, 8'h18, 8'h84, 8'hfc};
      peer_setup_fresh(index_peers);
      foreach (index_peers[i]) begin
        peer = index_peers[i];
        ack_only_before.push_back(peer_ack_only_seen[peer]);
        last_item = peer_write_frame(peer, 1);
        owed_number.push_back(last_item.number);
        send_rx(last_item);
        wait_verdicts(1000);
        owed_cycle.push_back(cycle);
        wait_cycles(120);
      end
      late_worst = 0;
      foreach (index_peers[i]) begin
        peer = index_peers[i];
        wait_ack_only(peer, ack_only_before[i] + 1, 2 * ack_delay + 1500);
        if (peer_ack_only_cycle[peer] < owed_cycle[i] + ack_delay)
          fail($sformatf("acknowledgement-only frame to peer %h started %0d cycles after its frame's verdict, before ACK_DELAY",
                         peer, peer_ack_only_cycle[peer] - owed_cycle[i]));
        if (peer_ack_only_cycle[peer] > owed_cycle[i] + 2 * ack_delay + 400)
          fail($sformatf("acknowledgement-only frame to peer %h started %0d cycles after its frame's verdict", peer,
                         peer_ack_only_cycle[peer] - owed_cycle[i]));
        if (peer_last_ack_field[peer] != owed_number[i])
          fail($sformatf("acknowledgement-only frame to peer %h acknowledges %0d, expected %0d", peer,
                         peer_last_ack_field[peer], owed_number[i]));
        if (peer_ack_only_cycle[peer] - owed_cycle[i] - 2 * ack_delay > late_worst)
          late_worst = int'(peer_ack_only_cycle[peer] - owed_cycle[i] - 2 * ack_delay);
      end
      foreach (index_peers[i])
        if (peer_ack_only_seen[index_peers[i]] != ack_only_before[i] + 1)
          fail($sformatf("peer %h got %0d acknowledgement-only frames for one frame", index_peers[i],
                         peer_ack_only_seen[index_peers[i]] - ack_only_before[i]));
      $display("latest acknowledgement-only frame: %0d cycles past 2 x ACK_DELAY", late_worst);

      // Peer C's acknowledgement counter starts one below each carry of its 48 bits in turn. A copy of an accepted
      // frame makes an acknowledgement-only frame due at once, which must carry the counter, and PEER_CMD then reads
      // the counter back one higher.
      set_case("acknowledgement numbers across every carry");
      count = peer_ack_only_seen[PEER_C];
      peer_setup(PEER_C, 1'b1, 3'd0);
      last_item = peer_write_frame(PEER_C, 1);
      send_rx(last_item);
      for (int carry = 1; carry < 48; carry++) begin
        ack_number = (48'd1 << carry) - 48'd1;
        if (carry > 1) begin
          reg_write(REG_PEER_ACK_LO, ack_number[31:0]);
          reg_write(REG_PEER_ACK_HI, {16'h0, ack_number[47:32]});
          reg_write(REG_PEER_CMD, 32'h1);
          peer_programmed(PEER_C, 1'b1, 3'd0, peer_seen_max[PEER_C] + 1, last_item.number, ack_number);
        end else if (peer_ack_only_expected[PEER_C] != ack_number) begin
          fail("bench error: peer C does not start with acknowledgement number 1");
        end
        send_rx(last_item);
        wait_ack_only(PEER_C, count + carry, 1500);
        reg_write(REG_PEER_CMD, 32'h2);
        ack_after = ack_number + 48'd1;
        reg_expect(REG_PEER_ACK_LO, ack_after[31:0], 32'hffff_ffff);
        reg_expect(REG_PEER_ACK_HI, {16'h0, ack_after[47:32]}, 32'hffff_ffff);
      end
      settle(4000);

      set_case("drain");
      finish_checks(6000);
    endtask

    // SCENARIO: INTERLEAVED PEERS AND PACKING
    task automatic check_full_frames(int first, int last, string what);
      for (int i = first; i < last; i++)
        if (tx_first_flits[i] != 4)
          fail($sformatf("%s: frame %0d of the window carries %0d flits", what, i - first, tx_first_flits[i]));
    endtask

    task automatic set_pack_timeout(int value);
      reg_write(REG_PACK_TIMEOUT, value);
      pack_timeout = value;
    endtask

    task automatic test_interleave();
      int     first;
      int     last;
      int     flits;
      longint rate;
      longint start;
      longint flit_time [5];
      logic [7:0] order [5];
      // Peers batch their acknowledgements, as the slice does, so that acknowledgement-only frames leave the ring
      // to the data.
      start_link(128, 64, 7, 256);
      set_key_valid(16'h0001);
      peer_ack_delay = 1000;
      order = '{PEER_A, PEER_B, PEER_C, PEER_D, PEER_E};
      foreach (order[i])
        peer_setup(order[i], 1'b1, 3'd0);

      // A short fabric backlog keeps credit in hand, so an entry never waits for credit longer than PACK_TIMEOUT.
      set_case("two peers interleaved");
      fabric_backlog = 32;
      fabric_to('{PEER_A, PEER_B});
      first = tx_first_flits.size();
      fabric_budget = 4 * 70;
      while (tx_first_flits.size() < first + 64)
        @(posedge clk_core);
      first = first + 2;
      last = first + 60;
      flits = 0;
      for (int i = first + 1; i <= last; i++)
        flits += tx_first_flits[i];
      check_full_frames(first, last, "two peers");
      rate = longint'(real'(flits) * 512.0 * 1000.0 / (real'(tx_first_ends[last] - tx_first_ends[first]) * period_ns));
      print_figure("interleave_flit_mbps", rate);
      settle(8000);

      // The ring limits the supply here, and each of four peers gets a flit only every 80 cycles or so. PACK_TIMEOUT
      // is raised so that only the four-flit rule closes entries.
      set_case("four peers interleaved with gaps");
      set_pack_timeout(1000);
      fabric_to('{PEER_A, PEER_B, PEER_C, PEER_D});
      fabric_gap_percent = 20;
      tx_ready_percent = 80;
      first = tx_first_flits.size();
      fabric_budget = 4 * 40;
      settle(12000);
      check_full_frames(first, first + 32, "four peers");
      fabric_gap_percent = 0;
      tx_ready_percent = 100;

      // A flit for a fifth peer closes the entry that has been open longest, long before its timeout.
      set_case("fifth peer closes the oldest entry");
      set_pack_timeout(1500);
      foreach (order[i]) begin
        fabric_push_write(order[i], 1);
        wait_cycles(40);
        flit_time[i] = fabric_last_start[order[i]];
      end
      wait_first_frames(PEER_A, peer_first_frames[PEER_A] + 1, 600);
      if (peer_first_start[PEER_A] - flit_time[4] > 400)
        fail("the oldest open entry was not closed by the flit of a fifth peer");
      for (int i = 1; i < 5; i++) begin
        wait_first_frames(order[i], peer_first_frames[order[i]] + 1, 3000);
        if (peer_first_start[order[i]] < flit_time[i] + pack_timeout)
          fail($sformatf("entry of peer %h closed %0d cycles after its flit, before PACK_TIMEOUT", order[i],
                         peer_first_start[order[i]] - flit_time[i]));
      end
      settle(6000);

      set_case("pack timeout");
      set_pack_timeout(100);
      fabric_push_write(PEER_B, 1);
      wait_cycles(2);
      start = fabric_last_start[PEER_B];
      wait_first_frames(PEER_B, peer_first_frames[PEER_B] + 1, 1000);
      if (peer_first_start[PEER_B] < start + 100 || peer_first_start[PEER_B] > start + 400)
        fail($sformatf("single flit left %0d cycles after it arrived, PACK_TIMEOUT is 100", peer_first_start[PEER_B] - start));

      set_case("drain");
      finish_checks(6000);
    endtask

    // SCENARIO: REGISTERS
    task automatic check_rw(logic [11:0] address, logic [31:0] mask, logic [31:0] restore);
      logic [31:0] pattern;
      pattern = random32();
      reg_write(address, 32'hffff_ffff);
      reg_expect(address, mask, 32'hffff_ffff);
      reg_write(address, pattern);
      reg_expect(address, pattern & mask, 32'hffff_ffff);
      reg_write(address, restore);
      reg_expect(address, restore, 32'hffff_ffff);
    endtask

    task automatic test_registers();
      logic [31:0] value;
      int          response;
      bit          busy_seen;
      logic [11:0] holes [8];
      logic [11:0] read_only [4];

      // Reset values, with the peer clearance seen in STATUS
      set_case("reset values");
      engine_on = 1'b0;
      clear_models();
      core_reset_models();
      rst_core_n = 1'b0;
      rst_ahb_n = 1'b0;
      #(reset_length_ns);
      @(posedge clk_core);
      rst_core_n = 1'b1;
      rst_ahb_n = 1'b1;
      core_down = 1'b1;
      core_down_cycle = cycle;
      core_quiet_until = cycle + CLEAR_CYCLES;
      engine_on = 1'b1;
      repeat (10) @(posedge clk_ahb);
      busy_seen = 1'b0;
      forever begin
        ahb_transfer(1'b0, REG_STATUS, '0, 3'b010, value, response);
        if (response == 0 && value[1])
          busy_seen = 1'b1;
        if (response == 0 && !value[1])
          break;
        if (cycle > core_down_cycle + 2000)
          fail("STATUS.INIT_BUSY did not clear");
      end
      if (!busy_seen)
        fail("STATUS.INIT_BUSY was never seen set during the peer clearance");
      check_irq_line(1'b0);
      reg_read(REG_ID, value);
      if (value[31:8] != 24'h4C5345 || value[7:4] != 4'd1 || !(value[3:0] inside {4'd3, 4'd4}))
        fail($sformatf("ID reads %h", value));
      reg_expect(REG_NODE_ID, 32'h0, 32'hffff_ffff);
      reg_expect(REG_STATUS, 32'h0, 32'hffff_ffff);
      reg_expect(REG_KEY_PHASE, 32'h0, 32'hffff_ffff);
      reg_expect(REG_KEY_VALID, 32'h0, 32'hffff_ffff);
      reg_expect(REG_KEY_BUSY, 32'h0, 32'hffff);
      reg_expect(REG_KEY_CMD, 32'h0, 32'hffff_ffff);
      for (int i = 0; i < 4; i++)
        reg_expect(REG_KEY_DATA0 + 12'(4 * i), 32'h0, 32'hffff_ffff);
      reg_expect(REG_ACK_DELAY, 32'd512, 32'hffff_ffff);
      reg_expect(REG_RETRY_TIMEOUT, 32'd64, 32'hffff_ffff);
      reg_expect(REG_RETRY_LIMIT, 32'd7, 32'hffff_ffff);
      reg_expect(REG_PACK_TIMEOUT, 32'd64, 32'hffff_ffff);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'hffff_ffff);
      reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hffff_ffff);
      reg_expect(REG_IRQ_PEER, 32'h0, 32'hffff_ffff);
      for (logic [11:0] a = REG_PEER_INDEX; a <= REG_PEER_ACK_HI; a += 4)
        reg_expect(a, 32'h0, 32'hffff_ffff);
      for (int i = 0; i < 10; i++)
        reg_expect(REG_COUNTERS + 12'(4 * i), 32'h0, 32'hffff_ffff);

      set_case("read-write registers");
      check_rw(REG_NODE_ID, 32'hff, 32'h0);
      check_rw(REG_KEY_VALID, 32'hffff, 32'h0);
      for (int i = 0; i < 4; i++)
        check_rw(REG_KEY_DATA0 + 12'(4 * i), 32'hffff_ffff, 32'h0);
      check_rw(REG_ACK_DELAY, 32'hffff, 32'd512);
      check_rw(REG_RETRY_TIMEOUT, 32'hffff, 32'd64);
      check_rw(REG_RETRY_LIMIT, 32'hf, 32'd7);
      check_rw(REG_PACK_TIMEOUT, 32'hffff, 32'd64);
      check_rw(REG_IRQ_ENABLE, 32'h7, 32'h0);
      check_rw(REG_PEER_INDEX, 32'hff, 32'h0);
      check_rw(REG_PEER_CONFIG, 32'hf, 32'h0);
      check_rw(REG_PEER_TX_LO, 32'hffff_ffff, 32'h0);
      check_rw(REG_PEER_TX_HI, 32'hffff, 32'h0);
      check_rw(REG_PEER_RX_LO, 32'hffff_ffff, 32'h0);
      check_rw(REG_PEER_RX_HI, 32'hffff, 32'h0);
      check_rw(REG_PEER_ACK_LO, 32'hffff_ffff, 32'h0);
      check_rw(REG_PEER_ACK_HI, 32'hffff, 32'h0);

      // A current-phase slot is busy only while it is valid
      set_case("key phase and busy slots");
      check_rw(REG_KEY_PHASE, 32'hff, 32'hff);
      reg_expect(REG_KEY_BUSY, 32'h0, 32'hffff);
      reg_write(REG_KEY_VALID, 32'hffff);
      reg_expect(REG_KEY_BUSY, 32'haaaa, 32'hffff);
      reg_write(REG_KEY_PHASE, 32'h0);
      reg_expect(REG_KEY_BUSY, 32'h5555, 32'hffff);
      reg_write(REG_KEY_VALID, 32'h0c36);
      reg_expect(REG_KEY_BUSY, 32'h0414, 32'hffff);
      reg_write(REG_KEY_PHASE, 32'h5a);
      reg_expect(REG_KEY_BUSY, 32'h0410, 32'hffff);
      reg_write(REG_KEY_PHASE, 32'h0);
      reg_write(REG_KEY_VALID, 32'h0);
      reg_expect(REG_KEY_BUSY, 32'h0, 32'hffff);

      // With no slot valid, the first keys may go into either phase
      set_case("key command");
      reg_write(REG_KEY_CMD, 32'h35);
      reg_expect(REG_KEY_CMD, 32'h35, 32'hffff_ffff);
      wait_key_done(2000);
      reg_write(REG_KEY_CMD, 32'h0f);
      wait_key_done(2000);
      reg_write(REG_KEY_CMD, 32'h1c);
      wait_key_done(2000);

      // Once slot 0 is valid, a load into it waits for as long as it stays the current phase.
      reg_write(REG_KEY_VALID, 32'h0003);
      reg_expect(REG_KEY_BUSY, 32'h0001, 32'hffff);
      reg_write(REG_KEY_CMD, 32'h00);
      wait_cycles(200);
      read_status(value);
      if (!value[0])
        fail("a load into the valid current slot of domain 0 did not wait");
      reg_expect_error(1'b1, REG_KEY_CMD, 3'b010, 32'h01);
      reg_expect(REG_KEY_CMD, 32'h00, 32'hff);
      reg_write(REG_KEY_DATA0, 32'h1234_5678);
      reg_expect(REG_KEY_DATA0, 32'h1234_5678, 32'hffff_ffff);
      wait_cycles(200);
      read_status(value);
      if (!value[0])
        fail("the waiting load into slot 0 finished while the slot was still valid and current");
      reg_write(REG_KEY_PHASE, 32'h01);
      wait_key_done(2000);
      reg_expect(REG_KEY_BUSY, 32'h0002, 32'hffff);

      // Clearing the valid bit also frees the current slot
      reg_write(REG_KEY_CMD, 32'h13);
      wait_cycles(100);
      read_status(value);
      if (!value[0])
        fail("a load into the valid current slot of domain 0 in phase 1 did not wait");
      reg_write(REG_KEY_VALID, 32'h0001);
      wait_key_done(2000);
      reg_write(REG_KEY_VALID, 32'h0);
      reg_write(REG_KEY_PHASE, 32'h00);
      reg_write(REG_KEY_DATA0, 32'h0);

      set_case("read-only registers and holes");
      read_only = '{REG_ID, REG_STATUS, REG_KEY_BUSY, REG_IRQ_PEER};
      foreach (read_only[i])
        reg_expect_error(1'b1, read_only[i], 3'b010, 32'hffff_ffff);
      reg_read(REG_ID, value);
      if (value[31:8] != 24'h4C5345)
        fail("a write to ID changed it");
      holes = '{12'h01C, 12'h04C, 12'h074, 12'h078, 12'h07C, 12'h0A8, 12'h100, 12'hFFC};
      foreach (holes[i]) begin
        reg_expect_error(1'b0, holes[i], 3'b010, 32'h0);
        reg_expect_error(1'b1, holes[i], 3'b010, 32'h1);
      end
      reg_expect_error(1'b0, REG_NODE_ID, 3'b000, 32'h0);
      reg_expect_error(1'b1, REG_NODE_ID, 3'b001, 32'h12);
      reg_expect_error(1'b1, REG_NODE_ID, 3'b011, 32'h12);
      reg_expect_error(1'b0, REG_NODE_ID + 12'd1, 3'b010, 32'h0);
      reg_expect_error(1'b1, REG_NODE_ID + 12'd2, 3'b010, 32'h12);
      reg_expect(REG_NODE_ID, 32'h0, 32'hffff_ffff);
      reg_expect_error(1'b1, REG_PEER_CMD, 3'b010, 32'h0);
      reg_expect_error(1'b1, REG_PEER_CMD, 3'b010, 32'h3);

      // PEER_CMD writes the staging registers to a peer and reads them back
      set_case("peer command");
      reg_write(REG_PEER_INDEX, 32'h33);
      reg_write(REG_PEER_CONFIG, 32'hd);
      reg_write(REG_PEER_TX_LO, 32'h5678_9abc);
      reg_write(REG_PEER_TX_HI, 32'h1234);
      reg_write(REG_PEER_RX_LO, 32'h1111_2222);
      reg_write(REG_PEER_RX_HI, 32'h0000);
      reg_write(REG_PEER_ACK_LO, 32'h0000_0001);
      reg_write(REG_PEER_ACK_HI, 32'h7777);
      reg_write(REG_PEER_CMD, 32'h1);
      for (logic [11:0] a = REG_PEER_CONFIG; a <= REG_PEER_ACK_HI; a += 4)
        reg_write(a, 32'h0);
      reg_write(REG_PEER_INDEX, 32'h34);
      reg_write(REG_PEER_CMD, 32'h2);
      reg_expect(REG_PEER_CONFIG, 32'h0, 32'hffff_ffff);
      reg_write(REG_PEER_INDEX, 32'h33);
      reg_write(REG_PEER_CMD, 32'h2);
      reg_expect(REG_PEER_CONFIG, 32'hd, 32'hffff_ffff);
      reg_expect(REG_PEER_TX_LO, 32'h5678_9abc, 32'hffff_ffff);
      reg_expect(REG_PEER_TX_HI, 32'h1234, 32'hffff_ffff);
      reg_expect(REG_PEER_RX_LO, 32'h1111_2222, 32'hffff_ffff);
      reg_expect(REG_PEER_RX_HI, 32'h0, 32'hffff_ffff);
      reg_expect(REG_PEER_ACK_LO, 32'h1, 32'hffff_ffff);
      reg_expect(REG_PEER_ACK_HI, 32'h7777, 32'hffff_ffff);
      reg_expect(REG_PEER_CMD, 32'h0, 32'hffff_ffff);

      // Exhaustion at numbering needs no key words, since the entry is dropped before encryption.
      set_case("interrupt and counters");
      configure(512, 64, 7, 64);
      slot_schedule[0] = expand_key(random_key());
      slot_ready[0] = 1'b1;
      set_key_valid(16'h0001);
      peer_program(PEER_A, 1'b1, 3'd0, NUMBER_LAST, 48'd0, 48'd1);
      peer_drop_tolerant[PEER_A] = 1'b1;
      wait_credits_home(500);
      fabric_push_write(PEER_A, 1);
      wait_irq_bit(IRQ_TX_EXHAUSTED, 2000);
      reg_expect(REG_IRQ_PEER, {24'h0, PEER_A}, 32'hffff_ffff);
      reg_expect(REG_IRQ_STATUS, 32'h2, 32'hffff_ffff);
      check_irq_line(1'b0);
      reg_write(REG_IRQ_ENABLE, 32'h2);
      check_irq_line(1'b1);
      reg_write(REG_IRQ_ENABLE, 32'h5);
      check_irq_line(1'b0);
      reg_write(REG_IRQ_ENABLE, 32'h7);
      reg_write(REG_IRQ_STATUS, 32'h5);
      reg_expect(REG_IRQ_STATUS, 32'h2, 32'hffff_ffff);
      check_irq_line(1'b1);
      reg_write(REG_IRQ_STATUS, 32'h2);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'hffff_ffff);
      check_irq_line(1'b0);
      wait_credits_home(1000);
      if (forget_tx_flits(PEER_A) != 1)
        fail("bench error: dropped flit not in the scoreboard");
      expect_counter(TX_DROPPED, 1);
      send_rx(forged_frame(PEER_A, NODE + 8'd3, 4'd0, 1'b0));
      send_rx(forged_frame(PEER_A, NODE, 4'd0, 1'b1));
      wait_verdicts(1000);
      expect_counter(RX_HEADER_DROP, 2);
      reg_write(REG_COUNTERS + 12'(4 * TX_DROPPED), 32'h0);
      reg_write(REG_COUNTERS + 12'(4 * RX_HEADER_DROP), 32'hffff_ffff);
      expect_counter(TX_DROPPED, 0);
      expect_counter(RX_HEADER_DROP, 0);
      expected_counter[RX_HEADER_DROP] = 0;
      expected_counter[TX_DROPPED] = 0;

      set_case("drain");
      finish_checks(3000);
    endtask

    // SCENARIO: CORE RESET
    // ERROR is allowed for 2 clk_core and 3 clk_ahb cycles after the release. The access sampled at the next clk_ahb
    // edge must be served.
    task automatic first_access_after_core_reset();
      logic [31:0] value;
      int          response;
      wait (core_release_ahb_edges >= 3);
      ahb_transfer(1'b0, REG_ID, '0, 3'b010, value, response);
      if (response != 0)
        fail("first access after the core reset and its release window got ERROR");
      if (value[31:8] != 24'h4C5345)
        fail($sformatf("first access after the core reset read ID as %h", value));
    endtask

    task automatic restart_after_core_reset();
      wait_init_done();
      configure(128, 64, 7, 64);
      set_key_valid(16'h0003);
      foreach (peer_list[i])
        peer_setup_after_reset(peer_list[i]);
    endtask

    task automatic test_reset_core();
      logic [31:0] value;
      int          response;
      block_t      word;
      start_link(128, 64, 7, 64);
      load_key(1, random_key());
      set_key_valid(16'h0003);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd0);
      fabric_to('{PEER_A, PEER_B});

      set_case("core reset in mid-traffic");
      start_traffic(1000000, 1000000, 20);
      wait_frames(20, 20, 10000);
      core_reset(minimum_reset_ns());
      first_access_after_core_reset();
      wait_init_done();
      reg_expect(REG_NODE_ID, 32'h0, 32'hffff_ffff);
      reg_expect(REG_KEY_VALID, 32'h0, 32'hffff_ffff);
      reg_expect(REG_ACK_DELAY, 32'd512, 32'hffff_ffff);
      reg_expect(REG_COUNTERS, 32'h0, 32'hffff_ffff);
      restart_after_core_reset();
      start_traffic(120, 120, 20);
      settle(30000);
      check_counters();

      // Every register lives in the core, so an access while it is held in reset gets ERROR.
      set_case("access during a core reset");
      fork
        core_reset(120.0);
        begin
          #12.0;
          reg_expect_error(1'b0, REG_NODE_ID, 3'b010, 32'h0);
          reg_expect_error(1'b1, REG_NODE_ID, 3'b010, 32'h5A);
        end
      join
      if (rst_core_n !== 1'b1)
        fail("bench error: the core reset ended before the accesses");
      first_access_after_core_reset();
      wait_init_done();

      // The reset lands in each AHB cycle of a key-word load into slot 1, rewriting the word with its own value.
      set_case("core reset in each cycle of an AHB access");
      for (int k = 0; k < 16; k++) begin
        word = key_store_word(slot_schedule[1], k);
        reg_write(REG_KEY_DATA0, word[31:0]);
        reg_write(REG_KEY_DATA1, word[63:32]);
        reg_write(REG_KEY_DATA2, word[95:64]);
        reg_write(REG_KEY_DATA3, word[127:96]);
        fork
          ahb_transfer(1'b1, REG_KEY_CMD, {24'h0, 4'd1, 4'(k)}, 3'b010, value, response);
          begin
            repeat (k) @(posedge clk_ahb);
            core_reset(minimum_reset_ns());
          end
        join
        if (response == 2)
          fail("bench error: AHB access cut short without an AHB reset");
        first_access_after_core_reset();
        wait_init_done();
      end

      set_case("traffic in both slots after the resets");
      restart_after_core_reset();
      set_phase(0, 1'b1, 1'b1);
      start_traffic(120, 120, 20);
      settle(30000);
      set_phase(0, 1'b0, 1'b1);
      start_traffic(120, 120, 20);
      settle(30000);

      set_case("drain");
      finish_checks(6000);
    endtask

    // SCENARIO: AHB RESET AND BOTH RESETS, FROM A RANDOM START
    task automatic write_peer_staging(logic [7:0] peer, logic [31:0] fields [7]);
      reg_write(REG_PEER_INDEX, {24'h0, peer});
      for (int i = 0; i < 7; i++)
        reg_write(REG_PEER_CONFIG + 12'(4 * i), fields[i]);
    endtask

    task automatic test_reset_ahb();
      logic [31:0] value;
      int          response;
      block_t      word;
      logic [31:0] staged [7];
      logic [31:0] previous [7];
      logic [31:0] readback [7];
      reset_length_ns = minimum_reset_ns();
      start_link(128, 64, 7, 64);
      load_key(1, random_key());
      set_key_valid(16'h0003);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd0);
      fabric_to('{PEER_A, PEER_B});

      // The core keeps its registers and its traffic, and the first access after the reset is served normally.
      set_case("AHB reset in mid-traffic");
      start_traffic(1000000, 1000000, 20);
      wait_frames(20, 20, 10000);
      ahb_reset(minimum_reset_ns());
      reg_expect(REG_NODE_ID, {24'h0, NODE}, 32'hffff_ffff);
      wait_frames(tx_frame_ends.size() + 10, rx_frame_ends.size() + 10, 6000);

      // Slot 0 carries the traffic meanwhile. A word written as zero or to the wrong slot would break one of them.
      set_case("AHB reset in each cycle of an AHB access");
      for (int k = 0; k < 16; k++) begin
        word = key_store_word(slot_schedule[1], k);
        reg_write(REG_KEY_DATA0, word[31:0]);
        reg_write(REG_KEY_DATA1, word[63:32]);
        reg_write(REG_KEY_DATA2, word[95:64]);
        reg_write(REG_KEY_DATA3, word[127:96]);
        fork
          ahb_transfer(1'b1, REG_KEY_CMD, {24'h0, 4'd1, 4'(k)}, 3'b010, value, response);
          begin
            repeat (k) @(posedge clk_ahb);
            ahb_reset(minimum_reset_ns());
          end
        join
        reg_expect(REG_NODE_ID, {24'h0, NODE}, 32'hffff_ffff);
        wait_key_done(3000);
      end

      // A PEER_CMD write cut by an AHB reset is carried out once or not at all. The first access after the reset
      // changes a staging register, which a late second execution would carry into the peer.
      set_case("AHB reset in each cycle of a PEER_CMD write");
      previous = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      write_peer_staging(PEER_D, previous);
      reg_write(REG_PEER_CMD, 32'h1);
      for (int k = 0; k < 12; k++) begin
        staged = '{32'(k % 8), 32'h1000 + 32'(k), 32'(k), 32'h2000 + 32'(k), 32'h0, 32'h3000 + 32'(k), 32'h0};
        write_peer_staging(PEER_D, staged);
        fork
          ahb_transfer(1'b1, REG_PEER_CMD, 32'h1, 3'b010, value, response);
          begin
            repeat (k) @(posedge clk_ahb);
            ahb_reset(minimum_reset_ns());
          end
        join
        reg_write(REG_PEER_RX_LO, 32'hdead_0000 + 32'(k));
        wait_cycles(100);
        reg_write(REG_PEER_CMD, 32'h2);
        for (int i = 0; i < 7; i++)
          reg_read(REG_PEER_CONFIG + 12'(4 * i), readback[i]);
        if (readback != staged && (readback != previous || response == 0))
          fail($sformatf("peer state after a PEER_CMD write cut at AHB cycle %0d (response %0d): %p, expected %p or %p", k,
                         response, readback, staged, previous));
        previous = readback;
      end
      stop_traffic();
      settle(30000);
      set_phase(0, 1'b1, 1'b1);
      start_traffic(120, 120, 20);
      settle(30000);
      set_phase(0, 1'b0, 1'b1);

      set_case("both resets together at minimum length");
      start_traffic(1000000, 1000000, 20);
      wait_frames(tx_frame_ends.size() + 10, rx_frame_ends.size() + 10, 6000);
      both_reset(minimum_reset_ns());
      restart_after_core_reset();
      start_traffic(160, 160, 20);
      settle(30000);

      set_case("drain");
      finish_checks(6000);
    endtask

    // SCENARIO: BACKPRESSURE ON EVERY PORT
    task automatic test_stress();
      start_link(96, 64, 7, 48);
      load_key(2, random_key());
      set_key_valid(16'h0005);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd1);
      peer_setup(PEER_C, 1'b1, 3'd0);
      fabric_to('{PEER_A, PEER_B, PEER_C});

      set_case("random backpressure");
      tx_ready_percent = 50 + int'(random32() % 30);
      rx_gap_percent = 10 + int'(random32() % 30);
      fabric_gap_percent = 10 + int'(random32() % 30);
      rx_credit_limit = 2;
      rx_credit_percent = 20;
      start_traffic(200, 150, 30);
      wait_frames(20, 20, 20000);

      set_case("scarce flit_rx_ credit");
      rx_credit_limit = 1;
      rx_credit_percent = 5;
      wait_frames(tx_frame_ends.size() + 10, rx_frame_ends.size() + 5, 20000);
      rx_credit_limit = RX_CREDIT_MAX;
      rx_credit_percent = 60;

      set_case("drain");
      finish_checks(60000);
    endtask

    // SCENARIO: ACKNOWLEDGEMENT FROM AN EARLIER SESSION
    // The peer's frame is held on mac_rx_ after its header while the peer is rewritten and two frames of the new
    // session are sent. The held frame then verifies under the old key, and its acknowledgement covers the new numbers.
    task automatic earlier_session_case(logic [7:0] peer, logic [2:0] new_domain, bit disable_first, output bit held);
      rx_item_t    stale;
      logic [47:0] old_number;
      int          sends [2];
      longint      first_end;
      longint      last_end;
      longint      deadline;
      int          frames;
      int          credits;
      int          released;

      // Old session, every frame acknowledged
      peer_program(peer, 1'b1, 3'd0, 48'd41, peer_tx_next[peer] - 1, peer_ack_only_expected[peer]);
      fabric_push_write(peer, 8);
      send_rx(peer_write_frame(peer, 2));
      settle(6000);

      // One frame of the old session left unacknowledged
      peer_silent[peer] = 1'b1;
      frames = peer_first_frames[peer];
      fabric_push_write(peer, 4);
      wait_first_frames(peer, frames + 1, 3000);
      old_number = peer_seen_max[peer];

      // The held frame stays out of the bench's release model, which applies every verified acknowledgement.
      stale = peer_write_frame(peer, 2);
      stale.outcome = EXPECT_EITHER;
      stale.pause_beat = 12;
      stale.pause_cycles = 1000000;
      if (stale.ack != old_number || stale.number == 48'd1)
        fail($sformatf("bench error: held frame %0d acknowledges %0d, expected %0d", stale.number, stale.ack, old_number));
      send_rx(stale);
      wait_rx_paused(2000);

      // New session
      if (disable_first)
        peer_program(peer, 1'b0, 3'd0, peer_seen_max[peer] + 1, peer_tx_next[peer] - 1, peer_ack_only_expected[peer]);
      peer_program(peer, 1'b1, new_domain, 48'd1, 48'd0, peer_ack_only_expected[peer]);
      foreach (slice_frames[id])
        if (id[55:48] == peer)
          earlier_session[id] = slice_frames[id];
      forget_peer_frames(peer);
      peer_ack_hold[peer] = 1'b1;
      peer_ack_frozen[peer] = '0;
      frames = peer_first_frames[peer];
      fabric_push_write(peer, 8);
      wait_first_frames(peer, frames + 2, 3000);
      if (!rx_paused)
        fail("bench error: the held frame went on before the new session's frames were sent");
      if (peer_seen_max[peer] != 48'd2)
        fail($sformatf("bench error: the new session reached number %0d, expected 2", peer_seen_max[peer]));
      for (int n = 0; n < 2; n++)
        sends[n] = slice_frame_sends[{peer, 48'(n + 1)}];
      first_end = slice_frame_end[{peer, 48'd1}];
      last_end = slice_frame_end[{peer, 48'd2}];

      // Held frame completed
      credits = tx_credit_pulses;
      rx_pause_left = 0;
      wait_verdicts(1000);
      if (!verdict_last_ok)
        fail("the held frame of the old session did not verify, so the case shows nothing");
      if (cycle >= first_end + longint'(retry_timeout) * 64)
        fail("bench error: the held frame's verdict came after the new session's retry timeout");

      // Both new frames must be resent at their retry timeout. Only the old session's entry may return a credit.
      deadline = last_end + longint'(retry_timeout) * 64 + 400;
      while (cycle < deadline &&
             (slice_frame_sends[{peer, 48'd1}] == sends[0] || slice_frame_sends[{peer, 48'd2}] == sends[1]))
        @(posedge clk_core);
      released = tx_credit_pulses - credits;
      held = slice_frame_sends[{peer, 48'd1}] > sends[0] && slice_frame_sends[{peer, 48'd2}] > sends[1] && released <= 1;
      $display("%s %s, case %s: new-session frames 1 and 2 sent %0d and %0d times, %0d flit_tx_ credits back %s",
               test_name, held ? "PASS" : "FAIL", case_name, slice_frame_sends[{peer, 48'd1}],
               slice_frame_sends[{peer, 48'd2}], released,
               $sformatf("after acknowledgement %0d of the old session", old_number));

      // Cleanup by a new-session acknowledgement that covers every entry left
      peer_ack_frozen[peer] = old_number;
      send_rx(peer_frame(peer, 1'b1, 0));
      wait_verdicts(1000);
      peer_ack_hold[peer] = 1'b0;
      peer_silent[peer] = 1'b0;
      settle(8000);
    endtask

    task automatic test_stale_ack();
      int failures;
      bit held;
      start_link(200, 8, 7, 64);
      load_key(2, random_key());
      set_key_valid(16'h0005);
      failures = 0;

      set_case("peer rewritten in place");
      earlier_session_case(PEER_A, 3'd0, 1'b0, held);
      failures += held ? 0 : 1;

      set_case("peer disabled and moved to another domain");
      earlier_session_case(PEER_B, 3'd1, 1'b1, held);
      failures += held ? 0 : 1;

      set_case("drain");
      finish_checks(6000);
      if (failures > 0)
        fail($sformatf("an acknowledgement of an earlier session released entries of the new session in %0d of 2 cases",
                       failures));
    endtask

    // SCENARIO: RETRY LIMIT WITH AN OPEN ENTRY
    task automatic test_retry_open();
      longint timeout_cycle;
      longint limit_cycle;
      longint flit_cycle;
      int     frames;
      start_link(128, 2, 0, 3000);
      set_key_valid(16'h0001);
      peer_setup(PEER_A, 1'b1, 3'd0);

      // Frame 1 to A is never acknowledged. One more flit opens an entry, which must be freed at the limit with frame 1.
      set_case("retry limit with an open entry");
      peer_deaf[PEER_A] = 1'b1;
      peer_silent[PEER_A] = 1'b1;
      fabric_push_write(PEER_A, 4);
      wait_first_frames(PEER_A, 1, 3000);
      timeout_cycle = slice_frame_end[{PEER_A, 48'd1}] + longint'(retry_timeout) * 64;
      fabric_push_write(PEER_A, 1);
      while (fabric_queue.size() > 0 || fabric_active)
        @(posedge clk_core);
      flit_cycle = fabric_last_start[PEER_A];
      wait_cycles(12);
      if (cycle >= timeout_cycle || fabric_credits != TX_CREDITS - 2)
        fail($sformatf("bench error: %0d credits at cycle %0d, expected %0d before the retry timeout at %0d", fabric_credits,
                       cycle, TX_CREDITS - 2, timeout_cycle));

      // Frame 1's credit marks the limit, and the open entry's credit must follow at once.
      while (fabric_credits < TX_CREDITS - 1) begin
        @(posedge clk_core);
        if (cycle > timeout_cycle + longint'(retry_timeout) * 64 + 200)
          fail("no credit came back at the retry limit");
      end
      limit_cycle = cycle;
      $display("retry limit: first credit back %0d cycles after the retry timeout", limit_cycle - timeout_cycle);
      while (fabric_credits != TX_CREDITS) begin
        @(posedge clk_core);
        if (cycle > limit_cycle + LIMIT_FREE_CYCLES)
          fail($sformatf("the fabric holds %0d flit_tx_ credits %0d cycles after the retry limit returned the first, expected %0d",
                         fabric_credits, cycle - limit_cycle, TX_CREDITS));
      end
      wait_irq_bit(IRQ_RETRY_LIMIT, 200);
      reg_expect(REG_IRQ_PEER, {24'h0, PEER_A}, 32'hffff_ffff);
      slice_peer_enabled[PEER_A] = 1'b0;
      expect_counter(TX_DROPPED, 0);
      if (forget_tx_flits(PEER_A) != 1)
        fail("bench error: the flit of the open entry is not in the scoreboard");

      // The peer is set up again before the old entry's PACK_TIMEOUT, and its flit must still never leave.
      set_case("peer set up again after the retry limit");
      frames = tx_frame_ends.size();
      peer_setup(PEER_A, 1'b1, 3'd0);
      while (cycle < flit_cycle + pack_timeout + 400)
        @(posedge clk_core);
      if (tx_frame_ends.size() != frames || peer_first_frames[PEER_A] != 1)
        fail("a frame left on mac_tx_ after the retry limit freed the open entry");
      expect_counter(TX_DROPPED, 0);

      set_case("drain");
      peer_deaf[PEER_A] = 1'b0;
      finish_checks(6000);
    endtask

    // SCENARIO: RETRY LIMIT WITH FIRST TRANSMISSIONS QUEUED FOR MAC_TX_
    task automatic test_retry_queued();
      longint timeout_cycle;
      int     frames;
      start_link(128, 2, 0, 3000);
      set_key_valid(16'h0001);
      peer_setup(PEER_B, 1'b1, 3'd0);

      // Sixteen flits make frames 1 to 4. mac_tx_tready falls as frame 1 ends, so frame 2 is offered and held when the
      // limit for frame 1 falls, and frames 3 and 4 are queued behind it.
      set_case("retry limit with frames queued for mac_tx_");
      peer_deaf[PEER_B] = 1'b1;
      peer_silent[PEER_B] = 1'b1;
      stall_length = 1000000;
      stall_after_frame = 1'b1;
      fabric_push_write(PEER_B, 16);
      wait_first_frames(PEER_B, 1, 3000);
      timeout_cycle = slice_frame_end[{PEER_B, 48'd1}] + longint'(retry_timeout) * 64;
      wait_irq_bit(IRQ_RETRY_LIMIT, 1000);
      if (!tx_in_frame || tx_stall_left == 0 || fabric_queue.size() > 0 || fabric_active)
        fail("bench error: frame 2 is not offered on mac_tx_, or flits are still queued, when the retry limit falls");
      reg_expect(REG_IRQ_PEER, {24'h0, PEER_B}, 32'hffff_ffff);
      slice_peer_enabled[PEER_B] = 1'b0;
      while (cycle < timeout_cycle + 300)
        @(posedge clk_core);
      if (fabric_credits != TX_CREDITS - 1)
        fail($sformatf("the fabric holds %0d flit_tx_ credits 300 cycles after the retry timeout with frame 2 held on mac_tx_, expected %0d",
                       fabric_credits, TX_CREDITS - 1));

      // Only the frame already offered may complete.
      set_case("mac_tx_tready raised after the retry limit");
      frames = tx_frame_ends.size();
      tx_stall_left = 0;
      wait_first_frames(PEER_B, 2, 400);
      wait_credits_home(100);
      wait_cycles(600);
      if (tx_frame_ends.size() != frames + 1 || peer_first_frames[PEER_B] != 2)
        fail($sformatf("%0d frames to peer B left after the retry limit, expected only frame 2, which was already offered",
                       tx_frame_ends.size() - frames));
      if (forget_tx_flits(PEER_B) != 8)
        fail("bench error: the flits of frames 3 and 4 are not in the scoreboard");

      // Frames 1 to 24 to C fill entries 0 to 23. The MAC holds frame 2 for 250 cycles at its first beat, so frame 3
      // is sealed behind it, and again after beat 34, so the start of frame 3 is read ahead. The limit falls there,
      // with frame 3 read ahead and the last frames still waiting to be numbered. Frame 3 is emptied from the framer,
      // the waiting entries are freed and not counted as dropped, and a frame to A that follows must leave whole.
      set_case("retry limit with a frame read ahead and frames waiting to be numbered");
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_write(REG_RETRY_TIMEOUT, 16);
      retry_timeout = 16;
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_C, 1'b1, 3'd0);
      peer_deaf[PEER_C] = 1'b1;
      peer_silent[PEER_C] = 1'b1;
      stall_length = 250;
      stall_after_frame = 1'b1;
      fabric_push_write(PEER_C, 96);
      wait_first_frames(PEER_C, 1, 3000);
      beat_stall_length = 1000000;
      beat_stall_at = 33;
      wait_irq_bit(IRQ_RETRY_LIMIT, 3000);
      if (beat_stall_at >= 0 || !tx_in_frame || tx_stall_left == 0 || fabric_queue.size() > 0 || fabric_active)
        fail("bench error: frame 2 is not held after beat 34 with every flit taken when the retry limit falls");
      reg_expect(REG_IRQ_PEER, {24'h0, PEER_C}, 32'hffff_ffff);
      slice_peer_enabled[PEER_C] = 1'b0;
      frames = tx_frame_ends.size();
      fabric_push_write(PEER_A, 4);
      wait_cycles(100);
      tx_stall_left = 0;
      wait_first_frames(PEER_A, peer_first_frames[PEER_A] + 1, 1000);
      wait_credits_home(1000);
      if (tx_frame_ends.size() != frames + 2 || peer_first_frames[PEER_C] != 2)
        fail($sformatf("%0d frames left after the retry limit, expected frame 2 to C and one frame to A",
                       tx_frame_ends.size() - frames));
      expect_counter(TX_DROPPED, 0);
      if (forget_tx_flits(PEER_C) != 88)
        fail("bench error: the flits of frames 3 to 24 are not in the scoreboard");

      set_case("drain");
      peer_deaf[PEER_B] = 1'b0;
      peer_deaf[PEER_C] = 1'b0;
      finish_checks(6000);
    endtask

    // SCENARIO: RETRY LIMIT WITH ENTRIES WAITING TO BE NUMBERED
    task automatic test_retry_numbering();
      longint timeout_cycle;
      longint limit_cycle;
      int     credits;
      int     frames;
      start_link(128, 12, 0, 64);
      set_key_valid(16'h0001);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd0);

      // Frame 1 to A is never acknowledged, and mac_tx_tready falls as it ends. Ten entries to B and then three to A
      // fill up behind the held frame to B, so A's entries still wait to be numbered when A reaches the limit.
      set_case("retry limit with entries waiting to be numbered");
      peer_deaf[PEER_A] = 1'b1;
      peer_silent[PEER_A] = 1'b1;
      stall_length = 1000000;
      stall_after_frame = 1'b1;
      fabric_push_write(PEER_A, 4);
      wait_first_frames(PEER_A, 1, 3000);
      timeout_cycle = slice_frame_end[{PEER_A, 48'd1}] + longint'(retry_timeout) * 64;
      fabric_push_write(PEER_B, 40);
      fabric_push_write(PEER_A, 12);
      while (fabric_queue.size() > 0 || fabric_active)
        @(posedge clk_core);
      wait_cycles(12);
      credits = fabric_credits;
      if (cycle >= timeout_cycle || credits != TX_CREDITS - 14 || !tx_in_frame || tx_stall_left == 0)
        fail($sformatf("bench error: %0d credits at cycle %0d, expected %0d with a frame held on mac_tx_ before the retry timeout at %0d",
                       credits, cycle, TX_CREDITS - 14, timeout_cycle));

      // The first credit back marks the limit. Only B's ten entries may still be held 300 cycles later.
      while (fabric_credits == credits) begin
        @(posedge clk_core);
        if (cycle > timeout_cycle + 400)
          fail("no credit came back at the retry limit");
      end
      limit_cycle = cycle;
      while (cycle < limit_cycle + 300)
        @(posedge clk_core);
      $display("retry limit %0d cycles after the retry timeout, %0d flit_tx_ credits 300 cycles later", limit_cycle - timeout_cycle,
               fabric_credits);
      if (fabric_credits != TX_CREDITS - 10)
        fail($sformatf("the fabric holds %0d flit_tx_ credits 300 cycles after the retry limit of peer A, with B's ten entries held behind mac_tx_, expected %0d",
                       fabric_credits, TX_CREDITS - 10));
      wait_irq_bit(IRQ_RETRY_LIMIT, 200);
      reg_expect(REG_IRQ_PEER, {24'h0, PEER_A}, 32'hffff_ffff);
      slice_peer_enabled[PEER_A] = 1'b0;
      expect_counter(TX_DROPPED, 0);

      // B's frames leave, and none of A's
      set_case("mac_tx_tready raised after the retry limit");
      frames = tx_frame_ends.size();
      tx_stall_left = 0;
      wait_first_frames(PEER_B, 10, 3000);
      wait_credits_home(1000);
      wait_cycles(300);
      if (peer_first_frames[PEER_A] != 1 || slice_frame_sends[{PEER_A, 48'd1}] != 1 || tx_frame_ends.size() != frames + 10)
        fail($sformatf("%0d frames left after the retry limit, expected the ten frames to B only", tx_frame_ends.size() - frames));
      expect_counter(TX_DROPPED, 0);
      if (forget_tx_flits(PEER_A) != 12)
        fail("bench error: the flits of A's three waiting entries are not in the scoreboard");

      set_case("drain");
      finish_checks(6000);
    endtask

    // SCENARIO: RETRY LIMIT WITH FRAMES BEING ENCRYPTED
    task automatic test_retry_framing();
      longint timeout_cycle;
      longint limit_cycle;
      longint home_cycle;
      int     credits;
      int     frames;
      start_link(128, 26, 0, 64);
      set_key_valid(16'h0001);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd0);

      // B never answers. Frames 1 to 24 close faster than the framer can encrypt them and take entries 0 to 23 in
      // order. RETRY_TIMEOUT 26 brings frame 1 to the limit once 22 frames have left, while frames 23 and 24 have been
      // taken from the close queue and are not yet sealed.
      set_case("retry limit with frames being encrypted");
      peer_deaf[PEER_B] = 1'b1;
      peer_silent[PEER_B] = 1'b1;
      fabric_push_write(PEER_B, 96);
      wait_first_frames(PEER_B, 1, 3000);
      timeout_cycle = slice_frame_end[{PEER_B, 48'd1}] + longint'(retry_timeout) * 64;
      while (fabric_queue.size() > 0 || fabric_active)
        @(posedge clk_core);
      wait_cycles(12);
      credits = fabric_credits;
      if (cycle >= timeout_cycle || credits != TX_CREDITS - 24)
        fail($sformatf("bench error: %0d credits at cycle %0d, expected %0d before the retry timeout at %0d", credits, cycle,
                       TX_CREDITS - 24, timeout_cycle));

      // The first credit back marks the limit
      while (fabric_credits == credits) begin
        @(posedge clk_core);
        if (cycle > timeout_cycle + 200)
          fail("no credit came back at the retry limit");
      end
      limit_cycle = cycle;
      frames = peer_first_frames[PEER_B];
      if (frames < 21 || frames > 22)
        fail($sformatf("bench error: %0d frames to peer B sent at the retry limit, expected 21 or 22 with frames 23 and 24 still in the framer",
                       frames));
      while (fabric_credits != TX_CREDITS) begin
        @(posedge clk_core);
        if (cycle > limit_cycle + LIMIT_FRAMING_CYCLES)
          fail($sformatf("the fabric holds %0d flit_tx_ credits %0d cycles after the retry limit of peer B, expected %0d",
                         fabric_credits, cycle - limit_cycle, TX_CREDITS));
      end
      home_cycle = cycle;
      $display("retry limit %0d cycles after the retry timeout, every credit back %0d cycles later, %0d frames to peer B sent",
               limit_cycle - timeout_cycle, home_cycle - limit_cycle, frames);
      wait_irq_bit(IRQ_RETRY_LIMIT, 200);
      reg_expect(REG_IRQ_PEER, {24'h0, PEER_B}, 32'hffff_ffff);
      slice_peer_enabled[PEER_B] = 1'b0;

      // Only a frame offered before the limit may leave, once
      wait_cycles(400);
      if (peer_first_start[PEER_B] > limit_cycle)
        fail($sformatf("frame %0d to peer B started %0d cycles after the retry limit", peer_seen_max[PEER_B],
                       peer_first_start[PEER_B] - limit_cycle));
      if (slice_frame_sends[{PEER_B, 48'd1}] != 1)
        fail($sformatf("frame 1 to peer B was sent %0d times with RETRY_LIMIT 0", slice_frame_sends[{PEER_B, 48'd1}]));
      expect_counter(TX_DROPPED, 0);
      if (forget_tx_flits(PEER_B) != 96 - 4 * peer_first_frames[PEER_B])
        fail("bench error: the flits of the cancelled frames to peer B are not in the scoreboard");

      // The framer must still carry a frame to A whole
      set_case("frame to another peer after the retry limit");
      frames = peer_first_frames[PEER_A];
      fabric_push_write(PEER_A, 4);
      wait_first_frames(PEER_A, frames + 1, 1000);

      set_case("drain");
      peer_deaf[PEER_B] = 1'b0;
      finish_checks(6000);
    endtask

    // SCENARIO: RETRY LIMIT WITH A LONG BACKLOG
    task automatic test_retry_backlog();
      longint timeout_cycle;
      longint limit_cycle;
      longint last_cycle;
      longint start;
      int     credits;
      int     frames;
      start_link(128, 30, 0, 64);
      set_key_valid(16'h0001);
      peer_setup(PEER_B, 1'b1, 3'd0);

      // B never answers. Frames 1 to 19 take entries 0 to 18 in order. The MAC holds frame 18 after its beat 30, so
      // frame 19 is sealed and waits behind it when frame 1 reaches the limit.
      set_case("retry limit with frame 19 sealed behind a held frame");
      peer_deaf[PEER_B] = 1'b1;
      peer_silent[PEER_B] = 1'b1;
      fabric_push_write(PEER_B, 76);
      wait_first_frames(PEER_B, 1, 3000);
      timeout_cycle = slice_frame_end[{PEER_B, 48'd1}] + longint'(retry_timeout) * 64;
      wait_first_frames(PEER_B, 17, 3000);
      beat_stall_length = 1000000;
      beat_stall_at = 29;
      start = cycle;
      while (beat_stall_at >= 0) begin
        @(posedge clk_core);
        if (cycle - start > 1000)
          fail("bench error: frame 18 to peer B did not reach beat 30");
      end
      credits = fabric_credits;
      if (cycle + 200 > timeout_cycle || credits != TX_CREDITS - 19 || fabric_queue.size() > 0 || fabric_active)
        fail($sformatf("bench error: %0d credits with frame 18 held at cycle %0d, expected %0d at least 200 cycles before the retry timeout at %0d",
                       credits, cycle, TX_CREDITS - 19, timeout_cycle));

      // The first credit back marks the limit. Every entry but frame 18's is freed at once, and credits come one a cycle.
      while (fabric_credits == credits) begin
        @(posedge clk_core);
        if (cycle > timeout_cycle + 200)
          fail("no credit came back at the retry limit");
      end
      limit_cycle = cycle;
      while (fabric_credits < TX_CREDITS - 1) begin
        @(posedge clk_core);
        if (cycle > limit_cycle + 17 + LIMIT_FREE_CYCLES)
          fail($sformatf("the fabric holds %0d flit_tx_ credits %0d cycles after the retry limit of peer B with frame 18 held on mac_tx_, expected %0d",
                         fabric_credits, cycle - limit_cycle, TX_CREDITS - 1));
      end
      last_cycle = cycle;
      $display("retry limit %0d cycles after the retry timeout, last credit %0d cycles after the first", limit_cycle - timeout_cycle,
               last_cycle - limit_cycle);
      wait_irq_bit(IRQ_RETRY_LIMIT, 200);
      reg_expect(REG_IRQ_PEER, {24'h0, PEER_B}, 32'hffff_ffff);
      slice_peer_enabled[PEER_B] = 1'b0;
      while (cycle < limit_cycle + 300)
        @(posedge clk_core);
      if (fabric_credits != TX_CREDITS - 1)
        fail($sformatf("the fabric holds %0d flit_tx_ credits 300 cycles after the retry limit, expected %0d", fabric_credits,
                       TX_CREDITS - 1));

      // Frame 18 was offered before the limit and completes. Frame 19 must never leave.
      set_case("mac_tx_tready raised after the retry limit");
      frames = tx_frame_ends.size();
      tx_stall_left = 0;
      wait_first_frames(PEER_B, 18, 400);
      wait_credits_home(100);
      wait_cycles(400);
      if (tx_frame_ends.size() != frames + 1 || peer_first_frames[PEER_B] != 18)
        fail($sformatf("%0d frames left after the retry limit, expected only frame 18, which was already offered",
                       tx_frame_ends.size() - frames));
      if (slice_frame_sends[{PEER_B, 48'd1}] != 1)
        fail($sformatf("frame 1 to peer B was sent %0d times with RETRY_LIMIT 0", slice_frame_sends[{PEER_B, 48'd1}]));
      expect_counter(TX_DROPPED, 0);
      if (forget_tx_flits(PEER_B) != 4)
        fail("bench error: the flits of frame 19 are not in the scoreboard");

      set_case("drain");
      peer_deaf[PEER_B] = 1'b0;
      finish_checks(6000);
    endtask

    // SCENARIO: RETRY LIMIT WITH SINGLE-FLIT ENTRIES BEHIND A HELD FRAME
    // Each flit is queued once the last beat of the one before has been sampled, so that with PACK_TIMEOUT 0 it closes
    // an entry of its own.
    task automatic fabric_push_alone(logic [7:0] peer, int count);
      longint start;
      for (int i = 0; i < count; i++) begin
        fabric_push_write(peer, 1);
        start = cycle;
        while (fabric_queue.size() > 0 || fabric_active) begin
          @(posedge clk_core);
          if (cycle - start > 100)
            fail($sformatf("bench error: a single flit to peer %h was not sent within 100 cycles", peer));
        end
        wait_cycles(2);
      end
    endtask

    // Frame 1 to A is never acknowledged, and mac_tx_tready falls as it ends. Single flits then take one entry each,
    // first to B and then to A, while the first frame to B is offered and held. A's retry limit must free every
    // entry of A wherever it waits, so that only B's entries still hold credits 300 cycles later.
    task automatic retry_behind_held_frame(string name, int other_entries, int limit_entries);
      block_t header;
      longint timeout_cycle;
      longint limit_cycle;
      int     credits;
      int     frames;
      start_link(128, 12, 0, 0);
      set_key_valid(16'h0001);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd0);

      set_case(name);
      peer_deaf[PEER_A] = 1'b1;
      peer_silent[PEER_A] = 1'b1;
      stall_length = 1000000;
      stall_after_frame = 1'b1;
      fabric_push_write(PEER_A, 1);
      wait_first_frames(PEER_A, 1, 3000);
      timeout_cycle = slice_frame_end[{PEER_A, 48'd1}] + longint'(retry_timeout) * 64;
      fabric_push_alone(PEER_B, other_entries);
      fabric_push_alone(PEER_A, limit_entries);
      wait_cycles(12);
      while (!tx_in_frame && cycle + 200 <= timeout_cycle)
        @(posedge clk_core);

      // One entry per flit, and the first frame to B held at its first beat
      credits = fabric_credits;
      header = beats_to_block(mac_tx_tdata, 64'h0);
      if (cycle + 200 > timeout_cycle || credits != TX_CREDITS - 1 - other_entries - limit_entries)
        fail($sformatf("bench error: %0d credits at cycle %0d, expected %0d at least 200 cycles before the retry timeout at %0d",
                       credits, cycle, TX_CREDITS - 1 - other_entries - limit_entries, timeout_cycle));
      if (!tx_in_frame || tx_beat != 0 || tx_stall_left == 0 || header[127] || header[111:104] != PEER_B)
        fail("bench error: the first frame to peer B is not offered and held at its first beat");

      // The first credit back marks the limit
      while (fabric_credits == credits) begin
        @(posedge clk_core);
        if (cycle > timeout_cycle + 400)
          fail("no credit came back at the retry limit");
      end
      limit_cycle = cycle;
      if (!tx_in_frame || tx_beat != 0 || peer_first_frames[PEER_A] != 1 || peer_first_frames[PEER_B] != 0)
        fail("bench error: the retry limit fell after a frame other than frame 1 to A had left, or with the frame to B not held");

      while (cycle < limit_cycle + 300)
        @(posedge clk_core);
      $display("retry limit %0d cycles after the retry timeout, %0d flit_tx_ credits 300 cycles later",
               limit_cycle - timeout_cycle, fabric_credits);
      if (fabric_credits != TX_CREDITS - other_entries)
        fail($sformatf("the fabric holds %0d flit_tx_ credits 300 cycles after the retry limit of peer A, with B's %0d entries held behind mac_tx_, expected %0d",
                       fabric_credits, other_entries, TX_CREDITS - other_entries));
      wait_irq_bit(IRQ_RETRY_LIMIT, 200);
      reg_expect(REG_IRQ_PEER, {24'h0, PEER_A}, 32'hffff_ffff);
      slice_peer_enabled[PEER_A] = 1'b0;
      expect_counter(TX_DROPPED, 0);

      // B's frames leave, and none of A's
      while (cycle < limit_cycle + 600)
        @(posedge clk_core);
      set_case("mac_tx_tready raised after the retry limit");
      frames = tx_frame_ends.size();
      tx_stall_left = 0;
      wait_first_frames(PEER_B, other_entries, 3000);
      wait_credits_home(1000);
      wait_cycles(300);
      if (peer_first_frames[PEER_A] != 1 || slice_frame_sends[{PEER_A, 48'd1}] != 1 ||
          tx_frame_ends.size() != frames + other_entries)
        fail($sformatf("%0d frames left after the retry limit, expected the %0d frames to B only", tx_frame_ends.size() - frames,
                       other_entries));
      expect_counter(TX_DROPPED, 0);
      if (forget_tx_flits(PEER_A) != limit_entries)
        fail("bench error: the flits of A's single-flit entries are not in the scoreboard");

      set_case("drain");
      finish_checks(6000);
    endtask

    // Sixteen entries of A wait to be numbered behind B's, whose next frame waits for an encryption context and so
    // for mac_tx_.
    task automatic test_retry_marked();
      retry_behind_held_frame("retry limit with sixteen entries of A waiting behind ten of B", 10, 16);
    endtask

    // B's first frame is held on mac_tx_ and the next four fill the queue behind it, so B's sixth frame waits to be
    // sealed while A's first entry is being encrypted beside it.
    task automatic test_retry_context();
      retry_behind_held_frame("retry limit with an entry of A encrypted beside a frame of B waiting for room", 6, 2);
    endtask

    // SCENARIO: READ TAG REISSUED WHILE A STALE RESPONSE IS VERIFIED
    // A's response for tag t verifies at cycle V, and the fabric, which gave t up, sends a new request with t to B whose
    // first beat is at V + k. A's response must be dropped and B's must retire t. Every frame here is uncontended, so
    // the verdict follows the last beat by the latency measured on a frame of the same form.
    task automatic test_tag_reissue();
      rx_item_t item;
      int       tags [9];
      int       tag;
      int       delay;
      int       drops;
      int       latency;
      int       ends;
      longint   verdict_cycle;
      longint   start;
      start_link(16'hffff, 64, 7, 16);
      set_key_valid(16'h0001);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd0);
      peer_retry_cycles = 1000000;

      set_case("requests to peer A acknowledged");
      peer_serves[PEER_A] = 1'b0;
      foreach (tags[k]) begin
        tags[k] = free_tag();
        fabric_push_read(PEER_A, 8'(tags[k]));
      end
      wait_credits_home(4000);
      peer_push(PEER_A, make_flit(OP_WRITE, 8'h00, PEER_A), 1'b0);
      peer_push(PEER_A, make_flit(OP_WRITE, 8'h00, PEER_A), 1'b0);
      send_rx(peer_frame(PEER_A, 1'b0, 2));
      wait_delivered(2000);
      latency = verdict_last_latency;

      for (int k = 0; k < 9; k++) begin
        set_case($sformatf("stale response, tag reissued at V+%0d", k));
        peer_push(PEER_A, make_flit(OP_RESPONSE, 8'(tags[k]), PEER_A), 1'b1);
        peer_push(PEER_A, make_flit(OP_WRITE, 8'h00, PEER_A), 1'b0);
        item = peer_frame(PEER_A, 1'b0, 2);
        ends = rx_frame_ends.size();
        send_rx(item);
        start = cycle;
        while (rx_frame_ends.size() == ends) begin
          @(posedge clk_core);
          if (cycle - start > 1000)
            fail("bench error: the frame with the stale response was not taken");
        end
        verdict_cycle = rx_frame_ends[ends] + latency;
        fabric_hold_until = verdict_cycle + k - 1;
        fabric_push_read(PEER_B, 8'(tags[k]));
        wait_verdicts(1000);
        if (verdict_last_cycle != verdict_cycle)
          fail($sformatf("bench error: verdict %0d cycles after the last beat, %0d for the same frame before",
                         verdict_last_latency, latency));
        while (fabric_queue.size() > 0)
          @(posedge clk_core);
        if (fabric_last_start[PEER_B] + 1 != verdict_cycle + k)
          fail($sformatf("bench error: the request to peer B started %0d cycles after the verdict, expected %0d",
                         fabric_last_start[PEER_B] + 1 - verdict_cycle, k));
        fabric_hold_until = 0;
        start = cycle;
        while (request_pending || tag_outstanding[tags[k]] || slice_expected.size() > 0) begin
          @(posedge clk_core);
          settle_drops();
          if (cycle - start > 3000)
            fail($sformatf("peer B's response never retired tag %h", tags[k]));
        end
        expect_counter(RESPONSE_DROP, k + 1);
        wait_cycles(100);
      end

      // A response that retires its tag sets the delay D from the verdict to its first beat on flit_rx_.
      set_case("response delivered after its verdict");
      tag = free_tag();
      fabric_push_read(PEER_A, 8'(tag));
      wait_first_frames(PEER_A, peer_first_frames[PEER_A] + 1, 3000);
      wait_cycles(peer_ack_delay + 100);
      wait_delivered(2000);
      peer_push(PEER_A, make_flit(OP_RESPONSE, 8'(tag), PEER_A), 1'b0);
      peer_push(PEER_A, make_flit(OP_WRITE, 8'h00, PEER_A), 1'b0);
      send_rx(peer_frame(PEER_A, 1'b0, 2));
      wait_delivered(2000);
      if (tag_outstanding[tag])
        fail($sformatf("peer A's response did not retire tag %h", tag));
      delay = int'(retire_last_cycle - verdict_last_cycle);
      drops = $size(tags);
      $display("tag reissue: a response's first beat follows its verdict by %0d cycles", delay);

      // The tag is outstanding with B, and the fabric gives it up and sends it to A at V + D - 1 and then at V + D. A's
      // response counts the first request and retires the tag. The second shares the response's first cycle, so the
      // response is dropped and the tag stays with A.
      peer_serves[PEER_B] = 1'b0;
      for (int offset = -1; offset <= 0; offset++) begin
        if (offset < 0)
          set_case("stale response, tag reissued to the same peer at V+D-1");
        else
          set_case("stale response, tag reissued to the same peer at V+D");
        tag = free_tag();
        fabric_push_read(PEER_B, 8'(tag));
        wait_first_frames(PEER_B, peer_first_frames[PEER_B] + 1, 3000);
        wait_cycles(peer_ack_delay + 100);
        wait_delivered(2000);
        peer_push(PEER_A, make_flit(OP_RESPONSE, 8'(tag), PEER_A), offset == 0);
        peer_push(PEER_A, make_flit(OP_WRITE, 8'h00, PEER_A), 1'b0);
        ends = rx_frame_ends.size();
        send_rx(peer_frame(PEER_A, 1'b0, 2));
        start = cycle;
        while (rx_frame_ends.size() == ends) begin
          @(posedge clk_core);
          if (cycle - start > 1000)
            fail("bench error: the frame with the response was not taken");
        end
        verdict_cycle = rx_frame_ends[ends] + latency;
        fabric_hold_until = verdict_cycle + delay + offset - 1;
        fabric_push_read(PEER_A, 8'(tag));
        wait_verdicts(1000);
        while (fabric_queue.size() > 0 || request_pending)
          @(posedge clk_core);
        if (verdict_last_cycle != verdict_cycle || fabric_last_start[PEER_A] + 1 != verdict_cycle + delay + offset)
          fail($sformatf("bench error: verdict at V + %0d and the request to peer A at V + %0d, expected V and V + %0d",
                         verdict_last_cycle - verdict_cycle, fabric_last_start[PEER_A] + 1 - verdict_cycle, delay + offset));
        fabric_hold_until = 0;
        wait_delivered(2000);
        settle_drops();
        if (offset < 0) begin
          if (tag_outstanding[tag] || retire_last_cycle != verdict_cycle + delay)
            fail($sformatf("a request one cycle ahead of the response did not let it retire tag %h", tag));
          expect_counter(RESPONSE_DROP, drops);

          // The retire must also clear the tag inside the slice, so a second response is dropped.
          peer_push(PEER_A, make_flit(OP_RESPONSE, 8'(tag), PEER_A), 1'b1);
          peer_push(PEER_A, make_flit(OP_WRITE, 8'h00, PEER_A), 1'b0);
          send_rx(peer_frame(PEER_A, 1'b0, 2));
          wait_delivered(2000);
          drops++;
          expect_counter(RESPONSE_DROP, drops);
        end else begin
          if (!tag_outstanding[tag] || tag_owner[tag] != PEER_A)
            fail("bench error: the model does not hold the tag with peer A");
          drops++;
          expect_counter(RESPONSE_DROP, drops);
          peer_push(PEER_A, make_flit(OP_RESPONSE, 8'(tag), PEER_A), 1'b0);
          peer_push(PEER_A, make_flit(OP_WRITE, 8'h00, PEER_A), 1'b0);
          send_rx(peer_frame(PEER_A, 1'b0, 2));
          wait_delivered(2000);
          if (tag_outstanding[tag])
            fail($sformatf("the request that shared the response's first cycle did not keep tag %h outstanding", tag));
        end
        wait_cycles(100);
      end
      peer_serves[PEER_B] = 1'b1;

      // The tag is outstanding with A and is reissued to B at V + D. A's response still finds it with A and retires it,
      // and B's request stays outstanding until B's own response.
      set_case("response from the old peer, tag reissued at V+D");
      tag = free_tag();
      fabric_push_read(PEER_A, 8'(tag));
      wait_first_frames(PEER_A, peer_first_frames[PEER_A] + 1, 3000);
      wait_cycles(peer_ack_delay + 100);
      wait_delivered(2000);
      peer_push(PEER_A, make_flit(OP_RESPONSE, 8'(tag), PEER_A), 1'b0);
      peer_push(PEER_A, make_flit(OP_WRITE, 8'h00, PEER_A), 1'b0);
      ends = rx_frame_ends.size();
      send_rx(peer_frame(PEER_A, 1'b0, 2));
      start = cycle;
      while (rx_frame_ends.size() == ends) begin
        @(posedge clk_core);
        if (cycle - start > 1000)
          fail("bench error: the frame with the response was not taken");
      end
      verdict_cycle = rx_frame_ends[ends] + latency;
      fabric_hold_until = verdict_cycle + delay - 1;
      fabric_push_read(PEER_B, 8'(tag));
      wait_verdicts(1000);
      while (fabric_queue.size() > 0 || request_pending)
        @(posedge clk_core);
      if (verdict_last_cycle != verdict_cycle || fabric_last_start[PEER_B] + 1 != verdict_cycle + delay)
        fail($sformatf("bench error: verdict at V + %0d and the request to peer B at V + %0d, expected V and V + %0d",
                       verdict_last_cycle - verdict_cycle, fabric_last_start[PEER_B] + 1 - verdict_cycle, delay));
      fabric_hold_until = 0;
      wait_delivered(2000);
      if (retire_last_cycle != verdict_cycle + delay || !tag_outstanding[tag] || tag_owner[tag] != PEER_B)
        fail($sformatf("peer A's response did not retire tag %h in the cycle of B's request", tag));
      start = cycle;
      while (tag_outstanding[tag] || slice_expected.size() > 0) begin
        @(posedge clk_core);
        settle_drops();
        if (cycle - start > 3000)
          fail($sformatf("peer B's response never retired tag %h", tag));
      end
      expect_counter(RESPONSE_DROP, drops);

      set_case("drain");
      reg_write(REG_ACK_DELAY, 64);
      ack_delay = 64;
      peer_serves[PEER_A] = 1'b1;
      finish_checks(8000);
    endtask

    // SCENARIO: RESPONSE TO DROP WHILE FLIT_RX_ CREDIT IS SHORT
    task automatic test_response_credit();
      rx_item_t    item;
      logic [31:0] accepted;
      logic [31:0] discarded;
      logic [31:0] dropped;
      logic [31:0] value;
      int          tag;
      start_link(128, 64, 7, 64);
      set_key_valid(16'h0001);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_retry_cycles = 1000000;

      // The slice spends every credit it holds, and the fabric then grants exactly one.
      set_case("slice credit spent");
      rx_credit_percent = 0;
      wait_cycles(2);
      while (rx_credits_held > 0) begin
        send_rx(peer_write_frame(PEER_A, rx_credits_held < 4 ? rx_credits_held : 4));
        wait_delivered(2000);
      end
      rx_credit_limit = 1;
      rx_credit_percent = 100;
      while (rx_credits_held == 0)
        @(posedge clk_core);
      rx_credit_percent = 0;
      rx_credit_limit = RX_CREDIT_MAX;

      // Frame A carries an ordinary flit and a response for a tag that is not outstanding, and frame B follows it at once.
      set_case("response dropped without credit");
      read_counter(RX_ACCEPTED, accepted);
      read_counter(RX_DISCARD, discarded);
      read_counter(RESPONSE_DROP, dropped);
      tag = free_tag();
      peer_push(PEER_A, make_flit(OP_WRITE, 8'h00, PEER_A), 1'b0);
      peer_push(PEER_A, make_flit(OP_RESPONSE, 8'(tag), PEER_A), 1'b1);
      item = peer_frame(PEER_A, 1'b0, 2);
      send_rx(item);
      send_rx(peer_write_frame(PEER_A, 2));
      wait_verdicts(1000);
      wait_cycles(600);
      read_counter(RESPONSE_DROP, value);
      if (value != dropped + 1)
        fail($sformatf("RESPONSE_DROP rose by %0d with no credit left, expected 1", value - dropped));
      read_counter(RX_DISCARD, value);
      if (value != discarded)
        fail($sformatf("RX_DISCARD rose by %0d, expected 0: the frame behind the dropped response was discarded",
                       value - discarded));
      read_counter(RX_ACCEPTED, value);
      if (value != accepted + 2)
        fail($sformatf("RX_ACCEPTED rose by %0d, expected 2", value - accepted));

      set_case("drain");
      rx_credit_percent = 100;
      finish_checks(6000);
    endtask

    // SCENARIO: SHORT FRAME RIGHT BEHIND A GOOD ONE
    // No transmit frame competes for the hash unit, so every verdict is measured against the limit. The good frames
    // use slot 0, and the short frames alternate between slots 1 and 2, so each short frame that passes its header
    // check has its key context fetched.
    task automatic test_verdict_short();
      rx_item_t item;
      int       lengths [6];
      int       count;
      start_link(16'hffff, 1000, 7, 64);
      load_key(1, random_key());
      load_key(2, random_key());
      set_key_valid(16'h0007);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd1);
      peer_retry_cycles = 1000000;

      // The short frame's first beat is offered 1 to 8 cycles after the good frame's last beat was taken.
      set_case("short frame behind a good one");
      lengths = '{1, 2, 3, 4, 5, 40};
      verdict_measure = 1'b1;
      count = 0;
      foreach (lengths[i]) begin
        for (int gap = 1; gap <= 8; gap++) begin
          case_name = $sformatf("%0d-beat frame %0d cycles behind a good one", lengths[i], gap);
          send_rx(peer_write_frame(PEER_A, 1));
          item = (count % 2 == 0) ? forged_frame(PEER_A, NODE, 4'd1, 1'b1) : forged_frame(PEER_B, NODE, 4'd2, 1'b0);
          item.length = lengths[i];
          item.pause_beat = 0;
          item.pause_cycles = gap - 1;
          send_rx(item);
          wait_verdicts(2000);
          count++;
        end
      end
      verdict_measure = 1'b0;
      wait_delivered(2000);
      expect_counter(RX_HEADER_DROP, count);

      set_case("drain");
      reg_write(REG_ACK_DELAY, 64);
      ack_delay = 64;
      finish_checks(6000);
    endtask

    // SCENARIO: ACKNOWLEDGEMENT-ONLY FRAME HELD BEHIND MAC_TX_
    // The acknowledgement-only frame to the peer is sealed and waits behind a data frame to C held on mac_tx_. The peer
    // is then disabled, or its slot cleared in KEY_VALID, and the frame must not leave.
    task automatic ack_held_case(logic [7:0] peer, bit clear_valid);
      logic [31:0] config_value;
      logic [31:0] ack_low;
      longint      start;
      int          count;
      start_link(16, 64, 7, 64);
      load_key(2, random_key());
      set_key_valid(16'h0005);
      peer_setup(peer, 1'b1, clear_valid ? 3'd1 : 3'd0);
      peer_setup(PEER_C, 1'b1, 3'd0);

      set_case(clear_valid ? "slot cleared while its acknowledgement-only frame waits" :
                             "peer disabled while its acknowledgement-only frame waits");
      tx_stall_left = 1000000;
      fabric_push_write(PEER_C, 4);
      start = cycle;
      while (!tx_in_frame) begin
        @(posedge clk_core);
        if (cycle - start > 2000)
          fail("bench error: the frame to peer C was not offered on mac_tx_");
      end
      count = peer_ack_only_seen[peer];
      send_rx(peer_write_frame(peer, 1));
      wait_verdicts(1000);
      wait_cycles(400);
      reg_write(REG_PEER_INDEX, {24'h0, peer});
      reg_write(REG_PEER_CMD, 32'h2);
      reg_read(REG_PEER_CONFIG, config_value);
      reg_read(REG_PEER_ACK_LO, ack_low);
      if (ack_low != peer_ack_only_expected[peer][31:0] + 1)
        fail($sformatf("bench error: PEER_ACK of peer %h reads %0d, so no acknowledgement-only frame is waiting", peer,
                       ack_low));
      if (clear_valid) begin
        set_key_valid(key_valid & ~16'h0004);
      end else begin
        reg_write(REG_PEER_CONFIG, config_value & ~32'h8);
        reg_write(REG_PEER_CMD, 32'h1);
        slice_peer_enabled[peer] = 1'b0;
      end
      ack_only_guard = 1'b1;
      wait_cycles(50);
      tx_stall_left = 0;
      wait_first_frames(PEER_C, 1, 400);
      wait_cycles(400);
      if (peer_ack_only_seen[peer] != count)
        fail($sformatf("the acknowledgement-only frame to peer %h was sent", peer));
      ack_only_guard = 1'b0;
      expect_counter(TX_ACK_ONLY, expected_counter[TX_ACK_ONLY]);

      set_case("drain");
      peer_silent[peer] = 1'b1;
      forget_peer_frames(peer);
      finish_checks(6000);
    endtask

    task automatic test_ack_disabled();
      ack_held_case(PEER_A, 1'b0);
    endtask

    task automatic test_ack_invalid();
      ack_held_case(PEER_B, 1'b1);
    endtask

    // SCENARIO: ACKNOWLEDGEMENT OF A QUEUED RETRANSMISSION
    task automatic test_ack_queued();
      block_t header;
      longint due_cycle;
      longint verdict_cycle;
      longint credit_cycle;
      longint resend_cycle;
      longint start;
      int     credits;
      start_link(128, 4, 3, 64);
      set_key_valid(16'h0001);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd0);

      // A holds back its acknowledgement of frame 1. The MAC holds the frame to B after its beat 30, so frame 1 falls
      // due while that frame is still on mac_tx_.
      set_case("acknowledgement of a retransmission queued behind a held frame");
      peer_ack_hold[PEER_A] = 1'b1;
      peer_ack_frozen[PEER_A] = '0;
      fabric_push_write(PEER_A, 4);
      wait_first_frames(PEER_A, 1, 3000);
      due_cycle = slice_frame_end[{PEER_A, 48'd1}] + longint'(retry_timeout) * 64;
      beat_stall_length = 1000000;
      beat_stall_at = 29;
      fabric_push_write(PEER_B, 4);
      start = cycle;
      while (beat_stall_at >= 0) begin
        @(posedge clk_core);
        if (cycle - start > 2000)
          fail("bench error: the frame to peer B did not reach beat 30");
      end
      header = beats_to_block(tx_frame[0], tx_frame[1]);
      if (header[127] || header[111:104] != PEER_B || cycle >= due_cycle)
        fail($sformatf("bench error: frame %h held at cycle %0d, expected the frame to peer B before cycle %0d", header,
                       cycle, due_cycle));

      // The acknowledgement of frame 1 arrives 400 cycles after it fell due
      while (cycle < due_cycle + 360)
        @(posedge clk_core);
      credits = fabric_credits;
      if (credits != TX_CREDITS - 2 || slice_frame_sends[{PEER_A, 48'd1}] != 1)
        fail($sformatf("bench error: %0d credits and %0d sends of frame 1 before the acknowledgement, expected %0d and 1",
                       credits, slice_frame_sends[{PEER_A, 48'd1}], TX_CREDITS - 2));
      peer_ack_frozen[PEER_A] = 48'd1;
      send_rx(peer_frame(PEER_A, 1'b1, 0));
      wait_verdicts(400);
      verdict_cycle = verdict_last_cycle;
      if (!verdict_last_ok || tx_beat != 30 || tx_stall_left == 0)
        fail("bench error: the acknowledgement did not verify while the frame to peer B was held after beat 30");

      // Frame 1's entry is not on mac_tx_, so its credit must come back at the verdict, and its retransmission must
      // never start.
      credit_cycle = -1;
      resend_cycle = -1;
      while (cycle < verdict_cycle + 700 && resend_cycle < 0) begin
        if (credit_cycle < 0 && fabric_credits > credits)
          credit_cycle = cycle;
        if (cycle == verdict_cycle + 100)
          tx_stall_left = 0;
        if (tx_in_frame && tx_beat >= 2) begin
          header = beats_to_block(tx_frame[0], tx_frame[1]);
          if (!header[127] && header[111:104] == PEER_A && header[103:56] == 48'd1)
            resend_cycle = tx_start_cycle;
        end
        @(posedge clk_core);
      end
      $display("acknowledgement of frame 1: credit back %0d cycles after the verdict, frame 1 started again %0d cycles after it (-1: never)",
               credit_cycle < 0 ? -1 : credit_cycle - verdict_cycle, resend_cycle < 0 ? -1 : resend_cycle - verdict_cycle);
      if (resend_cycle >= 0)
        fail($sformatf("frame 1 to peer A started again %0d cycles after the verdict of the acknowledgement that released it, while its retransmission was still queued behind the held frame to peer B",
                       resend_cycle - verdict_cycle));
      if (credit_cycle < 0 || credit_cycle > verdict_cycle + ACK_FREE_CYCLES)
        fail($sformatf("the credit of frame 1 to peer A was not back %0d cycles after the verdict of its acknowledgement",
                       ACK_FREE_CYCLES));
      if (peer_first_frames[PEER_B] != 1)
        fail("the frame to peer B did not complete after mac_tx_tready rose");

      set_case("drain");
      finish_checks(6000);
    endtask

    // SCENARIO: ACKNOWLEDGEMENT OF A QUEUED RETRANSMISSION BEHIND A LONG BACKLOG
    task automatic test_ack_backlog();
      block_t header;
      longint due_cycle;
      longint verdict_cycle;
      longint credit_cycle;
      longint resend_cycle;
      longint start;
      int     credits;
      start_link(128, 28, 3, 64);
      set_key_valid(16'h0001);
      peer_setup(PEER_A, 1'b1, 3'd0);
      peer_setup(PEER_B, 1'b1, 3'd0);

      // A holds back its acknowledgements while frames 1 to 19 take entries 0 to 18 in order, then acknowledges frames
      // 1 to 18 only. The MAC holds the frame to B after its beat 30, so frame 19 falls due while that frame is still
      // on mac_tx_.
      set_case("acknowledgement of a retransmission queued behind a held frame, after a long backlog");
      peer_ack_hold[PEER_A] = 1'b1;
      peer_ack_frozen[PEER_A] = '0;
      fabric_push_write(PEER_A, 76);
      wait_first_frames(PEER_A, 19, 3000);
      due_cycle = slice_frame_end[{PEER_A, 48'd19}] + longint'(retry_timeout) * 64;
      if (cycle >= slice_frame_end[{PEER_A, 48'd1}] + longint'(retry_timeout) * 64 - 200 || fabric_credits != TX_CREDITS - 19)
        fail($sformatf("bench error: %0d credits with frame 19 sent at cycle %0d, expected %0d at least 200 cycles before frame 1 falls due",
                       fabric_credits, cycle, TX_CREDITS - 19));

      // Frames 1 to 18 acknowledged
      peer_ack_frozen[PEER_A] = 48'd18;
      send_rx(peer_frame(PEER_A, 1'b1, 0));
      wait_verdicts(400);
      wait_cycles(100);
      if (fabric_credits != TX_CREDITS - 1)
        fail($sformatf("the fabric holds %0d flit_tx_ credits after frames 1 to 18 were acknowledged, expected %0d",
                       fabric_credits, TX_CREDITS - 1));

      // Frame to B held before frame 19 falls due
      while (cycle < due_cycle - 800)
        @(posedge clk_core);
      beat_stall_length = 1000000;
      beat_stall_at = 29;
      fabric_push_write(PEER_B, 4);
      start = cycle;
      while (beat_stall_at >= 0) begin
        @(posedge clk_core);
        if (cycle - start > 2000)
          fail("bench error: the frame to peer B did not reach beat 30");
      end
      header = beats_to_block(tx_frame[0], tx_frame[1]);
      if (header[127] || header[111:104] != PEER_B || cycle >= due_cycle)
        fail($sformatf("bench error: frame %h held at cycle %0d, expected the frame to peer B before cycle %0d", header,
                       cycle, due_cycle));

      // The acknowledgement of frame 19 arrives 360 cycles after it fell due
      while (cycle < due_cycle + 360)
        @(posedge clk_core);
      credits = fabric_credits;
      if (credits != TX_CREDITS - 2 || slice_frame_sends[{PEER_A, 48'd19}] != 1)
        fail($sformatf("bench error: %0d credits and %0d sends of frame 19 before the acknowledgement, expected %0d and 1",
                       credits, slice_frame_sends[{PEER_A, 48'd19}], TX_CREDITS - 2));
      peer_ack_frozen[PEER_A] = 48'd19;
      send_rx(peer_frame(PEER_A, 1'b1, 0));
      wait_verdicts(400);
      verdict_cycle = verdict_last_cycle;
      if (!verdict_last_ok || tx_beat != 30 || tx_stall_left == 0)
        fail("bench error: the acknowledgement did not verify while the frame to peer B was held after beat 30");

      // Frame 19's entry is not on mac_tx_, so its credit must come back at the verdict, and its retransmission must
      // never start.
      credit_cycle = -1;
      resend_cycle = -1;
      while (cycle < verdict_cycle + 700 && resend_cycle < 0) begin
        if (credit_cycle < 0 && fabric_credits > credits)
          credit_cycle = cycle;
        if (cycle == verdict_cycle + 100)
          tx_stall_left = 0;
        if (tx_in_frame && tx_beat >= 2) begin
          header = beats_to_block(tx_frame[0], tx_frame[1]);
          if (!header[127] && header[111:104] == PEER_A && header[103:56] == 48'd19)
            resend_cycle = tx_start_cycle;
        end
        @(posedge clk_core);
      end
      $display("acknowledgement of frame 19: credit back %0d cycles after the verdict, frame 19 started again %0d cycles after it (-1: never)",
               credit_cycle < 0 ? -1 : credit_cycle - verdict_cycle, resend_cycle < 0 ? -1 : resend_cycle - verdict_cycle);
      if (resend_cycle >= 0)
        fail($sformatf("frame 19 to peer A started again %0d cycles after the verdict of the acknowledgement that released it, while its retransmission was still queued behind the held frame to peer B",
                       resend_cycle - verdict_cycle));
      // The release walks the entries one a cycle, so entry 18 may take up to 27 cycles longer than entry 0.
      if (credit_cycle < 0 || credit_cycle > verdict_cycle + ACK_FREE_CYCLES + TX_CREDITS)
        fail($sformatf("the credit of frame 19 to peer A was not back %0d cycles after the verdict of its acknowledgement",
                       ACK_FREE_CYCLES + TX_CREDITS));
      if (peer_first_frames[PEER_B] != 1)
        fail("the frame to peer B did not complete after mac_tx_tready rose");

      set_case("drain");
      finish_checks(6000);
    endtask

    task automatic run(string name);
      case (name)
        "workload":   begin watchdog_cycles = cycle + 60000;  test_workload();   end
        "verdict":    begin watchdog_cycles = cycle + 60000;  test_verdict();    end
        "order":      begin watchdog_cycles = cycle + 120000; test_order();      end
        "keys":       begin watchdog_cycles = cycle + 150000; test_keys();       end
        "rollover":   begin watchdog_cycles = cycle + 100000; test_rollover();   end
        "retry":      begin watchdog_cycles = cycle + 100000; test_retry();      end
        "ack":        begin watchdog_cycles = cycle + 150000; test_ack();        end
        "interleave": begin watchdog_cycles = cycle + 100000; test_interleave(); end
        "registers":  begin watchdog_cycles = cycle + 60000;  test_registers();  end
        "reset_core": begin watchdog_cycles = cycle + 150000; test_reset_core(); end
        "reset_ahb":  begin watchdog_cycles = cycle + 150000; test_reset_ahb();  end
        "stress":     begin watchdog_cycles = cycle + 150000; test_stress();     end
        "stale_ack":  begin watchdog_cycles = cycle + 40000;  test_stale_ack();  end
        "retry_open":      begin watchdog_cycles = cycle + 20000; test_retry_open();      end
        "retry_queued":    begin watchdog_cycles = cycle + 20000; test_retry_queued();    end
        "tag_reissue":     begin watchdog_cycles = cycle + 40000; test_tag_reissue();     end
        "response_credit": begin watchdog_cycles = cycle + 30000; test_response_credit(); end
        "verdict_short":   begin watchdog_cycles = cycle + 30000; test_verdict_short();   end
        "ack_disabled":    begin watchdog_cycles = cycle + 20000; test_ack_disabled();    end
        "ack_invalid":     begin watchdog_cycles = cycle + 20000; test_ack_invalid();     end
        "ack_queued":      begin watchdog_cycles = cycle + 20000; test_ack_queued();      end
        "retry_numbering": begin watchdog_cycles = cycle + 20000; test_retry_numbering(); end
        "retry_framing":   begin watchdog_cycles = cycle + 20000; test_retry_framing();   end
        "retry_backlog":   begin watchdog_cycles = cycle + 20000; test_retry_backlog();   end
        "retry_marked":    begin watchdog_cycles = cycle + 20000; test_retry_marked();    end
        "retry_context":   begin watchdog_cycles = cycle + 20000; test_retry_context();   end
        "ack_backlog":     begin watchdog_cycles = cycle + 20000; test_ack_backlog();     end
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  // KNOWN FRAMES
  // Frames sealed by the reference model in model/ are opened and sealed again here, and must match bit for bit.
  // A key is given as its 16 key-store words, and rk0 followed by rk1 is the AES-256 key itself.
  logic [63:0] known_words [1024];

  function automatic void known_frames_check();
    int          index;
    int          keys;
    int          frames;
    int          opened;
    logic [3:0]  slots [4];
    schedule_t   schedules [4];
    block_t      word;
    block_t      header;
    frame_t      frame;
    payload_t    plain;
    foreach (known_words[i])
      known_words[i] = 'x;
    $readmemh("tests/cases/known_frames.hex", known_words);
    if ($isunknown(known_words[0]) || $isunknown(known_words[1]) || known_words[0] == 0 || known_words[0] > 4 ||
        known_words[1] == 0)
      fail("tests/cases/known_frames.hex is missing or has no keys or frames");
    keys = int'(known_words[0]);
    frames = int'(known_words[1]);
    index = 2;
    for (int k = 0; k < keys; k++) begin
      slots[k] = known_words[index][3:0];
      index++;
      schedules[k] = expand_key({known_words[index], known_words[index + 1], known_words[index + 2], known_words[index + 3]});
      for (int w = 0; w < 16; w++) begin
        word = {known_words[index + 2 * w], known_words[index + 2 * w + 1]};
        if (word !== key_store_word(schedules[k], w))
          fail($sformatf("known frames: key %0d word %0d is %h, expected %h", k, w, word, key_store_word(schedules[k], w)));
      end
      index += 32;
    end
    for (int f = 0; f < frames; f++) begin
      for (int b = 0; b < 36; b++)
        frame[b] = known_words[index + b];
      if ($isunknown(frame))
        fail($sformatf("known frames: frame %0d is incomplete", f));
      index += 36;
      opened = 0;
      for (int k = 0; k < keys; k++) begin
        if (open_frame(schedules[k], frame, plain)) begin
          opened++;
          header = frame_header(frame);
          if (slots[k][0] != header[126])
            fail($sformatf("known frames: frame %0d opens under the key of slot %0d, whose phase differs", f, slots[k]));
          if (seal_frame(schedules[k], frame_header(frame), plain) != frame)
            fail($sformatf("known frames: frame %0d sealed again differs", f));
        end
      end
      if (opened != 1)
        fail($sformatf("known frames: frame %0d verifies under %0d keys, expected exactly one", f, opened));
    end
  endfunction

  // MAIN
  initial begin
    int   errors;
    Bench bench;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 32'h1;
    errors = known_answer_errors();
    if (errors != 0)
      fail($sformatf("%0d known-answer checks of the bench's AES-256 and GCM failed", errors));
    known_frames_check();
    #1;
    // A run may name several tests, separated by commas: each starts from power-on.
    bench = new;
    begin
      string name;
      name = "";
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          bench.run(name);
          $display("[%0d] %s done", cycle, name);
          name = "";
        end else begin
          name = {name, test_name.substr(i, i)};
        end
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
