# ----------------------------------------------------------------------------
# test_spec_endpoints.py : hold padding decided on input endpoints
# ----------------------------------------------------------------------------

import json
import pathlib
import shutil
import subprocess

import pytest

from anglerfish import budget as budget_module
from anglerfish.budget import Budgeter
from anglerfish.cli import hold_fixer
from anglerfish.config import load as load_config
from anglerfish.measure import MeasureError, endpoint_record
from anglerfish.model import BlockTiming, ModelError, dumps, load_demand, load_flight, load_floorplan, load_results
from anglerfish.rebudget import Rebudgeter
from conftest import EARLY, LATE, ROOT, Case, clock_port, port

CLOCK     = "clk_core"
RATIO     = 1.8
PATH      = "u_core0/req_o > u_slice0/req_i"
SLICE     = "in:u_slice0/req_i"
CORE      = "out:u_core0/req_o"
ROUNDING  = 0.06
EXACT     = 1e-6

INSERTION = {"slow": 100.0, "fast": 60.0}
SLOW_PIN  = (100.0, 100.0)
LAUNCH    = (30.0, 30.0)
CAPTURE   = (49.0, 49.0)

# synthesized (max, min) per corner
CORE_DEMAND  = {"slow": (430.0, 20.0), "fast": (240.0, 8.0)}
SLICE_DEMAND = {"slow": (300.0, 6.0), "fast": (166.0, 3.0)}
NET_FAST     = (40.0, 12.0)


# The kit's hold cell gives a ratio near 1.83, so it is fixed at the
# specification's 1.8 to keep every figure below exact.
@pytest.fixture(autouse=True)
def kit_ratio(monkeypatch):
    monkeypatch.setattr(budget_module, "delay_cell_ratio", lambda config: RATIO)


# ----------------------------------------------------------------------------
# Rooms and needs of the chosen clocks
# ----------------------------------------------------------------------------

def room(period, flight):
    launch = capture = SLOW_PIN[1] + INSERTION["slow"]
    return (period + EARLY * capture - LATE * launch - 20.0) / LATE - flight


def need(flight):
    capture = CAPTURE[1] + INSERTION["fast"]
    launch = LAUNCH[0] + INSERTION["fast"]
    return (LATE * capture + 10.0) / EARLY - launch - flight


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

class ListedCase(Case):
    """A case whose input bits may carry an endpoint record per corner."""

    def __init__(self, clocks):
        super().__init__(clocks)
        self.lists = {}

    def demand(self, name):
        data = super().demand(name)
        for (master, port_name, corner), entry in self.lists.items():
            if master == name:
                for record in data["corners"][corner]["modes"].values():
                    record["ports"][port_name]["endpoints"] = entry
        return data


def listing(*items, cut=None):
    entries = []
    for pin, low, high in items:
        entry = {"pin": pin, "min": low}
        if high is not None:
            entry["max"] = high
        entries.append(entry)
    record = {"list": entries}
    if cut is not None:
        record["cut"] = cut
    return record


EXAMPLE = {"fast": listing(("u_e1_reg/D", 3.0, 22.0), ("u_e2_reg/D", 80.0, 166.0)),
           "slow": listing(("u_e1_reg/D", 6.0, 40.0), ("u_e2_reg/D", 150.0, 300.0))}


def pair(period, flight, lists=None, slice_fast_min=SLICE_DEMAND["fast"][1]):
    """core0 drives slice0 on one clock, and the slice input may list its endpoints."""
    case = ListedCase({"func": {CLOCK: period}})
    case.master("core", INSERTION, {"clk": clock_port(),
                                    "req_o": port("output", "register", CORE_DEMAND["slow"], CORE_DEMAND["fast"])})
    slice_fast = (SLICE_DEMAND["fast"][0], slice_fast_min)
    case.master("l2slice", INSERTION, {"clk": clock_port(),
                                       "req_i": port("input", "register", SLICE_DEMAND["slow"], slice_fast)})
    case.instance("u_core0", "core", CLOCK, SLOW_PIN, LAUNCH)
    case.instance("u_slice0", "l2slice", CLOCK, SLOW_PIN, CAPTURE)
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], (flight, 60.0), NET_FAST)
    for corner, entry in (lists or {}).items():
        case.lists[("l2slice", "req_i", corner)] = entry
    return case


def inputs(case, work):
    case.write(work)
    return loaded(work)


def loaded(work):
    config = load_config(work / "case.toml")
    floorplan = load_floorplan(work / "floorplan.json")
    flight = load_flight(work / "flight.json")
    timing = load_demand(work / "demand", floorplan.masters)
    return config, floorplan, flight, timing


def plan_of(case, work):
    """Round 0 of a case, as the plan and as budget.json reads back."""
    config, floorplan, flight, timing = inputs(case, work)
    plan = Budgeter(config, floorplan, flight, timing, hold_fixer(), 0)
    budget = json.loads(dumps(plan.run(None)))
    assert budget["slow_fast_ratio"] == RATIO
    return plan, budget


def demand_of(plan, segment, corner, side="max"):
    kind, _, name = segment.partition(":")
    return plan.demand((kind, name), corner, "func", side)


def shares(budget, path=PATH, corner="slow"):
    return budget["paths"][path]["modes"]["func"][corner]["setup"]["shares"]


def fix(segment, extra, cost, path=PATH):
    return {"path": path, "mode": "func", "segment": segment, "extra": pytest.approx(extra, abs=ROUNDING),
            "slow_cost": pytest.approx(cost, abs=ROUNDING)}


# ----------------------------------------------------------------------------
# Endpoint rule
# ----------------------------------------------------------------------------

def test_specification_example(tmp_path):
    assert need(NET_FAST[1]) == pytest.approx(29.0, abs=EXACT)
    assert need(NET_FAST[1]) - CORE_DEMAND["fast"][1] - SLICE_DEMAND["fast"][1] == pytest.approx(18.0, abs=EXACT)

    plan, budget = plan_of(pair(922.0, 80.0, EXAMPLE), tmp_path)
    assert budget["hold_fixes"] == [fix(SLICE, 18.0, 0.0)]
    assert budget["unmet"] == []

    assert demand_of(plan, SLICE, "slow") == pytest.approx(max(300.0, 40.0 + 18.0 * RATIO), abs=EXACT)
    assert demand_of(plan, SLICE, "slow") == pytest.approx(300.0, abs=EXACT)
    assert demand_of(plan, SLICE, "fast") == pytest.approx(max(166.0, 22.0 + 18.0), abs=EXACT)
    assert demand_of(plan, SLICE, "fast", "min") == pytest.approx(3.0 + 18.0, abs=EXACT)

    hold = budget["paths"][PATH]["modes"]["func"]["fast"]["hold"]
    assert hold["need"] == pytest.approx(29.0, abs=ROUNDING)
    assert sum(hold["shares"].values()) >= 29.0 - ROUNDING
    assert hold["shares"][SLICE] >= 3.0 + 18.0 - ROUNDING


def test_design_case_leaves_the_core_its_share(tmp_path):
    # Room 760 ps for a 430 ps core and a 300 ps slice. The whole-port pad of
    # 18 * 1.8 = 32.4 ps on a 312.3 ps slice share would leave the core 415.3 ps.
    total = room(922.0, 80.0)
    assert total == pytest.approx(760.0, abs=EXACT)
    core = 430.0 * total / (430.0 + 300.0)
    slice_share = 300.0 * total / (430.0 + 300.0)
    assert total - slice_share - 18.0 * RATIO < 430.0

    plan, listed = plan_of(pair(922.0, 80.0, EXAMPLE), tmp_path / "listed")
    assert listed["hold_fixes"] == [fix(SLICE, 18.0, 0.0)]
    assert shares(listed) == pytest.approx({CORE: core, SLICE: slice_share}, abs=ROUNDING)
    assert shares(listed)[CORE] >= 430.0 + 17.0
    assert listed["ports"]["core"]["req_o"]["func"]["setup"]["share"] == pytest.approx(core, abs=ROUNDING)

    _, clean = plan_of(pair(922.0, 80.0, EXAMPLE, slice_fast_min=21.0), tmp_path / "clean")
    assert clean["hold_fixes"] == []
    assert shares(listed) == shares(clean)

    _, whole = plan_of(pair(922.0, 80.0), tmp_path / "whole")
    assert not [entry for entry in whole["hold_fixes"] if entry["segment"] in (SLICE, CORE)]
    assert shares(whole)[CORE] >= 430.0 - ROUNDING


VARIANTS = {
    "own_gap": ({"fast": listing(("e1/D", 3.0, 22.0), ("e2/D", 10.0, 160.0), ("e3/D", 25.0, 150.0)),
                 "slow": listing(("e1/D", 6.0, 40.0), ("e2/D", 20.0, 290.0), ("e3/D", 50.0, 299.0))},
                max(300.0, 40.0 + 18.0 * RATIO, 290.0 + (21.0 - 10.0) * RATIO),
                max(166.0, 22.0 + 18.0, 160.0 + (21.0 - 10.0))),
    "bit_greatest": ({"fast": listing(("e1/D", 3.0, 22.0), ("e2/D", 10.0, None)),
                      "slow": listing(("e1/D", 6.0, 40.0), ("e2/D", 20.0, None))},
                     300.0 + (21.0 - 10.0) * RATIO,
                     166.0 + (21.0 - 10.0)),
    "past_cut": ({"fast": listing(("e1/D", 3.0, 22.0), cut=12.0),
                  "slow": listing(("e1/D", 6.0, 40.0), cut=25.0)},
                 300.0 + (21.0 - 12.0) * RATIO,
                 166.0 + (21.0 - 12.0)),
    "cut_above": ({"fast": listing(("e1/D", 3.0, 22.0), cut=25.0),
                   "slow": listing(("e1/D", 6.0, 40.0), cut=50.0)},
                  300.0,
                  166.0),
    "no_list": (None, 300.0 + 18.0 * RATIO, 166.0 + 18.0),
}


@pytest.mark.parametrize("name", sorted(VARIANTS))
def test_endpoint_rule(tmp_path, name):
    lists, slow, fast = VARIANTS[name]
    assert room(1027.0, 80.0) == pytest.approx(860.0, abs=EXACT)
    plan, budget = plan_of(pair(1027.0, 80.0, lists), tmp_path)
    assert budget["hold_fixes"] == [fix(SLICE, 18.0, slow - 300.0)]
    assert demand_of(plan, SLICE, "slow") == pytest.approx(slow, abs=EXACT)
    assert demand_of(plan, SLICE, "fast") == pytest.approx(fast, abs=EXACT)
    assert demand_of(plan, SLICE, "fast", "min") == pytest.approx(3.0 + 18.0, abs=EXACT)
    assert demand_of(plan, CORE, "slow") == pytest.approx(430.0, abs=EXACT)
    assert shares(budget)[SLICE] == pytest.approx(slow * 860.0 / (430.0 + slow), abs=ROUNDING)


def test_output_bit_pads_as_a_whole(tmp_path):
    # Room 803 ps leaves the slice 30 ps of spare and the core 43 ps, so the
    # whole 32.4 ps pad fits only the core.
    assert room(985.0, 97.0) == pytest.approx(803.0, abs=EXACT)
    assert 300.0 * 803.0 / 730.0 - 300.0 - 18.0 * RATIO < 0.0
    assert 430.0 * 803.0 / 730.0 - 430.0 - 18.0 * RATIO >= 0.0

    plan, budget = plan_of(pair(985.0, 97.0), tmp_path)
    assert budget["hold_fixes"] == [fix(CORE, 18.0, 18.0 * RATIO)]
    assert demand_of(plan, CORE, "slow") == pytest.approx(430.0 + 18.0 * RATIO, abs=EXACT)
    assert demand_of(plan, CORE, "fast") == pytest.approx(240.0 + 18.0, abs=EXACT)
    assert demand_of(plan, CORE, "fast", "min") == pytest.approx(8.0 + 18.0, abs=EXACT)
    assert demand_of(plan, SLICE, "slow") == pytest.approx(300.0, abs=EXACT)
    assert shares(budget)[SLICE] >= 300.0 - ROUNDING
    assert shares(budget)[CORE] >= 430.0 + 18.0 * RATIO - ROUNDING


def test_through_arc_pads_as_a_whole(tmp_path):
    # core0, the slice's through arc and the hub take 100, 400 and 100 ps of a
    # 660 ps room, so each keeps a tenth of its demand as spare. A 10 ps
    # shortfall costs 18 ps at the slow corner, which only the arc can take.
    case = Case({"func": {CLOCK: 985.0}})
    case.master("core", INSERTION, {"clk": clock_port(),
                                    "req_o": port("output", "register", (100.0, 20.0), (55.0, 8.0))})
    case.master("l2slice", INSERTION, {"clk": clock_port(), "req_i": port("input", "through"),
                                       "fwd_o": port("output", "through")},
                through={("req_i", "fwd_o"): {"slow": (400.0, 150.0), "fast": (220.0, 5.0)}})
    case.master("hub", INSERTION, {"clk": clock_port(),
                                   "fwd_i": port("input", "register", (100.0, 6.0), (55.0, 3.0))})
    case.instance("u_core0", "core", CLOCK, SLOW_PIN, LAUNCH)
    case.instance("u_slice0", "l2slice", CLOCK, SLOW_PIN, (40.0, 40.0))
    case.instance("u_hub", "hub", CLOCK, SLOW_PIN, CAPTURE)
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], (120.0, 90.0), (60.0, 7.0))
    case.net("fwd", "u_slice0/fwd_o", ["u_hub/fwd_i"], (120.0, 90.0), (60.0, 8.0))
    assert room(985.0, 240.0) == pytest.approx(660.0, abs=EXACT)
    assert need(15.0) - (8.0 + 5.0 + 3.0) == pytest.approx(10.0, abs=EXACT)

    path = "u_core0/req_o > u_slice0/req_i > u_slice0/fwd_o > u_hub/fwd_i"
    arc = "through:u_slice0/req_i>fwd_o"
    plan, budget = plan_of(case, tmp_path)
    assert budget["hold_fixes"] == [fix(arc, 10.0, 10.0 * RATIO, path=path)]
    assert demand_of(plan, arc, "slow") == pytest.approx(400.0 + 10.0 * RATIO, abs=EXACT)
    assert demand_of(plan, arc, "fast") == pytest.approx(220.0 + 10.0, abs=EXACT)
    assert demand_of(plan, arc, "fast", "min") == pytest.approx(5.0 + 10.0, abs=EXACT)
    assert demand_of(plan, "in:u_hub/fwd_i", "slow") == pytest.approx(100.0, abs=EXACT)


# ----------------------------------------------------------------------------
# Where a shortfall is placed
# ----------------------------------------------------------------------------

def test_capturing_input_is_preferred(tmp_path):
    # Room 876 ps leaves the slice 60 ps of spare and the core 86 ps. After the
    # 32.4 ps pad the core would keep more, but the slice input comes first.
    assert room(1027.0, 64.0) == pytest.approx(876.0, abs=EXACT)
    slice_left = 300.0 * 876.0 / 730.0 - 300.0 - 18.0 * RATIO
    core_left = 430.0 * 876.0 / 730.0 - 430.0 - 18.0 * RATIO
    assert 0.0 <= slice_left < core_left

    _, budget = plan_of(pair(1027.0, 64.0), tmp_path)
    assert budget["hold_fixes"] == [fix(SLICE, 18.0, 18.0 * RATIO)]


def test_shortfall_that_fits_nowhere(tmp_path):
    # Room 740 ps leaves the path 10 ps of setup slack, less than the 32.4 ps
    # pad of either block and less than any hold cell that adds 18 ps at fast.
    assert room(922.0, 100.0) == pytest.approx(740.0, abs=EXACT)

    _, budget = plan_of(pair(922.0, 100.0), tmp_path)
    assert budget["hold_fixes"] == []
    listed = [entry for entry in budget["unmet"] if entry["reason"] == "hold_unabsorbed"]
    assert [(entry["path"], entry["mode"]) for entry in listed] == [(PATH, "func")]
    assert any(abs(value - 18.0) <= ROUNDING for value in listed[0]["figures"].values()), listed
    assert shares(budget) == pytest.approx({CORE: 430.0 * 740.0 / 730.0, SLICE: 300.0 * 740.0 / 730.0},
                                           abs=ROUNDING)

    _, free = plan_of(pair(922.0, 100.0, EXAMPLE), tmp_path / "listed")
    assert free["hold_fixes"] == [fix(SLICE, 18.0, 0.0)]


# ----------------------------------------------------------------------------
# Endpoint records
# ----------------------------------------------------------------------------

RAW = {"list": [{"pin": "u_tag_q_reg_3_/D", "min": 12.7, "max": 40.5},
                {"pin": "u_miss_q_reg_0_/D", "min": 31, "max": 141.2},
                {"pin": "u_way_q_reg_1_/D", "min": 36.5}],
       "cut": 44.9}

BAD = {
    "empty":          {"list": []},
    "no_list":        {"cut": 44.9},
    "no_pin":         {"list": [{"min": 12.7, "max": 40.5}]},
    "no_min":         {"list": [{"pin": "u_tag_q_reg_3_/D", "max": 40.5}]},
    "text_min":       {"list": [{"pin": "u_tag_q_reg_3_/D", "min": "12.7"}]},
    "null_min":       {"list": [{"pin": "u_tag_q_reg_3_/D", "min": None}]},
    "boolean_min":    {"list": [{"pin": "u_tag_q_reg_3_/D", "min": True}]},
    "infinite_min":   {"list": [{"pin": "u_tag_q_reg_3_/D", "min": float("inf")}]},
    "text_max":       {"list": [{"pin": "u_tag_q_reg_3_/D", "min": 12.7, "max": "40.5"}]},
    "text_cut":       {"list": [{"pin": "u_tag_q_reg_3_/D", "min": 12.7}], "cut": "44.9"},
}


def block_timing(endpoints):
    record = {"insertion": {"mean": 182.4},
              "ports": {"req_addr_i[3]": {"direction": "input", "kind": "register", "max": 141.2, "min": 12.7,
                                          "endpoints": endpoints}}}
    return BlockTiming("l2slice", "fast", "func", record, "l2slice/fast.func.json")


def test_endpoint_record_round_trip():
    record = endpoint_record(json.loads(json.dumps(RAW)), "l2slice fast func req_addr_i[3]")
    assert record == {"list": [{"pin": "u_tag_q_reg_3_/D", "min": 12.7, "max": 40.5},
                               {"pin": "u_miss_q_reg_0_/D", "min": 31.0, "max": 141.2},
                               {"pin": "u_way_q_reg_1_/D", "min": 36.5}],
                      "cut": 44.9}
    read = block_timing(json.loads(dumps(record))).endpoints("req_addr_i[3]")
    assert read == ([("u_tag_q_reg_3_/D", 12.7, 40.5), ("u_miss_q_reg_0_/D", 31.0, 141.2),
                     ("u_way_q_reg_1_/D", 36.5, None)], 44.9)

    uncut = endpoint_record({"list": RAW["list"][:1]}, "l2slice fast func req_addr_i[3]")
    assert uncut == {"list": [{"pin": "u_tag_q_reg_3_/D", "min": 12.7, "max": 40.5}]}
    assert block_timing(uncut).endpoints("req_addr_i[3]") == ([("u_tag_q_reg_3_/D", 12.7, 40.5)], None)


@pytest.mark.parametrize("name", sorted(BAD))
def test_endpoint_record_refuses(name):
    with pytest.raises(MeasureError):
        endpoint_record(json.loads(json.dumps(BAD[name], allow_nan=True)), "l2slice fast func req_addr_i[3]")


@pytest.mark.parametrize("name", sorted(BAD))
def test_block_timing_refuses(name):
    timing = block_timing(json.loads(json.dumps(BAD[name], allow_nan=True)))
    with pytest.raises(ModelError):
        timing.endpoints("req_addr_i[3]")


# ----------------------------------------------------------------------------
# Rebudget take-back
# ----------------------------------------------------------------------------

def round_one(tmp_path, slow_max, fast_max, fast_min, cost=None):
    """Round 0 on the own_gap lists, then round 1 on a harvested slice without lists."""
    case = pair(1027.0, 80.0, VARIANTS["own_gap"][0])
    _, before = plan_of(case, tmp_path)
    assert before["hold_fixes"] == [fix(SLICE, 18.0, 9.8)]
    if cost is not None:
        before["hold_fixes"][0]["slow_cost"] = cost

    case.lists = {}
    case.results(tmp_path, {("l2slice", "req_i"): {"slow": (slow_max, 6.0), "fast": (fast_max, fast_min)}})
    config, floorplan, flight, timing = loaded(tmp_path)
    natural = load_demand(tmp_path / "demand", floorplan.masters)
    timing.update(load_results(tmp_path / "results", floorplan.masters, ("fast", "slow"), config.modes))
    plan = Rebudgeter(config, floorplan, flight, timing, before, 5.0, 1.0, hold_fix=hold_fixer(), natural=natural)
    after = json.loads(dumps(plan.run(None)))
    return plan, after


TAKE_BACK = {
    "less_cost":  (315.0, 175.0, 21.0, None, 315.0 - 9.8, 175.0 - 9.8 / RATIO),
    "floor":      (305.0, 168.0, 21.0, None, 300.0, 166.0),
    "capped":     (340.0, 190.0, 21.0, 50.0, 340.0 - 18.0 * RATIO, 190.0 - 18.0),
    "new_plan":   (305.0, 168.0, 16.0, None, max(300.0 + 5.0 * RATIO, 305.0 + 5.0 * RATIO - 9.8),
                   max(166.0 + 5.0, 168.0 + 5.0 - 9.8 / RATIO)),
}


@pytest.mark.parametrize("name", sorted(TAKE_BACK))
def test_rebudget_takes_back_the_planned_cost(tmp_path, name):
    slow_max, fast_max, fast_min, cost, slow, fast = TAKE_BACK[name]
    plan, after = round_one(tmp_path, slow_max, fast_max, fast_min, cost)
    planned = [entry for entry in after["hold_fixes"] if entry["segment"] == SLICE]
    if fast_min < 21.0:
        assert planned == [fix(SLICE, 21.0 - fast_min, (21.0 - fast_min) * RATIO)]
    else:
        assert planned == []

    assert demand_of(plan, SLICE, "slow") == pytest.approx(slow, abs=EXACT)
    assert demand_of(plan, SLICE, "fast") == pytest.approx(fast, abs=EXACT)
    assert demand_of(plan, CORE, "slow") == pytest.approx(430.0, abs=EXACT)
    assert demand_of(plan, CORE, "fast") == pytest.approx(240.0, abs=EXACT)


# ----------------------------------------------------------------------------
# Demand limits of the Tcl layer
# ----------------------------------------------------------------------------

def endpoint_list(tmp_path, figures):
    """Run the Tcl layer's endpoint list on {pin: (min, max)} and return it as JSON."""
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        pytest.skip("tclsh is not on PATH")
    folder = ROOT / "anglerfish" / "tcl"
    pairs = " ".join(f"{pin} {{min {low} max {high}}}" for pin, (low, high) in figures.items())
    script = pathlib.Path(tmp_path) / "endpoints.tcl"
    script.write_text("\n".join([
        f"source {folder / 'common.tcl'}",
        f"source {folder / 'ports.tcl'}",
        f"set found [::anglerfish::ports::endpoint_list [dict create {pairs}]]",
        "set cut [expr {[dict exists $found cut] ? [dict get $found cut] : \"null\"}]",
        "puts \"{\\\"list\\\": [dict get $found list], \\\"cut\\\": $cut}\"",
        ""]))
    result = subprocess.run([tclsh, str(script)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    return json.loads(result.stdout)


def test_demand_keeps_24_endpoints(tmp_path):
    figures = {f"u_r{index}_reg/D": (5.0 * index, 100.0 + index) for index in reversed(range(30))}
    found = endpoint_list(tmp_path, figures)
    assert [entry["pin"] for entry in found["list"]] == [f"u_r{index}_reg/D" for index in range(24)]
    assert [entry["min"] for entry in found["list"]] == [5.0 * index for index in range(24)]
    assert [entry["max"] for entry in found["list"]] == [100.0 + index for index in range(24)]
    assert found["cut"] == 5.0 * 24


def test_demand_keeps_a_300_ps_window(tmp_path):
    figures = {"u_way_reg/D": (309.9, 400.0), "u_dirty_reg/D": (400.0, 420.0), "u_tag_reg/D": (10.0, 40.0),
               "u_age_reg/D": (310.5, 410.0), "u_miss_reg/D": (60.0, 90.0), "u_hit_reg/D": (200.0, 300.0)}
    found = endpoint_list(tmp_path, figures)
    assert [entry["pin"] for entry in found["list"]] == ["u_tag_reg/D", "u_miss_reg/D", "u_hit_reg/D", "u_way_reg/D"]
    assert [entry["min"] for entry in found["list"]] == [10.0, 60.0, 200.0, 309.9]
    assert found["cut"] == 310.5

    found = endpoint_list(tmp_path, {"u_tag_reg/D": (10.0, 40.0), "u_miss_reg/D": (60.0, 90.0)})
    assert len(found["list"]) == 2 and found["cut"] is None
