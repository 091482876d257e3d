"""Hold the engine's lane channels and top channel to the specification's widths, and count
the top's cells placed in the top channel by unit.

usage: openroad -python -exit scripts/channel_widths.py ENGINE_DATABASE
"""
import os
import re
import sys

import odb

# The lane channel is set so that the lane pitch keeps the lane pins on the top's M5 tracks, so
# it must hold to one database unit. The top channel follows from the outline and the lane
# height, and the specification rounds it to 0.1 um, so it is held to half of that.
LANE_CHANNEL_UM = 8.016
LANE_CHANNEL_TOLERANCE_UM = 0.001
TOP_CHANNEL_UM = 18.1
TOP_CHANNEL_TOLERANCE_UM = 0.05

# physical-only cells, which are not counted among the cells placed in a channel
PHYSICAL_MASTERS = ("FILLER", "DECAP", "TAPCELL")

failures = []


def check(condition, message):
    print(("pass " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def inner_corner(block, um):
    """The notch corner of the L: the one outline vertex inside its bounding box."""
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    die = block.getDieArea()
    inside = [(x, y) for x, y in set(points)
              if die.xMin() < x < die.xMax() and die.yMin() < y < die.yMax()]
    if len(inside) != 1:
        print(f"CHANNELS FAIL: the outline {points} is not an L with one inner corner")
        sys.exit(1)
    x, y = inside[0]
    return x / um, y / um


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    database = odb.dbDatabase.create()
    if not os.path.isfile(sys.argv[1]) or odb.read_db(database, sys.argv[1]) is None:
        print(f"CHANNELS FAIL: cannot read {sys.argv[1]}")
        sys.exit(1)
    block = database.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "dq_lane"),
                   key=lambda inst: inst.getBBox().xMin())
    if len(lanes) != 4:
        print(f"CHANNELS FAIL: {len(lanes)} lanes, 4 planned")
        sys.exit(1)
    corner_x, corner_y = inner_corner(block, um)

    # channels between lanes
    for west, east in zip(lanes, lanes[1:]):
        gap = (east.getBBox().xMin() - west.getBBox().xMax()) / um
        check(abs(gap - LANE_CHANNEL_UM) <= LANE_CHANNEL_TOLERANCE_UM,
              f"channel between {west.getName()} and {east.getName()} is {gap:.3f} um, "
              f"{LANE_CHANNEL_UM:.3f} +- {LANE_CHANNEL_TOLERANCE_UM:.3f} planned")

    # top channel, from each lane's north edge to the notch's south edge
    for lane in lanes:
        height = corner_y - lane.getBBox().yMax() / um
        check(abs(height - TOP_CHANNEL_UM) <= TOP_CHANNEL_TOLERANCE_UM,
              f"top channel over {lane.getName()} is {height:.3f} um, "
              f"{TOP_CHANNEL_UM:.1f} +- {TOP_CHANNEL_TOLERANCE_UM:.2f} planned")

    # cells of the top whose centre lies in the top channel, by unit (the first level of a
    # hierarchical instance name); a report of the placement, not a check
    channel_low = max(lane.getBBox().yMax() for lane in lanes)
    channel_high = corner_y * um
    units = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL_MASTERS):
            continue
        box = inst.getBBox()
        if channel_low <= (box.yMin() + box.yMax()) / 2 < channel_high:
            # an escaped slash belongs to a flat name that a tool built from a net's name
            levels = re.split(r"(?<!\\)/", inst.getName())
            unit = levels[0] if len(levels) > 1 else "outside any unit (clock, repair and port buffers)"
            units[unit] = units.get(unit, 0) + 1
    print(f"top channel cells: {sum(units.values())} placed between y = {channel_low / um:.3f} "
          f"and {corner_y:.3f} um, without fill, tap and decap cells")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {unit}: {count}")

    print(f"CHANNELS {'FAIL' if failures else 'PASS'}: {len(failures)} failed, inner corner at ({corner_x:.3f}, {corner_y:.3f}) um")
    sys.exit(1 if failures else 0)


main()
