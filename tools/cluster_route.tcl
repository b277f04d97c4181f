# laypnr settings and steps of eq_cluster ahead of global routing (PRE_GLOBAL_ROUTE_TCL)

# laypnr's repair_design buffers every net into or over a hardened block against crosstalk
# (RSZ-9972), some 1,900 nets here, which the sign-off timing does not ask for. The cures are
# turned off, and the database keeps the setting for the later steps.
set_signoff_parts -noise_cures 0

# estimates as extraction will find them, as ahead of the tree
set_extraction_rules_file $::env(RCX_RULES)

# The long runs of the north strip, the gradient lanes, the wires between the AXI slave and the
# update controller and those between the slave and the master port at the east edge, keep to M6
# and M7, which cross the slices (the specification's bus plan).
# set_net_routing hands the range on to the nets behind the buffers that later steps put in.
source [file join [file dirname [info script]] ../flow/eq_cluster/long_runs.tcl]
set long_runs [::long_runs::nets]
if {![llength $long_runs]} {
  error "cluster_route: no net of the long runs found"
}
set_net_routing -layers M6-M7 $long_runs
puts "long runs on M6 and M7: [llength $long_runs] nets ([dict get $::long_runs::counts lanes] of the\
 gradient lanes, [dict get $::long_runs::counts axi] between the AXI slave and the update controller,\
 [dict get $::long_runs::counts forward] between the slave and the master port)"

# The tree was balanced on placement estimates, and repair_clock_tree evens it out again on the
# global routes, ahead of hold repair. The flow sets the cells to leave out only after this hook,
# so they are set here too.
set_dont_use $::env(DONT_USE_CELLS)
global_route
estimate_parasitics -global_routing
repair_clock_tree

# Hold on the global routes with the hold cells, ahead of the flow's own repair, which then pads
# only what its design repair leaves with ordinary buffers. The overlap lane's paths are short of
# setup at SS and keep ordinary buffers.
estimate_parasitics -global_routing
source [file join [file dirname [info script]] ../flow/common/hold_cells.tcl]
repair_hold_with_hold_cells $::env(HOLD_SLACK_MARGIN) \
  [concat [get_pins {u_samples.west_word*/D}] [get_ports overlap_out*]]
detailed_placement
