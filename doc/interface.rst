Halyard-MRE interface
=====================

Halyard-MRE takes one multicast descriptor per cycle from the traffic manager,
reads the packet's group entry, and walks one replication list in each selected
egress pipe. Every node of a list names a replication ID and the ports of one
pipe, and each set port bit becomes one copy descriptor on that pipe's copy
port. Each copy that departs from an egress port comes back as a departure, and
the handle is returned to the buffer manager once the last copy has departed.

This note gives what is seen at the ports and registers. Field offsets are also
in ``rtl/mre_pkg.sv``. Every figure a testbench needs is stated here once.

Clocks and handshakes
---------------------

All ports but APB are synchronous to the rising edge of ``clk``. APB is
synchronous to ``pclk``, which is asynchronous to ``clk``.

A valid/ready port transfers one item at each rising edge at which both valid
and ready are high. Valid, once high, is held with its data until the transfer.
Ready may rise and fall without a valid. A credit port transfers one item per
cycle in which valid is high. ``copyN_credit`` returns one credit in each cycle
in which it is high. ``pclk`` may stop between APB accesses, but must run
during either reset.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - descriptor handshake
   * - ``desc_data``
     - in
     - 64
     - descriptor (below)
   * - ``copyN_valid``
     - out
     - 1
     - one copy descriptor of pipe N (N = 0 to 3)
   * - ``copyN_data``
     - out
     - 56
     - copy descriptor (below)
   * - ``copyN_credit``
     - in
     - 1
     - one credit returned by pipe N's egress queue
   * - ``depN_valid``
     - in
     - 1
     - one copy of pipe N has departed
   * - ``depN_handle``
     - in
     - 14
     - handle of the departed copy
   * - ``free_valid``, ``free_ready``
     - out, in
     - 4, 4
     - four independent free lanes
   * - ``free_handle``
     - out
     - 56
     - lane k in bits ``14k+13`` to ``14k``
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - APB select, enable and direction
   * - ``apb_addr``
     - in
     - 16
     - byte address, bits 1 and 0 ignored
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32, 32
     - APB data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1, 1
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - makes both reset synchronizers transparent to their pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - scan chains 0 to 7 on ``clk``, chain 8 on ``pclk``

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - ``handle``, the packet's buffer handle
   * - 23:14
     - ``group``, index into the group table
   * - 37:24
     - ``length`` in bytes
   * - 42:38
     - ``ingress`` port
   * - 45:43
     - ``class``
   * - 63:46
     - reserved, ignored

Copy descriptor
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - ``handle``
   * - 16:14
     - ``port`` within the pipe (bit position in the node's bitmap)
   * - 32:17
     - ``rid``, the node's replication ID
   * - 46:33
     - ``length``
   * - 51:47
     - ``ingress``
   * - 54:52
     - ``class``
   * - 55
     - ``last``, set on the copy made from the highest bitmap bit of the node
       that ends the list, which is the pipe's final copy of the descriptor

Tables
------

Group entry
~~~~~~~~~~~

The group table holds 1,024 entries of 64 bits. Entry ``g`` is lane ``g[1:0]``
of row ``g[9:2]`` of the 256-bit table memory.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - ``total``, the copies of the packet over all pipes
   * - 11:8
     - ``mask``, bit p selects pipe p
   * - 22:12, 33:23, 44:34, 55:45
     - ``head0`` to ``head3``, first node of each pipe's list
   * - 63:56
     - reserved, stored and read back

Software keeps ``total`` equal to the number of set bitmap bits over the
selected pipes' lists, at most 255.

List node
~~~~~~~~~

The node memory holds 2,048 nodes of 64 bits. Node ``n`` lies in bank
``n[2:0]``, row ``n[10:3]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - ``rid``, replication ID
   * - 23:16
     - ``bitmap``, bit k sends a copy to port k of the pipe
   * - 34:24
     - ``next``, the following node
   * - 35
     - ``last``, this node ends the list
   * - 63:36
     - reserved, stored and read back

A list may hold nodes of several replication IDs. Two nodes of one list must not
share both the replication ID and a bitmap bit. A list must end in a node with
``last`` set within 2,048 nodes, and that node must have at least one bitmap
bit set. For the rated copy rate, software places the
nodes of pipe ``p`` in banks ``2p`` and ``2p+1`` (``n[2:1]`` equal to ``p``).
Other placements work at a lower rate.

Operation
---------

Intake
~~~~~~

Each accepted descriptor reads its group entry at the next ``clk`` edge. Then:

- If ``total`` is 0 or ``mask`` is 0, the descriptor is dropped. No pipe gets
  it, and the handle is freed once on ``free_*``. If ``mask`` is not 0 and
  ``total`` is 0, error flag ``ZERO_TOTAL`` is also set.
- Otherwise the handle's count is set to ``total``, and each pipe in ``mask``
  gets the descriptor with its own list head.

Descriptors reach each pipe in the order in which they were accepted.
``desc_ready`` is low while the intake cannot take a descriptor: while reset or
count initialization lasts, while a selected pipe's queue of 256 descriptors is
full, while the count partition or the free queue is short of space, and while a
waiting table access takes its slots.

Pipes and copies
~~~~~~~~~~~~~~~~

A pipe walks the list from its head. For each node it makes one copy for each
set bitmap bit, lowest port first, with the node's ``rid`` and the descriptor's
other fields, and then follows ``next`` unless ``last`` is set. The pipe sends a
copy only while it holds a copy credit. After reset each pipe holds
``COPY_CREDITn`` credits (16 at reset), one is spent per copy and one is
returned in each cycle in which ``copyN_credit`` is high. A pipe holds at most
63 credits. A pipe also holds its copies while the count partition is backed
up, as described under departures and counts.

Copy order
~~~~~~~~~~

- The copies of one descriptor in one pipe leave in list order, lowest port
  first within a node.
- Copies of two descriptors A and B, accepted in that order, that read the same
  group entry, leave A's copy before B's copy on each port and replication ID.
- Every other order is free: copies of one descriptor to different replication
  IDs may interleave with the next descriptor's, and the order is free across
  a change of the group entry, across groups and across pipes.

Departures and counts
~~~~~~~~~~~~~~~~~~~~~

Each ``depN_valid`` decrements the count of ``depN_handle`` by one. Departures
are never refused. Four departures of one handle in one cycle decrement it by
four. A set and departures of one handle in one cycle take the set first. When
a count reaches zero the handle is freed once on ``free_*``. A departure of a
handle whose count is zero leaves the count at zero, frees nothing and sets
error flag ``DEC_ZERO``.

The count partition queues departures in front of its sixteen banks (bank
``h[3:0]``). While those queues are short of space, the departures of each
pipe wait in a buffer of 64 at the top, and no departure is dropped. To keep
that buffer from overflowing, the copy credits from ``copyN_credit`` pass
through the top, which hands one to pipe N only while the pipe's unspent
credits, its copies whose departures have not arrived and its departures
waiting in the buffer number fewer than 64 together. These three never number
more than 64. The egress pipes keep three rules:

- The departure of a copy of pipe N is reported on ``depN_*``.
- A departure is reported without waiting for a later copy, because a pipe
  with 64 copies awaiting departure sends no further copy.
- No departure is reported for a copy that was not sent.

A copy whose departure never arrives on its own pipe's lane, because it is
reported on another lane or not at all, keeps one of that pipe's 64 places
until ``rst_n``. Once fewer places are left than the pipe's copy credits, its
copy rate falls, and with none left the pipe stops. A departure that is
dropped all the same, which only a break of these rules can cause, sets error
flag ``DEC_OVERFLOW``, and its handle will not be freed.

Frees
~~~~~

``free_valid[k]`` and ``free_handle`` lane k form lane k. Lanes are independent,
and ``free_ready[k]`` low holds lane k alone. Each freed handle appears exactly
once, on one lane, and the order of frees on and across lanes is free. Every
lane can transfer a new handle in every cycle.

The free queue holds 64 handles. ``free_ready`` may be low on all lanes for at
most 16 cycles in a row, and each such run must be followed by at least 16
cycles in which every lane is ready. The limit applies to runs with every lane
low. A lane may be held low alone for any length of time. Frees are never
dropped: when the free queue is short of space the count partition holds its
banks and ``desc_ready`` falls.
The banks' frees go ahead of the frees of dropped descriptors, so while the
banks fill every lane, dropped descriptors wait in the intake behind
``desc_ready``.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB write of a group entry and a descriptor that reads the same row
     - The write is a read-modify-write of the 256-bit row. A descriptor whose
       table read comes before the row write sees the old entry, later ones the
       new. Other lanes of the row are unchanged. The row write falls between
       the start of the APB access and its ``apb_ready``.
   * - APB write of a node and a walk that reads it
     - The 64-bit node is written in one cycle, so the walk sees it whole,
       either old or new.
   * - Two pipes reading one bank in one cycle
     - One is served, with round-robin priority. The other waits. Requests of one
       pipe to one bank are served in order.
   * - Four departures and a set on one count word in one cycle
     - Departures of one handle merge. Every operation is applied, the set of a
       handle before any of its departures still waiting. The order among
       handles is free. A stray departure of a handle that enters after the
       first copy of its next packet has left counts against the new count.
       One that enters earlier may find the old, zero count and set
       ``DEC_ZERO`` instead.
   * - The same, back to back
     - Every operation is applied once, in order for each handle.
   * - Copies of two packets to one port and replication ID
     - As under copy order.
   * - Frees while ``free_ready`` is low
     - Held in the free queue, none lost, within the limits above.
   * - APB table access and traffic
     - Traffic first. An access that has waited 16 cycles takes its slots, and
       the intake stalls for them.

Registers
---------

APB accesses take one or more ``pclk`` cycles with ``apb_ready`` low, then end
with ``apb_ready`` high for one cycle. ``apb_slverr`` is valid in that cycle.
A read that fails returns 0.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - ``0x0000`` to ``0x1FFF``
     - group entry ``g`` at ``8g``: low word at ``+0``, high word at ``+4``
   * - ``0x4000`` to ``0x7FFF``
     - node ``n`` at ``0x4000 + 8n``: low word at ``+0``, high word at ``+4``
   * - ``0x8000`` to ``0x803F``
     - control and status registers
   * - any other address
     - ``apb_slverr``

Table writes
~~~~~~~~~~~~

A table entry is written as two words, low first. The low word is staged
together with its table and entry address. The high word commits the whole
entry if a low word is staged for the same table and entry. It then clears the
staged word. A high word without a matching staged low word gets
``apb_slverr``, writes nothing and sets error flag ``APB_PAIR``. A second low
word replaces the staged one. A refused high word leaves the staged word.
Either reset clears the staged word. Reads of either word return the entry's
current contents.

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - ``0x8000``
     - ``STATUS``
     - RO
     - 0x3E
     - bit 0 count initialization done, bits 4:1 pipe p idle, bit 5 drained
       (``EPOCH`` bit 1)
   * - ``0x8004``
     - ``ERROR``
     - W1C
     - 0
     - bit 0 ``ZERO_TOTAL``, bit 1 ``DEC_ZERO``, bit 2 ``DEC_OVERFLOW``, bit 3
       ``APB_PAIR``
   * - ``0x8008``
     - ``EPOCH``
     - RW
     - 0x2
     - a write of any value flips bit 0, the epoch of new descriptors, and
       starts a drain. A write during a drain takes effect when that drain
       ends, and further writes meanwhile add nothing. Bit 1 reads 1 once no
       descriptor accepted before the latest write took effect is left in the
       intake or any pipe.
   * - ``0x8010`` + 4p
     - ``COPY_CREDITp``
     - RW
     - 16
     - bits 5:0, 1 to 63, copy credits loaded into pipe p at the write and
       after reset. Write only while pipe p is idle and its egress queue is
       empty.
   * - ``0x8020``
     - ``DESC_COUNT``
     - RO
     - 0
     - descriptors accepted, modulo 2^32
   * - ``0x8024``
     - ``DROP_COUNT``
     - RO
     - 0
     - descriptors dropped for a zero total or empty mask
   * - ``0x8028``
     - ``FREE_COUNT``
     - RO
     - 0
     - handles transferred on ``free_*``
   * - ``0x8030`` + 4p
     - ``COPY_COUNTp``
     - RO
     - 0
     - copies sent by pipe p

Offsets ``0x800C`` and ``0x802C`` give ``apb_slverr``. A write to a read-only
register is ignored and ends without error.

A pipe is idle when its queue is empty, no walk is in progress and no copy is
waiting. Before reusing the nodes of a list that a group entry no longer names,
software writes ``EPOCH`` after the group entry write has completed, then waits
for ``EPOCH`` bit 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - cleared
     - kept
     - minimum length
   * - ``rst_n``
     - every core register: intake, pipe queues, walks, credits, counts (by
       initialization), free queue, island, control and status registers,
       the core half of the APB handshake
     - group table and node memory contents, the ``pclk`` side except its
       handshake and staged word
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
   * - ``presetn``
     - the ``pclk`` side: APB state, staged word, its half of the handshake;
       the core half of the handshake
     - every core register, the tables and the traffic
     - 4 ``pclk`` cycles and 8 ``clk`` cycles

Both resets are asserted asynchronously and released synchronously inside the
block. ``desc_ready``, ``free_valid`` and ``copyN_valid`` are low from the
second ``clk`` edge after ``rst_n`` falls until after its release. A descriptor
that transferred before then is lost with the rest of the core state.
After ``rst_n`` rises, the count partition clears its 16K counts in 256 cycles
and ``desc_ready`` rises within 300 ``clk`` cycles. Departures and credits
arriving while ``rst_n`` is low, and departures before initialization ends,
are ignored.

``rst_n`` must be asserted together with the resets of the traffic manager, the
egress queues and the buffer manager, and no credit or departure of a copy sent
before the reset may arrive after its release.

An APB access that starts while the core reset is seen on the ``pclk`` side
waits for it up to 3 ``pclk`` cycles. It is served if the reset has cleared by
then, and otherwise it ends with ``apb_slverr`` and writes nothing. An access
cut by ``rst_n`` ends with ``apb_slverr``, and a table write whose commit
reached the core less than one ``pclk`` cycle before the reset took effect may
have been written although it is refused. The core reset is seen on the
``pclk`` side from within 3 ``pclk`` cycles after ``rst_n`` falls until 3
``pclk`` cycles after it rises, so an access in the last 3 ``pclk`` cycles of
``rst_n`` may be served.
``apb_ready`` is low from the second ``pclk`` edge after ``presetn`` falls
until after its release. An access that completes before then is
acknowledged, and any other access already copied by the core completes there
and is not acknowledged. An access in the first ``pclk`` cycle after either
reset ends is served normally.
