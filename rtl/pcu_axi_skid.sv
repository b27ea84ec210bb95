// Two-entry output buffer for an AXI response channel

module pcu_axi_skid #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             full,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_load;

  // The sampled ready input feeds only these enables, so it acts in its own cycle.
  assign out_load = !out_valid || out_ready;
  assign full = spare_valid;

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= spare_valid || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && (spare_valid || in_valid)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // spare entry
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else if (out_load) begin
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  // The sender checks that the spare entry is free one cycle ahead of every push.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !in_valid || !spare_valid)
    else $error("pcu_axi_skid: push into a full buffer");

endmodule
