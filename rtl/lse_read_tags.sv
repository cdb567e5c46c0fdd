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

  // LOCAL RESET
  // Each bank of 16 tags takes reset from a register of its own. The core reset tree would
  // otherwise carry 512 loads across the scoreboard in one cycle.
  (* keep *) logic [15:0] bank_reset;

  always_ff @(posedge clk) begin
    bank_reset <= {16{rst}};
  end

  // STORAGE
  // Every tag has its own clock gate, so the peer and valid flops load the shared buses directly.
  // A hit clears its tag in the cycle after the result, from the result stage.
  logic [255:0] tag_valid;
  logic [7:0]   tag_peer [256];
  logic [7:0]   result_tag;
  logic [255:0] record_select;
  logic [255:0] retire_select;

  always_comb begin
    record_select = '0;
    retire_select = '0;
    record_select[record_tag]  = record_valid;
    retire_select[result_tag]  = result_valid && result_hit;
  end

  for (genvar tag = 0; tag < 256; tag++) begin : g_tag
    logic       tag_clk;
    logic       valid_q;
    logic [7:0] peer_q;

    lse_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_select[tag] | retire_select[tag] | bank_reset[tag / 16]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    // A new request wins over a retire of the same tag in one cycle.
    always_ff @(posedge tag_clk) begin
      valid_q <= record_select[tag] && !bank_reset[tag / 16];
      peer_q  <= record_peer;
    end

    assign tag_valid[tag] = valid_q;
    assign tag_peer[tag]  = peer_q;
  end

  // LOOKUP, FIRST STAGE
  // The lookup takes two cycles. The low tag bits pick one tag in each of the 16 banks and its
  // peer is compared at once, so only one bit per bank is registered.
  logic         lookup_valid;
  logic [7:0]   lookup_tag;
  logic [15:0]  bank_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_tag   <= 8'd0;
      bank_hit     <= 16'd0;
    end else begin
      lookup_valid <= check_valid;
      lookup_tag   <= check_tag;
      for (int bank = 0; bank < 16; bank++) begin
        bank_hit[bank] <= tag_valid[16 * bank + 32'(check_tag[3:0])] &&
                          tag_peer[16 * bank + 32'(check_tag[3:0])] == check_peer;
      end
    end
  end

  // LOOKUP, SECOND STAGE AND RETIRE
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
      result_tag   <= 8'd0;
      retire_valid <= 1'b0;
      retire_tag   <= 8'd0;
    end else begin
      result_valid <= lookup_valid;
      result_hit   <= lookup_valid && bank_hit[lookup_tag[7:4]];
      result_tag   <= lookup_tag;
      retire_valid <= result_valid && result_hit;
      retire_tag   <= result_tag;
    end
  end

endmodule
