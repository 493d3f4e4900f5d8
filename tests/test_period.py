# ----------------------------------------------------------------------------
# test_period.py : core clock period from configuration to top SDC
# ----------------------------------------------------------------------------

import importlib.util
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

import pytest

REPO = pathlib.Path(__file__).resolve().parents[1]
TOP_SDC = REPO / "constraints" / "cluster.sdc"
PROBE = REPO / "tests" / "cases" / "constraints"
ARRANGEMENT = "cluster_r"
FLOORPLAN_STAGES = ("floorplan.core", "floorplan.l2slice", "floorplan.hub", "floorplan.top")

# Only the clock cells of the probe netlist are read, slow corner
PROBE_LIBERTY = ("INVBUF_RVT_SS_nldm_220122.lib.gz", "AO_RVT_SS_nldm_211120.lib.gz",
                 "SEQ_RVT_SS_nldm_220123.lib")


# ============================================================================
# Run driver in a scratch tree
# ============================================================================

def load_driver():
    """flow/run.py as a module, without bytecode under flow/."""
    sys.path.insert(0, str(REPO / "flow"))
    bytecode = sys.dont_write_bytecode
    sys.dont_write_bytecode = True
    try:
        spec = importlib.util.spec_from_file_location("run_driver", REPO / "flow" / "run.py")
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
    finally:
        sys.dont_write_bytecode = bytecode
    return module


@pytest.fixture
def driver(tmp_path, monkeypatch):
    """The run driver with its root in tmp_path, a copy of configs/ and no stage run."""
    module = load_driver()
    shutil.copytree(REPO / "configs", tmp_path / "configs")
    monkeypatch.setattr(module, "ROOT", tmp_path)
    # The driver sets the variable in its own process, so it is put back afterwards
    monkeypatch.setenv("CLK_CORE_PERIOD", "unset")
    module.calls = []
    module.run_stage = module.stage.run

    def record(name, command, inputs, outputs, stamp_dir, log, env=None):
        module.calls.append({"name": name, "command": [str(part) for part in command],
                             "outputs": [pathlib.Path(path) for path in outputs],
                             "stamps": pathlib.Path(stamp_dir), "log": pathlib.Path(log),
                             "period": os.environ.get("CLK_CORE_PERIOD")})
        return False

    monkeypatch.setattr(module.stage, "run", record)
    return module


def set_period(root, value):
    """Rewrites the period line of the scratch configuration; None removes it."""
    path = root / "configs" / f"{ARRANGEMENT}.toml"
    text = path.read_text()
    line = "" if value is None else f"period      = {value}\n"
    text, count = re.subn(r"^period\s*=.*\n", line, text, flags=re.M)
    assert count == 1, f"{path} holds no single period line"
    path.write_text(text)


def stages_by_name(calls, period_tag):
    """Recorded stages by name, with the period tag taken out of the name."""
    return {call["name"].replace(f".{period_tag}.", "."): call for call in calls}


def check_run_folders(run, root, period, tag):
    assert run.period == pytest.approx(period), f"period {run.period}, expected {period}"
    assert run.tag == tag, f"tag {run.tag}, expected {tag}"
    assert run.build == root / "build" / ARRANGEMENT / tag, f"build folder {run.build}"
    assert run.tool == root / "build" / ARRANGEMENT / tag / "tool", f"tool folder {run.tool}"
    assert run.tool.is_dir(), f"{run.tool} was not made"
    assert os.environ["CLK_CORE_PERIOD"] == f"{period:g}", \
        f"CLK_CORE_PERIOD {os.environ['CLK_CORE_PERIOD']}, expected {period:g}"


# ============================================================================
# Period and folders
# ============================================================================

def test_configuration_period(driver, tmp_path):
    period = float(tomllib.loads((tmp_path / "configs" / f"{ARRANGEMENT}.toml").read_text())["period"])
    run = driver.Run(ARRANGEMENT, 2, None)
    check_run_folders(run, tmp_path, period, f"p{period:g}")


def test_configuration_period_is_read(driver, tmp_path):
    set_period(tmp_path, "912.5")
    run = driver.Run(ARRANGEMENT, 2, None)
    check_run_folders(run, tmp_path, 912.5, "p912.5")


def test_given_period_overrides(driver, tmp_path):
    run = driver.Run(ARRANGEMENT, 2, 1000.0)
    check_run_folders(run, tmp_path, 1000.0, "p1000")


def test_folder_check_catches_wrong_tag(driver, tmp_path):
    run = driver.Run(ARRANGEMENT, 2, 1000.0)
    with pytest.raises(AssertionError, match="tag"):
        check_run_folders(run, tmp_path, 1000.0, "p1000.0")
    os.environ["CLK_CORE_PERIOD"] = "850"
    with pytest.raises(AssertionError, match="CLK_CORE_PERIOD"):
        check_run_folders(run, tmp_path, 1000.0, "p1000")


def test_missing_period(driver, tmp_path):
    set_period(tmp_path, None)
    with pytest.raises(driver.stage.StageError, match="period"):
        driver.Run(ARRANGEMENT, 2, None)


def test_missing_period_stops_the_driver(driver, tmp_path, monkeypatch, capsys):
    set_period(tmp_path, None)
    monkeypatch.setattr(sys, "argv", ["run.py", "floorplan", "--arrangement", ARRANGEMENT])
    assert driver.main() == 1
    assert "period" in capsys.readouterr().err
    assert driver.calls == [], "a stage ran without a period"


# ============================================================================
# Stages
# ============================================================================

def test_command_line_period(driver, tmp_path, monkeypatch):
    monkeypatch.setattr(sys, "argv", ["run.py", "floorplan", "--arrangement", ARRANGEMENT, "--cores", "2",
                                      "--period", "1000"])
    assert driver.main() == 0
    assert driver.calls, "no stage was called"
    build = tmp_path / "build" / ARRANGEMENT
    for call in driver.calls:
        assert call["period"] == "1000", f"{call['name']} ran with CLK_CORE_PERIOD {call['period']}"
        shared = call["name"].split(".")[1] == "floorplan"
        stamps = build / "stamps" if shared else build / "p1000" / "stamps"
        assert call["stamps"] == stamps, f"{call['name']} stamps in {call['stamps']}"
        for output in call["outputs"]:
            folder = build / "floorplan" if shared else build / "p1000"
            assert output.is_relative_to(folder), f"{call['name']} writes {output} outside {folder}"
    names = {call["name"] for call in driver.calls}
    assert f"{ARRANGEMENT}.p1000.export" in names, sorted(names)
    assert {f"{ARRANGEMENT}.{name}" for name in FLOORPLAN_STAGES} <= names, sorted(names)


def test_top_variant_gets_period(driver, tmp_path):
    run = driver.Run(ARRANGEMENT, 2, 1000.0)
    budget = tmp_path / "budget"
    budget.mkdir()
    (budget / "core.func.sdc").write_text("")
    run.variant("trial", budget)
    top = stages_by_name(driver.calls, "p1000")[f"{ARRANGEMENT}.trial.top"]
    command = top["command"]
    assert command[command.index("--period") + 1] == "1000", command
    assert command[command.index("--variant") + 1] == "p1000/trial", command
    assert all(call["period"] == "1000" for call in driver.calls)
    assert all(call["stamps"] == tmp_path / "build" / ARRANGEMENT / "p1000" / "stamps" for call in driver.calls)


def test_floorplan_keyed_once(driver, tmp_path):
    driver.Run(ARRANGEMENT, 2, 850.0).floorplan()
    first = stages_by_name(driver.calls, "p850")
    driver.calls.clear()
    driver.Run(ARRANGEMENT, 2, 1000.0).floorplan()
    second = stages_by_name(driver.calls, "p1000")
    assert sorted(first) == sorted(second)

    root = tmp_path / "build" / ARRANGEMENT
    for name in FLOORPLAN_STAGES:
        key = f"{ARRANGEMENT}.{name}"
        for calls in (first, second):
            assert calls[key]["stamps"] == root / "stamps", f"{key} stamps in {calls[key]['stamps']}"
            assert all(path.is_relative_to(root / "floorplan") for path in calls[key]["outputs"]), key
        # Equal names, commands and outputs give both periods one stamp
        assert first[key]["command"] == second[key]["command"], key
        assert first[key]["outputs"] == second[key]["outputs"], key

    for key in set(first) - {f"{ARRANGEMENT}.{name}" for name in FLOORPLAN_STAGES}:
        assert first[key]["stamps"] == root / "p850" / "stamps", key
        assert second[key]["stamps"] == root / "p1000" / "stamps", key


def test_shared_stamp(driver, tmp_path, monkeypatch):
    # The real stage runner this time, on a command that only writes its output
    monkeypatch.setattr(driver.stage, "run", driver.run_stage)
    source = tmp_path / "source.txt"
    source.write_text("floorplan input\n")
    output = tmp_path / "shared.txt"
    command = [sys.executable, "-c", f"import pathlib; pathlib.Path({str(output)!r}).write_text('done')"]
    root = tmp_path / "build" / ARRANGEMENT

    first = driver.Run(ARRANGEMENT, 2, 850.0)
    assert first.stage("probe", command, [source], [output], shared=True) is True
    assert (root / "stamps" / f"{ARRANGEMENT}.probe.stamp").is_file()
    second = driver.Run(ARRANGEMENT, 2, 1000.0)
    assert second.stage("probe", command, [source], [output], shared=True) is False, \
        "a shared stage ran again at another period"
    assert not list((root / "p850").glob("stamps/*probe*"))
    assert not list((root / "p1000").glob("stamps/*probe*"))

    own = tmp_path / "own.txt"
    command = [sys.executable, "-c", f"import pathlib; pathlib.Path({str(own)!r}).write_text('done')"]
    assert first.stage("probe", command, [source], [own]) is True
    assert (root / "p850" / "stamps" / f"{ARRANGEMENT}.p850.probe.stamp").is_file()
    assert second.stage("probe", command, [source], [own]) is True, "a period stage was taken from another period"
    assert (root / "p1000" / "stamps" / f"{ARRANGEMENT}.p1000.probe.stamp").is_file()


# ============================================================================
# Top SDC in OpenSTA
# ============================================================================

def probe_clocks(tmp_path, environment_period=None, caller_period=None, top_sdc=TOP_SDC):
    """Clock periods {name: period} that sta gives after reading the top SDC on the probe netlist."""
    sta = shutil.which("sta")
    if sta is None:
        pytest.fail("sta (OpenSTA) is not on the PATH")
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    libraries = [kit / f"asap7sc7p5t_{name}" for name in PROBE_LIBERTY]
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        pytest.fail(f"kit Liberty missing: {missing}")
    environment = {key: value for key, value in os.environ.items() if key != "CLK_CORE_PERIOD"}
    environment.update(PROBE_LIBS=" ".join(map(str, libraries + [PROBE / "masters.lib"])),
                       PROBE_NETLIST=str(PROBE / "chip.v"), PROBE_SDC=str(top_sdc), PROBE_MODE_SDC="",
                       PROBE_OUT=str(tmp_path / "written.sdc"))
    if environment_period is not None:
        environment["CLK_CORE_PERIOD"] = str(environment_period)
    if caller_period is not None:
        environment["PROBE_PERIOD"] = str(caller_period)
    result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(PROBE / "probe.tcl")],
                            capture_output=True, text=True, env=environment, timeout=300, cwd=tmp_path)
    output = result.stdout + result.stderr
    assert result.returncode == 0 and "PROBE-DONE" in output, output[-2000:]
    clocks = {}
    for line in output.splitlines():
        match = re.match(r"(\w+)\s+([\d.]+)\s+[\d.]+\s+[\d.]+( \(generated\))?\s*$", line)
        if match:
            clocks[match.group(1)] = float(match.group(2))
    return clocks


def check_period(clocks, period):
    assert "clk_core" in clocks, f"no clk_core among {sorted(clocks)}"
    assert clocks["clk_core"] == pytest.approx(period), f"clk_core period {clocks['clk_core']}, expected {period}"
    assert clocks.get("clk_div2") == pytest.approx(2 * period), f"clk_div2 period {clocks.get('clk_div2')}"


def test_sdc_default_period(tmp_path):
    check_period(probe_clocks(tmp_path), 850.0)


def test_sdc_takes_environment(tmp_path):
    check_period(probe_clocks(tmp_path, environment_period=1000), 1000.0)


def test_sdc_caller_period_wins(tmp_path):
    check_period(probe_clocks(tmp_path, environment_period=1000, caller_period=700), 700.0)


def test_sdc_check_catches_ignored_environment(tmp_path):
    deaf = tmp_path / "cluster.sdc"
    text = TOP_SDC.read_text()
    assert "::env(CLK_CORE_PERIOD)" in text
    deaf.write_text(text.replace("::env(CLK_CORE_PERIOD)", "::env(CLK_CORE_PERIOD_UNUSED)"))
    with pytest.raises(AssertionError, match="clk_core period"):
        check_period(probe_clocks(tmp_path, environment_period=1000, top_sdc=deaf), 1000.0)
