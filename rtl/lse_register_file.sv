// Core-domain register map with key staging, peer commands, interrupts and event counters.
module lse_register_file #(
  parameter int NUM_ROUND_UNITS = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // CROSSING
  input  logic         request_sync,
  input  logic         ahb_in_reset,        // synchronized AHB reset
  input  logic [9:0]   held_word,           // held by the AHB side
  input  logic         held_write,
  input  logic [31:0]  held_write_data,
  output logic         acknowledge,
  output logic [31:0]  response_data,
  output logic         response_error,
  output logic         irq_level,

  // CONFIGURATION
  output logic [7:0]   node_id,
  output logic [7:0]   key_phase,
  output logic [15:0]  key_valid,
  output logic [15:0]  ack_delay,
  output logic [15:0]  retry_timeout,
  output logic [3:0]   retry_limit,
  output logic [15:0]  pack_timeout,

  // KEY LOADS
  input  logic [15:0]  slot_busy,
  output logic         key_write_valid,
  input  logic         key_write_ready,
  output logic [7:0]   key_write_address,
  output logic [127:0] key_write_data,
  input  logic         key_write_busy,

  // PEER COMMANDS
  output logic         peer_command_valid,
  input  logic         peer_command_ready,
  output logic         peer_command_write,
  output logic [7:0]   peer_command_peer,
  output logic         peer_command_enable,
  output logic [2:0]   peer_command_domain,
  output logic [47:0]  peer_command_tx_number,
  output logic [47:0]  peer_command_rx_number,
  output logic [47:0]  peer_command_ack_number,
  input  logic         peer_response_valid,
  input  logic         peer_response_enable,
  input  logic [2:0]   peer_response_domain,
  input  logic [47:0]  peer_response_tx_number,
  input  logic [47:0]  peer_response_rx_number,
  input  logic [47:0]  peer_response_ack_number,
  input  logic         init_busy,

  // EVENTS
  input  logic [9:0]   count_event,
  input  logic         irq_retry_limit,
  input  logic [7:0]   irq_retry_peer,
  input  logic         irq_tx_exhausted,
  input  logic         irq_ack_exhausted,
  input  logic [7:0]   irq_number_peer
);

  // WORD ADDRESSES
  localparam logic [9:0] WORD_ID             = 10'd0;
  localparam logic [9:0] WORD_NODE_ID        = 10'd1;
  localparam logic [9:0] WORD_STATUS         = 10'd2;
  localparam logic [9:0] WORD_KEY_PHASE      = 10'd3;
  localparam logic [9:0] WORD_KEY_VALID      = 10'd4;
  localparam logic [9:0] WORD_KEY_BUSY       = 10'd5;
  localparam logic [9:0] WORD_KEY_CMD        = 10'd6;
  localparam logic [9:0] WORD_GAP_KEY        = 10'd7;
  localparam logic [9:0] WORD_KEY_DATA0      = 10'd8;
  localparam logic [9:0] WORD_KEY_DATA1      = 10'd9;
  localparam logic [9:0] WORD_KEY_DATA2      = 10'd10;
  localparam logic [9:0] WORD_KEY_DATA3      = 10'd11;
  localparam logic [9:0] WORD_ACK_DELAY      = 10'd12;
  localparam logic [9:0] WORD_RETRY_TIMEOUT  = 10'd13;
  localparam logic [9:0] WORD_RETRY_LIMIT    = 10'd14;
  localparam logic [9:0] WORD_PACK_TIMEOUT   = 10'd15;
  localparam logic [9:0] WORD_IRQ_STATUS     = 10'd16;
  localparam logic [9:0] WORD_IRQ_ENABLE     = 10'd17;
  localparam logic [9:0] WORD_IRQ_PEER       = 10'd18;
  localparam logic [9:0] WORD_GAP_IRQ        = 10'd19;
  localparam logic [9:0] WORD_PEER_INDEX     = 10'd20;
  localparam logic [9:0] WORD_PEER_CONFIG    = 10'd21;
  localparam logic [9:0] WORD_PEER_TX_LO     = 10'd22;
  localparam logic [9:0] WORD_PEER_TX_HI     = 10'd23;
  localparam logic [9:0] WORD_PEER_RX_LO     = 10'd24;
  localparam logic [9:0] WORD_PEER_RX_HI     = 10'd25;
  localparam logic [9:0] WORD_PEER_ACK_LO    = 10'd26;
  localparam logic [9:0] WORD_PEER_ACK_HI    = 10'd27;
  localparam logic [9:0] WORD_PEER_CMD       = 10'd28;
  localparam logic [9:0] WORD_COUNTER_FIRST  = 10'd32;
  localparam int         NUM_COUNTERS        = 10;

  localparam logic [31:0] IDENTITY = {24'h4C5345, 4'd1, 4'(NUM_ROUND_UNITS)};

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_PEER_WAIT,
    ACCESS_PEER_ISSUE,
    ACCESS_PEER_RESPONSE,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  access_state_t state_next;
  logic          armed;                     // request seen low since the core reset
  logic          abandoned;                 // request fell while the access ran

  logic [9:0]    request_word;
  logic          request_write;
  logic [31:0]   request_data;

  logic          accept;
  logic          executing;
  logic          running;
  logic          dropped;
  logic          finishing;
  logic          awaiting_response;
  logic          peer_start;

  assign accept    = (state == ACCESS_IDLE) & armed & request_sync & ~ahb_in_reset;
  assign executing = (state == ACCESS_EXECUTE);
  assign running   = (state != ACCESS_IDLE) & (state != ACCESS_DONE);
  assign dropped   = abandoned | ~request_sync | ahb_in_reset;

  // The request is copied once, at acceptance, so the AHB side may reuse its held registers
  // as soon as it has seen the acknowledge.
  lse_gated_register #(
    .WIDTH (43)
  ) u_request (
    .clk      (clk),
    .rst      (1'b0),
    .scan_en  (scan_en),
    .enable   (accept),
    .data_in  ({held_word, held_write, held_write_data}),
    .data_out ({request_word, request_write, request_data})
  );

  // DECODE
  logic key_pending;
  logic word_present;
  logic word_read_only;
  logic access_error;
  logic write_access;

  always_comb begin
    word_present = (request_word < WORD_COUNTER_FIRST + 10'(NUM_COUNTERS));
    if (request_word == WORD_GAP_KEY || request_word == WORD_GAP_IRQ) begin
      word_present = 1'b0;
    end
    if (request_word > WORD_PEER_CMD && request_word < WORD_COUNTER_FIRST) begin
      word_present = 1'b0;
    end
  end

  always_comb begin
    word_read_only = 1'b0;
    case (request_word)
      WORD_ID,
      WORD_STATUS,
      WORD_KEY_BUSY,
      WORD_IRQ_PEER: word_read_only = 1'b1;
      default:       word_read_only = 1'b0;
    endcase
  end

  always_comb begin
    access_error = ~word_present | (request_write & word_read_only);
    if (request_write && request_word == WORD_PEER_CMD && ^request_data[1:0] == 1'b0) begin
      access_error = 1'b1;
    end
    if (request_write && request_word == WORD_KEY_CMD && key_pending) begin
      access_error = 1'b1;
    end
  end

  assign write_access = executing & request_write & ~access_error;
  assign peer_start   = write_access & (request_word == WORD_PEER_CMD);

  function automatic logic write_to(input logic [9:0] word);
    return write_access & (request_word == word);
  endfunction

  // SEQUENCE CONTROL
  assign awaiting_response = (state == ACCESS_PEER_RESPONSE) | ((state == ACCESS_PEER_ISSUE) & peer_command_ready);
  assign finishing         = (executing & ~peer_start) | (awaiting_response & peer_response_valid);

  always_comb begin
    state_next = state;
    if (accept) begin
      state_next = ACCESS_EXECUTE;
    end else if (peer_start) begin
      state_next = ACCESS_PEER_WAIT;
    end else if (finishing) begin
      state_next = dropped ? ACCESS_IDLE : ACCESS_DONE;
    end else if (state == ACCESS_PEER_WAIT && !init_busy) begin
      state_next = ACCESS_PEER_ISSUE;
    end else if (state == ACCESS_PEER_ISSUE && peer_command_ready) begin
      state_next = ACCESS_PEER_RESPONSE;
    end else if (state == ACCESS_DONE && (!request_sync || ahb_in_reset)) begin
      state_next = ACCESS_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= ACCESS_IDLE;
      armed              <= 1'b0;
      abandoned          <= 1'b0;
      acknowledge        <= 1'b0;
      peer_command_valid <= 1'b0;
    end else begin
      state              <= state_next;
      acknowledge        <= (state_next == ACCESS_DONE);
      peer_command_valid <= (state_next == ACCESS_PEER_ISSUE);
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (accept) begin
        abandoned <= 1'b0;
      end else if (running && (!request_sync || ahb_in_reset)) begin
        abandoned <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_command_write <= 1'b0;
    end else if (peer_start) begin
      peer_command_write <= request_data[0];
    end
  end

  // CONFIGURATION REGISTERS
  lse_gated_register #(
    .WIDTH (8)
  ) u_node_id (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .enable   (write_to(WORD_NODE_ID)),
    .data_in  (request_data[7:0]),
    .data_out (node_id)
  );

  lse_gated_register #(
    .WIDTH (8)
  ) u_key_phase (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .enable   (write_to(WORD_KEY_PHASE)),
    .data_in  (request_data[7:0]),
    .data_out (key_phase)
  );

  lse_gated_register #(
    .WIDTH (16)
  ) u_key_valid (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .enable   (write_to(WORD_KEY_VALID)),
    .data_in  (request_data[15:0]),
    .data_out (key_valid)
  );

  lse_gated_register #(
    .WIDTH       (16),
    .RESET_VALUE (16'd512)
  ) u_ack_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .enable   (write_to(WORD_ACK_DELAY)),
    .data_in  (request_data[15:0]),
    .data_out (ack_delay)
  );

  lse_gated_register #(
    .WIDTH       (16),
    .RESET_VALUE (16'd64)
  ) u_retry_timeout (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .enable   (write_to(WORD_RETRY_TIMEOUT)),
    .data_in  (request_data[15:0]),
    .data_out (retry_timeout)
  );

  lse_gated_register #(
    .WIDTH       (16),
    .RESET_VALUE (16'd64)
  ) u_pack_timeout (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .enable   (write_to(WORD_PACK_TIMEOUT)),
    .data_in  (request_data[15:0]),
    .data_out (pack_timeout)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_limit <= 4'd7;
    end else if (write_to(WORD_RETRY_LIMIT)) begin
      retry_limit <= request_data[3:0];
    end
  end

  // KEY STAGING
  logic [31:0] key_data [4];

  for (genvar index = 0; index < 4; index++) begin : g_key_data
    lse_gated_register #(
      .WIDTH (32)
    ) u_key_data (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .enable   (write_to(WORD_KEY_DATA0 + 10'(index))),
      .data_in  (request_data),
      .data_out (key_data[index])
    );
  end

  lse_gated_register #(
    .WIDTH (8)
  ) u_key_command (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .enable   (write_to(WORD_KEY_CMD)),
    .data_in  (request_data[7:0]),
    .data_out (key_write_address)
  );

  // A load may wait for its slot without limit, so the word is copied at the command and
  // software can stage the next word meanwhile.
  lse_gated_register #(
    .WIDTH (128)
  ) u_key_word (
    .clk      (clk),
    .rst      (1'b0),
    .scan_en  (scan_en),
    .enable   (write_to(WORD_KEY_CMD)),
    .data_in  ({key_data[3], key_data[2], key_data[1], key_data[0]}),
    .data_out (key_write_data)
  );

  // KEY LOAD
  logic [15:0] current_slots;
  logic        slot_blocked;
  logic        key_loading;
  logic        key_draining;
  logic        key_drain_started;

  // A slot that is not valid carries no traffic, so the first keys after reset may go into either phase.
  for (genvar domain = 0; domain < 8; domain++) begin : g_current_slots
    assign current_slots[2 * domain]     = ~key_phase[domain] & key_valid[2 * domain];
    assign current_slots[2 * domain + 1] = key_phase[domain] & key_valid[2 * domain + 1];
  end

  assign slot_blocked = slot_busy[key_write_address[7:4]] | current_slots[key_write_address[7:4]] | key_write_busy;
  assign key_pending  = key_loading | key_draining;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_loading       <= 1'b0;
      key_write_valid   <= 1'b0;
      key_draining      <= 1'b0;
      key_drain_started <= 1'b0;
    end else if (key_write_valid && key_write_ready) begin
      key_loading       <= 1'b0;
      key_write_valid   <= 1'b0;
      key_draining      <= 1'b1;
      key_drain_started <= 1'b0;
    end else begin
      if (write_to(WORD_KEY_CMD)) begin
        key_loading <= 1'b1;
      end
      key_write_valid <= key_loading & ~slot_blocked;
      // The ring raises key_write_busy in the cycle after it takes the token, so the first cycle
      // of the drain is skipped.
      if (key_draining) begin
        key_drain_started <= 1'b1;
        if (key_drain_started && !key_write_busy) begin
          key_draining <= 1'b0;
        end
      end
    end
  end

  // PEER STAGING
  logic       peer_load;
  logic [3:0] peer_config;
  logic [7:0] peer_index;

  assign peer_load = awaiting_response & peer_response_valid & ~peer_command_write;

  lse_gated_register #(
    .WIDTH (8)
  ) u_peer_index (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .enable   (write_to(WORD_PEER_INDEX)),
    .data_in  (request_data[7:0]),
    .data_out (peer_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_config <= 4'd0;
    end else if (peer_load) begin
      peer_config <= {peer_response_enable, peer_response_domain};
    end else if (write_to(WORD_PEER_CONFIG)) begin
      peer_config <= request_data[3:0];
    end
  end

  logic [47:0] peer_numbers      [3];
  logic [47:0] peer_response_set [3];

  assign peer_response_set[0] = peer_response_tx_number;
  assign peer_response_set[1] = peer_response_rx_number;
  assign peer_response_set[2] = peer_response_ack_number;

  for (genvar number = 0; number < 3; number++) begin : g_peer_numbers
    logic [9:0] word_low;

    assign word_low = WORD_PEER_TX_LO + 10'(2 * number);

    lse_gated_register #(
      .WIDTH (32)
    ) u_low (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .enable   (write_to(word_low) | peer_load),
      .data_in  (peer_load ? peer_response_set[number][31:0] : request_data),
      .data_out (peer_numbers[number][31:0])
    );

    lse_gated_register #(
      .WIDTH (16)
    ) u_high (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .enable   (write_to(word_low + 10'd1) | peer_load),
      .data_in  (peer_load ? peer_response_set[number][47:32] : request_data[15:0]),
      .data_out (peer_numbers[number][47:32])
    );
  end

  assign peer_command_peer       = peer_index;
  assign peer_command_enable     = peer_config[3];
  assign peer_command_domain     = peer_config[2:0];
  assign peer_command_tx_number  = peer_numbers[0];
  assign peer_command_rx_number  = peer_numbers[1];
  assign peer_command_ack_number = peer_numbers[2];

  // INTERRUPTS
  logic [2:0] irq_event;
  logic [7:0] irq_event_peer;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_clear;
  logic [7:0] irq_peer;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_event <= 3'b000;
    end else begin
      irq_event <= {irq_ack_exhausted, irq_tx_exhausted, irq_retry_limit};
    end
  end

  // A retry-limit event names its own peer when it meets a number event in one cycle.
  always_ff @(posedge clk) begin
    irq_event_peer <= irq_retry_limit ? irq_retry_peer : irq_number_peer;
  end

  assign irq_clear = write_to(WORD_IRQ_STATUS) ? request_data[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      irq_level  <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq_level  <= |(irq_status & irq_enable);
      if (write_to(WORD_IRQ_ENABLE)) begin
        irq_enable <= request_data[2:0];
      end
    end
  end

  lse_gated_register #(
    .WIDTH (8)
  ) u_irq_peer (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .enable   (|irq_event),
    .data_in  (irq_event_peer),
    .data_out (irq_peer)
  );

  // EVENT COUNTERS
  logic [NUM_COUNTERS-1:0] counter_event;
  logic [31:0]             counter [NUM_COUNTERS];

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_event <= '0;
    end else begin
      counter_event <= count_event;
    end
  end

  // An event in the cycle of a clearing write is kept, so the counter restarts at one.
  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counters
    logic clear;

    assign clear = write_to(WORD_COUNTER_FIRST + 10'(index));

    lse_gated_register #(
      .WIDTH (32)
    ) u_counter (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .enable   (counter_event[index] | clear),
      .data_in  (clear ? {31'd0, counter_event[index]} : counter[index] + 32'd1),
      .data_out (counter[index])
    );
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (request_word)
      WORD_ID:            read_value = IDENTITY;
      WORD_NODE_ID:       read_value[7:0] = node_id;
      WORD_STATUS:        read_value[1:0] = {init_busy, key_pending};
      WORD_KEY_PHASE:     read_value[7:0] = key_phase;
      WORD_KEY_VALID:     read_value[15:0] = key_valid;
      WORD_KEY_BUSY:      read_value[15:0] = slot_busy | current_slots;
      WORD_KEY_CMD:       read_value[7:0] = key_write_address;
      WORD_KEY_DATA0:     read_value = key_data[0];
      WORD_KEY_DATA1:     read_value = key_data[1];
      WORD_KEY_DATA2:     read_value = key_data[2];
      WORD_KEY_DATA3:     read_value = key_data[3];
      WORD_ACK_DELAY:     read_value[15:0] = ack_delay;
      WORD_RETRY_TIMEOUT: read_value[15:0] = retry_timeout;
      WORD_RETRY_LIMIT:   read_value[3:0] = retry_limit;
      WORD_PACK_TIMEOUT:  read_value[15:0] = pack_timeout;
      WORD_IRQ_STATUS:    read_value[2:0] = irq_status;
      WORD_IRQ_ENABLE:    read_value[2:0] = irq_enable;
      WORD_IRQ_PEER:      read_value[7:0] = irq_peer;
      WORD_PEER_INDEX:    read_value[7:0] = peer_index;
      WORD_PEER_CONFIG:   read_value[3:0] = peer_config;
      WORD_PEER_TX_LO:    read_value = peer_numbers[0][31:0];
      WORD_PEER_TX_HI:    read_value[15:0] = peer_numbers[0][47:32];
      WORD_PEER_RX_LO:    read_value = peer_numbers[1][31:0];
      WORD_PEER_RX_HI:    read_value[15:0] = peer_numbers[1][47:32];
      WORD_PEER_ACK_LO:   read_value = peer_numbers[2][31:0];
      WORD_PEER_ACK_HI:   read_value[15:0] = peer_numbers[2][47:32];
      default: begin
        if (request_word >= WORD_COUNTER_FIRST && request_word < WORD_COUNTER_FIRST + 10'(NUM_COUNTERS)) begin
          read_value = counter[request_word[3:0]];
        end
      end
    endcase
  end

  // HELD RESPONSE
  // Written while the access executes and read by the AHB side only after the acknowledge.
  lse_gated_register #(
    .WIDTH (33)
  ) u_response (
    .clk      (clk),
    .rst      (1'b0),
    .scan_en  (scan_en),
    .enable   (executing),
    .data_in  ({access_error, read_value}),
    .data_out ({response_error, response_data})
  );

endmodule
