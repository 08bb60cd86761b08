# Halyard-MRE

Halyard-MRE is the shared-buffer multicast replication engine of a 32-port
100GbE switch with four egress pipes. It takes one multicast descriptor per
cycle from the traffic manager, reads the packet's group entry, walks one
replication list in each selected pipe and sends one copy descriptor per port
and replication ID. It counts the copies of every packet and returns the
handle to the buffer manager when the last copy has departed. The block is
built in ASAP7 for 1.2 GHz at the SS corner as one top level (`halyard_mre`)
with four pipe partitions (`mre_pipe`) and one count partition (`mre_count`).

<img src="runs/halyard_mre_final.png" alt="Top level after detailed route (trial B): partitions in blue, memories in purple, the top's standard cells in green" width="600">

The design is **not signed off**. The pipe and count partitions are signed
off (SIGNOFF PASS, 28 checks each) on the clean build of `make signoff
RECORD=1` at commit 1961c5f, and pass every own check there. That build's
top level had reached detailed routing when these figures were taken; its
sign-off, its own checks and flat timing across both levels have not run on
it. The last top that passed sign-off is trial C (SIGNOFF PASS, 30 checks,
on the earlier partitions of commit 70ea052), whose flat timing missed by
4.7 ps of setup and 19.3 ps of hold. Three causes of that gap were found
and fixed in the flow since (runs/views_flat.rst), and the top's tree was
retuned for the new partitions' views (runs/halyard_mre_clock_plan.rst).

## Targets and results

Partition figures come from the clean build at commit 1961c5f and its
sign-off runs. Top-level figures come from trials B and C on the earlier
partitions (runs/halyard_mre_clock_plan.rst), until the clean build's top
is signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 833 ps at SS | pipe (setup +7.5 ps, hold +5.8 ps) and count (+0.2 ps, +4.9 ps) pass at SS, TT and FF in both modes; top passed in trial C | sign-off slack, runs/signoff.csv |
| copy rate, rated node placement | at least 992 per 1,000 cycles | 1000 (spread placement 1000) | `test=workload`, bench check, CI |
| walk contexts | 12 to 24 | 24 (lower bound 9 at the 6-cycle node latency) | pipe unit testbench, doc/spec.rst |
| node read latency | at most 9 cycles, equal from every bank | 6 | island unit testbench (128,020 checks) |
| testbench | every run passes | 11 of 11 at every level, and the pipe testbench | bench check, CI |
| coverage | 90% of lines and branches | top 100% and 99.8%, pipe 100% and 98.9%, count 100% and 99.4% | coverage check, CI |
| mutants | 85% of 30, 70% of 20 in control | top 93% and 100%, pipe 97% and 95% (93% and 90% by the top-level testbench alone), count 100% and 95%; survivors and their reasons in doc/testbench.rst | mutants check, CI |
| pipe utilization | 54% (outline at most 4,425 um2) | 53.3% placed, outline 4,375.6 um2 | `make check LEVEL=mre_pipe`, runs/signoff.csv |
| count utilization | 52% (outline at most 22,200 um2) | 51.5% placed, outline 22,116.3 um2 | runs/mre_count_merge.rst, runs/signoff.csv |
| channels between partitions | at most 12 um | 3.94, 3.94 and 4.01 um (floorplan, unchanged) | `scripts/own/channels.sh` |
| scan | 8 chains per partition, 9 at the top | pipe 8 x 368-369 and count 8 x 641-642, flushed on the clean build's final netlists; top 8 x 2,552 and 136 (trial C) | `scripts/scan_flush.py` |
| clock insertion | partitions' port registers 350 ps within 25 ps at SS; the top's facing registers 320 ps within 25 ps after each partition's pin | pipe 336.6 ps, count 340.1 ps; top 312.1 to 317.2 ps (trial B) | `scripts/own/insertion.sh` |
| SLVT share | at most 35% | pipe 8.7%, count 19.1%; top 11.0% and 13.0% overall (trial C) | `scripts/own/vt_share.sh` |
| idle power | at most 15% of full load, for the block | pipe 6.0%, count 4.2%; the block 7.97% on trial B | `scripts/own/power_idle.sh` |
| four-state reset | no control output unknown after reset | passes (462 `clk` and 34 `pclk` samples) | `scripts/own/xcheck.sh` |
| static IR drop | 1% per partition, 2% top | pipe and count pass; top VDD 1.75%, VSS 1.88% (trial C) | sign-off ir |
| flat timing across levels | closes at SS and FF | not yet run on the clean build; trial C missed by 4.7 ps of setup and 19.3 ps of hold, on views that left out the derates and a shift-mode check that left the gated registers untimed | `scripts/own/flat_timing.sh`, runs/views_flat.rst |
| DRC, LVS | clean | pipe and count pass; top passed in trial C (DRC on the 173 of 864 windows that sign-off draws) | sign-off drc, lvs |

Figures from placement use ideal clocks and estimated wires. The memory
models' timing is a typical-only view derated in the SDC, so slack next to
the memories is an estimate. runs/signoff.csv holds the partitions' figures
recorded with `--record` on the clean build of commit 1961c5f and the top's
of commit cfefbbc (eco-13). The history of earlier layouts is in runs/.

## Status

- Closed: interface and specification, reference model, top-level and pipe
  testbenches, RTL of every unit (frozen), constraints of both modes at every
  level with a budget for each partition interface, synthesis, floorplans,
  power grid, placement, scan stitching with a flush simulation, clock trees
  to one latency plan, global and detailed routes, an ECO stage, GDS and
  views of all three levels, `make handoff`, mutants and coverage in CI, the
  project's own checks for the targets that `signoff` does not measure, and
  both partitions signed off on one clean build.
- Open: the clean build's top level through its route, ECO and sign-off,
  its own checks and flat timing across both levels on the same databases.
  On the new partitions' views the top's tree was tried at global route with
  nine, ten and eleven root pads. Ten put both paths across the count's
  boundary in the clear, but the free event registers then launch 142 ps
  after the free counter that they feed (-68.9 ps), and their `free_ready`
  inputs allow no earlier clock. Eleven (the committed setting) was routed:
  after the ECO's first round its extraction reads -10.8 ps of setup at SS,
  on the four `free_ready` inputs into the count only (runs, clock plan
  record). Release 1.0 waits for all of this.

## RTL freeze

The RTL is frozen at commit `adff368` (the specification, section RTL
freeze). A later change to `rtl/` or `macros/` needs a reason from a
report, a review or a failing test, and is recorded there with its commit.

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
took 700 s in a clean clone at commit 71dac47, at low priority beside a
layout run.

Stages of one level: `make synth|floorplan|pdn|gpl|place|cts|grt|route|eco|finish|gds|views
LEVEL=NAME`. Each stage writes a database under build/NAME/ and is redone
when the content of its inputs changes. `make scan-flush` and
`make own-checks` run the project's own checks on a level, and
`make signoff` builds every level to GDS and runs `signoff` with those
checks on each. It builds the two partitions side by side (cores 0 to 6 and
7 to 13, eight threads each), signs them off on cores 11 to 14 while the top
is built on cores 0 to 10 with eleven threads, and signs off the top last,
since the top's run counts the partitions' power from their own runs. The
router's result depends on the thread count, so a level built by hand must
be given the same count (`THREADS=11` for the top).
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
