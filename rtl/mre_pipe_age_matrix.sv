// Age matrix that grants the oldest requesting entry in one cycle.
module mre_pipe_age_matrix #(
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic [ENTRIES-1:0] allocate,   // one-hot, the entry becomes the youngest
  input  logic [ENTRIES-1:0] request,
  output logic [ENTRIES-1:0] grant       // one-hot or zero
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Bit of pair (i, j) with i < j, set while entry i is older than entry j.
  // The bits need no reset, since an entry requests only after its allocation
  // has written every pair it belongs to.
  logic [PAIRS-1:0] older;
  logic [ENTRIES-1:0] blocked;

  function automatic int pair(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // ORDER UPDATE
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j && allocate[j]) begin
          older[pair(i, j)] <= 1'b1;
        end else if (i < j && allocate[i]) begin
          older[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // OLDEST REQUEST
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          blocked[i] = blocked[i] | (request[j] & older[pair(j, i)]);
        end else if (j > i) begin
          blocked[i] = blocked[i] | (request[j] & !older[pair(i, j)]);
        end
      end
    end
  end

  assign grant = request & ~blocked;

endmodule
