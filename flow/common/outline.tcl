# Outline of a block from its synthesized netlist

read_db $::env(RESULTS_DIR)/1_synth.odb
source [file join [file dirname [info script]] scan.tcl]

set utilization $::env(OUTLINE_UTILIZATION)
set core_width $::env(OUTLINE_CORE_WIDTH)
set margin $::env(OUTLINE_MARGIN)
set row_step 2.16

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  upvar dbu dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cells 0
set cell_area 0.0
set flops 0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr flops
    set scan_area [expr {$scan_area + [master_area [$db findMaster $twin]] - [master_area $master]}]
  }
}

# The cells, the area that the scan swap adds and the macros fill the given share of a core of
# fixed width, whose height is rounded up to whole rows of the grid.
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set core_height [expr {ceil($core_area / $core_width / $row_step) * $row_step}]
puts [format "cells %d, area %.1f um2; flops %d, scan swap %.1f um2; macros %.1f um2" \
  $cells $cell_area $flops $scan_area $macro_area]
puts [format "core %.2f x %.2f um at %.1f%% utilization" $core_width $core_height \
  [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "DIE_AREA = 0 0 %.2f %.2f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$core_width + $margin}] \
  [expr {$core_height + $margin}]]
