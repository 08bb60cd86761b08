// Wrapping 32-bit event counter whose upper half takes the carry one cycle later.
module mre_apb_counter #(
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [STEP_W-1:0] step,
  output logic [31:0]       count,
  output logic              carry_pending   // upper half not yet updated
);

  logic [15:0] low;
  logic [15:0] high;
  logic        carry;

  // The carry is registered to keep the 32-bit add out of one 833 ps cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      low <= 16'd0;
      high <= 16'd0;
      carry <= 1'b0;
    end else begin
      {carry, low} <= {1'b0, low} + 17'(step);
      high <= high + 16'(carry);
    end
  end

  assign count = {high, low};
  assign carry_pending = carry;

endmodule
