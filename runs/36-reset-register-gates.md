# Run 36: masters gated by their reset registers alone

runs/35 built the chip of the reset fix, in which every master took
`run = rst_ni & run_q` for its logic and its port gates. A synchronizer
output then reached every register of a master and, through a core's
`req_valid_o` and the slice's forward arc, the hub's forward slot, four
partitions in one cycle. The baselines lost -26,960.3 and -6,868.9 ps of
func boundary setup TNS on those paths, and baseline seed 3's hub failed
global route after repairing 1,622 endpoints, which stopped the run.

## 1. Fix

Since `76b6fba` each master's logic and every valid, ready and interrupt
toward a partner take the reset registers alone (`run_q`, `uc_run_q`,
`core_run_q`). A register loads its synchronizer output at every edge, and
a core loads 1 only at uncore edges. Both sides of a channel decide each
transfer from register outputs, and a master's logic is reset exactly
while its port gates are closed. Two gates still take the pins.

| gate | takes | reason |
|---|---|---|
| hub `mem_req_valid_o`, `io_req_valid_o` | `rst_ni & run_q` | 0 through a chip reset and at power-up, before any clock edge |
| slice `req_ready`, `rsp_valid`, forward `valid` | `(rst_ni \| core_rst_ni) & run_q & core_run_q` | in a chip reset in mode `half` the stopped uncore clock held a response, which a core took a second time |

The version without the slice gate failed three chip bench runs
(`chip_reset.half` 1, 8 and 10 of cluster_a2) with `core 0 responses seen
7 times by the core, 6 sent`. Both pins of a slice fall at once only in a
chip reset, so the gate does not move in a reset of one domain alone.

`tb/chip/reset_domains.py` now also fails any partition output toward
another partition that a one-pin reset moves, at clock edges or between
them. On the masters of `5f50e5e` it reports 17 outputs on cluster_r and
50 on cluster_a2, every core's `req_valid_o` among them, and on `76b6fba`
none. Its 90 tests pass, and 9 of them fail when the new rule is skipped.

`.ci/run` of `9284d32` passed in a fresh clone in 42.9 min beside this
run: 696 unit tests, every bench (chip 120 + 120), 8 of 8 planted faults,
and the reduced loop, whose invariant check timed 1,127 / 1,128 paths and
found none unmet (worst +186.3 ps in func at slow, against +75.7 ps on the
reset inputs of runs/35).

## 2. make full on `880ca59`

The block floorplan views and the top floorplan were made at 16:26 in a
clean clone of `76b6fba` with an empty build. The floorplan DEF is that of
`565a17c` again, and the manifest was written from it (`880ca59`).
`make full` started at 16:36 in the same clone. Every hub flow routed.
Baseline seed 3's hub, which failed in runs/35, repaired 1,224 endpoints
after placement (-14.2 ps worst, -224.0 ps TNS left, against -114.3 ps and
-113,221.3 ps in runs/35) and routed.

The judged figures of the three baselines and round 0 are given in the
following table (flat, 850 ps, 5% derate).

| figure | seed 1 | seed 2 | seed 3 | round 0 |
|---|---|---|---|---|
| boundary setup TNS, func / half, slow (ps) | -279.7 / -32.6 | -1,444.4 / -311.0 | -167.3 / -53.0 | 0 / 0 (worst +2.5 / +1.4) |
| boundary hold violations, func / half, fast | 3 / 3 | 2 / 2 | 4 / 5 | 0 / 0 (worst +17.4) |
| internal setup TNS, slow (ps) | -671.0 | -680.4 | -782.1 | 0 |
| internal hold TNS, fast (ps) | -277.2 | -174.4 | -128.3 | 0 |
| top setup TNS, slow (ps) | 0 | 0 | -42.0 | -52.7 |
| top hold TNS, half, fast (ps) | 0 | 0 | 0 | -12.0 (`uc_phase_o`) |
| standard-cell area (um2) | 18,763.1 | 18,575.5 | 18,598.0 | 18,312.9 (-1.8%) |
| slew violations, slow / fast | 31 / 5 | 34 / 4 | 157 / 16 | 49 / 6 |
| flight within 10%, slow / fast | 14.6% / 16.3% | 14.2% / 15.7% | 14.3% / 15.9% | 13.9% / 15.2% |

The top setup misses of seed 3 and round 0 are recovery checks from the
reset pins through `u_div_rst_or` to the divider's `u_div_run_q1/SETN`
(-34.4 ps in round 0) and `u_div_run_q0/RESETN`. A session built by hand
from the judge's job file gave +78.0 ps on the same path, so the judge
applies something that the hand session did not; this was not traced.
`judge.py compare` sets that bar at -84.0 ps from the baselines, so round
0 meets it.

`judge.py compare` of round 0 against the three seeds meets every bar but
two: top hold in half at fast (-12.0 ps on `uc_phase_o`, known issue 39,
as in runs/29 and runs/34) and the flight estimate. The repeater map of
baseline seed 1 (left) and round 0 (right) is
36-baseline1-round0-a2-placement.png. Sign-off placement, routing and
equiv pass on round 0's three masters (three runs, each `3 passed`).

The DR-01 check, which `make full` runs on the last round only, was run
by hand on round 0 (`flow/judge/invariants.py run` on the round-0 budget
and the harvest that `make full` made for its rebudget), and passes:

    frame         paths  timed    met    worst  breach  budget  judge  known
    func.fast      3603   3603   3603    236.3       0       0      0      0
    func.slow      3603   3603   3475      2.5       0       0      0      0
    half.fast      3607   3607   3607    370.4       0       0      0      0
    half.slow      3607   3607   3435      1.4       0       0      0      0
    invariants: PASS

The two `sb_irq` breaches of runs/35 (-37.3 and -18.2 ps) do not occur
in this round 0. Their cause was not traced, so this run does not show
whether the change of `sb_irq_o`'s gate removed it.

## 3. Round 1

The rebudget of round 0 moved up to 721.8 ps and listed 3 over-committed
paths and 186 more with a share below the least delay. Round 1's blocks
took 11.4 (slice), 34.6 (hub) and 53.2 min (core), its top 14.8 min.
`judge.py compare` against the three seeds meets every bar but the flight
estimate (14.5% / 16.2%), as the following table gives.

| figure | round 1 |
|---|---|
| boundary setup TNS, func / half, slow | 0 / 0 (worst +48.8 / +22.7 ps) |
| boundary hold violations | 0 (worst +13.9 ps) |
| internal setup TNS, slow / internal hold TNS, fast | -21.0 ps (1 endpoint) / -2.3 ps (4) |
| top-level setup and hold | no miss |
| slew violations, slow / fast | 18 / 1 |
| total / standard-cell area against the seeds' mean | -1.7% / -2.5% |

Its DR-01 check, run by hand as for round 0, passes:

    frame         paths  timed    met    worst  breach  budget  judge  known
    func.fast      3603   3603   3603    236.8       0       0      0      0
    func.slow      3603   3603   3494     48.8       0       0      0      0
    half.fast      3607   3607   3606    377.7       0       0      0      0
    half.slow      3607   3607   3513     22.7       0       0      0      0
    invariants: PASS

Sign-off placement, routing and equiv pass on round 1's three masters.
The rebudget of round 1 moved up to 192.6 ps, with no over-committed path
and 52 with a share below the least delay, so the stop rule built round 2.

## 4. Round 2

Round 2's blocks took 12.0, 38.5 and 53.2 min. Its chip has no boundary
setup loss (worst +53.0 / +54.1 ps), one boundary hold miss in each mode
(`u_slice3/run_q$_DFF_P_/D`, -14.9 ps at fast), -133.7 ps of internal
setup on 40 endpoints, no internal hold loss, 38 / 1 slew misses, -3.0%
standard-cell area and 13.6% / 15.3% in the flight estimate. `judge.py
compare` misses boundary hold and the flight estimate and meets the rest.
Section 5 traces the hold miss. Sign-off placement, routing and equiv pass
on its three masters. The repeater map of rounds 1 (left) and 2 (right)
is 36-round1-round2-a2-placement.png. Its DR-01 check, run by hand as for
rounds 0 and 1, passes:

    frame         paths  timed    met    worst  breach  budget  judge  known
    func.fast      3603   3603   3603    249.3       0       0      0      0
    func.slow      3603   3603   3333     53.0       0       0      0      0
    half.fast      3607   3607   3607    363.9       0       0      0      0
    half.slow      3607   3607   3301     54.1       0       0      0      0
    invariants: PASS

The rebudget of round 2 reports `round3: largest move 115.8 ps,
converged, 0 over-committed paths, 26 more with a share below its least
delay`, and round 3's blocks were started at 21:28.

## 5. Round 3

The session stop ended the run during round 3's block flows. Run again in
the same build folder (`launch37.sh`), `make full` found every stage up to
the rebudget of round 2 and round 3's slice up to date and built the rest:
hub 27.6 min, core 40.7 min, top 13.8 min, judge 2.5 min, DR-01 check
20.9 min. It ended with status 0.

Round 3 has no boundary setup loss (worst +39.0 / +33.0 ps), no internal
setup or hold loss (worst +4.6 and +3.1 ps), no top-level miss, 30 / 3
slew misses, -1.7% total and -2.5% standard-cell area (18,179.2 um2) and
14.2% / 16.1% in the flight estimate. It misses boundary hold on 3
endpoints in func and 18 in half, all at fast:

| endpoint | func | half | launched by |
|---|---|---|---|
| `u_slice3/mb_data/we_in`, `ce_in` | -11.0, -7.0 | -11.0, -7.0 | the uncore reset synchronizer, through slice 3's `rst_ni \| core_rst_ni` gate |
| `u_hub/run_q` | -6.3 | -6.3 | the uncore reset synchronizer |
| `u_core0/u_bus.line_o[*]`, 15 bits | +1.3 worst | -7.7 worst | slice 0's `rsp_data_o` |

`judge.py compare` misses boundary hold (21) and the flight estimate and
meets every other bar. The DR-01 check that `make full` ran on this round
passes:

    frame         paths  timed    met    worst  breach  budget  judge  known
    func.fast      3603   3603   3603    235.2       0       0      0      0
    func.slow      3603   3603   3408     39.0       0       0      0      0
    half.fast      3607   3607   3607    338.3       0       0      0      0
    half.slow      3607   3607   3440     33.0       0       0      0      0
    invariants: PASS

Sign-off placement, routing and equiv pass on round 3's three masters
(three runs, each `3 passed`).

Causes, traced on the flat chip with the judge's job files in OpenSTA:

- Core 0's clock reaches its partition pin 25.5 ps later than in round 2
  (262.2 against 236.7 ps, late, fast, half), while the other eight
  partition clock pins moved by 6.4 ps at most. The stage from the top's
  `u_clk_core_south` to core 0's first clock buffer went from 113.4 to
  147.3 ps. The round-3 budget planned hold on round 2's latencies as
  built, and the top's own hold repair leaves the divided clock's paths in
  mode half to sign-off (`flow/top/session.tcl`), so nothing padded them.
  In func the same paths meet by 1.3 ps and more.
- The reset paths are those of round 2's miss on `u_slice3/run_q`
  (known issue 44). On round 2 the top's hold repair left that path at
  +30.0 ps, its own margin, on global-route parasitics. The top is then
  routed globally again from scratch, which left +9.1 ps, and +6.4 ps once
  extracted. The flat chip without derate gives +5.4 ps and with the 5%
  derate -14.9 ps, so the top's session, whose SDC carries the same
  derate, reads the path about 20 ps better than the flat chip does. Why
  was not traced. Round 3's reset misses were not traced separately.

## 6. Hold cells on round 3's routed top

`flow/eco/hold_eco.py` puts HB1xp67 cells in series on the top net just
before named partition pins of a routed top, removes the wires of each
net that changes, routes them with `global_route -start_incremental` /
`-end_incremental` and `detailed_route`, and writes the top's views again
with `final.tcl`. The masters are untouched. The new variant was judged
with `judge.py run` like any round.

| attempt | list | cells | boundary hold, func / half, fast | other figures |
|---|---|---|---|---|
| 1 | the 17 pins behind the 21 misses, 2 cells each | 34 | 0 / 0, worst +9.1 / +0.5 ps (`line_o[40]`, not in the list) | as round 3; standard cells 18,181.2 um2 |
| 2 | the 48 pins behind every boundary hold endpoint below +10 ps at fast, 2 cells below 0 ps, 1 above | 65 | 0 / 0, worst +11.4 / +7.6 ps | as round 3; standard cells 18,183.0 um2 (-2.5%), flight 13.9% / 15.7% |

Setup at slow fell by up to 84.8 ps on the endpoints behind the padded
pins (slice 3's `run_q`, +558.8 to +474.0 ps in func), and the chip's
worst setup figures did not move. In attempt 2, 21 hold endpoints of core
0 lost up to 5.0 ps, as the nets beside the new cells were routed again,
and none went below +7.6 ps. Detailed routing ended with 0 violations in
both (4.4 and 4.5 min). Attempt 2's list is
`flow/eco/cluster_a2-p850-round3.txt`, and `make eco` runs it. Its
first try ended after detailed routing, at the save, because the script
was edited while it ran, and it was run again.

`make eco`'s script as committed (`cefb18c`), run into a fresh variant
from the same round 3, wrote a byte-identical top netlist and the same
judge report as attempt 2 (4.9, 0.2 and 2.8 min). Run a second time, it
found all three steps up to date. Moved to `flow/eco/` (`cda71e6`), out of
the folders that the manifest freezes, it did the same again.

The script stops on a line that is not `PIN COUNT`, on a pin that the top
does not have, and on a list without a cell; each was run once on such a
list and stopped with its message. A first version escaped the brackets of
bus pins, found no pin, inserted nothing and went on with a warning; its
run was stopped. The script now also stops when an insertion leaves the
pin on its old net, a stop that was not seen to fire on a bad input.

The DR-01 check, run by hand on attempt 2's judge with round 3's budget
and harvest, passes with the same table as round 3's (section 5).

The repeater map of round 3 (left) and attempt 2 (right) is
36-round3-eco-a2-placement.png.

`.ci/run` of `fe265aa`, which holds `make eco`, passed in a fresh clone
in 20.3 min: 696 unit tests, every bench, 8 of 8 planted faults, and the
reduced loop, whose invariant check met all 1,127 / 1,128 crossing paths
of func / half (worst +186.3 ps). The first try, on `cefb18c`, failed the
manifest tests, because the script then lay in `flow/top`, a frozen
folder; it was moved to `flow/eco`.

## 7. Not checked

- Sign-off was run on placement, routing and equiv only, on the masters.
  The hold cells change only the top, which signoff does not judge.
- The divider recovery misses of seed 3 and round 0 (section 2), the
  20 ps by which the top's session reads the reset paths better than the
  flat chip, and the routing change of core 0's clock branch were not
  traced to their causes.
- No bench delays the partition nets, and no check covers a chip reset
  (known issue 43).
