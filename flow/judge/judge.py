#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# judge.py : flat sign-off timing of an assembled chip
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
from anglerfish import config as config_module  # noqa: E402

SCRIPT = pathlib.Path(__file__).with_name("judge.tcl")
TIME_LIMIT = 3600


class JudgeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def partitions(netlist, masters):
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, masters)) + r")\s+(\\?\S+)\s*\(", re.M)
    found = {name.lstrip("\\"): master for master, name in pattern.findall(netlist.read_text())}
    if not found:
        raise JudgeError(f"{netlist}: no instance of {', '.join(masters)}")
    return dict(sorted(found.items()))


def run_session(job, work, name):
    job_file = work / f"{name}.job.tcl"
    out_file = work / f"{name}.json"
    log_file = work / f"{name}.log"
    job["out"] = str(out_file)
    lines = []
    for key, value in job.items():
        if isinstance(value, (list, tuple)):
            lines.append(f"set job({key}) {tcl_list(value)}")
        else:
            lines.append(f"set job({key}) {{{value}}}")
    job_file.write_text("\n".join(lines) + "\n")
    if out_file.exists():
        out_file.unlink()
    with open(log_file, "w") as log:
        try:
            finished = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], stdout=log,
                                      stderr=subprocess.STDOUT, env={**os.environ, "JUDGE_JOB": str(job_file)},
                                      timeout=TIME_LIMIT, check=False)
        except subprocess.TimeoutExpired:
            raise JudgeError(f"{name}: sta ran past {TIME_LIMIT} s; see {log_file}") from None
    if finished.returncode != 0:
        raise JudgeError(f"{name}: sta ended with status {finished.returncode}; see {log_file}")
    errors = [line for line in log_file.read_text().splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if errors:
        raise JudgeError(f"{name}: {errors[0]}; see {log_file}")
    try:
        return json.loads(out_file.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise JudgeError(f"{name}: no complete result ({error}); see {log_file}") from None


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def summary(slacks):
    negative = [slack for slack in slacks if slack < 0]
    return {"wns": round(min(slacks), 1) if slacks else None,
            "tns": round(sum(negative), 1),
            "violations": len(negative),
            "endpoints": len(slacks)}


def timing_figures(raw):
    figures = {}
    for check in ("setup", "hold"):
        endpoints = raw[check]["endpoints"]
        by_class = {"internal": [], "top": [], "boundary_worst": []}
        for _endpoint, slack, kind, _owner, _role in endpoints:
            by_class["boundary_worst" if kind == "boundary" else kind].append(slack)
        figures[check] = {
            "boundary": summary([record[1] for record in raw[check]["boundary"]]),
            "internal": summary(by_class["internal"]),
            "top": summary(by_class["top"]),
            "all": summary([record[1] for record in endpoints]),
        }
        figures[check]["boundary_violators"] = sorted(
            [{"endpoint": end, "slack": slack, "start": start, "instances": owners, "check": role}
             for end, slack, start, owners, role in raw[check]["boundary"] if slack < 0],
            key=lambda item: (item["slack"], item["endpoint"]))[:2000]
    return figures


def flight_figures(flight, measured):
    rows = []
    for corner, result in measured.items():
        side = result["side"]
        extracted = {(driver, sink): delay for driver, sink, delay in result["sinks"]}
        for name, net in sorted(flight["nets"].items()):
            for sink, estimate in sorted(net["sinks"].items()):
                key = (net["driver"], sink)
                if key not in extracted or "/" not in net["driver"] or "/" not in sink:
                    continue
                actual = extracted[key]
                rows.append({"net": name, "sink": sink, "corner": corner, "length": net.get("length", 0.0),
                             "hold_buffered": bool(net.get("hold_buffers")),
                             "estimate": estimate[corner][side], "extracted": actual})
    table = {}
    for corner in sorted(measured):
        mine = [row for row in rows if row["corner"] == corner]
        unmeasured = [row for row in mine if row["extracted"] is None]
        good = [row for row in mine if row["extracted"] is not None]

        def within(row):
            return abs(row["estimate"] - row["extracted"]) <= 0.10 * max(abs(row["extracted"]), 1e-9)

        bins = {}
        for row in good:
            length_bin = f"{int(row['length'] // 50) * 50}-{int(row['length'] // 50) * 50 + 50} um"
            for key in (f"length {length_bin}", f"hold buffered {row['hold_buffered']}"):
                entry = bins.setdefault(key, {"sinks": 0, "within_10pct": 0})
                entry["sinks"] += 1
                entry["within_10pct"] += within(row)
        table[corner] = {"sinks": len(good), "unmeasured": len(unmeasured),
                         "within_10pct": sum(within(row) for row in good),
                         "fraction": round(sum(within(row) for row in good) / len(good), 3) if good else None,
                         "bins": dict(sorted(bins.items()))}
    return table


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def judge(args):
    config = config_module.load(args.config)
    variant = pathlib.Path(args.variant_dir)
    top_netlist = variant / "topviews" / f"{config.design}.v"
    views = variant / "views"
    work = pathlib.Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    if not shutil.which("sta"):
        raise JudgeError("sta is not on PATH")

    instances = partitions(top_netlist, sorted(config.masters))
    masters = sorted(set(instances.values()))
    netlists = [views / f"{master}.v" for master in masters] + [top_netlist]
    for path in netlists:
        if not path.exists():
            raise JudgeError(f"missing netlist {path}")
    top_sdc = config.top_sdc
    modes_dir = top_sdc.parent / "modes"

    jobs = {}
    for mode in sorted(config.modes):
        for corner in sorted(config.corners):
            spef_top = variant / "topviews" / f"{config.design}.{corner}.spef"
            blocks = []
            for instance, master in instances.items():
                blocks += [instance, views / f"{master}.{corner}.spef"]
            for path in [spef_top] + blocks[1::2]:
                if not path.exists():
                    raise JudgeError(f"missing parasitics {path}")
            jobs[f"timing.{mode}.{corner}"] = {
                "kind": "timing", "corner": corner, "mode": mode, "top": config.design, "derate": 1,
                "libs": config.liberty_files(corner), "netlists": netlists,
                "spef_top": spef_top, "spef_blocks": blocks,
                "sdcs": [top_sdc, modes_dir / f"{mode}.sdc"], "partitions": list(instances),
                "common": ROOT / "anglerfish" / "tcl" / "common.tcl",
                "clock_pins": [f"{instance}/{config.masters[master].clock_port}"
                               for instance, master in instances.items()],
            }

    flight = None
    if args.flight:
        flight = json.loads(pathlib.Path(args.flight).read_text())
        # Combinational top cells are timed for the flight times as built
        cells = []
        if args.floorplan:
            top = json.loads(pathlib.Path(args.floorplan).read_text()).get("top_cells", {})
            cells = sorted(name for name, cell in top.items() if not cell.get("sequential"))
        # Nets to and from chip ports are measured too, for the flight times as
        # built, but only nets between partition and cell pins count in the bar.
        pairs = []
        for net in flight["nets"].values():
            for sink in net["sinks"]:
                if ("/" in net["driver"] or net["driver"].startswith("port:")) and \
                        ("/" in sink or sink.startswith("port:")):
                    pairs += [net["driver"], sink]
        # Nets and gates that func holds constant (the phase net) are timed in half
        for corner in sorted(config.corners):
            libs = config.liberty_files(corner) + [views / f"{master}.{corner}.lib" for master in masters]
            for mode, name in (("func", f"flight.{corner}"), ("half", f"flight_half.{corner}")):
                if mode not in config.modes:
                    continue
                jobs[name] = {
                    "kind": "flight", "corner": corner, "mode": mode, "top": config.design, "derate": 0,
                    "libs": libs, "netlists": [top_netlist],
                    "spef_top": variant / "topviews" / f"{config.design}.{corner}.spef", "spef_blocks": [],
                    "sdcs": [top_sdc, modes_dir / f"{mode}.sdc"], "partitions": list(instances), "pairs": pairs,
                    "cells": cells,
                }

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run_session, job, work, name) for name, job in jobs.items()}
        raw = {name: future.result() for name, future in futures.items()}

    result = {"format": "anglerfish-judge-1", "design": config.design, "instances": instances,
              "timing": {}, "electrical": {}, "area": {}, "register_clock": {}}
    for name, data in sorted(raw.items()):
        if not name.startswith("timing."):
            continue
        _, mode, corner = name.split(".")
        if data["unlinked_cells"]:
            raise JudgeError(f"{name}: {data['unlinked_cells']} cells without Liberty")
        result["timing"].setdefault(mode, {})[corner] = timing_figures(data)
        result["electrical"].setdefault(mode, {})[corner] = data["electrical"]
        result["register_clock"].setdefault(mode, {})[corner] = data["register_clock"]
        result.setdefault("clock_pins", {}).setdefault(mode, {})[corner] = data["clock_pins"]
        area = data["area"]
        result["area"] = {"total": round(sum(area.values()), 3), "std_cell": round(area["std_cell"], 3),
                          "sram": round(area["sram"], 3), "physical": round(area["physical"], 3)}
    if flight is not None:
        result["flight"] = flight_figures(flight, {name.split(".")[1]: data for name, data in raw.items()
                                                   if name.startswith("flight.")})
    if args.floorplan:
        plan = json.loads(pathlib.Path(args.floorplan).read_text()).get("latency", {})
        result["planned_latency"] = plan

    (work / "judge.json").write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    (work / "judge.txt").write_text(report_text(result))
    print(report_text(result), end="")


def report_text(result):
    lines = [f"{result['design']}: flat timing, 5% derate, propagated clocks", ""]
    lines.append(f"{'mode':6} {'corner':6} {'check':6} {'class':9} {'WNS ps':>9} {'TNS ps':>11} {'viol':>6}")
    for mode, corners in sorted(result["timing"].items()):
        for corner, checks in sorted(corners.items()):
            for check in ("setup", "hold"):
                for kind in ("boundary", "internal", "top"):
                    figures = checks[check][kind]
                    wns = "-" if figures["wns"] is None else f"{figures['wns']:.1f}"
                    lines.append(f"{mode:6} {corner:6} {check:6} {kind:9} {wns:>9} {figures['tns']:>11.1f} "
                                 f"{figures['violations']:>6}")
    lines.append("")
    area = result["area"]
    lines.append(f"area um2: total {area['total']:.1f}, standard cells {area['std_cell']:.1f}, "
                 f"SRAM {area['sram']:.1f}, physical {area['physical']:.1f}")
    for mode, corners in sorted(result["electrical"].items()):
        for corner, counts in sorted(corners.items()):
            lines.append(f"electrical {mode} {corner}: slew {counts['max_slew']}, "
                         f"capacitance {counts['max_capacitance']}, fanout {counts['max_fanout']}")
    for corner, figures in sorted(result.get("flight", {}).items()):
        lines.append(f"flight {corner}: {figures['within_10pct']} of {figures['sinks']} sinks within 10% "
                     f"({figures['fraction']}), {figures['unmeasured']} unmeasured")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Comparison with the baseline
# ----------------------------------------------------------------------------

def compare(args):
    candidate = json.loads(pathlib.Path(args.candidate).read_text())
    baselines = [json.loads(pathlib.Path(path).read_text()) for path in args.baseline]
    if len(baselines) < 1:
        raise JudgeError("no baseline result given")
    bars = []

    def spread(values):
        return max(values) - min(values) if len(values) > 1 else 0.0

    # boundary hold
    listed = set(args.unfixable or [])
    holds = 0
    for mode, corners in candidate["timing"].items():
        for corner, checks in corners.items():
            excused = sum(item["endpoint"] in listed for item in checks["hold"]["boundary_violators"])
            holds += checks["hold"]["boundary"]["violations"] - excused
    bars.append(("boundary hold violations", holds, "0", holds == 0))

    # boundary setup TNS at the slow corner
    for mode in sorted(candidate["timing"]):
        ours = candidate["timing"][mode]["slow"]["setup"]["boundary"]["tns"]
        theirs = [base["timing"][mode]["slow"]["setup"]["boundary"]["tns"] for base in baselines]
        reference = sum(theirs) / len(theirs)
        # A baseline without loss leaves the candidate none to have
        bars.append((f"boundary setup TNS {mode} (ps)", ours, f">= {0.4 * reference:.1f} (baseline {reference:.1f})",
                     ours >= 0.4 * reference))

    # other violations against baseline spread
    for mode in sorted(candidate["timing"]):
        for corner in sorted(candidate["timing"][mode]):
            for kind in ("internal", "top"):
                for check in ("setup", "hold"):
                    ours = candidate["timing"][mode][corner][check][kind]["tns"]
                    theirs = [base["timing"][mode][corner][check][kind]["tns"] for base in baselines]
                    limit = min(theirs) - spread(theirs)
                    bars.append((f"{kind} {check} TNS {mode} {corner} (ps)", ours, f">= {limit:.1f}",
                                 ours >= limit))
            for kind in ("max_slew", "max_capacitance", "max_fanout"):
                ours = candidate["electrical"][mode][corner][kind]
                theirs = [base["electrical"][mode][corner][kind] for base in baselines]
                limit = max(theirs) + spread(theirs)
                bars.append((f"{kind} {mode} {corner}", ours, f"<= {limit}", ours <= limit))

    # area
    for kind in ("total", "std_cell"):
        ours = candidate["area"][kind]
        reference = sum(base["area"][kind] for base in baselines) / len(baselines)
        bars.append((f"{kind} area (um2)", ours, f"<= {1.03 * reference:.1f}", ours <= 1.03 * reference))

    # flight estimate
    for corner, figures in sorted(candidate.get("flight", {}).items()):
        fraction = figures["fraction"]
        bars.append((f"flight within 10% at {corner}", fraction, ">= 0.9", fraction is not None and fraction >= 0.9))

    width = max(len(name) for name, *_ in bars)
    text = "\n".join(f"{name:{width}}  {value!s:>12}  {limit:>28}  {'met' if ok else 'NOT MET'}"
                     for name, value, limit, ok in bars) + "\n"
    print(text, end="")
    if args.out:
        pathlib.Path(args.out).write_text(json.dumps(
            [{"bar": name, "value": value, "limit": limit, "met": ok} for name, value, limit, ok in bars],
            indent=1, sort_keys=True) + "\n")
    return 0 if all(ok for *_, ok in bars) or not args.check else 1


# ----------------------------------------------------------------------------
# Clock latency as built, for the next round's budget
# ----------------------------------------------------------------------------

def asbuilt(args):
    """floorplan.json with each clock-plan latency replaced by the judged one."""
    judged = json.loads(pathlib.Path(args.judge).read_text())
    plan = json.loads(pathlib.Path(args.floorplan).read_text())
    measured = judged.get("clock_pins")
    if not measured:
        raise JudgeError(f"{args.judge}: no clock_pins section; judge the variant again")
    replaced = 0
    for pin, modes in sorted(plan["latency"].items()):
        if modes is None:
            continue
        for mode, corners in sorted(modes.items()):
            for corner, entry in sorted(corners.items()):
                found = measured.get(mode, {}).get(corner, {}).get(pin)
                if found is None:
                    raise JudgeError(f"{pin}: no judged latency in {mode} at {corner}")
                clock = entry["clock"]
                if clock not in found:
                    raise JudgeError(f"{pin}: plan clock {clock} not among the judged {sorted(found)} "
                                     f"in {mode} at {corner}")
                corners[corner] = {"clock": clock, "early": found[clock]["early"], "late": found[clock]["late"]}
                replaced += 1
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(plan, indent=1, sort_keys=True) + "\n")
    print(f"asbuilt: {replaced} latencies from {args.judge}")
    if args.flight:
        asbuilt_flight(args)
    return 0


# Least over greatest delay of a top gate in the budget's fixed figures, slow and fast
CELL_SIDE_RATIO = {"slow": 25.5 / 31.0, "fast": 12.5 / 13.2}


def asbuilt_flight(args):
    """flight.json with every measured top delay in place of its estimate.

    The judge measures each sink's late delay at the slow corner and its
    early delay at the fast one. The other side of each corner keeps the
    estimate's ratio to the measured side, and a sink the judge could not
    measure keeps its estimate.
    """
    if not args.flight_out:
        raise JudgeError("--flight needs --flight-out")
    flight = json.loads(pathlib.Path(args.flight).read_text())
    folder = pathlib.Path(args.judge).parent
    measured = {}
    cells = {}
    for corner in ("slow", "fast"):
        path = folder / f"flight.{corner}.json"
        if not path.exists():
            raise JudgeError(f"{path} is missing; judge the variant with --flight")
        data = json.loads(path.read_text())
        delays = {(driver, sink): delay for driver, sink, delay in data["sinks"]}
        gates = dict(data.get("cells", []))
        other_mode = folder / f"flight_half.{corner}.json"
        if other_mode.exists():
            half = json.loads(other_mode.read_text())
            for driver, sink, delay in half["sinks"]:
                if delays.get((driver, sink)) is None:
                    delays[(driver, sink)] = delay
            for name, delay in half.get("cells", []):
                if gates.get(name) is None:
                    gates[name] = delay
        measured[corner] = (data["side"], delays)
        # A cell's other side takes the ratio of the budget's fixed gate figures
        ratio = CELL_SIDE_RATIO[corner]
        for name, delay in sorted(gates.items()):
            if delay is None:
                continue
            other = delay * ratio if data["side"] == "max" else delay / ratio
            entry = {"max": delay, "min": other} if data["side"] == "max" else {"max": other, "min": delay}
            cells.setdefault(name, {})[corner] = entry
    for name, corners in cells.items():
        if set(corners) == {"slow", "fast"}:
            flight.setdefault("cells", {})[name] = corners
    replaced = 0
    for net in flight["nets"].values():
        for sink, corners in net["sinks"].items():
            for corner, (side, delays) in measured.items():
                delay = delays.get((net["driver"], sink))
                if delay is None:
                    continue
                entry = corners[corner]
                other = "min" if side == "max" else "max"
                ratio = entry[other] / entry[side] if entry[side] > 0 else 1.0
                entry[side] = delay
                entry[other] = delay * ratio
                replaced += 1
    out = pathlib.Path(args.flight_out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(flight, indent=1, sort_keys=True) + "\n")
    print(f"asbuilt: {replaced} flight times and {len(flight.get('cells', {}))} top cells from {folder}")


# ----------------------------------------------------------------------------
# Rerun spread of single endpoints, for the rebudget's stop rule
# ----------------------------------------------------------------------------

def endpoint_spread(args):
    """Median over boundary endpoints of the slack range across baseline seeds, setup at slow in func."""
    if len(args.judge_dir) < 2:
        raise JudgeError("the spread needs at least two judged baseline seeds")
    slacks = []
    for folder in args.judge_dir:
        path = pathlib.Path(folder) / f"timing.{args.mode}.slow.json"
        raw = json.loads(path.read_text())
        records = raw["setup"]["boundary"]
        if not records:
            raise JudgeError(f"{path}: no boundary setup endpoints")
        slacks.append({record[0]: record[1] for record in records})
    common = sorted(set.intersection(*(set(found) for found in slacks)))
    if not common:
        raise JudgeError("the baseline seeds share no boundary endpoint")
    ranges = sorted(max(found[end] for found in slacks) - min(found[end] for found in slacks) for end in common)
    middle = len(ranges) // 2
    median = ranges[middle] if len(ranges) % 2 else (ranges[middle - 1] + ranges[middle]) / 2
    print(f"{median:.1f}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="judge.py")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="time an assembled variant flat")
    run.add_argument("--config", required=True)
    run.add_argument("--variant-dir", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--flight")
    run.add_argument("--floorplan")
    run.add_argument("--jobs", type=int, default=6)
    bars = commands.add_parser("compare", help="hold a result to the bars against baseline runs")
    bars.add_argument("--candidate", required=True)
    bars.add_argument("--baseline", action="append", required=True)
    bars.add_argument("--unfixable", action="append")
    bars.add_argument("--out")
    bars.add_argument("--check", action="store_true", help="exit 1 unless every bar is met")
    built = commands.add_parser("asbuilt", help="floorplan.json with the judged clock latencies")
    built.add_argument("--judge", required=True, help="judge.json of a routed variant")
    built.add_argument("--floorplan", required=True)
    built.add_argument("--out", required=True)
    built.add_argument("--flight", help="flight.json of the plan, whose top delays the judged ones replace")
    built.add_argument("--flight-out", help="where the flight.json as built goes")
    spread = commands.add_parser("spread", help="median per-endpoint setup slack spread of baseline seeds")
    spread.add_argument("--judge-dir", action="append", required=True, help="judge folder of one seed")
    spread.add_argument("--mode", default="func")
    args = parser.parse_args(argv)
    try:
        if args.command == "run":
            judge(args)
            return 0
        if args.command == "asbuilt":
            return asbuilt(args)
        if args.command == "spread":
            return endpoint_spread(args)
        return compare(args)
    except (JudgeError, config_module.ConfigError, KeyError, OSError) as error:
        print(f"judge: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
