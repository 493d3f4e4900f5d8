# Run 30: rounds 1 to 3 on the revised rebudget rules

Round 3 of runs/29 met every bar but the flight estimate, yet its budget
still listed 52 over-committed paths. Most of them were not short of room.
This run rebuilds rounds 1 to 3 with two changes to the rebudget's moves
(commits `f3925af` and `32e6a8b`) and keeps the floorplan, the three
baselines and round 0 of runs/29.

## 1. Cause

The hub's `fwd_valid_i[0]` had a share of 248.5 ps from round 0 on. The hub
reached 266.4 ps in round 1 and 258.3 ps in round 2, so its input was
listed over its share on every one of the 12 paths through it, in both
modes. The paths had room. The core request through slice 0 (`req_valid_o`)
had 73 ps unused at slow in func, and the judged chip of round 2 met the
`req_addr_o[24]` path by +252.5 ps.

A rebudget counted a path as failed when any of its segments was over its
share, or when the last budget listed it. On a failed path a segment that
missed grows only by what the other segments give above their guard,
which is the 45.4 ps rerun spread. On the `req_valid_o` path neither the
core (21.1 ps of slack) nor the slice arc (4.4 ps) had slack above it, so
that path granted nothing, and the hub's input grows only when every path
through it grants. The miss was then listed, and the listing made the
path failed again in the next round.

Where the figures as built shrank a path's room below its shares (by 22.9
and 26.2 ps on the `req_addr_o[4]` and `[5]` paths into `fwd_valid_i[3]`
in half), the hub input missed by 1.2 ps and got nothing for the same
reason. Absorb then took the whole overrun from the core and the slice,
down toward their achieved delays and below the guard.

## 2. Fix

- A path has failed only when its segments' achieved delays together
  exceed its room as built, or when the last budget listed it for a reason
  of its own (`flight_over_period`, `latency_mismatch`, `hold_unabsorbed`).
  A segment over its share on a path that fits takes the path's unused room
  first (specification 3.7).
- On a path that has not failed and whose room as built shrank below its
  shares, the missed segments are granted up to the overrun, when the
  path's achieved delays fit its room less its reserve. Absorb takes that
  with the overrun. Granting the whole miss instead lifted the guard on
  rounding-sized overruns, and the largest move of the twenty-round test
  grew from 1.9 to 5.9 ps, so the grant is limited to the overrun.

Rebudgeting the harvests of runs/29 again, offline, gives the following
counts of over-committed paths (entries in parentheses).

| budget | runs/29 rules | failed-path rule only | both rules (`32e6a8b`) |
|---|---|---|---|
| round 1, from round 0 | 167 (330) | 168 (314) | 161 (285) |
| round 2, from round 1 | 121 (253) | 69 (133) | 55 (115) |
| round 3, from round 2 | 52 (109) | 32 (48) | 8 (22) |

The offline round 1 budget is the one that this run built (the files are
equal), and rounds 2 and 3 of this run are budgeted on its own harvests.

Five of the new or rewritten specification tests fail on the rebudget of
`13d60c6` and pass on the new one. The tests that a failed path is never
loosened pass on both, because every path that has failed under the new
definition had failed under the old one. `.ci/run` of `2e376e2` passed
from a fresh clone in 21 min (528 unit tests, every bench, 8 of 8 planted
faults and the reduced loop, whose invariant check passed).

## 3. Rounds

`make full` was run on commit `32e6a8b` in the clean clone of runs/29,
whose build kept the floorplan, the three judged baselines and the judged
round 0 (their stages were found up to date, and the judges, whose code
had changed, gave the same figures again). Rounds 1 to 3 of runs/29 were
moved aside, so that every later stage ran. The rounds are judged flat at
850 ps against the baseline means of runs/29 (-286.5 ps func and -5.3 ps
half boundary setup TNS, 18,855.0 um2 of standard cells), seed 1 only.

| figure | round 1 | round 2 | round 3 |
|---|---|---|---|
| boundary hold violations, both modes and corners | 0 (worst +12.4 ps) | 0 (worst +18.3 ps) | 0 (worst +19.0 ps) |
| boundary setup TNS, func / half, slow (ps) | 0 / -91.8 | 0 / 0 | -132.9 / 0 |
| internal setup TNS, slow / internal hold TNS, fast (ps) | 0 / 0 | 0 / 0 | -4.4 / 0 |
| slew violations, slow / fast | 28 / 1 | 48 / 1 | 32 / 1 |
| total / standard-cell area against the mean | -1.8% / -2.7% | -1.3% / -1.9% | -1.9% / -2.9% |
| flight within 10%, slow / fast | 15.2% / 16.0% | 15.2% / 16.4% | 16.0% / 17.7% |
| over-committed paths in its budget (entries) | 161 (285) | 24 (55) | 16 (31) |
| rebudget into the round: largest move, correction | 447.4 ps | 155.5 ps | 115.1 ps, ended by the three-round cap |

Round 1's budget is the same file as in the offline trial, and its half
mode misses on 6 endpoints of core 2 (-28.0 ps worst). Every one is the
hub's `sb_irq_o[2]` into core 2's `sb_irq_i`, launched by the hub's
`rst_q`. That path's budget is the same in both runs, and its hub and core
logic arrive within 13 ps of each other, but the top net `sb_irq[2]` got four
long-wire buffers instead of two. From the hub's pin to the core's pin it
took 237.6 ps in place of 148.7 ps, and the slack went from +68.2 ps
(runs/29) to -28.0 ps:

    u_hub/output2764/Y (BUFx6f_ASAP7_75t_SL)        902.8
    wire804/Y .. wire801/Y (BUFx4_ASAP7_75t_R)       958.8 1025.8 1086.0 1141.8
    u_core2/input161/Y (BUFx2_ASAP7_75t_SL)         1170.9
    sb_status_o[0]$_SDFFE_PN0P_/D                   1374.9   slack -28.0

Round 2 was budgeted on that extracted flight (224.9 ps at slow in place
of 102.9 ps) and met it, with every bar but the flight estimate met.

Round 3 is the round judged. It meets every bar but two. Func boundary
setup TNS is -132.9 ps on 19 endpoints, against a target of -114.6 ps, and
the flight estimate is missed as before. The misses are 16 of the hub's
`fwd_rsp_data_q` registers (-15.9 ps worst) and three memory-port outputs
(`mem_req_wdata_o[31]` -11.8 ps, `mem_req_addr_o[11]` and `[15]`). The
worst was traced, and it comes from slice 2 into the hub's
`in_rsp_valid_i[2]`. The others were not traced.

    u_slice2/rst_q$_DFF_PN0_/QN                       638.3
    u_slice2/output623/Y   (in_rsp_valid_o)           864.0
    u_hub/input815/Y       (in_rsp_valid_i[2])        928.3
    u_hub/_12350_/Y (AO221x1_ASAP7_75t_L)            1342.5
    u_hub/fwd_rsp_data_q[3][124]$_DFFE_PP_/D         1394.2   slack -15.9

The path `u_slice2/in_rsp_valid_o > u_hub/in_rsp_valid_i[2]` has 811.7 ps
of room, keeps its 40 ps reserve and gives the hub 460.2 ps and the slice
311.5 ps. The hub's input reached 466.3, 470.8 and 496.2 ps in rounds 1,
2 and 3 (-33.7 ps of slack in its own round 3 timing), while the slice
held 279.8 ps in round 2, 31.7 ps under its path share but below the 45.4 ps
guard, so it offered nothing. Round 3's budget listed the hub input as
over-committed (least 470.8 ps, share 460.2 ps). The hub then missed by
36.0 ps, and the 40 ps reserve did not cover that and the slice's and
flight's own moves. Read by the rules of runs/29 (not run), this path
would have been failed, because its hub segment missed, and would have got
no more. The grant
of 6.7 ps that it got came from room that the figures as built added.

## 4. Checks of round 3

Sign-off placement, routing and equiv pass on round 3's three masters,
each run with `signoff run --only` and its own `--out`
(`SIGNOFF PARTIAL ... 1 passed` for each of the nine runs).

The DR-01 check of `3af9f03` (unchanged since) passes on round 3, on a
harvest of its masters made by hand with the command that `run.py` gives a
round. The func misses of section 3 are paths with a segment over its
share, so none is a breach:

    frame         paths  timed    met    worst  breach  budget  judge  known
    func.fast      3577   3577   3577    243.2       0       0      0      0
    func.slow      3577   3577   3469    -15.9       0       0      0      0
    half.fast      3581   3581   3581    364.0       0       0      0      0
    half.slow      3581   3581   3482     42.0       0       0      0      0
    invariants: PASS

## 5. Wall time

The run started at 06:04 and ended at 09:32, about 3 h 28 min. The
export, demand, budget and round 0 harvest ran again because the package
had changed (0.6, 0.3 to 0.8, 0.6 and 0.6 to 2.6 min), and so did the four
judges of the kept variants, whose code had changed (3.5 min side by side).

| part | round 1 | round 2 | round 3 |
|---|---|---|---|
| slice, hub and core flows side by side | 12.2, 34.7, 54.7 min | 10.8, 28.1, 46.4 min | 10.0, 28.3, 47.4 min |
| top assembly and flat judge | 11.9 and 2.3 min | 10.7 and 1.9 min | 13.2 and 2.5 min |
| harvest and rebudget | 0.5 to 2.2 and 0.1 min | 0.4 to 2.0 and 0.1 min | |

## 6. Placement

`30-r29round3-r30round3-a2-placement.png` shows the top repeaters of round
3 of runs/29 (left) and of this run (right), made with
`flow/judge/repeater_map.py`.

## 7. Not checked

- Of the 19 func misses of round 3 only the worst was traced.
- The over-commitment and the setup miss of round 3 are from one seed of
  each round. Whether the miss comes from the rule change or from the
  hub's rerun spread was not separated. Under both rule sets the path
  into `in_rsp_valid_i[2]` gets no donation from a slice whose slack is
  below the guard.
- The 6 half-mode misses of round 1 were traced to the top net
  `sb_irq[2]`. Why the top flow put four long-wire buffers on that net in
  this run and two in runs/29 was not found.
- Sign-off was not run on rounds 1 and 2, and the DR-01 check was not run
  on rounds 0 to 2 of this run.
