#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dr_checks.py : design-review checks DR-04 and DR-05 on built blocks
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
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
from anglerfish import config as config_module  # noqa: E402

SCRIPT = pathlib.Path(__file__).with_name("dr_checks.tcl")
TIME_LIMIT = 1800
CORNERS = ["slow", "fast"]
HOLD_BUFFER = re.compile(r"^\s*\S+\s+(hold\d+)\s*\(", re.M)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Session reports
# ----------------------------------------------------------------------------

def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: {text!r} is not a number") from None


# Fields after the keyword of every line a session may write
FIELDS = {"session": None, "reference": 4, "skew": 1, "port": 3, "buffer": 2, "input": 6}


def parse_report(text, name):
    """A session report as a dict; any line out of form, or a missing end, is an error."""
    lines = text.splitlines()
    if not lines or not lines[0].startswith("session "):
        raise CheckError(f"{name}: no session line")
    if lines[-1] != "end":
        raise CheckError(f"{name}: report is incomplete (no end line)")
    words = lines[0].split()
    if len(words) % 2 != 0:
        raise CheckError(f"{name}:1: session line out of form")
    report = {"kind": words[1], "settings": dict(zip(words[2::2], words[3::2])),
              "references": {}, "skew": None, "ports": {}, "buffers": {}, "inputs": {}}
    for index, line in enumerate(lines[1:-1], start=2):
        where = f"{name}:{index}"
        words = line.split()
        if not words or words[0] not in FIELDS or words[0] == "session" or len(words) != FIELDS[words[0]] + 1:
            raise CheckError(f"{where}: line not understood: {line!r}")
        key = words[0]
        if key == "reference":
            report["references"][words[2]] = {"pin": words[1], "early": number(words[3], where),
                                              "late": number(words[4], where)}
        elif key == "skew":
            report["skew"] = number(words[1], where)
        elif key == "port":
            if words[2] not in ("input", "output"):
                raise CheckError(f"{where}: direction {words[2]!r}")
            report["ports"][words[1]] = {"direction": words[2], "slack": number(words[3], where)}
        elif key == "buffer":
            report["buffers"][words[1]] = number(words[2], where)
        elif key == "input":
            report["inputs"][words[1]] = {"paths": int(number(words[2], where)),
                                          "slack": number(words[3], where),
                                          "without": number(words[4], where),
                                          "buffers": int(number(words[5], where)),
                                          "padding": number(words[6], where)}
    return report


def tcl_word(value):
    if isinstance(value, (list, tuple)):
        return "[list " + " ".join("{" + str(item) + "}" for item in value) + "]"
    return "{" + str(value) + "}"


def run_session(tool, job, work, name):
    job_file = work / f"{name}.job.tcl"
    out_file = work / f"{name}.txt"
    log_file = work / f"{name}.log"
    job["out"] = str(out_file)
    job_file.write_text("".join(f"set job({key}) {tcl_word(value)}\n" for key, value in job.items()))
    if out_file.exists():
        out_file.unlink()
    if not shutil.which(tool):
        raise CheckError(f"{tool} is not on PATH")
    command = [tool, "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    if tool == "openroad":
        command[1:1] = ["-threads", "1"]
    with open(log_file, "w") as log:
        try:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT,
                                      env={**os.environ, "DR_JOB": str(job_file)}, check=False)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name}: {tool} ran past {TIME_LIMIT} s; see {log_file}") from None
    errors = [line for line in log_file.read_text(errors="replace").splitlines()
              if re.match(r"^(Error|\[ERROR)", line)]
    if finished.returncode != 0 or errors:
        detail = errors[0] if errors else f"status {finished.returncode}"
        raise CheckError(f"{name}: {tool} failed ({detail}); see {log_file}")
    if not out_file.exists():
        raise CheckError(f"{name}: no report; see {log_file}")
    return parse_report(out_file.read_text(), str(out_file))


def load_json(path, what):
    try:
        return json.loads(pathlib.Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"{what} {path}: {error}") from None


# ----------------------------------------------------------------------------
# DR-04: port slack before and after the tree
# ----------------------------------------------------------------------------

def dr04_decide(before, after, estimate, measured):
    """Rows per port bit and the verdict; the limit is the insertion estimate's error."""
    limit = abs(measured - estimate)
    if set(before["ports"]) != set(after["ports"]):
        raise CheckError("the two sessions list different ports")
    if not before["ports"]:
        raise CheckError("no port was timed")
    rows, failures, untimed = [], [], []
    for port in sorted(before["ports"]):
        first, second = before["ports"][port]["slack"], after["ports"][port]["slack"]
        if first is None and second is None:
            untimed.append(port)
            continue
        row = {"port": port, "direction": before["ports"][port]["direction"], "before": first, "after": second}
        if first is None or second is None:
            row["change"] = None
            failures.append(port)
        else:
            row["change"] = round(second - first, 1)
            if abs(row["change"]) > limit + 0.05:
                failures.append(port)
        rows.append(row)
    if not rows:
        raise CheckError("no port has a slack in either session")
    return {"check": "DR-04", "estimate": estimate, "measured": measured, "limit": round(limit, 1),
            "rows": rows, "failures": failures, "untimed": untimed, "passed": not failures}


def dr04(args):
    config = config_module.load(args.config)
    variant = pathlib.Path(args.variant_dir).resolve()
    tool = pathlib.Path(args.work).resolve()
    master = args.master
    odb = variant / "blocks" / master / "results/asap7" / master / "base" / f"{args.stage}.odb"
    sdc = variant / "sdc" / f"{master}.sdc"
    for path in (odb, sdc):
        if not path.exists():
            raise CheckError(f"missing {path}")
    demand = load_json(tool / "demand" / f"{master}.json", "demand")
    results = pathlib.Path(args.results).resolve() if args.results else tool / "results"
    result = load_json(results / master / f"{args.corner}.func.json", "harvest result")
    try:
        estimate = float(demand["corners"][args.corner]["modes"]["func"]["insertion"]["mean"])
        measured = float(result["insertion"]["mean"])
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"no insertion mean at {args.corner}: {error}") from None

    work = pathlib.Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    # The block flow times both corners in one session, and so does the check
    corners = args.session_corners.split(",")
    if args.corner not in corners:
        raise CheckError(f"corner {args.corner} is not among the session's {corners}")
    job = {"kind": "ports", "corners": corners, "odb": odb, "sdc": sdc, "scene": args.corner,
           "rc": ROOT / "flow/blocks/rc.tcl"}
    for corner in corners:
        job[f"libs.{corner}"] = config.liberty_files(corner)
    os.environ.setdefault("PLATFORM_DIR", str(config.platform))
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {built: pool.submit(run_session, "openroad", dict(job, built=built), work,
                                      f"dr04.{master}.{'after' if built else 'before'}")
                   for built in (0, 1)}
        before, after = futures[0].result(), futures[1].result()

    verdict = dr04_decide(before, after, estimate, measured)
    verdict.update({"master": master, "corner": args.corner, "stage": args.stage, "session_corners": corners,
                    "references": after["references"], "skew": after["skew"]})
    (work / "dr04.json").write_text(json.dumps(verdict, indent=1, sort_keys=True) + "\n")
    print(dr04_text(verdict), end="")
    return 0 if verdict["passed"] else 1


def dr04_text(verdict):
    changes = [row["change"] for row in verdict["rows"] if row["change"] is not None]
    scope = f" {verdict['master']} at {verdict['corner']}" if "master" in verdict else ""
    lines = [f"DR-04{scope}: insertion estimate {verdict['estimate']:.1f} ps, measured {verdict['measured']:.1f} ps, "
             f"limit {verdict['limit']:.1f} ps"]
    for direction in ("input", "output"):
        mine = [row["change"] for row in verdict["rows"] if row["direction"] == direction and row["change"] is not None]
        if mine:
            outside = sum(abs(change) > verdict["limit"] + 0.05 for change in mine)
            lines.append(f"  {direction:6}  {len(mine):5} bits  change {min(mine):7.1f} to {max(mine):7.1f} ps, "
                         f"{outside} outside the limit")
    if verdict.get("skew") is not None:
        lines.append(f"  skew taken back by the SDC {verdict['skew']:.1f} ps")
    for corner, entry in sorted(verdict.get("references", {}).items()):
        lines.append(f"  reference {entry['pin']} at {corner}: early {entry['early']:.1f}, late {entry['late']:.1f} ps")
    lines.append(f"  {len(verdict['untimed'])} ports untimed in both sessions")
    lines.append(f"DR-04 {'PASS' if verdict['passed'] else 'FAIL'}: {len(verdict['failures'])} of "
                 f"{len(changes) + sum(row['change'] is None for row in verdict['rows'])} port bits outside the limit")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# DR-05: hold buffers on the inputs of a partition, against flat hold slack
# ----------------------------------------------------------------------------

def dr05_decide(sessions, netlist_buffers):
    """Rows per buffered input and the verdict, from the flat sessions by (mode, corner)."""
    wanted = {(mode, corner) for mode in ("func", "half") for corner in CORNERS}
    if set(sessions) != wanted:
        raise CheckError(f"flat sessions {sorted(sessions)} are not every mode and corner")
    for key, report in sessions.items():
        if len(report["buffers"]) != netlist_buffers:
            raise CheckError(f"session {key}: {len(report['buffers'])} hold buffers found, "
                             f"the block netlist has {netlist_buffers}")
        if not report["inputs"]:
            raise CheckError(f"session {key}: no input timed")
    pins = sorted(set().union(*(report["inputs"] for report in sessions.values())))
    rows, failures, untimed = [], [], []
    for pin in pins:
        entries = {key: report["inputs"].get(pin) for key, report in sessions.items()}
        buffered = max((entry["buffers"] for entry in entries.values() if entry), default=0)
        worst = {}
        for corner in CORNERS:
            figures = [entries[(mode, corner)]["without"] for mode in ("func", "half")
                       if entries[(mode, corner)] and entries[(mode, corner)]["without"] is not None]
            worst[corner] = min(figures) if figures else None
        if worst["slow"] is None and worst["fast"] is None:
            untimed.append(pin)
            continue
        if not buffered:
            continue
        padding = max((entry["padding"] for key, entry in entries.items() if entry and key[1] == "fast"), default=0.0)
        row = {"input": pin, "buffers": buffered, "padding_fast": padding,
               "slow_without": worst["slow"], "fast_without": worst["fast"]}
        if worst["slow"] is None or worst["fast"] is None:
            row["needless"] = None
            failures.append(pin)
        else:
            # A buffer that the fast corner needs is a proper hold fix, so it
            # is not held against the slow-corner check.
            row["needless"] = worst["slow"] > 0 and worst["fast"] >= 0
            if row["needless"]:
                failures.append(pin)
        rows.append(row)
    return {"check": "DR-05", "hold_buffers": netlist_buffers, "inputs": len(pins), "rows": rows,
            "failures": failures, "untimed": untimed, "passed": not failures}


def dr05(args):
    config = config_module.load(args.config)
    variant = pathlib.Path(args.variant_dir).resolve()
    views = variant / "views"
    topviews = variant / "topviews"
    top_netlist = topviews / f"{config.design}.v"
    if not top_netlist.exists():
        raise CheckError(f"missing {top_netlist}")
    instances = {name.lstrip("\\"): master for master, name in
                 re.findall(r"^\s*(" + "|".join(map(re.escape, sorted(config.masters))) + r")\s+(\\?\S+)\s*\(",
                            top_netlist.read_text(), re.M)}
    if args.instance not in instances:
        raise CheckError(f"{top_netlist}: no instance {args.instance} ({', '.join(sorted(instances)) or 'none'})")
    master = instances[args.instance]
    masters = sorted(set(instances.values()))
    netlists = [views / f"{name}.v" for name in masters] + [top_netlist]
    for path in netlists:
        if not path.exists():
            raise CheckError(f"missing {path}")
    netlist_buffers = len(HOLD_BUFFER.findall((views / f"{master}.v").read_text()))
    clock_port = config.masters[master].clock_port
    period = tomllib.loads(pathlib.Path(args.config).read_text()).get("period")
    if period is None:
        raise CheckError(f"{args.config} gives no period")
    os.environ["CLK_CORE_PERIOD"] = f"{float(period):g}"

    work = pathlib.Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    jobs = {}
    for mode in ("func", "half"):
        for corner in CORNERS:
            spefs = []
            for instance, name in sorted(instances.items()):
                spefs += [instance, views / f"{name}.{corner}.spef"]
            for path in [topviews / f"{config.design}.{corner}.spef"] + spefs[1::2]:
                if not path.exists():
                    raise CheckError(f"missing parasitics {path}")
            jobs[(mode, corner)] = {
                "kind": "hold", "mode": mode, "corner": corner, "top": config.design,
                "libs": config.liberty_files(corner), "netlists": netlists,
                "spef_top": topviews / f"{config.design}.{corner}.spef", "spef_blocks": spefs,
                "sdcs": [config.top_sdc, config.top_sdc.parent / "modes" / f"{mode}.sdc"],
                "instance": args.instance, "buffer_pattern": "hold*",
                "skip": [f"{args.instance}/{clock_port}"]}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run_session, "sta", job, work, f"dr05.{key[0]}.{key[1]}")
                   for key, job in jobs.items()}
        sessions = {key: future.result() for key, future in futures.items()}

    verdict = dr05_decide(sessions, netlist_buffers)
    verdict.update({"instance": args.instance, "master": master})
    (work / "dr05.json").write_text(json.dumps(verdict, indent=1, sort_keys=True) + "\n")
    print(dr05_text(verdict), end="")
    return 0 if verdict["passed"] else 1


def dr05_text(verdict):
    rows = verdict["rows"]
    scope = f" {verdict['instance']}" if "instance" in verdict else ""
    lines = [f"DR-05{scope}: {verdict['hold_buffers']} hold buffers in the block, "
             f"{verdict['inputs']} inputs, {len(rows)} with hold buffers on their paths"]
    if rows:
        lines.append(f"  {'input':40} {'buffers':>7} {'pad fast':>9} {'slow w/o':>9} {'fast w/o':>9}  verdict")
    for row in rows:
        slow = "-" if row["slow_without"] is None else f"{row['slow_without']:.1f}"
        fast = "-" if row["fast_without"] is None else f"{row['fast_without']:.1f}"
        state = "unjudged" if row["needless"] is None else ("needless" if row["needless"] else "needed")
        lines.append(f"  {row['input']:40} {row['buffers']:>7} {row['padding_fast']:>9.1f} {slow:>9} {fast:>9}  {state}")
    lines.append(f"  {len(verdict['untimed'])} inputs without a timed hold path")
    lines.append(f"DR-05 {'PASS' if verdict['passed'] else 'FAIL'}: {len(verdict['failures'])} buffered inputs "
                 f"whose flat hold slack without the buffers is positive at slow and not negative at fast")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(prog="dr_checks.py")
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("dr04", help="port slack of a block before and after its tree")
    ports.add_argument("--config", required=True)
    ports.add_argument("--variant-dir", required=True)
    ports.add_argument("--work", required=True, help="the tool's work folder, with demand/ and results/")
    ports.add_argument("--results", help="harvested round; default, results/ in the work folder")
    ports.add_argument("--master", default="l2slice")
    ports.add_argument("--stage", default="5_1_grt")
    ports.add_argument("--corner", default="slow")
    ports.add_argument("--session-corners", default="slow,fast", help="corners loaded, as the block flow loads them")
    ports.add_argument("--out", required=True)
    hold = commands.add_parser("dr05", help="hold buffers on a partition's inputs against flat hold slack")
    hold.add_argument("--config", required=True)
    hold.add_argument("--variant-dir", required=True)
    hold.add_argument("--instance", default="u_core0")
    hold.add_argument("--jobs", type=int, default=2)
    hold.add_argument("--out", required=True)
    parse = commands.add_parser("parse", help="read a session report and decide as the check would")
    parse.add_argument("check", choices=["dr04", "dr05"])
    parse.add_argument("case", help="folder with the session reports and case.json")
    args = parser.parse_args(argv)
    try:
        if args.command == "dr04":
            return dr04(args)
        if args.command == "dr05":
            return dr05(args)
        return decide_case(args)
    except (CheckError, config_module.ConfigError, OSError) as error:
        check = args.check if args.command == "parse" else args.command
        print(f"DR-{check[2:]} FAIL: could not be checked: {error}", file=sys.stderr)
        return 2


def decide_case(args):
    """The decision part alone, on stored session reports."""
    case = pathlib.Path(args.case)
    settings = load_json(case / "case.json", "case")
    if args.check == "dr04":
        before = parse_report((case / "before.txt").read_text(), str(case / "before.txt"))
        after = parse_report((case / "after.txt").read_text(), str(case / "after.txt"))
        verdict = dr04_decide(before, after, settings["estimate"], settings["measured"])
        print(dr04_text(verdict), end="")
    else:
        sessions = {}
        for mode in ("func", "half"):
            for corner in CORNERS:
                path = case / f"{mode}.{corner}.txt"
                if path.exists():
                    sessions[(mode, corner)] = parse_report(path.read_text(), str(path))
        verdict = dr05_decide(sessions, settings["hold_buffers"])
        print(dr05_text(verdict), end="")
    return 0 if verdict["passed"] else 1


if __name__ == "__main__":
    sys.exit(main())
