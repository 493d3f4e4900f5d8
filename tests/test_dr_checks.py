# ----------------------------------------------------------------------------
# test_dr_checks.py : decisions of design-review checks DR-04 and DR-05
# ----------------------------------------------------------------------------

import importlib.util
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "judge" / "dr_checks.py"
CASES = ROOT / "tests" / "cases" / "dr_checks"

spec = importlib.util.spec_from_file_location("dr_checks", SCRIPT)
dr_checks = importlib.util.module_from_spec(spec)
spec.loader.exec_module(dr_checks)


def decide(check, case):
    return subprocess.run([sys.executable, str(SCRIPT), "parse", check, str(CASES / check / case)],
                          capture_output=True, text=True, timeout=60)


# ----------------------------------------------------------------------------
# Verdicts on stored session reports
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("check, case, status, verdict", [
    ("dr04", "good", 0, "DR-04 PASS"),
    ("dr04", "fault", 1, "DR-04 FAIL: 1 of 4"),
    ("dr04", "truncated", 2, "DR-04 FAIL: could not be checked"),
    ("dr05", "good", 0, "DR-05 PASS"),
    ("dr05", "needless", 1, "DR-05 FAIL: 1 buffered"),
    ("dr05", "missing", 2, "DR-05 FAIL: could not be checked"),
])
def test_case_verdicts(check, case, status, verdict):
    finished = decide(check, case)
    assert finished.returncode == status, finished.stdout + finished.stderr
    assert verdict in finished.stdout + finished.stderr


# ----------------------------------------------------------------------------
# Reports out of form
# ----------------------------------------------------------------------------

def test_unknown_line_is_an_error():
    text = (CASES / "dr04" / "good" / "after.txt").read_text().replace("skew 21.3", "skew 21.3 ps")
    with pytest.raises(dr_checks.CheckError, match="line not understood"):
        dr_checks.parse_report(text, "after.txt")


def test_bad_number_is_an_error():
    text = (CASES / "dr04" / "good" / "before.txt").read_text().replace("401.2", "inf?")
    with pytest.raises(dr_checks.CheckError, match="not a number"):
        dr_checks.parse_report(text, "before.txt")


def test_port_timed_in_one_session_only_fails():
    before = dr_checks.parse_report((CASES / "dr04" / "good" / "before.txt").read_text(), "before")
    after = dr_checks.parse_report((CASES / "dr04" / "good" / "after.txt").read_text(), "after")
    after["ports"]["in_ready_o"]["slack"] = None
    verdict = dr_checks.dr04_decide(before, after, 112.0, 135.2)
    assert not verdict["passed"] and verdict["failures"] == ["in_ready_o"]


def test_buffer_count_must_match_the_netlist():
    sessions = {}
    for mode in ("func", "half"):
        for corner in ("slow", "fast"):
            path = CASES / "dr05" / "good" / f"{mode}.{corner}.txt"
            sessions[(mode, corner)] = dr_checks.parse_report(path.read_text(), str(path))
    with pytest.raises(dr_checks.CheckError, match="the block netlist has 4"):
        dr_checks.dr05_decide(sessions, 4)
