// Set queue: a set waits here only while its bank's slot is taken, and a zero count leaves as a free.
module mre_count_sets (
  input  logic        clk,
  input  logic        reset,
  input  logic        init_done,
  input  logic        arrive_valid,
  input  logic [13:0] arrive_handle,
  input  logic [7:0]  arrive_count,
  input  logic [15:0] slot_busy,
  output logic [15:0] slot_load_head,      // the head of the queue goes to this slot
  output logic [15:0] slot_load_arrive,    // the arriving set goes to this slot
  output logic [17:0] head_slot,           // word, byte, count
  output logic [15:0] blocked,
  output logic [15:0] blocked_next,
  output logic        zero_valid,
  output logic [13:0] zero_handle,
  input  logic        zero_grant,
  output logic        set_ready,
  output logic        busy
);

  logic [21:0]      queue [4];         // handle, count
  logic [21:0]      head_set;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic             head_valid;
  logic             head_zero;
  logic             arrive_zero;
  logic             head_to_slot;
  logic             arrive_to_slot;
  logic             head_to_free;
  logic             arrive_to_free;
  logic             push;
  logic             pop;
  logic             ready_next;

  // DISPATCH
  // The head and the arriving set can both leave in one cycle, to two slots or one
  // of them as a free. The arriving set never passes a waiting set of its own bank.
  assign head_set = queue[head];
  assign head_slot = {head_set[21:12], head_set[7:0]};
  assign head_valid = count != 3'd0;
  assign head_zero = head_set[7:0] == 8'd0;
  assign arrive_zero = arrive_count == 8'd0;
  assign head_to_slot = head_valid && !head_zero && !slot_busy[head_set[11:8]];
  assign arrive_to_slot = arrive_valid && !arrive_zero && !slot_busy[arrive_handle[3:0]] && !blocked[arrive_handle[3:0]];
  assign zero_valid = (head_valid && head_zero) || (arrive_valid && arrive_zero);
  assign zero_handle = head_valid && head_zero ? head_set[21:8] : arrive_handle;
  assign head_to_free = head_valid && head_zero && zero_grant;
  assign arrive_to_free = arrive_valid && arrive_zero && !(head_valid && head_zero) && zero_grant;
  assign slot_load_head = head_to_slot ? 16'd1 << head_set[11:8] : 16'd0;
  assign slot_load_arrive = arrive_to_slot ? 16'd1 << arrive_handle[3:0] : 16'd0;
  assign pop = head_to_slot || head_to_free;
  assign push = arrive_valid && !arrive_to_slot && !arrive_to_free;

  // BANKS WITH A WAITING SET
  // Departures of such a bank go to the spill queue, so none passes the set. A set
  // still counts in the cycle it leaves, which keeps the slot search out of this path.
  // The banks also take the next value, to register their fold condition.
  always_comb begin
    blocked_next = '0;
    for (int i = 0; i < 4; i++) begin
      logic [1:0]  age;
      logic [11:0] entry;
      age = 2'(i) - head;
      entry = 12'(queue[i]);
      if ({1'b0, age} < count && entry[7:0] != 8'd0) begin
        blocked_next[entry[11:8]] = 1'b1;
      end
    end
    if (push && !arrive_zero) begin
      blocked_next[arrive_handle[3:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      blocked <= '0;
    end else begin
      blocked <= blocked_next;
    end
  end

  // The ready register counts the sets that can still arrive before it falls.
  assign ready_next = init_done && {2'd0, count} + {4'd0, arrive_valid} + {4'd0, set_ready} <= 5'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      set_ready <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
      set_ready <= ready_next;
    end
  end

  // The tail entry is written by every arriving set and kept only when the tail moves,
  // so the slot search stays off the entry enables.
  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      queue[tail] <= {arrive_handle, arrive_count};
    end
  end

  assign busy = count != 3'd0 || set_ready != ready_next;

endmodule
