#!/usr/bin/env python3
# ==============================================================
# hold_margins.py  Hold optimism of each repair stage's parasitics
# ==============================================================

"""Compare hold slacks of one database timed with the parasitics that
each repair stage sees against the extracted ones that sign-off reads.

A stage's repair is safe with margin M where its estimate is at most M
more optimistic than the extracted wires. The table gives, for every
scene, the spread of (estimate - extracted) over the endpoints whose
extracted slack is below the window.
"""

import argparse
import csv
import sys

STAGES = (("placement", "clock tree stage, placement estimates"),
          ("global_route", "route stage, global route estimates"),
          ("routed_repair", "routed-die repair, extracted wires before its reroute"))


def load(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            slacks[(row["scene"], row["endpoint"])] = float(row["slack_ns"])
    if not slacks:
        sys.exit(f"FAIL hold margins: no endpoint in {path}")
    return slacks


def quantile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--window", type=float, default=0.2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    extracted = load(f"{args.reports}/hold_slacks_extracted.tsv")
    scenes = sorted({scene for scene, _ in extracted})
    lines = [f"# endpoints with extracted hold slack below {args.window} ns; "
             "optimism = estimate - extracted, in ns",
             f"{'stage':<14} {'scene':<12} {'endpoints':>9} {'missing':>7} "
             f"{'p50':>7} {'p90':>7} {'p99':>7} {'max':>7}  worst endpoint"]
    for stage, _ in STAGES:
        estimate = load(f"{args.reports}/hold_slacks_{stage}.tsv")
        for scene in scenes:
            near = [key for key in extracted if key[0] == scene and extracted[key] < args.window]
            if not near:
                continue
            # An endpoint that the estimate leaves above 0.5 ns is not in
            # its table and counts as missing.
            missing = [key for key in near if key not in estimate]
            optimism = sorted((estimate[key] - extracted[key], key[1]) for key in near if key in estimate)
            values = [value for value, _ in optimism]
            if not values:
                continue
            lines.append(f"{stage:<14} {scene:<12} {len(near):>9} {len(missing):>7} "
                         f"{quantile(values, 0.5):>7.3f} {quantile(values, 0.9):>7.3f} "
                         f"{quantile(values, 0.99):>7.3f} {values[-1]:>7.3f}  {optimism[-1][1]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
