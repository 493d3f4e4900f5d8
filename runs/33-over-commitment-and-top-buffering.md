# Run 33: over-commitment by the plan's definition, and the moving rooms traced

The budget of runs/32's round 3 listed 47 over-committed paths, and its
rounds ended on the three-round cap. This run counts over-commitment as
the plan defines it and rebuilds nothing. It also traces why the rooms
keep moving from round to round.

## 1. Over-commitment

The plan calls a path over-committed when its segments' least achievable
delays do not fit the time available (*anglerfish-tb architecture*,
section 4.4). The tool listed `segment_over_share` for every segment whose
share lay below its least delay, including paths whose least delays fit
with room to spare. On a one-segment hub output to the memory port, the
surplus reserve of runs/32 takes the share below what the hub built, while
the path keeps the rest of its surplus as slack.

Since commit `51374ec`, such a segment is listed as `share_below_least`
with the path's margin (its time available less the sum of its least
delays). The four other setup reasons mark the over-committed paths
(specification 3.4 and 5). Port-bit entries are judged on every path through
their binding segment, and the printed counts are taken on the paths' own
entries (commit `5a0b221`). The shares and the SDCs do not change.
`tests/test_spec_share_below_least.py` holds 9 cases written from the
specification. Each of 8 planted faults in the new code failed at least one
of them. One case failed on `51374ec`, which counted a path as over-committed
when a port-bit entry named it. `5a0b221` fixed that.

## 2. The run

`make full` on `5a0b221` in the clone that holds runs/32 ran export,
demand, estimate, the budgets, every harvest and every rebudget again, and
found every block, top and judge stage up to date. Every rebudget wrote the
same shares, SDCs and moves as in runs/32, and only the `unmet` lists
changed. The judged chips are those of runs/32. The counts of each budget
are given below.

| budget | over-committed paths | more with a share below its least delay | least margin of those |
|---|---|---|---|
| round 0 | 0 | 0 | |
| round 1 | 44 | 200 | 0.4 ps |
| round 2 | 0 | 102 | 13.3 ps |
| round 3, the final one | 0 | 47 | 30.8 ps |

The 44 paths of round 1 are hub outputs, mostly to the memory port
(`mem_req_addr_o` 22, `mem_req_wdata_o` 15), whose round-0 delays
exceeded their rooms. Round 0's chip missed func setup by -1,574.5 ps on
these outputs. The DR-01 invariant check of round 3 ran again on the new
budget (21.0 min) and passes with no failure. The run took about 65 min.

## 3. Why the rooms keep moving

The stop rule waits until no share is cut by more than the 45.4 ps spread
to fit a room that the as-built figures shrank. The cut stays at 100 to
137 ps because the top's flights move. Against each sink's own range over
the three baseline seeds, the following numbers of sinks rose by more than
45 ps between the judged chips of runs/32 (slow corner, top netlists read
for the cells in front of each block pin).

| rounds | sinks that rose | new repair buffers (`wire`) in front | new hold cells in front |
|---|---|---|---|
| 0 to 1 | 192 | 97 | 93 |
| 1 to 2 | 172 | 157 | 15 |
| 2 to 3 | 118 | 99 | 17 |

Most of the moves therefore come from `repair_design` on the top's
global-route parasitics, and not from its hold repair as known issue 34
assumed. Each round it finds 323 to 364 slew violations and inserts 479 to
528 buffers, on a different set of nets. The hub's `fwd_rsp_data_o[136]`
to slice 1, for example, has 26.6 ps of flight in round 2 and 164.2 ps in
round 3 behind three BUFx4, with the same pins and the same output buffer
(BUFx2, rise transition 137 ps at 23 fF in the hub's model of every
round), against the top's 100 ps slew limit.

The top itself is repeatable. Round 3's views, built into a scratch
variant, gave a byte-identical top netlist and the same repair counts:

    [INFO RSZ-0034] Found 323 slew violations.
    [INFO RSZ-0038] Inserted 479 buffers in 323 nets.
    [INFO RSZ-0032] Inserted 134 hold buffers.

So the moves follow from the blocks' new views in each round, through the
top's global route and the slew repair on it. Building another round does
not stop them. A fix would give the blocks' outputs a stronger
driver, or give the top's slew repair a margin that the estimate plans.
Either changes the baselines' flows as well, so it needs a rebuild of every
stage (about seven hours), which was not started.

## 4. Not checked

The toggled nets' global routes were not read, so whether each one
detoured or sat near the limit on its direct route is not known. Only
block input pins were traced, so sinks at chip ports are not in the table.
