# eq_cluster clock tree settings

# The tree builder takes the slices' insertion delay from their timing views into its balance.
# Repair waits until the constraints are read again behind the tree.
export LAYOUT_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_ROOT)/tools/cluster_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CLUSTER_FLOW)/cts_repair.tcl

# One buffer stage at each slice's clock pin. The tree stage's own choice, on placement estimates,
# was none here (overlap inputs' need 11.0 ps without a stage, more with one), and the routed top
# then clocked its own flops 17.4 ps (SS) and 7.0 ps (FF) after the flat mean, beyond what the final
# ECO could take from overlap_in's window (runs, release 5.0's trial).
export SLICE_CLOCK_STAGES = 1
