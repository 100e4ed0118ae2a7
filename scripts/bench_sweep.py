#!/usr/bin/env python3
# ==============================================================
# bench_sweep.py  Testbench runs over clk periods and seeds
# ==============================================================

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_CELLS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v"),
]
RING_STEP_NS = 7.3


# --------------------------------------------------------------
# Build
# --------------------------------------------------------------

def build(source, design, out, extra, jobs):
    bench = design["bench"]
    defines = ["-D%s=%s" % item for item in bench.get("defines", {}).items()]
    files = [f for f in design["files"] if not f.endswith("ctc_pkg.sv")]
    files = ["rtl/ctc_pkg.sv"] + files + bench["files"]
    command = (["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-DFUNCTIONAL"]
               + defines
               + ["--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(jobs),
                  "--output-split-cfuncs", "1000", "--Mdir", os.path.join(out, "obj"),
                  "--top-module", bench["top"], "-o", "bench"]
               + KIT_CELLS + files + [os.path.abspath(f) for f in extra])
    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "build.log")
    with open(log, "w") as handle:
        status = subprocess.call(command, cwd=source, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        sys.exit("bench_sweep: the build failed, see %s" % log)
    return os.path.join(out, "obj", "bench")


# --------------------------------------------------------------
# Runs
# --------------------------------------------------------------

# Seed 0 runs the listed plusargs as they stand. Seed k adds 1000 k to
# the run's +seed and starts the ring clock k x 7.3 ns later, which moves
# the random stimulus and the phases of smp_clk and ring_clk against clk.
def run_plusargs(listed, seed):
    words = listed.split()
    if seed == 0:
        return words
    base = 1
    kept = []
    for word in words:
        match = re.match(r"\+seed=(\d+)$", word)
        if match:
            base = int(match.group(1))
        else:
            kept.append(word)
    return kept + ["+seed=%d" % (base + 1000 * seed), "+ring_offset_ns=%.1f" % (RING_STEP_NS * seed)]


def run_name(listed):
    return ",".join(word.lstrip("+") for word in listed.split())


# A run passes on BENCH PASS and a zero exit, without a BENCH FAIL line
def one_run(binary, source, log, plusargs, period, timeout):
    command = [binary, "+verilator+seed+1"] + plusargs + ["+period_ns=%s" % period]
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.call(command, cwd=source, stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=timeout)
    except subprocess.TimeoutExpired:
        status = "time-out"
    seconds = time.time() - start
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    digests = [line for line in lines if line.startswith("PORT DIGEST")]
    passed = status == 0 and not failures and "BENCH PASS" in lines
    return {"passed": passed, "status": status, "failures": failures, "seconds": seconds,
            "digest": digests[-1] if digests else ""}


# --------------------------------------------------------------
# Table
# --------------------------------------------------------------

def table(results, runs, columns):
    width = max(len(run_name(run)) for run in runs)
    head = "%-*s" % (width, "run") + "".join("  %-12s" % ("%s/%d" % column) for column in columns)
    lines = [head, "-" * len(head)]
    for run in runs:
        cells = []
        for column in columns:
            result = results[(run, column)]
            cells.append("  %-12s" % ("pass" if result["passed"] else "FAIL"))
        lines.append("%-*s" % (width, run_name(run)) + "".join(cells))
    lines.append("")
    for run in runs:
        for column in columns:
            result = results[(run, column)]
            if not result["passed"]:
                first = result["failures"][0] if result["failures"] else "status %s" % result["status"]
                lines.append("%s at %s ns, seed %d: %s" % (run_name(run), column[0], column[1], first))
    return lines


def main():
    parser = argparse.ArgumentParser(description="testbench runs over clk periods and seeds")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--source", default=".", help="checkout whose RTL and bench are built")
    parser.add_argument("--periods", default="7.0,7.143,7.5,8.0,8.333,8.4")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--tests", default="", help="run names to keep, comma separated")
    parser.add_argument("--extra", action="append", default=[], help="another source file")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--out", default="")
    parser.add_argument("--binary", default="", help="a bench built before, instead of a build")
    args = parser.parse_args()

    source = os.path.abspath(args.source)
    with open(os.path.join(source, args.design)) as handle:
        design = json.load(handle)
    out = os.path.abspath(args.out or os.path.join("build", "checks", "bench_sweep", design["top"]))
    binary = args.binary or build(source, design, out, args.extra, args.jobs)

    runs = design["bench"]["plusargs"]
    if args.tests:
        keep = args.tests.split(",")
        runs = [run for run in runs if run.split()[0][len("+test="):] in keep]
    periods = args.periods.split(",")
    seeds = [int(seed) for seed in args.seeds.split(",")]
    columns = [(period, seed) for period in periods for seed in seeds]

    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for column in columns:
            for run in runs:
                log = os.path.join(out, "logs", "%s_%s_%d.log" % (run_name(run), column[0], column[1]))
                jobs[(run, column)] = pool.submit(one_run, binary, source, log,
                                                  run_plusargs(run, column[1]), column[0],
                                                  args.timeout)
    results = {key: job.result() for key, job in jobs.items()}

    lines = ["%s, %s, %d runs" % (design["top"], args.design, len(results)), ""]
    lines += table(results, runs, columns)
    digests = [(key, result["digest"]) for key, result in results.items() if result["digest"]]
    if digests:
        lines.append("")
        for (run, column), digest in sorted(digests):
            lines.append("%s at %s ns, seed %d: %s" % (run_name(run), column[0], column[1], digest))
    lines.append("")
    lines.append("bench seconds by column: " + ", ".join(
        "%s/%d %.0f" % (column + (sum(results[(run, column)]["seconds"] for run in runs),))
        for column in columns))
    with open(os.path.join(out, "table.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if all(result["passed"] for result in results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
