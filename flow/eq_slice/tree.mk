# eq_slice clock tree settings

# RVT clock buffers, on the threshold of the flops
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R

# The SRAMs join the register tree once it is built, and timing is repaired against the constraints
# read again, because the port budgets count from the tree's mean arrival. The flow unsets SDC_FILE
# by then, so the hook reads LAYOUT_SDC.
export LAYOUT_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(COMMON_DIR)/tree_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/tree_repair.tcl

# repair margins (ps)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
