# Luganville-EQ implementation flow, one level at a time (make TARGET DESIGN=eq_slice)

DESIGN ?= eq_slice
NUM_CORES ?= 8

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
RTL_eq_cluster := rtl/eq_pkg.sv rtl/eq_slice.sv \
  $(filter-out rtl/eq_pkg.sv rtl/eq_slice% rtl/eq_sram%,$(sort $(wildcard rtl/*.sv)))

RTL_FILES = $(RTL_$(DESIGN))

# Levels whose clock tree stage ends with a power recovery (runs, power recovery)
POWER_RECOVERY_eq_slice := 1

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
# and clock gates on RVT. ICGx1, the clock gate that the RTL instantiates, is barred from the
# layout's choices, so that the tree sizes the gates up by their loads: gates left at ICGx1 put
# their registers' clock pins over the slew limit (runs, power recovery). The hold repair frees
# the hold cells among the platform's *xp* for itself.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF* ICG*
LAYOUT_DONT_USE := $(DONT_USE_CELLS) SDFL* DFF*_L DFF*_SL SDF*_L SDF*_SL ICG*_L ICG*_SL ICGx1_*

# Stamps. A stage's outputs depend on its stamp, which holds the digest of the stage's input files
# and settings and is rewritten only when that changes, so that a new checkout redoes nothing. A
# stamp takes the stamp of the stage before in place of its database. The recipe runs under make -n
# too (the +), so that -n shows what a run would redo.

STAMPS := $(BUILD)/stamps
# the key as one shell word
quote = '$(subst ','\'',$(1))'

# Synthesis gave the same netlist at 2 and 4 threads, so its key leaves NUM_CORES out. The layout
# repeats exactly only at one thread count, so NUM_CORES is part of its key. The kit and the stock
# flow are keyed by their path alone.
FLOW_KEY = FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS=$(LAYOUT_DONT_USE) $(FLOW_OVERRIDES)
LAYOUT_KEY = $(LAYOUT_VERSION) NUM_CORES=$(NUM_CORES) $(FLOW_KEY)
STAGE_KEY = $(LAYOUT_KEY)

# Flow variables given on the command line (make place PLACE_DENSITY=0.4) reach every stage. The
# Makefile's own knobs below change no result, so they stay out of the key.
KNOBS := DESIGN NUM_CORES THREADS BUILD ABSTRACT_SOURCE CHECK_% RULES_DEF EQUIV_WALL_S POWER_% STAGE LANDINGS_DB RULES_FINAL RELEASE31_% RTL_RELEASE_% BUILD_ROOT
FLOW_OVERRIDES = $(foreach name,$(sort $(filter-out $(KNOBS),$(.VARIABLES))), \
  $(if $(filter command line,$(origin $(name))),$(name)=$($(name))))

$(STAMPS)/%.sha256: FORCE
	+@bash scripts/stamp.sh $@ $(call quote,$(strip $(STAGE_KEY))) $(filter-out FORCE,$^)

.PHONY: FORCE
FORCE:

# Synthesis

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

.PHONY: synth
synth: $(NETLIST)

ifeq ($(DESIGN),eq_cluster)
# The top takes the slices as macros, with the slice's timing view once it exists and as black
# boxes until then. The stock flow's variables name the libraries, and the netlist lands as the
# flow's synthesis result.
SLICE_ABSTRACT := $(ROOT)/build/eq_slice/abstract
SLICE_VIEW := $(wildcard $(SLICE_ABSTRACT)/eq_slice_slow.lib)
MACRO_VIEWS := $(addprefix $(SLICE_ABSTRACT)/eq_slice,.lef _slow.lib _fast.lib)

$(STAMPS)/synth.sha256: $(RTL_FILES) $(SDC_FUNC) $(TOP_SYNTH_SCRIPT) $(DESIGN_DIR)/config.mk $(SLICE_VIEW)
$(STAMPS)/synth.sha256: private STAGE_KEY = $(SYNTH_VERSION) $(FLOW_KEY)

$(NETLIST): $(STAMPS)/synth.sha256
	mkdir -p $(SYNTH_DIR) $(foreach kind,results reports logs,$(BUILD)/$(kind)/asap7/$(DESIGN)/base)
	$(SYNTHESIZE_IN_FLOW) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cp $(RESULTS)/1_2_yosys.v $@
else
$(STAMPS)/synth.sha256: $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT)
$(STAMPS)/synth.sha256: private STAGE_KEY = $(SYNTH_VERSION) DONT_USE_CELLS=$(SYNTH_DONT_USE) \
  LIB_FILES=$(SYNTH_LIBS)

$(NETLIST): $(STAMPS)/synth.sha256
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(SDC_FUNC) \
	LIB_FILES="$(SYNTH_LIBS)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_DIR=$(SYNTH_DIR) \
	NUM_CORES=$(NUM_CORES) $(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
endif

# Layout, by the stock flow with the design's hooks

RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
FLOW_ARGS = DESIGN_CONFIG=$(DESIGN_DIR)/config.mk WORK_HOME=$(BUILD) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

# Hooks by the stage that first reads them. The design's other files are read from the floorplan
# on, but for the report scripts and the class table of the path report, which no stage reads.
# The top's tree and ECO weigh the slices' registers by the slice's final stage report.
SLICE_CLOCK_REPORT := $(ROOT)/build/eq_slice/final/report.txt
TREE_HOOKS_eq_cluster := $(DESIGN_DIR)/cts_repair.tcl $(DESIGN_DIR)/flat_mean.tcl $(TOOLS_DIR)/cluster_tree.tcl \
  $(SLICE_CLOCK_REPORT)
ROUTE_HOOKS_eq_cluster := $(TOOLS_DIR)/cluster_route.tcl $(TOOLS_DIR)/cluster_droute.tcl $(DESIGN_DIR)/long_runs.tcl
FINAL_HOOKS_eq_cluster := $(DESIGN_DIR)/layer_rc.tcl
LATE_SETTINGS := $(addprefix $(DESIGN_DIR)/,tree.mk route.mk) $(TREE_HOOKS_$(DESIGN)) $(FINAL_HOOKS_$(DESIGN))
# eco.tcl and the spare mix serve stages on the routed database, so no floorplan waits on them
LATE_SETTINGS += $(DESIGN_DIR)/eco.tcl $(DESIGN_DIR)/spare_mix.tsv $(DESIGN_DIR)/long_runs.tcl
REPORT_SCRIPTS := $(DESIGN_DIR)/report_%.tcl $(DESIGN_DIR)/picture.tcl $(DESIGN_DIR)/path_classes.tsv
FLOORPLAN_HOOKS := $(filter-out $(LATE_SETTINGS) $(REPORT_SCRIPTS),$(wildcard $(DESIGN_DIR)/*)) \
  $(COMMON_DIR)/scan.tcl
PLACE_HOOKS := $(COMMON_DIR)/scan.tcl $(COMMON_DIR)/stitch.tcl $(COMMON_DIR)/repair.tcl

.PHONY: outline floorplan place check-place abstract

# Outline at the starting utilization, from the synthesized netlist, for the design's config.mk
OUTLINE_ARGS_eq_slice := OUTLINE_UTILIZATION=0.52 OUTLINE_CORE_WIDTH=43.2 OUTLINE_MARGIN=1.08

outline: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) $(FLOW_ARGS) do-1_synth
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/outline.tcl RUN_LOG_NAME_STEM=outline \
	  $(OUTLINE_ARGS_$(DESIGN))

floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/2_floorplan.sha256: $(STAMPS)/synth.sha256 $(SDC_FUNC) $(FLOORPLAN_HOOKS) $(MACRO_VIEWS)

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(STAMPS)/2_floorplan.sha256
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) $(FLOW_ARGS) do-1_synth do-floorplan

ifeq ($(DESIGN),eq_cluster)
place: $(RESULTS)/3_place.odb
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(DESIGN_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_9_report_place
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) $(FLOW_ARGS) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(DESIGN_DIR)/picture.tcl RUN_LOG_NAME_STEM=3_9_picture
else
place: $(BUILD)/place/report.txt
endif

$(STAMPS)/3_3_place_gp.sha256: $(STAMPS)/2_floorplan.sha256 $(PLACE_HOOKS)

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/3_3_place_gp.sha256
	$(LAYOUT_FLOW) $(FLOW_ARGS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(STAMPS)/3_place.sha256: $(STAMPS)/3_3_place_gp.sha256 $(PLACE_HOOKS)

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/3_place.sha256
	$(LAYOUT_FLOW) $(FLOW_ARGS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, routing and finish. Each stage starts from the database that the one before saved,
# so a change restarts the flow at the stage that it touches.

TREE_HOOKS := $(wildcard $(DESIGN_DIR)/tree.mk) $(COMMON_DIR)/tree_setup.tcl $(COMMON_DIR)/tree_repair.tcl \
  $(COMMON_DIR)/hold_cells.tcl $(if $(POWER_RECOVERY_$(DESIGN)),$(COMMON_DIR)/power_recovery.tcl) \
  $(TREE_HOOKS_$(DESIGN))
ROUTE_HOOKS := $(wildcard $(DESIGN_DIR)/route.mk) $(ROUTE_HOOKS_$(DESIGN))

.PHONY: cts grt route final

cts: $(BUILD)/cts/report.txt
grt: $(RESULTS)/5_1_grt.odb
route: $(BUILD)/route/report.txt
# The flow's own drop estimate serves the slice, whose supply pins feed it; the top's drop, fed at
# its bumps, is the sign-off's and the own checks'.
final: $(BUILD)/final/report.txt $(if $(filter eq_slice,$(DESIGN)),$(BUILD)/final/ir.txt)

# Report of a stage: timing at both corners, the clock tree's arrivals, cells and area
STAGE_REPORT = $(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/stage_report.tcl \
  RUN_LOG_NAME_STEM=$(1)_report STAGE_DB=$(RESULTS)/$(2).odb STAGE_SDC=$(RESULTS)/$(2).sdc \
  STAGE_DIR=$(BUILD)/$(1) STAGE_PARASITICS=$(3)

$(STAMPS)/cts_report.sha256: $(STAMPS)/4_cts.sha256 $(COMMON_DIR)/stage_report.tcl

$(BUILD)/cts/report.txt: $(RESULTS)/4_cts.odb $(STAMPS)/cts_report.sha256
	$(call STAGE_REPORT,cts,4_cts,placement)

$(STAMPS)/route_report.sha256: $(STAMPS)/5_route.sha256 $(COMMON_DIR)/stage_report.tcl

$(BUILD)/route/report.txt: $(RESULTS)/5_route.odb $(STAMPS)/route_report.sha256
	$(call STAGE_REPORT,route,5_route,extracted)

$(STAMPS)/4_cts.sha256: $(STAMPS)/3_place.sha256 $(SDC_FUNC) $(TREE_HOOKS)

# The slice's power recovery runs between the tree step and the copy that ends the stage.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/4_cts.sha256
	$(LAYOUT_FLOW) $(FLOW_ARGS) do-4_1_cts
	$(if $(POWER_RECOVERY_$(DESIGN)),$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/power_recovery.tcl \
	  RUN_LOG_NAME_STEM=4_2_power_recovery)
	$(LAYOUT_FLOW) $(FLOW_ARGS) do-4_cts

$(STAMPS)/5_1_grt.sha256: $(STAMPS)/4_cts.sha256 $(ROUTE_HOOKS)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/5_1_grt.sha256
	$(LAYOUT_FLOW) $(FLOW_ARGS) do-5_1_grt

$(STAMPS)/5_route.sha256: $(STAMPS)/5_1_grt.sha256

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/5_route.sha256
	$(LAYOUT_FLOW) $(FLOW_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(STAMPS)/6_final.sha256: $(STAMPS)/5_route.sha256 $(FINAL_HOOKS_$(DESIGN))

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/6_final.sha256
	$(LAYOUT_FLOW) $(FLOW_ARGS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# Supply landings on the slice's SRAM pins, by size and SRAM, from the final database or another
# (make DESIGN=eq_slice landings LANDINGS_DB=...)
LANDINGS_DB ?= $(RESULTS)/6_final.odb

.PHONY: landings
landings:
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(DESIGN_DIR)/report_landings.tcl RUN_LOG_NAME_STEM=report_landings \
	  LANDINGS_DB=$(LANDINGS_DB)

# CI checks of the global placement, one session for each mode, and its DEF and netlists for
# the early sign-off, the equivalence check and the floorplan rules

CI_DIR := $(BUILD)/ci
CI_DEF := $(CI_DIR)/3_3_place_gp.def

$(STAMPS)/ci_export.sha256: $(STAMPS)/3_3_place_gp.sha256 $(COMMON_DIR)/export.tcl

$(CI_DEF) $(CI_DIR)/3_3_place_gp.v $(CI_DIR)/3_3_place_gp.equiv.v &: $(RESULTS)/3_3_place_gp.odb \
    $(STAMPS)/ci_export.sha256
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/export.tcl RUN_LOG_NAME_STEM=export \
	  EXPORT_DB=$< EXPORT_DIR=$(CI_DIR)

check-place: $(RESULTS)/3_3_place_gp.odb $(CI_DEF)
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/check.tcl RUN_LOG_NAME_STEM=check_func \
	  CHECK_DB=$< CHECK_MODE=func CHECK_SDC=$(SDC_FUNC)
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/check.tcl RUN_LOG_NAME_STEM=check_shift \
	  CHECK_DB=$< CHECK_MODE=shift CHECK_SDC=$(SDC_SHIFT)

# DEF of any stage, for analyses that read neither database (make export-stage STAGE=2_floorplan)

.PHONY: export-stage

export-stage:
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/export.tcl RUN_LOG_NAME_STEM=export_$(STAGE) \
	  EXPORT_DB=$(RESULTS)/$(STAGE).odb EXPORT_DIR=$(BUILD)/export

# Power estimate of a stage at the typical corner, with the workload's activity from a sign-off
# run of the same level on its ports and registers (make power-estimate STAGE=4_cts). It follows
# the sign-off's groups within 6% from the clock tree on (runs, power recovery).
POWER_ACTIVITY ?= $(ROOT)/build/signoff/$(DESIGN)/activity/activity.tcl
POWER_PARASITICS ?= placement
POWER_DIR := $(BUILD)/power
POWER_MACRO_LIBS_eq_slice := $(SRAM_LIB)
POWER_MACRO_LIBS_eq_cluster := $(ROOT)/build/eq_slice/abstract/eq_slice_typ.lib
power_estimate = $(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(ROOT)/flow/checks/power_estimate.tcl \
  RUN_LOG_NAME_STEM=power_$(1) POWER_DB=$(RESULTS)/$(1).odb POWER_SDC=$(RESULTS)/$(or $(4),$(1)).sdc POWER_ACTIVITY=$(2) \
  POWER_PARASITICS=$(POWER_PARASITICS) POWER_MACRO_LIBS=$(POWER_MACRO_LIBS_$(DESIGN)) POWER_REPORT=$(3)

.PHONY: power-estimate power-estimate-selftest

power-estimate:
	$(call power_estimate,$(STAGE),$(POWER_ACTIVITY),$(POWER_DIR)/$(STAGE).txt)
	cat $(POWER_DIR)/$(STAGE).txt

# An activity file that names no register of the design must stop the estimate
power-estimate-selftest:
	mkdir -p $(SELFTEST_DIR)
	if $(call power_estimate,3_3_place_gp,$(ROOT)/tests/cases/power_activity_bad.tcl,$(SELFTEST_DIR)/power.txt,2_floorplan) \
	    > $(SELFTEST_DIR)/power.log 2>&1; then echo "selftest: the power estimate passed a bad activity file"; exit 1; fi
	grep -q 'power_estimate: no register of .* is named in' $(SELFTEST_DIR)/power.log
	@echo "selftest: the power estimate failed the bad activity file as expected"

# Placement report, run times and a picture

PLACE_DIR := $(BUILD)/place
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT)/lef/fakeram7_128x64.lef

$(STAMPS)/place_report.sha256: $(STAMPS)/3_place.sha256 $(addprefix $(COMMON_DIR)/,report.tcl ir.tcl picture.tcl)

$(PLACE_DIR)/report.txt: $(RESULTS)/3_place.odb $(STAMPS)/place_report.sha256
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

# Views of the block for the top, one corner a session; the typical one also writes the LEF. They
# come from the final database, or from another stage's (ABSTRACT_SOURCE=3_place for the placed
# block), under the same names, so that the top's flow reads whichever was made last. The source
# must be a stage with a stamp of its own.

ABSTRACT_SOURCE ?= 6_final
ABSTRACT_DB := $(RESULTS)/$(ABSTRACT_SOURCE).odb
ABSTRACT_PARASITICS := $(if $(filter 3_%,$(ABSTRACT_SOURCE)),placement,extracted)
# The spare stage's views have a folder of their own (spare-views).
ABSTRACT_NAME := $(if $(filter 7_spare,$(ABSTRACT_SOURCE)),spare_abstract,abstract)
ABSTRACT_DIR := $(BUILD)/$(ABSTRACT_NAME)
ABSTRACT_VIEWS := $(foreach corner,slow typ fast,$(ABSTRACT_DIR)/$(DESIGN)_$(corner).lib) \
  $(ABSTRACT_DIR)/$(DESIGN).lef

.PHONY: views check-views

abstract: $(ABSTRACT_VIEWS)
views: abstract check-views

$(STAMPS)/$(ABSTRACT_NAME).sha256: $(STAMPS)/$(ABSTRACT_SOURCE).sha256 $(COMMON_DIR)/abstract.tcl \
  $(COMMON_DIR)/abstract_lef.tcl $(SDC_FUNC)

$(ABSTRACT_DIR)/$(DESIGN)_%.lib: $(ABSTRACT_DB) $(STAMPS)/$(ABSTRACT_NAME).sha256
	mkdir -p $(ABSTRACT_DIR)
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/abstract.tcl RUN_LOG_NAME_STEM=$(ABSTRACT_NAME)_$* \
	  ABSTRACT_CORNER=$* ABSTRACT_DIR=$(ABSTRACT_DIR) ABSTRACT_DB=$(ABSTRACT_DB) \
	  ABSTRACT_PARASITICS=$(ABSTRACT_PARASITICS)

$(ABSTRACT_DIR)/$(DESIGN).lef: $(ABSTRACT_DIR)/$(DESIGN)_typ.lib

# The top must reach every pin of the LEF: no obstruction within spacing of a pin shape
CHECK_LEF ?= $(ABSTRACT_DIR)/$(DESIGN).lef

check-views: $(CHECK_LEF) $(COMMON_DIR)/check_abstract.tcl
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/check_abstract.tcl RUN_LOG_NAME_STEM=check_views \
	  CHECK_LEF=$(CHECK_LEF)

# Files for the sign-off: the final database as DEF with its netlist, the GDS merged from the
# cells' layouts, and a picture of the routed block

FINAL_DIR := $(BUILD)/final

.PHONY: gds

gds: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).png

$(STAMPS)/final_report.sha256: $(STAMPS)/6_final.sha256 $(COMMON_DIR)/stage_report.tcl

$(FINAL_DIR)/report.txt: $(RESULTS)/6_final.odb $(STAMPS)/final_report.sha256
	$(call STAGE_REPORT,final,6_final,extracted)

$(STAMPS)/final_ir.sha256: $(STAMPS)/6_final.sha256 $(COMMON_DIR)/ir.tcl

$(FINAL_DIR)/ir.txt: $(RESULTS)/6_final.odb $(STAMPS)/final_ir.sha256
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/ir.tcl RUN_LOG_NAME_STEM=final_ir \
	  IR_DIR=$(FINAL_DIR) IR_REPORT=$@ IR_DB=$< IR_PARASITICS=extracted
	cat $@

$(STAMPS)/final_export.sha256: $(STAMPS)/6_final.sha256 $(COMMON_DIR)/export.tcl

$(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v &: $(RESULTS)/6_final.odb $(STAMPS)/final_export.sha256
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/export.tcl RUN_LOG_NAME_STEM=export_final \
	  EXPORT_DB=$< EXPORT_DIR=$(FINAL_DIR) EXPORT_NAME=$(DESIGN)

# the top's GDS takes in the slice's, where there is one
SLICE_GDS_eq_cluster := $(wildcard $(ROOT)/build/eq_slice/final/eq_slice.gds)

$(STAMPS)/final_gds.sha256: $(STAMPS)/6_final.sha256 $(SLICE_GDS_$(DESIGN))

$(FINAL_DIR)/$(DESIGN).gds: $(RESULTS)/6_final.odb $(STAMPS)/final_gds.sha256
	mkdir -p $(FINAL_DIR)
	$(LAYOUT_FLOW) $(FLOW_ARGS) do-gds
	cp $(RESULTS)/6_final.gds $@

# the top's picture also needs the slice's LEF
PICTURE_LEFS_eq_cluster := $(ROOT)/build/eq_slice/abstract/eq_slice.lef

FINAL_PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS) $(PICTURE_LEFS_$(DESIGN))" \
  PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_FILE=$(FINAL_DIR)/$(DESIGN).png \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(COMMON_DIR)/picture.tcl > $(FINAL_DIR)/picture.log 2>&1

$(STAMPS)/final_picture.sha256: $(STAMPS)/final_export.sha256 $(COMMON_DIR)/picture.tcl $(PICTURE_LEFS_$(DESIGN))

$(FINAL_DIR)/$(DESIGN).png: $(FINAL_DIR)/$(DESIGN).def $(STAMPS)/final_picture.sha256
	$(FINAL_PICTURE)

# Small pictures for the documents, from the routed levels and the top's sign-off drop analysis, and
# each level with its spare cells marked

.PHONY: doc-images

DOC_TOP_DEF := $(ROOT)/build/eq_cluster/final/eq_cluster.def
DOC_TOP_SIGNOFF := $(ROOT)/build/signoff/eq_cluster_spares

doc-images:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_DEF=$(ROOT)/build/eq_slice/final/eq_slice.def \
	  PICTURE_FILE=$(ROOT)/doc/images/eq_slice.png PICTURE_WIDTH=160 \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(COMMON_DIR)/picture.tcl > /dev/null
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS) $(PICTURE_LEFS_eq_cluster)" \
	  PICTURE_DEF=$(DOC_TOP_DEF) PICTURE_FILE=$(ROOT)/doc/images/eq_cluster.png \
	  PICTURE_WIDTH=800 openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(COMMON_DIR)/picture.tcl > /dev/null
	python3 scripts/drop_map.py $(DOC_TOP_SIGNOFF) $(ROOT)/doc/images/eq_cluster_drop.png
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_DEF=$(ROOT)/build/eq_slice/final/eq_slice.def \
	  PICTURE_FILE=$(ROOT)/doc/images/eq_slice_spares.png PICTURE_WIDTH=240 \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(COMMON_DIR)/spare_picture.tcl > /dev/null
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS) $(PICTURE_LEFS_eq_cluster)" \
	  PICTURE_DEF=$(DOC_TOP_DEF) PICTURE_FILE=$(ROOT)/doc/images/eq_cluster_spares.png \
	  PICTURE_WIDTH=900 openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(COMMON_DIR)/spare_picture.tcl > /dev/null

# Hold ECO of the routed top, from 6_final.odb to 6_eco.odb, with its own stage report. eco-gds
# then writes the sign-off's files under the same names as gds, from the ECO's database. Its GDS
# is merged in a flow variant of its own, so that the stock 6_final.gds stays as it was.

ECO_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/eco

.PHONY: eco eco-gds

eco: $(BUILD)/eco/report.txt
eco-gds: $(ECO_RESULTS)/6_final.gds

$(STAMPS)/6_eco.sha256: $(STAMPS)/6_final.sha256 $(SDC_FUNC) $(DESIGN_DIR)/eco.tcl $(TOOLS_DIR)/cluster_eco.tcl \
  $(DESIGN_DIR)/flat_mean.tcl $(SLICE_CLOCK_REPORT)

$(RESULTS)/6_eco.odb $(RESULTS)/6_eco.sdc $(RESULTS)/6_eco.def &: $(RESULTS)/6_final.odb $(STAMPS)/6_eco.sha256
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(DESIGN_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SDC=$(SDC_FUNC) POST_ECO_TCL=$(TOOLS_DIR)/cluster_eco.tcl

$(STAMPS)/eco_report.sha256: $(STAMPS)/6_eco.sha256 $(COMMON_DIR)/stage_report.tcl

$(BUILD)/eco/report.txt: $(RESULTS)/6_eco.odb $(STAMPS)/eco_report.sha256
	$(call STAGE_REPORT,eco,6_eco,extracted)

$(STAMPS)/eco_gds.sha256: $(STAMPS)/6_eco.sha256 $(COMMON_DIR)/export.tcl $(COMMON_DIR)/picture.tcl \
  $(PICTURE_LEFS_$(DESIGN)) $(SLICE_GDS_$(DESIGN))

$(ECO_RESULTS)/6_final.gds: $(BUILD)/eco/report.txt $(STAMPS)/eco_gds.sha256
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/export.tcl RUN_LOG_NAME_STEM=export_eco \
	  EXPORT_DB=$(RESULTS)/6_eco.odb EXPORT_DIR=$(FINAL_DIR) EXPORT_NAME=$(DESIGN)
	mkdir -p $(ECO_RESULTS) $(BUILD)/logs/asap7/$(DESIGN)/eco
	cp $(RESULTS)/6_eco.def $(ECO_RESULTS)/6_final.def
	$(LAYOUT_FLOW) $(FLOW_ARGS) FLOW_VARIANT=eco do-gds
	cp $(ECO_RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN).gds
	$(FINAL_PICTURE)

# Spare cells, a stage of their own on the level's last routed database: the slice's final one and
# the top's ECO. spare-gds then writes the sign-off's files under the same names as gds, and
# spare-views the slice's views from the stage's database. The stage before keeps its own views,
# so that the top's layout reads what it read before the spares.

SPARE_SOURCE_eq_slice := 6_final
SPARE_SOURCE_eq_cluster := 6_eco
SPARE_SOURCE := $(SPARE_SOURCE_$(DESIGN))
# Groups by unit, as register name patterns with their group counts (specification, Spare cells),
# and the reach that the stage adds groups for
SPARE_UNITS_eq_slice := * 16
SPARE_UNITS_eq_cluster := u_axi.* 4 u_update.* 1 u_funnel.* 1 u_outputs.* 4 u_samples.* 4
SPARE_REACH_UM = $(shell python3 $(ROOT)/scripts/spare_reach.py --value $(DESIGN))
SPARE_ROUNDS := 16
SPARE_WORK := $(BUILD)/spare_stage
SPARE_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/spare
SPARE_ARGS = SPARE_SOURCE=$(RESULTS)/$(SPARE_SOURCE).odb SPARE_SOURCE_SDC=$(RESULTS)/$(SPARE_SOURCE).sdc \
  SPARE_MIX=$(DESIGN_DIR)/spare_mix.tsv SPARE_UNITS='$(SPARE_UNITS_$(DESIGN))' SPARE_REACH_UM=$(SPARE_REACH_UM) \
  SPARE_PLACED=$(SPARE_WORK)/7_spare_placed.odb SPARE_TIES_DEF=$(SPARE_WORK)/7_spare_ties.def \
  SPARE_AVOID=$(SPARE_WORK)/avoid.txt

.PHONY: spare spare-gds spare-views

spare: $(BUILD)/spare/report.txt
spare-gds: $(SPARE_RESULTS)/6_final.gds
spare-views:
	$(MAKE) --no-print-directory ABSTRACT_SOURCE=7_spare views

$(STAMPS)/7_spare.sha256: $(STAMPS)/$(SPARE_SOURCE).sha256 $(DESIGN_DIR)/spare_mix.tsv $(TOOLS_DIR)/spare_check.tcl \
  $(addprefix $(COMMON_DIR)/,spares.tcl spare_ties.tcl spare_finish.tcl wire_shapes.tcl export.tcl)
$(STAMPS)/7_spare.sha256: private STAGE_KEY = $(LAYOUT_KEY) SPARE_UNITS=$(SPARE_UNITS_$(DESIGN)) \
  SPARE_REACH_UM=$(SPARE_REACH_UM) SPARE_ROUNDS=$(SPARE_ROUNDS)

# The groups are placed and their tie nets routed in rounds: a spare that a round cannot wire
# without moving another net's wire gets another place in the next.
$(RESULTS)/7_spare.odb $(RESULTS)/7_spare.sdc $(RESULTS)/7_spare.def &: $(RESULTS)/$(SPARE_SOURCE).odb \
    $(STAMPS)/7_spare.sha256
	rm -rf $(SPARE_WORK) $(BUILD)/logs/asap7/$(DESIGN)/base/7_* && mkdir -p $(SPARE_WORK)
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/export.tcl RUN_LOG_NAME_STEM=7_0_spare_start \
	  EXPORT_DB=$(RESULTS)/$(SPARE_SOURCE).odb EXPORT_DIR=$(SPARE_WORK) EXPORT_NAME=start
	for round in $$(seq $(SPARE_ROUNDS)); do \
	  $(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/spares.tcl RUN_LOG_NAME_STEM=7_1_spare_place_$$round \
	    $(SPARE_ARGS) || exit 1; \
	  $(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/spare_ties.tcl RUN_LOG_NAME_STEM=7_2_spare_ties_$$round \
	    $(SPARE_ARGS) || exit 1; \
	  if [ -f $(SPARE_WORK)/7_spare_ties.def ]; then echo "spares: tie nets routed in round $$round"; break; fi; \
	done
	test -f $(SPARE_WORK)/7_spare_ties.def || { echo "spares: tie nets not routed clean in $(SPARE_ROUNDS) rounds"; exit 1; }
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/spare_finish.tcl RUN_LOG_NAME_STEM=7_3_spare_finish \
	  $(SPARE_ARGS) POST_SPARE_TCL=$(TOOLS_DIR)/spare_check.tcl
	touch $(RESULTS)/7_spare.sdc

$(STAMPS)/spare_report.sha256: $(STAMPS)/7_spare.sha256 $(COMMON_DIR)/stage_report.tcl

$(BUILD)/spare/report.txt: $(RESULTS)/7_spare.odb $(STAMPS)/spare_report.sha256
	$(call STAGE_REPORT,spare,7_spare,extracted)

$(STAMPS)/spare_gds.sha256: $(STAMPS)/7_spare.sha256 $(COMMON_DIR)/export.tcl $(COMMON_DIR)/picture.tcl \
  $(PICTURE_LEFS_$(DESIGN)) $(SLICE_GDS_$(DESIGN))

# gds and eco-gds write the same files of the final folder, so spare-gds follows them and runs
# again whenever they have; the stamp of its own merge is touched last.
SPARE_AFTER_eq_cluster := $(ECO_RESULTS)/6_final.gds

$(SPARE_RESULTS)/6_final.gds: $(BUILD)/spare/report.txt $(STAMPS)/spare_gds.sha256 $(FINAL_DIR)/$(DESIGN).gds \
    $(FINAL_DIR)/$(DESIGN).def $(SPARE_AFTER_$(DESIGN))
	$(LAYOUT_FLOW) $(FLOW_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/export.tcl RUN_LOG_NAME_STEM=export_spare \
	  EXPORT_DB=$(RESULTS)/7_spare.odb EXPORT_DIR=$(FINAL_DIR) EXPORT_NAME=$(DESIGN)
	mkdir -p $(SPARE_RESULTS) $(BUILD)/logs/asap7/$(DESIGN)/spare
	cp $(RESULTS)/7_spare.def $(SPARE_RESULTS)/6_final.def
	$(LAYOUT_FLOW) $(FLOW_ARGS) FLOW_VARIANT=spare do-gds
	cp $(SPARE_RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN).gds
	$(FINAL_PICTURE)
	touch $@

# Equivalence of the placed netlist with the RTL

include $(TOOLS_DIR)/equiv.mk
include $(TOOLS_DIR)/rtl_release.mk

# Floorplan and scan rules of the specification on the placed DEF and the flow's settings

RULES_DEF ?= $(CI_DEF)

.PHONY: check-floorplan check-floorplan-selftest check-floorplan-final ci

# $(1) settings, $(2) work folder, $(3) log stem, $(4) DEF, $(5) further variables
floorplan_rules = $(LAYOUT_FLOW) DESIGN_CONFIG=$(1) WORK_HOME=$(2) run RUN_SCRIPT=$(COMMON_DIR)/floorplan_rules.tcl \
  RUN_LOG_NAME_STEM=$(3) RULES_DEF=$(strip $(4)) $(5)

check-floorplan: $(RULES_DEF) $(COMMON_DIR)/floorplan_rules.tcl
	$(call floorplan_rules,$(DESIGN_DIR)/config.mk,$(BUILD),floorplan_rules,$(RULES_DEF))

# The same rules on each level's final DEF, where tied spare flops stand off the chains.
# RULES_FINAL holds a folder for each level, as build does, and each level's log goes into its
# folder. The DEFs are read as they are, so that the check starts no step of the flow.
RULES_FINAL ?= $(ROOT)/build

check-floorplan-final: $(COMMON_DIR)/floorplan_rules.tcl
	status=0; \
	for level in eq_slice eq_cluster; do \
	  $(call floorplan_rules,$(ROOT)/flow/$$level/config.mk,$(RULES_FINAL)/$$level,floorplan_rules_final, \
	    $(RULES_FINAL)/$$level/final/$$level.def) || status=1; \
	done; \
	exit $$status

# The rules must fail on a slice with a wrong top routing layer in its settings, an SRAM that is
# not mirrored, the clock pin on the north edge and two scan chains run into one, and name each
# of these, having run to the end. On the same slice with one spare flop whose CLK is on the clk
# port's net, only the scan rule must fail, naming the flop and its pin.
SELFTEST_DIR := $(BUILD)/selftest

check-floorplan-selftest: $(CI_DEF) tests/cases/eq_slice.floorplan_bad.mk scripts/floorplan_bad_def.py \
    tests/cases/spare_untied.tcl $(COMMON_DIR)/floorplan_rules.tcl
	test $(DESIGN) = eq_slice || (echo "selftest: the bad floorplan is a slice's"; exit 1)
	mkdir -p $(SELFTEST_DIR)
	python3 scripts/floorplan_bad_def.py $< $(SELFTEST_DIR)/bad.def
	if $(call floorplan_rules,$(ROOT)/tests/cases/eq_slice.floorplan_bad.mk,$(SELFTEST_DIR),floorplan_rules, \
	    $(SELFTEST_DIR)/bad.def) > $(SELFTEST_DIR)/rules.log 2>&1; then \
	  echo "selftest: the floorplan rules passed a bad slice"; exit 1; fi
	grep -E '^(PASS|FAIL|     |floorplan rules)' $(SELFTEST_DIR)/rules.log
	grep -q '^floorplan rules of eq_slice: ' $(SELFTEST_DIR)/rules.log
	grep -q '^FAIL routing layers' $(SELFTEST_DIR)/rules.log
	grep -q '^FAIL SRAM orientation' $(SELFTEST_DIR)/rules.log
	grep -q '^FAIL pins by edge' $(SELFTEST_DIR)/rules.log
	grep -q '^FAIL scan chains' $(SELFTEST_DIR)/rules.log
	if $(call floorplan_rules,$(DESIGN_DIR)/config.mk,$(SELFTEST_DIR),floorplan_rules_spare,$<, \
	    RULES_FAULT=$(ROOT)/tests/cases/spare_untied.tcl) > $(SELFTEST_DIR)/spare.log 2>&1; then \
	  echo "selftest: the floorplan rules passed an untied spare flop"; exit 1; fi
	grep -E '^(PASS|FAIL|     |floorplan rules)' $(SELFTEST_DIR)/spare.log
	grep -q '^floorplan rules of eq_slice: 5 passed, 1 failed' $(SELFTEST_DIR)/spare.log
	grep -q '^     1 spare flops are not tied, such as spare_selftest_dff1 (CLK)$$' $(SELFTEST_DIR)/spare.log
	@echo "selftest: the floorplan rules failed the bad slice and the untied spare flop as expected"

# On the top's final DEF in RULES_FINAL, an M6 strap of the pair at the slices' centre row moved by
# 1 um must fail the supply pair rule alone, overlap_out[5] moved by 0.5 um and m_axi_wdata[7] by
# 0.432 um each the pin place rule alone, and the master port's flop u_forward.done moved 30 um west
# the master port register rule alone. It needs the routed top, so make signoff runs it and CI runs
# only the AXI pin's case, on the top's floorplan.
.PHONY: check-floorplan-top-selftest
TOP_SELFTEST_DIR := $(ROOT)/build/eq_cluster/selftest

check-floorplan-top-selftest: tests/cases/supply_strap_moved.tcl tests/cases/overlap_pin_moved.tcl \
    tests/cases/axi_pin_moved.tcl tests/cases/forward_flop_moved.tcl $(RULES_FINAL)/eq_cluster/final/eq_cluster.def \
    $(COMMON_DIR)/floorplan_rules.tcl
	mkdir -p $(TOP_SELFTEST_DIR)
	for case in "supply_strap_moved supply pairs" "overlap_pin_moved pin places" "axi_pin_moved pin places" \
	    "forward_flop_moved master port registers"; do \
	  set -- $$case; fault=$$1; shift; rule="$$*"; \
	  if $(call floorplan_rules,$(ROOT)/flow/eq_cluster/config.mk,$(TOP_SELFTEST_DIR),floorplan_rules_$$fault, \
	      $(RULES_FINAL)/eq_cluster/final/eq_cluster.def,RULES_FAULT=$(ROOT)/tests/cases/$$fault.tcl) \
	      > $(TOP_SELFTEST_DIR)/$$fault.log 2>&1; then \
	    echo "selftest: the floorplan rules passed $$fault"; exit 1; fi; \
	  grep -E '^(PASS|FAIL|     |floorplan rules)' $(TOP_SELFTEST_DIR)/$$fault.log; \
	  grep -q "^FAIL $$rule: " $(TOP_SELFTEST_DIR)/$$fault.log \
	    && grep -q '^floorplan rules of eq_cluster: [0-9]* passed, 1 failed$$' $(TOP_SELFTEST_DIR)/$$fault.log \
	    || { echo "selftest: $$fault did not fail the $$rule rule alone"; exit 1; }; \
	done
	@echo "selftest: the floorplan rules failed each moved strap, pin and flop of the top as expected"

# The top's floorplan in CI, where no slice is laid out: the slice's LEF is written from the slice's
# own floorplan, which fixes its outline and pins, and the top's floorplan stage runs from the
# synthesized netlist in a folder of its own, with the slice as a macro without timing. The rules
# stop at the pins there, since the chains are stitched and the cells placed only later.
TOP_FLOORPLAN_DIR := $(ROOT)/build/eq_cluster/ci_floorplan
TOP_FLOORPLAN_RESULTS := $(TOP_FLOORPLAN_DIR)/results/asap7/eq_cluster/base
TOP_FLOORPLAN_DEF := $(TOP_FLOORPLAN_DIR)/2_floorplan.def
TOP_FLOORPLAN_SLICE := $(ROOT)/build/eq_slice/results/asap7/eq_slice/base/2_floorplan.odb
TOP_FLOORPLAN_ARGS = DESIGN_CONFIG=$(ROOT)/flow/eq_cluster/config.mk WORK_HOME=$(TOP_FLOORPLAN_DIR) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' SLICE_ABSTRACT=$(TOP_FLOORPLAN_DIR)/slice SLICE_SLOW_LIB= SLICE_FAST_LIB=
top_floorplan_rules = $(call floorplan_rules,$(ROOT)/flow/eq_cluster/config.mk,$(TOP_FLOORPLAN_DIR),$(1), \
  $(TOP_FLOORPLAN_DEF),RULES_STAGE=floorplan SLICE_ABSTRACT=$(TOP_FLOORPLAN_DIR)/slice $(2))

.PHONY: check-floorplan-top-early check-floorplan-top-early-selftest

ifeq ($(DESIGN),eq_cluster)
$(TOP_FLOORPLAN_SLICE):
	$(MAKE) --no-print-directory DESIGN=eq_slice floorplan

$(TOP_FLOORPLAN_DEF): $(NETLIST) $(SDC_FUNC) $(FLOORPLAN_HOOKS) $(TOP_FLOORPLAN_SLICE) \
    $(addprefix $(COMMON_DIR)/,abstract.tcl abstract_lef.tcl export.tcl)
	rm -rf $(TOP_FLOORPLAN_DIR) && mkdir -p $(TOP_FLOORPLAN_DIR)/slice $(TOP_FLOORPLAN_RESULTS)
	$(LAYOUT_FLOW) DESIGN_CONFIG=$(ROOT)/flow/eq_slice/config.mk WORK_HOME=$(TOP_FLOORPLAN_DIR)/slice run \
	  RUN_SCRIPT=$(COMMON_DIR)/abstract.tcl RUN_LOG_NAME_STEM=slice_lef ABSTRACT_CORNER=typ \
	  ABSTRACT_DIR=$(TOP_FLOORPLAN_DIR)/slice ABSTRACT_DB=$(TOP_FLOORPLAN_SLICE) ABSTRACT_PARASITICS=placement
	cp $(NETLIST) $(TOP_FLOORPLAN_RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(TOP_FLOORPLAN_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) $(TOP_FLOORPLAN_ARGS) do-1_synth do-floorplan
	$(LAYOUT_FLOW) $(TOP_FLOORPLAN_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/export.tcl RUN_LOG_NAME_STEM=export \
	  EXPORT_DB=$(TOP_FLOORPLAN_RESULTS)/2_floorplan.odb EXPORT_DIR=$(TOP_FLOORPLAN_DIR)

check-floorplan-top-early: $(TOP_FLOORPLAN_DEF) $(COMMON_DIR)/floorplan_rules.tcl
	$(call top_floorplan_rules,floorplan_rules)

# On that floorplan, m_axi_wdata[7] moved north by one step of the AXI pins must fail the pin place
# rule alone.
check-floorplan-top-early-selftest: $(TOP_FLOORPLAN_DEF) $(COMMON_DIR)/floorplan_rules.tcl tests/cases/axi_pin_moved.tcl
	if $(call top_floorplan_rules,floorplan_rules_axi_pin_moved,RULES_FAULT=$(ROOT)/tests/cases/axi_pin_moved.tcl) \
	    > $(TOP_FLOORPLAN_DIR)/axi_pin_moved.log 2>&1; then \
	  echo "selftest: the floorplan rules passed the moved AXI pin"; exit 1; fi
	grep -E '^(PASS|FAIL|     |floorplan rules)' $(TOP_FLOORPLAN_DIR)/axi_pin_moved.log
	grep -q '^FAIL pin places: ' $(TOP_FLOORPLAN_DIR)/axi_pin_moved.log \
	  && grep -q '^     m_axi_wdata\[7\] stands at y ' $(TOP_FLOORPLAN_DIR)/axi_pin_moved.log \
	  && grep -q '^floorplan rules of eq_cluster: [0-9]* passed, 1 failed, at the floorplan$$' \
	    $(TOP_FLOORPLAN_DIR)/axi_pin_moved.log \
	  || { echo "selftest: the moved AXI pin did not fail the pin place rule alone"; exit 1; }
	@echo "selftest: the floorplan rules failed the moved AXI pin of the top's floorplan as expected"
else
check-floorplan-top-early check-floorplan-top-early-selftest:
	@echo "$@: the top's floorplan needs DESIGN=eq_cluster"; exit 1
endif

# The drop analysis's feed points in the top's sign-off settings must be those of the bump map of the
# final top's die, and must not pass for a die 4.5 um narrower (tests/cases/bump_die_narrow.def).
.PHONY: check-bump-sources check-bump-sources-selftest
BUMP_DEF ?= $(RULES_FINAL)/eq_cluster/final/eq_cluster.def
bump_check = python3 scripts/bump_sources.py --def $(1) --check signoff/eq_cluster.bumps.toml

check-bump-sources: $(BUMP_DEF) scripts/bump_sources.py
	$(call bump_check,$(BUMP_DEF))

check-bump-sources-selftest: tests/cases/bump_die_narrow.def scripts/bump_sources.py
	if $(call bump_check,$<) > $(TOP_SELFTEST_DIR).bump.log 2>&1; then \
	  cat $(TOP_SELFTEST_DIR).bump.log; echo "selftest: the bump sources passed a narrower die"; exit 1; fi
	cat $(TOP_SELFTEST_DIR).bump.log
	grep -q '^FAIL bump sources: ' $(TOP_SELFTEST_DIR).bump.log
	@echo "selftest: the bump sources failed the narrower die as expected"

ci:
	bash scripts/ci.sh

# Every level from its RTL to GDS, the sign-off of each, then the project's own checks

.PHONY: signoff

signoff:
	bash scripts/signoff.sh

include signoff/checks.mk
include signoff/release31.mk
include signoff/release50.mk
include signoff/lane.mk
include signoff/seam_timed.mk
include signoff/seam_drawn.mk
include flow/checks/port_windows.mk
include signoff/spares.mk
-include flow/handoff.mk
include flow/path_classes.mk
