# ECO 2 of the top (EVENTS.BLOCK_DONE, release 3.1), made in metal from the spare cells of release
# 3.0's routed top. Included by the Makefile.

ECO2_DIR := $(ROOT)/build/eq_cluster_eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_STAMPS := $(ECO2_DIR)/stamps
ECO2_PATCHES := $(ROOT)/eco/eco2_bench.patch $(ROOT)/eco/eco2_rtl.patch
ECO2_SOURCES := $(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv)) $(ROOT)/design.json

# Files of the release's levels that the ECO reads go into the stamps' keys by content and are
# never prerequisites here, which would start the Makefile's rules of another DESIGN.
eco2_content = $(if $(wildcard $(1)),$(shell cat $(1) | sha256sum | cut -c1-16),missing)

$(ECO2_STAMPS)/%.sha256: FORCE
	+@mkdir -p $(ECO2_STAMPS)
	+@bash scripts/stamp.sh $@ $(call quote,$(strip $(ECO2_KEY))) $(filter-out FORCE,$^)

.PHONY: eco2-source

# Patched copy of the RTL and bench, with its own design.json
eco2-source: $(ECO2_SRC)/design.json

$(ECO2_STAMPS)/source.sha256: $(ECO2_PATCHES) $(ECO2_SOURCES) scripts/eco_design.py
$(ECO2_STAMPS)/source.sha256: private ECO2_KEY = source

$(ECO2_SRC)/design.json: $(ECO2_STAMPS)/source.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO2_SRC)

# Synthesis of the patched top, as the release's top is synthesized: the equivalence check's
# reference alone, since the ECO is a hand delta on the release's own nets

.PHONY: eco2-synth

ECO2_CONFIG := $(ROOT)/flow/eq_cluster_eco2/config.mk
ECO2_FLOW_ARGS = DESIGN_CONFIG=$(ECO2_CONFIG) WORK_HOME=$(ECO2_DIR) DONT_USE_CELLS='$(LAYOUT_DONT_USE)'
ECO2_NETLIST := $(ECO2_DIR)/synth/eq_cluster.v
ECO2_SYNTH_RESULTS := $(ECO2_DIR)/results/asap7/eq_cluster/base
ECO2_SLICE_VIEW := $(ROOT)/build/eq_slice/abstract/eq_slice_slow.lib

eco2-synth: $(ECO2_NETLIST)

$(ECO2_STAMPS)/synth.sha256: $(ECO2_STAMPS)/source.sha256 $(ROOT)/constraints/eq_cluster.func.sdc \
  $(TOP_SYNTH_SCRIPT) $(ROOT)/flow/eq_cluster/config.mk $(ECO2_CONFIG)
$(ECO2_STAMPS)/synth.sha256: private ECO2_KEY = $(SYNTH_VERSION) $(FLOW_KEY) \
  slice_view=$(call eco2_content,$(ECO2_SLICE_VIEW))

$(ECO2_NETLIST): FLOW_ARGS = $(ECO2_FLOW_ARGS)
$(ECO2_NETLIST): $(ECO2_SRC)/design.json $(ECO2_STAMPS)/synth.sha256
	mkdir -p $(ECO2_DIR)/synth $(foreach kind,results reports logs,$(ECO2_DIR)/$(kind)/asap7/eq_cluster/base)
	$(SYNTHESIZE_IN_FLOW) 2>&1 | tee $(ECO2_DIR)/synth/synth.log
	cp $(ECO2_SYNTH_RESULTS)/1_2_yosys.v $@

# Layout steps on a copy of the release's routed top after its spare stage, each saving its own
# database under db/. The flow variant eco2 keeps their logs apart.

ECO2_START := $(ROOT)/build/eq_cluster/results/asap7/eq_cluster/base/7_spare.odb
ECO2_START_SDC := $(ROOT)/build/eq_cluster/results/asap7/eq_cluster/base/7_spare.sdc
ECO2_START_KEY = start=$(call eco2_content,$(ROOT)/build/eq_cluster/stamps/7_spare.sha256)
ECO2_DB := $(ECO2_DIR)/db
ECO2_FLOW := $(ROOT)/flow/eq_cluster_eco2
ECO2_DELTA := $(ROOT)/eco/eco2_delta.tsv
ECO2_RESULTS := $(ECO2_DIR)/results/asap7/eq_cluster/eco2
ECO2_FINAL := $(ECO2_DIR)/final
ECO2_RUN = $(LAYOUT_FLOW) $(ECO2_FLOW_ARGS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(ECO2_FLOW)/$(1).tcl \
  RUN_LOG_NAME_STEM=eco2_$(1)
ECO2_LAYOUT_KEY = $(LAYOUT_KEY) $(ECO2_START_KEY)

.PHONY: eco2-edit eco2-route eco2-finish eco2

eco2-edit: $(ECO2_DB)/1_edit.odb
eco2-route: $(ECO2_DB)/2_route.def
eco2-finish: $(ECO2_DB)/3_finish.odb

$(ECO2_STAMPS)/1_edit.sha256: $(ECO2_DELTA) $(ECO2_FLOW)/edit.tcl
$(ECO2_STAMPS)/1_edit.sha256: private ECO2_KEY = $(ECO2_LAYOUT_KEY)

$(ECO2_DB)/1_edit.odb: $(ECO2_STAMPS)/1_edit.sha256
	test -f $(ECO2_START) || { echo "eco2: no release database $(ECO2_START) (make DESIGN=eq_cluster spare)"; exit 1; }
	mkdir -p $(ECO2_DB) $(ECO2_RESULTS)
	$(call ECO2_RUN,edit) ECO2_START=$(ECO2_START) ECO2_DELTA=$(ECO2_DELTA) ECO2_REPORT=$(ECO2_DB)/edit.tsv \
	  ECO2_NETS=$(ECO2_DB)/nets.txt ECO2_TOUCHED=$(ECO2_DB)/touched.txt ECO2_OUT=$@

$(ECO2_STAMPS)/2_route.sha256: $(ECO2_STAMPS)/1_edit.sha256 $(ECO2_FLOW)/route.tcl $(COMMON_DIR)/wire_shapes.tcl \
  $(ROOT)/flow/eq_cluster/route.mk
$(ECO2_STAMPS)/2_route.sha256: private ECO2_KEY = $(ECO2_LAYOUT_KEY)

$(ECO2_DB)/2_route.def: $(ECO2_DB)/1_edit.odb $(ECO2_STAMPS)/2_route.sha256
	$(call ECO2_RUN,route) ECO2_IN=$< ECO2_NETS=$(ECO2_DB)/nets.txt ECO2_DRC=$(ECO2_DB)/route_drc.rpt ECO2_OUT=$@

$(ECO2_STAMPS)/3_finish.sha256: $(ECO2_STAMPS)/2_route.sha256 $(ECO2_FLOW)/finish.tcl $(TOOLS_DIR)/eco2_check.tcl
$(ECO2_STAMPS)/3_finish.sha256: private ECO2_KEY = $(ECO2_LAYOUT_KEY)

$(ECO2_DB)/3_finish.odb $(ECO2_DB)/3_finish.sdc $(ECO2_DB)/3_finish.def &: $(ECO2_DB)/2_route.def $(ECO2_STAMPS)/3_finish.sha256
	$(call ECO2_RUN,finish) ECO2_IN=$(ECO2_DB)/1_edit.odb ECO2_NETS=$(ECO2_DB)/nets.txt ECO2_ROUTES=$< \
	  ECO2_ANTENNAS=$(ECO2_DB)/antennas.log ECO2_SDC=$(ECO2_START_SDC) ECO2_OUT=$(ECO2_DB)/3_finish.odb \
	  ECO2_OUT_SDC=$(ECO2_DB)/3_finish.sdc ECO2_OUT_DEF=$(ECO2_DB)/3_finish.def POST_ECO2_TCL=$(TOOLS_DIR)/eco2_check.tcl

# The sign-off's files under final/: DEF and netlists of the finished database, the GDS merged in
# the flow variant eco2 (with the slice's GDS), a picture, and the stage report

$(ECO2_STAMPS)/final.sha256: $(ECO2_STAMPS)/3_finish.sha256 $(COMMON_DIR)/export.tcl $(COMMON_DIR)/picture.tcl \
  $(COMMON_DIR)/stage_report.tcl
$(ECO2_STAMPS)/final.sha256: private ECO2_KEY = $(ECO2_LAYOUT_KEY) \
  slice_lef=$(call eco2_content,$(PICTURE_LEFS_eq_cluster)) slice_gds=$(call eco2_content,$(SLICE_GDS_eq_cluster))

$(ECO2_FINAL)/eq_cluster.gds: $(ECO2_DB)/3_finish.odb $(ECO2_STAMPS)/final.sha256
	$(LAYOUT_FLOW) $(ECO2_FLOW_ARGS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(COMMON_DIR)/export.tcl \
	  RUN_LOG_NAME_STEM=eco2_export EXPORT_DB=$< EXPORT_DIR=$(ECO2_FINAL) EXPORT_NAME=eq_cluster
	cp $(ECO2_DB)/3_finish.def $(ECO2_RESULTS)/6_final.def
	$(LAYOUT_FLOW) $(ECO2_FLOW_ARGS) FLOW_VARIANT=eco2 do-gds
	cp $(ECO2_RESULTS)/6_final.gds $@
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS) $(PICTURE_LEFS_eq_cluster)" \
	  PICTURE_DEF=$(ECO2_FINAL)/eq_cluster.def PICTURE_FILE=$(ECO2_FINAL)/eq_cluster.png \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(COMMON_DIR)/picture.tcl > $(ECO2_FINAL)/picture.log 2>&1
	$(LAYOUT_FLOW) $(ECO2_FLOW_ARGS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(COMMON_DIR)/stage_report.tcl \
	  RUN_LOG_NAME_STEM=eco2_report STAGE_DB=$< STAGE_SDC=$(ECO2_DB)/3_finish.sdc STAGE_DIR=$(ECO2_DIR)/report \
	  STAGE_PARASITICS=extracted

# Nets whose wiring changed from the release's DEF: the touched ones alone
$(ECO2_DB)/wiring.txt: $(ECO2_FINAL)/eq_cluster.gds scripts/eco_wiring.py
	python3 scripts/eco_wiring.py $(ROOT)/build/eq_cluster/final/eq_cluster.def $(ECO2_FINAL)/eq_cluster.def \
	  $(ECO2_DB)/touched.txt $@.part > /dev/null || { cat $@.part; exit 1; }
	mv $@.part $@
	tail -n 1 $@

eco2: $(ECO2_FINAL)/eq_cluster.gds $(ECO2_DB)/wiring.txt $(ECO2_DB)/slack_compare.txt

# The slice is release 3.0's: no change to its inputs since the release, and its databases and
# views with the release's checksums. Its GDS is compared by layout XOR in check-metal-only.
ECO2_RELEASE := de7d1f6
ECO2_SLICE_SUMS ?= $(ROOT)/eco/release-3.0-slice.sha256

.PHONY: check-slice-unchanged check-slice-unchanged-selftest

check-slice-unchanged:
	@inputs=$$(for stamp in build/eq_slice/stamps/*.sha256; do tail -n +2 $$stamp; done | awk '$$1 != "settings" { print $$2 }' \
	  | grep -v '^build/' | sort -u); \
	[ -n "$$inputs" ] || { echo "FAIL slice inputs: no stamps under build/eq_slice/stamps"; exit 1; }; \
	if git diff --quiet $(ECO2_RELEASE) -- $$inputs; then echo "PASS slice inputs: $$(echo $$inputs | wc -w) files as at $(ECO2_RELEASE)"; \
	else echo "FAIL slice inputs: changed since $(ECO2_RELEASE):"; git diff --stat $(ECO2_RELEASE) -- $$inputs; exit 1; fi
	@files=$$(grep -v '^#' $(ECO2_SLICE_SUMS) | wc -l); [ $$files -gt 0 ] || { echo "FAIL slice files: no sums in $(ECO2_SLICE_SUMS)"; exit 1; }; \
	if grep -v '^#' $(ECO2_SLICE_SUMS) | sha256sum --check --strict; then echo "PASS slice files: $$files with release 3.0's sha256"; \
	else echo "FAIL slice files: not release 3.0's"; exit 1; fi

# One checksum changed must fail it
check-slice-unchanged-selftest:
	@mkdir -p $(ECO2_DIR)/selftest
	@awk '!/^#/ && !done { $$1 = substr($$1, 2) "0"; done = 1 } { print }' $(ECO2_SLICE_SUMS) > $(ECO2_DIR)/selftest/slice.sha256
	@if $(MAKE) --no-print-directory check-slice-unchanged ECO2_SLICE_SUMS=$(ECO2_DIR)/selftest/slice.sha256 \
	    > $(ECO2_DIR)/selftest/slice.log 2>&1; then echo "selftest: check-slice-unchanged passed a wrong checksum"; exit 1; fi
	@grep -q '^FAIL slice files' $(ECO2_DIR)/selftest/slice.log
	@echo "selftest: check-slice-unchanged failed a wrong checksum as expected"

# Slack of every endpoint before and after the ECO, each database on its own extraction, and the
# endpoints outside the patch that moved by more than 0.1 ps

ECO2_SLACK = $(LAYOUT_FLOW) $(ECO2_FLOW_ARGS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(ECO2_FLOW)/slack.tcl \
  RUN_LOG_NAME_STEM=eco2_slack_$(1) SLACK_DB=$(2) SLACK_SDC=$(3) \
  SLACK_SPEF=$(ECO2_DB)/slack_$(1).spef SLACK_OUT=$(ECO2_DB)/slack_$(1).txt

.PHONY: eco2-slack

eco2-slack: $(ECO2_DB)/slack_compare.txt

$(ECO2_STAMPS)/slack_start.sha256: $(ECO2_FLOW)/slack.tcl
$(ECO2_STAMPS)/slack_start.sha256: private ECO2_KEY = $(ECO2_LAYOUT_KEY)

$(ECO2_DB)/slack_start.txt: $(ECO2_STAMPS)/slack_start.sha256
	mkdir -p $(ECO2_DB)
	$(call ECO2_SLACK,start,$(ECO2_START),$(ECO2_START_SDC))

$(ECO2_STAMPS)/slack_final.sha256: $(ECO2_STAMPS)/3_finish.sha256 $(ECO2_FLOW)/slack.tcl
$(ECO2_STAMPS)/slack_final.sha256: private ECO2_KEY = $(ECO2_LAYOUT_KEY)

$(ECO2_DB)/slack_final.txt: $(ECO2_DB)/3_finish.odb $(ECO2_STAMPS)/slack_final.sha256
	$(call ECO2_SLACK,final,$<,$(ECO2_DB)/3_finish.sdc)

$(ECO2_DB)/slack_compare.txt: $(ECO2_DB)/slack_start.txt $(ECO2_DB)/slack_final.txt $(ECO2_DELTA) scripts/eco_slack.py
	python3 scripts/eco_slack.py $(ECO2_DB) $(ECO2_DELTA)

# The wiring check must fail with one touched net left off its list
.PHONY: eco2-wiring-selftest

eco2-wiring-selftest: $(ECO2_DB)/wiring.txt
	@mkdir -p $(ECO2_DIR)/selftest
	@tail -n +2 $(ECO2_DB)/touched.txt > $(ECO2_DIR)/selftest/touched.txt
	@if python3 scripts/eco_wiring.py $(ROOT)/build/eq_cluster/final/eq_cluster.def $(ECO2_FINAL)/eq_cluster.def \
	    $(ECO2_DIR)/selftest/touched.txt > $(ECO2_DIR)/selftest/wiring.log 2>&1; then \
	  echo "selftest: the wiring check passed a list short of $$(head -n 1 $(ECO2_DB)/touched.txt)"; exit 1; fi
	@grep -q "^  outside $$(head -n 1 $(ECO2_DB)/touched.txt) " $(ECO2_DIR)/selftest/wiring.log
	@echo "selftest: the wiring check named $$(head -n 1 $(ECO2_DB)/touched.txt), left off its list, as expected"

# The picture of the ECO for the documents (doc/images/eq_cluster_eco2.png): the west end of the
# north strip with the spares in use and the changed nets
.PHONY: eco2-picture

eco2-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS) $(PICTURE_LEFS_eq_cluster)" \
	  PICTURE_DEF=$(ECO2_FINAL)/eq_cluster.def PICTURE_DELTA=$(ECO2_DELTA) PICTURE_NETS=$(ECO2_DB)/touched.txt \
	  PICTURE_AREA="0 150 90 178.47" PICTURE_WIDTH=900 PICTURE_FILE=$(ROOT)/doc/images/eq_cluster_eco2.png \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(ECO2_FLOW)/picture.tcl > $(ECO2_DIR)/picture.log 2>&1
