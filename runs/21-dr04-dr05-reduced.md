# Run 21: review checks DR-04 and DR-05 on the reduced configuration

The reduced configuration (cluster_r at 1,200 ps) was built by
`make reduced REDUCED_CORES=3`: floorplan, round-0 budget, the three block
flows to global route, top assembly, the flat judge, harvest and rebudget.
The block flows repair and write views at both corners, and the judge reads
the global-route views, so both checks ran on this build as it stands and no
block stage was run again. Every database of the build was kept
(build/cluster_r/p1200/round0/blocks/MASTER/results/asap7/MASTER/base/).

Both checks are made by flow/judge/dr_checks.py, which writes an OpenROAD or
OpenSTA job for flow/judge/dr_checks.tcl, reads back a line report and
decides. A missing file, a failed or timed-out session, a line out of form or
a report without its end line ends the check as a failure with status 2.

## 1. Checks

The two checks are defined as follows.

| check | measurement | fails when |
|---|---|---|
| DR-04 | Each port bit of the slice is timed at the slow corner on its global-route database (5_1_grt.odb) with the round-0 l2slice.sdc, once with the clock ideal and the SDC read plainly, as before the tree, and once with the clock propagated and the SDC read with `::clock_tree_built` set. Both corners are loaded, as in the block flow. | the worst setup slack of a bit moves by more than the error of the floorplan insertion estimate, the measured less the estimated mean register clock arrival at the slow corner |
| DR-05 | In the flat chip (the judge's netlists, SPEF and top SDC, both modes, both corners), every hold path through each input pin of u_core0 is taken to its endpoint, and the delay of the core's hold buffers (`hold*`) on it is subtracted from its slack. | an input carries such buffers while its least slack without them is positive at the slow corner and not negative at the fast one |

DR-04 uses one database for both timings, so that the repair done after the
tree cannot move the slack and the change is owed to the clock alone. The
estimate (112.0 ps) is that of demand/l2slice.json and the measured mean
(135.2 ps) that of the harvest, results/l2slice/slow.func.json, so the limit
is 23.2 ps.

DR-05 excuses a buffer that the fast corner needs, because the review found
needless buffers owed to the slow-corner check, and a fast-corner hold fix is
the right repair. A buffer's delay is taken from its own earliest arrivals
at A and Y, so the wire that it drives is kept in the slack without it.

The commands were the following.

```
python3 flow/judge/dr_checks.py dr04 --config configs/cluster_r.toml \
    --variant-dir build/cluster_r/p1200/round0 --work build/cluster_r/p1200/tool --out build/dr/dr04
python3 flow/judge/dr_checks.py dr05 --config configs/cluster_r.toml \
    --variant-dir build/cluster_r/p1200/round0 --out build/dr/dr05
```

The same DR-04 measurement with the slow corner alone loaded
(`--session-corners slow`, build/dr/dr04-slow-only) was made to find the
cause and is not part of the verdict.

## 2. DR-04 results

The SDC chose `valid_q[0][16]$_DFF_P_/CLK` as reference. Its clock arrives
at 124.5 ps early and 145.8 ps late at the slow corner and at 80.2 and
93.1 ps at the fast corner. The change of each port group's worst setup
slack from before to after the tree is given in the following table (ps).
A group is listed where some bit moved by 0.05 ps or more.

| ports | bits | change, both corners | outside | change, slow only | outside |
|---|---|---|---|---|---|
| in_addr_i, in_we_i, in_wstrb_i | 27 | +100.2 to +100.3 | 27 | +54.5 to +54.6 | 27 |
| mem_rsp_data_i, mem_rsp_valid_i | 129 | +60.4 to +89.7 | 129 | +14.8 to +44.0 | 112 |
| in_wdata_i, in_valid_i | 33 | +73.1 to +73.2 | 33 | +27.4 to +27.5 | 33 |
| rst_ni | 1 | +91.0 | 1 | +45.3 | 1 |
| core_rst_ni | 1 | +55.8 | 1 | +10.1 | 0 |
| mem_ready_i | 1 | +53.6 | 1 | +7.9 | 0 |
| in_ready_o, in_rsp_valid_o, mem_valid_o, mem_we_o, mem_wstrb_o | 8 | -48.1 to -46.6 | 8 | -47.0 to -45.5 | 8 |
| in_rsp_err_o | 1 | -41.0 | 1 | -40.0 | 1 |
| in_rsp_data_o | 128 | -52.9 to +1.9 | 5 | -51.8 to +2.9 | 5 |
| mem_addr_o | 22 | -46.5 to -6.4 | 8 | -45.5 to -5.4 | 8 |
| mem_wdata_o | 32 | -16.3 to -13.1 | 0 | -15.3 to -12.0 | 0 |

The other 202 input and 202 output bits are the forward channel's through
ports (`req_*_i` to `fwd_*_o`, `fwd_rsp_*_i` to `rsp_*_o`, `fwd_ready_i` to
`req_ready_o`), whose worst path is a through arc bounded by
`set_max_delay`. They moved by less than 0.05 ps. 26 ports are untimed in
both sessions: unused address and line bits of the incoming and memory
channels, `mem_rsp_err_i` and the tied `slice_id_i`.

**DR-04 fails.** 214 of 787 timed port bits (192 inputs and 22 outputs) move
by more than 23.2 ps, and every input that reaches a register gains slack
after the tree, by up to 100.3 ps.

Two causes were found.

* The skew that the SDC takes back from its input delays spans the corners.
  `budget_reference` takes the reference's latest and earliest arrivals over
  the whole session, so with both corners loaded it returns the slow late
  arrival less the fast early one, 65.6 ps, where the slow corner alone has
  21.3 ps. Each input's `-max` is therefore about 45 ps too low at the slow
  corner, and every input that reaches a register shows 45.7 ps more slack
  after the tree than with the slow corner alone. The slice's own run wrote 66.7 ps into 4_cts.sdc, so the block was
  repaired on this view.
* The SRAM clock pins, which are hung on register leaves after the tree and
  left out of the mean, and a few late register leaves lie up to about 55 ps
  from the reference. Inputs captured by the SRAMs still gain 54.6 ps, and
  outputs launched late lose up to 52.9 ps, with the slow corner alone.

## 3. DR-05 results

The core holds 336 hold buffers (330 inserted after the tree, 6 at global
route). 19 of them lie on the hold paths of three inputs, given in the
following table (ps). Hart number inputs `hart_id_i[1:0]` are tied and have
no hold path.

| input | buffers | buffer delay, fast | slack without, slow | slack without, fast | judged |
|---|---|---|---|---|---|
| rst_ni | 5 | 61.5 | +263.4 | +96.9 | needless |
| uc_rst_ni | 6 | 66.7 | +126.3 | +26.1 | needless |
| uc_phase_i | 8 | 103.1 | +115.7 | -1.6 | needed at fast |

**DR-05 fails** on `rst_ni` and `uc_rst_ni`, which carry 61.5 and 66.7 ps of
hold buffers at the fast corner that the chip needs at neither corner.

These buffers were asked for by the budget rather than by the corner check.
The round-0 budget plans hold pads of 112.7 ps on `rst_ni` and 123.1 ps on
`uc_rst_ni` (`hold_fixes`, a fast need of 102.4 ps of block delay on
`rst_ni`), and core.sdc writes them as `-min` values of -87.3 and -97.2 ps.
The corner check made the core's view of these inputs more optimistic, not
less. The core's SDC took back a skew of 73.5 ps in the block flow, against
22.5 ps at the slow corner and 13.2 ps at the fast corner alone, so the
core's fast hold slack as built reads +25.1 ps on `rst_ni` with both corners
loaded and -37.5 ps with the fast corner alone (+19.3 and -43.4 ps on
`uc_rst_ni`, +22.8 and -39.9 ps on `uc_phase_i`). These block figures come
from OpenROAD sessions on the core's 5_1_grt.odb and are not part of the
check.

## 4. Not checked and noticed

* DR-04 was measured on setup at the slow corner only, and on one database.
  The slack change from the placed database before the tree (3_place.odb) to
  global route, which repair also moves, was not measured.
* DR-05 judges only the hold buffers on the worst hold path to each endpoint
  through a core input. The other 317 buffers, on internal and SRAM paths,
  were not judged. Removing a buffer is taken as removing its cell delay, so
  the change of load on its driver is left out.
* `uc_phase_i` passes the check but carries 103.1 ps of buffers at the fast
  corner against a need of 1.6 ps (the budget planned 144.8 ps there).
* The flat judge of this build has 59 boundary hold violations at the fast
  corner in func (WNS -40.7 ps). Run 22 traced them to the skew over both
  corners, among other causes.

## 5. After the reference fix

Commit `6daf25a` takes the reference register's setup figures at the corner
where the clock arrives latest and its hold figures at the earliest. The
reduced configuration was built again from an empty build with commit
`847870f` (`make reduced REDUCED_CORES=3`, 37 min beside a full-size run),
and both checks were made on it with the same commands. Its invariant check
passed. The flat judge before and after the fix is compared in the
following table (ps).

| figure | before (`be142f4`) | after (`847870f`) |
|---|---|---|
| boundary hold, func, fast: WNS / misses | -40.7 / 59 | +22.6 / 0 |
| boundary hold, func, slow: WNS / misses | -19.8 / 33 | +90.3 / 0 |
| boundary hold, half, fast: WNS / misses | -41.9 / 59 | +22.6 / 0 |
| boundary hold, half, slow: WNS / misses | -39.2 / 46 | +90.1 / 0 |
| boundary setup WNS, func / half, slow | +122.8 / +205.9 | +121.7 / +239.9 |
| standard-cell area (um2) | 2,957.9 | 2,977.3 |
| flight within 10%, slow / fast | 17.4% / 18.3% | 18.2% / 18.9% |
| skew taken back by the slice SDC | 65.6 | 21.6 |

DR-04 still fails, on 201 of 787 bits: inputs move by up to 54.8 ps and
outputs by up to -52.5 ps, the SRAM clock pins and late leaves of the
second cause above. The insertion estimate's error is 23.6 ps.

DR-05 still fails, on one input. With its SDC read right, the core now pads
`uc_rst_ni` and `uc_phase_i` where the chip needs it at the fast corner.
`rst_ni` keeps 116.2 ps of buffers against +50.6 ps of slack without them,
because the budget plans the reset net as a plain wire that the top buffers
to about 211 ps (run 22).

    u_core0/rst_ni       10 buffers  116.2 ps  slow w/o +203.3  fast w/o +50.6  needless
    u_core0/uc_phase_i   15 buffers  183.5 ps  slow w/o  +68.4  fast w/o -42.6  needed
    u_core0/uc_rst_ni    12 buffers  132.1 ps  slow w/o  +66.5  fast w/o -19.5  needed
