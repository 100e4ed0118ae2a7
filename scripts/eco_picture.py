#!/usr/bin/env python3
# ==============================================================
# eco_picture.py  Window and drawing of the metal change's nets
# ==============================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--resolution", type=float, default=1.0)
parser.add_argument("--margin", type=float, default=40.0)
parser.add_argument("--area-out", required=True)
parser.add_argument("--draw-out", required=True)
args = parser.parse_args()

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

wanted = {line.strip() for line in open(args.nets) if line.strip()}
used = {}
for line in open(args.spares).readlines()[1:]:
    fields = line.split()
    if len(fields) >= 8 and fields[7] != "-":
        used[fields[0]] = fields[1]

dbu = None
segments = []
boxes = []
found = set()
section = None
current = None
text = []
with open(args.def_file) as handle:
    for line in handle:
        stripped = line.strip()
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
        if match:
            dbu = float(match.group(1))
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section == "components" and stripped.startswith("- "):
            fields = stripped.split()
            if fields[1] in used:
                place = re.search(r"\( (\d+) (\d+) \)", stripped)
                boxes.append((fields[1], int(place.group(1)) / dbu, int(place.group(2)) / dbu))
        if section == "nets":
            if stripped.startswith("- "):
                current = stripped.split()[1]
                text = []
            if current in wanted:
                text.append(stripped)
            if stripped.endswith(";") and current is not None:
                if current in wanted:
                    found.add(current)
                    points = []
                    for part in re.split(r"\bNEW\b|\+ ROUTED", " ".join(text)):
                        coords = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", part)
                        last = None
                        for x, y in coords:
                            x = last[0] if x == "*" else int(x) / dbu
                            y = last[1] if y == "*" else int(y) / dbu
                            if last is not None:
                                segments.append((last, (x, y)))
                            points.append((x, y))
                            last = (x, y)
                current = None

missing = wanted - found
if dbu is None or missing or not segments or len(boxes) != len(used):
    print(f"FAIL eco picture: nets not found {sorted(missing)}, {len(segments)} segments, "
          f"{len(boxes)} of {len(used)} spares", file=sys.stderr)
    sys.exit(1)

# --------------------------------------------------------------
# Window and drawing commands
# --------------------------------------------------------------

xs = [x for segment in segments for x, _ in segment] + [x for _, x, _ in boxes]
ys = [y for segment in segments for _, y in segment] + [y for _, _, y in boxes]
x0, y0 = min(xs) - args.margin, min(ys) - args.margin
x1, y1 = max(xs) + args.margin, max(ys) + args.margin
with open(args.area_out, "w") as handle:
    handle.write(f"{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}\n")


def pixel(x, y):
    return round((x - x0) / args.resolution), round((y1 - y) / args.resolution)


with open(args.draw_out, "w") as handle:
    for start, end in segments:
        (ax, ay), (bx, by) = pixel(*start), pixel(*end)
        handle.write(f"line {ax},{ay} {bx},{by}\n")
    for name, x, y in boxes:
        cx, cy = pixel(x, y)
        handle.write(f"circle {cx},{cy} {cx + 12},{cy}\n")
print(f"eco picture: {len(found)} nets, {len(segments)} segments, {len(boxes)} spares, "
      f"window {x0:.0f} {y0:.0f} {x1:.0f} {y1:.0f} um")
