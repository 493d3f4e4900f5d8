# ----------------------------------------------------------------------------
# test_spec_budget.py : setup and hold split against the specification
# ----------------------------------------------------------------------------

import json
import random
import re

import pytest

from conftest import EARLY, LATE, Case, budget_of, clock_port, port, read_block, run, sta

CLOCK = "clk_core"
SETUP_UNCERTAINTY = 20.0
HOLD_UNCERTAINTY = 10.0
ROUNDING = 0.15


def pairs_case(period, cores, slices, nets, core_demand, slice_demand, insertion=(100.0, 60.0)):
    """Cores driving slices on one clock in mode func.

    cores and slices: {instance: ((slow early, late), (fast early, late))};
    nets: {net: (core, slice, (slow max, min), (fast max, min))}.
    """
    case = Case({"func": {CLOCK: period}})
    slow_insertion, fast_insertion = insertion
    case.master("core", {"slow": slow_insertion, "fast": fast_insertion},
                {"clk": clock_port(), "req_o": port("output", "register", *core_demand)})
    case.master("l2slice", {"slow": slow_insertion, "fast": fast_insertion},
                {"clk": clock_port(), "req_i": port("input", "register", *slice_demand)})
    for name, (slow, fast) in cores.items():
        case.instance(name, "core", CLOCK, slow, fast)
    for name, (slow, fast) in slices.items():
        case.instance(name, "l2slice", CLOCK, slow, fast, orientation="R180" if name.endswith("1") else "R0")
    for name, (core, slice_, slow, fast) in nets.items():
        case.net(name, f"{core}/req_o", [f"{slice_}/req_i"], slow, fast)
    return case


def setup_judge(period, launch_late, capture_early, data):
    """Setup slack as the judge sees it: 5% late on launch and data, 5% early on capture."""
    return period + EARLY * capture_early - SETUP_UNCERTAINTY - LATE * (launch_late + data)


def hold_judge(launch_early, capture_late, data):
    return EARLY * (launch_early + data) - LATE * capture_late - HOLD_UNCERTAINTY


# ----------------------------------------------------------------------------
# DR-01: derate
# ----------------------------------------------------------------------------

def test_derate_case(tmp_path):
    # T = 1000 ps; clock pins at 145/150 (core) and 140/150 (slice) with 200 ps insertion each.
    # Without derate the zero-slack split would hand out about 79 ps that the judge takes back.
    case = pairs_case(1000.0, {"u_core0": ((145.0, 150.0), (85.0, 90.0))},
                      {"u_slice0": ((140.0, 150.0), (84.0, 92.0))},
                      {"req": ("u_core0", "u_slice0", (150.0, 120.0), (75.0, 60.0))},
                      ((300.0, 60.0), (150.0, 30.0)), ((250.0, 20.0), (125.0, 10.0)), insertion=(200.0, 120.0))
    config = case.write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    assert budget["unmet"] == []
    entry = budget["paths"]["u_core0/req_o > u_slice0/req_i"]["modes"]["func"]
    written = budget["ports"]

    for corner, launch_late, capture_early, flight in (("slow", 150.0 + 200.0, 140.0 + 200.0, 150.0),
                                                       ("fast", 90.0 + 120.0, 84.0 + 120.0, 75.0)):
        shares = entry[corner]["setup"]["shares"]
        data = shares["out:u_core0/req_o"] + flight + shares["in:u_slice0/req_i"]
        assert setup_judge(1000.0, launch_late, capture_early, data) >= -ROUNDING
    data = (written["core"]["req_o"]["func"]["setup"]["share"] + 150.0
            + written["l2slice"]["req_i"]["func"]["setup"]["share"])
    assert setup_judge(1000.0, 350.0, 340.0, data) == pytest.approx(0.0, abs=ROUNDING)
    underated = 1000.0 + 340.0 - SETUP_UNCERTAINTY - (350.0 + data)
    assert 77.0 <= underated <= 85.0

    hold = entry["fast"]["hold"]["shares"]
    data = hold["out:u_core0/req_o"] + 60.0 + hold["in:u_slice0/req_i"]
    assert hold_judge(85.0 + 120.0, 92.0 + 120.0, data) >= -ROUNDING

    for name in ("core", "l2slice"):
        for suffix in (".func.sdc", ".sdc"):
            text = (tmp_path / "round0" / "sdc" / f"{name}{suffix}").read_text()
            assert re.search(r"^set_timing_derate -early 0\.95\s*$", text, re.MULTILINE)
            assert re.search(r"^set_timing_derate -late 1\.05\s*$", text, re.MULTILINE)


# ----------------------------------------------------------------------------
# DR-02: weights are positive demand
# ----------------------------------------------------------------------------

def signed_case(receiver):
    # Every clock pin at 100 ps with 200 ps of insertion, 80 ps of flight and T = 1289 ps, so the
    # blocks get (1289 - 30 - 20) / 1.05 - 80 = 1100 ps: 350 + 45 of demand and 705 of slack.
    return pairs_case(1289.0, {"u_core0": ((100.0, 100.0), (60.0, 60.0))},
                      {"u_slice0": ((100.0, 100.0), (60.0, 60.0))},
                      {"req": ("u_core0", "u_slice0", (80.0, 64.0), (40.0, 32.0))},
                      ((350.0, 40.0), (175.0, 20.0)), ((receiver, 5.0), (receiver / 2, 2.0)), insertion=(200.0, 120.0))


def test_signed_demand_case(tmp_path, capsys):
    config = signed_case(45.0).write(tmp_path / "positive")
    assert run("budget", "--config", config, "--work", tmp_path / "positive") == 0
    budget = budget_of(tmp_path / "positive")
    driver = budget["ports"]["core"]["req_o"]["func"]["setup"]["share"]
    receiver = budget["ports"]["l2slice"]["req_i"]["func"]["setup"]["share"]
    x, y = driver - 350.0, receiver - 45.0
    assert x >= 0.0 and y >= 0.0
    assert x + y == pytest.approx(705.0, abs=ROUNDING)
    assert driver < 1289.0
    # slack in proportion to weight: 705 * 350 / 395 and 705 * 45 / 395
    assert x == pytest.approx(624.7, abs=ROUNDING)
    assert y == pytest.approx(80.3, abs=ROUNDING)

    # the receiver's demand with its 200 ps insertion inside: 25 + 20 - 200
    work = tmp_path / "signed"
    config = signed_case(-155.0).write(work)
    assert run("budget", "--config", config, "--work", work) == 2
    message = capsys.readouterr().err
    assert "weight" in message and "req_i" in message
    assert not (work / "round0").exists()


# ----------------------------------------------------------------------------
# Property: shares never fall below demand when a path has slack
# ----------------------------------------------------------------------------

def random_cluster(rng):
    """Cores, slices and a hub with fan-out, through arcs and two modes, all with positive slack."""
    period = float(rng.randrange(700, 1300, 50))
    count = rng.randint(2, 3)
    case = Case({"func": {"clk_core": period, "clk_uncore": period},
                 "half": {"clk_core": period, "clk_uncore": 2 * period}})

    def demand(low, high):
        slow = float(rng.randint(low, high))
        return (slow, float(rng.randint(5, 30))), (round(slow * 0.55, 1), float(rng.randint(2, 15)))

    core_ports = {"clk": clock_port()}
    slice_ports = {"clk": clock_port(), "fwd_o": port("output", "through")}
    for bit in range(2):
        core_ports[f"req_o[{bit}]"] = port("output", "register", *demand(60, 220))
        core_ports[f"rsp_i[{bit}]"] = port("input", "register", *demand(40, 200))
        slice_ports[f"req_i[{bit}]"] = port("input", "register", *demand(40, 200))
        slice_ports[f"snoop_i[{bit}]"] = port("input", "register", *demand(40, 200))
        slice_ports[f"rsp_o[{bit}]"] = port("output", "register", *demand(60, 220))
    arc = demand(40, 120)
    hub_ports = {"clk": clock_port()}
    for index in range(count):
        hub_ports[f"fwd_i[{index}]"] = port("input", "register", *demand(40, 200))

    def insertion():
        value = float(rng.randint(80, 200))
        return {"slow": value, "fast": round(value * 0.6, 1)}
    case.master("core", insertion(), core_ports)
    case.master("l2slice", insertion(), slice_ports, through={("req_i[0]", "fwd_o"): {"slow": arc[0], "fast": arc[1]}})
    case.master("hub", insertion(), hub_ports)

    def latency():
        early = float(rng.randint(100, 250))
        late = early + rng.randint(0, 10)
        return (early, late), (round(early * 0.6, 1), round(late * 0.6, 1))
    for index in range(count):
        case.instance(f"u_core{index}", "core", "clk_core", *latency())
        orientation = rng.choice(["R0", "MX", "MY", "R180"])
        case.instance(f"u_slice{index}", "l2slice", "clk_uncore", *latency(), orientation=orientation)
    case.instance("u_hub", "hub", "clk_uncore", *latency())

    def flight():
        slow = float(rng.randint(20, 150))
        return (slow, round(slow * 0.8, 1)), (round(slow * 0.5, 1), round(slow * 0.4, 1))
    for index in range(count):
        for bit in range(2):
            sinks = [f"u_slice{index}/req_i[{bit}]"]
            if rng.random() < 0.6:
                sinks.append(f"u_slice{(index + 1) % count}/snoop_i[{bit}]")
            case.net(f"req{index}_{bit}", f"u_core{index}/req_o[{bit}]", sinks, *flight())
            case.net(f"rsp{index}_{bit}", f"u_slice{index}/rsp_o[{bit}]", [f"u_core{index}/rsp_i[{bit}]"], *flight())
        case.net(f"fwd{index}", f"u_slice{index}/fwd_o", [f"u_hub/fwd_i[{index}]"], *flight())
    return case


def expected_paths(case):
    """Every crossing path of a random cluster as (ident, launch instance, capture instance, nets, blocks)."""
    found = {}
    for name, net in case.nets.items():
        driver = net["driver"]
        launch = driver.split("/")[0]
        if not launch.startswith("u_core") and "rsp_o" not in driver:
            continue
        for sink in net["sinks"]:
            capture = sink.split("/")[0]
            found[f"{driver} > {sink}"] = (launch, capture, [(name, sink)], [("out", driver), ("in", sink)])
            if sink.endswith("/req_i[0]"):
                hop = case.nets[f"fwd{capture[len('u_slice'):]}"]
                end = hop["sinks"][0]
                found[f"{driver} > {sink} > {capture}/fwd_o > {end}"] = (
                    launch, "u_hub", [(name, sink), (f"fwd{capture[len('u_slice'):]}", end)],
                    [("out", driver), ("through", f"{sink}>fwd_o"), ("in", end)])
    return found


def demand_of(case, segment, corner):
    kind, name = segment
    instance, port_name = name.split("/", 1)
    master = case.instances[instance]["master"]
    if kind == "through":
        start, _, end = port_name.partition(">")
        return case.masters[master]["through"][(start, end)][corner][0]
    return case.masters[master]["ports"][port_name][corner][0]


def room_of(case, launch, capture, nets, mode, corner):
    """Time for the block segments: edge, latencies with derate, uncertainty and flight."""
    def arrival(instance, side):
        entry = case.latency[f"{instance}/clk"][mode][corner]
        return entry[side] + case.masters[case.instances[instance]["master"]]["insertion"][corner]
    flight = sum(case.flight[net][sink][corner][0] for net, sink in nets)
    period = case.clocks[mode]["clk_core"]
    return (period + EARLY * arrival(capture, "early") - SETUP_UNCERTAINTY) / LATE - arrival(launch, "late") - flight


@pytest.mark.parametrize("seed", [3, 17, 29, 41, 58])
def test_shares_never_fall_below_demand(tmp_path, seed):
    rng = random.Random(seed)
    while True:
        case = random_cluster(rng)
        paths = expected_paths(case)
        margins = [room_of(case, launch, capture, nets, mode, corner)
                   - sum(demand_of(case, segment, corner) for segment in blocks)
                   for launch, capture, nets, blocks in paths.values()
                   for mode in ("func", "half") for corner in ("slow", "fast")]
        if min(margins) > 5.0:
            break
    config = case.write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    assert budget["unmet"] == []
    assert {ident for ident, entry in budget["paths"].items() if entry["modes"]} == set(paths)

    for ident, (launch, capture, nets, blocks) in sorted(paths.items()):
        for mode in ("func", "half"):
            for corner in ("slow", "fast"):
                shares = budget["paths"][ident]["modes"][mode][corner]["setup"]["shares"]
                keys = [f"{kind}:{name}" for kind, name in blocks]
                assert sorted(shares) == sorted(keys)
                for segment, key in zip(blocks, keys):
                    assert shares[key] >= demand_of(case, segment, corner) - 0.05, (ident, mode, corner, key)
                room = room_of(case, launch, capture, nets, mode, corner)
                assert sum(shares.values()) <= room + ROUNDING, (ident, mode, corner)

                # latencies are the clock plan's, insertion the master's
                recorded = budget["paths"][ident]["modes"][mode][corner]["latency"]
                for end, instance in (("launch", launch), ("capture", capture)):
                    plan = case.latency[f"{instance}/clk"][mode][corner]
                    master = case.instances[instance]["master"]
                    assert recorded[end] == {"early": plan["early"], "late": plan["late"],
                                             "insertion": case.masters[master]["insertion"][corner]}

            # what the written SDCs demand, the least over placements, fits as well
            written = 0.0
            for kind, name in blocks:
                instance, port_name = name.split("/", 1)
                master = case.instances[instance]["master"]
                key = f"through:{port_name}" if kind == "through" else port_name
                value = budget["ports"][master][key][mode]["setup"]["share"]
                assert value >= demand_of(case, (kind, name), "slow") - 0.05
                written += value
            assert written <= room_of(case, launch, capture, nets, mode, "slow") + ROUNDING


# ----------------------------------------------------------------------------
# DR-06: through arcs over four placements
# ----------------------------------------------------------------------------

def four_placements():
    case = Case({"func": {CLOCK: 1000.0}})
    case.master("core", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_o": port("output", "register", (300.0, 60.0), (150.0, 30.0))})
    case.master("l2slice", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_i": port("input", "through"), "fwd_o": port("output", "through")},
                through={("req_i", "fwd_o"): {"slow": (100.0, 40.0), "fast": (50.0, 20.0)}})
    case.master("hub", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), **{f"fwd_i[{index}]": port("input", "register", (190.0, 10.0), (95.0, 5.0))
                                         for index in range(4)}})
    case.instance("u_hub", "hub", CLOCK, (300.0, 300.0), (180.0, 180.0))
    for index, (latency, orientation) in enumerate(zip((285.0, 298.0, 312.0, 325.0), ("R0", "MX", "MY", "R180"))):
        case.instance(f"u_core{index}", "core", CLOCK, (300.0, 300.0), (180.0, 180.0))
        case.instance(f"u_slice{index}", "l2slice", CLOCK, (latency, latency), (latency * 0.6, latency * 0.6),
                      orientation=orientation)
        case.net(f"req{index}", f"u_core{index}/req_o", [f"u_slice{index}/req_i"], (75.0, 60.0), (37.5, 30.0))
        case.net(f"fwd{index}", f"u_slice{index}/fwd_o", [f"u_hub/fwd_i[{index}]"], (75.0, 60.0), (37.5, 30.0))
    return case


def test_through_placements_case(tmp_path):
    # Core and hub clock pins at 300 ps with 100 ps insertion, T = 1000 ps, two 75 ps nets:
    #   room  = (1000 + 0.95 * 400 - 1.05 * 400 - 20) / 1.05 - 150 = 745.24 ps
    #   share = 100 * 745.24 / (300 + 100 + 190) = 126.3 ps for the arc in every placement.
    # Taking the input from the 285 ps slice and the output from the 325 ps one in a
    # single SDC would leave 126.3 - 40 = 86.3 ps, the over-commitment to avoid.
    config = four_placements().write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    shares = []
    for index in range(4):
        ident = f"u_core{index}/req_o > u_slice{index}/req_i > u_slice{index}/fwd_o > u_hub/fwd_i[{index}]"
        shares.append(budget["paths"][ident]["modes"]["func"]["slow"]["setup"]["shares"][
            f"through:u_slice{index}/req_i>fwd_o"])
    assert shares == pytest.approx([126.3] * 4, abs=0.05)
    written = budget["ports"]["l2slice"]["through:req_i>fwd_o"]["func"]["setup"]["share"]
    assert written == pytest.approx(126.3, abs=0.05)
    assert budget["unmet"] == []

    # OpenSTA on the written SDCs lets the arc take 126.3 ps, underated
    for name in ("l2slice.func.sdc", "l2slice.sdc"):
        report = sta(tmp_path, read_block("l2slice") + [
            f"read_sdc {tmp_path / 'round0' / 'sdc' / name}",
            "report_checks -from [get_ports req_i] -to [get_ports fwd_o] -format full_clock_expanded"])
        required = re.search(r"^\s*(-?[\d.]+)\s+data required time", report, re.MULTILINE)
        external = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+\S\s+input external delay", report, re.MULTILINE)
        assert required and external, report
        allowed = float(required.group(1)) - float(external.group(2))
        assert allowed / LATE == pytest.approx(126.3, abs=0.1), report


# ----------------------------------------------------------------------------
# DR-07: a hold fix for one placement
# ----------------------------------------------------------------------------

def hold_case(second_flight=57.0, receiver=300.0, driver=300.0):
    # T = 800 ps. slice0 (R0) has 9.8 ps of setup spare, slice1 (R180) 39.8 ps:
    #   slice0: (800 + 0.95 * 350 - 1.05 * 350 - 20) / 1.05 - 90 = 619.5 for 600 of demand
    #   slice1: (800 + 0.95 * 380 - 1.05 * 350 - 20) / 1.05 - 57 = 679.7 for 600 of demand
    # slice1's fast clock is 15 ps late, so its hold needs (1.05 * 225 + 10) / 0.95 - 210 - 23
    # = 26.2 ps of block delay against 12 ps of demand, a shortfall of 14.2 ps.
    return pairs_case(800.0, {"u_core0": ((250.0, 250.0), (150.0, 150.0)), "u_core1": ((250.0, 250.0), (150.0, 150.0))},
                      {"u_slice0": ((250.0, 250.0), (150.0, 150.0)), "u_slice1": ((280.0, 280.0), (165.0, 165.0))},
                      {"req0": ("u_core0", "u_slice0", (90.0, 72.0), (45.0, 36.0)),
                       "req1": ("u_core1", "u_slice1", (second_flight, 45.6), (28.5, 23.0))},
                      ((driver, 20.0), (150.0, 10.0)), ((receiver, 5.0), (150.0, 2.0)), insertion=(100.0, 60.0))


def test_hold_placement_case(tmp_path):
    config = hold_case().write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    fixes = budget["hold_fixes"]
    listed = [entry for entry in budget["unmet"] if entry["reason"] == "hold_unabsorbed"]
    assert not any(fix["segment"].startswith(("in:", "out:")) for fix in fixes)
    assert [fix["segment"] for fix in fixes] == ["net:req1>u_slice1/req_i"] or \
        [entry["path"] for entry in listed] == ["u_core1/req_o > u_slice1/req_i"]
    assert not any(entry.get("path") == "u_core0/req_o > u_slice0/req_i" for entry in budget["unmet"])

    # no setup is lost on core0 to slice0 under what the SDCs demand
    out = budget["ports"]["core"]["req_o"]["func"]["setup"]["share"]
    into = budget["ports"]["l2slice"]["req_i"]["func"]["setup"]["share"]
    assert out >= 300.0 - 0.05 and into >= 300.0 - 0.05
    assert setup_judge(800.0, 350.0, 350.0, out + 90.0 + into) >= -ROUNDING

    # the channel fix meets hold and still fits setup on core1 to slice1
    if fixes:
        flight = json.loads((tmp_path / "round0" / "flight.json").read_text())
        sink = flight["nets"]["req1"]["sinks"]["u_slice1/req_i"]
        assert flight["nets"]["req1"]["hold_buffers"]
        assert sink["fast"]["min"] >= 23.0 + 14.2 - 0.1
        assert fixes[0]["slow_cost"] == pytest.approx(sink["slow"]["max"] - 57.0, abs=0.15)
        assert setup_judge(800.0, 350.0, 380.0, out + sink["slow"]["max"] + into) >= -ROUNDING
        hold = budget["paths"]["u_core1/req_o > u_slice1/req_i"]["modes"]["func"]["fast"]["hold"]["shares"]
        data = hold["out:u_core1/req_o"] + sink["fast"]["min"] + hold["in:u_slice1/req_i"]
        assert hold_judge(210.0, 225.0, data) >= -ROUNDING


def test_hold_shortfall_that_setup_cannot_absorb(tmp_path):
    # slice1's path keeps 736.7 - 130 - 600 = 6.7 ps of setup slack, far less than a 14.2 ps hold fix costs at SS
    config = hold_case(second_flight=130.0).write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    listed = [entry for entry in budget["unmet"] if entry["reason"] == "hold_unabsorbed"]
    assert [entry["path"] for entry in listed] == ["u_core1/req_o > u_slice1/req_i"]
    figures = listed[0]["figures"]
    assert any(abs(value - 14.2) <= 0.2 for value in figures.values() if isinstance(value, (int, float))), figures
    assert budget["hold_fixes"] == []
    assert budget["ports"]["l2slice"]["req_i"]["func"]["setup"]["share"] >= 300.0 - 0.05


# ----------------------------------------------------------------------------
# Over-commitment and its reasons
# ----------------------------------------------------------------------------

def test_over_commitment_is_listed_with_its_reason(tmp_path):
    # every clock pin at 200 ps with 100 ps insertion, T = 800 ps: 714.3 ps less the flight
    case = Case({"func": {CLOCK: 800.0}})
    case.master("core", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_o": port("output", "register", (400.0, 60.0), (200.0, 30.0)),
                 "lite_o": port("output", "register", (100.0, 60.0), (50.0, 30.0))})
    case.master("l2slice", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_i": port("input", "register", (300.0, 5.0), (150.0, 2.0)),
                 "lite_i": port("input", "register", (50.0, 5.0), (25.0, 2.0))})
    for name in ("u_core0", "u_core1", "u_slice0", "u_slice1"):
        case.instance(name, "core" if "core" in name else "l2slice", CLOCK, (200.0, 200.0), (120.0, 120.0))
    # 614.3 ps for 700 ps of demand, and a 750 ps channel that no share can fit
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], (100.0, 80.0), (50.0, 40.0))
    case.net("far", "u_core1/lite_o", ["u_slice1/lite_i"], (750.0, 600.0), (375.0, 300.0))
    config = case.write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)

    slow = [entry for entry in budget["unmet"] if entry.get("corner") in (None, "slow") and entry.get("path")]
    by_path = {}
    for entry in slow:
        by_path.setdefault(entry["path"], []).append(entry)
    over = by_path.get("u_core0/req_o > u_slice0/req_i", [])
    assert [entry["reason"] for entry in over if entry.get("corner") == "slow"] == ["segment_over_share"]
    figures = [entry for entry in over if entry.get("corner") == "slow"][0]["figures"]
    assert figures["least"] > figures["share"]
    far = [entry for entry in by_path.get("u_core1/lite_o > u_slice1/lite_i", []) if entry.get("corner") == "slow"]
    assert [entry["reason"] for entry in far] == ["flight_over_period"]
    assert figures and far[0]["figures"]

    # over-committed paths still get shares
    for ident in ("u_core0/req_o > u_slice0/req_i", "u_core1/lite_o > u_slice1/lite_i"):
        shares = budget["paths"][ident]["modes"]["func"]["slow"]["setup"]["shares"]
        assert len(shares) == 2
