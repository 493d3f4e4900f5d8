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
testbench (`make rtl`), the planted faults (`make mutants`) and the reduced
configuration's budget pass (`make budget-reduced`: block floorplan views,
top floorplan, export, demand, estimate, budget and baseline). `.ci/run`
installs what these need and calls it. The whole reduced loop is `make
reduced`. Full-size runs are `make full`, outside CI. Every flow stage is
keyed on the content of its inputs, so a stage is redone only when an input
changed. `build/` may be a link to a folder that survives a fresh checkout.

## Status

### Met

The figures below were read from the runs named beside them, at or after
commit `bb74696` (the export of chip-port delays). Runs are recorded in
runs/.

| item | figure | run |
|---|---|---|
| unit and specification tests | 155 passed, 0 failed | `make unit` |
| master and chip testbenches | core 14 + 14, slice 3 sizes, hub 3 sizes, chip 80 + 80 runs, all passed | `make rtl` |
| planted faults | 4 of 4 caught (one in the top SDC) | `make mutants`, table of seed 20261221 |
| budget pass, arrangement A | export 0.5 min, demand 0.3 to 0.6 min a master, estimate 0.2 min, budget 0.8 min | `python3 flow/run.py floorplan` |
| baseline masters, placement, routing, equiv | PASS on core, l2slice and hub | runs/03-baseline-signoff.md |
| core clock | 850 ps, core limit about 829 ps | runs/01-block-flows-at-500ps.md |
| reduced configuration, whole loop | budget, blocks, top, flat judge, harvest and rebudget all ran | runs/04-reduced-round0.md |
| arrangement A baseline, seed 1, judged flat | setup WNS -271.1 ps (func, slow), 342 hold misses (func, fast) | runs/05-baseline-s1.md |
| arrangement A round 0, judged flat | setup TNS -94,875.0 ps (func, slow), 251 hold misses in all | runs/06-round0-a.md |
| determinism from an empty build | reduced floorplan.json and budget.json byte-identical in a fresh clone | `make budget-reduced` |

The block results of the first baseline (seed 1) and of the tool's first
round on arrangement A are given in the following table, each against its
own SDC, at the slow corner unless marked (ORFS final report, ps).

| master | baseline setup WNS / TNS | round 0 setup WNS / TNS | round 0 fast hold WNS | cells baseline / round 0 |
|---|---|---|---|---|
| core | -3.8 / -53.6 | -54.8 / -2,722.7 | -82.5 | 32,415 / 32,748 |
| l2slice | -46.6 / -283.9 | -76.8 / -2,617.7 | -187.9 | 5,281 / 6,192 |
| hub | -102.9 / -54,263.1 | -238.9 / -100,730.9 | 0.0 | 14,472 / 18,169 |

These block figures are not the bars. The bars are judged on the assembled
chip. On the reduced chip after round 0, the judge gave a boundary setup
WNS of -119.9 ps (func) and -342.3 ps (half) at the slow corner and 43 to
74 boundary hold misses at the fast corner (runs/04-reduced-round0.md).

### Open

- No bar is met yet. Arrangement A's first baseline (seed 1) is judged flat:
  boundary setup WNS -271.1 ps and TNS -52,747.3 ps (func, slow), 342
  boundary hold misses (func, fast), 27,993.3 um2 of cells
  (runs/05-baseline-s1.md). The tool's round 0 on arrangement A is judged
  too (runs/06-round0-a.md): boundary hold misses fell from 747 to 251, but
  boundary setup TNS doubled to -94,875.0 ps (func), standard-cell area grew
  4.8% and internal hold misses appeared. No bar is met, and no rebudget
  round has been built. Seeds 2 and 3 and the spread are not measured.
- The baseline's boundary WNS is 31.9% of the 850 ps period, against the 5
  to 10% that the period rule asks for. The period is kept, and the
  arithmetic is in runs/05-baseline-s1.md.
- Boundary hold misses remain on the reduced chip after round 0 (43 to 74
  at the fast corner), and the flight estimate is within 10% on 12% of
  sinks against the bar's 90%.
- The rebudgeting rounds at full size, arrangement B and the netlist drop
  are not started.
- The specification, the interfaces document and the review table are in
  doc/. Review rows whose covering run has not been made are listed below.

## Known issues

Every entry gives its reason.

1. Only one baseline seed has been built at full size. Seeds 2 and 3, and so
   the rerun spread of every figure (DR-13), are not measured yet, because a
   full round takes about two hours on this machine.
2. OR_SEED seeds only the detailed router in this ORFS version, so the three
   baseline seeds will vary routing, not placement.
3. The tool's round 0 blocks miss their own budgets (table above). The slice
   and core miss fast-corner hold by up to 188 ps, mostly on ports with
   through arcs, and no rebudget round has been run on their results yet.
4. The core synthesizes to 28,717 cells in ORFS against the plan's 18,000,
   and the slice to 3,894 against 14,000. Neither was padded or cut, so
   arrangement A holds about 140,500 cells with a different mix.
5. The 65% utilization rule is not met by l2slice (41%, its six SRAMs set the
   die) or hub (32%, its 1,230 pins per edge need a 90 um side).
6. The clock plan puts about 950 ps of latency at the partition clock pins at
   an 850 ps period, because the clock enters at the die edge and the uncore
   clock passes the mux and a balance chain. The derate on that much clock
   costs about 48 ps a side.
7. Case analysis is applied only to the net of the case pin and to tie nets
   when paths are traced, not through top gates, so the uc_phase path is
   budgeted in func mode too (conservative).
8. Common-path pessimism is not removed: the export writes no clock-trunk
   figure (conservative).
9. The estimator's constants (detour factor, vias per bend, cost off the
   guides) are unfitted defaults. The estimate fell within 10% of the
   extracted delay on 12% of sinks on the reduced chip (runs/04) and on 8%
   on arrangement A's baseline (runs/05). The cause has not been worked out.
10. Rebuffering by van Ginneken's programme never triggers from the command
    line, because the required time that `estimate --round` passes is never
    below the current estimate.
11. Demand counts the modelled set_driving_cell delay on inputs (about 6 ps),
    which the budget may count a second time.
12. The top flow repairs half-mode hold without the divided clock's paths,
    because with both corners loaded OpenSTA takes a generated clock's
    latency from the slow corner at the fast one. The judge times each corner
    in its own session.
13. The top's incremental global route overflowed an edge counter after
    repair (GRT-0229), so the repaired top is routed again from scratch.
14. Top repair may add buffers up to the top's own cell count, and a repair
    that still reaches the limit leaves its misses to the judge. Block hold
    repair may use 60% of a block in buffers. Both limits were raised after the
    baseline blocks were built, and the baseline blocks never reached the
    old ones.
15. Antenna is not judged: ASAP7's LEFs carry no antenna values. IR drop is
    not checked.
16. signoff's function checks do not run on the masters: the benches override
    parameters and print no BENCH PASS line. signoff does not time the
    hierarchy flat either, so the judge calls sta directly.
17. The reset pins of the masters are synchronous inside, so recovery and
    removal (DR-08) appear as setup and hold on them.
18. The core may keep req_valid_o high for one cycle after uc_rst_ni falls
    mid-cycle. No transfer can happen in that cycle, and the chip bench checks
    from the second edge on.
19. A memory reply that arrives after an uncore reset is taken as the reply to
    the next request unless the outside memory is reset with the uncore.
20. Both SPEF corners hold the same parasitics, because the platform has one
    OpenRCX rules file.
21. CI runs the reduced configuration through its budget pass
    (`make budget-reduced`), not through block implementation, assembly and
    the judge. The whole loop (`make reduced`) ran once by hand
    (runs/04-reduced-round0.md) and takes over an hour, mostly the reduced
    core's block flow (55 min on 2 cores), which does not fit the
    twenty-minute aim.
22. In half mode the reduced chip's worst boundary setup paths run from the
    divider register through uc_phase_i into the core's bus registers
    (-342.3 ps), and its fast hold misses run from the core reset
    synchronizer into the core (-28.0 ps). Neither has been traced to a
    budget or a flow cause yet.
23. The review rows DR-04, DR-05, DR-11, DR-12 and DR-13 are covered by runs
    that have not been made in full (the reduced slice and core port checks,
    the flight table and the three baselines).
