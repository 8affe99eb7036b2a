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


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("partition", help="port slacks of the partition alone")
    parser.add_argument("top", help="slacks at the partition instances' pins in the top")
    parser.add_argument("--budget", nargs="+", required=True, metavar="PATTERN=PS",
                        help="the partition's budget of each port class, first match wins")
    args = parser.parse_args()
    try:
        partition = read_slacks(args.partition)
        top = read_slacks(args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL port budgets: {error}")
        return 1
    budgets = []
    for entry in args.budget:
        pattern, _, value = entry.partition("=")
        budgets.append((pattern, float(value)))

    by_port = {}
    for name, (direction, slack) in top.items():
        port = re.sub(r"^[^/]+/", "", name)
        by_port.setdefault(port, []).append((slack, name))

    worst = {}
    unmatched = 0
    for port, (direction, slack) in partition.items():
        pattern = next((pattern for pattern, _ in budgets if fnmatch.fnmatchcase(port, pattern)), None)
        if pattern is None or port not in by_port:
            unmatched += port not in by_port
            continue
        budget = dict(budgets)[pattern]
        top_slack, pin = min(by_port[port])
        needed = budget + slack - top_slack
        key = (pattern, direction)
        if key not in worst or needed > worst[key][0]:
            worst[key] = (needed, pin, slack, top_slack, budget)

    print(f"{'class':<12} {'dir':<6} {'budget':>7} {'measured':>9}  worst pin (partition slack, top slack)")
    for (pattern, direction), (needed, pin, slack, top_slack, budget) in sorted(worst.items()):
        print(f"{pattern:<12} {direction:<6} {budget:>7.0f} {needed:>9.1f}  {pin} ({slack:.1f}, {top_slack:.1f} ps)")
    if unmatched:
        print(f"note: {unmatched} partition ports have no timed pin in the top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
