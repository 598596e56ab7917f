# Local clock trees built level by level: the sinks of a net are cut in halves
# along the longer side until each part is small and close enough for one
# buffer, then the buffers of that level are cut the same way, until the
# parts fit the net's own driver. Every sink of a net so gets the same number
# of levels.

# macro boxes with their halos, which no trunk cell may sit in
set blocked {}
set curve_south 1e9
set trace_west 1e9
set trace_north 0
set trace_south 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[string match *curve* [$inst getName]]} {
    set curve_south [expr {min($curve_south, [$box yMin])}]
  } else {
    set trace_west [expr {min($trace_west, [$box xMin])}]
    set trace_north [expr {max($trace_north, [$box yMax])}]
    set trace_south [expr {min($trace_south, [$box yMin])}]
  }
}
set trace_middle [expr {($trace_north + $trace_south) / 2}]
set group_margin [ord::microns_to_dbu $trunk_group_margin]

# a buffer in front of the given loads, whose name the insertion may extend
proc add_buffer {pins cell name x y} {
  set inst [insert_buffer -load_pins $pins -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net]
  return [get_full_name $inst]
}

# a point inside a macro box moves out across its nearest edge
proc clear_of_macros {x y} {
  global blocked
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { continue }
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# the net that a trunk cell drives, as the buffer insertion named it
proc output_net {name} {
  global block
  return [[[$block findInst $name] findITerm X] getNet]
}


# registers below a net, through buffers, inverters and clock gates
proc registers_below {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} { continue }
      if {[is_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend found [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $found
}

proc split_parts {items count span} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && $width + $height <= $span} {
    return [list $items]
  }
  if {[llength $items] < 2} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_parts [lrange $sorted 0 $half-1] $count $span] \
    [split_parts [lrange $sorted $half end] $count $span]]
}

# loads of a net as {x y pin}, the driver left out
proc net_loads {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend items [list $x $y [get_full_name [sta::db_to_sta_pin $iterm]]]
  }
  return $items
}

# A net's loads get leaf buffers, then branch buffers level by level, and a
# root buffer beside the driver, which then sees one short wire.
proc build_local_tree {net_name prefix leaf_count leaf_span direct_count direct_span} {
  global block local_fanout local_branch_span local_leaf_buffers local_branch_buffer
  set net [$block findNet $net_name]
  set level 0
  set built 0
  while 1 {
    set items [net_loads $net]
    if {[llength $items] <= 1} { break }
    # a driver takes a few close loads itself
    if {$level > 0 && [llength $items] <= $direct_count} {
      set xs [lmap item $items { lindex $item 0 }]
      set ys [lmap item $items { lindex $item 1 }]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span <= [ord::microns_to_dbu $direct_span]} { break }
    }
    if {$level == 0} {
      set parts [split_parts $items $leaf_count [ord::microns_to_dbu $leaf_span]]
    } else {
      set parts [split_parts $items $local_fanout [ord::microns_to_dbu [expr {$local_branch_span * $level}]]]
    }
    set index 0
    foreach part $parts {
      set sum_x 0
      set sum_y 0
      foreach item $part {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      lassign [clear_of_macros [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]] x y
      if {$level == 0} {
        set cell [lindex $local_leaf_buffers [expr {[llength $part] > $leaf_count / 2}]]
      } else {
        set cell $local_branch_buffer
      }
      add_buffer [lmap item $part { get_pins [lindex $item 2] }] $cell ${prefix}_${level}_$index $x $y
      incr index
      incr built
    }
    incr level
    if {[llength $parts] == 1} { break }
  }
  return [list $level $built]
}

# registers below an input pin, through buffers and clock gates
proc pin_registers {pin} {
  global block
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set inst [$iterm getInst]
  if {![is_tree_cell $inst]} { return [list [get_pins $pin]] }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} { return [registers_below [$output getNet]] }
  }
  return {}
}

proc mean_arrival {pins corner} {
  set values [lmap pin $pins { rise_arrival $pin $corner }]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [clear_of_macros [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# a chain of delay buffers in front of a pin, beside the pin's cell
proc delay_pin {pin count cell prefix} {
  set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
  lassign [$inst getLocation] x y
  set pins [list $pin]
  for {set index 0} {$index < $count} {incr index} {
    set pins [list [add_buffer [get_pins $pins] $cell ${prefix}_$index $x $y]/A]
  }
}

# Within a tap, each branch root (a clock gate or the root of the tap's own
# registers) gets delay buffers in front of it for the time by which its
# registers' mean arrival at the slow corner leads the latest branch's.
proc balance_branches {tap name} {
  global balance_buffer balance_step
  set roots {}
  foreach iterm [[output_net $tap] getITerms] {
    if {![$iterm isOutputSignal]} { lappend roots [get_full_name [sta::db_to_sta_pin $iterm]] }
  }
  set means [lmap pin $roots { mean_arrival [pin_registers $pin] slow }]
  set latest [tcl::mathfunc::max {*}$means]
  set added 0
  set index 0
  foreach pin $roots mean $means {
    set count [expr {int(round(($latest - $mean) / $balance_step))}]
    if {$count > 0} {
      delay_pin $pin $count $balance_buffer clock_delay_${name}_$index
      incr added $count
    }
    incr index
  }
  return [list [llength $roots] $added]
}
