.. ----------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and covering tests
.. ----------------------------------------------------------------------------

==============================
anglerfish-tb design review
==============================

1. Scope
========

The plan was reviewed against the requirements before design work began, and
again after the test chip's clocking, resets and channels were settled. Each
finding below was worked as a concrete case, accepted and fixed in the plan.
The last column names the test or run that shows the fault gone. A test named
there that does not exist yet is listed in the known issues of the README.

2. Findings on the budgeting method
===================================

The findings on the method are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Budgets ignored the judge's 5% derate. A core-to-slice path split to
       zero slack at 1,000 ps loses 77 to 85 ps at the judge, because 5% of
       about 1,700 ps of clock and data is charged and little pessimism is
       removed on the short shared trunk.
     - high
     - Every term carries 1.05 late and 0.95 early, CRPR is taken only on the
       shared trunk, and block SDCs set the same derate.
     - tests/test_spec_budget.py::test_derate_case; reduced configuration
       judge (every crossing path that met its shares has judge slack of at
       least zero). On A2 the check failed on rounds 1 to 3 of runs/20 (9 to
       25 func paths), and with the setup reserve of specification 3.4 it
       finds no func breach and 2 half-mode ones on round 1 (runs/23). It
       passes on rounds 2 and 3 of runs/27, on rounds 1 to 3 of runs/29 and
       on round 3 of runs/30
   * - DR-02
     - A proportional split on signed demand gave the driver 1,615 ps and the
       receiver -715 ps of a 705 ps slack, because the receiver's demand was
       negative once insertion delay was inside it.
     - high
     - Weights are positive combinational demand, insertion delays are
       offsets outside the weights, and a weight that is not positive is an
       error.
     - tests/test_spec_budget.py::test_signed_demand_case and the property
       test on shares against demand
   * - DR-03
     - The merged SDC took the largest raw delay over modes, so a slice output
       with 575 ps in func and 1,075 ps in half was written as 1,075 ps
       against the 1,000 ps func clock.
     - high
     - The merge keeps the least time left inside the block over modes,
       written against the func edge pair.
     - tests/test_spec_sdc.py::test_merge_case
   * - DR-04
     - An insertion delay written as ideal network latency cancels on port
       paths, so a slice output showed 200 ps of false slack before the tree
       was built.
     - medium
     - Port delays are written against the mean register clock arrival
       through a reference pin, read again after the tree is built.
     - ``dr_checks.py dr04`` on the reduced slice fails. 214 of 787 port bits
       moved by more than the 23.2 ps error of the insertion estimate, inputs
       by up to 100.3 ps, because the skew taken back spanned both corners
       and the SRAM clock pins lie off the mean. With the skew taken per
       corner (commit ``6daf25a``) 201 bits still move, by up to 54.8 ps,
       for the second cause (runs/21)
   * - DR-05
     - One SDC for both corners checked a fast-corner -min at the slow
       corner and added about 62 ps of needless hold buffers.
     - medium
     - The reference pin gives each corner its own insertion delay.
     - ``dr_checks.py dr05`` on the reduced core fails. ``rst_ni`` and
       ``uc_rst_ni`` carried 61.5 and 66.7 ps of hold buffers that flat
       timing needs at neither corner, planned by the round-0 budget. With
       the skew taken per corner only ``rst_ni`` fails, because the top
       buffers its net far beyond the budget's plain wire (runs/21, runs/22)
   * - DR-06
     - Four slices with clock pins at 285, 298, 312 and 325 ps gave the
       tightest input from one placement and the tightest output from
       another, so one SDC allowed 86 ps for an arc that has 126 ps in every
       placement.
     - high
     - Through arcs are constrained on their own at the least share over
       placements, and feasibility is checked on the written SDC.
     - tests/test_spec_budget.py::test_through_placements_case
   * - DR-07
     - A hold fix chosen for one placement cost 29 ps of slow-corner setup in
       another, where the input had only 10 ps to spare.
     - high
     - A block segment's spare is the least over paths, placements and
       modes. A shortfall of one placement goes first to that placement's
       channel.
     - tests/test_spec_budget.py::test_hold_placement_case
   * - DR-08
     - Paths launched by top registers were never traced, so the reset pins
       of every partition had no budget.
     - high
     - Top registers are launch and capture points, and recovery and removal
       are budgeted as setup and hold.
     - tests/test_spec_paths.py::test_reset_paths; budget.json of the reduced
       configuration holds every reset pin
   * - DR-09
     - A boundary phase written into a virtual clock's waveform made OpenSTA
       capture on the wrong edge in half mode.
     - high
     - Virtual clocks are not used as the clock of a port delay. The phase is
       folded into the delay values against the master's own clock.
     - tests/test_spec_sdc.py::test_phase_offsets (OpenSTA reports setup
       relation 800 ps and hold relation 0 for offsets of -40, 0 and +40 ps)
   * - DR-10
     - A larger extracted flight could not be absorbed when both ends met, so
       the shares summed to 818 ps of 800 ps with no reason.
     - high
     - Changed paths are split again with the overrun taken in proportion to
       slack, the fit invariant is asserted before writing, and rounds stop at
       the rerun spread or after three.
     - tests/test_spec_rebudget.py::test_overrun_case and the twenty-round
       convergence test
   * - DR-11
     - Fast-corner flight ignored the top's hold buffers, which make a 25 um
       net extract at 17 ps instead of 2.2 ps.
     - high
     - Nets whose hold budget gives the top net a delay get the hold buffers
       that top repair will insert.
     - judge flight-time table by length and hold buffering
       (runs/09-round1-a.md)
   * - DR-12
     - A full-size release did not fit a session.
     - high
     - The full-size target is resumable by content, rounds are capped at
       three, and the reduced configuration in CI may stop at global route.
     - stage times in runs/; CI time
   * - DR-13
     - Rerun noise from identical runs is zero, so "no worse beyond noise"
       meant "no worse at all" on eight figures.
     - high
     - Three baseline runs with different placement seeds give the spread of
       every figure.
     - runs/08-baselines-a.md, read by ``judge.py compare``
   * - DR-14
     - The area bar on total area counted 42 SRAMs that never change, so 3%
       of the total allowed about 5% of standard-cell growth.
     - medium
     - Total area and standard-cell area are both held to 3%.
     - tests/test_judge_compare.py::test_a_four_percent_standard_cell_growth_fails

3. Findings on the test chip
============================

The findings on the test chip's clocking, resets and channels are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - In half mode a core that treats every core edge as a transfer edge
       takes a request as accepted one core cycle before the slice samples
       it, and sees a one-uncore-cycle response twice. The chip's memory
       port has the same problem because no uncore phase leaves the chip.
     - high
     - The top sends ``uc_phase`` to every core and to pin ``uc_phase_o``. A
       core transfers only at edges where it is 1.
     - chip smoke test in half mode with the once-only transfer assertion
   * - DR-16
     - A core reset alone left its slice presenting the response to the old
       request as the first response after reset. An uncore reset alone lost
       an accepted request and hung the core.
     - high
     - Each domain's reset is synchronized into the other. A slice discards a
       response owed to a reset core and holds ``req_ready`` low until it has
       passed. A core ends a request lost in an uncore reset with an access
       fault.
     - chip smoke tests of each reset alone in mid-traffic, and the access in
       the first cycle after each reset
   * - DR-17
     - Two cores reading lines owned by each other's slices deadlocked, since
       each slice's single hub port was taken by its own core's request and
       neither refill could start.
     - high
     - A slice has a memory channel apart from its forward channel, and
       neither the slice nor the hub waits on a forwarded request to serve an
       incoming request or a refill.
     - chip smoke test with cross reads that both miss
   * - DR-18
     - A half-mode port delay written with a virtual clock and a reference pin
       outside that clock's network left every core-to-uncore port untimed,
       so harvest saw no violation there.
     - high
     - Every port delay is written against the master's own clock with the
       edge offsets folded into the values, and harvest fails on an untimed
       port.
     - tests/test_measure.py untimed-port case; tests/test_spec_sdc.py
       half-mode port timing

4. Findings on the revision after the first full-size runs
==========================================================

The plan was revised after arrangement A's first baseline and rounds: a top
clock tree with a shared trunk, an estimator that follows the top flow's own
buffering, hold decided per endpoint, resets registered at every partition
port, the memory port on its forwarded clock, channels sized from routing
demand and the period found from baseline builds. The revision and the
specification were given, with the requirements alone, to a reviewer who
had no part in them. Rows DR-19 to DR-23 were found first, and DR-24 to
DR-32 in the review of the revised specification. An open row is listed among
the open items of the README.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - A slice input feeds E1 (3 ps at fast, 18 ps short of hold) and E2
       (300 ps at slow through the miss-buffer compare). Judged on the
       port's worst hold slack and least setup slack together, the slice's
       share rises by the 32 ps slow-corner pad and the core is left 416 ps
       against a 430 ps need, although E1 padded uses 37 ps of a 312 ps share.
     - high
     - Demand and harvest give each endpoint that misses hold with its own
       setup slack, and a share rises only by the pad beyond that slack.
     - tests/test_spec_endpoints.py (the core keeps 447.7 ps where the
       whole-port rule left 415.3 against 430); no block log of A2 rounds 0
       and 1 holds RSZ-0064 (runs/18)
   * - DR-20
     - The memory port's clock had no latency in the budget. A read path got
       about 105 ps that the chip does not have and failed the judge by
       about 65 ps on every read bit.
     - high
     - The memory and I/O ports are timed against the uncore clock forwarded
       at ``uc_clk_o``. The export lists that pin's latency and keeps, in each
       mode, the delays whose clock reaches it.
     - tests/test_export_forwarded.py; judged memory-port paths on A2
   * - DR-21
     - Hold was budgeted at the fast corner only. A read path padded to zero
       at fast is left 8 ps short at slow, because cell and wire terms grow
       1.8 times while external delays and uncertainty do not.
     - high
     - Hold is split at both corners and the pad sized at the corner that
       binds.
     - tests/test_spec_hold_corners.py. Each shortfall is taken at both
       corners and the pad sized at the corner that binds, and a pad still
       goes only where setup pays for it. Hold shares are written at the
       fast corner alone, because a block SDC carries one ``-min`` value. No
       budget of A2 has a slow-corner shortfall, so its budgets and SDCs are
       byte-identical (runs/34), and the judged chips of runs/32 have no
       slow-corner boundary hold miss
   * - DR-22
     - Halved moves and a three-round cap left fixable paths failing. A
       50 ps miss with a 60 ps donor and a 10 ps guard band is still 5 ps
       short after two rounds.
     - medium
     - The whole miss moves in one round where the donor's slack above its
       guard band covers it, and rounds stop on the remaining deficit that a
       donor could cover.
     - tests/test_spec_rebudget.py. A donor keeps the rerun spread as its
       guard unless another is given (tests/test_spec_guard.py). On A2 the
       largest cut fell from 525.5 ps into round 1 to 282.6 ps into round 2
       (runs/20)
   * - DR-23
     - A release did not fit five hours. One baseline build took about 95
       minutes, so three seeds in series and three rounds passed eight hours.
     - medium
     - Independent stages run side by side (the baseline seeds beside round
       0, candidate periods beside each other), the run survives a stop
       between stages, and the README gives the wall time by part.
     - tests/test_period.py; the wall times of the A2 baseline in the README
   * - DR-24
     - In mode half a chip reset clears the divider and stops the uncore
       clock. Partition reset registers that load only on a clock edge stay
       deasserted through the reset, so at the first uncore edge after
       release the hub still drives its pre-reset memory request and a ready
       device takes the old write.
     - high
     - Each partition reset register clears at once from its top net and
       releases one loading edge later. Valids and readies are gated by it.
     - chip bench ``chip_reset`` in half with ready devices; four-state
       power-up bench of both tops
   * - DR-25
     - The per-endpoint hold rule and the donor rule spend the same slack
       twice. A 39.6 ps slow-corner pad judged free against an endpoint's
       60 ps and a 40 ps donation from the same segment leave the padded
       endpoint 19.6 ps short of setup.
     - high
     - A donor's slack is taken after the pads planned for the next round.
     - tests/test_spec_donor.py, with these figures
   * - DR-26
     - The top flow repairs every hold miss that the blocks leave, for the
       baseline as for the rounds, so the top gets hold cells that no budget
       planned. One unplanned cell puts a 50 um net 180 to 400% off its
       estimate.
     - high
     - The estimate after a round follows the top's own hold repair, run on a
       copy of the top with the round's block views.
     - open; rebudget now takes the flight times as built, but the estimate
       still lacks the top's buffers at weak partition outputs (880 of 3,256
       sinks of baseline-s1) and its hold cells (262), runs/16
   * - DR-27
     - The stop rule compares a path's deficit with chip-level spreads, but a
       single boundary endpoint's slack moves by a median of 64.6 ps between
       seeds of arrangement A, so the rounds chase noise.
     - medium
     - The threshold is the per-endpoint spread of the three baseline seeds.
     - ``judge.py spread`` gives 43.4 ps on the A2 seeds (runs/14), which
       ``make full`` passes to every rebudget. A donor's guard is its own
       port's range across the seeds since ``0b3cf8d``
       (tests/test_spec_seed_guard.py, runs/31)
   * - DR-28
     - Hold pads that only move one way lock in pads placed for seed noise.
       705 endpoints of arrangement A missed hold in some seed and 182 in
       all three.
     - medium
     - A pad is kept for good only when its shortfall recurs or exceeds the
       per-endpoint hold spread.
     - partly; a pad whose path no longer exists is released
       (tests/test_spec_release.py), and the spread rule is open
   * - DR-29
     - The specification's sections on setup, hold and rebudgeting still
       carry the rules before the revision (half-slack donor, 1 ps stop,
       spare per port), and their tests enforce them.
     - medium
     - Sections 3.2, 3.5, 3.7 and 4.3 are carried over with the tool's
       changes. Section 10 is carried over.
     - sections 3.2, 3.5, 3.7 and 4 carried over with their tests; section
       10 done
   * - DR-30
     - The period rule did not say which run must fall in the window. A
       seed-1 candidate at 5.2% can have a three-seed mean of 4.9%.
     - low
     - The window applies to the three-seed mean. A seed-1 figure within
       half the WNS spread of an edge is confirmed by all three seeds first.
     - specification section 10; the A2 period record
   * - DR-31
     - One matching delay matches one mode only. The divider adds 113 ps
       (slow) and 54 ps (fast) in half, about 124 ps of slow setup if left.
     - low
     - The top has two delays, ahead of the mux's core input (modes alike)
       and at the root of the core branch (branches alike), both balanced at
       the slow corner.
     - specification section 6.2; the judge's clock-pin arrivals per mode
   * - DR-32
     - The derate does not fall mainly on the shared trunk for core-to-uncore
       paths. Core and uncore branches part at the root, so on core0 to
       slice0 at least 760 ps of clock is unshared and the derate costs at
       least 38 ps at slow. The die centre lies inside the hub.
     - low
     - The root sits beside the hub. The unshared clock of every crossing
       pair is recorded before and after the new clock plan.
     - the top clock plan run record
