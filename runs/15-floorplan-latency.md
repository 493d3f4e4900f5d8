# Run 15: floorplan clock latency against the routed chip

The export times the top floorplan (build/cluster_a2/floorplan/floorplan.odb)
on global-route parasitics and writes the latency of every partition clock
pin to build/cluster_a2/p850/tool/floorplan.json. On the seed-1 baseline
these figures are above the judged chip
(build/cluster_a2/p850/baseline-s1/judge/judge.json) at every pin. The
table below gives the late rise difference, floorplan minus judge, in ps.

| corner, mode | u_core0 | u_core1 | u_core2 | u_core3 | u_hub | u_slice0 | u_slice1 | u_slice2 | u_slice3 |
|---|---|---|---|---|---|---|---|---|---|
| slow, func | 114.5 | 107.8 | 88.1 | 67.5 | 32.4 | 45.2 | 34.8 | 40.0 | 30.9 |
| slow, half | 114.5 | 107.8 | 88.1 | 67.5 | 37.1 | 49.8 | 39.4 | 44.5 | 35.4 |
| fast, func | 94.1 | 87.7 | 72.3 | 52.4 | 21.9 | 34.0 | 24.3 | 23.3 | 14.7 |

The top's own registers show it too, although no block is involved there.
At `u_div_reg/CLK` the floorplan reads 95.7 ps and the judge 73.0 ps (slow,
func), at `u_sync_core_q0/CLK` 297.7 against 258.7 ps.

## Reference point

The judge takes the arrival at the first leaf loads inside each partition,
timing the block netlists flat, while the export stops at the partition's
clock pin. The routed top was therefore timed in sta at the pins as well,
with the baseline-s1 Liberty views and the top SPEF, without derate. The
judge's leaf figure is 3.0 to 6.7 ps above the pin, as the next table shows
(slow, func, late).

| pin | routed, at the pin | judge, at the leaf loads | difference |
|---|---|---|---|
| u_core0/clk | 366.7 | 373.2 | 6.5 |
| u_core3/clk | 390.7 | 397.4 | 6.7 |
| u_hub/clk | 390.2 | 396.2 | 6.0 |
| u_slice0/clk | 383.7 | 386.7 | 3.0 |
| u_slice3/clk | 397.3 | 400.6 | 3.3 |

The reference point thus works the other way and explains none of the
excess. Measured at the same pin, the floorplan is 121.0 ps high at
`u_core0/clk` and 48.2 ps at `u_slice0/clk`.

## Clock path, stage by stage

The routed top has the same clock cells, in the same sizes, as the
floorplan database. Repair added nothing to the clock nets and resized
nothing on them. Every stage is slower in the estimate, and most of the
difference lies in the long nets after the root and in the cells that
drive them. The table gives the late rise delay of each stage in ps (slow,
func). The floorplan column is the export's own setting (floorplan views,
platform layer RC, `estimate_parasitics -global_routing`) and reproduces
floorplan.json exactly. The routed column uses the baseline-s1 views and
the extracted top SPEF. Wire capacitance is given in fF.

| path | stage | floorplan | routed | difference | wire cap, floorplan / routed |
|---|---|---|---|---|---|
| core | net `clk_core`, port to `u_clk_root/A` | 35.2 | 22.5 | 12.7 | 29.4 / 16.4 |
| core | `u_clk_root` BUFx12 | 60.2 | 50.2 | 10.0 | |
| core | net `clk_root` | 0.3 | 0.3 | 0.0 | 0.8 / 0.3 |
| core | chain `clkbal_core_016` to `_218` (2 x BUFx4, BUFx2) | 93.5 | 91.2 | 2.3 | |
| core | `u_clk_core_root` BUFx12 | 44.0 | 41.0 | 3.0 | |
| core | net `clk_core_root` | 31.6 | 15.4 | 16.2 | 33.1 / 22.8 |
| core | `u_clk_core_south` BUFx12 | 78.9 | 57.6 | 21.3 | |
| core | net `clk_core_south` to `u_core0/clk` | 144.0 | 88.5 | 55.5 | 69.8 / 31.9 |
| core | total at `u_core0/clk` | 487.7 | 366.7 | 121.0 | |
| uncore | `clk_core` to `u_clk_mux/B1` (trunk, mux chain of 4 cells) | 227.0 | 201.2 | 25.8 | |
| uncore | `u_clk_mux` AO22x2 | 33.5 | 32.3 | 1.2 | |
| uncore | `u_clk_mux_buf` BUFx10 and its input net | 50.7 | 40.9 | 9.8 | |
| uncore | net `clk_uncore_root` | 20.4 | 17.4 | 3.0 | 33.9 / 21.9 |
| uncore | `u_clk_uncore_south` BUFx12 | 67.3 | 71.0 | -3.7 | |
| uncore | net `clk_uncore_south` to `u_slice0/clk` | 33.0 | 20.9 | 12.1 | 34.7 / 35.2 |
| uncore | total at `u_slice0/clk` | 431.9 | 383.7 | 48.2 | |

The cell rows follow the nets. The slew at `u_clk_root/A` is 111.5 ps in
the estimate against 71.3 ps routed, at `u_clk_core_south/A` 111.9 against
65.8 ps, and at `u_core0/clk` 458.9 against 285.9 ps. The first 25.8 ps
of the uncore difference are the shared trunk (22.7 ps up to
`u_clk_root/Y`) and the mux chain.

## Cause

The estimate's wire RC is too high for this top. The export sources the
platform's setRC.tcl, whose layer values come from a correlation on dense
blocks, while the routed top is extracted with OpenRCX. The long clock
nets take the same layers in both. `clk_core_south` lies on M2 for 365.9 um
in the floorplan's guides and in the routed database alike, and `clk_core`
and `clk_uncore_root` take M4 and M5 in both. For the same wires the
estimate gives 1.45 to 2.2 times the extracted capacitance, and on M2
1.5 times the resistance. Nets of the routed top that lie at least 90% on
one layer give the following values, set against setRC.tcl.

| layer | C, setRC.tcl (fF/um) | C, extracted (fF/um) | R, setRC.tcl (ohm/um) | R, extracted (ohm/um) | nets |
|---|---|---|---|---|---|
| M2 | 0.185 | 0.113 | 46.2 | 30.7 | 19 |
| M4 | 0.189 | 0.074 | 20.3 | 18.6 | 30 |

`clk_core_south` shows it most clearly. It carries about 17 kohm and 69.8 fF in
the estimate against 11.5 kohm and 31.9 fF extracted, and its net delay is
144.0 ps against 88.5 ps. The core pins sit at the ends of this 366 um M2
net, so they lose the most. The uncore pins hang on shorter forks, where
the wire capacitance nearly agrees. There the estimate's
`clk_uncore_south` runs 118 um on M2 and the routed one 112 um on M6, and
the higher resistance of M2 keeps its delay 12.1 ps above the routed one.

The floorplan views hide part of the error. Their clock pins load the top
with 1.16 fF, while the built views of baseline-s1 give 8.9 fF (core),
7.2 fF (l2slice) and 9.2 fF (hub), which includes each block's entry wire.
With the baseline-s1 views and the same estimate the floorplan would be
higher still. The next table shows the floorplan database timed in three
ways (slow, func, late, ps). The fitted RC uses the M2 and M4 values
above, M3 with the M2 capacitance, and M5 to M7 with the M4 capacitance at
the platform's resistance.

| setting | u_core0/clk | u_core3/clk | u_hub/clk | u_slice0/clk | u_slice3/clk |
|---|---|---|---|---|---|
| export (floorplan views, setRC.tcl) | 487.7 | 464.9 | 428.6 | 431.9 | 431.5 |
| baseline-s1 views, setRC.tcl | 543.0 | 520.4 | 456.4 | 454.7 | 454.0 |
| baseline-s1 views, fitted layer RC | 370.7 | 355.8 | 353.9 | 353.0 | 351.0 |
| routed top, at the pin | 366.7 | 390.7 | 390.2 | 383.7 | 397.3 |

With fitted RC and real pin loads the core pins come within 4.0 ps
(`u_core0`) and 34.9 ps (`u_core3`), and the uncore pins fall 30 to 46 ps
below the routed top. The routed `clk_core_north` takes 183.5 um of M4
where the guides have M2, and the routed uncore forks use other layers
than their guides, so no single layer RC brings every pin within 10 ps. The M3, M5 and M6
values used here were assumed, and the fit should be done on them too.

## Fix

None of the following was made.

- Give the export and the floorplan script one top layer-RC file, fitted
  per layer from an extracted routed top against its routed lengths, in
  place of the platform's setRC.tcl. The export takes its RC from
  `config.platform / "setRC.tcl"` in anglerfish/measure.py, and
  flow/top/session.tcl sources `SET_RC_TCL`, so both need a setting.
- Write the block's clock entry load into the clock pin of the floorplan
  views (7 to 9 fF against 1.16 fF). This must go in together with the RC
  change, because on its own it raises the estimate by another 22 to 56 ps.
- Add the routed offset from the clock pin to the first leaf loads (3.0
  to 6.7 ps) only if the export is to match the judge's reference point.
  It is small against the RC error.

Balance.tcl matches the branches on placement parasitics with the same
platform RC, so a changed RC also changes the chain lengths at the root.
The floorplan's own clock report should be run again after such a change.

## Commands

All sessions ran with at most 4 threads and wrote only to /tmp.

    # floorplan, as the export times it (openroad)
    read_liberty <SS kit libs> build/cluster_a2/floorplan/views/{core,hub,l2slice}.slow.lib
    read_db build/cluster_a2/floorplan/floorplan.odb
    set ::clock_tree_built 1; read_sdc constraints/cluster.sdc
    set_case_analysis 0 [get_ports half_sel]; set_propagated_clock [all_clocks]
    source /opt/orfs/flow/platforms/asap7/setRC.tcl
    estimate_parasitics -global_routing

    # routed top at the partition pins (sta)
    read_liberty <SS kit libs> build/cluster_a2/p850/baseline-s1/views/{core,hub,l2slice}.slow.lib
    read_verilog build/cluster_a2/p850/baseline-s1/topviews/cluster_a2.v; link_design cluster_a2
    read_spef build/cluster_a2/p850/baseline-s1/topviews/cluster_a2.slow.spef
    source constraints/cluster.sdc; source constraints/modes/func.sdc

In both, the stage arrivals were read with `::anglerfish::clock_arrivals`
(anglerfish/tcl/common.tcl) on every pin of the latest rising clock path,
and the nets with `report_net`. Routed lengths per layer were read from the
wires in build/cluster_a2/p850/baseline-s1/topviews/cluster_a2.odb, and the
floorplan's from floorplan.guide. The per-layer RC was fitted with a short
script that pairs those lengths with the total resistance and capacitance
of each net in the slow SPEF.

## Not checked

- Stages were compared at the slow corner in mode func only. The fast and
  half figures come from the two JSON files.
- Seeds 2 and 3 were not looked at.
- The fitted M3, M5, M6 and M7 values are assumptions, and coupling
  capacitance was counted as ground capacitance in the fit.
- Why both routes put `clk_core_south` and `clk_core_north` on M2,
  although the platform's fastroute.tcl sets the clock layers to M4-M7,
  was not examined.
- The slow SPEF holds the same parasitics as the fast one (one RCX rules
  file), so the extracted values are not corner-specific.
- No export, flow or judge was run again.
