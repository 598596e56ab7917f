source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads
read_db $build_dir/9_route.odb
set block [ord::get_db_block]

read_corners
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use [dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform LEF gives via3 and via4 a tenth and less of the PDK's
# resistance per cut, so the cuts take the typical values of the PDK's own
# models before extraction.
dict for {layer ohms} $eco_cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# each corner extracted with its own rules and read back for that corner alone
file mkdir $build_dir/eco
proc extract_corners {} {
  global corners eco_rules build_dir
  foreach corner $corners {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $eco_rules($corner)
    write_spef $build_dir/eco/$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $build_dir/eco/$corner.spef
  }
}

# slew, capacitance and fanout rows of both corners, worst first
proc limit_rows {args} {
  global corners eco_report_rows
  set rows {}
  foreach corner $corners {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -max_fanout -scenes $corner -max_count $eco_report_rows -digits 4 {*}$args
    }
    set kind ""
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string match "Pin *" $line] || [string match "---*" $line]} { continue }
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

set report $build_dir/eco.rpt
close [open $report w]

# pins over or near a limit
extract_corners
set before [near_limits [limit_rows] $eco_repair_margin]
set over_before [limit_violations]
stage_report "routed, before the eco" {
  puts "  pins over a limit $over_before, rows within $eco_repair_margin% of a limit [llength $before]"
  print_rows $before
  foreach pin $eco_tight_pins {
    print_rows [limit_rows -net [get_full_name [get_nets -of_objects [get_pins $pin]]]]
  }
  report_corners
}

# snapshot of the placement, to find what the repair changes
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
}
if {$fillers > 0} { remove_fillers }

# repair in an incremental session
foreach adjustment $grt_layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
set_placement_padding -masters $tie_master -left 1 -right 1
global_route -start_incremental

# This extraction reads some long nets lighter than sign-off's, so the
# drivers into the pins that sign-off found over their slew limit are sized
# up before the repair, and those pins must end within a share of the limit.
set resized_drivers {}
foreach pin $eco_tight_pins {
  set driver ""
  foreach other [get_pins -of_objects [get_nets -of_objects [get_pins $pin]]] {
    if {[get_property $other direction] eq "output"} { set driver $other }
  }
  if {$driver eq ""} { error "eco: no driver on the net into $pin" }
  set inst [$block findInst [get_full_name [$driver instance]]]
  set master [[$inst getMaster] getName]
  if {![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
    error "eco: the driver into $pin is $master, not a buffer"
  }
  replace_cell [$inst getName] $eco_tight_driver
  lappend resized_drivers "[$inst getName] $master to $eco_tight_driver"
}

repair_design -slew_margin $eco_repair_margin -cap_margin $eco_repair_margin

# repeaters taken out, with the wires of the nets that they joined
set removed_cells {}
set joined_nets {}
foreach name $eco_removed_buffers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name to remove" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend joined_nets [$net getName] }
  }
  lappend removed_cells "$name [[$inst getMaster] getName]"
}
if {[llength $eco_removed_buffers]} { remove_buffers $eco_removed_buffers }

if {[worst_slack -max -scene slow] < 0} { repair_timing -setup }
set hold_count 0
set hold_area 0.0
foreach corner $corners {
  if {[worst_slack -min -scene $corner] < 0} {
    lassign [repair_hold 0.0] hold_count hold_area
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend added_cells "$name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $placed $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend changed_cells "$name $master to [[$inst getMaster] getName]"
  }
}

# the wires of every net on a new, resized or moved cell are routed anew
set rerouted {}
foreach name $joined_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  dict set rerouted $name 1
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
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

# the database is written before extraction, which drops the router's patches
write_db $build_dir/9_eco.odb
write_def $build_dir/9_eco.def

drt::check_drc -output_file $build_dir/eco_check.rpt
set routed_markers [checker_markers $build_dir/route_check.rpt]
set markers [checker_markers $build_dir/eco_check.rpt]
set antennas [check_antennas -report_file $build_dir/antenna_eco.rpt]
set faults [check_wiring]

# limits and timing on the new wires
extract_corners
set rows [limit_rows]
set after [near_limits $rows $eco_check_margin]
set watched {}
foreach row $rows {
  lassign $row corner kind pin
  foreach old $before {
    if {[lindex $old 2] eq $pin && [lindex $old 0] eq $corner && [lindex $old 1] eq $kind} { lappend watched $row }
  }
}
set tight_rows {}
foreach pin $eco_tight_pins {
  set found 0
  foreach row [limit_rows -net [get_full_name [get_nets -of_objects [get_pins $pin]]]] {
    if {[lindex $row 2] eq $pin && [lindex $row 1] eq "slew"} {
      lappend tight_rows $row
      incr found
    }
  }
  if {$found != [llength $corners]} { error "eco: no slew row for $pin at every corner" }
}
set watched [concat $watched $tight_rows]
set area [cell_area]
set share [expr {100.0 * [hold_buffer_area] / $area}]
stage_report "after the eco" {
  puts "  checker markers $markers, as routed $routed_markers; wiring faults $faults"
  puts "  antenna violations $antennas, after repair rounds: [join $antenna_rounds {, }]"
  puts "  pins over a limit [limit_violations], rows within $eco_check_margin% of a limit [llength $after]"
  print_rows $after
  puts "  pins of the first list and those held to [expr {round(100 * $eco_tight_share)}]% of a limit, as they are now"
  print_rows $watched
  foreach entry $resized_drivers { puts "    driver $entry" }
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

set failures {}
if {$faults > 0} { lappend failures "$faults wiring faults" }
if {$antennas > 0} { lappend failures "$antennas antenna violations" }
if {$markers > $routed_markers} { lappend failures "checker markers up from $routed_markers to $markers" }
foreach row $tight_rows {
  lassign $row corner kind pin limit value
  if {$value > $limit * $eco_tight_share} {
    lappend failures [format "%s at %.3f ns in %s, over %.0f%% of its limit" $pin $value $corner [expr {100.0 * $eco_tight_share}]]
  }
}
if {[llength $after]} { lappend failures "[llength $after] pins over or within $eco_check_margin% of a limit" }
foreach corner $corners {
  foreach check {max min} {
    set slack [worst_slack -$check -scene $corner]
    if {$slack < 0} {
      lappend failures "[expr {$check eq "max" ? "setup" : "hold"}] WNS [format %.3f $slack] ns at the $corner corner"
    }
  }
}
if {[llength $failures]} {
  file delete $build_dir/9_eco.odb $build_dir/9_eco.def
  error "eco: [join $failures {, }]"
}
