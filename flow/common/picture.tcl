# Picture of a stage's DEF, drawn by openroad, since the router draws none:
#   QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/common/picture.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and M5 and M6 straps; rails, signal wires and the
# corridor's blockage hidden
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/Routing" visible false

# Spare cells in a highlight colour
select -type Inst -name spare_g* -highlight 2

# Without an area, a session that never showed a window has no size to draw at
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] $::env(PICTURE_PNG)
