Integration notes
=================

Halyard-MRE is delivered as one hardened top level, ``halyard_mre``, that
contains four copies of the pipe partition and one count partition. The chip
places one copy for all four egress pipelines. These notes give what the chip
team must provide and respect around it. Ports, fields and registers are in
the interface note.

Neighbours
----------

- The traffic manager drives ``desc_*`` from a flop and samples
  ``desc_ready`` into a flop. The block's budget is 450 ps of the 833 ps cycle
  outside the block in both directions.
- Each egress queue returns one ``copyN_credit`` pulse per freed entry. It
  must hold at least as many entries as the pipe's ``COPY_CREDITn`` (16 after
  reset, at most 63).
- Each egress pipe reports one departure per copy on ``depN_*``, at most one per
  cycle, and never for a copy that was not sent.
- The buffer manager samples ``free_*`` lane by lane. It may hold
  ``free_ready`` low on all lanes for at most 16 cycles in a row, and must then
  keep every lane ready for at least 16 cycles.
- The buffer manager allocates handles so that no more than 12 departures in a
  row, over all pipes together, name handles of one count bank (``h[3:0]``).
  Handing out consecutive handles in turn meets this for any traffic.

Resets
------

``rst_n`` must be asserted together with the resets of the traffic manager,
the egress queues and the buffer manager. No credit or departure of a copy sent
before the reset may arrive after its release, because the credit counters
restart from ``COPY_CREDITn`` and the counts restart from zero. ``presetn`` may
be asserted alone at any time. Minimum lengths are in the interface note.

Clocks
------

``clk`` and ``pclk`` are asynchronous, and each enters on the west edge. In
scan shift both run at 100 MHz and ``scan_en`` opens every clock gate.
``test_mode`` makes both reset synchronizers transparent so that the tester
controls reset directly.

Power
-----

The top's grid is on M8 and M9. The chip feeds VDD and VSS from its bump array,
each on a 50 um pitch. The block's IR drop budget is 2% for the top and 1% in
each partition, 3% per rail in all.

Hand-off views
--------------

``make views`` writes, for each level, the GDS, the LEF abstract, Liberty for
the slow, typical and fast corners, the netlist, SPEF and the SDC of each mode. Each
Liberty view is written in a session with its corner alone, timed on the
routed SPEF.
