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
set_opt_config -effort $repair_effort
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The SRAM views give each input 0.06 um2 of gate, which allows about 15 um
# of met3 or met4 on a net without diffusion, and some 100 um beside a
# driver's. Met4 runs of 40 to 200 um in the channels broke that by up to
# 2.5 times, and a met4 hop cut a met3 pin off its driver's diffusion. Nets
# into the inputs therefore keep below met4 and reach met4 pins by a via
# alone, and repairs pass that on to the nets behind their buffers. Nets
# that cross a row of macros keep met4, which the narrow ways past the curve
# SRAMs cannot spare on met2, and are left to the router's own repeaters.
proc keep_sram_input_layers {} {
  global sram_input_layers
  set block [ord::get_db_block]
  set macro_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set macro_rows "[$box yMin] [$box yMax]" 1
    }
  }
  set nets {}
  set crossing 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || $net eq "NULL"} { continue }
      set ys {}
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found x y
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lappend ys [[$bterm getBBox] yMin]
      }
      set low [tcl::mathfunc::min {*}$ys]
      set high [tcl::mathfunc::max {*}$ys]
      set crosses 0
      foreach row [dict keys $macro_rows] {
        lassign $row bottom top
        if {$low < $bottom && $high > $top} { set crosses 1 }
      }
      if {$crosses} {
        incr crossing
      } else {
        dict set nets [$net getName] 1
      }
    }
  }
  set_net_routing -layers [join $sram_input_layers -] [dict keys $nets]
  puts "route: [dict size $nets] nets into SRAM inputs kept to [join $sram_input_layers -], $crossing that cross a macro row left free"
  return [dict size $nets]
}
keep_sram_input_layers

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

# A repair round in an incremental session, whose end routes the new and
# changed nets. Beside the curve SRAMs the channels are full, so such a net
# can take a long way round, which only the next round sees.
proc repair_round {repairs hold_margin} {
  global hold_count hold_area repair_limit_margin route_setup_margin
  global_route -start_incremental
  if {"design" in $repairs} { repair_design -slew_margin $repair_limit_margin -cap_margin $repair_limit_margin }
  if {"setup" in $repairs} { repair_timing -setup -setup_margin $route_setup_margin }
  if {"hold" in $repairs} {
    lassign [repair_hold $hold_margin] count area
    incr hold_count $count
    set hold_area [expr {$hold_area + $area}]
  }
  detailed_placement
  with_output_to_variable text { global_route -end_incremental }
  return [route_summary $text]
}
set hold_count 0
set hold_area 0.0

set report $build_dir/route_$step.rpt

if {$step eq "global"} {
  close [open $report w]
  set_placement_padding -masters $tie_master -left 1 -right 1
  foreach adjustment $grt_layer_adjustments {
    set_global_routing_layer_adjustment {*}$adjustment
  }

  with_output_to_variable text { global_route -congestion_report_file $build_dir/route_congestion.rpt }
  lassign [route_summary $text] edges tracks

  # repair on the global routes, which find the long ways round the SRAMs
  # that the placement estimates miss
  estimate_parasitics -global_routing
  stage_report "global routes, before repair" {
    report_corners
    report_latency
  }
  # Hold waits for the extracted wires of the detailed route. The global
  # routes detour the clock nets round the crowded channels and read up to
  # 0.8 ns of skew that the detailed route does not keep, and hold repair on
  # them took 3.45% of the cell area in buffers (run signoff-6) against 1.6%
  # on the routed wires.
  lassign [repair_round {design setup} $hold_margin] edges tracks

  # a second setup round, on the routes of the first
  estimate_parasitics -global_routing
  lassign [repair_round {setup} $hold_margin] edges tracks

  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  check_placement -verbose
  set antennas [check_antennas -report_file $build_dir/antenna_global.rpt]

  estimate_parasitics -global_routing
  set area [cell_area]
  set share [expr {100.0 * [hold_buffer_area] / $area}]
  stage_report "global routes" {
    puts "  gcell edges over the adjusted capacity $edges, by $tracks tracks; edges short of real tracks 0"
    if {$crowding ne ""} { puts "  $crowding" }
    puts "  antenna violations left for the router $antennas"
    puts "  pins over a limit [limit_violations], left to the repair on routed wires"
    report_corners
    puts [format "  hold buffers added %d, %.1f um2; all hold buffers %.2f%% of %.1f um2 cell area (limit %.1f%%)" \
      $hold_count $hold_area $share $area $hold_buffer_limit]
    report_latency
    report_design_area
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

close [open $report w]

# The notch obstructions of the floorplan lie in pieces, so that the pins on
# the notch edges keep their windows, and the router gives each thin piece
# the spacing of narrow metal. Sign-off's routing check reads the notch as
# one wide shape: a hold buffer's met2 wire 0.12 um under the notch's south
# edge broke its wide spacing there. Every piece inside the notch therefore
# takes the spacing of wide metal for the detailed router. The global router
# would read the same width as tracks lost along the notch edges, so the
# pieces are widened only after global routing.
source $floorplan_plan
set notch_wide [ord::microns_to_dbu $notch_wide_width]
set widened 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getType] ne "ROUTING"} { continue }
  lassign $notch_corner notch_x notch_y
  if {[$box xMin] <= [ord::microns_to_dbu $notch_x] || [$box yMin] <= [ord::microns_to_dbu $notch_y]} { continue }
  $obstruction setEffectiveWidth $notch_wide
  incr widened
}
if {$widened == 0} { error "route: no notch obstruction to widen" }
puts "route: $widened notch obstructions take the spacing of [format %.2f $notch_wide_width] um metal"

# nothing on met5, which belongs to the chip grid
lassign $signal_layers bottom_layer top_layer
proc route_in_detail {} {
  global bottom_layer top_layer route_seed build_dir
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -output_drc $build_dir/route_drc.rpt -verbose 1
}
route_in_detail

# the detailed wires break antenna rules that the global routes met, so
# diodes go in and the router mends its wires for as long as the count falls
proc repair_antenna_rounds {} {
  global antenna_iterations antenna_diode antenna_ratio_margin antenna_rounds
  set antennas [check_antennas]
  for {set round 1} {$round <= $antenna_iterations && $antennas > 0} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    route_in_detail
    set left [check_antennas]
    lappend antenna_rounds "$antennas to $left"
    if {$left >= $antennas} {
      return $left
    }
    set antennas $left
  }
  return $antennas
}

# Repair on the extracted wires, after which the router mends the nets that
# it touched. Hold is repaired here, with no margin. A single round once left a buffer
# pair whose new net the incremental route took 3.5 mm round the curve
# SRAMs, 0.56 pF on a buf_2, so the rounds go on until no pin is over a
# limit on the wires of the last route.
read_extracted routed_0
set routed_violations [limit_violations]
set routed_wns [worst_slack -max -scene slow]

# The global routes read the port paths up to 0.66 ns worse than the first
# detailed route does, since the router finds shorter ways through the
# crowded channels beside the curve SRAMs than the global routes keep. The
# floor is therefore held against the extracted wires.
if {$routed_wns < $route_wns_floor} {
  error "route: setup WNS [format %.3f $routed_wns] ns on the first detailed route, under the floor of $route_wns_floor ns"
}
foreach adjustment $grt_layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
set_placement_padding -masters $tie_master -left 1 -right 1
set antenna_rounds {}
set limit_rounds {}
set limits $routed_violations
for {set round 1} {$round <= $repair_rounds} {incr round} {
  repair_round {design setup hold} 0.0
  route_in_detail
  set antennas [repair_antenna_rounds]
  check_placement -verbose

  write_db $build_dir/9_route.odb
  write_def $build_dir/9_route.def
  read_extracted routed_$round
  set left [limit_violations]
  lappend limit_rounds "$limits to $left"
  set limits $left
  if {$limits == 0} { break }
}

drt::check_drc -output_file $build_dir/route_check.rpt
set checker [checker_markers $build_dir/route_check.rpt]
set antennas [check_antennas -report_file $build_dir/antenna_route.rpt]
set faults [check_wiring]

set area [cell_area]
set share [expr {100.0 * [hold_buffer_area] / $area}]
stage_report "routed, extracted wires" {
  puts "  checker markers $checker, wiring faults $faults"
  puts "  antenna violations $antennas, after repair rounds: [join $antenna_rounds {, }]"
  puts "  pins over a limit [limit_violations], [format {%d before the repair on routed wires (setup WNS %.3f ns)} $routed_violations $routed_wns],\
    after repair rounds: [join $limit_rounds {, }]"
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

# A layout with wiring faults, antenna violations, a hold miss or setup under
# the floor is not handed on, so its database goes and the stage runs again.
# A few pins over a limit and setup misses above the floor go on to the eco
# stage, which repairs them on sign-off's extraction.
set failures {}
if {$faults > 0} { lappend failures "$faults wiring faults" }
if {$antennas > 0} { lappend failures "$antennas antenna violations" }
set limits [limit_violations]
if {$limits > $route_limit_pins} { lappend failures "$limits pins over a slew, capacitance or fanout limit" }
if {$limits > 0} { puts "route: $limits pins over a limit go on to the eco stage" }
foreach corner $corners {
  foreach check {max min} {
    set slack [worst_slack -$check -scene $corner]
    if {$slack < 0 && ($check eq "min" || $slack < $route_wns_floor)} {
      lappend failures "[expr {$check eq "max" ? "setup" : "hold"}] WNS [format %.3f $slack] ns at the $corner corner"
    } elseif {$slack < 0} {
      puts "route: setup WNS [format %.3f $slack] ns at the $corner corner goes on to the eco stage"
    }
  }
}
if {[llength $failures]} {
  file delete $build_dir/9_route.odb $build_dir/9_route.def
  error "route: [join $failures {, }]"
}
