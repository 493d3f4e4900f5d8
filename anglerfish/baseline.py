# ----------------------------------------------------------------------------
# baseline.py : fixed-split port budgets by port class
# ----------------------------------------------------------------------------

from anglerfish.model import ModelError
from anglerfish.paths import edge_pair
from anglerfish.sdc import BlockConstraints, PortDelay, ThroughDelay

# Shares of the edge-pair separation less the uncertainty, as an owner splits
# it without the tool. The top net keeps 20%, about the delay of a buffered
# channel route across a quarter of the die at the period the cluster runs at.
# Of the rest, outputs get less than inputs because every partition output is
# registered or nearly so, while inputs fan into decode, tag compare and SRAM
# setup. A path that passes a through arc has two top nets and three blocks,
# so its five segments are given shares that sum to the whole.
REGISTER_SHARES = {"output": 0.35, "top": 0.20, "input": 0.45}
THROUGH_SHARES = {"driver": 0.25, "top": 0.15, "arc": 0.20, "receiver": 0.25}

# Every instance is taken to have the same clock latency, so latency cancels
# between the two ends and never appears in a share.

assert abs(sum(REGISTER_SHARES.values()) - 1.0) < 1e-9
assert abs(THROUGH_SHARES["driver"] + 2 * THROUGH_SHARES["top"] + THROUGH_SHARES["arc"]
           + THROUGH_SHARES["receiver"] - 1.0) < 1e-9


def _clock_of(floorplan, inst, mode):
    pin = f"{inst}/{floorplan.clock_port(floorplan.master_of(inst))}"
    return floorplan.clock_pin_latency(pin, mode, "slow")["clock"]


def _neighbours(floorplan):
    """Far-end (instance, port) pairs of every instance port, over the top nets."""
    ends = {}
    for net in floorplan.nets.values():
        if net.get("clock") or net.get("constant") is not None:
            continue
        pins = [net["driver"]] + list(net["sinks"])
        for pin in pins:
            owner, _, port = pin.partition("/")
            if owner not in floorplan.instances:
                continue
            for other in pins:
                far, _, far_port = other.partition("/")
                if other != pin and far in floorplan.instances:
                    ends.setdefault((owner, port), set()).add((far, far_port))
    return ends


def constraints(config, floorplan, timing):
    """{master: {mode: BlockConstraints}} by the fixed rule."""
    late = 1.0 + config.derate
    early = 1.0 - config.derate
    neighbours = _neighbours(floorplan)
    blocks = {}
    for mode in sorted(config.modes):
        clocks = floorplan.clocks(mode)
        records = {master: timing[(master, "slow", mode)] for master in floorplan.masters}
        own = {}
        for master in sorted(floorplan.masters):
            placements = floorplan.placements(master)
            if not placements:
                raise ModelError(f"master {master} has no placement")
            own[master] = _clock_of(floorplan, placements[0], mode)

        def room(master, port):
            """Least edge-pair separation to any far end, less the uncertainty."""
            least = None
            record = records[master]
            for inst in floorplan.placements(master):
                for far, _ in neighbours.get((inst, port), ()):
                    here, there = own[master], _clock_of(floorplan, far, mode)
                    if record.ports[port]["direction"] == "output":
                        pair = edge_pair(clocks, here, there)
                    else:
                        pair = edge_pair(clocks, there, here)
                    least = pair["setup"] if least is None else min(least, pair["setup"])
            if least is None:
                least = float(clocks[own[master]]["period"])
            return least - config.setup_uncertainty

        # A through path runs from the far driver to the far receiver, so both of its
        # ports, the arc and the far ends take the tighter of the two ends' separations.
        span = {}
        for master, record in sorted(records.items()):
            for start, end in sorted(record.through):
                value = min(room(master, start), room(master, end))
                for port in (start, end):
                    span[(master, port)] = min(value, span.get((master, port), value))

        def far_span(master, port):
            found = None
            for inst in floorplan.placements(master):
                for far, far_port in neighbours.get((inst, port), ()):
                    value = span.get((floorplan.master_of(far), far_port))
                    if value is not None:
                        found = value if found is None else min(found, value)
            return found

        for master in sorted(floorplan.masters):
            record = records[master]
            block = BlockConstraints(master, mode, floorplan.clock_port(master),
                                     float(clocks[own[master]]["period"]), config.setup_uncertainty,
                                     config.hold_uncertainty, config.derate, title="fixed-split port budgets")
            for port, entry in sorted(record.ports.items()):
                kind = entry.get("kind")
                direction = entry.get("direction")
                if kind not in ("register", "through") or port == block.clock_port:
                    continue
                if kind == "through":
                    inside = (1.0 - THROUGH_SHARES["top"] - THROUGH_SHARES["driver"]) * span[(master, port)]
                elif far_span(master, port) is not None:
                    share = THROUGH_SHARES["driver" if direction == "output" else "receiver"]
                    inside = min(share * far_span(master, port), REGISTER_SHARES[direction] * room(master, port))
                else:
                    inside = REGISTER_SHARES[direction] * room(master, port)
                # -min of zero on both sides: each block holds its own boundary.
                block.ports[port] = PortDelay(direction, inside / late, config.hold_uncertainty / early)
            for start, end in sorted(record.through):
                if start not in block.ports or end not in block.ports:
                    raise ModelError(f"{master} {mode}: through arc {start} to {end} has an untimed port")
                block.through[(start, end)] = ThroughDelay(start, end, THROUGH_SHARES["arc"] * span[(master, start)] / late,
                                                           config.hold_uncertainty / early)
            blocks.setdefault(master, {})[mode] = block
    return blocks
