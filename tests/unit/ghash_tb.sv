// Known-answer and random checks of lse_ghash with both directions competing.
`timescale 1ns/1ps
module ghash_tb;

  import aes_reference::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic         tx_valid = 1'b0;
  logic         tx_ready;
  logic [127:0] tx_block = '0;
  logic         tx_first = 1'b0;
  logic         tx_last = 1'b0;
  logic [127:0] tx_hash_key = '0;
  logic         tx_done;
  logic [127:0] tx_hash;
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [127:0] rx_block = '0;
  logic         rx_first = 1'b0;
  logic         rx_last = 1'b0;
  logic [127:0] rx_hash_key = '0;
  logic         rx_done;
  logic [127:0] rx_hash;

  lse_ghash dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_block    (tx_block),
    .tx_first    (tx_first),
    .tx_last     (tx_last),
    .tx_hash_key (tx_hash_key),
    .tx_done     (tx_done),
    .tx_hash     (tx_hash),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_block    (rx_block),
    .rx_first    (rx_first),
    .rx_last     (rx_last),
    .rx_hash_key (rx_hash_key),
    .rx_done     (rx_done),
    .rx_hash     (rx_hash)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // MESSAGE SOURCES
  // Each direction offers messages from its own list, with random gaps.
  typedef struct {
    logic [127:0] key;
    logic [127:0] blocks [$];
  } message_t;

  message_t     messages [2][$];
  int           block_index [2];
  int           gap_percent [2];
  logic [127:0] expected [2][$];
  int           last_accept_cycle [2];
  int           previous_accept_cycle;
  int           accepted [2];
  int           contended_rx;
  int           message_accept_cycle [2];
  int           follow_gaps [3];   // next block 4, 5, and 6 or more cycles after its own direction's last

  function automatic logic [127:0] reference_hash(input message_t message);
    logic [127:0] y;
    y = '0;
    foreach (message.blocks[index]) begin
      y = aes_model::gf128_multiply(y ^ message.blocks[index], message.key);
    end
    return y;
  endfunction

  task automatic drive(input int direction);
    logic valid;
    logic [127:0] block;
    logic first;
    logic last;
    logic [127:0] key;
    valid = 1'b0;
    block = '0;
    first = 1'b0;
    last = 1'b0;
    key = '0;
    if (messages[direction].size() > 0 && ($urandom_range(99) >= gap_percent[direction])) begin
      valid = 1'b1;
      block = messages[direction][0].blocks[block_index[direction]];
      first = (block_index[direction] == 0);
      last = (block_index[direction] == messages[direction][0].blocks.size() - 1);
      key = messages[direction][0].key;
    end
    if (direction == 0) begin
      tx_valid = valid;
      tx_block = block;
      tx_first = first;
      tx_last = last;
      tx_hash_key = key;
    end else begin
      rx_valid = valid;
      rx_block = block;
      rx_first = first;
      rx_last = last;
      rx_hash_key = key;
    end
  endtask

  task automatic take(input int direction);
    int length;
    length = messages[direction][0].blocks.size();
    if (block_index[direction] > 0) begin
      if (cycle - message_accept_cycle[direction] == 4) follow_gaps[0]++;
      else if (cycle - message_accept_cycle[direction] == 5) follow_gaps[1]++;
      else follow_gaps[2]++;
    end
    message_accept_cycle[direction] = cycle;
    if (block_index[direction] == length - 1) begin
      expected[direction].push_back(reference_hash(messages[direction][0]));
      last_accept_cycle[direction] = cycle;
      void'(messages[direction].pop_front());
      block_index[direction] = 0;
    end else begin
      block_index[direction]++;
    end
    accepted[direction]++;
    if (previous_accept_cycle >= 0 && cycle - previous_accept_cycle < 4) begin
      fail("two blocks accepted less than four cycles apart");
    end
    previous_accept_cycle = cycle;
  endtask

  // One cycle: drive at the falling edge, then read the handshake before the rising edge.
  task automatic step_cycle();
    @(negedge clk);
    if (tx_done) begin
      if (expected[0].size() == 0) fail("transmit done without a message");
      else begin
        if (tx_hash !== expected[0][0]) fail($sformatf("transmit hash %032x, expected %032x", tx_hash, expected[0][0]));
        if (cycle - last_accept_cycle[0] > 5) fail("transmit done more than five cycles after the last block");
        void'(expected[0].pop_front());
      end
    end
    if (rx_done) begin
      if (expected[1].size() == 0) fail("receive done without a message");
      else begin
        if (rx_hash !== expected[1][0]) fail($sformatf("receive hash %032x, expected %032x", rx_hash, expected[1][0]));
        if (cycle - last_accept_cycle[1] > 5) fail("receive done more than five cycles after the last block");
        void'(expected[1].pop_front());
      end
    end
    drive(0);
    drive(1);
    #0.1;
    if (tx_valid && rx_valid && rx_ready) contended_rx++;
    if (tx_valid && rx_valid && tx_ready) fail("transmit taken while receive waits");
    if (rx_valid && tx_ready && !rx_ready) fail("transmit ready while receive is held");
    if (rx_valid && rx_ready) take(1);
    else if (tx_valid && tx_ready) take(0);
  endtask

  task automatic run_until_idle(input int limit);
    int count;
    count = 0;
    while ((messages[0].size() > 0 || messages[1].size() > 0 || expected[0].size() > 0 || expected[1].size() > 0)
           && count < limit) begin
      step_cycle();
      count++;
    end
    if (count >= limit) fail("messages still outstanding at the time limit");
    repeat (6) step_cycle();
  endtask

  function automatic message_t random_message(input int length);
    message_t message;
    message.key = {$urandom, $urandom, $urandom, $urandom};
    for (int index = 0; index < length; index++) begin
      message.blocks.push_back({$urandom, $urandom, $urandom, $urandom});
    end
    return message;
  endfunction

  initial begin
    message_t case2;
    int start;
    previous_accept_cycle = -1;
    block_index = '{0, 0};
    accepted = '{0, 0};
    contended_rx = 0;
    follow_gaps = '{0, 0, 0};

    repeat (3) @(negedge clk);
    rst = 1'b0;

    // GCM TEST CASE 2: H, ciphertext and length block give GHASH f38cbb1a...
    case2.key = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
    case2.blocks.push_back(128'h0388dace60b6a392f328c2b971b2fe78);
    case2.blocks.push_back(128'h00000000000000000000000000000080);
    if (reference_hash(case2) !== 128'hf38cbb1ad69223dcc3457ae5b6b0f885) fail("reference GHASH disagrees with test case 2");
    gap_percent = '{0, 0};
    messages[0].push_back(case2);
    run_until_idle(100);
    messages[1].push_back(case2);
    run_until_idle(100);

    // An uncontended receive block is accepted in the cycle it is offered.
    start = cycle;
    messages[1].push_back(random_message(3));
    step_cycle();
    if (block_index[1] != 1) fail("idle multiplier did not take a receive block at once");
    run_until_idle(100);

    // RANDOM MESSAGES, BOTH DIRECTIONS, WITH AND WITHOUT GAPS
    for (int round = 0; round < 4; round++) begin
      gap_percent = '{(round % 2) * 40, (round / 2) * 40};
      for (int index = 0; index < 12; index++) begin
        messages[0].push_back(random_message(1 + $urandom_range(17)));
        messages[1].push_back(random_message(1 + $urandom_range(17)));
      end
      run_until_idle(20000);
    end

    $display("blocks hashed: transmit %0d, receive %0d, receive taken over waiting transmit %0d",
             accepted[0], accepted[1], contended_rx);
    if (contended_rx == 0) fail("no cycle had both directions waiting");

    // Y is taken from the multiplier, the accumulator or its register, by gap.
    $display("blocks after their own direction's last: 4 cycles %0d, 5 cycles %0d, later %0d",
             follow_gaps[0], follow_gaps[1], follow_gaps[2]);
    foreach (follow_gaps[index]) begin
      if (follow_gaps[index] == 0) fail("a follow-on gap was never exercised");
    end
    if (errors == 0) begin
      $display("UNIT PASS ghash");
    end else begin
      $display("UNIT FAIL ghash (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL ghash (watchdog)");
    $fatal(1);
  end

endmodule
