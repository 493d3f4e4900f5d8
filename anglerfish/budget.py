# ----------------------------------------------------------------------------
# budget.py : setup and hold split of crossing paths
# ----------------------------------------------------------------------------

import copy
import heapq
import statistics

from anglerfish import reasons
from anglerfish.model import Exact, ModelError, need, need_number
from anglerfish.paths import BUDGETED, case_constant_nets, edge_pair, split_pin, trace

# Top-level cells of the kit (RVT, x1 drive, light load) measured with OpenSTA.
# flight.json may give a cell's own figures under "cells"; these stand in otherwise.
TOP_CELL = {
    "slow": {"clk_to_q": (64.7, 63.3), "setup": 24.7, "hold": 16.0, "gate": (31.0, 25.5)},
    "fast": {"clk_to_q": (31.5, 29.3), "setup": 14.3, "hold": 9.2, "gate": (13.2, 12.5)},
}

TOLERANCE = 0.05


class BudgetError(ModelError):
    pass


# ----------------------------------------------------------------------------
# Kit lookups
# ----------------------------------------------------------------------------

def delay_cell_ratio(config):
    # A kit that is there but unreadable is an error; only a missing estimator leaves no ratio.
    try:
        from anglerfish import estimate, liberty
    except ImportError:
        return None
    hold_cell = estimate.read_buffering(config.buffering)["hold_cell"]
    delays = {}
    for corner in ("slow", "fast"):
        cell = liberty.load_cells(config.liberty_files(corner), [hold_cell])[hold_cell]
        output = cell.pin(cell.outputs()[0])
        load = cell.pin(cell.inputs()[0]).capacitance or 1.0
        delays[corner] = sum(arc.delay(edge, 20.0, 4 * load) for arc in output.arcs for edge in ("rise", "fall"))
    return delays["slow"] / delays["fast"] if delays.get("fast", 0) > 0 else None


def liberty_arcs(config):
    """Arcs of top combinational cells from the kit, or None without it."""
    try:
        from anglerfish import liberty
    except ImportError:
        return None
    files = config.liberty_files("slow")
    cache = {}

    def arcs(cell_name, pin):
        if cell_name not in cache:
            cache[cell_name] = liberty.load_cells(files, [cell_name])[cell_name]
        cell = cache[cell_name]
        if cell is None:
            return None
        return {out for out in cell.outputs() if any(arc.related == pin for arc in cell.pin(out).arcs)}
    return arcs


# ----------------------------------------------------------------------------
# Weighted zero-slack split
# ----------------------------------------------------------------------------

def zero_slack_split(rooms, members, demand, weight, fixed=None):
    """Shares with the sum over each path's segments within its room.

    The path with the least slack per unit weight is split first, each free
    segment taking its demand plus the slack in proportion to its weight, and
    its segments are then fixed for every later path. Returns shares, the
    ratio of each splitting path and the path that fixed each segment.
    """
    for segment, value in sorted(weight.items()):
        if not value > 0:
            raise BudgetError(f"segment {segment} has weight {value:.1f}; weights must be positive combinational demand")
    shares = dict(fixed or {})
    fixer = {}
    paths_of = {}
    for path in sorted(members):
        for segment in members[path]:
            paths_of.setdefault(segment, []).append(path)
    taken = {path: 0.0 for path in members}
    free_demand = {path: 0.0 for path in members}
    free_weight = {path: 0.0 for path in members}
    free_count = {path: 0 for path in members}
    for path in sorted(members):
        for segment in members[path]:
            if segment in shares:
                taken[path] += shares[segment]
            else:
                free_demand[path] += demand[segment]
                free_weight[path] += weight[segment]
                free_count[path] += 1

    def ratio(path):
        return (rooms[path] - taken[path] - free_demand[path]) / free_weight[path]

    heap = [(ratio(path), path) for path in sorted(members) if free_count[path]]
    heapq.heapify(heap)
    ratios = {}
    while heap:
        value, path = heapq.heappop(heap)
        if not free_count[path]:
            continue
        current = ratio(path)
        if abs(current - value) > 1e-9:
            heapq.heappush(heap, (current, path))
            continue
        ratios[path] = value
        for segment in members[path]:
            if segment in shares:
                continue
            share = demand[segment] + weight[segment] * value
            shares[segment] = share
            fixer[segment] = path
            for other in paths_of[segment]:
                taken[other] += share
                free_demand[other] -= demand[segment]
                free_weight[other] -= weight[segment]
                free_count[other] -= 1
                if other != path and free_count[other]:
                    heapq.heappush(heap, (ratio(other), other))
    return shares, ratios, fixer


# ----------------------------------------------------------------------------
# Segment keys
# ----------------------------------------------------------------------------

def segment_key(segment):
    return f"{segment[0]}:{segment[1]}"


def segment_delay(record, segment, side):
    """A block segment's delay in one master's timing record."""
    kind, name = segment
    port = split_pin(name)[1]
    if kind == "through":
        start, _, to = port.partition(">")
        arc = record.through.get((start, to))
        if arc is None:
            raise BudgetError(f"{record.where}: no through arc {start} to {to}")
        return arc[side]
    return record.port_delay(port, side)


# A reset port that lands straight on an asynchronous clear has a negative
# recovery time larger than its wire, so its demand is below zero. It is
# split with this least weight and takes almost none of the slack.
CLEAR_WEIGHT = 1.0


def split_weight(record, segment, value):
    """Weight of a block segment in the zero-slack split: its demand, floored on clear pins."""
    kind, name = segment
    if kind != "through" and record.port(split_pin(name)[1]).get("check") in ("recovery", "removal"):
        return max(value, CLEAR_WEIGHT)
    return value


def block_of(floorplan, segment):
    """(instance, master, port key) of a budgeted segment."""
    kind, name = segment
    inst, port = split_pin(name)
    master = floorplan.master_of(inst)
    return inst, master, (f"through:{port}" if kind == "through" else port)


# ----------------------------------------------------------------------------
# Budgeter
# ----------------------------------------------------------------------------

class Budgeter:
    def __init__(self, config, floorplan, flight, timing, hold_fix=None, round_number=0, synthesized=None):
        self.config = config
        self.floorplan = floorplan
        self.flight = flight
        self.timing = timing
        # Each path's setup reserve is kept on the synthesized demand. Without
        # one, the timing given is taken as that demand.
        self.synthesized = timing if synthesized is None else synthesized
        self.reserve = float(config.setup_reserve)
        # Round 0 keeps R alone; rebudget sets the part of the surplus
        self.surplus_part = 0.0
        self.hold_fix = hold_fix
        self.round = round_number
        self.late = 1.0 + config.derate
        self.early = 1.0 - config.derate
        self.modes = sorted(config.modes)
        for mode in self.modes:
            if mode not in floorplan.modes:
                raise BudgetError(f"mode {mode} of the configuration is not in {floorplan.name}")
        self.corners = ("fast", "slow")
        for master in sorted(floorplan.masters):
            for corner in self.corners:
                for mode in self.modes:
                    if (master, corner, mode) not in timing:
                        raise BudgetError(f"no block timing for {master} at {corner} {mode}")
        self.assumed = []
        self.extra = {}
        self.ratio = 1.0
        self.hold_fixes = []
        self.unmet = []

    # ------------------------------------------------------------------
    # Paths and their ends
    # ------------------------------------------------------------------

    def trace(self, cell_arcs=None):
        self.paths, dropped = trace(self.floorplan, self.timing, cell_arcs)
        self.dropped = list(dropped)
        self.active = {}
        for mode in self.modes:
            held = case_constant_nets(self.floorplan, mode)
            active = []
            for path in self.paths:
                stuck = sorted(set(path.nets) & held)
                if stuck:
                    self.dropped.append({"path": path.ident, "net": stuck[0], "why": f"case in {mode}"})
                else:
                    active.append(path)
            self.active[mode] = active
        self.by_id = {path.ident: path for path in self.paths}
        self.dropped.sort(key=lambda item: (item["path"], item["net"], item["why"]))

    def end_timing(self, end, other, mode, corner, launching):
        """Clock, plan latency, insertion and external delay of one path end."""
        if end.kind == "port":
            entry = self.floorplan.io.get(end.pin, {}).get(mode)
            if entry is None:
                if other.kind == "port":
                    raise BudgetError(f"{self.floorplan.name}: no io delay for {end.pin} or {other.pin} in mode {mode}")
                clock = self.end_timing(other, end, mode, corner, not launching)["clock"]
                self._assume({"pin": end.pin, "mode": mode, "clock": clock, "what": "io"})
                entry = {"clock": clock, "max": 0.0, "min": 0.0}
            where = f"{self.floorplan.name}: io of {end.pin} in mode {mode}"
            external_max = need_number(entry, "max", where)
            external_min = need_number(entry, "min", where)
            if entry.get("reference"):
                # Delays against a reference pin count from its arrival, late for max and early for min
                # as OpenSTA takes them, and an output's arrival moves its required time instead.
                reference = self.floorplan.clock_pin_latency(entry["reference"], mode, corner)
                sign = 1.0 if launching else -1.0
                external_max += sign * self.late * reference["late"]
                external_min += sign * self.early * reference["early"]
            return {"clock": need(entry, "clock", where), "early": 0.0, "late": 0.0, "insertion": 0.0,
                    "external_max": external_max, "external_min": external_min, "pin": ""}
        if end.kind == "register" and end.clock_pin not in self.floorplan.latency:
            # A top register without a clock-plan entry is taken to share the far end's
            # clock and latency, and is listed as assumed.
            if other.kind != "block":
                raise BudgetError(f"{self.floorplan.name}: no clock-plan latency for {end.clock_pin}")
            far = self.end_timing(other, end, mode, corner, not launching)
            self._assume({"pin": end.clock_pin, "mode": mode, "clock": far["clock"], "what": "latency"})
            return dict(far, insertion=0.0, pin="")
        latency = self.floorplan.clock_pin_latency(end.clock_pin, mode, corner)
        insertion = 0.0
        if end.kind == "block":
            master = self.floorplan.master_of(end.owner)
            insertion = self.timing[(master, corner, mode)].insertion
        return {"clock": latency["clock"], "early": latency["early"], "late": latency["late"],
                "insertion": insertion, "external_max": 0.0, "external_min": 0.0, "pin": end.clock_pin}

    def _assume(self, note):
        if note not in self.assumed:
            self.assumed.append(note)

    def crpr(self, launch, capture, mode, corner):
        """Derate returned on the clock path that the two ends share, as the judge removes it."""
        if not launch["pin"] or not capture["pin"]:
            return 0.0
        if launch["pin"] == capture["pin"]:
            shared = min(launch["late"], capture["early"])
        else:
            table = self.floorplan.trunk.get(mode, {}).get(corner) or {}
            shared = table.get(" ".join(sorted((launch["pin"], capture["pin"]))))
            if shared is None:
                return 0.0
            shared = min(float(shared), launch["late"], capture["early"])
        return (self.late - self.early) * max(shared, 0.0)

    # ------------------------------------------------------------------
    # Segment delays
    # ------------------------------------------------------------------

    def demand(self, segment, corner, mode, side):
        """Least achievable delay of a block segment, with any hold delay planned inside the block."""
        master = self.floorplan.master_of(split_pin(segment[1])[0])
        value = segment_delay(self.timing[(master, corner, mode)], segment, side)
        key = block_of(self.floorplan, segment)[2]
        extra = self.extra.get((master, key), 0.0)
        if extra <= 0.0:
            return value
        if side == "max" and segment[0] == "in":
            return self.padded_max(master, key, corner, mode, extra)
        return value + (extra if corner == "fast" else extra * self.ratio)

    def base_demand(self, segment, corner, mode):
        """Synthesized setup demand of a block segment, without any planned hold delay."""
        master = self.floorplan.master_of(split_pin(segment[1])[0])
        record = self.synthesized.get((master, corner, mode))
        if record is None:
            record = self.timing[(master, corner, mode)]
        return segment_delay(record, segment, "max")

    def padded_max(self, master, port, corner, mode, extra):
        """Greatest delay behind an input bit once its endpoints are padded by extra at the fast corner.

        Only the endpoints below the raised least delay take padding, each by
        its own gap, and each adds that padding at this corner's ratio to its
        own greatest delay. Endpoints past the listed cut are taken at the
        bit's greatest delay, and a bit without a list pads as a whole.
        """
        here = self.timing[(master, corner, mode)]
        fast = self.timing[(master, "fast", mode)]
        factor = 1.0 if corner == "fast" else self.ratio
        worst = here.port_delay(port, "max")
        listing = fast.endpoints(port)
        if listing is None:
            return worst + extra * factor
        listed, cut = listing
        target = fast.port_delay(port, "min") + extra
        own = {}
        mine = here.endpoints(port)
        if mine is not None:
            own = {pin: high for pin, _, high in mine[0] if high is not None}
        base = worst
        for pin, low, _ in listed:
            if low < target:
                worst = max(worst, own.get(pin, base) + (target - low) * factor)
        if cut is not None and cut < target:
            worst = max(worst, base + (target - cut) * factor)
        return worst

    def weight(self, segment, corner, mode, value):
        master = self.floorplan.master_of(split_pin(segment[1])[0])
        return split_weight(self.timing[(master, corner, mode)], segment, value)

    def fixed(self, segment, corner, side):
        kind, name = segment
        index = 0 if side == "max" else 1
        if kind == "net":
            net, _, sink = name.partition(">")
            return self.flight.delay(net, sink, corner)[index]
        if kind in ("input", "output"):
            return 0.0
        cell = split_pin(name)[0]
        given = self.flight.cell(cell, corner)
        if given is not None:
            return float(given[side])
        table = TOP_CELL[corner]
        if kind == "cell":
            return table["gate"][index]
        if kind == "clk_to_q":
            return table["clk_to_q"][index]
        if kind == "setup":
            return table["setup"] if side == "max" else -table["hold"]
        raise BudgetError(f"unknown segment kind {kind}")

    # ------------------------------------------------------------------
    # Rooms
    # ------------------------------------------------------------------

    def frame(self, path, mode, corner):
        """Everything about a path in a mode and corner except its shares."""
        launch = self.end_timing(path.launch, path.capture, mode, corner, True)
        capture = self.end_timing(path.capture, path.launch, mode, corner, False)
        edges = edge_pair(self.floorplan.clocks(mode), launch["clock"], capture["clock"])
        crpr = self.crpr(launch, capture, mode, corner)
        fixed_max = sum(self.fixed(segment, corner, "max") for segment in path.segments if segment[0] not in BUDGETED)
        fixed_min = sum(self.fixed(segment, corner, "min") for segment in path.segments if segment[0] not in BUDGETED)
        launch_late = launch["late"] + launch["insertion"]
        launch_early = launch["early"] + launch["insertion"]
        capture_early = capture["early"] + capture["insertion"]
        capture_late = capture["late"] + capture["insertion"]

        clock_room = (edges["setup"] + self.early * capture_early - self.late * launch_late + crpr
                      - self.config.setup_uncertainty - launch["external_max"] - capture["external_max"])
        setup_room = (clock_room - self.late * fixed_max) / self.late
        required = (edges["hold"] + self.late * capture_late - crpr + self.config.hold_uncertainty
                    - capture["external_min"])
        hold_need = (required - launch["external_min"]) / self.early - launch_early - fixed_min
        # The reserve is kept on the synthesized demand, so that it moves
        # between rounds only as the room does. A path whose demand does not
        # fit keeps none.
        reserve = 0.0
        if path.budgeted() and (self.reserve > 0.0 or self.surplus_part > 0.0):
            least = sum(self.base_demand(segment, corner, mode) for segment in path.budgeted())
            surplus = max(0.0, setup_room - least)
            # A data path with one budgeted segment has no other block to take
            # its room, so it also keeps back part of its surplus. A reset tree
            # built faster would take removal slack, so reset paths keep R alone.
            part = self.surplus_part if len(path.budgeted()) == 1 and path.check == "setup" else 0.0
            reserve = min(surplus, max(self.reserve, part * surplus))
        return {"launch": launch, "capture": capture, "edges": edges, "crpr": crpr,
                "fixed_max": fixed_max, "fixed_min": fixed_min, "clock_room": clock_room,
                "setup_room": setup_room, "setup_reserve": reserve, "split_room": setup_room - reserve,
                "hold_need": hold_need}

    def frames(self):
        self.frame_of = {}
        for mode in self.modes:
            for corner in self.corners:
                for path in self.active[mode]:
                    self.frame_of[(path.ident, mode, corner)] = self.frame(path, mode, corner)

    # ------------------------------------------------------------------
    # Setup split
    # ------------------------------------------------------------------

    def split_setup(self):
        self.setup = {}
        self.setup_fixer = {}
        for mode in self.modes:
            for corner in self.corners:
                rooms, members, demand, weight = {}, {}, {}, {}
                for path in self.active[mode]:
                    budgeted = path.budgeted()
                    if not budgeted:
                        continue
                    rooms[path.ident] = self.frame_of[(path.ident, mode, corner)]["split_room"]
                    members[path.ident] = budgeted
                    for segment in budgeted:
                        demand[segment] = self.demand(segment, corner, mode, "max")
                        weight[segment] = self.weight(segment, corner, mode, demand[segment])
                shares, _, fixer = zero_slack_split(rooms, members, demand, weight)
                self.setup[(mode, corner)] = shares
                self.setup_fixer[(mode, corner)] = fixer

    def residual(self, path, mode, corner):
        """Room left after the reserve and the shares."""
        shares = self.setup[(mode, corner)]
        return self.frame_of[(path.ident, mode, corner)]["split_room"] - sum(shares[segment] for segment in path.budgeted())

    # ------------------------------------------------------------------
    # Hold split and its conflict with setup
    # ------------------------------------------------------------------

    def slow_fast_ratio(self):
        """Slow-to-fast delay ratio of the top flow's hold cell, or of the blocks' own demand without a kit."""
        ratio = delay_cell_ratio(self.config)
        if ratio is not None:
            return ratio
        ratios = []
        for (master, corner, mode), record in sorted(self.timing.items()):
            if corner != "slow":
                continue
            fast = self.timing[(master, "fast", mode)]
            for port, entry in sorted(record.ports.items()):
                other = fast.ports.get(port, {})
                if entry.get("kind") in ("register", "through") and other.get("max", 0) > 0 and entry.get("max", 0) > 0:
                    ratios.append(entry["max"] / other["max"])
        return statistics.median(ratios) if ratios else 2.0

    def block_spare(self, master, port_key):
        """Least setup spare at the slow corner over every placement and mode of one port bit."""
        spare = None
        for mode in self.modes:
            shares = self.setup[(mode, "slow")]
            for segment, share in shares.items():
                inst, seg_master, key = block_of(self.floorplan, segment)
                if seg_master != master or key != port_key:
                    continue
                value = share - self.demand(segment, "slow", mode, "max")
                spare = value if spare is None else min(spare, value)
        return spare

    def net_spare(self, hop):
        """Least slack at the slow corner, before the split, of the paths through one net sink."""
        spare = None
        for mode in self.modes:
            for path in self.active[mode]:
                if ("net", hop) in path.segments:
                    frame = self.frame_of[(path.ident, mode, "slow")]
                    value = frame["split_room"] - sum(self.demand(s, "slow", mode, "max") for s in path.budgeted())
                    spare = value if spare is None else min(spare, value)
        return spare

    def absorb_hold(self):
        """Give each hold shortfall to a top net or a block segment with setup to spare.

        A shortfall is taken at both corners and sized in fast-corner delay at
        the corner that binds. Cell and wire terms grow by the slow-to-fast
        ratio while external delays and the uncertainty do not, so a path
        padded to zero at fast can still miss at slow.
        """
        self.ratio = ratio = self.slow_fast_ratio()

        def short_at_corner(path, mode, corner):
            frame = self.frame_of[(path.ident, mode, corner)]
            return frame["hold_need"] - sum(self.demand(segment, corner, mode, "min") for segment in path.budgeted())

        def binding(path, mode):
            fast = short_at_corner(path, mode, "fast")
            if "slow" not in self.corners:
                return fast, "fast"
            slow = short_at_corner(path, mode, "slow") / ratio
            return (slow, "slow") if slow > fast else (fast, "fast")

        def shortfall(path, mode):
            return binding(path, mode)[0]

        # placements short of hold, per port bit
        short_at = {}
        for mode in self.modes:
            for path in self.active[mode]:
                if path.budgeted() and shortfall(path, mode) > TOLERANCE:
                    for segment in path.budgeted():
                        inst, master, key = block_of(self.floorplan, segment)
                        short_at.setdefault((master, key), set()).add(inst)

        pending = []
        for mode in self.modes:
            for path in self.active[mode]:
                if path.budgeted():
                    amount = shortfall(path, mode)
                    if amount > TOLERANCE:
                        pending.append((-amount, path.ident, mode))
        pending.sort()
        for _, ident, mode in pending:
            path = self.by_id[ident]
            amount = shortfall(path, mode)
            if amount <= TOLERANCE:
                continue
            keys = [block_of(self.floorplan, segment)[1:] for segment in path.budgeted()]
            everywhere = all(len(short_at.get(key, ())) == len(self.floorplan.placements(key[0])) for key in keys)
            order = ("block", "net") if everywhere else ("net", "block")
            done = False
            corner = binding(path, mode)[1]
            slow_need = short_at_corner(path, mode, "slow") if "slow" in self.corners else 0.0
            for way in order:
                if way == "net" and self._hold_on_net(path, mode, amount, ratio, slow_need):
                    done = True
                    break
                if way == "block" and self._hold_on_block(path, mode, amount, ratio):
                    done = True
                    break
            if not done:
                spares = {segment_key(s): self._spare_left(s) for s in path.budgeted()}
                self.unmet.append(reasons.unmet("hold_unabsorbed", {
                    "shortfall": amount, "slow_cost": amount * ratio,
                    "best_spare": max([value for value in spares.values() if value is not None], default=0.0)},
                    path=path.ident, mode=mode, corner=corner, check="hold"))

        return bool(self.hold_fixes)

    def split_hold(self):
        corner = "fast"
        self.hold = {}
        self.hold_fixer = {}
        for mode in self.modes:
            rooms, members, demand, weight = {}, {}, {}, {}
            for path in self.active[mode]:
                budgeted = path.budgeted()
                if not budgeted:
                    continue
                rooms[path.ident] = -self.frame_of[(path.ident, mode, corner)]["hold_need"]
                members[path.ident] = budgeted
                for segment in budgeted:
                    demand[segment] = -self.demand(segment, corner, mode, "min")
                    weight[segment] = self.weight(segment, corner, mode, self.demand(segment, corner, mode, "max"))
            shares, _, fixer = zero_slack_split(rooms, members, demand, weight)
            self.hold[mode] = {segment: -value for segment, value in shares.items()}
            self.hold_fixer[mode] = fixer

    def _spare_left(self, segment):
        """Spare after any hold delay already planned there, which demand() counts."""
        inst, master, key = block_of(self.floorplan, segment)
        return self.block_spare(master, key)

    def _hold_on_block(self, path, mode, amount, ratio):
        """Pad the capturing block behind its port where setup allows, else another block segment."""
        best = None
        for segment in path.budgeted():
            inst, master, key = block_of(self.floorplan, segment)
            before = self._spare_left(segment)
            if before is None:
                continue
            self.extra[(master, key)] = self.extra.get((master, key), 0.0) + amount
            after = self._spare_left(segment)
            self.extra[(master, key)] -= amount
            if after < -TOLERANCE:
                continue
            rank = (segment[0] == "in", after)
            if best is None or rank > best[0]:
                best = (rank, segment, before - after)
        if best is None:
            return False
        _, segment, cost = best
        inst, master, key = block_of(self.floorplan, segment)
        self.extra[(master, key)] = self.extra.get((master, key), 0.0) + amount
        self.hold_fixes.append({"path": path.ident, "mode": mode, "segment": segment_key(segment),
                                "extra": amount, "slow_cost": cost})
        return True

    def _hold_on_net(self, path, mode, amount, ratio, slow_need=0.0):
        if self.hold_fix is None:
            return False
        hops = [name for kind, name in path.segments if kind == "net"]
        ranked = sorted(((self.net_spare(hop), hop) for hop in hops), key=lambda item: (-(item[0] or 0.0), item[1]))
        for spare, hop in ranked:
            if spare is None or spare < amount * ratio:
                continue
            net, _, sink = hop.partition(">")
            before = self.flight.nets[net]
            after = copy.deepcopy(before)
            try:
                returned = self.hold_fix(self.config, after, sink, amount, floorplan=self.floorplan.data)
            except Exception as error:
                # The estimator refuses a fix it cannot place; the block is tried next.
                if type(error).__name__ != "EstimateError":
                    raise
                continue
            if isinstance(returned, dict) and "sinks" in returned:
                after = returned
            slow_growth = (after["sinks"][sink]["slow"]["max"] - before["sinks"][sink]["slow"]["max"])
            fast_gain = (after["sinks"][sink]["fast"]["min"] - before["sinks"][sink]["fast"]["min"])
            slow_gain = (after["sinks"][sink]["slow"]["min"] - before["sinks"][sink]["slow"]["min"])
            if slow_growth > spare + TOLERANCE or fast_gain + TOLERANCE < amount:
                continue
            # The cell's own slow-to-fast ratio may fall short of the blocks'
            if slow_gain + TOLERANCE < slow_need:
                continue
            self.flight.nets[net] = after
            for other in self.paths:
                if net in other.nets:
                    for each in self.modes:
                        for corner in self.corners:
                            if (other.ident, each, corner) in self.frame_of:
                                self.frame_of[(other.ident, each, corner)] = self.frame(other, each, corner)
            self.hold_fixes.append({"path": path.ident, "mode": mode, "segment": f"net:{hop}",
                                    "extra": amount, "slow_cost": slow_growth})
            return True
        return False

    # ------------------------------------------------------------------
    # Whole run
    # ------------------------------------------------------------------

    def run(self, cell_arcs=None):
        self.trace(cell_arcs)
        self.frames()
        self.split_setup()
        if self.absorb_hold():
            self.frames()
            self.split_setup()
        self.split_hold()
        return assemble(self)


# ----------------------------------------------------------------------------
# Port budgets, reasons and invariants
# ----------------------------------------------------------------------------

def _binding(plan, shares, fixer, mode, pick):
    """Per master port key: the binding share over placements with its instance and path."""
    found = {}
    for segment in sorted(shares):
        inst, master, key = block_of(plan.floorplan, segment)
        value = shares[segment]
        current = found.get((master, key))
        if current is None or pick(value, current["share"]):
            found[(master, key)] = {"share": value, "instance": inst, "path": fixer.get(segment, ""),
                                    "segment": segment}
    return found


def port_budgets(plan):
    """{(master, key): {mode: {"setup": ..., "hold": ...}}} from the slow setup and fast hold shares."""
    budgets = {}
    for mode in plan.modes:
        setup = _binding(plan, plan.setup[(mode, "slow")], plan.setup_fixer[(mode, "slow")], mode,
                         lambda value, current: value < current)
        hold = _binding(plan, plan.hold[mode], plan.hold_fixer[mode], mode,
                        lambda value, current: value > current)
        for key in sorted(set(setup) | set(hold)):
            entry = budgets.setdefault(key, {}).setdefault(mode, {})
            if key in setup:
                entry["setup"] = setup[key]
            if key in hold:
                entry["hold"] = hold[key]
    return budgets


def own_period(plan, master, mode):
    periods = set()
    clocks = plan.floorplan.clocks(mode)
    for inst in plan.floorplan.placements(master):
        pin = f"{inst}/{plan.floorplan.clock_port(master)}"
        for corner in plan.corners:
            clock = plan.floorplan.clock_pin_latency(pin, mode, corner)["clock"]
            if clock not in clocks:
                raise BudgetError(f"{pin} is on clock {clock}, which mode {mode} does not define")
            periods.add(float(clocks[clock]["period"]))
    if len(periods) != 1:
        raise BudgetError(f"placements of {master} see different clock periods in mode {mode}: {sorted(periods)}")
    return periods.pop()


def path_reasons(plan):
    found = []
    for mode in plan.modes:
        for corner in plan.corners:
            shares = plan.setup[(mode, corner)]
            for path in plan.active[mode]:
                budgeted = path.budgeted()
                if not budgeted:
                    continue
                frame = plan.frame_of[(path.ident, mode, corner)]
                where = {"path": path.ident, "mode": mode, "corner": corner, "check": path.check}
                if frame["clock_room"] <= 0:
                    found.append(reasons.unmet("latency_mismatch", {
                        "edge": frame["edges"]["setup"], "launch_latency": frame["launch"]["late"] + frame["launch"]["insertion"],
                        "capture_latency": frame["capture"]["early"] + frame["capture"]["insertion"],
                        "room": frame["clock_room"]}, **where))
                    continue
                if frame["setup_room"] <= 0:
                    found.append(reasons.unmet("flight_over_period", {
                        "flight": frame["fixed_max"], "room": frame["clock_room"] / plan.late}, **where))
                    continue
                short = [(segment, shares[segment], plan.demand(segment, corner, mode, "max")) for segment in budgeted
                         if shares[segment] + TOLERANCE < plan.demand(segment, corner, mode, "max")]
                through = [item for item in short if item[0][0] == "through"]
                if not short:
                    continue
                segment, share, demand = (through or short)[0]
                figures = {"segment": segment_key(segment), "share": share, "least": demand}
                margin = least_margin(plan, path, mode, corner)
                if margin >= -TOLERANCE:
                    # The path's least delays fit its time available, so it is
                    # not over-committed: a reserve or a donor's guard holds
                    # the time that the segment is asked to recover.
                    figures["margin"] = margin
                    found.append(reasons.unmet("share_below_least", figures, **where))
                else:
                    found.append(reasons.unmet("through_over_share" if through else "segment_over_share",
                                               figures, **where))
    return found


def least_margin(plan, path, mode, corner):
    """A path's time available less the least delays of its budgeted segments."""
    frame = plan.frame_of[(path.ident, mode, corner)]
    return frame["setup_room"] - sum(plan.demand(segment, corner, mode, "max") for segment in path.budgeted())


def port_reasons(plan, budgets):
    """Feasibility of what the written SDC demands of each master, at the slow corner."""
    found = []
    through_paths = {}
    for mode in plan.modes:
        for path in plan.active[mode]:
            for segment in path.budgeted():
                through_paths.setdefault((mode, segment), []).append(path)
    for (master, key), modes in sorted(budgets.items()):
        for mode, entry in sorted(modes.items()):
            if "setup" not in entry:
                continue
            binding = entry["setup"]
            demand = plan.demand(binding["segment"], "slow", mode, "max")
            if binding["share"] + TOLERANCE < demand:
                figures = {"share": binding["share"], "least": demand, "instance": binding["instance"]}
                paths = through_paths.get((mode, binding["segment"]), [])
                margins = [least_margin(plan, path, mode, "slow") for path in paths]
                if margins and min(margins) >= -TOLERANCE:
                    figures["margin"] = min(margins)
                    reason = "share_below_least"
                else:
                    reason = "through_over_share" if key.startswith("through:") else "segment_over_share"
                found.append(reasons.unmet(reason, figures, master=master, port=key, mode=mode,
                                           path=binding["path"]))
    return found


def check_invariants(plan, budgets, unmet):
    listed = {entry.get("path") for entry in unmet if entry.get("path")}
    problems = []
    for mode in plan.modes:
        for corner in plan.corners:
            shares = plan.setup[(mode, corner)]
            for path in plan.active[mode]:
                if not path.budgeted() or path.ident in listed:
                    continue
                frame = plan.frame_of[(path.ident, mode, corner)]
                total = sum(shares[segment] for segment in path.budgeted())
                if total > frame["split_room"] + TOLERANCE:
                    problems.append(f"{path.ident} setup {mode} {corner}: shares {total:.1f} over room "
                                    f"{frame['setup_room']:.1f} less reserve {frame['setup_reserve']:.1f}")
                if corner == "slow":
                    written = 0.0
                    for segment in path.budgeted():
                        inst, master, key = block_of(plan.floorplan, segment)
                        written += budgets[(master, key)][mode]["setup"]["share"]
                    if written > frame["split_room"] + TOLERANCE:
                        problems.append(f"{path.ident} written setup {mode}: {written:.1f} over room "
                                        f"{frame['setup_room']:.1f} less reserve {frame['setup_reserve']:.1f}")
                for side in ("early", "late"):
                    for end, name in ((path.launch, "launch"), (path.capture, "capture")):
                        if frame[name]["pin"] and frame[name][side] != plan.floorplan.clock_pin_latency(end.clock_pin, mode, corner)[side]:
                            problems.append(f"{path.ident}: {name} latency differs from the clock plan")
            if corner == "fast":
                for path in plan.active[mode]:
                    if not path.budgeted() or path.ident in listed:
                        continue
                    frame = plan.frame_of[(path.ident, mode, corner)]
                    total = sum(plan.hold[mode][segment] for segment in path.budgeted())
                    if total + TOLERANCE < frame["hold_need"]:
                        problems.append(f"{path.ident} hold {mode}: shares {total:.1f} under need {frame['hold_need']:.1f}")
    if problems:
        raise BudgetError(f"{len(problems)} budget invariants fail, first: {problems[0]}")


# ----------------------------------------------------------------------------
# budget.json
# ----------------------------------------------------------------------------

def assemble(plan):
    budgets = port_budgets(plan)
    plan.unmet.extend(path_reasons(plan))
    plan.unmet.extend(port_reasons(plan, budgets))
    unmet = reasons.collect(plan.unmet)
    check_invariants(plan, budgets, unmet)
    plan.budgets = budgets

    paths = {}
    for path in plan.paths:
        modes = {}
        for mode in plan.modes:
            if (path.ident, mode, plan.corners[0]) not in plan.frame_of:
                continue
            corners = {}
            for corner in plan.corners:
                frame = plan.frame_of[(path.ident, mode, corner)]
                entry = {
                    "edges": frame["edges"],
                    "clocks": {"launch": frame["launch"]["clock"], "capture": frame["capture"]["clock"]},
                    "latency": {end: {"early": frame[end]["early"], "late": frame[end]["late"],
                                      "insertion": frame[end]["insertion"]} for end in ("launch", "capture")},
                    "crpr": frame["crpr"],
                    "fixed": {"max": frame["fixed_max"], "min": frame["fixed_min"]},
                    "setup": {"room": frame["setup_room"], "reserve": frame["setup_reserve"],
                              "shares": {segment_key(s): plan.setup[(mode, corner)][s] for s in path.budgeted()}},
                }
                if path.budgeted():
                    entry["setup"]["slack"] = plan.residual(path, mode, corner)
                if corner == "fast":
                    entry["hold"] = {"need": frame["hold_need"],
                                     "shares": {segment_key(s): plan.hold[mode][s] for s in path.budgeted()}}
                corners[corner] = entry
            modes[mode] = corners
        paths[path.ident] = {"launch": path.launch.pin, "capture": path.capture.pin, "check": path.check,
                             "segments": [segment_key(s) for s in path.segments], "modes": modes}

    ports = {}
    for (master, key), modes in sorted(budgets.items()):
        table = ports.setdefault(master, {}).setdefault(key, {})
        for mode, entry in sorted(modes.items()):
            table[mode] = {side: {"share": item["share"], "instance": item["instance"], "path": item["path"]}
                           for side, item in entry.items()}
    return {
        "format": "anglerfish-budget-1",
        "round": plan.round,
        "design": plan.floorplan.design,
        "derate": Exact(plan.config.derate),
        "uncertainty": {"setup": plan.config.setup_uncertainty, "hold": plan.config.hold_uncertainty},
        "setup_reserve": plan.reserve,
        "surplus_reserve": Exact(plan.surplus_part),
        "slow_fast_ratio": Exact(getattr(plan, "ratio", 0.0)),
        "paths": paths,
        "ports": ports,
        "unmet": unmet,
        "dropped": plan.dropped,
        "assumed": sorted(plan.assumed, key=lambda item: (item["pin"], item["mode"], item["what"])),
        "hold_fixes": sorted(plan.hold_fixes, key=lambda item: (item["path"], item["mode"])),
    }

