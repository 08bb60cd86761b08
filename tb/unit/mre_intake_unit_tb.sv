module mre_intake_unit_tb;
  import mre_pkg::*;

  // Cycles from a push to the pipe's status_epoch_busy, as in the pipe
  // partition (input register, then status register).
  parameter int PIPE_VISIBLE = 2;
  parameter int SEED = 1;

  localparam int GROUPS = 1024;
  localparam int WAIT_LIMIT = 24;    // access latency under traffic, 16 plus its slots
  localparam int PUSH_LATENCY = 5;   // descriptor transfer edge to push register load edge

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset;
  logic ready_enable;

  always #1 clk = ~clk;

  mre_reset_sync u_reset_sync (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .test_mode    (1'b0),
    .ready_enable (ready_enable),
    .reset        (reset)
  );

  // DUT
  logic                    init_done = 1'b0;
  logic                    epoch = 1'b0;
  logic                    desc_valid = 1'b0;
  logic [DESC_W-1:0]       desc_data = '0;
  logic                    desc_ready_raw;
  logic                    desc_ready;
  logic                    set_valid;
  logic [HANDLE_W-1:0]     set_handle;
  logic [TOTAL_W-1:0]      set_count;
  logic                    set_ready = 1'b1;
  logic [PIPES-1:0]        push_valid;
  logic [PIPES*PUSH_W-1:0] push_data;
  logic [PIPES-1:0]        push_credit = '0;
  logic [2*PIPES-1:0]      pipe_epoch_busy = '0;
  logic                    access_valid = 1'b0;
  logic                    access_write = 1'b0;
  logic [GROUP_W-1:0]      access_index = '0;
  logic [ENTRY_W-1:0]      access_wdata = '0;
  logic                    access_done;
  logic [ENTRY_W-1:0]      access_rdata;
  logic                    drained;
  logic                    desc_accepted;
  logic                    desc_dropped;
  logic                    zero_total;

  mre_intake dut (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .ready_enable       (ready_enable),
    .init_done          (init_done),
    .epoch              (epoch),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_ready         (desc_ready_raw),
    .set_valid          (set_valid),
    .set_handle         (set_handle),
    .set_count          (set_count),
    .set_ready          (set_ready),
    .push_valid         (push_valid),
    .push_data          (push_data),
    .push_credit        (push_credit),
    .pipe_epoch_busy    (pipe_epoch_busy),
    .group_access_valid (access_valid),
    .group_access_write (access_write),
    .group_access_index (access_index),
    .group_access_wdata (access_wdata),
    .group_access_done  (access_done),
    .group_access_rdata (access_rdata),
    .drained            (drained),
    .desc_accepted      (desc_accepted),
    .desc_dropped       (desc_dropped),
    .zero_total         (zero_total)
  );

  assign desc_ready = desc_ready_raw & ready_enable;

  // SCOREBOARD STATE
  typedef struct {
    logic [HANDLE_W-1:0] handle;
    logic [GROUP_W-1:0]  group;
    logic [45:0]         data;
    logic                epoch;
    logic                epoch_known;
    logic [ENTRY_W-1:0]  old_entry;
    logic [ENTRY_W-1:0]  new_entry;
    bit                  two;        // read may see either entry
    int                  serial;     // table write it may see
    time                 taken;
    int                  accepted_at;
  } accepted_t;

  typedef struct {
    logic epoch;
    int   pushed;
    int   pop_at;
    int   done_at;
  } pipe_item_t;

  int               cycle = 0;
  int               errors = 0;
  logic [ENTRY_W-1:0] table_model [GROUPS];
  bit               write_pending = 0;
  int               write_group = 0;
  logic [ENTRY_W-1:0] write_value = '0;
  int               new_seen [GROUPS];
  int               write_serial = 0;
  int               send_count = 0;
  int               raced_old = 0;
  int               raced_new = 0;
  accepted_t        accepted [$];
  int               accept_count = 0;
  int               issue_count = 0;
  int               drop_count = 0;
  int               zero_count = 0;
  int               push_count [PIPES];
  pipe_item_t       pipe_queue [PIPES][$];
  pipe_item_t       pipe_walk [PIPES][$];
  int               outstanding [PIPES];
  int               peak_outstanding [PIPES];
  bit               hold_credits [PIPES];
  int               set_ready_percent = 100;
  int               traffic_percent = 0;
  bit               traffic_on = 0;
  int               group_low = 0;
  int               group_count = 1;
  int               stall_cycles = 0;
  logic             set_valid_last = 1'b0;
  logic             set_ready_last = 1'b0;
  logic [HANDLE_W-1:0] set_handle_last = '0;
  logic [TOTAL_W-1:0]  set_count_last = '0;
  int               handle_next = 0;
  bit               tag_pending = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // No seed is passed to $urandom here, since that would restart the stream
  // and make every run after the table setup the same.
  function automatic logic [ENTRY_W-1:0] make_entry(input int total, input int mask);
    logic [ENTRY_W-1:0] entry;
    entry = {$urandom(), $urandom()};
    entry[7:0] = 8'(total);
    entry[11:8] = 4'(mask);
    return entry;
  endfunction

  // DESCRIPTOR SOURCE
  // Valid is held with its data until the transfer.
  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      accepted_t item;
      item.handle = desc_data[13:0];
      item.group = desc_data[23:14];
      item.data = desc_data[45:0];
      item.epoch_known = 1'b0;
      item.epoch = 1'b0;
      item.old_entry = table_model[item.group];
      item.new_entry = table_model[item.group];
      item.two = 0;
      item.serial = write_serial;
      item.taken = $time;
      item.accepted_at = cycle;
      if (write_pending && write_group == int'(item.group)) begin
        item.new_entry = write_value;
        item.two = 1;
      end
      accepted.push_back(item);
      accept_count++;
    end
    if (!(desc_valid && !desc_ready)) begin
      if ((traffic_on && ($urandom % 100) < traffic_percent) || send_count > 0) begin
        logic [DESC_W-1:0] data;
        data = {$urandom(), $urandom()};
        data[13:0] = 14'(handle_next);
        data[23:14] = 10'(group_low + ($urandom % group_count));
        handle_next++;
        if (send_count > 0) begin
          send_count--;
        end
        desc_valid <= 1'b1;
        desc_data <= data;
      end else begin
        desc_valid <= 1'b0;
      end
    end
    if (traffic_on && desc_valid && !desc_ready && ready_enable && init_done) begin
      stall_cycles++;
    end
  end

  // The table read of a descriptor happens in the cycle after its transfer,
  // so its epoch is the one seen at the next edge.
  always @(posedge clk) begin
    for (int i = 0; i < accepted.size(); i++) begin
      if (!accepted[i].epoch_known && accepted[i].taken < $time) begin
        accepted[i].epoch_known = 1'b1;
        accepted[i].epoch = epoch;
      end
    end
  end

  // ISSUE MONITOR
  // A set register load marks the issue of the oldest accepted descriptor,
  // together with its drop pulses. Its pushes are matched when they appear,
  // and none may be loaded before the edge at which its set transfers. A push
  // seen at an edge was loaded at the edge before, so pushes are checked
  // before this edge's transfer is recorded.
  typedef struct {
    accepted_t           item;
    bit                  dropped;
    bit                  set_fits [2];   // old, new entry
    bit                  transferred;
    bit                  pushed;
  } issued_t;

  issued_t          issued [$];
  int               latency_low = 1000000;
  int               latency_high = 0;
  int               push_cycles = 0;
  int               transfer_count = 0;

  // Ordering of reads of a changing entry, once a descriptor's entry is known
  task automatic note_match(input accepted_t item, input bit matched_new);
    if (item.two && !matched_new && new_seen[item.group] == item.serial && item.old_entry != item.new_entry) begin
      fail($sformatf("group %0d read the old entry after an earlier descriptor read the new", item.group));
    end
    if (matched_new) begin
      new_seen[item.group] = item.serial;
    end
    if (item.two && item.old_entry != item.new_entry) begin
      if (matched_new) begin
        raced_new++;
      end else begin
        raced_old++;
      end
    end
  endtask

  function automatic logic [ENTRY_W-1:0] candidate(input accepted_t item, input int c);
    return (c == 0) ? item.old_entry : item.new_entry;
  endfunction

  always @(posedge clk) begin
    bit loaded;
    int push_latency;
    loaded = set_valid && !(set_valid_last && !set_ready_last);

    // Pushes, against the oldest descriptor that still owes them. A push that
    // comes with a set load left with or before the load.
    if (push_valid != '0) begin
      int index;
      index = -1;
      push_cycles++;
      foreach (issued[i]) begin
        if (index < 0 && !issued[i].dropped && !issued[i].pushed) begin
          index = i;
        end
      end
      if (index < 0 && loaded) begin
        fail($sformatf("push of handle %0d before its set transferred", push_data[13:0]));
      end else if (index < 0) begin
        fail($sformatf("push %b without an issued descriptor", push_valid));
      end else begin
        issued_t entry_state;
        bit matched;
        bit matched_new;
        entry_state = issued[index];
        if (!entry_state.transferred) begin
          fail($sformatf("push of handle %0d before its set transferred", entry_state.item.handle));
        end
        matched = 0;
        matched_new = 0;
        for (int c = 0; c < 2; c++) begin
          logic [ENTRY_W-1:0] entry;
          bit ok;
          entry = candidate(entry_state.item, c);
          ok = entry_state.set_fits[c] && (push_valid == entry[11:8]);
          for (int p = 0; p < PIPES; p++) begin
            logic [PUSH_W-1:0] push;
            push = push_data[p*PUSH_W +: PUSH_W];
            if (push_valid[p]) begin
              ok = ok && (push[13:0] == entry_state.item.handle);
              ok = ok && (push[24:14] == entry[12 + 11*p +: 11]);
              ok = ok && (push[38:25] == entry_state.item.data[37:24]);
              ok = ok && (push[43:39] == entry_state.item.data[42:38]);
              ok = ok && (push[46:44] == entry_state.item.data[45:43]);
              ok = ok && (push[47] == entry_state.item.epoch);
            end
          end
          if (ok && !matched) begin
            matched = 1;
            matched_new = (c == 1) && (entry_state.item.old_entry != entry_state.item.new_entry);
          end
        end
        if (!matched) begin
          fail($sformatf("push of handle %0d group %0d: push %b handle %0d", entry_state.item.handle,
                         entry_state.item.group, push_valid, push_data[13:0]));
        end else begin
          note_match(entry_state.item, matched_new);
        end
        // Transfer edge to push register load edge, the edge before this one
        push_latency = cycle - 1 - entry_state.item.accepted_at;
        if (push_latency < latency_low) begin
          latency_low = push_latency;
        end
        if (push_latency > latency_high) begin
          latency_high = push_latency;
        end
        issued[index].pushed = 1;
      end
    end

    // Set register loads
    if (set_valid_last && !set_ready_last) begin
      if (!set_valid || set_handle != set_handle_last || set_count != set_count_last) begin
        fail("set changed before its transfer");
      end
    end
    if (loaded) begin
      if (accepted.size() == 0) begin
        fail("set without an accepted descriptor");
      end else begin
        issued_t entry_state;
        bit any;
        entry_state.item = accepted.pop_front();
        entry_state.dropped = desc_dropped;
        entry_state.transferred = 0;
        entry_state.pushed = 0;
        any = 0;
        for (int c = 0; c < 2; c++) begin
          logic [ENTRY_W-1:0] entry;
          logic [7:0] total;
          logic [3:0] mask;
          bit drop;
          entry = candidate(entry_state.item, c);
          total = entry[7:0];
          mask = entry[11:8];
          drop = (total == 0) || (mask == 0);
          entry_state.set_fits[c] = (set_handle == entry_state.item.handle) && (set_count == (drop ? 8'd0 : total))
                                    && (desc_dropped == drop) && (zero_total == ((total == 0) && (mask != 0)));
          any = any || entry_state.set_fits[c];
        end
        if (!any) begin
          fail($sformatf("issue of handle %0d group %0d: set %0d/%0d drop %b zero %b", entry_state.item.handle,
                         entry_state.item.group, set_handle, set_count, desc_dropped, zero_total));
        end else if (desc_dropped) begin
          note_match(entry_state.item, !entry_state.set_fits[0]);
        end
        issued.push_back(entry_state);
        issue_count++;
        if (desc_dropped) begin
          drop_count++;
        end
        if (zero_total) begin
          zero_count++;
        end
      end
    end else if (desc_dropped || zero_total) begin
      fail("drop pulse without a new set");
    end

    // Set transfer at this edge, to the count partition
    if (set_valid && set_ready) begin
      int index;
      index = -1;
      foreach (issued[i]) begin
        if (index < 0 && !issued[i].transferred) begin
          index = i;
        end
      end
      if (index < 0) begin
        fail("set transfer without an issued descriptor");
      end else begin
        issued[index].transferred = 1;
        transfer_count++;
      end
    end

    while (issued.size() > 0 && issued[0].transferred && (issued[0].dropped || issued[0].pushed)) begin
      void'(issued.pop_front());
    end

    set_valid_last <= set_valid;
    set_ready_last <= set_ready;
    set_handle_last <= set_handle;
    set_count_last <= set_count;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // COUNT PARTITION MODEL
  always @(posedge clk) begin
    set_ready <= ($urandom % 100) < set_ready_percent;
  end

  // PIPE MODELS
  // A queue entry is popped some cycles after its push and returns its credit,
  // and the descriptor stays busy in its epoch for a short walk after that.
  always @(posedge clk) begin
    logic [PIPES-1:0] credit;
    logic [2*PIPES-1:0] busy;
    credit = '0;
    busy = '0;
    for (int p = 0; p < PIPES; p++) begin
      if (push_valid[p]) begin
        pipe_item_t item;
        item.epoch = push_data[p*PUSH_W + PUSH_EPOCH_BIT];
        item.pushed = cycle;
        item.pop_at = cycle + 3 + ($urandom % 6);
        item.done_at = 0;
        pipe_queue[p].push_back(item);
        outstanding[p]++;
        push_count[p]++;
        if (outstanding[p] > PIPE_QUEUE_DEPTH) begin
          fail($sformatf("pipe %0d queue overflow", p));
        end
        if (outstanding[p] > peak_outstanding[p]) begin
          peak_outstanding[p] = outstanding[p];
        end
      end
      if (!hold_credits[p] && pipe_queue[p].size() > 0 && pipe_queue[p][0].pop_at <= cycle) begin
        pipe_item_t item;
        item = pipe_queue[p].pop_front();
        item.done_at = cycle + 2 + ($urandom % 8);
        pipe_walk[p].push_back(item);
        credit[p] = 1'b1;
        outstanding[p]--;
      end
      while (pipe_walk[p].size() > 0 && pipe_walk[p][0].done_at <= cycle) begin
        void'(pipe_walk[p].pop_front());
      end
      foreach (pipe_queue[p][i]) begin
        if (pipe_queue[p][i].pushed <= cycle + 1 - PIPE_VISIBLE) begin
          busy[2*p + pipe_queue[p][i].epoch] = 1'b1;
        end
      end
      foreach (pipe_walk[p][i]) begin
        busy[2*p + pipe_walk[p][i].epoch] = 1'b1;
      end
    end
    push_credit <= credit;
    pipe_epoch_busy <= busy;
  end

  // DRAIN CHECK
  // Drained may be shown only if no descriptor of the previous epoch is left
  // between the descriptor port and the end of its walk.
  function automatic bit old_left(input logic old);
    foreach (accepted[i]) begin
      if (accepted[i].epoch_known && accepted[i].epoch == old) begin
        return 1;
      end
    end
    foreach (issued[i]) begin
      if (issued[i].item.epoch == old && !(issued[i].transferred && (issued[i].dropped || issued[i].pushed))) begin
        return 1;
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      foreach (pipe_queue[p][i]) begin
        if (pipe_queue[p][i].epoch == old) begin
          return 1;
        end
      end
      foreach (pipe_walk[p][i]) begin
        if (pipe_walk[p][i].epoch == old) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    if (!reset && drained && old_left(!epoch)) begin
      fail("drained shown while a descriptor of the previous epoch is left");
    end
  end

  // EVENT COUNTS
  int accepted_pulses = 0;

  always @(posedge clk) begin
    if (desc_accepted) begin
      accepted_pulses++;
    end
  end

  // TABLE ACCESS
  task automatic table_access(input bit write, input int index, input logic [ENTRY_W-1:0] wdata,
                              output logic [ENTRY_W-1:0] rdata, output int latency);
    @(posedge clk);
    access_valid <= 1'b1;
    access_write <= write;
    access_index <= 10'(index);
    access_wdata <= wdata;
    if (write) begin
      write_serial++;
      write_pending = 1;
      write_group = index;
      write_value = wdata;
    end
    latency = 0;
    do begin
      @(negedge clk);
      latency++;
      if (latency > 1000) begin
        fail("table access never completed");
        $display("FAIL mre_intake_unit_tb: %0d errors", errors);
        $finish;
      end
    end while (!access_done);
    rdata = access_rdata;
    @(posedge clk);
    access_valid <= 1'b0;
    if (write) begin
      table_model[index] = wdata;
      write_pending = 0;
    end
  endtask

  task automatic write_entry(input int index, input logic [ENTRY_W-1:0] wdata);
    logic [ENTRY_W-1:0] rdata;
    int latency;
    table_access(1, index, wdata, rdata, latency);
  endtask

  task automatic check_entry(input int index);
    logic [ENTRY_W-1:0] rdata;
    int latency;
    table_access(0, index, '0, rdata, latency);
    if (rdata !== table_model[index]) begin
      fail($sformatf("group %0d read %h, expected %h", index, rdata, table_model[index]));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic settle();
    traffic_on = 0;
    for (int p = 0; p < PIPES; p++) begin
      hold_credits[p] = 0;
    end
    set_ready_percent = 100;
    wait_cycles(20);
    for (int i = 0; i < 2000 && (accepted.size() != 0 || issued.size() != 0
                                 || outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3] != 0); i++) begin
      @(posedge clk);
    end
    wait_cycles(20);
    if (accepted.size() != 0 || issued.size() != 0) begin
      fail($sformatf("%0d descriptors left in the intake", accepted.size() + issued.size()));
    end
    for (int p = 0; p < PIPES; p++) begin
      if (outstanding[p] != 0 || pipe_queue[p].size() != 0) begin
        fail($sformatf("pipe %0d has %0d outstanding", p, outstanding[p]));
      end
    end
  endtask

  // TESTS
  int latency;
  int worst_latency;
  int start_count;
  int start_transfers;
  logic [ENTRY_W-1:0] rdata;

  initial begin
    void'($urandom(SEED));
    for (int g = 0; g < GROUPS; g++) begin
      table_model[g] = '0;
      new_seen[g] = -1;
    end
    for (int p = 0; p < PIPES; p++) begin
      hold_credits[p] = 0;
      outstanding[p] = 0;
      peak_outstanding[p] = 0;
      push_count[p] = 0;
    end

    // Reset, then count initialization
    wait_cycles(70);
    rst_n <= 1'b1;
    wait_cycles(30);
    if (desc_ready_raw) begin
      fail("desc_ready high before count initialization");
    end
    init_done <= 1'b1;
    wait_cycles(3);
    if (!desc_ready) begin
      fail("desc_ready low after count initialization");
    end

    // Table contents, including empty rows in use
    for (int g = 0; g < 64; g++) begin
      write_entry(g, make_entry(1 + ($urandom % 255), 1 + ($urandom % 15)));
    end
    write_entry(64, make_entry(0, 4'b0001));    // zero total, pipe 0
    write_entry(65, make_entry(5, 4'b0000));    // empty mask
    write_entry(66, make_entry(0, 4'b0000));    // both
    write_entry(67, make_entry(0, 4'b1111));    // zero total, every pipe
    write_entry(68, make_entry(7, 4'b1111));
    for (int g = 0; g < 70; g++) begin
      check_entry(g);
    end
    check_entry(500);
    $display("table programmed and read back");

    // A single descriptor into the idle intake
    group_low = 0;
    group_count = 1;
    send_count = 1;
    settle();
    if (issue_count != 1) begin
      fail($sformatf("single descriptor gave %0d issues", issue_count));
    end
    $display("descriptor to push: %0d cycles", latency_low);
    if (latency_low != PUSH_LATENCY || latency_high != PUSH_LATENCY) begin
      fail($sformatf("descriptor to push took %0d cycles, expected %0d", latency_high, PUSH_LATENCY));
    end

    // One descriptor per cycle
    start_count = accept_count;
    stall_cycles = 0;
    group_low = 0;
    group_count = 64;
    traffic_percent = 100;
    traffic_on = 1;
    wait_cycles(2000);
    traffic_on = 0;
    $display("full rate: %0d accepted in 2000 cycles, %0d stalled cycles", accept_count - start_count, stall_cycles);
    if (stall_cycles != 0) begin
      fail("intake stalled with no back-pressure");
    end
    settle();
    if (latency_high != PUSH_LATENCY) begin
      fail($sformatf("descriptor to push took up to %0d cycles at full rate", latency_high));
    end

    // Drops and zero totals
    start_count = drop_count;
    group_low = 64;
    group_count = 5;
    traffic_on = 1;
    wait_cycles(500);
    settle();
    $display("drops: %0d dropped, %0d zero totals", drop_count - start_count, zero_count);
    if (zero_count == 0 || drop_count == start_count) begin
      fail("no drop or zero total seen");
    end

    // set_ready stalls
    group_low = 0;
    group_count = 69;
    set_ready_percent = 40;
    traffic_on = 1;
    wait_cycles(2000);
    settle();

    // set_ready low for 40 cycles while the set register holds pushes. The
    // settings change at a falling edge, so set_ready is low from the next
    // rising edge, and a push loaded at that edge is still seen one edge later.
    group_low = 0;
    group_count = 64;
    traffic_percent = 100;
    traffic_on = 1;
    wait_cycles(200);
    @(negedge clk);
    set_ready_percent = 0;
    repeat (2) @(negedge clk);
    start_count = push_cycles;
    start_transfers = transfer_count;
    repeat (38) @(negedge clk);
    begin
      bit held;
      held = 0;
      foreach (issued[i]) begin
        held = held || (!issued[i].dropped && !issued[i].pushed);
      end
      $display("set_ready low 40 cycles: %0d pushes, %0d set transfers, %0d descriptors held",
               push_cycles - start_count, transfer_count - start_transfers, issued.size() + accepted.size());
      if (push_cycles != start_count || transfer_count != start_transfers) begin
        fail("push or set transfer while set_ready was low");
      end
      if (!held || !set_valid) begin
        fail("no push held in the set register while set_ready was low");
      end
      if (desc_ready) begin
        fail("desc_ready high with the set register held");
      end
    end
    set_ready_percent = 100;
    wait_cycles(200);
    settle();

    // Credit stalls: pipe 2 holds every credit, then all pipes hold at random
    group_low = 68;
    group_count = 1;
    traffic_on = 1;
    hold_credits[2] = 1;
    wait_cycles(600);
    if (peak_outstanding[2] != PIPE_QUEUE_DEPTH) begin
      fail($sformatf("pipe 2 peak %0d, expected %0d", peak_outstanding[2], PIPE_QUEUE_DEPTH));
    end
    if (desc_ready) begin
      fail("desc_ready high with pipe 2 out of credits");
    end
    hold_credits[2] = 0;
    group_low = 0;
    group_count = 69;
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < PIPES; p++) begin
        hold_credits[p] = ($urandom % 3) == 0;
      end
      wait_cycles(50 + ($urandom % 100));
    end
    settle();

    // Table writes under full traffic, to rows the traffic reads
    group_low = 0;
    group_count = 16;
    traffic_percent = 100;
    traffic_on = 1;
    wait_cycles(20);
    worst_latency = 0;
    for (int i = 0; i < 30; i++) begin
      int g;
      g = $urandom % 16;
      table_access(1, g, make_entry(1 + ($urandom % 255), 1 + ($urandom % 15)), rdata, latency);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      table_access(0, $urandom % 16, '0, rdata, latency);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      wait_cycles($urandom % 8);
    end
    $display("table access under traffic: worst latency %0d cycles, %0d racing reads saw the old entry and %0d the new",
             worst_latency, raced_old, raced_new);
    if (worst_latency > WAIT_LIMIT) begin
      fail("table access waited too long");
    end
    traffic_on = 0;
    settle();
    for (int g = 0; g < 16; g++) begin
      check_entry(g);
    end

    // Epoch change and drain under traffic with slow pipes and set_ready stalls
    group_low = 0;
    group_count = 69;
    set_ready_percent = 60;
    traffic_on = 1;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(200);
      hold_credits[i % PIPES] = 1;
      epoch <= !epoch;
      wait_cycles(100);
      hold_credits[i % PIPES] = 0;
    end
    traffic_on = 0;
    set_ready_percent = 100;
    begin
      int waited;
      waited = 0;
      while (!drained && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (!drained) begin
        fail("drained not shown after the traffic stopped");
      end
      $display("drained %0d cycles after the traffic stopped", waited);
    end
    settle();
    epoch <= !epoch;
    wait_cycles(3);
    if (!drained) begin
      fail("drained not shown at once with nothing in flight");
    end

    // The last descriptors of an epoch stay in the intake after the pipes have
    // finished every other one, so drained depends on them alone. One is held
    // in the set register, and a second one also in the queue.
    for (int held = 1; held <= 2; held++) begin
      int waited;
      group_low = 68;
      group_count = 1;
      set_ready_percent = 0;
      send_count = held;
      wait_cycles(10);
      epoch <= !epoch;
      wait_cycles(40);
      if (drained) begin
        fail($sformatf("drained shown with %0d descriptors of the previous epoch held", held));
      end
      set_ready_percent = 100;
      waited = 0;
      while (!drained && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (!drained) begin
        fail("drained not shown after the held descriptors finished");
      end
      settle();
    end

    // Reset in the middle of traffic
    traffic_on = 1;
    wait_cycles(100);
    rst_n <= 1'b0;
    init_done <= 1'b0;
    wait_cycles(2);
    traffic_on = 0;
    wait_cycles(64);
    accepted.delete();
    issued.delete();
    for (int p = 0; p < PIPES; p++) begin
      pipe_queue[p].delete();
      pipe_walk[p].delete();
      outstanding[p] = 0;
    end
    rst_n <= 1'b1;
    wait_cycles(10);
    init_done <= 1'b1;
    traffic_on = 1;
    wait_cycles(500);
    settle();

    $display("accepted %0d, issued %0d, dropped %0d, pushes %0d %0d %0d %0d", accept_count, issue_count,
             drop_count, push_count[0], push_count[1], push_count[2], push_count[3]);
    if (errors == 0) begin
      $display("PASS mre_intake_unit_tb");
    end else begin
      $display("FAIL mre_intake_unit_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
