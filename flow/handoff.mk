# Hand-off views of both levels for the chip (make handoff)

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifndef HANDOFF_RULES

# The views are made in a make of their own, which knows no rule of the layout. A missing or stale
# input then stops the hand-off with its name, where the layout's rules would rerun a stage.
.PHONY: handoff handoff-selftest handoff-sdc-selftest handoff-bumps-selftest

handoff handoff-selftest handoff-sdc-selftest handoff-bumps-selftest:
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

# Each level is handed off from its spare stage where that has run: spare-gds then writes its final
# files, and the slice's views come from spare-views.
SLICE := $(HANDOFF_BUILD)/eq_slice
SLICE_BASE := $(SLICE)/results/asap7/eq_slice/base
SLICE_DB := $(firstword $(wildcard $(SLICE_BASE)/7_spare.odb) $(SLICE_BASE)/6_final.odb)
SLICE_SPARES := $(filter 7_spare.odb,$(notdir $(SLICE_DB)))
SLICE_STAGE := eq_slice $(basename $(notdir $(SLICE_DB)))
SLICE_FINAL_MAKER := make DESIGN=eq_slice $(if $(SLICE_SPARES),spare-gds,gds) writes it
SLICE_VIEWS_DIR := $(SLICE)/$(if $(SLICE_SPARES),spare_abstract,abstract)
SLICE_VIEWS_MAKER := make DESIGN=eq_slice $(if $(SLICE_SPARES),spare-views,views) writes it
SLICE_OUT := $(HANDOFF_DIR)/eq_slice

# The top is handed off after its hold ECO where that has run, and eco-gds then writes its final
# files from the ECO's database.
CLUSTER := $(HANDOFF_BUILD)/eq_cluster
CLUSTER_FINAL_DIR := $(CLUSTER)/final
CLUSTER_BASE := $(CLUSTER)/results/asap7/eq_cluster/base
CLUSTER_DB := $(firstword $(wildcard $(CLUSTER_BASE)/7_spare.odb $(CLUSTER_BASE)/6_eco.odb) $(CLUSTER_BASE)/6_final.odb)
CLUSTER_TARGET := $(if $(filter 7_spare.odb,$(notdir $(CLUSTER_DB))),spare-gds, \
  $(if $(filter 6_eco.odb,$(notdir $(CLUSTER_DB))),eco-gds,gds))
CLUSTER_STAGE := eq_cluster $(basename $(notdir $(CLUSTER_DB)))
CLUSTER_DB_MAKER := make DESIGN=eq_cluster $(if $(filter spare-gds,$(CLUSTER_TARGET)),spare, \
  $(if $(filter eco-gds,$(CLUSTER_TARGET)),eco,final)) writes it
CLUSTER_FINAL_MAKER := make DESIGN=eq_cluster $(CLUSTER_TARGET) writes it

CLUSTER_OUT := $(HANDOFF_DIR)/eq_cluster

# An input that is missing says what writes it
missing = @echo "handoff: $@ is missing; $(1)" >&2; exit 1

$(SLICE_DB):
	$(call missing,make DESIGN=eq_slice final writes it)

$(addprefix $(SLICE)/final/eq_slice.,gds def v):
	$(call missing,$(SLICE_FINAL_MAKER))

$(SLICE_VIEWS_DIR)/eq_slice.lef $(foreach corner,slow typ fast,$(SLICE_VIEWS_DIR)/eq_slice_$(corner).lib):
	$(call missing,$(SLICE_VIEWS_MAKER))

$(CLUSTER_DB):
	$(call missing,$(CLUSTER_DB_MAKER))

$(addprefix $(CLUSTER_FINAL_DIR)/eq_cluster.,gds def v):
	$(call missing,$(CLUSTER_FINAL_MAKER))

# A view older than its database was written from an earlier layout
stale = @if [ $(1) -ot $(2) ]; then \
	  echo "handoff: $(1) is older than $(2); $(3)" >&2; exit 1; fi

# Kit Liberty of one corner (SS or FF) for the SDC check, the files that the layout read
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIB := $(KIT_LIBS)/fakeram7_128x64.lib
kit_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIBS)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typ,$(1)),TT,FF))

# Self-contained SDC of each mode at each corner, from the constraints and the routed database
# with the hand-off's own extraction
MODES := func shift
SDC_CORNERS := slow fast

# The slice also has a typical view, for power at the chip, so it gets a typical SDC beside it.
SLICE_SDC_CORNERS := slow typ fast
SDC_GENERATOR := $(COMMON_DIR)/handoff_sdc.tcl

# Slice: layout, netlist and constraints

$(addprefix $(SLICE_OUT)/eq_slice.,gds def v): $(SLICE_OUT)/eq_slice.%: $(SLICE)/final/eq_slice.% $(SLICE_DB)
	$(call stale,$<,$(SLICE_DB),$(SLICE_FINAL_MAKER) again)
	mkdir -p $(@D)
	cp $< $@

SLICE_ARGS := DESIGN_CONFIG=$(ROOT)/flow/eq_slice/config.mk WORK_HOME=$(HANDOFF_WORK)/eq_slice

$(SLICE_OUT)/eq_slice.pg.v $(SLICE_OUT)/eq_slice.rcx_patterns.spef &: $(SLICE_DB) $(COMMON_DIR)/handoff_views.tcl
	mkdir -p $(@D)
	$(LAYOUT_FLOW) $(SLICE_ARGS) run RUN_SCRIPT=$(COMMON_DIR)/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views \
	  HANDOFF_DB=$(SLICE_DB) HANDOFF_NETLIST=$(SLICE_OUT)/eq_slice.pg.v \
	  HANDOFF_SPEF=$(SLICE_OUT)/eq_slice.rcx_patterns.spef

$(foreach corner,$(SLICE_SDC_CORNERS),$(SLICE_OUT)/eq_slice_$(corner).%.sdc): $(ROOT)/constraints/eq_slice.%.sdc \
    $(SLICE_DB) $(SLICE_OUT)/eq_slice.rcx_patterns.spef $(SDC_GENERATOR)
	$(LAYOUT_FLOW) $(SLICE_ARGS) run RUN_SCRIPT=$(SDC_GENERATOR) RUN_LOG_NAME_STEM=handoff_sdc_$* \
	  CORNERS='$(SLICE_SDC_CORNERS)' TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  HANDOFF_DB=$(SLICE_DB) HANDOFF_SPEF=$(SLICE_OUT)/eq_slice.rcx_patterns.spef HANDOFF_SDC_SOURCE=$< \
	  HANDOFF_SDC_MODE=$* HANDOFF_SDC_DIR=$(SLICE_OUT)

# Slice: its abstract, as the top read it

$(SLICE_OUT)/eq_slice.lef $(foreach corner,slow typ fast,$(SLICE_OUT)/eq_slice_$(corner).lib): $(SLICE_OUT)/%: \
    $(SLICE_VIEWS_DIR)/% $(SLICE_DB)
	$(call stale,$<,$(SLICE_DB),$(SLICE_VIEWS_MAKER) again)
	mkdir -p $(@D)
	cp $< $@

# Top: layout, netlist and constraints

$(addprefix $(CLUSTER_OUT)/eq_cluster.,def v): $(CLUSTER_OUT)/eq_cluster.%: $(CLUSTER_FINAL_DIR)/eq_cluster.% $(CLUSTER_DB)
	$(call stale,$<,$(CLUSTER_DB),$(CLUSTER_FINAL_MAKER) again)
	mkdir -p $(@D)
	cp $< $@

# After the hold ECO or the spare stage of the base top, a later make gds would put the stock merge
# back in place of theirs, so the final GDS must be the last stage's merge itself.
ECO_GDS := $(CLUSTER)/results/asap7/eq_cluster/$(if $(filter spare-gds,$(CLUSTER_TARGET)),spare,eco)/6_final.gds
CHECK_ECO_GDS := $(if $(filter eco-gds spare-gds,$(CLUSTER_TARGET)),$(strip $(ECO_GDS)))

$(CLUSTER_OUT)/eq_cluster.gds: $(CLUSTER_FINAL_DIR)/eq_cluster.gds $(CLUSTER_DB) $(CHECK_ECO_GDS)
	$(call stale,$<,$(CLUSTER_DB),$(CLUSTER_FINAL_MAKER) again)
ifneq ($(CHECK_ECO_GDS),)
	@cmp -s $< $(ECO_GDS) || { echo "handoff: $< is not the merge of $(CLUSTER_STAGE); $(CLUSTER_FINAL_MAKER)" >&2; exit 1; }
endif
	mkdir -p $(@D)
	cp $< $@

ifneq ($(CHECK_ECO_GDS),)
$(ECO_GDS):
	$(call missing,$(CLUSTER_FINAL_MAKER))
endif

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

$(foreach corner,$(SDC_CORNERS),$(CLUSTER_OUT)/eq_cluster_$(corner).%.sdc): $(ROOT)/constraints/eq_cluster.%.sdc \
    $(CLUSTER_DB) $(CLUSTER_OUT)/eq_cluster.rcx_patterns.spef $(SDC_GENERATOR) $(CLUSTER_SLICE_VIEWS)
	$(LAYOUT_FLOW) $(CLUSTER_ARGS) run RUN_SCRIPT=$(SDC_GENERATOR) RUN_LOG_NAME_STEM=handoff_sdc_$* \
	  HANDOFF_DB=$(CLUSTER_DB) HANDOFF_SPEF=$(CLUSTER_OUT)/eq_cluster.rcx_patterns.spef HANDOFF_SDC_SOURCE=$< \
	  HANDOFF_SDC_MODE=$* HANDOFF_SDC_DIR=$(CLUSTER_OUT)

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

# Databases that a spare stage started from
SPARE_BEFORE := $(if $(SLICE_SPARES),$(SLICE_BASE)/6_final.odb) \
  $(if $(filter spare-gds,$(CLUSTER_TARGET)),$(CLUSTER_BASE)/6_eco.odb)

sdc_views = $(foreach corner,$(3),$(foreach mode,$(MODES),$(1)/$(2)_$(corner).$(mode).sdc))
SLICE_VIEWS := $(addprefix $(SLICE_OUT)/eq_slice.,gds def v pg.v rcx_patterns.spef lef) \
  $(call sdc_views,$(SLICE_OUT),eq_slice,$(SLICE_SDC_CORNERS)) $(foreach corner,slow typ fast,$(SLICE_OUT)/eq_slice_$(corner).lib)
CLUSTER_VIEWS := $(addprefix $(CLUSTER_OUT)/eq_cluster.,gds def v pg.v rcx_patterns.spef lef bumps.csv) \
  $(call sdc_views,$(CLUSTER_OUT),eq_cluster,$(SDC_CORNERS)) $(foreach corner,slow fast,$(CLUSTER_OUT)/eq_cluster_$(corner).lib)
HANDOFF_CHECK := python3 $(ROOT)/scripts/handoff_check.py

# Each SDC is read in sta on the netlist with scan and the Liberty of its corner, the slice's own
# view for the top
slice_sdc_check = --sdc $(1) $(SLICE_OUT)/eq_slice.v '$(call kit_libs,$(call corner_tag,$(2))) $(SRAM_LIB)'
cluster_sdc_check = --sdc $(1) $(CLUSTER_OUT)/eq_cluster.v \
  '$(call kit_libs,$(call corner_tag,$(2))) $(SLICE_OUT)/eq_slice_$(2).lib'
sdc_corner = $(lastword $(subst _, ,$(basename $(basename $(notdir $(1))))))

# The bump map of the top, from its final DEF, and the map against the sign-off's feed points
BUMP_SOURCES = python3 $(ROOT)/scripts/bump_sources.py --pdn $(ROOT)/flow/eq_cluster/pdn.tcl \
  --def $(CLUSTER_OUT)/eq_cluster.def
BUMP_CONFIG := $(ROOT)/signoff/eq_cluster.bumps.toml
bump_map_check = $(BUMP_SOURCES) --from-map $(1) --check $(BUMP_CONFIG)

$(CLUSTER_OUT)/eq_cluster.bumps.csv: $(CLUSTER_OUT)/eq_cluster.def $(ROOT)/scripts/bump_sources.py \
    $(ROOT)/flow/eq_cluster/pdn.tcl
	$(BUMP_SOURCES) --map $@

$(HANDOFF_DIR)/check.txt: $(SLICE_VIEWS) $(CLUSTER_VIEWS) $(ROOT)/scripts/handoff_check.py \
    $(COMMON_DIR)/handoff_sdc_check.tcl $(BUMP_CONFIG)
	{ $(call bump_map_check,$(CLUSTER_OUT)/eq_cluster.bumps.csv) 2>&1 && $(HANDOFF_CHECK) \
	  --lef-def $(SLICE_OUT)/eq_slice.lef $(SLICE_OUT)/eq_slice.def \
	  --lef-def $(CLUSTER_OUT)/eq_cluster.lef $(CLUSTER_OUT)/eq_cluster.def \
	  $(foreach lib,$(filter %.lib,$(SLICE_VIEWS)),$(foreach netlist,v pg.v, \
	    --liberty-netlist $(lib) $(SLICE_OUT)/eq_slice.$(netlist))) \
	  $(foreach lib,$(filter %.lib,$(CLUSTER_VIEWS)),$(foreach netlist,v pg.v, \
	    --liberty-netlist $(lib) $(CLUSTER_OUT)/eq_cluster.$(netlist))) \
	  $(foreach sdc,$(filter %.sdc,$(SLICE_VIEWS)),$(call slice_sdc_check,$(sdc),$(call sdc_corner,$(sdc)))) \
	  $(foreach sdc,$(filter %.sdc,$(CLUSTER_VIEWS)),$(call cluster_sdc_check,$(sdc),$(call sdc_corner,$(sdc)))); } \
	  | tee $@.part
	mv $@.part $@

# Stage of each view: the level's database and the target or session that wrote the view
in_slice = $(findstring /eq_slice/,$(1))
maker_of = $(if $(filter %.sdc,$(1)),handoff_sdc from constraints/$(notdir $(subst _slow.,.,$(subst _typ.,.,$(subst _fast.,.,$(1))))), \
  $(if $(filter %.pg.v %.spef %.csv,$(1)),handoff, \
  $(if $(filter %.lef %.lib,$(1)),$(if $(call in_slice,$(1)),$(if $(SLICE_SPARES),spare-views,views),handoff), \
  $(if $(call in_slice,$(1)),$(if $(SLICE_SPARES),spare-gds,gds),$(CLUSTER_TARGET)))))
stage_of = $(if $(call in_slice,$(1)),$(SLICE_STAGE),$(CLUSTER_STAGE)) ($(strip $(call maker_of,$(1))))
database_of = $(if $(call in_slice,$(1)),$(SLICE_DB),$(CLUSTER_DB))


$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_DIR)/check.txt $(ROOT)/scripts/handoff_manifest.py $(ROOT)/flow/handoff.mk
	python3 $(ROOT)/scripts/handoff_manifest.py --repository $(ROOT) --folder $(HANDOFF_DIR) --build $(HANDOFF_BUILD) \
	  --output $@ \
	  --note "top: from the layout of eq_cluster, after its hold ECO where that has run" \
	  --note "spares: each level from its spare stage where that has run, which adds tied spare cells to the database of the stage before (listed as before the spare stage)" \
	  $(foreach database,$(SPARE_BEFORE),--before $(database)) \
	  --note "SPEF: the kit has one set of extraction rules (rcx_patterns.rules, one density model), so each level has one SPEF, read at SS, TT and FF alike" \
	  --note "netlists: NAME.v is the final netlist with scan, NAME.pg.v the same with supply pins, both without taps, decaps and fill, for LVS at the chip" \
	  --note "bump map: eq_cluster.bumps.csv gives the net and centre of each 16 um bump from the die's south-west corner, ten columns at the die's width divided by ten and four rows, at which the top's drop analysis is fed" \
	  --note "SDC: NAME_CORNER.MODE.sdc holds the constraints of MODE with the port budgets' reference (the clock arrival at the register nearest the mean) written out for CORNER on the SPEF beside it" \
	  $(foreach view,$(SLICE_VIEWS) $(CLUSTER_VIEWS),'$(view)=$(strip $(call stage_of,$(view)))=$(call database_of,$(view))') \
	  '$(HANDOFF_DIR)/check.txt=check of the views against their databases='
	cat $@

.PHONY: handoff handoff-selftest handoff-sdc-selftest

handoff: $(HANDOFF_DIR)/MANIFEST

# The check must fail on a slice LEF that lacks the scan_en pin, on a slice Liberty in which
# grad_valid is an input and window_in is a bit short, on a LEF that is not there and on a Liberty
# cut short.
SELFTEST_DIR := $(HANDOFF_WORK)/selftest

handoff-selftest: $(addprefix $(SLICE_OUT)/eq_slice.,lef def v) $(SLICE_OUT)/eq_slice_slow.lib \
    $(ROOT)/scripts/handoff_check.py handoff-sdc-selftest handoff-bumps-selftest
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

# The map check must fail on a map whose first VSS bump has swapped nets with the VDD bump below it
handoff-bumps-selftest: $(CLUSTER_OUT)/eq_cluster.bumps.csv $(ROOT)/scripts/bump_sources.py $(BUMP_CONFIG)
	mkdir -p $(SELFTEST_DIR)
	awk -F, '/^VDD,/ && !vdd { vdd = NR } /^VSS,/ && !vss { vss = NR } { line[NR] = $$0 } \
	  END { for (n = 1; n <= NR; n++) { $$0 = line[n]; if (n == vdd) sub(/^VDD/, "VSS"); else if (n == vss) sub(/^VSS/, "VDD"); print } }' \
	  $< > $(SELFTEST_DIR)/swapped.bumps.csv
	if $(call bump_map_check,$(SELFTEST_DIR)/swapped.bumps.csv) > $(SELFTEST_DIR)/bumps.log 2>&1; then \
	  cat $(SELFTEST_DIR)/bumps.log; echo "selftest: the map check passed a map with two nets swapped"; exit 1; fi
	cat $(SELFTEST_DIR)/bumps.log
	grep -q '^FAIL bump sources: .*swapped.bumps.csv' $(SELFTEST_DIR)/bumps.log
	@echo "selftest: the map check failed the map with two nets swapped as expected"

# The SDC check must fail on slice constraints that name a port the slice lacks and leave scan_out
# without an output delay, and on a slice netlist whose SRAMs have no Liberty.
BAD_SDC := $(ROOT)/tests/cases/eq_slice.func_unmatched.sdc

handoff-sdc-selftest: $(SLICE_OUT)/eq_slice.v $(SLICE_OUT)/eq_slice_slow.func.sdc $(BAD_SDC) \
    $(ROOT)/scripts/handoff_check.py $(COMMON_DIR)/handoff_sdc_check.tcl $(ROOT)/tests/cases/spare_untied.v
	mkdir -p $(SELFTEST_DIR)
	if $(HANDOFF_CHECK) $(call slice_sdc_check,$(BAD_SDC),slow) > $(SELFTEST_DIR)/sdc.log 2>&1; then \
	  echo "selftest: the check passed an SDC with an unknown port and unconstrained outputs"; exit 1; fi
	cat $(SELFTEST_DIR)/sdc.log
	grep -q "^FAIL .*eq_slice.func_unmatched.sdc" $(SELFTEST_DIR)/sdc.log
	grep -q "read_sdc printed (2): .*port 'window_input\*' not found" $(SELFTEST_DIR)/sdc.log
	grep -q 'output without set_output_delay (4): scan_out\[0\]' $(SELFTEST_DIR)/sdc.log
	grep -q 'unconstrained endpoint (.*): scan_out\[0\]' $(SELFTEST_DIR)/sdc.log
	if $(HANDOFF_CHECK) --sdc $(BAD_SDC) $(SLICE_OUT)/eq_slice.v '$(call kit_libs,SS)' \
	    > $(SELFTEST_DIR)/sdc_sram.log 2>&1; then \
	  echo "selftest: the check passed a netlist whose SRAMs have no Liberty"; exit 1; fi
	cat $(SELFTEST_DIR)/sdc_sram.log
	grep -q 'instance without a Liberty cell (3): .*(fakeram7_128x64)' $(SELFTEST_DIR)/sdc_sram.log
	mkdir -p $(SELFTEST_DIR)/spare
	awk -v fault=$(ROOT)/tests/cases/spare_untied.v 'FNR == NR { if (/^endmodule/) last = FNR; next } \
	  FNR == last { while ((getline line < fault) > 0) print line } 1' $(SLICE_OUT)/eq_slice.v $(SLICE_OUT)/eq_slice.v \
	  > $(SELFTEST_DIR)/spare/eq_slice.v
	if $(HANDOFF_CHECK) --sdc $(SLICE_OUT)/eq_slice_slow.func.sdc $(SELFTEST_DIR)/spare/eq_slice.v \
	    '$(call kit_libs,SS) $(SRAM_LIB)' > $(SELFTEST_DIR)/sdc_spare.log 2>&1; then \
	  echo "selftest: the check passed a spare flop that is not tied"; exit 1; fi
	cat $(SELFTEST_DIR)/sdc_spare.log
	grep -q 'spare flop not tied (1): spare_selftest_dff1 (CLK)' $(SELFTEST_DIR)/sdc_spare.log
	@echo "selftest: the SDC check failed the bad constraints and the untied spare flop as expected"

endif
