#!/usr/bin/env python3
# ==============================================================
# lint_widths.py  Width findings and fixed widths of one level
# ==============================================================

import argparse
import re
import sys
from pathlib import Path

# The package is read by the ring map's parser. No byte code is written
# beside it, so that the checkout stays clean.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import ring_map  # noqa: E402

# The package parameters that the depth setting moves, and the widths
# among them
DEPTH_PARAMS = ("ADDR_BITS", "LOOKBACK_BITS", "LOOKBACK_LAST", "COUNT_BITS")
WIDTH_PARAMS = ("ADDR_BITS", "LOOKBACK_BITS", "COUNT_BITS")

FINDING_RE = re.compile(r"^(\S+) (\d+) (WIDTH\w*) (.*)$")
COMMENT_RE = re.compile(r"//.*$")
RANGE_DECL_RE = re.compile(r"\[([^\]]*)\]\s*(\w+)\s*(?=[,;=)\[]|$)")
CAST_RE = re.compile(r"\b(\d+)'\(")
LITERAL_RE = re.compile(r"\b(\d+)'[sS]?[bBoOdDhH]")
RANGE_RE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
PAD_RE = re.compile(r"\{\s*(?:\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|\d+\s*\{[^}]*\})\s*,")


def fail(message):
    sys.exit(f"lint_widths.py: error: {message}")


# --------------------------------------------------------------
# Findings of the elaboration
# --------------------------------------------------------------

def read_findings(path, models):
    model_paths = {Path(model).resolve() for model in models}
    counted = []
    left_out = 0
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = FINDING_RE.match(line)
        if not match:
            fail(f"{path}: cannot read finding '{line}'")
        file_name, number, kind, text = match.groups()
        if Path(file_name).resolve() in model_paths:
            left_out += 1
        else:
            counted.append(f"{file_name}:{number}: {kind} {text}")
    return counted, left_out


# --------------------------------------------------------------
# Literal widths beside depth names
# --------------------------------------------------------------

def depth_names(text, names):
    """Names declared with a range that holds a depth name."""
    found = set()
    for line in text.split("\n"):
        line = COMMENT_RE.sub("", line)
        for bounds, name in RANGE_DECL_RE.findall(line):
            if any(re.search(rf"\b{known}\b", bounds) for known in names):
                found.add(name)
    return found


def literal_widths(line, widths):
    found = []
    for match in CAST_RE.finditer(line):
        if int(match.group(1)) in widths:
            found.append(f"cast {match.group(1)}'(")
    for match in LITERAL_RE.finditer(line):
        if int(match.group(1)) in widths:
            found.append(f"literal {match.group(0)}")
    for match in RANGE_RE.finditer(line):
        high, low = int(match.group(1)), int(match.group(2))
        if high - low + 1 in widths:
            found.append(f"range {match.group(0)}")
    for match in PAD_RE.finditer(line):
        found.append(f"padding {match.group(0).rstrip(',').strip()}")
    return found


def scan_sources(package, sources, defines):
    params, structs = ring_map.parse_package(package, defines)
    widths = {params[name] for name in WIDTH_PARAMS}
    shared = set(DEPTH_PARAMS) | depth_names(ring_map.preprocess(package, defines), DEPTH_PARAMS)

    faults = []
    for source in sources:
        text = ring_map.preprocess(source, defines)
        names = shared | depth_names(text, shared)
        pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")
        for number, line in enumerate(text.split("\n"), 1):
            line = COMMENT_RE.sub("", line)
            used = pattern.search(line)
            if not used:
                continue
            for what in literal_widths(line, widths):
                faults.append(f"{source}:{number}: {what} beside {used.group(1)}: {line.strip()}")
    return sorted(widths), faults


def main():
    parser = argparse.ArgumentParser(description="Judge the width lint of one level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--define", action="append", default=[], metavar="NAME")
    parser.add_argument("--findings", type=Path, required=True,
                        help="FILE LINE CLASS TEXT, one width finding a line")
    parser.add_argument("--models", nargs="*", default=[], help="kit models, whose findings are left out")
    parser.add_argument("--package", type=Path, required=True)
    parser.add_argument("sources", type=Path, nargs="+", help="the RTL of the level")
    arguments = parser.parse_args()

    counted, left_out = read_findings(arguments.findings, arguments.models)
    widths, faults = scan_sources(arguments.package, arguments.sources, set(arguments.define))

    def count(number, noun):
        return f"{number} {noun}" if number == 1 else f"{number} {noun}s"

    label = f"lint widths {arguments.level}"
    for finding in counted:
        print(f"FAIL {label}: {finding}")
    for fault in faults:
        print(f"FAIL {label}: {fault}")
    print(f"{label}: {count(len(counted), 'width warning')} in the RTL, "
          f"{left_out} in the kit's models left out")
    print(f"{label}: {count(len(faults), 'literal width')} of {', '.join(map(str, widths))} bits beside depth names")
    if counted or faults:
        sys.exit(1)
    print(f"PASS {label}")


if __name__ == "__main__":
    main()
