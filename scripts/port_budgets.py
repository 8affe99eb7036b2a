#!/usr/bin/env python3
"""The partition's port budgets that the top's own timing asks for.

For each partition port, the partition alone reports slack s_p against its
budget B, and the top, timing the partition as its view, reports slack s_top
at the same pin of each instance. The budget at which the partition alone
would read the top's slack is B + s_p - s_top; the largest over the ports of
a class and the four instances is that class's measured budget.
"""

import argparse
import fnmatch
import re
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unreadable line")
            name, direction, slack, _ = fields
            slacks[name] = (direction, float(slack))
    if not slacks:
        raise ValueError(f"{path}: no slack")
    return slacks


PORTS = r"\[get_ports\s+(?:-filter\s+\"direction == (input|output)\"\s+)?(\{[^}]*\}|\S+?)\]"


def read_sdc_budgets(path):
    """Budgets from the partition's SDC: each -max set_input_delay or
    set_output_delay on the mesh clock, as ports of one direction by
    pattern. A port set may stand in a variable set on a line of its own."""
    sets = {}
    budgets = []
    clocks = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            found = re.match(r"create_clock\s.*\[get_ports\s+(\S+?)\]", line)
            if found:
                clocks.add(found.group(1))
                continue
            found = re.fullmatch(r"set\s+(\w+)\s+" + PORTS, line)
            if found:
                sets[found.group(1)] = (found.group(2), found.group(3))
                continue
            found = re.match(r"set_(input|output)_delay\s+\{\*\}\$mesh\s+-max\s+([\d.]+)\s+(.*)$", line)
            if not found:
                continue
            direction, value, target = found.groups()
            ports = re.fullmatch(PORTS, target)
            if ports:
                patterns = ports.group(2)
            elif re.fullmatch(r"\$\w+", target) and target[1:] in sets:
                patterns = sets[target[1:]][1]
            else:
                raise ValueError(f"{path}:{number}: unreadable ports '{target}'")
            for pattern in patterns.strip("{}").split():
                budgets.append((pattern, direction, float(value)))
    if not budgets:
        raise ValueError(f"{path}: no -max port delay on the mesh clock")
    return budgets, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("partition", help="port slacks of the partition alone")
    parser.add_argument("top", help="slacks at the partition instances' pins in the top")
    given = parser.add_mutually_exclusive_group(required=True)
    given.add_argument("--budget", nargs="+", metavar="PATTERN=IN[/OUT]",
                       help="the partition's input and output budget of each port class in ps, "
                            "the input's for both if one is given; first match wins")
    given.add_argument("--sdc", help="the partition's SDC, whose -max port delays give the budgets")
    args = parser.parse_args()
    try:
        partition = read_slacks(args.partition)
        top = read_slacks(args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL port budgets: {error}")
        return 1
    budgets = []
    if args.sdc:
        try:
            sdc_budgets, clocks = read_sdc_budgets(args.sdc)
            for port in clocks:
                partition.pop(port, None)
            for pattern, direction, value in sdc_budgets:
                entry = next((item for item in budgets if item[0] == pattern), None)
                if entry is None:
                    entry = (pattern, {})
                    budgets.append(entry)
                entry[1].setdefault(direction, value)
        except (OSError, ValueError) as error:
            print(f"FAIL port budgets: {error}")
            return 1
    for entry in args.budget or []:
        pattern, _, value = entry.partition("=")
        try:
            values = [float(part) for part in value.split("/")]
        except ValueError:
            values = []
        if not pattern or len(values) not in (1, 2):
            print(f"FAIL port budgets: unreadable budget '{entry}'")
            return 1
        budgets.append((pattern, {"input": values[0], "output": values[-1]}))

    by_port = {}
    for name, (direction, slack) in top.items():
        port = re.sub(r"^[^/]+/", "", name)
        by_port.setdefault(port, []).append((slack, name))

    worst = {}
    unmatched = 0
    unclassed = []
    for port, (direction, slack) in partition.items():
        pattern = next((pattern for pattern, _ in budgets if fnmatch.fnmatchcase(port, pattern)), None)
        if pattern is None:
            unclassed.append(port)
            continue
        if port not in by_port:
            unmatched += 1
            continue
        if direction not in ("input", "output"):
            print(f"FAIL port budgets: {port} has direction '{direction}'")
            return 1
        if direction not in dict(budgets)[pattern]:
            print(f"FAIL port budgets: no {direction} budget for {port} ({pattern})")
            return 1
        budget = dict(budgets)[pattern][direction]
        top_slack, pin = min(by_port[port])
        needed = budget + slack - top_slack
        key = (pattern, direction)
        if key not in worst or needed > worst[key][0]:
            worst[key] = (needed, pin, slack, top_slack, budget)

    print(f"{'class':<12} {'dir':<6} {'budget':>7} {'measured':>9} {'in hand':>8}  worst pin (partition slack, top slack)")
    over = 0
    for (pattern, direction), (needed, pin, slack, top_slack, budget) in sorted(worst.items()):
        over += needed > budget
        print(f"{pattern:<12} {direction:<6} {budget:>7.0f} {needed:>9.1f} {budget - needed:>8.1f}  "
              f"{pin} ({slack:.1f}, {top_slack:.1f} ps)")
    if unmatched:
        print(f"note: {unmatched} partition ports have no timed pin in the top")
    if unclassed:
        print(f"FAIL port budgets: {len(unclassed)} timed partition ports in no class, such as {unclassed[0]}")
        return 1
    print(f"PASS port budgets: {len(worst)} classes measured, {len(worst) - over} within their budgets, "
          f"{over} over")
    return 0


if __name__ == "__main__":
    sys.exit(main())
