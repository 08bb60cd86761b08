Departure backlog and EPOCH drain
=================================

Release 1.1 lost departures whenever the count partition could not retire
four per cycle for long enough. Its banks stop while their free queue is short
of space, frees of dropped descriptors took the first lane ahead of the banks,
and one bank completes one read-modify-write every two cycles. Nothing held
back the copies that produce departures, so the 4-entry bank queues and the
48-entry spill queue filled and the spill queue dropped departures, whose
handles were never freed. Separately, the one-bit epoch let a second ``EPOCH``
write during a drain clear the drain of descriptors accepted before the first.

Fix
---

Commit ec3f8b6 puts a 64-entry departure buffer per pipe at the top, behind a
new ``dec_ready`` from the count partition's spill queue, and passes each
pipe's copy credits through the buffer so that its unspent credits, copies
awaiting departure and queued departures never exceed 64. The count
partition's banks now take the free lanes ahead of zero-count frees, and an
``EPOCH`` write during a drain waits for that drain to end. Commit 0c5b4cd
keeps the credit mirror exact when ``COPY_CREDITn`` is written while the pipe
sends. The specification gives the sizing (Departure buffers).

Before and after
----------------

The top-level testbench of commit dd20d21 was run with Verilator on the RTL of
commit 098250e (release 1.1) and of commit 0c5b4cd.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run and case
     - 098250e
     - 0c5b4cd
   * - ``backlog``, every lane stalled 16 of 32 cycles
     - 546 handles never freed, ``DEC_OVERFLOW``
     - all freed (3,100 in the 2,048 cycles of stalls)
   * - ``backlog``, lanes 0 and 1 stalled
     - 222 never freed, ``DEC_OVERFLOW``
     - all freed (3,190)
   * - ``backlog``, dropped descriptors beside the frees (zero total, empty
       mask)
     - 153 and 152 never freed, ``DEC_OVERFLOW``
     - all freed, 290 drops taken in 600 cycles
   * - ``backlog``, four count words of bank 0 at four departures per cycle
     - 4 never freed, ``DEC_OVERFLOW``
     - all freed
   * - ``backlog``, 120-copy lists with departures held
     - 120 copies sent per pipe
     - 64 per pipe, then all freed
   * - ``backlog``, 48 stray departures per lane
     - ``DEC_ZERO`` and ``DEC_OVERFLOW``
     - ``DEC_ZERO`` only
   * - ``counts``, 256 departures to one bank
     - 172 of 256 never freed
     - all freed
   * - ``apb``, ``EPOCH`` written again during a drain
     - bit 1 reads 1 while pipe 0 holds older descriptors
     - bit 1 low until pipe 0 drains
   * - ``workload`` copy rate (per 1,000 cycles)
     - 1000
     - 1000

Every other run passed on both. The figures of 0c5b4cd are also those of
``signoff run --only bench`` at the top on that commit.

Layout of the change
--------------------

Every level was rebuilt from synthesis on the RTL of commit 0c5b4cd (build
folder b15, each stage on the cores and threads that ``make signoff`` gives
it). The partitions came out as follows:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - stage
     - ``mre_pipe``
     - ``mre_count``
   * - global route
     - setup +0.3 ps at SS, overflow 0, 12,603 cells
     - setup -3.6 ps at SS (a bank's fold into its gate enable), overflow 0,
       47,000 cells
   * - detailed route
     - 0 markers, 3,732 s
     - 0 markers, 3,765 s
   * - ECO
     - setup +7.5 ps, hold +8.1 ps
     - setup -22.5 ps repaired to +5.2 ps, -7.4 ps after the reroute, +0.3
       ps after the flavour swaps
   * - first sign-off
     - SIGNOFF PASS, 29 checks (setup +7.5 ps at SS, hold +5.8 ps at FF)
     - SIGNOFF FAIL, 27 checks pass; slack and clocks fail

The count partition's two misses:

.. code-block:: text

   fail setup/func/SS: -0.000233 ns (at least 0), u_merge.lane_extra[0]$_DFF_P_/QN to gen_bank[10].u_bank.pending[0]$_DFF_P_/D; 1 of 11144 endpoints miss
   fail slew/func/TT: 96.857 ps (at most 60), reset$_DFF_P_/CLK; 3 of 5138 pins over

The flavour swaps of the ECO's last round had stopped at +0.3 ps on the ECO's
own extraction, and the finish stage's extraction read -0.23 ps, as sign-off
did. The swaps now aim at +2 ps. The slow pins hang on
``clknet_3_2__leaf_clk_regs``, whose buffer (already SLVT) drives the reset
register and four arrival registers 23 um apart over 107.8 um of wire. The
top's ECO already split such leaves; that step (``flow/eco_leaves.tcl``) now
runs in every level's ECO, for register clock pins only. Both partitions'
ECOs were run again with these two changes. The pipe's came out byte for byte
as before (no leaf over the limit, no swap), so its database, views and
sign-off stand. The count partition's split its one leaf (101.2 ps at SS
before, worst register clock pin 60.4 ps at SS after), and the swaps left
+2.1 ps on the ECO's extraction:

.. code-block:: text

   SIGNOFF PASS mre_count: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off read setup +1.3 ps at SS and hold +6.4 ps at FF, with 30 of 30 and
19 of 20 mutants caught. The partitions' own checks pass on these databases:
SLVT 8.7% (pipe) and 21.1% (count), port register insertion 336.6 ps and
347.1 ps, and the scan flush of all eight chains of each from zeros, ones and
a random pattern. The count partition's timing views changed with the split,
so the top must be placed again on them.

The top
~~~~~~~

Synthesis gave the top 25,196 cells (limit 36,000), and placement 32,097
with setup +1.2 ps on ideal clocks. The tree step put the partitions' clk
pins at 340 to 350 ps and the top's registers at a mean of 797 ps on the
placement estimate, against the 725 ps it aimed at. Setup after the tree read
-221.9 ps (TNS -35,106 ps, 479 endpoints):

.. code-block:: text

   u_apb_core.u_clock_gate.u_icg/ENA          -221.9 ps
   u_island.u_gate.u_icg/ENA                  -125.1 ps
   u_intake.u_gate.u_icg/ENA                  -110.7 ps
   u_island.u_access.force_bank[6]             -97.7 ps
   u_island.g_pipe[2].u_buffer.entry_rank[18]  -88.2 ps   (192 such endpoints)

No path of the departure buffers is among them. The root gates of the APB
core, the intake and the island hang on the tree's first levels at about
447 ps, while the registers that compute their enables are clocked on the
ungated branch behind a chain of nine delay buffers of the tree builder
(``delaybuf_65`` to ``delaybuf_73``, 245 ps) at about 800 ps. The island's
arrival registers launch from leaves 50 to 80 ps late against the mean (one
long leaf wire of 77 ps), and its gated registers capture early. The repair
after the tree made no visible progress in 45 minutes. The same repair with
``-verbose`` on a copy brought setup from -253.8 ps to -76.6 ps in 270 moves
and then stayed on the APB core's gate enable, so the run was stopped. A
trial without the rehang of late leaves left the island's paths at -101 ps
and did not help, and a tree built with ``-delay_buffer_derate 0`` came out
exactly as the first, with the same chain on the ungated branch.

Moving the three root gates' clock pins onto the ungated branch, behind five
or all nine of the builder's delay buffers, moved their gated registers with
them. The enables still missed by 92 to 222 ps and by 88 to 96 ps, and the
count partition's ``free_ready`` inputs fell to -160 ps. The island's and
the intake's enables then start at registers behind their own gates
(``u_island.g_pipe[3].u_buffer.entry_valid[5]``,
``u_intake.push_valid_reg[0]``), so what sets those paths is the gate's lead
over its own registers, about 340 ps, not its place on the trunk. The APB
core's starts at ``free_event[1]``, an ungated register on a late leaf. The
count partition met the same kind of miss by registering the OR of its busy
terms on the ungated clock (specification, Resets and clock gating). The
top's three units may need the same, which would be a change of the RTL.

Commit 94f0cfe makes that change in the intake, the node island and the APB
core, since the partitions do not depend on it. Every run of the top-level
testbench passed on it (Verilator, the 12 runs of the bench). The top was
synthesized and placed again in a trial folder and its tree built with the
same scripts. Before repair, the three enables read:

.. list-table::
   :header-rows: 1

   * - endpoint
     - RTL of 0c5b4cd
     - RTL of 94f0cfe (trial)
   * - ``u_apb_core.u_clock_gate.u_icg/ENA``
     - -221.9 ps
     - -42.1 ps
   * - ``u_island.u_gate.u_icg/ENA``
     - -125.1 ps
     - -66.4 ps
   * - ``u_intake.u_gate.u_icg/ENA``
     - -110.7 ps
     - -22.6 ps

The island's request buffer paths from its arrival registers still read -88
to -99 ps before repair, as before the change.

The top was then built on the RTL of 94f0cfe in the build folder (cts-b15b).
The tree read setup -99.2 ps (TNS -34,957 ps, 447 endpoints) before repair,
all on the island's paths. The repair after the tree, which on 0c5b4cd made
no visible progress in 45 minutes, finished in 25 minutes:

.. code-block:: text

   setup_wns_slow_ps -31.8     (u_count/free_ready[3])
   setup_tns_ps -2355.4        (49 endpoints)
   hold_wns_fast_ps -27.4      (u_island.arrival_addr[10], after -82.5 before the hold repair)
   cells 43564

The worst setup endpoints are the count partition's ``free_ready`` inputs, as
in the layouts of release 1.1 before their ECO. The top registers' insertion
reads 728.7 ps at SS (port registers 709.3 ps) against partition pins at 340
to 350 ps.

Global route (grt-b15b, 816 s) left no overflow, setup -49.7 ps at SS (TNS
-2,140 ps) and hold +9.0 ps at FF, with 44,371 cells:

.. code-block:: text

   free_ready[3] -> u_count                                              -49.7 ps
   free_ready[1] -> u_count                                              -40.0 ps
   u_island.arrival_hit[18] -> u_island.g_pipe[2].u_buffer.entry_rank[6] -36.0 ps
   free_ready[2] -> u_count                                              -35.8 ps

Release 1.1's second layout read -43.5 ps at this stage and closed after
detailed routing and the ECO, whose trunk pad on the count partition serves
the ``free_ready`` inputs.

``make signoff RECORD=1`` (commit 3b88bd9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff RECORD=1`` was started at commit 3b88bd9 in the build folder
b15. It found every partition stage current, and signed off both partitions
on cores 11 to 14 while the top was routed on cores 0 to 10:

.. code-block:: text

   SIGNOFF PASS mre_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_count: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN FLUSH PASS: mre_pipe, 8 chains, from zeros, ones and random
   SCAN FLUSH PASS: mre_count, 8 chains, from zeros, ones and random
   PASS own checks mre_pipe: power slvt insertion
   PASS own checks mre_count: power slvt insertion

Setup and hold read +7.5 ps and +5.8 ps (pipe) and +1.3 ps and +6.4 ps
(count), as in signoff-b15 and signoff-b15b. Mutants: pipe 93.3% and 90.0%
by the top-level bench alone (survivors 6 and 98), count 30 of 30 and 19 of
20 (survivor 105). The run wrote the partitions' rows of
runs/signoff.csv. Standard-cell power idle over full load, for information
at a partition: pipe 0.0603 to 0.0607, count 0.044.

The top's detailed route (drt-b15b) did not converge in the time there was,
and the run was stopped in its sixth pass, before its ECO and sign-off:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - minutes (11 threads)
   * - 1
     - 26,864
     - 34
   * - 2
     - 9,300
     - 53
   * - 3
     - 8,257
     - 43
   * - 4
     - 2,583
     - 57
   * - 5
     - 1,650
     - 49

Release 1.1's clean build had 9,190, 1,843, 1,491 and 194 markers after its
first four passes (runs, halyard_mre_route). After the third pass the
markers were spread over M2 to M6 (1,523 M3 spacing, 924 M2 and 877 M4
end-of-line keep-outs, 499 M3 and 391 M4 shorts).

Why: the top now has 37,874 standard cells at global route against 22,916 in
release 1.1's final layout (picture runs/halyard_mre_grt.png, from
``scripts/layout_image.tcl`` on grt.odb of b15). The four departure buffers
hold 4,284 cells of their own, and 8,282 hold buffers were inserted, 3,257
of them on the scan inputs of the buffers' ``store`` registers (chains are
stitched by location, so most links are a register's output straight into
its neighbour's scan input), 467 and 396 on their slot pointers and 345 on
the intake's queue. Global placement packs the top's logic at a target
density of 0.70 with no routability passes, and the tree and the hold repair
then add their cells into the same places: at global route three 20 by 20
um windows beside the island (x = 180 to 200 um, y = 80 to 180 um) held 366
to 371 um2 of cells, 92% of their area, each mostly one departure buffer.
Global route showed no overflow, so it did not predict this.

The hold buffers come from the repair after the tree. It found 5,731
endpoints under the 10 ps margin at FF, the worst at -82.5 ps on a scan
input of ``gen_departures[2].u_departures.read_slot[37]``, and the cells
went from 29,290 to 37,067 there (legalization then moved cells 0.5 um on
average, up to 23.7 um). After the tree and its padding the top's leaves
reach registers at 739.6 to 821.9 ps at SS, the latest on the leaves behind
root clock gates, so a chain link that runs from a register on a late leaf
to one on an early leaf needs tens of picoseconds of delay. This reading of
the cause has not been tested by a trial.

Two trials, from global placement of the same netlist on the partitions'
views of b15, each in a folder of its own with ``flow/gpl.tcl`` changed for
the top alone, were judged after the tree:

.. list-table::
   :header-rows: 1

   * - trial
     - global placement of the top
     - setup at SS after the tree, before repair
   * - cts-b15b (the build)
     - density 0.70, no routability passes
     - -99.2 ps (island request buffer paths)
   * - b16d, 4 threads
     - density 0.55
     - -311.0 ps at ``u_intake.u_gate.u_icg/ENA`` (TNS -33,580 ps, 393
       endpoints)
   * - b16e, 8 threads
     - density 0.50 with the routability passes
     - -161.3 ps at ``u_intake.u_gate.u_icg/ENA`` (TNS -34,674 ps, 471
       endpoints)

Spreading the whole top lengthens the paths into the root gates' enables,
and neither trial's repair had finished its first round after 25 to 38
minutes, so both were stopped. A lower density for the whole top is
therefore not the way. The crowded windows lie in the strip between the
count partition's right edge (x = 167.6 um, where its ``dec_*`` pins sit at
y = 72.8 to 78.5 um) and the island's memories. Their share of cell area in
the build, for the three densest 20 by 20 um windows: 55 to 59% after global
placement, 65 to 69% after placement, 84 to 86% after the tree and 91 to
93% after the repair. Two trials aimed at the strip alone:

- ``set_placement_padding -instances [get_cells gen_departures*] -left 3
  -right 3`` ahead of global placement (trial b16g) left the placement byte
  for byte as in the build; why the padding took no effect was not found.
- ``create_blockage -region {168 55 225 185} -max_density 50`` ahead of
  global placement (trial b16f) brought the strip's densest windows to 28
  to 39% after global placement, but the detailed placement of the next
  stage had not finished after 16 minutes on one thread, and the trial was
  stopped.
- The same blockage, removed again right after global placement (trial
  b16h, 8 threads to the tree): placement finished with setup +3.9 ps on
  ideal clocks (+3.8 ps in the build) and the strip's densest windows at 35
  to 45% after placement and 52 to 55% after the tree, against 65 to 69%
  and 84 to 86%. But the tree then read -380.0 ps before repair at
  ``u_intake.u_gate.u_icg/ENA`` (TNS -34,913 ps, 463 endpoints), against
  -99.2 ps in the build, with the leaves reaching registers at 709.2 to
  843.4 ps. The intake's logic shares the strip, and spreading it lengthens
  the path into its root gate's enable. Its repair after the tree (11
  threads) had not finished its first round after 16 minutes and was
  stopped.

The next layout of the top therefore needs the departure buffers' cells
spread without the intake's, or the intake's root gate enable given the
margin to stand a wider placement.

Scan order after the tree (commit 5fd794c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold reading above was checked on the build's tree before its repair.
Two neighbouring flops of one chain, ``read_slot[43]`` and ``read_slot[37]``
of ``gen_departures[2]`` 1.1 um apart, hang on two leaves whose arrivals at
FF are 452.2 and 474.1 ps, and their link read -61.1 ps of hold: 22 ps of
skew and the rest from the 5% derates on the clock paths below their last
common buffer. The tree has 1,053 leaves with 7.5 registers each on average,
so a chain strung by location crosses a leaf on most links.

The tree step now strings the top's own flops again once the tree is
finished: a depth-first walk of the tree, each net's loads taken nearest
first, cut into pieces of the lengths that the chains had. On the build's
tree, before repair, scan inputs under 0 ps of hold at FF fell from 1,248 to
27 (all endpoints from 1,818 to 584), and the worst setup path stayed at
-99.9 ps once links over 15 um got a buffer of their own (without them a
free event register drove a 47 fF wire and read -255.2 ps). The chain report
is rewritten with the new first and last flops, and a second run on the
restrung database finds the same order.

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints after the tree
     - hold buffers
     - standard cells at global route
     - densest 20 um windows beside the count
   * - grt-b15b
     - 5,731
     - about 7,800
     - 37,874
     - 91 to 93%
   * - grt-b17
     - 1,155
     - 1,992 (2,100 after global route)
     - 32,097
     - 85 to 87%

Setup after the repairs is unchanged (-31.8 ps after the tree, -49.6 ps at
global route, both on the count partition's ``free_ready`` inputs).

The detailed route of grt-b17 (11 threads) was stopped 23 minutes into its
first pass at 13,241 markers, where drt-b15b had 13,646 at the same point
(``Completing 60%``). Fewer cells alone do not make the top routable, since
the strip's windows still hold 85 to 87% of cell area, most of it the
departure buffers and the tree's buffers beside them.

Strip ceiling for global placement (commit f84c3c8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trial b16h's blockage, removed after global placement, had spread the strip
well, and its one fault was a repair that could not be judged in the time
given. Trial b17a ran the same idea at a 60% ceiling with the chains in clock
tree order, on 4 threads, and let the repair finish:

.. list-table::
   :header-rows: 1

   * - stage
     - grt-b17 (no ceiling)
     - trial b17a (60% ceiling)
   * - densest windows after placement
     - 67 to 69%
     - 43 to 47%
   * - densest windows after the tree
     - 84 to 86%
     - 62 to 63%
   * - setup before the repair after the tree
     - -99.9 ps (island buffer ranks)
     - -216.7 ps (``u_apb_core`` root gate enable)
   * - setup after it
     - -31.8 ps (``free_ready`` into the count)
     - -13.1 ps (island buffer ranks)
   * - hold endpoints and buffers
     - 1,155 and 1,992
     - 1,055 and 755

The three root gate enables start at the reset synchronizer's last stage and
run through four levels of its buffer tree. They read -216.7, -126.3 and
-112.1 ps before the repair, and after it the worst endpoint of the top was
an island buffer rank at -13.1 ps, so none of them is worse than that. The flow now sets the
ceiling in the top's grid step and removes it in the top's global placement
step (``flow/gpl_top.tcl``), so that the partitions' stages are unchanged.

Build b18 (commit f84c3c8, 11 threads) took the top from its grid step with
the ceiling and the chains in clock tree order: -216.7 ps before the repair
after the tree and -13.9 ps after it, 1,054 hold endpoints and 755 buffers,
and at global route -50.5 ps of setup (``free_event[2]`` into the
``u_apb_core`` root gate enable and the free counter), +10.0 ps of hold at
FF, no overflow and 32,733 standard cells, the densest windows at 62 to 64%
(``runs/halyard_mre_grt.png``). Its detailed route:

.. list-table::
   :header-rows: 1

   * - pass
     - drt-b15b (no ceiling, chains by location)
     - drt-b18
   * - first
     - 26,864 markers, 34 minutes
     - 20,406 markers, 33 minutes
   * - second
     - 9,300 markers, 53 minutes
     - 6,173 markers, 49 minutes

Both changes help, but each pass still takes about as long as before, and
release 1.1's top had 194 markers after four passes in about an hour. The
route was stopped at the start of its third pass, so where its markers lie
has not been read. In 10 um windows at global route the ceiling had moved
the departure buffers to its own edge: 98% of cell area in the corridor
right of the first upper memory (x = 230 um, y = 110 um), 84% below the
first lower one, and 96% beside the intake's memory (x = 120 um, y = 160
um), which lies outside the ceiling.

Trial b19 (commit 2321bdc) put the ceiling over the island's whole area
(x = 168 to 320 um, y = 50 to 190 um). After the tree its densest 10 um
windows were 81 to 84%, all beside the intake, against 98% in cts-b18. But
global placement read -51.2 ps on ideal clocks (+14.4 ps with the strip
ceiling) and placement -5.1 ps (+2.2 ps), the tree -228.9 ps before its
repair (the intake's root gate enable), and that repair had not finished
after 49 minutes on 11 threads, where cts-b18's took 23. The trial was
stopped and the flow went back to the strip ceiling (commit e43f5f9), the
layout measured through global route and two passes of detailed route.

Next, the markers of the first passes should be read against the layout
(``-drc_report_iter_step``, on a copy) before the placement changes again,
and a ceiling that also covers the corridors and the intake's side needs
its repair run to the end to be judged.

The top was then rebuilt by make from its grid step (drt-s18), with the same
flow, and reproduced grt-b18's figures. Its detailed route on 11 threads
went on past the point where drt-b18 was stopped:

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - minutes
   * - first
     - 20,406
     - 33
   * - second
     - 6,173
     - 49
   * - third
     - 5,108
     - 41
   * - fourth
     - 2,158
     - 46
   * - fifth
     - 1,692
     - about 45

Each pass still takes 40 to 50 minutes, so the route of this layout would
need most of a working day, with its ECO and sign-off after it. The run was
stopped with the session. A diagnostic route of a copy with
``-drc_report_iter_step 1`` wrote no report after its first pass, so the
markers' positions are still not read. A global route of grt-b18's
placement with stricter layer adjustments (0.55 on M2 down to 0.25 on M6
and M7) overflowed at first and ended with no overflow after 28 extra
iterations, with 509,454 um of wire against 455,437 um (5.5 minutes on 4
threads). The same placement therefore has room for guides that keep the
lower layers less full, which the detailed router may follow with fewer
markers. That has not been routed, and the repair at global route would
see the longer wires. Next, a detailed route from those guides, or the
detailed route's report at the end of a finished run, should be read
before the placement changes again.

Stricter guides for the top (commit bc57939)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every level was built again from synthesis on a new machine (build folder
b20) with the flow of commit bc57939, which gives the top's global route
layer adjustments of 0.55 (M2), 0.5 (M3), 0.4 (M4), 0.3 (M5) and 0.25 (M6,
M7) in place of 0.25 on M2 to M5, and has the top's router write its markers
after every pass: the partitions by ``make gds views``, then ``make signoff
RECORD=1`` at commit 7aa8995 (documents only since bc57939), which signed
them off and built the top. The partitions' stages are unchanged, and they gave the figures of
3b88bd9 again:

.. code-block:: text

   SIGNOFF PASS mre_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_count: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN FLUSH PASS: mre_pipe, 8 chains, from zeros, ones and random
   SCAN FLUSH PASS: mre_count, 8 chains, from zeros, ones and random
   PASS own checks mre_pipe: power slvt insertion
   PASS own checks mre_count: power slvt insertion

Setup and hold at sign-off read +7.5 ps and +5.8 ps (pipe) and +1.3 ps and
+6.4 ps (count); SLVT 8.7% and 21.1%; port register insertion 336.6 ps and
347.1 ps.

The top's stages up to its tree came out as in cts-b18 (-13.9 ps of setup
after the repair after the tree, which took 1,168 s). Its global route
(grt-s19, 989 s) ended with no overflow and 504,237 um of wire (455,437 um in
grt-b18), but the longer wires cost setup: the repair on global routes
reached -93.6 ps at ``u_count/free_ready[3]``, and after the hold repair and
the incremental route the worst path was -138.4 ps into the intake's root
gate enable (``u_intake.u_gate.u_icg``), with -72 to -94 ps on the four
``free_ready`` inputs, -84 ps on a departure buffer's read and -7.8 ps of
hold at FF (margin 10 ps). grt-b18 read -50.5 ps and +10.0 ps.

Its detailed route on 11 threads (drt-s19):

.. list-table::
   :header-rows: 1

   * - pass
     - drt-s18 (0.25 on every layer)
     - drt-s19
   * - first
     - 20,406 markers, 33 minutes
     - 13,982 markers, 23 minutes
   * - second
     - 6,173 markers, 49 minutes
     - 2,267 markers, 37 minutes
   * - third
     - 5,108 markers, 41 minutes
     - 1,720 markers, 32 minutes
   * - fourth
     - 2,158 markers, 46 minutes
     - 93 markers, 19 minutes
   * - fifth
     - 1,692 markers, about 45 minutes
     - 30 markers, 12 minutes
   * - sixth to eighteenth
     - stopped in the sixth
     - 28 down to 12 markers, seconds to 8 minutes each

The route ended after its 18 passes in 8,344 s with 12 markers, each a
signal net of the die's south edge against the VSS grid on M5 or M6 (x 210
to 220 um and 300 to 320 um, y under 10 um), which the ECO stage reroutes.
Release 1.1's top had 9,190, 1,843, 1,491 and 194 markers after its first
four passes. The ECO stage started at once and was stopped at its start at
the end of the session, so the top's ECO, finish, sign-off, flat timing and
own checks have not run on this layout, and its setup of -138.4 ps at global
route is still to be repaired there.

After the second pass the markers lay in 163 of the 10 um windows, and the
densest are where the departure buffers sit (``scripts/marker_map.py`` on
the pass's report, cells by name in the window on grt.odb):

.. list-table::
   :header-rows: 1

   * - window (um)
     - markers
     - cell area
     - cells
   * - x 230-240, y 110-120
     - 225
     - 97%
     - 183 of ``gen_departures[1]``, 91 clock buffers
   * - x 240-250, y 60-70
     - 114
     - 71%
     - 126 of ``gen_departures[3]``, 42 clock buffers
   * - x 240-260, y 50-70 (three windows)
     - 218
     - 41 to 71%
     - ``gen_departures[3]`` and clock buffers
   * - x 220-230, y 110-130
     - 133
     - 70%
     - 247 of ``gen_departures[1]``, 78 clock buffers
   * - x 190-200, y 170-180
     - 63
     - 64%
     - 111 of ``gen_departures[0]``, 54 clock buffers
   * - x 190-200, y 90-100
     - 59
     - 73%
     - 106 of ``gen_departures[2]``, 71 clock buffers
   * - x 120-130, y 160-170
     - 49
     - 96%
     - the intake, APB core and APB slave beside the intake's memory

The worst window is the corridor between the first two upper memories. Most
markers are M3 spacing (428), M2 and M4 end-of-line keep-outs (246 and 245)
and M2 rechecks (159).

A global route of the same tree at adjustments between the two (trial
grt-g1: 0.4 on M2 and M3, 0.3 on M4, 0.25 on M5 to M7, 4 threads, with the
stage's repair) ended with no overflow, 479,805 um of wire, setup -40.2 ps at
``free_ready[3]`` and hold +3.5 ps at FF, against -138.4 ps and -7.8 ps at
the build's adjustments.

The same trial's detailed route on 4 threads (drt-g1) left 16,565 markers
after its first pass in 59 minutes, and was stopped in its second. Thread
counts differ, so it does not compare exactly with drt-s19's first pass.

``make signoff`` at commit 9fc01fd
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, ``make signoff`` at commit 9fc01fd stops in the
top's last ECO round:

.. code-block:: text

   [ERROR FLW-0067] after the last ECO round: setup -20.747181833281797, hold 7.403577780447325, 39 slew violations
   halyard_mre eco_swap failed
   PASS own checks mre_count: power slvt insertion
   build:halyard_mre

The ECO's two routed rounds (the second mends hold and slew only) and the
flavour swaps of the last round left setup at -20.7 ps, where b20's global
route had read -138.4 ps, and 39 pins over the kit's slew limit. At the top a setup or hold miss after the ECO only warns,
but a slew violation stops the build, so the top gets no finish, GDS, views
or sign-off, and the exit status is 2. The 39 pins have not been read, since
that run's reports are not on this machine.

The top's miss is therefore setup -20.7 ps at SS with 39 slew violations
after its ECO. Both come from the global route's setup (-138.4 ps), which
the ECO repairs on extracted parasitics from far outside the few picoseconds
it is meant for.

Rebuild on a new machine (build b21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every level was rebuilt from synthesis with the flow of commit 9fc01fd and
the commands that ``make signoff`` gives them (build folder b21). The
partitions' ECOs ended with setup +7.5 ps and hold +8.1 ps (pipe) and
+2.1 ps and +6.4 ps (count) on their extraction, with no slew violation.
This machine is slower: the detailed routes took 7,692 s (pipe) and 7,368 s
(count) on eight threads, and the top's repair after the tree 2,314 s
against 1,168 s in b20. The top's tree read -216.7 ps before that repair and
-13.9 ps after it, as in cts-b18 and b20. The partitions' sign-off runs were
not made on this build.

The top's global route on b21 (grt-s20, 2,496 s on 11 threads) did not
repeat grt-s19, though its inputs and adjustments are the same. It ended with
no overflow, 39,781 cells, setup -56.4 ps at SS (TNS -1,764 ps) and hold
-14.5 ps at FF:

.. code-block:: text

   u_count -> u_intake.credit[0][6]                                     -56.4 ps
   u_count -> u_intake.credit[2][6]                                     -55.8 ps
   u_apb_core.group_access_valid -> u_apb_core.bridge_rdata[12]         -46.5 ps
   u_island.access_pending -> u_island.u_access.issue_valid (hold, FF)  -14.5 ps

The worst paths run from the count partition's outputs into the intake's
credit counters, not into the intake's root gate enable as in grt-s19.

``make signoff RECORD=1`` at commit bd94788 on build b21 (make-s21) found
every stage up to the top's global route current and went on from there.
Both partitions gave SIGNOFF PASS (28 checks each; 2,319 s for the pipe and
3,960 s for the count), their scan flush passed on eight chains each, and
their own checks passed with the figures of commits 3b88bd9 and 7aa8995
(pipe: idle 6.0%, SLVT 8.7%, insertion 336.6 ps; count: idle 4.4%, SLVT
21.1%, insertion 347.1 ps). The top's detailed route of grt-s20 (drt-s21,
11 threads) left 13,918, 2,491, 1,747 and 130 markers after its first four
passes (about 40, 70 and 55 minutes for the first three) and read 110
markers part-way through its fifth pass four hours in, when the session
ended and the run with it. The top's ECO, finish and sign-off did not run.

A trial on the tree of cts-s20 (grt-v3, 4 threads) took the global route
stage step by step with a report after each: setup -364.9 ps and hold
-53.9 ps before repair; -40.7 ps (the count's ``free_ready[3]`` input; the
island's entry rank -35 ps) after the design and setup repair; hold +10.0 ps
after the hold repair; -56.4 ps and -14.5 ps after legalization and the
incremental reroute, as in grt-s20 (long-wire buffers on the count's
``set_ready`` output, the intake's root gate enable at -48.2 ps, the bridge's
read data at -46.5 ps). A second setup repair on the rerouted wires left only
the count's ``free_ready`` inputs failing (-40.6, -29.8, -26.6 and -18.9 ps),
which the ECO's trunk pad serves, with the next path at -0.2 ps; hold stayed
at -14.5 ps. From commit 1038f7b the top's global route stage makes that
second setup and hold repair, and legalizes and reroutes its cells.

Rebuild on a new machine (build b22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder did not survive the next change of machine, so every level
was rebuilt from synthesis: the partitions by the commands that ``make
signoff`` gives them, and then ``make signoff RECORD=1`` at commit dbe1584
(make-s22). The partitions' detailed routes took 9,868 s (pipe) and 9,538 s
(count) on eight threads, and the count's two routed ECO rounds 2,591 s and
2,095 s. Their ECOs ended where b21's did: setup +7.5 ps and hold +8.1 ps
(pipe), +2.1 ps and +6.4 ps (count), with no pin over its slew limit. The
top's placement read setup +2.2 ps with ideal clocks (input to register
+64.3 ps, register to output +38.9 ps), hold +20.7 ps, 31,947 cells and
62.7% utilization. Its tree (510 s) read setup -216.7 ps before the repair after the
tree, as in cts-b18, b20 and cts-s20, and that repair was still running
when the working time ran out and the run was stopped. The partitions'
sign-off runs beside it were stopped too, in their mutants check: every
check that had ended had passed (25 at the pipe, 24 at the count), so they
gave no verdict.

The top's global route with the second repair (commit 1038f7b), its detailed
route on fifteen threads, its ECO and the last ECO round of commit 1286332
have therefore not run on a layout. The second repair's commands were run
once on the pipe's global route of this build, which had no violation to
repair, to show that they run in order on a globally routed database.
