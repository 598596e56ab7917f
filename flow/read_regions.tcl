# read registers in regions beside their SRAM ports. The registers of a port
# are taken in pin order, a few at a time, and each few get the stretch of
# the channel beside their own pins, so no read wire runs along the macro
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $read_region_reach]
set boxes {}
foreach entry $read_regions {
  lassign $entry role port side x0 y0 x1 y1
  set macro ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$role\(\[./\]|$)" [$inst getName]]} {
      set macro $inst
    }
  }
  if {$macro eq ""} {
    error "read_regions: no macro $role"
  }
  set loads {}
  foreach iterm [$macro getITerms] {
    if {![string match "dout$port\\\[*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro} { continue }
      if {[$inst findITerm CLK] eq "NULL"} {
        error "read_regions: [$inst getName] stands between $role dout$port and its register"
      }
      lappend loads [list [expr {$side in {north south} ? $pin_x : $pin_y}] $inst]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set count [llength $loads]
  set channel [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  for {set first 0} {$first < $count} {incr first $read_region_size} {
    set last [expr {min($first + $read_region_size, $count) - 1}]
    if {$first == 0} {
      set low [expr {[lindex $loads 0 0] - $reach}]
    } else {
      set low [expr {([lindex $loads $first-1 0] + [lindex $loads $first 0]) / 2}]
    }
    if {$last == $count - 1} {
      set high [expr {[lindex $loads end 0] + $reach}]
    } else {
      set high [expr {([lindex $loads $last 0] + [lindex $loads $last+1 0]) / 2}]
    }
    set box $channel
    if {$side in {north south}} {
      lset box 0 [expr {max([lindex $box 0], $low)}]
      lset box 2 [expr {min([lindex $box 2], $high)}]
    } else {
      lset box 1 [expr {max([lindex $box 1], $low)}]
      lset box 3 [expr {min([lindex $box 3], $high)}]
    }
    lassign $box ax0 ay0 ax1 ay1
    foreach {other other_box} $boxes {
      lassign $other_box bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        error "read_regions: the read registers of $role port $port and of $other would share rows"
      }
    }
    lappend boxes "$role port $port" $box

    # other cells stay out, as the detailed placer keeps them out of every region
    set region [odb::dbRegion_create $block "read_${role}_${port}_$first"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    foreach load [lrange $loads $first $last] {
      $region addInst [lindex $load 1]
    }
  }
  puts [format "read_regions: %d read registers of %s port %d in (%.2f %.2f) (%.2f %.2f), %d at a time" $count $role $port \
    {*}[lmap value $channel {ord::dbu_to_microns $value}] $read_region_size]
}
