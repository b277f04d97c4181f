# Tool command lines of the implementation flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis of a block, by the script beside this file. It reads DESIGN_NAME, RTL_FILES, SDC_FILE,
# LIB_FILES, DONT_USE_CELLS, SYNTH_DIR and NUM_CORES from the environment.
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTHESIZE = $(GATESYN) $(SYNTH_SCRIPT)

# The stock layout flow, with laypnr in place of openroad
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(NUM_CORES)

# Versions for the stages' stamps, so that another build of a tool redoes the stages it runs
SYNTH_VERSION = $(shell $(GATESYN) --version)
LAYOUT_VERSION = $(shell $(LAYPNR) --version)

# Synthesis of the top with the slices as macros. The stock flow's synthesis target runs the
# script, so that it reads the flow's variables and writes the flow's 1_2_yosys.v.
TOP_SYNTH_SCRIPT := $(TOOLS_DIR)/cluster_synth.tcl
SYNTHESIZE_IN_FLOW = $(LAYOUT_FLOW) $(FLOW_ARGS) run-yosys YOSYS_EXE=$(shell command -v $(GATESYN)) \
  RUN_YOSYS_ARGS=$(TOP_SYNTH_SCRIPT)

# Tools that CI needs

REQUIRED_TOOLS := $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) signoff openroad verilator yosys

.PHONY: check-tools
check-tools:
	@missing=0; \
	for tool in $(REQUIRED_TOOLS); do \
	  if path=$$(command -v $$tool); then echo "$$tool: $$path"; \
	  else echo "check-tools: $$tool is not on PATH" >&2; missing=1; fi; \
	done; \
	if [ ! -d "$(FLOW_HOME)/platforms/asap7" ]; then \
	  echo "check-tools: FLOW_HOME ($(FLOW_HOME)) holds no asap7 platform" >&2; missing=1; \
	fi; \
	exit $$missing
