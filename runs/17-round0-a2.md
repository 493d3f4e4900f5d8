# Run 17: arrangement A2, the tool's round 0, judged flat

Round 0 was budgeted at 850 ps on the export and hold rules of commit
`d09a00c`: the platform's layer RC for the clock tree, floorplan views with
1.2 fF clock pins, a hold shortfall padded on a whole port, no common-path
pessimism removed and no case analysis through top gates. Its blocks
(seed 1, four cores each) took 11.7 min (slice), 42.6 min (hub) and
50.2 min (core), the top 10.3 min and the judge 1.5 min.

    python3 flow/run.py variant --name round0 --sdc round0 --cores 4

The budget was kept in build/cluster_a2/p850/tool/round0-built, because the
export of commit `dc09a60` was run into the tool folder afterwards for
round 1. The judge was run again after commit `5e7d97a` so that it gives the
latency of `uc_clk_o`. The bars against the three baseline seeds of run 14
are given in the following table (`judge.py compare`).

| bar | round 0 | baseline mean | target | verdict |
|---|---|---|---|---|
| boundary hold violations, all four | 2 | 51.3 | 0 | missed |
| boundary setup TNS, func, slow (ps) | -5,980.5 | -2,484.0 | -993.6 or better | missed |
| boundary setup TNS, half, slow (ps) | -7,036.2 | -192.9 | -77.2 or better | missed |
| internal setup TNS, slow (ps) | -449.9 | -209.3 | -450.8 or better | met |
| internal hold TNS | 0 | 0 | 0 | met |
| slew violations, slow / fast | 32 / 7 | 108.7 / 169.7 | 277 / 544 | met |
| standard-cell area (um2) | 18,842.0 | 18,704.8 | 19,266.0 | met (+0.7%) |
| total area (um2) | 27,721.1 | 27,583.9 | 28,411.4 | met |
| flight within 10%, slow / fast | 10.6% / 11.0% | | 90% | missed |

## Hold

The two misses are one removal check in each mode, from the uncore reset
synchronizer into the hub's reset register:

    u_sync_uncore_q1/QN > u_hub/rst_q$_DFF_PN0_/RESETN  removal  -4.8 ps (fast)

The baseline seeds had 4 to 96 boundary hold misses, mostly from the slices
into the cores in mode half. Against their own SDCs the slices as built
missed hold on 60 ports at the fast corner, but none of these showed at the
chip.

## Setup

In mode half, 238 endpoints (-6,866.1 ps of the -7,036.2) start at the
divider and end in cores 2 and 3 through `uc_phase_i`. The round-0 budget
padded `in:u_core3/uc_phase_i` by 218.1 ps (398.5 ps at slow) and listed
`u_core1/uc_phase_i` as `hold_unabsorbed`, both for mode func, where
`half_sel` holds `uc_phase_o` at 1 and the path does not exist. The core's
one SDC carries that pad into mode half, where the path is real. Commit
`dc09a60` drops such paths by the timer's case analysis through the top's
gates.

In mode func the misses lie on the hub. As built it missed its own SDC on 56
ports (-1,467.7 ps at slow), among them 21 bits of `mem_req_wdata_o`, 10 of
`in_addr_o` and 9 of `io_rsp_data_i`. The write-data outputs lost about
124 ps more at the chip, because the floorplan put the forwarded clock at
`uc_clk_o` 638.9 ps late and the routed chip has 521.1 ps (slow, func), and
the output delay counts from that pin:

    u_hub/_17019_/QN > mem_req_wdata_o[26]  output setup  -149.5 ps
    u_slice3/state_q[3]$_DFF_P_/QN > u_hub/fwd_rsp_data_q[2][75]$_DFFE_PP_/D  -57.8 ps

## Driving cell on block inputs

Known issue 11 said that demand counts the modelled driving cell's delay on
every input. The slice's demand at cluster_r was taken twice, with the
placeholder SDC and with a copy without `set_driving_cell`. Input delays
differ by a median of 4.5 ps at slow (3.9 to 10.0) and 2.8 ps at fast. The
driving cell's own delay would be about 20 ps, so demand does not count it:
the port's own arrival is taken off every figure, and what is left is the
first stage's response to the driver's slew. The flight estimate ends at the
block pin and carries no part of it, so the delay is counted once.

## Not checked

- Only seed 1 was built. The rerun spread of a round is taken from the
  baseline seeds.
- The slices' 60 hold misses against their own SDC were not traced to
  RSZ-0064.
- Signoff was not run on the round-0 masters.
