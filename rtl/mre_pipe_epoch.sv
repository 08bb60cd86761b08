// Counts of descriptors of each epoch held in a pipe, from push to the end of the last node.
module mre_pipe_epoch (
  input  logic       clk,
  input  logic       reset,
  input  logic       push_valid,
  input  logic       push_epoch,
  input  logic       done_valid,
  input  logic       done_epoch,
  output logic [1:0] busy
);

  // The queue, the head buffer, the contexts and the response buffer hold
  // fewer than 512 descriptors together.
  localparam int COUNT_W = 9;

  for (genvar epoch = 0; epoch < 2; epoch++) begin : g_epoch
    logic [COUNT_W-1:0] count;
    logic               arrived;
    logic               finished;

    assign arrived = push_valid && push_epoch == epoch;
    assign finished = done_valid && done_epoch == epoch;

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= count + COUNT_W'(arrived) - COUNT_W'(finished);
      end
    end

    assign busy[epoch] = count != 0;
  end

endmodule
