// Scoreboard of outstanding read tags, each with the peer that its request went to.
module lse_read_tags (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // REQUESTS
  input  logic       record_valid,
  input  logic [7:0] record_tag,
  input  logic [7:0] record_peer,

  // RESPONSES
  input  logic       check_valid,
  input  logic [7:0] check_tag,
  input  logic [7:0] check_peer,
  output logic       result_valid,
  output logic       result_hit,
  output logic       retire_valid,
  output logic [7:0] retire_tag
);

  // STORAGE
  // Every tag has its own clock gate, so the peer and valid flops load the shared buses directly.
  // A hit clears its tag one cycle after the check, from the result register.
  logic [255:0] tag_valid;
  logic [7:0]   tag_peer [256];
  logic         check_hit;
  logic [7:0]   check_tag_q;
  logic [255:0] record_select;
  logic [255:0] retire_select;

  always_comb begin
    record_select = '0;
    retire_select = '0;
    record_select[record_tag]  = record_valid;
    retire_select[check_tag_q] = result_valid && result_hit;
  end

  for (genvar tag = 0; tag < 256; tag++) begin : g_tag
    logic       tag_clk;
    logic       valid_q;
    logic [7:0] peer_q;

    lse_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_select[tag] | retire_select[tag] | rst),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    // A new request wins over a retire of the same tag in one cycle.
    always_ff @(posedge tag_clk) begin
      valid_q <= record_select[tag] && !rst;
      peer_q  <= record_peer;
    end

    assign tag_valid[tag] = valid_q;
    assign tag_peer[tag]  = peer_q;
  end

  // LOOKUP
  assign check_hit = tag_valid[check_tag] && tag_peer[check_tag] == check_peer;

  // RESULT AND RETIRE
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
      retire_valid <= 1'b0;
      retire_tag   <= 8'd0;
      check_tag_q  <= 8'd0;
    end else begin
      result_valid <= check_valid;
      result_hit   <= check_valid && check_hit;
      check_tag_q  <= check_tag;
      retire_valid <= result_valid && result_hit;
      retire_tag   <= check_tag_q;
    end
  end

endmodule
