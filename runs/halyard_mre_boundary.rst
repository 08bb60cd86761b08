Top level: slew across the partition boundaries
================================================

Flat timing of the clean build of commit 0ccc126 (both levels' netlists and
SPEF in OpenSTA, one session a corner) passed setup and hold, but its report
of the kit's electrical limits, which the flat check did not yet read, showed
52 pins over the 320 ps slew limit at SS, 11 at TT and 4 at FF. Every one sat
on a net across a partition boundary. Sign-off passed the top's electrical
check, because a partition's Liberty view carries no slew or load limit at
its pins, so neither the top's repair nor its sign-off looks at the edge
there. Each partition was signed off with a BUFx2 driving every input and
10 fF on every output.

.. code-block:: text

   Pin                                   Limit   Slew  Slack
   ---------------------------------------------------------
   _22924_/A                             320.0  466.8 -146.8 (VIOLATED)
   u_count/hold8319/A                    320.0  440.9 -120.9 (VIOLATED)
   _20376_/B                             320.0  439.1 -119.1 (VIOLATED)
   u_pipe3/hold3999/A                    320.0  420.0 -100.0 (VIOLATED)

Three kinds of net made them (loads as the top's session reads a net, the
capacitance that a view gives its own pin included):

- ``push_data`` bits, each driven by one inverter of the intake into all four
  pipes (55 fF, 420 ps at the pipe 3 pin).
- ``fwd_handle`` of the pipes on its way to the count partition's
  ``dec_handle`` (30 to 43 fF, where the pipe was signed off with 10 fF on
  its outputs; 423 ps at the count's pin).
- ``init_done`` of the count partition at 43 fF, 22 fF of it the count's
  own wire from its output buffer to the pin, which carries most of the
  resistance, so
  the top's first gate saw 467 ps. The view's arc put that gate's input at
  136 ps, and the path into ``u_apb_core.bridge_rdata[0]`` read +102.1 ps in
  the top's own run and +2.3 ps flat.

The top's own session of that build read 46 partition input pins over 320 ps
and 120 over 250 ps, and 102 output pins over 10 fF (excluding the scan and
test mode inputs, which case analysis holds).

Fix
---

The top's ECO (flow/eco_top.tcl, partition pin environment) buffers every
partition output pin over 10 fF with a BUFx4 at the pin that drives the rest
of the net, and every input pin over 250 ps at SS with a BUFx4 at the pin of
its own, ahead of the repair. The repair then sees the trunks' slew at cells
of the top. The 250 ps leave room for the up to 17 ps that flat timing read
between a pin and the first cell behind it. The flat check
(``scripts/own/flat_timing.sh``) now fails on any pin over its slew or load
limit. On the 0ccc126 build it failed all four sessions (52, 4, 52 and 4 pins
over the limit in func SS, func FF, shift SS and shift FF).

First build with the pin buffers
--------------------------------

``make gds views LEVEL=halyard_mre`` at commit d206c31 in the build folder of
the 0ccc126 clean build reran the top's ECO and the stages after it (11
threads). The ECO buffered 220 partition pins (102 outputs, 118 inputs), and
its repair then found 49 slew violations on the trunks that now end at those
buffers (83 buffers in 49 nets, against 9 in 13 nets on the 0ccc126 build).
Round 1 changed 506 cells and rerouted 780 nets to 0 router markers in
2,024 s; round 2 mended hold with 13 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - 0ccc126
     - d206c31
   * - ECO: setup at SS, hold at FF (flow's timing)
     - +2.7 ps, +6.2 ps
     - +4.9 ps, +6.1 ps
   * - flat: pins over the slew limit (func SS, func FF)
     - 52, 4
     - 0, 0
   * - flat: setup at SS, hold at FF (functional)
     - +0.2 ps, +0.8 ps
     - +0.2 ps, -0.5 ps
   * - ``init_done`` into ``bridge_rdata[0]``, top's run / flat
     - +102.1 / +2.3 ps
     - +49.0 / +13.8 ps

Flat hold then missed by 0.5 ps on ``desc_valid`` into
``u_intake.input_valid`` at FF, in both modes. The top's run read +12.3 ps on
the same path. The flat reference register (the one nearest the mean of
every register, partitions included) sat 12.8 ps earlier at FF than the
top's, so a top input port's hold reads that much worse flat. The partition
inputs are held to 17 ps in the top's run for the same reason, and commit
9e99f4d gives the input ports on ``clk`` the same margin.

Release build
-------------

Commit 9e99f4d holds every input port on ``clk`` to 17 ps of hold at FF in
the top's run. ``make gds views LEVEL=halyard_mre`` at 9e99f4d in a copy of
the same build folder reran the ECO (one hold buffer before
``u_intake.input_valid``, desc_valid at 9.4 ps in the ECO's session; 507
cells changed, 782 nets rerouted, 0 markers), and ``make signoff RECORD=1``
at 9e99f4d then ran every sign-off run and check on it.

.. list-table::
   :header-rows: 1

   * - figure
     - 0ccc126
     - 9e99f4d
   * - sign-off, top: setup at SS, hold at FF
     - +2.7 ps, +6.2 ps
     - +5.0 ps, +6.1 ps
   * - sign-off verdicts
     - PASS at all three levels
     - PASS at all three levels (top 29 checks)
   * - flat: pins over the slew or load limit
     - 52 (func SS)
     - 0 in every session
   * - flat: setup at SS, hold at FF (functional)
     - +0.2 ps, +0.8 ps
     - +0.2 ps, +3.8 ps
   * - top's cells, cell area
     - 22,618, 3,208.9 um2
     - 22,916, 3,253.9 um2
   * - idle power of the block
     - 8.08%
     - 8.06%
   * - IR drop at the top, VDD and VSS
     - 1.75%, 1.88%
     - 1.75%, 1.88%

In the top's run of the release build (slow corner), every partition output
net holds at most 10 fF but two: ``u_count/init_done`` at 22.9 fF, of which
22.15 fF is the capacitance that the count's view gives its own pin (its
buffer stands 3 um from the pin), and ``u_pipe3/scan_out[6]`` at 10.2 fF.
Three inputs read over 250 ps at SS after the ECO's repair and reroute:
``u_count/dec_handle[47]`` at 284.9 ps and ``push_data[43]`` of pipes 2 and
3 at 255.9 and 259.2 ps. The ECO applies the rule before its repair, and
these nets crossed it afterwards. All stay under the kit's 320 ps, and flat
timing reads no pin over a limit. The top's cell area grew by
45 um2 (1.4%) and its power by 0.2 mW at full load.

Not checked: the partitions' own runs were not repeated with the loads that
the top now presents, since those are under the 10 fF of their sign-off.
