module mre_pipe_tb;

  import mre_pkg::*;
  import mre_model::mre_random;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real DRIVE_NS = 0.1;           // input change and output sample after a clk edge
  localparam int RESET_MIN = 64;            // clk cycles
  localparam int RESETS = 24;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int ERROR_LIMIT = 20;

  // PORTS
  logic                     clk;
  logic                     rst_n;
  logic                     scan_en;
  logic                     test_mode;
  logic [7:0]               scan_in;
  logic [7:0]               scan_out;
  logic                     push_valid;
  logic [PUSH_W-1:0]        push_data;
  logic                     push_credit;
  logic                     node_req_valid;
  logic [NODE_W-1:0]        node_req_addr;
  logic [TAG_W-1:0]         node_req_tag;
  logic                     node_req_credit;
  logic                     node_rsp_valid;
  logic [TAG_W-1:0]         node_rsp_tag;
  logic [NODE_DATA_W-1:0]   node_rsp_data;
  logic                     copy_valid;
  logic [COPY_W-1:0]        copy_data;
  logic                     copy_credit;
  logic                     dep_valid;
  logic [HANDLE_W-1:0]      dep_handle;
  logic                     fwd_valid;
  logic [HANDLE_W-1:0]      fwd_handle;
  logic                     status_credit_load;
  logic [COPY_CREDIT_W-1:0] status_credit_value;
  logic                     status_idle;
  logic [1:0]               status_epoch_busy;

  mre_pipe dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .push_valid          (push_valid),
    .push_data           (push_data),
    .push_credit         (push_credit),
    .node_req_valid      (node_req_valid),
    .node_req_addr       (node_req_addr),
    .node_req_tag        (node_req_tag),
    .node_req_credit     (node_req_credit),
    .node_rsp_valid      (node_rsp_valid),
    .node_rsp_tag        (node_rsp_tag),
    .node_rsp_data       (node_rsp_data),
    .copy_valid          (copy_valid),
    .copy_data           (copy_data),
    .copy_credit         (copy_credit),
    .dep_valid           (dep_valid),
    .dep_handle          (dep_handle),
    .fwd_valid           (fwd_valid),
    .fwd_handle          (fwd_handle),
    .status_credit_load  (status_credit_load),
    .status_credit_value (status_credit_value),
    .status_idle         (status_idle),
    .status_epoch_busy   (status_epoch_busy)
  );

  // BENCH STATE
  real         clk_period;
  int          cycle = 0;
  int          error_count = 0;
  string       phase = "power-up";
  mre_random   random;
  logic [2:0]  rst_seen = 3'b111;           // rst_n at the last three edges, newest in bit 0
  bit          judging = 0;
  logic [HANDLE_W:0] forward_due [2];       // {valid, handle}, offered one and two cycles ago
  int          queue_held = 0;
  int          requests_held = 0;
  int          departures_offered = 0;
  int          departures_forwarded = 0;
  logic [HANDLE_W-1:0] last_forwarded;
  bit          forwarded_once = 0;
  int          departures_in_reset = 0;
  int          pushes_done = 0;
  int          requests_seen = 0;

  // REPORTING
  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("BENCH ERROR %0.1f ns cycle %0d [%s]: %s", $realtime, cycle, phase, text);
    end
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  // CLOCK
  initial begin
    clk_period = 0.833;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      @(posedge clk);
      if (cycle > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL watchdog at cycle %0d in %s", cycle, phase);
        $finish;
      end
    end
  end

  // CHECKS
  // Outputs are read just after an edge. The partition registers rst_n at its
  // input, so the state after an edge is cleared when rst_n was low at the
  // edge before. Nothing is judged until that has happened once, because a
  // gate-level start may hold any state.
  task automatic check_outputs();
    bit cleared;
    logic [HANDLE_W:0] due;

    cleared = !rst_seen[1];
    if (cleared) begin
      judging = 1;
    end
    due = forward_due[1];
    forward_due[1] = forward_due[0];
    forward_due[0] = '0;
    if (!judging) begin
      return;
    end

    // reset state
    if (cleared) begin
      queue_held = 0;
      requests_held = 0;
      if (fwd_valid) begin
        fail("fwd_valid set while the pipe is in reset");
      end
      if (push_credit || node_req_valid || copy_valid) begin
        fail($sformatf("push_credit %0d node_req_valid %0d copy_valid %0d while the pipe is in reset",
                       push_credit, node_req_valid, copy_valid));
      end
      if (!rst_seen[2] && (!status_idle || status_epoch_busy != 2'b00)) begin
        fail($sformatf("status_idle %0d status_epoch_busy %b while the pipe is in reset", status_idle,
                       status_epoch_busy));
      end
    end

    // forwarded departures
    if (due[HANDLE_W]) begin
      if (!fwd_valid) begin
        fail($sformatf("departure of handle %04h not forwarded two cycles later", due[HANDLE_W-1:0]));
      end else if (fwd_handle != due[HANDLE_W-1:0]) begin
        fail($sformatf("departure of handle %04h forwarded as %04h", due[HANDLE_W-1:0], fwd_handle));
      end else begin
        departures_forwarded++;
        last_forwarded = fwd_handle;
        forwarded_once = 1;
      end
    end else if (fwd_valid && !cleared) begin
      fail($sformatf("handle %04h forwarded with no departure offered two cycles earlier", fwd_handle));
    end else if (!fwd_valid && forwarded_once && !cleared && fwd_handle != last_forwarded) begin
      fail($sformatf("fwd_handle moved from %04h to %04h with no departure forwarded", last_forwarded, fwd_handle));
    end

    // A departure offered as the reset starts can still load the handle.
    if (cleared) begin
      last_forwarded = fwd_handle;
      forwarded_once = 1;
    end

    // queue and request credits
    if (!cleared && push_credit) begin
      if (queue_held == 0) begin
        fail("push_credit with no descriptor in the queue");
      end else begin
        queue_held--;
      end
    end
    if (!cleared && node_req_valid) begin
      requests_seen++;
      requests_held++;
      if (requests_held > NODE_REQ_BUFFER) begin
        fail($sformatf("node request %0d without a request credit", requests_held));
      end
    end
    if (copy_valid) begin
      fail("copy sent with no node response given");
    end
  endtask

  // STIMULUS
  // One cycle: read the outputs, then drive the inputs sampled at the next
  // edge. A departure or push offered while rst_n is low is not expected back.
  task automatic step(input bit reset_level, input int departure_percent, input int push_percent);
    @(posedge clk);
    #(DRIVE_NS);
    cycle++;
    check_outputs();

    rst_n = reset_level;
    dep_valid = random.chance(departure_percent);
    dep_handle = HANDLE_W'(random.word());
    if (dep_valid) begin
      departures_offered++;
      if (reset_level) begin
        forward_due[0] = {1'b1, dep_handle};
      end else begin
        departures_in_reset++;
      end
    end

    push_valid = reset_level && queue_held < PIPE_QUEUE_DEPTH && random.chance(push_percent);
    push_data = PUSH_W'({random.word(), random.word()});
    if (push_valid) begin
      queue_held++;
      pushes_done++;
    end
    rst_seen = {rst_seen[1:0], reset_level};
  endtask

  // One reset of the given length in traffic. Departures are offered in every
  // cycle around the fall of rst_n. The partition leaves reset one edge after
  // rst_n rises, so nothing is offered at that edge.
  task automatic reset_in_traffic(input int length, input int lead);
    phase = "reset in traffic";
    repeat (lead) begin
      step(1'b1, 60, 30);
    end
    repeat (3) begin
      step(1'b1, 100, 30);
    end
    repeat (3) begin
      step(1'b0, 100, 0);
    end
    repeat (length - 3) begin
      step(1'b0, 50, 0);
    end
    step(1'b1, 0, 0);
  endtask

  // MAIN
  initial begin
    int seed;

    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    push_valid = 1'b0;
    push_data = '0;
    node_req_credit = 1'b0;
    node_rsp_valid = 1'b0;
    node_rsp_tag = '0;
    node_rsp_data = '0;
    copy_credit = 1'b0;
    dep_valid = 1'b0;
    dep_handle = '0;
    status_credit_load = 1'b0;
    status_credit_value = '0;
    forward_due[0] = '0;
    forward_due[1] = '0;

    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random = new(longint'(seed) * 7919 + 3);

    // power-up reset with departures offered
    phase = "power-up reset";
    repeat (RESET_MIN) begin
      step(1'b0, 50, 0);
    end
    step(1'b1, 0, 0);

    // departures alone, then with pushes
    phase = "departures";
    repeat (300) begin
      step(1'b1, 70, 0);
    end
    phase = "departures and pushes";
    repeat (300) begin
      step(1'b1, 60, 30);
    end

    // resets in traffic
    for (int k = 0; k < RESETS; k++) begin
      reset_in_traffic(random.range(RESET_MIN, RESET_MIN + 16), random.range(60, 200));
    end

    // drain
    phase = "drain";
    repeat (100) begin
      step(1'b1, 0, 0);
    end

    $display("departures offered %0d forwarded %0d offered in reset %0d, pushes %0d, node requests %0d",
             departures_offered, departures_forwarded, departures_in_reset, pushes_done, requests_seen);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  end

endmodule
