Halyard-MRE release 1.1
=======================

Release 1.1 is the block as signed off by ``make signoff RECORD=1`` at commit
9e99f4d, on the ASAP7 kit at 1.2 GHz (833 ps at SS). It differs from release
1.0 only in the top level's ECO, which now buffers the partition pins that lay
outside the environment the partitions were signed off in, and holds the
``clk`` input ports to 17 ps at FF, and in the testbench, whose frees run
gained a backlog behind paused count banks. The commits after 9e99f4d change
documents and run records only.

The build ran in a copy of the build folder of release 1.0's clean build
(commit 0ccc126). ``make gds views LEVEL=halyard_mre`` at 9e99f4d reran the
top's ECO and every stage after it, the only stages whose inputs had
changed, with the cores and threads that ``make signoff`` gives the top.
``make signoff RECORD=1`` at the same commit then found every stage current
and ran every sign-off run, the scan flushes and the own checks. The top's
stages up to detailed routing are those of the 0ccc126 clean build, and the
partitions' databases and views are byte for byte those of the clean build of
commit 1961c5f, since no partition stage input changed after it. A clean
checkout at 9e99f4d runs the same stages with the same inputs.

After release 1.1
-----------------

The RTL changed after release 1.1, at commits ec3f8b6, 0c5b4cd and 94f0cfe
(specification, RTL freeze), because release 1.1 lost departures when the
count partition backed up within the interface's rules and let ``EPOCH`` bit
1 rise early after a second write during a drain (runs, departure backlog).
Release 1.1 is therefore not a build of the present RTL, and its RTL has both
faults. The layout of the present RTL is signed off at both partitions
(SIGNOFF PASS for ``mre_pipe`` and ``mre_count`` in ``make signoff
RECORD=1`` at commit 3b88bd9, with their own checks and scan flush). The
top's layout of it has no sign-off: ``make signoff`` at commit 9fc01fd stops
in the top's last ECO round with setup -20.7 ps at SS, hold +7.4 ps at FF
and 39 pins over their slew limit (runs, departure backlog). ``make
signoff`` at commit dbe1584 was stopped in the repair after the top's tree.
No release has been made of the present RTL.

Release 1.0
-----------

Release 1.0 (clean build at commit 0ccc126) met every check that the
project ran at the time. Flat timing did not read the kit's slew and load
limits then. Read on that build, they showed 52 pins over the 320 ps slew
limit at SS, all on nets across a partition boundary, which a partition's
timing view does not limit (runs, slew across the partition boundaries).
Release 1.1 mends them, and the flat check now fails on any such pin.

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
     - +5.0 ps
     - +6.1 ps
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

That run wrote every level's sign-off figures to runs/signoff.csv with
``--record``, and the file at commit 9e99f4d holds them. The file now holds
only the partitions' figures of the changed RTL.

Targets
-------

The README's targets table gives every figure of this build. The main ones:

- 1.2 GHz (833 ps) at SS, TT and FF in functional and shift mode at every
  level, and in flat timing across both levels (setup +0.2 ps at SS, hold
  +3.8 ps at FF), with no pin over the kit's slew or load limit.
- Idle standard-cell power of the block 8.06% of full load (limit 15%).
- SLVT 13.0% of the block's cells (limit 35%).
- Partition outlines 4,375.6 um2 (pipe) and 22,116.3 um2 (count), within
  the specification's utilization goals.
- Nine scan chains at the top and eight in each partition, flushed with
  zeros, ones and a random pattern on the final netlists.
- Mutants: every drawn mutant of the count partition is caught (30 of 30,
  20 of 20).

Deliverables
------------

``make handoff`` after ``make signoff`` writes the GDS, LEF abstract, Liberty
views at SS, TT and FF, final netlist, SPEF and both modes' SDC of every level
into ``build/handoff/``, with a manifest of sizes, SHA-256 sums, stages and
commits. The integration notes list every view and how it was made. On the
release build it ended with ``HANDOFF PASS`` (37 files, 494 MB).

Open items and known limits
---------------------------

- The top's setup margin is +5.0 ps at SS, and the count partition's
  window for its facing registers is 30 ps wide. The clock edits that close
  the top (a pad on the count's trunk, a split leaf and hold buffers at the
  partition inputs) are made by the ECO on the routed top, not by the tree
  step, whose targets rest on placement estimates.
- The partitions' timing views carry no slew or load limits at their pins.
  The top's ECO keeps the pins in the partitions' signed-off environment
  (10 fF on outputs, 250 ps at SS on inputs), and only flat timing checks
  the kit's limits across the boundaries. The ECO applies the rule before
  its repair and reroute, which left three inputs at 256 to 285 ps at SS,
  under the kit's 320 ps.
- The flavour round of the ECO reports the slack of its own session, which
  can count a pin swap that it does not apply (+1.7 ps reported against
  -3.7 ps after finish on an earlier build). The finish stage's figures and
  sign-off are the ones to read.
- Mutant survivors: top 22 and 23 and pipe 6 (root gate enables, equivalent
  but for clock power) and pipe 98 (equivalent on every list the interface
  allows). No bench can reach them, and an assertion in the RTL does not
  reach the mutants check. See the testbench note.
- The memories have typical-only timing views, derated by 10% in the SDC,
  and the kit has no device LVS deck; LVS traced metal to the cells' pins.
- DRC runs on the windows of the die that sign-off draws, not on all of it.
