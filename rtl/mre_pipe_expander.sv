// Response buffer and bitmap expander, sending one copy per cycle under copy credits.
module mre_pipe_expander
  import mre_pkg::*;
#(
  parameter int SLOT_W = 4
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     rsp_valid,
  input  logic [NODE_DATA_W-1:0]   rsp_data,
  input  logic [PUSH_W-NODE_W-1:0] rsp_fields,
  output logic                     slot_release,

  input  logic                     copy_credit,
  input  logic                     credit_load,
  input  logic [COPY_CREDIT_W-1:0] credit_value,
  output logic                     copy_valid,
  output logic [COPY_W-1:0]        copy_data,

  output logic                     done_valid,     // registered, the last node of a descriptor is finished
  output logic                     done_epoch,

  output logic                     busy
);

  localparam int SLOTS = 1 << SLOT_W;
  localparam int FIELDS_W = PUSH_W - NODE_W;
  localparam int PORT_W = 3;

  // Descriptor fields without the list head, as packed by the walker.
  localparam int FIELD_HANDLE_LSB = PUSH_HANDLE_LSB;
  localparam int FIELD_LENGTH_LSB = PUSH_LENGTH_LSB - NODE_W;
  localparam int FIELD_INGRESS_LSB = PUSH_INGRESS_LSB - NODE_W;
  localparam int FIELD_CLASS_LSB = PUSH_CLASS_LSB - NODE_W;
  localparam int FIELD_EPOCH_BIT = PUSH_EPOCH_BIT - NODE_W;

  logic [RID_W-1:0]          entry_rid [SLOTS];
  logic [PORTS_PER_PIPE-1:0] entry_bitmap [SLOTS];
  logic                      entry_last [SLOTS];
  logic [FIELDS_W-1:0]       entry_fields [SLOTS];
  logic [SLOT_W-1:0]         write_pointer;
  logic [SLOTS-1:0]          read_select;       // one-hot read pointer
  logic [RID_W-1:0]          head_rid;
  logic [PORTS_PER_PIPE-1:0] head_bitmap;
  logic                      head_last;
  logic [FIELDS_W-1:0]       head_fields;
  logic [SLOT_W:0]           held;
  logic                      present;
  logic                      load;
  logic                      node_valid;
  logic [RID_W-1:0]          node_rid;
  logic [PORTS_PER_PIPE-1:0] node_bitmap;       // ports not yet copied
  logic                      node_last;
  logic [FIELDS_W-1:0]       node_fields;
  logic [PORTS_PER_PIPE-1:0] lowest;
  logic [PORTS_PER_PIPE-1:0] remaining;
  logic                      final_port;
  logic [PORT_W-1:0]         port;
  logic [COPY_CREDIT_W-1:0]  credits;
  logic [COPY_CREDIT_W-1:0]  credits_next;
  logic                      credit_held;       // credits is not zero
  logic                      send;
  logic                      finish;

  // RESPONSE BUFFER
  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      entry_rid[write_pointer] <= rsp_data[NODE_RID_LSB +: RID_W];
      entry_bitmap[write_pointer] <= rsp_data[NODE_BITMAP_LSB +: PORTS_PER_PIPE];
      entry_last[write_pointer] <= rsp_data[NODE_LAST_BIT];
      entry_fields[write_pointer] <= rsp_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_select <= SLOTS'(1);
      held <= '0;
    end else begin
      write_pointer <= write_pointer + SLOT_W'(rsp_valid);
      read_select <= load ? {read_select[SLOTS-2:0], read_select[SLOTS-1]} : read_select;
      held <= held + (SLOT_W + 1)'(rsp_valid) - (SLOT_W + 1)'(load);
    end
  end

  assign present = held != 0;

  // The head is selected with a one-hot pointer to keep the multiplexer shallow.
  always_comb begin
    head_rid = '0;
    head_bitmap = '0;
    head_last = 1'b0;
    head_fields = '0;
    for (int k = 0; k < SLOTS; k++) begin
      head_rid = head_rid | (read_select[k] ? entry_rid[k] : '0);
      head_bitmap = head_bitmap | (read_select[k] ? entry_bitmap[k] : '0);
      head_last = head_last | (read_select[k] & entry_last[k]);
      head_fields = head_fields | (read_select[k] ? entry_fields[k] : '0);
    end
  end

  // NODE REGISTER
  // The node being expanded is held in flops so that the copy logic does not
  // start behind the buffer's read multiplexer. The next node is loaded in the
  // cycle in which the current one finishes.
  assign load = present && (!node_valid || finish);

  always_ff @(posedge clk) begin
    if (reset) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= load || (node_valid && !finish);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      node_rid <= head_rid;
      node_bitmap <= head_bitmap;
      node_last <= head_last;
      node_fields <= head_fields;
    end else if (send) begin
      node_bitmap <= remaining;
    end
  end

  // EXPANSION
  // The lowest port not yet copied goes next. A node with an empty bitmap
  // finishes in one cycle without a copy and needs no credit.
  assign lowest = node_bitmap & (~node_bitmap + 1'b1);
  assign remaining = node_bitmap & ~lowest;
  assign final_port = remaining == 0;

  always_comb begin
    port = '0;
    for (int k = 0; k < PORTS_PER_PIPE; k++) begin
      port = port | (lowest[k] ? PORT_W'(k) : '0);
    end
  end

  assign send = node_valid && node_bitmap != 0 && credit_held;
  assign finish = node_valid && (node_bitmap == 0 || (send && final_port));

  // A slot covers a node from its read request until it finishes here.
  assign slot_release = finish;
  assign busy = present || node_valid;

  // The end of a descriptor is registered on its way to the epoch counts.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= finish && node_last;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      done_epoch <= node_fields[FIELD_EPOCH_BIT];
    end
  end

  // COPY REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      copy_data[COPY_HANDLE_LSB +: HANDLE_W] <= node_fields[FIELD_HANDLE_LSB +: HANDLE_W];
      copy_data[COPY_PORT_LSB +: PORT_W] <= port;
      copy_data[COPY_RID_LSB +: RID_W] <= node_rid;
      copy_data[COPY_LENGTH_LSB +: LENGTH_W] <= node_fields[FIELD_LENGTH_LSB +: LENGTH_W];
      copy_data[COPY_INGRESS_LSB +: INGRESS_W] <= node_fields[FIELD_INGRESS_LSB +: INGRESS_W];
      copy_data[COPY_CLASS_LSB +: CLASS_W] <= node_fields[FIELD_CLASS_LSB +: CLASS_W];
      copy_data[COPY_LAST_BIT] <= node_last && final_port;
    end
  end

  // COPY CREDITS
  assign credits_next = credit_load ? credit_value : credits + COPY_CREDIT_W'(copy_credit) - COPY_CREDIT_W'(send);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= COPY_CREDIT_W'(COPY_CREDIT_RESET);
      credit_held <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_held <= credits_next != 0;
    end
  end

endmodule
