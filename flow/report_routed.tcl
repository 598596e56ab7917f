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

# parasitics ahead of the constraints, whose port budgets follow the clock
# arrivals they find
read_corners
read_extracted report_$mode
set ::clock_tree_built 1
read_constraints $sdc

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

# every SRAM data and control input: worst slew, and how far its driver stands
stage_report "SRAM inputs" {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach port {0 1} {
      set worst 0.0
      set worst_pin ""
      set farthest 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp "^(addr|din|wmask|csb|web)$port" $name] || [$iterm getNet] eq "NULL"} { continue }
        set pin [get_pins [$inst getName]/$name]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach other [[$iterm getNet] getITerms] {
          if {![$other isOutputSignal]} { continue }
          set box [[$other getInst] getBBox]
          set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
          set farthest [expr {max($farthest, [ord::dbu_to_microns $distance])}]
        }
        incr count
      }
      if {$count == 0} { continue }
      puts [format "  %-18s port %d  %3d pins  worst slew %.3f ns at %s  farthest driver %.1f um" \
        [$inst getName] $port $count $worst $worst_pin $farthest]
    }
  }
}
