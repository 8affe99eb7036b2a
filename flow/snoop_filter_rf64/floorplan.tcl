# snoop_filter floorplan of the 64-row derivative

# Release 2.0's floorplan, sized from the derivative partition's abstract.
# The pin list keeps release 2.0's edges and order along each edge at the
# new edge lengths. The L2 ports on the east edge are left out of it and
# stay in line with the partitions' pins, where the floorplan puts them.
set recorded_pins_keep l2_*
source flow/snoop_filter/floorplan.tcl
