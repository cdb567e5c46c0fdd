// FIPS-197 C.3 and random rounds through one lse_round_unit fed back on itself.
`timescale 1ns/1ps
module round_unit_tb;

  import aes_reference::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic         key_enable = 1'b0;
  logic         key_write = 1'b0;
  logic [7:0]   key_address = '0;
  logic [127:0] key_write_data = '0;
  logic [127:0] key_read_data;
  logic         stage_enable = 1'b0;
  logic [127:0] state_in = '0;
  logic         final_round = 1'b0;
  logic [127:0] round_out;
  logic         link_enable = 1'b0;
  logic         inject_select = 1'b0;
  logic [127:0] inject_state = '0;
  logic [127:0] link_state;

  lse_round_unit dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .key_enable     (key_enable),
    .key_write      (key_write),
    .key_address    (key_address),
    .key_write_data (key_write_data),
    .key_read_data  (key_read_data),
    .stage_enable   (stage_enable),
    .state_in       (state_in),
    .final_round    (final_round),
    .round_out      (round_out),
    .link_enable    (link_enable),
    .inject_select  (inject_select),
    .inject_state   (inject_state),
    .link_state     (link_state)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  task automatic idle();
    key_enable = 1'b0;
    key_write = 1'b0;
    stage_enable = 1'b0;
    link_enable = 1'b0;
    inject_select = 1'b0;
  endtask

  task automatic write_key(input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    idle();
    key_enable = 1'b1;
    key_write = 1'b1;
    key_address = address;
    key_write_data = data;
  endtask

  task automatic inject(input logic [127:0] state);
    @(negedge clk);
    idle();
    link_enable = 1'b1;
    inject_select = 1'b1;
    inject_state = state;
  endtask

  // One pass: the key address and stage 1 share an edge, stage 2 reads the key.
  task automatic pass(input logic [7:0] address, input bit last, output logic [127:0] result);
    @(negedge clk);
    idle();
    key_enable = 1'b1;
    key_address = address;
    stage_enable = 1'b1;
    state_in = link_state;
    @(negedge clk);
    idle();
    final_round = last;
    link_enable = 1'b1;
    #0.1;
    result = round_out;
  endtask

  initial begin
    round_keys_t keys;
    logic [127:0] state;
    logic [127:0] result;
    logic [127:0] expected;
    int rounds_checked;

    rounds_checked = 0;
    repeat (2) @(negedge clk);
    rst = 1'b0;

    // FIPS-197 APPENDIX C.3, ROUND KEYS 1 TO 14 IN SLOT 2
    keys = aes_model::expand_key(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f);
    for (int word = 1; word < 15; word++) begin
      write_key({4'd2, 4'(word)}, keys[word]);
    end
    state = 128'h00112233445566778899aabbccddeeff ^ keys[0];
    inject(state);
    for (int word = 1; word < 15; word++) begin
      pass({4'd2, 4'(word)}, word == 14, result);
      state = aes_model::round(state, keys[word], word == 14);
      if (result !== state) fail($sformatf("round %0d gives %032x, expected %032x", word, result, state));
      rounds_checked++;
    end
    if (result !== 128'h8ea2b7ca516745bfeafc49904b496089) fail("FIPS-197 C.3 ciphertext wrong");

    // RANDOM ROUNDS
    for (int trial = 0; trial < 200; trial++) begin
      logic [127:0] key;
      logic [7:0] address;
      bit last;
      key = {$urandom, $urandom, $urandom, $urandom};
      state = {$urandom, $urandom, $urandom, $urandom};
      address = 8'($urandom);
      last = ($urandom_range(3) == 0);
      write_key(address, key);
      inject(state);
      pass(address, last, result);
      expected = aes_model::round(state, key, last);
      if (result !== expected) fail($sformatf("random round %032x, expected %032x", result, expected));
      rounds_checked++;
    end

    @(negedge clk);
    idle();
    $display("%0d rounds checked", rounds_checked);
    if (errors == 0) begin
      $display("UNIT PASS round_unit");
    end else begin
      $display("UNIT FAIL round_unit (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("UNIT FAIL round_unit (watchdog)");
    $fatal(1);
  end

endmodule
