Halyard-MRE timing constraints
==============================

Halyard-MRE is timed in two clocks and two modes. The core clock ``clk`` runs
at 833 ps in functional mode and at 10 ns in shift mode. The APB clock ``pclk``
runs at 10 ns in both and is asynchronous to ``clk``. The partitions
``mre_pipe`` and ``mre_count`` have ``clk`` only. Every SDC is written in ps and
fF, as the ASAP7 Liberty is.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - ``test_mode``
   * - func
     - 833 ps
     - 10,000 ps
     - 0
     - 0
   * - shift
     - 10,000 ps
     - 10,000 ps
     - 1
     - 1

Shift mode holds ``test_mode`` high, as a scan test does, so the reset
synchronizers follow their pins there. Both values are case analysis, and
nothing else is held constant.

Environment
-----------

The same settings apply at every level:

- uncertainty of 25 ps for setup and 8 ps for hold on every clock
- derates of 0.95 early and 1.05 late on cell and net delays
- 0.90 and 1.10 on the cell delays of the SRAM and register file macros,
  because their Liberty exists at the typical corner only
- a ``BUFx2_ASAP7_75t_R`` driving every input, clocks included, and 10 fF on
  every output

A partition's timing view is written with ``WRITE_VIEWS=1`` in the
environment. Its ports then have no driving cell, because
``write_timing_model`` would otherwise add the driver's delay to the arcs of
the view: about 25 ps on every arc for the clock port, so that the top would
read hold at the partition pins as better than it is, and a few ps on the
setup and hold arcs of each data input (the pipe's ``dep_handle[6]`` at FF,
on its synthesized netlist with ideal clocks: setup 7.1 ps with the driver
and -2.8 ps without, hold -2.6 and -1.5 ps). The parent times its own driver
up to the pin. The clock port is then read with no input transition; the
slew that the top's tree gives at the pin is not in the view.

``write_timing_model`` times every arc without the derates. The parent
derates a view's delay arcs as it derates a cell, but not its setup and hold
values, so a view would read the 5% on the partition's own clock and data
paths as zero at its inputs. The views stage therefore times the worst path
from each input on each edge with and without the derates, and adds the
difference to the view's setup or hold value. On the pipe after global route
this moved the 496 values of the FF view by 8.9 to 14.7 ps. The hold at
``dep_handle[6]`` went from 134.9 to 149.6 ps (falling edge), which is what
the pipe's own timing reads with the derates. The view's arcs are timed on the finish stage's SPEF,
read back from the file. Extracted in the same session, the parasitics
reached STA with a fifth to a half of the SPEF's capacitance, and the views
were up to 265 ps short on the count's outputs.

A view carries no slew or load limit at its pins, so the top has to keep each
partition in the environment it was signed off in. The top's ECO buffers
every partition output whose net holds more than 10 fF, and every input
that sees more than 250 ps at SS, with a BUFx4 at the pin. The net's load
counts the capacitance that the view gives its own pin, so the rule is
stricter than the 10 fF of the partition's sign-off. The 250 ps leave room
for the up to 17 ps that flat timing read between a pin and the first cell
behind it, under the kit's 320 ps. Flat timing checks the kit's slew and load
limits on every pin, those across the boundaries included (run record: slew
across the partition boundaries).

Port budgets are set with ``at_mean_arrival``. Before the clock tree is built
they count from the ideal clock edge, and after it from the register whose
clock arrival is nearest the mean of the level's registers.

Top-level ports
---------------

The budgets are the ones locked for the top. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``desc_*``
     - ``clk``
     - 450
     - 450
   * - ``depN_*``
     - ``clk``
     - 375
     - none
   * - ``copyN_*``
     - ``clk``
     - 330
     - 330
   * - ``free_*``
     - ``clk``
     - 415
     - 415
   * - ``apb_*``
     - ``pclk``
     - 4,000
     - 4,000
   * - ``scan_in``, ``scan_out`` bits 0 to 7 (func)
     - ``clk``
     - 330
     - 330
   * - ``scan_in[8]``, ``scan_out[8]`` (func)
     - ``pclk``
     - 4,000
     - 4,000
   * - ``scan_in``, ``scan_out`` (shift)
     - as in func
     - 4,000
     - 4,000

The locked limits give the scan ports no budget in func mode. They still need
one, because sign-off wants an input delay on every input, so bits 0 to 7 take
the tightest traffic budget and bit 8 the APB one. In shift mode every
functional port also gets 4,000 ps on its own clock, because the tester holds
it for the whole 10 ns cycle. The top's sign-off configuration must state both
choices as port limits: ``[0.0, 0.33]`` for ``scan_*`` and ``[0.0, 4.0]`` for
``scan_in[8]`` and ``scan_out[8]`` in func, and ``[0.0, 4.0]`` for every port
in shift.

Partition budgets
-----------------

Every partition port is driven by a register or goes straight to one (ready
inputs drive only the load enable of their output register). The register at
the other end sits in the top, in the other partition (forwarded departures)
or behind a lockup latch (scan). We split each cycle between the two ends and
count both shares from one point, the partition's reference: the arrival at
the partition's ``clk`` pin plus the latency of the register that
``at_mean_arrival`` picks inside it. The clocks are planned so that the two
ends arrive together:

- The port registers of both partitions are built to one clock insertion delay
  of 350 ps at SS (within 25 ps), from the partition's ``clk`` pin to the
  register.
- The top's registers that face a partition sit at that partition's ``clk``
  pin arrival plus the arrival of its port registers. The top's tree is being
  rebuilt to this plan. The clean build's tree put them 260 to 281 ps after
  the pin.

Each pipe copy counts from its own clock pin, so one set of budgets serves all
four placements. Shift mode keeps 4,000 ps maximum and 0 minimum on every port,
5,975 ps inside.

Measuring the split
~~~~~~~~~~~~~~~~~~~

The budgets come from the clean build (``make signoff`` at commit 70ea052). We
timed its routed top in an OpenROAD session that loads it as sign-off's timing
check does (sign-off's Liberty with the partitions' views, its layout and SPEF,
the functional SDC, propagated clocks, OCV). The session gave sign-off's worst
slacks (setup -1.7 ps at SS, hold +6.1 ps at FF). For every partition pin we
took the worst path through it in functional mode, at SS for setup and at FF
for hold, and split it at the reference:

- The inside is what the partition's view takes. For an input it is the view's
  setup arc plus the reference latency M (for hold, M less the hold arc). For
  an output it is the view's clock-to-output arc as the top times it, less M.
- The outside is the rest of the 808 ps, that is 808 less the slack and the
  inside (for hold, the slack plus 8 ps, less the inside). It holds the top's
  logic and wires, the offset between the top register's clock and the
  reference, and the on-chip variation of both clock paths (63 to 69 ps at SS
  on paths from a top register).

M is the latency of the reference register from the ``clk`` pin in the views'
own setting (final database, finish-stage SPEF, no driver on ``clk``): 326.1 ps
at SS and 187.8 ps at FF in the pipe, 326.0 and 193.1 ps in the count
partition.

Under the new plan only the clock offset of a path to or from a top register
changes. We took the offset as routed out (the top register's arrival, midway
between early and late, against the reference) and put the plan's in: the
partition's port registers against its reference register, -3.3 ps at SS and
+2.3 ps at FF in the pipe, -0.8 and +2.4 ps in the count partition (outputs
take the opposite sign). Facing registers placed elsewhere, F ps after the
pin, give an offset of F less M instead. Paths to and from the top's ports
count from the top's port reference (657.1 ps after the ``clk`` port, midway,
at SS), and paths between two partitions from the trunk at both pins, so their
outsides stay as routed.

A partition's own run, a session that loads it as its sign-off does, reads
the same ports differently from its view at the top. Its inside is 808 ps less
the 500 ps budget and the port's slack there. The worst input of an interface
takes 47 to 64 ps more in the own run, because the BUFx2 driver at the port and
the reference register's late arrival count there, and the worst output
between 81 ps less and 8 ps more. A budget must pass the partition's own run
too, so each is split against the own run's inside:

- A maximum gives the top its outside at the plan plus half of what the own
  run's inside leaves of the 808 ps, rounded to 5 ps.
- Between two partitions (forwarded departures, scan), the near partition, the
  top and the far partition each keep a third of the spare.
- A minimum stays 0 where the top's outside and the partition's own hold margin
  both allow it. Otherwise it lies halfway between the two, and where no value
  allows both, at the partition's limit.

To redo a budget on the new top, take the worst outside of each interface from
the same kind of session on the new routed top, and keep the view and own-run
figures, which hold until a partition is rebuilt.

Functional budgets
~~~~~~~~~~~~~~~~~~

Setup at SS. Every figure is in ps and is the worst over the interface's pins
and, for the pipe, over its four copies. For forwarded departures and scan, the
top's figure is the far partition's own inside plus the top's part.

.. list-table::
   :header-rows: 1

   * - ports
     - top, routed
     - top, new plan
     - inside, view
     - inside, own run
     - maximum
     - top keeps
     - partition keeps
   * - pipe ``push_valid``, ``push_data``
     - 324
     - 372
     - 238
     - 286
     - 445
     - 73
     - 77
   * - pipe ``push_credit``
     - 323
     - 272
     - 281
     - 261
     - 410
     - 138
     - 137
   * - pipe ``node_req_valid``, ``node_req_addr``, ``node_req_tag``
     - 366
     - 320
     - 241
     - 207
     - 460
     - 140
     - 141
   * - pipe ``node_req_credit``
     - 359
     - 388
     - 188
     - 247
     - 475
     - 87
     - 86
   * - pipe ``node_rsp_*``
     - 302
     - 339
     - 240
     - 289
     - 430
     - 91
     - 89
   * - pipe ``copy_valid``, ``copy_data``
     - 487
     - 487
     - 249
     - 231
     - 530
     - 43
     - 47
   * - pipe ``copy_credit``
     - 503
     - 503
     - 185
     - 241
     - 535
     - 32
     - 32
   * - pipe ``dep_*``
     - 579
     - 579
     - 228
     - 276
     - 530
     - -49
     - 2
   * - pipe ``fwd_*``
     - 423
     - 423
     - 247
     - 166
     - 570
     - 74
     - 72
   * - pipe ``status_credit_*``
     - 286
     - 327
     - 243
     - 292
     - 420
     - 93
     - 96
   * - pipe ``status_idle``, ``status_epoch_busy``
     - 518
     - 477
     - 164
     - 152
     - 565
     - 88
     - 91
   * - pipe ``rst_n``
     - 280
     - 331
     - 196
     - 252
     - 445
     - 114
     - 111
   * - pipe ``scan_in``
     - 383
     - 383
     - 201
     - 259
     - 475
     - 74
     - 74
   * - pipe ``scan_out``
     - 548
     - 548
     - 234
     - 210
     - 580
     - 14
     - 18
   * - count ``set_valid``, ``set_handle``, ``set_count``
     - 232
     - 268
     - 221
     - 277
     - 400
     - 132
     - 131
   * - count ``set_ready``
     - 515
     - 478
     - 267
     - 275
     - 505
     - 27
     - 28
   * - count ``dec_valid``, ``dec_handle``
     - 330
     - 330
     - 196
     - 259
     - 475
     - 74
     - 74
   * - count ``free_valid``, ``free_handle``
     - 522
     - 522
     - 191
     - 199
     - 565
     - 43
     - 44
   * - count ``free_ready``
     - 551
     - 551
     - 241
     - 288
     - 515
     - -36
     - 5
   * - count ``init_done``
     - 410
     - 378
     - 268
     - 247
     - 470
     - 92
     - 91
   * - count ``status_dec_zero``, ``status_dec_overflow``
     - 222
     - 177
     - 285
     - 246
     - 370
     - 193
     - 192
   * - count ``rst_n``
     - 233
     - 279
     - 161
     - 213
     - 435
     - 156
     - 160
   * - count ``scan_in``
     - 503
     - 503
     - 194
     - 256
     - 535
     - 14
     - 17
   * - count ``scan_out``
     - 452
     - 452
     - 263
     - 249
     - 505
     - 53
     - 54

The top's part between two partition pins is 163 ps at SS for the forwarded
departures (pipe 1, the farthest from the count partition), 173 ps on the scan
path between two pipes and 293 ps from pipe 3's ``scan_out`` to the count's
``scan_in``. The lockup latches are open while ``clk`` is low, so in
functional mode a ``scan_out`` and the next ``scan_in`` make one path of one
cycle, and sign-off reads 0.0 ps at the latch, whose borrowed time it carries
into the next partition. Pipe 0's ``scan_in`` comes from the top's own chain
piece, 303 ps.

Hold at FF, on the same paths. A top figure below 0 means the top's data may
change that much before the reference.

.. list-table::
   :header-rows: 1

   * - ports
     - top, routed
     - top, new plan
     - inside, view
     - inside, own run
     - minimum
     - top keeps
     - partition keeps
   * - pipe ``push_valid``, ``push_data``
     - -20
     - 14
     - 50
     - 20
     - 0
     - 14
     - 12
   * - pipe ``push_credit``
     - -1
     - -15
     - 95
     - 107
     - -55
     - 40
     - 44
   * - pipe ``node_req_valid``, ``node_req_addr``, ``node_req_tag``
     - -6
     - -25
     - 38
     - 55
     - -35
     - 10
     - 12
   * - pipe ``node_req_credit``
     - 25
     - 55
     - 61
     - 30
     - 0
     - 55
     - 22
   * - pipe ``node_rsp_*``
     - -32
     - 2
     - 50
     - 20
     - 0
     - 2
     - 12
   * - pipe ``copy_valid``, ``copy_data``
     - 10
     - -11
     - 40
     - 56
     - -30
     - 19
     - 18
   * - pipe ``copy_credit``
     - -34
     - -34
     - 57
     - 27
     - -15
     - -19
     - 4
   * - pipe ``dep_*``
     - -39
     - -39
     - 49
     - 20
     - -10
     - -29
     - 2
   * - pipe ``fwd_*``
     - 17
     - 17
     - 56
     - 68
     - 0
     - 5
     - 60
   * - pipe ``status_credit_*``
     - 3
     - 30
     - 55
     - 26
     - 0
     - 30
     - 18
   * - pipe ``status_idle``, ``status_epoch_busy``
     - 6
     - -4
     - 55
     - 76
     - -35
     - 31
     - 33
   * - pipe ``rst_n``
     - 52
     - 70
     - 60
     - 30
     - 0
     - 70
     - 22
   * - pipe ``scan_in``
     - 227
     - 227
     - 57
     - 22
     - 0
     - 177
     - 14
   * - pipe ``scan_out``
     - 186
     - 186
     - 51
     - 58
     - 0
     - 177
     - 50
   * - count ``set_valid``, ``set_handle``, ``set_count``
     - -20
     - 12
     - 52
     - 19
     - 0
     - 12
     - 11
   * - count ``set_ready``
     - 36
     - 7
     - 103
     - 118
     - 0
     - 7
     - 110
   * - count ``dec_valid``, ``dec_handle``
     - 65
     - 65
     - 52
     - 20
     - 0
     - 5
     - 12
   * - count ``free_valid``, ``free_handle``
     - 36
     - -3
     - 44
     - 56
     - -25
     - 22
     - 23
   * - count ``free_ready``
     - -32
     - -32
     - 49
     - 20
     - -10
     - -22
     - 2
   * - count ``init_done``
     - 41
     - 15
     - 102
     - 109
     - 0
     - 15
     - 101
   * - count ``status_dec_zero``, ``status_dec_overflow``
     - 12
     - -9
     - 93
     - 102
     - -50
     - 41
     - 44
   * - count ``rst_n``
     - 54
     - 76
     - 50
     - 19
     - 0
     - 76
     - 11
   * - count ``scan_in``
     - 227
     - 227
     - 46
     - 17
     - 0
     - 177
     - 9
   * - count ``scan_out``
     - 74
     - 74
     - 83
     - 90
     - 0
     - 74
     - 82

Across the boundary the top's part of the forwarded departures is -3 ps at FF
(pipe 2), and 169 ps on the scan paths, since the latches pass their data half
a cycle after the edge.

Four pipe placements
~~~~~~~~~~~~~~~~~~~~

One pipe database, built against the one constraint set above, is placed
four times. We timed every copy's interfaces on the release build (the
clean build of commit 0ccc126 with the top's ECO and later stages rerun at
commit 9e99f4d, integration notes) in two ways:

- The top's own run, ``scripts/boundary_top.tcl``: one OpenROAD session a
  corner on the routed top, with the partitions as their views of that
  corner, the finish stage's SPEF and the functional SDC, read again after
  the SPEF. Its worst slacks are setup +5.0 ps at SS and hold +6.1 ps at FF.
  For each interface it gives the worst path into or out of the copy's pins.
- Flat timing, ``scripts/own/flat_timing.sh``: both levels' netlists and SPEF
  in OpenSTA, one session a corner, which writes the worst path through each
  copy's pins to ``boundary.txt``.

The top's own run, slack in ps, setup at SS / hold at FF. The paths out of a
pipe's ``scan_out`` end at a lockup latch, whose input is false in
functional mode.

.. list-table::
   :header-rows: 1

   * - pipe ports
     - ``u_pipe0``
     - ``u_pipe1``
     - ``u_pipe2``
     - ``u_pipe3``
   * - ``push_valid``, ``push_data``
     - +205.7 / +62.4
     - +212.0 / +60.9
     - +81.2 / +95.1
     - +95.0 / +80.4
   * - ``push_credit``
     - +404.2 / +60.6
     - +374.0 / +73.5
     - +303.0 / +122.3
     - +238.8 / +159.6
   * - ``node_req_*`` outputs
     - +340.9 / +33.6
     - +313.2 / +39.5
     - +354.0 / +31.6
     - +290.2 / +41.7
   * - ``node_req_credit``
     - +255.8 / +122.1
     - +231.7 / +135.0
     - +262.8 / +120.3
     - +247.6 / +109.9
   * - ``node_rsp_*``
     - +305.6 / +67.3
     - +271.1 / +53.7
     - +256.2 / +44.3
     - +219.8 / +37.0
   * - ``copy_valid``, ``copy_data``
     - +200.1 / +26.2
     - +148.7 / +50.6
     - +207.6 / +48.9
     - +176.3 / +64.4
   * - ``copy_credit``
     - +126.1 / +35.4
     - +136.0 / +26.9
     - +130.7 / +28.4
     - +118.8 / +22.3
   * - ``dep_*``
     - +65.9 / +32.8
     - +76.3 / +24.0
     - +70.5 / +25.5
     - +39.4 / +20.6
   * - ``fwd_*``
     - +216.7 / +107.5
     - +131.8 / +178.4
     - +289.9 / +88.9
     - +210.4 / +124.8
   * - ``status_credit_*``
     - +309.0 / +76.7
     - +287.5 / +82.0
     - +276.8 / +98.1
     - +216.9 / +93.2
   * - ``status_idle``, ``status_epoch_busy``
     - +236.3 / +35.4
     - +139.9 / +63.2
     - +206.6 / +101.9
     - +197.6 / +132.2
   * - ``rst_n``
     - +214.6 / +157.4
     - +221.9 / +151.2
     - +258.4 / +138.7
     - +271.2 / +124.3
   * - ``scan_in``
     - +377.8 / +297.4
     - +379.3 / +297.6
     - +384.3 / +297.7
     - +387.8 / +300.7

.. list-table::
   :header-rows: 1

   * - count ports
     - ``u_count``
   * - ``set_valid``, ``set_handle``, ``set_count``
     - +317.3 / +42.1
   * - ``set_ready``
     - +27.1 / +89.5
   * - ``dec_*``
     - +131.8 / +88.9
   * - ``free_valid``, ``free_handle``
     - +162.0 / +68.0
   * - ``free_ready``
     - +11.9 / +27.0
   * - ``init_done``
     - +49.0 / +147.0
   * - ``status_dec_zero``, ``status_dec_overflow``
     - +344.7 / +89.8
   * - ``rst_n``
     - +283.6 / +124.7
   * - ``scan_in``
     - +374.6 / +289.8
   * - ``scan_out``
     - +67.5 / +152.3

The worst boundary path of each copy in functional mode (slack in ps):

.. list-table::
   :header-rows: 1

   * - copy
     - top's run, setup at SS
     - top's run, hold at FF
     - flat, setup at SS
     - flat, hold at FF
   * - ``u_pipe0``
     - +65.9, ``dep0_handle[12]``
     - +26.2, ``copy_valid`` to the copy event register
     - +91.9, ``dep0_handle[10]``
     - +18.4, ``dep0_valid``
   * - ``u_pipe1``
     - +76.3, ``dep1_handle[12]``
     - +24.0, ``dep1_valid``
     - +101.0, ``dep1_handle[10]``
     - +9.8, ``dep1_valid``
   * - ``u_pipe2``
     - +70.5, ``dep2_handle[12]``
     - +25.5, ``dep2_valid``
     - +76.4, ``push_data[47]``
     - +11.1, ``dep2_valid``
   * - ``u_pipe3``
     - +39.4, ``dep3_valid``
     - +20.6, ``dep3_handle[1]``
     - +65.3, ``dep3_valid``
     - +6.0, ``dep3_handle[11]``
   * - ``u_count``
     - +11.9, ``free_ready[1]``
     - +27.0, ``free_ready[1]``
     - +13.8, ``init_done`` to the APB read data
     - +14.9, ``free_ready[1]``

Every interface of every copy meets setup and hold in both, so the one pipe
constraint set holds in all four placements. The departures are the worst
interface of each pipe, and pipe 3 the worst copy. Flat hold on the departure inputs reads 14.2 to 14.6 ps below
the top's run. Most of that is the reference register: flat timing counts the port
budgets from the register nearest the mean of every register in the block,
12.8 ps earlier at FF than the top's. The count's ``init_done`` path reads
35 ps better in the top's run than flat. The count's own wire from its
output buffer to that pin is long (22 fF), and the view's arc does not
follow flat timing there (runs, slew across the partition boundaries).

Budgets that do not close
~~~~~~~~~~~~~~~~~~~~~~~~~

Three inputs that the top feeds from its own ports leave no figure that both
the top as routed and the partition's own run meet:

- ``dep_*``: the top takes 579 ps at pipe 3 (375 ps of port budget, 179 ps from
  the port to the pin through its port buffer and hold buffers, and the
  offset), and the pipe's own run 276 ps, 47 ps over the cycle. In hold the top
  reaches the pin 39 ps before the reference, and the own run keeps only 20 ps.
- ``free_ready``: the top takes 551 ps and the count's own run 288 ps, 31 ps
  over. In hold the top is at -32 ps and the own run at 20 ps.
- ``copy_credit`` in hold: the top is at -34 ps and the pipe's own run at 27 ps.

These figures are those of the clean build of commit 70ea052, from which the
budgets were derived. The top's run passed these paths there, because its
views read them 47 to 48 ps shorter in setup and 29 to 30 ps longer in hold
than the partitions' own runs do. On the release build both the top's run
(setup +39.4 ps on ``dep_*`` and +11.9 ps on ``free_ready``, hold +20.6,
+27.0 and +22.3 ps) and flat timing pass them (table above). Both levels
count on-chip variation on the same outside launch, the top on its port
reference (703 ps late against 657 ps midway at SS) and the partition on its
own reference register and port driver. The budgets there keep the
partitions' own runs passing, by 2 to 5 ps, and the top's excess stands as an
open item for the new tree.

Several top ports are wired straight to a partition port, some through one AND
gate with the ready enable, and each through a port buffer. The path from
port to pin took, at SS on the clean build (hold buffers included):

.. list-table::
   :header-rows: 1

   * - top ports
     - partition ports
     - top, port to pin (ps)
   * - ``copyN_credit``
     - pipe ``copy_credit``
     - 63 to 148
   * - ``copyN_valid``, ``copyN_data``
     - pipe ``copy_valid``, ``copy_data``
     - 60 to 149
   * - ``depN_*``
     - pipe ``dep_*``
     - 60 to 179
   * - ``free_ready``
     - count ``free_ready``
     - 75 to 102
   * - ``free_valid``, ``free_handle``
     - count ``free_valid``, ``free_handle``
     - 65 to 94

The count partition must therefore sit against the ``free_*`` pins, and each
pipe near its ``copyN`` and ``depN`` pins.

The partitions' sign-off configurations state the budgets as their port
limits. The ``*`` entry of the functional mode takes the smallest maximum in
each direction (pipe 0.42 ns in and 0.41 ns out, count 0.40 ns in and 0.37 ns
out), and a named entry gives each interface its own figures as the SDC sets
them. The shift entries, ``[0.0, 4.0]``, stand. With them, sign-off's
constraint and timing groups pass on the clean build's partitions (setup
+1.9 ps at SS on ``dep_valid`` in the pipe, hold +1.7 ps at FF on
``free_ready[2]`` in the count partition).

Exceptions
----------

There is no multicycle path and no clock group. The one false path inside a
clock is the input of each lockup latch at the top in functional mode.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - both
     - defines the mode (table above)
   * - ``set_max_delay 833`` and ``set_false_path -hold`` from ``rst_n`` and
       ``presetn``
     - both
     - Both resets are asynchronous and reach only their reset synchronizers
       (in test mode, also the plain stages behind them). They keep an upper
       bound and no hold check.
   * - ``set_max_delay 833 -ignore_clock_latency`` and ``set_false_path -hold``
       from ``pclk`` to the core side of the APB bridge
     - both
     - The endpoints are the first stages of the request and APB reset
       synchronizers and the command copy, which is loaded only after the
       synchronized request is seen. One ``clk`` period keeps the copied bits
       settled well ahead of the two synchronizer stages.
   * - the same from ``clk`` to the APB side
     - both
     - The endpoints are the first stages of the acknowledge and core reset
       synchronizers and the read data and error registers, which are loaded
       only after the synchronized acknowledge.

   * - ``set_false_path`` to the ``D`` pin of every ``scan_lockup_*`` latch
     - functional
     - A lockup latch passes scan data alone. Its ``Q`` reaches only the scan
       input of the first flop of the next partition's chain segment, and
       ``scan_en`` low makes every scan flop take ``D``, so the latch's value
       is never captured in this mode. Flat timing checks the fanout of every
       latch in functional mode and fails if it reaches anything but a scan
       flop's ``SI`` pin. Shift mode times the latches in full.

Any other path between ``clk`` and ``pclk`` is timed as synchronous, so a
crossing that is added without a synchronizer shows up as a failing path.

Caveats
-------

- ``write_timing_model`` times a view without the derates. The top derates
  a partition's delay arcs as it derates a cell, and the views stage adds the
  derates' effect to each setup and hold value (Environment, above).
- The crossing exceptions name register pins. The scan swap makes every flop
  anew under its old name, so the constraints must be read after it.
- OpenSTA passes no clock through a clock gate whose ``SE`` is held at 1, so
  the flow's own timing leaves the gated registers untimed in shift mode.
  Sign-off times them.
