# Cell counts by threshold, outline, core, macros and slice row of one layout, for the targets

set out [open $::env(TARGETS_REPORT) w]
proc record {key args} {
  upvar #0 out out
  puts $out [join [concat $key $args] " "]
  flush $out
}

set layout $::env(TARGETS_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(TARGETS_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
proc um {value} {
  ord::dbu_to_microns $value
}
proc area {width height} {
  expr {[um $width] * [um $height]}
}
record design [$block getName]

# cells by threshold; taps, fill and decaps are no logic
set counts [dict create cells 0 SL 0 L 0 R 0 other 0 macros 0]
set cell_area 0.0
set macro_area 0.0
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [area [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $size}]
    if {$name eq $::env(TARGETS_SLICE)} {
      lappend slices $inst
    }
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match "ENDCAP*" [$master getType]] \
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $size}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
}
record cells [dict get $counts cells]
record threshold SLVT [dict get $counts SL] LVT [dict get $counts L] RVT [dict get $counts R] other [dict get $counts other]
record macros [dict get $counts macros]

# outline and core
set die [$block getDieArea]
set core [$block getCoreArea]
record die [format "%.3f %.3f" [um [$die dx]] [um [$die dy]]]
record core [format "%.3f %.3f" [um [$core dx]] [um [$core dy]]]
record area [format "cells %.2f macros %.2f core %.2f" $cell_area $macro_area [area [$core dx] [$core dy]]]

# slices by their position from the west
set row {}
foreach inst $slices {
  set box [$inst getBBox]
  lappend row [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [$inst getName]]
}
foreach entry [lsort -real -index 0 $row] {
  lassign $entry x0 y0 x1 y1 orient name
  record slice [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1] $orient $name
}

record complete
close $out
