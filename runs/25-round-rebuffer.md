# Run 25: van Ginneken's rebuffering under estimate --round

`anglerfish estimate --round K` is meant to rebuffer the top nets whose
paths have negative setup slack in round K's budget. It never did so for
that reason. The budget's per-path setup slack is the room left after the
split, and it is never negative, because a path that cannot fit keeps its
shortfall in the `unmet` list and not in its slack. The required time that
estimate was given, the stored estimate plus the least slack of the net's
paths with negative slack taken as zero, was therefore never below the
estimate by more than rounding.

That rounding did trigger the programme. `flight.json` keeps delays to 0.1
ps, so a recomputed estimate can lie up to 0.05 ps above its own required
time. Run on a copy of runs/24's work folder with round 3's budget, the
code of commit `9faba3a` rebuffered 4 nets (`sb_status[3]`, `[7]`, `[8]`
and `[11]`, from core 0 to the hub), each on a miss of at most 0.05 ps, and removed
the repair rule's repeater from `sb_status[7]`.

## 1. Fix

The required time of a sink is now its estimate plus the least spare of its
paths, where a path's spare is its setup slack less its shortfall from the
`unmet` list: the least delay beyond the share for `segment_over_share` and
`through_over_share`, the flight beyond the room for `flight_over_period`.
Every net on such a path is asked for the whole shortfall, and a new
placement is kept only if it improves the net's worst slack, as before. The
trigger compares the required times with the recomputed estimate in the
0.1 ps step of `flight.json`, and a net that misses by 0.05 ps or less is
not rebuffered. A first version compared with the unrounded estimate, so
rounding and a spare of -0.04 ps together rebuffered a net. The
specification tests (tests/test_spec_round_rebuffer.py) found it, and the
comparison was changed. The estimate of `make full` and of the reduced loop is made
without `--round`, so neither changes.

## 2. On runs/24's budgets

The new code was run on copies of runs/24's work folder (floorplan.json,
flight.json and each round's budget.json), 13 s a round.

| budget | nets asked below their estimate | nets given a new placement | gain at the worst sink (ps) |
|---|---|---|---|
| round 1 | 90 | 3 (`sb_irq[0]` to `[2]`, hub to cores) | 1.5, 4.1, 1.2 |
| round 2 | 93 | 1 (`sb_irq[2]`) | 1.2 |
| round 3 | 16 | 0 | |

On the three interrupt nets the programme moves the one repeater by 5 to 27
um and keeps its count. Of the nets asked for less, 87, 89 and 13 carry no
repeater in the estimate (the median length of the nets asked is 74, 158 and
55 um, between the cores, slices and hub), and the programme finds no buffer
that gains on them. The rest are the reset nets, the divider's phase net and
the interrupt nets.

The reset net `core_rst_n` shows the case the top flow meets. Round 3's
budget asks its sinks in cores 2 and 3 for 91.9 and 122.1 ps less than the
estimate (4 repeaters over 585.8 um), because round 2's top had padded that
net for hold beyond the period. The programme finds no placement faster than
the repair rule's and keeps it. The top flow of round 3 rebuffered the same
net in its setup repair (`rebuffer2544`, after its hold cell `hold2745` and
15 `wire` repeaters), and its six `rebuffer` cells all sit on the reset nets
from the top synchronizers into the cores and slices. The interrupt nets
were buffered by the top flow's electrical repair only (3 `wire` repeaters
on `sb_irq[1]` in round 1, 163.7 ps extracted against 100.8 ps estimated and
96.7 ps rebuffered).

## 3. Not checked

- A rebuffered estimate was not budgeted again or built, so what it would
  change on the chip is not known.
- The programme's placement is held to the repair rule's load and slew
  limits, not to its wire length limit (200 um). No net in this run was
  long enough for that to matter.
- Only the first short segment of a path is listed in `unmet`, so a path
  with two short segments asks for less than its whole shortfall.
