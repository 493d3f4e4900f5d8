# ----------------------------------------------------------------------------
# test_spec_asbuilt_flight.py : flight times as built and the correction
# ----------------------------------------------------------------------------

import copy
import json
import pathlib
import subprocess
import sys

import pytest

from conftest import Case, budget_of, clock_port, cluster, port, run, write_json

ROOT  = pathlib.Path(__file__).resolve().parent.parent
JUDGE = ROOT / "flow" / "judge" / "judge.py"

CLOCK  = "clk_core"
PATH   = "u_core0/req_o > u_slice0/req_i"
CORE   = "out:u_core0/req_o"
SLICE  = "in:u_slice0/req_i"
SPREAD = 1.0

# least over greatest delay of a top gate at each corner
GATE_RATIO = {"slow": 25.5 / 31.0, "fast": 12.5 / 13.2}

# block delays as built (max, min) at each corner, 40 and 20 ps under the 300 ps shares
CORE_BUILT  = {"slow": (260.0, 40.0), "fast": (130.0, 20.0)}
SLICE_BUILT = {"slow": (280.0, 5.0), "fast": (140.0, 2.0)}


# ----------------------------------------------------------------------------
# Judge folder
# ----------------------------------------------------------------------------

def chip():
    """The cluster with a chip output on the uncore reset and a spare buffer at the top."""
    case = cluster()
    case.gate("u_mon_buf", "BUFx2_ASAP7_75t_R", {"A": "uc_rst_n", "Y": "uc_rst_no"})
    case.net("uc_rst_n", "u_uc_sync/QN", ["u_hub/rst_ni", "u_slice0/rst_ni", "port:uc_rst_no"],
             (80.0, 60.0), (40.0, 30.0))
    return case


def latencies(floorplan, later=None):
    """Judged clock pins equal to the plan, with later = {(pin, mode, corner): (early, late)} in place."""
    pins = {}
    for pin, modes in sorted(floorplan["latency"].items()):
        if modes is None:
            continue
        for mode, corners in sorted(modes.items()):
            for corner, entry in sorted(corners.items()):
                early, late = (later or {}).get((pin, mode, corner), (entry["early"], entry["late"]))
                pins.setdefault(mode, {}).setdefault(corner, {})[pin] = {entry["clock"]: {"early": early,
                                                                                          "late": late}}
    return {"format": "anglerfish-judge-1", "design": floorplan["design"], "timing": {}, "clock_pins": pins}


def measured(side, sinks, cells=()):
    return {"side": side, "sinks": [list(row) for row in sinks], "cells": [list(row) for row in cells]}


# Func holds the phase net and its OR gate constant, and the forward net and rsp sink were not found
FUNC = {
    "slow": measured("max", [
        ("u_core0/req_o", "u_slice0/req_i", 66.0),
        ("u_core_sync/QN", "u_core0/rst_ni", 55.0),
        ("u_uc_sync/QN", "u_hub/rst_ni", 88.0),
        ("u_uc_sync/QN", "u_slice0/rst_ni", None),
        ("u_uc_sync/QN", "port:uc_rst_no", 92.0),
        ("u_slice0/fwd_o", "u_hub/fwd_i", None),
        ("u_div_reg/QN", "u_phase_or/A", 12.0),
        ("port:half_sel", "u_phase_or/B", 24.0),
        ("u_phase_or/Y", "u_core0/uc_phase_i", None),
    ], [("u_phase_or", None), ("u_mon_buf", 20.0)]),
    "fast": measured("min", [
        ("u_core0/req_o", "u_slice0/req_i", 27.0),
        ("u_core_sync/QN", "u_core0/rst_ni", 22.0),
        ("u_uc_sync/QN", "u_hub/rst_ni", 33.0),
        ("u_uc_sync/QN", "port:uc_rst_no", 36.0),
        ("u_slice0/fwd_o", "u_hub/fwd_i", None),
        ("u_div_reg/QN", "u_phase_or/A", 3.6),
        ("port:half_sel", "u_phase_or/B", 7.2),
    ], [("u_phase_or", 14.0), ("u_mon_buf", None)]),
}

HALF = {
    "slow": measured("max", [
        ("u_uc_sync/QN", "u_slice0/rst_ni", 84.0),
        ("u_div_reg/QN", "u_phase_or/A", 99.0),
        ("u_phase_or/Y", "u_core0/uc_phase_i", 44.0),
    ], [("u_phase_or", 30.0)]),
    "fast": measured("min", [
        ("u_phase_or/Y", "u_core0/uc_phase_i", 12.0),
        ("u_uc_sync/QN", "u_slice0/rst_ni", 27.0),
        ("u_div_reg/QN", "u_phase_or/A", 1.0),
    ], [("u_phase_or", 50.0)]),
}


def judge_folder(folder, case, func=FUNC, half=HALF, later=None):
    folder = pathlib.Path(folder)
    floorplan = case.floorplan()
    write_json(folder / "judge" / "judge.json", latencies(floorplan, later))
    write_json(folder / "floorplan.json", floorplan)
    write_json(folder / "flight.json", case.flight_file())
    for corner, data in (func or {}).items():
        write_json(folder / "judge" / f"flight.{corner}.json", data)
    for corner, data in (half or {}).items():
        write_json(folder / "judge" / f"flight_half.{corner}.json", data)
    return folder


def asbuilt(folder, flight=True, flight_out=True):
    command = [sys.executable, str(JUDGE), "asbuilt", "--judge", str(folder / "judge" / "judge.json"),
               "--floorplan", str(folder / "floorplan.json"), "--out", str(folder / "built" / "floorplan.json")]
    if flight:
        command += ["--flight", str(folder / "flight.json")]
    if flight_out:
        command += ["--flight-out", str(folder / "built" / "flight.json")]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def built_flight(folder):
    done = asbuilt(folder)
    assert done.returncode == 0, done.stderr
    return json.loads((folder / "built" / "flight.json").read_text())


def sink(flight, net, name, corner):
    entry = flight["nets"][net]["sinks"][name][corner]
    return entry["max"], entry["min"]


def refused(done, folder):
    assert done.returncode == 2, (done.returncode, done.stdout, done.stderr)
    assert done.stderr.strip(), "no message on stderr"
    assert not (folder / "built" / "flight.json").exists()


# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

def test_measured_side_replaced_and_other_side_at_the_estimate_ratio(tmp_path):
    folder = judge_folder(tmp_path, chip())
    flight = built_flight(folder)

    # estimated (max, min) at slow and fast are 60/50 and 30/24 for req, 50/40 and 25/20 for
    # core_rst_n, and 80/60 and 40/30 for uc_rst_n
    assert sink(flight, "req", "u_slice0/req_i", "slow") == pytest.approx((66.0, 55.0))
    assert sink(flight, "req", "u_slice0/req_i", "fast") == pytest.approx((33.75, 27.0))
    assert sink(flight, "core_rst_n", "u_core0/rst_ni", "slow") == pytest.approx((55.0, 44.0))
    assert sink(flight, "core_rst_n", "u_core0/rst_ni", "fast") == pytest.approx((27.5, 22.0))
    assert sink(flight, "uc_rst_n", "u_hub/rst_ni", "slow") == pytest.approx((88.0, 66.0))
    assert sink(flight, "uc_rst_n", "u_hub/rst_ni", "fast") == pytest.approx((44.0, 33.0))


def test_unmeasured_sink_takes_the_half_figure(tmp_path):
    folder = judge_folder(tmp_path, chip())
    flight = built_flight(folder)

    # null in func, measured in half
    assert sink(flight, "uc_rst_n", "u_slice0/rst_ni", "slow") == pytest.approx((84.0, 63.0))
    assert sink(flight, "uc_rst_n", "u_slice0/rst_ni", "fast") == pytest.approx((36.0, 27.0))

    # null at slow and absent at fast in func, which holds the phase net constant
    assert sink(flight, "uc_phase", "u_core0/uc_phase_i", "slow") == pytest.approx((44.0, 33.0))
    assert sink(flight, "uc_phase", "u_core0/uc_phase_i", "fast") == pytest.approx((16.0, 12.0))

    # a func figure is never overridden by the half one
    assert sink(flight, "div_n", "u_phase_or/A", "slow") == pytest.approx((12.0, 9.6))
    assert sink(flight, "div_n", "u_phase_or/A", "fast") == pytest.approx((4.5, 3.6))


def test_sink_measured_in_neither_mode_keeps_its_estimate(tmp_path):
    case = chip()
    estimate = case.flight_file()
    folder = judge_folder(tmp_path, case)
    flight = built_flight(folder)

    # fwd is null in func and missing from half, rsp and the divider loop are in neither
    for net, name in (("fwd", "u_hub/fwd_i"), ("rsp", "u_core0/rsp_i"), ("div_n", "u_div_reg/D")):
        assert flight["nets"][net]["sinks"][name] == estimate["nets"][net]["sinks"][name], net

    # without the half files the phase net keeps its estimate as well
    other = judge_folder(tmp_path / "func_only", case, half=None)
    flight = built_flight(other)
    assert flight["nets"]["uc_phase"] == estimate["nets"]["uc_phase"]
    assert sink(flight, "uc_rst_n", "u_slice0/rst_ni", "slow") == (80.0, 60.0)
    assert sink(flight, "uc_rst_n", "u_slice0/rst_ni", "fast") == (40.0, 30.0)


def test_nets_to_and_from_chip_ports_are_replaced(tmp_path):
    folder = judge_folder(tmp_path, chip())
    flight = built_flight(folder)

    # half_sel 20/15 and 10/8 from its port, uc_rst_n 80/60 and 40/30 to port:uc_rst_no
    assert sink(flight, "half_sel", "u_phase_or/B", "slow") == pytest.approx((24.0, 18.0))
    assert sink(flight, "half_sel", "u_phase_or/B", "fast") == pytest.approx((9.0, 7.2))
    assert sink(flight, "uc_rst_n", "port:uc_rst_no", "slow") == pytest.approx((92.0, 69.0))
    assert sink(flight, "uc_rst_n", "port:uc_rst_no", "fast") == pytest.approx((48.0, 36.0))


def test_other_net_keys_are_kept(tmp_path):
    case = chip()
    estimate = case.flight_file()
    flight = built_flight(judge_folder(tmp_path, case))
    assert flight["format"] == estimate["format"]
    assert sorted(flight["nets"]) == sorted(estimate["nets"])
    for net, entry in estimate["nets"].items():
        assert sorted(flight["nets"][net]["sinks"]) == sorted(entry["sinks"]), net
        for key, value in entry.items():
            if key != "sinks":
                assert flight["nets"][net][key] == value, (net, key)


# ----------------------------------------------------------------------------
# Top cells
# ----------------------------------------------------------------------------

def test_gate_other_side_at_the_fixed_gate_ratio(tmp_path):
    flight = built_flight(judge_folder(tmp_path, chip()))

    # the OR gate is null in func at slow (half gives 30 ps) and measured in func at fast
    cell = flight["cells"]["u_phase_or"]
    assert cell["slow"] == pytest.approx({"max": 30.0, "min": 30.0 * 25.5 / 31.0})
    assert cell["fast"] == pytest.approx({"max": 14.0 * 13.2 / 12.5, "min": 14.0})
    assert cell["slow"]["min"] == pytest.approx(24.677, abs=0.001)
    assert cell["fast"]["max"] == pytest.approx(14.784, abs=0.001)


def test_gate_needs_both_corners(tmp_path):
    flight = built_flight(judge_folder(tmp_path, chip()))

    # the buffer is null at fast in func and has no half figure
    assert "u_mon_buf" not in flight.get("cells", {})

    # with the fast figure found it is written
    func = copy.deepcopy(FUNC)
    func["fast"]["cells"] = [["u_phase_or", 14.0], ["u_mon_buf", 11.0]]
    flight = built_flight(judge_folder(tmp_path / "both", chip(), func=func))
    assert flight["cells"]["u_mon_buf"]["slow"] == pytest.approx({"max": 20.0, "min": 20.0 * GATE_RATIO["slow"]})
    assert flight["cells"]["u_mon_buf"]["fast"] == pytest.approx({"max": 11.0 / GATE_RATIO["fast"], "min": 11.0})

    # the OR gate is null at slow in func and has nothing to fill it without the half files
    flight = built_flight(judge_folder(tmp_path / "func_only", chip(), func=func, half=None))
    assert "u_phase_or" not in flight.get("cells", {})
    assert "u_mon_buf" in flight["cells"]


# ----------------------------------------------------------------------------
# Failures
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("corner", ["slow", "fast"])
def test_missing_corner_file_fails(tmp_path, corner):
    folder = judge_folder(tmp_path, chip())
    (folder / "judge" / f"flight.{corner}.json").unlink()
    refused(asbuilt(folder), folder)

    # a half file does not stand in for the func one
    assert (folder / "judge" / f"flight_half.{corner}.json").exists()


def test_flight_without_flight_out_fails(tmp_path):
    folder = judge_folder(tmp_path, chip())
    refused(asbuilt(folder, flight_out=False), folder)

    # the latencies alone need neither
    done = asbuilt(folder, flight=False, flight_out=False)
    assert done.returncode == 0, done.stderr


# ----------------------------------------------------------------------------
# Rebudget on figures as built
# ----------------------------------------------------------------------------

def one_path():
    """core0 to slice0, 250 ps of demand each, rooms of 600 ps at slow with the 180 ps flight."""
    case = Case({"func": {CLOCK: 859.0}})
    case.master("core", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_o": port("output", "register", (250.0, 40.0), (125.0, 20.0))})
    case.master("l2slice", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_i": port("input", "register", (250.0, 5.0), (125.0, 2.0))})
    case.instance("u_core0", "core", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.instance("u_slice0", "l2slice", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], (180.0, 144.0), (90.0, 72.0))
    return case


def round_zero(work, core=CORE_BUILT, slice_built=SLICE_BUILT):
    case = one_path()
    config = case.write(work)
    assert run("budget", "--config", config, "--work", work) == 0
    assert slow_shares(budget_of(work)) == pytest.approx({CORE: 300.0, SLICE: 300.0}, abs=0.05)
    case.results(work, {("core", "req_o"): core, ("l2slice", "req_i"): slice_built})
    return case, config


def slow_shares(budget):
    return budget["paths"][PATH]["modes"]["func"]["slow"]["setup"]["shares"]


def longer_flight(case, work, slow_max):
    path = work / "extracted" / "flight.json"
    write_json(path, case.flight_file({("req", "u_slice0/req_i"): {"slow": (slow_max, slow_max * 0.8),
                                                                    "fast": (90.0, 72.0)}}))
    return path


def rebudget(config, work, number=0, spread=SPREAD, **extra):
    command = ["rebudget", "--config", config, "--work", work, "--round", number, "--spread", spread]
    for key, value in extra.items():
        command += [f"--{key}", value]
    assert run(*command) == 0
    return budget_of(work, number + 1)


def test_longer_flight_cut_is_a_correction(tmp_path):
    case, config = round_zero(tmp_path)
    budget = rebudget(config, tmp_path, flight=longer_flight(case, tmp_path, 198.0))

    # 18 ps less room taken in proportion to the 40 and 20 ps of slack
    assert slow_shares(budget) == pytest.approx({CORE: 288.0, SLICE: 294.0}, abs=0.06)
    moves = budget["moves"]
    assert moves["correction"] == pytest.approx(12.0, abs=0.06)
    assert moves["deficit"] <= moves["spread"] == SPREAD
    assert moves["converged"] is False


def test_cut_within_the_spread_is_converged(tmp_path):
    case, config = round_zero(tmp_path)
    budget = rebudget(config, tmp_path, flight=longer_flight(case, tmp_path, 181.0))
    moves = budget["moves"]
    assert moves["correction"] == pytest.approx(2.0 / 3.0, abs=0.06)
    assert moves["deficit"] <= SPREAD
    assert moves["converged"] is True


@pytest.mark.parametrize("spread, converged", [(11.0, False), (13.0, True)])
def test_correction_is_held_to_the_spread(tmp_path, spread, converged):
    case, config = round_zero(tmp_path)
    budget = rebudget(config, tmp_path, spread=spread, flight=longer_flight(case, tmp_path, 198.0))
    assert budget["moves"]["correction"] == pytest.approx(12.0, abs=0.06)
    assert budget["moves"]["spread"] == spread
    assert budget["moves"]["converged"] is converged


def test_later_latency_cut_is_a_correction(tmp_path):
    case, config = round_zero(tmp_path)
    floorplan = case.floorplan()
    floorplan["latency"]["u_core0/clk"]["func"]["slow"]["late"] = 120.0
    write_json(tmp_path / "extracted" / "floorplan.json", floorplan)
    budget = rebudget(config, tmp_path, floorplan=tmp_path / "extracted" / "floorplan.json")

    # 20 ps later launch, taken as 13.3 and 6.7 ps
    assert slow_shares(budget) == pytest.approx({CORE: 300.0 - 40.0 / 3.0, SLICE: 300.0 - 20.0 / 3.0},
                                                abs=0.06)
    assert budget["moves"]["correction"] == pytest.approx(40.0 / 3.0, abs=0.06)
    assert budget["moves"]["deficit"] <= SPREAD
    assert budget["moves"]["converged"] is False


def test_unchanged_figures_make_no_correction(tmp_path):
    case, config = round_zero(tmp_path)
    budget = rebudget(config, tmp_path, flight=longer_flight(case, tmp_path, 180.0),
                      floorplan=tmp_path / "floorplan.json")
    assert slow_shares(budget) == pytest.approx({CORE: 300.0, SLICE: 300.0}, abs=0.06)
    assert budget["moves"]["correction"] == pytest.approx(0.0, abs=0.05)
    assert budget["moves"]["converged"] is True


def test_donor_moves_are_no_correction(tmp_path):
    # the slice misses by 20 ps and the core covers it in one round, so the room never shrank
    case, config = round_zero(tmp_path, slice_built={"slow": (320.0, 5.0), "fast": (160.0, 2.0)})
    budget = rebudget(config, tmp_path)
    assert slow_shares(budget) == pytest.approx({CORE: 280.0, SLICE: 320.0}, abs=0.06)
    assert budget["moves"]["largest"] == pytest.approx(20.0, abs=0.06)
    assert budget["moves"]["correction"] == pytest.approx(0.0, abs=0.05)
    assert budget["moves"]["converged"] is True


def test_round_three_is_converged_whatever_the_correction(tmp_path):
    case, config = round_zero(tmp_path)
    rebudget(config, tmp_path, 0)
    rebudget(config, tmp_path, 1)
    budget = rebudget(config, tmp_path, 2, flight=longer_flight(case, tmp_path, 198.0))
    assert budget["round"] == 3
    assert slow_shares(budget) == pytest.approx({CORE: 288.0, SLICE: 294.0}, abs=0.06)
    assert budget["moves"]["correction"] == pytest.approx(12.0, abs=0.06)
    assert budget["moves"]["converged"] is True


def test_judged_files_feed_the_rebudget(tmp_path):
    case, config = round_zero(tmp_path)

    # judged 198 ps at slow and a launch 20 ps later than planned
    func = {"slow": measured("max", [("u_core0/req_o", "u_slice0/req_i", 198.0)]),
            "fast": measured("min", [("u_core0/req_o", "u_slice0/req_i", 72.0)])}
    judged = judge_folder(tmp_path / "judged", case, func=func, half=None,
                          later={("u_core0/clk", "func", "slow"): (100.0, 120.0)})
    done = asbuilt(judged)
    assert done.returncode == 0, done.stderr
    flight = json.loads((judged / "built" / "flight.json").read_text())
    assert sink(flight, "req", "u_slice0/req_i", "slow") == pytest.approx((198.0, 158.4))

    budget = rebudget(config, tmp_path, flight=judged / "built" / "flight.json",
                      floorplan=judged / "built" / "floorplan.json")

    # 38 ps less room, taken as 25.3 and 12.7 ps
    assert budget["paths"][PATH]["modes"]["func"]["slow"]["setup"]["room"] == pytest.approx(562.0, abs=0.06)
    assert slow_shares(budget) == pytest.approx({CORE: 300.0 - 76.0 / 3.0, SLICE: 300.0 - 38.0 / 3.0}, abs=0.06)
    assert budget["moves"]["correction"] == pytest.approx(76.0 / 3.0, abs=0.06)
    assert budget["moves"]["converged"] is False
