source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl

set views_dir build/views
if {[info exists ::env(SAFT_VIEWS)]} { set views_dir $::env(SAFT_VIEWS) }
set check_dir $views_dir/checks
set step $::env(VIEWS_STEP)

# timing view corners, with slow, typical and fast wires
set view_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set view_rules(ss_100C_1v60) $rules_dir/rules.openrcx.sky130A.max.calibre
set view_rules(tt_025C_1v80) $rules_dir/rules.openrcx.sky130A.nom.calibre
set view_rules(ff_n40C_1v95) $rules_dir/rules.openrcx.sky130A.min.calibre
foreach corner $view_corners {
  set view_lib($corner) $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
}
set views_sdc $views_dir/${design}_views.sdc

# the model leaves out exceptions that name inner pins, so the reset inputs get
# setup and hold checks against both clocks in place of their set_max_delay
# bound and false hold paths. The chip must constrain these two inputs itself.
set model_waivers {core_rst_n adc_rst_n}

# port slacks of the model against the flat ones without credit for shared clock paths
set model_tolerance 0.02

proc read_view_libs {corner {scene ""}} {
  global view_lib sram_masters sram_lib_dir sram_lib_corner
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$option $view_lib($corner)
  foreach master $sram_masters {
    read_liberty {*}$option $sram_lib_dir/${master}_$sram_lib_corner.lib
  }
}

# drivers of a loaded net that the SPEF leaves without parasitics
proc unannotated_loads {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "views: unread annotation report"
  }
  set loaded {}
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "views: no pin $name of the annotation report" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  return [list $count $partial $loaded]
}

# a section of the step's report, also printed. The lines come as a list
# because the open tool's redirection does not capture puts.
proc report_section {title lines} {
  global report
  set file [open $report a]
  puts $file "== $title"
  foreach line $lines {
    puts $line
    puts $file $line
  }
  puts $file ""
  close $file
}

# the last line of every check report, which make reads
proc report_summary {name passed failed {more ""}} {
  global report
  set line "views_check $name: $passed passed, $failed failed$more"
  set file [open $report a]
  puts $file $line
  close $file
  puts $line
}

# whether the timer finds a path through a port on one side
proc timed_port {port side} {
  set option [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks $option [get_ports $port] -path_delay $side -format end]
  return [expr {![string match "*No paths found*" $text]}]
}

proc port_slacks {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set slacks {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in $sources || [get_property $port direction] ni {input output}} { continue }
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# block abstract and netlist with supply pins
if {$step eq "abstract"} {
  read_db $build_dir/10_finish.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/abstract.lef
  write_verilog -include_pwr_gnd $views_dir/$design.pg.v
  exit
}

# parasitics and timing model of one corner, in a session of its own, since
# with several corners loaded the fast model takes the slow delays
if {$step eq "corner"} {
  set corner $::env(VIEWS_CORNER)
  read_db $build_dir/10_finish.odb
  read_view_libs $corner

  read_spef $views_dir/${design}_$corner.spef
  lassign [unannotated_loads] unannotated partial loaded
  set report $check_dir/timing_$corner.rpt
  close [open $report w]
  if {$partial || [llength $loaded]} {
    report_section "$corner parasitics read back" [list \
      "  $partial drivers partly annotated, [llength $loaded] loaded drivers without parasitics" \
      "  first: [lrange $loaded 0 4]"]
    report_summary spef_$corner 0 1
    error "views: the $corner parasitics leave loaded drivers unannotated"
  }

  set ::clock_tree_built 1
  read_constraints $views_sdc

  report_section "$corner, [file tail $view_rules($corner)], without drivers and loads" [list \
    [format "  setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" [worst_slack -max] \
      [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]] \
    "  drivers without parasitics $unannotated, none of them loaded" \
    "  pins over a limit [limit_violations]"]
  report_summary spef_$corner 1 0

  write_sdc $check_dir/views_$corner.sdc
  write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

  # the slack of every port and the arrival at each clock's reference register,
  # for the timing of the model in a wrapper. The model cannot credit the clock
  # path that a port register shares with the reference register, so the slacks
  # are taken without that credit.
  sta::set_crpr_enabled 0
  set record [open $check_dir/boundary_$corner.tcl w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [lindex [at_mean_arrival $name] 3]
    with_output_to_variable text { report_arrival -digits 4 $reference }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "views: no rising arrival at [get_full_name $reference]"
    }
    puts $record [list set reference([get_full_name $reference]) [list $early $late]]
  }
  dict for {port slacks} [port_slacks] {
    puts $record [list set flat_slack($port) $slacks]
  }
  close $record
  exit
}

# the constraints of a grade and mode as signed off, written out after the tree
# with every corner loaded, so that each reference register is the one nearest
# the mean at all three
if {$step in {constraints constraints_check}} {
  set grade $::env(VIEWS_GRADE)
  set mode $::env(VIEWS_MODE)
  set name ${grade}_$mode
  read_db $build_dir/10_finish.odb
  define_corners {*}$view_corners
  foreach corner $view_corners {
    read_view_libs $corner $corner
  }
  foreach corner $view_corners {
    read_spef -corner $corner $views_dir/${design}_$corner.spef
  }
  set ::clock_tree_built 1
  set record $check_dir/constraints_$name.tcl
  if {$step eq "constraints"} {
    read_constraints [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    set written $views_dir/${design}_$name.sdc
    write_sdc $written

    # write_sdc names the first corner's library in every driving cell, so the
    # name is taken out to let each corner of the reading session find its own
    set file [open $written]
    set text [read $file]
    close $file
    if {![regsub -all { -library sky130_fd_sc_hd__\S+} $text {} text]} {
      error "views: no driving cell in $written"
    }
    set file [open $written w]
    puts -nonewline $file $text
    close $file
    set file [open $record w]
    foreach corner $view_corners {
      puts $file [list set slacks($corner) [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]]
    }
    close $file
    exit
  }

  # the written file read back must give the same slacks
  read_constraints $views_dir/${design}_$name.sdc
  source $record
  set report $check_dir/constraints_$name.rpt
  close [open $report w]
  set failed 0
  set lines {}
  foreach corner $view_corners {
    lassign $slacks($corner) setup hold
    set written_setup [worst_slack -max -corner $corner]
    set written_hold [worst_slack -min -corner $corner]
    set same [expr {abs($written_setup - $setup) < 0.001 && abs($written_hold - $hold) < 0.001}]
    if {!$same} { incr failed }
    lappend lines [format "  %-13s setup %7.3f against %7.3f   hold %7.3f against %7.3f   %s" $corner \
      $written_setup $setup $written_hold $hold [expr {$same ? "same" : "DIFFERENT"}]]
  }
  report_section "$grade $mode constraints, as written against the source" $lines
  report_summary constraints_$name [expr {[llength $view_corners] - $failed}] $failed
  if {$failed} {
    error "views: the written $grade $mode constraints time $failed corners differently"
  }
  exit
}

# every timing model read back, with exactly the ports of the netlist
if {$step eq "liberty"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_lef_dir/$master.lef
  }
  read_view_libs ss_100C_1v60
  read_verilog $views_dir/$design.v
  link_design $design
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }

  set report $check_dir/liberty.rpt
  close [open $report w]
  set failed 0
  foreach corner $view_corners {
    set library ${design}_$corner
    read_liberty $views_dir/$library.lib
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
      error "views: $library.lib has no cell $design"
    }
    set pins {}
    foreach pin [get_lib_pins -quiet $library/$design/*] {
      if {[$pin is_bus]} { continue }
      dict set pins [get_name $pin] [get_property $pin direction]
    }
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $ports {
      if {![dict exists $pins $name]} { lappend missing $name }
    }
    dict for {name direction} $pins {
      if {![dict exists $ports $name]} {
        lappend extra $name
      } elseif {[dict get $ports $name] ne $direction} {
        lappend turned $name
      }
    }
    set clean [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}]
    if {!$clean} { incr failed }
    set lines [list "  [dict size $pins] pins for [dict size $ports] ports,\
      [expr {$clean ? "equal in name and direction" : "DIFFERENT"}]"]
    if {[llength $missing]} { lappend lines "  missing: [lrange $missing 0 9]" }
    if {[llength $extra]} { lappend lines "  not ports: [lrange $extra 0 9]" }
    if {[llength $turned]} { lappend lines "  other direction: [lrange $turned 0 9]" }
    report_section "$library.lib" $lines
  }
  report_summary liberty [expr {[llength $view_corners] - $failed}] $failed
  if {$failed} {
    error "views: $failed timing models differ from the ports of $views_dir/$design.v"
  }
  exit
}

# the block by its abstract and model in a wrapper, with the port budgets moved
# by the arrival at the reference register, so that each port's slack matches
# the flat timing of that corner
if {$step eq "wrapper"} {
  set corner $::env(VIEWS_CORNER)
  read_lef $tech_lef
  read_lef $views_dir/$design.lef
  read_liberty $views_dir/${design}_$corner.lib
  read_verilog $check_dir/${design}_wrapper.v
  link_design ${design}_wrapper
  set inst [[ord::get_db_block] findInst u_$design]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $design || [get_lib_cells -quiet ${design}_$corner/$design] eq ""} {
    error "views: the wrapper's u_$design is not the abstract and model of $design"
  }

  # the wrapper has no tree, and its clocks are propagated so that the model's
  # clock tree delays count. The block's own derates are applied to the model's
  # arcs, which were written without them.
  source $check_dir/boundary_$corner.tcl
  foreach line [split [read [open $check_dir/views_$corner.sdc]] "\n"] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_max_transition) } $line] ||
        [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
      eval $line
    } elseif {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{(.+)\}\] (.*)$} \
                 $line -> command delay middle reference_pin rest]} {
      lassign $reference($reference_pin) early late
      set side [expr {[string match "* -max *" " $middle "] ? "max" : "min"}]
      if {$command eq "set_input_delay"} {
        set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
      } else {
        set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
      }
      eval [list $command $delay] $middle $rest
    } elseif {[regexp {^set_input_delay [-0-9.]+ -clock \[get_clocks \{[a-z_]+\}\] -(min|max) -add_delay \[get_ports \{[a-z_]+_rst_n\}\]$} $line]} {
      # the asynchronous resets count from the bare clock edge, which the wrapper's clocks share
      eval $line
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
      error "views: no reference register in $line"
    }
  }

  set report $check_dir/wrapper_$corner.rpt
  close [open $report w]
  set failed {}
  set waived {}
  set compared 0
  set optimistic 0.0
  set pessimistic 0.0
  dict for {port slacks} [port_slacks] {
    foreach side {max min} flat $flat_slack($port) model $slacks {
      incr compared
      if {$flat eq "INF"} {
        set item [expr {[timed_port $port $side] ? "$port $side $model, not timed in the block" : ""}]
      } elseif {$model eq "INF" || abs($model - $flat) > $model_tolerance} {
        set item "$port $side $model against $flat"
      } else {
        set optimistic [expr {max($optimistic, $model - $flat)}]
        set pessimistic [expr {max($pessimistic, $flat - $model)}]
        set item ""
      }
      if {$item eq ""} { continue }
      if {$port in $model_waivers} {
        lappend waived $item
      } else {
        lappend failed $item
      }
    }
  }
  set lines [list [format "  setup WNS %7.3f   hold WNS %7.3f" [worst_slack -max] [worst_slack -min]] \
    [format "  port slacks up to %.3f ns above and %.3f ns below the flat timing, limit %.3f ns" \
      $optimistic $pessimistic $model_tolerance]]
  foreach item $waived { lappend lines "  waived: $item" }
  foreach item [lrange $failed 0 19] { lappend lines "  DIFFERENT: $item" }
  report_section "$design by its model and abstract, $corner" $lines
  report_summary wrapper_$corner [expr {$compared - [llength $failed] - [llength $waived]}] [llength $failed] \
    ", [llength $waived] waived"
  if {[llength $failed]} {
    error "views: [llength $failed] port slacks of the model differ from the flat timing at $corner"
  }
  exit
}

error "views: unknown step $step"
