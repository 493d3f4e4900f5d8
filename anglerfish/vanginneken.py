# ----------------------------------------------------------------------------
# vanginneken.py : buffer placement on a fixed RC tree
# ----------------------------------------------------------------------------
#
# The dynamic programme of van Ginneken, "Buffer placement in distributed
# RC-tree networks for minimal Elmore delay": lists of (load, required time)
# carried from the sinks to the root through the wire, join and buffer rules,
# with dominated pairs pruned after every rule. Several buffer types follow
# Lillis, Cheng and Lin, and a stage load limit drops every pair that is too
# heavy for the buffer or driver above it.
#
# Arithmetic is left to the caller's number type. Fractions give exact results
# for the checks and the estimator uses floats.

from dataclasses import dataclass


@dataclass(frozen=True)
class Buffer:
    capacitance: float
    resistance: float
    delay: float


@dataclass
class Result:
    slack: object
    placement: dict
    lists: dict


# records of a candidate: None, ("buffer", node, type, record) or ("join", record, record)

def prune(candidates):
    """Keep the pairs that no lighter pair beats, from a list sorted by load."""
    kept = []
    for load, required, record in candidates:
        if kept and required <= kept[-1][1]:
            continue
        if kept and load == kept[-1][0]:
            kept[-1] = (load, required, record)
        else:
            kept.append((load, required, record))
    return kept


def through_wire(candidates, resistance, capacitance):
    moved = [(load + capacitance, required - resistance * (capacitance / 2 + load), record)
             for load, required, record in candidates]
    return prune(moved)


def join(left, right):
    out = []
    i = j = 0
    while i < len(left) and j < len(right):
        load_a, required_a, record_a = left[i]
        load_b, required_b, record_b = right[j]
        out.append((load_a + load_b, min(required_a, required_b), ("join", record_a, record_b)))
        if required_a < required_b:
            i += 1
        elif required_b < required_a:
            j += 1
        else:
            i += 1
            j += 1
    return prune(out)


def with_buffers(candidates, buffers, node, max_load):
    added = []
    # With no pair under the limit, the lightest is driven anyway.
    light = candidates[0][0]
    for kind, buffer in enumerate(buffers):
        best = None
        for load, required, record in candidates:
            if max_load is not None and load > max_load and load > light:
                continue
            value = required - buffer.delay - buffer.resistance * load
            if best is None or value > best[0]:
                best = (value, record)
        if best is not None:
            added.append((buffer.capacitance, best[0], ("buffer", node, kind, best[1])))
    merged = sorted(candidates + added, key=lambda pair: (pair[0], -pair[1]))
    return prune(merged)


def unwind(record):
    placement = {}
    stack = [record]
    while stack:
        record = stack.pop()
        if record is None:
            continue
        if record[0] == "buffer":
            placement[record[1]] = record[2]
            stack.append(record[3])
        else:
            stack.append(record[1])
            stack.append(record[2])
    return placement


def solve(parent, resistance, capacitance, sinks, candidates, buffers, driver,
          max_load=None, keep_lists=False):
    """Best buffer placement on a tree rooted at node 0.

    parent[v] is the parent of node v (parent[0] is ignored), resistance[v] and
    capacitance[v] the wire from v to its parent, sinks maps each leaf to its
    (load, required time), candidates holds the nodes that may take a buffer,
    buffers the types, and driver the (resistance, delay) at the root.
    """
    count = len(parent)
    children = [[] for _ in range(count)]
    for node in range(1, count):
        children[parent[node]].append(node)
    order = []
    stack = [0]
    while stack:
        node = stack.pop()
        order.append(node)
        stack.extend(children[node])
    if len(order) != count:
        raise ValueError("the parent array is not a tree rooted at node 0")

    lists = [None] * count
    kept = {}
    for node in reversed(order):
        if not children[node]:
            if node not in sinks:
                raise ValueError(f"leaf {node} is not a sink")
            load, required = sinks[node]
            current = [(load, required, None)]
        else:
            if node in sinks:
                raise ValueError(f"sink {node} is not a leaf")
            current = None
            for child in children[node]:
                moved = through_wire(lists[child], resistance[child], capacitance[child])
                lists[child] = None
                current = moved if current is None else join(current, moved)
            if node != 0 and node in candidates:
                current = with_buffers(current, buffers, node, max_load)
        lists[node] = current
        if keep_lists:
            kept[node] = [(load, required) for load, required, _ in current]

    # driver at the root
    driver_resistance, driver_delay = driver
    best = None
    for load, required, record in lists[0]:
        if max_load is not None and load > max_load and best is not None:
            continue
        slack = required - driver_delay - driver_resistance * load
        if best is None or slack > best[0]:
            best = (slack, record)
    return Result(best[0], unwind(best[1]), kept)
