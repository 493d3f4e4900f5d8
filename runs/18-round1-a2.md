# Run 18: arrangement A2, the tool's round 1, judged flat

Round 1 was rebudgeted from round 0 (run 17) with the tool of commit
`5e7d97a`: the fitted export of run 16 (layer RC, clock entry load, pin
loads), shared clock paths per pair, case constants through top gates,
endpoint hold padding (DR-19), pads placed before donors move (DR-25) and
the stop spread of the baselines (43.4 ps). The rebudget took the latencies
and the partition-to-partition flight times as built from round 0's judge.

    python3 flow/run.py round --number 1 --cores 4

The export of commit `dc09a60` was written into the tool folder by hand
before the rebudget, because running the floorplan stages would have
budgeted round 0 again over the budget that was built (kept in
tool/round0-built). A first round-1 build, begun on estimated flight times,
was stopped after 26 minutes once the as-built flights were added. Blocks
took 12.4 min (slice), 38.6 min (hub) and 52.0 min (core), the top 11.5 min
and the judge 1.8 min.

The bars against the three baseline seeds of run 14 are given in the
following table (`judge.py compare`), with round 0 beside them.

| bar | round 0 | round 1 | baseline mean | target | round 1 |
|---|---|---|---|---|---|
| boundary hold violations, all four | 2 | 4 | 51.3 | 0 | missed |
| boundary setup TNS, func, slow (ps) | -5,980.5 | -1,633.8 | -2,484.0 | -993.6 or better | missed (-34%) |
| boundary setup TNS, half, slow (ps) | -7,036.2 | -98.5 | -192.9 | -77.2 or better | missed (-49%) |
| internal setup TNS, slow (ps) | -449.9 | -817.3 | -209.3 | -450.8 or better | missed |
| internal hold TNS | 0 | 0 | 0 | 0 | met |
| slew violations, slow / fast | 32 / 7 | 34 / 33 | 108.7 / 169.7 | 277 / 544 | met |
| standard-cell area (um2) | 18,842.0 | 18,493.8 | 18,704.8 | 19,266.0 | met (-1.1%) |
| total area (um2) | 27,721.1 | 27,372.9 | 27,583.9 | 28,411.4 | met |
| flight within 10%, slow / fast | 10.6% / 11.0% | 13.0% / 13.2% | | 90% | missed |

## Setup

Of the -1,633.8 ps in mode func, -1,579.4 ps lie on 46 outputs from the hub
to the chip's memory and I/O ports. The hub met its own SDC on them
(`mem_req_wdata_o[26]` with 85.4 ps of slack, its arrival at 794.8 ps),
while in the baselines, whose fixed split asks for the same outputs by
455 ps, they pass at the chip. The budget gave the hub too much: the
as-built flights that round 1 was budgeted on covered only nets between
partitions, and the hub's nets to the chip pins kept their estimate, 20 ps
against 60 to 74 ps extracted. Commit `1e54887` makes the judge measure
those nets too.

    u_hub > mem_req_wdata_o (46 outputs)   output setup  -1,579.4 ps, worst -74.6
    u_slice3 > u_hub (7 endpoints)                       -44.1 ps
    u_div_reg > u_core3 (half)                           -52.2 ps

In mode half the divider paths into the cores, -6,867 ps in round 0, fall
to two endpoints (-74.2 ps). Round 1 released no pad for them by case
analysis, because its budget gave the same hold share (112.1 ps, the real
half-mode need) with or without the release.

The internal setup misses sit in the four cores alike, 28 endpoints and
-204.3 ps each, where the baselines have 12 to 14 endpoints and -36.7 to
-75.4 ps. The cores' own flows report the same (-204.4 ps against -32.3 to
-71.3). The cause was not traced.

## Hold

The four misses are removal checks on slice 1's reset registers, the same
in both modes:

    u_sync_core_uc_q1/QN > u_slice1/core_rst_q$_DFF_PN0_/RESETN  removal  -9.9 ps (fast)
    u_sync_uncore_q1/QN > u_slice1/rst_q$_DFF_PN0_/RESETN        removal  -6.3 ps (fast)

No block log of rounds 0 and 1, nor of the seed-1 baseline, holds RSZ-0064,
so the blocks padded every endpoint that their SDCs asked for.

## Stop rule

The round-1 budget reported convergence (coverable deficit 20.1 ps against
the 43.4 ps spread), although its largest move was 570.2 ps: a share cut to
fit a room that the as-built figures shrank, on `u_core1/uc_phase_i`. Such
a cut means that round 0 was built on figures that did not hold, so commit
`1e54887` reports it as `moves.correction` and counts a round as converged
only when that is within the spread too. By that rule round 1 does not
converge, and round 2 was built.

## Sign-off of the round-1 masters

Each master passed `signoff run --only` placement, routing and equiv, each
in its own run (build/cluster_a2/p850/round1/signoff), as did those of
round 0 (build/cluster_a2/p850/round0/signoff): placement 4 of 4, routing
4 of 4 and equiv 6 of 6 items on core, l2slice and hub.

## Judged against its budget

The invariant check of review row DR-01 (`flow/judge/invariants.py run`,
build/dev_hold/inv-r1) timed all 3,577 budgeted paths of each mode in the
judge's sessions. It fails: 48 paths in func and 4 in half met their shares
in the harvest and still have negative slack at the chip.

    frame         paths  timed    met    worst  breach
    func.slow      3577   3577   3304    -74.6      48
    half.slow      3581   3581   3297    -52.2       4
      breach    -71.2  u_hub/mem_req_addr_o[0] > port:mem_req_addr_o\[0\]
      breach    -52.2  u_div_reg/QN > ... > _4_/Y > u_core3/uc_phase_i
      breach    -24.3  u_hub/fwd_rsp_valid_o[1] > u_slice1/fwd_rsp_valid_i

The func breaches but one are the hub's outputs to the chip pins, whose
flights were estimated (above). The divider paths pass through top gates,
whose delays the budget still takes from fixed figures, not as built.

## Budget pass at full size

The budget pass on A2 was timed again with the tool of commit `1e54887`,
into build/dev_hold/timing, while the round-2 blocks were building: export
24.3 s, demand of the core 15.7 s, estimate 10.0 s and budget 20.5 s. The
rebudget of round 1 into round 2 took 0.2 min (its stage log).

## Not checked

- Only seed 1 was built.
