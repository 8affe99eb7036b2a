# snoop_filter top, with four core_filter partitions
include = "signoff/snoop_filter.limits.toml"
design = "designs/snoop_filter.json"

[files]
synth = "build/synth/snoop_filter/synth.v"
def = "build/flow/snoop_filter/6_final.def"

# Broadcast table payload, with the project's model written from its LEF pins
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# The partition, hardened on its own; its LEF, GDS and Liberty views come from
# its own run, and its count table banks need their entry here too
[[macro]]
name = "core_filter"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter_shift.sdc"]
