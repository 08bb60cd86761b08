Halyard-MRE specification
=========================

Halyard-MRE is the multicast replication engine of a 32-port 100GbE switch with
four egress pipes. It is built in ASAP7 for 1.2 GHz (833 ps) at the SS corner,
as one top level and two hardened partitions. The ports, tables, registers and
resets seen from outside are specified in the interface note; this document
gives the design inside them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
   * - top
     - ``halyard_mre``
     - 1
     - 1 x ``fakeram7_256x256`` (group table), 8 x ``fakeram_256x64`` (nodes)
   * - pipe partition
     - ``mre_pipe``
     - ``u_pipe0`` to ``u_pipe3``
     - 2 x ``fakeregfile_128x64`` (descriptor queue)
   * - count partition
     - ``mre_count``
     - ``u_count``
     - 16 x ``fakeram7_256x32`` (counts)

The top's own units are the intake with the group table (``mre_intake``), the
list memory island with its crossbar (``mre_node_island``), the APB slave on
``pclk`` (``mre_apb_slave``), its core side with the control and status
registers (``mre_apb_core``), one departure buffer per pipe
(``mre_departure_buffer``), and the reset synchronizers. Every macro, clock
gate and synchronizer sits behind a wrapper (``mre_ram_*``,
``mre_regfile_128x64``, ``mre_clock_gate``, ``mre_sync``, ``mre_reset_sync``).

Partition ports
---------------

Every partition port is driven by a flop or goes straight to one, except ready
inputs, which drive only the load enable of their output register. ``rst_n``
of a partition is synchronous, active low, and registered at the input on the
partition's ungated clock.

``mre_pipe`` (parameter ``WALK_CONTEXTS``):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset from the top
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - test
   * - ``push_valid``, ``push_data``
     - in
     - 1, 48
     - pipe descriptor from the intake, credit flow
   * - ``push_credit``
     - out
     - 1
     - one queue entry freed (256 credits held by the intake)
   * - ``node_req_valid``, ``node_req_addr``, ``node_req_tag``
     - out
     - 1, 11, 5
     - node read request, tagged with the walk context
   * - ``node_req_credit``
     - in
     - 1
     - one entry of the island's 12-entry request buffer freed
   * - ``node_rsp_valid``, ``node_rsp_tag``, ``node_rsp_data``
     - in
     - 1, 5, 36
     - node read response, bits 35:0 of the node
   * - ``copy_valid``, ``copy_data``, ``copy_credit``
     - out, out, in
     - 1, 56, 1
     - copies to the egress queue, credit flow
   * - ``dep_valid``, ``dep_handle``
     - in
     - 1, 14
     - departures from the egress pipe
   * - ``fwd_valid``, ``fwd_handle``
     - out
     - 1, 14
     - departures forwarded to the count partition
   * - ``status_credit_load``, ``status_credit_value``
     - in
     - 1, 6
     - load the copy credit counter (the top loads 0, see departure buffers)
   * - ``status_idle``
     - out
     - 1
     - queue empty, no walk, no copy waiting
   * - ``status_epoch_busy``
     - out
     - 2
     - bit e: a descriptor of epoch e is queued or walked

The pipe descriptor (``push_data``) is ``handle[13:0]``, ``head[24:14]``,
``length[38:25]``, ``ingress[43:39]``, ``class[46:44]`` and ``epoch[47]``.
The node response carries ``rid[15:0]``, ``bitmap[23:16]``, ``next[34:24]`` and
``last[35]``.

``mre_count``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset from the top
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - test
   * - ``set_valid``, ``set_handle``, ``set_count``
     - in
     - 1, 14, 8
     - set a handle's count; a count of 0 frees the handle at once
   * - ``set_ready``
     - out
     - 1
     - registered; the intake holds ``set_valid`` until a transfer
   * - ``dec_valid``, ``dec_handle``
     - in
     - 4, 56
     - four departure lanes, lane k in bits ``14k+13`` to ``14k``
   * - ``dec_ready``
     - out
     - 1
     - registered; the top's departure buffers send departures only while
       it is high
   * - ``free_valid``, ``free_handle``, ``free_ready``
     - out, out, in
     - 4, 56, 4
     - free lanes as at the top
   * - ``init_done``
     - out
     - 1
     - all counts cleared after reset
   * - ``status_dec_zero``, ``status_dec_overflow``
     - out
     - 1, 1
     - one-cycle pulses for the ``ERROR`` flags

Resets and clock gating
-----------------------

``rst_n`` enters ``mre_reset_sync``: two flops with an asynchronous reset, then
three plain stages. The second plain stage gates the top's ready and valid
outputs, and the third drives every synchronous reset of the top and the
partitions' ``rst_n``. Ready therefore falls one edge before the reset acts,
and no flop sees the asynchronous edge of the reset. ``presetn`` has its own
synchronizer on ``pclk``.

At the top the second stage is five registers with one input. The first gates
``desc_ready`` and the free lanes and feeds the third stage, and each of the
others gates one pipe's ``copyN_valid``, so no single register drives gates at
both pipe rows and the west edge. They carry a keep attribute, because
synthesis would otherwise merge them into one.

Each partition and each unit of the top has a root ``mre_clock_gate`` right
after its clock input. A small always-on stage on the ungated clock holds the
first register of every input that cannot be held off, and the partition's
reset register. The root enable is the OR of those registers' valids, pending
credits, busy flags, every set output valid or pulse register, the registered
reset, the count initialization, and ``scan_en``.

In the count partition the busy terms come from registers at the leaves of
the gated tree, about 380 ps after the root gate's own clock, and their OR
missed the gate's enable setup by 145 ps after the tree was built. There the
OR of the busy terms is registered on the ungated clock. The enable is the
always-on valids and registered reset, the same terms one cycle later, and
the registered busy OR. A gated register can only become busy at an edge
that the gate passed, and the terms of the cycle before cover the one cycle
by which the registered OR lags, so no work is lost. The gate closes one
cycle after the partition is idle.

The intake, the node island and the APB core at the top do the same. Their
busy terms come from registers behind their root gates, which the top's tree
clocks about 340 ps after the gate, and with the departure buffers added the
OR missed the gates' enable setup by up to 125 ps after the tree was built.
Each of the three registers the OR of its gated terms on the ungated clock and
adds its always-on terms of the cycle before.

The idle state
~~~~~~~~~~~~~~

The 1.2 GHz tree spans every partition, and gating only the leaves would leave
the whole tree toggling, so we gate at the root of each partition and of each
top unit. Leaf gates, inferred by synthesis for registers with an enable,
cover the rest of the time. Every gate opens in shift (``scan_en`` on its test
pin).

The block is idle when no descriptor is offered, every copy has been sent and
its credit returned, and every departure has been counted and freed. No
register write or handshake is needed, because each root gate closes on its
own terms:

- A pipe's gate closes once its always-on stage holds no push, node response,
  credit or credit load, its queue, walker and expander are done, and its push
  credit, node request, copy and done outputs are low.
- The count partition's gate closes one cycle after its busy terms clear,
  because their OR is registered on the ungated clock.
- The intake, the node island and the APB core close one cycle after their
  own valids, pending accesses, event registers and busy terms clear.

The first descriptor, departure, credit or node response reopens the gates.
The always-on register that captures it opens its unit's root gate for the
next edge, at which the gated logic takes it. ``clk`` must therefore keep
running at idle.

At idle no data net toggles. What still toggles is the ungated part of each
clock tree and the registers on it. ``pclk`` also runs on, and the APB slave's
registers have no gate.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - toggling at idle
   * - top
     - the trunk from the clk port to each partition's clk pin and to the
       units' root gates, with its balancing buffers and delay padding; the
       reset synchronizer, the intake's input and ready registers, the node
       island's arrival registers, the APB core's event registers and
       synchronizers, and the 40 scan lockup latches on the trunk
   * - each pipe
     - the branches from the clk pin to the root gate, to the always-on stage
       (input valids, reset register, status outputs) and to its five leaf
       gates, padded to the insertion target by 24 BUFx12 delay buffers
   * - count partition
     - the branches from the clk pin to the root gate and to the 83 arrival
       registers, the reset register and the two held terms, with 8 delay
       buffers ahead of the registers

The limit of 15% of full-load standard-cell power holds for the block as a
whole, that is the top's own cells, the four pipes and the count partition,
with the SRAMs left out. Each level is measured on its final netlist with its
SPEF at TT, inside the top-level testbench, over the load and idle windows of
the workload run (Halyard-MRE testbench, Runs). Each pipe instance is measured
on its own.

The clean build of ``make signoff`` at commit 70ea052, measured again with all
four pipes, gives:

.. list-table::
   :header-rows: 1

   * - part
     - full load (mW)
     - idle (mW)
     - idle/load
     - share of idle
   * - top's own cells
     - 13.309
     - 2.020
     - 15.2%
     - 50.9%
   * - four pipes
     - 23.217
     - 1.393
     - 6.0%
     - 35.1%
   * - count partition
     - 13.088
     - 0.555
     - 4.2%
     - 14.0%
   * - block
     - 49.614
     - 3.968
     - 8.0%
     -

The top's own ratio is the highest because the trunk that clocks every
partition is counted with the top's cells, while the partitions' activity
under load is counted with theirs. Clock buffers take 1.31 mW of the top's
2.02 mW at idle, the trunk alone 0.56 mW. In each pipe the delay buffers
take 0.20 mW of 0.35 mW.

Reset lengths
~~~~~~~~~~~~~

The core reset reaches the top's flops at the fourth ``clk`` edge after
``rst_n`` falls (two synchronizer stages, then the third plain stage, then the
synchronous reset itself) and a partition's flops one edge later through the
partition's reset register, whose output also opens the root gate. The
``pclk`` side learns of a core reset through a two-flop synchronizer and needs
three ``pclk`` edges. The minimum of 64 ``clk`` cycles and 4 ``pclk`` cycles
covers both with margin. ``presetn`` reaches the ``pclk`` side's flops at its
fourth ``pclk`` edge and the core half of the handshake within three ``clk``
edges after that, so 4 ``pclk`` cycles suffice there too.

Clocks between levels
---------------------

Each partition's tree is built to one stated insertion delay at its port
registers, 350 ps at SS within 25 ps, the same for both partition types. The
plan's first figure was 150 ps. The stock tree builder gave 330 ps at the
pipe's port registers and 365 ps at the count partition's, because it puts at
least two buffer levels on every clock net and the root gates sit above three
more, and no option of the builder brought either below 310 ps (runs/README.md,
clock tree). The figure follows the tree the flow can build. The top's tree
delays the top's own registers to the partition clock pin arrival plus that
delay, so a path between a partition port register and a top register sees
two clocks that arrive together. The partition budgets then split each cycle
between the two registers (see the constraints note).

At the top the partitions' clk pins are kept off the stock tree, because the
builder reads the clock tree path arcs of their timing views as nanoseconds
and pads the top's registers with chains of several hundred delay buffers. A
trunk of its own starts at the clk port and runs a buffer every 50 um or less
to each partition's pin, and the chains that arrive early get buffers at their
head. The top's registers hang on the stock tree below a pad of BUFx4 at the
root of every branch that reaches no partition. Leaves that arrive early
against the registers' mean get buffers between their driver and their
registers, so that behind a clock gate the padding stops with the gate.
Padding runs on BUFx4, which toggles about a third of a BUFx12's internal
power, and a chain that drives registers ends on a BUFx12.

The top's own scan flops are strung again once the tree stands. Placement
strings them by location, so most links join two leaves, and a hold check
between two leaves carries their skew and the 5% derate of both clock paths
below the last common buffer. On the tree of commit 94f0cfe that took hold
buffers on 5,731 endpoints. The tree step now walks the tree depth first,
taking each net's loads nearest first, and cuts the walk into pieces of the
lengths that the chains had, so every chain keeps its length and its lockup
latches. A link longer than 15 um starts with a buffer of its own, because
its wire would otherwise load a functional net. The repair after the tree
then found 1,155 hold endpoints and added 1,992 buffers, against 5,731 and
about 7,800 before (runs/README.md, cts-b17).

Latency plan at the top
~~~~~~~~~~~~~~~~~~~~~~~

The trunk and the top's tree share only the clk port, so a path between a
partition and the top gets no credit for common clock path, and the 5% OCV of
sign-off applies to both whole insertion delays. The same holds for every
port path, whose budget counts from one register near the mean of the level's
registers. We place three classes of top register:

.. list-table::
   :header-rows: 1

   * - class
     - arrival (SS)
     - reason
   * - interior and facing registers
     - 331 to 400 ps after a pipe's clk pin, 317 to 347 ps after the count
       partition's
     - window of the paths across the boundary, below
   * - output registers
     - with the interior registers
     - output hold is covered by clock to output
   * - input registers (traffic inputs)
     - 60 to 75 ps ahead of the mean (about 40 ps at FF)
     - input hold without a chain of hold buffers, below

The partitions' own port registers sit 336.6 ps (pipe) and 340.1 ps (count)
after their clk pins at SS (clean build of commit 1961c5f, routed SPEF). The
windows come from the worst path of each interface on the routed top of that
build, extracted, after the ECO's first round, with 5 ps of margin. The
views carry the 5% derates in their setup and hold values.

.. list-table::
   :header-rows: 1

   * - edge
     - path
     - slack at the measured offset
     - bound
   * - count, low
     - ``set_ready`` into the intake's credit registers, setup at SS
     - 49.9 ps at 361.8 ps
     - 317 ps
   * - count, high
     - ``free_ready`` ports into the count, setup at SS
     - -9.8 ps at 361.8 ps
     - 347 ps
   * - pipe, low
     - ``dep3_handle`` ports into pipe 3, hold at FF (0.55 ps per ps at SS)
     - 6.6 ps at 343.4 ps
     - 331 ps
   * - pipe, high
     - ``dep3_handle`` ports into pipe 3, setup at SS
     - 61.8 ps at 343.4 ps
     - 400 ps

A path from a partition's output into a top register gains what the offset
grows, and a port path into a partition loses it, because the port budgets
count from the top's reference register. The ``free_ready`` inputs reach the
count through an input buffer and one AND gate of the top, so sizing has
nothing to give there, and they set the count's upper edge. The pipe's lower
edge is a hold figure, which hold buffers could move, since those inputs have
60 ps of setup to spare.

The tree is built on the placement estimate, which does not route true: the
trunk reads about 45 ps slower once routed and the register tree about 25 ps
faster. The tree step's target is therefore set on the estimate
(``top_target_ps``), and the routed offsets are judged by the project's
insertion check against the windows above. Where a partition's inputs still
miss setup on the routed top while its outputs have room, the ECO stage adds
one pad (BUFx12) ahead of the last buffer of that partition's trunk, so that
the lockup latches on the same net move with the partition. On the clean
build of commit 1961c5f this moved the count partition by one pad:
``free_ready`` went from -9.8 to +15.5 ps and ``set_ready`` from 49.9 to
21.6 ps, and the first round closed at +2.7 ps of setup at SS.

An input's hold at FF sees the early edge at the reference register and the
late edge at the capturing one, 10% of a 400 ps tree, plus 8 ps of
uncertainty and the hold time. With both registers at the mean that took
eight BUFx2 hold buffers on each ``desc_data`` bit of the clean build of
commit 70ea052, about 90 ps at FF and 230 ps at SS, and the worst input
missed setup by 1.7 ps. The registers that capture the traffic inputs are
therefore clocked ahead of the mean: the tree step cuts the delay chain above
their clock gate by the number of buffers that brings them 75 ps early on the
estimate. The hold delay then falls on their paths into the intake queue,
which have the whole cycle for it. An input register on a chain shared with
other registers is not moved.

The four free event registers of the APB core capture each free lane's
transfer for the statistics counters. They lie beside the count partition's
free pins, far from the other top registers, so the tree step hangs them on
chains of their own from the count partition's trunk, padded two stages
short of the mean because they launch into the free counter's 14-level
increment. One such chain also ran 40 um the other way to three registers of
the intake and the APB core, and read 60.2 ps of clock slew at TT against
the limit of 60 ps. The ECO stage splits any register leaf over 63 ps at SS
at the widest gap between its registers and gives the far group a buffer half
way to its driver.

Sign-off holds the port registers within 5% of the period of their mean
(port skew). The input registers and the free event registers are clocked
apart from the others on purpose, so the top's sign-off configuration lists
them as registers clocked apart for pin timing, with these reasons. On the
clean build of commit 1dd0375 ``free_event[3]`` sat 52 ps ahead of the port
registers' mean at SS.

Flat timing counts the port budgets from the mean of every register in the
block, which the partitions' registers dominate, and the top's own run counts
them from the top's registers alone. On the clean build of commit 70ea052 the
two references were 36 ps apart at SS, which is why flat timing read the
``desc_data`` path at -37.6 ps where the top's run read -1.7 ps.
On the clean build of commit 1dd0375 flat timing met setup at SS in both
modes (worst +0.2 ps, inside the count partition) and read hold -4.3 ps at
FF in both modes on ``dep3_handle[3]`` into pipe 3, which the top's run read
at +6.6 ps. Every copy's worst input read 10.3 to 10.9 ps less flat than in
the top's run: the flat reference register is one of the count partition's,
82 ps ahead of pipe 3's capturing register at FF, and a partition's own hold
reads a few ps worse flat than on its view. The ECO stage therefore holds
every partition input to 17 ps of hold at FF in the top's run. The input
ports on ``clk`` get the same margin: with buffers at the partition pins
(commit d206c31) ``desc_valid`` read +12.3 ps of hold at FF in the top's run
and -0.5 ps flat, because the flat reference register sat 12.8 ps earlier at
FF than the top's.

Where a partition's tree comes out long, the buffers that the builder puts
between the clk port and the root gate are removed, since the gate sits beside
the port. In the count partition they took 74 ps behind the slow input slew of
the port's driving cell, and their removal brought the port registers from
383 ps to 346 ps on the placement estimate.

Power grid and IR drop
----------------------

The 3% limit per rail is shared between the levels because their drops add:
2% for the top, from the bump array to the partition straps, and 1% inside
each partition, from its M5 straps to the cells. The top's grid runs on M8 and
M9 and is dropped to each partition's M5 straps at every crossing, because
neither level's run counts the drop along a strap between two via stacks. The
chip's bump array feeds VDD and VSS each on a 50 um pitch, and these bumps are
the sign-off sources of the top. SRAMs count 6 mW (256x256), 3 mW (256x64 and
128x64) and 2 mW (256x32).

The top's M8 straps are 1.6 um wide, one per net every 10.8 um. Under each
bump column lie three M9 straps of 4 um, 7 um apart, because the deck allows
no wider M9 and M9 is thin (0.4 ohm a square). The via stack from M5 to M8 is
split into two arrays of eight rows at the ends of each crossing, since a
full stack leaves an M6 landing 1.57 um tall and the deck limits an upright
M6 width to 640 nm. Core straps that ran past the last row into a partition's
channel, for one via stack to the M8 strap over the partition's edge, are cut
back to their last rail via, because the router could not reach the pipes'
pins beside those ends. The memory grid's halo is half a row smaller than the
row cut-out, so that the rail of the first row beside a memory keeps its vias.

Sign-off injects a partition's current into its M5 straps at their middle
row, so the drop along each strap to the nearest M8 crossing counts at the
top. The runs record the figures (runs/halyard_mre_signoff.rst): on the
third layout, with three M9 straps a column and every partition's current,
the top read 2.48% on VDD and 2.62% on VSS at the count partition, over its
2% share.

Pipe partition
--------------

Queue
~~~~~

The queue holds 256 pipe descriptors in two ``fakeregfile_128x64`` macros,
interleaved on the low address bit, so a write and a read of one macro never
fall in one cycle at full rate. A two-entry head buffer prefetches the next
descriptors, so the queue read is outside the walk loop and the pipe holds 258
descriptors besides those in its contexts. ``push_credit`` pulses when an entry
is read out of a macro.

Walk contexts
~~~~~~~~~~~~~

A free context takes the head descriptor and issues the read of its list head.
Each response returns the node to its context, which issues the next-pointer
read unless the node ends the list, while the expander turns the bitmap into
copies. The oldest waiting context issues first (an age matrix), one request
per cycle. A slot of the 16-entry response buffer is reserved when a request
issues, so the expander never overflows.

With the node read latency ``L`` from the walker request register to the
pipe response register, a context spends per node:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - take a context (first node only)
     - 1
   * - issue wait
     - 1
   * - node read
     - ``L`` = 6
   * - response to reissue or free
     - 1

That is ``L + 3`` = 9 cycles for a list's first node and ``L + 2`` = 8 for each
further node. The request credit loop takes 5 cycles against 12 credits and the
slot loop ``L + 4`` = 10 cycles against 16 slots, so neither waits. With one
grant per cycle a pipe then needs 9 contexts for one single-port node per cycle.
The requirements' figure of three quarters of the rate at 12 contexts
corresponds to a context time of 16 cycles, which this pipeline would reach
only at ``L`` = 13, beyond the limit of 9. The unit testbench measured, with
single-port nodes in the pipe's own two banks:

.. list-table::
   :header-rows: 1

   * - contexts
     - 1 node, L = 6
     - 2 nodes, L = 6
     - 1 node, L = 9
     - 2 nodes, L = 9
   * - 8
     - 889
     - 941
     - 666
     - 695
   * - 9
     - 1000
     - 1000
     - 749
     - 782
   * - 10
     - 1000
     - 1000
     - 833
     - 869
   * - 11
     - 1000
     - 1000
     - 916
     - 956
   * - 12 to 24
     - 1000
     - 1000
     - 1000
     - 1000

The lower bound of ``WALK_CONTEXTS`` is therefore 9 at the design's latency of
6, and 12 if the latency ever grew to 9. Between the bound and 24 the value that
brings the total nearest the planned 116,000 cells is taken. Every level came out
below its estimate at the first synthesis (pipe 8,551 cells at 16 contexts and
10,574 at 24), so ``WALK_CONTEXTS`` is 24. At 24 contexts the copy rate holds up
to a latency of 12 cycles.

Copy order
~~~~~~~~~~

If descriptors A and B read the same group entry they walk the same list, and a
given port and replication ID names exactly one node at the same step ``k`` of
both walks. Contexts are taken in queue order and the oldest waiting context
issues first. By induction on ``k``, A's read of step ``k`` issues before B's,
both go to the same bank, which serves one pipe's requests in order, so A's
response arrives first. Responses are expanded in arrival order, so A's copies
of the node leave before B's.

Copies and departures
~~~~~~~~~~~~~~~~~~~~~

Copies leave one per cycle at most, while the pipe holds a copy credit.
Departures are registered on the ungated clock and forwarded two cycles later
on ``fwd_*``. Between departures ``fwd_handle`` holds the last handle
forwarded, so the port does not toggle while the pipe is idle. During reset
only a departure that arrives as ``rst_n`` falls can change it, with
``fwd_valid`` low. ``status_credit_load`` and ``status_credit_value`` also land in
the always-on stage, since they cannot be held off. ``status_epoch_busy`` bit
``e`` covers a descriptor of epoch ``e`` from one cycle after it lands in the
push register until two cycles after its last node is finished.

List memory island
------------------

The island holds the 2,048 nodes in eight ``fakeram_256x64`` banks behind a
4x8 crossbar. Each pipe has a 12-entry request buffer at the island, returned
to the walker as one credit per grant. Each bank takes, from each pipe, that
pipe's oldest request for the bank, so one pipe's requests to one bank are
served in order. A cycle grants at most one request per bank and one per pipe.
Allocation runs in two passes. In the first, each pipe offers one focus bank
and each bank picks among the offers round-robin, which gives fairness and a
bound on waiting. In the second, the remaining requests are matched in fixed
order, pipe 0 and bank 0 first, which makes the match maximal.

Node read latency
~~~~~~~~~~~~~~~~~

The latency is the same from every bank, 6 cycles without contention against
the limit of 9:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - walker request register
     - pipe
   * - 1
     - island input register (always-on)
     - island
   * - 2
     - issue register: grant, bank address and enable
     - island
   * - 3
     - SRAM samples address, data out 218 ps later
     - bank
   * - 4
     - response selected for each pipe and registered
     - island
   * - 5
     - repeater register
     - pipe's inner corner
   * - 6
     - pipe response register (always-on)
     - pipe

The allocation does not fit together with the SRAM address setup in one
cycle, so it has its own issue register and the SRAM output goes unregistered
to the select register. A request that lands in an empty buffer is granted in
the cycle it lands. If layout loses the grant cycle's margin (+52 ps before
placement), a seventh stage still leaves the limit met, and the pipe keeps the
full rate up to a latency of 12.

The address and tag input registers are placed near the pipe rows, and the
allocator at the island's centre. The bank of each request is therefore
decoded ahead of the input stage into one-hot registers that feed only the
allocation and the buffers. They are placed beside the allocator, so the wire
from a pipe row falls in the cycle before the grant. The bank of a register
access and its forced slot are held one-hot as well.

APB node accesses take a bank that no pipe was granted. After 16 refused
cycles the access is forced and the pipes are held off that bank for one
cycle, so an access completes at most 19 cycles after the island captures it.

Departure buffers
-----------------

Departures cannot be refused, but the count partition retires them more slowly
than four per cycle while its banks wait for the free queue, while one bank
serves several count words (one read-modify-write every two cycles), and while
the banks' frees share the lanes with those of dropped descriptors. The block
therefore bounds the departures that can still arrive, by holding copies.

Each pipe's ``fwd_*`` enters a departure buffer (``mre_departure_buffer``) at
the top, a queue of 64 handles in front of the count partition's lane. The
count partition raises ``dec_ready`` while its spill queue holds at most 24
entries. While ``dec_ready`` is high a buffer sends one departure per cycle,
straight from ``fwd_*`` when its queue is empty, which costs one cycle.

The buffer also holds the pipe's copy credits. Each ``copyN_credit`` pulse is
banked there and passed to the pipe's ``copy_credit`` one per cycle, only while
the pipe's unspent credits, its copies whose departures have not arrived and
the departures queued in the buffer are fewer than 64 together. Every
departure that can arrive is thus counted against the 64 entries, and the
queue cannot overflow. A ``COPY_CREDITn`` write loads the bank with the new
value and the pipe's own counter with 0 (``status_credit_value`` is tied to 0
at the top), one cycle later in the pipe. No credit is passed in the cycle of
the write and the two cycles after it. A copy seen in those two cycles was
sent on a credit that the pipe's load discards, so it is counted as departing
but not taken from the mirror of the pipe's counter. The interface allows the
write only while the pipe is idle, and the buffer's counts stay exact also when
it comes while the pipe is sending.

The sizes follow from the paths:

- ``dec_ready`` is registered from the spill occupancy, and a departure that a
  buffer sends while it is high is written to the spill queue five edges after
  that cycle. Between the occupancy that sets ``dec_ready`` and the last
  departure let in on it, six spill writes of up to four entries can happen.
  With a limit of 48 - 24 = 24 stored entries the spill queue never drops.
- The window of 64 is one more than the largest ``COPY_CREDITn``. A pipe stops
  on its window before it runs out of credits only when at least
  64 - ``COPY_CREDITn`` of its departures are outstanding beyond its egress
  queue or queued in the buffer. A credit passed at the top reaches the
  pipe's counter two edges later, the copy is seen at the top one edge after
  it is sent, and its departure passes the pipe's two registers and the
  buffer, so with the bench's departures 2 to 6 cycles after the copy a pipe
  sending one copy per cycle keeps about 9 to 13 copies in its window.
- A credit now lands in a register at the top before it reaches the pipe, so
  the credit loop of the bench's egress model grows to about 6 cycles, well
  within the 16 credits after reset.

The four buffers hold 3,584 flops of storage. Its clock is gated by
``fwd_valid``, so it toggles only when a departure arrives.

Count partition
---------------

Handle ``h`` lies in bank ``h[3:0]``, word ``h[13:6]``, byte ``h[5:4]`` of
sixteen ``fakeram7_256x32`` banks. Up to four decrements (one per pipe) and one
set arrive each cycle. Decrements of one handle in one cycle are merged. Each
bank alternates a read cycle and a write cycle, so it completes one
read-modify-write every two cycles. The new value is computed in the cycle
after the read, from the SRAM byte and every operation on the word that arrived
meanwhile. This forwarding loop lies beside the macro.

Bank load and pending departures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen banks give 8 read-modify-writes per cycle against 5 offered, so
uniform traffic loads each bank to 62.5%. A bank then receives Bin(10, 1/16)
operations per two-cycle slot, and its backlog tail falls by a factor of about
2.6 per entry. One queue per bank would need 46 entries for one loss in 175
years, or 48 for 1,200 years, which is 768 entries in all. We store the backlog
in two levels instead:

- a 4-entry pending queue per bank with two write ports, and
- one shared, in-order spill queue of 48 entries that takes up to four writes
  and one read per cycle and holds what a full bank queue cannot.

At the rated load the spill queue is full with probability 2.7e-20 per slot,
from 112 entries in all. A full spill queue no longer loses a departure,
because the departure buffers stop while it holds more than 24 entries (see
departure buffers), so the sizing now sets how often a backlog holds copies
back. A cycle
model of the structure agreed with that estimate where losses can be counted
(7.2e-6 against 5.2e-6 per slot with 12 spill entries). A single burst of 12
departures to one bank takes at most 10 spill entries.

That sizing holds for handles spread evenly. Multicast packets bunch the
departures of one handle, and a bank queue that keeps one entry per departure
fills with repeats of a few handles. The random testbench run with the first
seed showed it before merging was added: one bank took 191 departures of 11
handles in 263 cycles, the spill queue filled and a departure of another bank
was dropped. A replay of the testbench's departure traces through a model of
one bank needed 27 to 33 entries without merging and 3 to 4 with it.

A bank queue entry therefore holds a handle and one to four departures. Each
cycle one offered entry (the spill head or a lane) merges into a waiting entry
of the same handle, as long as the sum stays within four, and two more are
written as new entries. The head entry takes no merge in the cycle in which it
is picked. Order between handles does not matter, so a merged departure may be
applied ahead of departures of other handles that arrived before it.

Sets
~~~~

Sets wait in a 4-entry set queue and are applied by their bank ahead of
decrements, so a set is always applied before any later departure of its
handle. ``set_ready`` is low during reset and initialization, while the set
queue might overflow, and while the free queue is short of space. A set with
count 0 frees the handle at once. The intake sends a descriptor's set no later
than its pushes, so no departure of a copy can reach a count before its set.
A stray departure that enters ahead of its handle's first copy can overtake
the set, because a set may wait behind ``set_ready`` for any number of cycles,
and then finds a zero count (``DEC_ZERO``). Once a copy has left, the set is
in the set queue and the departure counts against the new count.

Free queue
~~~~~~~~~~

The free queue is four lanes of 16 handles. A lane's read pointer is part of
the register that its ``free_ready`` enables, so a lane can transfer a new
handle every cycle. Up to four frees per cycle enter the queue. A bank holds
its zero-count results and pauses while the queue is short of space, so no
free is lost. The queue absorbs 16 cycles of ``free_ready`` low at four frees
per cycle. When the stalls come faster than the lanes drain, the paused banks
back departures up into the spill queue and the departure buffers, which then
hold the pipes' copies, so the copy rate falls and nothing is lost.

The banks' frees take the lanes ahead of the frees of zero-count sets. A
zero-count free that finds no lane waits in its buffer of two, the sets unit
holds the next zero-count set, and ``set_ready`` falls, so dropped descriptors
wait in the intake. The other order let dropped descriptors at one per cycle
take a lane from the banks in every cycle.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - edges after the input edge
   * - set to count written
     - 4 to 5
   * - departure to ``free_valid``
     - 12 to 13 when quiet; from 9 under load, and longer while departures
       wait for a busy count bank or while ``free_ready`` is low.
   * - zero-count set to ``free_valid``
     - 4
   * - ``rst_n`` rise to ``init_done``
     - 257

RTL freeze
----------

The RTL is frozen at commit ``adff368``: every file under ``rtl/`` and
``macros/`` as it stands there is what the layouts of all three levels are
built from. A later change to either folder needs a reason from a sign-off
report, a layout report, a design review item or a failing test, and is
listed here with that reason and its commit.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``ec3f8b6``
     - Departure buffers and the copy window at the top, ``dec_ready`` from
       the count partition's spill queue, the banks' frees ahead of
       zero-count frees, and an ``EPOCH`` write during a drain held until
       the drain ends.
     - Failing tests (``test=backlog``, ``test=apb``): ``free_ready``
       stalls within the interface's rule, dropped descriptors at one per
       cycle, and four count words of one bank at four departures per cycle
       overflowed the spill queue and lost handles; a second ``EPOCH`` write
       before the drain ended let bit 1 read 1 while descriptors accepted
       before the first write were still walked.
   * - ``0c5b4cd``
     - The departure buffer leaves the copies seen in the two cycles after a
       ``COPY_CREDITn`` write out of its mirror of the pipe's credits, and
       passes no credit in those cycles.
     - Design review of ``ec3f8b6``: a write while the pipe was sending left
       the mirror two credits short (or wrapped it to 63), so the window
       could reach 65 and drop a departure. Such a write breaks the
       interface's rule, so no run of the top-level testbench makes one. A
       unit bench of one pipe and its buffer, not kept in the repository,
       dropped departures before the change and none in 8 seeds after it.
   * - ``94f0cfe``
     - The intake, the node island and the APB core register the OR of their
       gated busy terms on the ungated clock, and their root enables add
       their always-on terms of the cycle before.
     - Layout report (runs, departure backlog): after the top's clock tree on
       the RTL of ``0c5b4cd`` the three root gate enables missed setup by
       222, 125 and 111 ps before repair, and the repair stopped at
       -76.6 ps on the APB core's. Every run of the top-level testbench
       passes on the change.
