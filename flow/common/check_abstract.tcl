# Pin access of a block's LEF: every pin shape keeps its layer's spacing clear of the block's
# obstructions, and opens to the die edge or to a free layer above

read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)

set design $::env(DESIGN_NAME)
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findMaster $design]] ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "FAIL setup: $::env(CHECK_LEF) holds no macro $design"
  exit 1
}

# Distance between two rectangles, corner to corner where they are apart in both directions
proc distance {a b} {
  set dx [expr {max(0, max([lindex $a 0] - [lindex $b 2], [lindex $b 0] - [lindex $a 2]))}]
  set dy [expr {max(0, max([lindex $a 1] - [lindex $b 3], [lindex $b 1] - [lindex $a 3]))}]
  expr {hypot($dx, $dy)}
}

proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] \
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

set width [$master getWidth]
set height [$master getHeight]
set blocked [dict create]
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set pins 0
set buried {}
foreach mterm [$master getMTerms] {
  incr pins
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      set window [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
        [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
      set name [$layer getName]
      set faults {}
      set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach rect [expr {[dict exists $blocked $name] ? [dict get $blocked $name] : {}}] {
        if {[distance $rect $pin_box] < $space} {
          lappend faults "obstruction on $name within [expr {double($space) / 1000}] um"
          break
        }
      }

      # reached along the layer from outside, or from the layer above
      set at_edge [expr {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height}]
      set above [$layer getUpperLayer]
      if {$above ne "NULL" && [$above getType] eq "CUT"} {
        set above [$above getUpperLayer]
      }
      set open_above [expr {$above ne "NULL"}]
      if {$open_above && [dict exists $blocked [$above getName]]} {
        foreach rect [dict get $blocked [$above getName]] {
          if {[overlap $rect $window]} {
            set open_above 0
          }
        }
      }
      if {!$at_edge && !$open_above} {
        lappend faults "neither at the die edge nor open from above"
      }
      if {[llength $faults]} {
        lappend buried "[$mterm getName]: [join $faults {, }]"
      }
    }
  }
}

if {[llength $buried]} {
  puts "FAIL pin access: [llength $buried] of the pin shapes of $design are buried"
  foreach fault [lrange $buried 0 19] {
    puts "     $fault"
  }
  exit 1
}
puts "PASS pin access: all $pins pins of $design open to the top"
