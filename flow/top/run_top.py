#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_top.py : top assembly driver, resumable by stage
# ----------------------------------------------------------------------------

import argparse
import os
import re
import pathlib
import sys
import time

FLOW_TOP = pathlib.Path(__file__).resolve().parent
REPO = FLOW_TOP.parent.parent
sys.path.insert(0, str(REPO / "flow"))
import stage  # noqa: E402

FLOORPLAN_STAGES = ["synth", "modes", "floorplan"]
VARIANT_STAGES = ["place", "repair", "route", "final"]
MASTERS = ["core", "l2slice", "hub"]


def min_views_of(folder):
    return [folder / f"{master}.{corner}.min.lib" for master in MASTERS for corner in ("slow", "fast")]


def views_of(folder, early=False):
    files = []
    for master in MASTERS:
        files += [folder / f"{master}.lef", folder / f"{master}.slow.lib", folder / f"{master}.fast.lib"]
    if early:
        files += min_views_of(folder)
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise stage.StageError("missing views: " + ", ".join(missing))
    return files


def lef_outline(path):
    """Size and pin rectangles of the macro in a LEF, for comparing views."""
    text = pathlib.Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M)
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)END\s+\1", text, re.M | re.S)
    shapes = {name: re.findall(r"RECT\s+([^;]+);", body) for name, body in pins}
    return (size.groups() if size else None), shapes


def check_frozen(floorplan_views, views):
    """The floorplan is reused as it stands, so every master keeps its outline and pins."""
    for master in MASTERS:
        if lef_outline(floorplan_views / f"{master}.lef") != lef_outline(views / f"{master}.lef"):
            raise stage.StageError(f"{master}.lef differs from the floorplan's view in size or pins")


def make_command(config, work, views, script, name):
    return ["make", "-s", "-C", os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
            f"DESIGN_CONFIG={config}", f"WORK_HOME={work}", f"TOP_VIEWS={views}",
            "run", f"RUN_SCRIPT={script}", f"RUN_LOG_NAME_STEM={name}"]


def main():
    parser = argparse.ArgumentParser(description="Top assembly of the test chip")
    parser.add_argument("arrangement", choices=["cluster_a2", "cluster_r"])
    parser.add_argument("--variant", help="variant folder with final views; without it, the floorplan is built")
    parser.add_argument("--build", default=str(REPO / "build"), help="build root")
    parser.add_argument("--to", help="last stage to run")
    parser.add_argument("--cores", default="3")
    parser.add_argument("--period", help="clk_core period in ps, overriding the SDC default")
    args = parser.parse_args()

    config = FLOW_TOP / args.arrangement / "config.mk"
    root = pathlib.Path(args.build).resolve() / args.arrangement
    floorplan = root / "floorplan"
    sdc = [REPO / "constraints" / "cluster.sdc"]
    scripts = [FLOW_TOP / name for name in ("session.tcl", "common.mk", "buffering.tcl")] + [config]

    if args.variant:
        base = root / args.variant
        views = base / "views"
        work = base / "top"
        stages = VARIANT_STAGES
    else:
        base = floorplan
        views = floorplan / "views"
        work = floorplan / "top"
        stages = FLOORPLAN_STAGES
    if args.to and args.to not in stages:
        parser.error(f"--to must be one of {', '.join(stages)}")

    results = work / "results"
    reports = work / "reports"
    topviews = base / "topviews"
    for folder in (results, reports, topviews):
        folder.mkdir(parents=True, exist_ok=True)

    netlist = results / f"{args.arrangement}.v"
    env = {
        "TOP_VIEWS": str(views),
        "TOP_NETLIST": str(netlist),
        "TOP_FLOORPLAN": str(floorplan),
        "TOP_RESULTS": str(results),
        "TOP_REPORTS": str(reports),
        "TOP_VIEWS_OUT": str(topviews),
        "NUM_CORES": args.cores,
        "QT_QPA_PLATFORM": "offscreen",
    }
    if args.period:
        env["CLK_CORE_PERIOD"] = args.period

    # Early-arc views for hold after the floorplan, which predates them
    for corner in ("slow", "fast"):
        env[f"{corner.upper()}_MIN_LIB_FILES"] = " ".join(
            str(views / f"{master}.{corner}.min.lib") for master in MASTERS) if args.variant else ""
    os.environ.update(env)

    # Fitted top layer RC, which only the stages after the floorplan read
    layer_rc = REPO / "flow/estimator/layer_rc.tcl"
    os.environ["TOP_LAYER_RC"] = str(layer_rc)

    rtl = sorted(p for p in (REPO / "rtl").rglob("*.sv"))
    plan = {
        "synth": (["make", "-s", "-C", os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                   f"DESIGN_CONFIG={config}", f"WORK_HOME={work}", f"TOP_VIEWS={views}",
                   "run-yosys", f"RUN_YOSYS_ARGS=-c {FLOW_TOP / 'synth.tcl'}"],
                  rtl + [FLOW_TOP / "synth.tcl"] + scripts, [netlist]),
        "floorplan": (make_command(config, work, views, FLOW_TOP / "floorplan.tcl", "floorplan"),
                      [netlist] + (views_of(views) if "floorplan" in stages else [])
                      + [FLOW_TOP / name for name in ("floorplan.tcl", "pins.tcl", "pdn.tcl", "balance.tcl", "channels.tcl")] + sdc + scripts,
                      [floorplan / "floorplan.odb", floorplan / "floorplan.guide", floorplan / "floorplan.def"]),
        "place": (make_command(config, work, views, FLOW_TOP / "place.tcl", "3_place"),
                  [floorplan / "floorplan.def", FLOW_TOP / "place.tcl", layer_rc] + sdc + scripts
                  + (views_of(views, early=True) if "place" in stages else []),
                  [results / "3_place.odb"]),
        "repair": (make_command(config, work, views, FLOW_TOP / "repair.tcl", "4_repair"),
                   [results / "3_place.odb", FLOW_TOP / "repair.tcl", layer_rc] + sdc + scripts,
                   [results / "4_repair.odb"]),
        "route": (make_command(config, work, views, FLOW_TOP / "route.tcl", "5_route"),
                  [results / "4_repair.odb", FLOW_TOP / "route.tcl", layer_rc] + sdc + scripts,
                  [results / "5_2_route.odb"]),
        "final": (make_command(config, work, views, FLOW_TOP / "final.tcl", "6_final"),
                  [results / "5_2_route.odb", FLOW_TOP / "final.tcl"] + sdc + scripts,
                  [topviews / f"{args.arrangement}.v", topviews / f"{args.arrangement}.odb",
                   topviews / f"{args.arrangement}.png",
                   topviews / f"{args.arrangement}.slow.spef", topviews / f"{args.arrangement}.fast.spef"]),
    }

    # Clock check of each mode on the synthesized top
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    std_libs = sorted(str(p) for p in (flow_home / "platforms/asap7/lib/NLDM").glob("asap7sc7p5t_*_RVT_SS_nldm_*.lib*")
                      if "FAKE" not in p.name)
    check_libs = " ".join(std_libs + [str(views / f"{master}.slow.lib") for master in MASTERS])
    modes = ["func", "half"]
    # A crash or a missing summary line fails the check as surely as a FAIL line
    check_command = ["bash", "-c", " && ".join(
        f"CHECK_MODE={mode} CHECK_MODE_SDC={REPO / 'constraints/modes' / (mode + '.sdc')} "
        f"sta -no_splash -exit {FLOW_TOP / 'check_modes.tcl'} > {reports / ('modes.' + mode + '.txt')} 2>&1; "
        f"grep -q '^checked 0 failures$' {reports / ('modes.' + mode + '.txt')}"
        for mode in modes)]
    plan["modes"] = (check_command,
                     [netlist, FLOW_TOP / "check_modes.tcl"] + sdc
                     + [REPO / "constraints/modes" / f"{mode}.sdc" for mode in modes]
                     + (views_of(views) if "modes" in stages else []),
                     [reports / f"modes.{mode}.txt" for mode in modes])
    env.update({"CHECK_LIBS": check_libs, "CHECK_NETLIST": str(netlist), "CHECK_TOP": args.arrangement,
                "CHECK_WORK": str(reports)})
    os.environ.update(env)

    times = {}
    try:
        if args.variant:
            check_frozen(floorplan / "views", views)
        for name in stages:
            command, inputs, outputs = plan[name]
            start = time.monotonic()
            stage.run(name, command, inputs, outputs, work / "stamps", work / "logs" / f"{name}.log", env)
            times[name] = time.monotonic() - start
            if name == args.to:
                break
    except stage.StageError as error:
        print(f"[top] {error}", file=sys.stderr)
        return 1
    for name, seconds in times.items():
        print(f"[top] {args.arrangement} {name:10s} {seconds:7.1f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except stage.StageError as error:
        sys.exit(f"[top] {error}")
