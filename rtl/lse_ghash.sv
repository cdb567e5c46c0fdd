// GHASH for both directions on one 128 x 32 digit-serial GF(2^128) multiplier.
module lse_ghash (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // TRANSMIT
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [127:0] tx_block,
  input  logic         tx_first,
  input  logic         tx_last,
  input  logic [127:0] tx_hash_key,
  output logic         tx_done,
  output logic [127:0] tx_hash,

  // RECEIVE
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_block,
  input  logic         rx_first,
  input  logic         rx_last,
  input  logic [127:0] rx_hash_key,
  output logic         rx_done,
  output logic [127:0] rx_hash
);

  // Registers hold polynomials with bit i as the coefficient of x^i, which is
  // the bit reverse of the GCM byte string.
  function automatic logic [127:0] reverse(input logic [127:0] value);
    logic [127:0] result;
    for (int index = 0; index < 128; index++) begin
      result[index] = value[127 - index];
    end
    return result;
  endfunction

  // ARBITRATION
  // A block is taken in the last multiply step of the one before, so one
  // block starts every four cycles. Receive goes first to keep its verdict short.
  logic       computing;
  logic [1:0] step;
  logic       can_accept;
  logic       accept;
  logic       accept_rx;
  logic       accept_first;

  assign can_accept = ~computing | (step == 2'd3);
  assign rx_ready = can_accept;
  assign tx_ready = can_accept & ~rx_valid;
  assign accept_rx = rx_valid;
  assign accept_first = accept_rx ? rx_first : tx_first;
  assign accept = can_accept & (rx_valid | tx_valid);

  // BLOCK CONTROL
  // Each block spends four cycles in the multiplier (steps 0 to 3) and four
  // in the accumulator one cycle behind it. The accumulator's last cycle
  // gives Y and overlaps step 0 of the next block.
  logic       active_rx;
  logic       active_last;
  logic       finishing;
  logic       summing;
  logic [1:0] sum_step;
  logic       sum_rx;
  logic       sum_final;

  assign finishing = computing & (step == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      computing <= 1'b0;
      step <= 2'd0;
      summing <= 1'b0;
      sum_step <= 2'd0;
    end else begin
      if (accept) begin
        computing <= 1'b1;
        step <= 2'd0;
      end else if (computing) begin
        computing <= (step != 2'd3);
        step <= step + 2'd1;
      end
      summing <= computing;
      sum_step <= step;
    end
    if (accept) begin
      active_rx <= accept_rx;
      active_last <= accept_rx ? rx_last : tx_last;
    end
    sum_rx <= active_rx;
  end

  assign sum_final = summing & (sum_step == 2'd3);

  // HASH KEYS
  logic [127:0] key_tx;
  logic [127:0] key_rx;
  logic [127:0] key_selected;
  logic [127:0] key_next;
  logic         key_tx_clock;
  logic         key_rx_clock;
  logic         key_selected_clock;

  lse_clock_gate u_key_tx_gate (
    .clk         (clk),
    .enable      ((accept & ~accept_rx & tx_first) | rst),
    .test_enable (scan_en),
    .gated_clk   (key_tx_clock)
  );

  lse_clock_gate u_key_rx_gate (
    .clk         (clk),
    .enable      ((accept & accept_rx & rx_first) | rst),
    .test_enable (scan_en),
    .gated_clk   (key_rx_clock)
  );

  always_ff @(posedge key_tx_clock) begin
    key_tx <= reverse(tx_hash_key);
  end

  always_ff @(posedge key_rx_clock) begin
    key_rx <= reverse(rx_hash_key);
  end

  // The key of the block in progress has its own register, so that the
  // multiplier does not wait for a direction select fanned out to 128 bits.
  always_comb begin
    if (accept_rx) begin
      key_next = rx_first ? reverse(rx_hash_key) : key_rx;
    end else begin
      key_next = tx_first ? reverse(tx_hash_key) : key_tx;
    end
  end

  lse_clock_gate u_key_selected_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (key_selected_clock)
  );

  always_ff @(posedge key_selected_clock) begin
    key_selected <= key_next;
  end

  // ACCUMULATE
  // The product of the previous cycle and the running sum times x^32 are
  // added unreduced (degree 159 at most) and folded once with
  // x^128 = x^7 + x^2 + x + 1. In the last accumulate cycle this is Y.
  logic [159:0] product_held;
  logic [127:0] partial;
  logic [127:0] partial_shifted;
  logic [159:0] total;
  logic [127:0] reduced;

  assign partial_shifted = (sum_step == 2'd0) ? 128'h0 : partial;
  assign total = product_held ^ {partial_shifted, 32'h0};

  always_comb begin
    reduced = total[127:0];
    for (int index = 0; index < 32; index++) begin
      reduced[index] = reduced[index] ^ total[128 + index];
      reduced[index + 1] = reduced[index + 1] ^ total[128 + index];
      reduced[index + 2] = reduced[index + 2] ^ total[128 + index];
      reduced[index + 7] = reduced[index + 7] ^ total[128 + index];
    end
  end

  // FOLDING Y INTO THE OPERAND
  // A block adds the Y of its own direction before it is multiplied. When
  // that Y is still being formed, its parts are added as they appear: the
  // running sum's top digit at acceptance, the last product's top digit in
  // step 0 through carry_digit, and the rest of Y in the shift of step 0.
  // The top digit of Y is never reduced, so no reduction lies in front of
  // the digit fan-out.
  logic         follows_in_multiplier;    // same direction, now in step 3
  logic         follows_in_accumulator;   // same direction, now giving Y
  logic [127:0] stored_hash;
  logic [127:0] fold;
  logic [127:0] operand;
  logic [95:0]  operand_sum;
  logic         add_rest;
  logic [31:0]  carry_digit;
  logic [31:0]  digit;
  logic         operand_clock;
  logic [127:0] hash_tx;
  logic [127:0] hash_rx;

  assign follows_in_multiplier = finishing & (active_rx == accept_rx) & ~accept_first;
  assign follows_in_accumulator = sum_final & (sum_rx == accept_rx) & ~accept_first;
  assign stored_hash = accept_rx ? hash_rx : hash_tx;

  always_comb begin
    if (accept_first) begin
      fold = 128'h0;
    end else if (follows_in_multiplier) begin
      fold = {reduced[95:64], 96'h0};
    end else if (follows_in_accumulator) begin
      fold = reduced;
    end else begin
      fold = stored_hash;
    end
  end

  assign operand_sum = operand[95:0] ^ ({96{add_rest}} & reduced[95:0]);
  assign digit = operand[127:96] ^ carry_digit;

  lse_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (accept | computing | rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    if (accept) begin
      operand <= reverse(accept_rx ? rx_block : tx_block) ^ fold;
    end else begin
      operand <= {operand_sum, 32'h0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      add_rest <= 1'b0;
    end else begin
      add_rest <= accept & follows_in_multiplier;
    end
  end

  // MULTIPLY
  logic [159:0] product;
  logic         product_clock;

  always_comb begin
    for (int degree = 0; degree < 160; degree++) begin
      logic [31:0] terms;
      for (int index = 0; index < 32; index++) begin
        if (degree - index >= 0 && degree - index < 128) begin
          terms[index] = digit[index] & key_selected[degree - index];
        end else begin
          terms[index] = 1'b0;
        end
      end
      product[degree] = ^terms;
    end
  end

  lse_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (computing | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_held <= product;
  end

  // The carry digit is zero except in step 0 of a block that follows its
  // own direction's block straight on, so it is written in every cycle.
  always_ff @(posedge clk) begin
    carry_digit <= {32{accept & follows_in_multiplier & ~rst}} & product[127:96];
  end

  // ACCUMULATORS
  logic partial_clock;
  logic hash_tx_clock;
  logic hash_rx_clock;

  lse_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      ((summing & ~sum_final) | rst),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  lse_clock_gate u_hash_tx_gate (
    .clk         (clk),
    .enable      ((sum_final & ~sum_rx) | rst),
    .test_enable (scan_en),
    .gated_clk   (hash_tx_clock)
  );

  lse_clock_gate u_hash_rx_gate (
    .clk         (clk),
    .enable      ((sum_final & sum_rx) | rst),
    .test_enable (scan_en),
    .gated_clk   (hash_rx_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial <= reduced;
  end

  always_ff @(posedge hash_tx_clock) begin
    hash_tx <= reduced;
  end

  always_ff @(posedge hash_rx_clock) begin
    hash_rx <= reduced;
  end

  // RESULTS
  // Done is raised with the last multiply step and Y is formed in the cycle
  // it is high, so the result bus is valid only while done is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_done <= 1'b0;
      rx_done <= 1'b0;
    end else begin
      tx_done <= finishing & ~active_rx & active_last;
      rx_done <= finishing & active_rx & active_last;
    end
  end

  assign tx_hash = reverse(reduced);
  assign rx_hash = reverse(reduced);

endmodule
