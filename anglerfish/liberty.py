# ----------------------------------------------------------------------------
# liberty.py : NLDM cell reader and table lookup
# ----------------------------------------------------------------------------

import bisect
import gzip
import pathlib
import re


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+',
                   re.DOTALL)
CELL_START = r'\bcell\s*\(\s*"?{}"?\s*\)\s*\{{'
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
               "recovery_rising", "recovery_falling", "removal_rising", "removal_falling",
               "min_pulse_width", "minimum_period", "skew_rising", "skew_falling",
               "non_seq_setup_rising", "non_seq_setup_falling", "non_seq_hold_rising",
               "non_seq_hold_falling", "nochange_high_high", "nochange_high_low",
               "nochange_low_high", "nochange_low_low"}
TIME_SCALE = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAP_SCALE = {"ff": 1.0, "pf": 1000.0}


# ----------------------------------------------------------------------------
# Group syntax
# ----------------------------------------------------------------------------

class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, where):
    position = 0
    out = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError(f"{where}: cannot read {text[position:match.start()][:40]!r}")
        position = match.end()
        token = match.group()
        first = token[0]
        if first.isspace() or token.startswith("/*") or token.startswith("//") or first == "\\":
            continue
        out.append(token)
    if position != len(text):
        raise LibertyError(f"{where}: cannot read {text[position:][:40]!r}")
    return out


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text, where):
    """Parse a run of Liberty statements into a root Group."""
    items = tokens(text, where)
    root = Group("", [])
    stack = [root]
    index = 0
    count = len(items)

    def fail(message):
        raise LibertyError(f"{where}: {message} near token {index} ({' '.join(items[index:index + 6])!r})")

    while index < count:
        token = items[index]
        if token == "}":
            if len(stack) == 1:
                fail("unbalanced brace")
            stack.pop()
            index += 1
            if index < count and items[index] == ";":
                index += 1
            continue
        if index + 1 >= count:
            fail("statement cut short")
        name = token
        follow = items[index + 1]
        if follow == ":":
            # The kit leaves out the semicolon after some values, so a value is one token.
            if index + 2 >= count or items[index + 2] in (";", "}", "{", "(", ")"):
                fail(f"attribute {name} has no value")
            stack[-1].attributes[name] = unquote(items[index + 2])
            index += 3
            if index < count and items[index] == ";":
                index += 1
            continue
        if follow != "(":
            fail(f"unexpected {follow!r} after {name!r}")
        end = index + 2
        args = []
        while end < count and items[end] != ")":
            if items[end] != ",":
                args.append(unquote(items[end]))
            end += 1
        if end >= count:
            fail(f"unclosed argument list of {name}")
        end += 1
        if end < count and items[end] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index = end + 1
        else:
            stack[-1].attributes[name] = args
            index = end + 1 if end < count and items[end] == ";" else end
    if len(stack) != 1:
        raise LibertyError(f"{where}: {len(stack) - 1} group(s) left open")
    return root


def numbers(args, where):
    values = []
    for arg in args:
        for part in arg.replace(",", " ").split():
            try:
                values.append(float(part))
            except ValueError:
                raise LibertyError(f"{where}: {part!r} is not a number") from None
    return values


# ----------------------------------------------------------------------------
# Lookup tables
# ----------------------------------------------------------------------------

class Table:
    """One NLDM table in input slew (ps) and load (fF)."""

    def __init__(self, slews, loads, values):
        self.slews = slews
        self.loads = loads
        self.values = values

    def __call__(self, slew, load):
        if len(self.slews) == 1 and len(self.loads) == 1:
            return self.values[0][0]
        if len(self.slews) == 1:
            return interpolate(self.loads, self.values[0], load)
        if len(self.loads) == 1:
            return interpolate(self.slews, [row[0] for row in self.values], slew)
        i = bracket(self.slews, slew)
        j = bracket(self.loads, load)
        s0, s1 = self.slews[i], self.slews[i + 1]
        c0, c1 = self.loads[j], self.loads[j + 1]
        u = (slew - s0) / (s1 - s0)
        v = (load - c0) / (c1 - c0)
        rows = self.values
        return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
                + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def bracket(axis, value):
    """Index of the interval used for value; the end intervals extrapolate."""
    index = bisect.bisect_right(axis, value) - 1
    return min(max(index, 0), len(axis) - 2)


def interpolate(axis, values, value):
    i = bracket(axis, value)
    u = (value - axis[i]) / (axis[i + 1] - axis[i])
    return (1 - u) * values[i] + u * values[i + 1]


def make_table(group, templates, scale_time, scale_cap, where):
    template = templates.get(group.args[0] if group.args else "", {})
    index_1 = group.attributes.get("index_1", template.get("index_1"))
    index_2 = group.attributes.get("index_2", template.get("index_2"))
    variable_1 = template.get("variable_1", "input_net_transition")
    variable_2 = template.get("variable_2", "total_output_net_capacitance")
    if "values" not in group.attributes:
        raise LibertyError(f"{where}: table {group.kind} has no values")
    rows = [numbers([row], where) for row in group.attributes["values"]]
    axis_1 = numbers(index_1, where) if index_1 else [0.0]
    axis_2 = numbers(index_2, where) if index_2 else None
    if axis_2 is None:
        if len(rows) == 1 and len(rows[0]) == len(axis_1):
            rows = [[value] for value in rows[0]]
        axis_2 = [0.0]
    if len(rows) != len(axis_1) or any(len(row) != len(axis_2) for row in rows):
        raise LibertyError(f"{where}: table {group.kind} is {len(rows)}x{len(rows[0]) if rows else 0}, "
                           f"its indices {len(axis_1)}x{len(axis_2)}")
    for axis in (axis_1, axis_2):
        if any(b <= a for a, b in zip(axis, axis[1:])):
            raise LibertyError(f"{where}: table {group.kind} index is not increasing")

    def scale(variable):
        if "transition" in variable:
            return scale_time
        if "capacitance" in variable:
            return scale_cap
        raise LibertyError(f"{where}: table variable {variable} is not handled")

    axis_1 = [value * scale(variable_1) for value in axis_1]
    if index_2:
        axis_2 = [value * scale(variable_2) for value in axis_2]
    rows = [[value * scale_time for value in row] for row in rows]
    if "capacitance" in variable_1:
        if not index_2:
            return Table([0.0], axis_1, [[row[0] for row in rows]])
        columns = [[rows[i][j] for i in range(len(axis_1))] for j in range(len(axis_2))]
        return Table(axis_2, axis_1, columns)
    return Table(axis_1, axis_2, rows)


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

class Arc:
    __slots__ = ("related", "kind", "sense", "tables")

    def __init__(self, related, kind, sense, tables):
        self.related = related
        self.kind = kind
        self.sense = sense
        self.tables = tables

    def delay(self, edge, slew, load):
        return self.tables["cell_" + edge](slew, load)

    def slew(self, edge, slew, load):
        return self.tables[edge + "_transition"](slew, load)

    def input_edges(self, edge):
        """Input edges that can give this output edge."""
        if self.sense == "positive_unate":
            return (edge,)
        if self.sense == "negative_unate":
            return ("fall" if edge == "rise" else "rise",)
        if self.kind in ("rising_edge", "falling_edge"):
            return ("rise",) if self.kind == "rising_edge" else ("fall",)
        return ("rise", "fall")


class Pin:
    __slots__ = ("name", "direction", "capacitance", "max_capacitance", "arcs")

    def __init__(self, name, direction, capacitance, max_capacitance, arcs):
        self.name = name
        self.direction = direction
        self.capacitance = capacitance
        self.max_capacitance = max_capacitance
        self.arcs = arcs


class Cell:
    __slots__ = ("name", "pins", "source")

    def __init__(self, name, pins, source):
        self.name = name
        self.pins = pins
        self.source = source

    def pin(self, name):
        if name not in self.pins:
            raise LibertyError(f"cell {self.name} has no pin {name}")
        return self.pins[name]

    def inputs(self):
        return sorted(name for name, pin in self.pins.items() if pin.direction == "input")

    def outputs(self):
        return sorted(name for name, pin in self.pins.items() if pin.direction == "output")


def read_pin(group, templates, scale_time, scale_cap, where):
    where = f"{where} pin {group.args[0] if group.args else '?'}"
    attributes = group.attributes

    def value(name):
        if name not in attributes:
            return None
        try:
            return float(attributes[name]) * scale_cap
        except ValueError:
            raise LibertyError(f"{where}: {name} {attributes[name]!r} is not a number") from None

    capacitance = value("capacitance")
    for name in ("rise_capacitance", "fall_capacitance"):
        other = value(name)
        if other is not None:
            capacitance = other if capacitance is None else max(capacitance, other)
    arcs = []
    for timing in group.children("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        if kind in CHECK_TYPES:
            continue
        tables = {}
        for table in timing.groups:
            if table.kind in DELAY_TABLES:
                tables[table.kind] = make_table(table, templates, scale_time, scale_cap,
                                                f"{where} arc from {timing.attributes.get('related_pin')}")
        if not tables:
            continue
        missing = [name for name in DELAY_TABLES if name not in tables]
        if missing and kind in ("preset", "clear"):
            # Set and reset arcs switch the output one way only; the other edge reuses those tables.
            for name in missing:
                twin = name.replace("rise", "fall") if "rise" in name else name.replace("fall", "rise")
                if twin in tables:
                    tables[name] = tables[twin]
            missing = [name for name in DELAY_TABLES if name not in tables]
        if missing:
            raise LibertyError(f"{where}: arc from {timing.attributes.get('related_pin')} lacks {', '.join(missing)}")
        related = timing.attributes.get("related_pin", "").split()
        for pin in related:
            arcs.append(Arc(pin, kind, timing.attributes.get("timing_sense", "non_unate"), tables))
    return Pin(group.args[0], attributes.get("direction", ""), capacitance or 0.0,
               value("max_capacitance"), arcs)


def read_cell(group, templates, scale_time, scale_cap, where):
    pins = {}
    for pin_group in group.children("pin"):
        pin = read_pin(pin_group, templates, scale_time, scale_cap, where)
        pins[pin.name] = pin
    for bus in group.children("bus") + group.children("bundle"):
        for pin_group in bus.children("pin"):
            pin = read_pin(pin_group, templates, scale_time, scale_cap, where)
            pins[pin.name] = pin
    return Cell(group.args[0], pins, where)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

_CELLS = {}


def read_text(path):
    path = pathlib.Path(path)
    try:
        raw = path.read_bytes()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}") from None
    if raw[:2] == b"\x1f\x8b":
        raw = gzip.decompress(raw)
    return raw.decode("latin-1")


def header(text, where):
    """Units and table templates of a library, read from the text before its first cell."""
    first = re.search(r"\bcell\s*\(", text)
    head = text[:first.start() if first else len(text)]
    start = head.find("{")
    if start < 0:
        raise LibertyError(f"{where}: no library group")
    root = parse(head[start + 1:], where)
    time_unit = root.attributes.get("time_unit", "1ns").replace(" ", "")
    if time_unit not in TIME_SCALE:
        raise LibertyError(f"{where}: time unit {time_unit} is not handled")
    cap_unit = root.attributes.get("capacitive_load_unit", ["1", "pf"])
    if not isinstance(cap_unit, list) or len(cap_unit) != 2 or cap_unit[1].lower() not in CAP_SCALE:
        raise LibertyError(f"{where}: capacitive load unit {cap_unit} is not handled")
    scale_cap = float(cap_unit[0]) * CAP_SCALE[cap_unit[1].lower()]
    templates = {}
    for group in root.groups:
        if group.kind == "lu_table_template" and group.args:
            templates[group.args[0]] = group.attributes
    return TIME_SCALE[time_unit], scale_cap, templates


def cell_text(text, start, where):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        if match.group() == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return text[start:start + match.end()]
    raise LibertyError(f"{where}: cell group is not closed")


def vt_key(path, name):
    """Sort key that puts the files of the cell's own Vt flavour first."""
    stem = pathlib.Path(path).name
    flavour = {"R": "_RVT_", "L": "_LVT_", "SL": "_SLVT_"}.get(name.rsplit("_", 1)[-1])
    return (0 if flavour and flavour in stem else 1, stem)


def load_cells(files, names):
    """Read the named cells from a list of Liberty files, plain or gzip."""
    files = [pathlib.Path(path) for path in files]
    group = tuple(str(path) for path in files)
    wanted = sorted(set(names))
    found = {name: _CELLS[(group, name)] for name in wanted if (group, name) in _CELLS}
    missing = [name for name in wanted if name not in found]
    if not missing:
        return found
    order = sorted(files, key=lambda path: min(vt_key(path, name) for name in missing))
    for path in order:
        if not missing:
            break
        text = None
        scales = None
        for name in list(missing):
            if text is None:
                text = read_text(path)
            match = re.search(CELL_START.format(re.escape(name)), text)
            if not match:
                continue
            if scales is None:
                scales = header(text, str(path.name))
            where = f"{path.name} cell {name}"
            root = parse(cell_text(text, match.start(), where), where)
            cell = read_cell(root.groups[0], scales[2], scales[0], scales[1], where)
            _CELLS[(group, name)] = cell
            found[name] = cell
            missing.remove(name)
    if missing:
        raise LibertyError(f"cell(s) {', '.join(missing)} not found in {len(files)} Liberty file(s)")
    return found
