import argparse
import filecmp
import math
import os
import random
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

import model.dq_model as dq  # noqa: E402

SHAPES = [(log2w, log2h) for log2w in range(2, 6) for log2h in range(2, 6)]
TEMPLATE = ((1, 0), (2, 0), (0, 1), (0, 2), (1, 1))
NEXT = {(0, 0): 0, (0, 1): 2, (1, 0): 2, (1, 1): 0, (2, 0): 1, (2, 1): 3, (3, 0): 3, (3, 1): 1}
MAX = (1 << 24) - 1


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


def reference_scan(log2w, log2h):
    ws, hs = 1 << (log2w - 2), 1 << (log2h - 2)
    subblocks = sorted(((sx, sy) for sx in range(ws) for sy in range(hs)), key=lambda p: (p[0] + p[1], p[0]))
    local = sorted(((lx, ly) for lx in range(4) for ly in range(4)), key=lambda p: (p[0] + p[1], p[0]))
    return [(4 * sx + lx, 4 * sy + ly) for sx, sy in subblocks for lx, ly in local]


def clip(level):
    return level if level <= 15 else 14 + (level & 1)


# template taps against a full level map

def check_store(drop, trials, rng):
    mismatches = 0
    checked = 0
    for log2w, log2h in SHAPES:
        width, height = 1 << log2w, 1 << log2h
        ws, hs = width >> 2, height >> 2
        positions = reference_scan(log2w, log2h)
        expect(list(dq.scan_positions(log2w, log2h)) == positions, f"scan order differs for {width}x{height}")
        index_of = {p: n for n, p in enumerate(positions)}
        try:
            addresses = dq.tap_addresses(log2w, log2h)
        except ValueError as error:
            raise Failure(f"{width}x{height}: {error}")
        size = sum(len(a) for a in dq.LevelStore(ws, hs).arrays)
        expect(size == 16 + 8 * ws + 8 * hs + ws + hs - 1, f"{width}x{height}: store holds {size} values")
        for trial in range(trials):
            density = rng.choice((0.1, 0.5, 0.9, 1.0))
            full = {(x, y): (clip(rng.randint(1, 40)) if rng.random() < density else 0)
                    for x in range(width) for y in range(height)}
            store = dq.LevelStore(ws, hs, drop)
            for n in range(len(positions) - 1, -1, -1):
                x, y = positions[n]
                expected = []
                for dx, dy in TEMPLATE:
                    tap = (x + dx, y + dy)
                    if tap in full:
                        expect(index_of[tap] > n, f"tap {tap} of {(x, y)} is not processed before it")
                        expected.append(full[tap])
                got = [store.read(address) for address in addresses[n]]
                checked += len(expected)
                if got != expected:
                    mismatches += 1
                    if mismatches <= 3:
                        print(f"  store {width}x{height} trial {trial} position ({x},{y}): "
                              f"store {got} map {expected}")
                store = store.with_value(x, y, full[(x, y)])
                if n % 16 == 0:
                    store = store.finished(x >> 2, y >> 2, hs)
    expect(mismatches == 0, f"{mismatches} positions read a wrong tap from the level store")
    return checked


# independent re-cost of a level path

def gr(value, rice):
    prefix = value >> rice
    if prefix < 5:
        return prefix + 1 + rice
    return 5 + 2 * ((prefix - 4).bit_length() - 1) + rice


def rice_of(total):
    total = min(total, 31)
    return 0 if total < 7 else 1 if total < 14 else 2 if total < 28 else 3


def quantizer_candidates(coefficient, config, levels_count):
    t = min((abs(coefficient) * config.scale) >> config.shift, (1 << 18) - 1)
    lows = []
    for q in (0, 1):
        total = t + 16 * q + 16 * (2 - levels_count)
        lows.append(max(1, total // 32) if total >= 0 else 1)
    return t, lows


def distortion(t, level, q, dscale):
    r = 0 if level == 0 else (2 * level - q) * 16
    return min(((t - r) ** 2 * dscale) >> 16, (1 << 18) - 1)


def recost(levels, coefficients, config, rates, levels_count, stop=0):
    # positions stop to N-1 only, and every subblock is costed as coded or skipped as a whole
    c0, c1 = rates.c0, rates.c1
    chroma = config.chroma
    width, height = 1 << config.log2w, 1 << config.log2h
    cw, ch = 1 << config.log2cw, 1 << config.log2ch
    positions = reference_scan(config.log2w, config.log2h)
    magnitude = {positions[n]: abs(levels[n]) for n in range(stop, len(positions))}
    nonzero = [n for n in range(stop, len(positions)) if levels[n]]
    total = 0
    if not nonzero:
        for n in range(stop, len(positions)):
            t, _ = quantizer_candidates(coefficients[n], config, levels_count)
            total += distortion(t, 0, 0, config.dscale)
        return total, dq.END_ALL_ZERO, -1
    last = max(nonzero)
    lx, ly = positions[last]
    expect(lx < cw and ly < ch, f"last position ({lx},{ly}) outside the coded region")
    rule = config.rule
    allowed = rule == 0 or (rule == 1 and last >= 1) or (rule == 2 and 1 <= last <= 15) or (rule == 3 and 1 <= last <= 7)
    expect(allowed, f"last position {last} breaks rule {rule}")
    coded = {}
    for n in nonzero:
        x, y = positions[n]
        coded[(x >> 2, y >> 2)] = 1

    sig_base, gt1, par, gt3, sbf = ((36, 123, 134, 145, 158) if chroma else (0, 60, 81, 102, 156))
    state = 0
    budget = (7 << (config.log2cw + config.log2ch)) >> 2
    skipped = set()
    for n in range(len(positions) - 1, stop - 1, -1):
        x, y = positions[n]
        level = magnitude[(x, y)]
        t, lows = quantizer_candidates(coefficients[n], config, levels_count)
        q = state >> 1
        if n > last:
            total += distortion(t, 0, 0, config.dscale)
            continue
        if n < last:
            candidates = [0] + [lows[q] + j for j in range(levels_count)]
            expect(level in candidates, f"level {level} at {n} is not a candidate of Q{q}")
        else:
            expect(level in [lows[0] + j for j in range(levels_count)], f"start level {level} not a Q0 candidate")
        total += distortion(t, level, q, config.dscale)
        inside = x < cw and y < ch
        sb = (x >> 2, y >> 2)
        d = x + y
        if chroma:
            g_offset = 5 if d == 0 else 0
            s_offset = 4 if d < 2 else 0
        else:
            g_offset = 15 if d == 0 else 10 if d < 3 else 5 if d < 10 else 0
            s_offset = 8 if d < 2 else 4 if d < 5 else 0

        if n == last:
            total += last_cost(x, y, config, rates)
            # the level flags of the last position read context 0 of their group
            total += flags_cost(level, c0, c1, gt1, par, gt3, 0)
            budget -= 1 if level == 1 else 3
            state = NEXT[(state, level & 1)]
            continue

        # subblock flag at the first position of the subblock in coding order
        last_sb = (positions[last][0] >> 2, positions[last][1] >> 2)
        if n % 16 == 15 and inside and sb != (0, 0) and sb != last_sb:
            context = sbf + min(1, coded.get((sb[0] + 1, sb[1]), 0) + coded.get((sb[0], sb[1] + 1), 0))
            if sb in coded:
                total += c1[context]
            else:
                total += c0[context]
                skipped.add(sb)
        if not inside or sb in skipped:
            expect(level == 0, f"nonzero level outside the coded region at {n}")
            state = NEXT[(state, 0)]
            continue

        values = [clip(magnitude[(x + dx, y + dy)]) for dx, dy in TEMPLATE
                  if x + dx < width and y + dy < height]
        sum1 = sum(v if v < 4 else 4 + (v & 1) for v in values)
        nsig = sum(1 for v in values if v)
        sumall = sum(values)
        if budget >= 4:
            sig = sig_base + (8 if chroma else 12) * max(0, state - 1) + min((sum1 + 1) >> 1, 3) + s_offset
            g = 1 + min(sum1 - nsig, 4) + g_offset
            if level == 0:
                total += c0[sig]
                budget -= 1
            else:
                total += c1[sig] + flags_cost(level, c0, c1, gt1 + g, par + g, gt3 + g,
                                              rice_of(max(sumall - 20, 0)))
                budget -= 2 if level == 1 else 4
        else:
            total += 16 * gr(level, rice_of(sumall))
        state = NEXT[(state, level & 1)]
    return total, state, last


def flags_cost(level, c0, c1, gt1, par, gt3, rice):
    if level == 1:
        return c0[gt1]
    cost = c1[gt1] + (c1[par] if (level - 2) & 1 else c0[par])
    if level < 4:
        return cost + c0[gt3]
    return cost + c1[gt3] + 16 * gr((level - 4) >> 1, rice)


def last_cost(x, y, config, rates):
    def prefix(position, log2size, luma_base, chroma_base):
        group = dq.GROUP[position]
        if config.chroma:
            base, shift = chroma_base, min(2, (1 << log2size) >> 3)
        else:
            base = luma_base + 3 * (log2size - 2) + ((log2size - 1) >> 2)
            shift = (log2size + 1) >> 2
        cost = sum(rates.c1[base + (i >> shift)] for i in range(group))
        if group < 2 * log2size - 1:
            cost += rates.c0[base + (group >> shift)]
        suffix = (group >> 1) - 1 if group > 3 else 0
        return cost + 16 * suffix
    return prefix(x, config.log2cw, 160, 200) + prefix(y, config.log2ch, 180, 203)


def walk_back(decisions, fronts, n, state, levels_count):
    count = len(decisions)
    levels = [0] * count
    while True:
        source, j = decisions[n][state] >> 2, decisions[n][state] & 3
        q = 0 if source == 2 else dq.PREDECESSORS[state][source][0] >> 1
        if source != 2:
            state = dq.PREDECESSORS[state][source][0]
        low = fronts[n].low
        levels[n] = 0 if j == 0 else (low[q] + j - 1)
        if source == 2:
            return levels
        n += 1
        expect(n < count, "survivor has no start")


# random units

def random_rates(rng, extreme=False):
    words = []
    for _ in range(dq.RATE_WORDS):
        word = 0
        for i in range(4):
            if extreme and rng.random() < 0.3:
                p = rng.choice((0, 1, 32767, 16384))
            else:
                p = rng.randint(800, 32000)
            word |= (p | (rng.getrandbits(1) << 15)) << (16 * i)
        words.append(word)
    return dq.build_rate_table(words)


def random_coefficients(rng, count, style):
    if style == "dense":
        return [rng.randint(-3000, 3000) for _ in range(count)]
    if style == "sparse":
        return [rng.randint(-400, 400) if rng.random() < 0.03 else 0 for _ in range(count)]
    if style == "extreme":
        return [rng.choice((32767, -32768, 0, 1, -1)) for _ in range(count)]
    scale = rng.choice((30, 200, 1500))
    return [int(rng.gauss(0, scale) * max(0.02, 1 - n / count) ** 3) for n in range(count)]


def random_lane_config(rng, log2w, log2h):
    region = rng.randrange(4)
    log2cw, log2ch = dq.coded_region(region, log2w, log2h)
    config = dq.LaneConfig(log2w, log2h, rng.randrange(2), rng.randint(4000, 60000), rng.choice((14, 15, 16, 17)),
                           rng.choice((0, 800, 4000, 12000, 30000, 65535)), log2cw, log2ch, rng.randrange(4))
    return config


def check_trellis(rng, units, fault):
    checked_paths = 0
    for unit in range(units):
        log2w, log2h = SHAPES[unit % len(SHAPES)]
        levels_count = 1 + unit % 3
        config = random_lane_config(rng, log2w, log2h)
        count = 1 << (log2w + log2h)
        style = rng.choice(("dense", "sparse", "decay", "decay", "extreme"))
        coefficients = random_coefficients(rng, count, style)
        if style == "extreme":
            config.scale, config.shift = 65535, rng.choice((0, 8))
        rates = random_rates(rng, extreme=rng.random() < 0.3)
        result = dq.run_lane(coefficients, config, rates, levels_count, trace=True)
        label = f"unit {unit} {1 << log2w}x{1 << log2h} {style} C={levels_count} {config}"
        reported = result.cost + (1 if fault == "cost" else 0)

        # final path
        exact, end_state, last = recost([abs(v) for v in result.levels], coefficients, config, rates, levels_count)
        expect(end_state == result.end_state, f"{label}: end state {result.end_state}, path ends in {end_state}")
        expect(last == result.last, f"{label}: last {result.last}, path has {last}")
        if reported < MAX:
            expect(exact == reported, f"{label}: lane cost {reported}, re-cost {exact}")
        else:
            expect(exact >= MAX - 8192, f"{label}: saturated lane cost but re-cost {exact}")
        for n, level in enumerate(result.levels):
            expect(level == 0 or (level < 0) == (coefficients[n] < 0), f"{label}: sign of level {n}")
        checked_paths += 1

        # every survivor at every subblock end
        rows = {row.n: row for row in result.trace}
        for n in range(0, count, 16):
            row = rows[n]
            zero = 0
            for m in range(4):
                if not row.valid[m]:
                    expect(row.decisions[m] == 0, f"{label}: invalid state {m} at {n} wrote a decision")
                    continue
                path = walk_back(result.decisions, result.fronts, n, m, levels_count)
                exact, end_state, _ = recost(path, coefficients, config, rates, levels_count, stop=n)
                expect(end_state == m, f"{label}: survivor {m} at {n} ends in {end_state}")
                if row.costs[m] < MAX:
                    expect(exact == row.costs[m], f"{label}: survivor {m} at {n} cost {row.costs[m]}, re-cost {exact}")
                checked_paths += 1
            for k in range(n, count):
                t, _ = quantizer_candidates(coefficients[k], config, levels_count)
                zero += distortion(t, 0, 0, config.dscale)
            expect(row.zero_cost == min(zero, MAX), f"{label}: all-zero cost at {n}")
    return checked_paths


# rate-table builder and packets

def check_rate_builder():
    table = [int(math.floor(16 * math.log2(1 + f / 32) + 0.5)) for f in range(32)]
    expect(list(dq.T_TABLE) == table, f"T table differs from its formula: {table}")
    expect(dq.bit_cost(0) == 255 and dq.bit_cost(32768) == 0 and dq.bit_cost(16384) == 16, "cost() end points")
    for value in range(1, 32769):
        cost = dq.bit_cost(value)
        exact = 16 * math.log2(32768 / value)
        expect(abs(cost - min(exact, 255)) <= 1.25, f"cost({value}) = {cost}, log2 gives {exact:.2f}")
    words = [random.Random(7).getrandbits(64) for _ in range(dq.RATE_WORDS)]
    rates = dq.build_rate_table(words)
    for address, word in enumerate(rates.words()):
        for i in range(4):
            slot = 4 * address + i
            p = (words[address] >> (16 * i)) & 0x7FFF
            expect((word >> (16 * i)) & 0xFF == dq.bit_cost(32768 - p), "rate word bin 0 cost")
            expect((word >> (16 * i + 8)) & 0xFF == dq.bit_cost(p), "rate word bin 1 cost")
            expect(rates.c1[slot] == dq.bit_cost(p), "rate slot order")


def snapshot(slot, rng, words=dq.RATE_WORDS):
    return [dq.encode_snapshot(slot, w, [rng.randint(1000, 31000) for _ in range(4)]) for w in range(words)]


def unit_beats(config, rng, lanes=None, discard=(0, 0, 0, 0)):
    count = config.count
    lanes = lanes or [[rng.randint(-300, 300) for _ in range(count)] for _ in range(4)]
    beats = [dq.encode_config(config)]
    for k in range(count):
        header = 0
        if k < 8:
            header = (discard[k >> 1] >> (12 * (k & 1))) & 0xFFF
        beats.append(dq.encode_coefficients([lanes[i][k] for i in range(4)], header))
    return beats


def check_packets(rng):
    config = dq.UnitConfig(tag=0xA5, slot=5, chroma=1, log2w=3, log2h=1, scale=0xBEEF, shift=31, dscale=0xFFFF,
                           mask=0b1011, region=(0, 1, 2, 3), rule=(3, 2, 1, 0))
    beat = dq.encode_config(config)
    expect(beat >> 80 == 0 and dq.decode_config(beat) == config, "configuration beat round trip")
    expect((beat >> 43) & 3 == 0 and (beat >> 47) & 3 == 1 and (beat >> 51) & 3 == 2 and (beat >> 55) & 3 == 3,
           "region fields at 44+4i:43+4i")
    expect((beat >> 45) & 3 == 3 and (beat >> 57) & 3 == 0, "rule fields at 46+4i:45+4i")

    # empty mask, beats outside a unit, beats of any type inside a unit
    small = dq.UnitConfig(1, 0, 0, 0, 0, 20000, 16, 9000, 0, (0,) * 4, (0,) * 4)
    stream = snapshot(0, rng) + [dq.encode_coefficients([5, 5, 5, 5]), 3 << 78] + unit_beats(small, rng)
    units = dq.run_engine(stream)
    expect(len(units) == 1, "beats outside a unit made a unit")
    expect(units[0].decision == dq.encode_decision(MAX, 0, True, 1), "empty mask decision")
    expect(units[0].levels == [dq.LEVEL_START | dq.LEVEL_END | dq.LEVEL_EMPTY], "empty mask level unit")
    inner = unit_beats(dq.UnitConfig(2, 0, 0, 0, 0, 20000, 16, 9000, 1, (0,) * 4, (0,) * 4), rng)
    typed = inner[:3] + [b | (rng.randrange(1, 4) << 78) for b in inner[3:]]
    expect(dq.run_engine(snapshot(0, rng) + typed)[0].coefficients[0]
           == dq.run_engine(snapshot(0, rng) + inner)[0].coefficients[0], "type field read inside a unit")

    # discard fields, saturation and ties
    lane = [rng.randint(-500, 500) for _ in range(64)]
    tie = dq.UnitConfig(3, 0, 0, 1, 1, 20000, 16, 9000, 0b1110, (0,) * 4, (0,) * 4)
    units = dq.run_engine(snapshot(0, rng) + unit_beats(tie, rng, [lane] * 4, (0xFFFFFF, 0, 0, 0)))
    expect(units[0].winner == 1, "equal costs go to the lower lane")
    expect(units[0].discard == [0xFFFFFF, 0, 0, 0], "discard assembled from the first 8 headers")
    units = dq.run_engine(snapshot(0, rng) + unit_beats(tie, rng, [lane] * 4, (0, 0x123456, 0xFFFFFF, 7)))
    expect(units[0].discard == [0, 0x123456, 0xFFFFFF, 7], "discard byte order")
    lane_cost = units[0].lanes[1].cost
    expect(units[0].totals == [None, min(lane_cost + 0x123456, MAX), MAX, min(lane_cost + 7, MAX)],
           "discard added with saturation")
    expect(units[0].winner == 3, "discard added before the compare")

    # a snapshot after a unit does not change it, and the next unit sees it
    first = snapshot(4, rng)
    second = snapshot(4, random.Random(99))
    use = dq.UnitConfig(4, 4, 0, 2, 2, 30000, 16, 20000, 1, (0,) * 4, (0,) * 4)
    lanes = [[rng.randint(-900, 900) for _ in range(256)] for _ in range(4)]
    units = dq.run_engine(first + unit_beats(use, rng, lanes) + second + unit_beats(use, rng, lanes))
    alone_old = dq.run_engine(first + unit_beats(use, rng, lanes))[0]
    alone_new = dq.run_engine(second + unit_beats(use, rng, lanes))[0]
    expect(units[0].decision == alone_old.decision and units[1].decision == alone_new.decision,
           "snapshot rewrite of the slot just named")
    expect(alone_old.decision != alone_new.decision, "slot rewrite test does not tell the tables apart")

    # rebuilds follow the whole-snapshot rule
    engine = dq.Engine()
    engine.feed(snapshot(1, rng) + snapshot(2, rng))
    expect(engine.lanes_slot == 2, "whole snapshot not held")
    engine.feed(unit_beats(dq.UnitConfig(5, 1, 0, 0, 0, 1, 0, 1, 1, (0,) * 4, (0,) * 4), rng))
    expect(engine.units[-1].rebuild, "switch to another slot without a rebuild")
    engine.feed([dq.encode_snapshot(1, 7, [1, 2, 3, 4])])
    engine.feed(unit_beats(dq.UnitConfig(6, 1, 0, 0, 0, 1, 0, 1, 1, (0,) * 4, (0,) * 4), rng))
    expect(engine.units[-1].rebuild, "configuration after a partial snapshot without a rebuild")
    engine.feed(unit_beats(dq.UnitConfig(7, 1, 0, 0, 0, 1, 0, 1, 1, (0,) * 4, (0,) * 4), rng))
    expect(not engine.units[-1].rebuild, "rebuild of the slot already held")

    # level stream order
    levels = [0] * 64
    levels[0], levels[9], levels[22] = 3, -2, 1
    beats = dq.level_beats(levels, 22)
    expect(len(beats) == 6, "level unit length")
    expect(beats[0] & dq.LEVEL_START and (beats[0] >> 66) & 3 == 2 and not beats[0] & dq.LEVEL_END, "start beat")
    expect(beats[-1] & dq.LEVEL_END and (beats[-1] >> 66) & 3 == 3, "end beat")
    expect((beats[3] >> 16) & 0xFFFF == 0xFFFE and beats[-1] & 0xFFFF == 3, "level placement")


def check_cases(candidate_levels_source):
    out = os.path.join(ROOT, "build", "model", "regenerated")
    os.makedirs(out, exist_ok=True)
    subprocess.run([sys.executable, os.path.join(ROOT, "tests", "cases", "gen_cases.py"), "--out", out],
                   check=True, stdout=subprocess.DEVNULL)
    cases = os.path.join(ROOT, "tests", "cases")
    committed = sorted(f for f in os.listdir(cases) if not f.endswith(".py"))
    regenerated = sorted(f for f in os.listdir(out) if not f.endswith(".py"))
    expect(committed == regenerated, f"case files differ in name: {set(committed) ^ set(regenerated)}")
    _, mismatch, errors = filecmp.cmpfiles(cases, out, committed, shallow=False)
    expect(not mismatch and not errors, f"case files differ from a fresh run: {mismatch + errors}")
    size = sum(os.path.getsize(os.path.join(cases, f)) for f in committed)
    expect(size < 5 * 1024 * 1024, f"tests/cases holds {size} bytes")
    return len(committed), size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drop", choices=("current", "row", "column", "corner"),
                        help="leave one level-store array unwritten; the tap check must then fail")
    parser.add_argument("--fault", choices=("cost",), help="skew the lane cost by one; the re-cost check must then fail")
    parser.add_argument("--units", type=int, default=400, help="random units for the trellis check")
    parser.add_argument("--no-cases", action="store_true", help="skip regenerating tests/cases")
    args = parser.parse_args()

    rng = random.Random(2024)
    checks = [
        ("rate builder", lambda: check_rate_builder()),
        ("level store taps", lambda: f"{check_store(args.drop, 20, rng)} taps"),
        ("trellis re-cost", lambda: f"{check_trellis(rng, args.units, args.fault)} paths"),
        ("packets", lambda: check_packets(rng)),
    ]
    if not args.no_cases:
        checks.append(("case files", lambda: "%d files, %d bytes" % check_cases(None)))
    failed = 0
    for name, check in checks:
        start = time.time()
        try:
            detail = check()
            print(f"PASS {name}" + (f" ({detail})" if detail else "") + f" {time.time() - start:.1f} s")
        except Failure as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print("MODEL CHECK FAIL" if failed else "MODEL CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
