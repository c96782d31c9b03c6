#!/usr/bin/env python3
"""Merge a block's timing models, written at several input slews, into one Liberty view.

Each model comes from write_timing_model with one input transition on every data input, so the
files differ only in their constraint values. The merged view gives each setup and hold arc a
table over the constrained pin's transition, each input pin the max_transition from the limits
file, and each output pin the max_capacitance at which its own transition tables reach the
output slew limit.

With --shortest, each clock-to-output delay table is lowered by its output's spread between the
longest and the shortest path (a file of 'pin rise|fall shortest longest' arrivals in ps, timed
as the models are, without derates), so that the arc gives the shortest path, as hold at the
level above needs. A model's arc is otherwise the longest path.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"lib_tables: {message}")


def read_limits(path):
    limits = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2:
                fail(f"{path}:{number}: expected 'pin max_transition', got {line.strip()!r}")
            limits[fields[0]] = float(fields[1])
    return limits


def interpolate_load(loads, slews, limit):
    """Load at which a transition table reaches the limit, linear between its points and beyond
    its last two."""
    if slews[0] >= limit:
        return loads[0]
    for (load_a, slew_a), (load_b, slew_b) in zip(zip(loads, slews), zip(loads[1:], slews[1:])):
        if slew_b >= limit or load_b == loads[-1]:
            if slew_b <= slew_a:
                return None
            return load_a + (load_b - load_a) * (limit - slew_a) / (slew_b - slew_a)
    return None


def read_spreads(path):
    spreads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("rise", "fall"):
                fail(f"{path}:{number}: expected 'pin rise|fall shortest longest', got {line.strip()!r}")
            shortest, longest = float(fields[2]), float(fields[3])
            if shortest > longest:
                fail(f"{path}:{number}: shortest arrival after the longest")
            spreads[(fields[0], fields[1])] = longest - shortest
    return spreads


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slews", required=True, help="input slews of the models, ps, comma separated")
    parser.add_argument("--limits", required=True, help="file of 'pin max_transition' lines, ps")
    parser.add_argument("--output-slew-limit", type=float, required=True, help="ps")
    parser.add_argument("--shortest", help="file of 'pin rise|fall shortest longest' arrivals, ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+", help="one Liberty file a slew, in the order of --slews")
    args = parser.parse_args()

    slews = [float(value) for value in args.slews.split(",")]
    if len(slews) != len(args.models) or len(slews) < 2 or slews != sorted(set(slews)):
        fail("need one model for each of two or more rising slews")
    limits = read_limits(args.limits)
    texts = [open(path).read().splitlines() for path in args.models]
    if len({len(text) for text in texts}) != 1:
        fail("the models differ in length")
    spreads = read_spreads(args.shortest) if args.shortest else None
    table = None
    lowered = set()

    index = ", ".join(f"{slew:.1f}" for slew in slews)
    out = []
    pin = None
    direction = None
    timing_type = None
    constraint = None
    transitions = {}
    pin_line = None
    seen_inputs = set()
    arcs = 0
    for number, lines in enumerate(zip(*texts), 1):
        line = lines[0]
        stripped = line.strip()
        if any(other != line for other in lines[1:]):
            value = re.fullmatch(r'values\("([^"]*)"\);', stripped)
            if not (constraint and value) and not stripped.startswith("library ("):
                fail(f"line {number}: models differ outside a constraint value: {stripped!r}")
        table_match = re.fullmatch(r"cell_(rise|fall)\(\w+\) \{", stripped)
        if table_match:
            table = table_match.group(1)
        if spreads is not None and timing_type == "rising_edge" and table and stripped.startswith("values("):
            if (pin, table) not in spreads:
                fail(f"pin {pin}: no {table} arrivals in {args.shortest}")
            values = [value - spreads[(pin, table)] for value in numbers(stripped[7:-2])]
            line = line[: len(line) - len(line.lstrip())] + 'values("' + ",".join(f"{value:.5f}" for value in values) + '");'
            stripped = line.strip()
            lowered.add((pin, table))
            table = None
        pin_match = re.fullmatch(r'pin\("?([^"\)]+)"?\) \{', stripped)
        if stripped.startswith("bus("):
            pin = None
            direction = None
            transitions = {}
        elif pin_match:
            pin = pin_match.group(1)
            direction = None
            timing_type = None
            table = None
            transitions = {}
            pin_line = len(out)
        elif stripped.startswith("direction :"):
            direction = stripped.split(":")[1].strip(" ;")
            if direction == "input" and pin in limits:
                out.append(line)
                out.append(line[: len(line) - len(line.lstrip())] + f"max_transition : {limits[pin]:.1f};")
                seen_inputs.add(pin)
                continue
        elif stripped.startswith("timing_type :"):
            timing_type = stripped.split(":")[1].strip(" ;")
        elif re.fullmatch(r"(rise|fall)_constraint\(scalar\) \{", stripped):
            if timing_type not in ("setup_rising", "hold_rising"):
                fail(f"line {number}: constraint of unexpected type {timing_type}")
            constraint = stripped.split("_")[0]
            out.append(line.replace("(scalar)", "(constraint_slew)"))
            continue
        elif constraint and stripped.startswith("values("):
            indent = line[: len(line) - len(line.lstrip())]
            values = [numbers(other.strip()[7:-2])[0] for other in lines]
            out.append(f'{indent}index_1("{index}");')
            out.append(indent + 'values("' + ", ".join(f"{value:.5f}" for value in values) + '");')
            constraint = None
            arcs += 1
            continue
        elif re.fullmatch(r"(rise|fall)_transition\(\w+\) \{", stripped):
            transitions["pending"] = stripped.split("_")[0]
        elif "pending" in transitions and stripped.startswith("index_1("):
            transitions["loads"] = numbers(stripped[8:-2])
        elif "pending" in transitions and stripped.startswith("values("):
            transitions[transitions.pop("pending")] = numbers(stripped[7:-2])
        elif stripped == "}" and pin is not None and direction == "output" and "rise" in transitions \
                and "fall" in transitions and len(line) - len(line.lstrip()) == 4:
            loads = transitions["loads"]
            worst = [max(rise, fall) for rise, fall in zip(transitions["rise"], transitions["fall"])]
            load = interpolate_load(loads, worst, args.output_slew_limit)
            if load is None:
                fail(f"pin {pin}: transition does not rise with the load")
            indent = out[pin_line + 1][: len(out[pin_line + 1]) - len(out[pin_line + 1].lstrip())]
            out.insert(pin_line + 2, f"{indent}max_capacitance : {load:.3f};")
            transitions = {}
        if stripped.startswith("library ("):
            line = texts[0][number - 1]
        out.append(line)

    missing = set(limits) - seen_inputs
    if missing:
        fail(f"{len(missing)} pins of the limits file are not inputs of the model: {sorted(missing)[:5]}")
    if arcs == 0:
        fail("no constraint arcs found")
    if spreads is not None and set(spreads) != lowered:
        fail(f"{len(set(spreads) ^ lowered)} outputs differ between the arrivals file and the model's arcs")

    # template of the constraint tables, after the last one of the model
    last = max(i for i, line in enumerate(out) if line.strip().startswith("lu_table_template("))
    end = next(i for i in range(last, len(out)) if out[i].strip() == "}")
    out[end + 1:end + 1] = [
        "  lu_table_template(constraint_slew) {",
        "    variable_1 : constrained_pin_transition;",
        f'    index_1("{index}");',
        "  }",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"lib_tables: {args.out}: {arcs} constraint tables over {len(slews)} slews, "
          f"{len(seen_inputs)} input limits"
          + (f", {len(lowered)} clock-to-output delay tables lowered to the shortest path" if spreads else ""))


if __name__ == "__main__":
    main()
