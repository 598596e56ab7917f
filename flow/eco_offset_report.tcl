source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads

# the changed block as placed, before routing, in one mode at both corners
read_db $build_dir/eco_placed.odb
read_corners
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set mode $::env(ECO_MODE)
switch $mode {
  func { set sdc $func_sdc }
  shift { set sdc $shift_sdc }
  default { error "eco_offset_report: unknown mode $mode" }
}
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

set report $build_dir/eco_placed_$mode.rpt
close [open $report w]
stage_report "placed, before routing, mode $mode, estimated wires" {
  report_corners
  report_latency
}
