# ----------------------------------------------------------------------------
# test_export_forwarded.py : port delays at a forwarded clock pin
# ----------------------------------------------------------------------------

import copy
import json
import os
import pathlib
import re
import shutil
import subprocess
import tempfile

import pytest

from anglerfish import config as config_module
from anglerfish import measure

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "forwarded"
MODES = ("func", "half")
CORNERS = ("slow", "fast")
FORWARDED = "port:uc_clk_o"
UNCORE = {"func": "clk_uncore", "half": "clk_uncore_half"}
CASE_VALUE = {"func": 0, "half": 1}

# Delays of top.sdc by port and mode: (clock, max, min, reference)
DELAYS = {
    "port:din": {"func": ("clk_uncore", 110.0, 21.0, FORWARDED),
                 "half": ("clk_uncore_half", 150.0, 33.0, FORWARDED)},
    "port:dout": {"func": ("clk_uncore", 80.0, 12.0, FORWARDED),
                  "half": ("clk_uncore_half", 120.0, 17.0, FORWARDED)},
    "port:half_sel": {"func": ("clk_core", 40.0, 40.0, None),
                      "half": ("clk_core", 40.0, 40.0, None)},
}
REGISTER_PINS = ("u_in_reg/CLK", "u_out_reg/CLK")

# A hung session fails its test instead of stalling the run
os.environ.setdefault("ANGLERFISH_TIMEOUT", "300")


# ============================================================================
# Case
# ============================================================================

@pytest.fixture(scope="session")
def built(tmp_path_factory):
    """Placed and globally routed top: (configuration, folder with top.odb, top.guide and views/)."""
    for tool in ("openroad", "sta"):
        assert shutil.which(tool), f"{tool} is not on PATH, so the export checks cannot run"
    config = config_module.load(CASE / "case.toml")
    folder = tmp_path_factory.mktemp("forwarded")
    (folder / "views").mkdir()
    environment = dict(os.environ,
                       CASE_LEF=" ".join(map(str, config.lef_files())),
                       CASE_LIBERTY=" ".join(map(str, config.liberty_files("slow"))),
                       CASE_TOP=str(CASE / "top.v"), CASE_SDC=str(CASE / "top.sdc"),
                       CASE_GUIDES=str(folder / "top.guide"), CASE_ODB=str(folder / "top.odb"))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                             str(CASE / "floorplan.tcl")], cwd=folder, env=environment,
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0 and (folder / "top.odb").is_file(), result.stdout[-2000:] + result.stderr[-2000:]
    return config, folder


@pytest.fixture(scope="session")
def floorplan(built, tmp_path_factory):
    config, folder = built
    out = tmp_path_factory.mktemp("export") / "floorplan.json"
    measure.export(config, folder / "top.odb", folder / "top.guide", folder / "views", out)
    return json.loads(out.read_text())


def variant(tmp_path, sdc_text=None, half_case=True):
    """The case configuration under tmp_path, with its own SDC text or no case analysis in half."""
    text = (CASE / "case.toml").read_text()
    text = text.replace('"../../../flow/', f'"{ROOT}/flow/')
    sdc = tmp_path / "top.sdc"
    sdc.write_text(sdc_text if sdc_text is not None else (CASE / "top.sdc").read_text())
    if not half_case:
        text, count = re.subn(r"(\[modes\.half\]\n)case = \{[^}]*\}", r"\1case = {}", text)
        assert count == 1
    path = tmp_path / "case.toml"
    path.write_text(text)
    return config_module.load(path)


def export_fails(built, config, tmp_path, pattern, monkeypatch):
    _, folder = built
    # The export keeps a failed session's scratch folder, so it goes under tmp_path
    monkeypatch.setattr(tempfile, "tempdir", str(tmp_path))
    out = tmp_path / "floorplan.json"
    with pytest.raises(measure.MeasureError, match=pattern):
        measure.export(config, folder / "top.odb", folder / "top.guide", folder / "views", out)
    assert not out.exists()


def arrivals(built, corner, tmp_path):
    """report_arrival at the forwarded pin per mode: {mode: {clock: (early, late)}} of the rising edge."""
    config, folder = built
    script = tmp_path / f"arrival_{corner}.tcl"
    lines = [f"read_liberty {path}" for path in config.liberty_files(corner)]
    lines += [f"read_db {folder / 'top.odb'}", f"read_sdc {CASE / 'top.sdc'}", "set_propagated_clock [all_clocks]",
              "source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl", "estimate_parasitics -global_routing"]
    for mode in MODES:
        lines += [f"set_case_analysis {CASE_VALUE[mode]} [get_ports half_sel]", f"puts \"MODE {mode}\"",
                  f"report_arrival -digits 3 [get_ports {FORWARDED.split(':')[1]}]"]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            cwd=tmp_path, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    found = {}
    mode = None
    for line in result.stdout.splitlines():
        if line.startswith("MODE "):
            mode = line.split()[1]
        match = re.match(r"\((\w+) \^\) r ([-\d.]+):([-\d.]+)", line)
        if match and mode:
            found.setdefault(mode, {})[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    assert set(found) == set(MODES), result.stdout[-2000:]
    return found


# ============================================================================
# Checks
# ============================================================================

def check_io(data, ports=tuple(DELAYS)):
    for port in ports:
        modes = DELAYS[port]
        assert port in data["io"], f"no io entry for {port}"
        for mode, (clock, high, low, reference) in modes.items():
            entry = data["io"][port].get(mode)
            assert entry is not None, f"{port} has no {mode} entry"
            assert entry["clock"] == clock, f"{port} {mode} keeps {entry['clock']}, expected {clock}"
            assert entry["max"] == pytest.approx(high), f"{port} {mode} max {entry['max']}, expected {high}"
            assert entry["min"] == pytest.approx(low), f"{port} {mode} min {entry['min']}, expected {low}"
            assert "reference" in entry, f"{port} {mode} has no reference key"
            assert entry["reference"] == reference, f"{port} {mode} reference {entry['reference']}, expected {reference}"


def check_latency(data, corner, measured):
    assert FORWARDED in data["latency"], f"no latency at {FORWARDED}"
    for mode in MODES:
        entry = data["latency"][FORWARDED][mode][corner]
        clock = UNCORE[mode]
        assert entry["clock"] == clock, f"{FORWARDED} {mode}/{corner} clock {entry['clock']}, expected {clock}"
        early, late = measured[mode][clock]
        assert abs(entry["early"] - early) <= 0.06, f"{FORWARDED} {mode}/{corner} early {entry['early']}, timer {early}"
        assert abs(entry["late"] - late) <= 0.06, f"{FORWARDED} {mode}/{corner} late {entry['late']}, timer {late}"


# ============================================================================
# Export of the good case
# ============================================================================

def test_each_mode_keeps_reaching_clock(floorplan):
    assert floorplan["format"] == "anglerfish-floorplan-1"
    check_io(floorplan, ("port:din", "port:dout"))


def test_delay_without_reference(floorplan):
    check_io(floorplan, ("port:half_sel",))


@pytest.mark.parametrize("corner", CORNERS)
def test_forwarded_pin_latency(built, floorplan, corner, tmp_path):
    assert FORWARDED in floorplan["pins"], f"{FORWARDED} is not among the chip pins"
    check_latency(floorplan, corner, arrivals(built, corner, tmp_path))


def test_register_clock_pins_listed(floorplan):
    for pin in REGISTER_PINS:
        assert pin in floorplan["latency"], f"no latency at {pin}"
        for mode in MODES:
            for corner in CORNERS:
                entry = floorplan["latency"][pin][mode][corner]
                assert entry["clock"] == UNCORE[mode], f"{pin} {mode}/{corner} clock {entry['clock']}"
                assert 0.0 < entry["early"] <= entry["late"], f"{pin} {mode}/{corner} {entry}"
    # The register pins sit before the forwarding buffer
    for mode in MODES:
        assert floorplan["latency"][FORWARDED][mode]["slow"]["late"] > floorplan["latency"]["u_out_reg/CLK"][mode]["slow"]["late"]


def test_checks_catch_wrong_records(floorplan):
    swapped = copy.deepcopy(floorplan)
    swapped["io"]["port:din"]["half"]["clock"] = "clk_uncore"
    with pytest.raises(AssertionError, match="keeps clk_uncore"):
        check_io(swapped, ("port:din",))

    moved = copy.deepcopy(floorplan)
    measured = {mode: {UNCORE[mode]: (moved["latency"][FORWARDED][mode]["slow"]["early"],
                                      moved["latency"][FORWARDED][mode]["slow"]["late"])} for mode in MODES}
    check_latency(moved, "slow", measured)
    moved["latency"][FORWARDED]["half"]["slow"]["late"] += 5.0
    with pytest.raises(AssertionError, match="late"):
        check_latency(moved, "slow", measured)
    del moved["latency"][FORWARDED]
    with pytest.raises(AssertionError, match="no latency"):
        check_latency(moved, "slow", measured)


# ============================================================================
# Delays that no clock or two clocks explain
# ============================================================================

def test_no_clock_reaches_reference(built, tmp_path, monkeypatch):
    # clk_div2 stops at the mux input, where clk_uncore_half starts, so in half
    # neither of din's clocks reaches the forwarded pin
    text = (CASE / "top.sdc").read_text()
    lines = [line.replace("-clock clk_uncore_half", "-clock clk_div2") if "[get_ports din]" in line else line
             for line in text.splitlines()]
    assert any("-clock clk_div2" in line for line in lines)
    config = variant(tmp_path, "\n".join(lines) + "\n")
    export_fails(built, config, tmp_path, r"\bdin\b", monkeypatch)


def test_two_clocks_reach_reference(built, tmp_path, monkeypatch):
    # Without the case analysis both uncore clocks pass the mux
    config = variant(tmp_path, half_case=False)
    assert config.modes["half"].case == {}
    export_fails(built, config, tmp_path, r"\b(din|dout)\b", monkeypatch)


def test_variant_alone_exports(built, tmp_path):
    _, folder = built
    config = variant(tmp_path)
    out = tmp_path / "floorplan.json"
    measure.export(config, folder / "top.odb", folder / "top.guide", folder / "views", out)
    check_io(json.loads(out.read_text()), ("port:din", "port:dout"))
