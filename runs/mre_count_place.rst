mre_count placement
===================

The count partition was placed with ``make place LEVEL=mre_count``, the same
stages as the pipe. Synthesis gave 31,300 cells with 5,120 flops and 196 clock
gates, and the 16 count banks. Picture: ``mre_count_place.png``.

Floorplan
---------

The core is sized as for the pipe, at 52% and square: 4,189 um2 of cells,
373 um2 for the scan swap, 3% for taps and repair, and 5,618 um2 of banks
give a die of 143.1 x 143.1 um, against the estimate of 130 x 130 um. The
width is also held to four bank pairs with 18.5 um channels.

Banks 0 to 7 stand along the north edge and 8 to 15 along the south edge, as
eight facing pairs (``MY`` beside ``R0``). Each pair's logic fills its
channel, and the merge logic and the free queue fill the band between the
rows, about 57 um high. Free pins are on the west edge, the departure lanes
on the east edge toward the pipes, and the rest on the north edge toward the
intake.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after repair
   * - worst setup slack, all paths
     - -253.7 ps
     - -247.5 ps
   * - worst setup slack without the scan ports
     -
     - 19.9 ps (``set_ready`` register to port)
   * - register to register
     -
     - 65.5 ps
   * - cells, utilization
     - 31,300
     - 33,574, 51.3%
   * - SLVT share
     -
     - 20.5%
   * - trial global route overflow
     -
     - 0 (M2 32%, M3 34% used)
   * - IR drop estimate VDD, VSS
     -
     - 0.09%, 0.10%

As in the pipe, the only failing paths run from ``scan_in`` straight to
``scan_out`` (-247.5 ps). The tightest functional paths are the output
registers to their ports::

    u_sets.set_ready$_SDFF_PP0_/QN   set_ready (output)              19.9
    status_dec_zero$_SDFF_PP0_/QN    status_dec_zero (output)        33.5
    free_ready[1] (input)            u_free.lane_position[32]/D      57.6

Not checked
-----------

- Clock tree, hold and routing are not run.
- The scan chains are not stitched.
- Global placement takes about four minutes here, most of it in the
  routability passes.
