#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_eco.py : hold cells on a routed top, as a variant of its own
# ----------------------------------------------------------------------------
"""Put hold cells before named partition pins of a built variant's routed
top (hold_eco.tcl), route the changed nets, write the top's views again
(final.tcl) and judge the chip flat (judge.py run). The masters' views are
the source variant's. Each step is content-keyed like the flow's stages.

    flow/eco/hold_eco.py cluster_a2 --variant p850/round3 \\
        --list flow/eco/cluster_a2-p850-round3.txt --out p850/round3-eco

It is no stage of make full: make eco runs it on the last round that make
full built.
"""
import argparse
import os
import pathlib
import sys

FLOW_ECO = pathlib.Path(__file__).resolve().parent
REPO = FLOW_ECO.parent.parent
FLOW_TOP = REPO / "flow/top"
sys.path.insert(0, str(FLOW_TOP))
sys.path.insert(0, str(REPO / "flow"))
import run_top  # noqa: E402
import stage  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("arrangement", choices=["cluster_a2", "cluster_r"])
    parser.add_argument("--variant", required=True, help="built variant, e.g. p850/round3")
    parser.add_argument("--list", required=True, help="lines 'PIN COUNT'")
    parser.add_argument("--out", required=True, help="new variant, e.g. p850/round3-eco")
    parser.add_argument("--build", default=str(REPO / "build"), help="build root")
    parser.add_argument("--cores", default="8")
    args = parser.parse_args()

    root = pathlib.Path(args.build).resolve() / args.arrangement
    source, target = root / args.variant, root / args.out
    tool = source.parent / "tool"
    work = target / "top"
    results, reports, topviews = work / "results", work / "reports", target / "topviews"
    for folder in (results, reports, topviews):
        folder.mkdir(parents=True, exist_ok=True)
    views = target / "views"
    if not views.is_symlink():
        views.symlink_to(source / "views")
    eco_list = pathlib.Path(args.list).resolve()

    env = {
        "TOP_VIEWS": str(views), "TOP_FLOORPLAN": str(root / "floorplan"),
        "TOP_RESULTS": str(results), "TOP_REPORTS": str(reports), "TOP_VIEWS_OUT": str(topviews),
        "TOP_LAYER_RC": str(REPO / "flow/estimator/layer_rc.tcl"),
        "NUM_CORES": args.cores, "QT_QPA_PLATFORM": "offscreen",
        "HOLD_ECO_LIST": str(eco_list), "HOLD_ECO_SOURCE": str(source / "top/results"),
    }
    for corner in ("slow", "fast"):
        env[f"{corner.upper()}_MIN_LIB_FILES"] = " ".join(
            str(path) for path in run_top.min_views_of(views) if f".{corner}." in path.name)
    os.environ.update(env)

    config = FLOW_TOP / args.arrangement / "config.mk"
    scripts = [FLOW_TOP / name for name in ("session.tcl", "common.mk", "buffering.tcl")] + [config]
    design = args.arrangement
    steps = [
        ("hold_eco", run_top.make_command(config, work, views, FLOW_ECO / "hold_eco.tcl", "5_3_hold_eco"),
         [source / "top/results/5_2_route.odb", source / "top/results/5_1_grt.guide", eco_list,
          FLOW_ECO / "hold_eco.tcl"] + scripts + run_top.views_of(views, early=True),
         [results / "5_2_route.odb"]),
        ("final", run_top.make_command(config, work, views, FLOW_TOP / "final.tcl", "6_final"),
         [results / "5_2_route.odb", FLOW_TOP / "final.tcl"] + scripts,
         [topviews / f"{design}.{suffix}" for suffix in ("v", "odb", "slow.spef", "fast.spef")]),
        ("judge", [sys.executable, REPO / "flow/judge/judge.py", "run",
                   "--config", REPO / "configs" / f"{design}.toml",
                   "--variant-dir", target, "--out", target / "judge",
                   "--flight", tool / "flight.json", "--floorplan", tool / "floorplan.json"],
         [topviews, views, REPO / "flow/judge", REPO / "constraints", tool / "flight.json"],
         [target / "judge" / "judge.json"]),
    ]
    try:
        for name, command, inputs, outputs in steps:
            stage.run(name, [str(part) for part in command], inputs, outputs,
                      work / "stamps", work / "logs" / f"{name}.log", env)
    except stage.StageError as error:
        sys.exit(f"hold_eco: {error}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
