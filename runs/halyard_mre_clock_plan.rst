Top level: stacks under the M8 straps and the latency plan
==========================================================

Two changes to the top after the clean build of ``make signoff`` at commit
70ea052, built side by side from the grid step in trial roots with the
partitions' views and GDS of that build: run A with the grid change alone,
run B with the grid change and the new tree. Both on the committed scripts
of their commit, 7 and 6 threads.

Stacks from M5 to M8
--------------------

The clean build's sign-off drew 38 M6.W.2 and 34 V7.M7.EN.1 markers in the
stacks under the 2 um M8 straps. The grid step split each tall V5, V6 and V7
array into two arrays of eight rows at its own ends, but pdngen sizes each
array to its own overlap (23 rows of V5 and V6 and 24 of V7 under one strap),
so the split V7 arrays sat a row off the M7 that V6 leaves, and the M6 patch
took the V5 array's whole box, 690 nm where the V5 via had a wide M5
enclosure:

.. code-block:: text

   VDD 213.177 49.959 213.231 50.649 wire M6
   VDD 213.144 49.959 213.264 50.649 via VIA56_23_1_80_80_rows8 cut V5 rows 8 enc bot 48,49 top 11,11
   VDD 213.177 49.997 213.231 50.611 via via6_7_120_1890_23_1_80_80_rows8 cut V6 rows 8
   VDD 213.177 49.959 213.231 50.569 via via7_8_120_1890_24_1_80_80_rows8 cut V7 rows 8

The grid step now draws each stack again on the span that all its arrays
share, the two new stacks at its ends with every layer's cuts on the same
rows, and an M6 patch over the M6 of the V5 and V6 arrays only (614 nm). Short
stacks whose arrays differ (two V7 rows over one V6 row under the thin VSS
strap at the core's top edge, 63 of them) are drawn on their shared rows. The
ECO no longer edits stacks. On the grid step's database:

.. list-table::
   :header-rows: 1

   * - grid
     - narrow M6 shapes over 640 nm
     - stacks whose arrays differ in rows
   * - clean build
     - 240
     - 366
   * - commit e5515d1
     - 0
     - 0 (63 stacks have no parametric V5 and were compared on V6 and V7)

Sign-off's DRC of run A's routed layout (``signoff run signoff/halyard_mre.toml
--only drc``, the default draw of 173 of 864 windows, the same as the clean
build's) found no marker outside the rules that stock blocks break, and its
only failure was the pending row that no longer failed:

.. code-block:: text

   FAIL  drc  3 of 4 items passed, 2049 s
           fail pending/*: nothing fails under the pending row halyard_mre:drc: remove the row
           note: the deck ran on 173 of the die's 864 windows; --seed draws others

The other 691 windows were not drawn.

Latency plan
------------

Measured on the clean build's routed top (``scripts/clock_classes.tcl``,
nominal arrival of the rising edge, midway between early and late, with the
finish stage's SPEF), the top's registers came out 283 to 292 ps after the
partitions' clk pins at SS, and the partitions' port registers sit 336 ps
(pipe) and 343 ps (count) after theirs. The input registers ran 8 ps after
the mean. The three paths that bound the offset are derived in the
specification's clocking section (window 306 to 337 ps). The ``desc_data``
inputs carried eight BUFx2 hold buffers each, because the input budget
counts from a register at the mean and OCV takes 10% of the tree between the
reference and the capturing register with no common path to credit.

Run B changes the tree step at the top only:

- The input registers' delay chain is cut back so that they run 75 ps ahead
  of the mean on the estimate (FLW-0053: ``delaybuf_50_clk``, 10 buffers, 4
  removed ahead of 46 input registers).
- The root pad of the top's registers is counted from the mean of all the
  top's registers, input registers left out, against the pins' mean plus
  335 ps on the estimate. That gave nine pad buffers where the clean build
  had eight.
- The pins are timed on parasitics estimated again after their trunk's head
  buffers went in (they read 18 ps early before).

Global route, SS and FF, on the global routes' parasitics:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - TNS
     - hold FF
     - cells
     - facing registers after the pins, SS / FF
     - input registers against the mean, SS / FF
   * - A (tree of the clean build)
     - -20.1 ps (``desc_data`` into the intake through hold buffers)
     - -102 ps
     - +9.0 ps
     - 28,817
     - 312 to 317 / 180 to 181 ps
     - +9.3 / +7.7 ps
   * - B (latency plan)
     - -34.8 ps (``u_apb_core.free_event[2]`` into the free counter)
     - -100 ps
     - +8.2 ps
     - 28,687
     - 337 to 341 / 194 to 195 ps
     - -72.3 / -41.3 ps

The flow's own setup figure at global route is -16.9 ps in A, on its
multi-corner estimate. The input paths left B's list of worst paths. B's
worst path is the free event register that the tree hangs on the count's
trunk (FLW-0052), launched 106 ps after the free counter that it feeds,
which the ECO must mend. The routed trunk and tree read about 29 ps nearer
each other than their global routes (clean build: 284 routed against 313),
so B's facing registers should route to about 309 ps.

Routed
------

.. list-table::
   :header-rows: 1

   * - run
     - detailed route
     - ECO
     - flow's final timing (SS setup, FF hold)
     - cells
   * - A
     - 5,000 s on 7 threads, 20 markers
     - 1,355 s, 144 cells and 301 nets in round 1, setup -0.8 ps after it
     - 0.0 ps, +6.0 ps
     - 22,470
   * - B
     - 5,248 s on 6 threads, 11 markers
     - 2,320 s with one rerun after a pin without access point
       (``u_island.u_access.rdata[62]/SE``, FLW-0071); round 1 took the
       extracted setup from -45.7 ps to -3.9 ps with 106 cells and 218
       nets, round 2 and the flavour swaps to 0.0 ps
     - 0.0 ps, +6.1 ps
     - 22,301

Register classes of run B's routed top, against the plan (nominal, finish
stage's SPEF, ``scripts/clock_classes.tcl``):

.. list-table::
   :header-rows: 1

   * - class
     - SS, after the pins
     - SS, against the mean
     - FF, after the pins
     - FF, against the mean
   * - interior (2,574)
     - 323.6 ps
     - +2.1 ps
     - 182.3 ps
     - +0.6 ps
   * - facing the pipes (120 each)
     - 316.3 to 317.7 ps
     - -5.3 to -3.8 ps
     - 181.4 to 182.7 ps
     - -0.2 to +1.1 ps
   * - facing the count (84)
     - 327.4 ps
     - +5.8 ps
     - 186.1 ps
     - +4.5 ps
   * - output (10)
     - 310.1 ps
     - -11.4 ps
     - 178.6 ps
     - -3.0 ps
   * - input (47)
     - 246.2 ps
     - -75.3 ps
     - 137.4 ps
     - -44.3 ps

The clean build had the facing registers 283 to 291 ps after the pins at SS
and the input registers 8 ps after the mean. The facing registers now sit in
the middle of the window, and 19 to 27 ps at SS (14 to 18 ps at FF) ahead of
the partitions' own port registers.

Sign-off of trial B
-------------------

``signoff run signoff/halyard_mre.toml -j 8`` on trial B, with the
partitions' own runs of the clean build under build/signoff and the pending
rows of the clean build less the DRC row. It took 35 minutes (DRC 2,004 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2004 s
           note: the deck ran on 173 of the die's 864 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row halyard_mre:slack: remove the row
   FAIL  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk: 0.073726 ns (at most 0.04165), u_intake.input_fields[15]$_DFFE_PP_/CLK at 0.6105, mean 0.6842; 46 of 64 port registers over
           fail slew/func/TT: 60.469 ps (at most 60), u_apb_core.free_event[2]$_SDFF_PP0_/CLK; 1 of 3663 pins over
   SIGNOFF FAIL halyard_mre (not signed off): 28 passed; failed: slack, clocks

A second run of the slack and clocks groups, with the slack row removed and
the input registers listed (``--only clocks,slack``):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 190 s
   FAIL  clocks       14 of 16 items passed, 367 s
           fail slew/func/TT: 60.469 ps (at most 60), u_apb_core.free_event[2]$_SDFF_PP0_/CLK; 1 of 3663 pins over
           note: 46 listed registers are not held to the mean arrival

Setup and hold now pass in both modes at every corner. The port skew item
counts the input registers, which the plan clocks early on purpose: the
configuration now lists them under ``[[timing.offset]]`` with that reason.
The clock slew at TT is on the free event leaf that the tree hangs on the
count's trunk (FLW-0052); the ECO mends slew at SS and FF only, and this pin
is not over there. The static drop is unchanged by the stack change (VDD
1.75%, VSS 1.88%, 0.8 mV inside the limit on VSS). The bench, coverage and
mutants items of this run used the testbench of its commit (7802f0d), before
the tests added on the same day.

Own checks of trial B
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - trial B
     - clean build
   * - insertion, the top's facing registers after each pin (flip-flops)
     - PASS, 312.1 to 317.2 ps
     - FAIL, 259.9 to 280.6 ps (latches counted)
   * - idle power, block
     - PASS, 7.97% (top 15.2%, pipes 6.0%, count 4.2%)
     - 8.00%, judged per level then (top FAIL 15.18%)
   * - flat timing, functional
     - FAIL, setup -4.7 ps at SS, hold -2.5 ps at FF
     - FAIL, setup -37.6 ps, hold -2.6 ps
   * - flat timing, shift
     - FAIL, hold -19.3 ps at FF
     - FAIL, hold -2.6 ps
   * - channels
     - PASS, 3.94, 3.94, 4.01 um
     - PASS, same
   * - SLVT
     - PASS, top 11.0%, 13.0% overall
     - PASS, 10.7%, 13.0%
   * - scan flush, nine chains
     - PASS, 8 x 2,552 and 136, from zeros, ones and random
     - PASS
   * - four-state reset
     - PASS
     - PASS

Flat timing no longer misses on the ``desc_data`` inputs. What it reads now:

- Functional, SS: ``u_pipe3/u_walker.address[0][26]`` through pipe 3's
  ``scan_out`` into ``scan_lockup_1_5``, the lockup latch ahead of the count,
  which the count's trunk clocks; -4.7 ps after 333.9 ps of borrowing.
- Functional, FF: ``dep3_handle[6]`` into ``u_pipe3/dep_handle_q[6]``, -2.5 ps.
- Shift, FF: ``copy3_credit`` into ``u_pipe3/copy_credit_q``, -19.3 ps. The
  flat reference register, ``u_apb_core.free_event[3]``, arrives at 366 ps
  early and the capturing register at 453 ps late, and the path carries
  three hold buffers inside the pipe.

The top's own run passes all three on the partitions' views. Not analysed
yet: why the shift mode's flat reference sits at the free event register,
and how much of the view-to-flat difference at the pipes' inputs (16 to 19
ps, partition budgets in the constraints note) is clock variation inside
the pipe.

Trial C: clock slew at TT
-------------------------

The ECO's flavour round times SS and FF only. A first try added TT to that
round as a third scene with a 55 ps limit on the clock path; the clock-path
limit did not reach the register clock pins in ``report_check_types``, so
nothing was flagged, and that change was dropped. At SS the pin reads 66.1
ps, 9% over sign-off's 60.5 ps at TT, and only three clock pins read over 63
ps at SS (two clock gate inputs and this register). The round now gives the
driver of every register clock pin over 63 ps at SS its fastest flavour
(commit 71e70dc). Run on a copy of trial B's ECO database, then finish and
GDS (trial C):

.. code-block:: text

   [INFO FLW-0078] clkbuf_balance_53: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL for the clock slew at u_apb_core.free_event[2]$_SDFF_PP0_/CLK
   [INFO FLW-0079] setup 0.0 to 0.0 ps, hold 6.1 to 6.1 ps, 1 slew swaps, 0 slew violations left

Trial C's round ran on an ECO database that had been through the flavour
round once already; a full ``make`` runs the round once, with this check in
it, on the same ECO database (the rounds before it are unchanged).

Sign-off of trial C, ``signoff run signoff/halyard_mre.toml -j 7`` with the
input registers listed and the pending rows of this commit (the bench,
coverage and mutants items again on the testbench of commit 7802f0d):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 426 s
   PASS  slack        42 of 42 items passed, 550 s
   PASS  clocks       16 of 16 items passed, 746 s
   PASS  ir           2 of 2 items passed, 1002 s
   PASS  lvs          7 of 7 items passed, 1023 s
   PASS  drc          3 of 3 items passed, 2417 s
   SIGNOFF PASS halyard_mre: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run took 40 minutes on 7 cores (DRC 2,417 s on the same 173 of 864
windows). The static drop, LVS and the rest passed as on trial B.

Own checks of trial C: insertion 312.1 to 317.2 ps (PASS), channels and SLVT
(11.0% top, 13.0% overall) PASS; flat timing: functional setup -4.7 ps at SS
and hold -3.9 ps at FF (``dep3_handle[6]`` into pipe 3), shift hold -19.3 ps
at FF, the same paths as trial B.

Clean build of commit cb3b4dc: global route
-------------------------------------------

The partitions of the clean build of commit cb3b4dc (views with the derates
in their setup and hold values, runs/views_flat.rst) took the top through the
same tree steps, with nine root pads as before. At global route the flow's
timing read -65.4 ps of setup at SS (TNS -444.6 ps) and +8.8 ps of hold at
FF, with 2,759 hold buffers from the tree's repair:

.. code-block:: text

   u_apb_core.free_event[2] -> u_apb_core.u_free_count.low[15]   -65.4 ps  (launch clock 792.6 ps, slew 92.2 ps; capture 659.1 ps)
   u_count/set_ready -> u_intake.credit[3][8]                    -41.2 ps  (u_count/clk at 435.4 ps)

``scripts/clock_classes.tcl`` on the global routes, SS, nominal:

.. list-table::
   :header-rows: 1

   * - class
     - after the pins
     - against the mean
   * - facing the pipes and the count
     - 294.7 to 297.4 ps
     - -2.7 to -0.1 ps
   * - interior (2,574)
     - 299.3 ps
     - +1.9 ps
   * - input (47)
     - 212.7 ps
     - -84.7 ps

The partition pins came out at 399.4 to 410.6 ps, against 341.0 to 351.9 ps
on the placement estimate that sized the root pad: the trunk buffers read 33
to 47 ps a stage on global routes. The same nine pads gave trial B 337 to
341 ps. The free event register's chain (ten pads behind the count's trunk,
then a clock buffer with a long last wire) put it 53 ps after the mean. The
route was stopped after three minutes, and commit 1961c5f raised the root
pad's target to 380 ps (eleven pads) and pads a rehung leaf two stages short
of the mean.

With eleven pads (commit 1961c5f) the global routes read -26.7 ps of setup at
SS (TNS -154.2 ps) and +6.0 ps of hold at FF. The top's registers moved 95 ps
later, twice the 49 ps that the two pads give on the estimate, and now sit
391 to 397 ps after the pins (interior 395.9 ps, inputs 313.4 ps, the
reference register 793.4 ps at SS). The worst paths are the ``free_ready``
feedthroughs into the count, counted from the later reference (-26.7 ps on
``free_ready[1]``, against a setup value of 87.1 ps at the count's pin), and
the free event register into the free counter (-25.4 ps). ``set_ready`` left
the list. The route went on from this global route, since the routed tree
has read about 29 ps nearer the pins than its global routes on every build so
far.


``scripts/boundary_top.tcl`` on the same global routes (functional mode, SS
setup and FF hold, the partitions as their views):

.. list-table::
   :header-rows: 1

   * - copy
     - setup into
     - setup out of
     - hold into
     - hold out of
   * - ``u_count``
     - -26.7 ps (``free_ready[1]``)
     - +36.3 ps (``set_ready``)
     - +39.4 ps
     - +55.0 ps
   * - ``u_pipe0`` to ``u_pipe3``
     - +42.8 to +52.9 ps (``dep*_handle[12]``)
     - +104.9 to +211.6 ps
     - +23.1 to +36.6 ps (``dep*_valid``)
     - +10.1 to +10.7 ps (``node_req_addr``)

With nine pads ``set_ready`` read -41.2 ps, and with eleven +36.3 ps, so it
gains about 38 ps a pad, and ``free_ready`` loses about as much. Ten pads
would put both near zero at global route, which a routed top has so far
improved on.

Ten root pads (trial on the same placement, 4 threads, not routed): global
route -68.9 ps of setup at SS (TNS -688.1 ps), +4.5 ps of hold at FF. The
facing registers sit 312.9 to 315.9 ps after the pins and the interior ones
317.4 ps, which puts both paths across the count's boundary in the clear:
``free_ready[1]`` into the count +12.9 ps, ``set_ready`` out of it +6.0 ps.
What fails is inside the top:

.. code-block:: text

   u_apb_core.free_event[2] -> u_apb_core.u_free_count.low[15]      -68.9 ps  (launch clock 821.1 ps, capture 678.9 ps)
   u_island.arrival_hit[9] -> u_island.g_pipe[3].u_buffer.entry_rank[41]   -28.1 ps
   u_apb_core.free_event[1] -> u_apb_core.u_clock_gate.u_icg         -26.6 ps
   free_ready[0] -> u_apb_core.free_event[0]                         -2.0 ps   (setup; free_ready[2] +52.2 ps)

The free event registers sit between two paths that pull their clock both
ways. Their input is the ``free_ready`` port, whose budget counts from the
reference register, and wants them late. Their output runs through the free
counter's 14-level increment and wants them early. The rehung leaf puts them
142 ps after the counter, and no single clock for them closes both at this
placement. The next layout must shorten the counter's path (a register
between the events and the increment would be an RTL change, with this
report as its reason) or move the counter's registers later.

The eleven-pad top of the clean build was routed in 7,063 s on 11 threads
(18 passes, 15 markers). On the routed extraction, ahead of the ECO, setup
read -9.8 ps at SS on 23 endpoints, the worst ``free_ready[1]`` into the
count; the free counter's paths had left the worst list. The ECO's first
round took that endpoint to -15.1 ps with 11 buffers and 3 resized cells
and left 4 endpoints failing, then rerouted 338 nets (503 markers after the
router's first pass). Eleven pads are therefore kept (commit after 71dac47):
the free counter, which no sizing mends, needs the later top registers, and
``free_ready`` is a short path of an input buffer and one gate.

A second ten-pad trial padded each rehung leaf five stages short instead of
two. Its global route read the same free counter path (-68.2 ps against
-68.9 ps, launch still 142 ps late), so the lateness of
``u_apb_core.free_event[2]`` does not come from the rehang's own padding: the
leaf balance that follows pads that leaf again. The two-short rule was kept
as it stands in the routed build, and its comment no longer names that
register.

The tree step's script stands as in commit 1961c5f, so that the routed
eleven-pad top of the clean build stays valid for its stamps. Two of its
comments are overtaken by these runs: the eleven pads gave 391 to 397 ps
after the pins at global route, not the 315 ps routed that it expects, and
padding a rehung leaf two short did not move ``u_apb_core.free_event[2]``,
which the leaf balance pads afterwards.

The ECO's first round ended after 2,077 s with no router marker. On its
extraction the flow read setup -10.8 ps at SS (TNS -33.5 ps) and hold +1.7
ps at FF, and the four failing endpoints are the four ``free_ready`` inputs
into the count:

.. code-block:: text

   free_ready[1] -> u_count   -10.8 ps
   free_ready[3] -> u_count    -9.9 ps
   free_ready[0] -> u_count    -9.0 ps
   free_ready[2] -> u_count    -3.9 ps

That second round was stopped unfinished. No sizing is left on these paths,
which hold an input buffer and one AND gate of the top.

Clean build of commit 1dd0375: a pad on the count's trunk
---------------------------------------------------------

Boundary paths of that first round's database, worst per interface of the
count partition (functional mode, SS setup, FF hold):

.. code-block:: text

   free_ready  -> u_count     setup  -10.8   hold  38.5
   set_ready   -> u_intake    setup   50.8   hold  76.7
   init_done   -> top         setup  126.0
   free_valid  -> ports       setup  187.1
   dec_handle  -> u_count     setup  225.0   hold  90.7

The count's inputs miss while its outputs have 50 ps to spare, so the count
partition is clocked too early against the top's reference register, not
too late. The insertion check read the count's facing registers 361.8 ps
after its pin and the pipes' 343.4 to 362.9 ps. In a scratch session on
that database, one BUFx12 ahead of ``clkbuf_trunk_u_count_3`` (which also
clocks the eight lockup latches ahead of the count) moved the count's pin
28 ps later: ``free_ready`` +14.6 ps, ``set_ready`` +22.5 ps, hold into the
count +21.1 ps at FF.

The ECO stage now does this itself (commit 1dd0375): a partition whose
inputs miss setup while its outputs keep the margin after the move gets up
to two pads, each checked by timing before the next. Only ``flow/eco.tcl``
changed, so the partitions' ECO ran again and wrote the same databases and
views byte for byte, and the top restarted at its ECO on the routed database
of commit 1961c5f.

.. code-block:: text

   [INFO FLW-0115] pad clkbuf_trunk_u_count_eco_08982 on the clock of u_count:
     inputs -9.8 to 15.5 ps, outputs 49.9 to 21.6 ps at SS

.. list-table:: Top after the ECO, extracted
   :header-rows: 1

   * - figure
     - commit 1961c5f, first round
     - commit 1dd0375, first round
     - commit 1dd0375, final
   * - setup WNS at SS
     - -10.8 ps (TNS -33.5)
     - +2.7 ps
     - +2.7 ps
   * - hold WNS at FF
     - +1.7 ps
     - +1.7 ps
     - +6.1 ps
   * - router markers
     - 0
     - 0
     - 0
   * - first round
     - 2,077 s
     - 1,824 s
     -
   * - second round
     - stopped
     - 908 s, 6 cells, 12 nets
     -

The first round also gave 98 hold endpoints under the 6 ps margin a buffer
each after ``repair_timing``, and rerouted 350 nets.

Clean build of commit 1dd0375: sign-off and own checks
------------------------------------------------------

The ECO with the count's pad took the top to +2.7 ps of setup at SS and
+6.1 ps of hold at FF. Sign-off of that build passed 28 checks, DRC among
them, and failed the clocks group on two items:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.052227 ns (at most 0.04165), u_apb_core.free_event[3]$_SDFF_PP0_/CLK at 0.6765, mean 0.7288
   fail slew/func/TT: 60.187 ps (at most 60), u_apb_core.free_event[2]$_SDFF_PP0_/CLK; 1 of 3663 pins over

The free event registers hang on chains of their own from the count's trunk,
padded two stages short of the mean on purpose, so they are now listed as
clocked apart, with that reason. The slew is on the rehung leaf
``clknet_balance_62``, whose buffer sits at the centre of five registers, two
61 um west and three 40 um east (64.8 ps at SS with the buffer already
SLVT). Own checks: insertion of the count 339.9 ps after its pin, the pipes
343.3 to 363.1 ps; block idle power 8.06% (the top's own cells 15.49%);
SLVT 10.5% at the top and 13.0% overall; channels and the four-state run
pass. Flat timing met setup in both modes and read hold -4.3 ps at FF in
both modes on ``dep3_handle[3]`` into pipe 3 (the top's run: +6.6 ps).

Commits a1a408c and c6ea030: leaf split and input hold
------------------------------------------------------

The ECO's top-only file (``flow/eco_top.tcl``) now also splits a register
leaf over 63 ps at SS at the widest gap between its registers, and gives
every partition input under 17 ps of hold at FF hold buffers of its own
(flat timing reads those pins about 11 ps worse). The first run of a1a408c
stopped after its route on a name clash in the metrics (fixed in c6ea030).
The run of c6ea030:

.. code-block:: text

   [INFO FLW-0118] clock net clknet_balance_62 split: 2 of 5 registers 77.2 um from its driver on clknet_split_08983, 63.2 ps at SS before
   [INFO FLW-0119] 1 clock nets split, worst register clock slew 59.8 ps at SS
   [INFO FLW-0120] 19 hold buffers at partition inputs under 17.0 ps at FF

Its first round read -4.2 ps at SS on ``free_ready[2]`` into the count,
behind a hold buffer that the hold repair had put on the port's net, and
-3.7 ps from ``free_event[1]`` into the free counter: the split's buffer,
fed from the leaf's driver, clocked the two free event registers 30 ps
later, so their inputs needed hold delay and their increment lost setup.
The flavour round's repair read +1.7 ps, but by a pin swap, which the round
does not apply (it writes flavour swaps only), so the finish stage read
-3.7 ps, on the free counter path alone:

.. code-block:: text

   u_apb_core.free_event[1] -> u_apb_core.u_free_count.low[15]   -3.7 ps at SS (launch at 830.3 ps)

On a copy of that round's database, the flavour round without pin swaps
left -3.7 ps, and the free event register in LVT or SLVT -0.9 ps. Fed from
the input of the leaf's driver instead (commit 0ccc126), the buffer stands
in for the driver, the far pair keeps its number of stages, and on the
finish database of c6ea030 the free counter path read +33.5 ps, the worst
setup +2.7 ps and the leaf's registers 35.7 to 40.0 ps of clock slew at SS.

Clean build of commit 0ccc126: sign-off
---------------------------------------

``make signoff RECORD=1`` in a clean clone at commit 0ccc126. The partitions'
stages were those of the clean build of commit 1961c5f, byte for byte, and
both passed sign-off again. The top's first ECO session was ended by the
out-of-memory killer (20 GB, while two other sign-off runs shared the
machine), so the top was built with ``make gds views LEVEL=halyard_mre
CPUS=0-10 THREADS=11`` and signed off with the commands of ``make signoff``'s
last step (``signoff run -j 12 --record``, the scan flush and the own checks).

.. code-block:: text

   [INFO FLW-0118] clock net clknet_balance_62 split: 2 of 5 registers 77.2 um from its driver on clknet_split_08983, 63.2 ps at SS before
   [INFO FLW-0120] 19 hold buffers at partition inputs under 17.0 ps at FF
   SIGNOFF PASS halyard_mre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mre_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_count: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS flat: setup and hold met in func and shift at SS and FF
   PASS own checks halyard_mre: xcheck power power-block slvt channels insertion flat

.. list-table:: The top, commits c6ea030 and 0ccc126
   :header-rows: 1

   * - figure
     - c6ea030
     - 0ccc126
   * - setup at SS (sign-off)
     - -3.7 ps, free counter
     - +2.7 ps
   * - hold at FF (sign-off)
     - +6.3 ps (flow)
     - +6.2 ps
   * - clocks group
     - pass
     - pass
   * - flat timing, hold at FF
     - not run
     - +0.8 ps (func and shift)
   * - facing registers after the pins
     - not run
     - pipes 343.0 to 362.8 ps, count 339.8 ps
   * - static drop
     - not run
     - VDD 1.75%, VSS 1.88%
   * - block idle power
     - not run
     - 8.08% (top's own cells 15.5%)

The DRC item ran on the 173 windows that sign-off draws. The layout picture
runs/halyard_mre_final.png is of this build.

