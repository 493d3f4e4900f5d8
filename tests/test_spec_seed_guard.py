# ----------------------------------------------------------------------------
# test_spec_seed_guard.py : donor guard from baseline seed harvests
# ----------------------------------------------------------------------------

import json
import shutil
import subprocess

import pytest

from conftest import Case, budget_of, clock_port, port, run

CLOCK    = "clk_core"
PERIOD   = 1000.0
PATH     = "u_core0/req_o > u_slice0/req_i"
DRIVER   = "out:u_core0/req_o"
RECEIVER = "in:u_slice0/req_i"
ROUNDING = 0.15
SPREAD   = 45.4

# synthesized (max, min) per corner
CORE  = {"slow": (300.0, 40.0), "fast": (150.0, 20.0)}
SLICE = {"slow": (250.0, 5.0), "fast": (125.0, 2.0)}

# slow max of the slice input in each seed, 12 ps apart at most
SLICE_SEEDS = (251.0, 263.0, 257.5)


def one_path():
    # 960 / 1.05 - 120 = 794.3 ps of room for 550 ps of demand, so the core's
    # round-0 share is about 433 ps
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


# ----------------------------------------------------------------------------
# Round 0, its harvest and the seed harvests
# ----------------------------------------------------------------------------

def harvested(work, core_slack, slice_miss):
    """Round 0 and a slow harvest with the core under its share and the slice over."""
    case = one_path()
    config = case.write(work)
    assert run("budget", "--config", config, "--work", work) == 0
    before = slow_shares(budget_of(work))

    core = before[DRIVER] - core_slack
    receiver = before[RECEIVER] + slice_miss
    assert core > CORE["slow"][0]
    case.results(work, {("core", "req_o"): {"slow": (core, CORE["slow"][1]), "fast": CORE["fast"]},
                        ("l2slice", "req_i"): {"slow": (receiver, SLICE["slow"][1]), "fast": SLICE["fast"]}})
    return case, config, before, core


def write_seeds(case, work, core_seeds):
    """One baseline harvest per slow max of the core output; return their folders.

    The fast corner is spread 30 ps across the seeds so that a guard taken
    from the wrong corner shows up as a held donor.
    """
    folders = []
    for index, core in enumerate(core_seeds):
        fast = 30.0 * index / max(1, len(core_seeds) - 1)
        slice_slow = SLICE_SEEDS[index % len(SLICE_SEEDS)]
        achieved = {("core", "req_o"): {"slow": (core, CORE["slow"][1]),
                                        "fast": (CORE["fast"][0] + fast, CORE["fast"][1])},
                    ("l2slice", "req_i"): {"slow": (slice_slow, SLICE["slow"][1]),
                                           "fast": (SLICE["fast"][0] + fast, SLICE["fast"][1])}}
        root = work / "seeds" / f"seed{index}"
        case.results(root, achieved)
        folders.append(root / "results")
    return folders


def seed_options(folders):
    return [item for folder in folders for item in ("--baseline-results", folder)]


def rebudget(work, core_slack, slice_miss, core_seeds=(), spread=SPREAD, guard=None):
    """Round 1 from a harvest and the given seeds; shares before and after, moves and the core's delay."""
    case, config, before, core = harvested(work, core_slack, slice_miss)
    folders = write_seeds(case, work, core_seeds)

    command = ["rebudget", "--config", config, "--work", work, "--round", 0, "--spread", spread]
    command += seed_options(folders)
    if guard is not None:
        command += ["--guard", guard]
    assert run(*command) == 0
    budget = budget_of(work, 1)
    return before, slow_shares(budget), budget["moves"], core


# ----------------------------------------------------------------------------
# Guard per segment
# ----------------------------------------------------------------------------

def test_seed_range_frees_the_donor(tmp_path):
    # The core has 31.7 ps of slack. Under the one guard of 45.4 ps it gives
    # nothing, but its own range of 7.9 ps across three seeds leaves 23.8 ps,
    # which covers the slice's 10.6 ps miss in one round.
    before, after, moves, core = rebudget(tmp_path / "spread", 31.7, 10.6)
    assert moves["guard"] == pytest.approx(SPREAD)
    assert moves["seeds"] == 0
    assert after == pytest.approx(before, abs=ROUNDING)

    before, after, moves, core = rebudget(tmp_path / "seeds", 31.7, 10.6, core_seeds=(398.0, 405.9, 401.2))
    assert moves["seeds"] == 3
    assert moves["guard"] == pytest.approx(SPREAD)
    assert after[RECEIVER] - before[RECEIVER] == pytest.approx(10.6, abs=ROUNDING)
    assert before[DRIVER] - after[DRIVER] == pytest.approx(10.6, abs=ROUNDING)
    assert after[DRIVER] - core >= 7.9 - ROUNDING
    assert moves["deficit"] == pytest.approx(0.0, abs=ROUNDING)


@pytest.mark.parametrize("core_seeds, growth", [
    ((402.0, 403.0, 404.0), 12.5),
    ((402.0, 402.0), 12.5),
    ((400.0, 408.0), 11.0),
])
def test_seed_range_has_a_floor(tmp_path, core_seeds, growth):
    # With 30 ps of slack against a 50 ps miss the donor offers half of its
    # slack above the guard, so a 2 ps range held at 5 ps gives 12.5 ps.
    before, after, moves, core = rebudget(tmp_path, 30.0, 50.0, core_seeds=core_seeds)
    assert after[RECEIVER] - before[RECEIVER] == pytest.approx(growth, abs=ROUNDING)
    assert before[DRIVER] - after[DRIVER] == pytest.approx(growth, abs=ROUNDING)
    assert after[DRIVER] - core >= 5.0 - ROUNDING


def test_untimed_segment_keeps_the_one_guard(tmp_path):
    # the second seed lacks the core output, so the core keeps 45.4 ps
    case, config, before, core = harvested(tmp_path, 31.7, 10.6)
    folders = write_seeds(case, tmp_path, (398.0, 405.9, 401.2))
    record = folders[1] / "core" / "slow.func.json"
    data = json.loads(record.read_text())
    del data["ports"]["req_o"]
    record.write_text(json.dumps(data, indent=1))

    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", 0, "--spread", SPREAD,
               *seed_options(folders)) == 0
    budget = budget_of(tmp_path, 1)
    assert budget["moves"]["seeds"] == 3
    assert slow_shares(budget) == pytest.approx(before, abs=ROUNDING)


# ----------------------------------------------------------------------------
# Seed count
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("count", [0, 2, 3, 4])
def test_seed_count_recorded(tmp_path, count):
    core_seeds = (398.0, 405.9, 401.2, 399.5)[:count]
    _, _, moves, _ = rebudget(tmp_path, 30.0, 50.0, core_seeds=core_seeds)
    assert moves["seeds"] == count


# ----------------------------------------------------------------------------
# Refused seeds
# ----------------------------------------------------------------------------

def snapshot(folder):
    return {str(path.relative_to(folder)): path.read_bytes() if path.is_file() else None
            for path in sorted(folder.rglob("*"))}


def refused(work, config, *extra):
    """Run a rebudget that must fail; return its message after checking that nothing was written."""
    program = shutil.which("anglerfish")
    assert program, "the anglerfish command is not installed"
    before = snapshot(work)
    result = subprocess.run([program, "rebudget", "--config", str(config), "--work", str(work), "--round", "0",
                             *[str(item) for item in extra]], capture_output=True, text=True, timeout=300)
    assert result.returncode == 2, f"exit {result.returncode}\n{result.stdout}\n{result.stderr}"
    assert "Traceback" not in result.stderr
    lines = result.stderr.strip().splitlines()
    assert len(lines) == 1 and lines[0].startswith("anglerfish: error: "), result.stderr
    assert snapshot(work) == before, "a refused run changed the work folder"
    assert not (work / "round1" / "budget.json").exists()
    return lines[0]


@pytest.fixture
def seeded(tmp_path):
    case, config, _, _ = harvested(tmp_path, 31.7, 10.6)
    return config, write_seeds(case, tmp_path, (398.0, 405.9, 401.2))


def test_one_seed_refused(tmp_path, seeded):
    config, folders = seeded
    refused(tmp_path, config, *seed_options(folders[:1]))


def test_seeds_with_guard_refused(tmp_path, seeded):
    config, folders = seeded
    message = refused(tmp_path, config, "--guard", 5.0, *seed_options(folders))
    assert "--guard" in message


def test_seed_without_a_master_refused(tmp_path, seeded):
    config, folders = seeded
    shutil.rmtree(folders[2] / "l2slice")
    message = refused(tmp_path, config, *seed_options(folders))
    assert "l2slice" in message


# ----------------------------------------------------------------------------
# Repeatability
# ----------------------------------------------------------------------------

def test_same_seeds_same_round(tmp_path):
    rounds = []
    for name in ("first", "second"):
        work = tmp_path / name
        rebudget(work, 31.7, 10.6, core_seeds=(398.0, 405.9, 401.2))
        rounds.append(snapshot(work / "round1"))
    assert rounds[0]["budget.json"] == rounds[1]["budget.json"]
    assert rounds[0] == rounds[1]
