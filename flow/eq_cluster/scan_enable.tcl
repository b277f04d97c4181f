# The slices take half the period to spread scan_en inside, so the top reaches their eight pins
# by a branch of its own from the port, apart from the tree of its own scan flops. Repair then
# buffers that branch for time alone.

set db [ord::get_db]
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set branch [odb::dbNet_create $block scan_en_slices]
set driver [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] scan_en_slices_buffer]
[$driver findITerm A] connect $port_net
[$driver findITerm Y] connect $branch

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_slice"} {
    set pin [$inst findITerm scan_en]
    $pin disconnect
    $pin connect $branch
  }
}

# the buffer beside the port, on the north edge
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$driver setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 4 * $row_height}]
$driver setPlacementStatus PLACED
estimate_parasitics -placement
