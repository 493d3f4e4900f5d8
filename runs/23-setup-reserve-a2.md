# Run 23: make full on arrangement A2 with a setup reserve of 40 ps

In runs/20, paths whose blocks met their shares still missed at the chip
(review row DR-01, 10 paths, -47.2 ps worst), because the split gave each
path its whole room and the chip as built moved by tens of ps. On the hub's
output `mem_req_addr_o[2]`, the top net's delay rose from 28.9 ps in round 0
to 75.4 ps in round 1, when the top flow put a BUFx12f on it. The hub's
clock insertion also moved by 7 ps and the forwarded clock's by 16 ps. On the
hub's memory-port outputs the tool's shares were 600 to 683 ps, the whole
room, against about 290 ps in the fixed split. The three baselines end with
+180 ps or more on all 70 of those pins, and the tool's rounds end with up
to -138 ps.

Since commit `7615cad`, each path keeps
back a reserve of min(R, room less the synthesized demand of its segments),
and the split and the rebudget work on the rest (specification 3.4 and
3.7). R is the configuration's `setup_reserve`, 40 ps on both arrangements,
about the rerun spread of the A2 baselines (40.7 ps). The baseline SDCs are
unchanged byte for byte.

## 1. Run

`make full` was run from commit `2cba9c7` on a copy of the build folder of
runs/20. A private mount namespace bound the copy over the paths of
runs/20, because the stage keys hold each command line with its absolute
paths, so the floorplan and the three judged baselines were reused by their
keys. Export, demand, estimate and budget ran again, and round 0
was built afresh at the lowest priority beside rounds 2 and 3 of runs/20.
Its slice, hub and core took 14.1, 34.9 and 50.4 min, the top 16.3 min and
the judge 4.9 min. Every one of the 3,577 func and 3,581 half paths of the
round-0 budget keeps the full 40 ps at both corners, and no path is
unmet. It plans 629 hold fixes, against 538 without the reserve, because
the capturing inputs have less setup spare left and more pads go to the
driving outputs.

## 2. Round 0

The bars of round 0 against the three baselines of runs/20 are given in the
following table, beside round 0 of runs/20, which was built without a
reserve (`judge.py compare`, 5% derate, seed 1).

| bar | round 0, no reserve | round 0, reserve 40 ps | target |
|---|---|---|---|
| boundary hold violations, all four | 0 | 0 | 0 |
| boundary setup TNS, func (ps) | -3,313.0 | -1,476.0 | -254.1 or better |
| boundary setup TNS, half (ps) | -6,158.5 | -1,047.8 (met, 84% below the mean) | -2,577.1 or better |
| internal setup TNS, slow (ps) | -3,552.9 | -73.7 | -524.7 or better |
| internal hold TNS, fast (ps) | 0 | 0 | 0 |
| slew violations, slow / fast | 30 / 118 | 141 / 138 | 259 / 269 |
| standard-cell area (um2) | 18,656.6 | 18,767.2 (-1.4%) | 19,607.2 |
| total area (um2) | 27,535.8 | 27,646.3 (-1.0%) | 28,752.7 |
| flight within 10%, slow / fast | 13.6% / 14.7% | 14.1% / 16.5% | 90% |

The func loss is still on the hub's outputs to the chip pins, whose round-0
flights are the floorplan estimate, and the reserve covers less than the
estimate's error there. The half loss is on the divider's phase paths into
core 2.

    u_hub > chip outputs      func   42 endpoints  -1,431.3 ps  worst -85.8
    u_slice2 > u_hub          func   10 endpoints     -44.7 ps  worst -13.5
    u_div_reg > u_core2       half   95 endpoints  -1,047.8 ps  worst -30.8

The blocks' own final reports show slow setup of -9.4 ps (core), -62.0 ps
(hub) and -56.6 ps (slice), and no fast hold miss. Core hold repair reported
RSZ-0064 once, after the tree. The placement picture of the top is
23-round0-a2-placement.png.

## 3. Round 1

The rebudget into round 1 took round 0's latencies and flights as built,
found no coverable deficit and cut shares by up to 510.5 ps (525.5 ps
without the reserve), and lists 104 paths over their share (212 entries). Round 1's
slice, hub and core took 15.2, 34.4 and 59.8 min at the lowest priority,
the top 11.9 min and the judge 2.1 min. Its bars are given in the following
table beside the two builds of round 1 of runs/20, which had no reserve.

| bar | runs/20 round 1, first build | runs/20 round 1, second build | round 1, reserve 40 ps | target |
|---|---|---|---|---|
| boundary hold violations, all four | 2 | 0 | 0 (met) | 0 |
| boundary setup TNS, func (ps) | -1,648.3 | -162.5 | 0 (met) | -254.1 or better |
| boundary setup TNS, half (ps) | -163.9 | -6,738.4 | -1,315.2 (met, 80% below the mean) | -2,577.1 or better |
| internal setup TNS, slow (ps) | -43.2 | 0 | -5.2 (met) | -524.7 or better |
| internal hold TNS, fast (ps) | -26.4 | 0 | 0 (met) | 0 |
| slew violations, slow / fast | 125 / 132 | 148 / 124 | 98 / 67 (met) | 259 / 269 |
| standard-cell area (um2) | 18,533.6 | 18,544.5 | 18,639.3 (-2.1%, met) | 19,607.2 |
| total area (um2) | 27,412.7 | 27,423.7 | 27,518.5 (-1.4%, met) | 28,752.7 |
| flight within 10%, slow / fast | 13.9% / 15.7% | 13.1% / 14.4% | 12.9% / 13.8% | 90% |

Round 1 with the reserve is the first round of any run that meets the
hold bar and both setup bars at once. Every func path to the memory port
passes. The half loss is on the divider's phase paths into cores 3 and 2:

    u_div_reg > u_core3       half  108 endpoints  -1,289.3 ps  worst -23.9
    u_div_reg > u_core2       half   11 endpoints     -25.9 ps  worst  -4.3

The invariant check of review row DR-01 (`flow/judge/invariants.py run`,
on a copy of round 1's harvest, 17 min) timed all 3,577 and 3,581 budgeted
paths. It finds no func path that met its shares and misses at the chip,
against 9 to 25 in the rounds of runs/20, and fails on 2 half-mode paths,
the divider's phase paths into cores 3 and 2.

    frame         paths  timed    met    worst  breach
    func.slow      3577   3577   3480     12.6       0
    half.slow      3581   3581   3429    -23.9       2

The internal setup loss is 4 endpoints (-1.3 ps worst). The core's own
final report shows -11.9 ps of fast hold on port paths, after RSZ-0064 in
its hold repair after the tree and at global route, and the flat chip has
no hold miss. The rebudget into round 2 found a coverable deficit of 2.5 ps
and cut shares by up to 296.5 ps, so round 2 is built (not converged), with
81 paths listed over their share (175 entries). The placement picture of the round-1
top is 23-round1-a2-placement.png.

## 4. Round 2

Round 2's slice, hub and core took 14.1, 35.5 and 46.5 min, the top 11.5
min and the judge 2.4 min. Its bars against the three baselines are given
in the following table.

| bar | round 2 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 3 | 0 | missed |
| boundary setup TNS, func (ps) | -12.8 | -254.1 or better | met |
| boundary setup TNS, half (ps) | -5,364.4 | -2,577.1 or better | missed (17% below the mean) |
| internal setup TNS, slow (ps) | -503.9 | -524.7 or better | met |
| internal hold TNS, fast (ps) | 0 | 0 | met |
| slew violations, slow / fast | 22 / 27 | 259 / 269 | met |
| standard-cell area (um2) | 18,490.5 | 19,607.2 | met (-2.9%) |
| total area (um2) | 27,369.6 | 28,752.7 | met (-2.0%) |
| flight within 10%, slow / fast | 14.0% / 15.6% | 90% | missed |

Func setup stays met (2 hub outputs to the memory port, -9.7 ps worst). The
half loss is the divider's phase paths again, now into cores 2 and 3, as
in rounds 1 to 3 of runs/20:

    u_hub > chip outputs      func    2 endpoints     -12.8 ps  worst  -9.7
    u_div_reg > u_core2       half  132 endpoints  -3,050.0 ps  worst -37.2
    u_div_reg > u_core3       half  125 endpoints  -2,314.4 ps  worst -31.5

The three hold misses are in mode half at fast, on core 0's `u_bus.line_o`
registers behind its response inputs (-2.2 ps worst), where the core's own
hold repair stopped with RSZ-0064. The core's final report shows -2.4 ps of
fast hold. The internal setup loss lies in the cores (72 endpoints, -13.4
ps worst). The rebudget into round 3 found a coverable deficit of 6.4 ps
and cut shares by up to 180.0 ps. The placement picture of
the round-2 top is 23-round2-a2-placement.png.

## 5. Round 3

Round 3 is the last round that the stop rule allows, and `make full` ended
after it. Its bars against the three baselines are given in the following
table.

| bar | round 3 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 2 | 0 | missed |
| boundary setup TNS, func (ps) | 0 | -254.1 or better | met |
| boundary setup TNS, half (ps) | -196.1 | -2,577.1 or better | met (97% below the mean) |
| internal setup TNS, slow (ps) | 0 | -524.7 or better | met |
| internal hold TNS, fast (ps) | 0 | 0 | met |
| slew violations, slow / fast | 375 / 424 | 259 / 269 | missed |
| standard-cell area (um2) | 18,668.5 | 19,607.2 | met (-1.9%) |
| total area (um2) | 27,547.6 | 28,752.7 | met (-1.3%) |
| flight within 10%, slow / fast | 12.4% / 13.3% | 90% | missed |

The two hold misses are the removal check into slice 1's reset register,
-12.5 ps at fast in each mode (README known issue 33). The slew misses lie
inside the four copies of the slice, on pins such as `_3804_/A` at 396.4 ps
against the 320 ps limit, and were not traced. The half loss is 31
endpoints of the divider's phase paths into cores 3 and 2 (-41.0 ps
worst). The final budget lists 67 paths over their share (134 entries). The placement
picture of the round-3 top is 23-round3-a2-placement.png.

## 6. Not checked

- Sign-off of these masters and the DR-01 check of rounds 2 and 3 were not
  run.
- Each round is one build on seed 1, so the comparison holds one build of
  each budget and does not measure how far a rebuild moves the bars.
- The run used commit `2cba9c7`, before each round got its own harvest
  folder (commit `a021ebd`). It was not restarted, so its rounds were
  budgeted on their own harvests.
