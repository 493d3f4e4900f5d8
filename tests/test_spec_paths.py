# ----------------------------------------------------------------------------
# test_spec_paths.py : crossing paths, dropped ends and edge pairs
# ----------------------------------------------------------------------------

import re

import pytest

from conftest import SPEC, budget_of, cluster, run, sta

THROUGH_PATH = "u_core0/req_o > u_slice0/req_i > u_slice0/fwd_o > u_hub/fwd_i"


@pytest.fixture(scope="module")
def planned(tmp_path_factory):
    work = tmp_path_factory.mktemp("cluster")
    config = cluster().write(work)
    assert run("budget", "--config", config, "--work", work) == 0
    return work, budget_of(work)


def frame(budget, path, mode, corner="slow"):
    return budget["paths"][path]["modes"][mode][corner]


# ----------------------------------------------------------------------------
# Resets launched by top registers
# ----------------------------------------------------------------------------

def test_reset_paths(planned):
    work, budget = planned
    expected = {"u_uc_sync/QN > u_slice0/rst_ni": "l2slice", "u_uc_sync/QN > u_hub/rst_ni": "hub",
                "u_core_sync/QN > u_core0/rst_ni": "core"}
    for path, master in expected.items():
        assert path in budget["paths"], f"no crossing path {path}"
        entry = budget["paths"][path]
        assert entry["check"] == "recovery"
        assert sorted(entry["modes"]) == ["func", "half"]
        for mode in ("func", "half"):
            shares = frame(budget, path, mode)["setup"]["shares"]
            pin = path.split(" > ")[-1]
            assert set(shares) == {f"in:{pin}"}
            removal = frame(budget, path, mode, "fast")["hold"]["shares"]
            assert set(removal) == {f"in:{pin}"}

        # every mode of the master's reset pin has a recovery and a removal budget
        port = budget["ports"][master]["rst_ni"]
        assert sorted(port) == ["func", "half"]
        for mode in ("func", "half"):
            assert set(port[mode]) == {"setup", "hold"}
            text = (work / "round0" / "sdc" / f"{master}.{mode}.sdc").read_text()
            assert re.search(r"set_input_delay .* -max .*\[get_ports \{rst_ni\}\]", text)
            assert re.search(r"set_input_delay .* -min .*\[get_ports \{rst_ni\}\]", text)


# ----------------------------------------------------------------------------
# Ends held by a tie or by case analysis
# ----------------------------------------------------------------------------

def test_tied_and_case_ends_are_dropped_and_listed(planned):
    work, budget = planned
    dropped = budget["dropped"]
    tied = {entry["path"] for entry in dropped if entry["net"] == "tie_hi"}
    assert {"u_core0/hart_id_i", "u_slice0/slice_id_i"} <= {item.split(" > ")[-1] for item in tied}
    assert "hart_id_i" not in budget["ports"]["core"]
    assert "slice_id_i" not in budget["ports"]["l2slice"]

    # half_sel is held by the case of either mode, so its path to the core is listed in both
    held = [entry for entry in dropped if entry["net"] == "half_sel"]
    assert len(held) == 2
    assert {re.search(r"(func|half)", entry["why"]).group(1) for entry in held} == {"func", "half"}
    assert all(entry["path"].endswith("u_core0/uc_phase_i") for entry in held)
    case_path = held[0]["path"]
    assert not budget["paths"].get(case_path, {}).get("modes")

    # the divider path into the same pin stays, and binds its budget
    for mode in ("func", "half"):
        binding = budget["ports"]["core"]["uc_phase_i"][mode]["setup"]["path"]
        assert binding.startswith("u_div_reg/QN")
    for name in ("core", "l2slice"):
        for mode in ("func", "half"):
            text = (work / "round0" / "sdc" / f"{name}.{mode}.sdc").read_text()
            assert "hart_id_i" not in text and "slice_id_i" not in text


# ----------------------------------------------------------------------------
# Through arcs
# ----------------------------------------------------------------------------

def test_through_arc_gives_a_core_to_hub_path(planned):
    _, budget = planned
    assert THROUGH_PATH in budget["paths"]
    entry = budget["paths"][THROUGH_PATH]
    assert entry["launch"] == "u_core0/req_o" and entry["capture"] == "u_hub/fwd_i"
    assert entry["segments"] == ["out:u_core0/req_o", "net:req>u_slice0/req_i", "through:u_slice0/req_i>fwd_o",
                                 "net:fwd>u_hub/fwd_i", "in:u_hub/fwd_i"]
    for mode in ("func", "half"):
        slow = frame(budget, THROUGH_PATH, mode)
        assert slow["clocks"] == {"launch": "clk_core", "capture": "clk_uncore"}
        assert set(slow["setup"]["shares"]) == {"out:u_core0/req_o", "through:u_slice0/req_i>fwd_o",
                                                "in:u_hub/fwd_i"}
        assert budget["ports"]["l2slice"]["through:req_i>fwd_o"][mode]["setup"]["share"] >= 70.0


# ----------------------------------------------------------------------------
# Edge pairs in half mode
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("period", [500.0, 800.0])
def test_half_mode_edge_pairs(tmp_path, period):
    config = cluster(period).write(tmp_path)
    assert run("budget", "--config", config, "--work", tmp_path) == 0
    budget = budget_of(tmp_path)

    # core to uncore: the core launches at its odd edges, one core period before the uncore edge
    for path in ("u_core0/req_o > u_slice0/req_i", THROUGH_PATH):
        edges = frame(budget, path, "half")["edges"]
        assert edges == {"setup": period, "hold": 0.0, "launch": period, "capture": 2 * period}

    # uncore to core: the next core edge after the uncore edge
    edges = frame(budget, "u_slice0/rsp_o > u_core0/rsp_i", "half")["edges"]
    assert edges["setup"] == period and edges["hold"] == 0.0
    assert edges["capture"] - edges["launch"] == period

    # the same pairs as OpenSTA takes them
    report = sta(tmp_path, [f"read_verilog {SPEC / 'two_clocks.v'}", "link_design two_clocks",
                            f"create_clock -name clk_core -period {period} [get_ports clk_core]",
                            f"create_clock -name clk_uncore -period {2 * period} [get_ports clk_uncore]"] + [
        f"report_checks -path_delay {delay} -from {start} -to {end} -format full_clock"
        for start, end in (("u_core/CLK", "u_uncore/D"), ("u_uncore/CLK", "u_back/D")) for delay in ("max", "min")])
    found = [float(value) for value in re.findall(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock clk_\w+ \(rise edge\)",
                                                  report, re.MULTILINE)]
    assert len(found) == 8, report
    relations = [found[index + 1] - found[index] for index in range(0, 8, 2)]
    forward = frame(budget, "u_core0/req_o > u_slice0/req_i", "half")["edges"]
    backward = frame(budget, "u_slice0/rsp_o > u_core0/rsp_i", "half")["edges"]
    assert relations == [forward["setup"], forward["hold"], backward["setup"], backward["hold"]]

    # uncore to uncore keeps the divided period, and func is one period throughout
    assert frame(budget, "u_uc_sync/QN > u_hub/rst_ni", "half")["edges"]["setup"] == 2 * period
    for path in budget["paths"]:
        if budget["paths"][path]["modes"]:
            edges = frame(budget, path, "func")["edges"]
            assert edges["setup"] == period and edges["hold"] == 0.0
