#!/usr/bin/env python3
# ==============================================================
# power_stream.py  Power and VDD current at the full input rate
# ==============================================================

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_groups import GROUPS, group_of  # noqa: E402

PADS   = "output and input pads"
MACROS = "SRAM macros"

# Both raw macros take one port A write for every vector.
VECTOR_ENABLES = ["u_core.raw_mem[0].u_sram.u_macro.A_MEN", "u_core.raw_mem[1].u_sram.u_macro.A_MEN"]


def fail(text):
    sys.exit(f"FAIL power stream: {text}")


# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

parser = argparse.ArgumentParser(description="Power of a sign-off power run, and its estimate at a higher vector rate.")
parser.add_argument("run", type=Path, help="folder of a sign-off run with its power check")
parser.add_argument("--full-rate", type=float, metavar="VECTORS_PER_US",
                    help="estimate the power with this many vectors per us")
parser.add_argument("--design", type=Path, default=Path("design.json"))
arguments = parser.parse_args()

report_file     = arguments.run / "report.json"
instances_file  = arguments.run / "power" / "instances.tsv"
activity_file   = arguments.run / "activity" / "activity.tcl"
for path in (report_file, instances_file, arguments.design):
    if not path.is_file():
        fail(f"no {path}")

report = json.loads(report_file.read_text())
check  = report.get("checks", {}).get("power")
if not check or check.get("status") != "pass":
    fail(f"the power check of {arguments.run} did not pass")
figures = {name: entry["value"] for name, entry in check.get("figures", {}).items()}
if "power_mw" not in figures:
    fail(f"{report_file} gives no power_mw")

# The supply is read from the corner's name (typ_1p20V_25C).
total_item = next((item["text"] for item in check.get("items", []) if item["name"] == "total"), "")
corner = re.search(r"corner (\S+)", total_item)
supply = corner and re.search(r"(\d+)p(\d+)V", corner[1])
if not supply:
    fail(f"no corner with its voltage in the power check's line {total_item!r}")
corner = corner[1]
supply = float(f"{supply[1]}.{supply[2]}")

# --------------------------------------------------------------
# Power per instance
# --------------------------------------------------------------

dynamic = {}
leakage = {}
group   = {}
with open(instances_file) as stream:
    rows = csv.DictReader(stream, delimiter="\t")
    for row in rows:
        name = row["instance"]
        dynamic[name] = float(row["internal_w"]) + float(row["switching_w"])
        leakage[name] = float(row["leakage_w"])
        group[name]   = group_of(name, row["cell"])

total = sum(dynamic.values()) + sum(leakage.values())
if abs(total * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
    fail(f"{instances_file} sums to {total * 1e3:.3f} mW, the report to {figures['power_mw']:.3f} mW")

pads     = sum(dynamic[name] + leakage[name] for name in dynamic if group[name] == PADS)
vdd_ma   = (total - pads) / supply * 1e3

print(f"run        {arguments.run}, corner {corner}, {supply:.2f} V")
print(f"window     {figures.get('workload_ns', 0.0):,.1f} ns")
print()
print("Sign-off figures (mW)")
for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"):
    print(f"  {name:24s} {figures.get(name, float('nan')):9.3f}")
print()
print(f"VDD current, every cell but the pad cells: {vdd_ma:.2f} mA "
      f"({(total - pads) * 1e3:.2f} mW over {supply:.2f} V)")

if arguments.full_rate is None:
    sys.exit(0)

# --------------------------------------------------------------
# Activity of the window
# --------------------------------------------------------------

if not activity_file.is_file():
    fail(f"no {activity_file}")

# Each line holds a pin or port, its transitions per second and the
# share of the window that it is high.
toggles = {}
high    = {}
for line in activity_file.read_text().splitlines():
    found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
    if found:
        pin = re.sub(r"\\(.)", r"\1", found[1])
        toggles[pin] = float(found[2])
        high[pin]    = float(found[3])

design = json.loads(arguments.design.read_text())
clock_ports = [clock["port"] for clock in design.get("clocks") or []]
if not clock_ports or any(port not in toggles for port in clock_ports):
    fail(f"{activity_file} lacks a clock port of {arguments.design}: {', '.join(clock_ports)}")
clock_hz = toggles[clock_ports[0]] / 2.0
if clock_hz <= 0.0:
    fail(f"{clock_ports[0]} stands still in the window")

missing = [pin for pin in VECTOR_ENABLES if pin not in high]
if missing:
    fail(f"{activity_file} has no {missing[0]}")
vector_share = sum(high[pin] for pin in VECTOR_ENABLES) / len(VECTOR_ENABLES)
vector_rate  = vector_share * clock_hz / 1e6
if vector_rate <= 0.0:
    fail("the window holds no vector, so there is no rate to scale from")
if arguments.full_rate > clock_hz / 1e6:
    fail(f"{arguments.full_rate:g} vectors per us is over the {clock_ports[0]} rate")
stream_scale = arguments.full_rate / vector_rate

# --------------------------------------------------------------
# Parts
# --------------------------------------------------------------

# A cell whose switching pins all run at a free clock's rate (a clock
# port's, or half of clk behind the divider) keeps its power at any
# vector rate. Every other cell's dynamic power is scaled, a macro's by
# its own port A write rate, because patch writes stop while patch_hold
# is set. Clock pin power of the registers is scaled with the data, so
# the result is an upper estimate.
free_rates = [toggles[port] for port in clock_ports] + [toggles[clock_ports[0]] / 2.0]


def free_running(rates):
    rates = [rate for rate in rates if rate > 0.0]
    return bool(rates) and all(any(abs(rate - free) <= 0.01 * free for free in free_rates) for rate in rates)


pin_rates = defaultdict(list)
for pin, rate in toggles.items():
    instance, dot, _ = pin.rpartition(".")
    if dot:
        pin_rates[instance].append(rate)

scale = {}
part  = {}
for name in dynamic:
    part[name] = "vector rate"
    if free_running(pin_rates.get(name, [])):
        part[name]  = "free clocks"
        scale[name] = 1.0
    elif group[name] == MACROS:
        enable = f"{name}.A_MEN"
        if high.get(enable, 0.0) <= 0.0:
            fail(f"the macro {name} has no port A write in the window")
        scale[name] = arguments.full_rate / (high[enable] * clock_hz / 1e6)
    else:
        scale[name] = stream_scale

# Per group: dynamic power that is scaled, its value at the full rate,
# and the fixed rest (free clocks and leakage).
parts = defaultdict(lambda: [0.0, 0.0, 0.0])
for name in dynamic:
    if part[name] == "vector rate":
        parts[group[name]][0] += dynamic[name]
        parts[group[name]][1] += dynamic[name] * scale[name]
    else:
        parts[group[name]][2] += dynamic[name]
    parts[group[name]][2] += leakage[name]

# --------------------------------------------------------------
# Result
# --------------------------------------------------------------

print()
print(f"clk        {clock_hz / 1e6:.3f} MHz")
print(f"vectors    {vector_rate:.3f} per us in the window, {100.0 * vector_share:.1f}% of clk cycles")
print(f"full rate  {arguments.full_rate:.3f} per us, {100.0 * arguments.full_rate / (clock_hz / 1e6):.1f}% of clk cycles, "
      f"scale {stream_scale:.3f}")
print()
print(f"Power by group (mW)        {'scaled':>9s} {'fixed':>9s} {'window':>9s} {'full rate':>10s}")
for group_name, _ in GROUPS:
    scaled, full, fixed = parts.get(group_name, (0.0, 0.0, 0.0))
    if scaled + fixed >= 0.5e-6:
        print(f"  {group_name:24s} {scaled * 1e3:9.3f} {fixed * 1e3:9.3f} {(scaled + fixed) * 1e3:9.3f} "
              f"{(full + fixed) * 1e3:10.3f}")

full_total = sum(full + fixed for scaled, full, fixed in parts.values())
full_pads  = sum(parts[PADS][1:])
full_vdd   = (full_total - full_pads) / supply * 1e3
window_scaled = sum(scaled for scaled, full, fixed in parts.values())
window_fixed  = sum(fixed for scaled, full, fixed in parts.values())
print(f"  {'total':24s} {window_scaled * 1e3:9.3f} {window_fixed * 1e3:9.3f} {total * 1e3:9.3f} "
      f"{full_total * 1e3:10.3f}")
print()
print(f"full rate: power_mw={full_total * 1e3:.3f} pad_power_mw={full_pads * 1e3:.3f} "
      f"vdd_ma={full_vdd:.2f} at {supply:.2f} V")
