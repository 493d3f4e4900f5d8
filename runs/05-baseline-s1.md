# Run 05: arrangement A, fixed-split baseline, seed 1, judged flat

The fixed-split SDCs (anglerfish/baseline.py at 850 ps) were built through
the block flows of all three masters (seed 1), assembled by the top flow and
judged flat by flow/judge/judge.py in fresh sta processes, one per corner and
mode (`python3 flow/run.py variant --arrangement cluster_a --name baseline-s1
--sdc baseline --seed 1`). The judge took 2.1 min. Block flows took 70, 14
and 47 min (core, slice, hub) and the top 42 min.

The top needed two fixes before it routed: the incremental global route
after repair overflowed an edge counter (GRT-0229), and top hold repair ran
out of buffers (RSZ-0060) at a fifth of the top's own cells. Both are in the
top flow now and apply to every variant.

The judge's figures are given in the following table (ps, 5% derate).

| mode | corner | boundary setup WNS | TNS | misses | boundary hold WNS | misses |
|---|---|---|---|---|---|---|
| func | slow | -271.1 | -52,747.3 | 1,054 | -15.6 | 13 |
| func | fast | -2.3 | -2.3 | 1 | -80.7 | 342 |
| half | slow | -264.7 | -49,949.0 | 800 | -27.8 | 35 |
| half | fast | 7.8 | 0 | 0 | -70.6 | 357 |

Internal setup WNS was -3.9 ps (92 endpoints, -167.2 ps TNS) at the slow
corner and internal hold met. Total cell area was 27,993.3 um2, 19,114.2 um2
of it standard cells. There were 8 slew violations at the slow corner.

The worst setup misses are chip outputs driven by the hub
(`mem_req_wdata_o[20]` at -271.1 ps), and most misses run from the top's
reset synchronizers into the hub and the cores (200 from u_sync_core_q1 and
155 from u_sync_uncore_q1 into the hub). Most fast hold misses run from
slices into the hub (128 from u_slice2).

Period check: the rule asks for a baseline boundary WNS of 5 to 10% of the
period, 42.5 to 85 ps at 850 ps. The baseline's is -271.1 ps, 31.9% of the
period. The period is not chosen twice, so both figures stand. The worst
paths are the chip-port and reset-synchronizer paths, which the fixed split
does not budget from the clock plan.

The flight estimate fell within 10% of the extracted top-level delay on 264
of 3,256 sinks at the slow corner (8.1%) and 283 at the fast corner. This
baseline was judged once. Seeds 2 and 3, and so the spread of these figures,
are not built.
