source flow/settings.tcl
read_db $build_dir/9_route.odb
set block [ord::get_db_block]

# a planted miss: the strongest buffer on the longest net made a buf_1
set longest 0
set victim ""
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__buf_(8|12|16)$} [[$inst getMaster] getName]]} { continue }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$output eq "" || $output eq "NULL"} { continue }
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$length > $longest} {
    set longest $length
    set victim $inst
  }
}
if {$victim eq ""} { error "eco_plant: no buffer to downsize" }
set master [[$victim getMaster] getName]
$victim swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
puts "eco_plant: [$victim getName] $master made sky130_fd_sc_hd__buf_1, on a net of [ord::dbu_to_microns $longest] um"
write_db $build_dir/9_route.odb
