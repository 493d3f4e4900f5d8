# Run 02: the first top floorplan with real block views

The first top floorplan of arrangement A built on the real floorplan-stage
block views gave clock-plan latencies of 2.5 to 4.8 ns at the partition clock
pins, and the balance step wanted up to 7 ns at a core pin:

    balance core0                      0 cells,  7001.0 ps for  2628.8
    balance registers                 60 cells,  2339.8 ps for  2628.8

The cause was the floorplan-stage timing model. Before the block's clock tree
exists every register hangs on the clock port, so the model gave the port
332 fF (l2slice, reduced). The top's tree then drove that load from a single
buffer. The balance chains also drove all the top registers from one net, which
moved the uncore reset synchronizers onto the core clock.

Fix: the floorplan views insert one root clock buffer at the block's clock
port before the model is written (the port then shows 1.2 fF), and the
balance step builds one chain per clock net. After the fix:

| pin | slow late (ps) | fast late (ps) |
|---|---|---|
| u_core0/clk | 939.2 | 573.8 |
| u_core1/clk | 998.0 | 624.9 |
| u_slice0/clk | 944.1 | 617.2 |
| u_slice1/clk | 1107.4 | 746.6 |
| u_hub/clk | 1094.9 | 734.0 |

The budget of round 0 was first derived from the broken plan and had 17,696
unmet entries, 6,080 of them for clock-latency mismatch. It was discarded and
derived again from the fixed plan (1,418 unmet entries). The baseline SDCs do
not use the plan's latencies and were the same before and after.

Still open: the plan's latency is near 950 ps at an 850 ps period, because
the clock enters at the die edge and the uncore clock passes the mux and its
balance chain. The derate on that much clock is about 48 ps a side.
