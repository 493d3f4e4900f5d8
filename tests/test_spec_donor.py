# ----------------------------------------------------------------------------
# test_spec_donor.py : donated slack after a planned hold pad
# ----------------------------------------------------------------------------

import pytest

from anglerfish import budget as budget_module
from conftest import EARLY, LATE, Case, budget_of, clock_port, port, run, write_json

CLOCK    = "clk_core"
PERIOD   = 785.5
RATIO    = 1.8
GUARD    = 5.0
PATH     = "u_core0/req_o > u_slice0/req_i"
CORE     = "out:u_core0/req_o"
SLICE    = "in:u_slice0/req_i"
ROUNDING = 0.06

INSERTION = {"slow": 100.0, "fast": 60.0}
CORE_PIN  = ((100.0, 100.0), (30.0, 30.0))
SLICE_PIN = ((100.0, 100.0), (49.0, 49.0))
FLIGHT    = {"slow": (80.0, 64.0), "fast": (40.0, 12.0)}

# synthesized (max, min) per corner
CORE_DEMAND  = {"slow": (300.0, 10.0), "fast": (150.0, 4.0)}
SLICE_DEMAND = {"slow": (150.0, 6.0), "fast": (75.0, 26.0)}

# round 0 as built: the core misses by 40 ps and the slice input lost hold
CORE_BUILT = {"slow": (460.0, 10.0), "fast": (230.0, 4.0)}


# The kit's hold cell gives a ratio near 1.83, so it is fixed at 1.8 to make
# the 22 ps shortfall cost exactly 39.6 ps at the slow corner.
@pytest.fixture(autouse=True)
def kit_ratio(monkeypatch):
    monkeypatch.setattr(budget_module, "delay_cell_ratio", lambda config: RATIO)


def slice_built(first_greatest):
    """Slice input as built: E1 lost hold, E2 holds the bit's greatest slow delay of 160 ps."""
    return {
        "slow": {"max": 160.0, "min": 6.0, "endpoints": {"list": [
            {"pin": "u_e1_reg/D", "min": 6.0, "max": first_greatest},
            {"pin": "u_e2_reg/D", "min": 150.0, "max": 160.0}]}},
        "fast": {"max": 80.0, "min": 3.0, "endpoints": {"list": [
            {"pin": "u_e1_reg/D", "min": 3.0, "max": 70.0},
            {"pin": "u_e2_reg/D", "min": 60.0, "max": 80.0}]}},
    }


def pair():
    case = Case({"func": {CLOCK: PERIOD}})
    case.master("core", INSERTION, {"clk": clock_port(),
                                    "req_o": port("output", "register", CORE_DEMAND["slow"], CORE_DEMAND["fast"])})
    case.master("l2slice", INSERTION, {"clk": clock_port(),
                                       "req_i": port("input", "register", SLICE_DEMAND["slow"], SLICE_DEMAND["fast"])})
    case.instance("u_core0", "core", CLOCK, *CORE_PIN)
    case.instance("u_slice0", "l2slice", CLOCK, *SLICE_PIN)
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], FLIGHT["slow"], FLIGHT["fast"])
    return case


def write_results(case, work, first_greatest):
    built = slice_built(first_greatest)
    for corner in ("slow", "fast"):
        for name, port_name, figures in (("core", "req_o", {"max": CORE_BUILT[corner][0], "min": CORE_BUILT[corner][1]}),
                                         ("l2slice", "req_i", built[corner])):
            record = case.demand(name)["corners"][corner]["modes"]["func"]
            record["ports"][port_name].update(figures)
            record.update({"format": "anglerfish-result-1", "master": name, "corner": corner, "mode": "func"})
            write_json(work / "results" / name / f"{corner}.func.json", record)


def rounds(work, first_greatest):
    case = pair()
    config = case.write(work)
    assert run("budget", "--config", config, "--work", work) == 0
    write_results(case, work, first_greatest)
    assert run("rebudget", "--config", config, "--work", work, "--round", 0, "--guard", GUARD) == 0
    return budget_of(work, 0), budget_of(work, 1)


def shares(budget, corner="slow"):
    return budget["paths"][PATH]["modes"]["func"][corner]["setup"]["shares"]


def padded_greatest(first_greatest, shortfall, corner):
    """Greatest delay behind the slice input once its least fast delay is raised by shortfall."""
    built = slice_built(first_greatest)[corner]
    least = slice_built(first_greatest)["fast"]["min"] + shortfall
    factor = RATIO if corner == "slow" else 1.0
    fast_list = slice_built(first_greatest)["fast"]["endpoints"]["list"]
    own = {entry["pin"]: entry["max"] for entry in built["endpoints"]["list"]}
    worst = built["max"]
    for entry in fast_list:
        if entry["min"] < least:
            worst = max(worst, own[entry["pin"]] + (least - entry["min"]) * factor)
    return worst


# ----------------------------------------------------------------------------
# Figures of the case
# ----------------------------------------------------------------------------

def test_case_figures():
    # slow room (785.5 + 0.95 * 200 - 1.05 * 200 - 20) / 1.05 - 80 = 630 ps for 450 ps of
    # demand, so round 0 gives the core 420 ps and the slice 210 ps
    room = (PERIOD + EARLY * 200.0 - LATE * 200.0 - 20.0) / LATE - 80.0
    assert room == pytest.approx(630.0, abs=1e-9)
    assert 300.0 + 180.0 * 300.0 / 450.0 == pytest.approx(420.0)
    assert 150.0 + 180.0 * 150.0 / 450.0 == pytest.approx(210.0)

    # fast hold need (1.05 * 109 + 10) / 0.95 - 90 - 12 = 29 ps. Round 0 demand holds 4 + 26 ps,
    # and the built slice only 4 + 3, a shortfall of 22 ps, or 39.6 ps at the slow corner.
    need = (LATE * (49.0 + 60.0) + 10.0) / EARLY - (30.0 + 60.0) - 12.0
    assert need == pytest.approx(29.0, abs=1e-9)
    assert need - 4.0 - 3.0 == pytest.approx(22.0, abs=1e-9)

    # E1 (greatest 150 ps) has 60 ps of own room under the 210 ps share, which the 39.6 ps pad
    # fits. Donating 40 ps as well would leave E1 at 189.6 ps under a 170 ps share.
    assert padded_greatest(150.0, 22.0, "slow") == pytest.approx(189.6, abs=1e-9)
    assert 210.0 - 40.0 - padded_greatest(150.0, 22.0, "slow") == pytest.approx(-19.6, abs=1e-9)
    assert padded_greatest(150.0, 22.0, "fast") == pytest.approx(92.0, abs=1e-9)
    assert padded_greatest(100.0, 22.0, "slow") == pytest.approx(160.0, abs=1e-9)


# ----------------------------------------------------------------------------
# DR-25: a segment that donates and takes a pad
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def dr25(tmp_path_factory):
    work = tmp_path_factory.mktemp("dr25")
    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(budget_module, "delay_cell_ratio", lambda config: RATIO)
        return rounds(work, 150.0)


def test_round_zero(dr25):
    before, _ = dr25
    assert shares(before) == pytest.approx({CORE: 420.0, SLICE: 210.0}, abs=ROUNDING)
    assert before["hold_fixes"] == [] and before["unmet"] == []


def test_padded_endpoint_keeps_its_setup(dr25):
    _, after = dr25
    padded = padded_greatest(150.0, 22.0, "slow")
    new = shares(after)[SLICE]
    assert new - padded >= -ROUNDING, (
        f"slice share {new:.1f} ps under its padded greatest delay {padded:.1f} ps "
        f"(slack {new - padded:.1f} ps), core {shares(after)[CORE]:.1f} ps, "
        f"hold fixes {after['hold_fixes']}, unmet {[entry['reason'] for entry in after['unmet']]}")
    fast = shares(after, "fast")[SLICE]
    assert fast - padded_greatest(150.0, 22.0, "fast") >= -ROUNDING


def test_pad_is_planned_on_the_slice(dr25):
    # Placed before the split against the 210 ps share: the spare goes from 50 to 20.4 ps.
    _, after = dr25
    assert after["hold_fixes"] == [{"path": PATH, "mode": "func", "segment": SLICE,
                                    "extra": pytest.approx(22.0, abs=ROUNDING),
                                    "slow_cost": pytest.approx(29.6, abs=ROUNDING)}]
    assert not [entry for entry in after["unmet"] if entry["reason"] == "hold_unabsorbed"]


def test_donation_after_the_pad(dr25):
    # The slice's achieved delay is its padded 189.6 ps, 20.4 ps under its share and 15.4 ps
    # above the guard. That cannot cover the core's 40 ps miss, so the slice offers half of
    # it (7.7 ps), and the core, on a failed path, grows by that alone.
    _, after = dr25
    assert shares(after) == pytest.approx({CORE: 427.7, SLICE: 202.3}, abs=ROUNDING)
    assert sum(shares(after).values()) <= 630.0 + ROUNDING


# ----------------------------------------------------------------------------
# A pad that the endpoint rule finds free
# ----------------------------------------------------------------------------

def test_free_pad_leaves_the_donation_whole(tmp_path):
    # E1 at 100 ps pads to 139.6 ps, under the bit's own 160 ps, so the pad costs nothing. The
    # slice keeps 50 ps of slack, 45 ps above the guard, and the core's 40 ps miss moves at once.
    before, after = rounds(tmp_path, 100.0)
    assert shares(before) == pytest.approx({CORE: 420.0, SLICE: 210.0}, abs=ROUNDING)
    assert after["hold_fixes"] == [{"path": PATH, "mode": "func", "segment": SLICE,
                                    "extra": pytest.approx(22.0, abs=ROUNDING),
                                    "slow_cost": pytest.approx(0.0, abs=ROUNDING)}]
    assert shares(after) == pytest.approx({CORE: 460.0, SLICE: 170.0}, abs=ROUNDING)
    assert shares(after)[SLICE] >= padded_greatest(100.0, 22.0, "slow") + GUARD - ROUNDING
