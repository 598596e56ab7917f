source flow/settings.tcl
read_db $build_dir/4_spares.odb
set block [ord::get_db_block]

# legalize, then every spare cell of a fenced cluster must lie in its fence
detailed_placement
set checked 0
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    set box [$inst getBBox]
    set inside 0
    foreach fence [$region getBoundaries] {
      if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
        set inside 1
      }
    }
    if {!$inside} { error "fence_place: [$inst getName] left its fence [$region getName]" }
    incr checked
  }
}
if {$checked == 0} { error "fence_place: no spare cell is in a fence" }
puts "fence_place: $checked spare cells legalized inside their fences"
