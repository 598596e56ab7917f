source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/4_spares.odb

set block [ord::get_db_block]
set band [ord::microns_to_dbu $scan_band_height]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  global root_of
  set name [$net getName]
  if {[info exists root_of($name)]} {
    return $root_of($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: clock net $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set source [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
      set source [$inst findITerm A]
    } else {
      error "scan_stitch: clock net $name is driven by $master [$inst getName]"
    }
    if {[$source getNet] eq "NULL"} {
      error "scan_stitch: [$inst getName] has no clock input"
    }
    set root [clock_root [$source getNet]]
  }
  set root_of($name) $root
  return $root
}

proc output_net {inst} {
  global block
  set output [$inst findITerm Q]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q_N]
  }
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "scan_q_[$inst getName]"]
  }
  return [$output getNet]
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} { continue }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  if {[$clock_pin getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set clock [clock_root [$clock_pin getNet]]
  set clock_of($inst) $clock
  lappend flops $inst
  lappend by_clock($clock) $inst
}
foreach clock [array names by_clock] {
  if {$clock ni $chain_clocks} {
    error "scan_stitch: [llength $by_clock($clock)] flops on clock $clock, which has no chain"
  }
}

# synchroniser first stages, each kept just ahead of its second stage
set first_stages 0
foreach inst $flops {
  if {![string match $sync_instance_pattern [$inst getName]]} { continue }
  foreach iterm [[output_net $inst] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && $load ne $inst && [string match $sync_instance_pattern [$load getName]]
        && [info exists clock_of($load)] && $clock_of($load) eq $clock_of($inst)} {
      set second_stage($inst) $load
      set is_second($load) 1
      incr first_stages
    }
  }
}

# order along bands of the die, west to east and back, then cut into chains
proc ordered {insts} {
  global band second_stage is_second
  set keyed {}
  foreach inst $insts {
    if {[info exists is_second($inst)]} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend order $inst
    if {[info exists second_stage($inst)]} {
      lappend order $second_stage($inst)
    }
  }
  return $order
}

proc cut {order parts} {
  global second_stage
  set chains {}
  set start 0
  set total [llength $order]
  for {set part 1} {$part <= $parts} {incr part} {
    set end [expr {($total * $part) / $parts}]
    while {$end < $total && [info exists second_stage([lindex $order [expr {$end - 1}]])]} {
      incr end
    }
    lappend chains [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

set adc_clock [lindex $chain_clocks 0]
set core_clock [lindex $chain_clocks 1]
set chains [list [ordered $by_clock($adc_clock)]]
lappend chains {*}[cut [ordered $by_clock($core_clock)] [expr {$scan_chains - 1}]]

# A spare flop is held from resizing, and the repairs leave its output net
# alone, so none ends a chain: its Q would drive the wire to scan_out
# unbuffered. Trailing spare flops move ahead of the chain's last other flop,
# or ahead of its synchroniser pair.
set moved_spares 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [string match spare_* [[lindex $chain $last] getName]]} { incr last -1 }
  if {$last < 0} { error "scan_stitch: chain $index holds spare flops only" }
  if {$last < [llength $chain] - 1} {
    set at [expr {[info exists is_second([lindex $chain $last])] ? $last - 1 : $last}]
    set chain [concat [lrange $chain 0 [expr {$at - 1}]] [lrange $chain [expr {$last + 1}] end] [lrange $chain $at $last]]
    lset chains $index $chain
    incr moved_spares
  }
}
puts "scan_stitch: $moved_spares chains ended at a spare flop, each now ends at its last other flop"
set chain_clock [list $adc_clock]
for {set index 1} {$index < $scan_chains} {incr index} {
  lappend chain_clock $core_clock
}

# scan_in[k] to the first flop, each output to the next SCD, and the last
# flop to scan_out[k] in place of its tie
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return $bterm
}

set ties_removed 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [lindex $chains $index]
  if {[llength $chain] == 0} {
    error "scan_stitch: chain $index is empty"
  }
  set previous [[port_net "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $inst]
  }
  set out [port_net "scan_out\[$index\]"]
  set old [$out getNet]
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      set dangling {}
      foreach other [$tie getITerms] {
        set other_net [$other getNet]
        if {![$other isOutputSignal] || $other_net eq "NULL"} { continue }
        if {[llength [$other_net getITerms]] > 1 || [llength [$other_net getBTerms]] > 0} {
          set used 1
        } else {
          lappend dangling $other_net
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
        foreach other_net $dangling {
          odb::dbNet_destroy $other_net
        }
        incr ties_removed
      }
    }
  }
  $out disconnect
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $out connect $previous
}

# every scan flop on exactly one chain, and no hold loop left
set stitched 0
foreach chain $chains {
  incr stitched [llength $chain]
}
if {$stitched != [llength $flops]} {
  error "scan_stitch: $stitched of [llength $flops] flops stitched"
}
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] eq [output_net $inst]} {
    error "scan_stitch: [$inst getName] still holds its own output"
  }
}

set file [open $build_dir/chains.txt w]
puts $file "# chain position instance clock"
set shortest 0
set longest 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [lindex $chains $index]
  set position 0
  foreach inst $chain {
    puts $file "$index $position [string map {\\ {}} [$inst getName]] [lindex $chain_clock $index]"
    incr position
  }
  if {$index > 0} {
    set length [llength $chain]
    if {$shortest == 0 || $length < $shortest} { set shortest $length }
    if {$length > $longest} { set longest $length }
  }
  puts [format "scan_stitch: chain %d  %-8s %6d flops  %s to %s" $index [lindex $chain_clock $index] \
    [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $file
puts "scan_stitch: $first_stages synchroniser first stages kept ahead of their second, $ties_removed scan_out ties removed"
if {$longest > $shortest * (1.0 + $chain_balance)} {
  error "scan_stitch: chains 1 to [expr {$scan_chains - 1}] range from $shortest to $longest flops"
}

write_db $build_dir/5_scan_stitch.odb
write_def $build_dir/5_scan_stitch.def
