#!/usr/bin/env python3
# ==============================================================
# power_groups.py  Power by cell group and unit, two runs
# ==============================================================

import csv
import re
import sys
from collections import defaultdict

# --------------------------------------------------------------
# Cell groups
# --------------------------------------------------------------

# The first rule that matches takes the instance. Clock tree cells are
# named by the tree builder (clkbuf_*) and the trunk (clk_trunk_*);
# repair cells by the repair that placed them, spare cells by the flow.
GROUPS = [
    ("output and input pads", lambda name, cell: cell.startswith("sg13g2_IOPad")),
    ("spare cells",           lambda name, cell: name.startswith("spare_")),
    ("SRAM macros",           lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("clock gates",           lambda name, cell: cell.startswith("sg13g2_slgcp")),
    ("registers",             lambda name, cell: re.match(r"sg13g2_(s?dfr|dllr|dlh)", cell)),
    ("clock tree buffers",    lambda name, cell: re.match(r"clk(buf|_trunk)_", name)),
    ("hold repair",           lambda name, cell: re.match(r"hold\d", name)),
    ("slew and load repair",  lambda name, cell: re.match(r"(load_slew|fanout|rebuffer|max_cap|remap)\d", name)),
    ("fill, taps, antennas",  lambda name, cell: re.match(r"(FILLER_|IO_FILL|IO_BOND|ANTENNA_|TAP)", name)),
    ("combinational",         lambda name, cell: True),
]


def group_of(name, cell):
    for group, rule in GROUPS:
        if rule(name, cell):
            return group
    raise ValueError(name)


# Registers of a unit share their instance path up to the register
# name; array indexes of generate loops are folded.
def unit_of(name):
    path = name.split(".")[:-1]
    if not path:
        return "(top level)"
    if path[0] == "u_core":
        path = path[1:3] if len(path) > 1 and path[1] in ("u_register_ring",) else path[1:2]
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in path) or "u_core"


def read(table):
    groups = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0, 0.0])
    total = 0.0
    with open(table) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if rows.fieldnames is None or "total_w" not in rows.fieldnames:
            sys.exit(f"power_groups: {table} has no total_w column")
        for row in rows:
            watts = float(row["total_w"])
            group = group_of(row["instance"], row["cell"])
            groups[group][0] += 1
            groups[group][1] += watts
            total += watts
            if group in ("registers", "clock gates"):
                unit = unit_of(row["instance"])
                units[unit][0] += 1
                units[unit][1] += watts
    if total <= 0.0:
        sys.exit(f"power_groups: {table} gives no power")
    return groups, units, total


# --------------------------------------------------------------
# Tables
# --------------------------------------------------------------

def table(title, names, before, after, width):
    print(title)
    print(f"{'':{width}s} {'before':>14s} {'after':>14s} {'change':>9s}")
    for name in names:
        cells_before, watts_before = before.get(name, (0, 0.0))
        cells_after, watts_after = after.get(name, (0, 0.0))
        print(f"{name:{width}s} {watts_before * 1e3:7.2f} {cells_before:6d} "
              f"{watts_after * 1e3:7.2f} {cells_after:6d} {(watts_after - watts_before) * 1e3:+9.2f}")
    print()


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: power_groups.py BEFORE/instances.tsv AFTER/instances.tsv")

    groups_before, units_before, total_before = read(sys.argv[1])
    groups_after, units_after, total_after = read(sys.argv[2])

    table("Power by group (mW, cells)", [group for group, rule in GROUPS], groups_before, groups_after, 24)
    names = sorted(set(units_before) | set(units_after),
                   key=lambda unit: -max(units_before.get(unit, (0, 0.0))[1], units_after.get(unit, (0, 0.0))[1]))
    table("Registers and clock gates by unit (mW, cells)", names, units_before, units_after, 40)
    print(f"{'total':24s} {total_before * 1e3:7.2f}        {total_after * 1e3:7.2f}        "
          f"{(total_after - total_before) * 1e3:+9.2f}")
