# core_filter partition, hardened once and placed four times under snoop_filter
include = "signoff/core_filter.limits.toml"
design = "designs/core_filter.json"

[files]
synth = "build/synth/core_filter/synth.v"
def = "build/flow/core_filter/6_final.def"

# Count table banks, with the project's model written from their LEF pins
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/core_filter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/core_filter_shift.sdc"]

# Port budgets, derived from the top's wires in constraints/core_filter_func.sdc
[[timing.port]]
name = ["hub_*", "l2_*"]
load_ff = 30.0

[[timing.port]]
name = ["hub_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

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
