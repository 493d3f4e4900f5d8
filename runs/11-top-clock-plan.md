# Run 11: top clock plan, forwarded memory clock and channel widths

The routed tops of arrangement A put 723 to 897 ps (slow) of clock latency
at the partition clock pins (runs/07). The clock entered at the die edge,
the tree builder spread one tree over the whole die, and balance.tcl put a
chain of its own ahead of every core pin and every group of top registers,
54 cells in all. Two partition pins of a crossing pair shared only the
first 153 ps of their paths, so the judge's 5% derate cost 53 to 69 ps on
every core-to-uncore path. The same tops needed 12 to 13 extra global-route
iterations, which made the route stage's hold repair too slow on
global-route parasitics (runs/07).

## Builds

Both sides use the seed-1 baseline blocks of runs 05 and 08, which were
built against the old floorplan and its SDCs, so their boundary slack is
not a test of this plan.

| side | floorplan | top | top flow |
|---|---|---|---|
| before | build/cluster_a/floorplan | build/cluster_a/baseline-s1/top | commit `e1790b1` |
| after | build/top_clock/cluster_a2/floorplan | build/top_clock/cluster_a2/baseline-s1/top | this change |

The after top was built with `flow/top/run_top.py cluster_a2 --build
<build>/top_clock --cores 4` and then `--variant baseline-s1`, with the
views of the old floorplan and of baseline-s1 copied in. Floorplan 0.7
min, place 0.1 min, repair 0.4 min, route 13.3 min, final 0.2 min.

## Clock plan

The clock now enters on the die edge facing the root, beside the hub's
clock pin at the hub's mid-height. The divider, the mux and two delay
chains stand at the root. One chain of 3 cells ahead of `u_clk_core_root`
serves all four core pins and the top's core-clock registers, and 4 cells
ahead of `u_clk_mux/B1` keep the modes alike. Each branch forks once below
and once above the hub. The tree builder is no longer used at the top: it
skipped nets driven by a clock buffer (CTS-0105) and cloned other fork
cells into single-sink copies, and nine pins in mirrored quadrants balance
by symmetry. The floorplan's balance lines read:

    balance mux        4 cells,   263.6 ps for   269.2
    balance core       3 cells,   500.2 ps for   502.3
    balance arrival func u_core0/clk      501.3 ps
    balance arrival func u_hub/clk        496.1 ps
    balance arrival half u_slice1/clk     514.1 ps

The old floorplan read `balance core0 13 cells, 947.7 ps for 934.4`.

The latencies and unshared clock of the routed tops were taken with
`flow/top/clock_report.tcl` in sta (top netlist and SPEF, partition
Liberty, underated rise arrivals). The unshared part is the sum over both
pins of the latency after their last common clock pin, and the derate cost
is 5% of that sum. The pairs are those that crossing paths join: core i
with slice i, slice i with the hub and core i with the hub (sideband).

| corner, mode | side | pin latency (ps) | core/slice unshared (cost) | slice/hub unshared (cost) | core/hub unshared (cost) |
|---|---|---|---|---|---|
| slow, func | before | 723.1 to 896.8 | 1,059.5 to 1,213.6 (53.0 to 60.7) | 168.1 to 368.9 (8.4 to 18.4) | 1,096.2 to 1,376.2 (54.8 to 68.8) |
| slow, func | after | 343.5 to 391.1 | 595.4 to 633.2 (29.8 to 31.7) | 56.1 to 232.7 (2.8 to 11.6) | 600.3 to 637.5 (30.0 to 31.9) |
| slow, half | before | 709.4 to 883.1 | 1,045.8 to 1,199.8 (52.3 to 60.0) | 168.1 to 368.9 (8.4 to 18.4) | 1,082.5 to 1,362.5 (54.1 to 68.1) |
| slow, half | after | 343.5 to 398.2 | 602.5 to 640.3 (30.1 to 32.0) | 56.1 to 232.7 (2.8 to 11.6) | 607.4 to 644.6 (30.4 to 32.2) |
| fast, func | before | 438.5 to 584.1 | 590.8 to 695.2 (29.5 to 34.8) | 165.3 to 270.4 (8.3 to 13.5) | 666.4 to 813.2 (33.3 to 40.7) |
| fast, func | after | 225.5 to 262.8 | 365.4 to 401.9 (18.3 to 20.1) | 53.1 to 164.6 (2.7 to 8.2) | 363.0 to 398.3 (18.1 to 19.9) |
| fast, half | before | 425.1 to 570.7 | 577.4 to 681.8 (28.9 to 34.1) | 165.3 to 270.4 (8.3 to 13.5) | 653.0 to 799.8 (32.6 to 40.0) |
| fast, half | after | 222.4 to 262.8 | 362.3 to 398.7 (18.1 to 19.9) | 53.1 to 164.6 (2.7 to 8.2) | 359.9 to 395.2 (18.0 to 19.8) |

A core and a slice still part at the root, because the uncore branch
passes the mux, so their shared part is the trunk alone (64.0 ps slow
against 153.1 before):

    pair u_core0   u_slice0  latency   767.6   752.2 shared   153.1 at clkbuf_0_clk_core/Y    (before)
    pair u_core0   u_slice0  latency   374.1   381.4 shared    64.0 at u_clk_root/Y           (after)

A slice and the hub on the same side of the hub share the uncore fork, and
slices 2 and 3, above the hub, share only the uncore root with it. The
routed core pins differ by up to 37 ps (slow) between east and west,
although the placement estimate put them within 2 ps.

The judge times with OpenSTA's common-path pessimism removal on (default
`sta_crpr_enabled` 1, mode `same_pin`, not changed by flow/judge). On the
after chip it credits the shared part across the two clocks as well:

    8.0 1368.8   clock reconvergence pessimism      (u_sync_core_q1 to u_hub, clk_core to clk_uncore)
   22.7 1338.1   clock reconvergence pessimism      (u_hub to mem_req_wdata_o[13], clk_uncore)

## Global route

A global route of the before top's repaired placement without extra
iterations put 3,961 units of overflow on 1,106 gcells, 1,099 of them over
the hub and every one on an east-west layer with no capacity. They came
from seven nets, each a pair of repeaters on both sides of the hub at the
same height, such as `wire3677/Y (174.6, 187.9)` to `wire3676/A (269.8,
187.7)`, and a clock net of the tree builder's H-tree. The misc pins and
the top's logic sat at the hub's height east of it, so the Steiner trunks
of their nets to the west cores ran across the hub, and repair placed
repeaters along them. Channel capacity was not the cause: at the tightest
cut the floorplan route used about 55% of the channels' M4 and M6 tracks
(specification, section 6.7).

The top's logic now stands in the channel below the hub, and no clock wire
runs east-west at the hub's height. A first attempt left the phase gate at
the root, and its net still crossed the hub (one net, 3,770 units). With
it moved, the route stage's global routes had no overflow before or after
repair:

| route stage | before | after |
|---|---|---|
| extra iterations, first global route | 13 | 0 |
| extra iterations, route after repair | 12 | 0 |
| hold repair parasitics | placement | global route |
| hold endpoints, func, first pass | 547 | 270 |
| hold buffers inserted | 1,397 + 2 | 437 + 6 |
| detailed route violations at the end | 0 | 0 |

The floorplan's own route, on the unbuffered netlist, still needs 9 extra
iterations (before 9). Its first pass overflows on 8 nets, the reset nets
and the two core forks, whose Steiner trunks run along the cores' top
edges. Repair splits them before the route stage.

The die margin was cut from 30.0 to 10.0 um, because the floorplan route
put no segment in it. The die is 405.216 x 330.048 um against 445.392 x
370.224 um. The channel stays 25.0 um wide.

## Memory port

The top SDC now constrains `mem_*` and `io_*` against the uncore clock at
`uc_clk_o` (specification, section 6.9). The modes stage checks the clocks
and edges at four ports in each mode:

    ok   func mem_rsp_valid_i max clk_uncore 0.00 -> clk_uncore 850.00
    ok   half mem_req_valid_o max clk_uncore_half 0.00 -> clk_uncore_half 1700.00
    checked 0 failures

The same check on the old port delays (clk_core at `u_core0/clk`) failed:

    FAIL func mem_rsp_valid_i max: launch clk_core, capture clk_uncore, expected clk_uncore

The forwarded branch runs from `u_clk_mux_buf` through the uncore local
fork and one repeater in the channel below the hub to `u_uc_clk_o_buf` at
the pin, 228.5 ps (slow, early derate) after the mux buffer. In the
floorplan estimate `uc_clk_o` arrives 214.6 ps after the hub's clock pin
(slow, late), so the inputs lose that much and the outputs gain it.

## Worst boundary path of the old baseline

The judged baseline-s1 chip missed by -267.0 ps at `mem_req_wdata_o[20]`,
launched in the hub by `u_hub/_16952_` (func, slow). The hub alone on its
own fixed-split SDC misses the same path by -83.9 ps: its share from its
reference register is 290.5 ps (output delay 539.5 ps), and the path
takes 369.1 ps from a register that is clocked 5.2 ps after the reference.
The slack of the chip splits as follows (ps, derated as judged).

| cause | ps |
|---|---|
| the hub misses its fixed-split output share (the hub's) | -83.9 |
| hub clock entry 939.7 late against the reference `u_core0/clkbuf_0_clk/A` at 811.8, 153 ps shared | -127.9 |
| hub's internal tree slower in the chip (208.7 against 181.0) | -27.7 |
| hub's output BUFx2 driving the top wire, which the baseline SDCs do not load (64.9 against 28.1) | -36.8 |
| fixed split commits 290.5 + 166.0 ps from the hub's reference register, 175.8 ps in, against 575.0 ps left by the 255.0 ps output delay | -57.3 |
| top net under its share (99.5 against 166.0) | +66.5 |
| total | -267.1 |

With the new plan and the forwarded clock, the judged path from the same
register ends at `mem_req_wdata_o[13]` with +92.5 ps.

## Judged chip

The after top was judged with `flow/judge/judge.py run`. The table below
compares it with the judged baseline-s1 chip of run 08 (ps, 5% derate).
Both use the same blocks, but the port constraints changed too, so the
chip-port rows are not a like-for-like comparison.

| figure | before | after |
|---|---|---|
| boundary setup TNS, func, slow | -58,263.9 | -2,820.7 |
| of which chip ports | -26,500.8 (140) | 0 |
| of which reset synchronizers | -31,210.0 (594) | -2,530.2 (285) |
| of which partition to partition | -553.1 (56) | -290.5 (9) |
| boundary setup WNS, func / half, slow | -267.0 / -252.6 | -57.8 / -65.2 |
| boundary hold misses, func / half, fast | 544 / 292 | 1 / 1 |
| standard-cell area (um2) | 18,939.1 | 18,781.2 |

## Not done or not checked

- tests/test_constraints.py fails `test_io_delays` and
  `test_bad_pin_electrical`, which still expect the memory port on
  clk_core at `u_core0/clk` with non-negative delays.
- The blocks were not rebuilt against the new floorplan, and no budget was
  run on it.
- The reduced configuration was built to its floorplan only (cores, slice
  and hub within 9 ps, export run), not assembled.
- The mode chain is balanced at the slow corner on placement parasitics.
  Routed, the uncore pins differ by up to 7 ps between the modes.
