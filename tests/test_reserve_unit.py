# ----------------------------------------------------------------------------
# test_reserve_unit.py : arithmetic of the setup reserve on one path
# ----------------------------------------------------------------------------

import pytest

from conftest import Case, budget_of, clock_port, port, run

CLOCK = "clk_core"
PATH  = "u_core0/req_o > u_slice0/req_i"
CORE  = "out:u_core0/req_o"
SLICE = "in:u_slice0/req_i"
ROUNDING = 0.06


def one_path(work, reserve=None, demand=250.0):
    """core0 to slice0 with the given slow demand on each side, 600 ps of slow room, in one mode."""
    case = Case({"func": {CLOCK: 859.0}})
    case.master("core", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_o": port("output", "register", (demand, 40.0), (125.0, 20.0))})
    case.master("l2slice", {"slow": 100.0, "fast": 60.0},
                {"clk": clock_port(), "req_i": port("input", "register", (demand, 5.0), (125.0, 2.0))})
    case.instance("u_core0", "core", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.instance("u_slice0", "l2slice", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], (180.0, 144.0), (90.0, 72.0))
    config = case.write(work)
    if reserve is not None:
        config.write_text(config.read_text().replace("derate ", f"setup_reserve = {reserve}\nderate "))
    return case, config


def slow_setup(budget):
    return budget["paths"][PATH]["modes"]["func"]["slow"]["setup"]


@pytest.mark.parametrize("reserve, kept", [(None, 0.0), (0.0, 0.0), (40.0, 40.0), (150.0, 100.0)])
def test_reserve_is_the_least_of_r_and_the_room_over_demand(tmp_path, reserve, kept):
    _, config = one_path(tmp_path, reserve)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    setup = slow_setup(budget)
    assert budget["setup_reserve"] == (reserve or 0.0)
    assert setup["room"] == pytest.approx(600.0, abs=ROUNDING)
    assert setup["reserve"] == pytest.approx(kept, abs=ROUNDING)
    # the rest of the room is split in proportion to the equal demands
    each = (600.0 - kept) / 2
    assert setup["shares"] == pytest.approx({CORE: each, SLICE: each}, abs=ROUNDING)
    assert setup["slack"] == pytest.approx(0.0, abs=ROUNDING)


def test_option_overrides_the_configuration(tmp_path):
    _, config = one_path(tmp_path, 40.0)
    assert run("budget", "--config", config, "--work", tmp_path, "--reserve", "10") == 0
    budget = budget_of(tmp_path)
    assert budget["setup_reserve"] == 10.0
    assert slow_setup(budget)["reserve"] == pytest.approx(10.0, abs=ROUNDING)


def test_negative_reserve_is_refused(tmp_path):
    _, config = one_path(tmp_path, -5.0)
    assert run("budget", "--config", config, "--work", tmp_path) == 2
    _, config = one_path(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path, "--reserve", "-5") == 2


def test_path_over_its_room_keeps_no_reserve(tmp_path):
    _, config = one_path(tmp_path, 40.0, demand=320.0)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    assert slow_setup(budget)["reserve"] == 0.0
    assert any(entry.get("path") == PATH for entry in budget["unmet"])


def test_rebudget_keeps_the_reserve_on_the_synthesized_demand(tmp_path):
    case, config = one_path(tmp_path, 40.0)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    # The core misses by 50 ps. On its achieved delay the path would keep
    # only 600 - 330 - 250 = 20 ps, but the reserve stays at 40 ps.
    case.results(tmp_path, {("core", "req_o"): {"slow": (330.0, 40.0), "fast": (165.0, 20.0)},
                            ("l2slice", "req_i"): {"slow": (250.0, 5.0), "fast": (125.0, 2.0)}})
    assert run("rebudget", "--config", config, "--work", tmp_path, "--round", "0") == 0
    setup = slow_setup(budget_of(tmp_path, 1))
    assert setup["reserve"] == pytest.approx(40.0, abs=ROUNDING)
    assert sum(setup["shares"].values()) <= setup["room"] - setup["reserve"] + ROUNDING
