#!/usr/bin/env python3
"""Generates the power table of the full-load, idle and quarter-load runs from their sign-off reports."""
import argparse
import json
import os
import re
import sys

RUNS = ("workload", "idle", "quarterload")
NAMES = {"workload": "full load", "idle": "idle", "quarterload": "quarter load"}
PASS_THROUGH = ("u_pass_", "pass_clock_")


class Missing(Exception):
    pass


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path}: {error}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") not in ("pass", "fail", "open"):
        raise Missing(f"{path} holds no power check that ran")
    figures = {name: entry.get("value") for name, entry in power.get("figures", {}).items()}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise Missing(f"{path} has no figure {name}")
    run = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if run is None:
        raise Missing(f"{path} has no total item in its power check")
    bench = re.search(r"on the run (\S+),", run)
    window = None
    for note in power.get("notes", []):
        window = window or re.match(r"activity is counted from (\S+) to (\S+) ns", note)
    if not bench or not window:
        raise Missing(f"{path}: no bench run or activity window in its power check")
    return figures, run, bench.group(1), (float(window.group(1)), float(window.group(2)))


def instance_power(path, cell_prefixes=(), name_prefixes=()):
    """Total power in mW of the rows of instances.tsv whose cell or instance name begins as given."""
    total = 0.0
    rows = 0
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
                raise Missing(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise Missing(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
                if fields[1].startswith(cell_prefixes) or fields[0].startswith(name_prefixes):
                    try:
                        total += float(fields[-1])
                    except ValueError:
                        raise Missing(f"{path}:{number}: power '{fields[-1]}' is not a number")
                    rows += 1
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    if rows == 0:
        raise Missing(f"{path} has no row for {cell_prefixes or name_prefixes}")
    return 1000.0 * total, rows


def bus_toggles(path, bus="east_in"):
    """Bits of a port bus in an activity file and their mean toggle rate in transitions a second."""
    rates = []
    pattern = re.compile(r'activity\(' + bus + r'\\\[\d+\\\]\)"?\s*\{(\S+)\s+(\S+)\}')
    try:
        with open(path) as handle:
            for line in handle:
                if bus in line:
                    match = pattern.search(line)
                    if not match:
                        raise Missing(f"{path}: unparsed activity line '{line.strip()[:80]}'")
                    rates.append(float(match.group(1)))
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")
    except ValueError:
        raise Missing(f"{path}: a toggle rate of {bus} is not a number")
    if not rates:
        raise Missing(f"{path} gives no activity for {bus}")
    return len(rates), sum(rates) / len(rates)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="folder of the full sign-off runs")
    parser.add_argument("--power", default="build/signoff-power", help="folder of make power-runs")
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--quarter-tiles", type=int, default=3)
    parser.add_argument("--full-runs", default="", help="names of the full-load runs, for the table")
    parser.add_argument("--load-runs", default="", help="name of the idle and quarter-load runs, for the table")
    args = parser.parse_args()

    folders = {}
    for level in ("msm_tile", "msm_top"):
        folders[level, "workload"] = os.path.join(args.signoff, level)
        for run in ("idle", "quarterload"):
            folders[level, run] = os.path.join(args.power, f"{level}-{run}")

    try:
        figures = {}
        activity = {}
        for key, folder in folders.items():
            figures[key], run, bench, window = read_report(os.path.join(folder, "report.json"))
            activity[key] = (bench, window, os.path.join(folder, "activity", "activity.tcl"))
            if not os.path.isfile(activity[key][2]):
                raise Missing(f"no activity file {activity[key][2]}")
            print(f"power_table: {key[0]} {key[1]}: {run} ({folder}/report.json)")
        for run in RUNS:
            if activity["msm_tile", run][:2] != activity["msm_top", run][:2]:
                raise Missing(f"the {run} runs of the two levels differ: {activity['msm_tile', run][:2]} and "
                              f"{activity['msm_top', run][:2]}")
        sram = {}
        passing = {}
        east = {}
        for run in RUNS:
            east[run] = bus_toggles(activity["msm_top", run][2])
            print(f"power_table: msm_top {run}: {east[run][0]} east_in bits at {east[run][1] / 1e6:.1f} M toggles a second")
        for run in RUNS:
            table = os.path.join(folders["msm_top", run], "power", "instances.tsv")
            sram[run], count = instance_power(table, cell_prefixes=("fakeram_",))
            passing[run], _ = instance_power(table, name_prefixes=PASS_THROUGH)
            print(f"power_table: msm_top {run}: {count} SRAM rows, {sram[run]:.3f} mW; pass-through {passing[run]:.3f} mW")
    except Missing as error:
        print(f"power_table: {error}")
        print("power_table: FAIL")
        sys.exit(1)

    def cells(level, run):
        entry = figures[level, run]
        return entry["power_mw"] - entry["macro_power_mw"] - entry["pad_power_mw"]

    # The top's macro power holds each tile at its own full-load run and each SRAM at its Liberty power
    # plus the limits' assumed power for IR; the tiles are taken out here.
    tile_full = cells("msm_tile", "workload")
    idle_tiles = args.tiles - args.quarter_tiles
    tiles = {
        "workload": args.tiles * tile_full,
        "idle": args.tiles * cells("msm_tile", "idle"),
        "quarterload": args.quarter_tiles * cells("msm_tile", "quarterload") + idle_tiles * cells("msm_tile", "idle"),
    }
    rows = []
    block = {}
    macros = {}
    for run in RUNS:
        top = cells("msm_top", run)
        block[run] = tiles[run] + top
        macros[run] = figures["msm_top", run]["macro_power_mw"] - args.tiles * tile_full
        assumed = macros[run] - sram[run]
        print(f"power_table: {run}: SRAMs {macros[run]:.3f} mW = Liberty {sram[run]:.3f} + {assumed:.3f} mW more")
    tile_runs = {
        "workload": f"{args.tiles} x {tile_full:.3f}",
        "idle": f"{args.tiles} x {cells('msm_tile', 'idle'):.3f}",
        "quarterload": f"{args.quarter_tiles} x {cells('msm_tile', 'quarterload'):.3f} + {idle_tiles} x "
                       f"{cells('msm_tile', 'idle'):.3f}",
    }
    for run in RUNS:
        bench, window, _ = activity["msm_top", run]
        files = [activity[level, run][2] for level in ("msm_tile", "msm_top")]
        if files[0].replace("msm_tile", "msm_top") == files[1]:
            where = f"``{files[0].replace('msm_tile', '<level>')}``"
        else:
            where = ", ".join(f"``{name}``" for name in files)
        bits, rate = east[run]
        moving = f"``east_in`` at {rate / 1e6:.0f} M toggles/s" if rate > 0 else "``east_in`` still"
        name = args.full_runs if run == "workload" else args.load_runs
        rows.append([f"{NAMES[run]}" + (f" ({name})" if name else ""),
                     f"``{bench}``, {window[0]:,.1f} to {window[1]:,.1f} ns, {moving}, {where}",
                     f"{tiles[run]:.2f} ({tile_runs[run]})", f"{cells('msm_top', run):.2f}", f"{passing[run]:.2f}",
                     f"{block[run]:.2f}", f"{100 * block[run] / block['workload']:.1f}%", f"{macros[run]:.2f}"])
        print(f"power_table: {run}: with the SRAMs {100 * (block[run] + macros[run]) / (block['workload'] + macros['workload']):.1f}% of full load")

    header = ["Run", "Activity", "Tiles (mW)", "Top's own cells (mW)", "Pass-through, in the top (mW)",
              "Both levels (mW)", "Share of full load", "SRAMs, estimate (mW)"]
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value}")


if __name__ == "__main__":
    main()
