# ----------------------------------------------------------------------------
# test_spec_top_bars.py : TNS bars on the top's own paths
# ----------------------------------------------------------------------------

import copy
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
JUDGE = ROOT / "flow" / "judge" / "judge.py"

MODES = ("func", "half")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
PLACES = [(mode, corner, check) for mode in MODES for corner in CORNERS for check in CHECKS]


# Judge results

def figures(tns, violations=0, wns=None):
    return {"wns": wns, "tns": tns, "violations": violations, "endpoints": 100}


def result(setup_tns=-1000.0, hold_violations=0, std_cell=1000.0, total=2000.0, flight=0.95):
    timing = {}
    for mode in MODES:
        timing[mode] = {}
        for corner in CORNERS:
            timing[mode][corner] = {
                "setup": {"boundary": figures(setup_tns if corner == "slow" else 0.0),
                          "internal": figures(-50.0), "top": figures(0.0), "boundary_violators": []},
                "hold": {"boundary": figures(0.0, hold_violations), "internal": figures(0.0),
                         "top": figures(0.0),
                         "boundary_violators": [{"endpoint": f"u_hub/r{index}/D", "slack": -1.0}
                                                for index in range(hold_violations)]},
            }
    electrical = {mode: {corner: {"max_slew": 2, "max_capacitance": 0, "max_fanout": 0}
                         for corner in CORNERS} for mode in MODES}
    return {"format": "anglerfish-judge-1", "timing": timing, "electrical": electrical,
            "area": {"total": total, "std_cell": std_cell, "sram": total - std_cell, "physical": 0.0},
            "flight": {corner: {"fraction": flight, "sinks": 100, "within_10pct": int(flight * 100),
                                "unmeasured": 0, "bins": {}} for corner in CORNERS}}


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


def with_tns(data, place, tns, kind="top"):
    mode, corner, check = place
    changed = copy.deepcopy(data)
    changed["timing"][mode][corner][check][kind]["tns"] = tns
    return changed


def candidate():
    return result(setup_tns=-300.0)


def baselines():
    return [result(setup_tns=-1000.0), result(setup_tns=-1100.0), result(setup_tns=-900.0)]


def bar_name(kind, place):
    mode, corner, check = place
    return f"{kind} {check} TNS {mode} {corner} (ps)"


def limit(bar):
    # Limits are written as text, for example ">= -50.0"
    assert bar["limit"].startswith(">= "), bar
    return float(bar["limit"][3:])


def failed(bars):
    return sorted(name for name, bar in bars.items() if not bar["met"])


# Bar set

def test_every_mode_and_corner_carries_both_top_bars(tmp_path):
    status, bars = compare(tmp_path, candidate(), baselines())
    for place in PLACES:
        assert bar_name("top", place) in bars
        assert bar_name("internal", place) in bars
    assert failed(bars) == []
    assert status == 0


# Misses on the top's own paths

@pytest.mark.parametrize("place", PLACES, ids=["-".join(place) for place in PLACES])
def test_a_top_miss_fails_that_bar_and_only_that_one(tmp_path, place):
    status, bars = compare(tmp_path, with_tns(candidate(), place, -5.0), baselines())
    assert failed(bars) == [bar_name("top", place)]
    assert bars[bar_name("top", place)]["value"] == pytest.approx(-5.0)
    assert status == 1


# Limit from the least run and the spread

def top_bar(tmp_path, place, candidate_tns, baseline_tns):
    runs = [with_tns(run, place, tns) for run, tns in zip(baselines(), baseline_tns)]
    status, bars = compare(tmp_path, with_tns(candidate(), place, candidate_tns), runs)
    return status, bars[bar_name("top", place)]


@pytest.mark.parametrize("place", PLACES, ids=["-".join(place) for place in PLACES])
def test_top_tns_at_the_least_run_less_the_spread_is_met(tmp_path, place):
    # Least run -30 ps and spread 20 ps put the limit at -50 ps
    status, bar = top_bar(tmp_path, place, -50.0, [-10.0, -30.0, -20.0])
    assert limit(bar) == pytest.approx(-50.0)
    assert bar["met"], bar
    assert status == 0


@pytest.mark.parametrize("place", PLACES, ids=["-".join(place) for place in PLACES])
def test_top_tns_just_past_the_least_run_less_the_spread_fails(tmp_path, place):
    status, bar = top_bar(tmp_path, place, -50.1, [-10.0, -30.0, -20.0])
    assert limit(bar) == pytest.approx(-50.0)
    assert not bar["met"], bar
    assert status == 1


def test_the_top_limit_comes_from_the_least_run_not_the_mean(tmp_path):
    # A mean of -40 ps less the 120 ps spread would give -160 ps and fail -180 ps
    place = ("half", "fast", "hold")
    status, bar = top_bar(tmp_path, place, -180.0, [-120.0, 0.0, 0.0])
    assert limit(bar) == pytest.approx(-240.0)
    assert bar["met"], bar
    assert status == 0
    status, bar = top_bar(tmp_path, place, -240.5, [-120.0, 0.0, 0.0])
    assert not bar["met"], bar
    assert status == 1


def test_a_top_figure_better_than_every_run_is_met(tmp_path):
    place = ("func", "slow", "setup")
    status, bar = top_bar(tmp_path, place, 0.0, [-200.0, -250.0, -300.0])
    assert limit(bar) == pytest.approx(-400.0)
    assert bar["met"], bar
    assert status == 0


# Internal and top judged apart

def test_a_top_miss_leaves_the_internal_bar_alone(tmp_path):
    place = ("half", "slow", "setup")
    status, bars = compare(tmp_path, with_tns(candidate(), place, -500.0), baselines())
    internal = bars[bar_name("internal", place)]
    top = bars[bar_name("top", place)]
    assert internal["met"], internal
    assert internal["value"] == pytest.approx(-50.0)
    assert limit(internal) == pytest.approx(-50.0)
    assert not top["met"], top
    assert top["value"] == pytest.approx(-500.0)
    assert limit(top) == pytest.approx(0.0)
    assert status == 1


def test_an_internal_miss_leaves_the_top_bar_alone(tmp_path):
    place = ("func", "fast", "hold")
    status, bars = compare(tmp_path, with_tns(candidate(), place, -500.0, "internal"), baselines())
    internal = bars[bar_name("internal", place)]
    top = bars[bar_name("top", place)]
    assert not internal["met"], internal
    assert internal["value"] == pytest.approx(-500.0)
    assert top["met"], top
    assert top["value"] == pytest.approx(0.0)
    assert limit(top) == pytest.approx(0.0)
    assert failed(bars) == [bar_name("internal", place)]
    assert status == 1
