# LEF of the block, written in the session of the typical view. Every layer in use is blocked over
# the die, but for a window around each pin, so that the top can reach the pin along its layer from
# the edge or from above.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set windows [dict create]
set owners {}
set bin [expr {2 * $dbu}]
set bins [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      set window [list [expr {max([$box xMin] - $space, [$die xMin])}] \
        [expr {max([$box yMin] - $space, [$die yMin])}] [expr {min([$box xMax] + $space, [$die xMax])}] \
        [expr {min([$box yMax] + $space, [$die yMax])}]]
      dict lappend windows [$layer getName] $window
      set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set owner [list [$layer getName] $window [$bterm getNet] $pin_box $space]
      for {set x [expr {[lindex $window 0] / $bin}]} {$x <= [lindex $window 2] / $bin} {incr x} {
        dict lappend bins $x $owner
      }
      lappend owners $owner
    }
  }
}

# Distance between two rectangles, corner to corner where they are apart in both directions
proc abstract_distance {a b} {
  set dx [expr {max(0, max([lindex $a 0] - [lindex $b 2], [lindex $b 0] - [lindex $a 2]))}]
  set dy [expr {max(0, max([lindex $a 1] - [lindex $b 3], [lindex $b 1] - [lindex $a 3]))}]
  expr {hypot($dx, $dy)}
}

proc abstract_overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] \
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Metal of another net inside a window must keep its spacing from the pin itself, which a clean
# block does; it then stays in the LEF as an obstruction, so that the top keeps clear of it. Vias
# count with the enclosure of each of their metal layers.
set exposed {}
set kept [dict create]
foreach net [$block getNets] {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        # each metal layer of a via with its own enclosure, placed where the via's outline lies
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set boxes [$via getBoxes]
        set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
        set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
        set dx [expr {[$shape xMin] - $left}]
        set dy [expr {[$shape yMin] - $bottom}]
        foreach box $boxes {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend shapes [$layer getName] [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
              [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
          }
        }
      } else {
        lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach name [lsort -unique $layers] {
        lappend shapes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach {name rect} $shapes {
    if {![dict exists $windows $name]} {
      continue
    }
    for {set x [expr {[lindex $rect 0] / $bin}]} {$x <= [lindex $rect 2] / $bin} {incr x} {
      if {![dict exists $bins $x]} {
        continue
      }
      foreach owner [dict get $bins $x] {
        lassign $owner layer window pin_net pin_box space
        if {$layer eq $name && $pin_net ne $net && [abstract_overlap $rect $window]} {
          if {[abstract_distance $rect $pin_box] < $space} {
            lappend exposed "[$net getName] on $layer at [lmap value $rect { expr {double($value) / $dbu} }]"
          } else {
            dict lappend kept $layer $rect
          }
        }
      }
    }
  }
}
if {[llength $exposed]} {
  error "pin windows hold metal of other nets: [lrange [lsort -unique $exposed] 0 9]"
}

# Area less the windows, as rectangles: the die is cut into slabs at every window edge along x,
# each slab keeps the stretches in y that no window covers, and equal neighbours are merged.
proc abstract_subtract {area windows} {
  lassign $area x0 y0 x1 y1
  set cuts [list $x0 $x1]
  foreach window $windows {
    lappend cuts [expr {max($x0, min($x1, [lindex $window 0]))}] [expr {max($x0, min($x1, [lindex $window 2]))}]
  }
  set cuts [lsort -integer -unique $cuts]
  set slabs {}
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set covered {}
    foreach window $windows {
      if {[lindex $window 0] < $right && [lindex $window 2] > $left} {
        lappend covered [list [lindex $window 1] [lindex $window 3]]
      }
    }
    set spans {}
    set bottom $y0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span low high
      if {$low > $bottom} {
        lappend spans [list $bottom [expr {min($low, $y1)}]]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend spans [list $bottom $y1]
    }
    if {[llength $slabs] && [lindex $slabs end 2] eq $spans && [lindex $slabs end 1] == $left} {
      lset slabs end 1 $right
    } else {
      lappend slabs [list $left $right $spans]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab left right spans
    foreach span $spans {
      lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $rects
}

set lef $dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef
set source [open $lef]
set text [split [read $source] "\n"]
close $source
set out {}
set in_obs 0
set layer ""
foreach line $text {
  set words [string map {";" ""} [string trim $line]]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
    lappend out $line
    if {[dict exists $kept $layer]} {
      foreach rect [lsort -unique [dict get $kept $layer]] {
        lappend out [format "     RECT  %s ;" [join [lmap value $rect { expr {double($value) / $dbu} }] " "]]
      }
    }
    continue
  } elseif {$in_obs && [lindex $words 0] eq "RECT" && [dict exists $windows $layer]} {
    set area [lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]
    foreach rect [abstract_subtract $area [dict get $windows $layer]] {
      lappend out [format "     RECT  %s ;" [join [lmap value $rect { expr {double($value) / $dbu} }] " "]]
    }
    continue
  }
  lappend out $line
}
set copy [open $lef w]
puts -nonewline $copy [join $out "\n"]
close $copy
set kept_count 0
dict for {layer rects} $kept {
  incr kept_count [llength [lsort -unique $rects]]
}
puts "LEF: [dict size $windows] pin layers with windows for [llength $owners] pin shapes, $kept_count shapes of other nets kept as obstructions"
