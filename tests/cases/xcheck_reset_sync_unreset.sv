// Deliberate test bug: the reset synchronizer lost its asynchronous reset, so no reset ever acts.
module mre_reset_sync #(
  parameter int READY_COPIES = 1
) (
  input  logic                    clk,
  input  logic                    reset_in_n,     // asynchronous, active low
  input  logic                    test_mode,
  output logic [READY_COPIES-1:0] ready_enable,   // gates ready and valid outputs, one cycle ahead of the reset
  output logic                    reset           // synchronous, active high
);

  logic [1:0] sync_n;
  logic [2:0] stage_n;
  logic reset_source_n;

  // SYNCHRONIZER
  // Asserted asynchronously and released on the second edge. These two flops
  // are the only ones with an asynchronous reset.
  always_ff @(posedge clk) begin
    sync_n <= {sync_n[0], 1'b1};
  end

  // Test mode puts the reset pin in direct control of the plain stages.
  assign reset_source_n = test_mode ? reset_in_n : sync_n[1];

  // PLAIN STAGES
  // The asynchronous fall is retimed here, so every synchronous reset and every
  // ready gate changes on a clock edge. Ready falls one edge before the reset acts.
  (* keep *)
  always_ff @(posedge clk) begin
    stage_n <= {stage_n[1:0], reset_source_n};
  end

  // READY COPIES
  // Further copies of the second stage let each group of ready and valid gates
  // have its own register nearby. The second stage and its copies are kept,
  // because synthesis would otherwise merge registers with the same input.
  for (genvar c = 0; c < READY_COPIES; c++) begin : g_ready
    if (c == 0) begin : g_stage
      assign ready_enable[c] = stage_n[1];
    end
    else begin : g_copy
      logic enable;

      (* keep *)
      always_ff @(posedge clk) begin
        enable <= stage_n[0];
      end

      assign ready_enable[c] = enable;
    end
  end

  assign reset = !stage_n[2];

endmodule
