// Top bench with a waveform dump of one scope, for activity-based power.
module power_bench;

  halyard_mre_tb tb ();

  string path;
  initial begin
    if (!$value$plusargs("vcd=%s", path)) begin
      path = "power.vcd";
    end
    $dumpfile(path);
    `ifdef POWER_SCOPE
    $dumpvars(0, `POWER_SCOPE);
    `else
    $dumpvars(0, tb.dut);
    `endif
  end

endmodule
