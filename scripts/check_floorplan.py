#!/usr/bin/env python3
"""Hold a placed or routed DEF of pasig_rxc to its floorplan and scan targets."""

import argparse
import collections
import os
import pathlib
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = pathlib.Path(FLOW_HOME) / "platforms" / "sky130hd"
SRAM_LEF = pathlib.Path(PDK_ROOT) / "sky130A" / "libs.ref" / "sky130_sram_macros" / "lef"
LEFS = [
    PLATFORM / "lef" / "sky130_fd_sc_hd_merged.lef",
    SRAM_LEF / "sky130_sram_2kbyte_1rw1r_32x512_8.lef",
    SRAM_LEF / "sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]

BUFFER = "sky130_sram_2kbyte_1rw1r_32x512_8"
STORE = "sky130_sram_1kbyte_1rw1r_32x256_8"

# TARGETS
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.04
PLACED_UTILIZATION_MAX = 0.70
ASPECT = 1.6
ASPECT_TOLERANCE = 0.03
COLUMN_GAP = 60.0
STORE_GAP = 60.0
INNER_CHANNEL = 150.0
CHANNEL_TOLERANCE = 3.5
EDGE_STEP = 6.9                          # the macros' step to the routing grid
HALO = 10.0
GCELL = 6.9
TOP_EDGE_WINDOW = (0.8, 1.5)
CHAINS = 16
# Repair can string ten buffers or more between a chain's last flop and its
# scan output (chain 14 of a full layout of revision 2), so nets are followed
# through up to 32 repeaters.
REPEATER_DEPTH = 32
SCAN_EN_FANOUT = 32
SIGNAL_LAYERS = {"li1", "met1", "met2", "met3", "met4"}
PIN_SIDES = [
    (r"^adc_", "west"),
    (r"^core_(clk|rst_n)$", "west"),
    (r"^fft_", "east"),
    (r"^ring_", "north"),
    (r"^(scan_|test_mode$)", "south"),
]
SKIPPED_CELLS = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode)")


class Result:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def read_lefs(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        text = pathlib.Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN (\S+)(.*?)END\s+\1", body, re.S):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs[name].add(pin.group(1))
    return sizes, outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    units = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / units for value in die.groups()]

    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, _ = row.groups()
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count_x) * int(step_x)) / units))
    design["rows"] = rows

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        name, master = unescape(match.group(1)), match.group(2)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / units for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+ NET", statement)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        pins[unescape(match.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "supply": special,
        }
    design["pins"] = pins

    nets, layers = {}, collections.Counter()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        name = unescape(match.group(1))
        head = statement.split("+")[0]
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            layers[layer] += 1
    design["nets"] = nets
    design["route_layers"] = layers
    return design


def read_config(path):
    settings = {}
    if not path:
        return settings
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def netlist_area(path, sizes):
    area, missing = 0.0, set()
    text = pathlib.Path(path).read_text()
    for master in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(", text, re.M):
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
        else:
            missing.add(master)
    return area, missing


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    height = 2.72
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + height)


def check_outline(design, sizes, netlist, result):
    core = core_box(design)
    if core is None:
        result.check(False, "outline: the DEF has no rows")
        return None
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    print(f"core {width:.2f} x {height:.2f} um at ({core[0]:.2f}, {core[1]:.2f}), "
          f"die {design['die'][2] - design['die'][0]:.2f} x {design['die'][3] - design['die'][1]:.2f} um")
    result.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"aspect {aspect:.3f} (target {ASPECT} +- {ASPECT_TOLERANCE})")

    core_area = width * height
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                     for c in design["components"].values() if c["master"].startswith("sky130_sram_"))
    if netlist:
        cells, missing = netlist_area(netlist, sizes)
        share = (cells + macro_area) / core_area
        result.check(not missing and abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"utilization at the floorplan {share:.1%} (synthesized cells {cells:.0f} um2 "
                     f"+ macros {macro_area:.0f} um2 over core {core_area:.0f} um2, target "
                     f"{UTILIZATION:.0%} +- {UTILIZATION_TOLERANCE:.0%})"
                     + (f", no size for {sorted(missing)[:3]}" if missing else ""))
    else:
        result.check(False, "utilization at the floorplan: no synthesized netlist given")

    placed = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
                 if c["x"] is not None and c["master"] in sizes and not SKIPPED_CELLS.search(c["master"]))
    share = placed / core_area
    result.check(share <= PLACED_UTILIZATION_MAX,
                 f"utilization placed {share:.1%} without taps and fill (at most {PLACED_UTILIZATION_MAX:.0%})")
    return core


def edge_offset(y, origin):
    return (y - origin) % GCELL


def check_macros(design, sizes, core, result):
    macros = {name: c for name, c in design["components"].items() if c["master"] in (BUFFER, STORE)}
    buffers = {n: c for n, c in macros.items() if c["master"] == BUFFER}
    stores = {n: c for n, c in macros.items() if c["master"] == STORE}
    result.check(len(buffers) == 8 and len(stores) == 2,
                 f"macros: {len(buffers)} buffer and {len(stores)} tap store SRAMs (8 and 2)")
    if len(buffers) != 8 or len(stores) != 2 or core is None:
        return

    def box(component):
        width, height = sizes[component["master"]]
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    die_y0 = design["die"][1]
    for name, component in sorted(macros.items()):
        x0, y0, x1, y1 = box(component)
        on_grid = all(abs(value * 200 - round(value * 200)) < 1e-6 for value in (x0, y0))
        inside = x0 >= core[0] - 1e-6 and y0 >= core[1] - 1e-6 and x1 <= core[2] + 1e-6 and y1 <= core[3] + 1e-6
        result.check(component["status"] == "FIXED" and on_grid and inside,
                     f"{name}: fixed, on the manufacturing grid and inside the core")
        halo = component["halo"]
        result.check(halo is not None and min(halo) >= HALO - 1e-6,
                     f"{name}: halo {halo} (at least {HALO} um)")
        offset = edge_offset(y1, die_y0)
        result.check(TOP_EDGE_WINDOW[0] - 1e-6 <= offset <= TOP_EDGE_WINDOW[1] + 1e-6,
                     f"{name}: top edge {offset:.2f} um above a {GCELL} um routing cell boundary "
                     f"({TOP_EDGE_WINDOW[0]} to {TOP_EDGE_WINDOW[1]})")

    # buffer wall
    columns = sorted({c["x"] for c in buffers.values()})
    rows = sorted({c["y"] for c in buffers.values()}, reverse=True)
    result.check(len(columns) == 2 and len(rows) == 4, f"buffer wall: {len(columns)} columns, {len(rows)} rows (2 and 4)")
    if len(columns) != 2 or len(rows) != 4:
        return
    width, height = sizes[BUFFER]
    gap = columns[1] - (columns[0] + width)
    result.check(gap >= COLUMN_GAP - 1e-6, f"buffer wall: {gap:.2f} um between columns (at least {COLUMN_GAP})")
    result.check(columns[0] > (core[0] + core[2]) / 2 - width / 2,
                 f"buffer wall: west column at {columns[0]:.2f}, east of centre")
    for channel, (upper, lower) in enumerate([(rows[0], rows[1]), (rows[2], rows[3])]):
        inner = upper - (lower + height)
        result.check(abs(inner - INNER_CHANNEL) <= CHANNEL_TOLERANCE,
                     f"channel {channel}: inner channel {inner:.2f} um ({INNER_CHANNEL} +- {CHANNEL_TOLERANCE})")
    result.check(core[3] - (rows[0] + height) <= EDGE_STEP and rows[3] - core[1] <= EDGE_STEP,
                 f"buffer wall: outer rows {core[3] - rows[0] - height:.2f} and {rows[3] - core[1]:.2f} um "
                 f"from the core edge (at most {EDGE_STEP})")
    expected = {rows[0]: ("N", "0"), rows[1]: ("FS", "0"), rows[2]: ("N", "1"), rows[3]: ("FS", "1")}
    for name, component in sorted(buffers.items()):
        orient, channel = expected[component["y"]]
        path = "hg" if component["x"] == columns[0] else "lg"
        tail = name.split(f"u_channel{channel}", 1)[-1].lower() if f"u_channel{channel}" in name else ""
        named = re.search(r"(^|[^a-z])" + path, tail) is not None
        result.check(component["orient"] == orient and named,
                     f"{name}: {component['orient']} in the {path.upper()} column of channel {channel} "
                     f"(wants {orient} and a channel {channel} {path.upper()} buffer)")

    # tap store
    store_width, store_height = sizes[STORE]
    ordered = sorted(stores.items(), key=lambda item: -item[1]["y"])
    for (name, component), (orient, near_top) in zip(ordered, [("N", True), ("FS", False)]):
        x0, y0, x1, y1 = box(component)
        edge = core[3] - y1 if near_top else y0 - core[1]
        gap = columns[0] - x1
        result.check(component["orient"] == orient and edge <= EDGE_STEP and STORE_GAP - 1e-6 <= gap <= STORE_GAP + 5,
                     f"{name}: {component['orient']} (wants {orient}), {edge:.2f} um from the "
                     f"{'north' if near_top else 'south'} edge, {gap:.2f} um west of the wall")

    # keep-outs
    intruders = 0
    for name, component in design["components"].items():
        if component["x"] is None or component["master"] in (BUFFER, STORE) or component["master"] not in sizes:
            continue
        cell_w, cell_h = sizes[component["master"]]
        for macro in macros.values():
            x0, y0, x1, y1 = box(macro)
            keep = HALO - 0.01
            if (component["x"] < x1 + keep and component["x"] + cell_w > x0 - keep
                    and component["y"] < y1 + keep and component["y"] + cell_h > y0 - keep):
                intruders += 1
                break
    result.check(intruders == 0, f"keep-outs: {intruders} cells within {HALO} um of an SRAM")


def check_pins(design, result):
    x0, y0, x1, y1 = design["die"]
    wrong, unplaced, counted = [], [], 0
    for name, pin in sorted(design["pins"].items()):
        if pin["supply"]:
            continue
        counted += 1
        if pin["x"] is None:
            unplaced.append(name)
            continue
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        side = min(distances, key=distances.get)
        wants = next((want for pattern, want in PIN_SIDES if re.search(pattern, name)), None)
        if wants and side != wants:
            wrong.append(f"{name} on {side}, wants {wants}")
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {pin['layer']}")
    result.check(counted > 0 and not wrong and not unplaced,
                 f"pins: {counted} signal pins, {len(wrong)} on a wrong side or layer, {len(unplaced)} unplaced"
                 + (f" ({'; '.join(wrong[:4])})" if wrong else ""))


def check_layers(design, settings, result):
    if settings:
        low = settings.get("MIN_ROUTING_LAYER", "met1")
        high = settings.get("MAX_ROUTING_LAYER", "")
        result.check(low == "met1" and high == "met4",
                     f"routing layers in the flow settings: {low} to {high or 'unset'} (met1 to met4)")
    else:
        result.check(False, "routing layers in the flow settings: no configuration given")
    above = {layer: count for layer, count in design["route_layers"].items() if layer not in SIGNAL_LAYERS}
    routed = sum(design["route_layers"].values())
    result.check(not above, f"signal wires: {routed} segments, {sum(above.values())} above met4 {above or ''}")


def check_scan(design, outputs, result):
    components = design["components"]
    nets = design["nets"]
    pin_net, loads, drivers = {}, collections.defaultdict(list), {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master", "")
            if pin in outputs.get(master, ()):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def is_repeater(inst):
        return re.search(r"__(clk)?(buf|inv)_\d+$", components.get(inst, {}).get("master", "")) is not None

    def forward(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if is_repeater(inst) and depth < REPEATER_DEPTH:
                out = next((pin_net.get((inst, o)) for o in ("X", "Y") if (inst, o) in pin_net), None)
                if out:
                    found += forward(out, depth + 1)
            else:
                found.append((inst, pin))
        return found

    def reaches_port(net, depth=0):
        ports = {inst_pin[1] for inst_pin in nets.get(net, []) if inst_pin[0] == "PIN"}
        for inst, pin in loads.get(net, []):
            if is_repeater(inst) and depth < REPEATER_DEPTH:
                out = next((pin_net.get((inst, o)) for o in ("X", "Y") if (inst, o) in pin_net), None)
                if out:
                    ports |= reaches_port(out, depth + 1)
        return ports

    def clock_of(inst):
        net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "CLK_N"))
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for owner, pin in nets.get(net, []) if owner == "PIN"]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if driver is None:
                return None
            gate = driver[0]
            net = pin_net.get((gate, "CLK")) or pin_net.get((gate, "A"))
        return None

    scan_cells = {name for name, c in components.items() if re.search(r"__se?df[a-z]+_\d+$", c["master"])}
    result.check(len(scan_cells) > 0, f"scan: {len(scan_cells)} scan flip-flops")
    # A spare flop for metal-only fixes has every input on a tie cell and
    # drives nothing, so it holds no state of the design and needs no scan.
    def is_spare_flop(inst):
        pins = [(pin, net) for (owner, pin), net in pin_net.items() if owner == inst]
        inputs = [net for pin, net in pins if pin != "Q" and pin != "Q_N"]
        tied = inputs and all(
            drivers.get(net) and components.get(drivers[net][0], {}).get("master", "").endswith("__conb_1")
            for net in inputs)
        driven = any(loads.get(net) or any(owner == "PIN" for owner, _ in nets.get(net, []))
                     for pin, net in pins if pin in ("Q", "Q_N"))
        return bool(tied) and not driven

    flops = [name for name, c in components.items() if re.search(r"__e?df[a-z]+_\d+$", c["master"])]
    spares = [name for name in flops if is_spare_flop(name)]
    plain = [name for name in flops if name not in spares]
    result.check(not plain, f"scan: {len(plain)} flip-flops without a scan twin" + (f" ({plain[:3]})" if plain else ""))
    result.check(True, f"scan: {len(spares)} spare flip-flops left out, every input tied and no load")

    seen, chains = set(), {}
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = next((n for n, c in nets.items() if ("PIN", port) in c), None)
        chain, problem = [], None
        while net is not None and problem is None:
            ports = reaches_port(net)
            nexts = [(inst, pin) for inst, pin in forward(net) if pin == "SCD"]
            if f"scan_out[{index}]" in ports and not nexts:
                break
            if len(nexts) != 1:
                problem = f"{len(nexts)} scan inputs after {chain[-1] if chain else port}"
                break
            inst = nexts[0][0]
            if inst in seen:
                problem = f"{inst} is on two chains or loops"
                break
            seen.add(inst)
            chain.append(inst)
            net = pin_net.get((inst, "Q"))
        if net is None and problem is None:
            problem = "ends without reaching scan_out"
        chains[index] = chain
        clocks = {clock_of(inst) for inst in chain}
        wants = "ring_clk" if index == CHAINS - 1 else "core_clk"
        last = chain[-1] if chain else ""
        first_stage = re.search(r"(^|[./])meta($|[^A-Za-z0-9])", last) is not None
        result.check(problem is None and chain and clocks == {wants} and not first_stage,
                     f"scan chain {index}: {len(chain)} flip-flops on {sorted(c or '?' for c in clocks)} "
                     f"(wants {wants}), ends on {last or 'nothing'}" + (f"; {problem}" if problem else ""))
    missing = scan_cells - seen
    result.check(not missing, f"scan: {len(missing)} scan flip-flops on no chain" + (f" ({sorted(missing)[:3]})" if missing else ""))

    sce_nets = {pin_net.get((inst, "SCE")) for inst in scan_cells} - {None}
    widest = max((len(loads[net]) for net in sce_nets), default=0)
    port_net = next((n for n, c in nets.items() if ("PIN", "scan_en") in c), None)
    result.check(sce_nets and widest <= SCAN_EN_FANOUT and len(loads.get(port_net, [])) <= SCAN_EN_FANOUT,
                 f"scan_en tree: {len(sce_nets)} leaf nets, at most {widest} loads a net, "
                 f"{len(loads.get(port_net, []))} on the port (at most {SCAN_EN_FANOUT})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--netlist", help="synthesized netlist, for the utilization at the floorplan")
    parser.add_argument("--config", help="the flow's config.mk, for its routing layers")
    parser.add_argument("--no-scan", action="store_true", help="a DEF from before scan stitching")
    args = parser.parse_args()

    sizes, outputs = read_lefs(LEFS)
    design = read_def(args.def_file)
    result = Result()
    core = check_outline(design, sizes, args.netlist, result)
    check_macros(design, sizes, core, result)
    check_pins(design, result)
    check_layers(design, read_config(args.config), result)
    if args.no_scan:
        result.check(False, "scan: not checked on this DEF")
    else:
        check_scan(design, outputs, result)
    print(f"{result.passes} passed, {result.failures} failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
