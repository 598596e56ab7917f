source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads

# database, corner and parasitics
set database $build_dir/10_finish.odb
if {[info exists ::env(FIGURES_DB)]} { set database $::env(FIGURES_DB) }
set corner $::env(FIGURES_CORNER)
set parasitics $build_dir/clock_$corner.spef
if {[info exists ::env(FIGURES_SPEF)]} { set parasitics $::env(FIGURES_SPEF) }
set result $::env(FIGURES_RESULT)
file delete $result

switch $corner {
  slow { set library $slow_lib }
  fast { set library $fast_lib }
  default { error "figures: unknown corner $corner" }
}
foreach file [list $database $library $parasitics] {
  if {![file exists $file]} { error "figures: missing $file" }
}

# The trial's periods and budgets are set as Tcl variables, which the SDC
# takes before the grade's own values in the environment.
foreach pair $::env(FIGURES_VARS) {
  lassign [split $pair =] name value
  set ::$name $value
}

read_db $database

# one corner per session
define_corners $corner
read_liberty -corner $corner $library
foreach master $sram_masters {
  read_liberty -corner $corner $sram_lib_dir/${master}_$sram_lib_corner.lib
}
source $platform_dir/setRC.tcl

# The SPEF is read before the constraints, so the port budgets count from
# the routed clock arrivals, and again after them, because set_load is timed
# wrongly until the parasitics are read once more.
read_spef -corner $corner $parasitics
set ::clock_tree_built 1
read_constraints $func_sdc
read_spef -corner $corner $parasitics

set file [open $result w]
puts $file "corner $corner"
foreach clock {core_clk adc_clk} {
  puts $file "period $clock [get_property [get_clocks $clock] period]"
}
puts $file "setup_wns [worst_slack -max]"
puts $file "setup_tns [total_negative_slack -max]"
puts $file "hold_wns [worst_slack -min]"
puts $file "hold_tns [total_negative_slack -min]"
close $file
