Halyard-MRE timing constraints
==============================

Halyard-MRE is timed in two clocks and two modes. The core clock ``clk`` runs
at 833 ps in functional mode and at 10 ns in shift mode. The APB clock ``pclk``
runs at 10 ns in both and is asynchronous to ``clk``. The partitions
``mre_pipe`` and ``mre_count`` have ``clk`` only. Every SDC is written in ps and
fF, as the ASAP7 Liberty is.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - ``test_mode``
   * - func
     - 833 ps
     - 10,000 ps
     - 0
     - 0
   * - shift
     - 10,000 ps
     - 10,000 ps
     - 1
     - 1

Shift mode holds ``test_mode`` high, as a scan test does, so the reset
synchronizers follow their pins there. Both values are case analysis, and
nothing else is held constant.

Environment
-----------

The same settings apply at every level:

- uncertainty of 25 ps for setup and 8 ps for hold on every clock
- derates of 0.95 early and 1.05 late on cell and net delays
- 0.90 and 1.10 on the cell delays of the SRAM and register file macros,
  because their Liberty exists at the typical corner only
- a ``BUFx2_ASAP7_75t_R`` driving every input, clocks included, and 10 fF on
  every output

A partition's timing view is written with ``WRITE_VIEWS=1`` in the
environment. Its clock port then has no driving cell, because
``write_timing_model`` would otherwise add the driver's delay (about 25 ps) to
every arc of the view, and the top would read hold at the partition pins as
better than it is. The view's arcs are timed on the finish stage's SPEF,
read back from the file. Extracted in the same session, the parasitics
reached STA with a fifth to a half of the SPEF's capacitance, and the views
were up to 265 ps short on the count's outputs.

Port budgets are set with ``at_mean_arrival``. Before the clock tree is built
they count from the ideal clock edge, and after it from the register whose
clock arrival is nearest the mean of the level's registers.

Top-level ports
---------------

The budgets are the ones locked for the top. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``desc_*``
     - ``clk``
     - 450
     - 450
   * - ``depN_*``
     - ``clk``
     - 375
     - none
   * - ``copyN_*``
     - ``clk``
     - 330
     - 330
   * - ``free_*``
     - ``clk``
     - 415
     - 415
   * - ``apb_*``
     - ``pclk``
     - 4,000
     - 4,000
   * - ``scan_in``, ``scan_out`` bits 0 to 7 (func)
     - ``clk``
     - 330
     - 330
   * - ``scan_in[8]``, ``scan_out[8]`` (func)
     - ``pclk``
     - 4,000
     - 4,000
   * - ``scan_in``, ``scan_out`` (shift)
     - as in func
     - 4,000
     - 4,000

The locked limits give the scan ports no budget in func mode. They still need
one, because sign-off wants an input delay on every input, so bits 0 to 7 take
the tightest traffic budget and bit 8 the APB one. In shift mode every
functional port also gets 4,000 ps on its own clock, because the tester holds
it for the whole 10 ns cycle. The top's sign-off configuration must state both
choices as port limits: ``[0.0, 0.33]`` for ``scan_*`` and ``[0.0, 4.0]`` for
``scan_in[8]`` and ``scan_out[8]`` in func, and ``[0.0, 4.0]`` for every port
in shift.

Partition budgets
-----------------

Every partition port is driven by a register or goes straight to one (ready
inputs drive only the load enable of their output register), and the register
at the other end sits in the top. We split each cycle between these two
registers, and we make their clocks arrive together:

- The port registers of both partitions are built to one clock insertion delay
  of 350 ps at SS (within 25 ps), from the partition's ``clk`` pin to the
  register.
- The top balances each register that faces a partition port to the arrival at
  that partition's ``clk`` pin plus that delay, as the partition's timing view
  gives it.

Both sides then count from the same edge, and the budgets are the same for all
four pipe placements, since each copy counts from its own clock pin.

Of the 808 ps left after the setup uncertainty, the inside of a partition needs
only the register (about 50 ps from clock to output at SS, or 16 ps of setup),
one output inverter or input gate, and the wire to the pin. The outside holds
the top's register, its routing across the floorplan and at most a few levels
of selection. We therefore give 60% of the period to the outside. A ready
input's load enable logic must fit in the inside's 308 ps, placement included.

.. list-table::
   :header-rows: 1

   * - mode
     - input delay (ps)
     - output delay (ps)
     - left inside (ps)
   * - func
     - 500 max, 0 min
     - 500 max, 0 min
     - 308
   * - shift
     - 4,000 max, 0 min
     - 4,000 max, 0 min
     - 5,975

Both minimums are 0, so each partition fixes hold at its port registers
against data that changes at the mean clock arrival. The top fixes anything
beyond that against the partitions' views, which carry the inside delays.

Several top ports are wired straight to a partition port, some through one
AND gate with the ready enable. The top's wire between the two pins then gets
what the two budgets leave:

.. list-table::
   :header-rows: 1

   * - top ports
     - partition ports
     - top wire (ps)
   * - ``copyN_credit``, ``copyN_valid``, ``copyN_data``
     - pipe ``copy_*``
     - 170
   * - ``depN_*``
     - pipe ``dep_*``
     - 125
   * - ``free_ready``, ``free_valid``, ``free_handle``
     - count ``free_*``
     - 85

The count partition must therefore sit against the ``free_*`` pins, and each
pipe near its ``copyN`` and ``depN`` pins.

The partitions' sign-off configurations must state these budgets as their port
limits (``input_ns`` and ``output_ns`` of ``[0.0, 0.5]`` in func and
``[0.0, 4.0]`` in shift, with the driver and load above).

Exceptions
----------

There is no multicycle path, no clock group and no false path inside one clock.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - both
     - defines the mode (table above)
   * - ``set_max_delay 833`` and ``set_false_path -hold`` from ``rst_n`` and
       ``presetn``
     - both
     - Both resets are asynchronous and reach only their reset synchronizers
       (in test mode, also the plain stages behind them). They keep an upper
       bound and no hold check.
   * - ``set_max_delay 833 -ignore_clock_latency`` and ``set_false_path -hold``
       from ``pclk`` to the core side of the APB bridge
     - both
     - The endpoints are the first stages of the request and APB reset
       synchronizers and the command copy, which is loaded only after the
       synchronized request is seen. One ``clk`` period keeps the copied bits
       settled well ahead of the two synchronizer stages.
   * - the same from ``clk`` to the APB side
     - both
     - The endpoints are the first stages of the acknowledge and core reset
       synchronizers and the read data and error registers, which are loaded
       only after the synchronized acknowledge.

Any other path between ``clk`` and ``pclk`` is timed as synchronous, so a
crossing that is added without a synchronizer shows up as a failing path.

Caveats
-------

- The 5% derate applies to a partition instance at the top as well, and the
  view already holds derated delays, so partition arcs are timed about 5%
  pessimistic at the top.
- The crossing exceptions name register pins. The scan swap makes every flop
  anew under its old name, so the constraints must be read after it.
- OpenSTA passes no clock through a clock gate whose ``SE`` is held at 1, so
  the flow's own timing leaves the gated registers untimed in shift mode.
  Sign-off times them.
