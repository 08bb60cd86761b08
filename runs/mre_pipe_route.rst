mre_pipe routing
================

The first detailed route of the pipe started at 7,483 violations and stood at
261 after five passes. Its global route reached zero overflow only with
layer adjustments of 0.15 on M2 to M5.

Cause
-----

The two register files stand as a facing pair at the west end of the outer
edge, with their pins in an 18.5 um channel between them. The placer filled
the channel with logic that connects east. M1 to M4 are blocked over the
macros and M5 runs only vertically, so every such net detoured around a
macro, and the channel's short row pieces took most of the violations.

The memories' clock pins also hung on leaf nets 13 to 17 um long, which gave
80 ps of clock-pin slew at TT on 29 pins against the limit of 60 ps.

Fixes
-----

- A hard placement blockage covers the channel, whose row pieces and taps
  are removed, so it carries only the memories' pin wiring. A soft blockage
  keeps six rows by the clock pins free for the clock buffers.
- Each memory's clock pins get their own BUFx8 at the pins, driven from one
  level above the leaf they were hung on.
- The tree builder's delay chains on the root's clock gates are cut back
  toward the mean arrival, and buffers after the root bring the port
  registers to the 350 ps target.
- Hold repair may add up to 40% of the cells: the first repair stopped at the
  default cap with 1,894 buffers (RSZ-0060), most on the scan flops' SI pins.
- Global route runs at adjustments of 0.25. At 0.3 the route overflowed by 35
  after the tree was rebuilt (GRT-0116).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (SS)
     - hold (FF)
     - overflow
     - cells
   * - place
     - +79.4 / 0
     - ideal
     - 0 (trial at 0.25)
     - 8,430 (53.3%)
   * - cts
     - +15.9 / 0
     - +9.9 ps
     -
     - 12,439 (2,969 hold buffers)
   * - grt
     - +1.0 / 0
     - +9.2 ps
     - 0
     - 12,518

::

  grt congestion: M2 44.29% M3 38.37% M4 41.33% M5 8.57%, total overflow 0
  insertion_port_slow_ps mean 345.7 min 329.9 max 362.7
  clock-pin slew at TT, worst 46.7 ps at u_queue.g_bank[0]...wclk, 0 pins over 60

Detailed routing went 6,266, 1,728, 1,314, 232, 60, 10 and then 9 violations
(4 metal spacing on M3, 3 on M4, one short on M2 and one cut spacing on V3),
held at 9 for a few stubborn-tile passes and ended with 0 after the eleventh,
in about 100 minutes on cores 0 to 7 shared with other runs. Finish took 26
s, the GDS merge 3 s and the three views 10 to 12 s each. The sign-off run on
the result is recorded in mre_pipe_signoff.rst.

The hold buffers, nearly 3,000 after the tree and mostly on SI pins, point to
skew between neighbouring flops of a chain; that was not confirmed.

Clean build (make signoff)
--------------------------

The pipe was built again from a clean clone by ``make signoff`` (commits
3c2b582 to 7d6e803; the stages are the same for the pipe). Its detailed
route went 6,787, 1,726, 1,549, 166, 76, 31, 30, 30, 5 and then 4 markers,
and held 4 through the last passes, in 1 hour 46 minutes on cores 0 to 6.
The 4 are the router's Recheck markers, all on ``net683`` at (66.6, 19.7) um.
The killed build of commit 368d3df had shown the same counts pass by pass
with 23 minutes for a pass on stubborn tiles, so the router now stops after
those 12 passes (commit 3c2b582) and the ECO reroutes the markers' nets.

The ECO then stopped twice:

- FLW-0083 at commit 3c2b582: the annotation report named an unannotated
  regfile output pin, and the instance was looked up with its brackets
  unescaped, while the database keeps them escaped inside generate blocks.
  Fixed in commit 7d6e803.
- FLW-0066 at commit 7d6e803: 69 router markers after the ECO's route
  (24 shorts, 27 end-of-line keep-outs, 6 cut spacings, 6 metal spacings,
  5 end-of-line spacings, 1 cut short), held from its fifth pass to its
  sixtieth. The ECO had changed two cells (a port buffer at ``scan_en``
  and one slew buffer) and named five nets, but its route started at 4,964
  markers. The markers cluster at the south edge (y = 0 to 17 um), where
  the ``scan_en`` port and its new buffer stand, and three of them name
  ``port_net_scan_en``; why so small a change started the route so high was
  not found. The recorded pipe (eco-6) was mended before the ECO had its
  port-buffer step, and its route started at 64 markers for five nets. A
  trial ECO on the same routed database that moved only the logic loads of
  ``scan_en`` behind the new buffer (not committed) started at 4,934 and
  held 75, so the buffer's reconnection is not the cause.

The cause was in the log before the 4,964: the ECO's first route had
stopped after a minute of passes with DRT-1231 (no access point on
``u_walker.fields[2][156]$_DFFE_PP_/D``, a register that the ECO did not
touch), and the stage had then cleared that cell's five nets and routed
again in the same session. That second route is the one that started at
4,964 markers, near the 6,787 of the clean route's first pass on an
unrouted block. Since commit aa167db the
stage records such a pin and stops (FLW-0071), and the Makefile runs the
round again, which then reroutes the recorded cell's nets with its own.
On the same routed database (``make signoff`` at aa167db):

- attempt 1: 2 cells changed, 5 nets, DRT-1231 on the same pin, stopped;
- attempt 2: 10 nets (the cell's five added), route passes 90, 6, 2 and 0
  markers, 416 s for both attempts;
- second round: no change; flavour round: no swap, setup +12.3 ps at SS
  and hold +7.3 ps at FF on the extracted ECO database, no slew,
  capacitance or fanout violation.

Finish, GDS and the three timing views followed in 76 s.

