#!/usr/bin/env python3
# ==============================================================
# bist_window.py  BIST power window against the bench's run
# ==============================================================

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

MONITOR  = ".u_bist_window_monitor"
BENCH    = "ctc_tb.dut."
FAILURES = []


def fail(text):
    FAILURES.append(text)
    print(f"FAIL bist window: {text}")


def stop(text):
    fail(text)
    sys.exit(1)


def ns(value):
    return "-" if value is None else f"{value:,.3f}"


# ==============================================================
# Configuration
# ==============================================================

# Included files are read first, so the configuration's own keys win.
def read_config(path, including=()):
    if path in including:
        stop(f"{path} includes itself")
    try:
        own = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"cannot read {path}: {error}")
    merged = {}
    for name in own.get("include", []):
        merge(merged, read_config(Path(name), including + (path,)))
    merge(merged, own)
    return merged


def merge(into, table):
    for key, value in table.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


parser = argparse.ArgumentParser(description="Check the BIST power window against the bench's March runs and ring loads.")
parser.add_argument("config", type=Path, help="power configuration with a [power] window")
parser.add_argument("log", type=Path, nargs="?", help="log of the bench run with the window monitor")
parser.add_argument("run", type=Path, nargs="?", help="folder of a power run of the configuration")
parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE",
                    help="variable of the configuration, as the sign-off command takes it")
parser.add_argument("--sources", action="store_true",
                    help="print the design and bench files, the workload's plusargs and the bench's defines, "
                         "and stop")
arguments = parser.parse_args()

config    = read_config(arguments.config)
variables = {name: str(value) for name, value in config.get("vars", {}).items()}
for define in arguments.defines:
    name, equals, value = define.partition("=")
    if not equals:
        stop(f"-D {define} is not NAME=VALUE")
    variables[name] = value

def expand(text):
    return re.sub(r"\$(\w+)", lambda found: variables.get(found[1], found[0]), str(text))


power    = config.get("power", {})
workload = expand(power.get("workload", "")).split()
if not workload:
    stop(f"{arguments.config} gives no [power] workload")

design_file = Path(expand(config.get("design", "design.json")))
try:
    design = json.loads(design_file.read_text())
except (OSError, json.JSONDecodeError) as error:
    stop(f"cannot read {design_file}: {error}")

# The sign-off command runs the bench with the first clock's period
# added last, so the bench here runs at the level's clk period too.
try:
    period = design["clocks"][0]["period_ns"]
except (KeyError, IndexError, TypeError):
    stop(f"{design_file} gives no clock period")
workload.append(f"+period_ns={period}")

if arguments.sources:
    files = design.get("files", []) + design.get("bench", {}).get("files", [])
    if not files:
        stop(f"{design_file} lists no files")
    defines = (design.get("defines") or {}) | (design.get("bench", {}).get("defines") or {})
    print(" ".join(files))
    print(" ".join(workload))
    print(" ".join(f"{name}={value}" for name, value in defines.items()))
    sys.exit(0)

if arguments.log is None:
    stop("no bench log given")
try:
    window_from = float(power["from_ns"])
    window_to   = float(power["to_ns"])
except (KeyError, TypeError, ValueError):
    stop(f"{arguments.config} gives no [power] from_ns and to_ns")
if window_to <= window_from:
    stop(f"the window {window_from} to {window_to} ns is empty")

# ==============================================================
# Bench log
# ==============================================================

# The first line names the workload that the bench was run with. A
# monitor line holds the time, the scope, its kind, the signal names
# and one bit for each name.
try:
    lines = arguments.log.read_text(errors="replace").splitlines()
except OSError as error:
    stop(f"cannot read {arguments.log}: {error}")

if not lines or lines[0].split() != ["workload"] + workload:
    stop(f"{arguments.log} is not a run of the workload {' '.join(workload)}")
if "BENCH PASS" not in lines:
    stop(f"the bench did not pass in {arguments.log}")

events = []
for line in lines:
    fields = line.split()
    if len(fields) < 5 or fields[0] != "MONITOR":
        continue
    time, scope, kind, names, bits = float(fields[1]), fields[2], fields[3], fields[4:-1], fields[-1]
    if len(names) != len(bits) or kind not in ("levels", "strobes"):
        stop(f"cannot read the monitor line {line!r}")
    scope = scope.removesuffix(MONITOR).removeprefix(BENCH)
    events.append((time, scope, kind, dict(zip(names, bits))))
if not events:
    stop(f"no monitor lines in {arguments.log}")

notes  = [line for line in lines if re.match(r"\[\d+\.\d+ ns\] ", line)]
period = next((re.search(r"clk period (\S+) ns", line) for line in notes if "clk period" in line), None)
period = float(period[1]) if period else None

# Edges of every level, from its first known value on
edges   = {}
initial = {}
last    = {}
for time, scope, kind, values in events:
    if kind != "levels":
        continue
    for name, bit in values.items():
        key = f"{scope}.{name}"
        if bit not in "01":
            continue
        initial.setdefault(key, bit == "1")
        if key in last and bit != last[key]:
            edges.setdefault(key, []).append((time, bit == "1"))
        last[key] = bit


def edge_times(key, rising):
    return [time for time, high in edges.get(key, []) if high == rising]


def strobe_times(scope, name):
    return [time for time, where, kind, values in events
            if kind == "strobes" and where == scope and values.get(name) == "1"]


def scope_with(name):
    return next((scope for time, scope, kind, values in events if name in values), None)


# ==============================================================
# March runs
# ==============================================================

sequencer = scope_with("begin_run")
if sequencer is None:
    stop(f"no BIST sequencer in {arguments.log}")

begins      = strobe_times(sequencer, "begin_run")
aborts      = strobe_times(sequencer, "abort")
refused     = strobe_times(sequencer, "refuse")
dones       = edge_times(f"{sequencer}.done", True)
done_clears = edge_times(f"{sequencer}.done", False)
idles       = edge_times(f"{sequencer}.active", False)
if not begins:
    stop(f"no March run in {arguments.log}")

enable_pins = sorted(key for key in edges if key.endswith("_BIST_EN"))
if not enable_pins:
    stop(f"no macro BIST_EN in {arguments.log}")

runs = []
for number, begin in enumerate(begins, 1):
    following = begins[number] if number < len(begins) else math.inf
    end  = next((time for time in idles if time > begin), None)
    done = next((time for time in dones if begin < time <= (end or math.inf)), None)
    run  = {"number": number, "begin": begin, "end": end, "done": done,
            "aborted": any(begin < time <= (end or following) for time in aborts)}
    rises = [next((time for time in edge_times(pin, True) if begin < time < following), None) for pin in enable_pins]
    falls = [next((time for time in edge_times(pin, False) if begin < time < following), None) for pin in enable_pins]
    if None in rises or None in falls or len(set(rises)) > 1 or len(set(falls)) > 1:
        fail(f"the {len(enable_pins)} macro BIST_EN pins do not rise and fall together in March run {number}")
    rises = [time for time in rises if time is not None]
    falls = [time for time in falls if time is not None]
    run["rise"] = min(rises) if rises else None
    run["fall"] = max(falls) if falls else None
    runs.append(run)

# ==============================================================
# Ring loads
# ==============================================================

handshake = scope_with("ring_load")
if handshake is None:
    stop(f"no ring load handshake in {arguments.log}")

requests = [time for time, high in edges.get(f"{handshake}.request", [])]
pending  = {step: strobe_times(handshake, f"{step}_enable") for step in ("copy", "command", "snapshot")}

loads = []
for time, high in edges.get(f"{handshake}.ring_load", []):
    if high:
        loads.append({"number": len(loads) + 1, "rise": time, "fall": None, "role": ""})
    elif loads and loads[-1]["fall"] is None:
        loads[-1]["fall"] = time
if not loads or loads[-1]["fall"] is None:
    stop(f"no whole ring_load pulse in {arguments.log}")

# The handshake takes one load at a time, so an accepted load owns the
# first copy, command pulse and snapshot after its request toggles.
for load in loads:
    accepts = [time for time in requests if load["rise"] <= time <= load["fall"]]
    load["accepted"] = bool(accepts)
    after = accepts[0] if accepts else None
    for step, times in pending.items():
        load[step] = None
        if after is not None:
            while times and times[0] < after:
                times.pop(0)
            if times:
                load[step] = after = times.pop(0)
    load["end"] = load["command"] or load["fall"]

# A load starts the run whose begin_run follows its command pulse. Its
# snapshot reads a run's result while done is set, and polls the run
# before that.
for run in runs:
    start = [load for load in loads if load["command"] is not None and load["command"] < run["begin"]]
    run["start_load"] = start[-1] if start else None
    if start:
        start[-1]["role"] = f"starts run {run['number']}"
    run["result_load"] = None
    if run["done"] is not None:
        cleared = next((time for time in done_clears if time > run["done"]), math.inf)
        result  = [load for load in loads if load["snapshot"] and run["done"] < load["snapshot"] <= cleared]
        if result:
            run["result_load"] = result[0]
            result[0]["role"] = f"reads run {run['number']}"
    for load in loads:
        if not load["role"] and load["snapshot"] and \
           run["begin"] < load["snapshot"] <= (run["done"] or run["end"] or math.inf):
            load["role"] = f"polls run {run['number']}"

# ==============================================================
# Timeline
# ==============================================================

print(f"configuration  {arguments.config}, workload {' '.join(workload)}")
print(f"bench log      {arguments.log}")
print(f"window         {ns(window_from)} to {ns(window_to)} ns, {ns(window_to - window_from)} ns")
print()

# Each run's own window takes the BIST_EN edges out to the next 0.5 ns.
print("March runs (ns), with the window that holds each run's macro accesses")
print(f"  {'run':>4s} {'begin_run':>14s} {'BIST_EN rise':>14s} {'BIST_EN fall':>14s} {'done':>14s} "
      f"{'cycles':>7s}  window")
for run in runs:
    cycles = "-"
    if run["done"] is not None and period:
        cycles = f"{(run['done'] - run['begin']) / period:.0f}"
    own = "-"
    if run["rise"] is not None and run["fall"] is not None:
        own = f"{math.floor(run['rise'] * 2) / 2:,.1f} to {math.ceil(run['fall'] * 2) / 2:,.1f}"
    aborted = ", aborted" if run["aborted"] else ""
    print(f"  {run['number']:4d} {ns(run['begin']):>14s} {ns(run['rise']):>14s} {ns(run['fall']):>14s} "
          f"{ns(run['done']):>14s} {cycles:>7s}  {own}{aborted}")
if refused:
    print(f"  refused starts at {', '.join(ns(time) for time in refused)}")
print()

print("Ring loads (ns): ring_load pulse, then the copy, command pulse and snapshot in clk")
print(f"  {'load':>4s} {'rise':>14s} {'fall':>14s} {'copy':>14s} {'command':>14s} {'snapshot':>14s}  role")
for load in loads:
    role = (load["role"] or "-") if load["accepted"] else "ignored"
    print(f"  {load['number']:4d} {ns(load['rise']):>14s} {ns(load['fall']):>14s} {ns(load['copy']):>14s} "
          f"{ns(load['command']):>14s} {ns(load['snapshot']):>14s}  {role}")
print()

# ==============================================================
# Window
# ==============================================================

# A load counts from its ring_load rise to its command pulse. The start
# load's snapshot and acknowledge come two and three clk edges after
# begin_run, on and after the edge that raises BIST_EN, so they cannot
# be kept out of a window that holds every macro access.
def overlaps(first, last):
    return first < window_to and (math.inf if last is None else last) > window_from


held = [run for run in runs if overlaps(run["begin"], run["done"] or run["end"])]
if not held:
    fail("the window overlaps no March run")
elif len(held) > 1:
    fail(f"the window overlaps {len(held)} March runs ({', '.join(str(run['number']) for run in held)})")
else:
    run    = held[0]
    number = run["number"]
    polls  = [load for load in loads if load["role"] == f"polls run {number}" and overlaps(load["rise"], load["end"])]
    print(f"window         March run {number}, with {len(polls)} polling load(s): "
          f"{', '.join(str(load['number']) for load in polls) or 'none'}")
    if run["done"] is None or run["aborted"]:
        fail(f"March run {number} in the window does not reach done")
    if run["rise"] is None or run["fall"] is None or run["rise"] < window_from or run["fall"] > window_to:
        fail(f"the window misses macro accesses of March run {number}, whose BIST_EN is high from "
             f"{ns(run['rise'])} to {ns(run['fall'])} ns")
    for key, what in (("start_load", "starts"), ("result_load", "reads the result of")):
        load = run[key]
        if load is None:
            fail(f"no ring load {what} March run {number}")
        elif overlaps(load["rise"], load["end"]):
            fail(f"the window holds ring load {load['number']} ({ns(load['rise'])} to {ns(load['end'])} ns), "
                 f"which {what} March run {number}")

# ==============================================================
# Power run
# ==============================================================

# The power run simulates the routed netlist with the same bench. Its
# notes must equal the log's, and its activity over its own window must
# equal what the log gives for ring_load and every BIST_EN pin. The
# activity counts a change at a time t with from < t <= to.
def timeline_of(key, start, end):
    level = initial.get(key, False)
    for time, rising in edges.get(key, []):
        if time > start:
            break
        level = rising
    toggles = 0
    high    = 0.0
    since   = start
    for time, rising in edges.get(key, []):
        if time <= start:
            continue
        if time > end:
            break
        toggles += 1
        if level:
            high += time - since
        level = rising
        since = time
    if level:
        high += end - since
    return toggles, high


def activity_of(name, text):
    pattern = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    found   = re.search(r'^set "::so::activity\(' + pattern + r'\)" \{(\S+) (\S+)\}$', text, re.M)
    return (float(found[1]), float(found[2])) if found else None


if arguments.run is None:
    print("power run      none given, the window is checked against the bench log alone")
else:
    report_file   = arguments.run / "report.json"
    command_file  = arguments.run / "activity" / "run.log.cmd"
    bench_file    = arguments.run / "activity" / "run.log"
    activity_file = arguments.run / "activity" / "activity.tcl"
    try:
        report   = json.loads(report_file.read_text())
        command  = command_file.read_text().split()
        bench    = bench_file.read_text(errors="replace").splitlines()
        activity = activity_file.read_text()
    except (OSError, json.JSONDecodeError) as error:
        stop(f"cannot read the power run {arguments.run}: {error}")
    print(f"power run      {arguments.run}")
    failed_before = len(FAILURES)

    if report.get("checks", {}).get("power", {}).get("status") != "pass":
        fail(f"the power check of {arguments.run} did not pass")
    if any(argument not in command for argument in workload):
        fail(f"the power run did not run the workload {' '.join(workload)}")
    if "BENCH PASS" not in bench:
        fail(f"the bench did not pass in {bench_file}")
    if [line for line in bench if re.match(r"\[\d+\.\d+ ns\] ", line)] != notes:
        fail(f"the bench's notes in {bench_file} differ from those in {arguments.log}")

    bounds = {}
    for argument in command:
        found = re.match(r"\+so_(from|to)_ns=(\S+)$", argument)
        if found:
            bounds[found[1]] = float(found[2])
    if set(bounds) != {"from", "to"}:
        stop(f"{command_file} gives no window")
    if (bounds["from"], bounds["to"]) != (window_from, window_to):
        fail(f"the power run counted its activity from {ns(bounds['from'])} to {ns(bounds['to'])} ns, "
             "not over the configured window")

    length = bounds["to"] - bounds["from"]
    pins   = {"ring_load": f"{handshake}.ring_load"} | {pin: pin for pin in enable_pins}
    for name, key in pins.items():
        figures = activity_of(name, activity)
        if figures is None:
            fail(f"{activity_file} has no activity of {name}")
            continue
        run_toggles = figures[0] * length * 1e-9
        run_high    = figures[1] * length
        toggles, high = timeline_of(key, bounds["from"], bounds["to"])
        if abs(run_toggles - toggles) > 0.01 or abs(run_high - high) > 0.5:
            fail(f"{name} changes {run_toggles:.2f} times and is high for {run_high:.3f} ns in the power run, "
                 f"against {toggles} and {high:.3f} ns in the bench log")
    if len(FAILURES) == failed_before:
        print(f"power run      notes, window and the activity of {len(pins)} pins agree with the bench log")

if FAILURES:
    sys.exit(1)
print(f"PASS bist window: {ns(window_from)} to {ns(window_to)} ns holds March run {held[0]['number']} "
      "and neither the load that starts it nor the one that reads its result")
