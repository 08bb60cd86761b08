Top level sign-off run 1 (partial)
==================================

``signoff run signoff/halyard_mre.toml -j 8 --only lock,size,equiv,structure,
crossings,placement,macros,grid,routing,antenna,lvs,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions`` on the top's first layout
(drt-1 and finish in runs/halyard_mre_route.rst, no ECO), with the partitions'
views and GDS of this session. DRC, power, IR, gate-level simulation, the RTL
comparison, benches, coverage and mutants were left out of this run: DRC is
most of a top-level run, and the benches, coverage and mutants run in CI.

Verdict: SIGNOFF FAIL, 12 checks passed, antenna not applicable (the kit has
no antenna rules), the rest not run.

Passed: lock, size, placement, grid, parasitics, corners, macros,
constrained, exceptions, sdc, LVS (metal traced to the pins; no device deck)
and routing (no open, short or rule break).

Failed, each in signoff/pending:

::

  FAIL  structure  6 of 7: 20 unread inputs not listed under [[allow]]
                   (apb_addr[0], apb_addr[1], desc_data[46] and up)
  FAIL  equiv      5 of 6: 40 of 1484 macro inputs differ from the
                   synthesized netlist (u_pipe3/scan_in[0] and on)
  FAIL  crossings  2 of 3: 213 clk-to-pclk crossings with no [[crossing]]
                   entry (u_apb_core.bridge_ack to u_apb_slave.u_ack_sync)
  FAIL  electrical 10 of 13: slew 457 ps at SS on 8 pins (_21044_/Y); 288
                   ports with no port buffer
  FAIL  slack      39 of 42: setup -146.4 ps at SS (344 endpoints, worst
                   u_island.arrival_hit[30] to the clock gate _24072_/ENA);
                   hold -15.3 ps at FF (67 endpoints, dep3_handle[13] to
                   u_pipe3/dep_handle[13]), both modes
  FAIL  clocks     11 of 16: u_apb_core.free_event[1] 42 to 50 ps from the
                   port registers' mean (limit 41.7); clock slew 102 ps at TT
                   on 30 pins

The setup misses and the clock misses come from the top's tree (see the
top-level route record); the hold misses are on inputs that go straight to a
pipe copy's pin, with no port buffer between.

Top level sign-off run 2 (full)
===============================

``signoff run signoff/halyard_mre.toml -j 10`` on the second layout (drt-3,
finished from the routed database, no ECO), every check, with the pipe's
views and GDS of eco-6 and the count's of eco-8. It took 36 minutes, DRC
most of it.

Verdict: SIGNOFF FAIL, 21 checks passed, among them structure, equiv,
crossings, rtl, bench, gatesim, coverage, mutants, power, parasitics, sdc,
constrained and exceptions.

::

  OPEN  slack       38 of 42: setup passes at every corner in both modes;
                    hold -16.0 ps at FF (52 endpoints, desc_valid to
                    u_intake.input_valid), -7.3 ps at TT (2 endpoints)
  OPEN  electrical  11 of 13: slew up to 398 ps at SS on 12 pins
  FAIL  routing     4 of 7: the router's 10 markers on M5 at y = 186.2 um
  FAIL  lvs         6 of 7: 1 short, VSS to node_rsp_data[56]
  FAIL  drc         3 of 5: 1,127 M6.W.2 (M6 wider than 640 nm upright),
                    2 M5.AUX.3 at the short
  FAIL  ir          1 of 2: VSS drop 3.42% against 2% (VDD passes)
  FAIL  clocks      16 of 17: only its pending row, which nothing fails
                    under any more (removed)
  FAIL  levels      1 of 2: the count partition's own run is OPEN
  FAIL  record      no top row in runs/signoff.csv

Against run 1, setup went from -146.4 ps to passing, the 288 unbuffered
ports and the clock skew and slew misses are gone, and structure, equiv and
crossings pass with their listings. The hold and slew misses are what the
ECO stage mends on the other levels; it was not run on the top in this
session. The M6 width markers were not traced in this session.

Own checks on the routed levels
-------------------------------

==================  =================================================
check               result
==================  =================================================
scan flush          pass at every level on the final netlists (pipe 8
                    chains, count 8, top 9), from zeros, ones and random
SLVT share          pipe 8.4%, count 19.0%, top 11.5%, overall 13.1%
channels            3.94, 3.94 and 4.01 um (limit 12)
insertion           pipe 334.6 ps, count 346.2 ps at their port
                    registers (pass); top 258 to 284 ps after each
                    partition's clk pin against 350 +- 25 (fail)
idle power          pipe 6.0%, count 4.3% (pass); top 17.5% (fail)
flat timing         setup -82.3 ps at SS, hold -14.4 ps at FF in
                    functional mode, hold -27.0 ps at FF in shift mode
==================  =================================================

Run 3 repeated run 2 on the same layout with ``--record`` and wrote the
top's figures to runs/signoff.csv. Verdict SIGNOFF FAIL, 22 checks passed;
every other item stood on its pending row except ``record`` (its row, which
run 3 made stale, is removed). The static drop on VDD read 3.32% in this run
against a pass in run 2.

Top level sign-off run 4 (eco-11)
=================================

``signoff run signoff/halyard_mre.toml -j 8`` on the top's second layout
after its first ECO (eco-11 in runs/eco.rst), with the pipe's views and GDS
of eco-6 and the count's of eco-9. Verdict SIGNOFF FAIL, 22 checks passed.

::

  PASS  routing, lvs, electrical   (each failed only on its stale pending row)
  OPEN  slack   hold -3.2 ps at FF, 14 endpoints (8 ps in all), both modes
  OPEN  drc     1,127 M6.W.2 (unchanged); 2 V7.M7.EN.1 at (161.99, 148.10)
  OPEN  ir      VDD 3.38% (23.7 mV), VSS 3.47% (24.3 mV), both at u_count

The router markers, the short and the two M5 bends of run 2 are gone, and
the slew misses with them. The M6 width markers stayed because pdngen lays
an M6 patch of the full stack height under every M5 to M8 stack, which the
split of the vias left in place. The two enclosure markers came from stacks
of 12 and 13 rows over the count partition's edge, which the split cut to
eight rows out of line. Both were fixed in the grid edits (eco-12).

The static drop is read at the count partition's instance node. Sign-off's
drop analysis takes a partition's current in at the middle row of each of
its M5 straps, so the count's 57 mW runs along every strap to the nearest
M8 crossing (the largest currents in the analysis, 2 mA in one M5 segment)
and then through the single 4 um M9 strap of each bump column. A first row
above memory bank 5 read the same drop on VSS: its rail had no via to M5
from x = 246 um eastward, because the memory grid's halo covered the
row's edge. The third layout's grid has three M9 straps a column and keeps
those rail vias; it had not been routed in detail when this run was made.

Top level sign-off run 5 (eco-12, recorded)
===========================================

``signoff run signoff/halyard_mre.toml -j 8 --record`` on eco-12, with the
count's views and GDS of eco-9, in 41 minutes. Verdict SIGNOFF OPEN, 27
checks passed; open: ir and levels. The figures are in runs/signoff.csv.

::

  PASS  drc          3 of 3 (173 of 864 windows; 101,280 markers in the
                     16 rules that stock blocks break too)
  PASS  slack        42 of 42: setup and hold at SS, TT and FF, both modes
  PASS  electrical   13 of 13
  PASS  routing, lvs, clocks, gatesim, equiv, crossings, structure,
        parasitics, power, sdc, constrained, exceptions, macros, bench,
        coverage, mutants, rtl, grid, placement, corners
  OPEN  ir           VDD 3.42% (24.0 mV), VSS 3.50% (24.5 mV) at u_count
  OPEN  levels       the count partition's own run is OPEN (mre_count:clocks)

Own checks on eco-12: scan flush passes on all 9 chains (zeros, ones,
random); SLVT 13.1% overall; channels 3.94, 3.94 and 4.01 um; idle power
17.5% (fails); the registers facing each partition 259 to 284 ps after its
clk pin (fails); flat timing setup -82.5 ps at SS
(``u_count/u_sets.set_ready`` into the top), hold -2.9 ps at FF in
functional mode and -15.3 ps at FF in shift mode, both on top paths of the
``pclk`` side (``u_apb_slave``) that the top's own run passes.

Top level sign-off run 6 (third layout, eco-13)
===============================================

``signoff run signoff/halyard_mre.toml -j 8`` on the third layout after its
ECO (eco-13 in runs/halyard_mre_route.rst), with the pipe's views and GDS of
eco-6 and the count's of eco-9, in 42 minutes. The partitions' own runs were
not under build/signoff for this run, so sign-off counted no current for
the five partitions (``power_mw`` 74.5 against 131.5 in run 5) and its drop
figures do not stand. Verdict SIGNOFF FAIL, 26 checks passed.

::

  PASS  drc          3 of 3 (173 of 864 windows; 101,251 markers in the
                     16 rules that stock blocks break too)
  PASS  lvs, routing, electrical, clocks, gatesim, equiv, crossings,
        structure, parasitics, power, sdc, constrained, exceptions, macros,
        bench, coverage, mutants, rtl, grid, placement, corners
  FAIL  slack        setup -1.2 ps at SS (functional), free_ready[3] to
                     u_count/free_ready[3], 1 of 8,815 endpoints; hold passes
  FAIL  ir           VDD 0.95%, VSS 0.63% without the partitions' current
  FAIL  record       power_mw 74.5 against the recorded 131.5
  OPEN  levels       no own run of either partition found

The setup miss is a feedthrough: the ``free_ready[3]`` input passes a port
buffer and an AND gate, both already in the fastest flavour, into the
count partition's pin. Its input budget counts from the top's latest port
register, which the tree clocks 708 ps after the clk port behind two clock
gates, while the count's clk pin sees 332 ps. The flow's own timing read
+0.7 ps on the same path.

Top level sign-off run 7 (drop only)
====================================

``signoff run signoff/halyard_mre.toml -j 8 --only ir`` on the same layout
with the partitions' own runs in build/signoff (the pipe's run of eco-6,
SIGNOFF PASS, 12.6 mW a copy; the count's recorded run of eco-9, OPEN,
56.5 mW):

::

  FAIL  ir   VDD 2.48% (17.3 mV), VSS 2.62% (18.3 mV), both at u_count
             (93.5, 75.6) um

Run 5 read 3.42% and 3.50% on the second layout with the count's current
alone (the pipes' runs were not under build/signoff then either), so the
third layout's grid, three M9 straps per bump column, takes about a quarter
off the drop with four pipes' current added. The worst node stays at the
count partition, whose current sign-off takes in at the middle row of its
M5 straps.

Top level sign-off run 8 (eco-13, recorded)
===========================================

``signoff run signoff/halyard_mre.toml -j 8 --record`` on the same layout,
with the partitions' own runs under build/signoff as in run 7 and the
pending rows of commit f45c69a, in 41 minutes. Verdict SIGNOFF OPEN, 26
checks passed; open: slack, ir and levels, each on its pending row. The
figures are in runs/signoff.csv (``power_mw`` 181.4 with every partition's
own power).

::

  PASS  drc          3 of 3 (173 of 864 windows; 101,251 markers in the
                     16 rules that stock blocks break too)
  PASS  lvs, routing, electrical, clocks, gatesim, equiv, crossings,
        structure, parasitics, power, sdc, constrained, exceptions, macros,
        bench, coverage, mutants, rtl, grid, placement, corners, goals
  OPEN  slack        setup -1.2 ps at SS on free_ready[3]; hold +2.7 ps at FF
  OPEN  ir           VDD 2.48% (17.3 mV), VSS 2.62% (18.3 mV) at u_count
  OPEN  levels       the pipe's own run passes on this GDS; the count's is OPEN

Own checks on eco-13: scan flush passes on all 9 chains (zeros, ones,
random); SLVT 10.9% at the top and 13.0% overall; channels 3.94, 3.94 and
4.01 um; idle power 15.2% (fails); the registers facing each partition 263
to 294 ps after its clk pin (fails); flat timing (the levels' own final
netlists and SPEF) setup -79.1 ps at SS in functional mode
(``u_count/u_sets.set_ready`` into ``u_intake.credit[3][8]``), hold -9.3
ps at FF in shift mode (the ``copy1_credit`` port into
``u_pipe1/copy_credit_q``); functional hold at FF and shift setup pass.

Drop with paired M8 straps (trial grids on eco-13)
==================================================

Run 7's current flow, read from the solver's edge currents, put 11 of the
17.3 mV at the count partition in its own M5 straps: sign-off draws the
count's 80 mA in at the middle row of its 49 straps a net, and the nearest
M8 crossing of each net lay 1.5 um (VDD) and 2.3 um (VSS) of 0.12 um M5
away, at 3.9 ohm a micron. We moved the top's M8 straps instead of the
count's: each VSS and VDD pair now lies 1.1 um apart, and one pair straddles
the count's middle row (flow/pdn_top.tcl).

Each trial below rebuilt the top's whole grid with the pdn scripts on the
routed eco-13 database (its supply wires taken off first, and for the last
trial its supply pins too, which gave the same figures) and ran
``signoff run --only ir`` on it, with a copy of the configuration that names
that database and the partitions' own runs under build/signoff as in run 7.
Signal routes were left as they were, so these figures judge the grid only,
not a layout.

.. list-table::
   :header-rows: 1

   * - M8 straps
     - VDD
     - VSS
     - note
   * - 1.6 um, 3.8 um apart, 10.8 um pitch (eco-13, run 7)
     - 2.48%, 17.3 mV
     - 2.62%, 18.3 mV
     -
   * - 1.6 um, 0.4 um apart, 10.8 um pitch
     - 1.51%, 10.5 mV
     - 2.05%, 14.4 mV
     - under the deck's 1 um for long M8 edges (M8.S.8)
   * - 4 um
     -
     -
     - pdngen refuses: M8 is 2 um at most in the technology
   * - 2 um, 1 um apart, 10.8 um pitch
     -
     -
     - PDN-0179: no VDD strap by the strip between the upper pipes and the
       core's edge
   * - 2 um, each net its own call, 9.92 and 8.85 um pitch
     -
     -
     - pdngen kept 7 VSS straps against 30 VDD at 8.85 um; VSS not in one
       piece at both pitches
   * - 2 um, 1.1 um apart, 8.81 um pitch, middle row centred
     - 1.64%, 11.5 mV
     - 1.98%, 13.8 mV
     -
   * - 2 um, 1.1 um apart, 8.805 um pitch, middle row 0.35 um from VSS
     - 1.75%, 12.2 mV
     - 1.88%, 13.2 mV
     - committed (87fd288, moved to flow/pdn_top.tcl in 368d3df)

With the pair at the middle row, most of the count's VSS current runs along
one M8 strap to the VSS M9 columns, up to 16 um away where a VDD column
stands between them, and that strap is at the technology's width. The
strips between the pipes and the core's edges set the pitch: each needs one
whole strap at its inner edge and room for the thin strap that pdngen adds
for the other net, which leaves 8.802 to 8.809 um. The committed grid,
built from the floorplan, matches the last trial strap for strap (29 M8
straps a net, 21 and 22 M9) and gives the same bump file as the
configuration. The figures have no margin to speak of (0.8 mV on VSS), and
the next layout's own run decides the row ``halyard_mre:ir``.

While the trials ran, the channel strap cut crashed (signal 11) once the M8
straps moved: cutting an M9 strap back to its last via took every box
within its 4 um width below that via, M5 straps included, and a later entry
of the list it walked was one of them. The cut now lists its straps first
and leaves M9 whole.

Flat timing against the partitions' views
=========================================

Flat timing on eco-13 missed setup by 79.1 ps from the count's
``u_sets.set_ready`` register into ``u_intake.credit[3][8]``, while the top's
own sign-off run passed every path into that register (+57 ps). We timed the
path three ways at SS:

.. list-table::
   :header-rows: 1

   * - timing
     - count ``clk`` pin to ``set_ready``
     - parasitics
   * - flat (both netlists, sign-off's SPEF)
     - 642 ps (368 ps of tree, 83 ps clock to Q, 74 ps INVx1, 118 ps BUFx2)
     - sign-off's SPEF
   * - the count alone in ``sta``
     - 642 ps (687.5 ps from the clock port with its driver)
     - sign-off's SPEF
   * - the count's slow view
     - 377 ps at the smallest load, 447 ps at 23 fF
     - extracted in the view's own session

In the view's session the same path read 442 ps: the INVx1 saw 1.9 fF against
10.7 fF, and the tree's nets a fifth to a half of their capacitance. Read
back from the written SPEF in the same kind of session, the path equals
sign-off's to the picosecond. The views now read the finish stage's SPEF
(commit c3dd495), and the count's slow view then gives 562 ps at the
smallest load. The top's tree, balanced to the old views' latency, clocked
its registers that face each partition 263 to 294 ps after its pin, against
350 ps (``insertion_halyard_mre``); the next top is built on the new views.

Clean build (make signoff at commit 70ea052)
============================================

``make signoff`` in a clean clone signed off the partitions while the top
was mended and finished, then the top with ``-j 8``; the partitions' own
runs of the same build stood under build/signoff. The top's run took about 36
minutes (drc 1,959 s). Verdict SIGNOFF FAIL, 26 checks passed:

.. code-block:: text

   OPEN  slack   setup/func/SS -1.7 ps, desc_data[44] to
                 u_intake.input_fields[34]; 4 of 8815 endpoints miss, by
                 3.0 ps in all
   FAIL  drc     rule/M6.W.2: 38 'Max. vertical width of M6 : 640nm' at
                 (239.99, 50.30), (242.96, 50.30), (245.94, 50.30) and 35
                 more; rule/V7.M7.EN.1: 34 at (248.92, 49.98) and 33 more;
                 173 of 864 windows drawn
   FAIL  ir      nothing fails under the pending row halyard_mre:ir
   FAIL  levels  nothing fails under the pending row halyard_mre:levels

Figures from its report: static drop 1.88% (13.2 mV) with every
partition's current from its own run (power 181.4 mW, of it 167.6 mW in
the memories); the paired M8 grid brought it under 2% as the trial on
eco-13 had foretold. LVS, routing, electrical, clocks, corners, power and
the rest passed. The DRC markers are new with that grid (eco-13 on the
earlier grid passed both rules): the stacks from M5 to the 2 um M8 straps
leave M6 landings and V7 enclosures that the deck rejects, which the ECO's
landing split (480 stacks edited) did not reach. The ir and levels rows
have been removed and a drc row added in signoff/pending.

The project's own checks on the same databases (the make's own run, which
ended the make with "failed: signoff:halyard_mre own-checks:halyard_mre",
gave the same lines as a run beside it on cores 8 to 14):

.. code-block:: text

   PASS xcheck halyard_mre: no control output X or Z after reset (462 clk, 34 pclk)
   FAIL power halyard_mre: idle/full standard-cell power 0.1518 (limit 0.15)
   PASS slvt overall: 14736 of 113687 cells SLVT, 13.0% (limit 35%)
   PASS channels: u_count and u_pipe2 4.01 um (limit 12)
   FAIL insertion halyard_mre: u_count: mean 280.6 ps after its clk pin at 94 top registers
   FAIL insertion halyard_mre: u_pipe2: mean 259.9 ps after its clk pin at 138 top registers
   FAIL flat func SS: worst setup -37.6 ps, hold 12.7 ps
   FAIL flat func FF: worst setup 0.0 ps, hold -2.6 ps
   PASS flat shift SS: worst setup 516.5 ps, hold 26.3 ps
   FAIL flat shift FF: worst setup 670.8 ps, hold -2.6 ps
   SCAN FLUSH PASS: halyard_mre, 9 chains, from zeros, ones and random

With the views read from the routed SPEF, flat timing moved from -79.1 ps
to -37.6 ps; its worst path is now the input port path that sign-off reads
at -1.7 ps against the top's port register.
