source flow/settings.tcl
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
read_sdc $func_sdc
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
  global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 -overflow $place_overflow
  write_db $build_dir/4_global_place.odb
  write_def $build_dir/4_global_place.def
  exit
}

# buffer trees for the scan enable and the other wide nets, then legal places
set_placement_padding -masters $tie_master -left 1 -right 1
estimate_parasitics -placement
repair_design -case_ports
global_connect
detailed_placement
check_placement -verbose
report_design_area

write_db $build_dir/6_detail_place.odb
write_def $build_dir/6_detail_place.def
