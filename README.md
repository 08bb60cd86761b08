# Halyard-MRE

Halyard-MRE is the shared-buffer multicast replication engine of a 32-port
100GbE switch with four egress pipes. It takes one multicast descriptor per
cycle from the traffic manager, reads the packet's group entry, walks one
replication list in each selected pipe and sends one copy descriptor per port
and replication ID. It counts the copies of every packet and returns the
handle to the buffer manager when the last copy has departed. The block is
built in ASAP7 for 1.2 GHz at the SS corner as one top level (`halyard_mre`)
with four pipe partitions (`mre_pipe`) and one count partition (`mre_count`).

<img src="runs/halyard_mre_final.png" alt="Top level of release 1.1 after detailed route: partitions in blue, memories in purple, the top's standard cells in green" width="600">

The RTL changed after release 1.1, at commits ec3f8b6, 0c5b4cd and 94f0cfe
(the specification, section RTL freeze), to mend two faults of release 1.1
that lose data (Status). The changed RTL passes every testbench run,
coverage and mutants at every level, and its two partitions give SIGNOFF
PASS with their own checks and scan flush (`make signoff RECORD=1` at
commits 3b88bd9 and 7aa8995). The top is not signed off on the changed
RTL. `make signoff` at commit 9fc01fd, from a clean checkout, stops in the
top's last ECO round (FLW-0067) with setup -20.7 ps at SS, hold +7.4 ps at
FF and 39 pins over their slew limit, so it writes no GDS, views or sign-off
of the top. These are the top's open misses (Status). `make signoff` at
commit dbe1584, whose flow later commits leave unchanged, rebuilt every
level on a new machine and was stopped in the repair after the top's tree
(setup -216.7 ps before that repair) when its time ran out, so it gives no
figures of the top's route or sign-off. The last signed-off
top layout is of commit 9e99f4d (release 1.1, signed off in a copy of the
build folder of the clean build of commit 0ccc126; doc/release.rst), whose
RTL has both faults. The top's layout figures below are therefore release 1.1's; the
partitions' rows and the rows for the testbench, coverage and mutants are
those of the changed RTL.

## Targets and results

The top's layout figures come from the release 1.1 build and its sign-off
runs, unless the row says otherwise. runs/signoff.csv holds the partitions'
figures from `make signoff RECORD=1` at commit 3b88bd9 on the changed RTL,
and no figures of the top, which has no sign-off on that RTL. Release 1.1's
top figures are in runs/signoff.csv at commit 9e99f4d.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 833 ps at SS | changed RTL: met at SS, TT and FF in both modes at the pipe (setup +7.5 ps, hold +5.8 ps) and the count (+1.3 ps and +6.4 ps); top not signed off. Release 1.1: top +5.0 ps and +6.1 ps | sign-off slack, runs/signoff.csv |
| copy rate, rated node placement | at least 992 per 1,000 cycles | 1000 (spread placement 1000) | `test=workload`, bench check |
| walk contexts | 12 to 24 | 24 (lower bound 9 at the 6-cycle node latency) | pipe unit testbench, doc/spec.rst |
| node read latency | at most 9 cycles, equal from every bank | 6 | island unit testbench (128,020 checks) |
| testbench | every run passes | 12 of 12 at every level on the changed RTL, and the pipe testbench | bench check (runs of 2026-12-27 in doc/testbench.rst) |
| coverage | 90% of lines and branches | top 100% and 99.8%, pipe 100% and 98.9%, count 100% and 99.4%, on the changed RTL (top at commit 94f0cfe) | coverage check (same runs) |
| mutants | 85% of 30, 70% of 20 in control | on the changed RTL: top 93% and 95%, pipe 97% and 95% (93% and 90% by the top-level testbench alone, which is what a release counts), count 100% and 95%; survivors and their reasons in doc/testbench.rst | mutants check (same runs) |
| pipe utilization | 54% (outline at most 4,425 um2) | outline 4,375.6 um2 | runs/signoff.csv |
| count utilization | 52% (outline at most 22,200 um2) | outline 22,164.6 um2 (changed RTL) | runs/signoff.csv |
| channels between partitions | at most 12 um | 3.94, 3.94 and 4.01 um | `scripts/own/channels.sh` |
| scan | 8 chains per partition, 9 at the top | changed RTL: pipe 8 x 368-369 and count 8 x 642-643, flushed on the final netlists. Release 1.1: top 8 x 2,552 and 1 x 136, all flushed with zeros, ones and a random pattern on the final netlists | `scripts/scan_flush.py` |
| clock insertion | partitions' port registers 350 ps within 25 ps at SS; the top's facing registers in the window of each partition type (pipe 331 to 400 ps, count 317 to 347 ps after its pin) | changed RTL: pipe 336.6 ps, count 347.1 ps. Release 1.1: the top's facing registers 346.2 to 369.0 ps after the pipes' pins and 340.1 ps after the count's | `scripts/own/insertion.sh` |
| SLVT share | at most 35% | changed RTL: pipe 8.7%, count 21.1%. Release 1.1: top 10.4%, 13.0% over the block | `scripts/own/vt_share.sh` |
| idle power | at most 15% of full load, for the block | release 1.1: the block 8.06% (top's own cells 15.4%, pipe 6.0%, count 4.2%); changed RTL, for information at a partition: pipe 6.0%, count 4.4% | `scripts/own/power_idle.sh` |
| four-state reset | no control output unknown after reset | passes (462 `clk` and 34 `pclk` samples) | `scripts/own/xcheck.sh` |
| static IR drop | 1% per partition, 2% top | pipe and count pass (changed RTL); release 1.1: top VDD 1.75%, VSS 1.88% at the bump sources | sign-off ir |
| flat timing across levels | closes at SS and FF in both modes | release 1.1 (not run on the changed RTL): setup +0.2 ps at SS and hold +3.8 ps at FF in functional mode, +381.1 ps and +3.8 ps in shift mode, no pin over the kit's slew or load limit, both netlists on their extracted parasitics | `scripts/own/flat_timing.sh` |
| DRC, LVS | clean | pass at the pipe and count (changed RTL) and at every level of release 1.1 (DRC on the windows that sign-off draws; LVS traced to the cells' pins, since the kit has no device deck) | sign-off drc, lvs |

The memory models' timing is a typical-only view derated in the SDC, so
slack next to the memories is an estimate. DRC runs on the windows of the die
that sign-off draws. The history of earlier layouts is in runs/.

## Status

- Closed: interface and specification, reference model, top-level and pipe
  testbenches, RTL of every unit (frozen), constraints of both modes at every
  level with a budget for each partition interface, synthesis, floorplans,
  power grid, placement, scan stitching with a flush simulation, clock trees
  to one latency plan, global and detailed routes, an ECO stage that also
  makes the top's last edits (a pad on the count partition's trunk, a split
  clock leaf, hold buffers at the partition inputs and input ports, buffers
  at the partition pins), GDS and views of all three levels, `make handoff`,
  mutants and coverage in CI, the project's own checks for the targets that
  `signoff` does not measure, and sign-off of every level on one build with
  flat timing closed across both levels (release 1.1).
- Open: the top's timing on the changed RTL. After the ECO of `make
  signoff` at commit 9fc01fd the top reads setup -20.7 ps at SS and 39 pins
  over their slew limit, and the ECO stops the build there (FLW-0067), so
  the top's finish, GDS, views, sign-off, flat timing and own checks have
  not run on this RTL. At global route the worst path was the intake's
  root gate enable (-138.4 ps, grt-s19) on one machine and the count
  partition's outputs into the intake's credit counters (-56.4 ps, grt-s20)
  on another, from the same inputs (runs, departure backlog). The top's
  global route stage now repairs setup and hold a second time after
  legalizing and rerouting the first repair's cells, and a flavour round that
  leaves pins over their slew limit hands its database to one more repair
  round. Neither has run on a top layout yet: `make signoff` at commit
  dbe1584 was stopped in the repair after the top's tree. No ECO script,
  patch or metal change was written for the RTL change, and every level is
  rebuilt from it.
- Open: release 1.1's RTL, whose top is the last signed-off one, drops
  departures and never frees their handles when the count partition backs
  up within the interface's rules.
- Open: release 1.1's RTL sets `EPOCH` bit 1 while descriptors accepted
  before an earlier write are still walked, once `EPOCH` is written again
  during a drain.
- Known limits: in release 1.1 the margins were small (top setup +5.0 ps at
  SS, the count partition's window for the top's facing registers 30 ps
  wide), and the top's clock edits are made by the ECO on the routed top
  rather than by the tree step. The partitions' views carry no pin limits,
  so only flat timing checks slew and load across the boundaries. Mutant
  survivors and their reasons are in the testbench note. Release notes:
  doc/release.rst.

## RTL freeze

The RTL was frozen at commit `adff368` (the specification, section RTL
freeze). A later change to `rtl/` or `macros/` needs a reason from a
report, a review or a failing test, and is recorded there with its commit.
The changes so far are ec3f8b6, 0c5b4cd and 94f0cfe.

## Using it

Tools: `signoff` (the project's sign-off command), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

The test command, which continuous integration runs:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at every
level, takes the pipe partition from RTL to placement with the floorplan
check and a scan flush of every chain, shows that each own check rejects its
bad case in tests/cases, and runs `signoff run --early` on every level. It
took 1,307 s in a clean clone at commit 40ffd68, at low priority beside
the top's layout runs.

Stages of one level: `make synth|floorplan|pdn|gpl|place|cts|grt|route|eco|finish|gds|views
LEVEL=NAME`. Each stage writes a database under build/NAME/ and is redone
when the content of its inputs changes. `make scan-flush` and
`make own-checks` run the project's own checks on a level, and
`make signoff` builds every level to GDS and runs `signoff` with those
checks on each. It builds the two partitions side by side (cores 0 to 6 and
7 to 13, eight threads each), signs them off on cores 11 to 14 while the top
is built on cores 0 to 10 with eleven threads, and signs off the top last,
since the top's run counts the partitions' power from their own runs. The
top's detailed route and ECO come after the partitions' sign-off has ended
and get every core (`ROUTE_CPUS=0-14 ROUTE_THREADS=15`). The router's result depends
on the thread count, so a level built by hand must be given the same counts
(`CPUS=0-10 THREADS=11 ROUTE_CPUS=0-14 ROUTE_THREADS=15` for the top).
`make signoff RECORD=1` also writes each level's figures to
runs/signoff.csv. The insertion check's bad case needs a built level:
`make built-check-cases`, after a build, shows the check failing on the
pipe's tree behind six extra buffers.

## Layout of the repository

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| macros/ | behavioural models of the four memory macros |
| tb/ | top-level and pipe testbenches, reference model, unit testbenches |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | floorplan check, scan flush, own checks (scripts/own/) and layout pictures |
| designs/, signoff/ | design descriptions and sign-off configurations |
| doc/ | specification, interface, constraints, testbench plan, review, integration notes |
| runs/ | run table, run records and layout pictures |
