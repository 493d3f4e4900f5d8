# ----------------------------------------------------------------------------
# test_spec_rebudget.py : moving time between rounds
# ----------------------------------------------------------------------------

import json
import shutil

import pytest

from anglerfish.config import load as load_config
from anglerfish.model import load_demand, load_flight, load_floorplan, load_results
from anglerfish.rebudget import Rebudgeter
from conftest import EARLY, LATE, Case, budget_of, clock_port, port, run, write_json

CLOCK = "clk_core"
PATH = "u_core0/req_o > u_slice0/req_i"
ROUNDING = 0.15


def room(period, launch, capture, flight):
    return (period + EARLY * capture - 20.0) / LATE - launch - flight


def one_path(period, driver, receiver, flight):
    """core0 to slice0 on one clock, every clock pin at 100 ps with 100 ps of insertion."""
    case = Case({"func": {CLOCK: period}})
    case.master("core", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_o": port("output", "register", (driver, 40.0), (driver / 2, 20.0))})
    case.master("l2slice", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_i": port("input", "register", (receiver, 5.0), (receiver / 2, 2.0))})
    case.instance("u_core0", "core", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.instance("u_slice0", "l2slice", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], (flight, flight * 0.8), (flight / 2, flight * 0.4))
    return case


def slow_shares(budget, path=PATH):
    return budget["paths"][path]["modes"]["func"]["slow"]["setup"]["shares"]


def extracted(case, work, slow_max):
    data = case.flight_file({("req", "u_slice0/req_i"): {"slow": (slow_max, slow_max * 0.8),
                                                          "fast": (slow_max / 2, slow_max * 0.4)}})
    write_json(work / "extracted.json", data)
    return work / "extracted.json"


# ----------------------------------------------------------------------------
# DR-10: a larger extracted flight
# ----------------------------------------------------------------------------

def test_overrun_case(tmp_path):
    # The 800 ps of DR-10 in the design review is 300 + 300 + 180 + 20 underated. With the 5%
    # derate and 200 ps clock arrivals at both ends the same 600 ps needs
    # 1.05 * 780 + 1.05 * 200 - 0.95 * 200 + 20 = 859 ps, and the 198 ps flight then leaves
    # 582 ps for 290 + 295 ps of achieved delay.
    case = one_path(859.0, 300.0, 300.0, 180.0)
    config = case.write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    before = slow_shares(budget_of(tmp_path))
    assert before == pytest.approx({"out:u_core0/req_o": 300.0, "in:u_slice0/req_i": 300.0}, abs=0.1)
    assert room(859.0, 200.0, 200.0, 180.0) == pytest.approx(600.0, abs=0.01)

    case.results(tmp_path, {("core", "req_o"): {"slow": (290.0, 40.0), "fast": (145.0, 20.0)},
                            ("l2slice", "req_i"): {"slow": (295.0, 5.0), "fast": (147.5, 2.0)}})
    flight = extracted(case, tmp_path, 198.0)
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0, "--flight", flight) == 0
    budget = budget_of(tmp_path, 1)
    after = slow_shares(budget)
    listed = [entry for entry in budget["unmet"] if entry.get("path") == PATH]
    fits = sum(after.values()) <= room(859.0, 200.0, 200.0, 198.0) + ROUNDING
    assert fits or listed, f"shares {after} overrun {room(859.0, 200.0, 200.0, 198.0):.1f} ps with no reason"

    # an overrun absorbed on the path is taken in proportion to slack, 12 and 6 ps of the 18
    if fits:
        assert after == pytest.approx({"out:u_core0/req_o": 288.0, "in:u_slice0/req_i": 294.0}, abs=0.15)

    # a share under what the block achieved is an unmet budget and needs its reason
    achieved = {"out:u_core0/req_o": 290.0, "in:u_slice0/req_i": 295.0}
    if any(after[key] + 0.05 < value for key, value in achieved.items()):
        assert {entry["reason"] for entry in listed} & {"segment_over_share", "flight_over_period"}, budget["unmet"]


# ----------------------------------------------------------------------------
# A failed path is never loosened
# ----------------------------------------------------------------------------

def assert_not_loosened(before, after):
    grown = {key: after[key] - before[key] for key in before}
    for key, change in grown.items():
        shrunk = sum(-value for other, value in grown.items() if other != key and value < 0.0)
        assert change <= shrunk + ROUNDING, (key, grown)
    assert sum(after.values()) <= sum(before.values()) + ROUNDING, grown
    return grown


def test_failed_path_is_never_loosened(tmp_path):
    case = one_path(800.0, 300.0, 250.0, 120.0)
    config = case.write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    before = slow_shares(budget_of(tmp_path))

    # The slice misses by 20 ps and the core has 60 ps to spare, but the extracted flight is
    # 60 ps longer, so the achieved delays overrun the room as built by 20 ps.
    receiver = before["in:u_slice0/req_i"] + 20.0
    driver = before["out:u_core0/req_o"] - 60.0
    case.results(tmp_path, {("core", "req_o"): {"slow": (driver, 40.0), "fast": (driver / 2, 20.0)},
                            ("l2slice", "req_i"): {"slow": (receiver, 5.0), "fast": (receiver / 2, 2.0)}})
    assert driver + receiver > room(800.0, 200.0, 200.0, 180.0) + 10.0
    flight = extracted(case, tmp_path, 180.0)
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0, "--flight", flight) == 0
    grown = assert_not_loosened(before, slow_shares(budget_of(tmp_path, 1)))
    assert grown["in:u_slice0/req_i"] > 0.0


def test_listed_path_is_never_loosened(tmp_path):
    # The estimated flight alone overruns the period, so round 0 lists the path as
    # flight_over_period and gives both ends negative shares.
    case = one_path(800.0, 300.0, 250.0, 760.0)
    config = case.write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    assert "flight_over_period" in {entry["reason"] for entry in budget["unmet"] if entry.get("path") == PATH}
    before = slow_shares(budget)

    # The extracted flight leaves room for both blocks as synthesized, but the listing alone
    # makes the path failed, and neither end has slack to give.
    case.results(tmp_path, {})
    assert 300.0 + 250.0 < room(800.0, 200.0, 200.0, 100.0)
    flight = extracted(case, tmp_path, 100.0)
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0, "--flight", flight) == 0
    grown = assert_not_loosened(before, slow_shares(budget_of(tmp_path, 1)))
    assert max(grown.values()) <= ROUNDING, grown


# ----------------------------------------------------------------------------
# A miss on a path that fits takes its unused room
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("core_slack, slice_miss, growth", [
    (0.0, 20.0, 20.0),
    (40.0, 50.0, 50.0),
], ids=["core_at_share", "core_gives_rest"])
def test_miss_takes_unused_room(tmp_path, core_slack, slice_miss, growth):
    case = one_path(800.0, 300.0, 250.0, 120.0)
    config = case.write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    before = slow_shares(budget_of(tmp_path))

    # harvest
    receiver = before["in:u_slice0/req_i"] + slice_miss
    driver = before["out:u_core0/req_o"] - core_slack
    case.results(tmp_path, {("core", "req_o"): {"slow": (driver, 40.0), "fast": (driver / 2, 20.0)},
                            ("l2slice", "req_i"): {"slow": (receiver, 5.0), "fast": (receiver / 2, 2.0)}})

    # extracted flight 30 ps shorter
    built = room(800.0, 200.0, 200.0, 90.0)
    assert driver + receiver <= built
    flight = extracted(case, tmp_path, 90.0)
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0, "--flight", flight,
               "--guard", 10.0) == 0
    after = slow_shares(budget_of(tmp_path, 1))

    # The 30 ps of unused room goes first and the core's offer covers the rest, so a core
    # at its share keeps it.
    assert after["in:u_slice0/req_i"] - before["in:u_slice0/req_i"] == pytest.approx(growth, abs=ROUNDING)
    assert before["out:u_core0/req_o"] - after["out:u_core0/req_o"] == pytest.approx(
        max(0.0, slice_miss - 30.0), abs=ROUNDING)
    assert sum(after.values()) <= built + ROUNDING


def test_listed_over_share_takes_unused_room(tmp_path):
    # A 400 ps estimate over-commits the path, and round 0 lists both ends over their share.
    case = one_path(800.0, 300.0, 250.0, 400.0)
    config = case.write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    reasons = {entry["reason"] for entry in budget["unmet"] if entry.get("path") == PATH}
    assert reasons == {"segment_over_share"}
    before = slow_shares(budget)

    # Harvested at demand under a 100 ps extracted flight, the path fits, so the listing does
    # not fail it and both ends grow to what they achieved.
    case.results(tmp_path, {})
    assert 300.0 + 250.0 <= room(800.0, 200.0, 200.0, 100.0)
    flight = extracted(case, tmp_path, 100.0)
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0, "--flight", flight) == 0
    after = slow_shares(budget_of(tmp_path, 1))
    assert after == pytest.approx({"out:u_core0/req_o": 300.0, "in:u_slice0/req_i": 250.0}, abs=ROUNDING)
    assert before["out:u_core0/req_o"] < 300.0 and before["in:u_slice0/req_i"] < 250.0


# ----------------------------------------------------------------------------
# A room that shrank below the shares
# ----------------------------------------------------------------------------

HUB_PATH   = "u_core0/req_o > u_slice0/req_i > u_slice0/fwd_o > u_hub/fwd_i"
HUB_DRIVER = "out:u_core0/req_o"
HUB_ARC    = "through:u_slice0/req_i>fwd_o"
HUB_INPUT  = "in:u_hub/fwd_i"


def hub_path():
    """core0 drives the hub through the slice's req_i to fwd_o arc; T = 800 ps."""
    case = Case({"func": {CLOCK: 800.0}})
    case.master("core", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_o": port("output", "register", (150.0, 40.0), (75.0, 20.0))})
    case.master("l2slice", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_i": port("input", "through"), "fwd_o": port("output", "through")},
                through={("req_i", "fwd_o"): {"slow": (70.0, 25.0), "fast": (35.0, 12.0)}})
    case.master("hub", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "fwd_i": port("input", "register", (85.0, 10.0), (42.0, 5.0))})
    for name, master in (("u_core0", "core"), ("u_slice0", "l2slice"), ("u_hub", "hub")):
        case.instance(name, master, CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], (60.0, 48.0), (30.0, 24.0))
    case.net("fwd", "u_slice0/fwd_o", ["u_hub/fwd_i"], (70.0, 56.0), (35.0, 28.0))
    return case


def harvest_arc(work, master, start, end, slow_max):
    """Set a through arc's harvested slow max delay, which the case builder keeps at demand."""
    path = work / "results" / master / "slow.func.json"
    record = json.loads(path.read_text())
    for arc in record["through"]:
        if (arc["from"], arc["to"]) == (start, end):
            arc["max"] = slow_max
    write_json(path, record)


def test_shrunk_room_grants_the_overrun(tmp_path):
    case = hub_path()
    config = case.write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    before = slow_shares(budget_of(tmp_path), HUB_PATH)

    # hub misses by 1.2 ps, core and slice hold 14.0 and 16.8 ps under a 20 ps guard
    core = before[HUB_DRIVER] - 14.0
    arc = before[HUB_ARC] - 16.8
    hub = before[HUB_INPUT] + 1.2
    case.results(tmp_path, {("core", "req_o"): {"slow": (core, 40.0), "fast": (75.0, 20.0)},
                            ("hub", "fwd_i"): {"slow": (hub, 10.0), "fast": (42.0, 5.0)}})
    harvest_arc(tmp_path, "l2slice", "req_i", "fwd_o", arc)

    # extracted fwd flight 26.2 ps longer
    data = case.flight_file({("fwd", "u_hub/fwd_i"): {"slow": (96.2, 77.0), "fast": (48.1, 38.5)}})
    write_json(tmp_path / "extracted.json", data)
    built = room(800.0, 200.0, 200.0, 60.0 + 96.2)
    assert sum(before.values()) - built == pytest.approx(26.2, abs=ROUNDING)
    assert core + arc + hub <= built
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0,
               "--flight", tmp_path / "extracted.json", "--guard", 20.0) == 0
    after = slow_shares(budget_of(tmp_path, 1), HUB_PATH)

    # the overrun and the growth are taken in proportion to slack
    assert after[HUB_INPUT] - before[HUB_INPUT] == pytest.approx(1.2, abs=ROUNDING)
    given = {key: before[key] - after[key] for key in (HUB_DRIVER, HUB_ARC)}
    assert sum(given.values()) == pytest.approx(27.4, abs=ROUNDING)
    assert given[HUB_DRIVER] == pytest.approx(27.4 * 14.0 / 30.8, abs=ROUNDING)
    assert given[HUB_ARC] == pytest.approx(27.4 * 16.8 / 30.8, abs=ROUNDING)
    assert sum(after.values()) <= built + ROUNDING


# ----------------------------------------------------------------------------
# Twenty synthetic rounds
# ----------------------------------------------------------------------------

def fan_out_case():
    """core0 drives slice0 and slice1's snoop input, core1 drives slice1; T = 800 ps."""
    case = Case({"func": {CLOCK: 800.0}})
    case.master("core", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_o": port("output", "register", (300.0, 40.0), (150.0, 20.0))})
    case.master("l2slice", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_i": port("input", "register", (250.0, 5.0), (125.0, 2.0)),
                 "snoop_i": port("input", "register", (200.0, 5.0), (100.0, 2.0))})
    for name in ("u_core0", "u_core1", "u_slice0", "u_slice1"):
        case.instance(name, "core" if "core" in name else "l2slice", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.net("req0", "u_core0/req_o", ["u_slice0/req_i", "u_slice1/snoop_i"], (80.0, 64.0), (40.0, 32.0))
    case.net("req1", "u_core1/req_o", ["u_slice1/req_i"], (80.0, 64.0), (40.0, 32.0))
    return case


def test_twenty_rounds_converge_without_oscillation(tmp_path):
    case = fan_out_case()
    config_path = case.write(tmp_path)
    assert run("budget", "--config", config_path, "--work", tmp_path) == 0
    config = load_config(config_path)
    floorplan = load_floorplan(tmp_path / "floorplan.json")
    flight = load_flight(tmp_path / "flight.json")
    previous = budget_of(tmp_path)
    limit = room(800.0, 200.0, 200.0, 80.0)

    # Each block closes half the gap between its natural delay and its written budget. The
    # slices start well above their natural delay and the cores below it.
    natural = {("core", "req_o"): 365.0, ("l2slice", "req_i"): 275.0, ("l2slice", "snoop_i"): 270.0}
    history, moves, directions = [], [], {}
    for _ in range(20):
        achieved = {}
        for (master, name), value in natural.items():
            written = previous["ports"][master][name]["func"]["setup"]["share"]
            delay = value + 0.5 * (written - value)
            achieved[(master, name)] = {"slow": (delay, 10.0), "fast": (delay / 2, 5.0)}
        case.results(tmp_path, achieved)
        timing = load_demand(tmp_path / "demand", floorplan.masters)
        timing.update(load_results(tmp_path / "results", floorplan.masters, ("fast", "slow"), config.modes))
        # The round counter is held at zero so that the three-round cap does not end the synthetic run.
        start = dict(previous, round=0)
        budget = Rebudgeter(config, floorplan, flight, timing, start, 5.0, 1.0).run(None)
        budget = json.loads(json.dumps(budget))

        step = 0.0
        for ident, entry in sorted(budget["paths"].items()):
            new = entry["modes"]["func"]["slow"]["setup"]["shares"]
            old = previous["paths"][ident]["modes"]["func"]["slow"]["setup"]["shares"]
            assert sum(new.values()) <= limit + ROUNDING or any(item.get("path") == ident for item in budget["unmet"])
            for key in new:
                change = new[key] - old[key]
                step = max(step, abs(change))
                if abs(change) > 0.1:
                    directions.setdefault(key, set()).add(change > 0)
        moves.append(step)
        history.append(budget)
        previous = budget

    assert all(len(found) == 1 for found in directions.values()), directions
    assert all(later <= earlier + 0.1 for earlier, later in zip(moves, moves[1:])), moves
    assert moves[0] > 1.0 and moves[-1] <= 1.0, moves
    assert history[-1]["moves"]["converged"]

    # where the moves stop, every block meets what it is given or its miss is listed
    listed = {(entry.get("master"), entry.get("port")) for entry in previous["unmet"]}
    for (master, name), value in natural.items():
        written = previous["ports"][master][name]["func"]["setup"]["share"]
        assert value + 0.5 * (written - value) <= written + 0.5 or (master, name) in listed, (master, name, written)


# ----------------------------------------------------------------------------
# Netlist drop
# ----------------------------------------------------------------------------

def test_renamed_port_keeps_its_history(tmp_path):
    case = fan_out_case()
    config = case.write(tmp_path / "mapped")
    assert run("budget", "--config", config, "--work", tmp_path / "mapped") == 0
    case.results(tmp_path / "mapped", {})
    old = slow_shares(budget_of(tmp_path / "mapped"), "u_core0/req_o > u_slice1/snoop_i")["in:u_slice1/snoop_i"]

    # the drop renames the slice's snoop port and the net that reaches it
    for path in sorted((tmp_path / "mapped").rglob("*.json")):
        if path.parent.name == "round0":
            continue
        text = path.read_text().replace('"req0"', '"req0_b"').replace("snoop_i", "snoop_in_i")
        path.write_text(text)
    shutil.copytree(tmp_path / "mapped", tmp_path / "unmapped")
    write_json(tmp_path / "renames.json", {"l2slice": {"snoop_i": "snoop_in_i"}})

    assert run("rebudget", "--config", config, "--work", tmp_path / "mapped", "--round", 0,
               "--renames", tmp_path / "renames.json") == 0
    budget = budget_of(tmp_path / "mapped", 1)
    assert not [entry for entry in budget["unmet"] if entry["reason"] == "no_history"]
    new = slow_shares(budget, "u_core0/req_o > u_slice1/snoop_in_i")["in:u_slice1/snoop_in_i"]
    assert new == pytest.approx(old, abs=0.1)

    assert run("rebudget", "--config", tmp_path / "unmapped" / "case.toml", "--work", tmp_path / "unmapped",
               "--round", 0) == 0
    fresh = [entry for entry in budget_of(tmp_path / "unmapped", 1)["unmet"] if entry["reason"] == "no_history"]
    assert [(entry["master"], entry["port"]) for entry in fresh] == [("l2slice", "snoop_in_i")]


# ----------------------------------------------------------------------------
# Round limit
# ----------------------------------------------------------------------------

def test_round_limit(tmp_path, capsys):
    case = fan_out_case()
    config = case.write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    case.results(tmp_path, {("core", "req_o"): {"slow": (330.0, 40.0), "fast": (165.0, 20.0)}})
    for number in range(3):
        assert run("rebudget", "--config", config, "--work", tmp_path, "--round", number, "--spread", 0.0) == 0
        assert budget_of(tmp_path, number + 1)["round"] == number + 1
    capsys.readouterr()
    assert budget_of(tmp_path, 3)["moves"]["converged"]

    kept = {path: path.read_bytes() for path in sorted(tmp_path.rglob("*")) if path.is_file()}
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 3) == 2
    message = capsys.readouterr().err
    assert message.startswith("anglerfish: error:") and "3" in message
    assert not (tmp_path / "round4").exists()
    assert {path: path.read_bytes() for path in sorted(tmp_path.rglob("*")) if path.is_file()} == kept

    # a round whose moves stay within the spread stops there
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0, "--spread", 1000.0) == 0
    assert budget_of(tmp_path, 1)["moves"]["converged"]
