source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl

set step finish
if {[info exists ::env(FINISH_STEP)]} { set step $::env(FINISH_STEP) }

# routed picture, drawn by the open tool from the final DEF
if {$step eq "picture"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_lef_dir/$master.lef
  }
  read_def $build_dir/final.def

  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/li1" visible false
  gui::set_display_controls "Instances/Physical/*" visible false

  set die [[ord::get_db_block] getDieArea]
  set margin 20.0
  set area [list [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
    [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
  save_image -area $area -width $picture_width $build_dir/routed.png

  # the spare clusters over the outline and the macros, each named at its
  # first tie cell
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  select -type Inst -name "spare_*" -highlight 1
  set labels 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_([fs][0-9]+)_tie_0$} [$inst getName] -> cluster]} { continue }
    set box [$inst getBBox]
    add_label -position [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMax] + 5000}]]] \
      -anchor center -color yellow -size 10 $cluster
    incr labels
  }
  if {$labels == 0} { error "finish: the final DEF has no spare cluster" }
  save_image -area $area -width $picture_width $build_dir/spares.png
  exit
}

set_thread_count $threads
read_db $build_dir/9_eco.odb
set block [ord::get_db_block]

# The power grid's links put a via where a stub crosses a macro's own supply
# ring inside the macro, at the ring's corners: a 4 by 4 array of 0.2 um cuts
# at a 0.4 um pitch, 0.08 um off the 3 by 3 array at a 0.68 um pitch that the
# SRAM's layout has there, about the same centre. The merged cuts break via3.1
# and via3.2 of the kit's rules. Each such via is drawn again here as a 3 by 3
# array at a 0.68 um pitch about its own centre, with the same metal, so that
# its cuts are the SRAM's own; the link from the stub to the ring stays, which
# the static IR drop counts on. This is done on the routed block, which keeps
# the placement and routing that the grid gave. make gds-drc checks the result.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set redrawn 0
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      set inside 0
      foreach box $macro_boxes {
        if {[$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin] &&
            [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]} {
          set inside 1
          break
        }
      }
      if {!$inside} { continue }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { error "finish: a supply via inside a macro at ([$sbox xMin] [$sbox yMin]) is not a block via" }
      set params [$via getViaParams]
      if {[[$params getCutLayer] getName] ne "via3" || [$params getNumCutRows] != 4 || [$params getNumCutCols] != 4 ||
          [$params getXCutSize] != 200 || [$params getXCutSpacing] != 200 || [$params getYCutSpacing] != 200 ||
          [$sbox xMax] - [$sbox xMin] != 1740 || [$sbox yMax] - [$sbox yMin] != 1740} {
        error "finish: supply via [$via getName] inside a macro at ([$sbox xMin] [$sbox yMin]) is not the grid's 4 by 4 via3"
      }
      set ring_name "[$via getName]_sram_ring"
      set ring_via [$block findVia $ring_name]
      if {$ring_via eq "NULL"} {
        set ring_via [odb::dbVia_create $block $ring_name]
        $params setNumCutRows 3
        $params setNumCutCols 3
        $params setXCutSpacing 480
        $params setYCutSpacing 480
        foreach enclosure {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
          $params $enclosure 90
        }
        $ring_via setViaParams $params
      }
      lassign [$sbox getViaXY] x y
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $ring_via $x $y $type
      incr redrawn
    }
  }
}
puts "finish: $redrawn supply vias inside macro outlines drawn on the SRAMs' ring cuts"

# decap in every gap of three sites or more, fill in the rest. Decap put in
# after routing can break spacing to the wires, so the checker runs again.
set routed_markers [checker_markers $build_dir/eco_check.rpt]
filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
global_connect
check_supply_pins
check_placement -verbose
drt::check_drc -output_file $build_dir/finish_check.rpt
set markers [checker_markers $build_dir/finish_check.rpt]
if {$markers > $routed_markers} {
  error "finish: fill raised the checker's markers from $routed_markers to $markers"
}

set report $build_dir/finish.rpt
close [open $report w]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    dict incr counts fill
  } elseif {[string match *decap* [$master getName]]} {
    dict incr counts decap
  } else {
    dict incr counts logic
  }
}
stage_report "cells" {
  puts "  checker markers $markers, as routed $routed_markers"
  dict for {kind count} $counts {
    puts [format "  %-6s %7d" $kind $count]
  }
  set area [cell_area]
  puts [format "  cell area %.1f um2, hold buffers %.1f um2 (%.2f%%)" $area [hold_buffer_area] [expr {100.0 * [hold_buffer_area] / $area}]]
  report_design_area
}

set physical_cells [list $tap_master {*}$fill_cells {*}$decap_cells]
# The notch obstructions of the floorplan stay out of the handed-off DEF,
# whose readers cover the notch themselves.
write_db $build_dir/10_finish.odb
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} { odb::dbObstruction_destroy $obstruction }
}
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v
