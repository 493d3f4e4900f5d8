# ----------------------------------------------------------------------------
# test_judge_asbuilt.py : judged clock latencies into the floorplan
# ----------------------------------------------------------------------------

import copy
import json
import pathlib
import subprocess
import sys

from conftest import cluster

ROOT  = pathlib.Path(__file__).resolve().parent.parent
JUDGE = ROOT / "flow" / "judge" / "judge.py"

# A top register with no plan entry keeps its null through the copy.
UNPLANNED = "u_spare_reg/CLK"

# judged figures by corner and mode, apart from the plan's
OFFSET = {"slow": 0.0, "fast": -120.0, "func": 0.0, "half": 5.0}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def plan():
    floorplan = cluster().floorplan()
    floorplan["latency"][UNPLANNED] = None
    return floorplan


def judged(floorplan):
    """A judge result with its own figures at every plan pin, and a second clock at some."""
    pins = {}
    for index, (pin, modes) in enumerate(sorted(floorplan["latency"].items())):
        if modes is None:
            continue
        for mode, corners in sorted(modes.items()):
            for corner, entry in sorted(corners.items()):
                early = 300.0 + 10.0 * index + OFFSET[corner] + OFFSET[mode]
                clocks = {entry["clock"]: {"early": early, "late": early + 3.5}}
                if index % 2:
                    clocks["clk_other"] = {"early": early + 40.0, "late": early + 45.0}
                pins.setdefault(mode, {}).setdefault(corner, {})[pin] = clocks
    return {"format": "anglerfish-judge-1", "design": floorplan["design"], "timing": {}, "clock_pins": pins}


def asbuilt(tmp_path, judge_data, floorplan):
    judge_path = tmp_path / "judge.json"
    plan_path  = tmp_path / "floorplan.json"
    out        = tmp_path / "asbuilt" / "floorplan.json"
    judge_path.write_text(json.dumps(judge_data, indent=1))
    plan_path.write_text(json.dumps(floorplan, indent=1))
    if out.exists():
        out.unlink()
    finished = subprocess.run([sys.executable, str(JUDGE), "asbuilt", "--judge", str(judge_path),
                               "--floorplan", str(plan_path), "--out", str(out)],
                              capture_output=True, text=True, timeout=60)
    written = json.loads(out.read_text()) if out.exists() else None
    return finished, written


def stale(result, judge_data, floorplan):
    """Plan latencies of result that are not the judged figures of the plan's clock."""
    found = []
    for pin, modes in sorted(floorplan["latency"].items()):
        if modes is None:
            if result["latency"].get(pin, "absent") is not None:
                found.append((pin, "null lost"))
            continue
        for mode, corners in sorted(modes.items()):
            for corner, entry in sorted(corners.items()):
                clock = entry["clock"]
                measured = judge_data["clock_pins"][mode][corner][pin][clock]
                wanted = {"clock": clock, "early": measured["early"], "late": measured["late"]}
                if result["latency"][pin][mode][corner] != wanted:
                    found.append((pin, mode, corner))
    return found


def accepted(tmp_path, judge_data, floorplan):
    finished, written = asbuilt(tmp_path, judge_data, floorplan)
    assert finished.returncode == 0, finished.stderr
    assert written is not None
    return written


def refused(tmp_path, judge_data, floorplan):
    """A run that must fail: status 2, one line on stderr and no output file."""
    finished, written = asbuilt(tmp_path, judge_data, floorplan)
    assert finished.returncode == 2, finished.stdout + finished.stderr
    lines = finished.stderr.strip().splitlines()
    assert len(lines) == 1, finished.stderr
    assert written is None
    assert not (tmp_path / "asbuilt").exists() or not any((tmp_path / "asbuilt").iterdir())
    return lines[0]


# ----------------------------------------------------------------------------
# Success
# ----------------------------------------------------------------------------

def test_every_plan_latency_is_replaced(tmp_path):
    floorplan = plan()
    judge_data = judged(floorplan)
    written = accepted(tmp_path, judge_data, floorplan)
    assert stale(written, judge_data, floorplan) == []

    # the plan itself is stale against the judge, so the comparison can fail
    assert len(stale(floorplan, judge_data, floorplan)) == 6 * 2 * 2, "six pins, two modes, two corners"

    # the pins and their modes, corners and clocks are those of the plan
    assert sorted(written["latency"]) == sorted(floorplan["latency"])
    for pin, modes in floorplan["latency"].items():
        if modes is None:
            continue
        for mode, corners in modes.items():
            assert sorted(written["latency"][pin][mode]) == sorted(corners)
            for corner, entry in corners.items():
                assert written["latency"][pin][mode][corner]["clock"] == entry["clock"]


def test_other_keys_are_kept(tmp_path):
    floorplan = plan()
    written = accepted(tmp_path, judged(floorplan), floorplan)
    for key, value in floorplan.items():
        if key != "latency":
            assert written[key] == value, key

    # a changed key is caught
    changed = copy.deepcopy(floorplan)
    changed["nets"]["req"]["sinks"] = []
    assert any(written[key] != value for key, value in changed.items() if key != "latency")


def test_the_copy_adds_no_key(tmp_path):
    floorplan = plan()
    written = accepted(tmp_path, judged(floorplan), floorplan)
    assert sorted(written) == sorted(floorplan), sorted(set(written) ^ set(floorplan))


# ----------------------------------------------------------------------------
# Failures
# ----------------------------------------------------------------------------

def test_judge_without_latencies_fails(tmp_path):
    floorplan = plan()
    judge_data = judged(floorplan)
    accepted(tmp_path, judge_data, floorplan)

    del judge_data["clock_pins"]
    refused(tmp_path, judge_data, floorplan)

    judge_data["clock_pins"] = {}
    refused(tmp_path, judge_data, floorplan)


def test_plan_pin_missing_from_the_judge_fails(tmp_path):
    floorplan = plan()
    judge_data = judged(floorplan)
    accepted(tmp_path, judge_data, floorplan)

    # one pin, one mode, one corner
    del judge_data["clock_pins"]["half"]["fast"]["u_hub/clk"]
    message = refused(tmp_path, judge_data, floorplan)
    assert "u_hub/clk" in message


def test_plan_mode_missing_from_the_judge_fails(tmp_path):
    floorplan = plan()
    judge_data = judged(floorplan)
    accepted(tmp_path, judge_data, floorplan)

    del judge_data["clock_pins"]["half"]
    refused(tmp_path, judge_data, floorplan)


def test_plan_clock_missing_at_a_judged_pin_fails(tmp_path):
    floorplan = plan()
    judge_data = judged(floorplan)
    accepted(tmp_path, judge_data, floorplan)

    # the divider's pin is judged on another clock only
    figures = judge_data["clock_pins"]["func"]["slow"]["u_div_reg/CLK"]
    judge_data["clock_pins"]["func"]["slow"]["u_div_reg/CLK"] = {"clk_uncore": figures["clk_core"]}
    message = refused(tmp_path, judge_data, floorplan)
    assert "u_div_reg/CLK" in message and "clk_core" in message


def test_nothing_is_written_over_an_old_copy(tmp_path):
    floorplan = plan()
    judge_data = judged(floorplan)
    out = tmp_path / "kept" / "floorplan.json"
    out.parent.mkdir()
    (tmp_path / "floorplan.json").write_text(json.dumps(floorplan))

    def attempt(data):
        out.write_text("old\n")
        (tmp_path / "judge.json").write_text(json.dumps(data))
        return subprocess.run([sys.executable, str(JUDGE), "asbuilt", "--judge", str(tmp_path / "judge.json"),
                               "--floorplan", str(tmp_path / "floorplan.json"), "--out", str(out)],
                              capture_output=True, text=True, timeout=60).returncode

    # a good run replaces the old copy
    assert attempt(judge_data) == 0
    assert out.read_text() != "old\n"

    del judge_data["clock_pins"]["func"]["fast"]["u_core0/clk"]
    assert attempt(judge_data) == 2
    assert out.read_text() == "old\n"
