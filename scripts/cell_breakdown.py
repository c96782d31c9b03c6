#!/usr/bin/env python3
"""Generates the cell breakdown table of both levels from their final netlists."""
import argparse
import gzip
import glob
import os
import re
import sys
from collections import Counter, defaultdict

STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])*;")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
CONNECTION = re.compile(r"\s*\.([A-Za-z_]\w*)\s*\(\s*(\{(?:\\\S+\s|[^{}\\])*\}|\\\S+\s|[^(){}\\]*?)\s*\)\s*(,|$)", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b")
MODULE = re.compile(r"\s*module\s+(\w+)\s*\(")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+\s|[\w\[\]:]+)\s*=\s*(\\\S+\s|[\w\[\]:']+)\s*$", re.S)

LIBRARY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
LIBRARY_FLAVORS = ("RVT", "LVT", "SLVT")
MACROS = ("msm_tile", "fakeram_256x64")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CLOCK_SINKS = {"CLK", "clk"}

# Instance names given by the tools and the flow
PORT_BUFFERS = ("input", "output")
HOLD_CELLS = ("hold", "eco_hold_")
REPAIR_BUFFERS = ("place", "wire", "load_slew", "max_length", "max_cap", "rebuffer", "split")
CLONES = ("clone",)


class Unparsed(Exception):
    pass


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def read_library(platform):
    """Pin directions and one-input functions of the kit's cells, from the TT Liberty."""
    cells = {}
    paths = []
    for group in LIBRARY_GROUPS:
        for flavor in LIBRARY_FLAVORS:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*")))
            if not found:
                raise Unparsed(f"no TT Liberty of {group} {flavor} under {platform}/lib/NLDM")
            paths.append(found[0])
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                if function:
                    functions[pin.group(1)] = function.group(1).replace(" ", "")
            gate = bool(re.search(r"\bclock_gating_integrated_cell\b", body))
            sequential = bool(re.search(r"\b(ff|latch)\s*\(", body)) and not gate
            cells[name] = {"pins": pins, "functions": functions, "sequential": sequential, "gate": gate}
    return cells


def one_input(cell):
    """'buffer' or 'inverter' for a cell with one input and a plain function of it, else None."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["sequential"] or cell["gate"]:
        return None
    function = cell["functions"].get(outputs[0], "")
    if function in (inputs[0], f"({inputs[0]})"):
        return "buffer"
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
        return "inverter"
    return None


def parse_netlist(path):
    """Instances of the netlist's modules: {module: [(cell, name, {pin: net})]}; every statement must parse."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error}")
    modules = {}
    current = None
    position = 0
    for match in STATEMENT.finditer(text):
        gap = text[position:match.start()]
        position = match.end()
        statement = match.group(0)[:-1]
        start = match.start() + len(statement) - len(statement.lstrip())
        words = gap.split()
        while words and words[0] == "endmodule":
            if current is None:
                raise Unparsed(f"{path}:{line_of(text, start)}: endmodule outside a module")
            current = None
            words.pop(0)
        if words:
            raise Unparsed(f"{path}:{line_of(text, start)}: unparsed text '{' '.join(words)[:60]}'")
        module = MODULE.match(statement)
        if module:
            current = module.group(1)
            modules[current] = []
            continue
        if current is None:
            raise Unparsed(f"{path}:{line_of(text, start)}: statement outside a module")
        if DECLARATION.match(statement) or ASSIGN.match(statement):
            continue
        instance = INSTANCE.fullmatch(statement)
        if not instance:
            raise Unparsed(f"{path}:{line_of(text, start)}: unparsed statement '{statement.strip()[:80]}'")
        cell, name, body = instance.groups()
        connections = {}
        at = 0
        for connection in CONNECTION.finditer(body):
            if connection.start() != at:
                break
            at = connection.end()
            connections[connection.group(1)] = connection.group(2).strip()
        if body[at:].strip():
            raise Unparsed(f"{path}:{line_of(text, start)}: unparsed connection in {name}: '{body[at:].strip()[:60]}'")
        modules[current].append((cell, name.lstrip("\\").strip(), connections))
    tail = text[position:].split()
    while tail and tail[0] == "endmodule":
        current = None
        tail.pop(0)
    if tail or current is not None:
        raise Unparsed(f"{path}: the file ends inside a module or with unparsed text")
    return modules


def physical_cells(path):
    """Cells of the layout that the netlist leaves out (taps, fill, decaps), and the DEF's component count."""
    physical = Counter()
    declared = None
    listed = 0
    inside = False
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not inside:
                    match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                    if match:
                        declared = int(match.group(1))
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    listed += 1
                    master = match.group(2)
                    if master.startswith(PHYSICAL):
                        physical[re.sub(r"_ASAP7.*", "", master)] += 1
                elif not re.match(r"\s*\+", line):
                    raise Unparsed(f"{path}:{number}: unparsed component line '{line.strip()[:60]}'")
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error}")
    if declared is None or listed != declared:
        raise Unparsed(f"{path}: {listed} components listed, {declared} declared")
    return physical, declared


def unit_of(name):
    """The RTL instance that a cell's name begins with, generate indices dropped (g_col[2] is g_col)."""
    if "." not in name:
        return "(level)"
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


def classify(level, instances, library):
    """Counts of one level's cells by class, flops and gates by unit, macros apart."""
    drivers = {}
    for index, (cell, name, connections) in enumerate(instances):
        if cell in MACROS:
            continue
        if cell not in library:
            raise Unparsed(f"{level}: {name} is a {cell}, which is neither a kit cell nor a macro")
        for pin, net in connections.items():
            direction = library[cell]["pins"].get(pin)
            if direction is None:
                raise Unparsed(f"{level}: {name} ({cell}) has no pin {pin} in Liberty")
            if direction == "output" and net:
                drivers[net] = index

    # Clock network, traced back from every clock pin through buffers and inverters
    clock = set()
    pending = []
    for cell, name, connections in instances:
        for pin, net in connections.items():
            if pin in CLOCK_SINKS and net:
                pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        index = drivers.get(net)
        if index is None:
            continue
        cell, name, connections = instances[index]
        if library[cell]["gate"]:
            continue
        if one_input(library[cell]) is None:
            raise Unparsed(f"{level}: clock net {net} is driven by {name} ({cell}), not a buffer, inverter or gate")
        clock.add(index)
        for pin, input_net in connections.items():
            if library[cell]["pins"][pin] == "input":
                pending.append(input_net)

    counts = Counter()
    flops = Counter()
    registers = defaultdict(Counter)
    gates = Counter()
    macros = Counter()
    for index, (cell, name, connections) in enumerate(instances):
        if cell in MACROS:
            macros[cell] += 1
            continue
        info = library[cell]
        kind = one_input(info)
        if info["sequential"]:
            flops[unit_of(name)] += 1
            registers[unit_of(name)][re.sub(r"\[\d+\]", "", name.split("$")[0])] += 1
        elif info["gate"]:
            gates[unit_of(name)] += 1
        elif index in clock:
            counts["clock tree"] += 1
        elif name.startswith(HOLD_CELLS) or cell.startswith("HB"):
            counts["hold"] += 1
        elif name.startswith(PORT_BUFFERS) and kind:
            counts["port buffers"] += 1
        elif name.startswith(REPAIR_BUFFERS) and kind:
            counts["repair buffers"] += 1
        elif name.startswith(CLONES):
            counts["cloned logic"] += 1
        elif re.fullmatch(r"_\d+_", name):
            if cell.startswith("TIE"):
                counts["ties"] += 1
            elif kind:
                counts[f"logic {kind}s"] += 1
            else:
                counts["logic gates"] += 1
        else:
            raise Unparsed(f"{level}: no class for {name} ({cell})")
    return counts, flops, gates, macros, registers


def rst_table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for value in row[1:]:
            lines.append(f"     - {value}")
    return "\n".join(lines)


def number(value):
    return f"{value:,}" if value else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default="build/msm_tile/final.v")
    parser.add_argument("--top", default="build/msm_top/final.v")
    parser.add_argument("--tile-def", default="build/msm_tile/final.def")
    parser.add_argument("--top-def", default="build/msm_top/final.def")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    try:
        library = read_library(args.platform)
        levels = {}
        physical = {}
        for level, path, layout in (("msm_tile", args.tile, args.tile_def), ("msm_top", args.top, args.top_def)):
            modules = parse_netlist(path)
            if level not in modules:
                raise Unparsed(f"{path} has no module {level}")
            levels[level] = classify(level, modules[level], library)
            physical[level], components = physical_cells(layout)
            netlist = len(modules[level])
            if netlist + sum(physical[level].values()) != components:
                raise Unparsed(f"{layout}: {components} components, but the netlist has {netlist} instances "
                               f"and the layout {sum(physical[level].values())} taps and fill")
    except Unparsed as error:
        print(f"cell_breakdown: {error}")
        print("cell_breakdown: FAIL")
        sys.exit(1)

    tiles = levels["msm_top"][3]["msm_tile"]
    if tiles == 0:
        print("cell_breakdown: the top holds no msm_tile")
        print("cell_breakdown: FAIL")
        sys.exit(1)

    # Cells by class, then flops by unit
    classes = {
        "flops": lambda level: sum(levels[level][1].values()),
        "clock gates": lambda level: sum(levels[level][2].values()),
        "combinational logic from synthesis": lambda level: sum(
            levels[level][0][name] for name in ("logic gates", "logic inverters", "logic buffers")),
        "tie cells": lambda level: levels[level][0]["ties"],
        "logic cloned by timing repair": lambda level: levels[level][0]["cloned logic"],
        "clock tree buffers and inverters": lambda level: levels[level][0]["clock tree"],
        "hold cells": lambda level: levels[level][0]["hold"],
        "port buffers": lambda level: levels[level][0]["port buffers"],
        "repair buffers and repeaters": lambda level: levels[level][0]["repair buffers"],
    }
    known = {"logic gates", "logic inverters", "logic buffers", "ties", "cloned logic", "clock tree", "hold",
             "port buffers", "repair buffers"}
    totals = {}
    for level, (counts, flops, gates, macros, registers) in levels.items():
        extra = set(counts) - known
        if extra:
            print(f"cell_breakdown: classes without a row: {sorted(extra)}")
            print("cell_breakdown: FAIL")
            sys.exit(1)
        totals[level] = sum(counts.values()) + sum(flops.values()) + sum(gates.values())
        if sum(rule(level) for rule in classes.values()) != totals[level]:
            print(f"cell_breakdown: the rows of {level} do not add up to its {totals[level]} cells")
            print("cell_breakdown: FAIL")
            sys.exit(1)
        print(f"cell_breakdown: {level}: {totals[level]} cells, {sum(flops.values())} flops, "
              f"{sum(gates.values())} clock gates, macros {dict(macros)}")

    rows = []
    for name, rule in classes.items():
        tile = rule("msm_tile")
        top = rule("msm_top")
        rows.append([name, number(tile), number(tiles * tile), number(top), number(tiles * tile + top)])
    tile = totals["msm_tile"]
    top = totals["msm_top"]
    rows.append(["**placed cells**", f"**{number(tile)}**", f"**{number(tiles * tile)}**", f"**{number(top)}**",
                 f"**{number(tiles * tile + top)}**"])
    for name in sorted(set(physical["msm_tile"]) | set(physical["msm_top"])):
        tile = physical["msm_tile"][name]
        top = physical["msm_top"][name]
        rows.append([f"``{name}`` (not counted)", number(tile), number(tiles * tile), number(top),
                     number(tiles * tile + top)])
    print()
    print(rst_table(rows, ["Cells", "``msm_tile``", f"{tiles} tiles", "``msm_top`` own", "Both levels"]))

    rows = []
    for level in ("msm_tile", "msm_top"):
        flops = levels[level][1]
        registers = levels[level][4]
        for unit in sorted(flops, key=lambda u: (-flops[u], u)):
            largest, size = max(registers[unit].items(), key=lambda item: (item[1], item[0]))
            rows.append([f"``{level}``", f"``{unit}``", number(flops[unit]), f"``{largest}`` ({number(size)})"])
    print()
    print(rst_table(rows, ["Level", "Unit", "Flops", "Largest register group (flops)"]))
    print()
    print(f"cell_breakdown: {tiles} tiles x {totals['msm_tile']} + {totals['msm_top']} = "
          f"{tiles * totals['msm_tile'] + totals['msm_top']} placed cells over both levels")


if __name__ == "__main__":
    main()
