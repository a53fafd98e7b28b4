#!/usr/bin/env python3
# Conch-DEMOD hand-off views read back and held against each other and the routed DEF
import argparse
import os
import re
import sys

SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
CHECK_TYPES = ("setup_", "hold_", "recovery_", "removal_")
EDGE_TYPES = ("rising_edge", "falling_edge")


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    return path


def bits(name, high, low):
    if high is None:
        return [name]
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


# netlist
def read_netlist(path, top):
    """Ports as {bit: direction} and instances as {name: master}."""
    with open(need(path)) as netlist:
        text = netlist.read()
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not header or header.group(1) != top:
        raise Unreadable(f"{path}: no module {top}")
    listed = [name.strip() for name in header.group(2).split(",")]
    ports = {}
    declared = set()
    body = text[header.end():]
    for statement in re.finditer(r"([^;]*);", body):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*", statement.group(1))
        if not match:
            break
        direction, high, low, name = match.groups()
        declared.add(name)
        for bit in bits(name, int(high) if high else None, int(low) if low else None):
            ports[bit] = direction
    if declared != set(listed):
        raise Unreadable(f"{path}: port list and declarations differ: {sorted(declared ^ set(listed))}")
    instances = {}
    for match in re.finditer(r"^ ([A-Za-z_]\w*) +(\\\S+|[A-Za-z_]\w*) +\(", body, re.M):
        master, name = match.groups()
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = master
    if not instances:
        raise Unreadable(f"{path}: no instances")
    return ports, instances


# DEF
def read_def(path):
    with open(need(path)) as def_file:
        lines = iter(def_file)
        die = None
        dbu = None
        components = {}
        declared_components = None
        pins = {}
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                die = tuple(numbers)
            elif words[0] == "COMPONENTS":
                declared_components = int(words[1])
                for line in lines:
                    words = line.split()
                    if words and words[0] == "END":
                        break
                    if words and words[0] == "-":
                        components[words[1]] = words[2]
            elif words[0] == "PINS":
                statement = []
                for line in lines:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    statement.extend(line.split())
                    if statement and statement[-1] == ";":
                        name, shapes, direction, use = def_pin(path, statement)
                        pins[name] = (direction, use, shapes)
                        statement = []
                if int(words[1]) != len(pins):
                    raise Unreadable(f"{path}: PINS declares {words[1]}, read {len(pins)}")
                break
    if die is None or dbu is None or declared_components != len(components) or not pins:
        raise Unreadable(f"{path}: no DIEAREA, UNITS, COMPONENTS or PINS")
    if die[:2] != (0, 0):
        raise Unreadable(f"{path}: the die does not start at 0 0, which the LEF comparison assumes")
    return dbu, die, components, pins


def def_pin(path, words):
    name = words[1]
    direction = use = None
    ports = [[[], None]]
    index = 2
    while index < len(words) - 1:
        if words[index] != "+":
            raise Unreadable(f"{path}: pin {name}: unparsed '{words[index]}'")
        keyword = words[index + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword == "DIRECTION":
                direction = words[index + 2]
            elif keyword == "USE":
                use = words[index + 2]
            index += 3
        elif keyword == "SPECIAL":
            index += 2
        elif keyword == "PORT":
            if ports[-1][0]:
                ports.append([[], None])
            index += 2
        elif keyword == "LAYER":
            layer = words[index + 2]
            corners = words[index + 3:index + 11]
            if corners[0] != "(" or corners[3] != ")" or corners[4] != "(" or corners[7] != ")":
                raise Unreadable(f"{path}: pin {name}: unparsed LAYER shape")
            ports[-1][0].append((layer, int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6])))
            index += 11
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if words[index + 6] != "N":
                raise Unreadable(f"{path}: pin {name}: orientation {words[index + 6]} is not handled")
            ports[-1][1] = (int(words[index + 3]), int(words[index + 4]))
            index += 7
        else:
            raise Unreadable(f"{path}: pin {name}: unparsed '+ {keyword}'")
    shapes = set()
    for port_shapes, place in ports:
        if place is None:
            raise Unreadable(f"{path}: pin {name} is not placed")
        for layer, x1, y1, x2, y2 in port_shapes:
            shapes.add((layer, x1 + place[0], y1 + place[1], x2 + place[0], y2 + place[1]))
    return name, shapes, direction, use


# LEF
def read_lef(path, top, dbu):
    with open(need(path)) as lef:
        words = lef.read().split()
    macro = {"pins": {}, "obstructions": []}
    position = 0

    def take(count):
        nonlocal position
        chunk = words[position:position + count]
        position += count
        if len(chunk) < count:
            raise Unreadable(f"{path}: ends early")
        return chunk

    def statement():
        nonlocal position
        end = words.index(";", position)
        chunk = words[position:end]
        position = end + 1
        return chunk

    def to_dbu(values):
        return tuple(round(float(value) * dbu) for value in values)

    def shapes(closing):
        found = []
        layer = None
        while words[position] != closing:
            head = statement()
            if head[0] == "LAYER":
                layer = head[1]
            elif head[0] == "RECT" and layer:
                found.append((layer,) + to_dbu(head[1:5]))
            else:
                raise Unreadable(f"{path}: unparsed '{' '.join(head)}'")
        take(1)
        return found

    while position < len(words):
        keyword = words[position]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif keyword == "UNITS":
            while words[position] != "END":
                position += 1
            take(2)
        elif keyword == "END" and words[position + 1] == "LIBRARY":
            take(2)
        elif keyword == "MACRO":
            name = take(2)[1]
            if name != top:
                raise Unreadable(f"{path}: macro {name}, not {top}")
            while words[position] != "END" or words[position + 1] != top:
                keyword = words[position]
                if keyword == "PIN":
                    pin = take(2)[1]
                    entry = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while words[position] != "END" or words[position + 1] != pin:
                        if words[position] == "PORT":
                            take(1)
                            entry["shapes"] += shapes("END")
                        else:
                            head = statement()
                            if head[0] in ("DIRECTION", "USE"):
                                entry[head[0].lower()] = head[1]
                            elif head[0] not in ("SHAPE",) and not head[0].startswith("ANTENNA"):
                                raise Unreadable(f"{path}: pin {pin}: unparsed '{' '.join(head)}'")
                    take(2)
                    macro["pins"][pin] = entry
                elif keyword == "OBS":
                    take(1)
                    macro["obstructions"] += shapes("END")
                else:
                    head = statement()
                    if head[0] == "SIZE" and head[2] == "BY":
                        macro["size"] = to_dbu([head[1], head[3]])
                    elif head[0] == "FOREIGN":
                        macro["foreign"] = head[1:]
                    elif head[0] == "ORIGIN":
                        macro["origin"] = to_dbu(head[1:3])
                    elif head[0] == "CLASS":
                        macro["class"] = head[1:]
                    elif head[0] not in ("SYMMETRY",):
                        raise Unreadable(f"{path}: unparsed '{' '.join(head)}'")
            take(2)
        else:
            raise Unreadable(f"{path}: unparsed '{keyword}'")
    if "size" not in macro:
        raise Unreadable(f"{path}: no MACRO {top} with a SIZE")
    return macro


# Liberty
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+)', re.S)


def read_liberty(path):
    with open(need(path)) as liberty:
        text = liberty.read()
    tokens = [match.group(1) for match in LIBERTY_TOKEN.finditer(text) if match.group(1)]
    if "".join(match.group(0) for match in LIBERTY_TOKEN.finditer(text)) != text:
        raise Unreadable(f"{path}: unreadable characters")
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while tokens[position] != "}":
            name = tokens[position]
            follow = tokens[position + 1]
            if follow == ":":
                values = []
                position += 2
                while tokens[position] != ";":
                    if tokens[position] in "{}():,":
                        raise Unreadable(f"{path}: attribute {name} has no ';'")
                    values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                node["attrs"][name] = " ".join(values)
            elif follow == "(":
                arguments = []
                position += 2
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, arguments))
                elif tokens[position] == ";":
                    position += 1
                    node["attrs"][name] = arguments
                else:
                    raise Unreadable(f"{path}: {name}(...) followed by '{tokens[position]}'")
            else:
                raise Unreadable(f"{path}: unparsed '{name} {follow}'")
        position += 1
        return node

    try:
        if tokens[1] != "(" or tokens[3] != ")" or tokens[4] != "{":
            raise Unreadable(f"{path}: no library group")
        position = 5
        library = group(tokens[0], [tokens[2].strip('"')])
    except IndexError:
        raise Unreadable(f"{path}: ends early")
    if position != len(tokens):
        raise Unreadable(f"{path}: text after the library group")
    return library


def liberty_cell(path, library, top):
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != [top]:
        raise Unreadable(f"{path}: not exactly one cell {top}")
    types = {node["args"][0]: node["attrs"] for node in library["groups"] if node["kind"] == "type"}
    cell = cells[0]
    pins = {}
    for node in cell["groups"]:
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            bus_type = types.get(node["attrs"].get("bus_type"))
            if bus_type is None:
                raise Unreadable(f"{path}: bus {node['args'][0]} has no type")
            members = [child for child in node["groups"] if child["kind"] == "pin"]
            expected = bits(node["args"][0], int(bus_type["bit_from"]), int(bus_type["bit_to"]))
            if sorted(child["args"][0] for child in members) != sorted(expected):
                raise Unreadable(f"{path}: bus {node['args'][0]} bits differ from its type")
            for child in members:
                child["attrs"].setdefault("direction", node["attrs"].get("direction"))
                pins[child["args"][0]] = child
    supplies = {node["args"][0]: node["attrs"].get("pg_type") for node in cell["groups"] if node["kind"] == "pg_pin"}
    return cell, pins, supplies


def first_value(arc, kinds):
    values = []
    for table in arc["groups"]:
        if table["kind"] in kinds:
            numbers = table["attrs"].get("values")
            if not numbers:
                raise Unreadable(f"arc to {arc['attrs'].get('related_pin')}: table without values")
            values.append(float(numbers[0].split(",")[0]))
    return max(values) if values else None


def corner_conditions(corner):
    match = re.fullmatch(r"\w+_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        raise Unreadable(f"corner {corner} is not named as the kit's Liberty files")
    sign, degrees, volts, hundredths = match.groups()
    return (-1 if sign else 1) * int(degrees), float(f"{volts}.{hundredths}")


# SPEF
def read_spef(path, top):
    names = {}
    ports = {}
    connected = set()
    nets = 0
    section = None
    last = ""
    with open(need(path)) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
                if design != top:
                    raise Unreadable(f"{path}: design {design}, not {top}")
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                nets += 1
            elif section == "names" and line.startswith("*"):
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif section == "ports" and line.strip():
                name, direction = line.split()[:2]
                ports[names.get(name, name).replace("\\", "")] = direction
            elif section == "nets" and line.startswith("*I "):
                instance = line.split()[1].rsplit(":", 1)[0]
                connected.add(names.get(instance, instance))
            if line.strip():
                last = line.strip()
    if not nets or last != "*END":
        raise Unreadable(f"{path}: no nets, or not ended by *END")
    return ports, connected, nets


# GDS
def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE of the committed constraints")
    parser.add_argument("--sram-gds", nargs="+", required=True)
    options = parser.parse_args()
    top = options.top
    views = options.views
    misses = []

    def miss(view, text):
        misses.append(f"{view}: {text}")

    # netlists and DEF
    ports, instances = read_netlist(os.path.join(views, f"{top}.v"), top)
    power_ports, power_instances = read_netlist(os.path.join(views, f"{top}.pg.v"), top)
    dbu, die, components, def_pins = read_def(options.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    supplies = {name: use for name, (direction, use, shapes) in def_pins.items() if use in ("POWER", "GROUND")}

    for name in sorted(set(power_ports) - set(ports)):
        if name not in supplies or power_ports[name] != "inout":
            miss("netlist", f"{name} is a port only with supplies, and not an inout supply")
    for name in sorted(set(ports) - set(power_ports)):
        miss("netlist", f"{name} is missing from the netlist with supplies")
    if len(power_instances) != len(components):
        miss("netlist", f"{len(power_instances)} instances with supplies, {len(components)} in the DEF")
    for name, master in power_instances.items():
        if name not in instances and not re.match(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)", master):
            miss("netlist", f"{name} ({master}) is left out of the netlist without supplies")
    for name in sorted(set(instances) - set(power_instances)):
        miss("netlist", f"{name} is only in the netlist without supplies")
    for name in sorted(set(def_pins) - set(power_ports)):
        miss("netlist", f"DEF pin {name} is no port")
    for name, (direction, use, shapes) in def_pins.items():
        if name in power_ports and power_ports[name] != direction.lower():
            miss("netlist", f"{name} is {power_ports[name]}, the DEF has {direction}")

    # LEF
    lef = read_lef(os.path.join(views, f"{top}.lef"), top, dbu)
    if lef["size"] != (width, height):
        miss("lef", f"size {lef['size']} against the die {width} by {height} (DEF units)")
    if lef.get("foreign", [top])[0] != top or tuple(lef.get("origin", (0, 0))) != (0, 0):
        miss("lef", "FOREIGN or ORIGIN is not the top at 0 0")
    if lef.get("class", ["BLOCK"])[0] != "BLOCK":
        miss("lef", f"class {lef['class']}")
    lef_directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    for name in sorted(set(lef["pins"]) | set(power_ports)):
        pin = lef["pins"].get(name)
        if pin is None:
            miss("lef", f"no pin {name}")
            continue
        if name not in power_ports:
            miss("lef", f"pin {name} is no port")
            continue
        if lef_directions.get(pin["direction"]) != power_ports[name]:
            miss("lef", f"{name} is {pin['direction']}, the netlist has {power_ports[name]}")
        if name in supplies and pin["use"] != supplies[name]:
            miss("lef", f"{name} is USE {pin['use']}, the DEF has {supplies[name]}")
        if name in def_pins and set(pin["shapes"]) != def_pins[name][2]:
            miss("lef", f"{name} shapes differ from the DEF's ({len(pin['shapes'])} against {len(def_pins[name][2])})")
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if x1 < 0 or y1 < 0 or x2 > width or y2 > height or not (x1 == 0 or y1 == 0 or x2 == width or y2 == height):
                miss("lef", f"{name} has a {layer} shape off the die edge")
    for name in supplies:
        shapes = lef["pins"].get(name, {"shapes": []})["shapes"]
        if any(layer != SUPPLY_LAYER or (x1 != 0 and x2 != width) for layer, x1, y1, x2, y2 in shapes):
            miss("lef", f"{name} has a shape that is not {SUPPLY_LAYER} at the west or east edge")
        if not any(x1 == 0 for layer, x1, y1, x2, y2 in shapes) or not any(x2 == width for layer, x1, y1, x2, y2 in shapes):
            miss("lef", f"{name} lacks pins at the west or the east edge")
    for layer in SIGNAL_LAYERS:
        if (layer, 0, 0, width, height) not in lef["obstructions"]:
            miss("lef", f"no {layer} obstruction over the whole block")
    supply_shapes = [shape for name in supplies for shape in lef["pins"].get(name, {"shapes": []})["shapes"]]
    for layer, x1, y1, x2, y2 in lef["obstructions"]:
        for pin_layer, px1, py1, px2, py2 in supply_shapes:
            if layer == pin_layer and x1 < px2 and px1 < x2 and y1 < py2 and py1 < y2:
                miss("lef", f"{layer} obstruction covers a supply pin at ({px1} {py1})")
                break

    # Liberty
    clocks = set()
    for mode in options.sdc:
        name, source = mode.split("=", 1)
        copy = os.path.join(views, f"{top}_{name}.sdc")
        with open(need(copy), "rb") as written, open(need(source), "rb") as committed:
            if written.read() != committed.read():
                miss("sdc", f"{copy} differs from {source}")
        with open(source) as constraints:
            for line in constraints:
                if line.startswith("create_clock"):
                    found = re.search(r"\[get_ports\s+(\{[^}]*\}|\S+)\]", line)
                    if not found:
                        raise Unreadable(f"{source}: create_clock without get_ports")
                    clocks.update(found.group(1).strip("{}").split())
    delays = {}
    for corner in options.corners:
        path = os.path.join(views, "liberty", f"{top}_{corner}.lib")
        library = read_liberty(path)
        cell, pins, pg_pins = liberty_cell(path, library, top)
        view = f"liberty {corner}"
        temperature, voltage = corner_conditions(corner)
        if float(library["attrs"].get("nom_voltage", "nan")) != voltage or \
                float(library["attrs"].get("nom_temperature", "nan")) != temperature:
            miss(view, f"nom_voltage and nom_temperature are not {voltage} V and {temperature} C")
        area = float(cell["attrs"].get("area", "nan"))
        if abs(area - width * height / dbu / dbu) > 0.01:
            miss(view, f"area {area} against the outline {width * height / dbu / dbu:.4f}")
        for name in sorted(set(pins) ^ set(ports)):
            miss(view, f"pin {name} is {'not a port' if name in pins else 'missing'}")
        for name in sorted(set(pins) & set(ports)):
            if pins[name]["attrs"].get("direction") != ports[name]:
                miss(view, f"{name} is {pins[name]['attrs'].get('direction')}, the netlist has {ports[name]}")
        expected_supplies = {name: "primary_power" if use == "POWER" else "primary_ground" for name, use in supplies.items()}
        if pg_pins != expected_supplies:
            miss(view, f"pg_pins {pg_pins} against the supplies {expected_supplies}")
        liberty_clocks = {name for name, pin in pins.items() if pin["attrs"].get("clock") == "true"}
        if liberty_clocks != clocks:
            miss(view, f"clock pins {sorted(liberty_clocks)} against the constraints' {sorted(clocks)}")
        combinational_from = set()
        for name, pin in pins.items():
            for arc in pin["groups"]:
                if arc["kind"] != "timing":
                    continue
                related = arc["attrs"].get("related_pin")
                if related is not None and related not in pins:
                    miss(view, f"{name} has an arc from {related}, which is no pin")
                if arc["attrs"].get("timing_type", "combinational") == "combinational":
                    combinational_from.add(related)
        for name, pin in sorted(pins.items()):
            arcs = [arc["attrs"] for arc in pin["groups"] if arc["kind"] == "timing"]
            types = {(arc.get("timing_type"), arc.get("related_pin")) for arc in arcs}
            direction = pin["attrs"].get("direction")
            if name in liberty_clocks:
                if not {"min_clock_tree_path", "max_clock_tree_path"} <= {kind for kind, related in types}:
                    miss(view, f"clock {name} has no clock tree path")
            elif direction == "input":
                if not any(kind and kind.startswith(CHECK_TYPES) and related in liberty_clocks for kind, related in types) \
                        and name not in combinational_from:
                    miss(view, f"input {name} has neither a check against a clock nor an arc")
            elif direction == "output":
                if not any(kind in EDGE_TYPES and related in liberty_clocks for kind, related in types):
                    miss(view, f"output {name} has no arc from a clock")
            for arc in pin["groups"]:
                if arc["kind"] == "timing" and arc["attrs"].get("timing_type") in EDGE_TYPES + ("max_clock_tree_path",):
                    key = (name, arc["attrs"].get("related_pin"), arc["attrs"].get("timing_type"))
                    delays.setdefault(key, {})[corner] = first_value(arc, ("cell_rise", "cell_fall"))
    for key, values in sorted(delays.items()):
        ordered = [values.get(corner) for corner in options.corners]
        if None in ordered or any(slow <= fast for slow, fast in zip(ordered, ordered[1:])):
            source = f" from {key[1]}" if key[1] else ""
            miss("liberty", f"{key[2]} of {key[0]}{source} is not slower at each slower corner: {ordered}")

    # SPEF
    spef_directions = {"I": "input", "O": "output", "B": "inout"}
    for corner in options.corners:
        path = os.path.join(views, "spef", f"{top}_{corner}.spef")
        spef_ports, connected, nets = read_spef(path, top)
        view = f"spef {corner}"
        for name in sorted(set(spef_ports) ^ set(ports)):
            miss(view, f"port {name} is {'not in the netlist' if name in spef_ports else 'missing'}")
        for name in sorted(set(spef_ports) & set(ports)):
            if spef_directions.get(spef_ports[name]) != ports[name]:
                miss(view, f"{name} is {spef_ports[name]}, the netlist has {ports[name]}")
        unknown = sorted(connected - set(instances))
        if unknown:
            miss(view, f"{len(unknown)} instances are not in the netlist without supplies, for example {unknown[:5]}")

    # GDS
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(need(os.path.join(views, f"{top}.gds")))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != top:
        miss("gds", f"top cells {[cell.name for cell in tops]}, not {top} alone")
    else:
        box = tops[0].bbox()
        scale = layout.dbu * dbu
        corners = [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]
        if corners != list(die):
            miss("gds", f"bounding box {corners} against the die {list(die)} (DEF units)")
        placed = {}
        for instance in tops[0].each_inst():
            name = instance.cell.name
            placed[name] = placed.get(name, 0) + instance.size()
        for path in options.sram_gds:
            kit = kdb.Layout()
            kit.read(need(path))
            master = os.path.splitext(os.path.basename(path))[0]
            reference = kit.cell(master)
            merged = layout.cell(master)
            if reference is None:
                raise Unreadable(f"{path}: no cell {master}")
            used = sum(1 for name in components.values() if name == master)
            if merged is None:
                miss("gds", f"no cell {master}")
                continue
            if placed.get(master, 0) != used:
                miss("gds", f"{placed.get(master, 0)} instances of {master}, {used} in the DEF")
            if merged.dbbox() != reference.dbbox() or shape_counts(layout, merged) != shape_counts(kit, reference):
                miss("gds", f"{master} differs from the kit's layout")

    for line in misses:
        print(f"MISS {line}")
    print(f"view check: {len(misses)} misses in {views} ({len(ports)} ports, {len(instances)} instances, "
          f"{len(options.corners)} corners, {len(delays)} arcs compared across corners)")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, KeyError, IndexError, ImportError) as error:
        print(f"view check: cannot run: {error}")
        sys.exit(2)
