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

# The power grid's links put via3 arrays where a stub crosses a macro's own
# supply ring inside the macro, at the ring's corners, over the arrays that the
# macro's layout already has there; the merged cuts break via3.1 and via3.2 of
# the kit's rules. Inside a macro's outline every stub meets the macro's pin on
# the pin's own layer, so these vias join nothing, and they are taken out here,
# on the routed block, which keeps the placement and routing that the grid with
# them gave.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set dropped 0
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      foreach box $macro_boxes {
        if {[$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin] &&
            [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]} {
          odb::dbSBox_destroy $sbox
          incr dropped
          break
        }
      }
    }
  }
}
puts "finish: $dropped supply vias inside macro outlines taken out"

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
