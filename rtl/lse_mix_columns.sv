// AES MixColumns on a 128-bit state held column by column, first byte in bits [127:120].
module lse_mix_columns (
  input  logic [127:0] state_in,
  output logic [127:0] state_out
);

  function automatic logic [7:0] times_two(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [7:0] byte_in [4];
    logic [7:0] doubled [4];
    logic [7:0] total;

    for (genvar row = 0; row < 4; row++) begin : g_row
      assign byte_in[row] = state_in[127 - 32 * column - 8 * row -: 8];
      assign doubled[row] = times_two(byte_in[row]);
    end

    assign total = byte_in[0] ^ byte_in[1] ^ byte_in[2] ^ byte_in[3];

    // 2a + 3b + c + d is rewritten as total + a + 2a + 2b to share the column sum.
    for (genvar row = 0; row < 4; row++) begin : g_out
      assign state_out[127 - 32 * column - 8 * row -: 8] =
        total ^ byte_in[row] ^ doubled[row] ^ doubled[(row + 1) % 4];
    end
  end

endmodule
