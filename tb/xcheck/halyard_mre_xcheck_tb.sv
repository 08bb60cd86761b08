// Four-state reset check: every control output is known once the resets have acted.
module halyard_mre_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  localparam real CLK_NS = 0.833;
  localparam real PCLK_NS = 10.011;
  localparam real PCLK_PHASE_NS = 3.217;
  localparam real RESET_START_NS = 2.0;
  localparam int RUN_CYCLES = 400;          // past count initialization (257) and desc_ready (300)

  // Both resets fall together and are held for the interface note's minimum lengths.
  localparam real RST_MIN_NS = (64.0 * CLK_NS > 4.0 * PCLK_NS) ? 64.0 * CLK_NS : 4.0 * PCLK_NS;
  localparam real PRESET_MIN_NS = (4.0 * PCLK_NS > 8.0 * CLK_NS) ? 4.0 * PCLK_NS : 8.0 * CLK_NS;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic desc_ready;
  logic [3:0] copy_valid;
  logic [3:0][55:0] copy_data;
  logic [3:0] free_valid;
  logic [55:0] free_handle;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic [8:0] scan_out;

  halyard_mre dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .desc_valid   (1'b0),
    .desc_ready   (desc_ready),
    .desc_data    (64'd0),
    .copy0_valid  (copy_valid[0]),
    .copy0_data   (copy_data[0]),
    .copy0_credit (1'b0),
    .copy1_valid  (copy_valid[1]),
    .copy1_data   (copy_data[1]),
    .copy1_credit (1'b0),
    .copy2_valid  (copy_valid[2]),
    .copy2_data   (copy_data[2]),
    .copy2_credit (1'b0),
    .copy3_valid  (copy_valid[3]),
    .copy3_data   (copy_data[3]),
    .copy3_credit (1'b0),
    .dep0_valid   (1'b0),
    .dep0_handle  (14'd0),
    .dep1_valid   (1'b0),
    .dep1_handle  (14'd0),
    .dep2_valid   (1'b0),
    .dep2_handle  (14'd0),
    .dep3_valid   (1'b0),
    .dep3_handle  (14'd0),
    .free_valid   (free_valid),
    .free_ready   (4'hF),
    .free_handle  (free_handle),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_addr     (16'd0),
    .apb_wdata    (32'd0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  always #(CLK_NS / 2.0) clk = !clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // RESETS
  real rst_fall_ns;
  initial begin
    #(RESET_START_NS);
    rst_fall_ns = $realtime;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #(PRESET_MIN_NS) presetn = 1'b1;
      #(RST_MIN_NS) rst_n = 1'b1;
    join
  end

  // CHECKS
  // The core outputs are judged from the second clk edge after rst_n falls, the APB
  // outputs from the fifth pclk edge of presetn, when each reset has acted.
  int clk_edges = 0;
  int pclk_edges = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknown_core = 0;
  int unknown_apb = 0;
  int unknown_data = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 || clk_edges > 0) begin
      clk_edges++;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 || pclk_edges > 0) begin
      pclk_edges++;
    end
  end

  always @(negedge clk) begin
    if (clk_edges >= 2) begin
      core_samples++;
      if ((^{desc_ready, copy_valid, free_valid}) === 1'bx) begin
        unknown_core++;
        if (unknown_core <= 10) begin
          $display("XCHECK UNKNOWN %0.3f ns desc_ready %b, copyN_valid %b, free_valid %b",
                   $realtime, desc_ready, copy_valid, free_valid);
        end
      end
      if ((^{copy_data, free_handle}) === 1'bx) begin
        unknown_data++;
      end
    end
  end

  // The rise of desc_ready shows that initialization ended and the run reached normal operation.
  int release_cycles = 0;
  int ready_cycle = -1;
  always @(posedge clk) begin
    if (rst_n === 1'b1 && clk_edges > 0) begin
      release_cycles++;
      if (ready_cycle < 0 && desc_ready === 1'b1) begin
        ready_cycle = release_cycles;
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges >= 5) begin
      apb_samples++;
      if ((^{apb_ready, apb_slverr}) === 1'bx) begin
        unknown_apb++;
        if (unknown_apb <= 10) begin
          $display("XCHECK UNKNOWN %0.3f ns apb_ready %b, apb_slverr %b", $realtime, apb_ready, apb_slverr);
        end
      end
    end
  end

  // END
  initial begin
    wait (rst_n === 1'b1 && clk_edges > 0);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("XCHECK reset held %0.3f ns (rst_n), %0.3f ns (presetn)", RST_MIN_NS, PRESET_MIN_NS);
    $display("XCHECK samples %0d clk, %0d pclk", core_samples, apb_samples);
    $display("XCHECK data outputs unknown in %0d clk samples (not judged)", unknown_data);
    $display("XCHECK desc_ready first high %0d cycles after release", ready_cycle);
    if (core_samples == 0 || apb_samples == 0) begin
      $display("XCHECK FAIL no samples taken");
    end else if (unknown_core + unknown_apb > 0) begin
      $display("XCHECK FAIL control outputs unknown in %0d clk and %0d pclk samples", unknown_core, unknown_apb);
    end else begin
      $display("XCHECK PASS control outputs known in every sample");
    end
    $finish;
  end

  initial begin
    #(200_000.0);
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
