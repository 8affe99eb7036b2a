# snoop_filter power grid of the 64-row derivative, as in release 2.0

# The M5 strap pattern puts a VSS strap 0.108 um inside the derivative's
# east edge, and the M4 pads of its via stacks broke the end-of-line
# keep-out of ten L2 ports there (sign-off routing, top run 7). The grid
# generator keeps M5 clear of the last 0.5 um, and the keep-out goes once it
# has run.
set die_box [[flow_block] getDieArea]
set edge_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set east_keepout [create_obstruction -region [list [expr {double([$die_box xMax]) / $edge_dbu - 0.5}] 0 \
  [expr {double([$die_box xMax]) / $edge_dbu}] [expr {double([$die_box yMax]) / $edge_dbu}]] -layer M5]
source flow/snoop_filter/pdn.tcl
odb::dbObstruction_destroy $east_keepout
