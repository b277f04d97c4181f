# Luganville-EQ implementation flow, one level at a time (make TARGET DESIGN=eq_slice)

DESIGN ?= eq_slice
NUM_CORES ?= 6

ROOT := $(CURDIR)
TOOLS_DIR := $(ROOT)/tools
COMMON_DIR := $(ROOT)/flow/common
DESIGN_DIR := $(ROOT)/flow/$(DESIGN)
BUILD ?= $(ROOT)/build/$(DESIGN)

include $(TOOLS_DIR)/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Designs

RTL_eq_slice := rtl/eq_pkg.sv rtl/eq_clock_gate.sv rtl/eq_sram_128x64.sv \
  $(sort $(wildcard rtl/eq_slice*.sv))

RTL_FILES = $(RTL_$(DESIGN))
SDC_FUNC := $(ROOT)/constraints/$(DESIGN).func.sdc
SDC_SHIFT := $(ROOT)/constraints/$(DESIGN).shift.sdc

# Kit

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT)/lib/NLDM
SRAM_LIB := $(KIT_LIBS)/fakeram7_128x64.lib

# Synthesis reads the slow corner: flops and clock gates of RVT alone, logic of every threshold,
# and the SRAM last, since the first library sets the units.
SYNTH_LIBS := $(KIT_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
    $(wildcard $(KIT_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(SRAM_LIB)

# Cells barred everywhere: the platform's own list, the one flop without a scan twin, and falling-edge
# flops. Synthesis also leaves scan flops and clock gates to the layout, and the layout keeps flops
# and clock gates on RVT.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF* ICG*
LAYOUT_DONT_USE := $(DONT_USE_CELLS) SDFL* DFF*_L DFF*_SL SDF*_L SDF*_SL ICG*_L ICG*_SL

# Synthesis

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FUNC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(SDC_FUNC) \
	LIB_FILES="$(SYNTH_LIBS)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_DIR=$(SYNTH_DIR) \
	NUM_CORES=$(NUM_CORES) $(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Layout, by the stock flow with the design's hooks

RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
FLOW_ARGS = DESIGN_CONFIG=$(DESIGN_DIR)/config.mk WORK_HOME=$(BUILD) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)'
FLOORPLAN_HOOKS := $(wildcard $(DESIGN_DIR)/*) $(COMMON_DIR)/scan.tcl
PLACE_HOOKS := $(COMMON_DIR)/scan.tcl $(COMMON_DIR)/stitch.tcl $(COMMON_DIR)/repair.tcl

.PHONY: outline floorplan place check-place abstract

# Outline at the starting utilization, from the synthesized netlist, for the design's config.mk
OUTLINE_ARGS_eq_slice := OUTLINE_UTILIZATION=0.52 OUTLINE_CORE_WIDTH=45.9 OUTLINE_MARGIN=1.08

outline: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) $(FLOW_ARGS) do-1_synth
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/outline.tcl RUN_LOG_NAME_STEM=outline \
	  $(OUTLINE_ARGS_$(DESIGN))

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(SDC_FUNC) $(FLOORPLAN_HOOKS)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) $(FLOW_ARGS) do-1_synth do-floorplan

place: $(BUILD)/place/report.txt

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(LAYOUT_FLOW) $(FLOW_ARGS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(PLACE_HOOKS)
	$(LAYOUT_FLOW) $(FLOW_ARGS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CI checks of the global placement, one session for each mode

check-place: $(RESULTS)/3_3_place_gp.odb
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/check.tcl RUN_LOG_NAME_STEM=check_func \
	  CHECK_DB=$< CHECK_MODE=func CHECK_SDC=$(SDC_FUNC)
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/check.tcl RUN_LOG_NAME_STEM=check_shift \
	  CHECK_DB=$< CHECK_MODE=shift CHECK_SDC=$(SDC_SHIFT)

# Placement report, run times and a picture

PLACE_DIR := $(BUILD)/place
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT)/lef/fakeram7_128x64.lef

$(PLACE_DIR)/report.txt: $(RESULTS)/3_place.odb $(COMMON_DIR)/report.tcl $(COMMON_DIR)/ir.tcl
	mkdir -p $(PLACE_DIR)
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/report.tcl \
	  RUN_LOG_NAME_STEM=place_report PLACE_DIR=$(PLACE_DIR)
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/ir.tcl RUN_LOG_NAME_STEM=place_ir \
	  IR_DIR=$(PLACE_DIR) IR_REPORT=$(PLACE_DIR)/ir.txt
	$(LAYOUT_FLOW) $(FLOW_ARGS) elapsed > $(PLACE_DIR)/elapsed.txt
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_DEF=$(PLACE_DIR)/$(DESIGN).def \
	  PICTURE_FILE=$(PLACE_DIR)/$(DESIGN).png openroad -no_init -no_splash -threads $(NUM_CORES) -exit \
	  $(COMMON_DIR)/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	cat $@ $(PLACE_DIR)/ir.txt

# Views of the placed block for the top, one corner a session; the typical one also writes the LEF

ABSTRACT_DIR := $(BUILD)/abstract
ABSTRACT_VIEWS := $(foreach corner,slow typ fast,$(ABSTRACT_DIR)/$(DESIGN)_$(corner).lib) \
  $(ABSTRACT_DIR)/$(DESIGN).lef

abstract: $(ABSTRACT_VIEWS)

$(ABSTRACT_DIR)/$(DESIGN)_%.lib: $(RESULTS)/3_place.odb $(COMMON_DIR)/abstract.tcl $(SDC_FUNC)
	mkdir -p $(ABSTRACT_DIR)
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  ABSTRACT_CORNER=$* ABSTRACT_DIR=$(ABSTRACT_DIR)

$(ABSTRACT_DIR)/$(DESIGN).lef: $(ABSTRACT_DIR)/$(DESIGN)_typ.lib
