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
| place-2 | mre_count | placement, merging bank queue | +0.6 register to register (spill head compare into the spill read) | | +18.0 ideal | 0 | not run | 43,396 | 51.7% | mre_count_merge.rst |
| place-3 | mre_count | placement, lanes-only merge, phase per bank | +9.0 register to register | | +18.2 ideal | 0 | not run | 40,848 | 51.5% | mre_count_merge.rst |
| place-2 | halyard_mre | placement, derived floorplan | -9.9 register to register; +59.0 input to register | -132 | +18 ideal | 0 | not run | 22,613 | | halyard_mre_place.rst |
| place-3 | halyard_mre | placement, one-hot island bank | +18.9 | 0 | +18 ideal | 0 | not run | 21,963 | | halyard_mre_place.rst |
| scan-1 | all | placement, chains stitched | pipe +63.8, count +1.3, top -31.4 (functional paths) | | | | | chains: pipe 8 x 368-369, count 8 x 641-642, top 8 x 2,545-2,546 and 136 | | below |
| place-4 | mre_pipe | placement, chains stitched (commit d1517b2) | +63.8 | 0 | ideal | 0 | not run | 8,676 | 53.5% | |
| place-4 | mre_count | placement, chains stitched (commit d1517b2) | +1.3 | 0 | ideal | 0 | not run | 40,876 | 51.5% | |
| place-4 | halyard_mre | placement, chains stitched (commit d1517b2) | +0.9 (register to register +2.8, input to register +50.1, register to output +26.2) | 0 | -6.9 ideal | 0 | not run | 22,035 | | halyard_mre_place.rst |
| cts-1 | mre_pipe | clock tree | +4.8 without the scan wire | | +9.4 FF | | | 10,251 (810 hold buffers) | | clock_tree.rst |
| grt-1 | mre_pipe | global route | +4.8 without the scan wire | -1,901 | -1.5 FF | 0 at 0.15 | | 10,333 | | clock_tree.rst |
| drt-1 | mre_pipe | detailed route, stopped | | | | | 261 after 5 iterations (7,483 at the first) | | | clock_tree.rst |
| grt-2 | mre_pipe | global route, channel blocked, memory clock buffers (commit 9196154) | +1.0 | 0 | +9.2 FF | 0 at 0.25 | | 12,518 (2,969 hold buffers) | | mre_pipe_route.rst |
| drt-2 | mre_pipe | detailed route | | | | | 9 after 6 passes, 0 after 11 stubborn-tile passes (6,266 at the first) | | | mre_pipe_route.rst |
| signoff-1 | mre_pipe | sign-off, detailed route clean (0 violations) | +8.4 | 0 | +7.8 FF | 0 | 0 (17,175 stock markers) | 11,957 placed | 63.9% | mre_pipe_signoff.rst |
| cts-1 | mre_count | clock tree | -140.7 (root gate enable) | -491 | +5.0 FF | | | 46,824 (4,108 hold buffers) | | clock_tree.rst |
| grt-1 | mre_count | global route | -145.1 (root gate enable) | -730 | -10.9 FF | 0 | | 47,185 | | clock_tree.rst |
| drt-1 | mre_count | detailed route | -16.3 extracted | -164 | | | 0 after 6 passes (13,198 at the first) | | | eco.rst |
| eco-3, swap-2 | mre_count | ECO and flavour swaps, finish, GDS, views | +2.4 | 0 | +6.4 FF | | 0 | 43,501 | | eco.rst |
| signoff-1 | mre_count | sign-off: setup and hold pass; 13 open nets (lvs, routing, parasitics), 2 scan inputs unbuffered, clock slew on 11 pins | | | | | | | | eco.rst |
| eco-2 to eco-5 | mre_pipe | ECO for the slew: did not route (DRT-1231, then 575 markers) | | | | | | | | eco.rst |
| signoff-2 | mre_pipe | sign-off OPEN, 26 checks pass, gate-level simulation among them; slew open | +8.4 | 0 | +7.8 FF | 0 | 0 | | | eco.rst, mre_pipe_signoff.rst |
| cts-1 | halyard_mre | clock tree, partition trunk, hold repair only | -188.7 | -11,401 | -49.6 FF | | | 28,414 (4,809 hold buffers) | | halyard_mre_route.rst |
| grt-1 | halyard_mre | global route | -203.4 | -20,820 | -17.9 FF | 0 | | 28,637 | | halyard_mre_route.rst |
| drt-1 | halyard_mre | detailed route, finish, GDS (no ECO) | -146.3 extracted | -11,998 | -15.4 FF | | 0 after 11 passes | | | halyard_mre_route.rst |
| signoff-1 | halyard_mre | sign-off, partial (no DRC, power, IR, gate-level): FAIL, 12 pass; structure, equiv, crossings, electrical, slack, clocks fail | -146.4 | | -15.3 FF | | routing passes | | | halyard_mre_signoff.rst |
| eco-6 | mre_pipe | ECO routed to the technology's rules: 3 buffers, 5 nets, 0 markers in 11 minutes | +8.5 | 0 | +7.7 FF | | 0 | 12,521 | | eco.rst |
| signoff-3 | mre_pipe | sign-off PASS, 27 checks | +8.5 | 0 | +7.7 FF | | 0 | | | eco.rst, signoff.csv |
| eco-8, swap-4 | mre_count | ECO with port buffers, flavour swaps applied by master | +0.2 | 0 | +6.5 FF | | 0 | 43,504 | | eco.rst |
| signoff-2 | mre_count | sign-off OPEN, 26 checks pass, LVS and routing among them; clocks open on one leaf | | | | | 0 | | | eco.rst |
| cts-3 | halyard_mre | second layout: port band, gates of eight flops or more, lockups on the trunk, leaf balance, setup repair | -2.0 | -4.6 | +3.4 FF | | | 27,903 (3,839 hold buffers) | | halyard_mre_route.rst |
| grt-3 | halyard_mre | global route | -43.5 | -151 | +5.1 FF | 0 | | 28,333 | | halyard_mre_route.rst |
| drt-3 | halyard_mre | detailed route on 11 cores, finish from the routed database, GDS (no ECO) | | | | | 10 after 64 passes | | | halyard_mre_route.rst |
| signoff-2 | halyard_mre | full sign-off: FAIL, 21 pass; setup passes; hold, slew, routing, LVS, DRC, IR, levels, record fail or open | passes | | -16.0 FF | | 10 | | | halyard_mre_signoff.rst |
| grt-b15 | mre_pipe | global route, RTL of commit 0c5b4cd | +0.3 | 0 | +10.0 FF | 0 | | 12,603 | | departure_backlog.rst |
| signoff-b15 | mre_pipe | sign-off PASS, 29 checks | +7.5 | 0 | +5.8 FF | 0 | 0 | 7,848 synthesized | | departure_backlog.rst |
| grt-b15 | mre_count | global route, RTL of commit 0c5b4cd | -3.6 | -12.5 | +10.0 FF | 0 | | 47,000 | | departure_backlog.rst |
| signoff-b15 | mre_count | sign-off FAIL, 27 pass; slack (one endpoint) and clock slew (96.9 ps at TT on 3 pins) fail | -0.2 | -0.2 | +6.4 FF | 0 | 0 | 38,490 synthesized | | departure_backlog.rst |
| signoff-b15b | mre_count | sign-off PASS, 29 checks, after the ECO's leaf split and swap margin | +1.3 | 0 | +6.4 FF | 0 | 0 | 38,490 synthesized | | departure_backlog.rst |
| cts-b15 | halyard_mre | clock tree, RTL of commit 0c5b4cd; repair stopped | -221.9 (root gate enables, island) | -35,106 | | | | 32,097 placed | | departure_backlog.rst |
| cts-b15b | halyard_mre | clock tree and its repair, RTL of commit 94f0cfe | -31.8 (count free_ready inputs) | -2,355 | -27.4 FF | | | 43,564 | | departure_backlog.rst |
| grt-b15b | halyard_mre | global route, RTL of commit 94f0cfe | -49.7 (count free_ready inputs); -36.0 island | -2,140 | +9.0 FF | 0 | | 44,371 | | departure_backlog.rst |
| signoff-b16 | mre_pipe | `make signoff RECORD=1` at commit 3b88bd9: SIGNOFF PASS, 28 checks, own checks and scan flush pass | +7.5 | 0 | +5.8 FF | 0 | 0 | | | departure_backlog.rst, signoff.csv |
| signoff-b16 | mre_count | the same run: SIGNOFF PASS, 28 checks, own checks and scan flush pass | +1.3 | 0 | +6.4 FF | 0 | 0 | | | departure_backlog.rst, signoff.csv |
| drt-b15b | halyard_mre | detailed route of grt-b15b on 11 threads, stopped in the sixth pass after 4 hours | | | | | 1,650 after 5 passes (26,864 at the first) | 37,874 standard cells | | departure_backlog.rst, halyard_mre_grt.png |
| trials b16d to b16h | halyard_mre | global placement changed for the top alone, judged at placement and after the tree: density 0.55; 0.50 with routability passes; padding on the departure buffers; a 50% blockage over the strip beside the count partition, kept and removed after global placement | -311.0, -161.3, as built, detailed placement unfinished, -380.0 before repair (root gate of the intake; -99.2 in the build) | | | | | | strip's densest windows 52-55% after the tree with the removed blockage (84-86% in the build) | departure_backlog.rst |
| cts-b17 | halyard_mre | the tree of grt-b15b's placement again, with the top's own scan flops strung in clock tree order after it (commit 5fd794c): repair after the tree found 1,155 hold endpoints (5,731 before) and added 1,992 hold buffers | -31.8 (count free_ready inputs) | -201 | +6.0 FF | | | 31,815 standard cells (37,067 before) | | departure_backlog.rst |
| grt-b17 | halyard_mre | global route of cts-b17; densest 20 um windows beside the count 85 to 87% (91 to 93% in grt-b15b) | -49.6 (count free_ready inputs) | -2,010 | +10.0 FF | 0 | | 32,097 standard cells (37,874 before) | | departure_backlog.rst |
| drt-b17 | halyard_mre | detailed route of grt-b17 on 11 threads, stopped at 60% of its first pass after 23 minutes: 13,241 markers (13,646 at the same point in drt-b15b), so the strip's density and not the hold buffers set the pace | | | | | 13,241 at 60% of the first pass | | | departure_backlog.rst |
| trial b17a | halyard_mre | a 60% ceiling over the strip (x 168 to 225 um, y 55 to 185 um) for global placement alone, chains in clock tree order, 4 threads from global placement: densest windows 47% after placement and 63% after the tree (69% and 86% before); -216.7 ps before repair at u_apb_core.u_clock_gate.u_icg/ENA (reset synchronizer into the root gates), -13.1 ps after it; 1,055 hold endpoints, 755 buffers | -13.1 (island buffer ranks) | -369 | +10.0 FF | | | | | departure_backlog.rst |
| cts-b18 | halyard_mre | the top from its grid step with the strip ceiling (commit f84c3c8), 11 threads: -216.7 ps before the repair after the tree (root gate enables from the reset synchronizer), -13.9 ps after it; 1,054 hold endpoints, 755 buffers; densest windows 62 to 64% | -13.9 (island buffer ranks) | -445 | +9.5 FF | | | 32,542 standard cells | | departure_backlog.rst |
| grt-b18 | halyard_mre | global route of cts-b18 (runs/halyard_mre_grt.png) | -50.5 (free_event[2] into the apb_core root gate enable and the free counter; the repair had ended at -28.9 on free_ready[3], before legalization and the incremental route) | -1,990 | +10.0 FF | 0 | | 32,733 standard cells | | departure_backlog.rst |
| drt-b18 | halyard_mre | detailed route of grt-b18 on 11 threads: 20,406 markers after the first pass (33 minutes) and 6,173 after the second (49 minutes), against 26,864 and 9,300 in drt-b15b; stopped at the start of the third pass | | | | | 6,173 after 2 passes | | | departure_backlog.rst |
| trial b19 | halyard_mre | the ceiling over the island's whole area (x 168 to 320 um, y 50 to 190 um, commit 2321bdc, 11 threads): global placement -51.2 ps on ideal clocks (+14.4 with the strip ceiling), placement -5.1 ps, 10 um windows after the tree at most 84% and only beside the intake (98% in the corridors beside the first memories in cts-b18), -228.9 ps before the repair after the tree (intake root gate enable); that repair had not finished after 49 minutes and was stopped, and the flow went back to the strip ceiling (e43f5f9) | -228.9 before repair | -35,490 | | | | | | departure_backlog.rst |
| drt-s18 | halyard_mre | the top rebuilt by make from its grid step at commit bc79d86 (the flow of commit f84c3c8), 11 threads: global placement, tree, repair and global route gave grt-b18's figures again (-50.5 ps, +10.0 ps FF, no overflow); detailed route 20,406, 6,173, 5,108 , 2,158 and 1,692 markers after passes one to five (33, 49, 41, 46 and about 45 minutes); stopped in the sixth at the end of the session | | | | | 1,692 after 5 passes | | | departure_backlog.rst |
| grt-adj (trial) | halyard_mre | grt-b18's placement routed globally again with layer adjustments of 0.55 (M2), 0.5 (M3), 0.4 (M4), 0.3 (M5) and 0.25 (M6, M7) in place of 0.25, 4 threads, guides only (no repair, no detailed route): the first routing overflowed, and after 28 extra iterations none was left; 509,454 um of wire against 455,437 um at 0.25, 5.5 minutes | | | | 0 | | | | departure_backlog.rst |
| make-s19 | mre_pipe, mre_count | every level rebuilt from synthesis on a new machine (build folder b20, flow of commit bc57939); the partitions signed off by `make signoff RECORD=1` at commit 7aa8995: SIGNOFF PASS at both (28 checks), scan flush and own checks pass, the figures of 3b88bd9 again | pipe +7.5, count +1.3 | 0 | pipe +5.8, count +6.4 FF | 0 | 0 | | | departure_backlog.rst |
| grt-s19 | halyard_mre | the top in the same run, global route at 0.55 (M2), 0.5 (M3), 0.4 (M4), 0.3 (M5), 0.25 (M6, M7): tree as cts-b18 (-13.9 after its repair), 504,237 um of wire, 989 s (runs/halyard_mre_grt.png) | -138.4 (u_intake root gate enable; free_ready inputs -72 to -94) | -2,716 | -7.8 FF | 0 | | 33,840 standard cells | | departure_backlog.rst |
| grt-g1 (trial) | halyard_mre | cts.odb of grt-s19 routed globally at 0.4 (M2, M3), 0.3 (M4), 0.25 (M5 to M7) with the stage's repair, 4 threads: 479,805 um of wire | -40.2 (free_ready[3]) | -1,137 | +3.5 FF | 0 | | | | departure_backlog.rst |
| drt-s19 | halyard_mre | detailed route of grt-s19 in the same run, 11 threads, 8,344 s: 13,982, 2,267, 1,720, 93 and 30 markers after passes one to five (23, 37, 32, 19 and 12 minutes), then 28 down to 12 in passes of seconds to 8 minutes; the 12 left are signal nets against the VSS grid on M5 and M6 at the die's south edge; the ECO that followed was stopped at its start at the end of the session | | | | | 12 after 18 passes | | | departure_backlog.rst |
| drt-g1 (trial) | halyard_mre | detailed route of grt-g1 on 4 threads: 16,565 markers after the first pass (59 minutes); stopped in its second pass | | | | | 16,565 after 1 pass | | | departure_backlog.rst |
| make-9fc01fd | halyard_mre | `make signoff` from a clean checkout of commit 9fc01fd: the top's last ECO round stops the build (FLW-0067), exit 2, no finish, GDS, views or sign-off of the top | -20.7 after the ECO | | +7.4 FF | | 39 slew violations | | | departure_backlog.rst |
| make-s20 | mre_pipe, mre_count | every level rebuilt from synthesis on a new machine (build folder b21, flow of commit 9fc01fd) by the commands of `make signoff`; detailed routes 7,692 s (pipe) and 7,368 s (count) on eight threads; sign-off runs not made | pipe +7.5, count +2.1 on the ECO's extraction | 0 | pipe +8.1, count +6.4 FF | 0 | 0 | | | departure_backlog.rst |
| cts-s20 | halyard_mre | the top's tree in the same rebuild, 11 threads: -216.7 before the repair after the tree and -13.9 after it (2,314 s), as in cts-b18 | -13.9 | -445 | +9.5 FF | | | 39,037 | | departure_backlog.rst |
| grt-s20 | halyard_mre | global route of cts-s20 with the flow of 9fc01fd (0.55, 0.5, 0.4, 0.3, 0.25 on M2 to M7), 11 threads, 2,496 s: the same adjustments as grt-s19 but a different result on this machine; its detailed route was started and stopped at the end of the session | -56.4 (count partition outputs into the intake's credit counters, u_intake.credit[0][6]) | -1,764 | -14.5 FF (island arrival registers into the request buffers) | 0 | | 39,781 | | departure_backlog.rst |
| make-s21 | mre_pipe, mre_count | `make signoff RECORD=1` at commit bd94788 on build b21: SIGNOFF PASS at both partitions (28 checks each), scan flush of eight chains each and own checks pass, the figures of 3b88bd9 and 7aa8995 again | pipe +7.5, count +2.1 on the ECO's extraction | 0 | pipe +8.1, count +6.4 FF | 0 | 0 | | | departure_backlog.rst |
| grt-v3 (trial) | halyard_mre | cts.odb of cts-s20 through the global route stage step by step, 4 threads: -40.7 after the first setup repair, -56.4 after legalization and reroute, -40.6 after a second setup repair (only the count's free_ready inputs; next path -0.2) | -40.6 (free_ready[3]) | | -14.5 FF | 0 | | | | departure_backlog.rst |
| drt-s21 | halyard_mre | detailed route of grt-s20 in make-s21, 11 threads: 13,918, 2,491, 1,747 and 130 markers after passes one to four, 110 part-way through the fifth when the session ended after four hours; no ECO | | | | | 110 in pass 5 | | | departure_backlog.rst |
| make-s22 | all | every level rebuilt from synthesis on a new machine (build b22); partitions by the commands of `make signoff`, detailed routes 9,868 s (pipe) and 9,538 s (count) on eight threads, ECOs as in b21; then `make signoff RECORD=1` at commit dbe1584: top placed (+2.2 ps ideal, 31,947 cells, 62.7%), tree -216.7 before its repair, stopped in that repair at the end of the working time | pipe +7.5, count +2.1 on the ECO's extraction; top -216.7 before repair | | pipe +8.1, count +6.4 FF | 0 | 0 | top 31,947 placed | top 62.7% | departure_backlog.rst |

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

## Scan chains

`flow/scan_stitch.tcl` orders each level's scan flops along a serpentine and
cuts balanced chains during placement. The pipe has 2,950 scan flops in 8
chains of 368 and 369, the count partition 5,135 in 8 chains of 641 and 642.
The top's chains 0 to 7 run through 427 to 432 of its own flops, a DLLx1
lockup latch ahead of each partition and the partitions' chain k, 2,545 to
2,546 flops in all, and chain 8 holds the 136 `pclk` flops. The four
synchronizer first stages stay off the chains. `make scan-flush` passed at
every level from zero, one and random starts; the case that drops one flop
from pipe chain 3 was rejected. Placement after stitching gave +63.8 ps
(pipe), +1.3 ps (count) and -31.4 ps (top, before the island change) on
functional paths.

## Function

In the clean-clone run of `make ci` (commit be0d224), every level passed the
bench (11 runs), coverage (lines 100%, branches 98.9 to 99.8%) and mutants
(top 27 of 30 and 20 of 20, pipe 28 of 30 and 18 of 20, count 30 of 30 and 19
of 20). The survivors change only power (root gates held open), a latency
that the specification does not bound (allocator focus, the bank's update
cancel), or a held value that no valid reads (`fwd_handle` bit 13).

## Not run

Detailed routing to the end, GDS, views from routed databases, extraction,
DRC, LVS, IR drop with the workload's power and the full sign-off runs of
every level; the top's clock tree and routing; flat timing.
| eco-9 | mre_count | ECO with the clock detour check: the late leaf routed again on the same path round two memories | +0.2 | 0 | +6.5 FF | | 0 | 43,504 | | eco.rst |
| signoff-3 | mre_count | sign-off OPEN with --record, 26 checks pass; clocks open on the same leaf (171 ps slew at TT) | | | | | 0 | | | eco.rst |
| eco-10 | halyard_mre | first top ECO on drt-3: grid edits, marker nets rerouted, hold and slew repair; stopped on one new marker at a strap end | | | | | 1 | | | eco.rst |
| eco-11 | halyard_mre | every channel strap end cut back; 192 nets routed | 0.0 | 0 | -3.2 FF | | 0 | 28,413 | | eco.rst |
| signoff-4 | halyard_mre | sign-off on eco-11: routing, LVS, electrical pass; hold -3.2 ps, M6.W.2 1,127 (M6 patches), 2 V7.M7.EN.1, VDD 3.38% and VSS 3.47% | 0.0 | | -3.2 FF | | 0 | | | eco.rst |
| eco-12 | halyard_mre | M6 patches and partial stacks redone, three ECO rounds (the last gave two hold endpoints a buffer each), flavour round | 0.0 | 0 | +6.1 FF | | 0 | 28,422 | | eco.rst |
| cts-4a | halyard_mre | third layout's grid, padding behind the gates on BUFx4, top registers padded to 350 ps after the partition pins | -70.0 | -750 | +3.2 FF | | | 28,373 (4,323 hold buffers) | | halyard_mre_route.rst |
| cts-4b | halyard_mre | as cts-4a without the last register padding | -1.1 | -2 | +3.2 FF | | | 27,958 (3,927 hold buffers) | | halyard_mre_route.rst |
| grt-4b | halyard_mre | global route of cts-4b | -24.6 | -61 | +10.0 FF | 0 | | 28,256 | | halyard_mre_route.rst |
| drt-4b | halyard_mre | detailed route of grt-4b on 7 threads, stopped after 2 hours 10 minutes | | | | | 6 from the 17th pass (8,946 at the first) | | | halyard_mre_route.rst |
| drt-4c | halyard_mre | detailed route of grt-4b on 10 threads, stopped after 18 passes (commit cfefbbc), 1 hour 41 minutes | | | | | 6 after 18 passes (8,946 at the first) | | | halyard_mre_route.rst |
| eco-13 | halyard_mre | two ECO rounds on drt-4c (marker nets, 55 hold endpoints with a buffer of their own, strap cut only on straps of 20 um or more), flavour round, finish, GDS | 0.0 | 0 | +2.7 FF | | 0 | 28,475 | | halyard_mre_route.rst |
| eco-10 (attempts) | mre_count | the late leaf's driver moved to its registers: nine orders of move, route and repair, none completed (GRT-0703, FLW-0080) | | | | | | | | eco.rst |
| signoff-6 | halyard_mre | full sign-off on eco-13 without the partitions' runs under build/signoff: DRC, LVS, routing, electrical, clocks, hold pass; setup -1.2 ps on free_ready[3]; drop read without the partitions' current | -1.2 | | +2.7 FF | | 0 | | | halyard_mre_signoff.rst |
| signoff-7 | halyard_mre | drop only, with the partitions' own runs: VDD 2.48%, VSS 2.62% at u_count | | | | | | | | halyard_mre_signoff.rst |
| signoff-8 | halyard_mre | sign-off OPEN with --record on eco-13, 26 checks pass; open: slack (-1.2 ps on free_ready[3]), ir (2.48% and 2.62%), levels (count OPEN) | -1.2 | | +2.7 FF | | 0 | | | halyard_mre_signoff.rst |
| ir-trials | halyard_mre | the top's grid rebuilt on eco-13 with M8 straps paired across the count's middle row, drop only (trial database, signal routes unchanged): VDD 1.75%, VSS 1.88% with the committed pairs | | | | | | | | halyard_mre_signoff.rst |
| cts-clean | mre_count | clock tree of the clean build (commit c3dd495): four leaf buffers moved to their registers | | | | | | | | eco.rst |
| clocks-clean | mre_count | `signoff run --only clocks` on the clean build's count after its ECO: every clock item passes (slew 46.3 ps at TT, port skew 27.8 ps at SS) | +1.9 flow | 0 | +6.2 FF flow | | | 43,450 | | eco.rst |
| make-signoff (clean) | all | `make signoff` from a clean clone, commits 3c2b582 to 7d6e803: count to GDS and views; pipe's route stops after 12 passes with 4 markers, its ECO with 69 (FLW-0066); top not reached | | | | | pipe 69 after the ECO | | | mre_pipe_route.rst |
| make-signoff (clean, aa167db) | mre_pipe, mre_count | `make signoff` from a clean clone at commit aa167db, stages redone when their inputs changed (count from its ECO, pipe from its ECO): pipe ECO routes clean on its second attempt after a DRT-1231 stop; both partitions SIGNOFF PASS (28 checks) and pass their own checks (scan flush, idle power 6.0% and 4.2%, SLVT 8.5% and 19.1%, port insertion 335.7 and 343.1 ps) | pipe +12.3 flow | 0 | pipe +7.3 FF flow | | 0 | pipe 11,948, count 43,434 | | mre_pipe_route.rst |
| eco-14 (clean) | halyard_mre | the clean build's top: route 18 passes (22 markers), ECO stops on GRT-0703 and then on 5 markers at VSS stubs under the south pipes, both mended (0b8d172, 70ea052); rounds 582 to 0 markers, flavour round | 0.0 flow | | +6.1 FF flow | 0 | 0 | 28,958 | | halyard_mre_route.rst |
| make-signoff (clean, 70ea052) | all | `make signoff` from a clean clone through every level: pipe and count SIGNOFF PASS; top SIGNOFF FAIL (drc: 38 M6.W.2, 34 V7.M7.EN.1; slack -1.7 ps open; ir 1.88% passes); own checks: idle 15.18%, insertion 260 to 281 ps, flat -37.6 ps and -2.6 ps fail | -1.7 (top) | -3.0 | +6.1 FF flow | | top 72 deck markers | | | halyard_mre_signoff.rst |
| trial A | halyard_mre | grid of commit e5515d1 (every M5 to M8 stack on its shared rows) with the clean build's tree, from synthesis to GDS in a trial root on the clean build's partitions: route 5,000 s on 7 threads, 20 markers; ECO 144 cells; sign-off DRC only | 0.0 flow | 0 | +6.0 FF flow | 0 | DRC passes (173 of 864 windows) | 22,470 | | halyard_mre_clock_plan.rst |
| trial B | halyard_mre | grid of e5515d1 and the latency plan of ab263b4 (input registers 75 ps early, facing registers at about 315 ps): global route -34.8 ps (free event leaf), route 5,248 s on 6 threads, 11 markers; ECO -45.7 to 0.0 ps with one rerun after DRT-1231 | 0.0 flow | 0 | +6.1 FF flow | 0 | DRC passes (173 of 864 windows) | 22,301 | | halyard_mre_clock_plan.rst |
| signoff-B | halyard_mre | full sign-off on trial B: SIGNOFF FAIL, 28 passed, DRC, LVS, IR (1.75% and 1.88%), routing and electrical among them; failed: slack only on its obsolete pending row, clocks on the input registers' port skew (then listed under [[timing.offset]]) and on 60.5 ps of clock slew at TT on one pin; a second run of slack and clocks with the listing: slack passes, clocks fails on the slew alone | passes | | passes | | DRC passes (173 of 864 windows) | | | halyard_mre_clock_plan.rst |
| trial C | halyard_mre | trial B's ECO database through the flavour round of commit 71e70dc (register clock pins over 63 ps at SS): one clock buffer to SLVT, finish, GDS | 0.0 flow | 0 | +6.1 FF flow | 0 | DRC passes (173 of 864 windows) | 22,301 | | halyard_mre_clock_plan.rst |
| signoff-C | halyard_mre | full sign-off on trial C with the input registers listed: SIGNOFF PASS, 30 checks passed (DRC on 173 of 864 windows, LVS, IR, slack, clocks among them); the bench, coverage and mutants items on the testbench of commit 7802f0d | passes | | passes | | | | | halyard_mre_clock_plan.rst |
| views-1 | mre_pipe, mre_count | views of the clean build in progress checked against the partitions' own timing: write_timing_model drops the 5% derates (dep_handle[6] hold 134.9 ps in the view, 149.6 ps derated), counts the data inputs' driving cell, and flat shift timing left 2,949 of 2,950 pipe scan inputs untimed; all fixed in the flow and the flat check | | | | | | | | views_flat.rst |
| make-signoff (clean, 1961c5f) | mre_pipe, mre_count | `make signoff RECORD=1` from clean clones, the last at commit 1961c5f; each stage redone when its inputs changed (commits f8d5684, cb3b4dc and 1961c5f share every partition input but the ECO's first round, whose change of cb3b4dc left the pipe's ECO database unchanged): pipe route 3,915 s (0 markers after 7 stubborn-tile passes), count ECO stopped once on GRT-0703 at a buffer removal (fixed in cb3b4dc); both SIGNOFF PASS with 28 checks, the pipe testbench among the gate-level runs; own checks pass (scan flush of 8 chains each, SLVT 8.7% and 19.1%, insertion 336.6 and 340.1 ps, idle 6.0% each pipe, 4.2% count) | pipe +7.5, count +0.2 | 0 | pipe +5.8, count +4.9 FF | 0 | 0 | pipe 12,044, count 43,638 | | signoff.csv |
| grt-9pads (clean, cb3b4dc) | halyard_mre | the clean build's top to global route on the new partitions' views, nine root pads: facing registers 295 ps after the pins (trunks 59 ps later than estimated), free event chain 53 ps after the mean; route stopped after 3 minutes | -65.4 | -444.6 | +8.8 FF | 0 | | 28,812 | | halyard_mre_clock_plan.rst |
| grt-11pads (clean, 1961c5f) | halyard_mre | eleven root pads: facing registers 391 to 397 ps after the pins; free_ready into the count and the free counter fail; detailed route on 11 threads went on (18 passes) | -26.7 | -154.2 | +6.0 FF | 0 | | 28,895 | | halyard_mre_clock_plan.rst |
| grt-10pads (trial) | halyard_mre | ten root pads on the same placement, 4 threads: facing registers 313 to 316 ps after the pins, both count boundary paths positive; the free event registers into the free counter fail (launch 142 ps after capture) | -68.9 | -688.1 | +4.5 FF | 0 | | 28,898 | | halyard_mre_clock_plan.rst |
| drt/eco-1 (clean, 1961c5f) | halyard_mre | the eleven-pad top routed in 7,063 s on 11 threads (18 passes, 15 markers), ECO round 1 in 2,077 s (201 cells, 338 nets, 0 markers); round 2 stopped unfinished | -10.8 (free_ready into the count) | -33.5 | +1.7 FF | | 0 | | | halyard_mre_clock_plan.rst |
| eco-pad (clean, 1dd0375) | halyard_mre | the ECO adds one pad to the count's trunk (free_ready -9.8 to +15.5 ps, set_ready 49.9 to 21.6 ps); rounds 1,824 s and 908 s; sign-off 28 passed, clocks failed (TT clock slew 60.2 ps on a rehung leaf, port skew of free_event[3]); flat hold -4.3 ps at FF on dep3_handle | +2.7 | 0 | +6.1 FF | | 0 | 22,621 placed | | halyard_mre_clock_plan.rst |
| eco-split (clean, c6ea030) | halyard_mre | leaf split fed from the leaf's output, 19 hold buffers at partition inputs; free counter -3.7 ps (free event registers 30 ps later), the flavour round's +1.7 ps came from a pin swap that it does not apply | -3.7 | -3.7 | +6.3 FF | | 0 | 22,632 placed | | halyard_mre_clock_plan.rst |
| make-signoff (clean, 0ccc126) | all | `make signoff RECORD=1` in a clean clone: the partitions as in 1961c5f (byte for byte), the top's ECO with the split buffer fed from the leaf driver's input (round 1 1,264 s, 214 cells, 361 nets, 0 markers); its first top ECO session was killed by the out-of-memory killer beside other runs, so the top was built with `make gds views LEVEL=halyard_mre` and signed off with the commands of make signoff's last step. SIGNOFF PASS at all three levels (top 29 checks, partitions 28 each); every own check passes, flat timing (setup +0.2 ps SS, hold +0.8 ps FF, both modes), insertion (pipes 343.0 to 362.8 ps, count 339.8 ps), block idle power 8.08%, scan flush of 9, 8 and 8 chains | top +2.7, pipe +7.5, count +0.2 | 0 | top +6.2, pipe +5.8, count +4.9 FF | 0 | 0 | top 22,618 placed | | halyard_mre_clock_plan.rst, signoff.csv |
| check-top (clean, 0ccc126) | halyard_mre | `make check` on the build's placement: 8 failures, all from the pipes' 1.5 um edge rule, which predates the port band (4.86 um); with the rule at 5.0 um, 0 failures, and `make check-cases` rejects every bad case | | | | | | | | |
| flat-slew (0ccc126) | halyard_mre | flat timing of the release 1.0 build with the kit's slew and load limits read: 52 pins over 320 ps at SS (4 at FF), all on nets across a partition boundary (push_data into four pipes, fwd_handle at 30 to 43 fF, init_done at 43 fF); the views carry no pin limits, so neither the top's repair nor its sign-off saw them | | | | | | | | halyard_mre_boundary.rst |
| make-signoff (0ccc126 folder, d81f6d1) | all | the top's ECO rerun at d206c31 with buffers at 220 partition pins (round 1 2,024 s, 506 cells, 780 nets, 0 markers), then `make signoff RECORD=1` at d81f6d1: SIGNOFF PASS at all three levels (top 29 checks); own checks pass but flat timing: 0 pins over the slew limit, hold -0.5 ps at FF on desc_valid (the flat reference register 12.8 ps earlier than the top's) | top +4.9 | 0 | top +6.1 FF; flat -0.5 | 0 | 0 | top 22,915 | | halyard_mre_boundary.rst |
| make-signoff (release 1.1, 9e99f4d) | all | the top's ECO rerun at 9e99f4d in a copy of the 0ccc126 build folder (pin buffers and one hold buffer behind desc_valid; 507 cells, 782 nets, 0 markers), then `make signoff RECORD=1` at 9e99f4d: SIGNOFF PASS at all three levels (top 29 checks, partitions 28 each), every own check passes: flat timing setup +0.2 ps SS, hold +3.8 ps FF, no pin over a slew or load limit; insertion pipes 346.2 to 369.0 ps, count 340.1 ps; block idle 8.06%; SLVT 13.0%; scan flush of 9, 8 and 8 chains; IR VDD 1.75%, VSS 1.88% | top +5.0, pipe +7.5, count +0.2 | 0 | top +6.1, pipe +5.8, count +4.9 FF | 0 | 0 | top 22,916 | | halyard_mre_boundary.rst, signoff.csv |
