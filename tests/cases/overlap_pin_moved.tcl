# Test input of the floorplan rules: the pin of overlap_out[5] moved 0.5 um north along the east
# edge, once the DEF is read. Only the pin place rule must fail.
set fault_block [ord::get_db_block]
set fault_pin [lindex [[$fault_block findBTerm {overlap_out[5]}] getBPins] 0]
set fault_shift [expr {[$fault_block getDbUnitsPerMicron] / 2}]
foreach box [$fault_pin getBoxes] {
  odb::dbBox_create $fault_pin [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $fault_shift}] [$box xMax] \
    [expr {[$box yMax] + $fault_shift}]
  odb::dbBox_destroy $box
}
