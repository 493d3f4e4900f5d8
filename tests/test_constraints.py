# ----------------------------------------------------------------------------
# test_constraints.py : top constraints and buffering settings
# ----------------------------------------------------------------------------

import functools
import gzip
import os
import pathlib
import re
import shutil
import subprocess
import tempfile

import pytest

REPO = pathlib.Path(__file__).resolve().parents[1]
CASES = REPO / "tests" / "cases" / "constraints"
TOP_SDC = REPO / "constraints" / "cluster.sdc"
MODE_SDC = {"func": REPO / "constraints" / "modes" / "func.sdc",
            "half": REPO / "constraints" / "modes" / "half.sdc"}
BUFFERING = REPO / "flow" / "top" / "buffering.tcl"
TOPS = [REPO / "rtl" / "top" / "cluster_a2.sv", REPO / "rtl" / "top" / "cluster_r.sv"]

PERIOD = 850.0
SETUP_UNCERTAINTY = 20.0
HOLD_UNCERTAINTY = 10.0
DERATE_EARLY = 0.95
DERATE_LATE = 1.05
CASE = {"func": {"half_sel": "0"}, "half": {"half_sel": "1"}}
UNCORE = {"func": "clk_uncore", "half": "clk_uncore_half"}
UNCORE_BEFORE_TREE = {"func": "clk_core", "half": "clk_div2"}
UNCORE_PINS = ("u_slice0/clk", "u_hub/clk")
CLOCK_PORT = "clk_core"
REFERENCE_PIN = "u_core0/clk"

BUFFERING_KEYS = ("buffer_cell", "hold_cell", "max_wire_length", "max_slew", "max_cap",
                  "signal_layer_h", "signal_layer_v")

# Kit files, slow corner. The probe reads only those of the clock cells.
KIT_GROUPS = ("INVBUF_RVT_SS_nldm_220122.lib.gz", "AO_RVT_SS_nldm_211120.lib.gz",
              "SEQ_RVT_SS_nldm_220123.lib", "OA_RVT_SS_nldm_211120.lib.gz",
              "SIMPLE_RVT_SS_nldm_211120.lib.gz")
PROBE_GROUPS = 3


class ProbeError(Exception):
    pass


# ============================================================================
# Kit
# ============================================================================

def platform():
    path = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    if not path.is_dir():
        pytest.fail(f"ASAP7 platform not found at {path} (set FLOW_HOME)")
    return path


def kit_libraries():
    folder = platform() / "lib" / "NLDM"
    files = [folder / f"asap7sc7p5t_{group}" for group in KIT_GROUPS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        pytest.fail(f"kit Liberty missing: {missing}")
    return files


@functools.lru_cache(maxsize=None)
def liberty_text(path):
    path = pathlib.Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cell(name):
    """Text of a cell group in the kit Liberty, or None."""
    for path in kit_libraries():
        text = liberty_text(str(path))
        start = text.find(f"cell ({name})")
        if start >= 0:
            end = text.find("\n  cell (", start + 1)
            return text[start:end if end > 0 else len(text)]
    return None


def layer_directions():
    lef = platform() / "lef" / "asap7_tech_1x_201209.lef"
    if not lef.is_file():
        pytest.fail(f"tech LEF not found at {lef}")
    layers = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", lef.read_text(), re.M | re.S):
        body = match.group(2)
        if re.search(r"TYPE ROUTING", body):
            direction = re.search(r"DIRECTION (\w+)", body)
            layers[match.group(1)] = direction.group(1) if direction else None
    return layers


# ============================================================================
# Probe
# ============================================================================

def split_words(text):
    """Tcl words of one command, with braces and brackets kept whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] in "{[":
            opening, closing = text[index], "}" if text[index] == "{" else "]"
            depth = 0
            for end in range(index, len(text)):
                depth += text[end] == opening
                depth -= text[end] == closing
                if depth == 0:
                    break
            words.append(text[index:end + 1])
            index = end + 1
            continue
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        words.append(text[index:end])
        index = end
    return words


def objects(word):
    """Names in [get_ports {a}], [get_pins {a b}], [get_clocks {a}] or a bare name."""
    match = re.fullmatch(r"\[get_\w+ \{?(.*?)\}?\]", word)
    return (match.group(1) if match else word.strip("{}")).split()


def options(words):
    result = {}
    index = 1
    rest = []
    while index < len(words):
        word = words[index]
        if re.fullmatch(r"-[a-z_]+", word):
            following = words[index + 1] if index + 1 < len(words) else None
            if following is None or re.fullmatch(r"-[a-z_]+", following) or word in (
                    "-combinational", "-add_delay", "-max", "-min", "-setup", "-hold", "-early", "-late",
                    "-physically_exclusive", "-rise", "-fall"):
                result[word] = True
                index += 1
            else:
                result.setdefault(word, []).append(following)
                index += 2
        else:
            rest.append(word)
            index += 1
    return result, rest


class Probe:
    def __init__(self, output, written):
        self.clocks = {}
        self.pin_clocks = {}
        self.uncertainty = {}
        self.derates = []
        self.case = {}
        self.input_delays = {}
        self.output_delays = {}
        self.groups = []
        self.driving_cells = {}
        self.loads = {}

        for line in output.splitlines():
            match = re.match(r"(\S+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)( \(generated\))?\s*$", line)
            if match:
                self.clocks[match.group(1)] = {"period": float(match.group(2)),
                                               "waveform": (float(match.group(3)), float(match.group(4))),
                                               "generated": bool(match.group(5))}
            if line.startswith("PROBE-PIN "):
                fields = line.split()
                self.pin_clocks[fields[1]] = fields[2:]

        text = re.sub(r"\\\n", " ", written)
        for line in text.splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            words = split_words(line)
            command = words[0]
            settings, rest = options(words)
            if command in ("create_clock", "create_generated_clock"):
                name = settings["-name"][0]
                clock = self.clocks.setdefault(name, {})
                clock["targets"] = objects(rest[-1]) if rest else []
                clock["source"] = objects(settings["-source"][0]) if "-source" in settings else []
                clock["master"] = objects(settings["-master_clock"][0]) if "-master_clock" in settings else []
                clock["divide_by"] = int(settings["-divide_by"][0]) if "-divide_by" in settings else None
                clock["combinational"] = "-combinational" in settings
                clock["created_by"] = command
            elif command == "set_clock_uncertainty":
                kind = "setup" if "-setup" in settings else "hold" if "-hold" in settings else "both"
                for name in objects(rest[-1]):
                    entry = self.uncertainty.setdefault(name, {})
                    for which in (("setup", "hold") if kind == "both" else (kind,)):
                        entry[which] = float(rest[0])
            elif command == "set_timing_derate":
                kind = "early" if "-early" in settings else "late" if "-late" in settings else "both"
                self.derates.append((kind, float(rest[0]), tuple(sorted(settings))))
            elif command == "set_case_analysis":
                for name in objects(rest[1]):
                    self.case[name] = rest[0]
            elif command in ("set_input_delay", "set_output_delay"):
                table = self.input_delays if command == "set_input_delay" else self.output_delays
                bound = "max" if "-max" in settings else "min" if "-min" in settings else "both"
                for name in objects(rest[-1]):
                    for which in (("max", "min") if bound == "both" else (bound,)):
                        clocks = objects(settings["-clock"][0]) if "-clock" in settings else []
                        entry = {"value": float(rest[0]), "clock": clocks,
                                 "reference": objects(settings["-reference_pin"][0])
                                 if "-reference_pin" in settings else []}
                        table.setdefault(name, {})[which] = entry
                        for clock in clocks or [""]:
                            table[name].setdefault("by_clock", {}).setdefault(clock, {})[which] = entry
            elif command == "set_driving_cell":
                for name in objects(rest[-1]):
                    self.driving_cells[name] = settings["-lib_cell"][0]
            elif command == "set_load":
                value = settings["-pin_load"][0] if "-pin_load" in settings else rest[0]
                for name in objects(rest[-1]):
                    self.loads[name] = float(value)
            elif command == "set_clock_groups":
                kind = next((key for key in settings if key.endswith("_exclusive") or key == "-asynchronous"), None)
                self.groups.append((kind, sorted(tuple(objects(group)) for group in settings.get("-group", []))))


def probe(top_sdc=str(TOP_SDC), mode_sdc="", tree_built=None, period=None, netlist=str(CASES / "chip.v")):
    """Reads the SDC in sta on the clock-cell netlist and returns what it holds."""
    contents = tuple(pathlib.Path(path).read_text() if path else "" for path in (top_sdc, mode_sdc, netlist))
    return cached_probe(top_sdc, mode_sdc, tree_built, period, netlist, contents)


# Runs are kept by file content too, so an edited file is read again
@functools.lru_cache(maxsize=None)
def cached_probe(top_sdc, mode_sdc, tree_built, period, netlist, contents):
    sta = shutil.which("sta")
    if sta is None:
        pytest.fail("sta (OpenSTA) is not on the PATH")
    libraries = [str(path) for path in kit_libraries()[:PROBE_GROUPS]] + [str(CASES / "masters.lib")]
    work = pathlib.Path(tempfile.mkdtemp(prefix="constraints."))
    try:
        environment = dict(os.environ, PROBE_LIBS=" ".join(libraries), PROBE_NETLIST=netlist,
                           PROBE_SDC=top_sdc, PROBE_MODE_SDC=mode_sdc, PROBE_OUT=str(work / "written.sdc"))
        for name, value in (("PROBE_TREE_BUILT", tree_built), ("PROBE_PERIOD", period)):
            if value is not None:
                environment[name] = str(value)
        try:
            result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(CASES / "probe.tcl")],
                                    capture_output=True, text=True, env=environment, timeout=300,
                                    cwd=work)
        except subprocess.TimeoutExpired:
            raise ProbeError("sta timed out after 300 s")
        output = result.stdout + result.stderr
        if result.returncode != 0 or "PROBE-DONE" not in output:
            errors = [line for line in output.splitlines() if "PROBE-ERROR" in line or "Error" in line]
            raise ProbeError(f"sta failed (exit {result.returncode}): {errors or output[-2000:]}")
        reading = output.split("PROBE-SDC", 1)[1].split("PROBE-READ", 1)[0]
        complaints = [line for line in reading.splitlines() if re.search(r"warning|error", line, re.I)]
        if complaints:
            raise ProbeError(f"the SDC does not read cleanly: {complaints}")
        return Probe(output, (work / "written.sdc").read_text())
    finally:
        shutil.rmtree(work, ignore_errors=True)


def verilog_ports(path):
    """Chip ports of a top module as {bit name: direction}."""
    text = re.sub(r"//.*", "", pathlib.Path(path).read_text())
    header = re.search(r"\bmodule\s+\w+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if header is None:
        raise AssertionError(f"{path}: no module header")
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)",
                             header.group(1)):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise AssertionError(f"{path}: no ports found")
    return ports


def instance_pins(text, cell, name):
    """Pin-to-net map of one cell instance in Verilog text, or None."""
    text = re.sub(r"//.*", "", text)
    match = re.search(rf"\b{cell}\s+{name}\s*\((.*?)\);", text, re.S)
    if match is None:
        return None
    return dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", match.group(1)))


# ============================================================================
# Checks
# ============================================================================

def check_core_clock(found, period=PERIOD):
    clock = found.clocks.get("clk_core")
    assert clock, "no clock clk_core"
    assert clock.get("created_by") == "create_clock", "clk_core is not a primary clock"
    assert clock["targets"] == [CLOCK_PORT], f"clk_core on {clock['targets']}, expected port {CLOCK_PORT}"
    assert clock["period"] == pytest.approx(period), f"clk_core period {clock['period']}, expected {period}"
    assert clock["waveform"] == pytest.approx((0.0, period / 2)), f"clk_core waveform {clock['waveform']}"


def check_divided_clock(found, period=PERIOD):
    clock = found.clocks.get("clk_div2")
    assert clock, "no clock clk_div2"
    assert clock["generated"] and clock.get("created_by") == "create_generated_clock", "clk_div2 is not generated"
    assert clock["source"] == [CLOCK_PORT], f"clk_div2 source {clock['source']}"
    assert clock["divide_by"] == 2, f"clk_div2 divides by {clock['divide_by']}"
    assert clock["targets"] == ["u_div_buf/Y"], f"clk_div2 on {clock['targets']}"
    assert clock["period"] == pytest.approx(2 * period), f"clk_div2 period {clock['period']}"
    assert clock["waveform"] == pytest.approx((0.0, period)), f"clk_div2 waveform {clock['waveform']}"


def check_uncore_clocks(found, period=PERIOD):
    expected = {"clk_uncore": (["clk_core"], ["u_clk_mux/B1"], period),
                "clk_uncore_half": (["u_div_buf/Y"], ["u_clk_mux/A1"], 2 * period)}
    for name, (source, targets, clock_period) in expected.items():
        clock = found.clocks.get(name)
        assert clock, f"no clock {name}"
        assert clock["combinational"] and clock["generated"], f"{name} is not a combinational generated clock"
        assert clock["source"] == source, f"{name} source {clock['source']}, expected {source}"
        assert clock["targets"] == targets, f"{name} on {clock['targets']}, expected {targets}"
        assert clock["period"] == pytest.approx(clock_period), f"{name} period {clock['period']}"
        assert clock["waveform"] == pytest.approx((0.0, clock_period / 2)), f"{name} waveform {clock['waveform']}"
    assert found.clocks["clk_uncore_half"]["master"] == ["clk_div2"], "clk_uncore_half is not mastered by clk_div2"
    assert ("-physically_exclusive", [("clk_uncore",), ("clk_uncore_half",)]) in found.groups, \
        f"uncore clocks are not physically exclusive: {found.groups}"


def check_mode_clocks(found, mode, tree_built=True):
    uncore = UNCORE[mode] if tree_built else UNCORE_BEFORE_TREE[mode]
    assert found.pin_clocks.get(REFERENCE_PIN) == ["clk_core"], \
        f"{mode}: {REFERENCE_PIN} sees {found.pin_clocks.get(REFERENCE_PIN)}"
    for pin in UNCORE_PINS:
        assert found.pin_clocks.get(pin) == [uncore], f"{mode}: {pin} sees {found.pin_clocks.get(pin)}, expected {uncore}"


def check_case(found, mode):
    assert found.case == CASE[mode], f"{mode}: case analysis {found.case}, expected {CASE[mode]}"


def check_top_sets_no_mode(found):
    assert found.case == {}, f"the top SDC sets case analysis of its own: {found.case}"


def check_margins(found):
    assert found.uncertainty, "no clock uncertainty"
    for name in found.clocks:
        entry = found.uncertainty.get(name, {})
        assert entry.get("setup") == pytest.approx(SETUP_UNCERTAINTY), f"{name} setup uncertainty {entry.get('setup')}"
        assert entry.get("hold") == pytest.approx(HOLD_UNCERTAINTY), f"{name} hold uncertainty {entry.get('hold')}"
    early = sorted({value for kind, value, _ in found.derates if kind in ("early", "both")})
    late = sorted({value for kind, value, _ in found.derates if kind in ("late", "both")})
    assert early == [pytest.approx(DERATE_EARLY)], f"early derate {early}, expected {DERATE_EARLY}"
    assert late == [pytest.approx(DERATE_LATE)], f"late derate {late}, expected {DERATE_LATE}"
    narrowed = [options for _, _, options in found.derates if set(options) - {"-early", "-late"}]
    assert not narrowed, f"derate set for some delays only: {narrowed}"


# Memory and I/O port timing: the forwarded uncore clock, one delay per
# mode's uncore clock, with the derived figures that do not scale with the
# period
FORWARDED_PIN = "uc_clk_o"
FORWARDED_CLOCKS = ["clk_uncore", "clk_uncore_half"]
DEVICE_DELAYS = {"input": {"max": 340.0, "min": 220.0}, "output": {"max": 70.0, "min": -50.0}}


def check_io_delays(found, ports, period=PERIOD):
    for port, direction in sorted(ports.items()):
        if port in (CLOCK_PORT, FORWARDED_PIN):
            continue
        table = found.input_delays if direction == "input" else found.output_delays
        other = found.output_delays if direction == "input" else found.input_delays
        assert port not in other, f"{port} is an {direction} with a delay of the other direction"
        entry = table.get(port, {})
        if re.match(r"(mem|io)_", port):
            by_clock = entry.get("by_clock", {})
            assert sorted(by_clock) == FORWARDED_CLOCKS, f"{direction} {port} has delays against {sorted(by_clock)}"
            for clock, bounds in sorted(by_clock.items()):
                for bound in ("max", "min"):
                    assert bound in bounds, f"{direction} {port} has no -{bound} delay against {clock}"
                    delay = bounds[bound]
                    assert delay["reference"] == [FORWARDED_PIN], \
                        f"{port} -{bound} against {clock} reference {delay['reference']}"
                    assert delay["value"] == DEVICE_DELAYS[direction][bound], \
                        f"{port} -{bound} against {clock} is {delay['value']}"
        else:
            for bound in ("max", "min"):
                assert bound in entry, f"{direction} {port} has no -{bound} delay"
                delay = entry[bound]
                assert delay["clock"] == ["clk_core"], f"{port} -{bound} against {delay['clock']}"
                assert delay["reference"] == [REFERENCE_PIN], f"{port} -{bound} reference {delay['reference']}"
                assert 0.0 <= delay["value"] < period, f"{port} -{bound} {delay['value']} outside one period"
            assert entry["min"]["value"] <= entry["max"]["value"], f"{port} -min above -max"
        if direction == "input":
            cell = found.driving_cells.get(port)
            assert cell and liberty_cell(cell), f"input {port} has no kit driving cell ({cell})"
        else:
            assert found.loads.get(port, 0.0) > 0.0, f"output {port} has no load"


def read_buffering(path):
    settings = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\S+)", stripped)
        assert match, f"{path}:{number}: not a plain set line: {stripped}"
        assert match.group(1) not in settings, f"{path}:{number}: {match.group(1)} set twice"
        settings[match.group(1)] = match.group(2)
    return settings


def check_buffering(path):
    settings = read_buffering(path)
    assert sorted(settings) == sorted(BUFFERING_KEYS), \
        f"settings {sorted(settings)}, expected {sorted(BUFFERING_KEYS)}"

    buffer = liberty_cell(settings["buffer_cell"])
    assert buffer is not None, f"buffer cell {settings['buffer_cell']} is not in the kit Liberty"
    assert re.search(r'function\s*:\s*"\(?A\)?"', buffer), f"{settings['buffer_cell']} is not a buffer"
    hold = liberty_cell(settings["hold_cell"])
    assert hold is not None, f"hold cell {settings['hold_cell']} is not in the kit Liberty"
    assert re.search(r'function\s*:\s*"\(?A\)?"', hold), f"{settings['hold_cell']} is not a delay buffer"

    limits = {}
    for key in ("max_wire_length", "max_slew", "max_cap"):
        try:
            limits[key] = float(settings[key])
        except ValueError:
            raise AssertionError(f"{key} '{settings[key]}' is not a number")
        assert limits[key] > 0, f"{key} {limits[key]} is not positive"
    transition = float(re.search(r"max_transition\s*:\s*([\d.]+)", buffer).group(1))
    capacitance = float(re.search(r"max_capacitance\s*:\s*([\d.]+)", buffer).group(1))
    assert limits["max_slew"] <= transition, f"max_slew {limits['max_slew']} above the kit's {transition} ps"
    assert limits["max_cap"] <= capacitance, f"max_cap {limits['max_cap']} above {capacitance} fF of the buffer"

    directions = layer_directions()
    for key, direction in (("signal_layer_h", "HORIZONTAL"), ("signal_layer_v", "VERTICAL")):
        layer = settings[key]
        assert layer in directions, f"{key} {layer} is not a routing layer"
        assert directions[layer] == direction, f"{key} {layer} runs {directions[layer]}"


def check_netlist_matches_top(netlist, tops):
    netlist_text = pathlib.Path(netlist).read_text()
    ports = verilog_ports(netlist)
    for top in tops:
        top_ports = verilog_ports(top)
        assert top_ports == ports, (f"{top.name} ports differ from the probe netlist: "
                                    f"{sorted(set(top_ports.items()) ^ set(ports.items()))[:8]}")
        text = pathlib.Path(top).read_text()
        for cell, name, pins in (("BUFx2_ASAP7_75t_R", "u_div_buf", ("Y",)),
                                 ("AO22x2_ASAP7_75t_R", "u_clk_mux", ("A1", "A2", "B1", "B2", "Y")),
                                 ("DFFHQNx1_ASAP7_75t_R", "u_div_reg", ("CLK",)),
                                 ("core", "u_core0", ("clk",))):
            top_pins = instance_pins(text, rf"{cell}(?:\s*#\s*\(.*?\))?", name)
            assert top_pins is not None, f"{top.name} has no {cell} {name}"
            probe_pins = instance_pins(netlist_text, cell, name)
            for pin in pins:
                assert top_pins.get(pin) == probe_pins.get(pin), \
                    f"{top.name} {name}/{pin} on {top_pins.get(pin)}, probe netlist on {probe_pins.get(pin)}"


# ============================================================================
# Committed files
# ============================================================================

@pytest.mark.parametrize("mode", ["func", "half"])
def test_clocks(mode):
    found = probe(mode_sdc=str(MODE_SDC[mode]))
    check_core_clock(found)
    check_divided_clock(found)
    check_uncore_clocks(found)
    check_mode_clocks(found, mode)


@pytest.mark.parametrize("mode", ["func", "half"])
def test_clocks_before_tree(mode):
    found = probe(mode_sdc=str(MODE_SDC[mode]), tree_built=0)
    assert "clk_uncore" not in found.clocks and "clk_uncore_half" not in found.clocks, \
        "mux clocks present before the clock tree"
    check_core_clock(found)
    check_divided_clock(found)
    check_mode_clocks(found, mode, tree_built=False)


def test_period_override():
    found = probe(mode_sdc=str(MODE_SDC["func"]), period=500.0)
    check_core_clock(found, period=500.0)
    check_divided_clock(found, period=500.0)
    check_uncore_clocks(found, period=500.0)


@pytest.mark.parametrize("mode", ["func", "half"])
def test_case_analysis(mode):
    check_case(probe(mode_sdc=str(MODE_SDC[mode])), mode)


def test_top_sdc_sets_no_mode():
    check_top_sets_no_mode(probe())


def test_margins():
    check_margins(probe(mode_sdc=str(MODE_SDC["func"])))


def test_io_delays():
    check_io_delays(probe(mode_sdc=str(MODE_SDC["func"])), verilog_ports(CASES / "chip.v"))


def test_netlist_matches_top():
    check_netlist_matches_top(CASES / "chip.v", TOPS)


def test_buffering():
    check_buffering(BUFFERING)


def test_buffering_as_documented():
    text = (REPO / "doc" / "interfaces.rst").read_text()
    section = text.split("8. Top flow buffering settings", 1)[1].split("\n9. ", 1)[0]
    documented = dict(re.findall(r"^\s+set\s+(\w+)\s+(\S+)\s*$", section, re.MULTILINE))
    assert documented, "interfaces section 8 gives no settings"
    assert read_buffering(BUFFERING) == documented


# ============================================================================
# Each check on a bad input
# ============================================================================

def edited(tmp_path, source, old, new, name=None):
    text = pathlib.Path(source).read_text()
    assert old in text, f"{source} no longer holds '{old}', so the bad input cannot be made"
    target = tmp_path / (name or pathlib.Path(source).name)
    target.write_text(text.replace(old, new, 1))
    return target


def bad_probe(tmp_path, old, new, mode="func", **settings):
    return probe(top_sdc=str(edited(tmp_path, TOP_SDC, old, new)), mode_sdc=str(MODE_SDC[mode]), **settings)


def test_bad_period(tmp_path):
    with pytest.raises(AssertionError, match="period"):
        check_core_clock(bad_probe(tmp_path, "set clk_core_period 1000.0", "set clk_core_period 1200.0"))


def test_bad_waveform(tmp_path):
    found = bad_probe(tmp_path, "-period $clk_core_period", "-period $clk_core_period -waveform {0 300}")
    with pytest.raises(AssertionError, match="waveform"):
        check_core_clock(found)


def test_bad_divider(tmp_path):
    with pytest.raises(AssertionError, match="divides"):
        check_divided_clock(bad_probe(tmp_path, "-divide_by 2", "-divide_by 4"))


def test_bad_uncore_clock(tmp_path):
    found = bad_probe(tmp_path, "[get_pins u_clk_mux/B1]", "[get_pins u_clk_mux/Y]")
    with pytest.raises(AssertionError, match="clk_uncore"):
        check_uncore_clocks(found)


def test_bad_mode_clock(tmp_path):
    found = bad_probe(tmp_path, "set_clock_groups -physically_exclusive", "set_clock_groups -asynchronous")
    with pytest.raises(AssertionError, match="exclusive"):
        check_uncore_clocks(found)
    mode_file = edited(tmp_path, MODE_SDC["half"], "set_case_analysis 1", "set_case_analysis 0")
    found = probe(mode_sdc=str(mode_file))
    with pytest.raises(AssertionError, match="expected clk_uncore_half"):
        check_mode_clocks(found, "half")


def test_bad_clock_before_tree(tmp_path):
    found = bad_probe(tmp_path, "$::clock_tree_built} {", "1} {", mode="half", tree_built=0)
    with pytest.raises(AssertionError, match="expected clk_div2"):
        check_mode_clocks(found, "half", tree_built=False)


def test_bad_case_analysis(tmp_path):
    mode_file = edited(tmp_path, MODE_SDC["func"], "set_case_analysis 0", "set_case_analysis 1")
    with pytest.raises(AssertionError, match="case analysis"):
        check_case(probe(mode_sdc=str(mode_file)), "func")


def test_bad_uncertainty(tmp_path):
    with pytest.raises(AssertionError, match="hold uncertainty"):
        check_margins(bad_probe(tmp_path, "-hold  10.0", "-hold  15.0"))


def test_bad_derate(tmp_path):
    with pytest.raises(AssertionError, match="late derate"):
        check_margins(bad_probe(tmp_path, "-late  1.05", "-late  1.08"))


def test_bad_io_delays(tmp_path):
    found = bad_probe(tmp_path, '-filter "direction == output" {mem_* io_*}', '-filter "direction == output" {mem_*}')
    with pytest.raises(AssertionError, match="output io_"):
        check_io_delays(found, verilog_ports(CASES / "chip.v"))


@pytest.mark.parametrize("old, new, message", [
    ("set io_pin [get_ports uc_clk_o]", "set io_pin [get_ports uc_phase_o]", "reference"),
    ("-max 340.0", "-max 300.0", "is 300.0"),
    ("{clk_uncore clk_uncore_half}", "{clk_uncore}", "delays against"),
])
def test_bad_forwarded_delays(tmp_path, old, new, message):
    with pytest.raises(AssertionError, match=message):
        check_io_delays(bad_probe(tmp_path, old, new), verilog_ports(CASES / "chip.v"))


def test_bad_pin_electrical(tmp_path):
    found = bad_probe(tmp_path, "[concat $chip_inputs $misc_inputs]", "$chip_inputs")
    with pytest.raises(AssertionError, match="driving cell"):
        check_io_delays(found, verilog_ports(CASES / "chip.v"))
    found = bad_probe(tmp_path, "set_load 4.0 [all_outputs]", "set_load 4.0 [get_ports mem_*]")
    with pytest.raises(AssertionError, match="no load"):
        check_io_delays(found, verilog_ports(CASES / "chip.v"))


def test_bad_top_mode(tmp_path):
    top = edited(tmp_path, TOP_SDC, "set_load 4.0", "set_case_analysis 1 [get_ports half_sel]\nset_load 4.0")
    with pytest.raises(AssertionError, match="case analysis"):
        check_top_sets_no_mode(probe(top_sdc=str(top)))


def test_bad_sdc_reference(tmp_path):
    with pytest.raises(ProbeError, match="does not read cleanly"):
        bad_probe(tmp_path, "set_load 4.0 [all_outputs]", "set_load 4.0 [get_ports uc_phase_out]")


def test_bad_sdc_syntax(tmp_path):
    with pytest.raises(ProbeError, match="sta failed"):
        bad_probe(tmp_path, "set_load 4.0", "set_load {4.0")


def edited_setting(tmp_path, key, value):
    text = BUFFERING.read_text()
    pattern = rf"^(set\s+{key}\s+)\S+$"
    assert re.search(pattern, text, re.M), f"{BUFFERING} no longer sets {key}"
    target = tmp_path / BUFFERING.name
    target.write_text(re.sub(pattern, lambda match: match.group(1) + value, text, count=1, flags=re.M))
    return target


@pytest.mark.parametrize("key, value, message", [
    ("hold_cell", "HB9xp67_ASAP7_75t_R", "not in the kit"),
    ("buffer_cell", "INVx4_ASAP7_75t_R", "not a buffer"),
    ("max_cap", "-40", "not positive"),
    ("max_slew", "400", "above the kit"),
    ("max_wire_length", "long", "not a number"),
    ("signal_layer_h", "M5", "runs VERTICAL"),
    ("signal_layer_v", "M12", "not a routing layer"),
])
def test_bad_buffering_value(tmp_path, key, value, message):
    with pytest.raises(AssertionError, match=message):
        check_buffering(edited_setting(tmp_path, key, value))


@pytest.mark.parametrize("old, new, message", [
    ("set hold_cell", "set delay_cell", "settings"),
    ("set buffer_cell", "if 1 set buffer_cell", "not a plain set line"),
    ("set max_slew", "set max_cap 1\nset max_slew", "set twice"),
])
def test_bad_buffering_form(tmp_path, old, new, message):
    with pytest.raises(AssertionError, match=message):
        check_buffering(edited(tmp_path, BUFFERING, old, new))


def test_bad_netlist(tmp_path):
    top = edited(tmp_path, TOPS[0], "input  logic         half_sel,",
                 "input  logic         half_sel,\n  input  logic         test_mode,")
    with pytest.raises(AssertionError, match="ports differ"):
        check_netlist_matches_top(CASES / "chip.v", [top])
    top = edited(tmp_path, TOPS[0], ".B1(clk_core)", ".B1(clk_div2)", name="swapped.sv")
    with pytest.raises(AssertionError, match="u_clk_mux/B1"):
        check_netlist_matches_top(CASES / "chip.v", [top])
