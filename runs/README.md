# Runs

Each row is one run that decided something. Slack figures are at SS with 5%
derates and ideal clocks until a clock tree is built. Areas are standard-cell
area over the core.

| run | level | stage reached | WNS (ps) | TNS (ps) | hold (ps) | overflow | DRC | cells | utilization | record |
|---|---|---|---|---|---|---|---|---|---|---|
| first synthesis | all | synthesis | | | | | | top 14,864, pipe 7,848, count 31,300 | | below |
| place-1 | mre_pipe | placement | -237.8 (scan feedthrough); +149.0 register to register | -1,890 | +18.1 ideal | 0 | not run | 8,686 | 52.4% | mre_pipe_place.rst |
| place-1 | mre_count | placement | -257.8 (scan feedthrough); +78.9 register to register | -2,001 | +17.7 ideal | 0 | not run | 33,555 | 50.7% | |
| place-1 | halyard_mre | placement | -617.6 (scan feedthrough); -29.5 register to register; -170.3 input to register | -8,083 | +18.6 ideal | 0 | not run | 25,899 | 40.4% | |

## First synthesis

The first synthesis of every level, with `WALK_CONTEXTS` at 16, gave the top
14,693 cells of its own, the pipe 6,368 and the count partition 30,937. The
plan estimated 12,000, 21,000 and 20,000. The pipe's unit testbench showed that
9 contexts already reach the copy rate at the node latency of 6 cycles, so the
lower bound is 9. The total stays far below the estimate of 116,000 at any
value, so the rule of the specification takes the value nearest it, 24. The
pipe then has 7,848 cells.

The worst paths before placement were the island's grant into its request
buffer entries (+113 ps at the top), `free_ready` into the free lanes of the
count partition (+2 ps through six logic levels) and the response tag into the
expander (+395 ps in the pipe). The free lanes were rebuilt so that
`free_ready` reaches only load enables (+54 ps on that path alone).

## Not run

Clock trees, routing, extraction, DRC, LVS, power and the full sign-off runs.
The scan chains are not stitched, so every level shows the `scan_in` to
`scan_out` wire of the RTL as its worst path, and the top's partition views
come from placed partitions without a clock tree.
