array set option {threads 4 inc {} macro_lefs {} effort medium}
foreach {key value} $argv { set option($key) $value }
set required {top macro_libs}
if {[info exists option(netlist)]} {
  lappend required count
} else {
  lappend required files sdc dont_use out
}
foreach key $required {
  if {![info exists option($key)]} { error "synth.tcl: $key is not given" }
}
set_thread_count $option(threads)

# libraries
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $option(macro_libs) { read_liberty $lib }
read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
foreach lef $option(macro_lefs) { read_lef $lef }

if {[info exists option(netlist)]} {
  read_rtl -top $option(top) $option(netlist)
  link_design -as_written $option(top)
} else {

  # approved cells
  set in [open $option(dont_use)]
  set barred [split [string trim [read $in]]]
  close $in
  if {![llength $barred]} { error "synth.tcl: $option(dont_use) is empty" }
  set_dont_use $barred

  # the lpflow cells are approved but need a keep-alive rail or a second supply that the block grid lacks
  set_dont_use [get_lib_cells sky130_fd_sc_hd__lpflow_*]

  # sources
  set in [open $option(files)]
  set sources [split [string trim [read $in]]]
  close $in
  set includes {}
  foreach folder $option(inc) { lappend includes -include $folder }
  read_rtl -top $option(top) {*}$includes {*}$sources

  # registers as written
  set_register_policy keep
  set_keep_registers
  set_design_rules -same_polarity

  # constraints
  # the SDC sources the sign-off helper from the folder that the Makefile exports
  set read_dirs [list -read_dir $::env(SIGNOFF_HOME)]
  read_sdc {*}$read_dirs $option(sdc)

  # an always-enabled gate would otherwise be removed with its enable
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"]
  if {[llength $gates]} { set_dont_touch $gates }
  puts "synth.tcl: [llength $gates] instantiated clock gates kept"

  # inner stages for the equivalence check, written beside the netlist unless named
  if {![info exists option(stages)]} { set option(stages) $option(out)/stages }
  set stage_args {}
  if {$option(stages) ne ""} {
    file delete -force $option(stages)
    set stage_args [list -stages $option(stages)]
  }
  synthesize -effort $option(effort) {*}$stage_args

  # results
  file mkdir $option(out)
  write_netlist $option(out)/$option(top).v
  report_cell_usage > $option(out)/cells.txt
  report_estimate > $option(out)/estimate.txt
  report_results
}

# counts
if {[info exists option(count)]} {
  array set count {cells 0 logic 0 buffers 0 ties 0 macros 0 cell_area 0.0 macro_area 0.0}
  foreach cell [get_cells *] {
    set area [get_property $cell area]
    incr count(cells)
    if {[get_property $cell is_macro]} {
      incr count(macros)
      set count(macro_area) [expr {$count(macro_area) + $area}]
      continue
    }
    set count(cell_area) [expr {$count(cell_area) + $area}]
    if {[get_property $cell is_buffer]} {
      incr count(buffers)
    } elseif {[string match *__conb_* [get_property $cell ref_name]]} {
      incr count(ties)
    } else {
      incr count(logic)
    }
  }
  set registers 0
  foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} { incr registers }
  }
  set counted [expr {[info exists option(netlist)] ? $option(netlist) : "$option(out)/$option(top).v"}]
  set out [open $option(count) w]
  puts $out [format "%-22s %s" netlist $counted]
  puts $out [format "%-22s %d" cells $count(cells)]
  puts $out [format "%-22s %d" "logic cells" $count(logic)]
  puts $out [format "%-22s %d" registers $registers]
  puts $out [format "%-22s %d" buffers $count(buffers)]
  puts $out [format "%-22s %d" "tie cells" $count(ties)]
  puts $out [format "%-22s %d" macros $count(macros)]
  puts $out [format "%-22s %.1f" "cell area (um2)" $count(cell_area)]
  puts $out [format "%-22s %.1f" "macro area (um2)" $count(macro_area)]
  puts $out [format "%-22s %.1f" "total area (um2)" [expr {$count(cell_area) + $count(macro_area)}]]
  close $out
}
