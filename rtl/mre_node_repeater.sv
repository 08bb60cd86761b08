// Register stage of one pipe's node response, placed at that pipe's inner corner.
module mre_node_repeater
  import mre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      in_valid,
  input  logic [TAG_W-1:0]          in_tag,
  input  logic [NODE_DATA_W-1:0]    in_data,

  output logic                      out_valid,
  output logic [TAG_W-1:0]          out_tag,
  output logic [NODE_DATA_W-1:0]    out_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= in_tag;
    out_data <= in_data;
  end

endmodule
