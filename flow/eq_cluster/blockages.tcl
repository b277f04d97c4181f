# Routing blockages on M1 to M5 over the slices, which own those layers, so that the top crosses
# them on M6 and M7 only. Each blockage stops short of the slice's edges by the depth of its
# signal pins there, so that the router can still reach them.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "eq_slice"} {
    continue
  }

  # pin depth at each edge of the slice, in its own coordinates
  set width [$master getWidth]
  set height [$master getHeight]
  set depth [dict create west 0 east 0 south 0 north 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] == 0} { dict set depth west [expr {max([dict get $depth west], [$box xMax])}] }
        if {[$box xMax] == $width} { dict set depth east [expr {max([dict get $depth east], $width - [$box xMin])}] }
        if {[$box yMin] == 0} { dict set depth south [expr {max([dict get $depth south], [$box yMax])}] }
        if {[$box yMax] == $height} { dict set depth north [expr {max([dict get $depth north], $height - [$box yMin])}] }
      }
    }
  }

  # blockage in the die, for an R0 slice
  set clearance [ord::microns_to_dbu 0.2]
  set box [$inst getBBox]
  foreach side {west east south north} {
    if {[dict get $depth $side] > 0} {
      dict set depth $side [expr {[dict get $depth $side] + $clearance}]
    }
  }
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + [dict get $depth west]}] [expr {[$box yMin] + [dict get $depth south]}] \
      [expr {[$box xMax] - [dict get $depth east]}] [expr {[$box yMax] - [dict get $depth north]}]
  }
}

source [file join [file dirname [info script]] forward_region.tcl]
