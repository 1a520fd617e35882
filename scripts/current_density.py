#!/usr/bin/env python3
import argparse
import bisect
import collections
import csv
import hashlib
import json
import math
import re
import sys
from pathlib import Path

BOLTZMANN_EV = 8.617333e-5
KELVIN = 273.15


class CheckError(Exception):
    pass


# TECHNOLOGY LEF
def read_lef(path):
    layers = {}
    vias = {}
    basis = set()
    block = None
    name = None
    cut_layer = None
    with open(path) as handle:
        for raw in handle:
            comment = raw.split("#", 1)[1] if "#" in raw else ""
            tokens = raw.split("#", 1)[0].split()
            if not tokens:
                continue
            # A layer or via is defined on a line without a semicolon, and
            # the via rules name their layers on lines with one.
            if block is None and tokens[0] == "LAYER" and len(tokens) == 2:
                block, name = "layer", tokens[1]
                layers[name] = {"name": name, "order": len(layers)}
                continue
            if block is None and tokens[0] == "VIA" and ";" not in tokens:
                block, name = "via", tokens[1]
                vias[name] = {"layers": [], "cuts": 0}
                cut_layer = None
                continue
            if tokens[0] == "END" and len(tokens) >= 2 and tokens[1] == name:
                block = name = None
                continue
            if block == "layer":
                layer = layers[name]
                if tokens[0] in ("TYPE", "DIRECTION"):
                    layer[tokens[0].lower()] = tokens[1]
                elif tokens[0] == "WIDTH" and "width" not in layer:
                    layer["width"] = float(tokens[1])
                elif tokens[0] == "EDGECAPACITANCE":
                    layer["edge_cap"] = float(tokens[1])
                elif tokens[:2] == ["CAPACITANCE", "CPERSQDIST"]:
                    layer["area_cap"] = float(tokens[2])
                elif tokens[0] in ("DCCURRENTDENSITY", "ACCURRENTDENSITY"):
                    if len(tokens) != 4 or tokens[3] != ";":
                        raise CheckError(f"{path}: {name}: a current density other than one value: {raw.strip()}")
                    key = "dc_average" if tokens[0] == "DCCURRENTDENSITY" else "ac_" + tokens[1].lower()
                    layer[key] = float(tokens[2])
                    found = re.search(r"Tj\s*=\s*([0-9.]+)", comment)
                    if found:
                        basis.add(float(found.group(1)))
            elif block == "via":
                if tokens[0] == "LAYER":
                    cut_layer = tokens[1]
                    vias[name]["layers"].append(cut_layer)
                elif tokens[0] == "RECT" and layers.get(cut_layer, {}).get("type") == "CUT":
                    vias[name]["cuts"] += 1
    return layers, vias, basis


def read_macro_pins(paths):
    """Supply pin rectangles of each macro, in um, by the pin's use."""
    macros = {}
    for path in paths:
        macro = pin = use = layer = None
        with open(path) as handle:
            for raw in handle:
                tokens = raw.split("#", 1)[0].split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO":
                    macro = macros[tokens[1]] = {"size": None, "pins": []}
                elif macro is None:
                    continue
                elif tokens[0] == "SIZE":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                elif tokens[0] == "PIN":
                    pin, use = tokens[1], None
                elif tokens[0] == "USE" and pin:
                    use = tokens[1]
                elif tokens[0] == "LAYER" and pin:
                    layer = tokens[1]
                elif tokens[0] == "RECT" and pin and use in ("POWER", "GROUND"):
                    macro["pins"].append((pin, layer, tuple(float(value) for value in tokens[1:5])))
                elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == pin:
                    pin = None
    return macros


def place_rect(rect, origin, orientation, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orientation == "N":
        xs, ys = (x0, x1), (y0, y1)
    elif orientation == "S":
        xs, ys = (width - x1, width - x0), (height - y1, height - y0)
    elif orientation == "FN":
        xs, ys = (width - x1, width - x0), (y0, y1)
    elif orientation == "FS":
        xs, ys = (x0, x1), (height - y1, height - y0)
    else:
        raise CheckError(f"a macro placed {orientation}, which the check does not turn")
    return (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


# DEF
def parse_points(tokens, start):
    """Points of a wiring statement from tokens[start], with what follows them."""
    points = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        x = points[-1][0] if values[0] == "*" else int(values[0])
        y = points[-1][1] if values[1] == "*" else int(values[1])
        points.append((x, y))
        index = close + 1
    return points, tokens[index:]


class Def:
    def __init__(self, path, special_nets, wanted_nets, masters=()):
        self.units = 1000
        self.vias = {}
        self.rules = {}
        self.special = {net: {"wires": [], "vias": [], "pins": set()} for net in special_nets}
        self.macros = []
        self.nets = {}
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                tokens = line.split()
                if not tokens:
                    continue
                if section is None:
                    if tokens[0] == "UNITS":
                        self.units = int(tokens[3])
                    elif tokens[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS"):
                        section = tokens[0]
                    continue
                if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS":
                    if len(tokens) > 2 and tokens[0] == "-" and tokens[2] in masters:
                        at = tokens.index("(")
                        self.macros.append((tokens[1].replace("\\", ""), tokens[2],
                                            (int(tokens[at + 1]), int(tokens[at + 2])), tokens[at + 4]))
                    continue
                statement.extend(tokens)
                if statement[-1] != ";":
                    continue
                if section == "VIAS":
                    self.read_via(statement)
                elif section == "NONDEFAULTRULES":
                    self.read_rule(statement)
                elif section == "SPECIALNETS" and statement[1] in self.special:
                    self.read_special(statement)
                elif section == "NETS" and statement[1].replace("\\", "") in wanted_nets:
                    self.nets[statement[1].replace("\\", "")] = self.read_routing(statement)
                statement = []

    def read_via(self, tokens):
        name = tokens[1]
        via = {"cuts": 0, "layers": []}
        if "+ VIARULE" in " ".join(tokens):
            at = tokens.index("LAYERS")
            via["layers"] = tokens[at + 1:at + 4]
            via["cut"] = tokens[at + 2]
            if "ROWCOL" in tokens:
                at = tokens.index("ROWCOL")
                via["cuts"] = int(tokens[at + 1]) * int(tokens[at + 2])
            else:
                via["cuts"] = 1
        else:
            via["rects"] = [tokens[index + 1] for index, token in enumerate(tokens) if token in ("RECT", "POLYGON")]
            via["layers"] = sorted(set(via["rects"]))
        self.vias[name] = via

    def read_rule(self, tokens):
        name = tokens[1]
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3]) / self.units
        self.rules[name] = widths

    def read_special(self, tokens):
        net = self.special[tokens[1]]
        for index, token in enumerate(tokens[:tokens.index("+")]):
            if token == "(" and tokens[index + 1] == "*":
                net["pins"].add(tokens[index + 2])
        for part in split_wiring(tokens):
            layer, width = part[0], int(part[1])
            shape_at = part.index("(") if "(" in part else None
            if shape_at is None:
                raise CheckError(f"special wiring of {tokens[1]} without points: {' '.join(part)}")
            points, rest = parse_points(part, shape_at)
            for first, second in zip(points, points[1:]):
                net["wires"].append((layer, width, first, second))
            if rest:
                net["vias"].append((rest[0], points[-1]))

    def read_routing(self, tokens):
        rule = None
        if "NONDEFAULTRULE" in tokens:
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
        wires = []
        vias = []
        for part in split_wiring(tokens):
            layer = part[0]
            wire_rule = rule
            index = 1
            while index < len(part) and part[index] != "(":
                if part[index] == "TAPER":
                    wire_rule = None
                elif part[index] == "TAPERRULE":
                    wire_rule = part[index + 1]
                    index += 1
                elif part[index] in ("STYLE", "MASK"):
                    index += 1
                elif part[index] != "VIRTUAL":
                    raise CheckError(f"routing not understood: {' '.join(part)}")
                index += 1
            if wire_rule is not None and wire_rule not in self.rules:
                raise CheckError(f"{tokens[1]}: no non-default rule {wire_rule}")
            points, rest = parse_points(part, index)
            for first, second in zip(points, points[1:]):
                wires.append((layer, wire_rule, first, second))
            if rest and rest[0] == "RECT":
                continue
            if rest and rest[0] == "MASK":
                rest = rest[2:]
            if rest:
                vias.append((rest[0], points[-1], layer))
        return {"wires": wires, "vias": vias}


def split_wiring(tokens):
    """The ROUTED, FIXED or COVER statements of a net, one list of tokens each."""
    parts = []
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[index - 1] == "+" or token == "NEW":
            current = []
            parts.append(current)
        elif token in ("+", ";") and current is not None:
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            current = None
        elif current is not None:
            current.append(token)
        index += 1
    return parts


def via_cuts(name, def_vias, lef_vias, cut):
    if name in def_vias:
        via = def_vias[name]
        return via["rects"].count(cut) if "rects" in via else via["cuts"]
    return lef_vias[name]["cuts"]


def via_layers(name, def_vias, lef_vias, layers):
    via = def_vias.get(name) or lef_vias.get(name)
    if via is None:
        raise CheckError(f"via {name} is defined in neither the DEF nor the LEF")
    cut = via.get("cut") or next((layer for layer in via["layers"] if layers.get(layer, {}).get("type") == "CUT"), None)
    metals = frozenset(layer for layer in via["layers"] if layers.get(layer, {}).get("type") == "ROUTING")
    return cut, metals


# SUPPLY HALF
class WireIndex:
    """Straight wires of one layer by their centre line, to find the wire
    that carries a segment."""

    def __init__(self):
        self.lines = {"h": collections.defaultdict(list), "v": collections.defaultdict(list)}
        self.widest = 0

    def add(self, width, first, second, kind="wire"):
        (x0, y0), (x1, y1) = first, second
        if y0 == y1:
            self.lines["h"][y0].append((min(x0, x1), max(x0, x1), width, kind))
        elif x0 == x1:
            self.lines["v"][x0].append((min(y0, y1), max(y0, y1), width, kind))
        else:
            raise CheckError(f"a diagonal supply wire from {first} to {second}")
        self.widest = max(self.widest, width)

    def add_rect(self, x0, y0, x1, y1):
        if x1 - x0 >= y1 - y0:
            half = (y1 - y0) // 2
            self.add(y1 - y0, (x0 + half, (y0 + y1) // 2), (x1 - half, (y0 + y1) // 2), "pin")
        else:
            half = (x1 - x0) // 2
            self.add(x1 - x0, ((x0 + x1) // 2, y0 + half), ((x0 + x1) // 2, y1 - half), "pin")

    def freeze(self):
        self.keys = {side: sorted(lines) for side, lines in self.lines.items()}

    def width(self, first, second):
        (x0, y0), (x1, y1) = first, second
        found = []
        for side, across, low, high in (("h", (y0, y1), min(x0, x1), max(x0, x1)),
                                        ("v", (x0, x1), min(y0, y1), max(y0, y1))):
            if across[0] != across[1]:
                continue
            keys = self.keys[side]
            start = bisect.bisect_left(keys, across[0] - self.widest // 2)
            stop = bisect.bisect_right(keys, across[0] + self.widest // 2)
            for key in keys[start:stop]:
                for begin, end, width, kind in self.lines[side][key]:
                    if abs(key - across[0]) * 2 <= width and begin - width // 2 <= low and high <= end + width // 2:
                        found.append((width, kind))
        return max(found) if found else (None, None)


def find_via(vias, metals, one, other, layers):
    """The supply via of a segment between two layers. The solver moves the
    node of a layer along its strap, so the via lies at the vertical layer's
    x and the horizontal layer's y, or at one of the two nodes."""
    (layer0, (x0, y0)), (layer1, (x1, y1)) = one, other
    tries = [(x0, y0), (x1, y1)]
    if layers[layer0].get("direction") == "VERTICAL" and layers[layer1].get("direction") == "HORIZONTAL":
        tries.append((x0, y1))
    if layers[layer0].get("direction") == "HORIZONTAL" and layers[layer1].get("direction") == "VERTICAL":
        tries.append((x1, y0))
    for point in tries:
        if (metals, point) in vias:
            return vias[(metals, point)]
    return None


def read_macro_power(path, macros):
    """Supply voltage and each macro's power from the power list of
    sign-off's IR script, in V and W."""
    if not path.exists():
        raise CheckError(f"no IR script {path}")
    volts = watts = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("set ::so::volts "):
                volts = float(line.split('"')[1])
            elif line.startswith("set ::so::watts [list "):
                words = [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', line)]
                watts = dict(zip(words[::2], (float(word) for word in words[1::2])))
    if volts is None or watts is None:
        raise CheckError(f"{path} sets no supply voltage or no power list")
    missing = [name for name in macros if name not in watts]
    if missing:
        raise CheckError(f"{path} gives no power to {', '.join(missing)}")
    return volts, {name: watts[name] for name in macros}


def supply_half(args, layers, lef_vias, macros, design, scale):
    rows = []
    macro_rows = []
    macro_feeds = []
    unheld = []
    counted = collections.Counter()
    for net in args.supplies:
        wires = collections.defaultdict(WireIndex)
        for layer, width, first, second in design.special[net]["wires"]:
            wires[layer].add(width, first, second)
        # A macro's supply pins carry the grid's current into it, with the
        # width of the macro's own LEF.
        pin_shapes = collections.defaultdict(list)
        for instance, master, origin, orientation in design.macros:
            size = [round(value * design.units) for value in macros[master]["size"]]
            shapes = [(layer, place_rect([round(value * design.units) for value in rect], origin, orientation, size))
                      for pin, layer, rect in macros[master]["pins"] if pin in design.special[net]["pins"]]
            if not shapes:
                raise CheckError(f"{instance} has no supply pin on {net}")
            for layer, shape in shapes:
                wires[layer].add_rect(*shape)
                pin_shapes[layer].append((shape, instance))
        for index in wires.values():
            index.freeze()
        vias = {}
        landing = collections.Counter()
        for name, point in design.special[net]["vias"]:
            cut, metals = via_layers(name, design.vias, lef_vias, layers)
            instance = None
            if cut == args.macro_via_cut:
                instance = next((owner for layer in metals for (x0, y0, x1, y1), owner in pin_shapes[layer]
                                 if x0 <= point[0] <= x1 and y0 <= point[1] <= y1), None)
                if instance is not None:
                    landing[instance] += 1
            vias[(metals, point)] = (name, cut, instance)

        # Sign-off draws each macro's current at one node of its pins, so the
        # via nearest that node carries most of it. The stand-in spreads the
        # macro's current over its own vias on the net and doubles it, which
        # still holds if one of the ring's two met4 sides took all of it.
        volts, power = read_macro_power(Path(args.signoff) / "ir" / f"{net}.tcl", [item[0] for item in design.macros])
        stand_in = {}
        for instance, master, origin, orientation in design.macros:
            if not landing[instance]:
                raise CheckError(f"no {args.macro_via_cut} of {net} lands on the supply pins of {instance}")
            amps = power[instance] / volts
            stand_in[instance] = 2 * amps / landing[instance]
            macro_feeds.append((net, instance, master, power[instance], amps * 1e3, landing[instance],
                                stand_in[instance] * 1e3))

        path = Path(args.signoff) / "ir" / f"{net}.current.csv"
        if not path.exists():
            raise CheckError(f"no current file {path}")
        solved = collections.Counter()
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if len(header) != 7:
                raise CheckError(f"{path}: unexpected header {header}")
            for row in reader:
                layer0, layer1 = row[0], row[3]
                first = (round(float(row[1]) * design.units), round(float(row[2]) * design.units))
                second = (round(float(row[4]) * design.units), round(float(row[5]) * design.units))
                amps = abs(float(row[6]))
                counted[net] += 1
                if layer0 == layer1:
                    # A cell's own supply pin can reach below the rails (li1 in
                    # some cells), where the LEF sets no limit to hold it to.
                    if layer0 not in wires and layer0 in layers and "dc_average" not in layers[layer0]:
                        unheld.append((net, layer0, amps * 1e3, first, second))
                        continue
                    if layer0 not in wires:
                        raise CheckError(f"{net}: a segment on {layer0}, which carries no special wiring of the net")
                    width, kind = wires[layer0].width(first, second)
                    if width is None:
                        raise CheckError(f"{net}: no special wire on {layer0} carries the segment "
                                         f"({row[1]}, {row[2]}) to ({row[4]}, {row[5]})")
                    limit = layers[layer0].get("dc_average")
                    if limit is None:
                        raise CheckError(f"the LEF gives {layer0} no DC current density")
                    allowed = limit * scale * width / design.units
                    rows.append((net, layer0, kind, f"{width / design.units:g} um", amps * 1e3, allowed, first, second))
                    continue
                found = find_via(vias, frozenset((layer0, layer1)), (layer0, first), (layer1, second), layers)
                if found is None:
                    raise CheckError(f"{net}: no via between {layer0} and {layer1} at ({row[1]}, {row[2]})")
                name, cut, instance = found
                cuts = via_cuts(name, design.vias, lef_vias, cut)
                limit = layers[cut].get("dc_average") if cut else None
                if not cuts or limit is None:
                    raise CheckError(f"{net}: via {name} has no cut count or no DC limit on its cut layer")
                allowed = limit * scale * cuts
                size = f"{name} ({cuts} cut{'s' * (cuts > 1)})"
                if instance is None:
                    rows.append((net, cut, "via", size, amps * 1e3, allowed, first, second))
                else:
                    solved[instance] += 1
                    macro_rows.append((net, instance, cut, size, amps * 1e3, stand_in[instance] * 1e3, allowed,
                                       first, second))
        if not counted[net]:
            raise CheckError(f"{path} holds no segment")
        for instance, count in landing.items():
            if solved[instance] != count:
                raise CheckError(f"{net}: {count} {args.macro_via_cut}s land on the pins of {instance} in the DEF, "
                                 f"{solved[instance]} in sign-off's solution")
    return rows, macro_rows, macro_feeds, unheld


# SIGNAL HALF
def read_nets_table(path):
    nets = {}
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                name, kind, root, rate, wire, pins, rise, fall, driver = fields[1:10]
                net = nets[name] = {
                    "kind": kind, "root": root, "rate": float(rate), "wire_pf": float(wire), "pin_pf": float(pins),
                    "rise_ns": float(rise), "fall_ns": float(fall), "driver": (driver, [float(v) for v in fields[10:14]]),
                    "loads": []}
            elif fields[0] == "load" and net is not None:
                net["loads"].append((fields[1], float(fields[2]), [float(v) for v in fields[3:7]]))
            else:
                raise CheckError(f"{path}: line not understood: {line.strip()}")
    return nets


def attach(box, nodes, layers, units):
    """The node of the routing where a pin is met: inside its box on the
    lowest layer, else the nearest."""
    low = [value * units for value in box]
    centre = ((low[0] + low[2]) / 2, (low[1] + low[3]) / 2)
    slack = 0.05 * units
    inside = [node for node in nodes
              if low[0] - slack <= node[1] <= low[2] + slack and low[1] - slack <= node[2] <= low[3] + slack]
    pool = inside or nodes
    return min(pool, key=lambda node: ((layers[node[0]]["order"] if inside else 0),
                                       math.hypot(node[1] - centre[0], node[2] - centre[1])))


def net_segments(name, net, routing, layers, lef_vias, design):
    """Each wire segment of a net with the capacitance downstream of it from
    the driver, in pF."""
    units = design.units
    edges = collections.defaultdict(list)
    by_layer = collections.defaultdict(set)
    wires = []
    for layer, rule, first, second in routing["wires"]:
        width = design.rules.get(rule, {}).get(layer) or layers[layer]["width"]
        wires.append((layer, width, first, second))
        by_layer[layer].update((first, second))
    vias = []
    for via, point, layer in routing["vias"]:
        cut, metals = via_layers(via, design.vias, lef_vias, layers)
        if len(metals) != 2:
            raise CheckError(f"{name}: via {via} does not join two metals")
        vias.append((metals, point))
        for metal in metals:
            by_layer[metal].add(point)

    # Split each wire where another wire or a via meets it.
    rows = collections.defaultdict(list)
    columns = collections.defaultdict(list)
    for layer, points in by_layer.items():
        for x, y in points:
            rows[(layer, y)].append(x)
            columns[(layer, x)].append(y)
    for table in (rows, columns):
        for key in table:
            table[key].sort()
    def stops(line, ends):
        low, high = sorted(ends)
        return sorted(set(line[bisect.bisect_left(line, low):bisect.bisect_right(line, high)]) | {low, high})

    pieces = []
    for layer, width, (x0, y0), (x1, y1) in wires:
        if y0 == y1:
            along = stops(rows[(layer, y0)], (x0, x1))
            pieces += [(layer, width, (a, y0), (b, y0)) for a, b in zip(along, along[1:])]
        elif x0 == x1:
            along = stops(columns[(layer, x0)], (y0, y1))
            pieces += [(layer, width, (x0, a), (x0, b)) for a, b in zip(along, along[1:])]
        else:
            raise CheckError(f"{name}: a diagonal wire from {(x0, y0)} to {(x1, y1)}")
    for index, (layer, width, first, second) in enumerate(pieces):
        edges[(layer, *first)].append(((layer, *second), index))
        edges[(layer, *second)].append(((layer, *first), index))
    for metals, point in vias:
        low, high = sorted(metals)
        edges[(low, *point)].append(((high, *point), None))
        edges[(high, *point)].append(((low, *point), None))
    nodes = list(edges)
    if not nodes:
        return [], "no routing"

    # Wire capacitance by the LEF's per-layer figures, scaled to the net's
    # extracted total.
    geometric = [(abs(b[0] - a[0]) + abs(b[1] - a[1])) / units
                 * (layers[layer]["area_cap"] * width + 2 * layers[layer]["edge_cap"])
                 for layer, width, a, b in pieces]
    total = sum(geometric)
    scale = net["wire_pf"] / total if total > 0 else 0.0
    caps = [value * scale for value in geometric]

    pin_caps = collections.Counter()
    root = attach(net["driver"][1], nodes, layers, units)
    for load, cap, box in net["loads"]:
        pin_caps[attach(box, nodes, layers, units)] += cap

    parent = {root: (None, None)}
    order = [root]
    for node in order:
        for other, edge in edges[node]:
            if other not in parent:
                parent[other] = (node, edge)
                order.append(other)
    unreached = [node for node in pin_caps if node not in parent]
    if unreached:
        return [], f"{len(unreached)} load(s) not reached from the driver"
    below = collections.Counter(pin_caps)
    segments = []
    for node in reversed(order):
        up, edge = parent[node]
        if up is None:
            continue
        if edge is not None:
            below[node] += caps[edge]
            layer, width, first, second = pieces[edge]
            segments.append((layer, width, below[node], first, second))
        below[up] += below[node]
    return segments, None


def rms_half(args, layers, lef_vias, design, nets, supply_volts, ramp):
    rows = []
    skipped = collections.Counter()
    failures = []
    for name, net in nets.items():
        routing = design.nets.get(name)
        if routing is None:
            failures.append(f"{name}: not found in the DEF's NETS")
            continue
        for via, point, layer in routing["vias"]:
            cut, metals = via_layers(via, design.vias, lef_vias, layers)
            if layers[cut].get("ac_rms") is None:
                skipped[cut] += 1
        segments, problem = net_segments(name, net, routing, layers, lef_vias, design)
        if problem:
            if problem == "no routing" and not net["loads"]:
                continue
            failures.append(f"{name}: {problem}")
            continue
        # A triangular pulse of charge Q and base t gives 4 Q^2 / (3 t) of i^2
        # per transition; rise and fall each take half of the transitions.
        inverse = (1 / (net["rise_ns"] * ramp) + 1 / (net["fall_ns"] * ramp)) / 2 * 1e9
        for layer, width, down_pf, first, second in segments:
            charge = down_pf * 1e-12 * supply_volts
            amps = charge * math.sqrt(4 * net["rate"] / 3 * inverse)
            limit = layers[layer].get("ac_rms")
            if limit is None:
                skipped[layer] += 1
                continue
            rows.append((net["kind"], name, layer, width, amps * 1e3, limit * width, first, second, down_pf))
    return rows, skipped, failures


# IR DROP
def worst_drop(path, rail_volts):
    lowest, highest = math.inf, -math.inf
    where = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[-1] != "Voltage":
            raise CheckError(f"{path}: unexpected header {header}")
        for row in reader:
            volts = float(row[-1])
            if volts < lowest:
                lowest, where["low"] = volts, row
            if volts > highest:
                highest, where["high"] = volts, row
    if lowest is math.inf:
        raise CheckError(f"{path} holds no voltage")
    if highest > rail_volts / 2:
        return (rail_volts - lowest) / rail_volts * 100, where["low"]
    return highest / rail_volts * 100, where["high"]


# REPORT
def worst_by(rows, key, use):
    """The worst row of each group, with the group's row count."""
    groups = {}
    for row in rows:
        group = key(row)
        worst, count = groups.get(group, (row, 0))
        groups[group] = (row if use(row) > use(worst) else worst, count + 1)
    return groups


def place(first, second, units):
    return f"({(first[0] + second[0]) / 2 / units:.2f}, {(first[1] + second[1]) / 2 / units:.2f})"


def main():
    parser = argparse.ArgumentParser(description="Current density of the supplies and of the busiest nets")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--liberty", required=True, help="the fast corner's Liberty of the cells")
    parser.add_argument("--nets", required=True, help="table of scripts/current_density.tcl")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEFs of the macros")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--macro-via-cut", default="via4", help="cut layer of the vias onto the macros' supply pins")
    parser.add_argument("--ir-share", nargs="+", required=True, metavar="NET=PCT")
    parser.add_argument("--rail-volts", type=float, default=1.8)
    parser.add_argument("--kit-celsius", type=float, default=90.0)
    parser.add_argument("--hot-celsius", type=float, default=100.0)
    parser.add_argument("--activation-ev", type=float, default=0.9)
    parser.add_argument("--exponent", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("report.txt", "supply_worst.tsv", "supply_over.tsv", "signal_worst.tsv", "macro_vias.tsv"):
        (out / stale).unlink(missing_ok=True)
    lines = []
    verdicts = []

    def say(text=""):
        lines.append(text)

    try:
        # INPUTS
        report = json.load(open(Path(args.signoff) / "report.json"))
        signed = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
        digest = hashlib.sha256(Path(args.def_path).read_bytes()).hexdigest()
        if signed != [digest]:
            raise CheckError(f"{args.def_path} (SHA-256 {digest[:16]}...) is not the DEF that sign-off read "
                             f"({', '.join(d[:16] + '...' for d in signed) or 'none named'})")
        layers, lef_vias, basis = read_lef(args.lef)
        if basis and basis != {args.kit_celsius}:
            raise CheckError(f"the LEF states its limits at Tj {sorted(basis)} C, not {args.kit_celsius:g} C")
        liberty = Path(args.liberty).read_text(errors="replace")[:200000]
        thresholds = {}
        for key in ("slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise",
                    "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall",
                    "slew_derate_from_library", "nom_voltage"):
            found = re.search(rf"\b{key}\s*:\s*([0-9.]+)", liberty)
            if not found:
                raise CheckError(f"{args.liberty} gives no {key}")
            thresholds[key] = float(found.group(1))
        span = {edge: thresholds[f"slew_upper_threshold_pct_{edge}"] - thresholds[f"slew_lower_threshold_pct_{edge}"]
                for edge in ("rise", "fall")}
        if span["rise"] != span["fall"]:
            raise CheckError("rise and fall slews are measured between different thresholds")
        ramp = thresholds["slew_derate_from_library"] * 100 / span["rise"]
        supply_volts = thresholds["nom_voltage"]
        scale = math.exp(-args.activation_ev / (args.exponent * BOLTZMANN_EV)
                         * (1 / (args.kit_celsius + KELVIN) - 1 / (args.hot_celsius + KELVIN)))

        nets = read_nets_table(args.nets)
        macros = read_macro_pins(args.macro_lef)
        design = Def(args.def_path, args.supplies, set(nets), set(macros))

        say(f"DEF {args.def_path}, SHA-256 {digest}")
        say(f"sign-off folder {args.signoff}")
        say(f"DC limits of the LEF at Tj {args.kit_celsius:g} C times {scale:.4f} for {args.hot_celsius:g} C "
            f"(Ea {args.activation_ev:g} eV, n {args.exponent:g})")
        say(f"RMS limits of the LEF as given; {supply_volts:g} V swing, full ramp {ramp:.4f} times the "
            f"library's {span['rise']:g}% slew")
        say()

        # SUPPLY HALF
        supply, macro_vias, macro_feeds, unheld = supply_half(args, layers, lef_vias, macros, design, scale)
        say("SUPPLIES (DC average, typical-corner workload currents)")
        say(f"{'rail':5} {'layer':6} {'kind':5} {'items':>7} {'worst mA':>9} {'limit mA':>9} {'use %':>7} {'margin %':>9}  worst at (um), size")
        groups = worst_by(supply, lambda row: (row[0], row[1], row[2]), lambda row: row[4] / row[5])
        dc_over = 0
        worst_table = open(out / "supply_worst.tsv", "w")
        worst_table.write("rail\tlayer\tkind\tsize\tcurrent_ma\tlimit_ma\tx_um\ty_um\n")
        for key in sorted(groups, key=lambda key: (key[0], layers[key[1]]["order"])):
            row, count = groups[key]
            use = row[4] / row[5] * 100
            say(f"{row[0]:5} {row[1]:6} {row[2]:5} {count:7d} {row[4]:9.4f} {row[5]:9.4f} {use:7.1f} {100 - use:9.1f}  "
                f"{place(row[6], row[7], design.units)} {row[3]}")
            x, y = place(row[6], row[7], design.units).strip("()").split(", ")
            worst_table.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]}\t{row[4]:.4f}\t{row[5]:.4f}\t{x}\t{y}\n")
        worst_table.close()
        for net in args.supplies:
            mine = [row for row in supply if row[0] == net]
            over = [row for row in mine if row[4] > row[5]]
            dc_over += len(over)
            worst = max(mine, key=lambda row: row[4] / row[5])
            say(f"{net}: {len(mine)} segments and vias, least margin {100 - worst[4] / worst[5] * 100:.1f}% "
                f"({worst[1]} {worst[2]} at {place(worst[6], worst[7], design.units)}), {len(over)} over the limit")
        for net, layer in sorted({(row[0], row[1]) for row in unheld}):
            mine = [row for row in unheld if row[:2] == (net, layer)]
            top = max(mine, key=lambda row: row[2])
            say(f"{net}: {len(mine)} segments on {layer} inside cells' supply pins not held: the LEF gives {layer} "
                f"no DC limit; the largest carries {top[2]:.3g} mA at {place(top[3], top[4], design.units)}")
        say()
        with open(out / "supply_over.tsv", "w") as table:
            table.write("rail\tlayer\tkind\tsize\tcurrent_ma\tlimit_ma\tx_um\ty_um\n")
            for row in sorted(supply, key=lambda row: -row[4] / row[5]):
                if row[4] <= row[5]:
                    break
                x, y = place(row[6], row[7], design.units).strip("()").split(", ")
                table.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]}\t{row[4]:.4f}\t{row[5]:.4f}\t{x}\t{y}\n")
        say(f"{len(macro_vias)} {args.macro_via_cut}s on macro supply pins are held to the stand-in below")
        say()
        verdicts.append(("supply DC current density", dc_over == 0,
                         f"{dc_over} supply segments and vias over the limit at {args.hot_celsius:g} C"))

        # MACRO SUPPLY VIAS
        say(f"MACRO SUPPLY VIAS ({args.macro_via_cut} on the macros' supply pins; stand-in = 2 x macro current / vias)")
        say(f"{'rail':5} {'instance':48} {'power mW':>9} {'mA':>7} {'vias':>5} {'stand-in':>9} {'sign-off':>9}")
        for net, instance, master, watts, milliamps, count, each in macro_feeds:
            worst = max((row[4] for row in macro_vias if row[0] == net and row[1] == instance), default=0.0)
            say(f"{net:5} {instance:48} {watts * 1e3:9.3f} {milliamps:7.3f} {count:5d} {each:9.4f} {worst:9.4f}")
        say(f"{'rail':5} {'vias':>5} {'limit mA':>9} {'stand-in mA':>12} {'use %':>7}  {'verdict':7} "
            f"{'sign-off mA':>12} {'use %':>7}  verdict")
        standin_over = 0
        with open(out / "macro_vias.tsv", "w") as table:
            table.write("rail\tinstance\tvia\tsignoff_ma\tstandin_ma\tlimit_ma\tx_um\ty_um\n")
            for row in sorted(macro_vias, key=lambda row: (row[0], row[1], -row[4])):
                x, y = place(row[7], row[8], design.units).strip("()").split(", ")
                table.write(f"{row[0]}\t{row[1]}\t{row[3]}\t{row[4]:.4f}\t{row[5]:.4f}\t{row[6]:.4f}\t{x}\t{y}\n")
        for net in args.supplies:
            mine = [row for row in macro_vias if row[0] == net]
            if not mine:
                say(f"{net:5} {0:5d}  no macro in the DEF")
                continue
            over = [row for row in mine if row[5] > row[6]]
            standin_over += len(over)
            stand = max(mine, key=lambda row: row[5] / row[6])
            solve = max(mine, key=lambda row: row[4] / row[6])
            say(f"{net:5} {len(mine):5d} {stand[6]:9.4f} {stand[5]:12.4f} {stand[5] / stand[6] * 100:7.1f}  "
                f"{'FAIL' if over else 'PASS':7} {solve[4]:12.4f} {solve[4] / solve[6] * 100:7.1f}  "
                f"not judged: one-node macro current in sign-off's solve (pending row current_density_macro_vias)")
            say(f"{net}: stand-in worst on {stand[1]}, {len(over)} over the limit; sign-off's worst at "
                f"{place(solve[7], solve[8], design.units)} on {solve[1]}")
        say()
        verdicts.append((f"macro supply {args.macro_via_cut}s, stand-in current", standin_over == 0,
                         f"{standin_over} {args.macro_via_cut}s over the limit at {args.hot_celsius:g} C"))

        # SIGNAL HALF
        rms, skipped, failures = rms_half(args, layers, lef_vias, design, nets, supply_volts, ramp)
        counts = collections.Counter(net["kind"] for net in nets.values())
        say(f"SIGNALS (RMS, fast corner): {counts['clock']} clock nets, {counts['signal']} signal nets by workload toggle rate")
        rates = sorted((net["rate"] for net in nets.values() if net["kind"] == "signal"), reverse=True)
        if rates:
            say(f"signal toggle rates from {rates[0]:.4g} down to {rates[-1]:.4g} per second")
        say(f"{'nets':6} {'layer':6} {'segments':>8} {'worst mA':>9} {'limit mA':>9} {'use %':>7} {'margin %':>9}  worst net, at (um)")
        groups = worst_by(rms, lambda row: (row[0], row[2]), lambda row: row[4] / row[5])
        for key in sorted(groups, key=lambda key: (key[0], layers[key[1]]["order"])):
            row, count = groups[key]
            use = row[4] / row[5] * 100
            say(f"{row[0]:6} {row[2]:6} {count:8d} {row[4]:9.4f} {row[5]:9.4f} {use:7.1f} {100 - use:9.1f}  "
                f"{row[1]} {place(row[6], row[7], design.units)}")
        for layer, count in sorted(skipped.items(), key=lambda item: layers[item[0]]["order"]):
            kind = "vias" if layers[layer].get("type") == "CUT" else "segments"
            say(f"{count} {kind} on {layer} not held: the LEF gives {layer} no RMS limit")
        for failure in failures:
            say(f"not computed: {failure}")
        rms_over = {}
        for kind in ("clock", "signal"):
            mine = [row for row in rms if row[0] == kind]
            over = [row for row in mine if row[4] > row[5]]
            rms_over[kind] = len(over)
            if mine:
                worst = max(mine, key=lambda row: row[4] / row[5])
                say(f"{kind}: {len(mine)} segments, least margin {100 - worst[4] / worst[5] * 100:.1f}% "
                    f"({worst[1]} on {worst[2]}), {len(over)} over the limit")
            verdicts.append((f"{kind} RMS current density", bool(mine) and not over and not failures,
                             f"{len(over)} {kind} segments over the limit, {len(failures)} nets not computed"
                             if mine else f"no {kind} segment computed"))
        say()
        with open(out / "signal_worst.tsv", "w") as table:
            table.write("nets\tnet\tlayer\twidth_um\tdownstream_pf\tcurrent_ma\tlimit_ma\tx_um\ty_um\n")
            for row in sorted(rms, key=lambda row: -row[4] / row[5])[:200]:
                x, y = place(row[6], row[7], design.units).strip("()").split(", ")
                table.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]:g}\t{row[8]:.5f}\t{row[4]:.4f}\t{row[5]:.4f}\t{x}\t{y}\n")

        # IR DROP
        shares = dict(item.split("=") for item in args.ir_share)
        say(f"IR DROP (share of {args.rail_volts:g} V)")
        worst = 0.0
        for net in args.supplies:
            if net not in shares:
                raise CheckError(f"no IR share given for {net}")
            drop, row = worst_drop(Path(args.signoff) / "ir" / f"{net}.voltage.csv", args.rail_volts)
            worst = max(worst, drop)
            share = float(shares[net])
            say(f"{net}: {drop:.4f}% at {row[0]}/{row[1]} ({row[3]}, {row[4]}), share {share:g}%")
            verdicts.append((f"{net} IR drop", drop <= share, f"{drop:.4f}% over its share of {share:g}%"))
        reported = report["figures"]["ir_drop_pct"]
        say(f"worse rail {worst:.4f}%, sign-off's ir_drop_pct {reported:.4f}%")
        verdicts.append(("IR drop read as sign-off reads it", abs(worst - reported) <= 0.001,
                         f"{worst:.4f}% against sign-off's {reported:.4f}%"))
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        verdicts.append(("current-density check", False, f"could not run: {error}"))

    say()
    for name, passed, why in verdicts:
        say(f"PASS: {name}" if passed else f"FAIL: {name}: {why}")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdicts and all(passed for _, passed, _ in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
