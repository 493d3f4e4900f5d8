# ----------------------------------------------------------------------------
# model.py : data model, JSON reading and staged writing
# ----------------------------------------------------------------------------

import json
import math
import os
import pathlib

ORIENTATIONS = ("R0", "MX", "MY", "R180")
CORNERS = ("fast", "slow")


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Number and text form
# ----------------------------------------------------------------------------

def tenth(value):
    rounded = round(float(value) + 0.0, 1)
    return 0.0 if rounded == 0 else rounded


class Exact(float):
    """A ratio or factor, written to four places instead of the tenth of a ps that times get."""


def _rounded(value):
    if isinstance(value, Exact):
        return round(float(value), 4)
    if isinstance(value, bool) or value is None or isinstance(value, (int, str)):
        return value
    if isinstance(value, float):
        if not math.isfinite(value):
            raise ModelError(f"cannot write the number {value}")
        return tenth(value)
    if isinstance(value, dict):
        return {str(key): _rounded(item) for key, item in value.items()}
    if isinstance(value, (list, tuple)):
        return [_rounded(item) for item in value]
    raise ModelError(f"cannot write a {type(value).__name__}")


def dumps(data):
    return json.dumps(_rounded(data), indent=1, sort_keys=True) + "\n"


def number(text):
    """Delay as printed in an SDC, to 0.1 ps."""
    value = tenth(text)
    return f"{value:.1f}"


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def load_json(path, tag):
    path = pathlib.Path(path)
    try:
        data = json.loads(path.read_text())
    except OSError as error:
        raise ModelError(f"{path.name}: cannot read ({error.strerror})") from None
    except json.JSONDecodeError as error:
        raise ModelError(f"{path.name}: not JSON ({error.msg} at line {error.lineno})") from None
    if not isinstance(data, dict) or data.get("format") != tag:
        found = data.get("format") if isinstance(data, dict) else None
        raise ModelError(f"{path.name}: format is {found!r}, expected {tag!r}")
    return data


def need(mapping, key, where):
    if not isinstance(mapping, dict) or key not in mapping:
        raise ModelError(f"{where}: missing {key!r}")
    return mapping[key]


def need_number(mapping, key, where):
    value = need(mapping, key, where)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ModelError(f"{where}: {key!r} is not a number")
    return float(value)


class Floorplan:
    def __init__(self, data, name="floorplan.json"):
        self.data = data
        self.name = name
        self.design = need(data, "design", name)
        self.modes = need(data, "modes", name)
        self.masters = need(data, "masters", name)
        self.instances = need(data, "instances", name)
        self.pins = data.get("pins", {})
        self.top_cells = data.get("top_cells", {})
        self.nets = need(data, "nets", name)
        self.latency = need(data, "latency", name)
        self.io = data.get("io", {})
        self.trunk = data.get("trunk", {})
        self._check()
        self.net_of_driver = {}
        self.nets_of_sink = {}
        for net_name in sorted(self.nets):
            net = self.nets[net_name]
            driver = need(net, "driver", f"{name}: net {net_name}")
            if driver in self.net_of_driver:
                raise ModelError(f"{name}: pin {driver} drives nets {self.net_of_driver[driver]} and {net_name}")
            self.net_of_driver[driver] = net_name
            for sink in need(net, "sinks", f"{name}: net {net_name}"):
                self.nets_of_sink.setdefault(sink, []).append(net_name)
            for pin in [driver] + list(net["sinks"]):
                self._check_pin(net_name, pin)

    def _check_pin(self, net_name, pin):
        if pin.startswith("port:") or "/" not in pin:
            return
        owner, port = pin.rsplit("/", 1)
        if owner in self.instances:
            master = self.masters[self.instances[owner]["master"]]
            known = master.get("ports", {})
            if known and port not in known and port != master.get("clock_port", "clk"):
                raise ModelError(f"{self.name}: net {net_name} joins {pin}, which its master "
                                 f"{self.instances[owner]['master']} does not have")

    def _check(self):
        for inst, entry in sorted(self.instances.items()):
            where = f"{self.name}: instance {inst}"
            master = need(entry, "master", where)
            if master not in self.masters:
                raise ModelError(f"{where}: unknown master {master!r}")
            orientation = entry.get("orientation", "R0")
            if orientation not in ORIENTATIONS:
                raise ModelError(f"{where}: orientation {orientation!r} is not one of {', '.join(ORIENTATIONS)}")
        for mode, entry in sorted(self.modes.items()):
            for clock, wave in sorted(need(entry, "clocks", f"{self.name}: mode {mode}").items()):
                where = f"{self.name}: mode {mode} clock {clock}"
                period = need_number(wave, "period", where)
                if period <= 0:
                    raise ModelError(f"{where}: period {period} is not positive")
                edges = need(wave, "waveform", where)
                if len(edges) != 2 or not 0 <= edges[0] < edges[1] <= edges[0] + period:
                    raise ModelError(f"{where}: waveform {edges} does not fit the period")

    def master_of(self, inst):
        return self.instances[inst]["master"]

    def placements(self, master):
        return sorted(inst for inst, entry in self.instances.items() if entry["master"] == master)

    def clock_port(self, master):
        return self.masters[master].get("clock_port", "clk")

    def clock_pin_latency(self, pin, mode, corner):
        where = f"{self.name}: latency of {pin}"
        if pin not in self.latency:
            raise ModelError(f"{self.name}: no clock-plan latency for {pin}")
        entry = need(need(self.latency[pin], mode, where), corner, where)
        return {"clock": need(entry, "clock", where),
                "early": need_number(entry, "early", where),
                "late": need_number(entry, "late", where)}

    def clocks(self, mode):
        return self.modes[mode]["clocks"]

    def case(self, mode):
        return self.modes[mode].get("case", {})


def load_floorplan(path):
    return Floorplan(load_json(path, "anglerfish-floorplan-1"), pathlib.Path(path).name)


# ----------------------------------------------------------------------------
# Block timing: demand before layout, results after it
# ----------------------------------------------------------------------------

class BlockTiming:
    """Per-port records of one master at one corner and mode."""

    def __init__(self, master, corner, mode, record, where):
        self.master = master
        self.corner = corner
        self.mode = mode
        self.where = where
        self.insertion = need_number(need(record, "insertion", where), "mean", where)
        self.ports = need(record, "ports", where)
        self.through = {}
        for arc in record.get("through", []):
            key = (need(arc, "from", where), need(arc, "to", where))
            self.through[key] = {"max": need_number(arc, "max", where), "min": need_number(arc, "min", where)}

    def port(self, port):
        entry = self.ports.get(port)
        if entry is None:
            raise ModelError(f"{self.where}: no record of port {port}")
        return entry

    def kind(self, port):
        entry = self.ports.get(port)
        return entry.get("kind", "unconstrained") if entry else None

    def port_delay(self, port, side):
        entry = self.port(port)
        if entry.get("kind") not in ("register", "through"):
            raise ModelError(f"{self.where}: port {port} is {entry.get('kind')}, not timed")
        return need_number(entry, side, f"{self.where}: port {port}")

    def endpoints(self, port):
        """([(pin, min, max or None)], cut or None) behind an input bit, or None without a list."""
        entry = self.port(port).get("endpoints")
        if entry is None:
            return None
        where = f"{self.where}: endpoints of {port}"
        listed = [(need(item, "pin", where), need_number(item, "min", where),
                   need_number(item, "max", where) if "max" in item else None)
                  for item in need(entry, "list", where)]
        if not listed:
            raise ModelError(f"{where}: an empty endpoint list")
        return listed, (need_number(entry, "cut", where) if "cut" in entry else None)

    def arcs_from(self, port):
        return sorted(to for (start, to) in self.through if start == port)


def load_demand(folder, masters):
    folder = pathlib.Path(folder)
    timing = {}
    for master in sorted(masters):
        path = folder / f"{master}.json"
        data = load_json(path, "anglerfish-demand-1")
        if data.get("master") != master:
            raise ModelError(f"{path.name}: holds master {data.get('master')!r}")
        for corner, entry in sorted(need(data, "corners", path.name).items()):
            for mode, record in sorted(need(entry, "modes", f"{path.name}: {corner}").items()):
                where = f"{path.name}: {corner} {mode}"
                timing[(master, corner, mode)] = BlockTiming(master, corner, mode, record, where)
    return timing


def load_results(folder, masters, corners, modes):
    """Results of every master that has them; a master without a folder is left out."""
    folder = pathlib.Path(folder)
    timing = {}
    for master in sorted(masters):
        if not (folder / master).is_dir():
            continue
        for corner in sorted(corners):
            for mode in sorted(modes):
                path = folder / master / f"{corner}.{mode}.json"
                data = load_json(path, "anglerfish-result-1")
                if (data.get("master"), data.get("corner"), data.get("mode")) != (master, corner, mode):
                    raise ModelError(f"{master}/{path.name}: holds {data.get('master')} {data.get('corner')} {data.get('mode')}")
                timing[(master, corner, mode)] = BlockTiming(master, corner, mode, data, f"{master}/{path.name}")
    return timing


# ----------------------------------------------------------------------------
# Flight times
# ----------------------------------------------------------------------------

class Flight:
    def __init__(self, data, name="flight.json"):
        self.data = data
        self.name = name
        self.nets = need(data, "nets", name)

    def delay(self, net, sink, corner):
        where = f"{self.name}: net {net}"
        entry = need(need(need(need(self.nets, net, self.name), "sinks", where), sink, where), corner, where)
        return need_number(entry, "max", f"{where} sink {sink}"), need_number(entry, "min", f"{where} sink {sink}")

    def load(self, net, corner):
        entry = self.nets.get(net, {})
        value = entry.get("load", {}).get(corner)
        return None if value is None else float(value)

    def driving_cell(self, net, sink):
        return self.nets.get(net, {}).get("driving_cell", {}).get(sink)

    def cell(self, name, corner):
        entry = self.data.get("cells", {}).get(name, {}).get(corner)
        return entry


def load_flight(path):
    return Flight(load_json(path, "anglerfish-flight-1"), pathlib.Path(path).name)


# ----------------------------------------------------------------------------
# Staged writing
# ----------------------------------------------------------------------------

class Staging:
    """Every output goes to a hidden temporary name and is renamed only once all are written."""

    def __init__(self):
        self.files = {}

    def add(self, path, text):
        path = pathlib.Path(path)
        if path in self.files:
            raise ModelError(f"{path.name} would be written twice")
        self.files[path] = text

    def add_json(self, path, data):
        self.add(path, dumps(data))

    def commit(self):
        staged = []
        try:
            for path, text in sorted(self.files.items()):
                path.parent.mkdir(parents=True, exist_ok=True)
                temporary = path.with_name(f".{path.name}.partial")
                temporary.write_text(text)
                staged.append((temporary, path))
        except OSError as error:
            for temporary, _ in staged:
                temporary.unlink(missing_ok=True)
            raise ModelError(f"cannot write {error.filename}: {error.strerror}") from None
        for temporary, path in staged:
            os.replace(temporary, path)
