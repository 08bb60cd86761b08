// Latch model of the kit's gating cell for the project's own simulations.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  // The latch follows the enable while CLK is low. A gate behind another gate
  // sees no falling edge until the first one opens, so a model that samples
  // at the falling edge would lose the first shift edge there.
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
