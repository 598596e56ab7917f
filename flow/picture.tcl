source flow/settings.tcl

set layout $build_dir/6_detail_place.def
set picture $build_dir/placed.png
if {[info exists ::env(PICTURE_DEF)]} { set layout $::env(PICTURE_DEF) }
if {[info exists ::env(PICTURE_PNG)]} { set picture $::env(PICTURE_PNG) }

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_def $layout

# macros, pins and the placement density; supply wires and rails left out
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/li1" visible false
gui::set_display_controls "Layers/met1" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
set margin 40.0
set area [list [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
save_image -area $area -width 800 $picture
