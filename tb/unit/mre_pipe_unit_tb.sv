// Unit testbench of mre_pipe with a node memory of fixed latency and a reference model of the copies.
module mre_pipe_unit_tb;
  import mre_pkg::*;

  parameter int WALK_CONTEXTS = 16;

  localparam int HANDLES = 1 << HANDLE_W;
  localparam int NODES = 1 << NODE_W;
  localparam int BASE_LATENCY = 6;

  // DUT PORTS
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

  mre_pipe #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_dut (
    .*
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // KNOBS
  // Set by the sequence at a falling edge, read by the cycle process.
  int push_gap_permille = 0;
  int island_stall_permille = 0;
  int extra_latency = 0;
  int request_credit_delay = 0;       // random extra cycles before a request credit returns
  int copy_credit_delay = 0;          // random extra cycles before a copy credit returns
  int credit_spacing = 0;             // cycles between returned credits of either kind
  bit request_credit_hold = 0;
  bit copy_credit_hold = 0;
  bit grant_hold = 0;
  int departure_permille = 0;
  int credit_load_value = -1;         // loaded at the next edge when not negative

  // REFERENCE MODEL
  logic [NODE_DATA_W-1:0] node_memory [NODES];
  bit                     node_used [NODES];
  bit                     desc_active [HANDLES];
  logic [PUSH_W-1:0]      desc_data [HANDLES];
  int                     desc_sequence [HANDLES];
  logic [19:0]            expected [HANDLES][$];   // {last, rid, port} in list order
  int                     last_sequence [int];     // by list head, port and rid
  logic [PUSH_W-1:0]      pending_pushes [$];
  int                     outstanding [2];
  int                     next_sequence = 0;
  int                     next_handle = 0;

  // BENCH STATE
  int          edge_count = 0;
  int          errors = 0;
  bit          ignore_outputs = 1;
  int          push_credits = PIPE_QUEUE_DEPTH;
  int          egress_credits = COPY_CREDIT_RESET;
  int          island_held = 0;
  int          max_island_held = 0;
  logic [47:0] bank_queue [NODE_BANKS][$];      // {arrival, address, tag}
  logic [72:0] response_line [$];             // {due, tag, data}
  int          request_credit_due [$];
  int          copy_credit_due [$];
  int          grant_pointer = 0;
  bit          tag_outstanding [32];
  logic [45:0] forward_expected [$];          // {due, handle}
  int          copies_seen = 0;
  int          requests_seen = 0;
  int          pushes_done = 0;
  int          completed = 0;
  int          gated_edges = 0;
  int          window_start = -1;
  int          window_end = -1;
  int          window_copies = 0;
  logic [3:0]  busy_history [2];
  logic [3:0]  idle_history;
  int          status_holdoff = 8;
  string       phase = "reset";

  always @(posedge u_dut.gated_clk) begin
    gated_edges++;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d (%s): %s", edge_count, phase, message);
    end
  endtask

  // LIST BUILDING
  function automatic int take_node(input logic [7:0] bank_mask);
    int node;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      node = $urandom_range(NODES - 1, 0);
      if (!node_used[node] && bank_mask[node % NODE_BANKS]) begin
        node_used[node] = 1;
        return node;
      end
    end
    $fatal(1, "node memory exhausted");
    return 0;
  endfunction

  // Single-port nodes carry one bitmap bit. Otherwise bitmaps are random and
  // may be empty except on the last node. Two nodes of one list never share
  // both a replication ID and a port.
  function automatic int build_list(input int length, input logic [7:0] bank_mask,
                                    input bit single_port, input int rid_range);
    int nodes [$];
    logic [7:0] used [int];
    logic [15:0] rid;
    logic [7:0] free_ports;
    logic [7:0] bitmap;
    logic [10:0] next;
    bit last;
    for (int k = 0; k < length; k++) begin
      nodes.push_back(take_node(bank_mask));
    end
    for (int k = 0; k < length; k++) begin
      last = k == length - 1;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        rid = 16'($urandom_range(rid_range - 1, 0));
        free_ports = used.exists(int'(rid)) ? ~used[int'(rid)] : 8'hff;
        if (free_ports != 0) begin
          break;
        end
      end
      if (free_ports == 0) begin
        rid = 16'(rid_range + k);
        free_ports = 8'hff;
      end
      if (single_port) begin
        bitmap = 0;
        while (bitmap == 0) begin
          bitmap = free_ports & (8'd1 << $urandom_range(7, 0));
        end
      end else begin
        bitmap = free_ports & 8'($urandom());
        if (last && bitmap == 0) begin
          bitmap = free_ports & (~free_ports + 8'd1);
        end
      end
      used[int'(rid)] = (used.exists(int'(rid)) ? used[int'(rid)] : 8'h00) | bitmap;
      next = last ? 11'($urandom()) : 11'(nodes[k + 1]);
      node_memory[nodes[k]] = {last, next, bitmap, rid};
    end
    return nodes[0];
  endfunction

  task automatic clear_lists();
    for (int n = 0; n < NODES; n++) begin
      node_used[n] = 0;
      node_memory[n] = 36'($urandom()) & ~(36'd1 << NODE_LAST_BIT);
    end
    last_sequence.delete();
  endtask

  function automatic logic [PUSH_W-1:0] make_descriptor(input int head, input bit epoch);
    logic [PUSH_W-1:0] data;
    data = '0;
    data[PUSH_HANDLE_LSB +: HANDLE_W] = HANDLE_W'(next_handle);
    data[PUSH_HEAD_LSB +: NODE_W] = NODE_W'(head);
    data[PUSH_LENGTH_LSB +: LENGTH_W] = LENGTH_W'($urandom());
    data[PUSH_INGRESS_LSB +: INGRESS_W] = INGRESS_W'($urandom());
    data[PUSH_CLASS_LSB +: CLASS_W] = CLASS_W'($urandom());
    data[PUSH_EPOCH_BIT] = epoch;
    next_handle = (next_handle + 1) % HANDLES;
    return data;
  endfunction

  // Expected copies of one descriptor, from the node memory at the push.
  task automatic record_push(input logic [PUSH_W-1:0] data);
    int handle;
    int node;
    logic [NODE_DATA_W-1:0] word;
    logic [7:0] bitmap;
    int highest;
    handle = int'(data[PUSH_HANDLE_LSB +: HANDLE_W]);
    if (desc_active[handle]) begin
      fail($sformatf("bench reused handle %0d", handle));
    end
    desc_active[handle] = 1;
    desc_data[handle] = data;
    desc_sequence[handle] = next_sequence++;
    expected[handle].delete();
    node = int'(data[PUSH_HEAD_LSB +: NODE_W]);
    for (int step = 0; step < NODES; step++) begin
      word = node_memory[node];
      bitmap = word[NODE_BITMAP_LSB +: 8];
      highest = -1;
      for (int port = 0; port < 8; port++) begin
        if (bitmap[port]) begin
          highest = port;
        end
      end
      for (int port = 0; port < 8; port++) begin
        if (bitmap[port]) begin
          expected[handle].push_back({word[NODE_LAST_BIT] && port == highest, word[NODE_RID_LSB +: RID_W], 3'(port)});
        end
      end
      if (word[NODE_LAST_BIT]) begin
        break;
      end
      node = int'(word[NODE_NEXT_LSB +: NODE_W]);
    end
    outstanding[data[PUSH_EPOCH_BIT]]++;
    pushes_done++;
  endtask

  task automatic clear_model();
    for (int h = 0; h < HANDLES; h++) begin
      if (desc_active[h]) begin
        desc_active[h] = 0;
        expected[h].delete();
      end
    end
    outstanding[0] = 0;
    outstanding[1] = 0;
    pending_pushes.delete();
    for (int b = 0; b < NODE_BANKS; b++) begin
      bank_queue[b].delete();
    end
    response_line.delete();
    request_credit_due.delete();
    copy_credit_due.delete();
    forward_expected.delete();
    for (int t = 0; t < 32; t++) begin
      tag_outstanding[t] = 0;
    end
    island_held = 0;
    push_credits = PIPE_QUEUE_DEPTH;
    egress_credits = COPY_CREDIT_RESET;
    last_sequence.delete();
    status_holdoff = 8;
  endtask

  // CHECKS OF SAMPLED OUTPUTS
  task automatic check_copy();
    int handle;
    logic [19:0] want;
    logic [PUSH_W-1:0] data;
    int key;
    handle = int'(copy_data[COPY_HANDLE_LSB +: HANDLE_W]);
    copies_seen++;
    if (edge_count >= window_start && edge_count < window_end) begin
      window_copies++;
    end
    if (egress_credits == 0) begin
      fail("copy sent without a credit");
    end else begin
      egress_credits--;
    end
    copy_credit_due.push_back(edge_count + int'($urandom_range(copy_credit_delay, 0)));
    if (!desc_active[handle] || expected[handle].size() == 0) begin
      fail($sformatf("unexpected copy of handle %0d", handle));
      return;
    end
    data = desc_data[handle];
    want = expected[handle].pop_front();
    if (copy_data[COPY_PORT_LSB +: 3] != want[2:0] || copy_data[COPY_RID_LSB +: RID_W] != want[18:3]
        || copy_data[COPY_LAST_BIT] != want[19]) begin
      fail($sformatf("handle %0d copy port %0d rid %0h last %0d, expected port %0d rid %0h last %0d", handle,
                     copy_data[COPY_PORT_LSB +: 3], copy_data[COPY_RID_LSB +: RID_W], copy_data[COPY_LAST_BIT],
                     want[2:0], want[18:3], want[19]));
    end
    if (copy_data[COPY_LENGTH_LSB +: LENGTH_W] != data[PUSH_LENGTH_LSB +: LENGTH_W]
        || copy_data[COPY_INGRESS_LSB +: INGRESS_W] != data[PUSH_INGRESS_LSB +: INGRESS_W]
        || copy_data[COPY_CLASS_LSB +: CLASS_W] != data[PUSH_CLASS_LSB +: CLASS_W]) begin
      fail($sformatf("handle %0d copy fields differ from the descriptor", handle));
    end
    key = (int'(data[PUSH_HEAD_LSB +: NODE_W]) << 19) | (int'(want[2:0]) << 16) | int'(want[18:3]);
    if (last_sequence.exists(key) && last_sequence[key] > desc_sequence[handle]) begin
      fail($sformatf("copy order: handle %0d overtaken on port %0d rid %0h", handle, want[2:0], want[18:3]));
    end
    last_sequence[key] = desc_sequence[handle];
    if (expected[handle].size() == 0) begin
      desc_active[handle] = 0;
      outstanding[data[PUSH_EPOCH_BIT]]--;
      completed++;
    end
  endtask

  task automatic check_request();
    requests_seen++;
    island_held++;
    if (island_held > NODE_REQ_BUFFER) begin
      fail("request without a request credit");
    end
    if (island_held > max_island_held) begin
      max_island_held = island_held;
    end
    if (int'(node_req_tag) >= WALK_CONTEXTS || tag_outstanding[node_req_tag]) begin
      fail($sformatf("bad request tag %0d", node_req_tag));
    end
    tag_outstanding[node_req_tag] = 1;
    bank_queue[node_req_addr % NODE_BANKS].push_back({32'(edge_count), node_req_addr, node_req_tag});
  endtask

  task automatic check_status();
    bit model_busy [2];
    bit model_idle;
    model_busy[0] = outstanding[0] != 0;
    model_busy[1] = outstanding[1] != 0;
    model_idle = !model_busy[0] && !model_busy[1];
    if (status_holdoff == 0) begin
      for (int e = 0; e < 2; e++) begin
        if (busy_history[e] == 4'hf && !status_epoch_busy[e]) begin
          fail($sformatf("status_epoch_busy[%0d] low with epoch %0d descriptors held", e, e));
        end
        if (busy_history[e] == 4'h0 && status_epoch_busy[e]) begin
          fail($sformatf("status_epoch_busy[%0d] high with no epoch %0d descriptor", e, e));
        end
      end
      if (idle_history == 4'hf && !status_idle) begin
        fail("status_idle low in an idle pipe");
      end
      if (idle_history == 4'h0 && status_idle) begin
        fail("status_idle high in a busy pipe");
      end
    end else begin
      status_holdoff--;
    end
    for (int e = 0; e < 2; e++) begin
      busy_history[e] = {busy_history[e][2:0], model_busy[e]};
    end
    idle_history = {idle_history[2:0], model_idle};
  endtask

  task automatic sample_outputs();
    if (push_credit) begin
      push_credits++;
      if (push_credits > PIPE_QUEUE_DEPTH) begin
        fail("push credit beyond the queue depth");
      end
    end
    if (node_req_valid) begin
      check_request();
    end
    if (copy_valid) begin
      check_copy();
    end
    if (forward_expected.size() != 0 && int'(forward_expected[0][45:14]) == edge_count) begin
      if (!fwd_valid || fwd_handle != forward_expected[0][13:0]) begin
        fail("departure not forwarded");
      end
      void'(forward_expected.pop_front());
    end else if (fwd_valid) begin
      fail("unexpected forwarded departure");
    end
    if (scan_out != scan_in) begin
      fail("scan_out differs from scan_in");
    end
    check_status();
  endtask

  // DRIVERS
  task automatic drive_push();
    logic [PUSH_W-1:0] data;
    push_valid <= 1'b0;
    if (pending_pushes.size() != 0 && push_credits > 0 && int'($urandom_range(999, 0)) >= push_gap_permille) begin
      data = pending_pushes.pop_front();
      record_push(data);
      push_credits--;
      push_valid <= 1'b1;
      push_data <= data;
    end
  endtask

  task automatic drive_island();
    int bank;
    logic [47:0] request;
    int due;
    node_rsp_valid <= 1'b0;
    node_req_credit <= 1'b0;

    // grant at most one request per cycle, each bank in request order
    if (!grant_hold) begin
      for (int k = 0; k < NODE_BANKS; k++) begin
        bank = (grant_pointer + k) % NODE_BANKS;
        if (bank_queue[bank].size() != 0 && int'(bank_queue[bank][0][47:16]) < edge_count
            && int'($urandom_range(999, 0)) >= island_stall_permille) begin
          request = bank_queue[bank].pop_front();
          response_line.push_back({32'(edge_count + 3 + extra_latency), request[4:0], node_memory[request[15:5]]});
          due = edge_count + 1 + int'($urandom_range(request_credit_delay, 0));
          if (request_credit_due.size() != 0 && request_credit_due[$] > due) begin
            due = request_credit_due[$];
          end
          request_credit_due.push_back(due);
          grant_pointer = (bank + 1) % NODE_BANKS;
          break;
        end
      end
    end

    if (response_line.size() != 0 && int'(response_line[0][72:41]) == edge_count) begin
      node_rsp_valid <= 1'b1;
      node_rsp_tag <= response_line[0][40:36];
      node_rsp_data <= response_line[0][35:0];
      tag_outstanding[response_line[0][40:36]] = 0;
      void'(response_line.pop_front());
    end

    if (!request_credit_hold && request_credit_due.size() != 0 && request_credit_due[0] <= edge_count) begin
      node_req_credit <= 1'b1;
      island_held--;
      void'(request_credit_due.pop_front());
      for (int k = 0; k < request_credit_due.size(); k++) begin
        if (request_credit_due[k] < edge_count + 1 + credit_spacing) begin
          request_credit_due[k] = edge_count + 1 + credit_spacing;
        end
      end
    end
  endtask

  task automatic drive_egress();
    copy_credit <= 1'b0;
    if (!copy_credit_hold && copy_credit_due.size() != 0 && copy_credit_due[0] <= edge_count) begin
      copy_credit <= 1'b1;
      egress_credits++;
      void'(copy_credit_due.pop_front());
      for (int k = 0; k < copy_credit_due.size(); k++) begin
        if (copy_credit_due[k] < edge_count + 1 + credit_spacing) begin
          copy_credit_due[k] = edge_count + 1 + credit_spacing;
        end
      end
    end
    status_credit_load <= 1'b0;
    if (credit_load_value >= 0) begin
      status_credit_load <= 1'b1;
      status_credit_value <= COPY_CREDIT_W'(credit_load_value);
      egress_credits = credit_load_value;
      credit_load_value = -1;
    end
  endtask

  task automatic drive_departure();
    logic [HANDLE_W-1:0] handle;
    dep_valid <= 1'b0;
    if (int'($urandom_range(999, 0)) < departure_permille) begin
      handle = HANDLE_W'($urandom());
      dep_valid <= 1'b1;
      dep_handle <= handle;
      forward_expected.push_back({32'(edge_count + 3), handle});
    end
  endtask

  task automatic drive_idle_inputs();
    push_valid <= 1'b0;
    node_req_credit <= 1'b0;
    node_rsp_valid <= 1'b0;
    copy_credit <= 1'b0;
    dep_valid <= 1'b0;
    status_credit_load <= 1'b0;
  endtask

  // CYCLE PROCESS
  // Outputs are sampled before the edge takes effect, and inputs are driven
  // with nonblocking assignments like flop outputs.
  always @(posedge clk) begin
    if (!ignore_outputs) begin
      sample_outputs();
    end
    if (!rst_n) begin
      clear_model();
      ignore_outputs = 1;
      drive_idle_inputs();
    end else begin
      ignore_outputs = 0;
      drive_push();
      drive_island();
      drive_egress();
      drive_departure();
    end
    scan_in <= 8'($urandom());
    edge_count++;
  end

  // SEQUENCE HELPERS
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic drain(input int limit, input string phase);
    int start;
    start = edge_count;
    while ((pending_pushes.size() != 0 || outstanding[0] != 0 || outstanding[1] != 0)
           && edge_count - start < limit) begin
      cycles(1);
    end
    if (pending_pushes.size() != 0 || outstanding[0] != 0 || outstanding[1] != 0) begin
      fail($sformatf("%s: %0d descriptors left after %0d cycles", phase, outstanding[0] + outstanding[1], limit));
      for (int h = 0; h < HANDLES; h++) begin
        if (desc_active[h]) begin
          $display("  handle %0d left with %0d copies", h, expected[h].size());
          break;
        end
      end
    end
    cycles(12);
    while (((copy_credit_due.size() != 0 && !copy_credit_hold) || (request_credit_due.size() != 0 && !request_credit_hold))
           && edge_count - start < limit + 5000) begin
      cycles(1);
    end
    cycles(8);
  endtask

  task automatic check_gate_closed(input int length, input string phase);
    int edges_before;
    edges_before = gated_edges;
    cycles(length);
    if (gated_edges != edges_before) begin
      fail($sformatf("%s: root gate opened %0d times in an idle pipe", phase, gated_edges - edges_before));
    end
  endtask

  task automatic queue_random(input int count, input int heads [$], input bit random_epoch);
    for (int k = 0; k < count; k++) begin
      pending_pushes.push_back(make_descriptor(heads[$urandom_range(heads.size() - 1, 0)],
                                               random_epoch ? 1'($urandom()) : 1'b0));
    end
  endtask

  task automatic set_quiet_knobs();
    push_gap_permille = 0;
    island_stall_permille = 0;
    extra_latency = 0;
    request_credit_delay = 0;
    copy_credit_delay = 0;
    credit_spacing = 0;
    request_credit_hold = 0;
    copy_credit_hold = 0;
    grant_hold = 0;
    departure_permille = 0;
  endtask

  // SEQUENCES
  task automatic run_functional();
    int heads [$];
    int edges_before;
    int copies_before;
    int requests_before;

    // idle after reset, the gate closed
    phase = "idle after reset, the gate closed";
    cycles(20);
    check_gate_closed(50, "after reset");
    if (!status_idle || status_epoch_busy != 0) begin
      fail("status not idle after reset");
    end

    // scan shift opens the root gate
    phase = "scan shift opens the root gate";
    scan_en = 1'b1;
    edges_before = gated_edges;
    cycles(10);
    scan_en = 1'b0;
    if (gated_edges - edges_before < 9) begin
      fail($sformatf("scan_en opened the root gate for %0d of 10 edges", gated_edges - edges_before));
    end
    check_gate_closed(20, "after scan shift");

    // one push into the idle pipe
    phase = "one push into the idle pipe";
    clear_lists();
    heads.push_back(build_list(3, 8'hff, 0, 4));
    queue_random(1, heads, 1);
    drain(200, "single push");
    check_gate_closed(50, "after single push");

    // one departure into the idle pipe
    phase = "one departure into the idle pipe";
    departure_permille = 1000;
    cycles(1);
    departure_permille = 0;
    check_gate_closed(20, "departure");

    // random traffic over every bank with contention and credit delays
    phase = "random traffic over every bank with contention and credit delays";
    clear_lists();
    heads.delete();
    for (int k = 0; k < 24; k++) begin
      heads.push_back(build_list($urandom_range(6, 1), 8'hff, 0, 6));
    end
    push_gap_permille = 300;
    island_stall_permille = 200;
    request_credit_delay = 4;
    copy_credit_delay = 6;
    departure_permille = 300;
    queue_random(600, heads, 1);
    drain(40000, "random traffic");
    set_quiet_knobs();
    check_gate_closed(30, "after random traffic");

    // many descriptors on three lists, reordered across banks
    phase = "many descriptors on three lists, reordered across banks";
    clear_lists();
    heads.delete();
    for (int k = 0; k < 3; k++) begin
      heads.push_back(build_list($urandom_range(8, 3), 8'hff, 0, 2));
    end
    island_stall_permille = 450;
    copy_credit_delay = 3;
    queue_random(400, heads, 0);
    drain(40000, "order");
    set_quiet_knobs();

    // copy credits withheld: exactly the credits held are spent
    phase = "copy credits withheld: exactly the credits held are spent";
    clear_lists();
    heads.delete();
    for (int k = 0; k < 8; k++) begin
      heads.push_back(build_list(2, 8'hff, 0, 4));
    end
    copy_credit_hold = 1;
    copies_before = copies_seen;
    queue_random(40, heads, 1);
    cycles(300);
    if (copies_seen - copies_before != COPY_CREDIT_RESET || egress_credits != 0) begin
      fail($sformatf("credit stall: %0d copies sent on %0d credits", copies_seen - copies_before, COPY_CREDIT_RESET));
    end
    if (status_idle) begin
      fail("status_idle high with copies waiting");
    end
    copy_credit_hold = 0;
    drain(20000, "copy credit stall");

    // request credits withheld: exactly 12 requests are outstanding
    phase = "request credits withheld: exactly 12 requests are outstanding";
    grant_hold = 1;
    request_credit_hold = 1;
    requests_before = requests_seen;
    queue_random(30, heads, 1);
    cycles(100);
    if (requests_seen - requests_before != NODE_REQ_BUFFER || island_held != NODE_REQ_BUFFER) begin
      fail($sformatf("request stall: %0d requests on %0d credits", requests_seen - requests_before, NODE_REQ_BUFFER));
    end
    grant_hold = 0;
    request_credit_hold = 0;
    drain(20000, "request credit stall");

    // credits returned into a closed gate, one at a time
    phase = "credits returned into a closed gate, one at a time";
    clear_lists();
    heads.delete();
    for (int k = 0; k < 8; k++) begin
      heads.push_back(build_list(1, 8'hff, 1, 8));
    end
    request_credit_hold = 1;
    copy_credit_hold = 1;
    queue_random(10, heads, 1);
    drain(2000, "late credits");
    check_gate_closed(30, "late credits held");
    credit_spacing = 25;
    edges_before = gated_edges;
    request_credit_hold = 0;
    cycles(300);
    copy_credit_hold = 0;
    cycles(300);
    if (gated_edges - edges_before > 60) begin
      fail($sformatf("late credits: gate open for %0d edges", gated_edges - edges_before));
    end
    credit_spacing = 0;
    copy_credit_hold = 1;
    copies_before = copies_seen;
    queue_random(30, heads, 1);
    cycles(200);
    if (copies_seen - copies_before != COPY_CREDIT_RESET) begin
      fail($sformatf("late copy credits: %0d copies on %0d credits", copies_seen - copies_before, COPY_CREDIT_RESET));
    end
    copy_credit_hold = 0;
    drain(5000, "late copy credits");
    grant_hold = 1;
    request_credit_hold = 1;
    requests_before = requests_seen;
    queue_random(20, heads, 1);
    cycles(100);
    if (requests_seen - requests_before != NODE_REQ_BUFFER) begin
      fail($sformatf("late request credits: %0d requests", requests_seen - requests_before));
    end
    grant_hold = 0;
    request_credit_hold = 0;
    drain(5000, "late request credits");

    // credit counter loaded while idle
    phase = "credit counter loaded while idle";
    check_gate_closed(20, "before credit load");
    @(negedge clk);
    credit_load_value = 5;
    cycles(4);
    copy_credit_hold = 1;
    copies_before = copies_seen;
    queue_random(20, heads, 0);
    cycles(200);
    if (copies_seen - copies_before != 5) begin
      fail($sformatf("credit load: %0d copies on 5 credits", copies_seen - copies_before));
    end
    copy_credit_hold = 0;
    drain(5000, "credit load 5");
    @(negedge clk);
    credit_load_value = 63;
    cycles(4);
    copy_credit_hold = 1;
    copies_before = copies_seen;
    queue_random(80, heads, 0);
    cycles(400);
    if (copies_seen - copies_before != 63) begin
      fail($sformatf("credit load: %0d copies on 63 credits", copies_seen - copies_before));
    end
    copy_credit_hold = 0;
    drain(5000, "credit load 63");
    @(negedge clk);
    credit_load_value = COPY_CREDIT_RESET;
    cycles(4);

    // reset in mid-traffic, short and at the interface minimum
    phase = "reset in mid-traffic, short and at the interface minimum";
    clear_lists();
    heads.delete();
    for (int k = 0; k < 16; k++) begin
      heads.push_back(build_list($urandom_range(4, 1), 8'hff, 0, 6));
    end
    for (int round = 0; round < 2; round++) begin
      push_gap_permille = 100;
      island_stall_permille = 150;
      copy_credit_delay = 5;
      request_credit_delay = 3;
      departure_permille = 500;
      queue_random(300, heads, 1);
      cycles(200 + int'($urandom_range(100, 0)));
      apply_reset(round == 0 ? 3 : 64);
      cycles(2);
      queue_random(200, heads, 1);
      drain(40000, "after reset in traffic");
      set_quiet_knobs();
      check_gate_closed(30, "after reset in traffic");
    end
  endtask

  // Single-port nodes in banks 0 and 1, a descriptor offered every cycle,
  // credits returned at once.
  task automatic run_rate(input int list_nodes, input int latency);
    int heads [$];
    clear_lists();
    for (int k = 0; k < 64; k++) begin
      heads.push_back(build_list(list_nodes, 8'h03, 1, 64));
    end
    extra_latency = latency - BASE_LATENCY;
    queue_random(6000, heads, 1);
    @(negedge clk);
    window_start = edge_count + 1000;
    window_end = window_start + 4000;
    while (edge_count < window_end) begin
      cycles(1);
    end
    $display("RATE contexts %0d list_nodes %0d latency %0d copies_per_1000 %0d", WALK_CONTEXTS, list_nodes,
             latency, window_copies * 1000 / (window_end - window_start));
    drain(100000, "rate");
  endtask

  // MAIN
  initial begin
    string test;
    int list_nodes;
    int latency;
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
    busy_history[0] = '0;
    busy_history[1] = '0;
    idle_history = '1;
    clear_lists();
    cycles(8);
    rst_n = 1'b1;
    if (!$value$plusargs("test=%s", test)) begin
      test = "functional";
    end
    if (test == "rate") begin
      if (!$value$plusargs("list_nodes=%d", list_nodes)) begin
        list_nodes = 1;
      end
      if (!$value$plusargs("latency=%d", latency)) begin
        latency = BASE_LATENCY;
      end
      run_rate(list_nodes, latency);
    end else begin
      run_functional();
    end
    $display("pushes %0d completed %0d copies %0d requests %0d max request buffer %0d gated edges %0d of %0d",
             pushes_done, completed, copies_seen, requests_seen, max_island_held, gated_edges, edge_count);
    if (errors == 0) begin
      $display("PASS mre_pipe_unit_tb test=%s contexts=%0d", test, WALK_CONTEXTS);
    end else begin
      $display("FAIL mre_pipe_unit_tb test=%s contexts=%0d errors=%0d", test, WALK_CONTEXTS, errors);
    end
    $finish;
  end

endmodule
