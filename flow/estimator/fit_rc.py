#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fit_rc.py : top layer RC fitted on the reduced routed top
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import pathlib
import shlex
import shutil
import subprocess
import sys
import tempfile

import numpy

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
from anglerfish import config as config_module  # noqa: E402
from anglerfish import estimate  # noqa: E402

WIRES_SCRIPT = pathlib.Path(__file__).with_name("wires.tcl")

# The estimator's constants may be fitted on the reduced configuration only.
REDUCED_DESIGN = "cluster_r"

# Routing layers of the top (platform minimum, MAX_ROUTING_LAYER of flow/top)
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")

# A layer is fitted when at least MIN_NETS nets run MIN_RUN um or more on it
MIN_NETS = 20
MIN_RUN  = 5.0

# Nets shorter than this are left out of the fit quality figures
QUALITY_LENGTH = 20.0

SPEF_CAP_UNITS = {"PF": 1e3, "FF": 1.0}
SPEF_RES_UNITS = {"OHM": 1e-3, "KOHM": 1.0}
SPEF_HEADER    = {"*SPEF", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                  "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT", "*POWER_NETS", "*GROUND_NETS"}


class FitError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def routed_wires(odb, work):
    """Per net: routed um per layer, via cuts per cut layer and the pin names."""
    if shutil.which("openroad") is None:
        raise FitError("openroad is not on PATH")
    out = work / "wires.json"
    log = work / "wires.log"
    env = dict(os.environ, WIRES_ODB=str(odb), WIRES_OUT=str(out))
    with open(log, "w") as handle:
        finished = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(WIRES_SCRIPT)],
                                  stdout=handle, stderr=subprocess.STDOUT, env=env, check=False)
    if finished.returncode != 0 or not out.exists():
        raise FitError(f"wires.tcl failed with status {finished.returncode}; see {log}")

    try:
        raw = json.loads(out.read_text())
    except json.JSONDecodeError as error:
        raise FitError(f"{out}: {error}") from None
    nets = {}
    for name, record in raw.items():
        nets[name] = {"lengths": {layer: float(value) for layer, value in record["lengths"].items()},
                      "cuts": {cut: int(value) for cut, value in record["cuts"].items()},
                      "pins": set(record["pins"])}
    if not nets:
        raise FitError(f"{odb}: no routed nets")
    return nets


def read_spef(path):
    """Design name and, per net, total resistance (kohm) and capacitance (fF).

    The D_NET total holds ground and coupling capacitance alike, so coupling
    is counted as ground capacitance with a Miller factor of one.
    """
    design = None
    cap_scale = res_scale = None
    names = {}
    nets = {}
    net = None
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        key = words[0]
        if key in SPEF_HEADER:
            section = None
        elif key == "*DESIGN":
            design = words[1].strip('"')
        elif key == "*C_UNIT":
            unit = words[2].upper()
            if unit not in SPEF_CAP_UNITS:
                raise FitError(f"{path}:{number}: unknown capacitance unit {words[2]}")
            cap_scale = float(words[1]) * SPEF_CAP_UNITS[unit]
        elif key == "*R_UNIT":
            unit = words[2].upper()
            if unit not in SPEF_RES_UNITS:
                raise FitError(f"{path}:{number}: unknown resistance unit {words[2]}")
            res_scale = float(words[1]) * SPEF_RES_UNITS[unit]
        elif key == "*NAME_MAP":
            section = "names"
        elif key == "*PORTS":
            section = "ports"
        elif key == "*D_NET":
            if cap_scale is None or res_scale is None:
                raise FitError(f"{path}:{number}: D_NET ahead of the unit lines")
            name = names.get(words[1], words[1])
            net = nets.setdefault(name, {"cap": float(words[2]) * cap_scale, "res": 0.0, "resistors": 0})
            section = "net"
        elif key in ("*CONN", "*CAP"):
            section = key
        elif key == "*RES":
            section = "res"
        elif key == "*END":
            net, section = None, None
        elif section == "names" and key.startswith("*") and len(words) == 2:
            names[key] = words[1]
        elif section == "res":
            if len(words) != 4:
                raise FitError(f"{path}:{number}: unparsed resistor {line!r}")
            net["res"] += float(words[3]) * res_scale
            net["resistors"] += 1
        elif section in ("*CONN", "*CAP", "ports"):
            continue
        else:
            raise FitError(f"{path}:{number}: unparsed line {line!r}")
    if not nets:
        raise FitError(f"{path}: no D_NET")
    return design, nets


def plain(name):
    return name.replace("\\", "")


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


# ----------------------------------------------------------------------------
# Least squares
# ----------------------------------------------------------------------------

def nnls(matrix, target, iterations=None):
    """Lawson and Hanson's active-set solution of min |Ax - b| with x >= 0."""
    rows, columns = matrix.shape
    solution = numpy.zeros(columns)
    passive = numpy.zeros(columns, dtype=bool)
    gradient = matrix.T @ (target - matrix @ solution)
    tolerance = 1e-10 * max(1.0, numpy.abs(gradient).max())
    for _ in range(iterations or 3 * columns + 30):
        free = ~passive & (gradient > tolerance)
        if not free.any():
            return solution
        passive[numpy.argmax(numpy.where(free, gradient, -numpy.inf))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = numpy.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
            solution[~passive] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    raise FitError("non-negative least squares did not converge")


def fit(rows, quantity, fixed, layers, cuts):
    """Per-layer and per-cut coefficients of one quantity; fixed layers keep their value."""
    free_layers = [layer for layer in layers if layer not in fixed]
    columns = free_layers + cuts
    matrix = numpy.array([[row["lengths"].get(name, 0.0) for name in free_layers] +
                          [float(row["cuts"].get(name, 0)) for name in cuts] for row in rows])
    target = numpy.array([row[quantity] - sum(value * row["lengths"].get(layer, 0.0)
                                              for layer, value in fixed.items()) for row in rows])
    # Each row is scaled by the net's own total, so that every net counts alike
    # and the fit keeps the relative error small, which the flight bar judges.
    # Unscaled, the many short crossing nets came out 23% high in capacitance.
    actual = numpy.array([row[quantity] for row in rows])
    if (actual <= 0).any():
        raise FitError(f"net {rows[int(numpy.argmin(actual))]['net']} has no extracted {quantity}")
    solution = nnls(matrix / actual[:, None], target / actual)
    values = dict(zip(columns, solution.tolist()))
    values.update(fixed)
    predicted = numpy.array([sum(values[layer] * row["lengths"].get(layer, 0.0) for layer in layers) +
                             sum(values[cut] * row["cuts"].get(cut, 0) for cut in cuts) for row in rows])
    long_nets = numpy.array([sum(row["lengths"].values()) >= QUALITY_LENGTH for row in rows])
    error = (predicted - actual) / numpy.maximum(actual, 1e-12)
    quality = {"nets": int(long_nets.sum()),
               "rms": float(numpy.sqrt(numpy.mean(error[long_nets] ** 2))) if long_nets.any() else None,
               "median": float(numpy.median(error[long_nets])) if long_nets.any() else None}
    zero = [name for name in free_layers if values[name] <= 0.0]
    return values, quality, zero


# ----------------------------------------------------------------------------
# Detour
# ----------------------------------------------------------------------------

def tree_length(floorplan, net):
    points = [estimate.pin_position(floorplan, net["driver"])] + \
             [estimate.pin_position(floorplan, sink) for sink in sorted(net["sinks"])]
    guides = sorted((float(box[0]), float(box[1]), float(box[2]), float(box[3]), str(box[4]))
                    for box in net.get("guides") or [])
    xs, ys, nx, _, edges = estimate.grid_route(points, guides)
    total = 0.0
    for above, below, _, _ in edges:
        ja, ia = divmod(above, nx)
        jb, ib = divmod(below, nx)
        total += abs(xs[ia] - xs[ib]) + abs(ys[ja] - ys[jb])
    return total


def detour_rows(floorplan, wires):
    """Routed and tree length of nets that the route kept as planned, between fixed pins only."""
    rows = []
    for name, net in sorted(floorplan["nets"].items()):
        if net.get("clock") or net.get("constant") is not None or not net.get("sinks"):
            continue
        pins = {net["driver"]} | set(net["sinks"])
        if not all(estimate.pin_kind(floorplan, pin)[0] in ("port", "partition") for pin in pins):
            continue
        routed = wires.get(name)
        if routed is None or routed["pins"] != pins:
            continue
        planned = tree_length(floorplan, net)
        if planned <= 0:
            continue
        rows.append({"net": name, "routed": sum(routed["lengths"].values()), "tree": planned})
    return rows


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def layer_rc_text(command, inputs, resistance, capacitance, fitted, kept, counts, quality, detour):
    lines = [
        "# " + "-" * 76,
        "# layer_rc.tcl : top layer RC fitted on the reduced routed top",
        "# " + "-" * 76,
        "",
        "# Generated, never edited. Written by",
        f"#   {command}",
        "# from",
    ]
    lines += [f"#   {path} (sha256 {value})" for path, value in inputs]
    lines += [
        "#",
        "# Source it after the platform's setRC.tcl. It holds only the layers that",
        "# were fitted, in the units of setRC.tcl (kohm/um and fF/um). Resistance",
        "# and capacitance are non-negative least squares over the routed nets,",
        "# routed um per layer (and via cuts, for resistance) against each net's",
        "# total in the SPEF, every net weighted by the inverse of that total.",
        "# Coupling capacitance is counted as ground.",
        f"# Layers with fewer than {MIN_NETS} nets of {MIN_RUN:g} um or more keep the platform",
        f"# value: {', '.join(kept) if kept else 'none'}.",
        "#",
        f"#   layer  nets   R kohm/um     C fF/um",
    ]
    for layer in fitted:
        lines.append(f"#   {layer:5}  {counts[layer]:4}   {resistance[layer]:.5e}   {capacitance[layer]:.5e}")
    lines += [
        "#",
        f"# Fit error on {quality['res']['nets']} nets of {QUALITY_LENGTH:g} um or more, RMS of (fit - SPEF) / SPEF:",
        f"#   resistance {quality['res']['rms']:.3f}, capacitance {quality['cap']['rms']:.3f}",
        f"# Detour, routed over estimator tree length: {detour}",
        "",
    ]
    for layer in fitted:
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer]:.5e} -capacitance {capacitance[layer]:.5e}")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="fit the top layer RC on the reduced routed top")
    parser.add_argument("--config", required=True, help="configuration of the reduced arrangement")
    parser.add_argument("--topviews", required=True, help="folder with DESIGN.odb and DESIGN.slow.spef")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the same arrangement")
    parser.add_argument("--out", required=True, help="layer RC file to write")
    args = parser.parse_args(argv)

    try:
        config = config_module.load(args.config)
        if config.design != REDUCED_DESIGN:
            raise FitError(f"the configuration is {config.design}; only {REDUCED_DESIGN} may be fitted on")
        topviews = pathlib.Path(args.topviews)
        odb = topviews / f"{config.design}.odb"
        spef = topviews / f"{config.design}.slow.spef"
        floorplan_path = pathlib.Path(args.floorplan)
        platform_rc = config.platform / "setRC.tcl"
        for path in (odb, spef, floorplan_path, platform_rc):
            if not path.is_file():
                raise FitError(f"missing input {path}")
        floorplan = json.loads(floorplan_path.read_text())
        if floorplan.get("design") != REDUCED_DESIGN:
            raise FitError(f"{floorplan_path} is of design {floorplan.get('design')}, not {REDUCED_DESIGN}")
        platform_layers, _ = estimate.read_rc(platform_rc)

        # routed lengths and extracted totals
        design, extracted = read_spef(spef)
        if design != REDUCED_DESIGN:
            raise FitError(f"{spef} is of design {design}, not {REDUCED_DESIGN}")
        with tempfile.TemporaryDirectory(prefix="fit_rc-") as scratch:
            wires = routed_wires(odb, pathlib.Path(scratch))
        by_plain = {plain(name): value for name, value in extracted.items()}
        rows = []
        unmatched = []
        for name, wire in sorted(wires.items()):
            found = by_plain.get(plain(name))
            if found is None:
                unmatched.append(name)
                continue
            if found["resistors"] == 0 or not wire["lengths"]:
                continue
            rows.append(dict(wire, net=name, res=found["res"], cap=found["cap"]))
        if unmatched:
            raise FitError(f"{len(unmatched)} routed nets are not in {spef.name}, such as {unmatched[0]}")
        if not rows:
            raise FitError("no net has both routed wires and extracted resistors")

        # layers with enough nets are fitted, the others keep the platform value
        layers = sorted({layer for row in rows for layer in row["lengths"]}, key=lambda name: int(name[1:]))
        cuts = sorted({cut for row in rows for cut in row["cuts"]}, key=lambda name: int(name[1:]))
        counts = {layer: sum(row["lengths"].get(layer, 0.0) >= MIN_RUN for row in rows) for layer in layers}
        fitted = [layer for layer in SIGNAL_LAYERS if counts.get(layer, 0) >= MIN_NETS]
        kept = [layer for layer in SIGNAL_LAYERS if layer not in fitted]
        if not fitted:
            raise FitError(f"no signal layer carries {MIN_NETS} nets of {MIN_RUN:g} um")
        for layer in layers:
            if layer not in platform_layers:
                raise FitError(f"routed layer {layer} has no RC in {platform_rc}")
        fixed_res = {layer: platform_layers[layer][0] for layer in layers
                     if layer not in fitted and counts[layer] < MIN_NETS}
        fixed_cap = {layer: platform_layers[layer][1] for layer in fixed_res}
        # Via cuts enter the resistance fit only. Neither the estimator nor
        # estimate_parasitics gives a via any capacitance, so the layers carry it.
        resistance, res_quality, res_zero = fit(rows, "res", fixed_res, layers, cuts)
        capacitance, cap_quality, cap_zero = fit(rows, "cap", fixed_cap, layers, [])
        zero = sorted(set(res_zero + cap_zero) & set(fitted))
        if zero:
            raise FitError(f"the fit leaves layer(s) {', '.join(zero)} at zero; the data do not support them")

        # detour of the routed nets over the estimator's tree
        detour = detour_rows(floorplan, wires)
        if len(detour) >= MIN_NETS:
            routed = numpy.array([row["routed"] for row in detour])
            tree = numpy.array([row["tree"] for row in detour])
            slope = float(nnls((tree / routed)[:, None], numpy.ones(len(detour)))[0])
            ratio = routed / tree
            detour_text = (f"{slope:.3f} on {len(detour)} nets (median {numpy.median(ratio):.3f}, "
                           f"10th to 90th percentile {numpy.percentile(ratio, 10):.3f} to "
                           f"{numpy.percentile(ratio, 90):.3f})")
        else:
            detour_text = f"not fitted, {len(detour)} nets kept their planned pins"

        # report and file
        relative = [pathlib.Path(os.path.relpath(path, ROOT)) for path in (odb, spef, floorplan_path)]
        command = "python3 flow/estimator/fit_rc.py " + " ".join(
            shlex.quote(word) for word in ["--config", os.path.relpath(args.config, ROOT),
                                           "--topviews", os.path.relpath(topviews, ROOT),
                                           "--floorplan", os.path.relpath(floorplan_path, ROOT),
                                           "--out", os.path.relpath(args.out, ROOT)])
        text = layer_rc_text(command, [(path, digest(ROOT / path)) for path in relative],
                             resistance, capacitance, fitted, kept, counts,
                             {"res": res_quality, "cap": cap_quality}, detour_text)
        out = pathlib.Path(args.out)
        part = out.with_name(out.name + ".part")
        part.write_text(text)
        os.replace(part, out)
    except (FitError, config_module.ConfigError, estimate.EstimateError, OSError) as error:
        print(f"fit_rc: error: {error}", file=sys.stderr)
        return 2

    print(f"fit_rc: {len(rows)} nets, {len(fitted)} layers fitted, written {out}")
    print(f"{'layer':6} {'nets':>5} {'R fit':>9} {'R setRC':>9} {'C fit':>9} {'C setRC':>9}")
    for layer in layers:
        mark = "" if layer in fitted else "  (platform)" if layer in SIGNAL_LAYERS else "  (not written)"
        print(f"{layer:6} {counts[layer]:5} {resistance[layer] * 1e3:9.2f} {platform_layers[layer][0] * 1e3:9.2f} "
              f"{capacitance[layer]:9.4f} {platform_layers[layer][1]:9.4f}{mark}")
    for cut in cuts:
        print(f"{cut:6}       {resistance[cut] * 1e3:9.2f} ohm per cut (not written)")
    print(f"fit error, RMS: resistance {res_quality['rms']:.3f}, capacitance {cap_quality['rms']:.3f}, "
          f"median resistance {res_quality['median']:+.3f}, capacitance {cap_quality['median']:+.3f}")
    print(f"detour: {detour_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
