// Reference AES-256 and GHASH routines for the unit testbenches.
`timescale 1ns/1ps
package aes_reference;

  typedef logic [127:0] round_keys_t [15];

  // Static class methods are called, not expanded at every call site, which
  // keeps the compiled testbench small.
  class aes_model;

    static logic [7:0] sbox_table [256];
    static bit         sbox_ready = 0;

    // S-BOX FROM ITS DEFINITION
    static function logic [7:0] field_multiply(input logic [7:0] a, input logic [7:0] b);
      logic [7:0] product;
      logic [7:0] term;
      product = '0;
      term = a;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (b[bit_index]) begin
          product ^= term;
        end
        term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1b : 8'h00);
      end
      return product;
    endfunction

    // Inverse as a^254, with 0 mapped to 0, followed by the affine transform.
    static function logic [7:0] sbox_definition(input logic [7:0] a);
      logic [7:0] inverse;
      logic [7:0] result;
      inverse = 8'h01;
      for (int step = 0; step < 254; step++) begin
        inverse = field_multiply(inverse, a);
      end
      result = 8'h63;
      for (int turn = 0; turn < 5; turn++) begin
        result ^= (inverse << turn) | (inverse >> (8 - turn));
      end
      return result;
    endfunction

    static function logic [7:0] sbox(input logic [7:0] a);
      if (!sbox_ready) begin
        for (int value = 0; value < 256; value++) begin
          sbox_table[value] = sbox_definition(8'(value));
        end
        sbox_ready = 1;
      end
      return sbox_table[a];
    endfunction

    // ROUND FUNCTIONS, FIRST BYTE IN BITS [127:120]
    static function logic [7:0] state_byte(input logic [127:0] state, input int row, input int column);
      return state[127 - 32 * column - 8 * row -: 8];
    endfunction

    static function logic [127:0] sub_bytes(input logic [127:0] state);
      logic [127:0] result;
      for (int index = 0; index < 16; index++) begin
        result[8 * index +: 8] = sbox(state[8 * index +: 8]);
      end
      return result;
    endfunction

    static function logic [127:0] shift_rows(input logic [127:0] state);
      logic [127:0] result;
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          result[127 - 32 * column - 8 * row -: 8] = state_byte(state, row, (column + row) % 4);
        end
      end
      return result;
    endfunction

    static function logic [127:0] mix_columns(input logic [127:0] state);
      logic [127:0] result;
      logic [7:0] a [4];
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          a[row] = state_byte(state, row, column);
        end
        for (int row = 0; row < 4; row++) begin
          result[127 - 32 * column - 8 * row -: 8] = field_multiply(a[row], 8'h02)
                                                   ^ field_multiply(a[(row + 1) % 4], 8'h03)
                                                   ^ a[(row + 2) % 4] ^ a[(row + 3) % 4];
        end
      end
      return result;
    endfunction

    static function logic [127:0] round(input logic [127:0] state, input logic [127:0] key, input bit final_round);
      logic [127:0] shifted;
      shifted = shift_rows(sub_bytes(state));
      return (final_round ? shifted : mix_columns(shifted)) ^ key;
    endfunction

    // KEY EXPANSION
    static function logic [31:0] sub_word(input logic [31:0] word);
      return {sbox(word[31:24]), sbox(word[23:16]), sbox(word[15:8]), sbox(word[7:0])};
    endfunction

    static function round_keys_t expand_key(input logic [255:0] key);
      logic [31:0] words [60];
      logic [31:0] temporary;
      logic [7:0] round_constant;
      round_keys_t keys;
      round_constant = 8'h01;
      for (int index = 0; index < 8; index++) begin
        words[index] = key[255 - 32 * index -: 32];
      end
      for (int index = 8; index < 60; index++) begin
        temporary = words[index - 1];
        if (index % 8 == 0) begin
          temporary = sub_word({temporary[23:0], temporary[31:24]}) ^ {round_constant, 24'h0};
          round_constant = field_multiply(round_constant, 8'h02);
        end else if (index % 8 == 4) begin
          temporary = sub_word(temporary);
        end
        words[index] = words[index - 8] ^ temporary;
      end
      for (int index = 0; index < 15; index++) begin
        keys[index] = {words[4 * index], words[4 * index + 1], words[4 * index + 2], words[4 * index + 3]};
      end
      return keys;
    endfunction

    static function logic [127:0] encrypt(input round_keys_t keys, input logic [127:0] block);
      logic [127:0] state;
      state = block ^ keys[0];
      for (int index = 1; index < 15; index++) begin
        state = round(state, keys[index], index == 14);
      end
      return state;
    endfunction

    // GHASH MULTIPLY, BIT 127 IS THE COEFFICIENT OF x^0
    static function logic [127:0] gf128_multiply(input logic [127:0] x, input logic [127:0] y);
      logic [127:0] z;
      logic [127:0] v;
      z = '0;
      v = y;
      for (int index = 0; index < 128; index++) begin
        if (x[127 - index]) begin
          z ^= v;
        end
        v = v[0] ? ((v >> 1) ^ {8'he1, 120'h0}) : (v >> 1);
      end
      return z;
    endfunction

  endclass

endpackage
