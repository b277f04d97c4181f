# Supply landings on the SRAMs' M4 pins, as the database holds them

read_db $::env(LANDINGS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m4 [[ord::get_db_tech] findLayer M4]

source [file join [file dirname [info script]] sram_pins.tcl]
set pins [sram_supply_pins $block $m4]

# Each via whose M4 lies inside a pin, by SRAM and by size
set landings [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set cuts 0
      set landing {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq $m4} {
          set landing [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        } elseif {[$layer getType] eq "CUT" && [$layer getName] eq "V4"} {
          incr cuts
        }
      }
      if {![llength $landing]} {
        continue
      }
      lassign $landing x0 y0 x1 y1
      foreach pin $pins {
        lassign $pin sram px0 py0 px1 py1
        if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} {
          set size [format "%.3f x %.3f um, %d cuts, pin %.3f um tall" [expr {double($x1 - $x0) / $dbu}] \
            [expr {double($y1 - $y0) / $dbu}] $cuts [expr {double($py1 - $py0) / $dbu}]]
          dict incr landings "$sram: [$via getName], $size"
          break
        }
      }
    }
  }
}

if {![dict size $landings]} {
  error "no via lands on an SRAM supply pin in $::env(LANDINGS_DB)"
}
puts "Landings on SRAM supply pins in $::env(LANDINGS_DB)"
dict for {kind count} $landings {
  puts "  $kind: $count"
}
