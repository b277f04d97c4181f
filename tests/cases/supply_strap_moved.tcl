# Test input of the floorplan rules: the M6 supply strap just above the slices' centre row moved
# 1 um north, once the DEF is read. Only the supply pair rule must fail.
set fault_block [ord::get_db_block]
foreach inst [$fault_block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_slice"} {
    set fault_centre [expr {[lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight] / 2.0}]
    break
  }
}
set fault_strap ""
foreach name {VDD VSS} {
  foreach swire [[$fault_block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$box getDY] \
          && [$box yMin] >= $fault_centre && ($fault_strap eq "" || [$box yMin] < [$fault_strap yMin])} {
        set fault_strap $box
      }
    }
  }
}
set fault_shift [$fault_block getDbUnitsPerMicron]
odb::dbSBox_create [$fault_strap getSWire] [$fault_strap getTechLayer] [$fault_strap xMin] \
  [expr {[$fault_strap yMin] + $fault_shift}] [$fault_strap xMax] [expr {[$fault_strap yMax] + $fault_shift}] \
  [$fault_strap getWireShapeType]
odb::dbSBox_destroy $fault_strap
