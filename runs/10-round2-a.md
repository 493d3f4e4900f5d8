# Run 10: arrangement A, the tool's round 2, judged flat

Round 2 was budgeted from round 1's harvest (run again alone, see run 09)
with the latencies as built of the judged round-1 chip:

    python3 flow/judge/judge.py asbuilt --judge build/cluster_a/round1/judge/judge.json \
      --floorplan build/cluster_a/tool/floorplan.json --out build/cluster_a/tool/asbuilt-round1/floorplan.json
    anglerfish rebudget --config configs/cluster_a.toml --work build/cluster_a/tool --round 1 \
      --floorplan build/cluster_a/tool/asbuilt-round1/floorplan.json

The largest move was 170.2 ps, so the budget has not converged. Round 2
asked the blocks for more hold delay than round 1 (258 block hold fixes
against 42, and 1,098 on top nets). Blocks (seed 1, five cores each) took
11 min (slice), 27 min (hub) and 40 min (core), and the top (25 min) and
the judge were those of runs 08 and 09.

The judged figures are given beside round 1's in the following table (ps
unless marked, 5% derate; baseline mean of run 08).

| figure | baseline mean | round 1 | round 2 |
|---|---|---|---|
| boundary setup TNS, func, slow | -68,012.5 | -10,158.9 | -48,880.9 |
| boundary setup TNS, half, slow | -51,804.7 | -11,106.0 | -18,163.2 |
| boundary setup WNS, func, slow | -264.2 | -72.1 | -74.0 |
| boundary hold misses, all four | 734.7 | 1,528 | 1,331 |
| boundary hold WNS, func, fast | -71.6 | -121.9 | -61.0 |
| internal hold TNS, func, fast | 0 | -403.0 | -8.8 |
| slew violations, func, slow / fast | 3.7 / 0 | 50 / 0 | 184 / 112 |
| standard-cell area (um2) | 19,057.4 | 19,357.2 | 19,506.7 (+2.4%) |
| flight within 10%, slow | 8.8% | 11.1% | 10.0% |

Round 2 halved the boundary hold WNS and nearly cleared the internal hold
misses, but its func setup TNS went back to -48.9 ns, which misses the bar.
Of that, -41.3 ns starts at the uncore reset synchronizer (914 slice, 388
core and 220 hub endpoints):

    u_sync_uncore_q1  into u_slice*  -26,051.4 ps  (914 endpoints, worst -74.0)

The same net gave -0.3 ns in round 1 and -4.1, -30.8 and -83.8 ns in the
three baselines. Its result follows the top's repair of one high-fanout
net more than the budget, and its spread across the baseline seeds is
larger than the whole of round 1's TNS. The half-mode TNS, where the
synchronizer's paths have two core cycles, still meets its bar. The slew
violations rose to 184 at the slow corner. They sit at the top's hold
buffers (HB1xp67) on nets into the hub and at the hub inputs that those
buffers drive (85 of them in the hub), for example:

    u_hub/input111/A  limit 320.0  slew 485.0  (VIOLATED)

The route stage repairs hold on placement parasitics (run 07), which
likely underrates these nets' wire load; this was not checked.

No round 3 was built.
