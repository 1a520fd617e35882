#!/usr/bin/env python3
"""Placed cell area and workload power of a signed-off layout, and the cell
area of the synthesized netlist, by unit and by cell class, so that the sizing
of synthesis and the additions of the layout flow show as lines of their own.

A multiplier's cone is the fan-in of its row registers back to registers,
looking through the buffers of the layout flow, which keep their own class.
Digit selects are the cone's gates fed by operand a alone, within three
adjacent bits of one register bank of a (the enables of the newest sample
aside); gates fed by no bit of a but by a register outside both operands, the
tap-set multiplexers in front of the FIR, stay in the rest of the logic. Of
the other gates, those with an input straight from a register, a digit select
or such a multiplexer, or with no bit of a in their fan-in, are partial
products, and those whose inputs all come from partial products or deeper
gates form the carry-save tree."""
import argparse
import collections
import json
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import buffer_classes
import netlist
import power_tables

TYPICAL = "libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM = re.compile(r"^sky130_sram_")
FILL = re.compile(r"__(fill|tapvpwrvgnd|decap)_")
BUFFER = re.compile(r"__(buf|inv|clkbuf|clkinv|bufbuf|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
DIODE = re.compile(r"__diode_")
TIE = re.compile(r"__conb_")

DIGIT_SELECTS = "multiplier digit selects"
PARTIAL_PRODUCTS = "multiplier partial products"
CARRY_SAVE = "multiplier carry-save trees"
REST = "rest of the logic"
SCAN = "scan overhead"
MACROS = "SRAM macros"
BUFFER_CLASSES = ["clock tree", "hold repair", "timing repair", "fanout splits", "long-wire repeaters",
                  "scan enable and test mode", "distribution nets", "SRAM input pins", "ports", "output ports",
                  "antenna repair"]
CLASSES = (["registers as synthesized", SCAN, "clock gates", DIGIT_SELECTS, PARTIAL_PRODUCTS, CARRY_SAVE, REST,
            "buffers: synthesis", "tie cells", "spare cells", "antenna diodes"]
           + [f"buffers: {kind}" for kind in BUFFER_CLASSES] + [MACROS])
LAYOUT_BUFFERS = [f"buffers: {kind}" for kind in BUFFER_CLASSES]
MULTIPLIER_CLASSES = [DIGIT_SELECTS, PARTIAL_PRODUCTS, CARRY_SAVE]

# Row registers of each multiplier and the register banks of its operands,
# within one channel. The squares of the NLMS take b = a.
REGRESSOR = (r"u_fir\.line", r"u_input\.pin_lg_[iq]")
NEWEST_ENABLES = (r"u_input\.(accepting|ready|start)_copy",)
MULTIPLIERS = [
    {"name": "u_fir u_term", "rows": r"u_fir\.rows_q", "a": REGRESSOR, "enables": NEWEST_ENABLES,
     "b": (r"u_nlms\.set\[\d+\]\.tap\[\d+\]\.value",), "selects": (r"u_nlms\.tap_set",)},
    {"name": "u_nlms u_square", "rows": r"u_nlms\.square_rows_q", "a": REGRESSOR, "enables": NEWEST_ENABLES,
     "b": REGRESSOR, "selects": ()},
    {"name": "u_nlms u_factor", "rows": r"u_nlms\.gradient_rows_q", "a": (r"u_nlms\.u_recip\.quotient",),
     "enables": (), "b": (r"u_nlms\.sample",), "selects": ()},
    {"name": "u_nlms u_term", "rows": r"u_nlms\.product_rows_q", "a": (r"u_nlms\.error",), "enables": (),
     "b": (r"u_nlms\.gradient",), "selects": ()},
    {"name": "u_selector u_term", "rows": r"u_selector\.product_rows_2", "a": (r"u_selector\.weight_1",),
     "enables": (), "b": (r"u_selector\.difference_1",), "selects": ()},
]
RULES = [DIGIT_SELECTS, PARTIAL_PRODUCTS, CARRY_SAVE, "tap-set multiplexers", "constants"]
BIT = re.compile(r"^(.*)\[(\d+)\](\$_.*)?$")


class Failure(Exception):
    pass


# LIBERTY
def read_liberty(path):
    """Area of each cell, and the cells with a flip-flop or latch."""
    areas = {}
    sequential = set()
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
            elif cell and re.match(r"\s*(ff|latch)\s*\(", line):
                sequential.add(cell)
    if not areas:
        raise Failure(f"no cell areas in {path}")
    return areas, sequential


def scan_twin(master, areas):
    """The register without its scan multiplexer, or the register itself."""
    twin = re.sub(r"__s(e?df)", r"__\1", master)
    if twin not in areas:
        raise Failure(f"{master} has no non-scan twin in the Liberty")
    return twin


# NETLISTS
class Graph:
    """Masters, input pins and net drivers of a flat netlist."""

    def __init__(self):
        self.master = {}
        self.inputs = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)

    def connect(self, instance, pin, net, output):
        if output:
            if net in self.driver:
                raise Failure(f"net {net} has two drivers")
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].append((instance, pin))
            if instance != "port":
                self.inputs[instance].append((pin, net))

    def write_nets(self, path):
        """The nets in the form of scripts/power_breakdown.tcl's nets.tsv."""
        with open(path, "w") as handle:
            for net in set(self.driver) | set(self.loads):
                driver = self.driver.get(net)
                loads = " ".join(f"{instance}/{pin}" for instance, pin in self.loads.get(net, []))
                handle.write(f"{net}\t{driver[0] + '/' + driver[1] if driver else ''}\t{loads}\n")


def read_layout(folder):
    instances = {}
    with open(f"{folder}/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w", "clock_role"]
        if any(key not in header for key in wanted):
            raise Failure(f"{folder}/instances.tsv lacks one of the columns {' '.join(wanted)}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise Failure(f"{folder}/instances.tsv:{number}: unreadable line")
            row = dict(zip(header, words))
            for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                row[key] = float(row[key])
            instances[row["instance"]] = row
    graph = Graph()
    for name, row in instances.items():
        graph.master[name] = row["cell"]
    with open(f"{folder}/nets.tsv") as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                raise Failure(f"{folder}/nets.tsv:{number}: unreadable line")
            net, drivers, loads = words
            for field, output in ((drivers, True), (loads, False)):
                for end in field.split():
                    instance, pin = end.rsplit("/", 1)
                    if instance != "port" and instance not in instances:
                        raise Failure(f"{folder}/nets.tsv:{number}: {instance} is not in instances.tsv")
                    graph.connect(instance, pin, net, output)
    return instances, graph


def read_synthesis(path):
    design = netlist.Netlist(path)
    graph = Graph()
    for name, (master, connections) in design.instances.items():
        graph.master[name] = master
        for pin, net in connections.items():
            output = pin in netlist.OUTPUT_PINS or pin.startswith("dout")
            # bus pins of the macros arrive as one concatenation
            bits = [netlist.clean(bit) for bit in net.strip("{} ").split(",")] if net.startswith("{") else [net]
            for bit in bits:
                graph.connect(name, pin, bit, output)
    for port, direction in design.ports.items():
        graph.connect("port", port, port, direction == "input")
    return graph


# MULTIPLIERS
def operand_role(register, prefix, multiplier):
    """Role of a source register in a multiplier's cone: (role, bank, bit)."""
    match = BIT.match(register)
    bank, bit = (match.group(1), int(match.group(2))) if match else (re.sub(r"\$_.*", "", register), 0)
    local = bank[len(prefix):] if bank.startswith(prefix) else None
    if local is not None:
        if any(re.fullmatch(pattern, local) for pattern in multiplier["a"]):
            return "a", bank, bit
        if any(re.fullmatch(pattern, local) for pattern in multiplier["enables"]):
            return "enable", None, 0
        if any(re.fullmatch(pattern, local) for pattern in multiplier["b"]):
            return "b", None, 0
        if any(re.fullmatch(pattern, local) for pattern in multiplier["selects"]):
            return "select", None, 0
    raise Failure(f"{register} feeds the {multiplier['name']} of {prefix.rstrip('.')} but is in neither operand")


def multiplier_classes(graph, registers, ties, transparent):
    """Class of each gate in the multiplier cones, and the gates that each
    rule took, by multiplier."""
    through = {}

    def source(net):
        """First cell behind a net that is not a buffer of the layout flow."""
        seen = []
        while net not in through:
            seen.append(net)
            driver = graph.driver.get(net)
            if driver is None:
                result = None
                break
            if driver[0] in transparent:
                net = graph.inputs[driver[0]][0][1]
                continue
            result = driver[0]
            break
        else:
            result = through[net]
        for net in seen:
            through[net] = result
        return result

    classes = {}
    counts = {}
    for multiplier in MULTIPLIERS:
        channels = collections.defaultdict(list)
        for register in registers:
            match = re.match(r"(u_channel\d\.)" + multiplier["rows"] + r"\[", register)
            if match:
                channels[match.group(1)].append(register)
        if len(channels) < 2:
            raise Failure(f"the row registers of the {multiplier['name']} are not in both channels")
        tally = collections.Counter()
        for prefix, rows in sorted(channels.items()):
            # cone
            cone = set()
            pending = []
            for register in rows:
                nets = [net for pin, net in graph.inputs[register] if pin == "D"]
                if len(nets) != 1:
                    raise Failure(f"{register} has no D pin")
                pending.append(nets[0])
            while pending:
                cell = source(pending.pop())
                if cell is None or cell in cone or cell in registers or cell in ties:
                    continue
                if cell == "port" or SRAM.match(graph.master[cell]):
                    raise Failure(f"the {multiplier['name']} of {prefix.rstrip('.')} reaches a port or macro")
                cone.add(cell)
                pending.extend(net for _, net in graph.inputs[cell])

            # sources first
            order = []
            done = set()
            for start in cone:
                if start in done:
                    continue
                stack = [(start, False)]
                while stack:
                    cell, expanded = stack.pop()
                    if expanded:
                        order.append(cell)
                        continue
                    if cell in done:
                        continue
                    done.add(cell)
                    stack.append((cell, True))
                    for _, net in graph.inputs[cell]:
                        feeder = source(net)
                        if feeder in cone and feeder not in done:
                            stack.append((feeder, False))

            # rules
            state = {}
            kind = {}
            for cell in order:
                bank, low, high = None, None, None
                wide = has_a = has_b = has_select = direct = False
                for _, net in graph.inputs[cell]:
                    feeder = source(net)
                    if feeder is None or feeder in ties:
                        continue
                    if feeder in registers:
                        role, feeder_bank, bit = operand_role(feeder, prefix, multiplier)
                        direct = True
                        feeder_state = (feeder_bank, bit, bit, False, role in ("a", "enable"), role == "b",
                                        role == "select")
                    else:
                        feeder_state = state[feeder]
                        direct = direct or kind[feeder] in (DIGIT_SELECTS, "tap-set multiplexers")
                    other_bank, other_low, other_high, other_wide, other_a, other_b, other_select = feeder_state
                    wide = wide or other_wide
                    if other_bank is not None:
                        if bank is None:
                            bank, low, high = other_bank, other_low, other_high
                        elif bank == other_bank:
                            low, high = min(low, other_low), max(high, other_high)
                        else:
                            wide = True
                    has_a, has_b, has_select = has_a or other_a, has_b or other_b, has_select or other_select
                wide = wide or (bank is not None and high - low > 2)
                state[cell] = (bank, low, high, wide, has_a, has_b, has_select)
                if not (has_a or has_b or has_select):
                    kind[cell] = "constants"
                elif has_a and not has_b and not has_select and not wide:
                    kind[cell] = DIGIT_SELECTS
                elif not has_a and has_select:
                    kind[cell] = "tap-set multiplexers"
                elif direct or not has_a:
                    kind[cell] = PARTIAL_PRODUCTS
                else:
                    kind[cell] = CARRY_SAVE
            tally.update(kind.values())
            for cell, label in kind.items():
                if cell not in classes or RULES.index(label) < RULES.index(classes[cell]):
                    classes[cell] = label
        counts[multiplier["name"]] = {rule: tally[rule] for rule in RULES}
    distinct = collections.Counter(classes.values())
    counts["all, each gate once"] = {rule: distinct[rule] for rule in RULES}
    return classes, counts


# CELL CLASSES
def layout_classes(instances, graph, census, areas, sequential):
    """Class of each placed cell, the buffers of the layout flow, and the
    buffers that the census leaves out but their names place."""
    roots, buffers = census
    clocks = buffer_classes.clock_roots(roots)
    tree_root = {}
    for name, master, root in buffers:
        if name not in instances:
            raise Failure(f"census buffer {name} is not in the layout: the census is of another layout")
        tree_root[name] = root
    kind = {}
    transparent = set()
    unlisted = []
    for name, row in instances.items():
        master = row["cell"]
        if SRAM.match(master):
            kind[name] = MACROS
            continue
        if FILL.search(master):
            continue
        if master not in areas:
            raise Failure(f"{master} of {name} has no Liberty area")
        if name.startswith("spare_"):
            kind[name] = "spare cells"
        elif DIODE.search(master):
            kind[name] = "antenna diodes"
        elif TIE.search(master):
            kind[name] = "tie cells"
        elif CLOCK_GATE.search(master):
            kind[name] = "clock gates"
        elif master in sequential:
            kind[name] = "registers as synthesized"
        elif BUFFER.search(master) or name in tree_root:
            if name not in tree_root:
                label = next((label for pattern, label in buffer_classes.NAMED if re.search(pattern, name)), None)
                if label is None:
                    raise Failure(f"buffer {name} ({master}) is neither in the census nor named by its class")
                unlisted.append(name)
            label = buffer_classes.buffer_class(name, master, tree_root.get(name), roots, clocks)
            if label == "spare cells":
                kind[name] = "spare cells"
            elif label == "synthesis":
                kind[name] = "buffers: synthesis"
            elif label in BUFFER_CLASSES:
                kind[name] = f"buffers: {label}"
                transparent.add(name)
            else:
                raise Failure(f"buffer class {label} of {name} has no line in the tables")
        else:
            kind[name] = REST
    return kind, transparent, unlisted


def synthesis_classes(graph, sequential):
    kind = {}
    for name, master in graph.master.items():
        if SRAM.match(master):
            kind[name] = MACROS
        elif TIE.search(master):
            kind[name] = "tie cells"
        elif CLOCK_GATE.search(master):
            kind[name] = "clock gates"
        elif master in sequential:
            kind[name] = "registers as synthesized"
        elif BUFFER.search(master):
            kind[name] = "buffers: synthesis"
        else:
            kind[name] = REST
    return kind


def apply_multipliers(kind, graph, transparent):
    """Logic and synthesis's buffers in the cones take the multiplier classes."""
    registers = {name for name, label in kind.items() if label in ("registers as synthesized", "clock gates")}
    ties = {name for name, label in kind.items() if label == "tie cells"}
    classes, counts = multiplier_classes(graph, registers, ties, transparent)
    for cell, label in classes.items():
        if kind.get(cell) not in (REST, "buffers: synthesis"):
            raise Failure(f"{cell} ({graph.master[cell]}) lies in a multiplier cone but is a {kind.get(cell)}")
        if label in MULTIPLIER_CLASSES:
            kind[cell] = label
    return counts


# UNITS
def units_of(names, graph, kind, clock_network, nets_path=None):
    if nets_path:
        owner = power_tables.attribute_logic(names, nets_path)
    else:
        with tempfile.TemporaryDirectory() as folder:
            graph.write_nets(f"{folder}/nets.tsv")
            owner = power_tables.attribute_logic(names, f"{folder}/nets.tsv")
    unit = {}
    for name in names:
        if name in clock_network:
            unit[name] = "clock network"
        elif kind.get(name) in ("registers as synthesized", MACROS):
            unit[name] = power_tables.unit_of_name(name) or owner.get(name, "top level and ports")
        else:
            unit[name] = owner.get(name, "top level and ports")
    return unit


def unit_order(unit):
    names = [name for name, _ in power_tables.UNITS] + ["channel pipeline"]
    for position, name in enumerate(names):
        match = re.fullmatch(re.escape(name) + r", channel (\d)", unit)
        if match:
            return (0, int(match.group(1)), position)
    shared = [name for name, _ in power_tables.SHARED_UNITS] + ["top level and ports", "clock network"]
    return (1, shared.index(unit) if unit in shared else len(shared), unit)


# TABLES
def run(args):
    areas, sequential = read_liberty(args.liberty)
    report_path = args.report or f"{args.signoff}/report.json"
    report = json.load(open(report_path))
    try:
        signed_area = float(report["checks"]["placement"]["figures"]["cell_area_um2"]["value"])
        signed_power = float(report["figures"]["power_mw"])
    except (KeyError, TypeError):
        raise Failure(f"{report_path} has no placement cell_area_um2 or power_mw")

    # layout
    instances, layout = read_layout(args.breakdown)
    clock_pins = {row["instance"]: float(row["internal_w"])
                  for row in power_tables.read_tsv(f"{args.breakdown}/clock_pins.tsv")}
    census = buffer_classes.read_census(args.census)
    if not census[1]:
        raise Failure(f"no buffer trees in {args.census}")
    layout_kind, transparent, unlisted = layout_classes(instances, layout, census, areas, sequential)
    layout_rules = apply_multipliers(layout_kind, layout, transparent)
    clock_network = {name for name, row in instances.items() if row["clock_role"] in ("tree", "gate")}
    layout_unit = units_of(list(instances), layout, layout_kind, clock_network, f"{args.breakdown}/nets.tsv")

    # synthesis
    synthesis = read_synthesis(args.netlist)
    for name, master in synthesis.master.items():
        if master not in areas and not SRAM.match(master):
            raise Failure(f"{master} of {name} in the netlist has no Liberty area")
    synthesis_kind = synthesis_classes(synthesis, sequential)
    synthesis_rules = apply_multipliers(synthesis_kind, synthesis, set())
    gates = {name for name, label in synthesis_kind.items() if label == "clock gates"}
    synthesis_unit = units_of(list(synthesis.master), synthesis, synthesis_kind, gates)

    # sums
    layout_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    clock_pin_mw = 0.0
    for name, label in layout_kind.items():
        row = instances[name]
        master = row["cell"]
        unit = layout_unit[name]
        milliwatts = [row[key] * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        entry = layout_rows[unit, label]
        entry[0] += 1
        if label == "registers as synthesized":
            twin = scan_twin(master, areas)
            entry[1] += areas[twin]
            layout_rows[unit, SCAN][1] += areas[master] - areas[twin]
            if name not in clock_pins:
                raise Failure(f"register {name} has no clock pin power in clock_pins.tsv")
            clock_pin_mw += min(clock_pins[name] * 1e3, milliwatts[0])
        elif label != MACROS:
            entry[1] += areas[master]
        for index, value in enumerate(milliwatts):
            entry[2 + index] += value
    synthesis_rows = collections.defaultdict(lambda: [0, 0.0])
    for name, label in synthesis_kind.items():
        entry = synthesis_rows[synthesis_unit[name], label]
        entry[0] += 1
        entry[1] += 0.0 if label == MACROS else areas[synthesis.master[name]]

    def by_class(rows, column):
        totals = collections.defaultdict(float)
        for (_, label), entry in rows.items():
            totals[label] += entry[column]
        return totals

    def by_unit(rows, column, labels=None):
        totals = collections.defaultdict(float)
        for (unit, label), entry in rows.items():
            if labels is None or label in labels:
                totals[unit] += entry[column]
        return totals

    layout_area = sum(entry[1] for entry in layout_rows.values())
    layout_power = sum(entry[5] for entry in layout_rows.values())
    instance_power = sum(row["total_w"] for row in instances.values()) * 1e3
    synthesis_area = sum(entry[1] for entry in synthesis_rows.values())
    units = sorted({unit for unit, _ in layout_rows} | {unit for unit, _ in synthesis_rows}, key=unit_order)
    lines = []

    def say(line):
        lines.append(line.rstrip())

    failures = []

    say(f"layout cell area {layout_area:.1f} um2 by the Liberty, sign-off {signed_area:.1f} um2, "
        f"difference {100 * (layout_area - signed_area) / signed_area:+.4f}%")
    say(f"layout power {layout_power:.3f} mW by class, {instance_power:.3f} mW in instances.tsv; sign-off's "
        f"{signed_power:.3f} mW has {signed_power - instance_power:.3f} mW on top, the SRAM allowance")
    say(f"synthesized cell area {synthesis_area:.1f} um2 in {len(synthesis.master)} cells")
    say("")

    # area by class
    layout_cells, layout_class_area = by_class(layout_rows, 0), by_class(layout_rows, 1)
    synthesis_cells, synthesis_class_area = by_class(synthesis_rows, 0), by_class(synthesis_rows, 1)
    say("(1) CELL AREA BY CLASS (um2; the SRAM macros are outside the cell area)")
    say(f"{'':36s} {' layout ':-^25s} {' synthesis ':-^18s}")
    say(f"{'class':36s} {'cells':>7s} {'area':>10s} {'share':>6s} {'cells':>7s} {'area':>10s} {'difference':>11s}")

    def area_line(label, cells, area, other_cells, other_area):
        say(f"{label:36s} {cells:7.0f} {area:10.0f} {100 * area / layout_area:5.1f}% {other_cells:7.0f} "
            f"{other_area:10.0f} {area - other_area:+11.0f}")

    for label in CLASSES:
        area_line(label, layout_cells[label], layout_class_area[label], synthesis_cells[label],
                  synthesis_class_area[label])
        if label == LAYOUT_BUFFERS[-1]:
            area_line("  buffers of the layout flow", *(sum(column[key] for key in LAYOUT_BUFFERS) for column in
                                                      (layout_cells, layout_class_area, synthesis_cells,
                                                       synthesis_class_area)))
    area_line("total", sum(layout_cells.values()), sum(layout_class_area.values()), sum(synthesis_cells.values()),
              sum(synthesis_class_area.values()))
    say("")

    # area by unit
    layout_unit_cells, layout_unit_area = by_unit(layout_rows, 0), by_unit(layout_rows, 1)
    synthesis_unit_cells, synthesis_unit_area = by_unit(synthesis_rows, 0), by_unit(synthesis_rows, 1)
    columns = [by_unit(layout_rows, 1, LAYOUT_BUFFERS), by_unit(layout_rows, 1, [SCAN]),
               by_unit(layout_rows, 1, MULTIPLIER_CLASSES), by_unit(synthesis_rows, 1, MULTIPLIER_CLASSES)]
    say("(2) CELL AREA BY UNIT (um2)")
    say(f"{'':36s} {' layout ':-^18s} {' synthesis ':-^18s} {'':11s} {' layout ':-^32s} {'synthesis':>11s}")
    say(f"{'unit':36s} {'cells':>7s} {'area':>10s} {'cells':>7s} {'area':>10s} {'difference':>11s} "
        f"{'buffers':>9s} {'scan':>9s} {'multipliers':>12s} {'multipliers':>11s}")

    def unit_line(label, values):
        cells, area, other_cells, other_area, buffers, scan, multipliers, other_multipliers = values
        say(f"{label:36s} {cells:7.0f} {area:10.0f} {other_cells:7.0f} {other_area:10.0f} {area - other_area:+11.0f} "
            f"{buffers:9.0f} {scan:9.0f} {multipliers:12.0f} {other_multipliers:11.0f}")

    unit_columns = [layout_unit_cells, layout_unit_area, synthesis_unit_cells, synthesis_unit_area] + columns
    for unit in units:
        unit_line(unit, [column[unit] for column in unit_columns])
    unit_line("total", [sum(column.values()) for column in unit_columns])
    say("")

    # power by class
    say("(3a) WORKLOAD POWER AT 8 NS BY CLASS (mW, typical corner)")
    say("A cell's switching power is that of the net it drives; the clock pins of the registers are in their")
    say("internal power.")
    say(f"{'class':36s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>9s} "
        f"{'of all':>6s} {'of buffers':>10s}")
    power = {column: by_class(layout_rows, column) for column in range(2, 6)}
    added_power = sum(power[5][key] for key in LAYOUT_BUFFERS)

    def power_line(label, cells, internal, switching, leakage, total, buffers=""):
        say(f"{label:36s} {cells:7.0f} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {total:9.3f} "
            f"{100 * total / layout_power:5.1f}% {buffers:>10s}")

    for label in CLASSES:
        if label == SCAN:
            say(f"{label:36s} {'':7s} {'(in the registers)':>37s}")
            continue
        power_line(label, layout_cells[label], *(power[column][label] for column in range(2, 6)),
                   f"{100 * power[5][label] / added_power:9.1f}%" if label in LAYOUT_BUFFERS else "")
        if label == "registers as synthesized":
            say(f"{'  of which clock pins':36s} {'':7s} {clock_pin_mw:9.3f}")
        if label == LAYOUT_BUFFERS[-1]:
            power_line("  buffers of the layout flow", sum(layout_cells[key] for key in LAYOUT_BUFFERS),
                       *(sum(power[column][key] for key in LAYOUT_BUFFERS) for column in range(2, 6)), "100.0%")
    power_line("total", sum(layout_cells.values()), *(sum(power[column].values()) for column in range(2, 6)))
    say("")

    # power by unit
    groups = [("registers", ["registers as synthesized"]),
              ("clock gates", ["clock gates"]),
              ("multipliers", MULTIPLIER_CLASSES),
              ("other cells", [REST, "buffers: synthesis", "tie cells", "spare cells", "antenna diodes"]),
              ("buffers", LAYOUT_BUFFERS),
              ("SRAM", [MACROS])]
    if sorted(key for _, labels in groups for key in labels) != sorted(set(CLASSES) - {SCAN}):
        raise Failure("the groups of the power by unit miss a class")
    say("(3b) WORKLOAD POWER AT 8 NS BY UNIT (mW; buffers: those of the layout flow, clock tree included)")
    say(f"{'':36s} {'':71s} {'':9s} {'buffer':>8s}")
    say(f"{'unit':36s} " + " ".join(f"{name:>11s}" for name, _ in groups) + f" {'total':>9s} {'share':>8s}")
    group_power = [by_unit(layout_rows, 5, labels) for _, labels in groups]
    unit_power = by_unit(layout_rows, 5)

    def share(part, whole):
        return f"{100 * part / whole:7.1f}%" if whole else f"{'-':>8s}"

    for unit in units:
        say(f"{unit:36s} " + " ".join(f"{column[unit]:11.3f}" for column in group_power)
            + f" {unit_power[unit]:9.3f} {share(group_power[4][unit], unit_power[unit])}")
    say(f"{'total':36s} " + " ".join(f"{sum(column.values()):11.3f}" for column in group_power)
        + f" {sum(unit_power.values()):9.3f} {share(sum(group_power[4].values()), layout_power)}")
    say("")

    # rules
    say("MULTIPLIER CONES: GATES TAKEN BY EACH RULE (layout, synthesis)")
    say("The multiplexers and the constants stay in the rest of the logic. A gate in two cones counts in each,")
    say("and takes the earlier class of this order.")
    say(f"{'cone':22s} " + " ".join(f"{rule.replace('multiplier ', ''):>21s}" for rule in RULES))
    for name in layout_rules:
        say(f"{name:22s} " + " ".join(f"{layout_rules[name][rule]:>10d} {synthesis_rules[name][rule]:>10d}"
                                       for rule in RULES))
    say(f"{len(unlisted)} delay cells that the census leaves out took their class by name.")

    # checks
    placed_area = sum(areas[row["cell"]] for name, row in instances.items() if name in layout_kind
                      and layout_kind[name] != MACROS)
    netlist_area = sum(areas[master] for master in synthesis.master.values() if not SRAM.match(master))
    cone_cells = [sum(counts[rule] for rule in MULTIPLIER_CLASSES) for counts in
                  (layout_rules["all, each gate once"], synthesis_rules["all, each gate once"])]

    def near(value, reference, tolerance=1e-9):
        return abs(value - reference) <= tolerance * abs(reference)

    checks = [
        (near(layout_area, signed_area, 1e-4),
         f"layout cell area {layout_area:.1f} um2 is not within 0.01% of sign-off's {signed_area:.1f} um2"),
        (near(layout_power, instance_power),
         f"power by class {layout_power:.6f} mW is not the sum of instances.tsv, {instance_power:.6f} mW"),
        (all(near(sum(column.values()), placed_area) for column in (layout_class_area, layout_unit_area)),
         f"area by class or by unit does not add up to the layout's {placed_area:.1f} um2"),
        (all(near(sum(column.values()), instance_power) for column in (power[5], unit_power)),
         "power by class or by unit does not add up to instances.tsv"),
        (all(near(sum(column.values()), netlist_area) for column in (synthesis_class_area, synthesis_unit_area)),
         f"synthesized area by class or by unit does not add up to the netlist's {netlist_area:.1f} um2"),
        (cone_cells == [sum(layout_cells[key] for key in MULTIPLIER_CLASSES),
                        sum(synthesis_cells[key] for key in MULTIPLIER_CLASSES)],
         "the multiplier classes do not hold the gates that the rules took"),
    ]
    say("")
    for passed, text in checks:
        if not passed:
            failures.append(text)
            say(f"FAIL: {text}")
    if not failures:
        say("layout area within 0.01% of sign-off, power equal to instances.tsv, tables add up")

    # files
    os.makedirs(args.out, exist_ok=True)
    with open(f"{args.out}/area.tsv", "w") as handle:
        handle.write("netlist\tunit\tclass\tcells\tarea_um2\tpower_mw\n")
        for (unit, label), entry in sorted(layout_rows.items(), key=lambda item: (unit_order(item[0][0]),
                                                                                  CLASSES.index(item[0][1]))):
            # the scan overhead has no power of its own
            power_mw = "" if label == SCAN else f"{entry[5]:.6f}"
            handle.write(f"layout\t{unit}\t{label}\t{entry[0]}\t{entry[1]:.4f}\t{power_mw}\n")
        for (unit, label), entry in sorted(synthesis_rows.items(), key=lambda item: (unit_order(item[0][0]),
                                                                                     CLASSES.index(item[0][1]))):
            handle.write(f"synthesis\t{unit}\t{label}\t{entry[0]}\t{entry[1]:.4f}\t\n")
    with open(f"{args.out}/tables.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    figures = {
        "signoff": {"cell_area_um2": signed_area, "power_mw": signed_power},
        "layout": {"cell_area_um2": layout_area, "power_mw": layout_power, "instances_power_mw": instance_power,
                   "clock_pins_mw": clock_pin_mw,
                   "classes": {label: {"cells": int(layout_cells[label]), "area_um2": layout_class_area[label],
                                       "power_mw": None if label == SCAN else power[5][label]}
                               for label in CLASSES},
                   "units": {unit: {"cells": int(layout_unit_cells[unit]), "area_um2": layout_unit_area[unit],
                                    "power_mw": unit_power[unit]} for unit in units},
                   "rules": layout_rules},
        "synthesis": {"cell_area_um2": synthesis_area,
                      "classes": {label: {"cells": int(synthesis_cells[label]),
                                          "area_um2": synthesis_class_area[label]} for label in CLASSES},
                      "units": {unit: {"cells": int(synthesis_unit_cells[unit]), "area_um2": synthesis_unit_area[unit]}
                                for unit in units},
                      "rules": synthesis_rules},
        "failures": failures,
    }
    with open(f"{args.out}/figures.json", "w") as handle:
        json.dump(figures, handle, indent=1)
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("breakdown", help="folder written by scripts/power_breakdown.tcl")
    parser.add_argument("signoff", help="sign-off folder of the same layout")
    parser.add_argument("--census", required=True, help="buffer census of the final layout, with its trees")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          os.environ.get("PDK", "sky130A"), TYPICAL),
                        help="typical-corner Liberty of the cells, for their areas")
    parser.add_argument("--report", help="sign-off report to reconcile with; default: the folder's report.json")
    parser.add_argument("--out", required=True, help="folder for area.tsv, tables.txt and figures.json")
    args = parser.parse_args()
    try:
        return run(args)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
