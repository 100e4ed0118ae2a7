#!/usr/bin/env python3
# ==============================================================
# view_pins.py  Abstract pins against GDS labels and netlist ports
# ==============================================================

import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL views: {message}")
    return 1


# --------------------------------------------------------------
# Readers
# --------------------------------------------------------------

def read_lef(path, top):
    """Pins of the macro as {name: (use, direction, [(layer, box)])}."""
    pins = {}
    macro = pin = layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", "", []]
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "USE":
            pins[pin][0] = words[1]
        elif pin and words[0] == "DIRECTION":
            pins[pin][1] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            box = [float(value) for value in words[-4:]]
            pins[pin][2].append((layer, box))
    return pins


def read_label_layers(path):
    """GDS layer and datatype of each routing layer's pin labels."""
    layers = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            layers[(int(words[2]), int(words[3]))] = words[1].split("/")[0]
    return layers


def read_labels(path, top, label_layers):
    """Labels of the top cell as [(text, layer, x, y)] in microns."""
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{path} holds no cell {top}")
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = label_layers.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in cell.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            labels.append((text.string, layer, text.x * layout.dbu, text.y * layout.dbu))
    return labels


def read_ports(path, top):
    """Ports of the top module as {name: direction}, one a bit."""
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;")
    for line in open(path):
        if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
            inside = True
        elif inside and re.match(r"^\s*endmodule\b", line):
            break
        elif inside:
            match = declaration.match(line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return ports


# --------------------------------------------------------------
# Comparison
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the abstract's pins with the GDS and netlists.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pg-netlist", required=True)
    arguments = parser.parse_args()

    try:
        pins = read_lef(arguments.lef, arguments.top)
        labels = read_labels(arguments.gds, arguments.top, read_label_layers(arguments.layer_map))
        ports = read_ports(arguments.netlist, arguments.top)
        pg_ports = read_ports(arguments.pg_netlist, arguments.top)
    except (OSError, ValueError, RuntimeError) as error:
        return fail(f"cannot read the views: {error}")

    failures = 0
    lef_names = set(pins)
    label_names = {label[0] for label in labels}
    signal_pins = {name for name, (use, _, _) in pins.items() if use == "SIGNAL"}
    supply_pins = {name for name, (use, _, _) in pins.items() if use in ("POWER", "GROUND")}

    if not pins or not labels or not ports:
        return fail(f"{len(pins)} LEF pins, {len(labels)} GDS labels and {len(ports)} netlist ports")

    for what, names in (("GDS labels", label_names), ("supply netlist ports", set(pg_ports))):
        for name in sorted(lef_names - names):
            failures += fail(f"LEF pin {name} has no match among the {what}")
        for name in sorted(names - lef_names):
            failures += fail(f"{what[:-1]} {name} has no LEF pin")
    for name in sorted(signal_pins ^ set(ports)):
        failures += fail(f"{name} is a signal pin on one side only of the LEF and the netlist")
    if signal_pins | supply_pins != lef_names:
        failures += fail(f"LEF pins without signal or supply use: {sorted(lef_names - signal_pins - supply_pins)}")

    for name in sorted(signal_pins & set(ports)):
        lef_direction = pins[name][1].lower()
        if lef_direction != ports[name]:
            failures += fail(f"{name} is {lef_direction} in the LEF and {ports[name]} in the netlist")

    placed = 0
    for text, layer, x, y in labels:
        shapes = [box for shape_layer, box in pins.get(text, ["", "", []])[2] if shape_layer == layer]
        if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in shapes):
            placed += 1
        else:
            failures += fail(f"label {text} on {layer} at ({x:.3f}, {y:.3f}) lies in no {layer} shape of pin {text}")

    print(f"views: pins  {arguments.top}.lef {len(pins)} ({len(signal_pins)} signal, {len(supply_pins)} supply), "
          f"GDS {len(label_names)} names in {len(labels)} labels, netlist {len(ports)} ports, "
          f"with supplies {len(pg_ports)}")
    print(f"views: pins  {placed} of {len(labels)} labels inside a shape of their pin on the label's layer")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
