# units held to a box
# Each entry names the registers of a unit by pattern and the box that must
# hold them. The unit's logic follows its registers in global placement.
set block [ord::get_db_block]
foreach entry $unit_regions {
  lassign $entry pattern x0 y0 x1 y1
  set region [odb::dbRegion_create $block "unit_[regsub -all {[^A-Za-z0-9]+} $pattern _]"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getRegion] ne "NULL" || ![string match $pattern [$inst getName]]} { continue }
    $region addInst $inst
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  if {$count == 0} { error "unit_regions: no cell matches $pattern" }
  puts [format "unit_regions: %d cells of %s, %.0f um2, in (%.2f %.2f) (%.2f %.2f)" $count $pattern $area $x0 $y0 $x1 $y1]
}
