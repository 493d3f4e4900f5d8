# ----------------------------------------------------------------------------
# test_estimate_geometry.py : pin transforms and route-tree resistance
# ----------------------------------------------------------------------------

import json
import pathlib

import pytest

from anglerfish import config as config_module
from anglerfish import estimate

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "estimate"


@pytest.fixture(scope="module")
def config():
    loaded = config_module.load(ROOT / "configs" / "cluster_r.toml")
    loaded.buffering = CASES / "buffering.tcl"
    return loaded


@pytest.fixture(scope="module")
def floorplan():
    return json.loads((CASES / "floorplan.json").read_text())


# ----------------------------------------------------------------------------
# Oriented pins
# ----------------------------------------------------------------------------

def test_master_frame_pins_land_where_the_floorplan_puts_them(floorplan):
    # Every placed partition pin, R0 and MY alike, must follow from its
    # master's pin and the instance's orientation.
    checked = 0
    for name, placed in sorted(floorplan["pins"].items()):
        if name.startswith("port:"):
            continue
        instance, port = name.rsplit("/", 1)
        x, y, layer = estimate.master_position(floorplan, instance, port)
        assert (x, y, layer) == pytest.approx((placed["x"], placed["y"], placed["layer"])), name
        checked += 1
    assert checked >= 6


def test_every_orientation_mirrors_the_right_axis():
    floorplan = {
        "masters": {"m": {"size": [100.0, 50.0], "ports": {"p": {"x": 10.0, "y": 5.0, "layer": "M4"}}}},
        "instances": {name: {"master": "m", "origin": [1000.0, 2000.0], "orientation": name}
                      for name in ("R0", "MX", "MY", "R180")},
    }
    expected = {"R0": (1010.0, 2005.0), "MX": (1010.0, 2045.0), "MY": (1090.0, 2005.0), "R180": (1090.0, 2045.0)}
    for name, (x, y) in expected.items():
        assert estimate.master_position(floorplan, name, "p")[:2] == pytest.approx((x, y)), name


# ----------------------------------------------------------------------------
# Route-tree resistance
# ----------------------------------------------------------------------------

def straight_floorplan():
    return {
        "format": "anglerfish-floorplan-1",
        "masters": {},
        "instances": {},
        "pins": {"port:a": {"x": 0.0, "y": 100.0, "layer": "M4"},
                 "port:b": {"x": 300.0, "y": 100.0, "layer": "M4"},
                 "port:c": {"x": 300.0, "y": 250.0, "layer": "M4"}},
        "top_cells": {},
    }


def total_resistance(tree):
    return sum(node.resistance for node in tree.nodes)


def test_straight_net_has_no_bend_via(config):
    technology = estimate.Technology(config, set())
    net = {"driver": "port:a", "sinks": ["port:b"], "guides": []}
    tree = estimate.build_tree(straight_floorplan(), net, technology)
    horizontal = technology.default["h"]
    wire = technology.wire(horizontal)[0] * 300.0 * estimate.DETOUR_FACTOR
    pins = 2 * technology.via("M4", horizontal)
    assert total_resistance(tree) == pytest.approx(wire + pins, rel=1e-9)


def test_bent_net_pays_one_bend_via(config):
    technology = estimate.Technology(config, set())
    net = {"driver": "port:a", "sinks": ["port:c"], "guides": []}
    tree = estimate.build_tree(straight_floorplan(), net, technology)
    horizontal, vertical = technology.default["h"], technology.default["v"]
    wire = (technology.wire(horizontal)[0] * 300.0 + technology.wire(vertical)[0] * 150.0) * estimate.DETOUR_FACTOR
    # An L leaves the driver on one direction and reaches the sink on the other,
    # so the pin vias are one to each signal layer, whichever way it turns.
    pins = technology.via("M4", horizontal) + technology.via("M4", vertical)
    bend = estimate.VIAS_PER_BEND * technology.via(horizontal, vertical)
    assert bend > 0
    assert total_resistance(tree) == pytest.approx(wire + pins + bend, rel=1e-9)
