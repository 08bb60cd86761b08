Top level: clock tree, routing and finish
=========================================

The top level with the four pipe copies and the count partition placed as
hardened blocks, from the top's synthesis at the frozen RTL, on the final
hand-off views of both partitions (the count partition's from its routed
database after eco-2 and swap-1, the pipe's from its routed database of
sign-off run 1). Stages were started by hand with the Makefile's
environment. Figures are the flow's own at SS (setup) and FF (hold), on
placement estimates for the tree and on global routes for grt.

Placement
---------

22,049 cells, utilization 60.0% of the core outside the blocks, setup +0.5 ps
with ideal clocks, global route overflow 0 on the placement check.

Clock tree (cts-1)
------------------

The partitions' clk pins are taken off before the tree is built and fed by a
trunk of their own from the clk port (``flow/cts_top.tcl``): 3 to 9 BUFx12 a
chain, 50 um apart at most, with 0 to 10 more at the head of the early
chains. The top's registers were then delayed by 9 BUFx12 in series below the
port to the pins' arrival plus 350 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - partition clk pins
     - 351 to 370 ps
     -
   * - top port registers, mean (range)
     - 700 ps (672 to 798)
     - 418 ps (390 to 517)
   * - all top registers
     - 690 ps (647 to 798)
     - 405 ps (368 to 517)

Setup after the tree was -188.7 ps (TNS -11,401 ps, 315 endpoints) and hold
-171 ps before repair (2,214 endpoints). The misses come from the tree's
skew, not from the data paths:

- Clock gate enables (45 of the 60 worst endpoints are gates that synthesis
  inferred, and the APB core's root gate is among them): the worst gates are
  clocked about 160 ps ahead of the registers that compute their enables,
  the depth of the gate's own subtree and of the delay buffers that the
  latency balancer put after it, and their enable logic takes about 780 ps
  (-70 to -134 ps).
- ``u_apb_core.free_event[1]`` hangs on a leaf 65 ps of wire away from its
  buffer and is clocked 86 to 111 ps after the other three bits: the free
  counter that it feeds misses setup by up to 188.7 ps, and it misses hold
  by 171 ps.
- Scan inputs of the partitions from the lockup latches (-70 to -92 ps): in
  functional mode the partitions' timing views still time these inputs.

Data-path repair of setup made no progress in 25 minutes on these paths, so
the top repairs hold only (``flow/cts_repair.tcl``, ``flow/grt.tcl``). Hold
repair added 4,809 buffers after the tree (28,414 cells) and 221 on the
global routes.

Global route (grt-1)
--------------------

Overflow 0. Setup -203.4 ps (TNS -20,820 ps), hold -17.9 ps at FF, 28,637
cells; port registers at 717 ps (692 to 788) at SS.

Detailed route (drt-1) and finish
---------------------------------

``flow/drt.tcl`` on grt-1, M1 to M7: 8,565 markers after the first pass, then
1,779, 1,442, 221, 143, 68, 30, 13, 9, 9, 9 and 0, in 133 minutes (on 4 cores
for its first 105 minutes, beside two other runs, then on 8). The ECO
stage was not run on the top in this session: its finish was made from the
routed database directly (``flow/finish.tcl`` with the route stage as its
input), and the GDS merged with both partitions' GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup slack, extracted
     - -146.3 ps (TNS -11,998 ps)
     - +153.7 ps
   * - hold slack, extracted
     - -0.4 ps
     - -15.4 ps
   * - top port registers, mean (range)
     - 667 ps (640 to 720)
     - 401 ps (375 to 456)
   * - all top registers
     - 654 ps (607 to 720)
     - 387 ps (349 to 456)

.. image:: halyard_mre_final.png

Second layout (r3)
==================

The first layout's misses were traced to four causes, each mended in the
flow before the top was built again from synthesis:

- The island's clock gates of four flops took their enables from the arrival
  logic and were clocked about 80 ps ahead of their flops (48 of the 48
  gate-enable misses). Synthesis at the top now gates groups of eight flops
  or more (87 gates, against 135).
- The ports facing the pipes had no buffer, since the pipes stood flush with
  the core's edge. The pipes now stand 3.78 um off the north and south core
  edges, a band of six rows outside their halo, and every port is buffered
  (506 port buffers). The die is unchanged (358.88 x 239.22 um).
- The lockup latches ahead of the partitions' scan inputs sat on a register
  leaf 130 ps after the registers' mean. They now hang on the partition
  trunk at their partition's clk pin.
- A few ungated leaves far from the rest (the free event registers beside
  the count partition's free pins) arrived up to 780 ps against a mean of
  706 ps. Their registers now take a chain of their own from the nearest
  trunk buffer, padded to the mean, and every leaf that arrives early is
  padded to the mean as well (``flow/cts_top.tcl``).

Setup is now repaired after the tree and on the global routes at the top
too: after the tree it reached -2.0 ps (from -163.1 ps) in about 8 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (grt-1)
     - second layout (grt-3)
   * - setup, SS
     - -203.4 ps (TNS -20,820 ps)
     - -43.5 ps (TNS -151 ps)
   * - hold, FF
     - -17.9 ps
     - +5.1 ps
   * - hold buffers (tree, global route)
     - 4,809 and 221
     - 3,839 and 298
   * - top port registers, SS
     - 717 ps (692 to 788)
     - 685 ps (667 to 697)
   * - cells
     - 28,637
     - 28,333
   * - overflow
     - 0
     - 0

The worst path on the global routes runs from ``u_apb_core.free_event[2]``,
whose leaf was not among the late ones on placement estimates and arrives
at 781 ps on global routes, into the free counter (-43.5 ps).

Detailed route (drt-3) and finish
---------------------------------

``flow/drt.tcl`` on grt-3, M1 to M7, 11 threads on 11 cores: 9,238 markers
after the first pass, 1,696 and 1,595 after the next two, then slowly down
to 10 at the router's last (64th) pass, in 125 minutes. The 10 markers (8
metal spacing, 2 shorts) all lie on M5 in one row at y = 186.2 um, from
x = 240.6 to 288.4 um, about 3 um apart. They were not mended in this
session: the ECO stage fails on any router marker, and with the time left
the top's finish was made from the routed database directly
(``flow/finish.tcl`` with the route stage as its input, started by hand),
and the GDS merged with both partitions' GDS of this session.

.. image:: halyard_mre_final.png

Third layout (r4): grid and tree
--------------------------------

The third layout starts from the second one's floorplan with the grid of
``flow/pdn.tcl`` and ``flow/grid.tcl`` as now (split M5 to M8 stacks with an
M6 patch each, three M9 straps a bump column, 79 channel strap ends cut back,
the memory halo half a row smaller) and the tree's padding on BUFx4 between
each early leaf's driver and its registers. Placement and the tree's own
stages ran with the flow of commit ffb0521 and later.

Two trees were tried. The first also delayed every top register once the
tree stood, until the registers that face each partition sat 350 ps plus
20 ps of estimate drift after its clk pin:

::

  [INFO FLW-0053] top registers 290.5 ps after the partition clk pins they
  face, against 370.0; 3 stages (12 buffers) added, 359.6 ps after

The own insertion check then passed on the tree (354 to 364 ps on placement
estimates), but the top's port registers, which sit behind a root gate and
a leaf gate, moved to 443 ps after the count partition's pin. The port
budgets count from those registers, so ``free_ready`` into the count, which
passes the top through a port buffer and one gate, missed setup by 70 ps
after the tree's repair, and hold repair took 4,323 buffers. That step was
taken out again (commit f8427dd), and the second tree (cts-4b) kept the
padding change alone.

.. list-table::
   :header-rows: 1

   * - figure
     - grt-3 (second layout)
     - cts-4a (registers to 350 ps)
     - cts-4b, grt-4b (third layout)
   * - setup, SS
     - -43.5 ps (TNS -151 ps)
     - -70.0 ps after the tree's repair (TNS -750 ps)
     - -1.1 ps after the tree's repair; -24.6 ps on global routes (TNS -61 ps)
   * - hold, FF
     - +5.1 ps
     - +3.2 ps
     - +3.2 ps; +10.0 ps on global routes
   * - hold buffers (tree)
     - 3,839
     - 4,323
     - 3,927
   * - overflow
     - 0
     -
     - 0
   * - cells
     - 28,333
     - 28,373
     - 28,256

The detailed route of the third layout (drt-4b, 7 threads) went from 8,946
markers in its first pass to 14 at the 15th and 6 at the 17th, and was
stopped with 6 markers after 2 hours 10 minutes, for want of time (its log,
read again, gives these counts; an earlier version of this record gave
1,941 at the first pass).
Sign-off's drop analysis cannot run on the global route (it extracts
routed nets for the power figures), nor on the detailed route before the
finish stage (4,255 cells that repair added after the tree have no supply
connection until then).

Third layout: detailed route and ECO (drt-4c, eco-13)
-----------------------------------------------------

The detailed route was run again from grt-4b on 10 threads, with the
router stopped after 18 passes (commit cfefbbc): 8,946 markers in the first
pass, 260 at the 5th, 14 at the 15th and 6 at the 17th and 18th (one M2 and
one M3 spacing, one M3 and two M6 shorts, all beside one M5 to M8 stack at
x = 127.7 um, y = 170 um), in 1 hour 41 minutes. The 9th to 16th and the
18th passes ran on one thread (their processor time equals their elapsed
time). The counts equal drt-4b's pass by pass.

The ECO's first round stopped on one of those markers: its strap cut took
the M6 patch that the grid edit lays over a split stack for a strap end,
and found no via under it (FLW-0093). The cut now takes straps of 20 um or
more only (commit cfefbbc); the first round then rerouted the five marker
nets with the rest of its change.

.. list-table::
   :header-rows: 1

   * - round
     - change
     - after the round (extracted)
   * - ECO round 1
     - 10,184 stack vias and M6 landings split, 6 markers' 5 nets, 55 hold
       buffers of its own, 143 cells changed, 290 nets routed; one pin without
       an access point (DRT-1231) took its cell's 5 nets through the route
       again; 0 markers after 11 passes
     - setup 0.0 ps at SS, hold -0.4 ps at FF, 4 slew misses at SS
   * - ECO round 2
     - hold and slew only: 91 cells changed, 182 nets routed, 0 markers
     - setup 0.0 ps, hold +6.6 ps at SS and +2.7 ps at FF, no slew miss
   * - flavour round
     - no swap needed
     - as round 2
   * - finish
     - 21,992 cells without fill and taps, 28,475 with them
     - register insertion at SS: mean 641.4 ps from the clk port (329.2 to
       704.6), port registers 610.3 to 658.2

The finish, GDS and sign-off used the partitions' views and GDS of the pipe's
eco-6 and the count's eco-9. The ECO took 39 minutes (round 1) and 18
minutes (round 2) on 10 threads. Sign-off runs 6 to 8 in
runs/halyard_mre_signoff.rst judge this layout; the layout picture is
runs/halyard_mre_final.png.

Clean build (make signoff)
--------------------------

``make signoff`` in a clean clone built the top for the first time at commit
aa167db, on the partitions' views of the same build (views from the routed
SPEF, one corner a session) and with the paired M8 grid of commit 87fd288.
Stage times on cores 0 to 7 with 8 threads: synthesis 19 s, floorplan 6 s,
grid 213 s, global placement 93 s, placement 139 s, tree 122 s, global route
408 s, detailed route 4,114 s.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold
     - other
   * - tree and its repair
     - -8.5 ps (TNS -8.8 ps)
     - -18.8 ps at FF before the global route's hold repair
     - register insertion at SS from the clk port: mean 660.7 ps (345.7 to
       712.9), port registers 643.2 to 683.2 ps
   * - global route
     - -16.9 ps (TNS -102 ps)
     - +9.0 ps at FF, +15.1 ps at SS
     - no overflow, 28,817 cells
   * - detailed route
     -
     -
     - passes 9,190, 1,843, 1,491, 194, 109, 50, 36, 36, 13, 12, 12, 10,
       10, 10, 10, 9, 26 and 22 markers, stopped after 18 passes
       (68 minutes)

The first ECO round then stopped twice; each cause was mended at the ECO
and tried on the same routed database in a session of its own (the
flow as committed, run outside make into a scratch folder) before the
commit:

- GRT-0703 ("no segment ... connects to the pin position") at the first
  move of the setup repair, whose move list begins with buffer removal. The
  repair without buffer removal ran through (5 buffers, 75 cells resized, 5
  pin swaps). Commit 0b8d172 skips buffer removal in the top's first round;
  the partitions keep it (the count's first round removes one buffer).
- FLW-0066 with 5 markers after 64 route passes (35 minutes), all M5
  spacing between a pipe output on its way to its port buffer at the south
  edge and the north end of a VSS M5 stub 0.1 um below the pipe's edge
  (x = 216.7, 219.7, 309.1, 312.1 and 315.1 um). The paired M8 grid puts a
  2 um VSS strap at y = 2.83 to 4.83 um, under the south pipes (their edge
  at 4.86 um), and each 3.7 um stub under them carries two stacks up to it.
  The route stage's 22 markers already held these sites (6 shorts and 14
  spacings against VSS on M5 and M6 at y = 4.6 to 4.8 um). Commit 70ea052
  takes such a stub out, with its stacks and rail vias, where a router
  marker touches its end: six stubs went, both grids stayed connected
  (PSM-0040), and the ECO's route went 582, 25, 13, 8, 8 and 0 markers.
  After that round the extracted top read setup -5.0 ps at SS (TNS
  -13.4 ps, eight endpoints), hold +2.2 ps at FF. The worst path is inside
  the top, from ``u_island.arrival_hit[10]`` to
  ``u_island.g_pipe[3].u_buffer.entry_rank[9]``: its launch clock arrives
  689 ps after the clk port and its capture clock 604 ps.

``make signoff`` then ran the ECO as committed (70ea052) on that routed
top, with the same figures as the trial for the first round:

.. list-table::
   :header-rows: 1

   * - round
     - change
     - after the round (extracted)
   * - ECO round 1 (1,428 s)
     - 480 stack vias and M6 landings split, six VSS stubs taken out, 22
       markers' 14 nets, slew repair (6 buffers, 4 resized), setup repair
       without buffer removal, 58 hold endpoints with a buffer of their own;
       148 cells changed, 313 nets routed; route 582, 25, 13, 8, 8, 0
       markers
     - setup -5.0 ps at SS (TNS -13.4 ps), hold +2.2 ps at FF, no slew miss
   * - ECO round 2
     - hold and slew only: 2 hold endpoints with a buffer, 4 cells changed,
       8 nets routed; route 7, 0 markers
     - setup -5.0 ps, hold +6.1 ps at FF
   * - flavour round
     - 2 flavour swaps
     - setup 0.0 ps at SS (the flow's own timing), hold +6.1 ps at FF
   * - finish
     - 28,958 cells with fill and taps
     - register insertion at SS: mean 631.4 ps from the clk port (335.2 to
       686.5), port registers 617.7 to 653.9 ps

The layout picture of this top is runs/halyard_mre_final.png; those of the
partitions of the same build are runs/mre_pipe_final.png and
runs/mre_count_final.png (scripts/layout_image.tcl on each final database).
