# Run 09: arrangement A, the tool's round 1, judged flat

Round 1 was budgeted from round 0's harvest with the latencies as built of
the round-0 chip (runs/07):

    python3 flow/judge/judge.py asbuilt --judge build/cluster_a/round0/judge-top1b/judge.json \
      --floorplan build/cluster_a/tool/floorplan.json --out build/cluster_a/tool/asbuilt-round0/floorplan.json
    anglerfish rebudget --config configs/cluster_a.toml --work build/cluster_a/tool --round 0 \
      --floorplan build/cluster_a/tool/asbuilt-round0/floorplan.json

The rebudget took 17 s, with the code of commit `fb3c4da`. Its blocks were
built with seed 1 (slice 21 min, hub 47 min, core 72 min) and the top with
the same top flow as the three baselines of run 08 (commit `569a1db`).
Round 0 was assembled again with that top flow, so the figures below come
from one top flow throughout.

The judged figures are given in the following table beside the baseline
mean of run 08 (ps unless marked, 5% derate).

| figure | baseline mean (spread) | round 0 | round 1 | bar |
|---|---|---|---|---|
| boundary setup TNS, func, slow | -68,012.5 (84,779.2) | -69,034.2 | -10,158.9 | at most -27,205.0, met by round 1 |
| boundary setup TNS, half, slow | -51,804.7 (51,579.8) | -70,715.5 | -11,106.0 | at most -20,721.9, met by round 1 |
| boundary setup WNS, func, slow | -264.2 (15.8) | -198.0 | -72.1 | |
| boundary hold misses, all four | 734.7 | 790 | 1,528 | 0, not met |
| boundary hold WNS, func, fast | -71.6 (23.2) | -153.5 | -121.9 | |
| internal hold TNS, func, fast | 0 (0) | -1,404.4 | -403.0 | no worse, not met |
| internal setup TNS, func, slow | -271.5 (252.4) | -134.2 | -385.2 | at least -672.0, met |
| slew violations, func, slow | 3.7 (5) | 22 | 50 | at most 11, not met |
| standard-cell area (um2) | 19,057.4 (236.0) | 19,808.7 (+3.9%) | 19,357.2 (+1.6%) | +3%, met by round 1 |
| total area (um2) | 27,936.5 (236.0) | 28,687.8 (+2.7%) | 28,236.4 (+1.1%) | +3%, met |
| flight within 10%, slow / fast | 8.8% / 9.8% | 7.5% / 8.1% | 11.1% / 11.2% | 90%, not met |

Round 1 cut the boundary setup TNS by 85% (func) and 79% (half) against the
baseline mean, and its WNS by 192 ps. Both setup bars and both area bars
are met. The hold bar is not: the boundary hold misses doubled against the
baseline, 776 of them in func at the fast corner, and the internal hold and
slew bars are missed too.

The worst setup paths now run from the hub to the chip outputs:

    io_req_wdata_o[7]  -72.1  start u_hub/port_src_q[4][1]$_SDFFCE_PN0P_/QN

The 32 io_req_wdata_o endpoints hold -1,975.4 ps of it. The hold misses
run from the cores into the hub (163 endpoints, -2,277.8 ps) and into the
slices (108), and from the uncore reset synchronizer into both. The worst
ends on a slice's miss-buffer SRAM:

    u_slice1/mb_ctl/wd_in[2]  -121.9  start u_core1/u_bus.req_addr_o[4]$_DFFE_PP_/QN
 The top's hold repair left them ("Unable to
repair all hold checks within margin", RSZ-0064, 1,352 and 1,098 hold
buffers inserted), and round 1 asked the blocks for little hold delay (42
block hold fixes against 555 in round 0), so where the top could not pad,
nothing did. The blocks again missed their own hold budgets (core -98.3 ps,
slice -112.0 ps at the fast corner; slice hold repair inserted 7 buffers for
564 violating endpoints, on the miss-buffer SRAM pins whose paths also
miss setup). The hub's own setup misses sit on the chip-output paths
(-213.7 ps against its budget).

Most of these misses could be padded at their endpoints. Of the 776 func
misses at the fast corner, 632 have a slow-corner setup slack at the same
endpoint above 1.8 times the hold miss (the hold cell's slow-to-fast ratio),
and 144, nearly all in the hub, have not (680 and 43 in half). Round 1 sent
its hold shortfalls to the top nets (1,052 net fixes), but a top net that
feeds a setup-critical branch as well cannot be padded, and the blocks were
not asked to pad behind their ports. The next round must put such
shortfalls inside the capturing block.

Rebudget listed 3,426 unmet budgets: 2,663 segments whose round-0 delay is
above the new share, 711 through arcs, and 52 hold shortfalls that no
segment could take. It planned 1,052 hold fixes on top nets.

The flight estimate of round 1 (tool/round1/flight.json, with its planned
hold buffers) against the extracted top is binned in the following table
(sinks within 10% of all measured sinks).

| bin | slow | fast |
|---|---|---|
| hold buffers planned | 151 of 1,059 | 139 of 1,059 |
| no hold buffers planned | 211 of 2,197 | 225 of 2,197 |
| length 0 to 50 um | 116 of 1,017 | 105 of 1,017 |
| length 50 to 100 um | 240 of 1,944 | 246 of 1,944 |
| length 100 to 150 um | 4 of 261 | 8 of 261 |
| length 150 um and over | 2 of 34 | 5 of 34 |

On round 0, nets with planned hold buffers extracted a median of 113 ps
below the estimate, and a quarter of the other sinks came out 100 to 178 ps
above it: the top inserted its hold buffers where the blocks had left hold
misses, not where the budget planned them.

A second rebudget round was not built in this session.
