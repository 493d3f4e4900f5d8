# Run 34: make full from an empty build on a replaced machine

`make full` was started on commit `e5d7c73` in a clean clone with an empty
build, on a machine laid anew (Debian 13) with none of the earlier runs'
files. It is the first full-size run with hold split at both corners
(DR-21), and the package was installed from the clone into a virtual
environment of its own, so that later commits could not change the run.
The floorplan came out with the manifest's DEF (`flow/freeze.py check`,
sha256 `542e2674...`).

## 1. Baselines and round 0

The three baseline seeds and round 0 gave the figures of runs/29 to the
tenth of a picosecond, and the same hold, slew, area and flight counts.
The judged figures are given in the following table.

| figure | seed 1 | seed 2 | seed 3 | round 0 |
|---|---|---|---|---|
| boundary setup TNS, func / half, slow (ps) | -496.4 / 0 | -363.1 / -15.8 | 0 / 0 | -1,574.5 / -3,581.1 |
| boundary hold violations, func / half, fast | 2 / 31 | 6 / 25 | 2 / 2 | 0 / 0 |
| internal setup TNS, slow (ps) | -83.7 | -90.4 | -1,043.4 | 0 |
| standard-cell area (um2) | 18,924.3 | 18,933.2 | 18,707.5 | 18,484.3 |
| slew violations, slow / fast | 54 / 11 | 44 / 6 | 43 / 18 | 24 / 1 |
| flight within 10%, slow / fast | 14.4% / 16.3% | 14.4% / 16.8% | 14.4% / 16.3% | 16.2% / 18.7% |

The means are again -286.5 ps (func) and -5.3 ps (half) of boundary setup
TNS, -405.8 ps of internal setup TNS and 18,855.0 um2 of standard cells,
and the per-endpoint spread is 45.4 ps. Round 0 also has a hold miss on
the top's own paths, given in section 3.

## 2. Budgets with hold at both corners

Every budget of the run was derived again with the package of commit
`09836bb`, which splits hold at the fast corner only, on the same inputs
(`anglerfish budget` and `anglerfish rebudget` with the arguments that
`run.py` gives). The budget tables and the SDCs came out byte-identical:

| budget | over-committed paths | more with a share below its least delay | largest move | same as `09836bb` |
|---|---|---|---|---|
| round 0 | 0 | 0 | | yes |
| round 1 | 44 | 200 | 730.3 ps | yes |
| round 2 | 0 | 102 | 137.0 ps | yes |
| round 3, the final one | 0 | 47 | 100.1 ps, converged on the three-round cap | yes |

These are the counts of runs/33. On these inputs the rule changed no
share, pad or SDC.

## 3. Rounds

The rounds are judged flat at 850 ps against the baseline means, seed 1
only, as in runs/32. The table gives each round's figures. The top-level
rows are the ones that commit `4d74554` added to the other-violations bar
(`judge.py compare` of that commit, run by hand on the judged results).

| figure | round 0 | round 1 | round 2 |
|---|---|---|---|
| boundary hold violations, both modes and corners | 0 | 0 (worst +10.4 ps) | 0 (worst +6.5 ps) |
| boundary setup TNS, func / half, slow (ps) | -1,574.5 / -3,581.1 | 0 / 0 (worst +24.4 / +36.7 ps) | 0 / 0 (worst +32.7 / +45.3 ps) |
| internal setup TNS, slow / internal hold TNS, fast (ps) | 0 / 0 | -152.6 / 0 | -25.0 / 0 |
| top-level setup / hold TNS, worst mode and corner (ps) | 0 / -11.8 (`uc_phase_o`, half, fast) | 0 / 0 | 0 / 0 |
| slew violations, slow / fast | 24 / 1 | 26 / 1 | 35 / 2 |
| standard-cell area (um2) | 18,484.3 | 18,340.4 | 18,379.2 |
| flight within 10%, slow / fast | 16.2% / 18.7% | 16.2% / 17.8% | 17.6% / 18.8% |
| correction into the next round | 730.3 ps | 137.0 ps | 100.1 ps |

Rounds 1 and 2 match runs/32 in every figure that its record gives.
Round 0's chip has one miss on the top's own paths, which no bar counted
before `4d74554`: the hold check of chip pin `uc_phase_o` in half at fast.

    Startpoint: u_div_reg (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: uc_phase_o (output port clocked by clk_core)
      94.2 ^ u_div_reg/QN
     222.0 ^ wire650/Y (BUFx6f_ASAP7_75t_R)
     243.9 ^ uc_phase_o (out)                     data arrival time
     151.3 ^ u_clk_core_south/Y (BUFx12_ASAP7_75t_R)
     245.7 ^ u_core0/clkbuf_0_clk/A (slew 314.2)
     255.7   clock uncertainty                    data required time
     -11.8   slack (VIOLATED)

The output delay counts from `u_core0/clk`, and the core branch reaches
it over a 94.4 ps wire (known issues 37 and 39). The top's final report
gives -6.5 ps on the same pin, and its hold repair after global route
found no violation.

Round 2 meets every bar but the flight estimate, the top-level rows
included. Its budget into round 3 is that of runs/33, with no
over-committed path and 47 listed as `share_below_least`. The repeater
map of rounds 1 (left) and 2 (right) is
34-round1-round2-a2-placement.png.

## 4. Wall time

| part | wall time |
|---|---|
| block floorplan views, three side by side | 2.4 to 6.6 min |
| top floorplan, export, demand, estimate, budget | 1.8, 0.6, 0.3 to 0.7, 0.2, 0.5 min |
| three baselines and round 0 side by side: slice, hub, core | 26.2 to 27.6, 64.5 to 77.9, 100.8 to 112.8 min |
| top assembly and flat judge, each | 12.9 to 15.7 and 2.0 to 3.1 min |
| one round: slice, hub and core side by side | 11.2 to 12.6, 33.7 to 36.6, 51.0 to 55.1 min |
| harvest and rebudget of a round | 0.5 to 2.9 and 0.2 min |

From the start (22:41) to the rebudget into round 1 took 2 h 33 min,
against about 2 h 5 min in runs/29 on the machine before, while the
`.ci/run` of `e5d7c73` ran beside it for its first 24 minutes.

Round 3's block flows started at 03:37. A round took about 70 min, as in
runs/32.

## 5. Not checked

- Round 3, its judge, the bars of `make full` and the DR-01 check of
  round 3 were not reached before the record was written. The run's
  stages are keyed on the content of their inputs, so a `make full` in
  the same clone picks up at round 3.
- No sign-off run was made on this run's masters. runs/32 signed off its
  round-3 masters only.
- The judged results of runs/32 are no longer on the machine, so the
  comparison with it is by the figures that its record gives, not by the
  files. Round 0's repeater map was compared by file with runs/29's.
- Round 3 of runs/32, the round judged, was never judged on the top-level
  rows of the other-violations bar.
