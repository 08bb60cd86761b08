mre_count merging bank queue
============================

The random testbench run with the first seed lost a departure: one bank took
191 departures of 11 handles in 263 cycles, its 4-entry pending queue kept
one entry per departure, and the shared spill queue filled (47 of 48) and
dropped another bank's departure (``DEC_OVERFLOW``). The bank queue now
merges a departure into a waiting entry of its handle, up to four
departures an entry.

Runs
----

With the merge on every offered entry, the spill head included, the bench
passed every run and random seeds 1 to 40, but placement gave +0.6 ps
register to register. The worst path ran from the spill head register through
the compare with all four queue entries of every bank, the OR of sixteen
``spill_taken`` signals and the spill read into ``stage_valid``. Cells after
placement rose from 33,555 to 43,396.

The spill head no longer merges, only the lanes do. Random seeds 1 to 40 and
every run still passed. The worst path was then the shared ``phase``
register: its buffer tree took 150 ps before the pick logic that feeds the
fold registers of all sixteen banks (+1.6 ps). Each bank now keeps its own
phase register.

.. list-table::
   :header-rows: 1

   * - run
     - register to register
     - input to register
     - register to output
     - cells after placement
     - utilization
   * - place-1, no merge
     - +78.9 ps
     -
     -
     - 33,555
     - 50.7%
   * - merge of every entry
     - +0.6 ps
     - +45.3 ps
     - +57.6 ps
     - 43,396
     - 51.7%
   * - lanes only
     - +1.6 ps
     - +60.3 ps
     - +22.9 ps
     - 40,848
     - 51.5%
   * - lanes only, phase per bank
     - +9.0 ps
     - +41.2 ps
     - +59.7 ps
     - 40,848
     - 51.5%

The remaining worst path runs from the lane handle registers, whose fanout to
sixteen banks' compares takes 160 ps of buffering, into the bank queue
entries. It was left for the clock tree and repair stages.

Icarus 13 could not elaborate the merge's double selects into packed arrays,
so the compare and the write use whole-entry temporaries; behaviour and the
bench results are unchanged.
