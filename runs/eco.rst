ECO on the routed partitions
============================

``flow/eco.tcl`` and ``flow/eco_swap.tcl`` (the ``eco`` stage) on the routed
pipe and count partitions. Each run below was started by hand with the
Makefile's environment, since the partitions' earlier stages came from
earlier versions of the flow scripts (the pipe's from commit 9196154, the
count's clock tree from commit b617fe7). Figures are the flow's own
extraction at SS (setup) and FF (hold).

Count partition: detailed route
-------------------------------

``flow/drt.tcl`` on the global route of grt-2 (setup -4.1 ps, hold +0.2 ps
at FF, no overflow): 13,198 markers after the first pass, 2,292, 1,499, 45,
5 and 0 after the next, in 53 minutes on 8 threads. On the extraction of the
routed block, setup was -16.3 ps (62 endpoints, TNS -164 ps) and one scan
input's slew was 320.5 ps against 320.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - level
     - what the ECO did
     - result
   * - eco-1
     - count
     - repair on the extraction: 2 buffers for slew, 21 flavour swaps, 2
       upsized cells, 3 buffers added and 1 removed for setup; every changed
       cell (flavour swaps too) and the cells abutting it lost their wires:
       440 nets rerouted
     - router 0 markers; setup -11.5 ps (TNS -94 ps) after the reroute, slew
       320.05 ps on the scan input. The script then stopped on a file edited
       while it ran (OpenROAD reads its script as it goes).
   * - eco-1
     - pipe
     - 3 buffers for the slew, 40 hold buffers at a 10 ps margin, 196 nets
       rerouted with their neighbours
     - stopped by the session's end at 80% of the first router pass
   * - eco-2
     - pipe
     - as eco-1
     - DRT-1231 (no access point) on ``u_walker.fields[2][122]/SI``, a net
       the ECO did not touch, after 27 minutes
   * - eco-3
     - pipe
     - the slew net's driver (BUFx5, LVT) to its SLVT flavour before repair
     - slew at SS met, at FF still 326.1 ps on 6 pins: the net's slew is
       in its wire. The repair that followed stopped with EST-0104, since
       a master swapped in the database leaves the parasitics inconsistent
   * - eco-4
     - pipe
     - hold margin 6 ps: 3 buffers only, 46 nets with neighbours
     - DRT-1231 on the same pin after 28 minutes
   * - eco-2
     - count
     - setup margin 5 ps; flavour swaps no longer rerouted: 2 buffers for
       slew, 35 flavour swaps, 11 upsized and 12 buffers for setup, 5 hold
       buffers; 312 nets rerouted with the cells abutting
     - router 0 markers; setup -5.1 ps (TNS -74 ps), hold +6.4 ps, slew
       320.4 ps on the scan input
   * - swap-1
     - count
     - ``eco_swap.tcl`` on eco-2: flavour swaps for setup, the scan input's
       driver (a scan flop) to SLVT
     - setup +0.1 ps, hold +6.4 ps, no slew over. Sign-off's LVS then found
       11 nets without a wire: the neighbours' wires destroyed by the ECO had
       not been routed again, since the incremental global route takes only
       nets whose connections changed.

The ECO then rerouted only the nets of changed cells and of changed
connections, marked each for the global router by connecting one pin again,
retried DRT-1231 with that cell's nets, and failed on any signal net left
without a wire. Both partitions were run again from their routed databases
with it (eco-3 count, eco-5 pipe, below).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - what the ECO did
     - result
   * - eco-3
     - count
     - as eco-2 (2 buffers for slew, 35 flavour swaps, 11 upsized, 12
       buffers for setup, 5 for hold), 30 cells changed, 75 nets rerouted
     - router 2,460 markers after the first pass, 0 after six, 65 minutes on
       5 cores shared with two other runs; no open net; setup -8.1 ps
       (TNS -83.6 ps), hold +6.4 ps, slew 320.4 ps on the scan input
   * - swap-2
     - count
     - ``eco_swap.tcl`` on eco-3: flavour swaps for setup, the scan input's
       driver to SLVT
     - setup +0.7 ps, hold +6.4 ps, no slew over; after fill (finish) +2.4
       ps at SS, +6.4 ps hold at FF, TNS 0

Even with only 75 nets rerouted, the slack moved from the repair's +5 ps
margin to -8.1 ps: the repair reads new and resized cells' nets on placement
estimates, which the extraction of the route reads heavier. The last round by
flavour alone is exact, since no wire changes.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - what the ECO did
     - result
   * - eco-5
     - pipe
     - 3 buffers for the slew, 5 nets rerouted
     - DRT-1231 on the same untouched pin after about 40 minutes; the retry
       rerouted that cell's five nets and ended after 106 minutes in all
       with 575 router markers. The pipe keeps its routed database of
       sign-off run 1, with the slew miss.
   * - sign-off
     - count
     - ``signoff run`` on eco-3 and swap-2
     - setup and hold pass at every corner in both modes; 13 signal nets
       open (lvs, routing, parasitics): wires that end short of a pin, which
       the router did not mark and the check for nets without a wire did not
       see
   * - eco-4
     - count
     - the ECO finds open nets by the extraction's parasitic annotation and
       routes them again
     - 0 open nets found in the routed database, which shows that eco-3 made
       the opens; the run stopped on GRT-0703 in the incremental global
       route after 2 minutes. Not run again in this session.


ECO with the technology's rules
-------------------------------

The pipe's router markers of eco-5 (573 spacing markers on M1 and M2) were
all between clock nets and the rails, and every one of those nets carried
one of the tree's double-spacing rules. Read back from the database, the
router held the routed clock wires to those rules against the rails and
could not clear them. The ECO now takes the rules off every net before it
routes, since the routed clock wires already meet the technology's own
spacing. It also extracts each stage in a second OpenROAD session, which
writes the SPEF and the parasitic annotation report there: a named SPEF read
in the ECO's own session had changed its timing (count: -38.2 ps instead of
-16.3 ps on the same database) and stopped eco-4 with GRT-0703. Nets found
open after the reroute are routed again, twice at most, and a port that
meets logic directly gets a buffer.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - what the ECO did
     - result
   * - eco-6
     - pipe
     - 3 buffers for the slew, 3 cells changed, 5 nets rerouted
     - router 0 markers in 11 minutes; no open net; slew met at SS and FF,
       setup +8.5 ps, hold +7.7 ps at FF. ``eco_swap.tcl`` found nothing to
       do. Sign-off: SIGNOFF PASS, 27 checks (runs/signoff.csv).
   * - eco-7
     - count
     - port buffers at scan_en, scan_in[0], scan_in[1] and scan_in[5]; 2
       buffers for slew, setup and hold repair; 33 cells changed, 81 nets
       rerouted
     - router 1,466 markers after the first pass, 0 at the end, 32 minutes
       on 3 cores; no open net after the reroute; setup -8.3 ps (TNS -79 ps),
       hold +6.5 ps at FF
   * - swap-3
     - count
     - ``eco_swap.tcl`` on eco-7
     - setup +0.2 ps, hold +6.5 ps, no slew over; the flavour move also
       sized one cell up (AND5x1 to AND5x2), which then overlapped its
       neighbour and stopped the finish (DPL-0033). ``eco_swap.tcl`` now
       puts such a cell back to its own size in the fastest flavour.
   * - sign-off
     - count
     - ``signoff run`` on eco-7 and swap-3
     - LVS found 22 nets without a wire (the ECO's own check had found
       none): the flavour round's session had lost the wires of the cells
       it swapped. The swaps are now applied master by master to the ECO's
       database in a session of its own (``flow/eco_apply.tcl``), which
       fails if any net loses its wire.
   * - eco-8, swap-4
     - count
     - as eco-7; the flavour round put one sized cell back and applied 8
       flavour swaps by master
     - router 0 markers, 0 nets without a wire; after fill (finish) setup
       +0.2 ps at SS, hold +6.5 ps at FF, TNS 0
   * - sign-off
     - count
     - ``signoff run`` on eco-8 and swap-4
     - SIGNOFF OPEN: 26 checks pass, LVS, routing, parasitics, DRC,
       electrical and slack among them; clocks stays open on one leaf of
       11 port registers (165 ps of clock slew at TT against 60, port skew
       46 to 49 ps against 41.7), which the ECO does not touch

Count partition: the late clock leaf
------------------------------------

The leaf ``clknet_3_2__leaf_clk_regs`` drives 11 port registers at x = 53
to 62 um, y = 137 to 147 um, from a BUFx12 at (84.7, 144.5) um. Memory banks
3 and 4 (x = 65.8 to 82.6 um, y = 105.9 to 147.9 um) stand between them, and
M4 is the top horizontal layer of the partition, so the route runs down the
bank's east side, under both banks on M2 and M3 and up again: 126 um of wire
for pins 41 um apart, with a 1.2 kOhm segment at the driver (extracted, 20.6
fF in all). The ECO now routes a clock net again when its wire is over 2.5
times the half perimeter of its pins and 20 um longer (eco-9 below); the
global route took the same path round the banks, and the leaf's slew stayed
at 171 ps at TT. The leaf's driver has to stand on its registers' side of the
banks, which is a change to the partition's tree, not to its routes. The
own checks on eco-9 pass (idle power 4.3%, SLVT 19.0%, port registers at
346.3 ps), and the scan flush passes on all 8 chains.

Moving the leaf's driver (eco-10 attempts, not landed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ECO step was tried that moves a clock buffer driving a detoured net to
the centre of its loads when it stands more than 20 um from their box: here
``clkbuf_3_2__f_clk_regs`` by 22.9 um to (61.5, 141.8) um, so that the long
wire carries the buffer's input (one more BUFx12 load on
``clknet_2_1_0_clk_regs``) instead of the 11 registers. Each attempt ran
the count's ECO from its routed database on 5 threads; none completed, and
the step was not committed (the flow keeps eco-9's behaviour).

.. list-table::
   :header-rows: 1

   * - attempt
     - order
     - result
   * - alone
     - incremental global route started, buffer moved and legalized, both
       nets' wires taken away, routed
     - the input went along the 1.1 um strip above banks 3 and 4 on M4;
       0 markers after 3 passes (no repair in this run)
   * - 1
     - moved before the ECO's incremental global route read the block
     - the global route kept the old route and joined the new pin straight
       across banks 3 and 4 on M4 (shorts at y = 141.3 to 142.1 um; 20 to
       25 markers from the 17th pass to the 21st, stopped by hand)
   * - 2
     - moved, legalized and routed first in the ECO's own session (0
       markers), then the ECO
     - setup repair stopped at its first change (GRT-0703)
   * - 3, 4
     - moved and routed in a session of its own (0 markers), the ECO in the
       next; 4 without pin swaps
     - GRT-0703 in setup repair
   * - 5
     - moved after the incremental global route read the block, the two
       nets' extracted wires left out of the repair's SPEF
     - GRT-0703 in setup repair
   * - 6, 7
     - both nets' wires and global routes taken away before the incremental
       global route read the block; the nets (6) and also their cells (7)
       kept from repair
     - GRT-0703 in setup repair
   * - 8, 9
     - as 7, with no buffer removal in setup repair; 9 also routes the two
       nets globally in a round of their own
     - repair ran; the detailed route left both moved nets without a wire
       (FLW-0080)

GRT-0703 is raised where a global route has no segment ending at a pin,
which buffer removal meets when it merges two nets' routes. With the driver
moved, the worst setup endpoint before repair was
``arrive_set_count[5]`` at -36.7 ps (182 endpoints), against -30.0 ps (171)
in eco-9: the moved leaf's registers take their clock earlier. The leaf stays
open (``mre_count:clocks``); the next attempt is in the partition's tree
step, where the driver is placed before any route exists.

Leaf drivers moved in the tree step (clean build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree step now moves a leaf buffer that stands more than 10 um
outside its registers' box to their centre, before the first legalization
(commit 84e26ef), so that the route round the banks falls on the strong net
above the leaf. In the count's tree of the clean ``make signoff`` build
(commit c3dd495) it moved four buffers:

::

  clkbuf_3_1__f_clk_regs from 101.9 104.7 to 138.5 77.8 um, 9 registers
  clkbuf_3_7__f_clk_regs from 130.9  85.0 to 143.5 74.4 um, 18 registers
  clkbuf_3_2__f_clk_regs from  82.6 144.7 to  61.5 141.6 um, 11 registers
  clkbuf_3_5__f_clk_regs from 130.9  85.0 to 143.5 74.0 um, 12 registers

The tree builder had left the late leaf's buffer 20 um outside its
registers' box, and legalizing had taken it to 22 um, which is why the
threshold is 10 um. The pipe's tree has no leaf buffer more than 5 um out.
``signoff run --only clocks`` on that build's count, after its ECO (setup
+1.9 ps at SS, hold +6.2 ps at FF on the flow's extraction):

.. list-table::
   :header-rows: 1

   * - item
     - eco-9 (run recorded)
     - clean build
   * - clock slew at TT
     - 171.45 ps (11 pins over 60)
     - 46.3 ps
   * - port register skew SS / TT / FF
     - 43.3 / 47.8 / 51.4 ps
     - 27.8 / 21.2 / 22.1 ps (limit 41.7)

Every clock item passed; the item failed only on the pending row
``mre_count:clocks``, which is removed with this record. That run was made
before the ECO of commit 7d6e803 changed the ECO stage, which the count's
build then ran again; the tree is the same.

Top level: the second layout
----------------------------

The ECO stage ran on the top's routed database (drt-3) for the first time.
It now also edits the grid of a layout made before the grid changes of
``flow/grid.tcl``: it splits the M5 to M8 via stacks (20,564 vias and M6
patches), cuts back 66 strap ends beside the partitions, routes again every
net named in a router marker, and checks both supplies for unconnected shapes.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - what the ECO did
     - result
   * - eco-9
     - count
     - eco-8's scripts plus the clock detour check, from the routed block
     - the leaf above routed again on the same path; the recorded sign-off
       run is OPEN with 26 checks passed, clocks open (slew 171 ps at TT,
       port skew 43 to 51 ps)
   * - eco-10
     - top
     - split stacks, 9 strap ends cut at markers, the 10 marker nets
       rerouted, 91 cells changed (hold, slew, setup), 192 nets routed
     - one new marker: a rerouted net now passed another strap end at
       y = 186.2 um (FLW-66). Every strap end in a channel is now cut back,
       not only those with a marker.
   * - eco-11
     - top
     - as eco-10 with 245 channel strap ends cut; a first cut left the
       stubs under the south pipes without a via to M8 and was stopped by
       the ECO's supply check, so straps under 20 um keep their ends
     - router 0 markers; setup 0.0 ps, hold -3.2 ps at FF (14 endpoints,
       one scan input at -3.2), slew passes after the flavour round
   * - sign-off
     - top
     - ``signoff run`` on eco-11 (so6)
     - SIGNOFF FAIL, 22 pass: routing and LVS pass (no marker, no short),
       electrical passes; slack open on hold (-3.2 ps at FF, both modes);
       DRC still 1,127 M6.W.2, since pdngen lays an M6 patch of the full
       stack height under every stack, and 2 new V7.M7.EN.1 where 12- and
       13-row stacks over the count's edge were cut to 8 rows out of line;
       VDD 3.38% and VSS 3.47% at ``u_count``
   * - eco-12
     - top
     - from drt-3 again with the M6 patches removed and the partial stacks
       of 9 to 16 rows removed; a second round on the first round's output
     - round 2: 5 hold buffers, 16 nets routed, 0 markers; hold still
       -3.5 ps at FF on ``u_intake.queue_table[4][46]/SI``, which the
       repair's own view read as mended after it
   * - eco-12, round 3
     - top
     - an endpoint under the margin before the repair whose net the repair
       left as it was gets a BUFx2 of its own (``insert_buffer``)
     - 2 endpoints buffered, 4 nets routed in 25 minutes on 5 threads, 0
       markers; setup 0.0 ps, hold +6.1 ps at FF
   * - eco-12, round 4
     - top
     - each split stack given an M6 patch over its landing (10,184): a
       DRC run on round 2's GDS showed 3,780 M6.AUX.3 ("M6 may not bend")
       in its first 60 windows, where the V5 and V6 enclosures of unequal
       width met without the patch
     - no cell changed, no net routed; 0 markers
