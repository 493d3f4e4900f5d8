# ----------------------------------------------------------------------------
# test_reset_domains.py : partition registers against one-pin resets
# ----------------------------------------------------------------------------

import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "tb" / "chip" / "reset_domains.py"
CASES = ROOT / "tests" / "cases" / "reset_domains"
OLD_TOP = CASES / "cluster_r_1acef16.sv"
SMALL = CASES / "cluster_r_ports.sv"

needs_yosys = pytest.mark.skipif(shutil.which("yosys") is None, reason="yosys not on PATH")


def run(*options, env=None):
    start = time.time()
    result = subprocess.run([sys.executable, str(CHECK), *map(str, options)],
                            capture_output=True, text=True, timeout=600, env=env)
    result.seconds = time.time() - start
    return result


def violations(result):
    """(register, domain, pin, through) of every violation line."""
    name = r"(\S+(?: (?:read|write) port \d+)?)"
    pattern = re.compile(rf"^FAIL \S+\s+{name}\s+domain (\S+)\s+pin (\S+)\s+through {name}$",
                         re.M)
    return pattern.findall(result.stdout)


def ports(result):
    """(output, partners, pin, through) of every partner port violation."""
    pattern = re.compile(r"^FAIL \S+\s+(\S+)\s+drives (\S+)\s+pin (\S+)\s+through (\S+)$", re.M)
    return pattern.findall(result.stdout)


def sources(rtl, top):
    files = [rtl / "cluster_pkg.sv"]
    for folder in ("models", "core", "l2slice", "hub"):
        files += sorted((rtl / folder).glob("*.sv"))
    return files + [rtl / "top" / f"{top}.sv"]


def rtl_copy(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl, ignore=shutil.ignore_patterns("*.py"))
    return rtl


def unsynchronized(text):
    """The top with each synchronizer cleared by its own pin, as before the fix."""
    pattern = re.compile(
        r"always_ff @\(posedge (clk_\w+) or negedge div_rst_n\)\n"
        r"(\s+)if \(!div_rst_n\) (\w+) <= 2'b00;\n"
        r"\s+else\s+\3 <= \{\3\[0\], (rst_core_ni|rst_uncore_ni)\};")
    text, count = pattern.subn(
        lambda match: f"always_ff @(posedge {match[1]} or negedge {match[4]})\n"
                      f"{match[2]}if (!{match[4]}) {match[3]} <= 2'b00;\n"
                      f"{match[2]}else {match[3]} <= {{{match[3]}[0], 1'b1}};", text)
    assert count == 4
    return text


def assert_old_violations(found, top):
    """Only the reset registers of the present masters sample the other domain's pin."""
    count = 4 if top == "cluster_a2" else 1
    expected = [(f"u_core{index}.uc_run_q", "core", "rst_uncore_ni", "sync_uc_core_q")
                for index in range(count)]
    expected += [(f"u_slice{index}.core_run_q", "uncore", "rst_core_ni", "sync_core_uc_q")
                 for index in range(count)]
    assert found == expected


# Reset registers of the masters at bd9a4f7, each cleared by its reset input,
# in place of the present ones loaded from it. They keep the present names.
BD9A4F7 = {
    "core/core.sv": ("""\
  always_ff @(posedge clk) begin
    if (!rst_ni)         run_q <= 1'b0;
    else if (uc_phase_i) run_q <= 1'b1;
    if (!uc_rst_ni)      uc_run_q <= 1'b0;
    else if (uc_phase_i) uc_run_q <= 1'b1;
  end
""", """\
  always_ff @(posedge clk or negedge rst_ni)
    if (!rst_ni)         run_q <= 1'b0;
    else if (uc_phase_i) run_q <= 1'b1;

  always_ff @(posedge clk or negedge uc_rst_ni)
    if (!uc_rst_ni)      uc_run_q <= 1'b0;
    else if (uc_phase_i) uc_run_q <= 1'b1;
"""),
    "l2slice/l2slice.sv": ("""\
  always_ff @(posedge clk) begin
    run_q      <= rst_ni;
    core_run_q <= core_rst_ni;
  end
""", """\
  always_ff @(posedge clk or negedge rst_ni)
    if (!rst_ni) run_q <= 1'b0;
    else         run_q <= 1'b1;

  always_ff @(posedge clk or negedge core_rst_ni)
    if (!core_rst_ni) core_run_q <= 1'b0;
    else              core_run_q <= 1'b1;
"""),
    "hub/hub.sv": ("""\
  always_ff @(posedge clk)
    run_q <= rst_ni;
""", """\
  always_ff @(posedge clk or negedge rst_ni)
    if (!rst_ni) run_q <= 1'b0;
    else         run_q <= 1'b1;
"""),
}


def old_masters(rtl):
    for name, (present, old) in BD9A4F7.items():
        path = rtl / name
        text = path.read_text()
        assert text.count(present) == 1, name
        path.write_text(text.replace(present, old))


def assert_bd9a4f7_violations(found, top):
    registers = {name for name, _, _, _ in found}
    for index in range(4 if top == "cluster_a2" else 1):
        core, slice_ = f"u_core{index}", f"u_slice{index}"
        assert (f"{slice_}.home_pending_q", "uncore", "rst_core_ni", f"{core}.run_q") in found
        assert (f"{slice_}.discard_q", "uncore", "rst_core_ni", f"{slice_}.core_run_q") in found
        assert (f"{core}.u_bus.state_q", "core", "rst_uncore_ni", f"{core}.uc_run_q") in found

        # Each register cleared by the other domain holds itself through D only
        assert f"{core}.uc_run_q" not in registers
        assert f"{slice_}.core_run_q" not in registers
    assert ("u_hub.fwd_q write port 0", "uncore", "rst_core_ni", "u_slice0.core_run_q") in found

    # Every path starts at a register cleared by the reset pin's own
    # synchronizer. Those of the held pin stay at 1.
    own = {"rst_core_ni": r"u_core\d\.run_q|u_slice\d\.core_run_q",
           "rst_uncore_ni": r"u_core\d\.uc_run_q|u_slice\d\.run_q|u_hub\.run_q"}
    for _, _, pin, through in found:
        assert re.fullmatch(own[pin], through), through


# ----------------------------------------------------------------------------
# Current tree
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def current_r(tmp_path_factory):
    work = tmp_path_factory.mktemp("current_r")
    return run("--top", "cluster_r", "--work", work), work / "cluster_r.json"


@needs_yosys
def test_current_cluster_r_passes(current_r):
    result, _ = current_r
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS cluster_r: 0 violations" in result.stdout
    assert re.search(r"registers and 0 in \d+ partition outputs \(1 core, 1 l2slice, 1 hub\)",
                     result.stdout)
    assert "1 passed, 0 failed" in result.stdout


@needs_yosys
def test_current_cluster_r_netlist_passes_from_json(current_r):
    _, netlist = current_r
    result = run("--top", "cluster_r", "--json", netlist)
    assert result.returncode == 0, result.stdout + result.stderr


# cluster_a2 runs, deselected with -k "not a2"

@needs_yosys
def test_a2_current_passes(tmp_path):
    result = run("--top", "cluster_a2", "--work", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS cluster_a2: 0 violations" in result.stdout
    assert "(4 core, 4 l2slice, 1 hub)" in result.stdout
    assert result.seconds < 60


@needs_yosys
def test_a2_masters_of_bd9a4f7_fail(tmp_path):
    rtl = rtl_copy(tmp_path)
    old_masters(rtl)
    result = run("--top", "cluster_a2", "--rtl", rtl, "--work", tmp_path / "work")
    assert result.returncode == 1, result.stdout + result.stderr
    assert_bd9a4f7_violations(violations(result), "cluster_a2")
    assert result.seconds < 60


@needs_yosys
def test_a2_unsynchronized_top_fails(tmp_path):
    rtl = rtl_copy(tmp_path)
    top = rtl / "top" / "cluster_a2.sv"
    top.write_text(unsynchronized(top.read_text()))
    result = run("--top", "cluster_a2", "--rtl", rtl, "--work", tmp_path / "work")
    assert result.returncode == 1, result.stdout + result.stderr
    assert_old_violations(violations(result), "cluster_a2")
    assert result.seconds < 60


# ----------------------------------------------------------------------------
# Masters of bd9a4f7
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def bd9a4f7_r(tmp_path_factory):
    work = tmp_path_factory.mktemp("bd9a4f7_r")
    rtl = rtl_copy(work)
    old_masters(rtl)
    return run("--top", "cluster_r", "--rtl", rtl, "--work", work), work / "cluster_r.json"


@needs_yosys
def test_masters_of_bd9a4f7_fail(bd9a4f7_r):
    result, _ = bd9a4f7_r
    assert result.returncode == 1, result.stdout + result.stderr
    found = violations(result)
    assert_bd9a4f7_violations(found, "cluster_r")
    assert ("u_core0.wb_data", "core", "rst_uncore_ni", "u_hub.run_q") in found
    assert re.search(rf"^FAIL cluster_r: {len(found)} violations", result.stdout, re.M)


# ----------------------------------------------------------------------------
# Tops from before the fix
# ----------------------------------------------------------------------------

@needs_yosys
def test_top_of_1acef16_fails(tmp_path):
    files = sources(ROOT / "rtl", "cluster_r")[:-1] + [OLD_TOP]
    result = run("--top", "cluster_r", "--files", *files, "--work", tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    found = violations(result)
    assert_old_violations(found, "cluster_r")
    assert re.search(rf"^FAIL cluster_r: {len(found)} violations", result.stdout, re.M)


@needs_yosys
def test_current_top_rewritten_to_unsynchronized_fails(tmp_path):
    rtl = rtl_copy(tmp_path)
    top = rtl / "top" / "cluster_r.sv"
    top.write_text(unsynchronized(top.read_text()))
    result = run("--top", "cluster_r", "--rtl", rtl, "--work", tmp_path / "work")
    assert result.returncode == 1, result.stdout + result.stderr
    assert_old_violations(violations(result), "cluster_r")


# ----------------------------------------------------------------------------
# Planted nets inside the slice and the core
# ----------------------------------------------------------------------------

PLANTS = {
    # The port straight into D
    "data": """\
  logic probe_seen_q;

  always_ff @(posedge clk)
    probe_seen_q <= probe_ni;
""",
    # The port clears probe_q, which another register samples
    "clear": """\
  logic probe_q, probe_seen_q;

  always_ff @(posedge clk or negedge probe_ni)
    if (!probe_ni) probe_q <= 1'b0;
    else           probe_q <= 1'b1;

  always_ff @(posedge clk)
    probe_seen_q <= probe_q;
""",
    # The port presets probe_q, active high
    "set": """\
  logic probe_q, probe_seen_q;

  always_ff @(posedge clk or posedge probe_ni)
    if (probe_ni) probe_q <= 1'b1;
    else          probe_q <= 1'b0;

  always_ff @(posedge clk)
    probe_seen_q <= probe_q;
""",
    # The port addresses an array read
    "read": """\
  logic probe_mem [2];
  logic probe_seen_q;

  always_ff @(posedge clk)
    probe_mem[in_addr_i[0]] <= in_wdata_i[0];

  always_ff @(posedge clk)
    probe_seen_q <= probe_mem[probe_ni];
""",
    # The port addresses an array write
    "write": """\
  logic probe_mem [2];
  logic probe_seen_q;

  always_ff @(posedge clk)
    probe_mem[probe_ni] <= in_wdata_i[0];

  always_ff @(posedge clk)
    probe_seen_q <= probe_mem[in_addr_i[0]];
""",
}

# Port list, body and instance text that each probe follows
ANCHORS = {
    "l2slice": ("l2slice/l2slice.sv",
                "  input  logic         core_rst_ni,\n",
                "  assign chip_run = rst_ni | core_rst_ni;\n",
                "    .core_rst_ni     (core_rst_uc_n),\n"),
    "core":    ("core/core.sv",
                "  input  logic         uc_rst_ni,\n",
                "    else if (uc_phase_i) uc_run_q <= 1'b1;\n  end\n",
                "    .uc_rst_ni   (uncore_rst_core_n),\n"),
}


def plant(rtl, probe, use, master="l2slice"):
    """A register of `master` fed by a new port probe_ni, wired in the top to `probe`."""
    name, port, anchor, connection = ANCHORS[master]
    master_file = rtl / name
    text = master_file.read_text()
    assert port in text and anchor in text
    text = text.replace(port, port + "  input  logic         probe_ni,\n"
                                     "  output logic         probe_o,\n", 1)
    body = PLANTS[use]

    # The register needs a load, or opt_clean removes it
    body += "\n  assign probe_o = probe_seen_q;\n"
    master_file.write_text(text.replace(anchor, anchor + "\n" + body, 1))

    top_file = rtl / "top" / "cluster_r.sv"
    text = top_file.read_text()
    output = "  output logic         uc_phase_o,\n"
    assert output in text and connection in text
    text = text.replace(output, output + "  output logic         probe_o,\n", 1)
    text = text.replace(connection, connection + f"    .probe_ni        ({probe}),\n"
                                                 "    .probe_o         (probe_o),\n", 1)
    top_file.write_text(text)


def planted(tmp_path, probe, use, master="l2slice"):
    rtl = rtl_copy(tmp_path)
    plant(rtl, probe, use, master)
    return run("--top", "cluster_r", "--rtl", rtl, "--work", tmp_path / "work")


@needs_yosys
@pytest.mark.parametrize("probe, use, register, through", [
    ("rst_core_ni",                        "data",  "probe_seen_q",           "rst_core_ni"),
    ("rst_core_ni & half_sel",             "data",  "probe_seen_q",           "rst_core_ni"),
    ("rst_uncore_ni ? rst_core_ni : 1'b1", "data",  "probe_seen_q",           "rst_core_ni"),
    ("rst_core_ni",                        "clear", "probe_seen_q",           "u_slice0.probe_q"),
    ("rst_core_ni & rst_uncore_ni",        "clear", "probe_seen_q",           "u_slice0.probe_q"),
    ("rst_core_ni",                        "read",  "probe_seen_q",           "rst_core_ni"),
    ("rst_core_ni",                        "write", "probe_mem write port 0", "rst_core_ni"),
    ("core_rst_uc_n",                      "clear", "probe_seen_q",           "u_slice0.probe_q"),
    ("uncore_rst_n & core_rst_uc_n",       "clear", "probe_seen_q",           "u_slice0.probe_q"),
    ("~core_rst_uc_n",                     "set",   "probe_seen_q",           "u_slice0.probe_q"),
])
def test_slice_register_on_the_core_pin_fails(tmp_path, probe, use, register, through):
    result = planted(tmp_path, probe, use)
    assert result.returncode == 1, result.stdout + result.stderr
    assert violations(result) == [(f"u_slice0.{register}", "uncore", "rst_core_ni", through)]


@needs_yosys
@pytest.mark.parametrize("probe, use", [
    ("rst_core_ni | rst_uncore_ni",          "clear"),
    ("rst_core_ni | rst_uncore_ni",          "data"),
    ("~(~rst_core_ni & ~rst_uncore_ni)",     "clear"),
    ("rst_uncore_ni ? 1'b1 : rst_core_ni",   "data"),
    ("core_rst_uc_n",                        "data"),
    ("core_rst_uc_n",                        "read"),
    ("core_rst_uc_n",                        "write"),
    ("rst_uncore_ni",                        "clear"),
    ("uncore_rst_n",                         "clear"),
    ("uncore_rst_n | core_rst_uc_n",         "clear"),
    ("div_rst_n",                            "clear"),
    ("~div_rst_n",                           "set"),
])
def test_slice_register_off_the_core_pin_passes(tmp_path, probe, use):
    result = planted(tmp_path, probe, use)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS cluster_r: 0 violations" in result.stdout


# In the core, rst_ni is core_rst_n and uc_rst_ni is uncore_rst_core_n

@needs_yosys
@pytest.mark.parametrize("probe, use, through", [
    ("rst_uncore_ni",                    "data",  "rst_uncore_ni"),
    ("uncore_rst_core_n",                "clear", "u_core0.probe_q"),
    ("core_rst_n & uncore_rst_core_n",   "clear", "u_core0.probe_q"),
])
def test_core_register_on_the_uncore_pin_fails(tmp_path, probe, use, through):
    result = planted(tmp_path, probe, use, "core")
    assert result.returncode == 1, result.stdout + result.stderr
    assert violations(result) == [("u_core0.probe_seen_q", "core", "rst_uncore_ni", through)]


@needs_yosys
@pytest.mark.parametrize("probe, use", [
    ("uncore_rst_core_n",                "data"),
    ("core_rst_n",                       "clear"),
    ("core_rst_n | uncore_rst_core_n",   "clear"),
    ("div_rst_n",                        "clear"),
])
def test_core_register_off_the_uncore_pin_passes(tmp_path, probe, use):
    result = planted(tmp_path, probe, use, "core")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS cluster_r: 0 violations" in result.stdout


# ----------------------------------------------------------------------------
# Netlists with other register and memory types
# ----------------------------------------------------------------------------

def edited(built, tmp_path, edit):
    _, netlist = built
    data = json.loads(netlist.read_text())
    edit(data["modules"]["cluster_r"])
    path = tmp_path / "cluster_r.json"
    path.write_text(json.dumps(data))
    return run("--top", "cluster_r", "--json", path)


def first(module, kind):
    return next(cell for cell in module["cells"].values() if cell["type"] == kind)


def retyped(cell, kind, enabled=True):
    """The $aldff `cell` rewritten as a register of type `kind` that resets alike."""
    ports, parameters = cell["connections"], cell["parameters"]
    load, value = ports.pop("ALOAD"), ports.pop("AD")
    polarity = parameters.pop("ALOAD_POLARITY")
    idle = str(1 - int(polarity, 2))
    reset = "".join(reversed(value))
    if kind in ("$adff", "$adffe"):
        ports["ARST"] = load
        parameters.update(ARST_POLARITY=polarity, ARST_VALUE=reset)
    elif kind in ("$dffsr", "$dffsre"):
        ports["SET"] = [load[0] if bit == "1" else idle for bit in value]
        ports["CLR"] = [load[0] if bit == "0" else idle for bit in value]
        parameters.update(SET_POLARITY=polarity, CLR_POLARITY=polarity)
    elif kind.startswith("$sdff"):
        ports["SRST"] = load
        parameters.update(SRST_POLARITY=polarity, SRST_VALUE=reset)

    # Enable active low
    if kind.endswith("e"):
        ports["EN"] = ["0" if enabled else "1"]
        parameters["EN_POLARITY"] = "0"
    cell["type"] = kind


# The same violations with every $aldff rewritten as another register with an
# asynchronous reset, or with the top registers rewritten as registers without
# one. Their clear is inactive in a reset of one pin.
@needs_yosys
@pytest.mark.parametrize("kind, cells", [
    ("$adff",   "every"),
    ("$adffe",  "every"),
    ("$dffsr",  "every"),
    ("$dffsre", "every"),
    ("$dff",    "top"),
    ("$dffe",   "top"),
    ("$sdff",   "top"),
    ("$sdffe",  "top"),
    ("$sdffce", "top"),
])
def test_bd9a4f7_reset_registers_of_other_types(bd9a4f7_r, tmp_path, kind, cells):
    def edit(module):
        for name, cell in module["cells"].items():
            if cell["type"] == "$aldff" and (cells == "every" or not name.startswith("$flatten")):
                retyped(cell, kind)
    result = edited(bd9a4f7_r, tmp_path, edit)
    assert result.returncode == 1, result.stdout + result.stderr
    assert violations(result) == violations(bd9a4f7_r[0])


# A synchronizer that is never loaded keeps an unknown value, so the slice
# and hub reset registers are no longer held in a core reset
@needs_yosys
@pytest.mark.parametrize("kind", ["$dffe", "$sdffce", "$dffsre"])
def test_bd9a4f7_synchronizers_never_enabled(bd9a4f7_r, tmp_path, kind):
    def edit(module):
        for name, cell in module["cells"].items():
            if cell["type"] == "$aldff" and not name.startswith("$flatten"):
                retyped(cell, kind, enabled=False)
    result = edited(bd9a4f7_r, tmp_path, edit)
    assert result.returncode == 1, result.stdout + result.stderr
    through = {through for _, _, pin, through in violations(result) if pin == "rst_core_ni"}
    assert {"u_slice0.run_q", "u_hub.run_q"} <= through


@needs_yosys
@pytest.mark.parametrize("reset, found", [
    ("0",             []),
    ("core_rst_uc_n", [("u_slice0.mb_ctl.rd_out", "uncore", "rst_core_ni",
                        "u_slice0.mb_ctl.mem read port 0")]),
])
def test_clocked_read_port_with_a_reset(current_r, tmp_path, reset, found):
    """The read port of the slice's mb_ctl array made clocked, with its reset on `reset`."""
    def edit(module):
        memory = next(cell for cell in module["cells"].values()
                      if cell["parameters"].get("MEMID") == "\\u_slice0.mb_ctl.mem")
        bit = module["netnames"][reset]["bits"][0] if reset in module["netnames"] else reset
        memory["parameters"]["RD_CLK_ENABLE"] = "1"
        memory["connections"]["RD_CLK"] = memory["connections"]["WR_CLK"]
        memory["connections"]["RD_ARST"] = [bit]
    result = edited(current_r, tmp_path, edit)
    assert result.returncode == (1 if found else 0), result.stdout + result.stderr
    assert violations(result) == found


# ----------------------------------------------------------------------------
# Partner ports
# ----------------------------------------------------------------------------

def masters_of_5f50e5e(top):
    files = sources(ROOT / "rtl", top)
    for index, path in enumerate(files):
        if path.name in ("core.sv", "l2slice.sv", "hub.sv"):
            files[index] = CASES / f"{path.stem}_5f50e5e.sv"
    return files


@pytest.fixture(scope="module")
def masters_5f50e5e_r(tmp_path_factory):
    work = tmp_path_factory.mktemp("masters_5f50e5e_r")
    return run("--top", "cluster_r", "--files", *masters_of_5f50e5e("cluster_r"), "--work", work)


# Every master gated its partner ports with the AND of reset pin and register
@needs_yosys
def test_masters_of_5f50e5e_fail(masters_5f50e5e_r):
    result = masters_5f50e5e_r
    assert result.returncode == 1, result.stdout + result.stderr
    assert violations(result) == []
    found = ports(result)
    assert ("u_core0.req_valid_o", "u_slice0", "rst_core_ni", "sync_core_q") in found
    assert ("u_core0.req_valid_o", "u_slice0", "rst_uncore_ni", "sync_uc_core_q") in found
    assert ("u_slice0.fwd_valid_o", "u_hub", "rst_core_ni", "sync_core_uc_q") in found
    assert ("u_hub.fwd_ready_o", "u_slice0", "rst_uncore_ni", "sync_uncore_q") in found
    assert ("u_hub.sb_irq_o", "u_core0", "rst_uncore_ni", "sync_uncore_q") in found
    assert not any(name.startswith("u_hub.mem_req_") or name.startswith("u_hub.io_req_")
                   for name, _, _, _ in found)
    assert re.search(rf"^FAIL cluster_r: 0 violations in \d+ partition registers and "
                     rf"{len(found)} in ", result.stdout, re.M)
    assert "0 passed, 1 failed" in result.stdout


@needs_yosys
def test_a2_masters_of_5f50e5e_fail(tmp_path):
    files = masters_of_5f50e5e("cluster_a2")
    result = run("--top", "cluster_a2", "--files", *files, "--work", tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    found = {(name, partners, pin) for name, partners, pin, _ in ports(result)}
    for index in range(4):
        for pin in ("rst_core_ni", "rst_uncore_ni"):
            assert (f"u_core{index}.req_valid_o", f"u_slice{index}", pin) in found
    assert result.seconds < 60


# The slice gates toward its core with chip_run, which a reset of one pin
# cannot move, and the hub gates its chip port requests with its pin
@needs_yosys
@pytest.mark.parametrize("name, present, edit, found", [
    ("l2slice/l2slice.sv",
     "assign chip_run = rst_ni | core_rst_ni;",
     "assign chip_run = rst_ni & core_rst_ni;",
     [("u_slice0.fwd_valid_o", "u_hub", "rst_core_ni", "sync_core_uc_q"),
      ("u_slice0.fwd_valid_o", "u_hub", "rst_uncore_ni", "sync_uncore_q"),
      ("u_slice0.req_ready_o", "u_core0", "rst_core_ni", "sync_core_uc_q"),
      ("u_slice0.req_ready_o", "u_core0", "rst_uncore_ni", "sync_uncore_q"),
      ("u_slice0.rsp_valid_o", "u_core0", "rst_core_ni", "sync_core_uc_q"),
      ("u_slice0.rsp_valid_o", "u_core0", "rst_uncore_ni", "sync_uncore_q")]),
    ("hub/hub.sv",
     "assign in_valid_o[j]             = run_q &",
     "assign in_valid_o[j]             = rst_ni & run_q &",
     [("u_hub.in_valid_o", "u_slice0", "rst_uncore_ni", "sync_uncore_q")]),
])
def test_present_gates_with_a_pin_toward_a_partner_fail(tmp_path, name, present, edit, found):
    rtl = rtl_copy(tmp_path)
    path = rtl / name
    text = path.read_text()
    assert text.count(present) == 1
    path.write_text(text.replace(present, edit))
    result = run("--top", "cluster_r", "--rtl", rtl, "--work", tmp_path / "work")
    assert result.returncode == 1, result.stdout + result.stderr
    assert violations(result) == []
    assert ports(result) == found


def small(tmp_path, present, edit):
    text = SMALL.read_text()
    if present:
        assert text.count(present) == 1
        text = text.replace(present, edit)
    path = tmp_path / SMALL.name
    path.write_text(text)
    return run("--top", "cluster_r", "--files", path, "--work", tmp_path)


REQ_VALID = "assign req_valid_o = run_q & uc_run_q & want_q;"
CHIP_RUN = "assign chip_run    = rst_ni | core_rst_ni;"


@needs_yosys
@pytest.mark.parametrize("present, edit, found", [
    # Core output from its reset input, on through the slice into the hub
    (REQ_VALID, "assign req_valid_o = rst_ni & uc_run_q & want_q;",
     [("u_core0.req_valid_o", "u_slice0", "rst_core_ni", "sync_core_q"),
      ("u_slice0.fwd_valid_o", "u_hub", "rst_core_ni", "sync_core_q")]),
    (REQ_VALID, "assign req_valid_o = run_q & uc_rst_ni & want_q;",
     [("u_core0.req_valid_o", "u_slice0", "rst_uncore_ni", "sync_uc_core_q"),
      ("u_slice0.fwd_valid_o", "u_hub", "rst_uncore_ni", "sync_uc_core_q")]),
    (REQ_VALID, "assign req_valid_o = rst_ni & uc_rst_ni & want_q;",
     [("u_core0.req_valid_o", "u_slice0", "rst_core_ni", "sync_core_q"),
      ("u_core0.req_valid_o", "u_slice0", "rst_uncore_ni", "sync_uc_core_q"),
      ("u_slice0.fwd_valid_o", "u_hub", "rst_core_ni", "sync_core_q"),
      ("u_slice0.fwd_valid_o", "u_hub", "rst_uncore_ni", "sync_uc_core_q")]),
    (CHIP_RUN, "assign chip_run    = rst_ni & core_rst_ni;",
     [("u_slice0.rsp_valid_o", "u_core0", "rst_core_ni", "sync_core_uc_q"),
      ("u_slice0.rsp_valid_o", "u_core0", "rst_uncore_ni", "sync_uncore_q")]),
    ("assign fwd_ready_o     = run_q & ~busy_q;", "assign fwd_ready_o     = rst_ni & ~busy_q;",
     [("u_hub.fwd_ready_o", "u_slice0", "rst_uncore_ni", "sync_uncore_q"),
      ("u_slice0.req_ready_o", "u_core0", "rst_uncore_ni", "sync_uncore_q")]),
])
def test_small_port_gate_fails(tmp_path, present, edit, found):
    result = small(tmp_path, present, edit)
    assert result.returncode == 1, result.stdout + result.stderr
    assert violations(result) == []
    assert ports(result) == found
    assert "0 passed, 1 failed" in result.stdout


@needs_yosys
@pytest.mark.parametrize("present, edit", [
    # As written, every partner port taken from reset registers
    (None, None),
    # Into a chip port only
    ("assign status_o    = run_q & want_q;", "assign status_o    = rst_ni & want_q;"),
    ("assign status_o    = run_q & want_q;", "assign status_o    = rst_ni & uc_rst_ni & want_q;"),
    # OR of both pins, one of which stays high
    (REQ_VALID, "assign req_valid_o = (rst_ni | uc_rst_ni) & want_q;"),
    (CHIP_RUN, "assign chip_run    = ~(~rst_ni & ~core_rst_ni);"),
    # A register loaded from both pins
    ("    run_q    <= rst_ni;", "    run_q    <= rst_ni & uc_rst_ni;"),
])
def test_small_port_gate_passes(tmp_path, present, edit):
    result = small(tmp_path, present, edit)
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"^PASS cluster_r: 0 violations in \d+ partition registers and 0 in 7 "
                     r"partition outputs", result.stdout, re.M)


# ----------------------------------------------------------------------------
# Checks that cannot run
# ----------------------------------------------------------------------------

def assert_cannot_run(result, message):
    assert result.returncode >= 2, result.stdout + result.stderr
    assert message in result.stderr
    assert "PASS" not in result.stdout


def test_missing_source_file(tmp_path):
    files = sources(ROOT / "rtl", "cluster_r")
    files[-1] = tmp_path / "cluster_r.sv"
    assert_cannot_run(run("--top", "cluster_r", "--files", *files, "--work", tmp_path),
                      f"{tmp_path / 'cluster_r.sv'} not found")


def test_missing_source_folder(tmp_path):
    rtl = rtl_copy(tmp_path)
    shutil.rmtree(rtl / "hub")
    assert_cannot_run(run("--top", "cluster_r", "--rtl", rtl, "--work", tmp_path / "work"),
                      f"no sources in {rtl / 'hub'}")


def test_missing_yosys(tmp_path):
    env = dict(os.environ, PATH=str(tmp_path))
    assert_cannot_run(run("--top", "cluster_r", "--work", tmp_path, env=env),
                      "yosys not found on PATH")


@needs_yosys
def test_yosys_error(tmp_path):
    rtl = rtl_copy(tmp_path)
    top = rtl / "top" / "cluster_r.sv"
    top.write_text(top.read_text().replace("endmodule", "endmodul"))
    assert_cannot_run(run("--top", "cluster_r", "--rtl", rtl, "--work", tmp_path / "work"),
                      "yosys failed on cluster_r")


def test_json_takes_one_top(tmp_path):
    result = run("--json", tmp_path / "cluster_r.json")
    assert result.returncode == 2
    assert "take exactly one --top" in result.stderr


# Netlists edited from the current cluster_r

@needs_yosys
@pytest.mark.parametrize("kind", ["$frobnicate", "$_AND_", "core", "$anyseq"])
def test_unknown_cell_type(current_r, tmp_path, kind):
    def edit(module):
        first(module, "$and")["type"] = kind
    assert_cannot_run(edited(current_r, tmp_path, edit), f"of unknown type {kind}")


@needs_yosys
def test_cell_without_connections(current_r, tmp_path):
    def edit(module):
        del first(module, "$aldff")["connections"]
    assert_cannot_run(edited(current_r, tmp_path, edit), "has no connections")


@needs_yosys
def test_register_without_a_polarity(current_r, tmp_path):
    def edit(module):
        del first(module, "$aldff")["parameters"]["ALOAD_POLARITY"]
    assert_cannot_run(edited(current_r, tmp_path, edit),
                      "parameter ALOAD_POLARITY of $aldff missing")


@needs_yosys
@pytest.mark.parametrize("port", ["D", "Q"])
def test_register_with_a_port_missing(current_r, tmp_path, port):
    def edit(module):
        del first(module, "$dff")["connections"][port]
    assert_cannot_run(edited(current_r, tmp_path, edit), f"port {port} of $dff missing")


@needs_yosys
def test_parameter_not_a_number(current_r, tmp_path):
    def edit(module):
        first(module, "$mux")["parameters"]["WIDTH"] = "1x"
    assert_cannot_run(edited(current_r, tmp_path, edit), "parameter WIDTH")


@needs_yosys
def test_malformed_cell(current_r, tmp_path):
    def edit(module):
        first(module, "$pmux")["connections"]["S"] = 7
    result = edited(current_r, tmp_path, edit)
    assert result.returncode >= 2
    assert "PASS" not in result.stdout


@needs_yosys
def test_empty_design(current_r, tmp_path):
    def edit(module):
        module["cells"] = {}
    assert_cannot_run(edited(current_r, tmp_path, edit), "cluster_r: empty design")


@needs_yosys
def test_no_registers(current_r, tmp_path):
    def edit(module):
        module["cells"] = {name: cell for name, cell in module["cells"].items()
                           if cell["type"] not in ("$dff", "$aldff", "$mem_v2")}
    assert_cannot_run(edited(current_r, tmp_path, edit), "no registers")


@needs_yosys
def test_no_partition_instances(current_r, tmp_path):
    def edit(module):
        module["cells"] = {name: cell for name, cell in module["cells"].items()
                           if cell["type"] != "$scopeinfo"}
    assert_cannot_run(edited(current_r, tmp_path, edit), "no partition instances")


@needs_yosys
@pytest.mark.parametrize("pin", ["rst_core_ni", "rst_uncore_ni"])
def test_no_reset_pin(current_r, tmp_path, pin):
    def edit(module):
        del module["ports"][pin]
    assert_cannot_run(edited(current_r, tmp_path, edit), f"reset pin {pin} not found")


def test_unreadable_json(tmp_path):
    path = tmp_path / "cluster_r.json"
    path.write_text("{")
    assert_cannot_run(run("--top", "cluster_r", "--json", path), str(path))


def test_missing_top_module(tmp_path):
    path = tmp_path / "cluster_r.json"
    path.write_text(json.dumps({"modules": {"cluster_a2": {}}}))
    assert_cannot_run(run("--top", "cluster_r", "--json", path), "module cluster_r not found")


@needs_yosys
def test_netlist_without_port_directions(current_r, tmp_path):
    def edit(module):
        for net in module["netnames"].values():
            net["attributes"].pop("port_direction", None)
    assert_cannot_run(edited(current_r, tmp_path, edit),
                      "no output ports found on u_core0, u_hub, u_slice0")


@needs_yosys
def test_partition_without_registers(current_r, tmp_path):
    def edit(module):
        module["cells"] = {name: cell for name, cell in module["cells"].items()
                           if "u_hub" not in name or cell["type"] == "$scopeinfo"}
    assert_cannot_run(edited(current_r, tmp_path, edit), "no registers found in u_hub")
