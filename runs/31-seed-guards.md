# Run 31: donors guarded by their own rerun spread

Round 3 of runs/30 missed the func boundary setup bar behind the hub's
`in_rsp_valid_i[2]`. The slice on that path had 31.7 ps of slack, but
every donor kept the chip's per-endpoint spread of 45.4 ps, so it gave
nothing and the hub stayed 10.6 ps under what it had achieved. This run
rebuilds rounds 1 to 3 with each donor guarded by its own spread.

## 1. Cause and fix

The guard stands for how far a donor moves when its block is built again.
The chip's spread is that of whole boundary paths, two blocks and a top net
together. A single port moves less. The three baseline seeds of runs/29
built every master on one SDC, and harvested with the round harvest they
give these ranges of a port's delay (slow, func):

| master | ports and arcs | median | 90th percentile | largest |
|---|---|---|---|---|
| core | 216 | 4.2 ps | 14.8 ps | 27.0 ps |
| hub | 2,757 | 11.6 ps | 38.6 ps | 125.7 ps |
| l2slice | 818 | 14.6 ps | 45.5 ps | 106.4 ps |

The slice's `in_rsp_valid_o` ranges over 7.9 ps. Since commit `0b3cf8d`
each segment keeps its own range across the seeds, at least 5 ps, as its
guard (`--baseline-results`, specification 3.7), and `make full`
harvests the seeds and passes them to every rebudget. It now also harvests
the last round and runs the DR-01 check on it. Rebudgeted offline on
runs/30's own harvests, round 3's budget gave the hub's input the 470.8 ps
it had achieved and listed 9 over-committed paths instead of 16. The tests
of `bbacae8` (13 cases) fail when the guard ignores the seeds. `.ci/run` of
`bbacae8` passed from a fresh clone in 19 min (541 unit tests, 8 of 8
planted faults and the reduced loop, whose invariant check passed).

## 2. Rounds

`make full` was run on commit `0b3cf8d` in the clone of runs/29 and 30,
whose build kept the floorplan, the three judged baselines and round 0 of
runs/29. Rounds 1 to 3 of runs/30 were moved aside. The rounds are judged
flat at 850 ps against the baseline means of runs/29 (-286.5 ps func and
-5.3 ps half boundary setup TNS, 18,855.0 um2 of standard cells), seed 1
only.

| figure | round 1 | round 2 | round 3 |
|---|---|---|---|
| boundary hold violations, both modes and corners | 0 (worst +4.0 ps) | 29 (worst -17.7 ps) | 0 (worst +14.1 ps) |
| boundary setup TNS, func / half, slow (ps) | -3.8 / -4.6 | 0 / 0 | -382.3 / 0 |
| internal setup TNS, slow / internal hold TNS, fast (ps) | 0 / 0 | 0 / 0 | 0 / -26.4 |
| slew violations, slow / fast | 40 / 1 | 22 / 4 | 28 / 1 |
| total / standard-cell area against the mean | -1.6% / -2.3% | -2.1% / -3.0% | -1.5% / -2.2% |
| flight within 10%, slow / fast | 17.6% / 19.7% | 13.9% / 15.1% | 17.9% / 18.7% |
| over-committed paths in its budget (entries) | 159 (280) | 40 (88) | 18 (36) |
| rebudget into the round: correction | 447.4 ps | 113.9 ps | 126.0 ps, ended by the three-round cap |

Round 3, the round judged, is worse than round 3 of runs/30. Its 20 func
misses are all hub outputs to the memory port (`mem_req_wdata_o`,
`mem_req_addr_o`), launched by one hub register:

    u_hub/_17019_/QN (DFFHQNx1_ASAP7_75t_L)          681.9
    u_hub/place5865/Y (BUFx3_ASAP7_75t_L)   fo 18     742.4
    u_hub/place5860/Y (BUFx2_ASAP7_75t_L)   fo 24     910.7
    u_hub/place5859/Y (BUFx2_ASAP7_75t_L)   fo 14     976.0
    u_hub/_10153_/Y (NAND2x1_ASAP7_75t_R)            1252.4
    mem_req_wdata_o[21] (out)                        1345.8   slack -51.9

These paths have no donor, since the other segments are the top net and
the external delay, so the guard does not reach them. The hub's own delay
on them moves by more than the range of its seeds between rounds
(`mem_req_addr_o[29]`: 575.5 ps in round 1, 638.6 ps in round 2, against
a share of 615.5 ps in both). The rerun spread of the hub on its memory
port is the cause, as in runs/20 (known issue 34). The path of runs/30's
worst miss, slice 2 into the hub's `in_rsp_valid_i[2]`, meets.

Round 2's 29 hold misses are slice 0's responses into core 0
(`u_bus.line_o`, -17.7 ps worst in half) and the divider phase into core 1.
The top's own final report had them at -0.5 ps: detailed routing took
29 ps from slack that the top had padded to its 30 ps margin at global
route, and the flat chip reads them some 12 ps worse than the top's views.
Round 3's internal hold loss is the same SRAM pin in all four slices
(`data_lo/wd_in[23]`, -6.6 ps), where the slice's own hold repair stopped
with RSZ-0064. Round 1's half-mode loss (-4.6 ps) was not traced.

## 3. Checks of round 3

Sign-off placement, routing and equiv pass on round 3's three masters,
each run with `signoff run --only` and its own `--out` (nine runs, each
`1 passed`). The DR-01 check, which `make full` now runs on the last
round, is given in section 6.

## 4. Why the rooms move between rounds

The stop rule ended runs/29, runs/30 and this run on the three-round cap,
because the cut needed to fit a room that shrank (`correction`) stayed
above the spread. Between rounds 1 and 2 of runs/30 the largest changes of
a flight as built were on short nets between neighbours, which jump
between about 8 ps and 165 ps at slow:

| net, sink | round 0 | round 1 | round 2 |
|---|---|---|---|
| `core_req_wdata[37]`, `u_slice1/req_wdata_i[5]` | 7.8 | 7.6 | 168.4 |
| `fwd_rsp_data[387]`, `u_slice3/fwd_rsp_data_i[3]` | 163.3 | 11.2 | 173.6 |
| `core_req_addr[5]`, `u_slice0/req_addr_i[5]` | 10.1 | 161.3 | 4.6 |

Each jump is one `HB1xp67` hold cell that the top's own hold repair put
on the net. The top flow pads every endpoint below its 30 ps hold margin
(`HOLD_SLACK_MARGIN`), while the budgets of rounds 1 to 3 plan no hold
cell (their `hold_fixes` are empty). Round 2's top of runs/30 added 36 hold
cells in repair and 275 at global route, where the worst endpoint was
-4.8 ps (`u_core1/uc_rst_ni`) and 240 were below the margin. Which nets get
a cell changes with every rebuild of the blocks, so the rooms of those
paths move by some 160 ps from round to round. They have room to spare, so
setup does not miss there, but the correction does not fall.

The margin was tried at 0 on the top of runs/30's round 2, with the same
blocks, in a build of its own (`flow/top/common.mk` changed in a copy of
the repository only):

| figure | margin 30 ps (runs/30) | margin 0 |
|---|---|---|
| top hold cells, repair + global route | 36 + 275 | 0 + 10 |
| boundary hold violations, fast | 0 (worst +18.3 ps) | 21 (4 func, 17 half, worst -15.0 ps) |
| boundary setup TNS, func / half | 0 / 0 | 0 / 0 |
| flight within 10%, slow / fast | 15.2% / 16.4% | 17.4% / 19.4% |

The misses without the margin are the removal check from the core reset
synchronizer into core 1 (-15.0 ps), slice 2's responses into core 2
(`u_bus.line_o`, -8.1 ps worst in half) and the divider phase into core 1
in half (-9.9 ps), the paths of known issues 33 and 37, where the top's
views read hold up to 15 ps better than the flat chip. The margin therefore
stays, and the flight figure gains only two to three points without it. A
budget that planned the margin inside the blocks would leave the top
nothing to pad. That was not tried.

## 5. Wall time

The run started at 10:59 and ended at 14:55 with the DR-01 check, about
3 h 56 min. The baseline harvests took 2.7 min side by side.

| part | round 1 | round 2 | round 3 |
|---|---|---|---|
| slice, hub and core flows side by side | 12.0, 33.5, 55.6 min | 10.2, 30.7, 49.1 min | 11.1, 28.4, 45.2 min |
| top assembly and flat judge | 13.6 and 2.7 min | 10.8 and 2.2 min | 10.9 and 2.3 min |
| harvest and rebudget | 0.4 to 2.2 and 0.2 min | 0.4 to 2.0 and 0.2 min | 0.5 to 2.4 min |

## 6. DR-01 check of round 3

`make full` harvested round 3 and ran the DR-01 check of `3af9f03`
(unchanged since) on it, which took 20.3 min. It passes. The func misses
of section 2 are paths with a segment over its share or without a donor
that met its share, so none is a breach:

    frame         paths  timed    met    worst  breach  budget  judge  known
    func.fast      3577   3577   3577    247.5       0       0      0      0
    func.slow      3577   3577   3468    -51.9       0       0      0      0
    half.fast      3581   3581   3581    384.4       0       0      0      0
    half.slow      3581   3581   3504     49.8       0       0      0      0
    invariants: PASS

## 7. Placement

`31-r30round3-r31round3-a2-placement.png` shows the top repeaters of round
3 of runs/30 (left) and of this run (right), made with
`flow/judge/repeater_map.py`.

## 8. Not checked

- Each round is one seed. The offline trial of section 1 predicted 9
  over-committed paths in round 3, and the chained run lists 18, because
  each round's blocks moved again.
- Of round 3's 20 func misses only the worst was traced. Round 1's half
  loss was not traced.
- The margin trial of section 4 is one top, on one round's blocks.
- Commit `bbacae8`, after the run started, changed only the error message
  for a seed harvest without a master's file.
