mre_pipe sign-off run 1
=======================

``signoff run signoff/mre_pipe.toml -j 4`` on the routed pipe (commit
9196154 of the flow, detailed route ended with 0 violations after eleven
stubborn-tile passes, then finish, GDS and views). Verdict: SIGNOFF FAIL,
with 25 checks passed and gatesim, electrical and record failed.

Passed
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +8.4 / +114.4 / +169.3 ps
   * - hold slack, func, FF / SS
     - +7.8 / +17.4 ps
   * - shift mode setup, SS
     - +5.68 ns
   * - clock latency at the registers, SS
     - 358 ps (port registers 344 to 358 ps mean)
   * - port register skew, SS / FF
     - 14.0 / 9.6 ps (limit 41.7)
   * - clock skew, clock-pin slew at TT
     - 28.6 ps, 24.2 ps (limit 60)
   * - static IR drop
     - 1.22 mV, 0.17% (limit 1%)
   * - power on the workload
     - 12.59 mW, 10.48 of it in the register files' stated 3 mW each
   * - DRC
     - 0 violations on 36 of 50 windows; 17,175 markers in 11 rules that stock
       blocks break too
   * - cells
     - 11,957 placed, 7,272 logic, utilization 63.9% with taps, fill aside

LVS traced the GDS's metal to the cells' pins (the kit has no LVS deck),
equivalence with the synthesized netlist and the RTL comparison passed in
functional mode, and mutants passed at 28 of 30 and 18 of 20.

Failed
------

::

  FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 8 pins over; worst _10168_/A 0.3274 ns (at most 0.32)
  FAIL  gatesim      0 of 22 items passed
        fail synth/test=workload: fails from ones: %Error: mre_node_request_buffer.sv:192:
        Assertion failed in halyard_mre_tb.dut.u_island.g_pipe[0].u_buffer
  ERROR record       runs/signoff.csv has no row for mre_pipe

- Slew: one BUFx5 from placement repair (``place876``) drives 25 loads, and
  its far pins see 327 to 329 ps against the 320 ps limit. An ECO on the
  routed database can upsize or split it.
- Gate-level simulation: every run fails from the all-ones start only. The
  pipe's netlist is simulated inside the top's RTL, and the island's
  assertions check the request buffer's one-hot issue entry in the cycles
  before the top's reset has acted, when every register reads one. The random
  starts pass. Holding the top's reset stages active high, so that the
  all-ones start begins in reset, was tried in a separate run: the all-ones
  start then passed and the third random start failed the same way, so that
  change was not kept. The assertions need a qualifier that no start state
  can satisfy before the reset has acted.
- Record: runs/signoff.csv now holds this run's main figures, written by a
  recording run of the checks that give them.

The utilization after the tree and hold repair is 63.9%, against 53.3% at
placement: the tree and 2,969 hold buffers added about 2,000 cells.
