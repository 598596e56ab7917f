source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads

# release 1.0 after its closure stage, before fill
if {![info exists ::env(SAFT_ECO_START)]} { error "eco_offset: SAFT_ECO_START names no database" }
read_db $::env(SAFT_ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

read_corners
source $platform_dir/setRC.tcl
set_dont_use [dont_use_cells]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1

set report $build_dir/eco_offset.rpt
close [open $report w]

# objects by name and connection
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}

proc is_buffer {master} {
  return [regexp {__(buf|clkbuf|dlygate)[a-z0-9]*_[0-9]+$} $master]
}

proc is_inverter {master} {
  return [regexp {__(clk)?inv_[0-9]+$} $master]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco_offset: [$inst getName] has no output"
}

proc find_register {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco_offset: [llength $found] registers match $pattern" }
  return [lindex $found 0]
}

# the net after a port's chain of single buffers, where its loads begin
proc port_source {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "eco_offset: no port $name" }
  set net [$bterm getNet]
  while 1 {
    set loads [net_loads $net]
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer [[$inst getMaster] getName]]} { return $net }
    set net [[output_pin $inst] getNet]
  }
}

# of the nets in a buffer tree, the one whose driver lies nearest a point
proc nearest_in_tree {root point} {
  set best $root
  set best_distance [distance [location [[net_driver $root] getInst]] $point]
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![is_buffer [[$inst getMaster] getName]]} { continue }
      set out [[output_pin $inst] getNet]
      lappend todo $out
      set d [distance [location $inst] $point]
      if {$d < $best_distance} {
        set best $out
        set best_distance $d
      }
    }
  }
  return $best
}

# registers that a cell reaches through logic
proc reached_registers {start} {
  set seen [dict create [$start getName] 1]
  set todo [list $start]
  set found {}
  while {[llength $todo]} {
    set inst [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
      foreach iterm [net_loads [$out getNet]] {
        set next [$iterm getInst]
        if {[dict exists $seen [$next getName]]} { continue }
        dict set seen [$next getName] 1
        if {[is_register $next]} {
          lappend found "[$next getName]/[[$iterm getMTerm] getName]"
        } else {
          lappend todo $next
        }
      }
    }
  }
  return $found
}

# the receive lane whose registers a cell feeds, scan inputs and trace macros aside
proc lane_of {inst} {
  set lanes {}
  foreach pin [reached_registers $inst] {
    if {[string match */SCD $pin] || [string match u_trace* $pin]} { continue }
    if {[regexp {^u_lane\\\[([0-9]+)\\\]\.} $pin -> lane]} {
      lappend lanes $lane
    } else {
      lappend lanes other
    }
  }
  set lanes [lsort -unique $lanes]
  if {[llength $lanes] != 1} { return "" }
  return [lindex $lanes 0]
}

# new cells and nets
set added {}
proc add_cell {master name point} {
  global db block added
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} { error "eco_offset: no master $master" }
  set inst [odb::dbInst_create $block $lib_master $name]
  if {$inst eq "NULL"} { error "eco_offset: cannot create $name" }
  lassign $point x y
  $inst setLocation [expr {$x - [$lib_master getWidth] / 2}] [expr {$y - [$lib_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "eco_offset: cannot create net $name" }
  return $net
}

set touched [dict create]
proc connect {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_offset: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# a new cell of one output, its pins given as pin net pairs
proc add_gate {master name point output inputs} {
  set inst [add_cell $master $name $point]
  foreach {pin net} $inputs { connect $inst $pin $net }
  set net [add_net ${name}_out]
  connect $inst $output $net
  return $net
}

# start cells are held in place
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

foreach adjustment $grt_layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
set_placement_padding -masters $tie_master -left 1 -right 1
global_route -start_incremental

# channel 0's register, the common offset of release 1.0
set lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^u_lane\\\[([0-9]+)\\\]\.} [$inst getName] -> lane]} { set lanes [expr {max($lanes, $lane + 1)}] }
}
if {$lanes != 6} { error "eco_offset: $lanes receive lanes, the change is written for 6" }
set bits 10
for {set bit 0} {$bit < $bits} {incr bit} {
  set offset($bit) [find_register "^u_decode\\.offset\\\\\\\[$bit\\\\\\\]\\\$"]
}
set points {}
foreach bit [array names offset] { lappend points [location $offset($bit)] }
set xs [lsort -integer [lmap point $points {lindex $point 0}]]
set ys [lsort -integer [lmap point $points {lindex $point 1}]]
set cluster [list [lindex $xs [expr {$bits / 2}]] [lindex $ys [expr {$bits / 2}]]]

# the decoder's registers and inputs
foreach bit {0 1 2 3} { set state($bit) [find_register "^u_decode\\.state\\\\\\\[$bit\\\\\\\]\\\$"] }
set ready [find_register {^u_decode\.cmd_ready\$}]
set busy [find_register {^u_decode\.stat_busy\$}]
set reset_sync [find_register {^u_core_reset_sync\.stage2\$}]
set reset_root [[$reset_sync findITerm Q] getNet]
set decoder_point [location $state(0)]

proc data_bit {bit} { return [port_source "cmd_data\[$bit\]"] }
proc q_net {inst} { return [[$inst findITerm Q] getNet] }

# the offset's loads in each lane, through buffers and inverters
set moved_loads {}
for {set bit 0} {$bit < $bits} {incr bit} {
  set todo [list [list [q_net $offset($bit)] 0]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net inverted
    set todo [lrange $todo 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $master]} {
        lappend todo [list [[output_pin $inst] getNet] $inverted]
        continue
      }
      if {[is_inverter $master]} {
        lappend todo [list [[output_pin $inst] getNet] [expr {1 - $inverted}]]
        continue
      }
      if {[is_register $inst]} { continue }
      set lane [lane_of $inst]
      if {$lane eq ""} { error "eco_offset: [$inst getName] feeds no single lane from offset bit $bit" }
      if {$lane eq "other" || $lane == 0} { continue }
      lappend moved_loads [list $bit $lane $inverted $iterm]
    }
  }
}
puts "eco_offset: [llength $moved_loads] offset loads in lanes 1 to [expr {$lanes - 1}]"

# decode of the offset write
# The configuration registers' clock ticks only on a taken word or in reset,
# so a load needs only the state and the word, as in the released decoder.
set reset_near_decoder [nearest_in_tree $reset_root $decoder_point]

# one reset buffer beside the registers for the sixteen new loads there, so
# that the reset tree's nearest net takes a single load
set reset_near_cluster [add_gate sky130_fd_sc_hd__buf_4 eco_offset_reset $cluster X \
  [list A [nearest_in_tree $reset_root $cluster]]]
set index_bits [list [data_bit 24] [data_bit 25] [data_bit 26]]
lassign $index_bits index0 index1 index2
set channel_bit [data_bit 27]
set idle [add_gate sky130_fd_sc_hd__nor4_2 eco_offset_idle $decoder_point Y \
  [list A [q_net $state(0)] B [q_net $state(1)] C [q_net $state(2)] D [q_net $state(3)]]]
set opcode [add_gate sky130_fd_sc_hd__nor4b_2 eco_offset_opcode $decoder_point Y \
  [list A [data_bit 31] B [data_bit 29] C [data_bit 28] D_N [data_bit 30]]]
set load [add_gate sky130_fd_sc_hd__and2_2 eco_offset_load $cluster X [list A $idle B $opcode]]

# channel c loads on bit 27 low or index c, and in reset
set match_cells {
  0 {sky130_fd_sc_hd__nor3_2 Y {A 2 B 1 C 0}}
  1 {sky130_fd_sc_hd__nor3b_2 Y {A 2 B 1 C_N 0}}
  2 {sky130_fd_sc_hd__nor3b_2 Y {A 2 B 0 C_N 1}}
  3 {sky130_fd_sc_hd__and3b_2 X {A_N 2 B 1 C 0}}
  4 {sky130_fd_sc_hd__nor3b_2 Y {A 1 B 0 C_N 2}}
  5 {sky130_fd_sc_hd__and3b_2 X {A_N 1 B 2 C 0}}
}
for {set channel 0} {$channel < $lanes} {incr channel} {
  lassign [dict get $match_cells $channel] master output pins
  set inputs {}
  foreach {pin index} $pins { lappend inputs $pin [lindex $index_bits $index] }
  set match [add_gate $master eco_offset_match_$channel $cluster $output $inputs]
  set keep [add_gate sky130_fd_sc_hd__or2b_2 eco_offset_keep_$channel $cluster X [list A $match B_N $channel_bit]]
  set select($channel) [add_gate sky130_fd_sc_hd__a21bo_2 eco_offset_select_$channel $cluster X \
    [list A1 $load A2 $keep B1_N $reset_near_cluster]]
}

# word bits, cleared in reset
for {set bit 0} {$bit < $bits} {incr bit} {
  set data($bit) [add_gate sky130_fd_sc_hd__and2_2 eco_offset_data_$bit $cluster X \
    [list A [data_bit $bit] B $reset_near_cluster]]
}

# registers of channels 1 to 5, with the scan enable of the register beside them
set flop_master sky130_fd_sc_hd__sdfxtp_2
set old_d_nets {}
for {set channel 0} {$channel < $lanes} {incr channel} {
  for {set bit 0} {$bit < $bits} {incr bit} {
    if {$channel == 0} {
      set flop $offset($bit)
      set d_pin [$flop findITerm D]
      lappend old_d_nets [$d_pin getNet]
      dict set touched [[$d_pin getNet] getName] 1
      $d_pin disconnect
    } else {
      set flop [add_cell $flop_master "u_decode.channel_offset\\\[$channel\\\]\\\[$bit\\\]\$_DFFE_PP_" [location $offset($bit)]]
      connect $flop SCE [[$offset($bit) findITerm SCE] getNet]
      connect $flop Q [add_net "u_decode.channel_offset\\\[$channel\\\]\\\[$bit\\\]"]
      set register($channel,$bit) $flop
    }
    set next [add_gate sky130_fd_sc_hd__mux2_2 eco_offset_next_${channel}_$bit $cluster X \
      [list A0 [q_net $flop] A1 $data($bit) S $select($channel)]]
    connect $flop D $next
  }
}

# lanes 1 to 5 move to their own registers
set inverted_nets {}
foreach entry $moved_loads {
  lassign $entry bit lane inverted iterm
  set source [q_net $register($lane,$bit)]
  if {$inverted} {
    if {![dict exists $inverted_nets $lane,$bit]} {
      dict set inverted_nets $lane,$bit [add_gate sky130_fd_sc_hd__inv_2 eco_offset_invert_${lane}_$bit $cluster Y [list A $source]]
    }
    set source [dict get $inverted_nets $lane,$bit]
  }
  lappend old_d_nets [$iterm getNet]
  dict set touched [[$iterm getNet] getName] 1
  dict set touched [$source getName] 1
  $iterm disconnect
  $iterm connect $source
}

# An OFFSET with bit 27 high and a channel above 5 is refused like any other
# bad configuration word: the engine goes to REFUSED for a cycle instead of
# staying idle, which drops cmd_ready and raises stat_busy. The old next state
# arrives late from the frame checks, so it meets the refusal in a NAND or NOR
# behind an inverter and not in the slower OR and AND cells.
set refuse_a [add_gate sky130_fd_sc_hd__and4_2 eco_offset_refuse_a $decoder_point X \
  [list A $reset_near_decoder B $idle C [port_source cmd_valid] D [q_net $ready]]]
set refuse_b [add_gate sky130_fd_sc_hd__and4_2 eco_offset_refuse_b $decoder_point X \
  [list A $opcode B $channel_bit C $index2 D $index1]]
set refuse [add_gate sky130_fd_sc_hd__and2_2 eco_offset_refuse $decoder_point X [list A $refuse_a B $refuse_b]]
set accept [add_gate sky130_fd_sc_hd__inv_2 eco_offset_accept $decoder_point Y [list A $refuse]]
foreach bit {0 1 2 3} { set patched($bit) $state($bit) }
set patched(ready) $ready
set patched(busy) $busy
foreach {key value} {0 0 1 0 2 1 3 0 ready 0 busy 1} {
  set flop $patched($key)
  set d_pin [$flop findITerm D]
  set old [$d_pin getNet]
  dict set touched [$old getName] 1
  $d_pin disconnect
  set old_inverted [add_gate sky130_fd_sc_hd__inv_2 eco_offset_inverted_$key [location $flop] Y [list A $old]]
  if {$value} {
    set next [add_gate sky130_fd_sc_hd__nand2_2 eco_offset_refused_$key [location $flop] Y [list A $old_inverted B $accept]]
  } else {
    set next [add_gate sky130_fd_sc_hd__nor2_2 eco_offset_refused_$key [location $flop] Y [list A $old_inverted B $refuse]]
  }
  connect $flop D $next
}

# cells left without a load, from the old offset logic
set removed {}
set todo [lmap net $old_d_nets {$net getName}]
while {[llength $todo]} {
  set net [$block findNet [lindex $todo 0]]
  set todo [lrange $todo 1 end]
  if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} { continue }
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![dict exists $start [$inst getName]] || [is_register $inst]} { error "eco_offset: [$inst getName] lost its loads" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend todo [[$iterm getNet] getName]
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco_offset: [llength $added] cells added, [llength $removed] removed"

global_connect

# places of the new logic, each cell at the mean of the nets that it joins
set new_flops {}
set new_logic {}
foreach inst $added {
  if {[is_register $inst]} { lappend new_flops $inst } else { lappend new_logic $inst }
}
proc pin_point {iterm} {
  return [location [$iterm getInst]]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_logic {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      set net_x 0.0
      set net_y 0.0
      set pins 0
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} { continue }
        lassign [pin_point $other] x y
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr pins
      }
      if {$pins == 0} { continue }
      set sum_x [expr {$sum_x + $net_x / $pins}]
      set sum_y [expr {$sum_y + $net_y / $pins}]
      incr count
    }
    if {$count == 0} { continue }
    set master [$inst getMaster]
    $inst setLocation [expr {int($sum_x / $count) - [$master getWidth] / 2}] [expr {int($sum_y / $count) - [$master getHeight] / 2}]
  }
}

# legal places beside the start cells, which stay locked
proc legalize {} {
  global added
  global_connect
  detailed_placement
  set worst 0
  foreach inst $added {
    if {[$inst getPlacementStatus] ne "PLACED"} { error "eco_offset: [$inst getName] is not placed" }
  }
  check_placement -verbose
}
legalize

# leaf clock buffers of their own, cloned from the leaves of channel 0's
# register: the new flops are split by place, at the widest side's median,
# into groups of up to ten, and each group's leaf hangs where the nearest
# reference leaf does
set leaf_size 10
proc split_by_place {flops size} {
  if {[llength $flops] <= $size} { return [list $flops] }
  set xs [lmap flop $flops {lindex [location $flop] 0}]
  set ys [lmap flop $flops {lindex [location $flop] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} { expr {[lindex [location $a] $axis] - [lindex [location $b] $axis]} }} $axis] $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $size] [split_by_place [lrange $sorted $half end] $size]]
}
set reference_leaves {}
for {set bit 0} {$bit < $bits} {incr bit} {
  set leaf [[net_driver [[$offset($bit) findITerm CLK] getNet]] getInst]
  if {$leaf ni $reference_leaves} { lappend reference_leaves $leaf }
}
# flops further than the reach from every other flop of a group start a group of their own
set leaf_reach [ord::microns_to_dbu 150]
set regions {}
foreach flop $new_flops {
  set joined {}
  set rest {}
  foreach region $regions {
    set near 0
    foreach member $region {
      if {[distance [location $member] [location $flop]] < $leaf_reach} { set near 1 }
    }
    if {$near} { lappend joined {*}$region } else { lappend rest $region }
  }
  set regions [linsert $rest end [linsert $joined end $flop]]
}
set groups {}
foreach region $regions { lappend groups {*}[split_by_place $region $leaf_size] }
set new_leaves {}
set leaf_groups {}
foreach members $groups {
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    lassign [location $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set point [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set reference_leaf [lindex [lsort -command [list apply {{point a b} {
    expr {[distance [location $a] $point] - [distance [location $b] $point]}
  }} $point] $reference_leaves] 0]
  set reference_net [[output_pin $reference_leaf] getNet]
  set name clkbuf_leaf_eco_offset_[llength $new_leaves]
  set leaf [add_cell [[$reference_leaf getMaster] getName] $name $point]
  connect $leaf A [[$reference_leaf findITerm A] getNet]
  set net [add_net clknet_leaf_eco_offset_[llength $new_leaves]]
  $net setSigType CLOCK
  if {[$reference_net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule [$reference_net getNonDefaultRule] }
  connect $leaf X $net
  foreach flop $members { connect $flop CLK $net }
  lappend new_leaves $leaf
  lappend leaf_groups [list $leaf $reference_leaf $members]
}
legalize

# scan chains from each scan input, through buffers and inverter pairs, to SCD pins
proc scan_next {net} {
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL"} { continue }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
      set master [[$inst getMaster] getName]
      if {[is_buffer $master] || [is_inverter $master]} { lappend todo [[output_pin $inst] getNet] }
    }
  }
  return ""
}
proc trace_chains {} {
  global block scan_chains
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { error "eco_offset: no port scan_in\[$chain\]" }
    set members {}
    set flop [scan_next [$bterm getNet]]
    while {$flop ne ""} {
      lappend members $flop
      if {[llength $members] > 5000} { error "eco_offset: chain $chain loops" }
      set flop [scan_next [[$flop findITerm Q] getNet]]
    }
    lappend chains $members
  }
  return $chains
}
set chains_before [trace_chains]

# each new flop joins the nearest core_clk chain, and of equals the shortest,
# ahead of the nearest flop of that chain
set inserted [dict create]
foreach flop $new_flops {
  set point [location $flop]
  set best ""
  for {set chain 1} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains_before $chain]
    foreach member $members {
      set key [list [distance [location $member] $point] [llength $members] $chain]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
          ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
        set best [concat $key [list $member]]
      }
    }
  }
  dict lappend inserted [lindex $best 3] $flop
}
dict for {anchor flops} $inserted {
  set flops [lsort -command [list apply {{anchor a b} {
    expr {[distance [location $b] [location $anchor]] - [distance [location $a] [location $anchor]]}
  }} $anchor] $flops]
  set scan_net [[$anchor findITerm SCD] getNet]
  foreach flop $flops {
    connect $flop SCD $scan_net
    set scan_net [[$flop findITerm Q] getNet]
  }
  connect $anchor SCD $scan_net
}
set chains_after [trace_chains]

# timing of the edited block on estimated wires, start cells untouchable
read_constraints $func_sdc
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lmap inst $added {$inst getName}]]
estimate_parasitics -placement

# each new leaf balanced to its reference leaf at the slow corner, by size
proc mean_arrival {flops} {
  set sum 0.0
  foreach flop $flops { set sum [expr {$sum + [rise_arrival [get_pins [$flop getName]/CLK] slow]}] }
  return [expr {$sum / [llength $flops]}]
}
proc leaf_sinks {leaf} {
  return [lmap iterm [net_loads [[output_pin $leaf] getNet]] {$iterm getInst}]
}
set leaf_masters {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set leaf_lines {}
foreach entry $leaf_groups {
  lassign $entry leaf reference members
  set choices {}
  foreach master $leaf_masters {
    replace_cell [$leaf getName] $master
    estimate_parasitics -placement
    set arrival [mean_arrival $members]
    set reference_arrival [mean_arrival [leaf_sinks $reference]]
    lappend choices [list [expr {abs($arrival - $reference_arrival)}] $master $arrival $reference_arrival]
  }
  set choice [lindex [lsort -real -index 0 $choices] 0]
  replace_cell [$leaf getName] [lindex $choice 1]
  lappend leaf_lines [format "  %s, %d sinks, beside %s: %s, mean arrival at ss %.3f ns against %.3f (%s)" [$leaf getName] \
    [llength $members] [$reference getName] [lindex $choice 1] [lindex $choice 2] [lindex $choice 3] \
    [join [lmap c $choices {format "%s %.3f" [lindex $c 1] [lindex $c 2]}] ", "]]
}
legalize
estimate_parasitics -placement
stage_report "clock leaves of the new registers" {
  foreach line $leaf_lines { puts $line }
}

# No repair runs here: on estimated wires the timer misjudges paths that
# release 1.0 closed on extracted ones, and a hold repair then buffered
# untouched paths. The closure stage repairs the routed result on extracted
# wires instead.
stage_report "placed" {
  puts "  cells added [llength $added], removed [llength $removed]"
  report_corners
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
write_def $build_dir/eco_placed.def
write_db $build_dir/eco_placed.odb

# the wires of every touched net are routed anew
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  incr rerouted
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
with_output_to_variable text { global_route -end_incremental }
puts $text
if {[regexp {GRT-9016\] [0-9]+ gcell edges exceed the adjusted capacity by [0-9]+ tracks, and ([0-9]+) have more wires} $text -> short] && $short > 0} {
  error "eco_offset: $short gcell edges have more wires than tracks"
}
estimate_parasitics -global_routing
stage_report "globally routed, functional mode" {
  puts "  nets routed anew $rerouted"
  report_corners
  report_latency
}

# detailed route, then diodes and the router again while antennas fall
lassign $signal_layers bottom_layer top_layer
proc route_in_detail {} {
  global bottom_layer top_layer route_seed build_dir
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -output_drc $build_dir/eco_offset_drc.rpt -verbose 1
}
route_in_detail
set antenna_rounds {}
set antennas [check_antennas]
for {set round 1} {$round <= $antenna_iterations && $antennas > 0} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  route_in_detail
  set left [check_antennas]
  lappend antenna_rounds "$antennas to $left"
  if {$left >= $antennas} { break }
  set antennas $left
}
check_placement -verbose

# Hold on sign-off's extraction. The new registers sit on the gated subtree,
# which runs about 0.15 ns behind the main tree at ff, so the scan links into
# them from lane and time-unit flops miss hold. Each miss gets clkbuf_2 delay
# cells in front of its own pin, and the touched nets are routed again, rather
# than a general hold repair that buffered the launching flops' other loads.
set hold_cell sky130_fd_sc_hd__clkbuf_2
set hold_step 0.04
set hold_rounds {}
set hold_added {}
proc hold_misses {margin} {
  global corners added
  set names [dict create]
  foreach inst $added { dict set names [$inst getName] 1 }
  set misses [dict create]
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      set inst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]
      if {![dict exists $names $inst]} { error "eco_offset: hold miss at $name ([format %.3f $slack] ns), outside the change" }
      if {![dict exists $misses $name] || [dict get $misses $name] > $slack} { dict set misses $name $slack }
    }
  }
  return $misses
}
for {set round 1} {$round <= 5} {incr round} {
  read_extracted eco_offset_hold_$round
  set misses [hold_misses $eco_hold_margin]
  puts "eco_offset: hold round $round, [dict size $misses] pins under $eco_hold_margin ns: $misses"
  if {[dict size $misses] == 0} { break }
  global_route -start_incremental
  set count 0
  dict for {name slack} $misses {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    set iterm [$inst findITerm $pin_name]
    set cells [expr {int(ceil(($eco_hold_margin - $slack) / $hold_step))}]
    for {set cell 0} {$cell < $cells} {incr cell} {
      set net [$iterm getNet]
      set index [llength $hold_added]
      set buffer [add_cell $hold_cell hold_eco_offset_$index [location $inst]]
      connect $buffer A $net
      set out [add_net net_hold_eco_offset_$index]
      connect $buffer X $out
      connect $inst $pin_name $out
      lappend hold_added $buffer
      incr count
    }
  }
  legalize
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  route_in_detail
  lappend hold_rounds "[dict size $misses] pins under [format %.2f $eco_hold_margin] ns, $count cells"
}
if {[dict size $misses]} { error "eco_offset: [dict size $misses] hold misses left after [llength $hold_rounds] rounds" }
set antennas [check_antennas]
for {set round 1} {$round <= $antenna_iterations && $antennas > 0} {incr round} {
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  route_in_detail
  set left [check_antennas]
  lappend antenna_rounds "$antennas to $left"
  if {$left >= $antennas} { break }
  set antennas $left
}
check_placement -verbose

# start cells back to their released status
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
write_db $build_dir/9_route.odb
write_def $build_dir/9_route.def
drt::check_drc -output_file $build_dir/route_check.rpt
set markers [checker_markers $build_dir/route_check.rpt]
set antennas [check_antennas -report_file $build_dir/antenna_route.rpt]
set faults [check_wiring]

# chains with the new lengths, in the format of the stitch stage
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while 1 {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set inst [[net_driver $net] getInst]
    set input [expr {[regexp {dlclkp} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
}
set chains [trace_chains]
set file [open $build_dir/chains.txt w]
puts $file "# chain position instance clock"
set lengths {}
set chain 0
foreach members $chains {
  set position 0
  foreach flop $members {
    puts $file "$chain $position [$flop getName] [clock_of $flop]"
    incr position
  }
  lappend lengths [llength $members]
  incr chain
}
close $file

# cells added, removed and moved, against the start
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} { continue }
  lassign [dict get $start $name] master place orient
  if {$place ne [$inst getLocation] || $orient ne [$inst getOrient] || $master ne [[$inst getMaster] getName]} {
    lappend moved "$name $master"
  }
}
read_extracted eco_offset_final
# the latest clock pins of core_clk at the slow corner
set latest {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[get_property [$pin instance] is_macro]} { continue }
  lappend latest [list [rise_arrival $pin slow] [get_full_name $pin]]
}
set latest [lrange [lsort -real -decreasing -index 0 $latest] 0 4]
stage_report "routed, extracted wires" {
  foreach entry $latest { puts [format "  latest clock pin %s at %.3f ns, slow" [lindex $entry 1] [lindex $entry 0]] }
  puts "  checker markers $markers, antenna violations $antennas, wiring faults $faults, antenna rounds [join $antenna_rounds {, }]"
  puts "  hold rounds: [join $hold_rounds {; }], [llength $hold_added] delay cells"
  puts "  chain lengths [join $lengths { }], before [join [lmap members $chains_before {llength $members}] { }]"
  puts "  start cells moved or resized [llength $moved], removed [llength $removed], cells added [llength $added]"
  foreach entry $moved { puts "    moved $entry" }
  foreach entry $removed { puts "    removed $entry" }
  foreach inst $added { puts "    added [$inst getName] [[$inst getMaster] getName]" }
  report_corners
  report_latency
  report_design_area
}

set failures {}
if {$faults > 0} { lappend failures "$faults wiring faults" }
if {$antennas > 0} { lappend failures "$antennas antenna violations" }
if {$markers > 0} { lappend failures "$markers checker markers" }
if {[llength $moved]} { lappend failures "[llength $moved] start cells moved or resized" }
if {[llength [lindex $chains_after 0]] != [llength [lindex $chains_before 0]]} { lappend failures "the adc_clk chain changed" }
if {[llength $failures]} {
  file delete $build_dir/9_route.odb $build_dir/9_route.def
  error "eco_offset: [join $failures {, }]"
}
