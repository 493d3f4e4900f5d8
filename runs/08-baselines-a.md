# Run 08: arrangement A's fixed-split baseline, three placement seeds

The fixed-split SDCs of `anglerfish baseline` were built three times
through the block flows with seeds 1, 2 and 3 (`python3 flow/run.py variant
--arrangement cluster_a --name baseline-sN --sdc baseline --seed N`). The
global placer has no seed, so a seed above 1 moves every standard cell of
the global placement by up to 1 um (flow/blocks/jitter.tcl), and the
detailed router takes the same seed. All three tops were then built with
the top flow of commit `569a1db` (manifest `58e969e`) and judged flat. The
seed-1 blocks are those of run 05; seed 1 leaves the placement untouched,
so they stand for the frozen flow.

Block flows took 71 and 75 min (core), 12 min (slice) and 34 and 39 min
(hub) for seeds 2 and 3, four cores each with other runs beside them. Each
top took about 25 min and each judge about 2 min.

The judged figures are given in the following table (ps unless marked,
5% derate, boundary paths, worst per endpoint).

| figure | seed 1 | seed 2 | seed 3 | mean | spread |
|---|---|---|---|---|---|
| boundary setup WNS, func, slow | -267.0 | -254.9 | -270.7 | -264.2 | 15.8 |
| boundary setup TNS, func, slow | -58,263.9 | -115,276.4 | -30,497.2 | -68,012.5 | 84,779.2 |
| boundary setup misses, func, slow | 790 | 2,027 | 439 | 1,085.3 | 1,588 |
| boundary setup WNS, half, slow | -252.6 | -239.7 | -262.2 | -251.5 | 22.5 |
| boundary setup TNS, half, slow | -49,167.8 | -78,913.1 | -27,333.3 | -51,804.7 | 51,579.8 |
| boundary hold misses, func, slow | 3 | 13 | 32 | 16.0 | 29 |
| boundary hold misses, func, fast | 544 | 306 | 496 | 448.7 | 238 |
| boundary hold misses, half, slow | 26 | 41 | 91 | 52.7 | 65 |
| boundary hold misses, half, fast | 292 | 86 | 274 | 217.3 | 206 |
| boundary hold WNS, func, fast | -82.2 | -59.0 | -73.6 | -71.6 | 23.2 |
| internal setup TNS, func, slow | -167.2 | -419.6 | -227.6 | -271.5 | 252.4 |
| slew violations, func, slow | 4 | 1 | 6 | 3.7 | 5 |
| standard-cell area (um2) | 18,939.1 | 19,058.1 | 19,175.1 | 19,057.4 | 236.0 |
| total area (um2) | 27,818.2 | 27,937.2 | 28,054.2 | 27,936.5 | 236.0 |
| flight within 10%, slow | 9.0% | 8.7% | 8.8% | 8.8% | 0.3 points |

The TNS spread is larger than the mean of seed 3. Most of it lies on the
uncore reset synchronizer's net, whose repair at the top follows the
placement: with seed 2 it fails 526 core endpoints (-54.9 ns) and 1,082
slice endpoints (-28.7 ns). The WNS, set by the hub's paths to the chip
outputs, moves by only 16 ps:

    mem_req_wdata_o[13]  -254.9  start u_hub/_16951_/CLK   (seed 2)

The period rule asks for a baseline WNS of 5 to 10% of the period. The mean
WNS of 264.2 ps is 31.1% of 850 ps, and a period that gives 10% would be
about 2.6 ns, far from the core's limit of about 829 ps (run 01). The
period was kept at 850 ps, as recorded in run 05.

Compared with run 05, the seed-1 figures moved because the top flow changed
between the two (runs/07): boundary TNS -52,747.3 to -58,263.9 ps (func)
and 747 to 865 hold misses in all. The seed-1 top of run 05 is not part of
this set.
