# core_filter layout settings

DESIGN_NAME = core_filter
NETLIST = $(BUILD)/synth/core_filter/synth.v
SDC_FILE = constraints/core_filter_func.sdc

# Placement
# The global placer's bin density sits a little above the 48% that the core
# is sized for, so that padding and repair still find room nearby.
PLACE_DENSITY = 0.60

# Clock tree and repair
# Hold is repaired with 10 ps in hand (ps, as in the Liberty), because flat
# timing at the top reads hold inside a block a few ps worse.
HOLD_MARGIN = 10
TRUNK_LAYERS = M5-M6
export TRUNK_LAYERS

# Routing
ROUTING_ADJUSTMENT = 0.25
TOP_ROUTING_LAYER = M6
