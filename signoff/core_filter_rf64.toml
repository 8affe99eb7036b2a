# core_filter partition of the 64-row derivative, hardened once and placed
# four times under snoop_filter_rf64
include = "signoff/core_filter_rf64.limits.toml"
design = "designs/core_filter_rf64.json"

[files]
synth = "build/rf64/synth/core_filter/synth.v"
def = "build/rf64/flow/core_filter/6_final.def"
gds = "build/rf64/flow/core_filter/6_final.gds"

# Count table bank halves, with the project's model written from their LEF
# pins. Power and drop read a view without the macros' own power (make
# power_views-core_filter VARIANT=rf64), and the limits add 0.94 mW to each.
# Its timing arcs are the kit's.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = "build/rf64/flow/core_filter/power/fakeregfile_64x64.lib"

# The top's payload macros, for the top's testbench, which tests the
# partition where it stands
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# Reserved bits of the miss flit must be zero and are not read
[[allow]]
what = "unread_input"
names = ["l2_miss_data[68]", "l2_miss_data[69]", "l2_miss_data[70]", "l2_miss_data[71]", "l2_miss_data[72]", "l2_miss_data[73]", "l2_miss_data[74]", "l2_miss_data[75]", "l2_miss_data[76]", "l2_miss_data[77]", "l2_miss_data[78]", "l2_miss_data[79]"]
reason = "l2_miss_data[79:68] is reserved in the miss flit (Region snoop filter: interface, Miss)"

# Scan flops are swapped in after the floorplan and stitched after placement,
# so the functional netlist is compared with scan_en held low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow; the RTL ties scan_out low and leaves scan_in unread"

[[mode]]
name = "func"
sdc = ["constraints/core_filter_rf64_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/core_filter_rf64_shift.sdc"]

# Port budgets, the derivative top's measured share of each port class
# (constraints/core_filter_rf64_func.sdc)
[[timing.port]]
name = ["hub_*", "l2_*"]
load_ff = 30.0

[[timing.port]]
name = ["hub_*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.725]

[[timing.port]]
name = ["l2_miss_*"]
modes = ["func"]
input_ns = [0.0, 0.795]
output_ns = [0.0, 0.73]

[[timing.port]]
name = ["l2_update_*"]
modes = ["func"]
input_ns = [0.0, 0.785]
output_ns = [0.0, 0.74]

[[timing.port]]
name = ["l2_snoop_*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.775]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.745]
output_ns = [0.0, 0.77]

# scan shift: the top's 4 ns and its wiring to the partition
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
