# Picture of the top's DEF, with the partitions' abstracts, the cells and
# macros of the west strip and the clock trunk:
#   PICTURE_DEF=... PICTURE_PNG=... [PICTURE_WIDTH=1600] QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/snoop_filter/picture.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEF)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and the partitions' abstracts, with the clock wires of M4 to
# M7, where the trunk runs along the channels; signal wires, supplies, fill
# and blockages hidden
gui::set_display_controls "Layers/*" visible false
foreach layer {M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false

# Spare cells in a highlight colour
select -type Inst -name spare_g* -highlight 2

# Without an area, a session that never showed a window has no size to draw at
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] $::env(PICTURE_PNG)
