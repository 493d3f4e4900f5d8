# ----------------------------------------------------------------------------
# test_spec_stop_rule.py : baseline spread and the rounds it stops
# ----------------------------------------------------------------------------

import importlib.util
import json
import pathlib
import subprocess
import sys

import pytest

REPO  = pathlib.Path(__file__).resolve().parents[1]
JUDGE = REPO / "flow" / "judge" / "judge.py"


# ----------------------------------------------------------------------------
# Judged seeds
# ----------------------------------------------------------------------------

def seed(folder, slacks, mode="func", corner="slow"):
    """A judge folder holding {endpoint: setup slack} of its boundary endpoints."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    boundary = [[end, slack, "u_core0/u_req_q_reg/CLK", ["u_core0", "u_slice0"], "setup"]
                for end, slack in slacks.items()]
    data = {"setup": {"boundary": boundary,
                      "internal": [["u_core0/u_pc_q_reg/D", -400.0, "u_core0/u_pc_q_reg/CLK", ["u_core0"], "setup"]],
                      "top": []},
            "hold": {"boundary": [[end, -300.0 * (index + 1), "u_core0/u_req_q_reg/CLK", ["u_core0"], "hold"]
                                  for index, end in enumerate(slacks)]}}
    (folder / f"timing.{mode}.{corner}.json").write_text(json.dumps(data))
    return folder


def decoys(folder, slacks):
    """Other modes and corners of the same seed, which the spread never reads."""
    seed(folder, {end: 3.0 * value for end, value in slacks.items()}, "half", "slow")
    seed(folder, {end: 5.0 * value for end, value in slacks.items()}, "func", "fast")
    return seed(folder, slacks)


def spread(*folders):
    command = [sys.executable, str(JUDGE), "spread"]
    for folder in folders:
        command += ["--judge-dir", str(folder)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_spread_of_two_seeds(tmp_path):
    # Ranges 15, 2 and 0 ps on the common endpoints give a median of 2 ps.
    # slice_id_i is timed in the first seed alone and is left out.
    first = decoys(tmp_path / "s1", {"u_hub/fwd_i": -10.0, "u_slice0/req_i": 20.0, "u_core0/rsp_i": 3.0,
                                     "u_slice0/slice_id_i": 900.0})
    second = decoys(tmp_path / "s2", {"u_hub/fwd_i": 5.0, "u_slice0/req_i": 18.0, "u_core0/rsp_i": 3.0})
    done = spread(first, second)
    assert done.returncode == 0, done.stderr
    assert float(done.stdout.strip()) == pytest.approx(2.0, abs=0.05)


def test_spread_of_three_seeds_takes_the_middle_pair(tmp_path):
    # Ranges 30.4, 12.6, 7.2 and 1.0 ps; the median of an even count is the
    # mean of 7.2 and 12.6, or 9.9 ps.
    slacks = [
        {"e1": -12.0, "e2": 40.0, "e3": 100.0, "e4": 5.0, "e5": 60.0},
        {"e1": 18.4, "e2": 27.4, "e3": 93.0, "e4": 5.5},
        {"e1": 0.0, "e2": 33.0, "e3": 100.2, "e4": 4.5, "e6": -80.0},
    ]
    folders = [seed(tmp_path / f"s{index}", table) for index, table in enumerate(slacks, 1)]
    done = spread(*folders)
    assert done.returncode == 0, done.stderr
    assert float(done.stdout.strip()) == pytest.approx(9.9, abs=0.05)


def test_spread_of_one_endpoint(tmp_path):
    first = seed(tmp_path / "s1", {"u_hub/fwd_i": -7.5, "u_core0/rsp_i": 4.0})
    second = seed(tmp_path / "s2", {"u_hub/fwd_i": 16.5})
    done = spread(first, second)
    assert done.returncode == 0, done.stderr
    assert float(done.stdout.strip()) == pytest.approx(24.0, abs=0.05)


def refused(done):
    assert done.returncode == 2, (done.returncode, done.stdout, done.stderr)
    assert done.stderr.strip(), "no message on stderr"
    assert not done.stdout.strip(), done.stdout


def test_spread_needs_two_seeds(tmp_path):
    refused(spread(seed(tmp_path / "s1", {"u_hub/fwd_i": 1.0})))


def test_spread_refuses_an_empty_boundary(tmp_path):
    first = seed(tmp_path / "s1", {"u_hub/fwd_i": 1.0})
    second = seed(tmp_path / "s2", {})
    refused(spread(first, second))


def test_spread_refuses_seeds_without_a_common_endpoint(tmp_path):
    first = seed(tmp_path / "s1", {"u_hub/fwd_i": 1.0, "u_core0/rsp_i": 2.0})
    second = seed(tmp_path / "s2", {"u_slice0/req_i": 3.0})
    refused(spread(first, second))


def test_spread_refuses_a_missing_file(tmp_path):
    first = seed(tmp_path / "s1", {"u_hub/fwd_i": 1.0})
    second = seed(tmp_path / "s2", {"u_hub/fwd_i": 4.0}, corner="fast")
    refused(spread(first, second))
    refused(spread(first, tmp_path / "absent"))


# ----------------------------------------------------------------------------
# Run driver
# ----------------------------------------------------------------------------

def load_driver():
    """flow/run.py as a module, without bytecode under flow/."""
    sys.path.insert(0, str(REPO / "flow"))
    bytecode = sys.dont_write_bytecode
    sys.dont_write_bytecode = True
    try:
        spec = importlib.util.spec_from_file_location("run_driver", REPO / "flow" / "run.py")
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
    finally:
        sys.dont_write_bytecode = bytecode
    return module


@pytest.fixture(scope="module")
def driver():
    return load_driver()


def budget_file(path, data):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(data))
    return path


def moves(converged):
    return {"format": "anglerfish-budget-1", "round": 1,
            "moves": {"largest": 3.0, "deficit": 0.5, "spread": 1.0, "guard": 5.0, "converged": converged}}


@pytest.mark.parametrize("verdict", [True, False])
def test_converged_reads_the_verdict(tmp_path, driver, verdict):
    assert driver.converged(budget_file(tmp_path / "budget.json", moves(verdict))) is verdict


BAD_VERDICTS = {
    "no_moves":     {"format": "anglerfish-budget-1", "round": 1},
    "no_verdict":   {"format": "anglerfish-budget-1", "round": 1, "moves": {"largest": 3.0, "deficit": 0.5}},
    "null":         moves(None),
    "text":         moves("true"),
    "number":       moves(1),
    "zero":         moves(0),
}


@pytest.mark.parametrize("name", sorted(BAD_VERDICTS))
def test_converged_refuses(tmp_path, driver, name):
    path = budget_file(tmp_path / "budget.json", BAD_VERDICTS[name])
    with pytest.raises(driver.stage.StageError):
        driver.converged(path)


class FakeRun:
    """Records the driver's calls and writes each rebudgeted round's verdict."""

    def __init__(self, tool, verdicts):
        self.tool = pathlib.Path(tool)
        self.verdicts = list(verdicts)
        self.calls = []

    def next_round(self, name, number, spread):
        self.calls.append(("next_round", name, number, spread))
        verdict = self.verdicts[number] if number < len(self.verdicts) else False
        data = dict(moves(verdict), round=number + 1)
        budget_file(self.tool / f"round{number + 1}" / "budget.json", data)

    def variant(self, name, sdc_dir, seed=1):
        self.calls.append(("variant", name, pathlib.Path(sdc_dir)))
        return self.tool.parent / name / "judge" / "judge.json"


def expected_calls(tool, count, spread):
    calls = []
    for number in range(count):
        calls.append(("next_round", f"round{number}", number, spread))
        calls.append(("variant", f"round{number + 1}", tool / f"round{number + 1}" / "sdc"))
    return calls


ROUND_RUNS = {
    "first":  ([True], 1),
    "second": ([False, True], 2),
    "third":  ([False, False, True], 3),
    "never":  ([False, False, False, False, False], 3),
}


@pytest.mark.parametrize("name", sorted(ROUND_RUNS))
def test_rounds_stop_on_the_verdict(tmp_path, driver, name):
    verdicts, count = ROUND_RUNS[name]
    tool = tmp_path / "tool"
    run = FakeRun(tool, verdicts)
    round0 = tmp_path / "round0" / "judge" / "judge.json"
    judged = driver.rounds(run, round0, 2.5)
    assert run.calls == expected_calls(tool, count, 2.5)
    assert judged == [round0] + [tmp_path / f"round{number}" / "judge" / "judge.json"
                                 for number in range(1, count + 1)]
    assert not (tool / f"round{count + 1}").exists()


def test_rounds_refuse_a_budget_without_a_verdict(tmp_path, driver):
    tool = tmp_path / "tool"

    class Silent(FakeRun):
        def next_round(self, name, number, spread):
            super().next_round(name, number, spread)
            budget_file(self.tool / f"round{number + 1}" / "budget.json", BAD_VERDICTS["no_moves"])

    run = Silent(tool, [True])
    with pytest.raises(driver.stage.StageError):
        driver.rounds(run, tmp_path / "round0.json", 1.0)
    assert run.calls == expected_calls(tool, 1, 1.0)
