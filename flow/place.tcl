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

# buffer trees for the scan enable and the other wide nets, then legal places
repair_design
detailed_placement

# setup repair from legal places. Cells that it moves from places that are not
# legal can land far from where it timed them, over the macros for one
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect
check_supply_pins
check_placement -verbose
report_design_area

write_db $build_dir/6_detail_place.odb
write_def $build_dir/6_detail_place.def
write_verilog -remove_cells [list $tap_master] $build_dir/6_detail_place.v
