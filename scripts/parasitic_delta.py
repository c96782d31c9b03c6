#!/usr/bin/env python3
"""Compare the per-net and per-endpoint tables of parasitic_delta.tcl: estimate against an extracted run.

usage: OUT=folder parasitic_delta.py ESTIMATE_TAG EXTRACTED_TAG   (reads TAG_nets.csv, TAG_setup_SS.csv, TAG_hold_FF.csv)
Writes TAG-pair tables (compare_<ext>_nets.csv, ..._hold_FF.csv, ..._setup_SS.csv) and prints the summary.
"""
import os
import re
import sys

import numpy as np
import pandas as pd

FOLDER = os.environ["OUT"]
LIMIT = 320.0
LENGTHS = {"estimate": "groute", "final": "final", "route": "route"}
PCT = [50, 90, 99, 99.9]


def vt_free(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", str(cell))


def pct_row(values):
    values = np.asarray(values, dtype=float)
    values = values[~np.isnan(values)]
    if not len(values):
        return "n=0"
    parts = [f"n={len(values)}", f"min={values.min():.3f}"]
    parts += [f"p{p:g}={np.percentile(values, p):.3f}" for p in PCT]
    parts.append(f"max={values.max():.3f}")
    return " ".join(parts)


def low_row(values):
    """Percentiles from the low side (losses are negative)."""
    values = np.asarray(values, dtype=float)
    values = values[~np.isnan(values)]
    if not len(values):
        return "n=0"
    parts = [f"n={len(values)}", f"min={values.min():.3f}"]
    parts += [f"p{100 - p:g}={np.percentile(values, 100 - p):.3f}" for p in PCT]
    parts.append(f"p50={np.percentile(values, 50):.3f} max={values.max():.3f}")
    return " ".join(parts)


def match_names(estimate, extracted):
    """Map estimate net names onto extracted ones; final.tcl appends _net where an instance has the name."""
    names = set(extracted.index)
    mapping = {}
    for name in estimate.index:
        if name in names:
            mapping[name] = name
        elif name + "_net" in names:
            mapping[name] = name + "_net"
    return mapping


def nets(est_tag, ext_tag):
    estimate = pd.read_csv(f"{FOLDER}/{est_tag}_nets.csv", keep_default_na=False, na_values=[""]).set_index("net")
    extracted = pd.read_csv(f"{FOLDER}/{ext_tag}_nets.csv", keep_default_na=False, na_values=[""]).set_index("net")
    mapping = match_names(estimate, extracted)
    left = estimate.loc[list(mapping)].add_suffix("_est")
    right = extracted.loc[list(mapping.values())].add_suffix("_ext")
    right.index = list(mapping)
    both = left.join(right)
    both["ext_name"] = [mapping[name] for name in both.index]
    both.index.name = "net"
    print(f"nets: estimate {len(estimate)}, extracted {len(extracted)}, matched {len(both)}, "
          f"estimate only {len(estimate) - len(both)}, extracted only {len(extracted) - len(both)}")

    both["slew_diff"] = both["worst_sink_slew_ss_ext"] - both["worst_sink_slew_ss_est"]
    both["slew_ratio"] = both["worst_sink_slew_ss_ext"] / both["worst_sink_slew_ss_est"]
    both["cap_ratio"] = both["cap_total_ss_ext"] / both["cap_total_ss_est"]
    both["wire_cap_ratio"] = both["cap_wire_ss_ext"] / both["cap_wire_ss_est"].replace(0, np.nan)
    both["driver_changed"] = both["driver_cell_est"] != both["driver_cell_ext"]
    both["driver_footprint_changed"] = both["driver_cell_est"].map(vt_free) != both["driver_cell_ext"].map(vt_free)
    both["driver_slew_diff"] = both["driver_slew_ss_ext"] - both["driver_slew_ss_est"]
    layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
    both = both.drop(columns=["routed_um_est", "routed_um_ext"])
    for side, length_tag in [("est", LENGTHS[est_tag]), ("ext", LENGTHS[ext_tag])]:
        lengths = pd.read_csv(f"{FOLDER}/{length_tag}_lengths.csv").set_index("net")
        lengths.index = lengths.index.str.replace("\\", "", regex=False)
        lengths = lengths.add_suffix(f"_{side}")
        key = "est_name" if side == "est" else "ext_name"
        both["est_name"] = both.index
        both = both.join(lengths, on=key)
    both["length_um"] = both["routed_um_ext"].fillna(both["hpwl_um_ext"])
    layer_columns = [f"{layer}_um_ext" for layer in layers]
    both["main_layer"] = both[layer_columns].idxmax(axis=1).str.replace("_um_ext", "", regex=False)
    both["main_layer_share"] = both[layer_columns].max(axis=1) / both[layer_columns].sum(axis=1)
    both["wire_cap_per_um_est"] = both["cap_wire_ss_est"] / both["routed_um_est"]
    both["wire_cap_per_um_ext"] = both["cap_wire_ss_ext"] / both["routed_um_ext"]
    both.to_csv(f"{FOLDER}/compare_{ext_tag}_nets.csv")

    signal = both[(both["driver_kind_est"] == "cell") & (both["driver_kind_ext"] == "cell")
                  & (both["clock_est"] == 0) & (both["clock_ext"] == 0)]
    print(f"signal nets driven by a standard cell: {len(signal)} "
          f"(driver Vt changed on {int(signal['driver_changed'].sum())}, "
          f"footprint changed on {int(signal['driver_footprint_changed'].sum())})")

    print("\n== worst sink slew at SS, extracted - estimate (ps)")
    print("all          ", pct_row(signal["slew_diff"]))
    print("\n== ratio extracted / estimate")
    print("all          ", pct_row(signal["slew_ratio"]))
    same = signal[~signal["driver_changed"]]
    print("same driver  ", pct_row(same["slew_ratio"]))
    print("Vt-swapped   ", pct_row(signal[signal["driver_changed"]]["slew_ratio"]))
    print("same driver, diff ps", pct_row(same["slew_diff"]))

    print("\n-- by routed length (extracted)")
    bins = [(0, 20), (20, 50), (50, 100), (100, 200), (200, 1e9)]
    for low, high in bins:
        part = signal[(signal["length_um"] >= low) & (signal["length_um"] < high)]
        print(f"{low:>4g}-{high:<5g} um ratio", pct_row(part["slew_ratio"]))
        print(f"{'':13s} diff ", pct_row(part["slew_diff"]))
    longer = signal[signal["length_um"] > 100]
    print("over 100 um   ratio", pct_row(longer["slew_ratio"]))
    print("over 100 um   diff ", pct_row(longer["slew_diff"]))

    print("\n-- by fanout")
    for low, high in [(1, 1), (2, 4), (5, 15), (16, 63), (64, 100000)]:
        part = signal[(signal["fanout_ext"] >= low) & (signal["fanout_ext"] <= high)]
        print(f"fanout {low}-{high}: ratio", pct_row(part["slew_ratio"]))
        print(f"{'':13s} diff ", pct_row(part["slew_diff"]))

    print("\n-- nets whose estimate is at least 200 ps (where a margin matters)")
    near = signal[signal["worst_sink_slew_ss_est"] >= 200]
    print("ratio", pct_row(near["slew_ratio"]))
    print("diff ", pct_row(near["slew_diff"]))

    print("\n-- by sink kind (worst sink)")
    sink_macro = ~signal["worst_sink_cell_ext"].astype(str).str.contains("_ASAP7_75t_")
    print("macro/port sink", pct_row(signal[sink_macro]["slew_ratio"]))
    print("cell sink      ", pct_row(signal[~sink_macro]["slew_ratio"]))

    crossed = signal[(signal["worst_sink_slew_ss_est"] <= LIMIT) & (signal["worst_sink_slew_ss_ext"] > LIMIT)]
    over_both = signal[(signal["worst_sink_slew_ss_est"] > LIMIT) & (signal["worst_sink_slew_ss_ext"] > LIMIT)]
    print(f"\n== nets at or under {LIMIT:g} ps on the estimate and over it extracted: {len(crossed)}")
    columns = ["worst_sink_slew_ss_est", "worst_sink_slew_ss_ext", "slew_ratio", "worst_sink_ext",
               "driver_cell_est", "driver_cell_ext", "fanout_ext", "length_um", "cap_total_ss_est",
               "cap_total_ss_ext", "driver_slew_ss_est", "driver_slew_ss_ext"]
    with pd.option_context("display.width", 250, "display.max_columns", 20, "display.max_colwidth", 40):
        print(crossed.sort_values("worst_sink_slew_ss_ext", ascending=False)[columns].to_string())
        print(f"over {LIMIT:g} on both: {len(over_both)}")
        if len(over_both):
            print(over_both[columns].to_string())
        print("\nmargin below the limit that the estimate needed to catch each crossing: "
              + ", ".join(f"{n} {100 * (1 - v / LIMIT):.1f}%" for n, v in crossed["worst_sink_slew_ss_est"].items()))
        all_over = signal[signal["worst_sink_slew_ss_ext"] > LIMIT]
        print(f"all nets over {LIMIT:g} extracted: {len(all_over)}")

        print("\n-- slew margin (repair_design -slew_margin M targets limit*(1-M/100)): nets over the limit "
              "extracted whose estimate was above the target, i.e. that M would have repaired")
        for margin in [10, 15, 20, 25, 30, 35]:
            target = LIMIT * (1 - margin / 100)
            missed = signal[(signal["worst_sink_slew_ss_est"] <= target) & (signal["worst_sink_slew_ss_ext"] > LIMIT)]
            flagged = signal[signal["worst_sink_slew_ss_est"] > target]
            print(f"margin {margin}%: target {target:.0f} ps, nets the estimate flags {len(flagged)}, "
                  f"still over extracted {len(missed)}")
        # Margin from the ratio: a net at the target that grows by r ends at target*r
        for label, part in [("all", signal), ("estimate >= 200 ps", near), ("over 100 um", longer)]:
            ratio = part["slew_ratio"].dropna()
            for p in [99, 99.9, 100]:
                r = np.percentile(ratio, p)
                print(f"{label}: p{p:g} ratio {r:.3f} -> margin {100 * (1 - 1 / r):.1f}%")

        print("\n-- 25 largest ratios among nets with an estimate of at least 150 ps")
        print(signal[signal["worst_sink_slew_ss_est"] >= 150].sort_values("slew_ratio", ascending=False)
              .head(25)[columns].to_string())
        print("\n-- 25 largest absolute increases")
        print(signal.sort_values("slew_diff", ascending=False).head(25)[columns].to_string())

    print("\n== capacitance (total, SS) extracted / estimate")
    print("all            ", pct_row(signal["cap_ratio"]))
    print("wire only      ", pct_row(signal["wire_cap_ratio"]))
    for low, high in bins:
        part = signal[(signal["length_um"] >= low) & (signal["length_um"] < high)]
        print(f"{low:>4g}-{high:<5g} um total", pct_row(part["cap_ratio"]))
        print(f"{'':13s} wire ", pct_row(part["wire_cap_ratio"]))
    clock = both[(both["clock_est"] == 1) & (both["clock_ext"] == 1)]
    print("\n-- wire capacitance per um (fF/um), nets of at least 20 um with 90% of their length on one layer")
    one_layer = signal[(signal["routed_um_ext"] >= 20) & (signal["main_layer_share"] >= 0.9)]
    for layer, part in one_layer.groupby("main_layer"):
        print(f"{layer} n={len(part)} estimate p50 {part['wire_cap_per_um_est'].median():.3f}, "
              f"extracted p50 {part['wire_cap_per_um_ext'].median():.3f} p90 {part['wire_cap_per_um_ext'].quantile(0.9):.3f}, "
              f"ratio {pct_row(part['wire_cap_ratio'])}")
    same_layers = signal[(signal["routed_um_ext"] >= 50)]
    change = (same_layers["routed_um_ext"] / same_layers["routed_um_est"])
    print("routed / global-route length, nets of 50 um or more:", pct_row(change))

    print("\n-- nets over 100 um by bus")
    longer = signal[signal["length_um"] > 100].copy()
    sink = longer["worst_sink_ext"].astype(str)
    longer["bus"] = np.select(
        [sink.str.contains("u_pass_"), sink.str.contains("xb_data") | longer.index.str.contains("xb_data"),
         sink.str.contains("bc_") | longer.index.str.contains("bc_"), sink.str.contains(r"u_tile/")],
        ["pass-through", "crossbar", "broadcast", "other tile pin"], "other")
    for bus, part in longer.groupby("bus"):
        print(f"{bus:15s} ratio", pct_row(part["slew_ratio"]))
        print(f"{'':15s} cap  ", pct_row(part["cap_ratio"]))
    print("clock nets total", pct_row(clock["cap_ratio"]))
    print("clock nets slew ratio", pct_row(clock["slew_ratio"]))
    macro = both[both["driver_kind_est"].isin(["macro", "port"])]
    print("macro/port-driven slew ratio", pct_row(macro["slew_ratio"]))
    print("macro/port-driven slew diff ", pct_row(macro["slew_diff"]))
    return both


def endpoints(est_tag, ext_tag, check, near_margin):
    estimate = pd.read_csv(f"{FOLDER}/{est_tag}_{check}.csv", keep_default_na=False, na_values=[""])
    extracted = pd.read_csv(f"{FOLDER}/{ext_tag}_{check}.csv", keep_default_na=False, na_values=[""])
    estimate = estimate.drop_duplicates("endpoint").set_index("endpoint")
    extracted = extracted.drop_duplicates("endpoint").set_index("endpoint")
    both = estimate.add_suffix("_est").join(extracted.add_suffix("_ext"), how="inner")
    both["diff"] = both["slack_ext"] - both["slack_est"]
    both["port_start"] = ~both["startpoint_est"].astype(str).str.contains("/")
    both["crossing"] = both["start_clock_est"] != both["end_clock_est"]
    both.to_csv(f"{FOLDER}/compare_{ext_tag}_{check}.csv")
    print(f"\n== {check}: endpoints estimate {len(estimate)}, extracted {len(extracted)}, matched {len(both)}")
    print("slack extracted - estimate (ps), low side:")
    print("all           ", low_row(both["diff"]))
    near = both[both["slack_est"].abs() <= near_margin]
    print(f"|estimate| <= {near_margin:g}", low_row(near["diff"]))
    scan_enable = both["startpoint_est"].astype(str) == "scan_en"
    functional = both[~scan_enable]
    print(f"not from scan_en", low_row(functional["diff"]))
    critical = functional[functional["slack_est"] <= near_margin]
    print(f"not from scan_en, estimate <= {near_margin:g}", low_row(critical["diff"]))
    for low, high in [(-1e9, 0), (0, 10), (10, 20), (20, 30), (30, 50), (50, 100)]:
        part = functional[(functional["slack_est"] >= low) & (functional["slack_est"] < high)]
        print(f"  estimate in [{low:g}, {high:g}) ps:", low_row(part["diff"]))
    print("scan_en start  ", low_row(both[scan_enable]["diff"]))
    print("port start    ", low_row(both[both["port_start"]]["diff"]))
    print("crossing clock", low_row(both[both["crossing"]]["diff"]))
    print("register start", low_row(both[~both["port_start"] & ~both["crossing"]]["diff"]))
    si = both.index.str.endswith("/SI")
    print("SI (shift)    ", low_row(both[si]["diff"]))
    print("other pins    ", low_row(both[~si]["diff"]))
    print(f"estimate worst {both['slack_est'].min():.2f}, extracted worst {both['slack_ext'].min():.2f}; "
          f"negative: estimate {int((both['slack_est'] < 0).sum())}, extracted {int((both['slack_ext'] < 0).sum())}")
    with pd.option_context("display.width", 250, "display.max_colwidth", 60):
        print("largest losses:")
        print(both.sort_values("diff").head(15)[["slack_est", "slack_ext", "diff", "startpoint_est", "start_clock_est",
                                                 "end_clock_est"]].to_string())
        if check.startswith("hold"):
            for margin in [5, 10, 15, 20, 30]:
                fails = both[(both["slack_est"] >= margin) & (both["slack_ext"] < 0)]
                print(f"hold margin {margin} ps: endpoints at or over it on the estimate that fail extracted: {len(fails)}")
            print("endpoints failing extracted:")
            print(both[both["slack_ext"] < 0][["slack_est", "slack_ext", "diff", "startpoint_est"]].to_string())
    return both


def main():
    est_tag, ext_tag = sys.argv[1], sys.argv[2]
    nets(est_tag, ext_tag)
    endpoints(est_tag, ext_tag, "hold_FF", 30)
    endpoints(est_tag, ext_tag, "hold_SS", 30)
    endpoints(est_tag, ext_tag, "setup_SS", 50)


if __name__ == "__main__":
    main()
