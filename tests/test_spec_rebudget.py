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

def test_failed_path_is_never_loosened(tmp_path):
    case = one_path(800.0, 300.0, 250.0, 120.0)
    config = case.write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    before = slow_shares(budget_of(tmp_path))

    # the slice misses by 20 ps, the core has 60 ps to spare, and the extracted flight is 30 ps shorter
    receiver = before["in:u_slice0/req_i"] + 20.0
    driver = before["out:u_core0/req_o"] - 60.0
    case.results(tmp_path, {("core", "req_o"): {"slow": (driver, 40.0), "fast": (driver / 2, 20.0)},
                            ("l2slice", "req_i"): {"slow": (receiver, 5.0), "fast": (receiver / 2, 2.0)}})
    flight = extracted(case, tmp_path, 90.0)
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0, "--flight", flight) == 0
    after = slow_shares(budget_of(tmp_path, 1))
    grown = after["in:u_slice0/req_i"] - before["in:u_slice0/req_i"]
    shrunk = before["out:u_core0/req_o"] - after["out:u_core0/req_o"]
    assert grown > 0.0
    assert grown <= shrunk + 0.1
    assert sum(after.values()) <= sum(before.values()) + 0.1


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
