# Run 19: arrangement A2, the tool's round 2, judged flat

Round 2 was rebudgeted from round 1 (run 18) with the tool of commit
`1e54887`, on round 1's latencies and flight times as built (partition,
port and top nets). Its budget reported a correction of 388.5 ps, on the
reset ports of the cores, and so was not converged. Blocks took 12.3 min
(slice) and 46.6 min (hub), the top 8.5 min and the judge 1.4 min.

    python3 flow/run.py round --number 2 --cores 4

The bars against the three baseline seeds of run 14 are given in the
following table.

| bar | round 1 | round 2 | target |
|---|---|---|---|
| boundary hold violations, all four | 4 | 2 | 0 |
| boundary setup TNS, func, slow (ps) | -1,633.8 | -7,028.0 | -993.6 or better |
| boundary setup TNS, half, slow (ps) | -98.5 | -5,937.5 | -77.2 or better |
| internal setup TNS, slow (ps) | -817.3 | -184.7 | -450.8 or better (met) |
| slew violations, slow / fast | 34 / 33 | 90 / 143 | 277 / 544 (met) |
| standard-cell area (um2) | 18,493.8 | 18,381.8 | 19,266.0 (met) |
| flight within 10%, slow / fast | 13.0% / 13.2% | 15.1% / 16.2% | 90% |

Round 2 is worse than round 1 on boundary setup. Of -7,028.0 ps in func,
-5,041.9 ps lie on 129 endpoints from the hub into core 1, and -1,986.1 ps
on 44 hub outputs to the chip pins; in half the same 129 hub-to-core-1
endpoints give the whole -5,937.5 ps. The hub missed its own SDC far more
than before (slow setup WNS -114.7 ps, TNS -9,999.4 ps in its final report,
against -65.1 ps and -7,195.3 ps in round 0), while the core and the slice
came within -12.1 and -10.4 ps. The hub's paths into core 1 were not traced
further. The hold misses are one removal check into slice 1's reset
register (-8.0 ps at fast, both modes).

    u_hub > u_core1 (129 endpoints)   setup  -5,041.9 ps (func), worst -50.9
    u_hub > chip outputs (44)         output setup  -1,986.1 ps, worst -142.3

By the stop rule a round 3 follows, since round 2's budget was not
converged. Round 3 was not built, so round 2 is the last round built, and
round 1 remains the best round judged. The rule that the last round built
is the best is therefore not met.

## Not checked

- Only seed 1 was built. The invariant check (DR-01) and sign-off were not
  run on round 2.
