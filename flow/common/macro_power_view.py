#!/usr/bin/env python3
"""Liberty view of a macro without its own power, for the power and drop runs:

    flow/common/macro_power_view.py IN.lib OUT.lib

The view keeps every timing arc, capacitance and limit, and drops each
internal_power group and the cell's leakage, because sign-off adds the
specified macro power ([power] macro_mw) to every instance.
"""

import re
import sys


def group_end(text, start):
    """Index just past the closing brace of the group whose '{' is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced braces from offset {start}")


def strip_power(text):
    kept = []
    position = 0
    groups = 0
    for found in re.finditer(r"[ \t]*internal_power\s*\(\s*\)\s*\{", text):
        if found.start() < position:
            continue
        kept.append(text[position:found.start()])
        end = group_end(text, found.end() - 1)
        if end < len(text) and text[end] == "\n":
            end += 1
        position = end
        groups += 1
    kept.append(text[position:])
    stripped, leakages = re.subn(r"(\bcell_leakage_power\s*:\s*)[-+0-9.eE]+", r"\g<1>0", "".join(kept))
    return stripped, groups, leakages


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    source, target = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    try:
        stripped, groups, leakages = strip_power(text)
    except ValueError as error:
        sys.exit(f"macro_power_view: {source}: {error}")
    if groups == 0:
        sys.exit(f"macro_power_view: {source} has no internal_power group")
    if "internal_power" in stripped or stripped.count("{") != stripped.count("}"):
        sys.exit(f"macro_power_view: {source} was not fully stripped")
    with open(target, "w") as file:
        file.write(f"/* {source} without internal power and leakage, written by flow/common/macro_power_view.py */\n")
        file.write(stripped)
    print(f"macro_power_view: {target}, {groups} internal_power groups and {leakages} leakage values removed")


if __name__ == "__main__":
    main()
