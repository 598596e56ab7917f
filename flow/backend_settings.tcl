# timing views
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corners {slow fast}
set corner_lib(slow) $slow_lib
set corner_lib(fast) $fast_lib

# clock tree
# No clkbuf_2: the tree builder put it on hops of 500 um and in chains of
# padding, and without it the core_clk tree came 0.37 ns earlier at ss.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_8
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*
# core_clk trunk from the root to the hub and on to one tap for each sink group,
# with repeaters spaced for about 0.4 ns a millimetre at ss
set trunk_clock core_clk
set trunk_buffer sky130_fd_sc_hd__clkbuf_8
set trunk_repeater_spacing 900.0
set trunk_hub_offset 60.0
set trunk_group_margin 30.0
set trunk_channel_inset 8.0
# local trees: leaves of up to 32 registers within 200 um, branches of ten.
# A clock gate drives up to ten branches within 600 um itself, a tap up to
# sixteen within 1.5 mm.
set local_leaf_size 32
set local_leaf_span 200.0
set local_fanout 10
set gate_direct_count 10
set gate_direct_span 600.0
set tap_direct_count 16
set tap_direct_span 1500.0
set local_branch_span 500.0
set local_leaf_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set local_branch_buffer sky130_fd_sc_hd__clkbuf_8
set balance_buffer sky130_fd_sc_hd__clkbuf_4
set balance_step 0.2
# 2% of the core_clk period. The registers of a port must lie within 300 ps
# of their mean. A bound of 0.1 ns padded the tree to 7.1 ns of latency,
# which the reset budgets cannot carry, and 0.5 ns or none gave more skew and
# a quarter more hold buffers.
set clock_max_skew 0.25
# The trace banks' clock pins come one buffer after their read registers'
# clock: their read paths, from the clock's falling edge, have 3.8 ns or
# more at ss, and the lanes' read selects into them bind setup, launched from
# registers behind the lane gates that the routed tree reaches 0.4 to 0.5 ns
# after the banks (run signoff-7). Such a pin may lie up to sram_late_limit
# after its registers' mean. With the spare cells the routed tree brought bank
# 0's pin 0.34 ns before lane 0's registers at ss, and the select missed by
# 0.151 ns at 10 ns, while the banks' read paths kept 3.25 ns or more (run
# spares-2), so the pins come two stages late.
set sram_late_pattern u_trace*
set sram_late_buffer sky130_fd_sc_hd__clkbuf_4
set sram_late_stages 2
set sram_late_limit 0.9
# setup margin of the repair after the tree, for what routing takes. The
# placement gives slack beyond its target to area, to keep inside the
# utilization window, and global routing then took 1.08 ns from the tree
# stage's slack on the derivative's time units (run rx7-close-3) and 0.62 ns
# on the six-channel part (run r17-close-1)
set cts_setup_margin 1.0
# hold margin for the gap between these parasitics and sign-off's extraction.
# With 0.10 ns, release 1.2 ended with +0.115 ns of hold at ff in sign-off and
# hold buffers over 3.4% of the cell area, so the margin is 0.05 ns.
set hold_margin 0.05
set hold_buffer_limit 8.0

# global route
# slew and capacitance margin of the repairs on routed wires, in percent
set repair_limit_margin 5
# setup margin of the repairs on global and routed wires
set route_setup_margin 0.3
set sram_input_layers {met1 met3}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_ratio_margin 30

# detailed route
set route_seed 0
# repairs of the tree and route stages run more rounds and may rebuild the
# arithmetic on the worst paths
set repair_effort high
# the width at which metal takes the wide spacing (met2 and met3 from 3 um),
# given to the notch obstructions for the detailed router
set notch_wide_width 3.1
# repair on routed wires starts only within 0.3 ns (2.4% of the core_clk period) of
# setup, and what it leaves above that floor, with up to ten pins over a limit,
# goes on to the eco stage
set route_wns_floor -0.3
set route_limit_pins 10
set repair_rounds 4

# extraction after routing, as sign-off extracts
set extract_command {openroad -no_splash -no_init -threads 1 -exit}

# eco on the routed database
set eco_repair_margin 5
set eco_check_margin 2
# Rerouting the repaired nets through the crowded channels beside the curve
# SRAMs can leave a new pin over its limit, so a round that leaves only such
# pins is followed by another, up to this many (run r17-rx7-5)
set eco_rounds 3
# a net routed over this many times the span of its pins gets a buffer on its route
set eco_detour_ratio 3.0
set eco_detour_buffer sky130_fd_sc_hd__buf_8
set eco_report_rows 200
# The slack that the eco keeps on sign-off's extraction. The route stage
# repairs hold on the extracted wires with no margin, and its hold slack
# came within 2 ps of sign-off's (run signoff-7), so the eco's own hold
# margin is a net for real misses and not a second round of that repair: at
# 0.05 ns it once took 1,228 hold buffers to lift 0.047 ns to 0.068 ns.
set eco_setup_margin 0.0
set eco_hold_margin 0.02
set eco_driver_steps {buf_1 buf_2 buf_4 buf_6 buf_8 buf_12 buf_16}

# finish
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set picture_width 600

# steps and reports that the stages share
proc read_corners {} {
  global corners corner_lib sram_masters sram_lib_dir sram_lib_corner
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $corner_lib($corner)
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_lib_dir/${master}_$sram_lib_corner.lib
    }
  }
}

proc dont_use_cells {} {
  global dont_use_file extra_dont_use
  if {![file exists $dont_use_file]} {
    error "missing $dont_use_file"
  }
  set cells $extra_dont_use
  foreach line [split [read [open $dont_use_file]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend cells $line
    }
  }
  return $cells
}

proc stage_report {title script} {
  global report
  with_output_to_variable text {uplevel 1 $script}
  puts $text
  set file [open $report a]
  puts $file "== $title"
  puts $file [string trimright [string trimleft $text "\n"]]
  puts $file ""
  close $file
}

proc report_corners {} {
  global corners
  foreach corner $corners {
    puts [format "  %-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# mid arrival of the rising edge, as the port budgets count it
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# registers at the ends of port paths
proc port_registers {} {
  set found {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {$clock_pin ne ""} { dict set found [get_full_name $clock_pin] 1 }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} { dict set found [get_full_name $pin] 1 }
  }
  return $found
}

# latency over the registers of each clock, macros and clock gates aside, and
# how far the port registers lie from its mean
proc report_latency {} {
  global corners
  set ports [port_registers]
  foreach clock [all_clocks] {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {![get_property [$pin instance] is_macro]} { lappend pins $pin }
    }
    foreach corner $corners {
      set values {}
      set port_offset 0.0
      foreach pin $pins { lappend values [rise_arrival $pin $corner] }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set port_count 0
      foreach pin $pins value $values {
        if {[dict exists $ports [get_full_name $pin]]} {
          incr port_count
          set port_offset [expr {max($port_offset, abs($value - $mean))}]
        }
      }
      puts [format "  %-8s %-5s %5d registers  latency %6.3f to %6.3f, mean %6.3f  skew %6.3f  %4d port registers within %6.3f of the mean" \
        [get_name $clock] $corner [llength $pins] $low $high $mean [expr {$high - $low}] $port_count $port_offset]
    }
    # the timer gives the slowest edge over the corners, macro clock pins included
    set slowest 0.0
    set slowest_pin ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $slowest} {
        set slowest $slew
        set slowest_pin [get_full_name $pin]
      }
    }
    puts [format "  %-8s clock pin slew up to %.3f at %s" [get_name $clock] $slowest $slowest_pin]
  }
}

# hold repair, with the hold buffers' area kept in the database across stages
proc repair_hold {margin} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold -hold_margin $margin
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { continue }
    set master [$inst getMaster]
    set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} { continue }
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set total [odb::dbDoubleProperty_find $block hold_buffer_area]
  if {$total eq "NULL"} {
    set total [odb::dbDoubleProperty_create $block hold_buffer_area 0.0]
  }
  $total setValue [expr {[$total getValue] + $area}]
  return [list $count $area]
}

proc hold_buffer_area {} {
  set total [odb::dbDoubleProperty_find [ord::get_db_block] hold_buffer_area]
  if {$total eq "NULL"} { error "no hold buffer area in the database" }
  return [$total getValue]
}

# markers in a report of the router's checker
proc checker_markers {file} {
  set text [read [open $file]]
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "unread checker report $file"
  }
  return $count
}

# pins over their slew, capacitance or fanout limits
proc limit_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  return [regexp -all {\(VIOLATED\)} $text]
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} { continue }
    if {[string match *decap* [$master getName]]} { continue }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Parasitics of the routed block at each corner, extracted from a DEF of the
# present database by flow/extract.tcl and read back for that corner alone
proc read_extracted {tag} {
  global build_dir corners extract_command
  set folder $build_dir/extract
  file mkdir $folder
  write_def $folder/$tag.def
  foreach corner $corners {
    set spef $folder/${tag}_$corner.spef
    file delete $spef
    set env_vars [list SAFT_BUILD=$build_dir SAFT_EXTRACT_DEF=$folder/$tag.def SAFT_EXTRACT_CORNER=$corner SAFT_EXTRACT_SPEF=$spef]
    if {[catch {exec env {*}$env_vars {*}$extract_command flow/extract.tcl > $folder/${tag}_$corner.log 2>@1} message]} {
      error "extraction of $tag at $corner failed: $message"
    }
    if {![file exists $spef] || ![regexp {RCX-0443\] ([0-9]+) nets finished} [read [open $folder/${tag}_$corner.log]] -> nets]} {
      error "extraction of $tag at $corner wrote no parasitics, log in $folder/${tag}_$corner.log"
    }
  }
  foreach corner $corners {
    read_spef -corner $corner $folder/${tag}_$corner.spef
  }
  file delete $folder/$tag.def
}
