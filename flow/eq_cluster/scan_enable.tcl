# The slices take most of the period to spread scan_en inside, and the top and slice budgets leave
# no time for the wire between them. The eight slice pins therefore get a branch of their own from
# the port, apart from the tree of the top's own scan flops: a root buffer at the port, and one
# buffer in the north strip for each pair of slices. With one buffer for each half of the row the
# longer loads missed the slice pins by 12 ps. The branch is dont_touch, so that repair leaves it
# as built.

set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster BUFx16f_ASAP7_75t_R]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# slices by their scan_en pins, west to east
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_slice"} {
    set pin [$inst findITerm scan_en]
    lappend pins [list $pin [[$pin getBBox] xMin] [[$pin getBBox] yMin]]
  }
}
set pins [lsort -integer -index 1 $pins]

proc scan_enable_buffer {name input location} {
  upvar db db block block master master
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# root beside the port, on the north edge
set port_net [[$block findBTerm scan_en] getNet]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set strip_y [expr {[$pin_box yMin] - 4 * $row_height}]
set root [scan_enable_buffer scan_en_slices $port_net [list [$pin_box xMin] $strip_y]]
set root_net [[$root findITerm Y] getNet]

# one buffer over the middle of each pair of slices
set buffers [list $root]
foreach pair {0 1 2 3} {
  set part [lrange $pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  set x [expr {([lindex $part 0 1] + [lindex $part end 1]) / 2}]
  set buffer [scan_enable_buffer scan_en_pair_$pair $root_net [list $x $strip_y]]
  lappend buffers $buffer
  set net [[$buffer findITerm Y] getNet]
  foreach entry $part {
    set pin [lindex $entry 0]
    $pin disconnect
    $pin connect $net
  }
}

foreach buffer $buffers {
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
}
estimate_parasitics -placement
