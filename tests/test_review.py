#!/usr/bin/env python3
import argparse
import dataclasses
import importlib.util
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import model.dq_model as dq  # noqa: E402
import gen_cases  # noqa: E402

CANDIDATE_LEVELS = gen_cases.CANDIDATE_LEVELS
RAMP_UNIT, LFNST_UNIT, DISCARD_UNIT, SPARSE_UNIT = range(4)
EMPTY_SUBBLOCKS = 40
TEMPLATE = ((1, 0), (2, 0), (0, 1), (0, 2), (1, 1))
STARTS = {0: lambda n: True, 1: lambda n: n >= 1, 2: lambda n: 1 <= n <= 15, 3: lambda n: 1 <= n <= 7}


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


def review_units():
    stream = gen_cases.review()[0]
    engine = dq.Engine(CANDIDATE_LEVELS, trace=True)
    units = engine.feed(stream.beats)
    expect(len(units) == 4, f"review scenario gives {len(units)} units")

    # every snapshot comes before the first unit, so the final store is the one each unit used
    first_unit = units[0].config_line
    expect(all(dq.beat_type(beat) != dq.BEAT_SNAPSHOT for beat in stream.beats[first_unit:]),
           "a snapshot follows the first unit")
    tables = {slot: dq.build_rate_table(engine.store[slot][:dq.RATE_WORDS]) for slot in range(dq.SNAPSHOT_SLOTS)}
    return units, tables


def flat_model():
    # private copy of the model in which every path counts as coded in every subblock, so that no subblock
    # is restored. With zero flag costs it charges every zero its significance bin and nothing else.
    spec = importlib.util.spec_from_file_location("dq_model_flat", os.path.join(ROOT, "model", "dq_model.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    extend = module.extend_path

    def extend_coded(*args):
        path = extend(*args)
        path.subblock_nonzero = True
        path.zero_rate = path.zero_bins = 0
        return path

    module.extend_path = extend_coded
    return module


def flat_rates(rates):
    c0, c1 = list(rates.c0), list(rates.c1)
    for slot in range(dq.SBF_L, dq.SBF_C + 2):
        c0[slot] = c1[slot] = 0
    return dq.RateTable(c0, c1)


def walk(result, n, state):
    # levels and states of the survivor in state at n, from n up to its start
    levels, states = {}, {}
    while True:
        states[n] = state
        decision = result.decisions[n][state]
        source, j = decision >> 2, decision & 3
        if source != dq.SOURCE_START:
            state = dq.PREDECESSORS[state][source][0]
        quantizer = 0 if source == dq.SOURCE_START else state >> 1
        low = result.fronts[n].low
        levels[n] = 0 if j == 0 else low[0] + quantizer * (low[1] - low[0]) + j - 1
        if source == dq.SOURCE_START:
            return levels, states
        n += 1


def last_of(levels):
    nonzero = [n for n, level in enumerate(levels) if level]
    return max(nonzero) if nonzero else -1


def zero_distortion(coefficient, config):
    t = min((abs(coefficient) * config.scale) >> config.shift, dq.T_LIMIT)
    return min((t * t * config.dscale) >> 16, dq.J_LIMIT)


# last-position rule

def check_last_rule(unit, tables, lane, illegal_start, ignore_rule):
    # returns the lane run with the rule ignored too, for the caller's own checks
    config = dq.lane_config(unit.config, lane)
    coefficients = unit.coefficients[lane]
    rates = tables[unit.config.slot]
    free = dq.run_lane(coefficients, dataclasses.replace(config, rule=0), rates, CANDIDATE_LEVELS)
    expect(free.last == illegal_start and not STARTS[config.rule](illegal_start),
           f"with the rule ignored lane {lane} starts at n = {free.last}, so the case shows no illegal start")

    result = free if ignore_rule else unit.lanes[lane]
    expect(result.last == last_of(result.levels), f"lane {lane} reports last {result.last} for its levels")
    expect(result.last < 0 or STARTS[config.rule](result.last),
           f"lane {lane} path starts at n = {result.last}, which rule {config.rule} forbids")
    detail = (f"rule {config.rule}: last {result.last} cost {result.cost}, rule ignored: last {free.last} "
              f"cost {free.cost}, winner lane {unit.winner}")
    return detail, free


def check_ramp(units, tables, ignore_rule):
    unit = units[RAMP_UNIT]
    expect(unit.config.region[1] == 1 and unit.config.rule[1] == 1, "ramp unit lane 1 is not an MTS candidate")
    detail, free = check_last_rule(unit, tables, 1, 0, ignore_rule)
    expect(all(level == 0 for level in free.levels[1:]), "with the rule ignored lane 1 keeps more than DC")
    expect(free.cost + unit.discard[1] < unit.totals[0], "with the rule ignored the DC-only path would not win")
    return detail


def check_lfnst(units, tables, ignore_rule):
    unit = units[LFNST_UNIT]
    config = dq.lane_config(unit.config, 1)
    expect((config.log2cw, config.log2ch, config.rule) == (2, 2, 3), "LFNST unit lane 1 is not region 2, rule 3")
    expect(unit.coefficients[1][8] == 0, "LFNST unit has a coefficient at n = 8")
    return check_last_rule(unit, tables, 1, 8, ignore_rule)[0]


# discarded energy

def check_discard(units, ignore_discard):
    unit = units[DISCARD_UNIT]
    lane0, lane1 = unit.coefficients[0], unit.coefficients[1]
    config = dq.lane_config(unit.config, 1)
    positions = dq.scan_positions(config.log2w, config.log2h)
    high = positions.index((12, 0))
    expect(lane1[high] == 0 and abs(lane0[high]) == max(abs(value) for value in lane0[16:]),
           "the coefficient at (12, 0) is not the one that LFNST drops")

    # the discard is the distortion of level 0 at every dropped DCT-2 position
    dropped = sum(zero_distortion(lane0[n], config) for n in range(16, len(lane0)))
    expect(unit.discard[1] == min(dropped, dq.MAX_COST), f"discard {unit.discard[1]}, dropped energy {dropped}")

    costs = [unit.lanes[lane].cost for lane in (0, 1)]
    plain = 0 if costs[0] <= costs[1] else 1
    expect(plain == 1, f"lane costs {costs}: lane 1 does not win without its discard, so the case shows nothing")
    winner = plain if ignore_discard else (unit.decision >> 24) & 3
    expect(winner == 0, f"lane {winner} wins with costs {costs} and discard {unit.discard[1]}")
    expect(unit.decision & dq.MAX_COST == costs[0], "decision cost is not lane 0 cost")
    return f"lane costs {costs[0]} and {costs[1]}, lane 1 discard {unit.discard[1]}, winner lane {winner}"


# all-zero subblocks

def significance_cost(levels, states, n, config, rates, index):
    # cost of a zero at n if the path had no subblock terms, with the state that the path has before n
    positions = dq.scan_positions(config.log2w, config.log2h)
    width, height = 1 << config.log2w, 1 << config.log2h
    x, y = positions[n]
    values = [dq.stored_value(abs(levels[index[(x + dx, y + dy)]])) for dx, dy in TEMPLATE
              if x + dx < width and y + dy < height]
    sum1 = sum(value if value < 4 else 4 + (value & 1) for value in values)
    diagonal = x + y
    offset = 8 if diagonal < 2 else 4 if diagonal < 5 else 0
    state = states[n + 1]
    return rates.c0[dq.SIG_L + 12 * max(0, state - 1) + min((sum1 + 1) >> 1, 3) + offset]


def check_subblocks(units, tables, no_subblock_terms):
    unit = units[SPARSE_UNIT]
    coefficients = unit.coefficients[0]
    config = dq.lane_config(unit.config, 0)
    rates = tables[unit.config.slot]
    positions = dq.scan_positions(config.log2w, config.log2h)
    index = {position: n for n, position in enumerate(positions)}
    subblock_of = [(x >> 2, y >> 2) for x, y in positions[::16]]

    # shape of the case
    isolated = last_of(coefficients)
    top = isolated >> 4
    expect(not any(coefficients[16 * top:isolated]), "the isolated subblock holds more than one coefficient")
    empty = range(top - 1, top - 1 - EMPTY_SUBBLOCKS, -1)
    expect(not any(coefficients[16 * (top - EMPTY_SUBBLOCKS):16 * top]), "the empty subblocks hold coefficients")
    dense = range(top - 1 - EMPTY_SUBBLOCKS, -1, -1)
    expect(len(dense) and all(any(coefficients[16 * k:16 * k + 16]) for k in dense), "a dense subblock is empty")

    flat = flat_model()
    flat_result = flat.run_lane(coefficients, config, flat_rates(rates), CANDIDATE_LEVELS, trace=True)
    result = flat_result if no_subblock_terms else unit.lanes[0]
    rows = {row.n: row for row in result.trace}
    levels = result.levels
    states = {} if result.last < 0 else walk(result, 0, result.end_state)[1]
    begin, end = 16 * top, 16 * (top - EMPTY_SUBBLOCKS)
    problems = []

    # the isolated level against the best path without it
    zeroed = list(coefficients)
    zeroed[isolated] = 0
    without = dq.run_lane(zeroed, config, rates, CANDIDATE_LEVELS).cost + zero_distortion(coefficients[isolated], config)
    if not levels[isolated]:
        problems.append(f"isolated level at n = {isolated} dropped, path starts at n = {result.last}")

    # every survivor that started above an empty subblock pays its uncoded flag there and no bins
    checked = wrong = 0
    for k in empty:
        first = 16 * k
        sx, sy = subblock_of[k]
        for state in range(4):
            if not rows[first].valid[state]:
                continue
            survivor, survivor_states = walk(result, first, state)
            if max(survivor) < begin or any(survivor[n] for n in range(first, first + 16)):
                continue
            previous = survivor_states[first + 16]
            coded = {subblock_of[n >> 4] for n, level in survivor.items() if level}
            flag = rates.c0[dq.SBF_L + min(1, ((sx + 1, sy) in coded) + ((sx, sy + 1) in coded))]
            step = rows[first].costs[state] - rows[first + 16].costs[previous]
            bins = rows[first + 16].budgets[previous] - rows[first].budgets[state]
            checked += 1
            if step != flag or bins:
                wrong += 1
                if wrong <= 3:
                    problems.append(f"survivor in state {state} costs {step} and {bins} bins in empty subblock {k} "
                                    f"at ({sx},{sy}), its flag {flag}")
    if wrong > 3:
        problems.append(f"{wrong} of {checked} survivor steps through empty subblocks are wrong")

    if begin not in states:
        problems.append("traced path does not run through the empty subblocks")
        raise Failure("; ".join(problems))

    # budget left on the traced path after its start subblock, untouched by the empty ones
    used = dq.level_bins(abs(levels[result.last])) - 1
    used += sum(dq.level_bins(abs(levels[n])) for n in range(begin, result.last))
    budget = dq.initial_budget(config.log2cw, config.log2ch) - used
    before, after = rows[begin].budgets[states[begin]], rows[end].budgets[states[end]]
    if not before == after == budget:
        problems.append(f"budget {before} before the empty subblocks and {after} after them, expected {budget}")

    # the copy without subblock terms charges the traced path one significance bin per zero, while its
    # survivor is still that path
    flat_rows = {row.n: row for row in flat_result.trace}
    flags = zeros = matched = flat_zeros = flat_bins = 0
    coded = {subblock_of[n >> 4] for n, level in enumerate(levels) if level}
    for k in empty:
        first, state, previous = 16 * k, states[16 * k], states[16 * k + 16]
        sx, sy = subblock_of[k]
        flags += rates.c0[dq.SBF_L + min(1, ((sx + 1, sy) in coded) + ((sx, sy + 1) in coded))]
        significance = sum(significance_cost(levels, states, n, config, rates, index) for n in range(first, first + 16))
        zeros += significance
        survivor = walk(flat_result, first, state)[0]
        if no_subblock_terms or any(survivor.get(n, 0) != abs(levels[n]) for n in range(first, len(levels))):
            continue
        flat_step = flat_rows[first].costs[state] - flat_rows[first + 16].costs[previous]
        if flat_step != significance:
            problems.append(f"copy without subblock terms spends {flat_step} on subblock {k}, expected {significance}")
        matched += 1
        flat_zeros += flat_step
        flat_bins += flat_rows[first + 16].budgets[previous] - flat_rows[first].budgets[state]
    if not no_subblock_terms and not matched:
        problems.append("the copy without subblock terms never holds the traced path")
    spent = rows[end].costs[states[end]] - rows[begin].costs[states[begin]]

    if problems:
        raise Failure("; ".join(problems))
    return (f"{EMPTY_SUBBLOCKS} flags cost {flags} ({spent} on the path, {checked} survivor steps checked) against "
            f"{zeros} for {16 * EMPTY_SUBBLOCKS} zeros, copy without subblock terms agrees on {matched} subblocks "
            f"({flat_zeros} and {flat_bins} bins), budget {after} of "
            f"{dq.initial_budget(config.log2cw, config.log2ch)} after them, isolated level {abs(levels[isolated])} "
            f"kept at cost {result.cost} against {without} without it, copy without subblock terms: "
            f"last {flat_result.last} cost {flat_result.cost}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ignore-last-rule", action="store_true",
                        help="check a lane run with rule 0; the last-rule checks must then fail")
    parser.add_argument("--no-discard", action="store_true",
                        help="compare lane costs without the discard; the discard check must then fail")
    parser.add_argument("--no-subblock-terms", action="store_true",
                        help="check a model copy without subblock flags; the subblock check must then fail")
    args = parser.parse_args()

    units, tables = review_units()
    checks = [
        ("last rule, DST-7 ramp", lambda: check_ramp(units, tables, args.ignore_last_rule)),
        ("last rule, LFNST 8x8", lambda: check_lfnst(units, tables, args.ignore_last_rule)),
        ("discard", lambda: check_discard(units, args.no_discard)),
        ("empty subblocks", lambda: check_subblocks(units, tables, args.no_subblock_terms)),
    ]
    failed = 0
    for name, check in checks:
        start = time.time()
        try:
            detail = check()
            print(f"PASS {name} ({detail}) {time.time() - start:.1f} s")
        except Failure as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print("REVIEW CHECK FAIL" if failed else "REVIEW CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
