#!/usr/bin/env python3
# ============================================================================
# view_check.py: a level's LEF and Liberty views against its layout
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Partition
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
TOP_ONLY_LAYERS = {"TopVia2", "TopMetal2"}
CLOCK = "clk_core"

# Top level
TOP_SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
TOP_SUPPLY_LAYER = "TopMetal2"
TOP_SUPPLY_ONLY_LAYERS = {"TopVia2", "TopMetal2"}
TAPS_PER_EDGE = 3
TAP_EDGES = ("north", "south")
INTERFACE_EDGES = {"s_axis_ret_": "west", "m_axis_grid_": "east", "s_axil_": "south"}
SCAN_ENABLE = "scan_en"
ANTENNA_CELL = re.compile(r"antenna", re.I)

# Operating points of the kit's standard-cell corners
CORNERS = {
    "slow": (1.08, 125.0),
    "typ": (1.20, 25.0),
    "fast": (1.32, -40.0),
}

BLOCK_WORDS = {"MACRO", "PIN", "END", "OBS", "PORT", "UNITS"}
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


def bus_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def normalise(box):
    x1, y1, x2, y2 = box
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def covers(boxes, area):
    """True when the union of boxes covers the area, by a cut grid."""
    ax1, ay1, ax2, ay2 = area
    xs = sorted({ax1, ax2} | {min(max(x, ax1), ax2) for b in boxes for x in (b[0], b[2])})
    ys = sorted({ay1, ay2} | {min(max(y, ay1), ay2) for b in boxes for y in (b[1], b[3])})
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if not any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                return False
    return True


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def lef_statements(path):
    """Statements of a LEF file as (line, tokens), comments removed."""
    statements = []
    tokens = []
    start = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        for token in line.split("#", 1)[0].replace(";", " ; ").split():
            if start is None:
                start = number
            if token == ";":
                statements.append((start, tokens))
                tokens, start = [], None
            else:
                tokens.append(token)

        # Block headers and ends carry no semicolon and end with their line
        if tokens and tokens[0].upper() in BLOCK_WORDS:
            statements.append((start, tokens))
            tokens, start = [], None
    if tokens:
        raise ViewError(f"{path}:{start}: statement not closed: {' '.join(tokens)}")
    return statements


class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = set()


def parse_lef(path):
    macros = {}
    units = None
    macro = pin = None
    context = "top"
    layer = None
    for line, tokens in lef_statements(path):
        keyword = tokens[0].upper()
        where = f"{path}:{line}"
        if context == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword == "UNITS":
                context = "units"
            elif keyword == "MACRO":
                macro = Macro(tokens[1])
                macros[macro.name] = macro
                context = "macro"
            elif keyword == "END" and tokens[1:] == ["LIBRARY"]:
                context = "done"
            else:
                raise ViewError(f"{where}: unexpected {' '.join(tokens)}")
        elif context == "units":
            if keyword == "DATABASE" and tokens[1].upper() == "MICRONS":
                units = int(tokens[2])
            elif keyword == "END" and tokens[1:] == ["UNITS"]:
                context = "top"
            else:
                raise ViewError(f"{where}: unexpected {' '.join(tokens)} in UNITS")
        elif context == "macro":
            if keyword == "CLASS":
                macro.macro_class = " ".join(tokens[1:])
            elif keyword in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                continue
            elif keyword == "ORIGIN":
                macro.origin = (float(tokens[1]), float(tokens[2]))
            elif keyword == "SIZE" and tokens[2].upper() == "BY":
                macro.size = (float(tokens[1]), float(tokens[3]))
            elif keyword == "PIN":
                pin = Pin(tokens[1])
                if pin.name in macro.pins:
                    raise ViewError(f"{where}: pin {pin.name} given twice")
                macro.pins[pin.name] = pin
                context = "pin"
            elif keyword == "OBS":
                context = "obs"
                layer = None
            elif keyword == "END" and tokens[1:] == [macro.name]:
                context = "top"
            else:
                raise ViewError(f"{where}: unexpected {' '.join(tokens)} in MACRO")
        elif context == "pin":
            if keyword == "DIRECTION":
                pin.direction = tokens[1].upper()
            elif keyword == "USE":
                pin.use = tokens[1].upper()
            elif keyword in ("SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                             "TAPERRULE", "PROPERTY") or keyword.startswith("ANTENNA"):
                continue
            elif keyword == "PORT":
                context = "port"
                layer = None
            elif keyword == "END" and tokens[1:] == [pin.name]:
                context = "macro"
            else:
                raise ViewError(f"{where}: unexpected {' '.join(tokens)} in PIN {pin.name}")
        elif context in ("port", "obs"):
            if keyword == "LAYER":
                layer = tokens[1]
            elif keyword == "RECT":
                values = tokens[1:]
                if values and values[0].upper() == "MASK":
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise ViewError(f"{where}: RECT without a layer or with {len(values)} values")
                box = normalise(tuple(float(v) for v in values))
                if context == "port":
                    pin.shapes.add((layer, box))
                else:
                    macro.obstructions.append((layer, box))
            elif keyword == "CLASS":
                continue
            elif keyword == "END" and len(tokens) == 1:
                context = "pin" if context == "port" else "macro"
            else:
                # POLYGON, VIA and anything else are not compared, so they fail
                raise ViewError(f"{where}: unsupported {' '.join(tokens)}")
        else:
            raise ViewError(f"{where}: text after END LIBRARY")
    if context not in ("top", "done"):
        raise ViewError(f"{path}: ends inside {context}")
    return units, macros


def parse_tech(path):
    """Layer names, routing layers and the layers of each fixed via of a technology LEF."""
    layers = []
    routing = []
    vias = {}
    via = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if via is None:
            if keyword == "LAYER" and len(words) == 2 and line[0] not in " \t":
                layers.append(words[1])
            elif keyword == "TYPE" and words[1:2] == ["ROUTING"] and layers:
                routing.append(layers[-1])
            elif keyword == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
        elif keyword == "LAYER":
            vias[via].add(words[1])
        elif keyword == "END" and words[1:2] == [via]:
            via = None
    if via is not None:
        raise ViewError(f"{path}: via {via} not closed")
    if not layers or not vias or not routing:
        raise ViewError(f"{path}: no layers, routing layers or vias found")
    return layers, routing, vias


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.pins = {}
        self.vias = {}
        self.special = []
        self.net_layers = {}
        self.components = {}
        self.drivers = {}

    def constant(self, name):
        """True when a pin's net is driven by a tie cell alone."""
        cells = self.drivers.get(name, [])
        return len(cells) == 1 and re.search(r"tie", cells[0], re.I) is not None

    def unconnected(self, name):
        """True when no cell but antenna diodes sits on a pin's net."""
        return not [cell for cell in self.drivers.get(name, []) if not ANTENNA_CELL.search(cell)]


def def_points(tokens, start):
    """Coordinates of '( x y [ext] )' at tokens[start], with the index after it."""
    if tokens[start] != "(":
        raise ViewError(f"expected '(' at {' '.join(tokens[start:start + 4])}")
    end = tokens.index(")", start)
    return tokens[start + 1:end], end + 1


def via_shapes(definition, name):
    """Layer boxes of a DEF via, around its origin."""
    if "rects" in definition:
        return definition["rects"]
    try:
        cut_x, cut_y = definition["CUTSIZE"]
        space_x, space_y = definition["CUTSPACING"]
        bottom_x, bottom_y, top_x, top_y = definition["ENCLOSURE"]
        rows, columns = definition["ROWCOL"]
        bottom, cut, top = definition["LAYERS"]
    except KeyError as missing:
        raise ViewError(f"via {name}: no {missing}") from None
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    origin_x, origin_y = definition.get("ORIGIN", (0, 0))
    offset = definition.get("OFFSET", (0, 0, 0, 0))
    shapes = []
    for layer, enclose_x, enclose_y, off_x, off_y in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                                       (cut, 0, 0, 0, 0),
                                                       (top, top_x, top_y, offset[2], offset[3])):
        shapes.append((layer, (origin_x + off_x - width / 2 - enclose_x, origin_y + off_y - height / 2 - enclose_y,
                               origin_x + off_x + width / 2 + enclose_x, origin_y + off_y + height / 2 + enclose_y)))
    return shapes


def parse_def_vias(text):
    vias = {}
    for statement in text.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ViewError(f"VIAS: unexpected {' '.join(tokens[:6])}")
        name = tokens[1]
        definition = {}
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token != "+":
                raise ViewError(f"via {name}: unexpected {token}")
            key = tokens[index + 1]
            if key == "VIARULE":
                index += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
                definition[key] = (int(tokens[index + 2]), int(tokens[index + 3]))
                index += 4
            elif key in ("ENCLOSURE", "OFFSET"):
                definition[key] = tuple(int(v) for v in tokens[index + 2:index + 6])
                index += 6
            elif key == "ROWCOL":
                definition[key] = (int(tokens[index + 2]), int(tokens[index + 3]))
                index += 4
            elif key == "LAYERS":
                definition[key] = tuple(tokens[index + 2:index + 5])
                index += 5
            elif key == "RECT":
                layer = tokens[index + 2]
                values, index = def_points(tokens, index + 3)
                second, index = def_points(tokens, index)
                definition.setdefault("rects", []).append(
                    (layer, normalise(tuple(int(v) for v in values + second))))
            else:
                raise ViewError(f"via {name}: unsupported + {key}")
        vias[name] = definition
    return vias


def parse_def_pins(text, layout):
    for statement in text.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ViewError(f"PINS: unexpected {' '.join(tokens[:6])}")
        pin = Pin(tokens[1])
        ports = []
        port = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise ViewError(f"pin {pin.name}: unexpected {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            if key in ("NET", "SPECIAL"):
                index += 1 if key == "NET" else 0
            elif key == "DIRECTION":
                pin.direction = tokens[index]
                index += 1
            elif key == "USE":
                pin.use = tokens[index]
                index += 1
            elif key == "PORT":
                port = {"shapes": [], "place": None}
                ports.append(port)
            elif key == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                layer = tokens[index]
                index += 1
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                first, index = def_points(tokens, index)
                second, index = def_points(tokens, index)
                port["shapes"].append((layer, tuple(int(v) for v in first + second)))
            elif key in ("PLACED", "FIXED", "COVER"):
                point, index = def_points(tokens, index)
                if port is None:
                    port = {"shapes": [], "place": None}
                    ports.append(port)
                port["place"] = (int(point[0]), int(point[1]), tokens[index])
                index += 1
            else:
                raise ViewError(f"pin {pin.name}: unsupported + {key}")
        for port in ports:
            if port["place"] is None:
                raise ViewError(f"pin {pin.name}: a port without a placement")
            x, y, orient = port["place"]
            turn = ORIENTATIONS.get(orient)
            if turn is None:
                raise ViewError(f"pin {pin.name}: orientation {orient}")
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                a = turn(x1, y1)
                b = turn(x2, y2)
                pin.shapes.add((layer, normalise((x + a[0], y + a[1], x + b[0], y + b[1]))))
        layout.pins[pin.name] = pin


def parse_special(text, layout):
    """Shapes of the special nets, as (net, layer, box)."""
    for statement in text.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ViewError(f"SPECIALNETS: unexpected {' '.join(tokens[:6])}")
        net = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            index += 1
        layer = None
        width = 0
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                key = tokens[index + 1]
                index += 2
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += 1 if key == "SHIELD" else 0
                    layer, width = tokens[index], int(tokens[index + 1])
                    last = None
                    index += 2
                elif key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                             "ESTCAP", "FIXEDBUMP", "PROPERTY", "VOLTAGE"):
                    index += 1
                elif key == "RECT":
                    shape_layer = tokens[index]
                    first, index = def_points(tokens, index + 1)
                    second, index = def_points(tokens, index)
                    layout.special.append((net, shape_layer, normalise(tuple(int(v) for v in first + second))))
                else:
                    raise ViewError(f"special net {net}: unsupported + {key}")
            elif token == "NEW":
                layer, width = tokens[index + 1], int(tokens[index + 2])
                last = None
                index += 3
            elif token == "(":
                values, index = def_points(tokens, index)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and layer is not None:
                    half = width / 2
                    if last[0] == x:
                        box = (x - half, min(y, last[1]), x + half, max(y, last[1]))
                    elif last[1] == y:
                        box = (min(x, last[0]), y - half, max(x, last[0]), y + half)
                    else:
                        raise ViewError(f"special net {net}: diagonal wire at {x} {y}")
                    layout.special.append((net, layer, box))
                last = (x, y)
            elif token in layout.vias:
                if tokens[index + 1:index + 2] == ["DO"]:
                    raise ViewError(f"special net {net}: via arrays are not read")
                for via_layer, (x1, y1, x2, y2) in via_shapes(layout.vias[token], token):
                    layout.special.append((net, via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
                index += 1
            elif token in layout.tech_vias:
                for via_layer in layout.tech_vias[token]:
                    layout.special.append((net, via_layer, None))
                index += 1
            else:
                raise ViewError(f"special net {net}: unexpected {token}")


def scan_nets(lines, layout):
    """Layers that the regular nets' routing touches, with one net each."""
    route = False
    expect_layer = False
    after_point = False
    net = None
    layers = layout.net_layers
    all_vias = set(layout.vias) | set(layout.tech_vias)
    route_keys = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
    skip = 0
    connecting = False
    for line in lines:
        tokens = line.replace("(", " ( ").replace(")", " ) ").split()
        for position, token in enumerate(tokens):
            if skip:
                skip -= 1
                continue
            if token == ";":
                route = expect_layer = after_point = connecting = False
                net = None
                continue
            if token == "-" and net is None:
                net = tokens[position + 1] if position + 1 < len(tokens) else "?"
                connecting = net in layout.pins
                skip = 1
                continue
            if connecting:
                if token == "(" and tokens[position + 1] != "PIN":
                    layout.drivers.setdefault(net, []).append(
                        layout.components.get(tokens[position + 1], "?") + "/" + tokens[position + 2])
                if token != "+":
                    continue
                connecting = False
            if token == "+":
                following = tokens[position + 1] if position + 1 < len(tokens) else ""
                if following in route_keys:
                    route = True
                    expect_layer = True
                    skip = 1
                elif following in ("SHAPE", "MASK", "STYLE", "TAPERRULE"):
                    skip = 2
                elif following == "TAPER":
                    skip = 1
                else:
                    route = False
                continue
            if not route:
                continue
            if expect_layer:
                layers.setdefault(token, set()).add(net)
                expect_layer = False
                after_point = False
                continue
            if token == "NEW":
                expect_layer = True
            elif token in ("(", "RECT", "VIRTUAL", "*") or token.lstrip("-").isdigit():
                after_point = False
            elif token == ")":
                after_point = True
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                skip = 1
            elif token == "TAPER":
                pass
            elif after_point and token in all_vias:
                via = layout.vias.get(token)
                via_layers = [shape[0] for shape in via_shapes(via, token)] if via else layout.tech_vias[token]
                for via_layer in via_layers:
                    layers.setdefault(via_layer, set()).add(net)
            else:
                raise ViewError(f"net {net}: cannot read '{token}' in its routing")


def parse_def(path, tech_vias):
    layout = Layout()
    layout.tech_vias = tech_vias
    section = None
    buffer = []
    nets = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is None:
                if not words or words[0] == "#":
                    continue
                keyword = words[0]
                if keyword == "DESIGN":
                    layout.design = words[1]
                elif keyword == "UNITS":
                    layout.units = int(words[3])
                elif keyword == "DIEAREA":
                    numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise ViewError(f"{path}: DIEAREA is not a rectangle")
                    layout.die = normalise(tuple(numbers))
                elif keyword in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = keyword
                    buffer = []
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                elif words and words[0] == "-":
                    layout.components[words[1]] = words[2]
                continue
            if words[:2] == ["END", section]:
                text = "".join(buffer)
                if section == "VIAS":
                    layout.vias = parse_def_vias(text)
                elif section == "PINS":
                    parse_def_pins(text, layout)
                elif section == "SPECIALNETS":
                    parse_special(text, layout)
                section = None
                continue
            if section == "NETS":
                nets.append(line)
                if len(nets) >= 200000:
                    scan_nets(nets, layout)
                    nets = []
            else:
                buffer.append(line)
    if section is not None:
        raise ViewError(f"{path}: {section} not closed")
    scan_nets(nets, layout)
    if layout.die is None or layout.units is None or not layout.pins:
        raise ViewError(f"{path}: no die area, units or pins")
    return layout


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\n|\n|[(){}:;,]|[^\s(){}:;,"]+|[ \t\r]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = Path(path).read_text()
    tokens = []
    line = 1
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ViewError(f"{path}:{line}: cannot read '{text[position:match.start()][:20]}'")
        position = match.end()
        token = match.group(0)
        if token == "\n":
            tokens.append(("\n", line))
        elif not (token.startswith("/*") or token.isspace() or token == "\\\n"):
            tokens.append((token.strip('"') if token.startswith('"') else token, line))
        line += token.count("\n")
    if position != len(text):
        raise ViewError(f"{path}:{line}: cannot read the end of the file")

    index = 0

    def skip_newlines():
        nonlocal index
        while index < len(tokens) and tokens[index][0] == "\n":
            index += 1

    def group_body(group):
        nonlocal index
        while True:
            skip_newlines()
            if index >= len(tokens):
                raise ViewError(f"{path}: group {group.kind} ({group.line}) not closed")
            name, where = tokens[index]
            if name == "}":
                index += 1
                return
            index += 1
            skip_newlines()
            if index >= len(tokens):
                raise ViewError(f"{path}:{where}: {name} not finished")
            mark = tokens[index][0]
            if mark == ":":
                index += 1
                values = []
                while index < len(tokens) and tokens[index][0] not in (";", "\n", "}"):
                    values.append(tokens[index][0])
                    index += 1
                if not values:
                    raise ViewError(f"{path}:{where}: attribute {name} without a value")
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                group.attributes[name] = " ".join(values)
            elif mark == "(":
                index += 1
                args = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] not in (",", "\n"):
                        args.append(tokens[index][0])
                    index += 1
                index += 1
                skip_newlines()
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    child = Group(name, args, where)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if index < len(tokens) and tokens[index][0] == ";":
                        index += 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ViewError(f"{path}:{where}: cannot read '{name} {mark}'")

    # The file is read as the body of a group that its end closes
    root = Group("file", [], 0)
    tokens.append(("}", line))
    group_body(root)
    if index != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes or root.complex:
        raise ViewError(f"{path}: expected one library group")
    return libraries[0]


def numbers(args, where):
    try:
        return [float(value) for arg in args for value in arg.replace(",", " ").split()]
    except ValueError:
        raise ViewError(f"{where}: values not numeric: {args}") from None


class LibertyView:
    """Pins, directions, buses and arcs of a one-cell Liberty view."""

    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        self.name = library.args[0] if library.args else None
        self.voltage = float(library.attributes.get("nom_voltage", "nan"))
        self.temperature = float(library.attributes.get("nom_temperature", "nan"))
        types = {}
        for group in library.children("type"):
            attributes = group.attributes
            try:
                types[group.args[0]] = (int(attributes["bit_width"]), int(attributes["bit_from"]),
                                        int(attributes["bit_to"]))
            except (KeyError, ValueError, IndexError):
                raise ViewError(f"{path}:{group.line}: type group incomplete") from None
        cells = library.children("cell")
        if len(cells) != 1:
            raise ViewError(f"{path}: {len(cells)} cells, expected one")
        cell = cells[0]
        self.cell = cell.args[0]
        self.pins = {}
        self.buses = {}
        self.supplies = {group.args[0]: group for group in cell.children("pg_pin")}
        for group in cell.children("pin"):
            for name in group.args:
                self.pins[name] = group
        for bus in cell.children("bus"):
            name = bus.args[0]
            bus_type = bus.attributes.get("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}:{bus.line}: bus {name} has no type")
            self.buses[name] = (types[bus_type], bus.attributes.get("direction"))
            for group in bus.children("pin"):
                for bit in group.args:
                    full = bit if "[" in bit else f"{name}[{bit}]"
                    if "direction" not in group.attributes and "direction" in bus.attributes:
                        group.attributes["direction"] = bus.attributes["direction"]
                    self.pins[full] = group
        known = {"pin", "bus", "pg_pin", "leakage_power", "internal_power", "ff", "latch", "test_cell"}
        for group in cell.groups:
            if group.kind not in known:
                raise ViewError(f"{path}:{group.line}: unexpected group {group.kind} in the cell")

    def arcs(self, name):
        arcs = []
        for timing in self.pins[name].children("timing"):
            tables = {}
            for table in timing.groups:
                index = numbers(table.complex.get("index_1", [[]])[0], f"{self.path}:{table.line}")
                values = numbers(table.complex.get("values", [[]])[0], f"{self.path}:{table.line}")
                if not values:
                    raise ViewError(f"{self.path}:{table.line}: table {table.kind} without values")
                if index and len(index) != len(values):
                    raise ViewError(f"{self.path}:{table.line}: {len(index)} indices for {len(values)} values")
                tables[table.kind] = (index, values)
            arcs.append((timing.attributes.get("timing_type", "combinational"),
                         timing.attributes.get("related_pin"), tables))
        return arcs


def sample(table, points):
    index, values = table
    if not index:
        return values * len(points)
    result = []
    for point in points:
        for k in range(len(index) - 1):
            if index[k] <= point <= index[k + 1]:
                span = index[k + 1] - index[k]
                weight = (point - index[k]) / span if span else 0.0
                result.append(values[k] + weight * (values[k + 1] - values[k]))
                break
        else:
            result.append(values[0] if point < index[0] else values[-1])
    return result


# ----------------------------------------------------------------------------
# RTL and constraints
# ----------------------------------------------------------------------------

class Design:
    """Ports of the RTL's top module and the connections that the checks need."""

    def __init__(self, path, module):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        header = re.search(rf"\bmodule\s+{module}\b\s*(?:import[^;]*;\s*)*\((.*?)\);", text, re.S)
        if header is None:
            raise ViewError(f"{path}: no port list of module {module}")
        self.ports = {}
        self.buses = {}
        direction = width = None
        for declaration in header.group(1).split(","):
            words = declaration.split()
            if not words:
                raise ViewError(f"{path}: empty port declaration")
            if words[0] in ("input", "output", "inout"):
                direction = words[0].upper()
                body = " ".join(words[1:])
                match = re.fullmatch(r"(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", body)
                if match is None:
                    raise ViewError(f"{path}: cannot read port '{declaration.strip()}'")
                width = (int(match.group(1)), int(match.group(2))) if match.group(1) else None
                name = match.group(3)
            elif direction is not None and len(words) == 1 and re.fullmatch(r"\w+", words[0]):
                name = words[0]
            else:
                raise ViewError(f"{path}: cannot read port '{declaration.strip()}'")
            if width is None:
                self.ports[name] = direction
            else:
                self.buses[name] = width
                for bit in range(min(width), max(width) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

        # Reset synchronizer inputs and their clocks
        self.reset_clocks = {}
        for body in re.findall(r"\bhmb_reset_sync\s+\w+\s*\((.*?)\);", text, re.S):
            connections = dict(re.findall(r"\.(\w+)\s*\(\s*([\w\[\]:]+)\s*\)", body))
            clock = connections.get("clk")
            for pin in ("rst_in_n", "test_mode"):
                if connections.get(pin) in self.ports and clock in self.ports:
                    self.reset_clocks.setdefault(connections[pin], set()).add(clock)
        if not self.reset_clocks:
            raise ViewError(f"{path}: no reset synchronizer on a port")

        # A synchronized reset that an instance on a port clock takes as data
        # (a pin other than its own reset) gives the reset pin that clock too:
        # test mode passes the pin through the synchronizer, and the views are
        # written with test_mode free. The control slave samples the core's
        # synchronized reset on clk_ctrl (port_open).
        synchronized = {}
        for body in re.findall(r"\bhmb_reset_sync\b[^;]*?\w+\s*\((.*?)\);", text, re.S):
            connections = dict(re.findall(r"\.(\w+)\s*\(\s*([\w\[\]:]+)\s*\)", body))
            if connections.get("rst_in_n") in self.ports and connections.get("rst_out_n"):
                synchronized[connections["rst_out_n"]] = connections["rst_in_n"]
        for body in re.findall(r"\b\w+\s+\w+\s*\((\s*\.\w+\s*\(.*?)\);", text, re.S):
            connections = dict(re.findall(r"\.(\w+)\s*\(\s*([\w\[\]:]+)\s*\)", body))
            clock = connections.get("clk")
            if clock not in self.ports:
                continue
            for pin, net in connections.items():
                if net in synchronized and pin not in ("rst_n", "rst_in_n"):
                    self.reset_clocks.setdefault(synchronized[net], set()).add(clock)

        # Scan inputs into the partitions
        self.partition_scan = set()
        instances = re.findall(r"\bhmb_part\s+\w+\s*\((.*?)\);", text, re.S)
        if not instances:
            raise ViewError(f"{path}: no hmb_part instance")
        for body in instances:
            for base, high, low in re.findall(r"\(\s*(\w+)\[(\d+)(?::(\d+))?\]\s*\)", body):
                if base in self.buses:
                    low = low or high
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        if self.ports.get(f"{base}[{bit}]") == "INPUT":
                            self.partition_scan.add(f"{base}[{bit}]")


def port_pattern(pattern, ports):
    """Ports that an SDC get_ports pattern matches, by bit or by bus name."""
    expression = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
    return {name for name in ports if expression.fullmatch(name) or expression.fullmatch(bus_name(name)[0])}


class Constraints:
    """Clocks, the clock of each port delay and the setup false paths of an SDC."""

    # Commands are read whatever mode condition surrounds them. The views are
    # written outside shift mode, where the setup false path of the scan
    # inputs applies and the port delays are those of every mode.
    def __init__(self, path, design):
        self.clocks = {}
        self.input_clock = {}
        self.output_clock = {}
        self.setup_false = set()
        groups = {}
        references = {}
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            where = f"{path}:{number}"
            if text.endswith("\\"):
                raise ViewError(f"{where}: continued lines are not read")
            words = text.split()
            if words[0] == "create_clock":
                name = re.search(r"-name\s+(\S+)", text)
                ports = self.ports(text, design, where)
                if name is None or len(ports) != 1:
                    raise ViewError(f"{where}: clock without a name or without one port")
                self.clocks[name.group(1)] = ports.pop()
            elif words[0] == "set" and len(words) > 2 and words[2] == "[get_ports":
                groups[words[1]] = self.ports(text, design, where)
            elif words[0] == "set" and len(words) > 2 and words[2] == "[at_mean_arrival":
                references[words[1]] = words[3].rstrip("]")
            elif words[0] in ("set_input_delay", "set_output_delay"):
                clock = re.search(r"-clock\s+(\S+)", text)
                if clock:
                    clock = clock.group(1)
                elif words[1].startswith("{*}$") and words[1][4:] in references:
                    clock = references[words[1][4:]]
                else:
                    raise ViewError(f"{where}: no clock for the port delay")
                if words[-1].startswith("$") and words[-1][1:] in groups:
                    ports = groups[words[-1][1:]]
                elif "[get_ports" in text:
                    ports = self.ports(text, design, where)
                else:
                    raise ViewError(f"{where}: cannot read the ports of the delay")
                table = self.input_clock if words[0] == "set_input_delay" else self.output_clock
                for port in ports:
                    if table.setdefault(port, clock) != clock:
                        raise ViewError(f"{where}: {port} delayed against {table[port]} and {clock}")
            elif words[0] == "set_false_path" and "-setup" in words and "-from" in words:
                self.setup_false |= self.ports(text, design, where)
            elif words[0] == "set_false_path":
                raise ViewError(f"{where}: false path not read: {text}")
        if not self.clocks:
            raise ViewError(f"{path}: no clocks")
        for clock in set(self.input_clock.values()) | set(self.output_clock.values()):
            if clock not in self.clocks:
                raise ViewError(f"{path}: port delay against unknown clock {clock}")

    @staticmethod
    def ports(text, design, where):
        match = re.search(r"\[get_ports\s+(-filter\s+\"direction\s*==\s*(\w+)\"\s+)?(\{[^}]*\}|[^\]\s]+)\]", text)
        if match is None:
            raise ViewError(f"{where}: cannot read get_ports")
        candidates = design.ports
        if match.group(2):
            candidates = {name: d for name, d in design.ports.items() if d == match.group(2).upper()}
        found = set()
        for pattern in match.group(3).strip("{}").split():
            matched = port_pattern(pattern, candidates)
            if not matched:
                raise ViewError(f"{where}: {pattern} matches no port")
            found |= matched
        return found


def compact(names):
    """Bus bits written as ranges, for example s_axil_awaddr[1:0]."""
    bits = {}
    words = []
    for name in sorted(names):
        base, bit = bus_name(name)
        if bit is None:
            words.append(name)
        else:
            bits.setdefault(base, []).append(bit)
    for base, values in bits.items():
        values.sort(reverse=True)
        runs = []
        for value in values:
            if runs and runs[-1][1] == value + 1:
                runs[-1][1] = value
            else:
                runs.append([value, value])
        words.append(base + "".join(f"[{high}:{low}]" if high != low else f"[{high}]" for high, low in runs))
    return " ".join(sorted(words))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.count = 0
        self.failed = 0

    def check(self, name, misses, passed_text, notes=()):
        self.count += 1
        if misses:
            self.failed += 1
            print(f"FAIL  {name:<28} {len(misses)} miss{'es' if len(misses) > 1 else ''}: {misses[0]}")
            for miss in misses[1:6]:
                print(f"      {'':<28} {miss}")
            if len(misses) > 6:
                print(f"      {'':<28} and {len(misses) - 6} more")
        else:
            print(f"PASS  {name:<28} {passed_text}")
            for note in notes:
                print(f"      {'':<28} {note}")
        sys.stdout.flush()


def macro_box(box, macro, layout):
    """A layout box in the macro's frame, in database units."""
    x1, y1, x2, y2 = box
    ox, oy = (round(macro.origin[0] * layout.units), round(macro.origin[1] * layout.units))
    return (x1 - layout.die[0] + ox, y1 - layout.die[1] + oy, x2 - layout.die[0] + ox, y2 - layout.die[1] + oy)


def check_lef(report, macro, units, layout):
    scale = layout.units
    report.check("lef units", [] if units == scale else [f"LEF {units} per micron, layout {scale}"],
                 f"{scale} database units per micron in both")
    die_x1, die_y1, die_x2, die_y2 = layout.die

    def lef_box(box):
        return tuple(round(value * scale) for value in box)

    def layout_box(box):
        return macro_box(box, macro, layout)

    misses = []
    if macro.name != layout.design:
        misses.append(f"macro {macro.name}, layout {layout.design}")
    if (macro.macro_class or "").split()[:1] != ["BLOCK"]:
        misses.append(f"class {macro.macro_class}")
    report.check("lef macro", misses, f"{macro.name}, class {macro.macro_class}")

    size = tuple(round(value * scale) for value in macro.size) if macro.size else None
    die_size = (die_x2 - die_x1, die_y2 - die_y1)
    report.check("lef size", [] if size == die_size else [f"SIZE {size}, die {die_size} (database units)"],
                 f"{macro.size[0]:g} x {macro.size[1]:g} um, equal to the die")

    lef_names = set(macro.pins)
    layout_names = set(layout.pins)
    misses = [f"{name} missing from the LEF" for name in sorted(layout_names - lef_names)]
    misses += [f"{name} not in the layout" for name in sorted(lef_names - layout_names)]
    signals = [name for name in layout_names if layout.pins[name].use not in ("POWER", "GROUND")]
    supplies = sorted(layout_names - set(signals))
    report.check("lef pin names", misses,
                 f"{len(signals)} signal and {len(supplies)} supply pins ({' '.join(supplies)}), as in the layout")

    misses = []
    for name in sorted(lef_names & layout_names):
        lef_pin = macro.pins[name]
        layout_pin = layout.pins[name]
        if lef_pin.direction != layout_pin.direction:
            misses.append(f"{name}: direction {lef_pin.direction}, layout {layout_pin.direction}")
        if lef_pin.use != layout_pin.use:
            misses.append(f"{name}: use {lef_pin.use}, layout {layout_pin.use}")
    report.check("lef pin directions", misses, "direction and use of every pin as in the layout")

    misses = []
    for name in sorted(lef_names & layout_names):
        lef_shapes = {(layer, lef_box(box)) for layer, box in macro.pins[name].shapes}
        layout_shapes = {(layer, layout_box(box)) for layer, box in layout.pins[name].shapes}
        if not lef_shapes:
            misses.append(f"{name}: no shape in the LEF")
        for layer, box in sorted(lef_shapes - layout_shapes):
            misses.append(f"{name}: LEF {layer} {tuple(v / scale for v in box)} not in the layout")
        for layer, box in sorted(layout_shapes - lef_shapes):
            misses.append(f"{name}: layout {layer} {tuple(v / scale for v in box)} not in the LEF")
    shape_count = sum(len(macro.pins[name].shapes) for name in lef_names & layout_names)
    report.check("lef pin shapes", misses, f"{shape_count} shapes equal to the layout's in layer and position")

    # The Liberty views are held to the LEF's pins
    signals = sorted(name for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND"))
    supplies = sorted(name for name, pin in macro.pins.items() if pin.use in ("POWER", "GROUND"))
    return signals, supplies


def check_part_lef(report, macro, layout, tech_layers):
    scale = layout.units
    lef_names = set(macro.pins)
    layout_names = set(layout.pins)
    supplies = sorted(name for name in layout_names if layout.pins[name].use in ("POWER", "GROUND"))

    def layout_box(box):
        return macro_box(box, macro, layout)

    misses = []
    north = 0
    for name in sorted(lef_names & layout_names):
        pin = macro.pins[name]
        allowed = [SUPPLY_LAYER] if pin.use in ("POWER", "GROUND") else SIGNAL_LAYERS
        for layer, box in pin.shapes:
            if layer not in allowed:
                misses.append(f"{name} on {layer}")
        if pin.use not in ("POWER", "GROUND"):
            if all(abs(box[3] - macro.size[1]) < 0.5 / scale for _, box in pin.shapes):
                north += 1
            else:
                misses.append(f"{name} not on the north edge")
    report.check("lef pin layers and edge", misses,
                 f"signal pins on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, all {north} at the north edge; "
                 f"supply pins on {SUPPLY_LAYER}")

    misses = []
    area = (0.0, 0.0) + macro.size
    by_layer = {}
    for layer, box in macro.obstructions:
        by_layer.setdefault(layer, []).append(box)
    for layer in SIGNAL_LAYERS:
        if not covers(by_layer.get(layer, []), area):
            misses.append(f"{layer} obstruction leaves part of the die open")
    for layer in sorted(set(by_layer) - set(SIGNAL_LAYERS)):
        misses.append(f"obstruction on {layer}")
    for layer in by_layer:
        if layer not in tech_layers:
            misses.append(f"obstruction on unknown layer {layer}")
    report.check("lef obstructions", misses,
                 f"{SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} blocked over the whole die, "
                 f"{SUPPLY_LAYER} and above not blocked")

    misses = []
    own_shapes = {}
    for name in supplies:
        own_shapes[name] = [layout_box(box) for layer, box in layout.pins[name].shapes if layer == SUPPLY_LAYER]
    special_count = 0
    for net, layer, box in layout.special:
        if layer in TOP_ONLY_LAYERS:
            misses.append(f"special net {net} on {layer}")
        elif layer == SUPPLY_LAYER and box is None:
            misses.append(f"{net} has a via on {layer} whose shape is not read")
        elif layer == SUPPLY_LAYER:
            special_count += 1
            shifted = layout_box(box)
            inside = any(p[0] <= shifted[0] and p[1] <= shifted[1] and shifted[2] <= p[2] and shifted[3] <= p[3]
                         for p in own_shapes.get(net, []))
            if not inside:
                misses.append(f"{net} {layer} shape {tuple(v / scale for v in shifted)} outside its pins")
    for layer in ("TopVia1", SUPPLY_LAYER) + tuple(sorted(TOP_ONLY_LAYERS)):
        for net in sorted(layout.net_layers.get(layer, set()))[:3]:
            misses.append(f"signal net {net} routed on {layer}")
    for layer in layout.net_layers:
        if layer not in tech_layers:
            misses.append(f"routing on unknown layer {layer}")
    routed = [layer for layer in tech_layers if layer in layout.net_layers]
    report.check("layout TopMetal1 use", misses,
                 f"{special_count} supply shapes on {SUPPLY_LAYER}, all inside the supply pins; signal routing "
                 f"on {routed[0] if routed else '-'} to {routed[-1] if routed else '-'} only")


def edges(box, width, height):
    """Die edges that a box in the macro's frame touches."""
    x1, y1, x2, y2 = box
    touched = set()
    if x1 <= 0:
        touched.add("west")
    if x2 >= width:
        touched.add("east")
    if y1 <= 0:
        touched.add("south")
    if y2 >= height:
        touched.add("north")
    return touched


def check_top_lef(report, macro, layout, tech_layers, routing_layers, design):
    scale = layout.units
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    names = sorted(set(macro.pins) & set(layout.pins))
    signals = [name for name in names if layout.pins[name].use not in ("POWER", "GROUND")]
    supplies = [name for name in names if layout.pins[name].use in ("POWER", "GROUND")]

    def lef_box(box):
        return tuple(round(value * scale) for value in box)

    # Ports of the RTL
    misses = []
    pins = {name for name in set(macro.pins) | set(layout.pins)
            if (macro.pins.get(name) or layout.pins.get(name)).use not in ("POWER", "GROUND")}
    misses += [f"{name} not a port of the RTL" for name in sorted(pins - set(design.ports))]
    misses += [f"RTL port {name} has no pin" for name in sorted(set(design.ports) - pins)]
    for name in sorted(pins & set(design.ports)):
        for view, pin in (("LEF", macro.pins.get(name)), ("layout", layout.pins.get(name))):
            if pin is not None and pin.direction != design.ports[name]:
                misses.append(f"{name}: {view} {pin.direction}, RTL {design.ports[name]}")
    report.check("rtl ports", misses,
                 f"{len(pins)} signal pins, {len(design.buses)} buses with their widths, as the RTL's ports "
                 f"in name and direction")

    misses = []
    used = set()
    for name in names:
        allowed = [TOP_SUPPLY_LAYER] if name in supplies else TOP_SIGNAL_LAYERS
        for layer, box in macro.pins[name].shapes:
            if layer not in allowed:
                misses.append(f"{name} on {layer}")
            if name in signals:
                used.add(layer)
    signal_layers = " and ".join(layer for layer in tech_layers if layer in used)
    report.check("lef pin layers", misses,
                 f"signal pins on {signal_layers} (within {TOP_SIGNAL_LAYERS[0]} to {TOP_SIGNAL_LAYERS[-1]}), "
                 f"supply pins on {TOP_SUPPLY_LAYER}")

    # Pin edges, from the layout
    misses = []
    per_edge = {"west": 0, "east": 0, "south": 0, "north": 0}
    for name in signals:
        placed = set()
        for layer, box in layout.pins[name].shapes:
            placed |= edges(macro_box(box, macro, layout), width, height)
        drawn = set()
        for layer, box in macro.pins[name].shapes:
            drawn |= edges(lef_box(box), width, height)
        if len(placed) != 1:
            misses.append(f"{name}: on edges {sorted(placed) or 'none'} in the layout")
            continue
        if drawn != placed:
            misses.append(f"{name}: on {sorted(drawn) or 'no edge'} in the LEF, {placed.pop()} in the layout")
            continue
        edge = placed.pop()
        per_edge[edge] += 1
        for prefix, side in INTERFACE_EDGES.items():
            if name.startswith(prefix) and edge != side:
                misses.append(f"{name}: on the {edge} edge, its interface on the {side}")
    counts = ", ".join(f"{edge} {count}" for edge, count in per_edge.items())
    report.check("lef pin edges", misses,
                 f"{sum(per_edge.values())} signal pins on the die edge as in the layout ({counts}); return "
                 f"stream west, grid stream east, control port south")

    misses = []
    if sorted(layout.pins[name].use for name in supplies) != ["GROUND", "POWER"]:
        misses.append(f"supply pins {' '.join(supplies)}, expected one POWER and one GROUND")
    for name in supplies:
        taps = {edge: 0 for edge in TAP_EDGES}
        for layer, box in macro.pins[name].shapes:
            touched = edges(lef_box(box), width, height)
            if len(touched) != 1 or not touched <= set(TAP_EDGES):
                misses.append(f"{name}: {layer} shape on edges {sorted(touched) or 'none'}")
                continue
            taps[touched.pop()] += 1
        for edge, count in taps.items():
            if count != TAPS_PER_EDGE:
                misses.append(f"{name}: {count} taps on the {edge} edge, expected {TAPS_PER_EDGE}")
    report.check("lef supply taps", misses,
                 f"{' and '.join(supplies)} each with {TAPS_PER_EDGE} taps on the {' and '.join(TAP_EDGES)} edges "
                 f"on {TOP_SUPPLY_LAYER}")

    # Obstructions over every wired metal layer
    misses = []
    wired = set(layout.net_layers) | {layer for _, layer, _ in layout.special}
    blocked = [layer for layer in routing_layers if layer in wired]
    area = (0.0, 0.0) + macro.size
    by_layer = {}
    for layer, box in macro.obstructions:
        by_layer.setdefault(layer, []).append(box)
    for layer in blocked:
        if not covers(by_layer.get(layer, []), area):
            misses.append(f"{layer} obstruction leaves part of the die open")
    for layer in sorted(set(by_layer) - set(blocked)):
        misses.append(f"obstruction on {layer}, not a metal layer that the layout wires")
    report.check("lef obstructions", misses,
                 f"{' '.join(blocked)} blocked over the whole die, every metal layer that the layout wires")

    misses = []
    supply_shapes = 0
    for net, layer, box in layout.special:
        if layer in TOP_SUPPLY_ONLY_LAYERS:
            supply_shapes += 1
            if net not in supplies:
                misses.append(f"special net {net} on {layer}")
    for layer in sorted(TOP_SUPPLY_ONLY_LAYERS):
        for net in sorted(layout.net_layers.get(layer, set()))[:3]:
            misses.append(f"signal net {net} routed on {layer}")
    for layer in layout.net_layers:
        if layer not in tech_layers:
            misses.append(f"routing on unknown layer {layer}")
    routed = [layer for layer in routing_layers if layer in layout.net_layers]
    report.check("layout TopMetal2 use", misses,
                 f"{supply_shapes} shapes on TopVia2 and {TOP_SUPPLY_LAYER}, all of {' '.join(supplies)}; signal "
                 f"routing on {routed[0] if routed else '-'} to {routed[-1] if routed else '-'} only")


def check_liberty(report, corner, view, macro, signals, supplies):
    tag = f"lib {corner}"
    misses = []
    expected_name = f"{macro.name}_{corner}"
    if view.name != expected_name:
        misses.append(f"library {view.name}, expected {expected_name}")
    if view.cell != macro.name:
        misses.append(f"cell {view.cell}, expected {macro.name}")
    voltage, temperature = CORNERS[corner]
    if abs(view.voltage - voltage) > 1e-6 or abs(view.temperature - temperature) > 1e-6:
        misses.append(f"nominal {view.voltage} V {view.temperature} C, expected {voltage} V {temperature} C")
    report.check(f"{tag} library", misses, f"{view.name}, cell {view.cell}, {voltage} V {temperature:g} C")

    misses = []
    liberty_signals = set(view.pins) - set(supplies)
    for name in sorted(set(signals) - liberty_signals):
        misses.append(f"{name} missing")
    for name in sorted(liberty_signals - set(signals)):
        misses.append(f"{name} not in the LEF")
    for name in sorted(set(signals) & liberty_signals):
        direction = view.pins[name].attributes.get("direction")
        if direction != LEF_DIRECTIONS.get(macro.pins[name].direction):
            misses.append(f"{name}: direction {direction}, LEF {macro.pins[name].direction}")
    report.check(f"{tag} pins", misses, f"{len(signals)} signal pins with the LEF's names and directions")

    misses = []
    buses = {}
    for name in signals:
        base, bit = bus_name(name)
        if bit is not None:
            buses.setdefault(base, []).append(bit)
    for base, bits in sorted(buses.items()):
        if sorted(bits) != list(range(min(bits), max(bits) + 1)):
            misses.append(f"{base}: LEF bits {sorted(bits)} not contiguous")
        if base not in view.buses:
            misses.append(f"{base}: no bus in the Liberty")
            continue
        (width, bit_from, bit_to), direction = view.buses[base]
        if width != len(bits) or {bit_from, bit_to} != {min(bits), max(bits)}:
            misses.append(f"{base}: Liberty [{bit_from}:{bit_to}] width {width}, LEF [{max(bits)}:{min(bits)}]")
    for base in sorted(set(view.buses) - set(buses)):
        misses.append(f"{base}: bus in the Liberty only")
    report.check(f"{tag} buses", misses, f"{len(buses)} buses with the LEF's widths")

    misses = []
    for name in supplies:
        if name in view.supplies:
            continue
        if name not in view.pins:
            misses.append(f"{name} missing")
        elif view.pins[name].children("timing"):
            misses.append(f"{name} has timing arcs")
    form = "pg_pin" if all(name in view.supplies for name in supplies) else "pins without arcs"
    report.check(f"{tag} supply pins", misses, f"{' '.join(supplies)} present as {form}")


def check_part_arcs(report, corner, view, macro, signals, layout):
    tag = f"lib {corner}"
    misses = []
    clock_pins = [name for name, group in view.pins.items() if group.attributes.get("clock") == "true"]
    if clock_pins != [CLOCK]:
        misses.append(f"clock pins {clock_pins}, expected [{CLOCK}]")
    if CLOCK in view.pins:
        if view.pins[CLOCK].attributes.get("direction") != "input":
            misses.append(f"{CLOCK} is not an input")
        kinds = {kind for kind, _, _ in view.arcs(CLOCK)}
        if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
            misses.append(f"{CLOCK} without clock tree latency ({sorted(kinds)})")
    report.check(f"{tag} clock", misses, f"{CLOCK} is the one clock, with its tree latency")

    input_misses = []
    output_misses = []
    constants = []
    inputs = outputs = 0
    for name in sorted(set(signals) & set(view.pins)):
        if name == CLOCK:
            continue
        arcs = view.arcs(name)
        for kind, related, _ in arcs:
            if related != CLOCK:
                (input_misses if macro.pins[name].direction == "INPUT" else output_misses).append(
                    f"{name}: {kind} arc related to {related}")
        kinds = {kind for kind, related, _ in arcs if related == CLOCK}
        if macro.pins[name].direction == "INPUT":
            inputs += 1
            # A scan input enters through a lock-up latch that closes on the
            # falling edge, so its setup and hold are checked against that edge.
            latched = name.startswith("scan_in") and {"setup_falling", "hold_falling"} <= kinds
            if not ({"setup_rising", "hold_rising"} <= kinds or {"recovery_rising", "removal_rising"} <= kinds
                    or latched):
                input_misses.append(f"{name}: arcs {sorted(kinds) or 'none'}")
        elif macro.pins[name].direction == "OUTPUT":
            outputs += 1
            if not arcs and layout.constant(name):
                constants.append(name)
                continue
            edge = [tables for kind, related, tables in arcs if kind == "rising_edge" and related == CLOCK]
            if not edge or not all({"cell_rise", "cell_fall"} <= set(tables) for tables in edge):
                output_misses.append(f"{name}: no rising-edge clock-to-output arc with rise and fall delays")
    report.check(f"{tag} input arcs", input_misses, f"setup and hold to {CLOCK} on all {inputs} inputs")
    tied = f"; {len(constants)} tie-cell outputs without arcs ({' '.join(constants)})" if constants else ""
    report.check(f"{tag} output arcs", output_misses,
                 f"clock-to-output from {CLOCK} on {outputs - len(constants)} of {outputs} outputs{tied}")


def timed_ports(view, macro, signals, constraints, direction, skip, idle, idle_reason, idle_names,
                port_clock, delay_kind, misses, counted):
    """Yield (name, arcs, clock port) for each port of the top's view in one
    direction that the SDC times. A port that `idle` names (no cell on the
    net, or a tie cell alone) goes to idle_names, or to misses if it has arcs;
    one without an SDC delay is a miss. counted[0] counts the ports looked at."""
    for name in sorted(set(signals) & set(view.pins)):
        if macro.pins[name].direction != direction or name in skip:
            continue
        counted[0] += 1
        arcs = view.arcs(name)
        if idle(name):
            if arcs:
                misses.append(f"{name}: {len(arcs)} arcs{idle_reason}")
            else:
                idle_names.append(name)
            continue
        if name not in port_clock:
            misses.append(f"{name}: no {delay_kind} delay in the SDC")
            continue
        yield name, arcs, constraints.clocks[port_clock[name]]


def check_top_arcs(report, corner, view, macro, signals, layout, design, constraints):
    tag = f"lib {corner}"
    clocks = constraints.clocks
    clock_ports = sorted(clocks.values())

    misses = []
    clock_pins = sorted(name for name, group in view.pins.items() if group.attributes.get("clock") == "true")
    if clock_pins != clock_ports:
        misses.append(f"clock pins {clock_pins}, the SDC's {clock_ports}")
    for port in clock_ports:
        if port not in view.pins:
            misses.append(f"{port} missing")
            continue
        if view.pins[port].attributes.get("direction") != "input":
            misses.append(f"{port} is not an input")
        kinds = {kind for kind, _, _ in view.arcs(port)}
        if kinds != {"min_clock_tree_path", "max_clock_tree_path"}:
            misses.append(f"{port}: arcs {sorted(kinds)}, expected its tree latency alone")
    report.check(f"{tag} clocks", misses, f"{' and '.join(clock_ports)}, the SDC's clocks, each with its tree latency")

    # Inputs
    misses = []
    per_clock = {}
    unread = []
    second_clock = []
    hold_alone = {"falling": [], "rising": []}
    inputs = [0]
    for name, arcs, own in timed_ports(view, macro, signals, constraints, "INPUT", clock_ports,
                                       layout.unconnected, ", but no cell on its net in the layout", unread,
                                       constraints.input_clock, "input", misses, inputs):

        # A reset or test input is also timed against the clock of every
        # synchronizer that the RTL gives it, and scan_en against every clock,
        # since it reaches the scan flops of both domains
        allowed = {own} | design.reset_clocks.get(name, set())
        if name == SCAN_ENABLE:
            allowed |= set(clock_ports)
        kinds = {}
        for kind, related, _ in arcs:
            if related not in allowed:
                misses.append(f"{name}: {kind} arc related to {related}, expected {' or '.join(sorted(allowed))}")
            else:
                kinds.setdefault(related, set()).add(kind)
        # A scan input handed to a partition enters its lock-up latch, which
        # closes on the falling edge
        if name in constraints.setup_false:
            edge = "falling" if name in design.partition_scan else "rising"
            if kinds != {own: {f"hold_{edge}"}}:
                misses.append(f"{name}: arcs {sorted(kinds.get(own, [])) or 'none'}, expected hold_{edge} alone")
            else:
                hold_alone[edge].append(name)
            continue
        for related, found in sorted(kinds.items()):
            if found not in ({"setup_rising", "hold_rising"}, {"recovery_rising", "removal_rising"}):
                misses.append(f"{name}: arcs {sorted(found)} to {related}")
        if own not in kinds:
            misses.append(f"{name}: no arc to {own}")
            continue
        per_clock[own] = per_clock.get(own, 0) + 1
        if len(kinds) > 1:
            second_clock.append(name)
    timed = ", ".join(f"{clock} {count}" for clock, count in sorted(per_clock.items()))
    notes = []
    if second_clock:
        notes.append(f"also to the other clock, whose registers they reach: {compact(second_clock)}")
    for edge, names in hold_alone.items():
        if names:
            notes.append(f"hold alone, {edge} edge, setup false outside shift mode: {compact(names)}")
    if unread:
        notes.append(f"no arc, no cell on the net in the layout: {compact(unread)}")
    report.check(f"{tag} input arcs", misses,
                 f"setup and hold to the SDC's clock on {sum(per_clock.values())} of {inputs[0]} inputs ({timed}), "
                 f"hold alone on {sum(len(names) for names in hold_alone.values())}, none on {len(unread)}",
                 notes)

    # Outputs
    misses = []
    per_clock = {}
    constants = []
    reset_arcs = {}
    outputs = [0]
    for name, arcs, own in timed_ports(view, macro, signals, constraints, "OUTPUT", (),
                                       layout.constant, " on a tie-cell output", constants,
                                       constraints.output_clock, "output", misses, outputs):
        edge = [tables for kind, related, tables in arcs if kind == "rising_edge" and related == own]
        if not edge or not all({"cell_rise", "cell_fall"} <= set(tables) for tables in edge):
            misses.append(f"{name}: no rising-edge arc from {own} with rise and fall delays")
            continue
        per_clock[own] = per_clock.get(own, 0) + 1

        # A reset input in test mode reaches a register's asynchronous clear
        # without a synchronizer, so the clear-to-output path is an arc
        for kind, related, tables in arcs:
            if kind == "rising_edge" and related == own:
                continue
            if kind == "combinational" and related in design.reset_clocks:
                reset_arcs.setdefault(related, []).append(name)
            else:
                misses.append(f"{name}: {kind} arc related to {related}")
    timed = ", ".join(f"{clock} {count}" for clock, count in sorted(per_clock.items()))
    notes = [f"also from {related}: {compact(names)}" for related, names in sorted(reset_arcs.items())]
    if constants:
        notes.append(f"no arc, tie cell alone on the net: {compact(constants)}")
    report.check(f"{tag} output arcs", misses,
                 f"clock-to-output from the SDC's clock on {sum(per_clock.values())} of {outputs[0]} outputs ({timed}), "
                 f"none on {len(constants)}",
                 notes)


def top_order_targets(views, signals, macro, layout, constraints):
    """Clock-to-output, reset-to-output and latency arcs that the corners must order."""
    targets = []
    for name in sorted(signals):
        if macro.pins[name].direction != "OUTPUT" or layout.constant(name):
            continue
        if name in constraints.output_clock:
            targets.append((name, "rising_edge", constraints.clocks[constraints.output_clock[name]]))
        combinational = {related for view in views.values() if name in view.pins
                         for kind, related, _ in view.arcs(name) if kind == "combinational"}
        targets += [(name, "combinational", related) for related in sorted(combinational)]
    for port in sorted(constraints.clocks.values()):
        targets += [(port, "max_clock_tree_path", None), (port, "min_clock_tree_path", None)]
    return targets


def check_corner_order(report, views, targets, kinds):
    """Every delay of the fast view below the typical one, below the slow one."""
    misses = []
    compared = 0
    order = ("fast", "typ", "slow")
    for name, kind, related in targets:
        per_corner = []
        for corner in order:
            found = [tables for arc_kind, arc_related, tables in views[corner].arcs(name)
                     if arc_kind == kind and arc_related == related]
            per_corner.append(found[0] if found else None)
        if None in per_corner:
            misses.append(f"{name}: {kind} arc{f' from {related}' if related else ''} missing in a view")
            continue
        for table in ("cell_rise", "cell_fall"):
            if any(table not in tables for tables in per_corner):
                misses.append(f"{name}: {kind} {table} missing in a view")
                continue
            points = sorted({point for tables in per_corner for point in tables[table][0]}) or [0.0]
            fast, typical, slow = (sample(tables[table], points) for tables in per_corner)
            compared += len(points)
            for point, a, b, c in zip(points, fast, typical, slow):
                if not a < b < c:
                    misses.append(f"{name} {table} at {point:g} pF: fast {a:.5f}, typ {b:.5f}, slow {c:.5f} ns")
                    break
    report.check("lib corner order", misses,
                 f"fast < typ < slow at all {compared} points of {len(targets)} arcs ({kinds})")


def main():
    parser = argparse.ArgumentParser(description="Check a level's LEF and Liberty views against its layout.")
    parser.add_argument("--level", choices=("hmb_part", "hmb_top"), default="hmb_part")
    parser.add_argument("--layout", required=True, help="the level's routed DEF")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--lef", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"Liberty view of the {corner} corner")
    parser.add_argument("--rtl", help="the top's RTL, for its ports (hmb_top only)")
    parser.add_argument("--sdc", help="the top's SDC, for its clocks and port delays (hmb_top only)")
    args = parser.parse_args()
    if args.level == "hmb_top" and not (args.rtl and args.sdc):
        parser.error("hmb_top needs --rtl and --sdc")
    if args.level == "hmb_part" and (args.rtl or args.sdc):
        parser.error("--rtl and --sdc are read for hmb_top only")
    report = Report()
    try:
        tech_layers, routing_layers, tech_vias = parse_tech(args.tech_lef)
        units, macros = parse_lef(args.lef)
        if len(macros) != 1:
            raise ViewError(f"{args.lef}: {len(macros)} macros, expected one")
        macro = next(iter(macros.values()))
        if macro.name != args.level:
            raise ViewError(f"{args.lef}: macro {macro.name}, but the level is {args.level}")
        if args.level == "hmb_top":
            design = Design(args.rtl, args.level)
            constraints = Constraints(args.sdc, design)
        layout = parse_def(args.layout, tech_vias)
        print(f"view_check: {args.lef} against {args.layout}")
        signals, supplies = check_lef(report, macro, units, layout)
        if args.level == "hmb_part":
            check_part_lef(report, macro, layout, tech_layers)
        else:
            check_top_lef(report, macro, layout, tech_layers, routing_layers, design)
        views = {}
        for corner in CORNERS:
            path = getattr(args, corner)
            views[corner] = LibertyView(path)
            check_liberty(report, corner, views[corner], macro, signals, supplies)
            if args.level == "hmb_part":
                check_part_arcs(report, corner, views[corner], macro, signals, layout)
            else:
                check_top_arcs(report, corner, views[corner], macro, signals, layout, design, constraints)
        if args.level == "hmb_part":
            targets = [(name, "rising_edge", CLOCK) for name in sorted(signals)
                       if macro.pins[name].direction == "OUTPUT" and not layout.constant(name)]
            targets += [(CLOCK, "max_clock_tree_path", None), (CLOCK, "min_clock_tree_path", None)]
            check_corner_order(report, views, targets, f"clock-to-output and {CLOCK} latency")
        else:
            targets = top_order_targets(views, signals, macro, layout, constraints)
            check_corner_order(report, views, targets, "clock-to-output, reset-to-output and clock latency")
    except (ViewError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {'parse':<28} {type(error).__name__}: {error}")
        print("view_check: FAIL (a view or the layout could not be read)")
        return 1
    if report.failed:
        print(f"view_check: FAIL ({report.failed} of {report.count} checks failed)")
        return 1
    print(f"view_check: PASS ({report.count} checks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
