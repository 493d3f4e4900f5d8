# ----------------------------------------------------------------------------
# estimate.py : top-net route, repeater and flight-time estimate
# ----------------------------------------------------------------------------

import heapq
import json
import math
import pathlib
import re

import numpy

from anglerfish import liberty
from anglerfish import vanginneken
from anglerfish.config import ConfigError


class EstimateError(Exception):
    pass


# ----------------------------------------------------------------------------
# Estimator constants
# ----------------------------------------------------------------------------
# Only the reduced configuration may be used to fit these.

DETOUR_FACTOR   = 0.993    # routed length over tree length, flow/estimator/fit_rc.py
VIAS_PER_BEND   = 1        # via cuts at each change of layer
SITE_PITCH      = 10.0     # um between candidate repeater sites
OFF_GUIDE_COST  = 4.0      # cost per um of tree edge outside the guides
NOMINAL_SLEW    = 20.0     # ps at the input of a driver model
TOP_CELL_LAYER  = "M1"     # pin layer of a top cell pin without one
MAX_HOLD_CELLS  = 24       # longest hold chain at one sink
FIT_POINTS      = 8        # loads sampled for the linear stage model

LN9 = math.log(9.0)
EDGES = ("rise", "fall")
ORIENTATIONS = ("R0", "MX", "MY", "R180")
# Required times are read against delays in flight.json's 0.1 ps step, and a
# net is not rebuffered for a miss within half of it.
REQUIRED_TOLERANCE = 0.05

BUFFERING_REQUIRED = {"buffer_cell": str, "hold_cell": str, "max_wire_length": float,
                      "max_slew": float, "max_cap": float, "signal_layer_h": str,
                      "signal_layer_v": str}
BUFFERING_OPTIONAL = {"driver_cell": str}


# ----------------------------------------------------------------------------
# Settings files
# ----------------------------------------------------------------------------

def read_buffering(path):
    path = pathlib.Path(path)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise EstimateError(f"cannot read buffering settings {path}: {error}") from None
    known = dict(BUFFERING_REQUIRED, **BUFFERING_OPTIONAL)
    settings = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\S+)", text)
        if not match:
            raise EstimateError(f"{path}:{number}: not a plain set line: {text!r}")
        name, value = match.groups()
        if name not in known:
            raise EstimateError(f"{path}:{number}: unknown setting {name}")
        if name in settings:
            raise EstimateError(f"{path}:{number}: {name} is set twice")
        try:
            settings[name] = known[name](value)
        except ValueError:
            raise EstimateError(f"{path}:{number}: {name} {value!r} is not a number") from None
        if known[name] is float and settings[name] <= 0:
            raise EstimateError(f"{path}:{number}: {name} must be positive")
    missing = sorted(set(BUFFERING_REQUIRED) - set(settings))
    if missing:
        raise EstimateError(f"{path}: missing setting(s) {', '.join(missing)}")
    settings.setdefault("driver_cell", settings["buffer_cell"])
    return settings


def read_rc(path, fitted=False):
    """Layer and via RC from set_layer_rc lines.

    Resistance is in kohm per um and capacitance in fF per um, so that R times C
    is in ps. A 100 um M4 wire then has about 2 kohm and 19 fF, and its bare
    Elmore delay of about 19 ps is the right size for the kit, where ohm or pF
    would be off by three orders.

    The platform's file holds other commands as well, which are passed over. A
    fitted file must hold nothing but comments and complete layer lines.
    """
    path = pathlib.Path(path)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise EstimateError(f"cannot read layer RC {path}: {error}") from None
    layers, vias = {}, {}
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] != "set_layer_rc":
            if fitted:
                raise EstimateError(f"{path}:{number}: not a set_layer_rc line: {line.strip()!r}")
            continue
        options = {}
        rest = words[1:]
        if len(rest) % 2:
            raise EstimateError(f"{path}:{number}: odd option list")
        for key, value in zip(rest[::2], rest[1::2]):
            if key not in ("-layer", "-via", "-resistance", "-capacitance"):
                raise EstimateError(f"{path}:{number}: unknown option {key}")
            if key in options:
                raise EstimateError(f"{path}:{number}: option {key} given twice")
            options[key] = value
        if fitted and set(options) != {"-layer", "-resistance", "-capacitance"}:
            raise EstimateError(f"{path}:{number}: a fitted line needs -layer, -resistance and -capacitance")
        try:
            resistance = float(options["-resistance"])
            if "-layer" in options:
                value = (resistance, float(options["-capacitance"]))
                if fitted and (options["-layer"] in layers or not all(math.isfinite(v) and v > 0 for v in value)):
                    raise ValueError(f"layer {options['-layer']} is repeated or not positive")
                layers[options["-layer"]] = value
            elif "-via" in options:
                vias[options["-via"]] = resistance
            else:
                raise KeyError("-layer")
        except (KeyError, ValueError) as error:
            raise EstimateError(f"{path}:{number}: cannot read {line.strip()!r} ({error})") from None
    if not layers:
        raise EstimateError(f"{path}: no set_layer_rc lines")
    return layers, vias


def layer_rc(config):
    """Layer and via RC of the top: the platform's, then the configuration's fitted layers over it."""
    try:
        files = config.rc_files()
    except ConfigError as error:
        raise EstimateError(str(error)) from None
    layers, vias = read_rc(files[0])
    for path in files[1:]:
        fitted, _ = read_rc(path, fitted=True)
        unknown = sorted(set(fitted) - set(layers))
        if unknown:
            raise EstimateError(f"{path} sets layer(s) {', '.join(unknown)}, which {files[0].name} lacks")
        layers.update(fitted)
    return layers, vias


def read_pin_loads(path, masters):
    """{(master, corner): fF} of partition input pins, one line per master and corner."""
    path = pathlib.Path(path)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise EstimateError(f"cannot read pin loads {path}: {error}") from None
    loads = {}
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3 or words[1] not in ("slow", "fast"):
            raise EstimateError(f"{path}:{number}: not 'master corner capacitance': {line.strip()!r}")
        try:
            value = float(words[2])
        except ValueError:
            raise EstimateError(f"{path}:{number}: {words[2]!r} is not a number") from None
        if value <= 0 or (words[0], words[1]) in loads:
            raise EstimateError(f"{path}:{number}: load of {words[0]} {words[1]} is repeated or not positive")
        loads[(words[0], words[1])] = value
    missing = [f"{master} {corner}" for master in sorted(masters) for corner in ("fast", "slow")
               if (master, corner) not in loads]
    if missing:
        raise EstimateError(f"{path}: no load for {', '.join(missing)}")
    return loads


def read_directions(path):
    """Preferred direction of every routing layer in the technology LEF."""
    path = pathlib.Path(path)
    try:
        text = path.read_text()
    except OSError as error:
        raise EstimateError(f"cannot read technology LEF {path}: {error}") from None
    directions = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
        found = re.search(r"\bDIRECTION\s+(HORIZONTAL|VERTICAL)", match.group(2))
        if found:
            directions[match.group(1)] = "h" if found.group(1) == "HORIZONTAL" else "v"
    return directions


# ----------------------------------------------------------------------------
# Technology view
# ----------------------------------------------------------------------------

class Technology:
    """Layer RC, layer directions and the cells of both corners."""

    def __init__(self, config, cells):
        self.rule = read_buffering(config.buffering)
        self.layers, self.vias = layer_rc(config)
        # Partition inputs load a net with their entry wire and port buffer,
        # which the buffer cell's own input leaves out.
        self.pin_loads = {}
        if config.pin_loads is not None:
            self.pin_loads = read_pin_loads(config.pin_loads, config.masters)
        try:
            tech_lef = config.lef_files()[0]
        except ConfigError as error:
            raise EstimateError(f"technology LEF: {error}") from None
        self.directions = read_directions(tech_lef)

        # Signal layers go by their direction in the LEF, whatever the setting names say.
        pair = [self.rule["signal_layer_h"], self.rule["signal_layer_v"]]
        for layer in pair:
            if layer not in self.layers:
                raise EstimateError(f"signal layer {layer} has no RC in setRC.tcl")
            if layer not in self.directions:
                raise EstimateError(f"signal layer {layer} has no direction in {tech_lef.name}")
        by_direction = {self.directions[layer]: layer for layer in pair}
        if set(by_direction) != {"h", "v"}:
            raise EstimateError(f"signal layers {pair} do not give one horizontal and one vertical layer")
        self.default = by_direction

        names = set(cells) | {self.rule["buffer_cell"], self.rule["hold_cell"], self.rule["driver_cell"]}
        self.cells = {}
        for corner in ("slow", "fast"):
            try:
                self.cells[corner] = liberty.load_cells(config.liberty_files(corner), names)
            except (liberty.LibertyError, ConfigError) as error:
                raise EstimateError(f"{corner} corner: {error}") from None
        for name in (self.rule["buffer_cell"], self.rule["hold_cell"], self.rule["driver_cell"]):
            cell = self.cells["slow"][name]
            if len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
                raise EstimateError(f"{name} is not a one-input, one-output cell")

    def layer_index(self, layer):
        match = re.fullmatch(r"M(\d+)", layer)
        if not match:
            raise EstimateError(f"layer {layer!r} is not a metal layer")
        return int(match.group(1))

    def via(self, lower, upper):
        a, b = sorted((self.layer_index(lower), self.layer_index(upper)))
        total = 0.0
        for index in range(a, b):
            name = f"V{index}"
            if name not in self.vias:
                raise EstimateError(f"via {name} has no resistance in setRC.tcl")
            total += self.vias[name]
        return total

    def wire(self, layer):
        if layer not in self.layers:
            raise EstimateError(f"layer {layer} has no RC in setRC.tcl")
        return self.layers[layer]

    def input_cap(self, corner, name):
        cell = self.cells[corner][name]
        return cell.pins[cell.inputs()[0]].capacitance


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def split_pin(name):
    if name.startswith("port:"):
        return None, name[5:]
    if "/" not in name:
        raise EstimateError(f"pin {name!r} is neither INSTANCE/PORT nor port:NAME")
    return tuple(name.rsplit("/", 1))


def master_position(floorplan, instance, port):
    """Absolute position of a partition pin from its master port and the placement."""
    place = floorplan.get("instances", {}).get(instance)
    master = floorplan.get("masters", {}).get(place["master"]) if place else None
    if not master or port not in master.get("ports", {}):
        return None
    orientation = place.get("orientation", "R0")
    if orientation not in ORIENTATIONS:
        raise EstimateError(f"instance {instance} has orientation {orientation}; only {', '.join(ORIENTATIONS)} are handled")
    width, height = master["size"]
    entry = master["ports"][port]
    x, y = entry["x"], entry["y"]
    if orientation in ("MY", "R180"):
        x = width - x
    if orientation in ("MX", "R180"):
        y = height - y
    origin = place["origin"]
    return (origin[0] + x, origin[1] + y, entry.get("layer", TOP_CELL_LAYER))


def pin_position(floorplan, name):
    entry = floorplan.get("pins", {}).get(name)
    if entry is not None:
        try:
            return (float(entry["x"]), float(entry["y"]), entry.get("layer", TOP_CELL_LAYER))
        except (KeyError, TypeError, ValueError):
            raise EstimateError(f"pin {name} has a malformed position {entry!r}") from None
    instance, port = split_pin(name)
    if instance is not None:
        if instance in floorplan.get("instances", {}):
            found = master_position(floorplan, instance, port)
            if found:
                return found
        cell = floorplan.get("top_cells", {}).get(instance)
        if cell and "location" in cell:
            return (float(cell["location"][0]), float(cell["location"][1]), TOP_CELL_LAYER)
    raise EstimateError(f"pin {name} has no position in the floorplan")


def pin_kind(floorplan, name):
    """('port'|'partition'|'cell', cell name or None, cell pin or None)."""
    instance, port = split_pin(name)
    if instance is None:
        return "port", None, None
    if instance in floorplan.get("instances", {}):
        return "partition", None, None
    cell = floorplan.get("top_cells", {}).get(instance)
    if cell is None:
        raise EstimateError(f"pin {name}: {instance} is neither a partition nor a top cell")
    if "cell" not in cell:
        raise EstimateError(f"top cell {instance} has no cell name")
    return "cell", cell["cell"], port


# ----------------------------------------------------------------------------
# Route tree
# ----------------------------------------------------------------------------
# The tree is a Prim-style shortest-path Steiner heuristic on the grid spanned
# by the pin coordinates and the centre lines of the net's guide boxes. Edges
# inside a guide cost their length and edges outside cost OFF_GUIDE_COST times
# as much, so the tree keeps to the planned channel route where one exists and
# becomes an ordinary rectilinear Steiner tree on the Hanan grid where none
# does. This is the wire-length end of the topology family in Bartoschek,
# Held, Rautenbach and Vygen, "Efficient Generation of Short and Fast Repeater
# Tree Topologies" (the Prim heuristic for Steiner trees).

class Node:
    __slots__ = ("x", "y", "parent", "resistance", "capacitance", "length",
                 "sink", "site", "children")

    def __init__(self, x, y, parent, resistance=0.0, capacitance=0.0, length=0.0, sink=None, site=False):
        self.x = x
        self.y = y
        self.parent = parent
        self.resistance = resistance
        self.capacitance = capacitance
        self.length = length
        self.sink = sink
        self.site = site
        self.children = []


class Tree:
    def __init__(self):
        self.nodes = []
        self.sinks = {}

    def add(self, node):
        self.nodes.append(node)
        index = len(self.nodes) - 1
        if node.parent is not None:
            self.nodes[node.parent].children.append(index)
        if node.sink is not None:
            self.sinks[node.sink] = index
        return index

    def length(self):
        return sum(node.length for node in self.nodes)

    def order(self):
        """Nodes with every parent ahead of its children."""
        out = []
        stack = [0]
        while stack:
            index = stack.pop()
            out.append(index)
            stack.extend(reversed(self.nodes[index].children))
        return out


def coordinates(values):
    return sorted({round(value, 3) for value in values})


def grid_route(points, guides):
    """Grid edges of the route tree, as (a, b, orientation, layer) with a the parent end."""
    xs = coordinates([point[0] for point in points] + [(box[0] + box[2]) / 2 for box in guides])
    ys = coordinates([point[1] for point in points] + [(box[1] + box[3]) / 2 for box in guides])
    nx, ny = len(xs), len(ys)
    x_array = numpy.array(xs)
    y_array = numpy.array(ys)
    x_mid = (x_array[:-1] + x_array[1:]) / 2
    y_mid = (y_array[:-1] + y_array[1:]) / 2

    # guide cover of each grid edge, first box wins
    layer_names = sorted({box[4] for box in guides})
    h_cover = numpy.full((ny, max(nx - 1, 0)), -1, dtype=int)
    v_cover = numpy.full((max(ny - 1, 0), nx), -1, dtype=int)
    eps = 1e-6
    for box in reversed(guides):
        x0, y0, x1, y1, layer = box
        code = layer_names.index(layer)
        rows = slice(numpy.searchsorted(y_array, y0 - eps, "left"), numpy.searchsorted(y_array, y1 + eps, "right"))
        spans = slice(numpy.searchsorted(x_mid, x0 - eps, "left"), numpy.searchsorted(x_mid, x1 + eps, "right"))
        h_cover[rows, spans] = code
        columns = slice(numpy.searchsorted(x_array, x0 - eps, "left"), numpy.searchsorted(x_array, x1 + eps, "right"))
        spans = slice(numpy.searchsorted(y_mid, y0 - eps, "left"), numpy.searchsorted(y_mid, y1 + eps, "right"))
        v_cover[spans, columns] = code
    off_cost = OFF_GUIDE_COST if guides else 1.0
    h_cost = (x_array[1:] - x_array[:-1])[None, :] * numpy.where(h_cover >= 0, 1.0, off_cost)
    v_cost = (y_array[1:] - y_array[:-1])[:, None] * numpy.where(v_cover >= 0, 1.0, off_cost)
    h_cost = h_cost.tolist()
    v_cost = v_cost.tolist()

    def node_of(point):
        return ys.index(round(point[1], 3)) * nx + xs.index(round(point[0], 3))

    def neighbours(node):
        j, i = divmod(node, nx)
        if i > 0:
            yield node - 1, h_cost[j][i - 1]
        if i < nx - 1:
            yield node + 1, h_cost[j][i]
        if j > 0:
            yield node - nx, v_cost[j - 1][i]
        if j < ny - 1:
            yield node + nx, v_cost[j][i]

    root = node_of(points[0])
    targets = {node_of(point) for point in points[1:]} - {root}
    in_tree = {root}
    parent = {}
    while targets:
        distance = {node: 0.0 for node in in_tree}
        previous = {}
        heap = [(0.0, node) for node in sorted(in_tree)]
        heapq.heapify(heap)
        reached = None
        while heap:
            cost, node = heapq.heappop(heap)
            if cost > distance.get(node, math.inf):
                continue
            if node in targets:
                reached = node
                break
            for other, step in neighbours(node):
                total = cost + step
                if total < distance.get(other, math.inf) - 1e-9:
                    distance[other] = total
                    previous[other] = node
                    heapq.heappush(heap, (total, other))
        if reached is None:
            raise EstimateError("route grid is disconnected")
        node = reached
        while node not in in_tree:
            parent[node] = previous[node]
            in_tree.add(node)
            targets.discard(node)
            node = previous[node]

    edges = []
    for node in sorted(parent):
        above = parent[node]
        j, i = divmod(node, nx)
        jp, ip = divmod(above, nx)
        if j == jp:
            code = h_cover[j][min(i, ip)]
            orientation = "h"
        else:
            code = v_cover[min(j, jp)][i]
            orientation = "v"
        layer = layer_names[code] if code >= 0 else None
        edges.append((above, node, orientation, layer))
    return xs, ys, nx, root, edges


def build_tree(floorplan, net, technology):
    """Electrical tree of one net: node 0 is the driver pin, sinks are leaves."""
    driver = net["driver"]
    sinks = sorted(net["sinks"])
    points = [pin_position(floorplan, driver)] + [pin_position(floorplan, sink) for sink in sinks]
    guides = []
    for box in net.get("guides") or []:
        try:
            x0, y0, x1, y1 = (float(value) for value in box[:4])
            layer = str(box[4])
        except (TypeError, ValueError, IndexError):
            raise EstimateError(f"net guide {box!r} is not [x0, y0, x1, y1, layer]") from None
        if x1 < x0 or y1 < y0:
            raise EstimateError(f"net guide {box!r} has its corners swapped")
        technology.wire(layer)
        guides.append((x0, y0, x1, y1, layer))
    guides.sort()
    xs, ys, nx, root, edges = grid_route(points, guides)
    blockages = [place["bbox"] for _, place in sorted(floorplan.get("instances", {}).items()) if "bbox" in place]

    def legal(x, y):
        return not any(b[0] + 1e-3 < x < b[2] - 1e-3 and b[1] + 1e-3 < y < b[3] - 1e-3 for b in blockages)

    def layer_of(orientation, layer):
        if layer is not None and technology.directions.get(layer) == orientation:
            return layer
        return technology.default[orientation]

    children = {}
    for above, node, orientation, layer in edges:
        children.setdefault(above, []).append((node, orientation, layer_of(orientation, layer)))

    tree = Tree()
    x0, y0, pin_layer = points[0]
    tree.add(Node(x0, y0, None))
    first = sorted(children.get(root, []))
    top_layer = first[0][2] if first else technology.default["h"]
    hub = tree.add(Node(x0, y0, 0, resistance=technology.via(pin_layer, top_layer), site=legal(x0, y0)))

    # walk the grid tree, splitting edges into candidate sites
    where = {root: (hub, top_layer)}
    stack = [root]
    while stack:
        grid_node = stack.pop()
        index, layer_in = where[grid_node]
        for child, orientation, layer in sorted(children.get(grid_node, []), reverse=True):
            j, i = divmod(child, nx)
            x1, y1 = xs[i], ys[j]
            xa, ya = tree.nodes[index].x, tree.nodes[index].y
            length = abs(x1 - xa) + abs(y1 - ya)
            bend = 0.0
            if layer != layer_in:
                bend = VIAS_PER_BEND * technology.via(layer, layer_in)
            r_per, c_per = technology.wire(layer)
            pieces = max(1, math.ceil(length / SITE_PITCH - 1e-9))
            last = index
            for step in range(1, pieces + 1):
                fraction = step / pieces
                x = xa + (x1 - xa) * fraction
                y = ya + (y1 - ya) * fraction
                piece = length / pieces * DETOUR_FACTOR
                last = tree.add(Node(x, y, last, resistance=r_per * piece + (bend if step == 1 else 0.0),
                                     capacitance=c_per * piece, length=piece, site=legal(x, y)))
            where[child] = (last, layer)
            stack.append(child)

    # sinks hang on their grid nodes through the pin vias
    for sink, point in zip(sinks, points[1:]):
        grid_node = ys.index(round(point[1], 3)) * nx + xs.index(round(point[0], 3))
        index, layer = where[grid_node]
        tree.add(Node(point[0], point[1], index, resistance=technology.via(point[2], layer), sink=sink))
    return tree


# ----------------------------------------------------------------------------
# Stage timing
# ----------------------------------------------------------------------------

def wire_slew(slew, elmore):
    """Slew after a wire by PERI, the root sum of squares of the input slew and the step slew.

    The step slew is taken as ln 9 times the Elmore delay (Kashyap, Alpert, Liu
    and Devgan, "Closed-form expressions for extending step delay and slew
    metrics to ramp inputs for RC trees").
    """
    return math.sqrt(slew * slew + (LN9 * elmore) ** 2)


def output_pin(cell, pin=None):
    if pin is None:
        outputs = cell.outputs()
        if len(outputs) != 1:
            raise EstimateError(f"cell {cell.name} has {len(outputs)} outputs")
        pin = outputs[0]
    if pin not in cell.pins or cell.pins[pin].direction != "output":
        raise EstimateError(f"{cell.name}/{pin} is not an output pin")
    if not cell.pins[pin].arcs:
        raise EstimateError(f"{cell.name}/{pin} has no delay arcs")
    return cell.pins[pin]


def drive(pin, state, load):
    """Arrival and slew per output edge of a cell pin from its input state.

    A state maps an edge to (latest arrival, earliest arrival, largest slew, smallest slew).
    """
    out = {}
    for edge in EDGES:
        late = early = big = small = None
        for arc in pin.arcs:
            for edge_in in arc.input_edges(edge):
                if edge_in not in state:
                    continue
                arrival_max, arrival_min, slew_max, slew_min = state[edge_in]
                value = arrival_max + arc.delay(edge, slew_max, load)
                late = value if late is None else max(late, value)
                value = arrival_min + arc.delay(edge, slew_min, load)
                early = value if early is None else min(early, value)
                value = arc.slew(edge, slew_max, load)
                big = value if big is None else max(big, value)
                value = arc.slew(edge, slew_min, load)
                small = value if small is None else min(small, value)
        if late is not None:
            out[edge] = (late, early, big, small)
    if not out:
        raise EstimateError(f"pin {pin.name} has no arc from the edges that reach it")
    return out


def nominal_state():
    return {edge: (0.0, 0.0, NOMINAL_SLEW, NOMINAL_SLEW) for edge in EDGES}


class NetModel:
    """What the timing of one net needs: tree, sink loads and driver per corner."""

    def __init__(self, name, tree, driver_cell, driver_pin, sink_cells, technology, sink_masters=None):
        self.name = name
        self.tree = tree
        self.driver_cell = driver_cell
        self.driver_pin = driver_pin
        self.sink_cells = sink_cells
        self.sink_masters = sink_masters or {}
        self.technology = technology

    def sink_cap(self, corner, sink):
        master = self.sink_masters.get(sink)
        if master is not None and self.technology.pin_loads:
            if (master, corner) not in self.technology.pin_loads:
                raise EstimateError(f"sink {sink}: no pin load for master {master} at {corner}")
            return self.technology.pin_loads[(master, corner)]
        cell_name, pin = self.sink_cells[sink]
        cell = self.technology.cells[corner][cell_name]
        if pin is None:
            pin = cell.inputs()[0]
        if pin not in cell.pins or cell.pins[pin].direction != "input":
            raise EstimateError(f"sink {sink}: {cell_name}/{pin} is not an input pin")
        return cell.pins[pin].capacitance

    def timing(self, corner, placement):
        """Sink states, driver load and the cell driving each sink's wire."""
        technology = self.technology
        nodes = self.tree.nodes
        cells = technology.cells[corner]
        sinks, driving = {}, {}
        load_at_driver = None
        queue = [(0, None)]
        while queue:
            root, state_in = queue.pop()
            stage = self.stage_nodes(root, placement)
            below = {}
            for index in reversed(stage):
                node = nodes[index]
                if index != root and index in placement:
                    total = technology.input_cap(corner, placement[index])
                elif node.sink is not None:
                    total = self.sink_cap(corner, node.sink)
                else:
                    total = 0.0
                    for child in node.children:
                        total += nodes[child].capacitance + below[child]
                below[index] = total
            load = below[root]
            if root == 0:
                load_at_driver = load
                cell_name = self.driver_cell
                pin = output_pin(cells[cell_name], self.driver_pin)
                out = drive(pin, nominal_state(), load)
                out = {edge: (0.0, 0.0, value[2], value[3]) for edge, value in out.items()}
            else:
                cell_name = placement[root]
                out = drive(output_pin(cells[cell_name]), state_in, load)
            elmore = {root: 0.0}
            for index in stage:
                if index == root:
                    continue
                node = nodes[index]
                elmore[index] = elmore[node.parent] + node.resistance * (node.capacitance / 2 + below[index])
                if node.sink is None and index not in placement:
                    continue
                delay = elmore[index]
                state = {edge: (value[0] + delay, value[1] + delay,
                                wire_slew(value[2], delay), wire_slew(value[3], delay))
                         for edge, value in out.items()}
                if node.sink is not None:
                    sinks[node.sink] = state
                    driving[node.sink] = cell_name
                else:
                    queue.append((index, state))
        return sinks, load_at_driver, driving

    def stage_nodes(self, root, placement):
        nodes = self.tree.nodes
        out = [root]
        position = 0
        while position < len(out):
            index = out[position]
            position += 1
            if index != root and index in placement:
                continue
            out.extend(nodes[index].children)
        return out


def summary(states):
    late = max(value[0] for value in states.values())
    early = min(value[1] for value in states.values())
    return late, early


# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

def repair_rule(model):
    """Repeaters that the electrical repair would insert for wire length, slew and load.

    The tree is walked from the sinks up, and a repeater goes at the last site
    below the point where the stage above would break a limit. At a branch that
    breaks a limit, the heaviest branches are buffered first.
    """
    technology = model.technology
    rule = technology.rule
    nodes = model.tree.nodes
    buffer_name = rule["buffer_cell"]
    buffer_pin = output_pin(technology.cells["slow"][buffer_name])
    buffer_cap = technology.input_cap("slow", buffer_name)

    def slew_at(load, elmore):
        state = drive(buffer_pin, nominal_state(), load)
        return wire_slew(max(value[2] for value in state.values()), elmore)

    def breaks(load, length, elmore):
        return (load > rule["max_cap"] or length > rule["max_wire_length"] + 1e-6
                or slew_at(load, elmore) > rule["max_slew"])

    def through(child, state):
        load, length, elmore = state
        node = nodes[child]
        return (load + node.capacitance, length + node.length,
                elmore + node.resistance * (node.capacitance / 2 + load))

    placement = {}
    state = {}
    for index in reversed(model.tree.order()):
        node = nodes[index]
        if node.sink is not None:
            state[index] = (model.sink_cap("slow", node.sink), 0.0, 0.0)
            continue
        parts = {}
        for child in node.children:
            part = through(child, state[child])
            if nodes[child].site and child not in placement and breaks(*part):
                placement[child] = buffer_name
                part = through(child, (buffer_cap, 0.0, 0.0))
            parts[child] = part
        merged = merge(parts.values())
        for child in sorted(parts, key=lambda key: (-parts[key][0], key)):
            if not breaks(*merged):
                break
            if nodes[child].site and child not in placement:
                placement[child] = buffer_name
                parts[child] = through(child, (buffer_cap, 0.0, 0.0))
                merged = merge(parts.values())
        state[index] = merged
    return placement


def merge(parts):
    parts = list(parts)
    return (sum(part[0] for part in parts), max(part[1] for part in parts), max(part[2] for part in parts))


def linear_stage(pin, max_cap):
    """Intrinsic delay and resistance fitted to a cell's slow-corner tables."""
    loads = numpy.linspace(max_cap / FIT_POINTS, max_cap, FIT_POINTS)
    delays = [max(value[0] for value in drive(pin, nominal_state(), float(load)).values()) for load in loads]
    resistance, delay = numpy.polyfit(loads, delays, 1)
    return float(delay), max(float(resistance), 0.0)


def slew_limited_load(pin, max_slew, max_cap):
    """Largest load at which a cell's slow-corner output slew stays within max_slew."""
    def slew(load):
        return max(value[2] for value in drive(pin, nominal_state(), load).values())

    if slew(max_cap) <= max_slew:
        return max_cap
    low, high = 0.0, max_cap
    for _ in range(40):
        middle = (low + high) / 2
        if slew(middle) <= max_slew:
            low = middle
        else:
            high = middle
    return low


def rebuffer(model, required):
    """Placement from van Ginneken's programme on the tree's sites at the slow corner.

    The stage load limit is the tighter of max_cap and the load at which the
    buffer or driver reaches max_slew, so the result stays within the repair
    limits that the linear delay model cannot see.
    """
    technology = model.technology
    rule = technology.rule
    nodes = model.tree.nodes
    cells = technology.cells["slow"]
    buffer_name = rule["buffer_cell"]
    buffer_pin = output_pin(cells[buffer_name])
    driver_pin = output_pin(cells[model.driver_cell], model.driver_pin)
    delay, resistance = linear_stage(buffer_pin, rule["max_cap"])
    _, driver_resistance = linear_stage(driver_pin, rule["max_cap"])
    limit = min(slew_limited_load(buffer_pin, rule["max_slew"], rule["max_cap"]),
                slew_limited_load(driver_pin, rule["max_slew"], rule["max_cap"]))
    parent = [node.parent if node.parent is not None else -1 for node in nodes]
    sinks = {model.tree.sinks[sink]: (model.sink_cap("slow", sink), time) for sink, time in required.items()}
    candidates = {index for index, node in enumerate(nodes) if node.site and node.sink is None and index != 0}
    result = vanginneken.solve(parent, [node.resistance for node in nodes], [node.capacitance for node in nodes],
                               sinks, candidates,
                               [vanginneken.Buffer(technology.input_cap("slow", buffer_name), resistance, delay)],
                               (driver_resistance, 0.0), max_load=limit)
    return {index: buffer_name for index in result.placement}


def worst_slack(sinks, required):
    slacks = [required[sink] - summary(state)[0] for sink, state in sinks.items() if sink in required]
    return min(slacks) if slacks else math.inf


# ----------------------------------------------------------------------------
# Net entries
# ----------------------------------------------------------------------------

def tenth(value):
    value = round(float(value), 1)
    return 0.0 if value == 0 else value


class FlightNet(dict):
    """A flight.json net entry that remembers the per-edge sink states for hold_fix."""

    context = None


def net_entry(model, placement):
    technology = model.technology
    per_corner = {corner: model.timing(corner, placement) for corner in ("slow", "fast")}
    sinks = {}
    for sink in sorted(model.tree.sinks):
        sinks[sink] = {}
        for corner in ("slow", "fast"):
            late, early = summary(per_corner[corner][0][sink])
            sinks[sink][corner] = {"max": tenth(late), "min": tenth(early)}
    nodes = model.tree.nodes
    repeaters = sorted(({"cell": cell, "x": tenth(nodes[index].x), "y": tenth(nodes[index].y)}
                        for index, cell in placement.items()),
                       key=lambda entry: (entry["x"], entry["y"], entry["cell"]))
    entry = FlightNet({
        "driver": model.name[1],
        "length": tenth(model.tree.length()),
        "load": {corner: tenth(per_corner[corner][1]) for corner in ("slow", "fast")},
        "driving_cell": dict(sorted(per_corner["slow"][2].items())),
        "repeaters": repeaters,
        "hold_buffers": [],
        "sinks": sinks,
    })
    entry.context = {
        "positions": {sink: (nodes[index].x, nodes[index].y) for sink, index in model.tree.sinks.items()},
        "states": {corner: per_corner[corner][0] for corner in ("slow", "fast")},
        "caps": {corner: {sink: model.sink_cap(corner, sink) for sink in model.tree.sinks}
                 for corner in ("slow", "fast")},
        "chains": {},
    }
    return entry


def net_model(floorplan, name, net, technology):
    driver = net.get("driver")
    sinks = net.get("sinks") or []
    if not driver:
        raise EstimateError(f"net {name} has no driver")
    if len(set(sinks)) != len(sinks) or driver in sinks:
        raise EstimateError(f"net {name} repeats a pin")
    kind, cell, pin = pin_kind(floorplan, driver)
    if kind == "cell":
        driver_cell, driver_pin = cell, pin
    else:
        driver_cell, driver_pin = technology.rule["driver_cell"], None
    sink_cells = {}
    sink_masters = {}
    for sink in sinks:
        kind, cell, pin = pin_kind(floorplan, sink)
        sink_cells[sink] = (cell, pin) if kind == "cell" else (technology.rule["buffer_cell"], None)
        if kind == "partition":
            sink_masters[sink] = floorplan["instances"][split_pin(sink)[0]]["master"]
    tree = build_tree(floorplan, net, technology)
    return NetModel((name, driver), tree, driver_cell, driver_pin, sink_cells, technology, sink_masters)


def timed_nets(floorplan):
    nets = floorplan.get("nets")
    if not isinstance(nets, dict):
        raise EstimateError("floorplan has no nets")
    out = []
    for name in sorted(nets):
        net = nets[name]
        if net.get("clock") or net.get("constant") is not None:
            continue
        if not net.get("sinks"):
            continue
        out.append((name, net))
    return out


def required_of(required, name):
    if required is None or name not in required:
        return {}
    value = required[name]
    if isinstance(value, dict):
        return {sink: float(time) for sink, time in value.items()}
    raise EstimateError(f"required time of net {name} must map sink pins to ps")


# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

def estimate(config, floorplan, required=None):
    """Flight times of every timed top net.

    required maps a net to {sink pin: ps}, the slow-corner pin-to-pin delay
    that the budget can spare. Nets that miss it are rebuffered.
    """
    if floorplan.get("format") != "anglerfish-floorplan-1":
        raise EstimateError(f"floorplan format is {floorplan.get('format')!r}, not anglerfish-floorplan-1")
    for instance, place in sorted(floorplan.get("instances", {}).items()):
        if place.get("orientation", "R0") not in ORIENTATIONS:
            raise EstimateError(f"instance {instance} has orientation {place.get('orientation')}; "
                                f"only {', '.join(ORIENTATIONS)} are handled")
    nets = timed_nets(floorplan)
    cells = set()
    for _, net in nets:
        for pin in [net.get("driver")] + list(net.get("sinks") or []):
            if pin:
                kind, cell, _ = pin_kind(floorplan, pin)
                if kind == "cell":
                    cells.add(cell)
    technology = Technology(config, cells)

    out = {}
    for name, net in nets:
        try:
            model = net_model(floorplan, name, net, technology)
            placement = repair_rule(model)
            wanted = required_of(required, name)
            if wanted:
                unknown = sorted(set(wanted) - set(model.tree.sinks))
                if unknown:
                    raise EstimateError(f"required time for {', '.join(unknown)}, which are not sinks")
                states = model.timing("slow", placement)[0]
                kept = {sink: tenth(summary(state)[0]) for sink, state in states.items()}
                if min(time - kept[sink] for sink, time in wanted.items()) < -REQUIRED_TOLERANCE:
                    # Sinks without a required time may not get slower than the plain repair leaves them.
                    for sink, state in states.items():
                        wanted.setdefault(sink, summary(state)[0])
                    slack = worst_slack(states, wanted)
                    trial = rebuffer(model, wanted)
                    if worst_slack(model.timing("slow", trial)[0], wanted) > slack + 1e-6:
                        placement = trial
            out[name] = net_entry(model, placement)
        except liberty.LibertyError as error:
            raise EstimateError(f"net {name}: {error}") from None
        except EstimateError as error:
            raise EstimateError(f"net {name}: {error}") from None
    return {"format": "anglerfish-flight-1", "nets": out}


def hold_fix(config, flight_net, sink, extra_min_ps, floorplan=None):
    """Add hold cells in front of one sink until its fast-corner min delay grows by extra_min_ps.

    The net entry is updated in place (sink delays, hold_buffers, driving cell)
    and the sink's new delays are returned as {"slow": {"max", "min"}, "fast": {...}}.
    An entry read back from flight.json has lost its sink states, so floorplan
    must then be given for the cell position, and the first hold cell is taken
    to see the nominal slew.
    """
    if sink not in flight_net.get("sinks", {}):
        raise EstimateError(f"{sink} is not a sink of net driven by {flight_net.get('driver')}")
    if extra_min_ps <= 0:
        return {corner: dict(flight_net["sinks"][sink][corner]) for corner in ("slow", "fast")}
    context = getattr(flight_net, "context", None)
    if context is None:
        if floorplan is None:
            raise EstimateError(f"hold_fix on {sink}: a net entry read from a file needs the floorplan")
        x, y, _ = pin_position(floorplan, sink)
        context = {"positions": {sink: (x, y)}, "states": None, "caps": None, "chains": {}}
        try:
            flight_net.context = context
        except AttributeError:
            pass
    technology = Technology(config, set())
    hold_name = technology.rule["hold_cell"]
    buffer_name = technology.rule["buffer_cell"]
    present = [entry for entry in flight_net.get("hold_buffers", []) if entry.get("sink") == sink]
    chains = context.setdefault("chains", {})
    already = chains.get(sink, len(present))

    def sink_state(corner):
        if context.get("states"):
            return context["states"][corner][sink]
        figures = flight_net["sinks"][sink][corner]
        late, early = figures["max"], figures["min"]
        if already:
            chain_late, chain_early = chain_delay(corner, already)
            late, early = late - chain_late, early - chain_early
        return {edge: (late, early, NOMINAL_SLEW, NOMINAL_SLEW) for edge in EDGES}

    def sink_cap(corner):
        if context.get("caps"):
            return context["caps"][corner][sink]
        return technology.input_cap(corner, buffer_name)

    def chain(corner, count, state):
        cells = technology.cells[corner]
        pin = output_pin(cells[hold_name])
        for step in range(count):
            load = sink_cap(corner) if step == count - 1 else technology.input_cap(corner, hold_name)
            state = drive(pin, state, load)
        return state

    def chain_delay(corner, count):
        state = chain(corner, count, nominal_state())
        return summary(state)

    start = {corner: sink_state(corner) for corner in ("slow", "fast")}
    target = summary(chain("fast", already, start["fast"]))[1] + extra_min_ps
    for count in range(already + 1, MAX_HOLD_CELLS + 1):
        fast = chain("fast", count, start["fast"])
        if summary(fast)[1] >= target - 1e-9:
            break
    else:
        raise EstimateError(f"hold_fix on {sink}: {MAX_HOLD_CELLS} {hold_name} cells give less than "
                            f"{extra_min_ps:.1f} ps more")
    result = {}
    for corner in ("slow", "fast"):
        late, early = summary(chain(corner, count, start[corner]))
        result[corner] = {"max": tenth(late), "min": tenth(early)}
    chains[sink] = count
    x, y = context["positions"][sink]
    others = [entry for entry in flight_net.get("hold_buffers", []) if entry.get("sink") != sink]
    mine = [{"cell": hold_name, "sink": sink, "x": tenth(x), "y": tenth(y)} for _ in range(count)]
    flight_net["hold_buffers"] = sorted(others + mine, key=lambda entry: (entry["sink"], entry["x"], entry["y"]))
    flight_net["sinks"][sink] = {corner: dict(result[corner]) for corner in ("slow", "fast")}
    flight_net.setdefault("driving_cell", {})[sink] = hold_name
    return result


def rounded(value):
    if isinstance(value, float):
        return tenth(value)
    if isinstance(value, dict):
        return {key: rounded(item) for key, item in value.items()}
    if isinstance(value, (list, tuple)):
        return [rounded(item) for item in value]
    return value


def write_flight(path, flight):
    text = json.dumps(rounded(flight), sort_keys=True, indent=1) + "\n"
    pathlib.Path(path).write_text(text)
