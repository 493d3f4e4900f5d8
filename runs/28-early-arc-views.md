# Run 28: hold at the top on early-arc views

The baselines of runs/27 miss hold at fast on 4 endpoints in func and 50 in
half (seed 1, -16.7 ps worst), most of them slice-to-core `u_bus.line_o`
paths. The top's own final report, on the same extracted parasitics, gives
every clk_core hold check at least +23.3 ps. This run traced the difference
on seed 1 and rebuilt that seed's top with one of the causes fixed.

## 1. Cause

The worst func path, `u_slice2/in_rsp_data_o[88]` to
`u_core2/u_bus.line_o[88]`, was timed flat (both netlists, each SPEF read
with `-path`) and at the top (block views, top SPEF) at fast:

| item | flat | top on the views |
|---|---|---|
| slack | -7.3 ps | +53.7 ps |
| slice clock pin to `rsp_data_o[88]` | 161.8 ps | 219 ps (view arc) |
| core clock pin to hold required, at the input | 95.2 ps | 73.7 ps (scalar check) |
| slew at `u_core2/clkbuf_0_clk/A` | 394 ps | not in the view |

There are three causes:

- OpenSTA's `write_timing_model` keeps only the latest delay of each
  clock-to-output and feedthrough arc (`min_max_` is fixed to max in
  `MakeTimingModel`). The top therefore times hold against the slowest
  path out of the slice, 48 ps after the earliest one here. That margin
  was hidden until the fitted layer RC (runs/26) took most of the top's
  hold buffers away.
- The clock branches from `u_clk_core_north` and `u_clk_core_south` run
  365 um on M2. The platform's M4 floor for clock routing applies only to
  nets that drive no register, and the router counts a partition's clock
  pin as a register. The cores' clock pins see 301 to 394 ps of slew. The
  core view's hold checks are scalars taken at the view session's clock
  slew, so the core's own tree runs about 20 ps later than the view says.
- In half, the top repairs no hold on clk_div2 (session.tcl), so
  slice-launched paths in half are left to sign-off.

## 2. Fix and trial

Since commit `509466c` the view session also writes the earliest and
latest arrival of each output (`arrivals.tcl`), and `min_view.py` writes a
copy of the view whose delay tables are moved by the difference. The top
reads the copies with `read_liberty -min`. Timed on the copies, the path
above reads +3.2 ps at the top, against -7.3 ps flat.

Seed 1's views were written again with the new code from its own routed
blocks (the Liberty views came out byte-identical), and its top was rebuilt
and judged flat against the same period and SDCs:

| figure | baseline seed 1, runs/27 | top on early-arc views |
|---|---|---|
| hold buffers, placement repair | 21 + 9 | 23 + 9 |
| hold buffers, repair after global route | 5 + 2 | 442 + 2 |
| boundary hold, func fast (count / worst / TNS) | 4 / -7.3 / -12.9 | 2 / -7.2 / -11.7 |
| boundary hold, half fast | 50 / -16.7 / -219.1 | 31 / -16.6 / -148.5 |
| boundary setup TNS, func / half slow (ps) | -496.1 / 0 | -496.4 / 0 |
| internal setup TNS (ps) | -83.6 | -83.7 |
| standard-cell area (um2) | 18,898.7 | 18,924.3 |
| flight within 10%, slow / fast | 17.3% / 19.3% | 14.4% / 16.3% |

The misses behind slices 0, 1 and 3 are gone. The 31 that are left all end
in core 2 (29 from slice 2 and 2 phase paths from `u_div_reg`). Core 2 has
the longest M2 clock branch and the worst clock slew. Setup did not move.
The extra hold buffers cost the flight figure three points, because each
buffered net is then measured with its hold cell.

## 3. Not checked

- One top on one seed's blocks. `make full` with the change has not run,
  so its effect on the tool's rounds, whose hold is met through their
  budgets, is not known.
- The clock branches were left on M2. Putting them on M4 and above needs a
  floorplan change, which would unfreeze arrangement A2.
- The top's hold margin (30 ps) was not revisited. With the early views
  the top and flat timing differed by 10.5 ps on the worst path, so a
  smaller margin may serve.
- A fresh build of the floorplan at commit `e7e31ef` gave the same DEF
  (sha256 `542e2674...`), and the manifest was written again. Commit
  `2cb0bee` changed only how the arrivals are found (every output gets an
  endpoint, which the reduced slice needed). Seed 1's slice arrivals came
  out the same with it, and the `make full` of commit `7693980` (runs/29)
  built the floorplan again and got the same DEF.
