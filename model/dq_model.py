from dataclasses import dataclass, field
from functools import lru_cache

MAX_COST = (1 << 24) - 1
T_LIMIT = (1 << 18) - 1
J_LIMIT = (1 << 18) - 1
DEFAULT_CANDIDATE_LEVELS = 2

# rate table slots
SIG_L = 0
SIG_C = 36
GT1_L = 60
PAR_L = 81
GT3_L = 102
GT1_C = 123
PAR_C = 134
GT3_C = 145
SBF_L = 156
SBF_C = 158
LX_L = 160
LY_L = 180
LX_C = 200
LY_C = 203
RATE_SLOTS = 208
RATE_WORDS = 52
SNAPSHOT_WORDS = 64
SNAPSHOT_SLOTS = 8

T_TABLE = (0, 1, 1, 2, 3, 3, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9,
           9, 10, 10, 11, 11, 12, 12, 13, 13, 13, 14, 14, 15, 15, 15, 16)

GROUP = (0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7) + (8,) * 8 + (9,) * 8
RICE = (0,) * 7 + (1,) * 7 + (2,) * 14 + (3,) * 4

# state after a level: NEXT_STATE[state][parity]
NEXT_STATE = ((0, 2), (2, 0), (1, 3), (3, 1))

# (state, parity) of predecessor A and B of each state
PREDECESSORS = (((0, 0), (1, 1)),
                ((2, 0), (3, 1)),
                ((0, 1), (1, 0)),
                ((2, 1), (3, 0)))

SOURCE_A = 0
SOURCE_B = 1
SOURCE_START = 2
END_ALL_ZERO = 4

# beat types
BEAT_COEFFICIENT = 0
BEAT_CONFIG = 1
BEAT_SNAPSHOT = 2
BEAT_RESERVED = 3


def saturate(base, delta):
    if base >= MAX_COST:
        return MAX_COST
    total = base + delta
    assert total >= 0
    return min(total, MAX_COST)


def msb(value):
    return value.bit_length() - 1


# rate-table builder

def bit_cost(value):
    if value == 0:
        return 255
    top = msb(value)
    fraction = ((value << 5) >> top) & 31
    return min(255, 16 * (15 - top) - T_TABLE[fraction])


@dataclass
class RateTable:
    c0: list
    c1: list

    def words(self):
        result = []
        for address in range(RATE_WORDS):
            word = 0
            for i in range(4):
                slot = 4 * address + i
                word |= (self.c0[slot] | (self.c1[slot] << 8)) << (16 * i)
            result.append(word)
        return result


def build_rate_table(snapshot_words):
    c0 = [0] * RATE_SLOTS
    c1 = [0] * RATE_SLOTS
    for address in range(RATE_WORDS):
        word = snapshot_words[address]
        for i in range(4):
            probability = (word >> (16 * i)) & 0x7FFF
            slot = 4 * address + i
            c1[slot] = bit_cost(probability)
            c0[slot] = bit_cost(32768 - probability)
    return RateTable(c0, c1)


# unit geometry

def diagonal_order(width, height):
    order = []
    for diagonal in range(width + height - 1):
        for x in range(width):
            y = diagonal - x
            if 0 <= y < height:
                order.append((x, y))
    return order


@lru_cache(maxsize=None)
def scan_positions(log2w, log2h):
    subblocks = diagonal_order(1 << (log2w - 2), 1 << (log2h - 2))
    local = diagonal_order(4, 4)
    return tuple((4 * sx + lx, 4 * sy + ly) for sx, sy in subblocks for lx, ly in local)


TEMPLATE = ((1, 0), (2, 0), (0, 1), (0, 2), (1, 1))

STORE_CURRENT = 0
STORE_ROW = 1
STORE_COLUMN = 2
STORE_CORNER = 3
STORE_NAMES = ("current", "row", "column", "corner")


def store_address(x, y, tap_x, tap_y, hs):
    sx, sy = x >> 2, y >> 2
    tsx, tsy = tap_x >> 2, tap_y >> 2
    lx, ly = tap_x & 3, tap_y & 3
    if (tsx, tsy) == (sx, sy):
        return STORE_CURRENT, 4 * ly + lx
    if tsx == sx and tsy == sy + 1 and ly < 2:
        return STORE_ROW, 8 * sx + 4 * ly + lx
    if tsy == sy and tsx == sx + 1 and lx < 2:
        return STORE_COLUMN, 8 * sy + 4 * lx + ly
    if tsx == sx + 1 and tsy == sy + 1 and lx == 0 and ly == 0:
        return STORE_CORNER, sx - sy + hs - 1
    raise ValueError(f"tap ({tap_x},{tap_y}) of ({x},{y}) is not held in the level store")


@lru_cache(maxsize=None)
def tap_addresses(log2w, log2h):
    width, height = 1 << log2w, 1 << log2h
    hs = height >> 2
    result = []
    for x, y in scan_positions(log2w, log2h):
        taps = []
        for dx, dy in TEMPLATE:
            tap_x, tap_y = x + dx, y + dy
            if tap_x < width and tap_y < height:
                taps.append(store_address(x, y, tap_x, tap_y, hs))
        result.append(tuple(taps))
    return tuple(result)


def stored_value(level):
    return level if level <= 15 else 14 + (level & 1)


class LevelStore:
    # survivors share their predecessor's lists, so a list is copied before it is written

    __slots__ = ("arrays", "drop")

    def __init__(self, ws, hs, drop=None, arrays=None):
        self.drop = drop
        if arrays is None:
            arrays = ([0] * 16, [0] * (8 * ws), [0] * (8 * hs), [0] * (ws + hs - 1))
        self.arrays = arrays

    def read(self, address):
        array, index = address
        return self.arrays[array][index]

    def with_value(self, x, y, value):
        if value == 0:
            return self
        current = list(self.arrays[STORE_CURRENT])
        current[4 * (y & 3) + (x & 3)] = value
        return LevelStore(0, 0, self.drop, (current,) + self.arrays[1:])

    def finished(self, sx, sy, hs):
        current, row, column, corner = self.arrays
        row, column, corner = list(row), list(column), list(corner)
        if self.drop != "row":
            row[8 * sx:8 * sx + 8] = current[0:8]
        if self.drop != "column":
            column[8 * sy:8 * sy + 8] = [current[4 * ly + lx] for lx in range(2) for ly in range(4)]
        if self.drop != "corner":
            corner[sx - sy + hs - 1] = current[0]
        cleared = [0] * 16 if self.drop != "current" else current
        return LevelStore(0, 0, self.drop, (cleared, row, column, corner))


# front end

@dataclass
class FrontEnd:
    magnitude: int
    negative: bool
    t: int
    low: tuple
    levels: tuple
    distortion: tuple


def reconstruction(level, quantizer):
    return 0 if level == 0 else (2 * level - quantizer) * 16


def front_end(coefficient, scale, shift, dscale, candidate_levels):
    magnitude = -coefficient if coefficient < 0 else coefficient
    t = min((magnitude * scale) >> shift, T_LIMIT)
    low = []
    for quantizer in range(2):
        total = t + 16 * quantizer + 16 * (2 - candidate_levels)
        low.append(max(1, total >> 5) if total >= 0 else 1)
    levels = []
    distortion = []
    for quantizer in range(2):
        row = (0,) + tuple(low[quantizer] + j - 1 for j in range(1, candidate_levels + 1))
        levels.append(row)
        distortion.append(tuple(min(((t - reconstruction(k, quantizer)) ** 2 * dscale) >> 16, J_LIMIT)
                                for k in row))
    return FrontEnd(magnitude, coefficient < 0, t, tuple(low), tuple(levels), tuple(distortion))


# rate model

def rice_length(value, rice):
    prefix = value >> rice
    if prefix < 5:
        return prefix + 1 + rice
    return 5 + 2 * msb(prefix - 4) + rice


def level_flags_rate(level, rates, gt1, parity_slot, gt3, rice):
    c0, c1 = rates.c0, rates.c1
    if level == 1:
        return c0[gt1]
    parity_cost = c1[parity_slot] if (level - 2) & 1 else c0[parity_slot]
    rate = c1[gt1] + parity_cost
    if level < 4:
        return rate + c0[gt3]
    return rate + c1[gt3] + 16 * rice_length((level - 4) >> 1, rice)


def level_bins(level):
    return 1 + (1 if level >= 1 else 0) + (2 if level >= 2 else 0)


def diagonal_offsets(diagonal, chroma):
    if chroma:
        significance = 4 if diagonal < 2 else 0
        flags = 5 if diagonal == 0 else 0
    else:
        significance = 8 if diagonal < 2 else 4 if diagonal < 5 else 0
        flags = 15 if diagonal == 0 else 10 if diagonal < 3 else 5 if diagonal < 10 else 0
    return significance, flags


def last_prefix_cost(group, log2size, base, chroma, rates):
    if chroma:
        shift = min(2, (1 << log2size) >> 3)
    else:
        base += 3 * (log2size - 2) + ((log2size - 1) >> 2)
        shift = (log2size + 1) >> 2
    cost = sum(rates.c1[base + (i >> shift)] for i in range(group))
    if group < 2 * log2size - 1:
        cost += rates.c0[base + (group >> shift)]
    return cost


def last_suffix_bits(group):
    return (group >> 1) - 1 if group > 3 else 0


def last_position_cost(x, y, log2cw, log2ch, chroma, rates):
    gx, gy = GROUP[x], GROUP[y]
    cost = last_prefix_cost(gx, log2cw, LX_C if chroma else LX_L, chroma, rates)
    cost += last_prefix_cost(gy, log2ch, LY_C if chroma else LY_L, chroma, rates)
    return cost + 16 * (last_suffix_bits(gx) + last_suffix_bits(gy))


def start_allowed(rule, n):
    if rule == 0:
        return True
    if rule == 1:
        return n >= 1
    if rule == 2:
        return 1 <= n <= 15
    return 1 <= n <= 7


def initial_budget(log2cw, log2ch):
    return (7 << (log2cw + log2ch)) >> 2


# lane trellis

@dataclass
class LaneConfig:
    log2w: int
    log2h: int
    chroma: int
    scale: int
    shift: int
    dscale: int
    log2cw: int
    log2ch: int
    rule: int


class Path:
    __slots__ = ("cost", "store", "coded_column", "coded_row", "subblock_nonzero",
                 "zero_rate", "zero_bins", "budget")

    def __init__(self, cost, store, coded_column, coded_row, subblock_nonzero, zero_rate, zero_bins, budget):
        self.cost = cost
        self.store = store
        self.coded_column = coded_column
        self.coded_row = coded_row
        self.subblock_nonzero = subblock_nonzero
        self.zero_rate = zero_rate
        self.zero_bins = zero_bins
        self.budget = budget


@dataclass
class Candidate:
    source: int
    predecessor: int
    index: int
    level: int
    cost: int
    rate: int
    level_rate: int
    bins: int
    restore: bool


@dataclass
class PositionTrace:
    n: int
    x: int
    y: int
    coefficient: int
    t: int
    low: tuple
    zero_cost: int
    valid: tuple
    costs: tuple
    decisions: tuple
    budgets: tuple


@dataclass
class LaneResult:
    cost: int
    end_state: int
    levels: list
    last: int
    decisions: list
    fronts: list
    trace: list = field(default_factory=list)

    def survivor_words(self):
        words = []
        for w in range(len(self.decisions) // 4):
            word = 0
            for i in range(4):
                for state in range(4):
                    word |= self.decisions[4 * w + i][state] << (16 * i + 4 * state)
            words.append(word)
        return words

    def coefficient_words(self):
        words = []
        for w in range(len(self.fronts) // 4):
            word = 0
            for i in range(4):
                front = self.fronts[4 * w + i]
                lane_bits = front.low[0] | ((front.low[1] - front.low[0]) << 14) | (int(front.negative) << 15)
                word |= lane_bits << (16 * i)
            words.append(word)
        return words

    def level_words(self):
        return [pack_levels(self.levels[4 * w:4 * w + 4]) for w in range(len(self.levels) // 4)]


def pack_levels(levels):
    word = 0
    for i, level in enumerate(levels):
        word |= (level & 0xFFFF) << (16 * i)
    return word


def run_lane(coefficients, config, rates, candidate_levels=DEFAULT_CANDIDATE_LEVELS, trace=False, drop=None):
    log2w, log2h = config.log2w, config.log2h
    positions = scan_positions(log2w, log2h)
    addresses = tap_addresses(log2w, log2h)
    count = len(positions)
    assert len(coefficients) == count
    ws, hs = 1 << (log2w - 2), 1 << (log2h - 2)
    coded_width, coded_height = 1 << config.log2cw, 1 << config.log2ch
    chroma = config.chroma
    c0, c1 = rates.c0, rates.c1
    sig_base = SIG_C if chroma else SIG_L
    sig_set = 8 if chroma else 12
    gt1_base = GT1_C if chroma else GT1_L
    par_base = PAR_C if chroma else PAR_L
    gt3_base = GT3_C if chroma else GT3_L
    sbf_base = SBF_C if chroma else SBF_L
    new_budget = initial_budget(config.log2cw, config.log2ch)

    paths = [None] * 4
    zero_cost = 0
    decisions = [None] * count
    fronts = [None] * count
    trace_rows = []

    for n in range(count - 1, -1, -1):
        x, y = positions[n]
        sx, sy = x >> 2, y >> 2
        local = n & 15
        diagonal = x + y
        inside = x < coded_width and y < coded_height
        flagged = inside and (sx or sy)
        front = front_end(coefficients[n], config.scale, config.shift, config.dscale, candidate_levels)
        fronts[n] = front
        level_zero_distortion = front.distortion[0][0]
        significance_offset, flag_offset = diagonal_offsets(diagonal, chroma)

        # candidates from every started path
        options = [None] * 4
        for p in range(4):
            path = paths[p]
            if path is None:
                continue
            quantizer = p >> 1
            if not inside:
                options[p] = [(0, 0, 0, 0, 0, False)]
                continue
            sum1 = nsig = sumall = 0
            for address in addresses[n]:
                value = path.store.arrays[address[0]][address[1]]
                if value:
                    nsig += 1
                    sumall += value
                    sum1 += value if value < 4 else 4 + (value & 1)
            flag_ctx = 0
            if flagged:
                flag_ctx = sbf_base + min(1, path.coded_column[sx] + path.coded_row[sy])
            context_coded = path.budget >= 4
            if context_coded:
                sig = sig_base + sig_set * max(0, p - 1) + min((sum1 + 1) >> 1, 3) + significance_offset
                g = 1 + min(sum1 - nsig, 4) + flag_offset
                rice = RICE[min(max(sumall - 20, 0), 31)]
            else:
                rice = RICE[min(sumall, 31)]
            row = []
            for j, level in enumerate(front.levels[quantizer]):
                if not context_coded:
                    rate = 16 * rice_length(level, rice)
                    bins = 0
                elif level == 0:
                    rate = c0[sig]
                    bins = 1
                else:
                    rate = c1[sig] + level_flags_rate(level, rates, gt1_base + g, par_base + g, gt3_base + g, rice)
                    bins = level_bins(level)
                level_rate = rate
                restore = False
                if flagged and local == 15:
                    rate += c1[flag_ctx]
                elif flagged and local == 0 and level == 0 and not path.subblock_nonzero:
                    rate = c0[flag_ctx] - c1[flag_ctx] - path.zero_rate
                    bins = -path.zero_bins
                    restore = True
                row.append((j, level, rate, level_rate, bins, restore))
            options[p] = row

        start_here = inside and start_allowed(config.rule, n)
        new_paths = [None] * 4
        new_decisions = [0] * 4
        for m in range(4):
            best = None
            for source, (p, parity) in enumerate(PREDECESSORS[m]):
                if options[p] is None:
                    continue
                quantizer = p >> 1
                for j, level, rate, level_rate, bins, restore in options[p]:
                    if level & 1 != parity:
                        continue
                    total = saturate(paths[p].cost, front.distortion[quantizer][j] + rate)
                    if best is None or total < best.cost:
                        best = Candidate(source, p, j, level, total, rate, level_rate, bins, restore)
            if start_here and m in (0, 2):
                parity = m >> 1
                last_cost = last_position_cost(x, y, config.log2cw, config.log2ch, chroma, rates)
                for j in range(1, candidate_levels + 1):
                    level = front.levels[0][j]
                    if level & 1 != parity:
                        continue
                    rate = last_cost + level_flags_rate(level, rates, gt1_base, par_base, gt3_base, 0)
                    total = saturate(zero_cost, front.distortion[0][j] + rate)
                    if best is None or total < best.cost:
                        best = Candidate(SOURCE_START, -1, j, level, total, rate, rate, level_bins(level) - 1, False)
            if best is None:
                continue
            new_decisions[m] = (best.source << 2) | best.index
            new_paths[m] = extend_path(best, paths, x, y, local, ws, hs, new_budget, drop)

        # zero path and subblock end
        zero_cost = saturate(zero_cost, level_zero_distortion)
        if local == 0:
            for m in range(4):
                path = new_paths[m]
                if path is None:
                    continue
                coded_column = list(path.coded_column)
                coded_row = list(path.coded_row)
                coded_column[sx] = coded_row[sy] = 1 if path.subblock_nonzero else 0
                new_paths[m] = Path(path.cost, path.store.finished(sx, sy, hs), coded_column, coded_row,
                                    False, 0, 0, path.budget)
        paths = new_paths
        decisions[n] = tuple(new_decisions)
        if trace:
            trace_rows.append(PositionTrace(
                n, x, y, coefficients[n], front.t, front.low, zero_cost,
                tuple(path is not None for path in paths),
                tuple(path.cost if path else 0 for path in paths),
                decisions[n],
                tuple(path.budget if path else 0 for path in paths)))

    # end state
    cost, end_state = zero_cost, END_ALL_ZERO
    for m in range(4):
        if paths[m] is not None and paths[m].cost < cost:
            cost, end_state = paths[m].cost, m
    levels, last = traceback(decisions, fronts, end_state, candidate_levels)
    return LaneResult(cost, end_state, levels, last, decisions, fronts, trace_rows)


def extend_path(best, paths, x, y, local, ws, hs, new_budget, drop):
    level = best.level
    value = stored_value(level)
    if best.source == SOURCE_START:
        store = LevelStore(ws, hs, drop).with_value(x, y, value)
        return Path(best.cost, store, [0] * ws, [0] * hs, True, 0, 0, new_budget - best.bins)
    previous = paths[best.predecessor]
    store = previous.store.with_value(x, y, value)
    if local == 15:
        nonzero = level != 0
        zero_rate = 0 if nonzero else best.level_rate
        zero_bins = 0 if nonzero else best.bins
    elif previous.subblock_nonzero or level or best.restore:
        nonzero, zero_rate, zero_bins = previous.subblock_nonzero or level != 0, 0, 0
    else:
        nonzero = False
        zero_rate = previous.zero_rate + best.level_rate
        zero_bins = previous.zero_bins + best.bins
    return Path(best.cost, store, previous.coded_column, previous.coded_row, nonzero,
                zero_rate, zero_bins, previous.budget - best.bins)


def traceback(decisions, fronts, end_state, candidate_levels=DEFAULT_CANDIDATE_LEVELS):
    count = len(decisions)
    levels = [0] * count
    if end_state == END_ALL_ZERO:
        return levels, -1
    state = end_state
    n = 0
    while True:
        decision = decisions[n][state]
        source, j = decision >> 2, decision & 3
        front = fronts[n]
        if source == SOURCE_START:
            quantizer = 0
        else:
            state = PREDECESSORS[state][source][0]
            quantizer = state >> 1
        magnitude = 0
        if j:
            magnitude = front.low[0] + quantizer * (front.low[1] - front.low[0]) + j - 1
        levels[n] = -magnitude if front.negative else magnitude
        if source == SOURCE_START:
            return levels, n
        n += 1
        assert n < count, "traceback ran past the unit without a start"


# packets

@dataclass
class UnitConfig:
    tag: int
    slot: int
    chroma: int
    log2w: int
    log2h: int
    scale: int
    shift: int
    dscale: int
    mask: int
    region: tuple
    rule: tuple

    @property
    def count(self):
        return 1 << (self.log2w + self.log2h + 4)


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def beat_type(beat):
    return field_of(beat, 78, 2)


def encode_config(config):
    beat = BEAT_CONFIG << 78
    beat |= config.tag << 70
    beat |= config.slot << 67
    beat |= config.chroma << 66
    beat |= config.log2w << 64
    beat |= config.log2h
    beat |= config.scale << 2
    beat |= config.shift << 18
    beat |= config.dscale << 23
    beat |= config.mask << 39
    for i in range(4):
        beat |= config.region[i] << (43 + 4 * i)
        beat |= config.rule[i] << (45 + 4 * i)
    return beat


def decode_config(beat):
    return UnitConfig(
        tag=field_of(beat, 70, 8),
        slot=field_of(beat, 67, 3),
        chroma=field_of(beat, 66, 1),
        log2w=field_of(beat, 64, 2),
        log2h=field_of(beat, 0, 2),
        scale=field_of(beat, 2, 16),
        shift=field_of(beat, 18, 5),
        dscale=field_of(beat, 23, 16),
        mask=field_of(beat, 39, 4),
        region=tuple(field_of(beat, 43 + 4 * i, 2) for i in range(4)),
        rule=tuple(field_of(beat, 45 + 4 * i, 2) for i in range(4)))


def encode_snapshot(slot, word, contexts, reserved=0):
    beat = (BEAT_SNAPSHOT << 78) | (slot << 75) | (word << 69) | (reserved << 64)
    for i, context in enumerate(contexts):
        beat |= (context & 0xFFFF) << (16 * i)
    return beat


def encode_coefficients(values, discard=0, kind=BEAT_COEFFICIENT, reserved=0):
    beat = (kind << 78) | (reserved << 76) | ((discard & 0xFFF) << 64)
    for i, value in enumerate(values):
        beat |= (value & 0xFFFF) << (16 * i)
    return beat


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def coded_region(region, log2w, log2h):
    if region == 0:
        return log2w, log2h
    if region == 1:
        return min(log2w, 4), min(log2h, 4)
    if region == 2:
        return 2, 2
    return min(log2w, 3), min(log2h, 3)


def lane_config(config, lane):
    log2w, log2h = config.log2w + 2, config.log2h + 2
    log2cw, log2ch = coded_region(config.region[lane], log2w, log2h)
    return LaneConfig(log2w, log2h, config.chroma, config.scale, config.shift, config.dscale,
                      log2cw, log2ch, config.rule[lane])


def encode_decision(cost, winner, empty, tag):
    return cost | (winner << 24) | (int(empty) << 26) | (tag << 32)


LEVEL_START = 1 << 64
LEVEL_END = 1 << 65
LEVEL_EMPTY = 1 << 68
LEVEL_ABORT = 1 << 69


def level_beats(levels, last):
    if last < 0:
        return [LEVEL_START | LEVEL_END | LEVEL_EMPTY]
    beats = []
    top = last >> 2
    for w in range(top, -1, -1):
        beat = pack_levels(levels[4 * w:4 * w + 4])
        beat |= ((last & 3) if w == top else 3) << 66
        if w == top:
            beat |= LEVEL_START
        if w == 0:
            beat |= LEVEL_END
        beats.append(beat)
    return beats


@dataclass
class UnitResult:
    index: int
    config_line: int
    last_line: int
    config: UnitConfig
    rebuild: bool
    coefficients: list
    discard: list
    lanes: list
    totals: list
    winner: int
    cost: int
    empty: bool
    decision: int
    levels: list


class Engine:
    def __init__(self, candidate_levels=DEFAULT_CANDIDATE_LEVELS, trace=False):
        self.candidate_levels = candidate_levels
        self.trace = trace
        self.store = [[0] * SNAPSHOT_WORDS for _ in range(SNAPSHOT_SLOTS)]
        self.units = []
        self.line = 0
        self.reset_core()

    def reset_core(self):
        self.lanes_slot = None
        self.run_slot = None
        self.run_next = 0
        self.pending = None

    def feed(self, beats):
        for beat in beats:
            self.accept(beat)
        return self.units

    def accept(self, beat):
        line = self.line
        self.line += 1
        if self.pending is not None:
            config, config_line, rebuild, table, received = self.pending
            received.append(beat)
            if len(received) == config.count:
                self.pending = None
                self.finish_unit(config, config_line, line, rebuild, table, received)
            return
        kind = beat_type(beat)
        if kind == BEAT_CONFIG:
            self.start_unit(beat, line)
        elif kind == BEAT_SNAPSHOT:
            self.write_snapshot(beat)

    def write_snapshot(self, beat):
        slot, word = field_of(beat, 75, 3), field_of(beat, 69, 6)
        self.store[slot][word] = field_of(beat, 0, 64)
        if word >= RATE_WORDS:
            if self.run_slot is not None and slot != self.run_slot:
                self.run_slot = None
            return
        self.lanes_slot = None
        if self.run_slot == slot and word == self.run_next:
            self.run_next += 1
        elif word == 0:
            self.run_slot, self.run_next = slot, 1
        else:
            self.run_slot = None
        if self.run_slot == slot and self.run_next == RATE_WORDS:
            self.lanes_slot = slot
            self.run_slot = None

    def start_unit(self, beat, line):
        config = decode_config(beat)
        rebuild = self.lanes_slot != config.slot
        if rebuild:
            self.run_slot = None
        self.lanes_slot = config.slot
        table = build_rate_table(self.store[config.slot][:RATE_WORDS])
        self.pending = (config, line, rebuild, table, [])

    def finish_unit(self, config, config_line, last_line, rebuild, table, received):
        count = config.count
        coefficients = [[signed16(field_of(received[count - 1 - n], 16 * lane, 16)) for n in range(count)]
                        for lane in range(4)]
        discard = [field_of(received[2 * lane], 64, 12) | (field_of(received[2 * lane + 1], 64, 12) << 12)
                   for lane in range(4)]
        lanes = [None] * 4
        totals = [None] * 4
        winner, cost = 0, None
        for lane in range(4):
            if not config.mask >> lane & 1:
                continue
            result = run_lane(coefficients[lane], lane_config(config, lane), table,
                              self.candidate_levels, self.trace)
            lanes[lane] = result
            totals[lane] = min(result.cost + discard[lane], MAX_COST)
            if cost is None or totals[lane] < cost:
                winner, cost = lane, totals[lane]
        if cost is None:
            cost, empty, levels = MAX_COST, True, level_beats(None, -1)
        else:
            best = lanes[winner]
            empty = best.last < 0
            levels = level_beats(best.levels, best.last)
        decision = encode_decision(cost, winner, empty, config.tag)
        self.units.append(UnitResult(len(self.units), config_line, last_line, config, rebuild, coefficients,
                                     discard, lanes, totals, winner, cost, empty, decision, levels))


def run_engine(beats, candidate_levels=DEFAULT_CANDIDATE_LEVELS, trace=False):
    return Engine(candidate_levels, trace).feed(beats)
