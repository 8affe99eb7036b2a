#!/usr/bin/env python3
"""Writes small layouts of both levels, as DEF and netlist, for the rule and
target scripts, and partition layouts with spare cells for the cell class,
spare table and layout comparison scripts:

    python3 tests/cases/layout_cases.py OUTPUT_FOLDER

The clean cases keep the specification's outlines, utilization, SLVT share,
clock trunk layers, padding and reserved tracks. core_filter_bad plants a
trunk wire on M3, a flop abutting a flop and another abutting a tap, an M6
wire on a reserved track, 52% utilization and a third of the flops in SLVT.
snoop_filter_bad plants a trunk wire on M5, two abutting flops, M6 and M7
wires on reserved tracks, a partition 64 nm off the reserved-track grid, a
die 10 um too wide, a 13 um channel and SLVT clock buffers.

spares holds two spare groups on the clock tree and scan chain of three
functional flops, with hold delay cells on the scan links. spares_bad_output
lets a spare NAND2 drive a functional flop's D, and spares_bad_input leaves
one spare NOR2 input unconnected. These are written as DEF only.

Sizes are the kit's LEF sizes in nm. The layouts are only read, never
routed or checked for DRC.
"""

import os
import re
import sys

SITE = 54
ROW = 270
FLOP = ("DFFHQNx1_ASAP7_75t_", 1080)
BUFFER = ("BUFx4_ASAP7_75t_", 378)
BANK = ("fakeregfile_128x64", 8360, 33600)
PARTITION = ("core_filter", 125712, 84000)
STACK_DOWN_FROM_M6 = ["VIA56", "VIA45", "VIA34", "VIA23", "VIA12"]


def via_stack(x, y, vias):
    layers = {"VIA67": "M7", "VIA56": "M6", "VIA45": "M5", "VIA34": "M4", "VIA23": "M3", "VIA12": "M2"}
    return [f"NEW {layers[via]} ( {x} {y} ) {via}" for via in vias]


def route(*parts):
    return "\n      + ROUTED " + "\n      ".join(parts)


class Layout:
    def __init__(self, design, width, height):
        self.design = design
        self.width = width
        self.height = height
        self.rows = []
        self.tracks = []
        self.components = []
        self.pins = []
        self.special = []
        self.nets = []
        self.cells = []

    def row(self, x, y, sites, index):
        orient = "N" if index % 2 == 0 else "FS"
        self.rows.append(f"ROW ROW_{len(self.rows)} asap7sc7p5t {x} {y} {orient} DO {sites} BY 1 STEP {SITE} 0 ;")
        return orient

    def place(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append(f"- {name} {master} + {status} ( {x} {y} ) {orient} ;")

    def cell(self, name, master, x, y, orient, pins):
        self.place(name, master, x, y, orient)
        self.cells.append((name, master, pins))

    def net(self, name, connections, use="", routing=""):
        text = f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        if use:
            text += f" + USE {use}"
        self.nets.append(text + routing + " ;")

    def write_def(self, path):
        lines = [
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.design} ;",
            "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {self.width} {self.height} ) ;",
            *self.rows, *self.tracks,
            f"COMPONENTS {len(self.components)} ;", *self.components, "END COMPONENTS",
            f"PINS {len(self.pins)} ;", *self.pins, "END PINS",
            f"SPECIALNETS {len(self.special)} ;", *self.special, "END SPECIALNETS",
            f"NETS {len(self.nets)} ;", *self.nets, "END NETS", "END DESIGN", "",
        ]
        with open(path, "w") as file:
            file.write("\n".join(lines))

    def write_netlist(self, path, ports, blocks):
        lines = [f"module {self.design} ({', '.join(name for name, _ in ports)});"]
        lines += [f"  {direction} {name};" for name, direction in ports]
        wires = sorted({net for _, _, pins in self.cells + blocks for net in pins.values()} - {p for p, _ in ports})
        lines += [f"  wire {net};" for net in wires]
        for name, master, pins in self.cells + blocks:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {master} {name} ({connections});")
        lines += ["endmodule", ""]
        with open(path, "w") as file:
            file.write("\n".join(lines))


def partition(bad):
    layout = Layout("core_filter", *PARTITION[1:])
    core_x, core_y, sites, rows = 1080, 1080, 2288, 303
    orients = [layout.row(core_x, core_y + ROW * i, sites, i) for i in range(rows)]
    layout.tracks = ["TRACKS Y 16 DO 1313 STEP 64 LAYER M6 ;", "TRACKS X 12 DO 2619 STEP 48 LAYER M5 ;"]

    # Banks in mirrored pairs under the north edge
    bank_y = core_y + ROW * rows - BANK[2]
    blocks = []
    for index, (x, orient) in enumerate([(15552, "FN"), (38880, "N"), (76032, "FN"), (99360, "N")]):
        layout.place(f"u_bank{index}", BANK[0], x, bank_y, orient, "FIXED")
        blocks.append((f"u_bank{index}", BANK[0], {"clk": f"clk_leaf{index % 2}"}))

    # Clock tree in row 70: root, two leaf buffers, trunk on M5 and M6
    tree_row = 70
    tree_y = core_y + ROW * tree_row
    trunk_y = 20112
    cells = {"u_clk_root": 61290, "u_clk_leaf0": 30240, "u_clk_leaf1": 92340}
    for name, x in cells.items():
        out = "clk_trunk" if name == "u_clk_root" else "clk_" + name[6:]
        source = "clk_mesh" if name == "u_clk_root" else "clk_trunk"
        layout.cell(name, BUFFER[0] + "R", x, tree_y, orients[tree_row], {"A": source, "Y": out})
    layout.pins.append("- clk_mesh + NET clk_mesh + DIRECTION INPUT + USE CLOCK\n"
                       "  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 61548 0 ) N ;")
    layout.net("clk_mesh", [("PIN", "clk_mesh"), ("u_clk_root", "A")], "CLOCK",
               route("M5 ( 61548 0 ) ( * 20112 )", *via_stack(61548, trunk_y, STACK_DOWN_FROM_M6[1:])))
    trunk = ["M6 ( 30290 20112 ) ( 92390 20112 )"]
    for x in (30290, 61590, 92390):
        trunk += via_stack(x, trunk_y, STACK_DOWN_FROM_M6)
    if bad:
        trunk.append("NEW M3 ( 45000 20112 ) ( 45000 22000 )")
    layout.net("clk_trunk", [("u_clk_root", "Y"), ("u_clk_leaf0", "A"), ("u_clk_leaf1", "A")], "CLOCK", route(*trunk))

    # Flops below the banks, one site apart, to 48% (52% when bad) of the
    # core, with every fifth (third when bad) one SLVT
    core_area = sites * SITE * rows * ROW
    bank_area = 4 * BANK[1] * BANK[2]
    target = 0.52 if bad else 0.48
    flop_count = round((target * core_area - bank_area - 3 * BUFFER[1] * ROW) / (FLOP[1] * ROW))
    slvt_every = 3 if bad else 5
    leaves = {0: [], 1: []}
    flop = 0
    for row in range(rows):
        if row in (tree_row - 1, tree_row, tree_row + 1):
            continue
        if (row + 1) * ROW + core_y > bank_y - 540:
            break
        for slot in range(sites // 22):
            if flop == flop_count:
                break
            if row in (1, 2, 3) and slot == 1:
                continue
            x = core_x + SITE * (1 + 22 * slot)
            if bad and row == 0 and slot == 1:
                x -= 2 * SITE
            vt = "SL" if flop % slvt_every == 0 else "R"
            name = f"u_flop{flop}"
            leaf = f"clk_leaf{flop % 2}"
            layout.cell(name, FLOP[0] + vt, x, core_y + ROW * row, orients[row],
                        {"CLK": leaf, "D": f"d{flop}", "QN": f"d{flop + 1}"})
            leaves[flop % 2].append((name, "CLK"))
            flop += 1
    if flop < flop_count:
        raise SystemExit(f"only {flop} of {flop_count} flops fit")
    for leaf, sinks in leaves.items():
        layout.net(f"clk_leaf{leaf}", [(f"u_clk_leaf{leaf}", "Y")] + sinks, "CLOCK")

    # Right beside the first flop of rows 1 to 3: a decap and a filler, which
    # count as free sites, and a tap, which does not and stands clear unless bad
    for row, master in ((1, "DECAPx2_ASAP7_75t_R"), (2, "FILLER_ASAP7_75t_R"), (3, "TAPCELL_ASAP7_75t_R")):
        site = 21 if master != "TAPCELL_ASAP7_75t_R" or bad else 32
        layout.place(f"u_{master.split('_')[0].lower()}{row}", master, core_x + SITE * site, core_y + ROW * row, orients[row])

    # M6: straps on free tracks, a wire on the track next to a reserved one,
    # and when bad a wire on a reserved track
    straps = {"VDD": [], "VSS": []}
    for group in range(0, 1300 // 4, 8):
        reserved = 16 + 256 * group
        if reserved < core_y:
            continue
        if reserved + 256 > 53232:
            break
        straps["VSS"].append(reserved + 64)
        straps["VDD"].append(reserved + 192)
    for net, ys in straps.items():
        wires = " NEW ".join(f"M6 32 + SHAPE STRIPE ( {core_x} {y} ) ( {core_x + sites * SITE} {y} )" for y in ys)
        layout.special.append(f"- {net} ( * {net} ) + ROUTED {wires} + USE {'POWER' if net == 'VDD' else 'GROUND'} ;")
    layout.net("d5", [("u_flop4", "QN"), ("u_flop5", "D")], "", route("M6 ( 10000 2128 ) ( 20000 2128 )"))
    if bad:
        layout.net("d7", [("u_flop6", "QN"), ("u_flop7", "D")], "", route("M6 ( 40000 2064 ) ( 50000 2064 )"))
    return layout, [("clk_mesh", "input")], blocks


def top(bad):
    width = 370000 if bad else 360000
    height = 180000
    layout = Layout("snoop_filter", width, height)
    layout.tracks = ["TRACKS Y 16 DO 2813 STEP 64 LAYER M6 ;", f"TRACKS X 16 DO {(width - 16) // 64 + 1} STEP 64 LAYER M7 ;"]

    # Partitions: north row at R0, south row mirrored, 12 um between the columns
    east = 225256 if bad else 224256
    west = 86544
    north = 96000
    south = 576 if bad else 512
    blocks = []
    for name, x, y, orient in (("u_core_filter0", east, north, "N"), ("u_core_filter1", east, south, "FS"),
                               ("u_core_filter2", west, north, "N"), ("u_core_filter3", west, 512, "FS")):
        layout.place(name, PARTITION[0], x, y, orient, "FIXED")
        tap = "clk_tap_east" if x == east else "clk_tap_west"
        blocks.append((name, PARTITION[0], {"clk_mesh": tap}))

    # Rows in the west strip and along the central channel
    for i in range(20):
        layout.row(1080, 86400 + ROW * i, 1480, i)
    for i in range(39):
        layout.row(86952, 84780 + ROW * i, 4781, i)
    tree_y = 86400 + ROW * 9

    # clk_mesh: west pin on M6, root, trunk on M6 with a jog on M7, two taps
    # in the channel and a leaf buffer for the top's own flops
    vt = {name: "R" for name in ("u_clk_root", "u_clk_tap_west", "u_clk_tap_east", "u_clk_leaf", "u_ring_root")}
    vt["u_clk_tap_west"] = "SL"
    if bad:
        vt = {name: "SL" for name in vt}
    layout.cell("u_clk_root", BUFFER[0] + vt["u_clk_root"], 60048, tree_y, "FS", {"A": "clk_mesh", "Y": "clk_trunk"})
    layout.cell("u_clk_leaf", BUFFER[0] + vt["u_clk_leaf"], 30024, tree_y, "FS", {"A": "clk_trunk", "Y": "clk_leaf"})
    channel_y = 84780 + ROW * 15
    layout.cell("u_clk_tap_west", BUFFER[0] + vt["u_clk_tap_west"], 150012, channel_y, "FS",
                {"A": "clk_trunk", "Y": "clk_tap_west"})
    layout.cell("u_clk_tap_east", BUFFER[0] + vt["u_clk_tap_east"], 285066, channel_y, "FS",
                {"A": "clk_trunk", "Y": "clk_tap_east"})
    layout.pins.append("- clk_mesh + NET clk_mesh + DIRECTION INPUT + USE CLOCK\n"
                       "  + LAYER M6 ( 0 -16 ) ( 200 16 ) + PLACED ( 0 88912 ) N ;")
    layout.net("clk_mesh", [("PIN", "clk_mesh"), ("u_clk_root", "A")], "CLOCK",
               route("M6 ( 0 88912 ) ( 60100 88912 )", *via_stack(60100, 88912, STACK_DOWN_FROM_M6)))
    trunk = ["M6 ( 30070 88976 ) ( 150096 88976 )", "NEW M6 ( 150096 88976 ) VIA67",
             "NEW M7 ( 150096 88976 ) ( 150096 89040 )", "NEW M6 ( 150096 89040 ) VIA67",
             "NEW M6 ( 150050 89040 ) ( 285100 89040 )"]
    trunk += via_stack(30070, 88976, STACK_DOWN_FROM_M6) + via_stack(60348, 88976, STACK_DOWN_FROM_M6)
    trunk += via_stack(150050, 89040, STACK_DOWN_FROM_M6) + via_stack(285100, 89040, STACK_DOWN_FROM_M6)
    layout.net("clk_trunk", [("u_clk_root", "Y"), ("u_clk_leaf", "A"), ("u_clk_tap_west", "A"),
                             ("u_clk_tap_east", "A")], "CLOCK", route(*trunk))
    layout.net("clk_tap_west", [("u_clk_tap_west", "Y"), ("u_core_filter2", "clk_mesh"),
                                ("u_core_filter3", "clk_mesh")], "CLOCK")
    layout.net("clk_tap_east", [("u_clk_tap_east", "Y"), ("u_core_filter0", "clk_mesh"),
                                ("u_core_filter1", "clk_mesh")], "CLOCK")

    # The top's own flops in the west strip, one site apart (abutting when bad)
    sinks = []
    for flop in range(10):
        row = flop // 5
        x = 1080 + SITE * (1 + 22 * (flop % 5))
        if bad and flop == 1:
            x -= 2 * SITE
        layout.cell(f"u_flop{flop}", FLOP[0] + "R", x, 86400 + ROW * row, "N" if row % 2 == 0 else "FS",
                    {"CLK": "clk_leaf", "D": f"d{flop}", "QN": f"d{flop + 1}"})
        sinks.append((f"u_flop{flop}", "CLK"))
    layout.net("clk_leaf", [("u_clk_leaf", "Y")] + sinks, "CLOCK")

    # clk_ring: north pin on M7, down to its root buffer in the west strip
    ring_y = 86400 + ROW * 19
    layout.cell("u_ring_root", BUFFER[0] + vt["u_ring_root"], 20088, ring_y, "FS", {"A": "clk_ring", "Y": "clk_ring_leaf"})
    layout.cell("u_ring_flop", FLOP[0] + "R", 1620, ring_y, "FS", {"CLK": "clk_ring_leaf", "D": "ring_d", "QN": "ring_d"})
    layout.pins.append("- clk_ring + NET clk_ring + DIRECTION INPUT + USE CLOCK\n"
                       f"  + LAYER M7 ( -16 -200 ) ( 16 0 ) + PLACED ( 20112 {height} ) N ;")
    ring = [f"M7 ( 20112 {height} ) ( 20112 91600 )", "NEW M7 ( 20112 91600 ) VIA67"]
    ring += via_stack(20112, 91600, STACK_DOWN_FROM_M6)
    if bad:
        ring.append("NEW M5 ( 20112 100000 ) ( 20112 120000 )")
    layout.net("clk_ring", [("PIN", "clk_ring"), ("u_ring_root", "A")], "CLOCK", route(*ring))
    layout.net("clk_ring_leaf", [("u_ring_root", "Y"), ("u_ring_flop", "CLK")], "CLOCK")

    # Corridor wires across the partitions on free tracks, and when bad on
    # reserved ones
    layout.net("d2", [("u_flop1", "QN"), ("u_flop2", "D")], "",
               route("M6 ( 88000 120976 ) ( 346000 120976 )", "NEW M7 ( 256144 1000 ) ( 256144 170000 )"))
    if bad:
        layout.net("d3", [("u_flop2", "QN"), ("u_flop3", "D")], "",
                   route("M6 ( 88000 120848 ) ( 346000 120848 )", "NEW M7 ( 256016 1000 ) ( 256016 170000 )"))
    return layout, [("clk_mesh", "input"), ("clk_ring", "input")], blocks


SPARE_GROUP = [
    ("flop0", "SDFHx1_ASAP7_75t_R", 1350), ("flop1", "SDFHx1_ASAP7_75t_R", 1350),
    ("flop2", "SDFHx1_ASAP7_75t_R", 1350), ("flop3", "SDFHx1_ASAP7_75t_R", 1350),
    ("nand2_0", "NAND2x1_ASAP7_75t_L", 324), ("nand2_1", "NAND2x1_ASAP7_75t_L", 324),
    ("nor2_0", "NOR2x1_ASAP7_75t_L", 324), ("nor2_1", "NOR2x1_ASAP7_75t_L", 324),
    ("aoi22", "AOI22x1_ASAP7_75t_L", 540), ("oai22", "OAI22x1_ASAP7_75t_L", 540),
    ("xor2", "XOR2x1_ASAP7_75t_L", 648), ("xnor2", "XNOR2x1_ASAP7_75t_L", 648),
    ("ao22", "AO22x1_ASAP7_75t_L", 486), ("inv_0", "INVx1_ASAP7_75t_L", 162),
    ("inv_1", "INVx1_ASAP7_75t_L", 162), ("buf", "BUFx2_ASAP7_75t_L", 270),
    ("tie", "TIELOx1_ASAP7_75t_L", 162),
]
SPARE_INPUTS = {"nand2": "A B", "nor2": "A B", "xor2": "A B", "xnor2": "A B", "aoi22": "A1 A2 B1 B2",
                "oai22": "A1 A2 B1 B2", "ao22": "A1 A2 B1 B2", "inv": "A", "buf": "A", "flop": "D"}
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
DELAY = "HB1xp67_ASAP7_75t_R"


def spares(fault):
    suffix = f"_bad_{fault}" if fault else ""
    layout = Layout("core_filter", 34560, 8640)
    core_x, core_y = 1080, 1080
    orients = [layout.row(core_x, core_y + ROW * i, 600, i) for i in range(24)]

    def at(row, x):
        return x, core_y + ROW * row, orients[row]

    # Two groups as the flow builds them: flops in one row, gates and the
    # tie in the row above, two sites apart
    ties = {}
    for group, (row, left) in enumerate(((2, 2160), (14, 19440))):
        prefix = f"spare_g{group:02d}"
        ties[prefix] = [(f"{prefix}_tie", "L")]
        x = {row: left, row + 1: left}
        for kind, master, width in SPARE_GROUP:
            cell_row = row if kind.startswith("flop") else row + 1
            layout.place(f"{prefix}_{kind}", master, *at(cell_row, x[cell_row]))
            x[cell_row] += width + 2 * SITE
            gate = "flop" if kind.startswith("flop") else re.sub(r"_[0-9]+$", "", kind)
            for pin in SPARE_INPUTS.get(gate, "").split():
                if not (fault == "input" and f"{prefix}_{kind}" == "spare_g01_nor2_1" and pin == "B"):
                    ties[prefix].append((f"{prefix}_{kind}", pin))
    for name, connections in ties.items():
        layout.net(f"{name}_low", connections)
    layout.net("spare_g01_buf_y", [("spare_g01_buf", "Y")])

    # Functional flops, their clock buffer, port buffers and hold cells
    for index, x in enumerate((2160, 8640, 15120)):
        layout.place(f"u_flop{index}", SCAN_FLOP, *at(8, x))
    layout.place("clkbuf_0", BUFFER[0] + "R", *at(7, 8640))
    layout.place("input1", "BUFx2_ASAP7_75t_R", *at(0, 2160))
    layout.place("output3", "BUFx2_ASAP7_75t_R", *at(0, 30240))
    for index, x in enumerate((4320, 6480, 17280, 21600), 1):
        layout.place(f"hold{index}", DELAY, *at(10, x))
    ports = (("clk_mesh", "INPUT", "CLOCK", 8640), ("scan_en", "INPUT", "SCAN", 10800),
             ("scan_in[0]", "INPUT", "SCAN", 2160), ("scan_out[0]", "OUTPUT", "SCAN", 30240))
    for name, direction, use, x in ports:
        layout.pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE {use}\n"
                           f"  + LAYER M4 ( -12 0 ) ( 12 200 ) + PLACED ( {x} 0 ) N ;")

    # Clock and scan enable to every flop
    flops = [f"u_flop{index}" for index in range(3)]
    flops += [f"spare_g{group:02d}_flop{index}" for group in range(2) for index in range(4)]
    layout.net("clk_mesh", [("PIN", "clk_mesh"), ("clkbuf_0", "A")], "CLOCK")
    layout.net("clk_leaf", [("clkbuf_0", "Y")] + [(flop, "CLK") for flop in flops], "CLOCK")
    layout.net("scan_en", [("PIN", "scan_en")] + [(flop, "SE") for flop in flops], "SCAN")

    # Scan chain: scan_in, u_flop0, both groups' flops, u_flop1, u_flop2,
    # scan_out. Hold cells sit on the link into the first spare flop, between
    # two spare flops and out of the last one, and on u_flop0 to u_flop1's D.
    # When bad, a spare NAND2 drives u_flop2's D in place of u_flop1's QN.
    layout.net("scan_in[0]", [("PIN", "scan_in[0]"), ("input1", "A")])
    layout.net("scan_head", [("input1", "Y"), ("u_flop0", "SI")])
    layout.net("q0", [("u_flop0", "QN"), ("hold2", "A"), ("hold4", "A")])
    layout.net("hold2_y", [("hold2", "Y"), ("u_flop1", "D")])
    layout.net("hold4_y", [("hold4", "Y"), ("spare_g00_flop0", "SI")])
    layout.net("spare_q0", [("spare_g00_flop0", "QN"), ("hold1", "A")])
    layout.net("hold1_y", [("hold1", "Y"), ("spare_g00_flop1", "SI")])
    chain = [f"spare_g{group:02d}_flop{index}" for group in range(2) for index in range(4)]
    for index, (source, sink) in enumerate(zip(chain[1:-1], chain[2:]), 1):
        layout.net(f"spare_q{index}", [(source, "QN"), (sink, "SI")])
    layout.net("spare_q7", [("spare_g01_flop3", "QN"), ("hold3", "A")])
    layout.net("hold3_y", [("hold3", "Y"), ("u_flop1", "SI")])
    q1 = [("u_flop1", "QN"), ("u_flop2", "SI")]
    if fault == "output":
        layout.net("spare_g00_nand2_0_y", [("spare_g00_nand2_0", "Y"), ("u_flop2", "D")])
    else:
        q1.append(("u_flop2", "D"))
    layout.net("q1", q1)
    layout.net("q2", [("u_flop2", "QN"), ("output3", "A"), ("u_flop0", "D")])
    layout.net("scan_out[0]", [("output3", "Y"), ("PIN", "scan_out[0]")])
    return layout, suffix


def partition_lef(path):
    width, height = PARTITION[1] / 1000, PARTITION[2] / 1000
    with open(path, "w") as file:
        file.write(f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO core_filter
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE {width} BY {height} ;
  PIN clk_mesh
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 61.536 0 61.560 0.2 ;
    END
  END clk_mesh
END core_filter
END LIBRARY
""")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: layout_cases.py OUTPUT_FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    partition_lef(os.path.join(folder, "core_filter.lef"))
    for build in (partition, top):
        for bad in (False, True):
            layout, ports, blocks = build(bad)
            stem = os.path.join(folder, layout.design + ("_bad" if bad else ""))
            layout.write_def(stem + ".def")
            layout.write_netlist(stem + ".v", ports, blocks)
            print(f"{stem}.def, {stem}.v: {len(layout.components)} components")
    for fault in (None, "output", "input"):
        layout, suffix = spares(fault)
        path = os.path.join(folder, f"spares{suffix}.def")
        layout.write_def(path)
        print(f"{path}: {len(layout.components)} components")


if __name__ == "__main__":
    main()
