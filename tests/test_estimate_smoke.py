# ----------------------------------------------------------------------------
# test_estimate_smoke.py : smoke checks of the flight-time estimator
# ----------------------------------------------------------------------------

import copy
import itertools
import json
import pathlib
import random
from fractions import Fraction

import pytest

from anglerfish import config as config_module
from anglerfish import estimate
from anglerfish import liberty
from anglerfish import vanginneken

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "estimate"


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


# ----------------------------------------------------------------------------
# Dynamic programme
# ----------------------------------------------------------------------------

def example_tree():
    # source 0, path 0-1-2, branch 2-3 to a sink and 2-4-5 to a sink
    parent = [-1, 0, 1, 2, 2, 4]
    resistance = [0, 2, 1, 1, 2, 2]
    capacitance = [Fraction(0)] + [Fraction(2)] * 5
    sinks = {3: (Fraction(1), Fraction(40)), 5: (Fraction(1), Fraction(60))}
    return parent, resistance, capacitance, sinks


def test_worked_example():
    parent, resistance, capacitance, sinks = example_tree()
    buffer = vanginneken.Buffer(Fraction(1), Fraction(1), Fraction(2))
    result = vanginneken.solve(parent, resistance, capacitance, sinks, {1, 2, 4}, [buffer],
                               (Fraction(3), Fraction(0)), keep_lists=True)
    assert result.slack == 10
    assert result.placement == {1: 0, 2: 0, 4: 0}
    assert result.lists[4] == [(1, 51), (3, 56)]
    assert result.lists[2] == [(1, 30), (6, 38)]
    assert result.lists[1] == [(1, 23), (3, 28), (8, 31)]
    assert result.lists[0] == [(3, 19), (5, 20)]
    bare = vanginneken.solve(parent, resistance, capacitance, sinks, set(), [buffer], (Fraction(3), Fraction(0)))
    assert bare.slack == -29 and bare.placement == {}


def placement_slack(parent, resistance, capacitance, sinks, placement, buffers, driver, heaviest=None):
    """Worst slack of one placement, stage by stage, from the Elmore sums."""
    count = len(parent)
    children = [[] for _ in range(count)]
    for node in range(1, count):
        children[parent[node]].append(node)
    worst = None
    pending = [(0, driver[0], driver[1], Fraction(0))]
    while pending:
        root, drive_r, drive_d, start = pending.pop()
        stage, stack = [], [root]
        while stack:
            node = stack.pop()
            stage.append(node)
            if node != root and node in placement:
                continue
            stack.extend(children[node])
        load = {}
        for node in reversed(stage):
            if node != root and node in placement:
                load[node] = buffers[placement[node]].capacitance
            elif node in sinks:
                load[node] = sinks[node][0]
            else:
                load[node] = sum(capacitance[child] + load[child] for child in children[node])
        if heaviest is not None:
            heaviest.append(load[root])
        arrival = {root: start + drive_d + drive_r * load[root]}
        for node in stage:
            if node == root:
                continue
            arrival[node] = arrival[parent[node]] + resistance[node] * (capacitance[node] / 2 + load[node])
            if node in placement:
                kind = buffers[placement[node]]
                pending.append((node, kind.resistance, kind.delay, arrival[node]))
            elif node in sinks:
                slack = sinks[node][1] - arrival[node]
                worst = slack if worst is None else min(worst, slack)
    return worst


def random_tree(rng):
    size = rng.randint(2, 7)
    parent = [-1] + [rng.randrange(node) for node in range(1, size)]
    # give every inner node a chance of a wire stop in front of it
    for node in range(1, size):
        if rng.random() < 0.5:
            parent.append(parent[node])
            parent[node] = len(parent) - 1
    count = len(parent)
    inner = {parent[node] for node in range(1, count)}
    resistance = [0] + [Fraction(rng.randint(0, 5)) for _ in range(1, count)]
    capacitance = [Fraction(0)] + [Fraction(rng.randint(0, 4)) for _ in range(1, count)]
    sinks = {node: (Fraction(rng.randint(1, 3)), Fraction(rng.randint(20, 120)))
             for node in range(1, count) if node not in inner}
    sites = [node for node in sorted(inner) if node != 0 and rng.random() < 0.8]
    return parent, resistance, capacitance, sinks, sites


def test_random_trees_against_brute_force():
    rng = random.Random(20261221)
    checked = 0
    while checked < 150:
        parent, resistance, capacitance, sinks, sites = random_tree(rng)
        if len(sites) > 6:
            continue
        buffers = [vanginneken.Buffer(Fraction(rng.randint(1, 2)), Fraction(rng.randint(1, 3)),
                                      Fraction(rng.randint(0, 4))) for _ in range(rng.choice([1, 1, 2]))]
        driver = (Fraction(rng.randint(1, 5)), Fraction(rng.randint(0, 2)))
        limit = Fraction(rng.randint(3, 12)) if checked % 2 else None
        result = vanginneken.solve(parent, resistance, capacitance, sinks, set(sites), buffers, driver,
                                   max_load=limit)
        best = None
        for choice in itertools.product(range(len(buffers) + 1), repeat=len(sites)):
            placement = {site: kind - 1 for site, kind in zip(sites, choice) if kind}
            loads = []
            slack = placement_slack(parent, resistance, capacitance, sinks, placement, buffers, driver, loads)
            if limit is None or max(loads) <= limit:
                best = slack if best is None else max(best, slack)
        if best is None:
            continue
        loads = []
        assert placement_slack(parent, resistance, capacitance, sinks, result.placement, buffers, driver, loads) == best
        assert result.slack == best
        assert limit is None or max(loads) <= limit
        checked += 1


# ----------------------------------------------------------------------------
# Wires and cells
# ----------------------------------------------------------------------------

def straight_net(length):
    return {
        "format": "anglerfish-floorplan-1",
        "instances": {},
        "pins": {"port:a": {"x": 0.0, "y": 5.0, "layer": "M4"},
                 "port:b": {"x": length, "y": 5.0, "layer": "M4"}},
        "top_cells": {},
        "nets": {"wire": {"driver": "port:a", "sinks": ["port:b"], "clock": False,
                          "constant": None, "guides": []}},
    }


def test_elmore_by_hand(config, monkeypatch):
    # 50 um of M4 (horizontal in the kit LEF) into a BUFx4 input, no repeater:
    # setRC gives 2.03083e-2 kohm/um and 1.89434e-1 fF/um, the SS Liberty 0.511385 fF.
    # The figures are the platform's own, so the fitted layers and the detour are left out.
    monkeypatch.setattr(estimate, "DETOUR_FACTOR", 1.0)
    config = copy.copy(config)
    config.layer_rc = None
    resistance = 2.03083e-2 * 50
    wire_cap = 1.89434e-1 * 50
    expected = resistance * (wire_cap / 2 + 0.511385)
    assert abs(expected - 5.33) < 0.01
    flight = estimate.estimate(config, straight_net(50.0))
    net = flight["nets"]["wire"]
    assert net["repeaters"] == []
    assert net["length"] == 50.0
    assert net["sinks"]["port:b"]["slow"] == {"max": round(expected, 1), "min": round(expected, 1)}
    assert net["load"]["slow"] == round(wire_cap + 0.511385, 1)


def test_liberty_lookup(config):
    cell = liberty.load_cells(config.liberty_files("slow"), ["BUFx4_ASAP7_75t_R"])["BUFx4_ASAP7_75t_R"]
    arc = cell.pins["Y"].arcs[0]
    # cell_rise of BUFx4_ASAP7_75t_R in the RVT SS INVBUF file, first two rows and columns
    assert arc.delay("rise", 5.0, 2.88) == pytest.approx(33.5128)
    assert arc.delay("rise", 10.0, 5.76) == pytest.approx(41.2353)
    middle = (33.5128 + 39.4729 + 35.2431 + 41.2353) / 4
    assert arc.delay("rise", 7.5, 4.32) == pytest.approx(middle)
    assert cell.pins["A"].capacitance == pytest.approx(0.511385)


# ----------------------------------------------------------------------------
# Flight file
# ----------------------------------------------------------------------------

def test_flight_is_repeatable(config, floorplan, tmp_path):
    first = estimate.estimate(config, floorplan)
    second = estimate.estimate(config, copy.deepcopy(floorplan))
    estimate.write_flight(tmp_path / "one.json", first)
    estimate.write_flight(tmp_path / "two.json", second)
    text = (tmp_path / "one.json").read_bytes()
    assert text == (tmp_path / "two.json").read_bytes()
    assert sorted(first["nets"]) == ["a_long", "a_out0", "a_out1", "reg_q", "start_long"]
    long_net = first["nets"]["a_long"]
    assert long_net["repeaters"] and long_net["length"] > 200.0
    for net in first["nets"].values():
        for sink, figures in net["sinks"].items():
            assert figures["slow"]["max"] >= figures["slow"]["min"] > figures["fast"]["min"] > 0.0
            assert sink in net["driving_cell"]


def test_rebuffer_and_hold(config, floorplan):
    plain = estimate.estimate(config, floorplan)["nets"]["a_long"]
    target = plain["sinks"]["port:far"]["slow"]["max"] - 50.0
    tight = estimate.estimate(config, floorplan, {"a_long": {"port:far": target}})["nets"]["a_long"]
    assert tight["sinks"]["port:far"]["slow"]["max"] < plain["sinks"]["port:far"]["slow"]["max"]

    net = estimate.estimate(config, floorplan)["nets"]["a_out0"]
    before = dict(net["sinks"]["u_b/in_i[0]"]["fast"])
    after = estimate.hold_fix(config, net, "u_b/in_i[0]", 20.0)
    assert after["fast"]["min"] >= before["min"] + 20.0
    assert net["hold_buffers"] and net["driving_cell"]["u_b/in_i[0]"] == "HB1xp67_ASAP7_75t_R"
    assert net["sinks"]["u_b/in_i[0]"] == after


# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

def test_malformed_inputs(config, floorplan, tmp_path):
    settings = tmp_path / "buffering.tcl"
    settings.write_text((CASES / "buffering.tcl").read_text() + "set max_fanout 12\n")
    with pytest.raises(estimate.EstimateError, match="unknown setting max_fanout"):
        estimate.read_buffering(settings)

    lost = copy.deepcopy(floorplan)
    del lost["pins"]["port:far"]
    with pytest.raises(estimate.EstimateError, match="port:far has no position"):
        estimate.estimate(config, lost)

    with pytest.raises(liberty.LibertyError, match="table"):
        group = liberty.parse('cell_rise (t) { index_1 ("1, 2"); index_2 ("1, 2"); values ("1, 2"); }', "bad")
        liberty.make_table(group.groups[0], {}, 1.0, 1.0, "bad")
