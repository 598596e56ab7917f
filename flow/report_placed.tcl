source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/6_detail_place.odb

read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/${master}_$sram_lib_corner.lib
}

# function, or shift with its own clocks and tester budgets
set mode func
if {[info exists ::env(PLACED_MODE)]} { set mode $::env(PLACED_MODE) }
switch $mode {
  func { set sdc $func_sdc }
  shift { set sdc $shift_sdc }
  default { error "report_placed: unknown mode $mode" }
}
read_constraints $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# on-chip variation and setup margin
set_timing_derate -early -cell_delay $derate_early
set_timing_derate -late -cell_delay $derate_late
set_timing_derate -early -net_delay $derate_early
set_timing_derate -late -net_delay $derate_late
foreach master $sram_masters {
  set cells [get_lib_cells */$master]
  set_timing_derate -early -cell_delay [expr {1.0 - $sram_derate}] $cells
  set_timing_derate -late -cell_delay [expr {1.0 + $sram_derate}] $cells
}
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]

set report [expr {$mode eq "func" ? "$build_dir/placed_timing.rpt" : "$build_dir/placed_timing_$mode.rpt"}]
estimate_parasitics -placement
report_worst_slack -max > $report
report_tns >> $report
set file [open $report a]
puts $file "failing endpoints [sta::endpoint_violation_count max]"
puts $file "limit violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count],\
  fanout [sta::max_fanout_violation_count]"
puts $file "hold with ideal clocks, before repair: [format %.2f [sta::worst_slack_cmd min]] ns worst,\
  [sta::endpoint_violation_count min] failing endpoints"
puts $file "\nworst $report_paths paths\nslack  startpoint  endpoint"
foreach path [lrange [find_timing_paths -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack] 0 [expr {$report_paths - 1}]] {
  puts $file [format "%7.3f  %s  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $file ""
close $file
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {$mode ne "func"} {
  exit
}

# congestion, with the layer adjustments that routing will use
foreach adjustment $grt_layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/congestion.rpt

# overflow summed over the congested gcell edges of the report
set edges 0
set overflow 0
if {[file exists $build_dir/congestion.rpt]} {
  foreach line [split [read [open $build_dir/congestion.rpt]] "\n"] {
    if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
      incr edges
      incr overflow [expr {$usage - $capacity}]
    }
  }
}
set file [open $report a]
puts $file "global route: $edges gcell edges over the adjusted capacity, by $overflow tracks in all"
close $file

# static drop, fed where the chip's met5 straps (one rail every
# chip_met5_pitch) cross the block's met4 straps
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
set_power_activity -input -activity 0.1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw * 1e-3}]
  }
}
set feed_offset($power_net) 0.0
set feed_offset($ground_net) [expr {$chip_met5_pitch / 2.0}]
foreach net_name [list $power_net $ground_net] {
  set sources $build_dir/feeds_$net_name.csv
  set file [open $sources w]
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $met4 || [$sbox getWireShapeType] ne "STRIPE"} { continue }
      if {[$sbox getDY] < [$sbox getDX] * 10} { continue }
      set x [ord::dbu_to_microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
      set low [ord::dbu_to_microns [$sbox yMin]]
      set high [ord::dbu_to_microns [$sbox yMax]]
      set y [expr {$feed_offset($net_name) + ceil(($low - $feed_offset($net_name)) / $chip_met5_pitch) * $chip_met5_pitch}]
      for {} {$y <= $high} {set y [expr {$y + $chip_met5_pitch}]} {
        puts $file "$x, $y, 1.6, [expr {$net_name eq $ground_net ? 0.0 : $supply_volts}]"
        incr count
      }
    }
  }
  close $file
  puts "report_placed: $count feed points on $net_name"
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $build_dir/ir_$net_name.csv
}
report_power > $build_dir/placed_power.rpt
