// Unit testbench of the replay manager, with the bench acting as framer, deframer and fabric.
module tx_replay_tb;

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

  // DEVICE UNDER TEST
  logic         init_busy = 1'b1;
  logic [15:0]  retry_timeout = 16'd2;
  logic [3:0]   retry_limit = 4'd2;
  logic [15:0]  pack_timeout = 16'd200;
  logic         flit_tx_valid = 1'b0;
  logic [63:0]  flit_tx_data = '0;
  logic [7:0]   flit_tx_peer = '0;
  logic         flit_tx_credit;
  logic         tag_retire_valid;
  logic [7:0]   tag_retire_tag;
  logic         ack_valid = 1'b0;
  logic [7:0]   ack_peer = '0;
  logic [47:0]  ack_number = '0;
  logic         response_check_valid = 1'b0;
  logic [7:0]   response_check_tag = '0;
  logic [7:0]   response_check_peer = '0;
  logic         response_result_valid;
  logic         response_result_hit;
  logic         disable_valid;
  logic         disable_ready = 1'b1;
  logic [7:0]   disable_peer;
  logic         irq_retry_limit;
  logic [7:0]   irq_retry_peer;
  logic [15:0]  slot_in_replay;
  logic         close_valid;
  logic         close_ready = 1'b0;
  logic [4:0]   close_entry;
  logic [7:0]   close_peer;
  logic [3:0]   close_mask;
  logic         numbered_valid = 1'b0;
  logic [4:0]   numbered_entry = '0;
  logic         numbered_ok = 1'b0;
  logic [47:0]  numbered_number = '0;
  logic [3:0]   numbered_slot = '0;
  logic         resend_valid;
  logic         resend_ready = 1'b0;
  logic [4:0]   resend_entry;
  logic [7:0]   resend_peer;
  logic         limit_cancel_valid;
  logic [7:0]   limit_cancel_peer;
  logic         ack_cancel_valid;
  logic [4:0]   ack_cancel_entry;
  logic         sealed_valid = 1'b0;
  logic [4:0]   sealed_entry = '0;
  logic         offer_valid = 1'b0;
  logic [4:0]   offer_entry = '0;
  logic         sent_valid = 1'b0;
  logic [4:0]   sent_entry = '0;
  logic         send_read_valid = 1'b0;
  logic [4:0]   send_read_entry = '0;
  logic [4:0]   send_read_word = '0;
  logic [127:0] send_read_data;
  logic         encrypt_valid = 1'b0;
  logic         encrypt_ready;
  logic [127:0] encrypt_read_data;

  lse_replay dut (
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
    .response_check_valid  (response_check_valid),
    .response_check_tag    (response_check_tag),
    .response_check_peer   (response_check_peer),
    .response_result_valid (response_result_valid),
    .response_result_hit   (response_result_hit),
    .disable_valid         (disable_valid),
    .disable_ready         (disable_ready),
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
    .encrypt_write         (1'b0),
    .encrypt_entry         (5'd0),
    .encrypt_word          (5'd0),
    .encrypt_write_data    (128'd0),
    .encrypt_read_data     (encrypt_read_data),
    .frame_slot_busy       (16'd0)
  );

  // CREDITS HELD BY THE FABRIC
  int credits = 0;
  int credit_pulses = 0;
  int first_credit_cycle = -1;
  int last_credit_cycle = -1;

  always @(negedge clk) begin
    if (flit_tx_credit) begin
      credits++;
      credit_pulses++;
      if (first_credit_cycle < 0) begin
        first_credit_cycle = cycle;
      end
      last_credit_cycle = cycle;
    end
  end

  // RETIRES AND INTERRUPTS
  int retire_count = 0;
  logic [7:0] retire_last = '0;
  int irq_count = 0;
  logic [7:0] irq_last = '0;
  int cancel_count = 0;
  logic [7:0] cancel_last = '0;

  always @(negedge clk) begin
    if (tag_retire_valid) begin
      retire_count++;
      retire_last = tag_retire_tag;
    end
    if (irq_retry_limit) begin
      irq_count++;
      irq_last = irq_retry_peer;
    end
    if (limit_cancel_valid) begin
      cancel_count++;
      cancel_last = limit_cancel_peer;
    end
  end

  // FLITS
  function automatic logic [63:0] flit_beat(input logic [7:0] opcode, input logic [7:0] tag,
                                            input int seed, input int beat);
    logic [63:0] value;
    value = {8'(seed), 8'(beat), 16'(seed * 7) ^ 16'ha5c3, 32'(seed * 32'h9e3779b1 + beat)};
    if (beat == 0) begin
      value[15:0] = {tag, opcode};
    end
    return value;
  endfunction

  function automatic logic [63:0] reverse_bytes(input logic [63:0] value);
    logic [63:0] result;
    for (int b = 0; b < 8; b++) begin
      result[8*b +: 8] = value[56 - 8*b +: 8];
    end
    return result;
  endfunction

  // Sends one flit once the fabric holds a credit, with a gap of one cycle after each beat in gap_mask.
  task automatic send_flit(input logic [7:0] peer, input logic [7:0] opcode, input logic [7:0] tag,
                           input int seed, input logic [7:0] gap_mask = 8'h00);
    while (credits == 0) begin
      @(negedge clk);
    end
    credits--;
    for (int beat = 0; beat < 8; beat++) begin
      flit_tx_valid = 1'b1;
      flit_tx_peer  = peer;
      flit_tx_data  = flit_beat(opcode, tag, seed, beat);
      @(negedge clk);
      if (gap_mask[beat]) begin
        flit_tx_valid = 1'b0;
        flit_tx_data  = '1;
        @(negedge clk);
      end
    end
    flit_tx_valid = 1'b0;
  endtask

  // FRAMER STAND-IN
  task automatic take_close(input logic [7:0] peer, input logic [3:0] mask, output logic [4:0] entry);
    int waited;
    waited = 0;
    while (!close_valid && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!close_valid) begin
      fail($sformatf("no entry closed for peer %02x", peer));
      entry = '0;
    end else begin
      if (close_peer != peer || close_mask != mask) begin
        fail($sformatf("closed peer %02x mask %b, expected %02x %b", close_peer, close_mask, peer, mask));
      end
      entry = close_entry;
      close_ready = 1'b1;
      @(negedge clk);
      close_ready = 1'b0;
    end
  endtask

  task automatic read_word(input logic [4:0] entry, input logic [4:0] word, output logic [127:0] data);
    send_read_valid = 1'b1;
    send_read_entry = entry;
    send_read_word  = word;
    @(negedge clk);
    send_read_valid = 1'b0;
    data = send_read_data;
  endtask

  task automatic check_flit(input logic [4:0] entry, input int position, input logic [7:0] opcode,
                            input logic [7:0] tag, input int seed);
    logic [127:0] data;
    logic [127:0] expected;
    for (int j = 0; j < 4; j++) begin
      read_word(entry, 5'(1 + 4 * position + j), data);
      expected = {reverse_bytes(flit_beat(opcode, tag, seed, 2 * j)),
                  reverse_bytes(flit_beat(opcode, tag, seed, 2 * j + 1))};
      if (data !== expected) begin
        fail($sformatf("entry %0d word %0d is %h, expected %h", entry, 1 + 4 * position + j, data, expected));
      end
    end
  endtask

  task automatic number_entry(input logic [4:0] entry, input logic ok, input logic [47:0] number,
                              input logic [3:0] slot);
    numbered_valid  = 1'b1;
    numbered_entry  = entry;
    numbered_ok     = ok;
    numbered_number = number;
    numbered_slot   = slot;
    @(negedge clk);
    numbered_valid = 1'b0;
  endtask

  task automatic seal_frame(input logic [4:0] entry);
    sealed_valid = 1'b1;
    sealed_entry = entry;
    @(negedge clk);
    sealed_valid = 1'b0;
  endtask

  task automatic offer_frame(input logic [4:0] entry);
    offer_valid = 1'b1;
    offer_entry = entry;
    @(negedge clk);
    offer_valid = 1'b0;
  endtask

  // A whole first transmission: sealed, first beat offered and last beat taken.
  task automatic transmit(input logic [4:0] entry);
    seal_frame(entry);
    offer_frame(entry);
    send_done(entry);
  endtask

  task automatic send_done(input logic [4:0] entry);
    sent_valid = 1'b1;
    sent_entry = entry;
    @(negedge clk);
    sent_valid = 1'b0;
  endtask

  task automatic acknowledge(input logic [7:0] peer, input logic [47:0] number);
    ack_valid  = 1'b1;
    ack_peer   = peer;
    ack_number = number;
    @(negedge clk);
    ack_valid = 1'b0;
    // Acknowledgements come one per received frame, so never closer than 36 cycles.
    repeat (35) @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_resend(input int limit, output logic found, output int waited);
    waited = 0;
    while (!resend_valid && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    found = resend_valid;
  endtask

  task automatic take_resend(output logic [4:0] entry);
    entry = resend_entry;
    resend_ready = 1'b1;
    @(negedge clk);
    resend_ready = 1'b0;
  endtask

  // The scoreboard clears a checked tag three cycles after the result, if it is then still outstanding
  // with the checked peer. expected_clear says whether that clear is issued.
  task automatic check_tag(input logic [7:0] tag, input logic [7:0] peer, input logic expected_hit,
                           input logic expected_clear);
    int retires_before;
    retires_before = retire_count;
    response_check_valid = 1'b1;
    response_check_tag   = tag;
    response_check_peer  = peer;
    @(negedge clk);
    response_check_valid = 1'b0;
    if (response_result_valid) begin
      fail($sformatf("tag %02x: result one cycle after the check, expected two", tag));
    end
    @(negedge clk);
    if (!response_result_valid || response_result_hit !== expected_hit) begin
      fail($sformatf("tag %02x peer %02x: result %b hit %b, expected hit %b", tag, peer,
                     response_result_valid, response_result_hit, expected_hit));
    end
    if (tag_retire_valid) begin
      fail("retire in the cycle of the result");
    end
    for (int wait_count = 0; wait_count < 2; wait_count++) begin
      @(negedge clk);
      if (tag_retire_valid) begin
        fail($sformatf("tag %02x cleared before the third cycle after the result", tag));
      end
    end
    @(negedge clk);
    if (expected_clear && !(tag_retire_valid && tag_retire_tag == tag)) begin
      fail($sformatf("tag %02x not cleared three cycles after the result", tag));
    end
    if (!expected_clear && tag_retire_valid) begin
      fail($sformatf("tag %02x cleared, expected it kept", tag));
    end
    @(negedge clk);
  endtask

  task automatic expect_credits(input int expected, input string text);
    wait_cycles(12);
    if (credits != expected) begin
      fail($sformatf("%s: fabric holds %0d credits, expected %0d", text, credits, expected));
    end
  endtask

  // TESTS
  logic [4:0] entry_a;
  logic [4:0] entry_b;
  logic [4:0] entry_c;
  logic [4:0] entry_d;
  logic [4:0] taken;
  logic       found;
  int         waited;
  int         start_cycle;
  int         resends;

  initial begin
    repeat (10) @(negedge clk);
    rst = 1'b0;

    // CREDITS AFTER THE CLEARANCE
    wait_cycles(20);
    if (credit_pulses != 0) begin
      fail("credit granted while init_busy is high");
    end
    init_busy = 1'b0;
    wait_cycles(60);
    if (credit_pulses != 27 || last_credit_cycle - first_credit_cycle != 26) begin
      fail($sformatf("%0d credits over %0d cycles, expected 27 in 27 cycles", credit_pulses,
                     last_credit_cycle - first_credit_cycle + 1));
    end

    // FOUR FLITS OF ONE PEER
    for (int i = 0; i < 4; i++) begin
      send_flit(8'h22, 8'h03, 8'h00, 1 + i);
    end
    take_close(8'h22, 4'b1111, entry_a);
    for (int i = 0; i < 4; i++) begin
      check_flit(entry_a, i, 8'h03, 8'h00, 1 + i);
    end
    expect_credits(26, "three packed flits return their reservations");
    number_entry(entry_a, 1'b1, 48'd5, 4'd3);
    wait_cycles(4);
    if (slot_in_replay != 16'h0008) begin
      fail($sformatf("slot use %h after numbering in slot 3", slot_in_replay));
    end
    transmit(entry_a);
    acknowledge(8'h22, 48'd4);
    expect_credits(26, "an acknowledgement below the number");
    acknowledge(8'h23, 48'd9);
    expect_credits(26, "an acknowledgement of another peer");
    acknowledge(8'h22, 48'd5);
    expect_credits(27, "an acknowledgement that releases the entry");
    if (slot_in_replay != 16'h0008) begin
      fail($sformatf("slot use %h before a sweep has passed", slot_in_replay));
    end
    wait_cycles(60);
    if (slot_in_replay != 16'h0000) begin
      fail($sformatf("slot use %h two sweeps after release", slot_in_replay));
    end

    // TWO PEERS INTERLEAVED, WITH GAPS INSIDE FLITS
    for (int i = 0; i < 4; i++) begin
      send_flit(8'h31, 8'h10, 8'h00, 10 + i, 8'h05);
      send_flit(8'h32, 8'h11, 8'h00, 20 + i, 8'h40);
    end
    take_close(8'h31, 4'b1111, entry_a);
    take_close(8'h32, 4'b1111, entry_b);
    for (int i = 0; i < 4; i++) begin
      check_flit(entry_a, i, 8'h10, 8'h00, 10 + i);
      check_flit(entry_b, i, 8'h11, 8'h00, 20 + i);
    end
    expect_credits(25, "two open entries");
    number_entry(entry_a, 1'b0, 48'd0, 4'd0);
    expect_credits(26, "an entry dropped at numbering");
    number_entry(entry_b, 1'b1, 48'd1, 4'd6);
    transmit(entry_b);
    acknowledge(8'h32, 48'd3);
    expect_credits(27, "second entry released");

    // A FIFTH PEER CLOSES THE OLDEST ENTRY, TIMEOUTS CLOSE THE REST
    pack_timeout = 16'd100;
    start_cycle = cycle;
    for (int i = 0; i < 4; i++) begin
      send_flit(8'h41 + 8'(i), 8'h20, 8'h00, 30 + i);
    end
    if (close_valid) begin
      fail("an entry closed before a fifth peer arrived");
    end
    send_flit(8'h45, 8'h20, 8'h00, 34);
    take_close(8'h41, 4'b0001, entry_a);
    if (cycle - start_cycle > 60) begin
      fail("the oldest entry did not close at the fifth peer");
    end
    number_entry(entry_a, 1'b0, 48'd0, 4'd0);
    take_close(8'h42, 4'b0001, entry_b);
    if (cycle - start_cycle < 100) begin
      fail($sformatf("timeout close after %0d cycles, PACK_TIMEOUT is 100", cycle - start_cycle));
    end
    number_entry(entry_b, 1'b0, 48'd0, 4'd0);
    for (int i = 2; i < 5; i++) begin
      take_close(8'h41 + 8'(i), 4'b0001, entry_c);
      number_entry(entry_c, 1'b0, 48'd0, 4'd0);
    end
    expect_credits(27, "five single-flit entries dropped");
    pack_timeout = 16'd40;

    // A CUMULATIVE ACKNOWLEDGEMENT OVER SEVERAL ENTRIES OF ONE PEER
    for (int i = 0; i < 3; i++) begin
      send_flit(8'h81, 8'h03, 8'h00, 35 + i);
      take_close(8'h81, 4'b0001, entry_a);
      number_entry(entry_a, 1'b1, 48'd20 + 48'(i), 4'd2);
      transmit(entry_a);
    end
    send_flit(8'h82, 8'h03, 8'h00, 38);
    take_close(8'h82, 4'b0001, entry_b);
    number_entry(entry_b, 1'b1, 48'd21, 4'd2);
    transmit(entry_b);
    acknowledge(8'h81, 48'd21);
    expect_credits(25, "acknowledgement of two of three entries");
    acknowledge(8'h81, 48'd19);
    expect_credits(25, "an older acknowledgement");
    acknowledge(8'h82, 48'd21);
    expect_credits(26, "acknowledgement of the other peer");
    acknowledge(8'h81, 48'd1000);
    expect_credits(27, "acknowledgement of the last entry");

    // READ TAGS
    send_flit(8'h71, 8'h01, 8'h33, 40);
    send_flit(8'h71, 8'h02, 8'h34, 41);
    check_tag(8'h33, 8'h72, 1'b0, 1'b0);
    check_tag(8'h34, 8'h71, 1'b0, 1'b0);
    check_tag(8'h33, 8'h71, 1'b1, 1'b1);
    check_tag(8'h33, 8'h71, 1'b0, 1'b0);
    take_close(8'h71, 4'b0011, entry_a);
    number_entry(entry_a, 1'b0, 48'd0, 4'd0);
    expect_credits(27, "read-request entry dropped");

    // A request recorded between a check and its clear is kept, and so is one recorded in the
    // clearing cycle itself.
    send_flit(8'h73, 8'h01, 8'h35, 42);
    fork
      check_tag(8'h35, 8'h73, 1'b1, 1'b0);
      begin
        @(negedge clk);
        send_flit(8'h74, 8'h01, 8'h35, 43);
      end
    join
    check_tag(8'h35, 8'h74, 1'b1, 1'b1);
    take_close(8'h73, 4'b0001, entry_a);
    number_entry(entry_a, 1'b0, 48'd0, 4'd0);
    take_close(8'h74, 4'b0001, entry_b);
    number_entry(entry_b, 1'b0, 48'd0, 4'd0);
    send_flit(8'h73, 8'h01, 8'h35, 44);
    fork
      check_tag(8'h35, 8'h73, 1'b1, 1'b1);
      begin
        repeat (3) @(negedge clk);
        send_flit(8'h74, 8'h01, 8'h35, 45);
      end
    join
    check_tag(8'h35, 8'h74, 1'b1, 1'b1);
    check_tag(8'h35, 8'h74, 1'b0, 1'b0);
    take_close(8'h73, 4'b0001, entry_a);
    number_entry(entry_a, 1'b0, 48'd0, 4'd0);
    take_close(8'h74, 4'b0001, entry_b);
    number_entry(entry_b, 1'b0, 48'd0, 4'd0);
    expect_credits(27, "read-request entries dropped");

    // A QUEUED RETRANSMISSION IS CANCELLED BY AN ACKNOWLEDGEMENT
    retry_limit = 4'd7;
    retry_timeout = 16'd1;
    send_flit(8'h61, 8'h03, 8'h00, 50);
    take_close(8'h61, 4'b0001, entry_a);
    number_entry(entry_a, 1'b1, 48'd9, 4'd1);
    transmit(entry_a);
    start_cycle = cycle;
    wait_resend(200, found, waited);
    if (!found || cycle - start_cycle < 65 || cycle - start_cycle > 64 + 94) begin
      fail($sformatf("retransmission due after %0d cycles, timeout is 64", cycle - start_cycle));
    end
    acknowledge(8'h61, 48'd9);
    wait_cycles(4);
    if (resend_valid) begin
      fail("retransmission still offered after its acknowledgement");
    end
    expect_credits(27, "acknowledged queued retransmission");

    // AN ACKNOWLEDGEMENT DURING A RETRANSMISSION WAITS FOR ITS END
    send_flit(8'h61, 8'h03, 8'h00, 51);
    take_close(8'h61, 4'b0001, entry_a);
    number_entry(entry_a, 1'b1, 48'd10, 4'd1);
    transmit(entry_a);
    wait_resend(200, found, waited);
    take_resend(taken);
    if (!found || taken != entry_a) begin
      fail("retransmission of the entry not offered");
    end
    if (resend_peer != 8'h61) begin
      fail($sformatf("retransmission peer %02x, expected 61", resend_peer));
    end
    offer_frame(taken);
    acknowledge(8'h61, 48'd10);
    expect_credits(26, "acknowledgement during a transmission");
    send_done(entry_a);
    expect_credits(27, "release at the end of the transmission");

    // RETRY LIMIT
    // Entry a times out and is resent twice. Of the same peer, entry b is still being encrypted, c is
    // sealed and waits for the MAC, d has been offered, e waits to be numbered and f is open.
    retry_limit = 4'd2;
    disable_ready = 1'b0;
    send_flit(8'h51, 8'h03, 8'h00, 60);
    take_close(8'h51, 4'b0001, entry_a);
    send_flit(8'h51, 8'h03, 8'h00, 61);
    take_close(8'h51, 4'b0001, entry_b);
    send_flit(8'h51, 8'h03, 8'h00, 62);
    take_close(8'h51, 4'b0001, entry_c);
    send_flit(8'h51, 8'h03, 8'h00, 63);
    take_close(8'h51, 4'b0001, entry_d);
    send_flit(8'h51, 8'h03, 8'h00, 64);
    waited = 0;
    while (!close_valid && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!close_valid) begin
      fail("entry e not closed");
    end
    pack_timeout = 16'd3000;
    send_flit(8'h51, 8'h03, 8'h00, 65);
    number_entry(entry_a, 1'b1, 48'd7, 4'd4);
    number_entry(entry_b, 1'b1, 48'd8, 4'd4);
    number_entry(entry_c, 1'b1, 48'd9, 4'd4);
    number_entry(entry_d, 1'b1, 48'd10, 4'd4);
    seal_frame(entry_c);
    seal_frame(entry_d);
    offer_frame(entry_d);
    transmit(entry_a);
    expect_credits(21, "six entries of the peer held");
    if (cancel_count != 0) begin
      fail("limit cancel before the retry limit");
    end
    resends = 0;
    for (int i = 0; i < 3; i++) begin
      wait_resend(200, found, waited);
      if (found) begin
        take_resend(taken);
        offer_frame(taken);
        resends++;
        wait_cycles(5);
        send_done(taken);
      end
    end
    if (resends != 2) begin
      fail($sformatf("%0d retransmissions with a limit of 2", resends));
    end
    if (irq_count != 1 || irq_last != 8'h51) begin
      fail($sformatf("retry-limit interrupt count %0d peer %02x", irq_count, irq_last));
    end
    if (!disable_valid || disable_peer != 8'h51) begin
      fail("peer disable not requested");
    end
    if (cancel_count != 1 || cancel_last != 8'h51) begin
      fail($sformatf("%0d limit cancels, last for peer %02x", cancel_count, cancel_last));
    end
    wait_cycles(3);
    disable_ready = 1'b1;
    wait_cycles(1);
    disable_ready = 1'b0;
    wait_cycles(1);
    if (disable_valid) begin
      fail("peer disable held after it was taken");
    end
    disable_ready = 1'b1;
    expect_credits(26, "retry limit frees the waiting, queued, open, closed and encrypted entries");
    if (close_valid) begin
      fail("entry e offered to the framer after the retry limit freed it");
    end
    send_done(entry_d);
    expect_credits(27, "retry limit frees the offered entry at its end");
    if (resend_valid) begin
      fail("retransmission offered after the retry limit");
    end

    // END
    wait_cycles(20);
    if (credits != 27) begin
      fail($sformatf("fabric ends with %0d credits", credits));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
