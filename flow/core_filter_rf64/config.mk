# core_filter layout settings of the 64-row derivative

DESIGN_NAME = core_filter
NETLIST = $(BUILD)/synth/core_filter/synth.v
SDC_FILE = constraints/core_filter_rf64_func.sdc
PIN_LIST = flow/core_filter_rf64/pins.txt

# Release 2.0's scripts that this level's own ones source
LEVEL_INPUTS = flow/core_filter/setup.tcl
EXTRA_INPUTS_2_place = flow/core_filter/spares.tcl
EXTRA_INPUTS_3_cts = flow/core_filter/clock.tcl
EXTRA_INPUTS_6_final = flow/core_filter/eco.tcl

# Placement
# The global placer's bin density sits a little above the 48% that the core
# is sized for, so that padding and repair still find room nearby.
PLACE_DENSITY = 0.60

# Clock tree and repair
# Hold is repaired with 10 ps in hand (ps, as in the Liberty), because flat
# timing at the top reads hold inside a block a few ps worse.
HOLD_MARGIN = 10

# Setup is repaired on the global routes to 70 ps in hand. Several path
# families (the L2 update input through the region hash, the miss queue's
# hit, the count table's write count) each land anywhere from 30 to 80 ps in
# the flow's own report from one placement detail to the next, and sign-off
# reads 20 to 28 ps more than the flow.
SETUP_MARGIN = 70
TRUNK_LAYERS = M5-M6
export TRUNK_LAYERS

# Routing
ROUTING_ADJUSTMENT = 0.25
TOP_ROUTING_LAYER = M6
