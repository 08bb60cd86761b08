Partition clock trees and first global routes
=============================================

``make cts grt LEVEL=mre_pipe`` and ``LEVEL=mre_count`` on the placed and
stitched partitions, with the stock tree builder (root buffer BUFx12, buffers
BUFx4 to BUFx12 in LVT, clock wires estimated on M5), the memories' clock
pins hung on the register tree after it is built, and setup and hold repair at
the slow and fast corners. The pipe placement used here predates the scan
stitching, so its worst path is still the RTL's scan wire.

Insertion delay
---------------

.. list-table::
   :header-rows: 1

   * - level
     - SS, all registers
     - SS, port registers
     - FF, all / port registers
   * - mre_pipe
     - 320 ps (300 to 355)
     - 330 ps (310 to 343)
     - 177 / 188 ps
   * - mre_count
     - 359 ps (317 to 397)
     - 365 ps (322 to 397)
     - 206 / 211 ps

The plan's target was 150 ps. The builder puts at least two buffer levels on
every clock net, and the deepest pipe path has nine stages: two buffers ahead
of the root gate, three between it and a leaf gate and two after it. Cluster
size, buffer distance, obstruction awareness and larger buffers gave 314 to
343 ps. A tree built on the gated net alone left the ungated registers
unbalanced with clock slews over 100 ps. The specification's target is now
350 ps within 25 ps at SS, for both partition types.

Port register skew was within about 24 ps of the mean at both corners in the
pipe and 38 ps in the count partition. Clock-pin slew at TT reached 80 ps on 29
pins of the pipe (limit 60), on the leaf nets that carry the register files'
clock pins.

Root gate enable in the count partition
---------------------------------------

::

  Startpoint: arrive_dec_valid[3]$_DFF_P_
  Endpoint: u_root_gate.u_icg (rising clock gating-check end-point clocked by clk)
                        507.7  507.7   clock network delay (propagated)
                              1025.7   data arrival time
                        127.6  960.6   clock network delay (propagated)
                              -145.1   slack (VIOLATED)

The root gate is clocked 380 ps before the leaf registers that compute its
enable, and the enable's OR of every busy term took ten levels.

Registering the busy OR on the ungated clock was tried, with the arrivals of
the cycle before covering the cycle by which it lags. A simulation monitor
showed the gate never closed while the partition was busy, and every run but
one passed. ``test=counts`` failed in its stray-departure case with a busy
count word (40 handles never freed). That case also fails on the committed
RTL with the root gate held open, so the change only exposed it. A trace
shows why: the stray departure reaches the count partition's ports two
cycles before its handle's set, and whether it is still waiting in the bank
queue when the set arrives, and so counts against the new count, depends on
the bank's read and write phase. The interface note promises that such a
departure counts against the new count, while the specification rules out any
departure ahead of its set. The registered enable waits until that conflict
is settled, and the count partition's enable setup stays open.

Routing
-------

The pipe's global route overflowed with layer adjustments of 0.5, 0.3 and
0.25 on M2 to M5 (156 after the tree) and with a flat 0.25, and reached zero
at 0.15. The congestion sits in the 18.5 um channel between the two register
files, which the placer fills with logic that connects east, so every such
net detours around a macro. Detailed routing from there started at 7,483
violations and stood at 261 after five iterations, when it was stopped.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (SS)
     - hold (FF)
     - overflow
     - cells
   * - mre_pipe cts
     - -238.0 / -1,891 (scan wire)
     - +9.4 ps
     -
     - 10,251 (810 hold buffers)
   * - mre_pipe grt
     - -238.9 / -1,901 (scan wire), next +4.8
     - -1.5 ps
     - 0
     - 10,333
   * - mre_count cts
     - -140.7 / -491
     - +5.0 ps
     -
     - 46,824 (4,108 hold buffers)
   * - mre_count grt
     - -145.1 / -730
     - -10.9 ps
     - 0
     - 47,185

``check_antennas`` found no violation; the kit's technology LEF has no
antenna rules and the kit no diode cell.
