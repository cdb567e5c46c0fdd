// Four-state check that no control output of lse_slice is unknown once reset has acted.
`timescale 1ns/1ps
module reset_x_tb;

  reg         clk_core = 1'b0;
  reg         clk_ahb = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_ahb_n = 1'b0;

  wire        mac_tx_tvalid;
  wire [63:0] mac_tx_tdata;
  wire [7:0]  mac_tx_tkeep;
  wire        mac_tx_tlast;
  wire        mac_rx_tready;
  wire        flit_tx_credit;
  wire        flit_rx_valid;
  wire [63:0] flit_rx_data;
  wire [7:0]  flit_rx_peer;
  wire        flit_rx_verdict_valid;
  wire        flit_rx_verdict_ok;
  wire [7:0]  flit_rx_verdict_peer;
  wire        tag_retire_valid;
  wire [7:0]  tag_retire_tag;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        ahb_irq;
  wire [7:0]  scan_out;

  integer     failures = 0;
  integer     cycle = 0;

  always #0.5 clk_core = ~clk_core;
  always #1.25 clk_ahb = ~clk_ahb;

  lse_slice dut (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .clk_ahb               (clk_ahb),
    .rst_ahb_n             (rst_ahb_n),
    .mac_tx_tvalid         (mac_tx_tvalid),
    .mac_tx_tready         (1'b1),
    .mac_tx_tdata          (mac_tx_tdata),
    .mac_tx_tkeep          (mac_tx_tkeep),
    .mac_tx_tlast          (mac_tx_tlast),
    .mac_rx_tvalid         (1'b0),
    .mac_rx_tready         (mac_rx_tready),
    .mac_rx_tdata          (64'd0),
    .mac_rx_tkeep          (8'd0),
    .mac_rx_tlast          (1'b0),
    .flit_tx_valid         (1'b0),
    .flit_tx_data          (64'd0),
    .flit_tx_peer          (8'd0),
    .flit_tx_credit        (flit_tx_credit),
    .flit_rx_valid         (flit_rx_valid),
    .flit_rx_data          (flit_rx_data),
    .flit_rx_peer          (flit_rx_peer),
    .flit_rx_credit        (1'b0),
    .flit_rx_verdict_valid (flit_rx_verdict_valid),
    .flit_rx_verdict_ok    (flit_rx_verdict_ok),
    .flit_rx_verdict_peer  (flit_rx_verdict_peer),
    .tag_retire_valid      (tag_retire_valid),
    .tag_retire_tag        (tag_retire_tag),
    .ahb_hsel              (1'b0),
    .ahb_haddr             (12'd0),
    .ahb_htrans            (2'd0),
    .ahb_hwrite            (1'b0),
    .ahb_hsize             (3'd2),
    .ahb_hwdata            (32'd0),
    .ahb_hready            (1'b1),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_irq               (ahb_irq),
    .scan_en               (1'b0),
    .scan_in               (8'd0),
    .scan_out              (scan_out)
  );

  // CONTROL OUTPUTS
  wire [13:0] control = {mac_tx_tvalid, mac_tx_tlast, mac_tx_tkeep[0], mac_rx_tready, flit_tx_credit,
                         flit_rx_valid, flit_rx_verdict_valid, tag_retire_valid, ahb_hreadyout, ahb_hresp,
                         ahb_irq, scan_out[0], mac_tx_tkeep[7], flit_rx_verdict_ok};

  // The reset is held for 40 core cycles, beyond the specified minimum of 16 core and 6 AHB cycles.
  initial begin
    repeat (40) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
  end

  // CHECK EVERY CYCLE AFTER RESET HAS ACTED
  always @(negedge clk_core) begin
    cycle = cycle + 1;
    if (cycle > 8 && ^control === 1'bx) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("reset_x: unknown control output at core cycle %0d: %b", cycle, control);
    end
    if (cycle == 600) begin
      if (failures == 0)
        $display("reset_x: PASS, no unknown control output in %0d cycles", cycle);
      else
        $display("reset_x: FAIL, %0d cycles with an unknown control output", failures);
      $finish;
    end
  end

endmodule
