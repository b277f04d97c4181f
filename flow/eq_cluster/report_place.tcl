# Placed design: timing at each corner, utilization, and a DEF for the picture

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
file delete $report
foreach corner $::env(CORNERS) {
  set summary [format "%s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
  puts $summary
  set out [open $report a]
  puts $out "\n$summary"
  close $out
  report_checks -path_delay max -corner $corner -group_path_count 20 -format end -digits 1 >> $report
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} \
    -digits 1 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 >> $report
}

# utilization of the rows, which lie in the strips, channels and ends
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set summary [format "Top cells %.0f um2 in rows of %.0f um2: %.1f%% utilization" $cell_area $row_area \
  [expr {100 * $cell_area / $row_area}]]

set report $::env(REPORTS_DIR)/3_place_area.rpt
tee -file $report report_design_area
tee -append -file $report [list puts $summary]
tee -append -file $report -quiet report_cell_usage
tee -append -file $report check_placement

write_def $::env(RESULTS_DIR)/3_place.def
