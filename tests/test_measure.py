# ----------------------------------------------------------------------------
# test_measure.py : export, demand and harvest on the four-partition case
# ----------------------------------------------------------------------------

import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from anglerfish import config as config_module  # noqa: E402
from anglerfish import measure  # noqa: E402

CASE = ROOT / "tests" / "cases" / "tcl"
BUILD = ROOT / "build" / "tool_tcl"
MODES = ("func", "half")

# A hung session fails its test instead of stalling the run
os.environ.setdefault("ANGLERFISH_TIMEOUT", "300")


# ================================================================ set-up =====

@pytest.fixture(scope="session")
def case():
    for tool in ("openroad", "sta", "yosys"):
        assert shutil.which(tool), f"{tool} is not on PATH, so the measurement checks cannot run"
    subprocess.run([sys.executable, str(CASE / "build.py")], check=True, timeout=900)
    return config_module.load(CASE / "case.toml")


def timer(tool, script, tmp_path):
    """Run a Tcl script in a fresh session and return what it printed."""
    path = tmp_path / f"check_{tool}.tcl"
    path.write_text(script)
    command = [tool, "-no_init", "-no_splash", "-exit", str(path)]
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    return result.stdout


def libraries(config, corner, views=False):
    files = [str(path) for path in config.liberty_files(corner)]
    if views:
        files += [str(BUILD / "views" / f"{master}.{corner}.lib") for master in ("alpha", "beta")]
    return "".join(f"read_liberty {path}\n" for path in files)


def report_value(text, label, last=False):
    """The time column of a report_checks line whose description starts with label."""
    pattern = rf"^\s*(?:-?[\d.]+\s+)?(-?[\d.]+)\s+(?:[\^v]\s+)?{re.escape(label)}"
    values = [float(match.group(1)) for match in re.finditer(pattern, text, re.M)]
    assert values, f"no line {label!r} in the report"
    return values[-1] if last else values[0]


def report_delay(text, label, last=False):
    """The delay column of a report_checks line whose description starts with label."""
    values = [float(match.group(1)) for match in re.finditer(rf"^\s*(-?[\d.]+)\s+-?[\d.]+\s+\S*\s*{re.escape(label)}",
                                                             text, re.M)]
    assert values, f"no line {label!r} in the report"
    return values[-1] if last else values[0]


def with_reference(text, command, pin):
    """The SDC with a reference pin on every delay line of one command."""
    lines = [line.replace("-clock clk", f"-clock clk -reference_pin [get_pins {pin}]")
             if line.startswith(command) else line for line in text.splitlines()]
    return "\n".join(lines) + "\n"


def sdcs():
    return {mode: CASE / f"alpha.{mode}.sdc" for mode in MODES}


# ================================================================ export =====

@pytest.fixture(scope="session")
def floorplan(case, tmp_path_factory):
    out = tmp_path_factory.mktemp("export") / "floorplan.json"
    measure.export(case, BUILD / "top.odb", BUILD / "top.guide", BUILD / "views", out)
    return out


def test_export_geometry(floorplan):
    data = json.loads(floorplan.read_text())
    assert data["format"] == "anglerfish-floorplan-1"
    assert data["die"] == [0.0, 0.0, 90.0, 70.0]
    orientations = {name: record["orientation"] for name, record in data["instances"].items()}
    assert orientations == {"u_a0": "R0", "u_a1": "MX", "u_b0": "MY", "u_b1": "R180"}

    # beta's data_i[0] is drawn at (0.2, 2.172) in its own frame; MY at (56, 8.016) on a 20.16 wide abstract
    assert data["masters"]["beta"]["ports"]["data_i[0]"] == {"direction": "input", "x": 0.2, "y": 2.2, "layer": "M4"}
    assert data["pins"]["u_b0/data_i[0]"] == {"x": 76.0, "y": 10.2, "layer": "M4"}
    # R180 at (56, 40.008) on a 16.32 high abstract
    assert data["pins"]["u_b1/data_i[0]"] == {"x": 76.0, "y": 54.2, "layer": "M4"}

    assert data["nets"]["tie_lo"]["constant"] == 0
    assert data["nets"]["tie_lo"]["sinks"] == ["u_a0/tie_i", "u_a1/tie_i"]
    assert data["nets"]["a0_out[0]"]["driver"] == "u_a0/out_o[0]"
    assert data["nets"]["clk_uncore"]["clock"] is True
    assert data["nets"]["a0_out[0]"]["clock"] is False
    divider = data["top_cells"]["u_div_reg"]
    assert divider["sequential"] is True and divider["clock_pin"] == "CLK"
    assert divider["pins"]["D"] == divider["pins"]["QN"] == "div_n"
    assert data["nets"][divider["pins"]["CLK"]]["clock"] is True

    guides = measure.parse_guides(BUILD / "top.guide", 1000)
    assert data["nets"]["a0_out[0]"]["guides"] == [[round(value, 1) for value in box[:4]] + [box[4]]
                                                  for box in guides["a0_out[0]"]]
    assert data["modes"]["half"]["clocks"]["clk_div2"] == {
        "period": 800.0, "waveform": [0.0, 400.0], "source": "u_div_reg/QN",
        "master_clock": "clk_core", "divide_by": 2}


def test_export_latency_matches_report_checks(case, floorplan, tmp_path):
    data = json.loads(floorplan.read_text())
    for mode, value in (("func", 0), ("half", 1)):
        text = timer("openroad", libraries(case, "slow", views=True) + f"""
read_db top.odb
read_sdc {CASE / 'top.sdc'}
set_case_analysis {value} [get_ports half_sel]
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -global_routing
report_checks -from [get_pins u_b0/clk] -path_delay max -format full_clock_expanded -digits 3
report_checks -from [get_pins u_a1/clk] -path_delay max -format full_clock_expanded -digits 3
""", tmp_path)
        reports = text.split("Startpoint:")
        assert len(reports) == 3, text[-2000:]
        for report, pin in zip(reports[1:], ("u_b0/clk", "u_a1/clk")):
            arrival = report_value(report, pin) - report_value(report, "clock ")
            expected = {"func": "clk_core", "half": "clk_div2" if pin == "u_b0/clk" else "clk_core"}[mode]
            latency = data["latency"][pin][mode]["slow"]
            assert latency["clock"] == expected
            assert abs(latency["late"] - arrival) <= 0.06, (pin, mode, latency, arrival)
    # the divided clock carries the divider's own clock-to-output in chip time
    assert data["latency"]["u_b0/clk"]["half"]["slow"]["late"] > data["latency"]["u_b0/clk"]["func"]["slow"]["late"]


def test_export_is_repeatable(case, floorplan, tmp_path):
    again = tmp_path / "floorplan.json"
    measure.export(case, BUILD / "top.odb", BUILD / "top.guide", BUILD / "views", again)
    assert again.read_bytes() == floorplan.read_bytes()


def altered_floorplan(case, tmp_path, edit):
    odb = tmp_path / "altered.odb"
    timer("openroad", f"read_db {BUILD / 'top.odb'}\nset block [ord::get_db_block]\n{edit}\nwrite_db {odb}\n", tmp_path)
    return odb


def test_export_rejects_unknown_orientation(case, tmp_path):
    odb = altered_floorplan(case, tmp_path, "[$block findInst u_a0] setPlacementStatus PLACED\n[$block findInst u_a0] setOrient R90")
    out = tmp_path / "floorplan.json"
    with pytest.raises(measure.MeasureError, match="orientation R90"):
        measure.export(case, odb, BUILD / "top.guide", BUILD / "views", out)
    assert not out.exists()


def test_export_rejects_missing_pin(case, tmp_path):
    odb = altered_floorplan(case, tmp_path, "odb::dbBPin_destroy [lindex [[$block findBTerm din\\[2\\]] getBPins] 0]")
    out = tmp_path / "floorplan.json"
    with pytest.raises(measure.MeasureError, match=r"din\[2\]"):
        measure.export(case, odb, BUILD / "top.guide", BUILD / "views", out)
    assert not out.exists()


def test_guides_reject_unparsed_line(tmp_path):
    guide = tmp_path / "top.guide"
    guide.write_text("net_a\n(\n0 0 100 100 M4\n0 0 100 M4\n)\n")
    with pytest.raises(measure.MeasureError, match="unparsed guide line"):
        measure.parse_guides(guide, 1000)
    guide.write_text("net_a\n(\n0 0 1000 500 M4\n)\n")
    assert measure.parse_guides(guide, 1000) == {"net_a": [[0.0, 0.0, 1.0, 0.5, "M4"]]}


def test_latency_rejects_bad_clocks():
    clocks = {"clk_core": {}, "clk_div2": {"master_clock": "clk_core"}}
    arrival = {"early": 10.0, "late": 12.0}
    assert measure._latency("u/clk", "half", "slow", {"clk_core": arrival, "clk_div2": arrival}, clocks)["clock"] == "clk_div2"
    with pytest.raises(measure.MeasureError, match="reached by no clock"):
        measure._latency("u/clk", "func", "slow", {}, clocks)
    with pytest.raises(measure.MeasureError, match="not among the mode's clocks"):
        measure._latency("u/clk", "func", "slow", {"clk_test": arrival}, clocks)
    with pytest.raises(measure.MeasureError, match="is missing"):
        measure._latency("u/clk", "func", "slow", None, clocks)
    with pytest.raises(measure.MeasureError, match="several clocks"):
        measure._latency("u/clk", "func", "slow", {"clk_core": arrival, "clk_other": arrival},
                         dict(clocks, clk_other={}))


def test_orientation_transform():
    size, origin = (20.0, 10.0), (100.0, 200.0)
    assert measure.oriented((1.0, 2.0), size, origin, "R0") == (101.0, 202.0)
    assert measure.oriented((1.0, 2.0), size, origin, "MX") == (101.0, 208.0)
    assert measure.oriented((1.0, 2.0), size, origin, "MY") == (119.0, 202.0)
    assert measure.oriented((1.0, 2.0), size, origin, "R180") == (119.0, 208.0)
    with pytest.raises(measure.MeasureError):
        measure.oriented((1.0, 2.0), size, origin, "MXR90")


# ================================================================ demand =====

@pytest.fixture(scope="session")
def demand(case, tmp_path_factory):
    out = tmp_path_factory.mktemp("demand") / "alpha.json"
    measure.demand(case, "alpha", BUILD / "alpha.syn.v", sdcs(), out)
    return json.loads(out.read_text())


def ideal_reports(case, tmp_path, corner, sdc):
    return timer("sta", libraries(case, corner) + f"""
read_verilog alpha.syn.v
link_design alpha
read_sdc {sdc}
unset_timing_derate
report_checks -from [get_ports {{in_i[0]}}] -to [all_registers -data_pins] -path_delay max -format full -digits 3
report_checks -from [get_ports {{in_i[0]}}] -to [all_registers -data_pins] -path_delay min -format full -digits 3
report_checks -from [all_registers -clock_pins] -to [get_ports {{out_o[2]}}] -path_delay max -format full -digits 3
report_checks -from [get_ports thru_i] -to [get_ports thru_o] -path_delay max -format full -digits 3
""", tmp_path).split("Startpoint:")[1:]


def test_demand_matches_report_checks(case, demand, tmp_path):
    assert demand["format"] == "anglerfish-demand-1" and demand["clock_port"] == "clk"
    for corner in ("slow", "fast"):
        setup, hold, output, through = ideal_reports(case, tmp_path, corner, CASE / "alpha.func.sdc")
        record = demand["corners"][corner]["modes"]["func"]
        ports = record["ports"]

        # input: port to register plus setup, less hold for min, without the external delay
        expected = (report_value(setup, "data arrival time") - report_delay(setup, "input external delay")
                    - report_delay(setup, "library setup time"))
        assert abs(ports["in_i[0]"]["max"] - expected) <= 0.06, (corner, ports["in_i[0]"], expected)
        expected = (report_value(hold, "data arrival time") - report_delay(hold, "input external delay")
                    - report_delay(hold, "library hold time"))
        assert abs(ports["in_i[0]"]["min"] - expected) <= 0.06, (corner, ports["in_i[0]"], expected)

        # output: clock-to-output plus logic from the ideal edge
        assert abs(ports["out_o[2]"]["max"] - report_value(output, "data arrival time")) <= 0.06

        # through arc
        arcs = {(arc["from"], arc["to"]): arc for arc in record["through"]}
        expected = report_value(through, "data arrival time") - report_delay(through, "input external delay")
        assert abs(arcs[("thru_i", "thru_o")]["max"] - expected) <= 0.06

        assert ports["rst_ni"]["check"] == "recovery" and ports["rst_ni"]["kind"] == "register"
        assert ports["thru_i"]["kind"] == "through" and ports["tie_i"]["kind"] == "unconstrained"
        assert ports["clk"]["kind"] == "clock"
        assert ports["in_i[0]"]["kind"] == "register" and ("in_i[0]", "thru_o") in arcs
        assert "slack_setup" not in ports["in_i[0]"]
        assert record["insertion"]["mean"] > 0
    assert demand["corners"]["fast"]["modes"]["func"]["ports"]["in_i[0]"]["max"] < \
        demand["corners"]["slow"]["modes"]["func"]["ports"]["in_i[0]"]["max"]


def test_demand_ignores_port_delays(case, demand, tmp_path):
    moved = {}
    for mode in MODES:
        text = (CASE / f"alpha.{mode}.sdc").read_text()
        text = text.replace("-max 120", "-max 310").replace("-min 30 ", "-min 75 ")
        text = text.replace("-max 90 ", "-max 15 ").replace("-min -20", "-min 40")
        moved[mode] = tmp_path / f"alpha.{mode}.sdc"
        moved[mode].write_text(text)
    out = tmp_path / "alpha.json"
    again = measure.demand(case, "alpha", BUILD / "alpha.syn.v", moved, out)
    assert json.loads(out.read_text())["corners"] == demand["corners"]
    assert again["master"] == "alpha"


def test_demand_rejects_untimed_port(case, tmp_path):
    bad = {}
    for mode in MODES:
        bad[mode] = tmp_path / f"alpha.{mode}.sdc"
        bad[mode].write_text(with_reference((CASE / f"alpha.{mode}.sdc").read_text(), "set_output_delay", "_36_/QN"))
    out = tmp_path / "alpha.json"
    with pytest.raises(measure.MeasureError, match=r"port out_o\[0\] is constrained by the SDC but left untimed"):
        measure.demand(case, "alpha", BUILD / "alpha.syn.v", bad, out)
    assert not out.exists()


def test_demand_rejects_missing_tool(case, tmp_path, monkeypatch):
    monkeypatch.setenv("PATH", str(tmp_path))
    with pytest.raises(measure.MeasureError, match="sta is not on PATH"):
        measure.demand(case, "alpha", BUILD / "alpha.syn.v", sdcs(), tmp_path / "alpha.json")


# =============================================================== harvest =====

@pytest.fixture(scope="session")
def harvest(case, tmp_path_factory):
    out = tmp_path_factory.mktemp("results")
    spef = {"slow": BUILD / "alpha.spef", "fast": BUILD / "alpha.spef"}
    measure.harvest(case, "alpha", BUILD / "alpha.odb", spef, sdcs(), out)
    return out


def test_harvest_matches_report_checks(case, harvest, tmp_path):
    files = sorted(path.name for path in (harvest / "alpha").iterdir())
    assert files == ["fast.func.json", "fast.half.json", "slow.func.json", "slow.half.json"]
    data = json.loads((harvest / "alpha" / "slow.func.json").read_text())
    assert (data["format"], data["master"], data["corner"], data["mode"]) == ("anglerfish-result-1", "alpha", "slow", "func")

    text = timer("openroad", libraries(case, "slow") + f"""
read_db alpha.odb
read_spef alpha.spef
read_sdc {CASE / 'alpha.func.sdc'}
set_propagated_clock [all_clocks]
report_checks -from [get_ports {{in_i[1]}}] -path_delay max -format full -digits 3
report_checks -from [all_registers -clock_pins] -to [get_ports {{out_o[1]}}] -path_delay min -format full -digits 3
unset_timing_derate
report_checks -from [get_ports {{in_i[1]}}] -path_delay max -format full -digits 3
report_checks -from [all_registers -clock_pins] -to [get_ports {{out_o[1]}}] -path_delay min -format full -digits 3
report_clock_latency -digits 3
""", tmp_path)
    slack_in, slack_out, setup, output = text.split("Startpoint:")[1:5]
    ports = data["ports"]

    # slack against the SDC as written
    assert abs(ports["in_i[1]"]["slack_setup"] - report_value(slack_in, "slack")) <= 0.06
    assert abs(ports["out_o[1]"]["slack_hold"] - report_value(slack_out, "slack")) <= 0.06

    # insertion spread against the timer's own latency report
    rise = output.split("rise -> rise")[1].split("fall -> fall")[0]
    numbers = [float(value) for line in re.findall(r"^(.*)network latency", rise, re.M) for value in line.split()]
    assert len(numbers) >= 2, output
    insertion = data["insertion"]
    assert abs(insertion["min"] - min(numbers)) <= 0.06 and abs(insertion["max"] - max(numbers)) <= 0.06
    assert insertion["min"] <= insertion["mean"] <= insertion["max"]

    # input max: port to register plus setup, less the capture clock's offset from the mean
    capture = report_delay(setup, "clock network delay (propagated)", last=True)
    expected = (report_value(setup, "data arrival time") - report_delay(setup, "input external delay")
                - report_delay(setup, "library setup time") - capture + data["insertion"]["mean"])
    assert abs(ports["in_i[1]"]["max"] - expected) <= 0.11, (ports["in_i[1]"], expected)

    # output min: earliest arrival after the launch edge, from the mean register arrival
    expected = report_value(output, "data arrival time") - data["insertion"]["mean"]
    assert abs(ports["out_o[1]"]["min"] - expected) <= 0.11, (ports["out_o[1]"], expected)
    assert ports["rst_ni"]["check"] == "recovery"


def test_harvest_rejects_untimed_port(case, tmp_path):
    bad = {}
    for mode in MODES:
        bad[mode] = tmp_path / f"alpha.{mode}.sdc"
        bad[mode].write_text(with_reference((CASE / f"alpha.{mode}.sdc").read_text(), "set_input_delay", "_36_/QN"))
    spef = {"slow": BUILD / "alpha.spef", "fast": BUILD / "alpha.spef"}
    out = tmp_path / "results"
    with pytest.raises(measure.MeasureError, match=r"port in_i\[0\] is constrained by the SDC but left untimed"):
        measure.harvest(case, "alpha", BUILD / "alpha.odb", spef, bad, out)
    assert not out.exists()
