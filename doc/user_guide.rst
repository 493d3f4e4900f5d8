.. ----------------------------------------------------------------------------
.. user_guide.rst : block owner's guide to budgets and results
.. ----------------------------------------------------------------------------

==============================
anglerfish-tb user guide
==============================

1. Design
=========

``anglerfish`` gives every port bit of every partition of the cluster a
setup and a hold budget, writes them as block SDCs, and moves time between
partitions once the blocks are built. A block owner receives the SDCs of a
round, builds the block on them and hands back the routed database with its
parasitics, from which the tool reads what the block achieved at each port.

The tool reads the arrangement's configuration file (TOML), the top
floorplan database after the top clock tree with its global-route guides,
the floorplan views of the masters, each master's synthesized netlist with
an SDC per mode, the fitted top layer RC and partition input loads that the
configuration names, and after each round each master's routed database
with its SPEF per corner. It writes everything into one work folder, which
holds the floorplan extract, the block demand, the top-net flight estimate,
one folder per round with its SDCs and budget table, the harvested block
results and the fixed-split baseline.

Every step is one command. Steps that need the design database or the timer
start OpenROAD or OpenSTA sessions on the Tcl scripts in ``anglerfish/tcl``,
which only measure and write JSON. Every decision is taken in Python. The
loop of one arrangement is given in the following table, where K is the
round number. The run driver ``flow/run.py`` carries it out.

=====  ============  ==================================  =================================
step   name          command or flow                     writes
=====  ============  ==================================  =================================
1      export        ``anglerfish export``               ``floorplan.json``
2      demand        ``anglerfish demand``, per master   ``demand/MASTER.json``
3      estimate      ``anglerfish estimate``             ``flight.json``
4      budget        ``anglerfish budget --round 0``     ``round0/``, and ``baseline/``
                     and ``anglerfish baseline``
5      block flows   ``flow/blocks/Makefile``, per       routed database, SPEF, netlist
                     master, on ``roundK/sdc``           and views of each master
6      top           ``flow/top/run_top.py``             routed and extracted top
7      judge         ``flow/judge/judge.py run``         ``judge.json`` of the round
8      harvest       ``anglerfish harvest``, per master  ``results/MASTER/``
9      as built      ``flow/judge/judge.py asbuilt``,    ``asbuilt-roundK/floorplan.json``
                     full-size runs only                 and ``flight.json``
10     rebudget      ``anglerfish rebudget --round K``   ``round<K+1>/``
=====  ============  ==================================  =================================

Steps 5 to 10 repeat once per round. The rebudget reports whether its
moves have converged, and refuses to write a round past round 3.
``make reduced`` builds and judges round 0 of the reduced configuration,
harvests it and writes round 1 with the default stop threshold of 1.0 ps.
``make full`` builds and judges round 0 of arrangement A2 beside three
baseline seeds. It then takes the stop threshold from the judged seeds
(``judge.py spread``) and builds rounds until one is converged, at most
round 3. Each of its rebudgets takes the clock latencies and top-net delays
of the judged chip (``judge.py asbuilt``) and that threshold
(``--spread``). These commands are given in section 3.8.

The block owner works on step 5. The block is implemented on
``MASTER.sdc`` of the round, and the owner returns the routed database, the
SPEF of each corner, the netlist and the Liberty and LEF views. Harvest then
times the returned block against each ``MASTER.MODE.sdc`` of the same round.
The method behind the shares is given in *anglerfish-tb specification*,
section 3.

2. Inputs
=========

The files that the tool reads are given in the following table, with the
command and option that read each, its producer and its format.

.. list-table::
   :header-rows: 1
   :widths: 24 20 32 24

   * - file
     - read by
     - producer
     - format
   * - arrangement configuration, ``configs/ARRANGEMENT.toml``
     - every command, ``--config``
     - committed
     - TOML (section 2.1)
   * - top SDC, ``constraints/cluster.sdc``
     - export
     - committed, named by ``top_sdc``
     - SDC, period from ``CLK_CORE_PERIOD``
   * - top buffering settings, ``flow/top/buffering.tcl``
     - estimate, budget
     - committed, named by ``buffering``, sourced by the top flow too
     - plain ``set NAME VALUE`` lines
   * - fitted top layer RC, ``flow/estimator/layer_rc.tcl``
     - export, estimate, and budget or rebudget when they plan hold cells on
       a top net
     - ``flow/estimator/fit_rc.py`` (section 2.3), named by ``layer_rc``
     - ``set_layer_rc`` lines (section 2.3)
   * - fitted partition input loads, ``flow/estimator/pin_loads.txt``
     - estimate, and budget or rebudget when they plan hold cells on a top
       net
     - ``flow/estimator/fit_pins.py`` (section 2.3), named by ``pin_loads``
     - one ``MASTER CORNER LOAD`` line per master and corner, in fF
   * - top floorplan database, ``floorplan.odb``
     - export, ``--odb``
     - top flow floorplan stage, after the top clock tree
     - OpenDB
   * - global-route guides, ``floorplan.guide``
     - export, ``--guides``
     - top flow floorplan stage
     - net name, then boxes ``x0 y0 x1 y1 LAYER`` in database units between
       ``(`` and ``)``
   * - floorplan views, ``MASTER.slow.lib`` and ``MASTER.fast.lib``
     - export, ``--views`` (the folder)
     - block flow target ``floorplan-views``
     - Liberty abstract per corner, in fF, with one plain ``capacitance``
       on the clock pin where ``clock_entry`` is given
   * - synthesized netlist, ``1_2_yosys.v``
     - demand, ``--netlist``
     - block flow synthesis at floorplan
     - Verilog
   * - block SDC per mode at floorplan, ``flow/blocks/placeholder.sdc``
     - demand, ``--sdc MODE=PATH``
     - committed
     - SDC (clocks made ideal and derate removed by the tool)
   * - routed database, ``views/MASTER.odb``
     - harvest, ``--odb``
     - block flow
     - OpenDB
   * - parasitics per corner, ``views/MASTER.CORNER.spef``
     - harvest, ``--spef CORNER=PATH``
     - block flow extraction (global-route estimate in the reduced run)
     - SPEF
   * - round SDC per mode, ``roundK/sdc/MASTER.MODE.sdc``
     - harvest, ``--sdc MODE=PATH``
     - budget or rebudget
     - SDC (section 4.3)
   * - block results, ``results/``
     - rebudget, and budget with ``--results``
     - harvest
     - ``anglerfish-result-1`` (section 4.6)
   * - floorplan with latencies as built, ``asbuilt-roundK/floorplan.json``
     - rebudget, ``--floorplan``
     - ``flow/judge/judge.py asbuilt`` (section 3.8)
     - ``anglerfish-floorplan-1``
   * - flight times as built, ``asbuilt-roundK/flight.json``
     - rebudget, ``--flight``
     - ``flow/judge/judge.py asbuilt --flight`` (section 3.8)
     - ``anglerfish-flight-1``
   * - port rename map
     - rebudget, ``--renames``
     - block owner, after a netlist drop
     - JSON ``{master: {old port: new port}}``
   * - kit Liberty (SS and FF, NLDM), LEF and ``setRC.tcl``
     - export, demand, estimate, budget, harvest
     - ORFS ASAP7 platform under ``FLOW_HOME``
     - Liberty, LEF, Tcl (``setRC.tcl`` is sourced ahead of ``layer_rc``)

2.1 Configuration file
----------------------

Paths in the configuration are relative to the file. Its keys are given in
the following table.

==================  ========  ========================================  ====================================
key                 required  reduced value                             use
==================  ========  ========================================  ====================================
``design``          yes       ``"cluster_r"``                           top module, copied into every output
``period``          no        ``1200.0``                                core clock (ps), read only by
                                                                        ``flow/run.py``, which passes it as
                                                                        ``CLK_CORE_PERIOD``
``top_sdc``         yes       ``"../constraints/cluster.sdc"``          top SDC
``buffering``       yes       ``"../flow/top/buffering.tcl"``           top buffering settings
``layer_rc``        no        ``"../flow/estimator/layer_rc.tcl"``      fitted top layer RC, sourced after
                                                                        the platform's ``setRC.tcl``
``pin_loads``       no        ``"../flow/estimator/pin_loads.txt"``     fitted load of a partition data
                                                                        input, per master and corner
``clock_entry``     no        ``{layer = "M5",``                        layer and root cell of the masters'
                              ``root_cell = "BUFx12_ASAP7_75t_L"}``     clock trees, from which export
                                                                        models each clock pin's load
``derate``          yes       ``0.05``                                  timing derate (early 0.95, late
                                                                        1.05)
``uncertainty``     yes       ``{setup = 20.0, hold = 10.0}``           clock uncertainty (ps)
``setup_reserve``   no        ``40.0``                                  setup room (ps) that each path keeps
                                                                        back as slack, 0 when absent
``surplus_reserve`` no        ``0.5``                                   part of its surplus that a data path
                                                                        with one budgeted segment keeps back
                                                                        from the first rebudget on, 0 when
                                                                        absent (section 3.7)
``vt``              no        ``["LVT", "RVT", "SLVT"]``                kit Vt flavours, all three by
                                                                        default
``macros``          no        six ``fakeram7_*`` names                  SRAM Liberty and LEF names
``corners.NAME``    yes       ``liberty = "SS"`` (slow),                Liberty tag of each corner, for
                              ``liberty = "FF"`` (fast)                 exactly ``slow`` and ``fast``
``modes.NAME``      yes       ``case = { half_sel = 0 }``               case analysis of each mode, and
                              (func), ``1`` (half)                      ``func`` must be one of them
``masters.NAME``    yes       ``clock_port = "clk"`` for                clock port of each master, ``clk``
                              ``core``, ``l2slice``, ``hub``            by default
==================  ========  ========================================  ====================================

The keys ``layer_rc``, ``pin_loads``, ``clock_entry`` and ``setup_reserve``
are given in both committed configurations. ``setup_reserve`` is 40.0 ps in
both, the per-endpoint rerun spread of the A2 baselines (40.7 ps, runs/20).
``surplus_reserve`` is in neither: the A2 configuration is frozen with its
round 0, so ``make full`` and the reduced run pass ``--surplus-reserve 0.5``
to rebudget.
Without ``layer_rc`` the platform's layer RC is used alone, and without
``pin_loads`` a partition input is loaded as the input of the top buffer
cell. Without ``clock_entry`` export keeps the clock
pin capacitance of the floorplan views and writes no ``clock_load``. With
it, a master's clock pin is loaded with the wire on the entry layer from the
pin to the master's centre (Manhattan distance, at the layer's fitted
capacitance) plus the input capacitance of the root cell, which must have
exactly one input. A configuration in which ``layer_rc`` or ``pin_loads``
names no file, or ``clock_entry`` holds other keys than ``layer`` and
``root_cell``, is refused.

2.2 Environment
---------------

The environment variables that the tool reads are given in the following
table.

======================  ==================  ================================================
variable                default             effect
======================  ==================  ================================================
``FLOW_HOME``           ``/opt/orfs/flow``  ORFS root, with the kit in ``platforms/asap7``
``CLK_CORE_PERIOD``     unset               core clock period (ps) of the top SDC, which
                                            falls back to 850.0 ps when it is unset
``ANGLERFISH_JOBS``     2                   timer sessions run side by side by export,
                                            demand and harvest
``ANGLERFISH_TIMEOUT``  7200                seconds after which a timer session is ended
======================  ==================  ================================================

Note that export must be given ``CLK_CORE_PERIOD`` when it is run by hand,
because the top SDC falls back to 850.0 ps and the extract would then carry
the wrong period. Each OpenROAD session runs on one thread.

2.3 Fitted estimator files
--------------------------

The top layer RC and the partition input loads are fitted on the reduced
configuration only, so that the estimator is never fitted on an arrangement
on which it is judged. Both generators refuse any configuration whose
design is not ``cluster_r``, and ``fit_rc.py`` also refuses a floorplan or
SPEF of another design. Each writes its command line and the SHA-256 of its
sources into the file's header, and the file is never edited by hand. The
generators and their inputs are given in the following table.

=========================  ===============================  ================================================
generator                  writes                           reads
=========================  ===============================  ================================================
``fit_rc.py``              ``layer_rc.tcl``                 ``--topviews``, the routed reduced top
                                                            (``cluster_r.odb`` and ``cluster_r.slow.spef``),
                                                            and ``--floorplan``, its ``floorplan.json``
``fit_pins.py``            ``pin_loads.txt``                ``--views``, a built reduced round's
                                                            ``MASTER.CORNER.lib``
=========================  ===============================  ================================================

Both take ``--config`` and ``--out``, and both exit with status 2 and one
line on standard error when they refuse. The committed files were written by
the commands below, on round 0 of the reduced run at 1200 ps.

.. code-block:: text

   python3 flow/estimator/fit_rc.py --config configs/cluster_r.toml \
           --topviews build/cluster_r/p1200/round0/topviews \
           --floorplan build/cluster_r/p1200/tool/floorplan.json --out flow/estimator/layer_rc.tcl
   python3 flow/estimator/fit_pins.py --config configs/cluster_r.toml \
           --views build/cluster_r/p1200/round0/views --out flow/estimator/pin_loads.txt

``fit_rc.py`` fits resistance and capacitance per layer by non-negative least
squares over the routed nets, and writes only the layers on which at least
20 nets run 5 um or more (M2 to M6 in the committed file). The other
layers keep the platform's value. It also reports the routed length over
the estimator's tree length, which ``anglerfish/estimate.py`` carries by
hand as its detour factor (0.993). A fitted file holds nothing but comments and complete
``set_layer_rc -layer L -resistance R -capacitance C`` lines (kohm/um and
fF/um), each for a layer that ``setRC.tcl`` has, at most once and with
positive values. ``fit_pins.py`` writes the median capacitance of each
master's data input pins at each corner, which includes the pin's entry
wire and port buffer, and needs at least 20 such pins per view.

The run driver keys export, estimate and rebudget on ``flow/estimator`` as
well, so a new fit is taken up by the next run.

3. Commands
===========

Every command takes the form
``anglerfish COMMAND --config FILE --work FOLDER [options]``, and the work
folder must exist. The two common options are given in the following table.

============  ========  =====================================================
option        required  value
============  ========  =====================================================
``--config``  yes       arrangement configuration (TOML)
``--work``    yes       work folder, into which every output is written
============  ========  =====================================================

The exit statuses are given in the following table.

======  ==================================================================
status  meaning
======  ==================================================================
0       done, or help printed (``-h``, ``--help``)
1       fault not caught by the tool, reported with a Python traceback
2       input refused, with one line on standard error (section 6)
======  ==================================================================

3.1 export
----------

Export writes ``floorplan.json`` from the top floorplan. It runs one
OpenROAD session for the geometry and one timing session for each mode and
corner. Where the configuration gives ``clock_entry``, the geometry session
runs first, and the timing sessions read copies of the masters' views in
which the clock pin carries the modelled entry load. Each timing session
sources ``setRC.tcl`` and then ``layer_rc`` before it estimates the top
clock tree's parasitics. The fields that export adds for the clock plan and
case analysis are given in section 4.7. The options are given in the
following table.

============  ========  =====================================================
option        required  value
============  ========  =====================================================
``--odb``     yes       top floorplan database after the top clock tree
``--guides``  yes       global-route guides of the top nets
``--views``   yes       folder of the masters' abstracts, holding
                        ``MASTER.slow.lib`` and ``MASTER.fast.lib``
============  ========  =====================================================

3.2 demand
----------

Demand writes ``demand/MASTER.json`` from a synthesized netlist. It runs one
OpenSTA session for each corner and mode, with ideal clocks and no derate
whatever the SDC sets. Like harvest, it lists the endpoints behind every
input bit that ends on registers (section 4.6). The options are given in
the following table.

=================  ========  ===================================================
option             required  value
=================  ========  ===================================================
``--master``       yes       master name of the configuration
``--netlist``      yes       synthesized Verilog netlist of the master
``--sdc``          yes       ``MODE=PATH``, given once for every mode of the
                             configuration
=================  ========  ===================================================

3.3 estimate
------------

Estimate writes ``flight.json``, the flight time of every top net sink at
both corners, and replaces any earlier one. Wires are timed on the
platform's layer RC with the fitted layers of ``layer_rc`` over it, and a
partition input is loaded with its master's fitted load from
``pin_loads``. The only option is given in the following table.

=============  ========  ========================================================
option         required  value
=============  ========  ========================================================
``--round K``  no        rebuffer the nets that the budget of round K cannot
                         afford, reading ``roundK/budget.json``
=============  ========  ========================================================

Under ``--round`` a sink's required time is its estimate plus the least
slow-corner spare of its paths. A path's spare is its setup slack in
``roundK/budget.json`` less its shortfall from the ``unmet`` list there:
for ``segment_over_share``, ``through_over_share`` and
``share_below_least`` the least delay beyond the share, for ``flight_over_period`` the flight beyond the room.
A net whose sinks need more than 0.05 ps below their estimate is
rebuffered by van Ginneken's programme, and the new placement is kept only
if it improves the net's worst slack. A round must be budgeted again after
a new estimate.

3.4 budget
----------

Budget splits the floorplan's budget and writes ``roundK/``. It prints one
line, for example ``round0: 0 over-committed paths, 0 more with a share below
its least delay``. These are the paths whose own ``unmet`` entries carry one
of the four reasons of over-commitment, and the other paths listed as
``share_below_least`` (section 4.5). Port-bit entries are not counted,
because each names only its binding path. The options are given in the following table.

=================  ========  =======  ================================================
option             required  default  value
=================  ========  =======  ================================================
``--round K``      no        0        round to write
``--results``      no        off      use ``results/`` in place of the demand for
                                      every master that has a results folder
``--reserve PS``   no        config   setup room that each path keeps back as slack,
                                      in place of ``setup_reserve``
=================  ========  =======  ================================================

Each path keeps back the least of the reserve and its room less the
synthesized demand of its segments, and the shares are split on the rest, so
a path whose blocks meet their shares keeps that much slack at the chip.

3.5 rebudget
------------

Rebudget reads round K, the block results and the inputs of budget, and
writes round K+1. It prints one line, for example
``round1: largest move 18.0 ps, converged, 0 over-committed paths, 0 more
with a share below its least delay`` (or ``moving``), the counts as for
budget. The options are
given in the following table.

========================  ========  =======  ==============================================
option                    required  default  value
========================  ========  =======  ==============================================
``--round K``             yes                round to start from
``--flight``              no                 flight times as built, in place of
                                             ``flight.json``
``--floorplan``           no                 ``floorplan.json`` with latencies as built
``--renames``             no                 JSON map ``{master: {old port: new port}}``
``--guard``               no        spread   ps that a donor keeps above its achieved delay,
                                             at least 5.0 by default
``--baseline-results``    no                 harvest of one baseline seed (a folder), given
                                             two or more times; each segment then keeps its own
                                             range across the seeds (at least 5.0) as its
                                             guard, and ``--guard`` may not be given
``--spread``              no        1.0      ps of rerun spread below which moves stop
``--reserve PS``          no        config   setup room that each path keeps back, in place
                                             of ``setup_reserve``
``--surplus-reserve F``   no        config   part of its surplus over its demand that a data
                                             path with one budgeted segment keeps back, at
                                             least R, in place of ``surplus_reserve``; at
                                             least 0 and below 1
``--results``             no        work     harvested round, ``results/`` of the work
                                             folder by default
========================  ========  =======  ==============================================

A segment's achieved delay is the harvested one less the setup cost of the
hold delay that round K planned in the block for that port. The cost is the
sum of the ``slow_cost`` of its hold fixes, at most their ``extra`` times
the slow-to-fast ratio, and is divided by the ratio at the fast corner. The
achieved delay is never taken below the synthesized demand with round K+1's
own hold plan added. The round is then written in the order below.

1. Pads that round K planned for a path which no longer exists in its mode
   (dropped by case analysis or by a netlist drop) are released, and the
   segment's least delay is taken without them.
2. Round K's shares are fitted to the new rooms without any donor move, and
   the hold shortfalls are placed on these shares by the rules of budget
   (section 4.4).
3. Time is moved from donors to the segments that missed, with the padded
   demand as the achieved delay, so a segment never donates the setup room
   that its own pad needs. A segment that missed takes its paths' unused
   room first. On a path whose achieved delays exceed its room as built, or
   that round K listed as ``flight_over_period``, ``latency_mismatch`` or
   ``hold_unabsorbed``, it grows only by what the other segments give, so
   the sum of that path's shares never grows.
4. Hold is split again.

The round is converged when no path has a coverable deficit above
``--spread`` and no share was cut by more than ``--spread`` to fit a room
that the figures as built shrank, or when it is round 3. The run driver of a full-size run
passes as ``--spread`` the median per-endpoint setup spread of the judged
baseline seeds (section 3.8), because a single boundary endpoint's slack
moves by that much between seeds, and it passes ``--floorplan`` and
``--flight`` as built. The reduced run passes none of these.

3.6 harvest
-----------

Harvest writes ``results/MASTER/CORNER.MODE.json`` from a routed block. It
runs one OpenROAD session for each corner and mode, with every real clock
propagated and ``::clock_tree_built`` set to 1. The options are given in the
following table.

=================  ========  ===================================================
option             required  value
=================  ========  ===================================================
``--master``       yes       master name of the configuration
``--odb``          yes       routed database of the master
``--spef``         yes       ``CORNER=PATH``, given for ``slow`` and ``fast``
``--sdc``          yes       ``MODE=PATH``, the round's ``MASTER.MODE.sdc``,
                             given once for every mode
``--out``          no        results folder, ``results/`` of the work folder
                             by default
=================  ========  ===================================================

Without ``--out`` a harvest of another round replaces ``results/``. The run
driver gives each round a folder of its own (``results-roundK/``) and passes
it to the rebudget with ``--results``, so a restarted run never rebudgets a
round on a later round's harvest. Every master of one round is harvested
before its rebudget.
Each result lists the endpoints behind every input bit that ends on
registers (section 4.6).

3.7 baseline
------------

Baseline writes the fixed-split SDCs into ``baseline/sdc/`` from
``floorplan.json`` and ``demand/``. It takes no option beyond the common
two. Its shares are those of *anglerfish-tb specification*, section 8.

3.8 Run driver and judge
------------------------

The run driver and the judge give a full-size run its rounds, its inputs
as built and its stop threshold. The commands that a tool user calls by
hand are given in the following table, with A2 as the arrangement.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - command
     - effect
   * - ``flow/run.py round --number K``
     - For K from 1 to 3, harvests round K-1, writes
       ``asbuilt-round<K-1>/``, rebudgets round K-1 with the baselines'
       spread and builds and judges round K, as ``make full`` does. K = 0
       builds and judges round 0 from its existing budget. The floorplan
       stage is not run. ``--seed`` sets the block flows' seed and
       ``--seeds`` the baseline seeds that the spread is taken over.
   * - ``flow/judge/judge.py asbuilt --judge J --floorplan F --out O``
       ``[--flight FL --flight-out FO]``
     - Copies F with every clock-plan latency replaced by the judged rise
       arrival of the plan's clock, and with ``--flight`` writes FO, the
       flight times of FL with the judged top-net delays.
   * - ``flow/judge/judge.py spread --judge-dir D`` (once per seed)
       ``[--mode func]``
     - Prints the stop threshold in ps to 0.1.

``judge.py asbuilt`` replaces the latency of every pin that ``floorplan.json``
lists, and fails when the judge result has no ``clock_pins`` section, lacks
a pin or lacks the plan's clock at a pin. The plan includes chip outputs
that carry a clock, such as ``port:uc_clk_o``, the reference pin of the
memory and I/O port delays, and the judge records the latency at these
outputs. A ``judge.json`` written before the judge recorded them must be
judged again. The ``trunk`` of the export is kept. With ``--flight``, each
sink's late delay at the slow corner and early delay at the fast corner are
taken from the judge folder's ``flight.slow.json`` and ``flight.fast.json``,
the other side of each corner keeps the estimate's ratio to the measured
side, and a sink the judge could not measure keeps its estimate. Nets to
and from chip ports count, as do the combinational top cells (written under
``cells``), and whatever mode func holds constant is taken from the judge's
mode-half files (``flight_half.CORNER.json``). The judge still holds the
flight bar of every round to the floorplan estimate, over nets between
partition and cell pins only, with round 0's planned hold cells where it
has any.

``judge.py spread`` reads ``timing.MODE.slow.json`` in each judge folder and
takes, for every boundary setup endpoint that all seeds share, the range of
its slack over the seeds. It prints the median of these ranges, and needs at
least two seeds. On the three A2 baseline seeds at 850 ps it gives 43.4 ps.

4. Outputs
==========

4.1 Work folder
---------------

The work folder of the reduced run is ``build/cluster_r/p1200/tool``, and
that of a full-size run ``build/cluster_a2/p850/tool``. Its layout is given
below.

.. code-block:: text

   WORK/
     floorplan.json               export
     demand/MASTER.json           demand
     flight.json                  estimate
     round0/                      budget --round 0
       budget.json
       flight.json                only when hold cells are planned on top nets
       sdc/MASTER.MODE.sdc        one per master and mode, read by harvest
       sdc/MASTER.sdc             one per master, read by the block flow
     round1/ to round3/           rebudget --round 0 to 2, same files
     results/MASTER/CORNER.MODE.json   harvest without --out, latest round only
     results-roundK/MASTER/...    harvest --out, one folder a round (run driver)
     baseline/sdc/                baseline, same SDC files as a round
     asbuilt-roundK/floorplan.json    judge.py asbuilt, full-size runs only
     asbuilt-roundK/flight.json       judge.py asbuilt --flight, likewise

An ``anglerfish`` command never deletes a file. A file that an earlier
run wrote into a round folder and that a new run does not write (such as a
round's ``flight.json``) stays in place.

4.2 Round folder of the flow
----------------------------

The run driver builds each round beside the work folder, in
``build/ARRANGEMENT/pPERIOD/roundK/``. Its contents are given in the
following table.

================  ==============================================================
folder or file    content
================  ==============================================================
``sdc/``          copy of the round's SDCs, which the block flows read
``blocks/``       ORFS work folder of each master
``views/``        ``MASTER.v``, ``MASTER.odb``, ``MASTER.lef``,
                  ``MASTER.CORNER.lib``, its early-arc copy
                  ``MASTER.CORNER.min.lib`` (from the output arrivals in
                  ``MASTER.CORNER.arrivals``) and ``MASTER.CORNER.spef``
``top/``          top flow work folder
``topviews/``     assembled top netlist, database and SPEF per corner
``judge/``        ``judge.json``, ``judge.txt``, the timing results
                  ``timing.MODE.CORNER.json``, the measured flights
                  ``flight.CORNER.json`` and the session logs. The reduced
                  run adds ``paths/`` and ``invariants.json``, and a
                  full-size run adds ``bars.json``
================  ==============================================================

A full-size run writes ``round0/`` to ``round3/`` as far as its rounds go,
and the baseline seeds in ``baseline-sS/``.

Stage stamps and logs are kept in ``build/ARRANGEMENT/pPERIOD/stamps`` and
``logs``.

4.3 Block SDCs
--------------

A round writes ``MASTER.MODE.sdc`` for every master and mode and a merged
``MASTER.sdc`` for every master. The per-mode file holds, for every port bit
and through arc, the binding share over every placement of the master
(least setup share, largest hold share). The merged file keeps the least
setup share, the largest hold share and the largest load of the per-mode
files and the driving cell of the first mode in name order, and is written
against the ``func`` period. A port bit on no budgeted path, such as a
tied one, gets no delay. Each file stands alone and holds the sections
given in the following table, in this order.

======================  ==============================================================
section                 commands
======================  ==============================================================
Clock                   ``create_clock`` on the master's clock port at the period of
                        the clock that reaches it in the mode, waveform 0 to T/2,
                        ``set_clock_uncertainty -setup`` and ``-hold``, and
                        ``set_timing_derate -early 0.95`` and ``-late 1.05``
Boundary cells and      ``set_driving_cell -lib_cell`` on each input, the cell that
loads                   drives the port in the flight estimate (top repeater,
                        driver or hold cell), and ``set_load`` in fF on each
                        output, the largest estimated net load over corners and
                        placements
Reference register      procedure ``budget_reference`` and the variables
                        ``reference``, ``late``, ``early``, ``hold_late``,
                        ``hold_early``, ``skew`` and ``hold_skew``
Inputs                  ``set_input_delay -max`` and ``-min`` per input bit
Outputs                 ``set_output_delay -max`` and ``-min`` per output bit
Through arcs            ``set_max_delay`` and ``set_min_delay`` between the two
                        ports of each arc
======================  ==============================================================

Every delay is written against the master's own clock. No virtual clock is
used, because a reference pin must lie in the network of the named clock,
and the offset between the real launch or capture clock and the master's
clock is folded into the values. While ``::clock_tree_built`` is unset or 0,
``budget_reference`` returns the plain clock and zero arrivals. Once it is
1, the procedure propagates the clock and names as reference pin the clock
pin of the register (memories left out) whose mean of late and early
arrival is nearest the mean of all registers. With several corners loaded,
``late`` and ``early`` are taken at the corner where the clock arrives
latest (the setup corner) and ``hold_late`` and ``hold_early`` at the one
where it arrives earliest (the hold corner), and the mean is taken at the
setup corner. A block flow must therefore
set ``::clock_tree_built 1`` before it sources the SDC after clock tree
synthesis. The file already sets the derate, uncertainty, loads and driving
cells that the budget assumes, so the block flow must not set them again.

The written values follow from the shares as given in the following table,
where T is the period, S a setup share, H a hold share, Us and Uh the setup
and hold uncertainty, and Dmax and Dmin the sum of the written values of
an arc's two end ports. Values are taken from the unrounded shares and
printed to 0.1 ps, so a value recomputed from the shares of
``budget.json`` may differ in its last digit.

===============  ====================================  =====================================
item             ``-max``                              ``-min``
===============  ====================================  =====================================
input            (T - Us - 1.05 S) - skew              (Uh - 0.95 H) + hold_skew
output           T - Us - 1.05 S                       Uh - 0.95 H
through arc      (1.05 S + Us + Dmax) + early          (0.95 H - Uh + Dmin) + hold_late
===============  ====================================  =====================================

Here ``skew`` is the reference register's late less early arrival at the
setup corner and ``hold_skew`` the same at the hold corner, ``early`` its
early arrival at the setup corner and ``hold_late`` its late arrival at the
hold corner. They are 0 before the tree is built. A
setup share is the most that the segment may take (underated, in block
time), and a hold share the least that it must keep. A hold share may be
negative, in which case the segment may be that much faster than zero. A
port with through arcs only gets the share (T - Us)/1.05 for setup and
Uh/0.95 for hold, so its port delays are 0.0 and its arcs carry the
budget.

A hold pad that the budget plans on an input bit raises the bit's least
delay at the fast corner from m to m + S, where S is the shortfall, and the
bit's hold share and ``-min`` are split from the raised figure. The budget
counts this as padding on the endpoints behind the bit whose least delay d
is below m + S, each by m + S - d, and charges each of them that padding
times ``slow_fast_ratio`` on its own greatest delay at the slow corner.
Endpoints past the listed cut are taken at the bit's greatest delay, padded
by m + S less the cut. The setup share of the bit allows for the largest of
these figures and no more. Hold repair must therefore add the delay in
front of the registers that fall short, and not at the port, where it
would also delay the endpoints with long paths. The rule is given in full
in *anglerfish-tb specification*, section 3.5.

4.4 budget.json
---------------

``budget.json`` (format ``anglerfish-budget-1``) holds the whole split of one
round. Every number is rounded to 0.1, apart from ``derate``,
``surplus_reserve`` and ``slow_fast_ratio``, which are written to four
places, and keys are sorted.
Its top-level keys are given in the following table.

===================  ==================================================================
key                  value
===================  ==================================================================
``format``           ``anglerfish-budget-1``
``round``            round number
``design``           top module
``derate``           configuration derate (0.05, the SDCs carry 0.95 and 1.05)
``uncertainty``      ``setup`` and ``hold`` uncertainty (ps)
``setup_reserve``    setup room that each path keeps back at most (ps), from the
                     configuration or ``--reserve``
``surplus_reserve``  part of its surplus that a data path with one budgeted segment
                     keeps back, from the configuration or ``--surplus-reserve``;
                     0 in round 0
``slow_fast_ratio``  slow-to-fast delay ratio of the hold cell in the kit, used to
                     cost hold delay at the slow corner
``paths``            every crossing path, by name (the pins joined with ``" > "``)
``ports``            binding budget of every master port bit and through arc
``unmet``            every budget that cannot be met, with its reason (section 4.5)
``dropped``          paths left out, with the net and the cause
``assumed``          figures the export did not give, taken from the far end
``hold_fixes``       hold delay planned on a block segment or a top net
``moves``            rebudgeted rounds only, the moves of the round
===================  ==================================================================

Each path entry holds ``launch``, ``capture``, ``check`` (``setup`` or
``recovery``), ``segments`` and ``modes``. A mode in which case analysis holds
a net of the path is left out of ``modes``. The segments are named
``KIND:NAME``, with the kinds given in the following table. Only ``out``,
``in`` and ``through`` are budgeted.

============  ====================  ================================================================
kind          name                  delay
============  ====================  ================================================================
``out``       ``INSTANCE/PORT``     partition output, from its register
``in``        ``INSTANCE/PORT``     partition input, to its register
``through``   ``INSTANCE/IN>OUT``   combinational arc of a partition
``net``       ``NET>SINK``          top net to one sink, from ``flight.json``
``cell``      ``CELL/PIN>OUT``      top combinational cell
``clk_to_q``  ``CELL/PIN``          top register clock-to-output
``setup``     ``CELL/PIN``          top register setup time (max), less its hold time (min)
``input``     ``port:NAME``         chip input, 0 (its external delay is in the room)
``output``    ``port:NAME``         chip output, 0 (likewise)
============  ====================  ================================================================

Each mode holds one entry per corner, with the fields given in the
following table.

=========================  =============================================================
field                      value (ps)
=========================  =============================================================
``edges``                  ``setup`` and ``hold`` separation of the two clocks, and the
                           ``launch`` and ``capture`` edges of the setup pair
``clocks``                 ``launch`` and ``capture`` clock names
``latency.launch``,        ``early`` and ``late`` clock-plan latency of the end's clock
``latency.capture``        pin in chip time, and the master's ``insertion`` delay (all
                           0 at a chip port)
``crpr``                   pessimism removed, 0.10 times the least of the shared
                           clock latency, the launch pin's late latency and the
                           capture pin's early latency
``fixed``                  ``max`` and ``min`` underated delay of the segments that are
                           not budgeted
``setup.room``             time for the budgeted segments (*anglerfish-tb
                           specification*, section 3.4)
``setup.reserve``          part of the room that the path keeps back as slack, the
                           least of ``setup_reserve`` and the room less the
                           segments' synthesized demand, and 0 where that is negative;
                           from round 1 on a data path with one budgeted segment
                           keeps at least ``surplus_reserve`` times that surplus,
                           and a reset path keeps the first figure alone
``setup.shares``           setup share of each budgeted segment, which sum to at most
                           the room less the reserve
``setup.slack``            room less the reserve and the sum of the shares
``hold.need``              fast corner only, the sum that the hold shares must reach
``hold.shares``            fast corner only, hold share of each budgeted segment
=========================  =============================================================

``ports`` is keyed by master, then by port bit or ``through:IN>OUT``, then by
mode. Each mode holds ``setup`` and ``hold``, each with ``share`` (the
written share, least setup at the slow corner and largest hold at the fast
corner over every placement), ``instance`` (the placement that binds) and
``path`` (the path that fixed it). The entries of the four lists are given
in the following table.

================  ===================================================================
list              fields of each entry
================  ===================================================================
``unmet``         ``reason``, ``figures``, and where it applies: ``path``, ``mode``,
                  ``corner`` and ``check`` for a path, ``master``, ``port``, ``mode``
                  and ``path`` for a port bit (slow corner), or ``master``, ``port``
                  and ``mode`` for ``no_history``
``dropped``       ``path`` (or the sink pin of a tied net), ``net``, and ``why``,
                  which is ``tied`` or ``case in MODE``
``assumed``       ``pin``, ``mode``, ``clock``, and ``what``, which is ``io`` (a chip
                  port budgeted with zero external delay) or ``latency`` (a top
                  register given the far end's clock and latency)
``hold_fixes``    ``path``, ``mode``, ``segment`` (the block segment or
                  ``net:NET>SINK`` that takes it), ``extra`` (the shortfall added at
                  the fast corner, ps) and ``slow_cost`` (ps, on a block segment the
                  drop of its least slow-corner setup spare, on a top net the
                  growth of its slow-corner delay)
================  ===================================================================

The shared clock latency of ``crpr`` is the ``trunk`` entry of the two
clock pins in ``floorplan.json`` (section 4.7). Two ends on the same clock
pin share their whole latency, and a pair without an entry shares none. A
net is held by case analysis when a case port drives it or when the mode's
``constants`` hold its driver through the top's gates, so a path through a
gate whose output a case value fixes is dropped in that mode.

Hold shortfalls above 0.05 ps are placed once setup has been split,
largest first, and setup is then split again on the padded demand.
Where every placement of the path's port bits falls short, a block segment
is tried before a top net, and otherwise the path's own top nets are tried
first. A top net takes it as hold cells in front of its sink, provided the
slow-corner growth fits the setup slack of the paths through that sink. A
block segment takes it if its setup spare (the least slow-corner share less
demand over every path, placement and mode of the port bit) stays at or
above zero once its demand has grown by the pad. The capturing block's
input is preferred, and among the other segments the one with the most
spare left. An output bit or through arc grows as a whole, by the
shortfall at the fast corner and the shortfall times ``slow_fast_ratio``
at the slow corner. An input bit is padded on the endpoints behind it, as
given in section 4.3, so an endpoint with setup room costs nothing.

A round written by rebudget also holds ``moves``, whose fields are given in
the following table.

==============  ==================================================================
field           value
==============  ==================================================================
``largest``     largest change of any setup share in the round (ps)
``deficit``     largest coverable deficit left on any path (ps)
``spread``      ``--spread`` (ps)
``guard``       ``--guard`` (ps), or the spread and at least 5.0 without it,
                which with seeds only segments that a seed does not time keep
``seeds``       number of ``--baseline-results`` given
``correction``  largest cut of a share to fit a room that shrank (ps)
``converged``   true when ``deficit`` and ``correction`` are at most
                ``spread``, or at round 3
==============  ==================================================================

4.5 Reasons
-----------

Every entry of ``unmet`` carries exactly one reason, and a budget listed
twice keeps its first. For a path's setup check the first five reasons
below are tried in order, and the first that applies is kept. The first
four mark the path as over-committed: its least delays do not fit the time
available. ``share_below_least`` does not. The reasons
and their figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - reason
     - figures
     - meaning
   * - ``latency_mismatch``
     - ``edge``, ``launch_latency``, ``capture_latency``, ``room``
     - The clock latency difference between the two ends alone breaks the
       check. ``edge`` is the setup separation, ``launch_latency`` the
       launch end's late latency plus insertion, ``capture_latency`` the
       capture end's early latency plus insertion, and ``room`` the derated
       time left after the clocks, the uncertainty and any external delay,
       which is zero or less.
   * - ``flight_over_period``
     - ``flight``, ``room``
     - The top alone uses up the time. ``flight`` is the fixed delay (top
       nets, top cells, top register clock-to-output and setup) and ``room``
       the time before it, divided by 1.05.
   * - ``through_over_share``
     - ``segment``, ``share``, ``least`` on a path, or ``share``, ``least``,
       ``instance`` on a port bit
     - A through arc's least delay exceeds its setup share. ``least`` is the
       demand (or the harvested delay after a round) with any hold delay
       planned in the block.
   * - ``segment_over_share``
     - as ``through_over_share``
     - A port's least achievable delay exceeds its setup share.
   * - ``share_below_least``
     - as ``through_over_share``, and ``margin``
     - A share lies below its segment's least delay, but the path's least
       delays fit the time available, so the path is not over-committed.
       ``margin`` is the time available less the sum of the least delays
       (for a port bit, the least over the paths through the binding
       segment). A reserve or a donor's guard holds that time.
   * - ``hold_unabsorbed``
     - ``shortfall``, ``slow_cost``, ``best_spare``
     - No segment can take a hold shortfall without breaking setup.
       ``shortfall`` is the pad it needs in fast-corner delay, at the
       corner that binds (the entry's ``corner``): the hold need less the
       sum of the segments' least delays, divided by ``slow_fast_ratio``
       at the slow corner,
       ``slow_cost`` the shortfall times ``slow_fast_ratio``, and
       ``best_spare`` the largest setup spare left among the path's block
       segments.
   * - ``no_history``
     - ``share``, ``instance``
     - After a netlist drop a port has no earlier result by name, by net
       sequence or by the rename map, and was split afresh. ``share`` is
       its slow-corner setup share in the first mode.

What a block owner does about each reason is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reason
     - action
   * - ``latency_mismatch``
     - Nothing inside the block closes it. The path is reported to the top,
       where the clock plan or the period must change.
   * - ``flight_over_period``
     - Nothing inside the block closes it. The owner checks that the block's
       pin on the path sits where the floorplan placed it and reports the
       path to the top, where the route or its repeaters must change.
   * - ``through_over_share``
     - The arc is made as fast as the logic allows. If the built arc still
       misses, a rebudget grants it time from the other segments of its
       paths that met their shares, and a lasting miss asks for the port to
       be registered in a later netlist.
   * - ``segment_over_share``
     - The logic between the port and its register is made as fast as it
       allows, and a rebudget grants time as for a through arc.
   * - ``share_below_least``
     - The block closes its share as for ``segment_over_share``. A miss by
       less than ``margin`` leaves the path within its time available.
   * - ``hold_unabsorbed``
     - The written ``-min`` is closed where setup allows, and never at the
       cost of the setup share. A miss that the judge then finds is reported
       to the top.
   * - ``no_history``
     - A renamed port is given in a rename map (``--renames``) so that it
       keeps its history. A new port takes its share as a first estimate.

4.6 Results and demand
----------------------

Harvest writes one result per master, corner and mode (format
``anglerfish-result-1``), timed with derate for the slacks and without it
for the delays. Demand writes the same per-port records for every corner
and mode in one file per master (format ``anglerfish-demand-1``, under
``corners.CORNER.modes.MODE``), with the insertion delay estimated and no
slack fields. The fields are given in the following table, all in block
time.

=========================  ===============================================================
field                      value
=========================  ===============================================================
``insertion``              ``mean`` of each register's midpoint between early and late
                           clock arrival, least early (``min``) and greatest late
                           (``max``), memories left out. Demand writes one stage more
                           than a fanout of 8 needs, at 28.0 ps a stage (SS) and 17.5 ps
                           (FF), as all three
``ports.P.direction``      ``input`` or ``output``
``ports.P.kind``           ``register``, ``through`` (through arcs only), ``clock`` or
                           ``unconstrained``
``ports.P.check``          ``recovery`` where the port reaches an asynchronous pin
``ports.P.max``, ``min``   register ports only. For an output, the latest and earliest
                           arrival at the port after the clock edge. For an input, the
                           longest delay to a register plus setup and the shortest
                           less hold
``ports.P.slack_setup``,   result only, the least derated slack against the round's
``slack_hold``             SDC
``ports.P.endpoints``      input register ports only. ``list`` holds the register pins
                           behind the bit in order of their least delay from it, up to 24
                           and within 300 ps of the first, each with ``pin``, its own
                           least delay ``min`` and, where timed, its greatest delay
                           ``max``. ``cut`` is the least delay of the first pin left out,
                           and is absent when none was
``through``                list of arcs with ``from``, ``to``, ``max``, ``min`` and, in a
                           result, ``slack_setup`` and ``slack_hold``
=========================  ===============================================================

A port that the SDC constrains and the timer leaves untimed stops the
harvest (and the demand), because it would otherwise be recorded as
unconstrained. An ``endpoints`` record with an empty list is refused.

4.7 Floorplan extract
---------------------

``floorplan.json`` (format ``anglerfish-floorplan-1``) follows *anglerfish-tb
interfaces and formats*, section 3. The fields that carry the clock plan's
shared paths, the modelled clock loads and the case constants are given in
the following table.

========================  ===================================================================
field                     value
========================  ===================================================================
``modes.MODE.constants``  every net whose driver the timer holds at 0 or 1 under the
                          mode's case values, through the top's gates, with that value.
                          Both corners must agree
``masters.M.clock_load``  modelled clock entry load (fF) per corner, only where the
                          configuration gives ``clock_entry``. Nothing in the budget reads it
``trunk``                 per mode and corner, the late arrival (ps, underated) at the last
                          pin that the clock paths of two sinks share, keyed by the two pin
                          names in sorted order joined by a space
========================  ===================================================================

A clock path is followed back through a generated clock's source to the net
that drives it and not through a register, so in ``half`` the divided
uncore clock shares no path with the core clock, and core-to-uncore pairs
have no ``trunk`` entry there. ``judge.py asbuilt`` replaces the latencies
and keeps the rest of the file.

5. Worked round
===============

5.1 Run and commands
--------------------

The excerpts below come from the reduced configuration, made by
``make reduced`` at 1200 ps with the block flows stopped after global route.
Its blocks are neither detail-routed nor extracted, and their SPEF is the
global router's estimate. The top is routed and extracted. The run driver
gave the commands below, with ``CLK_CORE_PERIOD=1200``,
``C=configs/cluster_r.toml``, ``W=build/cluster_r/p1200/tool`` and
``R=build/cluster_r/p1200/round0``, and built the blocks, the top and the
judge between the budget and the harvest. Demand and harvest were run for
every master and are shown for one.

.. code-block:: text

   anglerfish export   --config $C --work $W --odb build/cluster_r/floorplan/floorplan.odb \
                       --guides build/cluster_r/floorplan/floorplan.guide \
                       --views build/cluster_r/floorplan/views
   anglerfish demand   --config $C --work $W --master core \
                       --netlist build/cluster_r/floorplan/blocks/core/results/asap7/core/base/1_2_yosys.v \
                       --sdc func=flow/blocks/placeholder.sdc --sdc half=flow/blocks/placeholder.sdc
   anglerfish estimate --config $C --work $W
   anglerfish budget   --config $C --work $W --round 0
   anglerfish baseline --config $C --work $W
   anglerfish harvest  --config $C --work $W --master core --odb $R/views/core.odb \
                       --spef slow=$R/views/core.slow.spef --spef fast=$R/views/core.fast.spef \
                       --sdc func=$R/sdc/core.func.sdc --sdc half=$R/sdc/core.half.sdc
   anglerfish rebudget --config $C --work $W --round 0

The excerpts are those of the tool at commit d09a00c and are kept as that
commit wrote them. Later commits fit the top layer RC, model the clock
entry load, export ``trunk`` and ``constants``, list endpoints in demand and
results, and place hold pads by the endpoint rule on the capturing input
first. The tool as it stands therefore writes other latencies, a pessimism
term, other hold fixes and other moves for the same floorplan, and the
excerpts are not its output.

Budget and rebudget at commit d09a00c were run again in a scratch work
folder S, on copies of the run's ``floorplan.json``, ``demand/``,
``flight.json`` and ``results/``. Their round-0 SDCs are byte-identical to
those that the round-0 blocks were built with
(``build/cluster_r/p1200/round0/sdc``), and their round 1 is byte-identical
to the run's ``tool/round1``. The commands, with the line that rebudget
printed at that commit, are given below.

.. code-block:: text

   anglerfish budget   --config configs/cluster_r.toml --work $S --round 0
   anglerfish rebudget --config configs/cluster_r.toml --work $S --round 0
   round1: largest move 18.0 ps, converged

5.2 Round 0 budget
------------------

Round 0 holds 1,141 crossing paths, of which 1,140 are budgeted in each
mode. The remaining one, from chip pin ``half_sel`` to ``u_core0/uc_phase_i``,
is held by case analysis in both modes. ``dropped`` lists it twice and the
five tied ports (``hart_id_i[1:0]`` of the core and ``slice_id_i[2:0]`` of
the slice). ``unmet`` and ``assumed`` are empty. ``hold_fixes`` plans 461
hold delays, all inside the blocks (268 on outputs, 185 on inputs and 8 on
through arcs), at a ``slow_fast_ratio`` of 1.8. That commit wrote the ratio
and the derate to 0.1, and kept no setup reserve (section 3.4).

The path followed here runs from the slice's memory channel to the hub.
Its slow-corner entry in ``func`` is given below, condensed from the JSON.

.. code-block:: text

   "u_slice0/mem_addr_o[20] > u_hub/mem_addr_i[20]"
   segments  out:u_slice0/mem_addr_o[20]
             net:mem_addr\[20\]>u_hub/mem_addr_i[20]
             in:u_hub/mem_addr_i[20]
   func.slow edges    {"setup": 1200.0, "hold": 0.0, "launch": 0.0, "capture": 1200.0}
             latency  launch  {"early": 285.8, "late": 294.2, "insertion": 112.0}
                      capture {"early": 290.4, "late": 298.8, "insertion": 112.0}
             fixed    {"max": 96.6, "min": 95.5}
             setup    {"room": 985.1, "slack": 0.0,
                       "shares": {"out:u_slice0/mem_addr_o[20]": 815.9,
                                  "in:u_hub/mem_addr_i[20]": 169.2}}

The room is the setup separation less the clock terms and the uncertainty,
derated, less the top net's 96.6 ps. The export of that commit wrote no
``trunk``, so ``crpr`` was 0.0 and no pessimism was removed.

.. code-block:: text

   room = (1200 + 0.95 (290.4 + 112.0) - 1.05 (294.2 + 112.0) - 20) / 1.05 - 96.6 = 985.1

The two segments' demands are 205.4 ps (slice output) and 42.6 ps (hub
input), so each gets its demand times (1 + (985.1 - 248.0)/248.0), which is
815.9 ps and 169.2 ps. At the fast corner in ``func`` the hold need is
-14.1 ps, split as 0.5 ps to the slice and -14.6 ps to the hub.

5.3 Round 0 SDCs
----------------

The slice's per-mode file begins as given below.

.. code-block:: tcl

   # ----------------------------------------------------------------------------
   # l2slice.func.sdc : l2slice port budgets in mode func
   # ----------------------------------------------------------------------------

   # Clock
   create_clock -name clk -period 1200.0 -waveform {0.0 600.0} [get_ports clk]
   set_clock_uncertainty -setup 20.0 [get_clocks clk]
   set_clock_uncertainty -hold 10.0 [get_clocks clk]
   set_timing_derate -early 0.95
   set_timing_derate -late 1.05

The lines that concern the path are given below, the first six from
``l2slice.func.sdc`` and the last three from ``hub.func.sdc``, with the lines
between them left out.

.. code-block:: tcl

   set_load 2.5 [get_ports {mem_addr_o[20]}]
   lassign [budget_reference clk] reference late early hold_late hold_early
   set skew [expr {$late - $early}]
   set hold_skew [expr {$hold_late - $hold_early}]
   set_output_delay {*}$reference -max 323.3 [get_ports {mem_addr_o[20]}]
   set_output_delay {*}$reference -min 9.5 [get_ports {mem_addr_o[20]}]

   set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {mem_addr_i[20]}]
   set_input_delay {*}$reference -max [expr {1002.3 - $skew}] [get_ports {mem_addr_i[20]}]
   set_input_delay {*}$reference -min [expr {23.9 + $hold_skew}] [get_ports {mem_addr_i[20]}]

The slice output's ``-max`` is 1200 - 20 - 1.05 x 815.9 = 323.3 and its
``-min`` 10 - 0.95 x 0.5 = 9.5. The hub input's ``-max`` is
1200 - 20 - 1.05 x 169.2 = 1002.3 and its ``-min`` 10 + 0.95 x 14.6 = 23.9.
The merged files take the larger hold share of ``half`` where it binds, so
``l2slice.sdc`` writes ``-min 7.5`` (hold share 2.6) and ``hub.sdc`` writes
``-min 23.4`` (hold share -14.1). A through arc of the slice and its
through-only output are written as below.

.. code-block:: tcl

   set_output_delay {*}$reference -max 0.0 [get_ports {fwd_addr_o[5]}]
   set_max_delay [expr {817.3 + $early}] -from [get_ports {req_addr_i[5]}] -to [get_ports {fwd_addr_o[5]}]
   set_min_delay [expr {22.0 + $hold_late}] -from [get_ports {req_addr_i[5]}] -to [get_ports {fwd_addr_o[5]}]

5.4 Built blocks, judge and harvest
-----------------------------------

The judge of the assembled round-0 chip found no setup or hold violation in
either mode or corner. Its summary (``round0/judge/judge.txt``) gives, among
others, the lines below.

.. code-block:: text

   mode   corner check  class        WNS ps      TNS ps   viol
   func   fast   hold   boundary        3.7         0.0      0
   func   slow   setup  boundary      158.2         0.0      0
   half   slow   setup  boundary      290.8         0.0      0
   flight fast: 74 of 826 sinks within 10% (0.09), 13 unmeasured
   flight slow: 63 of 826 sinks within 10% (0.076), 13 unmeasured

The flight lines compare the top-net estimate with the extracted top and
are not a figure of any block.

The check of the judged chip against its budget
(``round0/judge/invariants.json``) printed the lines below. No path that
met its shares has negative judged slack (column ``breach``). The 20 or 21
paths of a frame that the judge does not time are accepted (column
``known``), because they are the ``uc_phase`` path held by case analysis in
``func`` and the reset-to-valid arcs that the blocks as built do not have.
The example path has 619.3 ps of judged setup slack at the slow corner in
``func``.

.. code-block:: text

   frame         paths  timed    met    worst  breach  budget  judge  known
   func.fast      1140   1119   1120    520.1       0       0      0     21
   func.slow      1140   1119   1120    158.2       0       0      0     21
   half.fast      1140   1120   1120    703.5       0       0      0     20
   half.slow      1140   1120   1120    290.8       0       0      0     20
   invariants: PASS

The harvest of the two ports at the slow corner in ``func`` is given below,
condensed from ``results/l2slice/slow.func.json`` and
``results/hub/slow.func.json``.

.. code-block:: text

   l2slice  insertion {"mean": 135.2, "min": 123.6, "max": 173.7}
            mem_addr_o[20] {"kind": "register", "max": 229.0, "min": 204.8,
                            "slack_setup": 620.1, "slack_hold": 197.7}
   hub      insertion {"mean": 114.5, "min": 104.7, "max": 136.1}
            mem_addr_i[20] {"kind": "register", "max": 72.6, "min": 40.5,
                            "slack_setup": 105.4, "slack_hold": 54.5}

No segment of round 0 missed its share at the slow corner. The closest was
the slice's arc from ``req_addr_i[22]`` to ``fwd_addr_o[22]``, 100.0 ps
against 105.3 ps in ``func``.

5.5 Round 1
-----------

Round 1 holds 1,121 paths. The 20 reset-to-valid paths through each
partition's reset register are gone, because from round 1 on the port kinds
and through arcs come from the results, and the blocks as built have no
such arc. ``unmet`` is empty, ``hold_fixes`` plans 6 hold delays, and
``moves`` is given below, condensed.

.. code-block:: text

   "moves": {"converged": true, "deficit": 0.0, "guard": 5.0, "largest": 18.0, "spread": 1.0}

The largest move (18.0 ps) is on the example path, among others. No
segment missed, so no time was granted. The harvested insertion delays
(135.2 ps at the slice and 114.5 ps at the hub) replace the estimate of
112.0 ps that round 0 used, which shrinks the room by 21.0 ps. The overrun
is taken from the two segments in proportion to their slack, 586.9 ps on
the slice (815.9 - 229.0) and 96.6 ps on the hub (169.2 - 72.6), so the
slice gives 18.0 ps and the hub 3.0 ps. The path before and after is given
in the following table (ps, ``func``, slow corner unless named).

=================================  ========  ========
figure                             round 0   round 1
=================================  ========  ========
slice insertion                    112.0     135.2
hub insertion                      112.0     114.5
room                               985.1     964.1
slice setup share                  815.9     797.9
hub setup share                    169.2     166.2
slice ``-max`` (l2slice.func.sdc)  323.3     342.2
slice ``-min`` (l2slice.func.sdc)  9.5       17.6
hub ``-max`` (hub.func.sdc)        1002.3    1005.4
hub ``-min`` (hub.func.sdc)        23.9      27.4
hold need, fast corner             -14.1     -26.3
=================================  ========  ========

A smaller share gives a larger ``-max``, so the slice is asked for 18.9 ps
less delay at ``mem_addr_o[20]`` in round 1. Round 1 converged at once,
because no path left a coverable deficit above the 1.0 ps spread.

6. Errors
=========

A refused input ends the command with status 2 and one line on standard
error, of the form ``anglerfish: error: MESSAGE``, where MESSAGE is the first
line of the error. The classes of error are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - class
     - raised for
     - example message
   * - usage
     - a bad command line, a work folder that does not exist, an unknown
       master, a ``NAME=PATH`` value without its name or path, a missing
       module
     - ``work folder build/none does not exist``,
       ``unknown master 'cpu'; the configuration has ['core', 'hub',
       'l2slice']``, ``--sdc takes NAME=PATH, not 'func'``
   * - configuration
     - an unreadable configuration, a missing key, corners other than
       ``slow`` and ``fast``, no ``func`` mode, missing kit files, a
       ``layer_rc`` or ``pin_loads`` that names no file, a ``clock_entry``
       with other keys than ``layer`` and ``root_cell``
     - ``configs/none.toml: [Errno 2] No such file or directory:
       'configs/none.toml'``, ``FILE: clock_entry takes exactly layer and
       root_cell, both names``
   * - model
     - an unreadable or malformed JSON input, a wrong format tag, a
       floorplan that contradicts itself or the configuration, an empty
       endpoint list, a weight that is not positive, a failed budget
       invariant, a round past 3
     - ``budget.json: cannot read (No such file or directory)``,
       ``round 4 is past the limit of 3 rounds``
   * - measure
     - a missing input file, OpenROAD or OpenSTA missing, failed or timed
       out, an incomplete session result, a port constrained but left
       untimed, a layer RC file that is missing or malformed (export), a
       clock entry layer without RC, a root cell that is not in the kit or
       has more than one input, a view whose clock pin capacitance cannot
       be replaced, corners that hold different nets constant
     - ``missing netlist: x.v``, ``SESSION: TOOL failed: FIRST ERROR LINE
       (log PATH)``, ``missing layer RC files: PATH``
   * - estimate
     - unreadable buffering settings, layer RC, pin loads or technology
       LEF, a fitted layer RC line that is not a complete
       ``set_layer_rc -layer`` line or that repeats a layer or sets one that
       ``setRC.tcl`` lacks, a pin loads file without a load for every master
       and corner, a net that cannot be routed or buffered
     - ``net NAME: ...``, ``PATH:LINE: not a plain set line: ...``,
       ``PATH:LINE: a fitted line needs -layer, -resistance and
       -capacitance``, ``PATH: no load for core fast, core slow``
   * - Liberty
     - a kit Liberty file that cannot be parsed, read by budget (estimate
       reports the same fault as an estimate error, prefixed by the corner)
     - ``FILE cell CELL ...: table KIND is RxC, its indices RxC``

Any other failure is a fault of the tool and ends with a Python traceback
and status 1. A configuration whose corner lacks ``liberty``, for example,
ends this way.

A refused command leaves the work folder as it was. Budget, rebudget,
estimate and baseline do every check, including the budget invariants,
before they write. They then write each output under a hidden temporary
name (``.NAME.partial``) beside its target and rename all of them only once
every one is written, and a failed write removes the temporary files.
Export, demand and harvest run their timer sessions in a scratch folder
(``anglerfish-*`` in the system temporary folder) and write their outputs
only once every session has succeeded, each under ``NAME.part`` and then
renamed. A failed session keeps its scratch folder, with the job files and
logs, and the message names the log. The unit tests (``make unit``) check,
for a set of refused inputs, the status, the single line and a work folder
unchanged byte for byte.
