#!/usr/bin/env python3
# ==============================================================
# check_handoff_gds.py  Hand-off GDS against the final layout
# ==============================================================

import argparse
import hashlib
import sys

import klayout.db as kdb

from layout_reader import Design, Library, LayoutError, plain


def fail(message):
    print(f"FAIL handoff gds: {message}")
    return 1


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def microns(box, units):
    return " ".join(f"{value / units:.3f}" for value in box)


def net_layer(path, layer):
    """GDS layer and datatype of a routing layer's net shapes in the layer map."""
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and words[0] == layer and "NET" in words[1].split(","):
            return int(words[2]), int(words[3])
    return None


# ==============================================================
# Changed wiring
# ==============================================================

def changed_nets(final_path, base_path, library):
    """Names of the nets whose statement differs, and of the nets kept."""
    digests = {}
    for label, path in (("final", final_path), ("base", base_path)):
        def keep(net):
            digests.setdefault(net.name, {})[label] = (net.digest, net.use)

        design = Design(library)
        design.read(path, on_net=keep)
        if not design.net_count:
            raise LayoutError(f"no net read from {path}")
    changed = set()
    for name, sides in digests.items():
        final = sides.get("final")
        if final is None or final[1] in ("POWER", "GROUND"):
            continue
        if final[0] != sides.get("base", (None,))[0]:
            changed.add(name)
    return changed, len(digests)


def new_segment(final_path, base_path, library, changed):
    """The new wire segment of the changed nets that lies farthest outside
    the base's wiring of those nets, as (net, layer, box, units)."""
    wiring = {}
    units = None
    for label, path in (("final", final_path), ("base", base_path)):
        design = Design(library)
        design.read(path, wiring_of=changed)
        units = design.units
        for net in design.nets:
            if net.name in changed:
                wiring.setdefault(net.name, {})[label] = design.shapes(net)

    # Base wiring of every changed net by layer, since a rerouted net may
    # take another changed net's old track
    base_layers = {}
    for sides in wiring.values():
        for layer, box, _ in sides.get("base", []):
            base_layers.setdefault(layer, kdb.Region()).insert(kdb.Box(*box))

    routing = library.routing_layers()
    best = None
    for name in sorted(wiring):
        base_shapes = {(layer, box) for layer, box, _ in wiring[name].get("base", [])}
        for layer, box, kind in wiring[name].get("final", []):
            if kind != "wire" or layer not in routing or (layer, box) in base_shapes:
                continue
            outside = kdb.Region(kdb.Box(*box)) - base_layers.get(layer, kdb.Region())
            area = outside.area()
            if area > 0 and (best is None or area > best[0]):
                best = (area, name, layer, box)
    if best is None:
        return None
    return best[1], best[2], best[3], units


# ==============================================================
# Check
# ==============================================================

def main():
    parser = argparse.ArgumentParser(description="Show that the hand-off GDS is the final layout's.")
    parser.add_argument("--handoff-gds", required=True)
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    failures = 0

    # Checksums
    try:
        handoff_sum = checksum(arguments.handoff_gds)
        final_sum = checksum(arguments.final_gds)
        final_def_sum = checksum(arguments.final_def)
        base_def_sum = checksum(arguments.base_def)
    except OSError as error:
        return fail(f"cannot read: {error}")
    print(f"handoff gds: sha256 {handoff_sum}  {arguments.handoff_gds}")
    print(f"handoff gds: sha256 {final_sum}  {arguments.final_gds}")
    if handoff_sum != final_sum:
        failures += fail(f"{arguments.handoff_gds} is not {arguments.final_gds}")

    if final_def_sum == base_def_sum:
        print(f"handoff gds: {arguments.final_def} equals {arguments.base_def}, so no changed wire is sought")
        if failures:
            return 1
        print("PASS handoff gds: checksum")
        return 0

    # A changed wire segment
    try:
        library = Library().read(arguments.lef)
        changed, net_count = changed_nets(arguments.final_def, arguments.base_def, library)
        if not changed:
            return fail(f"{arguments.final_def} differs from {arguments.base_def}, but no net's wiring does")
        segment = new_segment(arguments.final_def, arguments.base_def, library, changed)
    except (OSError, LayoutError, ValueError, IndexError) as error:
        return fail(f"cannot read the DEF files: {error}")
    if segment is None:
        return fail(f"{len(changed)} of {net_count} nets differ from the base, but none has a new wire segment")
    name, layer, box, units = segment
    print(f"handoff gds: {len(changed)} of {net_count} nets differ from {arguments.base_def}")
    print(f"handoff gds: net {plain(name)}, segment {layer} ({microns(box, units)}) not in the base")

    # The segment in the hand-off GDS
    gds_layer = net_layer(arguments.layer_map, layer)
    if gds_layer is None:
        return fail(f"{layer} has no net layer in {arguments.layer_map}")
    layout = kdb.Layout()
    try:
        layout.read(arguments.handoff_gds)
    except RuntimeError as error:
        return fail(f"cannot read {arguments.handoff_gds}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        return fail(f"{arguments.handoff_gds} holds no cell {arguments.top}")
    index = layout.find_layer(*gds_layer)
    segment_box = kdb.DBox(*(value / units for value in box)).to_itype(layout.dbu)

    # Routing is written into the top cell, so only its own shapes count.
    # The cells placed below it carry metal of their own on the same
    # layers, which could cover a segment that was never routed.
    covering = kdb.Region()
    if index is not None:
        shapes = top.begin_shapes_rec_touching(index, segment_box)
        shapes.max_depth = 0
        covering = kdb.Region(shapes)
    uncovered = kdb.Region(segment_box) - covering
    if uncovered.is_empty():
        print(f"handoff gds: {layer} ({gds_layer[0]}/{gds_layer[1]}) of cell {arguments.top} covers the segment")
    else:
        failures += fail(f"{layer} segment of {plain(name)} at ({microns(box, units)}) is not covered by "
                         f"{arguments.handoff_gds} ({uncovered.area() * layout.dbu ** 2:.3f} um2 bare)")

    if failures:
        return 1
    print("PASS handoff gds: checksum and changed segment")
    return 0


if __name__ == "__main__":
    sys.exit(main())
