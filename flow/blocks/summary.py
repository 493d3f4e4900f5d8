#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# summary.py : slack, area and run time of a block run
# ----------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys

UTILIZATION = 0.65
HALO = 2.0
MARGIN = 1.08


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def folders(work, master):
    base = pathlib.Path(work)
    return {kind: base / kind / "asap7" / master / "base" for kind in ("results", "reports", "logs")}


def seconds(text):
    parts = [float(p) for p in text.split(":")]
    total = 0.0
    for part in parts:
        total = total * 60 + part
    return total


def stage_times(logs):
    times = {}
    for log in sorted(logs.glob("*.log")):
        match = re.search(r"Elapsed time: ([0-9:.]+)\[h:\]min:sec", log.read_text(errors="replace"))
        if match:
            times[log.stem] = seconds(match.group(1))
    return times


def synth_figures(reports):
    stat = reports / "synth_stat.txt"
    if not stat.exists():
        fail(f"no synthesis report {stat}")
    text = stat.read_text()
    area = re.search(r"Chip area for (?:top )?module .*?:\s*([0-9.]+)", text)
    cells = re.search(r"^\s*([0-9]+)\s+(?:[0-9.E+-]+\s+)?cells\s*$", text, re.M)
    if not area or not cells:
        fail(f"no cell count or chip area in {stat}")
    macros = {}
    for count, name in re.findall(r"^\s*([0-9]+)\s+[0-9.E+-]+\s+(fakeram7_\w+)\s*$", text, re.M):
        macros[name] = macros.get(name, 0) + int(count)
    return int(cells.group(1)), float(area.group(1)), macros


def lef_size(name):
    lef = pathlib.Path("/opt/orfs/flow/platforms/asap7/lef") / f"{name}.lef"
    match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read_text())
    return float(match.group(1)), float(match.group(2))


def size(work, master):
    paths = folders(work, master)
    cells, area, macros = synth_figures(paths["reports"])
    macro_area = 0.0
    macro_halo = 0.0
    for name, count in sorted(macros.items()):
        width, height = lef_size(name)
        macro_area += count * width * height
        macro_halo += count * (width + 2 * HALO) * (height + 2 * HALO)
    standard = area - macro_area
    core = standard / UTILIZATION + macro_halo
    side = core ** 0.5 + 2 * MARGIN
    print(f"{master}: {cells} cells, chip area {area:.1f} um2, SRAMs {macros}")
    print(f"  standard cells {standard:.1f} um2 / {UTILIZATION} + SRAMs with halo {macro_halo:.1f} um2 "
          f"= core {core:.1f} um2, square die {side:.1f} um")


def summary(work, master):
    paths = folders(work, master)
    report = paths["reports"] / "6_final_corners.rpt"
    if not report.exists():
        fail(f"{master} has no final report {report}")
    lines = report.read_text().splitlines()
    figures = {}
    for line in lines:
        match = re.match(r"(\w+)\s+(setup|hold)\s+wns\s+(\S+)\s+tns\s+(\S+)$", line)
        if match:
            figures[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
            continue
        match = re.match(r"cells (\d+) standard_area (\S+) macro_area (\S+)$", line)
        if match:
            figures["area"] = (int(match.group(1)), float(match.group(2)), float(match.group(3)))
    for corner in ("slow", "fast"):
        for check in ("setup", "hold"):
            if (corner, check) not in figures:
                fail(f"no {corner} {check} line in {report}")
    if "area" not in figures:
        fail(f"no area line in {report}")
    print(f"{master} ({work})")
    print(f"  {'corner':<6} {'check':<6} {'WNS ps':>10} {'TNS ps':>12}")
    for corner in ("slow", "fast"):
        for check in ("setup", "hold"):
            wns, tns = figures[(corner, check)]
            print(f"  {corner:<6} {check:<6} {wns:>10.2f} {tns:>12.2f}")
    cells, standard, macro = figures["area"]
    print(f"  cells {cells}, standard-cell area {standard:.1f} um2, SRAM area {macro:.1f} um2")
    final_log = paths["logs"] / "6_report.log"
    areas = re.findall(r"^Design area .*$", final_log.read_text(errors="replace"), re.M) if final_log.exists() else []
    if not areas:
        fail(f"no 'Design area' line in {final_log}")
    print(f"  {areas[-1]}")
    times = stage_times(paths["logs"])
    if times:
        print("  run time: " + ", ".join(f"{stem} {sec / 60:.1f} min" for stem, sec in times.items()))
        print(f"  total {sum(times.values()) / 60:.1f} min")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--size", action="store_true")
    parser.add_argument("work")
    parser.add_argument("master")
    args = parser.parse_args()
    (size if args.size else summary)(args.work, args.master)


if __name__ == "__main__":
    main()
