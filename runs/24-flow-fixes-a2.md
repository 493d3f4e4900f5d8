# Run 24: round 3 of runs/23 traced, two flow fixes, and make full again

Round 3 of runs/23 (the setup reserve of 40 ps, commit `2cba9c7`) met both
setup bars and missed two others. It had 2 boundary hold misses, both the
removal check into slice 1's reset register, -12.5 ps at fast in each mode.
It also had 375 / 424 slew misses against a limit of 259 / 269, inside the
four copies of the slice. This record traces both misses, tries a fix for
each on a copy of round 3's build, and starts `make full` again with both
fixes.

## 1. Sign-off and invariant check of runs/23

`signoff run --only` placement, routing and equiv ran on the three round-3
masters of runs/23, each check with its own --out. All nine pass (placement
4 of 4 items, routing 4 of 4, equiv 6 of 6 on core, l2slice and hub).

The invariant check of review row DR-01 (`flow/judge/invariants.py run`)
ran on round 3, with the round harvested by hand into a folder of its own.
It timed all 3,577 func and 3,581 half paths. It finds no func path that met
its shares and misses at the chip, and fails on 2 half paths. Both are the
divider's phase paths into cores 2 and 3. The core's input segment achieved
327.6 ps against a share of about 349 ps, and the chip misses by 36.7 and
41.0 ps.

    frame         paths  timed    met    worst  breach
    func.slow      3577   3577   3471      0.8       0
    half.slow      3581   3581   3441    -41.0       2

Round 2 was checked the same way on its harvest, which the run had left in
the shared results folder before round 3 was built. It also finds no func
breach and 2 half breaches on the same phase paths (-37.2 and -31.5 ps).

    frame         paths  timed    met    worst  breach
    func.slow      3577   3577   3479     -9.7       0
    half.slow      3581   3581   3462    -37.2       2

## 2. Slew inside the slice

The slew misses are the same 66 pins in each slice, and the slice's own
routed database gives the same 66 (`report_check_types -max_slew` on
6_final with its SPEF). One net causes them. An AND3x1 drives a BUFx24,
which drives 112 sinks (NOR2 and AO21 inputs). In this master the logic sits
in the channels between the SRAMs, so the net is long.

| figure | global route estimate | extracted |
|---|---|---|
| slew at `_3804_/A` (far sink), slow | 243.0 ps | 396.4 ps |
| slew at the BUFx24 output, slow | 68.5 ps | 28.2 ps |
| wire capacitance of the net | 21.4 fF | 19.9 fF |

The estimate was made by running global route again on 5_1_grt.odb with the
platform's layer RC (`estimate_parasitics -global_routing`). Global route
repair (`repair_design`) therefore saw no violation: it fixed 0 nets. No
repair runs after detailed route. The wire capacitance agrees, so the
difference is in the resistance that extraction gives the routed tree.

The slice of round 3 was built again from the same SDC, twice, each in a
folder of its own:

| trial | slew misses, slow | slow setup WNS / TNS | fast hold WNS | standard-cell area |
|---|---|---|---|---|
| round 3 as built | 66 | -64.7 / -1,090.7 ps | 0 | 529.9 um2 |
| `SLEW_MARGIN = 30` | 47 (worst 380.8 ps) | -64.6 / -1,431.1 ps | 0 | 532.4 um2 |
| `set_max_fanout 24` | 0 | -3.1 / -9.7 ps | -15.3 ps | 534.5 um2 |

A 30% margin is too small for a net that extraction gives 1.6 times the
estimated slew. The fanout limit splits the net and also removes most of
the slice's setup loss, which lay on the same net. The fanout-limited slice
ends with one block-level removal miss on its own reset input (-15.3 ps at
fast), where hold repair stopped with RSZ-0064 and did not move the
endpoint in any of its iterations after global route.

The block flows now limit fanout to 24 from the floorplan on
(`flow/blocks/pre_floorplan.tcl`, `BLOCK_MAX_FANOUT` in
`flow/blocks/config.mk`), for every master and every build, the baselines
too.

## 3. Removal into slice 1's reset

The two hold misses are one check. The uncore reset synchronizer
`u_sync_uncore_q1` is clocked from the top's local fork (174.4 ps at fast,
derated). Slice 1's reset register is clocked through the south fork and
the slice's own tree (344.5 ps). The data passes five top repeaters and
the slice's two hold buffers and its input buffer, and arrives at 340.3 ps.

The top times the slice through its timing view. Its final report gives
`u_slice1/rst_ni` +5.2 ps of hold slack, and the flat judge gives -12.5 ps
at the register, so the view reads the check 17.7 ps better than the flat
chip does. The top's hold repair keeps 10 ps, so it added nothing there.

The top of round 3 was built again with the round's own block views and a
top hold margin of 25 ps, and judged flat.

| figure | round 3 as built (10 ps) | top margin 25 ps |
|---|---|---|
| boundary hold violations, all four | 2 (-12.5 ps) | 0 (worst +1.6 ps, the same register) |
| top hold buffers at global route | 294 + 6 | 501 + 6 |
| boundary setup TNS, func / half | 0 / -196.1 ps | 0 / -92.9 ps |
| total area | 27,547.6 um2 | 27,560.4 um2 (+0.05%) |
| flight within 10%, slow / fast | 12.4% / 13.3% | 10.8% / 12.0% |

With the 25 ps margin the top's view gave the pin +19.1 ps and the flat
chip +1.6 ps. The top flow now keeps 30 ps (`flow/top/common.mk`).

## 4. How far a rebuild moves the flight times

The flight bar asks that the estimate lie within 10% of the extracted delay,
pin to pin, on 90% of the crossing sinks. The same comparison was made
between two builds of the chip, on the baselines and rounds of runs/23:
`judge.py asbuilt --flight` wrote the extracted flight times of one build
in the estimate's format, and the judge's comparison (`flight_figures`) set
them against another build's. The median extracted flight is 7.7 ps at
slow, so 10% is about 0.8 ps.

| estimate | judged against | within 10%, slow / fast | within 10% or 2 ps | within 10% or 5 ps |
|---|---|---|---|---|
| floorplan estimate | round 3 | 12.4% / 13.3% | 42.4% / 44.7% | 59.0% / 59.6% |
| baseline seed 1 as built | baseline seed 2 | 54.1% / 54.9% | 76.7% / 77.2% | 81.9% / 82.7% |
| baseline seed 1 as built | baseline seed 3 | 49.3% / 49.6% | 72.9% / 73.4% | 80.3% / 81.4% |
| round 2 as built | round 3 | 46.7% / 47.5% | 71.3% / 72.9% | 77.5% / 78.5% |
| round 0 as built | round 1 | 42.3% / 42.1% | 70.8% / 71.5% | 78.6% / 78.8% |

Two builds from the same SDCs and another placement seed agree within 10%
on about half of the sinks. So no estimate made before the top is built
can reach 90% on this flow, because the top's own repair moves most
flights by more than 10% from one build to the next. The estimate is
still far below that floor: within 10% on 12 to 13% of the sinks against
49 to 55%.

Most of the estimate's error is on nets of 50 to 150 um, 1,546 of the
3,256 sinks of round 3: the estimate gives a median of 7.1 ps and
extraction 88.2 ps at slow. On `core_req_addr[0]` (core 0 to slice 0,
60 um) the top's placement repair put two BUFx4 repeaters, 48.5 and 43.9 ps
at slow, and the sink reads 102.8 ps against an estimate of 5.3 ps. The
top's placement repair found 1,225 slew violations and inserted 2,978
buffers. The partitions' outputs are BUFx2 stages: the core's view gives
71 ps of rise slew at 11.5 fF and 137 ps at 23 fF, against the top's
100 ps limit. The estimate drives each partition net with a BUFx4
(`driver_cell` defaults to the buffer cell), so it places no repeater on
these nets. Nets under 50 um (1,666 sinks) read a median of 3.4 ps against
5.0 ps extracted.

## 5. make full: baselines and round 0

Both fixes change the block and top flows, which the baselines use too, so
the manifest of cluster_a2 was written again (its floorplan DEF hash is
unchanged) and `make full` was started from an empty build on commit
`1dc38f6`, in a clone with a build folder and a Python environment of its
own. The floorplan came out with the manifest's DEF, and the round-0 budget
came out byte for byte as in runs/23, so round 0 differs from runs/23's only
in the flows.

| part | wall time |
|---|---|
| block floorplan views, three side by side | 1.6 to 3.8 min |
| top floorplan | 1.6 min |
| export, demand, estimate, budget | 0.5, 0.2 to 0.6, 0.2, 0.5 min |
| three baselines and round 0 side by side: slice, hub, core | 31 to 34, 73 to 90, 115 to 126 min |
| top assembly and flat judge, each | 11.6 to 17.1 and 2.2 to 2.7 min |
| harvest and rebudget of round 0 | 0.5 to 2.1 and 0.2 min |

The new baselines are given in the following table (5% derate, slow
corner for setup, fast for hold).

| figure | seed 1 | seed 2 | seed 3 | mean | runs/20 mean |
|---|---|---|---|---|---|
| boundary setup TNS, func (ps) | -40.8 | -6.3 | -761.9 | -269.7 | -635.3 |
| boundary setup TNS, half (ps) | -61.0 | -8.7 | -2,807.7 | -959.1 | -6,442.8 |
| boundary hold violations, all four | 0 | 0 | 0 | 0 | 0.3 |
| internal setup TNS, func (ps) | -83.3 | -89.6 | -1,040.9 | -404.6 | -187.4 |
| standard-cell area (um2) | 19,104.0 | 19,107.6 | 18,919.1 | 19,043.6 | 19,036.1 |
| slew violations, slow / fast | 54 / 10 | 43 / 6 | 42 / 18 | | 75 to 176 at slow |

The per-endpoint spread of func setup slack over the three seeds, which the
rebudget takes as its stop threshold, is 52.1 ps (40.7 ps in runs/20). The
bars are stricter than in runs/20: func setup TNS must reach -107.9 ps and
half -383.7 ps.

Round 0's bars against these baselines are given in the following table
(`judge.py compare`).

| bar | round 0 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 0 | 0 | met |
| boundary setup TNS, func (ps) | -4,791.6 | -107.9 or better | missed |
| boundary setup TNS, half (ps) | -9,135.6 | -383.7 or better | missed |
| internal setup TNS, slow (ps) | 0 | -1,998.5 or better | met |
| internal hold TNS (ps) | 0 | 0 | met |
| slew violations, slow / fast | 23 / 1 | 66 / 30 | met |
| standard-cell area (um2) | 18,619.4 | 19,614.9 | met (-2.2%) |
| total area (um2) | 27,498.6 | 28,760.4 | met (-1.5%) |
| flight within 10%, slow / fast | 14.2% / 16.5% | 90% | missed |

The func loss is on 135 endpoints of core 0 behind the hub's response
outputs, which pass slice 0 on the way (-54.6 ps worst on
`u_core0/u_bus.line_o[37]`). The half loss is on the same paths and on the
divider's phase paths into core 3:

    u_hub > u_core0           func  135 endpoints  -4,716.5 ps  worst -54.6
    u_hub > u_core0           half  137 endpoints  -6,551.3 ps  worst -68.0
    u_div_reg > u_core3       half  127 endpoints  -1,571.1 ps  worst -28.4

The same path had +133.3 ps of slack in round 0 of runs/23. Here the top put
two BUFx4 repeaters on the hub's output net to slice 0 (47.1 and 58.6 ps at
slow), where runs/23 had none. Core 0's side, from its input to the
register, takes 339 ps against 236 ps in runs/23: the enable net that fanned
out to 51 sinks through one BUFx6f now passes three buffer levels (119 ps
against 72 ps), and one of the core's hold buffers sits on it. The core's
own report shows -6.0 ps of slow setup, so the core met its share, and the
path's loss lies in the top's repeaters and the arrival that the budget
assumed for them. The rebudget into round 1 takes these as built, with a
largest cut of 494.5 ps and no coverable deficit.

## 6. Round 1

Round 1's slice, hub and core took 11.8, 34.9 and 59.5 min, the top 15.1 min
and the judge about 2 min. Its bars against the baselines of section 5 are
given in the following table.

| bar | round 1 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 0 | 0 | met |
| boundary setup TNS, func (ps) | -419.7 | -107.9 or better | missed |
| boundary setup TNS, half (ps) | -1,938.9 | -383.7 or better | missed |
| internal setup TNS, slow (ps) | 0 | -1,998.5 or better | met |
| internal hold TNS (ps) | 0 | 0 | met |
| slew violations, slow / fast | 47 / 3 | 66 / 30 | met |
| standard-cell area (um2) | 18,512.9 | 19,614.9 | met (-2.8%) |
| total area (um2) | 27,392.0 | 28,760.4 | met (-1.9%) |
| flight within 10%, slow / fast | 14.7% / 16.6% | 90% | missed |
| over-committed paths in the round-1 budget | 155 (329 entries) | listed with reasons | listed |

Every path from the hub into core 0 now passes. The func loss is the hub's
outputs to the memory port, and the half loss the divider's phase paths
into core 3:

    u_hub > chip outputs      func   13 endpoints    -413.4 ps  worst -63.7
    u_div_reg > u_core3       half  124 endpoints  -1,932.6 ps  worst -36.7

The core's own final report shows -7.9 ps of fast hold on port paths, and
the flat chip has no hold miss. The invariant check of review row DR-01
(`flow/judge/invariants.py run` on round 1's own harvest folder, 35 min
beside round 2's builds) fails on 5 func paths, hub outputs to the memory
port (-8.7 ps worst), and on the 2 phase paths in half (-36.7 ps).

    frame         paths  timed    met    worst  breach
    func.slow      3577   3577   3460    -63.7       5
    half.slow      3581   3581   3438    -36.7       2
 The rebudget into round 2 found no
coverable deficit and cut shares by up to 319.3 ps, so round 2 is built,
with 129 paths over their share (247 entries). The placement picture of
the round-1 top is 24-round1-a2-placement.png.

## 7. Round 2

Round 2's slice, hub and core took 14.5, 43.1 and 61.3 min, the top 12.2 min
and the judge 2.4 min. Its bars against the baselines of section 5 are given
in the following table.

| bar | round 2 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 2 (-3.3 ps worst) | 0 | missed |
| boundary setup TNS, func (ps) | 0 | -107.9 or better | met |
| boundary setup TNS, half (ps) | -29.4 | -383.7 or better | met (97% below the mean) |
| internal setup TNS, slow (ps) | 0 | -1,998.5 or better | met |
| internal hold TNS (ps) | 0 | 0 | met |
| slew violations, slow / fast | 38 / 4 | 66 / 30 | met |
| standard-cell area (um2) | 18,497.6 | 19,614.9 | met (-2.9%) |
| total area (um2) | 27,376.7 | 28,760.4 | met (-2.0%) |
| flight within 10%, slow / fast | 14.4% / 16.0% | 90% | missed |
| over-committed paths in the round-2 budget | 129 (247 entries) | listed with reasons | listed |

Both setup bars are met. The half loss is 10 endpoints of the divider's
phase paths into core 3 (-5.0 ps worst). The two hold misses are in mode
half at fast, from slice 0's response registers into core 0's
`u_bus.line_o[55]` and `[49]` (-3.3 and -0.5 ps), the endpoints of known
issue 4. Core 0's own final report shows +4.6 ps of fast hold there, and
-13.8 ps of fast setup and -17.8 ps of slow setup elsewhere. The rebudget
into round 3 found no coverable deficit and cut shares by up to 209.1 ps.
Round 3 is the last that the stop rule allows. The DR-01 check on round
2's harvest finds no func breach and one in half, the phase path into core
3 (-5.0 ps).

    frame         paths  timed    met    worst  breach
    func.slow      3577   3577   3516     26.7       0
    half.slow      3581   3581   3534     -5.0       1

The placement picture of the round-2 top is 24-round2-a2-placement.png.

## 8. Round 3

Round 3 is the last round that the stop rule allows, and `make full` ended
after it (slice 11.8, hub 32.2, core 52.5 min). Its bars against the
baselines of section 5 (`judge.py compare`):

| bar | round 3 | target | verdict |
|---|---|---|---|
| boundary hold violations, all four | 0 | 0 | met |
| boundary setup TNS, func (ps) | 0 | -107.9 or better | met |
| boundary setup TNS, half (ps) | -4.2 | -383.7 or better | met |
| internal setup and hold TNS (ps) | 0 / 0 | -1,998.5 / 0 | met |
| slew violations, slow / fast | 40 / 3 | 66 / 30 | met |
| standard-cell / total area (um2) | 18,654.7 / 27,533.8 | 19,614.9 / 28,760.4 | met (-2.0% / -1.4%) |
| flight within 10%, slow / fast | 13.9% / 15.2% | 90% | missed |

The half loss is 6 endpoints of the divider's phase paths into core 2
(-2.4 ps worst). Core 0's own final report shows -122.5 ps of slow setup
inside the core, which the flat chip does not show as internal loss; this
was not traced. `signoff run --only` placement, routing and equiv pass on
all three round-3 masters, each check in its own run. The DR-01 check of
round 3 and the over-commitment count of its budget are in section 9.
The placement picture is 24-round3-a2-placement.png.

## 9. Round 3 checked

The DR-01 check of round 3 was run after the make, on round 3 harvested
into its own folder by hand (`anglerfish harvest` for each master with
round 3's views and SDCs, then `flow/judge/invariants.py run`). It finds
no func breach and one in half, the divider's phase path into core 2
(-2.4 ps):

    frame         paths  timed    met    worst  breach
    func.fast      3577   3577   3577    219.2       0
    func.slow      3577   3577   3511     47.8       0
    half.fast      3581   3581   3581    352.5       0
    half.slow      3581   3581   3500     -2.4       1

Round 3's budget, the final one, lists 52 paths (117 entries) over their
share: 44 with a segment over its share, 8 with a through arc over its
share and 4 reset paths whose flight exceeds the period (some paths carry
two reasons). By the partitions they join:

| paths | class |
|---|---|
| 13 | hub into slices (write, address and valid bits) |
| 10 | core request out, through the slice, back into the core's `req_ready_i` |
| 6 | hub into cores |
| 5 | chip I/O and memory ports of the hub |
| 5 | slices into the hub |
| 4 | cores into the hub, through arcs |
| 4 | reset paths from the top synchronizers into the cores |
| 3 | slices into the cores |
| 2 | the divider's phase paths into cores |

The judged chip times 50 of them in func (the phase paths are held by case
analysis there) and all 52 in half. At slow in func the least setup slack
of the 50 is +57.3 ps; in half one path misses, the phase path above
(-2.4 ps). So the over-committed paths are listed, and all but that one
meet on the chip.

Core 0's own final report shows -122.5 ps of slow setup (section 8). It is
the recovery check of the core's reset register from `rst_ni`, read with
the master's input budget, which is the least over the four cores: core
3's reset path has a share of -122.1 ps. The budget took 1,160.4 ps at slow
for that path's clock-to-output and flight from round 2's top as built,
where top hold repair had padded the reset net (the `flight_over_period`
entries above); round 2's budget had taken 1,043.7 ps. In round 3's flat
chip the recovery checks from the reset synchronizers into the four cores
meet by +57.3 to +378.4 ps at slow in func (core 3: +69.7 and +107.7 ps).
The synchronizers launch on a clock about 260 ps earlier than the cores'
(core 0: 268.2 against 528.5 ps at the registers). Only the block's own report shows this loss. Whether the core's repair
spent cells on it was not looked at.

## 10. Not checked

- The two trials each changed one thing on one build of round 3. They show
  the cause of each miss, not how often a fresh build avoids it.
- The flight figures of the trial top were not compared further.
- Why block hold repair does not move the slice's reset removal check
  (RSZ-0064) was not traced.
