# Run 22: fast-corner hold of the reduced configuration traced through its views

The reduced configuration (cluster_r at 1,200 ps, built for run 21) was
judged flat with 59 boundary hold violations at the fast corner in mode func
(WNS -40.7 ps, TNS -1,521.2 ps). Its blocks stop at global route, its top is
routed and extracted, and its block SDCs were written before the reference
skew was taken per corner. The violating paths and the reset inputs of the
core were timed again in the budget's frame, in the blocks' own sessions, in
the top flow's sessions and in the flat chip. No database, SDC or tool file
of the build was changed.

All figures are at the fast corner in mode func, in ps, with the 5% derate
unless a table says otherwise. The budget's latencies and shares are without
derate, as budget.json holds them.

## 1. Sessions

Four kinds of session were run on build/cluster_r/p1200/round0, one at a
time or two together.

| view | tool | design and constraints |
|---|---|---|
| flat | sta | the judge's own job file (judge/timing.func.fast.job.tcl), loaded as judge.tcl loads it |
| block | openroad | blocks/MASTER/.../5_1_grt.odb, rc.tcl, global-route parasitics, sdc/MASTER.sdc read with `::clock_tree_built` set, corners `slow fast` as the block flow loads them, or `fast` alone |
| top | openroad | top/results/3_place.odb or 4_repair.odb with placement estimates as repair.tcl makes them, or 6_final.odb with topviews/cluster_r.fast.spef, the block .lib views of views/, `read_flow_constraints` of session.tcl, half_sel held at 0 |
| geometry | openroad | top/results/6_final.odb alone |

The commands were of the following form, each with a report script that
names its pins.

```
JUDGE_JOB=round0/judge/timing.func.fast.job.tcl REPORT=g1_flat.tcl sta -no_init -no_splash -exit flat.tcl
CORNERS="slow fast" ODB=round0/blocks/l2slice/results/asap7/l2slice/base/5_1_grt.odb \
    SDC=round0/sdc/l2slice.sdc REPORT=g1_block.tcl openroad -no_init -no_splash -exit block.tcl
CORNERS="fast" ODB=... SDC=... REPORT=g1_block.tcl openroad -no_init -no_splash -exit block.tcl
ODB=round0/top/results/4_repair.odb SPEF= REPORT=top_all.tcl openroad -no_init -no_splash -exit top.tcl
ODB=round0/top/results/6_final.odb SPEF=round0/topviews/cluster_r.fast.spef REPORT=top_all.tcl \
    openroad -no_init -no_splash -exit top.tcl
```

The reports are `report_checks -path_delay min -format full_clock_expanded`
on single pins and `find_timing_paths -path_delay min` for the slack of
every violating bit. The flat session gives the judge's slack at each pin
reported here (-40.7, -30.3 and -11.4 ps on the write pins, +158.4 and
+92.8 ps on the reset removals).

## 2. Write ports of the miss buffer

All 59 violations have one launching and one capturing partition. They are
launched by the bus request registers of the core (`u_bus.req_*_o`) and
captured at the write-data pins (`wd_in`) of the slice's two miss-buffer
SRAMs. They fall into four groups by slice input. The worst slack of each
group in each view is given in the following table. Block figures are taken
at the SRAM pin, and top figures at the slice input, where the .lib view
holds the check. The worst bit of a group need not be the same in every
column.

| slice input | SRAM | bits | flat judge | slice as built | slice, fast alone | top before hold repair | top after hold repair | top final |
|---|---|---|---|---|---|---|---|---|
| req_addr_i | mb_ctl (64x28) | 22 | -40.7 | +20.7 | -33.5 | +7.1 | +10.4 | -23.4 |
| req_wstrb_i | mb_ctl | 4 | -39.2 | +22.0 | -32.3 | +8.4 | +11.8 | -22.1 |
| req_we_i | mb_ctl | 1 | -22.3 | +19.4 | -34.9 | +8.4 | +29.7 | -6.9 |
| req_wdata_i | mb_data (256x32) | 32 | -30.3 | +32.6 | -21.6 | +16.9 | +16.9 | -16.7 |

The budget planned these paths correctly for its frame. Each bit has a hold
need of 41.0 to 41.2 ps at the fast corner, split into about 35.5 ps for the
core's output and 5.4 to 6.1 ps for the slice's input. The slice's demand
showed a least delay of -30.6 ps to `mb_ctl/wd_in[19]`, so the budget asked
the slice for a pad of 36.0 to 36.7 ps on every one of the 59 bits
(`hold_fixes`). The slice added none. The paths reported here carry no hold
buffer between the input buffer and the SRAM.

The four groups share one cause, and they differ only in the SRAM clock. The
block flow hangs each SRAM clock pin on the nearest register leaf after the
tree. `mb_ctl/clk` went on `clknet_leaf_45_clk` 42.2 um away and
`mb_data/clk` on `clknet_leaf_34_clk` 11.4 um away (4_1_cts.log), so the
wire to `mb_ctl` alone costs 46.2 ps at the fast corner against 15.5 ps to
`mb_data`. The 27 bits captured by `mb_ctl` are therefore the worst.

### Causes, with the worst bit

The worst bit (`u_core0/u_bus.req_addr_o[21]$_DFFE_PP_` through
`u_slice0/req_addr_i[21]` to `u_slice0/mb_ctl/wd_in[19]`) is broken down in
the following two tables. In the slice's sessions, and in the budget, the
times are taken from the slice's clock port. The constraint is the SRAM's
clock arrival and hold time less the slice's own data delay from the input.

| term (derated) | budget, register capture | slice as built | slice, fast alone |
|---|---|---|---|
| data at the input | 76.8 | 152.0 | 97.7 |
| constraint | 73.5 (register insertion) | 117.0 | 117.0 |
| uncertainty less CRPR | 8.4 | 10.0 | 10.0 |
| slack | -5.1, before the 5.4 ps share | +25.0 | -29.3 |

In the top and flat sessions the times are taken from the top's uncore clock
driver `u_clk_uncore_south/Y`, and the constraint also holds the wire to the
slice's clock tree.

| term (derated) | top after hold repair | top final | flat judge |
|---|---|---|---|
| core launch clock at `u_clk_core_south/Y` | 149.1 | 116.3 | 115.1 |
| uncore capture clock at `u_clk_uncore_south/Y` | 162.1 | 161.1 | 160.5 |
| data at the slice input | 139.0 | 102.9 | 100.2 |
| constraint | 120.4 | 118.3 | 132.9 |
| uncertainty less CRPR | 7.9 | 7.9 | 7.9 |
| slack | +10.6 | -23.4 | -40.7 |

Three faults add up to the flat figure.

1. **The slice repaired on a view 54.3 ps too optimistic.** With both corners
   loaded the SDC picked `valid_q[0][16]$_DFF_P_/CLK` and took back a skew of
   65.6 ps, and with the fast corner alone it picked
   `core_rst_q$_DFF_PN0_/CLK` with 12.5 ps. The input's `-min` became 70.5 ps
   in place of 17.4 ps. Every one of the 59 bits moved by 54.2 to 54.3 ps
   between the two sessions. As built, the least slack was +19.4 ps, above
   the flow's 10 ps hold margin, so the 36 ps pads were never inserted. This
   is the fault since corrected in the block SDC writer.
2. **The top flow repaired on a launch clock 33 ps late.** The placement
   estimate of the clock net from `u_clk_core_root/Y` to `u_clk_core_south/A`
   gave 42.0 ps where extraction gives 20.9 ps, and the core's clock pin
   arrived at 154.1 ps in place of 121.0 ps. The capture clock moved by 3.1
   ps only. The top saw +10.6 ps on this bit before and after its hold
   repair. The repair padded the five bits of the group that were below the
   10 ps margin at placement (`req_addr_i[15]`, `[17]` and `[23]`,
   `req_we_i`, `req_wstrb_i[3]`) by about 20.4 ps each, and all five still
   fail in the flat chip. After routing the same view reads -23.4 ps. Over
   the 59 bits the drop from repair to final is 31.5 to 37.8 ps (33.7 ps
   mean).
3. **The final top and the slice's own view both read better than the chip.**
   The top's final view is 13.0 to 17.8 ps (15.3 ps mean) above the flat
   slack. At the worst bit 14.6 ps of the 17.3 ps lies in the slice's
   constraint. The .lib view gives a hold constraint of 107.9 ps, which with
   the top's 10.4 ps wire makes 118.3 ps, while the flat chip gives 132.9 ps.
   Taken without derate the flat terms sum to 121.6 ps, so most of the gap
   is the derate that the flat chip applies inside the slice and the view
   does not carry. The launch side differs by 3.3 ps, and the capture clock
   by 0.6 ps the other way. The slice's fast-alone
   view is 11.4 ps above the flat slack at this bit, because its input delay
   is tied to the reference register. That register's insertion, 91.5 ps
   late at the fast corner (87.2 ps underated), exceeds the 70.0 ps
   estimate, and the SDC moves the data with it while the chip's launch does
   not. Over the 59 bits the fast-alone view lies between 14.7 ps below and
   11.7 ps above the flat slack.

The budget's latencies for the path compare to the flat chip as follows
(underated). The flat figures are the early launch and the late capture
arrivals of the worst bit.

| latency (underated) | budget | flat judge |
|---|---|---|
| launch at `u_core0/clk`, early | 128.9 | 133.9 |
| core insertion to the launching register | 87.5 | 89.2 |
| core output delay (share) | 35.7 | 49.9 |
| top net `core_req_addr[21]` | 1.1 | 1.5 |
| capture at `u_slice0/clk`, late | 155.9 | 169.9 |
| slice insertion, register mean | 70.0 | 87.2 (reference register, slice session) |
| slice insertion to `mb_ctl/clk` |  | 131.4 |
| slice insertion to `mb_data/clk` |  | 104.6 |

## 3. Reset inputs of the core

The path `u_sync_core_q1/QN` to `u_core0/rst_ni` ends at the removal check of
`u_core0/rst_q$_DFFE_PN0P_`. The budget planned a top net of 20.9 ps (flight
estimate over 143.7 um, no repeaters) and asked the core for 102.4 ps of
delay, written as a pad of 112.7 ps and a `-min` of -87.3 ps plus the skew.
The top flow's placement step (`repair_design -max_wire_length 200`) had
already put twelve BUFx4 repeaters (`wire1036` to `wire1047`) on
`core_rst_n`, which is 148.7 um long through them. The net takes 211.5 ps
derated in the flat chip (222.8 ps in the judge's flight report), about
200 ps more than planned. The top's hold repair added no cell to it, and the
top holds 29 hold cells in all, none on this net.

The budget's frame against the flat chip is given in the following table
(underated).

| term (underated) | budget | flat judge |
|---|---|---|
| launch at `u_sync_core_q1/CLK`, early | 92.9 | 97.6 |
| clock to QN of `u_sync_core_q1` | 29.3 | 44.9 |
| top net `core_rst_n` | 20.9 | 222.6 |
| capture at `u_core0/clk`, late | 131.6 | 136.4 |
| core insertion to `rst_q`, late | 87.5 | 94.3 |
| library removal time of `rst_q` | | 18.4 |
| delay needed inside the core | 102.4 | none |

The capture side is 11.6 ps later than planned and the launch side 222 ps
later, almost all of it in the top net's repeaters. The views therefore part
at the top net, and the latencies agree to within 12 ps. The core's fast .lib
view holds a removal constraint of 42.1 ps on `rst_ni`. It was written after
the core had inserted five hold buffers (61.5 ps) on the input, so it
includes them.

The slack of the two reset inputs in each view is given in the following
table.

| view | rst_ni | uc_rst_ni |
|---|---|---|
| core as built, both corners (skew 75.8 ps) | +25.1 | +19.3 |
| core, fast alone (skew 13.2 ps) | -37.5 | -43.4 |
| top before hold repair (3_place) | +146.3 | +74.4 |
| top after hold repair (4_repair) | +146.3 | +74.4 |
| top final (6_final, extracted) | +167.3 | +102.0 |
| flat judge, with the core's hold buffers | +158.4 | +92.8 |
| flat, without them (run 21) | +96.9 | +26.1 |

`uncore_rst_core_n` was planned at 10.5 ps over 96.2 um and carries eight
repeaters (`wire1028` to `wire1035`), 150.0 ps in the judge's flight report.
The core's 61.5 ps of buffers on `rst_ni` and 66.7 ps on `uc_rst_ni` (run 21) answer
a need that exists only in the budget's frame, which never saw the
repeaters.

## 4. Not checked and noticed

* The block SDCs of the corrected writer were not written or timed. The
  fast-alone session stands in for them, and its reference register differs
  from the one the both-corner session picks.
* The slow corner (33 boundary hold misses) and mode half (59 at fast, 46 at
  slow) were not traced.
* Why repair_design put twelve repeaters on a 148.7 um net was not examined.
  The place log reports 1,362 buffers in 535 nets for slew. The flight
  estimate matches 151 of 826 sinks within 10%.
* The top's final stage reports -23.4 ps at `u_slice0/req_addr_i[21]` and
  routes no further repair, so the miss went to sign-off as the flow allows.
* How write_timing_model treats the derate in the block views was not
  checked. The derate as the cause of the final top's optimism rests on the
  underated sum given above.
* The hold buffers of the slice were looked for only on the reported paths.
