#!/usr/bin/env python3
"""Inputs for the port budget script's self-test: a partition SDC in the
project's form, the partition's port slacks, and the slacks at the pins of
two instances in the top. The clean case gives known shares; faulty copies
hold a port in no class and an SDC line whose ports cannot be read."""

import sys
from pathlib import Path

SDC = """create_clock -name clk_mesh -period 1111 [get_ports clk_mesh]
set mesh [at_mean_arrival clk_mesh]
set hub_inputs [get_ports -filter "direction == input" hub_*]
set_input_delay {*}$mesh -max 700 $hub_inputs
set_output_delay {*}$mesh -max 725 [get_ports -filter "direction == output" hub_*]
set_input_delay {*}$mesh -max 785 [get_ports -filter "direction == input" l2_update_*]
set_output_delay {*}$mesh -max 740 [get_ports -filter "direction == output" l2_update_*]
set_input_delay {*}$mesh -max 745 [get_ports {scan_en scan_in*}]
"""

# Port slacks of the partition alone: name, direction, setup, hold
PARTITION = [
    ("clk_mesh", "input", 500.0),
    ("hub_in[0]", "input", 100.0),
    ("hub_out", "output", 50.0),
    ("l2_update_data[0]", "input", 16.0),
    ("l2_update_data[1]", "input", 30.0),
    ("l2_update_credit", "output", 60.0),
    ("scan_in[0]", "input", 120.0),
]

# Slacks at the pins of the partition's instances in the top
TOP = [
    ("u_a/hub_in[0]", "input", 150.0),
    ("u_b/hub_in[0]", "input", 90.0),
    ("u_a/hub_out", "output", 40.0),
    ("u_a/l2_update_data[0]", "input", 20.0),
    ("u_b/l2_update_data[0]", "input", 12.0),
    ("u_a/l2_update_data[1]", "input", 25.0),
    ("u_a/l2_update_credit", "output", 80.0),
    ("u_a/scan_in[0]", "input", 100.0),
]


def slacks(rows):
    return "".join(f"{name} {direction} {slack:.1f} -\n" for name, direction, slack in rows)


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "budgets.sdc").write_text(SDC)
    (folder / "budgets_partition.txt").write_text(slacks(PARTITION))
    (folder / "budgets_top.txt").write_text(slacks(TOP))
    (folder / "budgets_unclassed.txt").write_text(slacks(PARTITION + [("mesh_spare", "input", 40.0)]))
    (folder / "budgets_bad.sdc").write_text(SDC + "set_output_delay {*}$mesh -max 770 $undefined_ports\n")
    print(f"budget cases: SDC, partition and top slacks, an unclassed port and an unreadable SDC in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
