# constraints read with every unmatched name as an error, then held to check_setup
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "read_sdc: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\].*(not found|does nothing|no match|matches nothing)} $text]
  if {$unmatched} {
    error "read_sdc: $unmatched names or lists in $file match nothing"
  }
  if {![check_setup -verbose]} {
    error "check_setup: $file leaves ports, pins or clocks unconstrained"
  }
}

# every supply pin of every instance on a supply net
proc check_supply_pins {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing]} {
    error "supply: [llength $missing] supply pins on no supply net, first: [lrange $missing 0 4]"
  }
}

proc inside_polygon {x y points} {
  set inside 0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index 2} {
    lassign [lrange $points $index $index+1] x0 y0
    lassign [lrange [concat $points $points] $index+2 $index+3] x1 y1
    # a point on an edge counts as inside
    if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} { return 1 }
    if {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} { return 1 }
    if {$x0 == $x1 && $x0 > $x && $y >= min($y0, $y1) && $y < max($y0, $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# macros placed and fixed, on the manufacturing grid, inside the core and
# clear of each other's halos
proc check_macros {core_polygon halo} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [lmap value $core_polygon {ord::microns_to_dbu $value}]
  set keep [ord::microns_to_dbu $halo]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax]]
    foreach value $corners {
      if {$value % $grid} {
        lappend faults "$name is off the $grid dbu grid at [ord::dbu_to_microns $value]"
        break
      }
    }
    set outside 0
    foreach {x y} $corners {
      if {![inside_polygon $x $y $core]} { set outside 1 }
    }
    foreach {x y} $core {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set outside 1 }
    }
    if {$outside} {
      lappend faults "$name lies outside the core"
    }
    foreach other [lrange $macros [lsearch -exact $macros $inst]+1 end] {
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] + $keep && [$near xMin] - $keep < [$box xMax] &&
          [$box yMin] < [$near yMax] + $keep && [$near yMin] - $keep < [$box yMax]} {
        lappend faults "$name overlaps [$other getName] or its halo"
      }
    }
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Spare flops are kept from resizing by every repair. The tree builder must
# wire their clock pins, so the clock stage lets them go while it builds.
proc hold_spare_flops {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      $inst setDoNotTouch $held
    }
  }
}
