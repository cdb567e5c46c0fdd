// AES S-box computed as an inversion in the tower field GF(((2^2)^2)^2).
module lse_sbox (
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  // Tower field: GF(4) over w^2 + w + 1, GF(16) over z^2 + z + w and
  // GF(256) over y^2 + y + w z. The input byte maps to a y + b, whose inverse
  // is (a y + (a + b)) / d with d = w z a^2 + a b + b^2 in GF(16).
  //
  // The basis changes are folded into the products, which keeps the S-box at
  // about 13 gate levels. Each bit of d is a sum of products of linear forms of
  // the input byte, and each output bit is a sum over the four bits of 1/d,
  // each ANDed with a linear form of the input byte. A form is the parity of
  // the input bits in its mask.

  // LINEAR FORMS OF THE INPUT BYTE
  // Masks are packed into flat vectors, form n at bits [8n+7:8n].
  localparam logic [31:0] SQUARE_FORM = 32'hc8_42_38_73;             // bit k of w z a^2 + b^2
  localparam logic [31:0] LOW_FORM = 32'hca_24_c2_05;                // bit j of b
  localparam logic [127:0] PRODUCT_FORM = {                          // bit k of a z^j, form 4k + j
    32'h0e_d2_de_a0,
    32'hd2_dc_a0_7e,
    32'h7e_de_d0_72,
    32'hde_a0_72_a2
  };
  localparam logic [255:0] OUTPUT_FORM = {                           // output bit i against bit j of 1/d, form 4i + j
    32'hd6_81_b8_86,
    32'h02_ae_0c_7c,
    32'h5d_59_f8_e0,
    32'hb7_ce_22_1d,
    32'h98_35_d8_53,
    32'h6a_5a_a7_17,
    32'hb0_a7_cd_4d,
    32'h4a_e9_78_2d
  };
  localparam logic [7:0] AFFINE_CONSTANT = 8'h63;

  // GF(16) INVERSE
  function automatic logic [1:0] gf4_multiply(input logic [1:0] a, input logic [1:0] b);
    logic high;
    high = a[1] & b[1];
    return {high ^ (a[1] & b[0]) ^ (a[0] & b[1]), high ^ (a[0] & b[0])};
  endfunction

  function automatic logic [1:0] gf4_square(input logic [1:0] a);
    return {a[1], a[1] ^ a[0]};
  endfunction

  function automatic logic [1:0] gf4_scale_w(input logic [1:0] a);
    return {a[1] ^ a[0], a[1]};
  endfunction

  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    logic [1:0] norm;
    logic [1:0] norm_inverse;
    norm = gf4_scale_w(gf4_square(a[3:2])) ^ gf4_multiply(a[3:2], a[1:0]) ^ gf4_square(a[1:0]);
    norm_inverse = gf4_square(norm);
    return {gf4_multiply(a[3:2], norm_inverse), gf4_multiply(a[3:2] ^ a[1:0], norm_inverse)};
  endfunction

  // NORM
  logic [3:0] norm;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [4:0] terms;
      for (int j = 0; j < 4; j++) begin
        terms[j] = ^(data_in & LOW_FORM[8 * j +: 8]) & ^(data_in & PRODUCT_FORM[32 * k + 8 * j +: 8]);
      end
      terms[4] = ^(data_in & SQUARE_FORM[8 * k +: 8]);
      norm[k] = ^terms;
    end
  end

  // INVERSE AND OUTPUT
  logic [3:0] norm_inverse;

  assign norm_inverse = gf16_inverse(norm);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [3:0] terms;
      for (int j = 0; j < 4; j++) begin
        terms[j] = norm_inverse[j] & ^(data_in & OUTPUT_FORM[32 * i + 8 * j +: 8]);
      end
      data_out[i] = AFFINE_CONSTANT[i] ^ (^terms);
    end
  end

endmodule
