# eq_cluster routing and finish settings

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/tools/cluster_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/cluster_droute.tcl

# GDS: the slice's own layout is merged in. The kit has no layout of the SRAM inside it.
SLICE_GDS ?= $(PROJECT_ROOT)/build/eq_slice/final/eq_slice.gds
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS))
export GDS_ALLOW_EMPTY = fakeram7_128x64
