# lanes beside their trace banks
# A lane's index sum ends on the address and select pins of its trace bank,
# across the corner from the time units that feed it. The cells of the sum,
# found from those pins back to the registers, are held to the rows north of
# their bank, so the long wire lies ahead of the lane's transfer registers,
# which have the whole cycle, and not inside the sum.
set block [ord::get_db_block]

proc lane_cone {iterm} {
  set found {}
  set seen {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} { continue }
      dict set seen [$inst getName] 1
      lappend found $inst
      if {[$inst findITerm CLK] ne "NULL"} { continue }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend pending $input }
      }
    }
  }
  return $found
}

# cones of each bank's address and select pins
set lane_banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach bank $lane_region_banks {
    if {[string match $bank.* [$inst getName]]} { lappend lane_banks $bank $inst }
  }
}
if {[llength $lane_banks] != 2 * [llength $lane_region_banks]} {
  error "lane_regions: found [expr {[llength $lane_banks] / 2}] of the banks $lane_region_banks"
}
set owners [dict create]
foreach {bank macro} $lane_banks {
  foreach iterm [$macro getITerms] {
    if {![regexp $lane_region_pins [[$iterm getMTerm] getName]]} { continue }
    foreach inst [lane_cone $iterm] {
      dict set owners [$inst getName] $bank 1
      dict set cells [$inst getName] $inst
    }
  }
}

# cells that reach more than one bank, such as the capture's write address,
# stay free, and so do cells that another region holds
set members [dict create]
dict for {name banks} $owners {
  if {[dict size $banks] != 1} { continue }
  set inst [dict get $cells $name]
  if {[$inst getRegion] ne "NULL" || [[$inst getMaster] getName] eq $tie_master} { continue }
  dict lappend members [lindex [dict keys $banks] 0] $inst
}

# rows from the bank's halo to the top of the lower arm
set arm_top [ord::microns_to_dbu [lindex $core_polygon 5]]
set halo [ord::microns_to_dbu $macro_halo]
foreach {bank macro} $lane_banks {
  if {![dict exists $members $bank]} { error "lane_regions: no cells reach only $bank" }
  set box [$macro getBBox]
  set region_box [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] $arm_top]
  lassign $region_box x0 y0 x1 y1
  if {$y1 - $y0 < [ord::microns_to_dbu $lane_region_least]} {
    error "lane_regions: the rows north of $bank are under $lane_region_least um high"
  }
  set area 0.0
  foreach inst [dict get $members $bank] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set room [expr {[ord::dbu_to_microns [expr {$x1 - $x0}]] * [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
  if {$area > $lane_region_share * $room} {
    error [format "lane_regions: %.0f um2 of cells for $bank, over %.0f%% of its rows" $area [expr {100 * $lane_region_share}]]
  }

  set region [odb::dbRegion_create $block lane_$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$region_box
  foreach inst [dict get $members $bank] { $region addInst $inst }
  puts [format "lane_regions: %d cells, %.0f um2, of %s's address and select cones in (%.2f %.2f) (%.2f %.2f)" \
    [llength [dict get $members $bank]] $area $bank {*}[lmap value $region_box {ord::dbu_to_microns $value}]]
}
