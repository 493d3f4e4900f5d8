#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py : reduced and full-size runs, resumable by content
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import freeze  # noqa: E402
import stage  # noqa: E402

MASTERS = ["core", "l2slice", "hub"]
MODES = ["func", "half"]
CORNERS = ["slow", "fast"]
LAST_ROUND = 3
# Part of its surplus over its demand that a data path with one budgeted
# segment keeps back from the first rebudget on (specification, section 3.7).
# The hub built its memory-port outputs up to their whole share of some 620 ps,
# and their routed delay moved by up to 125 ps between rounds (runs/31). The
# arrangement's configuration is frozen, so the flow passes it to rebudget.
SURPLUS_RESERVE = 0.5
PYTHON = sys.executable
# Fitted estimator files, which the configuration names
ESTIMATOR = ROOT / "flow/estimator"


def config_period(config):
    """The core clock period of an arrangement, in ps, from its configuration."""
    data = tomllib.loads(pathlib.Path(config).read_text())
    if "period" not in data:
        raise stage.StageError(f"{config} gives no period")
    return float(data["period"])


class Run:
    """One arrangement at one core clock period.

    The top floorplan does not depend on the period and is shared. Everything
    that does (the export, the budgets and every variant) sits under the
    period's own folder, so that candidate periods build side by side.
    """

    def __init__(self, arrangement, cores, period=None):
        self.arrangement = arrangement
        self.cores = cores
        self.config = ROOT / "configs" / f"{arrangement}.toml"
        self.period = float(period) if period else config_period(self.config)
        self.root = ROOT / "build" / arrangement
        self.tag = f"p{self.period:g}"
        self.build = self.root / self.tag
        self.tool = self.build / "tool"
        self.stamps = self.build / "stamps"
        self.logs = self.build / "logs"
        # Baseline variants whose harvests give each donor its own guard
        self.seeds = []
        self.tool.mkdir(parents=True, exist_ok=True)
        # Every tool that reads the top SDC takes the period from here
        os.environ["CLK_CORE_PERIOD"] = f"{self.period:g}"

    def stage(self, name, command, inputs, outputs, shared=False):
        """One stage, keyed on its inputs' content; shared stages do not depend on the period."""
        if shared:
            return stage.run(f"{self.arrangement}.{name}", [str(part) for part in command],
                             [pathlib.Path(path) for path in inputs], outputs, self.root / "stamps",
                             self.root / "logs" / f"{name}.log")
        return stage.run(f"{self.arrangement}.{self.tag}.{name}", [str(part) for part in command],
                         [pathlib.Path(path) for path in inputs], outputs, self.stamps, self.logs / f"{name}.log")

    def parallel(self, calls):
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(calls)) as pool:
            for future in [pool.submit(call) for call in calls]:
                future.result()

    def block_make(self, master, variant, target, seed=1):
        return ["make", "-f", ROOT / "flow/blocks/Makefile", target, f"MASTER={master}",
                f"ARRANGEMENT={self.arrangement}", f"VARIANT={variant}", f"SEED={seed}", f"CORES={self.cores}"]

    def variant_path(self, name):
        """A variant's folder under the arrangement, as the block and top flows name it."""
        return f"{self.tag}/{name}"

    # ------------------------------------------------------------------------
    # Floorplan and budgets
    # ------------------------------------------------------------------------

    def floorplan(self):
        views = self.root / "floorplan" / "views"
        rtl = [ROOT / "rtl", ROOT / "flow/blocks"]
        self.parallel([
            (lambda master=master: self.stage(
                f"floorplan.{master}", self.block_make(master, "floorplan", "floorplan-views"), rtl,
                [views / f"{master}.lef", views / f"{master}.slow.lib", views / f"{master}.fast.lib"],
                shared=True))
            for master in MASTERS])

        plan = self.root / "floorplan"
        # Only what the floorplan step reads, so that a change to the later top
        # stages leaves the frozen floorplan standing
        top_scripts = [ROOT / "flow/top" / name for name in
                       ("run_top.py", "synth.tcl", "floorplan.tcl", "pins.tcl", "pdn.tcl", "balance.tcl",
                        "channels.tcl", "check_modes.tcl", "session.tcl", "common.mk", "buffering.tcl")]
        self.stage("floorplan.top", [PYTHON, ROOT / "flow/top/run_top.py", self.arrangement],
                   [views, ROOT / "flow/top" / self.arrangement, ROOT / "constraints", ROOT / "rtl/top"] + top_scripts,
                   [plan / "floorplan.odb", plan / "floorplan.guide"], shared=True)

        self.stage("export", ["anglerfish", "export", "--config", self.config, "--work", self.tool,
                              "--odb", plan / "floorplan.odb", "--guides", plan / "floorplan.guide",
                              "--views", views],
                   [plan / "floorplan.odb", plan / "floorplan.guide", views, ROOT / "anglerfish", ESTIMATOR,
                    self.config],
                   [self.tool / "floorplan.json"])

        placeholder = ROOT / "flow/blocks/placeholder.sdc"

        def demand(master):
            netlist = (self.root / "floorplan/blocks" / master / "results/asap7" / master / "base/1_2_yosys.v")
            self.stage(f"demand.{master}",
                       ["anglerfish", "demand", "--config", self.config, "--work", self.tool, "--master", master,
                        "--netlist", netlist] + sum([["--sdc", f"{mode}={placeholder}"] for mode in MODES], []),
                       [netlist, placeholder, ROOT / "anglerfish", self.config],
                       [self.tool / "demand" / f"{master}.json"])

        self.parallel([(lambda master=master: demand(master)) for master in MASTERS])

        self.stage("estimate", ["anglerfish", "estimate", "--config", self.config, "--work", self.tool],
                   [self.tool / "floorplan.json", ROOT / "anglerfish", ROOT / "flow/top/buffering.tcl", ESTIMATOR,
                    self.config],
                   [self.tool / "flight.json"])
        inputs = [self.tool / "floorplan.json", self.tool / "demand", self.tool / "flight.json",
                  ROOT / "anglerfish", self.config]
        self.stage("budget.round0", ["anglerfish", "budget", "--config", self.config, "--work", self.tool,
                                     "--round", "0"], inputs, [self.tool / "round0" / "budget.json"])
        self.stage("baseline", ["anglerfish", "baseline", "--config", self.config, "--work", self.tool],
                   inputs, [self.tool / "baseline" / "sdc" / "core.sdc"])

    # ------------------------------------------------------------------------
    # One implementation of the chip from a set of block SDCs
    # ------------------------------------------------------------------------

    def variant(self, name, sdc_dir, seed=1):
        folder = self.build / name
        sdc = folder / "sdc"
        # Files with unchanged content keep their dates, so that the block flows
        # of masters whose budget did not move are not started again.
        sdc.mkdir(parents=True, exist_ok=True)
        wanted = {path.name for path in pathlib.Path(sdc_dir).iterdir()}
        for path in sdc.iterdir():
            if path.name not in wanted:
                path.unlink()
        for file_name in sorted(wanted):
            source, target = pathlib.Path(sdc_dir) / file_name, sdc / file_name
            if not target.exists() or target.read_bytes() != source.read_bytes():
                shutil.copy2(source, target)

        views = folder / "views"
        self.parallel([
            (lambda master=master: self.stage(
                f"{name}.{master}", self.block_make(master, self.variant_path(name), "flow", seed),
                [ROOT / "rtl", ROOT / "flow/blocks", sdc],
                [views / f"{master}.v", views / f"{master}.slow.spef", views / f"{master}.fast.spef",
                 views / f"{master}.slow.min.lib", views / f"{master}.fast.min.lib"]))
            for master in MASTERS])

        top = folder / "topviews"
        design = self.arrangement
        self.stage(f"{name}.top", [PYTHON, ROOT / "flow/top/run_top.py", self.arrangement,
                                   "--variant", self.variant_path(name), "--period", f"{self.period:g}"],
                   [views, self.root / "floorplan" / "floorplan.odb", ROOT / "flow/top", ROOT / "constraints",
                    ESTIMATOR / "layer_rc.tcl"],
                   [top / f"{design}.v", top / f"{design}.slow.spef", top / f"{design}.fast.spef"])

        # The flight bar holds the floorplan estimate. Round 0's own flight.json
        # adds the hold buffers it planned on top nets. Later rounds budget on
        # the flight times as built, so their own flight.json is no estimate.
        flight = self.tool / "flight.json"
        if name == "round0" and (pathlib.Path(sdc_dir).parent / "flight.json").exists():
            flight = pathlib.Path(sdc_dir).parent / "flight.json"
        judge = folder / "judge"
        self.stage(f"{name}.judge", [PYTHON, ROOT / "flow/judge/judge.py", "run", "--config", self.config,
                                     "--variant-dir", folder, "--out", judge,
                                     "--flight", flight,
                                     "--floorplan", self.tool / "floorplan.json"],
                   [views, top, ROOT / "flow/judge", ROOT / "constraints", flight],
                   [judge / "judge.json"])
        return judge / "judge.json"

    def spread(self, seeds):
        """Per-endpoint setup spread of the judged baseline seeds, the rebudget's stop threshold."""
        command = [PYTHON, ROOT / "flow/judge/judge.py", "spread"]
        for seed in seeds:
            command += ["--judge-dir", self.build / f"baseline-s{seed}" / "judge"]
        done = subprocess.run([str(part) for part in command], capture_output=True, text=True)
        if done.returncode != 0:
            raise stage.StageError(f"baseline spread: {done.stderr.strip()}")
        return float(done.stdout.strip())

    def next_round(self, name, number, spread):
        """Harvest a judged round and budget the next one on its latencies as built.

        With the baseline seeds harvested (self.seeds), each donor keeps its
        own rerun spread as its guard.
        """
        seeds = self.seeds
        self.harvest(name)
        asbuilt = self.tool / f"asbuilt-{name}" / "floorplan.json"
        flight = asbuilt.with_name("flight.json")
        judged = self.build / name / "judge" / "judge.json"
        self.stage(f"{name}.asbuilt", [PYTHON, ROOT / "flow/judge/judge.py", "asbuilt", "--judge", judged,
                                       "--floorplan", self.tool / "floorplan.json", "--out", asbuilt,
                                       "--flight", self.tool / "flight.json", "--flight-out", flight],
                   [judged.parent, self.tool / "floorplan.json", self.tool / "flight.json", ROOT / "flow/judge"],
                   [asbuilt, flight])
        results = self.results(name)
        self.stage(f"rebudget.{name}", ["anglerfish", "rebudget", "--config", self.config, "--work", self.tool,
                                        "--round", str(number), "--floorplan", asbuilt, "--flight", flight,
                                        "--spread", f"{spread:.1f}", "--results", results,
                                        "--surplus-reserve", f"{SURPLUS_RESERVE:g}"]
                   + sum([["--baseline-results", self.results(seed)] for seed in seeds], []),
                   [results, self.tool / name, asbuilt, flight, ROOT / "anglerfish", ESTIMATOR,
                    self.config] + [self.results(seed) for seed in seeds],
                   [self.tool / f"round{number + 1}" / "budget.json"])

    def results(self, name):
        # Each round is harvested into a folder of its own. With one shared
        # folder, a restarted run rebudgeted a round on the next round's harvest.
        return self.tool / f"results-{name}"

    def harvest(self, name):
        folder = self.build / name
        for master in MASTERS:
            views = folder / "views"
            command = ["anglerfish", "harvest", "--config", self.config, "--work", self.tool, "--master", master,
                       "--odb", views / f"{master}.odb", "--out", self.results(name)]
            command += sum([["--spef", f"{corner}={views / f'{master}.{corner}.spef'}"] for corner in CORNERS], [])
            command += sum([["--sdc", f"{mode}={folder / 'sdc' / f'{master}.{mode}.sdc'}"] for mode in MODES], [])
            self.stage(f"{name}.harvest.{master}", command,
                       [views / f"{master}.odb", folder / "sdc", ROOT / "anglerfish", self.config],
                       [self.results(name) / master / f"{corner}.{mode}.json"
                        for corner in CORNERS for mode in MODES])


def converged(budget):
    """The stop rule's verdict, written by rebudget into the round's budget."""
    data = json.loads(pathlib.Path(budget).read_text())
    verdict = data.get("moves", {}).get("converged")
    if not isinstance(verdict, bool):
        raise stage.StageError(f"{budget} has no moves.converged verdict")
    return verdict


def rounds(run, round0, spread):
    """Rounds budgeted on a judged round 0 until the stop rule ends them; the judged files in order."""
    judged = [round0]
    for number in range(LAST_ROUND):
        run.next_round(f"round{number}", number, spread)
        name = f"round{number + 1}"
        judged.append(run.variant(name, run.tool / name / "sdc"))
        if converged(run.tool / name / "budget.json"):
            break
    return judged


def last_round_check(run, name, judged):
    """Harvest of the round that the stop rule ended on, and the invariant check of its budget."""
    run.harvest(name)
    results = run.results(name)
    budget = run.tool / name / "budget.json"
    folder = run.build / name / "judge" / "invariants"
    check = folder / "invariants.json"
    run.stage(f"{name}.invariants", [PYTHON, ROOT / "flow/judge/invariants.py", "run", "--budget", budget,
                                     "--results", results, "--judge", judged, "--work", folder,
                                     "--period", f"{run.period:g}", "--out", check],
              [budget, results, judged, ROOT / "flow/judge"], [check])


# ----------------------------------------------------------------------------
# Reduced configuration
# ----------------------------------------------------------------------------

class ReducedRun(Run):
    """The reduced chip, whose block flows stop after global route."""

    def block_make(self, master, variant, target, seed=1):
        command = super().block_make(master, variant, target, seed)
        return command + ["STOP_AFTER=grt"] if target == "flow" else command


def reduced(run):
    """Budget, round 0 built and judged, harvest, rebudget and the invariant check."""
    run.floorplan()
    judged = run.variant("round0", run.tool / "round0" / "sdc")

    # The harvest of each master and the judged slack of each budgeted path
    # do not wait on one another
    folder = run.build / "round0"
    views = folder / "views"
    budget = run.tool / "round0" / "budget.json"
    paths = folder / "judge" / "paths"
    invariants = [PYTHON, ROOT / "flow/judge/invariants.py"]
    common = ["--budget", budget, "--judge", judged, "--work", paths]
    calls = [lambda: run.stage("round0.paths", invariants + ["measure", "--period", f"{run.period:g}"] + common,
                               [budget, judged, ROOT / "flow/judge"],
                               [paths / f"paths.{mode}.{corner}.tsv" for mode in MODES for corner in CORNERS])]
    results = run.results("round0")
    for master in MASTERS:
        command = ["anglerfish", "harvest", "--config", run.config, "--work", run.tool, "--master", master,
                   "--odb", views / f"{master}.odb", "--out", results]
        command += sum([["--spef", f"{corner}={views / f'{master}.{corner}.spef'}"] for corner in CORNERS], [])
        command += sum([["--sdc", f"{mode}={folder / 'sdc' / f'{master}.{mode}.sdc'}"] for mode in MODES], [])
        outputs = [results / master / f"{corner}.{mode}.json" for corner in CORNERS for mode in MODES]
        calls.append(lambda master=master, command=command, outputs=outputs: run.stage(
            f"round0.harvest.{master}", command,
            [views / f"{master}.odb", folder / "sdc", ROOT / "anglerfish", run.config], outputs))
    run.parallel(calls)

    run.stage("rebudget.round0", ["anglerfish", "rebudget", "--config", run.config, "--work", run.tool,
                                  "--round", "0", "--results", results,
                                  "--surplus-reserve", f"{SURPLUS_RESERVE:g}"],
              [results, run.tool / "round0", ROOT / "anglerfish", run.config],
              [run.tool / "round1" / "budget.json"])

    check = folder / "judge" / "invariants.json"
    run.stage("round0.invariants", invariants + ["check", "--results", results, "--out", check] + common,
              [budget, results, judged, paths, ROOT / "flow/judge"], [check])


def main():
    parser = argparse.ArgumentParser(description="reduced configuration or full-size runs")
    parser.add_argument("what", choices=["reduced", "full", "baseline", "floorplan", "variant", "round"])
    parser.add_argument("--number", type=int, help="round to budget and build, with 'round'")
    parser.add_argument("--arrangement", default="cluster_a2")
    parser.add_argument("--name", help="variant folder, with 'variant'")
    parser.add_argument("--sdc", choices=["baseline"] + [f"round{number}" for number in range(LAST_ROUND + 1)],
                        help="budget of the variant")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seeds", type=int, default=3, help="baseline seeds, 1 to this")
    parser.add_argument("--first-seed", type=int, default=1, help="first baseline seed")
    parser.add_argument("--cores", type=int, default=5)
    parser.add_argument("--period", type=float, help="core clock period in ps; default, the configuration's")
    args = parser.parse_args()
    try:
        if args.what == "reduced":
            reduced(ReducedRun("cluster_r", args.cores, args.period))
            return 0

        run = Run(args.arrangement, args.cores, args.period)
        if args.what == "floorplan":
            run.floorplan()
            return 0
        if args.what not in ("variant", "round"):
            run.floorplan()
        if args.arrangement in freeze.FROZEN and args.period is None:
            # A frozen arrangement runs only as its manifest gives it. A
            # candidate period (--period) is a trial before the freeze.
            problems = freeze.check(args.arrangement, ROOT, freeze.built_files(args.arrangement, ROOT / "build"))
            if problems:
                raise stage.StageError(f"{args.arrangement} differs from its frozen manifest: "
                                       + ", ".join(problems[:5]))
        if args.what == "variant":
            sdc = run.tool / args.sdc / "sdc"
            run.variant(args.name, sdc, args.seed)
            if args.sdc != "baseline":
                run.harvest(args.name)
            return 0

        seeds = range(args.first_seed, args.seeds + 1)
        if args.what == "round":
            # One round as make full builds it, from the judged round before
            if args.number is None or not 0 <= args.number <= LAST_ROUND:
                raise stage.StageError(f"--number must be 0 to {LAST_ROUND}")
            if args.number > 0:
                run.seeds = [f"baseline-s{seed}" for seed in seeds]
                run.next_round(f"round{args.number - 1}", args.number - 1, run.spread(seeds))
            name = f"round{args.number}"
            run.variant(name, run.tool / name / "sdc", args.seed)
            return 0

        if args.what == "baseline":
            run.parallel([(lambda seed=seed: run.variant(f"baseline-s{seed}", run.tool / "baseline" / "sdc", seed))
                          for seed in seeds])
            return 0

        # Round 0 and the baseline seeds share nothing after the budget pass,
        # so they build side by side. The later rounds stop on the seeds'
        # per-endpoint spread, so they wait for the baselines.
        outcome = {"baselines": [None] * len(seeds)}
        calls = [(lambda index=index, seed=seed: outcome["baselines"].__setitem__(
            index, run.variant(f"baseline-s{seed}", run.tool / "baseline" / "sdc", seed)))
            for index, seed in enumerate(seeds)]
        calls.append(lambda: outcome.__setitem__("round0", run.variant("round0", run.tool / "round0" / "sdc")))
        run.parallel(calls)
        # Each baseline seed built every master on the same SDC, so their
        # harvests give each segment's own rerun spread
        run.seeds = [f"baseline-s{seed}" for seed in seeds]
        run.parallel([(lambda name=name: run.harvest(name)) for name in run.seeds])
        outcome["rounds"] = rounds(run, outcome["round0"], run.spread(seeds))
        for number, candidate in enumerate(outcome["rounds"]):
            name = f"round{number}"
            command = [PYTHON, ROOT / "flow/judge/judge.py", "compare", "--candidate", candidate,
                       "--out", run.build / name / "judge" / "bars.json"]
            for path in outcome["baselines"]:
                command += ["--baseline", path]
            run.stage(f"{name}.bars", command, outcome["baselines"] + [candidate],
                      [run.build / name / "judge" / "bars.json"])
        last = len(outcome["rounds"]) - 1
        last_round_check(run, f"round{last}", outcome["rounds"][last])
        return 0
    except (stage.StageError, freeze.FreezeError) as error:
        print(f"run: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
