# Halyard-MRE

Halyard-MRE is the shared-buffer multicast replication engine of a 32-port
100GbE switch with four egress pipes. It takes one multicast descriptor per
cycle from the traffic manager, reads the packet's group entry, walks one
replication list in each selected pipe and sends one copy descriptor per port
and replication ID. It counts the copies of every packet and returns the
handle to the buffer manager when the last copy has departed. The block is
built in ASAP7 for 1.2 GHz at the SS corner as one top level (`halyard_mre`)
with four pipe partitions (`mre_pipe`) and one count partition (`mre_count`).

![Top level after detailed route](runs/halyard_mre_final.png)

The design is **not signed off**. The pipe partition is signed off
(SIGNOFF PASS, 27 checks). The count partition's recorded run is OPEN: 26
checks pass, and one clock leaf of 11 port registers, routed round two
memories, stands open; the clean build's count, whose tree step moves that
leaf's buffer to its registers, passes every clock item (runs/eco.rst) and
has no full run yet. The top level's third layout, routed and mended by its ECO
stage (eco-13), passes DRC, LVS, routing, electrical, clocks and hold at
every corner in sign-off; setup misses by 1.2 ps on one feedthrough
(`free_ready[3]` into the count partition), and the static drop reads
2.48% and 2.62% against 2% with every partition's current
(runs/halyard_mre_signoff.rst, runs 6 to 8; the recorded run 8 is SIGNOFF
OPEN with 26 checks passed).
Known misses stand in signoff/pending. The flow has since changed for two
of the top's: its M8 straps lie in pairs across the count's middle row, a
grid that reads 1.75% and 1.88% when rebuilt on eco-13, and the partitions'
timing views are timed on their routed SPEF, which the old views were up to
265 ps short of (runs/halyard_mre_signoff.rst). No top has been built with
them yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 833 ps at SS | pipe and count pass setup and hold at SS, TT and FF in both modes (signoff); top (eco-13) passes hold everywhere and misses setup by 1.2 ps at SS on one feedthrough | runs/eco.rst, runs/halyard_mre_signoff.rst |
| copy rate, rated node placement | at least 992 per 1,000 cycles | 1000 (spread placement 1000) | `test=workload`, bench check, CI |
| walk contexts | 12 to 24 | 24 (lower bound 9 at the 6-cycle node latency) | pipe unit testbench, doc/spec.rst |
| node read latency | at most 9 cycles, equal from every bank | 6 | island unit testbench (128,020 checks) |
| testbench | every run passes | 11 of 11 at every level | bench check, CI |
| coverage | 90% of lines and branches | top 100% and 99.8%, pipe 100% and 98.9%, count 100% and 99.4% | coverage check, CI |
| mutants | 85% of 30, 70% of 20 in control | top 90% and 100%, pipe 93% and 90%, count 100% and 95% | mutants check, CI |
| pipe utilization | 54% | 53.5% (placed) | `make check LEVEL=mre_pipe` |
| count utilization | 52% | 51.5% (placed) | runs/mre_count_merge.rst |
| channels between partitions | at most 12 um | 3.94, 3.94 and 4.01 um (routed top, eco-13) | `scripts/own/channels.sh`, runs/halyard_mre_signoff.rst |
| scan | 8 chains per partition, 9 at the top | pipe 8 x 368-369, count 8 x 641-642, top 9 chains; every chain flushed on the final netlists of all three levels | `scripts/scan_flush.py`, runs/halyard_mre_signoff.rst |
| clock insertion at port registers | 350 ps within 25 ps at SS (the plan's 150 ps was not reachable) | pipe 334.6 ps, count 346.2 ps (own check passes); count's signoff clocks failed on 11 port registers of one leaf (eco-9) and passes on the clean build (slew 46.3 ps, port skew 27.8 ps at SS); top registers 263 to 294 ps after each partition's clk pin (own check fails, eco-13), signoff clocks passes at the top | runs/eco.rst, runs/halyard_mre_route.rst |
| SLVT share | at most 35% | pipe 8.4%, count 19.0%, top 10.9%; 13.0% overall (final databases, top eco-13) | `scripts/own/vt_share.sh all` |
| idle power | at most 15% of full load | pipe 6.0%, count 4.3%, top 15.2% (final netlists, top eco-13; the top fails; 17.5% on the second layout) | `scripts/own/power_idle.sh` |
| four-state reset | no control output unknown after reset | passes (462 `clk` and 34 `pclk` samples) | `scripts/own/xcheck.sh` |
| static IR drop | 1% per partition, 2% top | pipe and count pass (signoff ir); top VDD 2.48%, VSS 2.62% at the count partition with every partition's current (signoff ir, eco-13); the paired M8 grid rebuilt on eco-13 reads 1.75% and 1.88% (signoff ir, trial, not a layout) | runs/halyard_mre_signoff.rst |
| flat timing across levels | closes at SS and FF | setup -79.1 ps at SS (functional), hold -9.3 ps at FF (shift); functional hold at FF passes (+2.7 ps), top eco-13 | `scripts/own/flat_timing.sh`, runs/halyard_mre_signoff.rst |
| setup and hold, both modes, extracted | no violation | pipe and count pass at SS, TT and FF (signoff); top (eco-13): hold passes, setup -1.2 ps at SS on `free_ready[3]` | runs/eco.rst, runs/halyard_mre_signoff.rst |
| DRC, LVS | clean | pipe and count: DRC and LVS pass (metal traced to pins, no device deck); top (eco-13): DRC passes on the 173 windows that sign-off draws of 864, LVS passes | runs/halyard_mre_signoff.rst |

Commits: the pipe partition's routed database used the flow and RTL of
commit 9196154, and its ECO (eco-6), finish, views and GDS the ECO scripts
of commit 54b7f9a before their port-buffer step. The count partition's tree
and global route used the flow of commit b617fe7, its detailed route that of
57aae00, and its ECO (eco-9), finish, views and GDS the ECO scripts as
first committed in 49d1a83. The top's second layout, from synthesis to detailed route
(r3), used the flow of commit a6ade02, and its ECO (eco-12) the ECO
scripts as they grew to commit 22f18a1. The top's third layout, from its power grid to its
global route, used the flow of commit 4ba0609; it was routed in detail with the pass limit of
commit cfefbbc, and mended (eco-13), finished and streamed with the ECO
scripts of cfefbbc (which apply the grid edits of 22f18a1 to it) plus a
leaf-driver step that found nothing to move at the top and was not
committed; runs/eco.rst and runs/halyard_mre_route.rst give the rounds. All used the frozen RTL. The sign-off runs recorded in
runs/signoff.csv were made at commits 54b7f9a (pipe), 4ba0609 (count) and
cfefbbc (top, eco-13, with the partitions' own runs under build/signoff);
runs were started by hand with the Makefile's environment. `make signoff`
has been run from a clean clone (commits 3c2b582 to 7d6e803, each stage
redone when its inputs changed): the count partition was built to GDS and
views, the pipe partition's ECO stopped with 69 router markers
(runs/mre_pipe_route.rst), and the top was not reached. Bench, coverage and mutants also come from
`make ci` in a clean clone. Figures from placement use ideal
clocks and estimated wires; the memory
models' timing is a typical-only view derated in the SDC, so slack next to
the memories is an estimate.

## Status

- Closed: interface and specification, reference model, top-level testbench
  with eleven runs, RTL of every unit (frozen), constraints of both modes at
  every level, synthesis, floorplans, power grid, placement, scan stitching
  with a flush simulation, clock trees, global and detailed routes of all
  three levels, GDS of all three, the partitions' hand-off views from their
  routed databases, an ECO stage, mutants and coverage in CI, and the
  project's own checks for the targets that `signoff` does not measure.
- Open: on the top, the static drop (2.48% and 2.62%
  on eco-13; the new grid is not yet built into a layout), one 1.2 ps setup
  miss on a feedthrough, its idle power (15.2%) and its registers' insertion
  against the partitions' pins, which the port registers behind two gate
  levels hold back; flat timing across levels; `make signoff` from a clean
  checkout, which stops at the pipe's ECO (69 router markers after its port
  buffer at `scan_en`) and has not reached the top (whose detailed route
  alone takes 1 hour 41 minutes on 10 threads).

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
took 12 minutes in a clean clone (commit 44aaa67), beside a build on most cores.

Stages of one level: `make synth|floorplan|pdn|gpl|place|cts|grt|route|eco|finish|gds|views
LEVEL=NAME`. Each stage writes a database under build/NAME/ and is redone
when the content of its inputs changes. `make scan-flush` and
`make own-checks` run the project's own checks on a level, and
`make signoff` builds every level to GDS and runs `signoff` with those
checks on each. It builds the two partitions side by side (cores 0 to 6 and
7 to 13), signs them off while the top is built, and signs off the top last,
since the top's run counts the partitions' power from their own runs.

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
