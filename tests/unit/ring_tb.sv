// Known-answer, rate and key-update checks of lse_keystream_ring.
`timescale 1ns/1ps
module ring_tb;

  import aes_reference::*;

  parameter int UNITS = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // DUT
  logic         fetch_valid   [2];
  logic         fetch_ready   [2];
  logic [3:0]   fetch_slot    [2];
  logic         fetch_context [2];
  logic         fetch_done    [2];
  logic         block_valid   [2];
  logic         block_ready   [2];
  logic [127:0] block_counter [2];
  logic         block_context [2];
  logic [4:0]   block_tag     [2];
  logic         stream_valid  [2];
  logic [127:0] stream_data   [2];
  logic [4:0]   stream_tag    [2];
  logic         stream_context [2];
  logic [127:0] hash_key [2][2];
  logic         key_write_valid;
  logic         key_write_ready;
  logic [7:0]   key_write_address;
  logic [127:0] key_write_data;
  logic         key_write_busy;
  logic [15:0]  slot_in_ring;

  lse_keystream_ring #(
    .NUM_ROUND_UNITS (UNITS)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .tx_fetch_valid    (fetch_valid[0]),
    .tx_fetch_ready    (fetch_ready[0]),
    .tx_fetch_slot     (fetch_slot[0]),
    .tx_fetch_context  (fetch_context[0]),
    .tx_fetch_done     (fetch_done[0]),
    .tx_block_valid    (block_valid[0]),
    .tx_block_ready    (block_ready[0]),
    .tx_block_counter  (block_counter[0]),
    .tx_block_context  (block_context[0]),
    .tx_block_tag      (block_tag[0]),
    .tx_stream_valid   (stream_valid[0]),
    .tx_stream_data    (stream_data[0]),
    .tx_stream_tag     (stream_tag[0]),
    .tx_stream_context (stream_context[0]),
    .tx_hash_key0      (hash_key[0][0]),
    .tx_hash_key1      (hash_key[0][1]),
    .rx_fetch_valid    (fetch_valid[1]),
    .rx_fetch_ready    (fetch_ready[1]),
    .rx_fetch_slot     (fetch_slot[1]),
    .rx_fetch_context  (fetch_context[1]),
    .rx_fetch_done     (fetch_done[1]),
    .rx_block_valid    (block_valid[1]),
    .rx_block_ready    (block_ready[1]),
    .rx_block_counter  (block_counter[1]),
    .rx_block_context  (block_context[1]),
    .rx_block_tag      (block_tag[1]),
    .rx_stream_valid   (stream_valid[1]),
    .rx_stream_data    (stream_data[1]),
    .rx_stream_tag     (stream_tag[1]),
    .rx_stream_context (stream_context[1]),
    .rx_hash_key0      (hash_key[1][0]),
    .rx_hash_key1      (hash_key[1][1]),
    .key_write_valid   (key_write_valid),
    .key_write_ready   (key_write_ready),
    .key_write_address (key_write_address),
    .key_write_data    (key_write_data),
    .key_write_busy    (key_write_busy),
    .slot_in_ring      (slot_in_ring)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // KEY SLOTS AS WRITTEN
  round_keys_t  slot_keys [16];
  logic [127:0] slot_hash [16];
  logic [3:0]   context_slot [2][2];

  // REQUEST AGENTS
  typedef struct {
    logic [127:0] counter;
    logic         key_context;
    logic [127:0] known;            // expected keystream when has_known is set
    bit           has_known;
  } request_t;

  typedef struct {
    logic [127:0] data;
    logic [4:0]   tag;
    logic         key_context;
    logic [3:0]   slot;
    int           accept_cycle;
  } expected_t;

  typedef struct {
    logic [7:0]   address;
    logic [127:0] data;
  } key_word_t;

  request_t  requests [2][$];
  expected_t expected [2][$];
  key_word_t key_words [$];
  bit        stream_forever [2];
  logic      stream_forever_context [2];
  logic [3:0] fetch_request_slot [2];
  logic      fetch_request_context [2];
  bit        fetch_requested [2];
  int        fetch_accept_cycle [2];
  int        fetch_done_count [2];
  int        fetch_latency [2];
  logic [4:0] next_tag [2];
  int        exits [2];
  int        latency_min;
  int        latency_max;
  int        known_checked;

  task automatic load_slot(input logic [3:0] slot, input logic [255:0] key);
    round_keys_t keys;
    keys = aes_model::expand_key(key);
    for (int word = 0; word < 16; word++) begin
      key_word_t entry;
      entry.address = {slot, 4'(word)};
      entry.data = (word < 15) ? keys[word] : aes_model::encrypt(keys, 128'h0);
      key_words.push_back(entry);
    end
  endtask

  // One cycle: check outputs and drive inputs at the falling edge, then read
  // the handshakes before the rising edge.
  task automatic step_cycle();
    @(negedge clk);

    // STREAM OUTPUTS
    for (int direction = 0; direction < 2; direction++) begin
      foreach (expected[direction][index]) begin
        if (!slot_in_ring[expected[direction][index].slot]) begin
          fail($sformatf("slot %0d of a block in flight not flagged", expected[direction][index].slot));
        end
      end
      if (stream_valid[direction]) begin
        if (expected[direction].size() == 0) begin
          fail($sformatf("direction %0d stream without a request", direction));
        end else begin
          expected_t front;
          int latency;
          front = expected[direction].pop_front();
          latency = cycle - front.accept_cycle;
          if (stream_data[direction] !== front.data || stream_tag[direction] !== front.tag
              || stream_context[direction] !== front.key_context) begin
            fail($sformatf("direction %0d stream %032x tag %0d, expected %032x tag %0d", direction,
                           stream_data[direction], stream_tag[direction], front.data, front.tag));
          end
          latency_min = (latency < latency_min) ? latency : latency_min;
          latency_max = (latency > latency_max) ? latency : latency_max;
          exits[direction]++;
        end
      end
      if (fetch_done[direction]) begin
        if (!fetch_requested[direction] || fetch_accept_cycle[direction] < 0) begin
          fail($sformatf("direction %0d fetch done without a fetch", direction));
        end else begin
          logic key_context;
          key_context = fetch_request_context[direction];
          if (hash_key[direction][key_context] !== slot_hash[context_slot[direction][key_context]]) begin
            fail($sformatf("direction %0d key_context %0d hash key %032x", direction, key_context, hash_key[direction][key_context]));
          end
          fetch_latency[direction] = cycle - fetch_accept_cycle[direction];
          fetch_done_count[direction]++;
          fetch_requested[direction] = 0;
        end
      end
    end

    // DRIVE
    key_write_valid = key_words.size() > 0;
    key_write_address = key_write_valid ? key_words[0].address : 8'h00;
    key_write_data = key_write_valid ? key_words[0].data : 128'h0;
    for (int direction = 0; direction < 2; direction++) begin
      fetch_valid[direction] = fetch_requested[direction] && fetch_accept_cycle[direction] < 0;
      fetch_slot[direction] = fetch_request_slot[direction];
      fetch_context[direction] = fetch_request_context[direction];
      if (requests[direction].size() == 0 && stream_forever[direction]) begin
        request_t fill;
        fill.counter = {$urandom, $urandom, $urandom, $urandom};
        fill.key_context = stream_forever_context[direction];
        fill.has_known = 0;
        requests[direction].push_back(fill);
      end
      block_valid[direction] = requests[direction].size() > 0;
      block_counter[direction] = block_valid[direction] ? requests[direction][0].counter : 128'h0;
      block_context[direction] = block_valid[direction] ? requests[direction][0].key_context : 1'b0;
      block_tag[direction] = next_tag[direction];
    end

    #0.1;

    // HANDSHAKES
    if (key_write_valid && key_write_ready) begin
      key_word_t word;
      word = key_words.pop_front();
      if (word.address[3:0] == 4'd15) slot_hash[word.address[7:4]] = word.data;
      else slot_keys[word.address[7:4]][word.address[3:0]] = word.data;
    end
    for (int direction = 0; direction < 2; direction++) begin
      if (fetch_valid[direction] && fetch_ready[direction]) begin
        fetch_accept_cycle[direction] = cycle;
        context_slot[direction][fetch_context[direction]] = fetch_slot[direction];
      end
      if (block_valid[direction] && block_ready[direction]) begin
        request_t request;
        expected_t entry;
        request = requests[direction].pop_front();
        entry.slot = context_slot[direction][request.key_context];
        entry.data = aes_model::encrypt(slot_keys[entry.slot], request.counter);
        if (request.has_known) begin
          if (request.known !== entry.data) fail("reference model disagrees with a known answer");
          entry.data = request.known;
          known_checked++;
        end
        entry.tag = next_tag[direction];
        entry.key_context = request.key_context;
        entry.accept_cycle = cycle;
        expected[direction].push_back(entry);
        next_tag[direction] = next_tag[direction] + 5'd1;
      end
    end
  endtask

  task automatic fetch(input int direction, input logic key_context, input logic [3:0] slot);
    fetch_requested[direction] = 1;
    fetch_accept_cycle[direction] = -1;
    fetch_request_slot[direction] = slot;
    fetch_request_context[direction] = key_context;
  endtask

  task automatic wait_fetch(input int direction);
    int count;
    count = 0;
    while (fetch_requested[direction] && count < 200) begin
      step_cycle();
      count++;
    end
    if (count >= 200) fail("fetch did not finish");
  endtask

  task automatic drain(input int limit);
    int count;
    count = 0;
    while ((requests[0].size() + requests[1].size() + expected[0].size() + expected[1].size()
            + key_words.size() > 0 || key_write_busy) && count < limit) begin
      step_cycle();
      count++;
    end
    if (count >= limit) fail("ring did not drain");
    repeat (2) step_cycle();
  endtask

  task automatic request_known(input int direction, input logic key_context, input logic [127:0] counter,
                               input logic [127:0] known);
    request_t request;
    request.counter = counter;
    request.key_context = key_context;
    request.known = known;
    request.has_known = 1;
    requests[direction].push_back(request);
  endtask

  // Runs steady traffic and returns blocks out per 1000 cycles over a window.
  task automatic measure_rate(input bit transmit, input bit receive, input int window,
                              output int total_per_mille, output int transmit_out, output int receive_out);
    int start_exits [2];
    stream_forever = '{transmit, receive};
    stream_forever_context = '{1'b0, 1'b0};
    repeat (100) step_cycle();
    start_exits = exits;
    repeat (window) step_cycle();
    transmit_out = exits[0] - start_exits[0];
    receive_out = exits[1] - start_exits[1];
    total_per_mille = (transmit_out + receive_out) * 1000 / window;
    stream_forever = '{0, 0};
    drain(200);
  endtask

  initial begin
    int rate_one;
    int rate_two;
    int transmit_out;
    int receive_out;
    int window;
    int hit_cycles;
    logic [255:0] fresh_key;

    for (int direction = 0; direction < 2; direction++) begin
      fetch_requested[direction] = 0;
      fetch_accept_cycle[direction] = -1;
      fetch_done_count[direction] = 0;
      next_tag[direction] = 5'd0;
      exits[direction] = 0;
      stream_forever[direction] = 0;
    end
    latency_min = 1000;
    latency_max = 0;
    known_checked = 0;
    step_cycle();
    step_cycle();
    rst = 1'b0;
    step_cycle();
    if (slot_in_ring !== 16'h0 || key_write_busy !== 1'b0 || stream_valid[0] !== 1'b0 || stream_valid[1] !== 1'b0) begin
      fail("ring not idle after reset");
    end

    // KEYS
    // Slot 3: FIPS-197 C.3. Slot 0: GCM test cases 13 and 14. Slot 5: GCM test cases 15 and 16.
    load_slot(4'd3, 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f);
    load_slot(4'd0, 256'h0);
    load_slot(4'd5, 256'hfeffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308);
    load_slot(4'd9, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    drain(2000);
    if (slot_hash[0] !== 128'hdc95c078a2408989ad48a21492842087) fail("test case 14 hash subkey");
    if (slot_hash[5] !== 128'hacbef20579b4b8ebce889bac8732dad7) fail("test case 15 hash subkey");

    fetch(0, 1'b0, 4'd3);
    fetch(1, 1'b0, 4'd5);
    wait_fetch(0);
    wait_fetch(1);
    fetch(0, 1'b1, 4'd0);
    fetch(1, 1'b1, 4'd9);
    wait_fetch(0);
    wait_fetch(1);
    if (fetch_done_count[0] != 2 || fetch_done_count[1] != 2) fail("fetches lost");
    $display("fetch with a key-fetch token: %0d cycles from acceptance to done", fetch_latency[0]);

    // KNOWN ANSWERS
    request_known(0, 1'b0, 128'h00112233445566778899aabbccddeeff, 128'h8ea2b7ca516745bfeafc49904b496089);
    request_known(0, 1'b1, 128'h0, 128'hdc95c078a2408989ad48a21492842087);
    request_known(0, 1'b1, 128'h00000000000000000000000000000001, 128'h530f8afbc74536b9a963b4f1c4cb738b);
    request_known(0, 1'b1, 128'h00000000000000000000000000000002, 128'hcea7403d4d606b6e074ec5d3baf39d18);
    request_known(1, 1'b0, 128'hcafebabefacedbaddecaf88800000002,
                  128'h522dc1f099567d07f47f37a32a84427d ^ 128'hd9313225f88406e5a55909c5aff5269a);
    request_known(1, 1'b0, 128'hcafebabefacedbaddecaf88800000003,
                  128'h643a8cdcbfe5c0c97598a2bd2555d1aa ^ 128'h86a7a9531534f7da2e4c303d8a318a72);
    request_known(1, 1'b0, 128'hcafebabefacedbaddecaf88800000004,
                  128'h8cb08e48590dbb3da7b08b1056828838 ^ 128'h1c3c0c95956809532fcf0e2449a6b525);
    request_known(1, 1'b0, 128'hcafebabefacedbaddecaf88800000005,
                  128'hc5f61e6393ba7a0abcc9f662898015ad ^ 128'hb16aedf5aa0de657ba637b391aafd255);
    drain(500);
    if (known_checked != 8) fail("known answers not all checked");
    $display("latency from acceptance to stream, eight blocks at once: %0d to %0d cycles", latency_min, latency_max);

    // A lone block on an empty ring
    latency_min = 1000;
    latency_max = 0;
    request_known(0, 1'b0, 128'h00112233445566778899aabbccddeeff, 128'h8ea2b7ca516745bfeafc49904b496089);
    drain(100);
    $display("latency of a lone block: %0d cycles", latency_max);
    if (latency_min != 30 || latency_max != 30) fail("a lone block does not take 30 cycles");

    // FETCH SKIP
    fetch(0, 1'b0, 4'd3);
    wait_fetch(0);
    if (fetch_latency[0] > 1) fail($sformatf("fetch of an unchanged slot took %0d cycles", fetch_latency[0]));

    // RATE
    window = 2800;
    measure_rate(1, 0, window, rate_one, transmit_out, receive_out);
    $display("rate with one requester: %0d blocks in %0d cycles, %0d.%03d blocks a cycle (ideal %0d/14)",
             transmit_out, window, rate_one / 1000, rate_one % 1000, UNITS);
    if (transmit_out != window * UNITS / 14) fail("one requester does not keep every unit busy");
    measure_rate(1, 1, window, rate_two, transmit_out, receive_out);
    $display("rate with two requesters: %0d + %0d blocks in %0d cycles, %0d.%03d blocks a cycle",
             transmit_out, receive_out, window, rate_two / 1000, rate_two % 1000);
    if (transmit_out + receive_out != window * UNITS / 14) fail("two requesters do not keep every unit busy");
    if (transmit_out < receive_out - 1 || receive_out < transmit_out - 1) fail("round robin is not even");

    // KEY WRITE AND FETCH UNDER TRAFFIC
    // Slot 9 is rewritten while both directions stream on slots 3 and 5. The
    // write must invalidate receive key_context 1, so the next fetch misses.
    stream_forever = '{1, 1};
    stream_forever_context = '{1'b0, 1'b0};
    repeat (40) step_cycle();
    fresh_key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    load_slot(4'd9, fresh_key);
    while (key_words.size() > 0 || key_write_busy) step_cycle();
    fetch(1, 1'b1, 4'd9);
    wait_fetch(1);
    if (fetch_latency[1] <= 1) fail("fetch after a key write was skipped");
    stream_forever_context = '{1'b0, 1'b1};
    repeat (200) step_cycle();

    // Transmit switches key_context 1 to slot 5 while its key_context 0 streams.
    stream_forever_context = '{1'b0, 1'b1};
    fetch(0, 1'b1, 4'd5);
    wait_fetch(0);
    stream_forever_context = '{1'b1, 1'b1};
    repeat (200) step_cycle();
    hit_cycles = cycle;
    fetch(0, 1'b1, 4'd5);
    wait_fetch(0);
    if (cycle - hit_cycles > 3) fail("fetch hit under traffic was slow");
    stream_forever = '{0, 0};
    drain(500);
    if (slot_in_ring !== 16'h0) fail("slots still flagged with the ring empty");

    $display("blocks checked: transmit %0d, receive %0d, known answers %0d", exits[0], exits[1], known_checked);
    if (errors == 0) begin
      $display("UNIT PASS ring (%0d units)", UNITS);
    end else begin
      $display("UNIT FAIL ring (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("UNIT FAIL ring (watchdog)");
    $fatal(1);
  end

endmodule
