.. ----------------------------------------------------------------------------
.. specification.rst : budgeting tool and test chip datasheet
.. ----------------------------------------------------------------------------

==============================
anglerfish-tb specification
==============================

1. Design
=========

anglerfish-tb writes the timing budgets of a partitioned chip whose partitions
do not abut. It traces every path that crosses a partition boundary, estimates
the delay of the top-level nets on it, splits the time left between the
partitions that the path passes and writes one SDC per master and mode, a
merged implementation SDC per master and a JSON budget table. The table gives
every port bit's split at each corner and mode, the crossing paths that bind
it, and a reason wherever a budget cannot be met.

The tool runs first at floorplan, once the top clock tree has been built and
the top nets have planned routes. It runs again after every round of block
implementation, when each master's routed and extracted boundary timing is
read back and time is moved from the partitions that met their share to those
that missed. A round is one budget or rebudget, the three block flows on the
merged SDCs, a harvest of every master and, where wanted, the top assembly and
the judge. Rounds stop at convergence or after round 3.

The programme ``anglerfish`` is a Python package. Whatever needs the design
database or the timer runs in OpenROAD or OpenSTA as a thin Tcl layer that
only measures and writes JSON, and every decision is taken in Python. Every
step takes ``--config`` (the arrangement's TOML file) and ``--work`` (the work
folder). The steps, with what each reads and writes relative to the work
folder, are given in the following table.

=========  ==========  =======================================  ===============================
step       runs in     reads                                    writes
=========  ==========  =======================================  ===============================
export     OpenROAD    top floorplan database after the top     ``floorplan.json``
                       clock tree, route guides, master
                       Liberty, top SDC, kit Liberty, layer RC
demand     OpenSTA     a master's synthesized netlist, its      ``demand/MASTER.json``
                       SDC per mode
estimate   Python      ``floorplan.json``, kit Liberty and RC,  ``flight.json``
                       top buffering settings, and with
                       ``--round k`` that round's budget
budget     Python      ``floorplan.json``, ``flight.json``,     ``roundK/sdc/MASTER.MODE.sdc``,
                       ``demand/``, and with ``--results``      ``roundK/sdc/MASTER.sdc``,
                       the block results                        ``roundK/budget.json``, and
                                                                ``roundK/flight.json`` when
                                                                hold cells are planned
rebudget   Python      the inputs of budget, round K,           the files of round K+1
                       ``results/``, and optionally extracted
                       flights, extracted latencies and a
                       port rename map
harvest    OpenROAD    a master's routed database, its SPEF     ``results/MASTER/CORNER.MODE.json``
                       per corner and SDC per mode
baseline   Python      ``floorplan.json``, ``demand/``          ``baseline/sdc/MASTER.MODE.sdc``,
                                                                ``baseline/sdc/MASTER.sdc``
=========  ==========  =======================================  ===============================

At floorplan the order is export, demand for each master, estimate, budget
(round 0) and baseline. Estimate may be run again with ``--round k``, which
rebuffers the nets whose paths have negative setup slack in that round, and
the round is then budgeted again. After each round of block implementation,
harvest runs on every master and rebudget writes the next round. The file
formats are those of *anglerfish-tb interfaces and formats*, sections 2 to 6.
A step given bad or unsupported input prints one line
(``anglerfish: error: ...``), exits with status 2 and writes nothing. Outputs
are written under temporary names and renamed only when all are complete, so
a failed step leaves the work folder as it was.

2. Time references and conventions
==================================

2.1 Chip time and block time
----------------------------

Path arithmetic is done in chip time, which counts from the clock edge at the
clock's top-level source pin (``clk_core``). A block SDC is written in block
time, which counts from the mean arrival of the master's clock at its own
registers, and a share is an underated delay in block time. A time becomes
block time when the instance's clock-plan latency (``floorplan.json``) and the
master's insertion delay (the mean register clock arrival in ``demand`` or
``results``) are subtracted from it. At floorplan the insertion delay is
estimated as one stage more than the levels that a fanout of 8 needs to reach
every register, at 28.0 ps a stage at the slow corner and 17.5 ps at the fast.
It is measured in every later round. Each end of a path has its own latency
and insertion delay, so their difference enters the budget as a skew term.

2.2 Units and determinism
-------------------------

Times are in ps, capacitances in fF and distances in um. Corners are ``slow``
(ASAP7 SS Liberty) and ``fast`` (ASAP7 FF Liberty), and modes are ``func`` and
``half``. The derate is 5% (late 1.05, early 0.95), the setup uncertainty
20 ps and the hold uncertainty 10 ps, all set in the configuration file.

Every file that the tool writes (``floorplan.json``, ``demand/``,
``flight.json``, ``budget.json``, ``results/`` and every SDC, the baseline's
included) is a pure function of its inputs. JSON keys are sorted, times and
distances are printed to 0.1 (a negative zero as 0.0), ratios such as the
derate to 0.0001, SDC delays carry one decimal, and no date, host name or absolute path is written. The order of
keys or of name lists in an input never changes an output.

2.3 Block SDCs
--------------

Block SDCs follow *anglerfish-tb interfaces and formats*, section 7, and stand
alone. The master's clock is created on its clock port at the period T of
the clock that reaches the master in that mode, and every port delay is
written against it. No virtual clock is used, and the offset between the
real launch or capture clock and the master's clock is folded into the
``-max`` and ``-min`` values. Once the block's tree is built
(``::clock_tree_built`` is 1), the delays take as reference pin the register
whose clock arrival is nearest the mean, at the corner where the clock
arrives latest. Through arcs are bounded on their
own. Each file sets the 5% derate, the uncertainties, and ``set_load`` and
``set_driving_cell`` from the estimated top net and its driver. The written
values follow from the shares as in the following table, where S is a setup
share, H a hold share, Us and Uh the uncertainties, and Dmax and Dmin the sum
of the written values of an arc's two end ports.

===============  =========================  =========================
item             ``-max``, set_max_delay    ``-min``, set_min_delay
===============  =========================  =========================
input or output  T - Us - 1.05 S            Uh - 0.95 H
through arc      1.05 S + Us + Dmax         0.95 H - Uh + Dmin
===============  =========================  =========================

After the tree is built, an input's ``-max`` is lowered by the reference
register's late less early clock arrival at the corner where the clock
arrives latest (the setup corner), and its ``-min`` is raised by the same
difference at the corner where it arrives earliest (the hold corner). An arc's
``set_max_delay`` adds the reference's early arrival at the setup corner and
its ``set_min_delay`` the late arrival at the hold corner, because OpenSTA
derates the reference arrival of an input delay but not the register it is
checked against. With several corners loaded, one corner's late arrival less
another's early one is no derate. Taken that way on the reduced slice it
lowered every input's ``-max`` by 65.6 ps where the slow corner has 20.9 ps. A port with through arcs only gets S = (T - Us)/1.05 and
H = Uh/0.95, so its port delays are 0. The written values allow for the
uncertainty that the block's own timer applies, so each crossing path is
charged one uncertainty.

Two requirements are met with two kinds of file. For one SDC per master and
mode, ``MASTER.MODE.sdc`` holds for every port bit and arc the binding share
over every placement, which is the least setup share and the largest hold
share over the master's instances. Placements differ in pin positions after
the orientation transform (R0, MX, MY, R180) and in clock-plan latency, so
mirroring is covered by the same rule. For one SDC per master that is the
worst case over placements, mirrorings and modes, ``MASTER.sdc`` keeps for
every port bit and arc the least setup share and the largest hold share of
the per-mode files, the largest load and the driving cell of the first mode
in name order, and is written against the ``func`` period. The block flow
closes ``MASTER.sdc``, and harvest times the routed block with each
``MASTER.MODE.sdc``.

3. Method
=========

3.1 Crossing paths
------------------

Paths are traced over the top netlist. They start at every partition output
that a register drives (port kind ``register``), every top register output and
every top input port. They pass top combinational cells along the arcs of the
kit's Liberty, and pass a partition along each of its through arcs until a
pin repeats. They end at a partition input of kind ``register``, at a data pin
of a top register (check ``setup`` for D, ``recovery`` otherwise) or at a top
output port. A path is kept only when one of its ends is a partition port or
it passes a through arc. Clock nets are never traced. A path is named by its
pins joined with ``" > "``. A path that passes a net tied to a constant is
dropped and listed with the net and the cause ``tied``, and one that passes a
net held by a mode's case analysis is dropped in that mode with the cause
``case in MODE``. A net is held when it is driven by a case port or when the
timer, with the mode's case values set, finds its driver at a constant
through the top's gates (``modes.MODE.constants`` of floorplan.json). Port kinds and through arcs come from ``demand`` before the
first round and from ``results`` afterwards.

The top's reset synchronizers are top registers, so they launch paths into
the reset ports of every partition (``rst_ni`` on each master, ``uc_rst_ni`` on
each core, ``core_rst_ni`` on each slice), which are budgeted like any other
register port. A port that reaches an asynchronous pin has check
``recovery``, and recovery and removal are budgeted as setup and hold. The
test chip's masters reset synchronously, so their reset ports are ``setup``.

The setup and hold separations of a clock pair follow the timer. Over the
common period of the two clocks (at most 1,000 cycles of the faster, else an
error), each launch edge is paired with the first capture edge strictly after
it, and the least such separation is the setup separation. Each launch edge
is also paired with the last capture edge at or before it, and the largest
capture less launch time is the hold separation. With ``clk_core`` at period T
and the uncore at 2T, core-to-uncore and uncore-to-core paths get setup T and
hold 0, and uncore-to-uncore paths get setup 2T and hold 0. The top SDC
declares no multicycle path, so a core that samples the uncore only at
``uc_phase`` edges is still budgeted at one core period.

3.2 Clock plan
--------------

The top flow builds its clock tree on the floorplan, with the partitions'
clock pins and the top's own registers as sinks, and keeps it to the end,
apart from the buffers that the top's repair_design adds on long clock
wires. Export reports the early and late latency of every instance and top
register clock pin at each corner and mode from a global-route estimate of
that tree, and round 0 uses exactly these figures. A rebudget may take the
latencies as built of the last judged round in their place (section 3.7).
A top register without a clock-plan entry takes the far end's clock
and latency and is listed under ``assumed`` in ``budget.json``.

The export times the tree with the platform's layer RC overlaid by the
configuration's fitted layers (``layer_rc``), and loads each partition clock
pin with a modelled entry load in place of the floorplan view's pin
capacitance (``clock_entry``): the Manhattan distance from the pin to the
centre of the master on the entry layer at its fitted capacitance, plus the
input capacitance of the root cell of the block's tree.

Common-path pessimism is removed on the clock path that the two ends of a
path share, as 0.10 times the least of the shared latency, the launch pin's
late latency and the capture pin's early latency. Export gives, per mode and
corner, the late arrival at the last pin that the clock paths of each pair of
sinks share (``trunk``). A clock path is followed back through a generated
clock's source to the net that drives it, and not through a register, so
the divided clock shares no path with the core clock. Two ends on the same
clock pin share their whole latency, and a pair without an entry shares none.
External delays of chip ports belong to the top SDC, but export does not yet
write them, so a chip port is budgeted with zero external delay on its far
end's clock and listed under ``assumed``.

3.3 Flight-time estimator
-------------------------

A top net's planned route is the global router's guides on the floorplan (top
nets only, partitions as blockages), turned into a rectilinear tree through
the oriented pin positions. Repeaters are placed by the top flow's electrical
repair rule, with the buffer cell, wire length, slew and capacitance limits
read from the buffering settings that the top flow also sources. Walking from
the sinks up, a repeater goes at the last site (every 10 um) below a point
where the stage above would break a limit. A net whose paths have negative
setup slack in a round is rebuffered by van Ginneken's programme over the same
sites, and the result is kept only if it improves the worst slack. A path's
slack here is its setup slack in the round's budget less its shortfall: for a
path listed over its share, the least delay of the listed segment beyond its
share, and for a path listed with its flight over the period, that flight
beyond the room. Every net of the path is asked for the whole of it. A slack
above -0.05 ps, half the step in which ``flight.json`` keeps delays, does not
count as negative. Stage delays and slews come from the NLDM tables at each
corner, and wire delays are Elmore delays on the kit's layer and via RC, with
the layers of the configuration's fitted file (``layer_rc``) in place of the
kit's. A partition input loads its net with its master's fitted input
capacitance (``pin_loads``), and every other sink with its cell's own. Hold
cells that the budget plans at a sink (section 3.5) are added to its delay.
Estimates are underated. The estimator's constants are fitted on the reduced
configuration only, and the estimator never reads a routed top of an
arrangement on which it is judged.

3.4 Setup split
---------------

For a path in a mode at a corner, Es is its setup separation, Llate the
launch end's late clock-plan latency plus the launch master's insertion
delay, Cearly the capture end's early latency plus insertion delay, P the
pessimism removed, Xmax the external delays of its chip-port ends and Fmax
its underated fixed delays (each top net sink's flight, top cell arcs, a top
register's clock-to-output and setup). The room for the path's partition
segments (driver, through arcs, receiver) is

.. code-block:: text

   room = (Es + 0.95 Cearly - 1.05 Llate + P - Us - Xmax) / 1.05 - Fmax

and the sum of their setup shares must not exceed it. Every term carries the
judge's derate, so a path whose segments meet their shares passes the judge.

Each path keeps back a reserve = min(R, max(0, room - D)) as slack in each
mode and at each corner, where D is the sum of its segments' synthesized
demands without any planned hold delay, so a path whose demands do not fit
its room keeps none. R is ``setup_reserve`` of the configuration (0 ps when
absent) or ``--reserve``, so that a flight, insertion delay or rebuilt block
that moves by up to R between rounds lands in the reserve rather than in a
miss at the chip. The split, the fit check and everything below that speaks
of a path's room work on the room less the reserve.

The room is split by a weighted zero-slack algorithm. A segment's demand is
its least achievable delay (the ``max`` figure of the port or arc), and its
weight is the same demand, which must be positive, or the step fails. The
one exception is a port whose demand record carries ``check`` recovery or
removal, such as a reset port that lands straight on an asynchronous clear.
Its negative recovery time can exceed its wire, so its weight is its demand
but at least 1.0 ps, and it takes almost none of the slack. A
path's ratio is its room less the shares already fixed and the demand of its
free segments, over the weight of its free segments. The path with the least
ratio is split first, each free segment getting its demand plus its weight
times the ratio, and those shares are fixed for every later path. A port
bit's written share is the least over its paths and placements at the slow
corner, and every path is checked again on the written shares. A path whose
least delays do not fit is over-committed. It still gets shares, and
``budget.json`` lists it with a reason. A segment whose share lies below its
least delay on a path whose least delays fit the time available is not
over-committed. A reserve (section 3.7) or a donor's guard holds the time
that it is asked to recover, and it is listed as ``share_below_least`` with
the path's margin, its time available less the sum of its least delays. A
port bit's written share is judged the same way on every path through its
binding segment. Over-commitment is counted on the other four setup
reasons.

3.5 Hold and its conflict with setup
------------------------------------

At the fast corner the sum of a path's hold shares must reach

.. code-block:: text

   need = (Eh + 1.05 Clate - P + Uh - Xmin) / 0.95 - Learly - Fmin

with Eh the hold separation and the other terms as in section 3.4. The
same need is taken at the slow corner with that corner's latencies and
delays. External delays and the uncertainty stay fixed terms, so a path
padded to zero at the fast corner can still miss at the slow one. The
shortfall at each corner is its need less the sum of the segments' least
``min`` delays there, and a pad is sized in fast-corner delay at the corner
that binds: the larger of the fast shortfall and the slow shortfall divided
by the ratio. For example, a read path 5 ps short at fast and 17 ps short at
slow, at a ratio of 1.8, is padded by 9.4 ps, where 5 ps would leave it 8 ps
short at slow. Setup is split once, shortfalls over 0.05 ps are then placed, largest first,
and setup is split again with the padded demand. Where
every placement of the path's port bits falls short, a block segment is tried
before a top net. Otherwise the shortfall belongs to this placement, and the
path's own top nets are tried first.

* A top net takes the shortfall as hold cells in front of its sink, added
  until the fast-corner delay grows by the shortfall, provided the slow-corner
  growth fits the least setup slack of the paths through that sink and the
  slow-corner ``min`` delay grows by at least the slow shortfall.
* A block segment takes it if its spare stays at or above zero once its
  demand has grown by the padding. The spare is the least slow-corner setup
  share less demand over every path, placement and mode of the port bit,
  because the master has one SDC. The capturing block's input segment is
  preferred, and among the rest the one with the most spare left. The
  segment's fast ``min`` demand grows by the shortfall and setup is split
  again.

The setup demand of a padded input bit is decided on the endpoints behind it.
Demand and harvest list, for every input bit that ends on registers, the
endpoints in order of their least delay from that bit, up to 24 and within
300 ps of the first, each with its own least and greatest delay, and give as
the cut the least delay of the first endpoint left out. Raising the bit's
least delay at the fast corner from m to m + S pads every listed endpoint
whose least delay d is below m + S by m + S - d. Its greatest delay G at a
corner grows by that padding times the corner's ratio (1 at the fast corner),
and an endpoint without its own G at that corner takes the bit's. Endpoints
past the cut are taken at the bit's greatest delay, padded by m + S less the
cut. The bit's demand is the largest of these figures and its own greatest
delay, so an endpoint with setup room costs the path nothing. For example, a
slice input with E1 (least 3 ps, greatest 40 ps at the slow corner) and E2
(least 80 ps, greatest 300 ps) and an 18 ps shortfall pads E1 alone, and its
slow demand stays 300 ps at a ratio of 1.8. Output bits and through arcs pad
as a whole, by the shortfall at the fast corner and the shortfall times the
ratio at the slow one.

The ratio comes from the kit's Liberty, or failing that from the median
slow-to-fast ratio of the masters' port delays. A shortfall that fits nowhere
is listed as ``hold_unabsorbed``. Hold shares are then split like setup
shares, with the least ``min`` delay as demand and the setup demand as
weight, so the tightest path's hold shares sum to its need.

3.6 Modes
---------

A mode is the top SDC plus case analysis on ``half_sel``. In ``func``
(``half_sel`` = 0) the uncore clock is ``clk_core``, and in ``half`` (1) it is
``clk_core`` divided by two. Every path is split in each mode and at each
corner. A master whose placements see different periods in a mode is an
error.

3.7 Rebudgeting
---------------

Rebudget reads round K and writes round K+1, and refuses to go past round 3.
For each mode and corner it compares each segment's achieved delay with its
share and moves time by these rules. Each path keeps its reserve (section
3.4) on the synthesized demand, not on the achieved delays, so the reserve
moves between rounds only as the room does, and every rule below works on
the room less the reserve.

A data path with one budgeted segment, such as a block output to a chip
pin, has no other block to give its room to, so its segment's share is its
whole room less R. A block builds such a path up to the share it is given,
and a slow path moves with every rebuild. From the first rebudget on, such a
path (setup check, not recovery or removal) keeps back a reserve of
min(S, max(R, F S)), where S = max(0, room - D) is its surplus over its
synthesized demand and F is ``surplus_reserve`` of the configuration (0 when
absent) or ``--surplus-reserve``, a fraction of at least 0 and below 1. A
reset path keeps R alone, since a reset tree built faster takes removal
slack. Paths with two or more budgeted segments keep R alone: cut on them,
the reserve would take shares below what the blocks built, and on runs/31's
round 0 it listed 1,111 over-committed paths against 159. Round 0 keeps R
alone, because the A2 configuration is frozen with round 0 of runs/29, so
``make full`` passes F = 0.5 to rebudget only. For example, the hub's
``mem_req_wdata_o[21]`` in round 1 of runs/31, with a room of 657.1 ps and
a demand of 241.0 ps (slow, func), had a share of 617.1 ps. The hub built it
to between 571.3 and 696.7 ps in rounds 0 to 3, and to 283.5 ps on the fixed
split's share in baseline seed 1. With F = 0.5 the path keeps back 208.1 ps
and the share is 449.1 ps.

A segment's achieved delay is the harvested one less the setup cost of the
hold delay that round K planned inside the block for that port (the sum of
the ``slow_cost`` of its block hold fixes, at most their ``extra`` times the
ratio, and divided by the ratio at the fast corner). It is never taken below
the synthesized demand with round K+1's own plan added.

* A segment's slack is its share less its achieved delay, and a segment
  with slack is a donor. A segment's miss is its achieved delay less its
  share, and a path's deficit is the sum of its segments' misses. Every
  donor keeps the guard above its achieved delay. Unless it is given
  (``--guard``), the guard is the rerun spread and at least 5 ps, because a
  block built again moves an endpoint by about the spread, and a donor left
  closer than that to what it achieved once misses in the next round.
  With the harvests of two or more baseline seeds (``--baseline-results``),
  which built every master on one SDC, each segment keeps its own spread
  instead: the range of its delay across the seeds at that mode and corner,
  at least 5 ps. The chip's spread is that of whole paths, and one block
  port moves less. On the A2 seeds of runs/29 (slow, func) the median range
  of a port is 14.6 ps on the slice, 11.6 ps on the hub and 4.2 ps on the
  core, against 45.4 ps for a boundary endpoint. A segment
  whose port is missing from a seed's harvest keeps the one guard, and a
  seed without a master's file at some corner and mode is an error. For
  example, the slice's ``in_rsp_valid_o`` with 31.7 ps of slack and a range
  of 7.9 ps across the seeds has 23.8 ps above its guard, so it covers the
  hub's 10.6 ps miss in one round, where the one guard of 45.4 ps left it
  nothing to give.
* Where the slack above the guard of a path's donors together covers the
  path's deficit, they offer the whole deficit in one round. Otherwise each
  donor offers half of its slack above the guard, so moves shrink from round
  to round and never swing back. A path grants what its donors offer to its
  segments that missed, in proportion to their misses. For example, a slice
  that misses by 50 ps on a path whose core has 60 ps of slack and a 10 ps
  guard grows by 50 ps in one round, and the core keeps 10 ps. With 40 ps of
  core slack the slice grows by 15 ps.
* A path failed in the last round if its segments' achieved delays together
  exceed its room, so that it misses setup on the figures as built, or if it
  was listed as unmet for a reason other than a segment or through arc over
  its share (``flight_over_period``, ``latency_mismatch``,
  ``hold_unabsorbed``). A segment over its share on a path whose achieved
  delays fit the room has not failed the path: giving it that room is what
  the moves are for. On a failed path, segments that missed grow only by
  what the path's own donors give. On other paths they take the path's
  unused room (beyond its reserve) first, and the donors' offer is made for
  the rest. For example, a slice that misses by 20 ps on a path whose
  extracted flight came out 30 ps shorter, with the core at its share,
  grows by 20 ps out of the unused room, and the core keeps its share.
* Where the room as built has shrunk below the sum of a path's shares, the
  overrun is taken from the donors down to their achieved delays (below),
  so their guard does not hold on that path. If the path has not failed and
  its achieved delays fit its room less its reserve, it therefore grants
  its missed segments up to the overrun beyond what its donors offer, and
  that growth is taken with the overrun. For example, a hub input that
  misses by 1.2 ps on a path whose room shrank 26.2 ps below its shares,
  with 30.8 ps of donor slack and none of it above the guard, grows by
  1.2 ps, and the core and slice give 27.4 ps between them.
* A segment that missed grows by the least that any of its paths grants, and
  only if all of them grant. Donors give only what the growth takes, in
  proportion to their slack above the guard, and a donor on several paths
  gives the most that any one of them takes.
* Where extracted flights, latencies or insertion delays have shrunk a
  path's room, the overrun is taken from its segments in proportion to their
  slack (share less achieved, at least zero), or to their shares where none
  has slack.

A pad that round K planned for a path which no longer exists in its mode
(dropped by case analysis or by a netlist drop) is released. The segment's
least delay is then taken without it, at the ratio at the slow corner and
never below the synthesized demand with round K+1's own plan added, so a
pad that no path needs does not hold a block's least delay up for good.

Hold shortfalls are placed (section 3.5) on round K's shares, fitted to the
new rooms but before any donor moves, and the moves are then made with the
padded demand as the achieved delay. A segment therefore never donates the
setup room that its own pad needs.

The fit invariant, shares within the room less the reserve, is asserted on
every path before any file is written.

A round is converged when no path has a coverable deficit above the rerun
spread (1.0 ps by default) and no share was cut by more than the spread to fit
a room that the figures as built shrank (``correction``), or when it is
round 3. A round whose rooms moved that far was built on figures that did not
hold, so it is built again. The full run passes as
the spread the median over boundary endpoints of the range of an endpoint's
func setup slack at the slow corner across the judged baseline seeds
(``judge.py spread``), because a single endpoint moves by that much between
seeds. It builds rounds until one is converged. The coverable deficit is
taken on the new shares against round K's achieved delays. Each miss counts
only up to the least slack above the guard that the donors of any one path
through its segment hold, because the segment grows only when all its paths
grant. The sum is limited to the slack above the guard of the path's own
donors. The last round built is the one judged. The full run harvests the
judged baseline seeds and passes their harvests to every rebudget, and after
the last round it harvests that round too and runs the invariant check of
DR-01 on it.

With ``--flight`` and ``--floorplan``, extracted top delays and latencies
replace the estimates. ``judge.py asbuilt --flight`` writes the flight times
as built: each sink's late delay at the slow corner and early delay at the
fast one as the judge measures them, the other side of each corner at the
estimate's ratio to the measured side. Nets to and from chip ports count,
and so does every combinational top cell, from its latest (earliest) input
to its output, with the other side at the ratio of the fixed gate figures.
They are timed in mode func, and those that func holds constant (the phase
net and its gates) in mode half. The run driver passes both to every
rebudget. The judge writes the latencies as built, the rise
arrival per clock without derate at every partition clock input, top
register clock pin and chip output that carries a clock (``port:uc_clk_o``), and ``judge.py asbuilt`` puts them into a copy of
floorplan.json. It fails when the judge result has
no latencies, or lacks a pin or a clock of the plan.

3.8 Netlist drops
-----------------

After a netlist drop a segment keeps its history when its name is unchanged,
when its path passes the same sequence of top nets, or when the rename map
(``{master: {old port: new port}}``) gives its old name. A segment with no
history is split afresh on the room that the known segments leave and is
listed as ``no_history``.

4. Invariants
=============

The four invariants of the customer's requirements, how each is enforced and
the tests that check it are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - invariant
     - enforced by
     - tests
   * - Driver share, flight, receiver share and uncertainty fit the period on
       every crossing path at each corner and mode, and hold shares fit at
       the fast corner.
     - room and need of sections 3.4 and 3.5, derate in every term, and an
       assertion on every path before writing
     - ``tests/test_spec_budget.py``, ``tests/test_spec_paths.py``
   * - A master placed several times gets one SDC, the worst case over
       placements, mirrorings and modes.
     - binding shares over placements and the merge over modes (section 2.3)
     - ``tests/test_spec_sdc.py``
   * - A budget's clock latency is the one the top clock plan gives.
     - latencies read only from ``floorplan.json`` and checked before writing
     - ``tests/test_spec_budget.py``
   * - A rebudget never loosens a path that failed, and the same inputs give
       the same files.
     - move rules of section 3.7, sorted and rounded output, staged writing
     - ``tests/test_spec_rebudget.py``, ``tests/test_determinism.py``

The rules that each test file checks are listed below. Shares are compared
with rooms and needs to within 0.05 ps.

4.1 tests/test_spec_budget.py
-----------------------------

* For every path not listed in ``unmet``, the setup shares fit the room at
  each corner and mode, and the hold shares reach the need at the fast
  corner.
* At the slow corner every unlisted path also fits on its written shares (the
  binding share of each segment's port bit over placements).
* On the first path split, each segment gets its demand times one plus the
  ratio. A weight that is not positive ends the step with status 2 and no
  file.
* A path that meets its shares has a judge slack of at least zero.
* A through arc is bounded at its least share over placements, never as the
  gap between the tightest input and the tightest output of different
  instances.
* A hold shortfall of one placement goes first to that placement's top net
  and never takes a block spare that another placement or mode needs.
* Every path's ``latency`` record in ``budget.json`` equals the early and late
  figures of ``floorplan.json`` for that pin, mode and corner, and its
  ``insertion`` equals the master's insertion mean.

4.2 tests/test_spec_sdc.py
--------------------------

* There is exactly one ``MASTER.MODE.sdc`` per master and mode and one
  ``MASTER.sdc`` per master, with values as in section 2.3.
* ``MASTER.sdc`` keeps the least setup and largest hold share over modes,
  against the ``func`` period. A slice output with 575 ps left in ``func`` and
  1,075 ps in ``half`` is written with 575 ps.
* Every port delay names the master's own clock. For launch or capture
  offsets of -40, 0 and +40 ps, OpenSTA reports a port path's setup relation
  as the master's period and its hold relation as 0.
* In ``half`` every port between a core and an uncore master is timed, and a
  port that the SDC constrains but the timer leaves untimed fails harvest.

4.3 tests/test_spec_rebudget.py
-------------------------------

* On a failed path (section 3.7: its achieved delays exceed its room, or it
  was listed for a reason of its own) no segment grows by more than the
  others shrink, so the sum of its shares never grows from one round to the
  next. A segment that missed on a path whose achieved delays fit takes the
  path's unused room.
* With a 10 ps guard, a slice that misses by 50 ps on a path whose core has
  60 ps of slack at a corner grows by 50 ps in one round there, the core
  shrinks by 50 ps and keeps 10 ps, and the path leaves no coverable deficit.
  With 40 ps of core slack the slice grows by 15 ps, the core shrinks by
  15 ps, and the path leaves a coverable deficit of 15 ps, so round 1 is not
  converged.
* Over twenty rounds with blocks that close half the gap to their shares,
  each segment moves in one direction only, the largest move never grows and
  ends below 1 ps, the last round is converged, and every path stays within
  its room.
* A larger extracted flight on a path whose ends both met is taken in
  proportion to slack (18 ps against 10 and 5 ps of slack is taken as 12 and
  6 ps), or the path is listed with a reason.
* Round 3 is converged whatever deficit is left, a fourth round is refused,
  and a port renamed through the map keeps its history.

4.4 tests/test_spec_paths.py
----------------------------

* Paths start, end and are dropped as in section 3.1, and top registers
  launch into every partition reset port.
* Setup and hold separations equal those that OpenSTA reports for the same
  clock pair, including the examples of section 3.1.

4.5 tests/test_determinism.py
-----------------------------

* Every step run twice, and once more on inputs with shuffled key and
  name-list order, gives byte-identical files.
* No output holds a date, a host name or an absolute path, and no JSON
  number but ``derate`` and ``slow_fast_ratio`` has more than one decimal.
* A step given bad input exits with status 2 and leaves the work folder
  unchanged.

4.6 Hold, clock and estimator rules
-----------------------------------

The rules added with the endpoint hold split, the shared clock paths and the
fitted estimator are checked by the files in the following table.

==========================================  ==========================================================
file                                        rules
==========================================  ==========================================================
``tests/test_spec_endpoints.py``            section 3.5: endpoint lists, padding by own gap, cuts,
                                            whole-bit padding of outputs and arcs, the capturing input
                                            preferred, the take-back of ``slow_cost`` in section 3.7
``tests/test_spec_donor.py``                section 3.7: pads placed before donors move
``tests/test_spec_release.py``              section 3.7: pads of paths that no longer exist released
``tests/test_spec_stop_rule.py``            section 3.7: ``judge.py spread`` and rounds until one is
                                            converged, at most round 3
``tests/test_spec_trunk.py``                sections 3.1 and 3.2: pessimism per pair of clock pins,
                                            case constants through gates
``tests/test_spec_layer_rc.py``             section 3.2: ``layer_rc``, ``clock_entry``, the fitted
                                            file and the modelled clock pin load
``tests/test_spec_reference_corners.py``    section 2.3: reference skew and arrivals per corner, with
                                            one and with two corners loaded
``tests/test_spec_guard.py``                section 3.7: the guard defaults to the spread and is at
                                            least 5 ps
``tests/test_spec_seed_guard.py``           section 3.7: each segment's guard from its range across
                                            baseline seeds, the floor and the errors
``tests/test_spec_reserve.py``              sections 3.4 and 3.7: the setup reserve per mode and
                                            corner, kept on the synthesized demand
``tests/test_spec_results_folder.py``       section 3.7: each round rebudgeted on its own harvest
``tests/test_spec_surplus.py``              section 3.7: the part of the surplus that a one-segment data
                                            path keeps back, from the first rebudget on
``tests/test_spec_share_below_least.py``    sections 3.4 and 5: over-committed paths against shares
                                            below their least delay on paths that fit
``tests/test_spec_hold_corners.py``         section 3.5: hold shortfalls at both corners, the pad sized at
                                            the corner that binds, and top-net fixes held to the slow one
``tests/test_spec_top_bars.py``             section 9.2: setup and hold TNS of the top's own paths
                                            against the baseline runs, apart from the internal paths
==========================================  ==========================================================

5. Reasons
==========

Every unmet budget carries exactly one reason from the fixed list of
*anglerfish-tb interfaces and formats*, section 6. Each entry also names where
it applies (path, or master and port, with mode, corner and check). For a
path's setup check the first five reasons are tried in the order of the
table, and the first that applies is kept. The last three of those five
name the path's first segment below its share, a through arc first;
``share_below_least`` applies where the path's least delays fit. The figures that each reason carries are given in the
following table.

======================  =========================================================
reason                  figures
======================  =========================================================
latency_mismatch        edge separation, launch latency, capture latency, and
                        the room before flights, which is zero or less
flight_over_period      fixed delay (flight and top cells), room before flights
through_over_share      segment or instance, share, least delay
segment_over_share      segment or instance, share, least delay
share_below_least       segment or instance, share, least delay, margin (time
                        available less the least delays, the least over the
                        binding segment's paths for a port bit)
hold_unabsorbed         shortfall, its slow-corner cost, best spare
no_history              share given, instance
======================  =========================================================

6. Test chip
============

6.1 Masters
-----------

The test chip is a CPU cluster in ASAP7 built from three masters. Its design
is blocking and non-coherent. Each slice owns its own lines, L1 data caches
write through, and each port has one request outstanding. The masters are
given in the following table. The yosys counts are from yosys with ABC's
map on the ASAP7 RVT SS Liberty, with SRAMs as black boxes. The ORFS counts
are the block flow's synthesis for arrangement A (LVT, RVT and SLVT, no adder
map, ABC mapping for delay), SRAMs included.

========  ==========================================  =========  =====  ==========  ======  ======
master    content                                     params     SRAMs  plan cells  yosys   ORFS
========  ==========================================  =========  =====  ==========  ======  ======
core      five-stage RV32IM core, direct-mapped       MUL = 1    4      about       18,548  28,717
          1 KiB L1 instruction and data caches with                     18,000
          16-byte lines, write-through data cache,
          reset vector 0
l2slice   2-way L2 slice, 64 sets, 16-byte lines,     N = 4      6      about       2,498   3,894
          valid and LRU bits in flops, write-through                    14,000
          without allocate, write acknowledged after
          memory, combinational bypass of uncached
          and remote requests to the hub
hub       crossbar between the slices, chip memory    N = 4,     2      about       6,896   10,091
          and I/O ports, hub registers, sideband to   C = 4             10,000
          the cores
========  ==========================================  =========  =====  ==========  ======  ======

Arrangement A therefore holds 4 x 28,717 + 4 x 3,894 + 10,091 = 140,535
cells after ORFS synthesis, against the plan's 138,000, with the core above
its figure and the slice far below it. Neither design was padded or cut to
match.

N is the number of slices and C the number of cores that the hub serves. MUL
selects the multiply and divide unit. The hub synthesizes to 1,594 cells at
N = C = 1 and to 14,417 cells at N = 6, C = 2.

A core takes exceptions in machine mode, with the CSR numbers and cause values
of the RISC-V privileged architecture, and takes no interrupt. It has only the
CSRs of the following table, and an access to any other CSR number is an
illegal instruction.

==========  =======  ======================================================
CSR         number   content
==========  =======  ======================================================
mstatus     0x300    MIE (bit 3) and MPIE (bit 7), MPP reads 3, other bits 0
mtvec       0x305    every trap goes to bits 31:2, whatever the mode bits
mscratch    0x340    read and write
mepc        0x341    address of the trapping instruction, bits 1:0 read 0
mcause      0x342    bits 3:0: 0, 1, 2, 3, 4, 5, 6, 7 or 11
mcycle      0xB00    core cycles, low 32 bits only (no mcycleh)
(custom)    0x7C0    bits 7:0 drive ``sb_status_o``, 0 after a core reset
(custom)    0x7C1    bit 0 reads ``sb_irq_i``, writes ignored
mhartid     0xF14    ``hart_id_i``, writes ignored
==========  =======  ======================================================

``sb_irq`` takes no trap and is polled in 0x7C1. The instructions wfi, fence
and fence.i retire as no-ops. Instructions are fetched from cacheable memory
only, and a fetch from any other address is an instruction access fault that
makes no request. Misaligned loads and stores trap with causes 4 and 6. A jal,
a jalr or a taken branch whose target is not four-byte aligned traps with
cause 0 on the jump itself, which then does not write rd.

The SRAMs of each master are given in the following table, with the area of
each macro from the kit's Liberty.

================  ========  ==============================================  ============
macro             master    use                                             area (um2)
================  ========  ==============================================  ============
fakeram7_64x25    core      tag arrays of the two L1 caches (2)             67.185
fakeram7_256x32   core      data arrays of the two L1 caches (2)            343.985
fakeram7_64x21    l2slice   tag arrays, one per way (2)                     56.435
fakeram7_128x64   l2slice   data arrays, addressed by way and set (2)       343.985
fakeram7_64x28    l2slice   miss buffer, control and address (1)            75.247
fakeram7_256x32   l2slice   miss buffer, write data (1)                     343.985
fakeram7_256x32   hub       register file (1)                               343.985
fakeram7_256x34   hub       mailbox queue (1)                               365.484
================  ========  ==============================================  ============

6.2 Clocks, modes and phase
---------------------------

The core clock enters at pin ``clk_core``. A divider register at the top
(``u_div_reg``) makes ``clk_div2``, and a clock mux (``u_clk_mux``) selected
by pin ``half_sel`` drives the uncore clock. Cores run on ``clk_core``, and
slices and the hub on the uncore clock, which is ``clk_core`` in mode ``func``
(case analysis sets ``half_sel`` to 0) and ``clk_div2`` in mode ``half``
(``half_sel`` = 1). The top SDC defines the uncore clock on each mux input
(``clk_uncore`` and ``clk_uncore_half``), so that case analysis blocks the
unused one. ``half_sel`` is a strap. It may change only while both reset pins
are asserted, because the clock mux has no glitch guard.

The top drives ``uc_phase`` to every core and to chip pin ``uc_phase_o``. It
is 1 at every ``clk_core`` rising edge that is also an uncore rising edge,
which is every edge in ``func`` and every second edge in ``half``. While the
uncore clock is stopped, ``uc_phase`` stays 1. A core takes
a ready or a response only at an edge where ``uc_phase`` is 1, so a request is
taken once and a response held for one uncore cycle is seen once. Every
port on the divided clock thus gets that clock (slices and hub) or its phase
(cores) at the boundary. ``uc_phase`` is launched by the divider register, so
it is a budgeted crossing path into every core.

The top also drives the uncore clock to chip pin ``uc_clk_o`` through one
buffer (``u_uc_clk_o_buf``, BUFx4), beside the chip memory port. The chip
memory and I/O ports are source-synchronous to it. The outside memory and
I/O device run on ``uc_clk_o``, and every transfer on these ports happens at
its rising edge.

6.3 Resets
----------

Each domain has its own reset pin (``rst_core_ni``, ``rst_uncore_ni``). The
top synchronizes each pin to its own clock and into the other domain, through
four two-flop synchronizers in all. A pin asserted alone is sampled by both
stages, so a reset of one domain asserts, as it releases, just after a rising
edge of each synchronizer's clock. While both pins are low (a chip reset),
every synchronizer stage is cleared at once, because the uncore clock can
stop then. The divider is cleared only while both reset pins are asserted, so
a reset of one domain never stops or shifts the other domain's clock. A pin
asserted alone must stay low for at least two periods of the uncore clock.

Every master registers each reset pin once more (``run_q``, with
``uc_run_q`` at a core and ``core_run_q`` at a slice). The register loads the
synchronizer output at every edge of the master's clock, except that a core
loads 1 only at edges where ``uc_phase`` is 1. The logic, and every ``valid``,
``ready`` and interrupt that a master drives to a partner, take these
registers alone, and a core gates ``req_valid`` with both of its registers. No
master register has an asynchronous clear or set. A master is in reset while
one of its registers is 0, from the first edge that sees the synchronizer
output low. The release latency after the synchronizer output rises is given
in the following table.

========  =========================  =========================  =========================
master    registered pins            release in ``func``        release in ``half``
========  =========================  =========================  =========================
core      ``rst_ni``, ``uc_rst_ni``  one core cycle             one or two core cycles,
                                                                to the next uncore edge
l2slice   ``rst_ni``,                one uncore cycle           one uncore cycle
          ``core_rst_ni``
hub       ``rst_ni``                 one uncore cycle           one uncore cycle
========  =========================  =========================  =========================

Both sides of a channel therefore decide every transfer from register
outputs. A transfer can still happen at the edge where a master's register
falls. The master's logic takes it at that edge and is reset at the next,
when its port gates are already 0. Every step from a synchronizer to a
register is an ordinary timed path, and none passes through a clear or preset
arc, which OpenSTA does not time by default. A synchronizer reaches another
master through combinational logic only at the slice's chip reset gate
described below, which cannot move in a reset of one domain alone.

Two kinds of gate take the pins as well, because a chip reset clears every
synchronizer at once, between clock edges, and in mode ``half`` stops the
uncore clock while both pins are low, before a slice or the hub can load its
registers.

* The hub's chip port requests (``mem_req_valid_o``, ``io_req_valid_o``)
  take its ``rst_ni``, so they are 0 through a chip reset, also at power-up
  before any clock edge. The hub counts a request as taken only at an edge
  where the gated ``valid`` was 1.
* A slice's home port gates (``req_ready``, ``rsp_valid`` and the forward
  ``valid``) take ``rst_ni | core_rst_ni``. Both pins of a slice fall at once
  only in a chip reset, so a core never sees a ``ready`` or a response held
  by the stopped uncore clock. In a reset of one domain alone one of the two
  pins stays high.

The two synchronizers of a pin sample it independently, so the registers of
a core and of its slice can fall in either order. A response that a slice
sends to a core whose own registers are already 0 is dropped by the core's
logic. In mode ``func`` the two synchronizers of a pin can also release a
cycle apart, in either order.

In a chip reset every synchronizer output falls when the second pin falls.
Both domains are then in reset. A core loads 0 into its registers at its next
edge. In mode ``half`` the slices and the hub load 0 at the first uncore
edge after the release, while the synchronizers still hold their outputs low,
and their logic is reset at the next uncore edge.

A reset of one domain alone does what *anglerfish-tb interfaces and
formats*, section 9.1, states, which is summarized here.

* A core reset alone restarts the core at address 0. Its home slice drops any
  response still owed to the core, local or forwarded, holds ``req_ready``
  low until that response has passed, and keeps serving the hub throughout.
* An uncore reset alone loses every request that the slices and the hub have
  accepted and not answered, and the slice caches come up empty. A core with
  a request pending or taken ends it as if an error response had come, takes
  an access fault, and issues no request while its ``uc_run_q`` register
  is 0. A request that the core starts at the edge where that register
  falls ends the same way. A write is acknowledged only after the chip
  memory port has taken it, so no acknowledged write is lost. A store that
  ends in such a fault may already have reached the memory or I/O port, and
  the core's L1 keeps its old copy of the word, so software repeats the
  store.
* A port whose logic is in reset accepts no transfer, as its ``ready`` and
  ``valid`` are 0. The two sides of a channel leave reset on different
  clocks, so a request made in the first cycle after a reset waits, with
  ``valid`` held, until the far side has left reset too.

The chip memory and I/O ports hold one request at a time. An outside device
keeps ``ready`` at 0 from the edge at which it takes a request until the
cycle of its reply, in which it may already be 1, and the hub takes a reply
only while it waits on a request that the device has taken. An uncore reset cancels the hub's request
without resetting the device. The device's reply to the cancelled request
then comes before it can take another request, finds the hub in reset or
not waiting, and is dropped, so the outside devices need not be reset with
the uncore.

6.4 Address map and hub registers
---------------------------------

The address map is that of *anglerfish-tb interfaces and formats*, section
9.2, in which cacheable memory lies below 0x0100_0000 and is owned line by
line by slice ``addr[23:4] mod N``, the hub registers occupy 0x8000_0000 to
0x8000_0FFF and the chip I/O port 0x9000_0000 to 0x9FFF_FFFF. The hub answers
any other address with an error. The hub registers are given in the following
table, as offsets from 0x8000_0000, for core c below C.

=================  ======================  ==================================  =============================
offset             register                read                                write
=================  ======================  ==================================  =============================
0x000 to 0x3FF     register file, 256      the word                            the word (``wstrb`` ignored)
                   words, tohost of core
                   c at offset 16c
0x400              mailbox, 256 words      pops the oldest word, error if      pushes the word, error if
                                           empty                               full
0x404              mailbox count           words held (0 to 256)               ignored, answers the count
0x800 + 16c        interrupt set           the interrupt bit of core c         bit 0 = 1 sets it
0x804 + 16c        interrupt clear         0                                   bit 0 = 1 clears it
0x808 + 16c        status                  ``sb_status`` of core c (8 bits)    ignored
other              none                    error                               error
=================  ======================  ==================================  =============================

Hub register writes ignore ``wstrb`` and write the whole word. A core repeats
the data of a byte or halfword store in every lane, so such a store writes the
value repeated across the word. A register read returns the word in all four
lanes of ``rsp_data``. An uncore reset empties the mailbox and clears every
interrupt bit. The register file is not cleared. ``sb_irq`` of core c changes
before the answer to the write that sets or clears it reaches the core. The
hub expects the chip memory and I/O ports to answer every request, writes
included, and waits for that answer.

6.5 Channels and deadlock
-------------------------

Every channel uses the fields of *anglerfish-tb interfaces and formats*,
section 9.3. A request is held until taken, and a response is a one-cycle
pulse in the uncore clock that is always accepted. Each slice has a forward,
an incoming and a memory channel to the hub beside the channel from its home
core. The forward channel is combinational, so the slice has through arcs
from ``req_*_i`` to ``fwd_*_o``, from ``fwd_ready_i`` to ``req_ready_o`` and from
``fwd_rsp_*_i`` to ``rsp_*_o``. Every hub output is driven from a register,
except that the chip port requests also take ``rst_ni`` (section 6.3), so no
output depends combinationally on any other hub input.

Deadlock is avoided by one rule. Neither the hub nor a slice waits on a
forwarded request before serving an incoming request or a memory request,
which is why the memory channel is kept apart from the forward channel. A
slice alternates cycles between its home and incoming channels, so
``in_ready_o`` has no path from the home port. Two cores that read lines owned
by each other's slices therefore cannot deadlock.

6.6 Block sizes
---------------

Each master's outline is derived from its cell area at 65% utilization by the
rule

.. code-block:: text

   block area = (standard-cell area + SRAM area) / 0.65

with each side rounded up to the placement grid of 0.432 um, the common
multiple of the 0.054 um site and the 0.048 um M4 and M5 track pitch that
the top flow snaps instances to. The outline is square unless the tallest
macro with its 2 um halo needs a longer side. The SRAM areas per master are
822.340 um2 for the core, 1,220.072 um2 for the slice and 709.469 um2 for the
hub. As an example, the slice at N = 4 has 302.6 um2 of standard cells in the
synthesis of section 6.1, giving (302.6 + 1,220.1)/0.65 = 2,342.6 um2 and a
side of 113 x 0.432 = 48.816 um, which holds the 42.0 um tall
fakeram7_256x32 with its halo. The outline of record is computed from the
block flow's own synthesized area and recorded in runs/.

The slice and the hub of arrangement cluster_a2 do not reach 65% with a
global route free of overflow. Their outlines are given in the following
table, with the design area (standard cells and SRAMs) and the utilization
after global routing of the block flow at 850 ps (run 12, block
utilization).

=========  ================  ===========  =============  ===========
master     die (um)          core (um2)   design (um2)   utilization
=========  ================  ===========  =============  ===========
l2slice    64.800 x 50.112   2,994        1,899          63%
hub        77.760 x 77.760   5,715        2,404          42%
=========  ================  ===========  =============  ===========

The slice's core is 47.95 um tall, just above the 47.52 um of its two
stacked 128x64 macros with their 4.32 um gap. Its SRAMs then stand in three
columns (the 256x32 macro, the two 128x64 macros, and the two 64x21 macros
with the 64x28 macro), 8.36, 16.72 and 14.63 um wide and separated by two
10 um channels, 59.7 um in all. The 62.64 um wide core leaves 2.9 um west of
the last column, and the logic is placed in the channels. The SRAMs with
their 2 um halos cover 2,105 of the 2,994 um2, so the 614 um2 of standard
cells fill 69% of the rest. A narrower core would close the strip in front
of the west column's pins.

The hub's north and south edges each carry 1,230 pins, 615 for each slice
in a run of half the edge. A run that would fill more than 75% of its free
M5 tracks is placed on M3 as well. M5 gives 19.2 free tracks per um (20.8
less those under the power straps) and M3 gives 27.8, so a run needs
615 / 47.0 / 0.75 = 17.4 um plus the 2 um corner keepout, and the edge
39 um, against 90 um on M5 alone. The hub is then limited by its wiring.
Global routing left overflow in the rows west of the first SRAM column,
where the memory port and the SRAM pins meet, at every smaller square
outline tried, as given in the following table.

=========  ===============  ========
die (um)   routing usage    overflow
=========  ===============  ========
64.80      76%              4,842
69.12      65%              463
73.44      58%              119
75.60      56%              42
77.76      53%              0
=========  ===============  ========

6.7 Channels between partitions
-------------------------------

Partitions do not abut, and every top net runs in a channel or on M7. A
partition blocks M1 to M6 over its own area, so the top crosses a partition
only on M7, which runs north-south. An east-west net must pass a partition
through the channels beside it. The channel width is set by two demands,
the rows that the top's repeaters and hold cells need and the east-west
tracks that the nets crossing the hub need.

With one pin per track, a partition edge carries up to 1/0.048 = 20.8 pins
per um. Each crossing bit is given one repeater (BUFx4, 0.378 um) and two
hold cells (HB1xp67, 0.216 um each, about 23 ps each at the fast corner),
0.810 um of row. At the top's placement density of 0.5 this is
20.8 x 0.810 / 0.5 = 33.7 um of row per um of edge, or 34 rows of 0.27 um,
9.2 um. A 2.0 um row halo at each of the two partition edges adds 4.0 um,
for 13.2 um of rows.

The routing layers of the top are given in the following table, with their
tracks from the kit's track definitions.

=====  ===========  ==========  =============  ===============================
layer  direction    pitch (um)  tracks per um  use at the top
=====  ===========  ==========  =============  ===============================
M2     east-west    0.039       22.2           pins of the channel's cells (7
                                               tracks per 0.27 um row, one
                                               under the rail)
M3     north-south  0.036       27.8           channels only
M4     east-west    0.048       20.8           channels only
M5     north-south  0.048       20.8           channels only
M6     east-west    0.064       15.6           channels only
M7     north-south  0.064       15.6           channels and over partitions
=====  ===========  ==========  =============  ===============================

The global router keeps 75% of each layer's tracks (layer adjustment 0.25),
so M4 and M6 give 0.75 x (20.8 + 15.6) = 27.3 east-west tracks per um. The
tightest cut is a north-south line through a slice and the hub, where the
only east-west room is the channel below the hub and the one above it. Each
of these is the channel width W plus the 15.0 um by which a core is taller
than a slice. In cluster_a2, 1,192 top nets have pins on both sides of that
cut, counted from the pins' positions in the floorplan (report
``floorplan_channels.rpt``). The two channels are full at

.. code-block:: text

   2 x (W + 15.0) x 27.3 = 1,192, so W = 6.8 um

The channel is 25.0 um wide. The cut then has 2 x 40.0 x 27.3 = 2,184
tracks, of which its nets use 55%, and 45% is left as margin for detours
around the partitions, for the repeaters that repair adds and for the M4
and M6 wiring of the channel's own cells. The 13.2 um of rows fit with
11.8 um to spare. North-south routing is not tight, because M7 crosses every
partition. No east-west cut uses more than 12% of its tracks.

No partition pin faces the die edge, and every chip pin faces its hub pin
across the middle band, so no top net needs to run in the die margin. The
margin holds the pins (0.192 um), the core inset of 2.16 um and a 2.0 um
row halo, and is 10.0 um wide.

In the floorplan of run 11 the global route put 1,202 segments on M4 and M6
and 3 on M2 across the tightest cut, and none in the margins. The top's
global routes before and after route-stage repair had no overflow.

6.8 Top clock
-------------

The core clock enters at chip pin ``clk_core``, which is placed on the die
edge facing the clock root. The root lies in the channel beside the hub's
clock pin, at the hub's mid-height, and its buffer ``u_clk_root`` ends the
trunk that every clock pin shares. The divider, the clock mux and two delay
chains stand at the root. The uncore branch leaves the mux through
``u_clk_mux_buf``, and the core branch leaves the root through
``u_clk_core_root``. Each branch forks once in the channel below the hub and
once in the channel above it, midway between the outermost partition pins
of each group, and each fork drives the partition clock pins of its half
directly. No clock wire crosses the hub east-west, because the hub blocks
every east-west layer.

The clock cells are given in the following table.

============================  ===================================  ======================================
cell                          position                             drives
============================  ===================================  ======================================
``u_clk_root``                root                                 divider, mode chain, core branch
``clkbal_mux_*``              root                                 ``u_clk_mux/B1``
``u_clk_mux_buf``             root                                 uncore forks, uncore local fork
``clkbal_core_*``             root                                 ``u_clk_core_root``
``u_clk_core_root``           root                                 core forks, core local fork
``u_clk_core_south``, ...     channel below or above the hub       partition clock pins
``u_clk_core_local``          root                                 the top's core-clock registers
``u_clk_uncore_local``        channel below the hub                the top's uncore registers,
                                                                   ``u_clk_forward``
``u_clk_forward``             channel below the hub's corner       ``u_uc_clk_o_buf``
                              nearest ``uc_clk_o``
``u_uc_clk_o_buf``            at pin ``uc_clk_o``                  ``uc_clk_o``
============================  ===================================  ======================================

The chains are balanced at the slow corner on placement parasitics. The
mode chain ahead of ``u_clk_mux/B1`` matches the divider's clock-to-output,
so that the mean uncore pin arrival is alike in ``func`` and ``half``. The
core chain ahead of ``u_clk_core_root`` then brings the mean core pin arrival
to the mean uncore pin arrival in ``func``. There is one core chain for all
core pins and the top's core-clock registers. The top's registers hang on
the local forks, so that they are not balanced with the partition pins and
launch earlier.

Two pins of a crossing pair share the trunk and the root buffer. A slice
and the hub also share the uncore branch up to its fork. The judge times
with OpenSTA's common-path pessimism removal on (its default, ``same_pin``),
so the 5% derate is charged on the unshared part of the two clock paths
alone. Run 11 gives the latencies and unshared parts before and after this
plan.

6.9 Memory and I/O port timing
------------------------------

The outside memory and I/O devices run on ``uc_clk_o``, the uncore clock
forwarded through ``u_uc_clk_o_buf``, so the chip memory and I/O ports form a
source-synchronous interface with the hub. Every ``mem_*`` and ``io_*`` port is
constrained against the uncore clock as it arrives at pin ``uc_clk_o``
(``-reference_pin``). Each port carries delays against ``clk_uncore`` and,
with ``-add_delay``, against ``clk_uncore_half``. Case analysis leaves one
of the two at the reference in each mode, so each mode times the port
against its own uncore clock, over one uncore period for setup and zero for
hold. Flow sessions, which hold the mux clocks back, use
``clk_core`` and ``clk_div2`` in their place. The resets, ``half_sel`` and
``uc_phase_o`` stay on ``clk_core`` with reference ``u_core0/clk``.

The delays are derived from the assumed figures of the outside device and
board given in the following table (ps).

========================================  =====  =====  ========
figure                                    min    max    source
========================================  =====  =====  ========
device clock-to-output                    40     120    assumed
device setup                                     50     assumed
device hold                                      30     assumed
board flight of ``uc_clk_o`` to device    90     110    assumed
board flight of a data pin                90     110    assumed
========================================  =====  =====  ========

An input is launched when the forwarded clock reaches the device, and its
delay runs from the reference through both flights and the device.
An output must reach the device one period after the clock that the device
sees, less its setup, and must stay after that clock by its hold.

.. code-block:: text

   input  max = 110 + 120 + 110 = 340      min = 90 + 40 + 90   = 220
   output max = 50 + 110 - 90   = 70       min = 90 - 110 - 30  = -50

The delays do not scale with the period.

7. Arrangements
===============

The arrangements are given in the following table, with the planned cell
totals beside those from the counts of section 6.1. A2 is arrangement A as
frozen again after its resets, top clock, memory port and block outlines
changed. A's own manifest is kept as history, and its runs are 05 to 10.

============  ===========================  ========================================  ===================
arrangement   instances                    placement                                 cells (plan, RTL)
============  ===========================  ========================================  ===================
A2            4 cores, 4 slices (N = 4),   four quadrants around the hub, each a     138,000, and
(cluster_a2)  hub (N = C = 4)              core and its home slice, placed R0        4 x core + 16,888
                                           (lower left), MY (lower right), MX
                                           (upper left) and R180 (upper right),
                                           slices toward the middle and lined up
                                           with their cores' edges toward the
                                           hub, hub in the middle row
B (not        2 cores, 6 slices (N = 6),   slices on both sides of the hub, with     130,000, and
built)        hub (N = 6, C = 2)           longer routes                             2 x core + 29,405
============  ===========================  ========================================  ===================

The reduced configuration (top ``cluster_r``) holds one core without the
multiply and divide unit (MUL = 0), one slice at N = 1 and the hub at
N = C = 1 (1,594 cells). The core and slice stand in a row with the hub above
the slice. It runs the whole loop in CI, and the estimator's constants are
fitted on it. Arrangement B has no top RTL, configuration or floorplan yet,
and the second release's netlist drop, which adds and renames core ports, is
not built.

8. Fixed-split baseline
=======================

The baseline is what a careful owner writes by hand today, and step
``baseline`` writes it in the same SDC form as the budget. Every port bit
gets a fixed share of its room by port class, where the room is the least
setup separation between the master's clock and any far end's clock over
every placement, less the setup uncertainty (the master's own period less the
uncertainty where no partition lies at the far end). Every instance is taken
to have the same clock latency, so latency never enters a share. The shares
are given in the following table.

=====================  ==============================================
path class             share of the room
=====================  ==============================================
register to register   driver 35%, top net 20%, receiver 45%
through a partition    driver 25%, each top net 15%, through arc 20%,
                       receiver 25%
=====================  ==============================================

On a through path the room is the tighter of the two ends' rooms. A port with
through arcs only is given 60% of that room inside the block. A register port
whose far end is a through port takes the lesser of its through-path share
(25%) and its register share. Every hold ``-min`` is written as 0, so each
block holds its own boundary. The baseline SDCs carry no ``set_load`` or
``set_driving_cell``. They are merged over modes by the rule of section 2.3,
never rebudgeted, and run through the same block and top flows with all
their repair steps on.

9. Bars and measurement
=======================

9.1 Judge
---------

The judge times the assembled chip flat, in a fresh OpenSTA process for each
corner and mode. It reads the kit and SRAM Liberty of the corner, every
master's routed netlist and the top netlist, the top SPEF and each instance's
SPEF, and the top SDC with the mode's case analysis. Clocks are propagated
and the derate is 0.95 early and 1.05 late. It never reads ``budget.json``.

* A boundary figure comes from the worst path to each endpoint among paths
  through any partition pin.
* An internal figure comes from the endpoints whose worst path has all its
  data pins in one partition. Endpoints whose worst path stays in the top are
  reported apart.
* WNS is the least slack, TNS the sum of negative slacks, per class, check,
  corner and mode.
* The flight error is measured pin to pin on every estimated net sink whose
  driver and sink are cell or partition pins, underated, in ``func``, at each
  corner (latest arrival at the slow corner, earliest at the fast), against
  the estimate that the final budget used and never an extracted file. An
  estimate is within 10% when it differs from the extracted delay by at most
  10% of the extracted delay. A sink that the timer cannot find is counted as
  unmeasured and left out. Results are binned by route length (50 um bins)
  and by whether the net has planned hold cells.
* Area is summed over every leaf cell. Cells named ``fakeram*`` count as
  SRAM, tap, filler and decap cells as physical, and the rest as standard
  cells. Total area counts all three.

The baseline is run three times with different placement seeds. The
global placer has no seed of its own, so seed s above 1 moves every
standard cell of the global placement by a random offset of up to 1 um in x
and y, drawn from s, before repair and legalization, and seed 1 keeps the
placer's result. The detailed router takes the same seed. The
reference for the setup and area bars is the mean of the three runs, and the
spread of a figure is its largest less its least value over the three.

9.2 Bars
--------

The bars of the customer's requirements, and how each is measured, are given
in the following table.

================  ==========================================================
bar               measured as
================  ==========================================================
boundary hold     boundary hold violations at both corners and in both
                  modes, zero apart from endpoints listed as unfixable with
                  their cause
boundary setup    boundary TNS at the slow corner in each mode at least 60%
                  below the baseline mean (no more negative than 0.40 times
                  it), so a baseline mean of 0 asks for 0
over-commitment   no crossing path over-committed in the final
                  ``budget.json`` apart from those listed with a reason
flight time       at each corner, at least 90% of measured sinks within 10%
other violations  setup and hold TNS at each corner and mode, taken apart on
                  paths inside one partition and on the top's own paths
                  (chip ports and top registers, no partition on the path),
                  each no more negative than the least baseline run less the
                  spread, and slew, capacitance and fanout violation counts
                  no more than the largest baseline run plus the spread
area              total and standard-cell area each at most 1.03 times the
                  baseline mean
run time          one budget pass at full size within minutes, from the
                  stage times recorded in runs/
bad input         a clear error, status 2 and an unchanged work folder
================  ==========================================================

9.3 Figures that conflict
-------------------------

Where two figures of the customer's requirements conflict, the external
figure is kept and the arithmetic is recorded here.

* The aim of well under half the boundary setup loss of a fixed split and the
  bar of at least 60% lower boundary setup TNS agree, since 1 - 0.60 = 0.40
  of the baseline's TNS is under half. The 60% TNS bar is the one measured.
* The customer's cell totals add up, as 4 x 18,000 + 4 x 14,000 + 10,000 =
  138,000 for A and 2 x 18,000 + 6 x 14,000 + 10,000 = 130,000 for B. The
  synthesized masters fall short of them. The slice has 2,498 cells, 18% of
  14,000, and the hub 6,896, 69% of 10,000, though 14,417 (144%) at N = 6,
  C = 2. With
  the core at its planned 18,000, A totals 72,000 + 9,992 + 6,896 = 88,888
  cells (64% of 138,000) and B totals 36,000 + 14,988 + 14,417 = 65,405 (50%
  of 130,000). The stated sizes are kept as the customer's figures, no idle
  logic is added to reach them, and the bars are judged on the chip as built.
* The period must give the baseline a boundary WNS of 5 to 10% of the period
  (from -0.05 T to -0.10 T, for example -50 to -100 ps at T = 1,000 ps) while
  the core clock runs near its limit. Where one period cannot meet both, the
  measurement rule is kept, because it defines the setup bar, and the core's
  internal slow-corner WNS at that period is recorded beside it.

9.4 IR drop
-----------

No IR-drop check is run in this release. The rule that would apply is that
a block's drop, from its pins to its cells, and the top grid's drop, from the
chip supply to the block pins, add. The chip's limit is therefore shared out,
and each level is checked against its own share, with the two shares summing
to the limit.

10. Period
==========

The ``clk_core`` period is chosen once per frozen arrangement, before the
tool is run on it, by the rule of section 9.3. The configuration file holds
it (``period``), and the run driver hands it to every tool that reads the top
SDC. Candidate periods are built side by side, each under its own build
folder, and share one top floorplan, because the floorplan and its clock
tree do not depend on the period.

The fixed shares of the baseline scale with the period, so a candidate is
judged only on a baseline built at that period, never by scaling another.
Each candidate's seed-1 baseline is judged, and the worse of its two modes'
boundary setup WNS at the slow corner is read against the period. The window
of 5 to 10% applies to the mean of the three seeds at the period kept. A
candidate whose seed-1 figure lies within half the measured WNS spread of an
edge of the window is kept only once its three-seed mean is inside.

Of the candidates inside the window, the shortest is kept, so that the core
clock stays as near the core's limit (about 829 ps, from its block flow at a
500 ps placeholder clock with the 5% derate) as the rule allows. The
candidates, their figures and the choice are recorded in *Run 13, period of
arrangement A2*. Arrangement A, the first frozen arrangement, ran at 850 ps,
where its baseline's boundary WNS was 31.1% of the period.
