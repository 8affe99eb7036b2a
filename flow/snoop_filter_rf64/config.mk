# snoop_filter layout settings of the 64-row derivative

DESIGN_NAME = snoop_filter
NETLIST = $(BUILD)/synth/snoop_filter/synth.v
SDC_FILE = constraints/snoop_filter_func.sdc
PIN_LIST = flow/snoop_filter_rf64/pins.txt

# Release 2.0's scripts that this level's own ones source
LEVEL_INPUTS = flow/snoop_filter/setup.tcl

# The partition's abstract, slow and fast models and layout (make views-core_filter)
PARTITION_LEF = $(BUILD)/views/core_filter.lef
PARTITION_LIB_SLOW = $(BUILD)/views/core_filter_slow.lib
PARTITION_LIB_FAST = $(BUILD)/views/core_filter_fast.lib
PARTITION_GDS = $(BUILD)/views/core_filter.gds
PARTITION_CLOCK_SLOW = $(BUILD)/views/core_filter_slow.clock
export PARTITION_LEF PARTITION_LIB_SLOW PARTITION_LIB_FAST PARTITION_CLOCK_SLOW
EXTRA_INPUTS_1_floorplan = $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST) $(ROUTER_SETTINGS) \
  flow/snoop_filter/floorplan.tcl flow/snoop_filter/pdn.tcl
EXTRA_INPUTS_2_place = flow/snoop_filter/spares.tcl
EXTRA_INPUTS_3_cts = $(PARTITION_CLOCK_SLOW) flow/snoop_filter/clock.tcl flow/snoop_filter/hold_launch.tcl
EXTRA_INPUTS_6_final = flow/snoop_filter/eco.tcl

# Placement
# The top's cells take under a fifth of the west strip. A bin density near
# the partition's keeps each unit's cells together, so that the hub and port
# registers stay near their pins.
PLACE_DENSITY = 0.55

# Clock tree and repair
# Hold is repaired with the partition's 10 ps in hand. The L2 inputs' paths
# into the partition pins, from which routing takes up to 9 ps, get 8 ps more
# from the flow's own constraints (setup.tcl).
HOLD_MARGIN = 10

# Setup is repaired on the global routes to 70 ps in hand, as in the
# partition. With no margin, the top's sign-off setup went from +77.2 ps
# (run 11) to +56.6 ps (run 12) once synthesis took the new partition view,
# with the payload macros' write paths worst; at 70 ps it read +67.1 ps on
# the same netlist.
SETUP_MARGIN = 70
TRUNK_LAYERS = M6-M7
export TRUNK_LAYERS

# Routing
# The corridors carry long wires and no pin access, so global routing keeps
# less capacity in hand than on the partition.
ROUTING_ADJUSTMENT = 0.15
TOP_ROUTING_LAYER = M7

# GDS, with the partition's layout beside the kit's cells
GDS_FILES = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) $(PARTITION_GDS)
EXTRA_INPUTS_6_final_gds = $(PARTITION_LEF) $(PARTITION_GDS)
$(BUILD)/flow/snoop_filter/6_final.gds: private MACRO_LEFS += $(PARTITION_LEF)

# Picture of the routed top for the README, 800 pixels wide
.PHONY: picture
PICTURE_SOURCE ?= $(BUILD)/flow/snoop_filter/6_final.def
picture: $(PICTURE_SOURCE)
	mkdir -p $(BUILD)/flow/snoop_filter/logs
	PICTURE_DEF=$< PICTURE_PNG=runs/snoop_filter_rf64_layout.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit flow/snoop_filter/picture.tcl > $(BUILD)/flow/snoop_filter/logs/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/flow/snoop_filter/logs/picture.log; false)
