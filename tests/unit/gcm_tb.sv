// GCM test cases 13 to 16 (AES-256) through the keystream ring and lse_ghash together.
`timescale 1ns/1ps
module gcm_tb;

  import aes_reference::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // RING
  logic         fetch_valid = 1'b0;
  logic         fetch_ready;
  logic         fetch_done;
  logic         block_valid = 1'b0;
  logic         block_ready;
  logic [127:0] block_counter = '0;
  logic [4:0]   block_tag = '0;
  logic         stream_valid;
  logic [127:0] stream_data;
  logic [4:0]   stream_tag;
  logic [127:0] hash_subkey;
  logic         key_write_valid = 1'b0;
  logic         key_write_ready;
  logic [7:0]   key_write_address = '0;
  logic [127:0] key_write_data = '0;

  lse_keystream_ring u_ring (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .tx_fetch_valid    (fetch_valid),
    .tx_fetch_ready    (fetch_ready),
    .tx_fetch_slot     (4'd7),
    .tx_fetch_context  (1'b1),
    .tx_fetch_done     (fetch_done),
    .tx_block_valid    (block_valid),
    .tx_block_ready    (block_ready),
    .tx_block_counter  (block_counter),
    .tx_block_context  (1'b1),
    .tx_block_tag      (block_tag),
    .tx_stream_valid   (stream_valid),
    .tx_stream_data    (stream_data),
    .tx_stream_tag     (stream_tag),
    .tx_stream_context (),
    .tx_hash_key0      (),
    .tx_hash_key1      (hash_subkey),
    .rx_fetch_valid    (1'b0),
    .rx_fetch_ready    (),
    .rx_fetch_slot     (4'd0),
    .rx_fetch_context  (1'b0),
    .rx_fetch_done     (),
    .rx_block_valid    (1'b0),
    .rx_block_ready    (),
    .rx_block_counter  (128'h0),
    .rx_block_context  (1'b0),
    .rx_block_tag      (5'd0),
    .rx_stream_valid   (),
    .rx_stream_data    (),
    .rx_stream_tag     (),
    .rx_stream_context (),
    .rx_hash_key0      (),
    .rx_hash_key1      (),
    .key_write_valid   (key_write_valid),
    .key_write_ready   (key_write_ready),
    .key_write_address (key_write_address),
    .key_write_data    (key_write_data),
    .key_write_busy    (),
    .slot_in_ring      ()
  );

  // HASH, DRIVEN ON THE RECEIVE SIDE
  logic         hash_valid = 1'b0;
  logic         hash_ready;
  logic [127:0] hash_block = '0;
  logic         hash_first = 1'b0;
  logic         hash_last = 1'b0;
  logic         hash_done;
  logic [127:0] hash_result;

  lse_ghash u_ghash (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .tx_valid    (1'b0),
    .tx_ready    (),
    .tx_block    (128'h0),
    .tx_first    (1'b0),
    .tx_last     (1'b0),
    .tx_hash_key (128'h0),
    .tx_done     (),
    .tx_hash     (),
    .rx_valid    (hash_valid),
    .rx_ready    (hash_ready),
    .rx_block    (hash_block),
    .rx_first    (hash_first),
    .rx_last     (hash_last),
    .rx_hash_key (hash_subkey),
    .rx_done     (hash_done),
    .rx_hash     (hash_result)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  task automatic write_word(input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    key_write_valid = 1'b1;
    key_write_address = address;
    key_write_data = data;
    #0.1;
    while (!key_write_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    key_write_valid = 1'b0;
  endtask

  task automatic load_key(input logic [255:0] key);
    round_keys_t keys;
    keys = aes_model::expand_key(key);
    for (int word = 0; word < 15; word++) begin
      write_word({4'd7, 4'(word)}, keys[word]);
    end
    write_word(8'h7f, aes_model::encrypt(keys, 128'h0));
    @(negedge clk);
    fetch_valid = 1'b1;
    #0.1;
    while (!fetch_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    fetch_valid = 1'b0;
    while (!fetch_done) @(negedge clk);
  endtask

  task automatic keystream(input logic [127:0] counter, output logic [127:0] data);
    @(negedge clk);
    block_valid = 1'b1;
    block_counter = counter;
    block_tag = block_tag + 5'd1;
    #0.1;
    while (!block_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    block_valid = 1'b0;
    while (!stream_valid) @(negedge clk);
    if (stream_tag !== block_tag) fail("stream tag");
    data = stream_data;
  endtask

  task automatic hash(input logic [127:0] block, input bit first, input bit last);
    @(negedge clk);
    hash_valid = 1'b1;
    hash_block = block;
    hash_first = first;
    hash_last = last;
    #0.1;
    while (!hash_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    hash_valid = 1'b0;
  endtask

  // Encrypts and tags one message, and compares with the published answer.
  // Lengths are in bytes, and the last block of A and P is zero-padded.
  task automatic run_case(input int number, input logic [255:0] key, input logic [95:0] iv,
                          input logic [127:0] additional [$], input int additional_bytes,
                          input logic [127:0] plain [$], input int plain_bytes,
                          input logic [127:0] cipher [$], input logic [127:0] tag);
    logic [127:0] mask;
    logic [127:0] stream;
    logic [127:0] block;
    logic [127:0] computed [$];
    logic [127:0] keep;
    bit first;
    int total;

    load_key(key);
    keystream({iv, 32'd1}, mask);
    foreach (plain[index]) begin
      keystream({iv, 32'(index + 2)}, stream);
      keep = (index == plain.size() - 1 && plain_bytes % 16 != 0) ? ~(128'h0) << (8 * (16 - plain_bytes % 16))
                                                                  : ~(128'h0);
      block = (plain[index] ^ stream) & keep;
      computed.push_back(block);
      if (block !== cipher[index]) fail($sformatf("test case %0d ciphertext block %0d %032x", number, index, block));
    end

    first = 1;
    foreach (additional[index]) begin
      hash(additional[index], first, 0);
      first = 0;
    end
    foreach (computed[index]) begin
      hash(computed[index], first, 0);
      first = 0;
    end
    hash({64'(8 * additional_bytes), 64'(8 * plain_bytes)}, first, 1);
    total = 0;
    while (!hash_done && total < 20) begin
      @(negedge clk);
      total++;
    end
    if (!hash_done) fail("hash never finished");
    if ((hash_result ^ mask) !== tag) fail($sformatf("test case %0d tag %032x", number, hash_result ^ mask));
    else $display("test case %0d: ciphertext and tag match", number);
  endtask

  initial begin
    logic [255:0] key15;
    logic [95:0] iv15;
    logic [127:0] plain15 [$];
    logic [127:0] cipher15 [$];
    logic [127:0] plain16 [$];
    logic [127:0] cipher16 [$];
    logic [127:0] additional16 [$];
    logic [127:0] none [$];
    logic [127:0] plain14 [$];
    logic [127:0] cipher14 [$];

    repeat (2) @(negedge clk);
    rst = 1'b0;

    run_case(13, 256'h0, 96'h0, none, 0, none, 0, none, 128'h530f8afbc74536b9a963b4f1c4cb738b);
    plain14 = {128'h0};
    cipher14 = {128'hcea7403d4d606b6e074ec5d3baf39d18};
    run_case(14, 256'h0, 96'h0, none, 0, plain14, 16, cipher14, 128'hd0d1c8a799996bf0265b98b5d48ab919);

    key15 = 256'hfeffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308;
    iv15 = 96'hcafebabefacedbaddecaf888;
    plain15 = {128'hd9313225f88406e5a55909c5aff5269a, 128'h86a7a9531534f7da2e4c303d8a318a72,
               128'h1c3c0c95956809532fcf0e2449a6b525, 128'hb16aedf5aa0de657ba637b391aafd255};
    cipher15 = {128'h522dc1f099567d07f47f37a32a84427d, 128'h643a8cdcbfe5c0c97598a2bd2555d1aa,
                128'h8cb08e48590dbb3da7b08b1056828838, 128'hc5f61e6393ba7a0abcc9f662898015ad};
    run_case(15, key15, iv15, none, 0, plain15, 64, cipher15, 128'hb094dac5d93471bdec1a502270e3cc6c);

    plain16 = plain15;
    plain16[3] = 128'hb16aedf5aa0de657ba637b3900000000;
    cipher16 = cipher15;
    cipher16[3] = 128'hc5f61e6393ba7a0abcc9f66200000000;
    additional16 = {128'hfeedfacedeadbeeffeedfacedeadbeef, 128'habaddad2000000000000000000000000};
    run_case(16, key15, iv15, additional16, 20, plain16, 60, cipher16, 128'h76fc6ece0f4e1768cddf8853bb2d551b);

    if (errors == 0) begin
      $display("UNIT PASS gcm");
    end else begin
      $display("UNIT FAIL gcm (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("UNIT FAIL gcm (watchdog)");
    $fatal(1);
  end

endmodule
