# ----------------------------------------------------------------------------
# conftest.py : shared case builder and OpenSTA runner
# ----------------------------------------------------------------------------

import json
import pathlib
import re
import shutil
import subprocess

from anglerfish import cli
from anglerfish.config import load as load_config

ROOT = pathlib.Path(__file__).resolve().parent.parent
SPEC = ROOT / "tests" / "cases" / "spec"
LATE = 1.05
EARLY = 0.95

CONFIG = """\
design      = "{design}"
top_sdc     = "top.sdc"
buffering   = "{buffering}"
derate      = {derate}
uncertainty = {{ setup = {setup}, hold = {hold} }}
vt          = ["RVT"]
macros      = []

[corners.slow]
liberty = "SS"

[corners.fast]
liberty = "FF"
{modes}
{masters}
"""


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

def port(direction, kind, slow=(0.0, 0.0), fast=(0.0, 0.0), check=None):
    """Demand record of one port bit: (max, min) at each corner."""
    entry = {"direction": direction, "kind": kind, "slow": slow, "fast": fast}
    if check:
        entry["check"] = check
    return entry


def clock_port():
    return port("input", "clock")


class Case:
    """Floorplan, demand, flight and configuration of a small arrangement.

    Latencies and flights are given per corner as (early, late) and (max, min).
    """

    def __init__(self, clocks, derate=0.05, setup=20.0, hold=10.0, design="spec"):
        self.clocks = clocks
        self.derate = derate
        self.setup = setup
        self.hold = hold
        self.design = design
        self.masters = {}
        self.instances = {}
        self.top_cells = {}
        self.nets = {}
        self.latency = {}
        self.flight = {}
        self.io = {}
        self.case_pins = {}

    # topology
    def master(self, name, insertion, ports, through=None):
        self.masters[name] = {"insertion": insertion, "ports": ports, "through": through or {}}

    def clock_pin(self, pin, clock, slow, fast):
        clocks = clock if isinstance(clock, dict) else {mode: clock for mode in self.clocks}
        self.latency[pin] = {mode: {"slow": {"clock": clocks[mode], "early": slow[0], "late": slow[1]},
                                    "fast": {"clock": clocks[mode], "early": fast[0], "late": fast[1]}}
                             for mode in self.clocks}

    def instance(self, name, master, clock, slow, fast, orientation="R0"):
        self.instances[name] = {"master": master, "origin": [0.0, 0.0], "orientation": orientation,
                                "bbox": [0.0, 0.0, 100.0, 100.0]}
        self.clock_pin(f"{name}/clk", clock, slow, fast)

    def register(self, name, pins, clock=None, slow=None, fast=None, cell="DFFHQNx1_ASAP7_75t_R"):
        self.top_cells[name] = {"cell": cell, "sequential": True, "clock_pin": "CLK",
                                "location": [0.0, 0.0], "pins": pins}
        if clock is not None:
            self.clock_pin(f"{name}/CLK", clock, slow, fast)

    def gate(self, name, cell, pins):
        self.top_cells[name] = {"cell": cell, "sequential": False, "location": [0.0, 0.0], "pins": pins}

    def net(self, name, driver, sinks, slow=(0.0, 0.0), fast=(0.0, 0.0), constant=None, clock=False):
        self.nets[name] = {"driver": driver, "sinks": list(sinks), "clock": clock, "constant": constant,
                           "guides": []}
        if not clock and constant is None:
            self.flight[name] = {sink: {"slow": slow, "fast": fast} for sink in sinks}

    # files
    def floorplan(self):
        return {
            "format": "anglerfish-floorplan-1", "design": self.design, "die": [0.0, 0.0, 1000.0, 1000.0],
            "corners": ["fast", "slow"],
            "modes": {mode: {"case": dict(self.case_pins.get(mode, {})),
                             "clocks": {clock: {"period": period, "waveform": [0.0, period / 2]}
                                        for clock, period in table.items()}}
                      for mode, table in self.clocks.items()},
            "masters": {name: {"size": [100.0, 100.0], "clock_port": "clk", "ports": {}} for name in self.masters},
            "instances": self.instances,
            "pins": self.pins(),
            "top_cells": self.top_cells,
            "nets": self.nets,
            "latency": self.latency,
            "io": self.io,
        }

    def pins(self):
        """Partition and port pins along a line, 25 um apart, for the estimator's hold cells."""
        names = sorted({pin for net in self.nets.values() for pin in [net["driver"]] + net["sinks"]
                        if pin.startswith("port:") or pin.split("/")[0] in self.instances})
        return {pin: {"x": 25.0 * index, "y": 500.0, "layer": "M4"} for index, pin in enumerate(names)}

    def demand(self, name):
        entry = self.masters[name]
        corners = {}
        for corner in ("slow", "fast"):
            record = {"clock_port": "clk", "insertion": {"mean": entry["insertion"][corner]}, "ports": {},
                      "through": []}
            for port_name, spec in entry["ports"].items():
                item = {"direction": spec["direction"], "kind": spec["kind"]}
                if spec["kind"] in ("register", "through"):
                    item["max"], item["min"] = spec[corner]
                if "check" in spec:
                    item["check"] = spec["check"]
                record["ports"][port_name] = item
            for (start, end), figures in entry["through"].items():
                record["through"].append({"from": start, "to": end, "max": figures[corner][0],
                                          "min": figures[corner][1]})
            corners[corner] = {"modes": {mode: record for mode in self.clocks}}
        return {"format": "anglerfish-demand-1", "master": name, "corners": corners}

    def flight_file(self, overrides=None):
        nets = {}
        for name, sinks in self.flight.items():
            figures = {}
            for sink, corners in sinks.items():
                corners = (overrides or {}).get((name, sink), corners)
                figures[sink] = {corner: {"max": corners[corner][0], "min": corners[corner][1]}
                                 for corner in ("slow", "fast")}
            nets[name] = {"driver": self.nets[name]["driver"], "length": 100.0,
                          "load": {"slow": 3.0, "fast": 3.0},
                          "driving_cell": {sink: "BUFx4_ASAP7_75t_R" for sink in sinks},
                          "repeaters": [], "hold_buffers": [], "sinks": figures}
        return {"format": "anglerfish-flight-1", "nets": nets}

    def config_text(self):
        modes = "\n".join(f"[modes.{mode}]\ncase = {{ half_sel = {index} }}\n"
                          for index, mode in enumerate(sorted(self.clocks)))
        masters = "\n".join(f"[masters.{name}]\nclock_port = \"clk\"\n" for name in sorted(self.masters))
        return CONFIG.format(design=self.design, buffering=SPEC / "buffering.tcl", derate=self.derate,
                             setup=self.setup, hold=self.hold, modes=modes, masters=masters)

    def write(self, work):
        work = pathlib.Path(work)
        (work / "demand").mkdir(parents=True, exist_ok=True)
        (work / "case.toml").write_text(self.config_text())
        write_json(work / "floorplan.json", self.floorplan())
        write_json(work / "flight.json", self.flight_file())
        for name in self.masters:
            write_json(work / "demand" / f"{name}.json", self.demand(name))
        return work / "case.toml"

    def results(self, work, achieved):
        """Block results equal to demand except where achieved gives {(master, port): {corner: (max, min)}}."""
        for name in self.masters:
            demand = self.demand(name)
            for corner in ("slow", "fast"):
                for mode in self.clocks:
                    record = json.loads(json.dumps(demand["corners"][corner]["modes"][mode]))
                    for port_name, item in record["ports"].items():
                        if (name, port_name) in achieved:
                            item["max"], item["min"] = achieved[(name, port_name)][corner]
                    record.update({"format": "anglerfish-result-1", "master": name, "corner": corner,
                                   "mode": mode})
                    write_json(work / "results" / name / f"{corner}.{mode}.json", record)


def write_json(path, data):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(data, indent=1))


def run(*args):
    return cli.main([str(arg) for arg in args])


def budget_of(work, number=0):
    return json.loads((pathlib.Path(work) / f"round{number}" / "budget.json").read_text())


def share(budget, path, segment, mode="func", corner="slow", check="setup"):
    return budget["paths"][path]["modes"][mode][corner][check]["shares"][segment]


# ----------------------------------------------------------------------------
# The cluster case: a core, an L2 slice and the hub with resets and ties
# ----------------------------------------------------------------------------

CORE = "clk_core"
UNCORE = "clk_uncore"
PERIOD = 800.0


def cluster(period=PERIOD):
    case = Case({"func": {CORE: period, UNCORE: period}, "half": {CORE: period, UNCORE: 2 * period}})
    case.case_pins = {"func": {"half_sel": 0}, "half": {"half_sel": 1}}

    case.master("core", {"slow": 120.0, "fast": 70.0}, {
        "clk": clock_port(),
        "rst_ni": port("input", "register", (40.0, 5.0), (20.0, 2.0), check="recovery"),
        "uc_phase_i": port("input", "register", (30.0, 4.0), (15.0, 2.0)),
        "rsp_i": port("input", "register", (90.0, 12.0), (45.0, 6.0)),
        "hart_id_i": port("input", "register", (60.0, 10.0), (30.0, 5.0)),
        "req_o": port("output", "register", (150.0, 60.0), (75.0, 30.0)),
    })
    case.master("l2slice", {"slow": 110.0, "fast": 65.0}, {
        "clk": clock_port(),
        "rst_ni": port("input", "register", (45.0, 5.0), (22.0, 2.0), check="recovery"),
        "req_i": port("input", "register", (80.0, 10.0), (40.0, 5.0)),
        "slice_id_i": port("input", "register", (60.0, 10.0), (30.0, 5.0)),
        "rsp_o": port("output", "register", (140.0, 55.0), (70.0, 27.0)),
        "fwd_o": port("output", "through", (0.0, 0.0), (0.0, 0.0)),
    }, through={("req_i", "fwd_o"): {"slow": (70.0, 25.0), "fast": (35.0, 12.0)}})
    case.master("hub", {"slow": 130.0, "fast": 75.0}, {
        "clk": clock_port(),
        "rst_ni": port("input", "register", (50.0, 5.0), (25.0, 2.0), check="recovery"),
        "fwd_i": port("input", "register", (85.0, 10.0), (42.0, 5.0)),
    })

    case.instance("u_core0", "core", CORE, (150.0, 160.0), (90.0, 96.0))
    case.instance("u_slice0", "l2slice", UNCORE, (170.0, 180.0), (100.0, 106.0), orientation="MX")
    case.instance("u_hub", "hub", UNCORE, (175.0, 185.0), (104.0, 110.0))

    # top registers: both reset synchronizers and the clock divider
    case.register("u_uc_sync", {"CLK": UNCORE, "D": "uc_rst_d", "QN": "uc_rst_n"}, UNCORE,
                  (160.0, 165.0), (95.0, 98.0))
    case.register("u_core_sync", {"CLK": CORE, "D": "core_rst_d", "QN": "core_rst_n"}, CORE,
                  (140.0, 145.0), (85.0, 88.0))
    case.register("u_div_reg", {"CLK": CORE, "D": "div_n", "QN": "div_n"}, CORE, (120.0, 125.0), (72.0, 75.0))
    case.gate("u_phase_or", "OR2x2_ASAP7_75t_R", {"A": "div_n", "B": "half_sel", "Y": "uc_phase"})
    case.gate("u_tie", "TIEHIx1_ASAP7_75t_R", {"H": "tie_hi"})

    case.net("clk_core", "port:clk_core", ["u_core0/clk", "u_core_sync/CLK", "u_div_reg/CLK"], clock=True)
    case.net("clk_uncore", "u_clkmux/Y", ["u_slice0/clk", "u_hub/clk", "u_uc_sync/CLK"], clock=True)
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], (60.0, 50.0), (30.0, 24.0))
    case.net("rsp", "u_slice0/rsp_o", ["u_core0/rsp_i"], (55.0, 45.0), (28.0, 22.0))
    case.net("fwd", "u_slice0/fwd_o", ["u_hub/fwd_i"], (70.0, 58.0), (35.0, 28.0))
    case.net("uc_rst_n", "u_uc_sync/QN", ["u_hub/rst_ni", "u_slice0/rst_ni"], (80.0, 60.0), (40.0, 30.0))
    case.net("core_rst_n", "u_core_sync/QN", ["u_core0/rst_ni"], (50.0, 40.0), (25.0, 20.0))
    case.net("div_n", "u_div_reg/QN", ["u_div_reg/D", "u_phase_or/A"], (10.0, 8.0), (5.0, 4.0))
    case.net("half_sel", "port:half_sel", ["u_phase_or/B"], (20.0, 15.0), (10.0, 8.0))
    case.net("uc_phase", "u_phase_or/Y", ["u_core0/uc_phase_i"], (40.0, 30.0), (20.0, 15.0))
    case.net("tie_hi", "u_tie/H", ["u_core0/hart_id_i", "u_slice0/slice_id_i"], constant=1)
    return case


# ----------------------------------------------------------------------------
# OpenSTA
# ----------------------------------------------------------------------------

def liberty_files(corner):
    """Kit Liberty of the cells in the spec netlists at one corner."""
    config = load_config(SPEC / "case.toml")
    return [path for path in config.liberty_files(corner)
            if any(group in path.name for group in ("INVBUF", "SEQ", "SIMPLE"))]


def sta(folder, lines, corner="slow"):
    """Run OpenSTA on a script built from lines after reading the kit Liberty; return stdout."""
    program = shutil.which("sta")
    assert program, "OpenSTA (sta) is not on PATH"
    script = pathlib.Path(folder) / f"check_{corner}.tcl"
    script.write_text("\n".join([f"read_liberty {path}" for path in liberty_files(corner)] + list(lines) + [""]))
    result = subprocess.run([program, "-no_init", "-exit", str(script)], capture_output=True, text=True,
                            timeout=120)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    problems = [line for line in (result.stdout + result.stderr).splitlines()
                if re.match(r"\s*(Error|Warning)\b", line) and "timing group from output port" not in line]
    assert not problems, "\n".join(problems)
    return result.stdout


def read_block(master):
    return [f"read_verilog {SPEC / f'{master}.v'}", f"link_design {master}"]
