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
# them. They are replaced by obstructions one database unit clear of the notch
# edges, which on a pin layer leave a window one spacing wide round each pin,
# so wires keep their spacing from the notch and the pins touch nothing.
proc notch_pieces {layer x0 y0 x1 y1} {
  global pin_places
  # obstructions take the spacing of wide metal
  set space [$layer getSpacing [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  set windows {}
  set edges {}
  foreach place $pin_places {
    lassign $place name pin_layer x y edge
    if {$pin_layer ne [$layer getName] || $edge ni {notch_south notch_west}} { continue }
    dict set edges $edge 1
    set half [expr {[ord::microns_to_dbu [dict get $::pin_widths $pin_layer]] / 2 + $space}]
    set along [ord::microns_to_dbu [expr {$edge eq "notch_south" ? $x : $y}]]
    lappend windows [list [expr {$along - $half}] [expr {$along + $half}]]
  }
  if {[dict size $edges] == 0} { return [list [list $x0 $y0 $x1 $y1]] }
  if {[dict size $edges] > 1} { error "floorplan: [$layer getName] carries pins on both notch edges" }
  set pieces {}
  set low [expr {[dict exists $edges notch_south] ? $x0 : $y0}]
  set high [expr {[dict exists $edges notch_south] ? $x1 : $y1}]
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window from to
    if {$from > $low} { lappend pieces [list $low $from] }
    set low $to
  }
  if {$low < $high} { lappend pieces [list $low $high] }
  set boxes {}
  if {[dict exists $edges notch_south]} {
    lappend boxes [list $x0 [expr {$y0 + $space}] $x1 $y1]
    foreach piece $pieces { lappend boxes [list [lindex $piece 0] $y0 [lindex $piece 1] [expr {$y0 + $space}]] }
  } else {
    lappend boxes [list [expr {$x0 + $space}] $y0 $x1 $y1]
    foreach piece $pieces { lappend boxes [list $x0 [lindex $piece 0] [expr {$x0 + $space}] [lindex $piece 1]] }
  }
  return $boxes
}
set notch_obstructions 0
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} { continue }
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  lassign [list [expr {[$box xMin] + 1}] [expr {[$box yMin] + 1}] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbObstruction_destroy $obstruction
  set pieces [list [list $x0 $y0 $x1 $y1]]
  if {[$layer getType] eq "ROUTING"} {
    set pieces [notch_pieces $layer $x0 $y0 $x1 $y1]

    # the router keeps no corner spacing to the notch, so the square inside
    # the inner corner stays clear
    set space [$layer getSpacing [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    lappend pieces [list [expr {$x0 - 1 - $space}] [expr {$y0 - 1 - $space}] [expr {$x0 - 1}] [expr {$y0 - 1}]]
  }
  foreach piece $pieces {
    odb::dbObstruction_create $block $layer {*}$piece
    incr notch_obstructions
  }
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
