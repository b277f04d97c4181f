# eq_slice clock tree settings

# The registers fill the free rows at about 49 per 100 um2, and a leaf of BUFx12f (RVT, the flops'
# threshold) drives about 43 of them within 24 um (half-perimeter), where the stock tree drove 26
# within 18 um. With an aim of 54 ps it holds the clock pins under 60 ps at SS (the stock tree
# gave 44 ps), with fewer leaves and fewer levels above them. Smaller leaf cells needed more of
# them for the same load and saved nothing, and higher aims left leaves of BUFx6f and gates of
# ICGx1 over the limit (runs, power recovery).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -sink_clustering_buffer $(CTS_BUF_LIST) -max_slew 54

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
