mre_pipe placement
==================

The pipe partition was taken from RTL to a legal placement with
``make place LEVEL=mre_pipe``: synthesis (7,848 cells, 2,950 flops, 76 clock
gates), the floorplan, the M1/M2/M5 grid, timing-driven global placement, the
scan swap, detailed placement and repair at the slow corner with the SDC's 5%
derates. The clocks are still ideal.

Floorplan
---------

The core is sized from the synthesized cell area (1,377 um2), the area that
the scan swap adds (215 um2), 6% for taps, port buffers and repair, and the
two register files (562 um2), at 54% utilization and the 1.95:1 shape of the
first estimate. This gave a die of 91.9 x 48.6 um, against 119 x 61 um in the
estimate, because the pipe has about a third of the planned 21,000 cells.

The two register files form one facing pair (``MY`` beside ``R0``, 18.5 um
channel) at the west end of the outer edge. The copy and departure pins lie on
the north edge, every other pin in the east 24 um of the south edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after repair
   * - worst setup slack, all paths
     - -254.2 ps
     - -237.8 ps
   * - worst setup slack without scan_in to scan_out
     -
     - 70.2 ps (register to output)
   * - register to register
     -
     - 149.0 ps
   * - cells, utilization
     - 7,848
     - 8,686, 52.4%
   * - SLVT share
     -
     - 11.2%
   * - trial global route overflow
     -
     - 0
   * - IR drop estimate VDD, VSS
     -
     - 0.15%, 0.39%

Every violating path is the straight wire from ``scan_in`` to ``scan_out`` in
the RTL, which stands in for the unstitched chains::

    Startpoint: scan_in[2] (input port clocked by clk)
    Endpoint: scan_out[2] (output port clocked by clk)
                          500.0  500.0 v input external delay
                                 308.0   data required time
                                -237.8   slack (VIOLATED)

The functional mode gives it 500 ps outside on both ends, so it cannot close
until the chains end on a flop. Every other path meets 833 ps with 70 ps to
spare, so the pipe is well inside the goal of -42 ps.

Not checked
-----------

- No clock tree, so hold and the clock pin slews are unknown.
- The scan chains are not stitched, so the chain count is skipped by the
  floorplan check.
- The IR figure uses default activities without a tree and the M5 pins as
  sources. The top feeds the straps only where its M8 straps cross them.
