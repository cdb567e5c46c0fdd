// Shift testbench that flushes a pseudo-random pattern through every scan chain of the netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int TAIL = 16;
  localparam int MAX_CYCLES = 16384;
  localparam realtime PERIOD = 10.0;
  localparam realtime AHB_LEAD = 3.0;

  // CLOCKS
  // clk_ahb rises 3 ns ahead of clk_core. Without a lockup latch, the core flop after the last
  // AHB flop of a chain would then take the bit launched in the same cycle and drop one.
  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;

  initial begin
    #(PERIOD / 2);
    forever begin
      clk_core = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD / 2 - AHB_LEAD);
    forever begin
      clk_ahb = 1'b1;
      #(PERIOD / 2);
      clk_ahb = 1'b0;
      #(PERIOD / 2);
    end
  end

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  lse_slice dut (
`include "tie_inputs.svh"
    .clk_core(clk_core),
    .clk_ahb(clk_ahb),
    .rst_core_n(1'b1),
    .rst_ahb_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  int inversions [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int handle;
    int index;
    int chain_length;
    int chain_inversions;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL scan_shift: no +chains=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL scan_shift: cannot open %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d %d", index, chain_length, chain_inversions) != 3 || index != chain) begin
        $fatal(1, "FAIL scan_shift: %s has no line for chain %0d", path, chain);
      end
      if (chain_length < 1 || chain_length + TAIL > MAX_CYCLES / 2) begin
        $fatal(1, "FAIL scan_shift: chain %0d has length %0d", chain, chain_length);
      end
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
    end
    $fclose(handle);
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  // PATTERN
  logic [31:0] state [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT AND COMPARE
  // The first pass shifts for the longest chain plus 16 cycles and must match everywhere. The
  // second pass inverts the bit sent in its first cycle, which every chain must then show as
  // exactly one mismatch, so a comparison that cannot fail is caught.
  int mismatches [CHAINS];
  int checked [CHAINS];
  int flip_seen [CHAINS];
  int failures;

  initial begin
    int cycles;
    int flip_cycle;
    int source;
    bit expected;

    read_chains();
    cycles = longest + TAIL;
    flip_cycle = cycles;
    foreach (state[chain]) begin
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
      mismatches[chain] = 0;
      checked[chain] = 0;
      flip_seen[chain] = 0;
    end

    for (int cycle = 0; cycle < 2 * cycles; cycle++) begin
      @(negedge clk_core);

      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - length[chain];
        if (source < 0) continue;
        expected = sent[chain][source] ^ inversions[chain][0];
        if (source == flip_cycle) begin
          if (scan_out[chain] !== expected) flip_seen[chain]++;
        end else begin
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d sent)",
                       chain, cycle, scan_out[chain], expected, source);
            end
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        sent[chain][cycle] = state[chain][31];
        scan_in[chain] = (cycle == flip_cycle) ? ~state[chain][31] : state[chain][31];
      end
    end

    // VERDICT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: length %0d, inversions %0d, %0d bits compared, %0d mismatches, %0d of 1 flipped bit seen",
               chain, length[chain], inversions[chain], checked[chain], mismatches[chain], flip_seen[chain]);
      if (mismatches[chain] != 0 || flip_seen[chain] != 1 || checked[chain] < TAIL) failures++;
    end
    if (failures != 0) begin
      $fatal(1, "FAIL scan_shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("PASS scan_shift: %0d chains, %0d shift cycles", CHAINS, 2 * cycles);
    $finish;
  end

endmodule
