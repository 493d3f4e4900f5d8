# ----------------------------------------------------------------------------
# sdc.py : block SDC writer for budgets and baselines
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from anglerfish.model import ModelError, number

RULE = "# " + "-" * 76

# Copied into every SDC so that each stands alone. Once ::clock_tree_built is
# set, the register nearest the mean clock arrival becomes the reference pin.
# Its late and early arrivals are returned as well, because OpenSTA adds the
# late one to an input delay and to a path delay, and the delays below take
# that back out. With several corners loaded, the setup figures come from the
# corner where the clock arrives latest and the hold figures from the one
# where it arrives earliest. One corner's late arrival less another's early
# one is no derate, and took about 45 ps of setup off every input.
REFERENCE_PROC = r"""
proc budget_reference {clock} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list [list -clock $clock] 0.0 0.0 0.0 0.0]
    }
    set_propagated_clock [get_clocks $clock]
    sta::find_timing_cmd 1
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_property $lib_cell is_memory]} { continue }
        set vertex [lindex [$pin vertices] 0]
        set times [dict create]
        foreach side {max min} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set corner [lindex [$path tag] 1]
                set arrival [sta::time_sta_ui [$path arrival]]
                set key [list $corner $side]
                if {![dict exists $times $key]
                    || ($side eq "max" && $arrival > [dict get $times $key])
                    || ($side eq "min" && $arrival < [dict get $times $key])} {
                    dict set times $key $arrival
                }
            }
            $paths finish
        }
        lappend sinks [list [get_full_name $pin] $times]
    }
    if {![llength $sinks]} { error "budget_reference: clock $clock reaches no register" }

    # setup corner: latest arrival; hold corner: earliest
    set setup {}
    set hold {}
    dict for {key arrival} [lindex $sinks 0 1] {
        lassign $key corner side
        if {![dict exists [lindex $sinks 0 1] [list $corner max]]
            || ![dict exists [lindex $sinks 0 1] [list $corner min]]} { continue }
        if {$side eq "max" && ($setup eq {} || $arrival > [lindex $setup 1])} { set setup [list $corner $arrival] }
        if {$side eq "min" && ($hold eq {} || $arrival < [lindex $hold 1])} { set hold [list $corner $arrival] }
    }
    if {$setup eq {} || $hold eq {}} { error "budget_reference: no clock arrival on [lindex $sinks 0 0]" }
    set setup [lindex $setup 0]
    set hold [lindex $hold 0]

    set total 0.0
    set count 0
    foreach sink $sinks {
        set times [lindex $sink 1]
        if {![dict exists $times [list $setup max]] || ![dict exists $times [list $setup min]]
            || ![dict exists $times [list $hold max]] || ![dict exists $times [list $hold min]]} { continue }
        set total [expr {$total + ([dict get $times [list $setup max]] + [dict get $times [list $setup min]]) / 2.0}]
        incr count
    }
    if {!$count} { error "budget_reference: clock $clock reaches no register at every corner" }
    set mean [expr {$total / $count}]
    set best {}
    foreach sink [lsort -index 0 $sinks] {
        lassign $sink name times
        if {![dict exists $times [list $setup max]] || ![dict exists $times [list $setup min]]
            || ![dict exists $times [list $hold max]] || ![dict exists $times [list $hold min]]} { continue }
        set off [expr {abs(([dict get $times [list $setup max]] + [dict get $times [list $setup min]]) / 2.0 - $mean)}]
        if {$best eq {} || $off < [lindex $best 0]} { set best [list $off $name $times] }
    }
    lassign $best off name times
    return [list [list -clock $clock -reference_pin [get_pins $name]] \
                [dict get $times [list $setup max]] [dict get $times [list $setup min]] \
                [dict get $times [list $hold max]] [dict get $times [list $hold min]]]
}
""".strip("\n")


@dataclass
class PortDelay:
    direction: str
    setup: float = None      # share in block time, underated
    hold: float = None


@dataclass
class ThroughDelay:
    start: str
    end: str
    setup: float = None
    hold: float = None


@dataclass
class BlockConstraints:
    master: str
    mode: str
    clock_port: str
    period: float
    setup_uncertainty: float
    hold_uncertainty: float
    derate: float
    ports: dict = field(default_factory=dict)         # port: PortDelay
    through: dict = field(default_factory=dict)       # (from, to): ThroughDelay
    loads: dict = field(default_factory=dict)         # output port: fF
    drivers: dict = field(default_factory=dict)       # input port: lib cell
    title: str = "port budgets"


def _port(name):
    return "{" + name + "}"


def delays(block):
    """Written -max and -min values in block time before any reference correction."""
    late = 1.0 + block.derate
    early = 1.0 - block.derate
    values = {}
    for port, entry in sorted(block.ports.items()):
        row = {}
        if entry.setup is not None:
            row["max"] = block.period - block.setup_uncertainty - late * entry.setup
        if entry.hold is not None:
            row["min"] = block.hold_uncertainty - early * entry.hold
        values[port] = row
    arcs = {}
    for key, arc in sorted(block.through.items()):
        start = values.get(arc.start, {})
        end = values.get(arc.end, {})
        row = {}
        if arc.setup is not None:
            row["max"] = late * arc.setup + block.setup_uncertainty + start.get("max", 0.0) + end.get("max", 0.0)
        if arc.hold is not None:
            row["min"] = early * arc.hold - block.hold_uncertainty + start.get("min", 0.0) + end.get("min", 0.0)
        arcs[key] = row
    return values, arcs


def render(block):
    if block.period <= 0:
        raise ModelError(f"{block.master} {block.mode}: period {block.period} is not positive")
    values, arcs = delays(block)
    clock = block.clock_port
    through_ports = {arc.start for arc in block.through.values()} | {arc.end for arc in block.through.values()}
    name = f"{block.master}.{block.mode}.sdc" if block.mode else f"{block.master}.sdc"
    scope = f" in mode {block.mode}" if block.mode else ""
    lines = [RULE, f"# {name} : {block.master} {block.title}{scope}", RULE, ""]

    lines += ["# Clock", f"create_clock -name {clock} -period {number(block.period)} "
              f"-waveform {{0.0 {number(block.period / 2)}}} [get_ports {clock}]",
              f"set_clock_uncertainty -setup {number(block.setup_uncertainty)} [get_clocks {clock}]",
              f"set_clock_uncertainty -hold {number(block.hold_uncertainty)} [get_clocks {clock}]",
              f"set_timing_derate -early {1.0 - block.derate:.2f}",
              f"set_timing_derate -late {1.0 + block.derate:.2f}", ""]

    if block.drivers or block.loads:
        lines.append("# Boundary cells and loads")
        for port, cell in sorted(block.drivers.items()):
            lines.append(f"set_driving_cell -lib_cell {cell} [get_ports {_port(port)}]")
        for port, load in sorted(block.loads.items()):
            lines.append(f"set_load {number(load)} [get_ports {_port(port)}]")
        lines.append("")

    lines += ["# Reference register", REFERENCE_PROC,
              f"lassign [budget_reference {clock}] reference late early hold_late hold_early",
              "set skew [expr {$late - $early}]", "set hold_skew [expr {$hold_late - $hold_early}]", ""]

    inputs = [port for port in sorted(values) if block.ports[port].direction == "input"]
    outputs = [port for port in sorted(values) if block.ports[port].direction == "output"]
    if inputs:
        lines += ["# Inputs", "# The reference arrival comes in derated late, so the skew to its early arrival is taken back."]
    for port in inputs:
        row = values[port]
        if "max" in row:
            lines.append(f"set_input_delay {{*}}$reference -max [expr {{{number(row['max'])} - $skew}}] "
                         f"[get_ports {_port(port)}]")
        if "min" in row:
            lines.append(f"set_input_delay {{*}}$reference -min [expr {{{number(row['min'])} + $hold_skew}}] "
                         f"[get_ports {_port(port)}]")
    if inputs:
        lines.append("")
    if outputs:
        lines.append("# Outputs")
    for port in outputs:
        row = values[port]
        if "max" in row:
            lines.append(f"set_output_delay {{*}}$reference -max {number(row['max'])} [get_ports {_port(port)}]")
        if "min" in row:
            lines.append(f"set_output_delay {{*}}$reference -min {number(row['min'])} [get_ports {_port(port)}]")
    if outputs:
        lines.append("")

    if block.through:
        lines += ["# Through arcs",
                  "# A path delay counts the port delays at both ends and the reference arrival, so the bound adds them back."]
        for key, arc in sorted(block.through.items()):
            row = arcs[key]
            span = f"-from [get_ports {_port(arc.start)}] -to [get_ports {_port(arc.end)}]"
            if "max" in row:
                lines.append(f"set_max_delay [expr {{{number(row['max'])} + $early}}] {span}")
            if "min" in row:
                lines.append(f"set_min_delay [expr {{{number(row['min'])} + $hold_late}}] {span}")
        lines.append("")
    missing = sorted(port for port in through_ports if port not in block.ports)
    if missing:
        raise ModelError(f"{block.master} {block.mode}: through ports without a delay: {', '.join(missing)}")
    return "\n".join(lines).rstrip("\n") + "\n"


# ----------------------------------------------------------------------------
# From a budget
# ----------------------------------------------------------------------------

def merge(blocks, func_period):
    """Implementation SDC over modes: least setup share and largest hold share, against the func clock."""
    first = blocks[0]
    merged = BlockConstraints(first.master, "", first.clock_port, func_period, first.setup_uncertainty,
                              first.hold_uncertainty, first.derate, title="port budgets, least over modes")
    for block in blocks:
        for port, entry in block.ports.items():
            into = merged.ports.setdefault(port, PortDelay(entry.direction))
            if entry.setup is not None:
                into.setup = entry.setup if into.setup is None else min(into.setup, entry.setup)
            if entry.hold is not None:
                into.hold = entry.hold if into.hold is None else max(into.hold, entry.hold)
        for key, arc in block.through.items():
            into = merged.through.setdefault(key, ThroughDelay(arc.start, arc.end))
            if arc.setup is not None:
                into.setup = arc.setup if into.setup is None else min(into.setup, arc.setup)
            if arc.hold is not None:
                into.hold = arc.hold if into.hold is None else max(into.hold, arc.hold)
        for port, load in block.loads.items():
            merged.loads[port] = max(load, merged.loads.get(port, load))
        for port, cell in block.drivers.items():
            merged.drivers.setdefault(port, cell)
    return merged


def boundary(plan, master):
    """set_load and set_driving_cell figures of a master from the flight estimate."""
    floorplan = plan.floorplan
    loads, drivers = {}, {}
    for inst in floorplan.placements(master):
        for driver, net in sorted(floorplan.net_of_driver.items()):
            if driver.startswith(inst + "/"):
                port = driver[len(inst) + 1:]
                for corner in ("slow", "fast"):
                    load = plan.flight.load(net, corner)
                    if load is not None:
                        loads[port] = max(load, loads.get(port, load))
        for sink, nets in sorted(floorplan.nets_of_sink.items()):
            if sink.startswith(inst + "/"):
                port = sink[len(inst) + 1:]
                cell = plan.flight.driving_cell(nets[0], sink)
                if cell and port not in drivers:
                    drivers[port] = cell
    return loads, drivers


def from_plan(plan, budgets, own_period):
    """{master: {mode: BlockConstraints}} from port budgets."""
    found = {}
    for master in sorted(plan.floorplan.masters):
        loads, drivers = boundary(plan, master)
        directions = {}
        for (name, corner, mode), record in plan.timing.items():
            if name == master:
                for port, entry in record.ports.items():
                    directions[port] = entry.get("direction")
        clock_port = plan.floorplan.clock_port(master)
        for mode in plan.modes:
            block = BlockConstraints(master, mode, clock_port, own_period(plan, master, mode),
                                     plan.config.setup_uncertainty, plan.config.hold_uncertainty, plan.config.derate)
            for (name, key), modes in sorted(budgets.items()):
                if name != master or mode not in modes:
                    continue
                entry = modes[mode]
                setup = entry["setup"]["share"] if "setup" in entry else None
                hold = entry["hold"]["share"] if "hold" in entry else None
                if key.startswith("through:"):
                    start, _, end = key[len("through:"):].partition(">")
                    block.through[(start, end)] = ThroughDelay(start, end, setup, hold)
                else:
                    block.ports[key] = PortDelay(directions[key], setup, hold)
            for arc in block.through.values():
                for port in (arc.start, arc.end):
                    if port not in block.ports:
                        block.ports[port] = PortDelay(directions[port])
            _zero_through_ends(block)
            block.loads = {port: load for port, load in loads.items() if port in block.ports}
            block.drivers = {port: cell for port, cell in drivers.items() if port in block.ports}
            found.setdefault(master, {})[mode] = block
    return found


def _zero_through_ends(block):
    """A port with through arcs only gets a zero delay, so that its arcs are timed from a clock."""
    late = 1.0 + block.derate
    early = 1.0 - block.derate
    for port, entry in block.ports.items():
        if entry.setup is None:
            entry.setup = (block.period - block.setup_uncertainty) / late
        if entry.hold is None:
            entry.hold = block.hold_uncertainty / early


def write_all(staging, folder, blocks, func_mode="func"):
    for master, modes in sorted(blocks.items()):
        for mode, block in sorted(modes.items()):
            staging.add(folder / f"{master}.{mode}.sdc", render(block))
        merged = merge([modes[mode] for mode in sorted(modes)], modes[func_mode].period)
        staging.add(folder / f"{master}.sdc", render(merged))
