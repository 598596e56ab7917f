source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads


# the base, judged the same way first
set step check
if {[info exists ::env(ECO_FIT_STEP)]} { set step $::env(ECO_FIT_STEP) }
if {$step eq "base"} {
  read_db $::env(SAFT_ECO_BASE)
  drt::check_drc -output_file $build_dir/base_check.rpt
  puts "eco_fit_finish: base checker markers [checker_markers $build_dir/base_check.rpt]"
  exit
}
# The change's database is the plan's, release 1.4's with the spares connected, so that every
# view keeps the base's order of pins and cells. The routed wiring of the changed nets is
# encoded into it from their DEF statements.
set routed $build_dir/eco_nets.def
if {[info exists ::env(SAFT_ECO_ROUTED)]} { set routed $::env(SAFT_ECO_ROUTED) }
read_db $build_dir/eco_plan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc encode_net {name statements} {
  global block tech
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_fit_finish: no net $name in the plan's database" }
  if {[$net getWire] ne "NULL"} { error "eco_fit_finish: net $name already has wiring" }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach statement $statements {
    set layer [$tech findLayer [lindex $statement 0]]
    if {$layer eq "NULL"} { error "eco_fit_finish: unknown layer in $statement" }
    if {[regexp {^\S+ \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)$} $statement -> x1 y1 x2 y2]} {
      if {$x2 eq "*"} { set x2 $x1 }
      if {$y2 eq "*"} { set y2 $y1 }
      $encoder newPath $layer ROUTED
      $encoder addPoint $x1 $y1
      $encoder addPoint $x2 $y2
    } elseif {[regexp {^\S+ \( (\d+) (\d+) \) (\S+)$} $statement -> x y via_name]} {
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      set via [$tech findVia $via_name]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $via_name]
        if {$via eq "NULL"} { error "eco_fit_finish: unknown via $via_name" }
        $encoder addVia $via
      }
    } elseif {[regexp {^\S+ \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $statement -> x y x1 y1 x2 y2]} {
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      $encoder addRect $x1 $y1 $x2 $y2
    } else {
      error "eco_fit_finish: unread routing statement of $name: $statement"
    }
  }
  $encoder end
}

# nets of the routed DEF: a name line, then one statement a line after ROUTED or NEW
set name ""
set statements {}
set encoded 0
foreach line [split [read [open $routed]] "\n"] {
  set line [string trim $line]
  if {[regexp {^- (\S+) } $line -> next]} {
    set name $next
    set statements {}
    continue
  }
  if {$name eq ""} { continue }
  set ends [string match "*;" $line]
  set line [string trim [string trimright $line ";"]]
  if {[regexp {^(\+ ROUTED|NEW) (.*)$} $line -> keyword statement]} { lappend statements [string trim $statement] }
  if {$ends} {
    encode_net $name $statements
    incr encoded
    set name ""
  }
}
if {$encoded == 0} { error "eco_fit_finish: no routed net in $routed" }
puts "eco_fit_finish: wiring of $encoded nets encoded from $routed"

# Release 1.4's finish stage ran the checker, which keeps obstructions at the die's notch in the
# database but leaves them out of its DEF. The database keeps them as release 1.4's does, and
# the DEF and netlist are written without them, before this session's checker adds its own.
set physical_cells [list $tap_master {*}$fill_cells {*}$decap_cells]
write_db $build_dir/10_finish.odb
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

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

