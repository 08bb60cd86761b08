// Unit testbench of the APB slave and its core side, with behavioural table ports.
`timescale 1ps/1ps

module mre_apb_unit_tb;

  // RUN SETTINGS
  int unsigned pclk_ps = 10000;
  int unsigned clk_ps = 833;
  int unsigned phase_ps = 0;
  int unsigned seed = 1;
  int unsigned sweep_step_ps = 293;

  localparam logic [15:0] STATUS = 16'h8000;
  localparam logic [15:0] ERROR = 16'h8004;
  localparam logic [15:0] EPOCH = 16'h8008;
  localparam logic [15:0] COPY_CREDIT = 16'h8010;
  localparam logic [15:0] DESC_COUNT = 16'h8020;
  localparam logic [15:0] DROP_COUNT = 16'h8024;
  localparam logic [15:0] FREE_COUNT = 16'h8028;
  localparam logic [15:0] COPY_COUNT = 16'h8030;

  int errors = 0;
  int checks = 0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  bit   clocks_started = 0;

  initial begin
    void'($value$plusargs("pclk_ps=%d", pclk_ps));
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep_step_ps=%d", sweep_step_ps));
    void'($urandom(seed));
    clocks_started = 1;
    fork
      forever begin
        #(clk_ps / 2);
        clk = 1'b1;
        #(clk_ps - clk_ps / 2);
        clk = 1'b0;
      end
      begin
        #(phase_ps);
        forever begin
          #(pclk_ps / 2);
          pclk = 1'b1;
          #(pclk_ps - pclk_ps / 2);
          pclk = 1'b0;
        end
      end
    join_none
  end

  int unsigned rst_length_ps;
  int unsigned preset_length_ps;

  // DESIGN UNDER TEST
  logic        rst;
  logic        core_ready_enable;

  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [15:0] apb_addr = 16'd0;
  logic [31:0] apb_wdata = 32'd0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic        bridge_req;
  logic [15:2] bridge_addr;
  logic        bridge_write;
  logic        bridge_pair_error;
  logic [63:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_error;
  logic        apb_reset;

  logic        group_access_valid;
  logic        group_access_write;
  logic [9:0]  group_access_index;
  logic [63:0] group_access_wdata;
  logic        group_access_done = 1'b0;
  logic [63:0] group_access_rdata = 64'd0;
  logic        node_access_valid;
  logic        node_access_write;
  logic [10:0] node_access_index;
  logic [63:0] node_access_wdata;
  logic        node_access_done = 1'b0;
  logic [63:0] node_access_rdata = 64'd0;

  logic        init_done = 1'b0;
  logic [3:0]  pipe_idle = 4'd0;
  logic        drained = 1'b0;
  logic        zero_total = 1'b0;
  logic        dec_zero = 1'b0;
  logic        dec_overflow = 1'b0;
  logic        desc_accepted = 1'b0;
  logic        desc_dropped = 1'b0;
  logic [3:0]  free_transfers = 4'd0;
  logic [3:0]  copy_sent = 4'd0;
  logic        epoch;
  logic [3:0]  credit_load;
  logic [23:0] credit_value;

  mre_reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .test_mode    (test_mode),
    .ready_enable (core_ready_enable),
    .reset        (rst)
  );

  mre_apb_slave u_slave (
    .pclk              (pclk),
    .presetn           (presetn),
    .test_mode         (test_mode),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_addr          (apb_addr),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .bridge_req        (bridge_req),
    .bridge_addr       (bridge_addr),
    .bridge_write      (bridge_write),
    .bridge_pair_error (bridge_pair_error),
    .bridge_wdata      (bridge_wdata),
    .bridge_ack        (bridge_ack),
    .bridge_rdata      (bridge_rdata),
    .bridge_error      (bridge_error),
    .apb_reset         (apb_reset),
    .core_reset        (rst)
  );

  mre_apb_core u_core (
    .clk                (clk),
    .rst                (rst),
    .ready_enable       (core_ready_enable),
    .scan_en            (scan_en),
    .bridge_req         (bridge_req),
    .bridge_addr        (bridge_addr),
    .bridge_write       (bridge_write),
    .bridge_pair_error  (bridge_pair_error),
    .bridge_wdata       (bridge_wdata),
    .bridge_ack         (bridge_ack),
    .bridge_rdata       (bridge_rdata),
    .bridge_error       (bridge_error),
    .apb_reset          (apb_reset),
    .group_access_valid (group_access_valid),
    .group_access_write (group_access_write),
    .group_access_index (group_access_index),
    .group_access_wdata (group_access_wdata),
    .group_access_done  (group_access_done),
    .group_access_rdata (group_access_rdata),
    .node_access_valid  (node_access_valid),
    .node_access_write  (node_access_write),
    .node_access_index  (node_access_index),
    .node_access_wdata  (node_access_wdata),
    .node_access_done   (node_access_done),
    .node_access_rdata  (node_access_rdata),
    .init_done          (init_done),
    .pipe_idle          (pipe_idle),
    .drained            (drained),
    .zero_total         (zero_total),
    .dec_zero           (dec_zero),
    .dec_overflow       (dec_overflow),
    .desc_accepted      (desc_accepted),
    .desc_dropped       (desc_dropped),
    .free_transfers     (free_transfers),
    .copy_sent          (copy_sent),
    .epoch              (epoch),
    .credit_load        (credit_load),
    .credit_value       (credit_value)
  );

  // CHECKS
  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 40) begin
      $display("too many errors");
      $finish;
    end
  endtask

  task automatic expect_value(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s: got %h, expected %h", what, got, want));
    end
  endtask

  // BEHAVIOURAL TABLE PORTS
  // Each port takes 1 to 25 cycles, and the intake's reset drops an access in flight.
  logic        rst_last = 1'b0;
  logic [63:0] group_memory [1024];

  always @(posedge clk) begin
    rst_last <= rst;
  end

  logic [63:0] node_memory [2048];
  logic [63:0] group_expected [1024];
  logic [63:0] node_expected [2048];
  int unsigned group_writes = 0;
  int unsigned node_writes = 0;
  int unsigned table_accesses = 0;
  longint      last_write_done_time = 0;
  int unsigned latency_limit = 25;

  bit          group_active = 0;
  logic        group_done_last = 1'b0;
  int unsigned group_delay = 0;
  logic        group_held_write;
  logic [9:0]  group_held_index;
  logic [63:0] group_held_wdata;

  always @(posedge clk) begin
    group_access_done <= 1'b0;
    group_done_last <= group_access_done;
    if (rst) begin
      group_active <= 0;
      if (group_access_valid & rst_last) begin
        fail("group access valid in reset");
      end
    end else if (group_active) begin
      checks++;
      if (!group_access_valid | group_access_write !== group_held_write | group_access_index !== group_held_index
          | (group_held_write & group_access_wdata !== group_held_wdata)) begin
        fail("group access changed before done");
      end
      if (group_delay == 0) begin
        group_active <= 0;
        group_access_done <= 1'b1;
        if (group_held_write) begin
          group_memory[group_held_index] = group_held_wdata;
          group_writes++;
          last_write_done_time = $time;
        end else begin
          group_access_rdata <= group_memory[group_held_index];
        end
      end else begin
        group_delay <= group_delay - 1;
      end
    end else if (group_access_valid & !group_access_done) begin
      if (group_done_last) begin
        fail("group access valid in the cycle after done");
      end
      if (node_access_valid) begin
        fail("both table ports valid");
      end
      group_active <= 1;
      group_delay <= $urandom_range(0, latency_limit - 1);
      group_held_write <= group_access_write;
      group_held_index <= group_access_index;
      group_held_wdata <= group_access_wdata;
      table_accesses++;
    end
  end

  bit          node_active = 0;
  logic        node_done_last = 1'b0;
  int unsigned node_delay = 0;
  logic        node_held_write;
  logic [10:0] node_held_index;
  logic [63:0] node_held_wdata;

  always @(posedge clk) begin
    node_access_done <= 1'b0;
    node_done_last <= node_access_done;
    if (rst) begin
      node_active <= 0;
      if (node_access_valid & rst_last) begin
        fail("node access valid in reset");
      end
    end else if (node_active) begin
      checks++;
      if (!node_access_valid | node_access_write !== node_held_write | node_access_index !== node_held_index
          | (node_held_write & node_access_wdata !== node_held_wdata)) begin
        fail("node access changed before done");
      end
      if (node_delay == 0) begin
        node_active <= 0;
        node_access_done <= 1'b1;
        if (node_held_write) begin
          node_memory[node_held_index] = node_held_wdata;
          node_writes++;
          last_write_done_time = $time;
        end else begin
          node_access_rdata <= node_memory[node_held_index];
        end
      end else begin
        node_delay <= node_delay - 1;
      end
    end else if (node_access_valid & !node_access_done) begin
      if (node_done_last) begin
        fail("node access valid in the cycle after done");
      end
      node_active <= 1;
      node_delay <= $urandom_range(0, latency_limit - 1);
      node_held_write <= node_access_write;
      node_held_index <= node_access_index;
      node_held_wdata <= node_access_wdata;
      table_accesses++;
    end
  end

  // EVENT SOURCES
  // Reference counts follow the edge at which the core captures each pulse.
  bit          events_on = 0;
  logic [3:0]  single_copy = 4'd0;
  int unsigned event_percent = 50;
  logic [31:0] desc_reference = 0;
  logic [31:0] drop_reference = 0;
  logic [31:0] free_reference = 0;
  logic [31:0] copy_reference [4] = '{default: 0};

  function automatic logic [2:0] ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  function automatic bit chance(input int unsigned percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      desc_reference <= desc_reference + 32'(desc_accepted);
      drop_reference <= drop_reference + 32'(desc_dropped);
      free_reference <= free_reference + 32'(ones(free_transfers));
      for (int p = 0; p < 4; p++) begin
        copy_reference[p] <= copy_reference[p] + 32'(copy_sent[p]);
      end
    end
    if (events_on) begin
      desc_accepted <= chance(event_percent);
      desc_dropped <= chance(event_percent / 4);
      for (int k = 0; k < 4; k++) begin
        free_transfers[k] <= chance(event_percent);
        copy_sent[k] <= chance(event_percent);
      end
    end else begin
      desc_accepted <= 1'b0;
      desc_dropped <= 1'b0;
      free_transfers <= 4'd0;
      copy_sent <= single_copy;
    end
  end

  // MONITORS
  int unsigned credit_loads [4] = '{default: 0};
  int unsigned core_starts = 0;
  int unsigned gated_edges = 0;
  int unsigned carry_stalls = 0;
  int unsigned preset_edges = 0;
  logic        ready_last = 1'b0;
  logic        request_last = 1'b0;
  logic [81:0] payload_last;
  logic        ack_last = 1'b0;
  logic [32:0] response_last;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (credit_load[p]) begin
        credit_loads[p]++;
      end
    end
    if (u_core.start) begin
      core_starts++;
    end
    if (u_core.dispatch & !u_core.command_table & (|u_core.carry_pending)) begin
      carry_stalls++;
    end
    if (ack_last & bridge_ack & {bridge_error, bridge_rdata} !== response_last) begin
      fail("response changed while acknowledged");
    end
    ack_last <= bridge_ack;
    response_last <= {bridge_error, bridge_rdata};
  end

  always @(posedge u_core.gated_clk) begin
    gated_edges++;
  end

  // APB rules seen at each pclk edge: ready is one cycle long, only in an
  // access phase, and low from the second edge after presetn falls.
  always @(posedge pclk) begin
    if (!presetn) begin
      preset_edges <= preset_edges + 1;
    end else begin
      preset_edges <= 0;
    end
    if (apb_ready & ready_last) begin
      fail("apb_ready high for two cycles");
    end
    if (apb_ready & presetn & preset_edges == 0 & !(apb_sel & apb_enable)) begin
      fail("apb_ready outside an access phase");
    end
    if (apb_ready & !presetn & preset_edges >= 2) begin
      fail("apb_ready high while presetn is asserted");
    end
    if (request_last & bridge_req & {bridge_addr, bridge_write, bridge_pair_error, bridge_wdata} !== payload_last) begin
      fail("request payload changed while the request is up");
    end
    ready_last <= apb_ready;
    request_last <= bridge_req;
    payload_last <= {bridge_addr, bridge_write, bridge_pair_error, bridge_wdata};
  end

  // TRANSFER MONITOR
  // The slave may start a transfer in its setup phase, or in its access phase
  // when the setup phase fell inside presetn, and only once. A transfer may
  // complete only after that start and once the slave is done with it, so a
  // ready left over from an earlier transfer cannot complete a new one. A start
  // term raised while the slave is held in reset takes no effect.
  bit          transfer_open = 0;
  int unsigned transfer_starts = 0;
  bit          completed_last = 0;
  int unsigned transfers_completed = 0;
  int unsigned back_to_back = 0;
  int unsigned access_phase_starts = 0;

  always @(posedge pclk) begin
    bit          setup_phase;
    bit          access_phase;
    bit          completing;
    bit          slave_start;
    int unsigned starts;
    setup_phase = apb_sel & !apb_enable;
    access_phase = apb_sel & apb_enable;
    completing = access_phase & apb_ready;
    slave_start = u_slave.start & !u_slave.reset;
    starts = setup_phase ? 0 : transfer_starts;

    if (access_phase & !transfer_open) begin
      fail("master access phase without a setup phase");
    end
    if (slave_start) begin
      if (!setup_phase & !(access_phase & transfer_open)) begin
        fail("slave started an access the master did not make");
      end else if (starts != 0) begin
        fail("slave started one transfer twice");
      end
      if (access_phase) begin
        access_phase_starts++;
      end
      starts++;
    end

    if (completing) begin
      checks++;
      transfers_completed++;
      if (starts != 1) begin
        fail("transfer completed without a start in the slave");
      end
      if (u_slave.busy) begin
        fail("transfer completed while the slave is busy with it");
      end
    end
    if (setup_phase & completed_last) begin
      back_to_back++;
    end

    transfer_open <= apb_sel & !completing;
    transfer_starts <= starts;
    completed_last <= completing;
  end

  // APB MASTER
  // Signals change at the falling edge of pclk. The access ends early when presetn falls.
  // A call made at the end time of a completed access puts its setup phase in
  // the cycle right after the completing cycle, with apb_sel held high.
  longint      apb_end_time = -1;
  bit          apb_end_completed = 0;
  int unsigned chained_calls = 0;

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted,
                            input bit immediate = 0);
    int cycles;
    aborted = 0;
    rdata = 32'd0;
    error = 1'b0;
    if (!immediate & $time != apb_end_time) begin
      @(negedge pclk);
    end else if (!immediate & apb_end_completed) begin
      chained_calls++;
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    @(negedge pclk);
    apb_enable = 1'b1;
    cycles = 0;
    while (!apb_ready & presetn) begin
      @(negedge pclk);
      cycles++;
      if (cycles > 400) begin
        $display("%0t FATAL apb access to %h never completed", $time, addr);
        $finish;
      end
    end
    if (!presetn) begin
      aborted = 1;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end else begin
      rdata = apb_rdata;
      error = apb_slverr;
      @(negedge pclk);
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
    apb_end_time = $time;
    apb_end_completed = !aborted;
  endtask

  task automatic apb_write_expect(input logic [15:0] addr, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1'b1, addr, wdata, rdata, error, aborted);
    expect_value($sformatf("slverr of write %h", addr), 64'(error), 64'(expect_error));
  endtask

  task automatic apb_read_expect(input logic [15:0] addr, input logic [31:0] want, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1'b0, addr, 32'd0, rdata, error, aborted);
    expect_value($sformatf("slverr of read %h", addr), 64'(error), 64'(expect_error));
    expect_value($sformatf("read %h", addr), 64'(rdata), 64'(want));
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] rdata);
    bit error;
    bit aborted;
    apb_access(1'b0, addr, 32'd0, rdata, error, aborted);
    expect_value($sformatf("slverr of read %h", addr), 64'(error), 64'd0);
  endtask

  // REFERENCE OF THE REGISTERS
  logic       epoch_reference = 1'b0;
  logic [3:0] error_reference = 4'd0;
  logic [5:0] credit_reference [4] = '{default: 6'd16};

  task automatic core_reset_reference();
    epoch_reference = 1'b0;
    error_reference = 4'd0;
    for (int p = 0; p < 4; p++) begin
      credit_reference[p] = 6'd16;
    end
    desc_reference = 0;
    drop_reference = 0;
    free_reference = 0;
    for (int p = 0; p < 4; p++) begin
      copy_reference[p] = 0;
    end
  endtask

  function automatic logic [15:0] entry_address(input bit node, input int index, input bit high);
    return (node ? 16'h4000 : 16'h0000) + 16'(index * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [63:0] expected_entry(input bit node, input int index);
    return node ? node_expected[index] : group_expected[index];
  endfunction

  task automatic set_expected_entry(input bit node, input int index, input logic [63:0] value);
    if (node) begin
      node_expected[index] = value;
    end else begin
      group_expected[index] = value;
    end
  endtask

  function automatic logic [63:0] memory_entry(input bit node, input int index);
    return node ? node_memory[index] : group_memory[index];
  endfunction

  task automatic check_entry(input bit node, input int index);
    logic [63:0] want;
    want = expected_entry(node, index);
    apb_read_expect(entry_address(node, index, 1'b0), want[31:0], 1'b0);
    apb_read_expect(entry_address(node, index, 1'b1), want[63:32], 1'b0);
  endtask

  task automatic check_tables();
    for (int g = 0; g < 1024; g++) begin
      if (group_memory[g] !== group_expected[g]) begin
        fail($sformatf("group entry %0d is %h, expected %h", g, group_memory[g], group_expected[g]));
      end
    end
    for (int n = 0; n < 2048; n++) begin
      if (node_memory[n] !== node_expected[n]) begin
        fail($sformatf("node %0d is %h, expected %h", n, node_memory[n], node_expected[n]));
      end
    end
    checks++;
  endtask

  // Writes a whole entry as a pair and checks the write with both reads.
  task automatic write_entry(input bit node, input int index, input logic [63:0] value);
    apb_write_expect(entry_address(node, index, 1'b0), value[31:0], 1'b0);
    apb_write_expect(entry_address(node, index, 1'b1), value[63:32], 1'b0);
    set_expected_entry(node, index, value);
  endtask

  task automatic check_registers();
    apb_read_expect(ERROR, 32'(error_reference), 1'b0);
    apb_read_expect(EPOCH, {30'd0, drained, epoch_reference}, 1'b0);
    expect_value("epoch output", 64'(epoch), 64'(epoch_reference));
    for (int p = 0; p < 4; p++) begin
      apb_read_expect(COPY_CREDIT + 16'(4 * p), 32'(credit_reference[p]), 1'b0);
      expect_value($sformatf("credit_value %0d", p), 64'(credit_value[6 * p +: 6]), 64'(credit_reference[p]));
    end
  endtask

  task automatic settle_events();
    events_on = 0;
    repeat (8) @(posedge clk);
  endtask

  task automatic check_counters();
    apb_read_expect(DESC_COUNT, desc_reference, 1'b0);
    apb_read_expect(DROP_COUNT, drop_reference, 1'b0);
    apb_read_expect(FREE_COUNT, free_reference, 1'b0);
    for (int p = 0; p < 4; p++) begin
      apb_read_expect(COPY_COUNT + 16'(4 * p), copy_reference[p], 1'b0);
    end
  endtask

  task automatic pulse_errors(input logic [2:0] which);
    @(posedge clk);
    zero_total <= which[0];
    dec_zero <= which[1];
    dec_overflow <= which[2];
    @(posedge clk);
    zero_total <= 1'b0;
    dec_zero <= 1'b0;
    dec_overflow <= 1'b0;
    error_reference |= {1'b0, which};
  endtask

  task automatic wait_core_ready();
    while (rst) begin
      @(posedge clk);
    end
    repeat (3) @(posedge pclk);
  endtask

  // TEST: TABLES
  task automatic test_tables();
    logic [63:0] value;
    int index;
    $display("%0t tables", $time);
    for (int k = 0; k < 40; k++) begin
      bit node;
      node = k[0];
      index = node ? $urandom_range(0, 2047) : $urandom_range(0, 1023);
      value = {$urandom, $urandom};
      write_entry(node, index, value);
      check_entry(node, index);
    end
    write_entry(1'b0, 0, 64'h0123_4567_89ab_cdef);
    write_entry(1'b0, 1023, 64'hfedc_ba98_7654_3210);
    write_entry(1'b1, 0, 64'h1111_2222_3333_4444);
    write_entry(1'b1, 2047, 64'h5555_6666_7777_8888);
    check_entry(1'b0, 0);
    check_entry(1'b0, 1023);
    check_entry(1'b1, 0);
    check_entry(1'b1, 2047);
    check_tables();
  endtask

  // TEST: PAIR RULES
  task automatic test_pairs();
    logic [63:0] value;
    $display("%0t pairs", $time);
    apb_write_expect(ERROR, 32'hf, 1'b0);
    error_reference = 4'd0;

    // low 5, low 9, high 5, high 9
    apb_write_expect(entry_address(1'b0, 5, 1'b0), 32'h0505_0505, 1'b0);
    apb_write_expect(entry_address(1'b0, 9, 1'b0), 32'h0909_0909, 1'b0);
    apb_write_expect(entry_address(1'b0, 5, 1'b1), 32'h5050_5050, 1'b1);
    error_reference[3] = 1'b1;
    apb_read_expect(ERROR, 32'h8, 1'b0);
    apb_write_expect(entry_address(1'b0, 9, 1'b1), 32'h9090_9090, 1'b0);
    group_expected[9] = 64'h9090_9090_0909_0909;
    check_entry(1'b0, 5);
    check_entry(1'b0, 9);

    // a commit clears the staged word
    apb_write_expect(entry_address(1'b0, 9, 1'b1), 32'h9999_9999, 1'b1);
    check_entry(1'b0, 9);

    // W1C leaves other flags alone
    pulse_errors(3'b101);
    apb_read_expect(ERROR, 32'(error_reference), 1'b0);
    apb_write_expect(ERROR, 32'h8, 1'b0);
    error_reference[3] = 1'b0;
    apb_read_expect(ERROR, 32'(error_reference), 1'b0);
    apb_write_expect(ERROR, 32'h1, 1'b0);
    error_reference[0] = 1'b0;
    apb_read_expect(ERROR, 32'(error_reference), 1'b0);
    apb_write_expect(ERROR, 32'hffff_fff0, 1'b0);
    apb_read_expect(ERROR, 32'(error_reference), 1'b0);
    apb_write_expect(ERROR, 32'h4, 1'b0);
    error_reference = 4'd0;

    // high without low
    apb_write_expect(entry_address(1'b1, 300, 1'b1), 32'hdead_beef, 1'b1);
    error_reference[3] = 1'b1;
    check_entry(1'b1, 300);

    // the other table at the same index
    apb_write_expect(entry_address(1'b0, 17, 1'b0), 32'h1717_1717, 1'b0);
    apb_write_expect(entry_address(1'b1, 17, 1'b1), 32'h7171_7171, 1'b1);
    check_entry(1'b1, 17);
    check_entry(1'b0, 17);

    // node index bit 10 takes part in the match
    apb_write_expect(entry_address(1'b1, 1041, 1'b0), 32'h1041_1041, 1'b0);
    apb_write_expect(entry_address(1'b1, 17, 1'b1), 32'h7171_7171, 1'b1);
    apb_write_expect(entry_address(1'b1, 1041, 1'b1), 32'h4101_4101, 1'b0);
    node_expected[1041] = 64'h4101_4101_1041_1041;
    check_entry(1'b1, 1041);

    // a second low word replaces the first, reads and registers leave it staged
    apb_write_expect(entry_address(1'b1, 33, 1'b0), 32'haaaa_aaaa, 1'b0);
    apb_write_expect(entry_address(1'b1, 33, 1'b0), 32'hbbbb_bbbb, 1'b0);
    check_entry(1'b1, 33);
    apb_read_expect(STATUS, {26'd0, drained, pipe_idle, init_done}, 1'b0);
    apb_write_expect(COPY_CREDIT, 32'd16, 1'b0);
    apb_write_expect(entry_address(1'b1, 33, 1'b1), 32'hcccc_cccc, 1'b0);
    node_expected[33] = 64'hcccc_cccc_bbbb_bbbb;
    check_entry(1'b1, 33);

    // a low word of another entry after a low word, then the first high fails
    value = {$urandom, $urandom};
    apb_write_expect(entry_address(1'b1, 40, 1'b0), value[31:0], 1'b0);
    apb_write_expect(entry_address(1'b1, 41, 1'b0), value[31:0], 1'b0);
    apb_write_expect(entry_address(1'b1, 40, 1'b1), value[63:32], 1'b1);
    apb_write_expect(entry_address(1'b1, 41, 1'b1), value[63:32], 1'b0);
    node_expected[41] = value;
    check_entry(1'b1, 40);
    check_entry(1'b1, 41);
    apb_read_expect(ERROR, 32'(error_reference), 1'b0);
    check_tables();
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [15:0] unmapped [8] = '{16'h2000, 16'h3ffc, 16'h800c, 16'h802c, 16'h8040, 16'h9000, 16'hc000, 16'hfffc};
    $display("%0t registers", $time);
    for (int k = 0; k < 6; k++) begin
      init_done = k[0];
      pipe_idle = 4'($urandom);
      drained = k[1];
      apb_read_expect(STATUS, {26'd0, drained, pipe_idle, init_done}, 1'b0);
      apb_read_expect(EPOCH, {30'd0, drained, epoch_reference}, 1'b0);
    end

    // EPOCH flips on any write
    apb_write_expect(EPOCH, 32'h0, 1'b0);
    epoch_reference = !epoch_reference;
    check_registers();
    apb_write_expect(EPOCH, 32'hffff_ffff, 1'b0);
    epoch_reference = !epoch_reference;
    apb_write_expect(EPOCH, 32'h2, 1'b0);
    epoch_reference = !epoch_reference;
    check_registers();

    // COPY_CREDIT loads its pipe
    for (int p = 0; p < 4; p++) begin
      int unsigned loads;
      logic [31:0] value;
      loads = credit_loads[p];
      value = $urandom;
      apb_write_expect(COPY_CREDIT + 16'(4 * p), value, 1'b0);
      credit_reference[p] = value[5:0];
      expect_value($sformatf("credit_load %0d pulses", p), 64'(credit_loads[p]), 64'(loads + 1));
    end
    check_registers();

    // read-only registers ignore writes
    apb_write_expect(STATUS, 32'hffff_ffff, 1'b0);
    apb_write_expect(DESC_COUNT, 32'h1234_5678, 1'b0);
    apb_write_expect(COPY_COUNT + 16'd12, 32'h1234_5678, 1'b0);
    check_counters();

    // unmapped addresses, also with bits 1 and 0 set
    for (int k = 0; k < 8; k++) begin
      apb_read_expect(unmapped[k], 32'd0, 1'b1);
      apb_write_expect(unmapped[k], 32'hffff_ffff, 1'b1);
      apb_read_expect(unmapped[k] | 16'd3, 32'd0, 1'b1);
    end
    apb_read_expect(EPOCH | 16'd3, {30'd0, drained, epoch_reference}, 1'b0);
    check_registers();
    check_tables();
  endtask

  // TEST: BACK-TO-BACK TRANSFERS
  // Identical transfers in a row must each take effect once. The random mix
  // puts the two-cycle transfers (low words and unmapped addresses) next to
  // transfers that wait for the core, with an idle gap now and then.
  task automatic test_back_to_back();
    bit          pool_node [6] = '{0, 0, 0, 1, 1, 1};
    int          pool_index [6];
    bit          staged_valid;
    int          staged_slot;
    logic [31:0] staged_low;
    int unsigned chained;
    int unsigned gaps;
    $display("%0t back-to-back transfers", $time);
    @(negedge pclk);
    chained = chained_calls;

    // EPOCH flips once per write
    for (int run = 1; run <= 4; run++) begin
      for (int k = 0; k < run; k++) begin
        apb_write_expect(EPOCH, 32'd1, 1'b0);
        epoch_reference = !epoch_reference;
      end
      apb_read_expect(EPOCH, {30'd0, drained, epoch_reference}, 1'b0);
    end

    // the same pair twice: the second high word finds nothing staged
    for (int k = 0; k < 4; k++) begin
      bit          node;
      int          index;
      logic [63:0] value;
      node = k[0];
      index = node ? $urandom_range(0, 2047) : $urandom_range(0, 1023);
      value = {$urandom, $urandom};
      apb_write_expect(entry_address(node, index, 1'b0), value[31:0], 1'b0);
      apb_write_expect(entry_address(node, index, 1'b0), value[31:0], 1'b0);
      apb_write_expect(entry_address(node, index, 1'b1), value[63:32], 1'b0);
      apb_write_expect(entry_address(node, index, 1'b1), value[63:32], 1'b1);
      error_reference[3] = 1'b1;
      set_expected_entry(node, index, value);
      apb_read_expect(entry_address(node, index, 1'b1), value[63:32], 1'b0);
      apb_read_expect(entry_address(node, index, 1'b1), value[63:32], 1'b0);
      apb_read_expect(entry_address(node, index, 1'b0), value[31:0], 1'b0);
    end
    apb_read_expect(ERROR, 32'(error_reference), 1'b0);
    apb_write_expect(ERROR, 32'hf, 1'b0);
    error_reference = 4'd0;
    expect_value("chained calls in the fixed sequences", 64'(chained_calls - chained), 64'd43);

    // random mix over a few entries, so high words often match
    for (int slot = 0; slot < 6; slot++) begin
      pool_index[slot] = pool_node[slot] ? $urandom_range(0, 2047) : $urandom_range(0, 1023);
    end
    staged_slot = 0;
    staged_low = $urandom;
    apb_write_expect(entry_address(pool_node[0], pool_index[0], 1'b0), staged_low, 1'b0);
    staged_valid = 1;
    gaps = 0;
    for (int k = 0; k < 600; k++) begin
      int          slot;
      logic [63:0] entry;
      logic [31:0] value;
      slot = $urandom_range(0, 5);
      entry = expected_entry(pool_node[slot], pool_index[slot]);
      value = $urandom;
      if (chance(10)) begin
        gaps++;
        repeat ($urandom_range(1, 2)) @(negedge pclk);
      end
      case ($urandom_range(0, 9))
        0, 1: begin
          apb_write_expect(entry_address(pool_node[slot], pool_index[slot], 1'b0), value, 1'b0);
          staged_valid = 1;
          staged_slot = slot;
          staged_low = value;
        end
        2, 3: begin
          bit match;
          if (chance(75)) begin
            slot = staged_slot;
          end
          match = staged_valid & pool_node[slot] == pool_node[staged_slot] & pool_index[slot] == pool_index[staged_slot];
          apb_write_expect(entry_address(pool_node[slot], pool_index[slot], 1'b1), value, !match);
          if (match) begin
            set_expected_entry(pool_node[slot], pool_index[slot], {value, staged_low});
            staged_valid = 0;
          end else begin
            error_reference[3] = 1'b1;
          end
        end
        4, 5: begin
          bit high;
          high = $urandom_range(0, 1);
          apb_read_expect(entry_address(pool_node[slot], pool_index[slot], high), high ? entry[63:32] : entry[31:0], 1'b0);
        end
        6: begin
          int p;
          p = $urandom_range(0, 3);
          apb_write_expect(COPY_CREDIT + 16'(4 * p), value, 1'b0);
          credit_reference[p] = value[5:0];
          apb_read_expect(COPY_CREDIT + 16'(4 * p), 32'(credit_reference[p]), 1'b0);
        end
        7: begin
          apb_write_expect(EPOCH, value, 1'b0);
          epoch_reference = !epoch_reference;
          apb_read_expect(EPOCH, {30'd0, drained, epoch_reference}, 1'b0);
        end
        8: begin
          apb_read_expect(ERROR, 32'(error_reference), 1'b0);
        end
        default: begin
          logic [15:0] address;
          address = chance(50) ? 16'h2000 | 16'(value[12:0]) : 16'h8040 | 16'(value[13:0]);
          if (value[31]) begin
            apb_write_expect(address, value, 1'b1);
          end else begin
            apb_read_expect(address, 32'd0, 1'b1);
          end
        end
      endcase
    end
    $display("%0t %0d calls chained, %0d idle gaps", $time, chained_calls - chained, gaps);
    apb_write_expect(ERROR, 32'hf, 1'b0);
    error_reference = 4'd0;
    check_registers();
    check_tables();
  endtask

  // TEST: COUNTERS
  task automatic read_counter_bounded(input logic [15:0] addr, input int which);
    logic [31:0] count_at_start;
    logic [31:0] count_at_end;
    logic [31:0] rdata;
    count_at_start = which == 0 ? desc_reference : which == 1 ? drop_reference : which == 2 ? free_reference : copy_reference[which - 3];
    apb_read(addr, rdata);
    count_at_end = which == 0 ? desc_reference : which == 1 ? drop_reference : which == 2 ? free_reference : copy_reference[which - 3];
    checks++;
    if ((rdata - count_at_start) > (count_at_end - count_at_start)) begin
      fail($sformatf("counter %h read %h outside %h to %h", addr, rdata, count_at_start, count_at_end));
    end
  endtask

  task automatic test_counters();
    logic [15:0] address [7] = '{DESC_COUNT, DROP_COUNT, FREE_COUNT, COPY_COUNT, COPY_COUNT + 16'd4, COPY_COUNT + 16'd8, COPY_COUNT + 16'd12};
    $display("%0t counters", $time);
    for (int round = 0; round < 4; round++) begin
      event_percent = round == 3 ? 100 : 20 + 25 * round;
      events_on = 1;
      repeat ($urandom_range(50, 500)) @(posedge clk);
      for (int k = 0; k < 7; k++) begin
        read_counter_bounded(address[k], k);
      end
      settle_events();
      check_counters();
    end

    // carry into the upper half and wrap at 2^32, read while events run
    for (int k = 0; k < 60; k++) begin
      settle_events();
      u_core.u_desc_count.low = 16'hffff - 16'($urandom_range(0, 120));
      u_core.u_desc_count.high = k[0] ? 16'hffff : 16'h1234;
      u_core.u_free_count.low = 16'hffff - 16'($urandom_range(0, 480));
      u_core.u_free_count.high = 16'h00ff;
      u_core.g_copy_count[2].u_copy_count.low = 16'hffff - 16'($urandom_range(0, 120));
      @(posedge clk);
      desc_reference = u_core.u_desc_count.count;
      free_reference = u_core.u_free_count.count;
      copy_reference[2] = u_core.g_copy_count[2].u_copy_count.count;
      event_percent = 100;
      events_on = 1;
      read_counter_bounded(DESC_COUNT, 0);
      read_counter_bounded(FREE_COUNT, 2);
      read_counter_bounded(COPY_COUNT + 16'd8, 5);
      settle_events();
      check_counters();
    end
    $display("%0t register reads held for a carry: %0d", $time, carry_stalls);
  endtask

  // TEST: CLOCK GATE
  task automatic test_gate();
    int unsigned edges;
    settle_events();
    repeat (40) @(posedge clk);
    edges = gated_edges;
    repeat (200) @(posedge clk);
    expect_value("gated clock edges while idle", 64'(gated_edges - edges), 64'd0);
    // a single event and a single error pulse into the idle unit
    @(negedge clk);
    single_copy = 4'b0100;
    @(negedge clk);
    single_copy = 4'b0000;
    pulse_errors(3'b010);
    repeat (20) @(posedge clk);
    check_counters();
    apb_read_expect(ERROR, 32'(error_reference), 1'b0);
    apb_write_expect(ERROR, 32'hf, 1'b0);
    error_reference = 4'd0;
  endtask

  // RESET PULSES
  task automatic pulse_rst_n(input int unsigned length_ps);
    rst_n = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input int unsigned length_ps);
    presetn = 1'b0;
    #(length_ps);
    presetn = 1'b1;
  endtask

  // TEST: EACH RESET ALONE
  task automatic test_single_resets();
    logic [63:0] value;
    $display("%0t rst_n alone", $time);
    apb_write_expect(EPOCH, 32'd1, 1'b0);
    epoch_reference = !epoch_reference;
    apb_write_expect(COPY_CREDIT + 16'd8, 32'd63, 1'b0);
    credit_reference[2] = 6'd63;
    pulse_errors(3'b111);
    event_percent = 50;
    events_on = 1;
    repeat (100) @(posedge clk);
    settle_events();
    value = {$urandom, $urandom};
    apb_write_expect(entry_address(1'b0, 77, 1'b0), value[31:0], 1'b0);
    #($urandom_range(0, pclk_ps));
    pulse_rst_n(rst_length_ps);
    core_reset_reference();
    wait_core_ready();
    check_registers();
    check_counters();
    apb_write_expect(entry_address(1'b0, 77, 1'b1), value[63:32], 1'b1);
    error_reference[3] = 1'b1;
    check_registers();
    check_entry(1'b0, 77);
    check_tables();

    $display("%0t presetn alone", $time);
    apb_write_expect(EPOCH, 32'd1, 1'b0);
    epoch_reference = !epoch_reference;
    apb_write_expect(COPY_CREDIT + 16'd4, 32'd5, 1'b0);
    credit_reference[1] = 6'd5;
    pulse_errors(3'b001);
    apb_write_expect(entry_address(1'b1, 1500, 1'b0), value[31:0], 1'b0);
    events_on = 1;
    #($urandom_range(0, pclk_ps));
    pulse_presetn(preset_length_ps);
    repeat (100) @(posedge clk);
    settle_events();
    check_registers();
    check_counters();
    apb_write_expect(entry_address(1'b1, 1500, 1'b1), value[63:32], 1'b1);
    error_reference[3] = 1'b1;
    check_registers();
    check_tables();
    apb_write_expect(ERROR, 32'hf, 1'b0);
    error_reference = 4'd0;

    // accesses well inside a long rst_n are refused and write nothing
    $display("%0t accesses during rst_n", $time);
    fork
      pulse_rst_n(40 * pclk_ps);
      begin
        logic [31:0] rdata;
        bit error;
        bit aborted;
        int unsigned accesses;
        accesses = table_accesses;
        repeat (4) @(posedge pclk);
        apb_access(1'b1, entry_address(1'b0, 3, 1'b0), 32'h3333_3333, rdata, error, aborted);
        expect_value("low word during rst_n refused", 64'(error), 64'd1);
        apb_access(1'b1, entry_address(1'b0, 3, 1'b1), 32'h3333_3333, rdata, error, aborted);
        expect_value("high word during rst_n refused", 64'(error), 64'd1);
        apb_access(1'b0, entry_address(1'b0, 3, 1'b0), 32'h0, rdata, error, aborted);
        expect_value("table read during rst_n refused", 64'(error), 64'd1);
        expect_value("table read during rst_n returns 0", 64'(rdata), 64'd0);
        apb_access(1'b1, EPOCH, 32'h0, rdata, error, aborted);
        expect_value("register write during rst_n refused", 64'(error), 64'd1);
        apb_access(1'b0, COPY_CREDIT, 32'h0, rdata, error, aborted);
        expect_value("register read during rst_n refused", 64'(error), 64'd1);
        expect_value("table accesses during rst_n", 64'(table_accesses), 64'(accesses));
      end
    join
    core_reset_reference();
    wait_core_ready();
    check_registers();
    check_tables();
  endtask

  // TEST: RESET BETWEEN THE WORDS OF AN ENTRY
  task automatic test_reset_between_words();
    logic [63:0] value;
    $display("%0t reset between the two words", $time);
    for (int k = 0; k < 8; k++) begin
      bit node;
      int index;
      node = k[1];
      index = node ? $urandom_range(0, 2047) : $urandom_range(0, 1023);
      value = {$urandom, $urandom};
      apb_write_expect(entry_address(node, index, 1'b0), value[31:0], 1'b0);
      #($urandom_range(0, 2 * pclk_ps));
      if (k[0]) begin
        pulse_rst_n(rst_length_ps);
        core_reset_reference();
        wait_core_ready();
      end else begin
        pulse_presetn(preset_length_ps);
      end
      apb_write_expect(entry_address(node, index, 1'b1), value[63:32], 1'b1);
      error_reference[3] = 1'b1;
      check_entry(node, index);
      apb_read_expect(ERROR, 32'(error_reference), 1'b0);
      write_entry(node, index, value);
      check_entry(node, index);
    end
    apb_write_expect(ERROR, 32'hf, 1'b0);
    error_reference = 4'd0;
  endtask

  // TEST: ACCESS IN THE FIRST PCLK CYCLE AFTER A RESET
  // The setup phase is driven at the release itself, ahead of the first pclk edge.
  task automatic test_first_access();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    logic [63:0] value;
    $display("%0t first access after each reset", $time);
    for (int k = 0; k < 24; k++) begin
      bit use_core_reset;
      bit node;
      int index;
      use_core_reset = k[0];
      node = k[2];
      index = node ? $urandom_range(0, 2047) : $urandom_range(0, 1023);
      value = {$urandom, $urandom};
      @(negedge pclk);
      #($urandom_range(0, pclk_ps - 1));
      if (use_core_reset) begin
        rst_n = 1'b0;
        #(rst_length_ps + $urandom_range(0, 3 * pclk_ps));
        core_reset_reference();
        rst_n = 1'b1;
      end else begin
        presetn = 1'b0;
        #(preset_length_ps + $urandom_range(0, 3 * pclk_ps));
        presetn = 1'b1;
      end
      case (k % 6)
        0, 1: begin
          apb_access(1'b0, COPY_CREDIT + 16'd12, 32'h0, rdata, error, aborted, 1'b1);
          expect_value("first access error", 64'(error), 64'd0);
          expect_value("first access data", 64'(rdata), 64'(credit_reference[3]));
        end
        2, 3: begin
          apb_access(1'b1, entry_address(node, index, 1'b0), value[31:0], rdata, error, aborted, 1'b1);
          expect_value("first access error", 64'(error), 64'd0);
          apb_write_expect(entry_address(node, index, 1'b1), value[63:32], 1'b0);
          set_expected_entry(node, index, value);
          check_entry(node, index);
        end
        default: begin
          apb_access(1'b1, EPOCH, 32'h0, rdata, error, aborted, 1'b1);
          expect_value("first access error", 64'(error), 64'd0);
          epoch_reference = !epoch_reference;
          check_registers();
        end
      endcase
    end
    check_tables();
  endtask

  // TEST: RESET IN EACH CYCLE OF THE HANDSHAKE
  // One access is cut by a reset asserted a swept time after it starts. A cut
  // access must end with slverr or be aborted by presetn, and the table write
  // must take place exactly when the reply or the core side says it did.
  int unsigned race_written = 0;
  int unsigned cut_refused = 0;
  int unsigned cut_completed = 0;
  int unsigned cut_aborted = 0;

  task automatic cut_access(input bit use_core_reset, input int unsigned delay_ps, input int kind);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit node;
    int index;
    logic [63:0] value;
    logic [63:0] previous;
    int unsigned starts;
    int unsigned writes;
    logic [15:0] address;
    logic write;
    logic [31:0] wdata;
    longint start_time;
    longint reset_time;

    node = $urandom_range(0, 1);
    index = node ? $urandom_range(0, 2047) : $urandom_range(0, 1023);
    value = {$urandom, $urandom};
    previous = expected_entry(node, index);
    case (kind)
      0: begin
        apb_write_expect(entry_address(node, index, 1'b0), value[31:0], 1'b0);
        address = entry_address(node, index, 1'b1);
        write = 1'b1;
        wdata = value[63:32];
      end
      1: begin
        address = entry_address(node, index, $urandom_range(0, 1));
        write = 1'b0;
        wdata = 32'd0;
      end
      default: begin
        address = COPY_CREDIT + 16'd4;
        write = 1'b1;
        wdata = 32'($urandom_range(0, 63));
      end
    endcase
    starts = core_starts;
    writes = group_writes + node_writes;
    // a slow table port keeps a cut access busy past the end of presetn
    if (!use_core_reset & delay_ps[0] & kind != 2) begin
      latency_limit = 300;
    end

    fork
      begin
        @(negedge pclk);
        start_time = $time;
        apb_access(write, address, wdata, rdata, error, aborted, 1'b1);
      end
      begin
        @(negedge pclk);
        #(delay_ps);
        reset_time = $time;
        if (use_core_reset) begin
          pulse_rst_n(rst_length_ps);
        end else begin
          pulse_presetn(preset_length_ps);
        end
      end
    join
    if (use_core_reset) begin
      core_reset_reference();
      wait_core_ready();
    end
    repeat (4) @(posedge pclk);
    if (latency_limit > 25) begin
      // the next access is raised while the cut one is still at the table port
      latency_limit = 25;
      apb_read_expect(COPY_CREDIT + 16'd4, 32'(credit_reference[1]), 1'b0);
    end
    while (u_core.busy) begin
      @(posedge clk);
    end

    if (aborted) begin
      cut_aborted++;
    end else if (error) begin
      cut_refused++;
    end else begin
      cut_completed++;
    end
    if (!aborted & !error & !write & kind == 1) begin
      logic [63:0] entry;
      entry = expected_entry(node, index);
      expect_value("cut read data", 64'(rdata), 64'(address[2] ? entry[63:32] : entry[31:0]));
    end
    if (kind == 0) begin
      bit written;
      written = memory_entry(node, index) !== previous;
      checks++;
      if (group_writes + node_writes - writes > 1) begin
        fail("cut access wrote twice");
      end
      if (!aborted & !error & !written) begin
        fail("completed access wrote nothing");
      end
      if (aborted & written != (core_starts != starts)) begin
        fail($sformatf("access cut by presetn: written %0d, core started %0d", written, core_starts - starts));
      end
      if (!aborted & error & written) begin
        // the reply was lost in the reset after the table took the write
        race_written++;
        $display("%0t note: refused access was written, %0d ps before the reset", $time, reset_time - last_write_done_time);
        if (last_write_done_time - reset_time > longint'(3 * clk_ps) | reset_time - last_write_done_time > longint'(2 * pclk_ps)) begin
          fail("refused access written outside the reset race");
        end
      end
      if (written) begin
        set_expected_entry(node, index, value);
      end
    end
    if (kind == 2 & !use_core_reset & (core_starts != starts | (!aborted & !error))) begin
      credit_reference[1] = wdata[5:0];
    end

    // the bridge works again and returns the right data
    check_entry(node, index);
    apb_read_expect(COPY_CREDIT + 16'd4, 32'(credit_reference[1]), 1'b0);
    value = {$urandom, $urandom};
    write_entry(node, index, value);
    check_entry(node, index);
  endtask

  task automatic test_cut_accesses();
    $display("%0t reset in each cycle of the handshake", $time);
    for (int kind = 0; kind < 3; kind++) begin
      for (int unsigned delay = 0; delay < 9 * pclk_ps; delay += sweep_step_ps) begin
        cut_access(1'b1, delay, kind);
        cut_access(1'b0, delay, kind);
      end
    end
    check_tables();
    check_registers();
    $display("%0t cut accesses: %0d completed, %0d refused, %0d aborted by presetn, %0d refused after the write",
             $time, cut_completed, cut_refused, cut_aborted, race_written);
  endtask

  // MAIN
  initial begin
    wait (clocks_started);
    rst_length_ps = 64 * clk_ps > 4 * pclk_ps ? 64 * clk_ps : 4 * pclk_ps;
    preset_length_ps = 8 * clk_ps > 4 * pclk_ps ? 8 * clk_ps : 4 * pclk_ps;
    void'($value$plusargs("rst_length_ps=%d", rst_length_ps));
    void'($value$plusargs("preset_length_ps=%d", preset_length_ps));
    $display("pclk %0d ps, clk %0d ps, phase %0d ps, seed %0d, rst_n %0d ps, presetn %0d ps",
             pclk_ps, clk_ps, phase_ps, seed, rst_length_ps, preset_length_ps);
    for (int g = 0; g < 1024; g++) begin
      group_memory[g] = {$urandom, $urandom};
      group_expected[g] = group_memory[g];
    end
    for (int n = 0; n < 2048; n++) begin
      node_memory[n] = {$urandom, $urandom};
      node_expected[n] = node_memory[n];
    end

    #(rst_length_ps);
    fork
      rst_n = 1'b1;
      begin
        #($urandom_range(0, pclk_ps));
        presetn = 1'b1;
      end
    join
    wait_core_ready();
    core_reset_reference();

    check_registers();
    check_counters();
    apb_read_expect(STATUS, 32'd0, 1'b0);
    test_gate();
    test_tables();
    test_pairs();
    test_registers();
    test_counters();
    test_single_resets();
    test_reset_between_words();
    test_first_access();
    test_cut_accesses();
    test_back_to_back();
    test_gate();
    check_tables();

    // every call made right after a completed access was seen back to back
    $display("%0t %0d transfers, %0d back to back, %0d started in the access phase", $time, transfers_completed,
             back_to_back, access_phase_starts);
    expect_value("back-to-back transfers seen at the slave", 64'(back_to_back), 64'(chained_calls));
    $display("%0t %0d checks, %0d errors", $time, checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
