source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads
read_db $build_dir/10_finish.odb

# one corner loaded, as sign-off times it, with the parasitics named
set corner $::env(SAFT_CORNER)
set corners [list $corner]
read_corners
set ::clock_tree_built 1
read_constraints $func_sdc
read_spef -corner $corner $::env(SAFT_SPEF)

puts "timing at $corner from $::env(SAFT_SPEF)"
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -format end -digits 3
report_check_types -max_slew -max_count 3 -digits 4
