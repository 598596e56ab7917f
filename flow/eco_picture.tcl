source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_def $build_dir/final.def
set block [ord::get_db_block]

# the region of the new cells of the channel-offset change
set patterns {u_decode.channel_offset* eco_offset_* clkbuf_leaf_eco_offset_* hold_eco_offset_*}
set boxes {}
foreach inst [$block getInsts] {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} { lappend boxes [$inst getBBox] }
  }
}
if {![llength $boxes]} { error "eco_picture: no new cells in $build_dir/final.def" }
set margin 15.0
set x_min [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] - $margin}]
set y_min [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] - $margin}]
set x_max [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] + $margin}]
set y_max [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]] + $margin}]
puts [format "eco_picture: %d new cells in %.1f %.1f %.1f %.1f" [llength $boxes] $x_min $y_min $x_max $y_max]

# new cells highlighted among the placed cells, wires left out
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach pattern $patterns {
  select -type Inst -name $pattern -highlight 0
}
save_image -area [list $x_min $y_min $x_max $y_max] -width 1200 $build_dir/eco_region.png
