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
for one of its segments.

Full-size runs are `make full`, outside CI: arrangement A2's block
floorplan views and top floorplan, the budget pass, then the three baseline
seeds beside the tool's rounds 0 and 1, each judged, and the bars of each
round against the three baselines. A candidate period builds under its own
folder (`python3 flow/run.py baseline --period P`), beside the others and on
the same top floorplan. Every flow stage is keyed on the content of its
inputs, so a stage is redone only when an input changed, and a stopped run
picks up at the first stage that is not done. `build/` may be a link to a
folder that survives a fresh checkout.

The parts of `make full` took the following wall times on this machine
(15 cores, block flows three cores each, twelve block flows at a time).
The rounds were not built on arrangement A2.

| part | wall time | run |
|---|---|---|
| block floorplan views (three masters side by side) | 3.7 min | runs/13 |
| top floorplan | 1.9 min | runs/13 |
| export, demand, estimate, budget and baseline | 1.6 min | runs/13 |
| three baseline seeds side by side: core, hub and slice flows | 91, 72 and 26 min | runs/13, runs/14 |
| top assembly, each seed | 12 min | runs/14 |
| flat judge, each seed | 2 min | runs/14 |
| from an empty build to three judged baselines | about 1 h 50 min | runs/14 |

## Status

The test chip is arrangement A2 (`configs/cluster_a2.toml`), frozen in
`flow/frozen/cluster_a2.sha256` at a core clock of 850 ps. It replaces
arrangement A, whose manifest is kept in `flow/frozen/history/` and whose
runs are 05 to 10. The A2 figures come from the flows of commit
`bc498ff`.

### Met

| item | figure | run |
|---|---|---|
| unit and specification tests | 244 passed, 0 failed | `make unit` |
| master and chip testbenches | core 14 + 14, slice 3 sizes, hub 3 sizes, chip 120 + 120 runs, power-up of both tops, all passed | `make rtl` |
| planted faults | 4 of 4 caught (one in the top SDC) | `make mutants` |
| reduced loop in CI, from an empty build | whole `make ci` of commit `16c8db6` in 12.7 min on 15 cores (14.3 min on 6 for `bd69b93`): 244 unit tests, every bench and 4 of 4 planted faults beside the reduced loop, whose invariant check passed | `.ci/run` in a fresh clone |
| reduced loop, judged against its budget | 1,140 crossing paths a mode met their shares and have judge slack of at least zero; no boundary setup or hold miss at 1200 ps | `make reduced` |
| resets | one register a reset pin in every partition, cleared at once and released one loading edge later; a top reset net has one load per partition | specification 6.3, `make rtl` |
| top clock plan | partition pin latency 344 to 391 ps (slow), derate on unshared clock 30 to 32 ps a core crossing, against 723 to 897 ps and 53 to 69 ps on arrangement A | runs/11 |
| top global route | no overflow after repair on every A2 top; hold repair on global-route parasitics | runs/11, runs/14 |
| memory and I/O port | timed against the forwarded uncore clock `uc_clk_o` in each mode, with the budget derived from assumed device figures | specification 6.9, runs/11 |
| period rule | 850 ps: baseline boundary WNS 6.2% of the period (three-seed mean of the worse mode), inside 5 to 10% | runs/13, runs/14 |
| A2 baseline, three seeds, judged flat | boundary setup TNS -2,484.0 (spread 3,723.4) ps (func) and -192.9 (spread 362.0) ps (half), mean with spread | runs/14 |
| baseline masters, placement, routing, equiv | PASS on core, l2slice and hub of seed 1 | runs/14 |
| block utilization | slice 63%, hub 42% at global route (were 41% and 32%) | runs/12 |
| review of the revision | rows DR-19 to DR-32 in the design review, with their fixes or their open state | doc/design_review.rst |

The A2 baseline is given in the following table (ps, 5% derate, slow corner
for setup, fast for hold unless named). Each figure is the mean of the
three seeds, with the spread (largest less smallest) beside it.

| figure | mean | spread |
|---|---|---|
| boundary setup TNS, func / half | -2,484.0 / -192.9 | 3,723.4 / 362.0 |
| boundary setup WNS, func / half | -51.1 / -21.3 | 34.2 / 50.1 |
| boundary hold misses, fast, func / half | 12.3 / 39.0 | 23 / 69 |
| boundary hold misses, slow, both modes | 0 | 0 |
| internal setup TNS / internal hold TNS | -209.3 / 0 | 151.6 / 0 |
| slew violations, slow | 108.7 | 101 |
| standard-cell area / total cell area (um2) | 18,704.8 / 27,583.9 | 123.4 / 123.4 |
| flight within 10%, slow / fast | 13.5% / 14.4% | 0.9% / 1.0% |

The func TNS spread is larger than its mean. Most of the func TNS lies on
the memory read inputs into the hub, which the fixed split over-commits and
which sit within a few tens of ps of zero, so 33 to 256 of them fail
depending on the seed (runs/14).

On arrangement A, the tool's round 1 had met the boundary setup bar (TNS
-10.2 and -11.1 ns against a baseline mean of -68.0 and -51.8 ns) and its
round 2 had missed it in func, with hold, flight and slew bars missed
(runs/09, runs/10). Those bars are measured again on A2 only once the tool's
rounds are built on it.

### Open

- The tool's rounds are not built on arrangement A2, so none of the tool's
  bars (boundary hold, boundary setup against the A2 baseline,
  over-commitment, flight estimate, other violations, area, convergence)
  has a figure on A2 yet.
- Review rows DR-19, DR-21, DR-25 to DR-28 and the rest of DR-29 are open.
  A split of hold at both corners (DR-21) is on branch `hold-both-corners`
  and not on main, because it asks the blocks for fast-corner hold delay that
  the setup split does not charge.
- Neither the hub (42%) nor the slice (63%) reaches 65% utilization (known
  issue 7).
- The A2 baseline's func TNS spread (3,723.4 ps) is not below half of its
  mean (2,484.0 ps). Its cause, the memory read inputs into the hub, is in
  runs/14.
- `make full` has not been run as one command from an empty build on A2.
  Its parts ran as `flow/run.py floorplan` and `baseline`, and a baseline
  run stopped twice and picked up at the stage that had failed (runs/13,
  runs/14). The wall times above are those parts'.
- Arrangement B and the netlist drop are not started.

## Known issues

Every entry gives its reason.

1. The global placer has no seed, and OR_SEED seeds only the detailed
   router, so the baseline seeds move every cell of the global placement
   by up to 1 um (flow/blocks/jitter.tcl). Seed 1 keeps the placer's result.
2. The floorplan's clock latencies are above those of the routed chip. On
   the A2 seed-1 baseline at 850 ps the late figures are 67.5 to 114.5 ps
   high at the core pins and 30.9 to 49.8 ps at the uncore pins (slow
   corner). The export and the floorplan time the clock wires with the
   platform's layer RC, which gives 1.45 to 2.2 times the capacitance that
   extraction finds on the same wires of this top, and the floorplan views
   load each clock pin with 1.2 fF against 7 to 9 fF in the built views
   (runs/15). A fitted layer RC and the real clock-pin loads brought the
   core0 pin to within 4 ps in a trial, but neither is in the flow. Round 1
   takes the latencies as built from the judged round-0 chip (`judge.py
   asbuilt`, `rebudget --floorplan`).
3. Block hold repair leaves misses where the same path misses setup
   (RSZ-0064). On arrangement A the slice inserted 7 hold buffers for 564
   violating endpoints in round 1, on its miss-buffer SRAM pins. The budget
   splits setup and hold per port, not per endpoint (review row DR-19).
4. The flight estimate counts the hold buffers that the budget plans on top
   nets, but the top inserts its hold buffers where the blocks left hold
   misses (review row DR-26). The estimator's constants are unfitted
   defaults, and the flight bar (within 10% on 90% of crossing nets) was met
   on 10 to 11% on arrangement A.
5. Harvest writes one results folder for the whole arrangement, so two
   rounds harvested at once overwrite each other.
6. The core synthesizes to 28,717 cells in ORFS against the plan's 18,000,
   and the slice to 3,894 against 14,000. Neither was padded or cut, so
   arrangement A2 holds about 140,500 cells with a different mix.
7. The 65% utilization rule is not met by the hub (42%) or the slice (63%).
   With pins on M3 as well as M5, the hub's pins need a 39 um edge, and its
   wiring then sets the die: global route overflowed west of its SRAMs at
   every square below 77.76 um. The slice's six SRAMs with their halos take
   2,105 of its 2,994 um2 core (runs/12).
8. Case analysis is applied only to the net of the case pin and to tie nets
   when paths are traced, not through top gates, so the uc_phase path is
   budgeted in func mode too (conservative).
9. Common-path pessimism is not removed by the tool: the export writes no
   clock-trunk figure (conservative). On A2 the core and uncore branches
   share only the trunk to the root (64 ps at slow), so the derate on the
   rest costs 30 to 32 ps a core crossing at the judge (runs/11).
10. Rebuffering by van Ginneken's programme never triggers from the command
    line, because the required time that `estimate --round` passes is never
    below the current estimate.
11. Demand counts the modelled set_driving_cell delay on inputs (about 6 ps),
    which the budget may count a second time.
12. The top flow repairs half-mode hold without the divided clock's paths,
    because with both corners loaded OpenSTA takes a generated clock's
    latency from the slow corner at the fast one. The judge times each corner
    in its own session.
13. Top repair may add buffers up to the top's own cell count, and a repair
    that still reaches the limit leaves its misses to the judge. Block hold
    repair may use 60% of a block in buffers.
14. Antenna is not judged: ASAP7's LEFs carry no antenna values. IR drop is
    not checked.
15. signoff's function checks do not run on the masters: the benches override
    parameters and print no BENCH PASS line. signoff does not time the
    hierarchy flat either, so the judge calls sta directly.
16. Each reset pin of a master lands on one register's asynchronous clear, so
    recovery and removal (DR-08) are checked on that register alone and the
    rest of the reset is synchronous. Its negative recovery time gives the
    port a demand below zero, which the split takes at a weight of 1 ps
    (specification 3.4).
17. Both SPEF corners hold the same parasitics, because the platform has one
    OpenRCX rules file.
18. The reduced configuration runs at 1200 ps, not at the full chip's
    850 ps, and its block flows stop after global route, so that `make ci`
    fits in about twenty minutes. CI therefore neither detail-routes nor
    extracts the reduced blocks, and their parasitics are the global
    router's estimate. At 850 ps with detailed route the loop took over an
    hour from an empty build, 55 min of it the core's block flow on 2 cores
    (runs/04).
19. At 850 ps the reduced chip had half-mode setup misses from the divider
    register through uc_phase_i (-342.3 ps) and fast hold misses from the
    core reset synchronizer (-28.0 ps) (runs/04). They were not traced, and
    the reduced chip now runs at 1200 ps, where it has neither.
20. The review rows DR-04 and DR-05 are covered by reduced-chip port checks
    that have not been made in full.
21. The top floorplan is a built file checked by its hash. Whether a
    floorplan rebuilt on another machine gives the same DEF has not been
    tried; if it does not, `make full` stops at the manifest check.
22. The invariant check accepts a budgeted path that the judge does not time
    when a pin on it is held by case analysis (the uc_phase path in func,
    issue 8), or when a block as built has no figure for one of its
    segments (the reset-to-valid arcs through each partition's reset
    register). Demand is measured on the netlist synthesized at floorplan,
    and a block synthesized again at its budget may lose an arc. At 1200 ps
    every harvested path met its shares, so the reduced run checks DR-01
    with room to spare. Hold is not checked.
23. The full-size hub's global route ends with overflow on some placement
    seeds (7 and 2 units for seeds 2 and 3 at 850 ps), so its flow lets
    global route finish with overflow for detailed route to clear
    (runs/13).
24. The A2 baseline has 75 to 176 (mean 108.7) slew violations at the slow corner, at the
    core clock pins (the top's clock forks drive them over long wires,
    up to 408 ps against 320) and inside the hub. The top clock forks are
    not repaired after the hand-built tree.
25. The top builds its clock tree by hand (runs/11), because the tree
    builder skipped nets driven by clock buffers (CTS-0105) and split fork
    cells into single-sink clones. The routed core pins differ by up to
    37 ps between east and west, against 2 ps in the placement estimate.
26. In mode half a chip reset stops the uncore clock, so a slice's and the
    hub's internal registers hold their state until the first uncore edge
    after release. Their valids and readies are gated by the partition's
    reset register, which clears at once, so no partner or device acts on
    that state (specification 6.3).
