# ----------------------------------------------------------------------------
# paths.py : crossing paths and clock edge pairs
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass, field

from anglerfish.model import ModelError

OUTPUT_PINS_SEQUENTIAL = ("Q", "QN")


# ----------------------------------------------------------------------------
# Edge pairs
# ----------------------------------------------------------------------------

def _tenths(value):
    return int(round(float(value) * 10))


def edge_pair(clocks, launch, capture):
    """Setup and hold relations of rising-edge registers, by the timer's rule.

    Over the common period, setup takes for each launch edge the first capture
    edge after it, and hold the last capture edge at or before it. The
    tightest of each is kept, as OpenSTA does.
    """
    for name in (launch, capture):
        if name not in clocks:
            raise ModelError(f"clock {name} is not defined in the mode")
    launch_period = _tenths(clocks[launch]["period"])
    capture_period = _tenths(clocks[capture]["period"])
    launch_rise = _tenths(clocks[launch]["waveform"][0])
    capture_rise = _tenths(clocks[capture]["waveform"][0])
    common = math.lcm(launch_period, capture_period)
    if common // min(launch_period, capture_period) > 1000:
        raise ModelError(f"clocks {launch} and {capture} have no common period within 1000 cycles")

    pairs = []
    holds = []
    for k in range(common // launch_period):
        launch_edge = launch_rise + k * launch_period
        steps = (launch_edge - capture_rise) // capture_period + 1
        capture_edge = capture_rise + steps * capture_period
        pairs.append((capture_edge - launch_edge, launch_edge, capture_edge))
        holds.append(capture_edge - capture_period - launch_edge)
    setup, launch_edge, capture_edge = min(pairs)
    return {"setup": setup / 10, "hold": max(holds) / 10, "launch": launch_edge / 10, "capture": capture_edge / 10}


# ----------------------------------------------------------------------------
# Path objects
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class End:
    kind: str          # block, register or port
    pin: str           # INSTANCE/PORT, CELL/PIN or port:NAME
    owner: str         # instance, top cell, or the top port name
    port: str          # master port, cell pin or top port
    clock_pin: str     # pin whose clock-plan latency applies; empty for a top port


@dataclass
class Path:
    launch: End
    capture: End
    segments: list     # (kind, name) in order from launch to capture
    nets: list
    check: str = "setup"
    ident: str = ""
    pins: list = field(default_factory=list)

    def budgeted(self):
        return [segment for segment in self.segments if segment[0] in BUDGETED]


BUDGETED = ("out", "in", "through")


def split_pin(pin):
    owner, _, port = pin.partition("/")
    return owner, port


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, floorplan, port_kinds, directions, checks, through_arcs, cell_arcs=None):
        """port_kinds: {master: {port: kind}}; through_arcs: {master: {from: [to, ...]}}."""
        self.floorplan = floorplan
        self.port_kinds = port_kinds
        self.directions = directions
        self.checks = checks
        self.through_arcs = through_arcs
        self.cell_arcs = cell_arcs
        self.paths = {}
        self.dropped = []

    # ends
    def _block_end(self, inst, port):
        master = self.floorplan.master_of(inst)
        return End("block", f"{inst}/{port}", inst, port, f"{inst}/{self.floorplan.clock_port(master)}")

    def _register_end(self, cell, pin):
        entry = self.floorplan.top_cells[cell]
        clock_pin = entry.get("clock_pin")
        if not clock_pin:
            raise ModelError(f"top register {cell} has no clock_pin")
        return End("register", f"{cell}/{pin}", cell, pin, f"{cell}/{clock_pin}")

    def _cell_outputs(self, cell):
        entry = self.floorplan.top_cells[cell]
        return sorted(pin for pin in entry.get("pins", {}) if f"{cell}/{pin}" in self.floorplan.net_of_driver)

    def _arcs(self, cell, pin):
        outputs = self._cell_outputs(cell)
        if self.cell_arcs is not None:
            known = self.cell_arcs(self.floorplan.top_cells[cell]["cell"], pin)
            if known is not None:
                return [out for out in outputs if out in known]
        return outputs

    def starts(self):
        found = []
        for inst in sorted(self.floorplan.instances):
            master = self.floorplan.master_of(inst)
            for port, kind in sorted(self.port_kinds.get(master, {}).items()):
                if kind == "register" and self.directions[master].get(port) == "output":
                    found.append(self._block_end(inst, port))
        for cell, entry in sorted(self.floorplan.top_cells.items()):
            if entry.get("sequential"):
                for pin in self._cell_outputs(cell):
                    found.append(self._register_end(cell, pin))
        for driver in sorted(self.floorplan.net_of_driver):
            if driver.startswith("port:"):
                name = driver[len("port:"):]
                found.append(End("port", driver, name, name, ""))
        return found

    def trace(self):
        for start in self.starts():
            first = {"block": ("out", start.pin), "register": ("clk_to_q", start.pin),
                     "port": ("input", start.pin)}[start.kind]
            self._walk(start, start.pin, [first], [], [start.pin], start.kind == "block")
        for name, net in sorted(self.floorplan.nets.items()):
            if net.get("constant") is not None:
                for sink in sorted(net["sinks"]):
                    if split_pin(sink)[0] in self.floorplan.instances:
                        self.dropped.append({"path": sink, "net": name, "why": "tied"})
        return [self.paths[key] for key in sorted(self.paths)], sorted(self.dropped, key=lambda item: (item["path"], item["net"]))

    def _walk(self, start, pin, segments, nets, pins, crossed):
        net_name = self.floorplan.net_of_driver.get(pin)
        if net_name is None:
            return
        net = self.floorplan.nets[net_name]
        if net.get("clock"):
            return
        if net.get("constant") is not None:
            self.dropped.append({"path": " > ".join(pins), "net": net_name, "why": "tied"})
            return
        for sink in sorted(net["sinks"]):
            hop = segments + [("net", f"{net_name}>{sink}")]
            hop_nets = nets + [net_name]
            if sink.startswith("port:"):
                if crossed:
                    self._end(start, End("port", sink, sink[5:], sink[5:], ""), hop + [("output", sink)],
                              hop_nets, pins + [sink], "setup")
                continue
            owner, port = split_pin(sink)
            if owner in self.floorplan.instances:
                self._enter_block(start, owner, port, hop, hop_nets, pins + [sink])
            elif owner in self.floorplan.top_cells:
                self._enter_cell(start, owner, port, hop, hop_nets, pins + [sink], crossed)
            else:
                raise ModelError(f"net {net_name} sink {sink} is neither an instance pin, a top cell pin nor a port")

    def _enter_block(self, start, inst, port, segments, nets, pins):
        master = self.floorplan.master_of(inst)
        kind = self.port_kinds.get(master, {}).get(port)
        if kind is None and self.port_kinds.get(master) and port != self.floorplan.clock_port(master):
            raise ModelError(f"{'/'.join([inst, port])} is on a top net, but master {master} has no port {port}")
        if kind == "register":
            self._end(start, self._block_end(inst, port), segments + [("in", f"{inst}/{port}")], nets, pins,
                      self.checks.get(master, {}).get(port, "setup"))
        if kind in ("register", "through"):
            for out in self.through_arcs.get(master, {}).get(port, []):
                out_pin = f"{inst}/{out}"
                if out_pin in pins:
                    continue
                self._walk(start, out_pin, segments + [("through", f"{inst}/{port}>{out}")], nets,
                           pins + [out_pin], True)

    def _enter_cell(self, start, cell, pin, segments, nets, pins, crossed):
        entry = self.floorplan.top_cells[cell]
        if entry.get("sequential"):
            if pin == entry.get("clock_pin") or not crossed:
                return
            check = "setup" if pin in ("D", "d") else "recovery"
            self._end(start, self._register_end(cell, pin), segments + [("setup", f"{cell}/{pin}")], nets, pins, check)
            return
        for out in self._arcs(cell, pin):
            out_pin = f"{cell}/{out}"
            if out_pin in pins:
                continue
            self._walk(start, out_pin, segments + [("cell", f"{cell}/{pin}>{out}")], nets, pins + [out_pin], crossed)

    def _end(self, start, end, segments, nets, pins, check):
        if start.kind != "block" and end.kind != "block" and not any(kind == "through" for kind, _ in segments):
            return
        ident = " > ".join(pins)
        self.paths[ident] = Path(start, end, segments, nets, check, ident, pins)


def trace(floorplan, timing, cell_arcs=None):
    """Crossing paths over the floorplan, with port kinds and through arcs from block timing."""
    rank = {"unconstrained": 0, "clock": 1, "through": 2, "register": 3}
    port_kinds = {}
    directions = {}
    checks = {}
    through_arcs = {}
    for (master, _corner, _mode), record in sorted(timing.items()):
        kinds = port_kinds.setdefault(master, {})
        for port, entry in record.ports.items():
            kind = entry.get("kind", "unconstrained")
            if kind not in rank:
                raise ModelError(f"{record.where}: port {port} has unknown kind {kind!r}")
            if rank[kind] > rank[kinds.get(port, "unconstrained")] or port not in kinds:
                kinds[port] = kind
            direction = entry.get("direction")
            if direction not in ("input", "output"):
                raise ModelError(f"{record.where}: port {port} has direction {direction!r}")
            directions.setdefault(master, {})[port] = direction
            if entry.get("check") == "recovery":
                checks.setdefault(master, {})[port] = "recovery"
        arcs = through_arcs.setdefault(master, {})
        for (start, to) in record.through:
            if to not in arcs.setdefault(start, []):
                arcs[start].append(to)
    for arcs in through_arcs.values():
        for start in arcs:
            arcs[start].sort()
    for master in floorplan.masters:
        if master not in port_kinds:
            raise ModelError(f"no block timing for master {master}")
    return Tracer(floorplan, port_kinds, directions, checks, through_arcs, cell_arcs).trace()


def case_constant_nets(floorplan, mode):
    """Nets held by case analysis in a mode: those of the case ports and those the timer finds held through gates."""
    held = set(floorplan.modes[mode].get("constants") or {})
    for port in floorplan.case(mode):
        net = floorplan.net_of_driver.get(f"port:{port}")
        if net is not None:
            held.add(net)
    return held
