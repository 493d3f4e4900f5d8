# ----------------------------------------------------------------------------
# test_spec_release.py : pads released when their path is gone
# ----------------------------------------------------------------------------

import json

import pytest

from anglerfish import budget as budget_module
from anglerfish.budget import Budgeter
from anglerfish.cli import hold_fixer
from anglerfish.config import load as load_config
from anglerfish.model import dumps, load_demand, load_flight, load_floorplan, load_results
from anglerfish.rebudget import Rebudgeter
from conftest import EARLY, LATE, Case, budget_of, clock_port, port, run, write_json

CLOCK    = "clk_core"
PERIOD   = 785.5
RATIO    = 1.8
ROUNDING = 0.06
EXACT    = 1e-6

PATH0  = "u_core0/req_o > u_slice0/req_i"
PATH1  = "u_core1/req_o > u_slice1/req_i"
SLICE0 = "in:u_slice0/req_i"
SLICE1 = "in:u_slice1/req_i"

INSERTION  = {"slow": 100.0, "fast": 60.0}
SLOW_PIN   = (100.0, 100.0)
CAPTURE    = (49.0, 49.0)
LAUNCH     = {"func": 30.0, "half": 34.0}
NET_SLOW   = (80.0, 64.0)
NET_FAST   = {"req0": (40.0, 16.0), "req1": (40.0, 24.0)}

# synthesized (max, min) per corner
CORE_DEMAND  = {"slow": (300.0, 10.0), "fast": (150.0, 4.0)}
SLICE_DEMAND = {"slow": (150.0, 6.0), "fast": (75.0, 3.0)}

# slice input as harvested after round 0: (fast min, slow min)
HARVEST = {
    "as_planned": (21.0, 40.0),
    "short":      (19.0, 30.0),
    "long":       (25.0, 50.0),
}
SLICE_BUILT_MAX = {"slow": 180.0, "fast": 90.0}


# The kit's hold cell gives a ratio near 1.83, so it is fixed at 1.8 to keep
# the figures below exact.
@pytest.fixture(autouse=True)
def kit_ratio(monkeypatch):
    monkeypatch.setattr(budget_module, "delay_cell_ratio", lambda config: RATIO)


# ----------------------------------------------------------------------------
# Case and its figures
# ----------------------------------------------------------------------------

def need(mode, net):
    launch = LAUNCH[mode] + INSERTION["fast"]
    capture = CAPTURE[1] + INSERTION["fast"]
    return (LATE * capture + 10.0) / EARLY - launch - NET_FAST[net][1]


def shortfall(mode, net, slice_least):
    return need(mode, net) - CORE_DEMAND["fast"][1] - slice_least


def released(harvested, corner):
    """Least delay of the slice input once the 18 ps pad of round 0 is taken out."""
    natural = SLICE_DEMAND[corner][1]
    taken = 18.0 if corner == "fast" else 18.0 * RATIO
    return max(natural, harvested - taken)


def two_pairs():
    """core0 to slice0 and core1 to slice1, in func and half on one clock."""
    case = Case({"func": {CLOCK: PERIOD}, "half": {CLOCK: PERIOD}})
    case.master("core", INSERTION, {"clk": clock_port(),
                                    "req_o": port("output", "register", CORE_DEMAND["slow"], CORE_DEMAND["fast"])})
    case.master("l2slice", INSERTION, {"clk": clock_port(),
                                       "req_i": port("input", "register", SLICE_DEMAND["slow"], SLICE_DEMAND["fast"])})
    for index in (0, 1):
        case.instance(f"u_core{index}", "core", CLOCK, SLOW_PIN, (LAUNCH["func"],) * 2)
        case.instance(f"u_slice{index}", "l2slice", CLOCK, SLOW_PIN, CAPTURE)
        case.latency[f"u_core{index}/clk"]["half"]["fast"].update(early=LAUNCH["half"], late=LAUNCH["half"])
        net = f"req{index}"
        case.net(net, f"u_core{index}/req_o", [f"u_slice{index}/req_i"], NET_SLOW, NET_FAST[net])
    return case


def loaded(work, floorplan_path):
    config = load_config(work / "case.toml")
    floorplan = load_floorplan(floorplan_path)
    flight = load_flight(work / "flight.json")
    timing = load_demand(work / "demand", floorplan.masters)
    return config, floorplan, flight, timing


def fix(path, mode, segment, extra):
    return {"path": path, "mode": mode, "segment": segment, "extra": pytest.approx(extra, abs=ROUNDING),
            "slow_cost": pytest.approx(extra * RATIO, abs=ROUNDING)}


def round_zero(work):
    case = two_pairs()
    case.write(work)
    config, floorplan, flight, timing = loaded(work, work / "floorplan.json")
    plan = Budgeter(config, floorplan, flight, timing, hold_fixer(), 0)
    return case, json.loads(dumps(plan.run(None)))


# ----------------------------------------------------------------------------
# Round 1 on an edited floorplan
# ----------------------------------------------------------------------------

def hold_case_in(mode):
    def edit(data):
        data["modes"][mode]["constants"] = {"req0": 0}
    return edit


def drop_req0(data):
    del data["nets"]["req0"]


EDITS = {
    "unchanged":    lambda data: None,
    "case_in_half": hold_case_in("half"),
    "case_in_func": hold_case_in("func"),
    "dropped":      drop_req0,
}


def harvested(case, work, harvest):
    fast_least, slow_least = HARVEST[harvest]
    case.results(work, {("l2slice", "req_i"): {"slow": (SLICE_BUILT_MAX["slow"], slow_least),
                                                "fast": (SLICE_BUILT_MAX["fast"], fast_least)}})


def edited_floorplan(work, edit):
    data = json.loads((work / "floorplan.json").read_text())
    EDITS[edit](data)
    write_json(work / "floorplan_round1.json", data)
    return work / "floorplan_round1.json"


def round_one(work, edit, harvest):
    case, before = round_zero(work)
    harvested(case, work, harvest)
    config, floorplan, flight, timing = loaded(work, edited_floorplan(work, edit))
    natural = load_demand(work / "demand", floorplan.masters)
    timing.update(load_results(work / "results", floorplan.masters, ("fast", "slow"), config.modes))
    plan = Rebudgeter(config, floorplan, flight, timing, before, 5.0, 1.0, hold_fix=hold_fixer(), natural=natural)
    after = json.loads(dumps(plan.run(None)))
    return before, plan, after


def least(plan, segment, corner, mode):
    kind, _, name = segment.partition(":")
    return plan.demand((kind, name), corner, mode, "min")


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def test_case_figures():
    # fast hold need (1.05 * 109 + 10) / 0.95 = 131 ps less launch and flight
    assert need("func", "req0") == pytest.approx(25.0, abs=EXACT)
    assert need("half", "req0") == pytest.approx(21.0, abs=EXACT)
    assert need("func", "req1") == pytest.approx(17.0, abs=EXACT)
    assert need("half", "req1") == pytest.approx(13.0, abs=EXACT)

    # shortfalls on synthesized demand, largest first
    assert [shortfall(mode, net, 3.0) for net, mode in
            (("req0", "func"), ("req0", "half"), ("req1", "func"), ("req1", "half"))] == \
        pytest.approx([18.0, 14.0, 10.0, 6.0], abs=EXACT)

    # slow room (785.5 + 0.95 * 200 - 1.05 * 200 - 20) / 1.05 - 80 = 630 ps, slice share 210 ps
    room = (PERIOD + EARLY * 200.0 - LATE * 200.0 - 20.0) / LATE - NET_SLOW[0]
    assert room == pytest.approx(630.0, abs=EXACT)
    assert 150.0 + (room - 450.0) * 150.0 / 450.0 - 150.0 >= 18.0 * RATIO

    # least delays without the pad
    assert [released(HARVEST[name][0], "fast") for name in ("as_planned", "short", "long")] == \
        pytest.approx([3.0, 3.0, 7.0], abs=EXACT)
    assert [released(HARVEST[name][1], "slow") for name in ("as_planned", "short", "long")] == \
        pytest.approx([7.6, 6.0, 17.6], abs=EXACT)


def test_round_zero_pads_the_first_slice(tmp_path):
    # Every placement falls short, so the capturing slice input takes the
    # largest shortfall, which covers the three smaller ones.
    _, before = round_zero(tmp_path)
    assert before["hold_fixes"] == [fix(PATH0, "func", SLICE0, 18.0)]
    assert not [entry for entry in before["unmet"] if entry["reason"] == "hold_unabsorbed"]
    assert before["paths"][PATH0]["modes"]["func"]["fast"]["hold"]["need"] == pytest.approx(25.0, abs=ROUNDING)
    assert before["paths"][PATH0]["modes"]["half"]["fast"]["hold"]["need"] == pytest.approx(21.0, abs=ROUNDING)


# ----------------------------------------------------------------------------
# Pads whose path still exists
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("edit", ["unchanged", "case_in_half"])
def test_pad_of_a_live_path_is_kept(tmp_path, edit):
    # The fix was placed for PATH0 in func, which still exists there, so the
    # harvested 21 ps stays the least delay and nothing is short.
    _, plan, after = round_one(tmp_path, edit, "as_planned")
    for mode in ("func", "half"):
        for segment in (SLICE0, SLICE1):
            assert least(plan, segment, "fast", mode) == pytest.approx(21.0, abs=EXACT)
            assert least(plan, segment, "slow", mode) == pytest.approx(40.0, abs=EXACT)
    assert after["hold_fixes"] == []
    assert not [entry for entry in after["unmet"] if entry["reason"] == "hold_unabsorbed"]


def test_kept_pad_is_not_raised_to_the_plan(tmp_path):
    # A pad built 2 ps short is taken as harvested, not as planned, so PATH0
    # falls 2 ps short again in func. Only slice0 is short, so the path's own
    # top net takes it and the slice keeps its harvested least delay.
    _, plan, after = round_one(tmp_path, "unchanged", "short")
    assert shortfall("func", "req0", 19.0) == pytest.approx(2.0, abs=EXACT)
    assert shortfall("half", "req0", 19.0) < 0.0
    found = [(entry["path"], entry["mode"], entry["segment"], entry["extra"]) for entry in after["hold_fixes"]]
    assert found == [(PATH0, "func", "net:req0>u_slice0/req_i", pytest.approx(2.0, abs=ROUNDING))]
    for mode in ("func", "half"):
        assert least(plan, SLICE0, "fast", mode) == pytest.approx(19.0, abs=EXACT)
        assert least(plan, SLICE0, "slow", mode) == pytest.approx(30.0, abs=EXACT)


# ----------------------------------------------------------------------------
# Pads whose path a case value removed
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("harvest", sorted(HARVEST))
def test_case_value_releases_the_pad(tmp_path, harvest):
    # PATH0 is gone in func, so its 18 ps pad is taken out. PATH0 in half is
    # then the largest shortfall and takes its own pad on the slice input.
    fast_built, slow_built = HARVEST[harvest]
    _, plan, after = round_one(tmp_path, "case_in_func", harvest)
    assert {"path": PATH0, "net": "req0", "why": "case in func"} in after["dropped"]
    assert "func" not in after["paths"][PATH0]["modes"]

    extra = shortfall("half", "req0", released(fast_built, "fast"))
    assert extra == pytest.approx({"as_planned": 14.0, "short": 14.0, "long": 10.0}[harvest], abs=EXACT)
    assert shortfall("func", "req1", released(fast_built, "fast") + extra) < 0.0
    assert after["hold_fixes"] == [fix(PATH0, "half", SLICE0, extra)]
    assert not [entry for entry in after["unmet"] if entry["reason"] == "hold_unabsorbed"]

    # least delays without the released pad, never below demand with this round's plan
    fast = max(SLICE_DEMAND["fast"][1] + extra, fast_built - 18.0 + extra)
    slow = max(SLICE_DEMAND["slow"][1] + extra * RATIO, slow_built - 18.0 * RATIO + extra * RATIO)
    assert fast == pytest.approx(17.0, abs=EXACT)
    assert slow == pytest.approx({"as_planned": 32.8, "short": 31.2, "long": 35.6}[harvest], abs=EXACT)
    for mode in ("func", "half"):
        for segment in (SLICE0, SLICE1):
            assert least(plan, segment, "fast", mode) == pytest.approx(fast, abs=EXACT)
            assert least(plan, segment, "slow", mode) == pytest.approx(slow, abs=EXACT)

    hold = after["paths"][PATH0]["modes"]["half"]["fast"]["hold"]
    assert hold["need"] == pytest.approx(21.0, abs=ROUNDING)
    assert hold["shares"][SLICE0] >= fast - ROUNDING


# ----------------------------------------------------------------------------
# Pads whose path a netlist drop removed
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("harvest", sorted(HARVEST))
def test_netlist_drop_releases_the_pad(tmp_path, harvest):
    # With req0 gone PATH0 is traced in no mode. PATH1 in func is then the
    # largest shortfall on the released least delay, and as slice0 has no
    # short path left, the path's own top net takes it.
    fast_built, slow_built = HARVEST[harvest]
    _, plan, after = round_one(tmp_path, "dropped", harvest)
    assert PATH0 not in after["paths"]

    extra = shortfall("func", "req1", released(fast_built, "fast"))
    assert extra == pytest.approx({"as_planned": 10.0, "short": 10.0, "long": 6.0}[harvest], abs=EXACT)
    found = [(entry["path"], entry["mode"], entry["segment"], entry["extra"]) for entry in after["hold_fixes"]]
    assert found == [(PATH1, "func", "net:req1>u_slice1/req_i", pytest.approx(extra, abs=ROUNDING))]
    for mode in ("func", "half"):
        assert least(plan, SLICE1, "fast", mode) == pytest.approx(released(fast_built, "fast"), abs=EXACT)
        assert least(plan, SLICE1, "slow", mode) == pytest.approx(released(slow_built, "slow"), abs=EXACT)
    assert not [entry for entry in after["unmet"] if entry["reason"] == "hold_unabsorbed"]


# ----------------------------------------------------------------------------
# Rebudget command
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("edit", sorted(EDITS))
def test_rebudget_command(tmp_path, edit):
    case = two_pairs()
    config = case.write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    assert budget_of(tmp_path)["hold_fixes"] == [fix(PATH0, "func", SLICE0, 18.0)]

    harvested(case, tmp_path, "as_planned")
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0,
               "--floorplan", edited_floorplan(tmp_path, edit)) == 0
    found = [(entry["path"], entry["mode"], entry["segment"], entry["extra"])
             for entry in budget_of(tmp_path, 1)["hold_fixes"]]
    expected = {
        "unchanged":    [],
        "case_in_half": [],
        "case_in_func": [(PATH0, "half", SLICE0, pytest.approx(14.0, abs=ROUNDING))],
        "dropped":      [(PATH1, "func", "net:req1>u_slice1/req_i", pytest.approx(10.0, abs=ROUNDING))],
    }
    assert found == expected[edit]
