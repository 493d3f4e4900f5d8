# ----------------------------------------------------------------------------
# test_spec_holdback.py : planned block hold delay taken back on rebudget
# ----------------------------------------------------------------------------

import shutil

import pytest

from anglerfish.budget import liberty_arcs
from anglerfish.cli import hold_fixer
from anglerfish.config import load as load_config
from anglerfish.model import load_demand, load_flight, load_floorplan, load_results
from anglerfish.rebudget import Rebudgeter
from conftest import Case, budget_of, clock_port, port, run, write_json

CLOCK  = "clk_core"
PERIOD = 700.0
PATH   = "u_core0/req_o > u_hub/x_i"
INTO   = "in:u_hub/x_i"
OUT    = "out:u_core0/req_o"

# synthesized (max, min) per corner
HUB  = {"slow": (250.0, 4.0), "fast": (125.0, 2.0)}
CORE = {"slow": (150.0, 4.0), "fast": (75.0, 2.0)}

# tolerances on figures rounded to 0.1 ps, and on those that carry a rounded cost
ROUNDING = 0.15
CARRIED  = 0.25


# ----------------------------------------------------------------------------
# The hub case
# ----------------------------------------------------------------------------

def hub_case():
    # The hub's fast clock arrives 25 ps after core0's, so hold needs
    # (1.05 * 235 + 10) / 0.95 - 210 - 5 = 55.3 ps of block delay against 4 ps of
    # demand. Every placement falls short, so the block with the most setup spare,
    # the hub, takes the 51.3 ps in round 0.
    case = Case({"func": {CLOCK: PERIOD}})
    case.master("core", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_o": port("output", "register", CORE["slow"], CORE["fast"])})
    case.master("hub", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "x_i": port("input", "register", HUB["slow"], HUB["fast"])})
    case.instance("u_core0", "core", CLOCK, (250.0, 250.0), (150.0, 150.0))
    case.instance("u_hub", "hub", CLOCK, (280.0, 285.0), (170.0, 175.0))
    case.net("x", "u_core0/req_o", ["u_hub/x_i"], (60.0, 48.0), (30.0, 5.0))
    return case


def round_zero(work):
    case = hub_case()
    config = case.write(work)
    assert run("budget", "--config", config, "--work", work) == 0
    return case, config, budget_of(work)


def twin(work, name, fixes=None):
    """A copy of a round-0 work folder, with its hold fixes replaced if fixes is given."""
    other = work.parent / name
    shutil.copytree(work, other)
    if fixes is not None:
        budget = budget_of(other)
        budget["hold_fixes"] = fixes
        write_json(other / "round0" / "budget.json", budget)
    return other, other / "case.toml"


def block_fix(budget, segment=INTO):
    """Summed extra and slow cost of the block hold fixes on one segment."""
    fixes = [fix for fix in budget["hold_fixes"] if fix["segment"] == segment]
    return sum(fix["extra"] for fix in fixes), sum(fix["slow_cost"] for fix in fixes)


def round_one(case, config, work, hub, core=None):
    """Harvest the given (max, min) per corner and rebudget round 0."""
    achieved = {("hub", "x_i"): hub}
    if core is not None:
        achieved[("core", "req_o")] = core
    case.results(work, achieved)
    assert run("rebudget", "--config", config, "--work", work, "--round", 0) == 0
    return budget_of(work, 1)


def harvest(slow_max, fast_max, fast_min, table=HUB):
    # A pad built at fast shows at slow too, at the case's slow-to-fast ratio,
    # since hold is now checked at both corners.
    ratio = table["slow"][0] / table["fast"][0]
    slow_min = table["slow"][1] + max(0.0, fast_min - table["fast"][1]) * ratio
    return {"slow": (slow_max, slow_min), "fast": (fast_max, fast_min)}


def shares(budget, corner="slow"):
    return budget["paths"][PATH]["modes"]["func"][corner]["setup"]["shares"]


def listed(budget, segment):
    """Path and port entries of unmet that name one segment."""
    kind, _, name = segment.partition(":")
    instance, _, port_name = name.partition("/")
    master = {"u_hub": "hub", "u_core0": "core"}[instance]
    return [entry for entry in budget["unmet"]
            if entry["figures"].get("segment") == segment
            or (entry.get("master") == master and entry.get("port") == port_name)]


def achieved_delay(work, config_path, segment, corner):
    """The delay that round 1 charges a segment, after its own hold plan."""
    config = load_config(config_path)
    floorplan = load_floorplan(work / "floorplan.json")
    timing = load_demand(work / "demand", floorplan.masters)
    timing.update(load_results(work / "results", floorplan.masters, ("fast", "slow"), config.modes))
    natural = load_demand(work / "demand", floorplan.masters)
    plan = Rebudgeter(config, floorplan, load_flight(work / "flight.json"), timing, budget_of(work),
                      5.0, 1.0, None, hold_fixer(), natural)
    plan.run(liberty_arcs(config))
    kind, _, name = segment.partition(":")
    return plan.demand((kind, name), corner, "func", "max")


def planned(tmp_path):
    """Round 0 of the hub case with its hold fix, the fix's extra and cost, and the ratio."""
    work = tmp_path / "held"
    case, config, before = round_zero(work)
    extra, cost = block_fix(before)
    assert extra > 40.0, before["hold_fixes"]
    ratio = cost / extra
    assert ratio == pytest.approx(before["slow_fast_ratio"], abs=0.05)
    return work, case, config, before, extra, cost, ratio


def same_round(first, second):
    for corner in ("slow", "fast"):
        assert shares(first, corner) == pytest.approx(shares(second, corner), abs=ROUNDING), corner
    assert first["hold_fixes"] == second["hold_fixes"]
    assert [dict(entry, figures=None) for entry in first["unmet"]] == \
        [dict(entry, figures=None) for entry in second["unmet"]]
    for mine, theirs in zip(first["unmet"], second["unmet"]):
        assert mine["figures"] == pytest.approx(theirs["figures"], abs=CARRIED), (mine, theirs)


# ----------------------------------------------------------------------------
# Take-back
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("kept", [False, True], ids=["replanned", "kept"])
def test_planned_hold_delay_is_taken_back(tmp_path, kept):
    # replanned: the harvested fast min is the synthesized one, so round 1 plans the fix again;
    # kept: the block's min already holds the extra, so round 1 plans nothing
    work, case, config, before, extra, cost, ratio = planned(tmp_path)
    fast_min = HUB["fast"][1] + (extra if kept else 0.0)
    plain, plain_config = twin(work, "plain", fixes=[])

    held = round_one(case, config, work, harvest(HUB["slow"][0] + cost, HUB["fast"][0] + extra, fast_min))
    bare = round_one(case, plain_config, plain, harvest(HUB["slow"][0], HUB["fast"][0], fast_min))

    # the old fix makes no difference to round 1
    same_round(held, bare)
    assert shares(held)[INTO] <= shares(before)[INTO] + ROUNDING
    assert not [entry for entry in held["unmet"] if entry["reason"] == "hold_unabsorbed"]

    # synthesized demand plus round 1's own plan
    again, _ = block_fix(held)
    if kept:
        assert again == 0.0
    else:
        assert again == pytest.approx(extra, abs=ROUNDING)
    assert achieved_delay(work, config, INTO, "slow") == pytest.approx(HUB["slow"][0] + again * ratio, abs=CARRIED)
    assert achieved_delay(work, config, INTO, "fast") == pytest.approx(HUB["fast"][0] + again, abs=CARRIED)


def test_overrun_past_the_plan_is_charged_alone(tmp_path):
    work, case, config, before, extra, cost, ratio = planned(tmp_path)
    plain, plain_config = twin(work, "plain", fixes=[])
    over = shares(before)[INTO] + 40.0
    fast_min = HUB["fast"][1] + extra

    held = round_one(case, config, work, harvest(over + cost, HUB["fast"][0] + extra, fast_min))
    bare = round_one(case, plain_config, plain, harvest(over, HUB["fast"][0], fast_min))

    # the hub misses by 40 ps, not by 40 ps and the planned cost
    entries = listed(held, INTO)
    assert entries, held["unmet"]
    assert all(entry["figures"]["least"] == pytest.approx(over, abs=CARRIED) for entry in entries), entries
    same_round(held, bare)


def test_fixes_of_one_port_are_summed(tmp_path):
    work, case, config, before, extra, cost, ratio = planned(tmp_path)
    fix = next(fix for fix in before["hold_fixes"] if fix["segment"] == INTO)
    parts = [dict(fix, extra=round(extra * share, 1), slow_cost=round(cost * share, 1)) for share in (0.4, 0.6)]
    split, split_config = twin(work, "split", fixes=parts)
    over = shares(before)[INTO] + 40.0
    fast_min = HUB["fast"][1] + extra

    held = round_one(case, split_config, split, harvest(over + cost, HUB["fast"][0] + extra, fast_min))
    entries = listed(held, INTO)
    assert entries, held["unmet"]
    assert all(entry["figures"]["least"] == pytest.approx(over, abs=CARRIED) for entry in entries), entries


# ----------------------------------------------------------------------------
# Floor at the synthesized demand
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("kept", [False, True], ids=["replanned", "kept"])
def test_take_back_stops_at_synthesized_demand(tmp_path, kept):
    # The block built a quarter of the planned delay. The rest would take the
    # achieved delay 70 ps below what synthesis says the port needs.
    work, case, config, before, extra, cost, ratio = planned(tmp_path)
    fast_min = HUB["fast"][1] + (extra if kept else 0.0)
    full, full_config = twin(work, "full")

    quarter = round_one(case, config, work,
                        harvest(HUB["slow"][0] + cost / 4, HUB["fast"][0] + extra / 4, fast_min))
    whole = round_one(case, full_config, full, harvest(HUB["slow"][0] + cost, HUB["fast"][0] + extra, fast_min))
    same_round(quarter, whole)

    again, _ = block_fix(quarter)
    slow = achieved_delay(work, config, INTO, "slow")
    fast = achieved_delay(work, config, INTO, "fast")
    assert slow == pytest.approx(HUB["slow"][0] + again * ratio, abs=CARRIED)
    assert fast == pytest.approx(HUB["fast"][0] + again, abs=CARRIED)
    assert slow >= HUB["slow"][0] + again * ratio - ROUNDING
    assert slow > HUB["slow"][0] + cost / 4 - cost + again * ratio + 50.0


def test_floor_bounds_what_a_donor_gives(tmp_path):
    # core0 misses by 200 ps. Over its synthesized delay the hub has 150 ps
    # above the guard, too little to cover the miss, so it gives half of that.
    # Over the harvest less the full cost it would cover all 200.
    work, case, config, before, extra, cost, ratio = planned(tmp_path)
    old = shares(before)
    miss = 200.0
    core = harvest(old[OUT] + miss, CORE["fast"][0], CORE["fast"][1], table=CORE)
    hub = harvest(HUB["slow"][0] + cost / 4, HUB["fast"][0] + extra / 4, HUB["fast"][1] + extra)
    after = round_one(case, config, work, hub, core)

    offer = old[INTO] - HUB["slow"][0] - 5.0
    assert offer < miss
    give = offer / 2
    unfloored = old[INTO] - (HUB["slow"][0] + cost / 4 - cost) - 5.0
    assert unfloored >= miss
    assert miss > give + 10.0
    assert shares(after)[INTO] == pytest.approx(old[INTO] - give, abs=ROUNDING)
    assert shares(after)[OUT] == pytest.approx(old[OUT] + give, abs=ROUNDING)
    assert shares(after)[INTO] >= HUB["slow"][0] + 5.0

    # core0 stays short and is listed with its harvested delay
    entries = listed(after, OUT)
    assert entries, after["unmet"]
    assert all(entry["figures"]["least"] == pytest.approx(old[OUT] + miss, abs=ROUNDING) for entry in entries)
    assert not listed(after, INTO)


# ----------------------------------------------------------------------------
# Ports without a block fix
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("core_max", [140.0, 165.0], ids=["under", "over"])
def test_port_without_old_fix_is_unchanged(tmp_path, core_max):
    # The hub misses by 40 ps and core0, with no hold fix, gives from its
    # harvested delay, even where that is under its synthesized 150 ps.
    work, case, config, before, extra, cost, ratio = planned(tmp_path)
    old = shares(before)
    core = harvest(core_max, core_max / 2, CORE["fast"][1], table=CORE)
    hub = harvest(old[INTO] + 40.0 + cost, HUB["fast"][0] + extra, HUB["fast"][1] + extra)
    after = round_one(case, config, work, hub, core)

    assert achieved_delay(work, config, OUT, "slow") == pytest.approx(core_max, abs=1e-6)
    assert achieved_delay(work, config, OUT, "fast") == pytest.approx(core_max / 2, abs=1e-6)
    offer = old[OUT] - core_max - 5.0
    give = 40.0 if offer >= 40.0 else offer / 2
    assert shares(after)[OUT] == pytest.approx(old[OUT] - give, abs=ROUNDING)
    assert shares(after)[INTO] == pytest.approx(old[INTO] + give, abs=ROUNDING)


def test_top_net_fix_takes_nothing_back(tmp_path):
    work, case, config, before, extra, cost, ratio = planned(tmp_path)
    fix = next(fix for fix in before["hold_fixes"] if fix["segment"] == INTO)
    on_net, net_config = twin(work, "net", fixes=[dict(fix, segment="net:x>u_hub/x_i")])
    over = shares(before)[INTO] + 40.0

    after = round_one(case, net_config, on_net, harvest(over, HUB["fast"][0], HUB["fast"][1] + extra))
    assert achieved_delay(on_net, net_config, INTO, "slow") == pytest.approx(over, abs=1e-6)
    entries = listed(after, INTO)
    assert entries, after["unmet"]
    assert all(entry["figures"]["least"] == pytest.approx(over, abs=ROUNDING) for entry in entries), entries
