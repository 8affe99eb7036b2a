#!/usr/bin/env python3
"""Outline, utilization, aspect, channel and SLVT targets of one level:

    scripts/check_targets.py LEVEL --def FINAL.def --netlist FINAL.v --lef FILE [FILE ..]
"""

import argparse
import gzip
import re
import sys

# Outlines as the specification's floorplan gives them. Utilization is
# counted as sign-off counts it: cells, taps and macros over the core. The
# core is sized from routed area, so a routed 46% to 50% puts each side of the
# outline within 2% of the size that 48% would give, the same tolerance as
# the aspect.
TARGETS = {
    "core_filter": {
        "die_um": (125.712, 84.000),
        "core_um": (1.08, 1.08, 124.632, 82.89),
        "aspect": 1.5,
        "utilization_pct": (46.0, 50.0),
    },
    "snoop_filter": {
        "die_um": (360.000, 180.000),
        "aspect": 2.0,
        "partitions": 4,
        "channel_max_um": 12.0,
    },
    "core_filter_rf64": {
        "module": "core_filter",
        "die_um": (135.216, 90.144),
        "core_um": (1.08, 1.08, 134.136, 88.83),
        "aspect": 1.5,
        "utilization_pct": (46.0, 50.0),
    },
    "snoop_filter_rf64": {
        "module": "snoop_filter",
        "die_um": (384.576, 192.288),
        "aspect": 2.0,
        "partitions": 4,
        "channel_max_um": 12.0,
    },
}
ASPECT_TOLERANCE = 0.02
OUTLINE_TOLERANCE_UM = 0.001
SLVT_MAX_PCT = 25.0
PARTITION = "core_filter"
FREE_CELLS = re.compile(r"^(FILLER|DECAP)")
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LIBRARY_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            return file.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", read_text(path), re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise Unreadable("no MACRO with a SIZE in the LEFs")
    return sizes


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    for found, what in ((units, "UNITS"), (die, "DIEAREA"), (section, "COMPONENTS")):
        if not found:
            raise Unreadable(f"{path}: no {what}")
    dbu = int(units.group(1))
    layout = {"die": [int(value) / dbu for value in die.groups()], "rows": [], "components": []}

    row = re.compile(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;", re.M)
    for site, x, y, columns, rows, step_x, step_y in row.findall(text):
        layout["rows"].append((site, int(x) / dbu, int(y) / dbu, int(columns), int(rows), int(step_x) / dbu, int(step_y) / dbu))

    component = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    for statement in statements:
        parsed = component.match(statement)
        if not parsed:
            raise Unreadable(f"{path}: unparsed component: {statement[:80]}")
        name, master, rest = parsed.groups()
        placed = placement.search(rest)
        location = (int(placed.group(2)) / dbu, int(placed.group(3)) / dbu, placed.group(4)) if placed else None
        layout["components"].append((name, master, location))
    if len(statements) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(statements)} components, header says {section.group(1)}")
    return layout


def core_box(layout, sizes):
    boxes = []
    for site, x, y, columns, rows, step_x, step_y in layout["rows"]:
        if site not in sizes:
            raise Unreadable(f"site {site} of a row is in no LEF")
        width, height = sizes[site]
        boxes.append((x, y, x + max(columns - 1, 0) * step_x + width, y + max(rows - 1, 0) * step_y + height))
    if not boxes:
        raise Unreadable("no ROW in the DEF")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def site_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^\s*SITE\s+(\S+)[ \t]*\n(.*?)^\s*END\s+\1\b", read_text(path), re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_cells(path, top):
    """Library cells under the module top, counted through its submodules
    but not into the partition or macros."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instance = re.compile(rf"^({identifier})\s*(?:#\s*\(.*?\)\s*)?({identifier})\s*(?:\[[^\]]*\]\s*)?\(.*\)$", re.S)
    declaration = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam)\b")
    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        while re.match(r"^endmodule\b", statement):
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        header = re.match(rf"^module\s+({identifier})", statement)
        if header:
            current = modules.setdefault(header.group(1), [])
            continue
        if current is None:
            raise Unreadable(f"{path}: statement outside a module: {statement[:80]}")
        if declaration.match(statement):
            continue
        parsed = instance.match(statement)
        if not parsed:
            raise Unreadable(f"{path}: unparsed statement: {statement[:80]}")
        current.append(parsed.group(1))
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")

    counts = {}

    def count(module, depth):
        if depth > 50:
            raise Unreadable(f"{path}: module {module} instantiates itself")
        for master in modules[module]:
            if LIBRARY_CELL.search(master):
                if not PHYSICAL_CELLS.match(master):
                    counts[master] = counts.get(master, 0) + 1
            elif master in modules and master != PARTITION:
                count(master, depth + 1)
    count(top, 0)
    return counts


def orient_size(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    target = TARGETS[args.level]
    results = []

    def result(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name:<13} {text}")

    try:
        sizes = lef_sizes(args.lef)
        sizes.update(site_sizes(args.lef))
        layout = read_def(args.def_file)
        counts = netlist_cells(args.netlist, target.get("module", args.level))
    except Unreadable as error:
        print(f"FAIL targets {args.level}: {error}")
        return 1
    print(f"targets {args.level}: {args.def_file}, {args.netlist}")

    # Outline and aspect
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    expected = target["die_um"]
    result("outline", abs(width - expected[0]) <= OUTLINE_TOLERANCE_UM and abs(height - expected[1]) <= OUTLINE_TOLERANCE_UM,
           f"die {width:.3f} x {height:.3f} um, specified {expected[0]:.3f} x {expected[1]:.3f}")
    aspect = width / height
    result("aspect", abs(aspect / target["aspect"] - 1) <= ASPECT_TOLERANCE,
           f"die {aspect:.4f}:1, target {target['aspect']}:1 within {ASPECT_TOLERANCE:.0%}")

    try:
        if "core_um" in target:
            core = core_box(layout, sizes)
            expected = target["core_um"]
            result("core", all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip(core, expected)),
                   "core ({:.3f} {:.3f}) ({:.3f} {:.3f}) um, specified ({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*core, *expected))
            core_aspect = (core[2] - core[0]) / (core[3] - core[1])
            result("core_aspect", abs(core_aspect / target["aspect"] - 1) <= ASPECT_TOLERANCE,
                   f"core {core_aspect:.4f}:1, target {target['aspect']}:1 within {ASPECT_TOLERANCE:.0%}")

        # Utilization: cells, taps and macros over the core
        if "utilization_pct" in target:
            missing = sorted({master for _, master, _ in layout["components"] if master not in sizes})
            if missing:
                raise Unreadable(f"masters in no LEF: {' '.join(missing[:5])}")
            used = sum(sizes[master][0] * sizes[master][1] for _, master, _ in layout["components"]
                       if not FREE_CELLS.match(master))
            core_area = (core[2] - core[0]) * (core[3] - core[1])
            utilization = 100 * used / core_area
            low, high = target["utilization_pct"]
            result("utilization", low <= utilization <= high,
                   f"{utilization:.2f}% ({used:.0f} of {core_area:.0f} um2), accepted {low:.0f}% to {high:.0f}%")

        # Channels between placed partitions, edge to facing edge
        if "partitions" in target:
            if PARTITION not in sizes:
                raise Unreadable(f"no LEF gives the size of {PARTITION}")
            boxes = []
            for name, master, location in layout["components"]:
                if master != PARTITION:
                    continue
                if location is None:
                    raise Unreadable(f"{name} is not placed")
                px, py, orient = location
                pw, ph = orient_size(sizes[PARTITION], orient)
                boxes.append((name, px, py, px + pw, py + ph))
            result("partitions", len(boxes) == target["partitions"],
                   f"{len(boxes)} {PARTITION} instances, expected {target['partitions']}")
            channels = []
            for i, a in enumerate(boxes):
                for b in boxes[i + 1:]:
                    x_overlap = min(a[3], b[3]) - max(a[1], b[1])
                    y_overlap = min(a[4], b[4]) - max(a[2], b[2])
                    if x_overlap > 0 and y_overlap > 0:
                        channels.append((-min(x_overlap, y_overlap), a[0], b[0]))
                    elif y_overlap > 0:
                        channels.append((max(a[1], b[1]) - min(a[3], b[3]), a[0], b[0]))
                    elif x_overlap > 0:
                        channels.append((max(a[2], b[2]) - min(a[4], b[4]), a[0], b[0]))
            if not channels:
                raise Unreadable("no two partitions face each other")
            widest = max(channels)
            narrowest = min(channels)
            limit = target["channel_max_um"]
            result("channels", widest[0] <= limit + 1e-6 and narrowest[0] >= 0,
                   f"{len(channels)} channels, {narrowest[0]:.3f} to {widest[0]:.3f} um "
                   f"(widest {widest[1]} to {widest[2]}), at most {limit} um")
    except Unreadable as error:
        result("layout", False, str(error))

    # SLVT share of the level's own cells, without fill, decap and taps
    total = sum(counts.values())
    flavours = {tag: sum(n for master, n in counts.items() if master.endswith("_ASAP7_75t_" + tag)) for tag in ("L", "R", "SL")}
    if total:
        share = 100 * flavours["SL"] / total
        result("slvt", share <= SLVT_MAX_PCT,
               f"{share:.1f}% of {total} cells (LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}), at most {SLVT_MAX_PCT:.0f}%")
    else:
        result("slvt", False, f"no library cell in module {target.get('module', args.level)}")

    failed = results.count(False)
    print(f"{'FAIL' if failed else 'PASS'} targets {args.level}: {failed} of {len(results)} missed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
