# ----------------------------------------------------------------------------
# test_determinism.py : byte-identical outputs from reordered inputs
# ----------------------------------------------------------------------------

import json
import random
import re
import socket

from conftest import cluster, run

INPUTS = ("floorplan.json", "demand/core.json", "demand/l2slice.json", "demand/hub.json")


def shuffled(value, generator):
    """The same JSON value with every object's keys and every list of strings or objects reordered."""
    if isinstance(value, dict):
        keys = list(value)
        generator.shuffle(keys)
        return {key: shuffled(value[key], generator) for key in keys}
    if isinstance(value, list):
        items = [shuffled(item, generator) for item in value]
        if items and all(isinstance(item, (str, dict)) for item in items):
            generator.shuffle(items)
        return items
    return value


def flow(work, generator=None):
    """Estimate, budget, one rebudget and the baseline in one work folder; returns every output by name."""
    case = cluster()
    config = case.write(work)
    if generator is not None:
        for name in INPUTS:
            path = work / name
            path.write_text(json.dumps(shuffled(json.loads(path.read_text()), generator), indent=2))
    assert run("estimate", "--config", config, "--work", work) == 0
    assert run("budget", "--config", config, "--work", work) == 0
    case.results(work, {("core", "req_o"): {"slow": (180.0, 60.0), "fast": (90.0, 30.0)},
                        ("l2slice", "req_i"): {"slow": (60.0, 10.0), "fast": (30.0, 5.0)}})
    if generator is not None:
        for path in sorted((work / "results").rglob("*.json")):
            path.write_text(json.dumps(shuffled(json.loads(path.read_text()), generator)))
    assert run("rebudget", "--config", config, "--work", work, "--round", 0) == 0
    assert run("baseline", "--config", config, "--work", work) == 0
    written = ["flight.json"] + [str(path.relative_to(work)) for folder in ("round0", "round1", "baseline")
                                 for path in sorted((work / folder).rglob("*")) if path.is_file()]
    return {name: (work / name).read_bytes() for name in written}


def test_outputs_are_byte_identical(tmp_path):
    first = flow(tmp_path / "first")
    assert "round0/budget.json" in first and "round1/budget.json" in first
    assert len([name for name in first if name.endswith(".sdc")]) == 27
    second = flow(tmp_path / "second")
    assert second == first
    for seed in (5, 23):
        reordered = flow(tmp_path / f"shuffled{seed}", random.Random(seed))
        assert sorted(reordered) == sorted(first)
        for name in first:
            assert reordered[name] == first[name], f"{name} differs after reordering the inputs"


def test_no_date_host_or_path_in_outputs(tmp_path):
    work = tmp_path / "run"
    outputs = flow(work)
    host = socket.gethostname()
    for name, data in outputs.items():
        text = data.decode()
        assert str(tmp_path) not in text and str(work.resolve()) not in text, name
        assert not re.search(r"(?<![\w.])/(tmp|root|home|work|opt|usr|var)/", text), name
        assert not re.search(r"\b(19|20)\d\d-[01]\d-[0-3]\d\b", text), name
        assert not re.search(r"\b[0-2]\d:[0-5]\d:[0-5]\d\b", text), name
        assert not re.search(r"\b(Mon|Tue|Wed|Thu|Fri|Sat|Sun) (Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)\b",
                             text), name
        assert not re.search(r"\b" + re.escape(host) + r"\b", text), name
        if name.endswith(".json"):
            times = re.sub(r'"(derate|slow_fast_ratio)": [0-9.]+', "", text)
            assert not re.search(r"\d\.\d\d", times), f"{name} holds a figure finer than 0.1 ps"
