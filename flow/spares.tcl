source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/4_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set library sky130_fd_sc_hd__
set plan_file $build_dir/spare_plan.txt
if {![file exists $plan_file]} {
  error "spares: missing $plan_file"
}

# registers and the clock net of each
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
  if {[$inst findITerm Q] eq "NULL" && [$inst findITerm Q_N] eq "NULL"} { continue }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$clock getNet]]
}
puts "spares: [llength $registers] registers"

# The spare flop takes the clock net that most registers within reach use,
# gated or not, so it arrives with its neighbours and needs no branch of its own.
proc neighbour_clock {x y} {
  global registers spare_clock_reach spare_clock_neighbors
  set reach [ord::microns_to_dbu $spare_clock_reach]
  set ranked {}
  foreach register $registers {
    lassign $register rx ry net
    lappend ranked [list [expr {hypot($rx - $x, $ry - $y)}] $net]
  }
  set ranked [lsort -real -index 0 $ranked]
  set votes [dict create]
  set counted 0
  foreach entry $ranked {
    lassign $entry distance net
    if {$distance > $reach && $counted >= $spare_clock_neighbors} { break }
    dict incr votes [$net getName]
    set net_of([$net getName]) $net
    incr counted
  }
  set best ""
  dict for {name count} $votes {
    if {$best eq "" || $count > [dict get $votes $best] || ($count == [dict get $votes $best] && $name < $best)} {
      set best $name
    }
  }
  return [list $net_of($best) [dict get $votes $best] $counted]
}

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "spares: port $scan_enable_port has no net"
}

# fences by box, with the cell area that each holds. A region that lets
# other cells in is no fence.
set fences {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} { continue }
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  set used 0.0
  foreach inst [$region getRegionInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set fence_area($region) $area
  set fence_used($region) $used
  lappend fences $region
}

proc fence_at {x y} {
  global fences
  foreach region $fences {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $region
      }
    }
  }
  return ""
}

# rows by height, for the first places of the cells
set row_of {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_of [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_heights [lsort -integer [dict keys $row_of]]
set row_step [ord::microns_to_dbu $row_height]
set site_step [ord::microns_to_dbu $site_width]

proc row_place {x y} {
  global row_of row_heights row_step
  set best ""
  foreach height $row_heights {
    foreach piece [dict get $row_of $height] {
      lassign $piece x0 x1 orient
      set cost [expr {abs($height + $row_step / 2 - $y) + ($x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0))}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost [expr {min(max($x, $x0), $x1)}] $height $orient $x0 $x1]
      }
    }
  }
  return [lrange $best 1 end]
}

proc master_of {name} {
  global db library
  set master [$db findMaster $library$name]
  if {$master eq "NULL"} {
    error "spares: no master $library$name"
  }
  return $master
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# clusters
set report [open $build_dir/spares.rpt w]
puts $report "# cluster kind x y cells area_um2 ties clock voters fence"
set created 0
set spare_area 0.0
set flops 0
foreach line [split [read [open $plan_file]] "\n"] {
  if {$line eq "" || [string match "#*" $line]} { continue }
  lassign $line cluster kind ax ay where
  set x [ord::microns_to_dbu $ax]
  set y [ord::microns_to_dbu $ay]
  set cells [expr {$kind eq "full" ? $spare_full : $spare_small}]

  # cells, with the pins that go to a tie
  set insts {}
  set held {}
  set tied {}
  foreach {name count} $cells {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [master_of $name] spare_${cluster}_${name}_$index]
      lappend insts $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} { continue }
        switch -- [expr {$name eq $spare_flop ? [$mterm getName] : ""}] {
          CLK {
            lassign [neighbour_clock $x $y] clock voters counted
            $iterm connect $clock
          }
          SCE { $iterm connect $scan_enable }
          SCD {
            set output [new_net spare_${cluster}_q$index]
            [$inst findITerm Q] connect $output
            $iterm connect $output
          }
          default { lappend tied $iterm }
        }
      }
      if {$name eq $spare_flop} {
        incr flops
      } else {
        lappend held $inst
      }
    }
  }

  # each tie cell holds at most spare_tie_fanout inputs
  set ties [expr {([llength $tied] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block [master_of [string map [list $library {}] $tie_master]] spare_${cluster}_tie_$index]
    set low [new_net spare_${cluster}_low$index]
    [$tie findITerm LO] connect $low
    foreach iterm [lrange $tied [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $low
    }
    $low setDoNotTouch 1
    lappend held $tie
    lappend insts $tie
  }

  # gates and ties kept from removal and resizing. The flop stays free, since
  # the tree builder must connect its clock pin
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  # side by side on two rows about the anchor, for the detailed placer to legalize
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set fence [fence_at $x $y]
  set area 0.0
  set start [expr {$x - $width / 4}]
  set offset 0
  set line_index 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {$line_index == 0 && $offset > $width / 2} {
      set line_index 1
      set offset 0
    }
    lassign [row_place [expr {$start + $offset}] [expr {$y + $line_index * $row_step}]] px py orient
    set px [expr {($px / $site_step) * $site_step}]
    $inst setLocation $px $py
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    if {$fence ne ""} {
      $fence addInst $inst
    }
  }
  set fence_name -
  if {$fence ne ""} {
    set fence_name [$fence getName]
    set fence_used($fence) [expr {$fence_used($fence) + $area}]
    if {$fence_used($fence) > $spare_fence_fill * $fence_area($fence)} {
      error [format "spares: fence %s would be %.0f%% full with cluster %s" $fence_name \
        [expr {100.0 * $fence_used($fence) / $fence_area($fence)}] $cluster]
    }
  }
  set area_um2 [expr {$area / ([$block getDbUnitsPerMicron] ** 2)}]
  set spare_area [expr {$spare_area + $area_um2}]
  puts $report [format "%s %s %.2f %.2f %d %.2f %d %s %d/%d %s" $cluster $kind $ax $ay [llength $insts] $area_um2 \
    $ties [$clock getName] $voters $counted $fence_name]
  incr created [llength $insts]
}
close $report
puts [format "spares: %d cells in %d clusters, %.1f um2, %d flops" $created \
  [llength [lsearch -all -inline -glob [split [read [open $build_dir/spares.rpt]] "\n"] {[fs]*}]] $spare_area $flops]

global_connect
check_supply_pins

write_db $build_dir/4_spares.odb
write_def $build_dir/4_spares.def
