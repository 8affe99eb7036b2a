# snoop_filter top, with four core_filter partitions, built from the RTL
include = ["signoff/snoop_filter.limits.toml", "signoff/snoop_filter_common.toml"]

[files]
synth = "build/synth/snoop_filter/synth.v"
def = "build/flow/snoop_filter/6_final.def"
gds = "build/flow/snoop_filter/6_final.gds"
