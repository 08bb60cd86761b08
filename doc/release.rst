Halyard-MRE release 1.0
=======================

Release 1.0 is the block as built by ``make signoff RECORD=1`` from a clean
checkout at commit 0ccc126, on the ASAP7 kit at 1.2 GHz (833 ps at SS). The
commits after it change documents, run records and the floorplan check's
edge rule only, so a clean build at the release commit runs every layout
stage with the same inputs. The build
ran as ``make signoff RECORD=1`` in a clean clone. Its top level was built
with ``make gds views LEVEL=halyard_mre`` and signed off with the commands of
``make signoff``'s last step, because the first ECO session of that run was
ended by the out-of-memory killer while other runs shared the machine. The
partitions' databases and views are byte for byte those of the clean build
of commit 1961c5f, since no partition stage input changed after it.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - setup at SS
     - hold at FF
     - own checks
   * - ``halyard_mre``
     - SIGNOFF PASS, 29 checks
     - +2.7 ps
     - +6.2 ps
     - all pass, flat timing among them
   * - ``mre_pipe``
     - SIGNOFF PASS, 28 checks
     - +7.5 ps
     - +5.8 ps
     - scan flush, idle power, SLVT, insertion
   * - ``mre_count``
     - SIGNOFF PASS, 28 checks
     - +0.2 ps
     - +4.9 ps
     - scan flush, idle power, SLVT, insertion

Sign-off's figures of every level are in runs/signoff.csv, written by that
run with ``--record``.

Targets
-------

The README's targets table gives every figure of this build. The main ones:

- 1.2 GHz (833 ps) at SS, TT and FF in functional and shift mode at every
  level, and in flat timing across both levels (setup +0.2 ps at SS, hold
  +0.8 ps at FF).
- Idle standard-cell power of the block 8.08% of full load (limit 15%).
- SLVT 13.0% of the block's cells (limit 35%).
- Partition outlines 4,375.6 um2 (pipe) and 22,116.3 um2 (count), within
  the specification's utilization goals.
- Nine scan chains at the top and eight in each partition, flushed with
  zeros, ones and a random pattern on the final netlists.
- The floorplan check (``make check``) passes at all three levels on the
  build's placements. At the top it held the pipes to 1.5 um from the die
  edge, a rule that predates the band of port buffers beside them (4.86 um
  as built since commit a6ade02), and failed on that alone; it now allows
  5.0 um (commit after 0ccc126), and its bad cases are still rejected.

Deliverables
------------

``make handoff`` after ``make signoff`` writes the GDS, LEF abstract, Liberty
views at SS, TT and FF, final netlist, SPEF and both modes' SDC of every level
into ``build/handoff/``, with a manifest of sizes, SHA-256 sums, stages and
commits. The integration notes list every view and how it was made.

Open items and known limits
---------------------------

- The top's setup margin is +2.7 ps at SS, and the count partition's
  window for its facing registers is 30 ps wide. The clock edits that close
  the top (a pad on the count's trunk, a split leaf and hold buffers at the
  partition inputs) are made by the ECO on the routed top, not by the tree
  step, whose targets rest on placement estimates.
- The flavour round of the ECO reports the slack of its own session, which
  can count a pin swap that it does not apply (+1.7 ps reported against
  -3.7 ps after finish on an earlier build). The finish stage's figures and
  sign-off are the ones to read.
- Mutant survivors: top 22 and 23 and pipe 6 (root gate enables, equivalent
  but for clock power), pipe 98 (equivalent on every list the interface
  allows) and count 105 (moves only the cycle and lane of a free). See the
  testbench note.
- The memories have typical-only timing views, derated by 10% in the SDC,
  and the kit has no device LVS deck; LVS traced metal to the cells' pins.
- DRC runs on the windows of the die that sign-off draws, not on all of it.
