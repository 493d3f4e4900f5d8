# Run 32: a surplus reserve on paths with one budgeted segment

Round 3 of runs/31 missed the func boundary setup bar with -382.3 ps on 20
hub outputs to the memory port. This run rebuilds rounds 1 to 3 with those
paths keeping back half of their surplus.

## 1. Cause and fix

The hub was within 1 ps of its whole budget at global route in every
round of runs/31 (slack -0.9 to +1.0 ps) and then lost up to 76 ps on
these outputs after detailed route and extraction. Its own final report of round 3 read:

    [INFO FLW-0009] Clock clk slack 0.508                  (5_1_grt)
    corner_report: slow   setup wns     -72.05 tns     -2010.12   (6_report)

A memory-port output is a path with one budgeted segment, the hub's, so its
share was its whole room less the 40 ps reserve: about 617 ps, against a
synthesized demand of 241 ps for `mem_req_wdata_o[21]`. The hub built the
70 outputs up to that share, and the routed delay moved with every
rebuild. On the fixed split's share of about 280 ps the baseline seeds built
them tight. The hub's figures on these 70 outputs (slow, func) were:

| build | share, median | built, median | built, largest | worst slack at the hub |
|---|---|---|---|---|
| baseline seeds 1 to 3 | fixed split | 280.4 to 287.4 | 297.1 to 313.8 | -17.7 to -35.4 |
| runs/31 round 0 | 642.8 | 659.3 | 697.1 | -53.1 |
| runs/31 round 1 | 617.0 | 592.6 | 647.5 | -27.9 |
| runs/31 round 2 | 617.1 | 602.3 | 643.6 | -26.5 |
| runs/31 round 3 | 617.8 | 628.2 | 696.7 | -76.2 |

Since commit `e78b7b2` a data path with one budgeted segment keeps back
min(S, max(R, F S)) from the first rebudget on, where S is its room less
its synthesized demand (specification 3.7). `make full` passes F = 0.5 with
`--surplus-reserve`, because the A2 configuration is frozen with its round
0. Reset paths and paths with two or more budgeted segments keep R alone.
Applied to every path, the rule took shares below what the blocks had built
and listed 1,111 over-committed paths in round 1 (offline, on runs/31's
round 0), against 159. Limited to one-segment data paths, only the hub's
memory and I/O port shares change (304 port bits). `mem_req_wdata_o[21]`
gets 449.1 ps in place of 617.1 ps. The tests of `55d778f` (18 cases) fail
when the part is ignored, applied to every path or applied to resets.

## 2. Rounds

`make full` was run on commit `e78b7b2` in the clone of runs/29 to 31,
whose build kept the floorplan, the three judged baselines and round 0 of
runs/29. Rounds 1 to 3 of runs/31 were moved aside. The rounds are judged
flat at 850 ps against the baseline means of runs/29 (-286.5 ps func and
-5.3 ps half boundary setup TNS, -405.8 ps internal setup TNS, 18,855.0 um2
of standard cells), seed 1 only.

| figure | round 1 | round 2 | round 3 |
|---|---|---|---|
| boundary hold violations, both modes and corners | 0 (worst +10.4 ps) | 0 (worst +6.5 ps) | 0 (worst +13.5 ps) |
| boundary setup TNS, func / half, slow (ps) | 0 / 0 | 0 / 0 | 0 / 0 (worst +22.1 / +73.4 ps) |
| internal setup TNS, slow / internal hold TNS, fast (ps) | -152.6 / 0 | -25.0 / 0 | -147.1 / 0 |
| slew violations, slow / fast | 26 / 1 | 35 / 2 | 52 / 1 |
| total / standard-cell area against the mean | -1.9% / -2.7% | -1.7% / -2.5% | -1.6% / -2.3% |
| flight within 10%, slow / fast | 16.2% / 17.8% | 17.6% / 18.8% | 15.2% / 16.6% |
| over-committed paths in its budget (entries) | 244 (451) | 102 (209) | 47 (82) |
| rebudget into the round: correction | 730.3 ps | 137.0 ps | 100.1 ps, ended by the three-round cap |

The chip of every round meets every bar of `bars.json` but the flight
estimate. The over-commitment and convergence bars, which the budgets
carry, are missed. On the 70 memory-port outputs the hub came within a few
ps of its smaller share, and its built delay moved far less between
rounds:

| round | share, median | built, median | built, largest | worst slack at the hub | outputs over share |
|---|---|---|---|---|---|
| 1 | 449.1 | 470.3 | 489.1 | -32.8 | 68 |
| 2 | 453.2 | 443.6 | 466.6 | -9.9 | 8 |
| 3 | 450.3 | 432.8 | 463.4 | -10.0 | 3 |

The hub's own final reports improved with it (slow setup TNS -2,465.9,
-521.4 and -277.9 ps in rounds 1 to 3, against -1,363.2, -718.1 and
-2,010.1 ps in runs/31).

A one-segment path whose block misses its smaller share is listed as
over-committed, since its share is below its least delay, though the path
keeps the rest of its surplus as slack at the chip. Round 1's budget lists
244 paths, 152 of them at the chip's ports, because the hub of round 0 had
built them on the old shares. Round 3's budget lists 47 paths (82 entries),
up to 34.6 ps under their least delay (median 5.1 ps). Of these, 24 are
hub paths at the chip's memory and I/O ports, 11 are core requests
through a slice into the hub's `fwd_valid_i`, 4 are slice valids into the
hub's `in_rsp_valid_i`, 3 are core 3 addresses, 2 are the phase inputs of
cores 2 and 3, and 3 others are a slice through arc and two hub outputs.
runs/31 listed 18 paths.

## 3. Checks of round 3

Sign-off placement, routing and equiv pass on round 3's three masters,
each run with `signoff run --only` and its own `--out` (nine runs, each
`1 passed`). The DR-01 check, which `make full` runs on the last round, is
given in section 5.

## 4. Wall time

The run started at 15:29 and ended at 19:50 with the DR-01 check, about
4 h 21 min. The baseline harvests were run again, 2.9 min side by side,
because the package had changed.

| part | round 1 | round 2 | round 3 |
|---|---|---|---|
| slice, hub and core flows side by side | 12.2, 36.4, 52.6 min | 12.0, 35.9, 59.7 min | 12.9, 32.9, 56.1 min |
| top assembly and flat judge | 14.2 and 2.2 min | 14.5 and 2.8 min | 14.1 and 2.6 min |
| harvest and rebudget | 0.5 to 2.2 and 0.2 min | 0.5 to 2.5 and 0.2 min | 0.5 to 2.3 min |

## 5. DR-01 check of round 3

`make full` harvested round 3 and ran the DR-01 check on it, which took
18.4 min. It passes. Every path is timed, no path whose segments met
their shares has negative judge slack, and the 102 func paths at slow with
a segment over its share still meet, the least slack being +22.1 ps:

    frame         paths  timed    met    worst  breach  budget  judge  known
    func.fast      3577   3577   3577    229.5       0       0      0      0
    func.slow      3577   3577   3475     22.1       0       0      0      0
    half.fast      3581   3581   3581    373.3       0       0      0      0
    half.slow      3581   3581   3502     73.4       0       0      0      0
    invariants: PASS

## 6. Placement

`32-r31round3-r32round3-a2-placement.png` shows the top repeaters of round
3 of runs/31 (left) and of this run (right), made with
`flow/judge/repeater_map.py`.

## 7. Not checked

- Each round is one seed. Whether the hub builds the memory port as tight
  on other seeds was not tried.
- Round 0 was not budgeted with the surplus reserve, since the frozen
  configuration does not carry it. A clean `make full` builds the same
  round 0 and passes the part to rebudget as this run did.
- The rounds still end on the three-round cap, with a correction of
  100.1 ps into round 3 (known issue 34).
- Commits after `e78b7b2` changed the tests, the documents and the
  precision of `surplus_reserve` in `budget.json` (0.5 either way).
