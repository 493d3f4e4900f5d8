# ----------------------------------------------------------------------------
# test_spec_reserve.py : setup reserve in budget and rebudget
# ----------------------------------------------------------------------------

import json
import re

import pytest

from conftest import EARLY, LATE, Case, budget_of, clock_port, port, run, write_json

CLOCK    = "clk_core"
PERIOD   = 1000.0
FLIGHT   = 120.0
RESERVE  = 40.0
SETUP    = 20.0
PATH     = "u_core0/req_o > u_slice0/req_i"
DRIVER   = "out:u_core0/req_o"
RECEIVER = "in:u_slice0/req_i"
CORNERS  = ("slow", "fast")
ROUNDING = 0.15

# synthesized (max, min) per corner
CORE  = {"slow": (300.0, 40.0), "fast": (150.0, 20.0)}
SLICE = {"slow": (250.0, 5.0), "fast": (125.0, 2.0)}

DEMAND  = {corner: CORE[corner][0] + SLICE[corner][0] for corner in CORNERS}
ARRIVAL = {"slow": 200.0, "fast": 120.0}


# ----------------------------------------------------------------------------
# Case and arithmetic
# ----------------------------------------------------------------------------

def one_path(periods=None, flight=FLIGHT):
    """core0 to slice0, every clock pin at 100 ps (60 fast) with as much insertion."""
    case = Case({mode: {CLOCK: period} for mode, period in (periods or {"func": PERIOD}).items()})
    case.master("core", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_o": port("output", "register", CORE["slow"], CORE["fast"])})
    case.master("l2slice", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_i": port("input", "register", SLICE["slow"], SLICE["fast"])})
    case.instance("u_core0", "core", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.instance("u_slice0", "l2slice", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], (flight, flight * 0.8), (flight / 2, flight * 0.4))
    return case


def room(corner, period=PERIOD, flight=FLIGHT):
    if corner == "fast":
        flight = flight / 2
    return (period + EARLY * ARRIVAL[corner] - SETUP) / LATE - ARRIVAL[corner] - flight


def kept(corner, reserve, period=PERIOD, flight=FLIGHT):
    return min(reserve, max(0.0, room(corner, period, flight) - DEMAND[corner]))


def write(case, work, key=None):
    """Write the case; key is the TOML text of setup_reserve, or None to leave it out."""
    config = case.write(work)
    if key is not None:
        text = config.read_text()
        anchor = "uncertainty = { setup = 20.0, hold = 10.0 }\n"
        assert anchor in text
        config.write_text(text.replace(anchor, f"{anchor}setup_reserve = {key}\n"))
    return config


def budgeted(work, case, key=None, option=None):
    config = write(case, work, key)
    command = ["budget", "--config", config, "--work", work]
    if option is not None:
        command += ["--reserve", option]
    assert run(*command) == 0
    return config


def setup_of(budget, corner, mode="func"):
    return budget["paths"][PATH]["modes"][mode][corner]["setup"]


def harvest(case, work, core, receiver):
    """Slow-corner results for both blocks, the fast corner at its demand."""
    case.results(work, {("core", "req_o"): {"slow": (core, CORE["slow"][1]), "fast": CORE["fast"]},
                        ("l2slice", "req_i"): {"slow": (receiver, SLICE["slow"][1]), "fast": SLICE["fast"]}})


def files_under(folder):
    return {str(path.relative_to(folder)): path.read_bytes() for path in sorted(folder.rglob("*")) if path.is_file()}


# ----------------------------------------------------------------------------
# Reserve on ample room
# ----------------------------------------------------------------------------

# 794.3 ps of slow room (861.9 fast) for 550 ps of demand (275 fast)
@pytest.mark.parametrize("key, option, expected", [
    (40.0, None, 40.0),
    (40.0, 25.0, 25.0),
    (None, 25.0, 25.0),
    (10.0, 60.0, 60.0),
])
def test_shares_sum_to_room_less_reserve(tmp_path, key, option, expected):
    budgeted(tmp_path, one_path(), key, option)
    budget = budget_of(tmp_path)
    assert budget["setup_reserve"] == pytest.approx(expected)

    for corner in CORNERS:
        setup = setup_of(budget, corner)
        shares = setup["shares"]
        assert setup["room"] == pytest.approx(room(corner), abs=0.05)
        assert setup["reserve"] == pytest.approx(expected, abs=0.05)
        assert sum(shares.values()) == pytest.approx(room(corner) - expected, abs=ROUNDING)
        assert setup["slack"] == pytest.approx(0.0, abs=ROUNDING)

        scale = (room(corner) - expected) / DEMAND[corner]
        assert shares[DRIVER] == pytest.approx(CORE[corner][0] * scale, abs=ROUNDING)
        assert shares[RECEIVER] == pytest.approx(SLICE[corner][0] * scale, abs=ROUNDING)

    # the core's SDC asks for the smaller share: -max = T - Us - 1.05 S
    written = budget["ports"]["core"]["req_o"]["func"]["setup"]["share"]
    assert written == pytest.approx(setup_of(budget, "slow")["shares"][DRIVER], abs=0.05)
    text = (tmp_path / "round0" / "sdc" / "core.func.sdc").read_text()
    found = re.search(r"^set_output_delay .*-max (-?[\d.]+) \[get_ports \{req_o\}\]", text, re.MULTILINE)
    assert found, text
    assert float(found.group(1)) == pytest.approx(PERIOD - SETUP - LATE * written, abs=ROUNDING)


# ----------------------------------------------------------------------------
# Tight and over-committed paths
# ----------------------------------------------------------------------------

def test_tight_path_keeps_what_is_left(tmp_path):
    # a 350 ps flight leaves 564.3 ps of slow room, 14.3 ps above the demand
    budgeted(tmp_path, one_path(flight=350.0), RESERVE)
    budget = budget_of(tmp_path)
    assert budget["unmet"] == []

    slow = setup_of(budget, "slow")
    assert slow["room"] == pytest.approx(room("slow", flight=350.0), abs=0.05)
    assert slow["reserve"] == pytest.approx(room("slow", flight=350.0) - DEMAND["slow"], abs=0.1)
    assert slow["reserve"] == pytest.approx(14.3, abs=0.1)
    assert slow["shares"] == pytest.approx({DRIVER: CORE["slow"][0], RECEIVER: SLICE["slow"][0]}, abs=ROUNDING)
    assert slow["slack"] == pytest.approx(0.0, abs=ROUNDING)

    # the fast corner has room to spare and keeps the whole reserve
    fast = setup_of(budget, "fast")
    assert fast["reserve"] == pytest.approx(RESERVE, abs=0.05)
    assert sum(fast["shares"].values()) == pytest.approx(room("fast", flight=350.0) - RESERVE, abs=ROUNDING)


def test_over_committed_path_keeps_none(tmp_path):
    # a 400 ps flight leaves 514.3 ps of slow room for 550 ps of demand
    budgeted(tmp_path / "reserve", one_path(flight=400.0), RESERVE)
    budgeted(tmp_path / "none", one_path(flight=400.0), 0.0)
    budget = budget_of(tmp_path / "reserve")
    plain = budget_of(tmp_path / "none")

    slow = setup_of(budget, "slow")
    assert slow["room"] == pytest.approx(room("slow", flight=400.0), abs=0.05)
    assert slow["reserve"] == pytest.approx(0.0, abs=0.05)
    assert slow == setup_of(plain, "slow")

    listed = [entry for entry in budget["unmet"] if entry.get("path") == PATH and entry.get("corner") == "slow"]
    assert [entry["reason"] for entry in listed] == ["segment_over_share"]
    assert budget["unmet"] == plain["unmet"]

    assert setup_of(budget, "fast")["reserve"] == pytest.approx(RESERVE, abs=0.05)


# ----------------------------------------------------------------------------
# No reserve by default
# ----------------------------------------------------------------------------

def test_absent_reserve_is_zero(tmp_path):
    budgeted(tmp_path / "absent", one_path())
    budgeted(tmp_path / "key", one_path(), 0.0)
    budgeted(tmp_path / "option", one_path(), RESERVE, 0.0)
    absent = budget_of(tmp_path / "absent")

    assert absent["setup_reserve"] == 0.0
    for corner in CORNERS:
        setup = setup_of(absent, corner)
        assert setup["reserve"] == 0.0
        assert sum(setup["shares"].values()) == pytest.approx(room(corner), abs=ROUNDING)

    sdc = files_under(tmp_path / "absent" / "round0" / "sdc")
    assert sdc
    for other in ("key", "option"):
        assert budget_of(tmp_path / other) == absent, other
        assert files_under(tmp_path / other / "round0" / "sdc") == sdc, other


# ----------------------------------------------------------------------------
# Per mode and per corner
# ----------------------------------------------------------------------------

def test_reserve_per_mode_and_corner(tmp_path):
    # half runs at 760 ps, which leaves 565.7 ps of slow room, 15.7 ps above the demand
    periods = {"func": PERIOD, "half": 760.0}
    budgeted(tmp_path, one_path(periods), RESERVE)
    budget = budget_of(tmp_path)

    expected = {(mode, corner): kept(corner, RESERVE, period) for mode, period in periods.items() for corner in CORNERS}
    assert expected[("half", "slow")] == pytest.approx(15.7, abs=0.05)
    assert len({round(value, 1) for value in expected.values()}) > 1

    for (mode, corner), reserve in sorted(expected.items()):
        setup = setup_of(budget, corner, mode)
        limit = room(corner, periods[mode])
        assert setup["room"] == pytest.approx(limit, abs=0.05), (mode, corner)
        assert setup["reserve"] == pytest.approx(reserve, abs=0.1), (mode, corner)
        assert sum(setup["shares"].values()) == pytest.approx(limit - reserve, abs=ROUNDING), (mode, corner)


# ----------------------------------------------------------------------------
# Rebudget keeps the reserve on the synthesized demand
# ----------------------------------------------------------------------------

# Each scenario gives the flight, the core's and the slice's slow delay as
# built (relative to the round-0 share or absolute), and the reserve that the
# achieved delays would give in place of the synthesized demand.
SCENARIOS = {
    "slice_misses":       (FLIGHT, ("share", -10.0), ("share", 30.0), 20.0),
    "blocks_beat_demand": (350.0,  ("value", 280.0), ("value", 250.0), 34.3),
    "tight_slice_misses": (350.0,  ("value", 300.0), ("value", 260.0), 4.3),
}


def built(share, figure):
    kind, value = figure
    return share + value if kind == "share" else value


@pytest.mark.parametrize("scenario", sorted(SCENARIOS))
def test_rebudget_reserve_follows_demand(tmp_path, scenario):
    flight, core, receiver, achieved_reserve = SCENARIOS[scenario]
    case = one_path(flight=flight)
    config = budgeted(tmp_path, case, RESERVE)
    before = budget_of(tmp_path)
    shares = setup_of(before, "slow")["shares"]
    core_delay = built(shares[DRIVER], core)
    receiver_delay = built(shares[RECEIVER], receiver)
    harvest(case, tmp_path, core_delay, receiver_delay)
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0) == 0
    after = budget_of(tmp_path, 1)
    assert after["setup_reserve"] == pytest.approx(RESERVE)

    # the reserve on the achieved delays would differ by at least 10 ps
    on_demand = kept("slow", RESERVE, flight=flight)
    on_achieved = min(RESERVE, max(0.0, room("slow", flight=flight) - core_delay - receiver_delay))
    assert on_achieved == pytest.approx(achieved_reserve, abs=0.1)
    assert abs(on_demand - on_achieved) >= 10.0

    for corner in CORNERS:
        setup = setup_of(after, corner)
        limit = room(corner, flight=flight)
        reserve = kept(corner, RESERVE, flight=flight)
        assert setup["room"] == pytest.approx(limit, abs=0.05), corner
        assert setup["reserve"] == pytest.approx(reserve, abs=0.1), corner
        assert setup["reserve"] == setup_of(before, corner)["reserve"], corner
        assert sum(setup["shares"].values()) <= limit - reserve + ROUNDING, (corner, setup)
        assert setup["slack"] >= -ROUNDING, (corner, setup)


def test_missed_segment_takes_unused_room_not_reserve(tmp_path):
    # A 90 ps extracted flight adds 30 ps of slow room beyond the 40 ps reserve.
    # The slice misses by 50 ps and the core has no slack to give.
    case = one_path()
    config = budgeted(tmp_path, case, RESERVE)
    before = setup_of(budget_of(tmp_path), "slow")["shares"]
    harvest(case, tmp_path, before[DRIVER], before[RECEIVER] + 50.0)
    shorter = case.flight_file({("req", "u_slice0/req_i"): {"slow": (90.0, 72.0), "fast": (45.0, 36.0)}})
    write_json(tmp_path / "extracted.json", shorter)
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0,
               "--flight", tmp_path / "extracted.json") == 0

    setup = setup_of(budget_of(tmp_path, 1), "slow")
    limit = room("slow", flight=90.0)
    unused = limit - RESERVE - sum(before.values())
    assert unused == pytest.approx(30.0, abs=ROUNDING)
    assert setup["room"] == pytest.approx(limit, abs=0.05)
    assert setup["reserve"] == pytest.approx(RESERVE, abs=0.05)
    assert sum(setup["shares"].values()) <= limit - RESERVE + ROUNDING, setup

    # Read as a failed path the slice grows by what its donors give, none here;
    # read as unused room it takes the 30 ps and no more.
    grown = setup["shares"][RECEIVER] - before[RECEIVER]
    assert setup["shares"][DRIVER] == pytest.approx(before[DRIVER], abs=ROUNDING)
    assert grown == pytest.approx(0.0, abs=ROUNDING) or grown == pytest.approx(unused, abs=ROUNDING), grown


def test_rebudget_reserve_option(tmp_path):
    case = one_path()
    config = budgeted(tmp_path, case, RESERVE)
    shares = setup_of(budget_of(tmp_path), "slow")["shares"]
    harvest(case, tmp_path, shares[DRIVER], shares[RECEIVER])
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0, "--reserve", 25.0) == 0
    after = budget_of(tmp_path, 1)
    assert after["setup_reserve"] == pytest.approx(25.0)
    for corner in CORNERS:
        setup = setup_of(after, corner)
        assert setup["reserve"] == pytest.approx(25.0, abs=0.05), corner
        assert sum(setup["shares"].values()) <= room(corner) - 25.0 + ROUNDING, (corner, setup)


# ----------------------------------------------------------------------------
# Refused reserves
# ----------------------------------------------------------------------------

def refused(capsys, work, *args):
    """Run a command that must fail with status 2, one error line and no change to the work folder."""
    before = files_under(work)
    capsys.readouterr()
    try:
        status = run(*args)
    except SystemExit as stop:
        status = stop.code
    assert status == 2
    lines = capsys.readouterr().err.strip().splitlines()
    assert len(lines) == 1 and lines[0].startswith("anglerfish: error: "), lines
    assert "reserve" in lines[0]
    assert files_under(work) == before


@pytest.mark.parametrize("key, option", [
    (None, "-5"),
    (RESERVE, "-5"),
    ('"forty"', None),
    ("-5.0", None),
])
def test_bad_reserve_is_refused(tmp_path, capsys, key, option):
    config = write(one_path(), tmp_path, key)
    command = ["budget", "--config", config, "--work", tmp_path]
    if option is not None:
        command += ["--reserve", option]
    refused(capsys, tmp_path, *command)
    assert not (tmp_path / "round0").exists()


def test_bad_reserve_is_refused_by_rebudget(tmp_path, capsys):
    case = one_path()
    config = budgeted(tmp_path, case, RESERVE)
    shares = setup_of(budget_of(tmp_path), "slow")["shares"]
    harvest(case, tmp_path, shares[DRIVER], shares[RECEIVER])
    refused(capsys, tmp_path, "rebudget", "--config", config, "--work", tmp_path, "--round", 0, "--reserve", "-5")
    assert not (tmp_path / "round1").exists()


# ----------------------------------------------------------------------------
# Same inputs, same files
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("key, option", [(RESERVE, None), (None, 25.0)])
def test_reserve_is_repeatable(tmp_path, key, option):
    written = []
    for name in ("first", "second"):
        work = tmp_path / name
        case = one_path({"func": PERIOD, "half": 760.0})
        config = budgeted(work, case, key, option)
        shares = setup_of(budget_of(work), "slow")["shares"]
        harvest(case, work, shares[DRIVER] - 10.0, shares[RECEIVER] + 30.0)
        command = ["rebudget", "--config", config, "--work", work, "--round", 0]
        if option is not None:
            command += ["--reserve", option]
        assert run(*command) == 0
        written.append({folder: files_under(work / folder) for folder in ("round0", "round1")})

    first, second = written
    assert json.loads(first["round0"]["budget.json"])["setup_reserve"] == pytest.approx(key or option)
    for folder in ("round0", "round1"):
        assert "budget.json" in first[folder]
        assert any(name.endswith(".sdc") for name in first[folder])
        assert second[folder] == first[folder], folder
