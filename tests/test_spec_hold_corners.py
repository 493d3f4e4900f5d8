# ----------------------------------------------------------------------------
# test_spec_hold_corners.py : hold shortfall taken at both corners
# ----------------------------------------------------------------------------

import json

import pytest

from anglerfish import budget as budget_module
from anglerfish.budget import Budgeter
from anglerfish.cli import hold_fixer
from anglerfish.config import load as load_config
from anglerfish.model import dumps, load_demand, load_flight, load_floorplan
from conftest import EARLY, LATE, Case, clock_port, port

CLOCK    = "clk_core"
RATIO    = 1.8
PATH     = "u_core0/req_o > u_slice0/req_i"
CORE     = "out:u_core0/req_o"
SLICE    = "in:u_slice0/req_i"
NET      = "req"
SINK     = "u_slice0/req_i"
ROUNDING = 0.06
EXACT    = 1e-6

# clock pins as (early, late) per corner
INSERTION = {"slow": 100.0, "fast": 60.0}
LAUNCH    = {"slow": (57.0, 57.0), "fast": (30.0, 30.0)}
CAPTURE   = {"slow": (104.0, 104.0), "fast": (49.0, 49.0)}

# top net (max, min) per corner
FLIGHT = {"slow": (80.0, 20.0), "fast": (40.0, 12.0)}

# greatest delays, and least delays per corner
CORE_MAX  = {"slow": 430.0, "fast": 240.0}
SLICE_MAX = {"slow": 300.0, "fast": 166.0}
CORE_MIN  = {"slow": 14.0, "fast": 8.0}

# slow-corner setup slack of the path before the split
AMPLE = 170.0
TIGHT = 10.0
NARROW = 25.0


# The kit's hold cell gives a ratio near 1.83, so it is fixed at the
# specification's 1.8 to keep the figures exact.
@pytest.fixture(autouse=True)
def kit_ratio(monkeypatch):
    monkeypatch.setattr(budget_module, "delay_cell_ratio", lambda config: RATIO)


# ----------------------------------------------------------------------------
# Rooms and needs
# ----------------------------------------------------------------------------

def need(corner):
    capture = CAPTURE[corner][1] + INSERTION[corner]
    launch = LAUNCH[corner][0] + INSERTION[corner]
    return (LATE * capture + 10.0) / EARLY - launch - FLIGHT[corner][1]


def period_for(slack):
    """Period that leaves the path this much slow-corner setup slack over its greatest delays."""
    capture = CAPTURE["slow"][0] + INSERTION["slow"]
    launch = LAUNCH["slow"][1] + INSERTION["slow"]
    room = CORE_MAX["slow"] + SLICE_MAX["slow"] + slack
    return (room + FLIGHT["slow"][0]) * LATE - EARLY * capture + LATE * launch + 20.0


def short(slice_min, corner):
    return need(corner) - CORE_MIN[corner] - slice_min[corner]


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

def pair(slice_min, slack=AMPLE):
    """core0 drives slice0 over one top net on one clock."""
    case = Case({"func": {CLOCK: period_for(slack)}})
    case.master("core", INSERTION, {"clk": clock_port(), "req_o": port(
        "output", "register", (CORE_MAX["slow"], CORE_MIN["slow"]), (CORE_MAX["fast"], CORE_MIN["fast"]))})
    case.master("l2slice", INSERTION, {"clk": clock_port(), "req_i": port(
        "input", "register", (SLICE_MAX["slow"], slice_min["slow"]), (SLICE_MAX["fast"], slice_min["fast"]))})
    case.instance("u_core0", "core", CLOCK, LAUNCH["slow"], LAUNCH["fast"])
    case.instance("u_slice0", "l2slice", CLOCK, CAPTURE["slow"], CAPTURE["fast"])
    case.net(NET, "u_core0/req_o", [SINK], FLIGHT["slow"], FLIGHT["fast"])
    return case


def plan_of(case, work, hold_fix=None):
    """Round 0 of a case, as the plan and as budget.json reads back."""
    case.write(work)
    config = load_config(work / "case.toml")
    floorplan = load_floorplan(work / "floorplan.json")
    flight = load_flight(work / "flight.json")
    timing = load_demand(work / "demand", floorplan.masters)
    plan = Budgeter(config, floorplan, flight, timing, hold_fix or hold_fixer(), 0)
    budget = json.loads(dumps(plan.run(None)))
    assert budget["slow_fast_ratio"] == RATIO
    return plan, budget


def least(plan, segment, corner):
    kind, _, name = segment.partition(":")
    return plan.demand((kind, name), corner, "func", "min")


def fix(segment, extra, cost):
    return {"path": PATH, "mode": "func", "segment": segment, "extra": pytest.approx(extra, abs=ROUNDING),
            "slow_cost": pytest.approx(cost, abs=ROUNDING)}


def unabsorbed(budget):
    return [entry for entry in budget["unmet"] if entry["reason"] == "hold_unabsorbed"]


# slice least delays per corner: 5 ps short at fast, 17 ps short at slow
EXAMPLE   = {"fast": 16.0, "slow": 28.0}
FAST_ONLY = {"fast": 16.0, "slow": 50.0}
BOTH_FAST = {"fast": 16.0, "slow": 40.0}
SLOW_ONLY = {"fast": 24.0, "slow": 28.0}
CLEAR     = {"fast": 24.0, "slow": 50.0}


# ----------------------------------------------------------------------------
# Figures of the case
# ----------------------------------------------------------------------------

def test_case_figures():
    # fast need (1.05 * 109 + 10) / 0.95 - 90 - 12 = 29 ps, slow need (1.05 * 204 + 10) / 0.95 - 157 - 20 = 59 ps
    assert need("fast") == pytest.approx(29.0, abs=EXACT)
    assert need("slow") == pytest.approx(59.0, abs=EXACT)
    assert short(EXAMPLE, "fast") == pytest.approx(5.0, abs=EXACT)
    assert short(EXAMPLE, "slow") == pytest.approx(17.0, abs=EXACT)

    # a 5 ps pad leaves the path 8 ps short at slow, and 9.4 ps closes it
    assert short(EXAMPLE, "slow") - 5.0 * RATIO == pytest.approx(8.0, abs=EXACT)
    assert 17.0 / RATIO == pytest.approx(9.4, abs=0.05)

    assert short(FAST_ONLY, "slow") < 0.0 and short(SLOW_ONLY, "fast") < 0.0
    assert 0.0 < short(BOTH_FAST, "slow") / RATIO < short(BOTH_FAST, "fast")
    assert short(CLEAR, "fast") < 0.0 and short(CLEAR, "slow") < 0.0


# ----------------------------------------------------------------------------
# Pad sized at the corner that binds
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("slice_min", [FAST_ONLY, BOTH_FAST], ids=["slow_clear", "slow_smaller"])
def test_fast_corner_binds(tmp_path, slice_min):
    plan, budget = plan_of(pair(slice_min), tmp_path)
    assert budget["hold_fixes"] == [fix(SLICE, 5.0, 5.0 * RATIO)]
    assert unabsorbed(budget) == []
    assert least(plan, SLICE, "fast") == pytest.approx(16.0 + 5.0, abs=EXACT)


def test_specification_example(tmp_path):
    plan, budget = plan_of(pair(EXAMPLE), tmp_path)
    assert budget["hold_fixes"] == [fix(SLICE, 17.0 / RATIO, 17.0)]
    assert budget["hold_fixes"][0]["extra"] == pytest.approx(9.4, abs=0.05)
    assert unabsorbed(budget) == []

    # the pad closes the slow shortfall and leaves the fast corner with room
    assert least(plan, SLICE, "fast") == pytest.approx(16.0 + 17.0 / RATIO, abs=EXACT)
    assert least(plan, SLICE, "slow") == pytest.approx(28.0 + 17.0, abs=EXACT)
    assert CORE_MIN["slow"] + least(plan, SLICE, "slow") >= need("slow") - ROUNDING

    hold = budget["paths"][PATH]["modes"]["func"]["fast"]["hold"]
    assert sum(hold["shares"].values()) >= need("fast") - ROUNDING


def test_slow_shortfall_alone_is_padded(tmp_path):
    plan, budget = plan_of(pair(SLOW_ONLY), tmp_path)
    assert budget["hold_fixes"] == [fix(SLICE, 17.0 / RATIO, 17.0)]
    assert unabsorbed(budget) == []
    assert least(plan, SLICE, "slow") == pytest.approx(28.0 + 17.0, abs=EXACT)


def test_no_shortfall_no_pad(tmp_path):
    plan, budget = plan_of(pair(CLEAR), tmp_path)
    assert budget["hold_fixes"] == []
    assert unabsorbed(budget) == []
    assert least(plan, SLICE, "fast") == pytest.approx(CLEAR["fast"], abs=EXACT)
    assert least(plan, SLICE, "slow") == pytest.approx(CLEAR["slow"], abs=EXACT)


# ----------------------------------------------------------------------------
# Shortfall that fits nowhere
# ----------------------------------------------------------------------------

def test_unabsorbed_at_slow_corner(tmp_path):
    # 10 ps of slack is less than the 17 ps the pad costs at slow, and less
    # than any hold cell on the net costs there.
    _, budget = plan_of(pair(EXAMPLE, TIGHT), tmp_path)
    assert budget["hold_fixes"] == []
    listed = unabsorbed(budget)
    assert [(entry["path"], entry["mode"], entry["corner"], entry["check"]) for entry in listed] == [
        (PATH, "func", "slow", "hold")]
    figures = listed[0]["figures"]
    assert figures["shortfall"] == pytest.approx(17.0 / RATIO, abs=ROUNDING)
    assert figures["slow_cost"] == pytest.approx(17.0, abs=ROUNDING)


# ----------------------------------------------------------------------------
# Top net route
# ----------------------------------------------------------------------------

class HoldCell:
    """Stand-in for the estimator's hold fix, with its own slow-to-fast ratio."""

    def __init__(self, ratio):
        self.ratio = ratio
        self.asked = []

    def __call__(self, config, record, sink, amount, floorplan=None):
        self.asked.append((sink, amount))
        figures = record["sinks"][sink]
        for side in ("max", "min"):
            figures["fast"][side] += amount
            figures["slow"][side] += amount * self.ratio
        return record


def test_net_slow_gain_below_slow_shortfall_is_refused(tmp_path):
    # 25 ps of slack leaves either block under the 17 ps pad cost at slow, so
    # the net is tried. A cell at ratio 1.5 adds 14.2 ps of slow min delay.
    assert 300.0 * (730.0 + NARROW) / 730.0 - 300.0 < 17.0
    assert 430.0 * (730.0 + NARROW) / 730.0 - 430.0 < 17.0

    cell = HoldCell(1.5)
    plan, budget = plan_of(pair(EXAMPLE, NARROW), tmp_path, cell)
    assert cell.asked == [(SINK, pytest.approx(17.0 / RATIO, abs=ROUNDING))]
    assert budget["hold_fixes"] == []
    assert plan.flight.nets[NET]["sinks"][SINK]["slow"]["min"] == pytest.approx(FLIGHT["slow"][1], abs=EXACT)
    listed = unabsorbed(budget)
    assert [(entry["path"], entry["corner"]) for entry in listed] == [(PATH, "slow")]
    assert listed[0]["figures"]["shortfall"] == pytest.approx(17.0 / RATIO, abs=ROUNDING)


def test_net_slow_gain_at_slow_shortfall_is_taken(tmp_path):
    # At ratio 2.0 the cell adds 18.9 ps of slow min delay, and as much
    # again of max delay within the 25 ps of slack.
    cell = HoldCell(2.0)
    plan, budget = plan_of(pair(EXAMPLE, NARROW), tmp_path, cell)
    assert budget["hold_fixes"] == [fix(f"net:{NET}>{SINK}", 17.0 / RATIO, 17.0 / RATIO * 2.0)]
    assert unabsorbed(budget) == []
    grown = plan.flight.nets[NET]["sinks"][SINK]
    assert grown["slow"]["min"] - FLIGHT["slow"][1] >= 17.0 - ROUNDING
    assert grown["fast"]["min"] - FLIGHT["fast"][1] == pytest.approx(17.0 / RATIO, abs=ROUNDING)
