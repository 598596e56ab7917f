source flow/settings.tcl

set layout $build_dir/6_detail_place.def
if {[info exists ::env(PICTURE_DEF)]} { set layout $::env(PICTURE_DEF) }

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_def $layout

set block [ord::get_db_block]
set die [$block getDieArea]
set margin 40.0
set area [list [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]

# macros, pins and the placement density; supply wires and rails left out
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/li1" visible false
gui::set_display_controls "Layers/met1" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 800 $build_dir/placed.png

# outline, macros by name, cells and pins, for the documents. Cells this small
# are drawn only in the detailed view
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set name [lindex [split [$inst getName] .] 0]
  add_label -position [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] -anchor center -color white -size 12 $name
}
save_image -area $area -width 600 $build_dir/placed_small.png
