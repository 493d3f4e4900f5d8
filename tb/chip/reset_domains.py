#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_domains.py : checks partition registers and ports against one-pin resets
# ----------------------------------------------------------------------------
"""Check partition registers and partner ports against nets moved by a reset of one pin alone.

Usage: reset_domains.py [--top cluster_a2|cluster_r] [--rtl DIR | --files FILE ... | --json FILE]
                        [--work DIR]
"""

import argparse
import collections
import json
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
TOPS = ("cluster_a2", "cluster_r")
YOSYS_TIMEOUT = 600

# Domain name and reset pin of each partition master
DOMAINS = {
    "core":    ("core", "rst_core_ni"),
    "l2slice": ("uncore", "rst_uncore_ni"),
    "hub":     ("uncore", "rst_uncore_ni"),
}
PINS = ("rst_core_ni", "rst_uncore_ni")


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def rtl_sources(rtl, top):
    files = [rtl / "cluster_pkg.sv"]
    for folder in ("models", "core", "l2slice", "hub"):
        found = sorted((rtl / folder).glob("*.sv"))
        if not found:
            raise CheckError(f"no sources in {rtl / folder}")
        files += found
    files.append(rtl / "top" / f"{top}.sv")
    return files


def netlist(top, files, work):
    for path in files:
        if not path.is_file():
            raise CheckError(f"{path} not found")
    yosys = shutil.which("yosys")
    if not yosys:
        raise CheckError("yosys not found on PATH")

    json_file = work / f"{top}.json"
    json_file.unlink(missing_ok=True)

    # read_slang defines SYNTHESIS unless told not to, and only the
    # behavioural branch of the top has the synchronizer registers. With
    # --keep-hierarchy, flatten leaves a $scopeinfo cell that names the
    # master of every instance.
    # The port directions of the masters are kept as a wire attribute,
    # because flatten drops them.
    # Only memory_collect is run on the arrays. It gathers the ports of each
    # array into one $mem_v2 cell as written, whereas memory_dff and
    # memory_share would fold registers and enables into the ports first.
    script = [
        f"read_slang --no-synthesis-define --keep-hierarchy --top {top} " +
        " ".join(str(path) for path in files),
        f"hierarchy -check -top {top}",
        "proc",
        "setattr -set port_direction \"input\" i:*",
        "setattr -set port_direction \"output\" o:*",
        "flatten -scopename",
        "opt_clean",
        "memory_collect",
        f"write_json {json_file}",
    ]
    script_file = work / f"{top}.ys"
    script_file.write_text("\n".join(script) + "\n")

    log = work / f"{top}.log"
    try:
        result = subprocess.run([yosys, "-q", "-l", str(log), "-s", str(script_file)],
                                capture_output=True, text=True, timeout=YOSYS_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys timed out on {top}, see {log}")
    if result.returncode != 0 or not json_file.is_file():
        message = (result.stdout + result.stderr).strip().splitlines()
        raise CheckError(f"yosys failed on {top}, see {log}: " + " | ".join(message[-6:]))
    return json_file


def load(json_file, top):
    try:
        data = json.loads(pathlib.Path(json_file).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{json_file}: {error}")
    modules = data.get("modules") if isinstance(data, dict) else None
    if not isinstance(modules, dict) or top not in modules:
        raise CheckError(f"{json_file}: module {top} not found")
    return modules[top]


# ============================================================================
# Bits and values
# ============================================================================

def number(value, name):
    if isinstance(value, int):
        return value
    if isinstance(value, str) and value and set(value) <= {"0", "1"}:
        return int(value, 2)
    raise CheckError(f"parameter {name} = {value!r} is not a number")


def flag(value, index):
    """Bit `index` of a parameter given as an integer or MSB-first string."""
    if isinstance(value, int):
        return (value >> index) & 1
    return 1 if index < len(value) and value[len(value) - 1 - index] == "1" else 0


def extend(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if signed and bits else "0"
    return bits + [fill] * (width - len(bits))


def and3(values):
    if 0 in values:
        return 0
    return 1 if all(value == 1 for value in values) else None


def or3(values):
    if 1 in values:
        return 1
    return 0 if all(value == 0 for value in values) else None


def xor3(values):
    if None in values:
        return None
    return sum(values) & 1


def not3(value):
    return None if value is None else 1 - value


def word(values, signed):
    """Integer of a list of bit values, LSB first; None when any is unknown."""
    if not values or None in values:
        return None
    result = sum(bit << index for index, bit in enumerate(values))
    if signed and values[-1]:
        result -= 1 << len(values)
    return result


def bits_of(value, width):
    return [(value >> index) & 1 for index in range(width)]


# ============================================================================
# Cell models
# ============================================================================

# Each model returns (output bit, constant value or None, input bits it
# depends on) for every output bit. An output that is constant depends on
# nothing.

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}
REDUCE = {"$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
          "$logic_not", "$logic_and", "$logic_or"}
COMPARE = {"$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge"}
CARRY = {"$add", "$sub", "$neg"}
ARITH = {"$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow"}
SHIFT = {"$shl", "$sshl", "$shr", "$sshr", "$shift", "$shiftx"}
SELECT = {"$mux", "$bwmux", "$pmux", "$bmux", "$demux", "$tribuf", "$slice", "$concat"}
COMBINATIONAL = BITWISE | REDUCE | COMPARE | CARRY | ARITH | SHIFT | SELECT

LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live",
           "$fair", "$meminit", "$meminit_v2"}

# Clocked inputs, and asynchronous controls as (port, per bit), of each
# register type. AD is left out because it matters only while ALOAD is open,
# and then the register is already an origin through ALOAD.
REGISTERS = {
    "$ff":     (("D",), ()),
    "$dff":    (("D",), ()),
    "$dffe":   (("D", "EN"), ()),
    "$sdff":   (("D", "SRST"), ()),
    "$sdffe":  (("D", "EN", "SRST"), ()),
    "$sdffce": (("D", "EN", "SRST"), ()),
    "$adff":   (("D",), (("ARST", False),)),
    "$adffe":  (("D", "EN"), (("ARST", False),)),
    "$aldff":  (("D",), (("ALOAD", False),)),
    "$aldffe": (("D", "EN"), (("ALOAD", False),)),
    "$dffsr":  (("D",), (("SET", True), ("CLR", True))),
    "$dffsre": (("D", "EN"), (("SET", True), ("CLR", True))),
    "$sr":     ((), (("SET", True), ("CLR", True))),
}
MEMORIES = {"$mem_v2", "$memrd_v2", "$memwr_v2"}


def connection(cell, port, width=None):
    bits = cell["connections"].get(port)
    if bits is None or (width is not None and len(bits) != width):
        raise CheckError(f"port {port} of {cell['type']} missing or of wrong width")
    return [bit if isinstance(bit, int) else (bit if bit in ("0", "1") else "x") for bit in bits]


def param(cell, name, default=None):
    value = cell.get("parameters", {}).get(name, default)
    if value is None:
        raise CheckError(f"parameter {name} of {cell['type']} missing")
    return number(value, name)


def operands(cell):
    """A and B extended as the simulation model does, with the Y width."""
    width = param(cell, "Y_WIDTH")
    a = connection(cell, "A", param(cell, "A_WIDTH"))
    b = connection(cell, "B", param(cell, "B_WIDTH")) if "B" in cell["connections"] else []
    signed_a = bool(param(cell, "A_SIGNED", 0))
    signed_b = bool(param(cell, "B_SIGNED", 0)) if b else signed_a
    return a, b, signed_a, signed_b, width


def model_bitwise(cell, get):
    kind = cell["type"]
    if kind in ("$bweqx", "$buf"):
        width = param(cell, "WIDTH")
        a = connection(cell, "A", width)
        b = connection(cell, "B", width) if kind == "$bweqx" else []
    else:
        a, b, signed_a, signed_b, width = operands(cell)
        signed = signed_a and (signed_b or not b)
        if kind in ("$not", "$pos"):
            a = extend(a, width, signed_a)
        else:
            a, b = extend(a, width, signed), extend(b, width, signed)
    y = connection(cell, "Y", width)
    out = []
    for index in range(width):
        inputs = [a[index]] + ([b[index]] if b else [])
        values = [get(bit) for bit in inputs]
        if kind in ("$pos", "$buf"):
            value = values[0]
        elif kind == "$not":
            value = not3(values[0])
        elif kind == "$and":
            value = and3(values)
        elif kind == "$or":
            value = or3(values)
        elif kind == "$xor":
            value = xor3(values)
        else:
            value = not3(xor3(values))
        out.append((y[index], value, inputs))
    return out


def model_reduce(cell, get):
    kind = cell["type"]
    a = connection(cell, "A", param(cell, "A_WIDTH"))
    b = connection(cell, "B", param(cell, "B_WIDTH")) if kind in ("$logic_and", "$logic_or") else []
    y = connection(cell, "Y", param(cell, "Y_WIDTH"))
    values_a = [get(bit) for bit in a]
    any_a = or3(values_a)
    inputs = a + b
    if kind == "$reduce_and":
        value = and3(values_a)
    elif kind in ("$reduce_or", "$reduce_bool"):
        value = any_a
    elif kind == "$reduce_xor":
        value = xor3(values_a)
    elif kind == "$reduce_xnor":
        value = not3(xor3(values_a))
    elif kind == "$logic_not":
        value = not3(any_a)
    else:
        any_b = or3([get(bit) for bit in b])
        value = and3([any_a, any_b]) if kind == "$logic_and" else or3([any_a, any_b])
        # A side known not to decide the result leaves only the other side
        settled = 1 if kind == "$logic_and" else 0
        if any_a == settled:
            inputs = b
        elif any_b == settled:
            inputs = a
    return [(y[0], value, inputs)] + [(bit, 0, []) for bit in y[1:]]


def model_compare(cell, get):
    kind = cell["type"]
    a, b, signed_a, signed_b, _ = operands(cell)
    y = connection(cell, "Y", param(cell, "Y_WIDTH"))
    signed = signed_a and signed_b
    width = max(len(a), len(b))
    a, b = extend(a, width, signed), extend(b, width, signed)
    values_a = [get(bit) for bit in a]
    values_b = [get(bit) for bit in b]
    if kind in ("$eq", "$ne", "$eqx", "$nex"):
        pairs = list(zip(values_a, values_b))
        if any(x is not None and z is not None and x != z for x, z in pairs):
            value = 0
        elif all(x is not None and x == z for x, z in pairs):
            value = 1
        else:
            value = None
        if kind in ("$ne", "$nex"):
            value = not3(value)
    else:
        left, right = word(values_a, signed), word(values_b, signed)
        if left is None or right is None:
            value = None
        else:
            value = int({"$lt": left < right, "$le": left <= right,
                         "$gt": left > right, "$ge": left >= right}[kind])
    return [(y[0], value, a + b)] + [(bit, 0, []) for bit in y[1:]]


def arithmetic(kind, left, right, width):
    if kind == "$add":
        return left + right
    if kind == "$sub":
        return left - right
    if kind == "$neg":
        return -left
    if kind == "$mul":
        return left * right
    if kind == "$pow":
        return pow(left, right, 1 << width) if right >= 0 else None
    if right == 0:
        return None
    quotient = abs(left) // abs(right)
    if (left < 0) != (right < 0):
        quotient = -quotient
    if kind == "$div":
        return quotient
    if kind == "$mod":
        return left - right * quotient
    if kind == "$divfloor":
        return left // right
    return left % right


def model_arith(cell, get):
    kind = cell["type"]
    a, b, signed_a, signed_b, width = operands(cell)
    y = connection(cell, "Y", width)
    signed = signed_a and (signed_b or kind == "$neg")
    span = max(len(a), len(b), width)
    a, b = extend(a, span, signed), extend(b, span, signed)
    left = word([get(bit) for bit in a], signed)
    right = word([get(bit) for bit in b], signed) if kind != "$neg" else 0
    value = None
    if left is not None and right is not None:
        value = arithmetic(kind, left, right, width)
    if value is not None:
        return [(bit, level, []) for bit, level in zip(y, bits_of(value, width))]
    if kind in CARRY:
        # A carry only moves upwards
        return [(bit, None, a[:index + 1] + b[:index + 1]) for index, bit in enumerate(y)]
    return [(bit, None, a + b) for bit in y]


def shift_sources(cell, amount):
    """Source of each Y bit for a constant shift amount: a bit of A or a constant."""
    kind = cell["type"]
    a = connection(cell, "A", param(cell, "A_WIDTH"))
    width = param(cell, "Y_WIDTH")
    signed = bool(param(cell, "A_SIGNED", 0))
    if kind == "$shiftx":
        return [a[index + amount] if 0 <= index + amount < len(a) else "x"
                for index in range(width)]
    span = max(len(a), width)
    wide = extend(a, span, signed)
    left = kind in ("$shl", "$sshl") or (kind == "$shift" and amount < 0)
    step = abs(amount) if kind == "$shift" else amount
    sources = []
    for index in range(width):
        source = index - step if left else index + step
        if 0 <= source < span:
            sources.append(wide[source])
        elif kind == "$sshr" and signed and not left:
            sources.append(wide[-1])
        else:
            sources.append("0")
    return sources


def model_shift(cell, get):
    kind = cell["type"]
    a = connection(cell, "A", param(cell, "A_WIDTH"))
    b = connection(cell, "B", param(cell, "B_WIDTH"))
    y = connection(cell, "Y", param(cell, "Y_WIDTH"))
    signed_b = bool(param(cell, "B_SIGNED", 0)) and kind in ("$shift", "$shiftx")
    amount = word([get(bit) for bit in b], signed_b)
    if amount is None:
        return [(bit, None, a + b) for bit in y]
    out = []
    for bit, source in zip(y, shift_sources(cell, amount)):
        out.append((bit, get(source), [source]))
    return out


def model_select(cell, get):
    kind = cell["type"]
    if kind in ("$mux", "$bwmux"):
        width = param(cell, "WIDTH")
        a, b = connection(cell, "A", width), connection(cell, "B", width)
        s = connection(cell, "S", 1 if kind == "$mux" else width)
        y = connection(cell, "Y", width)
        out = []
        for index in range(width):
            select = s[0] if kind == "$mux" else s[index]
            level = get(select)
            if level is not None:
                chosen = b[index] if level else a[index]
                out.append((y[index], get(chosen), [chosen]))
                continue
            low, high = get(a[index]), get(b[index])
            value = low if low is not None and low == high else None
            out.append((y[index], value, [a[index], b[index], select]))
        return out

    if kind == "$pmux":
        width, count = param(cell, "WIDTH"), param(cell, "S_WIDTH")
        a, b = connection(cell, "A", width), connection(cell, "B", width * count)
        s = connection(cell, "S", count)
        y = connection(cell, "Y", width)
        levels = [get(bit) for bit in s]
        active = [k for k, level in enumerate(levels) if level == 1]
        open_ = [k for k, level in enumerate(levels) if level is None]
        out = []
        for index in range(width):
            if not open_ and len(active) == 1:
                chosen = b[active[0] * width + index]
                out.append((y[index], get(chosen), [chosen]))
                continue
            if not open_ and not active:
                out.append((y[index], get(a[index]), [a[index]]))
                continue
            sources = ([] if active else [a[index]]) + \
                      [b[k * width + index] for k in active + open_]
            values = {get(bit) for bit in sources}
            value = values.pop() if len(values) == 1 and len(active) <= 1 else None
            out.append((y[index], value, sources + [s[k] for k in open_]))
        return out

    if kind in ("$bmux", "$demux"):
        width, select_width = param(cell, "WIDTH"), param(cell, "S_WIDTH")
        s = connection(cell, "S", select_width)
        levels = [get(bit) for bit in s]
        open_s = [bit for bit, level in zip(s, levels) if level is None]
        choices = [k for k in range(1 << select_width)
                   if all(level is None or ((k >> n) & 1) == level
                          for n, level in enumerate(levels))]
        if kind == "$bmux":
            a = connection(cell, "A", width << select_width)
            y = connection(cell, "Y", width)
            out = []
            for index in range(width):
                sources = [a[k * width + index] for k in choices]
                values = {get(bit) for bit in sources}
                value = values.pop() if len(values) == 1 else None
                out.append((y[index], value, sources + open_s))
            return out
        a = connection(cell, "A", width)
        y = connection(cell, "Y", width << select_width)
        out = []
        for k in range(1 << select_width):
            for index in range(width):
                bit = y[k * width + index]
                if k not in choices or get(a[index]) == 0:
                    out.append((bit, 0, []))
                elif not open_s:
                    out.append((bit, get(a[index]), [a[index]]))
                else:
                    out.append((bit, None, [a[index]] + open_s))
        return out

    if kind == "$tribuf":
        width = param(cell, "WIDTH")
        a, en = connection(cell, "A", width), connection(cell, "EN", 1)
        y = connection(cell, "Y", width)
        level = get(en[0])
        return [(bit, get(source) if level == 1 else None, [source] + ([] if level == 1 else en))
                for bit, source in zip(y, a)]

    if kind == "$slice":
        a = connection(cell, "A", param(cell, "A_WIDTH"))
        y = connection(cell, "Y", param(cell, "Y_WIDTH"))
        offset = param(cell, "OFFSET")
        return [(bit, get(source), [source]) for bit, source in zip(y, a[offset:])]

    a = connection(cell, "A", param(cell, "A_WIDTH"))
    b = connection(cell, "B", param(cell, "B_WIDTH"))
    y = connection(cell, "Y", len(a) + len(b))
    return [(bit, get(source), [source]) for bit, source in zip(y, a + b)]


def model(cell, get):
    kind = cell["type"]
    if kind in BITWISE:
        return model_bitwise(cell, get)
    if kind in REDUCE:
        return model_reduce(cell, get)
    if kind in COMPARE:
        return model_compare(cell, get)
    if kind in CARRY or kind in ARITH:
        return model_arith(cell, get)
    if kind in SHIFT:
        return model_shift(cell, get)
    return model_select(cell, get)


# ============================================================================
# Registers and memories
# ============================================================================

class Register:
    def __init__(self, name, scope, q, dlogic, controls, load=None):
        self.name = name
        self.scope = scope
        self.q = q
        self.dlogic = dlogic
        # (control bit, inactive level, Q bits it moves)
        self.controls = controls
        self.load = load

    def settled(self, get):
        """Q bits that hold a constant in steady state, with their values."""
        if self.load is None:
            return []
        held = {bit for control, idle, q in self.controls if get(control) != idle for bit in q}
        return [(bit, level) for bit, level in zip(self.q, self.load(get))
                if isinstance(bit, int) and bit not in held and level is not None]


def plain(name):
    return name.lstrip("\\").replace("$flatten\\", "").replace(".\\", ".")


def scope_of(cell):
    attributes = cell.get("attributes", {})
    return ".".join(attributes.get("scopename", "").split())


def register_name(cell_name, cell, q, public):
    text = plain(cell_name)
    if "$driver$" in text:
        head, tail = text.split("$driver$", 1)
        return head + tail
    if not text.startswith("$"):
        return text
    bits = [bit for bit in q if isinstance(bit, int)]
    if bits and bits[0] in public:
        return public[bits[0]]
    return ".".join(filter(None, [scope_of(cell), cell_name]))


def levels(value, width):
    """Bits of a parameter, LSB first, with None for x and z."""
    if isinstance(value, int):
        return bits_of(value, width)
    text = str(value).rjust(width, "0")[::-1]
    return [{"0": 0, "1": 1}.get(char) for char in text[:width]]


def loads(cell, get):
    """Value each Q bit takes at every clock edge, None where it is not constant."""
    kind = cell["type"]
    width = param(cell, "WIDTH")
    if kind == "$sr":
        return [None] * width

    def active(port):
        level = get(connection(cell, port, 1)[0])
        return None if level is None else int(level == param(cell, f"{port}_POLARITY"))

    data = [get(bit) for bit in connection(cell, "D", width)]
    enabled = active("EN") if "EN" in REGISTERS[kind][0] else 1
    if "SRST" in REGISTERS[kind][0]:
        reset = active("SRST")
        if kind == "$sdffce":
            reset = and3([reset, enabled])
        else:
            enabled = or3([enabled, reset])
        value = levels(cell["parameters"].get("SRST_VALUE", 0), width)
        data = [v if reset == 1 else d if reset == 0 else (d if d == v else None)
                for d, v in zip(data, value)]

    # A register that is not loaded at every edge keeps an unknown value
    return data if enabled == 1 else [None] * width


def register(cell_name, cell, public):
    data_ports, control_ports = REGISTERS[cell["type"]]
    width = param(cell, "WIDTH")
    q = connection(cell, "Q", width)
    dlogic = []
    for port in data_ports:
        dlogic += connection(cell, port)
    controls = []
    for port, per_bit in control_ports:
        idle = 1 - param(cell, f"{port}_POLARITY")
        bits = connection(cell, port, width if per_bit else 1)
        for index, bit in enumerate(bits):
            controls.append((bit, idle, [q[index]] if per_bit else q))
    return Register(register_name(cell_name, cell, q, public), scope_of(cell), q, dlogic,
                    controls, lambda get: loads(cell, get))


def memory_ports(cells):
    """Read and write ports of every array, from $mem_v2 or from separate port cells."""
    arrays = collections.defaultdict(lambda: {"scope": "", "read": [], "write": []})
    for cell_name, cell in cells:
        kind = cell["type"]
        memid = plain(str(cell.get("parameters", {}).get("MEMID", cell_name)))
        array = arrays[memid]
        array["scope"] = array["scope"] or scope_of(cell)
        if kind == "$mem_v2":
            width, abits = param(cell, "WIDTH"), param(cell, "ABITS")
            reads, writes = param(cell, "RD_PORTS"), param(cell, "WR_PORTS")
            clocked = cell["parameters"].get("RD_CLK_ENABLE", 0)
            transparent = cell["parameters"].get("RD_TRANSPARENCY_MASK", 0)
            write_clocked = cell["parameters"].get("WR_CLK_ENABLE", 0)
            rd = {port: connection(cell, port) for port in
                  ("RD_EN", "RD_ARST", "RD_SRST", "RD_ADDR", "RD_DATA")}
            wr = {port: connection(cell, port) for port in ("WR_EN", "WR_ADDR", "WR_DATA")}
            if len(rd["RD_ADDR"]) != reads * abits or len(rd["RD_DATA"]) != reads * width or \
               len(wr["WR_ADDR"]) != writes * abits or len(wr["WR_DATA"]) != writes * width or \
               len(wr["WR_EN"]) != writes * width or len(rd["RD_EN"]) != reads:
                raise CheckError(f"ports of {memid} do not match its parameters")
            for k in range(reads):
                array["read"].append({
                    "index": k, "clocked": flag(clocked, k),
                    "transparent": any(flag(transparent, k * writes + j) for j in range(writes)),
                    "en": rd["RD_EN"][k:k + 1], "arst": rd["RD_ARST"][k:k + 1],
                    "srst": rd["RD_SRST"][k:k + 1],
                    "addr": rd["RD_ADDR"][k * abits:(k + 1) * abits],
                    "data": rd["RD_DATA"][k * width:(k + 1) * width]})
            for j in range(writes):
                array["write"].append({
                    "index": j, "clocked": flag(write_clocked, j),
                    "inputs": wr["WR_EN"][j * width:(j + 1) * width] +
                              wr["WR_ADDR"][j * abits:(j + 1) * abits] +
                              wr["WR_DATA"][j * width:(j + 1) * width]})
        elif kind == "$memrd_v2":
            array["read"].append({
                "index": len(array["read"]), "clocked": param(cell, "CLK_ENABLE"),
                "transparent": number(cell["parameters"].get("TRANSPARENCY_MASK", 0),
                                      "TRANSPARENCY_MASK") != 0,
                "en": connection(cell, "EN"), "arst": connection(cell, "ARST"),
                "srst": connection(cell, "SRST"), "addr": connection(cell, "ADDR"),
                "data": connection(cell, "DATA")})
        else:
            array["write"].append({
                "index": len(array["write"]), "clocked": param(cell, "CLK_ENABLE"),
                "inputs": connection(cell, "EN") + connection(cell, "ADDR") +
                          connection(cell, "DATA")})
    return arrays


# ============================================================================
# Analysis
# ============================================================================

class Design:
    def __init__(self, top, module):
        self.top = top
        ports = module.get("ports", {})
        cells = module.get("cells", {})
        if not cells:
            raise CheckError(f"{top}: empty design")

        self.pins = {}
        for pin in PINS:
            port = ports.get(pin, {})
            if port.get("direction") != "input" or len(port.get("bits", [])) != 1 or \
               not isinstance(port["bits"][0], int):
                raise CheckError(f"{top}: reset pin {pin} not found")
            self.pins[pin] = port["bits"][0]

        public = {}
        for name, net in module.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            label = ".".join(net.get("attributes", {}).get("hdlname", "").split()) or name
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in public:
                    public[bit] = label if len(net["bits"]) == 1 else f"{label}[{index}]"

        # Partition instances, the outermost scopes whose master is a partition
        self.partitions = {}
        for cell in cells.values():
            if cell.get("type") != "$scopeinfo":
                continue
            attributes = cell.get("attributes", {})
            path = ".".join(attributes.get("hdlname", "").split())
            master = str(attributes.get("module", "")).lstrip("\\")
            if master.startswith("$paramod"):
                master = master.split("\\")[1]
            master = master.split("$")[0]
            if master in DOMAINS and path:
                self.partitions[path] = master
        for path in list(self.partitions):
            if any(path.startswith(other + ".") for other in self.partitions):
                del self.partitions[path]
        if not self.partitions:
            raise CheckError(f"{top}: no partition instances (core, l2slice or hub)")

        # Ports of the partition instances
        self.outputs = {}
        self.inputs = collections.defaultdict(set)
        for net in module.get("netnames", {}).values():
            attributes = net.get("attributes", {})
            names = attributes.get("hdlname", "").split()
            path = ".".join(names[:-1])
            if path not in self.partitions:
                continue
            bits = [bit for bit in net["bits"] if isinstance(bit, int)]
            if attributes.get("port_direction") == "output":
                self.outputs[f"{path}.{names[-1]}"] = (path, bits)
            elif attributes.get("port_direction") == "input":
                for bit in bits:
                    self.inputs[bit].add(path)
        missing = set(self.partitions) - {path for path, _ in self.outputs.values()}
        if missing:
            raise CheckError(f"{top}: no output ports found on {', '.join(sorted(missing))}")

        self.combinational = []
        self.glue = set()
        self.latches = []
        self.registers = []
        memories = []
        for name, cell in cells.items():
            kind = cell.get("type")
            if not isinstance(cell.get("connections"), dict):
                raise CheckError(f"{top}: cell {name} has no connections")
            if kind in COMBINATIONAL:
                self.combinational.append(cell)
                if self.owner(scope_of(cell)) is None:
                    self.glue.update(bit for bit in connection(cell, "Y") if isinstance(bit, int))
            elif kind in LATCHES:
                self.latches.append(cell)
            elif kind in REGISTERS:
                self.registers.append(register(name, cell, public))
            elif kind in MEMORIES:
                memories.append((name, cell))
            elif kind not in IGNORED:
                raise CheckError(f"{top}: cell {name} of unknown type {kind}")
        self.async_reads = []
        self.memories(memories)
        if not self.registers:
            raise CheckError(f"{top}: empty design, no registers")
        self.order = self.sort()

    def memories(self, cells):
        for memid, array in memory_ports(cells).items():
            # An unclocked write port makes the contents follow its inputs
            content = [bit for port in array["write"] if not port["clocked"]
                       for bit in port["inputs"]]
            clocked_writes = [bit for port in array["write"] if port["clocked"]
                              for bit in port["inputs"]]
            for port in array["write"]:
                if port["clocked"]:
                    self.registers.append(Register(f"{memid} write port {port['index']}",
                                                   array["scope"], [], port["inputs"], []))
            for port in array["read"]:
                if not port["clocked"]:
                    self.async_reads.append((port["data"], port["addr"] + port["en"] + content))
                    continue
                dlogic = port["addr"] + port["en"] + port["srst"] + content + \
                         (clocked_writes if port["transparent"] else [])
                # RD_ARST is active high
                controls = [(bit, 0, port["data"]) for bit in port["arst"]]
                self.registers.append(Register(f"{memid} read port {port['index']}",
                                               array["scope"], port["data"], dlogic, controls))

    def owner(self, *names):
        for path in self.partitions:
            for name in names:
                if name == path or name.startswith(path + "."):
                    return path
        return None

    def sort(self):
        """Combinational cells in evaluation order."""
        driver = {}
        for index, cell in enumerate(self.combinational):
            for bit in connection(cell, "Y"):
                if isinstance(bit, int):
                    driver[bit] = index
        waiting = []
        readers = collections.defaultdict(list)
        for index, cell in enumerate(self.combinational):
            sources = {driver[bit] for port, bits in cell["connections"].items() if port != "Y"
                       for bit in bits if isinstance(bit, int) and bit in driver}
            waiting.append(len(sources))
            for source in sources:
                readers[source].append(index)

        # A cell on a combinational loop is taken with unknown inputs, which
        # can only add paths
        done = [False] * len(waiting)
        order = []
        ready = collections.deque(index for index, count in enumerate(waiting) if count == 0)
        stuck = 0
        while len(order) < len(waiting):
            if not ready:
                while done[stuck]:
                    stuck += 1
                ready.append(stuck)
            index = ready.popleft()
            if done[index]:
                continue
            done[index] = True
            order.append(index)
            for reader in readers[index]:
                waiting[reader] -= 1
                if waiting[reader] == 0 and not done[reader]:
                    ready.append(reader)
        return order

    # ------------------------------------------------------------------------
    # Nets asynchronous in a reset of one pin
    # ------------------------------------------------------------------------

    def values(self, held):
        """Constant value of every bit with pin `held` high, None where not constant."""
        value = {self.pins[held]: 1}

        def get(bit):
            if isinstance(bit, int):
                return value.get(bit)
            return {"0": 0, "1": 1}.get(bit)

        # A register with inactive controls and a constant load settles at
        # that value, which keeps the synchronizers of the held pin at 1.
        # Bits only ever become known, so the loop ends.
        while True:
            for index in self.order:
                for bit, level, _ in model(self.combinational[index], get):
                    if isinstance(bit, int) and level is not None:
                        value[bit] = level
            settled = [(bit, level) for register in self.registers
                       for bit, level in register.settled(get) if bit not in value]
            if not settled:
                return get
            value.update(settled)

    def asynchronous(self, pin):
        """Bits that follow `pin` between clock edges while the other pin is high."""
        get = self.values(PINS[1 - PINS.index(pin)])

        def moving(bit):
            return isinstance(bit, int) and get(bit) is None

        forward = collections.defaultdict(list)
        backward = collections.defaultdict(list)

        def link(source, target):
            if moving(source) and moving(target):
                forward[source].append(target)
                backward[target].append(source)

        for cell in self.combinational:
            for bit, level, sources in model(cell, get):
                if level is None:
                    for source in sources:
                        link(source, bit)

        # Latches pass their inputs while open
        for cell in self.latches:
            width = param(cell, "WIDTH")
            q, d = connection(cell, "Q", width), connection(cell, "D", width)
            sources = [[d[index]] + connection(cell, "EN", 1) for index in range(width)]
            if cell["type"] == "$adlatch":
                for index in range(width):
                    sources[index] += connection(cell, "ARST", 1)
            if cell["type"] == "$dlatchsr":
                for port in ("SET", "CLR"):
                    for index, bit in enumerate(connection(cell, port, width)):
                        sources[index].append(bit)
            for index in range(width):
                for source in sources[index]:
                    link(source, q[index])

        for data, sources in self.async_reads:
            for bit in data:
                for source in sources:
                    link(source, bit)

        # OpenSTA does not time paths through clear, preset or load arcs by
        # default, so a register is an origin whenever one of its controls can
        # leave its inactive level, even if the control moves only at edges
        origin = {self.pins[pin]: pin}
        for register in self.registers:
            for control, idle, q in register.controls:
                if get(control) != idle:
                    for bit in q:
                        if moving(bit):
                            origin.setdefault(bit, register.name)

        reached = set(origin)
        queue = collections.deque(reached)
        while queue:
            bit = queue.popleft()
            for target in forward[bit]:
                if target not in reached:
                    reached.add(target)
                    queue.append(target)
        return get, reached, origin, forward, backward

    @staticmethod
    def moved(get, origin, forward, loads):
        """Bits that follow the reset at edges or between them, up to the partition registers."""
        origin = dict(origin)
        moved = set(origin)
        queue = collections.deque(moved)
        while queue:
            bit = queue.popleft()
            targets = list(forward[bit])

            # Top registers such as the synchronizers pass the reset on
            for register in loads[bit]:
                for q in register.q:
                    if isinstance(q, int) and get(q) is None:
                        origin.setdefault(q, register.name)
                        targets.append(q)
            for target in targets:
                if target not in moved:
                    moved.add(target)
                    queue.append(target)
        return moved, origin

    def partners(self, bit, own, forward):
        """Partition instances other than `own` that `bit` drives through top-level logic."""
        found = set()
        seen = {bit}
        queue = collections.deque(seen)
        while queue:
            bit = queue.popleft()
            found |= self.inputs[bit] - {own}
            for target in forward[bit]:
                if target in self.glue and target not in seen:
                    seen.add(target)
                    queue.append(target)
        return found

    @staticmethod
    def nearest(bits, own, reached, origin, backward):
        """The origin closest to `bits` along combinational paths, other than `own` bits."""
        start = [bit for bit in bits if bit in reached]
        seen = set(start)
        queue = collections.deque(start)
        while queue:
            bit = queue.popleft()
            if bit in origin and bit not in own:
                return origin[bit]
            for source in backward[bit]:
                if source in reached and source not in seen:
                    seen.add(source)
                    queue.append(source)
        return None

    def check(self):
        owners = {register: self.owner(register.scope, register.name)
                  for register in self.registers}
        empty = set(self.partitions) - set(owners.values())
        if empty:
            raise CheckError(f"{self.top}: no registers found in {', '.join(sorted(empty))}")
        loads = collections.defaultdict(list)
        for register in self.registers:
            if owners[register] is None:
                for bit in register.dlogic:
                    loads[bit].append(register)

        findings = []
        ports = []
        checked = 0
        for pin in PINS:
            get, reached, origin, forward, backward = self.asynchronous(pin)
            for register in self.registers:
                path = owners[register]
                if path is None or DOMAINS[self.partitions[path]][1] == pin:
                    continue
                master = self.partitions[path]
                checked += 1
                if not any(bit in reached for bit in register.dlogic):
                    continue

                # A register's own output moves between edges only while its
                # own control holds it, so the hold path back into D is no hazard
                through = self.nearest(register.dlogic, set(register.q), reached, origin,
                                       backward)
                if through:
                    findings.append((register.name, DOMAINS[master][0], pin, through))

            # An output toward a partner must not follow the reset even at
            # clock edges, because the path runs on through the partner and
            # is timed as one path across the partitions
            moved, sources = self.moved(get, origin, forward, loads)
            for name, (path, bits) in self.outputs.items():
                partners = set()
                for bit in bits:
                    if bit in moved:
                        partners |= self.partners(bit, path, forward)
                if partners:
                    through = self.nearest(bits, set(), moved, sources, backward)
                    ports.append((name, ",".join(sorted(partners)), pin, through))
        return sorted(findings), sorted(ports), checked


# ============================================================================
# Report
# ============================================================================

def report(design, findings, ports, checked, seconds):
    rows = [(name, f"domain {domain}", pin, through) for name, domain, pin, through in findings]
    rows += [(name, f"drives {partners}", pin, through) for name, partners, pin, through in ports]
    if rows:
        widths = [max(len(row[column]) for row in rows) for column in range(3)]
        for name, target, pin, through in rows:
            print(f"FAIL {design.top}  {name:<{widths[0]}}  {target:<{widths[1]}}  "
                  f"pin {pin:<{widths[2]}}  through {through}")
    counts = collections.Counter(design.partitions.values())
    instances = ", ".join(f"{counts[master]} {master}" for master in DOMAINS)
    top_registers = len(design.registers) - checked
    plural = "" if len(findings) == 1 else "s"
    print(f"{'FAIL' if rows else 'PASS'} {design.top}: {len(findings)} violation{plural} in "
          f"{checked} partition registers and {len(ports)} in {len(design.outputs)} partition "
          f"outputs ({instances}), {top_registers} top registers not checked, {seconds:.1f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", choices=TOPS, action="append",
                        help="top to check, both when not given")
    sources = parser.add_mutually_exclusive_group()
    sources.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                         help="source folder laid out as rtl/")
    sources.add_argument("--files", type=pathlib.Path, nargs="+",
                         help="every source file of one top")
    sources.add_argument("--json", type=pathlib.Path,
                         help="yosys JSON netlist of one top, analysed without yosys")
    parser.add_argument("--work", type=pathlib.Path,
                        default=ROOT / "build" / "chip_rtl" / "reset_domains")
    args = parser.parse_args()
    tops = list(dict.fromkeys(args.top or TOPS))
    if (args.files or args.json) and len(tops) != 1:
        parser.error("--files and --json take exactly one --top")

    failed = 0
    for top in tops:
        start = time.time()
        json_file = args.json
        try:
            if json_file is None:
                files = args.files or rtl_sources(args.rtl, top)
                args.work.mkdir(parents=True, exist_ok=True)
                json_file = netlist(top, files, args.work)
            design = Design(top, load(json_file, top))
            findings, ports, checked = design.check()
        except CheckError as error:
            print(f"reset_domains.py: {error}", file=sys.stderr)
            return 2
        except (KeyError, IndexError, TypeError, ValueError, AttributeError) as error:
            # A malformed netlist must never read as a pass or as a violation
            print(f"reset_domains.py: {top}: unparsed netlist {json_file} "
                  f"({type(error).__name__}: {error})", file=sys.stderr)
            return 3
        report(design, findings, ports, checked, time.time() - start)
        failed += bool(findings or ports)
    print(f"{len(tops) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
