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
  // A check clears its tag five cycles after it was made, from registers of the last stage.
  logic [255:0] tag_valid;
  logic [7:0]   tag_peer [256];
  logic [255:0] record_select;
  logic [255:0] retire_select;

  always_comb begin
    record_select = '0;
    retire_select = '0;
    record_select[record_tag]  = record_valid;
    retire_select[retire_tag]  = retire_valid;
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

  // LOOKUP, SECOND STAGE
  logic [7:0] result_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
      result_tag   <= 8'd0;
    end else begin
      result_valid <= lookup_valid;
      result_hit   <= lookup_valid && bank_hit[lookup_tag[7:4]];
      result_tag   <= lookup_tag;
    end
  end

  // COMPARE AND CLEAR
  // A check made in cycle C stands for a response whose first beat would leave in C + 3. Its tag
  // is cleared in C + 5 only if it is then outstanding with the checked peer, counting every
  // record up to C + 4. The lookup sampled the scoreboard in C, so the records of C to C + 4 are
  // followed beside the lookup, and a record in C + 5 itself wins over the clear. The record of C
  // is compared a cycle late from its own register, which keeps extra loads off the check tag.
  logic       record_last_valid;
  logic [7:0] record_last_tag;
  logic [7:0] record_last_peer;
  logic [7:0] lookup_peer;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_last_valid <= 1'b0;
    end else begin
      record_last_valid <= record_valid;
    end
    record_last_tag  <= record_tag;
    record_last_peer <= record_peer;
    lookup_peer      <= check_peer;
  end

  function automatic logic recorded(input logic [7:0] tag);
    recorded = record_valid && record_tag == tag;
  endfunction

  logic       lookup_seen;                     // a record of the tag came after the sample
  logic       lookup_ours;                     // and the latest one went to the checked peer
  logic [7:0] result_peer;
  logic       result_seen;
  logic       result_ours;
  logic       hold_valid;
  logic [7:0] hold_tag;
  logic [7:0] hold_peer;
  logic       hold_hit;
  logic       hold_seen;
  logic       hold_ours;
  logic       last_valid;
  logic [7:0] last_tag;
  logic [7:0] last_peer;
  logic       last_hit;
  logic       last_seen;
  logic       last_ours;

  assign lookup_seen = record_last_valid && record_last_tag == lookup_tag;
  assign lookup_ours = record_last_peer == lookup_peer;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid   <= 1'b0;
      last_valid   <= 1'b0;
      retire_valid <= 1'b0;
      retire_tag   <= 8'd0;
    end else begin
      hold_valid   <= result_valid;
      last_valid   <= hold_valid;
      retire_valid <= last_valid &&
                      (recorded(last_tag) ? record_peer == last_peer : last_seen ? last_ours : last_hit);
      retire_tag   <= last_tag;
    end
  end

  always_ff @(posedge clk) begin
    result_peer <= lookup_peer;
    result_seen <= lookup_seen || recorded(lookup_tag);
    result_ours <= recorded(lookup_tag) ? record_peer == lookup_peer : lookup_ours;

    hold_tag  <= result_tag;
    hold_peer <= result_peer;
    hold_hit  <= result_hit;
    hold_seen <= result_seen || recorded(result_tag);
    hold_ours <= recorded(result_tag) ? record_peer == result_peer : result_ours;

    last_tag  <= hold_tag;
    last_peer <= hold_peer;
    last_hit  <= hold_hit;
    last_seen <= hold_seen || recorded(hold_tag);
    last_ours <= recorded(hold_tag) ? record_peer == hold_peer : hold_ours;
  end

endmodule
