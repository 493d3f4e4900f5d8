# ----------------------------------------------------------------------------
# cli.py : anglerfish command line
# ----------------------------------------------------------------------------

import argparse
import json
import math
import pathlib
import sys
import tempfile

from anglerfish import config as config_module
from anglerfish.model import ModelError, Staging, load_demand, load_flight, load_floorplan, load_json, load_results

EXIT_INPUT = 2


class UsageError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise UsageError(message)


def pairs(values, what):
    found = {}
    for value in values or []:
        name, sep, path = value.partition("=")
        if not sep or not name or not path:
            raise UsageError(f"--{what} takes NAME=PATH, not {value!r}")
        if name in found:
            raise UsageError(f"--{what} names {name} twice")
        found[name] = pathlib.Path(path)
    return found


def lazy(name):
    import importlib
    try:
        return importlib.import_module(f"anglerfish.{name}")
    except ModuleNotFoundError as error:
        if error.name != f"anglerfish.{name}":
            raise
        raise UsageError(f"anglerfish.{name} is not part of this installation") from None


def round_folder(work, number):
    return pathlib.Path(work) / f"round{number}"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_inputs(args, config, flight_path=None, floorplan_path=None, results=False, results_dir=None):
    work = pathlib.Path(args.work)
    results_dir = pathlib.Path(results_dir) if results_dir else work / "results"
    floorplan = load_floorplan(floorplan_path or work / "floorplan.json")
    if sorted(floorplan.masters) != sorted(config.masters):
        raise ModelError(f"masters of the configuration {sorted(config.masters)} differ from the floorplan's "
                         f"{sorted(floorplan.masters)}")
    timing = load_demand(work / "demand", floorplan.masters)
    if results and results_dir.is_dir():
        timing.update(load_results(results_dir, floorplan.masters, ("fast", "slow"), config.modes))
    flight = load_flight(flight_path or work / "flight.json")
    return floorplan, timing, flight


def hold_fixer():
    try:
        from anglerfish.estimate import hold_fix
    except ImportError:
        return None
    return hold_fix


def stage_round(staging, folder, plan, budget):
    from anglerfish import sdc
    from anglerfish.budget import own_period
    blocks = sdc.from_plan(plan, plan.budgets, own_period)
    modes = {mode for master in blocks.values() for mode in master}
    for master in blocks.values():
        if set(master) != modes:
            raise ModelError("every master must get exactly one SDC per mode")
    sdc.write_all(staging, folder / "sdc", blocks)
    staging.add_json(folder / "budget.json", budget)
    if any(fix["segment"].startswith("net:") for fix in plan.hold_fixes):
        staging.add_json(folder / "flight.json", {"format": "anglerfish-flight-1", "nets": plan.flight.nets,
                                                  **({"cells": plan.flight.data["cells"]} if "cells" in plan.flight.data else {})})


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def cmd_export(args, config):
    measure = lazy("measure")
    out = pathlib.Path(args.work) / "floorplan.json"
    measure.export(config, pathlib.Path(args.odb), pathlib.Path(args.guides), pathlib.Path(args.views), out)


def cmd_demand(args, config):
    measure = lazy("measure")
    if args.master not in config.masters:
        raise UsageError(f"unknown master {args.master!r}; the configuration has {sorted(config.masters)}")
    out = pathlib.Path(args.work) / "demand" / f"{args.master}.json"
    measure.demand(config, args.master, pathlib.Path(args.netlist), pairs(args.sdc, "sdc"), out)


def cmd_harvest(args, config):
    measure = lazy("measure")
    if args.master not in config.masters:
        raise UsageError(f"unknown master {args.master!r}; the configuration has {sorted(config.masters)}")
    out = pathlib.Path(args.out) if args.out else pathlib.Path(args.work) / "results"
    measure.harvest(config, args.master, pathlib.Path(args.odb), pairs(args.spef, "spef"), pairs(args.sdc, "sdc"), out)


def cmd_estimate(args, config):
    estimate = lazy("estimate")
    work = pathlib.Path(args.work)
    floorplan = load_json(work / "floorplan.json", "anglerfish-floorplan-1")
    required = None
    if args.round is not None:
        required = required_flight(round_folder(work, args.round) / "budget.json", work / "flight.json")
    flight = estimate.estimate(config, floorplan, required)
    out = work / "flight.json"
    with tempfile.TemporaryDirectory(dir=work) as scratch:
        temporary = pathlib.Path(scratch) / "flight.json"
        estimate.write_flight(temporary, flight)
        staging = Staging()
        staging.add(out, temporary.read_text())
        staging.commit()


def required_flight(budget_path, flight_path):
    """Slow-corner delay each net sink may take: its estimate plus the least spare of its paths.

    A path's spare is its setup slack less its shortfall: the least delay of
    its first segment over share beyond that share, or its flight beyond the
    room of the period, as the budget lists them. A path over its share thus
    asks its nets for less than their estimate, and those nets are
    rebuffered where that helps.
    """
    budget = load_json(budget_path, "anglerfish-budget-1")
    flight = load_flight(flight_path)
    short = {}
    for item in budget.get("unmet", []):
        if item.get("corner") != "slow" or item.get("check") == "hold" or "check" not in item:
            continue
        figures = item["figures"]
        if "least" in figures:
            amount = figures["least"] - figures["share"]
        elif "flight" in figures:
            amount = figures["flight"] - figures["room"]
        else:
            continue
        key = (item["path"], item["mode"])
        short[key] = max(amount, short.get(key, 0.0))
    spare = {}
    for ident, entry in budget["paths"].items():
        for mode, frames in entry["modes"].items():
            frame = frames.get("slow")
            if not frame or "slack" not in frame["setup"]:
                continue
            value = frame["setup"]["slack"] - short.get((ident, mode), 0.0)
            for name in entry["segments"]:
                if name.startswith("net:"):
                    hop = name[len("net:"):]
                    spare[hop] = min(value, spare.get(hop, value))
    required = {}
    for hop, value in sorted(spare.items()):
        net, _, sink = hop.partition(">")
        required.setdefault(net, {})[sink] = flight.delay(net, sink, "slow")[0] + value
    return required


def take_reserve(args, config):
    """--reserve in place of the configuration's setup_reserve."""
    if args.reserve is None:
        return
    if not math.isfinite(args.reserve) or args.reserve < 0.0:
        raise UsageError(f"--reserve takes ps of at least zero, not {args.reserve:g}")
    config.setup_reserve = args.reserve


def cmd_budget(args, config):
    from anglerfish.budget import Budgeter, liberty_arcs
    work = pathlib.Path(args.work)
    take_reserve(args, config)
    floorplan, timing, flight = read_inputs(args, config, results=args.results)
    # Block results stand in for the demand, but the reserve stays on the synthesized one
    synthesized = load_demand(work / "demand", floorplan.masters) if args.results else None
    plan = Budgeter(config, floorplan, flight, timing, hold_fixer(), args.round, synthesized)
    budget = plan.run(liberty_arcs(config))
    staging = Staging()
    stage_round(staging, round_folder(work, args.round), plan, budget)
    staging.commit()
    print(f"round{args.round}: {listed_paths(budget)}")


def load_seed(folder, masters, modes):
    """The harvest of one baseline seed, which must time every master at both corners."""
    folder = pathlib.Path(folder)
    for master in sorted(masters):
        for corner in ("fast", "slow"):
            for mode in sorted(modes):
                if not (folder / master / f"{corner}.{mode}.json").is_file():
                    raise ModelError(f"baseline harvest {folder} has no {master}/{corner}.{mode}.json")
    return load_results(folder, masters, ("fast", "slow"), modes)


def cmd_rebudget(args, config):
    from anglerfish.budget import liberty_arcs
    from anglerfish.rebudget import GUARD_FLOOR, Rebudgeter, load_renames
    work = pathlib.Path(args.work)
    take_reserve(args, config)
    if args.surplus_reserve is not None:
        if not math.isfinite(args.surplus_reserve) or not 0.0 <= args.surplus_reserve < 1.0:
            raise UsageError(f"--surplus-reserve takes a fraction of at least 0 and below 1, "
                             f"not {args.surplus_reserve:g}")
        config.surplus_reserve = args.surplus_reserve
    previous = load_json(round_folder(work, args.round) / "budget.json", "anglerfish-budget-1")
    if int(previous.get("round", -1)) != args.round:
        raise ModelError(f"round{args.round}/budget.json holds round {previous.get('round')}")
    results = pathlib.Path(args.results) if args.results else work / "results"
    if not results.is_dir():
        raise ModelError(f"rebudget needs block results under {results.name}/")
    floorplan, timing, flight = read_inputs(args, config, args.flight, args.floorplan, results=True,
                                            results_dir=results)
    renames = None
    if args.renames:
        try:
            renames = json.loads(pathlib.Path(args.renames).read_text())
        except (OSError, json.JSONDecodeError) as error:
            raise ModelError(f"rename map {pathlib.Path(args.renames).name}: {error}") from None
    natural = load_demand(work / "demand", floorplan.masters)
    # A donor cut to within the rerun spread of what it achieved misses again
    # once it is rebuilt, so the guard defaults to the spread, or with baseline
    # seeds to each segment's own spread across them
    guard = max(GUARD_FLOOR, args.spread) if args.guard is None else args.guard
    seeds = [load_seed(folder, floorplan.masters, config.modes) for folder in args.baseline_results or []]
    if len(seeds) == 1:
        raise ModelError("--baseline-results needs the harvests of at least two seeds")
    if seeds and args.guard is not None:
        raise ModelError("--guard and --baseline-results exclude each other")
    plan = Rebudgeter(config, floorplan, flight, timing, previous, guard, args.spread,
                      load_renames(renames), hold_fixer(), natural, seeds)
    budget = plan.run(liberty_arcs(config))
    staging = Staging()
    stage_round(staging, round_folder(work, plan.round), plan, budget)
    staging.commit()
    state = "converged" if budget["moves"]["converged"] else "moving"
    print(f"round{plan.round}: largest move {budget['moves']['largest']:.1f} ps, {state}, {listed_paths(budget)}")


def listed_paths(budget):
    """The count of over-committed paths and of paths listed with a share below its least delay."""
    from anglerfish import reasons
    # A port bit's entry names only its binding path, which may fit while
    # another path through the bit does not, so the paths' own entries count.
    entries = [entry for entry in budget["unmet"] if entry.get("path") and "port" not in entry]
    over = {entry["path"] for entry in entries if entry["reason"] in reasons.OVER_COMMITTED}
    below = {entry["path"] for entry in entries if entry["reason"] == "share_below_least"} - over
    return f"{len(over)} over-committed paths, {len(below)} more with a share below its least delay"


def cmd_baseline(args, config):
    from anglerfish import baseline, sdc
    work = pathlib.Path(args.work)
    floorplan = load_floorplan(work / "floorplan.json")
    timing = load_demand(work / "demand", floorplan.masters)
    blocks = baseline.constraints(config, floorplan, timing)
    staging = Staging()
    sdc.write_all(staging, work / "baseline" / "sdc", blocks)
    staging.commit()


# ----------------------------------------------------------------------------
# Entry point
# ----------------------------------------------------------------------------

def parser():
    top = Parser(prog="anglerfish", description="Timing budgets of a partitioned chip.")
    commands = top.add_subparsers(dest="command", required=True, parser_class=Parser)

    def command(name, handler, help_text):
        sub = commands.add_parser(name, help=help_text)
        sub.add_argument("--config", required=True, help="arrangement configuration (TOML)")
        sub.add_argument("--work", required=True, help="work folder")
        sub.set_defaults(handler=handler)
        return sub

    sub = command("export", cmd_export, "write floorplan.json from the top floorplan")
    sub.add_argument("--odb", required=True)
    sub.add_argument("--guides", required=True)
    sub.add_argument("--views", required=True, help="folder of the masters' abstracts")

    sub = command("demand", cmd_demand, "write demand/MASTER.json from a synthesized netlist")
    sub.add_argument("--master", required=True)
    sub.add_argument("--netlist", required=True)
    sub.add_argument("--sdc", action="append", required=True, metavar="MODE=PATH")

    sub = command("estimate", cmd_estimate, "write flight.json")
    sub.add_argument("--round", type=int, help="rebuffer nets that the budget of this round cannot afford")

    sub = command("budget", cmd_budget, "split the floorplan budget into round<k>/")
    sub.add_argument("--round", type=int, default=0)
    sub.add_argument("--results", action="store_true", help="use block results where they exist")
    sub.add_argument("--reserve", type=float, metavar="PS",
                     help="setup room each path keeps back; default, the configuration's setup_reserve")

    sub = command("rebudget", cmd_rebudget, "move time after a round of block results")
    sub.add_argument("--round", type=int, required=True, help="round to start from")
    sub.add_argument("--flight", help="extracted flight times in place of flight.json")
    sub.add_argument("--floorplan", help="floorplan.json with extracted latencies")
    sub.add_argument("--renames", help="JSON map {master: {old port: new port}}")
    sub.add_argument("--guard", type=float,
                     help="ps a donor keeps above its achieved delay; default, the spread and at least 5")
    sub.add_argument("--spread", type=float, default=1.0, help="ps of rerun spread below which moves stop")
    sub.add_argument("--baseline-results", action="append", metavar="DIR",
                     help="harvest of one baseline seed, given for two or more; each donor keeps its own spread")
    sub.add_argument("--reserve", type=float, metavar="PS",
                     help="setup room each path keeps back; default, the configuration's setup_reserve")
    sub.add_argument("--surplus-reserve", type=float, metavar="F",
                     help="part of each path's surplus over its demand kept back as well; "
                          "default, the configuration's surplus_reserve")
    sub.add_argument("--results", help="harvested round to rebudget on; default, results/ in the work folder")

    sub = command("harvest", cmd_harvest, "write results/MASTER/CORNER.MODE.json")
    sub.add_argument("--master", required=True)
    sub.add_argument("--odb", required=True)
    sub.add_argument("--spef", action="append", required=True, metavar="CORNER=PATH")
    sub.add_argument("--sdc", action="append", required=True, metavar="MODE=PATH")
    sub.add_argument("--out", help="results folder; default, results/ in the work folder")

    command("baseline", cmd_baseline, "write the fixed-split SDCs into baseline/sdc")
    return top


def known_errors():
    found = [UsageError, ModelError, config_module.ConfigError]
    for module, name in (("anglerfish.measure", "MeasureError"), ("anglerfish.estimate", "EstimateError"),
                         ("anglerfish.liberty", "LibertyError")):
        if module in sys.modules:
            found.append(getattr(sys.modules[module], name, UsageError))
    return tuple(found)


def main(argv=None):
    try:
        args = parser().parse_args(argv)
        if not pathlib.Path(args.work).is_dir():
            raise UsageError(f"work folder {args.work} does not exist")
        config = config_module.load(args.config)
        args.handler(args, config)
    except Exception as error:
        if not isinstance(error, known_errors()):
            raise
        message = str(error).strip().splitlines()[0] if str(error).strip() else type(error).__name__
        print(f"anglerfish: error: {message}", file=sys.stderr)
        return EXIT_INPUT
    return 0


if __name__ == "__main__":
    sys.exit(main())
