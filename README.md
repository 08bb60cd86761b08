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
| core clock | 833 ps at SS | clean build (make signoff, commit 70ea052): pipe and count pass setup and hold at SS, TT and FF in both modes (signoff); the top passes hold everywhere and misses setup by 1.7 ps at SS on 4 of 8,815 endpoints (input ports through hold buffers) | runs/mre_pipe_route.rst, runs/halyard_mre_route.rst |
| copy rate, rated node placement | at least 992 per 1,000 cycles | 1000 (spread placement 1000) | `test=workload`, bench check, CI |
| walk contexts | 12 to 24 | 24 (lower bound 9 at the 6-cycle node latency) | pipe unit testbench, doc/spec.rst |
| node read latency | at most 9 cycles, equal from every bank | 6 | island unit testbench (128,020 checks) |
| testbench | every run passes | 11 of 11 at every level | bench check, CI |
| coverage | 90% of lines and branches | top 100% and 99.8%, pipe 100% and 98.9%, count 100% and 99.4% | coverage check, CI |
| mutants | 85% of 30, 70% of 20 in control | top 90% and 100%, pipe 93% and 90%, count 100% and 95% | mutants check, CI |
| pipe utilization | 54% | 53.5% (placed) | `make check LEVEL=mre_pipe` |
| count utilization | 52% | 51.5% (placed) | runs/mre_count_merge.rst |
| channels between partitions | at most 12 um | 3.94, 3.94 and 4.01 um (routed top, clean build) | `scripts/own/channels.sh`, runs/halyard_mre_route.rst |
| scan | 8 chains per partition, 9 at the top | pipe 8 x 368-369, count 8 x 641-642, top 8 x 2,552 and 136; every chain flushed on the final netlists of all three levels (clean build) | `scripts/scan_flush.py` |
| clock insertion at port registers | 350 ps within 25 ps at SS (the plan's 150 ps was not reachable) | clean build: pipe 335.7 ps, count 343.1 ps (own check passes), signoff clocks passes at all three levels; the top's registers facing each partition 259.9 to 280.6 ps after its clk pin (own check fails) | runs/halyard_mre_route.rst |
| SLVT share | at most 35% | clean build: pipe 8.5%, count 19.1%, top 10.7%; 13.0% overall | `scripts/own/vt_share.sh all` |
| idle power | at most 15% of full load | clean build: pipe 6.0%, count 4.2%, top 15.18% (fails) | `scripts/own/power_idle.sh` |
| four-state reset | no control output unknown after reset | passes (462 `clk` and 34 `pclk` samples) | `scripts/own/xcheck.sh` |
| static IR drop | 1% per partition, 2% top | clean build: pipe and count pass (signoff ir); top 1.88% (13.2 mV) with every partition's current and the paired M8 grid (signoff ir passes) | runs/halyard_mre_signoff.rst |
| flat timing across levels | closes at SS and FF | clean build: setup -37.6 ps at SS (functional, input port desc_data[44]); hold -2.6 ps at FF in both modes | `scripts/own/flat_timing.sh`, runs/halyard_mre_signoff.rst |
| setup and hold, both modes, extracted | no violation | clean build: pipe and count pass at SS, TT and FF (signoff); top: hold passes, setup -1.7 ps at SS on 4 endpoints | runs/halyard_mre_signoff.rst |
| DRC, LVS | clean | clean build: pipe and count DRC and LVS pass (metal traced to pins, no device deck); top LVS passes, DRC fails with 38 M6.W.2 and 34 V7.M7.EN.1 in the M5 to M8 stacks under the new M8 straps (173 of 864 windows drawn) | runs/halyard_mre_signoff.rst |

Commits: every figure marked "clean build" comes from `make signoff` in a
clean clone, last at commit 70ea052 (runs started at commit 3c2b582; each
stage was redone when the content of its inputs changed, so the partitions'
routes date from commit 3c2b582, their ECOs and everything after from
70ea052, and the top, first built in that clone, from synthesis at aa167db
and from its ECO at 70ea052). The sign-off runs of the clean build are
build/signoff/LEVEL of that clone: SIGNOFF PASS for the pipe and the count,
SIGNOFF FAIL for the top (failed: drc; ir and levels failed only on their
pending rows, which those runs passed and which are now removed; open:
slack); runs/halyard_mre_signoff.rst
gives the top's items. The project's own checks ran on the same databases
(scan flush and the top's own checks also from a second run beside the
make). runs/signoff.csv holds the figures recorded with `--record` at
commits 54b7f9a (pipe), 4ba0609 (count) and cfefbbc (top, eco-13); the
clean build's runs pass its record check (within 2%). Earlier layouts
(eco-6, eco-9, eco-13) are described in runs/. Bench, coverage and mutants also come from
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
- Open: on the top of the clean build, DRC (38 M6.W.2 and 34 V7.M7.EN.1
  markers in the M5 to M8 stacks under the new M8 straps), a 1.7 ps setup
  miss on input ports whose paths hold hold buffers, idle power (15.18%),
  its registers' insertion against the partitions' pins (260 to 281 ps,
  held back by the port registers behind two gate levels), and flat timing
  across levels (setup -37.6 ps, hold -2.6 ps). `make signoff` now runs
  from a clean checkout through every level to sign-off (the top's detailed
  route takes 68 minutes on 8 threads).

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
took 13 minutes in a clean clone (commit f20a61f), beside a build on most cores.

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
