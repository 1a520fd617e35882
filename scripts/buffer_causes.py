#!/usr/bin/env python3
"""Prices the buffers and inverters of the release 1.4 layout by cause: the
FIR delay line and input registers, the NLMS gradient and shift amount, the
tap-set selects, the FIR outputs to the LG chirp buffers and the repairs kept
from timing-driven global placement. It splits the buffers the layout flow
added by the setup slack through them at ss_100C_1v60, sets out what the hold
and last setup sessions of global routing traded, and estimates what each
remedy would save. Run from the repository root; the slack table comes from
scripts/buffer_slack.tcl, which this runs in openroad when the table is
missing or older than the layout."""
import argparse
import json
import math
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
from buffer_classes import NAMED, tree_class  # noqa: E402
import flow_messages as messages  # noqa: E402

FLOW = "build/flow/orfs"
LAYOUT = "sky130hd/pasig_rxc/base"
SS_LIB = "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LIBS = ["sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
             "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"]
BUFFER_CELL = re.compile(r"__(buf|inv|clkbuf|clkinv|clkinvlp|bufbuf|bufinv|clkdlybuf4s\d+|dlygate4sd\d|"
                         r"dlymetal6s\ds)_\d+$")
NUMBERED = re.compile(r"^([a-z_]+?)(\d+)$")
SEQUENCED = {"rebuffer", "remap", "load_slew", "hold", "input", "output", "antbuf", "antload"}

# Each cause is a pattern on the root net of a buffer tree.
CAUSES = [
    ("a", "FIR delay line", r"u_channel\d\.u_fir\.line\[\d+\]$"),
    ("a", "FIR input registers", r"u_channel\d\.u_input\.pin_lg_[iq]\[\d+\]$"),
    ("b", "NLMS gradient", r"u_channel\d\.u_nlms\.gradient\[\d+\]$"),
    ("b", "NLMS shift amount", r"u_channel\d\.u_nlms\.amount\[\d+\]$"),
    ("c", "tap-set selects", r"u_channel\d\.u_nlms\.tap_set\[\d+\]$"),
    ("d", "FIR outputs to LG SRAMs", r"u_channel\d\.u_fir\.y\[\d+\]$"),
]
KEPT = "global placement"
EXCLUDED = {"synthesis", "spare cells", "clock tree", "hold repair", "SRAM input pins", "ports"}
BINS = ["< 0.5 ns", "0.5-1.5 ns", "> 1.5 ns", "untimed"]


class Fail(Exception):
    pass


def need(path):
    if not os.path.exists(path):
        raise Fail(f"missing {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# LIBERTY
def liberty_areas(paths):
    areas = {}
    for path in paths:
        with open(need(path)) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            match = re.search(r"\barea\s*:\s*([-+0-9.eE]+)\s*;", text[start:end])
            if not match:
                raise Fail(f"{path}: cell {cell} has no area")
            areas[cell] = float(match.group(1))
    if not areas:
        raise Fail("no cells in the Liberty files")
    return areas


# LAYOUT DATA
def read_instances(path):
    instances = {}
    with open(need(path)) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        try:
            columns = [head.index(key) for key in ("instance", "cell", "total_w", "x_um", "y_um",
                                                   "internal_w", "leakage_w")]
        except ValueError:
            raise Fail(f"{path}: unexpected header {head}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(head):
                raise Fail(f"{path}:{number}: unparsed line")
            name, cell, power, x, y, internal, leakage = (words[column] for column in columns)
            instances[name] = (cell, float(power), float(x), float(y), float(internal) + float(leakage))
    return instances


def read_nets(path):
    sinks = {}
    driven = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                raise Fail(f"{path}:{number}: unparsed line")
            net, driver, loads = words
            sinks[net] = loads.split() if loads else []
            if driver and not driver.startswith("port/"):
                driven[driver.rsplit("/", 1)[0]] = net
    return sinks, driven


def read_census(path):
    trees = {}
    roots = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "tree" and len(words) == 7:
                trees[plain(words[1])] = (words[2], plain(words[3]))
            elif words[0] == "root" and len(words) == 7:
                source = words[5].split()
                roots[plain(words[1])] = (int(words[2]), int(words[3]), float(words[4]),
                                          plain(source[0]) if source else "?", int(words[6]), words[5])
            elif words[0] not in ("stage", "cells"):
                raise Fail(f"{path}:{number}: unparsed line")
    if not trees:
        raise Fail(f"no buffer trees in {path}")
    return trees, roots


def census_source(path, flow):
    """A census must have read this build's database of its stage."""
    stage = os.path.basename(path)[:-len(".tsv")]
    with open(need(path[:-len(".tsv")] + ".log")) as handle:
        match = re.search(r"^read (\S+\.odb)", handle.read(), re.MULTILINE)
    if not match:
        raise Fail(f"{stage}.log names no database")
    expected = os.path.realpath(os.path.join(flow, "results", LAYOUT, stage + ".odb"))
    if os.path.realpath(match.group(1)) != expected:
        raise Fail(f"the {stage} census read {match.group(1)}, not {expected}")


def stage_counts(path):
    counts = Counter()
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "stage" and len(words) == 4:
                counts[words[2]] += int(words[3])
            elif words[0] == "cells" and len(words) == 3:
                counts["(all cells)"] = int(words[2])
            elif words[0] not in ("tree", "root"):
                raise Fail(f"{path}:{number}: unparsed line")
    if not counts:
        raise Fail(f"no stage census in {path}")
    return counts


# TIMING
def slack_table(args):
    table = os.path.join(args.out, "slack.tsv")
    layout = os.path.join(args.signoff, "layout/final.odb")
    spef = os.path.join(args.signoff, "parasitics/ss_100C_1v60.spef")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "buffer_slack.tcl")
    newest = max(os.path.getmtime(need(path)) for path in (layout, spef, script, args.sdc))
    if args.retime or not os.path.exists(table) or os.path.getmtime(table) < newest:
        libs = [os.path.join(args.kit, SS_LIB)] + [os.path.join(args.kit, lib) for lib in SRAM_LIBS]
        for lib in libs:
            need(lib)
        environment = dict(os.environ, LIBS=" ".join(libs), ODB=layout, SPEF=spef, SDC=args.sdc, OUT=table)
        log = os.path.join(args.out, "slack.log")
        with open(log, "w") as handle:
            done = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(args.threads),
                                   "-exit", script], env=environment, stdout=handle, stderr=subprocess.STDOUT)
        if done.returncode != 0:
            raise Fail(f"openroad stopped with {done.returncode}; see {log}")
    worst = {}
    with open(need(os.path.join(args.out, "slack.log"))) as handle:
        for line in handle:
            match = re.match(r"worst slack (max|min) (-?[0-9.]+)", line)
            if match:
                worst[match.group(1)] = float(match.group(2))
    if "max" not in worst:
        raise Fail("the slack log has no worst setup slack")
    slacks = {}
    with open(table) as handle:
        if handle.readline().split("\t")[:3] != ["instance", "cell", "slack_ns"]:
            raise Fail(f"{table}: unexpected header")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                raise Fail(f"{table}:{number}: unparsed line")
            slacks[words[0]] = None if words[2] == "untimed" else float(words[2])
    return slacks, worst


def slack_bin(slack):
    if slack is None:
        return "untimed"
    if slack < 0.5:
        return "< 0.5 ns"
    if slack <= 1.5:
        return "0.5-1.5 ns"
    return "> 1.5 ns"


# LOGS
def log_text(args, stage):
    with open(need(os.path.join(args.flow, "logs", LAYOUT, stage + ".log"))) as handle:
        return handle.read()


def log_number(text, pattern, stage):
    match = re.search(pattern, text)
    if not match:
        raise Fail(f"{stage}.log: no line like {pattern}")
    return float(match.group(1).replace(",", ""))


def session_report(args, stage):
    figures = {}
    with open(need(os.path.join(args.flow, "reports", LAYOUT, stage + ".txt"))) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                raise Fail(f"{stage}.txt:{number}: unparsed line")
            figures[words[0]] = words[1]
    return figures


# STAGE OF ORIGIN
def origins(names):
    """The stage that made each numbered cell. The flow numbers the cells it
    makes in one sequence across stages, so the first port buffer opens
    global placement, the first load_slew buffer placement's repair_design,
    the next rebuffer or remap cell the repair after the clock tree, and the
    two runs of hold numbers the two hold sessions."""
    numbers = defaultdict(list)
    for name in names:
        match = NUMBERED.match(name)
        if match and match.group(1) in SEQUENCED:
            numbers[match.group(1)].append(int(match.group(2)))
    for prefix in ("input", "output", "load_slew", "hold", "rebuffer"):
        if not numbers[prefix]:
            raise Fail(f"no {prefix} cells to date the stages by")
    placement = min(numbers["input"] + numbers["output"])
    resizing = min(numbers["load_slew"])
    clock = min(number for prefix in ("rebuffer", "remap") for number in numbers[prefix] if number > resizing)
    hold = sorted(numbers["hold"])
    gap = max(range(1, len(hold)), key=lambda index: hold[index] - hold[index - 1])
    bounds = [(placement, "floorplan repair"), (resizing, KEPT), (clock, "placement repair_design"),
              (hold[gap - 1] + 1, "repair after the clock tree"), (hold[gap], "global-route setup and power"),
              (hold[-1] + 1, "global-route hold"), (math.inf, "global-route check and routing")]
    return bounds, (hold[0], hold[gap - 1]), (hold[gap], hold[-1])


def origin_of(name, bounds):
    match = NUMBERED.match(name)
    if not match or match.group(1) not in SEQUENCED:
        return "synthesis" if re.match(r"^_\d+_$", name) else "other"
    number = int(match.group(2))
    for bound, label in bounds:
        if number < bound:
            return label
    return bounds[-1][1]


# TREES
def leaves(root, sinks, driven_by, buffers):
    """Sinks below a root net that are not buffers, as instance names."""
    found = []
    pending = [root]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for sink in sinks.get(net, []):
            inst = sink.rsplit("/", 1)[0]
            if inst in buffers and inst in driven_by:
                pending.append(driven_by[inst])
            else:
                found.append(inst)
    return found


def span(points):
    if len(points) < 2:
        return 0.0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# OUTPUT
def money(cells):
    return len(cells), sum(cell["area"] for cell in cells), sum(cell["power"] for cell in cells) * 1e3


# REMEDIES
SINK_BINS = [(1, 4), (5, 8), (9, 16), (17, 32), (33, 64), (65, 199)]
COMPACT_UM = 250
NOT_LOGIC = re.compile(r"__(fill|tap|decap|diode|conb|lpflow_)|__[a-z]*d[fl]")


def compact_trees(roots, clocks):
    """Mean cells on the nets of this layout whose sinks lie within 250 um, by
    sink count. The census lists only nets that carry a buffer, so the means
    lean high and the savings built on them low."""
    sizes = defaultdict(list)
    for root, (buffers, count, spread, _, ports, _) in roots.items():
        if root in clocks or root in ("scan_en", "test_mode") or ports or spread >= COMPACT_UM:
            continue
        for low, high in SINK_BINS:
            if low <= count <= high:
                sizes[(low, high)].append(buffers)
    if len(sizes) != len(SINK_BINS):
        raise Fail("too few compact trees to size a copied net by")
    return {key: statistics.mean(values) for key, values in sizes.items()}


def compact_cells(compact, count):
    for low, high in SINK_BINS:
        if count <= high:
            return compact[(low, high)]
    return compact[SINK_BINS[-1]]


def copied(names, members, per_copy, compact, roots, instances, areas):
    """Cells, area and W saved when each root register gets one copy per
    started per_copy sinks and every copy drives a compact net. A copy costs
    the register's area and its own internal and leakage power; the switching
    of the sinks stays."""
    registers = [instances[roots[root][3]] for root in names if roots[root][3] in instances]
    if len(registers) != len(names):
        raise Fail("a cause's source register is not in the layout")
    register_area = statistics.mean(areas[register[0]] for register in registers)
    register_power = statistics.mean(register[4] for register in registers)
    count_by_root = Counter(cell["root"] for cell in members)
    extra = 0
    left = 0.0
    for root in names:
        copies = max(1, math.ceil(roots[root][1] / per_copy))
        extra += copies - 1
        left += min(count_by_root[root], copies * compact_cells(compact, roots[root][1] / copies))
    count, area, power = money(members)
    saved = count - left
    return (saved * area / count - extra * register_area, saved * power / count / 1e3 - extra * register_power,
            extra, saved, register_area, register_power)


def remedies(groups, cells, instances, areas, sinks, driven_by, buffers, roots, by_root, clocks, args):
    """One estimate per cause, in um2 and pJ per cycle, and what it assumes."""
    found = {label.split(") ")[1]: (names, members) for label, names, members in groups}
    period = args.period
    compact = compact_trees(roots, clocks)
    estimates = []

    def copies(label, per_copy, change):
        names, members = found[label]
        area, power, extra, saved, register_area, register_power = copied(names, members, per_copy, compact,
                                                                          roots, instances, areas)
        estimates.append((label, area, power * 1e3 * period,
                          f"{change}: {extra} copies at {register_area:.1f} um2 and {register_power * 1e6:.1f} uW "
                          f"take {saved:.0f} of {len(members)} cells"))

    # FIR
    copies("FIR delay line", 32, "register copies at the source, one per 32 sinks")
    names, members = found["FIR input registers"]
    estimates.append(("FIR input registers", 0.0, 0.0,
                      f"none: the registers stand at the ADC pins, {statistics.median(roots[r][2] for r in names):.0f} "
                      "um from their sinks, and copies there keep the wire"))

    # NLMS
    # With the gradient as the Booth-coded operand, 21 bits need 11 digits in
    # place of the error word's 8: three more partial-product rows of 38 bits
    # in each of the eight product multipliers, and the error word takes the
    # multiplicand's fanout, 11/8 of the gradient's today.
    names, members = found["NLMS gradient"]
    gradient_count, gradient_area, gradient_power = money(members)
    error_roots = [root for root in sinks if re.match(r"u_channel\d\.u_nlms\.error\[\d+\]$", root)]
    error_cells = [cell for root in error_roots for cell in by_root.get(root, [])]
    error_count, error_area, error_power = money(error_cells)
    after = len(error_roots) * gradient_count / len(names) * 11 / 8 + len(names) * error_count / len(error_roots)
    scale = (gradient_count + error_count - after) / (gradient_count + error_count)
    row_bit = sum(areas[f"sky130_fd_sc_hd__{cell}"] for cell in ("a22oi_1", "xnor2_1", "fa_1"))
    rows_area = 3 * 38 * 8 * row_bit
    logic = [(areas[cell], power) for cell, power, *_ in instances.values()
             if cell.startswith("sky130_fd_sc_hd__") and not BUFFER_CELL.search(cell) and not NOT_LOGIC.search(cell)]
    density = sum(power for _, power in logic) / sum(area for area, _ in logic)
    estimates.append(("NLMS gradient, Booth swap", (gradient_area + error_area) * scale - rows_area,
                      ((gradient_power + error_power) * scale - rows_area * density * 1e3) * period,
                      f"swap Booth operands: gradient and error trees {gradient_count + error_count} to "
                      f"{after:.0f} cells, but 3 more rows x 38 bits x 8 multipliers at {row_bit:.1f} um2 a bit "
                      f"({rows_area:,.0f} um2, {rows_area * density * 1e3:.2f} mW at the design's gate density)"))
    copies("NLMS gradient", 32, "register copies instead, one per product multiplier")
    copies("NLMS shift amount", 16, "more copies of amount, one per 16 shifter inputs")

    # Tap-set selects switch only at a chirp swap, on the gated swap clock, so
    # their trees and any copies draw next to no power.
    copies("tap-set selects", 16, "duplicated selects, one per 16 multiplexers")

    # LG CHIRP BUFFERS
    # Repeaters go with the distance from the FIR outputs to the LG SRAMs. If
    # the LG and HG SRAM columns changed places, the HG write data would take
    # on the distance that y gives up.
    names, members = found["FIR outputs to LG SRAMs"]
    count, area, power = money(members)
    macros = {name: x for name, (cell, _, x, _, _) in instances.items() if cell.startswith("sky130_sram_2kbyte")}
    lg_x = statistics.mean(x for name, x in macros.items() if ".u_lg_buffer." in name)
    hg_x = statistics.mean(x for name, x in macros.items() if ".u_hg_buffer." in name)
    moved = lg_x - hg_x
    y_spread = statistics.mean(roots[root][2] for root in names)
    hg_roots = [root for root, facts in roots.items()
                if re.match(r"u_channel\d\.hg_line\[\d+\]$", root) and facts[2] >= 500
                and any(".u_hg_buffer." in end for end in leaves(root, sinks, driven_by, buffers))]
    if not hg_roots:
        raise Fail("no HG write-data trees found")
    hg_count, hg_area, hg_power = money([cell for root in hg_roots for cell in by_root.get(root, [])])
    hg_spread = statistics.mean(roots[root][2] for root in hg_roots)
    share_y = moved / y_spread
    share_hg = moved / hg_spread
    estimates.append(("FIR outputs, SRAM columns swapped", area * share_y - hg_area * share_hg,
                      (power * share_y - hg_power * share_hg) * period,
                      f"LG and HG SRAM columns change places, {moved:.0f} um: y loses {share_y:.0%} of its "
                      f"{count} cells ({y_spread:.0f} um), the HG write data gains {share_hg:.0%} on "
                      f"{hg_count} ({len(hg_roots)} nets, {hg_spread:.0f} um)"))
    estimates.append(("FIR outputs, LG SRAMs by the FIR", area * (1 - len(names) / count),
                      power * (1 - len(names) / count) * period,
                      "upper bound: LG SRAMs within 500 um of the FIR outputs, one buffer left a net"))

    # GLOBAL PLACEMENT
    # Only the kept cells over 1.5 ns go. Timing repair among them is firm;
    # fanout splits and long-wire repeaters may still carry slew or load.
    kept = [cell for cell in cells if cell["origin"] == KEPT and cell["name"].startswith("rebuffer")
            and cell["cause"] is None and cell["slack"] is not None and cell["slack"] > 1.5]
    firm = [cell for cell in kept if cell["class"] == "timing repair"]
    _, firm_area, firm_power = money(firm)
    _, all_area, all_power = money(kept)
    estimates.append((f"kept from {KEPT}, firm", firm_area, firm_power * period,
                      f"not keeping the repairs: {len(firm)} timing-repair cells over 1.5 ns outside (a) to (d)"))
    estimates.append((f"kept from {KEPT}, at most", all_area, all_power * period,
                      f"all {len(kept)} kept cells over 1.5 ns outside (a) to (d)"))
    return estimates, compact


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--census", default="build/analysis/buffers", help="stage census folder")
    parser.add_argument("--power", default="build/checks/power_r14", help="power check of the layout")
    parser.add_argument("--signoff", default="build/signoff/r14", help="sign-off folder of the layout")
    parser.add_argument("--flow", default=FLOW, help="the layout flow's logs and reports")
    parser.add_argument("--kit", default="/opt/pdk/sky130A/libs.ref", help="the kit's libs.ref")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", default="build/analysis/causes_r14", help="folder for the slack table")
    parser.add_argument("--period", type=float, default=8.0, help="core_clk period in ns")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--retime", action="store_true", help="time the layout again")
    parser.add_argument("--largest", type=int, default=4, help="trees named for each cause")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    areas = liberty_areas([os.path.join(args.kit, SS_LIB)] + [os.path.join(args.kit, lib) for lib in SRAM_LIBS])
    instances = read_instances(os.path.join(args.power, "instances.tsv"))
    sinks, driven_by = read_nets(os.path.join(args.power, "nets.tsv"))
    for stage in ("3_2_place_iop", "3_3_place_gp", "5_1_3_hold", "6_final"):
        census_source(os.path.join(args.census, stage + ".tsv"), args.flow)
    trees, roots = read_census(os.path.join(args.census, "6_final.tsv"))
    slacks, worst = slack_table(args)

    # CENSUS AGAINST LAYOUT
    layout_buffers = {name for name, (cell, *_) in instances.items() if BUFFER_CELL.search(cell)}
    for name, (master, _) in trees.items():
        if name not in instances:
            raise Fail(f"census buffer {name} is not in the power check's layout")
        if instances[name][0] != master:
            raise Fail(f"census buffer {name} is {master}, the layout has {instances[name][0]}")
    if set(slacks) != layout_buffers:
        raise Fail(f"the slack table has {len(slacks)} cells, the layout {len(layout_buffers)} buffers")
    missed = Counter()
    for name in layout_buffers - set(trees):
        match = NUMBERED.match(name)
        missed[(match.group(1) if match else name, instances[name][0].split("__")[-1])] += 1

    # CLASSES AND CAUSES
    clocks = {root for root, facts in roots.items()
              if root in ("core_clk", "ring_clk") or "sdlclkp" in facts[5] or "dlclkp" in facts[5]}
    bounds, _, last_hold = origins(instances)
    cause_patterns = [(key, label, re.compile(pattern)) for key, label, pattern in CAUSES]
    cells = []
    for name in sorted(layout_buffers):
        master, power, x, y, _ = instances[name]
        root = trees[name][1] if name in trees else None
        kind = next((label for pattern, label in NAMED if re.search(pattern, name)), None)
        if kind is None and root in clocks:
            kind = "clock tree"
        if kind is None:
            kind = tree_class(root, *roots[root][1:3], roots[root][4]) if root in roots else "timing repair"
        cause = next(((key, label) for key, label, pattern in cause_patterns
                      if root and pattern.match(root)), None)
        net = driven_by.get(name)
        loads = sinks.get(net, []) if net else []
        points = [(x, y)] + [instances[load.rsplit("/", 1)[0]][2:4] for load in loads
                             if load.rsplit("/", 1)[0] in instances]
        if master not in areas:
            raise Fail(f"{master} has no Liberty area")
        cells.append({"name": name, "master": master, "root": root, "class": kind, "cause": cause,
                      "origin": origin_of(name, bounds), "area": areas[master], "power": power,
                      "slack": slacks[name], "fanout": len(loads), "span": span(points)})
    by_root = defaultdict(list)
    for cell in cells:
        if cell["root"]:
            by_root[cell["root"]].append(cell)
    added = [cell for cell in cells if cell["class"] not in EXCLUDED]
    kept = [cell for cell in cells if cell["origin"] == KEPT and cell["name"].startswith("rebuffer")]

    print(f"release 1.4 layout: {len(layout_buffers)} buffers, inverters and delay cells; the census has "
          f"{len(trees)}, its pattern misses the delay cells:")
    print("  " + ", ".join(f"{prefix} {cell} {count}" for (prefix, cell), count in sorted(missed.items())))
    print(f"ss_100C_1v60 setup, propagated clocks, sign-off SPEF: worst slack {worst['max']:+.3f} ns, "
          f"hold at ss {worst.get('min', float('nan')):+.3f} ns")
    print("stage of origin by cell number: " + ", ".join(f"{label} < {bound}" for bound, label in bounds[:-1]))
    print()

    # 1. CAUSES
    print("1. BUFFERS AND INVERTERS BY CAUSE (area from Liberty, power at the 8 ns workload)")
    print(f"{'cause':34s} {'nets':>5s} {'sinks':>6s} {'med':>4s} {'spread um':>13s} "
          f"{'cells':>6s} {'um2':>8s} {'mW':>7s} {'kept':>5s}")
    groups = []
    for key, label, pattern in cause_patterns:
        names = sorted(root for root in roots if pattern.match(root) and by_root.get(root))
        groups.append((f"({key}) {label}", names, [cell for root in names for cell in by_root[root]]))
    kept_roots = sorted({cell["root"] for cell in kept if cell["root"]})
    kept_names = {cell["name"] for cell in kept}
    groups.append((f"(e) kept from {KEPT}", kept_roots, kept))
    datapath = [cell for cell in kept if cell["class"] not in ("scan enable and test mode", "distribution nets")]
    groups.append(("(e) less scan enable and resets", sorted({cell["root"] for cell in datapath if cell["root"]}),
                   datapath))
    for label, names, members in groups:
        if not names:
            raise Fail(f"no trees for {label}")
        counts = [roots[root][1] for root in names]
        spreads = [roots[root][2] for root in names]
        count, area, power = money(members)
        share = sum(1 for cell in members if cell["name"] in kept_names)
        print(f"{label[:34]:34s} {len(names):5d} {sum(counts):6d} {statistics.median(counts):4.0f} "
              f"{statistics.median(spreads):6.0f}/{max(spreads):6.0f} {count:6d} {area:8.0f} {power:7.2f} "
              f"{share:5d}")
    print("  med: median sinks per net; spread: median/largest sink spread of the nets; cells: every buffer and")
    print("  inverter on the trees, synthesis's own included; kept: cells made by timing-driven global placement")
    print("  (e) less scan enable and resets: without the scan enable, test mode and distribution-net trees")
    print()
    for label, names, members in groups:
        print(f"{label}: largest trees (cells, sinks, spread um, um2, mW)")
        weight = Counter(cell["root"] for cell in members)
        for root, number in weight.most_common(args.largest):
            own = [cell for cell in members if cell["root"] == root]
            _, area, power = money(own)
            print(f"  {number:4d} {roots[root][1]:5d} {roots[root][2]:7.0f} {area:7.0f} {power:6.3f}  {root}")
    gpl_area = log_number(log_text(args, "3_3_place_gp"), messages.PLACEMENT_DELTA_AREA,
                          "3_3_place_gp")
    before = stage_counts(os.path.join(args.census, "3_2_place_iop.tsv"))["rebuffer"]
    after = stage_counts(os.path.join(args.census, "3_3_place_gp.tsv"))["rebuffer"]
    _, kept_area, kept_power = money(kept)
    print(f"(e) timing-driven global placement made {after - before} rebuffer cells and {gpl_area:,.0f} um2 "
          f"({messages.PLACEMENT_DELTA_TAG}, sizing included); the layout keeps {len(kept)} of them, {kept_area:,.0f} um2, "
          f"{kept_power:.2f} mW, on {len(kept_roots)} nets")
    print()

    # 2. SLACK
    print(f"2. SETUP SLACK THROUGH THE {len(added)} CELLS THE LAYOUT FLOW ADDED "
          "(not clock tree, hold, SRAM input pins or ports)")
    print("   each column: cells / um2 / mW")
    header = f"{'':30s}" + "".join(f"{name:>26s}" for name in BINS)

    def slack_rows(title, key):
        print(title)
        print(header)
        parts = defaultdict(lambda: defaultdict(list))
        for cell in added:
            parts[key(cell)][slack_bin(cell["slack"])].append(cell)
        for label in sorted(parts, key=lambda label: -sum(len(group) for group in parts[label].values())):
            text = f"{label[:30]:30s}"
            for name in BINS:
                count, area, power = money(parts[label][name])
                text += f"{count:8d} {area:8.0f} {power:7.2f} "
            print(text)
        text = f"{'all':30s}"
        for name in BINS:
            count, area, power = money([cell for cell in added if slack_bin(cell["slack"]) == name])
            text += f"{count:8d} {area:8.0f} {power:7.2f} "
        print(text)
        print()

    slack_rows("by class", lambda cell: cell["class"])
    slack_rows("by cause", lambda cell: f"({cell['cause'][0]}) {cell['cause'][1]}" if cell["cause"] else "other roots")
    slack_rows("by stage of origin", lambda cell: cell["origin"])

    ample = [cell for cell in added if cell["slack"] is not None and cell["slack"] > 1.5]
    print(f"over 1.5 ns: {len(ample)} cells by fanout (columns) and span of the net they drive (rows), "
          "cells / um2")
    fanouts = [(1, 1), (2, 4), (5, 15), (16, 10 ** 6)]
    spans = [(0, 100), (100, 300), (300, 500), (500, 10 ** 6)]
    print(f"{'span um':14s}" + "".join(f"{f'{low}-{high}' if high < 10 ** 6 else f'{low}+':>16s}"
                                        for low, high in fanouts))
    for low, high in spans:
        text = f"{f'{low}-{high}' if high < 10 ** 6 else f'{low}+':14s}"
        for first, last in fanouts:
            group = [cell for cell in ample if low <= cell["span"] < high and first <= cell["fanout"] <= last]
            count, area, _ = money(group)
            text += f"{count:7d} {area:8.0f}"
        print(text)
    print(f"median fanout {statistics.median(cell['fanout'] for cell in ample):.0f}, "
          f"median span {statistics.median(cell['span'] for cell in ample):.0f} um")
    print()

    # 3. GLOBAL ROUTE
    print("3. GLOBAL ROUTE: HOLD SESSION (fast corner) AND CHECK SESSION (slow corner)")
    print(f"{'session':12s} {'corner':6s} {'setup before':>12s} {'after':>7s} {'hold before':>12s} "
          f"{'after':>7s} {'cells':>6s}")
    reports = {stage: session_report(args, stage) for stage in ("5_1_2_setup", "5_1_2_power", "5_1_3_hold",
                                                                  "5_1_4_check", "5_1_5_report")}
    for stage, figures in reports.items():
        try:
            print(f"{stage:12s} {figures['corner']:6s} {float(figures['before_setup_wns_ns']):12.3f} "
                  f"{float(figures['after_setup_wns_ns']):7.3f} {float(figures['before_hold_wns_ns']):12.3f} "
                  f"{float(figures['after_hold_wns_ns']):7.3f} {int(figures['cells_added']):6d}")
        except KeyError as missing:
            raise Fail(f"{stage}.txt has no {missing}")
    with open(need(os.path.join(args.signoff, "report.json"))) as handle:
        signed = json.load(handle)["figures"]
    print(f"sign-off of the layout: setup {signed['setup_slack_func_ss_100C_1v60_ns']:+.3f} ns at ss_100C_1v60, "
          f"hold {signed['hold_slack_func_ff_n40C_1v95_ns']:+.3f} ns at ff_n40C_1v95")
    setup_before = float(reports["5_1_2_power"]["after_setup_wns_ns"])
    setup_between = float(reports["5_1_4_check"]["before_setup_wns_ns"])
    setup_after = float(reports["5_1_4_check"]["after_setup_wns_ns"])
    hold_before = float(reports["5_1_3_hold"]["before_hold_wns_ns"])
    hold_between = float(reports["5_1_3_hold"]["after_hold_wns_ns"])
    hold_after = float(reports["5_1_5_report"]["after_hold_wns_ns"])
    print(f"slow setup {setup_before:+.3f} -> hold session -> {setup_between:+.3f} -> check session -> "
          f"{setup_after:+.3f} ns; fast hold {hold_before:+.3f} -> {hold_between:+.3f} -> {hold_after:+.3f} ns")
    hold_log = log_text(args, "5_1_3_hold")
    check_log = log_text(args, "5_1_4_check")
    power_log = log_text(args, "5_1_2_power")
    area_pattern = messages.MOVABLE_AREA
    area_power = log_number(power_log, area_pattern, "5_1_2_power")
    area_hold = log_number(hold_log, area_pattern, "5_1_3_hold")
    area_check = log_number(check_log, area_pattern, "5_1_4_check")
    hold_cells = [name for name in instances if (match := NUMBERED.match(name)) and match.group(1) == "hold"
                  and last_hold[0] <= int(match.group(2)) <= last_hold[1]]
    inserted_hold = log_number(hold_log, messages.HOLD_INSERTED, "5_1_3_hold")
    hold_area = sum(areas[instances[name][0]] for name in hold_cells)
    hold_power = sum(instances[name][1] for name in hold_cells) * 1e3
    masters = Counter(instances[name][0].split("__")[-1] for name in hold_cells)
    print(f"hold session: inserted {inserted_hold:.0f} cells ({messages.HOLD_INSERTED_TAG}), {len(hold_cells)} in the layout "
          f"({', '.join(f'{cell} {count}' for cell, count in masters.most_common())}), {hold_area:.0f} um2, "
          f"{hold_power:.3f} mW, {hold_power * args.period:.2f} pJ per cycle; movable area "
          f"{area_hold - area_power:+.0f} um2 with its sizing")
    removed = log_number(check_log, messages.BUFFERS_REMOVED, "5_1_4_check")
    inserted = sum(int(count) for count in re.findall(messages.BUFFERS_INSERTED, check_log))
    rebuilt = log_number(check_log, messages.CONES_REBUILT, "5_1_4_check")
    late = [cell for cell in cells if cell["origin"] == "global-route check and routing"
            and cell["name"].rstrip("0123456789") in ("rebuffer", "remap", "load_slew")]
    late_logic = [name for name in instances if (match := NUMBERED.match(name)) and match.group(1) == "remap"
                  and int(match.group(2)) > last_hold[1] and not BUFFER_CELL.search(instances[name][0])]
    count, late_area, late_power = money(late)
    print(f"check session: removed {removed:.0f} buffers, inserted {inserted}, rebuilt {rebuilt:.0f} cones; "
          f"movable area {area_check - area_hold:+.0f} um2 with sizing and rebuilt logic")
    print(f"  its buffers and inverters in the layout: {count}, {late_area:.0f} um2, {late_power:.2f} mW; "
          f"rebuilt gates: {len(late_logic)}, {sum(areas[instances[n][0]] for n in late_logic):.0f} um2, "
          f"{sum(instances[n][1] for n in late_logic) * 1e3:.2f} mW")
    census_hold = stage_counts(os.path.join(args.census, "5_1_3_hold.tsv"))
    census_final = stage_counts(os.path.join(args.census, "6_final.tsv"))
    changes = {key: census_final[key] - census_hold[key] for key in set(census_hold) | set(census_final)
               if census_final[key] != census_hold[key] and not key.startswith(("clk", "sram_clock"))}
    print("  census, 5_1_3_hold to 6_final: " + ", ".join(f"{key} {value:+d}" for key, value in
                                                          sorted(changes.items(), key=lambda item: item[1])))
    made = Counter(cell["name"].rstrip("0123456789") for cell in late)
    gone = {prefix: made[prefix] - changes.get(prefix, 0) for prefix in ("rebuffer", "load_slew")}
    kept_mean = statistics.mean(cell["area"] for cell in cells if cell["name"].startswith("rebuffer")
                                and cell["origin"] != "global-route check and routing")
    print(f"  removed by name prefix (made minus net change): rebuffer {gone['rebuffer']}, load_slew "
          f"{gone['load_slew']}; at the {kept_mean:.2f} um2 mean of the older rebuffer cells, {removed:.0f} to "
          f"{sum(gone.values())} cells are {removed * kept_mean:,.0f} to {sum(gone.values()) * kept_mean:,.0f} um2 "
          "(gone from the layout, so no power)")
    print()

    # 4. REMEDIES
    print(f"4. REMEDIES AND ESTIMATED SAVINGS (pJ per cycle = mW x {args.period:g} ns)")
    print(f"{'cause':36s} {'um2':>8s} {'pJ':>7s}  change")
    estimates, compact = remedies(groups, cells, instances, areas, sinks, driven_by, layout_buffers, roots,
                                  by_root, clocks, args)
    for label, area, energy, change in estimates:
        print(f"{label[:36]:36s} {area:8.0f} {energy:7.2f}  {change}")
    print("copied nets are sized as this layout's compact nets (under 250 um), mean cells by sinks: "
          + ", ".join(f"{low}-{high} {compact[(low, high)]:.1f}" for low, high in SINK_BINS))
    print()
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fail as failure:
        print(f"FAIL: {failure}")
        sys.exit(1)
