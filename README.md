# Halyard-MRE

Halyard-MRE is the shared-buffer multicast replication engine of a 32-port
100GbE switch with four egress pipes. It takes one multicast descriptor per
cycle from the traffic manager, reads the packet's group entry, walks one
replication list in each selected pipe and sends one copy descriptor per port
and replication ID. It counts the copies of every packet and returns the
handle to the buffer manager when the last copy has departed. The block is
built in ASAP7 for 1.2 GHz at the SS corner as one top level (`halyard_mre`)
with four pipe partitions (`mre_pipe`) and one count partition (`mre_count`).

<img src="runs/halyard_mre_final.png" alt="Top level after detailed route: partitions in blue, memories in purple, the top's standard cells in green" width="600">

The design is **not signed off**. The pipe and count partitions are signed
off (SIGNOFF PASS) on the clean build of `make signoff` at commit 70ea052,
with one 500 ps budget on every port; their budgets per interface (commit
6d55fac) pass sign-off's timing and constraint groups on those same
databases. The top level has not yet been through one clean `make signoff`
with its current scripts. Its latest layout, trial C (built from synthesis
with the grid of commit e5515d1, the clock tree of commit ab263b4 and the
ECO flavour round of commit 71e70dc, on the partitions of the clean build),
signs off: SIGNOFF PASS with 30 checks, DRC, LVS, IR, setup and hold
and clocks among them. Flat timing across both levels still misses by 4.7 ps of setup
and 19.3 ps of hold, and stands in signoff/pending with its figures and
cause.

## Targets and results

Partition figures come from the clean build of `make signoff` at commit
70ea052 and its sign-off runs. Top-level figures come from trials B and C
(runs/halyard_mre_clock_plan.rst); C is B with one clock buffer swapped to
its fastest flavour in the ECO's last round.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 833 ps at SS | pipe and count pass setup and hold at SS, TT and FF in both modes; top passes setup at SS and hold at FF in both modes (sign-off slack, trial C) | runs/halyard_mre_clock_plan.rst |
| copy rate, rated node placement | at least 992 per 1,000 cycles | 1000 (spread placement 1000) | `test=workload`, bench check, CI |
| walk contexts | 12 to 24 | 24 (lower bound 9 at the 6-cycle node latency) | pipe unit testbench, doc/spec.rst |
| node read latency | at most 9 cycles, equal from every bank | 6 | island unit testbench (128,020 checks) |
| testbench | every run passes | 11 of 11 at every level | bench check, CI |
| coverage | 90% of lines and branches | top 100% and 99.8%, pipe 100% and 98.9%, count 100% and 99.4% | coverage check, CI |
| mutants | 85% of 30, 70% of 20 in control | top 93% and 100%, pipe 93% and 90%, count 100% and 95%; survivors and their reasons in doc/testbench.rst | mutants check (runs of 2026-12-26) |
| pipe utilization | 54% (outline at most 4,425 um2) | 53.5% placed, outline 4,375.6 um2 | `make check LEVEL=mre_pipe`, runs/signoff.csv |
| count utilization | 52% (outline at most 22,200 um2) | 51.5% placed, outline 22,116.3 um2 | runs/mre_count_merge.rst, runs/signoff.csv |
| channels between partitions | at most 12 um | 3.94, 3.94 and 4.01 um | `scripts/own/channels.sh` |
| scan | 8 chains per partition, 9 at the top | pipe 8 x 368-369, count 8 x 641-642, top 8 x 2,552 and 136; every chain flushed on the final netlists | `scripts/scan_flush.py` |
| clock insertion | partitions' port registers 350 ps within 25 ps at SS; the top's facing registers 320 ps within 25 ps after each partition's pin (derived in the specification, Clocks between levels) | pipe 335.7 ps, count 343.1 ps; top 312.1 to 317.2 ps | `scripts/own/insertion.sh` |
| SLVT share | at most 35% | pipe 8.5%, count 19.1%, top 11.0%; 13.0% overall | `scripts/own/vt_share.sh all` |
| idle power | at most 15% of full load, for the block | 7.97% for the block (top's own cells 15.2%, each pipe 6.0%, count 4.2%) | `scripts/own/power_idle.sh block` |
| four-state reset | no control output unknown after reset | passes (462 `clk` and 34 `pclk` samples) | `scripts/own/xcheck.sh` |
| static IR drop | 1% per partition, 2% top | pipe and count pass (clean build); top VDD 1.75% (12.2 mV), VSS 1.88% (13.2 mV) with every partition's current from its own run, 0.8 mV inside the limit on VSS | sign-off ir |
| flat timing across levels | closes at SS and FF | functional: setup -4.7 ps at SS (pipe 3's scan_out through the lockup latch ahead of the count), hold -3.9 ps at FF (dep3_handle into pipe 3); shift: hold -19.3 ps at FF (copy3_credit into pipe 3), trial C | `scripts/own/flat_timing.sh`, runs/halyard_mre_clock_plan.rst |
| setup and hold, both modes, extracted | no violation | pipe, count and top pass at SS, TT and FF (sign-off slack) | runs/halyard_mre_clock_plan.rst |
| DRC, LVS | clean | pipe and count pass (clean build); top passes DRC on the 173 of 864 windows that sign-off draws (the clean build failed with 38 M6.W.2 and 34 V7.M7.EN.1 in the M5 to M8 stacks); LVS passes at every level (metal traced to pins, no device deck) | runs/halyard_mre_clock_plan.rst |

Figures from placement use ideal clocks and estimated wires. The memory
models' timing is a typical-only view derated in the SDC, so slack next to
the memories is an estimate. runs/signoff.csv holds the figures recorded
with `--record` at commits 54b7f9a (pipe), 4ba0609 (count) and cfefbbc (top,
eco-13). The history of earlier layouts is in runs/.

## Status

- Closed: interface and specification, reference model, top-level testbench
  with eleven runs, RTL of every unit (frozen), constraints of both modes at
  every level with a budget for each partition interface, synthesis,
  floorplans, power grid, placement, scan stitching with a flush simulation,
  clock trees to one latency plan, global and detailed routes, an ECO stage,
  GDS and views of all three levels, `make handoff`, mutants and coverage in
  CI, and the project's own checks for the targets that `signoff` does not
  measure.
- Open: one clean `make signoff` of every level at one commit (the
  partitions' budgets changed after the clean build, so they are rebuilt
  then); flat timing (the lockup latch ahead of the count in functional
  mode, hold at FF on the feedthrough inputs into the partitions, and in
  shift mode on `copy3_credit`); release 1.0.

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
took 12 minutes in a clean clone (commit ae31d88).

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
| tb/ | top-level testbench, reference model, unit testbenches |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | floorplan check, scan flush, own checks (scripts/own/) and layout pictures |
| designs/, signoff/ | design descriptions and sign-off configurations |
| doc/ | specification, interface, constraints, testbench plan, review, integration notes |
| runs/ | run table, run records and layout pictures |
