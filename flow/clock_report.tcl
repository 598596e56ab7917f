source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads

# database, corner and parasitics
set database $build_dir/10_finish.odb
if {[info exists ::env(CLOCK_DB)]} { set database $::env(CLOCK_DB) }
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} { set corner $::env(CLOCK_CORNER) }
set parasitics $build_dir/clock_$corner.spef
if {[info exists ::env(CLOCK_PARASITICS)]} { set parasitics $::env(CLOCK_PARASITICS) }

switch $corner {
  slow { set library $slow_lib }
  fast { set library $fast_lib }
  typical { set library $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib }
  default { error "clock_report: unknown corner $corner" }
}
foreach file [list $database $library] {
  if {![file exists $file]} { error "clock_report: missing $file" }
}
if {$parasitics ni {placement global_routing} && ![file exists $parasitics]} {
  error "clock_report: missing parasitics $parasitics"
}

read_db $database

# one corner per session, as sign-off times it
define_corners $corner
read_liberty -corner $corner $library
foreach master $sram_masters {
  read_liberty -corner $corner $sram_lib_dir/${master}_$sram_lib_corner.lib
}
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl

# a routed database is read with a SPEF extracted as sign-off extracts it
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  read_spef -corner $corner $parasitics
}

set report $build_dir/clock_$corner.rpt
if {[info exists ::env(CLOCK_REPORT)]} { set report $::env(CLOCK_REPORT) }
close [open $report w]

# tree cells
proc tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return "" }
  set name [$master getName]
  if {[string match $::clock_gate_pattern $name]} { return gate }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} { return "" }
  if {[get_property $cell is_inverter]} { return inverter }
  if {[get_property $cell is_buffer]} { return buffer }
  return ""
}

proc short_name {master} {
  return [string map {sky130_fd_sc_hd__ ""} $master]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [format "(%.0f %.0f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_input {inst} {
  if {[tree_cell $inst] eq "gate"} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

proc pin_of {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

proc inst_name {inst} {
  return [get_full_name [sta::db_to_sta_inst $inst]]
}

# mid arrival of the edge that reaches a rising-edge sink through inverted
# stages, early and late as the port budgets count it
proc arrival {pin inverted} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock_report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# every sink below a clock port, with its depth in tree cells and the gate it lies behind
proc walk_tree {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock_report: no net on port $port" }
  set found {}
  set buffers 0
  set frontier [list [list [$bterm getNet] 0 ""]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net depth gate
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set kind [tree_cell $inst]
        if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} { continue }
        if {$kind eq ""} {
          dict set found [get_full_name [sta::db_to_sta_pin $iterm]] [list $depth $gate [[$inst getMaster] isBlock]]
          continue
        }
        set output [driver_iterm_of $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
        if {$kind eq "gate"} {
          lappend next [list [$output getNet] $depth $inst]
        } else {
          incr buffers
          lappend next [list [$output getNet] [expr {$depth + 1}] $gate]
        }
      }
    }
    set frontier $next
  }
  return [list $buffers $found]
}

proc driver_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# stages from the port to a sink pin, each {iterm-or-port arrival inverted}
proc trace_path {sink} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $sink]
  set stages {}
  set cells {}
  while 1 {
    set net [$iterm getNet]
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    set cells [linsert $cells 0 $inst]
    set iterm [clock_input $inst]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "clock_report: no clock input on [$inst getName]" }
  }
  set ports [$net getBTerms]
  if {[llength $ports] != 1} { error "clock_report: the path to [get_full_name $sink] starts at no port" }
  return [list [[lindex $ports 0] getName] $cells]
}

# one line a stage, then the path cut into its parts
proc print_path {title sink} {
  lassign [trace_path $sink] port cells
  set inverted 0
  foreach inst $cells {
    if {[tree_cell $inst] eq "inverter"} { set inverted [expr {!$inverted}] }
  }
  set port_arrival [arrival [get_ports $port] $inverted]
  set previous $port_arrival
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [$bterm getBBox]
  set x [$box xMin]
  set y [$box yMin]
  puts "  $title [get_full_name $sink]"
  puts [format "    %-44s %-10s %-12s %7s %7s %7s %8s" stage cell place "wire" "cell" "arrival" "distance"]
  puts [format "    %-44s %-10s %-12s %7s %7s %7.3f" $port port [format "(%.0f %.0f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] "" "" $port_arrival]

  # a lone buffer within 50 um of its only load is delay padding for balance
  set places [lmap inst $cells { $inst getLocation }]
  lassign [[sta::sta_to_db_pin $sink] getAvgXY] found sink_x sink_y
  lappend places [list $sink_x $sink_y]
  set padding_reach [ord::microns_to_dbu 50.0]

  set parts [dict create "pin to root" 0.0 root 0.0 trunk 0.0 branches 0.0 padding 0.0 gates 0.0 "below gates" 0.0 "leaf wire" 0.0]
  set levels 0
  set gate_cells {}
  set trunk_cells {}
  set branched 0
  set gated 0
  set index 0
  foreach inst $cells {
    set kind [tree_cell $inst]
    set input [pin_of [clock_input $inst]]
    set output [pin_of [driver_iterm_of $inst]]
    set at_input [arrival $input $inverted]
    if {$kind eq "inverter"} { set inverted [expr {!$inverted}] }
    set at_output [arrival $output $inverted]
    set wire [expr {$at_input - $previous}]
    set delay [expr {$at_output - $at_input}]
    lassign [$inst getLocation] cell_x cell_y
    set distance [ord::dbu_to_microns [expr {abs($cell_x - $x) + abs($cell_y - $y)}]]
    set x $cell_x
    set y $cell_y
    if {$kind ne "gate"} { incr levels }

    # the first net with more than one load ends the trunk
    set loads [expr {[llength [[[driver_iterm_of $inst] getNet] getITerms]] - 1}]
    if {$index == 0} {
      dict set parts "pin to root" $wire
      dict set parts root $delay
      set part root
    } elseif {$kind eq "gate"} {
      set part [expr {$gated ? "below gates" : "branches"}]
      dict set parts $part [expr {[dict get $parts $part] + $wire}]
      dict set parts gates [expr {[dict get $parts gates] + $delay}]
      lappend gate_cells "[short_name [[$inst getMaster] getName]] [inst_name $inst]"
      set gated 1
      set part gate
    } else {
      lassign [lindex $places [expr {$index + 1}]] next_x next_y
      set reach [expr {abs($next_x - $cell_x) + abs($next_y - $cell_y)}]
      set part [expr {!$branched ? "trunk" : ($gated ? "below gates" : "branches")}]
      if {$branched && $loads == 1 && $reach < $padding_reach} { set part padding }
      dict set parts $part [expr {[dict get $parts $part] + $wire + $delay}]
      if {$part eq "trunk"} { lappend trunk_cells [short_name [[$inst getMaster] getName]] }
    }
    if {$loads > 1} { set branched 1 }
    puts [format "    %-44s %-10s %-12s %7.3f %7.3f %7.3f %8.0f  %s" [inst_name $inst] \
      [short_name [[$inst getMaster] getName]] [location $inst] $wire $delay $at_output $distance $part]
    set previous $at_output
    incr index
  }
  set at_sink [arrival $sink 0]
  dict set parts "leaf wire" [expr {$at_sink - $previous}]
  puts [format "    %-44s %-10s %-12s %7.3f %7s %7.3f %8.0f  leaf wire" [get_full_name $sink] "" \
    [format "(%.0f %.0f)" [ord::dbu_to_microns $sink_x] [ord::dbu_to_microns $sink_y]] [dict get $parts "leaf wire"] "" $at_sink \
    [ord::dbu_to_microns [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]]

  set line "    parts:"
  dict for {name value} $parts { append line [format " %s %.3f," $name $value] }
  puts "[string trimright $line ,], total [format %.3f [expr {$at_sink - $port_arrival}]]"
  puts "    $levels buffer levels, trunk [expr {[llength $trunk_cells] ? [join $trunk_cells {, }] : {none}}],\
    gates [expr {[llength $gate_cells] ? [join $gate_cells {, }] : {none}}]"
  return $parts
}

# each tap of a trunk: the arrival at the first cell of its balance chain
# (trunk), the chain's delay (balance), and the mean of its registers after the
# tap's input (local)
proc report_taps {arrivals} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![regexp {^clock_tap_([a-z]+)} [$inst getName] -> name]} { continue }
    set input [$inst findITerm A]
    set first $input
    while 1 {
      set driver [driver_iterm [$first getNet]]
      if {$driver eq "NULL" || ![string match clock_balance_* [[$driver getInst] getName]]} { break }
      set first [[$driver getInst] findITerm A]
    }
    set values {}
    set nets [list [[driver_iterm_of $inst] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set full [get_full_name [sta::db_to_sta_pin $iterm]]
        if {[dict exists $arrivals $full]} {
          lappend values [dict get $arrivals $full]
        } elseif {[tree_cell [$iterm getInst]] ne ""} {
          set output [driver_iterm_of [$iterm getInst]]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
    if {![llength $values]} { error "clock_report: tap [$inst getName] reaches no registers" }
    set trunk [arrival [pin_of $first] 0]
    set at_tap [arrival [pin_of $input] 0]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "    tap %-10s %5d registers  trunk %6.3f  balance %6.3f  local %6.3f  mean %6.3f  skew %6.3f" \
      $name [llength $values] $trunk [expr {$at_tap - $trunk}] [expr {$mean - $at_tap}] $mean \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
}

proc stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "mean %6.3f  least %6.3f  largest %6.3f  skew %6.3f" $mean $low $high [expr {$high - $low}]]
}

# each spare flop's clock arrival against the mean of the registers of its
# clock within spare_clock_reach of it, or of its spare_clock_neighbors nearest
proc report_spare_flops {name registers arrivals} {
  global corner spare_clock_reach spare_clock_neighbors
  set spares {}
  set others {}
  foreach pin $registers {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box [$inst getBBox]
    set entry [list [get_full_name $pin] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {[string match spare_* [$inst getName]]} { lappend spares $entry } else { lappend others $entry }
  }
  if {![llength $spares]} { return }
  set reach [ord::microns_to_dbu $spare_clock_reach]
  set offsets {}
  foreach spare $spares {
    lassign $spare full x y
    set ranked [lsort -real -index 0 [lmap other $others {
      list [expr {hypot([lindex $other 1] - $x, [lindex $other 2] - $y)}] [lindex $other 0] }]]
    set values {}
    foreach entry $ranked {
      if {[lindex $entry 0] > $reach && [llength $values] >= $spare_clock_neighbors} { break }
      lappend values [dict get $arrivals [lindex $entry 1]]
    }
    if {![llength $values]} { error "clock_report: spare flop $full has no neighbour on $name" }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set value [dict get $arrivals $full]
    lappend offsets [expr {$value - $mean}]
    puts [format "    spare flop %-36s arrival %6.3f  %3d neighbours mean %6.3f  offset %+.3f" $full $value \
      [llength $values] $mean [expr {$value - $mean}]]
  }
  puts [format "  %-8s %-7s %d spare flops from their neighbours' mean %+.3f to %+.3f" $name $corner \
    [llength $spares] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

proc report_clock {clock} {
  global corner
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { error "clock_report: $name has [llength $sources] sources" }
  set port [get_full_name [lindex $sources 0]]
  lassign [walk_tree $port] buffers sinks
  if {$buffers == 0} { error "clock_report: $name has no clock tree" }

  set registers {}
  set srams {}
  dict for {full entry} $sinks {
    if {[lindex $entry 2]} { lappend srams [get_pins $full] }
  }
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![dict exists $sinks [get_full_name $pin]]} { error "clock_report: [get_full_name $pin] lies off the tree of $name" }
    if {![lindex [dict get $sinks [get_full_name $pin]] 2]} { lappend registers $pin }
  }
  if {![llength $registers]} { error "clock_report: $name reaches no registers" }
  set listed [dict create]
  foreach pin [concat $registers $srams] { dict set listed [get_full_name $pin] 1 }
  set others [lmap full [dict keys $sinks] { expr {[dict exists $listed $full] ? [continue] : $full} }]
  set arrivals {}
  set slowest [dict create registers {0.0 {}} "SRAM pins" {0.0 {}}]
  set direct {}
  set depths {}
  dict set gated_arrivals "" {}
  foreach pin [concat $registers $srams] {
    set full [get_full_name $pin]
    lassign [dict get $sinks $full] depth gate
    set value [arrival $pin 0]
    dict set arrivals $full $value
    set group [expr {[lindex [dict get $sinks $full] 2] ? "SRAM pins" : "registers"}]
    set edge [slew $pin]
    if {$edge > [lindex [dict get $slowest $group] 0]} { dict set slowest $group [list $edge $full] }
    if {$group ne "registers"} { continue }
    dict lappend gated_arrivals $gate $value
    dict incr depths $depth
  }
  set register_values [lmap pin $registers { dict get $arrivals [get_full_name $pin] }]
  set register_mean [expr {[tcl::mathop::+ {*}$register_values] / [llength $register_values]}]

  puts [format "  %-8s %-7s %5d registers      %s" $name $corner [llength $registers] [stats $register_values]]
  if {[llength $srams]} {
    set sram_values [lmap pin $srams { dict get $arrivals [get_full_name $pin] }]
    puts [format "  %-8s %-7s %5d SRAM clock pins  %s" $name $corner [llength $srams] [stats $sram_values]]
    set offsets [lmap value $sram_values { expr {$value - $register_mean} }]
    puts [format "  %-8s %-7s SRAM pins from the register mean %+.3f to %+.3f" $name $corner \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  dict for {group entry} $slowest {
    if {[lindex $entry 1] eq ""} { continue }
    puts [format "  %-8s %-7s clock slew at %s up to %.3f at %s" $name $corner $group {*}$entry]
  }
  if {[llength $others]} {
    puts [format "  %-8s %-7s %d other loads: %s" $name $corner [llength $others] [join [lrange $others 0 5] " "]]
  }
  set ports [port_registers]
  set port_offsets {}
  foreach pin $registers value $register_values {
    if {[dict exists $ports [get_full_name $pin]]} { lappend port_offsets [expr {abs($value - $register_mean)}] }
  }
  if {[llength $port_offsets]} {
    puts [format "  %-8s %-7s %d port registers within %.3f of the register mean" $name $corner \
      [llength $port_offsets] [tcl::mathfunc::max {*}$port_offsets]]
  }
  report_taps $arrivals
  report_spare_flops $name $registers $arrivals
  set line [format "  %-8s %-7s registers by buffer levels:" $name $corner]
  foreach depth [lsort -integer [dict keys $depths]] { append line " $depth: [dict get $depths $depth]" }
  puts $line
  puts [format "  %-8s %-7s %d tree buffers and inverters" $name $corner $buffers]

  # registers behind each clock gate against the free ones
  dict for {gate values} $gated_arrivals {
    if {![llength $values]} { continue }
    if {$gate eq ""} {
      puts [format "    %-44s %-10s %-12s %5d registers  %s" "no gate" "" "" [llength $values] [stats $values]]
      continue
    }
    set at_clock [arrival [pin_of [$gate findITerm CLK]] 0]
    set at_output [arrival [pin_of [$gate findITerm GCLK]] 0]
    puts [format "    %-44s %-10s %-12s %5d registers  %s  gate in %.3f out %.3f" [inst_name $gate] \
      [short_name [[$gate getMaster] getName]] [location $gate] [llength $values] [stats $values] $at_clock $at_output]
  }

  # the median and the latest register, and the median SRAM pin
  set ranked [lsort -real -index 1 [lmap pin $registers { list $pin [dict get $arrivals [get_full_name $pin]] }]]
  print_path "median register" [lindex $ranked [expr {[llength $ranked] / 2}] 0]
  print_path "latest register" [lindex $ranked end 0]
  if {[llength $srams]} {
    set ranked [lsort -real -index 1 [lmap pin $srams { list $pin [dict get $arrivals [get_full_name $pin]] }]]
    print_path "median SRAM pin" [lindex $ranked [expr {[llength $ranked] / 2}] 0]
  }
}

stage_report "clock insertion delay, $corner, [file tail $database], $parasitics parasitics" {
  foreach clock [all_clocks] { report_clock $clock }
}
