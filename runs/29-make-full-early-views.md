# Run 29: make full with the top on early-arc views

`make full` was started on commit `a71e2e1` (the code of `7693980`) in a
clean clone with an empty build. It is the first full run in which the top
times hold on the early-arc copies of the partitions' views (runs/28). The
floorplan came out with the manifest's DEF (`flow/freeze.py check`).

## 1. Baselines

The three baseline seeds, judged flat at 850 ps (5% derate), are given in
the following table beside the means of runs/27, which built the same
blocks and read only the latest arcs at the top.

| figure | seed 1 | seed 2 | seed 3 | mean | runs/27 mean |
|---|---|---|---|---|---|
| boundary setup TNS, func, slow (ps) | -496.4 | -363.1 | 0 | -286.5 | -275.1 |
| boundary setup TNS, half, slow (ps) | 0 | -15.8 | 0 | -5.3 | -4.4 |
| boundary hold violations, func / half, fast | 2 / 31 | 6 / 25 | 2 / 2 | | 4 / 50, 6 / 43, 2 / 16 |
| worst boundary hold slack, half, fast (ps) | -16.6 | -15.5 | -5.1 | | -16.7 (seed 1) |
| internal setup TNS, func, slow (ps) | -83.7 | -90.4 | -1,043.4 | -405.8 | -405.8 |
| standard-cell area (um2) | 18,924.3 | 18,933.2 | 18,707.5 | 18,855.0 | 18,832.7 |
| hold buffers, top repair after global route | 442 | 256 | 458 | | 5 on seed 1 |
| slew violations, slow | 54 | 44 | 43 | | 54 / 44 / 43 |
| flight within 10%, slow / fast | 14.4% / 16.3% | 14.4% / 16.8% | 14.4% / 16.3% | | 17.0% / 19.3% |

The block flows did not change, and the seeds' internal figures are those
of runs/27 to the tenth of a picosecond. Only the tops differ.

- The hold misses fell from 12 / 109 (func / half, three seeds) to 10 / 58,
  and the worst miss did not move. What is left is, per seed, the
  slice-to-core `u_bus.line_o` paths of one core (core 2 on seed 1, core 0
  on seed 2), the reset removal checks into `u_core1`, `u_slice1` and
  `u_hub`, and two divider phase paths into core 1 on seed 1. The early
  arcs do not cover a core's own clock slew (known issue 37).
- The top's repair after global route now adds 256 to 458 hold buffers.
  Each one makes its net a buffered net in the flight measurement, and the
  flight figure fell by 2.6 points at slow.
- Func setup moved by 34 ps on seed 2 and not on seeds 1 and 3.

The setup targets become -114.6 ps (func) and -2.1 ps (half). The
per-endpoint spread of func setup slack, the rebudget's stop threshold, is
45.4 ps (runs/27: 42.4). Of the 3,256 crossing sinks that the flight bar
counts, two seeds' extracted flights agree within 10% on 51.9% and 50.9%
(seed 1 against seeds 2 and 3, slow) and on 52.8% and 51.3% at fast.

## 2. Round 0

| bar | round 0 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 0 | 0 | met |
| boundary setup TNS, func (ps) | -1,574.5 | -114.6 or better | missed: 59 hub outputs to the chip's memory port |
| boundary setup TNS, half (ps) | -3,581.1 | -2.1 or better | missed: 253 slice responses into cores 3, 0 and 1, launched from the hub's reset register |
| internal setup and hold TNS (ps) | 0 / 0 | -2,003.1 / 0 | met |
| slew violations, slow / fast | 24 / 1 | 65 / 30 | met |
| standard-cell / total area (um2) | 18,484.3 / 27,363.5 | 19,420.6 / 28,566.1 | met (-2.0% / -1.3%) |
| flight within 10%, slow / fast | 16.2% / 18.7% | 90% | missed |

Round 0's top put 37 hold buffers in its placement repair and none after
global route. The repeater map of baseline seed 1 (left) and round 0
(right) is 29-baseline1-round0-a2-placement.png.

The rebudget into round 1 found no coverable deficit and moved shares by
up to 447.4 ps (runs/27: 455.2).

## 3. Round 1

| bar | round 1 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 0 (worst +9.1 ps, half fast) | 0 | met |
| boundary setup TNS, func (ps) | 0 (worst +11.4 ps) | -114.6 or better | met |
| boundary setup TNS, half (ps) | 0 (worst +10.6 ps) | -2.1 or better | met |
| internal setup and hold TNS (ps) | 0 / 0 | -2,003.1 / 0 | met |
| slew violations, slow / fast | 26 / 1 | 65 / 30 | met |
| standard-cell / total area (um2) | 18,341.6 / 27,220.7 | 19,420.6 / 28,566.1 | met (-2.7% / -1.9%) |
| flight within 10%, slow / fast | 17.0% / 17.8% | 90% | missed |
| over-committed paths in the round-1 budget | 167 (330 entries) | listed with reasons | listed |

Round 1 meets every bar but the flight estimate. In runs/27 round 1 met
the same bars with -1,490.6 ps of internal setup inside the cores; here it
has none. The top put 42 hold buffers in its placement repair and 12 after
global route. The rebudget into round 2 moved shares by up to 188.8 ps
(runs/27: 192.4). The deficit that a donor could cover was 4.5 ps, under
the 45.4 ps spread, but the stop rule also waits until the correction is
under the spread, so round 2 was built.

## 4. Round 2

| bar | round 2 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 0 (worst +12.3 ps, half fast) | 0 | met |
| boundary setup TNS, func (ps) | 0 (worst +22.4 ps) | -114.6 or better | met |
| boundary setup TNS, half (ps) | 0 (worst +54.4 ps) | -2.1 or better | met |
| internal setup and hold TNS (ps) | 0 / 0 | -2,003.1 / 0 | met |
| slew violations, slow / fast | 32 / 2 | 65 / 30 | met |
| standard-cell / total area (um2) | 18,378.9 / 27,258.0 | 19,420.6 / 28,566.1 | met (-2.5% / -1.7%) |
| flight within 10%, slow / fast | 15.7% / 17.4% | 90% | missed |
| over-committed paths in the round-2 budget | 121 (253 entries) | listed with reasons | listed |

Round 2 meets every bar but the flight estimate, as round 1 does. The top
put 45 hold buffers in its placement repair and 40 after global route. The
repeater map of rounds 1 (left) and 2 (right) is
29-round1-round2-a2-placement.png.

The rebudget into round 3 moved shares by up to 107.1 ps (correction
106.2 ps, no coverable deficit) and called round 3 converged. The
correction is still above the 45.4 ps spread, so it is the three-round cap
of the stop rule that ends the run at round 3, as in runs/27.

Sign-off placement, routing and equiv pass on round 2's three masters,
each check in a run of its own (`signoff run --only`):

    core-equiv        PASS  equiv        6 of 6 items passed, 27 s
    core-placement    PASS  placement    4 of 4 items passed, 8 s
    core-routing      PASS  routing      4 of 4 items passed, 85 s
    l2slice-equiv     PASS  equiv        6 of 6 items passed, 13 s
    l2slice-placement PASS  placement    4 of 4 items passed, 2 s
    l2slice-routing   PASS  routing      4 of 4 items passed, 8 s
    hub-equiv         PASS  equiv        6 of 6 items passed, 17 s
    hub-placement     PASS  placement    4 of 4 items passed, 5 s
    hub-routing       PASS  routing      4 of 4 items passed, 58 s

The other sign-off checks were not run, and signoff does not time the
hierarchy flat, which the judge does.

## 5. Round 3

Round 3 is the round that the stop rule judges, and `make full` ended
after it.

| bar | round 3 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 0 (worst +15.0 ps, fast) | 0 | met |
| boundary setup TNS, func (ps) | 0 (worst +16.5 ps) | -114.6 or better | met |
| boundary setup TNS, half (ps) | 0 (worst +12.4 ps) | -2.1 or better | met |
| internal setup and hold TNS (ps) | -8.2 / 0 | -2,003.1 / 0 | met |
| slew violations, slow / fast | 19 / 2 | 65 / 30 | met |
| standard-cell / total area (um2) | 18,415.4 / 27,294.5 | 19,420.6 / 28,566.1 | met (-2.3% / -1.6%) |
| flight within 10%, slow / fast | 15.9% / 17.2% | 90% | missed |
| over-committed paths in the round-3 budget | 52 (109 entries) | listed with reasons | listed |

Round 3 meets every bar but the flight estimate, as rounds 1 and 2 do.
The top put 42 hold buffers in its placement repair and 29 after global
route. The repeater map of rounds 2 (left) and 3 (right) is
29-round2-round3-a2-placement.png.

Sign-off placement, routing and equiv pass on round 3's three masters,
each check in a run of its own:

    core-equiv        PASS  equiv        6 of 6 items passed, 26 s
    core-placement    PASS  placement    4 of 4 items passed, 8 s
    core-routing      PASS  routing      4 of 4 items passed, 80 s
    l2slice-equiv     PASS  equiv        6 of 6 items passed, 14 s
    l2slice-placement PASS  placement    4 of 4 items passed, 2 s
    l2slice-routing   PASS  routing      4 of 4 items passed, 8 s
    hub-equiv         PASS  equiv        6 of 6 items passed, 17 s
    hub-placement     PASS  placement    4 of 4 items passed, 5 s
    hub-routing       PASS  routing      4 of 4 items passed, 56 s

## 6. DR-01 check

The check of commit `a71e2e1` failed on round 1:

    half.fast      3581   3577   3581    363.7       0       4      0      0
      budget only  u_div_reg/QN > u_div_phase_buf/A > u_div_phase_buf/Y > _3_/A > _3_/Y > _4_/A > _4_/Y > u_core0/uc_phase_i
    FAIL half fast: 4 budgeted paths are not timed by the judge
    FAIL half slow: 4 budgeted paths are not timed by the judge

The budget names the divider's phase paths through `u_div_phase_buf`, a
buffer that the floorplan places. The top's setup repair of rounds 0 and 1
took it out and rebuffered the divider's output instead (`rebuffer1228`
on `div_qn` in round 1), so the check found no such pin and left the 4
paths untimed.
The baselines, whose phase paths have room, keep the buffer. Since commit
`3af9f03` the check skips a missing pin of a top cell, times the path
through its other pins and lists it as replaced. A missing partition pin
still fails, and a path with no pin left fails too (7 specification tests).
With that check, rounds 1 and 2 pass:

    frame         paths  timed    met    worst  breach  budget  judge  known
    func.fast      3577   3577   3577    238.0       0       0      0      0
    func.slow      3577   3577   3460     11.4       0       0      0      0
    half.fast      3581   3581   3581    363.7       0       0      0      0
      replaced     u_div_reg/QN > u_div_phase_buf/A > ... > u_core0/uc_phase_i (u_div_phase_buf/A not in the chip)
    half.slow      3581   3581   3473     10.6       0       0      0      0
    invariants: PASS                                                  (round 1)

Round 2 keeps the phase buffer and passes with nothing replaced:

    frame         paths  timed    met    worst  breach  budget  judge  known
    func.fast      3577   3577   3577    226.9       0       0      0      0
    func.slow      3577   3577   3499     22.4       0       0      0      0
    half.fast      3581   3581   3581    363.3       0       0      0      0
    half.slow      3581   3581   3496     54.4       0       0      0      0
    invariants: PASS

Round 3 was checked after the record's first version. The loop ends after
round 3, so `run.py` never harvests it. Its three masters were harvested by
hand with the same `anglerfish harvest` command that `run.py` gives a round
(`results-round3`), and the check of `3af9f03` then passes:

    frame         paths  timed    met    worst  breach  budget  judge  known
    func.fast      3577   3577   3577    249.1       0       0      0      0
    func.slow      3577   3577   3516     16.5       0       0      0      0
    half.fast      3581   3581   3581    369.9       0       0      0      0
    half.slow      3581   3581   3506     12.4       0       0      0      0
    invariants: PASS

## 7. Wall time

| part | wall time |
|---|---|
| block floorplan views, three side by side | 2.0 to 5.1 min |
| top floorplan | 1.6 min |
| export, demand, estimate, budget | 0.5, 0.4 to 0.7, 0.2, 0.4 min |
| three baselines and round 0 side by side: slice, hub, core | 22.4 to 25.1, 58.2 to 70.0, 89.5 to 99.6 min |
| top assembly and flat judge, each | 11.9 to 14.4 and 2.3 to 2.6 min |
| one round: slice, hub and core side by side | 10.6 to 11.2, 32.4 to 35.7, 49.7 to 52.4 min |
| harvest and rebudget of a round | 0.5 to 2.5 and 0.1 to 0.2 min |
| DR-01 check of a round (four sessions) | about 22 min |

From an empty build to three judged baselines and a judged round 0 took
about 2 h 5 min, and each later round about 70 min.

## 8. Not checked

- The DR-01 check was not run on round 0, and
  sign-off was not run on the baselines or on rounds 0 and 1.
- The remaining baseline hold misses were not traced beyond their
  endpoints and the clock slew at the cores' clock pins (known issue 37).
