# core_clk trunk: root beside the port, a hub, and one segment from the hub to
# the tap of each sink group. The tree builder then makes the local tree below
# each tap and below each clock gate.

set trunk_master [$db findMaster $trunk_buffer]
set port_bterm [$block findBTerm $trunk_clock]
set clock_net [$port_bterm getNet]

proc sink_group {x y} {
  global curve_south trace_west trace_middle group_margin
  if {$y > $curve_south - 2 * $group_margin} { return northwest }
  if {$x < $trace_west - $group_margin} { return southwest }
  if {$y < $trace_middle} { return south }
  return north
}

# sinks by group, with the port registers of cmd_ and stat_ held on the southwest tap
set groups [dict create]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} { continue }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend groups [sink_group $x $y] $iterm
}
foreach name [dict keys $groups] {
  set count [llength [dict get $groups $name]]
  puts "trunk: $name group, $count sinks on $trunk_clock"
}

# taps at the centroid of their sinks
set taps {}
dict for {name iterms} $groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [clear_of_macros [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]] x y
  set pins [lmap iterm $iterms { get_pins [get_full_name [sta::db_to_sta_pin $iterm]] }]
  lappend taps $name [add_buffer $pins $trunk_buffer clock_tap_$name $x $y]
}

# the hub, then the root beside the port
set box [$port_bterm getBBox]
set core [$block getCoreArea]
set root_x [expr {max([$box xMin], [$core xMin])}]
set root_y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
set hub_x [expr {$trace_west - [ord::microns_to_dbu $trunk_hub_offset]}]
set hub_y $root_y
# one head buffer at the hub for each segment, so that no trunk wire carries
# the load of another segment
set heads {}
foreach {name tap} $taps {
  lappend heads $name [add_buffer [get_pins $tap/A] $trunk_buffer clock_hub_$name $hub_x $hub_y]
}
set root [add_buffer [lmap {name head} $heads { get_pins $head/A }] $trunk_buffer clock_root $root_x $root_y]

# repeaters along a path of corner points, placed back from the load towards the driver
set trunk_nets {}
set spacing [ord::microns_to_dbu $trunk_repeater_spacing]
proc repeat_along {load_pins points prefix} {
  global spacing trunk_buffer
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {int(ceil(double($length) / $spacing)) - 1}]
  set places {}
  for {set index 1} {$index <= $count} {incr index} {
    set left [expr {$length * $index / ($count + 1)}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$left <= $step} {
        set share [expr {$step ? double($left) / $step : 0.0}]
        lappend places [clear_of_macros [expr {int([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}] \
          [expr {int([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]]
        break
      }
      set left [expr {$left - $step}]
    }
  }
  # from the hub's end, the last place drives the load
  set pins $load_pins
  set index [llength $places]
  foreach place [lreverse $places] {
    lassign $place x y
    set pins [list [add_buffer [get_pins $pins] $trunk_buffer ${prefix}_$index $x $y]/A]
    incr index -1
  }
  return [list [ord::dbu_to_microns $length] [llength $places]]
}

# each segment runs out of the hub along the west face of the trace banks, then
# along its own channel: south of the banks, north of them, or south of the curve rows
set south_channel [expr {$trace_south - [ord::microns_to_dbu [expr {$macro_halo + $trunk_channel_inset}]]}]
set north_channel [expr {$trace_north + [ord::microns_to_dbu [expr {$macro_halo + $trunk_channel_inset}]]}]
set curve_channel [expr {$curve_south - [ord::microns_to_dbu [expr {$macro_halo + $trunk_channel_inset}]]}]
set segments {}
foreach {name tap} $taps {
  lassign [[$block findInst $tap] getLocation] tap_x tap_y
  set start [list $hub_x $hub_y]
  switch $name {
    southwest { set points [list $start [list $tap_x $hub_y] [list $tap_x $tap_y]] }
    south { set points [list $start [list $hub_x $south_channel] [list $tap_x $south_channel] [list $tap_x $tap_y]] }
    north { set points [list $start [list $hub_x $north_channel] [list $tap_x $north_channel] [list $tap_x $tap_y]] }
    northwest { set points [list $start [list $hub_x $curve_channel] [list $tap_x $curve_channel] [list $tap_x $tap_y]] }
  }
  lassign [repeat_along $tap/A $points trunk_$name] length repeaters
  lappend segments $name [list $length $repeaters]
  puts [format "trunk: %-10s tap at (%.0f %.0f), segment %.0f um, %d repeaters" $name \
    [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y] $length $repeaters]
}
lassign [repeat_along [lmap {name head} $heads { format %s/A $head }] [list [list $root_x $root_y] [list $hub_x $hub_y]] trunk_root] length repeaters
puts [format "trunk: root to hub %.0f um, %d repeaters" $length $repeaters]

# trunk wires at double width and spacing on met3 and met4, from the root to the taps
set trunk_cells [lmap inst [$block getInsts] {
  expr {[regexp {^(clock_root|clock_hub_|trunk_)} [$inst getName]] ? $inst : [continue]}
}]
set trunk_nets [lmap inst $trunk_cells { [output_net [$inst getName]] getName }]
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_net_routing -layers met3-met4 [get_nets $trunk_nets]

proc tap_arrivals {corner} {
  global taps block
  set result {}
  foreach {name tap} $taps {
    set pins [registers_below [output_net $tap]]
    set values [lmap pin $pins { rise_arrival $pin $corner }]
    set at_tap [rise_arrival [get_pins $tap/A] $corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend result $name [list [llength $pins] $at_tap $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $result
}

proc report_taps {corner} {
  foreach {name figures} [tap_arrivals $corner] {
    lassign $figures count tap mean low high
    puts [format "  %-5s %-10s %5d registers  tap %6.3f  local %6.3f  mean %6.3f  %6.3f to %6.3f" \
      $corner $name $count $tap [expr {$mean - $tap}] $mean $low $high]
  }
}

# Each early tap gets delay buffers in front of it for the time by which its
# registers' mean arrival leads the latest tap's, at the slow corner.
proc balance_taps {} {
  global taps balance_buffer balance_step
  set arrivals [tap_arrivals slow]
  set latest [tcl::mathfunc::max {*}[lmap {name figures} $arrivals { lindex $figures 2 }]]
  set added [dict create]
  foreach {name figures} $arrivals {
    set count [expr {int(round(($latest - [lindex $figures 2]) / $balance_step))}]
    if {$count > 0} {
      delay_pin [dict get $taps $name]/A $count $balance_buffer clock_balance_$name
    }
    dict set added $name $count
  }
  detailed_placement
  estimate_parasitics -placement
  return $added
}
