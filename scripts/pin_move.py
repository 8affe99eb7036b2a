#!/usr/bin/env python3
"""A recorded pin list moved onto a larger outline, edges and order kept.

    pin_move.py shift SOURCE OUTPUT --size W H              every edge moves with the outline
    pin_move.py scale SOURCE OUTPUT --size W H --strip OLD NEW
                                                              positions follow the edge lengths
    pin_move.py verify SOURCE OUTPUT                          fail on a lost, reordered or crowded pin
"""

import argparse
import fnmatch
import math
import os
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_compare import edge_order  # noqa: E402

# ASAP7 routing track pitches, nm
TRACK_PITCH = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}


def nm(text):
    return round(float(text) * 1000)


def um(value):
    return f"{value / 1000:.3f}"


def read_pins(path):
    size, pins, notes = None, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "size":
                size = (nm(fields[1]), nm(fields[2]))
            elif fields[0] == "pin" and len(fields) == 9:
                name, direction, use, layer = fields[1:5]
                shape = (layer, *map(nm, fields[5:9]))
                pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
                pin["shapes"].append(shape)
            elif fields[0] == "leave":
                notes.setdefault("leave", []).append((fields[1], fields[2:]))
            elif fields[0] != "order":
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    if size is None or not pins:
        raise ValueError(f"{path}: no size line or no pins")
    return size, {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}, notes


def edge_of(size, shape):
    layer, x0, y0, x1, y1 = shape
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    gaps = {"west": centre_x, "east": size[0] - centre_x, "south": centre_y, "north": size[1] - centre_y}
    return min(gaps, key=gaps.get)


def along(edge, shape):
    layer, x0, y0, x1, y1 = shape
    return (y0 + y1) // 2 if edge in ("west", "east") else (x0 + x1) // 2


def place(size, edge, shape, centre):
    """The shape with its centre at CENTRE along EDGE of an outline of SIZE."""
    layer, x0, y0, x1, y1 = shape
    width, height = size
    if edge in ("west", "east"):
        half = (y1 - y0) // 2
        x0, x1 = (x0, x1) if edge == "west" else (width - (x1 - x0), width)
        return (layer, x0, centre - half, x1, centre + half)
    half = (x1 - x0) // 2
    y0, y1 = (y0, y1) if edge == "south" else (height - (y1 - y0), height)
    return (layer, centre - half, y0, centre + half, y1)


def source_grids(size, pins):
    """Track grid (pitch, phase) that the source's pins use, by edge and layer"""
    centres = {}
    for pin in pins.values():
        shape = pin["shapes"][0]
        edge = edge_of(size, shape)
        centres.setdefault((edge, shape[0]), []).append(along(edge, shape))
    grids = {}
    for key, values in centres.items():
        values = sorted(values)
        pitch = 0
        for low, high in zip(values, values[1:]):
            pitch = math.gcd(pitch, high - low)
        pitch = pitch or TRACK_PITCH[key[1]]
        grids[key] = (pitch, values[0] % pitch)
    return grids


def min_gaps(size, pins):
    """Closest approach along each edge of two pins of one layer, nm"""
    centres = {}
    for pin in pins.values():
        shape = pin["shapes"][0]
        edge = edge_of(size, shape)
        centres.setdefault((edge, shape[0]), []).append(along(edge, shape))
    gaps = {}
    for key, values in centres.items():
        values = sorted(values)
        if len(values) > 1:
            gaps[key] = min(high - low for low, high in zip(values, values[1:]))
    return gaps


def strap_pairs(straps, length):
    """Excluded spans of the M5 strap pairs (offset, width, spacing, pitch, clearance)"""
    offset, width, spacing, pitch, clearance = map(nm, straps)
    spans = []
    centre = offset
    while centre - width // 2 < length:
        spans.append((centre - width // 2 - clearance, centre + width // 2 + spacing + width + clearance))
        centre += pitch
    return spans


def clear_of(spans, low, high):
    return all(high <= span_low or low >= span_high for span_low, span_high in spans)


def shift(args, size, pins):
    width, height = nm(args.size[0]), nm(args.size[1])
    grow_x, grow_y = width - size[0], height - size[1]
    moves = {"west": (0, grow_y), "east": (grow_x, grow_y), "south": (grow_x // 2, 0), "north": (grow_x // 2, grow_y)}
    if grow_x % 2:
        raise ValueError("the width grows by an odd number of nanometres, so the south and north pins cannot centre")
    moved = {}
    for name, pin in pins.items():
        edge = edge_of(size, pin["shapes"][0])
        move_x, move_y = moves[edge]
        shapes = []
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            step = move_y if edge in ("west", "east") else move_x
            if step % TRACK_PITCH[layer]:
                raise ValueError(f"{name}: a move of {um(step)} um along the {edge} edge leaves the {layer} tracks")
            shapes.append((layer, x0 + move_x, y0 + move_y, x1 + move_x, y1 + move_y))
        moved[name] = dict(pin, shapes=shapes)
    return (width, height), moved


def scale(args, size, pins, left_out):
    width, height = nm(args.size[0]), nm(args.size[1])
    strip_old, strip_new = nm(args.strip[0]), nm(args.strip[1])
    grids = source_grids(size, pins)
    gaps = min_gaps(size, pins)
    spans = strap_pairs(args.straps, width) if args.straps else []
    edges = {}
    for name, pin in pins.items():
        if name in left_out:
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"{name} has {len(pin['shapes'])} shapes, and only single-shape pins can move")
        shape = pin["shapes"][0]
        edge = edge_of(size, shape)
        edges.setdefault(edge, []).append((along(edge, shape), name, shape))

    moved = {}
    for edge, items in edges.items():
        last_any = None
        last_layer = {}
        for centre, name, shape in sorted(items):
            layer = shape[0]
            if edge in ("west", "east"):
                target = centre * height / size[1]
            elif centre > strip_old:
                raise ValueError(f"{name} on the {edge} edge lies outside the west strip")
            else:
                target = centre * strip_new / strip_old
            pitch, phase = grids[(edge, layer)]
            low = last_layer[layer] + gaps[(edge, layer)] if layer in last_layer else 0
            if last_any is not None:
                low = max(low, last_any + 1)
            half = (shape[3] - shape[1]) // 2 if edge in ("north", "south") else (shape[4] - shape[2]) // 2

            # Nearest free track at or after the lower bound
            step = max(math.ceil((low - phase) / pitch), math.floor((target - phase) / pitch) - 1)
            best = None
            while True:
                candidate = phase + step * pitch
                if best is not None and candidate - target > abs(best - target):
                    break
                free = not (edge == "north" and layer == "M5") or clear_of(spans, candidate - half, candidate + half)
                if candidate >= low and free and (best is None or abs(candidate - target) < abs(best - target)):
                    best = candidate
                step += 1
            last_any = last_layer[layer] = best
            moved[name] = dict(pins[name], shapes=[place((width, height), edge, shape, best)])
    return (width, height), moved


def verify(source_size, source, size, moved, left_out, straps=None):
    """Problems of a moved list against its source"""
    problems = []
    kept = {name: pin for name, pin in source.items() if name not in left_out}
    for name in sorted(set(kept) - set(moved)):
        problems.append(f"{name} of the source is missing")
    for name in sorted(set(moved) - set(kept)):
        problems.append(f"{name} is not a kept pin of the source")

    # Edge and order
    source_order = edge_order(source_size, kept)
    moved_order = edge_order(size, moved)
    for edge in source_order:
        if source_order[edge] != moved_order[edge]:
            first = next((a, b) for a, b in zip(source_order[edge] + [None], moved_order[edge] + [None]) if a != b)
            problems.append(f"the {edge} edge's order differs from the source's ({first[0]} against {first[1]})")

    # Tracks and spacing
    source_gaps = min_gaps(source_size, source)
    for name, pin in moved.items():
        if name not in source:
            continue
        layer = pin["shapes"][0][0]
        edge = edge_of(size, pin["shapes"][0])
        source_shape = source[name]["shapes"][0]
        phase = along(edge_of(source_size, source_shape), source_shape) % TRACK_PITCH[layer]
        for shape in pin["shapes"]:
            if along(edge, shape) % TRACK_PITCH[layer] != phase:
                problems.append(f"{name} at {um(along(edge, shape))} um is off the {layer} tracks of the source")
            _, x0, y0, x1, y1 = shape
            if x0 < 0 or y0 < 0 or x1 > size[0] or y1 > size[1]:
                problems.append(f"{name} lies outside the outline")
            if straps and edge == "north" and layer == "M5" and not clear_of(strap_pairs(straps, size[0]), x0, x1):
                problems.append(f"{name} at {um(along(edge, shape))} um is too close to an M5 strap pair")
    for key, gap in min_gaps(size, moved).items():
        if key in source_gaps and gap < source_gaps[key]:
            problems.append(f"{key[1]} pins on the {key[0]} edge come {um(gap)} um apart, "
                            f"against {um(source_gaps[key])} um in the source")
    return problems


def write(path, header, size, pins, leave_lines):
    order = edge_order(size, pins)
    with open(path, "w") as handle:
        handle.write("\n".join(header) + "\n")
        handle.write(f"size {um(size[0])} {um(size[1])}\n")
        handle.writelines(line + "\n" for line in leave_lines)
        for name in sorted(pins):
            pin = pins[name]
            for layer, x0, y0, x1, y1 in sorted(pin["shapes"]):
                handle.write(f"pin {name} {pin['direction']} {pin['use']} {layer} "
                             f"{um(x0)} {um(y0)} {um(x1)} {um(y1)}\n")
        for edge, names in order.items():
            handle.write(f"order {edge} {' '.join(names)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["shift", "scale", "verify"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--size", nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--strip", nargs=2, metavar=("OLD", "NEW"),
                        help="width of the strip that holds the north and south pins, before and after")
    parser.add_argument("--leave", nargs=2, action="append", default=[], metavar=("EDGE", "PATTERN"),
                        help="pins on EDGE matching PATTERN that another step places")
    parser.add_argument("--straps", nargs=5, metavar=("OFFSET", "WIDTH", "SPACING", "PITCH", "CLEARANCE"),
                        help="M5 strap pairs that the north pins keep clear of")
    args = parser.parse_args()
    try:
        source_size, source, _ = read_pins(args.source)
        if args.action == "verify":
            size, moved, notes = read_pins(args.output)
            leave = notes.get("leave", [])
        else:
            if not args.size or (args.action == "scale" and not args.strip):
                parser.error(f"{args.action} needs --size" + (" and --strip" if args.action == "scale" else ""))
            leave = [(edge, [pattern]) for edge, pattern in args.leave]
        left_out = {name for name, pin in source.items() for edge, patterns in leave
                    if edge_of(source_size, pin["shapes"][0]) == edge
                    and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
        if args.action == "shift":
            size, moved = shift(args, source_size, source)
        elif args.action == "scale":
            size, moved = scale(args, source_size, source, left_out)
    except (OSError, ValueError) as error:
        print(f"FAIL pin move: {error}")
        return 1

    problems = verify(source_size, source, size, moved, left_out, args.straps)
    for line in problems[:20]:
        print(f"  {line}")
    if problems:
        print(f"FAIL pin move: {args.output} breaks {len(problems)} rules against {args.source}")
        return 1
    if args.action != "verify":
        command = "python3 scripts/pin_move.py " + shlex.join(sys.argv[1:])
        header = [f"# Signal pins generated from {args.source}, do not edit: {command}",
                  "# Power pins are left out, because the power grid makes them."]
        if left_out:
            places = ", ".join(f"{' '.join(patterns)} on the {edge} edge" for edge, patterns in leave)
            header.append(f"# {len(left_out)} pins are left out, because the floorplan places them: {places}")
        write(args.output, header, size, moved, [f"leave {edge} {' '.join(patterns)}" for edge, patterns in leave])
    print(f"PASS pin move: {len(moved)} pins of {args.output} on their source's edges and in its order"
          + (f", {len(left_out)} left out" if left_out else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
