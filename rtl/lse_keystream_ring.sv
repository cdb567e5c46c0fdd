// Counter-mode keystream ring of AES-256 round units shared by transmit and receive.
module lse_keystream_ring #(
  parameter int NUM_ROUND_UNITS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // TRANSMIT REQUESTS
  input  logic         tx_fetch_valid,
  output logic         tx_fetch_ready,
  input  logic [3:0]   tx_fetch_slot,
  input  logic         tx_fetch_context,
  output logic         tx_fetch_done,
  input  logic         tx_block_valid,
  output logic         tx_block_ready,
  input  logic [127:0] tx_block_counter,
  input  logic         tx_block_context,
  input  logic [4:0]   tx_block_tag,
  output logic         tx_stream_valid,
  output logic [127:0] tx_stream_data,
  output logic [4:0]   tx_stream_tag,
  output logic         tx_stream_context,
  output logic [127:0] tx_hash_key0,
  output logic [127:0] tx_hash_key1,

  // RECEIVE REQUESTS
  input  logic         rx_fetch_valid,
  output logic         rx_fetch_ready,
  input  logic [3:0]   rx_fetch_slot,
  input  logic         rx_fetch_context,
  output logic         rx_fetch_done,
  input  logic         rx_block_valid,
  output logic         rx_block_ready,
  input  logic [127:0] rx_block_counter,
  input  logic         rx_block_context,
  input  logic [4:0]   rx_block_tag,
  output logic         rx_stream_valid,
  output logic [127:0] rx_stream_data,
  output logic [4:0]   rx_stream_tag,
  output logic         rx_stream_context,
  output logic [127:0] rx_hash_key0,
  output logic [127:0] rx_hash_key1,

  // KEY WRITES
  input  logic         key_write_valid,
  output logic         key_write_ready,
  input  logic [7:0]   key_write_address,
  input  logic [127:0] key_write_data,
  output logic         key_write_busy,

  output logic [15:0]  slot_in_ring
);

  localparam int N = NUM_ROUND_UNITS;
  localparam int HOP_WIDTH = (N > 2) ? $clog2(N) : 1;

  localparam logic [1:0] KIND_BLOCK = 2'd0;
  localparam logic [1:0] KIND_FETCH = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  localparam logic [3:0] WORD_FIRST_ROUND = 4'd1;
  localparam logic [3:0] WORD_LAST_ROUND  = 4'd14;
  localparam logic [3:0] WORD_HASH_KEY    = 4'd15;

  // Contexts are indexed {direction, context}, with transmit as direction 0.

  // POSITION CONTROL
  // link_* is the register at the end of stage 2 of unit k, stage_* the one
  // at the end of stage 1. The 128-bit states live in the round units.
  logic                 link_valid     [N];
  logic [1:0]           link_kind      [N];
  logic [7:0]           link_address   [N];   // {slot, word} read or written at the next unit
  logic                 link_write     [N];
  logic                 link_direction [N];
  logic                 link_context   [N];
  logic [4:0]           link_tag       [N];
  logic [HOP_WIDTH-1:0] link_hops      [N];   // passes done by a key-write token

  logic                 stage_valid     [N];
  logic [1:0]           stage_kind      [N];
  logic [7:0]           stage_address   [N];
  logic                 stage_direction [N];
  logic                 stage_context   [N];
  logic [4:0]           stage_tag       [N];
  logic [HOP_WIDTH-1:0] stage_hops      [N];

  // INJECT REGISTER
  logic         inject_valid;
  logic [1:0]   inject_kind;
  logic [7:0]   inject_address;
  logic         inject_direction;
  logic         inject_context;
  logic [4:0]   inject_tag;
  logic [127:0] inject_state;

  // KEY CONTEXTS
  logic [127:0] round_key0 [4];
  logic [127:0] hash_key   [4];
  logic [3:0]   tag_valid;
  logic [3:0]   tag_slot [4];
  logic [3:0]   fetch_pending;

  // UNIT INTERFACE
  logic [127:0] unit_link_state [N];
  logic [127:0] unit_round_out  [N];
  logic [127:0] unit_key_read   [N];
  logic [127:0] write_data;
  logic [N-1:0] stage_last;
  logic [N-1:0] stage_continue;
  logic [N-1:0] exit_select;
  logic [N-1:0] capture_select;
  logic [N-1:0] inject_select;

  // STAGE 2 DECISIONS
  // Whether a position ends its run at a unit is decided one stage early and
  // registered with stage 1, because the flag selects 128-bit muxes.
  logic [N-1:0] stage_final;

  for (genvar k = 0; k < N; k++) begin : g_decide
    assign stage_continue[k] = stage_valid[k] & ~stage_last[k];
    assign exit_select[k] = stage_last[k] & (stage_kind[k] == KIND_BLOCK);
    assign capture_select[k] = stage_valid[k] & (stage_kind[k] == KIND_FETCH);
  end

  // A free position takes the inject register at the first unit that has one.
  logic [N-1:0] position_free;
  logic         injecting;

  assign position_free = ~stage_continue;
  assign injecting = inject_valid & (|position_free);

  always_comb begin
    inject_select = '0;
    for (int k = N - 1; k >= 0; k--) begin
      if (position_free[k]) begin
        inject_select = '0;
        inject_select[k] = inject_valid;
      end
    end
  end

  // ROUND UNITS
  for (genvar k = 0; k < N; k++) begin : g_unit
    localparam int PREVIOUS = (k + N - 1) % N;

    logic link_load;

    assign link_load = (stage_continue[k] & (stage_kind[k] == KIND_BLOCK))
                     | (inject_select[k] & (inject_kind == KIND_BLOCK));

    lse_round_unit u_round (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .key_enable     (link_valid[PREVIOUS]),
      .key_write      (link_write[PREVIOUS]),
      .key_address    (link_address[PREVIOUS]),
      .key_write_data (write_data),
      .key_read_data  (unit_key_read[k]),
      .stage_enable   (link_valid[PREVIOUS] & (link_kind[PREVIOUS] == KIND_BLOCK)),
      .state_in       (unit_link_state[PREVIOUS]),
      .final_round    (stage_final[k]),
      .round_out      (unit_round_out[k]),
      .link_enable    (link_load),
      .inject_select  (inject_select[k]),
      .inject_state   (inject_state),
      .link_state     (unit_link_state[k])
    );

    // Stage 1 control follows the previous link.
    logic link_final;
    logic link_last;

    assign link_final = (link_address[PREVIOUS][3:0] == WORD_LAST_ROUND);

    always_comb begin
      case (link_kind[PREVIOUS])
        KIND_BLOCK: link_last = link_final;
        KIND_FETCH: link_last = (link_address[PREVIOUS][3:0] == WORD_HASH_KEY);
        default:    link_last = (link_hops[PREVIOUS] == HOP_WIDTH'(N - 1));
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[k] <= 1'b0;
        stage_last[k] <= 1'b0;
      end else begin
        stage_valid[k] <= link_valid[PREVIOUS];
        stage_last[k] <= link_valid[PREVIOUS] & link_last;
      end
      stage_final[k] <= link_final;
      stage_kind[k] <= link_kind[PREVIOUS];
      stage_address[k] <= link_address[PREVIOUS];
      stage_direction[k] <= link_direction[PREVIOUS];
      stage_context[k] <= link_context[PREVIOUS];
      stage_tag[k] <= link_tag[PREVIOUS];
      stage_hops[k] <= link_hops[PREVIOUS];
    end

    // Stage 2 control: a continuing position moves to its next word, a free
    // one takes the inject register or leaves empty.
    logic [3:0] next_word;

    always_comb begin
      case (stage_kind[k])
        KIND_BLOCK: next_word = stage_address[k][3:0] + 4'd1;
        KIND_FETCH: next_word = WORD_HASH_KEY;
        default:    next_word = stage_address[k][3:0];
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        link_valid[k] <= 1'b0;
        link_write[k] <= 1'b0;
      end else begin
        link_valid[k] <= stage_continue[k] | inject_select[k];
        link_write[k] <= inject_select[k] ? (inject_kind == KIND_WRITE)
                                          : stage_continue[k] & (stage_kind[k] == KIND_WRITE);
      end
      if (inject_select[k]) begin
        link_kind[k] <= inject_kind;
        link_address[k] <= inject_address;
        link_direction[k] <= inject_direction;
        link_context[k] <= inject_context;
        link_tag[k] <= inject_tag;
        link_hops[k] <= '0;
      end else begin
        link_kind[k] <= stage_kind[k];
        link_address[k] <= {stage_address[k][7:4], next_word};
        link_direction[k] <= stage_direction[k];
        link_context[k] <= stage_context[k];
        link_tag[k] <= stage_tag[k];
        link_hops[k] <= stage_hops[k] + HOP_WIDTH'(1);
      end
    end
  end

  // EXIT COLLECTOR
  logic         exit_any;
  logic [127:0] exit_data_next;
  logic         exit_direction_next;
  logic         exit_context_next;
  logic [4:0]   exit_tag_next;
  logic [3:0]   exit_slot_next;

  always_comb begin
    exit_data_next = '0;
    exit_direction_next = 1'b0;
    exit_context_next = 1'b0;
    exit_tag_next = '0;
    exit_slot_next = '0;
    for (int k = 0; k < N; k++) begin
      exit_data_next = exit_data_next | ({128{exit_select[k]}} & unit_round_out[k]);
      exit_direction_next = exit_direction_next | (exit_select[k] & stage_direction[k]);
      exit_context_next = exit_context_next | (exit_select[k] & stage_context[k]);
      exit_tag_next = exit_tag_next | ({5{exit_select[k]}} & stage_tag[k]);
      exit_slot_next = exit_slot_next | ({4{exit_select[k]}} & stage_address[k][7:4]);
    end
  end

  assign exit_any = |exit_select;

  logic         exit_clock;
  logic [127:0] exit_data;
  logic         exit_context;
  logic [4:0]   exit_tag;
  logic [3:0]   exit_slot;

  lse_clock_gate u_exit_gate (
    .clk         (clk),
    .enable      (exit_any | rst),
    .test_enable (scan_en),
    .gated_clk   (exit_clock)
  );

  always_ff @(posedge exit_clock) begin
    exit_data <= exit_data_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_stream_valid <= 1'b0;
      rx_stream_valid <= 1'b0;
    end else begin
      tx_stream_valid <= exit_any & ~exit_direction_next;
      rx_stream_valid <= exit_any & exit_direction_next;
    end
    exit_context <= exit_context_next;
    exit_tag <= exit_tag_next;
    exit_slot <= exit_slot_next;
  end

  assign tx_stream_data = exit_data;
  assign tx_stream_tag = exit_tag;
  assign tx_stream_context = exit_context;
  assign rx_stream_data = exit_data;
  assign rx_stream_tag = exit_tag;
  assign rx_stream_context = exit_context;

  // FETCH CAPTURE
  // Only one key-fetch token is in flight, so one bus serves every unit.
  logic [127:0] fetch_bus;
  logic         capture_round_key0;
  logic         capture_hash_key;
  logic         fetch_active;
  logic         fetch_direction;
  logic         fetch_context;

  always_comb begin
    fetch_bus = '0;
    capture_round_key0 = 1'b0;
    capture_hash_key = 1'b0;
    for (int k = 0; k < N; k++) begin
      fetch_bus = fetch_bus | ({128{capture_select[k]}} & unit_key_read[k]);
      capture_round_key0 = capture_round_key0 | (capture_select[k] & (stage_address[k][3:0] == 4'd0));
      capture_hash_key = capture_hash_key | (capture_select[k] & (stage_address[k][3:0] == WORD_HASH_KEY));
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_context
    logic         selected;
    logic         round_key0_clock;
    logic         hash_key_clock;
    logic [127:0] round_key0_value;
    logic [127:0] hash_key_value;

    assign selected = fetch_active & ({fetch_direction, fetch_context} == 2'(index));

    lse_clock_gate u_round_key0_gate (
      .clk         (clk),
      .enable      ((selected & capture_round_key0) | rst),
      .test_enable (scan_en),
      .gated_clk   (round_key0_clock)
    );

    lse_clock_gate u_hash_key_gate (
      .clk         (clk),
      .enable      ((selected & capture_hash_key) | rst),
      .test_enable (scan_en),
      .gated_clk   (hash_key_clock)
    );

    always_ff @(posedge round_key0_clock) begin
      round_key0_value <= fetch_bus;
    end

    always_ff @(posedge hash_key_clock) begin
      hash_key_value <= fetch_bus;
    end

    assign round_key0[index] = round_key0_value;
    assign hash_key[index] = hash_key_value;
  end

  assign tx_hash_key0 = hash_key[0];
  assign tx_hash_key1 = hash_key[1];
  assign rx_hash_key0 = hash_key[2];
  assign rx_hash_key1 = hash_key[3];

  // REQUEST ARBITRATION
  // A key-write token goes first. Fetches wait while a key write is offered
  // or in the ring, and key writes wait while a fetch token is in flight, so
  // a fetch never captures a half-written slot. Only one fetch token is in
  // flight at a time.
  logic inject_open;
  logic write_take;
  logic hit_allowed;
  logic fetch_allowed;

  assign inject_open = ~inject_valid | injecting;
  assign write_take = key_write_valid & ~key_write_busy & ~fetch_active & inject_open;
  assign hit_allowed = ~key_write_valid & ~key_write_busy;
  assign fetch_allowed = hit_allowed & ~fetch_active;

  logic tx_hit;
  logic rx_hit;
  logic tx_fetch_miss;
  logic rx_fetch_miss;
  logic tx_block_open;
  logic rx_block_open;
  logic tx_request;
  logic rx_request;
  logic grant_rx;
  logic grant_any;
  logic last_grant_rx;

  assign tx_hit = tag_valid[{1'b0, tx_fetch_context}] & (tag_slot[{1'b0, tx_fetch_context}] == tx_fetch_slot);
  assign rx_hit = tag_valid[{1'b1, rx_fetch_context}] & (tag_slot[{1'b1, rx_fetch_context}] == rx_fetch_slot);
  assign tx_fetch_miss = tx_fetch_valid & fetch_allowed & ~tx_hit;
  assign rx_fetch_miss = rx_fetch_valid & fetch_allowed & ~rx_hit;
  assign tx_block_open = tx_block_valid & ~fetch_pending[{1'b0, tx_block_context}];
  assign rx_block_open = rx_block_valid & ~fetch_pending[{1'b1, rx_block_context}];

  assign tx_request = tx_fetch_miss | tx_block_open;
  assign rx_request = rx_fetch_miss | rx_block_open;
  assign grant_any = inject_open & ~write_take & (tx_request | rx_request);
  assign grant_rx = rx_request & (~tx_request | ~last_grant_rx);

  logic take_tx_fetch;
  logic take_rx_fetch;
  logic take_tx_block;
  logic take_rx_block;

  assign take_tx_fetch = grant_any & ~grant_rx & tx_fetch_miss;
  assign take_rx_fetch = grant_any & grant_rx & rx_fetch_miss;
  assign take_tx_block = grant_any & ~grant_rx & ~tx_fetch_miss;
  assign take_rx_block = grant_any & grant_rx & ~rx_fetch_miss;

  assign tx_fetch_ready = (hit_allowed & tx_hit) | take_tx_fetch;
  assign rx_fetch_ready = (hit_allowed & rx_hit) | take_rx_fetch;
  assign tx_block_ready = take_tx_block;
  assign rx_block_ready = take_rx_block;
  assign key_write_ready = write_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant_rx <= 1'b0;
    end else if (grant_any) begin
      last_grant_rx <= grant_rx;
    end
  end

  // INJECT REGISTER
  logic         block_context;
  logic [127:0] block_counter;
  logic [1:0]   block_index;
  logic         inject_clock;

  assign block_context = grant_rx ? rx_block_context : tx_block_context;
  assign block_counter = grant_rx ? rx_block_counter : tx_block_counter;
  assign block_index = {grant_rx, block_context};

  lse_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (take_tx_block | take_rx_block | rst),
    .test_enable (scan_en),
    .gated_clk   (inject_clock)
  );

  // Round key 0 is added here, so the ring runs rounds 1 to 14 only.
  always_ff @(posedge inject_clock) begin
    inject_state <= block_counter ^ round_key0[block_index];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_valid <= 1'b0;
    end else if (inject_open) begin
      inject_valid <= write_take | grant_any;
    end
    if (inject_open) begin
      if (write_take) begin
        inject_kind <= KIND_WRITE;
        inject_address <= key_write_address;
      end else if (take_tx_fetch) begin
        inject_kind <= KIND_FETCH;
        inject_address <= {tx_fetch_slot, 4'd0};
      end else if (take_rx_fetch) begin
        inject_kind <= KIND_FETCH;
        inject_address <= {rx_fetch_slot, 4'd0};
      end else begin
        inject_kind <= KIND_BLOCK;
        inject_address <= {tag_slot[block_index], WORD_FIRST_ROUND};
      end
      inject_direction <= grant_rx;
      inject_context <= grant_rx ? (take_rx_fetch ? rx_fetch_context : rx_block_context)
                                 : (take_tx_fetch ? tx_fetch_context : tx_block_context);
      inject_tag <= grant_rx ? rx_block_tag : tx_block_tag;
    end
  end

  // KEY WRITE
  logic write_clock;
  logic write_leaving;

  lse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_take | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= key_write_data;
  end

  always_comb begin
    write_leaving = 1'b0;
    for (int k = 0; k < N; k++) begin
      write_leaving = write_leaving | (stage_last[k] & (stage_kind[k] == KIND_WRITE));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      key_write_busy <= 1'b0;
    end else if (write_take) begin
      key_write_busy <= 1'b1;
    end else if (write_leaving) begin
      key_write_busy <= 1'b0;
    end
  end

  // CONTEXT TAGS
  logic [3:0] fetch_start;

  assign fetch_start[0] = take_tx_fetch & ~tx_fetch_context;
  assign fetch_start[1] = take_tx_fetch & tx_fetch_context;
  assign fetch_start[2] = take_rx_fetch & ~rx_fetch_context;
  assign fetch_start[3] = take_rx_fetch & rx_fetch_context;

  for (genvar index = 0; index < 4; index++) begin : g_tag
    logic finished;

    assign finished = capture_hash_key & fetch_active & ({fetch_direction, fetch_context} == 2'(index));

    always_ff @(posedge clk) begin
      if (rst) begin
        tag_valid[index] <= 1'b0;
        fetch_pending[index] <= 1'b0;
      end else if (fetch_start[index]) begin
        tag_valid[index] <= 1'b0;
        fetch_pending[index] <= 1'b1;
      end else if (finished) begin
        tag_valid[index] <= 1'b1;
        fetch_pending[index] <= 1'b0;
      end else if (write_take && tag_slot[index] == key_write_address[7:4]) begin
        tag_valid[index] <= 1'b0;
      end
      if (fetch_start[index]) begin
        tag_slot[index] <= index[1] ? rx_fetch_slot : tx_fetch_slot;
      end
    end
  end

  // FETCH TOKEN
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
    end else if (take_tx_fetch | take_rx_fetch) begin
      fetch_active <= 1'b1;
    end else if (capture_hash_key) begin
      fetch_active <= 1'b0;
    end
    if (take_tx_fetch | take_rx_fetch) begin
      fetch_direction <= take_rx_fetch;
      fetch_context <= take_rx_fetch ? rx_fetch_context : tx_fetch_context;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_fetch_done <= 1'b0;
      rx_fetch_done <= 1'b0;
    end else begin
      tx_fetch_done <= (tx_fetch_valid & hit_allowed & tx_hit) | (capture_hash_key & ~fetch_direction);
      rx_fetch_done <= (rx_fetch_valid & hit_allowed & rx_hit) | (capture_hash_key & fetch_direction);
    end
  end

  // SLOTS IN USE
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic [2 * N + 1:0] holders;

    for (genvar k = 0; k < N; k++) begin : g_position
      assign holders[2 * k] = link_valid[k] & (link_address[k][7:4] == 4'(slot));
      assign holders[2 * k + 1] = stage_valid[k] & (stage_address[k][7:4] == 4'(slot));
    end

    assign holders[2 * N] = inject_valid & (inject_address[7:4] == 4'(slot));
    assign holders[2 * N + 1] = (tx_stream_valid | rx_stream_valid) & (exit_slot == 4'(slot));
    assign slot_in_ring[slot] = |holders;
  end

`ifndef SYNTHESIS
  // CHECKS
  // The checks start only after a core reset has come through the reset synchronizer, whose
  // output is unknown in the first two cycles.
  logic [1:0] check_age;
  logic       check_armed;

  initial begin
    check_age   = 2'd0;
    check_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (check_age != 2'd2) begin
      check_age <= check_age + 2'd1;
    end else if (rst) begin
      check_armed <= 1'b1;
    end
    if (check_armed && !rst) begin
      assert ((exit_select & (exit_select - N'(1))) == '0);
      assert ((capture_select & (capture_select - N'(1))) == '0);
    end
  end
`endif

endmodule
