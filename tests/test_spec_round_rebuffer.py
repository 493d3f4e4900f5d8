# ----------------------------------------------------------------------------
# test_spec_round_rebuffer.py : required times and rebuffering under a round
# ----------------------------------------------------------------------------

import copy
import json
import pathlib

import pytest

from anglerfish import cli, estimate
from anglerfish import config as config_module

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "estimate"

LONG_PATH = "u_a/out_o[2] > port:far"
LONG_SEGMENTS = ["out:u_a/out_o[2]", "net:a_long>port:far", "output:port:far"]


@pytest.fixture(scope="module")
def config():
    loaded = config_module.load(ROOT / "configs" / "cluster_r.toml")
    loaded.buffering = CASES / "buffering.tcl"
    # The case's partitions are not cluster_r's masters
    loaded.pin_loads = None
    return loaded


@pytest.fixture(scope="module")
def floorplan():
    return json.loads((CASES / "floorplan.json").read_text())


@pytest.fixture(scope="module")
def plain(config, floorplan):
    return estimate.estimate(config, copy.deepcopy(floorplan))


# ----------------------------------------------------------------------------
# Round files
# ----------------------------------------------------------------------------

def path_entry(segments, slack, check="setup"):
    # The fast corner carries a large negative slack that must never count.
    return {"launch": "clk_core", "capture": "clk_core", "check": check, "segments": list(segments),
            "modes": {"func": {"slow": {"setup": {"slack": slack}},
                               "fast": {"setup": {"slack": -25.0}, "hold": {"need": 12.0, "shares": {}}}}}}


def over_share(path, least, share, reason="segment_over_share", segment="out:u_a/out_o[2]"):
    return {"path": path, "mode": "func", "corner": "slow", "check": "setup", "reason": reason,
            "figures": {"segment": segment, "least": least, "share": share}}


def write_round(work, plain, paths, unmet=()):
    work = pathlib.Path(work)
    estimate.write_flight(work / "flight.json", plain)
    budget = {"format": "anglerfish-budget-1", "round": 0, "design": "cluster_r", "paths": paths,
              "unmet": list(unmet)}
    folder = work / "round0"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "budget.json").write_text(json.dumps(budget, indent=1))
    return folder / "budget.json", work / "flight.json"


def required_times(work, plain, paths, unmet=()):
    budget, flight = write_round(work, plain, paths, unmet)
    return cli.required_flight(budget, flight)


def stored(work, net, sink):
    nets = json.loads((pathlib.Path(work) / "flight.json").read_text())["nets"]
    return nets[net]["sinks"][sink]["slow"]["max"]


def every_sink(plain, slack):
    paths = {}
    for net, entry in sorted(plain["nets"].items()):
        for sink in sorted(entry["sinks"]):
            paths[f"{entry['driver']} > {sink}"] = path_entry([f"net:{net}>{sink}"], slack)
    return paths


def changed_nets(result, plain):
    return sorted(name for name in plain["nets"] if result["nets"][name] != plain["nets"][name])


def worst_slack(entry, wanted):
    return min(time - entry["sinks"][sink]["slow"]["max"] for sink, time in wanted.items())


# ----------------------------------------------------------------------------
# Rounding of flight.json
# ----------------------------------------------------------------------------

def test_zero_slack(config, floorplan, plain, tmp_path):
    required = required_times(tmp_path, plain, every_sink(plain, 0.0))
    assert sorted(required) == sorted(plain["nets"])
    for net, sinks in required.items():
        assert sorted(sinks) == sorted(plain["nets"][net]["sinks"])
        for sink, time in sinks.items():
            assert time == stored(tmp_path, net, sink)

    result = estimate.estimate(config, copy.deepcopy(floorplan), required)
    assert changed_nets(result, plain) == []


def test_rounding_slack(config, floorplan, plain, tmp_path):
    required = required_times(tmp_path, plain, every_sink(plain, -0.04))
    for net, sinks in required.items():
        for sink, time in sinks.items():
            assert time == pytest.approx(plain["nets"][net]["sinks"][sink]["slow"]["max"] - 0.04, abs=1e-9)

    # -0.04 ps is above -0.05 ps, so no net counts as failing
    result = estimate.estimate(config, copy.deepcopy(floorplan), required)
    assert changed_nets(result, plain) == []


# ----------------------------------------------------------------------------
# Shortfalls from unmet
# ----------------------------------------------------------------------------

def test_segment_over_share(plain, tmp_path):
    paths = {LONG_PATH: path_entry(LONG_SEGMENTS, 0.0)}
    required = required_times(tmp_path, plain, paths, [over_share(LONG_PATH, 40.0, 30.0)])
    assert required["a_long"]["port:far"] == pytest.approx(stored(tmp_path, "a_long", "port:far") - 10.0,
                                                           abs=1e-9)


def test_least_spare(plain, tmp_path):
    near = "u_a/out_o[0] > u_b/in_i[0]"
    across = "port:start > u_a/in_i[1] > u_a/out_o[0] > u_b/in_i[0]"
    loop = "u_reg/CLK > u_a/in_i[0]"
    onward = "u_reg/CLK > u_a/in_i[0] > u_a/out_o[2] > port:far"
    paths = {
        near: path_entry(["out:u_a/out_o[0]", "net:a_out0>u_b/in_i[0]", "in:u_b/in_i[0]"], 0.0),
        across: path_entry(["input:port:start", "net:start_long>u_a/in_i[1]", "through:u_a/in_i[1]>out_o[0]",
                            "net:a_out0>u_b/in_i[0]", "in:u_b/in_i[0]"], 4.0),
        loop: path_entry(["clk_to_q:u_reg/CLK", "net:reg_q>u_a/in_i[0]", "in:u_a/in_i[0]"], 25.0),
        onward: path_entry(["clk_to_q:u_reg/CLK", "net:reg_q>u_a/in_i[0]", "through:u_a/in_i[0]>out_o[2]",
                            "net:a_long>port:far", "output:port:far"], 8.0),
    }
    unmet = [over_share(near, 40.0, 30.0, segment="in:u_b/in_i[0]"),
             over_share(loop, 40.0, 30.0, segment="in:u_a/in_i[0]")]
    required = required_times(tmp_path, plain, paths, unmet)

    # spares of -10 and 4 at the first sink, 15 and 8 at the second
    assert required["a_out0"]["u_b/in_i[0]"] == pytest.approx(stored(tmp_path, "a_out0", "u_b/in_i[0]") - 10.0,
                                                               abs=1e-9)
    assert required["reg_q"]["u_a/in_i[0]"] == pytest.approx(stored(tmp_path, "reg_q", "u_a/in_i[0]") + 8.0,
                                                             abs=1e-9)


def test_through_over_share(plain, tmp_path):
    through = "port:start > port:far"
    segments = ["input:port:start", "net:start_long>u_a/in_i[1]", "through:u_a/in_i[1]>out_o[2]",
                "net:a_long>port:far", "output:port:far"]
    unmet = [over_share(through, 40.0, 30.0, reason="through_over_share", segment="through:u_a/in_i[1]>out_o[2]")]
    required = required_times(tmp_path, plain, {through: path_entry(segments, 0.0)}, unmet)

    # each net of the path is asked for the whole 10 ps
    assert required["start_long"]["u_a/in_i[1]"] == pytest.approx(
        stored(tmp_path, "start_long", "u_a/in_i[1]") - 10.0, abs=1e-9)
    assert required["a_long"]["port:far"] == pytest.approx(stored(tmp_path, "a_long", "port:far") - 10.0, abs=1e-9)


def test_flight_over_period(plain, tmp_path):
    reset = "u_a/out_o[1] > port:out_x"
    paths = {reset: path_entry(["out:u_a/out_o[1]", "net:a_out1>port:out_x", "output:port:out_x"], 0.0,
                               check="recovery")}
    unmet = [{"path": reset, "mode": "func", "corner": "slow", "check": "recovery",
              "reason": "flight_over_period", "figures": {"flight": 1100.0, "room": 1000.0}}]
    required = required_times(tmp_path, plain, paths, unmet)
    assert required["a_out1"]["port:out_x"] == pytest.approx(stored(tmp_path, "a_out1", "port:out_x") - 100.0,
                                                             abs=1e-9)


# ----------------------------------------------------------------------------
# Entries without a setup shortfall
# ----------------------------------------------------------------------------

def test_hold_entries(plain, tmp_path):
    unmet = [
        {"path": LONG_PATH, "mode": "func", "corner": "fast", "check": "hold", "reason": "hold_unabsorbed",
         "figures": {"shortfall": 15.0, "slow_cost": 21.0, "best_spare": 3.0}},
        {"path": LONG_PATH, "mode": "func", "corner": "slow", "check": "hold", "reason": "segment_over_share",
         "figures": {"segment": "out:u_a/out_o[2]", "least": 40.0, "share": 30.0}},
    ]
    required = required_times(tmp_path, plain, {LONG_PATH: path_entry(LONG_SEGMENTS, 6.0)}, unmet)
    assert required["a_long"]["port:far"] == pytest.approx(stored(tmp_path, "a_long", "port:far") + 6.0, abs=1e-9)


def test_fast_entries(plain, tmp_path):
    unmet = [
        {"path": LONG_PATH, "mode": "func", "corner": "fast", "check": "setup", "reason": "segment_over_share",
         "figures": {"segment": "out:u_a/out_o[2]", "least": 40.0, "share": 30.0}},
        {"path": LONG_PATH, "mode": "func", "corner": "fast", "check": "setup", "reason": "flight_over_period",
         "figures": {"flight": 1100.0, "room": 1000.0}},
    ]
    required = required_times(tmp_path, plain, {LONG_PATH: path_entry(LONG_SEGMENTS, 6.0)}, unmet)
    assert required["a_long"]["port:far"] == pytest.approx(stored(tmp_path, "a_long", "port:far") + 6.0, abs=1e-9)


def test_port_entries(plain, tmp_path):
    unmet = [
        {"master": "core", "port": "out_o[2]", "mode": "func", "path": LONG_PATH, "reason": "segment_over_share",
         "figures": {"share": 30.0, "least": 40.0, "instance": "u_a"}},
        {"master": "core", "port": "through:in_i[1]>out_o[2]", "mode": "func", "path": LONG_PATH,
         "reason": "through_over_share", "figures": {"share": 30.0, "least": 40.0, "instance": "u_a"}},
        {"master": "core", "port": "out_o[2]", "mode": "func", "reason": "no_history",
         "figures": {"share": 30.0, "instance": "u_a"}},
    ]
    required = required_times(tmp_path, plain, {LONG_PATH: path_entry(LONG_SEGMENTS, 6.0)}, unmet)
    assert required["a_long"]["port:far"] == pytest.approx(stored(tmp_path, "a_long", "port:far") + 6.0, abs=1e-9)


# ----------------------------------------------------------------------------
# Rebuffering
# ----------------------------------------------------------------------------

def test_long_net(config, floorplan, plain, tmp_path):
    paths = {LONG_PATH: path_entry(LONG_SEGMENTS, 0.0)}
    required = required_times(tmp_path, plain, paths, [over_share(LONG_PATH, 80.0, 30.0)])
    assert required["a_long"]["port:far"] == pytest.approx(stored(tmp_path, "a_long", "port:far") - 50.0,
                                                           abs=1e-9)

    result = estimate.estimate(config, copy.deepcopy(floorplan), required)
    before = plain["nets"]["a_long"]["sinks"]["port:far"]["slow"]["max"]
    assert result["nets"]["a_long"]["sinks"]["port:far"]["slow"]["max"] < before
    assert changed_nets(result, plain) == ["a_long"]


def test_kept_only_if_better(config, floorplan, plain, tmp_path):
    required = required_times(tmp_path, plain, every_sink(plain, -50.0))
    result = estimate.estimate(config, copy.deepcopy(floorplan), required)
    for net, wanted in required.items():
        entry = result["nets"][net]
        if entry != plain["nets"][net]:
            assert worst_slack(entry, wanted) > worst_slack(plain["nets"][net], wanted), net

    # Rebuffering gains nothing on reg_q and a_out1 in this floorplan, so both
    # must keep their planned repeaters even 50 ps short.
    assert result["nets"]["reg_q"] == plain["nets"]["reg_q"]
    assert result["nets"]["a_out1"] == plain["nets"]["a_out1"]
    assert "a_long" in changed_nets(result, plain)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def test_round_command(floorplan, plain, tmp_path):
    settings = tmp_path / "case.toml"
    settings.write_text("\n".join([
        'design      = "cluster_r"',
        f'top_sdc     = "{ROOT / "constraints" / "cluster.sdc"}"',
        f'buffering   = "{CASES / "buffering.tcl"}"',
        f'layer_rc    = "{ROOT / "flow" / "estimator" / "layer_rc.tcl"}"',
        "derate      = 0.05",
        "uncertainty = { setup = 20.0, hold = 10.0 }",
        'vt          = ["LVT", "RVT", "SLVT"]',
        "",
        "[corners.slow]", 'liberty = "SS"', "",
        "[corners.fast]", 'liberty = "FF"', "",
        "[modes.func]", "case = { half_sel = 0 }", "",
        "[masters.core]", 'clock_port = "clk"', "",
    ]))
    (tmp_path / "floorplan.json").write_text(json.dumps(floorplan))
    write_round(tmp_path, plain, {LONG_PATH: path_entry(LONG_SEGMENTS, 0.0)}, [over_share(LONG_PATH, 80.0, 30.0)])
    before = json.loads((tmp_path / "flight.json").read_text())["nets"]

    assert cli.main(["estimate", "--config", str(settings), "--work", str(tmp_path), "--round", "0"]) == 0
    after = json.loads((tmp_path / "flight.json").read_text())["nets"]
    assert after["a_long"]["sinks"]["port:far"]["slow"]["max"] < before["a_long"]["sinks"]["port:far"]["slow"]["max"]
    assert {name: entry for name, entry in after.items() if name != "a_long"} == \
        {name: entry for name, entry in before.items() if name != "a_long"}
