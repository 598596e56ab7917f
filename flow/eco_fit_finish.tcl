source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $::env(SAFT_ECO_LEF_DIR)/$master.lef
}

# The base is judged the same way first: read from DEF, the die's notch gives markers at the
# ports on its edge that the flow's own database does not show.
set step check
if {[info exists ::env(ECO_FIT_STEP)]} { set step $::env(ECO_FIT_STEP) }
if {$step eq "base"} {
  read_def $::env(SAFT_ECO_BASE_DEF)
  drt::check_drc -output_file $build_dir/base_check.rpt
  puts "eco_fit_finish: base checker markers [checker_markers $build_dir/base_check.rpt]"
  exit
}
set routed $build_dir/eco_routed.def
if {[info exists ::env(SAFT_ECO_ROUTED)]} { set routed $::env(SAFT_ECO_ROUTED) }
read_def $routed
set block [ord::get_db_block]

proc marker_list {file} {
  set markers {}
  set kind ""
  foreach line [split [read [open $file]] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} { continue }
    if {[regexp {bbox = (.*)$} $line -> box]} { lappend markers "$kind $box" }
  }
  return [lsort $markers]
}

# the router's checker and the antenna rules on the whole block
drt::check_drc -output_file $build_dir/eco_check.rpt
set markers [checker_markers $build_dir/eco_check.rpt]
set base_markers [marker_list $build_dir/base_check.rpt]
set new_markers {}
foreach marker [marker_list $build_dir/eco_check.rpt] {
  if {[lsearch -exact -sorted $base_markers $marker] < 0} { lappend new_markers $marker }
}
set antennas [check_antennas -report_file $build_dir/antenna_eco_fit.rpt]
puts "eco_fit_finish: checker markers $markers, [llength $base_markers] in the base, [llength $new_markers] new; antenna violations $antennas"
foreach marker $new_markers { puts "  new marker: $marker" }
if {[llength $new_markers] > 0 || $antennas > 0} {
  error "eco_fit_finish: the change adds [llength $new_markers] checker markers and $antennas antenna violations"
}

set physical_cells [list $tap_master {*}$fill_cells {*}$decap_cells]
write_db $build_dir/10_finish.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v
