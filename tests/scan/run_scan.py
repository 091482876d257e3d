#!/usr/bin/env python3
"""usage: tests/scan/run_scan.py lane|engine --out DIR (--netlist FILE | --database FILE)... [--chains REPORT]
                            [--phase shift|functional|both] [--func-cycles N]

The engine needs its own netlist and the lane's.
"""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TESTBENCH = os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")
FUNC_TESTBENCH = os.path.join(ROOT, "tests/scan/scan_func_tb.sv")
FUNC_BEATS = os.path.join(ROOT, "tests/cases/workload.in.hex")
SRAM_MODEL = os.path.join(ROOT, "tb/fakeram_256x64.sv")
WRITE_NETLIST = os.path.join(ROOT, "tests/scan/write_netlist.tcl")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
THRESHOLDS = ["R", "L", "SL"]
WINDOW = 256
FUNC_CYCLES = 800
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

failures = []


def report(passed, message):
    print(("pass " if passed else "FAIL ") + message)
    if not passed:
        failures.append(message)


def stop(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def cell_models(out, modules):
    """The platform models once for each threshold, with a delay on every flop output."""
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    text = ""
    for name in CELL_FILES:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            stop(f"no cell model {path} (is FLOW_HOME set?)")
        with open(path) as file:
            text += file.read() + "\n"

    # The clock tree has no delay in this simulation, so a flop output that changed in the same
    # time step as the clock would race the next flop's capture. Every flop output gets 1 ns.
    text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #1 (\1, \2);", text)

    path = os.path.join(out, "asap7_cells.v")
    with open(path, "w") as file:
        for threshold in THRESHOLDS:
            file.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))

        # the kit ships no model for some physical cells, which need none
        defined = {f"{name}_ASAP7_75t_{threshold}" for name in re.findall(r"^module (\w+)_ASAP7_75t_R\b", text, re.M)
                   for threshold in THRESHOLDS}
        missing = {}
        for module in modules.values():
            for master, pins in module.instances.values():
                if master not in defined and master not in modules and master != "fakeram_256x64":
                    missing[master] = missing.get(master, False) or any(pins.values())
        for master, connected in sorted(missing.items()):
            if connected:
                stop(f"no model for {master}")
            file.write(f"module {master};\nendmodule\n")
    return path


TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(.)",
                   re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif word:
            yield ("name", word)
        elif number:
            yield ("number", number)
        elif mark:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases and self.aliases[name] != name:
            name = self.aliases[name]
        return name

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(number):
    match = re.match(r"(\d*)'[sS]?([bBhHdD])(.+)", number)
    if not match:
        return ["1'b" + str(int(number) & 1)]
    width, base, digits = match.groups()
    value = int(digits.replace("_", "").replace("x", "0").replace("z", "0"), {"b": 2, "h": 16, "d": 10}[base.lower()])
    width = int(width) if width else 32
    return ["1'b" + str((value >> index) & 1) for index in range(width - 1, -1, -1)]


def parse_netlist(path, modules):
    with open(path) as file:
        stream = list(tokens(file.read()))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def expect(mark):
        kind, value = take()
        if value != mark:
            stop(f"{path}: expected '{mark}', found '{value}' at token {position}")

    def expression(module):
        kind, value = peek()
        if value == "{":
            take()
            bits = []
            while True:
                bits += expression(module)
                if take()[1] == "}":
                    return bits
        if value == ")":
            return []
        take()
        if kind == "number":
            return constant_bits(value)
        if peek()[1] == "[":
            take()
            high = int(take()[1])
            if peek()[1] == ":":
                take()
                low = int(take()[1])
                expect("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    while peek()[0] != "end":
        kind, value = take()
        if value != "module":
            continue
        module = Module(take()[1])
        modules[module.name] = module
        while take()[1] != ";":
            pass
        while True:
            kind, value = take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                span = None
                if peek()[1] == "[":
                    take()
                    msb = int(take()[1])
                    expect(":")
                    lsb = int(take()[1])
                    expect("]")
                    span = (msb, lsb)
                while True:
                    name = take()[1]
                    if span:
                        module.ranges[name] = span
                    if value != "wire":
                        module.ports.append(name)
                        module.direction[name] = value
                    if take()[1] == ";":
                        break
            elif value == "assign":
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                for target, source in zip(left, right):
                    module.aliases[module.net(target)] = module.net(source)
            elif kind == "name":
                master, name = value, take()[1]
                pins = {}
                expect("(")
                while peek()[1] != ")":
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    pins[pin] = expression(module)
                    expect(")")
                    if peek()[1] == ",":
                        take()
                expect(")")
                expect(";")
                module.instances[name] = (master, pins)


class Trace:
    """Chain tracing inside one module, through buffers, inverters and submodules."""

    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.loads = {}
        self.drivers = {}
        self.flops = 0
        for inst, (master, pins) in self.module.instances.items():
            for pin, bits in self.pin_bits(master, pins).items():
                net = self.module.net(bits)
                if self.is_output(master, pin):
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
            if master.startswith("SDF"):
                self.flops += 1
        self.port_of = {}
        for port in self.module.ports:
            if self.module.direction[port] == "output":
                for bit in self.module.bits(port):
                    self.port_of.setdefault(self.module.net(bit), []).append(bit)
        self.cache = {}
        self.order = {}

    def pin_bits(self, master, pins):
        result = {}
        for pin, bits in pins.items():
            if master in self.modules:
                names = self.modules[master].bits(pin)
            else:
                names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            for name, bit in zip(names, bits):
                result[name] = bit
        return result

    def is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master].direction.get(pin.split("[")[0]) == "output"
        return pin.split("[")[0] in OUTPUT_PINS

    def output_net(self, inst, pin):
        master, pins = self.module.instances[inst]
        return self.module.net(self.pin_bits(master, pins)[pin])

    def stops(self, net, polarity, seen):
        """Scan loads of a net: a scan input, a submodule's scan input or a scan output port."""
        found = []
        for port in self.port_of.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port, polarity))
        for inst, pin in self.loads.get(net, []):
            master = self.module.instances[inst][0]
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst, polarity))
            elif master in self.modules and pin.startswith("scan_in"):
                found.append(("block", (inst, pin), polarity))
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" and inst not in seen:
                seen.add(inst)
                inverted = polarity ^ master.startswith(("INV", "CKINV"))
                found += self.stops(self.output_net(inst, "Y"), inverted, seen)
        return found

    def chain(self, port):
        """Follow a scan input to its scan output: (end port or None, length, polarity, exits, reason)."""
        if port in self.cache:
            return self.cache[port]
        net = self.module.net(port)
        length = 0
        polarity = 0
        exits = []
        members = set()
        order = []
        while True:
            found = self.stops(net, polarity, set())
            if not found:
                driver = self.drivers.get(net)
                where = f"{driver[0]} {driver[1]}" if driver else port
                result = (None, length, polarity, exits, f"no scan load after {length} flops (net {net}, from {where})")
                break
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:3])
                result = (None, length, polarity, exits, f"forks after {length} flops into {names}")
                break
            kind, target, polarity = found[0]
            if kind == "port":
                result = (target, length, polarity, exits, None)
                break
            if kind == "flop":
                if target in members:
                    result = (None, length, polarity, exits, f"loops back to {target}")
                    break
                members.add(target)
                order.append(target)
                length += 1
                polarity ^= 1
                net = self.output_net(target, "QN")
                continue
            inst, pin = target
            inner = Trace.of(self.modules, self.module.instances[inst][0]).chain(pin)
            end, inner_length, inner_polarity, _, reason = inner
            length += inner_length
            polarity ^= inner_polarity
            if end is None:
                result = (None, length, polarity, exits, f"inside {inst}: {reason}")
                break
            exits.append((f"{inst}.{end}", length, polarity))
            net = self.output_net(inst, end)
        self.cache[port] = result
        self.order[port] = order
        return result

    def from_scan_enable(self, net):
        """Whether a net is the scan_en port, through buffers."""
        for _ in range(64):
            net = self.module.net(net)
            if net == "scan_en":
                return True
            driver = self.drivers.get(net)
            if driver is None:
                return False
            master = self.module.instances[driver[0]][0]
            if not re.match(r"(BUF|HB)", master):
                return False
            net = self.output_net(driver[0], "A")
        return False

    def enables(self):
        """Clock gates, scan flops and blocks whose scan enable is not the scan_en port."""
        total = 0
        wrong = []
        for inst, (master, pins) in self.module.instances.items():
            pin = "SE" if master.startswith(("ICG", "SDF")) else "scan_en" if master in self.modules else None
            if pin is None:
                continue
            total += 1
            bits = self.pin_bits(master, pins)
            if pin not in bits or not self.from_scan_enable(bits[pin]):
                wrong.append(inst)
        return total, wrong

    traces = {}

    @classmethod
    def of(cls, modules, name):
        if name not in cls.traces:
            cls.traces[name] = cls(modules, name)
        return cls.traces[name]


def read_chain_report(path):
    chains = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"chain (\d+) length (\d+) first (\S+) last (\S+)$", line.strip())
            if not match:
                stop(f"{path}: unread line '{line.strip()}'")
            first, last = (name.replace("\\", "") for name in match.group(3, 4))
            chains[int(match.group(1))] = (int(match.group(2)), first, last)
    return chains


def measure(record, points, chains):
    """Lag and polarity at which each observed output repeats one scan input, over the last bits."""
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(points)]
    for line in record:
        applied, observed = line.split()
        for chain in range(chains):
            inputs[chain].append(applied[chains - 1 - chain])
        for point in range(points):
            outputs[point].append(observed[points - 1 - point])
    cycles = len(inputs[0])
    windows = {}
    for chain in range(chains):
        bits = "".join(inputs[chain])
        flipped = bits.translate(str.maketrans("01", "10"))
        for lag in range(cycles - WINDOW + 1):
            start = cycles - WINDOW - lag
            windows.setdefault(bits[start:start + WINDOW], []).append((chain, lag, 0))
            windows.setdefault(flipped[start:start + WINDOW], []).append((chain, lag, 1))
    results = []
    for point in range(points):
        tail = "".join(outputs[point][-WINDOW:])
        if set(tail) - {"0", "1"}:
            results.append(f"unknown value ({tail.count('x') + tail.count('z')} of the last {WINDOW} bits x or z)")
        else:
            matches = windows.get(tail, [])
            if len(matches) == 1:
                results.append(matches[0])
            elif matches:
                results.append(f"{len(matches)} scan inputs or lags alike")
            else:
                results.append("no scan input at any lag")
    return results


def shift_run(args, modules, netlists, top):
    """Shift through every chain and compare each output with the chain traced in the netlist."""
    # prediction from the netlist
    chains = 20 if args.level == "engine" else 4
    trace = Trace.of(modules, top)
    predicted = {}
    paths = {}
    for chain in range(chains):
        end, length, polarity, exits, reason = trace.chain(f"scan_in[{chain}]")
        paths[chain] = (end, length, polarity, reason)
        if end is not None:
            predicted[f"scan_out[{chain}]"] = (chain, length, polarity)
        for point, point_length, point_polarity in exits:
            predicted[point] = (chain, point_length, point_polarity)
    names = [f"scan_out[{chain}]" for chain in range(chains)]
    if args.level == "engine":
        names += [f"{lane}.scan_out[{bit}]" for lane in LANES for bit in range(4)]
    lane_trace = Trace.of(modules, "dq_lane")
    longest = max([lane_trace.chain(f"scan_in[{bit}]")[1] for bit in range(4)] +
                  [length for _, length, _ in predicted.values()])

    # simulation
    models = cell_models(args.out, modules)
    simulation = os.path.join(args.out, "shift.vvp")
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", simulation, models, *netlists,
                       SRAM_MODEL, TESTBENCH]
    if args.level == "engine":
        compile_command[1:1] = ["-DENGINE"]
    with open(os.path.join(args.out, "compile.log"), "w") as log:
        if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            stop(f"the simulation does not build, see {args.out}/compile.log")
    cycles = longest + WINDOW + 16
    with open(os.path.join(args.out, "shift.log"), "w") as log:
        run = subprocess.run(["vvp", "-n", simulation, f"+cycles={cycles}", f"+seed={args.seed}"],
                             cwd=args.out, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(args.out, "shift.log")) as log:
        text = log.read()
    finished = re.search(r"SHIFT DONE \d+ cycles, scan ports changed (\d+) times", text)
    fatal = re.search(r"FATAL: .*", text)
    if run.returncode != 0 or not finished:
        stop(fatal.group(0) if fatal else f"the simulation did not finish, see {args.out}/shift.log")
    with open(os.path.join(args.out, "shift.txt")) as record:
        measured = measure(record, len(names), chains)

    # verdict for each chain and each lane output
    print(f"{args.level}: {' '.join(netlists)}, {cycles} shift cycles at 10 ns, seed {args.seed}")
    report(int(finished.group(1)) > 0, f"scan ports changed {finished.group(1)} times, each at least 8 core periods "
                                       "after the last and with both clocks low")
    listed = read_chain_report(args.chains) if args.chains else {}
    on_chains = 0
    for index, name in enumerate(names):
        result = measured[index]
        seen = (f"scan_in[{result[0]}] {result[1]} cycles later, {'inverted' if result[2] else 'true'}"
                if isinstance(result, tuple) else result)
        expected = predicted.get(name)
        if index < chains:
            end, length, polarity, reason = paths[index]
            if end != name:
                report(False, f"chain {index} does not reach {name}, {reason or 'ends at ' + str(end)}, simulated as {seen}")
                continue
            on_chains += length
        if expected is None:
            report(False, f"{name} has no traced chain, simulated as {seen}")
            continue
        source, length, polarity = expected
        label = f"chain {index} length {length}" if index < chains else f"lane segment {name} of chain {source} at {length}"
        report(result == expected,
               f"{label} {'inverting' if polarity else 'true'}, simulated as {seen}")
        if index < chains and index in listed:
            order = trace.order[f"scan_in[{index}]"]
            traced = (length, order[0] if order else None, order[-1] if order else None)
            report(traced == listed[index], f"chain {index} runs {traced[0]} flops from {traced[1]} to {traced[2]}, "
                                            "the chain report gives {} flops from {} to {}".format(*listed[index]))
    total = trace.flops + sum(Trace.of(modules, modules[top].instances[inst][0]).flops
                              for inst in modules[top].instances if modules[top].instances[inst][0] in modules)
    report(on_chains == total, f"chains hold {on_chains} of {total} scan flops")
    for name in sorted({top, "dq_lane"}):
        count, wrong = Trace.of(modules, name).enables()
        report(not wrong, f"{name}: {count - len(wrong)} of {count} clock gates, scan flops and lanes take scan_en"
                          f"{' (not ' + ', '.join(wrong[:3]) + ')' if wrong else ''}")



def functional_run(args, modules, netlists):
    """Two copies in functional mode, one with random scan inputs, whose outputs must stay equal."""
    models = cell_models(args.out, modules)
    simulation = os.path.join(args.out, "func.vvp")
    compile_command = ["iverilog", "-g2012", "-s", "scan_func_tb", "-o", simulation, models, *netlists,
                       SRAM_MODEL, FUNC_TESTBENCH]
    if args.level == "engine":
        compile_command[1:1] = ["-DENGINE"]
    with open(os.path.join(args.out, "func_compile.log"), "w") as log:
        if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            stop(f"the functional simulation does not build, see {args.out}/func_compile.log")
    command = ["vvp", "-n", simulation, f"+cycles={args.func_cycles}", f"+seed={args.seed}",
               f"+beats={FUNC_BEATS}"]
    with open(os.path.join(args.out, "func.log"), "w") as log:
        run = subprocess.run(command, cwd=args.out, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(args.out, "func.log")) as log:
        text = log.read()
    done = re.search(r"FUNC DONE (\d+) cycles after reset, (\d+) mismatches, (\d+) edges with an unknown output, "
                     r"(\d+) output changes", text)
    traffic = re.search(r"FUNC TRAFFIC (.*)", text)
    if run.returncode != 0 or not done or not traffic:
        stop(f"the functional simulation did not finish, see {args.out}/func.log")
    cycles, mismatches, unknown, changes = (int(value) for value in done.groups())
    print(f"functional: {cycles} core cycles after reset with scan_en low, seed {args.seed}, {traffic.group(1)}")
    report(mismatches == 0, f"random scan inputs change no output ({mismatches} edges differ from the copy "
                            f"with scan inputs at 0, {unknown} edges with an unknown output)")
    counts = [int(value) for value in re.findall(r"\d+", traffic.group(1))]
    report(changes > 0 and all(counts), f"the run carried traffic, with outputs changing at {changes} edges")
    if args.level == "engine":
        ends = re.search(r"FUNC CHAIN ENDS (\d+) lane scan_out changes, (\d+) chain end changes", text)
        if not ends:
            stop(f"the functional simulation reports no chain ends, see {args.out}/func.log")
        lane_changes, end_changes = (int(value) for value in ends.groups())
        report(lane_changes > 0 and end_changes == 0,
               f"the lane chain end flops ignore SI with scan_en low (lane scan_out changed at {lane_changes} "
               f"core edges, scan_out[15:0] at {end_changes})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "engine"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--database", action="append", default=[])
    parser.add_argument("--chains")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--phase", choices=["shift", "functional", "both"], default="both")
    parser.add_argument("--func-cycles", type=int, default=FUNC_CYCLES)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    # netlists, written from the databases where given
    netlists = list(args.netlist)
    for index, database in enumerate(args.database):
        netlist = os.path.join(args.out, f"netlist{index}.v")
        command = ["openroad", "-no_init", "-exit", WRITE_NETLIST]
        environment = dict(os.environ, DATABASE=database, NETLIST=netlist)
        run = subprocess.run(command, env=environment, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.isfile(netlist):
            stop(f"openroad cannot write the netlist of {database}: {run.stderr.strip()[-300:]}")
        netlists.append(netlist)
    if not netlists:
        stop("no netlist or database")
    for netlist in netlists:
        if not os.path.isfile(netlist):
            stop(f"no netlist {netlist}")

    modules = {}
    for netlist in netlists:
        parse_netlist(netlist, modules)
    top = "dq_engine" if args.level == "engine" else "dq_lane"
    if top not in modules or "dq_lane" not in modules:
        stop(f"the netlists {' '.join(netlists)} do not hold {top} and dq_lane")

    if args.phase in ("shift", "both"):
        shift_run(args, modules, netlists, top)
    if args.phase in ("functional", "both"):
        functional_run(args, modules, netlists)

    print(f"SCAN {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
