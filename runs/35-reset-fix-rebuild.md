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
masters' pins did not change).

## 4. Not checked
- At the time of writing no round of `5f50e5e` had been judged, and no
  sign-off had been run on its masters.
- No bench delays the partition nets. The races are shown by the
  structural check (`tb/chip/reset_domains.py`) and the timing above, not
  by simulation.
