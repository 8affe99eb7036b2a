#!/usr/bin/env python3
"""A small abstract for the pin comparison's self-test, and faulty copies
of it: one pin moved along its edge, two pins whose names are exchanged,
and one pin on another edge. A copy on a larger outline and a list that
leaves the east pin to the floorplan serve the order comparison."""

import re
import sys


PINS = [
    ("mesh_in[0]", "INPUT", "M4", (0.0, 10.0, 0.07, 10.024)),
    ("mesh_in[1]", "INPUT", "M4", (0.0, 12.0, 0.07, 12.024)),
    ("l2_out", "OUTPUT", "M4", (39.93, 20.0, 40.0, 20.024)),
    ("ring_in", "INPUT", "M5", (15.0, 29.93, 15.024, 30.0)),
    ("scan_in", "INPUT", "M5", (25.0, 0.0, 25.024, 0.07)),
]


def abstract(pins=PINS, size=(40, 30)):
    lines = ["VERSION 5.8 ;", "MACRO cases", "  CLASS BLOCK ;", f"  SIZE {size[0]} BY {size[1]} ;"]
    for name, direction, layer, rect in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
                  "    END", f"  END {name}"]
    lines += ["END cases", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def main():
    folder = sys.argv[1]
    text = abstract()
    with open(f"{folder}/pins.lef", "w") as handle:
        handle.write(text)
    names = [name for name, *_ in PINS]

    # The first pin's shapes 0.144 um further along
    start = text.index(f"PIN {names[0]}\n")
    end = text.index(f"END {names[0]}\n", start)
    moved_pin = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)",
                       lambda match: "RECT  {} {:.3f} {} {:.3f}".format(
                           match.group(1), float(match.group(2)) + 0.144, match.group(3), float(match.group(4)) + 0.144),
                       text[start:end])
    with open(f"{folder}/pins_moved.lef", "w") as handle:
        handle.write(text[:start] + moved_pin + text[end:])

    # The first two pins' names exchanged
    first, second = names[0], names[1]
    swapped = re.sub(rf"\b(PIN|END) ({re.escape(first)}|{re.escape(second)})\n",
                     lambda match: f"{match.group(1)} {second if match.group(2) == first else first}\n", text)
    with open(f"{folder}/pins_swapped.lef", "w") as handle:
        handle.write(swapped)

    # Every position 1.2 times further out, on a 48 x 36 outline
    scaled = [(name, direction, layer, tuple(round(value * 1.2, 3) for value in rect))
              for name, direction, layer, rect in PINS]
    with open(f"{folder}/pins_scaled.lef", "w") as handle:
        handle.write(abstract(scaled, (48, 36)))

    # The ring pin on the south edge instead of the north
    edge = [(name, direction, layer, (rect[0], 0.0, rect[2], 0.07) if name == "ring_in" else rect)
            for name, direction, layer, rect in PINS]
    with open(f"{folder}/pins_edge.lef", "w") as handle:
        handle.write(abstract(edge))

    # A list without the east pin, which the floorplan places
    with open(f"{folder}/pins_leave.txt", "w") as handle:
        handle.write("size 40.000 30.000\nleave east l2_*\n")
        for name, direction, layer, rect in PINS:
            if name != "l2_out":
                handle.write(f"pin {name} {direction.lower()} SIGNAL {layer} " + " ".join(f"{value:.3f}" for value in rect) + "\n")
    print(f"pin cases: pins.lef, {names[0]} moved, {first} and {second} exchanged, ring_in on the south edge, "
          f"all scaled by 1.2, a list leaving l2_out, in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
