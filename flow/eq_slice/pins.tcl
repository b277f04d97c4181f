# eq_slice pins, placed once the supply grid stands so that they keep clear of its M5 straps

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [$tech findLayer M5]
set pin_size {0.024 0.24}

# Tracks that keep two pitches clear of every supply strap on the layer
set clearance [expr {2 * [$layer getPitch]}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        lappend straps [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
      }
    }
  }
}
set free_tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  set blocked 0
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free_tracks $x
  }
}

proc tracks_between {tracks low high} {
  lmap x $tracks { expr {$x >= $low && $x <= $high ? $x : [continue]} }
}

# Spread the ports evenly over the tracks, west to east
proc place_row {ports tracks y} {
  upvar dbu dbu pin_size pin_size
  set count [llength $ports]
  if {$count > [llength $tracks]} {
    error "[llength $tracks] free tracks for $count pins"
  }
  set step [expr {double([llength $tracks]) / $count}]
  for {set n 0} {$n < $count} {incr n} {
    set x [lindex $tracks [expr {int(($n + 0.5) * $step)}]]
    place_pin -pin_name [lindex $ports $n] -layer M5 -location [list [expr {double($x) / $dbu}] $y] \
      -pin_size $pin_size
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set south_y [expr {double([$die yMin]) / $dbu + [lindex $pin_size 1] / 2}]
set north_y [expr {double([$die yMax]) / $dbu - [lindex $pin_size 1] / 2}]
set core [$block getCoreArea]

# south edge: clock and reset at the centre, the window on both sides
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set south [tracks_between $free_tracks [$core xMin] [$core xMax]]
set middle [lsearch -sorted -integer -bisect $south $centre]
place_row clk [lrange $south $middle $middle] $south_y
place_row rst_n [lrange $south [expr {$middle + 4}] [expr {$middle + 4}]] $south_y
set window [bus window_in 72]
place_row [lrange $window 0 35] [lrange $south 0 [expr {$middle - 4}]] $south_y
place_row [lrange $window 36 end] [lrange $south [expr {$middle + 8}] end] $south_y

# north edge, east of the SRAM column
set column_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}
set north [tracks_between $free_tracks [expr {$column_east + 2 * $dbu}] [$core xMax]]
set north_ports [concat [bus scan_in 4] scan_en [bus ctl_in 18] [bus bcast_in 32] grad_valid \
  [bus grad_out 32] [bus slice_out 32] [bus scan_out 4]]
place_row $north_ports $north $north_y

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
