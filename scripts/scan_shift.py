#!/usr/bin/env python3
"""Scan shift simulation of the rsi_port or marten_rsi gate netlist in Verilator."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = ROOT / "tb" / "scan" / "scan_cells.v"
KIT_MODELS = [
    "verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
    "verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v",
    "verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "verilog/stdcell/empty.v",
    "verilog/fakeram_256x128.v",
    "verilog/fakeram_256x64.v",
]
CLOCKS = ("clk", "pclk")
SCAN_ENABLE = "scan_en"
VT_SUFFIX = re.compile(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(?:L|SL|SRAM|R)(\s)", re.MULTILINE)


class ChainError(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bit(self, name, position):
        if name not in self.ranges:
            return name
        msb, lsb = self.ranges[name]
        return f"{name}[{msb - position if msb >= lsb else msb + position}]"


def tokens_of(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def statements_of(text):
    statement = []
    for token in tokens_of(text):
        if token == ("sym", ";"):
            yield statement
            statement = []
        elif token == ("id", "endmodule"):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_expression(module, tokens, position):
    # bits most significant first, and the position after the expression
    kind, value = tokens[position]
    if (kind, value) == ("sym", "{"):
        bits = []
        position += 1
        while tokens[position] != ("sym", "}"):
            part, position = parse_expression(module, tokens, position)
            bits += part
            if tokens[position] == ("sym", ","):
                position += 1
        return bits, position + 1
    if kind == "const":
        width, base, digits = re.match(r"(\d+)'[sS]?(\w)(.*)", value).groups()
        number = int(re.sub(r"[xXzZ?]", "0", digits.replace("_", "")), {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))], position + 1
    if kind == "num":
        return [f"1'b{int(value) & 1}"], position + 1
    if kind == "sym":
        return [], position
    position += 1
    if position < len(tokens) and tokens[position] == ("sym", "["):
        high = int(tokens[position + 1][1])
        if tokens[position + 2] == ("sym", ":"):
            low = int(tokens[position + 3][1])
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{value}[{high}]"], position + 3
    return module.bits(value), position


def read_netlist(path, modules):
    module = None
    for statement in statements_of(Path(path).read_text()):
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            span = None
            if rest and rest[0] == ("sym", "["):
                span = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, name in rest:
                if kind != "id":
                    continue
                if span:
                    module.ranges[name] = span
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            equals = statement.index(("sym", "="))
            left, _ = parse_expression(module, statement, 1)
            right, _ = parse_expression(module, statement, equals + 1)
            module.assigns.update(zip(left, right))
        elif statement[0][0] == "id" and len(statement) > 2:
            position = 1
            if statement[position] == ("sym", "#"):
                depth = 0
                position += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(statement[position][1], 0) if statement[position][0] == "sym" else 0
                    position += 1
                    if depth == 0:
                        break
            name = statement[position][1]
            pins = {}
            position += 2
            while position < len(statement):
                if statement[position] == ("sym", "."):
                    pin = statement[position + 1][1]
                    bits, position = parse_expression(module, statement, position + 3)
                    pins[pin] = bits
                position += 1
            module.instances[name] = (head, pins)
    return modules


def read_model_outputs(paths):
    # modules written out, and modules stamped by a one-argument macro
    outputs = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            outputs[match.group(1)] = output_names(match.group(2))
        stamps = {}
        for match in re.finditer(r"`define\s+(\w+)\(\w+\)((?:[^\n]*\\\n)*[^\n]*)", text):
            stamps[match.group(1)] = output_names(match.group(2))
        for match in re.finditer(r"`(\w+)\((\w+)\)", text):
            if match.group(1) in stamps:
                outputs[match.group(2)] = stamps[match.group(1)]
    return outputs


def output_names(body):
    names = set()
    for declaration in re.findall(r"\boutput\b([^;]*);", body):
        declaration = re.sub(r"\[[^\]]*\]|\breg\b|\bwire\b", " ", declaration)
        names.update(name.strip() for name in declaration.split(",") if name.strip())
    return names


# chain tracing

def leaf_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {name: self.index(module) for name, module in modules.items()}

    def index(self, module):
        drivers = {}
        for name, (master, pins) in module.instances.items():
            block = self.modules.get(master)
            for pin, bits in pins.items():
                if block is not None:
                    driving = block.ports.get(pin) == "output"
                else:
                    driving = pin in self.outputs.get(master, ())
                if driving:
                    for position, bit in enumerate(bits):
                        drivers.setdefault(bit, []).append((name, pin, position))
        return drivers

    def trace(self, module, net, path, walk):
        # back to an input port bit of module, through any partition instance on the way
        seen = set()
        while True:
            if (path, net) in seen:
                raise ChainError(f"loop at {path}{net}")
            seen.add((path, net))
            if net.startswith("1'b"):
                raise ChainError(f"tied to {net} in {path or 'the top'}")
            drivers = self.drivers[module.name].get(net, [])
            if len(drivers) > 1:
                raise ChainError(f"{path}{net} has {len(drivers)} drivers")
            if not drivers:
                if net in module.assigns:
                    net = module.assigns[net]
                    continue
                port = net.split("[")[0]
                if module.ports.get(port) == "input":
                    return net
                raise ChainError(f"{path}{net} has no driver")
            name, pin, position = drivers[0]
            master, pins = module.instances[name]
            block = self.modules.get(master)
            if block is not None:
                inner = self.trace(block, block.port_bit(pin, position), f"{path}{name}/", walk)
                inner_port = inner.split("[")[0]
                inner_position = block.bits(inner_port).index(inner)
                net = pins[inner_port][inner_position]
                continue
            cell = leaf_name(master)
            where = f"{path}{name} ({master})"
            if re.match(r"SDFHx", cell):
                walk.append(("flop", where))
                net = pins["SI"][0]
            elif re.match(r"DLLx", cell):
                walk.append(("latch", where))
                net = pins["D"][0]
            elif re.match(r"(BUFx|HB\dx)", cell):
                net = pins["A"][0]
            elif re.match(r"(INVx|CKINVDCx)", cell):
                walk.append(("inverter", where))
                net = pins["A"][0]
            else:
                raise ChainError(f"passes through {where}")


def scan_pairs(module):
    # every scan output bit and the input bit that its chain must start from
    pairs = []
    for port, direction in sorted(module.ports.items()):
        if direction != "output" or not port.startswith("scan_"):
            continue
        partner = port.replace("_out", "_in")
        for position, bit in reversed(list(enumerate(module.bits(port)))):
            pairs.append((module.port_bit(partner, position), bit))
    return pairs


def scan_flops(modules, module, counts=None):
    counts = counts if counts is not None else {}
    if module.name not in counts:
        total = 0
        for master, _ in module.instances.values():
            if master in modules:
                total += scan_flops(modules, modules[master], counts)
            elif re.match(r"SDFHx", leaf_name(master)):
                total += 1
        counts[module.name] = total
    return counts[module.name]


# simulation

def bench_text(module, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port, direction in module.ports.items():
        width = f"[{module.ranges[port][0]}:{module.ranges[port][1]}] " if port in module.ranges else ""
        if port == SCAN_ENABLE:
            lines.append(f"  wire {port} = 1'b1;")
        else:
            lines.append(f"  {'logic' if direction == 'input' else 'wire'} {width}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    lines += [f"  {module.name} dut (\n{connections});", "", "  integer log;", "  integer cycle;", ""]

    clocks = [port for port in CLOCKS if port in module.ports]
    scan_inputs = {input_bit for input_bit, _ in chains}
    lines += ["  initial begin", '    log = $fopen("shift.txt", "w");']
    lines += [f"    {clock} = 0;" for clock in clocks]
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle++) begin"]
    for port, direction in module.ports.items():
        if direction != "input" or port in clocks or port == SCAN_ENABLE:
            continue
        for bit in module.bits(port):
            if bit in scan_inputs:
                lines.append(f"      {bit} = $urandom & 1;")
        if not any(bit in scan_inputs for bit in module.bits(port)):
            width = len(module.bits(port))
            words = ", ".join(["$urandom"] * ((width + 31) // 32))
            lines.append(f"      {port} = {width}'({{{words}}});")
    # Outputs are read 1 ns before the rising edge, so a chain of n flops returns a bit driven
    # in cycle k in cycle k + n. A lockup latch adds no cycle, since it opens on the falling edge.
    fields = ", ".join(f"{input_bit}, {output_bit}" for input_bit, output_bit in chains)
    lines += ["      #4;", f'      $fwrite(log, "{"%b" * 2 * len(chains)}\\n", {fields});']
    lines += ["      #1;"] + [f"      {clock} = 1;" for clock in clocks]
    lines += ["      #5;"] + [f"      {clock} = 0;" for clock in clocks]
    lines += ["    end", "    $fclose(log);", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def observed_shift(sent, received, cycles):
    # the smallest delay at which the output repeats the input, and whether it is inverted
    for delay in range(cycles - 64):
        span = cycles - delay
        mask = (1 << span) - 1
        difference = ((received >> delay) ^ sent) & mask
        if difference == 0:
            return delay, False
        if difference == mask:
            return delay, True
    return None


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", required=True, help="netlist of rsi_port")
    parser.add_argument("--top", help="netlist of marten_rsi, whose u_port instances take the partition netlist")
    parser.add_argument("--kit", required=True, help="ASAP7 platform folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chains", action="store_true", help="write each chain's cells in order to OUT/chains.txt")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [Path(arguments.partition)] + ([Path(arguments.top)] if arguments.top else [])
    models = [Path(arguments.kit) / model for model in KIT_MODELS] + [CELL_MODELS]
    for path in netlists + models:
        if not path.is_file():
            print(f"SCAN SHIFT FAIL: missing {path}")
            return 1
    started = time.time()

    # the kit models only its RVT cells, so every cell is read as its RVT twin
    sources = []
    for path, level in zip(netlists, ("rsi_port", "marten_rsi")):
        copy = out / f"{level}.v"
        copy.write_text(VT_SUFFIX.sub(r"\1R\2", path.read_text()))
        sources.append(copy)

    modules = {}
    for source in sources:
        read_netlist(source, modules)
    top = modules["marten_rsi" if arguments.top else "rsi_port"]
    outputs = read_model_outputs(models)
    unmodelled = sorted({master for module in modules.values() for master, _ in module.instances.values()
                         if master not in modules and master not in outputs})
    if unmodelled:
        print(f"SCAN SHIFT FAIL: no model for {', '.join(unmodelled)}")
        return 1

    # expected length and polarity of each chain from the netlist
    tracer = Tracer(modules, outputs)
    chains = scan_pairs(top)
    total = scan_flops(modules, top)
    if not chains or not total:
        print(f"SCAN SHIFT FAIL: {len(chains)} scan outputs and {total} scan flops in {top.name}")
        return 1
    expected = {}
    on_chains = 0
    order = []
    for input_bit, output_bit in chains:
        walk = []
        try:
            start = tracer.trace(top, output_bit, "", walk)
            if start != input_bit:
                raise ChainError(f"starts at {start}")
            order += [f"{input_bit} -> {output_bit} {kind} {where}" for kind, where in reversed(walk)]
            flops = sum(kind == "flop" for kind, _ in walk)
            inverted = sum(kind in ("flop", "inverter") for kind, _ in walk) % 2 == 1
            latches = sum(kind == "latch" for kind, _ in walk)
            expected[output_bit] = (flops, inverted, latches, None)
            on_chains += flops
        except ChainError as error:
            expected[output_bit] = (None, None, None, str(error))
    if arguments.chains:
        (out / "chains.txt").write_text("".join(line + "\n" for line in order))
    longest = max([entry[0] for entry in expected.values() if entry[0] is not None] + [total // len(chains)])
    cycles = 2 * longest + 64

    # build and run
    bench = out / "scan_shift_tb.sv"
    bench.write_text(bench_text(top, chains, cycles))
    build = out / "obj_dir"
    shutil.rmtree(build, ignore_errors=True)
    # scan_en is a constant in the bench and every module is inlined, so that Verilator drops the
    # logic that shift mode cannot see. At -O0 the C++ builds five times faster, and the run is short.
    command = ["verilator", "--binary", "-j", str(arguments.jobs), "--top-module", "scan_shift_tb",
               "--inline-mult", "-1", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(build), "-o", "scan_shift", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-MODDUP", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               *map(str, models), *map(str, sources), str(bench)]
    if run(command, out / "build.log") != 0:
        print(f"SCAN SHIFT FAIL: verilator build failed, see {out / 'build.log'}")
        return 1
    built = time.time()
    if run([str((build / "scan_shift").resolve()), f"+verilator+seed+{arguments.seed}"], out / "run.log", cwd=out) != 0:
        print(f"SCAN SHIFT FAIL: simulation failed, see {out / 'run.log'}")
        return 1
    finished = time.time()

    records = (out / "shift.txt").read_text().split()
    if len(records) != cycles:
        print(f"SCAN SHIFT FAIL: {len(records)} of {cycles} cycles recorded")
        return 1

    # compare
    print(f"scan shift {top.name}: {len(chains)} chains, {on_chains} of {total} scan flops on them, {cycles} cycles")
    print(f"{'chain':28} {'flops':>6} {'latches':>7} {'inverted':>8}  {'seen':16} result")
    failures = 0
    for index, (input_bit, output_bit) in enumerate(chains):
        sent = int("".join(record[2 * index] for record in reversed(records)), 2)
        received = int("".join(record[2 * index + 1] for record in reversed(records)), 2)
        found = observed_shift(sent, received, cycles)
        flops, inverted, latches, error = expected[output_bit]
        seen = "none" if found is None else f"{found[0]}{' inverted' if found[1] else ''}"
        if error is None and found == (flops, inverted):
            result = "PASS"
        else:
            failures += 1
            result = "FAIL " + (error or "output is not the input delayed by the flops")
        name = f"{input_bit} -> {output_bit}"
        if error is None:
            print(f"{name:28} {flops:>6} {latches:>7} {'yes' if inverted else 'no':>8}  {seen:16} {result}")
        else:
            print(f"{name:28} {'-':>6} {'-':>7} {'-':>8}  {seen:16} {result}")
    if on_chains != total:
        failures += 1
        print(f"FAIL {total - on_chains} scan flops lie on no complete chain")
    print(f"build {built - started:.0f} s, simulation {finished - built:.0f} s")

    if failures:
        print(f"SCAN SHIFT FAIL: {top.name}, {failures} failures")
        return 1
    print(f"SCAN SHIFT PASS: {top.name}, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
