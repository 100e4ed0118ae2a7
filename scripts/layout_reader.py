# ==============================================================
# layout_reader.py  LEF and DEF wiring reader for layout checks
# ==============================================================

import hashlib

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class LayoutError(Exception):
    pass


# ==============================================================
# Geometry
# ==============================================================

def rotate(x, y, orientation):
    """A point turned about the origin as the DEF orientation turns it."""
    if orientation == "N":
        return x, y
    if orientation == "S":
        return -x, -y
    if orientation == "E":
        return y, -x
    if orientation == "W":
        return -y, x
    if orientation == "FN":
        return -x, y
    if orientation == "FS":
        return x, -y
    if orientation == "FE":
        return -y, -x
    if orientation == "FW":
        return y, x
    raise LayoutError(f"unknown orientation {orientation}")


def transform(box, orientation, dx=0, dy=0):
    x1, y1 = rotate(box[0], box[1], orientation)
    x2, y2 = rotate(box[2], box[3], orientation)
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def overlap(first, second):
    """Common part of two boxes with positive area, or None."""
    box = (max(first[0], second[0]), max(first[1], second[1]),
           min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def subtract(boxes, cut):
    """Boxes less one box, as boxes."""
    result = []
    for box in boxes:
        common = overlap(box, cut)
        if common is None:
            result.append(box)
            continue
        x1, y1, x2, y2 = box
        if y1 < common[1]:
            result.append((x1, y1, x2, common[1]))
        if common[3] < y2:
            result.append((x1, common[3], x2, y2))
        if x1 < common[0]:
            result.append((x1, common[1], common[0], common[3]))
        if common[2] < x2:
            result.append((common[2], common[1], x2, common[3]))
    return result


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# ==============================================================
# LEF
# ==============================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = ""
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}


class Library:
    """Routing layers, fixed vias, rules and macros of LEF files, in microns."""

    def __init__(self):
        self.layer_types = {}
        self.widths = {}
        self.pitches = {}
        self.vias = {}
        self.rules = {}
        self.macros = {}

    def read(self, path):
        block = None
        name = None
        pin = None
        layer = None
        section = None
        for number, line in enumerate(open(path), 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if block is None:
                if key in ("LAYER", "VIA", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    block, name, layer = key, words[1], None
                    if key == "LAYER":
                        self.layer_types[name] = ""
                    elif key == "VIA":
                        self.vias[name] = []
                    elif key == "NONDEFAULTRULE":
                        self.rules[name] = {}
                    else:
                        self.macros[name] = Macro(name)
                        section = pin = None
                elif key in ("VIARULE", "SITE", "SPACING", "UNITS", "PROPERTYDEFINITIONS"):
                    block, name = "SKIP", words[1] if len(words) > 1 and key in ("VIARULE", "SITE") else key
                continue
            if key == "END" and len(words) > 1 and words[1] == name:
                block = name = None
                continue

            if block == "LAYER":
                if key == "TYPE":
                    self.layer_types[name] = words[1].upper()
                elif key == "WIDTH" and len(words) == 3 and words[2] == ";":
                    self.widths[name] = float(words[1])
                elif key == "PITCH" and len(words) in (3, 4) and words[-1] == ";":
                    self.pitches[name] = tuple(float(value) for value in words[1:-1])
            elif block == "VIA":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    self.vias[name].append((layer, tuple(float(value) for value in words[-5:-1])))
                elif key in ("POLYGON", "VIARULE"):
                    raise LayoutError(f"{path}:{number}: via {name} with {key} is not read")
            elif block == "NONDEFAULTRULE":
                if key == "LAYER" and len(words) > 1:
                    layer = words[1]
                elif key == "WIDTH" and layer and len(words) == 3 and words[2] == ";":
                    self.rules[name][layer] = float(words[1])
                elif key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
            elif block == "MACRO":
                macro = self.macros[name]
                if key == "CLASS":
                    macro.macro_class = words[1].upper()
                elif key == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif key == "ORIGIN":
                    macro.origin = (float(words[1]), float(words[2]))
                elif key == "PIN":
                    pin, section = words[1], "PIN"
                    macro.pins[pin] = []
                elif key == "OBS":
                    section = "OBS"
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = section = None
                elif section == "PIN" and key == "LAYER":
                    layer = words[1]
                elif section == "PIN" and key == "RECT":
                    macro.pins[pin].append((layer, tuple(float(value) for value in words[-5:-1])))
                elif section == "PIN" and key == "POLYGON":
                    raise LayoutError(f"{path}:{number}: pin {pin} of {name} has a polygon, which is not read")
        return self

    def routing_layers(self):
        return {name for name, kind in self.layer_types.items() if kind == "ROUTING"}


# ==============================================================
# DEF
# ==============================================================

class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.use = ""
        self.rule = None
        self.wiring = []
        self.digest = ""


class Design:
    """Components and regular nets of a DEF, in database units."""

    def __init__(self, library):
        self.library = library
        self.units = 1000
        self.components = {}
        self.vias = {}
        self.rules = {}
        self.nets = []
        self.net_count = 0

    # ----------------------------------------------------------
    # Statements
    # ----------------------------------------------------------

    def read(self, path, on_net=None, wiring_of=None):
        """Reads the DEF. Nets go to on_net where it is given, and are kept
        otherwise; wiring_of limits the nets whose wiring is kept."""
        section = None
        tokens = []
        declared = {}
        found = {"COMPONENTS": 0, "NETS": 0}
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if not tokens and section is None:
                key = words[0]
                if key == "UNITS" and len(words) > 3:
                    self.units = int(words[3])
                elif key in ("COMPONENTS", "VIAS", "NONDEFAULTRULES", "NETS"):
                    section = key
                    declared[key] = int(words[1])
                continue
            if not tokens and words[0] == "END":
                section = None
                continue
            if words[0].startswith("#"):
                continue
            tokens.extend(words)
            if tokens[-1] != ";":
                continue
            if tokens[0] == "-":
                if section in found:
                    found[section] += 1
                if section == "COMPONENTS":
                    self.read_component(tokens)
                elif section == "VIAS":
                    self.read_via(tokens)
                elif section == "NONDEFAULTRULES":
                    self.read_rule(tokens)
                elif section == "NETS":
                    net = self.read_net(tokens, wiring_of)
                    self.net_count += 1
                    if on_net is None:
                        self.nets.append(net)
                    else:
                        on_net(net)
            tokens = []
        if tokens:
            raise LayoutError(f"{path} ends inside a statement")
        for key, count in found.items():
            if count != declared.get(key, 0):
                raise LayoutError(f"{path} declares {declared.get(key, 0)} {key} and holds {count}")
        return self

    def read_component(self, tokens):
        name, master = tokens[1], tokens[2]
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                location = (int(tokens[index + 2]), int(tokens[index + 3]))
                self.components[name] = (master, location, tokens[index + 5])
                return
        self.components[name] = (master, None, None)

    def read_via(self, tokens):
        name = tokens[1]
        fields = {}
        shapes = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            key = tokens[index + 1]
            if key == "RECT":
                layer = tokens[index + 2]
                values = [int(token) for token in tokens[index + 3:index + 11] if token not in "()"]
                shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3]))))
                index += 11
            elif key == "POLYGON":
                raise LayoutError(f"via {name} with POLYGON is not read")
            else:
                end = index + 2
                while end < len(tokens) and tokens[end] not in ("+", ";"):
                    end += 1
                fields[key] = tokens[index + 2:end]
                index = end
        if "VIARULE" in fields:
            shapes = self.rule_via_shapes(name, fields)
        self.vias[name] = shapes

    def rule_via_shapes(self, name, fields):
        """Metal shapes of a via given by a rule, cut size, spacing and enclosure."""
        try:
            bottom, _, top = fields["LAYERS"]
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            enclosure = [int(value) for value in fields["ENCLOSURE"]]
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError) as error:
            raise LayoutError(f"via {name}: cannot read its rule ({error})")
        if "PATTERN" in fields:
            raise LayoutError(f"via {name} with a cut pattern is not read")
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes = []
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            center_x, center_y = origin[0] + shift_x, origin[1] + shift_y
            shapes.append((layer, (round(center_x - half_x - enclose_x), round(center_y - half_y - enclose_y),
                                   round(center_x + half_x + enclose_x), round(center_y + half_y + enclose_y))))
        return shapes

    def read_rule(self, tokens):
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and index + 3 < len(tokens) and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        self.rules[tokens[1]] = widths

    def read_net(self, tokens, wiring_of):
        net = Net(tokens[1])
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            net.connections.append((tokens[index + 1], tokens[index + 2]))
            index = end + 1
        wiring_start = None
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            key = tokens[index + 1]
            if key == "USE":
                net.use = tokens[index + 2]
            elif key == "NONDEFAULTRULE":
                net.rule = tokens[index + 2]
            elif key in ("SUBNET", "VPIN"):
                raise LayoutError(f"net {net.name}: {key} is not read")
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD") and wiring_start is None:
                wiring_start = index
            index += 2
        if wiring_start is not None:
            net.wiring = tokens[wiring_start:]
        net.digest = hashlib.sha1(" ".join(tokens).encode()).hexdigest()
        if wiring_of is not None and net.name not in wiring_of:
            net.wiring = []
        return net

    # ----------------------------------------------------------
    # Wiring shapes
    # ----------------------------------------------------------

    def from_microns(self, value):
        return round(value * self.units)

    def width(self, rule, layer):
        """Wire width on a layer under a non-default rule, or the layer's own."""
        if rule is not None:
            if rule in self.rules:
                widths = self.rules[rule]
            elif rule in self.library.rules:
                widths = {name: self.from_microns(value) for name, value in self.library.rules[rule].items()}
            else:
                raise LayoutError(f"rule {rule} is defined nowhere")
            if layer in widths:
                return widths[layer]
        if layer not in self.library.widths:
            raise LayoutError(f"layer {layer} has no width in the LEF")
        return self.from_microns(self.library.widths[layer])

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.library.vias:
            shapes = [(layer, tuple(self.from_microns(value) for value in box))
                      for layer, box in self.library.vias[name]]
            self.vias[name] = shapes
            return shapes
        raise LayoutError(f"via {name} is defined nowhere")

    def wire(self, layer, width, start, end, start_extension, end_extension):
        half = width // 2
        (x1, y1), (x2, y2) = start, end
        if y1 == y2:
            if x1 > x2:
                x1, x2, start_extension, end_extension = x2, x1, end_extension, start_extension
            return (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
        if x1 == x2:
            if y1 > y2:
                y1, y2, start_extension, end_extension = y2, y1, end_extension, start_extension
            return (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
        raise LayoutError(f"diagonal wire on {layer} from {start} to {end}")

    def shapes(self, net):
        """Each wire, patch and via layer of a net's regular wiring, as
        (layer, box, kind) with kind 'wire', 'patch' or the via's name and
        its location."""
        try:
            return self.wiring_shapes(net)
        except (LayoutError, ValueError, IndexError) as error:
            raise LayoutError(f"net {plain(net.name)}: {error}") from None

    def wiring_shapes(self, net):
        result = []
        tokens = net.wiring
        index = 0
        layer = None
        point = None
        extension = None
        width = 0
        while index < len(tokens):
            token = tokens[index]
            if token == ";":
                break
            if token == "+":
                key = tokens[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer, index = tokens[index + 2], index + 3
                elif key == "SHIELD":
                    layer, index = tokens[index + 3], index + 4
                else:
                    layer, index = None, index + 2
                point = None
                if layer is not None:
                    width = self.width(net.rule, layer)
                continue
            if layer is None:
                index += 1
                continue
            if token == "NEW":
                layer, point, index = tokens[index + 1], None, index + 2
                width = self.width(net.rule, layer)
            elif token == "TAPER":
                width = self.width(None, layer)
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                if token == "TAPERRULE":
                    width = self.width(tokens[index + 1], layer)
                index += 2
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                new_extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None and (x, y) != point:
                    box = self.wire(layer, width, point, (x, y), extension, new_extension)
                    result.append((layer, box, "wire"))
                point, extension, index = (x, y), new_extension, end + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                box = (point[0] + min(values[0], values[2]), point[1] + min(values[1], values[3]),
                       point[0] + max(values[0], values[2]), point[1] + max(values[1], values[3]))
                result.append((layer, box, "patch"))
                index += 7
            elif token == "VIRTUAL":
                point, extension, index = (int(tokens[index + 2]), int(tokens[index + 3])), width // 2, index + 5
            else:
                if point is None:
                    raise LayoutError(f"via {token} has no location")
                shapes = self.via_shapes(token)
                index += 1
                orientation = "N"
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                columns = rows = 1
                step_x = step_y = 0
                if index < len(tokens) and tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        x, y = point[0] + column * step_x, point[1] + row * step_y
                        for via_layer, box in shapes:
                            result.append((via_layer, transform(box, orientation, x, y), (token, x, y)))
                via_layers = [via_layer for via_layer, _ in shapes
                              if self.library.layer_types.get(via_layer) == "ROUTING"]
                if layer in via_layers and len(via_layers) == 2:
                    layer = via_layers[1] if layer == via_layers[0] else via_layers[0]
                    width = self.width(net.rule, layer)
        return result

    # ----------------------------------------------------------
    # Macros
    # ----------------------------------------------------------

    def placed_macro(self, name):
        """Outline and pin shapes of a placed macro, in database units."""
        master_name, location, orientation = self.components[name]
        macro = self.library.macros[master_name]
        if location is None:
            raise LayoutError(f"macro {name} is not placed")
        width, height = (self.from_microns(value) for value in macro.size)
        origin_x, origin_y = (self.from_microns(value) for value in macro.origin)
        turned = transform((0, 0, width, height), orientation)
        shift_x, shift_y = location[0] - turned[0], location[1] - turned[1]
        outline = transform((0, 0, width, height), orientation, shift_x, shift_y)
        pins = {}
        for pin, shapes in macro.pins.items():
            pins[pin] = []
            for layer, (x1, y1, x2, y2) in shapes:
                local = (self.from_microns(x1) + origin_x, self.from_microns(y1) + origin_y,
                         self.from_microns(x2) + origin_x, self.from_microns(y2) + origin_y)
                pins[pin].append((layer, transform(local, orientation, shift_x, shift_y)))
        return outline, pins


def plain(name):
    """A DEF name without its escapes."""
    return name.replace("\\", "")
