# ----------------------------------------------------------------------------
# test_spec_reference_corners.py : reference skew with one or two corners
# ----------------------------------------------------------------------------

import re
import shutil
import subprocess

import pytest

from conftest import EARLY, LATE, SPEC, budget_of, cluster, liberty_files, run, sta

TREE = SPEC / "l2slice_tree.v"
REGISTERS = ["u_req_reg", "u_keep_a", "u_rsp_reg", "u_keep_b"]
INPUTS = ["req_i", "rst_ni"]
ARC = "through:req_i>fwd_o"
PERIOD = 800.0
SETUP_UNCERTAINTY = 20.0
HOLD_UNCERTAINTY = 10.0
ROUNDING = 0.2
NUMBER = r"(-?\d+(?:\.\d+)?)"


@pytest.fixture(scope="module")
def written(tmp_path_factory):
    work = tmp_path_factory.mktemp("cluster")
    config = cluster().write(work)
    assert run("budget", "--config", config, "--work", work) == 0
    return work / "round0" / "sdc" / "l2slice.func.sdc", budget_of(work)["ports"]["l2slice"]


# ----------------------------------------------------------------------------
# OpenSTA sessions
# ----------------------------------------------------------------------------

def both_corners(folder, lines):
    """Run OpenSTA with the slow and fast kit Liberty loaded as two corners; return stdout."""
    program = shutil.which("sta")
    assert program, "OpenSTA (sta) is not on PATH"
    header = ["define_corners slow fast"]
    for corner in ("slow", "fast"):
        header += [f"read_liberty -corner {corner} {path}" for path in liberty_files(corner)]
    script = folder / "check_both.tcl"
    script.write_text("\n".join(header + list(lines) + [""]))
    result = subprocess.run([program, "-no_init", "-exit", str(script)], capture_output=True, text=True,
                            timeout=120)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]

    # The kit's FF SIMPLE Liberty lacks a few XOR and half-adder arcs that SS has. Those
    # mismatch warnings are let through unless they name a cell of the tree netlist.
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", TREE.read_text(), re.MULTILINE))
    problems = []
    for line in (result.stdout + result.stderr).splitlines():
        if not re.match(r"\s*(Error|Warning)\b", line) or "timing group from output port" in line:
            continue
        mismatch = re.match(r"Warning 1111: cell \S+/(\w+) .* not found in cell", line)
        if mismatch and mismatch.group(1) not in used:
            continue
        problems.append(line)
    assert not problems, "\n".join(problems)
    return result.stdout


def script(sdc, corners):
    """Read the tree netlist and the SDC as built, then report arrivals and port and arc delays."""
    lines = [f"read_verilog {TREE}", "link_design l2slice", "set clock_tree_built 1", f"read_sdc {sdc}",
             "puts \"@@ variables\n$skew $hold_skew\""]

    # every register's launch arrival, late and early, at each corner
    for corner in corners:
        option = f"-corner {corner} " if len(corners) > 1 else ""
        for register in REGISTERS:
            lines += [f"puts {{@@ {corner} {register} max}}",
                      f"report_checks {option}-from [get_pins {register}/CLK] -format full_clock_expanded",
                      f"puts {{@@ {corner} {register} min}}",
                      f"report_checks {option}-path_delay min -from [get_pins {register}/CLK] "
                      "-format full_clock_expanded"]

    for name in INPUTS:
        lines += [f"puts {{@@ {name} max}}", f"report_checks -from [get_ports {name}] -format full_clock_expanded",
                  f"puts {{@@ {name} min}}",
                  f"report_checks -path_delay min -from [get_ports {name}] -format full_clock_expanded"]
    lines += ["puts {@@ arc max}", "report_checks -from [get_ports req_i] -to [get_ports fwd_o]",
              "puts {@@ arc min}", "report_checks -path_delay min -from [get_ports req_i] -to [get_ports fwd_o]"]
    return lines


def sections(report):
    found = {}
    for part in report.split("@@ ")[1:]:
        title, _, body = part.partition("\n")
        found[title.strip()] = body
    return found


def clock_arrival(text, register):
    match = re.search(r"^\s*" + NUMBER + r"\s+" + NUMBER + r" \^ " + re.escape(register) + r"/CLK ", text, re.MULTILINE)
    assert match, f"no clock arrival at {register}/CLK in:\n{text}"
    return float(match.group(2))


def external(text):
    """Reference pin and increment of the input external delay line."""
    match = re.search(r"^\s*\S+\s+\S+ [\^v] (\S+) \(\S+\)\n\s*" + NUMBER + r"\s+" + NUMBER
                      + r" [\^v] input external delay", text, re.MULTILINE)
    assert match, f"no input external delay after a clock pin in:\n{text}"
    return match.group(1), float(match.group(2))


def bound(text, label):
    match = re.search(r"^\s*" + NUMBER + r"\s+" + NUMBER + r"\s+" + label + r"\s*$", text, re.MULTILINE)
    assert match, f"no {label} line in:\n{text}"
    return float(match.group(1))


# ----------------------------------------------------------------------------
# Figures measured on the tree
# ----------------------------------------------------------------------------

def arrivals(report, corners):
    """{corner: {register: (late, early)}} from the launch side of each register's paths."""
    return {corner: {register: (clock_arrival(report[f"{corner} {register} max"], register),
                                clock_arrival(report[f"{corner} {register} min"], register))
                     for register in REGISTERS}
            for corner in corners}


def reference(measured, setup_corner):
    means = {register: (late + early) / 2 for register, (late, early) in measured[setup_corner].items()}
    mean = sum(means.values()) / len(means)
    return sorted(REGISTERS, key=lambda register: abs(means[register] - mean))


def table(ports):
    """Written -max and -min before the tree, by port, and the arc's two bounds."""
    values = {}
    for name in INPUTS:
        entry = ports[name]["func"]
        values[name] = (PERIOD - SETUP_UNCERTAINTY - LATE * entry["setup"]["share"],
                        HOLD_UNCERTAINTY - EARLY * entry["hold"]["share"])

    # fwd_o has through arcs only, so its own delays are 0
    arc = ports[ARC]["func"]
    values[ARC] = (LATE * arc["setup"]["share"] + SETUP_UNCERTAINTY + values["req_i"][0],
                   EARLY * arc["hold"]["share"] - HOLD_UNCERTAINTY + values["req_i"][1])
    return values


def check(report, ports, measured, setup_corner, hold_corner):
    ranked = reference(measured, setup_corner)
    late, early = measured[setup_corner][ranked[0]]
    hold_late, hold_early = measured[hold_corner][ranked[0]]
    values = table(ports)

    skew, hold_skew = (float(value) for value in report["variables"].split()[:2])
    assert skew == pytest.approx(late - early, abs=0.01)
    assert hold_skew == pytest.approx(hold_late - hold_early, abs=0.01)

    for name in INPUTS:
        pin, delay = external(report[f"{name} max"])
        assert pin == f"{ranked[0]}/CLK", name
        assert delay == pytest.approx(values[name][0] - (late - early), abs=ROUNDING), name
        pin, delay = external(report[f"{name} min"])
        assert pin == f"{ranked[0]}/CLK", name
        assert delay == pytest.approx(values[name][1] + (hold_late - hold_early), abs=ROUNDING), name

    assert bound(report["arc max"], "max_delay") == pytest.approx(values[ARC][0] + early, abs=ROUNDING)
    assert bound(report["arc min"], "min_delay") == pytest.approx(values[ARC][1] + hold_late, abs=ROUNDING)


# ----------------------------------------------------------------------------
# Two corners in one session
# ----------------------------------------------------------------------------

def test_two_corners(written, tmp_path):
    sdc, ports = written
    report = sections(both_corners(tmp_path, script(sdc, ["slow", "fast"])))
    measured = arrivals(report, ["slow", "fast"])

    # SS is the corner where the clock arrives latest, FF where it arrives earliest
    assert max(late for late, _ in measured["slow"].values()) > max(late for late, _ in measured["fast"].values())
    assert min(early for _, early in measured["fast"].values()) < min(early for _, early in measured["slow"].values())

    # one register is clearly nearest the mean, and it is neither the earliest nor the latest
    means = {register: (late + early) / 2 for register, (late, early) in measured["slow"].items()}
    ranked = reference(measured, "slow")
    mean = sum(means.values()) / len(means)
    assert abs(means[ranked[1]] - mean) - abs(means[ranked[0]] - mean) > 10.0
    assert ranked[0] == "u_rsp_reg"

    # a skew taken across corners would differ from either corner's own by tens of ps
    late, early = measured["slow"]["u_rsp_reg"]
    hold_late, hold_early = measured["fast"]["u_rsp_reg"]
    assert (late - hold_early) - (late - early) > 20.0
    assert (late - early) - (hold_late - hold_early) > 3.0

    check(report, ports, measured, "slow", "fast")


# ----------------------------------------------------------------------------
# One corner alone
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("corner", ["slow", "fast"])
def test_one_corner(written, tmp_path, corner):
    sdc, ports = written
    report = sections(sta(tmp_path, script(sdc, [corner]), corner))
    measured = arrivals(report, [corner])
    check(report, ports, measured, corner, corner)
