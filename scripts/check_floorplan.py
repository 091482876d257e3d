"""Hold a placed level to its floorplan and scan targets.

usage: openroad -python -exit scripts/check_floorplan.py lane|engine DATABASE [GROWTH]

GROWTH marks a global placement before repair: the lane's utilization is then
held to the target once grown by that fraction, as the floorplan sized it.
"""
import re
import sys

import odb

UTILIZATION_TARGET = 55.0
UTILIZATION_TOLERANCE = 2.0
CLOCK_OFFSET_UM = 2.0
CORNER_REACH_UM = 30.0
CHANNEL_LIMIT_UM = 12.0
LANE_SIGNAL_LAYER = "M6"
ENGINE_SIGNAL_LAYER = "M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []
lines = []


def check(condition, message):
    lines.append(("pass " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def boxes_of(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            yield box


def layer_rank(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def utilization(block, um, notch=None):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / um / um
    if notch is not None:
        corner_x, corner_y = notch
        core_area -= (core.xMax() / um - corner_x) * (core.yMax() / um - corner_y)
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / um / um
        if master.isBlock():
            macros += area
        elif master.getType() not in ("CORE_SPACER",) and not master.getName().startswith(("FILLER", "DECAP")):
            cells += area
    own = 100.0 * cells / (core_area - macros)
    signoff_view = 100.0 * (cells + macros) / core_area
    return own, signoff_view


def check_layers(block, top_signal):
    for bterm in block.getBTerms():
        for box in boxes_of(bterm):
            layer = box.getTechLayer().getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            check(layer_rank(layer) <= layer_rank(top_signal), f"pin {bterm.getName()} on {layer}, at most {top_signal}")


def through_buffers(net):
    """The scan flops that a net reaches, through port and repair buffers, and the last net."""
    flops = []
    ends = [net]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            flops.append(inst)
        elif inst.getMaster().getName().startswith(("BUF", "HB")):
            output = [other for other in inst.getITerms() if other.isOutputSignal()][0].getNet()
            nets, more = through_buffers(output)
            ends += nets
            flops += more
    return ends, flops


def check_scan(block, chains):
    flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    check(not plain, f"every flip-flop is a scan flop ({len(plain)} are not, e.g. {plain[:3]})")
    lengths = []
    for chain in range(chains):
        first = block.findBTerm(f"scan_in[{chain}]")
        last = block.findBTerm(f"scan_out[{chain}]")
        check(first is not None and last is not None, f"chain {chain} has its scan ports")
        if first is None or last is None:
            continue
        length = 0
        net = first.getNet()
        seen = set()
        reached = []
        while net is not None:
            reached, following = through_buffers(net)
            if len(following) != 1 or following[0].getName() in seen:
                break
            seen.add(following[0].getName())
            length += 1
            net = following[0].findITerm("QN").getNet()
        ends = any(bterm.getName() == last.getName() for net in reached for bterm in net.getBTerms())
        check(ends and length > 0, f"chain {chain} runs from scan_in[{chain}] through {length} flops to scan_out[{chain}]")
        lengths.append(length)
    if lengths:
        check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)} differ by one at most")
        check(sum(lengths) == len(flops), f"chains hold {sum(lengths)} of {len(flops)} flops")


def pin_centre(bterm, um):
    boxes = list(boxes_of(bterm))
    box = boxes[0]
    return (box.xMin() + box.xMax()) / 2 / um, (box.yMin() + box.yMax()) / 2 / um, box.getTechLayer().getName()


def check_keep_outs(block, um, macros, halo_um):
    """No standard cell inside a macro or its halo; taps keep their own halo."""
    halo = int(halo_um * um)
    found = {macro.getName(): [] for macro in macros}
    boxes = [(macro.getName(), macro.getBBox()) for macro in macros]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().getName().startswith("TAPCELL"):
            continue
        box = inst.getBBox()
        for name, keep in boxes:
            if box.xMin() < keep.xMax() + halo and keep.xMin() - halo < box.xMax() and box.yMin() < keep.yMax() + halo and keep.yMin() - halo < box.yMax():
                found[name].append(inst.getName())
    for name, cells in found.items():
        check(not cells, f"no cell inside {name} or its {halo_um:.0f} um halo ({len(cells)} found{', e.g. ' + cells[0] if cells else ''})")


def check_lane(block, um):
    die = block.getDieArea()
    width, height = die.dx() / um, die.dy() / um
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        x, y, layer = pin_centre(bterm, um)
        check(abs(y - height) < 0.5 and layer == "M5", f"pin {bterm.getName()} on the north edge on M5 ({x:.1f}, {y:.1f}, {layer})")
    x, _, _ = pin_centre(block.findBTerm("core_clk"), um)
    check(abs(x - width / 2) <= CLOCK_OFFSET_UM, f"core_clk at x {x:.2f} um, the middle is {width / 2:.2f}")

    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    check(len(srams) == 4, f"{len(srams)} srams, 4 planned")
    for inst in srams:
        box = inst.getBBox()
        check(box.yMin() - die.yMin() <= 1.0 * um, f"sram {inst.getName()} on the south edge (y {box.yMin() / um:.2f})")
    pairs = sorted(srams, key=lambda inst: inst.getBBox().xMin())
    centres = []
    for west, east in zip(pairs[0::2], pairs[1::2]):
        check(west.getOrient() == "MY" and east.getOrient() == "R0",
              f"pair {west.getName()} {west.getOrient()}, {east.getName()} {east.getOrient()} faces its channel (MY, R0)")
        centres.append(((west.getBBox().xMin() + east.getBBox().xMax()) / 2 / um, west.getName()))
    if len(centres) == 2:
        survivor = [abs(x - width / 2) for x, name in centres if "surv" in name]
        coefficient = [abs(x - width / 2) for x, name in centres if "coef" in name]
        check(len(survivor) == 1 and len(coefficient) == 1 and survivor[0] < coefficient[0],
              "the survivor pair stands nearer the middle than the coefficient pair")

    check_keep_outs(block, um, srams, 2.0)

    check_layers(block, LANE_SIGNAL_LAYER)
    for swire_net in block.getNets():
        if swire_net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in swire_net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer().getName() if box.getTechLayer() else None
                if layer and layer_rank(layer) > layer_rank(LANE_SIGNAL_LAYER):
                    check(False, f"supply {swire_net.getName()} on {layer} above {LANE_SIGNAL_LAYER}")
    check_scan(block, 4)


def check_engine(block, um):
    die = block.getDieArea()
    width, height = die.dx() / um, die.dy() / um
    check(abs(width - 2 * height) < 1.0, f"outline box {width:.1f} by {height:.1f} um is 2:1")
    corner_x, corner_y = width / 2, height / 2
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "dq_lane"),
                   key=lambda inst: inst.getBBox().xMin())
    check(len(lanes) == 4, f"{len(lanes)} lanes, 4 planned")
    for inst in lanes:
        check(inst.getOrient() == "R0", f"lane {inst.getName()} in {inst.getOrient()}, R0 planned")
    for west, east in zip(lanes, lanes[1:]):
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / um
        check(0 < channel <= CHANNEL_LIMIT_UM, f"channel between {west.getName()} and {east.getName()} is {channel:.2f} um")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        x, y, layer = pin_centre(bterm, um)
        if name.startswith("lvl_") or name == "ent_clk":
            on_notch = (abs(y - corner_y) < 0.5 and x >= corner_x - 0.5) or (abs(x - corner_x) < 0.5 and y >= corner_y - 0.5)
            near = max(abs(x - corner_x), abs(y - corner_y)) <= CORNER_REACH_UM
            check(on_notch and near, f"pin {name} on a notch edge within {CORNER_REACH_UM:.0f} um of the inner corner ({x:.1f}, {y:.1f})")
        elif name.startswith("dec_") or name == "core_clk":
            between = [(west.getBBox().xMax() / um, east.getBBox().xMin() / um) for west, east in zip(lanes[1:2], lanes[2:3])]
            foot = between[0] if between else (0, 0)
            check(y < 0.5 and foot[0] - 8.0 <= x <= foot[1] + 8.0,
                  f"pin {name} on the south edge at the channel between lanes 1 and 2 ({x:.1f}, {y:.1f})")
        else:
            check(x < 0.5 and y >= corner_y - 0.5, f"pin {name} on the west edge of the top region ({x:.1f}, {y:.1f})")
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
                   key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    check(len(srams) == 4, f"{len(srams)} srams at the top, 4 planned")
    for west, east in zip(srams[0::2], srams[1::2]):
        check(west.getOrient() == "MY" and east.getOrient() == "R0",
              f"pair {west.getName()} {west.getOrient()}, {east.getName()} {east.getOrient()} faces its channel (MY, R0)")
    check_keep_outs(block, um, srams, 2.0)
    check_keep_outs(block, um, lanes, 0.0)

    in_notch = [inst.getName() for inst in block.getInsts()
                if inst.getBBox().xMax() > corner_x * um and inst.getBBox().yMax() > corner_y * um + 1]
    check(not in_notch, f"the notch is free of cells and macros ({len(in_notch)} found)")
    for shapes, kind in ((net.getSWires(), net.getName()) for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")):
        inside = 0
        for swire in shapes:
            for box in swire.getWires():
                if box.xMax() > corner_x * um + 1 and box.yMin() > corner_y * um + 1:
                    inside += 1
        check(inside == 0, f"supply {kind} has no shape inside the notch ({inside} found)")
    check_layers(block, ENGINE_SIGNAL_LAYER)


def main():
    level, path = sys.argv[1], sys.argv[2]
    growth = float(sys.argv[3]) if len(sys.argv) > 3 else None
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_floorplan.py: cannot read {path}")
    block = database.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    notch = None
    if level == "engine":
        die = block.getDieArea()
        notch = (die.dx() / 2 / um, die.dy() / 2 / um)
    own, signoff_view = utilization(block, um, notch)
    if level == "lane":
        if growth is None:
            check(abs(own - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                  f"utilization {own:.1f} % of the core less the srams, target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
        else:
            grown = own * (1 + growth)
            check(abs(grown - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                  f"utilization {own:.1f} % of the core less the srams at global placement, {grown:.1f} % with "
                  f"{100 * growth:.0f} % growth, target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
        check_lane(block, um)
    elif level == "engine":
        lines.append(f"note: utilization {own:.1f} % of the L-shaped core less the lanes and srams")
        check_engine(block, um)
    else:
        sys.exit(f"check_floorplan.py: unknown level {level}")
    lines.append(f"note: utilization with the macros, as sign-off counts it, {signoff_view:.1f} %")
    for line in lines:
        if not line.startswith("pass ") or "utilization" in line:
            print(line)
    notes = sum(1 for line in lines if line.startswith("note: "))
    print(f"{len(lines) - notes - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
