// Unit testbench of the count partition against a golden count array.
module mre_count_unit_tb;

  localparam int HANDLES = 16384;
  localparam int RESERVED = 256;      // handles 0 to 255 are never set, for departures of zero counts

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        set_valid = 1'b0;
  logic [13:0] set_handle = '0;
  logic [7:0]  set_count = '0;
  logic        set_ready;
  logic [3:0]  dec_valid = '0;
  logic [55:0] dec_handle = '0;
  logic [3:0]  free_valid;
  logic [55:0] free_handle;
  logic [3:0]  free_ready = '0;
  logic        init_done;
  logic        status_dec_zero;
  logic        status_dec_overflow;
  logic [7:0]  scan_out;

  always #1 clk = !clk;

  mre_count dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out),
    .set_valid           (set_valid),
    .set_handle          (set_handle),
    .set_count           (set_count),
    .set_ready           (set_ready),
    .dec_valid           (dec_valid),
    .dec_handle          (dec_handle),
    .free_valid          (free_valid),
    .free_handle         (free_handle),
    .free_ready          (free_ready),
    .init_done           (init_done),
    .status_dec_zero     (status_dec_zero),
    .status_dec_overflow (status_dec_overflow)
  );

  // GOLDEN MODEL
  int count_model [HANDLES];
  int free_expected [HANDLES];
  int remaining [HANDLES];          // departures the traffic will still send
  int live [$];                     // handles with departures left to send
  int pool [$];                     // handles that may be set
  int errors = 0;
  int zero_events = 0;
  int zero_pulses = 0;
  int overflow_pulses = 0;
  int frees_seen = 0;
  int sets_sent = 0;
  int decs_sent = 0;
  longint cycle = 0;
  longint last_dec_time [HANDLES];
  longint set0_time [HANDLES];
  int free_latency_min = 1000000;
  int free_latency_max = 0;
  int zero_latency_min = 1000000;
  int zero_latency_max = 0;

  // TRAFFIC CONTROLS
  int  set_percent = 0;
  int  dec_percent = 0;
  int  zero_count_percent = 0;
  int  big_count_percent = 0;
  int  max_count = 8;
  int  same_handle_percent = 0;
  int  ready_mode = 0;              // 0 all ready, 1 random, 2 sixteen low then sixteen high, 3 none
  bit  set_pending = 1'b0;
  int  focus_bank = -1;             // when set, new sets use this bank only
  bit  measure = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void model_reset();
    live.delete();
    pool.delete();
    for (int h = 0; h < HANDLES; h++) begin
      count_model[h] = 0;
      free_expected[h] = 0;
      remaining[h] = 0;
      if (h >= RESERVED) begin
        pool.push_back(h);
      end
    end
  endfunction

  function automatic int take_from_pool();
    int index;
    int handle;
    if (focus_bank >= 0) begin
      for (int tries = 0; tries < 64; tries++) begin
        index = $urandom_range(pool.size() - 1);
        if ((pool[index] & 15) == focus_bank) begin
          break;
        end
      end
    end else begin
      index = $urandom_range(pool.size() - 1);
    end
    handle = pool[index];
    pool[index] = pool[pool.size() - 1];
    void'(pool.pop_back());
    return handle;
  endfunction

  function automatic void apply_set(int handle, int count);
    sets_sent++;
    if (count_model[handle] != 0) begin
      fail($sformatf("traffic sets live handle %0d", handle));
    end
    if (count == 0) begin
      free_expected[handle]++;
      set0_time[handle] = cycle;
    end else begin
      count_model[handle] = count;
      remaining[handle] = count;
      live.push_back(handle);
    end
  endfunction

  function automatic void apply_dec(int handle);
    decs_sent++;
    last_dec_time[handle] = cycle;
    if (count_model[handle] == 0) begin
      zero_events++;
    end else begin
      count_model[handle]--;
      if (count_model[handle] == 0) begin
        free_expected[handle]++;
      end
    end
  endfunction

  // Counts one departure against the traffic still to send for a handle.
  function automatic void consume(int handle);
    if (remaining[handle] > 0) begin
      remaining[handle]--;
      if (remaining[handle] == 0) begin
        for (int i = 0; i < live.size(); i++) begin
          if (live[i] == handle) begin
            live[i] = live[live.size() - 1];
            void'(live.pop_back());
            break;
          end
        end
      end
    end
  endfunction

  // ONE CYCLE
  // Everything is driven at the falling edge. A transfer happens at the next rising
  // edge when valid and ready are both high now, so the model is updated here.
  bit         forced_set = 1'b0;
  int         forced_set_handle;
  int         forced_set_count;
  logic [3:0] forced_dec = '0;
  int         forced_dec_handle [4];
  logic [3:0] with_set_dec = '0;     // lanes that carry the set's handle in its transfer cycle
  bit         dec_window = 1'b0;     // departures only in one window of sixteen cycles out of four
  bit         set_done;
  logic [3:0]  lane_due = '0;        // lanes that must show a handle in this cycle
  logic [3:0]  lane_held = '0;       // lanes that must show the handle of the last cycle
  logic [55:0] held_handle;

  task automatic step();
    bit send_decs;
    bit directed;
    @(negedge clk);
    cycle++;
    set_done = 1'b0;
    if (status_dec_zero) begin
      zero_pulses++;
    end
    if (status_dec_overflow) begin
      overflow_pulses++;
    end

    // frees
    // A lane with a handle queued behind its output register must show it in the next
    // cycle when the register is empty or transfers, so every lane keeps one per cycle.
    for (int k = 0; k < 4; k++) begin
      if (lane_due[k] && !free_valid[k]) begin
        fail($sformatf("lane %0d idle with handles queued", k));
      end
      if (lane_held[k] && free_handle[14*k +: 14] != held_handle[14*k +: 14]) begin
        fail($sformatf("lane %0d changed its handle while held", k));
      end
    end
    case (ready_mode)
      0: free_ready = 4'hf;
      1: free_ready = 4'($urandom_range(15));
      2: free_ready = (cycle / 16) % 2 == 0 ? 4'h0 : 4'hf;
      default: free_ready = 4'h0;
    endcase
    for (int k = 0; k < 4; k++) begin
      lane_held[k] = free_valid[k] && !free_ready[k];
      lane_due[k] = lane_held[k] || (dut.u_free.lane_filled[k] && (free_ready[k] || !free_valid[k]));
    end
    held_handle = free_handle;
    for (int k = 0; k < 4; k++) begin
      if (free_valid[k] && free_ready[k]) begin
        int handle;
        handle = int'(free_handle[14*k +: 14]);
        frees_seen++;
        if (free_expected[handle] == 0) begin
          fail($sformatf("unexpected free of handle %0d on lane %0d", handle, k));
        end else begin
          free_expected[handle]--;
          if (measure && count_model[handle] == 0) begin
            int latency;
            if (set0_time[handle] > last_dec_time[handle]) begin
              latency = int'(cycle - set0_time[handle]) - 1;
              zero_latency_min = latency < zero_latency_min ? latency : zero_latency_min;
              zero_latency_max = latency > zero_latency_max ? latency : zero_latency_max;
            end else begin
              latency = int'(cycle - last_dec_time[handle]) - 1;
              free_latency_min = latency < free_latency_min ? latency : free_latency_min;
              free_latency_max = latency > free_latency_max ? latency : free_latency_max;
            end
          end
          if (handle >= RESERVED && count_model[handle] == 0 && free_expected[handle] == 0 && remaining[handle] == 0) begin
            pool.push_back(handle);
          end
        end
      end
    end

    // set
    if (!set_pending) begin
      set_valid = 1'b0;
      if (forced_set) begin
        set_handle = 14'(forced_set_handle);
        set_count = 8'(forced_set_count);
        set_valid = 1'b1;
        set_pending = 1'b1;
        forced_set = 1'b0;
      end else if ($urandom_range(99) < set_percent && pool.size() > 0) begin
        int count;
        count = $urandom_range(max_count, 1);
        if ($urandom_range(99) < zero_count_percent) begin
          count = 0;
        end else if ($urandom_range(99) < big_count_percent) begin
          count = $urandom_range(255, 200);
        end
        set_handle = 14'(take_from_pool());
        set_count = 8'(count);
        set_valid = 1'b1;
        set_pending = 1'b1;
      end
    end
    if (set_valid && set_ready) begin
      apply_set(int'(set_handle), int'(set_count));
      set_pending = 1'b0;
      set_done = 1'b1;
    end

    // departures, after the set of the same cycle
    dec_valid = '0;
    directed = forced_dec != 0 || (set_done && with_set_dec != 0);
    send_decs = !dec_window || ((cycle + 10) / 16) % 4 == 0;
    if (forced_dec != 0) begin
      dec_valid = forced_dec;
      for (int k = 0; k < 4; k++) begin
        dec_handle[14*k +: 14] = 14'(forced_dec_handle[k]);
      end
      forced_dec = '0;
    end else if (set_done && with_set_dec != 0) begin
      dec_valid = with_set_dec;
      for (int k = 0; k < 4; k++) begin
        dec_handle[14*k +: 14] = set_handle;
      end
      with_set_dec = '0;
    end else begin
      // With few live handles the departures would crowd a few banks, far from the even
      // spread the queues are sized for, so their rate follows the live count.
      int percent;
      percent = live.size() < dec_percent ? live.size() : dec_percent;
      for (int k = 0; k < 4; k++) begin
        if (send_decs && $urandom_range(99) < percent && live.size() > 0) begin
          int handle;
          if (k > 0 && dec_valid[k - 1] && $urandom_range(99) < same_handle_percent
              && remaining[int'(dec_handle[14*(k-1) +: 14])] > 0) begin
            handle = int'(dec_handle[14*(k-1) +: 14]);
          end else begin
            handle = live[$urandom_range(live.size() - 1)];
          end
          dec_valid[k] = 1'b1;
          dec_handle[14*k +: 14] = 14'(handle);
          consume(handle);
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (dec_valid[k]) begin
        if (directed) begin
          consume(int'(dec_handle[14*k +: 14]));
        end
        apply_dec(int'(dec_handle[14*k +: 14]));
      end
    end
  endtask

  // Sends the given departures in one cycle.
  task automatic step_with(logic [3:0] valid, int lane0, int lane1, int lane2, int lane3);
    forced_dec = valid;
    forced_dec_handle[0] = lane0;
    forced_dec_handle[1] = lane1;
    forced_dec_handle[2] = lane2;
    forced_dec_handle[3] = lane3;
    step();
  endtask

  task automatic idle(int cycles);
    int saved_dec = dec_percent;
    int saved_set = set_percent;
    dec_percent = 0;
    set_percent = 0;
    for (int i = 0; i < cycles; i++) begin
      step();
    end
    dec_percent = saved_dec;
    set_percent = saved_set;
  endtask

  // Sends one set, with departures of its handle in its own cycle if asked, and waits for it.
  task automatic send_set(int handle, int count, logic [3:0] lanes = 4'b0000);
    int saved_set = set_percent;
    int saved_dec = dec_percent;
    set_percent = 0;
    dec_percent = 0;
    while (set_pending) begin
      step();
    end
    for (int i = 0; i < pool.size(); i++) begin
      if (pool[i] == handle) begin
        pool[i] = pool[pool.size() - 1];
        void'(pool.pop_back());
        break;
      end
    end
    forced_set = 1'b1;
    forced_set_handle = handle;
    forced_set_count = count;
    with_set_dec = lanes;
    step();
    while (!set_done) begin
      step();
    end
    set_percent = saved_set;
    dec_percent = saved_dec;
  endtask

  // Sets live handles without departures, so later traffic spreads over many handles.
  task automatic populate(int cycles);
    int saved_dec = dec_percent;
    int saved_set = set_percent;
    dec_percent = 0;
    set_percent = 100;
    for (int i = 0; i < cycles; i++) begin
      step();
    end
    dec_percent = saved_dec;
    set_percent = saved_set;
  endtask

  // Runs idle until every expected free has arrived, then compares every count.
  task automatic drain_and_check(string phase);
    int outstanding;
    int mismatches = 0;
    ready_mode = 0;
    idle(600);
    outstanding = 0;
    for (int h = 0; h < HANDLES; h++) begin
      outstanding += free_expected[h];
    end
    if (outstanding != 0) begin
      fail($sformatf("%s: %0d frees missing", phase, outstanding));
    end
    for (int h = 0; h < HANDLES; h++) begin
      logic [31:0] word;
      word = ram_word(h & 15, h >> 6);
      if (int'(word[8*((h >> 4) & 3) +: 8]) != count_model[h]) begin
        mismatches++;
        if (mismatches < 5) begin
          fail($sformatf("%s: handle %0d holds %0d, model %0d", phase, h, word[8*((h >> 4) & 3) +: 8], count_model[h]));
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d counts differ", phase, mismatches));
    end
    if (zero_events == 0 && zero_pulses != 0) begin
      fail($sformatf("%s: %0d DEC_ZERO pulses without a cause", phase, zero_pulses));
    end
    if (zero_events != 0 && (zero_pulses == 0 || zero_pulses > zero_events)) begin
      fail($sformatf("%s: %0d DEC_ZERO pulses for %0d events", phase, zero_pulses, zero_events));
    end
    if (overflow_pulses != 0) begin
      fail($sformatf("%s: %0d overflow pulses", phase, overflow_pulses));
    end
    if (dut.clock_enable) begin
      fail($sformatf("%s: root clock gate still open when idle", phase));
    end
    $display("%-28s sets %7d  departures %8d  frees %7d  zero events %4d pulses %4d  errors %0d",
             phase, sets_sent, decs_sent, frees_seen, zero_events, zero_pulses, errors);
    zero_events = 0;
    zero_pulses = 0;
    overflow_pulses = 0;
  endtask

  function automatic logic [31:0] ram_word(int bank, int word);
    case (bank)
      0: return dut.gen_bank[0].u_bank.u_ram.u_macro.mem[word];
      1: return dut.gen_bank[1].u_bank.u_ram.u_macro.mem[word];
      2: return dut.gen_bank[2].u_bank.u_ram.u_macro.mem[word];
      3: return dut.gen_bank[3].u_bank.u_ram.u_macro.mem[word];
      4: return dut.gen_bank[4].u_bank.u_ram.u_macro.mem[word];
      5: return dut.gen_bank[5].u_bank.u_ram.u_macro.mem[word];
      6: return dut.gen_bank[6].u_bank.u_ram.u_macro.mem[word];
      7: return dut.gen_bank[7].u_bank.u_ram.u_macro.mem[word];
      8: return dut.gen_bank[8].u_bank.u_ram.u_macro.mem[word];
      9: return dut.gen_bank[9].u_bank.u_ram.u_macro.mem[word];
      10: return dut.gen_bank[10].u_bank.u_ram.u_macro.mem[word];
      11: return dut.gen_bank[11].u_bank.u_ram.u_macro.mem[word];
      12: return dut.gen_bank[12].u_bank.u_ram.u_macro.mem[word];
      13: return dut.gen_bank[13].u_bank.u_ram.u_macro.mem[word];
      14: return dut.gen_bank[14].u_bank.u_ram.u_macro.mem[word];
      default: return dut.gen_bank[15].u_bank.u_ram.u_macro.mem[word];
    endcase
  endfunction

  // Holds rst_n low for the given cycles with departures arriving, then waits for init_done.
  task automatic reset_partition(int cycles);
    int wait_cycles = 0;
    int saved_dec = dec_percent;
    int saved_set = set_percent;
    @(negedge clk);
    cycle++;
    rst_n = 1'b0;
    set_valid = 1'b0;
    set_pending = 1'b0;
    forced_set = 1'b0;
    forced_dec = '0;
    with_set_dec = '0;
    free_ready = '0;
    lane_due = '0;
    lane_held = '0;
    dec_percent = 0;
    set_percent = 0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      cycle++;
      dec_valid = 4'($urandom_range(15));
      dec_handle = {$urandom(), $urandom()};
      if (i >= 3 && (free_valid != 0 || set_ready)) begin
        fail("free_valid or set_ready high during reset");
      end
    end
    model_reset();
    @(negedge clk);
    cycle++;
    rst_n = 1'b1;
    while (!init_done) begin
      @(negedge clk);
      cycle++;
      wait_cycles++;
      dec_valid = 4'($urandom_range(15));
      dec_handle = {$urandom(), $urandom()};
      if (set_ready || free_valid != 0 || status_dec_zero) begin
        fail("activity during initialization");
      end
    end
    dec_valid = '0;
    $display("init_done %0d cycles after rst_n rose", wait_cycles);
    idle(4);
    if (!set_ready) begin
      fail("set_ready low after init_done");
    end
    zero_pulses = 0;
    dec_percent = saved_dec;
    set_percent = saved_set;
  endtask

  // Measures the edges from a set transfer to the SRAM write of its count.
  task automatic measure_set_latency();
    int handle = 12345;
    int latency = 0;
    logic [31:0] word;
    send_set(handle, 77);
    do begin
      step();
      latency++;
      word = ram_word(handle & 15, handle >> 6);
    end while (word[8*((handle >> 4) & 3) +: 8] != 8'd77);
    $display("set to count written: %0d edges after the transfer edge", latency - 1);
  endtask

  // A stalled partition would leave the sequence waiting forever.
  initial begin
    repeat (1000000) @(posedge clk);
    $display("FAIL: no end after 1000000 cycles, %0d errors", errors);
    $finish;
  end

  // TEST SEQUENCE
  initial begin
    model_reset();
    repeat (3) @(negedge clk);
    reset_partition(70);

    // single operations and latencies
    measure = 1'b1;
    measure_set_latency();
    for (int i = 0; i < 77; i++) begin
      step_with(4'b0001, 12345, 0, 0, 0);
      idle(5);
    end
    idle(30);
    $display("departure edge to free_valid: %0d to %0d edges, quiet", free_latency_min, free_latency_max);
    for (int i = 0; i < 20; i++) begin
      send_set(777 + 16 * i, 0);
      idle(5);
    end
    idle(30);
    $display("zero-count set transfer to free_valid: %0d to %0d edges, quiet", zero_latency_min, zero_latency_max);
    measure = 1'b0;
    drain_and_check("single operations");

    // count 255 with four departures per cycle, back to back, one extra
    send_set(4000, 255);
    for (int i = 0; i < 64; i++) begin
      step_with(4'b1111, 4000, 4000, 4000, 4000);
    end
    // two handles of one word, two lanes each
    send_set(4096, 40);
    send_set(4112, 40);
    for (int i = 0; i < 20; i++) begin
      step_with(4'b1111, 4096, 4112, 4096, 4112);
    end
    // one count per byte of a word, all at once with a set
    send_set(5000 & ~48, 9);
    send_set((5000 & ~48) + 16, 9);
    send_set((5000 & ~48) + 32, 9);
    for (int i = 0; i < 9; i++) begin
      step_with(4'b1111, 5000 & ~48, (5000 & ~48) + 16, (5000 & ~48) + 32, (5000 & ~48) + 48);
    end
    drain_and_check("four per cycle, one word");

    // set and departures of one handle in the same cycle
    for (int i = 0; i < 300; i++) begin
      int handle;
      int count;
      handle = take_from_pool();
      count = $urandom_range(5, 1);
      send_set(handle, count, 4'($urandom_range(15, 1)));
      while (remaining[handle] > 0) begin
        step_with(4'b0001, handle, 0, 0, 0);
      end
      idle($urandom_range(2));
    end
    // a set and departures of the other three bytes of its word in one cycle
    for (int i = 0; i < 100; i++) begin
      int base;
      base = (take_from_pool() & ~48);
      for (int j = 0; j < 4; j++) begin
        for (int n = 0; n < pool.size(); n++) begin
          if (pool[n] == base + 16 * j) begin
            pool[n] = pool[pool.size() - 1];
            void'(pool.pop_back());
            break;
          end
        end
      end
      send_set(base + 16, 2);
      send_set(base + 32, 2);
      send_set(base + 48, 2);
      idle(8);
      forced_set = 1'b1;
      forced_set_handle = base;
      forced_set_count = 3;
      step_with(4'b1111, base, base + 16, base + 32, base + 48);
      while (set_pending) begin
        step();
      end
      while (remaining[base] + remaining[base + 16] + remaining[base + 32] + remaining[base + 48] > 0) begin
        logic [3:0] valid;
        for (int j = 0; j < 4; j++) begin
          valid[j] = remaining[base + 16 * j] > 0;
        end
        step_with(valid, base, base + 16, base + 32, base + 48);
      end
      idle(20);
    end
    drain_and_check("set with departures");

    // departures of zero counts
    for (int i = 0; i < 50; i++) begin
      int first;
      int second;
      first = $urandom_range(RESERVED - 1);
      second = $urandom_range(RESERVED - 1);
      step_with(4'b0011, first, second, 0, 0);
      idle($urandom_range(3));
    end
    drain_and_check("departures of zero");

    // one bank: collisions, same words, and bursts of twelve
    focus_bank = 5;
    set_percent = 10;
    dec_percent = 8;
    max_count = 6;
    same_handle_percent = 30;
    for (int i = 0; i < 5000; i++) begin
      step();
    end
    set_percent = 0;
    for (int i = 0; i < 20000 && live.size() > 0; i++) begin
      step();
    end
    dec_percent = 0;
    for (int burst = 0; burst < 20; burst++) begin
      int handles [12];
      for (int i = 0; i < 12; i++) begin
        handles[i] = take_from_pool();
        send_set(handles[i], 1);
      end
      idle(10);
      for (int i = 0; i < 3; i++) begin
        step_with(4'b1111, handles[4*i], handles[4*i + 1], handles[4*i + 2], handles[4*i + 3]);
      end
      idle(40);
    end
    focus_bank = -1;
    same_handle_percent = 0;
    drain_and_check("one bank");

    // rated load: four departures and one set per cycle over a few thousand live handles
    max_count = 7;
    zero_count_percent = 3;
    big_count_percent = 1;
    same_handle_percent = 10;
    ready_mode = 1;
    populate(3000);
    set_percent = 100;
    dec_percent = 100;
    measure = 1'b1;
    free_latency_min = 1000000;
    free_latency_max = 0;
    for (int i = 0; i < 20000; i++) begin
      step();
    end
    set_percent = 0;
    for (int i = 0; i < 20000 && live.size() > 0; i++) begin
      step();
    end
    dec_percent = 0;
    idle(100);
    measure = 1'b0;
    $display("departure edge to free_valid: %0d to %0d edges, rated load", free_latency_min, free_latency_max);
    drain_and_check("rated load");

    // free_ready low for sixteen cycles, then high for sixteen, frees in bursts of four per cycle
    big_count_percent = 0;
    zero_count_percent = 0;
    same_handle_percent = 0;
    max_count = 1;
    ready_mode = 0;
    set_percent = 100;
    dec_percent = 0;
    for (int i = 0; i < 2000; i++) begin
      step();
    end
    ready_mode = 2;
    dec_window = 1'b1;
    dec_percent = 100;
    zero_count_percent = 30;
    for (int i = 0; i < 4000; i++) begin
      step();
    end
    set_percent = 0;
    for (int i = 0; i < 20000 && live.size() > 0; i++) begin
      step();
    end
    dec_percent = 0;
    dec_window = 1'b0;
    idle(100);
    drain_and_check("free_ready sixteen low");

    // overflow: departures far beyond the stated bank limit
    for (int i = 0; i < 64; i++) begin
      send_set(RESERVED + 16 * i + 7, 255);
    end
    for (int i = 0; i < 40; i++) begin
      step_with(4'b1111, RESERVED + 7 + 16 * (4 * (i % 16)), RESERVED + 7 + 16 * (4 * (i % 16) + 1),
                           RESERVED + 7 + 16 * (4 * (i % 16) + 2), RESERVED + 7 + 16 * (4 * (i % 16) + 3));
    end
    idle(5);
    if (overflow_pulses == 0) begin
      fail("no overflow pulse");
    end
    $display("overflow test: %0d overflow pulses", overflow_pulses);
    overflow_pulses = 0;

    // reset in mid-traffic, then traffic again
    set_percent = 100;
    dec_percent = 100;
    max_count = 7;
    zero_count_percent = 3;
    ready_mode = 1;
    reset_partition(64);
    for (int i = 0; i < 300; i++) begin
      step();
    end
    reset_partition(64);
    populate(2000);
    for (int i = 0; i < 5000; i++) begin
      step();
    end
    set_percent = 0;
    for (int i = 0; i < 20000 && live.size() > 0; i++) begin
      step();
    end
    dec_percent = 0;
    drain_and_check("after resets");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
