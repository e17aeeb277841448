#!/usr/bin/env python3
"""Check that the hand-off views of a routed block agree with each other and with its DEF."""
import argparse
import fnmatch
import mmap
import re
import struct
import sys
import tomllib
from pathlib import Path

# pin plan of the floorplan, first match wins
PIN_EDGES = [("upd_*", "north"), ("pl_*", "south"), ("clk", "south"), ("*", "west")]
SUPPLY_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_input_delay", "set_output_delay", "set_case_analysis",
    "set_timing_derate", "set_max_fanout", "set_driving_cell", "set_load", "set_max_transition",
    "set_max_capacitance", "set_clock_latency", "set_clock_transition", "set_units",
}


class Mismatch(Exception):
    pass


def bits(name, width, msb, lsb):
    if width is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# verilog netlist

def netlist_ports(path, top):
    ports = {}
    header = None
    inside = False
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                    statement = line
                    if ";" in line:
                        header = statement
                continue
            if header is None:
                statement += line
                if ";" in line:
                    header = statement
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = (direction, None, None, None)
                else:
                    msb, lsb = int(msb), int(lsb)
                    ports[name] = (direction, abs(msb - lsb) + 1, msb, lsb)
            elif re.match(r"\s*(wire|//|$)", line):
                continue
            else:
                break
    if header is None:
        raise Mismatch(f"{path}: no module {top}")
    listed = re.sub(r"\s+", "", header.split("(", 1)[1].rsplit(")", 1)[0]).split(",")
    if sorted(listed) != sorted(ports):
        raise Mismatch(f"{path}: port list and declarations differ: {sorted(set(listed) ^ set(ports))}")
    return ports


# liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def liberty_group(tokens, position, kind):
    if tokens[position] != "(":
        raise Mismatch(f"liberty: '(' expected after {kind}")
    position += 1
    args = []
    while tokens[position] != ")":
        if tokens[position] != ",":
            args.append(tokens[position].strip('"'))
        position += 1
    return args, position + 1


def liberty_body(tokens, position, group):
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = []
            position += 1
            while tokens[position] != ";":
                value.append(tokens[position].strip('"'))
                position += 1
            group.attributes[name] = " ".join(value)
            position += 1
        elif tokens[position] == "(":
            args, position = liberty_group(tokens, position, name)
            if position < len(tokens) and tokens[position] == "{":
                child = Group(name, args)
                position = liberty_body(tokens, position + 1, child)
                group.groups.append(child)
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        else:
            raise Mismatch(f"liberty: unexpected '{tokens[position]}' after {name}")
    raise Mismatch(f"liberty: group {group.kind} ({', '.join(group.args)}) is not closed")


def read_liberty(path, top):
    tokens = liberty_tokens(Path(path).read_text())
    if not tokens or tokens[0] != "library":
        raise Mismatch(f"{path}: no library group")
    args, position = liberty_group(tokens, 1, "library")
    library = Group("library", args)
    if tokens[position] != "{":
        raise Mismatch(f"{path}: library has no body")
    position = liberty_body(tokens, position + 1, library)
    if position != len(tokens):
        raise Mismatch(f"{path}: text after the library group")
    cells = [cell for cell in library.children("cell") if cell.args == [top]]
    if len(cells) != 1:
        raise Mismatch(f"{path}: {len(cells)} cells named {top}")
    types = {}
    for group in library.children("type") + cells[0].children("type"):
        width = int(group.attributes["bit_width"])
        types[group.args[0]] = (width, int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
    pins = {}
    clocks = set()
    for group in cells[0].groups:
        if group.kind == "pin":
            name = group.args[0]
            pins[name] = (group.attributes.get("direction"), None, None, None)
            if group.attributes.get("clock") == "true":
                clocks.add(name)
        elif group.kind == "bus":
            name = group.args[0]
            if group.attributes.get("bus_type") not in types:
                raise Mismatch(f"{path}: bus {name} has no known bus_type")
            width, first, last = types[group.attributes["bus_type"]]
            direction = group.attributes.get("direction")
            for member in group.children("pin"):
                direction = direction or member.attributes.get("direction")
            pins[name] = (direction, width, first, last)
    conditions = tuple(float(library.attributes.get(key, "nan")) for key in ("nom_voltage", "nom_temperature"))
    return conditions, pins, clocks


# lef

def lef_tokens(path):
    text = re.sub(r"#.*", "", Path(path).read_text())
    return text.replace(";", " ; ").split()


def read_lef(path, top):
    tokens = lef_tokens(path)
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    target = None
    layer = None
    closed = False
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if macro is None:
            if token == "MACRO" and following == top:
                macro = {"size": None, "class": None}
            position += 1
            continue
        if token == "END":
            if pin is not None and following == pin:
                pin = None
                position += 2
                continue
            if pin is None and target is None and following == top:
                closed = True
                break
            target = None
        elif token == "SIZE" and pin is None and target is None:
            macro["size"] = (float(following), float(tokens[position + 3]))
        elif token == "CLASS" and pin is None and target is None:
            macro["class"] = following
        elif token == "PIN" and pin is None and target is None:
            pin = following
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif token == "DIRECTION" and pin is not None and target is None:
            pins[pin]["direction"] = following
        elif token == "USE" and pin is not None and target is None:
            pins[pin]["use"] = following
        elif token == "PORT" and pin is not None:
            target = pins[pin]["shapes"]
        elif token == "OBS" and pin is None:
            target = obstructions
        elif token == "LAYER" and target is not None:
            layer = following
        elif token == "RECT" and target is not None:
            values = tokens[position + 1:position + 7]
            if values[0] == "MASK":
                values = values[2:]
            box = normalized(tuple(round(float(value) * 1000) for value in values[:4]))
            if target is obstructions:
                obstructions.setdefault(layer, []).append(box)
            else:
                target.append((layer, box))
        position += 1
    if macro is None:
        raise Mismatch(f"{path}: no MACRO {top}")
    if not closed:
        raise Mismatch(f"{path}: MACRO {top} is not closed")
    if macro["size"] is None:
        raise Mismatch(f"{path}: MACRO {top} has no SIZE")
    return macro, pins, obstructions


def normalized(box):
    x1, y1, x2, y2 = box
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# def

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    units = None
    die = None
    statements = []
    inside = False
    statement = []
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise Mismatch(f"{path}: DIEAREA is not a rectangle")
                    die = normalized(tuple(numbers))
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                statements.append(" ".join(statement).split())
                statement = []
    if units is None or die is None or not inside:
        raise Mismatch(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    for tokens in statements:
        name = tokens[1]
        pin = {"direction": None, "use": None, "shapes": []}
        ports = []
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token == "DIRECTION":
                pin["direction"] = tokens[position + 1]
            elif token == "USE":
                pin["use"] = tokens[position + 1]
            elif token == "PORT" or (token == "LAYER" and not ports):
                ports.append({"shapes": [], "at": None})
            if token == "LAYER":
                layer = tokens[position + 1]
                numbers = []
                inside = False
                position += 2
                while len(numbers) < 4 and position < len(tokens):
                    if tokens[position] in ("(", ")"):
                        inside = tokens[position] == "("
                    elif inside:
                        numbers.append(int(tokens[position]))
                    position += 1
                ports[-1]["shapes"].append((layer, tuple(numbers)))
                continue
            if token in ("PLACED", "FIXED", "COVER"):
                ports[-1]["at"] = (int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5])
                position += 6
                continue
            position += 1
        for port in ports:
            if port["at"] is None:
                raise Mismatch(f"{path}: pin {name} is not placed")
            x, y, orientation = port["at"]
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                pin["shapes"].append((layer, normalized((ax + x, ay + y, bx + x, by + y))))
        pins[name] = pin
    scale = 1000 / units
    if scale != 1:
        die = tuple(round(value * scale) for value in die)
        for pin in pins.values():
            pin["shapes"] = [(layer, tuple(round(value * scale) for value in box)) for layer, box in pin["shapes"]]
    return die, pins


def segment(wire, first, second, layer, net):
    name, width = wire
    if name != layer:
        return []
    (x1, y1, end1), (x2, y2, end2) = sorted([first, second])
    half = width // 2
    if y1 == y2:
        return [(x1 - end1, y1 - half, x2 + end2, y1 + half)]
    if x1 == x2:
        return [(x1 - half, y1 - end1, x1 + half, y2 + end2)]
    raise Mismatch(f"diagonal {name} wire of {net}")


def read_straps(path, layer):
    units = None
    tokens = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                break
        else:
            raise Mismatch(f"{path}: no SPECIALNETS section")
        for line in layout:
            if line.startswith("END SPECIALNETS"):
                break
            tokens.extend(line.split())
    if units is None:
        raise Mismatch(f"{path}: no UNITS")

    # Special wires end flush with their points unless a point gives an extension.
    straps = {}
    net = None
    wire = None
    points = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "-" and net is None:
            net = following
            straps.setdefault(net, [])
            position += 2
            continue
        if token in (";", "NEW") or (token == "+" and following in ("ROUTED", "FIXED", "COVER", "SHIELD")):
            for first, second in zip(points, points[1:]):
                straps[net].extend(segment(wire, first, second, layer, net))
            wire = None
            points = []
            if token == ";":
                net = None
                position += 1
            elif token == "NEW":
                wire = (following, int(tokens[position + 2]))
                position += 3
            else:
                start = position + (3 if following == "SHIELD" else 2)
                wire = (tokens[start], int(tokens[start + 1]))
                position = start + 2
            continue
        if token == "+" and following == "RECT" and net is not None:
            numbers = [int(value) for value in tokens[position + 3:position + 11] if value not in ("(", ")")]
            if tokens[position + 2] == layer:
                straps[net].append(normalized(tuple(numbers)))
            position += 11
            continue
        if token == "(" and wire is not None:
            values = tokens[position + 1:tokens.index(")", position)]
            last = points[-1] if points else None
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y, int(values[2]) if len(values) > 2 else 0))
            position += len(values) + 2
            continue
        position += 1
    scale = 1000 / units
    return {net: [tuple(round(value * scale) for value in box) for box in boxes] for net, boxes in straps.items()}


def edge_of(box, die):
    x1, y1, x2, y2 = box
    edges = []
    if x1 == die[0]:
        edges.append("west")
    if x2 == die[2]:
        edges.append("east")
    if y1 == die[1]:
        edges.append("south")
    if y2 == die[3]:
        edges.append("north")
    return edges


def expected_edge(name):
    base = name.split("[")[0]
    return next(edge for pattern, edge in PIN_EDGES if fnmatch.fnmatchcase(base, pattern))


# spef, gds, sdc

def read_spef(path, top):
    header = {}
    names = {}
    ports = {}
    section = None
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        first = data.find(b"\n*D_NET")
        if first < 0:
            raise Mismatch(f"{path}: no net")
        for line in data[:first].decode().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif re.fullmatch(r"\*\d+", words[0]) and section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS" and (not words[0].startswith("*") or words[0] in names):
                ports[names.get(words[0], words[0]).replace("\\", "")] = words[1]
            elif words[0].startswith("*") and len(words) > 1:
                header[words[0][1:]] = " ".join(words[1:]).strip('"')
                section = None
        nets = len(re.findall(rb"^\*D_NET ", data, re.M))
        ends = len(re.findall(rb"^\*END\b", data, re.M))
    if header.get("DESIGN") != top or "SPEF" not in header or "C_UNIT" not in header:
        raise Mismatch(f"{path}: no SPEF header for {top}")
    if nets != ends:
        raise Mismatch(f"{path}: {nets} nets and {ends} ends")
    return header, ports, nets


def gds_top_cells(path):
    names = set()
    used = set()
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        position = 0
        first = True
        last = None
        size = len(data)
        while position + 4 <= size:
            length, kind = struct.unpack_from(">HH", data, position)
            if length < 4 or position + length > size:
                raise Mismatch(f"{path}: broken record at byte {position}")
            if first and kind != 0x0002:
                raise Mismatch(f"{path}: no GDSII header")
            first = False
            if kind in (0x0606, 0x1206):
                name = data[position + 4:position + length].rstrip(b"\0").decode()
                (names if kind == 0x0606 else used).add(name)
            last = kind
            position += length
            if kind == 0x0400:
                break
    if last != 0x0400:
        raise Mismatch(f"{path}: no ENDLIB record")
    return sorted(names - used)


def read_sdc(path):
    clocks = {}
    generated = {}
    ports = set()
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            raise Mismatch(f"{path}:{number}: unknown command {command}")
        if line.count("[") != line.count("]") or line.count("{") != line.count("}"):
            raise Mismatch(f"{path}:{number}: unbalanced brackets")
        for group in re.findall(r"get_ports \{([^}]*)\}", line):
            ports.update(group.split())
        name = re.search(r"-name (\S+)", line)
        if command == "create_clock":
            target = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
            if not name or not target:
                raise Mismatch(f"{path}:{number}: clock not on a port")
            clocks[name.group(1)] = target.group(1)
        elif command == "create_generated_clock":
            source = re.search(r"-source \[get_ports \{([^}]*)\}\]", line)
            target = re.search(r"\[get_pins \{([^}]*)\}\]\s*$", line)
            if not name or not source or not target:
                raise Mismatch(f"{path}:{number}: generated clock without a source port or a target pin")
            generated[name.group(1)] = (source.group(1), target.group(1))
    if not clocks:
        raise Mismatch(f"{path}: no clock")
    return clocks, generated, ports


# checks

def compare_ports(what, found, wanted, problems):
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    if missing:
        problems.append(f"{what}: missing {', '.join(missing)}")
    if extra:
        problems.append(f"{what}: extra {', '.join(extra)}")
    for name in sorted(set(found) & set(wanted)):
        if found[name] != wanted[name]:
            problems.append(f"{what}: {name} is {found[name]}, netlist {wanted[name]}")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def text_of(box):
    return "(" + " ".join(f"{value / 1000:g}" for value in box) + ")"


def report(problems, found, what):
    if found:
        more = f" and {len(found) - 1} more" if len(found) > 1 else ""
        problems.append(f"{what}: {found[0]}{more}")


def read_feeds(path):
    sources = tomllib.loads(Path(path).read_text()).get("power", {}).get("sources")
    if not sources:
        raise Mismatch(f"{path}: no [power] sources")
    return {net: [(layer, round(x * 1000), round(y * 1000)) for layer, x, y in points]
            for net, points in sources.items()}


def check_supplies(pins, shapes, obstructions, straps, die, clearance, problems):
    blocked = obstructions.get(SUPPLY_LAYER, [])
    offered = []
    for name, use in SUPPLIES.items():
        if name not in pins:
            problems.append(f"lef: supply pin {name} is missing")
            continue
        if (pins[name]["direction"], pins[name]["use"]) != ("INOUT", use):
            problems.append(f"lef: supply pin {name} is {pins[name]['direction']} {pins[name]['use']}, "
                            f"expected INOUT {use}")
        layers = sorted({layer for layer, _ in shapes[name]} - {SUPPLY_LAYER})
        if layers:
            problems.append(f"lef: supply pin {name} has shapes on {', '.join(layers)}, expected {SUPPLY_LAYER} only")
        boxes = [box for layer, box in shapes[name] if layer == SUPPLY_LAYER]
        rails = straps.get(name, [])
        if not boxes:
            problems.append(f"lef: supply pin {name} has no {SUPPLY_LAYER} shape")
        if not rails:
            problems.append(f"def: {name} has no {SUPPLY_LAYER} strap")
        offered += boxes
        report(problems, [text_of(box) for box in boxes if not any(contains(rail, box) for rail in rails)],
               f"lef: {name} shapes off its {SUPPLY_LAYER} straps")
        report(problems, [text_of(rail) for rail in rails if not any(contains(box, rail) for box in boxes)],
               f"lef: {SUPPLY_LAYER} straps of {name} not offered as pin shapes")
        report(problems, [f"{text_of(box)} under {text_of(cover)}" for box in boxes for cover in blocked
                          if overlaps(box, cover)],
               f"lef: {name} shapes under the {SUPPLY_LAYER} obstruction")

    # TopMetal2 may be open only along the straps
    xs = sorted({die[0], die[2]} | {min(max(value, die[0]), die[2]) for box in blocked for value in (box[0], box[2])})
    ys = sorted({die[1], die[3]} | {min(max(value, die[1]), die[3]) for box in blocked for value in (box[1], box[3])})
    open_cells = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cell = (x1, y1, x2, y2)
            if any(contains(box, cell) for box in blocked):
                continue
            if not any(box[1] - clearance <= y1 and y2 <= box[3] + clearance for box in offered):
                open_cells.append(text_of(cell))
    report(problems, open_cells, f"lef: {SUPPLY_LAYER} open away from the supply straps")


def check_feeds(feeds, shapes, problems):
    for net, points in feeds.items():
        boxes = shapes.get(net, [])
        report(problems, [f"({x / 1000:g} {y / 1000:g}) on {layer}" for layer, x, y in points
                          if not any(name == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                                     for name, box in boxes)],
               f"lef: feed points of {net} on no pin shape of {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clearance", type=float, required=True,
                        help="um that the obstruction may leave open beside each supply strap")
    parser.add_argument("--feeds", required=True, help="sign-off configuration with the IR feed points")
    args = parser.parse_args()

    folder = Path(args.dir)
    base = folder / args.top
    views = {
        "gds": Path(f"{base}.gds"), "lef": Path(f"{base}.lef"), "netlist": Path(f"{base}.v"),
        "power netlist": Path(f"{base}_pg.v"), "sdc": Path(f"{base}.sdc"), "def": Path(args.def_file),
    }
    for corner in args.corners:
        views[f"spef {corner}"] = Path(f"{base}_{corner}.spef")
        views[f"liberty {corner}"] = Path(f"{base}_{corner}.lib")
    missing = [f"{what}: {path} is missing or empty" for what, path in views.items()
               if not path.is_file() or path.stat().st_size == 0]
    if missing:
        for line in missing:
            print(f"check_handoff: {line}")
        print(f"check_handoff: FAIL, {len(missing)} views missing")
        return 1

    problems = []

    def step(what, action, *values):
        try:
            return action(*values)
        except (Mismatch, OSError, ValueError, KeyError, IndexError, UnicodeDecodeError) as error:
            problems.append(f"{what}: {error}")
            return None

    # parse every view
    netlist = step("netlist", netlist_ports, views["netlist"], args.top)
    power_netlist = step("power netlist", netlist_ports, views["power netlist"], args.top)
    lef = step("lef", read_lef, views["lef"], args.top)
    layout = step("def", read_def, views["def"])
    straps = step("def", read_straps, views["def"], SUPPLY_LAYER)
    feeds = step("feeds", read_feeds, args.feeds)
    sdc = step("sdc", read_sdc, views["sdc"])
    gds = step("gds", gds_top_cells, views["gds"])
    libraries = {corner: step(f"liberty {corner}", read_liberty, views[f"liberty {corner}"], args.top)
                 for corner in args.corners}
    spefs = {corner: step(f"spef {corner}", read_spef, views[f"spef {corner}"], args.top)
             for corner in args.corners}

    if gds is not None and gds != [args.top]:
        problems.append(f"gds: top cells {gds}, expected {args.top}")

    # netlists
    if netlist is not None:
        port_bits = {}
        for name, (direction, width, msb, lsb) in netlist.items():
            for bit in bits(name, width, msb, lsb):
                port_bits[bit] = direction
        if power_netlist is not None:
            supplies = {name: value for name, value in power_netlist.items() if name not in netlist}
            compare_ports("power netlist", {name: value for name, value in power_netlist.items() if name in netlist},
                          netlist, problems)
            if sorted(supplies) != ["VDD", "VSS"] or any(value[0] != "inout" for value in supplies.values()):
                problems.append(f"power netlist: supply ports {sorted(supplies)}, expected inout VDD and VSS")

    # abstract against the routed layout
    if lef is not None and layout is not None:
        macro, lef_pins, obstructions = lef
        die, def_pins = layout
        width, height = die[2] - die[0], die[3] - die[1]
        if (round(macro["size"][0] * 1000), round(macro["size"][1] * 1000)) != (width, height):
            problems.append(f"lef: SIZE {macro['size'][0]} BY {macro['size'][1]}, "
                            f"DIEAREA {width / 1000} BY {height / 1000}")
        if macro["class"] != "BLOCK":
            problems.append(f"lef: CLASS {macro['class']}, expected BLOCK")
        shifted = {name: [(layer, (box[0] + die[0], box[1] + die[1], box[2] + die[0], box[3] + die[1]))
                          for layer, box in pin["shapes"]] for name, pin in lef_pins.items()}
        for name in sorted(set(def_pins) - set(lef_pins)):
            problems.append(f"lef: pin {name} of the DEF is missing")
        for name in sorted(set(lef_pins) - set(def_pins)):
            problems.append(f"lef: pin {name} is not in the DEF")
        for name in sorted(set(lef_pins) & set(def_pins)):
            lef_pin, def_pin = lef_pins[name], def_pins[name]
            for field in ("direction", "use"):
                if lef_pin[field] != def_pin[field]:
                    problems.append(f"lef: pin {name} {field} {lef_pin[field]}, DEF {def_pin[field]}")
            if sorted(shifted[name]) != sorted(def_pin["shapes"]):
                problems.append(f"lef: pin {name} shapes {sorted(shifted[name])} "
                                f"differ from the DEF's {sorted(def_pin['shapes'])}")
            if lef_pin["use"] in ("POWER", "GROUND"):
                continue
            if not shifted[name]:
                problems.append(f"lef: pin {name} has no shape")
            for layer, box in shifted[name]:
                edges = edge_of(box, die)
                if edges != [expected_edge(name)]:
                    problems.append(f"lef: pin {name} on {layer} lies on edge {edges or 'none'}, "
                                    f"expected {expected_edge(name)}")
        full = (0, 0, width, height)
        for layer in BLOCKED_LAYERS:
            if full not in obstructions.get(layer, []):
                problems.append(f"lef: {layer} is not obstructed over the whole outline")
        blocked = {layer: [(box[0] + die[0], box[1] + die[1], box[2] + die[0], box[3] + die[1]) for box in boxes]
                   for layer, boxes in obstructions.items()}
        if straps is not None:
            check_supplies(lef_pins, shifted, blocked, straps, die, round(args.clearance * 1000), problems)
        if feeds is not None:
            check_feeds(feeds, shifted, problems)
        if netlist is not None:
            signal_pins = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
            if signal_pins != set(port_bits):
                problems.append(f"lef: signal pins and netlist ports differ: {sorted(signal_pins ^ set(port_bits))}")
            for name in sorted(signal_pins & set(port_bits)):
                if lef_pins[name]["direction"].lower() != port_bits[name]:
                    problems.append(f"lef: pin {name} is {lef_pins[name]['direction']}, netlist {port_bits[name]}")

    # timing models against the netlist and the clocks of the constraints
    clock_ports = set(sdc[0].values()) if sdc is not None else None
    if sdc is not None:
        for name, (source, pin) in sdc[1].items():
            if source not in clock_ports:
                problems.append(f"sdc: generated clock {name} comes from {source}, which carries no clock")
            if netlist is not None and pin in port_bits:
                problems.append(f"sdc: generated clock {name} is on port {pin}")
        if netlist is not None:
            unknown = sorted(sdc[2] - set(port_bits))
            if unknown:
                problems.append(f"sdc: ports not in the netlist: {', '.join(unknown)}")
    for corner, library in libraries.items():
        if library is None or netlist is None:
            continue
        conditions, pins, clocks = library
        match = re.search(r"(\d+)p(\d+)V_(m?)(\d+)C$", corner)
        if match:
            voltage = float(f"{match.group(1)}.{match.group(2)}")
            temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
            if conditions != (voltage, temperature):
                problems.append(f"liberty {corner}: characterized at {conditions[0]} V and {conditions[1]} C")
        compare_ports(f"liberty {corner}", pins, netlist, problems)
        if clock_ports is not None and clocks != clock_ports:
            problems.append(f"liberty {corner}: clock pins {sorted(clocks)}, constraints clock {sorted(clock_ports)}")
        if sdc is not None:
            for generated in sorted(set(sdc[1]) & set(pins)):
                problems.append(f"liberty {corner}: generated clock {generated} stands as a pin")

    # parasitics
    counts = set()
    for corner, spef in spefs.items():
        if spef is None:
            continue
        header, ports, nets = spef
        counts.add(nets)
        if netlist is not None:
            letters = {"input": "I", "output": "O", "inout": "B"}
            wanted = {bit: letters[direction] for bit, direction in port_bits.items()}
            if ports != wanted:
                difference = sorted(set(ports.items()) ^ set(wanted.items()))
                problems.append(f"spef {corner}: ports differ from the netlist: {difference[:6]}")
    if len(counts) > 1:
        problems.append(f"spef: net counts differ between corners: {sorted(counts)}")

    for line in problems:
        print(f"check_handoff: {line}")
    if problems:
        print(f"check_handoff: FAIL, {len(problems)} mismatches")
        return 1
    corners = ", ".join(f"{corner} C_UNIT {spefs[corner][0]['C_UNIT']}" for corner in args.corners)
    print(f"check_handoff: {len(views)} views parsed, {len(port_bits)} port bits, {len(lef[1])} LEF pins, "
          f"clock pins {', '.join(sorted(clock_ports))}; {corners}")
    supplies = ", ".join(f"{name} {len(straps[name])} straps" for name in SUPPLIES)
    print(f"check_handoff: supply pins on {SUPPLY_LAYER}: {supplies}, all offered, "
          f"{sum(len(points) for points in feeds.values())} feed points on them")
    print("check_handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
