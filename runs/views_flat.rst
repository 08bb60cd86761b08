Partition views and flat timing
===============================

Trial C passed the top's sign-off on the partitions' views, while flat timing
read the pipes' inputs 16 to 19 ps worse in hold and missed by up to 19.3 ps.
Three causes were found, each by a small experiment on the databases of the
clean build in progress (commit f8d5684), and fixed before the top was built.

Views without derates
---------------------

``write_timing_model`` ignores the SDC's 5% derates. On the pipe after global
route (FF, propagated tree, global-route parasitics), the views written with
and without ``set_timing_derate`` were identical, and both matched the pipe's
own timing without derates:

.. list-table::
   :header-rows: 1

   * - ``dep_handle[6]``, falling edge
     - view
     - own timing, no derates
     - own timing, 5% derates
   * - hold (ps)
     - 134.9
     - 134.9
     - 149.6
   * - setup (ps)
     - -112.6
     - -112.6
     - -98.3

The top derates a view's delay arcs as it derates a cell, but a setup or hold
value is a constraint and takes no derate. The view therefore dropped the 5%
on the pipe's own clock tree (about 190 ps at FF) and input paths, which is
the size of the gap that flat timing showed. The views stage now adds, to
each setup and hold value, the difference that the derates make to the worst
path from that pin on that edge (commit 56a1291). On the pipe's FF view
after global route, 496 values moved by 8.9 to 14.7 ps; on the count's SS
view after global route, 384 values moved by 15.3 to 27.6 ps.

Driving cells in the views
--------------------------

The views were written with ``BUFx2`` on every data input, and the model
counts that driver into the port's arcs. On the pipe's synthesized netlist at
FF with ideal clocks, ``dep_handle[6]`` read setup 7.1 ps and hold -2.6 ps
with the driver, and -2.8 ps and -1.5 ps without. Every input, and the top's
``clk`` and ``pclk``, is now undriven while a view is written (commits
f8d5684 and 5b08c0e). ``set_input_transition`` on a driven port changed
nothing.

Shift mode in flat timing
-------------------------

OpenSTA passes no rising edge through an ICG whose test pin is held at 1.
With the shift SDC read as written, 2,949 of the pipe's 2,950 scan inputs had
no hold path at placement, against none in functional mode. Flat shift
timing had therefore timed only the few ungated registers, and its reference
register, ``u_apb_core.free_event[3]``, was one of them. The flat check now
puts the shift case analysis on the scan flops' ``SE`` pins, which left all
2,950 timed in the same experiment (commit 3c269b8). Sign-off itself times
the gated registers.

Lockup latches in functional mode
---------------------------------

The functional setup miss of trial C, -4.7 ps after 333.9 ps of borrowing,
ended at the input of a lockup latch, whose output reaches only scan
inputs. That input is now a false path in functional mode, and flat timing
checks the fanout of every latch (commit 192b299).

Not yet seen on a routed top: the effect of all four on the top's own run and
on flat timing. The clean build's top is built with them.
