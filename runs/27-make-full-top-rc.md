# Run 27: make full with the top on the fitted layer RC

`make full` was started on commit `eae1db8` in a clean clone with an empty
build. It is the first full run with the top flow's place, repair and route
on the fitted layer RC (runs/26). It ran over two sessions, resuming by
content hash, from the baselines to round 3, where the stop rule ended it.

## 1. Baselines

The three baseline seeds, judged flat at 850 ps (5% derate), are given in
the following table next to those of runs/24, which used the same blocks'
flow and the top on the platform RC.

| figure | seed 1 | seed 2 | seed 3 | mean | runs/24 mean |
|---|---|---|---|---|---|
| boundary setup TNS, func, slow (ps) | -496.1 | -329.2 | 0 | -275.1 | -269.7 |
| boundary setup TNS, half, slow (ps) | 0 | -13.1 | 0 | -4.4 | -959.1 |
| boundary hold violations, func / half, fast | 4 / 50 | 6 / 43 | 2 / 16 | | 0 |
| internal setup TNS, func, slow (ps) | -83.6 | -90.4 | -1,043.4 | -405.8 | -404.6 |
| standard-cell area (um2) | 18,898.7 | 18,918.5 | 18,681.0 | 18,832.7 | 19,043.6 |
| slew violations, slow | 54 | 44 | 43 | | |
| flight within 10%, slow / fast | 17.3% / 19.3% | 16.3% / 19.2% | 17.4% / 19.5% | | 10.1% to 13.7% / 11.7% to 15.5% |

Two things changed with the top's RC model.

- The divider's phase paths no longer lose setup in half (-4.4 ps mean
  against -959.1 ps). Seed 1's top now has 37 hold buffers where runs/24's
  had 780, most of which its repair after global route had put in.
- The baselines now miss hold. These are slice-to-core `u_bus.line_o`
  paths at fast (the endpoints of known issue 4), 16 to 50 of them in half,
  and one or two reset removal checks. The worst is -16.7 ps. The top's
  repair reads these paths through the partitions' timing views. Fewer
  top repeaters and hold buffers sit on these nets now, and which of them
  covered these paths before was not traced.

The setup targets become -110.0 ps (func) and -1.7 ps (half). The
per-endpoint spread of func setup slack, the rebudget's stop threshold, is
42.4 ps (runs/24: 52.1). Two seeds' extracted flights agree within 10% on
58.6% and 55.9% of the sinks (seed 1 against seeds 2 and 3, slow). Taken
the same way, runs/24 gives 50.6% and 52.5%.

## 2. Round 0

| bar | round 0 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 0 | 0 | met |
| boundary setup TNS, func (ps) | -1,423.3 | -110.0 or better | missed: 55 hub outputs to the chip ports |
| boundary setup TNS, half (ps) | -2,638.9 | -1.7 or better | missed: 159 hub responses into cores 3 and 0 |
| internal setup and hold TNS (ps) | 0 / 0 | -2,003.2 / 0 | met |
| slew violations, slow / fast | 24 / 3 | 65 / 30 | met |
| standard-cell / total area (um2) | 18,481.4 / 27,360.6 | 19,397.7 / 28,543.2 | met (-1.9% / -1.3%) |
| flight within 10%, slow / fast | 16.6% / 18.4% | 90% | missed |

The budget planned 629 hold fixes and listed no over-committed path. The
rebudget into round 1 found no coverable deficit and moved shares by up to
455.2 ps. The repeater map of baseline seed 1 (left) and round 0 (right)
is 27-baseline1-round0-a2-placement.png.

## 3. Round 1

| bar | round 1 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 0 | 0 | met |
| boundary setup TNS, func (ps) | 0 | -110.0 or better | met |
| boundary setup TNS, half (ps) | 0 | -1.7 or better | met |
| internal setup TNS, slow (ps) | -1,490.6 (216 endpoints inside the cores) | -2,003.2 or better | met |
| slew violations, slow / fast | 46 / 2 | 65 / 30 | met |
| standard-cell / total area (um2) | 18,246.0 / 27,125.1 | 19,397.7 / 28,543.2 | met (-3.1% / -2.1%) |
| flight within 10%, slow / fast | 16.5% / 19.0% | 90% | missed |
| over-committed paths in the round-1 budget | 162 (318 entries) | listed with reasons | listed |

Round 1 meets both setup bars and hold, against baselines whose half
target is -1.7 ps. The cores' own reports show -23.8 ps of slow setup and
-5.3 ps of fast hold. The DR-01 check of round 1 was not run.

## 4. Rounds 2 and 3

The rebudget moved shares by 455.2 ps into round 1, 192.4 ps into round 2
and 88.3 ps into round 3, and it called round 3 converged, so round 3 is
the round judged.

| bar | round 2 | round 3 | target | verdict, round 3 |
|---|---|---|---|---|
| boundary hold violations, all four | 0 | 0 (worst +4.7 ps) | 0 | met |
| boundary setup TNS, func (ps) | 0 | 0 | -110.0 or better | met |
| boundary setup TNS, half (ps) | 0 | 0 | -1.7 or better | met |
| internal setup TNS, slow (ps) | 0 | -1,297.2 (287 endpoints) | -2,003.2 or better | met |
| internal hold TNS, fast (ps) | 0 | 0 | 0 | met |
| slew violations, slow / fast | 18 / 2 | 22 / 2 | 65 / 30 | met |
| standard-cell / total area (um2) | 18,400.9 / 27,280.0 (-2.3% / -1.6%) | 18,348.6 / 27,227.7 (-2.6% / -1.7%) | 19,397.7 / 28,543.2 | met |
| flight within 10%, slow / fast | 16.4% / 18.4% | 17.0% / 18.3% | 90% | missed |
| over-committed paths in the round's budget | 102 (204 entries) | 64 (142 entries) | listed with reasons | listed |

Round 3's internal loss lies in the core, whose own report gives -21.7 ps
of slow setup and -1.4 ps of fast hold. The top placed 672 and 460
repeaters in its two repairs and 19 hold buffers. The over-committed
entries of round 3 are 130 `segment_over_share` and 12
`through_over_share`. Most of them (66 entries) are core-to-slice
`req_addr` paths of cores 0 to 2, in both modes. The repeater map of rounds 2 (left) and 3 (right)
is 27-round2-round3-a2-placement.png.

The DR-01 check passes on rounds 2 and 3: every path of each budget was
timed on the chip, at both corners in both modes, with no breach. Round
3's summary:

    frame         paths  timed    met    worst  breach  budget  judge  known
    func.fast      3577   3577   3577    243.7       0       0      0      0
    func.slow      3577   3577   3485     16.4       0       0      0      0
    half.fast      3581   3581   3581    351.1       0       0      0      0
    half.slow      3581   3581   3468     61.9       0       0      0      0
    invariants: PASS

Sign-off placement, routing and equiv pass on round 3's three masters,
each check in a run of its own (`signoff run --only`):

    core-equiv       PASS  equiv        6 of 6 items passed, 24 s
    core-placement   PASS  placement    4 of 4 items passed, 7 s
    core-routing     PASS  routing      4 of 4 items passed, 121 s
    l2slice-equiv    PASS  equiv        6 of 6 items passed, 12 s
    l2slice-placement PASS placement    4 of 4 items passed, 2 s
    l2slice-routing  PASS  routing      4 of 4 items passed, 9 s
    hub-equiv        PASS  equiv        6 of 6 items passed, 14 s
    hub-placement    PASS  placement    4 of 4 items passed, 4 s
    hub-routing      PASS  routing      4 of 4 items passed, 69 s

The other sign-off checks were not run, and signoff does not time the
hierarchy flat, which the judge does.

## 5. Not checked

- The hold misses of the baselines were not traced beyond their
  endpoints.
- Sign-off was not run on the baselines or on rounds 0 to 2.
