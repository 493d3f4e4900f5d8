# ----------------------------------------------------------------------------
# test_spec_surplus.py : surplus reserve of one-segment data paths
# ----------------------------------------------------------------------------

import pytest

from conftest import EARLY, LATE, Case, budget_of, clock_port, port, run

CLOCK    = "clk_core"
PERIOD   = 1000.0
FLIGHT   = 120.0
RESERVE  = 40.0
SETUP    = 20.0
CORNERS  = ("slow", "fast")
ROUNDING = 0.15

OUTPUT = "u_core0/done_o > port:done_o"
INPUT  = "port:cfg_i > u_slice0/cfg_i"
PAIR   = "u_core0/req_o > u_slice0/req_i"
RESET  = "port:rst_ni > u_core0/rst_ni"

# synthesized slow and fast max of each path
DEMAND = {OUTPUT: (300.0, 150.0), INPUT: (250.0, 125.0), PAIR: (550.0, 275.0), RESET: (40.0, 20.0)}

# clock latency plus insertion of a block end
CLOCKED = {"slow": 200.0, "fast": 120.0}


# ----------------------------------------------------------------------------
# Case and arithmetic
# ----------------------------------------------------------------------------

def chip(output_delay=0.0):
    case = Case({"func": {CLOCK: PERIOD}})
    case.master("core", {"slow": 100.0, "fast": 60.0}, {
        "clk": clock_port(),
        "req_o": port("output", "register", (300.0, 40.0), (150.0, 20.0)),
        "done_o": port("output", "register", (300.0, 40.0), (150.0, 20.0)),
        "rst_ni": port("input", "register", (40.0, 5.0), (20.0, 2.0), check="recovery"),
    })
    case.master("l2slice", {"slow": 100.0, "fast": 60.0}, {
        "clk": clock_port(),
        "req_i": port("input", "register", (250.0, 5.0), (125.0, 2.0)),
        "cfg_i": port("input", "register", (250.0, 5.0), (125.0, 2.0)),
    })
    case.instance("u_core0", "core", CLOCK, (100.0, 100.0), (60.0, 60.0))
    case.instance("u_slice0", "l2slice", CLOCK, (100.0, 100.0), (60.0, 60.0))

    flight = ((FLIGHT, 96.0), (FLIGHT / 2, 48.0))
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], *flight)
    case.net("done", "u_core0/done_o", ["port:done_o"], *flight)
    case.net("cfg", "port:cfg_i", ["u_slice0/cfg_i"], *flight)
    case.net("rst", "port:rst_ni", ["u_core0/rst_ni"], *flight)

    # The inputs carry a 200 ps min delay to keep hold padding out of the shares.
    case.io = {"port:done_o": {"func": {"clock": CLOCK, "max": output_delay, "min": 0.0, "reference": None}},
               "port:cfg_i": {"func": {"clock": CLOCK, "max": 0.0, "min": 200.0, "reference": None}},
               "port:rst_ni": {"func": {"clock": CLOCK, "max": 0.0, "min": 200.0, "reference": None}}}
    return case


def output_room(corner, output_delay=0.0):
    flight = FLIGHT if corner == "slow" else FLIGHT / 2
    return (PERIOD - LATE * CLOCKED[corner] - SETUP - output_delay) / LATE - flight


def input_room(corner):
    flight = FLIGHT if corner == "slow" else FLIGHT / 2
    return (PERIOD + EARLY * CLOCKED[corner] - SETUP) / LATE - flight


def kept(room, demand, part):
    surplus = max(0.0, room - demand)
    return min(surplus, max(RESERVE, part * surplus))


def setup_of(budget, path, corner):
    return budget["paths"][path]["modes"]["func"][corner]["setup"]


def demand(path, corner):
    return DEMAND[path][CORNERS.index(corner)]


def harvested(work, key=None, output_delay=0.0):
    """Round 0 and block results at demand; key is the TOML text of surplus_reserve."""
    case = chip(output_delay)
    config = case.write(work)
    anchor = "uncertainty = { setup = 20.0, hold = 10.0 }\n"
    extra = f"setup_reserve = {RESERVE}\n" + (f"surplus_reserve = {key}\n" if key is not None else "")
    config.write_text(config.read_text().replace(anchor, anchor + extra))
    assert run("budget", "--config", config, "--work", work) == 0
    case.results(work, {})
    return config


def rounds(work, key=None, option=None, output_delay=0.0):
    config = harvested(work, key, output_delay)
    command = ["rebudget", "--config", config, "--work", work, "--round", 0]
    if option is not None:
        command += ["--surplus-reserve", option]
    assert run(*command) == 0
    return config


def files_under(folder):
    return {str(path.relative_to(folder)): path.read_bytes() for path in sorted(folder.rglob("*")) if path.is_file()}


@pytest.fixture(scope="module")
def half(tmp_path_factory):
    work = tmp_path_factory.mktemp("half")
    rounds(work, option=0.5)
    return budget_of(work, 1)


# ----------------------------------------------------------------------------
# One budgeted segment
# ----------------------------------------------------------------------------

# 313.3 ps of slow surplus (half of it above R), 60.0 ps (half below R)
# and 8.6 ps (below R)
@pytest.mark.parametrize("output_delay, slow_reserve", [(0.0, 156.7), (266.0, 40.0), (320.0, 8.6)])
def test_output_path_keeps_half_its_surplus(tmp_path, output_delay, slow_reserve):
    rounds(tmp_path, option=0.5, output_delay=output_delay)
    budget = budget_of(tmp_path, 1)
    assert budget["surplus_reserve"] == 0.5

    for corner in CORNERS:
        setup = setup_of(budget, OUTPUT, corner)
        room = output_room(corner, output_delay)
        reserve = kept(room, demand(OUTPUT, corner), 0.5)
        assert setup["room"] == pytest.approx(room, abs=0.05), corner
        assert setup["reserve"] == pytest.approx(reserve, abs=0.1), corner
        assert setup["shares"]["out:u_core0/done_o"] == pytest.approx(room - reserve, abs=ROUNDING), corner
    assert setup_of(budget, OUTPUT, "slow")["reserve"] == pytest.approx(slow_reserve, abs=0.1)


def test_input_path_keeps_half_its_surplus(half):
    # 994.3 ps of slow room for 250 ps of demand keeps back 372.1 ps
    for corner in CORNERS:
        setup = setup_of(half, INPUT, corner)
        room = input_room(corner)
        reserve = kept(room, demand(INPUT, corner), 0.5)
        assert reserve > RESERVE
        assert setup["room"] == pytest.approx(room, abs=0.05), corner
        assert setup["reserve"] == pytest.approx(reserve, abs=0.1), corner
        assert setup["shares"]["in:u_slice0/cfg_i"] == pytest.approx(room - reserve, abs=ROUNDING), corner
    assert setup_of(half, INPUT, "slow")["reserve"] == pytest.approx(372.1, abs=0.1)


# ----------------------------------------------------------------------------
# Paths that keep R alone
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("path, check, segments", [(PAIR, "setup", 2), (RESET, "recovery", 1)])
def test_path_keeps_reserve_alone(half, path, check, segments):
    assert half["paths"][path]["check"] == check

    # half of each surplus is well above R, so any part taken shows
    for corner in CORNERS:
        setup = setup_of(half, path, corner)
        surplus = setup["room"] - demand(path, corner)
        assert len(setup["shares"]) == segments
        assert 0.5 * surplus > RESERVE + 50.0
        assert setup["reserve"] == pytest.approx(RESERVE, abs=0.05), (path, corner)
        assert sum(setup["shares"].values()) <= setup["room"] - RESERVE + ROUNDING, (path, corner)


@pytest.mark.parametrize("key, option", [(None, 0.0), ("0.0", None), ("0.5", 0.0)])
def test_no_part_keeps_old_reserve(tmp_path, key, option):
    rounds(tmp_path / "absent")
    rounds(tmp_path / "zero", key, option)
    absent = budget_of(tmp_path / "absent", 1)
    assert absent["surplus_reserve"] == 0.0

    for path in DEMAND:
        for corner in CORNERS:
            setup = setup_of(absent, path, corner)
            assert setup["reserve"] == pytest.approx(min(RESERVE, setup["room"] - demand(path, corner)), abs=0.1)
    assert files_under(tmp_path / "zero" / "round1") == files_under(tmp_path / "absent" / "round1")


# ----------------------------------------------------------------------------
# Round 0, configuration key and option
# ----------------------------------------------------------------------------

def test_round_zero_keeps_reserve_alone(tmp_path):
    rounds(tmp_path / "key", key="0.5")
    rounds(tmp_path / "option", key="0.5", option=0.3)

    first = budget_of(tmp_path / "key")
    assert first["surplus_reserve"] == 0.0
    for path in DEMAND:
        for corner in CORNERS:
            setup = setup_of(first, path, corner)
            assert setup["reserve"] == pytest.approx(min(RESERVE, setup["room"] - demand(path, corner)), abs=0.1)

    # 313.3 ps of slow surplus on the output path
    for folder, part, slow in (("key", 0.5, 156.7), ("option", 0.3, 94.0)):
        budget = budget_of(tmp_path / folder, 1)
        assert budget["surplus_reserve"] == part
        for corner in CORNERS:
            reserve = kept(output_room(corner), demand(OUTPUT, corner), part)
            assert setup_of(budget, OUTPUT, corner)["reserve"] == pytest.approx(reserve, abs=0.1), (folder, corner)
        assert setup_of(budget, OUTPUT, "slow")["reserve"] == pytest.approx(slow, abs=0.1)
        assert setup_of(budget, PAIR, "slow")["reserve"] == pytest.approx(RESERVE, abs=0.05)


# ----------------------------------------------------------------------------
# Refused parts
# ----------------------------------------------------------------------------

def refused(capsys, work, config, *extra):
    before = files_under(work)
    capsys.readouterr()
    status = run("rebudget", "--config", config, "--work", work, "--round", 0, *extra)
    assert status == 2
    lines = capsys.readouterr().err.strip().splitlines()
    assert len(lines) == 1 and lines[0].startswith("anglerfish: error: "), lines
    assert files_under(work) == before
    assert not (work / "round1").exists()
    return lines[0]


@pytest.mark.parametrize("key", ["1.0", "-0.1", "true", '"0.5"'])
def test_bad_key_refused(tmp_path, capsys, key):
    config = harvested(tmp_path)
    text = config.read_text().replace("setup_reserve = 40.0\n", f"setup_reserve = 40.0\nsurplus_reserve = {key}\n")
    config.write_text(text)
    assert "surplus_reserve" in refused(capsys, tmp_path, config)


@pytest.mark.parametrize("option", ["1", "-0.5", "nan"])
def test_bad_option_refused(tmp_path, capsys, option):
    config = harvested(tmp_path)
    assert "--surplus-reserve" in refused(capsys, tmp_path, config, "--surplus-reserve", option)


# ----------------------------------------------------------------------------
# Same inputs, same files
# ----------------------------------------------------------------------------

def test_surplus_reserve_is_repeatable(tmp_path):
    written = []
    for name in ("first", "second"):
        rounds(tmp_path / name, key="0.25", option=0.5)
        written.append({folder: files_under(tmp_path / name / folder) for folder in ("round0", "round1")})
    assert "budget.json" in written[0]["round1"]
    assert written[0] == written[1]
