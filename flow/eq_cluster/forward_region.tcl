# The master port's registers stand beside the east edge, by their pins: the forwarder's cells and
# the master port's reset synchronizer are held to the rows east of slice 7 and the north strip
# above its east half, from the lowest AXI pin of the east edge up. Repair and clock buffers stay
# free.

set block [ord::get_db_block]
set die [$block getDieArea]

set east_slice ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_slice" && ($east_slice eq "" ||
      [[$inst getBBox] xMax] > [[$east_slice getBBox] xMax])} {
    set east_slice $inst
  }
}
if {$east_slice eq ""} {
  error "forward region: no slice"
}

set lowest ""
foreach term [$block getBTerms] {
  if {[string match m_axi_* [$term getName]] || [$term getName] eq "axi_rst_out_n"} {
    set y [[$term getBBox] yMin]
    if {$lowest eq "" || $y < $lowest} {
      set lowest $y
    }
  }
}
if {$lowest eq ""} {
  error "forward region: no pin of the master port"
}

set slice_box [$east_slice getBBox]
set x0 [expr {([$slice_box xMin] + [$slice_box xMax]) / 2}]
set y0 [expr {$lowest - [ord::microns_to_dbu 4.32]}]
set region [odb::dbRegion_create $block forward_port]
odb::dbBox_create $region $x0 $y0 [$die xMax] [$die yMax]
set group [odb::dbGroup_create $region forward_port]

set members 0
foreach inst [$block getInsts] {
  if {[string match u_forward.* [$inst getName]] || [string match u_resets.u_master_sync.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "forward region: no cell of u_forward"
}
puts [format "forward region: %d cells in x %.3f to %.3f um, y %.3f to %.3f um" $members \
  [ord::dbu_to_microns $x0] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $y0] \
  [ord::dbu_to_microns [$die yMax]]]
