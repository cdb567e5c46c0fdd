// Reset synchronizer that turns an active-low pin into a synchronous active-high reset.
module lse_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  output logic reset
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk) begin
    stage_first <= raw_reset_n;
    stage_last  <= stage_first;
  end

  // The pin must stay low for 16 clk_core and 6 clk_ahb cycles, whichever is longer. The other
  // domain needs that long to see this reset through its own synchronizer and to settle the
  // register handshake, and it also covers the clock-gate latch.
  assign reset = ~stage_last;

endmodule
