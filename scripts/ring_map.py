#!/usr/bin/env python3
# ==============================================================
# ring_map.py  Ring register map from the package structs
# ==============================================================

import argparse
import ast
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The level built without defines. Its map stands under the register
# map heading of the interface, so it carries no title of its own.
BASE_LEVEL = "ctc_chip"

# Segments from ring_out (bit 0) towards ring_in. ring_error is the
# only ring bit that is not a struct field in the package.
SEGMENTS = ["ctrl_cfg_t", "ring_error", "status_t", "dp_cfg_t"]

ACCESS = {
    "dp_cfg_t":   "RW",
    "ctrl_cfg_t": "RW",
    "ring_error": "R",
    "status_t":   "R",
}

# --------------------------------------------------------------
# Field meanings
# --------------------------------------------------------------

MEANING = {
    "gate_width_high":
        "Coincidence gate width of every high discriminator, "
        "value + 1 valid vectors (1 to 8).",
    "gate_width_low":
        "Coincidence gate width of every low discriminator, "
        "value + 1 valid vectors (1 to 8).",
    "sum_length":
        "Sliding sum length of channel c, value + 1 aligned samples "
        "(1 to 4) including the current one.",
    "align_delay":
        "Alignment delay of channel c in valid vectors. A value above "
        "ALIGN_DEPTH - 1 ({last_tap} as built) acts as ALIGN_DEPTH - 1.",
    "majority_count":
        "Number of set adjacent low gates, besides the patch's own, "
        "that a majority needs.",
    "adjacency":
        "1 at [p][q] when patch q counts as a neighbour of patch p. "
        "The bit at [p][p] is ignored.",
    "threshold_high":
        "High threshold of patch p. A hit is a patch sum equal to or "
        "above it.",
    "threshold_low":
        "Low threshold of patch p. A hit is a patch sum equal to or "
        "above it.",
    "crossbar":
        "Slot s of patch p. Bit 4 enables the slot and bits 3:0 select "
        "the channel. A disabled slot or a channel of 12 to 15 adds zero.",
    "trig_enable":
        "Bit 0 enables trig[0] (majority), bit 1 enables trig[1] "
        "(high threshold).",
    "patch_hold":
        "1 suspends patch buffer writes, and each load then reads port B "
        "of the patch macros at readback_addr once, for its snapshot.",
    "readback_addr":
        "Patch buffer address read while patch_hold is 1.",
    "lookback":
        "Vectors between the event and the most recent vector written "
        "at the accept (0 to {lookback_last}).{lookback_clamp}",
    "chip_id":
        "Second header byte of every frame.",
    "command":
        "One-cycle commands issued after the copy. Bit 0 link reset, "
        "bit 1 datapath reset, bit 2 BIST start, bit 3 clear status. "
        "Reads back as zero.",
    "ring_error":
        "A ring_load was ignored because a copy handshake was in "
        "progress. Cleared when captured.",
    "patch_word":
        "Patch word at readback_addr, patch_mem[k] in field bits "
        "32k+31 to 32k. Zero while patch_hold is 0 or BIST runs, and "
        "in a load whose readback read fell while BIST held the ports.",
    "trig_count_high":
        "Rising edges of trig[1], wrapping.",
    "trig_count_major":
        "Rising edges of trig[0], wrapping.",
    "accept_dropped":
        "Accepts refused at once or dropped while pending, wrapping.",
    "accept_count":
        "Frames started, wrapping.",
    "dropped_vectors":
        "Vectors dropped at a full FIFO, wrapping. Cleared by rst_n "
        "and by a link reset only.",
    "written_count":
        "Vectors written since the last restart of the window, "
        "saturating at {written_full}.",
    "timestamp":
        "Timestamp that the next vector will carry, written or not.",
    "bist_cycles":
        "Clock cycles of the last BIST run.",
    "bist_fail":
        "Bit 2m + p is the fail flag of macro m (raw_mem[0], raw_mem[1], "
        "patch_mem[0] to patch_mem[3]) on port p (A = 0, B = 1).",
    "bist_done":
        "BIST has finished since the last start.",
    "bist_running":
        "BIST is running.",
    "bist_refused":
        "A BIST start was refused. Sticky until clear status.",
    "fifo_overflow":
        "A vector was dropped at a full FIFO. Sticky until clear status.",
}

INDEX_LETTERS = {
    "CHANNELS": ["c"],
    "PATCHES":  ["p", "q"],
    "SLOTS":    ["s"],
}


def fail(message):
    sys.exit(f"ring_map.py: error: {message}")


# --------------------------------------------------------------
# Constant expressions
# --------------------------------------------------------------

def evaluate(expression, params, structs, where):
    text = expression.strip()

    def bits_of(match):
        name = match.group(1)
        if name not in structs:
            fail(f"{where}: $bits of unknown type {name}")
        return str(structs[name]["width"])

    text = re.sub(r"\$bits\s*\(\s*(\w+)\s*\)", bits_of, text)

    try:
        tree = ast.parse(text, mode="eval")
    except SyntaxError:
        fail(f"{where}: cannot parse expression '{expression.strip()}'")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in params:
                fail(f"{where}: unknown name {node.id}")
            return params[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.BinOp):
            left = walk(node.left)
            right = walk(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            if isinstance(node.op, ast.FloorDiv):
                return left // right
            if isinstance(node.op, ast.LShift):
                return left << right
        fail(f"{where}: unsupported expression '{expression.strip()}'")

    return walk(tree)


# --------------------------------------------------------------
# Conditional text
# --------------------------------------------------------------

DIRECTIVE_RE = re.compile(r"^\s*`(\w+)\b\s*(\w*)")


def preprocess(path, defines):
    """Blank the lines that the defines leave out, so that line numbers hold."""
    try:
        lines = path.read_text().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # Each open block holds whether its own branch is taken and
    # whether one of its branches has been taken.
    blocks = []
    out = []
    for number, line in enumerate(lines, 1):
        active = all(taken for taken, _ in blocks)
        match = DIRECTIVE_RE.match(line)
        if not match:
            if "`" in line and active:
                fail(f"{path.name}:{number}: directive not supported: '{line.strip()}'")
            out.append(line if active else "")
            continue
        directive, name = match.groups()
        if directive in ("ifdef", "ifndef"):
            if not name:
                fail(f"{path.name}:{number}: `{directive} without a name")
            taken = (name in defines) == (directive == "ifdef")
            blocks.append((taken, taken))
        elif directive == "elsif":
            if not blocks or not name:
                fail(f"{path.name}:{number}: misplaced `elsif")
            _, done = blocks[-1]
            taken = not done and name in defines
            blocks[-1] = (taken, done or taken)
        elif directive == "else":
            if not blocks:
                fail(f"{path.name}:{number}: `else without `ifdef")
            _, done = blocks[-1]
            blocks[-1] = (not done, True)
        elif directive == "endif":
            if not blocks:
                fail(f"{path.name}:{number}: `endif without `ifdef")
            blocks.pop()
        else:
            fail(f"{path.name}:{number}: directive `{directive} not supported")
        out.append("")
    if blocks:
        fail(f"{path}: `ifdef without `endif")
    return "\n".join(out)


# --------------------------------------------------------------
# Package parser
# --------------------------------------------------------------

PARAM_RE = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
DEPTH_RE = re.compile(r"parameter\s+int\s+ALIGN_DEPTH\s*=\s*(\d+)\s*[,)]")
MODULE_RE = re.compile(r"^\s*module\s+(\w+)", re.M)
STRUCT_RE = re.compile(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", re.S)
FIELD_RE = re.compile(r"^logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*;\s*(?://\s*(.*))?$")
DIM_RE = re.compile(r"\[([^:\]]+):([^\]]+)\]")
TYPEDEF_RE = re.compile(r"\btypedef\b")
LOCALPARAM_RE = re.compile(r"\blocalparam\b")


def parse_struct(body, name, params, where):
    fields = []
    for number, raw in enumerate(body.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("//"):
            continue
        match = FIELD_RE.match(line)
        if not match:
            fail(f"{where}: struct {name}: cannot parse '{line}'")
        dims_text, field, comment = match.groups()
        dims = []
        for high, low in DIM_RE.findall(dims_text):
            high_value = evaluate(high, params, {}, where)
            low_value = evaluate(low, params, {}, where)
            if low_value != 0 or high_value < 0:
                fail(f"{where}: {name}.{field}: range [{high}:{low}] is not [N-1:0]")
            dims.append((high.strip(), high_value + 1))
        fields.append({"name": field, "dims": dims, "comment": comment or ""})
    if not fields:
        fail(f"{where}: struct {name} has no fields")

    # First field is the most significant.
    offset = 0
    for field in reversed(fields):
        width = 1
        for _, size in field["dims"]:
            width *= size
        field["width"] = width
        field["low"] = offset
        offset += width
    return {"fields": fields, "width": offset}


def parse_package(path, defines):
    text = preprocess(path, defines)
    if "/*" in text:
        fail(f"{path}: block comments are not supported")

    params = {}
    structs = {}
    position = 0
    while True:
        param = PARAM_RE.search(text, position)
        struct = STRUCT_RE.search(text, position)
        candidates = [m for m in (param, struct) if m]
        if not candidates:
            break
        match = min(candidates, key=lambda m: m.start())
        line = text.count("\n", 0, match.start()) + 1
        where = f"{path.name}:{line}"
        if match is param:
            params[match.group(1)] = evaluate(match.group(2), params, structs, where)
        else:
            structs[match.group(2)] = parse_struct(match.group(1), match.group(2), params, where)
        position = match.end()

    # Every typedef and localparam must have been understood.
    if len(TYPEDEF_RE.findall(text)) != len(structs):
        fail(f"{path}: a typedef other than a packed struct was found")
    if len(LOCALPARAM_RE.findall(text)) != len(params):
        fail(f"{path}: a localparam that is not 'localparam int' was found")
    return params, structs


def parse_top(path, defines):
    text = preprocess(path, defines)
    modules = MODULE_RE.findall(text)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules where one top was expected")
    match = DEPTH_RE.search(text)
    if not match:
        fail(f"{path}: no default for parameter ALIGN_DEPTH")
    return modules[0], int(match.group(1))


# --------------------------------------------------------------
# Ring layout
# --------------------------------------------------------------

def element_formula(field, base):
    dims = field["dims"]
    if len(dims) < 2:
        return ""
    used = {}
    letters = []
    for position, (expression, _) in enumerate(dims):
        key = expression.split("-")[0].strip()
        if key not in INDEX_LETTERS:
            if position != len(dims) - 1:
                fail(f"{field['name']}: cannot name the index of dimension [{expression}]")
            letters.append("b")
            continue
        choices = INDEX_LETTERS[key]
        count = used.get(key, 0)
        if count >= len(choices):
            fail(f"{field['name']}: no index letter left for {key}")
        letters.append(choices[count])
        used[key] = count + 1

    terms = [str(base)]
    stride = 1
    strides = []
    for _, size in reversed(dims):
        strides.append(stride)
        stride *= size
    strides.reverse()
    for letter, step in zip(letters, strides):
        terms.append(letter if step == 1 else f"{step}{letter}")
    index = "".join(f"[{letter}]" for letter in letters)
    return f"{field['name']}{index} is bit {' + '.join(terms)}."


def check_comment(field, struct_name, low, where):
    high = low + field["width"] - 1
    match = re.match(r"^(\d+)(?::(\d+))?", field["comment"])
    if not match:
        fail(f"{where}: {struct_name}.{field['name']}: comment gives no bit position")
    first = int(match.group(1))
    last = int(match.group(2)) if match.group(2) else first
    relative = (field["low"] + field["width"] - 1, field["low"])
    absolute = (high, low)
    if (first, last) not in (relative, absolute):
        fail(f"{where}: {struct_name}.{field['name']}: comment says {first}:{last}, "
             f"layout gives {relative[0]}:{relative[1]} in the struct and "
             f"{absolute[0]}:{absolute[1]} in the ring")


def field_texts(params, depth):
    last = params["LOOKBACK_LAST"]
    field_last = (1 << params["LOOKBACK_BITS"]) - 1
    clamp = ""
    if last < field_last:
        clamp = f" A value of {last + 1} to {field_last} is taken as {last}."
    return {
        "last_tap":       depth - 1,
        "lookback_last":  last,
        "lookback_clamp": clamp,
        "written_full":   1 << params["ADDR_BITS"],
    }


def build_rows(params, structs, source, depth, check_comments):
    for name in ("ADDR_BITS", "LOOKBACK_BITS", "LOOKBACK_LAST"):
        if name not in params:
            fail(f"{source}: localparam {name} not found")
    texts = field_texts(params, depth)

    rows = []
    offset = 0
    seen = set()
    for segment in SEGMENTS:
        if segment == "ring_error":
            rows.append((offset, offset, "ring_error", ACCESS[segment], MEANING["ring_error"]))
            seen.add("ring_error")
            offset += 1
            continue
        if segment not in structs:
            fail(f"{source}: struct {segment} not found")
        for field in reversed(structs[segment]["fields"]):
            name = field["name"]
            if name not in MEANING:
                fail(f"{source}: {segment}.{name} has no meaning in ring_map.py")
            if name in seen:
                fail(f"{source}: field name {name} appears twice in the ring")
            seen.add(name)
            low = offset + field["low"]
            if check_comments:
                check_comment(field, segment, low, source)
            access = "W" if name == "command" else ACCESS[segment]
            meaning = MEANING[name].format(**texts)
            if name == "align_delay" and depth > 2 ** field["dims"][-1][1]:
                fail(f"{source}: align_delay cannot reach tap {depth - 1}")
            formula = element_formula(field, low)
            if formula:
                meaning = f"{meaning} {formula}"
            rows.append((low + field["width"] - 1, low, name, access, meaning))
        offset += structs[segment]["width"]

    stale = set(MEANING) - seen
    if stale:
        fail(f"ring_map.py describes fields that the package lacks: {', '.join(sorted(stale))}")

    # Totals against the package's own sizes
    expected = {
        "RING_BITS":     offset,
        "CTRL_BITS":     structs["ctrl_cfg_t"]["width"] + 1 + structs["status_t"]["width"],
        "DP_BITS":       structs["dp_cfg_t"]["width"],
        "STATUS_BITS":   structs["status_t"]["width"],
        "CTRL_CFG_BITS": structs["ctrl_cfg_t"]["width"],
    }
    for name, value in expected.items():
        if name not in params:
            fail(f"{source}: localparam {name} not found")
        if params[name] != value:
            fail(f"{source}: {name} is {params[name]}, the struct layout gives {value}")

    rows.sort(key=lambda row: row[0], reverse=True)
    return rows, offset


# --------------------------------------------------------------
# Table output
# --------------------------------------------------------------

def wrap(cell, width):
    # A cell line that starts with "+ 1" or "- 1" would read as a list,
    # so the operators stay joined to their operands.
    joined = re.sub(r" ([+-]) ", "\x00\\1\x00", cell)
    lines = textwrap.wrap(joined, width, break_on_hyphens=False) or [""]
    return [line.replace("\x00", " ") for line in lines]


def grid_table(header, rows, widths):
    def rule(char):
        return "+" + "+".join(char * (width + 2) for width in widths) + "+"

    def lines(cells):
        wrapped = [wrap(cell, width) for cell, width in zip(cells, widths)]
        height = max(len(column) for column in wrapped)
        out = []
        for index in range(height):
            parts = []
            for column, width in zip(wrapped, widths):
                value = column[index] if index < len(column) else ""
                parts.append(" " + value.ljust(width) + " ")
            out.append("|" + "|".join(parts) + "|")
        return out

    out = [rule("-")]
    out += lines(header)
    out.append(rule("="))
    for row in rows:
        out += lines(row)
        out.append(rule("-"))
    return out


def write_map(rows, total, sources, level, output):
    cells = []
    for high, low, name, access, meaning in rows:
        bits = str(high) if high == low else f"{high}:{low}"
        cells.append([bits, name, access, "0", meaning])
    header = ["Bits", "Field", "Access", "Reset", "Meaning"]
    widths = [9, 16, 6, 5, 58]
    for row in cells:
        for column in range(4):
            if len(row[column]) > widths[column]:
                fail(f"{row[1]}: column {header[column]} is too narrow")

    text = [
        f".. Generated by scripts/ring_map.py from {sources}.",
        "   Do not edit by hand; run the script again after a change to either file.",
        "",
    ]
    if level != BASE_LEVEL:
        title = f"Ring register map of {level}"
        text += [title, "-" * len(title), ""]
    text += [
        f"The chip's shift register holds {total} bits. Bit 0 drives ring_out and",
        f"bit {total - 1} is loaded from ring_in. Access RW marks configuration that",
        "reads back the value just loaded, W a field that reads back as zero,",
        "and R status captured from the snapshot. Every field resets to zero.",
        "Where a field is an array, the last column gives the position of each",
        "element bit.",
        "",
    ]
    text += grid_table(header, cells, widths)
    text.append("")
    output.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Write the ring register map.")
    parser.add_argument("--package", type=Path, default=ROOT / "rtl" / "ctc_pkg.sv")
    parser.add_argument("--top", type=Path, default=ROOT / "rtl" / "ctc_chip.sv")
    parser.add_argument("--output", type=Path, default=ROOT / "doc" / "ring_map.rst")
    parser.add_argument("--define", action="append", default=[], metavar="NAME",
                        help="macro defined for the level, such as CTC_LONG")
    arguments = parser.parse_args()

    names = []
    for path in (arguments.package, arguments.top):
        try:
            names.append(path.resolve().relative_to(ROOT).as_posix())
        except ValueError:
            names.append(path.name)

    # The bit positions in the package's comments are those of the base
    # level, so another level checks them on the base level's layout.
    defines = set(arguments.define)
    if defines:
        base_params, base_structs = parse_package(arguments.package, set())
        _, base_depth = parse_top(arguments.top, set())
        build_rows(base_params, base_structs, names[0], base_depth, check_comments=True)

    params, structs = parse_package(arguments.package, defines)
    level, depth = parse_top(arguments.top, defines)
    rows, total = build_rows(params, structs, names[0], depth, check_comments=not defines)

    sources = " and ".join(names)
    if defines:
        sources += f" with {', '.join(sorted(defines))} defined"
    write_map(rows, total, sources, level, arguments.output)


if __name__ == "__main__":
    main()
