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
registers (``mre_apb_core``), and the reset synchronizers. Every macro, clock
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
     - load the copy credit counter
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
three plain flops. The second plain flop gates the top's ready and valid
outputs, and the third drives every synchronous reset of the top and the
partitions' ``rst_n``. Ready therefore falls one edge before the reset acts,
and no flop sees the asynchronous edge of the reset. ``presetn`` has its own
synchronizer on ``pclk``.

Each partition and each unit of the top has a root ``mre_clock_gate`` right
after its clock input. A small always-on stage on the ungated clock holds the
first register of every input that cannot be held off, and the partition's
reset register. The root enable is the OR of those registers' valids, pending
credits, busy flags, every set output valid or pulse register, the registered
reset, the count initialization, and ``scan_en``.

The idle state
~~~~~~~~~~~~~~

The idle limit is 15% of full-load standard-cell power, with the 1.2 GHz tree
spanning every partition. Gating only the leaves would leave the whole tree
toggling, so we gate at the root of each partition and of each top unit. At
idle only the top's trunk, the root gates and the always-on stages toggle.
Leaf gates, inferred by synthesis for registers with an enable, cover the
rest of the time. Every gate opens in shift (``scan_en`` on its test pin).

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
registers, 150 ps at SS, the same for both partition types. The top's tree
delays the top's own registers to the partition clock pin arrival plus that
delay, so a path between a partition port register and a top register sees
two clocks that arrive together. The partition budgets then split each cycle
between the two registers (see the constraints note).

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
