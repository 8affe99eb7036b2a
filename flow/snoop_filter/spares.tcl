# snoop_filter spare groups

# The top's logic stands in the west strip, west of the partitions, since the
# channels and the east strip carry only wires. Three columns and six rows
# over the strip put every register within about 21 um of a grid group. More
# groups stand at the miss arbitration, the broadcast table's control, the
# hint path, the register block and the response combiner.
set spare_grid {3 6}
set spare_anchors {
  arbitration        {^\\?u_miss_arbiter[./](grant_|last_port|read_pointer|write_pointer|count|credit_owed|entry_)} 2
  broadcast_table    {^\\?u_broadcast_table[./](check_|live|mark|release_|hub_alloc_valid)} 2
  hint_path          {^\\?(u_mesh_port[./]hint_|u_broadcast_table[./]hint_)} 1
  register_block     {^\\?u_control_registers[./]} 1
  response_combiner  {^\\?u_response_combiner[./]} 1
}

proc spare_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "core_filter"} {
      set west [expr {min($west, [[$inst getBBox] xMin])}]
    }
  }
  return [list [$core xMin] [$core yMin] $west [$core yMax]]
}
