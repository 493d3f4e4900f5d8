# Run 14: fixed-split baseline of arrangement A2, three seeds

The baseline of arrangement A2 was built at 850 ps with placement seeds 1, 2
and 3, side by side, through the block flows, the top flow and the flat
judge of the frozen arrangement (manifest of commit `bc498ff`). The three
hubs were built again from global route on at the 20% layer adjustment of
run 13, so every seed ran the same flow. The cores and slices were not
rebuilt.

    python3 flow/run.py baseline --arrangement cluster_a2 --period 850 --seeds 3 --cores 3

## Figures

The judged figures are given in the following table (ps, 5% derate, slow
corner for setup and fast for hold unless named). The spread is the largest
less the smallest of the three seeds.

| figure | seed 1 | seed 2 | seed 3 | mean | spread |
|---|---|---|---|---|---|
| boundary setup TNS, func | -4,285.8 | -2,603.8 | -562.4 | -2,484.0 | 3,723.4 |
| boundary setup TNS, half | -216.8 | 0.0 | -362.0 | -192.9 | 362.0 |
| boundary setup WNS, func | -50.8 | -68.4 | -34.2 | -51.1 | 34.2 |
| boundary setup WNS, half | -36.5 | 11.4 | -38.7 | -21.3 | 50.1 |
| boundary hold misses, func fast | 12 | 24 | 1 | 12.3 | 23 |
| boundary hold misses, half fast | 42 | 72 | 3 | 39.0 | 69 |
| boundary hold misses, func and half slow | 0 | 0 | 0 | 0 | 0 |
| boundary hold WNS, func fast | -18.3 | -11.9 | -3.9 | -11.4 | 14.4 |
| boundary hold WNS, half fast | -18.3 | -19.0 | -3.9 | -13.7 | 15.1 |
| internal setup TNS, each mode | -181.0 | -299.2 | -147.6 | -209.3 | 151.6 |
| internal hold TNS, fast | 0 | 0 | 0 | 0 | 0 |
| slew violations, slow | 75 | 176 | 75 | 108.7 | 101 |
| standard-cell area (um2) | 18,629.9 | 18,731.2 | 18,753.3 | 18,704.8 | 123.4 |
| total cell area (um2) | 27,509.0 | 27,610.3 | 27,632.5 | 27,583.9 | 123.4 |
| flight within 10%, slow | 13.2% | 14.1% | 13.3% | 13.5% | 0.9% |
| flight within 10%, fast | 13.9% | 14.9% | 14.3% | 14.4% | 1.0% |

## Period rule

The worse mode's boundary WNS is 50.8, 68.4 and 38.7 ps for the three
seeds, with a mean of 52.6 ps, 6.2% of 850 ps. The period rule of
specification section 10 holds. The seed-1 figure fell from 72.3 ps (run
13) to 50.8 ps with the rebuilt hub, and is still inside the window. The
1000 ps candidate was not built again with the rebuilt hub.

## Spread

The boundary setup TNS spread in func (3,723.4 ps) is larger than the mean
(2,484.0 ps), against the aim of below half. The cause is one group of
paths, the memory read inputs into the hub in mode func:

    seed 1  u_hub <- u_hub,top  setup  n= 256  wns= -50.8  tns= -4125.8
    seed 2  u_hub <- u_hub,top  setup  n= 131  wns= -68.4  tns= -2587.6
    seed 3  u_hub <- u_hub,top  setup  n=  33  wns= -27.7  tns=  -294.5

These are the fixed split's over-committed I/O paths of run 13. They sit
within a few tens of ps of zero slack, so the placement of the hub's input
logic moves hundreds of endpoints across zero from seed to seed. Without
them the func TNS of the three seeds is -160.0, -16.2 and -267.9 ps. The
half-mode TNS, where those inputs have 1,700 ps, is spread over the
sideband paths from the hub through the top into the cores.

The slack of a single boundary endpoint moves between seeds by a median of
43.4 ps and a 90th percentile of 75.6 ps for setup in func (4,086
endpoints), and by 16.6 and 34.9 ps for hold at the fast corner. These are
the per-endpoint spreads of review row DR-27. Arrangement A's were 47.6 and
103.7 ps for setup.

## Top

Every top's global route ended without overflow, both before and after
repair, with one extra iteration each. Hold repair on global-route
parasitics inserted 265, 316 and 845 buffers (plus 6 to 10 in its second
pass), and detailed route ended with 0 violations. Slew violations lie at
the core clock pins, driven over long wires by the top's clock forks (up to
408 ps against 320), and inside the hub.

## Sign-off of the seed-1 masters

The seed-1 masters were checked with `signoff run --only` placement,
routing and equiv, each in its own run and folder:

    signoff run signoff/MASTER.toml --only CHECK -j 2 -D arrangement=cluster_a2 \
      -D variant=p850/baseline-s1 -D label=p850-baseline-s1 \
      --out build/cluster_a2/p850/baseline-s1/signoff/MASTER-CHECK

| master | placement | routing | equiv |
|---|---|---|---|
| core | PASS, 4 of 4 | PASS, 4 of 4 | PASS, 6 of 6 |
| l2slice | PASS, 4 of 4 | PASS, 4 of 4 | PASS, 6 of 6 |
| hub (rebuilt) | PASS, 4 of 4 | PASS, 4 of 4 | PASS, 6 of 6 |

The placement picture of the seed-1 top is 14-baseline-a2-placement.png.

## Wall time

From an empty build, the block floorplan views took 3.7 min, the top
floorplan 1.9 min and the budget pass 1.6 min. The three seeds' block flows
ran side by side with the 1000 ps candidate, twelve flows at a time on 15
cores: core 82 to 91 min, hub 72 min, slice 24 to 26 min. The tops took 10
to 12 min and the judge 1.6 to 2.2 min each. The hubs' rebuild from global
route took 32 min, and three baselines from an empty build come to about
1 h 50 min. Seeds 2 and 3 of the first hubs failed in global route (run
13), and their first tops were not built.
