#!/usr/bin/env python3
"""An abstract's pins against a recorded list: every pin's direction, use,
layer and shapes, and the order of the pins along each edge.

    pin_compare.py write LEF LIST     record the pins of LEF in LIST
    pin_compare.py check LEF LIST     fail on any difference
    pin_compare.py order LEF LIST     fail on a signal pin on another edge or out of order
"""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import parse_lef  # noqa: E402


def pin_lines(path):
    macro, size, pins = parse_lef(path)
    if macro is None or size is None or not pins:
        raise ValueError(f"{path}: no macro, size or pins")
    lines = [f"size {size[0]:.3f} {size[1]:.3f}"]
    for name in sorted(pins):
        pin = pins[name]
        if not pin["shapes"]:
            raise ValueError(f"{path}: pin {name} has no shape")
        for layer, x0, y0, x1, y1 in sorted(pin["shapes"]):
            lines.append(f"pin {name} {pin['direction']} {pin['use']} {layer} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")
    return lines, size, pins


def edge_order(size, pins):
    """Signal pins by edge, in order along it (west and east south to north,
    north and south west to east)."""
    width, height = size
    edges = {"west": [], "east": [], "north": [], "south": []}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        layer, x0, y0, x1, y1 = min(pin["shapes"])
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        gaps = {"west": centre_x, "east": width - centre_x, "south": centre_y, "north": height - centre_y}
        edge = min(gaps, key=gaps.get)
        along = centre_y if edge in ("west", "east") else centre_x
        edges[edge].append((along, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


def read_list(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines or not lines[0].startswith("size "):
        raise ValueError(f"{path}: no size line")
    return lines


def list_pins(path, lines):
    """The list's signal pins, in the form parse_lef gives, and its leave lines"""
    fields = lines[0].split()
    size = (float(fields[1]), float(fields[2]))
    pins, leave = {}, []
    for line in lines[1:]:
        fields = line.split()
        if fields[0] == "pin" and len(fields) == 9:
            pin = pins.setdefault(fields[1], {"direction": fields[2], "use": fields[3], "shapes": []})
            pin["shapes"].append((fields[4], *map(float, fields[5:9])))
        elif fields[0] == "leave" and len(fields) > 2:
            leave += [(fields[1], pattern) for pattern in fields[2:]]
        elif fields[0] != "order":
            raise ValueError(f"{path}: cannot read '{line}'")
    pins = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return size, pins, leave


def compare_order(size, pins, recorded_size, recorded, leave):
    """Differences of edge and order between the abstract's signal pins and the list's"""
    edges = edge_order(size, pins)
    recorded_edges = edge_order(recorded_size, recorded)
    edge_of = {name: edge for edge, names in edges.items() for name in names}
    recorded_edge_of = {name: edge for edge, names in recorded_edges.items() for name in names}
    differences = []
    for name in sorted(set(recorded_edge_of) - set(edge_of)):
        differences.append(f"in the list, not in the LEF: {name}")
    left_out = set()
    for name in sorted(set(edge_of) - set(recorded_edge_of)):
        if any(edge_of[name] == edge and fnmatch.fnmatchcase(name, pattern) for edge, pattern in leave):
            left_out.add(name)
        else:
            differences.append(f"in the LEF, not in the list: {name}")
    for name in sorted(set(edge_of) & set(recorded_edge_of)):
        if edge_of[name] != recorded_edge_of[name]:
            differences.append(f"{name} is on the {edge_of[name]} edge, the list has it on the {recorded_edge_of[name]} edge")
    for edge, names in edges.items():
        names = [name for name in names if name in recorded_edge_of and recorded_edge_of[name] == edge]
        recorded_names = [name for name in recorded_edges[edge] if edge_of.get(name) == edge]
        for position, (name, recorded_name) in enumerate(zip(names, recorded_names)):
            if name != recorded_name:
                differences.append(f"pin order differs on the {edge} edge: {name} where the list has "
                                   f"{recorded_name} (pin {position + 1} of {len(names)})")
                break
    return differences, left_out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["write", "check", "order"])
    parser.add_argument("lef")
    parser.add_argument("list")
    parser.add_argument("--source", default="", help="where the recorded LEF came from, for the list's header")
    args = parser.parse_args()
    try:
        lines, size, pins = pin_lines(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL pins: {error}")
        return 1
    order = edge_order(size, pins)
    order_lines = [f"order {edge} {' '.join(names)}" for edge, names in order.items()]
    if args.action == "write":
        with open(args.list, "w") as handle:
            handle.write("# Pins of the abstract, written by scripts/pin_compare.py write")
            handle.write(f" from {args.source}\n" if args.source else "\n")
            handle.write("\n".join(lines + order_lines) + "\n")
        print(f"pins: {len(pins)} pins of {args.lef} written to {args.list}")
        return 0
    try:
        recorded = read_list(args.list)
    except (OSError, ValueError) as error:
        print(f"FAIL pins: {error}")
        return 1
    if args.action == "order":
        try:
            recorded_size, recorded_pins, leave = list_pins(args.list, recorded)
        except ValueError as error:
            print(f"FAIL pins: {error}")
            return 1
        differences, left_out = compare_order(size, pins, recorded_size, recorded_pins, leave)
        for line in differences[:20]:
            print(f"  {line}")
        signals = sum(pin["use"] == "SIGNAL" for pin in pins.values())
        if differences:
            print(f"FAIL pins: the signal pins of {args.lef} differ in edge or order from {args.list} "
                  f"({len(differences)} differences)")
            return 1
        print(f"PASS pins: {signals} signal pins of {args.lef} on the edges and in the order of {args.list}"
              + (f", {len(left_out)} left to the floorplan" if left_out else "") + ", positions not compared")
        return 0
    recorded_shapes = [line for line in recorded if not line.startswith(("order ", "leave "))]
    recorded_order = [line for line in recorded if line.startswith("order ")]
    differences = []
    missing = sorted(set(recorded_shapes) - set(lines))
    extra = sorted(set(lines) - set(recorded_shapes))
    for line in missing[:10]:
        differences.append(f"recorded, not in the LEF: {line}")
    for line in extra[:10]:
        differences.append(f"in the LEF, not recorded: {line}")
    for edge_line, recorded_line in zip(order_lines, recorded_order):
        if edge_line != recorded_line:
            differences.append(f"pin order differs on the {edge_line.split()[1]} edge")
    if len(order_lines) != len(recorded_order):
        differences.append("the recorded list has no order line for every edge")
    for line in differences:
        print(f"  {line}")
    if differences:
        print(f"FAIL pins: {args.lef} differs from {args.list} ({len(missing)} recorded shapes missing, "
              f"{len(extra)} new)")
        return 1
    print(f"PASS pins: {len(pins)} pins of {args.lef} as in {args.list}, "
          f"in the same order on every edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
