# ----------------------------------------------------------------------------
# test_errors.py : refused inputs from the command line
# ----------------------------------------------------------------------------

import gzip
import json
import os
import re
import shutil
import subprocess

import pytest

from anglerfish.config import load as load_config
from conftest import SPEC, cluster

BROKEN_CELLS = ("BUFx4_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R")


def snapshot(folder):
    """Every file and folder under folder, with the bytes of each file."""
    return {str(path.relative_to(folder)): path.read_bytes() if path.is_file() else None
            for path in sorted(folder.rglob("*"))}


def refused(work, command, *extra, env=None):
    """Run one command that must fail; return its one-line message after checking that nothing was written."""
    program = shutil.which("anglerfish")
    assert program, "the anglerfish command is not installed"
    before = snapshot(work)
    result = subprocess.run([program, command, "--config", str(work / "case.toml"), "--work", str(work), *extra],
                            capture_output=True, text=True, timeout=300, env=env)
    assert result.returncode == 2, f"exit {result.returncode}\n{result.stdout}\n{result.stderr}"
    assert "Traceback" not in result.stderr
    lines = result.stderr.strip().splitlines()
    assert len(lines) == 1 and lines[0].startswith("anglerfish: error: "), result.stderr
    assert snapshot(work) == before, "a refused run changed the work folder"
    return lines[0]


def edit_json(path, change):
    data = json.loads(path.read_text())
    change(data)
    path.write_text(json.dumps(data, indent=1))


@pytest.fixture
def work(tmp_path):
    cluster().write(tmp_path)
    return tmp_path


# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

def test_pin_without_a_position(work):
    edit_json(work / "floorplan.json", lambda data: data["pins"].pop("u_hub/fwd_i"))
    message = refused(work, "estimate")
    assert "u_hub/fwd_i" in message


def test_pin_that_its_master_lacks(work):
    # The hub has no port fwd_x, so the forward net would end on nothing and its path go unbudgeted.
    def rename(data):
        data["nets"]["fwd"]["sinks"] = ["u_hub/fwd_x"]
        data["pins"]["u_hub/fwd_x"] = data["pins"].pop("u_hub/fwd_i")
    edit_json(work / "floorplan.json", rename)
    edit_json(work / "flight.json", lambda data: data["nets"]["fwd"]["sinks"].update(
        {"u_hub/fwd_x": data["nets"]["fwd"]["sinks"].pop("u_hub/fwd_i")}))
    message = refused(work, "budget")
    assert "fwd_x" in message


@pytest.mark.parametrize("command", ["budget", "estimate"])
def test_unknown_orientation(work, command):
    edit_json(work / "floorplan.json", lambda data: data["instances"]["u_slice0"].update(orientation="R90"))
    message = refused(work, command)
    assert "R90" in message


def test_clock_that_the_mode_lacks(work):
    def retime(data):
        for mode in data["latency"]["u_hub/clk"].values():
            for corner in mode.values():
                corner["clock"] = "clk_fast"
    edit_json(work / "floorplan.json", retime)
    message = refused(work, "budget")
    assert "clk_fast" in message


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def broken_kit(tmp_path_factory):
    """A copy of the kit whose RVT SS buffer and hold cell tables have a row one value short."""
    real = load_config(SPEC / "case.toml").platform
    platform = tmp_path_factory.mktemp("flow") / "platforms" / "asap7"
    (platform / "lib" / "NLDM").mkdir(parents=True)
    for item in real.iterdir():
        if item.name != "lib":
            (platform / item.name).symlink_to(item)
    for item in (real / "lib" / "NLDM").iterdir():
        (platform / "lib" / "NLDM" / item.name).symlink_to(item)
    name = "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
    text = gzip.decompress((real / "lib" / "NLDM" / name).read_bytes()).decode()
    for cell in BROKEN_CELLS:
        start = text.index(f"cell ({cell})")
        found = re.compile(r'values \(\s*\\?\s*"([^"]*?),\s*[-\d.eE+]+"').search(text, start)
        assert found, f"no table in {cell}"
        text = text[:found.start()] + f'values ("{found.group(1)}"' + text[found.end():]
    (platform / "lib" / "NLDM" / name).unlink()
    (platform / "lib" / "NLDM" / name).write_bytes(gzip.compress(text.encode()))
    return platform.parent.parent


# The budget reads the kit for the hold cell's slow-to-fast ratio and the arcs of top cells.
@pytest.mark.parametrize("command", ["estimate", "budget"])
def test_unparsed_liberty_table(work, broken_kit, command):
    env = dict(os.environ, FLOW_HOME=str(broken_kit))
    message = refused(work, command, env=env)
    assert "table" in message and any(cell in message for cell in BROKEN_CELLS), message


# ----------------------------------------------------------------------------
# Demand and files
# ----------------------------------------------------------------------------

def test_weight_that_is_not_positive(work):
    def zero(data):
        data["corners"]["slow"]["modes"]["func"]["ports"]["req_o"]["max"] = 0.0
    edit_json(work / "demand" / "core.json", zero)
    message = refused(work, "budget")
    assert "weight" in message and "req_o" in message


def test_corrupt_json(work):
    text = (work / "floorplan.json").read_text()
    (work / "floorplan.json").write_text(text[: len(text) // 2])
    message = refused(work, "budget")
    assert "floorplan.json" in message and "JSON" in message


def test_missing_file(work):
    (work / "demand" / "hub.json").unlink()
    message = refused(work, "budget")
    assert "hub.json" in message
