// Merges departures of one handle that arrive in the same cycle and registers the four lanes.
module mre_count_merge (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       arrive_valid,
  input  logic [55:0]      arrive_handle,
  output logic [3:0]       lane_valid,
  output logic [3:0]       lane_first,      // first lane of its handle, carries the merged amount
  output logic [3:0][1:0]  lane_extra,      // departures merged into the first lane beyond its own
  output logic [3:0][13:0] lane_handle
);

  logic [3:0]       valid;
  logic [3:0][13:0] handle;
  logic [15:0]      same;            // bit 4k+m: lanes k and m name one handle
  logic [3:0]       first;
  logic [3:0][1:0]  extra;

  // COMPARE LANES
  always_comb begin
    same = '0;
    for (int k = 0; k < 4; k++) begin
      valid[k] = arrive_valid[k];
      handle[k] = arrive_handle[14*k +: 14];
    end
    for (int k = 0; k < 4; k++) begin
      for (int m = k + 1; m < 4; m++) begin
        same[4*k + m] = valid[k] && valid[m] && handle[k] == handle[m];
      end
    end
  end

  // FIRST LANES AND AMOUNTS
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      first[k] = valid[k];
      extra[k] = 2'd0;
      for (int m = 0; m < k; m++) begin
        if (same[4*m + k]) begin
          first[k] = 1'b0;
        end
      end
      for (int m = k + 1; m < 4; m++) begin
        extra[k] = extra[k] + 2'(same[4*k + m]);
      end
    end
  end

  // LANE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_first <= first;
    lane_extra <= extra;
    lane_handle <= handle;
  end

endmodule
