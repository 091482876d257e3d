#!/usr/bin/env python3
"""Drive dq_lane with random units in Verilator and compare with the reference model."""
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

import model.dq_model as dq  # noqa: E402

RTL = ["rtl/dq_lane.sv", "rtl/dq_lane_scan.sv", "rtl/dq_lane_front.sv", "rtl/dq_lane_rate.sv",
       "rtl/dq_lane_acs.sv", "rtl/dq_lane_context.sv", "rtl/dq_lane_store_copy.sv", "rtl/dq_lane_result.sv",
       "rtl/dq_lane_queue.sv", "rtl/dq_lane_trace.sv", "rtl/dq_sram.sv", "rtl/dq_clock_gate.sv",
       "tb/fakeram_256x64.sv"]
ICG_MODEL = """module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""
IDLE = (0, 0, 0) + (0,) * 13 + (0, 0, 0, 0)


def random_snapshot(rng):
    words = []
    for _ in range(dq.RATE_WORDS):
        word = 0
        for i in range(4):
            probability = rng.choice([rng.randrange(1, 32768), rng.randrange(1, 2048),
                                      rng.randrange(30720, 32768), 0, 16384])
            word |= probability << (16 * i)
        words.append(word)
    return dq.build_rate_table(words)


def random_coefficients(rng, count, style):
    if style == "sparse":
        return [rng.choice([0] * 12 + [rng.randrange(-400, 400)]) for _ in range(count)]
    if style == "dense":
        return [rng.randrange(-3000, 3000) for _ in range(count)]
    if style == "extreme":
        return [rng.choice([32767, -32768, 0, 1, -1, rng.randrange(-32768, 32768)]) for _ in range(count)]
    values = []
    for n in range(count):
        spread = max(4, 2000 >> (n // 8))
        values.append(rng.randrange(-spread, spread + 1) if rng.random() < 0.7 else 0)
    return values


def random_unit(rng):
    log2w, log2h = rng.randrange(4), rng.randrange(4)
    region = rng.choice([0, 0, 1, 2, 3])
    cw, ch = dq.coded_region(region, log2w + 2, log2h + 2)
    rule = {0: 0, 1: 1, 2: 2 if log2w + log2h > 1 else 3, 3: rng.randrange(4)}[region]
    style = rng.choice(["decay", "decay", "sparse", "dense", "extreme"])
    scale = rng.choice([rng.randrange(1 << 16), 16384, 65535, 1 << 12])
    shift = rng.choice([rng.randrange(32), 14, 12, 0, 31])
    dscale = rng.choice([rng.randrange(1 << 16), 65535, 0, 256, 4096])
    return {
        "log2w": log2w, "log2h": log2h, "chroma": rng.randrange(2), "scale": scale, "shift": shift,
        "dscale": dscale, "enable": int(rng.random() > 0.08), "cw": cw - 2, "ch": ch - 2, "rule": rule,
        "coefficients": random_coefficients(rng, 16 << (log2w + log2h), style),
    }


def unit_beats(rng, held, coefficients, gaps):
    """Coefficient lines of one unit in reverse scan order, with random idle cycles between them."""
    density = rng.choice([0, 0.02, 0.1, 0.3, 0.7]) if gaps else 0
    count = len(coefficients)
    lines = []
    for n in range(count - 1, -1, -1):
        if density and n < count - 1 and rng.random() < density:
            lines.extend([(0, 0, 0) + held + (0, 0, 0, 0)] * rng.choice([1, 1, 1, 2, 3, rng.randrange(4, 24)]))
        lines.append((0, 0, 0) + held + (1, coefficients[n] & 0xFFFF, int(n == count - 1), int(n == 0)))
    return lines


def build_case(rng, unit_count, candidate_levels, table_gap=2, gaps=True):
    lines = []
    expected = []
    rates = random_snapshot(rng)

    def write_table(table):
        for address, word in enumerate(table.words()):
            lines.append((1, address, word) + IDLE[3:])

    write_table(rates)
    base = rng.randrange(512)
    for _ in range(unit_count):
        unit = random_unit(rng)
        if rng.random() < 0.15:
            # a new table waits until the previous unit has passed the rate stage
            lines.extend([IDLE] * rng.choice([table_gap, table_gap, rng.randrange(table_gap, 8)]))
            rates = random_snapshot(rng)
            write_table(rates)
        count = len(unit["coefficients"])
        cfg = (1, unit["log2w"], unit["log2h"], unit["chroma"], unit["scale"], unit["shift"], unit["dscale"],
               unit["enable"], unit["cw"], unit["ch"], unit["rule"], base, 0)
        lines.append((0, 0, 0) + cfg + (0, 0, 0, 0))
        held = (0,) + cfg[1:]
        lines.extend([(0, 0, 0) + held + (0, 0, 0, 0)] * rng.choice([0, 0, 1, 3]))
        lines.extend(unit_beats(rng, held, unit["coefficients"], gaps))
        if unit["enable"]:
            config = dq.LaneConfig(unit["log2w"] + 2, unit["log2h"] + 2, unit["chroma"], unit["scale"],
                                   unit["shift"], unit["dscale"], unit["cw"] + 2, unit["ch"] + 2, unit["rule"])
            result = dq.run_lane(unit["coefficients"], config, rates, candidate_levels)
            expected.append((result, unit))
            base = (base + count // 4) % 512
        if rng.random() < 0.3:
            lines.extend([(0, 0, 0) + held + (0, 0, 0, 0)] * rng.randrange(1, 20))
    return lines, expected


class RecordingEngine(dq.Engine):
    def finish_unit(self, config, config_line, last_line, rebuild, table, received):
        super().finish_unit(config, config_line, last_line, rebuild, table, received)
        self.units[-1].table = table


def case_units(name, candidate_levels, table_gap=2, rng=None):
    with open(os.path.join(ROOT, "tests", "cases", f"{name}.in.hex")) as handle:
        beats = [int(line, 16) for line in handle if line.strip()]
    engine = RecordingEngine(candidate_levels)
    engine.feed(beats)
    lines, expected, table, base = [], [], None, 0
    for unit in engine.units:
        for lane in range(4):
            result = unit.lanes[lane]
            if result is None:
                continue
            if unit.table is not table:
                lines.extend([IDLE] * table_gap)
                for address, word in enumerate(unit.table.words()):
                    lines.append((1, address, word) + IDLE[3:])
                table = unit.table
            config = dq.lane_config(unit.config, lane)
            coefficients = unit.coefficients[lane]
            count = len(coefficients)
            cfg = (1, config.log2w - 2, config.log2h - 2, config.chroma, config.scale, config.shift, config.dscale,
                   1, config.log2cw - 2, config.log2ch - 2, config.rule, base, 0)
            lines.append((0, 0, 0) + cfg + (0, 0, 0, 0))
            held = (0,) + cfg[1:]
            lines.extend(unit_beats(rng, held, coefficients, rng is not None))
            expected.append((result, None))
            base = (base + count // 4) % 512
    return lines, expected


def write_stimulus(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(" ".join(f"{value:x}" for value in line) + "\n")


def compile_bench(build, candidate_levels):
    work = os.path.join(build, f"obj_c{candidate_levels}")
    os.makedirs(work, exist_ok=True)
    icg = os.path.join(build, "ICGx1_ASAP7_75t_R.sv")
    with open(icg, "w") as handle:
        handle.write(ICG_MODEL)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-GCANDIDATE_LEVELS={candidate_levels}", "--top-module", "dq_lane_tb", "--Mdir", work,
               "-o", "dq_lane_tb", "tests/lane/dq_lane_tb.sv", icg] + RTL
    log = os.path.join(work, "verilator.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"LANE FAIL: verilator build failed, see {log}")
    return os.path.join(work, "dq_lane_tb")


def compare(results_path, expected, inject):
    costs, traces, done = [], {}, None
    with open(results_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "COST":
                costs.append(tuple(int(value) for value in fields[1:]))
            elif fields[0] == "TRACE":
                unit, word = int(fields[1]), int(fields[2])
                traces.setdefault(unit, []).append((word, int(fields[3], 16), int(fields[4]), int(fields[5])))
            elif fields[0] == "DONE":
                done = tuple(int(value) for value in fields[1:4])
            else:
                raise SystemExit(f"LANE FAIL: unparsed result line {line.strip()}")
    errors = []
    if done is None:
        errors.append("the bench did not finish")
    else:
        if done[1]:
            errors.append(f"{done[1]} results without the 10-cycle latency")
        if done[2]:
            errors.append("the lane stopped with units in flight")
    if len(costs) != len(expected):
        errors.append(f"{len(costs)} costs for {len(expected)} enabled units")
    for index, (result, unit) in enumerate(expected):
        want_cost = result.cost + (1 if inject and index == len(expected) // 2 else 0)
        if index >= len(costs):
            break
        _, cost, state, _ = costs[index]
        if (cost, state) != (want_cost, result.end_state):
            errors.append(f"unit {index}: cost {cost} state {state}, model {want_cost} {result.end_state}")
            continue
        if result.end_state == dq.END_ALL_ZERO:
            continue
        beats = traces.get(index, [])
        top = result.last >> 2
        if len(beats) != top + 1:
            errors.append(f"unit {index}: {len(beats)} trace words, model {top + 1}")
            continue
        words = result.level_words()
        for word, levels, end, last in beats:
            if levels != words[word]:
                errors.append(f"unit {index} word {word}: levels {levels:016x}, model {words[word]:016x}")
            if end != (word == top) or (end and last != result.last):
                errors.append(f"unit {index} word {word}: end {end} last {last}, model last {result.last}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--candidate-levels", type=int, default=2)
    parser.add_argument("--units", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject", action="store_true", help="expect a wrong cost for one unit")
    parser.add_argument("--case", help="replay the lane units of tests/cases/CASE.in.hex instead")
    parser.add_argument("--table-gap", type=int, default=2,
                        help="idle cycles between a unit's last coefficient and a rate-table write")
    parser.add_argument("--no-gaps", action="store_true", help="send every unit on consecutive cycles")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "rtl-lane", "lane"))
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    if args.case:
        gap_rng = None if args.no_gaps else random.Random(args.seed)
        lines, expected = case_units(args.case, args.candidate_levels, args.table_gap, gap_rng)
        label = args.case
    else:
        lines, expected = build_case(random.Random(args.seed), args.units, args.candidate_levels, args.table_gap,
                                     not args.no_gaps)
        label = f"s{args.seed}"
    stimulus = os.path.join(args.build, f"stimulus_c{args.candidate_levels}_{label}.txt")
    results = os.path.join(args.build, f"results_c{args.candidate_levels}_{label}.txt")
    write_stimulus(stimulus, lines)
    binary = compile_bench(args.build, args.candidate_levels)
    if os.path.exists(results):
        os.remove(results)
    status = subprocess.run([binary, f"+stimulus={stimulus}", f"+results={results}"], cwd=ROOT,
                            stdout=subprocess.DEVNULL, timeout=1800).returncode
    if status != 0 or not os.path.exists(results):
        raise SystemExit(f"LANE FAIL: simulation exited with {status}")
    errors = compare(results, expected, args.inject)
    for error in errors[:20]:
        print(error)
    verdict = "FAIL" if errors else "PASS"
    print(f"LANE {verdict}: C={args.candidate_levels} {label}, {len(expected)} units, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
