#!/usr/bin/env python3
"""Writes the pin tables of the hand-off abstracts as reStructuredText."""

import argparse
import os
import re
import sys
from collections import defaultdict

EDGE_ORDER = ("west", "east", "north", "south")


def parse_lef(path):
    """Returns the macro's name, size and pins: {name: {direction, use, shapes}}."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pin["shapes"].append((layer, x0, y0, x1, y1))
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in pins:
                pin = None
            elif words[0] == "OBS":
                break
    if macro is None or size is None or not pins:
        sys.exit(f"pin_table: {path} has no macro, size or pins")
    return macro, size, pins


def edge_of(shape, size):
    """The edge that a pin shape touches, and its centre along that edge."""
    _, x0, y0, x1, y1 = shape
    width, height = size
    if x0 <= 0.0005:
        return "west", (y0 + y1) / 2
    if x1 >= width - 0.0005:
        return "east", (y0 + y1) / 2
    if y0 <= 0.0005:
        return "south", (x0 + x1) / 2
    if y1 >= height - 0.0005:
        return "north", (x0 + x1) / 2
    return None, None


def pins_text(base, indices):
    if indices == [None]:
        return f"``{base}``"
    indices = sorted(indices)
    if len(indices) == 1:
        return f"``{base}[{indices[0]}]``"
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"``{base}[{indices[-1]}:{indices[0]}]``"
    return f"``{base}``, {len(indices)} bits of [{indices[-1]}:{indices[0]}]"


# Pins of one bus further apart than this along the edge, in um, start a new row
GAP = 4.0


def pitch_text(positions):
    if len(positions) < 2:
        return ""
    positions = sorted(positions)
    steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
    if len(steps) == 1:
        return f"{steps.pop():.3f}"
    return f"{min(steps):.3f} to {max(steps):.3f}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signal_rows(pins, size):
    """Rows by edge: one for each bus on one layer, in order along the edge."""
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin_table: pin {name} has {len(pin['shapes'])} shapes, expected one")
        edge, position = edge_of(pin["shapes"][0], size)
        if edge is None:
            sys.exit(f"pin_table: pin {name} is on no edge")
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        layer = pin["shapes"][0][0]
        groups[(edge, base, layer)].append((index, position, pin["direction"]))

    by_edge = defaultdict(list)
    for (edge, base, layer), members in groups.items():
        members.sort(key=lambda member: member[1])
        runs = [[members[0]]]
        for member in members[1:]:
            if member[1] - runs[-1][-1][1] > GAP:
                runs.append([])
            runs[-1].append(member)
        for run in runs:
            positions = [position for _, position, _ in run]
            directions = sorted({direction for _, _, direction in run})
            # Along the west and east edges the table runs north to south
            along = -max(positions) if edge in ("west", "east") else min(positions)
            first, last = (max(positions), min(positions)) if edge in ("west", "east") else (min(positions), max(positions))
            by_edge[edge].append((along, [
                pins_text(base, [index for index, _, _ in run]),
                "/".join(directions), layer, f"{first:.3f}", f"{last:.3f}", pitch_text(positions)]))
    return {edge: [row for _, row in sorted(rows, key=lambda item: item[0])] for edge, rows in by_edge.items()}


def supply_rows(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer[layer].append((x0, y0, x1, y1))
        for layer, shapes in sorted(by_layer.items()):
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in shapes)
            centres = [(x0 + x1) / 2 if vertical else (y0 + y1) / 2 for x0, y0, x1, y1 in shapes]
            widths = sorted({round(x1 - x0 if vertical else y1 - y0, 3) for x0, y0, x1, y1 in shapes})
            rows.append([f"``{name}``", layer, "north-south" if vertical else "east-west", str(len(shapes)),
                         "/".join(f"{width:.3f}" for width in widths),
                         f"{min(centres):.3f}", f"{max(centres):.3f}", pitch_text(centres)])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", required=True, help="the runs whose abstracts these are")
    parser.add_argument("lefs", nargs="+")
    options = parser.parse_args()
    if not options.runs.strip():
        sys.exit("pin_table: --runs names no run")
    for path in options.lefs:
        if not os.path.isfile(path):
            sys.exit(f"pin_table: {path} is missing")

    sources = " and ".join(os.path.basename(path) for path in options.lefs)
    text = [f".. Generated by scripts/pin_table.py from {sources}; do not edit.", ""]
    text.append(f"The tables below are read from the abstracts of {options.runs}. Positions are pin "
                "centres in um along the edge, from the macro's own origin at its south-west corner. "
                "West and east edges are listed north to south, the others west to east.")
    text.append("")
    for path in options.lefs:
        macro, size, pins = parse_lef(path)
        signals = signal_rows(pins, size)
        count = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
        title = f"``{macro}``, {size[0]:.3f} x {size[1]:.3f} um"
        text += [title, "~" * len(title), ""]
        text.append(f"{count} signal pins.")
        text.append("")
        for edge in EDGE_ORDER:
            if edge not in signals:
                continue
            axis = "y" if edge in ("west", "east") else "x"
            text.append(f"{edge.capitalize()} edge:")
            text.append("")
            text.append(table(["Pins", "Dir", "Layer", f"First {axis}", f"Last {axis}", "Pitch"], signals[edge]))
            text.append("")
        supplies = supply_rows(pins)
        if supplies:
            text.append("Supply pins:")
            text.append("")
            text.append(table(["Net", "Layer", "Direction", "Straps", "Width", "First", "Last", "Pitch"], supplies))
            text.append("")
    with open(options.out, "w") as out:
        out.write("\n".join(text))


if __name__ == "__main__":
    main()
