# eq_cluster top level, with the eight eq_slice partitions as hard macros

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
CLUSTER_FLOW = $(PROJECT_ROOT)/flow/eq_cluster
SLICE_ABSTRACT ?= $(PROJECT_ROOT)/build/eq_slice/abstract

export DESIGN_NAME = eq_cluster
export DESIGN_NICKNAME = eq_cluster
export PLATFORM = asap7

# design
# The slice is a macro, so its RTL and the SRAM wrapper stay out. The package comes first.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/eq_pkg.sv \
  $(filter-out $(addprefix $(PROJECT_ROOT)/rtl/,eq_pkg.sv eq_slice% eq_sram%), \
    $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/eq_cluster.func.sdc

# cells and corners
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
SLICE_SLOW_LIB ?= $(SLICE_ABSTRACT)/eq_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_ABSTRACT)/eq_slice_fast.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)
export ADDITIONAL_LEFS = $(SLICE_ABSTRACT)/eq_slice.lef
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB)

# The platform's list, less the scan flops and clock gates that the layout places; every flop
# but DFFHQN, which has a scan twin, and the asynchronous one of the reset synchronizers; and LVT
# flops and clock gates, so that the clock sees one threshold; and ICGx1, which the RTL's gates are
# sized up from. The platform assigns the list after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* \
  DHLx*_ASAP7* DLLx*_ASAP7* SDFL*_ASAP7* DFF*_L SDF*_L ICG*_L ICGx1_*

# floorplan (um): the row of slices and the strips around it. The strips are the specification's
# (Release 5.0: area recovery); the channels follow from the outline ratio.
export SOUTH_STRIP = 4.32
export NORTH_STRIP = 9.72
export OUTLINE_RATIO = 2.5
export CHANNEL_LIMIT = 12
export WEST_END = 8
export EAST_END = 5
export PRE_FLOORPLAN_TCL = $(CLUSTER_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(CLUSTER_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL = $(CLUSTER_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1.08
export POST_MACRO_PLACE_TCL = $(CLUSTER_FLOW)/scan.tcl

# power grid
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CLUSTER_FLOW)/blockages.tcl
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/layer_rc.tcl

# routing: the top's signals reach M7, and only M6 and M7 over the slices
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement: scan chains are stitched once the cells have places, and setup is repaired before
# the detailed placement
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/stitch.tcl
export PRE_RESIZE_TCL = $(CLUSTER_FLOW)/scan_enable.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/repair.tcl
export PLACE_DENSITY = 0.50
export SETUP_SLACK_MARGIN = 0

# Hold is padded to 8 ps, the margin that the final ECO keeps at the outputs for flat timing. With
# 5 ps the ECO's coarser delay cells left overlap_out short of setup at SS.
export HOLD_SLACK_MARGIN = 8

# the slice's final stage report, whose clock means weigh the slices in the flat mean
export SLICE_CLOCK_REPORT ?= $(PROJECT_ROOT)/build/eq_slice/final/report.txt

# clock tree, routing and finish
include $(CLUSTER_FLOW)/tree.mk $(CLUSTER_FLOW)/route.mk
