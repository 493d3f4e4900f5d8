# Run 20: make full on arrangement A2 from an empty build

`make full` was run from a clean clone with an empty build folder, on the
machine of this run (15 cores). It was first started on commit `be142f4`
and stopped after 64 minutes, before any block flow ended, once the
reduced chip had shown that the block SDCs took their reference skew across
both corners (runs/21). It was started again on commit `847870f`, which
takes the skew per corner and lets a rebudget donor keep the rerun spread.
The floorplan stages, whose inputs had not changed, were taken from the
first start by their content keys. Export, demand, estimate and budget ran
again, and every block flow started afresh.

    make full        # in the clone, build/ empty at the first start

The top floorplan rebuilt to the manifest's DEF byte for byte.

## 1. Wall time

Twelve block flows ran side by side on five cores each, and the rounds
three flows on five cores each, with the reduced configuration and CI
beside them for part of the time.

| part | wall time |
|---|---|
| block floorplan views (three masters side by side) | 3.6 min |
| top floorplan | 1.4 min |
| export, demand, estimate, budget and baseline | 1.6 min |
| three baselines and round 0 side by side: slice, hub and core flows | 28 to 31, 78 to 91 and 120 to 126 min |
| top assembly and flat judge, each | 17 to 19 and 2.4 to 2.9 min |
| harvest, as-built figures and rebudget of round 0 | 2.4, 0.0 and 0.2 min |

## 2. Baselines

The judged baselines are given in the following table (ps, 5% derate, slow
corner for setup and fast for hold unless named).

| figure | seed 1 | seed 2 | seed 3 | mean | spread |
|---|---|---|---|---|---|
| boundary setup TNS, func | -667.9 | -1,039.5 | -198.6 | -635.3 | 840.9 |
| boundary setup TNS, half | -4,640.3 | -4,437.6 | -10,250.4 | -6,442.8 | 5,812.8 |
| boundary setup WNS, func / half | -71.7 / -76.3 | -67.8 / -72.4 | -32.7 / -83.8 | | |
| boundary hold violations, all four | 0 | 1 | 0 | 0.3 | 1 |
| internal setup TNS, func | -95.3 | -310.0 | -156.8 | -187.4 | 214.7 |
| slew violations, slow / fast | 172 / 146 | 102 / 82 | 85 / 23 | | |
| standard-cell area (um2) | 18,945.2 | 19,039.9 | 19,123.3 | 19,036.1 | 178.1 |
| total area (um2) | 27,824.3 | 27,919.0 | 28,002.4 | 27,915.2 | 178.1 |
| flight within 10%, slow / fast | 10.7% / 12.6% | 12.6% / 14.1% | 11.2% / 12.6% | | |

Against runs/14, whose block SDCs carried the skew across corners, the
boundary hold misses fell from 4 to 96 a seed to 0 or 1, and func setup TNS
from a mean of -2,484.0 to -635.3 ps. Half-mode setup TNS grew from -192.9
to -6,442.8 ps, almost all of it on the divider's phase paths into the
cores (seed 1: 133 endpoints and -3,919.0 ps from `u_div_reg` into core 3).
The worse mode's boundary WNS averages 77.5 ps, 9.1% of 850 ps, inside the
period rule's window. The per-endpoint spread of func setup slack
(`judge.py spread`) is 40.7 ps, against 43.4 ps in runs/14.

## 3. Round 0

The round-0 budget lists no unmet path and plans 538 hold fixes, 23.2 ns
in all. The largest are the divider's phase input of core 1 in mode half
(275.4 ps at fast, 388.0 ps of setup at slow) and the cores' reset inputs
(128.5 to 186.8 ps). The bars against the three baselines are given in the
following table (`judge.py compare`).

| bar | round 0 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 0 | 0 | met |
| boundary setup TNS, func (ps) | -3,313.0 | -254.1 or better | missed |
| boundary setup TNS, half (ps) | -6,158.5 | -2,577.1 or better | missed (-4%) |
| internal setup TNS, slow (ps) | -3,552.9 | -524.7 or better | missed |
| slew violations, slow / fast | 30 / 118 | 259 / 269 | met |
| standard-cell area (um2) | 18,656.6 | 19,607.2 | met (-2.0%) |
| total area (um2) | 27,535.8 | 28,752.7 | met |
| flight within 10%, slow / fast | 13.6% / 14.7% | 90% | missed |

The setup misses fall in three groups:

    u_hub > chip outputs      func  66 endpoints  -3,071.6 ps  worst -138.5
    u_div_reg > u_core3       half 121 endpoints  -3,078.0 ps  worst  -36.5
    u_div_reg > u_core2       half 113 endpoints  -2,113.2 ps  worst  -28.2

The hub's outputs to the chip pins and the divider's paths through the
top gates were budgeted on estimated flights. Round 1 takes them as built.
The internal misses are the cores' own. Each core's final report shows
-877.5 ps at slow (-30.3 ps in baseline seed 1), the hub's -2,742.1 ps
(-12,136.1 ps) and the slice's -25.6 ps (-310.5 ps). Why the cores lost
internal setup was not traced. The round-0 SDC asks each core to pad
its reset and phase inputs by up to 275 ps at fast.

The placement picture of the round-0 top is 20-round0-a2-placement.png.

## 4. Rebudget into round 1

The rebudget took round 0's latencies and flight times as built and a
guard and spread of 40.7 ps. It found no coverable deficit, but cut shares
by up to 525.5 ps (`correction`) to fit rooms that the as-built flights had
shrunk, so round 1 is not converged. It plans one hold fix (16.8 ps) and
lists 200 segments and 3 through arcs as over their share.

    round1: largest move 525.5 ps, moving

## 5. Sign-off of the round-0 masters

Each master passed `signoff run --only` placement, routing and equiv, each
in its own run and folder (build/cluster_a2/p850/round0/signoff).

| master | placement | routing | equiv |
|---|---|---|---|
| core | PASS, 4 of 4 | PASS, 4 of 4 | PASS, 6 of 6 |
| l2slice | PASS, 4 of 4 | PASS, 4 of 4 | PASS, 6 of 6 |
| hub | PASS, 4 of 4 | PASS, 4 of 4 | PASS, 6 of 6 |

## 6. Round 1

Round 1's blocks took 12.9 min (slice), 33.0 min (hub) and 51.7 min (core),
the top 11.5 min and the judge 2.5 min. The bars against the three
baselines are given in the following table (`judge.py compare`).

| bar | round 0 | round 1 | target | round 1 verdict |
|---|---|---|---|---|
| boundary hold violations, all four | 0 | 2 | 0 | missed |
| boundary setup TNS, func (ps) | -3,313.0 | -1,648.3 | -254.1 or better | missed (2.6 times the baseline mean) |
| boundary setup TNS, half (ps) | -6,158.5 | -163.9 | -2,577.1 or better | met (97% below the mean) |
| internal setup TNS, slow (ps) | -3,552.9 | -43.2 | -524.7 or better | met |
| internal hold TNS, fast (ps) | 0 | -26.4 | 0 | missed |
| slew violations, slow / fast | 30 / 118 | 125 / 132 | 259 / 269 | met |
| standard-cell area (um2) | 18,656.6 | 18,533.6 | 19,607.2 | met (-2.6%) |
| total area (um2) | 27,535.8 | 27,412.7 | 28,752.7 | met (-1.8%) |
| flight within 10%, slow / fast | 13.6% / 14.7% | 13.9% / 15.7% | 90% | missed |

The as-built flights of the hub's outputs to the chip pins and of the
divider's paths through the top gates took most of round 0's loss back.
What is left in func lies on the hub's outputs to the memory port and on
slice 3's responses into the hub:

    u_hub > chip outputs      func  49 endpoints  -1,432.7 ps  worst -65.8
    u_slice3 > u_hub          func  35 endpoints    -212.7 ps  worst -17.7
    u_div_reg > u_core3       half  20 endpoints    -163.9 ps  worst -15.3

The hub met its own SDC better than in round 0 (slow TNS -1,478.9 ps
against -2,742.1 ps in its final report), and the core closed to -113.1 ps
(-877.5 ps in round 0). The two boundary hold misses are the same removal
check in each mode, from the uncore reset synchronizer into slice 1's reset
register (-3.6 ps at fast), which runs/18 and 19 also had. The 23 internal
hold misses (-2.6 ps worst, -26.4 ps in all) were not traced. The slice's
own final report shows no hold miss, and its flow reported RSZ-0064 after
the tree with 392 hold buffers inserted.

The rebudget into round 2 found a coverable deficit of 1.5 ps, within the
40.7 ps spread, but cut shares by up to 282.6 ps to fit rooms that round 1's
figures shrank, so round 2 is not converged. It lists 179 segments and 12
through arcs over their share and 4 reset paths whose flight exceeds the
period.

    round2: largest move 282.6 ps, moving

Each round-1 master passed `signoff run --only` placement (4 of 4),
routing (4 of 4) and equiv (6 of 6), each in its own run
(build/cluster_a2/p850/round1/signoff), as did the seed-1 baseline masters
(baseline-s1/signoff). The placement picture of the round-1 top is
20-round1-a2-placement.png.

The invariant check of review row DR-01 (`flow/judge/invariants.py`
measure and check, into /var/cache/release/inv-r1, 18 min) timed all 3,577
and 3,581 budgeted paths of round 1 in the judge's sessions. It fails: 9
paths in func and 1 in half met their shares in the harvest and still have
negative slack at the chip, the worst on the hub's memory-port address
outputs and on the divider's phase path into core 3.

    frame         paths  timed    met    worst  breach
    func.slow      3577   3577   3459    -65.8       9
    half.slow      3581   3581   3430    -15.3       1
      breach    -47.2  u_hub/mem_req_addr_o[2] > port:mem_req_addr_o\[2\]
      breach    -15.3  u_div_reg/QN > ... > _4_/Y > u_core3/uc_phase_i

## 7. Not checked

- Round 2 was building when this record was made, so the run has not ended,
  the stop rule has not ended the rounds and no round is known to be the
  last one built.
- Each round is seed 1 only. The invariant check (DR-01) was not run on
  round 0.
