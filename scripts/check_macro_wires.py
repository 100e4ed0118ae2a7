#!/usr/bin/env python3
# ==============================================================
# check_macro_wires.py  Signal wiring over the macro outlines
# ==============================================================

import argparse
import sys

from layout_reader import Design, Library, LayoutError, contains, overlap, plain, subtract


def fail(message):
    print(f"FAIL macro wires: {message}")
    return 1


def microns(box, units):
    return " ".join(f"{value / units:.3f}" for value in box)


# ==============================================================
# Rule
# ==============================================================

# Only the power grid may run over a macro. A shape of a regular net on
# a routing layer may enter a macro's outline only where it reaches one
# of that macro's pins on the net:
#   - inside the pin's LEF shape, on the pin's layer
#   - as a via whose location lies inside the pin's shape on one of the
#     via's layers (the landing), with all its layers
#   - beside a pin shape that lies on the outline's edge, no deeper into
#     the macro than the pin and at most one track pitch of the layer
#     along the edge. The router reaches pins that lie off its tracks
#     with a short jog along the edge, and this band holds that jog and
#     its patches.
# Any other part over the outline fails.

def access_shapes(outline, pins, library, units):
    """Each pin's shapes with the band beside it along the outline's edge."""
    result = {}
    for pin, shapes in pins.items():
        result[pin] = list(shapes)
        for layer, box in shapes:
            pitch = library.pitches.get(layer)
            if pitch is None:
                continue
            along_x = round(pitch[0] * units)
            along_y = round(pitch[-1] * units)
            if box[1] == outline[1] or box[3] == outline[3]:
                result[pin].append((layer, (box[0] - along_x, box[1], box[2] + along_x, box[3])))
            if box[0] == outline[0] or box[2] == outline[2]:
                result[pin].append((layer, (box[0], box[1] - along_y, box[2], box[3] + along_y)))
    return result


# ==============================================================
# Check
# ==============================================================

class MacroWires:
    """Checks each net as the DEF is read, against the macros placed before."""

    def __init__(self, design, macro_masters):
        self.design = design
        self.macro_masters = macro_masters
        self.macros = None
        self.failures = 0
        self.shape_count = 0
        self.over_count = 0

    def place_macros(self):
        self.macros = {}
        for name, (master, _, _) in sorted(self.design.components.items()):
            if master in self.macro_masters:
                outline, pins = self.design.placed_macro(name)
                self.macros[name] = (outline, pins,
                                     access_shapes(outline, pins, self.design.library, self.design.units))
        self.routing = self.design.library.routing_layers()
        if self.macros:
            self.low_y = min(outline[1] for outline, _, _ in self.macros.values())
            self.high_y = max(outline[3] for outline, _, _ in self.macros.values())

    def check(self, net):
        if self.macros is None:
            self.place_macros()
        if not self.macros:
            return
        macros = self.macros
        shapes = self.design.shapes(net)
        self.shape_count += len(shapes)

        # Allowed shapes by macro
        own_pins = {}
        allowed = {}
        for instance, pin in net.connections:
            if instance in macros:
                own_pins.setdefault(instance, []).extend(macros[instance][1].get(pin, []))
                allowed.setdefault(instance, []).extend(macros[instance][2].get(pin, []))
        via_layers = {}
        if own_pins:
            for layer, box, kind in shapes:
                if kind not in ("wire", "patch"):
                    via_layers.setdefault(kind, set()).add(layer)
        for instance, pins in own_pins.items():
            landings = {via for via, layers in via_layers.items()
                        if any(pin_layer in layers and contains(pin_box, via[1], via[2])
                               for pin_layer, pin_box in pins)}
            allowed[instance].extend((layer, box) for layer, box, kind in shapes if kind in landings)

        offences = []
        for layer, box, kind in shapes:
            if layer not in self.routing or box[3] <= self.low_y or box[1] >= self.high_y:
                continue
            for instance, (outline, _, _) in macros.items():
                inside = overlap(box, outline)
                if inside is None:
                    continue
                self.over_count += 1
                remainder = [inside]
                for allowed_layer, allowed_box in allowed.get(instance, []):
                    if allowed_layer == layer:
                        remainder = subtract(remainder, allowed_box)
                if remainder:
                    offences.append((layer, instance, box))

        if offences:
            layer, instance, box = offences[0]
            more = f", and {len(offences) - 1} more shapes" if len(offences) > 1 else ""
            self.failures += fail(f"{plain(net.name)} {layer} over {plain(instance)} at "
                                  f"({microns(box, self.design.units)}){more}")


def main():
    parser = argparse.ArgumentParser(description="Find regular wiring over the macro outlines of a DEF.")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--macro-lef", action="append", required=True)
    arguments = parser.parse_args()

    try:
        library = Library().read(arguments.lef)
        macro_masters = set()
        for path in arguments.macro_lef:
            before = set(library.macros)
            library.read(path)
            macro_masters |= {name for name in set(library.macros) - before
                              if library.macros[name].macro_class == "BLOCK"}
        design = Design(library)
        check = MacroWires(design, macro_masters)
        design.read(arguments.design, on_net=check.check)
    except (OSError, LayoutError, ValueError, IndexError) as error:
        return fail(f"cannot read {arguments.design}: {error}")

    macro_count = len(check.macros or {})
    if not macro_count or not design.net_count:
        return fail(f"{macro_count} macros and {design.net_count} nets read from {arguments.design}")

    # Summary
    masters = sorted({design.components[name][0] for name in check.macros})
    print(f"macro wires: {macro_count} macros ({', '.join(masters)}) and {design.net_count} nets with "
          f"{check.shape_count} shapes read from {arguments.design}")
    print(f"macro wires: {check.over_count} shapes enter a macro outline, "
          f"{check.failures} nets reach beyond their own pins")
    if check.failures:
        print(f"FAIL macro wires: {check.failures} nets over a macro")
        return 1
    print("PASS macro wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
