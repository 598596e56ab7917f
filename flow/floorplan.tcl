source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/${master}_$sram_lib_corner.lib
}
read_verilog $netlist
link_design $design

# outline and rows
source $floorplan_plan
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source $platform_dir/make_tracks.tcl

# macros
set block [ord::get_db_block]
foreach place $macro_places {
  lassign $place role master x y orient
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])$role\(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master named $role"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo [ord::microns_to_dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
check_macros $core_polygon $macro_halo

# pins, with each shape wholly inside the die
foreach {layer width} $pin_widths { set half_width($layer) [expr {$width / 2.0}] }
set inward(west) {1 0}
set inward(south) {0 1}
set inward(notch_west) {-1 0}
set inward(notch_south) {0 -1}
foreach place $pin_places {
  lassign $place name layer x y edge
  lassign $inward($edge) dx dy
  set x [expr {$x + $dx * $pin_length / 2.0}]
  set y [expr {$y + $dy * $pin_length / 2.0}]
  if {$dx != 0} {
    set size [list $pin_length [expr {2 * $half_width($layer)}]]
  } else {
    set size [list [expr {2 * $half_width($layer)}] $pin_length]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# The database covers the notch with obstructions on every layer, and the
# router's checker takes each pin that abuts the notch edge as a short against
# them. They are replaced by obstructions one database unit clear of the
# notch edges, with no spacing of their own, which keep every wire out alike.
set notch_obstructions 0
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} { continue }
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbObstruction_destroy $obstruction
  set replaced [odb::dbObstruction_create $block $layer [expr {$x0 + 1}] [expr {$y0 + 1}] $x1 $y1]
  if {[$layer getType] eq "ROUTING"} { $replaced setMinSpacing 0 }
  incr notch_obstructions
}
if {$notch_obstructions == 0} {
  error "floorplan: no obstruction over the notch"
}

# placement channels
foreach box $channel_blockages {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

# taps, and rows cut around the macro halos; a row piece under 14 um would get no tap
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
