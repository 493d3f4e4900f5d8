.. ----------------------------------------------------------------------------
.. interfaces.rst : file formats, SDC conventions and test-chip ports
.. ----------------------------------------------------------------------------

=======================================
anglerfish-tb interfaces and formats
=======================================

1. Units and conventions
========================

Times are in ps, capacitances in fF and distances in um in every file that the
tool reads or writes. A port is handled bit by bit and named as in the netlist
(``req_addr_o[3]``). An instance pin is named ``INSTANCE/PORT`` (``u_core0/req_addr_o[3]``)
and a top-level port is named ``port:NAME``. Corners are named ``slow`` (ASAP7 SS
Liberty) and ``fast`` (ASAP7 FF Liberty). Modes are named ``func`` and ``half``.

Every JSON file carries a ``format`` key. Keys are sorted, times and distances are
printed to 0.1 (``derate`` and ``slow_fast_ratio`` to 0.0001), and no date, host name or absolute path is written. The same
inputs therefore give byte-identical files.

Two time references are used.

* Chip time counts from the clock edge at the clock's top-level source pin
  (``clk_core``).
* Block time counts from the mean arrival of the master's clock at its own
  registers. A block SDC is written in block time.

An achieved or demanded delay of a port is measured in block time.

* Output port: ``max`` is the latest data arrival at the port after the active
  clock edge at the registers (clock-to-output plus logic), ``min`` the earliest.
* Input port: ``max`` is the longest delay from the port to a register plus that
  register's setup time, ``min`` the shortest delay to a register less its hold
  time.
* Through arc (input to output with no register between): ``max`` and ``min``
  are the pin-to-pin combinational delays.

Insertion delays are never part of these figures. They are reported beside them.

2. Configuration file (TOML, committed)
=======================================

One file per arrangement (``configs/cluster_a2.toml``, ``configs/cluster_r.toml``).
Paths are relative to the file. The run driver passes ``period`` to every
tool that reads the top SDC (environment variable ``CLK_CORE_PERIOD``), and a
candidate period given on its command line overrides it.

.. code-block:: toml

   design      = "cluster_a2"                 # top module
   period      = 850.0                        # clk_core period, ps
   top_sdc     = "../constraints/cluster.sdc"
   buffering   = "../flow/top/buffering.tcl" # shared with the top flow (section 8)
   layer_rc    = "../flow/estimator/layer_rc.tcl"   # optional, fitted top layers
   pin_loads   = "../flow/estimator/pin_loads.txt"  # optional, fitted partition input loads
   clock_entry = { layer = "M5", root_cell = "BUFx12_ASAP7_75t_L" }  # optional
   derate      = 0.05
   uncertainty = { setup = 20.0, hold = 10.0 }
   setup_reserve = 40.0                      # optional, ps each path keeps back, 0 by default
   surplus_reserve = 0.5                     # optional, part of the surplus that a data path with
                                             # one budgeted segment keeps back from round 1 on, 0 by default

   [corners.slow]
   liberty = "SS"                            # ASAP7 Liberty corner tag
   [corners.fast]
   liberty = "FF"

   [modes.func]
   case = { half_sel = 0 }
   [modes.half]
   case = { half_sel = 1 }

   [masters.core]
   clock_port = "clk"
   [masters.l2slice]
   clock_port = "clk"
   [masters.hub]
   clock_port = "clk"

3. floorplan.json (export, Tcl layer)
=====================================

Written by ``anglerfish export`` from the top floorplan database after the top
clock tree has been built. Format tag ``anglerfish-floorplan-1``.

.. code-block:: json

   {
     "format": "anglerfish-floorplan-1",
     "design": "cluster_a2",
     "die": [0.0, 0.0, 900.0, 900.0],
     "corners": ["fast", "slow"],
     "modes": {
       "func": {
         "case": {"half_sel": 0},
         "constants": {"half_sel": 0, "uc_phase_o": 1},
         "clocks": {
           "clk_core":   {"period": 500.0, "waveform": [0.0, 250.0], "source": "port:clk_core"},
           "clk_uncore": {"period": 500.0, "waveform": [0.0, 250.0], "source": "u_clk_mux/A1",
                          "master_clock": "clk_core", "divide_by": 1}
         }
       }
     },
     "masters": {
       "core": {
         "size": [300.0, 260.0],
         "clock_port": "clk",
         "clock_load": {"fast": 10.1, "slow": 10.3},
         "ports": {
           "req_addr_o[3]": {"direction": "output", "x": 0.0, "y": 12.3, "layer": "M4"}
         }
       }
     },
     "instances": {
       "u_core0": {"master": "core", "origin": [10.0, 10.0], "orientation": "MY",
                   "bbox": [10.0, 10.0, 310.0, 270.0]}
     },
     "pins": {
       "u_core0/req_addr_o[3]": {"x": 310.0, "y": 22.3, "layer": "M4"},
       "port:mem_req_addr[3]":  {"x": 0.0, "y": 400.0, "layer": "M5"}
     },
     "top_cells": {
       "u_div_reg": {"cell": "DFFHQNx1_ASAP7_75t_R", "sequential": true,
                     "clock_pin": "CLK", "location": [450.0, 450.0],
                     "pins": {"CLK": "clk_core", "D": "div_n", "QN": "div_n"}}
     },
     "nets": {
       "core0_req_addr[3]": {
         "driver": "u_core0/req_addr_o[3]",
         "sinks": ["u_slice0/req_addr_i[3]"],
         "clock": false,
         "constant": null,
         "guides": [[300.0, 20.0, 320.0, 40.0, "M4"]]
       }
     },
     "latency": {
       "u_core0/clk": {"func": {"slow": {"clock": "clk_core", "early": 118.2, "late": 124.9},
                                "fast": {"clock": "clk_core", "early": 70.1, "late": 74.0}}},
       "port:uc_clk_o": {"func": {"slow": {"clock": "clk_uncore", "early": 301.4, "late": 301.4},
                                  "fast": {"clock": "clk_uncore", "early": 160.2, "late": 160.2}}}
     },
     "io": {
       "port:mem_resp_rdata_i[0]": {"func": {"clock": "clk_uncore", "max": 250.0, "min": 50.0,
                                             "reference": "port:uc_clk_o"}}
     },
     "trunk": {
       "func": {"slow": {"u_core0/clk u_hub/clk": 57.9, "u_hub/clk u_slice0/clk": 338.0}}
     }
   }

* ``masters.*.ports`` positions are in the master's own frame (R0, origin at
  the lower-left corner of its abstract).
* ``pins`` positions are absolute, after the orientation transform. ASAP7 uses
  R0, MX, MY and R180. Any other orientation is an error.
* ``top_cells`` are every cell of the top that is not a partition instance,
  with the net on each pin. A net of constant value gives ``constant`` 0 or 1.
* ``guides`` are the global router's guides of the net, as boxes with layer.
* ``latency`` gives, per instance clock pin, mode and corner, the clock that
  reaches it and its early and late arrival in chip time (propagated, after the
  top clock tree, underated). The top's register clock pins and every
  reference pin of a chip port delay are listed the same way. A chip port is
  named ``port:NAME``, as is the forwarded uncore clock's pin.
* ``modes.*.constants`` lists the nets whose driver the timer holds at 0 or 1
  under the mode's case values, through the top's gates.
* ``masters.*.clock_load`` is the modelled clock entry load in fF per corner,
  present when the configuration gives ``clock_entry``.
* ``trunk`` gives, per mode and corner, the late arrival (underated) at the
  last pin that the clock paths of two sinks share, keyed by the two pin
  names in sorted order and joined by a space.
* ``io`` gives, per chip port and mode, the clock, the ``-max`` and ``-min``
  delay and the reference pin (or null) of its input or output delay. A port
  with delays against several clocks (``-add_delay``) keeps in each mode the
  one whose clock reaches its reference pin. If none or more than one does,
  the export stops with an error.

4. demand/MASTER.json and results/MASTER/CORNER.MODE.json (Tcl layer)
=====================================================================

``anglerfish demand`` reads a master's synthesized netlist and SDC and writes
``demand/MASTER.json``. ``anglerfish harvest`` reads a master's routed database,
its SPEF for one corner and its SDC for one mode, and writes
``results/MASTER/CORNER.MODE.json``. Both carry the same per-port schema, timed
with the master's clock propagated (harvest) or ideal (demand) and without
derate. Format tags ``anglerfish-demand-1`` and ``anglerfish-result-1``.

.. code-block:: json

   {
     "format": "anglerfish-result-1",
     "master": "l2slice",
     "corner": "slow",
     "mode": "func",
     "clock_port": "clk",
     "insertion": {"mean": 182.4, "min": 170.0, "max": 195.3},
     "ports": {
       "req_addr_i[3]": {"direction": "input", "kind": "register",
                         "max": 141.2, "min": 12.7,
                         "slack_setup": 35.0, "slack_hold": 8.2,
                         "endpoints": {"list": [{"pin": "u_tag_q_reg_3_/D", "min": 12.7, "max": 40.5},
                                                {"pin": "u_miss_q_reg_0_/D", "min": 31.0, "max": 141.2}],
                                       "cut": 44.9}},
       "rst_ni":        {"direction": "input", "kind": "register", "check": "recovery",
                         "max": 60.0, "min": 5.0, "slack_setup": 12.0, "slack_hold": 30.0},
       "slice_id_i[0]": {"direction": "input", "kind": "unconstrained"}
     },
     "through": [
       {"from": "req_addr_i[3]", "to": "fwd_addr_o[3]", "max": 38.1, "min": 14.0,
        "slack_setup": 4.0}
     ]
   }

* ``kind`` is ``register`` (the port reaches or is reached by a register),
  ``through`` (the port has through arcs only), ``clock`` or ``unconstrained``.
  A port with both register paths and through arcs is ``register`` and also
  appears in ``through``.
* ``check`` is ``setup`` by default and ``recovery`` for asynchronous reset pins.
* ``endpoints`` is given on an input ``register`` port. It lists the register
  pins behind the bit in order of their least delay from it, up to 24 and
  within 300 ps of the first, each with its own least (``min``) and greatest
  (``max``) delay from the bit. ``cut`` is the least delay of the first pin
  left out, and is absent when none was.
* ``demand`` files hold the same record under ``corners.CORNER.modes.MODE``
  (one file for the master), with ``insertion`` set to the estimate and the
  slack fields absent.
* A port that the timer finds untimed in a mode where the SDC constrains it is
  an error, not an ``unconstrained`` record.

5. flight.json and budget.json (Python)
=======================================

``flight.json`` (format ``anglerfish-flight-1``) holds, per top net and sink,
the estimated top-level delay at each corner (``max`` and ``min``, underated),
the net's route length and the planned repeaters and hold buffers with their
locations.

``budget.json`` (format ``anglerfish-budget-1``) holds the round number, every
crossing path with its segments and shares at each corner and mode, every
master port bit's binding budget with the path and instance that bind it, and
the list of unmet budgets, each with one reason from section 6 and its figures.
A path's ``setup`` record at a corner and mode holds its whole ``room``, the
``reserve`` that it keeps back, its ``shares`` and, on a path with budgeted
segments, its ``slack``: the room less the reserve less the sum of the
shares, so that the shares of a path that fits sum to at most the room less
the reserve, never to the room. ``setup_reserve`` at the top gives the R in
ps that the round was budgeted with, and ``surplus_reserve`` the part F of
the surplus that its data paths with one budgeted segment keep back (0 in
round 0).
Each entry of ``hold_fixes`` gives the path, mode and segment that takes a
hold shortfall, the shortfall at the fast corner (``extra``) and its setup cost at the slow
corner (``slow_cost``): the drop in the least setup spare of a block segment,
or the slow-corner delay growth of a top net.
A rebudgeted round also holds a ``moves`` record, given in the following table.

===============  ==============================================================
key              value
===============  ==============================================================
``largest``      largest change of any setup share in the round (ps)
``deficit``      largest coverable deficit left on any path (ps)
``spread``       rerun spread that the deficit is compared with (ps)
``guard``        slack that every donor keeps above its achieved delay (ps), or
                 with baseline seeds, that a segment which a seed did not time
                 keeps
``seeds``        number of baseline harvests that gave each segment its own
                 guard (0 for none)
``correction``   largest cut of a share to fit a room that shrank (ps)
``converged``    true when ``deficit`` and ``correction`` are within ``spread``,
                 or the round is 3
===============  ==============================================================

6. Reasons
==========

Every budget that cannot be met carries exactly one of these reasons.

=====================  ====================================================
reason                 meaning
=====================  ====================================================
flight_over_period     the top-level flight alone exceeds the time available
segment_over_share     a segment's least achievable delay exceeds its share
through_over_share     a through arc's least delay exceeds its share
share_below_least      a share lies below its segment's least delay on a
                       path whose least delays fit (not over-committed)
hold_unabsorbed        a hold shortfall that no segment can take without
                       breaking setup
latency_mismatch       the clock-latency difference between the two ends
                       alone breaks the check
no_history             a port with no earlier result after a netlist drop
=====================  ====================================================

7. SDC conventions for block SDCs
=================================

Written by the budgeter and by the fixed-split baseline alike, one file per
master and mode (``sdc/MASTER.MODE.sdc``) and one merged file for
implementation (``sdc/MASTER.sdc``). Each stands alone.

* The master's clock is created on its clock port with the mode's period and
  an ideal waveform starting at 0.
* Every port delay is written against the master's own clock, with
  ``-reference_pin`` to the register nearest the mean clock arrival once the
  clock tree is built (``set ::clock_tree_built 1``), and plainly against the
  clock before it. No virtual clock is used as the clock of a delay, because a
  reference pin must lie in the named clock's network. The offset between the
  real launch or capture clock and the master's own clock is folded into the
  ``-max`` and ``-min`` values.
* ``set_timing_derate -early 0.95`` and ``-late 1.05``, ``set_load`` and
  ``set_driving_cell`` from the connected net and driver, and
  ``set_clock_uncertainty`` as in the configuration file.
* Through arcs are constrained on their own by ``set_max_delay`` and
  ``set_min_delay`` between the two ports.

8. Top flow buffering settings
==============================

``flow/top/buffering.tcl`` is sourced by the top flow ahead of its electrical
repair and read by the estimator. It holds plain ``set`` lines only, one per
setting, so that Python can parse it without a Tcl interpreter.

.. code-block:: tcl

   set buffer_cell       BUFx4_ASAP7_75t_R
   set hold_cell         HB1xp67_ASAP7_75t_R
   set max_wire_length   200
   set max_slew          100
   set max_cap           40
   set signal_layer_h    M4
   set signal_layer_v    M5

9. Test chip
============

9.1 Clocks, modes and resets
----------------------------

The core clock enters at pin ``clk_core``. A divider register at the top makes
``clk_div2``, and a clock mux ``u_clk_mux`` selected by pin ``half_sel`` gives
the uncore clock: ``clk_core`` in mode ``func`` (``half_sel`` = 0, clock
``clk_uncore``) and ``clk_div2`` in mode ``half`` (``half_sel`` = 1, clock
``clk_uncore_half``). Both are defined on the mux and are physically
exclusive, and case analysis leaves one of them in each mode. Cores run on ``clk_core``.
Slices and the hub run on ``clk_uncore``.

The top drives ``uc_phase`` to every core and to chip pin ``uc_phase_o``. It is
1 at each ``clk_core`` rising edge that is also a ``clk_uncore`` rising edge
(every edge in ``func``, every second edge in ``half``), and it stays 1 while
the uncore clock is stopped. A core transfer with the uncore happens only at a
core edge where ``uc_phase`` is 1, so a request is taken once and a response
held for one uncore cycle is seen once.

Each domain has its own reset pin (``rst_core_ni``, ``rst_uncore_ni``),
synchronized to its own clock and also into the other domain (``core_rst_ni``
at every slice, ``uc_rst_ni`` at every core) through two-flop synchronizers. A
reset of one domain alone asserts and releases at clock edges. While both pins
are low, every synchronizer is cleared at once. The divider is cleared only
while both reset pins are asserted, so that one domain's reset never stops or
shifts the other domain's clock.

* Core reset alone. The core restarts at its reset vector. Its slice discards
  any response owed to the core, local or forwarded, and holds ``req_ready``
  low until the discarded response has passed. A slice serves requests from
  the hub throughout.
* Uncore reset alone. Slices and the hub lose every request that they have
  accepted and not answered, and their caches come up empty. Every core with a
  request outstanding ends it as an access fault by itself, since no response
  will come, and issues no request from the core edge after ``uc_rst_ni``
  falls until its release. A write is acknowledged only after the
  memory port has taken it, so that no acknowledged write is lost.
* A port whose logic is in reset accepts no transfer (its ``ready`` is 0 and
  its ``valid`` is 0).

9.2 Address map
---------------

=========================  ==========================================
range                      target
=========================  ==========================================
0x0000_0000 - 0x00FF_FFFF  cacheable memory, chip memory port
0x8000_0000 - 0x8000_0FFF  hub registers (uncached)
0x9000_0000 - 0x9FFF_FFFF  chip I/O port (uncached)
=========================  ==========================================

A cacheable line is 16 bytes. Its owner slice is ``cluster_pkg::owner(addr)``,
the line index modulo the number of slices. A core's own slice is its home
slice. An access that is uncached, or cacheable with another owner, is passed
combinationally by the home slice to the hub (forward channel) and reaches the
hub registers, the I/O port or the owner slice's incoming channel. Every
request gets exactly one response, writes included.

9.3 Request and response channels
---------------------------------

Every channel uses the same fields. A request is taken at a clock edge where
``valid`` and ``ready`` are both 1 (and, at a core, ``uc_phase``). A response
is a one-cycle pulse of ``rsp_valid`` in the uncore clock and is always
accepted.

==============  =====  ==================================================
field           width  meaning
==============  =====  ==================================================
valid           1      request present, held until taken
ready           1      receiver takes the request at this edge
we              1      write (1) or read (0)
line            1      whole-line read (1) or single-word access (0)
addr            32     address of the line, byte, halfword or word accessed
wdata           32     write data
wstrb           4      byte enables of a write
rsp_valid       1      response, one uncore cycle
rsp_err         1      access failed (bad address or reset)
rsp_data        128    line, or the read word in its lane
==============  =====  ==================================================

The memory channel of a slice and the chip memory port carry line reads and
word writes only. A line read carries the line's address. A single-word
access carries the address of the byte, halfword or word accessed, with
``wstrb`` giving the lanes of a write, except on the memory channels and the
chip memory port, where a write carries its word's address. The chip I/O port
has a 32-bit ``rsp_data``, and the I/O device answers a read with the whole
word, each byte in its own lane.

9.4 Master ports
----------------

Port names are built from a channel prefix and a field with a direction
suffix (``req_addr_o``, ``fwd_rsp_data_i``). ``N`` is the number of slices and
``C`` the number of cores seen by the hub.

core (clock ``clk`` = ``clk_core``):

=================  =====  ======================================================
port               dir    meaning
=================  =====  ======================================================
clk                in     core clock
rst_ni             in     core reset, synchronized
uc_rst_ni          in     uncore reset, synchronized to ``clk``
uc_phase_i         in     uncore edge follows
hart_id_i[1:0]     in     hart number (tied at the top)
req_*_o            out    request to the home slice (valid, we, line, addr, wdata, wstrb)
req_ready_i        in
rsp_*_i            in     response (rsp_valid, rsp_err, rsp_data)
sb_irq_i           in     sideband interrupt from the hub
sb_status_o[7:0]   out    sideband status to the hub
=================  =====  ======================================================

l2slice (clock ``clk`` = ``clk_uncore``):

=================  =====  ======================================================
port               dir    meaning
=================  =====  ======================================================
clk                in     uncore clock
rst_ni             in     uncore reset, synchronized
core_rst_ni        in     core reset, synchronized to ``clk``
slice_id_i[2:0]    in     slice number (tied at the top)
req_*_i            in     request from the home core
req_ready_o        out
rsp_*_o            out    response to the home core
fwd_*_o            out    forward request to the hub (combinational from req_*_i)
fwd_ready_i        in     (combinational to req_ready_o)
fwd_rsp_*_i        in     response to a forwarded request (combinational to rsp_*_o)
in_*_i             in     request from the hub for a line this slice owns
in_ready_o         out
in_rsp_*_o         out    response to it
mem_*_o            out    refill and write-through request to the hub
mem_ready_i        in
mem_rsp_*_i        in     refill data and write acknowledge
=================  =====  ======================================================

hub (clock ``clk`` = ``clk_uncore``), with every per-slice field packed as
``[N*width-1:0]`` and slice ``i`` in bits ``[i*width +: width]``:

====================  =====  ======================================================
port                  dir    meaning
====================  =====  ======================================================
clk                   in     uncore clock
rst_ni                in     uncore reset, synchronized
fwd_*_i               in     forward requests of every slice
fwd_ready_o           out
fwd_rsp_*_o           out
in_*_o                out    requests to owner slices
in_ready_i            in
in_rsp_*_i            in
mem_*_i               in     memory channels of every slice
mem_ready_o           out
mem_rsp_*_o           out
sb_irq_o[C-1:0]       out    sideband interrupt of every core
sb_status_i[C*8-1:0]  in     sideband status of every core
mem_req_*_o           out    chip memory port (valid, we, addr, wdata, wstrb)
mem_req_ready_i       in
mem_rsp_valid_i       in
mem_rsp_data_i        in     128 bits
io_req_*_o            out    chip I/O port (valid, we, addr, wdata, wstrb)
io_req_ready_i        in
io_rsp_valid_i        in
io_rsp_data_i         in     32 bits
====================  =====  ======================================================

The memory channel from a slice to the hub is separate from its forward
channel, and the hub serves memory channels and incoming requests without
waiting on any forwarded request. A slice's control likewise never waits on
its own core's forwarded request. Two cores that read each other's slices
therefore cannot deadlock.
