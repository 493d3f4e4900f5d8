#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_chip.py : builds and runs the whole-chip tests
# ----------------------------------------------------------------------------
"""Build the chip testbench with Verilator and run every chip test in both modes.

Usage: run_chip.py [--arrangement a2|r] [--jobs N] [--only NAME] [--seed N] [--seeds N]
"""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
PROGRAMS = ROOT / "tests" / "cases" / "programs"

# name, program, extra plusargs
TESTS = [
    ("basic",        "chip_basic", []),
    ("cross",        "chip_cross", []),
    ("core_reset",   "chip_basic", ["+reset=core"]),
    ("uncore_reset", "chip_basic", ["+reset=uncore"]),
    ("late_reply",   "chip_basic", ["+reset=uncore", "+late_reply"]),
    ("chip_reset",   "chip_basic", ["+reset=chip"]),
]
MODES = {"func": 0, "half": 1}

BUILD_TIMEOUT = 900
RUN_TIMEOUT = 300


def rtl_sources(arrangement):
    files = [ROOT / "rtl" / "cluster_pkg.sv"]
    for folder in ("models", "core", "l2slice", "hub"):
        found = sorted((ROOT / "rtl" / folder).glob("*.sv"))
        if not found:
            sys.exit(f"run_chip.py: no sources in rtl/{folder}")
        files += found
    files.append(ROOT / "rtl" / "top" / f"cluster_{arrangement}.sv")
    files += [ROOT / "tb" / "chip" / name for name in
              ("chip_mem_model.sv", "chip_io_model.sv", "chip_tb.sv")]
    return files


def build(arrangement, work, jobs):
    verilator = shutil.which("verilator")
    if not verilator:
        sys.exit("run_chip.py: verilator not found on PATH")
    command = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "chip_tb",
               "-j", str(jobs), "--Mdir", str(work / "obj"), "-o", "chip_tb",
               "-O2", "--x-assign", "unique", "--x-initial", "unique"]
    if arrangement == "r":
        command.append("-DCLUSTER_R")
    command += [str(path) for path in rtl_sources(arrangement)]
    log = work / "build.log"
    with log.open("w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            sys.exit(f"run_chip.py: build timed out, see {log}")
    if result.returncode != 0:
        sys.stderr.write(log.read_text()[-4000:])
        sys.exit(f"run_chip.py: build failed, see {log}")
    return work / "obj" / "chip_tb"


def assemble(program, work):
    source = PROGRAMS / f"{program}.S"
    hex_file = work / f"{program}.hex"
    subprocess.run([sys.executable, str(ROOT / "tb" / "asm.py"), str(source), str(hex_file),
                    "--work", str(work)], check=True)

    # Expectations from the '#@' lines of the source
    lines = []
    for number, text in enumerate(source.read_text().splitlines(), 1):
        if not text.startswith("#@"):
            continue
        fields = text[2:].split()
        if fields[0] == "io" and len(fields) >= 3:
            lines += [f"io {fields[1]} {value[2:]}" for value in fields[2:]]
        elif fields[0] == "tohost" and len(fields) == 3:
            lines.append(f"tohost {fields[1]} {fields[2][2:]}")
        elif fields[0] == "cross" and len(fields) == 3:
            lines.append(f"cross {int(fields[1])} {int(fields[2], 16):x}")
        else:
            sys.exit(f"run_chip.py: {source.name}:{number}: unparsed expectation '{text}'")
    if not any(line.startswith("tohost") for line in lines):
        sys.exit(f"run_chip.py: {source.name} states no tohost value")
    expect = work / f"{program}.expect"
    expect.write_text("\n".join(lines) + "\n")
    return hex_file, expect


def run_one(binary, name, program_files, plusargs, mode, seed, work):
    hex_file, expect = program_files
    label = f"{name}.{mode}.{seed}"
    command = [str(binary), f"+hex={hex_file}", f"+expect={expect}", f"+test={label}",
               f"+half={MODES[mode]}", f"+verilator+seed+{seed}",
               "+verilator+rand+reset+2"] + plusargs
    log = work / f"{label}.log"
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") + "\nwall-clock time-out\n"
        code = -1
    log.write_text(output)
    passed = code == 0 and re.search(rf"^TEST {re.escape(label)} PASSED$", output, re.M)
    return label, bool(passed), time.time() - start, log, output


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--arrangement", choices=("a2", "r"), default="a2")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", action="append", help="run only this test (repeatable)")
    parser.add_argument("--seed", type=int, default=1, help="first random seed")
    parser.add_argument("--seeds", type=int, default=10, help="seeds per test and mode")
    parser.add_argument("--work", type=pathlib.Path, default=None)
    args = parser.parse_args()

    work = args.work or ROOT / "build" / "chip_rtl" / f"cluster_{args.arrangement}"
    work.mkdir(parents=True, exist_ok=True)

    tests = [test for test in TESTS if not args.only or test[0] in args.only]
    if not tests:
        sys.exit("run_chip.py: no test selected")

    start = time.time()
    binary = build(args.arrangement, work, args.jobs)
    print(f"build: {time.time() - start:.0f} s")
    programs = {program: assemble(program, work) for _, program, _ in tests}

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, binary, name, programs[program], plusargs, mode,
                               seed, work)
                   for name, program, plusargs in tests for mode in MODES
                   for seed in range(args.seed, args.seed + args.seeds)]
        for future in futures:
            label, ok, seconds, log, output = future.result()
            if ok:
                passed += 1
                print(f"PASS {label} ({seconds:.1f} s)")
            else:
                failed += 1
                print(f"FAIL {label} ({seconds:.1f} s), see {log}")
                for line in output.splitlines():
                    if line.startswith("ERROR") or "time-out" in line:
                        print(f"    {line}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
