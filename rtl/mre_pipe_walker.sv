// Walk contexts of a pipe, issuing node reads oldest descriptor first under request credits.
module mre_pipe_walker
  import mre_pkg::*;
#(
  parameter int CONTEXTS = 16,
  parameter int SLOT_W = 4
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     head_valid,
  input  logic [PUSH_W-1:0]        head_data,
  output logic                     head_take,

  output logic                     node_req_valid,
  output logic [NODE_W-1:0]        node_req_addr,
  output logic [TAG_W-1:0]         node_req_tag,
  input  logic                     node_req_credit,

  input  logic                     rsp_valid,
  input  logic [TAG_W-1:0]         rsp_tag,
  input  logic [NODE_W-1:0]        rsp_next,
  input  logic                     rsp_last,
  output logic [PUSH_W-NODE_W-1:0] rsp_fields,    // descriptor without its head, of the tagged context
  input  logic                     slot_release,

  output logic                     busy
);

  localparam int FIELDS_W = PUSH_W - NODE_W;
  localparam int SLOTS = 1 << SLOT_W;
  localparam int CREDIT_W = 4;

  logic [CONTEXTS-1:0] active;
  logic [CONTEXTS-1:0] waiting;                   // active and ready to issue its next read
  logic [NODE_W-1:0]   address [CONTEXTS];
  logic [FIELDS_W-1:0] fields [CONTEXTS];
  logic [CONTEXTS-1:0] staying;
  logic [CONTEXTS-1:0] free_kept;
  logic [CONTEXTS-1:0] free_taken;
  logic [CONTEXTS-1:0] spare;                     // lowest free context, one-hot
  logic                spare_valid;
  logic [CONTEXTS-1:0] allocate;
  logic [FIELDS_W-1:0] head_fields;
  logic [CONTEXTS-1:0] tag_select;
  logic [CONTEXTS-1:0] rsp_hit;
  logic [CONTEXTS-1:0] finished;
  logic [CONTEXTS-1:0] continued;
  logic [CONTEXTS-1:0] oldest;
  logic [CONTEXTS-1:0] issued;
  logic                issue;
  logic [NODE_W-1:0]   issue_address;
  logic [TAG_W-1:0]    issue_tag;
  logic [CREDIT_W-1:0] request_credits;
  logic [SLOT_W:0]     free_slots;

  // ALLOCATION
  // The lowest free context is chosen a cycle ahead, so the wide load of a
  // context starts from a flop. Both next choices, with and without this
  // cycle's allocation, are formed before the allocation is known.
  assign head_take = head_valid && spare_valid;
  assign allocate = head_take ? spare : '0;
  assign staying = active & ~finished;
  assign free_kept = ~staying;
  assign free_taken = ~(staying | spare);

  always_ff @(posedge clk) begin
    if (reset) begin
      spare <= CONTEXTS'(1);
      spare_valid <= 1'b1;
    end else if (head_take) begin
      spare <= free_taken & (~free_taken + 1'b1);
      spare_valid <= free_taken != 0;
    end else begin
      spare <= free_kept & (~free_kept + 1'b1);
      spare_valid <= free_kept != 0;
    end
  end

  assign head_fields = {head_data[PUSH_W-1:PUSH_LENGTH_LSB], head_data[PUSH_HANDLE_LSB +: HANDLE_W]};

  // RESPONSES
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      tag_select[i] = rsp_tag == TAG_W'(i);
    end
  end

  assign rsp_hit = rsp_valid ? tag_select : '0;
  assign finished = rsp_last ? rsp_hit : '0;
  assign continued = rsp_last ? '0 : rsp_hit;

  always_comb begin
    rsp_fields = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      rsp_fields = rsp_fields | (tag_select[i] ? fields[i] : '0);
    end
  end

  // CONTEXT STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= '0;
      waiting <= '0;
    end else begin
      active <= staying | allocate;
      waiting <= (waiting & ~issued) | allocate | continued;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (allocate[i]) begin
        address[i] <= head_data[PUSH_HEAD_LSB +: NODE_W];
        fields[i] <= head_fields;
      end else if (continued[i]) begin
        address[i] <= rsp_next;
      end
    end
  end

  // SCHEDULER
  // Contexts are allocated in queue order, so the oldest waiting context
  // holds the oldest descriptor that can issue.
  mre_pipe_age_matrix #(
    .ENTRIES (CONTEXTS)
  ) u_age (
    .clk      (clk),
    .allocate (allocate),
    .request  (waiting),
    .grant    (oldest)
  );

  // Some context is the oldest whenever one waits, so the issue decision does
  // not pass through the age matrix.
  assign issue = waiting != 0 && request_credits != 0 && free_slots != 0;
  assign issued = issue ? oldest : '0;

  always_comb begin
    issue_address = '0;
    issue_tag = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      issue_address = issue_address | (oldest[i] ? address[i] : '0);
      issue_tag = issue_tag | (oldest[i] ? TAG_W'(i) : '0);
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      node_req_valid <= 1'b0;
    end else begin
      node_req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      node_req_addr <= issue_address;
      node_req_tag <= issue_tag;
    end
  end

  // REQUEST CREDITS AND RESPONSE SLOTS
  // A slot in the response buffer is taken at issue and given back when the
  // expander has finished the node, so a response always finds room.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_credits <= CREDIT_W'(NODE_REQ_BUFFER);
      free_slots <= (SLOT_W + 1)'(SLOTS);
    end else begin
      request_credits <= request_credits + CREDIT_W'(node_req_credit) - CREDIT_W'(issue);
      free_slots <= free_slots + (SLOT_W + 1)'(slot_release) - (SLOT_W + 1)'(issue);
    end
  end

  assign busy = active != 0;

endmodule
