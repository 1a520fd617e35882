#!/usr/bin/env python3
"""Tables of workload power by group, by unit, by clock gate and by clock-tree
level, from the files of scripts/power_breakdown.tcl and sign-off's folder."""
import argparse
import collections
import json
import re
import sys
import tomllib

UNITS = [
    ("input stage", r"u_input\."),
    ("FIR", r"u_fir\."),
    ("NLMS", r"u_nlms\."),
    ("chirp buffers", r"u_(hg|lg)_buffer\."),
    ("selector", r"u_selector\."),
]
SHARED_UNITS = [
    ("tap store", r"^u_tap_store\."),
    ("register ring and configuration", r"^u_(ring_node|config|config_core|link_reset_core|link_reset_ring|core_reset|ring_reset)[.]"),
]
REPAIR_PREFIXES = ("rebuffer", "load_slew", "split", "wire", "max_cap", "max_length", "input", "output",
                   "sram_in", "antbuf", "antload", "remap", "clone")


def read_tsv(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            yield dict(zip(header, line.rstrip("\n").split("\t")))


def clock_wire_lengths(def_path, wanted):
    """Routed length in um of each wanted net, from the DEF's NETS section."""
    lengths = {}
    units = 1000.0
    in_nets = False
    name = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    name = name if name in wanted else None
                if name is None:
                    continue
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", stripped)
                previous = None
                for x, y in points:
                    if previous is None:
                        previous = (float(x), float(y))
                        continue
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    lengths[name] = lengths.get(name, 0.0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
    return {net: length / units for net, length in lengths.items()}


def unit_of_name(name):
    """Unit of a register or macro by its hierarchical name, or None."""
    channel = re.match(r"u_channel(\d)\.", name)
    if channel:
        for unit, pattern in UNITS:
            if re.search(pattern, name):
                return f"{unit}, channel {channel.group(1)}"
        return f"channel pipeline, channel {channel.group(1)}"
    for unit, pattern in SHARED_UNITS:
        if re.search(pattern, name):
            return unit
    return None


def attribute_logic(instances, nets_path):
    """Each unnamed cell goes to the unit of the nearest register, macro or
    port that it feeds, by a breadth-first walk back from their inputs."""
    drivers = {}
    inputs = collections.defaultdict(list)
    port_nets = {}
    for line in open(nets_path):
        net, driver_list, load_list = (line.rstrip("\n").split("\t") + ["", ""])[:3]
        for driver in driver_list.split():
            drivers[net] = driver.rsplit("/", 1)[0]
        for load in load_list.split():
            instance, pin = load.rsplit("/", 1)
            if instance == "port":
                port_nets[net] = pin
            else:
                inputs[instance].append(net)
    unit = {}
    front = []
    for name in instances:
        named = unit_of_name(name)
        if named:
            unit[name] = named
            front.extend((net, named) for net in inputs.get(name, []))
    for net, port in port_nets.items():
        front.append((net, "top level and ports"))
    while front:
        following = []
        for net, owner in front:
            driver = drivers.get(net)
            if driver is None or driver == "port" or driver in unit:
                continue
            unit[driver] = owner
            following.extend((source, owner) for source in inputs.get(driver, []))
        front = following
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("breakdown", help="folder written by scripts/power_breakdown.tcl")
    parser.add_argument("signoff", help="sign-off folder that it read")
    parser.add_argument("--limits", default="signoff/pasig_rxc.limits.toml")
    parser.add_argument("--report", help="sign-off report to compare with; default: the folder's report.json")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    instances = {row["instance"]: row for row in read_tsv(f"{args.breakdown}/instances.tsv")}
    clock_pins = {row["instance"]: float(row["internal_w"]) for row in read_tsv(f"{args.breakdown}/clock_pins.tsv")}
    clock_nets = list(read_tsv(f"{args.breakdown}/clock_nets.tsv"))
    lengths = clock_wire_lengths(f"{args.signoff}/layout/final.def", {net["net"] for net in clock_nets})
    for net in clock_nets:
        net["wire_um"] = lengths.get(net["net"], 0.0)
    report = json.load(open(args.report or f"{args.signoff}/report.json"))
    signed = report["figures"]["power_mw"]
    limits = tomllib.load(open(args.limits, "rb"))
    allowance_per_macro = limits["power"]["macro_mw"]

    # Activity of the run, for the clock gates
    activity = {}
    for line in open(f"{args.signoff}/activity/activity.tcl"):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    clock_rate = activity["core_clk"][0] / 2

    # Share of each clock net's switching that goes to its wire
    wire_share = {}
    for net in clock_nets:
        wire, pins = float(net["wire_f"]), float(net["pin_f"])
        wire_share[net["net"]] = wire / (wire + pins) if wire + pins else 0.0
    driven = collections.defaultdict(list)
    for line in open(f"{args.breakdown}/nets.tsv"):
        net, driver_list = line.rstrip("\n").split("\t")[:2]
        for driver in driver_list.split():
            driven[driver.rsplit("/", 1)[0]].append(net)

    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    counts = collections.Counter()
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    logic_unit = attribute_logic(instances, f"{args.breakdown}/nets.tsv")
    macros = 0
    for name, row in instances.items():
        internal, switching, leakage = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
        cell = row["cell"].replace("sky130_fd_sc_hd__", "")
        role = row["clock_role"]
        owner = logic_unit.get(name, "top level and ports")
        if row["cell"].startswith("sky130_sram"):
            groups["SRAM macros (Liberty)"][0] += internal
            groups["SRAM macros (Liberty)"][1] += switching
            groups["SRAM macros (Liberty)"][2] += leakage
            counts["SRAM macros (Liberty)"] += 1
            allowance = allowance_per_macro[row["cell"]]
            groups["SRAM allowance"][0] += allowance
            counts["SRAM allowance"] += 1
            macros += 1
            unit = units[unit_of_name(name) or owner]
            unit[0] += internal
            unit[1] += switching
            unit[2] += leakage
            continue
        if role in ("tree", "gate"):
            share = sum(wire_share.get(net, 0.0) for net in driven[name]) / max(1, len(driven[name]))
            key = "clock gates" if role == "gate" else "clock tree cells"
            groups[key][0] += internal
            groups[key][2] += leakage
            groups["clock wires"][1] += switching * share
            groups["register and macro clock pins"][1] += switching * (1 - share)
            groups[key][1] += 0.0
            counts[key] += 1
            unit = units["clock network"]
        elif role == "sink" and re.match(r"(s?df|edf)", cell):
            clock = min(clock_pins[name] * 1e3, internal)
            groups["register and macro clock pins"][0] += clock
            groups["registers (data)"][0] += internal - clock
            groups["registers (data)"][1] += switching
            groups["registers (data)"][2] += leakage
            counts["registers (data)"] += 1
            unit = units[unit_of_name(name) or owner]
        elif name.startswith("hold"):
            key = "hold buffers"
            groups[key][0] += internal
            groups[key][1] += switching
            groups[key][2] += leakage
            counts[key] += 1
            unit = units[owner]
        else:
            repair = name.startswith(REPAIR_PREFIXES) and re.match(r"(buf|inv|clkbuf|clkinv)_", cell)
            key = "logic: buffers of the layout flow" if repair else "logic: gates"
            if internal + switching + leakage == 0 and re.match(r"(tap|fill|decap|diode|conb)", cell):
                continue
            groups[key][0] += internal
            groups[key][1] += switching
            groups[key][2] += leakage
            counts[key] += 1
            unit = units[owner]
        unit[0] += internal
        unit[1] += switching
        unit[2] += leakage

    total = sum(sum(values) for values in groups.values())
    print(f"sign-off power_mw {signed:.3f}, recomputed {total:.3f}, difference {100 * (total - signed) / signed:+.3f}%")
    print()
    print("BY GROUP (mW)")
    print(f"{'group':36s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>9s}")
    order = ["clock tree cells", "clock gates", "clock wires", "register and macro clock pins", "registers (data)",
             "logic: gates", "logic: buffers of the layout flow", "hold buffers", "SRAM macros (Liberty)", "SRAM allowance"]
    figures = {"power_mw": total, "signoff_power_mw": signed, "groups": {}, "units": {}}
    for key in order + sorted(set(groups) - set(order)):
        internal, switching, leakage = groups.get(key, [0.0, 0.0, 0.0])
        print(f"{key:36s} {counts.get(key, 0):7d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {internal + switching + leakage:9.3f}")
        figures["groups"][key] = [counts.get(key, 0), internal, switching, leakage]
    print()
    print("BY UNIT (mW; clock network and SRAM allowance apart)")
    units["SRAM allowance"] = [sum(allowance_per_macro[row["cell"]] for row in instances.values()
                                   if row["cell"].startswith("sky130_sram")), 0.0, 0.0]
    for key in sorted(units, key=lambda unit: -sum(units[unit])):
        internal, switching, leakage = units[key]
        print(f"{key:36s} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {internal + switching + leakage:9.3f}")
        figures["units"][key] = [internal, switching, leakage]

    # CLOCK GATES
    print()
    print("CLOCK GATES")
    sinks_by_net = collections.defaultdict(list)
    for name, row in instances.items():
        if row["clock_role"] == "sink":
            sinks_by_net[row["clock_root"]].append(name)
    gate_rows = []
    tree = {net["net"]: net for net in clock_nets}
    # registers behind each gate: walk down the nets from its output
    loads = collections.defaultdict(list)
    for line in open(f"{args.breakdown}/nets.tsv"):
        net, _, load_list = (line.rstrip("\n").split("\t") + ["", ""])[:3]
        loads[net] = [load.rsplit("/", 1)[0] for load in load_list.split()]
    gated = 0
    behind_of = {}
    figures["gates"] = []
    for name, row in sorted(instances.items()):
        if row["clock_role"] != "gate":
            continue
        behind = []
        front = [net for net in driven[name]]
        while front:
            following = []
            for net in front:
                for load in loads.get(net, []):
                    role = instances.get(load, {}).get("clock_role")
                    if role == "sink":
                        behind.append(load)
                    elif role in ("tree", "gate"):
                        following.extend(driven[load])
            front = following
        enable = activity.get(f"{name}.GATE", (0.0, 0.0))[1]
        opened = activity.get(f"{name}.GCLK", (0.0, 0.0))[0] / 2 / clock_rate
        banks = sorted({re.sub(r"\[\d+\]", "[]", re.sub(r"\$_.*", "", sink)) for sink in behind})
        gated += len(behind)
        behind_of[name] = behind
        gate_rows.append((name, len(behind), enable, opened, banks))
        figures["gates"].append({"gate": name, "sinks": len(behind), "enable_duty": enable, "open_share": opened, "banks": banks})
    for name, sinks, enable, opened, banks in gate_rows:
        print(f"{name:60s} {sinks:5d} enable {enable:6.4f} open {opened:6.4f} {' '.join(banks)[:80]}")
    core_sinks = sum(1 for row in instances.values() if row["clock_role"] == "sink" and row["clock_root"] == "core_clk")
    print(f"core_clk sinks {core_sinks}, behind a gate {gated} ({100 * gated / max(1, core_sinks):.1f}%)")
    figures["core_sinks"] = core_sinks
    figures["gated_sinks"] = gated

    # REGISTERS THAT HOLD
    print()
    print("REGISTERS CLOCKED IN EVERY CYCLE WHOSE OUTPUT CHANGES IN UNDER 5% OF CYCLES, BY BANK")
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in instances.items():
        if row["clock_role"] != "sink" or row["cell"].startswith("sky130_sram"):
            continue
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0] / 2 / clock_rate
        output = max(activity.get(f"{name}.Q", (0.0, 0.0))[0], activity.get(f"{name}.Q_N", (0.0, 0.0))[0]) / clock_rate
        if clock < 0.9:
            continue
        bank = re.sub(r"\[\d+\]", "[]", re.sub(r"\$_.*", "", name))
        entry = banks[bank]
        entry[0] += 1
        entry[1] += output
        entry[2] += sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")) * 1e3
    holding = [(bank, count, changes / count, power) for bank, (count, changes, power) in banks.items()
               if changes / count < 0.05]
    holding.sort(key=lambda entry: -entry[3])
    figures["holding"] = holding
    for bank, count, changes, power in holding:
        if count >= 8:
            print(f"{bank:56s} {count:5d} changes/cycle {changes:6.4f} mW {power:7.3f}")
    print(f"total: {sum(entry[1] for entry in holding)} registers in {len(holding)} banks, "
          f"{sum(entry[3] for entry in holding):.3f} mW")

    # GATE PLACEMENT
    print()
    print("CLOCK GATES: DISTANCE TO THE CENTRE OF THEIR REGISTERS (um)")
    for name, sinks, enable, opened, banks_behind in gate_rows:
        members = [instances[sink] for sink in behind_of[name]]
        if not members:
            continue
        centre_x = sum(float(member["x_um"]) for member in members) / len(members)
        centre_y = sum(float(member["y_um"]) for member in members) / len(members)
        gate = instances[name]
        spread = max(abs(float(member["x_um"]) - centre_x) + abs(float(member["y_um"]) - centre_y) for member in members)
        distance = abs(float(gate["x_um"]) - centre_x) + abs(float(gate["y_um"]) - centre_y)
        print(f"{name:60s} {distance:8.1f} registers within {spread:8.1f}")

    # CLOCK TREE BY LEVEL
    print()
    print("CLOCK TREE BY LEVEL (core_clk)")
    levels = collections.defaultdict(lambda: collections.Counter())
    power_by_level = collections.defaultdict(float)
    places = collections.defaultdict(list)
    for name, row in instances.items():
        if row["clock_role"] in ("tree", "gate") and row["clock_root"] == "core_clk":
            level = int(row["clock_depth"])
            places[level].append((float(row["x_um"]), float(row["y_um"]), name))
            levels[level][row["cell"].replace("sky130_fd_sc_hd__", "")] += 1
            power_by_level[level] += sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")) * 1e3
    wire_by_level = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for net in clock_nets:
        if net["root"] == "core_clk":
            entry = wire_by_level[int(net["depth"])]
            entry[0] += 1
            entry[1] += float(net["wire_um"])
            entry[2] += float(net["wire_f"]) * 1e12
            entry[3] += float(net["pin_f"]) * 1e12
    figures["tree"] = {}
    for level in sorted(set(levels) | set(wire_by_level)):
        cells = levels.get(level, {})
        nets, length, wire, pins = wire_by_level.get(level, [0, 0.0, 0.0, 0.0])
        described = " ".join(f"{cell}:{count}" for cell, count in sorted(cells.items()))
        spots = places.get(level, [])
        where = ""
        if spots:
            where = (f"x {min(spot[0] for spot in spots):6.0f}-{max(spot[0] for spot in spots):6.0f} "
                     f"y {min(spot[1] for spot in spots):6.0f}-{max(spot[1] for spot in spots):6.0f} "
                     f"sram {sum(1 for spot in spots if spot[2].startswith('sram_clock'))} "
                     f"gates {sum(1 for spot in spots if instances[spot[2]]['clock_role'] == 'gate')}")
        print(f"level {level:2d} cells {sum(cells.values()):5d} mW {power_by_level.get(level, 0.0):7.3f} "
              f"nets below {nets:5d} wire {length / 1000:8.2f} mm {wire:7.3f} pF pins {pins:7.3f} pF  {where}  {described}")
        figures["tree"][level] = {"cells": dict(cells), "mw": power_by_level.get(level, 0.0), "nets": nets,
                                  "wire_mm": length / 1000, "wire_pf": wire, "pin_pf": pins}

    depths = collections.Counter(int(row["clock_depth"]) for row in instances.values()
                                 if row["clock_role"] == "sink" and row["clock_root"] == "core_clk")
    print("core_clk sinks by depth: " + " ".join(f"{depth}:{count}" for depth, count in sorted(depths.items())))
    figures["sink_depths"] = dict(depths)

    if args.json:
        json.dump(figures, open(args.json, "w"), indent=1)
    if abs(total - signed) > 0.01 * signed:
        print("FAIL: the recomputed power differs from sign-off's by over 1%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
