#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fit_pins.py : partition input pin loads fitted on reduced views
# ----------------------------------------------------------------------------

import argparse
import hashlib
import pathlib
import re
import shlex
import statistics
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
from anglerfish import config as config_module  # noqa: E402

# The estimator's constants may be fitted on the reduced configuration only.
REDUCED_DESIGN = "cluster_r"
MIN_PINS = 20


class FitError(Exception):
    pass


def input_caps(path, clock_port):
    """Capacitance in fF of every data input pin of a block's Liberty view."""
    text = path.read_text()
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit or unit.group(2).lower() != "ff":
        raise FitError(f"{path}: capacitance unit is not fF")
    scale = float(unit.group(1))
    caps = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{([^{}]*)', text):
        name, head = match.group(1).replace("\\", ""), match.group(2)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", head)
        if not direction or direction.group(1) != "input" or name == clock_port:
            continue
        value = re.search(r"\bcapacitance\s*:\s*([-\d.eE+]+)\s*;", head)
        if value is None:
            raise FitError(f"{path}: input pin {name} has no capacitance")
        caps[name] = float(value.group(1)) * scale
    return caps


def main():
    parser = argparse.ArgumentParser(description="fit partition input pin loads on the reduced configuration")
    parser.add_argument("--config", required=True)
    parser.add_argument("--views", required=True, help="views folder of a built reduced round")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        config = config_module.load(args.config)
        if config.design != REDUCED_DESIGN:
            raise FitError(f"pin loads are fitted on {REDUCED_DESIGN} only, not {config.design}")
        views = pathlib.Path(args.views)
        rows = []
        sources = []
        for master in sorted(config.masters):
            for corner in sorted(config.corners):
                path = views / f"{master}.{corner}.lib"
                if not path.is_file():
                    raise FitError(f"missing view {path}")
                caps = input_caps(path, config.masters[master].clock_port)
                if len(caps) < MIN_PINS:
                    raise FitError(f"{path}: {len(caps)} input pins, fewer than {MIN_PINS}")
                rows.append((master, corner, statistics.median(caps.values()), len(caps)))
                sources.append(f"#   {path} (sha256 {hashlib.sha256(path.read_bytes()).hexdigest()[:16]})")
        command = " ".join(shlex.quote(part) for part in ["python3", "flow/estimator/fit_pins.py"] + sys.argv[1:])
        lines = ["# " + "-" * 76,
                 "# pin_loads.txt : partition input pin loads fitted on reduced views",
                 "# " + "-" * 76, "",
                 "# Generated, never edited. Written by", f"#   {command}", "# from", *sources, "#",
                 "# Median capacitance in fF of the data input pins of each master's built",
                 "# view, which includes each pin's entry wire and port buffer. Pins counted:"]
        lines += [f"#   {master} {corner} {count}" for master, corner, _, count in rows]
        lines += [""] + [f"{master:<10} {corner:<6} {value:.4f}" for master, corner, value, _ in rows]
        pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    except (FitError, config_module.ConfigError, OSError) as error:
        print(f"fit_pins: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
