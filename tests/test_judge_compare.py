# ----------------------------------------------------------------------------
# test_judge_compare.py : bars of a judged chip against the baseline
# ----------------------------------------------------------------------------

import copy
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
JUDGE = ROOT / "flow" / "judge" / "judge.py"


def figures(tns, violations=0, wns=None):
    return {"wns": wns, "tns": tns, "violations": violations, "endpoints": 100}


def result(setup_tns=-1000.0, hold_violations=0, std_cell=1000.0, total=2000.0, flight=0.95):
    timing = {}
    for mode in ("func", "half"):
        timing[mode] = {}
        for corner in ("slow", "fast"):
            timing[mode][corner] = {
                "setup": {"boundary": figures(setup_tns if corner == "slow" else 0.0),
                          "internal": figures(-50.0), "top": figures(0.0), "boundary_violators": []},
                "hold": {"boundary": figures(0.0, hold_violations), "internal": figures(0.0),
                         "top": figures(0.0),
                         "boundary_violators": [{"endpoint": f"u_hub/r{i}/D", "slack": -1.0}
                                                for i in range(hold_violations)]},
            }
    electrical = {mode: {corner: {"max_slew": 2, "max_capacitance": 0, "max_fanout": 0}
                         for corner in ("slow", "fast")} for mode in ("func", "half")}
    return {"format": "anglerfish-judge-1", "timing": timing, "electrical": electrical,
            "area": {"total": total, "std_cell": std_cell, "sram": total - std_cell, "physical": 0.0},
            "flight": {corner: {"fraction": flight, "sinks": 100, "within_10pct": int(flight * 100),
                                "unmeasured": 0, "bins": {}} for corner in ("slow", "fast")}}


def compare(tmp_path, candidate, baselines):
    paths = []
    for index, data in enumerate([candidate] + baselines):
        path = tmp_path / f"judge{index}.json"
        path.write_text(json.dumps(data))
        paths.append(path)
    command = [sys.executable, str(JUDGE), "compare", "--check", "--candidate", str(paths[0]),
               "--out", str(tmp_path / "bars.json")]
    for path in paths[1:]:
        command += ["--baseline", str(path)]
    finished = subprocess.run(command, capture_output=True, text=True)
    bars = {item["bar"]: item for item in json.loads((tmp_path / "bars.json").read_text())}
    return finished.returncode, bars


def baselines():
    return [result(setup_tns=-1000.0), result(setup_tns=-1100.0), result(setup_tns=-900.0)]


def test_a_candidate_that_meets_every_bar_passes(tmp_path):
    status, bars = compare(tmp_path, result(setup_tns=-300.0), baselines())
    assert status == 0, [name for name, bar in bars.items() if not bar["met"]]


def test_a_four_percent_standard_cell_growth_fails(tmp_path):
    # 4% more standard-cell area is only 2% of the total here, so only the
    # standard-cell bar can catch it.
    status, bars = compare(tmp_path, result(setup_tns=-300.0, std_cell=1040.0, total=2040.0), baselines())
    assert status == 1
    assert not bars["std_cell area (um2)"]["met"]
    assert bars["total area (um2)"]["met"]


def test_setup_tns_must_fall_by_sixty_percent(tmp_path):
    status, bars = compare(tmp_path, result(setup_tns=-450.0), baselines())
    assert status == 1
    assert not bars["boundary setup TNS func (ps)"]["met"]


def test_any_unlisted_boundary_hold_violation_fails(tmp_path):
    status, bars = compare(tmp_path, result(setup_tns=-300.0, hold_violations=1), baselines())
    assert status == 1
    assert not bars["boundary hold violations"]["met"]


def test_flight_estimate_below_ninety_percent_fails(tmp_path):
    status, bars = compare(tmp_path, result(setup_tns=-300.0, flight=0.85), baselines())
    assert status == 1
    assert not bars["flight within 10% at slow"]["met"]


# Boundary setup TNS in one mode

def in_mode(data, mode, tns):
    changed = copy.deepcopy(data)
    changed["timing"][mode]["slow"]["setup"]["boundary"]["tns"] = tns
    return changed


def setup_bars(tmp_path, mode, candidate_tns, baseline_tns):
    candidate = in_mode(result(setup_tns=-300.0), mode, candidate_tns)
    runs = [in_mode(result(setup_tns=-1000.0), mode, tns) for tns in baseline_tns]
    status, bars = compare(tmp_path, candidate, runs)
    other = "half" if mode == "func" else "func"
    assert bars[f"boundary setup TNS {other} (ps)"]["met"]
    return status, bars[f"boundary setup TNS {mode} (ps)"]


@pytest.mark.parametrize("mode", ["func", "half"])
def test_a_baseline_without_setup_loss_is_met_by_none(tmp_path, mode):
    status, bar = setup_bars(tmp_path, mode, 0.0, [0.0, 0.0, 0.0])
    assert bar["met"], bar
    assert status == 0


@pytest.mark.parametrize("mode", ["func", "half"])
def test_a_baseline_without_setup_loss_allows_none(tmp_path, mode):
    status, bar = setup_bars(tmp_path, mode, -0.1, [0.0, 0.0, 0.0])
    assert not bar["met"], bar
    assert status == 1


@pytest.mark.parametrize("mode", ["func", "half"])
def test_setup_tns_at_four_tenths_of_the_baseline_is_met(tmp_path, mode):
    status, bar = setup_bars(tmp_path, mode, -400.0, [-1000.0, -1100.0, -900.0])
    assert bar["met"], bar
    assert status == 0


@pytest.mark.parametrize("mode", ["func", "half"])
def test_setup_tns_just_past_four_tenths_of_the_baseline_fails(tmp_path, mode):
    status, bar = setup_bars(tmp_path, mode, -400.1, [-1000.0, -1100.0, -900.0])
    assert not bar["met"], bar
    assert status == 1


@pytest.mark.parametrize("mode", ["func", "half"])
def test_setup_tns_is_read_against_the_baseline_mean(tmp_path, mode):
    status, bar = setup_bars(tmp_path, mode, -399.0, [-1500.0, -500.0])
    assert bar["met"], bar
    assert status == 0
