# core_filter spare groups

# Five columns and four rows over the core put every register within about
# 15 um of a grid group. Two more groups stand at each of the count table's
# control, its update queue and the region table's control, where a fix of
# the update rules or of allocation would land.
set spare_grid {5 4}
set spare_anchors {
  count_table_control {^\\?u_count_table[./](check_|credit_|done_valid|modify_valid|modify_from|write_valid|sweep_|update_credit)} 2
  update_queue        {^\\?u_count_table[./]queue_} 2
  region_table        {^\\?u_region_table[./](entry_valid|victim_number|inval_|snoop_invalidate)} 2
}

proc spare_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}
