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

# Outline from the first synthesis (make outline): 13,256 cells of 1,924 um2, 184 um2 more once
# the 2,522 flops are scan flops, and three SRAMs of 1,084 um2 fill 52% of a core 45.9 um wide
# when it is 133.9 um tall, rounded up to whole rows. The core's width keeps eight slices and
# their channels within the cluster's die; the margin of 1.08 um holds the ring and the pins.
export DIE_AREA = 0 0 48.06 136.08
export CORE_AREA = 1.08 1.08 46.98 135.00
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_DIR)/pins.tcl

# placement; cells spread evenly over the free rows, at about the least density the placer
# accepts, which lowers the power density of the product array and so its static drop
export PLACE_DENSITY = 0.45

# four scan chains on clk, stitched once the cells have places
export SCAN_CHAINS = clk {0 1 2 3}
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/repair.tcl
