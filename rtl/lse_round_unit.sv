// One AES round pass in two pipeline stages, with its own round-key store.
module lse_round_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // KEY STORE
  input  logic         key_enable,
  input  logic         key_write,
  input  logic [7:0]   key_address,       // {slot, word}
  input  logic [127:0] key_write_data,
  output logic [127:0] key_read_data,

  // STAGE 1
  input  logic         stage_enable,
  input  logic [127:0] state_in,

  // STAGE 2
  input  logic         final_round,       // skips MixColumns
  output logic [127:0] round_out,
  input  logic         link_enable,
  input  logic         inject_select,
  input  logic [127:0] inject_state,
  output logic [127:0] link_state
);

  // KEY STORE
  lse_sram_256x128 u_key_store (
    .clk        (clk),
    .enable     (key_enable),
    .write      (key_write),
    .address    (key_address),
    .write_data (key_write_data),
    .read_data  (key_read_data)
  );

  // STAGE 1: SUBBYTES
  logic [127:0] substituted;
  logic [127:0] stage_state;
  logic         stage_clock;

  for (genvar index = 0; index < 16; index++) begin : g_sbox
    lse_sbox u_sbox (
      .data_in  (state_in[8 * index +: 8]),
      .data_out (substituted[8 * index +: 8])
    );
  end

  lse_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_state <= substituted;
  end

  // STAGE 2: SHIFTROWS, MIXCOLUMNS, ADDROUNDKEY
  logic [127:0] shifted;
  logic [127:0] mixed;

  for (genvar column = 0; column < 4; column++) begin : g_shift_column
    for (genvar row = 0; row < 4; row++) begin : g_shift_row
      assign shifted[127 - 32 * column - 8 * row -: 8] = stage_state[127 - 32 * ((column + row) % 4) - 8 * row -: 8];
    end
  end

  lse_mix_columns u_mix_columns (
    .state_in  (shifted),
    .state_out (mixed)
  );

  assign round_out = (final_round ? shifted : mixed) ^ key_read_data;

  // LINK TO THE NEXT UNIT
  logic link_clock;

  lse_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (link_clock)
  );

  always_ff @(posedge link_clock) begin
    link_state <= inject_select ? inject_state : round_out;
  end

endmodule
