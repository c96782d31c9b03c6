#!/usr/bin/env python3
"""Hand-off views of one level from its final layout, with a manifest of their SHA-256 sums."""
import argparse
import hashlib
import os
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# The top's final stage extracts once and the tile's copies its one extraction to each corner,
# because the platform has a single set of extraction rules.
SPEF = {"msm_tile": "{level}_{corner}.spef", "msm_top": "{level}.spef"}

NOTES = {
    "msm_tile": [
        "The three SPEF files hold the same parasitics, because the platform has one set of\n"
        "extraction rules.",
    ],
    "msm_top": [
        "The Liberty and LEF views of msm_top rest on the typical-only view of the SRAM\n"
        "(fakeram_256x64), which every corner reads, so their figures are estimates. The SRAM\n"
        "cells are empty in the GDS.",
        "The three SPEF files hold the same parasitics, because the platform has one set of\n"
        "extraction rules. They cover the top's own nets, and each tile's nets are in\n"
        "msm_tile's SPEF.",
    ],
}
SDC_NOTE = (
    "Both SDC files are the modes' constraints as read on the final layout with its\n"
    "parasitics at SS, so the clocks are propagated and the port delays count from the\n"
    "mean clock arrival at the registers."
)


def sources(level):
    """Each hand-off file and the build file that it comes from."""
    folder = f"build/{level}"
    views = {
        f"{level}.gds": f"{folder}/{level}.gds",
        f"{level}.lef": f"{folder}/{level}.lef",
        f"{level}.v": f"{folder}/{level}.v",
    }
    for corner in CORNERS:
        views[f"{level}_{corner}.lib"] = f"{folder}/{level}_{corner}.lib"
    for corner in CORNERS:
        views[f"{level}_{corner}.spef"] = f"{folder}/" + SPEF[level].format(level=level, corner=corner)
    return views


def sha256(paths):
    digest = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(SPEF))
    parser.add_argument("--out", required=True, help="hand-off folder of the level")
    parser.add_argument("--stamp", required=True, help="stamp of the stage that wrote the views")
    parser.add_argument("--stamp-inputs", nargs="+", required=True,
                        help="the routed inputs that the views' stage hashes, in its order")
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()
    level = arguments.level
    label = f"handoff: {level}"

    # A failed run leaves no folder behind, so an earlier one cannot pass for it.
    out = arguments.out
    shutil.rmtree(out, ignore_errors=True)
    for mode in MODES:
        if os.path.exists(f"{out}.{mode}_sdc.log"):
            os.remove(f"{out}.{mode}_sdc.log")

    # Inputs
    views = sources(level)
    constraints = {mode: f"constraints/{level}.{mode}.sdc" for mode in MODES}
    needed = [arguments.stamp, *arguments.stamp_inputs, *views.values(), *constraints.values(),
              f"build/{level}/final.odb"]
    missing = sorted({path for path in needed if not os.path.isfile(path)})
    for path in missing:
        print(f"{label}: missing {path}")
    if missing:
        print(f"{label}: FAIL, {len(missing)} inputs missing")
        return 1

    # The views must have been written from the final layout as it stands.
    with open(arguments.stamp) as handle:
        stamp = handle.read().strip()
    if stamp != sha256(arguments.stamp_inputs):
        print(f"{label}: FAIL, {arguments.stamp} does not match the final layout's inputs, "
              "so the views are not from the final layout as it stands")
        return 1

    os.makedirs(out)

    # SDC of each mode
    # The flow writes no shift-mode SDC. The functional one is written here as well, because the
    # top's views session leaves its ideal input edges (set_input_transition 0) in msm_top.sdc.
    for mode in MODES:
        name = f"{level}.{mode}.sdc"
        log = f"{out}.{mode}_sdc.log"
        environment = dict(os.environ, LEVEL=level, MODE=mode, OUT=os.path.join(out, name),
                           SPEF=views[f"{level}_SS.spef"])
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-threads", arguments.threads, "-exit",
                                     "scripts/handoff_sdc.tcl"],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT)
        written = os.path.join(out, name)
        if result.returncode != 0 or not os.path.isfile(written) or os.path.getsize(written) == 0:
            print(f"{label}: FAIL, the {mode} SDC was not written (exit {result.returncode}), see {log}")
            shutil.rmtree(out)
            return 1

    # Copies
    for name, source in views.items():
        shutil.copyfile(source, os.path.join(out, name))
    for mode in MODES:
        views[f"{level}.{mode}.sdc"] = f"{constraints[mode]}, read on the final layout at SS"

    lines = [f"{level} hand-off views from its final layout"]
    for paragraph in [*NOTES[level], SDC_NOTE, "Each file and where it comes from:"]:
        lines += ["", paragraph]
    lines.append("")
    width = max(len(name) for name in views)
    for name in sorted(views):
        lines.append(f"  {name:<{width}}  {views[name]}")
    with open(os.path.join(out, "README"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Manifest in sha256sum's format
    names = sorted([*views, "README"])
    with open(os.path.join(out, "manifest.sha256"), "w") as handle:
        for name in names:
            handle.write(f"{sha256([os.path.join(out, name)])}  {name}\n")
    print(f"{label}: {len(names)} files in {out}, listed in {out}/manifest.sha256")
    return 0


if __name__ == "__main__":
    sys.exit(main())
