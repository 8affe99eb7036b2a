#!/usr/bin/env python3
"""Writes the measured tables and figures of the integration notes from a release run's build folder."""

import argparse
import hashlib
import json
import math
import os
import re
import sys

PARTITION = "core_filter"
TOP = "snoop_filter"
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))

# Port groups of make check-views, in the order of its tables
GROUPS = {
    PARTITION: (("hub_in", "input"), ("hub_out", "output"), ("l2_in", "input"), ("l2_out", "output"),
                ("rst_n", "input"), ("scan_in", "input"), ("scan_out", "output")),
    TOP: (("mesh_in", "input"), ("mesh_out", "output"), ("l2_in", "input"), ("l2_out", "output"),
          ("ring_in", "input"), ("ring_out", "output"), ("rst_in", "input"), ("strap_in", "input"),
          ("scan_in", "input"), ("scan_out", "output")),
}

# Output rows whose view and layout differ by more than this, in ps, get a
# row in the reconvergence credit table
CREDIT_ROW_DIFFERENCE = 5.0

ORDINALS = ("first", "second", "third", "fourth", "fifth", "sixth", "seventh", "eighth")
COUNTS = ("one", "two", "three", "four", "five", "six", "seven", "eight")


def fail(path, message):
    sys.exit(f"integration_tables: {path}: {message}")


def number(text, path, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(path, f"{what} is not a number ({text!r})")
    if not math.isfinite(value):
        fail(path, f"{what} is not finite ({text!r})")
    return value


def ps(value):
    return f"{value:.1f}"


def signed(value):
    return f"{value:+.1f}"


def count(value):
    return f"{value:,}"


def listing(words):
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


class Build:
    """Files of one build folder and of the sign-off runs that judged it."""

    def __init__(self, folder, top_variant=TOP, signoff=None, variant=""):
        if not os.path.isdir(folder):
            fail(folder, "no such build folder")
        self.folder = folder
        self.signoff = signoff if signoff else os.path.join(folder, "signoff")
        if not os.path.isdir(self.signoff):
            fail(self.signoff, "no such sign-off folder")
        # A product variant builds in a sub-folder of the repository's build
        # folder, and its sign-off runs are named LEVEL_VARIANT beside
        # release 2.0's in build/signoff
        self.suffix = f"_{variant}" if variant else ""
        self.shown = f"build/{variant}" if variant else "build"
        # A metal-only ECO of the top keeps its layout, sign-off run and
        # reports in a variant of its own, and its chains are the base's
        self.moves = {}
        if top_variant != TOP:
            self.moves = {f"flow/{TOP}/power/": f"flow/{TOP}/power/",
                          f"flow/{TOP}/scan_chains.txt": f"base/build/flow/{TOP}/scan_chains.txt",
                          f"flow/{TOP}/": f"flow/{top_variant}/",
                          f"signoff/{TOP}/": f"signoff/{top_variant}/"}

    def moved(self, relative):
        for old, new in self.moves.items():
            if relative.startswith(old):
                return new + relative[len(old):]
        return relative

    def name(self, relative):
        relative = self.moved(relative)
        if relative.startswith("signoff/"):
            run, _, rest = relative[len("signoff/"):].partition("/")
            return os.path.join(self.signoff, run + self.suffix, rest)
        return os.path.join(self.folder, relative)

    def where(self, relative):
        """A file's path as the notes give it."""
        relative = self.moved(relative)
        if relative.startswith("signoff/"):
            run, slash, rest = relative[len("signoff/"):].partition("/")
            return f"build/signoff/{run}{self.suffix}{slash}{rest}"
        return f"{self.shown}/{relative}"

    def input_file(self, key):
        """The file that a sign-off run's input key names, or None outside the build folders."""
        if key.startswith("build/signoff/"):
            full = os.path.join(self.signoff, key[len("build/signoff/"):])
            if not os.path.isfile(full):
                fail(full, "missing")
            return full
        if key.startswith(self.shown + "/"):
            return self.path(key[len(self.shown) + 1:])
        if key.startswith("build/"):
            fail(key, f"is a sign-off input outside {self.shown}, so it cannot be checked here")
        return None

    def path(self, relative):
        full = self.name(relative)
        if not os.path.isfile(full):
            fail(full, "missing")
        return full

    def lines(self, relative):
        full = self.path(relative)
        try:
            with open(full, errors="replace") as handle:
                return full, handle.read().splitlines()
        except OSError as error:
            fail(full, f"cannot be read ({error.strerror})")


def table(header, rows):
    """A simple table. Only header cells after the first may hold several lines."""
    header_lines = [cell.split("\n") for cell in header]
    if len(header_lines[0]) != 1:
        raise ValueError("the first header cell must be one line")
    for row in rows:
        if len(row) != len(header) or not row[0]:
            raise ValueError(f"bad table row {row}")
    widths = [max([len(line) for line in lines] + [len(row[index]) for row in rows])
              for index, lines in enumerate(header_lines)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()

    text = [rule]
    for depth in range(max(len(lines) for lines in header_lines)):
        text.append(line([lines[depth] if depth < len(lines) else "" for lines in header_lines]))
    text.append(rule)
    text += [line(row) for row in rows]
    text.append(rule)
    return "\n".join(text)


# Sign-off reports

def load_report(build, level):
    full = build.path(f"signoff/{level}/report.json")
    try:
        with open(full) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(full, f"cannot be read as JSON ({error})")
    for key, kind in (("verdict", str), ("release", bool), ("figures", dict), ("checks", dict), ("inputs", dict)):
        if not isinstance(report.get(key), kind):
            fail(full, f"no '{key}'")
    report["path"] = full
    return report


def figure(report, name):
    value = report["figures"].get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail(report["path"], f"no figure '{name}'")
    return number(value, report["path"], f"figure '{name}'")


def items(report, check):
    entry = report["checks"].get(check)
    if not isinstance(entry, dict) or not isinstance(entry.get("items"), list):
        fail(report["path"], f"no items of check '{check}'")
    found = {}
    for item in entry["items"]:
        if isinstance(item, dict) and isinstance(item.get("name"), str) and isinstance(item.get("text"), str):
            found[item["name"]] = item["text"]
    return found


def verdict(report):
    text = f"SIGNOFF {report['verdict']}"
    return text + (" under the release bars" if report["release"] else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_inputs(build, report):
    """Every build file that the sign-off run read must be the one in this folder."""
    checked = 0
    for key, digest in sorted(report["inputs"].items()):
        full = build.input_file(key)
        if full is None:
            continue
        if sha256(full) != digest:
            fail(full, f"differs from the file that {report['path']} judged")
        checked += 1
    if not checked:
        fail(report["path"], "lists no input from the build folder")
    return checked


# Layout and project checks

def read_clock_file(build, level, corner):
    full, lines = build.lines(f"views/{level}_{corner}.clock")
    clocks = {}
    for index, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            fail(full, f"line {index} is not 'clock mean latest'")
        clocks[words[0]] = (number(words[1], full, f"line {index}"), number(words[2], full, f"line {index}"))
    if not clocks:
        fail(full, "names no clock")
    return clocks


def read_flat_log(build, mode, tag):
    """Figures of one session of the flat report."""
    full, lines = build.lines(f"checks/clocks/{mode}_{tag}.log")
    figures = {}
    finished = None
    for line in lines:
        match = re.match(r"^(ok|MISS)\s+(setup|hold)\s+WNS (-?[\d.]+) ps", line)
        if match:
            figures[match.group(2)] = number(match.group(3), full, f"{match.group(2)} WNS")
        match = re.match(r"^(ok|MISS)\s+(insertion|skew)\s+(\S+)\s+(-?[\d.]+) ps", line)
        if match:
            figures[(match.group(2), match.group(3))] = number(match.group(4), full, line)
        match = re.match(rf"^(PASS|FAIL) flat {mode} {tag}\b", line)
        if match:
            finished = match.group(1)
    if finished is None:
        fail(full, f"has no PASS or FAIL line, so the {mode} session at {tag} did not finish")
    for key in ("setup", "hold"):
        if key not in figures:
            fail(full, f"has no {key} WNS")
    figures["result"] = finished
    return figures


class ViewResults:
    """The result files of every session of make check-views."""

    def __init__(self, build):
        self.folder = os.path.join(build.folder, "checks/views")
        self.rows = {}
        self.references = {}
        self.clocks = {}
        self.views = {}
        self.sessions = 0
        for corner, _ in CORNERS:
            for name in (f"{PARTITION}_model", f"{PARTITION}_layout", f"{TOP}_model", f"{TOP}_layout", "flat"):
                self.read_session(build, corner, name)
        self.check_groups()

    def read_session(self, build, corner, name):
        log, lines = build.lines(f"checks/views/{corner}_{name}.log")
        if name == "flat":
            step, level = "flat", TOP
        else:
            level, step = name.rsplit("_", 1)
        if not any(line.startswith(f"PASS views {step} {level} {corner}:") for line in lines):
            fail(log, f"has no PASS line for the {step} session of {level} at {corner}")
        self.sessions += 1

        full, lines = build.lines(f"checks/views/{corner}_{name}.tsv")
        if not lines or lines[-1] != "end":
            fail(full, "is cut short (no 'end' line)")
        for index, line in enumerate(lines[:-1], 1):
            fields = line.split("\t")
            where = f"line {index}"
            if fields[0] == "reference" and len(fields) == 7:
                _, level, clock, pin, early, late, kind = fields
                self.references[(corner, kind, level, clock)] = (
                    pin, number(early, full, where), number(late, full, where))
            elif fields[0] == "clock" and len(fields) == 7 and fields[3] == "view":
                _, level, clock, _, mean, latest, driver = fields
                self.views[(corner, level, clock)] = tuple(number(value, full, where) for value in (mean, latest, driver))
            elif fields[0] == "clock" and len(fields) == 5:
                _, level, clock, kind, mean = fields
                self.clocks[(corner, kind, level, clock)] = number(mean, full, where)
            elif fields[0] in ("model", "layout", "context", "flat") and len(fields) == 5 and fields[4] == "none":
                self.rows[(corner,) + tuple(fields[:4])] = None
            elif fields[0] in ("model", "layout", "context", "flat") and len(fields) == 9:
                source, level, group, side, slack, start, end, kind, credit = fields
                if kind not in ("clock", "exception"):
                    fail(full, f"{where} has path kind {kind!r}")
                self.rows[(corner, source, level, group, side)] = {
                    "slack": number(slack, full, where), "start": start, "end": end,
                    "bound": kind == "exception", "credit": number(credit, full, where)}
            else:
                fail(full, f"cannot read {where}: {line!r}")

    def file(self, corner, source, level):
        """The result file that holds one source's rows."""
        name = {"model": f"{level}_model", "layout": f"{level}_layout", "context": f"{TOP}_layout", "flat": "flat"}
        return os.path.join(self.folder, f"{corner}_{name[source]}.tsv")

    def check_groups(self):
        pairs = (("model", PARTITION), ("layout", PARTITION), ("model", TOP), ("layout", TOP),
                 ("context", PARTITION), ("flat", PARTITION))
        for corner, _ in CORNERS:
            for source, level in pairs:
                for group, _ in GROUPS[level]:
                    for side in ("setup", "hold"):
                        if (corner, source, level, group, side) not in self.rows:
                            fail(self.file(corner, source, level), f"no {source} result for {level} {group} {side}")
        expected = {(source, level, group) for source, level in pairs for group, _ in GROUPS[level]}
        found = {key[1:4] for key in self.rows}
        if found != expected:
            extra = ", ".join(" ".join(key) for key in sorted(found - expected))
            fail(self.folder, f"groups that the generator does not know: {extra}")

    def row(self, corner, source, level, group, side):
        return self.rows[(corner, source, level, group, side)]

    def compare(self, level, first, second):
        """Rows of one comparison table, and each timed pair: {(corner, group, side): (difference, bound)}."""
        rows = []
        pairs = {}
        for corner, _ in CORNERS:
            for group, _ in GROUPS[level]:
                cells = [group, corner]
                for side in ("setup", "hold"):
                    a = self.row(corner, first, level, group, side)
                    b = self.row(corner, second, level, group, side)
                    if (a is None) != (b is None):
                        fail(self.file(corner, second if a is None else first, level),
                             f"{level} {group} {side} has paths here and not in the {first if a is None else second} run")
                    if a is None:
                        cells += ["none", "none", "-"]
                        continue
                    difference = a["slack"] - b["slack"]
                    bound = a["bound"] or b["bound"]
                    pairs[(corner, group, side)] = (difference, bound)
                    cells += [ps(a["slack"]), ps(b["slack"]), signed(difference) + (" x" if bound else "")]
                rows.append(cells)
        return rows, pairs

    def reference(self, corner, kind, level, clock):
        key = (corner, kind, level, clock)
        if key not in self.references or key not in self.clocks:
            fail(self.file(corner, kind, PARTITION if kind == "flat" else level),
                 f"no {kind} reference or mean arrival of {level} {clock}")
        return self.clocks[key], self.references[key]


def read_chains(build, level):
    """Chains of one level: {number: {clock, length, flops, spares}}."""
    full, lines = build.lines(f"flow/{level}/scan_chains.txt")
    chains = {}
    current = None
    for index, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            match = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+) (\d+)", " ".join(words))
            if not match or len({match.group(1), match.group(2), match.group(3)}) != 1:
                fail(full, f"line {index} is not 'chain BIT scan_in[BIT] scan_out[BIT] CLOCK LENGTH'")
            current = int(match.group(1))
            if current in chains:
                fail(full, f"chain {current} is listed twice")
            chains[current] = {"clock": match.group(4), "length": int(match.group(5)), "flops": 0, "spares": 0}
        elif current is None or len(words) != 1:
            fail(full, f"line {index} is neither a chain nor one flop of a chain")
        else:
            chains[current]["flops"] += 1
            if words[0].startswith("spare_"):
                chains[current]["spares"] += 1
    if not chains:
        fail(full, "lists no chain")
    for chain, entry in chains.items():
        if entry["flops"] != entry["length"]:
            fail(full, f"chain {chain} is given {entry['length']} flops long and lists {entry['flops']}")
    return chains


def read_rules(build, level):
    full, lines = build.lines(f"checks/{level}/rules.log")
    counts = {}
    result = None
    for line in lines:
        match = re.match(r"^(\w+)\s+(\d+) violations$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        match = re.match(rf"^(PASS|FAIL) rules {level}\b", line)
        if match:
            result = match.group(1)
    if result is None or set(counts) != {"trunk", "padding", "reserved"}:
        fail(full, "has no verdict or no count of each rule (trunk, padding, reserved)")
    report, report_lines = build.lines(f"checks/{level}/rules.rpt")
    listed = [line for line in report_lines if line.strip()]
    if bool(listed) != bool(sum(counts.values())):
        fail(report, f"lists {len(listed)} lines against {sum(counts.values())} violations in {full}")
    return sum(counts.values()), result


def partition_places(build):
    """Partition instances of the top's routed DEF and their x, in database units."""
    full = build.path(f"flow/{TOP}/6_final.def")
    places = {}
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{PARTITION}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(full, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1)] = int(match.group(2))
    if not places:
        fail(full, f"places no {PARTITION}")
    return places


def l2_output_loads(build, instances):
    """The largest extracted net on each partition's L2 outputs, in fF: {instance: (load, pin)}."""
    full = build.path(f"signoff/{TOP}/parasitics/SS.spef")
    names = {}
    scale = None
    delimiter = ":"
    loads = {}
    net_load = None
    in_map = False
    with open(full, errors="replace") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                units = {"PF": 1000.0, "FF": 1.0}
                if len(words) != 3 or words[2].upper() not in units:
                    fail(full, f"cannot read {line.strip()!r}")
                scale = number(words[1], full, "*C_UNIT") * units[words[2].upper()]
            elif line.startswith("*DELIMITER"):
                delimiter = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if scale is None or len(words) != 3:
                    fail(full, f"cannot read {line.strip()!r}")
                net_load = number(words[2], full, words[1]) * scale
            elif in_map and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif line.startswith("*I ") and net_load is not None:
                words = line.split()
                instance, _, pin = words[1].rpartition(delimiter)
                instance = names.get(instance, instance)
                if instance in instances and words[2] == "O" and pin.startswith("l2_"):
                    if net_load > loads.get(instance, (-1.0, ""))[0]:
                        loads[instance] = (net_load, pin.replace("\\", ""))
    missing = [instance for instance in instances if instance not in loads]
    if missing:
        fail(full, f"has no net on an L2 output of {', '.join(missing)}")
    return loads


def scan_enable_slacks(build, level, instances):
    """Worst setup and hold slack from scan_en in the shift mode, {side: (slack ns, corner, endpoint)}, and
    the setup slack at each partition's scan_en pin at SS."""
    worst = {}
    partition_pins = {}
    for corner, tag in CORNERS:
        full, lines = build.lines(f"signoff/{level}/timing/shift/{tag}/sta.tsv")
        if not lines or lines[-1] != "end":
            fail(full, "is cut short (no 'end' line)")
        sides = set()
        for line in lines:
            if not line.startswith("slack\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                fail(full, f"cannot read slack row {line!r}")
            _, kind, _, _, slack, end, start = fields
            if start != "scan_en":
                continue
            side = {"max": "setup", "min": "hold"}.get(kind)
            if side is None:
                fail(full, f"slack row of unknown kind {kind!r}")
            value = number(slack, full, f"slack at {end}")
            sides.add(side)
            if side not in worst or value < worst[side][0]:
                worst[side] = (value, corner, end)
            if tag == "SS" and side == "setup" and end.endswith("/scan_en") and end.split("/")[0] in instances:
                partition_pins[end] = min(value, partition_pins.get(end, value))
        for side in ("setup", "hold"):
            if side not in sides:
                fail(full, f"times no {side} path from scan_en")
    return worst, partition_pins


def port_register_offsets(report):
    """Worst distance of a port register's clock from the mean, functional mode.

    Returns {clock: {tag: (ps, limit in ps, port registers)}}.
    """
    offsets = {}
    pattern = re.compile(r"^(-?[\d.eE+-]+) ns \(at most ([\d.eE+-]+)\), .* of (\d+) port registers over$")
    for name, text in items(report, "clocks").items():
        parts = name.split("/")
        if len(parts) != 4 or parts[0] != "port_skew" or parts[1] != "func":
            continue
        match = pattern.match(text)
        if not match:
            fail(report["path"], f"cannot read item {name}: {text!r}")
        offsets.setdefault(parts[3], {})[parts[2]] = (
            number(match.group(1), report["path"], name) * 1000,
            number(match.group(2), report["path"], name) * 1000, int(match.group(3)))
    if not offsets:
        fail(report["path"], "has no port_skew item of the func mode")
    for clock, corners in offsets.items():
        for _, tag in CORNERS:
            if tag not in corners:
                fail(report["path"], f"has no port_skew/func/{tag}/{clock} item")
    return offsets


def drop_limit(report):
    """The level's static drop and its share of the limit, both in % of the supply."""
    limits = set()
    for name, text in items(report, "ir").items():
        if name.startswith("drop/"):
            match = re.match(r"^[\d.]+ % \(at most ([\d.]+)\)", text)
            if not match:
                fail(report["path"], f"cannot read item {name}: {text!r}")
            limits.add(number(match.group(1), report["path"], name))
    if len(limits) != 1:
        fail(report["path"], "has no single drop limit over its supply nets")
    return figure(report, "ir_drop_pct"), limits.pop()


# The document

class Document:
    def __init__(self):
        self.parts = []
        self.markers = []
        self.figures = []

    def add(self, *lines):
        self.parts += lines

    def section(self, label, title):
        self.add(f".. _measured-{label}:", "", title, "-" * len(title), "")

    def piece(self, name, *blocks):
        """Text that the notes include between two marker comments."""
        start, end = f"start of {name}", f"end of {name}"
        self.markers += [start, end]
        self.add(f".. {start}", "")
        for block in blocks:
            self.add(block, "")
        self.add(f".. {end}", "")

    def substitute(self, name, value, source):
        if not value:
            raise ValueError(f"empty figure {name}")
        self.figures.append((name, value, source))

    def text(self):
        text = "\n".join(self.parts).rstrip() + "\n"
        for marker in self.markers:
            if text.count(marker) != 1:
                raise ValueError(f"marker '{marker}' is not unique in the text")
        return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", help="the release run's build folder, build or build/VARIANT unless given")
    parser.add_argument("--out", default="doc/integration_tables.rst")
    parser.add_argument("--release", help="release number, for example 1.3")
    parser.add_argument("--partition-run", help=f"the sign-off run of {PARTITION} in the runs table, for example S17")
    parser.add_argument("--top-run", help=f"the sign-off run of {TOP} in the runs table, for example S14")
    parser.add_argument("--top-variant", default=TOP, help=f"the top's flow variant, {TOP}_eco for a metal-only ECO")
    parser.add_argument("--variant", default="", help="the product variant, rf64 for the 64-row derivative")
    parser.add_argument("--signoff", help="the folder of the sign-off runs, BUILD/signoff unless given, "
                        "or beside BUILD for a variant")
    options = parser.parse_args()
    for option in ("release", "partition_run", "top_run"):
        value = getattr(options, option)
        if not value or not re.fullmatch(r"[\w.]+", value):
            fail("arguments", f"--{option.replace('_', '-')} is missing or not a plain name (got {value!r})")

    if options.variant and not re.fullmatch(r"[a-z0-9]+", options.variant):
        fail("arguments", f"--variant is not a plain name (got {options.variant!r})")
    if not options.build:
        options.build = os.path.join("build", options.variant) if options.variant else "build"
    if options.variant and not options.signoff:
        options.signoff = os.path.join(os.path.dirname(os.path.normpath(options.build)), "signoff")
    build = Build(options.build, options.top_variant, options.signoff, options.variant)
    where = build.where
    release = options.release
    runs = {PARTITION: options.partition_run, TOP: options.top_run}

    # Sign-off runs and the files they judged
    reports = {level: load_report(build, level) for level in (PARTITION, TOP)}
    checked = sum(check_inputs(build, report) for report in reports.values())
    run_name = {PARTITION: f"partition sign-off run {runs[PARTITION]}", TOP: f"top sign-off run {runs[TOP]}"}
    run_title = {PARTITION: f"Partition sign-off run {runs[PARTITION]}", TOP: f"Top sign-off run {runs[TOP]}"}

    # Project checks of the same build
    flat = {(mode, tag): read_flat_log(build, mode, tag) for mode in ("func", "shift") for _, tag in CORNERS}
    views = ViewResults(build)
    rules = {level: read_rules(build, level) for level in (PARTITION, TOP)}

    document = Document()
    document.add(".. Generated by scripts/integration_tables.py from the build folder of a release run. Do not edit.",
                 "", "Region snoop filter: measured figures", "=====================================", "")
    document.add(f"Every table and figure here is read from the build folder of the release run of release "
                 f"{release}. Each names the file it comes from, as a path in that folder (``build`` in the notes), "
                 f"and the run or check that wrote it. The integration notes include these tables and figures.", "")

    # Runs
    document.section("runs", "Runs")
    document.piece("runs", (
        f"The sign-off verdicts are read from ``{where(f'signoff/{PARTITION}/report.json')}`` and "
        f"``{where(f'signoff/{TOP}/report.json')}``, and the project's checks from their logs under "
        f"``{where('checks')}``. "
        f"Every one of the {checked} build files that the two sign-off runs list as inputs has the checksum "
        f"recorded there. The comparison step of ``make check-views`` keeps no verdict in the build folder, "
        f"so only its timing sessions are counted."), table(["Run or check", "Result"], [
            [run_title[PARTITION], verdict(reports[PARTITION])],
            [run_title[TOP], verdict(reports[TOP])],
            ["Rule script, partition", f"{rules[PARTITION][1]}, {rules[PARTITION][0]} violations"],
            ["Rule script, top", f"{rules[TOP][1]}, {rules[TOP][0]} violations"],
            ["Flat report (``make check-clocks``)",
             f"{sum(entry['result'] == 'PASS' for entry in flat.values())} of {len(flat)} sessions PASS"],
            ["View check (``make check-views``)", f"{views.sessions} of {views.sessions} timing sessions PASS"],
        ]))

    document.substitute("release", release, "the --release option")
    document.substitute("release_record", "release_" + release.replace(".", "_"), "the --release option")
    document.substitute("partition_signoff", runs[PARTITION], "the --partition-run option")
    document.substitute("top_signoff", runs[TOP], "the --top-run option")
    for level, name in ((PARTITION, "partition_verdict"), (TOP, "top_verdict")):
        document.substitute(name, verdict(reports[level]), f"``{where(f'signoff/{level}/report.json')}``, verdict")
    for level, name in ((PARTITION, "partition_rule_violations"), (TOP, "top_rule_violations")):
        document.substitute(name, f"{rules[level][0]} violations", f"``{where(f'checks/{level}/rules.log')}``")

    # Clock arrival
    document.section("clock-arrival", "Clock arrival")
    clock_files = {(level, corner): read_clock_file(build, level, corner)
                   for level in (PARTITION, TOP) for corner, _ in CORNERS}
    rows = []
    for clock in ("clk_mesh", "clk_ring"):
        for corner, tag in CORNERS:
            top_clocks = clock_files[(TOP, corner)]
            partition_clocks = clock_files[(PARTITION, corner)]
            if clock not in top_clocks:
                fail(build.name(f"views/{TOP}_{corner}.clock"), f"has no {clock}")
            session = flat[("func", tag)]
            for kind in ("insertion", "skew"):
                if (kind, clock) not in session:
                    fail(build.name(f"checks/clocks/func_{tag}.log"), f"has no {kind} of {clock}")
            partition_cell = (", ".join(ps(value) for value in partition_clocks[clock])
                              if clock in partition_clocks else "none")
            rows.append([f"``{clock}``", corner, ", ".join(ps(value) for value in top_clocks[clock]), partition_cell,
                         ps(session[("insertion", clock)]), ps(session[("skew", clock)])])
    document.piece("clock-arrival", (
        f"Read from the clock files ``{where(f'views/{TOP}_CORNER.clock')}`` and "
        f"``{where(f'views/{PARTITION}_CORNER.clock')}`` "
        f"of release {release}, and from the flat report of ``make check-clocks`` on the sign-off netlists and "
        f"parasitics of both levels (``{where('checks/clocks/func_SS.log')}``, ``func_TT.log`` and ``func_FF.log``)."),
        table(["Clock", "Corner", "Top, register\nmean and latest\nsink", "Partition,\nregister mean\nand latest sink",
               "Flat, latest sink\nfrom the port", "Flat skew"], rows))

    # Port registers
    document.section("port-registers", "Port registers")
    rows = []
    for level in (PARTITION, TOP):
        for clock, corners in sorted(port_register_offsets(reports[level]).items()):
            limits = {corners[tag][1] for _, tag in CORNERS}
            registers = {corners[tag][2] for _, tag in CORNERS}
            if len(limits) != 1 or len(registers) != 1:
                fail(reports[level]["path"], f"port_skew items of {clock} differ in limit or register count")
            rows.append([level, f"``{clock}``"] + [ps(corners[tag][0]) for _, tag in CORNERS]
                        + [ps(limits.pop()), count(registers.pop())])
    document.piece("port-registers", (
        f"Read from the clocks check of the {run_name[PARTITION]} and the {run_name[TOP]} "
        f"(``{where('signoff/LEVEL/report.json')}``, items ``port_skew/func/CORNER/CLOCK``): the largest distance, "
        f"in ps, between the clock arrival at a register on a port path and the mean arrival at the level's "
        f"registers, in the functional mode."),
        table(["Level", "Clock", "Slow", "Typical", "Fast", "Limit", "Port registers"], rows))

    # Scan chains
    document.section("scan-chains", "Scan chains")
    partition_chains = read_chains(build, PARTITION)
    top_chains = read_chains(build, TOP)
    places = partition_places(build)
    instances = sorted(places)
    numbers = []
    prefixes = set()
    for instance in instances:
        match = re.fullmatch(r"(\D*)(\d+)", instance)
        if not match:
            fail(build.name(f"flow/{TOP}/6_final.def"), f"partition instance {instance} has no number")
        prefixes.add(match.group(1))
        numbers.append(int(match.group(2)))
    if len(prefixes) != 1:
        fail(build.name(f"flow/{TOP}/6_final.def"), f"partition instances are named {listing(instances)}")
    prefix = prefixes.pop()
    stride = len(partition_chains)
    if sorted(partition_chains) != list(range(stride)) or sorted(numbers) != list(range(len(instances))):
        fail(build.name(f"flow/{PARTITION}/scan_chains.txt"), "chains or partition instances are not numbered from 0")
    if min(top_chains) != stride * len(instances):
        fail(build.name(f"flow/{TOP}/scan_chains.txt"),
             f"the top's chains start at {min(top_chains)}, not after {len(instances)} partitions of {stride} chains")

    def runs_of(chains):
        groups = []
        for chain in sorted(chains):
            key = (chains[chain]["clock"], chains[chain]["length"], chains[chain]["spares"])
            if groups and groups[-1][1] == key and groups[-1][0][-1] == chain - 1:
                groups[-1][0].append(chain)
            else:
                groups.append(([chain], key))
        return groups

    rows = []
    for index, (members, (clock, length, spares)) in enumerate(runs_of(partition_chains)):
        first, last = members[0], members[-1]
        bits = (f"{stride}p" if first == 0 else f"{stride}p+{first}") if first == last else \
            f"{stride}p+{last}:{stride}p" + (f"+{first}" if first else "")
        if len(members) == 1:
            contents = f"partition *p*'s {ORDINALS[first]} chain"
        elif first == 0:
            contents = f"partition *p*'s first {COUNTS[len(members) - 1]} chains"
        else:
            contents = f"partition *p*'s {ORDINALS[first]} to {ORDINALS[last]} chains"
        if index == 0:
            contents += f", *p* = 0 to {len(instances) - 1}"
        rows.append([f"``[{bits}]``", clock, count(length), count(spares), contents])
    for members, (clock, length, spares) in runs_of(top_chains):
        bits = f"{members[0]}" if len(members) == 1 else f"{members[-1]}:{members[0]}"
        rows.append([f"``[{bits}]``", clock, count(length), count(spares), f"the top's ``{clock}`` flops"])
    document.piece("scan-chains", (
        f"Read from the chain files ``{where(f'flow/{PARTITION}/scan_chains.txt')}`` and "
        f"``{where(f'flow/{TOP}/scan_chains.txt')}`` of release {release}, which the scan flush runs through. "
        f"Partition *p* is instance ``{prefix}``\\ *p* and drives chains {stride}\\ *p* to {stride}\\ *p* + {stride - 1}. "
        f"Spare flops are those named ``spare_*``."),
        table(["Chains", "Clock", "Flops each", "Spare flops\neach", "Contents"], rows))
    flops = len(instances) * sum(entry["length"] for entry in partition_chains.values()) + \
        sum(entry["length"] for entry in top_chains.values())
    spares = len(instances) * sum(entry["spares"] for entry in partition_chains.values()) + \
        sum(entry["spares"] for entry in top_chains.values())
    document.substitute("scan_flops", f"{count(flops)} scan flops", f"``{where('flow/LEVEL/scan_chains.txt')}``")
    document.substitute("scan_spare_flops", f"{count(spares)} spare flops",
                        f"``{where('flow/LEVEL/scan_chains.txt')}``")

    # Scan enable in the shift mode
    document.section("scan-enable", "Scan enable in the shift mode")
    rows = []
    partition_pins = {}
    for level in (PARTITION, TOP):
        worst, pins = scan_enable_slacks(build, level, instances if level == TOP else ())
        partition_pins.update(pins)
        for side in ("setup", "hold"):
            slack, corner, end = worst[side]
            rows.append([level, side, f"{slack:.3f}", corner, f"``{end}``"])
    if not partition_pins:
        fail(build.name(f"signoff/{TOP}/timing/shift/SS/sta.tsv"), "times no setup path from scan_en to a partition")
    document.piece("scan-enable", (
        f"Read from the shift mode's timing of the {run_name[PARTITION]} and the {run_name[TOP]} "
        f"(``{where('signoff/LEVEL/timing/shift/CORNER/sta.tsv')}``): the worst slack, in ns, of every path that "
        f"starts at ``scan_en``, over the slow, typical and fast corners."),
        table(["Level", "Side", "Slack", "Corner", "Endpoint"], rows))
    document.substitute("scan_enable_shift_slack", f"{min(partition_pins.values()):.2f} ns",
                        f"``{where(f'signoff/{TOP}/timing/shift/SS/sta.tsv')}``, worst setup slack from ``scan_en`` "
                        f"to a partition's ``scan_en`` pin")

    # Timing views against the layout
    tables = {}
    for label, level, first, second, title in (
            ("partition-view", PARTITION, "model", "layout", "the routed partition"),
            ("top-view", TOP, "model", "layout", "the routed top"),
            ("context-view", PARTITION, "context", "flat", "both levels flat")):
        rows, pairs = views.compare(level, first, second)
        tables[label] = pairs
        header = ["group", "corner", f"setup {first}", f"setup {second}", "diff",
                  f"hold {first}", f"hold {second}", "diff"]
        if label == "context-view":
            source = (f"Read from ``make check-views`` on the views and layouts of release {release}: the top timed "
                      f"through the partition's view (``{where(f'checks/views/CORNER_{TOP}_layout.tsv')}``, "
                      f"context rows) against both levels flat (``{where('checks/views/CORNER_flat.tsv')}``), slack in ps.")
            title_text = f"Partition pins in the top against {title}"
        else:
            source = (f"Read from ``make check-views`` on the views and layouts of release {release}: the view in "
                      f"its wrapper (``{where(f'checks/views/CORNER_{level}_model.tsv')}``) against {title} "
                      f"(``{where(f'checks/views/CORNER_{level}_layout.tsv')}``), slack in ps.")
            title_text = f"``{level}`` view against {title}"
        document.section(label, title_text)
        document.piece(label, source, table(header, rows))

    # Reconvergence credit of the output rows
    document.section("output-credits", "Output rows and their reconvergence credit")
    rows = []
    gaps_slow = []
    gaps_other = []
    for level, label in ((PARTITION, "partition-view"), (TOP, "top-view")):
        for group, direction in GROUPS[level]:
            if direction != "output":
                continue
            for side in ("setup", "hold"):
                for corner, _ in CORNERS:
                    if (corner, group, side) not in tables[label]:
                        continue
                    difference, bound = tables[label][(corner, group, side)]
                    if bound or abs(difference) <= CREDIT_ROW_DIFFERENCE:
                        continue
                    layout = views.row(corner, "layout", level, group, side)
                    gap = abs(layout["credit"] + difference)
                    if corner == "slow":
                        rows.append([level, group, side, signed(difference), ps(layout["credit"]),
                                     f"``{layout['end']}``"])
                        gaps_slow.append((gap, f"``{level}`` ``{group}`` {side}"))
                    else:
                        gaps_other.append(gap)
    if not rows:
        fail(views.folder, f"no output row differs by more than {CREDIT_ROW_DIFFERENCE} ps at the slow corner")
    document.piece("output-credits", (
        f"Read from the same results of ``make check-views``: each output row of the slow corner whose view and "
        f"layout differ by more than {CREDIT_ROW_DIFFERENCE:.0f} ps, with the clock reconvergence pessimism "
        f"that the layout's worst path removes (``{where('checks/views/slow_LEVEL_layout.tsv')}``), in ps."),
        table(["Level", "Group", "Side", "Difference", "Credit", "Worst pin in the layout"], rows))
    widest = max(gaps_slow)
    document.substitute("credit_gap_slow", f"{ps(widest[0])} ps", "``make check-views``, credit table")
    document.substitute("credit_gap_row", f"the {widest[1]} row", "``make check-views``, credit table")
    document.substitute("credit_gap_other",
                        f"{ps(max(gaps_other))} ps" if gaps_other else "any margin, since no such row is over "
                        f"{CREDIT_ROW_DIFFERENCE:.0f} ps there",
                        f"``make check-views``, output rows over {CREDIT_ROW_DIFFERENCE:.0f} ps at the typical and fast corners")

    # Port budget references
    document.section("port-references", "Port budget references")
    rows = []
    moves = []
    for corner, _ in CORNERS:
        flat_mean, (_, flat_early, flat_late) = views.reference(corner, "flat", TOP, "clk_mesh")
        top_mean, (_, top_early, top_late) = views.reference(corner, "layout", TOP, "clk_mesh")
        rows.append([corner, ps(flat_mean), f"{ps(flat_early)}, {ps(flat_late)}", ps(top_mean),
                     f"{ps(top_early)}, {ps(top_late)}"])
        moves.append((corner, flat_late - top_late, top_early - flat_early))
    document.piece("port-references", (
        f"Read from ``make check-views``: the mean ``clk_mesh`` arrival over the registers and the early and late "
        f"arrival at the reference register, flat (``{where('checks/views/CORNER_flat.tsv')}``) and at the top alone "
        f"(``{where(f'checks/views/CORNER_{TOP}_layout.tsv')}``), in ps."),
        table(["Corner", "Flat mean", "Flat reference,\nearly and late", "Top mean", "Top reference,\nearly and late"],
              rows))

    # Clock views
    document.section("clock-views", "Clock views against the layout")
    rows = []
    early = []
    for corner, _ in CORNERS:
        for level in (PARTITION, TOP):
            for clock in clock_files[(level, corner)]:
                key = (corner, level, clock)
                if key not in views.views:
                    fail(views.file(corner, "model", level), f"no view arrival of {clock}")
                if (corner, "layout", level, clock) not in views.clocks:
                    fail(views.file(corner, "layout", level), f"no layout arrival of {clock}")
                mean, _, driver = views.views[key]
                measured = views.clocks[(corner, "layout", level, clock)]
                difference = mean - (measured - driver)
                early.append((-difference, corner))
                rows.append([corner, level, clock, ps(mean), ps(measured), ps(driver), signed(difference)])
    document.piece("clock-views", (
        f"Read from ``make check-views``: the clock files' mean register arrival "
        f"(``{where('checks/views/CORNER_LEVEL_model.tsv')}``) against the layout's with the sign-off driver at the "
        f"clock port (``{where('checks/views/CORNER_LEVEL_layout.tsv')}``), in ps."),
        table(["corner", "level", "clock", "view", "layout", "driver", "diff"], rows))
    document.substitute("clock_file_early", f"{ps(min(early)[0])} to {ps(max(early)[0])} ps",
                        "``make check-views``, clock views")
    document.substitute("clock_file_early_corner", f"the {max(early)[1]}", "``make check-views``, clock views")

    # Figures in the text of the view section
    inputs = [abs(difference) for label, level in (("partition-view", PARTITION), ("top-view", TOP))
              for (corner, group, side), (difference, bound) in tables[label].items()
              if not bound and dict(GROUPS[level])[group] == "input"]
    document.substitute("view_input_gap", f"{ps(max(inputs))} ps",
                        "``make check-views``, largest input difference of both levels, bound rows aside")
    for level, label, name in ((PARTITION, "partition-view", "view_output_pessimism_partition"),
                               (TOP, "top-view", "view_output_pessimism_top")):
        worst = max(-difference for (corner, group, side), (difference, bound) in tables[label].items()
                    if not bound and dict(GROUPS[level])[group] == "output")
        document.substitute(name, f"{ps(worst)} ps", f"``make check-views``, most pessimistic output row of {level}")

    reset = views.row("slow", "layout", TOP, "rst_in", "setup")
    if reset is None or not reset["bound"]:
        fail(views.file("slow", "layout", TOP), "the worst rst_in setup path is not bound by set_max_delay")
    reset_difference, _ = tables["top-view"][("slow", "rst_in", "setup")]
    document.substitute("reset_bound_slack", f"{ps(reset['slack'])} ps",
                        f"``{where(f'checks/views/slow_{TOP}_layout.tsv')}``, ``rst_in`` setup")
    document.substitute("reset_view_optimism", f"{ps(reset_difference)} ps",
                        "``make check-views``, ``rst_in`` setup at the slow corner")
    document.substitute("reset_view_pin", f"``{reset['start']}``",
                        f"``{where(f'checks/views/slow_{TOP}_layout.tsv')}``, ``rst_in`` setup")

    registers = [abs(difference) for (corner, group, side), (difference, bound) in tables["context-view"].items()
                 if group in ("hub_in", "hub_out", "rst_n")]
    document.substitute("context_register_gap", f"{ps(max(registers))} ps",
                        "``make check-views``, ``hub_*`` and ``rst_n`` rows of the partition pins in the top")

    largest_move = max((abs(move), corner) for corner, late, early_move in moves for move in (late, early_move))
    follow = []
    for corner, late, early_move in moves:
        for group in ("l2_in", "scan_in"):
            for side, move in (("setup", late), ("hold", early_move)):
                difference, bound = tables["context-view"].get((corner, group, side), (None, True))
                if not bound:
                    follow.append(abs(difference - move))
    document.substitute("reference_move", f"{ps(largest_move[0])} ps", "``make check-views``, port budget references")
    document.substitute("reference_move_corner", f"the {largest_move[1]}",
                        "``make check-views``, port budget references")
    document.substitute("reference_follow", f"{ps(max(follow))} ps",
                        "``make check-views``, ``l2_in`` and ``scan_in`` rows against the reference moves")
    for group in ("l2_out", "scan_out"):
        for side in ("setup", "hold"):
            row = views.row("slow", "flat", PARTITION, group, side)
            if row is None:
                fail(views.file("slow", "flat", PARTITION), f"no {group} {side} path")
            document.substitute(f"flat_credit_{group}_{side}", f"{ps(row['credit'])} ps",
                                f"``{where('checks/views/slow_flat.tsv')}``, {group} {side}")
    negative = []
    for corner, _ in CORNERS:
        results = [views.row(corner, source, PARTITION, "scan_in", "setup") for source in ("context", "flat")]
        if any(result is not None and result["slack"] < 0 for result in results):
            negative.append(corner)
    document.substitute("scan_in_negative_corners",
                        f"the {listing(negative)} corner{'s' if len(negative) > 1 else ''}" if negative
                        else "no corner", "``make check-views``, ``scan_in`` setup rows of the partition pins")

    # Pins, power and margins
    west_x = min(places.values())
    if west_x == max(places.values()):
        fail(build.name(f"flow/{TOP}/6_final.def"), "the partitions do not stand in two columns")
    west = sorted(instance for instance, x in places.items() if x == west_x)
    loads = l2_output_loads(build, west)
    load, pin = max(loads.values())
    document.substitute("west_l2_load", f"{load:.1f} fF",
                        f"``{where(f'signoff/{TOP}/parasitics/SS.spef')}``, largest wire capacitance, pins aside, "
                        f"of a net on an L2 output of "
                        f"{' and '.join(f'``{instance}``' for instance in west)} (``{pin}``)")

    partition_power = figure(reports[PARTITION], "power_mw")
    top_power = figure(reports[TOP], "power_mw")
    document.substitute("partition_power", f"{partition_power:.2f} mW",
                        f"``{where(f'signoff/{PARTITION}/report.json')}``, figure ``power_mw``")
    document.substitute("top_power", f"{top_power:.1f} mW",
                        f"``{where(f'signoff/{TOP}/report.json')}``, figure ``power_mw``")
    partition_drop, _ = drop_limit(reports[PARTITION])
    top_drop, top_share = drop_limit(reports[TOP])
    document.substitute("partition_drop", f"{partition_drop:.2f}%",
                        f"``{where(f'signoff/{PARTITION}/report.json')}``, figure ``ir_drop_pct`` (worse supply net)")
    document.substitute("top_drop", f"{top_drop:.2f}%",
                        f"``{where(f'signoff/{TOP}/report.json')}``, figure ``ir_drop_pct`` (worse supply net)")
    document.substitute("block_drop", f"{partition_drop + top_drop:.2f}%", "sum of the two levels' drops")

    # The top's drop is taken to grow in proportion to the block's power,
    # which the partitions' draw through the top's grid dominates
    bound = partition_power + (top_share / top_drop - 1) * top_power / len(instances)
    document.substitute("partition_power_bound", f"{bound:.1f} mW",
                        f"the top's drop scaled with the block's power up to its {top_share:g}% share, "
                        f"shared by {len(instances)} partitions")

    for level, name in ((PARTITION, "partition_hold_fast"), (TOP, "top_hold_fast")):
        hold = min(figure(reports[level], f"hold_slack_{mode}_FF_ns") for mode in ("func", "shift")) * 1000
        document.substitute(name, f"{ps(hold)} ps",
                            f"``{where(f'signoff/{level}/report.json')}``, figures ``hold_slack_func_FF_ns`` and "
                            f"``hold_slack_shift_FF_ns``")
    document.substitute("flat_hold_fast", f"{ps(min(flat[(mode, 'FF')]['hold'] for mode in ('func', 'shift')))} ps",
                        f"``{where('checks/clocks/func_FF.log')}`` and ``shift_FF.log``, hold WNS")

    # Substitutions, and a table that traces each of them
    document.section("figures", "Figures in the text")
    document.add("The notes use these figures in their text. Each is given with its source.", "")
    document.piece("figures", "\n".join(f".. |{name}| replace:: {value}" for name, value, _ in document.figures))
    document.add(table(["Figure", "Value", "Source"],
                       [[f"``|{name}|``", f"|{name}|", source] for name, _, source in document.figures]), "")

    text = document.text()
    folder = os.path.dirname(options.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(options.out, "w") as out:
        out.write(text)
    print(f"integration_tables: wrote {options.out} from {options.build}, {len(document.figures)} figures")


if __name__ == "__main__":
    main()
