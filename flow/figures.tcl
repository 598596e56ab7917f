source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads

# database, corner and parasitics
set database $build_dir/10_finish.odb
if {[info exists ::env(FIGURES_DB)]} { set database $::env(FIGURES_DB) }
set corner $::env(FIGURES_CORNER)
set parasitics $build_dir/clock_$corner.spef
if {[info exists ::env(FIGURES_SPEF)]} { set parasitics $::env(FIGURES_SPEF) }
set result $::env(FIGURES_RESULT)
file delete $result

switch $corner {
  slow { set library $slow_lib }
  fast { set library $fast_lib }
  default { error "figures: unknown corner $corner" }
}
foreach file [list $database $library $parasitics] {
  if {![file exists $file]} { error "figures: missing $file" }
}

# The trial's periods and budgets are set as Tcl variables, which the SDC
# takes before the grade's own values in the environment.
foreach pair $::env(FIGURES_VARS) {
  lassign [split $pair =] name value
  set ::$name $value
}

read_db $database

# one corner per session
define_corners $corner
read_liberty -corner $corner $library
foreach master $sram_masters {
  read_liberty -corner $corner $sram_lib_dir/${master}_$sram_lib_corner.lib
}
source $platform_dir/setRC.tcl

# The SPEF is read before the constraints, so the port budgets count from
# the routed clock arrivals, and again after them, because set_load is timed
# wrongly until the parasitics are read once more.
read_spef -corner $corner $parasitics
set ::clock_tree_built 1
read_constraints $func_sdc
read_spef -corner $corner $parasitics

# endpoint groups, listed only at a grade's own period to keep the trials short
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {![regexp {^([^./]+)\.} $name -> unit]} { return "top level" }
  regsub {(\[[0-9]+\]|[0-9]+)$} $unit * unit
  return $unit
}

proc add_endpoint {kind group pin} {
  upvar #0 $kind groups
  if {![info exists groups($group)]} { set groups($group) {Inf Inf 0} }
  lassign $groups($group) setup hold count
  set setup_slack [get_property $pin slack_max]
  set hold_slack [get_property $pin slack_min]
  if {$setup_slack < Inf || $hold_slack < Inf} { incr count }
  set groups($group) [list [expr {min($setup, $setup_slack)}] [expr {min($hold, $hold_slack)}] $count]
}

set group_kinds {}
if {[info exists ::env(FIGURES_GROUPS)] && $::env(FIGURES_GROUPS)} {
  set group_kinds {register_groups sram_groups port_groups}

  # SRAM inputs by macro and pin kind
  foreach master $sram_masters {
    foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set sram_pin([get_full_name $pin]) 1
        switch -regexp [get_property $pin lib_pin_name] {
          {^(addr|csb)} { set kind "address and select" }
          {^(din|wmask|web)} { set kind "data and write" }
          {^clk} { continue }
          default { error "figures: unknown SRAM input [get_full_name $pin]" }
        }
        add_endpoint sram_groups "[unit_of [get_full_name $macro]] SRAM $kind" $pin
      }
    }
  }

  # register data pins and clock gate enables by unit
  # all_registers lists the SRAM inputs among the data pins, but not the gate enables
  foreach pin [all_registers -data_pins] {
    if {![info exists sram_pin([get_full_name $pin])]} {
      add_endpoint register_groups [unit_of [get_full_name $pin]] $pin
    }
  }
  foreach gate [get_cells -hierarchical -filter "ref_name =~ $clock_gate_pattern"] {
    add_endpoint register_groups [unit_of [get_full_name $gate]] [get_pins [get_full_name $gate]/GATE]
  }

  # output ports by their pin pattern
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set group ""
    foreach pattern [concat $south_pins $west_pins] {
      if {[string match $pattern $name]} {
        set group $pattern
        break
      }
    }
    if {$group eq ""} { error "figures: output $name matches no pin pattern" }
    add_endpoint port_groups $group $port
  }

  foreach kind $group_kinds {
    if {![array size $kind]} { error "figures: no endpoints in $kind" }
  }
}

set file [open $result w]
puts $file "corner $corner"
foreach clock {core_clk adc_clk} {
  puts $file "period $clock [get_property [get_clocks $clock] period]"
}
puts $file "setup_wns [worst_slack -max]"
puts $file "setup_tns [total_negative_slack -max]"
puts $file "hold_wns [worst_slack -min]"
puts $file "hold_tns [total_negative_slack -min]"
if {[llength $group_kinds]} {
  set count 0
  foreach kind $group_kinds { incr count [array size $kind] }
  puts $file "groups $count"
  foreach kind $group_kinds {
    foreach group [lsort [array names $kind]] {
      puts $file "group [join [set ${kind}($group)]] $group"
    }
  }
}
close $file
