# laypnr checks of ECO 2 on the whole routed top (POST_ECO2_TCL)

set check_report $::env(REPORTS_DIR)/eco2_check_drc.rpt
detailed_route -check_only -output_drc $check_report
set check_violations [llength [lsearch -all [split [read [open $check_report]] "\n"] "violation type*"]]
set wiring_faults [check_wiring]
puts "eco2 checks: $check_violations routing violations in the whole design, $wiring_faults wiring faults"
if {$check_violations || $wiring_faults} {
  error "eco2 routing not clean: $check_violations violations, $wiring_faults wiring faults"
}
