// Reset synchronizer followed by the plain stages that time the reset's effect.
module mre_reset_sync (
  input  logic clk,
  input  logic reset_in_n,     // asynchronous, active low
  input  logic test_mode,
  output logic ready_enable,   // gates ready and valid outputs, one cycle ahead of the reset
  output logic reset           // synchronous, active high
);

  logic [1:0] sync_n;
  logic [2:0] stage_n;
  logic reset_source_n;

  // SYNCHRONIZER
  // Asserted asynchronously and released on the second edge. These two flops
  // are the only ones with an asynchronous reset.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync_n <= 2'b00;
    end else begin
      sync_n <= {sync_n[0], 1'b1};
    end
  end

  // Test mode puts the reset pin in direct control of the plain stages.
  assign reset_source_n = test_mode ? reset_in_n : sync_n[1];

  // PLAIN STAGES
  // The asynchronous fall is retimed here, so every synchronous reset and every
  // ready gate changes on a clock edge. Ready falls one edge before the reset acts.
  always_ff @(posedge clk) begin
    stage_n <= {stage_n[1:0], reset_source_n};
  end

  assign ready_enable = stage_n[1];
  assign reset = !stage_n[2];

endmodule
