# ----------------------------------------------------------------------------
# test_spec_estimate.py : buffer placement and flight-time estimate
# ----------------------------------------------------------------------------

import copy
import itertools
import json
import random
from fractions import Fraction

import pytest

from anglerfish import estimate, vanginneken
from anglerfish.config import load as load_config
from conftest import SPEC


@pytest.fixture(scope="module")
def config():
    return load_config(SPEC / "case.toml")


# ----------------------------------------------------------------------------
# Independent Elmore evaluation of one placement
# ----------------------------------------------------------------------------

def evaluate(parent, resistance, capacitance, sinks, placement, buffers, driver):
    """Worst sink slack and the heaviest stage load of a placement, stage by stage."""
    children = {node: [] for node in range(len(parent))}
    for node in range(1, len(parent)):
        children[parent[node]].append(node)

    def load_below(node):
        # capacitance seen looking down from node into its own stage
        if node in sinks:
            return sinks[node][0]
        return sum(capacitance[child] + seen(child) for child in children[node])

    def seen(node):
        return buffers[placement[node]].capacitance if node in placement else load_below(node)

    worst, heaviest = None, Fraction(0) if isinstance(driver[0], Fraction) else 0.0
    stack = [(0, driver[1] + driver[0] * load_below(0))]
    heaviest = max(heaviest, load_below(0))
    while stack:
        node, time = stack.pop()
        if node in sinks:
            slack = sinks[node][1] - time
            worst = slack if worst is None else min(worst, slack)
            continue
        for child in children[node]:
            arrival = time + resistance[child] * (capacitance[child] / 2 + seen(child))
            if child in placement:
                kind = buffers[placement[child]]
                heaviest = max(heaviest, load_below(child))
                arrival += kind.delay + kind.resistance * load_below(child)
            stack.append((child, arrival))
    return worst, heaviest


def best_by_enumeration(parent, resistance, capacitance, sinks, sites, buffers, driver, limit=None):
    best = None
    for choice in itertools.product(range(len(buffers) + 1), repeat=len(sites)):
        placement = {site: kind - 1 for site, kind in zip(sites, choice) if kind}
        slack, heaviest = evaluate(parent, resistance, capacitance, sinks, placement, buffers, driver)
        if limit is not None and heaviest > limit:
            continue
        if best is None or slack > best:
            best = slack
    return best


# ----------------------------------------------------------------------------
# Worked example of "Van Ginneken's buffer insertion", section Example
# ----------------------------------------------------------------------------

def example(number=Fraction):
    # source 0, path 0-1-2, branches 2-3 (sink) and 2-4-5 (sink)
    parent = [-1, 0, 1, 2, 2, 4]
    resistance = [number(value) for value in (0, 2, 1, 1, 2, 2)]
    capacitance = [number(0)] + [number(2)] * 5
    sinks = {3: (number(1), number(40)), 5: (number(1), number(60))}
    buffer = vanginneken.Buffer(number(1), number(1), number(2))
    driver = (number(3), number(0))
    return parent, resistance, capacitance, sinks, [buffer], driver


def test_worked_example():
    parent, resistance, capacitance, sinks, buffers, driver = example()
    result = vanginneken.solve(parent, resistance, capacitance, sinks, {1, 2, 4}, buffers, driver, keep_lists=True)
    assert result.slack == 10
    assert result.placement == {1: 0, 2: 0, 4: 0}
    assert result.lists[0] == [(3, 19), (5, 20)]

    # every one of the eight placements, evaluated on its own
    slacks = {}
    for chosen in itertools.product((False, True), repeat=3):
        placement = {site: 0 for site, used in zip((1, 2, 4), chosen) if used}
        slacks[tuple(sorted(placement))] = evaluate(parent, resistance, capacitance, sinks, placement, buffers,
                                                    driver)[0]
    assert len(slacks) == 8
    assert max(slacks.values()) == 10 and slacks[(1, 2, 4)] == 10
    assert slacks[()] == -29

    # floats, as the estimator uses them, pick the same buffers
    floats = vanginneken.solve(*example(float)[:4], {1, 2, 4}, example(float)[4], example(float)[5])
    assert floats.placement == {1: 0, 2: 0, 4: 0}
    assert floats.slack == pytest.approx(10.0)


# ----------------------------------------------------------------------------
# Random small trees against enumeration
# ----------------------------------------------------------------------------

def random_tree(rng):
    count = rng.randint(3, 9)
    parent = [-1] + [rng.randrange(node) for node in range(1, count)]
    inner = set(parent[1:])
    leaves = [node for node in range(1, count) if node not in inner]
    resistance = [Fraction(0)] + [Fraction(rng.randint(0, 6)) for _ in range(1, count)]
    capacitance = [Fraction(0)] + [Fraction(rng.randint(0, 5)) for _ in range(1, count)]
    sinks = {node: (Fraction(rng.randint(1, 4)), Fraction(rng.randint(10, 150))) for node in leaves}
    sites = sorted(node for node in inner if node != 0 and rng.random() < 0.8)
    return parent, resistance, capacitance, sinks, sites


def relabel(parent, resistance, capacitance, sinks, sites, rng):
    order = list(range(1, len(parent)))
    rng.shuffle(order)
    new = {0: 0, **{old: index + 1 for index, old in enumerate(order)}}
    parent_new = [-1] * len(parent)
    resistance_new = [Fraction(0)] * len(parent)
    capacitance_new = [Fraction(0)] * len(parent)
    for old in range(1, len(parent)):
        parent_new[new[old]] = new[parent[old]]
        resistance_new[new[old]] = resistance[old]
        capacitance_new[new[old]] = capacitance[old]
    return (parent_new, resistance_new, capacitance_new, {new[node]: value for node, value in sinks.items()},
            sorted(new[site] for site in sites))


def test_random_trees_against_enumeration():
    rng = random.Random(4242)
    checked = 0
    while checked < 120:
        parent, resistance, capacitance, sinks, sites = random_tree(rng)
        if len(sites) > 5:
            continue
        buffers = [vanginneken.Buffer(Fraction(rng.randint(1, 3)), Fraction(rng.randint(1, 4)),
                                      Fraction(rng.randint(0, 5))) for _ in range(rng.choice((1, 2, 3)))]
        driver = (Fraction(rng.randint(1, 6)), Fraction(rng.randint(0, 3)))
        limit = Fraction(rng.randint(4, 15)) if rng.random() < 0.4 else None
        best = best_by_enumeration(parent, resistance, capacitance, sinks, sites, buffers, driver, limit)
        if best is None:
            continue
        result = vanginneken.solve(parent, resistance, capacitance, sinks, set(sites), buffers, driver, max_load=limit)
        assert result.slack == best
        assert set(result.placement) <= set(sites)
        slack, heaviest = evaluate(parent, resistance, capacitance, sinks, result.placement, buffers, driver)
        assert slack == best
        assert limit is None or heaviest <= limit

        # the best slack does not depend on how the nodes are numbered
        shuffled = relabel(parent, resistance, capacitance, sinks, sites, rng)
        again = vanginneken.solve(*shuffled[:4], set(shuffled[4]), buffers, driver, max_load=limit)
        assert again.slack == best

        # with no candidate the answer is the plain Elmore slack
        bare = vanginneken.solve(parent, resistance, capacitance, sinks, set(), buffers, driver)
        assert bare.placement == {}
        assert bare.slack == evaluate(parent, resistance, capacitance, sinks, {}, buffers, driver)[0]
        checked += 1


# ----------------------------------------------------------------------------
# Flight estimate: longer routes are never faster
# ----------------------------------------------------------------------------

def straight(length, bend=0.0):
    """A top port to a far port, straight or with one bend, on the signal layers."""
    return {
        "format": "anglerfish-floorplan-1",
        "instances": {},
        "masters": {},
        "pins": {"port:a": {"x": 0.0, "y": 10.0, "layer": "M4"},
                 "port:b": {"x": length, "y": 10.0 + bend, "layer": "M4"}},
        "top_cells": {},
        "nets": {"wire": {"driver": "port:a", "sinks": ["port:b"], "clock": False, "constant": None,
                          "guides": []}},
    }


@pytest.mark.parametrize("bend", [0.0, 150.0])
def test_longer_route_is_never_faster(config, bend):
    lengths = [float(value) for value in range(10, 1410, 25)]
    previous = None
    for length in lengths:
        net = estimate.estimate(config, straight(length, bend))["nets"]["wire"]
        figures = net["sinks"]["port:b"]
        current = [figures[corner][side] for corner in ("slow", "fast") for side in ("max", "min")]
        if previous is not None:
            assert all(now >= before for now, before in zip(current, previous)), \
                f"{length:.0f} um gives {current} after {previous}"
        previous = current
    assert previous[0] > 100.0


# ----------------------------------------------------------------------------
# Hold cells on one sink
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("asked", [3.0, 12.0, 30.0, 70.0])
def test_hold_fix_adds_what_was_asked(config, tmp_path, asked):
    floorplan = straight(120.0)
    flight = estimate.estimate(config, floorplan)
    estimate.write_flight(tmp_path / "flight.json", flight)
    fresh = flight["nets"]["wire"]
    stored = json.loads((tmp_path / "flight.json").read_text())["nets"]["wire"]

    for net, extra in ((fresh, {}), (stored, {"floorplan": floorplan})):
        before = copy.deepcopy(net["sinks"]["port:b"])
        result = estimate.hold_fix(config, net, "port:b", asked, **extra)
        assert result["fast"]["min"] >= before["fast"]["min"] + asked - 0.05
        cost = result["slow"]["max"] - before["slow"]["max"]
        assert cost > 0.0
        assert result["slow"]["min"] >= before["slow"]["min"]
        assert net["sinks"]["port:b"] == result
        assert net["hold_buffers"] and {cell["cell"] for cell in net["hold_buffers"]} == {"HB1xp67_ASAP7_75t_R"}
        assert all(cell["sink"] == "port:b" for cell in net["hold_buffers"])
