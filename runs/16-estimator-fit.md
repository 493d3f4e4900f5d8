# Run 16: top layer RC and clock entry load fitted on the reduced top

The export timed the top floorplan's clock tree with the platform's
setRC.tcl, and the estimator built its flight times on the same layer values.
Run 15 found these 1.45 to 2.2 times the capacitance that OpenRCX extracts on
the routed top, and found the floorplan views loading each partition clock
pin with 1.16 fF where the built views give 7 to 9 fF. The core pins of
cluster_a2 came out 67.5 to 114.5 ps late at the floorplan.

The layer RC of the top is now fitted on the reduced configuration's routed
top (build/cluster_r/p1200/round0/topviews) and written to
flow/estimator/layer_rc.tcl. The export and the estimator read it after
setRC.tcl when the configuration names it (`layer_rc`). The export also
replaces the clock pin capacitance of each floorplan view by a modelled
entry load (`clock_entry`). Nothing of cluster_a2 went into either fit. The
cluster_a2 figures below were measured after both were fixed.

## 1. Fit

flow/estimator/fit_rc.py reads the routed wires of every top net from
cluster_r.odb (flow/estimator/wires.tcl) and the total resistance and
capacitance of the same net from cluster_r.slow.spef. Resistance is fitted
per layer and per via cut, capacitance per layer only, because neither the
estimator nor `estimate_parasitics` gives a via any capacitance. The fit is
non-negative least squares with every net scaled by its own extracted
total, so that each net counts alike. Coupling capacitance is counted as
ground capacitance. A layer needs 20 nets of at least 5 um to be fitted,
and M7, with 14, keeps the platform value. The netlist cluster_r.v was not
needed, because the database carries the connectivity.

The fitted values are listed below against setRC.tcl (build/dev_rcfit/fit_rc.txt).

| layer | nets | R fitted (ohm/um) | R setRC.tcl (ohm/um) | C fitted (fF/um) | C setRC.tcl (fF/um) |
|---|---|---|---|---|---|
| M2 | 946 | 29.72 | 46.23 | 0.1227 | 0.1845 |
| M3 | 754 | 31.29 | 36.33 | 0.1570 | 0.1540 |
| M4 | 841 | 18.04 | 20.31 | 0.0830 | 0.1894 |
| M5 | 534 | 18.99 | 19.30 | 0.1427 | 0.1716 |
| M6 | 235 | 11.87 | 11.86 | 0.2174 | 0.1761 |
| M7 | 14 | platform | 12.53 | platform | 0.1470 |

The resistance fit is exact on all 2582 nets, and the via cuts come out at
the platform's values (17.3 to 17.7 ohm for V1 to V3, 12.2 for V4 and V5,
8.4 for V6). Capacitance is less regular. Its RMS error is 21.7% on the
1921 nets of 20 um or more, with a median of -4.9%. An unscaled fit gave
the 810 crossing nets (partition and port pins only) a median of +23% and
the 7 clock nets +2%. The scaled fit gives +0.3% and -14%.

The detour factor, routed length over the estimator's tree length, was
fitted the same way on the 618 crossing nets that the route left with their
planned pins. It is 0.993 (median 0.994, 10th to 90th percentile 0.991 to
1.001). DETOUR_FACTOR in anglerfish/estimate.py was set to it.

Set_layer_rc takes kohm/um and fF/um in these sessions. The Liberty units are
kohm, fF and um, and `report_net clk_core_south` on the cluster_a2
floorplan gives 69.78 fF of wire with setRC.tcl and 47.16 fF with the fitted
file on top, as 366 um of M2 at 0.1845 and 0.1227 fF/um would
(build/dev_rcfit/units.log).

## 2. Clock entry load

The block flow builds its tree from a BUFx12_ASAP7_75t_L (first of
CTS_BUF_LIST) near the core centre and routes it on M5 (flow/blocks/rc.tcl).
The modelled load of a master's clock pin is the Manhattan distance from the
pin to the centre of the master, times the M5 capacitance, plus the input
capacitance of that cell at the corner. The export writes copies of the
views with this load into its scratch folder.

The model is set against the built views of cluster_r in the next table
(slow corner, fF). Those blocks stop at global route, where the block's own
parasitics use setRC.tcl, so the model is given with both M5 values.

| master | pin to centre (um) | model, fitted M5 | model, setRC.tcl M5 | built view |
|---|---|---|---|---|
| core | 63.9 | 10.28 | 12.13 | 13.71 |
| l2slice | 67.8 | 10.84 | 12.80 | 12.34 |
| hub | 47.7 | 7.97 | 9.35 | 9.69 |

With setRC.tcl the model is within 12% of every built view. The export uses
the fitted M5 value, because the judged blocks of cluster_a2 run to detail
route and are extracted with OpenRCX. The export of cluster_a2 applied
12.6 fF (core), 9.1 fF (l2slice) and 11.9 fF (hub) at the slow corner.
The seed-1 built views give 8.9, 7.2 and 9.2 fF, so the model is 26 to 42%
high there. That comparison was made for this record only.

## 3. Clock latency on cluster_a2

The table gives the late rise latency at each partition clock pin, export
minus the judged seed-1 baseline (build/cluster_a2/p850/baseline-s1/judge/judge.json),
in ps. Before is build/cluster_a2/p850/tool/floorplan.json, after is
build/dev_rcfit/a2tool/floorplan.json. The row "RC only" is an export with
the fitted layers and the floorplan views unchanged (build/dev_rcfit/a2tool_rconly).

| corner, mode | export | u_core0 | u_core1 | u_core2 | u_core3 | u_hub | u_slice0 | u_slice1 | u_slice2 | u_slice3 |
|---|---|---|---|---|---|---|---|---|---|---|
| slow, func | before | 114.5 | 107.8 | 88.1 | 67.5 | 32.4 | 45.2 | 34.8 | 40.0 | 30.9 |
| slow, func | RC only | -27.0 | -32.9 | -43.8 | -63.6 | -46.6 | -34.6 | -46.7 | -41.6 | -50.3 |
| slow, func | after | 30.0 | 23.8 | 13.9 | -6.5 | -18.4 | -11.5 | -15.5 | -19.4 | -28.5 |
| slow, half | before | 114.5 | 107.8 | 88.1 | 67.5 | 37.1 | 49.8 | 39.4 | 44.5 | 35.4 |
| slow, half | after | 30.0 | 23.8 | 13.9 | -6.5 | -15.5 | -8.6 | -12.7 | -16.6 | -25.7 |
| fast, func | before | 94.1 | 87.7 | 72.3 | 52.4 | 21.9 | 34.0 | 24.3 | 23.3 | 14.7 |
| fast, func | RC only | -27.9 | -33.6 | -41.1 | -60.3 | -36.3 | -24.9 | -36.2 | -37.5 | -45.7 |
| fast, func | after | 25.7 | 19.7 | 13.0 | -6.8 | -13.1 | -6.3 | -10.3 | -17.7 | -26.3 |
| fast, half | before | 94.1 | 87.7 | 72.3 | 52.4 | 23.9 | 36.0 | 26.3 | 25.4 | 16.7 |
| fast, half | after | 25.7 | 19.7 | 13.0 | -6.8 | -11.7 | -5.0 | -8.9 | -16.4 | -25.0 |

The early latencies move the same way, to within 2 ps of the late
differences. The largest difference falls from 114.5 to 30.0 ps. The spread
between the core pins (36.5 ps) is left, because the routed `clk_core_north`
takes M4 where the guides have M2 (run 15). The judge's reference point at
the first leaf loads, 3.0 to 6.7 ps beyond the pin, is not added. The top's
own registers follow (slow, func, late, export against judge).

| pin | before | after | judge |
|---|---|---|---|
| u_div_reg/CLK | 95.7 | 58.1 | 73.0 |
| u_sync_core_q0/CLK | 297.7 | 250.5 | 258.7 |
| u_sync_uncore_q0/CLK | 390.9 | 328.4 | 341.4 |

## 4. Flight times on cluster_a2

The judge of baseline-s1 was run again with the new flight.json and
floorplan.json into build/dev_rcfit/judge-s1. The bar is missed by more
than before, as the next table shows (sinks within 10% of the underated
extracted delay).

| corner | before | after |
|---|---|---|
| slow | 429 of 3256 (0.132) | 253 of 3256 (0.078) |
| fast | 452 of 3256 (0.139) | 299 of 3256 (0.092) |

The judge's bins by length are given below as within / sinks (slow). No
estimated net carries hold buffers, so the hold bin holds every sink. The
bins move slightly after, because the detour factor shortens every tree.

| length (um) | before | after |
|---|---|---|
| 0-50 | 258 / 1621 | 153 / 1666 |
| 50-100 | 169 / 1573 | 98 / 1536 |
| 100-150 | 0 / 29 | 1 / 23 |
| 150-200 | 2 / 16 | 1 / 14 |
| 200 and more | 0 / 17 | 0 / 17 |

The wire RC is not what keeps the flight estimate off. Of the 3256 sinks,
1152 have an extracted pin-to-pin delay above 30 ps at the slow corner
(median miss -98 ps before, -104 ps after), far more than the wire alone
gives. The routed top presumably has repair or hold cells on these paths,
which the floorplan estimate does not model. This was not traced. On the 2104 other sinks the median
error was -4% before and is -31% after, within 10% for 20.2% and 11.9% of
them. The estimator loads every partition sink with a BUFx4 input
(0.51 fF), while the seed-1 views give median input pins of 0.74 fF (core)
and 1.36 to 1.37 fF (l2slice, hub). With the lower fitted wire
capacitance that missing pin load weighs more. Neither was changed here,
because both would be fitted on cluster_a2.

## 5. Partition input loads

A second fit gives every partition input pin the median input capacitance of
its master's built view on cluster_r (flow/estimator/fit_pins.py into
flow/estimator/pin_loads.txt, configuration key `pin_loads`): 0.90 fF
(core), 1.33 fF (hub) and 1.01 fF (l2slice) at slow, in place of the
buffer cell's 0.51 fF. Judged again on baseline-s1 with the export of
commit `dc09a60` and these loads (build/dev_hold/judge-s1), the flight bar
reads as follows.

| corner | fitted RC | fitted RC and pin loads |
|---|---|---|
| slow | 7.8% | 13.3% |
| fast | 9.2% | 14.7% |

The 2104 plain-wire sinks still come out low, by a median of 0.9 ps on a
median extracted delay of 5.5 ps (-20%). The 1152 sinks above 30 ps were
traced in the routed top of baseline-s1: 880 are driven by a BUFx4 that the
top's repair_design inserted at the partition output (`wire` instances, on
nets of about 58 um, for example `u_core3/req_addr_o[6]` to
`u_slice3/req_addr_i[6]`), 262 by a hold buffer (HB1xp67), and 10 by other
buffers. The estimator models partition outputs as the buffer cell, so it
never sees the slew that makes the top buffer a weak block output. Both
would need the blocks' own output drivers, which are known only once a
round has been built.

## 6. Repair decided on the top flow's wire model

The top's repair_design places on `set_wire_rc -signal` over M4 and M5 with
the platform's RC, so a third trial let the estimator decide its repeaters
on that model (the mean platform RC of the two layers, no vias) and time
them on the fitted RC. It planned 362 repeaters where the fitted RC gave 40,
and the flight bar stayed at 13.3% (slow) and 14.7% (fast) on baseline-s1
(build/dev_hold/judge-s1b). The change was not kept.

The round-0 top of run 17, timed before its repair on the same model with
a 100 ps limit, has 2,752 slew violators. Apart from the divider, reset and
phase nets (up to 2,545 ps), they sit at 101 to 105 ps on partition pins,
most on the hub's and slices' response buses, for example:

    u_hub/fwd_rsp_data_o[0]          100.00  104.49   -4.49 (VIOLATED)
    u_slice2/fwd_rsp_data_i[14]      100.00  104.57   -4.57 (VIOLATED)

A block's own output stage sets these slews, and the estimator drives every
partition net with its buffer cell. The top flow's 3,000 to 3,500 repair
buffers therefore come from the blocks as built, which the floorplan
estimate cannot see. Three attempts have been made on the flight bar (the
fitted RC, the fitted pin loads, the top's wire model for repair), and its
best figure is 13.3% at slow and 14.7% at fast against 90%.

## 7. Commands

    python3 flow/estimator/fit_rc.py --config configs/cluster_r.toml \
        --topviews build/cluster_r/p1200/round0/topviews \
        --floorplan build/cluster_r/p1200/tool/floorplan.json --out flow/estimator/layer_rc.tcl
    CLK_CORE_PERIOD=850 ANGLERFISH_JOBS=3 anglerfish export --config configs/cluster_a2.toml \
        --work build/dev_rcfit/a2tool --odb build/cluster_a2/floorplan/floorplan.odb \
        --guides build/cluster_a2/floorplan/floorplan.guide --views build/cluster_a2/floorplan/views
    anglerfish estimate --config configs/cluster_a2.toml --work build/dev_rcfit/a2tool
    python3 flow/judge/judge.py run --config configs/cluster_a2.toml \
        --variant-dir build/cluster_a2/p850/baseline-s1 --out build/dev_rcfit/judge-s1 \
        --flight build/dev_rcfit/a2tool/flight.json --floorplan build/dev_rcfit/a2tool/floorplan.json --jobs 3

The RC-only export used a copy of configs/cluster_a2.toml without
`clock_entry` (build/dev_rcfit/a2_rconly.toml).

## 8. Not checked

- flow/estimator is not among the frozen folders. The A2 manifest was
  written again for the new configuration keys.
- The top flow (flow/top/session.tcl, balance.tcl) still uses setRC.tcl, so
  the chain lengths at the clock root were balanced on the old values. No
  floorplan or clock report was rebuilt.
- The flight estimate was not judged on cluster_r, where the fit was made.
- The fit uses the slow SPEF only, which holds the same parasitics as the
  fast one. cluster_r has no net longer than 200 um, while cluster_a2 has
  crossing nets of 400 to 600 um and clock nets of about 370 um.
- Seeds 2 and 3 were not compared. The "before" export was taken from the
  stored floorplan.json, which matches run 15, and not run again.
