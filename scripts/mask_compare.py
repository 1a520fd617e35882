#!/usr/bin/env python3
import argparse
import collections
import json
import os
import pathlib
import re
import resource
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DEFAULT_LYP = pathlib.Path(PDK_ROOT) / "sky130A" / "libs.tech" / "klayout" / "tech" / "sky130A.lyp"
MAX_THREADS = 8

# BASE LAYERS
# GDS layer numbers of li1 and of every layer under it in the sky130 stack. A metal-only
# revision must leave all of them alone. Layer 67 is li1 apart from the mcon datatypes, and
# layer 74 is rdl apart from vhvi (74/21).
BASE_NUMBERS = {
    11,   # ldntm
    18,   # hvtr
    22,   # cfom mask add and drop
    33,   # cp1m mask add and drop
    44,   # pwelliso
    64,   # nwell, pwell, dnwell
    65,   # diff, tap
    66,   # poly, licon1
    67,   # li1
    75,   # hvi
    78,   # hvtp
    80,   # tunm
    81,   # areaid markers
    86,   # rpm
    92,   # ncm
    93,   # nsdm
    94,   # psdm
    95,   # npc
    96,   # cncm
    122,  # pwell pin
    125,  # lvtn
}
BASE_EXTRA = {(74, 21)}
MCON_DATATYPES = {41, 44, 48, 58, 60}

# METAL LAYERS
# mcon and everything above it: met1 to met5, their vias, rdl and pad.
METAL_NUMBERS = {68, 69, 70, 71, 72, 74, 76, 89}


class CompareError(Exception):
    pass


def layer_group(number, datatype):
    if (number, datatype) in BASE_EXTRA:
        return "base"
    if number == 67 and datatype in MCON_DATATYPES:
        return "metal"
    if number in BASE_NUMBERS:
        return "base"
    if number in METAL_NUMBERS:
        return "metal"
    return "other"


def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for properties in tree.getroot().iter("properties"):
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        name = (properties.findtext("name") or "").strip()
        if not match or not name:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        names.setdefault(key, re.sub(r"\s*-\s*\d+/\d+\s*$", "", name))
    if not names:
        raise CompareError(f"no layer names found in {path}")
    return names


def held_layers(arguments, names):
    """Every (layer, datatype) that a --held entry selects."""
    held = set()
    for entry in arguments:
        for word in entry.split(","):
            word = word.strip()
            if not word:
                continue
            match = re.fullmatch(r"(\d+)/(\d+)", word)
            if match:
                held.add((int(match.group(1)), int(match.group(2))))
                continue
            selected = {key for key, name in names.items()
                        if name == word or name.split(".")[0] == word}
            if not selected:
                raise CompareError(f"--held {word}: no such layer in the layer properties")
            held |= selected
    return held


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path}: no cell {top_name}")
    return layout, top


# INSTANCES

def instance_key(instance):
    """Cell name and placement in database units, the same for equal instances of two files."""
    trans = instance.cplx_trans
    array = None
    if instance.is_regular_array():
        array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    return (instance.cell.name, round(trans.angle, 6), trans.is_mirror(), round(trans.mag, 9),
            trans.disp.x, trans.disp.y, array)


def key_transforms(key):
    """Transformation of every element of an instance key."""
    name, angle, mirror, mag, x, y, array = key
    base = db.ICplxTrans(mag, angle, mirror, x, y)
    if array is None:
        return [base]
    ax, ay, bx, by, na, nb = array
    return [db.ICplxTrans(db.Vector(ax * i + bx * j, ay * i + by * j)) * base
            for i in range(na) for j in range(nb)]


def key_text(key, dbu):
    name, angle, mirror, mag, x, y, array = key
    orientation = ("m" if mirror else "r") + "%g" % angle
    text = f"{name} {orientation} at ({x * dbu:.3f}, {y * dbu:.3f})"
    if mag != 1:
        text += f" mag {mag:g}"
    if array is not None:
        text += " array %dx%d" % (array[4], array[5])
    return text


def child_keys(cell):
    return collections.Counter(instance_key(instance) for instance in cell.each_inst())


def cells_with_devices(layout):
    """Names of cells whose own shapes or subcells hold geometry on a base layer under li1.

    The li1-to-met1 via holds li1 and mcon alone. Its instances may move in a metal
    revision, and the li1 mask is held by the layer compare."""
    base_indexes = [index for index in layout.layer_indexes()
                    if layer_group(layout.get_info(index).layer, layout.get_info(index).datatype) == "base"
                    and layout.get_info(index).layer != 67]
    names = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(index).is_empty() for index in base_indexes) or \
                any(layout.cell(child).name in names for child in cell.each_child_cell()):
            names.add(cell.name)
    return names


def pair_moves(removed, added):
    """Removed and added instances of one cell, paired by distance as moves."""
    moves = []
    by_cell = collections.defaultdict(lambda: ([], []))
    for key in removed.elements():
        by_cell[key[0]][0].append(key)
    for key in added.elements():
        by_cell[key[0]][1].append(key)
    for name, (old, new) in by_cell.items():
        if not old or not new or len(old) * len(new) > 1_000_000:
            continue
        pairs = sorted((abs(a[4] - b[4]) + abs(a[5] - b[5]), i, j)
                       for i, a in enumerate(old) for j, b in enumerate(new))
        used_old, used_new = set(), set()
        for distance, i, j in pairs:
            if i in used_old or j in used_new:
                continue
            used_old.add(i)
            used_new.add(j)
            moves.append((old[i], new[j]))
    for old, new in moves:
        removed[old] -= 1
        added[new] -= 1
    return moves, +removed, +added


# TEXTS
# Texts are compared as (string, position) through the hierarchy. Cells of the same name whose
# own texts and instances match on both sides cancel, so only the cells that differ are
# flattened. A plain flat walk takes several minutes per file on this block.

class TextTree:
    def __init__(self, layout, children):
        self.children = children
        self.local = {}
        for cell in layout.each_cell():
            texts = collections.Counter()
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                for shape in cell.shapes(index).each(db.Shapes.STexts):
                    position = shape.text_trans.disp
                    texts[(info.layer, info.datatype, shape.text_string, position.x, position.y)] += 1
            self.local[cell.name] = texts
        self.flat_cache = {}
        self.count_cache = {}

    def flat(self, name):
        if name not in self.flat_cache:
            texts = collections.Counter(self.local[name])
            for key, number in self.children[name].items():
                inner = self.flat(key[0])
                if inner:
                    for trans in key_transforms(key):
                        add_moved(texts, inner, trans, number)
            self.flat_cache[name] = texts
        return self.flat_cache[name]

    def counts(self, name):
        """Flat text count of a cell per (layer, datatype)."""
        if name not in self.count_cache:
            counts = collections.Counter()
            for key, number in self.local[name].items():
                counts[key[:2]] += number
            for key, number in self.children[name].items():
                elements = key[6][4] * key[6][5] if key[6] else 1
                for layer, inner in self.counts(key[0]).items():
                    counts[layer] += inner * number * elements
            self.count_cache[name] = counts
        return self.count_cache[name]


def add_moved(target, texts, trans, factor):
    for (layer, datatype, string, x, y), number in texts.items():
        point = trans * db.Point(x, y)
        target[(layer, datatype, string, point.x, point.y)] += number * factor


def text_difference(reference, revision, top_name):
    """Flat texts of the reference minus those of the revision, signed, for the top cell."""
    equal = {}

    def same(name):
        if name not in equal:
            equal[name] = (name in revision.local and name in reference.local
                           and reference.local[name] == revision.local[name]
                           and reference.children[name] == revision.children[name]
                           and all(same(key[0]) for key in reference.children[name]))
        return equal[name]

    cache = {}

    def difference(name):
        if name in cache:
            return cache[name]
        result = collections.Counter()
        if name not in reference.local or name not in revision.local:
            result.update(reference.flat(name) if name in reference.local else {})
            result.subtract(revision.flat(name) if name in revision.local else {})
        elif not same(name):
            result.update(reference.local[name])
            result.subtract(revision.local[name])
            old, new = reference.children[name], revision.children[name]
            for key in set(old) | set(new):
                common = min(old[key], new[key])
                if common and not same(key[0]):
                    inner = difference(key[0])
                    for trans in key_transforms(key):
                        add_moved(result, inner, trans, common)
                if old[key] > common:
                    for trans in key_transforms(key):
                        add_moved(result, reference.flat(key[0]), trans, old[key] - common)
                if new[key] > common:
                    for trans in key_transforms(key):
                        add_moved(result, revision.flat(key[0]), trans, -(new[key] - common))
        result = collections.Counter({key: value for key, value in result.items() if value})
        cache[name] = result
        return result

    return difference(top_name)


# POLYGONS

def has_polygons(cell, index):
    if index is None:
        return False
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
    return not iterator.at_end()


def compare_polygons(store, reference, revision, info):
    result = {}
    regions = []
    for layout, top in (reference, revision):
        index = layout.find_layer(info)
        if index is None:
            index = layout.layer(info)
        regions.append(db.Region(top.begin_shapes_rec(index), store))
    result["polygons"] = [regions[0].count(), regions[1].count()]
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        result["xor_area"] = 0.0
        result["xor_polygons"] = 0
    else:
        difference = difference.merged()
        result["xor_area"] = difference.area() * reference[0].dbu ** 2
        result["xor_polygons"] = difference.count()
        box = difference.bbox()
        result["xor_bbox"] = [round(value * reference[0].dbu, 3)
                              for value in (box.left, box.bottom, box.right, box.top)]
    return result


# REPORT

def layer_row(entry):
    gds = "%d/%d" % (entry["layer"], entry["datatype"])
    polygons = entry.get("polygons", [0, 0])
    texts = entry.get("texts", [0, 0])
    if entry.get("error"):
        area = "error"
    else:
        area = "%.4f" % entry.get("xor_area", 0.0)
    return "  %-20s %-7s %-6s %11d %11d %10d %10d %14s %9d" % (
        entry["name"], gds, entry["group"], polygons[0], polygons[1], texts[0], texts[1],
        area, entry.get("text_differences", 0))


def layer_tables(layers):
    header = "  %-20s %-7s %-6s %11s %11s %10s %10s %14s %9s" % (
        "layer", "gds", "group", "polys ref", "polys rev", "texts ref", "texts rev",
        "xor area um2", "text diff")
    changed = [entry for entry in layers if entry["changed"] or entry.get("error")]
    unchanged = [entry for entry in layers if not entry["changed"] and not entry.get("error")]
    lines = [f"CHANGED LAYERS ({len(changed)})"]
    if changed:
        lines.append(header)
        lines.extend(layer_row(entry) for entry in changed)
        for entry in changed:
            label = "%s %d/%d" % (entry["name"], entry["layer"], entry["datatype"])
            if entry.get("xor_bbox"):
                lines.append("  %s xor extent (um): %s" % (label, " ".join("%.3f" % v for v in entry["xor_bbox"])))
            if entry.get("error"):
                lines.append(f"  {label} cannot be compared: {entry['error']}")
    lines.extend(["", f"UNCHANGED LAYERS ({len(unchanged)})"])
    if unchanged:
        lines.append(header)
        lines.extend(layer_row(entry) for entry in unchanged)
    lines.append("")
    return lines


def write_report(path, result):
    lines = [f"Mask compare of {result['top']}", ""]
    lines.append(f"Reference: {result['reference']}")
    lines.append(f"Revision:  {result['revision']}")
    lines.append(f"Layer names: {result['layer_names']}")
    lines.append("")
    lines.append("Base layers (li1 and below), held by every compare:")
    numbers = " ".join(str(number) for number in sorted(BASE_NUMBERS))
    lines.append(f"  GDS layers {numbers} and 74/21, apart from mcon on 67/"
                 + " 67/".join(str(datatype) for datatype in sorted(MCON_DATATYPES)))
    present = [entry for entry in result["layers"] if entry["group"] == "base"]
    for start in range(0, len(present), 6):
        lines.append("  " + ", ".join("%s %d/%d" % (entry["name"], entry["layer"], entry["datatype"])
                                      for entry in present[start:start + 6]))
    if result["held"]:
        lines.append("Held on the command line: " + ", ".join(result["held"]))
    lines.append("")

    if result["layers"]:
        lines.extend(layer_tables(result["layers"]))
    else:
        lines.extend(["LAYERS", "  not compared", ""])

    instances = result.get("instances")
    if instances:
        lines.append(f"INSTANCES OF {result['top']}")
        lines.append("  reference %d, revision %d, removed %d, added %d, moved %d" % (
            instances["reference"], instances["revision"], instances["removed_count"],
            instances["added_count"], instances["moved_count"]))
        for kind in ("moved", "removed", "added"):
            for line in instances[kind]:
                lines.append(f"  {kind} {line}")
            hidden = instances[kind + "_count"] - len(instances[kind])
            if hidden > 0:
                lines.append(f"  ... {hidden} more {kind}")
        lines.append("")

    lines.append("RUNTIME")
    for stage, seconds in result["runtime"].items():
        lines.append("  %-10s %8.1f s" % (stage, seconds))
    lines.append("  peak memory %.2f GB" % result["peak_memory_gb"])
    lines.append("")
    for reason in result["failures"]:
        lines.append(f"FAIL: {reason}")
    lines.append("Result: " + ("FAIL" if result["failures"] else "PASS"))
    text = "\n".join(lines) + "\n"
    if path:
        pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(path).write_text(text)
    return text


def compare(arguments, result):
    started = time.monotonic()
    runtime = result["runtime"]

    names = read_layer_names(arguments.lyp)
    held = held_layers(arguments.held, names)
    result["held"] = sorted("%s %d/%d" % (names.get(key, "unnamed"), *key) for key in held)

    reference = read_layout(arguments.reference, arguments.top)
    revision = read_layout(arguments.revision, arguments.top)
    if abs(reference[0].dbu - revision[0].dbu) > 1e-12:
        raise CompareError("the database units differ (%g and %g um)" % (reference[0].dbu, revision[0].dbu))
    dbu = reference[0].dbu
    runtime["read"] = time.monotonic() - started

    # instances
    stage = time.monotonic()
    trees = []
    for layout, top in (reference, revision):
        children = {cell.name: child_keys(cell) for cell in layout.each_cell()}
        trees.append(TextTree(layout, children))
    old = trees[0].children[arguments.top]
    new = trees[1].children[arguments.top]
    moves, removed, added = pair_moves(old - new, new - old)
    device_cells = cells_with_devices(reference[0]) | cells_with_devices(revision[0])
    listed = arguments.list_instances
    instances = {
        "reference": sum(old.values()), "revision": sum(new.values()),
        "moved_count": len(moves), "removed_count": sum(removed.values()), "added_count": sum(added.values()),
        "moved": ["%s -> (%.3f, %.3f)%s" % (key_text(a, dbu), b[4] * dbu, b[5] * dbu,
                                             " device layers" if a[0] in device_cells else "")
                  for a, b in moves[:listed]],
        "removed": [key_text(key, dbu) for key in list(removed.elements())[:listed]],
        "added": [key_text(key, dbu) for key in list(added.elements())[:listed]],
    }
    result["instances"] = instances
    runtime["instances"] = time.monotonic() - stage

    # texts
    stage = time.monotonic()
    text_changes = collections.Counter()
    for (layer, datatype, string, x, y), number in text_difference(*trees, arguments.top).items():
        text_changes[(layer, datatype)] += abs(number)
    text_counts = [tree.counts(arguments.top) for tree in trees]
    runtime["texts"] = time.monotonic() - stage

    # polygons
    stage = time.monotonic()
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    keys = set()
    for layout, top in (reference, revision):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        raise CompareError("neither file holds any layer")
    for key in sorted(keys):
        info = db.LayerInfo(*key)
        entry = {"name": names.get(key, "unnamed"), "layer": key[0], "datatype": key[1],
                 "group": layer_group(*key), "held": key in held,
                 "texts": [text_counts[0][key], text_counts[1][key]],
                 "text_differences": text_changes[key]}
        layer_started = time.monotonic()
        try:
            if any(has_polygons(top, layout.find_layer(info)) for layout, top in (reference, revision)):
                entry.update(compare_polygons(store, reference, revision, info))
            else:
                entry.update({"polygons": [0, 0], "xor_area": 0.0, "xor_polygons": 0})
        except RuntimeError as error:
            entry["error"] = str(error)
        entry["seconds"] = round(time.monotonic() - layer_started, 2)
        entry["changed"] = bool(entry.get("xor_polygons") or entry["text_differences"])
        result["layers"].append(entry)
        if arguments.verbose:
            print("%-20s %d/%d %6.1f s %s" % (entry["name"], *key, entry["seconds"],
                                               "changed" if entry["changed"] else ""), flush=True)
    runtime["layers"] = time.monotonic() - stage

    # verdict
    failures = result["failures"]
    for entry in result["layers"]:
        label = "%s %d/%d" % (entry["name"], entry["layer"], entry["datatype"])
        if entry.get("error"):
            failures.append(f"layer {label} cannot be compared")
    held_changes = [entry for entry in result["layers"] if entry["changed"]]
    base = ["%s %d/%d" % (e["name"], e["layer"], e["datatype"]) for e in held_changes if e["group"] == "base"]
    other = ["%s %d/%d" % (e["name"], e["layer"], e["datatype"]) for e in held_changes if e["group"] == "other"]
    listed_held = ["%s %d/%d" % (e["name"], e["layer"], e["datatype"])
                   for e in held_changes if e["held"] and e["group"] != "base"]
    if base:
        failures.append("base layers changed: " + ", ".join(base))
    if other:
        # Layers outside the stack (boundaries, text, unknown numbers) are held, so that a change
        # the check cannot place is never passed.
        failures.append("layers outside the metal stack changed: " + ", ".join(other))
    if listed_held:
        failures.append("held layers changed: " + ", ".join(listed_held))
    differing = [key[0] for key in list(removed.elements()) + list(added.elements())] + [a[0] for a, b in moves]
    device_differing = sum(1 for name in differing if name in device_cells)
    metal_differing = len(differing) - device_differing
    if device_differing:
        failures.append(f"{device_differing} instances of cells with device layers were moved, added or removed")
    if metal_differing and not arguments.allow_metal_instances:
        failures.append(f"{metal_differing} instances of metal-only cells were moved, added or removed")
    runtime["total"] = time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files of a block layer by layer and check that the base layers are held.")
    parser.add_argument("reference", help="GDS of the released layout")
    parser.add_argument("revision", help="GDS of the revised layout")
    parser.add_argument("--top", default="pasig_rxc", help="top cell (default pasig_rxc)")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--json", help="report in JSON as well")
    parser.add_argument("--held", action="append", default=[],
                        help="further layers that must not change, by name (met1, met1.pin) or as 68/20")
    parser.add_argument("--allow-metal-instances", action="store_true",
                        help="accept added, removed or moved instances of cells with no layer under li1 (vias)")
    parser.add_argument("--lyp", default=str(DEFAULT_LYP), help="KLayout layer properties that name the layers")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, help="threads of the XOR, at most 8")
    parser.add_argument("--list-instances", type=int, default=50, help="instances listed per kind")
    parser.add_argument("--verbose", action="store_true", help="print each layer as it is done")
    arguments = parser.parse_args()
    if not 1 <= arguments.threads <= MAX_THREADS:
        parser.error(f"--threads must be from 1 to {MAX_THREADS}")

    result = {"top": arguments.top, "reference": arguments.reference, "revision": arguments.revision,
              "layer_names": arguments.lyp, "held": [], "layers": [], "failures": [], "runtime": {}}
    try:
        compare(arguments, result)
    except CompareError as error:
        result["failures"].append(str(error))
    except Exception as error:
        # A crash still writes a failing report, so that no earlier report is left to be read as current.
        traceback.print_exc()
        result["failures"].append(f"the compare stopped: {type(error).__name__}: {error}")
    result["peak_memory_gb"] = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 ** 2

    text = write_report(arguments.out, result)
    if arguments.json:
        pathlib.Path(arguments.json).write_text(json.dumps(result, indent=1) + "\n")
    print(text, end="")
    sys.exit(1 if result["failures"] else 0)


if __name__ == "__main__":
    main()
