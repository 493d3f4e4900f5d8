# anglerfish-tb

anglerfish-tb writes and rebudgets the partition SDCs of a hierarchical ASAP7
CPU cluster. At floorplan it reads the top netlist, the top SDC with its two
modes, the floorplan database and the kit's Liberty and LEF. It estimates the
flight time of every top-level net between partitions and splits the time
left on each crossing path between the partitions it passes. It writes one SDC
per master and mode, one merged SDC per master for implementation, and a JSON
budget table that gives a reason for every budget that cannot be met. After
each round of block implementation it reads every master's routed, extracted
boundary timing and moves time from the partitions that met their share to
those that missed.

The repository also holds the test chip that proves the tool. It contains RTL
for an in-order RV32IM core with L1 caches, an L2 slice and a crossbar hub,
the block and top flows in ORFS, and a flat judge that times the assembled
chip in fresh OpenSTA processes.

## Layout

| folder | content |
|---|---|
| anglerfish/ | the Python package, with its Tcl layer in anglerfish/tcl |
| configs/ | one budgeting configuration per arrangement |
| constraints/ | the top SDC and the two modes (func, half) |
| rtl/ | core, l2slice, hub, the two tops and the SRAM models |
| tb/ | testbenches of each master and of the chip, and the assembler wrapper |
| flow/ | block flows, top flow, judge and the run driver |
| signoff/, designs/ | signoff configurations of the three masters |
| tests/ | unit and specification tests, the planted-fault harness, test inputs |
| doc/ | specification, interfaces and formats, design review |
| runs/ | records of the runs that decided something |

## Test command

```
make ci
```

`make ci` runs the unit and specification tests (`make unit`), every
testbench (`make rtl`) and the planted faults (`make mutants`). Beside them
it runs the reduced configuration's whole loop (`make reduced`): block
floorplan views, top floorplan, export, demand, estimate, budget and
baseline, the three block flows on the round-0 SDCs, top assembly, the flat
judge, harvest, rebudget and the check of the judged chip against its budget
(`flow/judge/invariants.py`). `.ci/run` installs what these need and calls
it. The budget pass alone is `make budget-reduced`.

The reduced configuration runs at a core clock period of 1200 ps, and its
block flows stop after global route, so that CI fits in about twenty minutes
from an empty build folder. Its blocks are neither detail-routed nor
extracted. Their parasitics are estimated from the global routes
(`estimate_parasitics -global_routing -spef_file`), and the top, the judge
and the harvest read those. The top itself is routed and extracted.

The invariant check times every budgeted crossing path in the judge's own
OpenSTA sessions. It fails when a path whose segments all met their
shares in the harvest has negative setup slack at either corner (review row
DR-01), and when the judge and the budget name different crossing paths. A
budgeted path that the judge does not time is accepted, and listed, when a
pin on it is held by case analysis or when a block as built has no figure
for one of its segments. A planned top cell that the top's repair took out
(the divider's phase buffer, say) is skipped, and the path is timed through
its other pins and listed as replaced. A partition pin that is not in the
chip still fails the check.

Full-size runs are `make full`, outside CI: arrangement A2's block
floorplan views and top floorplan, the budget pass, then the three baseline
seeds beside the tool's round 0, each judged, and then rebudgeted rounds
until the stop rule ends them (round 3 at most), each judged, with the bars
of each round against the three baselines. A rebudget takes the clock
latencies and top delays of the judged chip (`judge.py asbuilt`) and stops
on the baselines' per-endpoint spread (`judge.py spread`). One round is
`python3 flow/run.py round --number K`. A candidate period builds under its
own folder (`python3 flow/run.py baseline --period P`), beside the others
and on the same top floorplan. Every flow stage is keyed on the content of
its inputs, so a stage is redone only when an input changed, and a stopped
run picks up at the first stage that is not done. `build/` may be a link to
a folder that survives a fresh checkout.

`make eco`, run after `make full`, puts hold cells before the partition
pins listed in `flow/eco/cluster_a2-p850-round3.txt` on round 3's routed
top (`flow/eco/hold_eco.py`), routes the changed nets, writes the top's
views again and judges the chip flat, as variant `p850/round3-eco`. The
masters are not touched. It is outside `make full` and CI, and its list
belongs to the layout that `make full` built on commit `880ca59`.

The parts of `make full` took the following wall times on this machine
(15 cores) in runs/29. The baselines and round 0 ran twelve block flows at
a time, and a round three flows on four cores each.

| part | wall time |
|---|---|
| block floorplan views (three masters side by side) | 2.0 to 5.1 min |
| top floorplan | 1.6 min |
| export, demand, estimate and budget | 1.8 min |
| three baseline seeds and round 0 side by side: slice, hub and core flows | 22 to 25, 58 to 70 and 90 to 100 min |
| top assembly and flat judge, each | 12 to 14 and 2 to 3 min |
| from an empty build to three judged baselines and round 0 | about 2 h 5 min |
| one tool round: slice, hub and core flows side by side | 11, 32 to 36 and 50 to 52 min |
| one tool round from its budget to the next budget | about 70 min |

## Status

The test chip is arrangement A2 (`configs/cluster_a2.toml`), frozen in
`flow/frozen/cluster_a2.sha256` at a core clock of 850 ps. It replaces
arrangement A, whose manifest is kept in `flow/frozen/history/` and whose
runs are 05 to 10.

Since commit `bd9a4f7` a reset of one domain alone asserts at a clock edge
of each synchronizer, and the core traps a jal, jalr or taken branch to a
target with bit 1 set (cause 0). Since commit `76b6fba` every master takes
its resets through one register per pin, with no asynchronous clear, and
its logic and partner ports take those registers alone (specification
6.3). The change touches all three masters and the top, so A2's manifest
was written again (commit `880ca59`, with the floorplan DEF of commit
`565a17c`) and the chip is built again from an empty build in runs/36
(`make full` on commit `880ca59`). Its three baselines have means of
-630.5 ps (func) and -132.2 ps (half) boundary setup TNS. Round 0 has no
boundary setup or hold loss in either mode (worst +1.4 ps setup, +17.4 ps
hold), no internal setup or hold loss and -1.8% standard-cell area, and
meets every bar but two: top hold in half at fast (-12.0 ps on
`uc_phase_o`, known issue 39) and the flight estimate (13.9% / 15.2%). Its
three masters pass sign-off placement, routing and equiv. Round 1 meets
every bar but the flight estimate (14.5% / 16.2%), with no boundary setup
or hold loss (worst +22.7 ps setup, +13.9 ps hold) and no top-level miss,
and its DR-01 check, run by hand, passes. Round 2 misses boundary hold on
one endpoint (-14.9 ps, the uncore reset synchronizer into slice 3's
reset register, known issue 44) and the flight estimate, meets the rest,
and passes its DR-01 check, run by hand. The rebudget of round 2 reports
convergence (largest move 115.8 ps). Round 3, the last round and the one
that the plan judges, has no boundary setup loss (worst +39.0 / +33.0 ps),
no internal setup or hold loss, no top-level miss, 30 / 3 slew misses and
-2.5% standard-cell area, and its DR-01 check, run by `make full`, passes.
It misses boundary hold on 3 endpoints in func and 18 in half (-11.0 ps
worst), because core 0's clock branch at the top came out 25.5 ps later
than in round 2 and the uncore reset reaches slice 3 and the hub too early
(known issue 44), and it misses the flight estimate. Its three masters
pass sign-off placement, routing and equiv. With 65 hold cells before 48
partition pins of its routed top (`make eco` of commit `cda71e6`, run
on the layout of `make full` on `880ca59`; runs/36, section 6), the same chip has no boundary hold miss
(worst +11.4 / +7.6 ps) and meets every bar but the flight estimate
(13.9% / 15.7%). Its setup, slew and area figures are round 3's.

runs/35 (`make full` on commit `5f50e5e`) built the first version of the
fix, in which each master gated its logic and ports with the AND of pin
and register. It stopped after baseline seeds 1 and 2 and round 0, when
baseline seed 3's hub failed global route (known issue 42).

Every figure below up to runs/34 is of the RTL before commit `bd9a4f7`, on
masters that have since changed. They show what the tool does on that
chip, and none of them is a figure of the chip as it now stands.

The figures of the code before the reset fix come from `make full` on
commit `e78b7b2` (runs/32). There a data path with one budgeted segment,
such as a hub output to the chip's memory port, keeps back half of its surplus over its
demand from the first rebudget on, at least the 40 ps reserve
(specification 3.7). The run kept the floorplan, the three judged
baselines and round 0 of runs/29 and built rounds 1 to 3 again. The
chip of every round meets the hold, setup, internal, electrical and area
bars and misses the flight estimate (15.2% / 16.6% in round 3).
Round 3, the last that the stop rule allows and the round judged, has no
boundary hold miss (worst +13.5 ps), no func or half boundary setup loss
(worst +22.1 ps), -147.1 ps of internal setup against a limit of
-2,003.1 ps, no internal hold loss, 52 / 1 slew misses and -2.3%
standard-cell area. Its masters pass sign-off placement, routing and
equiv, and its DR-01 check passes. The rounds end on the cap with round 2
better than round 3 (known issue 34), so the convergence bar is missed.

runs/33 (`make full` on commit `5a0b221`) rebuilt nothing and derived every
budget of runs/32 again, with over-commitment counted as the plan defines
it: a path whose least delays do not fit its time available (specification
3.4). The final budget has no over-committed path. It lists 47 paths as
`share_below_least`, whose shares lie below what a block built while the
path still fits, with at least 30.8 ps to spare (known issue 7). runs/33
also traced the moving rooms to the top's slew repair on its global route
(known issue 34).

runs/34 (`make full` on commit `e5d7c73`) started from an empty build in
a clean clone, on a machine laid anew. Its floorplan, three baselines,
round 0 and rounds 1 and 2 came out with the figures of runs/29 and
runs/32 to the tenth of a picosecond, and baseline seed 1's and round 0's
repeater map is byte-identical to that of runs/29. Every budget up to the
final one of round 3, derived with hold split at both corners (DR-21), is
byte-identical to the one that the code before it gives on the same
inputs. Round 3's build and the DR-01 check were still to run when the
record was written, so no release is tagged from it.

Since commit `4d74554` the other-violations bar also judges the top's own
paths (chip ports and top registers), which it had left out. Round 0
misses it with -11.8 ps of hold on `uc_phase_o` in half at fast (known
issue 39). Rounds 1 and 2 have no top-level miss. Round 3 of runs/32 was
never judged on it, because its results were lost with the machine.

runs/31 (commit `0b3cf8d`) missed func setup on round 3 with -382.3 ps
on 20 hub outputs to the memory port, which the hub had built up to
shares of some 617 ps. runs/30 (commit `32e6a8b`) met every bar but the
flight estimate on round 2 and missed func setup on round 3 (-132.9 ps).
runs/29 (commit `a71e2e1`) met every bar but the flight estimate on
rounds 1 to 3. The baselines of these runs miss hold on 10 and 58
endpoints in func and half at fast (known issue 37).

Earlier full runs:

| run | code | outcome |
|---|---|---|
| runs/20 | `847870f` | release 1.0 (tag `v1.0`, commit `01964a4`); no round met both setup bars |
| runs/23 | `2cba9c7` | setup reserve of 40 ps; round 1 met hold and both setup bars, round 3 missed hold and slew |
| runs/24 | `1dc38f6` | fanout limit and top hold margin; round 3 met every bar but the flight estimate; release 1.1 (tag `v1.1`) |
| runs/27 | `eae1db8` | top on the fitted layer RC (runs/26); rounds 1 to 3 met every bar but the flight estimate, with baselines that miss hold (known issue 37) |
| runs/29 | `a71e2e1` | top hold on early-arc views (runs/28); rounds 1 to 3 met every bar but the flight estimate |
| runs/30 | `32e6a8b` | failed paths only where the room as built is exceeded; round 2 met every bar but the flight estimate, round 3 missed func setup |
| runs/31 | `0b3cf8d` | each donor guarded by its own spread across the baseline seeds; round 3 missed func setup and internal hold |

### Bars

The bars of the requirements are given in the following table for the
chip as it now stands, runs/36 (`make full` on commit `880ca59`), judged
flat at 850 ps in a fresh OpenSTA process (5% derate, both corners and
modes) against the mean of its three baseline seeds. They have means of
-630.5 ps (func) and -132.2 ps (half) boundary setup TNS, -711.2 ps of
internal setup TNS and 18,645.5 um2 of standard cells. Each round is seed
1 only.

| bar | target | round 0 | round 1 | round 2 | round 3 | round 3 with hold cells, verdict |
|---|---|---|---|---|---|---|
| boundary hold violations, both modes, both corners | 0 apart from listed ones | 0 (worst +17.4 ps) | 0 (worst +13.9 ps) | 1 in each mode (-14.9 ps, `u_slice3/run_q`) | 3 / 18 (func / half, -11.0 ps worst), known issue 44 | 0 (worst +11.4 / +7.6 ps), met |
| boundary setup TNS, func, slow | at least 60% below -630.5 ps | 0 (worst +2.5 ps) | 0 (worst +48.8 ps) | 0 (worst +53.0 ps) | 0 (worst +39.0 ps) | 0 (worst +39.0 ps), met |
| boundary setup TNS, half, slow | at least 60% below -132.2 ps | 0 (worst +1.4 ps) | 0 (worst +22.7 ps) | 0 (worst +54.1 ps) | 0 (worst +33.0 ps) | 0 (worst +33.0 ps), met |
| over-committed crossing paths in budget.json (paths listed as `share_below_least`) | 0 apart from listed ones | 0 (0) | 3 (186) | 0 (52) | 0 (26) | 0 (26), met |
| flight estimate within 10%, slow / fast | 90% at each corner | 13.9% / 15.2% | 14.5% / 16.2% | 13.6% / 15.3% | 14.2% / 16.1% | 13.9% / 15.7%, missed (known issue 5) |
| internal setup TNS, slow | no worse than -893.2 ps | 0 | -21.0 | -133.7 | 0 | 0, met |
| internal hold TNS, fast | no worse than -426.1 ps | 0 | -2.3 | 0 | 0 | 0, met |
| top-level setup and hold TNS, both corners and modes | setup no worse than -84.0 ps, hold no worse than 0 | setup -52.7 (divider recovery), hold -12.0 (`uc_phase_o`, half, fast), missed (known issue 39) | 0 | 0 | 0 | 0, met |
| slew, capacitance, fanout | no more than 283 / 28 slew at slow / fast | 49 / 6 | 18 / 1 | 38 / 1 | 30 / 3 | 30 / 3, met |
| total and standard-cell area | at most +3% | -1.2% / -1.8% | -1.7% / -2.5% | -2.0% / -3.0% | -1.7% / -2.5% | -1.7% / -2.5%, met |
| rebudget converges | moves shrink, the last round built is the best | | largest move 721.8 ps into round 1 | 192.6 ps into round 2 | 115.8 ps into round 3, reported converged | missed: round 1 met the hold bar that round 3 misses without the hold cells (known issue 34) |
| DR-01 invariant check | PASS | PASS, run by hand | PASS, run by hand | PASS, run by hand | PASS, run by `make full` | PASS, run by hand |
| sign-off placement, routing and equiv of the three masters | PASS | PASS | PASS | PASS | PASS | PASS (the hold cells change only the top) |

The bars of the code before the reset fix are given in the following table for the
rounds of runs/32, on the RTL before the reset fix, judged flat at 850 ps in a fresh OpenSTA process (5%
derate, both corners and modes) against the mean of the three baseline
seeds of runs/29, which it shares. They have means of -286.5 ps (func) and
-5.3 ps (half) boundary setup TNS, -405.8 ps of internal setup TNS and
18,855.0 um2 of standard cells. Round 0 is that of runs/29. Each round is
seed 1 only.

| bar | target | round 0 | round 1 | round 2 | round 3, verdict |
|---|---|---|---|---|---|
| boundary hold violations, both modes, both corners | 0 apart from listed ones | 0 | 0 (worst +10.4 ps) | 0 (worst +6.5 ps) | 0 (worst +13.5 ps), met |
| boundary setup TNS, func, slow | at least 60% below -286.5 ps | -1,574.5 (hub outputs to the memory port) | 0 | 0 | 0 (worst +22.1 ps), met |
| boundary setup TNS, half, slow | at least 60% below -5.3 ps | -3,581.1 (slice responses into cores 3, 0 and 1) | 0 | 0 | 0 (worst +73.4 ps), met |
| over-committed crossing paths in budget.json (paths listed as `share_below_least`), runs/33 | 0 apart from listed ones | 0 (0) | 44 (200) | 0 (102) | 0 (47, each with at least 30.8 ps to spare), met |
| flight estimate within 10%, slow / fast | 90% at each corner | 16.2% / 18.7% | 16.2% / 17.8% | 17.6% / 18.8% | 15.2% / 16.6%, missed (known issue 5) |
| internal setup TNS, slow | no worse than -2,003.1 ps | 0 | -152.6 | -25.0 | -147.1, met |
| internal hold TNS, fast | no worse than 0 | 0 | 0 | 0 | 0, met |
| top-level setup and hold TNS, both corners and modes (runs/34) | no worse than 0 | hold -11.8 (`uc_phase_o`, half, fast), missed | 0 | 0 | not judged (known issue 39) |
| slew, capacitance, fanout | no more than 65 / 30 slew at slow / fast | 24 / 1 | 26 / 1 | 35 / 2 | 52 / 1, met |
| total and standard-cell area | at most +3% | -1.3% / -2.0% | -1.9% / -2.7% | -1.7% / -2.5% | -1.6% / -2.3%, met |
| budget pass at full size | minutes | 0.5 min | rebudget 0.2 min | rebudget 0.2 min | rebudget 0.2 min |
| rebudget converges | moves shrink, the last round built is the best | correction 730.3 ps into round 1 | 137.0 ps into round 2 | 100.1 ps into round 3, ended by the three-round cap | missed: the correction stays above the spread (known issue 34) |
| DR-01 invariant check | PASS | not run | not run | not run | PASS, run by `make full` |

The same bars for runs/31, with the 40 ps reserve alone on every path,
are given below.

| bar | target | round 0 | round 1 | round 2 | round 3, verdict |
|---|---|---|---|---|---|
| boundary hold violations, both modes, both corners | 0 apart from listed ones | 0 | 0 (worst +4.0 ps) | 29 (worst -17.7 ps, slice 0 into core 0) | 0 (worst +14.1 ps), met |
| boundary setup TNS, func, slow | at least 60% below -286.5 ps | -1,574.5 (hub outputs to the memory port) | -3.8 | 0 | -382.3 on 20 hub outputs to the memory port, missed (known issue 38) |
| boundary setup TNS, half, slow | at least 60% below -5.3 ps | -3,581.1 (slice responses into cores 3, 0 and 1) | -4.6 (not traced) | 0 | 0, met |
| over-committed crossing paths in budget.json (listed entries) | 0 apart from listed ones | 0 | 159 (280) | 40 (88) | 18 (36), listed in round 3's budget with reasons (known issue 7) |
| flight estimate within 10%, slow / fast | 90% at each corner | 16.2% / 18.7% | 17.6% / 19.7% | 13.9% / 15.1% | 17.9% / 18.7%, missed (known issue 5) |
| internal setup TNS, slow | no worse than -2,003.1 ps | 0 | 0 | 0 | 0, met |
| internal hold TNS, fast | no worse than 0 | 0 | 0 | 0 | -26.4 (slice SRAM pin `data_lo/wd_in[23]`), missed (known issue 4) |
| slew, capacitance, fanout | no more than 65 / 30 slew at slow / fast | 24 / 1 | 40 / 1 | 22 / 4 | 28 / 1, met |
| total and standard-cell area | at most +3% | -1.3% / -2.0% | -1.6% / -2.3% | -2.1% / -3.0% | -1.5% / -2.2%, met |
| budget pass at full size | minutes | 0.5 min | rebudget 0.2 min | rebudget 0.2 min | rebudget 0.2 min |
| rebudget converges | moves shrink, the last round built is the best | correction 447.4 ps into round 1 | 113.9 ps into round 2 | 126.0 ps into round 3, ended by the three-round cap | missed: the correction does not shrink (known issue 34) |
| DR-01 invariant check | PASS | not run | not run | not run | PASS, run by `make full` |

The earlier runs' tables are in their records (runs/20, runs/23, runs/24,
runs/27, runs/29 and runs/30).

### Met

| item | figure | run |
|---|---|---|
| A2 of the reset fix, round 3 (the round judged) with hold cells on its top | every bar but the flight estimate: 0 boundary hold misses (worst +11.4 / +7.6 ps), 0 ps func and half boundary setup TNS (targets -252.2 and -52.9 ps), no internal setup or hold loss, no top-level miss, 30 / 3 slew misses against 283 / 28, -2.5% standard-cell area; DR-01 PASS; sign-off placement, routing and equiv PASS on its three masters | runs/36, `make full` on `880ca59` and `make eco` of `cda71e6` |
| unit and specification tests | 696 passed, 0 failed | `make unit` in `.ci/run` of `fe265aa` |
| master and chip testbenches | core 16 + 16 (with `core_jalign.S`, cause 0), slice 3 sizes, hub 3 sizes, chip 120 + 120 runs, power-up of both tops, all passed on `fe265aa` | `make rtl` in `.ci/run` |
| no partition register samples a net that a reset of the other domain alone moves between clock edges, and no partition output toward a partner follows a one-pin reset | 0 violations on both tops of `76b6fba`; 27 (cluster_r) and 108 (cluster_a2) register violations on the RTL before the reset fix, and 17 and 50 partner outputs on the masters of `5f50e5e` | `tb/chip/reset_domains.py` in `make rtl`, runs/35, runs/36 |
| planted faults | 8 of 8 caught, among them three in the hold placement of the budget and one in the top buffering settings | `make mutants` |
| reduced loop in CI, from an empty build | `.ci/run` of commit `fe265aa` in 20.3 min: 696 unit tests, every bench and 8 of 8 planted faults beside the reduced loop, whose invariant check met all 1,127 / 1,128 crossing paths of func / half (worst +186.3 ps) | `.ci/run` in a fresh clone, runs/36 |
| over-committed paths in the final budget | 0, with 47 paths listed as `share_below_least` (at least 30.8 ps to spare), on the judged chips of runs/32 | runs/33 |
| A2 with a surplus reserve on one-segment paths, round 3, the last that the stop rule builds | every bar of the judged chip but the flight estimate: 0 boundary hold misses (worst +13.5 ps), 0 ps func and half boundary setup TNS (targets -114.6 and -2.1 ps), -147.1 ps internal setup (limit -2,003.1), no internal hold miss, 52 / 1 slew misses against 65 / 30, -2.3% standard-cell area; sign-off placement, routing and equiv PASS on its three masters; rounds 1 and 2 meet the same bars | runs/32 |
| A2 on the revised rebudget rules, round 2 | every bar but the flight estimate: 0 boundary hold misses (worst +18.3 ps), 0 ps func and half boundary setup TNS, no internal setup or hold loss, 48 / 1 slew misses against 65 / 30, -1.9% standard-cell area | runs/30 |
| over-committed paths in the final budget | 18 (36 entries) with donors guarded by their own spread (runs/31), 16 (31) in runs/30, against 52 (109) on the rules before | runs/30, runs/31 |
| A2 with donors guarded by their own spread, round 3 | 0 boundary hold misses (worst +14.1 ps), 0 ps half boundary setup TNS, no internal setup loss, 28 / 1 slew misses against 65 / 30, -2.2% standard-cell area; sign-off placement, routing and equiv PASS on its three masters | runs/31 |
| A2 with early-arc views, round 3, the last that the stop rule builds | 0 boundary hold misses (worst +15.0 ps), 0 ps func and half boundary setup TNS, -8.2 ps internal setup (limit -2,003.1), no internal hold miss, 19 / 2 slew misses against 65 / 30, -2.3% standard-cell area; sign-off placement, routing and equiv PASS on its three masters | runs/29 |
| A2 with early-arc views, rounds 1 and 2 | every bar but the flight estimate; round 2 with 0 boundary hold misses (worst +12.3 ps), 0 ps func and half boundary setup TNS (targets -114.6 and -2.1 ps), no internal setup or hold loss, 32 / 2 slew misses against 65 / 30 and -2.5% standard-cell area; DR-01 PASS on both; sign-off placement, routing and equiv PASS on round 2's masters | runs/29 |
| A2 with the top on the fitted layer RC, round 3, the last that the stop rule builds | 0 boundary hold misses, 0 func and 0 half boundary setup TNS (targets -110.0 and -1.7 ps), -1,297.2 ps internal setup (limit -2,003.2), no internal hold miss, 22 / 2 slew misses against 65 / 30, -2.6% standard-cell area; sign-off placement, routing and equiv PASS on its three masters; DR-01 PASS on rounds 2 and 3 | runs/27 |
| A2 with the flow fixes, round 3, the last that the stop rule allows | every bar but the flight estimate; sign-off placement, routing and equiv PASS on its three masters | runs/24 |
| reduced chip, boundary hold | 0 misses at both corners in both modes, against 59 / 33 / 59 / 46 before the reference skew was taken per corner | runs/21 |
| budget pass at full size | export 0.5 min, demand 0.4 to 0.7 min a master, estimate 0.2 min, budget 0.4 min, rebudget 0.1 to 0.2 min | runs/29 |
| floorplan clock latency | -28.5 to +30.0 ps of the judged seed-1 chip at the partition pins (were 30.9 to 114.5 ps high), from a layer RC and pin loads fitted on the reduced top | runs/16 |
| hold split on the endpoints behind each input bit | the review's case leaves the core 447.7 ps, against 415.3 ps with the whole port (DR-19) | `tests/test_spec_endpoints.py` |
| hold padding sized at the corner that binds (DR-21) | the review's read path, 5 ps short at fast and 17 ps at slow, is padded by 9.4 ps; A2's budgets and SDCs unchanged, since none has a slow-corner shortfall | `tests/test_spec_hold_corners.py`, runs/34 |
| review checks DR-04 and DR-05, made in full | both fail on the reduced chip, each with its cause (known issue 22) | runs/21 |
| user guide | doc/user_guide.rst | |
| resets, top clock plan, memory port, channels, period rule | as in runs/11 to 14, the period rule again in runs/20 (9.1%) | runs/11 to 14, runs/20 |
| review of the revision | rows DR-19 to DR-32 in the design review, with their fixes or their open state | doc/design_review.rst |

The baselines of earlier runs are given in their records (runs/20,
section 2, and runs/24, section 5).

### Open

- The chip as it now stands (`76b6fba`) meets the boundary hold bar in
  the round that the plan judges only with 65 hold cells put on its
  routed top after `make full` (`make eco`, runs/36, section 6). As
  `make full` built it, round 3 misses boundary hold on 21 endpoints
  (known issue 44), where round 1 met it. The top's hold repair does not
  see the misses: it repairs before its last global route, reads the
  reset paths about 20 ps better than the flat chip does, and leaves the
  divided clock's paths in mode half to sign-off. Every layout figure
  that names a run before runs/36 is of the RTL before commit `76b6fba`.
- The convergence bar is missed after four attempts (known issue 34). The
  rounds end on the three-round cap, because the top's slew repair on its
  global route buffers a different set of nets in every round, and 118 to
  192 sinks a round move by more than 45 ps beyond their rerun range
  (runs/33). The correction into round 3 of runs/32 is 100.1 ps against a
  spread of 45.4 ps. Round 3 of runs/32 meets the same bars as round 2,
  but its internal setup (-147.1 against -25.0 ps), slew and flight
  figures are worse, so the last round built is not the best.
- The flight bar is missed after three attempts (known issue 5). Its best
  figures are 17.9% / 18.7% (round 3 of runs/31) and 17.6% / 19.7% (round
  1 of runs/31), and round 3 of runs/32 has 15.2% / 16.6%. Two baseline
  seeds' extracted flights agree within 10% on 51 to 59% of the sinks, so
  the bar lies below the rerun spread of the flow.
- The baselines of runs/29 miss hold on 10 / 58 endpoints (func / half,
  three seeds, -16.6 ps worst) on the top flow with early-arc views. The
  clock branches to the cores stay on M2 (known issue 37).
- The final budget lists 47 paths as `share_below_least` (runs/33). None
  is over-committed, but each asks a block for a few ps less than it built
  (known issue 7).
- The spread rule of DR-28 is open, and the DR-04 and DR-05 checks fail
  (known issue 22).
- Neither the hub (42%) nor the slice (63%) reaches 65% utilization (known
  issue 11).
- The top-level rows of the other-violations bar (known issue 39) were
  judged on rounds 0 to 2 of runs/34 only. Round 0 misses them by -11.8 ps
  of hold on `uc_phase_o`. The round judged, round 3, has not been
  judged on them.
- runs/34, the run from an empty build that a release needs, stopped
  before round 3 and its DR-01 check, so no release is tagged from it.
- Arrangement B and the netlist drop are not started.

## Known issues

Every entry gives its reason.

1. The global placer has no seed, and OR_SEED seeds only the detailed
   router, so the baseline seeds move every cell of the global placement
   by up to 1 um (flow/blocks/jitter.tcl). Seed 1 keeps the placer's result.
2. The floorplan's clock latencies lie within -28.5 to +30.0 ps of the
   judged seed-1 baseline at the partition pins (runs/16), which is more
   than their spread over the three seeds (2.2 to 18.0 ps). The top flow
   still balances its clock root on the platform's layer RC. Rounds after
   round 0 take the latencies as built.
3. Each round is built on seed 1 only. The rounds of runs/17 to 19 were
   built on a round 0 budgeted with the export and hold rules of commit
   `d09a00c` and on the earlier SDC writer, and are kept as records only.
4. In runs/20, block hold repair reported RSZ-0064 in the slices of
   baseline seeds 2 and 3 at global route (4 buffers, -5.1 ps left), in the
   round-0 core after the tree (11 buffers, -76.0 ps left on a reset
   register, repaired at global route), in the first build of the round-1
   slice after the tree (392 buffers) and in every later round's core after
   the tree and at global route. The cores' own final reports then show
   -12.6 and -7.6 ps of fast hold in the two builds of round 1 and -4.9 ps
   in round 2, on port paths (`u_bus.line_o` behind the response inputs)
   whose hold requirement comes from the budget. The flat chip of runs/20
   has no boundary hold miss there. Round 2 of runs/23 has 3 there, in mode
   half at fast (-2.2 ps worst on core 0).
   Round 3 of runs/31 loses -26.4 ps of internal hold at fast on one
   SRAM pin in all four slices (`data_lo/wd_in[23]`, -6.6 ps), where the
   slice's own hold repair stopped with RSZ-0064. Its round 2 has 29
   boundary hold misses from slice 0 into core 0 (`u_bus.line_o`) and
   from the divider into core 1, -17.7 ps worst, which the top's final
   report had at -0.5 ps after detailed routing.
5. The flight bar is missed after three attempts (runs/16): best 13.3% at
   slow and 14.7% at fast against 90%. The top's repair_design puts 3,000 to
   3,500 buffers on partition nets whose pins are just over its 100 ps slew
   limit, which the blocks' own output stages set, and its hold repair pads
   nets. The estimate drives every partition net with the buffer cell.
   Plain wires, a median 5.5 ps, come out 0.9 ps (about 20%) low. The
   rebudget takes the flight times as built instead (DR-26). Two builds of
   the chip agree no better: baseline seed 1's extracted flights lie within
   10% of seed 2's on 54.1% of the sinks and of seed 3's on 49.3%, and round
   2's within 10% of round 3's on 46.7% (slow, runs/24). The median flight
   is 7.7 ps. A 90% bar at 10% is therefore below the rerun spread of this
   flow, whatever the estimate. The estimate's largest error is on nets of
   50 to 150 um (1,546 of 3,256 sinks, median 7.1 ps estimated against
   88.2 ps extracted), where the top puts slew repeaters behind the
   partitions' BUFx2 output stages and the estimate, driving with a BUFx4,
   puts none (runs/24). A fourth attempt found the cause of those
   repeaters in the top flow: it repaired on the platform's layer RC, whose
   M4 capacitance is 2.3 times the fitted one. On the fitted RC, round 3's
   top had 17.0% / 18.7% within 10% (runs/26), and the estimate still reads
   about 1.35 times low on short plain wires, which was not traced. An
   output slew limit of 80 ps in the block SDCs changed nothing, because
   the block outputs already meet it at the loads that the SDCs set. The
   `make full` on the fitted RC (runs/27) came to 16.4% to 17.0% at slow in
   every round, and its baseline seeds agree within 10% on 58.6% and 55.9%
   of the sinks. On round 2 of that run the extracted flight of a plain
   wire lies between 0.88 and 2.67 times its estimate for 80% of the 20 to
   50 um sinks (median 1.33), so no single scale would bring most sinks
   within 10%. With early-arc views (runs/29) the baselines' tops add 256
   to 458 hold buffers after global route and come to 14.4% at slow, and
   rounds 0 to 2 to 15.7% to 17.0%. Those baselines agree within 10% on
   50.9% and 51.9% of the sinks.
6. The DR-01 invariant check fails on rounds 1 (first build), 2 and 3 of
   runs/20. In round 3, 25 paths in func met their shares and still miss at
   the chip, all hub outputs to the memory port (-33.5 ps worst). In round
   2, 10 paths in func and 1 in half did, on the same outputs (-21.6 ps
   worst) and on the divider's phase path into core 3 (-57.4 ps). The top
   net on such an output changed from 28.9 ps to 75.4 ps between rounds 0
   and 1 when the top flow put a BUFx12f on it, and the hub's clock
   insertion moves by tens of ps from one build to the next, so a share
   that gives the path its whole room leaves no slack for either. It also
   failed on round 1 of runs/18 (52 paths). With the setup reserve, rounds 1
   to 3 of runs/23 have no func breach, and 2 in half each, the divider's
   phase paths into cores 3 and 2 (-23.9 ps worst in round 1, -37.2 ps in
   round 2, -41.0 ps in round 3; rounds 2 and 3 in runs/24). Round 1 of
   runs/24, with the flow fixes, fails on 5 func paths (hub outputs to the
   memory port, -8.7 ps worst) and the same 2 phase paths, round 2 on
   one phase path only (-5.0 ps), and round 3 on one phase path into core
   2 (-2.4 ps), with no func breach (runs/24, section 9). On runs/27,
   with the top on the fitted layer RC, the check passes on rounds 2 and 3.
   On round 1 of runs/29 it failed on the 4 divider phase paths in half,
   because the top's setup repair had rebuffered `u_div_phase_buf`, a cell
   of the plan that the budget names. Since commit `3af9f03` such a cell is
   skipped and the path timed through its other pins, and rounds 1 and 2
   of runs/29 pass.
7. Since commit `51374ec` a path counts as over-committed only when its
   least delays do not fit its time available, as the plan defines it. A
   share below its least delay on a path that fits is listed as
   `share_below_least`, with the path's margin. The final budget of
   runs/33 (the judged chips of runs/32) has no over-committed path and
   lists 47 such paths (82 entries), with margins of 30.8 ps and more.
   Twenty-four are hub outputs to the chip's memory and I/O ports, whose
   shares the surplus reserve of runs/32 takes below what the hub built.
   The others are 11 core requests through a slice into the hub's
   `fwd_valid_i`, 4 slice valids into the hub's `in_rsp_valid_i`, 3 core 3
   addresses, the phase inputs of cores 2 and 3, a slice through arc and
   two hub outputs. The judged chip meets every one of them. The least
   delay is the delay that the block built in the last round, so a block
   that used the slack it was given reads as short of its new share. The
   figures of the earlier runs below count every segment below its least
   delay, as the tool did before `51374ec`.
   Round 3's budget of runs/20, the final one, lists 50 segments over their
   share and 8 paths whose flight exceeds the period (round 1: 109 in its
   second budget and 203 in its first, round 2: 46). The entries count
   each path at each mode and corner, and each master's port once more, so
   the 58 entries of round 3 are 27 paths; the bars table gives both
   figures. About half are the hub's outputs to the chip's
   memory and I/O ports, the rest valid, write and address bits between the
   hub and the slices, the cores' interrupt and reset inputs and the phase
   input of two cores.
   A rebudget takes a segment's least delay from what the block achieved in
   the last round, so a block that used slack it was given reads as
   over-committed once the as-built flights take that slack back (the hub's
   write data arrived at 794.8 ps in round 1 of runs/19 and at 455.0 ps in
   the baseline, which asked for it). Taken on the synthesized demand with
   the round's plan instead, a trial budget of runs/19 listed 7 paths (into
   build/dev_hold/r2try), but the rule that the specification's tests hold
   was kept. The chip I/O inputs are held to the assumed device figures of
   specification 6.9. The reset paths from the top synchronizers into the
   cores are listed `flight_over_period`, because top hold repair pads the
   reset nets to 657 to 1,020 ps at slow (round 1 of runs/20).
   Round 3's budget of runs/24, the final one, lists 52 paths (117
   entries): 13 from the hub into the slices, 10 core requests that come
   back through a slice into the core's `req_ready_i`, 6 from the hub into
   the cores, 5 at the hub's chip ports, 5 from the slices into the hub, 4
   through arcs from the cores into the hub, 4 reset paths, 3 from the
   slices into the cores and 2 divider phase paths (rounds 1 and 2: 155
   and 129 paths). The judged round-3 chip meets all of them but the phase
   path into core 2 (-2.4 ps in half); the least func slack of the others
   at slow is +57.3 ps. The negative reset shares also show in the core's
   own final report (-122.5 ps of recovery slack on `rst_ni`), where the
   flat chip meets by +57.3 ps or more (runs/24, section 9).
   Round 3's budget of runs/27 lists 64 paths (142 entries, rounds 1 and 2:
   162 and 102 paths). Most entries (66) are the `req_addr` paths from
   cores 0 to 2 into their slices, in both modes. The judged chip has no
   boundary setup or hold miss, so it meets all of them.
   Round 3's budget of runs/29 lists 52 paths (109 entries, rounds 1 and
   2: 167 and 121 paths). Of these, 33 are core requests that pass through
   a slice into the hub's `fwd_valid_i`, 7 are slice valids into the hub,
   6 run from the hub into the cores and slices, 3 are hub outputs to the
   memory port, and 3 others are a chip input into the hub, a core address
   into the hub and a slice response into a core.
   Most of these were not short of room. A segment over its share made
   every path through it failed, and a failed path kept its unused room
   from the segment, so the hub's `fwd_valid_i[0]` stayed 9.8 ps under its
   least delay on paths with 73 ps unused. Since commit `32e6a8b` such a
   segment takes the room (runs/30, section 1). Round 3's budget of runs/30
   lists 16 paths (31 entries, rounds 1 and 2: 161 and 24 paths), each a
   single port bit 0.5 to 51.6 ps under its least delay: hub inputs from
   the chip's response port and from the slices, the phase inputs of cores
   2 and 3, hub outputs to the slices and the memory port, a slice through
   arc and two slice write-strobe inputs. On the one traced
   (`in_rsp_valid_i[2]`, known issue 38) the donor's slack lies below the
   45.4 ps guard (known issue 31).
   Round 3's budget of runs/31, where each donor keeps its own spread,
   lists 18 paths (36 entries, rounds 1 and 2: 159 and 40 paths). Thirteen
   are hub outputs to the memory port, which have no donor, and the others
   are the hub's `in_rsp_valid_i[0]`, `[2]` and `[3]` from the slices (21.3
   ps worst), a hub output to slice 2 and the phase input of core 2. An
   offline rebudget of runs/30's harvests with the same rule listed 9, but
   each chained round's blocks moved again.
   Round 3's budget of runs/32 lists 47 paths (82 entries, rounds 1 and 2:
   244 and 102 paths), up to 34.6 ps under their least delay (median
   5.1 ps). Since commit `e78b7b2` a one-segment data path keeps back half
   of its surplus, so its share lies well below its room, and the hub
   misses it by a few ps on 24 paths at the chip's memory and I/O ports.
   Those paths keep the rest of the surplus as slack (the judged chip
   meets func setup by +22.1 ps or more). The others are 11 core requests
   through a slice into the hub's `fwd_valid_i`, 4 slice valids into the
   hub's `in_rsp_valid_i`, 3 core 3 addresses, the phase inputs of cores 2
   and 3, a slice through arc and two hub outputs. The judged round-3 chip
   meets every one of them.
8. The cores' internal setup in round 0 of runs/20 was -877.5 ps at slow in
   each core's own report against -30.3 ps in baseline seed 1, on a path
   from the data cache's tag SRAM to the store-data registers through a
   buffer with a fanout of 73. Rounds 1 to 3 came to 0 to -421.0 ps at the
   chip, within the limit, and the round 0 with a setup reserve (runs/23)
   to -73.7 ps. Why round 0 of runs/20 closed worse was not traced.
9. Until commit `a021ebd`, harvest wrote every round into one results
   folder (`tool/results`), and its stages were taken as done when their
   output files existed. When `make full` of runs/20 was started again after
   round 1, the rebudget into round 1 ran again on round 1's harvest in
   place of round 0's, and round 1 was built a second time on that budget
   (runs/20, section 7). The run driver now harvests each round into
   `tool/results-roundK` and passes it to the rebudget with `--results`
   (tests/test_spec_results_folder.py). Without `--out`, `anglerfish
   harvest` still writes `results/`, which the next harvest replaces.
10. The core synthesizes to 28,717 cells in ORFS against the plan's 18,000,
    and the slice to 3,894 against 14,000. Neither was padded or cut, so
    arrangement A2 holds about 140,500 cells with a different mix.
11. The 65% utilization rule is not met by the hub (42%) or the slice (63%).
    With pins on M3 as well as M5, the hub's pins need a 39 um edge, and its
    wiring then sets the die: global route overflowed west of its SRAMs at
    every square below 77.76 um. The slice's six SRAMs with their halos take
    2,105 of its 2,994 um2 core (runs/12).
12. The budget follows a clock path back through a generated clock's source
    but not through the divider register, so in mode half the divided clock
    shares no path with the core clock and no pessimism is returned on it
    (conservative).
13. Rebuffering by van Ginneken's programme under `estimate --round` was
    asked only for the 0.1 ps rounding of `flight.json`, because the
    budget's path slack is never negative and a path's shortfall sits in
    its `unmet` entry. Since then a path's spare is its slack less that
    shortfall. On runs/24's budgets of rounds 1 to 3 it asks 90, 93 and 16
    nets for less and gives 3, 1 and 0 of them a new placement (the hub's
    interrupt nets, up to 4.1 ps faster). On the reset net `core_rst_n`,
    which round 3's top rebuffered in its setup repair, it keeps the repair
    rule's placement (runs/25). A rebuffered estimate has not been
    budgeted or built, and `make full` estimates without `--round`.
14. The top flow repairs half-mode hold without the divided clock's paths,
    because with both corners loaded OpenSTA takes a generated clock's
    latency from the slow corner at the fast one. The judge times each corner
    in its own session.
15. Top repair may add buffers up to the top's own cell count, and a repair
    that still reaches the limit leaves its misses to the judge. Block hold
    repair may use 60% of a block in buffers.
16. Antenna is not judged: ASAP7's LEFs carry no antenna values. IR drop is
    not checked.
17. signoff's function checks do not run on the masters: the benches override
    parameters and print no BENCH PASS line. signoff does not time the
    hierarchy flat either, so the judge calls sta directly.
18. No master register has an asynchronous clear or set (specification
    6.3), so no master port carries the check `recovery`, and the test chip
    does not exercise the recovery weight of specification 3.4; only unit
    tests do. Recovery and removal are timed at the top, on the
    synchronizers and the divider (DR-08).
19. Both SPEF corners hold the same parasitics, because the platform has one
    OpenRCX rules file.
20. The reduced configuration runs at 1200 ps, not at the full chip's
    850 ps, and its block flows stop after global route, so that `make ci`
    fits in about twenty minutes. CI therefore neither detail-routes nor
    extracts the reduced blocks, and their parasitics are the global
    router's estimate. Its estimator files were fitted on its own routed
    top, so its flight figures are not held out. At 850 ps with detailed
    route the loop took over an hour from an empty build (runs/04).
21. At 850 ps the reduced chip had half-mode setup misses from the divider
    through uc_phase_i (-342.3 ps) (runs/04). On A2 the same paths failed
    because round 0 padded uc_phase_i for a func path that case analysis
    removes, and because the phase net to the cores takes 313 to 539 ps at
    slow (runs/17, runs/18). The reduced chip at 850 ps was not built again.
    Its 59 fast hold misses at 1200 ps, from the core's bus requests into
    the write pins of the slice's miss-buffer SRAMs, were traced (runs/22):
    the slice's SDC read with both corners showed it 54 ps of hold that it
    did not have (known issue 30), so it padded none of the 36 ps that the
    budget planned. The top's hold repair saw the core's clock 33 ps late on
    a placement estimate of its own clock net, and the slice's timing view
    reads 13 to 18 ps better than the flat chip, most likely because the
    view carries no derate. On A2, most half-mode loss of runs/20 and runs/23
    lies on the divider's phase paths into cores 2 and 3, and it moves
    between rounds by thousands of ps (-163.9 to -6,738.4 ps). The phase net
    crosses the die through ten top repeaters, and the cores' clocks arrive
    about 470 ps after the divider's, so each core pads its phase input for
    hold (runs/20, section 7).
22. The review checks DR-04 and DR-05 were made in full on the reduced chip
    (`flow/judge/dr_checks.py`, runs/21) and both fail. After the reference
    fix, 195 of 787 slice port bits still move by more than the 23.2 ps
    error of the insertion estimate once the tree is built, because the
    SRAM clock pins and some late leaves sit up to 55 ps from the reference
    register. Two core reset inputs carry 61.5 and 66.7 ps of hold buffers
    that the chip needs at neither corner. The budget planned those pads
    (112.7 and 123.1 ps), and the cause of its overestimate was not traced.
    The spread rule of DR-28 is open (doc/design_review.rst).
23. The top floorplan is a built file checked by its hash. Rebuilt from an
    empty build for runs/20, it gave the manifest's DEF byte for byte. A
    rebuild on a machine with other tool versions has not been tried; if it
    differs, `make full` stops at the manifest check.
24. The invariant check accepts a budgeted path that the judge does not time
    when a pin on it is held by case analysis, or when a block as built has
    no figure for one of its segments (the reset-to-valid arcs through each
    partition's reset register). Demand is measured on the netlist
    synthesized at floorplan, and a block synthesized again at its budget
    may lose an arc. Hold is not checked.
25. The full-size hub's global route ends with overflow on some placement
    seeds (7 and 2 units for seeds 2 and 3 at 850 ps), so its flow lets
    global route finish with overflow for detailed route to clear
    (runs/13).
26. The A2 baseline has 75 to 176 (mean 108.7) slew violations at the slow
    corner, at the core clock pins (the top's clock forks drive them over
    long wires, up to 408 ps against 320) and inside the hub. The top clock
    forks are not repaired after the hand-built tree.
27. The top builds its clock tree by hand (runs/11), because the tree
    builder skipped nets driven by clock buffers (CTS-0105) and split fork
    cells into single-sink clones. The routed core pins differ by up to
    37 ps between east and west, against 2 ps in the placement estimate.
28. In mode `half` a chip reset stops the uncore clock, so the slices' and
    the hub's registers, their reset registers among them, hold their state
    until the first uncore edge after the release. Two gates keep that held
    state from partners and devices: the slice's `rst_ni | core_rst_ni` on
    its home port, and the hub's `rst_ni` on its chip port requests
    (specification 6.3). The hub's `sb_irq` is held with the rest and has
    no gate (known issue 43).
29. `make full` of runs/20 ran from an empty build through the baselines
   and rounds 0 to 3. It was started on commit `847870f` and, after the end
   of a session, again on commit `698f119`, whose code differs only in the
   judge's bar comparison. The judge stages and, through known issue 9, the
   rebudget into round 1 therefore ran again, and rounds 1 to 3 were built
   on the later start. No single uninterrupted start ran the whole job.
30. Until commit `6daf25a` a block SDC read in a session with both corners
    loaded took the reference register's skew as the slow corner's late
    arrival less the fast corner's early one (65.6 ps on the reduced slice,
    against 20.9 ps at slow). Every block input then had about 45 ps of
    false setup slack after the tree and too little hold at the fast corner
    (runs/21). The figures of runs/05 to 19, baselines and rounds alike,
    were built that way.
31. A rebudget donor keeps the rerun spread above what it achieved (43.4 ps
    on A2) unless `--guard` is given. Round 2 of runs/19, built with a 5 ps
    guard, lost setup on the hub, which had donated down to 5 ps above one
    build's figures. That this was the cause is inferred from the record,
    because round 2's build was lost before it was traced.
32. The top's repair_design buffers long top nets that the budget estimates
    as plain wires. The reduced chip's reset net into core 0 got twelve
    repeaters over 149 um and takes 211.5 ps, against 20.9 ps planned, so the
    budget's 112.7 ps hold pad inside the core was not needed (runs/22).
33. The two boundary hold misses of round 2 (runs/20), like those of the
    first build of round 1, are one removal check, from the uncore reset
    synchronizer into slice 1's reset register, -4.8 ps (-3.6 ps in round 1)
    at fast in each mode. In the flat chip its capture clock passes slice 1's
    own tree (129 ps) after the top's south fork, and the data passes four
    top repeaters and five of the slice's hold buffers (54 ps). The top
    flow's hold repair, with a 10 ps margin, added nothing there. That the
    slice's timing view, which carries no derate, read it better at the top
    (runs/22) is likely but was not checked on this path. Rounds 0 and 3
    have no such miss. Round 3 of runs/23 has it again (-12.5 ps). There the
    top's final report gave the slice's reset pin +5.2 ps through the view,
    so the view read the check 17.7 ps better than the flat chip. Rebuilt
    with a top hold margin of 25 ps, that top judged the register at +1.6 ps
    (runs/24), and the top flow keeps 30 ps since commit `1dc38f6`. A slice
    rebuilt with the fanout limit showed the same check at -15.3 ps in its
    own report, where block hold repair stopped with RSZ-0064 without moving
    it; why was not traced.
34. The rebudget's moves shrink from round to round (cuts of 525.6, 311.7
    and 214.7 ps into rounds 1, 2 and 3 of runs/20), but the last round built
    is not the best. Round 2 met func setup (-214.2 ps) and missed half
    (-3,775.5 ps), and round 3 met half (0) and lost func again (-2,505.6 ps)
    on the hub's memory-port outputs, whose top net delays and hub clock
    insertion moved again (runs/20, section 9). The stop rule ended the run at
    round 3, the last that it allows, with a coverable deficit of 3.7 ps.
    In runs/29 to 31 the rounds end on the cap as well, because the cut to
    fit a room that shrank (`correction`, 106 to 126 ps into round 3) stays
    above the spread. The largest of these are short nets between
    neighbours, whose flight as built jumps between about 8 and 165 ps at
    slow as the top's own hold repair puts an `HB1xp67` on them or not. The
    top pads every endpoint below its 30 ps margin (311 cells in round 2 of
    runs/30), where the budgets of rounds 1 to 3 plan no hold cell. Without
    the margin the same top had 21 boundary hold misses (-15.0 ps worst),
    so it stays. A budget that asked the blocks for the margin was not
    tried (runs/31, section 4). In runs/32 the correction is 730.3, 137.0
    and 100.1 ps into rounds 1 to 3, and round 2 has better internal
    setup, slew and flight figures than round 3.
    runs/33 traced the moving flights again, on the judged chips of
    runs/32. Of the sinks that rose by more than 45 ps beyond their range
    across the baseline seeds (192, 172 and 118 into rounds 1, 2 and 3),
    97, 157 and 99 gained buffers from the top's `repair_design` on
    global-route parasitics, and 93, 15 and 17 gained hold cells. That
    repair fixes 323 to 364 slew violations a round, on a different set of
    nets each time. The top is repeatable (round 3's views gave a
    byte-identical top netlist), so the moves follow the blocks' new views
    through the global route. The bar is missed after four attempts:
    whole-miss moves with a stop on the remaining deficit (runs/20, cut of
    214.7 ps into round 3), failed paths only where the room as built is
    exceeded (runs/30, 115.1 ps), donors guarded by their own spread
    (runs/31, 126.0 ps) and the surplus reserve (runs/32, 100.1 ps, the
    best). A stronger output driver in the blocks, or a slew margin in the
    top's repair that the estimate plans, would change the baselines'
    flows too and needs a rebuild of every stage (about seven hours).
    In runs/36 the moves shrink (721.8, 192.6 and 115.8 ps into rounds 1
    to 3) and the rebudget reports convergence into round 3, but round 1
    meets the boundary hold bar and round 3, as built, does not (known
    issue 44).
35. Planted fault M005 of tests/mutants/table.tsv was moved onto the line of
    the budget's top-net spare that the setup reserve rewrote (room less the
    reserve in place of the room), because the harness fails a row whose
    line is gone. It is the one row changed rather than added, and it is
    still caught.
36. The slew misses of round 3 of runs/23 (375 at slow) are 66 pins in each
    slice, all on one net: a BUFx24 driving 112 sinks through the channels
    between the slice's SRAMs. Global route estimated 243 ps of slew at the
    far sinks and extraction gave 396 ps against the 320 ps limit, so
    global route repair fixed nothing, and no repair runs after detailed
    route. Since commit `1dc38f6` every block flow limits fanout to 24 from
    the floorplan on. The round-3 slice rebuilt with that limit had no slew
    miss, and a 30% slew margin instead left 47 (runs/24). The baselines and
    rounds of runs/20 and runs/23 were built without the limit.
37. Since commit `eae1db8` the top's place, repair and route stages work on
    the fitted layer RC (runs/26). The baselines of runs/27, built that way,
    miss hold at fast on 18 to 54 endpoints, most of them slice-to-core
    `u_bus.line_o` paths in half (-16.7 ps worst), where the baselines of
    runs/24 had none. Their tops carry far fewer hold buffers (37 against
    780 on seed 1). The tool's rounds have no hold miss. On seed 1 the top
    read the worst func path 61 ps better than flat timing (runs/28). OpenSTA's
    `write_timing_model` keeps only the latest clock-to-output delay (48 ps
    late on that path), and the cores' clock branches run 365 um on M2 with
    up to 394 ps of slew at the core's clock pin, which the view's scalar hold
    checks do not see (about 20 ps). In half the top repairs no hold on
    clk_div2. Since commit `509466c` the top times hold on early-arc copies
    of the views. On seed 1's blocks that top came to 2 and 31 misses
    instead of 4 and 50, all into core 2, and lost three points of the
    flight figure. In the baselines of `make full` with it (runs/29) the
    misses fell from 12 / 109 (func / half, three seeds) to 10 / 58, with
    the worst still -16.6 ps: the `line_o` paths into one core a seed, reset
    removal checks into a core, a slice and the hub, and two divider phase
    paths. The top now adds 256 to 458 hold buffers after global route, and
    the baselines' flight figure fell from a mean of 17.0% to 14.4% at slow. The clock
    branches stay on M2, because moving them changes the frozen floorplan. The fitted file
    itself was fitted on a reduced top repaired on the platform RC and was
    not fitted again.
38. Round 3 of runs/30, the round judged, missed the func boundary setup
    bar (-132.9 ps on 19 endpoints against -114.6 ps). Sixteen of the
    endpoints are the hub's `fwd_rsp_data_q` registers (-15.9 ps worst),
    and three are memory-port outputs. Only the worst was traced, to slice
    2's `in_rsp_valid_o` into the hub's `in_rsp_valid_i[2]`. The budget gave the hub 460.2 ps on `in_rsp_valid_i[2]` with
    the 40 ps reserve kept, and listed it as over-committed. The hub reached
    466.3, 470.8 and 496.2 ps on that input in rounds 1 to 3, while the
    slice on the same path held 31.7 ps of slack, below the guard, and gave
    none. Read by the rules before `f3925af` (not run), the path would have
    been failed and would have got no more, so the miss is not put down to the rule
    change. With one seed a round the hub's rerun spread and the rules
    were not separated (runs/30, sections 3 and 7).
    In runs/31 each donor keeps its own range across the baseline seeds as
    its guard (7.9 ps for that slice output), and the path meets. Round 3
    of runs/31 misses the bar by more (-382.3 ps on 20 endpoints), all hub
    outputs to the memory port launched by one hub register through a
    buffer tree of fanout 18, 24 and 14 (-51.9 ps worst on
    `mem_req_wdata_o[21]`). Those paths have no donor, and the hub's delay
    on them moves by more than its shares between rounds
    (`mem_req_addr_o[29]`: 575.5 ps in round 1, 638.6 ps in round 2, share
    615.5 ps), so the cause is the hub's rerun spread on its memory port, as
    in known issue 34. This is the second attempt on the bar's miss in the
    judged round. Its best figure on the current arrangement is 0 (round 3
    of runs/29).
    The hub was within 1 ps of its shares at global route in every round
    and lost up to 76 ps after detailed route and extraction. A path with
    one budgeted segment had its whole room less 40 ps as its share (617 ps
    on `mem_req_wdata_o[21]` against a demand of 241 ps), and the hub built
    up to it. In the third attempt (runs/32) such a path keeps back half of
    its surplus from the first rebudget on. The hub then built the 70
    outputs to 433 to 470 ps (median, rounds 1 to 3) against shares of
    about 450 ps, and every round of runs/32 meets the bar with 0 ps. The
    rule lists more over-committed paths (known issue 7) and was not
    applied to round 0, whose configuration is frozen.
39. Until commit `4d74554` the other-violations bar judged internal paths
    and electrical counts only, and left out the top's own paths (chip
    ports and top registers). Round 0 of runs/29 and runs/34 has one such
    miss: `uc_phase_o` in half at fast, -11.8 ps, against none in any
    baseline seed. Its data leaves the divider at the clock root (46.6 ps)
    and reaches the pin through five buffers that the top's repair put on
    the phase net (243.9 ps), while its output delay counts from
    `u_core0/clk`, which the core branch reaches at 245.7 ps over a wire
    of 94.4 ps with 314 ps of slew. The top's own final report gives -6.5 ps,
    and its hold repair after global route found no violation within its
    30 ps margin. The long clock wire is the core branch on M2 of known
    issue 37. That it accounts for the gap between the repair's view and
    the final figure is likely but was not checked. Rounds 1 and 2 of runs/34 have no
    top-level miss. Round 3 of runs/32 was not judged on this bar, since
    its results are gone, and round 3 of runs/34 had not been built when it
    was recorded.
    In runs/36 round 0 misses the same `uc_phase_o` hold by -12.0 ps, and
    baseline seed 3 and round 0 also miss setup on recovery checks from
    the reset pins through `u_div_rst_or` into the divider's
    `u_div_run_q0` and `u_div_run_q1` (-34.4 ps worst, within the bar's
    -84.0 ps). An OpenSTA session built by hand from the judge's job file
    times the worst of them at +78.0 ps, and the difference was not
    traced. Round 1 has no top-level miss.
40. `tb/chip/reset_domains.py` reads the behavioural branch of the tops.
    The cell-level synchronizers of the synthesis branch, which are the
    ones laid out, are compared with it only by the simulation trace of
    `tb/chip/elab_top.py`, whose pins never change at a clock edge. No
    bench delays the partition nets, so the races that the reset fix
    removes are shown by the structural check and not by simulation.
41. A reset pin asserted alone must stay low for at least two periods of
    the uncore clock (specification 6.3). A shorter pulse can be sampled
    low by the core's synchronizer and high by the slice's, which then hands
    the old program's response to the restarted core, and nothing at the
    chip pins checks its length.
42. Until commit `76b6fba` every master gated its port valids and readies
    with `run = rst_ni & run_q`, so a reset input reached a partner
    combinationally. The core's `req_valid_o` then carried a path from the
    two synchronizers on `clk_core` through the core and the slice's
    forward arc to the hub's forward slot, four partitions in one cycle,
    and each master's reset input reached every register's D logic. In
    runs/35, 299 of baseline seed 1's 332 func boundary setup misses ended
    there, its hub's block report showed -121,708 ps of setup TNS, and in
    seed 3 the hub's repair of 1,622 such endpoints overflowed its routing
    (GRT-0116), which stopped `make full`. Since `76b6fba` the logic and
    the partner ports take the registers alone, and `reset_domains.py`
    fails any partition output toward a partner that a one-pin reset
    moves. Two gates still take the pins: the hub's chip port requests,
    and the slice's `rst_ni | core_rst_ni` on its home port, which reaches
    the core and the hub from the synchronizers through the slice. That
    gate cannot move in a reset of one domain alone, but the flow times it
    like any other path.
43. In a chip reset the slice's `rst_ni | core_rst_ni` gate falls between
    clock edges, while a core's logic still runs until its next edge, at
    which its own register falls. In mode `func` a core can therefore see
    `rsp_valid` or `req_ready` fall just before that one edge. The core is
    reset at the edge after it. `reset_domains.py` checks resets of one
    pin alone, and no check covers a chip reset. The hub's `sb_irq` has no
    such gate, so in a chip reset in mode `half` a core can take an
    interrupt held by the stopped uncore clock at that same edge, and is
    reset at the next. Neither case was simulated beyond the chip bench's
    chip resets, which pass.
44. Rounds 2 and 3 of runs/36 miss boundary hold at fast. Round 2 misses
    one endpoint in each mode, `u_slice3/run_q` (-14.9 ps), which loads
    the uncore reset synchronizer's output. The top's hold repair left
    that path at +30.0 ps, its margin, on global-route parasitics; the top
    is then routed globally again from scratch, which left +9.1 ps, and
    +6.4 ps once extracted. The flat chip gives +5.4 ps without derate
    and -14.9 ps with the 5% derate, so the top's session, whose SDC
    carries the same derate, reads the path about 20 ps better than the
    flat chip; why was not traced. Round 3 misses 3 endpoints in func and
    18 in half (-11.0 ps worst): the uncore reset into slice 3's SRAM
    enables (through its `rst_ni | core_rst_ni` gate) and into the hub's
    `run_q`, and, in half only, 15 bits of slice 0's response data into
    core 0. Core 0's clock reached its partition pin 25.5 ps later than in
    round 2, on which the round-3 budget planned its hold, while the
    other partition clock pins moved by 6.4 ps at most; and the top's
    hold repair leaves the divided clock's paths in mode half to
    sign-off (`flow/top/session.tcl`). Round 3's reset misses were not
    traced apart from round 2's. `make eco` clears all of them with hold
    cells on the top (runs/36, section 6). A top hold repair after the
    last global route, with the judge's derate read as the flat chip reads
    it, would change the baselines' flows too and needs a rebuild of every
    stage.
45. `flow/eco/hold_eco.py` has no test. Its stops on a bad list line, an
    unknown pin and an empty list were each run once by hand and fired;
    its stop on an insertion that leaves the pin on its old net was not
    seen to fire. Its list names pins of one layout, the one that `make
    full` built on `880ca59`, and was written from that layout's flat
    judge. Rebuilt from scratch, the layout came out the same to the tenth
    of a picosecond in runs/34, but a changed layout needs a new list.
