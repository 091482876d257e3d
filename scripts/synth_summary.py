#!/usr/bin/env python3
"""Cell, flip-flop and area counts of a synthesized hierarchical netlist."""
import argparse
import collections
import os
import pathlib
import re
import sys

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEFS = [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [
    PLATFORM / "lef/fakeram_256x64.lef"
]


def cell_areas():
    areas = {}
    for lef in LEFS:
        text = lef.read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            areas[name] = float(width) * float(height)
    return areas


def instances(netlist):
    """{module: Counter(cell type)} from a netlist that write_verilog wrote."""
    modules = {}
    current = None
    for line in pathlib.Path(netlist).read_text().splitlines():
        if match := re.match(r"\s*module\s+(\\\S+|\w+)", line):
            current = match.group(1).lstrip("\\")
            modules[current] = collections.Counter()
        elif re.match(r"\s*endmodule", line):
            current = None
        elif current and (match := re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($", line)):
            kind = match.group(1).lstrip("\\")
            if kind not in ("module", "input", "output", "wire", "assign", "inout"):
                modules[current][kind] += 1
    return modules


def flatten(modules, top):
    total = collections.Counter()
    for kind, count in modules[top].items():
        if kind in modules:
            for inner, number in flatten(modules, kind).items():
                total[inner] += count * number
        else:
            total[kind] += count
    return total


def summary(top, netlist):
    areas = cell_areas()
    modules = instances(netlist)
    if top not in modules:
        sys.exit(f"synth_summary.py: {netlist} has no module {top}")
    cells = flatten(modules, top)
    unknown = [kind for kind in cells if kind not in areas and kind not in ("dq_lane",)]
    if unknown:
        sys.exit(f"synth_summary.py: no area for {', '.join(sorted(unknown))}")
    macros = {kind: count for kind, count in cells.items() if kind == "fakeram_256x64" or kind == "dq_lane"}
    standard = {kind: count for kind, count in cells.items() if kind not in macros}
    flops = sum(count for kind, count in standard.items() if kind.startswith(("DFF", "SDF")))
    buffers = sum(count for kind, count in standard.items() if kind.startswith(("BUF", "TIE", "HB")))
    slvt = sum(count for kind, count in standard.items() if kind.endswith("_SL"))
    total = sum(standard.values())
    return {
        "cells": total,
        "logic_cells": total - buffers,
        "flip_flops": flops,
        "cell_area_um2": round(sum(areas[kind] * count for kind, count in standard.items()), 1),
        "slvt_pct": round(100.0 * slvt / total, 1) if total else 0.0,
        "macros": sum(macros.values()),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="store_true", help="one row for each lane netlist")
    parser.add_argument("items", nargs="+")
    arguments = parser.parse_args()
    if arguments.table:
        print("| netlist | cells | logic cells | flip-flops | cell area (um2) | SLVT (%) |")
        print("| --- | --- | --- | --- | --- | --- |")
        for netlist in arguments.items:
            row = summary("dq_lane", netlist)
            print(f"| {netlist} | {row['cells']} | {row['logic_cells']} | {row['flip_flops']} | {row['cell_area_um2']} | {row['slvt_pct']} |")
    else:
        top, netlist = arguments.items
        for key, value in summary(top, netlist).items():
            print(f"{key} {value}")


if __name__ == "__main__":
    main()
