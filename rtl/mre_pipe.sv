// Pipe partition: descriptor queue, list walks and copy expansion behind one root clock gate.
module mre_pipe
  import mre_pkg::*;
#(
  parameter int WALK_CONTEXTS = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out,

  input  logic                     push_valid,
  input  logic [PUSH_W-1:0]        push_data,
  output logic                     push_credit,

  output logic                     node_req_valid,
  output logic [NODE_W-1:0]        node_req_addr,
  output logic [TAG_W-1:0]         node_req_tag,
  input  logic                     node_req_credit,

  input  logic                     node_rsp_valid,
  input  logic [TAG_W-1:0]         node_rsp_tag,
  input  logic [NODE_DATA_W-1:0]   node_rsp_data,

  output logic                     copy_valid,
  output logic [COPY_W-1:0]        copy_data,
  input  logic                     copy_credit,

  input  logic                     dep_valid,
  input  logic [HANDLE_W-1:0]      dep_handle,
  output logic                     fwd_valid,
  output logic [HANDLE_W-1:0]      fwd_handle,

  input  logic                     status_credit_load,
  input  logic [COPY_CREDIT_W-1:0] status_credit_value,
  output logic                     status_idle,
  output logic [1:0]               status_epoch_busy
);

  localparam int SLOT_W = 4;                   // 16 response slots
  localparam int FIELDS_W = PUSH_W - NODE_W;

  logic                     reset;
  logic                     push_valid_q;
  logic [PUSH_W-1:0]        push_data_q;
  logic                     rsp_valid_q;
  logic [TAG_W-1:0]         rsp_tag_q;
  logic [NODE_DATA_W-1:0]   rsp_data_q;
  logic                     copy_credit_q;
  logic                     request_credit_q;
  logic                     credit_load_q;
  logic [COPY_CREDIT_W-1:0] credit_value_q;
  logic                     dep_valid_q;
  logic [HANDLE_W-1:0]      dep_handle_q;
  logic                     gate_enable;
  logic                     gated_clk;
  logic                     head_valid;
  logic [PUSH_W-1:0]        head_data;
  logic                     head_take;
  logic [FIELDS_W-1:0]      rsp_fields;
  logic                     slot_release;
  logic                     done_valid;
  logic                     done_epoch;
  logic                     queue_busy;
  logic                     walker_busy;
  logic                     expander_busy;
  logic [1:0]               epoch_busy;
  logic [1:0]               epoch_arriving;
  logic                     idle;

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = scan_in;

  // ALWAYS-ON STAGE
  // Every input that cannot be held off lands here on the ungated clock, so
  // it is never lost while the root gate is closed, and it opens the gate
  // for the edge at which the gated logic takes it.
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      copy_credit_q <= 1'b0;
      request_credit_q <= 1'b0;
      credit_load_q <= 1'b0;
      dep_valid_q <= 1'b0;
      fwd_valid <= 1'b0;
    end else begin
      push_valid_q <= push_valid;
      rsp_valid_q <= node_rsp_valid;
      copy_credit_q <= copy_credit;
      request_credit_q <= node_req_credit;
      credit_load_q <= status_credit_load;
      dep_valid_q <= dep_valid;
      fwd_valid <= dep_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      push_data_q <= push_data;
    end
    if (node_rsp_valid) begin
      rsp_tag_q <= node_rsp_tag;
      rsp_data_q <= node_rsp_data;
    end
    if (status_credit_load) begin
      credit_value_q <= status_credit_value;
    end
    if (dep_valid) begin
      dep_handle_q <= dep_handle;
    end
    if (dep_valid_q) begin
      fwd_handle <= dep_handle_q;
    end
  end

  // ROOT CLOCK GATE
  assign gate_enable = reset
                    || push_valid_q
                    || rsp_valid_q
                    || copy_credit_q
                    || request_credit_q
                    || credit_load_q
                    || queue_busy
                    || walker_busy
                    || expander_busy
                    || push_credit
                    || node_req_valid
                    || copy_valid
                    || done_valid;

  mre_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // QUEUE
  mre_pipe_queue u_queue (
    .clk         (gated_clk),
    .reset       (reset),
    .push_valid  (push_valid_q),
    .push_data   (push_data_q),
    .push_credit (push_credit),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take),
    .busy        (queue_busy)
  );

  // WALK CONTEXTS
  mre_pipe_walker #(
    .CONTEXTS (WALK_CONTEXTS),
    .SLOT_W   (SLOT_W)
  ) u_walker (
    .clk             (gated_clk),
    .reset           (reset),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_take       (head_take),
    .node_req_valid  (node_req_valid),
    .node_req_addr   (node_req_addr),
    .node_req_tag    (node_req_tag),
    .node_req_credit (request_credit_q),
    .rsp_valid       (rsp_valid_q),
    .rsp_tag         (rsp_tag_q),
    .rsp_next        (rsp_data_q[NODE_NEXT_LSB +: NODE_W]),
    .rsp_last        (rsp_data_q[NODE_LAST_BIT]),
    .rsp_fields      (rsp_fields),
    .slot_release    (slot_release),
    .busy            (walker_busy)
  );

  // EXPANDER
  mre_pipe_expander #(
    .SLOT_W (SLOT_W)
  ) u_expander (
    .clk          (gated_clk),
    .reset        (reset),
    .rsp_valid    (rsp_valid_q),
    .rsp_data     (rsp_data_q),
    .rsp_fields   (rsp_fields),
    .slot_release (slot_release),
    .copy_credit  (copy_credit_q),
    .credit_load  (credit_load_q),
    .credit_value (credit_value_q),
    .copy_valid   (copy_valid),
    .copy_data    (copy_data),
    .done_valid   (done_valid),
    .done_epoch   (done_epoch),
    .busy         (expander_busy)
  );

  // EPOCHS
  mre_pipe_epoch u_epoch (
    .clk        (gated_clk),
    .reset      (reset),
    .push_valid (push_valid_q),
    .push_epoch (push_data_q[PUSH_EPOCH_BIT]),
    .done_valid (done_valid),
    .done_epoch (done_epoch),
    .busy       (epoch_busy)
  );

  // STATUS
  // These registers run on the ungated clock, so they follow the gated state
  // after the gate has closed.
  assign epoch_arriving[0] = push_valid_q && !push_data_q[PUSH_EPOCH_BIT];
  assign epoch_arriving[1] = push_valid_q && push_data_q[PUSH_EPOCH_BIT];
  assign idle = !(push_valid_q || queue_busy || walker_busy || expander_busy);

  always_ff @(posedge clk) begin
    if (reset) begin
      status_idle <= 1'b1;
      status_epoch_busy <= 2'b00;
    end else begin
      status_idle <= idle;
      status_epoch_busy <= epoch_busy | epoch_arriving;
    end
  end

endmodule
