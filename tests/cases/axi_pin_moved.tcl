# Test input of the floorplan rules: the pin of m_axi_wdata[7] moved 0.432 um north along the east
# edge, one step of the AXI pins, once the DEF is read. Only the pin place rule must fail.
set fault_block [ord::get_db_block]
set fault_pin [lindex [[$fault_block findBTerm {m_axi_wdata[7]}] getBPins] 0]
set fault_shift [expr {round(0.432 * [$fault_block getDbUnitsPerMicron])}]
foreach box [$fault_pin getBoxes] {
  odb::dbBox_create $fault_pin [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $fault_shift}] [$box xMax] \
    [expr {[$box yMax] + $fault_shift}]
  odb::dbBox_destroy $box
}
