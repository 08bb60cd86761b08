// Two-flop synchronizer for one level signal entering the clk domain.
module mre_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,       // synchronous, active high
  input  logic in,
  output logic out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= RESET_VALUE;
      out <= RESET_VALUE;
    end else begin
      first_stage <= in;
      out <= first_stage;
    end
  end

endmodule
