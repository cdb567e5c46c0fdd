module rx_sequence_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  localparam logic [47:0] LAST_NUMBER = 48'hffff_ffff_ffff;

  // DEVICE SIGNALS
  logic [7:0]  key_phase = 8'b0000_0100;
  logic [15:0] key_valid = 16'hffff;
  logic [15:0] ack_delay = 16'd2000;
  logic        init_busy;
  logic        number_request_valid = 1'b0;
  logic        number_request_ready;
  logic [7:0]  number_request_peer = '0;
  logic        number_response_valid;
  logic        number_response_ok;
  logic [47:0] number_response_number;
  logic [3:0]  number_response_slot;
  logic [47:0] number_response_ack;
  logic        ack_frame_valid;
  logic        ack_frame_ready = 1'b1;
  logic [7:0]  ack_frame_peer;
  logic [47:0] ack_frame_number;
  logic [3:0]  ack_frame_slot;
  logic [47:0] ack_frame_ack;
  logic        lookup_valid = 1'b0;
  logic [7:0]  lookup_peer = '0;
  logic        lookup_done;
  logic        lookup_enable;
  logic [2:0]  lookup_domain;
  logic        verdict_valid = 1'b0;
  logic        verdict_ready;
  logic [7:0]  verdict_peer = '0;
  logic [47:0] verdict_number = '0;
  logic        verdict_ack_only = 1'b0;
  logic [2:0]  verdict_domain = '0;
  logic        verdict_can_deliver = 1'b0;
  logic        decision_valid;
  logic        decision_accept;
  logic        decision_duplicate;
  logic        decision_discard;
  logic        disable_valid = 1'b0;
  logic        disable_ready;
  logic [7:0]  disable_peer = '0;
  logic        peer_command_valid = 1'b0;
  logic        peer_command_ready;
  logic        peer_command_write = 1'b0;
  logic [7:0]  peer_command_peer = '0;
  logic        peer_command_enable = 1'b0;
  logic [2:0]  peer_command_domain = '0;
  logic [47:0] peer_command_tx_number = '0;
  logic [47:0] peer_command_rx_number = '0;
  logic [47:0] peer_command_ack_number = '0;
  logic        peer_response_valid;
  logic        peer_response_enable;
  logic [2:0]  peer_response_domain;
  logic [47:0] peer_response_tx_number;
  logic [47:0] peer_response_rx_number;
  logic [47:0] peer_response_ack_number;
  logic        peer_update_valid;
  logic [7:0]  peer_update_peer;
  logic        peer_update_enable;
  logic        irq_tx_exhausted;
  logic        irq_ack_exhausted;
  logic [7:0]  irq_number_peer;

  lse_sequence dut (.*, .scan_en(1'b0));

  // REFERENCE MODEL
  logic [47:0] model_tx [256];
  logic [47:0] model_rx [256];
  logic [47:0] model_ack [256];
  logic [2:0]  model_domain [256];
  logic        model_enable [256];

  localparam int DECISION_ACCEPT = 0;
  localparam int DECISION_DUPLICATE = 1;
  localparam int DECISION_DISCARD = 2;

  typedef struct {
    logic [7:0]  peer;
    logic [47:0] number;
    logic        ack_only;
    logic [2:0]  domain;
    logic        can_deliver;
  } verdict_t;

  typedef struct {
    logic        write;
    logic [7:0]  peer;
    logic        enable;
    logic [2:0]  domain;
    logic [47:0] tx_number;
    logic [47:0] rx_number;
    logic [47:0] ack_number;
  } command_t;

  typedef struct {
    logic        ok;
    logic [47:0] number;
    logic [3:0]  slot;
    logic [47:0] ack;
  } numbering_t;

  verdict_t   verdict_requests[$];
  int         decisions_expected[$];
  int         decisions_seen[$];
  logic [7:0] number_requests[$];
  numbering_t numbers_expected[$];
  command_t   command_requests[$];
  command_t   responses_expected[$];
  logic [7:0] disable_requests[$];
  int         exhausted_tx_seen = 0;
  int         exhausted_ack_seen = 0;
  int         ack_frames_seen = 0;
  int         ack_frames_of [256] = '{default: 0};
  int         last_ack_frame_cycle = 0;
  logic [7:0] last_ack_frame_peer;
  logic       checking_ack_fields = 1'b1;

  function automatic int model_verdict(input verdict_t request);
    logic open;
    open = ~request.ack_only & model_enable[request.peer] & (model_domain[request.peer] == request.domain);
    if (open && request.number <= model_rx[request.peer]) begin
      return DECISION_DUPLICATE;
    end
    if (open && request.number == model_rx[request.peer] + 1 && request.can_deliver) begin
      model_rx[request.peer] = request.number;
      return DECISION_ACCEPT;
    end
    return DECISION_DISCARD;
  endfunction

  function automatic numbering_t model_number(input logic [7:0] peer);
    numbering_t result;
    logic [2:0] domain;
    domain = model_domain[peer];
    result.slot = {domain, key_phase[domain]};
    result.ok = model_enable[peer] & key_valid[result.slot] & (model_tx[peer] != LAST_NUMBER);
    result.number = model_tx[peer];
    result.ack = model_rx[peer];
    if (result.ok) begin
      model_tx[peer] = model_tx[peer] + 1;
    end
    return result;
  endfunction

  // REQUEST DRIVERS
  always @(posedge clk) begin
    if (verdict_valid && verdict_ready) begin
      verdict_t request;
      request = verdict_requests.pop_front();
      decisions_expected.push_back(model_verdict(request));
    end
    if (verdict_requests.size() != 0 && !rst) begin
      verdict_valid <= 1'b1;
      verdict_peer <= verdict_requests[0].peer;
      verdict_number <= verdict_requests[0].number;
      verdict_ack_only <= verdict_requests[0].ack_only;
      verdict_domain <= verdict_requests[0].domain;
      verdict_can_deliver <= verdict_requests[0].can_deliver;
    end else begin
      verdict_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (number_request_valid && number_request_ready) begin
      numbers_expected.push_back(model_number(number_requests.pop_front()));
    end
    if (number_requests.size() != 0 && !rst) begin
      number_request_valid <= 1'b1;
      number_request_peer <= number_requests[0];
    end else begin
      number_request_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (peer_command_valid && peer_command_ready) begin
      command_t request;
      command_t expected;
      request = command_requests.pop_front();
      if (request.write) begin
        updates_expected.push_back({request.peer, request.enable});
        model_tx[request.peer] = request.tx_number;
        model_rx[request.peer] = request.rx_number;
        model_ack[request.peer] = request.ack_number;
        model_domain[request.peer] = request.domain;
        model_enable[request.peer] = request.enable;
      end
      expected.write = request.write;
      expected.peer = request.peer;
      expected.enable = model_enable[request.peer];
      expected.domain = model_domain[request.peer];
      expected.tx_number = model_tx[request.peer];
      expected.rx_number = model_rx[request.peer];
      expected.ack_number = model_ack[request.peer];
      responses_expected.push_back(expected);
    end
    if (command_requests.size() != 0 && !rst) begin
      peer_command_valid <= 1'b1;
      peer_command_write <= command_requests[0].write;
      peer_command_peer <= command_requests[0].peer;
      peer_command_enable <= command_requests[0].enable;
      peer_command_domain <= command_requests[0].domain;
      peer_command_tx_number <= command_requests[0].tx_number;
      peer_command_rx_number <= command_requests[0].rx_number;
      peer_command_ack_number <= command_requests[0].ack_number;
    end else begin
      peer_command_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (disable_valid && disable_ready) begin
      updates_expected.push_back({disable_requests[0], 1'b0});
      model_enable[disable_requests.pop_front()] = 1'b0;
    end
    if (disable_requests.size() != 0 && !rst) begin
      disable_valid <= 1'b1;
      disable_peer <= disable_requests[0];
    end else begin
      disable_valid <= 1'b0;
    end
  end

  // RESPONSE MONITORS
  // Peer writes and disables are served in grant order, and each reports its peer once.
  logic [8:0] updates_expected [$];
  int         updates_seen = 0;

  always @(posedge clk) begin
    if (peer_update_valid) begin
      updates_seen <= updates_seen + 1;
      if (updates_expected.size() == 0) begin
        fail($sformatf("peer update for peer %0d without a write or disable", peer_update_peer));
      end else if ({peer_update_peer, peer_update_enable} !== updates_expected.pop_front()) begin
        fail($sformatf("peer update for peer %0d enable %b out of order", peer_update_peer, peer_update_enable));
      end
    end
  end

  always @(posedge clk) begin
    if (decision_valid) begin
      int seen;
      seen = decision_accept ? DECISION_ACCEPT : decision_duplicate ? DECISION_DUPLICATE : DECISION_DISCARD;
      if (decision_accept + decision_duplicate + decision_discard != 1) begin
        fail("decision not one-hot");
      end
      decisions_seen.push_back(seen);
      if (decisions_expected.size() == 0) begin
        fail("decision without a verdict");
      end else if (decisions_expected.pop_front() != seen) begin
        fail($sformatf("decision %0d differs from the model", seen));
      end
    end
    if (number_response_valid) begin
      numbering_t expected;
      if (numbers_expected.size() == 0) begin
        fail("number response without a request");
      end else begin
        expected = numbers_expected.pop_front();
        if (number_response_ok !== expected.ok ||
            (expected.ok && (number_response_number !== expected.number || number_response_slot !== expected.slot ||
                             number_response_ack !== expected.ack))) begin
          fail($sformatf("numbering ok %b number %0d slot %0d ack %0d, expected %b %0d %0d %0d",
                         number_response_ok, number_response_number, number_response_slot, number_response_ack,
                         expected.ok, expected.number, expected.slot, expected.ack));
        end
      end
    end
    if (peer_response_valid) begin
      command_t expected;
      if (responses_expected.size() == 0) begin
        fail("peer response without a command");
      end else begin
        expected = responses_expected.pop_front();
        if (!expected.write && (peer_response_enable !== expected.enable || peer_response_domain !== expected.domain ||
                                peer_response_tx_number !== expected.tx_number ||
                                peer_response_rx_number !== expected.rx_number ||
                                peer_response_ack_number !== expected.ack_number)) begin
          fail($sformatf("peer %0d read back %b %0d %0d %0d %0d", expected.peer, peer_response_enable,
                         peer_response_domain, peer_response_tx_number, peer_response_rx_number,
                         peer_response_ack_number));
        end
      end
    end
    if (irq_tx_exhausted) begin
      exhausted_tx_seen <= exhausted_tx_seen + 1;
    end
    if (irq_ack_exhausted) begin
      exhausted_ack_seen <= exhausted_ack_seen + 1;
    end
    if (ack_frame_valid && ack_frame_ready) begin
      ack_frames_seen <= ack_frames_seen + 1;
      ack_frames_of[ack_frame_peer] <= ack_frames_of[ack_frame_peer] + 1;
      last_ack_frame_cycle <= cycle;
      last_ack_frame_peer <= ack_frame_peer;
      if (checking_ack_fields) begin
        logic [2:0] domain;
        domain = model_domain[ack_frame_peer];
        if (ack_frame_number !== model_ack[ack_frame_peer] || ack_frame_ack > model_rx[ack_frame_peer] ||
            ack_frame_slot !== {domain, key_phase[domain]}) begin
          fail($sformatf("ack-only request for peer %0d: number %0d ack %0d slot %0d", ack_frame_peer,
                         ack_frame_number, ack_frame_ack, ack_frame_slot));
        end
      end
      model_ack[ack_frame_peer] = model_ack[ack_frame_peer] + 1;
    end
  end

  // LOOKUPS
  int lookup_started = 0;
  int lookup_worst = 0;

  task automatic lookup(input logic [7:0] peer, output logic enable, output logic [2:0] domain);
    @(negedge clk);
    lookup_valid = 1'b1;
    lookup_peer = peer;
    lookup_started = cycle;
    @(negedge clk);
    lookup_valid = 1'b0;
    while (!lookup_done) begin
      @(negedge clk);
    end
    if (cycle - lookup_started > lookup_worst) begin
      lookup_worst = cycle - lookup_started;
    end
    enable = lookup_enable;
    domain = lookup_domain;
  endtask

  // TASKS AND FUNCTIONS
  task automatic write_peer(input logic [7:0] peer, input logic enable, input logic [2:0] domain,
                            input logic [47:0] tx_number, input logic [47:0] rx_number,
                            input logic [47:0] ack_number);
    command_t request;
    request.write = 1'b1;
    request.peer = peer;
    request.enable = enable;
    request.domain = domain;
    request.tx_number = tx_number;
    request.rx_number = rx_number;
    request.ack_number = ack_number;
    command_requests.push_back(request);
  endtask

  task automatic read_peer(input logic [7:0] peer);
    command_t request;
    request.write = 1'b0;
    request.peer = peer;
    request.enable = 1'b0;
    request.domain = 3'd0;
    request.tx_number = '0;
    request.rx_number = '0;
    request.ack_number = '0;
    command_requests.push_back(request);
  endtask

  task automatic verdict(input logic [7:0] peer, input logic [47:0] number, input logic ack_only,
                         input logic [2:0] domain, input logic can_deliver);
    verdict_t request;
    request.peer = peer;
    request.number = number;
    request.ack_only = ack_only;
    request.domain = domain;
    request.can_deliver = can_deliver;
    verdict_requests.push_back(request);
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(negedge clk);
      if (verdict_requests.size() == 0 && number_requests.size() == 0 && command_requests.size() == 0 &&
          disable_requests.size() == 0 && decisions_expected.size() == 0 && numbers_expected.size() == 0 &&
          responses_expected.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic expect_decisions(input string name, input int expected [$]);
    if (decisions_seen != expected) begin
      fail($sformatf("%s: decisions %p, expected %p", name, decisions_seen, expected));
    end else begin
      $display("%s: decisions as expected", name);
    end
    decisions_seen.delete();
  endtask

  // SCENARIOS
  initial begin
    int          init_cycles;
    logic        enable;
    logic [2:0]  domain;
    int          owed_cycle;
    int          frames_before;

    for (int peer = 0; peer < 256; peer++) begin
      model_tx[peer] = '0;
      model_rx[peer] = '0;
      model_ack[peer] = '0;
      model_domain[peer] = '0;
      model_enable[peer] = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    number_requests.push_back(8'd3);
    write_peer(8'd9, 1'b1, 3'd5, 48'd77, 48'd66, 48'd55);
    init_cycles = 0;
    @(negedge clk);
    while (init_busy) begin
      init_cycles++;
      if (numbers_expected.size() != 0) begin
        fail("numbering served during the clearance");
      end
      if (responses_expected.size() != 0 || command_requests.size() == 0) begin
        fail("peer command served during the clearance");
      end
      @(negedge clk);
    end
    if (init_cycles < 255 || init_cycles > 257) begin
      fail($sformatf("clearance took %0d cycles", init_cycles));
    end
    settle();

    // The command held through the clearance lands afterwards
    read_peer(8'd9);
    settle();

    // Set-up and read back
    write_peer(8'd1, 1'b1, 3'd2, 48'd1, 48'd10, 48'd1);
    write_peer(8'd2, 1'b1, 3'd3, 48'd1, 48'd0, 48'd1);
    write_peer(8'd3, 1'b1, 3'd1, 48'd1, 48'd0, 48'd1);
    write_peer(8'd4, 1'b1, 3'd4, 48'd1, 48'd0, 48'd1);
    read_peer(8'd1);
    read_peer(8'd200);
    settle();
    lookup(8'd1, enable, domain);
    if (!enable || domain != 3'd2) begin
      fail("lookup of peer 1");
    end
    lookup(8'd200, enable, domain);
    if (enable) begin
      fail("lookup of a cleared peer");
    end

    // Numbering, with the phase of domain 2 at 1
    repeat (3) number_requests.push_back(8'd1);
    number_requests.push_back(8'd200);
    settle();
    read_peer(8'd1);
    settle();

    // Back-to-back verdicts of one peer, held valid without a gap
    verdict(8'd1, 48'd11, 1'b0, 3'd2, 1'b1);
    verdict(8'd1, 48'd11, 1'b0, 3'd2, 1'b1);
    verdict(8'd1, 48'd12, 1'b0, 3'd2, 1'b1);
    verdict(8'd1, 48'd11, 1'b0, 3'd2, 1'b1);
    verdict(8'd1, 48'd14, 1'b0, 3'd2, 1'b1);
    verdict(8'd1, 48'd13, 1'b0, 3'd2, 1'b0);
    verdict(8'd1, 48'd13, 1'b1, 3'd2, 1'b1);
    verdict(8'd1, 48'd13, 1'b0, 3'd5, 1'b1);
    verdict(8'd1, 48'd13, 1'b0, 3'd2, 1'b1);
    verdict(8'd1, 48'd0, 1'b0, 3'd2, 1'b1);
    settle();
    expect_decisions("back to back", '{DECISION_ACCEPT, DECISION_DUPLICATE, DECISION_ACCEPT, DECISION_DUPLICATE,
                                       DECISION_DISCARD, DECISION_DISCARD, DECISION_DISCARD, DECISION_DISCARD,
                                       DECISION_ACCEPT, DECISION_DUPLICATE});

    // A peer write between two verdicts of its peer. A verdict held valid wins
    // the arbitration over a command raised in the same cycle.
    @(negedge clk);
    write_peer(8'd2, 1'b1, 3'd3, 48'd1, 48'd50, 48'd1);
    @(negedge clk);
    verdict(8'd2, 48'd1, 1'b0, 3'd3, 1'b1);
    verdict(8'd2, 48'd51, 1'b0, 3'd3, 1'b1);
    settle();
    expect_decisions("peer write first", '{DECISION_DUPLICATE, DECISION_ACCEPT});
    @(negedge clk);
    verdict(8'd2, 48'd52, 1'b0, 3'd3, 1'b1);
    write_peer(8'd2, 1'b1, 3'd3, 48'd1, 48'd20, 48'd1);
    verdict(8'd2, 48'd21, 1'b0, 3'd3, 1'b1);
    read_peer(8'd2);
    settle();
    expect_decisions("peer write beside verdicts", '{DECISION_ACCEPT, DECISION_DUPLICATE});

    // Peer disable
    disable_requests.push_back(8'd3);
    repeat (2) @(negedge clk);
    verdict(8'd3, 48'd1, 1'b0, 3'd1, 1'b1);
    number_requests.push_back(8'd3);
    read_peer(8'd3);
    settle();
    expect_decisions("disable", '{DECISION_DISCARD});

    // Exhaustion of transmit numbers
    write_peer(8'd5, 1'b1, 3'd6, LAST_NUMBER - 1, 48'd0, 48'd1);
    repeat (3) number_requests.push_back(8'd5);
    read_peer(8'd5);
    settle();
    if (exhausted_tx_seen != 2 || irq_number_peer != 8'd5) begin
      fail($sformatf("transmit exhaustion interrupts %0d", exhausted_tx_seen));
    end

    // Key slot not valid
    key_valid[{3'd4, 1'b0}] = 1'b0;
    number_requests.push_back(8'd4);
    settle();
    key_valid = 16'hffff;

    // Owed acknowledgement: due between ACK_DELAY and twice ACK_DELAY
    ack_delay = 16'd40;
    repeat (50) @(negedge clk);
    frames_before = ack_frames_seen;
    verdict(8'd4, 48'd1, 1'b0, 3'd4, 1'b1);
    while (decisions_expected.size() != 0 || verdict_requests.size() != 0) begin
      @(negedge clk);
    end
    owed_cycle = cycle;
    while (ack_frames_seen == frames_before && cycle < owed_cycle + 200) begin
      @(negedge clk);
    end
    if (ack_frames_seen != frames_before + 1 || last_ack_frame_peer != 8'd4 ||
        last_ack_frame_cycle - owed_cycle < 40 || last_ack_frame_cycle - owed_cycle > 2 * 40 + 24) begin
      fail($sformatf("owed acknowledgement sent after %0d cycles", last_ack_frame_cycle - owed_cycle));
    end else begin
      $display("owed acknowledgement sent %0d cycles after the accept", last_ack_frame_cycle - owed_cycle);
    end
    void'(decisions_seen.pop_front());

    // A data frame numbered for the peer carries the acknowledgement instead
    frames_before = ack_frames_seen;
    verdict(8'd4, 48'd2, 1'b0, 3'd4, 1'b1);
    repeat (10) @(negedge clk);
    number_requests.push_back(8'd4);
    repeat (200) @(negedge clk);
    if (ack_frames_seen != frames_before) begin
      fail("acknowledgement-only frame after the acknowledgement was carried");
    end
    void'(decisions_seen.pop_front());

    // A duplicate makes it due at once, and a held request stalls nothing else
    ack_delay = 16'd2000;
    ack_frame_ready = 1'b0;
    frames_before = ack_frames_seen;
    verdict(8'd4, 48'd2, 1'b0, 3'd4, 1'b1);
    owed_cycle = cycle;
    while (!ack_frame_valid && cycle < owed_cycle + 40) begin
      @(negedge clk);
    end
    if (!ack_frame_valid || cycle - owed_cycle > 30) begin
      fail($sformatf("acknowledgement after a duplicate took %0d cycles", cycle - owed_cycle));
    end else begin
      $display("acknowledgement requested %0d cycles after a duplicate verdict", cycle - owed_cycle);
    end
    lookup(8'd4, enable, domain);
    verdict(8'd2, 48'd21, 1'b0, 3'd3, 1'b1);
    number_requests.push_back(8'd2);
    settle();
    @(negedge clk);
    ack_frame_ready = 1'b1;
    settle();
    expect_decisions("duplicate", '{DECISION_DUPLICATE, DECISION_ACCEPT});
    read_peer(8'd4);
    settle();

    // Acknowledgement numbers exhausted
    write_peer(8'd6, 1'b1, 3'd0, 48'd1, 48'd5, LAST_NUMBER);
    settle();
    verdict(8'd6, 48'd5, 1'b0, 3'd0, 1'b1);
    frames_before = ack_frames_seen;
    settle();
    repeat (20) @(negedge clk);
    if (exhausted_ack_seen != 1 || ack_frames_seen != frames_before) begin
      fail("acknowledgement exhaustion");
    end
    expect_decisions("exhausted", '{DECISION_DUPLICATE});

    // Steady one-way stream: an accept every 30 cycles and nothing numbered.
    // The acknowledgement must still fall due within two epochs.
    ack_delay = 16'd40;
    write_peer(8'd7, 1'b1, 3'd2, 48'd1, 48'd0, 48'd1);
    settle();
    frames_before = ack_frames_of[7];
    for (int index = 1; index <= 10; index++) begin
      verdict(8'd7, 48'(index), 1'b0, 3'd2, 1'b1);
      repeat (30) @(negedge clk);
    end
    settle();
    if (ack_frames_of[7] == frames_before) begin
      fail("no acknowledgement-only frame during a steady one-way stream");
    end
    expect_decisions("steady stream", '{DECISION_ACCEPT, DECISION_ACCEPT, DECISION_ACCEPT, DECISION_ACCEPT,
                                        DECISION_ACCEPT, DECISION_ACCEPT, DECISION_ACCEPT, DECISION_ACCEPT,
                                        DECISION_ACCEPT, DECISION_ACCEPT});

    // A data frame that is dropped at numbering carries nothing, so the owed
    // acknowledgement stays and goes out on its own.
    write_peer(8'd8, 1'b1, 3'd3, LAST_NUMBER, 48'd0, 48'd1);
    settle();
    frames_before = ack_frames_of[8];
    verdict(8'd8, 48'd1, 1'b0, 3'd3, 1'b1);
    settle();
    number_requests.push_back(8'd8);
    settle();
    repeat (150) @(negedge clk);
    if (ack_frames_of[8] != frames_before + 1) begin
      fail($sformatf("%0d acknowledgement-only frames after numbering dropped the entry, expected 1",
                     ack_frames_of[8] - frames_before));
    end
    expect_decisions("dropped at numbering", '{DECISION_ACCEPT});

    // Random contention on every port
    ack_delay = 16'd16;
    checking_ack_fields = 1'b1;
    for (int peer = 1; peer <= 6; peer++) begin
      write_peer(peer[7:0], 1'b1, peer[2:0], 48'd1, 48'd0, 48'd1);
    end
    settle();
    for (int step = 0; step < 3000; step++) begin
      @(negedge clk);
      if ($urandom_range(9) == 0) begin
        logic [7:0] peer;
        peer = 8'($urandom_range(1, 6));
        verdict(peer, model_rx[peer] + 48'($urandom_range(2)) - 48'($urandom_range(1)), $urandom_range(7) == 0,
                peer[2:0], $urandom_range(5) != 0);
      end
      if ($urandom_range(11) == 0) begin
        number_requests.push_back(8'($urandom_range(1, 6)));
      end
      if ($urandom_range(60) == 0) begin
        read_peer(8'($urandom_range(1, 6)));
      end
      if ($urandom_range(80) == 0) begin
        write_peer(8'($urandom_range(100, 103)), 1'b1, 3'd1, 48'($urandom), 48'($urandom), 48'($urandom));
      end
      if ($urandom_range(25) == 0) begin
        lookup(8'($urandom_range(1, 6)), enable, domain);
      end
    end
    settle();
    decisions_seen.delete();
    $display("random contention: %0d acknowledgement-only requests, worst lookup %0d cycles", ack_frames_seen,
             lookup_worst);

    // Reset with acknowledgements owed. Peer 4's request is held, so peers 1 to 6 are all due when the reset
    // comes. A reset forgets them, so afterwards the engine starts nothing of its own. Verdicts raised nine cycles
    // apart leave it idle in turn at every phase of the due scan, and each must take five cycles.
    ack_delay = 16'd2000;
    for (int peer = 1; peer <= 6; peer++) begin
      write_peer(peer[7:0], 1'b1, peer[2:0], 48'd1, 48'd10, 48'd1);
    end
    settle();
    ack_frame_ready = 1'b0;
    verdict(8'd4, 48'd5, 1'b0, 3'd4, 1'b1);
    owed_cycle = cycle;
    while (!ack_frame_valid && cycle < owed_cycle + 40) begin
      @(negedge clk);
    end
    if (!ack_frame_valid) begin
      fail("no acknowledgement request before the reset");
    end
    for (int peer = 1; peer <= 6; peer++) begin
      if (peer != 4) begin
        verdict(peer[7:0], 48'd5, 1'b0, peer[2:0], 1'b1);
      end
    end
    settle();
    expect_decisions("owed before the reset", '{DECISION_DUPLICATE, DECISION_DUPLICATE, DECISION_DUPLICATE,
                                                DECISION_DUPLICATE, DECISION_DUPLICATE, DECISION_DUPLICATE});
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    ack_frame_ready = 1'b1;
    for (int peer = 0; peer < 256; peer++) begin
      model_tx[peer] = '0;
      model_rx[peer] = '0;
      model_ack[peer] = '0;
      model_domain[peer] = '0;
      model_enable[peer] = 1'b0;
    end
    @(negedge clk);
    while (init_busy) begin
      @(negedge clk);
    end
    frames_before = ack_frames_seen;
    for (int probe = 0; probe < 24; probe++) begin
      owed_cycle = cycle;
      verdict(8'd3, 48'd11, 1'b0, 3'd3, 1'b1);
      while (!decision_valid && cycle < owed_cycle + 40) begin
        @(negedge clk);
      end
      if (cycle - owed_cycle != 5) begin
        fail($sformatf("verdict %0d after the reset took %0d cycles on an idle engine", probe, cycle - owed_cycle));
      end
      while (cycle < owed_cycle + 9) begin
        @(negedge clk);
      end
    end
    settle();
    if (ack_frames_seen != frames_before) begin
      fail("acknowledgement-only request after the reset");
    end
    decisions_seen.delete();
    if (updates_expected.size() != 0 || updates_seen == 0) begin
      fail($sformatf("%0d peer updates seen, %0d still expected", updates_seen, updates_expected.size()));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
