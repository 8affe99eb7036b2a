# snoop_filter top of release 1.4: ERRORS[2] by a metal-only ECO on the
# routed top of release 1.3 (Region snoop filter: specification, Metal-only ECO)
include = ["signoff/snoop_filter.limits.toml", "signoff/snoop_filter_common.toml"]

[files]
synth = "build/synth/snoop_filter/synth.v"
def = "build/flow/snoop_filter_eco/6_final.def"
gds = "build/flow/snoop_filter_eco/6_final.gds"

# Release 1.3's routed top, rebuilt from its own sources (make eco-base) and
# matched to the release's digest. Only signal wiring on M2 to M7 and its
# vias may change: the cells, their layers, fill, the clock tree, the pins,
# the outline and the M7 to M9 power grid stay as they are.
[frozen]
start = "build/base/build/flow/snoop_filter/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M1", "V7", "M8", "V8", "M9"]
reason = "release 1.4 changes the top in metal only, on spare cells placed in release 1.3"
