# eq_cluster through placement: gatesyn for synthesis, laypnr for the ORFS stages, openroad for
# the picture. Each target redoes its stages; run them in the order below.

CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CLUSTER_WORK ?= $(CLUSTER_ROOT)/build/eq_cluster
CLUSTER_THREADS ?= 4
CLUSTER_RESULTS = $(CLUSTER_WORK)/results/asap7/eq_cluster/base
CLUSTER_REPORTS = $(CLUSTER_WORK)/reports/asap7/eq_cluster/base
CLUSTER_LOGS = $(CLUSTER_WORK)/logs/asap7/eq_cluster/base
CLUSTER_NETLIST = $(CLUSTER_WORK)/synth/eq_cluster.v

CLUSTER_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CLUSTER_ROOT)/flow/eq_cluster/config.mk \
  WORK_HOME=$(CLUSTER_WORK) NUM_CORES=$(CLUSTER_THREADS) \
  OPENROAD_EXE=$(shell command -v laypnr)

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-place-report cluster-picture cluster-clean

# gatesyn writes the flow's 1_2_yosys.v and 1_2_yosys.sdc, in the flow's environment, so that
# the flow's own synthesis never runs. The netlist is also kept where sign-off reads it.
cluster-synth:
	mkdir -p $(CLUSTER_RESULTS) $(CLUSTER_REPORTS) $(CLUSTER_LOGS) $(dir $(CLUSTER_NETLIST))
	$(CLUSTER_ORFS) run-yosys YOSYS_EXE=$(shell command -v gatesyn) \
	  RUN_YOSYS_ARGS=$(CLUSTER_ROOT)/tools/cluster_synth.tcl >$(CLUSTER_LOGS)/1_gatesyn.log 2>&1 \
	  || (tail -n 40 $(CLUSTER_LOGS)/1_gatesyn.log; exit 1)
	tail -n 20 $(CLUSTER_LOGS)/1_gatesyn.log
	cp $(CLUSTER_RESULTS)/1_2_yosys.v $(CLUSTER_NETLIST)

cluster-floorplan:
	$(CLUSTER_ORFS) do-1_synth do-floorplan

cluster-place:
	$(CLUSTER_ORFS) do-place

# placed timing at both corners, utilization, and a DEF for the picture
cluster-place-report:
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/eq_cluster/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_9_report_place

cluster-picture:
	QT_QPA_PLATFORM=offscreen $(CLUSTER_ORFS) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(CLUSTER_ROOT)/flow/eq_cluster/picture.tcl RUN_LOG_NAME_STEM=3_9_picture

cluster-clean:
	rm -rf $(CLUSTER_WORK)/results $(CLUSTER_WORK)/reports $(CLUSTER_WORK)/logs $(CLUSTER_WORK)/objects
