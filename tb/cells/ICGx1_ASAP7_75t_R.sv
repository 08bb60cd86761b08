// Cycle model of the kit's gating cell for the project's own simulations.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_low_phase;

  // The cell's latch is open while CLK is low. The enable comes from rising-edge
  // flops, so sampling it at the falling edge gives the same gated clock.
  always_ff @(negedge CLK) begin
    enable_low_phase <= ENA | SE;
  end

  assign GCLK = CLK & enable_low_phase;

endmodule
