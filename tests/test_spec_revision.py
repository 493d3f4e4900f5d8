# ----------------------------------------------------------------------------
# test_spec_revision.py : donor, stop and clear-pin weight rules
# ----------------------------------------------------------------------------

import shutil

import pytest

from conftest import EARLY, LATE, Case, budget_of, clock_port, port, run, write_json

CLOCK    = "clk_core"
PERIOD   = 1000.0
PATH     = "u_core0/req_o > u_slice0/req_i"
DRIVER   = "out:u_core0/req_o"
RECEIVER = "in:u_slice0/req_i"
GUARD    = 10.0
ROUNDING = 0.15

# synthesized (max, min) per corner
CORE  = {"slow": (300.0, 40.0), "fast": (150.0, 20.0)}
SLICE = {"slow": (250.0, 5.0), "fast": (125.0, 2.0)}


def room(period, flight, clock=200.0, uncertainty=20.0):
    """Setup room of a path whose ends both see clock ps of latency plus insertion."""
    return (period + EARLY * clock - LATE * clock - uncertainty) / LATE - flight


def slow_shares(budget, path=PATH):
    return budget["paths"][path]["modes"]["func"]["slow"]["setup"]["shares"]


def files_under(folder):
    return {path.relative_to(folder): path.read_bytes() for path in sorted(folder.rglob("*")) if path.is_file()}


# ----------------------------------------------------------------------------
# One core driving one slice
# ----------------------------------------------------------------------------

def one_path():
    # Clock pins at 100 ps with 100 ps of insertion and a 120 ps flight give
    # 960 / 1.05 - 120 = 794.3 ps for 550 ps of demand, so the core's share
    # sits 133 ps above its demand and a harvest 60 ps under it is still
    # above the synthesized figure.
    case = Case({"func": {CLOCK: PERIOD}})
    case.master("core", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_o": port("output", "register", CORE["slow"], CORE["fast"])})
    case.master("l2slice", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_i": port("input", "register", SLICE["slow"], SLICE["fast"])})
    case.instance("u_core0", "core", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.instance("u_slice0", "l2slice", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], (120.0, 96.0), (60.0, 48.0))
    return case


def harvested(work, case, before, core_slack, slice_miss):
    """Slow-corner harvest at the given slack and miss against round 0; fast at demand."""
    core = before[DRIVER] - core_slack
    receiver = before[RECEIVER] + slice_miss
    case.results(work, {("core", "req_o"): {"slow": (core, CORE["slow"][1]), "fast": CORE["fast"]},
                        ("l2slice", "req_i"): {"slow": (receiver, SLICE["slow"][1]), "fast": SLICE["fast"]}})
    return core, receiver


def first_round(work, core_slack, slice_miss):
    case = one_path()
    config = case.write(work)
    assert run("budget", "--config", config, "--work", work) == 0
    before = slow_shares(budget_of(work))
    assert sum(before.values()) == pytest.approx(room(PERIOD, 120.0), abs=ROUNDING)
    core, _ = harvested(work, case, before, core_slack, slice_miss)
    assert core > CORE["slow"][0]
    assert run("rebudget", "--config", config, "--work", work, "--round", 0, "--guard", GUARD) == 0
    budget = budget_of(work, 1)
    return before, slow_shares(budget), budget, core


# ----------------------------------------------------------------------------
# Whole deficit or half the offer
# ----------------------------------------------------------------------------

def test_donor_covers_whole_miss(tmp_path):
    before, after, budget, core = first_round(tmp_path, 60.0, 50.0)
    assert after[RECEIVER] - before[RECEIVER] == pytest.approx(50.0, abs=ROUNDING)
    assert before[DRIVER] - after[DRIVER] == pytest.approx(50.0, abs=ROUNDING)
    assert after[DRIVER] - core == pytest.approx(GUARD, abs=ROUNDING)

    moves = budget["moves"]
    assert budget["round"] == 1
    assert moves["guard"] == pytest.approx(GUARD)
    assert moves["deficit"] == pytest.approx(0.0, abs=ROUNDING)
    assert moves["deficit"] <= moves["spread"]
    assert moves["converged"] is True


def test_donor_gives_half_its_offer(tmp_path):
    before, after, budget, core = first_round(tmp_path, 40.0, 50.0)
    assert after[RECEIVER] - before[RECEIVER] == pytest.approx(15.0, abs=ROUNDING)
    assert before[DRIVER] - after[DRIVER] == pytest.approx(15.0, abs=ROUNDING)
    assert after[DRIVER] - core == pytest.approx(25.0, abs=ROUNDING)

    # 35 ps still missed, of which the core can cover 25 - 10
    moves = budget["moves"]
    assert moves["deficit"] == pytest.approx(15.0, abs=ROUNDING)
    assert moves["deficit"] > moves["spread"]
    assert moves["converged"] is False


@pytest.mark.parametrize("slack, miss, growth, deficit", [
    (60.0, 50.0, 50.0, 0.0),
    (70.0, 50.0, 50.0, 0.0),
    (61.0, 50.0, 50.0, 0.0),
    (59.0, 50.0, 24.5, 24.5),
    (30.0, 50.0, 10.0, 10.0),
    (12.0, 50.0, 1.0, 1.0),
    (10.0, 50.0, 0.0, 0.0),
    (5.0, 50.0, 0.0, 0.0),
    (40.0, 20.0, 20.0, 0.0),
])
def test_move_table(tmp_path, slack, miss, growth, deficit):
    before, after, budget, core = first_round(tmp_path, slack, miss)
    assert after[RECEIVER] - before[RECEIVER] == pytest.approx(growth, abs=ROUNDING)
    assert before[DRIVER] - after[DRIVER] == pytest.approx(growth, abs=ROUNDING)
    assert after[DRIVER] - core >= min(slack, GUARD) - ROUNDING

    # a donor at or under its guard gives nothing, so nothing is coverable
    assert budget["moves"]["deficit"] == pytest.approx(deficit, abs=ROUNDING)
    assert budget["moves"]["converged"] is (deficit <= budget["moves"]["spread"])


def test_converged_at_spread_edge(tmp_path):
    # a 1 ps coverable deficit is within the default spread
    _, _, budget, _ = first_round(tmp_path / "edge", 12.0, 50.0)
    assert budget["moves"]["spread"] == pytest.approx(1.0)
    assert budget["moves"]["converged"] is True

    _, _, budget, _ = first_round(tmp_path / "over", 14.0, 50.0)
    assert budget["moves"]["deficit"] == pytest.approx(2.0, abs=ROUNDING)
    assert budget["moves"]["converged"] is False


# ----------------------------------------------------------------------------
# A failed path is never loosened
# ----------------------------------------------------------------------------

def fan_out():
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


# Blocks are harvested per master, so each scenario gives every master port's
# slow-corner delay as a change from the round-0 share of one of its
# instances (positive is a miss), the change of the extracted flight on some
# sinks (positive is longer), the paths that fail on those figures, and the
# growth expected of some segments.
PATH_A = "u_core0/req_o > u_slice0/req_i"
PATH_B = "u_core0/req_o > u_slice1/snoop_i"
PATH_C = "u_core1/req_o > u_slice1/req_i"

SCENARIOS = {
    "longer_flight": ({("core", "req_o"): ("out:u_core0/req_o", 0.0),
                       ("l2slice", "req_i"): ("in:u_slice0/req_i", 20.0),
                       ("l2slice", "snoop_i"): ("in:u_slice1/snoop_i", 20.0)},
                      {("req0", "u_slice0/req_i"): 40.0, ("req0", "u_slice1/snoop_i"): -30.0},
                      {PATH_A, PATH_C},
                      {"in:u_slice1/req_i": 0.0, "in:u_slice1/snoop_i": 20.0}),
    "short_donor": ({("core", "req_o"): ("out:u_core0/req_o", -10.0),
                     ("l2slice", "req_i"): ("in:u_slice0/req_i", 40.0),
                     ("l2slice", "snoop_i"): ("in:u_slice1/snoop_i", -20.0)},
                    {},
                    {PATH_A, PATH_C},
                    {"in:u_slice0/req_i": 2.5, "in:u_slice1/req_i": 2.5}),
    "driver_misses": ({("core", "req_o"): ("out:u_core0/req_o", 30.0),
                       ("l2slice", "req_i"): ("in:u_slice0/req_i", -40.0),
                       ("l2slice", "snoop_i"): ("in:u_slice1/snoop_i", -4.0)},
                      {("req0", "u_slice0/req_i"): -40.0, ("req0", "u_slice1/snoop_i"): 40.0},
                      {PATH_B},
                      {"out:u_core0/req_o": 0.0, "out:u_core1/req_o": 30.0}),
}

MASTER_PORT = {"u_core0/req_o": ("core", "req_o"), "u_core1/req_o": ("core", "req_o"),
               "u_slice0/req_i": ("l2slice", "req_i"), "u_slice1/req_i": ("l2slice", "req_i"),
               "u_slice1/snoop_i": ("l2slice", "snoop_i")}
SYNTHESIZED = {("core", "req_o"): 300.0, ("l2slice", "req_i"): 250.0, ("l2slice", "snoop_i"): 200.0}
OWN_REASONS = {"flight_over_period", "latency_mismatch", "hold_unabsorbed"}


@pytest.mark.parametrize("scenario", sorted(SCENARIOS))
def test_failed_path_never_grows(tmp_path, scenario):
    changes, longer, failing, growth = SCENARIOS[scenario]
    case = fan_out()
    config = case.write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    old = budget_of(tmp_path)
    before = {}
    for entry in old["paths"].values():
        before.update(entry["modes"]["func"]["slow"]["setup"]["shares"])

    # harvest
    delay = {key: before[segment] + change for key, (segment, change) in changes.items()}
    assert all(delay[key] > value for key, value in SYNTHESIZED.items())
    case.results(tmp_path, {key: {"slow": (value, 5.0), "fast": (value / 2, 2.0)} for key, value in delay.items()})
    achieved = {segment: delay[MASTER_PORT[segment.partition(":")[2]]] for segment in before}

    # extracted flight
    overrides = {}
    for (net, sink), change in longer.items():
        slow_max = case.flight[net][sink]["slow"][0] + change
        overrides[(net, sink)] = {"slow": (slow_max, slow_max * 0.8), "fast": (slow_max / 2, slow_max * 0.4)}
    write_json(tmp_path / "extracted.json", case.flight_file(overrides))
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0,
               "--flight", tmp_path / "extracted.json") == 0
    new = budget_of(tmp_path, 1)

    # failed on the figures as built
    listed = {entry["path"] for entry in old["unmet"] if entry.get("path") and entry["reason"] in OWN_REASONS}
    failed = set()
    for ident, entry in old["paths"].items():
        net, sink = entry["segments"][1].partition(":")[2].split(">")
        built = room(800.0, case.flight[net][sink]["slow"][0] + longer.get((net, sink), 0.0))
        shares = entry["modes"]["func"]["slow"]["setup"]["shares"]
        if ident in listed or sum(achieved[key] for key in shares) > built + ROUNDING:
            failed.add(ident)
    assert failed == failing

    # never loosened
    for ident in sorted(failed):
        shares = old["paths"][ident]["modes"]["func"]["slow"]["setup"]["shares"]
        grown = {key: slow_shares(new, ident)[key] - shares[key] for key in shares}
        assert sum(grown.values()) <= ROUNDING, (ident, grown)
        for key, change in grown.items():
            shrunk = sum(-value for other, value in grown.items() if other != key and value < 0)
            assert change <= shrunk + ROUNDING, (ident, key, grown)

    # A segment grows only when every path through it grants, so core0 in driver_misses,
    # which fits on u_slice0 but fails on the snoop path, stays where it was.
    after = {}
    for entry in new["paths"].values():
        after.update(entry["modes"]["func"]["slow"]["setup"]["shares"])
    assert {key: after[key] - before[key] for key in growth} == pytest.approx(growth, abs=ROUNDING)


# ----------------------------------------------------------------------------
# Same inputs, same files
# ----------------------------------------------------------------------------

def test_rebudget_is_repeatable(tmp_path):
    work = tmp_path / "first"
    case = one_path()
    config = case.write(work)
    assert run("budget", "--config", config, "--work", work) == 0
    harvested(work, case, slow_shares(budget_of(work)), 40.0, 50.0)
    shutil.copytree(work, tmp_path / "second")

    assert run("rebudget", "--config", config, "--work", work, "--round", 0, "--guard", GUARD) == 0
    first = files_under(work / "round1")
    assert first
    assert run("rebudget", "--config", config, "--work", work, "--round", 0, "--guard", GUARD) == 0
    assert files_under(work / "round1") == first

    other = tmp_path / "second"
    assert run("rebudget", "--config", other / "case.toml", "--work", other, "--round", 0, "--guard", GUARD) == 0
    assert files_under(other / "round1") == first


# ----------------------------------------------------------------------------
# Weights of ports on an asynchronous clear
# ----------------------------------------------------------------------------

DRIVE = {"slow": (150.0, 40.0), "fast": (75.0, 20.0)}
CLEAR_PATH = "u_core0/rst_o > u_slice0/rst_ni"
CLEAR = "in:u_slice0/rst_ni"
CLEAR_DRIVER = "out:u_core0/rst_o"


def clear_case(slow, fast, check):
    """core0 drives slice0's reset input on a 120 ps flight; T = 1000 ps."""
    case = Case({"func": {CLOCK: PERIOD}})
    case.master("core", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "rst_o": port("output", "register", DRIVE["slow"], DRIVE["fast"])})
    case.master("l2slice", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "rst_ni": port("input", "register", slow, fast, check=check)})
    case.instance("u_core0", "core", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.instance("u_slice0", "l2slice", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.net("rst", "u_core0/rst_o", ["u_slice0/rst_ni"], (120.0, 96.0), (60.0, 48.0))
    return case


@pytest.mark.parametrize("check, demand, weight", [
    ("recovery", -10.5, 1.0),
    ("removal", -10.5, 1.0),
    ("recovery", 0.4, 1.0),
    ("recovery", 60.0, 60.0),
])
def test_clear_port_weight(tmp_path, check, demand, weight):
    case = clear_case((demand, demand - 1.5), (demand / 2, demand / 2 - 1.0), check)
    config = case.write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    shares = slow_shares(budget, CLEAR_PATH)

    available = room(PERIOD, 120.0)
    slack = available - DRIVE["slow"][0] - demand
    assert slack > 500.0
    assert sum(shares.values()) <= available + ROUNDING
    assert shares[CLEAR] >= demand - ROUNDING
    assert shares[CLEAR] == pytest.approx(demand + slack * weight / (weight + DRIVE["slow"][0]), abs=ROUNDING)
    assert shares[CLEAR_DRIVER] == pytest.approx(
        DRIVE["slow"][0] + slack * DRIVE["slow"][0] / (weight + DRIVE["slow"][0]), abs=ROUNDING)
    assert budget["ports"]["l2slice"]["rst_ni"]["func"]["setup"]["share"] == pytest.approx(shares[CLEAR],
                                                                                           abs=ROUNDING)

    # a negative recovery demand takes under 1% of the slack
    if demand < 0:
        assert shares[CLEAR] - demand <= 0.01 * slack


@pytest.mark.parametrize("check", [None, "setup"])
def test_negative_weight_without_clear_fails(tmp_path, capsys, check):
    case = clear_case((-10.5, -12.0), (-5.25, -6.25), check)
    config = case.write(tmp_path)
    kept = files_under(tmp_path)
    capsys.readouterr()
    assert run("budget", "--config", config, "--work", tmp_path) == 2
    message = capsys.readouterr().err
    assert message.startswith("anglerfish: error:")
    assert "weight" in message and "rst_ni" in message
    assert not (tmp_path / "round0").exists()
    assert files_under(tmp_path) == kept
