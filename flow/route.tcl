source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads

set step global
if {[info exists ::env(ROUTE_STEP)]} { set step $::env(ROUTE_STEP) }
switch $step {
  global { read_db $build_dir/7_cts.odb }
  detail { read_db $build_dir/8_global_route.odb }
  default { error "route: unknown step $step" }
}

read_corners
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use [dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set report $build_dir/route_$step.rpt

if {$step eq "global"} {
  close [open $report w]
  set_placement_padding -masters $tie_master -left 1 -right 1
  foreach adjustment $grt_layer_adjustments {
    set_global_routing_layer_adjustment {*}$adjustment
  }

  # global_route stops on gcell edges short of real tracks, so a route that
  # returns has none. Its summary counts the edges over the adjusted capacity
  # and names the crowded places.
  set crowding ""
  proc route_summary {text} {
    global crowding
    puts $text
    regexp {GRT-9012\] ([^\n]*)} $text -> crowding
    if {[regexp {GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks; all have free tracks} \
           $text -> edges tracks]} {
      return [list $edges $tracks]
    }
    if {[regexp {GRT-9016\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks, and ([0-9]+) have more wires} \
           $text -> edges tracks short]} {
      if {$short > 0} {
        error "route: $short gcell edges have more wires than tracks"
      }
      return [list $edges $tracks]
    }
    if {[regexp {GRT-90(10|16)} $text]} {
      error "route: unread global route summary"
    }
    return {0 0}
  }

  with_output_to_variable text { global_route -congestion_report_file $build_dir/route_congestion.rpt }
  lassign [route_summary $text] edges tracks

  # repair on the global routes, which find the long ways round the SRAMs
  # that the placement estimates miss. The routes follow each round
  # incrementally, so the nets that the repair leaves keep their ways.
  estimate_parasitics -global_routing
  stage_report "global routes, before repair" {
    report_corners
    report_latency
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup
  lassign [repair_hold $hold_margin] hold_count hold_area
  detailed_placement
  with_output_to_variable text { global_route -end_incremental }
  lassign [route_summary $text] edges tracks

  # a second setup round, on the routes of the first
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup
  detailed_placement
  with_output_to_variable text { global_route -end_incremental }
  lassign [route_summary $text] edges tracks

  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  check_placement -verbose
  set antennas [check_antennas -report_file $build_dir/antenna_global.rpt]

  estimate_parasitics -global_routing
  set wns [worst_slack -max -scene slow]
  set ready [expr {$wns >= $route_wns_floor ? "yes" : "no"}]
  set area [cell_area]
  set share [expr {100.0 * [hold_buffer_area] / $area}]
  stage_report "global routes" {
    puts "  gcell edges over the adjusted capacity $edges, by $tracks tracks; edges short of real tracks 0"
    if {$crowding ne ""} { puts "  $crowding" }
    puts "  antenna violations left for the router $antennas"
    report_corners
    puts [format "  hold buffers added %d, %.1f um2; all hold buffers %.2f%% of %.1f um2 cell area (limit %.1f%%)" \
      $hold_count $hold_area $share $area $hold_buffer_limit]
    report_latency
    report_design_area
    puts "  ready for detailed routing: $ready (setup WNS [format %.3f $wns] ns, floor $route_wns_floor ns)"
  }
  stage_report "worst setup paths, slow" {
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
  }
  stage_report "worst hold paths, fast" {
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
  }

  if {$share > $hold_buffer_limit} {
    error "route: hold buffers take [format %.2f $share]% of the cell area"
  }

  write_db $build_dir/8_global_route.odb
  write_def $build_dir/8_global_route.def
  exit
}

# detailed routing only from a global route that is ready for it
set ready ""
foreach line [split [read [open $build_dir/route_global.rpt]] "\n"] {
  regexp {ready for detailed routing: (\S+)} $line -> ready
}
if {$ready ne "yes"} {
  error "route: the global route is not ready for detailed routing ($ready)"
}
close [open $report w]

# nothing on met5, which belongs to the chip grid
lassign $signal_layers bottom_layer top_layer
proc route_in_detail {} {
  global bottom_layer top_layer route_seed build_dir
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -output_drc $build_dir/route_drc.rpt -verbose 1
}
route_in_detail

# repair on the extracted wires, after which the router mends the nets that
# it touched. Hold now needs no margin.
set extraction_rules $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
set routed_violations [limit_violations]
set routed_wns [worst_slack -max -scene slow]
foreach adjustment $grt_layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
set_placement_padding -masters $tie_master -left 1 -right 1
global_route -start_incremental
repair_design
repair_timing -setup
lassign [repair_hold 0.0] hold_count hold_area
detailed_placement
global_route -end_incremental
route_in_detail

# the detailed wires break antenna rules that the global routes met, so
# diodes go in and the router mends its wires for as long as the count falls
set antennas [check_antennas]
set antenna_rounds {}
for {set round 1} {$round <= $antenna_iterations && $antennas > 0} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  route_in_detail
  set left [check_antennas]
  lappend antenna_rounds "$antennas to $left"
  if {$left >= $antennas} {
    set antennas $left
    break
  }
  set antennas $left
}
check_placement -verbose

# the database is written before extraction, which drops the router's patches
write_db $build_dir/9_route.odb
write_def $build_dir/9_route.def

drt::check_drc -output_file $build_dir/route_check.rpt
set checker [checker_markers $build_dir/route_check.rpt]
check_antennas -report_file $build_dir/antenna_route.rpt
set faults [check_wiring]

estimate_parasitics -global_routing
stage_report "routed, estimated wires (setRC)" { report_corners }

extract_parasitics -for_timing -ext_model_file $extraction_rules
set area [cell_area]
set share [expr {100.0 * [hold_buffer_area] / $area}]
stage_report "routed, extracted wires" {
  puts "  checker markers $checker, wiring faults $faults"
  puts "  antenna violations $antennas, after repair rounds: [join $antenna_rounds {, }]"
  puts "  pins over a limit [limit_violations], [format {%d before the repair on routed wires (setup WNS %.3f ns)} $routed_violations $routed_wns]"
  puts [format "  hold buffers added %d, %.1f um2; all hold buffers %.2f%% of %.1f um2 cell area (limit %.1f%%)" \
    $hold_count $hold_area $share $area $hold_buffer_limit]
  report_corners
  report_latency
  report_design_area
}
stage_report "worst setup paths, slow" {
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout}
}
stage_report "worst hold paths, fast" {
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes fast -format full_clock_expanded
}
stage_report "limits" { report_check_types -max_slew -max_capacitance -max_fanout -violators }
