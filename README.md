# Halyard-MRE

Halyard-MRE is the shared-buffer multicast replication engine of a 32-port
100GbE switch with four egress pipes. It takes one multicast descriptor per
cycle from the traffic manager, reads the packet's group entry, walks one
replication list in each selected pipe and sends one copy descriptor per port
and replication ID. It counts the copies of every packet and returns the
handle to the buffer manager when the last copy has departed. The block is
built in ASAP7 for 1.2 GHz at the SS corner as one top level (`halyard_mre`)
with four pipe partitions (`mre_pipe`) and one count partition (`mre_count`).

![Top level after placement](runs/halyard_mre_place.png)

The design is **not signed off**. It has been placed at every level with ideal
clocks; the clock trees, routing, GDS and the full sign-off runs have not been
made yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 833 ps at SS | pipe: register to register +149 ps; count: +79 ps; top: -30 ps (placed, ideal clocks) | `make place`, runs/README.md, commit of this landing |
| copy rate, rated node placement | at least 992 per 1,000 cycles | 1000 (spread placement 1000) | `test=workload`, bench check |
| walk contexts | 12 to 24 | 24 (lower bound 9 at the 6-cycle node latency) | pipe unit testbench, doc/spec.rst |
| node read latency | at most 9 cycles, equal from every bank | 6 | island unit testbench |
| pipe utilization | 54% | 52.4% | `make place LEVEL=mre_pipe` |
| count utilization | 52% | 50.7% | `make place LEVEL=mre_count` |
| SLVT share | at most 35% | pipe 11.2%, count 20.5%, top 9.7% (placed) | `make place` |
| cells at synthesis | estimate 116,000 in all | top 14,864 own, pipe 7,848 (x4), count 31,300; 77,556 in all | `make synth` |
| channels between partitions | at most 12 um | not met at the top yet (die sized from the first estimate) | runs/halyard_mre_place.png |
| static IR drop | 1% per partition, 2% top | estimates only, before the tree: pipe 0.39%, count 0.13%, top 0.41% | `make place` |
| idle power | at most 15% of full load | not measured | |
| flat timing across levels | closes at SS and FF | not run | |
| setup and hold, both modes, extracted | no violation | not run | |

Figures from placement use ideal clocks and estimated wires.

## Status

- Closed: interface and specification, reference model, top-level testbench
  with ten runs, RTL of every unit, constraints of both modes at every level,
  synthesis, floorplan, power grid and placement of every level.
- Open: one testbench run fails (`test=random,seed=1`, listed in tb/pending),
  mutants and coverage wait for a fully passing testbench, scan stitching,
  clock trees, routing, GDS, hand-off views after routing, and the project's
  own sign-off scripts.

## Using it

Tools: `signoff` (the project's sign-off command), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

The test command, which continuous integration runs:

    make ci

It runs `signoff run --only lock,design,bench` at every level, takes the pipe
partition from RTL to placement with the floorplan check, shows that the
check rejects the bad cases in tests/cases, and runs `signoff run --early` on
every level.

Stages of one level: `make synth|floorplan|pdn|gpl|place|views LEVEL=NAME`.
Each stage writes a database under build/NAME/ and is redone when the content
of its inputs changes.

## Layout of the repository

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| macros/ | behavioural models of the four memory macros |
| tb/ | top-level testbench, reference model, unit testbenches |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | floorplan check and layout pictures |
| designs/, signoff/ | design descriptions and sign-off configurations |
| doc/ | specification, interface, constraints, testbench plan, review, integration notes |
| runs/ | run table, run records and layout pictures |
