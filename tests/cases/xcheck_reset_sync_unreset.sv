// Deliberate test bug: the reset synchronizer lost its asynchronous reset, so no reset ever acts.
module mre_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic ready_enable,
  output logic reset
);

  logic [1:0] sync_n;
  logic [2:0] stage_n;
  logic reset_source_n;

  always_ff @(posedge clk) begin
    sync_n <= {sync_n[0], 1'b1};
  end

  assign reset_source_n = test_mode ? reset_in_n : sync_n[1];

  always_ff @(posedge clk) begin
    stage_n <= {stage_n[1:0], reset_source_n};
  end

  assign ready_enable = stage_n[1];
  assign reset = !stage_n[2];

endmodule
