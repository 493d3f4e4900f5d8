# Run 27: make full with the top on the fitted layer RC

`make full` was started on commit `eae1db8` in a clean clone with an empty
build. It is the first full run with the top flow's place, repair and route
on the fitted layer RC (runs/26). This record gives the baselines and round
0 and 1. Rounds 2 and 3 were still to build when it was written.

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

## 4. Not checked

- Rounds 2 and 3 had not finished when this record was written; the stop rule decides after each.
- The hold misses of the baselines were not traced beyond their
  endpoints.
- Sign-off was not run on any master of this run.
