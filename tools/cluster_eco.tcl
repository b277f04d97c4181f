# laypnr checks of the eq_cluster ECO on the whole routed design (POST_ECO_TCL)

# routing rules and opens on the whole design, once the ECO routes are in
set check_report $::env(REPORTS_DIR)/6_eco_check_drc.rpt
detailed_route -check_only -output_drc $check_report
set check_violations [llength [lsearch -all [split [read [open $check_report]] "\n"] "violation type*"]]
set wiring_faults [check_wiring]
puts "ECO checks: $check_violations routing violations in the whole design, $wiring_faults wiring faults"
if {$check_violations || $wiring_faults} {
  error "ECO routing not clean: $check_violations violations, $wiring_faults wiring faults"
}
