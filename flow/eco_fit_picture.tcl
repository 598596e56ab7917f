source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_def $build_dir/final.def
set block [ord::get_db_block]

# the rerouted nets and every cell on them
set nets {}
foreach line [split [read [open $::env(SAFT_ECO_PLANNED)]] "\n"] {
  set name [string trim [lindex [split $line "#"] 0]]
  if {$name ne ""} { lappend nets $name }
}
set boxes {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_fit_picture: no net $name in $build_dir/final.def" }
  foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
}
set margin 10.0
set x_min [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] - $margin}]
set y_min [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] - $margin}]
set x_max [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] + $margin}]
set y_max [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]] + $margin}]
puts [format "eco_fit_picture: %d nets, %d pins in %.1f %.1f %.1f %.1f" [llength $nets] [llength $boxes] $x_min $y_min $x_max $y_max]

# spares of the change and their cluster highlighted, rerouted nets drawn, other wires and supplies hidden
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/li1" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true
select -type Inst -name "spare_*" -highlight 2
foreach name $nets {
  select -type Net -name $name -highlight 0
}
save_image -area [list $x_min $y_min $x_max $y_max] -width 1200 $build_dir/eco_fit.png
