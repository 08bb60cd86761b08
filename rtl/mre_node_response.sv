// Response path of one pipe from the bank read to the selected response register.
module mre_node_response
  import mre_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  issue_valid,
  input  logic [2:0]                            issue_bank,
  input  logic [TAG_W-1:0]                      issue_tag,
  input  logic [NODE_BANKS-1:0][NODE_DATA_W-1:0] read_data,

  output logic                                  reading,
  output logic                                  rsp_valid,
  output logic [TAG_W-1:0]                      rsp_tag,
  output logic [NODE_DATA_W-1:0]                rsp_data
);

  logic                    read_valid;
  logic [NODE_BANKS-1:0]   read_bank;     // one-hot
  logic [TAG_W-1:0]        read_tag;
  logic [NODE_DATA_W-1:0]  select_data;

  // BANK READ
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      for (int b = 0; b < NODE_BANKS; b++) begin
        read_bank[b] <= issue_bank == 3'(b);
      end
      read_tag <= issue_tag;
    end
  end

  assign reading = read_valid;

  // SELECT
  // The macro output is taken straight from its pins, 218 ps after the edge,
  // and the one-hot select comes from a register.
  always_comb begin
    select_data = '0;
    for (int b = 0; b < NODE_BANKS; b++) begin
      select_data = select_data | ({NODE_DATA_W{read_bank[b]}} & read_data[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end
    else begin
      rsp_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      rsp_tag <= read_tag;
      rsp_data <= select_data;
    end
  end

endmodule
