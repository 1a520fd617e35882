#!/usr/bin/env python3
"""Hold a placed or routed DEF of pasig_rxc or a derivative to its floorplan and scan targets."""

import argparse
import collections
import math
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

# TARGETS
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.04
PLACED_UTILIZATION_MAX = 0.70
ASPECT = 1.6
ASPECT_TOLERANCE = 0.03
DENSITY_BIN = 100.0
# The full product's placed layout peaks at 59% in a 100 um window, under the
# north tap-store macro, with 99% of its windows under 52%, while a region at
# 86% is too crowded. 75% leaves the full product 16 points and fails such a
# region; it is also one and a half times the placer's target density of 0.50.
DENSITY_MAX = 0.75
# Judge only windows at least half free. Registers in rows along a macro's
# halo read as up to 80% in a window that the macro mostly covers, although
# the open band lies beside them.
DENSITY_MIN_FREE = 0.5
HALO = 10.0
GCELL = 6.9
# The flow puts a macro of a below or above rule at the nearest fit of its top
# edge to the routing grid, which is at most half a routing cell from the gap.
GAP_TOLERANCE = 3.5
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
    sizes, outputs, blocks = {}, collections.defaultdict(set), set()
    for path in paths:
        text = pathlib.Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                blocks.add(name)
            for pin in re.finditer(r"PIN (\S+)(.*?)END\s+\1", body, re.S):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs[name].add(pin.group(1))
    return sizes, outputs, blocks


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    units = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / units for value in die.groups()]

    rows, steps = [], set()
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, _ = row.groups()
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count_x) * int(step_x)) / units))
        steps.add(int(step_x) / units)
    design["rows"] = rows
    design["site"] = min(steps) if steps else None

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
            "written": match.group(1),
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


ASSIGNMENT = re.compile(r"(?:(?:export|override)\s+)*(\w+)\s*([?:+]?=)\s*(.*)$")
INCLUDE = re.compile(r"(-?include|sinclude)\s+(.+)$")


def find_include(name, including):
    candidates = [pathlib.Path(name)]
    if not candidates[0].is_absolute():
        candidates += [folder / name for folder in including.resolve().parents]
    return next((candidate for candidate in candidates if candidate.is_file()), None)


def read_config(path, settings=None, problems=None, depth=0):
    """Read make assignments in order, following include lines; returns the settings and what could not be read."""
    settings = {} if settings is None else settings
    problems = [] if problems is None else problems
    path = pathlib.Path(path)
    if depth > 8 or not path.is_file():
        problems.append(f"{path} cannot be read" + (" (includes nested too deep)" if depth > 8 else ""))
        return settings, problems
    pending = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = re.sub(r"(?<!\\)#.*", "", pending + line).strip()
        pending = ""
        if not line:
            continue
        assignment = ASSIGNMENT.match(line)
        include = INCLUDE.match(line)
        if assignment:
            name, operator, value = assignment.groups()
            if operator == "+=" and name in settings:
                settings[name] = f"{settings[name]} {value}".strip()
            elif operator != "?=" or name not in settings:
                settings[name] = value
        elif include:
            for name in include.group(2).split():
                target = None if "$" in name else find_include(name, path)
                if target is not None:
                    read_config(target, settings, problems, depth + 1)
                elif include.group(1) == "include":
                    problems.append(f"{path}:{number}: include {name} not found")
        elif not re.fullmatch(r"(?:export|unexport)(?:\s+\w+)*", line):
            problems.append(f"{path}:{number}: {line}")
    return settings, problems


def setting(settings, name, depth=0):
    """A setting with its plain $(NAME) references expanded; None where it is unset or needs a make function."""
    value = settings.get(name)
    if value is None or depth > 8:
        return None

    def expand(match):
        inner = setting(settings, match.group(1), depth + 1)
        if inner is None:
            raise LookupError(match.group(1))
        return inner

    try:
        value = re.sub(r"\$[({](\w+)[)}]", expand, value)
    except LookupError:
        return None
    return None if "$" in value else value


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


def check_outline(design, sizes, blocks, netlist, result):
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
                     for c in design["components"].values() if c["master"] in blocks)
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


# MACRO TABLE
# One line a macro: key, instance pattern, x rule, y rule, orientation, in
# Tcl list syntax as the flow reads it. Patterns are matched as Python
# regular expressions against the name as the DEF writes it.
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
X_RULES = {"east": 1, "west_of": 2}
Y_RULES = {"top": 0, "bottom": 0, "below": 2, "above": 2}


def tcl_words(text):
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth, start = 0, index
            while index < len(text):
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth or (index + 1 < len(text) and not text[index + 1].isspace()):
                raise ValueError("unbalanced braces")
            words.append(text[start + 1:index])
            index += 1
        else:
            word = re.match(r"\S+", text[index:]).group(0)
            if re.search(r'[\\$\[\]{}"]', word):
                raise ValueError(f"{word} needs substitution")
            words.append(word)
            index += len(word)
    return words


def read_rule(text, arities):
    words = tcl_words(text)
    if not words or words[0] not in arities or len(words) != arities[words[0]] + 1:
        raise ValueError(f"rule {{{text}}} is not one of {', '.join(arities)}")
    if len(words) > 1:
        float(words[-1])
    return words


def read_table(path):
    entries, problems = {}, []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        try:
            fields = tcl_words(line)
            if len(fields) != 5:
                raise ValueError(f"{len(fields)} fields, not 5")
            key, pattern, x_rule, y_rule, orient = fields
            if key in entries:
                raise ValueError(f"key {key} given twice")
            if orient not in ORIENTS:
                raise ValueError(f"orientation {orient}")
            entries[key] = {"line": number, "pattern": re.compile(pattern),
                            "x": read_rule(x_rule, X_RULES), "y": read_rule(y_rule, Y_RULES), "orient": orient}
        except (ValueError, re.error) as error:
            problems.append(f"line {number}: {error}")

    for key in entries:
        for axis in ("x", "y"):
            chain, rule = [key], entries[key][axis]
            while len(rule) == 3:
                if rule[1] not in entries:
                    problems.append(f"{chain[-1]} refers to {rule[1]}, which has no line")
                    break
                if rule[1] in chain:
                    problems.append(f"the {axis} rules of {key} run in a loop: {' from '.join(chain + [rule[1]])}")
                    break
                chain.append(rule[1])
                rule = entries[rule[1]][axis]
    return entries, list(dict.fromkeys(problems))


def load_table(path, result):
    if not path or not pathlib.Path(path).is_file():
        result.check(False, f"macro table: {f'{path} cannot be read' if path else 'none given'}")
        return None
    table, problems = read_table(path)
    for problem in problems:
        result.check(False, f"macro table {path}: {problem}")
    result.check(bool(table) and not problems, f"macro table {path}: {len(table)} lines, {len(problems)} unreadable")
    return table if table and not problems else None


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def union_area(boxes, clip):
    parts = [(max(x0, clip[0]), max(y0, clip[1]), min(x1, clip[2]), min(y1, clip[3])) for x0, y0, x1, y1 in boxes]
    parts = [part for part in parts if part[0] < part[2] and part[1] < part[3]]
    edges = sorted({x for part in parts for x in (part[0], part[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((part[1], part[3]) for part in parts if part[0] <= left and part[2] >= right)
        covered, reach = 0.0, -math.inf
        for low, high in spans:
            covered += max(0.0, high - max(low, reach))
            reach = max(reach, high)
        area += covered * (right - left)
    return area


def check_density(design, sizes, blocks, core, result):
    """Standard-cell area over the area left free of macros and halos, in square windows at half a window's step."""
    if core is None:
        result.check(False, "local density: no core")
        return
    keep_outs, unknown, unplaced = [], set(), 0
    for component in design["components"].values():
        if component["master"] in blocks and component["x"] is not None:
            x0, y0, x1, y1 = footprint(component, sizes)
            left, bottom, right, top = component["halo"] or (HALO,) * 4
            keep_outs.append((x0 - left, y0 - bottom, x1 + right, y1 + top))

    step = DENSITY_BIN / 2
    columns = math.ceil((core[2] - core[0]) / step - 1e-9)
    rows = math.ceil((core[3] - core[1]) / step - 1e-9)
    cells = [[0.0] * rows for _ in range(columns)]
    for component in design["components"].values():
        master = component["master"]
        if master in blocks or SKIPPED_CELLS.search(master):
            continue
        if component["x"] is None:
            unplaced += 1
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        x0, y0, x1, y1 = footprint(component, sizes)
        first_column = max(0, int((x0 - core[0]) // step))
        first_row = max(0, int((y0 - core[1]) // step))
        for i in range(first_column, min(columns - 1, int((x1 - core[0]) // step)) + 1):
            left = core[0] + i * step
            width = min(x1, left + step) - max(x0, left)
            for j in range(first_row, min(rows - 1, int((y1 - core[1]) // step)) + 1):
                bottom = core[1] + j * step
                cells[i][j] += max(0.0, width) * max(0.0, min(y1, bottom + step) - max(y0, bottom))

    # windows of two by two steps, so that a crowded region is not split between bins
    judged, skipped = [], 0
    for i in range(max(1, columns - 1)):
        for j in range(max(1, rows - 1)):
            box = (core[0] + i * step, core[1] + j * step,
                   min(core[2], core[0] + i * step + DENSITY_BIN), min(core[3], core[1] + j * step + DENSITY_BIN))
            free = (box[2] - box[0]) * (box[3] - box[1]) - union_area(keep_outs, box)
            area = sum(cells[a][b] for a in (i, i + 1) if a < columns for b in (j, j + 1) if b < rows)
            if free < DENSITY_MIN_FREE * DENSITY_BIN ** 2:
                skipped += 1
            else:
                judged.append((area / free, box))
    if not judged or unknown or unplaced:
        result.check(False, f"local density: {len(judged)} windows judged, {unplaced} cells unplaced, "
                     f"no size for {sorted(unknown)[:3]}")
        return

    judged.sort(key=lambda item: -item[0])
    peak, box = judged[0]
    mean = sum(share for share, _ in judged) / len(judged)
    percentile = judged[len(judged) // 100][0]
    crowded = [f"{share:.0%} at ({bin_box[0]:.0f}, {bin_box[1]:.0f})" for share, bin_box in judged[1:4]
               if share > DENSITY_MAX]
    result.check(peak <= DENSITY_MAX,
                 f"local density {peak:.1%} at most, in the {DENSITY_BIN:g} um window x {box[0]:.0f} to {box[2]:.0f}, "
                 f"y {box[1]:.0f} to {box[3]:.0f} um (at most {DENSITY_MAX:.0%}); 99th percentile {percentile:.1%}, "
                 f"mean {mean:.1%} over {len(judged)} windows at a {step:g} um step, "
                 f"{skipped} less than {DENSITY_MIN_FREE:.0%} free left out"
                 + (f"; also {', '.join(crowded)}" if crowded else ""))


def edge_offset(y, origin):
    return (y - origin) % GCELL


def check_sram(name, component, box, core, die_y0, result):
    x0, y0, x1, y1 = box
    on_grid = all(abs(value * 200 - round(value * 200)) < 1e-6 for value in (x0, y0))
    inside = x0 >= core[0] - 1e-6 and y0 >= core[1] - 1e-6 and x1 <= core[2] + 1e-6 and y1 <= core[3] + 1e-6
    result.check(component["status"] == "FIXED" and on_grid and inside,
                 f"{name}: fixed, on the manufacturing grid and inside the core")
    halo = component["halo"]
    result.check(halo is not None and min(halo) >= HALO - 1e-6, f"{name}: halo {halo} (at least {HALO} um)")
    offset = edge_offset(y1, die_y0)
    result.check(TOP_EDGE_WINDOW[0] - 1e-6 <= offset <= TOP_EDGE_WINDOW[1] + 1e-6,
                 f"{name}: top edge {offset:.2f} um above a {GCELL} um routing cell boundary "
                 f"({TOP_EDGE_WINDOW[0]} to {TOP_EDGE_WINDOW[1]})")


def check_rules(key, entry, boxes, core, site, orient, result):
    x0, y0, x1, y1 = boxes[key]
    wants = ORIENTS[entry["orient"]]
    result.check(orient == wants, f"{key}: orientation {orient} (table {entry['orient']}, which the DEF writes {wants})")

    # x: the flow snaps down to the site grid
    rule = entry["x"]
    if rule[0] == "east":
        gap, where = core[2] - x1, "inside the core's east edge"
    else:
        gap, where = boxes[rule[1]][0] - x1, f"west of {rule[1]}"
    want = float(rule[-1])
    result.check(want - 1e-3 <= gap <= want + site + 1e-3,
                 f"{key}: {gap:.2f} um {where} ({want:g} to {want + site:g}, one site)")

    # y: the flow steps to the routing grid
    rule = entry["y"]
    if rule[0] in ("top", "bottom"):
        gap = core[3] - y1 if rule[0] == "top" else y0 - core[1]
        result.check(-1e-3 <= gap <= GCELL + 1e-3,
                     f"{key}: {gap:.2f} um from the core's {'north' if rule[0] == 'top' else 'south'} edge "
                     f"(0 to {GCELL}, one routing cell)")
    else:
        other = boxes[rule[1]]
        gap = other[1] - y1 if rule[0] == "below" else y0 - other[3]
        want = float(rule[2])
        result.check(abs(gap - want) <= GAP_TOLERANCE,
                     f"{key}: {gap:.2f} um {rule[0]} {rule[1]} ({want:g} +- {GAP_TOLERANCE})")


def check_macros(design, sizes, blocks, core, table_path, settings, result):
    srams = {name: c for name, c in design["components"].items() if c["master"] in blocks}
    masters = sorted({c["master"] for c in srams.values()})
    allowed = (setting(settings, "SRAMS") or "").split()
    result.check(bool(srams) and set(masters) <= set(allowed),
                 f"macros: {len(srams)} SRAMs of {', '.join(masters) or 'no master'} "
                 f"(the flow's SRAMS: {', '.join(allowed) or 'unset'})")
    if core is None:
        result.check(False, "macros: no core to hold them to")
        return

    die_y0 = design["die"][1]
    boxes = {}
    for name, component in sorted(srams.items()):
        if component["x"] is None:
            result.check(False, f"{name}: not placed")
            continue
        boxes[name] = footprint(component, sizes)
        check_sram(name, component, boxes[name], core, die_y0, result)
    placed = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(placed) for b in placed[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    result.check(not overlaps, f"macros: {len(overlaps)} pairs overlap" + (f" ({overlaps[0]})" if overlaps else ""))

    # table
    table = load_table(table_path, result)
    if table is not None:
        keyed = {}
        for key, entry in table.items():
            found = [name for name in srams if entry["pattern"].search(srams[name]["written"])]
            result.check(len(found) == 1, f"{key}: SRAMs that match, {len(found)} ({', '.join(found) or 'none'})")
            if len(found) == 1:
                keyed[key] = found[0]
        for name in sorted(srams):
            keys = [key for key, entry in table.items() if entry["pattern"].search(srams[name]["written"])]
            result.check(len(keys) == 1, f"{name}: table lines that match, {len(keys)} ({', '.join(keys) or 'none'})")
        key_boxes = {key: boxes[name] for key, name in keyed.items() if name in boxes}
        for key, entry in table.items():
            needs = [rule[1] for rule in (entry["x"], entry["y"]) if len(rule) == 3]
            if key in key_boxes and all(other in key_boxes for other in needs):
                check_rules(key, entry, key_boxes, core, design["site"], srams[keyed[key]]["orient"], result)
            else:
                result.check(False, f"{key}: rules not checked, it or a macro it refers to has no placed SRAM")

    # keep-outs
    intruders = 0
    for name, component in design["components"].items():
        if component["x"] is None or component["master"] in blocks or component["master"] not in sizes:
            continue
        cell_w, cell_h = sizes[component["master"]]
        for x0, y0, x1, y1 in boxes.values():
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
    low = setting(settings, "MIN_ROUTING_LAYER") if "MIN_ROUTING_LAYER" in settings else "met1"
    high = setting(settings, "MAX_ROUTING_LAYER")
    result.check(low == "met1" and high == "met4",
                 f"routing layers in the flow settings: {low or 'unreadable'} to {high or 'unset'} (met1 to met4)")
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
    parser.add_argument("--config", help="the product's flow settings, for its routing layers and SRAMs")
    parser.add_argument("--macros", help="the product's macro table")
    parser.add_argument("--no-scan", action="store_true", help="a DEF from before scan stitching")
    args = parser.parse_args()

    sizes, outputs, blocks = read_lefs(LEFS)
    design = read_def(args.def_file)
    result = Result()
    settings, problems = read_config(args.config) if args.config else ({}, ["no configuration given"])
    for problem in problems:
        result.check(False, f"flow settings: {problem}")
    core = check_outline(design, sizes, blocks, args.netlist, result)
    check_density(design, sizes, blocks, core, result)
    check_macros(design, sizes, blocks, core, args.macros, settings, result)
    check_pins(design, result)
    check_layers(design, settings, result)
    if args.no_scan:
        result.check(False, "scan: not checked on this DEF")
    else:
        check_scan(design, outputs, result)
    print(f"{result.passes} passed, {result.failures} failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
