source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads

# The first round starts from the route stage, each later one from the round
# before, which left only pins near a limit.
set eco_round 1
if {[info exists ::env(SAFT_ECO_ROUND)]} { set eco_round $::env(SAFT_ECO_ROUND) }
set eco_input [expr {$eco_round == 1 ? "9_route" : "9_eco"}]
set routed_check [expr {$eco_round == 1 ? "route_check.rpt" : "eco_check.rpt"}]
file delete $build_dir/eco_again
read_db $build_dir/$eco_input.odb
set block [ord::get_db_block]

read_corners
source $platform_dir/setRC.tcl
set_dont_use [dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# slew, capacitance and fanout rows of both corners, worst first
proc limit_rows {} {
  global corners eco_report_rows
  set rows {}
  foreach corner $corners {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -max_fanout -scenes $corner -max_count $eco_report_rows -digits 4
    }
    set kind ""
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string match "Pin *" $line] || [string match "---*" $line]} { continue }
      if {[regexp {^\[WARNING [A-Z]+-[0-9]+\]} $line]} {
        puts $line
        continue
      }
      if {$line in {"max slew" "max capacitance" "max fanout"}} {
        set kind [lindex $line 1]
        continue
      }
      if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
        if {$kind eq ""} { error "eco: limit row before its heading: $line" }
        lappend rows [list $corner $kind $pin $limit $value]
        continue
      }
      error "eco: unread line of the limit report: $line"
    }
  }
  if {[llength $rows] == 0} { error "eco: empty limit report" }
  return $rows
}

# rows at or within margin percent of their limit
proc near_limits {rows margin} {
  set found {}
  foreach row $rows {
    lassign $row corner kind pin limit value
    if {$limit > 0 && $value >= $limit * (1.0 - $margin / 100.0)} { lappend found $row }
  }
  return $found
}

proc print_rows {rows} {
  foreach row $rows {
    lassign $row corner kind pin limit value
    puts [format "  %-5s %-12s %-40s %8.4f limit %8.4f (%5.1f%%)" $corner $kind $pin $value $limit [expr {100.0 * $value / $limit}]]
  }
}

proc failing_slacks {setup_margin hold_margin} {
  global corners
  set found {}
  foreach corner $corners {
    foreach check {max min} {
      set slack [worst_slack -$check -scene $corner]
      if {$slack < ($check eq "max" ? $setup_margin : $hold_margin)} {
        lappend found [format "%s WNS %.3f ns at the %s corner" [expr {$check eq "max" ? "setup" : "hold"}] $slack $corner]
      }
    }
  }
  return $found
}

# the pin, or the driver of the net, that a limit row names
proc row_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin ne ""} {
    if {[get_property $pin direction] eq "output"} { return $pin }
  } else {
    # an output port is a load: its driver is a cell pin on its net
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} { error "eco: no pin $pin_name" }
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} { return $other }
  }
  return ""
}

# the next larger buffer of the approved list
proc larger_buffer {master} {
  global eco_driver_steps
  if {![regexp {^(sky130_fd_sc_hd__)(buf_[0-9]+)$} $master -> prefix size]} { return "" }
  set index [lsearch -exact $eco_driver_steps $size]
  if {$index < 0} { return "" }
  foreach step [lrange $eco_driver_steps $index+1 end] {
    set cell [get_lib_cells -quiet */$prefix$step]
    if {$cell ne "" && ![get_property [lindex $cell 0] dont_use]} { return $prefix$step }
  }
  return ""
}

set report $build_dir/eco.rpt
if {$eco_round > 1} { file rename -force $report $build_dir/eco_round[expr {$eco_round - 1}].rpt }
close [open $report w]

# Pins over or near a limit, and slack under its margin, on sign-off's
# extraction. The constraints are read after the parasitics, as sign-off reads
# them, since the port budgets take their reference register from the clock
# arrivals that they find: read earlier, they gave port paths 0.03 ns more
# hold slack than sign-off.
read_extracted eco_before
set ::clock_tree_built 1
read_constraints $func_sdc

# Case analysis makes the test controls constants, whose nets the timer gives no
# slew, while sign-off holds them to the limits too: release 1.2 routed its
# test_mode net 0.37 ns over the slew limit. Limits are read and repaired with
# the analysis lifted.
proc without_case {script} {
  global case_ports
  foreach port $case_ports { unset_case_analysis [get_ports $port] }
  set result [uplevel 1 $script]
  foreach port $case_ports { set_case_analysis 0 [get_ports $port] }
  return $result
}
set before [without_case { near_limits [limit_rows] $eco_check_margin }]
set slack_before [failing_slacks $eco_setup_margin $eco_hold_margin]
stage_report "routed, before the eco" {
  puts "  pins over a limit [without_case { limit_violations }], rows within $eco_check_margin% of a limit [llength $before]"
  print_rows $before
  puts "  slack under its margin: [expr {[llength $slack_before] ? [join $slack_before {, }] : {none}}]"
  report_corners
}

set routed_markers [checker_markers $build_dir/$routed_check]
if {[llength $before] == 0 && [llength $slack_before] == 0} {
  stage_report "after the eco" {
    puts "  nothing to change: no pin within $eco_check_margin% of a limit, setup slack $eco_setup_margin ns and hold slack $eco_hold_margin ns or more"
    puts "  checker markers $routed_markers, as routed"
    report_corners
  }
  if {$routed_check ne "eco_check.rpt"} { file copy -force $build_dir/$routed_check $build_dir/eco_check.rpt }
  write_db $build_dir/9_eco.odb
  write_def $build_dir/9_eco.def
  exit
}

# snapshot of the placement, to find what the repair changes
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

foreach adjustment $grt_layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
set_placement_padding -masters $tie_master -left 1 -right 1
global_route -start_incremental

# Each buffer that drives a named pin goes one size up before the repair,
# since a stronger driver mends a long net without a new cell in the crowded
# channels. Other drivers are left to the repair.
set resized_drivers {}
foreach row $before {
  lassign $row corner kind pin_name
  set driver [row_driver $pin_name]
  if {$driver eq ""} { continue }
  set name [get_full_name [$driver instance]]
  if {[dict exists $resized_drivers $name]} { continue }
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set larger [larger_buffer $master]
  if {$larger eq ""} { continue }
  replace_cell $name $larger
  dict set resized_drivers $name "$master to $larger, for $pin_name"
}

# Detoured nets
# A net that the router took round the curve group can be several times longer
# than the span of its pins. The repair buffers it along the direct path, across
# the macros, and leaves it over its limit (run rx7-close-3). Each such net gets
# a buffer at the point of its route farthest from its pins.
set detours {}
foreach row $before {
  set pin [get_pins -quiet [lindex $row 2]]
  if {$pin eq ""} { continue }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [dict exists $detours [$net getName]] || [$net getWire] eq "NULL"} { continue }
  set drivers {}
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { continue }
    lappend points [list $x $y]
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1 || [llength $points] < 2} { continue }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set length [[$net getWire] getLength]
  if {$length <= $eco_detour_ratio * $span} { continue }

  set core_box [$block getCoreArea]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set best {}
  set best_distance -1
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {[catch {$decoder getPoint} point] || [llength $point] != 2} { continue }
    lassign $point px py
    # Some steps of the decoder give the origin, which is off the core and
    # once drew a buffer to the block's corner (run r17-rx7-6).
    if {$px < [$core_box xMin] || $px > [$core_box xMax] || $py < [$core_box yMin] || $py > [$core_box yMax]} { continue }
    set nearest [tcl::mathfunc::min {*}[lmap pin_point $points {
      expr {abs($px - [lindex $pin_point 0]) + abs($py - [lindex $pin_point 1])}
    }]]
    if {$nearest > $best_distance} {
      set best_distance $nearest
      set best $point
    }
  }
  if {$best eq ""} { continue }
  set driver_master [[[lindex $drivers 0] getInst] getMaster]
  set master [expr {[string match *__buf_* [$driver_master getName]] ? [$driver_master getName] : $eco_detour_buffer}]
  set location [lmap value $best { ord::dbu_to_microns $value }]
  insert_buffer -buffer_cell $master -net [$net getName] -location $location -buffer_name eco_detour
  dict set detours [$net getName] [format "%s, %.0f um routed for a span of %.0f um, %s at (%.1f %.1f)" \
    [lindex $row 2] [ord::dbu_to_microns $length] [ord::dbu_to_microns $span] $master {*}$location]
}

without_case { repair_design -slew_margin $eco_repair_margin -cap_margin $eco_repair_margin }
if {[worst_slack -max -scene slow] < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
set hold_count 0
set hold_area 0.0
foreach corner $corners {
  if {[worst_slack -min -scene $corner] < $eco_hold_margin} {
    lassign [repair_hold $eco_hold_margin] hold_count hold_area
    break
  }
}

# Unchanged cells are locked while the new and resized ones are legalized,
# so the wiring of their neighbours stays whole.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} { continue }
  if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed_cells {}
set added_cells {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $placed $name]} {
    lappend added_cells "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $placed $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend changed_cells "$name $master to [[$inst getMaster] getName]"
  }
}
set removed_cells {}
dict for {name entry} $placed {
  if {![dict exists $present $name]} { lappend removed_cells "$name [lindex $entry 0]" }
}

# the wires of every net on a new, resized or moved cell are routed anew
set rerouted {}
foreach entry [concat $changed_cells $added_cells] {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} { continue }
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
with_output_to_variable text { global_route -end_incremental }
puts $text
if {[regexp {GRT-9016\] [0-9]+ gcell edges exceed the adjusted capacity by [0-9]+ tracks, and ([0-9]+) have more wires} $text -> short] && $short > 0} {
  error "eco: $short gcell edges have more wires than tracks"
}

# detailed route, then diodes and the router again while antennas fall
lassign $signal_layers bottom_layer top_layer
proc route_in_detail {} {
  global bottom_layer top_layer route_seed build_dir
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -output_drc $build_dir/eco_drc.rpt -verbose 1
}
route_in_detail
set antenna_rounds {}
set antennas [check_antennas]
for {set round 1} {$round <= $antenna_iterations && $antennas > 0} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  route_in_detail
  set left [check_antennas]
  lappend antenna_rounds "$antennas to $left"
  if {$left >= $antennas} { break }
  set antennas $left
}
check_placement -verbose

write_db $build_dir/9_eco.odb
write_def $build_dir/9_eco.def

drt::check_drc -output_file $build_dir/eco_check.rpt
set markers [checker_markers $build_dir/eco_check.rpt]
set antennas [check_antennas -report_file $build_dir/antenna_eco.rpt]
set faults [check_wiring]

# limits and timing on the new wires
read_extracted eco_after
set rows [without_case { limit_rows }]
set after [near_limits $rows $eco_check_margin]
set watched {}
foreach row $rows {
  foreach old $before {
    if {[lrange $row 0 2] eq [lrange $old 0 2]} { lappend watched $row }
  }
}
set slack_after [failing_slacks 0.0 0.0]
set short_after [failing_slacks $eco_setup_margin $eco_hold_margin]
set area [cell_area]
set share [expr {100.0 * [hold_buffer_area] / $area}]
stage_report "after the eco" {
  puts "  checker markers $markers, as routed $routed_markers; wiring faults $faults"
  puts "  antenna violations $antennas, after repair rounds: [join $antenna_rounds {, }]"
  puts "  pins over a limit [without_case { limit_violations }], rows within $eco_check_margin% of a limit [llength $after]"
  print_rows $after
  puts "  slack under its margin: [expr {[llength $short_after] ? [join $short_after {, }] : {none}}]"
  puts "  pins of the first list, as they are now"
  print_rows $watched
  dict for {name entry} $resized_drivers { puts "    driver $name $entry" }
  dict for {name text} $detours { puts "  detoured net $name: $text" }
  puts "  cells resized or moved [llength $changed_cells], added [llength $added_cells], removed [llength $removed_cells], nets routed anew [dict size $rerouted]"
  foreach entry $changed_cells { puts "    $entry" }
  foreach entry $added_cells { puts "    added $entry" }
  foreach entry $removed_cells { puts "    removed $entry" }
  puts [format "  hold buffers added %d, %.1f um2; all hold buffers %.2f%% of %.1f um2 cell area" $hold_count $hold_area $share $area]
  report_corners
  report_design_area
}
stage_report "worst setup paths, slow" {
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
}
stage_report "worst hold paths, fast" {
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
}

set failures $slack_after
if {$faults > 0} { lappend failures "$faults wiring faults" }
if {$antennas > 0} { lappend failures "$antennas antenna violations" }
if {$markers > $routed_markers} { lappend failures "checker markers up from $routed_markers to $markers" }
if {[llength $after]} { lappend failures "[llength $after] pins over or within $eco_check_margin% of a limit" }
if {[llength $failures] == 1 && [llength $after] && $eco_round < $eco_rounds} {
  close [open $build_dir/eco_again w]
  puts "eco: round $eco_round leaves [llength $after] pins over or within $eco_check_margin% of a limit, and another round follows"
  exit
}
if {[llength $failures]} {
  file delete $build_dir/9_eco.odb $build_dir/9_eco.def
  error "eco: [join $failures {, }]"
}
