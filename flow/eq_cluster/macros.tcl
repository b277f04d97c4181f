# Slices in one row by time step, slice 0 at the west, all R0

set block [ord::get_db_block]
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eq_slice"} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> step]} {
    error "macros: no time step in the name of [$inst getName]"
  }
  dict set slices $step $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  error "macros: expected slices 0 to 7, found [lsort -integer [dict keys $slices]]"
}

dict for {step inst} $slices {
  set x [expr {$::floorplan::row_x + $step * $::floorplan::slice_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $::floorplan::row_y] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Top cells stay out of the slice outlines. The rows are cut there anyway, and the blockage
# makes that explicit.
dict for {step inst} $slices {
  set box [$inst getBBox]
  create_blockage -region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
