# SRAM supply landings
#
# The grid generator lands each M5 strap on an SRAM's M4 supply pin with two cuts and an M4
# landing as tall as the pin, 0.096 um. That is an even multiple of M4's 24 nm width, which the
# DRC deck forbids (M4.W.3). The pin covers the landing inside the slice, but the top does not
# draw the SRAMs of a hardened slice, so there the landing stands alone and fails.
#
# We trim the landing to 0.094 um, 1 nm inside each edge of the pin, and keep its two cuts, its
# M5, its place and the via's name. No odd multiple fits: 0.072 um cannot hold two 24 nm cuts at
# the deck's 33 nm cut spacing, and 0.120 um would stand out of the pin and bend where it meets it
# (M4.AUX.3). So these landings leave the 24 nm grid that we otherwise keep, which the deck does
# not check.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set m4_width [$m4 getWidth]
set trim [expr {round(0.001 * $dbu)}]

# supply pins of the SRAMs on M4
source [file join [file dirname [info script]] sram_pins.tcl]
set pins [sram_supply_pins $block $m4]
if {![llength $pins]} {
  error "landings: no SRAM supply pin on M4"
}

proc landing_pin {pins x0 y0 x1 y1} {
  foreach pin $pins {
    lassign $pin name px0 py0 px1 py1
    if {$x0 >= $px0 && $x1 <= $px1 && $y0 == $py0 && $y1 == $py1} {
      return $pin
    }
  }
  return {}
}

# vias of the grid whose M4 is exactly a pin's height
set landings {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL" || ![$via hasParams]} {
        continue
      }
      set params [$via getViaParams]
      if {[$params getBottomLayer] ne $m4} {
        continue
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m4} {
          set x0 [expr {$x + [$box xMin]}]
          set y0 [expr {$y + [$box yMin]}]
          set x1 [expr {$x + [$box xMax]}]
          set y1 [expr {$y + [$box yMax]}]
        }
      }
      set pin [landing_pin $pins $x0 $y0 $x1 $y1]
      if {[llength $pin]} {
        lappend landings [list $swire $sbox $via $x $y [lindex $pin 0] [expr {$y1 - $y0}]]
      }
    }
  }
}
if {![llength $landings]} {
  error "landings: no grid via lands on an SRAM supply pin"
}

# Each via that lands on a pin is used there alone, so its M4 is trimmed in place.
set uses [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [set via [$sbox getBlockVia]] ne "NULL"} {
        dict incr uses [$via getName]
      }
    }
  }
}
set trimmed [dict create]
foreach landing $landings {
  lassign $landing swire sbox via x y sram height
  dict incr trimmed [$via getName]
}
dict for {name count} $trimmed {
  if {[dict get $uses $name] != $count} {
    error "landings: $name is used [dict get $uses $name] times, $count of them on SRAM pins"
  }
}
foreach via [$block getVias] {
  if {![dict exists $trimmed [$via getName]]} {
    continue
  }
  set params [$via getViaParams]
  set height [expr {[$params getNumCutRows] * [$params getYCutSize] \
    + ([$params getNumCutRows] - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
  if {$height % (2 * $m4_width) != 0} {
    error "landings: [$via getName] is $height units tall"
  }
  $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] - $trim}]
  $via setViaParams $params
}

# landings per SRAM
set count [dict create]
foreach landing $landings {
  dict incr count [lindex $landing 5]
}
foreach via [$block getVias] {
  if {![dict exists $trimmed [$via getName]]} {
    continue
  }
  set params [$via getViaParams]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m4} {
      puts [format "landings: %s, M4 %.3f x %.3f um, %d cuts, %d uses" [$via getName] \
        [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}] \
        [expr {[$params getNumCutRows] * [$params getNumCutCols]}] [dict get $trimmed [$via getName]]]
    }
  }
}
dict for {sram landings} $count {
  puts "landings: $sram $landings"
}
