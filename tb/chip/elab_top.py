#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# elab_top.py : elaborates both chip tops and checks their clock cells
# ----------------------------------------------------------------------------
"""Elaborate both tops in yosys, simulate their clock and reset cells, and power them up.

Usage: elab_top.py [--work DIR]
"""

import argparse
import gzip
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Liberty files and Verilog models of the cells that the tops instantiate
LIBERTY = [
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
]

CELL_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

TOPS = {
    "cluster_a2": {"core": 4, "l2slice": 4, "hub": 1},
    "cluster_r": {"core": 1, "l2slice": 1, "hub": 1},
}
CELLS = ["u_div_reg", "u_div_buf", "u_clk_mux", "u_uc_clk_o_buf", "u_div_run_q0", "u_div_run_q1", "u_sync_core_q0", "u_sync_core_q1",
         "u_sync_uncore_q0", "u_sync_uncore_q1", "u_sync_core_uc_q0", "u_sync_core_uc_q1",
         "u_sync_uc_core_q0", "u_sync_uc_core_q1"]


def liberty_copies(work):
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    copies = []
    for name in LIBERTY:
        source = platform / "lib" / "NLDM" / name
        if not source.is_file():
            sys.exit(f"elab_top.py: {source} not found")
        target = work / name.removesuffix(".gz")
        if not target.is_file():
            opener = gzip.open if name.endswith(".gz") else open
            with opener(source, "rb") as handle:
                target.write_bytes(handle.read())
        copies.append(target)
    return copies


def elaborate(top, work, liberty):
    sources = [ROOT / "rtl" / "cluster_pkg.sv"]
    for folder in ("models", "core", "l2slice", "hub"):
        sources += sorted((ROOT / "rtl" / folder).glob("*.sv"))
    sources.append(ROOT / "rtl" / "top" / f"{top}.sv")

    script = [f"read_liberty -lib {path}" for path in liberty]
    script.append("read_slang -D SYNTHESIS " +
                  " ".join(f"--blackboxed-module {name}" for name in ("core", "l2slice", "hub")) +
                  f" --top {top} " + " ".join(str(path) for path in sources))
    script += [f"hierarchy -check -top {top}", "stat"]
    script_file = work / f"{top}.ys"
    script_file.write_text("\n".join(script) + "\n")

    log = work / f"{top}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script_file)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return False, "yosys failed"

    text = log.read_text()
    problems = []
    for master, count in TOPS[top].items():
        found = re.search(rf"^\s+{count}\s+{master}\s*$", text, re.M) or \
                re.search(rf"^\s+{master}\s+{count}\s*$", text, re.M)
        if not found:
            problems.append(f"expected {count} x {master}")
    netlist = work / f"{top}.names"
    subprocess.run(["yosys", "-q", "-p",
                    f"script {script_file}; select -list {top}/u_*", "-l", str(netlist)],
                   capture_output=True, text=True, timeout=600)
    names = netlist.read_text() if netlist.is_file() else ""
    for cell in CELLS:
        if f"{top}/{cell}" not in names:
            problems.append(f"instance {cell} missing")
    return not problems, "; ".join(problems) or "ok"


def master_stubs(work):
    """Port lists of the masters with empty bodies, for simulating the top alone."""
    stubs = []
    for folder, name in (("core", "core"), ("l2slice", "l2slice"), ("hub", "hub")):
        text = (ROOT / "rtl" / folder / f"{name}.sv").read_text()
        start = text.find(f"module {name}")
        end = text.find(");", start)
        if start < 0 or end < 0:
            sys.exit(f"elab_top.py: no port list found for {name}")
        stubs.append(text[start:end + 2] + "\nendmodule\n")
    path = work / "master_stubs.sv"
    path.write_text("\n".join(stubs))
    return path


def simulate(top, work, stubs, cells):
    traces = {}
    for variant, extra in (("behavioral", []), ("cells", ["-DSYNTHESIS"] + cells)):
        binary = work / f"{top}.{variant}.vvp"
        command = ["iverilog", "-g2012", "-o", str(binary)] + extra + \
                  ([] if top == "cluster_a2" else ["-DCLUSTER_R"]) + \
                  [str(ROOT / "rtl" / "cluster_pkg.sv"), str(stubs),
                   str(ROOT / "rtl" / "top" / f"{top}.sv"),
                   str(ROOT / "tb" / "chip" / "clock_reset_tb.sv")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        if result.returncode != 0:
            return False, f"{variant} build failed: {result.stderr.strip()[:400]}"
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                timeout=600)
        lines = [line for line in result.stdout.splitlines() if not line.startswith("VCD")]
        if result.returncode != 0 or "done" not in lines:
            return False, f"{variant} simulation did not finish"
        traces[variant] = [line for line in lines if "$finish" not in line]

    if traces["behavioral"] != traces["cells"]:
        for number, (left, right) in enumerate(zip(traces["behavioral"], traces["cells"])):
            if left != right:
                return False, f"cells differ from behavioral at line {number + 1}: {right}"
        return False, "cells and behavioral traces differ in length"
    return check_trace(traces["cells"])


def powerup(top, work, liberty, cells):
    """Four-state power-up in half mode: the chip port valids are 0, never X."""
    sources = [ROOT / "rtl" / "cluster_pkg.sv"]
    for folder in ("models", "core", "l2slice", "hub"):
        sources += sorted((ROOT / "rtl" / folder).glob("*.sv"))
    sources.append(ROOT / "rtl" / "top" / f"{top}.sv")

    # Icarus reads the yosys netlist, because it cannot parse every master
    netlist = work / f"{top}.powerup.v"
    script = [f"read_liberty -lib {path}" for path in liberty]
    script.append(f"read_slang -D SYNTHESIS --top {top} " + " ".join(str(path) for path in sources))
    script += [f"hierarchy -check -top {top}", "proc", "flatten", "bwmuxmap",
               f"write_verilog -noattr {netlist}"]
    script_file = work / f"{top}.powerup.ys"
    script_file.write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script_file)], capture_output=True,
                            text=True, timeout=600)
    if result.returncode != 0:
        return False, f"netlist failed: {result.stderr.strip()[:400]}"

    binary = work / f"{top}.powerup.vvp"
    command = ["iverilog", "-g2012", "-DSYNTHESIS", "-o", str(binary)] + \
              ([] if top == "cluster_a2" else ["-DCLUSTER_R"]) + cells + \
              [str(netlist), str(ROOT / "tb" / "chip" / "powerup_tb.sv")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        return False, f"build failed: {result.stderr.strip()[:400]}"
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                            timeout=600)
    passed = re.search(r"^POWERUP PASSED: (.*)$", result.stdout, re.M)
    if result.returncode != 0 or not passed:
        errors = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
        return False, "; ".join(errors[:3]) or "simulation did not finish"
    return True, f"chip port valids 0 over {passed.group(1)}"


def check_trace(lines):
    """uc_phase marks exactly the clk_core edges that are clk_uncore rising edges."""
    level = re.compile(r"^(\d+) half=(\d) pins=(\d)(\d) uncore=(\d) forwarded=(\d) phase=(\d) resets=")
    edge = re.compile(r"^(\d+) edge uncore=(\d) forwarded=(\d)$")
    previous = None
    settle = 0
    rises = []
    edges = 0
    for line in lines:
        match = level.match(line)
        if match:
            if match.group(6) != match.group(5):
                return False, f"uc_clk_o differs from the uncore clock at {match.group(1)} ns"
            previous = match
            continue
        match = edge.match(line)
        if not match or previous is None:
            continue
        if match.group(3) != match.group(2):
            return False, f"uc_clk_o differs from the uncore clock at the edge at {match.group(1)} ns"
        edges += 1
        half = previous.group(2) == "1"
        full_reset = previous.group(3) == "0" and previous.group(4) == "0"
        settle = 3 if full_reset else max(settle - 1, 0)
        if full_reset:
            rises = []
        rising = previous.group(5) == "0" and match.group(2) == "1"
        phase = previous.group(7) == "1"
        if settle:
            continue
        if phase != (rising if half else True):
            return False, f"uc_phase {int(phase)} at the edge at {match.group(1)} ns"
        if half and rising:
            time = int(match.group(1))
            if rises and rises[-1][1] and time - rises[-1][0] not in (20, 21):
                return False, f"divided clock gap before {time} ns"
            rises.append((time, True))
        elif not half:
            rises = []
    if edges < 50:
        return False, "trace too short"
    return True, "cells match behavioral, uc_phase, uc_clk_o and divided clock checked"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", type=pathlib.Path,
                        default=ROOT / "build" / "chip_rtl" / "elab")
    args = parser.parse_args()
    if not shutil.which("yosys"):
        sys.exit("elab_top.py: yosys not found on PATH")
    args.work.mkdir(parents=True, exist_ok=True)
    liberty = liberty_copies(args.work)

    if not shutil.which("iverilog"):
        sys.exit("elab_top.py: iverilog not found on PATH")
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    cells = [platform / "verilog" / "stdcell" / name for name in CELL_MODELS]
    for path in cells:
        if not path.is_file():
            sys.exit(f"elab_top.py: {path} not found")
    stubs = master_stubs(args.work)

    checks = 0
    failed = 0
    for top in TOPS:
        for kind, run in (("elaborate", lambda: elaborate(top, args.work, liberty)),
                          ("clock cells", lambda: simulate(top, args.work, stubs,
                                                           [str(path) for path in cells])),
                          ("power-up", lambda: powerup(top, args.work, liberty,
                                                       [str(path) for path in cells]))):
            ok, message = run()
            print(f"{'PASS' if ok else 'FAIL'} {top} {kind}: {message}")
            checks += 1
            failed += not ok
    print(f"{checks - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
