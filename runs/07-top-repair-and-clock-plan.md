# Run 07: top repair, the clock plan as built, and what round 1 takes from them

Round 0 of arrangement A doubled the baseline's boundary setup TNS
(runs/06). Three causes were traced in the flat timing of the round-0 chip
and the baseline (seed 1), read in sta with the judge's own setup.

## Rebuffer chain at the top

The worst round-0 group, 413 core endpoints behind the core's
uncore-reset synchronizer (-51.2 ns of the -94.9 ns), ran through 14
single-load `rebuffer*` cells that top setup repair had strung in series
on the synchronizer's net:

    u_sync_uc_core_q1/QN   983.3
    rebuffer3263 ... rebuffer3152 (14 cells, 26 ps each)   1346.0
    u_core3/input161/A   1609.9
    slack  -196.4

The baseline's top had one rebuffer on the same net (slack +55.6). Two
changes of the top flow were tried on the seed-1 baseline and on round 0,
each through the same place, repair, route and judge steps.

| top flow | baseline TNS func / half (ns) | round 0 TNS func / half (ns) | note |
|---|---|---|---|
| rebuffering on (as built for runs 05 and 06) | -52.7 / -49.9 | -94.9 / -79.6 | chain of 14 on round 0 |
| setup repair with `-skip_buffering` | -141.6 / -104.8 | -59.6 / -62.8 | baseline's reset nets lose the load splitting |
| chains of three or more removed after repair | not finished | not finished | see below |

Skipping the move took the chain away but cost the baseline about 89 ns
on its other reset nets (u_sync_uncore_q1 into the cores, -65.0 ns, and
into the slices, -39.2 ns), so it was not kept: a top flow that favours one
budget over the other is no test. Removing the chains after repair worked
in the repair stage, but `remove_buffers` crashed after global routing
(signal 11 in `dbNet::mergeNet`), and with the route stage's repair
running without the move the hold repair that follows made no progress
in 40 minutes on all five tops (1,254 endpoints, after 13 extra global-route
iterations for overflow). The top flow was put back to the form of runs 05
and 06 for every variant, and the chain is a known issue.

## Clock plan against the chip as built

The floorplan's latencies, which the export takes from a global-route
estimate of the kept clock tree, were compared with the underated rise
arrivals at the partition clock inputs of the routed, extracted round-0
chip (the judge now writes these, `clock_pins` in judge.json).

| pin | plan slow (ps) | built slow (ps) | plan fast (ps) | built fast (ps) |
|---|---|---|---|---|
| u_core0/clk | 939.6 | 778.3 | 574.3 | 449.8 |
| u_core1/clk | 1069.9 | 870.3 | 677.1 | 519.5 |
| u_slice1/clk | 1183.2 | 914.8 | 801.3 | 602.4 |
| u_hub/clk | 1170.7 | 906.0 | 788.7 | 593.6 |
| u_sync_uc_core_q1/CLK | 976.9 | 836.8 | 563.1 | 463.1 |

Every pin sits 100 to 270 ps below the plan, and the uncore pins (behind
the mux) about 90 ps further than the core pins. The plan therefore put the
uncore clocks about 40 to 90 ps later relative to the cores than they are.
That asked for hold delay on core-to-uncore paths that the chip does not
need, and gave core-to-uncore setup room that it does not have. An export
of the routed top's own guides gave 917 ps at u_core0/clk, so most of the
gap lies in the global-route estimate of the clock nets, not in the
buffers that the top's repair_design adds to them. The cause inside the
estimate was not worked out.

## Hold delay asked of the blocks

Round 0 planned 555 block hold fixes on inputs. The slice pads them on the
input net, which the combinational bypass to the hub shares: the through
segment req_addr_i to fwd_addr_o grew from 220 ps (baseline) to 493 ps at
the slow corner. Where a port's setup budget was already missed, block hold
repair inserted almost nothing (slice: 4 hold buffers for 451 violating
endpoints, RSZ-0064), so the misses went on to the top. Rebudget then
charged each hub input its harvested delay, which already held the planned
hold delay, plus the new plan's: up to 370 ps counted twice.

## Round 1 takes

- the latencies as built, from the round-0 judge (`judge.py asbuilt`), in
  place of the floorplan's
- the harvested delays with the last round's planned block hold delay taken
  back (never below the synthesized demand)

Rebudget then planned 42 block hold fixes instead of 555, and 1,052 on top
nets. Unmet entries went from 1,721 to 3,426 (2,663 of them segments whose
round-0 delay is above the new share). The rebudget ran with the code of
commit `fb3c4da`.

## Route-stage hold repair

With the top flow restored, all five tops (three baselines, rounds 0 and
1) again made no progress in the route stage's hold repair (1,239 to 1,287
endpoints). A stack sample showed each inserted hold buffer rerunning the
global router's overflow loop (`RepairHold::makeHoldDelay` into
`GlobalRouter::updateDirtyRoutes` and `FastRouteCore::run`). The route
stage now repairs hold on placement parasitics and routes the top again
afterwards, as it already did (commit `569a1db`). All five tops then
finished in about 25 minutes, and runs 08 and 09 come from them.
