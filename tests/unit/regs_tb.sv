module regs_tb;

  // CLOCKS
  int core_period_ps = 1000;
  int ahb_period_ps  = 2500;
  int ahb_phase_ps   = 0;
  int sweep_step_ps  = 370;
  bit verbose        = 1'b0;

  logic clk_core = 1'b0;
  logic clk_ahb  = 1'b0;

  initial begin
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    void'($value$plusargs("ahb_period_ps=%d", ahb_period_ps));
    void'($value$plusargs("ahb_phase_ps=%d", ahb_phase_ps));
    void'($value$plusargs("sweep_step_ps=%d", sweep_step_ps));
    verbose = $test$plusargs("verbose");
  end

  initial begin
    #1;
    forever begin
      #(core_period_ps / 2) clk_core = 1'b1;
      #(core_period_ps - core_period_ps / 2) clk_core = 1'b0;
    end
  end

  initial begin
    #(1 + ahb_phase_ps);
    forever begin
      #(ahb_period_ps / 2) clk_ahb = 1'b1;
      #(ahb_period_ps - ahb_period_ps / 2) clk_ahb = 1'b0;
    end
  end

  // RESULT KEEPING
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at %0t ps: %s", $time, message);
  endtask

  initial begin
    #(1_000_000_000);
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

  // RESETS
  logic rst_core_n = 1'b1;
  logic rst_ahb_n  = 1'b1;
  logic rst_core;
  logic rst_ahb;

  lse_reset_sync u_core_reset (
    .clk         (clk_core),
    .raw_reset_n (rst_core_n),
    .reset       (rst_core)
  );

  lse_reset_sync u_ahb_reset (
    .clk         (clk_ahb),
    .raw_reset_n (rst_ahb_n),
    .reset       (rst_ahb)
  );

  // DEVICE UNDER TEST
  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic         scan_en = 1'b0;

  logic [7:0]   node_id;
  logic [7:0]   key_phase;
  logic [15:0]  key_valid;
  logic [15:0]  ack_delay;
  logic [15:0]  retry_timeout;
  logic [3:0]   retry_limit;
  logic [15:0]  pack_timeout;

  logic [15:0]  slot_busy = '0;
  logic         key_write_valid;
  logic         key_write_ready;
  logic [7:0]   key_write_address;
  logic [127:0] key_write_data;
  logic         key_write_busy;

  logic         peer_command_valid;
  logic         peer_command_ready;
  logic         peer_command_write;
  logic [7:0]   peer_command_peer;
  logic         peer_command_enable;
  logic [2:0]   peer_command_domain;
  logic [47:0]  peer_command_tx_number;
  logic [47:0]  peer_command_rx_number;
  logic [47:0]  peer_command_ack_number;
  logic         peer_response_valid;
  logic         peer_response_enable;
  logic [2:0]   peer_response_domain;
  logic [47:0]  peer_response_tx_number;
  logic [47:0]  peer_response_rx_number;
  logic [47:0]  peer_response_ack_number;
  logic         init_busy;

  logic [9:0]   count_event       = '0;
  logic         irq_retry_limit   = 1'b0;
  logic [7:0]   irq_retry_peer    = '0;
  logic         irq_tx_exhausted  = 1'b0;
  logic         irq_ack_exhausted = 1'b0;
  logic [7:0]   irq_number_peer   = '0;

  lse_ahb_regs #(
    .NUM_ROUND_UNITS (3)
  ) dut (
    .clk_ahb                  (clk_ahb),
    .rst_ahb                  (rst_ahb),
    .ahb_hsel                 (ahb_hsel),
    .ahb_haddr                (ahb_haddr),
    .ahb_htrans               (ahb_htrans),
    .ahb_hwrite               (ahb_hwrite),
    .ahb_hsize                (ahb_hsize),
    .ahb_hwdata               (ahb_hwdata),
    .ahb_hready               (ahb_hreadyout),
    .ahb_hreadyout            (ahb_hreadyout),
    .ahb_hresp                (ahb_hresp),
    .ahb_hrdata               (ahb_hrdata),
    .ahb_irq                  (ahb_irq),
    .clk_core                 (clk_core),
    .rst_core                 (rst_core),
    .scan_en                  (scan_en),
    .node_id                  (node_id),
    .key_phase                (key_phase),
    .key_valid                (key_valid),
    .ack_delay                (ack_delay),
    .retry_timeout            (retry_timeout),
    .retry_limit              (retry_limit),
    .pack_timeout             (pack_timeout),
    .slot_busy                (slot_busy),
    .key_write_valid          (key_write_valid),
    .key_write_ready          (key_write_ready),
    .key_write_address        (key_write_address),
    .key_write_data           (key_write_data),
    .key_write_busy           (key_write_busy),
    .peer_command_valid       (peer_command_valid),
    .peer_command_ready       (peer_command_ready),
    .peer_command_write       (peer_command_write),
    .peer_command_peer        (peer_command_peer),
    .peer_command_enable      (peer_command_enable),
    .peer_command_domain      (peer_command_domain),
    .peer_command_tx_number   (peer_command_tx_number),
    .peer_command_rx_number   (peer_command_rx_number),
    .peer_command_ack_number  (peer_command_ack_number),
    .peer_response_valid      (peer_response_valid),
    .peer_response_enable     (peer_response_enable),
    .peer_response_domain     (peer_response_domain),
    .peer_response_tx_number  (peer_response_tx_number),
    .peer_response_rx_number  (peer_response_rx_number),
    .peer_response_ack_number (peer_response_ack_number),
    .init_busy                (init_busy),
    .count_event              (count_event),
    .irq_retry_limit          (irq_retry_limit),
    .irq_retry_peer           (irq_retry_peer),
    .irq_tx_exhausted         (irq_tx_exhausted),
    .irq_ack_exhausted        (irq_ack_exhausted),
    .irq_number_peer          (irq_number_peer)
  );

  // RING MODEL
  // Takes a key-write token when a random slot comes by and stays busy while it travels.
  typedef struct {
    logic [7:0]   address;
    logic [127:0] data;
  } key_word_t;

  logic      reset_seen = 1'b0;            // state before the first reset is random
  key_word_t key_log [$];                  // written by the ring
  key_word_t key_staged [$];               // expected by the bench
  logic      ring_free = 1'b0;
  int        ring_travel = 0;
  logic      key_blocked_before = 1'b1;
  logic      ring_busy = 1'b0;

  assign key_write_ready = key_write_valid & ring_free;
  assign key_write_busy  = ring_busy;

  always @(negedge clk_core) begin
    ring_free <= ($urandom % 3) == 0;
  end

  always @(posedge clk_core) begin
    if (rst_core) begin
      ring_travel <= 0;
      ring_busy   <= 1'b0;
    end else if (key_write_valid && key_write_ready) begin
      if (reset_seen) begin
        key_log.push_back('{key_write_address, key_write_data});
      end
      ring_travel <= 2 + $urandom % 40;
      ring_busy   <= 1'b1;
    end else if (ring_travel > 1) begin
      ring_travel <= ring_travel - 1;
    end else begin
      ring_travel <= 0;
      ring_busy   <= 1'b0;
    end
  end

  // A load may start only from a cycle in which its slot was free.
  always @(posedge clk_core) begin
    if (rst_core) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst_core && key_write_valid && key_blocked_before) begin
      fail($sformatf("key write offered for busy slot, address %02h", key_write_address));
    end
    key_blocked_before <= rst_core | slot_busy[key_write_address[7:4]] |
                          (key_phase[key_write_address[7:5]] == key_write_address[4]) | key_write_busy;
  end

  // SEQUENCE MODEL
  localparam int INIT_CYCLES = 256;

  typedef struct packed {
    logic        enable;
    logic [2:0]  domain;
    logic [47:0] tx_number;
    logic [47:0] rx_number;
    logic [47:0] ack_number;
  } peer_state_t;

  peer_state_t peer_memory [256];
  peer_state_t peer_reply;
  int          init_count = INIT_CYCLES;
  int          reply_wait = 0;
  logic        reply_pending = 1'b0;
  logic        reply_now = 1'b0;
  logic        instant_reply = 1'b0;
  logic        sequence_free = 1'b0;
  logic        command_write;
  logic [7:0]  command_peer;
  int          peer_commands_done = 0;
  logic        valid_before = 1'b0;
  logic        ready_before = 1'b0;

  assign init_busy          = (init_count != 0);
  assign peer_command_ready = peer_command_valid & sequence_free & ~reply_pending & ~reply_now;

  // A reply can come in the cycle of the command, which the register block must also take.
  assign peer_response_valid      = reply_now | (peer_command_valid & peer_command_ready & instant_reply);
  assign peer_response_enable     = reply_now ? peer_reply.enable : peer_memory[peer_command_peer].enable;
  assign peer_response_domain     = reply_now ? peer_reply.domain : peer_memory[peer_command_peer].domain;
  assign peer_response_tx_number  = reply_now ? peer_reply.tx_number : peer_memory[peer_command_peer].tx_number;
  assign peer_response_rx_number  = reply_now ? peer_reply.rx_number : peer_memory[peer_command_peer].rx_number;
  assign peer_response_ack_number = reply_now ? peer_reply.ack_number : peer_memory[peer_command_peer].ack_number;

  always @(negedge clk_core) begin
    sequence_free <= ($urandom % 4) == 0;
    instant_reply <= ($urandom % 4) == 0;
  end

  function automatic peer_state_t staged_peer();
    return '{peer_command_enable, peer_command_domain, peer_command_tx_number,
             peer_command_rx_number, peer_command_ack_number};
  endfunction

  always @(posedge clk_core) begin
    reply_now <= 1'b0;
    if (rst_core) begin
      init_count    <= INIT_CYCLES;
      reply_pending <= 1'b0;
    end else begin
      if (init_count == 1) begin
        for (int peer = 0; peer < 256; peer++) begin
          peer_memory[peer] <= '0;
        end
      end
      if (init_count != 0) begin
        init_count <= init_count - 1;
      end
      if (reset_seen && peer_command_valid && init_busy) begin
        fail("peer command issued during the peer clearance");
      end
      if (reset_seen && valid_before && !ready_before && !peer_command_valid) begin
        fail("peer command withdrawn before it was taken");
      end
      if (peer_command_valid && peer_command_ready) begin
        peer_commands_done <= peer_commands_done + 1;
        if (peer_command_write) begin
          peer_memory[peer_command_peer] <= staged_peer();
        end
        if (!instant_reply) begin
          reply_pending <= 1'b1;
          reply_wait    <= $urandom % 5;
          peer_reply    <= peer_command_write ? staged_peer() : peer_memory[peer_command_peer];
        end
      end
      if (reply_pending) begin
        if (reply_wait == 0) begin
          reply_pending <= 1'b0;
          reply_now     <= 1'b1;
        end else begin
          reply_wait <= reply_wait - 1;
        end
      end
    end
    valid_before <= peer_command_valid & ~rst_core;
    ready_before <= peer_command_ready;
  end

  // AHB MASTER
  // Drives on the falling edge and reads the slave in the same half cycle, so the
  // rising edge that ends a phase sees stable values.
  logic bus_abort = 1'b0;
  time  bus_last_completion = 0;
  time  bus_address_time = 0;               // rising edge that takes the address phase
  int   bus_address_edge = 0;
  int   ahb_edge_count = 0;

  always @(posedge clk_ahb) begin
    ahb_edge_count <= ahb_edge_count + 1;
  end
  int   bus_wait_cycles;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic bus(input logic [11:0] address, input logic write, input logic [2:0] size,
                     input logic [31:0] write_data, output logic [31:0] read_data,
                     output logic error, output logic aborted, input logic overlap = 1'b0);
    logic error_first;

    aborted     = 1'b0;
    error       = 1'b0;
    read_data   = 'x;
    error_first = 1'b0;
    if (!(overlap && bus_last_completion == $time)) begin
      @(negedge clk_ahb);
    end
    if (bus_abort) begin
      aborted = 1'b1;
      return;
    end
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    while (!ahb_hreadyout) begin
      @(negedge clk_ahb);
      if (bus_abort) begin
        bus_idle();
        aborted = 1'b1;
        return;
      end
    end
    bus_address_time = $time + time'(ahb_period_ps / 2);
    bus_address_edge = ahb_edge_count + 1;

    @(negedge clk_ahb);
    bus_idle();
    ahb_hwdata      = write_data;
    bus_wait_cycles = 0;
    forever begin
      if (bus_abort) begin
        aborted = 1'b1;
        return;
      end
      if (error_first && !(ahb_hreadyout && ahb_hresp)) begin
        fail("ERROR response not completed in its second cycle");
      end
      if (ahb_hreadyout) begin
        break;
      end
      error_first = ahb_hresp;
      bus_wait_cycles++;
      @(negedge clk_ahb);
    end
    if (ahb_hresp && !error_first) begin
      fail("ERROR response without its first cycle");
    end
    error               = ahb_hresp;
    read_data           = ahb_hrdata;
    bus_last_completion = $time;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    logic        aborted;

    bus(address, 1'b1, SIZE_WORD, data, read_data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("write %03h = %08h answered %s", address, data, aborted ? "nothing" : "ERROR"));
    end
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    logic error;
    logic aborted;

    bus(address, 1'b0, SIZE_WORD, '0, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("read %03h answered %s", address, aborted ? "nothing" : "ERROR"));
    end
  endtask

  task automatic check_word(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;

    read_word(address, data);
    if (data !== expected) begin
      fail($sformatf("read %03h gave %08h, expected %08h", address, data, expected));
    end
  endtask

  task automatic expect_error(input logic [11:0] address, input logic write, input logic [2:0] size,
                              input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    logic        aborted;

    bus(address, write, size, data, read_data, error, aborted);
    if (!error) begin
      fail($sformatf("%s %03h size %0d was not answered ERROR", write ? "write" : "read", address, size));
    end
  endtask

  // REGISTER TABLE
  typedef enum {KIND_HOLE, KIND_RO, KIND_RW, KIND_RW1C, KIND_WO, KIND_COUNTER} kind_t;

  kind_t       word_kind  [64];
  logic [31:0] word_mask  [64];
  logic [31:0] word_reset [64];
  logic [31:0] expected   [64];

  task automatic define_word(input int word, input kind_t kind, input logic [31:0] mask,
                             input logic [31:0] reset_value = '0);
    word_kind[word]  = kind;
    word_mask[word]  = mask;
    word_reset[word] = reset_value;
  endtask

  initial begin
    for (int word = 0; word < 64; word++) begin
      define_word(word, KIND_HOLE, '0);
    end
    define_word(0, KIND_RO, 32'hffff_ffff, 32'h4c53_4513);
    define_word(1, KIND_RW, 32'h0000_00ff);
    define_word(2, KIND_RO, 32'h0000_0003);
    define_word(3, KIND_RW, 32'h0000_00ff);
    define_word(4, KIND_RW, 32'h0000_ffff);
    define_word(5, KIND_RO, 32'h0000_ffff, 32'h0000_5555);
    define_word(6, KIND_RW, 32'h0000_00ff);
    for (int word = 8; word < 12; word++) begin
      define_word(word, KIND_RW, 32'hffff_ffff);
    end
    define_word(12, KIND_RW, 32'h0000_ffff, 32'd512);
    define_word(13, KIND_RW, 32'h0000_ffff, 32'd64);
    define_word(14, KIND_RW, 32'h0000_000f, 32'd7);
    define_word(15, KIND_RW, 32'h0000_ffff, 32'd64);
    define_word(16, KIND_RW1C, 32'h0000_0007);
    define_word(17, KIND_RW, 32'h0000_0007);
    define_word(18, KIND_RO, 32'h0000_00ff);
    define_word(20, KIND_RW, 32'h0000_00ff);
    define_word(21, KIND_RW, 32'h0000_000f);
    for (int word = 22; word < 28; word += 2) begin
      define_word(word, KIND_RW, 32'hffff_ffff);
      define_word(word + 1, KIND_RW, 32'h0000_ffff);
    end
    define_word(28, KIND_WO, 32'h0000_0003);
    for (int word = 32; word < 42; word++) begin
      define_word(word, KIND_COUNTER, 32'hffff_ffff);
    end
  end

  task automatic expect_reset_values();
    for (int word = 0; word < 64; word++) begin
      expected[word] = word_reset[word];
    end
  endtask

  function automatic logic [31:0] busy_slots();
    logic [31:0] busy;

    // Interface of lse_slice, Keys: a slot is busy while it is valid and the current phase
    // of its domain, or while traffic holds it.
    busy = {16'd0, slot_busy};
    for (int domain = 0; domain < 8; domain++) begin
      if (expected[4][2 * domain + 32'(expected[3][domain])]) begin
        busy[2 * domain + 32'(expected[3][domain])] = 1'b1;
      end
    end
    return busy;
  endfunction

  // Reads every register and compares it with the model. STATUS is left to its own tests.
  task automatic check_all_words();
    expected[5] = busy_slots();
    for (int word = 0; word < 42; word++) begin
      if (word_kind[word] == KIND_HOLE || word == 2) begin
        continue;
      end
      check_word(12'(word * 4), word_kind[word] == KIND_WO ? 32'd0 : expected[word]);
    end
  endtask

  task automatic check_configuration_ports();
    if (node_id !== expected[1][7:0] || key_phase !== expected[3][7:0] || key_valid !== expected[4][15:0] ||
        ack_delay !== expected[12][15:0] || retry_timeout !== expected[13][15:0] ||
        retry_limit !== expected[14][3:0] || pack_timeout !== expected[15][15:0]) begin
      fail("configuration ports differ from the registers");
    end
    if (peer_command_peer !== expected[20][7:0] || {peer_command_enable, peer_command_domain} !== expected[21][3:0] ||
        peer_command_tx_number !== {expected[23][15:0], expected[22]} ||
        peer_command_rx_number !== {expected[25][15:0], expected[24]} ||
        peer_command_ack_number !== {expected[27][15:0], expected[26]}) begin
      fail("peer command fields differ from the staging registers");
    end
  endtask

  // RESET CONTROL
  int core_reset_ps;                       // rst_core_n low time
  int ahb_reset_ps;                        // rst_ahb_n low time

  time core_release_time = 0;

  task automatic hold_core_reset(input int length_ps);
    rst_core_n = 1'b0;
    #(length_ps);
    rst_core_n        = 1'b1;
    core_release_time = $time;
  endtask

  int ahb_release_edge = 0;

  task automatic hold_ahb_reset(input int length_ps);
    rst_ahb_n = 1'b0;
    bus_abort = 1'b1;
    #(length_ps);
    rst_ahb_n        = 1'b1;
    bus_abort        = 1'b0;
    ahb_release_edge = ahb_edge_count;
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ahb_cycles(input int cycles);
    repeat (cycles) @(posedge clk_ahb);
  endtask

  task automatic settle_after_reset();
    wait_ahb_cycles(4);
    wait_core_cycles(4);
    @(negedge clk_ahb);
  endtask

  // The earliest accesses that must be served: the third rising clk_ahb edge after rst_ahb_n
  // rises, and 2 clk_core plus 3 clk_ahb cycles after rst_core_n rises.
  task automatic check_soon_after_ahb_reset(input logic [11:0] address, input logic [31:0] value);
    repeat (2) @(negedge clk_ahb);
    check_word(address, value);
  endtask

  task automatic check_soon_after_core_reset(input logic [11:0] address, input logic [31:0] value);
    time earliest;

    earliest = core_release_time + time'(2 * core_period_ps + 3 * ahb_period_ps - ahb_period_ps / 2);
    if ($time < earliest) begin
      #(earliest - $time);
    end
    check_word(address, value);
  endtask

  task automatic wait_clearance();
    while (init_busy) @(posedge clk_core);
  endtask

  // EVENT DRIVERS
  int counted [10];

  task automatic pulse_events(input logic [9:0] events);
    @(negedge clk_core);
    count_event = events;
    @(negedge clk_core);
    count_event = '0;
    for (int index = 0; index < 10; index++) begin
      counted[index] += events[index];
    end
  endtask

  task automatic pulse_irq(input logic [2:0] kinds, input logic [7:0] retry_peer, input logic [7:0] number_peer);
    @(negedge clk_core);
    {irq_ack_exhausted, irq_tx_exhausted, irq_retry_limit} = kinds;
    irq_retry_peer  = retry_peer;
    irq_number_peer = number_peer;
    @(negedge clk_core);
    {irq_ack_exhausted, irq_tx_exhausted, irq_retry_limit} = 3'b000;
  endtask

  // TESTS
  task automatic test_reset_values();
    fork
      hold_core_reset(core_reset_ps);
      hold_ahb_reset(ahb_reset_ps);
    join
    settle_after_reset();
    expect_reset_values();
    check_configuration_ports();
    if (key_write_valid !== 1'b0 || peer_command_valid !== 1'b0 || ahb_irq !== 1'b0 ||
        ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("control outputs not at rest after reset");
    end
    check_word(12'h008, 32'h0000_0002);
    check_all_words();
    wait_clearance();
    check_word(12'h008, 32'h0000_0000);
  endtask

  task automatic test_register_access();
    logic [31:0] value;

    for (int pass = 0; pass < 3; pass++) begin
      for (int word = 0; word < 28; word++) begin
        if (word_kind[word] != KIND_RW || word == 6) begin
          continue;
        end
        value = (pass == 0) ? 32'hffff_ffff : $urandom;
        write_word(12'(word * 4), value);
        expected[word] = value & word_mask[word];
      end
      check_all_words();
      check_configuration_ports();
    end
  endtask

  task automatic test_errors();
    logic [31:0] keep;
    int          holes [7] = '{7, 19, 29, 30, 31, 42, 1023};

    foreach (holes[index]) begin
      expect_error(12'(holes[index] * 4), 1'b0, SIZE_WORD, '0);
      expect_error(12'(holes[index] * 4), 1'b1, SIZE_WORD, 32'h1234_5678);
    end
    for (int word = 0; word < 42; word++) begin
      if (word_kind[word] == KIND_RO) begin
        expect_error(12'(word * 4), 1'b1, SIZE_WORD, 32'hffff_ffff);
      end
    end
    keep = expected[1];
    expect_error(12'h004, 1'b1, 3'b000, 32'h0000_00aa);
    expect_error(12'h004, 1'b1, 3'b001, 32'h0000_00aa);
    expect_error(12'h004, 1'b0, 3'b011, '0);
    expect_error(12'h005, 1'b1, SIZE_WORD, 32'h0000_00aa);
    expect_error(12'h006, 1'b0, SIZE_WORD, '0);
    expect_error(12'h070, 1'b1, SIZE_WORD, 32'h0000_0000);
    expect_error(12'h070, 1'b1, SIZE_WORD, 32'h0000_0003);
    expect_error(12'h070, 1'b1, SIZE_WORD, 32'hffff_fffc);
    check_word(12'h004, keep);
    check_all_words();
  endtask

  // Pipelined transfers: every address phase is taken in the completion cycle of the last one.
  task automatic test_back_to_back();
    logic [31:0] data;
    logic        error;
    logic        aborted;
    logic [31:0] value;

    value = $urandom;
    bus(12'h020, 1'b1, SIZE_WORD, value, data, error, aborted);
    bus(12'h01c, 1'b0, SIZE_WORD, '0, data, error, aborted, 1'b1);
    if (!error) begin
      fail("pipelined hole read not answered ERROR");
    end
    bus(12'h020, 1'b0, SIZE_WORD, '0, data, error, aborted, 1'b1);
    if (error || data !== value) begin
      fail($sformatf("pipelined read after ERROR gave %08h, expected %08h", data, value));
    end
    bus(12'h004, 1'b1, 3'b000, '0, data, error, aborted, 1'b1);
    if (!error) begin
      fail("pipelined byte write not answered ERROR");
    end
    bus(12'h024, 1'b1, SIZE_WORD, ~value, data, error, aborted, 1'b1);
    bus(12'h024, 1'b0, SIZE_WORD, '0, data, error, aborted, 1'b1);
    if (error || data !== ~value) begin
      fail("pipelined write then read failed");
    end
    expected[8] = value;
    expected[9] = ~value;
  endtask

  task automatic load_key_word(input logic [7:0] address);
    logic [127:0] word;

    for (int index = 0; index < 4; index++) begin
      expected[8 + index] = $urandom;
      write_word(12'h020 + 12'(index * 4), expected[8 + index]);
    end
    word = {expected[11], expected[10], expected[9], expected[8]};
    write_word(12'h018, {24'd0, address});
    expected[6] = {24'd0, address};
    key_staged.push_back('{address, word});
  endtask

  task automatic expect_key_written(input int timeout_cycles);
    key_word_t staged;
    key_word_t written;

    staged = key_staged.pop_front();
    for (int cycle = 0; cycle < timeout_cycles && key_log.size() == 0; cycle++) begin
      @(posedge clk_core);
    end
    if (key_log.size() == 0) begin
      fail($sformatf("key word %02h never reached the ring", staged.address));
      return;
    end
    written = key_log.pop_front();
    if (written.address !== staged.address || written.data !== staged.data) begin
      fail($sformatf("key word %02h written as %02h with different data", staged.address, written.address));
    end
  endtask

  task automatic wait_key_idle();
    logic [31:0] status;

    for (int attempt = 0; attempt < 100; attempt++) begin
      read_word(12'h008, status);
      if (!status[0]) begin
        if (ring_busy) begin
          fail("STATUS.KEY_PENDING cleared while the key word was still travelling");
        end
        return;
      end
    end
    fail("STATUS.KEY_PENDING never cleared");
  endtask

  task automatic test_key_loads();
    logic [31:0] status;
    logic [31:0] busy;
    logic [7:0]  address;

    // Current phase: domain 2 at phase 0 holds its valid slot 4 until the phase flips.
    expected[3] = 32'h0000_0000;
    write_word(12'h00c, expected[3]);
    expected[4] = expected[4] | 32'h0000_0010;
    write_word(12'h010, expected[4]);
    address = 8'h45;
    load_key_word(address);
    wait_ahb_cycles(20);
    check_word(12'h008, 32'h0000_0001);
    read_word(12'h014, busy);
    if (busy !== busy_slots()) begin
      fail($sformatf("KEY_BUSY %08h, expected %08h", busy, busy_slots()));
    end
    expect_error(12'h018, 1'b1, SIZE_WORD, 32'h0000_0046);
    check_word(12'h018, {24'd0, address});
    write_word(12'h020, 32'hdead_beef);
    expected[8] = 32'hdead_beef;
    if (key_log.size() != 0) begin
      fail("key word written while its slot is the current phase");
    end
    expected[3] = 32'h0000_0004;
    write_word(12'h00c, expected[3]);
    expect_key_written(200);
    wait_key_idle();

    // Slot in use by traffic.
    @(negedge clk_core);
    slot_busy = 16'h0080;
    read_word(12'h014, busy);
    if (busy !== busy_slots() || !busy[7]) begin
      fail($sformatf("KEY_BUSY %08h with slot 7 in use, expected %08h", busy, busy_slots()));
    end
    load_key_word(8'h7f);
    wait_ahb_cycles(30);
    read_word(12'h008, status);
    if (!status[0] || key_log.size() != 0) begin
      fail("key load did not wait for a slot in use");
    end
    @(negedge clk_core);
    slot_busy = 16'h0000;
    expect_key_written(200);
    wait_key_idle();

    // Loads back to back, each behind the last token.
    for (int word = 0; word < 16; word++) begin
      load_key_word({4'd9, 4'(word)});
      expect_key_written(200);
      wait_key_idle();
    end

    // Busy bit toggling while a load waits.
    load_key_word(8'hb3);
    for (int flip = 0; flip < 20; flip++) begin
      @(negedge clk_core);
      slot_busy = ($urandom % 2) ? 16'h0800 : 16'h0000;
    end
    @(negedge clk_core);
    slot_busy = 16'h0000;
    expect_key_written(400);
    wait_key_idle();
    check_all_words();
  endtask

  task automatic stage_peer(input logic [7:0] peer, input peer_state_t state);
    expected[20] = {24'd0, peer};
    expected[21] = {28'd0, state.enable, state.domain};
    expected[22] = state.tx_number[31:0];
    expected[23] = {16'd0, state.tx_number[47:32]};
    expected[24] = state.rx_number[31:0];
    expected[25] = {16'd0, state.rx_number[47:32]};
    expected[26] = state.ack_number[31:0];
    expected[27] = {16'd0, state.ack_number[47:32]};
    for (int word = 20; word < 28; word++) begin
      write_word(12'(word * 4), expected[word]);
    end
  endtask

  function automatic peer_state_t random_peer();
    peer_state_t state;

    state.enable     = 1'($urandom);
    state.domain     = 3'($urandom);
    state.tx_number  = {16'($urandom), 32'($urandom)};
    state.rx_number  = {16'($urandom), 32'($urandom)};
    state.ack_number = {16'($urandom), 32'($urandom)};
    return state;
  endfunction

  task automatic test_peer_commands();
    peer_state_t written [4];
    logic [7:0]  peers   [4] = '{8'd3, 8'd77, 8'd200, 8'd255};
    int          done_before;
    int          waited;
    logic [31:0] data;
    logic        error;
    logic        aborted;

    // A command during the clearance waits for it.
    fork
      hold_core_reset(core_reset_ps);
    join
    settle_after_reset();
    expect_reset_values();
    stage_peer(8'd9, random_peer());
    if (!init_busy) begin
      fail("clearance already over before the command");
    end
    done_before = peer_commands_done;
    bus(12'h070, 1'b1, SIZE_WORD, 32'd1, data, error, aborted);
    if (error || init_busy) begin
      fail("peer write during clearance did not wait for it");
    end
    if (peer_commands_done != done_before + 1) begin
      fail("peer write did not reach the sequence exactly once");
    end
    waited = bus_wait_cycles;

    foreach (peers[index]) begin
      written[index] = random_peer();
      stage_peer(peers[index], written[index]);
      write_word(12'h070, 32'd1);
      if (peer_memory[peers[index]] !== written[index]) begin
        fail($sformatf("peer %0d state not written as staged", peers[index]));
      end
    end
    foreach (peers[index]) begin
      stage_peer(peers[index], random_peer());
      expected[20] = {24'd0, peers[index]};
      write_word(12'h070, 32'd2);
      expected[21] = {28'd0, written[index].enable, written[index].domain};
      expected[22] = written[index].tx_number[31:0];
      expected[23] = {16'd0, written[index].tx_number[47:32]};
      expected[24] = written[index].rx_number[31:0];
      expected[25] = {16'd0, written[index].rx_number[47:32]};
      expected[26] = written[index].ack_number[31:0];
      expected[27] = {16'd0, written[index].ack_number[47:32]};
      check_all_words();
      check_configuration_ports();
    end
    done_before = peer_commands_done;
    expect_error(12'h070, 1'b1, SIZE_WORD, 32'd0);
    expect_error(12'h070, 1'b1, SIZE_WORD, 32'd3);
    check_word(12'h070, 32'd0);
    if (peer_commands_done != done_before) begin
      fail("refused peer command reached the sequence");
    end
    $display("NOTE peer write during clearance waited %0d clk_ahb cycles", waited);
  endtask

  task automatic test_counters();
    logic [9:0] events;

    foreach (counted[index]) begin
      counted[index] = 0;
    end
    for (int word = 32; word < 42; word++) begin
      write_word(12'(word * 4), $urandom);
    end
    pulse_events(10'h3ff);
    for (int round = 0; round < 60; round++) begin
      events = 10'($urandom) & 10'($urandom);
      pulse_events(events);
    end
    repeat (5) pulse_events(10'h200);
    wait_core_cycles(4);
    for (int index = 0; index < 10; index++) begin
      expected[32 + index] = counted[index];
    end
    check_all_words();

    // A write of any value clears a counter, and the others keep counting.
    for (int word = 32; word < 42; word += 3) begin
      write_word(12'(word * 4), 32'hffff_ffff);
      expected[word] = 0;
      counted[word - 32] = 0;
    end
    pulse_events(10'h3ff);
    wait_core_cycles(4);
    for (int index = 0; index < 10; index++) begin
      expected[32 + index] = counted[index];
    end
    check_all_words();

    // An event in the cycle of the clearing write is counted after the clear.
    fork
      write_word(12'h090, 32'd0);
      begin
        while (!dut.u_file.accept) @(negedge clk_core);
        count_event = 10'h010;
        @(negedge clk_core);
        count_event = 10'h000;
      end
    join
    expected[36] = 1;
    check_all_words();
  endtask

  task automatic expect_irq(input logic level);
    wait_ahb_cycles(4);
    wait_core_cycles(3);
    @(negedge clk_ahb);
    if (ahb_irq !== level) begin
      fail($sformatf("ahb_irq is %b, expected %b", ahb_irq, level));
    end
  endtask

  task automatic test_interrupts();
    write_word(12'h044, 32'h0000_0000);
    expected[17] = 0;
    pulse_irq(3'b001, 8'd17, 8'd99);
    expected[16] = 32'h1;
    expected[18] = 32'd17;
    check_all_words();
    expect_irq(1'b0);

    write_word(12'h044, 32'h0000_0001);
    expected[17] = 1;
    expect_irq(1'b1);
    pulse_irq(3'b010, 8'd18, 8'd42);
    expected[16] = 32'h3;
    expected[18] = 32'd42;
    check_all_words();
    write_word(12'h040, 32'h0000_0001);
    expected[16] = 32'h2;
    expect_irq(1'b0);
    check_all_words();

    write_word(12'h044, 32'h0000_0006);
    expected[17] = 6;
    expect_irq(1'b1);
    pulse_irq(3'b101, 8'd5, 8'd6);
    expected[16] = 32'h7;
    expected[18] = 32'd5;
    check_all_words();
    pulse_irq(3'b100, 8'd0, 8'd250);
    expected[18] = 32'd250;
    write_word(12'h040, 32'h0000_0002);
    expected[16] = 32'h5;
    expect_irq(1'b1);
    write_word(12'h040, 32'hffff_fffc);
    expected[16] = 32'h1;
    expect_irq(1'b0);
    check_all_words();

    // An event in the cycle of its clearing write is kept.
    fork
      write_word(12'h040, 32'h0000_0001);
      begin
        while (!dut.u_file.accept) @(negedge clk_core);
        irq_retry_limit = 1'b1;
        irq_retry_peer  = 8'd66;
        @(negedge clk_core);
        irq_retry_limit = 1'b0;
      end
    join
    expected[16] = 32'h1;
    expected[18] = 32'd66;
    check_all_words();
    write_word(12'h040, 32'h0000_0007);
    expected[16] = 32'h0;
    check_all_words();
  endtask

  // An AHB reset at every point of a transfer. The access may take effect once or not at all,
  // and the first access afterwards must be served.
  task automatic test_ahb_reset_sweep();
    logic [31:0] data;
    logic        error;
    logic        aborted;
    logic [31:0] previous;
    logic [31:0] value;
    int          done_before;
    int          applied = 0;
    int          lost = 0;

    wait_clearance();
    for (int offset = 0; offset < 16 * ahb_period_ps; offset += sweep_step_ps) begin
      previous = expected[8];
      value    = $urandom;
      fork
        bus(12'h020, 1'b1, SIZE_WORD, value, data, error, aborted);
        begin
          #(offset);
          hold_ahb_reset(ahb_reset_ps);
        end
      join
      check_soon_after_ahb_reset(12'h024, expected[9]);
      read_word(12'h020, data);
      if (data === value) begin
        applied++;
      end else if (data === previous) begin
        lost++;
      end else begin
        fail($sformatf("KEY_DATA0 %08h after AHB reset, neither %08h nor %08h", data, previous, value));
      end
      expected[8] = data;

      done_before = peer_commands_done;
      fork
        bus(12'h070, 1'b1, SIZE_WORD, 32'd1, data, error, aborted);
        begin
          #(offset);
          hold_ahb_reset(ahb_reset_ps);
        end
      join
      check_soon_after_ahb_reset(12'h004, expected[1]);
      check_word(12'h024, expected[9]);
      wait_clearance();
      wait_core_cycles(20);
      if (peer_commands_done > done_before + 1) begin
        fail("peer command executed twice across an AHB reset");
      end
    end
    check_all_words();
    $display("NOTE AHB reset sweep: write applied %0d, lost %0d", applied, lost);
  endtask

  // A core reset at every point of a transfer answers ERROR or completes, never hangs, and the
  // command is not repeated after the reset.
  task automatic test_core_reset_sweep();
    logic [31:0] data;
    logic        error;
    logic        aborted;
    int          done_before;
    int          errors = 0;

    for (int offset = 0; offset < 16 * ahb_period_ps; offset += sweep_step_ps) begin
      wait_clearance();
      stage_peer(8'd12, random_peer());
      done_before = peer_commands_done;
      fork
        bus(12'h070, 1'b1, SIZE_WORD, 32'd1, data, error, aborted);
        begin
          #(offset);
          hold_core_reset(core_reset_ps);
        end
      join
      if (aborted) begin
        fail("transfer lost during a core reset");
      end
      errors += error;
      if (!error && peer_commands_done != done_before + 1) begin
        fail("peer command answered OKAY but not executed once");
      end
      check_soon_after_core_reset(12'h000, 32'h4c53_4513);
      expect_reset_values();
      check_word(12'h004, expected[1]);
      wait_clearance();
      wait_core_cycles(20);
      if (peer_commands_done > done_before + 1) begin
        fail("peer command executed again after a core reset");
      end
      if (verbose) begin
        $display("NOTE core reset at %0d ps: %s, executed %0d", offset, error ? "ERROR" : "OKAY",
                 peer_commands_done - done_before);
      end
      check_word(12'h000, 32'h4c53_4513);
      write_word(12'h004, 32'h0000_005a);
      expected[1] = 32'h5a;
      check_configuration_ports();
    end
    $display("NOTE core reset sweep: %0d of the interrupted transfers answered ERROR", errors);
  endtask

  // The core is still busy with a command when the AHB reset ends, and the next access must get
  // its own answer.
  task automatic test_ahb_reset_during_command();
    logic [31:0] data;
    logic        error;
    logic        aborted;
    int          done_before;

    fork
      hold_core_reset(core_reset_ps);
    join
    settle_after_reset();
    expect_reset_values();
    write_word(12'h004, 32'h0000_00c3);
    expected[1] = 32'hc3;
    done_before = peer_commands_done;
    fork
      bus(12'h070, 1'b1, SIZE_WORD, 32'd2, data, error, aborted);
      begin
        wait_ahb_cycles(12);
        hold_ahb_reset(ahb_reset_ps);
      end
    join
    if (!init_busy) begin
      fail("clearance ended before the AHB reset test could run");
    end
    @(negedge clk_ahb);
    @(negedge clk_ahb);
    @(negedge clk_ahb);
    check_word(12'h004, 32'h0000_00c3);
    check_word(12'h000, 32'h4c53_4513);
    wait_clearance();
    wait_core_cycles(40);
    if (peer_commands_done != done_before + 1) begin
      fail("command taken before the AHB reset was not executed exactly once");
    end
  endtask

  // Both resets at once, at every point of a transfer.
  task automatic test_both_resets();
    logic [31:0] data;
    logic        error;
    logic        aborted;

    for (int offset = 0; offset < 16 * ahb_period_ps; offset += 3 * sweep_step_ps) begin
      wait_clearance();
      write_word(12'h004, 32'h0000_00e7);
      fork
        bus(12'h028, 1'b1, SIZE_WORD, 32'h1357_9bdf, data, error, aborted);
        begin
          #(offset);
          fork
            hold_core_reset(core_reset_ps);
            hold_ahb_reset(ahb_reset_ps);
          join
        end
      join
      check_soon_after_core_reset(12'h004, 32'h0000_0000);
      expect_reset_values();
      check_all_words();
      check_configuration_ports();
    end
  endtask

  // Accesses starting soon after each reset pin rises.
  task automatic test_first_access();
    logic [31:0] data;
    logic        error;
    logic        aborted;
    int          core_limit_ps;
    int          edge_number;

    for (int start = 0; start < 6; start++) begin
      wait_clearance();
      write_word(12'h004, 32'h0000_0011);
      #(ahb_period_ps / 3);
      hold_ahb_reset(ahb_reset_ps);
      repeat (start) @(negedge clk_ahb);
      bus(12'h004, 1'b1, SIZE_WORD, 32'h0000_0022, data, error, aborted);
      edge_number = bus_address_edge - ahb_release_edge;
      @(negedge clk_ahb);
      settle_after_reset();
      read_word(12'h004, data);
      if (edge_number >= 3 && (error || data !== 32'h22)) begin
        fail($sformatf("write taken at rising edge %0d after the AHB reset was not served", edge_number));
      end
      if (edge_number < 3 && (error || data !== 32'h11)) begin
        fail($sformatf("write taken at rising edge %0d after the AHB reset was not ignored", edge_number));
      end
    end

    core_limit_ps = 2 * core_period_ps + 3 * ahb_period_ps;
    for (int start = 0; start < 8; start++) begin
      time released;

      #(core_period_ps / 3);
      hold_core_reset(core_reset_ps);
      released = $time;
      repeat (start) @(negedge clk_ahb);
      bus(12'h000, 1'b0, SIZE_WORD, '0, data, error, aborted);
      if (!error && data !== 32'h4c53_4513) begin
        fail("read right after a core reset returned wrong data");
      end
      if (error && (bus_address_time - released) > time'(core_limit_ps)) begin
        fail($sformatf("read %0d clk_ahb cycles after the core reset still answered ERROR", start));
      end
      settle_after_reset();
    end
    expect_reset_values();
    wait_clearance();
  endtask

  // Accesses while the core is held in reset answer ERROR, and the interrupt stays low.
  task automatic test_access_during_core_reset();
    logic [31:0] data;
    logic        error;
    logic        aborted;

    wait_clearance();
    write_word(12'h044, 32'h0000_0007);
    pulse_irq(3'b001, 8'd1, 8'd1);
    expect_irq(1'b1);
    rst_core_n = 1'b0;
    wait_ahb_cycles(6);
    for (int access = 0; access < 4; access++) begin
      bus(12'h004, access[0], SIZE_WORD, 32'h77, data, error, aborted);
      if (!error) begin
        fail("access during core reset not answered ERROR");
      end
    end
    if (ahb_irq !== 1'b0) begin
      fail("ahb_irq high during core reset");
    end
    rst_core_n = 1'b1;
    settle_after_reset();
    expect_reset_values();
    check_all_words();
  endtask

  task automatic measure_latency();
    logic [31:0] data;

    read_word(12'h000, data);
    $display("NOTE register read took %0d clk_ahb wait cycles", bus_wait_cycles);
  endtask

  // SEQUENCE OF TESTS
  initial begin
    static int seed = 1;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_reset_ps = 16 * core_period_ps > 6 * ahb_period_ps ? 16 * core_period_ps : 6 * ahb_period_ps;
    ahb_reset_ps  = core_reset_ps;
    void'($value$plusargs("core_reset_ps=%d", core_reset_ps));
    void'($value$plusargs("ahb_reset_ps=%d", ahb_reset_ps));
    $display("NOTE clk_core %0d ps, clk_ahb %0d ps, resets %0d ps and %0d ps", core_period_ps, ahb_period_ps,
             core_reset_ps, ahb_reset_ps);

    // Random start: resets asserted only after the clocks have run with unknown state.
    #(3 * ahb_period_ps);
    test_reset_values();
    measure_latency();
    test_register_access();
    test_errors();
    test_back_to_back();
    test_key_loads();
    test_peer_commands();
    test_counters();
    test_interrupts();
    test_access_during_core_reset();
    test_ahb_reset_sweep();
    test_core_reset_sweep();
    test_ahb_reset_during_command();
    test_both_resets();
    test_first_access();

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
