# ----------------------------------------------------------------------------
# measure.py : timer sessions for export, demand and harvest
# ----------------------------------------------------------------------------

import concurrent.futures
import json
import math
import os
import pathlib
import re
import shutil
import signal
import subprocess
import tempfile

TCL_DIR = pathlib.Path(__file__).resolve().parent / "tcl"
ORIENTATIONS = ("R0", "MX", "MY", "R180")

# Clock-tree estimate before layout: one buffer level per factor of FANOUT
# sinks plus the root. Stage delays are fit on the mean insertion of the
# reduced configuration's routed masters (107 to 141 ps at SS, 67 to 87 ps
# at FF over four and five stages).
FANOUT = 8
STAGE_DELAY = {"SS": 28.0, "TT": 22.0, "FF": 17.5}


class MeasureError(Exception):
    pass


# ============================================================== sessions =====

def _tcl_word(value):
    if isinstance(value, (list, tuple)):
        return "[list " + " ".join(_tcl_word(item) for item in value) + "]"
    text = str(value)
    for char in '\\"$[]':
        text = text.replace(char, "\\" + char)
    return '"' + text + '"'


def _session_count():
    try:
        return max(1, int(os.environ.get("ANGLERFISH_JOBS", "2")))
    except ValueError:
        raise MeasureError("ANGLERFISH_JOBS must be a whole number") from None


def _timeout():
    try:
        return float(os.environ.get("ANGLERFISH_TIMEOUT", "7200"))
    except ValueError:
        raise MeasureError("ANGLERFISH_TIMEOUT must be a number of seconds") from None


def _command(tool, script):
    if shutil.which(tool) is None:
        raise MeasureError(f"{tool} is not on PATH")
    if tool == "openroad":
        return [tool, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    return [tool, "-no_init", "-no_splash", "-exit", str(script)]


def _run(tool, script, name, job, scratch):
    """Run one session on a job and return the JSON that its script wrote."""
    output = scratch / f"{name}.json"
    job = dict(job, output=output, scratch=scratch / f"{name}.sdc")
    job_file = scratch / f"{name}.job.tcl"
    job_file.write_text("".join(f"set job({key}) {_tcl_word(value)}\n" for key, value in job.items()))
    log = scratch / f"{name}.log"
    env = dict(os.environ, ANGLERFISH_JOB=str(job_file))
    # The session gets a process group of its own so that a time-out also
    # ends the binary behind the tool's wrapper script
    with open(log, "w") as handle:
        process = subprocess.Popen(_command(tool, TCL_DIR / script), cwd=scratch, env=env, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = process.wait(timeout=_timeout())
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise MeasureError(f"{name}: {tool} timed out after {_timeout():.0f} s (log {log})") from None
    if returncode != 0:
        errors = [line.strip() for line in log.read_text(errors="replace").splitlines()
                  if "Error" in line or "ERROR" in line]
        detail = errors[0] if errors else f"exit status {returncode}"
        raise MeasureError(f"{name}: {tool} failed: {detail} (log {log})")
    if not output.exists():
        raise MeasureError(f"{name}: {tool} wrote no result (log {log})")
    try:
        return json.loads(output.read_text())
    except json.JSONDecodeError as error:
        raise MeasureError(f"{name}: unreadable session result: {error}") from None


def _run_all(sessions, scratch):
    """Run (tool, script, name, job) sessions side by side; results by name."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=_session_count()) as pool:
        futures = {pool.submit(_run, tool, script, name, job, scratch): name
                   for tool, script, name, job in sessions}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    return results


class _Scratch:
    """A scratch folder, removed on success and kept with its logs on failure."""

    def __enter__(self):
        self.path = pathlib.Path(tempfile.mkdtemp(prefix="anglerfish-"))
        return self.path

    def __exit__(self, kind, value, trace):
        if kind is None:
            shutil.rmtree(self.path, ignore_errors=True)
        return False


# ================================================================ output =====

def _rounded(value):
    if isinstance(value, bool) or value is None:
        return value
    if isinstance(value, float):
        if not math.isfinite(value):
            raise MeasureError(f"non-finite figure {value}")
        value = round(value, 1)
        return 0.0 if value == 0 else value
    if isinstance(value, dict):
        return {key: _rounded(item) for key, item in value.items()}
    if isinstance(value, list):
        return [_rounded(item) for item in value]
    return value


def _write(path, data):
    path = pathlib.Path(path)
    text = json.dumps(_rounded(data), sort_keys=True, indent=2) + "\n"
    path.parent.mkdir(parents=True, exist_ok=True)
    part = path.with_name(path.name + ".part")
    part.write_text(text)
    os.replace(part, path)


def _need(data, key, where):
    if not isinstance(data, dict) or key not in data:
        raise MeasureError(f"{where}: session result lacks {key!r}")
    return data[key]


def _number(data, key, where):
    value = _need(data, key, where)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise MeasureError(f"{where}: {key} is not a number ({value!r})")
    return float(value)


def _existing(paths, what):
    missing = [str(path) for path in paths if not pathlib.Path(path).exists()]
    if missing:
        raise MeasureError(f"missing {what}: " + ", ".join(missing))
    return [pathlib.Path(path).resolve() for path in paths]


def _liberty(config, corner):
    try:
        return config.liberty_files(corner)
    except Exception as error:
        raise MeasureError(str(error)) from None


# ================================================================ export =====

def parse_guides(path, dbu):
    """Global-route guides: {net: [[x0, y0, x1, y1, layer], ...]} in um."""
    guides = {}
    net = None
    inside = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if not inside and len(words) == 1 and words[0] not in "()":
            net = words[0]
            guides.setdefault(net, [])
        elif words == ["("] and net is not None and not inside:
            inside = True
        elif words == [")"] and inside:
            inside, net = False, None
        elif inside and len(words) == 5:
            try:
                box = [int(word) / dbu for word in words[:4]]
            except ValueError:
                raise MeasureError(f"{path}:{number}: unparsed guide line {line!r}") from None
            guides[net].append(box + [words[4]])
        else:
            raise MeasureError(f"{path}:{number}: unparsed guide line {line!r}")
    if inside:
        raise MeasureError(f"{path}: guide of net {net} is not closed")
    return guides


def oriented(point, size, origin, orientation):
    """A master-frame point placed at origin (bbox lower left) in an orientation."""
    x, y = point
    width, height = size
    if orientation == "R0":
        return origin[0] + x, origin[1] + y
    if orientation == "MX":
        return origin[0] + x, origin[1] + height - y
    if orientation == "MY":
        return origin[0] + width - x, origin[1] + y
    if orientation == "R180":
        return origin[0] + width - x, origin[1] + height - y
    raise MeasureError(f"unknown orientation {orientation}")


def _generated_masters(clocks):
    """Every clock's chain of master clocks, nearest first."""
    chains = {}
    for name in clocks:
        chain, current = [], clocks[name].get("master_clock")
        while current and current not in chain:
            chain.append(current)
            current = clocks.get(current, {}).get("master_clock")
        chains[name] = chain
    return chains


def _latency(pin, mode, corner, arrivals, clocks):
    if arrivals is None:
        raise MeasureError(f"{mode}/{corner}: partition clock pin {pin} is missing")
    if not arrivals:
        raise MeasureError(f"{mode}/{corner}: partition clock pin {pin} is reached by no clock")
    for name in arrivals:
        if name not in clocks:
            raise MeasureError(f"{mode}/{corner}: clock {name} at {pin} is not among the mode's clocks {sorted(clocks)}")
    # A generated clock rides on its master's network, so the master is dropped where both arrive
    chains = _generated_masters(clocks)
    nearest = [name for name in arrivals if not any(name in chains[other] for other in arrivals if other != name)]
    if len(nearest) != 1:
        raise MeasureError(f"{mode}/{corner}: partition clock pin {pin} is reached by several clocks {sorted(nearest)}")
    name = nearest[0]
    where = f"{mode}/{corner} latency at {pin}"
    return {"clock": name, "early": _number(arrivals[name], "early", where),
            "late": _number(arrivals[name], "late", where)}


def merge_floorplan(config, geometry, timing, guides):
    """floorplan.json from the geometry session and the timing sessions by (mode, corner)."""
    where = "geometry"
    masters = {}
    for name in sorted(config.masters):
        entry = _need(_need(geometry, "masters", where), name, where) if name in geometry.get("masters", {}) else None
        if entry is None:
            raise MeasureError(f"master {name} of the configuration is not in the floorplan database")
        ports = {}
        for port, record in _need(entry, "ports", name).items():
            if "layer" not in record:
                raise MeasureError(f"master {name}: port {port} has no pin shape")
            ports[port] = {"direction": record["direction"], "x": _number(record, "x", port),
                           "y": _number(record, "y", port), "layer": record["layer"]}
        masters[name] = {"size": [float(value) for value in entry["size"]],
                         "clock_port": config.masters[name].clock_port, "ports": ports}
        if config.masters[name].clock_port not in ports:
            raise MeasureError(f"master {name} has no clock port {config.masters[name].clock_port}")

    instances = {}
    pins = {}
    raw_pins = _need(geometry, "pins", where)
    for name, record in sorted(_need(geometry, "instances", where).items()):
        orientation = record["orientation"]
        if orientation not in ORIENTATIONS:
            raise MeasureError(f"instance {name} has orientation {orientation}; only {', '.join(ORIENTATIONS)} are supported")
        master = masters[record["master"]]
        origin = [float(value) for value in record["origin"]]
        instances[name] = {"master": record["master"], "origin": origin, "orientation": orientation,
                           "bbox": [float(value) for value in record["bbox"]]}
        for port, shape in master["ports"].items():
            pin = f"{name}/{port}"
            if pin not in raw_pins:
                raise MeasureError(f"pin {pin} is missing from the floorplan database")
            placed = raw_pins[pin]
            expected = oriented((shape["x"], shape["y"]), master["size"], origin, orientation)
            if abs(expected[0] - placed["x"]) > 0.002 or abs(expected[1] - placed["y"]) > 0.002:
                raise MeasureError(f"pin {pin} lies at ({placed['x']}, {placed['y']}), not at {expected} as "
                                   f"{orientation} of its master's pin")
            pins[pin] = {"x": float(placed["x"]), "y": float(placed["y"]), "layer": placed["layer"]}
    for name in masters:
        if not any(record["master"] == name for record in instances.values()):
            raise MeasureError(f"master {name} of the configuration has no instance in the floorplan")
    for port in _need(geometry, "ports", where):
        pin = f"port:{port}"
        if pin not in raw_pins:
            raise MeasureError(f"chip port {port} has no placed pin")
        pins[pin] = {key: raw_pins[pin][key] for key in ("x", "y", "layer")}

    modes = {}
    latency = {}
    io = {}
    plain_ports = {name.replace("\\", ""): name for name in pins if name.startswith("port:")}
    clock_nets = set()
    trunk = {}
    for mode in sorted(config.modes):
        clocks = None
        constants = None
        for corner in sorted(config.corners):
            session = timing[(mode, corner)]
            corner_clocks = {}
            for name, record in _need(session, "clocks", f"{mode}/{corner}").items():
                entry = {"period": float(record["period"]), "waveform": [float(value) for value in record["waveform"]],
                         "source": record["source"]}
                for key in ("master_clock", "divide_by", "multiply_by", "invert"):
                    if key in record:
                        entry[key] = record[key]
                corner_clocks[name] = entry
            if clocks is None:
                clocks = corner_clocks
            elif clocks != corner_clocks:
                raise MeasureError(f"mode {mode}: the corners see different clocks")
            for name, entry in corner_clocks.items():
                if "master_clock" in entry and entry["master_clock"] not in corner_clocks:
                    raise MeasureError(f"mode {mode}: generated clock {name} has no known master clock")
            arrivals = _need(session, "latency", f"{mode}/{corner}")
            for instance, record in instances.items():
                pin = f"{instance}/{masters[record['master']]['clock_port']}"
                value = _latency(pin, mode, corner, arrivals.get(pin), corner_clocks)
                latency.setdefault(pin, {}).setdefault(mode, {})[corner] = value
            partition_pins = {f"{instance}/{masters[record['master']]['clock_port']}"
                              for instance, record in instances.items()}
            for pin in sorted(set(arrivals) - partition_pins):
                if arrivals[pin]:
                    value = _latency(pin, mode, corner, arrivals[pin], corner_clocks)
                    latency.setdefault(pin, {}).setdefault(mode, {})[corner] = value
            for port, record in _need(session, "io", f"{mode}/{corner}").items():
                # The database keeps bus ports with escaped brackets, write_sdc without them
                port = plain_ports.get(port, port)
                if port not in pins:
                    raise MeasureError(f"{mode}/{corner}: the SDC delays {port}, which the floorplan lacks")
                entry = {"clock": record["clock"], "max": float(record["max"]), "min": float(record["min"]),
                         "reference": record.get("reference") or None}
                io.setdefault(port, {})[mode] = entry
            clock_nets.update(session.get("clock_nets", []))
            trunk.setdefault(mode, {})[corner] = {pair: float(value)
                                                  for pair, value in _need(session, "trunk", f"{mode}/{corner}").items()}
            held = {net: int(value) for net, value in _need(session, "constants", f"{mode}/{corner}").items()}
            if constants is None:
                constants = held
            elif constants != held:
                raise MeasureError(f"mode {mode}: the corners hold different nets constant")
        modes[mode] = {"case": dict(config.modes[mode].case), "clocks": clocks, "constants": constants}

    nets = {}
    for name, record in _need(geometry, "nets", where).items():
        constant = record["constant"]
        nets[name] = {"driver": record["driver"], "sinks": sorted(record["sinks"]),
                      "clock": name in clock_nets, "constant": None if constant is None else int(constant),
                      "guides": guides.get(name, [])}
    unknown = sorted(set(guides) - set(nets))
    if unknown:
        raise MeasureError(f"guides name nets that the database lacks: {', '.join(unknown[:5])}")

    return {
        "format": "anglerfish-floorplan-1",
        "design": config.design,
        "die": [float(value) for value in _need(geometry, "die", where)],
        "corners": sorted(config.corners),
        "modes": modes,
        "masters": masters,
        "instances": instances,
        "pins": pins,
        # Tap, fill and other cells with no signal pin take no part in timing
        "top_cells": {name: cell for name, cell in _need(geometry, "top_cells", where).items() if cell.get("pins")},
        "nets": nets,
        "latency": latency,
        "io": io,
        "trunk": trunk,
    }


def _layer_rc(config):
    """RC files to source and the merged layer RC, with the fitted file checked line by line first."""
    from anglerfish import estimate
    try:
        files = config.rc_files()
        layers, _ = estimate.layer_rc(config)
    except Exception as error:
        raise MeasureError(str(error)) from None
    return files, layers


def clock_entry_loads(config, geometry, layers):
    """Modelled clock pin load per master and corner in fF.

    The block's tree starts at a root cell near the core centre, so its clock
    pin sees the wire from the pin to the centre and the root cell's input.
    """
    from anglerfish import liberty
    entry = config.clock_entry
    if entry.layer not in layers:
        raise MeasureError(f"clock entry layer {entry.layer} has no layer RC")
    per_um = layers[entry.layer][1]
    masters = _need(geometry, "masters", "geometry")
    loads = {}
    for corner in sorted(config.corners):
        try:
            cells = liberty.load_cells(_liberty(config, corner), [entry.root_cell])
        except liberty.LibertyError as error:
            raise MeasureError(f"clock entry root cell: {error}") from None
        cell = cells.get(entry.root_cell)
        if cell is None:
            raise MeasureError(f"clock entry root cell {entry.root_cell} is not in the {corner} Liberty files")
        if len(cell.inputs()) != 1:
            raise MeasureError(f"clock entry root cell {entry.root_cell} has {len(cell.inputs())} inputs")
        root = cell.pins[cell.inputs()[0]].capacitance
        for name in sorted(config.masters):
            where = f"master {name}"
            record = _need(masters, name, "geometry")
            port = _need(_need(record, "ports", where), config.masters[name].clock_port, where)
            width, height = (float(value) for value in _need(record, "size", where))
            length = abs(_number(port, "x", where) - width / 2) + abs(_number(port, "y", where) - height / 2)
            loads.setdefault(name, {})[corner] = {"wire": per_um * length, "root": root, "length": length,
                                                  "total": per_um * length + root}
    return loads


def loaded_view(source, target, cell, port, load):
    """A copy of a Liberty view with the clock pin's capacitance set to load (fF)."""
    text = source.read_text()
    if not re.search(r"capacitive_load_unit\s*\(\s*1(\.0*)?\s*,\s*ff\s*\)", text, re.IGNORECASE):
        raise MeasureError(f"{source}: capacitance unit is not 1 fF")
    cells = list(re.finditer(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text))
    if len(cells) != 1:
        raise MeasureError(f"{source}: {len(cells)} cell groups named {cell}")
    depth, end = 1, cells[0].end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    if depth:
        raise MeasureError(f"{source}: cell {cell} has no closing brace")
    pins = list(re.finditer(r'\bpin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)\s*\{', text[cells[0].end():end]))
    if not pins:
        raise MeasureError(f"{source}: cell {cell} has no pin {port}")
    start = cells[0].end() + pins[0].end()
    # The pin's own attributes come ahead of its first group
    head_end = start + re.search(r"[{}]", text[start:]).start()
    head = text[start:head_end]
    if re.search(r"\b(rise|fall)_capacitance\b", head):
        raise MeasureError(f"{source}: pin {port} has rise or fall capacitance, which is not replaced")
    found = list(re.finditer(r"\bcapacitance\s*:\s*[^;]+;", head))
    if len(found) != 1:
        raise MeasureError(f"{source}: pin {port} has {len(found)} capacitance attributes")
    line = found[0]
    text = text[:start + line.start()] + f"capacitance : {load:.4f};" + text[start + line.end():]
    target.write_text(text)
    return target


def export(config, odb, guides, views_dir, out_path):
    """Write floorplan.json from the top floorplan database and its route guides."""
    odb, guides, views_dir = _existing([odb, guides, views_dir], "export input")
    masters = sorted(config.masters)
    libraries = {}
    views = {}
    for corner in sorted(config.corners):
        views[corner] = _existing([views_dir / f"{master}.{corner}.lib" for master in masters], "block abstract")
        libraries[corner] = _liberty(config, corner) + views[corner]
    rc, layers = _layer_rc(config)
    top_sdc = _existing([config.top_sdc], "top SDC")[0]

    base = {"odb": odb, "masters": masters}
    clock_pins = [f"{master}:{config.masters[master].clock_port}" for master in masters]
    geometry_session = ("openroad", "export.tcl", "geometry",
                        dict(base, kind="geometry", liberty=libraries["slow" if "slow" in libraries else sorted(libraries)[0]]))
    with _Scratch() as scratch:
        # The modelled clock load needs the masters' clock pins, so geometry goes first
        loads = None
        if config.clock_entry is None:
            sessions = [geometry_session]
        else:
            geometry = _run_all([geometry_session], scratch)["geometry"]
            loads = clock_entry_loads(config, geometry, layers)
            for corner in sorted(config.corners):
                copies = [loaded_view(view, scratch / view.name, master, config.masters[master].clock_port,
                                      loads[master][corner]["total"])
                          for master, view in zip(masters, views[corner])]
                libraries[corner] = _liberty(config, corner) + copies
            sessions = []
        for mode in sorted(config.modes):
            case = [word for port, value in sorted(config.modes[mode].case.items()) for word in (port, value)]
            for corner in sorted(config.corners):
                sessions.append(("openroad", "export.tcl", f"timing.{mode}.{corner}",
                                 dict(base, kind="timing", liberty=libraries[corner], sdc=top_sdc, case=case, rc=rc,
                                      clock_ports=clock_pins)))
        results = _run_all(sessions, scratch)
        if loads is None:
            geometry = results["geometry"]
        timing = {(mode, corner): results[f"timing.{mode}.{corner}"]
                  for mode in config.modes for corner in config.corners}
        floorplan = merge_floorplan(config, geometry, timing, parse_guides(guides, _number(geometry, "dbu", "geometry")))
        if loads is not None:
            for master, by_corner in loads.items():
                floorplan["masters"][master]["clock_load"] = {corner: figures["total"]
                                                              for corner, figures in by_corner.items()}
        _write(out_path, floorplan)
    return floorplan


# ======================================================= demand, harvest =====

def port_record(figures, budget, where):
    """Per-port records and through arcs of one corner and mode."""
    ports = {}
    for name, raw in sorted(_need(figures, "ports", where).items()):
        kind = _need(raw, "kind", f"{where} {name}")
        if kind != "clock" and raw["loaded"]:
            for side in ("max", "min"):
                if raw[f"constrained_{side}"] and not raw[f"timed_{side}"]:
                    raise MeasureError(f"{where}: port {name} is constrained by the SDC but left untimed by the "
                                       f"timer at {side} (a reference pin outside the clock network does this)")
        record = {"direction": raw["direction"], "kind": kind}
        if raw.get("check") == "recovery":
            record["check"] = "recovery"
        if kind == "register":
            for field in ("max", "min"):
                if field in raw:
                    record[field] = _number(raw, field, f"{where} {name}")
            if "endpoints" in raw:
                record["endpoints"] = endpoint_record(raw["endpoints"], f"{where} {name}")
        if budget is not None and kind in ("register", "through"):
            slacks = _need(budget, "ports", where).get(name, {})
            for field in ("slack_setup", "slack_hold"):
                if field in slacks:
                    record[field] = _number(slacks, field, f"{where} {name}")
        ports[name] = record

    budget_arcs = {}
    if budget is not None:
        budget_arcs = {(arc["from"], arc["to"]): arc for arc in _need(budget, "through", where)}
    through = []
    for arc in _need(figures, "through", where):
        entry = {"from": arc["from"], "to": arc["to"]}
        for field in ("max", "min"):
            if field in arc:
                entry[field] = _number(arc, field, f"{where} {arc['from']} to {arc['to']}")
        for field in ("slack_setup", "slack_hold"):
            if field in budget_arcs.get((arc["from"], arc["to"]), {}):
                entry[field] = _number(budget_arcs[(arc["from"], arc["to"])], field, where)
        through.append(entry)
    through.sort(key=lambda arc: (arc["from"], arc["to"]))
    return ports, through


def endpoint_record(raw, where):
    """The endpoints behind an input bit, lowest hold delay first, and the cut below which all are listed."""
    listed = []
    for item in _need(raw, "list", where):
        entry = {"pin": _need(item, "pin", where), "min": _number(item, "min", where)}
        if "max" in item:
            entry["max"] = _number(item, "max", where)
        listed.append(entry)
    if not listed:
        raise MeasureError(f"{where}: an empty endpoint list")
    record = {"list": listed}
    if "cut" in raw:
        record["cut"] = _number(raw, "cut", where)
    return record


def insertion_estimate(registers, liberty_tag):
    if liberty_tag not in STAGE_DELAY:
        raise MeasureError(f"no clock-tree stage delay for Liberty corner {liberty_tag}")
    levels = max(1, math.ceil(math.log(max(registers, 2)) / math.log(FANOUT)))
    return (levels + 1) * STAGE_DELAY[liberty_tag]


def _sdc_paths(config, sdc_by_mode):
    missing = sorted(set(config.modes) - set(sdc_by_mode))
    if missing:
        raise MeasureError(f"no SDC given for mode {', '.join(missing)}")
    return {mode: _existing([sdc_by_mode[mode]], f"SDC of mode {mode}")[0] for mode in sorted(config.modes)}


def demand(config, master, netlist, sdc_by_mode, out_path):
    """Write demand/MASTER.json from a synthesized netlist with ideal clocks."""
    if master not in config.masters:
        raise MeasureError(f"master {master} is not in the configuration")
    netlist = _existing([netlist], "netlist")[0]
    sdcs = _sdc_paths(config, sdc_by_mode)
    sessions = []
    for corner in sorted(config.corners):
        liberty = _liberty(config, corner)
        for mode, sdc in sdcs.items():
            sessions.append(("sta", "demand.tcl", f"demand.{corner}.{mode}",
                             {"liberty": liberty, "netlist": netlist, "master": master, "sdc": sdc,
                              "clock_port": config.masters[master].clock_port, "macros": config.macros}))
    with _Scratch() as scratch:
        results = _run_all(sessions, scratch)
        corners = {}
        for corner in sorted(config.corners):
            modes = {}
            for mode in sdcs:
                where = f"{master} {corner} {mode}"
                figures = _need(results[f"demand.{corner}.{mode}"], "figures", where)
                ports, through = port_record(figures, None, where)
                registers = int(_number(_need(figures, "insertion", where), "registers", where))
                estimate = insertion_estimate(registers, config.corners[corner].liberty)
                modes[mode] = {"insertion": {"mean": estimate, "min": estimate, "max": estimate},
                               "ports": ports, "through": through}
            corners[corner] = {"modes": modes}
        data = {"format": "anglerfish-demand-1", "master": master,
                "clock_port": config.masters[master].clock_port, "corners": corners}
        _write(out_path, data)
    return data


def harvest(config, master, odb, spef_by_corner, sdc_by_mode, out_dir):
    """Write results/MASTER/CORNER.MODE.json from a routed, extracted master."""
    if master not in config.masters:
        raise MeasureError(f"master {master} is not in the configuration")
    odb = _existing([odb], "master database")[0]
    missing = sorted(set(config.corners) - set(spef_by_corner))
    if missing:
        raise MeasureError(f"no SPEF given for corner {', '.join(missing)}")
    spefs = {corner: _existing([spef_by_corner[corner]], f"SPEF of corner {corner}")[0]
             for corner in sorted(config.corners)}
    sdcs = _sdc_paths(config, sdc_by_mode)
    sessions = []
    for corner, spef in spefs.items():
        liberty = _liberty(config, corner)
        for mode, sdc in sdcs.items():
            sessions.append(("openroad", "harvest.tcl", f"harvest.{corner}.{mode}",
                             {"liberty": liberty, "odb": odb, "spef": spef, "sdc": sdc,
                              "clock_port": config.masters[master].clock_port, "macros": config.macros}))
    written = {}
    with _Scratch() as scratch:
        results = _run_all(sessions, scratch)
        for corner in spefs:
            for mode in sdcs:
                where = f"{master} {corner} {mode}"
                session = results[f"harvest.{corner}.{mode}"]
                figures = _need(session, "figures", where)
                ports, through = port_record(figures, _need(session, "budget", where), where)
                insertion = _need(figures, "insertion", where)
                written[(corner, mode)] = {
                    "format": "anglerfish-result-1", "master": master, "corner": corner, "mode": mode,
                    "clock_port": config.masters[master].clock_port,
                    "insertion": {field: _number(insertion, field, where) for field in ("mean", "min", "max")},
                    "ports": ports, "through": through}
        target = pathlib.Path(out_dir) / master
        for (corner, mode), data in written.items():
            _write(target / f"{corner}.{mode}.json", data)
    return written
