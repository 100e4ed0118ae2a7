# ==============================================================
# antenna_report.py  Strict antenna markers with their nets
# ==============================================================

import math
import re
import sys

import pya

# Passed with -rd: report (the strict deck's lyrdb), definition (the
# DEF of the same layout), lefs (space separated) and listing (the
# table written for the record).
report_file = report  # noqa: F821
def_file = definition  # noqa: F821
lef_files = lefs.split()  # noqa: F821
listing_file = listing  # noqa: F821

# --------------------------------------------------------------
# Limits
# --------------------------------------------------------------

# Every marker of the strict deck fails the check. The deck holds each
# gate to the kit's limits for a gate without a protection diode (Ant.b
# for cumulative metal, Ant.d for cumulative vias), which the report
# carries, and marks a ratio at or over the limit as the kit's rule
# does. The sign-off command's closing notes for ihp-sg13g2 let a ratio
# of up to 220 stand against 200, but no rule of the kit gives that
# margin, so none is applied here.

# Property holding each layer's cumulative ratio
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
SUPPLY = re.compile(r"^(io)?(vdd|vss)", re.I)


def fail(text):
    print(f"FAIL antenna: {text}")
    sys.exit(1)


# --------------------------------------------------------------
# Markers
# --------------------------------------------------------------

database = pya.ReportDatabase("antenna")
try:
    database.load(report_file)
except RuntimeError as error:
    fail(f"cannot read {report_file}: {error}")


# A report that lacks a rule comes from a deck that stopped early or
# from another deck.
limits = {}
for category in database.each_category():
    number = re.findall(r"(\d+(?:\.\d+)?)\.?\s*$", category.description)
    limits[category.name()] = float(number[0]) if number else None
rules = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
rules += [f"Ant.{'d' if 'Via' in layer else 'b'}_{layer}" for layer in CUMULATIVE]
missing = [rule for rule in rules if rule not in limits]
if missing:
    fail(f"{report_file} has no rule {', '.join(missing)}")


def placements(cell_id):
    """Transformations from a report cell into the top cell."""
    cell = database.cell_by_id(cell_id)
    references = list(cell.each_reference())
    if not references:
        return [pya.DCplxTrans()]
    found = []
    for reference in references:
        for above in placements(reference.parent_cell_id):
            found.append(above * reference.trans)
    return found


markers = []
for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name()
    values = {}
    shape = None
    for value in item.each_value():
        if value.is_polygon():
            shape = value.polygon().bbox()
        elif value.is_box():
            shape = value.box()
        elif value.is_float() and value.tag_id:
            values[database.tag_name(value.tag_id)] = value.float()
    if shape is None:
        fail(f"a marker of {rule} has no shape in {report_file}")
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    ratio = values.get(CUMULATIVE.get(layer, ""))
    for placement in placements(item.cell_id()):
        box = placement * shape
        markers.append({
            "rule": rule,
            "limit": limits[rule],
            "ratio": ratio,
            "box": box,
            "x": box.center().x,
            "y": box.center().y,
        })

# --------------------------------------------------------------
# Cell views
# --------------------------------------------------------------

macros = {}
for lef_file in lef_files:
    macro = pin = None
    with open(lef_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": (0.0, 0.0), "class": "", "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL", "rects": []})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(pya.DBox(*map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None


def inputs(master):
    """Signal pins that can lead to a gate: inputs, else bidirectional ones."""
    pins = macros.get(master, {}).get("pins", {})
    signals = {name: pin for name, pin in pins.items()
               if pin["use"] not in ("POWER", "GROUND") and not SUPPLY.match(name)}
    chosen = {name: pin for name, pin in signals.items() if pin["direction"] == "INPUT"}
    return chosen or {name: pin for name, pin in signals.items() if pin["direction"] == "INOUT"}


# --------------------------------------------------------------
# Placed cells
# --------------------------------------------------------------

# The inverse of each DEF orientation takes a point in the placed
# outline (dx, dy) back into the cell's own frame (width w, height h).
UNPLACE = {
    "N": lambda dx, dy, w, h: (dx, dy),
    "S": lambda dx, dy, w, h: (w - dx, h - dy),
    "FN": lambda dx, dy, w, h: (w - dx, dy),
    "FS": lambda dx, dy, w, h: (dx, h - dy),
    "W": lambda dx, dy, w, h: (dy, h - dx),
    "E": lambda dx, dy, w, h: (w - dy, dx),
    "FW": lambda dx, dy, w, h: (w - dy, h - dx),
    "FE": lambda dx, dy, w, h: (dy, dx),
}
BUCKET = 50.0

units = 1000.0
components = {}
buckets = {}
section = None
statement = ""
with open(def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) > 3:
            units = float(words[3])
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            break
        elif section == "components":
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            statement = ""
            if not found:
                continue
            name, master = found[1], found[2]
            width, height = macros.get(master, {}).get("size", (0.0, 0.0))
            orientation = found[5]
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            left, bottom = int(found[3]) / units, int(found[4]) / units
            components[name] = (master, left, bottom, orientation)
            outline = pya.DBox(left, bottom, left + width, bottom + height)
            for column in range(math.floor(outline.left / BUCKET), math.floor(outline.right / BUCKET) + 1):
                for row in range(math.floor(outline.bottom / BUCKET), math.floor(outline.top / BUCKET) + 1):
                    buckets.setdefault((column, row), []).append((outline, name))

if not components:
    fail(f"no placed cells in {def_file}")


def cell_at(x, y):
    """The cell under a point. Covers (bond pads) and fill come last."""
    candidates = [name for outline, name in buckets.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), [])
                  if outline.contains(pya.DPoint(x, y))]
    candidates.sort(key=lambda name: (macros.get(components[name][0], {}).get("class") == "COVER",
                                      not inputs(components[name][0])))
    return candidates[0] if candidates else None


# --------------------------------------------------------------
# Nets of the cells hit
# --------------------------------------------------------------

for marker in markers:
    marker["cell"] = cell_at(marker["x"], marker["y"])
wanted = {marker["cell"] for marker in markers if marker["cell"]}

nets = {}
section = None
header = None
with open(def_file) as text:
    for line in text:
        stripped = line.strip()
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if section != "nets":
            continue
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            header = stripped
        elif header is not None:
            header += " " + stripped
        if header is not None and ("+" in stripped or stripped.endswith(";")):
            name = header.split()[1]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split(" +")[0]):
                if instance in wanted:
                    nets[(instance, pin)] = name
            header = None


def describe(marker):
    """Cell, pin, net and kind of the gate under a marker."""
    name = marker["cell"]
    if name is None:
        return "-", "-", "-", "outside any cell"
    master, left, bottom, orientation = components[name]
    view = macros.get(master, {})
    width, height = view.get("size", (0.0, 0.0))
    candidates = inputs(master)
    if not candidates:
        return f"{name} ({master})", "-", "-", "inside a cell without inputs"
    if len(candidates) == 1:
        pin = next(iter(candidates))
        how = ""
    else:
        x, y = UNPLACE.get(orientation, UNPLACE["N"])(marker["x"] - left, marker["y"] - bottom, width, height)

        def distance(item):
            rects = item[1]["rects"]
            return min((max(rect.left - x, 0, x - rect.right) ** 2 + max(rect.bottom - y, 0, y - rect.top) ** 2
                        for rect in rects), default=math.inf)
        pin = min(candidates.items(), key=distance)[0]
        how = f", nearest of {len(candidates)} inputs"
    if master.startswith("sg13g2_IOPad"):
        kind = "bond pad" if pin == "pad" else "pad input"
    elif view.get("class") == "BLOCK":
        kind = "macro input"
    else:
        kind = "cell input"
    return f"{name} ({master})", f"{name}/{pin}", nets.get((name, pin), "-"), kind + how


# --------------------------------------------------------------
# Listing and verdict
# --------------------------------------------------------------

rows = []
for marker in markers:
    cell, pin, net, kind = describe(marker)
    marker.update(cell_name=cell, pin=pin, net=net, kind=kind)
    ratio = "-" if marker["ratio"] is None else f"{marker['ratio']:.1f}"
    limit = "-" if marker["limit"] is None else f"{marker['limit']:g}"
    rows.append(f"{marker['rule']:<16} {ratio:>9} {limit:>6} {marker['x']:>10.3f} {marker['y']:>10.3f}  "
                f"{net}  {pin}  {kind}  {cell}")

title = f"{'rule':<16} {'ratio':>9} {'limit':>6} {'x um':>10} {'y um':>10}  net  pin  kind  cell"
with open(listing_file, "w") as output:
    output.write(title + "\n")
    output.write("\n".join(rows) + ("\n" if rows else ""))

print(f"antenna: {len(markers)} markers in {report_file}, listed in {listing_file}")
if not markers:
    print(f"PASS antenna: no gate over the limits without a diode "
          f"(metal {limits['Ant.b_Metal1']:g}, via {limits['Ant.d_Via1']:g})")
    sys.exit(0)

print(title)
for row in rows[:60]:
    print(row)
if len(rows) > 60:
    print(f"... {len(rows) - 60} more in {listing_file}")

# One line for each gate: its first rule broken and its highest ratio
gates = {}
for marker in markers:
    key = (round(marker["x"], 3), round(marker["y"], 3))
    gate = gates.setdefault(key, {"first": marker, "worst": marker})
    if (marker["ratio"] or 0) > (gate["worst"]["ratio"] or 0):
        gate["worst"] = marker
for (x, y), gate in sorted(gates.items(), key=lambda entry: -(entry[1]["worst"]["ratio"] or 0)):
    first, worst = gate["first"], gate["worst"]
    ratio = "" if worst["ratio"] is None else f", ratio {worst['ratio']:.1f} (limit {worst['limit']:g})"
    print(f"FAIL antenna: {first['net']} on {first['kind']} {first['pin']}, from {first['rule']}{ratio} "
          f"at ({x:.3f}, {y:.3f}) um in {first['cell_name']}")
print(f"antenna: {len(markers)} markers on {len(gates)} gate{'s' if len(gates) != 1 else ''}")
sys.exit(1)
