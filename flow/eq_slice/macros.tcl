# eq_slice SRAM column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# The M4 tracks lie every 0.048 um from the die's origin, as do the SRAM's pins from its own.
set track 0.048
set gap 2.16

set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] $inst
  }
}

# The coefficient SRAM goes lowest, nearest the tap registers that it refreshes.
set order [lsort -dictionary [dict keys $srams]]
set coefficients [lsearch -all -inline $order *coefficient*]
set order [concat [lsearch -all -inline -not $order *coefficient*] $coefficients]

# Down the west edge from the core's north-west corner, mirrored so that the pins, all on the cell's
# west edge on M4, face east to the update engine
set top $core_top
foreach name $order {
  set inst [dict get $srams $name]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {floor(($top - $height) / $track + 1e-6) * $track}]
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  set top [expr {$y - $gap}]
}
