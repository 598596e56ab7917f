source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port $scan_enable_port has no net"
}

# each flop takes its scan twin. SCD holds the flop's own output until the
# chains are stitched after placement, so the placer sees no extra net
set swapped 0
set hold_nets 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> library cell]} {
    set twin [$db findMaster ${library}s$cell]
    if {$twin eq "NULL"} {
      error "scan_swap: $name of [$inst getName] has no scan twin"
    }
    # the twin has more pins, so the flop is made anew under its own name
    set inst_name [$inst getName]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    $inst setOrient $orient
    foreach {pin net} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan_swap: $twin has no pin $pin for $inst_name"
      }
      $iterm connect $net
    }
    incr swapped
    incr count([$twin getName])
  } elseif {![regexp {^sky130_fd_sc_hd__s(e?df[a-z]+_[0-9]+)$} $name]} {
    continue
  }

  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  set data [$inst findITerm SCD]
  if {[$data getNet] eq "NULL"} {
    set output [$inst findITerm Q]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q_N]
    }
    if {[$output getNet] eq "NULL"} {
      set hold [odb::dbNet_create $block "scan_hold_$hold_nets"]
      incr hold_nets
      $output connect $hold
    }
    $data connect [$output getNet]
  }
}

puts "scan_swap: $swapped flops swapped, $hold_nets outputs given a net"
foreach master [lsort [array names count]] {
  puts [format "  %-32s %6d" $master $count($master)]
}

# the new flops take their supplies by the rules of the grid step
global_connect
check_supply_pins

write_db $build_dir/3_scan_swap.odb
write_def $build_dir/3_scan_swap.def
