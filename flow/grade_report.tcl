source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads

# the global-routed block, timed with the speed grade that the SDC variables give
set database $build_dir/8_global_route.odb
if {[info exists ::env(GRADE_DATABASE)]} { set database $::env(GRADE_DATABASE) }
set out_dir $build_dir/grade
if {[info exists ::env(GRADE_OUT)]} { set out_dir $::env(GRADE_OUT) }
file mkdir $out_dir
read_db $database
read_corners
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The database keeps no global routes, so they are made again as the route
# stage made them, for the parasitics and the congestion map.
foreach adjustment $grt_layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
with_output_to_variable text { global_route -congestion_report_file $out_dir/congestion.rpt }
if {![regexp {GRT-90(10|16)\] ([^\n]*)} $text -> code overflow]} {
  set overflow "no gcell edge over the adjusted capacity"
}
estimate_parasitics -global_routing

set report $out_dir/summary.rpt
close [open $report w]
stage_report "grade" {
  puts "  core_clk [get_property [get_clocks core_clk] period] ns, adc_clk [get_property [get_clocks adc_clk] period] ns"
  puts "  database $database"
  puts "  global route: $overflow"
  report_corners
  puts [format "  cell area %.1f um2" [cell_area]]
  report_latency
}

# every failing endpoint with its worst path, and the groups that the plan names
proc path_file {name args} {
  global out_dir
  with_output_to_variable text { report_checks {*}$args -digits 3 -fields {fanout cap slew} }
  set file [open $out_dir/$name.rpt w]
  puts $file $text
  close $file
}
path_file setup_failing -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0
path_file hold_failing -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0
path_file setup_worst -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1
path_file frame_check -path_delay max -scenes slow -to [get_cells u_decode.state*] -group_path_count 4 \
  -endpoint_path_count 1

# SRAM read data from the falling edge, and SRAM inputs
set srams [get_cells {u_curve*.u_macro u_trace*.u_macro}]
path_file sram_reads -path_delay max -scenes slow -from $srams -group_path_count 20 -endpoint_path_count 1
path_file sram_inputs -path_delay max -scenes slow -to $srams -group_path_count 20 -endpoint_path_count 1

# port paths
path_file port_samples -path_delay max -scenes slow -from [get_ports {smp_*}] -group_path_count 4 -endpoint_path_count 1
path_file port_commands -path_delay max -scenes slow -from [get_ports {cmd_valid cmd_data[*]}] -group_path_count 4 \
  -endpoint_path_count 1
path_file port_voxels -path_delay max -scenes slow -to [get_ports {vox_*}] -group_path_count 4 -endpoint_path_count 1
path_file port_status -path_delay max -scenes slow -to [get_ports {cmd_ready stat_*}] -group_path_count 4 \
  -endpoint_path_count 1

# clock arrival of the SRAM read registers against every register's mean, and
# the clock nets above each, for the congestion map
set registers {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} { lappend registers $pin }
}
set all_arrivals [lmap pin $registers { rise_arrival $pin slow }]
set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
set file [open $out_dir/read_clocks.txt w]
puts $file [format "mean %.3f" $mean]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file [format "macro %s %.2f %.2f %.2f %.2f" [$inst getName] [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^u_(curve|trace)\d\.p\d_rdata} $name]} { continue }
  set net [[$inst findITerm CLK] getNet]
  set chain {}
  while {$net ne "NULL"} {
    lappend chain [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { break }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "CLOCK"} { set net $input }
    }
  }
  puts $file [format "register %s %.3f %s" $name [rise_arrival [get_pins $name/CLK] slow] [join $chain " "]]
}
close $file
