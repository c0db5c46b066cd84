"""Spare cells by cluster, held to the plan in the flow's settings."""

import math
import re
from collections import defaultdict

NAME = re.compile(r"^(spare_([a-z]+)_(\d+))_(tielo|tiehi|([a-z0-9]+)_(\d+))$")

# The legalizer spreads a cluster's cells from the one point where they were
# placed, so its centroid moves. On the first placements with spares, a
# cluster sited on free rows moved at most 2.35 um at the top and 0.48 um in
# the lane, so the reach is given 3 um more. A cluster sited inside a macro's
# blockage moved up to 18.2 um, which this does not cover.
LEGALIZATION_ALLOWANCE = 3.0


def parse(name):
    """(cluster, region, kind) of a spare's instance name, or None."""
    match = NAME.match(name)
    if not match:
        return None
    kind = match.group(5) or match.group(4)
    return match.group(1), match.group(2), kind


def plan_of(settings):
    """{kind: (master, count)} of one cluster, ties included, or None without SPARE_KINDS."""
    words = settings.get("SPARE_KINDS", "").split()
    if not words or len(words) % 3:
        return None
    plan = {}
    for index in range(0, len(words), 3):
        kind, master, count = words[index:index + 3]
        plan[kind] = (master, int(count))
    plan["tielo"] = (settings.get("SPARE_TIE_LOW", "?"), 1)
    plan["tiehi"] = (settings.get("SPARE_TIE_HIGH", "?"), 1)
    return {kind: entry for kind, entry in plan.items() if entry[1] > 0}


def cluster_faults(members, plan):
    """Faults of each cluster against the plan; members maps a cluster to its (name, kind, master)."""
    faults = []
    for cluster in sorted(members, key=sort_key):
        found = defaultdict(list)
        for name, kind, master in members[cluster]:
            found[kind].append(master)
        wrong = []
        for kind in sorted(set(found) | set(plan)):
            master, count = plan.get(kind, ("none", 0))
            masters = found.get(kind, [])
            if len(masters) != count:
                wrong.append(f"{len(masters)} {kind} for {count}")
            strangers = sorted({other for other in masters if other != master})
            if strangers and count:
                wrong.append(f"{kind} as {', '.join(strangers)}, not {master}")
        if wrong:
            faults.append(f"{cluster}: {'; '.join(wrong)}")
    return faults


def sort_key(cluster):
    match = re.match(r"^spare_([a-z]+)_(\d+)$", cluster)
    return (match.group(1), int(match.group(2))) if match else (cluster, 0)


def centroids(points):
    """Centroid of each cluster from {cluster: [(x, y)]}."""
    return {cluster: (sum(x for x, _ in spot) / len(spot), sum(y for _, y in spot) / len(spot))
            for cluster, spot in points.items() if spot}


def farthest(cells, targets, step=10.0):
    """The cell farthest (Manhattan) from its nearest target: (distance, name, nearest), or None.

    cells and targets are lists of (x, y, name). Targets are bucketed on a
    grid of step, and the rings around a cell are searched until no nearer
    target can remain.
    """
    if not cells or not targets:
        return None
    grid = defaultdict(list)
    for target in targets:
        grid[(math.floor(target[0] / step), math.floor(target[1] / step))].append(target)
    columns = [key[0] for key in grid]
    rows = [key[1] for key in grid]
    worst = None
    for x, y, name in cells:
        column, row = math.floor(x / step), math.floor(y / step)
        limit = max(abs(column - min(columns)), abs(column - max(columns)),
                    abs(row - min(rows)), abs(row - max(rows)))
        best = None
        ring = 0
        while ring <= limit:
            for key in ring_keys(column, row, ring):
                for tx, ty, target in grid.get(key, ()):
                    distance = abs(tx - x) + abs(ty - y)
                    if best is None or distance < best[0]:
                        best = (distance, target)
            # a target in a further ring is at least ring * step away
            if best is not None and best[0] <= ring * step:
                break
            ring += 1
        if worst is None or best[0] > worst[0]:
            worst = (best[0], name, best[1])
    return worst


def ring_keys(column, row, ring):
    if ring == 0:
        return [(column, row)]
    keys = []
    for offset in range(-ring, ring + 1):
        keys += [(column + offset, row - ring), (column + offset, row + ring)]
    for offset in range(-ring + 1, ring):
        keys += [(column - ring, row + offset), (column + ring, row + offset)]
    return keys
