// Unit testbench of the list memory island with four pipe models and the register port.
module mre_node_island_unit_tb;

  import mre_pkg::*;

  localparam int NODES = 2048;
  localparam int LATENCY = 6;            // walker request register to pipe response register
  localparam int ACCESS_BOUND = 20;      // capture edge to the edge that samples done, full traffic
  localparam int RATED_CYCLES = 4000;
  localparam int SPREAD_CYCLES = 20000;
  localparam int CREDIT_DELAY = 2;       // the pipe's credit input register and counter

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst;
  logic scan_en;

  always begin
    #417 clk = 1'b1;
    #416 clk = 1'b0;
  end

  logic [PIPES-1:0]              node_req_valid;
  logic [PIPES*NODE_W-1:0]       node_req_addr;
  logic [PIPES*TAG_W-1:0]        node_req_tag;
  logic [PIPES-1:0]              node_req_credit;
  logic [PIPES-1:0]              node_rsp_valid;
  logic [PIPES*TAG_W-1:0]        node_rsp_tag;
  logic [PIPES*NODE_DATA_W-1:0]  node_rsp_data;
  logic                          node_access_valid;
  logic                          node_access_write;
  logic [NODE_W-1:0]             node_access_index;
  logic [63:0]                   node_access_wdata;
  logic                          node_access_done;
  logic [63:0]                   node_access_rdata;

  mre_node_island dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .node_req_valid    (node_req_valid),
    .node_req_addr     (node_req_addr),
    .node_req_tag      (node_req_tag),
    .node_req_credit   (node_req_credit),
    .node_rsp_valid    (node_rsp_valid),
    .node_rsp_tag      (node_rsp_tag),
    .node_rsp_data     (node_rsp_data),
    .node_access_valid (node_access_valid),
    .node_access_write (node_access_write),
    .node_access_index (node_access_index),
    .node_access_wdata (node_access_wdata),
    .node_access_done  (node_access_done),
    .node_access_rdata (node_access_rdata)
  );

  // MODEL STATE
  typedef struct {
    int          tag;
    int          node;
    longint      issued;
  } request_t;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RATED = 1;      // banks 2p and 2p + 1
  localparam int MODE_SPREAD = 2;     // any bank
  localparam int MODE_BANK = 3;       // one bank, given per pipe
  localparam int MODE_MIXED = 4;      // mostly one bank, one request in 16 to a second bank

  logic [63:0]   model [NODES];
  logic [63:0]   previous [NODES];
  longint        changed_at [NODES];

  longint        cycle;
  int            errors;
  int            checks;
  int            mode [PIPES];
  int            target_bank [PIPES];
  int            second_bank [PIPES];
  int            issue_percent;
  int            credits [PIPES];
  bit [CREDIT_DELAY-1:0] credit_line [PIPES];
  int            next_tag [PIPES];
  request_t      outstanding [PIPES][$];
  longint        grants [PIPES];
  longint        responses [PIPES];
  int            latency_seen [PIPES][NODE_BANKS];
  bit            in_reset;
  int            latency_worst;
  int            pipe_worst [PIPES];

  // register port
  bit            access_busy;
  bit            access_want;
  bit            access_kind;         // 1 for a write
  int            access_node;
  logic [63:0]   access_value;
  longint        access_start;
  int            access_worst;
  int            accesses_done;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int pick_node(input int pipe);
    int bank;
    int row;
    row = $urandom_range(255);
    case (mode[pipe])
      MODE_RATED: bank = 2 * pipe + $urandom_range(1);
      MODE_SPREAD: bank = $urandom_range(NODE_BANKS - 1);
      MODE_MIXED: bank = $urandom_range(15) == 0 ? second_bank[pipe] : target_bank[pipe];
      default: bank = target_bank[pipe];
    endcase
    return row * NODE_BANKS + bank;
  endfunction

  // PIPE MODELS
  // Each model drives its request like the walker's request register, keeps
  // 12 credits, and samples the island's outputs as its input registers do.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int p = 0; p < PIPES; p++) begin
      int tag;
      logic [NODE_DATA_W-1:0] data;
      int found;

      // credits and responses
      if (!in_reset) begin
        if (node_req_credit[p]) begin
          grants[p]++;
        end
        credit_line[p] = {credit_line[p][CREDIT_DELAY-2:0], node_req_credit[p]};
        if (credit_line[p][CREDIT_DELAY-1]) begin
          credits[p]++;
          if (credits[p] > NODE_REQ_BUFFER) begin
            fail($sformatf("pipe %0d holds %0d credits", p, credits[p]));
          end
        end
        if (node_rsp_valid[p]) begin
          tag = int'(node_rsp_tag[TAG_W*p +: TAG_W]);
          data = node_rsp_data[NODE_DATA_W*p +: NODE_DATA_W];
          found = -1;
          for (int i = 0; i < outstanding[p].size(); i++) begin
            if (found < 0 && outstanding[p][i].tag == tag) begin
              found = i;
            end
          end
          checks++;
          if (found < 0) begin
            fail($sformatf("pipe %0d response with unknown tag %0d", p, tag));
          end
          else begin
            request_t r;
            r = outstanding[p][found];
            for (int i = 0; i < found; i++) begin
              if (outstanding[p][i].node % NODE_BANKS == r.node % NODE_BANKS) begin
                fail($sformatf("pipe %0d bank %0d served out of order", p, r.node % NODE_BANKS));
              end
            end
            if (data != model[r.node][NODE_DATA_W-1:0]
                && !(r.issued < changed_at[r.node] && data == previous[r.node][NODE_DATA_W-1:0])) begin
              fail($sformatf("pipe %0d node %0d data %h, expected %h", p, r.node, data, model[r.node][NODE_DATA_W-1:0]));
            end
            if (int'(cycle - r.issued) < LATENCY) begin
              fail($sformatf("pipe %0d response after %0d cycles", p, cycle - r.issued));
            end
            latency_seen[p][r.node % NODE_BANKS] = int'(cycle - r.issued);
            if (int'(cycle - r.issued) > latency_worst) begin
              latency_worst = int'(cycle - r.issued);
            end
            if (int'(cycle - r.issued) > pipe_worst[p]) begin
              pipe_worst[p] = int'(cycle - r.issued);
            end
            outstanding[p].delete(found);
            responses[p]++;
          end
        end
      end

      // next request
      node_req_valid[p] <= 1'b0;
      if (!in_reset && mode[p] != MODE_IDLE && credits[p] > 0 && $urandom_range(99) < issue_percent) begin
        request_t r;
        r.node = pick_node(p);
        // Tags name walk contexts, so a tag is never reused while outstanding.
        r.tag = -1;
        while (r.tag < 0) begin
          r.tag = next_tag[p];
          for (int i = 0; i < outstanding[p].size(); i++) begin
            if (outstanding[p][i].tag == next_tag[p]) begin
              r.tag = -1;
            end
          end
          next_tag[p] = (next_tag[p] + 1) % (1 << TAG_W);
        end
        r.issued = cycle;
        credits[p]--;
        outstanding[p].push_back(r);
        node_req_valid[p] <= 1'b1;
        node_req_addr[NODE_W*p +: NODE_W] <= NODE_W'(r.node);
        node_req_tag[TAG_W*p +: TAG_W] <= TAG_W'(r.tag);
      end
    end
  end

  // REGISTER PORT MODEL
  // Valid is held until done is seen, as the register side does.
  always @(posedge clk) begin
    if (in_reset) begin
      node_access_valid <= 1'b0;
      access_busy <= 1'b0;
    end
    else if (access_busy && node_access_done) begin
      int waited;
      waited = int'(cycle - access_start);
      if (waited > access_worst) begin
        access_worst = waited;
      end
      if (waited > ACCESS_BOUND) begin
        fail($sformatf("access to node %0d took %0d cycles", access_node, waited));
      end
      checks++;
      if (access_kind) begin
        previous[access_node] = model[access_node];
        model[access_node] = access_value;
        changed_at[access_node] = cycle;
      end
      else if (node_access_rdata != model[access_node]) begin
        fail($sformatf("access read of node %0d gave %h, expected %h", access_node, node_access_rdata, model[access_node]));
      end
      accesses_done++;
      node_access_valid <= 1'b0;
      access_busy <= 1'b0;
    end
    else if (!access_busy && !node_access_valid && access_want) begin
      access_want = 1'b0;
      access_busy <= 1'b1;
      access_start = cycle + 1;
      node_access_valid <= 1'b1;
      node_access_write <= access_kind;
      node_access_index <= NODE_W'(access_node);
      node_access_wdata <= access_value;
    end
  end

  // HELPERS
  // The test sequence moves just after each edge, so the models at the edge
  // always see settled controls.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) step();
  endtask

  task automatic access(input bit write, input int node, input logic [63:0] value);
    while (access_busy || access_want || node_access_valid) begin
      step();
    end
    access_kind = write;
    access_node = node;
    access_value = value;
    access_want = 1'b1;
    step();
    while (access_want || access_busy) begin
      step();
    end
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PIPES; p++) begin
      mode[p] = MODE_IDLE;
    end
  endtask

  task automatic drain(input string phase);
    int guard;
    guard = 0;
    while (guard < 400 && (outstanding[0].size() + outstanding[1].size()
                           + outstanding[2].size() + outstanding[3].size() != 0)) begin
      step();
      guard++;
    end
    wait_cycles(8);
    for (int p = 0; p < PIPES; p++) begin
      if (outstanding[p].size() != 0) begin
        fail($sformatf("%s: pipe %0d left %0d requests", phase, p, outstanding[p].size()));
      end
      if (credits[p] != NODE_REQ_BUFFER) begin
        fail($sformatf("%s: pipe %0d ends with %0d credits", phase, p, credits[p]));
      end
    end
  endtask

  task automatic clear_counts();
    for (int p = 0; p < PIPES; p++) begin
      grants[p] = 0;
      responses[p] = 0;
    end
  endtask

  task automatic apply_reset(input int length);
    rst = 1'b1;
    step();
    in_reset = 1'b1;
    for (int p = 0; p < PIPES; p++) begin
      outstanding[p].delete();
      credits[p] = NODE_REQ_BUFFER;
      credit_line[p] = '0;
    end
    wait_cycles(length);
    rst = 1'b0;
    step();
    in_reset = 1'b0;
  endtask

  // TESTS
  initial begin
    int seed;
    real rate;
    real lowest;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    checks = 0;
    cycle = 0;
    scan_en = 1'b0;
    rst = 1'b1;
    in_reset = 1'b1;
    issue_percent = 100;
    node_req_valid = '0;
    node_req_addr = '0;
    node_req_tag = '0;
    node_access_valid = 1'b0;
    node_access_write = 1'b0;
    node_access_index = '0;
    node_access_wdata = '0;
    access_busy = 1'b0;
    access_want = 1'b0;
    access_worst = 0;
    accesses_done = 0;
    for (int p = 0; p < PIPES; p++) begin
      mode[p] = MODE_IDLE;
      credits[p] = NODE_REQ_BUFFER;
      next_tag[p] = 0;
      target_bank[p] = 0;
    end
    for (int n = 0; n < NODES; n++) begin
      changed_at[n] = 0;
    end

    #1;
    apply_reset(4);

    // Fill the node memory through the register port.
    for (int n = 0; n < NODES; n++) begin
      access(1'b1, n, {$urandom, $urandom});
    end
    for (int i = 0; i < 64; i++) begin
      access(1'b0, $urandom_range(NODES - 1), '0);
    end
    $display("fill: %0d accesses, worst %0d cycles", accesses_done, access_worst);

    // Idle gate, then a single request into the closed island.
    wait_cycles(4);
    if (dut.gate_enable !== 1'b0 || dut.activity !== 1'b0) begin
      fail("island not idle after the fill");
    end
    mode[2] = MODE_BANK;
    target_bank[2] = 5;
    step();
    stop_traffic();
    drain("single");
    if (latency_seen[2][5] != LATENCY) begin
      fail($sformatf("single request into idle island took %0d cycles", latency_seen[2][5]));
    end

    // Latency of every pipe and bank without contention.
    for (int p = 0; p < PIPES; p++) begin
      for (int b = 0; b < NODE_BANKS; b++) begin
        latency_seen[p][b] = -1;
        mode[p] = MODE_BANK;
        target_bank[p] = b;
        step();
        mode[p] = MODE_IDLE;
        wait_cycles(LATENCY + 3);
        if (latency_seen[p][b] != LATENCY) begin
          fail($sformatf("pipe %0d bank %0d latency %0d", p, b, latency_seen[p][b]));
        end
      end
    end
    drain("latency");
    $display("latency: %0d cycles from walker request register to pipe response register, every pipe and bank", LATENCY);

    // Rated placement, every pipe reading every cycle.
    for (int p = 0; p < PIPES; p++) begin
      mode[p] = MODE_RATED;
    end
    wait_cycles(50);
    clear_counts();
    wait_cycles(RATED_CYCLES);
    lowest = 2.0;
    for (int p = 0; p < PIPES; p++) begin
      rate = real'(grants[p]) / real'(RATED_CYCLES);
      if (rate < lowest) begin
        lowest = rate;
      end
      if (grants[p] != RATED_CYCLES) begin
        fail($sformatf("rated: pipe %0d got %0d grants in %0d cycles", p, grants[p], RATED_CYCLES));
      end
    end
    $display("rated: lowest pipe %0.4f grants per cycle", lowest);

    // Register accesses under full rated traffic, including nodes in use.
    access_worst = 0;
    for (int i = 0; i < 200; i++) begin
      int node;
      node = $urandom_range(NODES - 1);
      while (cycle - changed_at[node] < 200) begin
        node = $urandom_range(NODES - 1);
      end
      access(i % 3 != 2, node, {$urandom, $urandom});
    end
    $display("access under rated traffic: 200 accesses, worst %0d cycles from capture to done", access_worst);
    stop_traffic();
    drain("rated");

    // Spread placement, every pipe reading whenever it holds a credit.
    for (int p = 0; p < PIPES; p++) begin
      mode[p] = MODE_SPREAD;
    end
    wait_cycles(50);
    clear_counts();
    latency_worst = 0;
    wait_cycles(SPREAD_CYCLES);
    lowest = 2.0;
    rate = 0.0;
    for (int p = 0; p < PIPES; p++) begin
      rate += real'(grants[p]) / real'(SPREAD_CYCLES);
      if (real'(grants[p]) / real'(SPREAD_CYCLES) < lowest) begin
        lowest = real'(grants[p]) / real'(SPREAD_CYCLES);
      end
    end
    $display("spread: %0.3f grants per cycle in all, lowest pipe %0.4f, longest wait %0d cycles", rate, lowest, latency_worst);
    access_worst = 0;
    for (int i = 0; i < 50; i++) begin
      access(i % 2 == 0, $urandom_range(NODES - 1), {$urandom, $urandom});
    end
    $display("access under spread traffic: 50 accesses, worst %0d cycles", access_worst);
    stop_traffic();
    drain("spread");

    // Two pipes, then four, on one bank.
    mode[0] = MODE_BANK;
    mode[1] = MODE_BANK;
    target_bank[0] = 3;
    target_bank[1] = 3;
    wait_cycles(20);
    clear_counts();
    wait_cycles(1000);
    $display("one bank, two pipes: %0d and %0d grants in 1000 cycles", grants[0], grants[1]);
    if (grants[0] < 499 || grants[0] > 501 || grants[1] < 499 || grants[1] > 501) begin
      fail("two pipes on one bank are not served in turn");
    end
    stop_traffic();
    drain("two pipes");
    for (int p = 0; p < PIPES; p++) begin
      mode[p] = MODE_BANK;
      target_bank[p] = 6;
    end
    wait_cycles(20);
    clear_counts();
    wait_cycles(1000);
    $display("one bank, four pipes: %0d %0d %0d %0d grants in 1000 cycles", grants[0], grants[1], grants[2], grants[3]);
    for (int p = 0; p < PIPES; p++) begin
      if (grants[p] < 249 || grants[p] > 251) begin
        fail("four pipes on one bank are not served in turn");
      end
    end

    // Accesses to the bank that the four pipes keep busy take the forced slot.
    access_worst = 0;
    for (int i = 0; i < 20; i++) begin
      access(i % 2 == 0, $urandom_range(255) * NODE_BANKS + 6, {$urandom, $urandom});
    end
    $display("access to a bank busy in every cycle: 20 accesses, worst %0d cycles", access_worst);
    if (access_worst != ACCESS_BOUND) begin
      fail("an access to a busy bank did not wait for its forced slot");
    end
    stop_traffic();
    drain("one bank");

    // A pipe served at one bank in every cycle still reaches a contended bank.
    mode[0] = MODE_MIXED;
    target_bank[0] = 0;
    second_bank[0] = 5;
    for (int p = 1; p < PIPES; p++) begin
      mode[p] = MODE_BANK;
      target_bank[p] = 5;
    end
    wait_cycles(20);
    pipe_worst[0] = 0;
    wait_cycles(4000);
    $display("contended bank behind a busy one: longest wait of that pipe %0d cycles", pipe_worst[0]);
    if (pipe_worst[0] > 24) begin
      fail("a request waits too long behind a busy bank");
    end
    stop_traffic();
    drain("mixed");

    // Resets in mid-traffic, of random length and phase.
    for (int i = 0; i < 20; i++) begin
      for (int p = 0; p < PIPES; p++) begin
        mode[p] = (i % 2 == 0) ? MODE_SPREAD : MODE_RATED;
      end
      if (i % 4 == 1) begin
        access_kind = 1'b0;
        access_node = $urandom_range(NODES - 1);
        access_want = 1'b1;
      end
      wait_cycles(20 + $urandom_range(60));
      access_want = 1'b0;
      apply_reset(1 + $urandom_range(8));
      wait_cycles(1);
      if (node_rsp_valid !== '0 || node_req_credit !== '0 || node_access_done !== 1'b0) begin
        fail("outputs set right after reset");
      end
      wait_cycles(100);
      access(1'b0, $urandom_range(NODES - 1), '0);
      stop_traffic();
      drain("reset");
    end
    $display("reset: 20 resets in mid-traffic");

    wait_cycles(4);
    if (dut.gate_enable !== 1'b0 || dut.activity !== 1'b0) begin
      fail("island not idle at the end");
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end
    else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
