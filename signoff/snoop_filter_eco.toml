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
start = "build/base/build/flow/snoop_filter/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M1", "V7", "M8", "V8", "M9"]
# The rewired nets reach their cells' M1 pins through new V1 vias, whose M1
# enclosures lie inside the pins: the M1 mask is unchanged (make check-masks),
# but each enclosure counts as an M1 change here, so these nets are excepted
except = ["_00452_", "_03842_", "_03845_", "_03853_", "_08856_", "_09021_", "net10476", "net4667",
  "eco_errors_2", "eco_errors_2_keep_n", "eco_errors_2_next", "eco_errors_2_read", "eco_errors_selected",
  "eco_hint_dropped", "eco_hint_unmatched_n", "eco_mesh_reset", "eco_read_data_2", "eco_read_n",
  "scan_chain_16_384", "spare_g20_low", "spare_g23_low"]
reason = "release 1.4 changes the top in metal only, on spare cells placed in release 1.3; the nets excepted on M1 are the rewired ones, whose new V1 vias land inside the cells' M1 pins"
