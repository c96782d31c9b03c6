#!/usr/bin/env python3
"""Standard-cell power of the idle and quarter-load runs against the sustained workload."""
import argparse
import json
import sys

IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
RUNS = ("workload", "idle", "quarterload")


class Missing(Exception):
    pass


def figure(report, name, path):
    """A figure of the run, from the report's figures or its power check."""
    figures = dict(report.get("checks", {}).get("power", {}).get("figures", {}))
    figures.update(report.get("figures", {}))
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Missing(f"{path} has no figure {name}")
    return float(value)


def cell_power(path):
    """Power of the standard cells alone: the total without macros (SRAMs, hardened tiles) and pads."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path}: {error}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") not in ("pass", "fail", "open"):
        raise Missing(f"{path} holds no power check that ran")
    total = figure(report, "power_mw", path)
    macros = figure(report, "macro_power_mw", path)
    pads = figure(report, "pad_power_mw", path)
    return total - macros - pads, total, macros, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for level in ("top", "tile"):
        for run in RUNS:
            parser.add_argument(f"--{level}-{run}", required=True, metavar="REPORT_JSON")
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--quarter-tiles", type=int, default=3, help="tiles active in the quarter-load run")
    args = parser.parse_args()

    cells = {}
    failed = False
    for level in ("top", "tile"):
        for run in RUNS:
            path = getattr(args, f"{level}_{run}")
            try:
                own, total, macros, report = cell_power(path)
            except Missing as error:
                print(f"power_ratios: miss: {error}")
                failed = True
                continue
            cells[level, run] = own
            print(f"power_ratios: {level} {run}: {own:.3f} mW of standard cells "
                  f"({total:.3f} mW in all, {macros:.3f} mW of macros), {report.get('verdict', '?')} in {path}")
    if failed:
        print("power_ratios: FAIL, a figure is missing")
        sys.exit(1)

    # Block totals
    # The tile's runs follow tile 0, which is active in the quarter-load run. The other active tiles
    # count as tile 0, and the idle ones as a tile in the idle run.
    idle_tiles = args.tiles - args.quarter_tiles
    block = {
        "workload": cells["top", "workload"] + args.tiles * cells["tile", "workload"],
        "idle": cells["top", "idle"] + args.tiles * cells["tile", "idle"],
        "quarterload": cells["top", "quarterload"] + args.quarter_tiles * cells["tile", "quarterload"]
        + idle_tiles * cells["tile", "idle"],
    }
    for run in RUNS:
        print(f"power_ratios: block {run}: {block[run]:.3f} mW of standard cells")
    if block["workload"] <= 0:
        print("power_ratios: FAIL, the workload's power is not positive")
        sys.exit(1)

    misses = 0
    for run, limit in (("idle", IDLE_LIMIT), ("quarterload", QUARTER_LIMIT)):
        ratio = block[run] / block["workload"]
        verdict = "met" if ratio <= limit else "over"
        print(f"power_ratios: {run} is {100 * ratio:.1f}% of full load, limit {100 * limit:.0f}%, {verdict}")
        misses += ratio > limit
    if misses:
        print(f"power_ratios: FAIL, {misses} of 2 ratios over their limits")
        sys.exit(1)
    print("power_ratios: PASS")


if __name__ == "__main__":
    main()
