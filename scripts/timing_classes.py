#!/usr/bin/env python3
"""Setup paths by class from the JSON of scripts/timing_classes.tcl."""

import argparse
import fnmatch
import json
import re
import sys

VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PARTITION = re.compile(r"^u_core_filter\d/")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def is_port(pin):
    return "/" not in pin


def touches_macro(check):
    points = check.get("source_path", []) + check.get("target_clock_path", [])[-1:]
    return any(point.get("cell", "").startswith("fakeregfile") for point in points)


def classify(check, flat):
    start, end = check["startpoint"], check["endpoint"]
    ports = [pin for pin in (start, end) if is_port(pin)]
    if check.get("path_group") in ("path delay", "asynchronous"):
        return "exceptions and resets"
    if ports:
        names = " ".join(ports)
        if "mesh_" in names:
            return "west ports (mesh_*)"
        if "l2_" in names:
            return "east ports (l2_*)"
        if not flat and "hub_" in names:
            return "hub ports (hub_*)"
        return "other ports"
    if touches_macro(check):
        return "macro paths"
    if flat:
        inside = [bool(PARTITION.match(pin)) for pin in (start, end)]
        if all(inside):
            if instance_of(start).split("/")[0] == instance_of(end).split("/")[0]:
                return "partition register to register"
            return "partition to partition"
        if any(inside):
            return "top to partition" if inside[1] else "partition to top"
        return "top register to register"
    return "register to register"


def input_budget(port, budgets):
    for pattern, value in budgets:
        if fnmatch.fnmatchcase(port, pattern):
            return value
    return None


def path_figures(check, budgets):
    points = check.get("source_path", [])
    arrivals = [point["arrival"] for point in points]
    wire = 0.0
    for here, there in zip(points, points[1:]):
        if here.get("instance", "") != there.get("instance", ""):
            wire += there["arrival"] - here["arrival"]
    total = arrivals[-1] - arrivals[0] if arrivals else 0.0
    ends = {instance_of(check["startpoint"]), instance_of(check["endpoint"]), ""}
    cells, seen = [], set()
    for point in points:
        name = point.get("instance", "")
        if name not in ends and name not in seen:
            seen.add(name)
            cells.append(point.get("cell", ""))
    mix = {"L": 0, "R": 0, "SL": 0}
    for cell in cells:
        match = VT.search(cell)
        if match:
            mix[match.group(1)] += 1
    # Skew is the capture clock's latency less the launch clock's, or for an
    # input port less that of the reference register, whose arrival the
    # port's input delay starts from
    skew = None
    launch = None
    if check.get("source_clock_path"):
        launch = check["source_clock_path"][-1]["arrival"]
    elif is_port(check["startpoint"]) and points:
        budget = input_budget(check["startpoint"], budgets)
        if budget is not None:
            launch = points[0]["arrival"] - budget * 1e-12
    if launch is not None and check.get("target_clock_path"):
        skew = check["target_clock_path"][-1]["arrival"] - launch
    return {
        "depth": len(cells),
        "mix": mix,
        "wire": wire / total if total > 0 else 0.0,
        "skew": skew,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json")
    parser.add_argument("--flat", action="store_true", help="both levels, partitions named u_core_filterN/")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--title", default="")
    parser.add_argument("--input-budget", nargs="*", default=[], metavar="PATTERN=PS",
                        help="input delay of each input port class, for the skew of port paths")
    args = parser.parse_args()
    budgets = [(entry.partition("=")[0], float(entry.partition("=")[2])) for entry in args.input_budget]
    try:
        with open(args.json) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL timing classes: cannot read {args.json}: {error}")
        return 1
    classes = {}
    for check in checks:
        if check.get("path_type") != "max" or "slack" not in check:
            print(f"FAIL timing classes: unreadable path in {args.json}")
            return 1
        name = classify(check, args.flat)
        entry = classes.setdefault(name, {"wns": 0.0, "tns": 0.0, "failing": 0, "paths": 0, "worst": None})
        slack = check["slack"] * 1e12
        entry["paths"] += 1
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
        if slack < 0:
            entry["failing"] += 1
            entry["tns"] += slack
    if args.title:
        print(args.title)
    print(f"{'class':<32} {'worst ps':>9} {'TNS ps':>9} {'failing':>8} {'near':>6}")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
        print(f"{name:<32} {entry['worst']:>9.1f} {entry['tns']:>9.1f} {entry['failing']:>8} {entry['paths']:>6}")
    if not classes:
        print("(no path within the report's slack window)")
    print()
    print(f"{'slack':>7} {'class':<28} {'depth':>5} {'L/R/SL':>8} {'wire':>5} {'skew':>6}  path")
    ranked = sorted(checks, key=lambda check: check["slack"])[: args.worst]
    for check in ranked:
        figures = path_figures(check, budgets)
        mix = figures["mix"]
        skew = "" if figures["skew"] is None else f"{figures['skew'] * 1e12:.1f}"
        print(f"{check['slack'] * 1e12:>7.1f} {classify(check, args.flat):<28} {figures['depth']:>5} "
              f"{mix['L']:>2}/{mix['R']}/{mix['SL']:<3} {figures['wire'] * 100:>4.0f}% {skew:>6}  "
              f"{check['startpoint']} -> {check['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
