# ----------------------------------------------------------------------------
# test_spec_share_below_least.py : shares below least delay and over-commitment
# ----------------------------------------------------------------------------

import contextlib
import io
import json
import re

import pytest

from conftest import EARLY, LATE, Case, budget_of, clock_port, port, run, write_json

CLOCK    = "clk_core"
SETUP    = 20.0
ARRIVAL  = 200.0
GUARD    = 10.0
ROUNDING = 0.15

PAIR     = "u_core0/req_o > u_slice0/req_i"
FAR      = "u_core0/req_o > u_slice1/req_i"
OUTPUT   = "u_core0/done_o > port:done_o"
HUB      = "u_core0/req_o > u_slice0/req_i > u_slice0/fwd_o > u_hub/fwd_i"
DRIVER   = "out:u_core0/req_o"
RECEIVER = "in:u_slice0/req_i"
DONE     = "out:u_core0/done_o"
ARC      = "through:u_slice0/req_i>fwd_o"
HUB_IN   = "in:u_hub/fwd_i"

OVER_COMMITTED = {"latency_mismatch", "flight_over_period", "through_over_share", "segment_over_share"}
COUNTS = re.compile(r"(\d+) over-committed paths?, (\d+) more with a share below its least delay$")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def pair_case(period=800.0, flight=120.0, sinks=("u_slice0",)):
    """core0 drives each slice, every clock pin at 100 ps (60 fast) with as much insertion."""
    case = Case({"func": {CLOCK: period}})
    case.master("core", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_o": port("output", "register", (300.0, 40.0), (150.0, 20.0))})
    case.master("l2slice", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_i": port("input", "register", (250.0, 5.0), (125.0, 2.0))})
    case.instance("u_core0", "core", CLOCK, (100.0, 100.0), (60.0, 60.0))
    for name in sinks:
        case.instance(name, "l2slice", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.net("req", "u_core0/req_o", [f"{name}/req_i" for name in sinks],
             (flight, flight * 0.8), (flight / 2, flight * 0.4))
    return case


def hub_case(period):
    """core0 drives the hub through the slice's req_i to fwd_o arc."""
    case = Case({"func": {CLOCK: period}})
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


def output_case():
    """A one-segment output to a chip pin beside the core to slice pair, T = 1000 ps."""
    case = pair_case(period=1000.0)
    case.masters["core"]["ports"]["done_o"] = port("output", "register", (300.0, 40.0), (150.0, 20.0))
    case.net("done", "u_core0/done_o", ["port:done_o"], (120.0, 96.0), (60.0, 48.0))
    case.io = {"port:done_o": {"func": {"clock": CLOCK, "max": 0.0, "min": 0.0, "reference": None}}}
    return case


def write(case, work, reserve=None):
    config = case.write(work)
    if reserve is not None:
        anchor = "uncertainty = { setup = 20.0, hold = 10.0 }\n"
        config.write_text(config.read_text().replace(anchor, f"{anchor}setup_reserve = {reserve}\n"))
    return config


def built(slow):
    """Block results keyed by (master, port): slow max and min, fast at half the slow max."""
    return {key: {"slow": (value, low), "fast": (value / 2, low / 2)} for key, (value, low) in slow.items()}


def harvest_arc(work, slow_max):
    path = work / "results" / "l2slice" / "slow.func.json"
    record = json.loads(path.read_text())
    for arc in record["through"]:
        if (arc["from"], arc["to"]) == ("req_i", "fwd_o"):
            arc["max"] = slow_max
    write_json(path, record)


def setup_of(budget, path, corner="slow"):
    return budget["paths"][path]["modes"]["func"][corner]["setup"]


def path_entries(budget, path, corner="slow"):
    return [entry for entry in budget["unmet"]
            if entry.get("path") == path and entry.get("corner") == corner and "master" not in entry]


def port_entries(budget, master, key):
    return [entry for entry in budget["unmet"] if entry.get("master") == master and entry.get("port") == key]


def counts(text):
    lines = [line for line in text.strip().splitlines() if line.startswith("round")]
    found = COUNTS.search(lines[-1])
    assert found, lines
    return int(found.group(1)), int(found.group(2))


def room(period, flight):
    """Slow room between two block ends, each clock pin 100 ps late with 100 ps of insertion."""
    return (period + EARLY * ARRIVAL - SETUP) / LATE - ARRIVAL - flight


def output_room(period, flight):
    return (period - LATE * ARRIVAL - SETUP) / LATE - flight


def margin_of(budget, path, least):
    return setup_of(budget, path)["room"] - least


# ----------------------------------------------------------------------------
# Over-committed paths
# ----------------------------------------------------------------------------

def test_over_committed_path_keeps_segment_over_share(tmp_path, capsys):
    # a 300 ps flight leaves 423.8 ps of slow room for 550 ps of demand
    assert room(800.0, 300.0) == pytest.approx(423.8, abs=0.05)
    config = write(pair_case(flight=300.0), tmp_path, reserve=40.0)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    assert counts(capsys.readouterr().out) == (1, 0)
    budget = budget_of(tmp_path)

    setup = setup_of(budget, PAIR)
    assert setup["room"] == pytest.approx(room(800.0, 300.0), abs=0.05)
    listed = path_entries(budget, PAIR)
    assert [entry["reason"] for entry in listed] == ["segment_over_share"]
    figures = listed[0]["figures"]
    assert figures["segment"] == DRIVER
    assert figures["least"] == pytest.approx(300.0, abs=0.05)
    assert figures["share"] == pytest.approx(setup["shares"][DRIVER], abs=0.05)
    assert figures["share"] < figures["least"]
    assert "margin" not in figures

    for master, key in (("core", "req_o"), ("l2slice", "req_i")):
        entries = port_entries(budget, master, key)
        assert [entry["reason"] for entry in entries] == ["segment_over_share"], (master, key)
        assert "margin" not in entries[0]["figures"]

    # the fast corner fits and is not listed
    assert path_entries(budget, PAIR, "fast") == []


def test_through_arc_over_share_on_over_committed_path(tmp_path):
    # T = 440 ps leaves 251.0 ps of slow room for 305 ps of demand, so every segment is short
    assert room(440.0, 130.0) == pytest.approx(251.0, abs=0.05)
    config = write(hub_case(440.0), tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)

    shares = setup_of(budget, HUB)["shares"]
    assert shares[DRIVER] < 150.0 and shares[ARC] < 70.0 and shares[HUB_IN] < 85.0
    listed = path_entries(budget, HUB)
    assert [entry["reason"] for entry in listed] == ["through_over_share"]
    assert listed[0]["figures"]["segment"] == ARC
    assert listed[0]["figures"]["least"] == pytest.approx(70.0, abs=0.05)

    assert [entry["reason"] for entry in port_entries(budget, "l2slice", "through:req_i>fwd_o")] == \
        ["through_over_share"]
    for master, key in (("core", "req_o"), ("hub", "fwd_i")):
        assert [entry["reason"] for entry in port_entries(budget, master, key)] == ["segment_over_share"]


# ----------------------------------------------------------------------------
# Shares below least delay on paths that fit
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def surplus(tmp_path_factory):
    """Round 1 with half the surplus kept on done_o, which the core built to 500 ps.

    The pair is built to 500 + 330 ps against 794.3 ps of room and is over-committed.
    """
    work = tmp_path_factory.mktemp("surplus")
    config = write(output_case(), work, reserve=40.0)
    assert run("budget", "--config", config, "--work", work) == 0
    achieved = {("core", "done_o"): (500.0, 40.0), ("core", "req_o"): (500.0, 40.0),
                ("l2slice", "req_i"): (330.0, 5.0)}
    output_case().results(work, built(achieved))
    printed = io.StringIO()
    with contextlib.redirect_stdout(printed):
        assert run("rebudget", "--config", config, "--work", work, "--round", 0, "--surplus-reserve", 0.5) == 0
    return budget_of(work, 1), printed.getvalue()


def test_one_segment_share_below_least(surplus):
    budget, printed = surplus
    assert counts(printed) == (1, 1)

    # 613.3 ps of slow room keeps back half of its 313.3 ps surplus
    setup = setup_of(budget, OUTPUT)
    assert setup["room"] == pytest.approx(output_room(1000.0, 120.0), abs=0.05)
    assert setup["reserve"] == pytest.approx((output_room(1000.0, 120.0) - 300.0) / 2, abs=0.1)
    listed = path_entries(budget, OUTPUT)
    assert [entry["reason"] for entry in listed] == ["share_below_least"]
    figures = listed[0]["figures"]
    assert figures["segment"] == DONE
    assert figures["share"] == pytest.approx(setup["shares"][DONE], abs=0.05)
    assert figures["least"] == pytest.approx(500.0, abs=0.05)
    assert figures["share"] < figures["least"]
    assert figures["margin"] == pytest.approx(margin_of(budget, OUTPUT, 500.0), abs=ROUNDING)
    assert figures["margin"] == pytest.approx(output_room(1000.0, 120.0) - 500.0, abs=ROUNDING)

    # the pair's achieved delays overrun its room
    assert [entry["reason"] for entry in path_entries(budget, PAIR)] == ["segment_over_share"]
    assert "margin" not in path_entries(budget, PAIR)[0]["figures"]


def test_port_bit_follows_its_paths(surplus):
    budget, _ = surplus

    done = port_entries(budget, "core", "done_o")
    assert [entry["reason"] for entry in done] == ["share_below_least"]
    figures = done[0]["figures"]
    assert figures["instance"] == "u_core0"
    assert figures["share"] == pytest.approx(budget["ports"]["core"]["done_o"]["func"]["setup"]["share"], abs=0.05)
    assert figures["least"] == pytest.approx(500.0, abs=0.05)
    assert figures["margin"] == pytest.approx(path_entries(budget, OUTPUT)[0]["figures"]["margin"], abs=0.05)

    request = port_entries(budget, "core", "req_o")
    assert [entry["reason"] for entry in request] == ["segment_over_share"]
    assert "margin" not in request[0]["figures"]


@pytest.fixture(scope="module")
def pair_rounds(tmp_path_factory):
    """Rounds 0 and 1 of the pair, the core built 25 ps over its share and the slice 30 ps under.

    With a 10 ps guard the slice offers 20 ps against a 25 ps miss, so it gives half of it.
    """
    work = tmp_path_factory.mktemp("pair")
    case = pair_case()
    config = write(case, work)
    assert run("budget", "--config", config, "--work", work) == 0
    before = setup_of(budget_of(work), PAIR)["shares"]
    least = {DRIVER: before[DRIVER] + 25.0, RECEIVER: before[RECEIVER] - 30.0}
    achieved = built({("core", "req_o"): (least[DRIVER], 40.0), ("l2slice", "req_i"): (least[RECEIVER], 5.0)})
    case.results(work, achieved)
    assert run("rebudget", "--config", config, "--work", work, "--round", 0, "--guard", GUARD) == 0
    return work, config, case, achieved, least


def test_two_segment_margin_is_room_less_least(pair_rounds):
    work, config, case, achieved, least = pair_rounds
    budget = budget_of(work, 1)
    setup = setup_of(budget, PAIR)
    assert setup["reserve"] == 0.0
    assert setup["room"] == pytest.approx(room(800.0, 120.0), abs=0.05)
    assert sum(least.values()) <= setup["room"]

    listed = path_entries(budget, PAIR)
    assert [entry["reason"] for entry in listed] == ["share_below_least"]
    figures = listed[0]["figures"]
    assert figures["segment"] == DRIVER
    assert figures["least"] == pytest.approx(least[DRIVER], abs=0.05)
    assert figures["share"] == pytest.approx(setup["shares"][DRIVER], abs=0.05)
    assert figures["margin"] == pytest.approx(margin_of(budget, PAIR, sum(least.values())), abs=ROUNDING)
    assert figures["margin"] == pytest.approx(room(800.0, 120.0) - sum(least.values()), abs=ROUNDING)

    port_entry = port_entries(budget, "core", "req_o")
    assert [entry["reason"] for entry in port_entry] == ["share_below_least"]
    assert port_entry[0]["figures"]["margin"] == pytest.approx(figures["margin"], abs=0.05)
    assert not {entry["reason"] for entry in budget["unmet"]} & OVER_COMMITTED


def test_share_below_least_does_not_fail_the_path(pair_rounds, capsys):
    work, config, case, achieved, least = pair_rounds
    previous = budget_of(work, 1)
    assert {entry["reason"] for entry in previous["unmet"] if entry.get("path") == PAIR} == {"share_below_least"}
    before = setup_of(previous, PAIR)["shares"]

    # built again to the same delays under a flight 30 ps shorter
    case.results(work, achieved)
    flight = work / "extracted.json"
    write_json(flight, case.flight_file({("req", "u_slice0/req_i"): {"slow": (90.0, 72.0), "fast": (45.0, 36.0)}}))
    capsys.readouterr()
    assert run("rebudget", "--config", config, "--work", work, "--round", 1, "--guard", GUARD,
               "--flight", flight) == 0
    assert counts(capsys.readouterr().out) == (0, 0)
    after = setup_of(budget_of(work, 2), PAIR)["shares"]

    # The core's 15 ps miss comes out of the unused room, so the slice keeps its share.
    # A failed path would have grown the core by the slice's 5 ps alone.
    assert after[DRIVER] == pytest.approx(least[DRIVER], abs=ROUNDING)
    assert after[RECEIVER] == pytest.approx(before[RECEIVER], abs=ROUNDING)


def test_through_arc_named_first_on_path_that_fits(tmp_path):
    case = hub_case(800.0)
    config = write(case, tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    before = setup_of(budget_of(tmp_path), HUB)["shares"]

    # core and arc miss by 8 and 8.7 ps, and the hub has 25.5 ps of slack under a 10 ps guard
    least = {DRIVER: 300.0, ARC: 145.0, HUB_IN: 140.0}
    assert least[DRIVER] > before[DRIVER] and least[ARC] > before[ARC]
    case.results(tmp_path, built({("core", "req_o"): (least[DRIVER], 40.0),
                                  ("hub", "fwd_i"): (least[HUB_IN], 10.0)}))
    harvest_arc(tmp_path, least[ARC])
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0, "--guard", GUARD) == 0
    budget = budget_of(tmp_path, 1)

    listed = path_entries(budget, HUB)
    assert [entry["reason"] for entry in listed] == ["share_below_least"]
    figures = listed[0]["figures"]
    assert figures["segment"] == ARC
    assert figures["least"] == pytest.approx(145.0, abs=0.05)
    assert figures["margin"] == pytest.approx(margin_of(budget, HUB, sum(least.values())), abs=ROUNDING)
    assert [entry["reason"] for entry in port_entries(budget, "l2slice", "through:req_i>fwd_o")] == \
        ["share_below_least"]


# ----------------------------------------------------------------------------
# A port bit on two paths
# ----------------------------------------------------------------------------

def fan_out(work, core):
    """core0 drives both slices, the far one over a 150 ps flight; the slices are built at demand."""
    case = pair_case(sinks=("u_slice0", "u_slice1"))
    config = write(case, work)
    write_json(work / "flight.json",
               case.flight_file({("req", "u_slice1/req_i"): {"slow": (150.0, 120.0), "fast": (75.0, 60.0)}}))
    assert run("budget", "--config", config, "--work", work) == 0
    case.results(work, built({("core", "req_o"): (core, 40.0)}))
    assert run("rebudget", "--config", config, "--work", work, "--round", 0, "--guard", GUARD) == 0
    return budget_of(work, 1)


def test_port_bit_margin_is_least_over_its_paths(tmp_path):
    budget = fan_out(tmp_path, 320.0)
    margins = {path: margin_of(budget, path, 320.0 + 250.0) for path in (PAIR, FAR)}
    assert margins[FAR] < margins[PAIR] - 20.0

    for path, margin in margins.items():
        listed = path_entries(budget, path)
        assert [entry["reason"] for entry in listed] == ["share_below_least"], path
        assert listed[0]["figures"]["margin"] == pytest.approx(margin, abs=ROUNDING), path

    entries = port_entries(budget, "core", "req_o")
    assert [entry["reason"] for entry in entries] == ["share_below_least"]
    assert entries[0]["figures"]["margin"] == pytest.approx(margins[FAR], abs=ROUNDING)


def test_port_bit_over_committed_on_one_path(tmp_path, capsys):
    # 330 + 250 ps fits the near path's 603.8 ps and overruns the far path's 573.8 ps
    budget = fan_out(tmp_path, 330.0)
    assert setup_of(budget, PAIR)["room"] == pytest.approx(room(800.0, 120.0), abs=0.05)
    assert setup_of(budget, FAR)["room"] == pytest.approx(room(800.0, 150.0), abs=0.05)
    assert [entry["reason"] for entry in path_entries(budget, PAIR)] == ["share_below_least"]
    assert [entry["reason"] for entry in path_entries(budget, FAR)] == ["segment_over_share"]

    entries = port_entries(budget, "core", "req_o")
    assert [entry["reason"] for entry in entries] == ["segment_over_share"]
    assert "margin" not in entries[0]["figures"]

    # only the far path's least delays overrun its time available
    assert counts(capsys.readouterr().out) == (1, 1)
