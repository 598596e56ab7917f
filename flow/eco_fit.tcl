source flow/settings.tcl
source flow/checks.tcl
source flow/backend_settings.tcl
set_thread_count $threads

set eco_base $::env(SAFT_ECO_BASE)
set endpoint_file $::env(SAFT_ECO_ENDPOINTS)
set planned_file $::env(SAFT_ECO_PLANNED)
set report $build_dir/eco_fit.rpt

read_db $eco_base
read_liberty $slow_lib
set block [ord::get_db_block]

proc plain {name} { string map {\\ ""} $name }

proc net_named {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  error "eco_fit: no net $name"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  error "eco_fit: net [plain [$net getName]] has no driving cell"
}

proc inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { lappend found $iterm }
  }
  return $found
}

proc output {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} { return $iterm }
  }
  error "eco_fit: [$inst getName] has no output"
}

proc pin_name {iterm} { return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }

proc sequential {inst} { string match *df* [[$inst getMaster] getName] }

# liberty function of a cell's output as a Tcl expression over v(PIN)
array set cell_function {}
proc function_of {inst} {
  global cell_function
  set master [[$inst getMaster] getName]
  if {![info exists cell_function($master)]} {
    set pin [[output $inst] getMTerm]
    set text [get_property [get_lib_pins */$master/[$pin getName]] function]
    if {$text eq ""} { error "eco_fit: $master has no function" }
    regsub -all {[A-Za-z_][A-Za-z_0-9]*} $text {$v(&)} text
    set cell_function($master) [string map {* && + ||} $text]
  }
  return $cell_function($master)
}

# value of a net under an assignment of its support, through combinational cells
proc value {net assignment depth} {
  set name [$net getName]
  if {[dict exists $assignment $name]} { return [dict get $assignment $name] }
  if {$depth == 0} { error "eco_fit: support too deep" }
  set inst [[driver $net] getInst]
  if {[sequential $inst]} { error "eco_fit: support reaches [$inst getName]" }
  array set v {}
  foreach iterm [inputs $inst] {
    set v([[$iterm getMTerm] getName]) [value [$iterm getNet] $assignment [expr {$depth - 1}]]
  }
  return [expr [function_of $inst]]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# endpoints of the change
# The equivalence run of the base netlist against the patched RTL gives them. This stage knows
# the refused FIT's three: the decoder's state bit 1, its fit start pulse and stat_fit_reject.
set endpoints {}
foreach line [split [string trim [read [open $endpoint_file]]] "\n"] {
  lappend endpoints [string trim $line]
}
set known {u_decode.fit_start u_decode.stat_fit_reject {u_decode.state[1]}}
if {[lsort $endpoints] ne [lsort $known]} {
  error "eco_fit: the endpoints are {$endpoints}, and this stage changes {$known}"
}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set cut [string first {$} $name]
  if {$cut > 0 && [sequential $inst]} { set register_of([string range $name 0 [expr {$cut - 1}]]) $inst }
}
foreach endpoint $endpoints {
  if {![info exists register_of($endpoint)]} { error "eco_fit: no register $endpoint" }
  set register($endpoint) $register_of($endpoint)
  set data($endpoint) [[$register($endpoint) findITerm D] getNet]
}

# synchronised reset
# Walk the buffers and inverters from the core reset synchroniser's last stage. Its output is
# high out of reset, so a net an odd number of inverters away is the active-high reset.
set reset_stage $register_of(u_core_reset_sync.stage2)
set run_net [[output $reset_stage] getNet]
set reset_polarity [dict create [$run_net getName] 0]
set queue [list $run_net]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {__(inv|buf|clkbuf|clkinv)_} $master]} { continue }
    set next [[output $inst] getNet]
    if {$next eq "NULL" || [dict exists $reset_polarity [$next getName]]} { continue }
    set polarity [dict get $reset_polarity [$net getName]]
    if {[string match *inv* $master]} { set polarity [expr {!$polarity}] }
    dict set reset_polarity [$next getName] $polarity
    lappend queue $next
  }
}

# a register's data gate: the reset and the data before it
# Returns the data net and checks that the gate gives data and not reset, in the polarity asked.
proc reset_gate {endpoint inverted} {
  global data reset_polarity
  set gate [[driver $data($endpoint)] getInst]
  set reset_pin ""
  set data_pins {}
  foreach iterm [inputs $gate] {
    if {[dict exists $reset_polarity [[$iterm getNet] getName]]} {
      set reset_pin $iterm
    } else {
      lappend data_pins $iterm
    }
  }
  if {$reset_pin eq "" || [llength $data_pins] != 1} {
    error "eco_fit: the data gate [$gate getName] of $endpoint is not a reset gate"
  }
  set reset_net [[$reset_pin getNet] getName]
  set data_net [[lindex $data_pins 0] getNet]
  foreach in_reset {0 1} {
    foreach bit {0 1} {
      set level [expr {[dict get $reset_polarity $reset_net] ? $in_reset : !$in_reset}]
      set assignment [dict create $reset_net $level [$data_net getName] $bit]
      set got [value $data($endpoint) $assignment 1]
      set want [expr {$in_reset ? 0 : ($inverted ? !$bit : $bit)}]
      if {$got != $want} { error "eco_fit: the data gate [$gate getName] of $endpoint is not reset and data" }
    }
  }
  return [list $gate [lindex $data_pins 0]]
}

# FIT header taken, inverted: the fit start pulse's data before its reset
lassign [reset_gate u_decode.fit_start 1] start_gate start_pin
set header_n [$start_pin getNet]

# the state bit's data before its reset, inverted
lassign [reset_gate {u_decode.state[1]} 1] state_gate state_pin
set state_data_n [$state_pin getNet]

# stat_fit_reject: the pin where the FIT header enters its clear term, ahead of the reset
lassign [reset_gate u_decode.stat_fit_reject 0] reject_gate reject_pin
set reject_header_pins {}
set queue [list [list [$reject_pin getNet] 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net depth
  set queue [lrange $queue 1 end]
  set inst [[driver $net] getInst]
  if {[sequential $inst] || $depth > 3} { continue }
  foreach iterm [inputs $inst] {
    if {[[$iterm getNet] getName] eq [$header_n getName]} {
      lappend reject_header_pins $iterm
    } else {
      lappend queue [list [$iterm getNet] [expr {$depth + 1}]]
    }
  }
}
if {[llength $reject_header_pins] != 1} {
  error "eco_fit: the FIT header enters stat_fit_reject's data at [llength $reject_header_pins] pins"
}
set reject_pin [lindex $reject_header_pins 0]

# pair count below three, as the fit unit's own check computes it
# Its inverse in the base runs on met4, which stays as it is, so a spare gives a local one.
set count_nets {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend count_nets [[output $register_of(u_decode.pair_count\[$bit\])] getNet]
}
set few ""
set frontier $count_nets
set visited {}
for {set depth 1} {$depth <= 3 && $few eq ""} {incr depth} {
  set next_frontier {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [sequential $inst]} { continue }
      set out [[output $inst] getNet]
      if {$out eq "NULL" || [lsearch -exact $visited [$out getName]] >= 0} { continue }
      lappend visited [$out getName]
      lappend next_frontier $out
    }
  }
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $next_frontier] {
    set below 1
    for {set count 0} {$count < 128 && $below} {incr count} {
      set assignment [dict create]
      for {set bit 0} {$bit < 7} {incr bit} {
        dict set assignment [[lindex $count_nets $bit] getName] [expr {($count >> $bit) & 1}]
      }
      if {[catch {value $net $assignment 4} got] || $got != ($count < 3)} { set below 0 }
    }
    if {$below} {
      set few $net
      break
    }
  }
  set frontier $next_frontier
}
if {$few eq ""} { error "eco_fit: no net gives the pair count below three" }

# spares
# The late side is the FIT header, from its driver to the three data gates. The cluster with
# the shortest such wire gives what it has, and the next ones what it lacks.
set needs {nor2_2 inv_2 inv_2 o21ai_2 nor2_2}
set header_at [centre [[driver $header_n] getInst]]
set late_loads [list [centre $start_gate] [centre [$reject_pin getInst]] [centre $state_gate]]
array set cluster_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([fs][0-9]+)_([a-z0-9]+_[0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} { continue }
  if {[lsearch -exact $needs $kind] < 0} { continue }
  set free 1
  foreach iterm [inputs $inst] {
    if {![string match "spare_${cluster}_*" [[$iterm getNet] getName]]} { set free 0 }
  }
  if {[[output $inst] getNet] ne "NULL"} { set free 0 }
  if {$free} { lappend cluster_spares($cluster) [list $kind $inst] }
}
set ranked {}
foreach cluster [array names cluster_spares] {
  set tie [$block findInst spare_${cluster}_tie_0]
  set at [centre $tie]
  set far 0.0
  foreach load $late_loads { set far [expr {max($far, [distance $at $load])}] }
  lappend ranked [list [expr {[distance $header_at $at] + $far}] $cluster]
}
set ranked [lsort -real -index 0 $ranked]
set chosen {}
foreach kind $needs {
  set found ""
  foreach entry $ranked {
    set cluster [lindex $entry 1]
    foreach spare $cluster_spares($cluster) {
      lassign $spare spare_kind inst
      if {$spare_kind eq $kind && [lsearch -exact $chosen $inst] < 0} {
        set found $inst
        break
      }
    }
    if {$found ne ""} { break }
  }
  if {$found eq ""} { error "eco_fit: no free spare $kind" }
  lappend chosen $found
}
lassign $chosen take_gate take_inverter state_inverter state_gate_new count_gate

# the planned nets, before any edit
set planned {}
foreach line [split [string trim [read [open $planned_file]]] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line ne ""} { lappend planned $line }
}

# edits
set changed {}
set cuts {}
# spares and their tie nets are dont_touch, and stay so once connected
proc cut_and_connect {inst pin net} {
  global changed cuts
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    lappend cuts "[pin_name $iterm] from [plain [$old getName]] to [plain [$net getName]]"
    if {[lsearch -exact $changed [$old getName]] < 0} { lappend changed [$old getName] }
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  if {[lsearch -exact $changed [$net getName]] < 0} { lappend changed [$net getName] }
}

proc new_net {name inst} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [output $inst] connect $net
  $inst setDoNotTouch $held
  return $net
}

set take [new_net eco_fit_take $take_gate]
set take_n [new_net eco_fit_take_n $take_inverter]
set state_data [new_net eco_state_data $state_inverter]
set state_refused_n [new_net eco_state_refused_n $state_gate_new]
set count_high [new_net eco_pair_count_high $count_gate]

cut_and_connect $take_gate A $header_n
cut_and_connect $take_gate B $few
cut_and_connect $take_inverter A $take
cut_and_connect $start_gate [[$start_pin getMTerm] getName] $take_n
cut_and_connect [$reject_pin getInst] [[$reject_pin getMTerm] getName] $take_n
cut_and_connect $state_inverter A $state_data_n
cut_and_connect $state_gate_new A1 $header_n
cut_and_connect $count_gate A $few
cut_and_connect $state_gate_new A2 $count_high
cut_and_connect $state_gate_new B1 $state_data
cut_and_connect $state_gate [[$state_pin getMTerm] getName] $state_refused_n

set changed_names [lsort [lmap name $changed {plain $name}]]
if {$changed_names ne [lsort $planned]} {
  error "eco_fit: the change touches {$changed_names}, and the plan lists {[lsort $planned]}"
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getSigType] ne "SIGNAL"} { error "eco_fit: $name is a [$net getSigType] net" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set out [open $report w]
puts $out "endpoints: [join $endpoints {, }]"
puts $out "FIT header taken, inverted: [plain [$header_n getName]]"
puts $out "pair count below three: [plain [$few getName]]"
puts $out "state bit 1 data before reset, inverted: [plain [$state_data_n getName]] into [pin_name $state_pin]"
puts $out "stat_fit_reject clear term: [pin_name $reject_pin]"
puts $out "clusters by late-side wire (um): [join [lmap entry [lrange $ranked 0 4] {format {%s %.1f} [lindex $entry 1] [lindex $entry 0]}] {, }]"
foreach inst $chosen function {"FIT taken = !(header_n | few)" "FIT taken, inverted" "state data" "state data, refused FIT ORed in" "pair count three or more, B tied low"} {
  puts $out "spare [$inst getName] [[$inst getMaster] getName] at [centre $inst]: $function"
}
foreach cut $cuts { puts $out "cut [string map {\\ ""} $cut]" }
puts $out "nets to route [llength $changed_names]: [join $changed_names { }]"
close $out
puts [read [open $report]]

# the checker's obstructions at the notch stay in the database and out of the DEF, as in release 1.4
write_db $build_dir/eco_plan.odb
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $build_dir/eco_plan.def
