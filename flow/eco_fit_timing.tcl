source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads

# one layout, one corner and one grade a session, as sign-off times them
set database $::env(ECO_TIMING_DB)
set corner $::env(ECO_TIMING_CORNER)
set parasitics $::env(ECO_TIMING_SPEF)
set endpoints [split [string trim [read [open $::env(SAFT_ECO_ENDPOINTS)]]] "\n"]
set report $::env(ECO_TIMING_REPORT)
switch $corner {
  slow { set library $slow_lib }
  fast { set library $fast_lib }
  default { error "eco_fit_timing: unknown corner $corner" }
}
foreach file [list $database $library $parasitics] {
  if {![file exists $file]} { error "eco_fit_timing: missing $file" }
}

read_db $database
define_corners $corner
read_liberty -corner $corner $library
foreach master $sram_masters {
  read_liberty -corner $corner $::env(SAFT_ECO_LIB_DIR)/${master}_$sram_lib_corner.lib
}
set ::clock_tree_built 1
read_constraints $func_sdc
read_spef -corner $corner $parasitics

# worst slack into each endpoint's register, setup at the slow corner and hold at the fast one
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set out [open $report w]
foreach endpoint $endpoints {
  set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $endpoint]\$*/D"]
  if {[llength $pins] != 1} { error "eco_fit_timing: [llength $pins] data pins for $endpoint" }
  set path [lindex [find_timing_paths -to $pins -path_delay $kind -group_path_count 1] 0]
  if {$path eq ""} { error "eco_fit_timing: no $kind path to $endpoint" }
  set start [get_full_name [get_property $path startpoint]]
  puts $out [format "%-26s %-5s %s %8.3f from %s" $endpoint $corner [expr {$kind eq "max" ? "setup" : "hold "}] \
    [get_property $path slack] $start]
}
close $out
puts [read [open $report]]
