# Run 06: arrangement A, the tool's round 0, judged flat

The round-0 SDCs that anglerfish wrote from the floorplan of arrangement A
(after the chip-port delays were exported) were built through the same
block flows (seed 1), assembled by the same top flow and judged the same way
as the baseline of run 05 (`python3 flow/run.py variant --arrangement
cluster_a --name round0 --sdc round0`). The budget pass itself took 2.3 min
(export 0.5, demand 0.3 to 0.6 a master, estimate 0.2, budget 0.8). Block
flows took 74, 24 and 32 min and the top 51 min. Harvest then read the three
masters in 0.4 to 1.8 min. No rebudget round was built.

The judged figures are given beside the baseline's in the following table
(ps, 5% derate; judge.py compare against the single baseline seed).

| figure | baseline seed 1 | round 0 | bar |
|---|---|---|---|
| boundary setup TNS, func, slow | -52,747.3 | -94,875.0 | at most -21,098.9, not met |
| boundary setup TNS, half, slow | -49,949.0 | -79,626.3 | at most -19,979.6, not met |
| boundary setup WNS, func, slow | -271.1 | -196.4 | |
| boundary hold misses, all four | 747 | 251 | 0, not met |
| boundary hold WNS, func, fast | -80.7 | -143.5 | |
| internal hold TNS, func, fast | 0 | -1,803.7 | not met |
| slew violations, slow | 8 | 56 | not met |
| standard-cell area (um2) | 19,114.2 | 20,031.8 (+4.8%) | +3%, not met |
| flight within 10%, slow | 8.1% | 8.0% | 90%, not met |

Round 0 cut the boundary hold misses by two thirds but doubled the boundary
setup TNS, grew standard-cell area by 4.8% in hold buffers, and left
internal hold misses that the baseline did not have. No bar is met.

The setup misses are now mostly reset paths from the top's synchronizers:

    u_core3/u_bus.req_addr_o[16]$_DFFE_PP_/D  -196.4  start u_sync_uc_core_q1/QN

418 of the func misses start at u_sync_uncore_q1 or u_sync_uc_core_q1. The
worst hold miss runs from a core into its slice's miss buffer:

    u_slice1/mb_ctl/wd_in[3]  -143.5  start u_core1/u_bus.req_addr_o[5]$_DFFE_PP_/QN

The blocks missed their own round-0 budgets (core -54.8 ps slow setup and
-82.5 ps fast hold, slice -187.9 ps fast hold, hub -238.9 ps slow setup),
so the judged misses are where the budget asked for more than the block
flows delivered. The reset-synchronizer paths carry a latency from the clock
plan that is near 950 ps at every end, and the split gives the block end of
them little room. Neither cause has been worked through yet, and no fix went
into this run.
