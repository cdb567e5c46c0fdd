// Two-entry skid register that takes the downstream ready directly and offers a registered ready upstream.
module lse_skid_buffer #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst,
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

  assign in_ready    = !spare_valid;
  assign accept      = in_valid && !spare_valid;
  assign output_free = !out_valid || out_ready;

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (output_free) begin
      if (spare_valid) begin
        out_valid <= 1'b1;
        out_data  <= spare_data;
      end else if (accept) begin
        out_valid <= 1'b1;
        out_data  <= in_data;
      end else begin
        out_valid <= 1'b0;
      end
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
