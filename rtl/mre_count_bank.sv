// One count bank: its SRAM, pending departures, the read-modify-write loop and the words it frees.
module mre_count_bank #(
  parameter logic [3:0] BANK = 4'd0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,
  input  logic [7:0]       clear_word,
  input  logic [3:0]       arrive_valid,    // departures that reach the lanes in the next cycle
  input  logic [55:0]      arrive_handle,
  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lane_first,
  input  logic [3:0][1:0]  lane_extra,
  input  logic [3:0][13:0] lane_handle,
  output logic [3:0]       lane_taken,
  input  logic             spill_valid,
  input  logic [15:0]      spill_entry,     // handle, extra departures
  output logic             spill_taken,
  input  logic             set_blocked,     // a set of this bank waits in the set queue
  input  logic             set_blocked_next,
  input  logic             set_load_head,
  input  logic [17:0]      head_slot,       // word, byte, count
  input  logic             set_load_arrive,
  input  logic [17:0]      arrive_slot,
  output logic             set_busy,
  output logic             free_offer,
  output logic [13:0]      free_handle,
  input  logic             free_take,
  output logic             dec_zero,
  output logic             busy
);

  // PENDING DEPARTURES
  // An entry is word, byte and extra departures.
  logic [3:0][11:0] pending;
  logic [2:0]       pending_write;
  logic [2:0]       pending_read;
  logic [2:0]       pending_count;
  logic [11:0]      pending_head;

  // SET SLOT
  logic       slot_valid;
  logic [7:0] slot_word;
  logic [1:0] slot_byte;
  logic [7:0] slot_count;

  // UPDATE IN FLIGHT
  logic            update_valid;
  logic [7:0]      update_word;
  logic            update_set;
  logic [1:0]      update_set_byte;
  logic [7:0]      update_count;
  logic [3:0][3:0] update_amount;     // departures per byte

  // FREED WORDS
  logic [1:0][7:0] freed_word;
  logic [1:0][3:0] freed_mask;
  logic [1:0]      freed_count;
  logic            freed_read;
  logic            freed_write;

  logic            read_cycle;
  logic            cancel;
  logic            commit;
  logic            pick;
  logic            pick_set;
  logic            pick_pending;
  logic            fold_open;
  logic            update_valid_next;
  logic [3:0][3:0] amount_next;
  logic [7:0]      next_word;
  logic [3:0]      early_fold;
  logic [3:0][2:0] early_count;
  logic [3:0]      here;
  logic [3:0]      fold;
  logic [3:0][2:0] fold_count;
  logic [4:0]      candidate;
  logic [4:0][11:0] candidate_entry;
  logic [4:0]      take_first;
  logic [4:0]      take_second;
  logic [4:0]      offer;
  logic [3:0]      queued;
  logic [15:0]     match;           // bit 4k+s: lane k matches queue slot s
  logic [3:0]      merge;
  logic [11:0]     queue_entry;
  logic [11:0]     lane_entry;
  logic [1:0]      merge_slot;
  logic [11:0]     merge_entry;
  logic            write_first;
  logic            write_second;
  logic [11:0]     entry_first;
  logic [11:0]     entry_second;
  logic [31:0]     read_data;
  logic [31:0]     result;
  logic [3:0]      freed;
  logic [3:0]      excess;
  logic [3:0]      head_mask;
  logic [1:0]      head_byte;
  logic [3:0]      head_rest;
  logic            push;
  logic            pop;

  // BANK PHASE
  // Even banks read while odd banks write, and the other way round in the next cycle.
  // Every bank keeps its own copy of the phase, because the fanout of one shared
  // register set the critical path into the fold registers.
  logic phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign read_cycle = phase == BANK[0];
  assign pending_count = pending_write - pending_read;
  assign pending_head = pending[pending_read[1:0]];

  // An update waits while both freed words are held, so no free is ever lost.
  assign cancel = !read_cycle && update_valid && freed_count == 2'd2;
  assign commit = !read_cycle && update_valid && !cancel;
  assign pick = !read_cycle && !cancel;
  assign pick_set = pick && slot_valid;
  assign pick_pending = pick && !slot_valid && pending_count != 3'd0;

  // FOLD INTO THE UPDATE IN FLIGHT
  // Departures for the word being updated join it, after its set. They wait in the queue
  // instead while a set of this bank is still ahead of them or an amount nears its limit.
  // Matches, counts per byte and the open condition are registered a cycle early from
  // the next state, so the path from the SRAM through the subtract starts at local flops.
  // A set loaded from the head of the set queue is covered by set_blocked_next.
  assign next_word = pick_set ? slot_word : pick_pending ? pending_head[11:4] : update_word;
  assign update_valid_next = pick ? slot_valid || pending_count != 3'd0 : update_valid;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      early_fold[k] <= arrive_handle[14*k +: 4] == BANK && arrive_handle[14*k + 6 +: 8] == next_word;
    end
    for (int j = 0; j < 4; j++) begin
      logic [2:0] sum;
      sum = 3'd0;
      for (int k = 0; k < 4; k++) begin
        if (arrive_valid[k] && arrive_handle[14*k +: 4] == BANK && arrive_handle[14*k + 6 +: 8] == next_word
            && arrive_handle[14*k + 4 +: 2] == 2'(j)) begin
          sum = sum + 3'd1;
        end
      end
      early_count[j] <= sum;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fold_open <= 1'b0;
    end else begin
      fold_open <= update_valid_next && !(slot_valid && !pick_set) && !set_load_arrive && !set_blocked_next
                   && !(amount_next[0][3] || amount_next[1][3] || amount_next[2][3] || amount_next[3][3]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      here[k] = lane_valid[k] && 4'(lane_handle[k]) == BANK;
      fold[k] = lane_valid[k] && early_fold[k] && fold_open;
    end
    for (int j = 0; j < 4; j++) begin
      fold_count[j] = fold_open ? early_count[j] : 3'd0;
    end
  end

  // QUEUE WRITES
  // The spill head comes first, then the lanes. One lane can merge into a queued entry of
  // its handle while the sum stays within four departures, and two more entries can be
  // written per cycle. Without the merge, a run of one handle's departures fills the queue.
  // The spill head never merges, which keeps its compare off the path to the spill read.
  // The head entry is left out of the merge in the cycle it is picked.
  always_comb begin
    int seen;
    offer[0] = spill_valid && spill_entry[5:2] == BANK && !set_blocked;
    candidate_entry[0] = {spill_entry[15:6], spill_entry[1:0]};
    for (int k = 0; k < 4; k++) begin
      offer[k + 1] = here[k] && lane_first[k] && !fold[k] && !set_blocked;
      candidate_entry[k + 1] = {10'(lane_handle[k] >> 4), lane_extra[k]};
    end
    for (int s = 0; s < 4; s++) begin
      queued[s] = 3'(2'(s) - pending_read[1:0]) < pending_count && !(pick_pending && 2'(s) == pending_read[1:0]);
    end
    for (int k = 0; k < 4; k++) begin
      lane_entry = candidate_entry[k + 1];
      for (int s = 0; s < 4; s++) begin
        queue_entry = pending[s];
        match[4*k + s] = queued[s] && queue_entry[11:2] == lane_entry[11:2]
                         && {1'b0, queue_entry[1:0]} + {1'b0, lane_entry[1:0]} <= 3'd2;
      end
    end
    merge = '0;
    merge_slot = '0;
    for (int k = 3; k >= 0; k--) begin
      if (offer[k + 1] && match[4*k +: 4] != 4'd0) begin
        merge = 4'd1 << k;
        for (int s = 3; s >= 0; s--) begin
          if (match[4*k + s]) begin
            merge_slot = 2'(s);
          end
        end
      end
    end
    queue_entry = pending[merge_slot];
    merge_entry = queue_entry;
    for (int k = 0; k < 4; k++) begin
      lane_entry = candidate_entry[k + 1];
      if (merge[k]) begin
        merge_entry[1:0] = queue_entry[1:0] + lane_entry[1:0] + 2'd1;
      end
    end
    candidate = offer & ~{merge, 1'b0};
    seen = 0;
    entry_first = '0;
    entry_second = '0;
    for (int i = 0; i < 5; i++) begin
      take_first[i] = candidate[i] && seen == 0 && pending_count <= 3'd3;
      take_second[i] = candidate[i] && seen == 1 && pending_count <= 3'd2;
      if (take_first[i]) begin
        entry_first = entry_first | candidate_entry[i];
      end
      if (take_second[i]) begin
        entry_second = entry_second | candidate_entry[i];
      end
      if (candidate[i] && seen < 2) begin
        seen = seen + 1;
      end
    end
    write_first = |take_first;
    write_second = |take_second;
    spill_taken = take_first[0];
    for (int k = 0; k < 4; k++) begin
      lane_taken[k] = fold[k] || merge[k] || take_first[k + 1] || take_second[k + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_write <= '0;
      pending_read <= '0;
    end else begin
      pending_write <= pending_write + 3'(write_first) + 3'(write_second);
      if (pick_pending) begin
        pending_read <= pending_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_first) begin
      pending[pending_write[1:0]] <= entry_first;
    end
    if (write_second) begin
      pending[pending_write[1:0] + 2'd1] <= entry_second;
    end
    if (|merge) begin
      pending[merge_slot] <= merge_entry;
    end
  end

  // SET SLOT
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else if (set_load_head || set_load_arrive) begin
      slot_valid <= 1'b1;
    end else if (pick_set) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (set_load_head) begin
      {slot_word, slot_byte, slot_count} <= head_slot;
    end else if (set_load_arrive) begin
      {slot_word, slot_byte, slot_count} <= arrive_slot;
    end
  end

  assign set_busy = slot_valid;

  // PICK AND ACCUMULATE
  // A set is picked before any departure. The update reads in the read cycle and writes
  // in the next one, where the following update is picked.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (pick_set) begin
        amount_next[j] = 4'd0;
      end else if (pick_pending) begin
        amount_next[j] = pending_head[3:2] == 2'(j) ? {2'd0, pending_head[1:0]} + 4'd1 : 4'd0;
      end else begin
        amount_next[j] = update_amount[j] + {1'b0, fold_count[j]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= update_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    update_word <= next_word;
    update_amount <= amount_next;
    if (pick_set) begin
      update_set <= 1'b1;
      update_set_byte <= slot_byte;
      update_count <= slot_count;
    end else if (pick_pending) begin
      update_set <= 1'b0;
    end
  end

  // NEW COUNTS
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [7:0] start;
      logic [3:0] total;
      logic       covered;
      start = update_set && update_set_byte == 2'(j) ? update_count : read_data[8*j +: 8];
      total = update_amount[j] + {1'b0, fold_count[j]};
      covered = start[7:4] == 4'd0 && start[3:0] <= total;
      result[8*j +: 8] = covered ? 8'd0 : start - {4'd0, total};
      freed[j] = covered && start != 8'd0;
      excess[j] = start[7:4] == 4'd0 && start[3:0] < total;
    end
  end

  mre_ram_256x32 u_ram (
    .clk        (clk),
    .enable     (clear || (read_cycle && update_valid) || commit),
    .write      (clear || commit),
    .address    (clear ? clear_word : update_word),
    .write_data (clear ? 32'd0 : result),
    .read_data  (read_data)
  );

  // FREED WORDS
  // Each held word gives up its freed bytes one per cycle, lowest first.
  always_comb begin
    head_mask = freed_mask[freed_read];
    head_byte = 2'd3;
    for (int j = 2; j >= 0; j--) begin
      if (head_mask[j]) begin
        head_byte = 2'(j);
      end
    end
    head_rest = head_mask & ~(4'd1 << head_byte);
    push = commit && |freed;
    pop = free_take && head_rest == 4'd0;
  end

  assign free_offer = freed_count != 2'd0;
  assign free_handle = {freed_word[freed_read], head_byte, BANK};

  always_ff @(posedge clk) begin
    if (reset) begin
      freed_count <= '0;
      freed_read <= 1'b0;
      freed_write <= 1'b0;
    end else begin
      freed_count <= freed_count + 2'(push) - 2'(pop);
      if (push) begin
        freed_write <= !freed_write;
      end
      if (pop) begin
        freed_read <= !freed_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      freed_word[freed_write] <= update_word;
      freed_mask[freed_write] <= freed;
    end
    if (free_take) begin
      freed_mask[freed_read] <= head_rest;
    end
  end

  // ERROR PULSE
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_zero <= 1'b0;
    end else begin
      dec_zero <= commit && |excess;
    end
  end

  assign busy = update_valid || slot_valid || pending_count != 3'd0 || freed_count != 2'd0 || dec_zero;

endmodule
