# ----------------------------------------------------------------------------
# test_spec_layer_rc.py : fitted layer RC and the clock entry load
# ----------------------------------------------------------------------------

import os
import pathlib
import re

import pytest

from anglerfish import estimate
from anglerfish.config import ConfigError, load as load_config
from anglerfish.estimate import EstimateError, read_rc
from anglerfish.measure import MeasureError, clock_entry_loads, loaded_view
from conftest import ROOT, SPEC

CASES = ROOT / "tests" / "cases" / "clock_entry"
FITTED = ROOT / "flow" / "estimator" / "layer_rc.tcl"
LIBERTY = CASES / "blocks.slow.lib"

CONFIG = """\
design      = "spec"
top_sdc     = "top.sdc"
buffering   = "{buffering}"
derate      = 0.05
uncertainty = {{ setup = 20.0, hold = 10.0 }}
vt          = ["LVT"]
macros      = []
{extra}
[corners.slow]
liberty = "SS"

[corners.fast]
liberty = "FF"

[modes.func]
case = {{ half_sel = 0 }}

[masters.core]
clock_port = "clk"

[masters.l2slice]
clock_port = "clk"
"""

# BUFx12_ASAP7_75t_L input A in the kit Liberty (fF)
ROOT_CELL = "BUFx12_ASAP7_75t_L"
ROOT_CAP = {"slow": 1.1617, "fast": 1.39171}


def platform_rc():
    home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    if "FLOW_HOME" not in os.environ and not home.exists():
        pytest.skip("FLOW_HOME is unset and /opt/orfs/flow does not exist")
    path = home / "platforms" / "asap7" / "setRC.tcl"
    if not path.is_file():
        pytest.skip(f"no platform layer RC at {path}")
    return path


def platform_layers():
    """Layer (R, C) of setRC.tcl, read line by line."""
    found = {}
    for line in platform_rc().read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    assert found, "setRC.tcl gives no layer"
    return found


def write_config(folder, extra=""):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "case.toml"
    path.write_text(CONFIG.format(buffering=SPEC / "buffering.tcl", extra=extra))
    return path


def write_rc(path, lines):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return path


# ----------------------------------------------------------------------------
# Configuration keys
# ----------------------------------------------------------------------------

def test_layer_rc_resolves_against_the_configuration(tmp_path):
    config = load_config(write_config(tmp_path / "configs", 'layer_rc = "../rc/fitted.tcl"'))
    assert config.layer_rc == (tmp_path / "rc" / "fitted.tcl").resolve()
    assert config.clock_entry is None

    plain = load_config(write_config(tmp_path / "plain"))
    assert plain.layer_rc is None


@pytest.mark.parametrize("value", ['""', "5", "true", '["a.tcl"]', '{ file = "a.tcl" }', "1.5"],
                         ids=["empty", "integer", "boolean", "list", "table", "float"])
def test_layer_rc_must_name_a_file(tmp_path, value):
    with pytest.raises(ConfigError):
        load_config(write_config(tmp_path, f"layer_rc = {value}"))


def test_clock_entry_is_read(tmp_path):
    config = load_config(write_config(tmp_path, f'clock_entry = {{ layer = "M5", root_cell = "{ROOT_CELL}" }}'))
    assert (config.clock_entry.layer, config.clock_entry.root_cell) == ("M5", ROOT_CELL)


BAD_ENTRIES = {
    "no_root":      '{ layer = "M5" }',
    "no_layer":     '{ root_cell = "BUFx12_ASAP7_75t_L" }',
    "extra_key":    '{ layer = "M5", root_cell = "BUFx12_ASAP7_75t_L", cap = 1.0 }',
    "empty_layer":  '{ layer = "", root_cell = "BUFx12_ASAP7_75t_L" }',
    "empty_root":   '{ layer = "M5", root_cell = "" }',
    "number_layer": '{ layer = 5, root_cell = "BUFx12_ASAP7_75t_L" }',
    "list_root":    '{ layer = "M5", root_cell = ["BUFx12_ASAP7_75t_L"] }',
    "text":         '"M5"',
    "empty":        "{}",
}


@pytest.mark.parametrize("name", sorted(BAD_ENTRIES))
def test_clock_entry_refuses(tmp_path, name):
    with pytest.raises(ConfigError):
        load_config(write_config(tmp_path, f"clock_entry = {BAD_ENTRIES[name]}"))


def test_rc_files_order(tmp_path):
    setrc = platform_rc()
    fitted = write_rc(tmp_path / "rc" / "fitted.tcl", ["set_layer_rc -layer M4 -resistance 0.02 -capacitance 0.09"])
    config = load_config(write_config(tmp_path / "configs", 'layer_rc = "../rc/fitted.tcl"'))
    assert [pathlib.Path(path).resolve() for path in config.rc_files()] == [setrc.resolve(), fitted.resolve()]

    plain = load_config(write_config(tmp_path / "plain"))
    assert [pathlib.Path(path).resolve() for path in plain.rc_files()] == [setrc.resolve()]


def test_rc_files_missing(tmp_path, monkeypatch):
    platform_rc()
    config = load_config(write_config(tmp_path, 'layer_rc = "absent.tcl"'))
    with pytest.raises(ConfigError):
        config.rc_files()

    write_rc(tmp_path / "absent.tcl", ["set_layer_rc -layer M4 -resistance 0.02 -capacitance 0.09"])
    config.rc_files()
    monkeypatch.setenv("FLOW_HOME", str(tmp_path / "no_flow"))
    with pytest.raises(ConfigError):
        config.rc_files()


# ----------------------------------------------------------------------------
# Fitted layer RC file
# ----------------------------------------------------------------------------

def test_read_fitted_file(tmp_path):
    path = write_rc(tmp_path / "fitted.tcl", [
        "# ----------------------------------------------------------------",
        "# fitted.tcl : two layers",
        "",
        "set_layer_rc -layer M4 -resistance 1.80389e-02 -capacitance 8.30123e-02",
        "   set_layer_rc -layer M5 -resistance 0.019 -capacitance 0.15   # entry layer",
    ])
    layers, _ = read_rc(path, fitted=True)
    assert layers == {"M4": (1.80389e-02, 8.30123e-02), "M5": (0.019, 0.15)}


BAD_LINES = {
    "wire_rc":        ["set_wire_rc -signal -resistance 0.03 -capacitance 0.17"],
    "via":            ["set_layer_rc -via V4 -resistance 0.0118"],
    "no_cap":         ["set_layer_rc -layer M4 -resistance 0.02"],
    "no_res":         ["set_layer_rc -layer M4 -capacitance 0.09"],
    "no_layer":       ["set_layer_rc -resistance 0.02 -capacitance 0.09"],
    "bare":           ["set_layer_rc"],
    "fourth_option":  ["set_layer_rc -layer M4 -resistance 0.02 -capacitance 0.09 -corner slow"],
    "option_twice":   ["set_layer_rc -layer M4 -resistance 0.02 -capacitance 0.09 -capacitance 0.1"],
    "with_via":       ["set_layer_rc -layer M4 -via V4 -resistance 0.02 -capacitance 0.09"],
    "dangling":       ["set_layer_rc -layer M4 -resistance 0.02 -capacitance"],
    "text_value":     ["set_layer_rc -layer M4 -resistance 0.02 -capacitance low"],
    "zero_res":       ["set_layer_rc -layer M4 -resistance 0 -capacitance 0.09"],
    "negative_cap":   ["set_layer_rc -layer M4 -resistance 0.02 -capacitance -0.09"],
    "nan_cap":        ["set_layer_rc -layer M4 -resistance 0.02 -capacitance nan"],
    "repeated":       ["set_layer_rc -layer M4 -resistance 0.02 -capacitance 0.09",
                       "set_layer_rc -layer M4 -resistance 0.03 -capacitance 0.08"],
    "other_command":  ["set_layer_rc -layer M4 -resistance 0.02 -capacitance 0.09", "puts done"],
    "empty":          [],
    "comments_only":  ["# nothing fitted", ""],
}


GOOD_LINE = "set_layer_rc -layer M5 -resistance 0.019 -capacitance 0.15"


@pytest.mark.parametrize("name", sorted(BAD_LINES))
def test_read_fitted_file_refuses(tmp_path, name):
    # A good layer goes first, so the refusal comes from the line under test
    lines = BAD_LINES[name]
    if any(line.strip() and not line.startswith("#") for line in lines):
        lines = [GOOD_LINE] + lines
    path = write_rc(tmp_path / "fitted.tcl", lines)
    with pytest.raises(EstimateError):
        read_rc(path, fitted=True)


def test_read_unreadable_file(tmp_path):
    with pytest.raises(EstimateError):
        read_rc(tmp_path / "absent.tcl", fitted=True)
    with pytest.raises(EstimateError):
        read_rc(tmp_path, fitted=True)


def test_fitted_layers_over_the_platform(tmp_path):
    platform = platform_layers()
    write_rc(tmp_path / "fitted.tcl", ["set_layer_rc -layer M4 -resistance 0.018 -capacitance 0.083",
                                       "set_layer_rc -layer M5 -resistance 0.019 -capacitance 0.15"])
    config = load_config(write_config(tmp_path, 'layer_rc = "fitted.tcl"'))
    layers, _ = estimate.layer_rc(config)
    expected = dict(platform, M4=(0.018, 0.083), M5=(0.019, 0.15))
    assert layers == expected

    plain = load_config(write_config(tmp_path / "plain"))
    assert estimate.layer_rc(plain)[0] == platform


def test_fitted_layer_unknown_to_the_platform(tmp_path):
    assert "M8" not in platform_layers()
    write_rc(tmp_path / "fitted.tcl", ["set_layer_rc -layer M5 -resistance 0.019 -capacitance 0.15",
                                       "set_layer_rc -layer M8 -resistance 0.006 -capacitance 0.2"])
    config = load_config(write_config(tmp_path, 'layer_rc = "fitted.tcl"'))
    with pytest.raises(EstimateError):
        estimate.layer_rc(config)


def test_fitted_file_missing(tmp_path):
    platform_rc()
    config = load_config(write_config(tmp_path, 'layer_rc = "absent.tcl"'))
    with pytest.raises(EstimateError):
        estimate.layer_rc(config)


def test_committed_fitted_file():
    platform = platform_layers()
    layers, vias = read_rc(FITTED, fitted=True)
    assert layers and not vias
    assert set(layers) <= set(platform), sorted(set(layers) - set(platform))
    for name in ("cluster_a2", "cluster_r"):
        config = load_config(ROOT / "configs" / f"{name}.toml")
        assert config.layer_rc == FITTED.resolve()
        assert config.rc_files()[-1] == FITTED.resolve()


# ----------------------------------------------------------------------------
# Modelled clock entry load
# ----------------------------------------------------------------------------

# core: 300 x 260 um with its clock pin on the left edge at y = 12.3
# l2slice: 200 x 100 um with its clock pin on the top edge at x = 150
GEOMETRY = {"masters": {
    "core": {"size": [300.0, 260.0], "clock_port": "clk",
             "ports": {"clk": {"direction": "input", "x": 0.0, "y": 12.3, "layer": "M5"},
                       "req_o": {"direction": "output", "x": 300.0, "y": 40.0, "layer": "M4"}}},
    "l2slice": {"size": [200.0, 100.0], "clock_port": "clk",
                "ports": {"clk": {"direction": "input", "x": 150.0, "y": 100.0, "layer": "M5"}}},
}}
DISTANCE = {"core": 150.0 + (130.0 - 12.3), "l2slice": (150.0 - 100.0) + (100.0 - 50.0)}


def test_clock_entry_loads(tmp_path):
    platform_rc()
    write_rc(tmp_path / "fitted.tcl", ["set_layer_rc -layer M5 -resistance 0.019 -capacitance 0.15"])
    config = load_config(write_config(
        tmp_path, f'layer_rc = "fitted.tcl"\nclock_entry = {{ layer = "M5", root_cell = "{ROOT_CELL}" }}'))
    layers, _ = estimate.layer_rc(config)
    loads = clock_entry_loads(config, GEOMETRY, layers)
    assert sorted(loads) == ["core", "l2slice"]

    # core: 267.7 um at 0.15 fF/um is 40.155 fF, plus 1.1617 (SS) or 1.39171 (FF)
    assert DISTANCE["core"] == pytest.approx(267.7)
    for master, distance in DISTANCE.items():
        for corner in ("slow", "fast"):
            assert loads[master][corner]["total"] == pytest.approx(distance * 0.15 + ROOT_CAP[corner], abs=1e-6), \
                (master, corner)
    assert loads["core"]["slow"]["total"] == pytest.approx(41.3167, abs=1e-4)
    assert loads["l2slice"]["fast"]["total"] == pytest.approx(16.39171, abs=1e-6)


def test_clock_entry_loads_take_the_platform_layer(tmp_path):
    platform = platform_layers()
    config = load_config(write_config(tmp_path, f'clock_entry = {{ layer = "M6", root_cell = "{ROOT_CELL}" }}'))
    layers, _ = estimate.layer_rc(config)
    loads = clock_entry_loads(config, GEOMETRY, layers)
    expected = DISTANCE["core"] * platform["M6"][1] + ROOT_CAP["slow"]
    assert loads["core"]["slow"]["total"] == pytest.approx(expected, abs=1e-6)


# ----------------------------------------------------------------------------
# Loaded Liberty view
# ----------------------------------------------------------------------------

CAPACITANCE = re.compile(r"capacitance\s*:\s*([-\d.eE+]+)\s*;")


def pin_capacitance(text, cell, pin):
    """Capacitance attribute of one pin, found by walking the cell group by hand."""
    start = text.index(f"cell ({cell})")
    block = text[start:]
    block = block[block.index(f"pin ({pin})"):]
    return CAPACITANCE.search(block[:block.index("}")]).group(1)


def test_loaded_view_replaces_the_pin_capacitance(tmp_path):
    source = LIBERTY.read_text()
    target = tmp_path / "core.slow.lib"
    loaded_view(LIBERTY, target, "core", "clk", 41.31673)
    text = target.read_text()
    assert pin_capacitance(text, "core", "clk") == "41.3167"

    # nothing else moves, the other cell's clock pin included
    assert pin_capacitance(text, "l2slice", "clk") == "0.5871"
    assert LIBERTY.read_text() == source
    assert re.sub(r"capacitance\s*:\s*41\.3167\s*;", "capacitance : 0.6123;", text, count=1) == source

    loaded_view(LIBERTY, target, "l2slice", "clk", 16.391714)
    text = target.read_text()
    assert pin_capacitance(text, "l2slice", "clk") == "16.3917"
    assert pin_capacitance(text, "core", "clk") == "0.6123"


CORE_CLOCK = "      clock : true;\n      capacitance : 0.6123;\n"

BAD_VIEWS = {
    "picofarad":     ("capacitive_load_unit (1, ff);", "capacitive_load_unit (1, pf);"),
    "ten_femto":     ("capacitive_load_unit (1, ff);", "capacitive_load_unit (10, ff);"),
    "no_unit":       ("  capacitive_load_unit (1, ff);\n", ""),
    "rise":          (CORE_CLOCK, CORE_CLOCK + "      rise_capacitance : 0.61;\n"),
    "fall":          (CORE_CLOCK, CORE_CLOCK + "      fall_capacitance : 0.62;\n"),
    "no_capacitance": (CORE_CLOCK, "      clock : true;\n"),
    "two_capacitance": (CORE_CLOCK, CORE_CLOCK + "      capacitance : 0.7;\n"),
    "repeated_cell": ("  cell (l2slice) {", "  cell (core) {\n    area : 1.0;\n  }\n\n  cell (l2slice) {"),
    "no_pin_in_cell": ("    pin (clk) {\n      direction : input;\n" + CORE_CLOCK + "    }\n", ""),
}


@pytest.mark.parametrize("name", sorted(BAD_VIEWS))
def test_loaded_view_refuses(tmp_path, name):
    old, new = BAD_VIEWS[name]
    text = LIBERTY.read_text()
    assert text.count(old) == 1, name
    source = tmp_path / "view.lib"
    source.write_text(text.replace(old, new))
    with pytest.raises(MeasureError):
        loaded_view(source, tmp_path / "loaded.lib", "core", "clk", 41.3167)


@pytest.mark.parametrize("cell, pin", [("hub", "clk"), ("core", "clk_i")])
def test_loaded_view_refuses_missing_names(tmp_path, cell, pin):
    with pytest.raises(MeasureError):
        loaded_view(LIBERTY, tmp_path / "loaded.lib", cell, pin, 41.3167)
