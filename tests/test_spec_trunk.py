# ----------------------------------------------------------------------------
# test_spec_trunk.py : shared clock paths and case constants in the budget
# ----------------------------------------------------------------------------

import pytest

from conftest import EARLY, LATE, Case, budget_of, clock_port, cluster, port, run

CLOCK = "clk_core"
PERIOD = 1000.0
SETUP_UNCERTAINTY = 20.0
ROUNDING = 0.06

INSERTION = {"core": {"slow": 100.0, "fast": 60.0}, "l2slice": {"slow": 110.0, "fast": 66.0}}

# clock pins as ((slow early, late), (fast early, late))
PINS = {"u_core0": ((150.0, 160.0), (90.0, 96.0)),
        "u_slice0": ((140.0, 170.0), (84.0, 102.0)),
        "u_slice1": ((175.0, 185.0), (105.0, 111.0))}

TRUNK = {"func": {"slow": {"u_core0/clk u_slice0/clk": 120.0, "u_core0/clk u_slice1/clk": 300.0,
                           "port:cfg_i u_slice0/clk": 200.0},
                  "fast": {"u_core0/clk u_slice0/clk": 80.0}}}

TO_SLICE0 = "u_core0/req_o > u_slice0/req_i"
FROM_SLICE0 = "u_slice0/rsp_o > u_core0/rsp_i"
TO_SLICE1 = "u_core0/req1_o > u_slice1/req_i"
FROM_SLICE1 = "u_slice1/rsp_o > u_core0/rsp1_i"
LOOP = "u_core0/lb_o > u_core0/lb_i"
FROM_PORT = "port:cfg_i > u_slice0/cfg_i"


class PlannedCase(Case):
    """A case whose floorplan also carries shared clock paths and held nets."""

    def __init__(self, clocks):
        super().__init__(clocks)
        self.trunk = {}
        self.constants = {}

    def floorplan(self):
        data = super().floorplan()
        data["trunk"] = self.trunk
        for mode, held in self.constants.items():
            data["modes"][mode]["constants"] = dict(held)
        return data


def trunk_case(trunk=TRUNK):
    case = PlannedCase({"func": {CLOCK: PERIOD}})
    case.master("core", INSERTION["core"], {
        "clk": clock_port(),
        "req_o": port("output", "register", (300.0, 40.0), (150.0, 20.0)),
        "req1_o": port("output", "register", (280.0, 40.0), (140.0, 20.0)),
        "rsp_i": port("input", "register", (200.0, 10.0), (100.0, 5.0)),
        "rsp1_i": port("input", "register", (210.0, 10.0), (105.0, 5.0)),
        "lb_o": port("output", "register", (250.0, 40.0), (125.0, 20.0)),
        "lb_i": port("input", "register", (150.0, 10.0), (75.0, 5.0)),
    })
    case.master("l2slice", INSERTION["l2slice"], {
        "clk": clock_port(),
        "req_i": port("input", "register", (180.0, 10.0), (90.0, 5.0)),
        "rsp_o": port("output", "register", (260.0, 40.0), (130.0, 20.0)),
        "cfg_i": port("input", "register", (120.0, 10.0), (60.0, 5.0)),
    })
    case.instance("u_core0", "core", CLOCK, *PINS["u_core0"])
    case.instance("u_slice0", "l2slice", CLOCK, *PINS["u_slice0"])
    case.instance("u_slice1", "l2slice", CLOCK, *PINS["u_slice1"], orientation="MX")
    case.net("req", "u_core0/req_o", ["u_slice0/req_i"], (60.0, 48.0), (30.0, 24.0))
    case.net("rsp", "u_slice0/rsp_o", ["u_core0/rsp_i"], (70.0, 56.0), (35.0, 28.0))
    case.net("req1", "u_core0/req1_o", ["u_slice1/req_i"], (90.0, 72.0), (45.0, 36.0))
    case.net("rsp1", "u_slice1/rsp_o", ["u_core0/rsp1_i"], (50.0, 40.0), (25.0, 20.0))
    case.net("lb", "u_core0/lb_o", ["u_core0/lb_i"], (40.0, 32.0), (20.0, 16.0))
    case.net("cfg", "port:cfg_i", ["u_slice0/cfg_i"], (80.0, 64.0), (40.0, 32.0))
    case.trunk = trunk
    return case


@pytest.fixture(scope="module")
def planned(tmp_path_factory):
    work = tmp_path_factory.mktemp("trunk")
    config = trunk_case().write(work)
    assert run("budget", "--config", config, "--work", work) == 0
    return budget_of(work)


def frame(budget, path, corner="slow", mode="func"):
    return budget["paths"][path]["modes"][mode][corner]


# ----------------------------------------------------------------------------
# Pessimism returned on each pair of ends
# ----------------------------------------------------------------------------

# 0.10 times the least of the shared latency, the launch late and the capture early latency
PESSIMISM = {
    "to_slice0-slow": (TO_SLICE0, "slow", 0.10 * min(120.0, 160.0, 140.0)),
    "from_slice0-slow": (FROM_SLICE0, "slow", 0.10 * min(120.0, 170.0, 150.0)),
    "to_slice1-slow": (TO_SLICE1, "slow", 0.10 * min(300.0, 160.0, 175.0)),
    "from_slice1-slow": (FROM_SLICE1, "slow", 0.10 * min(300.0, 185.0, 150.0)),
    "loop-slow": (LOOP, "slow", 0.10 * min(160.0, 160.0, 150.0)),
    "port-slow": (FROM_PORT, "slow", 0.0),
    "to_slice0-fast": (TO_SLICE0, "fast", 0.10 * min(80.0, 96.0, 84.0)),
    "from_slice0-fast": (FROM_SLICE0, "fast", 0.10 * min(80.0, 102.0, 90.0)),
    "to_slice1-fast": (TO_SLICE1, "fast", 0.0),
    "from_slice1-fast": (FROM_SLICE1, "fast", 0.0),
    "loop-fast": (LOOP, "fast", 0.10 * min(96.0, 96.0, 90.0)),
    "port-fast": (FROM_PORT, "fast", 0.0),
}


@pytest.mark.parametrize("name", sorted(PESSIMISM))
def test_pessimism_of_each_pair(planned, name):
    path, corner, expected = PESSIMISM[name]
    assert PESSIMISM["to_slice0-slow"][2] == pytest.approx(12.0)
    assert PESSIMISM["to_slice1-slow"][2] == pytest.approx(16.0)
    assert PESSIMISM["from_slice1-slow"][2] == pytest.approx(15.0)
    assert frame(planned, path, corner)["crpr"] == pytest.approx(expected, abs=ROUNDING)


def test_pessimism_opens_the_setup_room(planned, tmp_path):
    # core0 to slice0 at the slow corner, with 100 and 110 ps of insertion
    #   room = (1000 + 0.95 * 250 - 1.05 * 260 + 12 - 20) / 1.05 - 60 = 850.95 ps
    # and without the shared entry the 12 ps is not returned (839.52 ps).
    room = (PERIOD + EARLY * (140.0 + 110.0) - LATE * (160.0 + 100.0) + 12.0 - SETUP_UNCERTAINTY) / LATE - 60.0
    assert room == pytest.approx(850.952, abs=0.001)
    entry = frame(planned, TO_SLICE0)
    assert entry["setup"]["room"] == pytest.approx(room, abs=ROUNDING)
    assert sum(entry["setup"]["shares"].values()) == pytest.approx(room, abs=0.15)

    # the same path with no entry for the pair
    bare = {"func": {"slow": {}, "fast": {}}}
    config = trunk_case(bare).write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    entry = frame(budget_of(tmp_path), TO_SLICE0)
    assert entry["crpr"] == 0.0
    assert entry["setup"]["room"] == pytest.approx(room - 12.0 / LATE, abs=ROUNDING)
    assert sum(entry["setup"]["shares"].values()) == pytest.approx(room - 12.0 / LATE, abs=0.15)


def test_pessimism_is_taken_out_of_the_hold_need(planned):
    # core0 to slice0 at the fast corner: Learly 90 + 60, Clate 102 + 66, P = 8, flight min 24
    need = (LATE * (102.0 + 66.0) - 8.0 + 10.0) / EARLY - (90.0 + 60.0) - 24.0
    assert frame(planned, TO_SLICE0, "fast")["hold"]["need"] == pytest.approx(need, abs=ROUNDING)


# ----------------------------------------------------------------------------
# Nets held by a mode's case analysis
# ----------------------------------------------------------------------------

DIVIDER = "u_div_reg/QN"


def held_cluster(constants):
    base = cluster()
    case = PlannedCase(base.clocks)
    case.__dict__.update({key: value for key, value in base.__dict__.items() if key not in ("trunk", "constants")})
    case.constants = constants
    return case


def test_constant_net_drops_its_paths_in_its_mode(tmp_path):
    config = held_cluster({"func": {"rsp": 0}, "half": {"uc_phase": 1}}).write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    dropped = budget["dropped"]

    # the divider path into uc_phase_i goes in half only
    divider = [path for path in budget["paths"] if path.startswith(DIVIDER) and path.endswith("u_core0/uc_phase_i")]
    assert len(divider) == 1
    divider = divider[0]
    assert [entry for entry in dropped if entry["path"] == divider] == [
        {"path": divider, "net": "uc_phase", "why": "case in half"}]
    assert sorted(budget["paths"][divider]["modes"]) == ["func"]
    assert budget["ports"]["core"]["uc_phase_i"]["func"]["setup"]["path"] == divider

    # the response goes in func only
    response = "u_slice0/rsp_o > u_core0/rsp_i"
    assert [entry for entry in dropped if entry["path"] == response] == [
        {"path": response, "net": "rsp", "why": "case in func"}]
    assert sorted(budget["paths"][response]["modes"]) == ["half"]
    assert sorted(budget["ports"]["l2slice"]["rsp_o"]) == ["half"]

    # a case port's net is listed the same way
    held = [entry for entry in dropped if entry["net"] == "half_sel"]
    assert sorted(entry["why"] for entry in held) == ["case in func", "case in half"]


def test_without_constants_every_mode_keeps_its_paths(tmp_path):
    config = held_cluster({}).write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)
    for path, entry in budget["paths"].items():
        if path.startswith(DIVIDER) or path == "u_slice0/rsp_o > u_core0/rsp_i":
            assert sorted(entry["modes"]) == ["func", "half"], path
    assert not [entry for entry in budget["dropped"] if entry["net"] in ("rsp", "uc_phase")]
