# Pins by data flow: samples under their slice, outputs above it, overlap and AXI on the sides

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Ports of a bus, lowest bit first, or the one port of that name
proc port_bits {name} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getName] eq $name} {
      return [list $name]
    }
    if {[scan [$term getName] "$name\[%d\]" index] == 1} {
      lappend bits [list $index [$term getName]]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Spreads pins evenly along one edge, from one position to another, on M5 at the south and north
# edges and on M4 at the west and east edges, each on the track at or below its place
proc spread_pins {names edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set vertical [expr {$edge in {bottom top}}]
  set layer [expr {$vertical ? "M5" : "M4"}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set depth 0.24
  set size [expr {$vertical ? [list 0.024 $depth] : [list $depth 0.024]}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set position $from
  foreach name $names {
    set at [lsearch -integer -sorted -bisect $tracks [ord::microns_to_dbu $position]]
    set track [ord::dbu_to_microns [lindex $tracks [expr {max($at, 0)}]]]
    switch $edge {
      bottom { set location [list $track [expr {$depth / 2}]] }
      top { set location [list $track [expr {[ord::dbu_to_microns [$die yMax]] - $depth / 2}]] }
      left { set location [list [expr {$depth / 2}] $track] }
      right { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $depth / 2}] $track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

# slices from west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_slice"} {
    lappend slices [list [ord::dbu_to_microns [[$inst getBBox] xMin]] \
      [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set slices [lsort -real -index 0 $slices]

# south edge: time step k of the samples under slice k, clock and reset at the centre
set samples [port_bits sample_in]
foreach slice $slices step {0 1 2 3 4 5 6 7} {
  lassign $slice west east
  spread_pins [lrange $samples [expr {24 * $step}] [expr {24 * $step + 23}]] bottom \
    [expr {$west + 1.0}] [expr {$east - 1.0}]
}
set centre [expr {$die_width / 2}]
spread_pins {axi_clk clk rst_n} bottom [expr {$centre - 1.5}] [expr {$centre + 0.5}]

# north edge: time step k of the outputs above slice k
set outputs [port_bits eq_out]
foreach slice $slices step {0 1 2 3 4 5 6 7} {
  lassign $slice west east
  spread_pins [lrange $outputs [expr {32 * $step}] [expr {32 * $step + 31}]] top \
    [expr {$west + 1.0}] [expr {$east - 1.0}]
}

# north edge: test access. Chains 0 to 3 enter at the west end and leave at the east end, and
# chain 4 stays in the AXI domain at the west.
set row_west [lindex $slices 0 0]
set row_east [lindex $slices end 1]
spread_pins [concat [port_bits scan_in] [lindex [port_bits scan_out] 4]] top 1.5 [expr {$row_west - 1.5}]
spread_pins [lrange [port_bits scan_out] 0 3] top [expr {$row_east + 1.0}] [expr {$die_width - 1.5}]
spread_pins scan_en top $centre $centre

# west edge, lower part: overlap from the previous cluster, beside the south strip
set overlap_in [port_bits overlap_in]
spread_pins $overlap_in left 2.0 [expr {2.0 + 0.432 * ([llength $overlap_in] - 1)}]

# west edge, upper part: AXI reset and slave, beside the north strip. The east edge takes the reset
# out and the master port in the same order, so that each pin meets its partner in a lane.
set slave {axi_rst_n}
set master {axi_rst_out_n}
foreach name {
  awvalid awready awaddr wvalid wready wdata wstrb bvalid bready bresp arvalid arready araddr
  rvalid rready rdata rresp
} {
  lappend slave {*}[port_bits s_axi_$name]
  lappend master {*}[port_bits m_axi_$name]
}
set top [expr {$die_height - 2.0}]
spread_pins $slave left $top [expr {$top - 0.432 * ([llength $slave] - 1)}]
spread_pins $master right $top [expr {$top - 0.432 * ([llength $master] - 1)}]

# east edge, lower part: overlap to the next cluster
set overlap_out [port_bits overlap_out]
spread_pins $overlap_out right 2.0 [expr {2.0 + 0.432 * ([llength $overlap_out] - 1)}]

# every port has its place
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$term getName] has no place"
  }
}
