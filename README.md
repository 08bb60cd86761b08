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
(SIGNOFF PASS, 27 checks) after an ECO that mended the slew on one net, and
its own checks and scan flush pass on its final netlist. The count
partition meets setup and hold at every corner after its ECO; its sign-off
run of this layout is recorded in runs/eco.rst. The top level was built a
second time from synthesis with port buffers beside the pipes, fewer clock
gates and a balanced register tree, and routed; its record is
runs/halyard_mre_route.rst and its sign-off runs/halyard_mre_signoff.rst.
Known misses stand in signoff/pending.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 833 ps at SS | pipe +8.4 ps setup, +7.8 ps hold at FF (signoff slack passes); count: signoff slack passes at every corner in both modes (flow +2.4 ps setup, +6.4 ps hold at FF); top -146.4 ps setup at SS, -15.3 ps hold at FF (signoff; clock gates clocked early) | runs/eco.rst, runs/halyard_mre_signoff.rst |
| copy rate, rated node placement | at least 992 per 1,000 cycles | 1000 (spread placement 1000) | `test=workload`, bench check, CI |
| walk contexts | 12 to 24 | 24 (lower bound 9 at the 6-cycle node latency) | pipe unit testbench, doc/spec.rst |
| node read latency | at most 9 cycles, equal from every bank | 6 | island unit testbench (128,020 checks) |
| testbench | every run passes | 11 of 11 at every level | bench check, CI |
| coverage | 90% of lines and branches | top 100% and 99.8%, pipe 100% and 98.9%, count 100% and 99.4% | coverage check, CI |
| mutants | 85% of 30, 70% of 20 in control | top 90% and 100%, pipe 93% and 90%, count 100% and 95% | mutants check, CI |
| pipe utilization | 54% | 53.5% (placed) | `make check LEVEL=mre_pipe` |
| count utilization | 52% | 51.5% (placed) | runs/mre_count_merge.rst |
| channels between partitions | at most 12 um | 3.94 and 4.00 um | `scripts/own/channels.sh`, runs/halyard_mre_place.rst |
| scan | 8 chains per partition, 9 at the top | pipe 8 x 368-369, count 8 x 641-642, top 8 x 2,545-2,546 plus 136 on `pclk`; every chain flushed | `make scan-flush` |
| clock insertion at port registers | 350 ps within 25 ps at SS (the plan's 150 ps was not reachable) | pipe 358 ps mean, port register skew 14 ps (signoff clocks passes); count 335 ps mean (304 to 376) routed, signoff clocks fails on 11 port registers of one leaf (165 ps slew at TT); top 667 ps mean (640 to 720) routed, against the partitions' pins (351 to 370 ps) plus 350 | runs/mre_pipe_signoff.rst, runs/eco.rst, runs/halyard_mre_route.rst |
| SLVT share | at most 35% | pipe 12.4%, count 21.2%, top 16.8%; 17.2% overall (placed or synthesized) | `scripts/own/vt_share.sh all` |
| idle power | at most 15% of full load | pipe 6.7% (global route), count 10.2% (placed), top 6.7% (placed); not run on the routed netlists | `scripts/own/power_idle.sh` |
| four-state reset | no control output unknown after reset | passes (462 `clk` and 34 `pclk` samples) | `scripts/own/xcheck.sh` |
| static IR drop | 1% per partition, 2% top | pipe 0.17% on the workload (signoff ir), count passes (signoff ir); top 0.43% estimated before the tree | runs/mre_pipe_signoff.rst, runs/eco.rst, `make place` |
| flat timing across levels | closes at SS and FF | not run on the routed levels | `scripts/own/flat_timing.sh` |
| setup and hold, both modes, extracted | no violation | pipe and count pass at SS, TT and FF in signoff; top misses 344 setup and 67 hold endpoints (signoff) | runs/eco.rst, runs/halyard_mre_route.rst |
| DRC, LVS | clean | pipe: DRC and LVS pass (metal traced to pins, no device deck); count: DRC passes, LVS fails on 13 open nets; top: LVS passes, DRC not run | runs/mre_pipe_signoff.rst, runs/eco.rst |

Commits: the count partition's tree and global route used the flow of
commit b617fe7; its detailed route, ECO (eco-3, swap-2), finish and views,
and the top's placement, tree, routes and finish used the flow of commit
57aae00 (the top's finish read its routed database, with no ECO); all used
the frozen RTL (runs/eco.rst, runs/halyard_mre_route.rst); the partitions'
sign-off runs of this session used those databases at commit a65c0d2. The
pipe's routed database and its first sign-off run used the flow and RTL of
commit 9196154;
the placements of every level with stitched chains are from commit d1517b2;
bench, coverage and mutants come from `make ci` in a clean clone at commits
be0d224 and 9196154; the count partition's clock tree and global route
(cts-1, grt-1) were run while those scripts were written, before their
first commit (cfeaedc). Figures from placement use ideal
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
- Open: the pipe's slew on 8 pins (its ECO did not route, runs/eco.rst); the
  count partition's 13 open nets and two unbuffered scan inputs; the top's
  clock tree skew and the setup and hold misses that follow from it; the
  top's full sign-off run with DRC, its ECO and hand-off of figures; flat
  timing across levels and the own checks on the routed top.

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
took 13 minutes in a clean clone.

Stages of one level: `make synth|floorplan|pdn|gpl|place|cts|grt|route|eco|finish|gds|views
LEVEL=NAME`. Each stage writes a database under build/NAME/ and is redone
when the content of its inputs changes. `make scan-flush` and
`make own-checks` run the project's own checks on a level, and
`make signoff` builds every level to GDS and runs `signoff` with those
checks on each.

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
