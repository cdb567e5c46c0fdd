// Stand-in with the ports of lse_slice whose transmit valid is a flop without reset.
module lse_slice (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  output logic        mac_tx_tvalid,
  input  logic        mac_tx_tready,
  output logic [63:0] mac_tx_tdata,
  output logic [7:0]  mac_tx_tkeep,
  output logic        mac_tx_tlast,
  input  logic        mac_rx_tvalid,
  output logic        mac_rx_tready,
  input  logic [63:0] mac_rx_tdata,
  input  logic [7:0]  mac_rx_tkeep,
  input  logic        mac_rx_tlast,
  input  logic        flit_tx_valid,
  input  logic [63:0] flit_tx_data,
  input  logic [7:0]  flit_tx_peer,
  output logic        flit_tx_credit,
  output logic        flit_rx_valid,
  output logic [63:0] flit_rx_data,
  output logic [7:0]  flit_rx_peer,
  input  logic        flit_rx_credit,
  output logic        flit_rx_verdict_valid,
  output logic        flit_rx_verdict_ok,
  output logic [7:0]  flit_rx_verdict_peer,
  output logic        tag_retire_valid,
  output logic [7:0]  tag_retire_tag,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic held;

  always_ff @(posedge clk_core)
    held <= held & mac_tx_tready;

  assign mac_tx_tvalid = held;
  assign mac_tx_tdata = 64'd0;
  assign mac_tx_tkeep = 8'hff;
  assign mac_tx_tlast = 1'b0;
  assign mac_rx_tready = 1'b0;
  assign flit_tx_credit = 1'b0;
  assign flit_rx_valid = 1'b0;
  assign flit_rx_data = 64'd0;
  assign flit_rx_peer = 8'd0;
  assign flit_rx_verdict_valid = 1'b0;
  assign flit_rx_verdict_ok = 1'b0;
  assign flit_rx_verdict_peer = 8'd0;
  assign tag_retire_valid = 1'b0;
  assign tag_retire_tag = 8'd0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign ahb_hrdata = 32'd0;
  assign ahb_irq = 1'b0;
  assign scan_out = 8'd0;

endmodule
