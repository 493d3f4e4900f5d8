# Run 01: block flows on a 500 ps placeholder clock

The three masters of both arrangements were taken through the stock ORFS
flow with a placeholder SDC (clk at 500 ps, port delays at the mean register
clock arrival, 5% derate) to size the dies and find the core's limit before
the period was chosen. Full-size core and hub were stopped in detailed
routing, once the figures after the clock tree were known.

| run | die (um) | cells | slow setup WNS | fast setup WNS | fast hold WNS | time |
|---|---|---|---|---|---|---|
| core, reduced | 68 x 68 | 18,897 | -234 ps | -61 ps | 0 | 36 min |
| l2slice, reduced | 70 x 70 | 6,009 | -103 ps | -35 ps | -3.7 ps | 16 min |
| hub, reduced | 50 x 50 | 3,455 | -35 ps | 0 | 0 | 11 min |
| l2slice, A | 70 x 70 | 5,903 | -131 ps | -55 ps | 0 | 32 min |
| core, A, after the tree | 85 x 85 | 34,684 | -329 ps | -116 ps | 0 | stopped in route |
| hub, A, after the tree | 90 x 90 | 15,047 | -137 ps | | | stopped in route |

The core's worst endpoints are SRAM address pins behind the forwarding and
branch logic, so its limit at the slow corner is about 500 + 329 = 829 ps
with the 5% derate. The core clock was therefore set to 850 ps, which leaves
the core near its limit. That choice was made before any tool result existed.

What did not go to plan: the hub needs 1,230 pins on its north and south
edges and did not route globally at 90 x 50 um (19,795 overflows), so it is
90 x 90 um. The slice's six SRAMs, not its cells, set its die, so it sits
near 41% utilization. Both miss the 65% rule and are listed as known
issues.
