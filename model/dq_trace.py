#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

import model.dq_model as dq  # noqa: E402

SOURCE_NAMES = "ABS"


def generator_candidate_levels():
    path = os.path.join(ROOT, "tests", "cases", "gen_cases.py")
    with open(path) as handle:
        match = re.search(r"^CANDIDATE_LEVELS = (\d)$", handle.read(), re.MULTILINE)
    if not match:
        raise SystemExit(f"no CANDIDATE_LEVELS line in {path}")
    return int(match.group(1))


def decision_text(decision, valid):
    if not valid:
        return "--"
    return f"{SOURCE_NAMES[decision >> 2]}{decision & 3}"


def format_lane(unit, lane, words=False):
    result = unit.lanes[lane]
    config = dq.lane_config(unit.config, lane)
    lines = [f"lane {lane}: region {unit.config.region[lane]} rule {config.rule} "
             f"coded {1 << config.log2cw}x{1 << config.log2ch}  cost {result.cost} end state {result.end_state} "
             f"last {result.last}  discard {unit.discard[lane]} total {unit.totals[lane]}"]
    header = f"{'n':>5} {'x':>3} {'y':>3} {'coef':>7} {'t':>7} {'lo0':>5} {'lo1':>5} {'zero':>9}"
    header += "".join(f" | {'s%d cost' % m:>9} dec {'bud':>4}" for m in range(4)) + " | level"
    lines.append(header)
    for row in result.trace:
        text = (f"{row.n:5d} {row.x:3d} {row.y:3d} {row.coefficient:7d} {row.t:7d} "
                f"{row.low[0]:5d} {row.low[1]:5d} {row.zero_cost:9d}")
        for m in range(4):
            if row.valid[m]:
                text += f" | {row.costs[m]:9d}  {decision_text(row.decisions[m], True)} {row.budgets[m]:4d}"
            else:
                text += f" | {'-':>9}  -- {'':>4}"
        lines.append(text + f" | {result.levels[row.n]}")
    if words:
        lines.append("word  survivor          coefficient       levels")
        for w, (survivor, coefficient, level) in enumerate(zip(result.survivor_words(), result.coefficient_words(),
                                                               result.level_words())):
            lines.append(f"{w:4d}  {survivor:016x}  {coefficient:016x}  {level:016x}")
    return "\n".join(lines)


def format_unit(unit, lanes=None, words=False):
    config = unit.config
    lines = [f"unit {unit.index} tag {config.tag} lines {unit.config_line}-{unit.last_line} "
             f"{4 << config.log2w}x{4 << config.log2h} {'chroma' if config.chroma else 'luma'} slot {config.slot} "
             f"{'rebuild ' if unit.rebuild else ''}scale {config.scale} shift {config.shift} dscale {config.dscale} "
             f"mask {config.mask:04b}",
             f"decision {unit.decision:010x}: winner {unit.winner} cost {unit.cost} empty {int(unit.empty)}"]
    for lane in range(4):
        if unit.lanes[lane] is not None and (lanes is None or lane in lanes):
            lines.append(format_lane(unit, lane, words))
    lines.append("level beats")
    lines.extend(f"  {beat:018x}" for beat in unit.levels)
    return "\n".join(lines)


def trace_units(path, candidate_levels):
    with open(path) as handle:
        beats = [int(line, 16) for line in handle if line.strip()]
    return dq.run_engine(beats, candidate_levels, trace=True)


def main():
    parser = argparse.ArgumentParser(description="per-position trellis trace of one unit of a case file")
    parser.add_argument("input", help="NAME.in.hex")
    parser.add_argument("unit", type=int, nargs="?", help="unit index (all units when left out)")
    parser.add_argument("--lane", type=int, action="append", help="lane to print (repeatable)")
    parser.add_argument("--words", action="store_true", help="also print survivor, coefficient and level words")
    parser.add_argument("--candidate-levels", type=int, choices=(1, 2, 3),
                        help="default: the value in tests/cases/gen_cases.py")
    args = parser.parse_args()
    candidate_levels = args.candidate_levels or generator_candidate_levels()
    units = trace_units(args.input, candidate_levels)
    chosen = units if args.unit is None else [units[args.unit]]
    for unit in chosen:
        print(format_unit(unit, args.lane, args.words))
        print()


if __name__ == "__main__":
    main()
