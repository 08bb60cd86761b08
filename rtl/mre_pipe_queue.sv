// Descriptor queue of a pipe in two interleaved register files, with a two-entry head buffer.
module mre_pipe_queue
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  input  logic              push_valid,
  input  logic [PUSH_W-1:0] push_data,
  output logic              push_credit,

  output logic              head_valid,
  output logic [PUSH_W-1:0] head_data,
  input  logic              head_take,

  output logic              busy
);

  localparam int ROW_W = 7;
  localparam int WORD_W = 64;

  logic [ROW_W:0]         write_pointer;
  logic [ROW_W:0]         read_pointer;
  logic [ROW_W+1:0]       stored;             // entries held in the register files
  logic                   read;
  logic                   read_pending;
  logic                   read_bank;
  logic [1:0]             bank_read;
  logic [1:0]             bank_write;
  logic [WORD_W-1:0]      write_word;
  logic [WORD_W-1:0]      read_word [2];
  logic [PUSH_W-1:0]      arriving;
  logic [1:0]             buffer_valid;
  logic [PUSH_W-1:0]      buffer_data [2];
  logic                   buffer_full;
  logic                   first_after_take;
  logic                   second_after_take;

  // REGISTER FILES
  // Entry w lies in bank w[0], row w[7:1].
  assign write_word = {{(WORD_W - PUSH_W){1'b0}}, push_data};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_read[bank] = read && read_pointer[0] == bank;
    assign bank_write[bank] = push_valid && write_pointer[0] == bank;

    mre_regfile_128x64 u_regfile (
      .clk           (clk),
      .read          (bank_read[bank]),
      .read_address  (read_pointer[ROW_W:1]),
      .read_data     (read_word[bank]),
      .write         (bank_write[bank]),
      .write_address (write_pointer[ROW_W:1]),
      .write_data    (write_word)
    );
  end

  // READ SCHEDULING
  // A read is issued only while the head buffer and the read in flight leave
  // room for its data. A write and a read of one row never meet, because the
  // read of an entry waits for the edge after its write has counted it.
  assign buffer_full = buffer_valid[1] || (buffer_valid[0] && read_pending);
  assign read = stored != 0 && (!buffer_full || head_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
      push_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (ROW_W + 1)'(push_valid);
      read_pointer <= read_pointer + (ROW_W + 1)'(read);
      stored <= stored + (ROW_W + 2)'(push_valid) - (ROW_W + 2)'(read);
      read_pending <= read;
      push_credit <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= read_pointer[0];
    end
  end

  assign arriving = read_word[read_bank][PUSH_W-1:0];

  // HEAD BUFFER
  assign first_after_take = head_take ? buffer_valid[1] : buffer_valid[0];
  assign second_after_take = !head_take && buffer_valid[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 2'b00;
    end else begin
      buffer_valid[0] <= first_after_take || read_pending;
      buffer_valid[1] <= second_after_take || (first_after_take && read_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (head_take && buffer_valid[1]) begin
      buffer_data[0] <= buffer_data[1];
    end else if (read_pending && !first_after_take) begin
      buffer_data[0] <= arriving;
    end
    if (read_pending && first_after_take) begin
      buffer_data[1] <= arriving;
    end
  end

  assign head_valid = buffer_valid[0];
  assign head_data = buffer_data[0];
  assign busy = stored != 0 || buffer_valid[0] || read_pending;

endmodule
