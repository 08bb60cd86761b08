// Free queue: gathers freed handles from the banks and zero-count sets into four output lanes.
module mre_count_free (
  input  logic              clk,
  input  logic              reset,
  input  logic [15:0]       offer_valid,
  input  logic [15:0][13:0] offer_handle,
  output logic [15:0]       offer_take,
  input  logic              zero_valid,
  input  logic [13:0]       zero_handle,
  output logic              zero_grant,
  input  logic [3:0]        free_ready,
  output logic [3:0]        free_valid,
  output logic [55:0]       free_handle,
  output logic              busy
);

  // GROUP BUFFERS
  // Each group of four banks takes one handle per cycle, round-robin, into a buffer of
  // two. A group refills only while its second entry is empty, so the bank side never
  // waits on this cycle's grant.
  logic [3:0]       group_valid;
  logic [3:0][13:0] group_handle;
  logic [3:0]       second_valid;
  logic [3:0][13:0] second_handle;
  logic [3:0][1:0]  group_next;
  logic [3:0]       group_grant;
  logic [3:0]       group_found;
  logic [3:0][1:0]  group_pick;
  logic [3:0]       group_in;
  logic [3:0][13:0] group_in_handle;

  always_comb begin
    offer_take = '0;
    for (int g = 0; g < 4; g++) begin
      group_found[g] = 1'b0;
      group_pick[g] = 2'd0;
      for (int n = 0; n < 4; n++) begin
        logic [1:0] member;
        member = group_next[g] + 2'(n);
        if (!group_found[g] && offer_valid[4*g + int'(member)]) begin
          group_found[g] = 1'b1;
          group_pick[g] = member;
        end
      end
      group_in[g] = !second_valid[g] && group_found[g];
      group_in_handle[g] = offer_handle[4*g + int'(group_pick[g])];
      offer_take[4*g + int'(group_pick[g])] = group_in[g];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= '0;
      second_valid <= '0;
      group_next <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (group_in[g]) begin
          group_next[g] <= group_pick[g] + 2'd1;
        end
        if (group_grant[g] || !group_valid[g]) begin
          group_valid[g] <= second_valid[g] || group_in[g];
          second_valid[g] <= 1'b0;
        end else begin
          second_valid[g] <= second_valid[g] || group_in[g];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (group_grant[g] || !group_valid[g]) begin
        group_handle[g] <= second_valid[g] ? second_handle[g] : group_in_handle[g];
      end else if (group_in[g]) begin
        second_handle[g] <= group_in_handle[g];
      end
    end
  end

  // ZERO-COUNT BUFFER
  // Frees of zero-count sets wait in a buffer of two, built like the group buffers.
  logic        zero_first_valid;
  logic [13:0] zero_first_handle;
  logic        zero_second_valid;
  logic [13:0] zero_second_handle;
  logic        zero_in;
  logic        zero_out;

  assign zero_grant = !zero_second_valid;
  assign zero_in = zero_valid && !zero_second_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      zero_first_valid <= 1'b0;
      zero_second_valid <= 1'b0;
    end else if (zero_out || !zero_first_valid) begin
      zero_first_valid <= zero_second_valid || zero_in;
      zero_second_valid <= 1'b0;
    end else begin
      zero_second_valid <= zero_second_valid || zero_in;
    end
  end

  always_ff @(posedge clk) begin
    if (zero_out || !zero_first_valid) begin
      zero_first_handle <= zero_second_valid ? zero_second_handle : zero_handle;
    end else if (zero_in) begin
      zero_second_handle <= zero_handle;
    end
  end

  // LANE QUEUES
  // The read pointer of a lane lives in its output register, so free_ready only
  // enables that register and the writer sees each transfer one cycle later. A slot
  // is taken at the write pointer and filled in the next cycle from a staging register,
  // and the reader sees it through the committed pointer.
  logic [13:0]            lane_store [4][16];
  logic [3:0][4:0]        lane_write;
  logic [3:0][4:0]        lane_commit;
  logic [3:0]             stage_load;
  logic [3:0][3:0]        stage_slot;
  logic [3:0][13:0]       stage_entry;
  logic [3:0][4:0]        lane_read;
  logic [3:0][15:0]       lane_select;         // one-hot copy of the read pointer
  logic [3:0]             lane_room;
  logic [3:0]             lane_filled;
  logic [3:0]             lane_load;
  logic [3:0][13:0]       lane_entry;
  logic [1:0]             turn;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [4:0] write;
      logic [4:0] read;
      write = lane_write[k];
      read = lane_read[k];
      lane_filled[k] = lane_commit[k] != read;
      lane_room[k] = !(write[4] != read[4] && write[3:0] == read[3:0]);
    end
  end

  // DISTRIBUTION
  // Zero-count frees first, then the groups from a turn that rotates every cycle. The n-th
  // source goes to the n-th lane with room, lanes also counted from the turn.
  logic [2:0]      sources;
  logic [2:0]      rooms;
  logic [3:0][2:0] group_rank;
  logic [3:0][2:0] lane_rank;

  always_comb begin
    sources = 3'(zero_first_valid);
    rooms = 3'd0;
    for (int g = 0; g < 4; g++) begin
      sources = sources + 3'(group_valid[g]);
      rooms = rooms + 3'(lane_room[g]);
    end
    for (int g = 0; g < 4; g++) begin
      logic [1:0] order;
      order = 2'(g) - turn;
      group_rank[g] = 3'(zero_first_valid);
      lane_rank[g] = 3'd0;
      for (int h = 0; h < 4; h++) begin
        logic [1:0] other;
        other = 2'(h) - turn;
        if (other < order && group_valid[h]) begin
          group_rank[g] = group_rank[g] + 3'd1;
        end
        if (other < order && lane_room[h]) begin
          lane_rank[g] = lane_rank[g] + 3'd1;
        end
      end
      group_grant[g] = group_valid[g] && group_rank[g] < rooms;
    end
    zero_out = zero_first_valid && rooms != 3'd0;
    for (int k = 0; k < 4; k++) begin
      lane_load[k] = lane_room[k] && lane_rank[k] < sources;
      lane_entry[k] = zero_first_valid && lane_rank[k] == 3'd0 ? zero_first_handle : 14'd0;
      for (int g = 0; g < 4; g++) begin
        if (group_valid[g] && group_rank[g] == lane_rank[k]) begin
          lane_entry[k] = lane_entry[k] | group_handle[g];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_write <= '0;
      lane_commit <= '0;
      stage_load <= '0;
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
      lane_commit <= lane_write;
      stage_load <= lane_load;
      for (int k = 0; k < 4; k++) begin
        if (lane_load[k]) begin
          lane_write[k] <= lane_write[k] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      stage_slot[k] <= 4'(lane_write[k]);
      stage_entry[k] <= lane_entry[k];
      if (stage_load[k]) begin
        lane_store[k][stage_slot[k]] <= stage_entry[k];
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= '0;
      lane_read <= '0;
      lane_select <= {4{16'd1}};
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (free_ready[k] || !free_valid[k]) begin
          logic [15:0] select;
          select = lane_select[k];
          free_valid[k] <= lane_filled[k];
          lane_read[k] <= lane_read[k] + 5'(lane_filled[k]);
          if (lane_filled[k]) begin
            lane_select[k] <= {select[14:0], select[15]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (free_ready[k] || !free_valid[k]) begin
        logic [13:0] entry;
        logic [15:0] select;
        select = lane_select[k];
        entry = '0;
        for (int i = 0; i < 16; i++) begin
          entry = entry | (lane_store[k][i] & {14{select[i]}});
        end
        free_handle[14*k +: 14] <= entry;
      end
    end
  end

  assign busy = |group_valid || |second_valid || zero_first_valid || zero_second_valid || |stage_load || |lane_filled || |free_valid;

endmodule
