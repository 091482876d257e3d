#!/usr/bin/env python3
import argparse
import collections
import math
import os
import random
import sys

CANDIDATE_LEVELS = 2

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))

import model.dq_model as dq  # noqa: E402

LOG2 = {4: 0, 8: 1, 16: 2, 32: 3}
MIXED_SIZES = [((4, 4), 30), ((8, 8), 20), ((16, 16), 10), ((32, 32), 3), ((8, 4), 6), ((4, 8), 6),
               ((16, 8), 5), ((8, 16), 5), ((32, 16), 2), ((16, 32), 2), ((16, 4), 3), ((4, 16), 3),
               ((32, 8), 2), ((8, 32), 2), ((32, 4), 1), ((4, 32), 1)]


def saturated_distortion(value, scale, shift, dscale):
    t = min((abs(value) * scale) >> shift, dq.T_LIMIT)
    return min((t * t * dscale) >> 16, dq.J_LIMIT)


class Stream:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.beats = []
        self.trees = []
        self.tags = 0

    # snapshots

    def contexts(self, extreme=False, high_bit=False):
        rng = self.rng
        values = []
        for _ in range(4):
            if extreme and rng.random() < 0.4:
                p = rng.choice((0, 1, 255, 16384, 32767))
            else:
                p = min(32767, max(0, int(rng.betavariate(1.6, 1.6) * 32768)))
            if high_bit and rng.random() < 0.5:
                p |= 0x8000
            values.append(p)
        return values

    def snapshot(self, slot, words=range(dq.RATE_WORDS), extreme=False, high_bit=False, reserved=False):
        for word in words:
            spare = self.rng.getrandbits(5) if reserved else 0
            self.beats.append(dq.encode_snapshot(slot, word, self.contexts(extreme, high_bit), spare))

    def raw(self, beat):
        self.beats.append(beat)

    # units

    def next_tag(self):
        tag = self.tags & 0xFF
        self.tags += 1
        return tag

    def unit(self, config, lanes, discard=(0, 0, 0, 0), tree=None, kinds=None, spare_bits=False):
        count = config.count
        config_beat = dq.encode_config(config)
        if spare_bits:
            config_beat |= self.rng.getrandbits(5) << 59
        self.beats.append(config_beat)
        for k in range(count):
            n = count - 1 - k
            header = (discard[k >> 1] >> (12 * (k & 1))) & 0xFFF if k < 8 else 0
            kind = kinds[k] if kinds else dq.BEAT_COEFFICIENT
            spare = self.rng.getrandbits(2) if spare_bits else 0
            self.beats.append(dq.encode_coefficients([lanes[i][n] for i in range(4)], header, kind, spare))
        self.trees.append(tree)

    # coefficients in scan order

    def natural(self, log2w, log2h, energy, decay, zeros=0.2):
        rng = self.rng
        values = []
        for x, y in dq.scan_positions(log2w, log2h):
            sigma = energy * decay ** (x + y)
            value = int(round(rng.gauss(0, sigma))) if rng.random() >= zeros else 0
            values.append(max(-32768, min(32767, value)))
        return values

    def dense(self, count, limit=3000):
        return [self.rng.randint(-limit, limit) for _ in range(count)]

    def sparse(self, count, probability=0.02, limit=600):
        return [self.rng.randint(-limit, limit) if self.rng.random() < probability else 0 for _ in range(count)]

    def zero_outside(self, values, log2w, log2h, region, rule, config):
        # the dropped energy becomes the candidate's discard
        log2cw, log2ch = dq.coded_region(region, log2w, log2h)
        limit = {2: 15, 3: 7}.get(rule, len(values))
        kept, dropped = [], 0
        for n, (x, y) in enumerate(dq.scan_positions(log2w, log2h)):
            if x < (1 << log2cw) and y < (1 << log2ch) and n <= limit:
                kept.append(values[n])
            else:
                kept.append(0)
                dropped += saturated_distortion(values[n], config.scale, config.shift, config.dscale)
        return kept, min(dropped, dq.MAX_COST)

    def quantizer(self):
        return self.rng.randint(9000, 30000), 16, self.rng.randint(3000, 30000)

    def candidates(self, width, height, chroma, mask=0b1111):
        lfnst_rule = 3 if width == height and width <= 8 else 2
        regions = (0, 1, 1, 2)
        rules = (0, 1, 1, lfnst_rule)
        if chroma:
            regions, rules = (0, 0, 3, 2), (0, 0, 0, lfnst_rule)
        return mask, regions, rules

    def typical_unit(self, width, height, chroma, slot, mask=None, tree=None, energy=None):
        rng = self.rng
        log2w, log2h = LOG2[width], LOG2[height]
        scale, shift, dscale = self.quantizer()
        mask, regions, rules = self.candidates(width, height, chroma, 0b1111 if mask is None else mask)
        config = dq.UnitConfig(self.next_tag(), slot, chroma, log2w, log2h, scale, shift, dscale, mask,
                               regions, rules)
        energy = energy or rng.choice((60, 200, 600, 1500))
        lanes, discard = [], []
        for lane in range(4):
            values = self.natural(log2w + 2, log2h + 2, energy * rng.uniform(0.7, 1.2), rng.uniform(0.72, 0.93),
                                  rng.uniform(0.05, 0.4))
            values, dropped = self.zero_outside(values, log2w + 2, log2h + 2, regions[lane], rules[lane], config)
            lanes.append(values)
            discard.append(dropped if mask >> lane & 1 else 0)
        self.unit(config, lanes, discard, tree)

    def lane_unit(self, width, height, chroma, slot, lane, values, quantizer, region=0, rule=0):
        scale, shift, dscale = quantizer
        config = dq.UnitConfig(self.next_tag(), slot, chroma, LOG2[width], LOG2[height], scale, shift, dscale,
                               1 << lane, (region,) * 4, (rule,) * 4)
        self.unit(config, [values if i == lane else [0] * len(values) for i in range(4)])

    def spread(self, count, low, high, zeros):
        # magnitudes spread evenly in log scale, so that every remainder length turns up
        rng = self.rng
        values = []
        for _ in range(count):
            if rng.random() < zeros:
                values.append(0)
            else:
                magnitude = int(math.exp(rng.uniform(math.log(low), math.log(high))))
                values.append(-magnitude if rng.random() < 0.5 else magnitude)
        return values

    def patchy(self, log2w, log2h, energy, empty):
        # whole subblocks left empty between coded ones
        values = self.natural(log2w, log2h, energy, 0.92, 0.1)
        subblocks = {}
        for n, (x, y) in enumerate(dq.scan_positions(log2w, log2h)):
            key = (x >> 2, y >> 2)
            if key not in subblocks:
                subblocks[key] = self.rng.random() < empty
            if subblocks[key]:
                values[n] = 0
        return values

    def random_unit(self, slot):
        rng = self.rng
        sizes, weights = zip(*MIXED_SIZES)
        width, height = rng.choices(sizes, weights)[0]
        mask = 0b1111 if rng.random() < 0.7 else rng.randint(1, 15)
        self.typical_unit(width, height, int(rng.random() < 0.35), slot, mask)


# scenarios

def workload():
    stream = Stream("workload", 101)
    rng = stream.rng
    for index in range(48):
        if index % 24 == 0:
            stream.snapshot(index // 24)
        chroma = index & 1
        scale, shift, dscale = stream.quantizer()
        config = dq.UnitConfig(stream.next_tag(), index // 24, chroma, 2, 2, scale, shift, dscale, 0b1111,
                               (0, 1, 1, 2), (0, 1, 1, 2))
        energy = rng.choice((150, 400, 900, 1800)) * (0.5 if chroma else 1)
        lanes, discard = [], []
        for lane in range(4):
            values = stream.natural(4, 4, energy * rng.uniform(0.8, 1.1), rng.uniform(0.75, 0.9), 0.25)
            values, dropped = stream.zero_outside(values, 4, 4, config.region[lane], config.rule[lane], config)
            lanes.append(values)
            discard.append(dropped)
        stream.unit(config, lanes, discard)
    return [stream]


def mixed():
    stream = Stream("mixed", 202)
    stream.snapshot(0)
    for _ in range(64):
        stream.typical_unit(8, 8, 0, 0, tree="a")
        stream.typical_unit(4, 4, 1, 0, mask=0b1001, tree="a")
        stream.typical_unit(4, 4, 1, 0, mask=0b1001, tree="a")
    stream.snapshot(1)
    stream.typical_unit(32, 32, 0, 1, tree="b", energy=900)
    for _ in range(192):
        stream.typical_unit(4, 4, 0, 1, tree="b")
    for _ in range(2):
        stream.typical_unit(16, 16, 1, 1, mask=0b1001, tree="b", energy=500)
        for _ in range(48):
            stream.typical_unit(4, 4, 1, 1, mask=0b1001, tree="b")
    for _ in range(128):
        stream.typical_unit(4, 4, 0, 1, tree="c")
    return [stream]


def shapes():
    stream = Stream("shapes", 303)
    rng = stream.rng
    stream.snapshot(2)
    styles = ("natural", "sparse", "dense")
    index = 0
    extra = [(32, 32, 0, "sparse"), (32, 32, 1, "sparse"), (32, 8, 0, "natural"), (32, 16, 0, "natural"),
             (8, 32, 1, "dense"), (16, 16, 0, "sparse")]
    plan = [(w, h, c, None) for w in (4, 8, 16, 32) for h in (4, 8, 16, 32) for c in (0, 1)] + extra
    for width, height, chroma, style in plan:
        style = style or styles[index % 3]
        index += 1
        log2w, log2h = LOG2[width], LOG2[height]
        scale, shift, dscale = stream.quantizer()
        lfnst_rule = 3 if width == height and width <= 8 else 2
        config = dq.UnitConfig(stream.next_tag(), 2, chroma, log2w, log2h, scale, shift, dscale, 0b1111,
                               (0, 1, 2, 3), (0, 1, lfnst_rule, index & 1))
        count = width * height
        lanes, discard = [], []
        realistic = index % 2 == 0
        for lane in range(4):
            if style == "sparse":
                values = stream.sparse(count, rng.choice((0.01, 0.03, 0.08)))
            elif style == "dense":
                values = stream.dense(count, rng.choice((400, 3000)))
            else:
                values = stream.natural(log2w + 2, log2h + 2, rng.choice((200, 800)), rng.uniform(0.75, 0.92))
            if realistic and lane:
                values, dropped = stream.zero_outside(values, log2w + 2, log2h + 2, config.region[lane],
                                                      config.rule[lane], config)
            else:
                dropped = rng.randint(0, 1 << 16) if lane else 0
            lanes.append(values)
            discard.append(dropped)
        stream.unit(config, lanes, discard)

    last_position_sweep(stream, 2)
    for lane in range(4):
        for width, height, chroma in ((16, 16, 0), (16, 16, 1), (32, 32, 0), (8, 32, 0), (8, 32, 1), (16, 32, 0),
                                      (8, 32, 0), (16, 32, 1)):
            values = stream.patchy(LOG2[width] + 2, LOG2[height] + 2, rng.choice((300, 600, 900)), 0.5)
            stream.lane_unit(width, height, chroma, 2, lane, values, stream.quantizer())
    return [stream]


def last_position_sweep(stream, slot):
    rng = stream.rng
    strong = (16384, 16, 20000)

    # one coefficient per unit, so that the path starts there, for every group of every coded size
    index = 0
    for chroma in (0, 1):
        for size in (4, 8, 16, 32):
            for axis in ((0,) if size == 4 else (0, 1)):
                for group in sorted(set(dq.GROUP[:size])):
                    coordinate = rng.choice([c for c in range(size) if dq.GROUP[c] == group])
                    if size == 4:
                        width, height, x, y = 4, 4, coordinate, coordinate
                    elif axis == 0:
                        width, height, x, y = size, 4, coordinate, rng.randrange(4)
                    else:
                        width, height, x, y = 4, size, rng.randrange(4), coordinate
                    log2w, log2h = LOG2[width] + 2, LOG2[height] + 2
                    values = [0] * (width * height)
                    n = dq.scan_positions(log2w, log2h).index((x, y))
                    values[n] = rng.choice((-1, 1)) * rng.randint(3000, 12000)
                    for lane in (0, 1 + index % 3):
                        stream.lane_unit(width, height, chroma, slot, lane, values, strong)
                    index += 1

    # DC alone, then at once a unit of another coded height, whose configuration reaches the lane while the
    # DC position is still in the rate stage
    for lane in range(4):
        for height in (4, 16, 8, 32, 4):
            values = [0] * (4 * height)
            values[0] = rng.randint(3000, 12000)
            stream.lane_unit(4, height, 0, slot, lane, values, strong)


def masks():
    stream = Stream("masks", 404)
    rng = stream.rng
    stream.snapshot(3)
    sizes = ((4, 4), (8, 8), (8, 4), (16, 8))
    order = list(range(1, 16)) + [0]
    for index, mask in enumerate(order):
        width, height = sizes[index % 4]
        log2w, log2h = LOG2[width], LOG2[height]
        scale, shift, dscale = stream.quantizer()
        config = dq.UnitConfig(stream.next_tag(), 3, int(index % 3 == 2), log2w, log2h, scale, shift, dscale, mask,
                               (0, 1, 3, 2), (0, 1, 0, 3 if width == height else 2))
        lanes = [stream.natural(log2w + 2, log2h + 2, 500, 0.85) for _ in range(4)]
        discard = [rng.randint(0, 5000) if mask >> lane & 1 else rng.getrandbits(24) for lane in range(4)]
        stream.unit(config, lanes, discard)

    # equal costs, and all lanes empty
    for mask in (0b0011, 0b0110, 0b1100, 0b1111, 0b1010):
        scale, shift, dscale = stream.quantizer()
        config = dq.UnitConfig(stream.next_tag(), 3, 0, 1, 1, scale, shift, dscale, mask, (0,) * 4, (0,) * 4)
        values = stream.natural(3, 3, 400, 0.85)
        stream.unit(config, [values] * 4)
    config = dq.UnitConfig(stream.next_tag(), 3, 0, 1, 0, 20000, 16, 9000, 0b0110, (0,) * 4, (0,) * 4)
    stream.unit(config, [[0] * 32] * 4)

    # every coded region and every last-position rule in every lane, one lane at a time, so that the lane's
    # result reaches the ports; coefficients past the rule's last position are left in for the rule to drop
    for lane in range(4):
        for region in range(4):
            rule = (region + lane) % 4
            scale, shift, dscale = stream.quantizer()
            config = dq.UnitConfig(stream.next_tag(), 3, lane & 1, 3, 0, scale, shift, dscale, 1 << lane,
                                   (region,) * 4, (rule,) * 4)
            values = stream.natural(5, 2, 700, 0.9, 0.1)
            values, dropped = stream.zero_outside(values, 5, 2, region, 0, config)
            lanes = [values if i == lane else [0] * 128 for i in range(4)]
            stream.unit(config, lanes, tuple(dropped if i == lane else 0 for i in range(4)))
    return [stream]


def backpressure():
    stream = Stream("backpressure", 505)
    stream.snapshot(4)
    for _ in range(40):
        stream.random_unit(4)
    return [stream]


def slots():
    stream = Stream("slots", 606)
    rng = stream.rng
    for slot in range(8):
        stream.snapshot(slot, range(dq.SNAPSHOT_WORDS) if slot & 1 else range(dq.RATE_WORDS), high_bit=slot == 5)

    # switches between whole snapshots and the context store
    for slot in (7, 0, 1, 1, 6, 2):
        stream.typical_unit(8, 8, slot & 1, slot)

    # beats outside a unit are ignored
    stream.raw(dq.encode_coefficients([rng.randint(-32768, 32767) for _ in range(4)], rng.getrandbits(12)))
    stream.raw((dq.BEAT_RESERVED << 78) | rng.getrandbits(78))
    stream.typical_unit(4, 4, 0, 2)
    stream.raw((dq.BEAT_RESERVED << 78) | rng.getrandbits(78))
    stream.raw(dq.encode_coefficients([1, -1, 1, -1]) | (rng.getrandbits(2) << 76))

    # a snapshot that rewrites the slot named just before it
    stream.typical_unit(16, 16, 0, 3)
    stream.snapshot(3)
    stream.typical_unit(16, 16, 0, 3)

    # snapshots that are not whole
    stream.snapshot(4, range(0, 21))
    stream.typical_unit(8, 8, 1, 4)
    stream.snapshot(5, range(0, 26))
    stream.snapshot(6, [0])
    stream.snapshot(5, range(26, dq.RATE_WORDS))
    stream.typical_unit(8, 8, 0, 5)
    stream.typical_unit(8, 4, 0, 6)
    stream.snapshot(7, range(dq.RATE_WORDS - 1, -1, -1))
    stream.typical_unit(4, 8, 1, 7)
    stream.snapshot(0)
    stream.snapshot(2, [10])
    stream.typical_unit(8, 8, 0, 0)
    stream.snapshot(1, range(0, 30))
    stream.raw((dq.BEAT_RESERVED << 78) | rng.getrandbits(78))
    stream.snapshot(1, range(30, dq.SNAPSHOT_WORDS), reserved=True)
    stream.typical_unit(8, 8, 1, 1)
    stream.snapshot(6, range(40, dq.SNAPSHOT_WORDS))
    stream.typical_unit(8, 8, 0, 6)

    # any type field inside a unit is a coefficient, and spare bits are ignored
    config = dq.UnitConfig(stream.next_tag(), 6, 0, 1, 1, 20000, 16, 12000, 0b1111, (0, 1, 1, 2), (0, 1, 1, 3))
    lanes = [stream.natural(3, 3, 700, 0.85) for _ in range(4)]
    kinds = [rng.randrange(4) for _ in range(64)]
    stream.unit(config, lanes, (rng.getrandbits(20), 0, rng.getrandbits(24), 99), kinds=kinds, spare_bits=True)
    stream.typical_unit(16, 8, 0, 6)
    return [stream]


def extremes():
    stream = Stream("extremes", 707)
    rng = stream.rng
    stream.snapshot(5, extreme=True, high_bit=True)
    top = (32767, -32768)

    def add(width, height, lanes, scale, shift, dscale, mask=0b1111, regions=(0, 1, 2, 3), rules=(0, 1, 2, 0),
            discard=(0, 0, 0, 0), chroma=0):
        config = dq.UnitConfig(stream.next_tag(), 5, chroma, LOG2[width], LOG2[height], scale, shift, dscale,
                               mask, regions, rules)
        stream.unit(config, lanes, discard)

    alternating = [top[n & 1] for n in range(16)]
    add(4, 4, [alternating] * 4, 65535, 0, 65535, rules=(0, 1, 3, 0))
    add(32, 32, [[-32768] * 1024, [32767] * 1024, [top[n & 1] for n in range(1024)], [-32768] * 1024],
        65535, 0, 65535)
    add(32, 32, [[32767] * 1024] * 4, 65535, 0, 65535, regions=(2, 2, 2, 2), rules=(0, 0, 0, 0))
    add(16, 16, [stream.dense(256, 32767) for _ in range(4)], 65535, 31, 65535)
    add(16, 16, [stream.dense(256, 32767) for _ in range(4)], 65535, 8, 0)
    add(16, 16, [stream.dense(256, 32767) for _ in range(4)], 65535, 8, 65535, regions=(0, 0, 0, 0),
        rules=(0, 1, 2, 3), chroma=1)
    add(8, 8, [stream.natural(3, 3, 800, 0.85) for _ in range(4)], 22000, 16, 20000,
        discard=(dq.MAX_COST, dq.MAX_COST, dq.MAX_COST, 0))
    add(8, 8, [stream.natural(3, 3, 800, 0.85) for _ in range(4)], 22000, 16, 20000,
        discard=(dq.MAX_COST,) * 4)
    add(8, 8, [stream.natural(3, 3, 800, 0.85) for _ in range(4)], 22000, 16, 20000,
        discard=(dq.MAX_COST - 1, 1 << 23, (1 << 12) - 1, 1 << 12))
    add(8, 8, [stream.dense(64, 32767) for _ in range(4)], 0, 0, 65535)
    add(16, 16, [stream.dense(256, 32767) for _ in range(4)], 1, 0, 40)
    add(32, 32, [stream.dense(1024, 20000) for _ in range(4)], 40000, 12, 65535, regions=(0, 1, 3, 0),
        rules=(0, 1, 0, 1))
    add(4, 32, [stream.natural(2, 5, 32767, 0.97, 0) for _ in range(4)], 65535, 5, 65535, chroma=1)
    add(32, 4, [[rng.choice(top) for _ in range(128)] for _ in range(4)], 65535, 0, 1, regions=(0, 1, 3, 2),
        rules=(0, 1, 0, 2))

    table = dq.build_rate_table(limit_snapshot(stream, 6))
    unity = 16384, 14
    for lane in range(4):
        for width, height, chroma in ((16, 16, 0), (32, 32, 0), (32, 16, 1), (8, 32, 0)):
            values = stream.spread(width * height, 8, 32767, 0.15)
            stream.lane_unit(width, height, chroma, 6, lane, values, unity + (rng.choice((2000, 8000, 30000)),))
        for width, height, chroma in ((4, 4, 0), (4, 4, 1), (4, 4, 0), (8, 8, 1), (8, 8, 0)):
            values = stream.spread(width * height, 20, 110, 0.1)
            stream.lane_unit(width, height, chroma, 6, lane, values, unity + (20000,))
        for width in (8, 32) if lane == 0 else (8,):
            values = stream.spread(width * 32, 64, 480, 0.1)
            stream.lane_unit(width, 32, 0, 6, lane, values, unity + (rng.choice((4000, 20000)),))

    # lane i gets a 32x32 unit whose winning path holds 1024 to 1027 bins right after an even level taken from
    # state i, where bit 10 of the budget alone keeps the context coding on
    config = dq.LaneConfig(5, 5, 0, *unity, 8000, 5, 5, 0)
    for lane in range(4):
        while True:
            values = stream.spread(1024, 8, 4000, 0.3)
            result = dq.run_lane(values, config, table, CANDIDATE_LEVELS, trace=True)
            if lane in budget_window_states(result):
                break
        stream.lane_unit(32, 32, 0, 6, lane, values, unity + (8000,))
    return [stream]


def budget_window_states(result):
    # predecessor states of the even levels after which the winning path holds 1024 to 1027 bins
    if result.end_state == dq.END_ALL_ZERO:
        return set()
    budgets = {row.n: row.budgets for row in result.trace}
    states = set()
    state = None
    for n in range(result.last, -1, -1):
        level = abs(result.levels[n])
        before = state
        state = (0 if level % 2 == 0 else 2) if before is None else dq.NEXT_STATE[before][level & 1]
        if before is not None and level and level % 2 == 0 and 1024 <= budgets[n][state] <= 1027:
            states.add(before)
    return states


def limit_snapshot(stream, slot):
    rng = stream.rng
    words = [stream.contexts() for _ in range(dq.RATE_WORDS)]

    # p = 32767 gives the smallest nonzero argument of the bin-0 cost
    for contexts in words:
        if rng.random() < 0.5:
            contexts[3] = 32767

    beats = [dq.encode_snapshot(slot, word, contexts) for word, contexts in enumerate(words)]
    stream.beats.extend(beats)
    return [dq.field_of(beat, 0, 64) for beat in beats]


def small_levels():
    stream = Stream("small_levels", 1111)
    stream.snapshot(7)

    # t equals the magnitude at unity scale and stays below 64. At the top distortion scale the survivor
    # compares then see cost differences of a few thousand, which the low carries of the carry-save
    # compare decide. Each unit enables one lane, so that the lane's result reaches the ports.
    quantizer = 16384, 14, 65535
    for lane in range(4):
        for width, chroma in ((8, 0), (4, 1), (8, 1), (4, 0)) * 2:
            values = stream.spread(width * width, 1, 64, 0.25)
            stream.lane_unit(width, width, chroma, 7, lane, values, quantizer)
    return [stream]


def resets(name, seed):
    streams = []
    for part, slots in (("a", (0, 3)), ("b", (3, 6))):
        stream = Stream(f"{name}_{part}", seed + (part == "b"))
        for slot in slots:
            stream.snapshot(slot)
        for index in range(30):
            stream.random_unit(slots[1] if index < 20 else slots[0])
        streams.append(stream)
    return streams


# 4-point forward kernels of VVC, rows by frequency
DST7_4 = ((29, 55, 74, 84), (74, 74, 0, -74), (84, -29, -74, 55), (55, -84, 74, -29))
DCT2_4 = ((64, 64, 64, 64), (83, 36, -36, -83), (64, -64, -64, 64), (36, -83, 83, -36))


def ramp_coefficients(kernel, amplitude):
    # residual amplitude * (x + 1) * (y + 1), as left by an intra prediction that worsens away from its references
    values = {}
    for u in range(4):
        for v in range(4):
            total = sum(kernel[u][x] * kernel[v][y] * (x + 1) * (y + 1) for x in range(4) for y in range(4))
            values[(u, v)] = round(amplitude * total / 4096)
    return [values[position] for position in dq.scan_positions(2, 2)]


def review_snapshots(stream):
    general = [stream.contexts() for _ in range(dq.RATE_WORDS)]

    # most luma subblocks uncoded, as in sparse content
    general[dq.SBF_L >> 2][dq.SBF_L & 3] = 4096

    # last position (2, 1) of a 4x4 coded region is free and every other one costs at least 15 bits
    cheap = [list(word) for word in general]
    for slot, probability in ((dq.LX_L, 32767), (dq.LX_L + 1, 32767), (dq.LX_L + 2, 0),
                              (dq.LY_L, 32767), (dq.LY_L + 1, 0)):
        cheap[slot >> 2][slot & 3] = probability
    for slot, words in ((0, general), (1, cheap)):
        for word, contexts in enumerate(words):
            stream.beats.append(dq.encode_snapshot(slot, word, contexts))


def review():
    stream = Stream("review", 909)
    rng = stream.rng
    review_snapshots(stream)
    scale, shift = 4421, 16
    silent = [0] * 1024

    # ramp residual: DCT-2 against a DST-7 pair whose cheapest result, rule aside, is DC alone
    config = dq.UnitConfig(stream.next_tag(), 0, 0, 0, 0, scale, shift, 12000, 0b0011, (0, 1, 0, 0), (0, 1, 0, 0))
    stream.unit(config, [ramp_coefficients(DCT2_4, 10), ramp_coefficients(DST7_4, 10), silent[:16], silent[:16]])

    # LFNST on 8x8 alone, so that its path reaches the level stream, under the snapshot that favours n = 8
    config = dq.UnitConfig(stream.next_tag(), 1, 0, 1, 1, scale, shift, 6000, 0b0010, (0, 2, 0, 0), (0, 3, 0, 0))
    transform = [900, -400, 350, 200, -150, 120, 90, -60] + [rng.randint(-100, 100) for _ in range(12)] + [0] * 44
    lfnst, dropped = stream.zero_outside(transform, 3, 3, 2, 3, config)
    stream.unit(config, [transform, lfnst, silent[:64], silent[:64]], (0, dropped, 0, 0))

    # 16x16 DCT-2 with a large coefficient at (12, 0) that the LFNST candidate drops
    config = dq.UnitConfig(stream.next_tag(), 0, 0, 2, 2, scale, shift, 12000, 0b0011, (0, 2, 0, 0), (0, 2, 0, 0))
    transform = stream.natural(4, 4, 900, 0.8)
    transform[dq.scan_positions(4, 4).index((12, 0))] = 2000
    lfnst, dropped = stream.zero_outside(transform, 4, 4, 2, 2, config)
    stream.unit(config, [transform, lfnst, silent[:256], silent[:256]], (0, dropped, 0, 0))

    # 32x32 with one level at (31, 31), 40 empty subblocks, then 23 dense subblocks near DC
    config = dq.UnitConfig(stream.next_tag(), 0, 0, 3, 3, scale, shift, 12000, 0b0001, (0,) * 4, (0,) * 4)
    sparse = [0] * 1024
    sparse[1023] = 1300
    for n, (x, y) in enumerate(dq.scan_positions(5, 5)[:23 * 16]):
        sparse[n] = int(rng.gauss(0, 1500 * 0.95 ** (x + y)))
    stream.unit(config, [sparse, silent, silent, silent])
    return [stream]


def flat_flag_snapshot(stream, slot):
    # one probability over all level-flag contexts, so that costs do not depend on which of them a level reads
    words = [stream.contexts() for _ in range(dq.RATE_WORDS)]
    for context in range(dq.GT1_L, dq.GT3_C + 11):
        words[context >> 2][context & 3] = 16384
    for word, contexts in enumerate(words):
        stream.raw(dq.encode_snapshot(slot, word, contexts))


def entropy_offered():
    # eight one-beat level units, DC alone in lane 0
    stream = Stream("entropy_offered", 1212)
    flat_flag_snapshot(stream, 0)
    values = [0] * 16
    for index in range(8):
        values[0] = 40 * (index + 1)
        stream.lane_unit(4, 4, 0, 0, 0, list(values), (65535, 10, 65535))
    return [stream]


def level_unit_of(stream, width, height, last, limit):
    # coefficients up to scan index last and none above it, so that the level unit has last / 4 + 1 beats
    values = [0] * (width * height)
    for n in range(last + 1):
        values[n] = stream.rng.choice((-1, 1)) * stream.rng.randint(limit // 2, limit)
    return values


def entropy_partial(name, seed, plan):
    # plan gives (width, height, last position) for each unit in order
    stream = Stream(name, seed)
    flat_flag_snapshot(stream, 0)
    for width, height, last in plan:
        values = level_unit_of(stream, width, height, last, 300)
        stream.lane_unit(width, height, 0, 0, 0, values, (65535, 10, 65535))
    return [stream]


def check_level_lengths(units, plan):
    for unit, (_, _, last) in zip(units, plan):
        assert len(unit.levels) == last // 4 + 1, f"unit {unit.index} has {len(unit.levels)} level beats"


# unit A of 4 beats, then B of 2 beats, which fits in the level FIFO with the rest of A
PARTIAL_FIFO = [(4, 4, 15), (4, 4, 6), (4, 4, 13), (8, 4, 22), (4, 4, 0), (4, 4, 9)]

# unit A of 4 beats, then B of 16 beats, more than the level FIFO holds
PARTIAL_READOUT = [(4, 4, 15), (8, 8, 63), (4, 4, 3), (4, 4, 11), (8, 8, 40)]

LAST_CONTEXT_SLOTS = {"last_flags_offset": (75, 96, 117), "last_flags_zero": (60, 81, 102)}


def last_flags(name):
    # p = 16384 in every context gives 16 for every bin, and three level-flag slots are then made costly
    stream = Stream(name, 1313)
    even = [16384] * (4 * dq.RATE_WORDS)
    costly = list(even)
    for slot in LAST_CONTEXT_SLOTS[name]:
        costly[slot] = 2000
    values = [200] + [0] * 15
    for contexts in (even, costly):
        for word in range(dq.RATE_WORDS):
            stream.raw(dq.encode_snapshot(1, word, contexts[4 * word:4 * word + 4]))
        stream.lane_unit(4, 4, 0, 1, 0, values, (32768, 12, 4000))
    return [stream]


# Every case file in tests/cases is written by this script from the reference model, and tests/test_model.py
# fails when a fresh run differs from the committed files.
SCENARIOS = [
    ("workload", workload),
    ("mixed", mixed),
    ("shapes", shapes),
    ("masks", masks),
    ("backpressure", backpressure),
    ("slots", slots),
    ("extremes", extremes),
    ("small_levels", small_levels),
    ("reset_core", lambda: resets("reset_core", 808)),
    ("reset_ent", lambda: resets("reset_ent", 818)),
    ("reset_both", lambda: resets("reset_both", 828)),
    ("review", review),
    ("entropy_offered", entropy_offered),
    ("entropy_partial_fifo", lambda: entropy_partial("entropy_partial_fifo", 1414, PARTIAL_FIFO)),
    ("entropy_partial_readout", lambda: entropy_partial("entropy_partial_readout", 1515, PARTIAL_READOUT)),
    ("last_flags_offset", lambda: last_flags("last_flags_offset")),
    ("last_flags_zero", lambda: last_flags("last_flags_zero")),
]

LEVEL_PLANS = {"entropy_partial_fifo": PARTIAL_FIFO, "entropy_partial_readout": PARTIAL_READOUT}


def write_stream(stream, out, engine):
    units = engine.feed(stream.beats)
    base = os.path.join(out, stream.name)
    with open(base + ".in.hex", "w") as handle:
        handle.writelines(f"{beat:020x}\n" for beat in stream.beats)
    with open(base + ".dec.hex", "w") as handle:
        handle.writelines(f"{unit.decision:010x}\n" for unit in units)
    with open(base + ".lvl.hex", "w") as handle:
        handle.writelines(f"{beat:018x}\n" for unit in units for beat in unit.levels)
    with open(base + ".units.txt", "w") as handle:
        for unit, tree in zip(units, stream.trees):
            line = f"{unit.index} {unit.config_line} {unit.last_line} {unit.config.count} {unit.config.tag}"
            handle.write(line + (f" {tree}" if tree else "") + "\n")
    assert len(units) == len(stream.trees)
    return units


def summary(name, units, beats):
    winners = collections.Counter(unit.winner for unit in units if not unit.empty)
    empty = sum(1 for unit in units if unit.empty)
    saturated = sum(1 for unit in units if unit.cost == dq.MAX_COST)
    rebuilds = sum(1 for unit in units if unit.rebuild)
    print(f"{name:<14} {len(units):4d} units {beats:6d} beats  winners {dict(sorted(winners.items()))}  "
          f"empty {empty}  saturated {saturated}  rebuilds {rebuilds}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=HERE)
    parser.add_argument("--only", nargs="*", help="scenario names")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, build in SCENARIOS:
        if args.only and name not in args.only:
            continue
        engine = dq.Engine(CANDIDATE_LEVELS)
        for stream in build():
            # the entropy reset alone leaves the core, and the lanes' table, as it was
            if stream.name.endswith("_b") and name != "reset_ent":
                engine.reset_core()
            engine.line = 0
            engine.units = []
            units = write_stream(stream, args.out, engine)
            if name in LEVEL_PLANS:
                check_level_lengths(units, LEVEL_PLANS[name])
            summary(stream.name, units, len(stream.beats))

if __name__ == "__main__":
    main()
