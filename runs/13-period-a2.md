# Run 13: period of arrangement A2

Arrangement A2 is arrangement A with the changes of runs 11 and 12: resets
registered at every partition port, the top clock from one root beside the
hub, the memory and I/O port on the forwarded uncore clock, and the smaller
hub and slice. Its fixed-split baseline was built at two candidate periods,
850 and 1000 ps, side by side from one top floorplan, with placement seed 1,
and judged flat (slow and fast corners, 5% derate, both modes).

    python3 flow/run.py baseline --arrangement cluster_a2 --period 850 --seeds 3 --cores 3
    python3 flow/run.py baseline --arrangement cluster_a2 --period 1000 --seeds 1 --cores 3

## Candidates

The seed-1 figures of each candidate are given in the following table (ps,
slow corner for setup). The worse mode sets the rule of specification
section 10.

| period | boundary WNS func | boundary WNS half | worse, % of period | boundary TNS func / half | internal setup TNS | boundary hold misses, fast func / half |
|---|---|---|---|---|---|---|
| 850 | -72.3 | -48.3 | 8.5% | -9,168.3 / -732.5 | -181.3 | 18 / 41 |
| 1000 | -47.8 | -54.3 | 5.4% | -246.1 / -1,324.9 | -164.0 | 3 / 11 |

Both candidates lie inside the window of 5 to 10%. At 1000 ps the figure is
4.3 ps above the lower edge, within half of arrangement A's WNS spread
(15.8 ps), so it would have needed all three seeds first. 850 ps is the
shorter period and lies 12.7 ps inside the upper edge, so it is kept, and
the core clock stays at 850 ps, 21 ps above the core's limit of about
829 ps. Its three-seed mean is in run 14.

## Where the WNS lies

At 850 ps the worst boundary paths are the memory read inputs into the hub
in mode func (376 endpoints, TNS -8,727.4 ps, WNS -72.3 ps):

    u_hub <- u_hub,top  setup  n= 376  wns= -72.3  tns= -8727.4
    u_core0 <- u_core0,top,u_hub  setup  n= 6  wns= -43.7
    u_core2 <- u_core2,top  recovery  n= 1  wns= -45.8

The chip input delay against the forwarded clock is 340 ps (specification
section 6.9), and the fixed split gives the hub's input 45% of the period
less uncertainty (373.5 ps). That leaves 116.5 ps for the top net and for
the forwarded clock, which reaches ``uc_clk_o`` after the hub's
clock pin (210 ps at the slow corner in the floorplan's estimate), so every input arrives that much later.
The fixed split does not see that latency, so this is its over-commitment
of an I/O path and belongs to the baseline. In mode half the same inputs have 1,700 ps and
meet. At 1000 ps the worst paths are sideband paths from the hub through
the top into the cores (-47.8 and -54.3 ps).

## Failed or unchecked

The seed-2 and seed-3 hubs at 850 ps first stopped in global route with 7
and 2 units of overflow (GRT-0116), which the placement jitter caused at
the hub's new outline of run 12. Letting global route end with overflow
did not serve, because the incremental route after repair stopped on the
same congestion. The full-size hub's global route now runs at a layer
adjustment of 20% in place of the platform's 25% (flow/blocks/hub.mk), and
all three hubs at 850 ps were built again from global route on, seed 1
included, so that the seeds differ only in placement. Their first global
routes then had no overflow. The seed-1 figures above are those of the
first seed-1 hub, and run 14 gives the rebuilt ones. Seeds 2 and 3 at 1000 ps were started and
stopped once 850 ps was kept.

Block flows ran 12 at a time on 15 cores, three cores each. Wall times:
core 82 to 91 min at 850 ps and 59 min at 1000 ps, hub 64 to 72 min, slice
23 to 26 min, top 12 min and judge 1.5 to 2.2 min.
