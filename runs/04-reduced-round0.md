# Run 04: the reduced configuration through one round

The reduced chip (one core without M, one slice, the hub at one slice and
one core) was taken through the whole loop with `python3 flow/run.py
reduced`: block floorplan views, top floorplan with its clock tree, export,
demand, estimate, budget, the three block flows on the round-0 SDCs, top
assembly and extraction, the flat judge, harvest and rebudget. Its last
stages (top, judge, harvest, rebudget) ran on the files of commit
`49734f3`; earlier stages were resumed across the fixes below.
The budget pass rebuilt from an empty build folder in a fresh clone gave a
byte-identical floorplan.json and budget.json.

Three faults were found and fixed on the way. The hub stopped in hold
repair (RSZ-0060) because the export gave no chip-port delays and the
budget took the chip's memory response at zero external delay; the export
now reads them. Every judge session crashed (signal 11) because the top
SDC's I/O delays named the hierarchical pin u_core0/clk as reference pin; a
leaf load of its net now stands in when the chip is timed flat. The top's
incremental global route overflowed an edge counter after repair
(GRT-0229); the repaired top is now routed again from scratch.

The judge's figures are given in the following table (ps, 5% derate,
boundary paths, worst per endpoint).

| mode | corner | setup WNS | setup TNS | setup misses | hold WNS | hold misses |
|---|---|---|---|---|---|---|
| func | slow | -119.9 | -7,788.9 | 123 | -29.0 | 10 |
| func | fast | 295.2 | 0 | 0 | -28.0 | 43 |
| half | slow | -342.3 | -40,942.4 | 231 | -53.8 | 13 |
| half | fast | 250.3 | 0 | 0 | -28.0 | 74 |

The worst half-mode setup paths start at the divider register and end in
the core's bus registers through uc_phase_i:

    u_core0/u_bus.line_o[3]$_DFFE_PP_/D  -342.3  start u_div_reg/QN

The hold misses run from the core reset synchronizer into the core:

    u_core0/pc_f[4]$_SDFF_PN0_/D  -28.0  start u_sync_core_q1/QN

Internal setup WNS was -6.3 ps (5 endpoints) and internal hold met. The
total cell area was 5,752.6 um2, 3,000.8 um2 of it standard cells.

The flight-time estimate fell within 10% of the extracted delay on 98 of
826 sinks at the slow corner (11.9%) and 107 at the fast corner. Nets under
50 um agreed on 97 of 525 sinks, and nets over 50 um on 1 of 301. The
estimator's constants are unfitted and no cause has been worked out yet.

Harvest read all three masters in 0.4 to 0.6 min each, and rebudget wrote
round 1 with a largest move of 35.0 ps, 18 segments over their share and 2
hold shortfalls that setup cannot absorb. Round 1 was not built.

Stage times were about 0.3 min for each floorplan view, 0.4 min for the top
floorplan, 55 min for the core's block flow on 2 cores (11 and 16 min for
hub and slice), 4.2 min for the top and 0.3 min for the judge.
