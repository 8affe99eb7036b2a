#!/usr/bin/env python3
"""Writes a small two-level design for the flat clock and timing report:
netlists of both levels, their parasitics at each corner and one SDC a mode.

    python3 tests/cases/clock_cases.py OUTPUT_FOLDER

In the clean case four partitions hang on two taps, balanced to the top's own
flops. The *_bad case
adds 24 buffers on the east tap, which pushes insertion and skew over their
limits and breaks hold from the top into partitions 0 and 1, and 60 buffers
between two partition flops, which breaks setup at 800 MHz.
"""

import os
import sys

BUFFER = "BUFx4_ASAP7_75t_R"
SMALL_BUFFER = "BUFx2_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"
PINS = {BUFFER: ("A", "Y"), SMALL_BUFFER: ("A", "Y"), FLOP: ("D", "QN")}
CORNER_SCALE = {"SS": 1.1, "TT": 1.0, "FF": 0.9}


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.instances = []

    def add(self, name, master, pins):
        self.instances.append((name, master, pins))

    def chain(self, prefix, master, source, length):
        for index in range(length):
            sink = f"{prefix}{index}"
            self.add(f"u_{prefix}{index}", master, {"A": source, "Y": sink})
            source = sink
        return source

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(self.ports)});"]
        lines += [f"  {direction} {port};" for port, direction in self.ports.items()]
        nets = sorted({net for _, _, pins in self.instances for net in pins.values()} - set(self.ports))
        lines += [f"  wire {net};" for net in nets]
        for name, master, pins in self.instances:
            lines.append(f"  {master} {name} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");")
        return "\n".join(lines + ["endmodule", ""])

    def spef(self, scale):
        nets = {}
        for port, direction in self.ports.items():
            nets.setdefault(port, []).append(("*P", port, "I" if direction == "input" else "O"))
        for name, master, pins in self.instances:
            for pin, net in pins.items():
                output = pin in ("Y", "QN") or (master not in PINS and pin == "dout")
                nets.setdefault(net, []).append(("*I", f"{name}:{pin}", "O" if output else "I"))
        lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{self.name}"', '*DATE "-"', '*VENDOR "-"',
                 '*PROGRAM "clock_cases.py"', '*VERSION "1"', '*DESIGN_FLOW "-"', "*DIVIDER /",
                 "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM",
                 "*L_UNIT 1 HENRY", "", "*PORTS"]
        lines += [f"{port} {'I' if direction == 'input' else 'O'}" for port, direction in self.ports.items()]
        for net, connections in sorted(nets.items()):
            drivers = [node for kind, node, direction in connections
                       if (kind == "*P" and direction == "I") or (kind == "*I" and direction == "O")]
            cap = 0.8 * scale
            lines += ["", f"*D_NET {net} {cap * len(connections):.3f}", "*CONN"]
            lines += [f"{kind} {node} {direction}" for kind, node, direction in connections]
            lines += ["*CAP"] + [f"{i + 1} {node} {cap:.3f}" for i, (_, node, _) in enumerate(connections)]
            if drivers:
                loads = [node for _, node, _ in connections if node != drivers[0]]
                lines += ["*RES"] + [f"{i + 1} {drivers[0]} {load} {20 * scale:.1f}" for i, load in enumerate(loads)]
            lines.append("*END")
        return "\n".join(lines + [""])


def partition(bad):
    module = Module("core_filter", {"clk_mesh": "input", "din": "input", "dout": "output"})
    module.add("u_clk_root", BUFFER, {"A": "clk_mesh", "Y": "clk_root"})
    for leaf in range(2):
        module.add(f"u_clk_leaf{leaf}", BUFFER, {"A": "clk_root", "Y": f"clk_leaf{leaf}"})
    data = "din"
    for flop in range(8):
        if bad and flop == 4:
            data = module.chain("slow", SMALL_BUFFER, data, 60)
        module.add(f"u_flop{flop}", FLOP, {"CLK": f"clk_leaf{flop % 2}", "D": data, "QN": f"q{flop}"})
        data = f"q{flop}"
    module.add("u_out", SMALL_BUFFER, {"A": data, "Y": "dout"})
    return module


def top(bad):
    module = Module("snoop_filter", {"clk_mesh": "input", "clk_ring": "input", "din": "input", "dout": "output"})
    module.add("u_clk_root", BUFFER, {"A": "clk_mesh", "Y": "clk_trunk"})
    module.add("u_clk_tap_west", BUFFER, {"A": "clk_trunk", "Y": "clk_tap_west"})
    module.add("u_clk_tap_east", BUFFER, {"A": "clk_trunk", "Y": "clk_tap_east_out"})
    east = module.chain("late", SMALL_BUFFER, "clk_tap_east_out", 24 if bad else 0)
    balanced = module.chain("balance", BUFFER, "clk_trunk", 2)
    module.add("u_clk_leaf", BUFFER, {"A": balanced, "Y": "clk_leaf"})
    module.add("u_flop0", FLOP, {"CLK": "clk_leaf", "D": "din", "QN": "hub0"})
    for index in range(4):
        clock = east if index < 2 else "clk_tap_west"
        module.add(f"u_core_filter{index}", "core_filter",
                   {"clk_mesh": clock, "din": f"hub{index}", "dout": f"hub{index + 1}"})
    module.add("u_flop1", FLOP, {"CLK": "clk_leaf", "D": "hub4", "QN": "out"})
    module.add("u_out", SMALL_BUFFER, {"A": "out", "Y": "dout"})
    module.add("u_ring_root", BUFFER, {"A": "clk_ring", "Y": "ring_leaf"})
    module.add("u_ring_flop", FLOP, {"CLK": "ring_leaf", "D": "ring_d", "QN": "ring_d"})
    return module


SDC = """# snoop_filter test case, {mode} mode (ps, fF)
create_clock -name clk_mesh -period {period} [get_ports clk_mesh]
set_clock_uncertainty -setup 35 [get_clocks clk_mesh]
set_clock_uncertainty -hold 10 [get_clocks clk_mesh]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_groups -asynchronous -group clk_mesh -group clk_ring
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]
# Budgets from the clock port, past the tree's 200 ps
set_input_delay -clock clk_mesh 300 [get_ports din]
set_output_delay -clock clk_mesh 100 [get_ports dout]
"""


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: clock_cases.py OUTPUT_FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for mode, period in (("func", 1250), ("shift", 10000)):
        with open(os.path.join(folder, f"snoop_filter_{mode}.sdc"), "w") as file:
            file.write(SDC.format(mode=mode, period=period))
    for bad in (False, True):
        suffix = "_bad" if bad else ""
        for module in (partition(bad), top(bad)):
            stem = os.path.join(folder, module.name + suffix)
            with open(stem + ".v", "w") as file:
                file.write(module.verilog())
            for corner, scale in CORNER_SCALE.items():
                with open(f"{stem}_{corner}.spef", "w") as file:
                    file.write(module.spef(scale))
            print(f"{stem}.v: {len(module.instances)} instances")


if __name__ == "__main__":
    main()
