source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads
read_db $build_dir/10_finish.odb

# function, or shift with its own clocks and tester budgets
set mode func
if {[info exists ::env(ROUTED_MODE)]} { set mode $::env(ROUTED_MODE) }
switch $mode {
  func { set sdc $func_sdc }
  shift { set sdc $shift_sdc }
  default { error "report_routed: unknown mode $mode" }
}

read_corners
set ::clock_tree_built 1
read_constraints $sdc
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set report [expr {$mode eq "func" ? "$build_dir/routed_timing.rpt" : "$build_dir/routed_timing_$mode.rpt"}]
close [open $report w]
stage_report "routed, extracted wires, $mode mode" {
  report_corners
  puts "  pins over a limit [limit_violations]"
}
stage_report "worst setup paths, slow" {
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
}
stage_report "worst hold paths, fast" {
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
}
stage_report "limits" { report_check_types -max_slew -max_capacitance -max_fanout -violators }
