# ----------------------------------------------------------------------------
# test_budget_smoke.py : smoke checks of the budgeter and rebudgeter
# ----------------------------------------------------------------------------

import json
import pathlib
import random
import re
import shutil
import subprocess

import pytest

from anglerfish import cli
from anglerfish.budget import BudgetError, zero_slack_split
from anglerfish.paths import edge_pair
from anglerfish.rebudget import absorb, move
from anglerfish.sdc import BlockConstraints, PortDelay, merge, render

CASE = pathlib.Path(__file__).parent / "cases" / "budget"


# ----------------------------------------------------------------------------
# Case building
# ----------------------------------------------------------------------------

CONFIG = """
design      = "{design}"
top_sdc     = "top.sdc"
buffering   = "{buffering}"
derate      = 0.05
uncertainty = {{ setup = 20.0, hold = 10.0 }}
vt          = ["RVT"]
macros      = []
[corners.slow]
liberty = "SS"
[corners.fast]
liberty = "FF"
{modes}
{masters}
"""


def write_case(work, masters, instances, nets, latency, demand, flight, clocks, design="smoke"):
    """Work folder and configuration from compact tables.

    masters: {master: clock}; instances: {instance: master}; nets: {net: (driver, [sinks])};
    latency: {clock pin: (clock by mode, early, late)}; demand: {master: (insertion, ports, arcs)};
    flight: {net: max ps}, fast figures at half; clocks: {mode: {clock: period}}.
    """
    work.mkdir(parents=True, exist_ok=True)
    modes = "\n".join(f"[modes.{mode}]\ncase = {{ half_sel = {index} }}" for index, mode in enumerate(sorted(clocks)))
    master_text = "\n".join(f"[masters.{name}]\nclock_port = \"clk\"" for name in sorted(masters))
    (work / "case.toml").write_text(CONFIG.format(design=design, buffering=CASE / "buffering.tcl",
                                                  modes=modes, masters=master_text))
    floorplan = {
        "format": "anglerfish-floorplan-1", "design": design, "die": [0.0, 0.0, 1000.0, 1000.0],
        "corners": ["fast", "slow"],
        "modes": {mode: {"case": {}, "clocks": {name: {"period": period, "waveform": [0.0, period / 2]}
                                                for name, period in table.items()}}
                  for mode, table in clocks.items()},
        "masters": {name: {"size": [100.0, 100.0], "clock_port": "clk",
                           "ports": {port: {"direction": direction, "x": 0.0, "y": 0.0, "layer": "M4"}
                                     for port, (direction, *_) in demand.get(name, (0, {}, []))[1].items()}}
                    for name in masters},
        "instances": {name: {"master": master, "origin": [0.0, 0.0], "orientation": "R0",
                             "bbox": [0.0, 0.0, 100.0, 100.0]} for name, master in instances.items()},
        "pins": {pin: {"x": 10.0 * index, "y": 50.0, "layer": "M4"}
                 for index, pin in enumerate(sorted({pin for driver, sinks in nets.values() for pin in [driver] + sinks}))},
        "top_cells": {},
        "nets": {name: {"driver": driver, "sinks": sinks, "clock": False, "constant": None, "guides": []}
                 for name, (driver, sinks) in nets.items()},
        "latency": {},
    }
    for pin, (clock, early, late) in latency.items():
        floorplan["latency"][pin] = {
            mode: {"slow": {"clock": clock[mode], "early": early, "late": late},
                   "fast": {"clock": clock[mode], "early": early / 2, "late": late / 2}} for mode in clocks}
    (work / "floorplan.json").write_text(json.dumps(floorplan))
    (work / "demand").mkdir(exist_ok=True)
    for master, (insertion, ports, arcs) in demand.items():
        corners = {}
        for corner, scale in (("slow", 1.0), ("fast", 0.5)):
            record = {"clock_port": "clk", "insertion": {"mean": insertion * scale},
                      "ports": {port: {"direction": direction, "kind": kind, "max": high * scale, "min": low * scale}
                                for port, (direction, kind, high, low) in ports.items()},
                      "through": [{"from": start, "to": end, "max": high * scale, "min": low * scale}
                                  for (start, end), (high, low) in arcs.items()]}
            corners[corner] = {"modes": {mode: record for mode in clocks}}
        (work / "demand" / f"{master}.json").write_text(json.dumps(
            {"format": "anglerfish-demand-1", "master": master, "corners": corners}))
    flight_nets = {}
    for name, delay in flight.items():
        driver, sinks = nets[name]
        flight_nets[name] = {"driver": driver, "length": 100.0, "load": {"slow": 4.0, "fast": 4.0},
                             "driving_cell": {sink: "BUFx4_ASAP7_75t_R" for sink in sinks},
                             "repeaters": [], "hold_buffers": [],
                             "sinks": {sink: {"slow": {"max": delay, "min": delay * 0.8},
                                              "fast": {"max": delay / 2, "min": delay * 0.4}} for sink in sinks}}
    (work / "flight.json").write_text(json.dumps({"format": "anglerfish-flight-1", "nets": flight_nets}))
    return work / "case.toml"


def run(*args):
    return cli.main([str(arg) for arg in args])


def budget_of(work, number=0):
    return json.loads((work / f"round{number}" / "budget.json").read_text())


# ----------------------------------------------------------------------------
# Weighted split
# ----------------------------------------------------------------------------

def test_split_gives_slack_in_proportion_to_positive_demand():
    # driver 300 ps, receiver 25 ps of logic and 20 ps of setup, 705 ps of slack
    rooms = {"p": 300.0 + 45.0 + 705.0}
    members = {"p": [("out", "a/o"), ("in", "b/i")]}
    demand = {("out", "a/o"): 300.0, ("in", "b/i"): 45.0}
    shares, _, _ = zero_slack_split(rooms, members, demand, demand)
    extra = {segment: shares[segment] - demand[segment] for segment in demand}
    assert all(value >= 0 for value in extra.values())
    assert sum(extra.values()) == pytest.approx(705.0)
    assert shares[("out", "a/o")] < 1050.0


def test_split_refuses_a_demand_that_is_not_positive():
    # the receiver's demand with the 200 ps insertion delay subtracted
    demand = {("out", "a/o"): 300.0, ("in", "b/i"): 25.0 + 20.0 - 200.0}
    with pytest.raises(BudgetError, match="weight"):
        zero_slack_split({"p": 1000.0}, {"p": list(demand)}, demand, demand)


def test_split_takes_the_tightest_path_first():
    shared = ("out", "a/o")
    rooms = {"loose": 1000.0, "tight": 300.0}
    members = {"loose": [shared, ("in", "c/i")], "tight": [shared, ("in", "b/i")]}
    demand = {shared: 100.0, ("in", "b/i"): 100.0, ("in", "c/i"): 100.0}
    shares, _, fixer = zero_slack_split(rooms, members, demand, demand)
    assert shares[shared] == pytest.approx(150.0)
    assert fixer[shared] == "tight"
    assert shares[shared] + shares[("in", "c/i")] == pytest.approx(1000.0)


# ----------------------------------------------------------------------------
# Edge pairs
# ----------------------------------------------------------------------------

def test_edge_pairs_of_the_divided_clock():
    clocks = {"core": {"period": 800.0, "waveform": [0.0, 400.0]},
              "uncore": {"period": 1600.0, "waveform": [0.0, 800.0]}}
    assert edge_pair(clocks, "core", "uncore")["setup"] == 800.0
    assert edge_pair(clocks, "core", "uncore")["hold"] == 0.0
    assert edge_pair(clocks, "uncore", "core")["setup"] == 800.0
    assert edge_pair(clocks, "uncore", "core")["hold"] == 0.0
    assert edge_pair(clocks, "uncore", "uncore") == {"setup": 1600.0, "hold": 0.0, "launch": 0.0, "capture": 1600.0}


# ----------------------------------------------------------------------------
# Merged SDC over modes
# ----------------------------------------------------------------------------

def test_merged_sdc_keeps_the_least_time_inside_the_block():
    # slice-to-hub output: 575 ps outside in func (1000 ps), 1075 ps outside in half (2000 ps)
    def block(mode, period, outside):
        constraints = BlockConstraints("l2slice", mode, "clk", period, 0.0, 0.0, 0.0)
        constraints.ports["fwd_valid_o"] = PortDelay("output", period - outside, 0.0)
        return constraints
    func, half = block("func", 1000.0, 575.0), block("half", 2000.0, 1075.0)
    assert "-max 1075.0 [get_ports {fwd_valid_o}]" in render(half)
    merged = render(merge([func, half], 1000.0))
    assert "-period 1000.0" in merged
    assert "set_output_delay {*}$reference -max 575.0 [get_ports {fwd_valid_o}]" in merged


# ----------------------------------------------------------------------------
# Through arcs over four placements
# ----------------------------------------------------------------------------

def four_slices(work, slice_latency=(285.0, 298.0, 312.0, 325.0)):
    masters = {"core": "clk_core", "l2slice": "clk_core", "hub": "clk_core"}
    instances = {"u_hub": "hub"}
    nets, latency, flight = {}, {"u_hub/clk": ({"func": "clk_core"}, 300.0, 300.0)}, {}
    for index, value in enumerate(slice_latency):
        instances[f"u_core{index}"] = "core"
        instances[f"u_slice{index}"] = "l2slice"
        nets[f"req{index}"] = (f"u_core{index}/req_o", [f"u_slice{index}/req_i"])
        nets[f"fwd{index}"] = (f"u_slice{index}/fwd_o", [f"u_hub/fwd_i[{index}]"])
        latency[f"u_core{index}/clk"] = ({"func": "clk_core"}, 300.0, 300.0)
        latency[f"u_slice{index}/clk"] = ({"func": "clk_core"}, value, value)
        flight[f"req{index}"] = flight[f"fwd{index}"] = 50.0
    demand = {
        "core": (100.0, {"clk": ("input", "clock", 0.0, 0.0), "req_o": ("output", "register", 300.0, 60.0)}, {}),
        "l2slice": (100.0, {"clk": ("input", "clock", 0.0, 0.0), "req_i": ("input", "through", 0.0, 0.0),
                            "fwd_o": ("output", "through", 0.0, 0.0)}, {("req_i", "fwd_o"): (100.0, 40.0)}),
        "hub": (100.0, {"clk": ("input", "clock", 0.0, 0.0),
                        **{f"fwd_i[{index}]": ("input", "register", 300.0, 5.0) for index in range(4)}}, {}),
    }
    return write_case(work, masters, instances, nets, latency, demand, flight, {"func": {"clk_core": 1000.0}})


def test_through_arc_is_budgeted_on_its_own_over_placements(tmp_path):
    config = four_slices(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    shares = [path["modes"]["func"]["slow"]["setup"]["shares"][f"through:u_slice{index}/req_i>fwd_o"]
              for index in range(4)
              for ident, path in budget["paths"].items() if f"u_slice{index}/fwd_o" in ident]
    assert len(shares) == 4 and max(shares) - min(shares) < 0.1
    written = budget["ports"]["l2slice"]["through:req_i>fwd_o"]["func"]["setup"]["share"]
    assert written == pytest.approx(min(shares), abs=0.1)
    assert written >= 100.0
    assert budget["unmet"] == []
    sdc = (tmp_path / "round0" / "sdc" / "l2slice.sdc").read_text()
    bound = re.search(r"set_max_delay \[expr \{([\d.]+) \+ \$early\}\]", sdc)
    assert float(bound.group(1)) == pytest.approx(1.05 * written + 20.0, abs=0.1)


# ----------------------------------------------------------------------------
# Rebudget moves
# ----------------------------------------------------------------------------

def test_larger_extracted_flight_is_absorbed_or_listed():
    # 800 ps, 20 ps uncertainty, flight from 180 to 198 ps, ends achieved 290 and 295 of 300
    members = {"p": [("out", "a/o"), ("in", "b/i")]}
    shares = {("out", "a/o"): 300.0, ("in", "b/i"): 300.0}
    achieved = {("out", "a/o"): 290.0, ("in", "b/i"): 295.0}
    room = {"p": 800.0 - 20.0 - 198.0}
    moved = move(room, members, shares, achieved, set(), 5.0)
    assert moved == shares
    fitted = absorb(room, members, moved, achieved)
    assert sum(fitted.values()) + 198.0 + 20.0 == pytest.approx(800.0)
    # 18 ps of overrun against 15 ps of slack, taken 2 to 1
    assert fitted[("out", "a/o")] == pytest.approx(288.0)
    assert fitted[("in", "b/i")] == pytest.approx(294.0)


def test_failed_path_never_grows_without_a_matching_shrink():
    members = {"p": [("out", "a/o"), ("in", "b/i")]}
    shares = {("out", "a/o"): 300.0, ("in", "b/i"): 300.0}
    achieved = {("out", "a/o"): 350.0, ("in", "b/i"): 250.0}
    room = {"p": 700.0}
    moved = move(room, members, shares, achieved, {"p"}, 5.0)
    assert moved[("out", "a/o")] - 300.0 <= 300.0 - moved[("in", "b/i")] + 1e-9
    loose = move(room, members, shares, achieved, set(), 5.0)
    assert loose[("out", "a/o")] > moved[("out", "a/o")]


def test_twenty_rounds_converge_without_swinging():
    members = {"p": [("out", "a/o"), ("in", "b/i")]}
    natural = {("out", "a/o"): 330.0, ("in", "b/i"): 240.0}
    room = {"p": 600.0}
    shares = {("out", "a/o"): 300.0, ("in", "b/i"): 300.0}
    moves, signs = [], {segment: set() for segment in shares}

    for _ in range(20):
        # a block closes half the gap to its share, either way
        achieved = {segment: natural[segment] + 0.5 * (shares[segment] - natural[segment]) for segment in shares}
        new = absorb(room, members, move(room, members, shares, achieved, set(), 5.0), achieved)
        for segment in shares:
            step = new[segment] - shares[segment]
            if abs(step) > 1e-9:
                signs[segment].add(step > 0)
        moves.append(max(abs(new[segment] - shares[segment]) for segment in shares))
        shares = new
    assert all(len(found) <= 1 for found in signs.values())
    assert all(later <= earlier + 1e-9 for earlier, later in zip(moves, moves[1:]))
    assert moves[-1] < 1.0
    assert sum(shares.values()) <= 600.0 + 1e-6


# ----------------------------------------------------------------------------
# Whole command
# ----------------------------------------------------------------------------

def copy_case(target, shuffle=None):
    target.mkdir(parents=True)
    for name in ("floorplan.json", "flight.json"):
        shutil.copy(CASE / name, target / name)
    shutil.copytree(CASE / "demand", target / "demand")
    if shuffle is not None:
        for path in sorted(target.rglob("*.json")):
            path.write_text(json.dumps(shuffled(json.loads(path.read_text()), shuffle)))


def shuffled(value, generator):
    if isinstance(value, dict):
        keys = list(value)
        generator.shuffle(keys)
        return {key: shuffled(value[key], generator) for key in keys}
    if isinstance(value, list) and all(isinstance(item, str) for item in value):
        items = list(value)
        generator.shuffle(items)
        return items
    if isinstance(value, list):
        return [shuffled(item, generator) for item in value]
    return value


def outputs(folder):
    return {str(path.relative_to(folder)): path.read_bytes() for path in sorted(folder.rglob("*")) if path.is_file()}


def test_budget_is_byte_identical_across_runs_and_input_order(tmp_path):
    runs = []
    for index, shuffle in enumerate((None, None, random.Random(7), random.Random(11))):
        work = tmp_path / f"w{index}"
        copy_case(work, shuffle)
        assert run("budget", "--config", CASE / "case.toml", "--work", work) == 0
        runs.append(outputs(work / "round0"))
    assert "budget.json" in runs[0] and len([name for name in runs[0] if name.startswith("sdc/")]) == 9
    for other in runs[1:]:
        assert other == runs[0]
    text = runs[0]["budget.json"].decode()
    times = re.sub(r'"(derate|slow_fast_ratio)": [0-9.]+', "", text)
    assert "/work" not in text and not re.search(r"\d\.\d\d", times)
    assert '"derate": 0.05' in text


def test_budget_lists_reset_pins_and_reasons(tmp_path):
    copy_case(tmp_path / "w")
    assert run("budget", "--config", CASE / "case.toml", "--work", tmp_path / "w") == 0
    budget = budget_of(tmp_path / "w")
    for master in ("l2slice", "hub"):
        assert set(budget["ports"][master]["rst_ni"]) == {"func", "half"}
    assert any(path["check"] == "recovery" for path in budget["paths"].values())
    reasons = {entry["reason"] for entry in budget["unmet"]}
    assert "flight_over_period" in reasons
    assert any(entry["why"] == "tied" for entry in budget["dropped"])


def test_bad_input_writes_nothing(tmp_path, capsys):
    work = tmp_path / "w"
    copy_case(work)
    floorplan = json.loads((work / "floorplan.json").read_text())
    floorplan["instances"]["u_slice1"]["orientation"] = "R90"
    (work / "floorplan.json").write_text(json.dumps(floorplan))
    assert run("budget", "--config", CASE / "case.toml", "--work", work) == 2
    message = capsys.readouterr().err.strip()
    assert message.startswith("anglerfish: error:") and "R90" in message and "\n" not in message
    assert not (work / "round0").exists()


def test_negative_demand_is_refused(tmp_path, capsys):
    work = tmp_path / "w"
    copy_case(work)
    demand = json.loads((work / "demand" / "core.json").read_text())
    demand["corners"]["slow"]["modes"]["func"]["ports"]["req_valid_o"]["max"] = -155.0
    (work / "demand" / "core.json").write_text(json.dumps(demand))
    assert run("budget", "--config", CASE / "case.toml", "--work", work) == 2
    assert "weight" in capsys.readouterr().err
    assert not (work / "round0").exists()


def test_invariant_catches_a_share_over_its_room(tmp_path, monkeypatch):
    from anglerfish import budget as budget_module
    original = budget_module.Budgeter.split_setup

    def greedy(self):
        original(self)
        shares = self.setup[("func", "slow")]
        segment = sorted(shares)[0]
        shares[segment] += 50.0
    monkeypatch.setattr(budget_module.Budgeter, "split_setup", greedy)
    copy_case(tmp_path / "w")
    assert run("budget", "--config", CASE / "case.toml", "--work", tmp_path / "w") == 2
    assert not (tmp_path / "w" / "round0").exists()


# ----------------------------------------------------------------------------
# OpenSTA on a written SDC
# ----------------------------------------------------------------------------

NETLIST = """module l2slice (clk, req_i, q_o);
  input clk, req_i;
  output q_o;
  wire n1, q;
  BUFx2_ASAP7_75t_R u_logic (.A(req_i), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(n1), .QN(q));
  BUFx2_ASAP7_75t_R u_out (.A(q), .Y(q_o));
endmodule
"""


def core_to_slice(work, offset):
    masters = {"core": "clk_core", "l2slice": "clk_uncore"}
    instances = {"u_core0": "core", "u_slice0": "l2slice"}
    nets = {"req": ("u_core0/req_o", ["u_slice0/req_i"]), "back": ("u_slice0/q_o", ["u_core0/rsp_i"])}
    latency = {"u_core0/clk": ({"func": "clk_core", "half": "clk_core"}, 200.0 + offset, 200.0 + offset),
               "u_slice0/clk": ({"func": "clk_uncore", "half": "clk_uncore"}, 200.0, 200.0)}
    demand = {
        "core": (100.0, {"clk": ("input", "clock", 0.0, 0.0), "req_o": ("output", "register", 150.0, 50.0),
                         "rsp_i": ("input", "register", 100.0, 10.0)}, {}),
        "l2slice": (100.0, {"clk": ("input", "clock", 0.0, 0.0), "req_i": ("input", "register", 120.0, 10.0),
                            "q_o": ("output", "register", 120.0, 40.0)}, {}),
    }
    clocks = {"func": {"clk_core": 800.0, "clk_uncore": 800.0}, "half": {"clk_core": 800.0, "clk_uncore": 1600.0}}
    return write_case(work, masters, instances, nets, latency, demand, {"req": 40.0, "back": 40.0}, clocks)


def sta_report(folder, sdc):
    sta = shutil.which("sta")
    assert sta, "OpenSTA (sta) is not on PATH"
    from anglerfish.config import load
    config = load(CASE / "case.toml")
    libraries = [path for path in config.liberty_files("slow") if "INVBUF" in path.name or "SEQ" in path.name]
    (folder / "l2slice.v").write_text(NETLIST)
    script = folder / "check.tcl"
    script.write_text("\n".join([f"read_liberty {path}" for path in libraries] + [
        f"read_verilog {folder / 'l2slice.v'}", "link_design l2slice", f"read_sdc {sdc}",
        "report_checks -from [get_ports req_i] -format full_clock_expanded",
        "report_checks -path_delay min -from [get_ports req_i] -format full_clock_expanded", ""]))
    result = subprocess.run([sta, "-no_init", "-exit", str(script)], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr
    return result.stdout


def figure(report, label, index=0):
    found = re.findall(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+.*" + re.escape(label), report, re.MULTILINE)
    assert len(found) > index, f"no {label!r} line in the report"
    return [float(value) for value in found[index]]


@pytest.mark.parametrize("offset", [-40.0, 0.0, 40.0])
def test_sta_sees_the_budgeted_arrival_in_half_mode(tmp_path, offset):
    config = core_to_slice(tmp_path, offset)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    path = budget["paths"]["u_core0/req_o > u_slice0/req_i"]["modes"]["half"]["slow"]
    assert path["edges"]["setup"] == 800.0 and path["edges"]["hold"] == 0.0
    share = budget["ports"]["l2slice"]["req_i"]["half"]["setup"]["share"]
    hold_share = budget["ports"]["l2slice"]["req_i"]["half"]["hold"]["share"]

    report = sta_report(tmp_path, tmp_path / "round0" / "sdc" / "l2slice.half.sdc")
    setup_report, hold_report = report.split("Path Type: min")
    assert figure(setup_report, "clock clk (rise edge)", 1)[1] == 1600.0
    assert figure(hold_report, "clock clk (rise edge)", 1)[1] == 0.0
    external = figure(setup_report, "input external delay")[0]
    assert external == pytest.approx(1600.0 - 20.0 - 1.05 * share, abs=0.15)
    # time the block keeps inside: capture edge less uncertainty less the external delay
    assert 1600.0 - 20.0 - external == pytest.approx(1.05 * share, abs=0.15)
    external_min = figure(hold_report, "input external delay")[0]
    assert external_min == pytest.approx(10.0 - 0.95 * hold_share, abs=0.15)


# ----------------------------------------------------------------------------
# Derate
# ----------------------------------------------------------------------------

def test_zero_slack_split_passes_a_derated_judge(tmp_path):
    # about 1,700 ps of clock and data at T = 1000 ps, so the 5% derate is worth some 80 ps
    masters = {"core": "clk_core", "l2slice": "clk_core"}
    instances = {"u_core0": "core", "u_slice0": "l2slice"}
    nets = {"req": ("u_core0/req_o", ["u_slice0/req_i"])}
    latency = {"u_core0/clk": ({"func": "clk_core"}, 240.0, 250.0),
               "u_slice0/clk": ({"func": "clk_core"}, 240.0, 250.0)}
    demand = {
        "core": (200.0, {"clk": ("input", "clock", 0.0, 0.0), "req_o": ("output", "register", 300.0, 60.0)}, {}),
        "l2slice": (200.0, {"clk": ("input", "clock", 0.0, 0.0), "req_i": ("input", "register", 300.0, 20.0)}, {}),
    }
    config = write_case(tmp_path, masters, instances, nets, latency, demand, {"req": 150.0},
                        {"func": {"clk_core": 1000.0}})
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    frame = budget_of(tmp_path)["paths"]["u_core0/req_o > u_slice0/req_i"]["modes"]["func"]["slow"]
    launch = frame["latency"]["launch"]["late"] + frame["latency"]["launch"]["insertion"]
    capture = frame["latency"]["capture"]["early"] + frame["latency"]["capture"]["insertion"]
    data = frame["fixed"]["max"] + sum(frame["setup"]["shares"].values())
    judge = 1000.0 + 0.95 * capture - 20.0 - 1.05 * (launch + data)
    assert judge == pytest.approx(0.0, abs=0.3)
    underated = 1000.0 + capture - 20.0 - (launch + data)
    assert underated > 75.0


# ----------------------------------------------------------------------------
# Edge pairs against OpenSTA
# ----------------------------------------------------------------------------

TWO_CLOCKS = """module two (clk_a, clk_b, d, q);
  input clk_a, clk_b, d;
  output q;
  wire a, b, c;
  DFFHQNx1_ASAP7_75t_R u_a (.CLK(clk_a), .D(d), .QN(a));
  DFFHQNx1_ASAP7_75t_R u_b (.CLK(clk_b), .D(a), .QN(b));
  DFFHQNx1_ASAP7_75t_R u_c (.CLK(clk_a), .D(b), .QN(c));
  BUFx2_ASAP7_75t_R u_o (.A(c), .Y(q));
endmodule
"""


@pytest.mark.parametrize("first, second", [
    ((800, 0, 400), (1600, 0, 800)), ((800, 0, 400), (1200, 100, 700)), ((500, 0, 250), (750, 0, 375)),
    ((1000, 200, 700), (1000, 0, 500)), ((800, 0, 400), (1600, 40, 840)), ((800, 0, 400), (1600, 760, 1560))])
def test_edge_pairs_match_opensta(tmp_path, first, second):
    sta = shutil.which("sta")
    assert sta, "OpenSTA (sta) is not on PATH"
    from anglerfish.config import load
    libraries = [path for path in load(CASE / "case.toml").liberty_files("slow")
                 if "INVBUF" in path.name or "SEQ" in path.name]
    (tmp_path / "two.v").write_text(TWO_CLOCKS)
    checks = []
    for start, end in (("u_a/CLK", "u_b/D"), ("u_b/CLK", "u_c/D")):
        checks += [f"report_checks -from {start} -to {end} -format full_clock",
                   f"report_checks -path_delay min -from {start} -to {end} -format full_clock"]
    (tmp_path / "two.tcl").write_text("\n".join(
        [f"read_liberty {path}" for path in libraries] +
        [f"read_verilog {tmp_path / 'two.v'}", "link_design two",
         f"create_clock -name a -period {first[0]} -waveform {{{first[1]} {first[2]}}} [get_ports clk_a]",
         f"create_clock -name b -period {second[0]} -waveform {{{second[1]} {second[2]}}} [get_ports clk_b]"]
        + checks + [""]))
    result = subprocess.run([sta, "-no_init", "-exit", str(tmp_path / "two.tcl")], capture_output=True, text=True,
                            timeout=120)
    edges = [float(value) for value in
             re.findall(r"^\s*[-\d.]+\s+([-\d.]+)\s+clock [ab] \(rise edge\)", result.stdout, re.MULTILINE)]
    assert len(edges) == 8, result.stdout + result.stderr
    found = [edges[1] - edges[0], edges[3] - edges[2], edges[5] - edges[4], edges[7] - edges[6]]
    clocks = {"a": {"period": first[0], "waveform": list(first[1:])},
              "b": {"period": second[0], "waveform": list(second[1:])}}
    forward, backward = edge_pair(clocks, "a", "b"), edge_pair(clocks, "b", "a")
    assert found == [forward["setup"], forward["hold"], backward["setup"], backward["hold"]]


# ----------------------------------------------------------------------------
# Hold that belongs to one placement
# ----------------------------------------------------------------------------

def two_slices(work):
    # slice1's clock comes 20 ps later than slice0's, so only slice1 falls short of hold
    masters = {"core": "clk_core", "l2slice": "clk_core"}
    instances = {"u_core0": "core", "u_core1": "core", "u_slice0": "l2slice", "u_slice1": "l2slice"}
    nets = {"req0": ("u_core0/req_o", ["u_slice0/req_i"]), "req1": ("u_core1/req_o", ["u_slice1/req_i"])}
    single = {"func": "clk_core"}
    latency = {"u_core0/clk": (single, 300.0, 300.0), "u_core1/clk": (single, 300.0, 300.0),
               "u_slice0/clk": (single, 300.0, 300.0), "u_slice1/clk": (single, 320.0, 330.0)}
    demand = {
        "core": (100.0, {"clk": ("input", "clock", 0.0, 0.0), "req_o": ("output", "register", 400.0, 30.0)}, {}),
        "l2slice": (100.0, {"clk": ("input", "clock", 0.0, 0.0), "req_i": ("input", "register", 300.0, 5.0)}, {}),
    }
    return write_case(work, masters, instances, nets, latency, demand, {"req0": 50.0, "req1": 50.0},
                      {"func": {"clk_core": 865.0}})


def test_hold_for_one_placement_never_takes_the_block_spare(tmp_path):
    config = two_slices(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    fixes = [fix["segment"] for fix in budget["hold_fixes"]]
    listed = [entry for entry in budget["unmet"] if entry["reason"] == "hold_unabsorbed"]
    assert fixes == ["net:req1>u_slice1/req_i"] or [entry["path"] for entry in listed] == ["u_core1/req_o > u_slice1/req_i"]
    assert not any(fix.startswith(("in:", "out:")) for fix in fixes)


def test_hold_without_a_channel_fix_is_listed_with_figures(tmp_path, monkeypatch):
    monkeypatch.setattr(cli, "hold_fixer", lambda: None)
    config = two_slices(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    listed = [entry for entry in budget_of(tmp_path)["unmet"] if entry["reason"] == "hold_unabsorbed"]
    assert [entry["path"] for entry in listed] == ["u_core1/req_o > u_slice1/req_i"]
    figures = listed[0]["figures"]
    assert figures["shortfall"] > 5.0 and figures["slow_cost"] > figures["best_spare"]


# ----------------------------------------------------------------------------
# Rebudget over a netlist drop
# ----------------------------------------------------------------------------

def results_from_demand(work, scale):
    for path in sorted((work / "demand").glob("*.json")):
        demand = json.loads(path.read_text())
        for corner, entry in demand["corners"].items():
            for mode, record in entry["modes"].items():
                record = json.loads(json.dumps(record))
                for port in record["ports"].values():
                    if "max" in port:
                        port["max"] = port["max"] * scale.get(demand["master"], 1.0)
                target = work / "results" / demand["master"] / f"{corner}.{mode}.json"
                target.parent.mkdir(parents=True, exist_ok=True)
                target.write_text(json.dumps(dict(record, format="anglerfish-result-1", master=demand["master"],
                                                  corner=corner, mode=mode)))


def rename_port(work, master, old, new):
    text = (work / "floorplan.json").read_text().replace(f"/{old}\"", f"/{new}\"").replace(f"\"{old}\"", f"\"{new}\"")
    (work / "floorplan.json").write_text(text)
    (work / "flight.json").write_text((work / "flight.json").read_text().replace(f"/{old}\"", f"/{new}\""))
    for path in [work / "demand" / f"{master}.json"] + sorted((work / "results" / master).glob("*.json")):
        path.write_text(path.read_text().replace(f"\"{old}\"", f"\"{new}\""))


def test_rebudget_moves_time_and_keeps_history_over_a_rename(tmp_path, capsys):
    work = tmp_path / "w"
    copy_case(work)
    assert run("budget", "--config", CASE / "case.toml", "--work", work) == 0
    results_from_demand(work, {"l2slice": 0.8, "core": 1.5})
    rename_port(work, "l2slice", "req_valid_i", "req_vld_i")
    assert run("rebudget", "--config", CASE / "case.toml", "--work", work, "--round", 0) == 0
    assert "round1: largest move" in capsys.readouterr().out
    before, after = budget_of(work, 0), budget_of(work, 1)
    assert after["round"] == 1 and after["moves"]["largest"] > 1.0
    assert not any(entry["reason"] == "no_history" for entry in after["unmet"])
    old = before["ports"]["core"]["req_valid_o"]["func"]["setup"]["share"]
    assert after["ports"]["core"]["req_valid_o"]["func"]["setup"]["share"] > old
    assert "req_vld_i" in after["ports"]["l2slice"]


def test_rebudget_stops_after_three_rounds(tmp_path, capsys):
    work = tmp_path / "w"
    copy_case(work)
    assert run("budget", "--config", CASE / "case.toml", "--work", work) == 0
    results_from_demand(work, {})
    for number in range(3):
        assert run("rebudget", "--config", CASE / "case.toml", "--work", work, "--round", number) == 0
    assert run("rebudget", "--config", CASE / "case.toml", "--work", work, "--round", 3) == 2
    assert "limit" in capsys.readouterr().err
    assert not (work / "round4").exists()


def test_top_register_without_a_plan_latency_is_listed(tmp_path):
    work = tmp_path / "w"
    copy_case(work)
    floorplan = json.loads((work / "floorplan.json").read_text())
    del floorplan["latency"]["u_rst_sync/CLK"]
    (work / "floorplan.json").write_text(json.dumps(floorplan))
    assert run("budget", "--config", CASE / "case.toml", "--work", work) == 0
    assumed = budget_of(work)["assumed"]
    assert {entry["pin"] for entry in assumed} == {"u_rst_sync/CLK"}
    assert {entry["mode"] for entry in assumed} == {"func", "half"}


# ----------------------------------------------------------------------------
# Fixed-split baseline
# ----------------------------------------------------------------------------

def test_baseline_fits_every_path_on_paper(tmp_path):
    work = tmp_path / "w"
    copy_case(work)
    assert run("baseline", "--config", CASE / "case.toml", "--work", work) == 0
    written = sorted(path.name for path in (work / "baseline" / "sdc").glob("*.sdc"))
    assert len(written) == 9 and "l2slice.sdc" in written

    def delay(master, mode, kind, port):
        text = (work / "baseline" / "sdc" / f"{master}.{mode}.sdc").read_text()
        found = re.search(r"set_%s_delay \{\*\}\$reference -max (?:\[expr \{)?([-\d.]+).*\{%s\}" % (kind, re.escape(port)),
                          text)
        return float(found.group(1))

    # core to slice0 in func: the block shares and the kept top share fill the period less uncertainty
    inside_core = 500.0 - 20.0 - delay("core", "func", "output", "req_valid_o")
    inside_slice = 500.0 - 20.0 - delay("l2slice", "func", "input", "req_valid_i")
    assert inside_core + inside_slice == pytest.approx(0.80 * 480.0, abs=0.2)

    # core to hub through slice0 in half: driver, arc and receiver leave two top nets of 15%
    text = (work / "baseline" / "sdc" / "l2slice.half.sdc").read_text()
    bound = float(re.search(r"set_max_delay \[expr \{([\d.]+)", text).group(1))
    arc = bound - 20.0 - delay("l2slice", "half", "input", "req_addr_i[0]") - delay("l2slice", "half", "output", "fwd_addr_o[0]")
    driver = 500.0 - 20.0 - delay("core", "half", "output", "req_addr_o[0]")
    receiver = 1000.0 - 20.0 - delay("hub", "half", "input", "fwd_addr_i[0]")
    assert driver + arc + receiver == pytest.approx(0.70 * 480.0, abs=0.3)


# ----------------------------------------------------------------------------
# Reference register after the clock tree
# ----------------------------------------------------------------------------

TREE = """module l2slice (clk, req_i, fwd_o);
  input clk, req_i;
  output fwd_o;
  wire ck_a, ck_b, n1, q_a, q_b;
  BUFx4_ASAP7_75t_R u_ck_a (.A(clk), .Y(ck_a));
  BUFx4_ASAP7_75t_R u_ck_b (.A(ck_a), .Y(ck_b));
  BUFx2_ASAP7_75t_R u_thru_a (.A(req_i), .Y(n1));
  BUFx2_ASAP7_75t_R u_thru_b (.A(n1), .Y(fwd_o));
  DFFHQNx1_ASAP7_75t_R u_reg_a (.CLK(ck_a), .D(q_a), .QN(q_a));
  DFFHQNx1_ASAP7_75t_R u_reg_b (.CLK(ck_b), .D(q_b), .QN(q_b));
endmodule
"""


def test_through_bound_is_the_same_before_and_after_the_tree(tmp_path):
    sta = shutil.which("sta")
    assert sta, "OpenSTA (sta) is not on PATH"
    config = four_slices(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    from anglerfish.config import load
    libraries = [path for path in load(config).liberty_files("slow") if "INVBUF" in path.name or "SEQ" in path.name]
    (tmp_path / "tree.v").write_text(TREE)
    slacks = {}
    for built in (0, 1):
        script = tmp_path / f"tree{built}.tcl"
        script.write_text("\n".join([f"read_liberty {path}" for path in libraries] + [
            f"read_verilog {tmp_path / 'tree.v'}", "link_design l2slice", f"set clock_tree_built {built}",
            f"read_sdc {tmp_path / 'round0' / 'sdc' / 'l2slice.sdc'}",
            "puts \"reference $reference\"",
            "report_checks -from [get_ports req_i] -to [get_ports fwd_o]",
            "report_checks -path_delay min -from [get_ports req_i] -to [get_ports fwd_o]", ""]))
        result = subprocess.run([sta, "-no_init", "-exit", str(script)], capture_output=True, text=True, timeout=120)
        assert result.returncode == 0, result.stderr
        assert ("-reference_pin" in result.stdout) == bool(built)
        slacks[built] = [float(value) for value in re.findall(r"(-?[\d.]+)\s+slack", result.stdout)]
        assert len(slacks[built]) == 2, result.stdout
    assert slacks[0] == pytest.approx(slacks[1], abs=0.05)
