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

Full-size runs are `make full`, outside CI: arrangement A's floorplan and
budget, the three baseline seeds, round 0, its harvest, the latencies as
built and round 1, each judged and held to the bars. Every flow stage is
keyed on the content of its inputs, so a stage is redone only when an input
changed. `build/` may be a link to a folder that survives a fresh checkout.

## Status

### Met

The figures below were read from the runs named beside them. Runs are
recorded in runs/. The full-size figures come from the top flow of commit
`569a1db` and arrangement A's manifest of commit `58e969e`.

| item | figure | run |
|---|---|---|
| unit and specification tests | 187 passed, 0 failed | `make unit` |
| master and chip testbenches | core 14 + 14, slice 3 sizes, hub 3 sizes, chip 80 + 80 runs, all passed | `make rtl` |
| planted faults | 4 of 4 caught (one in the top SDC) | `make mutants`, table of seed 20261221 |
| budget pass, arrangement A | export 0.5 min, demand 0.3 to 0.6 min a master, estimate 0.2 min, budget 0.8 min, rebudget 0.3 min | runs/06, runs/09 |
| arrangement A frozen | RTL, block and top flows, top SDC with the 850 ps period, configuration, baseline rule and floorplan DEF in flow/frozen/cluster_a.sha256 | `python3 flow/freeze.py check --build build`, tests/test_frozen.py |
| baseline, three placement seeds, judged flat | boundary setup TNS -68,012.5 ps mean, 84,779.2 ps spread (func, slow) | runs/08-baselines-a.md |
| boundary setup bar, round 1 | TNS -10,158.9 ps (func) and -11,106.0 ps (half), 85% and 79% below the baseline mean; round 2 misses it in func | runs/09-round1-a.md, runs/10-round2-a.md |
| area bars, round 1 | standard cells +1.6%, total +1.1% | runs/09-round1-a.md |
| baseline masters, placement, routing, equiv | PASS on core, l2slice and hub | runs/03-baseline-signoff.md |
| core clock | 850 ps, core limit about 829 ps | runs/01-block-flows-at-500ps.md |
| reduced configuration, whole loop | budget, blocks, top, flat judge, harvest and rebudget all ran; rerun from its stamps gave the same judged figures | runs/04-reduced-round0.md |
| determinism from an empty build | reduced floorplan.json and budget.json byte-identical in a fresh clone | `make budget-reduced` |
| reduced loop in CI at 1200 ps, from an empty build | every stage ran in 17.3 min on 6 CPUs beside the tests, and the invariant check passed on 1,140 paths a mode (worst setup slack 61.7 ps func and 49.2 ps half, slow) | `make ci` in a fresh copy |

The judged chip after each budget is compared in the following table (ps,
5% derate, slow corner for setup, fast for hold).

| figure | baseline mean | round 0 | round 1 | round 2 |
|---|---|---|---|---|
| boundary setup TNS, func / half | -68,012.5 / -51,804.7 | -69,034.2 / -70,715.5 | -10,158.9 / -11,106.0 | -48,880.9 / -18,163.2 |
| boundary setup WNS, func | -264.2 | -198.0 | -72.1 | -74.0 |
| boundary hold misses, all four | 734.7 | 790 | 1,528 | 1,331 |
| internal hold TNS, func, fast | 0 | -1,404.4 | -403.0 | -8.8 |
| slew violations, func, slow | 3.7 | 22 | 50 | 184 |
| standard-cell area (um2) | 19,057.4 | 19,808.7 | 19,357.2 | 19,506.7 |
| flight within 10%, slow | 8.8% | 7.5% | 11.1% | 10.0% |

Rounds 0 and 1 are in runs/09-round1-a.md and round 2 in
runs/10-round2-a.md. Round 2 has not converged (largest move 170.2 ps). Its
func TNS lies mostly on the uncore reset synchronizer's net, whose result
varies more across the baseline seeds (-4.1 to -83.8 ns) than round 1's
whole TNS.

### Open

- The boundary hold bar is not met. Round 1 leaves 1,528 boundary hold
  misses in the four corner and mode pairs, twice the baseline mean, mostly
  from the cores into the hub and the slices' miss-buffer SRAMs
  (runs/09-round1-a.md). 632 of the 776 func misses at the fast corner have
  the setup slack to be padded at their endpoints, but round 1 sent its
  hold shortfalls to top nets that also feed setup-critical branches.
- Internal hold (-403.0 ps in round 1 against 0), slew (50 against at most
  11) and the flight estimate (11.1% within 10% against 90%) miss their bars.
- Round 2 traded setup back for hold: its func TNS (-48.9 ns) misses the
  setup bar, and its slew violations (184) are the worst of all rounds. No
  round 3 was built.
- The baseline's WNS is 31.1% of the 850 ps period, against the 5 to 10%
  that the period rule asks. The period is kept, with the arithmetic in
  runs/05-baseline-s1.md and runs/08-baselines-a.md.
- Arrangement B and the netlist drop are not started.

## Known issues

Every entry gives its reason.

1. The global placer has no seed, and OR_SEED seeds only the detailed
   router, so the baseline seeds move every cell of the global placement
   by up to 1 um (flow/blocks/jitter.tcl). Seed 1 keeps the placer's result.
2. The floorplan's clock latencies, from a global-route estimate of the
   kept clock tree, are 100 to 270 ps above those of the routed chip, and
   the uncore pins about 90 ps further off than the core pins
   (runs/07). Round 0 budgeted on them, and asked for hold delay that the
   chip did not need. Round 1 takes the latencies as built from the judged
   round-0 chip (`judge.py asbuilt`, `rebudget --floorplan`). Why the
   estimate is high was not worked out.
3. Top setup repair strung 14 single-load rebuffer cells on a reset
   synchronizer net in one top (runs/07). Skipping the move cost the
   baseline about 89 ns of TNS, and removing the chains after repair
   crashed remove_buffers after global routing, so the top flow keeps the
   move as it is.
4. The top's route-stage hold repair runs on placement parasitics, because
   on global-route parasitics each inserted buffer reran the congested
   global router and no top finished. The top is routed again after it.
5. Block hold repair leaves misses where the same path misses setup
   (RSZ-0064): the slice inserted 7 hold buffers for 564 violating
   endpoints in round 1, on its miss-buffer SRAM pins. The budget splits
   setup and hold per port, not per endpoint, and does not see that the
   padded path is also the setup-critical one.
6. The flight estimate counts the hold buffers that the budget plans on top
   nets, but the top inserts its hold buffers where the blocks left hold
   misses. On round 0, nets with planned hold buffers extracted a median of
   113 ps below the estimate, and a quarter of the others 100 to 178 ps
   above it. The estimator's constants are unfitted defaults as well.
7. Harvest writes one results folder for the whole arrangement, so two
   rounds harvested at once overwrite each other. This happened once with
   rounds 0 and 1; round 1's harvest was then run again alone, and round 2
   was budgeted on that.
8. The core synthesizes to 28,717 cells in ORFS against the plan's 18,000,
   and the slice to 3,894 against 14,000. Neither was padded or cut, so
   arrangement A holds about 140,500 cells with a different mix.
9. The 65% utilization rule is not met by l2slice (41%, its six SRAMs set the
   die) or hub (32%, its 1,230 pins per edge need a 90 um side).
10. The clock plan puts about 450 to 610 ps (fast) and 730 to 950 ps (slow) of
    latency at the partition clock pins of the routed chip, because the
    clock enters at the die edge and the top balances each pin with a chain
    of its own. The 5% derate on that much unshared clock costs up to about
    90 ps a crossing path, since common-path pessimism is credited only on
    the shared part.
11. Case analysis is applied only to the net of the case pin and to tie nets
    when paths are traced, not through top gates, so the uc_phase path is
    budgeted in func mode too (conservative).
12. Common-path pessimism is not removed by the tool: the export writes no
    clock-trunk figure (conservative).
13. Rebuffering by van Ginneken's programme never triggers from the command
    line, because the required time that `estimate --round` passes is never
    below the current estimate.
14. Demand counts the modelled set_driving_cell delay on inputs (about 6 ps),
    which the budget may count a second time.
15. The top flow repairs half-mode hold without the divided clock's paths,
    because with both corners loaded OpenSTA takes a generated clock's
    latency from the slow corner at the fast one. The judge times each corner
    in its own session.
16. The top's incremental global route overflowed an edge counter after
    repair (GRT-0229), so the repaired top is routed again from scratch.
17. Top repair may add buffers up to the top's own cell count, and a repair
    that still reaches the limit leaves its misses to the judge. Block hold
    repair may use 60% of a block in buffers.
18. Antenna is not judged: ASAP7's LEFs carry no antenna values. IR drop is
    not checked.
19. signoff's function checks do not run on the masters: the benches override
    parameters and print no BENCH PASS line. signoff does not time the
    hierarchy flat either, so the judge calls sta directly.
20. The reset pins of the masters are synchronous inside, so recovery and
    removal (DR-08) appear as setup and hold on them.
21. The core may keep req_valid_o high for one cycle after uc_rst_ni falls
    mid-cycle. No transfer can happen in that cycle, and the chip bench checks
    from the second edge on.
22. A memory reply that arrives after an uncore reset is taken as the reply to
    the next request unless the outside memory is reset with the uncore.
23. Both SPEF corners hold the same parasitics, because the platform has one
    OpenRCX rules file.
24. The reduced configuration runs at 1200 ps, not at the full chip's
    850 ps, and its block flows stop after global route, so that `make ci`
    fits in about twenty minutes. CI therefore neither detail-routes nor
    extracts the reduced blocks, and their parasitics are the global
    router's estimate. At 850 ps with detailed route the loop took over an
    hour from an empty build, 55 min of it the core's block flow on 2 cores
    (runs/04).
25. In half mode the reduced chip's worst boundary setup paths run from the
    divider register through uc_phase_i into the core's bus registers
    (-342.3 ps), and its fast hold misses run from the core reset
    synchronizer into the core (-28.0 ps). Neither has been traced to a
    budget or a flow cause yet.
26. The review rows DR-04 and DR-05 are covered by reduced-chip port checks
    that have not been made in full.
27. The top floorplan is a built file checked by its hash. Whether a
    floorplan rebuilt on another machine gives the same DEF has not been
    tried; if it does not, `make full` stops at the manifest check.
28. The seed-1 baseline and round 0 were assembled four times while the top
    flow changed (runs/07). Only the last assembly, with the frozen top flow,
    is in runs/08 and runs/09; runs/05 and runs/06 hold the first.
29. The invariant check accepts a budgeted path that the judge does not time
    when a pin on it is held by case analysis (the uc_phase path in func,
    issue 11), or when a block as built has no figure for one of its
    segments. Demand is measured on the netlist synthesized at floorplan,
    and a block synthesized again at its budget may lose an arc. At 1200 ps
    every harvested path met its shares, so the reduced run checks DR-01
    with room to spare. Hold is not checked.
