package lse_tb_crypto;

  typedef logic [127:0]       block_t;
  typedef logic [14:0][127:0] schedule_t;  // round keys 0 to 14
  typedef logic [15:0][127:0] payload_t;   // blocks 1 to 16 of a frame
  typedef logic [35:0][63:0]  frame_t;     // beats 1 to 36 of a frame

  localparam block_t LENGTH_BLOCK = {64'd128, 64'd2048};

  // GF(2^8) ARITHMETIC
  function automatic logic [7:0] xtime(logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf8_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = xtime(a);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotl8(logic [7:0] a, int n);
    return (a << n) | (a >> (8 - n));
  endfunction

  // The cipher, hash and frame functions below carry a no_inline pragma. Verilator would otherwise inline them at
  // every call, and the bench would grow too large to compile.

  // x^254 is the field inverse, with 0 mapped to 0.
  function automatic logic [7:0] field_inverse(logic [7:0] x);
    logic [7:0] power;
    logic [7:0] result;
    power = x;
    result = 8'h01;
    for (int k = 1; k < 8; k++) begin
      power = gf8_mul(power, power);
      result = gf8_mul(result, power);
    end
    return result;
  endfunction

  // The table is built from the field inverse and the affine map at elaboration, so no constant table is typed in.
  function automatic logic [2047:0] sbox_table_value();
    logic [7:0]    inverse;
    logic [2047:0] table_value;
    for (int x = 0; x < 256; x++) begin
      inverse = field_inverse(8'(x));
      table_value[8 * x +: 8] = inverse ^ rotl8(inverse, 1) ^ rotl8(inverse, 2) ^ rotl8(inverse, 3) ^ rotl8(inverse, 4) ^ 8'h63;
    end
    return table_value;
  endfunction

  localparam logic [2047:0] SBOX_TABLE = sbox_table_value();

  function automatic logic [7:0] sbox(logic [7:0] x);
    return SBOX_TABLE[8 * x +: 8];
  endfunction

  // AES-256
  function automatic logic [7:0] state_byte(block_t s, int n);
    return s[127 - 8 * n -: 8];
  endfunction

  function automatic logic [31:0] sub_word(logic [31:0] w);
    return {sbox(w[31:24]), sbox(w[23:16]), sbox(w[15:8]), sbox(w[7:0])};
  endfunction

  function automatic schedule_t expand_key(logic [255:0] key);
    /* verilator no_inline_task */
    logic [31:0] w [60];
    logic [31:0] temp;
    logic [7:0]  rcon;
    schedule_t   schedule;
    for (int i = 0; i < 8; i++)
      w[i] = key[255 - 32 * i -: 32];
    rcon = 8'h01;
    for (int i = 8; i < 60; i++) begin
      temp = w[i - 1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      w[i] = w[i - 8] ^ temp;
    end
    for (int r = 0; r < 15; r++)
      schedule[r] = {w[4 * r], w[4 * r + 1], w[4 * r + 2], w[4 * r + 3]};
    return schedule;
  endfunction

  function automatic block_t aes_round(block_t s, block_t round_key, bit mix);
    /* verilator no_inline_task */
    logic [7:0] b [16];
    logic [7:0] t [16];
    block_t     result;
    for (int n = 0; n < 16; n++)
      b[n] = sbox(state_byte(s, n));
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        t[r + 4 * c] = b[r + 4 * ((c + r) % 4)];
    if (mix) begin
      for (int c = 0; c < 4; c++) begin
        b[4 * c]     = xtime(t[4 * c]) ^ gf8_mul(t[4 * c + 1], 8'h03) ^ t[4 * c + 2] ^ t[4 * c + 3];
        b[4 * c + 1] = t[4 * c] ^ xtime(t[4 * c + 1]) ^ gf8_mul(t[4 * c + 2], 8'h03) ^ t[4 * c + 3];
        b[4 * c + 2] = t[4 * c] ^ t[4 * c + 1] ^ xtime(t[4 * c + 2]) ^ gf8_mul(t[4 * c + 3], 8'h03);
        b[4 * c + 3] = gf8_mul(t[4 * c], 8'h03) ^ t[4 * c + 1] ^ t[4 * c + 2] ^ xtime(t[4 * c + 3]);
      end
    end else begin
      b = t;
    end
    for (int n = 0; n < 16; n++)
      result[127 - 8 * n -: 8] = b[n];
    return result ^ round_key;
  endfunction

  function automatic block_t aes_encrypt(schedule_t schedule, block_t plain);
    /* verilator no_inline_task */
    block_t s;
    s = plain ^ schedule[0];
    for (int r = 1; r < 14; r++)
      s = aes_round(s, schedule[r], 1'b1);
    return aes_round(s, schedule[14], 1'b0);
  endfunction

  // Word 15 of a key slot holds H, the others hold the round keys.
  function automatic block_t key_store_word(schedule_t schedule, int word);
    return (word < 15) ? schedule[word] : aes_encrypt(schedule, '0);
  endfunction

  // GF(2^128) MULTIPLY, GCM BIT ORDER
  function automatic block_t gf128_mul(block_t x, block_t y);
    /* verilator no_inline_task */
    block_t z;
    block_t v;
    z = '0;
    v = y;
    for (int i = 127; i >= 0; i--) begin
      if (x[i])
        z ^= v;
      if (v[0])
        v = (v >> 1) ^ {8'he1, 120'h0};
      else
        v = v >> 1;
    end
    return z;
  endfunction

  function automatic block_t ghash_step(block_t accumulator, block_t h, block_t data);
    /* verilator no_inline_task */
    return gf128_mul(accumulator ^ data, h);
  endfunction

  // WIRE BYTE ORDER
  // Lane 0 of a beat is the first byte, while a block keeps its first byte in bits 127:120.
  function automatic logic [63:0] swap_bytes(logic [63:0] a);
    logic [63:0] r;
    for (int n = 0; n < 8; n++)
      r[8 * n +: 8] = a[63 - 8 * n -: 8];
    return r;
  endfunction

  function automatic block_t beats_to_block(logic [63:0] first, logic [63:0] second);
    return {swap_bytes(first), swap_bytes(second)};
  endfunction

  function automatic logic [63:0] block_beat(block_t blk, int half);
    return half == 0 ? swap_bytes(blk[127:64]) : swap_bytes(blk[63:0]);
  endfunction

  // LINK FRAMES
  function automatic logic [95:0] frame_iv(block_t header);
    return {header[119:112], header[111:104], header[127], 31'h0, header[103:56]};
  endfunction

  function automatic block_t make_header(bit ack_only, bit phase, logic [3:0] mask, logic [7:0] sender,
                                         logic [7:0] receiver, logic [47:0] number, logic [47:0] ack);
    return {ack_only, phase, mask, 2'b00, sender, receiver, number, ack, 8'h00};
  endfunction

  function automatic frame_t seal_frame(schedule_t schedule, block_t header, payload_t plain);
    /* verilator no_inline_task */
    logic [95:0] iv;
    block_t      h;
    block_t      cipher;
    block_t      hash;
    frame_t      frame;
    iv = frame_iv(header);
    h = aes_encrypt(schedule, '0);
    frame[0] = block_beat(header, 0);
    frame[1] = block_beat(header, 1);
    hash = ghash_step('0, h, header);
    for (int i = 1; i <= 16; i++) begin
      cipher = plain[i - 1] ^ aes_encrypt(schedule, {iv, 32'(i + 1)});
      frame[2 * i]     = block_beat(cipher, 0);
      frame[2 * i + 1] = block_beat(cipher, 1);
      hash = ghash_step(hash, h, cipher);
    end
    hash = ghash_step(hash, h, LENGTH_BLOCK) ^ aes_encrypt(schedule, {iv, 32'd1});
    frame[34] = block_beat(hash, 0);
    frame[35] = block_beat(hash, 1);
    return frame;
  endfunction

  function automatic block_t frame_header(frame_t frame);
    return beats_to_block(frame[0], frame[1]);
  endfunction

  // Returns 1 when the tag verifies, with the plaintext in plain.
  function automatic bit open_frame(schedule_t schedule, frame_t frame, output payload_t plain);
    /* verilator no_inline_task */
    logic [95:0] iv;
    block_t      h;
    block_t      header;
    block_t      cipher;
    block_t      hash;
    header = frame_header(frame);
    iv = frame_iv(header);
    h = aes_encrypt(schedule, '0);
    hash = ghash_step('0, h, header);
    for (int i = 1; i <= 16; i++) begin
      cipher = beats_to_block(frame[2 * i], frame[2 * i + 1]);
      plain[i - 1] = cipher ^ aes_encrypt(schedule, {iv, 32'(i + 1)});
      hash = ghash_step(hash, h, cipher);
    end
    hash = ghash_step(hash, h, LENGTH_BLOCK) ^ aes_encrypt(schedule, {iv, 32'd1});
    return hash == beats_to_block(frame[34], frame[35]);
  endfunction

  // Slot s of a frame is blocks 4s+1 to 4s+4, and beat k of a flit is half k%2 of block 4s+1+k/2.
  function automatic logic [63:0] slot_beat(payload_t plain, int slot, int beat);
    /* verilator no_inline_task */
    return block_beat(plain[4 * slot + beat / 2], beat % 2);
  endfunction

  function automatic void set_slot_beat(inout payload_t plain, input int slot, input int beat, input logic [63:0] data);
    /* verilator no_inline_task */
    block_t blk;
    blk = plain[4 * slot + beat / 2];
    if (beat % 2 == 0)
      blk[127:64] = swap_bytes(data);
    else
      blk[63:0] = swap_bytes(data);
    plain[4 * slot + beat / 2] = blk;
  endfunction

  // KNOWN ANSWERS
  // FIPS-197 appendix C.3, and test cases 14 and 16 of the GCM specification (AES-256).
  function automatic int known_answer_errors();
    /* verilator no_inline_task */
    schedule_t   schedule;
    block_t      h;
    block_t      hash;
    block_t      cipher;
    block_t      expected [4];
    block_t      plain [4];
    block_t      aad [2];
    logic [95:0] iv;
    int          errors;

    errors = 0;

    schedule = expand_key(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f);
    if (aes_encrypt(schedule, 128'h00112233445566778899aabbccddeeff) != 128'h8ea2b7ca516745bfeafc49904b496089) begin
      $display("known answer: FIPS-197 C.3 gives %h", aes_encrypt(schedule, 128'h00112233445566778899aabbccddeeff));
      errors++;
    end

    schedule = expand_key('0);
    h = aes_encrypt(schedule, '0);
    if (h != 128'hdc95c078a2408989ad48a21492842087) begin
      $display("known answer: GCM case 14 H = %h", h);
      errors++;
    end
    cipher = aes_encrypt(schedule, {96'h0, 32'd2});
    hash = ghash_step(ghash_step('0, h, cipher), h, {64'd0, 64'd128}) ^ aes_encrypt(schedule, {96'h0, 32'd1});
    if (cipher != 128'hcea7403d4d606b6e074ec5d3baf39d18 || hash != 128'hd0d1c8a799996bf0265b98b5d48ab919) begin
      $display("known answer: GCM case 14 gives C %h T %h", cipher, hash);
      errors++;
    end

    schedule = expand_key(256'hfeffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308);
    h = aes_encrypt(schedule, '0);
    iv = 96'hcafebabefacedbaddecaf888;
    plain[0] = 128'hd9313225f88406e5a55909c5aff5269a;
    plain[1] = 128'h86a7a9531534f7da2e4c303d8a318a72;
    plain[2] = 128'h1c3c0c95956809532fcf0e2449a6b525;
    plain[3] = 128'hb16aedf5aa0de657ba637b3900000000;
    expected[0] = 128'h522dc1f099567d07f47f37a32a84427d;
    expected[1] = 128'h643a8cdcbfe5c0c97598a2bd2555d1aa;
    expected[2] = 128'h8cb08e48590dbb3da7b08b1056828838;
    expected[3] = 128'hc5f61e6393ba7a0abcc9f66200000000;
    aad[0] = 128'hfeedfacedeadbeeffeedfacedeadbeef;
    aad[1] = 128'habaddad2000000000000000000000000;
    hash = ghash_step(ghash_step('0, h, aad[0]), h, aad[1]);
    for (int i = 0; i < 4; i++) begin
      cipher = plain[i] ^ aes_encrypt(schedule, {iv, 32'(i + 2)});
      if (i == 3)
        cipher[31:0] = 32'h0;
      if (cipher != expected[i]) begin
        $display("known answer: GCM case 16 block %0d gives %h", i, cipher);
        errors++;
      end
      hash = ghash_step(hash, h, cipher);
    end
    hash = ghash_step(hash, h, {64'd160, 64'd480}) ^ aes_encrypt(schedule, {iv, 32'd1});
    if (hash != 128'h76fc6ece0f4e1768cddf8853bb2d551b) begin
      $display("known answer: GCM case 16 tag %h", hash);
      errors++;
    end
    return errors;
  endfunction

endpackage
