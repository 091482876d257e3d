#!/usr/bin/env python3
"""Wires that cross the top channel at a vertical cut, by layer, from the router's guides.

usage: cut_congestion.py GUIDES FLOORPLAN_REPORT OFFSET_UM
"""
import collections
import re
import sys

HORIZONTAL_PITCH_UM = {"M2": 0.270 / 7, "M4": 0.048, "M6": 0.064}


def main():
    guides, report, offset = sys.argv[1], sys.argv[2], float(sys.argv[3])
    sizes = dict(line.split() for line in open(report) if line.strip())
    width = float(sizes["width_um"])
    lane_height = float(sizes["lane_height_um"])
    leg = width / 4
    cut = width / 2 + offset
    text = open(guides).read()
    units = 1000.0
    crossing = collections.defaultdict(set)
    for net, body in re.findall(r"(\S+)\n\(\n(.*?)\n\)", text, re.S):
        for x1, y1, x2, y2, layer in re.findall(r"(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)", body):
            x1, y1, x2, y2 = (float(value) / units for value in (x1, y1, x2, y2))
            if x1 < cut < x2 and y2 > lane_height and y1 < leg:
                crossing[layer].add(net)
    nets = set().union(*crossing.values()) if crossing else set()
    channel = leg - lane_height
    print(f"cut at x {cut:.1f} um, {offset:.1f} um east of the inner corner, channel {lane_height:.2f} to {leg:.2f} um")
    print("| layer | nets crossing | tracks in the channel |")
    print("| --- | --- | --- |")
    for layer in sorted(crossing):
        tracks = int(channel / HORIZONTAL_PITCH_UM[layer]) if layer in HORIZONTAL_PITCH_UM else "-"
        print(f"| {layer} | {len(crossing[layer])} | {tracks} |")
    print(f"nets crossing the cut: {len(nets)}")
    if not nets:
        sys.exit("cut_congestion.py: no net crosses the cut, so the guides or the cut are wrong")


if __name__ == "__main__":
    main()
