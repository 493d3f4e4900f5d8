#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py : plants each table fault in a copy and runs its check
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import pathlib
import shutil
import signal
import subprocess
import sys
import tempfile
import time
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import draw  # noqa: E402

# Inherited settings that would point a bench at another tree's build
CLEARED_VARIABLES = ("BUILD", "ROOT", "RTL", "SIM_DIR", "HEX_DIR", "MAKEFLAGS", "MFLAGS", "MAKELEVEL")


class RunError(Exception):
    pass


# ============================================================================
# Copy and plant
# ============================================================================

def copy_tree(root, files, work):
    copy = pathlib.Path(tempfile.mkdtemp(prefix="tree.", dir=work))
    for name in files:
        source = root / name
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_symlink():
            target.symlink_to(os.readlink(source))
        else:
            shutil.copy2(source, target)
    return copy


def plant(copy, row):
    """Put the row's mutant in place of its line, wherever the line now stands."""
    path = copy / row["file"]
    if not path.is_file():
        raise RunError(f"{row['file']} is no longer in the tree")
    lines = path.read_text().splitlines(keepends=True)
    wanted = row["line"].strip()
    found = [index for index, text in enumerate(lines) if text.strip() == wanted]
    if row["occurrence"] >= len(found):
        raise RunError(f"line gone from {row['file']} (occurrence {row['occurrence']} of "
                       f"'{wanted}', {len(found)} found); edit the row to follow the line, "
                       f"or remove it if its logic was deleted")
    index = found[row["occurrence"]]
    original = lines[index]
    ending = original[len(original.rstrip("\r\n")):]
    indent = original[:len(original) - len(original.lstrip())]
    mutant = row["mutant"].strip()
    lines[index] = (indent + mutant if mutant else "") + ending
    if lines[index] == original:
        raise RunError("the mutant is the same as the line")
    path.write_text("".join(lines))
    return index + 1


# ============================================================================
# Checks
# ============================================================================

def run_command(command, copy, timeout, log):
    environment = {name: value for name, value in os.environ.items() if name not in CLEARED_VARIABLES}
    environment["PWD"] = str(copy)
    environment["PYTHONPATH"] = os.pathsep.join(
        [str(copy)] + ([environment["PYTHONPATH"]] if environment.get("PYTHONPATH") else []))
    log.write(f"$ {command}\n")
    log.flush()
    process = subprocess.Popen(["bash", "-c", command], cwd=copy, env=environment, stdout=log,
                               stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, start_new_session=True)
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        log.write(f"\n# time-out after {timeout} s\n")
        return None
    log.write(f"\n# exit {code}\n")
    return code


def run_check(check, copy, path, log):
    """Returns (result, detail): caught, survived, unbuilt or error."""
    def expand(text):
        return text.replace("{root}", str(copy)).replace("{file}", path)

    timeout = check["timeout"]
    if check.get("build") and (path or "{file}" not in check["build"]):
        build_timeout = check.get("build_timeout", timeout)
        code = run_command(expand(check["build"]), copy, build_timeout, log)
        if code is None:
            return "error", f"build timed out after {build_timeout} s"
        if code != 0:
            return "unbuilt", f"build failed (exit {code})" + ("; remove the row" if path else "")
    code = run_command(expand(check["command"]), copy, timeout, log)
    if code is None:
        if check.get("hang"):
            return "caught", f"simulation hung past {timeout} s"
        return "error", f"check timed out after {timeout} s"
    if code in (126, 127) or code < 0:
        return "error", f"check could not run (exit {code})"
    if code != 0:
        return "caught", f"check failed (exit {code})"
    return "survived", "check passed"


def run_row(row, check, root, files, work, keep):
    started = time.monotonic()
    logs = work / "logs"
    log_path = logs / f"{row['id']}.log"
    copy = None
    try:
        with log_path.open("w") as log:
            log.write(f"# {row['id']} {row['file']} {row['operator']}\n# - {row['line'].strip()}\n"
                      f"# + {row['mutant'].strip() or '(deleted)'}\n")
            copy = copy_tree(root, files, work)
            number = plant(copy, row)
            log.write(f"# planted at line {number} in {copy}\n")
            log.flush()
            result, detail = run_check(check, copy, row["file"], log)
            detail = f"line {number}, {detail}"
    except RunError as error:
        result, detail = "error", str(error)
    except OSError as error:
        result, detail = "error", f"{type(error).__name__}: {error}"
    finally:
        if copy is not None and not keep:
            shutil.rmtree(copy, ignore_errors=True)
    return {"id": row["id"], "result": result, "seconds": time.monotonic() - started,
            "detail": detail, "log": str(log_path)}


def run_baseline(number, check, root, files, work, keep):
    """The check must pass on the unmutated tree, or no mutant can be judged."""
    started = time.monotonic()
    copy = copy_tree(root, files, work)
    log_path = work / "logs" / f"baseline{number}.log"
    try:
        with log_path.open("w") as log:
            result, detail = run_check(check, copy, "", log)
    finally:
        if not keep:
            shutil.rmtree(copy, ignore_errors=True)
    return result, detail, time.monotonic() - started, str(log_path)


# ============================================================================
# Report
# ============================================================================

def print_table(rows, results):
    print(f"{'id':<6s} {'file':<32s} {'operator':<11s} {'result':<11s} {'time':>7s}  detail")
    for row in rows:
        outcome = results.get(row["id"])
        if row["status"] == "equivalent":
            print(f"{row['id']:<6s} {row['file']:<32s} {row['operator']:<11s} {'equivalent':<11s} "
                  f"{'':>7s}  {row['note']}")
        elif outcome:
            print(f"{row['id']:<6s} {row['file']:<32s} {row['operator']:<11s} {outcome['result']:<11s} "
                  f"{outcome['seconds']:6.1f}s  {outcome['detail']}")


def write_results(path, rows, results):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w") as handle:
        handle.write("id\tfile\toperator\tresult\tseconds\tdetail\n")
        for row in rows:
            outcome = results.get(row["id"])
            if row["status"] == "equivalent":
                handle.write(f"{row['id']}\t{row['file']}\t{row['operator']}\tequivalent\t\t"
                             f"{draw.escape(row['note'])}\n")
            elif outcome:
                handle.write(f"{row['id']}\t{row['file']}\t{row['operator']}\t{outcome['result']}\t"
                             f"{outcome['seconds']:.1f}\t{draw.escape(outcome['detail'])}\n")


def main(argv=None):
    here = pathlib.Path(__file__).resolve().parent
    parser = argparse.ArgumentParser(description="Run every live row of the mutant table.")
    parser.add_argument("--table", default=str(here / "table.tsv"))
    parser.add_argument("--checks", default=str(here / "checks.toml"))
    parser.add_argument("--root", default=str(here.parents[1]))
    parser.add_argument("--work", help="scratch folder (default ROOT/build/mutants)")
    parser.add_argument("--id", action="append", default=[], help="run this row only (repeatable)")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--untracked", action="store_true", help="copy untracked files too")
    parser.add_argument("--no-baseline", action="store_true", help="skip the checks' runs on the clean tree")
    parser.add_argument("--keep", action="store_true", help="keep the mutated copies")
    parser.add_argument("--min-rows", type=int, default=3, help="live rows that a whole run needs")
    arguments = parser.parse_args(argv)

    root = pathlib.Path(arguments.root).resolve()
    work = pathlib.Path(arguments.work).resolve() if arguments.work else root / "build" / "mutants"
    (work / "logs").mkdir(parents=True, exist_ok=True)

    # Table and checks
    try:
        rows = draw.read_table(arguments.table)
        checks = draw.read_checks(arguments.checks)
        files = draw.tree_files(root, arguments.untracked)
    except (draw.DrawError, OSError, tomllib.TOMLDecodeError, subprocess.CalledProcessError) as error:
        print(f"run: {error}", file=sys.stderr)
        print("0 passed, 1 failed")
        return 1
    if not rows:
        print(f"run: no rows in {arguments.table}", file=sys.stderr)
        print("0 passed, 1 failed")
        return 1
    if arguments.id:
        unknown = sorted(set(arguments.id) - {row["id"] for row in rows})
        if unknown:
            print(f"run: no row {', '.join(unknown)} in the table", file=sys.stderr)
            print("0 passed, 1 failed")
            return 1
        rows = [row for row in rows if row["id"] in arguments.id]

    results = {}
    live = []
    for row in rows:
        if row["status"] == "equivalent":
            if not row["note"].strip():
                results[row["id"]] = {"id": row["id"], "result": "error", "seconds": 0.0,
                                      "detail": "equivalent without a note showing why"}
            continue
        check = draw.check_for(row["file"], checks)
        if check is None:
            results[row["id"]] = {"id": row["id"], "result": "error", "seconds": 0.0,
                                  "detail": f"no check in {arguments.checks} for {row['file']}"}
            continue
        live.append((row, check))

    # A whole run needs enough faults, one of them in constraints or flow settings
    if not arguments.id:
        settings = [row for row, _ in live if draw.matches(row["file"], draw.SETTINGS_GLOBS)]
        if len(live) < arguments.min_rows or not settings:
            print(f"run: the table holds {len(live)} live rows, {len(settings)} of them in constraints "
                  f"or flow settings; at least {arguments.min_rows} and one are needed", file=sys.stderr)
            print(f"0 passed, {max(1, len(live))} failed")
            return 1

    # Baselines, one for each check in use
    baselines_ok = True
    if not arguments.no_baseline:
        used = []
        for _, check in live:
            if check not in used:
                used.append(check)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = [(check, pool.submit(run_baseline, checks.index(check) + 1, check, root, files,
                                           work, arguments.keep))
                       for check in used]
            for check, future in futures:
                result, detail, seconds, log = future.result()
                passed = result == "survived"
                print(f"baseline {'ok  ' if passed else 'FAIL'} {seconds:6.1f}s  {check['command']}"
                      + ("" if passed else f"  ({detail}, see {log})"))
                baselines_ok = baselines_ok and passed
        if not baselines_ok:
            print("run: a check fails on the clean tree, so no mutant can be judged", file=sys.stderr)
            print(f"0 passed, {len(live) + len(results)} failed")
            return 1

    # Mutants
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {pool.submit(run_row, row, check, root, files, work, arguments.keep): row["id"]
                   for row, check in live}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    print_table(rows, results)
    write_results(work / "results.tsv", rows, results)
    passed = sum(1 for outcome in results.values() if outcome["result"] == "caught")
    failed = len(results) - passed
    for outcome in results.values():
        if outcome["result"] != "caught" and outcome.get("log"):
            print(f"{outcome['id']}: {outcome['result']}, log {outcome['log']}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
