# ----------------------------------------------------------------------------
# test_spec_guard.py : donor guard of the rebudget
# ----------------------------------------------------------------------------

import pytest

from conftest import Case, budget_of, clock_port, port, run

CLOCK    = "clk_core"
PERIOD   = 1000.0
PATH     = "u_core0/req_o > u_slice0/req_i"
DRIVER   = "out:u_core0/req_o"
RECEIVER = "in:u_slice0/req_i"
ROUNDING = 0.15

# synthesized (max, min) per corner
CORE  = {"slow": (300.0, 40.0), "fast": (150.0, 20.0)}
SLICE = {"slow": (250.0, 5.0), "fast": (125.0, 2.0)}


def one_path():
    # 960 / 1.05 - 120 = 794.3 ps of room for 550 ps of demand, so the core's
    # round-0 share is about 433 ps and 60 ps of slack stays above its demand
    case = Case({"func": {CLOCK: PERIOD}})
    case.master("core", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_o": port("output", "register", CORE["slow"], CORE["fast"])})
    case.master("l2slice", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_i": port("input", "register", SLICE["slow"], SLICE["fast"])})
    case.instance("u_core0", "core", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.instance("u_slice0", "l2slice", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], (120.0, 96.0), (60.0, 48.0))
    return case


def slow_shares(budget):
    return budget["paths"][PATH]["modes"]["func"]["slow"]["setup"]["shares"]


def rebudget(work, core_slack, slice_miss, spread=None, guard=None):
    """Round 0, a slow harvest with the core under its share and the slice over, and round 1."""
    case = one_path()
    config = case.write(work)
    assert run("budget", "--config", config, "--work", work) == 0
    before = slow_shares(budget_of(work))

    core = before[DRIVER] - core_slack
    receiver = before[RECEIVER] + slice_miss
    assert core > CORE["slow"][0]
    case.results(work, {("core", "req_o"): {"slow": (core, CORE["slow"][1]), "fast": CORE["fast"]},
                        ("l2slice", "req_i"): {"slow": (receiver, SLICE["slow"][1]), "fast": SLICE["fast"]}})

    command = ["rebudget", "--config", config, "--work", work, "--round", 0]
    if spread is not None:
        command += ["--spread", spread]
    if guard is not None:
        command += ["--guard", guard]
    assert run(*command) == 0
    budget = budget_of(work, 1)
    return before, slow_shares(budget), budget["moves"], core


# ----------------------------------------------------------------------------
# Guard by default and as given
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("spread, guard, expected", [
    (None, None, 5.0),
    (3.0, None, 5.0),
    (5.0, None, 5.0),
    (8.0, None, 8.0),
    (43.4, None, 43.4),
    (43.4, 5.0, 5.0),
    (43.4, 2.0, 2.0),
    (1.0, 20.0, 20.0),
])
def test_guard_recorded(tmp_path, spread, guard, expected):
    _, _, moves, _ = rebudget(tmp_path, 30.0, 50.0, spread, guard)
    assert moves["guard"] == pytest.approx(expected)
    assert moves["spread"] == pytest.approx(1.0 if spread is None else spread)


# ----------------------------------------------------------------------------
# Moves held to the guard
# ----------------------------------------------------------------------------

# The slice misses by 50 ps. A core with 30 ps of slack offers nothing under a
# 43.4 ps guard and half of 25 ps under a 5 ps one. The deficit left is the
# slice's remaining miss, held to the core's remaining slack above the guard.
@pytest.mark.parametrize("slack, spread, guard, growth, deficit", [
    (30.0, 43.4, None, 0.0, 0.0),
    (50.0, 43.4, None, 3.3, 3.3),
    (30.0, 43.4, 5.0, 12.5, 12.5),
    (30.0, 43.4, 2.0, 14.0, 14.0),
    (30.0, None, None, 12.5, 12.5),
    (30.0, 8.0, None, 11.0, 11.0),
    (60.0, 8.0, None, 50.0, 0.0),
    (60.0, 12.0, None, 24.0, 24.0),
])
def test_donor_keeps_the_guard(tmp_path, slack, spread, guard, growth, deficit):
    before, after, moves, core = rebudget(tmp_path, slack, 50.0, spread, guard)
    assert after[RECEIVER] - before[RECEIVER] == pytest.approx(growth, abs=ROUNDING)
    assert before[DRIVER] - after[DRIVER] == pytest.approx(growth, abs=ROUNDING)
    assert after[DRIVER] - core >= min(slack, moves["guard"]) - ROUNDING
    assert moves["deficit"] == pytest.approx(deficit, abs=ROUNDING)
    assert moves["converged"] is (deficit <= moves["spread"])


def test_spread_above_slack_holds_the_donor(tmp_path):
    # a spread of 43.4 ps leaves the 30 ps donor untouched; a 5 ps guard lets it give
    before, after, moves, _ = rebudget(tmp_path / "spread", 30.0, 50.0, spread=43.4)
    assert moves["guard"] == pytest.approx(43.4)
    assert after == pytest.approx(before, abs=ROUNDING)

    before, after, moves, _ = rebudget(tmp_path / "given", 30.0, 50.0, spread=43.4, guard=5.0)
    assert moves["guard"] == pytest.approx(5.0)
    assert before[DRIVER] - after[DRIVER] > 10.0
    assert after[RECEIVER] - before[RECEIVER] > 10.0
