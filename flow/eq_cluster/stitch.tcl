# Scan chains by location, after the first global placement. Chains 0 to 3 run through the eight
# slices from west to east. The top's clk flops are cut into four strips of equal count, west to
# east, and strip c joins chain c between slices 2c+1 and 2c+2, where it lies (strip 3 after
# slice 7). Chain 4 holds the axi_clk flops alone.

source [file join $::env(PROJECT_ROOT) flow common scan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# slices from west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_slice"} {
    lappend slices [list $inst [[$inst getBBox] xMin]]
  }
}
set slices [lmap entry [lsort -integer -index 1 $slices] { lindex $entry 0 }]

# scan flops by clock
set flops [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set root [scan_clock_root $inst]
  if {![dict exists $flops $root]} {
    error "stitch: scan flop [$inst getName] on no listed clock"
  }
  dict lappend flops $root $inst
}

# Puts flops into the chain ahead of one load pin, an instance pin or, with a buffer, the chain's
# scan output port
proc splice_chain {flops load port chain} {
  set block [ord::get_db_block]
  set previous [$load getNet]
  $load disconnect
  if {$port} {
    # The port's old net stays inside the chain, under a name that is no port's.
    $previous rename "scan_slices\[$chain\]"
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {$port} {
    set net [odb::dbNet_create $block "scan_out_chain\[$chain\]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    lassign [scan_center [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  $load connect $previous
}

# chains 0 to 3
set by_x [lsort -integer -index 1 [lmap inst [dict get $flops clk] { list $inst {*}[scan_center $inst] }]]
set total [llength $by_x]
for {set chain 0} {$chain < 4} {incr chain} {
  set first [expr {$chain * $total / 4}]
  set last [expr {($chain + 1) * $total / 4 - 1}]
  set strip [scan_order_strip [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]]
  set next [expr {2 * $chain + 2}]
  if {$next < 8} {
    splice_chain $strip [[lindex $slices $next] findITerm "scan_in\[$chain\]"] 0 $chain
  } else {
    splice_chain $strip [$block findBTerm "scan_out\[$chain\]"] 1 $chain
  }
  puts "Scan chain $chain: [llength $strip] top flops ahead of [expr {$next < 8 ? "slice $next" : "scan_out"}]"
}

# chain 4
scan_connect_chain [scan_order_strip [dict get $flops axi_clk]] 4 scan_in scan_out BUFx2_ASAP7_75t_R

estimate_parasitics -placement
