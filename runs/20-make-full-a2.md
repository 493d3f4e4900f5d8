# Run 20: make full on arrangement A2 from an empty build

`make full` was run from a clean clone with an empty build folder, on the
machine of this run (15 cores). It was first started on commit `be142f4`
and stopped after 64 minutes, before any block flow ended, once the
reduced chip had shown that the block SDCs took their reference skew across
both corners (runs/21). It was started again on commit `847870f`, which
takes the skew per corner and lets a rebudget donor keep the rerun spread.
The floorplan stages, whose inputs had not changed, were taken from the
first start by their content keys. Export, demand, estimate and budget ran
again, and every block flow started afresh. That start was stopped by the
end of a session while round 2 built, and `make full` was started a third
time on commit `698f119`, which went on to round 3, the last round that
the stop rule allows, and ended there (sections 7 to 9).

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

## 7. Round 1 built again

The session that built round 2 ended before round 2's core was done, and
`make full` was started again in the clone, updated to commit `698f119`.
That commit changes only the judge's bar comparison in the code, but the
judge's folder is an input of every judge stage, so the four judges of
round 0 and the baselines ran again. Their judge.json files came out the
same (a further judge run of round 0 into a scratch folder matched it byte
for byte). The rebudget into round 1 ran again too, because its input
`tool/results` had changed: harvest writes every round into that one
folder (known issue 9), so it held round 1's harvest, not round 0's, and
round 0's harvest stages were taken as done because their output files
existed. Round 1 was thus budgeted a second time on round 0's shares with
the first build of round 1 as the achieved delays. That budget lists 109
paths over their share with a coverable deficit of 1.5 ps, against 203 and
0 ps in the first, and its largest cut is 525.6 ps against 525.5 ps. Round 1
was built again on it, and rounds 2 and 3 follow from that second build.

The two builds of round 1 are given in the following table (`judge.py
compare` against the same three baselines).

| figure | first build (`847870f`) | second build (`698f119`) |
|---|---|---|
| boundary hold violations, all four | 2 | 0 |
| boundary setup TNS, func (ps) | -1,648.3 | -162.5 (met) |
| boundary setup TNS, half (ps) | -163.9 (met) | -6,738.4 |
| internal setup TNS, slow (ps) | -43.2 | 0 |
| internal hold TNS, fast (ps) | -26.4 | 0 |
| slew violations, slow / fast | 125 / 132 | 148 / 124 |
| standard-cell area (um2) | 18,533.6 | 18,544.5 |
| flight within 10%, slow / fast | 13.9% / 15.7% | 13.1% / 14.4% |

Between the two builds, the func loss on the hub's memory-port outputs
fell from -1,432.7 to -150.6 ps. In mode half, the divider's phase paths into
cores 3 and 2 grew from -163.9 to -6,738.4 ps:

    u_hub > chip outputs      func   10 endpoints   -150.6 ps  worst -33.5
    port > u_hub              func    2 endpoints    -11.9 ps  worst  -8.7
    u_div_reg > u_core3       half  132 endpoints -5,926.1 ps  worst -72.6
    u_div_reg > u_core2       half   87 endpoints   -812.3 ps  worst -30.9

The worst half path leaves `u_div_reg` (clocked 76.7 ps after the root at
slow) and crosses the die to core 3 through ten top repeaters and two
top hold cells (544 ps from the phase gate). Inside core 3 it passes eleven
hold buffers behind `uc_phase_i` (388 ps), and its capture register is
clocked 549 ps after the root. Core 3's SDC asks for 180.5 ps of hold delay
behind `uc_phase_i` at fast (`-min -180.5`).
Round 1's core reports -7.6 ps of fast hold in its own final report (-12.6
ps in the first build), on port paths where hold repair stopped with
RSZ-0064.

## 8. Round 2

The rebudget into round 2, on the second build of round 1, found a
coverable deficit of 15.8 ps and cut shares by up to 311.7 ps to fit rooms
that round 1 as built had shrunk, so round 2 is not converged. Its budget
lists 42 segments over their share and 4 reset paths whose flight exceeds
the period. Round 2's blocks took 10.8 min (slice), 30.4 min (hub) and
46.2 min (core), the top 11.3 min and the judge 2.3 min. Its bars against
the three baselines are given in the following table.

| bar | round 2 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 2 | 0 | missed (known issue 33) |
| boundary setup TNS, func (ps) | -214.2 | -254.1 or better | met (66% below the mean) |
| boundary setup TNS, half (ps) | -3,775.5 | -2,577.1 or better | missed (41% below the mean) |
| internal setup TNS, slow (ps) | -63.1 | -524.7 or better | met |
| internal hold TNS, fast (ps) | 0 | 0 | met |
| slew violations, slow / fast | 127 / 97 | 259 / 269 | met |
| standard-cell area (um2) | 18,602.8 | 19,607.2 | met (-2.3%) |
| total area (um2) | 27,482.0 | 28,752.7 | met (-1.6%) |
| flight within 10%, slow / fast | 14.0% / 16.4% | 90% | missed |

The misses fall in two groups, and the two boundary hold misses are the
removal check into slice 1's reset register again (-4.8 ps at fast in each
mode):

    u_hub > chip outputs      func   15 endpoints   -214.2 ps  worst -36.6
    u_div_reg > u_core3       half  131 endpoints -3,775.5 ps  worst -57.4

The internal setup loss lies in the four copies of the core (7 endpoints
each, -3.6 ps worst on `ex_rs1_val`). Block hold repair reported RSZ-0064
in the core only, after the tree and at global route, and the core's own
final report shows -4.9 ps of fast hold.
Each round-2 master passed `signoff run --only` placement (4 of 4),
routing (4 of 4) and equiv (6 of 6), each check in its own run
(build/cluster_a2/p850/round2/signoff).

The invariant check of review row DR-01 (`flow/judge/invariants.py run`,
on a copy of round 2's harvest taken before round 3's overwrote it, 21 min)
timed all 3,577 and 3,581 budgeted paths in the judge's sessions. It fails
again: 10 paths in func and 1 in half met their shares and still miss at
the chip, on the hub's memory-port outputs (-21.6 ps worst, on
`mem_req_wstrb_o[3]`) and on the divider's phase path into core 3 (-57.4
ps).

    frame         paths  timed    met    worst  breach
    func.slow      3577   3577   3516    -36.6      10
    half.slow      3581   3581   3516    -57.4       1

The rebudget into round 3 found a coverable deficit of 3.7 ps, within the
40.7 ps spread, and cut shares by up to 214.7 ps. Round 3 is the last round
that the stop rule allows, so it is marked converged. Its budget lists 50
segments over their share and 8 paths whose flight exceeds the period.

    round3: largest move 214.7 ps, converged

## 9. Round 3

Round 3's blocks took 12.4 min (slice), 36.2 min (hub) and 55.2 min (core),
the top 12.8 min. Round 3 is the last round that the stop rule allows, so
`make full` ended after it and its bars. Round 3's bars against the three
baselines are given in the following table.

| bar | round 3 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 0 | 0 | met |
| boundary setup TNS, func (ps) | -2,505.6 | -254.1 or better | missed |
| boundary setup TNS, half (ps) | 0 | -2,577.1 or better | met |
| internal setup TNS, slow (ps) | -421.0 | -524.7 or better | met |
| internal hold TNS, fast (ps) | 0 | 0 | met |
| slew violations, slow / fast | 21 / 29 | 259 / 269 | met |
| standard-cell area (um2) | 18,550.0 | 19,607.2 | met (-2.6%) |
| total area (um2) | 27,429.1 | 28,752.7 | met (-1.7%) |
| flight within 10%, slow / fast | 13.6% / 14.8% | 90% | missed |

Every func loss lies on the hub's outputs to the chip pins:

    u_hub > chip outputs      func   60 endpoints -2,505.6 ps  worst -116.4

On the worst, `mem_req_wdata_o[13]`, the hub's register is clocked 623.3
ps after the root at slow, 37 ps later than on round 1's worst output,
because the hub's own tree now takes 249.6 ps from its clock pin (214.2 ps
in round 1). Its path to the hub's pin takes 712.8 ps (662.2 ps), and the
top net with its BUFx12f 66.2 ps. The internal setup loss lies in the four
copies of the core (13 endpoints each, -15.5 ps worst on the divider's
quotient) and one hub endpoint. Block hold repair reported RSZ-0064 in the
core only, and the core's own final report shows no fast hold miss.

The invariant check of review row DR-01, on round 3's harvest run by hand
into a folder of its own (17 min), fails on 25 func paths, all hub outputs
to the memory port, that met their shares and still miss at the chip
(-33.5 ps worst, on `mem_req_addr_o[10]`). The other 35 missing outputs
missed their shares in the hub. Half mode has no breach.

    frame         paths  timed    met    worst  breach
    func.slow      3577   3577   3471   -116.4      25
    half.slow      3581   3581   3450     12.7       0

Each round-3 master passed `signoff run --only` placement (4 of 4),
routing (4 of 4) and equiv (6 of 6), each check in its own run
(build/cluster_a2/p850/round3/signoff). The placement picture of the
round-3 top is 20-round3-a2-placement.png.

## 10. Not checked

- Each round is seed 1 only, and round 1 was built twice on different
  budgets (section 7), so no figure separates the split's effect from a
  block's rebuild.
- The invariant check (DR-01) was not run on round 0 or on the second
  build of round 1. It was run on round 2 and round 3 (sections 8 and 9).
- Round 3 was not harvested by `make full`, because no rebudget follows
  it. Its harvest for the invariant check was run by hand into a folder of
  its own.
