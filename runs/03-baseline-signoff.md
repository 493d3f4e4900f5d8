# Run 03: layout and equivalence sign-off of the baseline masters

The three full-size masters of arrangement A, baseline, seed 1 (fixed-split
SDCs at 850 ps) were judged by signoff once each block flow had routed and
written its views. Only the layout checks placement, routing and antenna and
the netlist check equiv were run. Placement, routing and equiv passed on
every master, and antenna had nothing to judge on ASAP7. Each run ends
SIGNOFF PARTIAL because the other checks were left out.

The configurations read the routed database, GDS and synthesised netlist of
the run through their variables (arrangement `cluster_a`, variant
`baseline-s1`), so `[files]` resolves to
`build/cluster_a/baseline-s1/views/MASTER.odb`, `MASTER.gds` and
`blocks/MASTER/results/asap7/MASTER/base/1_2_yosys.v`. The view copies of
the database equal `6_final.odb`. Each master got two runs on two cores,
each into its own folder:

```
signoff run signoff/MASTER.toml --only placement,routing,antenna -j 2 \
  -D arrangement=cluster_a -D variant=baseline-s1 \
  --out build/cluster_a/baseline-s1/signoff/MASTER-placement-routing-antenna
signoff run signoff/MASTER.toml --only equiv -j 2 \
  -D arrangement=cluster_a -D variant=baseline-s1 \
  --out build/cluster_a/baseline-s1/signoff/MASTER-equiv
```

## 1. Results

The verdicts and the main figures of report.json are given in the following
table. Areas are in um2 and lengths in um. Utilisation counts cells, taps and
macros over the core.

| master | check | verdict | key figures |
|---|---|---|---|
| core | placement | PASS | die 85 x 85, core 6,843.9, 32,415 placed cells, cell area 3,599.6, macros 859.6, utilisation 65.7% |
| core | routing | PASS | 0 router violations, 0 of 32,490 signal nets open, 0 shorts, wire 127,162, 299,904 vias |
| core | antenna | N/A | the kit has no antenna rules |
| core | equiv | PASS | 79 of 79 outputs, 2,188 of 2,188 registers, 154 of 154 macro inputs proved |
| l2slice | placement | PASS | die 70 x 70, core 4,596.4, 5,281 placed cells, cell area 562.4, macros 1,284.6, utilisation 40.9% |
| l2slice | routing | PASS | 0 router violations, 0 of 5,883 signal nets open, 0 shorts, wire 56,985, 51,135 vias |
| l2slice | antenna | N/A | the kit has no antenna rules |
| l2slice | equiv | PASS | 404 of 404 outputs, 395 of 395 registers, 288 of 288 macro inputs proved |
| hub | placement | PASS | die 90 x 90, core 7,704.8, 14,472 placed cells, cell area 1,698.0, macros 726.2, utilisation 32.1% |
| hub | routing | PASS | 0 router violations, 0 of 15,710 signal nets open, 0 shorts, wire 226,313, 178,407 vias |
| hub | antenna | N/A | the kit has no antenna rules |
| hub | equiv | PASS | 1,476 of 1,476 outputs, 1,311 of 1,311 registers, 88 of 88 macro inputs proved |

Every cell lies within 12.42 um of a tap against the 30 um limit, and
check_placement is clean on all three. The routing check took 29 s
(l2slice), 114 s (hub) and 127 s (core), and equiv 11 s, 18 s and 24 s. In
equiv the clocks, edges, resets and sets of every register were proved as
well.

## 2. Limits of these checks

The antenna check has no rules to apply, because the ASAP7 technology LEF and
the fakeram LEFs state no antenna values. Its N/A therefore says nothing
about antennas in these layouts. The router's own check_antennas also
reported 0 pin and 0 net violations, for the same reason.

Routing printed this note on every master:

```
note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
```

The two clock root nets of each master (`clk` and `clknet_0_clk`) carry the
tree's rule CTS_NDR_0, which doubles width and spacing (M4 and M5 at 24 nm
width and 48 nm spacing). signoff checks them against the LEF's spacing
only, so the doubled spacing is not verified by this run.

## 3. Not run

The following checks were not run in this record, and none of them counts as
passed:

- function (design, bench, coverage, mutants, gatesim). A trial of
  `--only design` passed 13 of 14 items on each master and failed
  `bench/parameters`, since every testbench instantiates its master with a
  parameter override (`core #(.MUL(MUL))`, for example). The benches also
  print no `BENCH PASS` line, so the bench check cannot pass until they do.
- size, rtl, structure, crossings and frozen. Note that the specification
  gives the core 28,717 cells after ORFS synthesis against a plan of about
  18,000, which is above the 1.5 times that size allows.
- macros, grid, power and ir, which were not part of this run.
- drc and lvs, which take most of a full run.
- every timing check. The limits files had kept the 500 ps placeholder clock
  and now give the 850 ps period of the specification. The SDCs of this run
  budget each port separately and have not been judged against the limits'
  port figures.
- project checks (lock, levels, goals, faults, rebuilt, record).
