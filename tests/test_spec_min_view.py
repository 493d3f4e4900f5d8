# ----------------------------------------------------------------------------
# test_spec_min_view.py : early-arc view copy, from its specification
# ----------------------------------------------------------------------------

import re
import subprocess
import sys

import pytest

from conftest import ROOT

TOOL = ROOT / "flow" / "blocks" / "min_view.py"
CASES = ROOT / "tests" / "cases" / "min_view"
LIBRARY = CASES / "slice.fast.lib"
ARRIVALS = CASES / "slice.fast.arrivals"

# min - max of each arc end in slice.fast.arrivals (ps)
SHIFT = {
    ("rsp_valid_o", "cell_rise"): -11.5,
    ("rsp_valid_o", "cell_fall"): -9.5,
    ("rsp_data_o[0]", "cell_rise"): -10.75,
    ("rsp_data_o[0]", "cell_fall"): -8.0,
    ("req_ready_o", "cell_rise"): -1.7272,
    ("req_ready_o", "cell_fall"): -2.19634,
}


def min_view(folder, library=LIBRARY, arrivals=ARRIVALS):
    out = folder / "slice.fast.min.lib"
    command = [sys.executable, str(TOOL), "--lib", str(library), "--arrivals", str(arrivals), "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60), out


def tables(text):
    """Values of each table, keyed by (pin, timing_type, table)."""
    found = {}
    pin = timing = table = None
    for line in text.splitlines():
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+);", line):
            timing = match.group(1)
        elif match := re.match(r"\s*(\w+)\((\w+)\)\s*\{", line):
            table = match.group(1)
        elif match := re.match(r'\s*values\("([^"]*)"\);', line):
            found[(pin, timing, table)] = match.group(1).split(",")
    return found


def copy_case(folder, library=None, arrivals=None):
    library_path = folder / "case.lib"
    arrivals_path = folder / "case.arrivals"
    library_path.write_text(library if library is not None else LIBRARY.read_text())
    arrivals_path.write_text(arrivals if arrivals is not None else ARRIVALS.read_text())
    return library_path, arrivals_path


def drop(line):
    return "".join(kept for kept in ARRIVALS.read_text().splitlines(keepends=True) if kept.strip() != line)


def replace(old, new, text=None):
    text = ARRIVALS.read_text() if text is None else text
    assert old in text
    return text.replace(old, new, 1)


@pytest.fixture
def written(tmp_path):
    done, out = min_view(tmp_path)
    assert done.returncode == 0, done.stderr
    return done, out


# ----------------------------------------------------------------------------
# Good case
# ----------------------------------------------------------------------------

def test_reports_tables_moved(written):
    done, out = written
    assert done.stdout.strip().splitlines() == [f"min_view: 6 tables moved, {out} written"]


def test_library_renamed_cell_kept(written):
    text = written[1].read_text()
    assert text.splitlines()[0] == "library (slice_fast_min) {"
    assert 'cell ("slice") {' in [line.strip() for line in text.splitlines()]


def test_clock_arcs_moved(written):
    before = tables(LIBRARY.read_text())
    after = tables(written[1].read_text())
    for pin in ("rsp_valid_o", "rsp_data_o[0]"):
        for table in ("cell_rise", "cell_fall"):
            key = (pin, "rising_edge", table)
            expected = [float(value) + SHIFT[(pin, table)] for value in before[key]]
            assert [float(value) for value in after[key]] == pytest.approx(expected, abs=1e-5), key


def test_feedthrough_moved(written):
    before = tables(LIBRARY.read_text())
    after = tables(written[1].read_text())
    for table in ("cell_rise", "cell_fall"):
        key = ("req_ready_o", "combinational", table)
        expected = [float(value) + SHIFT[("req_ready_o", table)] for value in before[key]]
        assert [float(value) for value in after[key]] == pytest.approx(expected, abs=1e-5), key


def test_moved_values_have_five_decimals(written):
    after = tables(written[1].read_text())
    for (pin, timing, table), values in after.items():
        if (pin, table) in SHIFT and timing in ("rising_edge", "combinational"):
            assert all(re.fullmatch(r"-?\d+\.\d{5}", value) for value in values), (pin, table, values)


def test_other_lines_unchanged(written):
    before = LIBRARY.read_text().splitlines()
    after = written[1].read_text().splitlines()
    assert len(after) == len(before)

    changed = [index for index, (old, new) in enumerate(zip(before, after)) if old != new]
    assert changed[0] == 0
    moved = changed[1:]
    assert len(moved) == len(SHIFT)
    for index in moved:
        assert before[index].strip().startswith("values(")
        assert re.match(r"\s*cell_(rise|fall)\(template_\d\)", before[index - 2])


# ----------------------------------------------------------------------------
# Failures
# ----------------------------------------------------------------------------

BAD_ARRIVALS = {
    "too_few_fields": lambda: replace("clk rsp_valid_o rise min 92.52455", "clk rsp_valid_o rise 92.52455"),
    "too_many_fields": lambda: replace("clk rsp_valid_o rise min 92.52455", "clk rsp_valid_o rise min 92.52455 ps"),
    "bad_edge": lambda: replace("clk rsp_valid_o rise min 92.52455", "clk rsp_valid_o high min 92.52455"),
    "bad_bound": lambda: replace("clk rsp_valid_o rise min 92.52455", "clk rsp_valid_o rise early 92.52455"),
    "no_min": lambda: drop("clk rsp_valid_o fall min 88.42324"),
    "no_max": lambda: drop("clk rsp_data_o[0] rise max 131.53580"),
    "no_feedthrough_max": lambda: drop("fwd_ready_i req_ready_o fall max 52.71441"),
    "min_after_max": lambda: replace("clk rsp_valid_o rise min 92.52455", "clk rsp_valid_o rise min 104.02600"),
}


@pytest.mark.parametrize("name", sorted(BAD_ARRIVALS))
def test_bad_arrivals_fail(tmp_path, name):
    library, arrivals = copy_case(tmp_path, arrivals=BAD_ARRIVALS[name]())
    done, _ = min_view(tmp_path, library, arrivals)
    assert done.returncode == 1
    assert done.stderr.startswith("error: ")


def test_min_within_tolerance_of_max_passes(tmp_path):
    arrivals = replace("clk rsp_valid_o rise min 92.52455", "clk rsp_valid_o rise min 104.02500")
    library, arrivals = copy_case(tmp_path, arrivals=arrivals)
    done, _ = min_view(tmp_path, library, arrivals)
    assert done.returncode == 0, done.stderr


def test_rising_edge_not_from_clk_fails(tmp_path):
    text = replace('related_pin : "clk";\n        timing_type : rising_edge;',
                   'related_pin : "clk_b";\n        timing_type : rising_edge;', LIBRARY.read_text())
    library, arrivals = copy_case(tmp_path, library=text)
    done, _ = min_view(tmp_path, library, arrivals)
    assert done.returncode == 1
    assert done.stderr.startswith("error: ")


def test_library_without_output_arcs_fails(tmp_path):
    text = LIBRARY.read_text()
    text = text[:text.index('    pin("req_ready_o")')] + "  }\n\n}\n"
    library, arrivals = copy_case(tmp_path, library=text)
    done, _ = min_view(tmp_path, library, arrivals)
    assert done.returncode == 1
    assert done.stderr.startswith("error: ")
