// APB slave on pclk that stages table low words and passes accesses to the core side.
module mre_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,

  // APB
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [15:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // bridge to the core side
  output logic        bridge_req,
  output logic [15:2] bridge_addr,
  output logic        bridge_write,
  output logic        bridge_pair_error,
  output logic [63:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error,
  output logic        apb_reset,        // pclk side in reset
  input  logic        core_reset        // core side in reset
);

  logic        reset;
  logic        ready_enable;
  logic        ack_seen;
  logic        core_reset_seen;

  logic        busy;
  logic        ready;
  logic [1:0]  wait_count;

  logic        staged_valid;
  logic        staged_node;
  logic [10:0] staged_entry;
  logic [31:0] staged_low;
  logic [31:0] request_high;

  // RESET AND SYNCHRONIZERS
  mre_reset_sync u_reset_sync (
    .clk          (pclk),
    .reset_in_n   (presetn),
    .test_mode    (test_mode),
    .ready_enable (ready_enable),
    .reset        (reset)
  );

  assign apb_reset = reset;

  mre_sync u_ack_sync (
    .clk   (pclk),
    .reset (reset),
    .in    (bridge_ack),
    .out   (ack_seen)
  );

  mre_sync u_core_reset_sync (
    .clk   (pclk),
    .reset (reset),
    .in    (core_reset),
    .out   (core_reset_seen)
  );

  // ADDRESS DECODE
  logic        group_hit;
  logic        node_hit;
  logic        register_hit;
  logic        mapped;
  logic [10:0] entry;
  logic        low_write;
  logic        high_write;
  logic        pair_match;

  assign group_hit = apb_addr[15:13] == 3'b000;
  assign node_hit = apb_addr[15:14] == 2'b01;
  assign register_hit = apb_addr[15:6] == 10'b10_0000_0000;
  assign mapped = group_hit | node_hit | register_hit;
  assign entry = node_hit ? apb_addr[13:3] : {1'b0, apb_addr[12:3]};
  assign low_write = (group_hit | node_hit) & apb_write & !apb_addr[2];
  assign high_write = (group_hit | node_hit) & apb_write & apb_addr[2];
  assign pair_match = staged_valid & (staged_node == node_hit) & (staged_entry == entry);

  // ACCESS CONTROL
  // A new access waits while the core side is seen in reset. Right after rst_n
  // rises the core reset is still seen for up to three cycles, so an access is
  // refused only on the fourth cycle in a row.
  logic access_phase;
  logic completing;
  logic start;
  logic pending;
  logic wait_over;
  logic pass;
  logic stage;
  logic raise;
  logic acked;
  logic aborted;
  logic finish;
  logic finish_error;

  // The master ends a transfer in the access phase that sees ready. Any other
  // selected cycle that finds the slave idle starts an access. That is the setup
  // phase, or an access phase whose setup phase fell inside the presetn reset.
  assign access_phase = apb_sel & apb_enable;
  assign completing = access_phase & ready;
  assign start = apb_sel & !busy & !completing;
  assign pending = start | (busy & !bridge_req);
  assign wait_over = core_reset_seen & (wait_count == 2'd3);
  assign pass = pending & mapped & !core_reset_seen & !ack_seen;
  assign stage = pass & low_write;
  assign raise = pass & !low_write;
  // An acknowledge seen together with the core reset still counts, since the access was done.
  assign acked = bridge_req & ack_seen;
  assign aborted = bridge_req & !ack_seen & core_reset_seen;
  assign finish = (pending & (!mapped | wait_over)) | stage | acked | aborted;
  assign finish_error = (pending & (!mapped | wait_over)) | aborted | (acked & bridge_error);

  always_ff @(posedge pclk) begin
    if (reset) begin
      busy <= 1'b0;
      bridge_req <= 1'b0;
      wait_count <= 2'd0;
      ready <= 1'b0;
    end else begin
      busy <= (busy | start) & !finish;
      bridge_req <= (bridge_req | raise) & !acked & !aborted;
      wait_count <= (pending & core_reset_seen & !finish) ? wait_count + 2'd1 : 2'd0;
      ready <= finish;
    end
  end

  // REQUEST PAYLOAD
  // Held from the raise of the request until the next one.
  always_ff @(posedge pclk) begin
    if (raise) begin
      bridge_addr <= apb_addr[15:2];
      bridge_write <= apb_write;
      bridge_pair_error <= high_write & !pair_match;
      request_high <= apb_wdata;
    end
  end

  assign bridge_wdata = {request_high, staged_low};

  // STAGED LOW WORD
  // Either reset clears it. The core reset acts from the cycle it is seen here.
  always_ff @(posedge pclk) begin
    if (reset | core_reset_seen) begin
      staged_valid <= 1'b0;
    end else if (stage) begin
      staged_valid <= 1'b1;
    end else if (raise & high_write & pair_match) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (stage) begin
      staged_node <= node_hit;
      staged_entry <= entry;
      staged_low <= apb_wdata;
    end
  end

  // RESPONSE
  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else if (finish) begin
      apb_slverr <= finish_error;
      apb_rdata <= (acked & !bridge_error) ? bridge_rdata : 32'd0;
    end
  end

  // Ready is low from the second pclk edge after presetn falls, one edge ahead of the reset.
  assign apb_ready = ready & ready_enable;

endmodule
