source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads
read_db $build_dir/6_detail_place.odb
hold_spare_flops 0

read_corners
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use [dont_use_cells]
set_opt_config -effort $repair_effort
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $tie_master -left 1 -right 1
set block [ord::get_db_block]

set report $build_dir/cts.rpt
close [open $report w]

proc is_tree_cell {inst} {
  global clock_gate_pattern
  set master [$inst getMaster]
  if {[string match $clock_gate_pattern [$master getName]]} { return 1 }
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
}

# nets of the buffer tree below a root, clock gates excluded
proc buffer_tree {root} {
  global clock_gate_pattern
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_tree_cell $inst]} { continue }
      if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $nets
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc drives_sinks {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![is_tree_cell [$iterm getInst]]} { return 1 }
  }
  return 0
}

# clock pins of the registers that take an SRAM port's read data or drive its inputs
proc sram_peers {name port} {
  set peers {}
  foreach pin [get_fanout -from [get_pins $name/dout$port*] -endpoints_only] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} { continue }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} { lappend peers $clock_pin }
  }
  set inputs [get_pins -quiet "$name/addr$port* $name/csb$port $name/web$port $name/wmask$port* $name/din$port*"]
  if {[llength $inputs]} {
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} { lappend peers $pin }
    }
  }
  return $peers
}

proc check_sram_balance {} {
  global corners clock_max_skew sram_late_limit
  set worst 0.0
  foreach cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {
    set name [get_full_name $cell]
    foreach port {0 1} {
      set peers [sram_peers $name $port]
      if {![llength $peers]} {
        puts [format "  %-18s clk%d  no registers on this port" $name $port]
        continue
      }
      set line [format "  %-18s clk%d  %3d registers" $name $port [llength $peers]]
      foreach corner $corners {
        set sram [rise_arrival [get_pins $name/clk$port] $corner]
        set sum 0.0
        foreach pin $peers { set sum [expr {$sum + [rise_arrival $pin $corner]}] }
        set offset [expr {$sram - $sum / [llength $peers]}]
        append line [format "  %s %6.3f (%+.3f)" $corner $sram $offset]
        # a late bank's pin may lie up to sram_late_limit after its registers
        if {[dict exists $::sram_late_pins $name/clk$port] && $offset > 0} {
          set offset [expr {max(0.0, $offset - $sram_late_limit + $clock_max_skew)}]
        }
        set worst [expr {max($worst, abs($offset))}]
      }
      puts $line
    }
  }
  puts [format "  largest offset %.3f ns, limit %.3f ns" $worst $clock_max_skew]
  return $worst
}

estimate_parasitics -placement
stage_report "placed, ideal clocks" { report_corners }

# the SRAM clock pins leave the clock for the tree builder, which would
# balance the whole tree against their long wires into the macro halos
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach port {0 1} {
    set net [[$inst findITerm clk$port] getNet]
    if {$net eq "NULL"} { continue }
    lappend sram_clocks [list [$inst getName] $port [$net getName]]
    disconnect_pin [$net getName] [$inst getName]/clk$port
  }
}

# The tree builder's own tree from the root beside each port is the default.
# The trunk to one tap for each sink group (SAFT_CLOCK_TRUNK=1) came out 0.3
# to 0.7 ns later at ss on this floorplan, and is kept to repeat that run.
set clock_trunk [expr {[info exists ::env(SAFT_CLOCK_TRUNK)] && $::env(SAFT_CLOCK_TRUNK)}]
set taps {}
if {$clock_trunk} {
  set db [ord::get_db]
  source flow/clock_local.tcl

  # the trunk from the root to one tap for each group, each tap driving its
  # group's registers and clock gates
  source flow/clock_trunk.tcl

  # the registers that hang on a tap itself get a root buffer at their middle, so
  # that the tap drives only branch roots: these and the clock gates
  set branch_nets {}
  foreach {name tap} $taps {
    set registers {}
    foreach item [net_loads [output_net $tap]] {
      set inst [[sta::sta_to_db_pin [get_pins [lindex $item 2]]] getInst]
      if {![is_tree_cell $inst]} { lappend registers $item }
    }
    if {![llength $registers]} { continue }
    lassign [centroid $registers] x y
    set root [add_buffer [lmap item $registers { get_pins [lindex $item 2] }] $local_branch_buffer \
      clock_registers_$name $x $y]
    lappend branch_nets [[output_net $root] getName]
    puts "cts: $name tap, [llength $registers] registers of its own"
  }
  foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
      lappend branch_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  detailed_placement

  # trees below every branch root, then the adc_clk tree with the storage
  # gate's tree as one branch, without wider rules, which only add to the
  # crowding in the channels between the SRAMs
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -apply_ndr none -clk_nets $branch_nets
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -apply_ndr none -clk_nets [[[$block findBTerm adc_clk] getNet] getName]
} else {
  # trees on both clocks and behind every clock gate, without wider rules, which
  # only add to the crowding in the channels between the SRAMs
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -apply_ndr none
}

# the tree builder can leave a small clock without a tree, so a root that
# still drives sinks of its own gets a buffer
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend roots [[$block findBTerm [get_full_name $source]] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    lappend roots [[$inst findITerm GCLK] getNet]
  }
}
set mended 0
foreach net $roots {
  if {[drives_sinks $net]} {
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
      -buffer_name clock_root_$mended -net_name clock_root_net_$mended
    puts "cts: [$net getName] drove sinks without a tree"
    incr mended
  }
}
puts "cts: [llength $roots] clock roots, $mended given a buffer"

# The tree builder sets a root buffer up to 200 um into the core, where the
# port's weak driver has to charge the wire to it, so each root buffer moves
# beside its port.
set core [$block getCoreArea]
set reach [ord::microns_to_dbu 20.0]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $reach)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $reach)}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![is_tree_cell $inst]} { error "cts: [get_full_name $source] drives [$inst getName] without a root buffer" }
      puts "cts: root [$inst getName] from [$inst getLocation] to $x $y"
      $inst setLocation $x $y
    }
  }
}

if {$clock_trunk} {
  detailed_placement
  estimate_parasitics -placement
  stage_report "taps before balance" { report_taps slow; report_taps fast }
  foreach {name tap} $taps {
    lassign [balance_branches $tap $name] branches added
    puts "cts: $name tap, $branches branches, $added delay buffers"
  }
  detailed_placement
  estimate_parasitics -placement
  set balanced [balance_taps]
  stage_report "taps after balance" {
    report_taps slow
    report_taps fast
    dict for {name count} $balanced { puts "  $name tap: $count balance buffers" }
  }
}

# each SRAM clock pin gets a leaf buffer of its own beside the leaf that
# clocks its read registers and on the same parent net, or beside the
# nearest leaf for an unused port. It is the largest clock buffer, since the
# pin lies across the halo.
set sram_leaf 0
set sram_late_pins {}
foreach entry $sram_clocks {
  lassign $entry name port root_name
  set tree [buffer_tree [$block findNet $root_name]]
  set sram_iterm [[$block findInst $name] findITerm clk$port]
  set readers {}
  foreach pin [get_fanout -from [get_pins $name/dout$port*] -endpoints_only] {
    set clock_iterm [[$block findInst [get_full_name [$pin instance]]] findITerm CLK]
    if {$clock_iterm ne "NULL" && [$clock_iterm getNet] in $tree} {
      dict incr readers [[$clock_iterm getNet] getName]
    }
  }
  if {[dict size $readers]} {
    set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $readers] 0]]
  } else {
    set nearest {}
    set pin [$sram_iterm getBBox]
    foreach net $tree {
      set inst [driver $net]
      if {$inst ne "NULL" && [drives_sinks $net]} {
        lassign [$inst getLocation] x y
        lappend nearest [list [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}] [$net getName]]
      }
    }
    set leaf [$block findNet [lindex [lsort -integer -index 0 $nearest] 0 1]]
  }
  set leaf_buffer [driver $leaf]
  set parent [[$leaf_buffer findITerm A] getNet]
  lassign [$leaf_buffer getLocation] x y
  connect_pin [$parent getName] $name/clk$port
  set sram_buffer [insert_buffer -load_pins [get_pins $name/clk$port] -buffer_cell $clock_root_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock_$sram_leaf -net_name sram_clock_net_$sram_leaf]
  # A late bank's pin takes a delay buffer in front of its own, so that its
  # clock comes a stage after its read registers' (see sram_late_pattern).
  if {[string match $sram_late_pattern $name]} {
    set load [get_full_name $sram_buffer]
    for {set stage 0} {$stage < $sram_late_stages} {incr stage} {
      set input [get_pins -quiet $load/A]
      if {$input eq ""} { error "cts: no input pin on the clock buffer $load of $name/clk$port" }
      set suffix [expr {$stage ? "${sram_leaf}_$stage" : $sram_leaf}]
      set load [get_full_name [insert_buffer -load_pins $input -buffer_cell $sram_late_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_late_$suffix -net_name sram_late_net_$suffix]]
    }
    dict set sram_late_pins $name/clk$port 1
  }
  puts "cts: $name/clk$port beside [$leaf_buffer getName]"
  incr sram_leaf
}
detailed_placement

estimate_parasitics -placement
stage_report "clock trees" { report_latency }
stage_report "SRAM clock pins against their registers" { set offset [check_sram_balance] }
if {$offset > $clock_max_skew} {
  error "cts: an SRAM clock pin lies [format %.3f $offset] ns off its registers"
}

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
stage_report "tree built, before repair" { report_corners }

hold_spare_flops 1
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin

lassign [repair_hold $hold_margin] hold_count hold_area

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set area [cell_area]
set share [expr {100.0 * [hold_buffer_area] / $area}]
stage_report "repaired and legalized" {
  report_corners
  puts [format "  hold buffers %d, %.1f um2, %.2f%% of %.1f um2 cell area (limit %.1f%%)" \
    $hold_count $hold_area $share $area $hold_buffer_limit]
  report_design_area
}
stage_report "clock trees after repair" { report_latency }
stage_report "SRAM clock pins after repair" { set offset [check_sram_balance] }
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ $clock_gate_pattern" *] -filter "name == GATE"]
stage_report "clock gate enables" {
  report_checks -path_delay max -scenes slow -to $enables -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes fast -to $enables -group_path_count 5 -endpoint_path_count 1 -format end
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

if {$offset > $clock_max_skew} {
  error "cts: an SRAM clock pin lies [format %.3f $offset] ns off its registers after repair"
}
if {$share > $hold_buffer_limit} {
  error "cts: hold buffers take [format %.2f $share]% of the cell area"
}

write_db $build_dir/7_cts.odb
write_def $build_dir/7_cts.def
