"""Masks that differ between two GDS files of one top cell."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


def layer_name(text):
    words = text.split()
    if len(words) == 1 and "." in words[0]:
        words = words[0].rsplit(".", 1)
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        base = "_".join(words[:-1])
        purpose = words[-1].lower()
        return base if purpose == "drawing" else f"{base}.{purpose}"
    return "_".join(words)


def read_layer_properties(path):
    names = []
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if source:
            text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "")
            names.append(((int(source[1]), int(source[2])), layer_name(text)))
    return names


def read_technology(path):
    names = []
    for layer_map in ElementTree.parse(path).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.append(((int(layer), int(datatype)), layer_name(name)))
    return names


def read_layer_map(paths):
    names = {}
    for path in paths:
        if path.endswith(".lyp"):
            entries = read_layer_properties(path)
        elif path.endswith(".lyt"):
            entries = read_technology(path)
        else:
            raise ValueError(f"{path} is neither a layer properties (.lyp) nor a technology (.lyt) file")
        if not entries:
            raise ValueError(f"{path} names no GDS layer")
        for pair, name in entries:
            if name and pair not in names:
                names[pair] = name
    return names


class Side:
    def __init__(self, path, role, top_name):
        if not os.path.isfile(path):
            raise ValueError(f"the {role} GDS {path} is missing")
        if os.path.getsize(path) == 0:
            raise ValueError(f"the {role} GDS {path} is empty")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise ValueError(f"the {role} GDS {path} cannot be read, {' '.join(str(error).split())}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise ValueError(f"the {role} GDS {path} has no cell {top_name}")
        if self.top.bbox().empty():
            raise ValueError(f"{top_name} holds no shapes in the {role} GDS {path}")

        # Placements of each cell in the flattened top
        self.weight = {self.top.cell_index(): 1}
        for index in self.layout.each_cell_top_down():
            if index in self.weight:
                for instance in self.layout.cell(index).each_inst():
                    child = instance.cell_index
                    self.weight[child] = self.weight.get(child, 0) + self.weight[index] * instance.size()

    def pairs(self):
        return {(self.layout.get_info(layer).layer, self.layout.get_info(layer).datatype)
                for layer in self.layout.layer_indexes()}

    def layer(self, pair):
        return self.layout.layer(*pair)

    def shape_count(self, pair):
        layer = self.layer(pair)
        return sum(count * self.layout.cell(index).shapes(layer).size() for index, count in self.weight.items())

    def label_strings(self, pair):
        layer = self.layer(pair)
        strings = Counter()
        for index, count in self.weight.items():
            for shape in self.layout.cell(index).shapes(layer).each(db.Shapes.STexts):
                strings[shape.text_string] += count
        return strings

    def label_markers(self, pair, dbu):
        texts = db.Texts(db.RecursiveShapeIterator(self.layout, self.top, self.layer(pair)))
        texts.transform_icplx(db.ICplxTrans(self.layout.dbu / dbu))
        return texts.polygons(1)


class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, value, dbu, clip):
        area, box = value
        self.area += area
        self.box += box


def xor_layers(base, eco, pairs, labelled, threads, tile_size):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.layout.dbu
    processor.tile_size(tile_size, tile_size)

    # Labels are not in the polygon inputs, so each one becomes a box of two
    # by two grid points at its origin, on the base's grid, and these are
    # compared too
    markers = []
    shapes = []
    labels = []
    script = []
    for number, pair in enumerate(pairs):
        processor.input(f"a{number}", db.RecursiveShapeIterator(base.layout, base.top, base.layer(pair)))
        processor.input(f"b{number}", db.RecursiveShapeIterator(eco.layout, eco.top, eco.layer(pair)))
        shapes.append(Difference())
        processor.output(f"x{number}", shapes[-1])
        script.append(f"var d{number} = a{number} ^ b{number}; d{number} = _tile ? d{number} & _tile : d{number}; "
                      f"_output(x{number}, [d{number}.area, d{number}.bbox], false)")
        labels.append(Difference())
        if pair in labelled:
            markers += [base.label_markers(pair, base.layout.dbu), eco.label_markers(pair, base.layout.dbu)]
            processor.input(f"la{number}", markers[-2])
            processor.input(f"lb{number}", markers[-1])
            processor.output(f"y{number}", labels[-1])
            script.append(f"var e{number} = la{number} ^ lb{number}; e{number} = _tile ? e{number} & _tile : e{number}; "
                          f"_output(y{number}, [e{number}.area, e{number}.bbox], false)")
    processor.queue("; ".join(script))
    processor.execute("mask comparison")
    return shapes, labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", required=True, help="layer names that may change, separated by spaces")
    parser.add_argument("--layer-map", nargs="+", required=True, help="the kit's .lyp and .lyt files, first name wins")
    parser.add_argument("--layer-name", nargs="*", default=[], help="LAYER/DATATYPE=NAME for a layer the map leaves unnamed")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = time.time()
    lines = [f"Masks of {args.top}: {args.base} against {args.eco}"]

    def finish(verdict):
        lines.append(verdict)
        text = "\n".join(lines) + "\n"
        with open(args.report, "w") as file:
            file.write(text)
        sys.stdout.write(text)
        sys.exit(0 if verdict.startswith("PASS") else 1)

    # Layer names
    try:
        names = read_layer_map(args.layer_map)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        finish(f"FAIL masks: layer map not read, {error}")
    for entry in args.layer_name:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", entry)
        if not match:
            finish(f"FAIL masks: --layer-name {entry} is not LAYER/DATATYPE=NAME")
        pair = (int(match[1]), int(match[2]))
        if pair in names:
            finish(f"FAIL masks: {pair[0]}/{pair[1]} is already {names[pair]} in the layer map")
        names[pair] = match[3]
    allowed = args.allowed.split()
    unknown = [name for name in allowed if name not in names.values()]
    if unknown:
        finish(f"FAIL masks: allowed layer {' '.join(unknown)} is not in the layer map")
    lines.append(f"May change: {' '.join(allowed) if allowed else 'no layer'}")

    # Both layouts
    try:
        base = Side(args.base, "base", args.top)
        eco = Side(args.eco, "ECO", args.top)
    except ValueError as error:
        finish(f"FAIL masks: {error}")
    lines.append(f"Database units: base {base.layout.dbu:g} um, ECO {eco.layout.dbu:g} um")
    present = base.pairs() | eco.pairs()
    pairs = [pair for pair in names if pair in present] + sorted(present - set(names))
    strings = {}
    for pair in pairs:
        strings[pair] = (base.label_strings(pair), eco.label_strings(pair))
    labelled = {pair for pair in pairs if strings[pair][0] or strings[pair][1]}

    # XOR of every layer in tiles
    try:
        shapes, labels = xor_layers(base, eco, pairs, labelled, args.threads, args.tile)
    except RuntimeError as error:
        finish(f"FAIL masks: XOR stopped, {' '.join(str(error).split())}")

    # Table
    lines.append("")
    lines.append(f"{'layer':<16} {'GDS':>7} {'base shapes':>12} {'ECO shapes':>12} {'XOR um2':>14} "
                 f"{'labels':>7}  {'result':<8} may change")
    area_unit = base.layout.dbu ** 2
    changed = []
    forbidden = []
    unnamed = []
    extents = []
    for pair, shape_difference, label_difference in zip(pairs, shapes, labels):
        name = names.get(pair, "unnamed")
        base_strings, eco_strings = strings[pair]
        moved_labels = -(-label_difference.area // 4)
        renamed_labels = sum(((base_strings - eco_strings) + (eco_strings - base_strings)).values())
        label_changes = moved_labels + renamed_labels
        differs = shape_difference.area > 0 or label_changes > 0
        may_change = name in allowed
        lines.append(f"{name:<16} {pair[0]:>3}/{pair[1]:<3} {base.shape_count(pair):>12} {eco.shape_count(pair):>12} "
                     f"{shape_difference.area * area_unit:>14.6f} {label_changes:>7}  "
                     f"{'differs' if differs else 'same':<8} {'yes' if may_change else 'no'}")
        if pair not in names:
            unnamed.append(f"{pair[0]}/{pair[1]}")
        elif differs and not may_change:
            forbidden.append(name)
        elif differs:
            changed.append(name)
        box = shape_difference.box + label_difference.box
        if not box.empty():
            box = box.to_dtype(base.layout.dbu)
            extents.append(f"  {name} ({pair[0]}/{pair[1]}): ({box.left:.3f}, {box.bottom:.3f}) to "
                           f"({box.right:.3f}, {box.top:.3f})")
    if extents:
        lines += ["", "Extent of each difference in um:"] + extents
    lines.append("")
    lines.append(f"{len(pairs)} layers compared in {time.time() - start:.0f} s with {args.threads} threads "
                 f"and {args.tile:g} um tiles")

    # Verdict
    failures = []
    if forbidden:
        verb = "differs" if len(forbidden) == 1 else "differ"
        failures.append(f"{' '.join(forbidden)} {verb} but may not change")
    if unnamed:
        verb = "has" if len(unnamed) == 1 else "have"
        failures.append(f"{' '.join(unnamed)} {verb} no name in the layer map")
    if failures:
        finish(f"FAIL masks: {', and '.join(failures)}")
    finish(f"PASS masks: {' '.join(changed) + ' changed' if changed else 'no layer changed'}")


if __name__ == "__main__":
    main()
