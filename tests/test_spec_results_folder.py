# ----------------------------------------------------------------------------
# test_spec_results_folder.py : harvest folder of each rebudget round
# ----------------------------------------------------------------------------

import importlib.util
import pathlib
import shutil

import pytest

from conftest import ROOT, Case, budget_of, clock_port, port, run

CLOCK    = "clk_core"
PERIOD   = 1000.0
PATH     = "u_core0/req_o > u_slice0/req_i"
DRIVER   = "out:u_core0/req_o"
RECEIVER = "in:u_slice0/req_i"

# synthesized (max, min) per corner
CORE  = {"slow": (300.0, 40.0), "fast": (150.0, 20.0)}
SLICE = {"slow": (250.0, 5.0), "fast": (125.0, 2.0)}

# harvests as (core slack, slice miss) on the round-0 slow shares, ps
HARVESTS = {
    "results-a": (30.0, 50.0),
    "results-b": (60.0, 20.0),
    "results":   (0.0, 0.0),
}


# ----------------------------------------------------------------------------
# Case and harvests
# ----------------------------------------------------------------------------

def one_path():
    case = Case({"func": {CLOCK: PERIOD}})
    case.master("core", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_o": port("output", "register", CORE["slow"], CORE["fast"])})
    case.master("l2slice", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_i": port("input", "register", SLICE["slow"], SLICE["fast"])})
    case.instance("u_core0", "core", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.instance("u_slice0", "l2slice", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], (120.0, 96.0), (60.0, 48.0))
    return case


def slow_shares(budget):
    return budget["paths"][PATH]["modes"]["func"]["slow"]["setup"]["shares"]


def harvest(case, work, folder, slack, miss):
    """Write a slow harvest with the core under its round-0 share and the slice over into work/folder."""
    shares = slow_shares(budget_of(work))
    achieved = {("core", "req_o"): {"slow": (shares[DRIVER] - slack, CORE["slow"][1]), "fast": CORE["fast"]},
                ("l2slice", "req_i"): {"slow": (shares[RECEIVER] + miss, SLICE["slow"][1]), "fast": SLICE["fast"]}}
    # Case.results always writes results/, so the harvest is built aside and moved
    scratch = work / "scratch"
    case.results(scratch, achieved)
    (scratch / "results").rename(work / folder)
    scratch.rmdir()


def round0(work, harvests):
    case = one_path()
    config = case.write(work)
    assert run("budget", "--config", config, "--work", work) == 0
    for folder, (slack, miss) in harvests.items():
        harvest(case, work, folder, slack, miss)
    return config


def rebudget(work, *extra):
    return run("rebudget", "--config", work / "case.toml", "--work", work, "--round", 0, *extra)


def snapshot(folder):
    return {str(path.relative_to(folder)): path.read_bytes() if path.is_file() else None
            for path in sorted(folder.rglob("*"))}


# ----------------------------------------------------------------------------
# Rebudget on the folder given
# ----------------------------------------------------------------------------

def test_rebudget_reads_the_results_given(tmp_path):
    rounds = {}
    for name in ("a", "b"):
        work = tmp_path / name
        round0(work, HARVESTS)
        assert rebudget(work, "--results", work / f"results-{name}") == 0
        rounds[name] = budget_of(work, 1)

    # the same harvest as work/results, read by default
    reference = tmp_path / "reference"
    round0(reference, {"results": HARVESTS["results-a"]})
    assert rebudget(reference) == 0
    expected = budget_of(reference, 1)

    assert rounds["a"] == expected
    assert rounds["b"] != expected
    assert slow_shares(rounds["b"]) != pytest.approx(slow_shares(expected), abs=0.5)

    # the slice missed in harvest A, so round 1 grows its share
    before = slow_shares(budget_of(reference))
    assert slow_shares(rounds["a"])[RECEIVER] > before[RECEIVER] + 1.0


def test_missing_results_folder_is_refused(tmp_path, capsys):
    # results/ holds a good harvest, so a rebudget that ignored --results would pass
    work = tmp_path / "work"
    round0(work, {"results": HARVESTS["results-a"]})
    before = snapshot(work)
    capsys.readouterr()

    assert rebudget(work, "--results", work / "results-round0") == 2
    lines = capsys.readouterr().err.strip().splitlines()
    assert len(lines) == 1 and lines[0].startswith("anglerfish: error: "), lines
    assert not (work / "round1").exists()
    assert snapshot(work) == before


# ----------------------------------------------------------------------------
# Run driver
# ----------------------------------------------------------------------------

def load_driver():
    spec = importlib.util.spec_from_file_location("flow_run", ROOT / "flow" / "run.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture
def recorded(tmp_path, monkeypatch):
    """Reduced run under a scratch root, with every stage recorded rather than run."""
    driver = load_driver()
    (tmp_path / "configs").mkdir()
    shutil.copy(ROOT / "configs" / "cluster_r.toml", tmp_path / "configs")

    # The run object makes its build folders and sets the period in the
    # environment, so both are kept away from the checkout and the session
    monkeypatch.setattr(driver, "ROOT", tmp_path)
    monkeypatch.setenv("CLK_CORE_PERIOD", "0")
    flow = driver.ReducedRun("cluster_r", 5)
    assert flow.build.is_relative_to(tmp_path)

    stages = {}

    def stage(name, command, inputs, outputs, shared=False):
        assert name not in stages, f"stage {name} given twice"
        stages[name] = {"command": [str(part) for part in command],
                        "inputs": [pathlib.Path(path) for path in inputs],
                        "outputs": [pathlib.Path(path) for path in outputs]}

    flow.stage = stage
    flow.next_round("round0", 0, 40.7)
    flow.next_round("round1", 1, 40.7)
    return driver, flow, stages


def option(command, name):
    assert command.count(name) == 1, command
    return pathlib.Path(command[command.index(name) + 1])


def test_each_round_rebudgets_on_its_own_harvest(recorded):
    driver, flow, stages = recorded
    folders = {}
    for number in (0, 1):
        name = f"round{number}"

        # harvest of every master into one folder
        outs = {option(stages[f"{name}.harvest.{master}"]["command"], "--out") for master in driver.MASTERS}
        assert len(outs) == 1
        folder = outs.pop()
        assert folder == flow.tool / f"results-{name}"
        for master in driver.MASTERS:
            outputs = stages[f"{name}.harvest.{master}"]["outputs"]
            assert outputs and all(path.is_relative_to(folder / master) for path in outputs)

        # rebudget on that folder
        rebudget = stages[f"rebudget.{name}"]
        assert option(rebudget["command"], "--results") == folder
        assert folder in rebudget["inputs"]
        assert option(rebudget["command"], "--round") == pathlib.Path(str(number))
        assert rebudget["outputs"] == [flow.tool / f"round{number + 1}" / "budget.json"]
        folders[number] = folder

    assert folders[0] != folders[1]
    assert flow.tool / "results" not in folders.values()

    # neither rebudget names the other round's harvest
    for number, other in ((0, 1), (1, 0)):
        rebudget = stages[f"rebudget.round{number}"]
        named = [pathlib.Path(part) for part in rebudget["command"]] + rebudget["inputs"]
        assert not any(path == folders[other] or path.is_relative_to(folders[other]) for path in named)
