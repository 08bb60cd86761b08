// Scan flush testbench: shifts a known stream through every chain of a stitched netlist.
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int MAX_CHAINS = 9;
  localparam int MAX_CYCLES = 8192;
  localparam int PERIOD_NS = 10;              // shift clock, 100 MHz
  localparam int PATTERN_BITS = 32 + 24 + 24 + 64;

  logic                  clk;
  logic                  scan_en;
  logic                  test_mode;
  logic [MAX_CHAINS-1:0] scan_in;
  logic [MAX_CHAINS-1:0] scan_out;

  scan_flush_dut dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCK
  // The clock starts high, so that every clock gate sees scan_en at a falling
  // edge before the first rising one.
  initial begin
    clk = 1'b1;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  int chains;
  int length [MAX_CHAINS];
  bit sent [MAX_CHAINS][MAX_CYCLES];
  bit seen [MAX_CHAINS][MAX_CYCLES];

  // STREAM
  // 0011 repeated, a run of ones, a run of zeros, then an LFSR sequence that
  // no shift of the chain by other than its length can match.
  function automatic void make_stream(int chain, int cycles);
    logic [15:0] lfsr;
    lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
    for (int t = 0; t < cycles; t++) begin
      if (t < 32) begin
        sent[chain][t] = t % 4 >= 2;
      end else if (t < 56) begin
        sent[chain][t] = 1'b1;
      end else if (t < 80) begin
        sent[chain][t] = 1'b0;
      end else begin
        sent[chain][t] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // Mismatches over the pattern window if the chain were `delay` flops long
  // with the given inversion.
  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int t = 0; t < PATTERN_BITS; t++) begin
      if (seen[chain][t + delay] != (sent[chain][t] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int cycles;
    int failures;
    int longest;
    int value;
    int errors;
    int found;
    bit invert;
    bit found_invert;
    string name;

    failures = 0;
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("SCAN FLUSH FAIL: no valid +chains");
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("SCAN FLUSH FAIL: no valid +length%0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + PATTERN_BITS + 64;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL: chains too long for the testbench (%0d cycles)", cycles);
      $fatal(1);
    end
    for (int chain = 0; chain < MAX_CHAINS; chain++) begin
      make_stream(chain, cycles);
    end

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, half a
    // period clear of the rising edge that shifts.
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < MAX_CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = sent[chain][t];
      end
    end

    // CHECK
    // A flop's QN inverts, so a chain of odd length returns the stream inverted.
    for (int chain = 0; chain < chains; chain++) begin
      invert = length[chain] % 2 == 1;
      errors = mismatches(chain, length[chain], invert);
      if (errors == 0) begin
        $display("PASS chain %0d: stream out after %0d cycles, %0s", chain, length[chain],
                 invert ? "inverted" : "not inverted");
      end else begin
        found = -1;
        found_invert = 1'b0;
        for (int delay = 0; delay + PATTERN_BITS <= cycles && found < 0; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (found < 0 && mismatches(chain, delay, polarity[0]) == 0) begin
              found = delay;
              found_invert = polarity[0];
            end
          end
        end
        if (found >= 0) begin
          $display("FAIL chain %0d: expected after %0d cycles, seen after %0d cycles %0s",
                   chain, length[chain], found, found_invert ? "inverted" : "not inverted");
        end else begin
          $display("FAIL chain %0d: stream never seen (%0d of %0d bits wrong at %0d cycles)",
                   chain, errors, PATTERN_BITS, length[chain]);
          for (int t = 0; t < PATTERN_BITS; t++) begin
            if (seen[chain][t + length[chain]] != (sent[chain][t] ^ invert)) begin
              $display("  bit %0d sent %0b, seen %0b at cycle %0d", t, sent[chain][t],
                       seen[chain][t + length[chain]], t + length[chain]);
            end
          end
        end
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains", chains);
      $finish;
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, chains);
      $fatal(1);
    end
  end

  initial begin
    #(PERIOD_NS * (MAX_CYCLES + 16));
    $display("SCAN FLUSH FAIL: watchdog");
    $fatal(1);
  end

endmodule
