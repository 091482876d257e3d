"""Routing demand across the top channel at a vertical cut east of the inner corner.

usage: openroad -python -exit scripts/cut_congestion.py DATABASE GUIDES FLOORPLAN_REPORT OFFSET_UM

The nets that cross the cut come from the router's guides, and the capacity
and usage of each horizontal layer from its gcells in the column at the cut.
Usage counts the layer adjustment and blockages as the router does.
"""
import bisect
import collections
import re
import sys

import odb

HORIZONTAL = ("M2", "M4", "M6")


def crossing_nets(guides, cut_um, bottom_um, top_um):
    crossing = collections.defaultdict(set)
    text = open(guides).read()
    for net, body in re.findall(r"(\S+)\n\(\n(.*?)\n\)", text, re.S):
        for x1, y1, x2, y2, layer in re.findall(r"(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)", body):
            x1, y1, x2, y2 = (float(value) / 1000.0 for value in (x1, y1, x2, y2))
            if x1 < cut_um < x2 and y2 > bottom_um and y1 < top_um:
                crossing[layer].add(net)
    return crossing


def main():
    path, guides, report, offset = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    sizes = dict(line.split() for line in open(report) if line.strip())
    width = float(sizes["width_um"])
    lane_height = float(sizes["lane_height_um"])
    leg = width / 4
    cut = width / 2 + offset

    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"cut_congestion.py: cannot read {path}")
    block = database.getChip().getBlock()
    tech = database.getTech()
    um = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"cut_congestion.py: {path} holds no routing grid, so it was not routed")
    xs = list(grid.getGridX())
    ys = list(grid.getGridY())
    column = bisect.bisect_right(xs, int(cut * um)) - 1
    rows = [j for j, y in enumerate(ys) if lane_height * um <= y < leg * um]
    if not rows:
        sys.exit("cut_congestion.py: no gcell row lies in the channel")

    crossing = crossing_nets(guides, cut, lane_height, leg)
    nets = set().union(*crossing.values()) if crossing else set()
    if not nets:
        sys.exit("cut_congestion.py: no net crosses the cut, so the guides or the cut are wrong")

    print(f"cut at x {cut:.1f} um, {offset:.1f} um east of the inner corner, channel {lane_height:.2f} to {leg:.2f} um, "
          f"{len(rows)} gcells high")
    print("| layer | nets crossing | tracks | usage | usage (%) | gcells full |")
    print("| --- | --- | --- | --- | --- | --- |")
    for name in HORIZONTAL:
        layer = tech.findLayer(name)
        capacity = sum(grid.getCapacity(layer, column, j) for j in rows)
        usage = sum(grid.getUsage(layer, column, j) for j in rows)
        full = sum(1 for j in rows if grid.getUsage(layer, column, j) >= grid.getCapacity(layer, column, j))
        share = 100.0 * usage / capacity if capacity else 0.0
        print(f"| {name} | {len(crossing.get(name, ()))} | {capacity:.0f} | {usage:.0f} | {share:.0f} | {full} |")
    others = {layer: len(found) for layer, found in crossing.items() if layer not in HORIZONTAL}
    print(f"nets crossing the cut: {len(nets)}; guides on other layers: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(others.items())))


main()
