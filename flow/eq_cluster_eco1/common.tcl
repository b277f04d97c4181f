# Procedures of the ECO's steps

# Detailed placement of the movable cells alone, every other cell locked. Padding keeps them
# apart, so that their pins and the routes already there find room.
proc eco1_legalize {movable padding} {
  set block [ord::get_db_block]
  set keep [dict create]
  foreach inst $movable {
    dict set keep $inst 1
  }
  set status {}
  foreach inst [$block getInsts] {
    if {![dict exists $keep $inst]} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set names [lmap inst $movable { $inst getName }]
  set_placement_padding -instances [get_cells $names] -left $padding -right $padding
  detailed_placement
  set_placement_padding -instances [get_cells $names] -left 0 -right 0
  dict for {inst value} $status {
    $inst setPlacementStatus $value
  }
}

# Repair may change only new cells and the nets that they drive: every other cell, and every
# net driven by an old cell or a port, is dont_touch while protect is 1. An old net that feeds new
# cells does so through a buffer of the patch, so it needs no repair of its own.
proc eco1_protect {is_new protect} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![dict exists $is_new $inst]} {
      $inst setDoNotTouch $protect
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set old [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![dict exists $is_new [$iterm getInst]]} {
        set old 1
      }
    }
    if {$old || !$protect} {
      $net setDoNotTouch $protect
    }
  }
}
