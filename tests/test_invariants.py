# ----------------------------------------------------------------------------
# test_invariants.py : judged chip against the budget's invariants
# ----------------------------------------------------------------------------

import json
import pathlib
import shutil
import subprocess
import sys

from conftest import liberty_files

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "judge" / "invariants.py"
CASE = ROOT / "tests" / "cases" / "invariants"
PAIR = ROOT / "tests" / "cases" / "judge"

MET_PATH = "u_core0/req_valid_o > u_slice0/req_valid_i"
THROUGH_PATH = "u_core0/req_addr_o[0] > u_slice0/req_addr_i[0] > u_slice0/fwd_addr_o[0] > port:fwd_addr\\[0\\]"


def check(tmp_path, slacks=None, extra=None, results=None, judge="judge.json"):
    """Run the check on the committed case with one input replaced; return status and report."""
    work = tmp_path / "work"
    shutil.copytree(CASE / "work", work)
    if slacks:
        shutil.copy(CASE / slacks / "paths.func.slow.tsv", work / "paths.func.slow.tsv")
    if extra:
        with open(work / "paths.func.slow.tsv", "a") as handle:
            handle.write(extra + "\n")
    harvested = tmp_path / "results"
    shutil.copytree(CASE / "results", harvested)
    if results:
        shutil.copytree(CASE / results, harvested, dirs_exist_ok=True)
    out = tmp_path / "invariants.json"
    finished = subprocess.run([sys.executable, str(CHECK), "check", "--budget", str(CASE / "budget.json"),
                               "--results", str(harvested), "--judge", str(CASE / judge),
                               "--work", str(work), "--out", str(out)], capture_output=True, text=True, timeout=60)
    report = json.loads(out.read_text()) if out.exists() else None
    return finished, report


# ----------------------------------------------------------------------------
# Check on committed figures
# ----------------------------------------------------------------------------

def test_a_consistent_round_passes(tmp_path):
    finished, report = check(tmp_path)
    assert finished.returncode == 0, finished.stdout + finished.stderr
    slow = report["frames"]["func.slow"]
    assert slow["met_shares"] == 3 and not slow["breaches"]
    assert [item["path"] for item in slow["explained"]] == ["port:half_sel > _4_/A > _4_/Y > u_core0/uc_phase_i"]


def test_a_path_that_met_its_shares_with_negative_slack_fails(tmp_path):
    finished, report = check(tmp_path, "breach")
    assert finished.returncode == 1
    breaches = report["frames"]["func.slow"]["breaches"]
    assert [(item["path"], item["slack"]) for item in breaches] == [(MET_PATH, -4.2)]
    assert "invariants: FAIL" in finished.stdout


def test_a_budgeted_path_the_judge_does_not_time_fails(tmp_path):
    finished, report = check(tmp_path, "untimed")
    assert finished.returncode == 1
    assert report["frames"]["func.slow"]["budget_only"] == [THROUGH_PATH]


def test_a_timed_partition_pin_without_a_budget_fails(tmp_path):
    finished, report = check(tmp_path, extra="pin\tu_core0/sb_status_o[0]")
    assert finished.returncode == 1
    assert report["frames"]["func.slow"]["judge_only_pins"] == ["u_core0/sb_status_o[0]"]


def test_a_judged_path_that_the_budget_does_not_name_fails(tmp_path):
    finished, report = check(tmp_path, extra="path\tu_core0/sb_status_o[0] > u_slice0/spare_i\t10.0")
    assert finished.returncode == 1
    assert any("not in the budget" in failure for failure in report["failures"])


def test_a_timed_path_without_a_harvested_arc_fails(tmp_path):
    finished, report = check(tmp_path, results="unharvested")
    assert finished.returncode == 1
    assert report["frames"]["func.slow"]["unharvested"] == [THROUGH_PATH]


def test_slacks_from_another_session_than_the_judge_fail(tmp_path):
    finished, report = check(tmp_path, judge="judge_other_session.json")
    assert finished.returncode == 1
    assert any("below the judged boundary WNS" in failure for failure in report["failures"])


def test_missing_slacks_fail(tmp_path):
    (tmp_path / "work").mkdir()
    finished = subprocess.run([sys.executable, str(CHECK), "check", "--budget", str(CASE / "budget.json"),
                               "--results", str(CASE / "results"), "--judge", str(CASE / "judge.json"),
                               "--work", str(tmp_path / "work")], capture_output=True, text=True, timeout=60)
    assert finished.returncode == 2
    assert "cannot check" in finished.stderr


# ----------------------------------------------------------------------------
# Slack measured in OpenSTA
# ----------------------------------------------------------------------------

def test_slack_through_two_hierarchical_pins_on_one_net_is_measured(tmp_path):
    judge = tmp_path / "judge"
    judge.mkdir()
    libs = " ".join("{" + str(path) + "}" for path in liberty_files("slow"))
    (judge / "timing.func.slow.job.tcl").write_text("\n".join([
        "set job(derate) {1}", "set job(top) {pair}", f"set job(libs) [list {libs}]",
        f"set job(netlists) [list {{{PAIR / 'pair.v'}}}]", "set job(spef_top) {}", "set job(spef_blocks) [list]",
        f"set job(sdcs) [list {{{PAIR / 'pair.sdc'}}}]", "set job(partitions) [list u_a u_b]",
        "set job(clock_pins) [list u_a/clk u_b/clk]", ""]))
    (judge / "judge.json").write_text(json.dumps({
        "design": "pair", "instances": {"u_a": "blk", "u_b": "blk"},
        "timing": {"func": {"slow": {"setup": {"boundary": {"wns": -1000.0}}}}}}))
    def path(segments, shares):
        return {"segments": segments, "modes": {"func": {"slow": {"setup": {"shares": shares}}}}}

    budget = {"design": "pair", "paths": {
        "u_a/dout > u_b/din": path(["out:u_a/dout", "net:a_to_b>u_b/din", "in:u_b/din"],
                                   {"out:u_a/dout": 200.0, "in:u_b/din": 100.0}),
        "u_top_reg/QN > u_a/din": path(["clk_to_q:u_top_reg/QN", "net:top_q>u_a/din", "in:u_a/din"],
                                       {"in:u_a/din": 100.0}),
        "u_b/dout > u_top_buf/A > u_top_buf/Y > port:pin_out": path(
            ["out:u_b/dout", "net:b_to_top>u_top_buf/A", "cell:u_top_buf/A>Y", "net:pin_out>port:pin_out",
             "output:port:pin_out"], {"out:u_b/dout": 100.0})}}
    (tmp_path / "budget.json").write_text(json.dumps(budget))
    results = tmp_path / "results" / "blk"
    results.mkdir(parents=True)
    (results / "slow.func.json").write_text(json.dumps({"ports": {
        "dout": {"kind": "register", "max": 150.0}, "din": {"kind": "register", "max": 50.0}}}))

    finished = subprocess.run([sys.executable, str(CHECK), "run", "--budget", str(tmp_path / "budget.json"),
                               "--results", str(tmp_path / "results"), "--judge", str(judge / "judge.json"),
                               "--work", str(tmp_path / "work"), "--out", str(tmp_path / "invariants.json")],
                              capture_output=True, text=True, timeout=300)
    assert finished.returncode == 0, finished.stdout + finished.stderr
    rows = [line.split("\t") for line in (tmp_path / "work" / "paths.func.slow.tsv").read_text().splitlines()]
    slacks = {row[1]: row[2] for row in rows if row[0] == "path"}
    assert all(value != "none" for value in slacks.values()) and len(slacks) == 3
    assert {row[1] for row in rows if row[0] == "pin"} == {"u_a/din", "u_a/dout", "u_b/din", "u_b/dout"}
