# Setup repair after the design repair of placement, ahead of detailed placement

# Hold is left to the clock tree step, since ideal clocks show no real hold.
estimate_parasitics -placement
repair_timing_helper -setup
estimate_parasitics -placement
report_worst_slack -max
report_tns
