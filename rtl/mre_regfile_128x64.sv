// Wrapper of the fakeregfile_128x64 two-port macro, one half of a pipe queue.
module mre_regfile_128x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,      // valid in the cycle after a read
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Both ports run on one clock. The write mask is not used.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
