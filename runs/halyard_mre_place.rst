halyard_mre placement on the derived floorplan
==============================================

The first top placement (place-1) used a die sized from the plan's first
estimates. Its pipes stood 15 um inside the die edge, the channels between
partitions were wider than 12 um, and it gave -29.5 ps register to register
and -170.3 ps input to register at SS with ideal clocks.

Floorplan
---------

The die is now derived from the partitions' own LEF outlines. The south row
sets the width: a west band of 17 um for the free lanes' port logic, the count
partition (148.5 um), and pipes 2 and 3, each one 4 um channel apart. The
west column (count below the group table) sets the height at 239.2 um, and the
die is 358.88 x 239.22 um at 3:2. Channels are two macro halos wide, so they
hold no rows: 3.94 um between the pipes of a row and 4.00 um between the count
partition and pipe 2. The pipes stand flush with the north and south core
edges, so their copy and departure pins lie 1.08 um from the die edge, and
every copy, departure and free port is placed on the die edge across from its
partition pin. The island's banks are centred on the seam, the farthest 54.7
um from the crossbar centre.

Causes and fixes
----------------

- The worst input was ``free_ready[3]`` into ``u_count``. The ports sat 2 to
  73 um up the west edge while the count's free pins are at 87 to 93 um, and
  the top's share of the path was 162 ps against its 85 ps budget. With the
  ports facing the pins it is 52 to 79 ps.
- The partition views had been written with a driving cell on ``clk``, which
  added 96.8 ps to every arc. Views are now written without it.
- At the default timing weight the ``ready_enable`` buffer tree took a detour
  and ``copy1_valid`` failed by 20.2 ps. The top's maximum net weight is 8.
- The island's address registers were placed at the pipe rows, and their
  paths crossed 65 um to the allocator before about 20 logic levels into the
  request buffers (-9.9 ps). The bank of each request is now decoded one-hot
  ahead of the input stage, so those registers sit at the island centre. The
  reset synchronizer's second stage has a kept copy at each pipe's
  ``copy_valid`` gate.

Results
-------

All at SS with ideal clocks, from ``make place LEVEL=halyard_mre`` with the
same partition views (written from placed partitions without a clock tree).

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - WNS / TNS (ps)
     - register to register
     - input to register
     - register to output
   * - place-1
     - 442 x 295
     - -617.6 (scan wire) / -8,083
     - -29.5
     - -170.3
     -
   * - derived floorplan
     - 358.88 x 239.22
     - -9.9 / -132
     - -9.9
     - +59.0
     - +4.9
   * - with the island's one-hot bank
     - 358.88 x 239.22
     - +18.9 / 0
     - +18.9
     - +48.4
     - +23.8

Cells after placement went from 22,613 to 21,963, and the IR drop estimate
was 0.38% (VDD) and 0.43% (VSS) against the top's 2%. The floorplan check
gives no failure on the placed top, and rejects the bad top case on pipe
orientation, distance from the edge, a 20 um channel and pins off the edge.

Picture: ``halyard_mre_place.png``, from the placement with the one-hot island
bank (partitions drawn as their abstracts, cells in grey).

With the chains stitched (commit d1517b2, partitions' views from their own
placements), the top placed at +0.9 ps worst setup slack and TNS 0: register
to register +2.8 ps, input to register +50.1 ps and register to output +26.2
ps. Hold before the tree is -6.9 ps with ideal clocks. The nine chains hold
2,551 to 2,552 flops (chains 0 to 7, five lockup latches each) and 136
(chain 8), and the floorplan check passes every item on this placement.

Not run: clock tree, routing and sign-off of the top.
