# eq_slice layout settings for the stock flow

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_DIR := $(FLOW_ROOT)/flow/eq_slice
COMMON_DIR := $(FLOW_ROOT)/flow/common

export DESIGN_NAME = eq_slice
export PLATFORM = asap7
export SDC_FILE = $(FLOW_ROOT)/constraints/eq_slice.func.sdc

# cells and corners
# RVT comes first, so flops, clock cells, ties and fill take it.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# Outline from the synthesis at NUM_CROSS = 6 (make outline): 14,664 cells of 2,123 um2, 195 um2
# more once the 2,675 flops are scan flops, and three SRAMs of 1,084 um2 fill 52% of a core
# 43.2 um wide when it is 153.4 um tall, rounded up to whole rows (51.3%). The width is the one
# that makes the cluster's die, eight slices with their channels and strips, 2.5 times as wide as
# tall; the margin of 1.08 um holds the ring and the pins.
export DIE_AREA = 0 0 45.36 155.52
export CORE_AREA = 1.08 1.08 44.28 154.44
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_DIR)/post_pdn.tcl

# placement; cells spread evenly over the free rows, at about the least density the placer
# accepts, which lowers the power density of the product array and so its static drop
export PLACE_DENSITY = 0.45

# four scan chains on clk, stitched once the cells have places
export SCAN_CHAINS = clk {0 1 2 3}
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/repair.tcl

# clock tree and routing, in files of their own so that a change there restarts no placement
include $(SLICE_DIR)/tree.mk $(SLICE_DIR)/route.mk
