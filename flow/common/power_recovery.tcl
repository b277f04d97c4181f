# Power recovery behind the clock tree and its timing repair
#
# Paths with more setup slack at SS than the worst one give it up for smaller cells and higher
# thresholds. The repair aims 10 to 15 ps beyond its margin on a placement, so a margin 15 ps under
# the worst slack leaves the worst slack where it was; at the worst slack itself it repairs setup
# instead. It runs in a session of its own, since in the session of the tree's repair it changed
# nothing. Logic and pin order stay as synthesis wrote them, so that the equivalence proofs need
# no rebuilt cones.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 3_place.sdc
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set margin [expr {max($::env(SETUP_SLACK_MARGIN), floor([worst_slack -max]) - 15)}]
puts "power recovery down to $margin ps of setup slack"
repair_timing -recover_power 100 -setup_margin $margin -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts "$corner after power recovery: setup [format %.1f [worst_slack -max -scene $corner]] ps,\
    hold [format %.1f [worst_slack -min -scene $corner]] ps"
}
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
