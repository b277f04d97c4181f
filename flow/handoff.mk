# Hand-off views of both levels for the chip (make handoff)

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifndef HANDOFF_RULES

# The views are made in a make of their own, which knows no rule of the layout. A missing or stale
# input then stops the hand-off with its name, where the layout's rules would rerun a stage.
.PHONY: handoff handoff-selftest

handoff handoff-selftest:
	$(MAKE) --no-print-directory -f $(ROOT)/flow/handoff.mk HANDOFF_RULES=1 \
	  $(if $(NUM_CORES),NUM_CORES=$(NUM_CORES)) $@

else

TOOLS_DIR := $(ROOT)/tools
COMMON_DIR := $(ROOT)/flow/common
include $(TOOLS_DIR)/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
NUM_CORES ?= 4

HANDOFF_BUILD ?= $(ROOT)/build
HANDOFF_DIR ?= $(HANDOFF_BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_BUILD)/handoff_work

# Inputs

SLICE := $(HANDOFF_BUILD)/eq_slice
SLICE_DB := $(SLICE)/results/asap7/eq_slice/base/6_final.odb
SLICE_OUT := $(HANDOFF_DIR)/eq_slice

# The top is handed off after its hold ECO where that has run, and eco-gds then writes its final
# files from the ECO's database.
CLUSTER := $(HANDOFF_BUILD)/eq_cluster
CLUSTER_BASE := $(CLUSTER)/results/asap7/eq_cluster/base
CLUSTER_DB := $(firstword $(wildcard $(CLUSTER_BASE)/6_eco.odb) $(CLUSTER_BASE)/6_final.odb)
CLUSTER_STAGE := $(basename $(notdir $(CLUSTER_DB)))
CLUSTER_FINAL := $(if $(filter 6_eco,$(CLUSTER_STAGE)),eco-gds,gds)
CLUSTER_OUT := $(HANDOFF_DIR)/eq_cluster

# An input that is missing names the target that builds it
missing = @echo "handoff: $@ is missing; make $(1) builds it" >&2; exit 1

$(SLICE_DB):
	$(call missing,DESIGN=eq_slice final)

$(addprefix $(SLICE)/final/eq_slice.,gds def v):
	$(call missing,DESIGN=eq_slice gds)

$(SLICE)/abstract/eq_slice.lef $(foreach corner,slow typ fast,$(SLICE)/abstract/eq_slice_$(corner).lib):
	$(call missing,DESIGN=eq_slice views)

$(CLUSTER_DB):
	$(call missing,DESIGN=eq_cluster $(if $(filter 6_eco,$(CLUSTER_STAGE)),eco,final))

$(addprefix $(CLUSTER)/final/eq_cluster.,gds def v):
	$(call missing,DESIGN=eq_cluster $(CLUSTER_FINAL))

# A view older than its database was written from an earlier layout
stale = @if [ $(1) -ot $(2) ]; then \
	  echo "handoff: $(1) is older than $(2); make $(3) writes it again" >&2; exit 1; fi

# Slice: layout, netlist and constraints

$(addprefix $(SLICE_OUT)/eq_slice.,gds def v): $(SLICE_OUT)/eq_slice.%: $(SLICE)/final/eq_slice.% $(SLICE_DB)
	$(call stale,$<,$(SLICE_DB),DESIGN=eq_slice gds)
	mkdir -p $(@D)
	cp $< $@

$(SLICE_OUT)/%.sdc: $(ROOT)/constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

SLICE_ARGS := DESIGN_CONFIG=$(ROOT)/flow/eq_slice/config.mk WORK_HOME=$(HANDOFF_WORK)/eq_slice

$(SLICE_OUT)/eq_slice.pg.v $(SLICE_OUT)/eq_slice.rcx_patterns.spef &: $(SLICE_DB) $(COMMON_DIR)/handoff_views.tcl
	mkdir -p $(@D)
	$(LAYOUT_FLOW) $(SLICE_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views \
	  HANDOFF_DB=$(SLICE_DB) HANDOFF_NETLIST=$(SLICE_OUT)/eq_slice.pg.v \
	  HANDOFF_SPEF=$(SLICE_OUT)/eq_slice.rcx_patterns.spef

# Slice: its abstract, as the top read it

$(SLICE_OUT)/eq_slice.lef $(foreach corner,slow typ fast,$(SLICE_OUT)/eq_slice_$(corner).lib): $(SLICE_OUT)/%: \
    $(SLICE)/abstract/% $(SLICE_DB)
	$(call stale,$<,$(SLICE_DB),DESIGN=eq_slice views)
	mkdir -p $(@D)
	cp $< $@

# Top: layout, netlist and constraints

$(addprefix $(CLUSTER_OUT)/eq_cluster.,def v): $(CLUSTER_OUT)/eq_cluster.%: $(CLUSTER)/final/eq_cluster.% $(CLUSTER_DB)
	$(call stale,$<,$(CLUSTER_DB),DESIGN=eq_cluster $(CLUSTER_FINAL))
	mkdir -p $(@D)
	cp $< $@

# After the ECO, a later make gds would put the stock merge back in place of the ECO's, so the
# final GDS must be the ECO's merge itself.
ECO_GDS := $(CLUSTER)/results/asap7/eq_cluster/eco/6_final.gds

$(CLUSTER_OUT)/eq_cluster.gds: $(CLUSTER)/final/eq_cluster.gds $(CLUSTER_DB) \
    $(if $(filter 6_eco,$(CLUSTER_STAGE)),$(ECO_GDS))
	$(call stale,$<,$(CLUSTER_DB),DESIGN=eq_cluster $(CLUSTER_FINAL))
ifeq ($(CLUSTER_STAGE),6_eco)
	@cmp -s $< $(ECO_GDS) || { echo "handoff: $< is not the ECO's GDS; make DESIGN=eq_cluster eco-gds writes it" >&2; exit 1; }
endif
	mkdir -p $(@D)
	cp $< $@

$(ECO_GDS):
	$(call missing,DESIGN=eq_cluster eco-gds)

$(CLUSTER_OUT)/%.sdc: $(ROOT)/constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# The top's sessions read the slice's views from the hand-off, so that the chip gets the top's
# timing from the same slice as its own.
CLUSTER_ARGS := DESIGN_CONFIG=$(ROOT)/flow/eq_cluster/config.mk WORK_HOME=$(HANDOFF_WORK)/eq_cluster \
  SLICE_ABSTRACT=$(SLICE_OUT)
CLUSTER_SLICE_VIEWS := $(addprefix $(SLICE_OUT)/,eq_slice.lef eq_slice_slow.lib eq_slice_fast.lib)

$(CLUSTER_OUT)/eq_cluster.pg.v $(CLUSTER_OUT)/eq_cluster.rcx_patterns.spef &: $(CLUSTER_DB) \
    $(COMMON_DIR)/handoff_views.tcl $(CLUSTER_SLICE_VIEWS)
	mkdir -p $(@D)
	$(LAYOUT_FLOW) $(CLUSTER_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views \
	  HANDOFF_DB=$(CLUSTER_DB) HANDOFF_NETLIST=$(CLUSTER_OUT)/eq_cluster.pg.v \
	  HANDOFF_SPEF=$(CLUSTER_OUT)/eq_cluster.rcx_patterns.spef

# Top: its own abstract for the chip. Each corner's timing view comes from a session with that
# corner alone loaded and the driving cells left out, as for the slice.

CLUSTER_ABSTRACT := $(HANDOFF_WORK)/eq_cluster/abstract

$(CLUSTER_OUT)/eq_cluster_slow.lib $(CLUSTER_OUT)/eq_cluster_fast.lib: $(CLUSTER_OUT)/eq_cluster_%.lib: \
    $(CLUSTER_DB) $(SLICE_OUT)/eq_slice_%.lib $(SLICE_OUT)/eq_slice.lef $(COMMON_DIR)/abstract.tcl \
    $(ROOT)/constraints/eq_cluster.func.sdc
	mkdir -p $(CLUSTER_ABSTRACT) $(@D)
	$(LAYOUT_FLOW) $(CLUSTER_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract_$* \
	  ABSTRACT_CORNER=$* ABSTRACT_DIR=$(CLUSTER_ABSTRACT) ABSTRACT_DB=$(CLUSTER_DB) ABSTRACT_PARASITICS=extracted
	cp $(CLUSTER_ABSTRACT)/eq_cluster_$*.lib $@

$(CLUSTER_OUT)/eq_cluster.lef: $(CLUSTER_DB) $(CLUSTER_SLICE_VIEWS) $(COMMON_DIR)/handoff_lef.tcl \
    $(COMMON_DIR)/abstract_lef.tcl
	mkdir -p $(CLUSTER_ABSTRACT) $(@D)
	$(LAYOUT_FLOW) $(CLUSTER_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef \
	  HANDOFF_DB=$(CLUSTER_DB) HANDOFF_OUT=$(CLUSTER_ABSTRACT)
	cp $(CLUSTER_ABSTRACT)/eq_cluster.lef $@

# Every view held to its database, then the manifest

SLICE_VIEWS := $(addprefix $(SLICE_OUT)/eq_slice.,gds def v pg.v rcx_patterns.spef func.sdc shift.sdc lef) \
  $(foreach corner,slow typ fast,$(SLICE_OUT)/eq_slice_$(corner).lib)
CLUSTER_VIEWS := $(addprefix $(CLUSTER_OUT)/eq_cluster.,gds def v pg.v rcx_patterns.spef func.sdc shift.sdc lef) \
  $(foreach corner,slow fast,$(CLUSTER_OUT)/eq_cluster_$(corner).lib)
HANDOFF_CHECK := python3 $(ROOT)/scripts/handoff_check.py

$(HANDOFF_DIR)/check.txt: $(SLICE_VIEWS) $(CLUSTER_VIEWS) $(ROOT)/scripts/handoff_check.py
	$(HANDOFF_CHECK) \
	  --lef-def $(SLICE_OUT)/eq_slice.lef $(SLICE_OUT)/eq_slice.def \
	  --lef-def $(CLUSTER_OUT)/eq_cluster.lef $(CLUSTER_OUT)/eq_cluster.def \
	  $(foreach lib,$(filter %.lib,$(SLICE_VIEWS)),$(foreach netlist,v pg.v, \
	    --liberty-netlist $(lib) $(SLICE_OUT)/eq_slice.$(netlist))) \
	  $(foreach lib,$(filter %.lib,$(CLUSTER_VIEWS)),$(foreach netlist,v pg.v, \
	    --liberty-netlist $(lib) $(CLUSTER_OUT)/eq_cluster.$(netlist))) \
	  | tee $@.part
	mv $@.part $@

# Stage of each view: the database it came from and the target that wrote it
in_slice = $(findstring /eq_slice/,$(1))
maker_of = $(if $(filter %.pg.v %.spef,$(1)),handoff, \
  $(if $(filter %.lef %.lib,$(1)),$(if $(call in_slice,$(1)),views,handoff), \
  $(if $(call in_slice,$(1)),gds,$(CLUSTER_FINAL))))
stage_of = $(if $(filter %.sdc,$(1)),constraints, \
  $(if $(call in_slice,$(1)),eq_slice 6_final,eq_cluster $(CLUSTER_STAGE)) ($(strip $(call maker_of,$(1)))))

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_DIR)/check.txt $(ROOT)/scripts/handoff_manifest.py $(ROOT)/flow/handoff.mk
	python3 $(ROOT)/scripts/handoff_manifest.py --repository $(ROOT) --folder $(HANDOFF_DIR) --output $@ \
	  --note "SPEF: the kit has one set of extraction rules (rcx_patterns.rules, one density model), so each level has one SPEF, read at SS, TT and FF alike" \
	  --note "netlists: NAME.v is the final netlist with scan, NAME.pg.v the same with supply pins, both without taps, decaps and fill, for LVS at the chip" \
	  $(foreach view,$(SLICE_VIEWS) $(CLUSTER_VIEWS),'$(view)=$(strip $(call stage_of,$(view)))') \
	  '$(HANDOFF_DIR)/check.txt=check of the views against their databases'
	cat $@

.PHONY: handoff handoff-selftest

handoff: $(HANDOFF_DIR)/MANIFEST

# The check must fail on a slice LEF that lacks the scan_en pin, on a slice Liberty in which
# grad_valid is an input and window_in is a bit short, on a LEF that is not there and on a Liberty
# cut short.
SELFTEST_DIR := $(HANDOFF_WORK)/selftest

handoff-selftest: $(addprefix $(SLICE_OUT)/eq_slice.,lef def v) $(SLICE_OUT)/eq_slice_slow.lib \
    $(ROOT)/scripts/handoff_check.py
	mkdir -p $(SELFTEST_DIR)
	awk '/^  PIN scan_en$$/ { skip = 1 } !skip { print } /^  END scan_en$$/ { skip = 0 }' \
	  $(SLICE_OUT)/eq_slice.lef > $(SELFTEST_DIR)/bad.lef
	sed -e '/pin("grad_valid")/,/direction/ s/direction : output/direction : input/' \
	  -e '/type ("window_in")/,/}/ { s/bit_width : 72/bit_width : 71/; s/bit_from : 71/bit_from : 70/ }' \
	  $(SLICE_OUT)/eq_slice_slow.lib > $(SELFTEST_DIR)/bad.lib
	if $(HANDOFF_CHECK) --lef-def $(SELFTEST_DIR)/bad.lef $(SLICE_OUT)/eq_slice.def \
	    --liberty-netlist $(SELFTEST_DIR)/bad.lib $(SLICE_OUT)/eq_slice.v > $(SELFTEST_DIR)/bad.log 2>&1; then \
	  echo "selftest: the check passed a bad LEF and Liberty"; exit 1; fi
	cat $(SELFTEST_DIR)/bad.log
	grep -q '^FAIL .*bad.lef' $(SELFTEST_DIR)/bad.log
	grep -q 'scan_en: in the DEF, not in the LEF' $(SELFTEST_DIR)/bad.log
	grep -q 'grad_valid: direction input in the Liberty, output in the netlist' $(SELFTEST_DIR)/bad.log
	grep -q 'window_in: \[70:0\] in the Liberty, \[71:0\] in the netlist' $(SELFTEST_DIR)/bad.log
	head -c 200000 $(SLICE_OUT)/eq_slice_slow.lib > $(SELFTEST_DIR)/cut.lib
	if $(HANDOFF_CHECK) --lef-def $(SELFTEST_DIR)/absent.lef $(SLICE_OUT)/eq_slice.def \
	    --liberty-netlist $(SELFTEST_DIR)/cut.lib $(SLICE_OUT)/eq_slice.v > $(SELFTEST_DIR)/unread.log 2>&1; then \
	  echo "selftest: the check passed a LEF that is not there and a Liberty cut short"; exit 1; fi
	cat $(SELFTEST_DIR)/unread.log
	grep -q '^FAIL .*absent.lef' $(SELFTEST_DIR)/unread.log
	grep -q '^FAIL .*cut.lib' $(SELFTEST_DIR)/unread.log
	@echo "selftest: the hand-off check failed the bad views as expected"

endif
