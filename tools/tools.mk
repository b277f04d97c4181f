# Tool command lines of the implementation flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# Synthesis, by the script beside this file. It reads DESIGN_NAME, RTL_FILES, SDC_FILE,
# LIB_FILES, DONT_USE_CELLS, SYNTH_DIR and NUM_CORES from the environment.
SYNTHESIZE = $(GATESYN) $(TOOLS_DIR)/synth.tcl

# The stock layout flow, with laypnr in place of openroad
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(NUM_CORES)
