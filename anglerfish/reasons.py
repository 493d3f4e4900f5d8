# ----------------------------------------------------------------------------
# reasons.py : fixed reasons for unmet budgets
# ----------------------------------------------------------------------------

from anglerfish.model import ModelError

REASONS = {
    "flight_over_period": "the top-level flight alone exceeds the time available",
    "segment_over_share": "a segment's least achievable delay exceeds its share",
    "through_over_share": "a through arc's least delay exceeds its share",
    "share_below_least": "a share lies below its segment's least delay on a path whose least delays fit",
    "hold_unabsorbed": "a hold shortfall that no segment can take without breaking setup",
    "latency_mismatch": "the clock-latency difference between the two ends alone breaks the check",
    "no_history": "a port with no earlier result after a netlist drop",
}

# Reasons that name one segment over its share rather than the path as a whole
PER_SEGMENT = ("segment_over_share", "through_over_share", "share_below_least")

# Reasons of a path whose least delays do not fit the time available: the
# over-committed paths. A share below its least delay on a path that fits
# (share_below_least) asks the block to recover time and is listed apart.
OVER_COMMITTED = ("latency_mismatch", "flight_over_period", "through_over_share", "segment_over_share")


def unmet(reason, figures, **where):
    if reason not in REASONS:
        raise ModelError(f"unknown reason {reason!r}")
    entry = {"reason": reason, "figures": dict(figures)}
    entry.update(where)
    return entry


def key(entry):
    return (entry.get("path", ""), entry.get("master", ""), entry.get("port", ""), entry.get("mode", ""),
            entry.get("corner", ""), entry.get("check", ""), entry["reason"])


def collect(entries):
    """One entry per budget, sorted; a budget listed twice keeps its first reason."""
    seen = {}
    for entry in entries:
        where = key(entry)[:-1]
        seen.setdefault(where, entry)
    return [seen[where] for where in sorted(seen)]
