// Two-entry skid register that takes the downstream ready directly and offers a registered ready upstream.
module lse_skid_buffer #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             output_free;
  logic [WIDTH-1:0] next_data;
  logic             output_clk;

  assign in_ready    = !spare_valid;
  assign accept      = in_valid && !spare_valid;
  assign output_free = !out_valid || out_ready;
  assign next_data   = spare_valid ? spare_data : in_data;

  // OUTPUT STAGE
  // The output data register loads through a clock gate, so out_ready reaches one enable pin
  // instead of a select on every data bit.
  lse_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((output_free && (spare_valid || in_valid)) | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      out_data <= '0;
    end else begin
      out_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= spare_valid || accept;
    end
  end

  // SPARE STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else if (output_free) begin
      spare_valid <= 1'b0;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !output_free) begin
      spare_data <= in_data;
    end
  end

endmodule
