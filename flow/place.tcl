source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

set step global
if {[info exists ::env(PLACE_STEP)]} { set step $::env(PLACE_STEP) }
switch $step {
  global { read_db $build_dir/3_scan_swap.odb }
  detail { read_db $build_dir/5_scan_stitch.odb }
  default { error "place: unknown step $step" }
}

read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/${master}_$sram_lib_corner.lib
}
read_constraints $func_sdc
source $platform_dir/setRC.tcl

if {![file exists $dont_use_file]} {
  error "place: missing $dont_use_file"
}
set dont_use {}
foreach line [split [read [open $dont_use_file]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend dont_use $line
  }
}
set_dont_use [concat $dont_use $extra_dont_use]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# the placer's own repair left buffers over the macros, so repair waits for the
# detailed step, after the chains are stitched
if {$step eq "global"} {
  source $floorplan_plan
  check_macros $core_polygon $macro_halo
  source flow/read_regions.tcl
  if {$lane_regions} { source flow/lane_regions.tcl }
  if {[llength $unit_regions]} { source flow/unit_regions.tcl }
  global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 -overflow $place_overflow
  write_db $build_dir/4_global_place.odb
  write_def $build_dir/4_global_place.def
  write_verilog -remove_cells [list $tap_master] $build_dir/4_global_place.v

  # a trial legalization, not kept, shows that macros, taps and regions leave
  # legal places for every cell
  set_placement_padding -masters $tie_master -left 1 -right 1
  detailed_placement
  check_placement -verbose
  exit
}

set_placement_padding -masters $tie_master -left 1 -right 1
hold_spare_flops 1
estimate_parasitics -placement

# a buffer at every port. Case analysis hides the test controls from
# buffer_ports, so they get theirs one by one
buffer_ports
set block [ord::get_db_block]
foreach port $case_ports {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -location $location \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Each SRAM data and control input whose driver stands beyond reach gets a
# buffer of its own in front of the pin, outside the halo, so the repairs
# hold the pin's slew on a short wire and not on a route round the macros.
# Buffer and wire are kept from later repairs, which would rebuffer the wire
# from afar.
set core_box [$block getCoreArea]
set reach [ord::microns_to_dbu $sram_input_reach]
set offset [ord::microns_to_dbu [expr {$macro_halo + $sram_input_clearance}]]
set sram_input_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(addr|din|wmask|csb|web)[01]} [[$iterm getMTerm] getName]]} { continue }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] eq $tie_master} { continue }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set driver_box [$driver getBBox]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) \
      + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)}]
    if {$distance <= $reach} { continue }
    set gaps [list [expr {$pin_x - [$box xMin]}] west [expr {[$box xMax] - $pin_x}] east \
      [expr {$pin_y - [$box yMin]}] south [expr {[$box yMax] - $pin_y}] north]
    set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    switch $side {
      west { set pin_x [expr {[$box xMin] - $offset}] }
      east { set pin_x [expr {[$box xMax] + $offset}] }
      south { set pin_y [expr {[$box yMin] - $offset}] }
      north { set pin_y [expr {[$box yMax] + $offset}] }
    }
    set pin_x [expr {min(max($pin_x, [$core_box xMin]), [$core_box xMax])}]
    set pin_y [expr {min(max($pin_y, [$core_box yMin]), [$core_box yMax])}]
    set buffer [insert_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -buffer_cell $sram_input_buffer -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name sram_input -net_name sram_input_net]
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    incr sram_input_count
  }
}
puts "place: $sram_input_count SRAM inputs buffered in front of their pins"

# buffer trees for the scan enable and the other wide nets, then legal places
repair_design
detailed_placement

# spare gates and ties stay where the first legalization put them
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setPlacementStatus FIRM
  }
}

# setup repair from legal places. Cells that it moves from places that are not
# legal can land far from where it timed them, over the macros for one
estimate_parasitics -placement
if {$place_repair_settings ne ""} { source $place_repair_settings }
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect
check_supply_pins
check_placement -verbose
report_design_area

write_db $build_dir/6_detail_place.odb
write_def $build_dir/6_detail_place.def
write_verilog -remove_cells [list $tap_master] $build_dir/6_detail_place.v
