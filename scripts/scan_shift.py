#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist, with its blocks' netlists, in Verilator."""
import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

import numpy

BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


# Netlist reader
# Reads the gate-level subset that Yosys and OpenROAD write: ports, wires, assigns and instances
# with named connections. Every net is kept bit by bit.
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xXzZ" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                words = tokens(handle.read())
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        position = 0
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            module, position = read_module(words, position + 1)
            modules[module.name] = module
    return modules


def read_module(words, position):
    module = Module(words[position].lstrip("\\"))
    end = words.index(";", position)
    position = end + 1
    while words[position] != "endmodule":
        statement = []
        while words[position] != ";":
            statement.append(words[position])
            position += 1
        position += 1
        if statement:
            read_statement(module, statement)
    return module, position + 1


def read_statement(module, statement):
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire", "reg"):
        rest = statement[1:]
        span = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            span = (msb, lsb)
            rest = rest[close + 1:]
        for name in (word for word in rest if word != ","):
            if span:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                module.ports.append(name)
                module.direction[name] = keyword
        return
    if keyword == "assign":
        equals = statement.index("=")
        module.assigns.append((statement[1:equals], statement[equals + 1:]))
        return
    if keyword in ("parameter", "localparam", "supply0", "supply1", "tri", "timescale"):
        return
    master, name = statement[0], statement[1]
    if len(statement) < 3 or statement[2] != "(":
        raise NetlistError(f"unread statement in {module.name}: {' '.join(statement[:8])}")
    connections = {}
    index = 3
    while index < len(statement):
        if statement[index] == ".":
            pin = statement[index + 1]
            depth = 0
            start = index + 2
            index = start
            while True:
                if statement[index] == "(":
                    depth += 1
                elif statement[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            connections[pin] = statement[start + 1:index]
        index += 1
    module.instances.append((master, name.lstrip("\\") if name.startswith("\\") else name, connections))


def expression_bits(module, words):
    """Bits of an expression, most significant first."""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if "'" in word:
            bits.extend(constant_bits(word))
            index += 1
            continue
        name = word
        if index + 1 < len(words) and words[index + 1] == "[":
            if words[index + 3] == ":":
                msb, lsb = int(words[index + 2]), int(words[index + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                index += 6
            else:
                bits.append(f"{name}[{words[index + 2]}]")
                index += 4
            continue
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            bits.append(name)
        index += 1
    return bits


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [port]


def pin_bits(inner, pin, width):
    """Bits of an instance pin: a module's port, or a cell's pin, which is a bus from width - 1 down to 0."""
    if inner:
        return port_bits(inner, pin)
    return [pin] if width == 1 else [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]


# Connectivity
class Graph:
    """Loads and drivers of every bit net of one module, with assigns merged."""

    def __init__(self, module, modules):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(expression_bits(module, left), expression_bits(module, right)):
                self.alias[self.find(a)] = self.find(b)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.connection = {}
        for master, name, connections in module.instances:
            inner = modules.get(master)
            for pin, words in connections.items():
                bits = expression_bits(module, words)
                pins = pin_bits(inner, pin, len(bits))
                if len(pins) != len(bits):
                    raise NetlistError(f"{name}.{pin} joins {len(bits)} bits to {len(pins)}")
                output = self.is_output(master, pin, inner)
                for pin_bit, net in zip(pins, bits):
                    net = self.find(net)
                    self.connection[(name, pin_bit)] = net
                    if output:
                        self.drivers[net] = (master, name, pin_bit)
                    else:
                        self.loads[net].append((master, name, pin_bit))

    @staticmethod
    def is_output(master, pin, inner):
        if inner:
            return inner.direction.get(pin) == "output"
        return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN") or pin.startswith("rd_out")

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def chain_elements(graph, net, end_port, modules, seen, parity=0):
    """Chain elements reached from a net through buffers and inverters: (kind, master, name, pin, parity)."""
    found = []
    if net == graph.find(end_port):
        found.append(("port", None, None, None, parity))
    for master, name, pin in graph.loads[net]:
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", master, name, pin, parity))
        elif master in modules and re.fullmatch(r"scan_in\[\d+\]", pin):
            found.append(("block", master, name, pin, parity))
        elif (BUFFERS.match(master) or INVERTERS.match(master)) and pin == "A" and name not in seen:
            seen.add(name)
            output = graph.connection.get((name, "Y"))
            if output is not None:
                inverted = parity ^ (1 if INVERTERS.match(master) else 0)
                found.extend(chain_elements(graph, output, end_port, modules, seen, inverted))
    return found


def clock_port(graph, net):
    """The module port that clocks a net, through clock gates, buffers and inverters."""
    for _ in range(200):
        if net in graph.module.direction:
            return net
        if "[" in net and net.split("[")[0] in graph.module.direction:
            return net
        driver = graph.drivers.get(net)
        if driver is None:
            return None
        master, name, pin = driver
        source = "CLK" if pin == "GCLK" else "A"
        net = graph.connection.get((name, source))
        if net is None:
            return None
    return None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.graphs = {}
        self.chains = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.modules)
        return self.graphs[name]

    def flops(self, name):
        count = 0
        for master, _, _ in self.modules[name].instances:
            if SCAN_FLOP.match(master):
                count += 1
            elif master in self.modules:
                count += self.flops(master)
        return count

    def chain(self, name, index):
        """Length, inversions and clock ports of one chain: (flops, parity, clocks, faults)."""
        key = (name, index)
        if key in self.chains:
            return self.chains[key]
        graph = self.graph(name)
        net = graph.find(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        length = 0
        parity = 0
        clocks = set()
        faults = []
        visited = set()
        while True:
            found = chain_elements(graph, net, end, self.modules, set())
            if not found:
                faults.append(f"chain {index} of {name} breaks after {length} flops")
                break
            if len(found) > 1:
                names = ", ".join(str(element[2] or end) for element in found[:4])
                faults.append(f"chain {index} of {name} forks after {length} flops into {names}")
                break
            kind, master, element, pin, inverted = found[0]
            parity ^= inverted
            if kind == "port":
                break
            if (element, pin) in visited:
                faults.append(f"chain {index} of {name} meets {element} twice")
                break
            visited.add((element, pin))
            if kind == "flop":
                parity ^= 1
                length += 1
                clocks.add(clock_port(graph, graph.connection.get((element, "CLK"))))
                net = graph.connection.get((element, "QN"))
            else:
                inner = int(re.search(r"\d+", pin).group())
                inner_length, inner_parity, inner_clocks, inner_faults = self.chain(master, inner)
                faults.extend(inner_faults)
                length += inner_length
                parity ^= inner_parity
                for port in inner_clocks:
                    outer = graph.connection.get((element, port)) if port else None
                    clocks.add(clock_port(graph, outer) if outer else None)
                net = graph.connection.get((element, f"scan_out[{inner}]"))
            if net is None:
                faults.append(f"chain {index} of {name} has an open output after {length} flops")
                break
        self.chains[key] = (length, parity, clocks, faults)
        return self.chains[key]


# Simulation
BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{top_bit}:0] scan_in = '0;
  wire [{top_bit}:0] scan_out;
  reg [{top_bit}:0] pattern [0:{last}];
  integer cycle;

  {top} dut (
{connections}
  );

  initial begin
    $readmemb("{pattern}", pattern);
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #2;
      $display("S %b", scan_out);
      #3 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def write_bench(folder, top, module, clocks, chains, cycles, seed):
    random.seed(seed)
    pattern = [[random.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
    pattern_file = os.path.join(folder, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    lines = []
    for port in module.ports:
        width = len(port_bits(module, port))
        if port in clocks:
            value = "clock"
        elif port == "scan_en":
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif module.direction[port] == "input":
            value = f"{width}'b0"
        else:
            value = ""
        lines.append(f"    .{port}({value})")
    bench = BENCH.format(top_bit=chains - 1, last=cycles - 1, top=top, pattern=os.path.abspath(pattern_file),
                         connections=",\n".join(lines))
    bench_file = os.path.join(folder, "scan_shift_tb.v")
    with open(bench_file, "w") as handle:
        handle.write(bench)
    return bench_file, pattern


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then its blocks' netlists")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True, help="folder for the bench and the logs")
    parser.add_argument("--chains", type=int, help="chains expected, default the width of scan_in")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--extra", type=int, default=256, help="pattern bits checked beyond the longest chain")
    args = parser.parse_args()
    start = time.time()

    for path in args.netlists + args.models:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.out, exist_ok=True)
    try:
        modules = read_netlists(args.netlists[:1])
        top = next(iter(modules))
        modules.update(read_netlists(args.netlists[1:]))
        tracer = Tracer(modules)
        module = modules[top]
        if "scan_in" not in module.direction or "scan_out" not in module.direction:
            fail(f"{top} has no scan_in or scan_out port")
        chains = len(port_bits(module, "scan_in"))
        if args.chains and chains != args.chains:
            fail(f"{top} has {chains} chains, expected {args.chains}")
        traced = [tracer.chain(top, index) for index in range(chains)]
        total = tracer.flops(top)
    except (NetlistError, ValueError, IndexError, KeyError) as error:
        fail(f"netlist not read: {error!r}")

    # Structure of each chain
    faults = []
    clocks = set()
    for index, (length, parity, chain_clocks, chain_faults) in enumerate(traced):
        faults.extend(chain_faults)
        clocks |= {clock for clock in chain_clocks if clock}
        names = ", ".join(sorted(str(clock) for clock in chain_clocks))
        print(f"scan_shift: chain {index}: {length} flops, {'inverting' if parity else 'not inverting'}, "
              f"clock {names}")
        if len(chain_clocks) != 1 or None in chain_clocks:
            faults.append(f"chain {index} is clocked by {{{names}}}, not by one clock port")
    chained = sum(length for length, _, _, _ in traced)
    print(f"scan_shift: {chained} of {total} scan flops on {chains} chains of {top}")
    if chained != total:
        faults.append(f"{total - chained} scan flops of {top} are on no chain")
    if not clocks:
        faults.append("no clock port found behind the chains")

    # Shift
    longest = max(length for length, _, _, _ in traced)
    cycles = longest + args.extra
    bench, pattern = write_bench(args.out, top, module, clocks, chains, cycles, args.seed)
    # Each block is built once as a hierarchical block, which takes minutes where a flat build of
    # the top with twelve tiles took more than half an hour.
    blocks = sorted({master for master, _, _ in module.instances if master in modules})
    hierarchy = []
    if blocks:
        config = os.path.join(args.out, "blocks.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            for block in blocks:
                handle.write(f'hier_block -module "{block}"\n')
        hierarchy = ["--hierarchical", config]
    build_log = os.path.join(args.out, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(args.threads),
               "--top-module", "scan_shift_tb", "-Mdir", os.path.join(args.out, "obj"),
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "--output-split", "20000",
               bench] + hierarchy + args.models + args.netlists
    with open(build_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"Verilator did not build the netlists, see {build_log}")
    built = time.time()
    run_log = os.path.join(args.out, "run.log")
    with open(run_log, "w") as log:
        result = subprocess.run([os.path.join(args.out, "obj", "Vscan_shift_tb")], stdout=log,
                                stderr=subprocess.STDOUT)
    with open(run_log) as log:
        samples = [line.split()[1] for line in log if line.startswith("S ")]
    if result.returncode or len(samples) != cycles:
        fail(f"the shift ran {len(samples)} of {cycles} cycles (exit {result.returncode}), see {run_log}")

    # The shift length is measured from the data alone: the delay at which the last bits out equal
    # the bits in. It must equal the length traced in the netlist.
    window = args.extra
    for index, (length, parity, _, _) in enumerate(traced):
        column = numpy.array([sample[chains - 1 - index] == "1" for sample in samples], dtype=bool)
        known = all(sample[chains - 1 - index] in "01" for sample in samples)
        sent = numpy.array([row[index] for row in pattern], dtype=bool)
        tail = column[cycles - window:]
        measured = None
        for delay in range(0, cycles - window + 1):
            shifted = sent[cycles - window - delay:cycles - delay]
            for inverted in (0, 1):
                if numpy.array_equal(tail, shifted ^ bool(inverted)):
                    measured = (delay, inverted)
                    break
            if measured:
                break
        expected = sent[:cycles - length] ^ bool(parity)
        wrong = int(numpy.count_nonzero(column[length:] != expected))
        found = f"{measured[0]} cycles, {'inverted' if measured[1] else 'not inverted'}" if measured else "no delay"
        print(f"scan_shift: chain {index}: {cycles - length} bits checked after {length} cycles, {wrong} wrong; "
              f"the data show {found}")
        if not known:
            faults.append(f"chain {index}: scan_out[{index}] is unknown")
        if wrong:
            faults.append(f"chain {index}: {wrong} of {cycles - length} bits wrong at scan_out[{index}]")
        if measured != (length, parity):
            faults.append(f"chain {index}: the data show {found}, the netlist {length} flops")

    print(f"scan_shift: {cycles} shift cycles, {time.time() - start:.0f} s in all, {time.time() - built:.0f} s of shift")
    if faults:
        for fault in faults[:40]:
            print(f"scan_shift: miss: {fault}")
        print(f"scan_shift: FAIL, {len(faults)} misses")
        sys.exit(1)
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
