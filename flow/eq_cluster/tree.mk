# eq_cluster clock tree settings

# The tree builder takes the slices' insertion delay from their timing views into its balance.
# Repair waits until the constraints are read again behind the tree.
export LAYOUT_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_ROOT)/tools/cluster_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CLUSTER_FLOW)/cts_repair.tcl
