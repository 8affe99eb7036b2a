# core_filter partition, hardened once and placed four times under snoop_filter
include = "signoff/core_filter.limits.toml"
design = "designs/core_filter.json"

[files]
synth = "build/synth/core_filter/synth.v"
def = "build/flow/core_filter/6_final.def"
gds = "build/flow/core_filter/6_final.gds"

# Count table banks, with the project's model written from their LEF pins.
# Their Liberty charges about 4.3 mW a bank, against the specified 1.2 mW
# that the limits add to each, so power and drop read a view without the
# banks' own power, written by make power_views-core_filter. Its timing arcs
# are the kit's.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = "build/flow/core_filter/power/fakeregfile_128x64.lib"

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
sdc = ["constraints/core_filter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/core_filter_shift.sdc"]

# Port budgets, the top's measured share of each port class (constraints/core_filter_func.sdc)
[[timing.port]]
name = ["hub_*", "l2_*"]
load_ff = 30.0

[[timing.port]]
name = ["hub_*"]
modes = ["func"]
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.74]

[[timing.port]]
name = ["l2_miss_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.765]

[[timing.port]]
name = ["l2_update_*"]
modes = ["func"]
input_ns = [0.0, 0.79]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["l2_snoop_*"]
modes = ["func"]
input_ns = [0.0, 0.76]
output_ns = [0.0, 0.775]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.73]
output_ns = [0.0, 0.76]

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
