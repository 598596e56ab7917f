source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/1_floorplan.odb
source $floorplan_plan

# supply nets
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
check_supply_pins

# core grid of rails and met4 straps, which are also the supply pins
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -pins met4 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {met1 met4}

pdngen

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]

# met4 strap ends of a net between low and high, and their pin shapes, set
# to end (dbu) for the straps within x0 to x1
proc move_strap_ends {net_name x0 x1 low high end} {
  global block met4
  set supply_net [$block findNet $net_name]
  set moved 0
  foreach swire [$supply_net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $met4} { continue }
      set box [moved_box $sbox $x0 $x1 $low $high $end]
      if {$box eq ""} { continue }
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $met4 {*}$box $type
      incr moved
    }
  }
  foreach bterm [$supply_net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[$pin_box getTechLayer] ne $met4} { continue }
        set box [moved_box $pin_box $x0 $x1 $low $high $end]
        if {$box eq ""} { continue }
        odb::dbBox_destroy $pin_box
        odb::dbBox_create $bpin $met4 {*}$box
      }
    }
  }
  return $moved
}

proc moved_box {shape x0 x1 low high end} {
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  lassign $box bx0 by0 bx1 by1
  if {$bx0 < $x0 || $bx1 > $x1} { return {} }
  if {$by1 >= $low && $by1 <= $high && $by1 != $end && $end > $by0} { return [lreplace $box 3 3 $end] }
  if {$by0 >= $low && $by0 <= $high && $by0 != $end && $end < $by1} { return [lreplace $box 1 1 $end] }
  return {}
}

# straps that end at the notch are drawn back from it, because the router's
# checker treats the region outside the die as an obstruction
lassign $notch_corner notch_x notch_y
set edge [ord::microns_to_dbu $notch_y]
set keep [ord::microns_to_dbu [expr {$notch_y - $notch_space}]]
set trimmed 0
foreach net_name [list $power_net $ground_net] {
  incr trimmed [move_strap_ends $net_name [ord::microns_to_dbu $notch_x] [[$block getDieArea] xMax] $keep $edge $keep]
}
puts "pdn: $trimmed straps shortened at the notch"

# SRAM supply by met3 bars in the halos above and below each macro row, with
# stubs from the ring pins out to them
set met3 [$tech findLayer met3]
set net($power_net) [$block findNet $power_net]
set net($ground_net) [$block findNet $ground_net]
set wire($power_net) [odb::dbSWire_create $net($power_net) ROUTED]
set wire($ground_net) [odb::dbSWire_create $net($ground_net) ROUTED]
set supply(vccd1) $power_net
set supply(vssd1) $ground_net
set bar_near($power_net) $sram_power_bar
set bar_near($ground_net) $sram_ground_bar
set die [$block getDieArea]

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc add_shape {net_name layer x0 y0 x1 y1} {
  global wire
  odb::dbSBox_create $wire($net_name) $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

# supply pin shapes of a macro in design coordinates
proc supply_shapes {inst} {
  global supply
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set height [um [$master getHeight]]
  set orient [$inst getOrient]
  set shapes {}
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {![info exists supply($pin)]} { continue }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set px0 [um [$geometry xMin]]
        set py0 [um [$geometry yMin]]
        set px1 [um [$geometry xMax]]
        set py1 [um [$geometry yMax]]
        switch $orient {
          R0 { set rect [list [expr {$x0 + $px0}] [expr {$y0 + $py0}] [expr {$x0 + $px1}] [expr {$y0 + $py1}]] }
          R90 { set rect [list [expr {$x0 + $height - $py1}] [expr {$y0 + $px0}] [expr {$x0 + $height - $py0}] [expr {$y0 + $px1}]] }
          default { error "pdn: no supply stubs for orientation $orient of [$inst getName]" }
        }
        lappend shapes [list $supply($pin) [[$geometry getTechLayer] getName] {*}$rect]
      }
    }
  }
  return $shapes
}

set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set key "[$box yMin] [$box yMax]"
  if {![info exists row_span($key)]} {
    lappend rows $key
    set row_span($key) [list [$box xMin] [$box xMax]]
  }
  lassign $row_span($key) low high
  set row_span($key) [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
  lappend row_insts($key) $inst
}

# A bar stops short of the cell rows, where the rails meet the straps of
# both nets in via stacks with met3 pads. Across the channels between the
# trace banks it shorted to those of the other net.
set spacing 0.4
set cell_rows [lmap row [$block getRows] {$row getBBox}]
proc bar_pieces {x0 y0 x1 y1} {
  global cell_rows spacing rail_width
  set pieces [list [list $x0 $x1]]
  foreach box $cell_rows {
    if {[um [$box yMin]] - $rail_width / 2.0 - $spacing >= $y1 || [um [$box yMax]] + $rail_width / 2.0 + $spacing <= $y0} {
      continue
    }
    set cut0 [expr {[um [$box xMin]] - $spacing}]
    set cut1 [expr {[um [$box xMax]] + $spacing}]
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      if {$cut1 <= $low || $cut0 >= $high} {
        lappend kept $piece
        continue
      }
      if {$cut0 > $low} { lappend kept [list $low $cut0] }
      if {$cut1 < $high} { lappend kept [list $cut1 $high] }
    }
    set pieces $kept
  }
  return $pieces
}

proc add_bar {net_name x0 y0 x1 y1} {
  global met3
  foreach piece [bar_pieces $x0 $y0 $x1 $y1] {
    lassign $piece low high
    add_shape $net_name $met3 $low $y0 $high $y1
  }
}

# Core straps that end at a macro edge are drawn back to the bar of their
# own net, so the signal pins along that edge keep a free way out on met4.
# Straps that ended beside a pin left the router only a via inside the pin,
# against the macro's met3 obstruction.
set moved 0
foreach key $rows {
  lassign $key bottom top
  lassign $row_span($key) left right
  set x0 [expr {max([um [$die xMin]], [um $left] - $macro_halo)}]
  set x1 [expr {min([um [$die xMax]], [um $right] + $macro_halo)}]
  foreach net_name [list $power_net $ground_net] {
    # ground reaches the turned trace banks by the straps alone
    if {$net_name eq $ground_net && [[lindex $row_insts($key) 0] getOrient] eq "R90"} { continue }
    set near $bar_near($net_name)
    set far [expr {$near + $sram_bar_width}]
    add_bar $net_name $x0 [expr {[um $bottom] - $far}] $x1 [expr {[um $bottom] - $near}]
    add_bar $net_name $x0 [expr {[um $top] + $near}] $x1 [expr {[um $top] + $far}]
    incr moved [move_strap_ends $net_name $left $right [expr {$bottom - [dbu $far]}] [expr {$bottom + [dbu 1.0]}] \
      [expr {$bottom - [dbu $near]}]]
    incr moved [move_strap_ends $net_name $left $right [expr {$top - [dbu 1.0]}] [expr {$top + [dbu $far]}] \
      [expr {$top + [dbu $near]}]]
  }
}
puts "pdn: $moved straps drawn back to the SRAM bars"

set stubs {}
foreach key $rows {
  lassign $key bottom top
  set bottom [um $bottom]
  set top [um $top]
  foreach inst $row_insts($key) {
    foreach shape [supply_shapes $inst] {
      lassign $shape net_name layer px0 py0 px1 py1
      set vertical [expr {$py1 - $py0 > $px1 - $px0}]
      set reach [expr {$bar_near($net_name) + $sram_bar_width}]
      if {[$inst getOrient] eq "R0" && $layer eq "met4" && $vertical} {
        # met4 stubs of both nets, down and up across the bars
        lappend stubs [list $net_name $met4 $px0 [expr {$bottom - $reach}] $px1 [expr {$py0 + $sram_stub_overlap}]]
        lappend stubs [list $net_name $met4 $px0 [expr {$py1 - $sram_stub_overlap}] $px1 [expr {$top + $reach}]]
      } elseif {[$inst getOrient] eq "R90" && $layer eq "met3" && $vertical && $net_name eq $power_net} {
        # met3 stubs from vccd1 that end on the power bars
        lappend stubs [list $net_name $met3 $px0 [expr {$bottom - $reach}] $px1 [expr {$py0 + $sram_stub_overlap}]]
        lappend stubs [list $net_name $met3 $px0 [expr {$py1 - $sram_stub_overlap}] $px1 [expr {$top + $reach}]]
      } elseif {[$inst getOrient] eq "R90" && $layer eq "met4" && !$vertical && $net_name eq $ground_net} {
        # ground straps that meet the macro run on over the vssd1 pin
        foreach swire [$net($ground_net) getSWires] {
          foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] ne $met4 || [$sbox isVia]} { continue }
            set sx0 [um [$sbox xMin]]
            set sx1 [um [$sbox xMax]]
            if {$sx0 < $px0 || $sx1 > $px1} { continue }
            set sy0 [um [$sbox yMin]]
            set sy1 [um [$sbox yMax]]
            if {$py1 < $bottom + 10 && $sy1 > $bottom - $sram_strap_gap && $sy1 < $py0} {
              lappend stubs [list $net_name $met4 $sx0 [expr {$sy1 - 1.0}] $sx1 $py1]
            } elseif {$py0 > $top - 10 && $sy0 < $top + $sram_strap_gap && $sy0 > $py1} {
              lappend stubs [list $net_name $met4 $sx0 $py0 $sx1 [expr {$sy0 + 1.0}]]
            }
          }
        }
      }
    }
  }
}

# a stub must not touch a strap of the other net
foreach stub $stubs {
  lassign $stub net_name layer x0 y0 x1 y1
  foreach other [list $power_net $ground_net] {
    if {$other eq $net_name} { continue }
    foreach swire [$net($other) getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} { continue }
        if {[um [$sbox xMin]] < $x1 + $spacing && [um [$sbox xMax]] > $x0 - $spacing &&
            [um [$sbox yMin]] < $y1 + $spacing && [um [$sbox yMax]] > $y0 - $spacing} {
          error "pdn: $net_name stub at ($x0 $y0) ($x1 $y1) on [$layer getName] meets a $other shape"
        }
      }
    }
  }
}
foreach stub $stubs {
  add_shape {*}$stub
}
puts "pdn: [llength $rows] SRAM rows, [llength $stubs] supply stubs"

# vias where bars, stubs and straps of one net cross
pdngen -reset
define_pdn_grid -name links -existing
add_pdn_connect -grid links -layers {met3 met4}
pdngen

foreach net_name [list $power_net $ground_net] {
  check_power_grid -net $net_name
}

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
