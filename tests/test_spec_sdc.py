# ----------------------------------------------------------------------------
# test_spec_sdc.py : written block SDCs read by OpenSTA
# ----------------------------------------------------------------------------

import re

import pytest

from conftest import EARLY, LATE, SPEC, Case, budget_of, clock_port, cluster, port, read_block, run, sta

SETUP_UNCERTAINTY = 20.0
HOLD_UNCERTAINTY = 10.0
NUMBER = r"(-?\d+(?:\.\d+)?)"


@pytest.fixture(scope="module")
def planned(tmp_path_factory):
    work = tmp_path_factory.mktemp("cluster")
    config = cluster().write(work)
    assert run("budget", "--config", config, "--work", work) == 0
    return work, budget_of(work)


def written_delays(text):
    """{(port, kind, side): value} of the set_input_delay and set_output_delay lines."""
    found = {}
    pattern = (r"^set_(input|output)_delay .*?-(max|min) (?:\[expr \{)?" + NUMBER
               + r"[^\n]*\[get_ports \{?([^\]}]+)\}?\]\s*$")
    for kind, side, value, name in re.findall(pattern, text, re.MULTILINE):
        found[(name, kind, side)] = float(value)
    return found


def sections(report):
    """Report text split at the markers that the scripts print, by marker."""
    found = {}
    for part in report.split("@@ ")[1:]:
        title, _, body = part.partition("\n")
        found[title.strip()] = body
    return found


def figure(text, label):
    match = re.search(r"^\s*" + NUMBER + r"\s+" + NUMBER + r"\s+(?:\S\s+)?" + re.escape(label), text, re.MULTILINE)
    assert match, f"no {label!r} line in:\n{text}"
    return float(match.group(1)), float(match.group(2))


def required(text):
    match = re.search(r"^\s*" + NUMBER + r"\s+data required time", text, re.MULTILINE)
    assert match, f"no data required time in:\n{text}"
    return float(match.group(1))


def edges(text):
    """Launch and capture edge times of the master's clock in a full_clock_expanded path."""
    found = [float(value) for value in re.findall(r"^\s*-?[\d.]+\s+" + NUMBER + r"\s+clock clk \(rise edge\)",
                                                  text, re.MULTILINE)]
    assert len(found) == 2, text
    return found


# ----------------------------------------------------------------------------
# DR-03: merged SDC over modes
# ----------------------------------------------------------------------------

def merge_case():
    # Clock pins at 450 ps with 200 ps insertion, 100 ps of flight and 300 + 300 ps of demand.
    # func (1000 ps): (1000 - 65 - 20) / 1.05 - 100 = 771.4 ps, 385.7 each, 1000 - 20 - 405.0 = 575 outside.
    # half (2000 ps): 1723.8 ps, 861.9 each, 2000 - 20 - 905.0 = 1075 outside.
    case = Case({"func": {"clk_core": 1000.0, "clk_uncore": 1000.0},
                 "half": {"clk_core": 1000.0, "clk_uncore": 2000.0}})
    case.master("l2slice", {"slow": 200.0, "fast": 120.0},
                {"clk": clock_port(), "fwd_o": port("output", "register", (300.0, 40.0), (150.0, 20.0))})
    case.master("hub", {"slow": 200.0, "fast": 120.0},
                {"clk": clock_port(), "fwd_i": port("input", "register", (300.0, 10.0), (150.0, 5.0))})
    case.instance("u_slice0", "l2slice", "clk_uncore", (450.0, 450.0), (270.0, 270.0))
    case.instance("u_hub", "hub", "clk_uncore", (450.0, 450.0), (270.0, 270.0))
    case.net("fwd", "u_slice0/fwd_o", ["u_hub/fwd_i"], (100.0, 80.0), (50.0, 40.0))
    return case


def test_merge_case(tmp_path):
    config = merge_case().write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    folder = tmp_path / "round0" / "sdc"
    func = (folder / "l2slice.func.sdc").read_text()
    half = (folder / "l2slice.half.sdc").read_text()
    merged = (folder / "l2slice.sdc").read_text()
    assert written_delays(func)[("fwd_o", "output", "max")] == pytest.approx(575.0, abs=0.1)
    assert written_delays(half)[("fwd_o", "output", "max")] == pytest.approx(1075.0, abs=0.1)
    assert re.search(r"create_clock .*-period 1000\.0 ", merged)
    assert written_delays(merged)[("fwd_o", "output", "max")] == pytest.approx(575.0, abs=0.1)

    # no merged delay leaves a block less than its least achieved delay
    for master, demand in (("l2slice", {"fwd_o": 300.0}), ("hub", {"fwd_i": 300.0})):
        text = (folder / f"{master}.sdc").read_text()
        for (name, kind, side), value in written_delays(text).items():
            if side == "max":
                assert 1000.0 - SETUP_UNCERTAINTY - value >= LATE * demand[name] - 0.1

    # OpenSTA sees 575 ps outside and 405 ps inside, against the 1000 ps clock
    report = sta(tmp_path, [f"read_verilog {SPEC / 'slice_output.v'}", "link_design l2slice", f"read_sdc {folder / 'l2slice.sdc'}",
                            "report_checks -to [get_ports fwd_o] -format full_clock_expanded"])
    assert required(report) == pytest.approx(405.0, abs=0.1)
    assert edges(report)[1] == 1000.0


# ----------------------------------------------------------------------------
# DR-09: phase folded into the values
# ----------------------------------------------------------------------------

def shifted_cluster(offset):
    case = cluster()
    for corner in ("slow", "fast"):
        for mode in case.clocks:
            entry = case.latency["u_core0/clk"][mode][corner]
            entry["early"] += offset
            entry["late"] += offset
    return case


@pytest.mark.parametrize("offset", [-40.0, 0.0, 40.0])
def test_phase_offsets(tmp_path, offset):
    config = shifted_cluster(offset).write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    text = (tmp_path / "round0" / "sdc" / "core.half.sdc").read_text()
    assert len(re.findall(r"^create_clock ", text, re.MULTILINE)) == 1
    assert re.search(r"^create_clock -name clk -period 800\.0 -waveform \{0\.0 400\.0\} \[get_ports clk\]", text,
                     re.MULTILINE)
    report = sections(sta(tmp_path, read_block("core") + [
        f"read_sdc {tmp_path / 'round0' / 'sdc' / 'core.half.sdc'}",
        "puts {@@ rsp_i max}", "report_checks -from [get_ports rsp_i] -format full_clock_expanded",
        "puts {@@ rsp_i min}", "report_checks -path_delay min -from [get_ports rsp_i] -format full_clock_expanded",
        "puts {@@ req_o max}", "report_checks -to [get_ports req_o] -format full_clock_expanded",
        "puts {@@ req_o min}", "report_checks -path_delay min -to [get_ports req_o] -format full_clock_expanded"]))

    # the uncore-to-core and core-to-uncore crossings keep one core period and a zero hold relation
    for name in ("rsp_i", "req_o"):
        launch, capture = edges(report[f"{name} max"])
        assert capture - launch == 800.0
        launch, capture = edges(report[f"{name} min"])
        assert capture - launch == 0.0

    # and the block keeps exactly its budget inside that relation
    ports = budget["ports"]["core"]
    inside = 800.0 - SETUP_UNCERTAINTY - figure(report["rsp_i max"], "input external delay")[0]
    assert inside == pytest.approx(LATE * ports["rsp_i"]["half"]["setup"]["share"], abs=0.15)
    assert required(report["req_o max"]) == pytest.approx(LATE * ports["req_o"]["half"]["setup"]["share"], abs=0.15)
    assert required(report["req_o min"]) == pytest.approx(EARLY * ports["req_o"]["half"]["hold"]["share"], abs=0.15)


# ----------------------------------------------------------------------------
# DR-18: every port of a half-mode SDC is timed
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("master", ["core", "l2slice", "hub"])
def test_half_mode_ports_are_timed(planned, tmp_path, master):
    work, _ = planned
    sdc = work / "round0" / "sdc" / f"{master}.half.sdc"
    names = sorted({(name, kind) for name, kind, _ in written_delays(sdc.read_text())})
    assert names, f"{sdc.name} writes no port delay"
    lines = read_block(master) + [f"read_sdc {sdc}"]
    for name, kind in names:
        option = "-from" if kind == "input" else "-to"
        for delay in ("max", "min"):
            lines += [f"puts {{@@ {name} {delay}}}",
                      f"report_checks -path_delay {delay} {option} [get_ports {{{name}}}] -format end"]
    report = sections(sta(tmp_path, lines))
    for name, _ in names:
        for delay in ("max", "min"):
            body = report[f"{name} {delay}"]
            endpoint = r"^\S+ \(\w+\)\s+" + NUMBER + r"\s+" + NUMBER + r"\s+" + NUMBER + r" \((MET|VIOLATED)\)"
            assert re.search(endpoint, body, re.MULTILINE), f"{master} {name} {delay} is untimed:\n{body}"


# ----------------------------------------------------------------------------
# Budgeted arrival and required times at both corners and in both modes
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("corner", ["slow", "fast"])
@pytest.mark.parametrize("mode", ["func", "half"])
@pytest.mark.parametrize("master", ["core", "l2slice"])
def test_block_sees_its_budget(planned, tmp_path, master, mode, corner):
    work, budget = planned
    period = {"core": 800.0, "l2slice": 800.0 if mode == "func" else 1600.0}[master]
    inputs = {"core": ["rsp_i", "uc_phase_i", "rst_ni"], "l2slice": ["req_i", "rst_ni"]}[master]
    outputs = {"core": ["req_o"], "l2slice": ["rsp_o"]}[master]
    lines = read_block(master) + [f"read_sdc {work / 'round0' / 'sdc' / f'{master}.{mode}.sdc'}"]
    for name in inputs:
        lines += [f"puts {{@@ {name} max}}", f"report_checks -from [get_ports {name}] -format full_clock_expanded",
                  f"puts {{@@ {name} min}}",
                  f"report_checks -path_delay min -from [get_ports {name}] -format full_clock_expanded"]
    for name in outputs:
        lines += [f"puts {{@@ {name} max}}", f"report_checks -to [get_ports {name}] -format full_clock_expanded",
                  f"puts {{@@ {name} min}}",
                  f"report_checks -path_delay min -to [get_ports {name}] -format full_clock_expanded"]
    report = sections(sta(tmp_path, lines, corner))

    ports = budget["ports"][master]
    for name in inputs:
        setup = ports[name][mode]["setup"]["share"]
        hold = ports[name][mode]["hold"]["share"]
        arrival = figure(report[f"{name} max"], "input external delay")[1]
        assert arrival == pytest.approx(period - SETUP_UNCERTAINTY - LATE * setup, abs=0.15), name
        arrival = figure(report[f"{name} min"], "input external delay")[1]
        assert arrival == pytest.approx(HOLD_UNCERTAINTY - EARLY * hold, abs=0.15), name
    for name in outputs:
        setup = ports[name][mode]["setup"]["share"]
        hold = ports[name][mode]["hold"]["share"]
        assert required(report[f"{name} max"]) == pytest.approx(LATE * setup, abs=0.15), name
        assert required(report[f"{name} min"]) == pytest.approx(EARLY * hold, abs=0.15), name


# ----------------------------------------------------------------------------
# Each SDC stands alone
# ----------------------------------------------------------------------------

def test_each_sdc_stands_alone(planned, tmp_path):
    work, _ = planned
    files = sorted((work / "round0" / "sdc").glob("*.sdc"))
    assert len(files) == 9
    for sdc in files:
        text = sdc.read_text()
        assert not re.search(r"^\s*(source|read_sdc|include)\b", text, re.MULTILINE), sdc.name
        assert not re.search(r"(?<![\w.])/(tmp|root|home|work|opt)/", text), sdc.name
        master = sdc.name.split(".")[0]

        # the merged file is also read the way the flow reads it once the clock tree is built
        settings = [[]] if sdc.name.count(".") == 2 else [[], ["set clock_tree_built 1"]]
        for extra in settings:
            report = sections(sta(tmp_path, read_block(master) + extra + [
                f"read_sdc {sdc}", "puts {@@ clocks}", "report_clock_properties",
                "puts \"@@ reference\n$reference\"", "puts {@@ checks}", "report_checks -format end"]))
            assert re.search(r"^clk\s", report["clocks"], re.MULTILINE), f"{sdc.name}: no clock clk\n{report['clocks']}"
            assert ("-reference_pin" in report["reference"]) == bool(extra), report["reference"]
            assert re.search(r"\((MET|VIOLATED)\)", report["checks"]), report["checks"]
