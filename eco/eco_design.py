#!/usr/bin/env python3
# ==============================================================
# eco_design.py  Design description of the patched copy
# ==============================================================

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("design", type=Path)
commands = parser.add_subparsers(dest="command", required=True)

copy = commands.add_parser("copy")
copy.add_argument("source", type=Path)
copy.add_argument("--replace-run", nargs=2, action="append", default=[],
                  metavar=("OLD", "NEW"))

commands.add_parser("runs")
commands.add_parser("bench")

args = parser.parse_args()
design = json.loads(args.design.read_text())

# --------------------------------------------------------------
# Listings for make
# --------------------------------------------------------------

if args.command == "runs":
    print("\n".join(design["bench"]["plusargs"]))
    sys.exit(0)

if args.command == "bench":
    print(" ".join(design["bench"]["files"]))
    sys.exit(0)

# --------------------------------------------------------------
# Copy with paths into the patched sources
# --------------------------------------------------------------

# Only RTL and bench files move. The specification, the flow and its
# constraints stay those of the repository.
def moved(path):
    if path.split("/")[0] not in ("rtl", "tb"):
        return path
    moved_path = args.source / path
    if not moved_path.is_file():
        sys.exit(f"eco_design: {moved_path} does not exist")
    return moved_path.as_posix()

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

runs = design["bench"]["plusargs"]
for old, new in args.replace_run:
    if old not in runs:
        sys.exit(f"eco_design: no bench run '{old}' in {args.design}")
    runs[runs.index(old)] = new

json.dump(design, sys.stdout, indent=2)
print()
