# ----------------------------------------------------------------------------
# rebudget.py : moving time between segments after a round
# ----------------------------------------------------------------------------

from anglerfish import reasons
from anglerfish.budget import (BudgetError, Budgeter, assemble, block_of, segment_delay, segment_key,
                               zero_slack_split)
from anglerfish.model import ModelError
from anglerfish.paths import split_pin

MAX_ROUND = 3

# Least guard that a donor keeps, in ps
GUARD_FLOOR = 5.0


# ----------------------------------------------------------------------------
# Moves on one set of paths
# ----------------------------------------------------------------------------

def move(rooms, members, shares, achieved, failed, guard):
    """One round of moves from met to missed segments.

    A donor offers its slack above guard. Where a path's donors can cover its
    whole deficit they give exactly that, and otherwise each gives half of its
    offer. On a path that failed, the receivers get only what the path's own
    donors give; on any other path they take its unused room first, and where
    the room as built shrank below the shares but the achieved delays fit,
    they get up to the overrun, which absorb then takes from the donors. A
    receiver grows by the least that any of its paths grants, and donors give
    only what their receivers take.
    """
    slack = {segment: shares[segment] - achieved[segment] for segment in shares}
    guard = guard_map(guard, shares)
    offer = {segment: max(0.0, value - guard[segment]) for segment, value in slack.items()}
    paths_of = {}
    for path in sorted(members):
        for segment in members[path]:
            paths_of.setdefault(segment, []).append(path)

    # grants
    leftover = {}
    grants = {}
    for path in sorted(members):
        segments = members[path]
        needy = [segment for segment in segments if slack[segment] < 0]
        if not needy:
            continue
        unused = rooms[path] - sum(shares[s] for s in segments)
        leftover[path] = 0.0 if path in failed else max(0.0, unused)
        need = sum(-slack[segment] for segment in needy)
        short = max(0.0, need - leftover[path])
        total = sum(offer[segment] for segment in segments)
        available = leftover[path] + (short if total >= short else total / 2)
        if path not in failed and unused < 0.0 and sum(achieved[s] for s in segments) <= rooms[path]:
            # The room as built shrank below the shares, and absorb takes the
            # overrun from the donors without their guard. The path's achieved
            # delays fit, so it grants its misses up to the overrun as well.
            available = max(available, min(need, -unused))
        for segment in needy:
            grants.setdefault(segment, []).append(min(-slack[segment], available * (-slack[segment]) / need))
    growth = {segment: min(values) for segment, values in grants.items() if len(values) == len(paths_of[segment])}

    # donations that pay for the growth
    cut = {}
    for path in sorted(leftover):
        segments = members[path]
        used = sum(growth.get(segment, 0.0) for segment in segments)
        from_donors = used - min(used, leftover[path])
        total = sum(offer[segment] for segment in segments)
        if from_donors <= 0 or total <= 0:
            continue
        for segment in segments:
            if offer[segment] > 0:
                cut[segment] = max(cut.get(segment, 0.0), from_donors * offer[segment] / total)

    new = dict(shares)
    for segment, value in growth.items():
        new[segment] += value
    for segment, value in cut.items():
        new[segment] -= value
    return new


def guard_map(guard, segments):
    """Each segment's guard, from one figure for all or from a map by segment."""
    if isinstance(guard, dict):
        return guard
    return {segment: guard for segment in segments}


def coverable(members, shares, achieved, guard):
    """Largest deficit left on any path that donors could still cover.

    Each miss counts only up to the least donor slack above guard on any of
    its segment's paths, because a segment grows only when all of them grant.
    """
    guard = guard_map(guard, shares)
    offer = {path: sum(max(0.0, shares[s] - achieved[s] - guard[s]) for s in members[path]) for path in members}
    reach = {}
    for path in sorted(members):
        for segment in members[path]:
            reach[segment] = min(reach.get(segment, offer[path]), offer[path])
    worst = 0.0
    for path in sorted(members):
        deficit = sum(min(max(0.0, achieved[s] - shares[s]), reach[s]) for s in members[path])
        worst = max(worst, min(deficit, offer[path]))
    return worst


def absorb(rooms, members, shares, achieved):
    """Take every path's overrun from its segments in proportion to their slack."""
    new = dict(shares)
    for _ in range(20):
        worst = 0.0
        for path in sorted(members):
            segments = members[path]
            overrun = sum(new[segment] for segment in segments) - rooms[path]
            if overrun <= 1e-9:
                continue
            worst = max(worst, overrun)
            slack = {segment: max(0.0, new[segment] - achieved[segment]) for segment in segments}
            total = sum(slack.values())
            if total <= 1e-9:
                slack = {segment: max(abs(new[segment]), 1e-3) for segment in segments}
                total = sum(slack.values())
            for segment in segments:
                new[segment] -= overrun * slack[segment] / total
        if worst <= 1e-9:
            break
    return new


# ----------------------------------------------------------------------------
# Matching across a netlist drop
# ----------------------------------------------------------------------------

def match_history(plan, previous, renames):
    """Old segment key of every budgeted segment, by net sequence and then by rename map."""
    old_paths = previous.get("paths", {})
    by_nets = {}
    for ident, entry in sorted(old_paths.items()):
        nets = tuple(name.split(":", 1)[1].split(">")[0] for name in entry["segments"] if name.startswith("net:"))
        budgeted = [name for name in entry["segments"] if name.split(":", 1)[0] in ("out", "in", "through")]
        by_nets.setdefault(nets, budgeted)
    known = set()
    for entry in old_paths.values():
        known.update(name for name in entry["segments"])
    mapping = {}
    for path in plan.paths:
        budgeted = [segment_key(segment) for segment in path.budgeted()]
        old = by_nets.get(tuple(path.nets))
        for index, key in enumerate(budgeted):
            if key in known:
                mapping[key] = key
            elif old is not None and len(old) == len(budgeted):
                mapping.setdefault(key, old[index])
            else:
                renamed = _renamed(plan, key, renames)
                if renamed in known:
                    mapping.setdefault(key, renamed)
    return mapping


def _renamed(plan, key, renames):
    kind, _, name = key.partition(":")
    inst, _, port = name.partition("/")
    master = plan.floorplan.master_of(inst) if inst in plan.floorplan.instances else None
    table = renames.get(master, {}) if master else {}
    old_by_new = {new: old for old, new in table.items()}
    if kind == "through":
        start, _, end = port.partition(">")
        return f"{kind}:{inst}/{old_by_new.get(start, start)}>{old_by_new.get(end, end)}"
    return f"{kind}:{inst}/{old_by_new.get(port, port)}"


def old_shares(previous, mode, corner):
    found = {}
    for entry in previous.get("paths", {}).values():
        frame = entry.get("modes", {}).get(mode, {}).get(corner)
        if frame:
            found.update(frame["setup"]["shares"])
    return found


# ----------------------------------------------------------------------------
# Rebudget
# ----------------------------------------------------------------------------

class Rebudgeter(Budgeter):
    def __init__(self, config, floorplan, flight, timing, previous, guard=5.0, spread=1.0, renames=None,
                 hold_fix=None, natural=None, seeds=None):
        round_number = int(previous.get("round", 0)) + 1
        if round_number > MAX_ROUND:
            raise BudgetError(f"round {round_number} is past the limit of {MAX_ROUND} rounds")
        # The reserve is kept on the synthesized demand, as round 0 kept it
        super().__init__(config, floorplan, flight, timing, hold_fix, round_number, synthesized=natural)
        # A block builds a path up to the share it is given, and a slow path
        # moves with every rebuild, so a path keeps back part of its surplus
        self.surplus_part = float(config.surplus_reserve)
        self.previous = previous
        self.guard = guard
        self.spread = spread
        # Harvests of the baseline seeds, which built each master on one SDC
        self.seeds = seeds or []
        self.renames = renames or {}
        # The hold delay that the last round planned inside each block, summed per
        # master and port as the budget sums it. A routed block's delay holds it.
        self.natural = natural or {}
        # Each fix's setup cost at the slow corner as planned, which is below
        # its padding times the ratio where the padded endpoints had room.
        self.old_extra = {}
        self.old_cost = {}
        for fix in previous.get("hold_fixes", []):
            kind, _, name = fix["segment"].partition(":")
            if kind not in ("in", "out", "through"):
                continue
            _, master, key = block_of(self.floorplan, (kind, name))
            self.old_extra[(master, key)] = self.old_extra.get((master, key), 0.0) + float(fix["extra"])
            self.old_cost[(master, key)] = self.old_cost.get((master, key), 0.0) + float(fix["slow_cost"])
        self._hold_ratio = None

    def demand(self, segment, corner, mode, side):
        """A routed block's delay with the last round's planned hold delay taken out.

        The harvested setup delay carries the hold delay that the last budget
        asked of the block. That delay is taken back at its slow-to-fast ratio,
        never below the synthesized demand, before this round's own plan is
        added, so that it is not counted twice.
        """
        value = super().demand(segment, corner, mode, side)
        if side != "max":
            return self._released_min(segment, corner, mode, value)
        _, master, key = block_of(self.floorplan, segment)
        old = self.old_extra.get((master, key), 0.0)
        natural = self.natural.get((master, corner, mode))
        if old <= 0.0 or natural is None:
            return value
        if self._hold_ratio is None:
            self._hold_ratio = self.slow_fast_ratio()
        cost = min(old * self._hold_ratio, self.old_cost.get((master, key), old * self._hold_ratio))
        if corner == "fast":
            cost /= self._hold_ratio
        planned = value - segment_delay(self.timing[(master, corner, mode)], segment, side)
        return max(segment_delay(natural, segment, side) + planned, value - cost)

    def release_pads(self):
        """Hold delay of last round's fixes whose path no longer exists in its mode, per master and port."""
        self.released = {}
        for fix in self.previous.get("hold_fixes", []):
            kind, _, name = fix["segment"].partition(":")
            if kind not in ("in", "out", "through"):
                continue
            path = self.by_id.get(fix["path"])
            if path is not None and path in self.active.get(fix["mode"], []):
                continue
            _, master, key = block_of(self.floorplan, (kind, name))
            self.released[(master, key)] = self.released.get((master, key), 0.0) + float(fix["extra"])

    def _released_min(self, segment, corner, mode, value):
        """A harvested least delay without the pads planned for paths that a case value or a drop removed.

        Pads stay one way while their path needs them. One placed for a path
        that no longer exists would otherwise hold the block's least delay up
        for good, and with it the setup cost of the pad.
        """
        _, master, key = block_of(self.floorplan, segment)
        released = getattr(self, "released", {}).get((master, key), 0.0)
        natural = self.natural.get((master, corner, mode))
        if released <= 0.0 or natural is None:
            return value
        if self._hold_ratio is None:
            self._hold_ratio = self.slow_fast_ratio()
        taken = released if corner == "fast" else released * self._hold_ratio
        planned = value - segment_delay(self.timing[(master, corner, mode)], segment, "min")
        return max(segment_delay(natural, segment, "min") + planned, value - taken)

    def guard_of(self, segment, corner, mode):
        """The slack that a donor keeps above its achieved delay.

        With baseline seeds it is the segment's own rerun spread, the range of
        its delay across the seeds, and at least GUARD_FLOOR. A segment that
        some seed did not time keeps the one guard.
        """
        if not self.seeds:
            return self.guard
        master = self.floorplan.master_of(split_pin(segment[1])[0])
        try:
            values = [segment_delay(seed[(master, corner, mode)], segment, "max") for seed in self.seeds]
        except (BudgetError, ModelError):
            return self.guard
        return max(GUARD_FLOOR, max(values) - min(values))

    def failed_paths(self, mode, corner):
        """Paths that missed setup as built, or that the last budget listed for a reason of the path's own.

        A segment over its share on a path whose achieved delays fit the room
        has not failed the path. Counting it as failed kept the path's unused
        room from the segment, which then stayed over its share round after
        round, listed and so counted as failed again.
        """
        failed = {entry["path"] for entry in self.previous.get("unmet", [])
                  if entry.get("path") and entry["reason"] not in reasons.PER_SEGMENT}
        for path in self.active[mode]:
            budgeted = path.budgeted()
            if not budgeted:
                continue
            room = self.frame_of[(path.ident, mode, corner)]["setup_room"]
            if sum(self.demand(segment, corner, mode, "max") for segment in budgeted) > room:
                failed.add(path.ident)
        return failed

    def split_setup(self, moving=True):
        """Last round's shares fitted to the new rooms, and with moving, the donors' moves on top."""
        mapping = match_history(self, self.previous, self.renames)
        self.setup = {}
        self.setup_fixer = {}
        self.moves = 0.0
        self.deficit = 0.0
        self.correction = 0.0
        fresh = set()
        for mode in self.modes:
            for corner in self.corners:
                previous = old_shares(self.previous, mode, corner)
                rooms, members, achieved = {}, {}, {}
                for path in self.active[mode]:
                    budgeted = path.budgeted()
                    if not budgeted:
                        continue
                    rooms[path.ident] = self.frame_of[(path.ident, mode, corner)]["split_room"]
                    members[path.ident] = budgeted
                    for segment in budgeted:
                        achieved[segment] = self.demand(segment, corner, mode, "max")
                known = {}
                for segment in achieved:
                    old_key = mapping.get(segment_key(segment))
                    if old_key is not None and old_key in previous:
                        known[segment] = previous[old_key]
                    else:
                        fresh.add(segment)
                if len(known) < len(achieved):
                    weight = {segment: self.weight(segment, corner, mode, value) for segment, value in achieved.items()}
                    known, _, _ = zero_slack_split(rooms, members, achieved, weight, fixed=known)
                moved = known
                guard = {segment: self.guard_of(segment, corner, mode) for segment in achieved}
                if moving:
                    failed = self.failed_paths(mode, corner) & set(members)
                    moved = move(rooms, members, known, achieved, failed, guard)
                fitted = absorb(rooms, members, moved, achieved)
                if moving:
                    self.correction = max([self.correction] + [abs(fitted[s] - moved[s]) for s in fitted])
                moved = fitted
                self.moves = max([self.moves] + [abs(moved[s] - known[s]) for s in moved])
                self.deficit = max(self.deficit, coverable(members, moved, achieved, guard))
                self.setup[(mode, corner)] = moved
                self.setup_fixer[(mode, corner)] = self.fixers(moved, members, rooms)
        for segment in sorted(fresh):
            inst, _, port = segment[1].partition("/")
            share = self.setup[(self.modes[0], "slow")].get(segment, 0.0)
            self.unmet.append(reasons.unmet("no_history", {"share": share, "instance": inst},
                                            master=self.floorplan.master_of(inst), port=port, mode=self.modes[0]))

    @staticmethod
    def fixers(shares, members, rooms):
        found = {}
        for path in sorted(members):
            residual = rooms[path] - sum(shares[segment] for segment in members[path])
            for segment in members[path]:
                if segment not in found or residual < found[segment][0]:
                    found[segment] = (residual, path)
        return {segment: path for segment, (_, path) in found.items()}

    def run(self, cell_arcs=None):
        # Pads are planned on the last round's shares, before any donor gives,
        # so that a segment never donates the setup room its own pad needs.
        self.trace(cell_arcs)
        self.release_pads()
        self.frames()
        self.split_setup(moving=False)
        if self.absorb_hold():
            self.frames()
        self.split_setup()
        self.split_hold()
        budget = assemble(self)
        budget["moves"] = {"largest": self.moves, "deficit": self.deficit, "spread": self.spread,
                           "guard": self.guard, "seeds": len(self.seeds), "correction": self.correction,
                           "converged": (self.deficit <= self.spread and self.correction <= self.spread)
                           or self.round >= MAX_ROUND}
        return budget


def load_renames(data):
    if data is None:
        return {}
    if not isinstance(data, dict) or not all(isinstance(value, dict) for value in data.values()):
        raise ModelError("rename map must be {master: {old port: new port}}")
    return data
