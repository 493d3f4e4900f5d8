#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# min_view.py : early-arc copy of a block's timing view
# ----------------------------------------------------------------------------
"""Write the early-arc copy of a view that write_timing_model wrote.

OpenSTA's write_timing_model gives every clock-to-output and feedthrough arc
its latest delay only, so a top that reads the view times hold against the
slowest path out of each block. The arrivals file lists, for each arc, the
earliest and latest arrival that the block's own session found (see
views.tcl). Each delay table of the copy is moved by the difference, which
keeps the view's load axis. The copy is read with read_liberty -min.
"""
import argparse
import re
import sys

ARC_KINDS = {"rising_edge": "clk", "combinational": None}


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("rise", "fall") or fields[3] not in ("min", "max"):
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            start, end, edge, bound, value = fields
            arrivals[(start, end, edge, bound)] = float(value)
    return arrivals


def shift(arrivals, start, end, edge):
    early = arrivals.get((start, end, edge, "min"))
    late = arrivals.get((start, end, edge, "max"))
    if early is None or late is None:
        fail(f"no {edge} arrivals from {start} to {end}")
    if early > late + 1e-3:
        fail(f"{start} to {end} {edge}: earliest {early} after latest {late}")
    return early - late


def moved_values(line, delta):
    match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
    if not match:
        fail(f"unparsed table line '{line.strip()}'")
    numbers = [float(value) + delta for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + match.group(3)


def convert(lines, arrivals):
    output = []
    pin = None
    related = None
    kind = None
    table = None
    moved = 0
    for line in lines:
        stripped = line.strip()

        # Library name; the cell keeps its own
        if re.match(r"library\s*\(", stripped):
            line = re.sub(r"library\s*\(\s*\"?([^)\"]*)\"?\s*\)", r"library (\1_min)", line)

        found = re.match(r'pin\("([^"]+)"\)', stripped)
        if found:
            pin = found.group(1)
        if stripped.startswith("timing()"):
            related = None
            kind = None
        found = re.match(r'related_pin\s*:\s*"([^"]+)"', stripped)
        if found:
            related = found.group(1)
        found = re.match(r"timing_type\s*:\s*(\w+)", stripped)
        if found:
            kind = found.group(1)
        found = re.match(r"(cell_rise|cell_fall)\(", stripped)
        if found:
            table = "rise" if found.group(1) == "cell_rise" else "fall"
        elif re.match(r"\w+\(", stripped) and not stripped.startswith(("values(", "index_1(", "index_2(")):
            table = None

        if table and stripped.startswith("values(") and kind in ARC_KINDS:
            start = ARC_KINDS[kind] or related
            if ARC_KINDS[kind] and related != ARC_KINDS[kind]:
                fail(f"pin {pin}: {kind} arc from {related}")
            line = moved_values(line, shift(arrivals, start, pin, table))
            moved += 1
        output.append(line)
    return output, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="view written by write_timing_model")
    parser.add_argument("--arrivals", required=True, help="arrivals written by views.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lib) as source:
        lines = source.read().split("\n")
    output, moved = convert(lines, read_arrivals(args.arrivals))
    if moved == 0:
        fail(f"{args.lib}: no clock-to-output or feedthrough table")
    with open(args.out, "w") as target:
        target.write("\n".join(output))
    print(f"min_view: {moved} tables moved, {args.out} written")


if __name__ == "__main__":
    main()
