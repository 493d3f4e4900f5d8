# Run 35: the chip rebuilt for the reset fix and cause 0

Two faults of the test chip's RTL were mended, and both change masters
that were laid out, so A2 is built again from an empty build.

- A reset of one domain alone raced its running partner. The top's
  synchronizers were cleared by their own pin, and every master cleared its
  reset register at once, so a pin that fell within the path delay before
  an uncore edge was seen by one side of a channel and not by the other.
  The slice's `home_pending_q` and the hub's forward slot could decide the
  same transfer differently (a restarted core then took an I/O reply as
  its first fetch), and the core's bus state machine could end a request
  as done without an error.
- A jal, jalr or taken branch to a target with bit 1 set did not trap.

## 1. Two steps of the fix

The first step (`bd9a4f7`) made each synchronizer sample its pin through
both stages, with the immediate clear kept for a chip reset only (both
pins low, `div_rst_n`). The masters still cleared their reset registers
through the clear pin, from the synchronizer outputs.

`make full` on `565a17c` (that step and its manifest) was started at 11:45
in a clean clone. Beside it, `.ci/run` of `b430e29` passed (650 unit tests,
every bench, 8 of 8 planted faults, the reduced loop and its invariant
check, 43.8 min beside the full run). Its judged reduced chip was then timed
by hand at its own period (1200 ps, `CLK_CORE_PERIOD`) with
`sta_preset_clear_arcs_enabled`, which OpenSTA leaves off, from the second
stage of each synchronizer, in func at slow with the judge's derate:

    Startpoint: u_sync_core_q1 (clk_core)
     317.3 v u_sync_core_q1/QN
     591.5 v wire585/Y               (five top buffers)
     623.7 v u_core0/hold2600/Y      (ten hold buffers in the core)
    1000.8 ^ u_core0/rst_q$_DFFE_PN0P_/QN
    1572.1 ^ u_core0/mem_pc[16]$_DFFE_PP_/D
     -32.0   slack (VIOLATED)

The same start missed by -62.3 ps at the hub's `fwd_q`, through the core's
`req_valid_o`. The core's hold repair had padded the reset input to meet
the removal check of the clear pin, and no tool timed the step through the
clear arc to the gates. A late gate reaches some of a partner's registers
before the edge and others after it, which is the split that the fix was
for. The commit message of `90a9d27` gives -148.4 and -77.3 ps for two
such paths; those were timed at the default 850 ps, not at the reduced
chip's period, and at 1200 ps the same two paths meet with +201.6 and
+272.7 ps. The full run was stopped at 12:43, before any stage past the
slice flows, and its results were not used.

The second step (`90a9d27`) removed every asynchronous control from the
masters. Each reset register is a plain flop loaded from its pin, and the
logic and the port gates take `run = rst_ni & run_q`. Assertion follows
the synchronizer output, which changes at a clock edge in a reset of one
domain and at once in a chip reset, so each step to a partner register is
an ordinary timed path, and chip port valids stay 0 before any clock edge.

## 2. Checks of the RTL

| check | on the RTL before the fix (`1acef16`) | on `bd9a4f7` | on `90a9d27` |
|---|---|---|---|
| `tb/chip/reset_domains.py`, cluster_r / cluster_a2 | 27 / 108 violations | see section 5 | 0 / 0 |
| `core_jalign.S`, func and half, MUL 1 and 0 | fails at check 10 | passes | passes |
| core bench, 16 programs x 2 modes | 14 of 16 | 16 of 16 | 16 of 16 |
| chip benches, a2 / r | 120 / 120 | 120 / 120 | 120 / 120 |

The reduced chip of `.ci/run` of `8abfa98` (the RTL of `90a9d27`; 680
unit tests, every bench, 8 of 8 planted faults and the reduced loop with
its invariant check passed, 45.3 min beside the full run) was timed the
same way. Every path from the four synchronizers now ends at a D pin or an
SRAM input and meets, with or without the clear arcs enabled, as the
following table gives (func, worst of each synchronizer, ps).

| synchronizer | setup, slow | endpoint | hold, fast | endpoint |
|---|---|---|---|---|
| `u_sync_core_q1` | +75.7 | `u_slice0/mb_ctl/we_in` | +81.1 | `u_core0/u_dcache.state_q[3]` |
| `u_sync_uncore_q1` | +94.1 | `u_slice0/mb_ctl/wd_in[18]` | +35.8 | `u_slice0/state_q[1]` |
| `u_sync_core_uc_q1` | +378.9 | `u_hub/fwd_q[0][58]` | +49.6 | `u_slice0/core_run_q` |
| `u_sync_uc_core_q1` | +128.8 | `u_slice0/mb_ctl/we_in` | +51.0 | `u_core0/uc_run_q` |

The +75.7 ps is also the judge's worst boundary setup slack of that chip,
so the reset inputs, which now reach every register of a master through
its `run` gate, are the reduced chip's most critical crossing paths.

## 3. make full on `5f50e5e`

`make full` was started at 12:58 in a clean clone of `5f50e5e` with an
empty build, the package installed from the clone into a virtual
environment of its own. The floorplan DEF is that of the first step (the
masters' pins did not change). The `.ci/run` of `8abfa98` ran beside it
for its first 45 minutes.

The run stopped at 15:17 with `make: *** [Makefile:57: full] Error 1`:
baseline seed 3's hub failed global route after its timing repair.

    [INFO RSZ-0094] Found 1622 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1168 instances: 262 up, 0 up match, 0 down, 906 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [ERROR GRT-0116] Global routing finished with congestion.

Baseline seeds 1 and 2, round 0 and their judges had finished. The judged
figures are given in the following table (flat, 850 ps, 5% derate).

| figure | seed 1 | seed 2 | round 0 |
|---|---|---|---|
| boundary setup TNS, func / half, slow (ps) | -26,960.3 / -25,112.3 | -6,868.9 / -6,678.5 | 0 / -136.1 |
| boundary hold violations, func / half, fast | 25 / 36 | 107 / 119 | 3 / 3 (worst -10.7 ps) |
| internal setup TNS, slow (ps) | -26,510.3 | -25,024.0 | -34.4 |
| internal hold TNS, fast (ps) | -1,075.3 | -947.4 | 0 |
| standard-cell area (um2) | 18,781.9 | 18,832.7 | 18,413.1 |
| slew violations, slow / fast | 23 / 6 | 75 / 6 | 42 / 1 |
| flight within 10%, slow / fast | 15.9% / 17.7% | 15.7% / 17.2% | 15.5% / 17.1% |

The baselines are far worse than those of runs/34 (-496.4 and -363.1 ps
func boundary setup TNS for seeds 1 and 2). Of seed 1's 332 func boundary
setup misses, 299 end at the hub's forward slot (`fwd_q`, `fwd_target_q`,
`fwd_wait_q`, `fwd_busy_q`), on paths from the two synchronizers on
`clk_core` (`u_sync_core_q1`, `u_sync_uc_core_q1`) through the core's
`req_valid_o` gate and the slice's forward arc, four partitions in one
cycle. The `run` gate made
that path combinational, where the core used to gate `req_valid` with a
register. The fixed split gives the hub a small share of it, and the hub's
block report of seed 1 shows -121,708 ps of setup TNS before assembly. In
seed 3 the repair of those endpoints overflowed the hub's routing.

Round 0 shares the time as the budget plans it. Its chip has no func
boundary setup loss (worst +24.1 ps), -136.1 ps in half on six paths from
the hub's `irq_q` and `run_q` through `sb_irq` into the core's CSR write
data (`sb_status_o[0]`, `mcycle[0]`, `mcause[0]`, -37.3 ps worst), three
boundary hold misses in each mode from `u_sync_uncore_q1` into the hub
(`reg_err_q`, -10.7 ps, and two of about -1 ps), and -34.4 ps of internal
setup on the muldiv's `part_high_q[41]` in each core. The repeater map of
baseline seed 1 (left) and round 0 (right) is
35-baseline1-round0-a2-placement.png.

`judge.py compare` of round 0 against seeds 1 and 2 alone (not the bars
of the plan, which take three seeds) meets the setup, internal, slew and
area rows and misses boundary hold (6 against 0) and the flight estimate.

The DR-01 check, which `make full` runs on the last round only, was run
by hand on round 0 (`anglerfish harvest` of its three masters, then
`flow/judge/invariants.py run` with the arguments that `run.py` gives). It
fails in half at slow on two paths that met their shares in the harvest:

    frame         paths  timed    met    worst  breach  budget  judge  known
    func.slow      3663   3663   3509     24.1       0       0      0      0
    half.slow      3667   3667   3454    -37.3       2       0      0      0
      breach    -37.3  u_hub/sb_irq_o[0] > u_core0/sb_irq_i
      breach    -18.2  u_hub/sb_irq_o[2] > u_core2/sb_irq_i

Round 0 is budgeted on the floorplan's clock latencies, which lie up to
about 30 ps from the built ones (known issue 2), of the size of these
misses, but the cause was not traced.

Sign-off placement, routing and equiv pass on round 0's three masters,
each run with `signoff run --only placement,routing,equiv` and its own
`--out` (three runs, each `3 passed`).

## 4. Not checked
- Baseline seed 3, the three-seed means and spread, the bars of round 0,
  rounds 1 to 3 and the DR-01 check were not reached, because baseline
  seed 3's hub failed to route.
- Sign-off was run on round 0's masters only, and on placement, routing
  and equiv only.
- No bench delays the partition nets. The races are shown by the
  structural check (`tb/chip/reset_domains.py`) and the timing above, not
  by simulation.
